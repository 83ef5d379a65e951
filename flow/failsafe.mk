BUILD_FS ?= build/dbd_failsafe
FS_PATCH = eco/failsafe.patch
FS_SRC = $(BUILD_FS)/src
FS_DESIGN = $(BUILD_FS)/design.json
FS_ODB = $(BUILD_FS)/6_failsafe.odb
FS_TRACKED := $(shell git ls-files)

.PHONY: failsafe-src failsafe-synth failsafe signoff-failsafe

$(BUILD_FS)/logs:
	mkdir -p $@

define fs_stamp
$(BUILD_FS)/$(1).md5: FORCE | $(BUILD_FS)/logs $(4)
	@{ md5sum $(2) /dev/null; echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# PATCHED COPY
# The patch is applied to a copy of the tracked tree, so the release 1.0
# sources, cases and stamps stay as they are.
$(eval $(call fs_stamp,src,$(FS_TRACKED) $(FS_PATCH)))

$(FS_DESIGN): $(BUILD_FS)/src.md5
	rm -rf $(FS_SRC) $@
	mkdir -p $(FS_SRC)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(FS_SRC)
	patch -p1 --no-backup-if-mismatch -d $(FS_SRC) < $(FS_PATCH) | tee $(BUILD_FS)/logs/patch.log
	$(PYTHON) scripts/failsafe_design.py --copy $(FS_SRC) --out $@.tmp
	mv $@.tmp $@

failsafe-src: $(FS_DESIGN)

# The copy's design and bench, as CI runs them. Its corners name the
# updated extraction rules, so the kit update is written first.
failsafe-function: $(FS_DESIGN) $(ECO_KIT)/banned_cells.txt
	signoff run signoff/dbd_failsafe.toml --only design,bench --out $(BUILD_FS)/signoff/function

# SYNTHESIS
# The frozen synthesis script and settings, on the copy's RTL. The patch
# changes no file list, so the copy's sources are the tracked ones under
# the copy. The list must not come from the copy's description, which a
# clean build does not have when make reads this file, or the stamp would
# change between the first make and its sub-makes.
FS_RTL := $(addprefix $(FS_SRC)/,$(RTL))
FS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  DESIGN_JSON=$(FS_DESIGN) WORK_HOME=$(BUILD_FS)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
FS_ORFS_RESULTS = $(BUILD_FS)/orfs/results/asap7/dbd/base
FS_ORFS_REPORTS = $(BUILD_FS)/orfs/reports/asap7/dbd/base

$(eval $(call fs_stamp,1_synth,$(FS_DESIGN) $(FS_RTL) flow/config.mk flow/synth.tcl,$(DONT_USE_CELLS),$(FS_DESIGN)))

$(BUILD_FS)/1_synth.v: $(BUILD_FS)/1_synth.md5 | $(FS_DESIGN)
	rm -rf $(BUILD_FS)/orfs
	@start=$$(date +%s); \
	$(FS_ORFS) synth 2>&1 | tee $(BUILD_FS)/logs/1_synth.log; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_FS)/logs/times.txt
	cp $(FS_ORFS_REPORTS)/synth_stat.txt $(BUILD_FS)/synth_stat.txt
	cp $(FS_ORFS_RESULTS)/1_2_yosys.v $@.tmp
	mv $@.tmp $@
	@awk '/=== design hierarchy ===/ { found = 1 } found && $$3 == "dbd" { print "synth_cells " $$1; done = 1; exit } END { exit !done }' $(BUILD_FS)/synth_stat.txt

# Synthesis can restructure modules whose RTL is the same (it did so to the
# ingest and the pre-path checker), so the changed registers are found by
# their function further on.
$(BUILD_FS)/synth_diff.txt: $(BUILD_FS)/1_synth.v $(BUILD)/1_synth.v scripts/module_diff.py
	$(PYTHON) scripts/module_diff.py --frozen $(BUILD)/1_synth.v --new $(BUILD_FS)/1_synth.v > $@.tmp
	mv $@.tmp $@
	@cat $@

failsafe-synth: $(BUILD_FS)/synth_diff.txt

# NETLIST EDIT
# The frozen and the resynthesized netlist are linked as the floorplan
# links them, and the kit-update ECO database is read as it is. The edit is
# worked out from the three.
FS_NETLIST = DBD_THREADS=$(THREADS) openroad -no_init -no_splash -threads $(THREADS) -exit flow/failsafe_netlist.tcl
FS_EDIT = $(BUILD_FS)/failsafe_edit.tsv

