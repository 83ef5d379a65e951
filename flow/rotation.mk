BUILD_RT ?= build/dbd_rotation
RT_PATCH = eco/rotation.patch
RT_SRC = $(BUILD_RT)/src
RT_DESIGN = $(BUILD_RT)/design.json

.PHONY: rotation-src rotation-function rotation-tests rotation-synth rotation-edit rotation signoff-rotation

$(BUILD_RT)/logs:
	mkdir -p $@

define rt_stamp
$(BUILD_RT)/$(1).md5: FORCE | $(BUILD_RT)/logs $(4)
	@{ md5sum $(2) /dev/null; echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# PATCHED COPY
# Release 1.4 is the release 1.1 tree with the rotation patch on top.
$(eval $(call rt_stamp,src,$(FS_TRACKED) $(FS_PATCH) $(RT_PATCH)))

$(RT_DESIGN): $(BUILD_RT)/src.md5
	rm -rf $(RT_SRC) $@
	mkdir -p $(RT_SRC)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(RT_SRC)
	patch -p1 --no-backup-if-mismatch -d $(RT_SRC) < $(FS_PATCH) > $(BUILD_RT)/logs/patch_failsafe.log
	patch -p1 --no-backup-if-mismatch -d $(RT_SRC) < $(RT_PATCH) | tee $(BUILD_RT)/logs/patch_rotation.log
	$(PYTHON) scripts/failsafe_design.py --copy $(RT_SRC) --out $@.tmp
	mv $@.tmp $@

rotation-src: $(RT_DESIGN)

# The copy's design and bench, as CI runs them. Its corners name the
# updated extraction rules, so the kit update is written first.
rotation-function: $(RT_DESIGN) $(ECO_KIT)/banned_cells.txt
	signoff run signoff/dbd_rotation.toml --only design,bench --out $(BUILD_RT)/signoff/function

# The model tests, unit tests and lanes run of the copy.
rotation-tests: $(RT_DESIGN)
	$(MAKE) --no-print-directory -C $(RT_SRC)/tests

# SYNTHESIS
# The frozen synthesis script and settings, on the copy's RTL.
RT_RTL := $(addprefix $(RT_SRC)/,$(RTL))
RT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  DESIGN_JSON=$(RT_DESIGN) WORK_HOME=$(BUILD_RT)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
RT_ORFS_RESULTS = $(BUILD_RT)/orfs/results/asap7/dbd/base
RT_ORFS_REPORTS = $(BUILD_RT)/orfs/reports/asap7/dbd/base

$(eval $(call rt_stamp,1_synth,$(RT_DESIGN) $(RT_RTL) flow/config.mk flow/synth.tcl,$(DONT_USE_CELLS),$(RT_DESIGN)))

$(BUILD_RT)/1_synth.v: $(BUILD_RT)/1_synth.md5 | $(RT_DESIGN)
	rm -rf $(BUILD_RT)/orfs
	@start=$$(date +%s); \
	$(RT_ORFS) synth 2>&1 | tee $(BUILD_RT)/logs/1_synth.log; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_RT)/logs/times.txt
	cp $(RT_ORFS_REPORTS)/synth_stat.txt $(BUILD_RT)/synth_stat.txt
	cp $(RT_ORFS_RESULTS)/1_2_yosys.v $@.tmp
	mv $@.tmp $@

rotation-synth: $(BUILD_RT)/1_synth.v

# NETLIST EDIT
# The release 1.1 and release 1.4 netlists are linked as the floorplan
# links them, and the release 1.3 database is read as it is. The edit is
# worked out from the three, as for release 1.1.
RT_DUMP = openroad -no_init -no_splash -threads $(THREADS) -exit flow/failsafe_netlist.tcl
RT_EDIT = $(BUILD_RT)/rotation_edit.tsv
RT_ODB = $(BUILD_RT)/6_rotation.odb

$(eval $(call rt_stamp,edit,$(BUILD_RT)/1_synth.md5 $(BUILD_FS)/1_synth.md5 $(BUILD_SP)/6_spare.md5 flow/failsafe_netlist.tcl scripts/rotation_cone.py scripts/failsafe_cone.py $(PLACE_LIB),,$(BUILD_RT)/1_synth.v $(BUILD_FS)/1_synth.v $(SP_ODB)))

$(RT_EDIT): $(BUILD_RT)/edit.md5 | $(BUILD_RT)/1_synth.v $(BUILD_FS)/1_synth.v $(SP_ODB)
	mkdir -p $(BUILD_RT)/netlists
	DBD_IN=$(BUILD_FS)/1_synth.v DBD_OUT=$(BUILD_RT)/netlists/release_1_1.tsv $(RT_DUMP) > $(BUILD_RT)/logs/netlist_release_1_1.log 2>&1
	DBD_IN=$(BUILD_RT)/1_synth.v DBD_OUT=$(BUILD_RT)/netlists/new.tsv $(RT_DUMP) > $(BUILD_RT)/logs/netlist_new.log 2>&1
	DBD_IN=$(SP_ODB) DBD_OUT=$(BUILD_RT)/netlists/start.tsv $(RT_DUMP) > $(BUILD_RT)/logs/netlist_start.log 2>&1
	$(PYTHON) scripts/rotation_cone.py --liberty $(PLATFORM_DIR)/lib/NLDM --frozen $(BUILD_RT)/netlists/release_1_1.tsv \
	  --new $(BUILD_RT)/netlists/new.tsv --database $(BUILD_RT)/netlists/start.tsv --out $@.tmp 2>&1 | tee $(BUILD_RT)/logs/rotation_cone.log
	mv $@.tmp $@

