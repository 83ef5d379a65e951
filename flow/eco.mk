BUILD_ECO ?= build/dbd_eco
KIT_SOURCE = $(FLOW_HOME)/platforms/asap7
ECO_KIT = $(BUILD_ECO)/kit
ECO_PLATFORM = $(ECO_KIT)/platform
ECO_ODB = $(BUILD_ECO)/6_eco.odb

.PHONY: kit-update eco signoff-eco

$(BUILD_ECO)/logs:
	mkdir -p $@

# The ECO keeps its stamps beside its own outputs.
define eco_stamp
$(BUILD_ECO)/$(1).md5: FORCE | $(BUILD_ECO)/logs $(4)
	@{ md5sum $(2) /dev/null; echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# KIT UPDATE
$(eval $(call eco_stamp,kit,scripts/kit_update.py,$(KIT_SOURCE)))

$(ECO_KIT)/banned_cells.txt: $(BUILD_ECO)/kit.md5
	$(PYTHON) scripts/kit_update.py --platform $(KIT_SOURCE) --out $(ECO_KIT) 2>&1 | tee $(BUILD_ECO)/logs/kit_update.log

kit-update: $(ECO_KIT)/banned_cells.txt

# ECO STAGE
# The stage runs like the others, but with the updated platform, so that
# set_platform_rc and the extraction take the raised capacitance.
# The frozen database comes first, because its stamp is one of the inputs
# and make -j would otherwise read the stamp before the frozen stages run.
$(eval $(call eco_stamp,6_eco,$(BUILD)/6_final.md5 $(BUILD_ECO)/kit.md5 flow/eco.tcl flow/eco_repair.tcl flow/eco_extract.tcl $(FLOW_LIB) $(FUNC_SDC),,$(BUILD_ECO)/kit.md5 $(BUILD)/6_final.odb))

# The frozen database is extracted with the updated rules in a session of
# its own, since extraction in the ECO session spoils the wires kept.
$(BUILD_ECO)/6_eco_frozen.spef: $(BUILD_ECO)/6_eco.md5 $(ECO_KIT)/banned_cells.txt | $(BUILD)/6_final.odb
	@start=$$(date +%s); \
	copy=$(BUILD_ECO)/scripts/6_eco_extract; rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
	DBD_IN=$(BUILD)/6_final.odb DBD_OUT=$@.tmp DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $$copy/flow/eco_extract.tcl 2>&1 | tee $(BUILD_ECO)/logs/6_eco_extract.log; \
	mv $@.tmp $@; \
	echo "6_eco_extract $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_ECO)/logs/times.txt

$(ECO_ODB): $(BUILD_ECO)/6_eco.md5 $(ECO_KIT)/banned_cells.txt $(BUILD_ECO)/6_eco_frozen.spef | $(BUILD)/6_final.odb
	@echo "DBD_IN=$(BUILD)/6_final.odb DBD_OUT=$@ DBD_PLATFORM=$(ECO_PLATFORM) openroad -threads $(THREADS) -exit flow/eco.tcl"
	@start=$$(date +%s); \
	copy=$(BUILD_ECO)/scripts/6_eco; rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
	DBD_IN=$(BUILD)/6_final.odb DBD_OUT=$@ DBD_SDC=$$copy/$(FUNC_SDC) DBD_BUILD=$(BUILD_ECO) DBD_THREADS=$(THREADS) \
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_KIT=$(ECO_KIT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $$copy/flow/eco.tcl 2>&1 | tee $(BUILD_ECO)/logs/6_eco.log; \
	test -s $@; \
	echo "6_eco $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_ECO)/logs/times.txt

eco: $(BUILD_ECO)/6_eco.gds

# GDS
# The update changes no layer or cell layout, so the tech file is made as
# for the frozen design, but it needs its own copy because its LEF paths
# count from the folder of the DEF.
$(BUILD_ECO)/klayout.lyt: $(BUILD_ECO)/6_eco.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(BUILD_ECO))

$(BUILD_ECO)/6_eco.gds: $(ECO_ODB) $(BUILD_ECO)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dbd \
	  -rd in_def=$(BUILD_ECO)/6_eco.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(BUILD_ECO)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_ECO)/logs/6_gds.log
	mv $@.tmp.gds $@

# ECO CHECKS
# The checks of the frozen design run on the ECO database with their own
# work folders. Clock skew and idle power extract parasitics, so they get
# the updated platform. The others read only cells and connections.
ECO_CHECKS = eco-banned eco-change_share eco-scan_shift eco-reset_four_state eco-clock_skew \
  eco-idle_power eco-gating_share eco-slvt_share eco-floorplan eco-clock_window
.PHONY: $(addprefix check-,$(ECO_CHECKS))

check-eco-banned: $(ECO_ODB)
	$(PYTHON) scripts/banned_cells.py --odb $(ECO_ODB) --banned $(ECO_KIT)/banned_cells.txt

check-eco-change_share: $(ECO_ODB)
	$(PYTHON) scripts/change_share.py --frozen $(BUILD)/6_final.odb --eco $(ECO_ODB) --banned $(ECO_KIT)/banned_cells.txt

check-eco-scan_shift: $(ECO_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(ECO_ODB) --chains $(BUILD)/scan_chains.txt --work $(BUILD_ECO)/sim_scan

check-eco-reset_four_state: $(ECO_ODB)
	$(PYTHON) scripts/reset_x_sim.py --synth $(BUILD)/1_synth.v --odb $(ECO_ODB) --work $(BUILD_ECO)/sim_reset

check-eco-clock_skew: $(ECO_ODB)
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_IN=$(ECO_ODB) DBD_BUILD=$(BUILD_ECO) openroad -no_init -no_splash -exit scripts/clock_skew.tcl

check-eco-idle_power: $(ECO_ODB)
	DBD_PLATFORM=$(ECO_PLATFORM) $(PYTHON) scripts/power_idle.py --odb $(ECO_ODB) --out $(BUILD_ECO)/power_own

check-eco-gating_share: $(ECO_ODB)
	$(PYTHON) scripts/gating_share.py --odb $(ECO_ODB)

check-eco-slvt_share: $(ECO_ODB)
	$(PYTHON) scripts/slvt_share.py --odb $(ECO_ODB)

check-eco-floorplan: $(ECO_ODB)
	$(PYTHON) scripts/check_floorplan.py --odb $(ECO_ODB) --build $(BUILD)

# SIGN-OFF
signoff-eco: $(BUILD_ECO)/6_eco.gds
	status=0; \
	signoff run signoff/dbd_eco.toml --out $(BUILD_ECO)/signoff/full || status=1; \
	$(MAKE) -k $(addprefix check-,$(ECO_CHECKS)) || status=1; \
	exit $$status

# Each ECO check once against its planted fault.
.PHONY: eco-selftest
eco-selftest: $(ECO_ODB)
	$(PYTHON) scripts/banned_cells.py --odb $(ECO_ODB) --banned $(ECO_KIT)/banned_cells.txt --selftest
	$(PYTHON) scripts/change_share.py --frozen $(BUILD)/6_final.odb --banned $(ECO_KIT)/banned_cells.txt --selftest
