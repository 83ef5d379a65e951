BUILD_LK ?= build/dbd_leakage
LK_ODB = $(BUILD_LK)/6_leakage.odb
FS_SPEF = $(BUILD_FS)/6_failsafe.spef

.PHONY: leakage signoff-leakage leakage-selftest

$(BUILD_LK)/logs:
	mkdir -p $@

define lk_stamp
$(BUILD_LK)/$(1).md5: FORCE | $(BUILD_LK)/logs $(4)
	@{ md5sum $(2) /dev/null; echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# MASTER CHECK
# Every cell and its next higher threshold variant must share size, site,
# symmetry, pins and routing and cut shapes.
$(BUILD_LK)/pairs.tsv: $(ECO_KIT)/banned_cells.txt scripts/leakage_masters.py | $(BUILD_LK)/logs
	$(PYTHON) scripts/leakage_masters.py --lef-dir $(ECO_PLATFORM)/lef --out $@.tmp | tee $(BUILD_LK)/logs/masters.log
	mv $@.tmp $@

# LEAKAGE OF RELEASE 1.1
$(BUILD_LK)/before.json $(BUILD_LK)/master_leakage.tsv &: $(FS_ODB) scripts/leakage.py | $(BUILD_LK)/logs
	$(PYTHON) scripts/leakage.py --odb $(FS_ODB) --json $(BUILD_LK)/before.json.tmp --report $(BUILD_LK)/before.txt \
	  --masters $(BUILD_LK)/master_leakage.tsv | tee $(BUILD_LK)/logs/leakage_before.log
	mv $(BUILD_LK)/before.json.tmp $(BUILD_LK)/before.json

# TIMING OF RELEASE 1.1
# Both modes at the three corners, one session each, on the release 1.1
# extraction under the updated rules.
LK_TIME = $(PYTHON) scripts/leakage_stage.py --flow flow --platform $(ECO_PLATFORM) --threads $(THREADS)

$(BUILD_LK)/timing_before/summary.tsv: $(FS_ODB) $(FS_SPEF) flow/leakage_sta.tcl scripts/leakage_stage.py $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_LIB) | $(BUILD_LK)/logs
	rm -rf $(BUILD_LK)/timing_before
	$(LK_TIME) --time-only --start $(FS_ODB) --spef $(FS_SPEF) --work $(BUILD_LK)/timing_before | tee $(BUILD_LK)/logs/timing_before.log

# SWAPS
# Decided at the slow corner in functional mode, then checked in both modes
# at every corner, where a failing swap is undone.
$(eval $(call lk_stamp,6_leakage,$(BUILD_FS)/6_failsafe.md5 $(BUILD_ECO)/kit.md5 flow/leakage.tcl flow/leakage_sta.tcl flow/leakage_undo.tcl scripts/leakage_stage.py scripts/leakage_masters.py scripts/leakage.py $(PLACE_LIB) $(FUNC_SDC) $(SHIFT_SDC),,$(FS_ODB)))

$(LK_ODB): $(BUILD_LK)/6_leakage.md5 | $(FS_ODB) $(FS_SPEF) $(BUILD_LK)/pairs.tsv $(BUILD_LK)/master_leakage.tsv $(BUILD_LK)/timing_before/summary.tsv
	@start=$$(date +%s); \
	copy=$(BUILD_LK)/scripts/6_leakage; rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
	$(PYTHON) scripts/leakage_stage.py --flow $$copy/flow --platform $(ECO_PLATFORM) --threads $(THREADS) \
	  --start $(FS_ODB) --spef $(FS_SPEF) --before $(BUILD_LK)/timing_before --pairs $(BUILD_LK)/pairs.tsv \
	  --master-leakage $(BUILD_LK)/master_leakage.tsv --work $(BUILD_LK)/work --out $@ 2>&1 | tee $(BUILD_LK)/logs/6_leakage.log; \
	test -s $@; \
	echo "6_leakage $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_LK)/logs/times.txt

# EXTRACTION
# The swaps change no wire, so the extraction must equal release 1.1's
# apart from its date and the masters named on the pins.
SPEF_WIRES = sed -e '/^\*DATE/d' -e 's/ \*D [A-Za-z0-9_]*$$//' $(1)

$(BUILD_LK)/6_leakage.spef: $(LK_ODB) $(FS_SPEF)
	DBD_IN=$(LK_ODB) DBD_OUT=$@.tmp DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_extract.tcl > $(BUILD_LK)/logs/6_leakage_extract.log 2>&1
	cmp <($(call SPEF_WIRES,$@.tmp)) <($(call SPEF_WIRES,$(FS_SPEF)))
	mv $@.tmp $@

# TIMING OF RELEASE 1.2
$(BUILD_LK)/timing_after/summary.tsv: $(LK_ODB) $(BUILD_LK)/6_leakage.spef flow/leakage_sta.tcl scripts/leakage_stage.py $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_LIB)
	rm -rf $(BUILD_LK)/timing_after
	$(LK_TIME) --time-only --start $(LK_ODB) --spef $(BUILD_LK)/6_leakage.spef --work $(BUILD_LK)/timing_after | tee $(BUILD_LK)/logs/timing_after.log

# GDS
# The kit's three threshold libraries are merged, so each swapped cell
# takes its own layout.
$(BUILD_LK)/klayout.lyt: $(BUILD_LK)/6_leakage.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(BUILD_LK))

$(BUILD_LK)/6_leakage.gds: $(LK_ODB) $(BUILD_LK)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dbd \
	  -rd in_def=$(BUILD_LK)/6_leakage.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(BUILD_LK)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_LK)/logs/6_gds.log
	mv $@.tmp.gds $@