rotation-edit: $(RT_EDIT)

# ECO STAGE
# The release 1.1 stage script, on a copy of the release 1.3 database
# under the updated platform: the new cells placed beside their loads with
# every other cell locked, and the changed nets routed incrementally. The
# edited database's registers are then checked against the resynthesized
# netlist, and the spares' tie nets against every other net, because a
# tie net next to a new cell is routed again as its neighbour.
$(eval $(call rt_stamp,6_rotation,$(BUILD_RT)/edit.md5 $(BUILD_ECO)/kit.md5 flow/failsafe.tcl scripts/rotation_check.py scripts/spare_shorts.py $(FLOW_LIB) $(FUNC_SDC),,$(RT_EDIT)))

$(RT_ODB): $(BUILD_RT)/6_rotation.md5 $(ECO_KIT)/banned_cells.txt | $(RT_EDIT) $(SP_ODB)
	@echo "DBD_IN=$(SP_ODB) DBD_OUT=$@ DBD_PLATFORM=$(ECO_PLATFORM) openroad -threads $(THREADS) -exit flow/failsafe.tcl"
	@start=$$(date +%s); \
	copy=$(BUILD_RT)/scripts/6_rotation; rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
	DBD_IN=$(SP_ODB) DBD_OUT=$@.tmp.odb DBD_SDC=$$copy/$(FUNC_SDC) DBD_BUILD=$(BUILD_RT) DBD_THREADS=$(THREADS) \
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_KIT=$(ECO_KIT) DBD_EDIT=$(RT_EDIT) DBD_CHAINS=$(BUILD_FS)/scan_chains.txt \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $$copy/flow/failsafe.tcl 2>&1 | tee $(BUILD_RT)/logs/6_rotation.log; \
	test -s $@.tmp.odb; \
	DBD_IN=$@.tmp.odb DBD_OUT=$(BUILD_RT)/netlists/edited.tsv $(RT_DUMP) > $(BUILD_RT)/logs/netlist_edited.log 2>&1; \
	$(PYTHON) scripts/rotation_check.py --liberty $(PLATFORM_DIR)/lib/NLDM --start $(BUILD_RT)/netlists/start.tsv \
	  --new $(BUILD_RT)/netlists/new.tsv --edited $(BUILD_RT)/netlists/edited.tsv | tee $(BUILD_RT)/logs/rotation_check.log; \
	for suffix in def v; do mv $(BUILD_RT)/6_rotation.odb.tmp.$$suffix $(BUILD_RT)/6_rotation.$$suffix; done; \
	$(PYTHON) scripts/spare_shorts.py --def $(BUILD_RT)/6_rotation.def --tech-lef $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  | tee $(BUILD_RT)/logs/spare_shorts.log; \
	mv $@.tmp.odb $@; \
	echo "6_rotation $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_RT)/logs/times.txt

rotation: $(BUILD_RT)/6_rotation.gds $(BUILD_RT)/6_rotation.spef $(BUILD_RT)/rotation.rpt

# EXTRACTION
# The updated rules, in a session of their own, as for release 1.1.
$(BUILD_RT)/6_rotation.spef: $(RT_ODB)
	DBD_IN=$(RT_ODB) DBD_OUT=$@.tmp DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_extract.tcl > $(BUILD_RT)/logs/6_rotation_extract.log 2>&1
	mv $@.tmp $@

# GDS
$(BUILD_RT)/klayout.lyt: $(BUILD_RT)/6_rotation.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(BUILD_RT))

$(BUILD_RT)/6_rotation.gds: $(RT_ODB) $(BUILD_RT)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dbd \
	  -rd in_def=$(BUILD_RT)/6_rotation.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(BUILD_RT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_RT)/logs/6_gds.log
	mv $@.tmp.gds $@

# RECORD
# The changed registers' paths on the release 1.3 database with its own
# parasitics, and on the new one with its extraction.
RT_TIMING = DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) DBD_EDIT=$(RT_EDIT) DBD_SUMMARY=$(BUILD_RT)/failsafe_edit.txt \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/failsafe_timing.tcl

define rt_timing
$(BUILD_RT)/timing_$(1)_$(2).txt: $(3) $(4) $(RT_ODB) $(BUILD_RT)/6_rotation.spef flow/failsafe_timing.tcl $(PLACE_LIB) flow/constraints/dbd_$(1).sdc
	DBD_IN=$(3) DBD_SPEF=$(4) DBD_SDC=flow/constraints/dbd_$(1).sdc DBD_MODE=$(1) DBD_OUT=$$@.tmp $$(RT_TIMING) \
	  > $(BUILD_RT)/logs/timing_$(1)_$(2).log 2>&1 || { tail -20 $(BUILD_RT)/logs/timing_$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,func shift,$(eval $(call rt_timing,$(mode),before,$(SP_ODB),$(BUILD_SP)/6_spare.spef)))
