SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build/dbd
THREADS ?= 8

DESIGN_JSON ?= design.json
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
FUNC_SDC := flow/constraints/dbd_func.sdc
SHIFT_SDC := flow/constraints/dbd_shift.sdc
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))
PLACE_LIB := flow/lib/platform.tcl flow/lib/supply.tcl

# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is barred
# with the other flops that have none. The platform overwrites this list
# unless it is given on make's command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  DESIGN_JSON=$(DESIGN_JSON) WORK_HOME=$(BUILD)/orfs NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)'
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/dbd/base
ORFS_REPORTS = $(BUILD)/orfs/reports/asap7/dbd/base

.PHONY: all synth floorplan pdn place cts route route_repair finish
.PHONY: check-constraints early signoff-function failsafe-function test test-flow test-units ci signoff selftest clean FORCE

all: place

$(BUILD) $(BUILD)/logs:
	mkdir -p $@

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs, its settings and the stamp
# of the stage before. It is rewritten only when that hash changes, so make
# reruns a stage on a change of content and never on a date alone.
define stamp
$(BUILD)/$(1).md5: FORCE | $(BUILD)/logs $(4)
	@{ md5sum $(2) /dev/null; echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Each stage script is run as openroad -threads N -exit SCRIPT with these.
# OpenROAD reads a script as it goes, so each stage runs from its own copy
# of flow/.
define run_stage
@echo "DBD_IN=$(1) DBD_OUT=$(or $(3),$@) openroad -threads $(THREADS) -exit $(2)"
@start=$$(date +%s); \
copy=$(BUILD)/scripts/$(notdir $(basename $(or $(3),$@))); rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
DBD_IN=$(1) DBD_OUT=$(or $(3),$@) DBD_SDC=$$copy/$(FUNC_SDC) DBD_BUILD=$(BUILD) DBD_THREADS=$(THREADS) \
  openroad -no_init -no_splash -threads $(THREADS) -exit $$copy/$(2) 2>&1 | tee $(BUILD)/logs/$(notdir $(basename $(or $(3),$@))).log; \
test -s $(or $(3),$@); \
echo "$(notdir $(basename $(or $(3),$@))) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

# SYNTHESIS
$(eval $(call stamp,1_synth,$(DESIGN_JSON) $(RTL) flow/config.mk flow/synth.tcl,$(DONT_USE_CELLS)))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.md5
	rm -rf $(BUILD)/orfs
	@start=$$(date +%s); \
	$(ORFS) synth 2>&1 | tee $(BUILD)/logs/1_synth.log; \
	echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	mv $@.tmp $@
	@awk '/=== design hierarchy ===/ { found = 1 } found && $$3 == "dbd" { print "synth_cells " $$1; done = 1; exit } END { exit !done }' $(BUILD)/synth_stat.txt
	@grep -m1 "Chip area for top module" $(BUILD)/synth_stat.txt

synth: $(BUILD)/1_synth.v
	@echo "synth: $(BUILD)/1_synth.v is up to date with its inputs"

# FLOORPLAN
$(eval $(call stamp,2_floorplan,$(BUILD)/1_synth.md5 flow/floorplan.tcl $(PLACE_LIB) $(FUNC_SDC),$(DBD_PLATFORM),$(BUILD)/1_synth.v))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.md5 | $(BUILD)/1_synth.v
	$(call run_stage,$(BUILD)/1_synth.v,flow/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# POWER GRID
$(eval $(call stamp,2_pdn,$(BUILD)/2_floorplan.md5 flow/pdn.tcl $(PLACE_LIB),$(DBD_PLATFORM),$(BUILD)/2_floorplan.odb))

$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.md5 | $(BUILD)/2_floorplan.odb
	$(call run_stage,$(BUILD)/2_floorplan.odb,flow/pdn.tcl)

pdn: $(BUILD)/2_pdn.odb

# PLACEMENT AND SCAN
$(eval $(call stamp,3_place,$(BUILD)/2_pdn.md5 flow/place.tcl flow/scan_stitch.tcl flow/scan_swap.tcl $(PLACE_LIB),$(DBD_PLATFORM),$(BUILD)/2_pdn.odb))

$(BUILD)/3_place.odb: $(BUILD)/3_place.md5 | $(BUILD)/2_pdn.odb
	$(call run_stage,$(BUILD)/2_pdn.odb,flow/place.tcl)

place: $(BUILD)/3_place.odb

# CLOCK TREE
# The repairs run in a session of their own, because the resizer's view of
# the netlist is not kept up to date by the tree edits.
$(eval $(call stamp,4_cts,$(BUILD)/3_place.md5 flow/cts.tcl flow/scan_restitch.tcl flow/cts_repair.tcl $(FLOW_LIB),$(DBD_PLATFORM),$(BUILD)/3_place.odb))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.md5 | $(BUILD)/3_place.odb
	$(call run_stage,$(BUILD)/3_place.odb,flow/cts.tcl,$(BUILD)/4_1_tree.odb)
	$(call run_stage,$(BUILD)/4_1_tree.odb,flow/cts_repair.tcl)

cts: $(BUILD)/4_cts.odb

# ROUTING
$(eval $(call stamp,5_route,$(BUILD)/4_cts.md5 flow/route.tcl $(FLOW_LIB),$(DBD_PLATFORM),$(BUILD)/4_cts.odb))

$(BUILD)/5_route.odb: $(BUILD)/5_route.md5 | $(BUILD)/4_cts.odb
	$(call run_stage,$(BUILD)/4_cts.odb,flow/route.tcl)

route: $(BUILD)/5_route.odb

# REPAIR ON THE ROUTED DATABASE
# The last misses are repaired on extracted parasitics and routed again in
# place.
$(eval $(call stamp,5_2_route_repair,$(BUILD)/5_route.md5 flow/route_repair.tcl $(FLOW_LIB),$(DBD_PLATFORM),$(BUILD)/5_route.odb))

$(BUILD)/5_2_route_repair.odb: $(BUILD)/5_2_route_repair.md5 | $(BUILD)/5_route.odb
	$(call run_stage,$(BUILD)/5_route.odb,flow/route_repair.tcl)

route_repair: $(BUILD)/5_2_route_repair.odb

# FINISHING
$(eval $(call stamp,6_final,$(BUILD)/5_2_route_repair.md5 flow/finish.tcl $(FLOW_LIB),$(DBD_PLATFORM),$(BUILD)/5_2_route_repair.odb))

$(BUILD)/6_final.odb: $(BUILD)/6_final.md5 | $(BUILD)/5_2_route_repair.odb
	$(call run_stage,$(BUILD)/5_2_route_repair.odb,flow/finish.tcl)

finish: $(BUILD)/6_final.gds

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The SRAM
# abstracts have no layout, so their cells are allowed to stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_64x64 fakeram7_256x32 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(BUILD)/klayout.lyt: $(BUILD)/6_final.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(BUILD))

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dbd \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/6_gds.log
	mv $@.tmp.gds $@

# CONSTRAINT CHECKS
# Both SDCs must read without a message on the placed design, and no
# endpoint may be left unconstrained in functional mode.
CHECK = DBD_IN=$(BUILD)/3_place.odb DBD_BUILD=$(BUILD) DBD_THREADS=$(THREADS) \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_constraints.tcl

check-constraints: $(BUILD)/3_place.odb
	DBD_SDC=$(FUNC_SDC) DBD_CHECK_ENDPOINTS=1 $(CHECK) > $(BUILD)/logs/check_dbd_func.log 2>&1 || { tail -25 $(BUILD)/logs/check_dbd_func.log; exit 1; }
	@tail -1 $(BUILD)/logs/check_dbd_func.log
	DBD_SDC=$(SHIFT_SDC) DBD_CHECK_ENDPOINTS=0 $(CHECK) > $(BUILD)/logs/check_dbd_shift.log 2>&1 || { tail -25 $(BUILD)/logs/check_dbd_shift.log; exit 1; }
	@tail -1 $(BUILD)/logs/check_dbd_shift.log

# SIGN-OFF
early: $(BUILD)/3_place.odb
	signoff run signoff/dbd.toml --early $(BUILD)/3_place.odb --out $(BUILD)/signoff/early

signoff-function:
	signoff run signoff/dbd.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The command and the project's own checks all run, and the target fails
# if any of them fails.
OWN_CHECKS = scan_shift reset_four_state clock_skew idle_power gating_share slvt_share floorplan clock_window
.PHONY: $(addprefix check-,$(OWN_CHECKS))

# The six databases are built in order: frozen, kit-update ECO, release
# 1.1, release 1.2, release 1.3 and release 1.4. Each one's sign-off and
# checks run beside the build of the next, and -k lets every database
# finish when one check fails. Releases 1.3 and 1.4 route at about 30 GB,
# so each starts only once the sign-off before it has finished.
signoff: | release-threads
	status=0; \
	$(MAKE) -k -j4 signoff-frozen signoff-eco signoff-failsafe signoff-leakage || status=1; \
	$(MAKE) -k signoff-spare || status=1; \
	$(MAKE) -k signoff-rotation || status=1; \
	exit $$status

signoff-frozen: $(BUILD)/6_final.gds
	status=0; \
	signoff run signoff/dbd.toml --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k $(addprefix check-,$(OWN_CHECKS)) || status=1; \
	exit $$status

# The released databases were routed on 8 threads, and the detailed router
# gives another database on another count.
RELEASE_THREADS = 8

.PHONY: release-threads release signoff-frozen
release-threads:
	@test "$(THREADS)" = "$(RELEASE_THREADS)" || { echo "make signoff: THREADS=$(THREADS), but the released databases are routed on $(RELEASE_THREADS) threads"; exit 1; }

# The release bars, after make signoff and a committed record of its figures.
release:
	status=0; \
	signoff run signoff/dbd.toml --release --out $(BUILD)/signoff/release || status=1; \
	signoff run signoff/dbd_eco.toml --release --out $(BUILD_ECO)/signoff/release || status=1; \
	signoff run signoff/dbd_failsafe.toml --release --out $(BUILD_FS)/signoff/release || status=1; \
	signoff run signoff/dbd_leakage.toml --release --out $(BUILD_LK)/signoff/release || status=1; \
	signoff run signoff/dbd_spare.toml --release --out $(BUILD_SP)/signoff/release || status=1; \
	exit $$status

FINAL_ODB = $(BUILD)/6_final.odb

check-scan_shift: $(FINAL_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(FINAL_ODB)

check-reset_four_state: $(FINAL_ODB)
	$(PYTHON) scripts/reset_x_sim.py --odb $(FINAL_ODB)

check-clock_skew: $(FINAL_ODB)
	DBD_IN=$(FINAL_ODB) DBD_BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/clock_skew.tcl

check-idle_power: $(FINAL_ODB)
	$(PYTHON) scripts/power_idle.py --odb $(FINAL_ODB)

check-gating_share: $(FINAL_ODB)
	$(PYTHON) scripts/gating_share.py --odb $(FINAL_ODB)

check-slvt_share: $(FINAL_ODB)
	$(PYTHON) scripts/slvt_share.py --odb $(FINAL_ODB)

check-floorplan: $(FINAL_ODB)
	$(PYTHON) scripts/check_floorplan.py --odb $(FINAL_ODB) --build $(BUILD)

# Each check once against its planted fault.
selftest: $(FINAL_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(FINAL_ODB) --selftest
	$(PYTHON) scripts/reset_x_sim.py --odb $(FINAL_ODB) --selftest
	DBD_SELFTEST=1 DBD_IN=$(FINAL_ODB) DBD_BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/clock_skew.tcl
	DBD_SELFTEST=tied DBD_IN=$(FINAL_ODB) DBD_BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/clock_skew.tcl
	$(PYTHON) scripts/power_idle.py --odb $(FINAL_ODB) --selftest
	$(PYTHON) scripts/gating_share.py --odb $(FINAL_ODB) --selftest
	$(PYTHON) scripts/slvt_share.py --odb $(FINAL_ODB) --selftest
	$(PYTHON) scripts/check_floorplan.py --selftest --odb $(FINAL_ODB) --build $(BUILD)
	$(PYTHON) scripts/clock_window.py --odb $(FINAL_ODB) --spef $(BUILD)/6_final.spef --threads $(THREADS) --out $(BUILD)/selftest/clock_window.txt --selftest

# TESTS
test-flow: $(BUILD)/1_synth.v
	bash tests/flow/check_constraints_faults.sh $(BUILD)/1_synth.v $(BUILD)/tests/flow

test-units:
	$(MAKE) --no-print-directory -C tests

test: test-flow test-units

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) -j6 --output-sync=target signoff-function failsafe-function rotation-function place test-units rotation-tests
	$(MAKE) -j3 --output-sync=target check-constraints early test-flow
	$(PYTHON) scripts/check_floorplan.py --odb $(BUILD)/3_place.odb --build $(BUILD)
	$(PYTHON) scripts/check_floorplan.py --selftest --odb $(BUILD)/3_place.odb --build $(BUILD) > $(BUILD)/logs/check_floorplan_selftest.log
	@tail -1 $(BUILD)/logs/check_floorplan_selftest.log
	$(PYTHON) scripts/leakage_masters.py --lef-dir $(PLATFORM_DIR)/lef --selftest
	@cat $(BUILD)/logs/times.txt

clean:
	rm -rf $(BUILD)

FORCE:

# ECO AND HAND-OFF VIEWS
include flow/eco.mk
include flow/failsafe.mk
include flow/leakage.mk
include flow/spare.mk
include flow/rotation.mk
include flow/views.mk

# CLOCK WINDOW
# The paths between clk_core and clk_reg of each database, timed at SS
# and FF on its own extraction, give the window in which clk_reg may
# arrive against clk_core at the ports.
define clock_window
$(1)/clock_window.txt: $(2) scripts/clock_window.py scripts/clock_window.tcl $(FUNC_SDC) $(PLACE_LIB) | $(3)
	$(PYTHON) scripts/clock_window.py --odb $(2) --spef $(3) $(4) --threads $(THREADS) --out $$@.tmp
	mv $$@.tmp $$@

check-$(5)clock_window: $(1)/clock_window.txt
	@tail -1 $$<
endef
# The frozen and kit-update ECO stages write their extraction with the
# database.
$(BUILD)/6_final.spef: | $(FINAL_ODB)
	test -s $@

$(BUILD_ECO)/6_eco.spef: | $(ECO_ODB)
	test -s $@

$(eval $(call clock_window,$(BUILD),$(FINAL_ODB),$(BUILD)/6_final.spef,,))
$(eval $(call clock_window,$(BUILD_ECO),$(ECO_ODB),$(BUILD_ECO)/6_eco.spef,--platform $(ECO_PLATFORM),eco-))
$(eval $(call clock_window,$(BUILD_FS),$(FS_ODB),$(BUILD_FS)/6_failsafe.spef,--platform $(ECO_PLATFORM),failsafe-))
$(eval $(call clock_window,$(BUILD_LK),$(LK_ODB),$(BUILD_LK)/6_leakage.spef,--platform $(ECO_PLATFORM),leakage-))
$(eval $(call clock_window,$(BUILD_SP),$(SP_ODB),$(BUILD_SP)/6_spare.spef,--platform $(ECO_PLATFORM),spare-))
$(eval $(call clock_window,$(BUILD_RT),$(RT_ODB),$(BUILD_RT)/6_rotation.spef,--platform $(ECO_PLATFORM),rotation-))