$(eval $(call fs_stamp,edit,$(BUILD_FS)/1_synth.md5 $(BUILD)/1_synth.md5 $(BUILD_ECO)/6_eco.md5 flow/failsafe_netlist.tcl scripts/failsafe_cone.py $(PLACE_LIB),,$(BUILD_FS)/1_synth.v $(BUILD)/1_synth.v $(ECO_ODB)))

$(FS_EDIT): $(BUILD_FS)/edit.md5 | $(BUILD_FS)/1_synth.v $(BUILD)/1_synth.v $(ECO_ODB)
	mkdir -p $(BUILD_FS)/netlists
	DBD_IN=$(BUILD)/1_synth.v DBD_OUT=$(BUILD_FS)/netlists/frozen.tsv $(FS_NETLIST) > $(BUILD_FS)/logs/netlist_frozen.log 2>&1
	DBD_IN=$(BUILD_FS)/1_synth.v DBD_OUT=$(BUILD_FS)/netlists/new.tsv $(FS_NETLIST) > $(BUILD_FS)/logs/netlist_new.log 2>&1
	DBD_IN=$(ECO_ODB) DBD_OUT=$(BUILD_FS)/netlists/start.tsv $(FS_NETLIST) > $(BUILD_FS)/logs/netlist_start.log 2>&1
	$(PYTHON) scripts/failsafe_cone.py --liberty $(PLATFORM_DIR)/lib/NLDM --frozen $(BUILD_FS)/netlists/frozen.tsv \
	  --new $(BUILD_FS)/netlists/new.tsv --database $(BUILD_FS)/netlists/start.tsv --out $@.tmp 2>&1 | tee $(BUILD_FS)/logs/failsafe_cone.log
	mv $@.tmp $@

# ECO STAGE
# The edit, placement and routing run on a copy of the kit-update ECO
# database under the updated platform, as the kit-update ECO does.
$(eval $(call fs_stamp,6_failsafe,$(BUILD_FS)/edit.md5 $(BUILD_ECO)/kit.md5 flow/failsafe.tcl $(FLOW_LIB) $(FUNC_SDC),,$(FS_EDIT)))

$(FS_ODB): $(BUILD_FS)/6_failsafe.md5 $(ECO_KIT)/banned_cells.txt | $(FS_EDIT) $(ECO_ODB)
	@echo "DBD_IN=$(ECO_ODB) DBD_OUT=$@ DBD_PLATFORM=$(ECO_PLATFORM) openroad -threads $(THREADS) -exit flow/failsafe.tcl"
	@start=$$(date +%s); \
	copy=$(BUILD_FS)/scripts/6_failsafe; rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
	DBD_IN=$(ECO_ODB) DBD_OUT=$@ DBD_SDC=$$copy/$(FUNC_SDC) DBD_BUILD=$(BUILD_FS) DBD_THREADS=$(THREADS) \
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_KIT=$(ECO_KIT) DBD_EDIT=$(FS_EDIT) DBD_CHAINS=$(BUILD)/scan_chains.txt \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $$copy/flow/failsafe.tcl 2>&1 | tee $(BUILD_FS)/logs/6_failsafe.log; \
	test -s $@; \
	echo "6_failsafe $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_FS)/logs/times.txt

failsafe: $(BUILD_FS)/6_failsafe.gds $(BUILD_FS)/6_failsafe.spef $(BUILD_FS)/failsafe.rpt

# EXTRACTION
# The updated rules, in a session of their own, as for the kit-update ECO.
$(BUILD_FS)/6_failsafe.spef: $(FS_ODB)
	@start=$$(date +%s); \
	copy=$(BUILD_FS)/scripts/6_failsafe_extract; rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
	DBD_IN=$(FS_ODB) DBD_OUT=$@.tmp DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $$copy/flow/eco_extract.tcl 2>&1 | tee $(BUILD_FS)/logs/6_failsafe_extract.log; \
	mv $@.tmp $@; \
	echo "6_failsafe_extract $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_FS)/logs/times.txt

# GDS
$(BUILD_FS)/klayout.lyt: $(BUILD_FS)/6_failsafe.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(BUILD_FS))

$(BUILD_FS)/6_failsafe.gds: $(FS_ODB) $(BUILD_FS)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dbd \
	  -rd in_def=$(BUILD_FS)/6_failsafe.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(BUILD_FS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_FS)/logs/6_gds.log
	mv $@.tmp.gds $@

# RECORD
# The changed registers' paths are timed on the kit-update ECO database
# with its own parasitics, and on the new one with its extraction.
FS_TIMING = DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) DBD_EDIT=$(FS_EDIT) DBD_SUMMARY=$(BUILD_FS)/failsafe_edit.txt \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/failsafe_timing.tcl