$(foreach mode,func shift,$(eval $(call rt_timing,$(mode),after,$(RT_ODB),$(BUILD_RT)/6_rotation.spef)))

$(BUILD_RT)/rotation.rpt: $(foreach mode,func shift,$(foreach side,before after,$(BUILD_RT)/timing_$(mode)_$(side).txt)) \
  $(RT_PATCH) $(RT_EDIT) scripts/failsafe_report.py
	$(PYTHON) scripts/failsafe_report.py --patch $(RT_PATCH) --edit $(RT_EDIT) --summary $(BUILD_RT)/failsafe_edit.txt \
	  --before $(BUILD_RT)/timing_func_before.txt $(BUILD_RT)/timing_shift_before.txt \
	  --after $(BUILD_RT)/timing_func_after.txt $(BUILD_RT)/timing_shift_after.txt --out $@.tmp \
	  --title "Release 1.4 functional ECO on the release 1.3 database"
	mv $@.tmp $@

# ROTATION CHECKS
# The release 1.3 checks on the new database, with its own chain list and
# netlist. The change share counts against release 1.3, with the spares
# apart.
RT_CHECKS = rotation-spares rotation-banned rotation-change_share rotation-scan_shift rotation-reset_four_state \
  rotation-clock_skew rotation-idle_power rotation-gating_share rotation-slvt_share rotation-floorplan rotation-leakage \
  rotation-clock_window
.PHONY: $(addprefix check-,$(RT_CHECKS))

check-rotation-spares: $(RT_ODB)
	$(PYTHON) scripts/spare_check.py --odb $(RT_ODB)

check-rotation-banned: $(RT_ODB)
	$(PYTHON) scripts/banned_cells.py --odb $(RT_ODB) --banned $(ECO_KIT)/banned_cells.txt

check-rotation-change_share: $(RT_ODB)
	$(PYTHON) scripts/change_share.py --frozen $(SP_ODB) --eco $(RT_ODB) --banned $(ECO_KIT)/banned_cells.txt --spares

check-rotation-scan_shift: $(RT_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(RT_ODB) --chains $(BUILD_RT)/scan_chains.txt --work $(BUILD_RT)/sim_scan

check-rotation-reset_four_state: $(RT_ODB)
	$(PYTHON) scripts/reset_x_sim.py --synth $(BUILD_RT)/1_synth.v --odb $(RT_ODB) --work $(BUILD_RT)/sim_reset

check-rotation-clock_skew: $(RT_ODB)
	mkdir -p $(BUILD_RT)/clock_after
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_IN=$(RT_ODB) DBD_BUILD=$(BUILD_RT)/clock_after \
	  openroad -no_init -no_splash -exit scripts/clock_skew.tcl

check-rotation-idle_power: $(RT_ODB) $(RT_DESIGN)
	DBD_PLATFORM=$(abspath $(ECO_PLATFORM)) $(PYTHON) $(RT_SRC)/scripts/power_idle.py --odb $(abspath $(RT_ODB)) \
	  --out $(abspath $(BUILD_RT)/power_own)

check-rotation-gating_share: $(RT_ODB)
	$(PYTHON) scripts/gating_share.py --odb $(RT_ODB)

check-rotation-slvt_share: $(RT_ODB)
	$(PYTHON) scripts/slvt_share.py --odb $(RT_ODB)

$(BUILD_RT)/floorplan.rpt: $(RT_ODB)
	cp $(BUILD)/floorplan.rpt $@

check-rotation-floorplan: $(RT_ODB) $(BUILD_RT)/floorplan.rpt
	$(PYTHON) scripts/check_floorplan.py --odb $(RT_ODB) --build $(BUILD_RT)

# The new cells are LVT, as the release 1.1 edit's, so leakage rises a
# little over release 1.3's. It is held below release 1.1's, the bar of
# the release 1.2 recovery, and its rise is given in the record.
$(BUILD_RT)/after.json: $(RT_ODB) scripts/leakage.py
	$(PYTHON) scripts/leakage.py --odb $(RT_ODB) --json $@.tmp --report $(BUILD_RT)/after.txt > $(BUILD_RT)/logs/leakage_after.log
	mv $@.tmp $@

check-rotation-leakage: $(BUILD_LK)/before.json $(BUILD_RT)/after.json
	$(PYTHON) scripts/leakage.py --check $(BUILD_LK)/before.json $(BUILD_RT)/after.json

# SIGN-OFF
signoff-rotation: $(BUILD_RT)/6_rotation.gds $(BUILD_RT)/rotation.rpt
	status=0; \
	signoff run signoff/dbd_rotation.toml --out $(BUILD_RT)/signoff/full || status=1; \
	$(MAKE) -k $(addprefix check-,$(RT_CHECKS)) || status=1; \
	exit $$status