# FIGURES BEFORE AND AFTER
$(BUILD_LK)/after.json: $(LK_ODB) scripts/leakage.py
	$(PYTHON) scripts/leakage.py --odb $(LK_ODB) --json $@.tmp --report $(BUILD_LK)/after.txt | tee $(BUILD_LK)/logs/leakage_after.log
	mv $@.tmp $@

# Idle and full-load power and the clock figures of both databases. The
# idle check runs the release 1.1 copy's script, bench and cases.
define lk_figures
$(BUILD_LK)/power_$(1).txt: $(2) $(FS_DESIGN)
	DBD_PLATFORM=$(abspath $(ECO_PLATFORM)) $(PYTHON) $(FS_SRC)/scripts/power_idle.py --odb $(abspath $(2)) \
	  --out $(abspath $(BUILD_LK)/power_$(1)) > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(BUILD_LK)/clock_$(1).txt: $(2) scripts/clock_skew.tcl
	mkdir -p $(BUILD_LK)/clock_$(1)
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_IN=$(2) DBD_BUILD=$(BUILD_LK)/clock_$(1) \
	  openroad -no_init -no_splash -exit scripts/clock_skew.tcl > $$@.tmp 2>&1 || { tail -20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(eval $(call lk_figures,before,$(FS_ODB)))
$(eval $(call lk_figures,after,$(LK_ODB)))

# RECORD
$(BUILD_LK)/leakage.rpt: $(BUILD_LK)/timing_before/summary.tsv $(BUILD_LK)/timing_after/summary.tsv \
  $(BUILD_LK)/before.json $(BUILD_LK)/after.json $(BUILD_LK)/power_before.txt $(BUILD_LK)/power_after.txt \
  $(BUILD_LK)/clock_before.txt $(BUILD_LK)/clock_after.txt $(BUILD_LK)/master_leakage.tsv scripts/leakage_report.py
	$(PYTHON) scripts/leakage_report.py --build $(BUILD_LK) --out $@.tmp
	mv $@.tmp $@
	@cat $@

leakage: $(BUILD_LK)/6_leakage.gds $(BUILD_LK)/leakage.rpt

# LEAKAGE CHECKS
# The release 1.1 checks, on the new database. The change share counts
# against the release 1.1 database, where only upward threshold swaps may
# differ.
LK_CHECKS = leakage-banned leakage-change_share leakage-scan_shift leakage-reset_four_state \
  leakage-clock_skew leakage-idle_power leakage-gating_share leakage-slvt_share leakage-floorplan leakage-leakage leakage-clock_window
.PHONY: $(addprefix check-,$(LK_CHECKS))

check-leakage-banned: $(LK_ODB)
	$(PYTHON) scripts/banned_cells.py --odb $(LK_ODB) --banned $(ECO_KIT)/banned_cells.txt

check-leakage-change_share: $(LK_ODB)
	$(PYTHON) scripts/change_share.py --frozen $(FS_ODB) --eco $(LK_ODB) --banned $(ECO_KIT)/banned_cells.txt \
	  --threshold-swaps --limit-pct 0

check-leakage-scan_shift: $(LK_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(LK_ODB) --chains $(BUILD_FS)/scan_chains.txt --work $(BUILD_LK)/sim_scan

check-leakage-reset_four_state: $(LK_ODB)
	$(PYTHON) scripts/reset_x_sim.py --synth $(BUILD_FS)/1_synth.v --odb $(LK_ODB) --work $(BUILD_LK)/sim_reset

check-leakage-clock_skew: $(BUILD_LK)/clock_after.txt
	cat $<

check-leakage-idle_power: $(BUILD_LK)/power_after.txt
	cat $<

check-leakage-gating_share: $(LK_ODB)
	$(PYTHON) scripts/gating_share.py --odb $(LK_ODB)

check-leakage-slvt_share: $(LK_ODB)
	$(PYTHON) scripts/slvt_share.py --odb $(LK_ODB)

# The floorplan check reads the chain list beside the floorplan report. The
# swaps change no chain.
$(BUILD_LK)/floorplan.rpt: $(LK_ODB)
	cp $(BUILD)/floorplan.rpt $@

$(BUILD_LK)/scan_chains.txt: $(LK_ODB)
	cp $(BUILD_FS)/scan_chains.txt $@

check-leakage-floorplan: $(LK_ODB) $(BUILD_LK)/floorplan.rpt $(BUILD_LK)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --odb $(LK_ODB) --build $(BUILD_LK)

check-leakage-leakage: $(BUILD_LK)/before.json $(BUILD_LK)/after.json
	$(PYTHON) scripts/leakage.py --check $(BUILD_LK)/before.json $(BUILD_LK)/after.json

# Each check of this stage once against its planted fault: the master check
# on a moved pin, the unclocked-register check on a shift session that holds
# test_mode at 1, and the leakage check on a worse database.
leakage-selftest: $(FS_ODB) $(FS_SPEF) | $(BUILD_LK)/logs
	$(PYTHON) scripts/leakage_masters.py --lef-dir $(ECO_PLATFORM)/lef --selftest
	$(LK_TIME) --selftest --start $(FS_ODB) --spef $(FS_SPEF) --work $(BUILD_LK)/selftest
	$(PYTHON) scripts/leakage.py --selftest --odb $(FS_ODB)

# SIGN-OFF
signoff-leakage: $(BUILD_LK)/6_leakage.gds $(BUILD_LK)/leakage.rpt
	status=0; \
	signoff run signoff/dbd_leakage.toml --out $(BUILD_LK)/signoff/full || status=1; \
	$(MAKE) -k $(addprefix check-,$(LK_CHECKS)) || status=1; \
	exit $$status