# Each database's parasitics are written with it, so the database stands
# for them here.
define fs_timing
$(BUILD_FS)/timing_$(1)_$(2).txt: $(3) $(FS_ODB) $(BUILD_FS)/6_failsafe.spef flow/failsafe_timing.tcl $(PLACE_LIB) flow/constraints/dbd_$(1).sdc
	DBD_IN=$(3) DBD_SPEF=$(4) DBD_SDC=flow/constraints/dbd_$(1).sdc DBD_MODE=$(1) DBD_OUT=$$@.tmp $$(FS_TIMING) \
	  > $(BUILD_FS)/logs/timing_$(1)_$(2).log 2>&1 || { tail -20 $(BUILD_FS)/logs/timing_$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,func shift,$(eval $(call fs_timing,$(mode),before,$(ECO_ODB),$(BUILD_ECO)/6_eco.spef)))
$(foreach mode,func shift,$(eval $(call fs_timing,$(mode),after,$(FS_ODB),$(BUILD_FS)/6_failsafe.spef)))

$(BUILD_FS)/failsafe.rpt: $(foreach mode,func shift,$(foreach side,before after,$(BUILD_FS)/timing_$(mode)_$(side).txt)) \
  $(FS_PATCH) $(FS_EDIT) scripts/failsafe_report.py
	$(PYTHON) scripts/failsafe_report.py --patch $(FS_PATCH) --edit $(FS_EDIT) --summary $(BUILD_FS)/failsafe_edit.txt \
	  --before $(BUILD_FS)/timing_func_before.txt $(BUILD_FS)/timing_shift_before.txt \
	  --after $(BUILD_FS)/timing_func_after.txt $(BUILD_FS)/timing_shift_after.txt --out $@.tmp
	mv $@.tmp $@

# FAILSAFE CHECKS
# The kit-update ECO's checks, on the new database with its own chain list
# and netlist. The change share counts against the kit-update ECO database.
# Idle power runs the copy's own script, so that the bench and its cases
# are those of the patch.
FS_CHECKS = failsafe-banned failsafe-change_share failsafe-scan_shift failsafe-reset_four_state \
  failsafe-clock_skew failsafe-idle_power failsafe-gating_share failsafe-slvt_share failsafe-floorplan failsafe-clock_window
.PHONY: $(addprefix check-,$(FS_CHECKS))

check-failsafe-banned: $(FS_ODB)
	$(PYTHON) scripts/banned_cells.py --odb $(FS_ODB) --banned $(ECO_KIT)/banned_cells.txt

check-failsafe-change_share: $(FS_ODB)
	$(PYTHON) scripts/change_share.py --frozen $(ECO_ODB) --eco $(FS_ODB) --banned $(ECO_KIT)/banned_cells.txt

check-failsafe-scan_shift: $(FS_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(FS_ODB) --chains $(BUILD_FS)/scan_chains.txt --work $(BUILD_FS)/sim_scan

check-failsafe-reset_four_state: $(FS_ODB)
	$(PYTHON) scripts/reset_x_sim.py --synth $(BUILD_FS)/1_synth.v --odb $(FS_ODB) --work $(BUILD_FS)/sim_reset

check-failsafe-clock_skew: $(FS_ODB)
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_IN=$(FS_ODB) DBD_BUILD=$(BUILD_FS) openroad -no_init -no_splash -exit scripts/clock_skew.tcl

check-failsafe-idle_power: $(FS_ODB)
	DBD_PLATFORM=$(abspath $(ECO_PLATFORM)) $(PYTHON) $(FS_SRC)/scripts/power_idle.py --odb $(abspath $(FS_ODB)) --out $(abspath $(BUILD_FS)/power_own)

check-failsafe-gating_share: $(FS_ODB)
	$(PYTHON) scripts/gating_share.py --odb $(FS_ODB)

check-failsafe-slvt_share: $(FS_ODB)
	$(PYTHON) scripts/slvt_share.py --odb $(FS_ODB)

# The floorplan check reads the chain list beside the floorplan report.
$(BUILD_FS)/floorplan.rpt: $(FS_ODB)
	cp $(BUILD)/floorplan.rpt $@

check-failsafe-floorplan: $(FS_ODB) $(BUILD_FS)/floorplan.rpt
	$(PYTHON) scripts/check_floorplan.py --odb $(FS_ODB) --build $(BUILD_FS)

# SIGN-OFF
signoff-failsafe: $(BUILD_FS)/6_failsafe.gds $(BUILD_FS)/failsafe.rpt
	status=0; \
	signoff run signoff/dbd_failsafe.toml --out $(BUILD_FS)/signoff/full || status=1; \
	$(MAKE) -k $(addprefix check-,$(FS_CHECKS)) || status=1; \
	exit $$status
