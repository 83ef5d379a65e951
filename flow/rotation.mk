BUILD_RT ?= build/dbd_rotation
RT_PATCH = eco/rotation.patch
RT_SRC = $(BUILD_RT)/src
RT_DESIGN = $(BUILD_RT)/design.json

.PHONY: rotation-src rotation-function rotation-tests rotation-synth rotation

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

# NETLISTS FOR THE EDIT CHECK
# The release 1.3 database and the resynthesized netlist, dumped as the
# release 1.1 edit dumps them.
RT_DUMP = openroad -no_init -no_splash -threads $(THREADS) -exit flow/failsafe_netlist.tcl

$(BUILD_RT)/netlists/new.tsv: $(BUILD_RT)/1_synth.md5 | $(BUILD_RT)/1_synth.v
	mkdir -p $(BUILD_RT)/netlists
	DBD_IN=$(BUILD_RT)/1_synth.v DBD_OUT=$@.tmp $(RT_DUMP) > $(BUILD_RT)/logs/netlist_new.log 2>&1
	mv $@.tmp $@

$(BUILD_RT)/netlists/start.tsv: $(BUILD_SP)/6_spare.md5 | $(SP_ODB)
	mkdir -p $(BUILD_RT)/netlists
	DBD_IN=$(SP_ODB) DBD_OUT=$@.tmp $(RT_DUMP) > $(BUILD_RT)/logs/netlist_start.log 2>&1
	mv $@.tmp $@

# METAL-ONLY EDIT
# Spares of release 1.3 are rewired to the cells of eco/rotation_spares.v,
# the edit is checked against the resynthesized netlist, and the changed
# nets are routed incrementally on the release 1.3 database.
RT_ODB = $(BUILD_RT)/6_rotation.odb
RT_ECO_NETLIST = eco/rotation_spares.v

$(eval $(call rt_stamp,6_rotation,$(BUILD_RT)/1_synth.md5 $(BUILD_SP)/6_spare.md5 $(BUILD_ECO)/kit.md5 $(RT_ECO_NETLIST) flow/rotation.tcl flow/failsafe_netlist.tcl scripts/rotation_check.py scripts/failsafe_cone.py flow/lib/reroute.tcl $(PLACE_LIB),,$(SP_ODB) $(BUILD_RT)/1_synth.v))

$(RT_ODB): $(BUILD_RT)/6_rotation.md5 $(ECO_KIT)/banned_cells.txt | $(SP_ODB) $(BUILD_RT)/netlists/new.tsv $(BUILD_RT)/netlists/start.tsv
	@echo "DBD_IN=$(SP_ODB) DBD_OUT=$@ DBD_PLATFORM=$(ECO_PLATFORM) openroad -threads $(THREADS) -exit flow/rotation.tcl"
	@start=$$(date +%s); \
	copy=$(BUILD_RT)/scripts/6_rotation; rm -rf $$copy; mkdir -p $$copy; cp -r flow scripts $$copy/; cp $(RT_ECO_NETLIST) $$copy/; \
	DBD_IN=$(SP_ODB) DBD_OUT=$@ DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) DBD_KIT=$(ECO_KIT) \
	DBD_ECO_NETLIST=$$copy/$(notdir $(RT_ECO_NETLIST)) DBD_PYTHON=$(PYTHON) DBD_CHECK=$$copy/scripts/rotation_check.py \
	DBD_START_NETLIST=$(BUILD_RT)/netlists/start.tsv DBD_NEW_NETLIST=$(BUILD_RT)/netlists/new.tsv \
	DBD_REGISTERS=$(BUILD_RT)/rotation_registers.tsv \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $$copy/flow/rotation.tcl 2>&1 | tee $(BUILD_RT)/logs/6_rotation.log; \
	test -s $@; \
	echo "6_rotation $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_RT)/logs/times.txt

# EXTRACTION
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

# TIMING
# Both modes at the three corners, as for release 1.3, and the changed
# registers' paths before and after, each database on its own extraction.
$(BUILD_RT)/timing_after/summary.tsv: $(RT_ODB) $(BUILD_RT)/6_rotation.spef flow/leakage_sta.tcl scripts/leakage_stage.py $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_LIB)
	rm -rf $(BUILD_RT)/timing_after
	$(LK_TIME) --time-only --start $(RT_ODB) --spef $(BUILD_RT)/6_rotation.spef --work $(BUILD_RT)/timing_after | tee $(BUILD_RT)/logs/timing_after.log

RT_TIMING = DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) DBD_EDIT=$(BUILD_RT)/rotation_registers.tsv \
  DBD_SUMMARY=$(BUILD_RT)/rotation_edit.txt openroad -no_init -no_splash -threads $(THREADS) -exit flow/failsafe_timing.tcl

define rt_timing
$(BUILD_RT)/timing_$(1)_$(2).txt: $(3) $(RT_ODB) $(BUILD_RT)/6_rotation.spef flow/failsafe_timing.tcl $(PLACE_LIB) flow/constraints/dbd_$(1).sdc
	DBD_IN=$(3) DBD_SPEF=$(4) DBD_SDC=flow/constraints/dbd_$(1).sdc DBD_MODE=$(1) DBD_OUT=$$@.tmp $$(RT_TIMING) \
	  > $(BUILD_RT)/logs/timing_$(1)_$(2).log 2>&1 || { tail -20 $(BUILD_RT)/logs/timing_$(1)_$(2).log; exit 1; }
	mv $$@.tmp $$@
endef
$(eval $(call rt_timing,func,before,$(SP_ODB),$(BUILD_SP)/6_spare.spef))
$(eval $(call rt_timing,func,after,$(RT_ODB),$(BUILD_RT)/6_rotation.spef))

rotation: $(BUILD_RT)/6_rotation.gds $(BUILD_RT)/timing_after/summary.tsv $(BUILD_RT)/timing_func_before.txt $(BUILD_RT)/timing_func_after.txt
