# HAND-OFF VIEWS
# Every database gets the same set of views. The later ones are read with the
# updated platform, so their parasitics and timing models use the updated RC.
BUILD_ECO ?= build/dbd_eco
BUILD_LK ?= build/dbd_leakage
BUILD_SP ?= build/dbd_spare
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SESSION = openroad -no_init -no_splash -threads $(THREADS) -exit
VIEW_LIB := flow/lib/platform.tcl flow/lib/supply.tcl

.PHONY: views views-frozen views-eco views-failsafe views-leakage views-selftest

# Runs one command into its log, adds its time to times.txt, and shows the
# log's end if it fails.
define view_step
@echo "$(2)"
@start=$$(date +%s); \
$(2) > $(1) 2>&1 || { tail -25 $(1); exit 1; }; \
echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" >> $(dir $(1))times.txt
endef

# Rules for one database: target, build folder, stage, platform, and the
# leakage figures for the timing models if they are to carry leakage.
define view_rules
$(1)_DIR := $(2)/views
$(1)_ENV = DBD_PLATFORM=$(4) DBD_THREADS=$$(THREADS)

$(2)/views/logs:
	mkdir -p $$@

# GDS
$(2)/views/dbd.gds: $(2)/$(3).gds | $(2)/views/logs
	cp $$< $$@.tmp
	mv $$@.tmp $$@

# NETLISTS, PARASITICS AND ABSTRACT
$(2)/views/dbd.v $(2)/views/dbd_physical.v $(2)/views/dbd.spef $(2)/views/dbd.lef &: $(2)/$(3).odb flow/views/physical.tcl $(VIEW_LIB) | $(2)/views/logs
	$$(call view_step,$(2)/views/logs/physical.log,DBD_IN=$(2)/$(3).odb DBD_VIEWS=$(2)/views $$($(1)_ENV) $$(VIEW_SESSION) flow/views/physical.tcl)
	test -s $(2)/views/dbd.v && test -s $(2)/views/dbd_physical.v && test -s $(2)/views/dbd.spef && test -s $(2)/views/dbd.lef

# One extraction serves every corner, and each corner's SPEF is a link to it.
$(foreach corner,$(VIEW_CORNERS),$(2)/views/dbd_$(corner).spef): $(2)/views/dbd.spef
	ln -sf dbd.spef $$@

# TIMING MODELS
# write_timing_model adds the clock port's driving cell to every arc, so the
# models come from a copy of the functional SDC without that line.
$(2)/views/logs/dbd_func_model.sdc: flow/constraints/dbd_func.sdc | $(2)/views/logs
	sed '/^set_driving_cell .*\$$$$clock_inputs/d' $$< > $$@.tmp
	test $$$$(( $$$$(wc -l < $$<) - $$$$(wc -l < $$@.tmp) )) -eq 1
	mv $$@.tmp $$@

$(foreach corner,$(VIEW_CORNERS),$(2)/views/$(if $(5),logs/)dbd_$(corner).lib): $(2)/views/$(if $(5),logs/)dbd_%.lib: $(2)/$(3).odb $(2)/views/dbd.spef $(2)/views/logs/dbd_func_model.sdc flow/views/model.tcl $(VIEW_LIB)
	$$(call view_step,$(2)/views/logs/model_$$*.log,DBD_IN=$(2)/$(3).odb DBD_CORNER=$$* DBD_SPEF=$(2)/views/dbd.spef DBD_SDC=$(2)/views/logs/dbd_func_model.sdc DBD_OUT=$$@ $$($(1)_ENV) $$(VIEW_SESSION) flow/views/model.tcl)
	test -s $$@

# CONSTRAINTS
$(foreach mode,$(VIEW_MODES),$(2)/views/dbd_$(mode).sdc): $(2)/views/dbd_%.sdc: flow/constraints/dbd_%.sdc $(2)/$(3).odb $(2)/views/dbd.spef flow/views/mode.tcl $(VIEW_LIB)
	$$(call view_step,$(2)/views/logs/mode_$$*.log,DBD_IN=$(2)/$(3).odb DBD_SPEF=$(2)/views/dbd.spef DBD_SDC=$$< DBD_OUT=$$@ $$($(1)_ENV) $$(VIEW_SESSION) flow/views/mode.tcl)
	test -s $$@

# READ-BACK
# Each view is read once by the tool that uses it, in a fresh session. A
# check's file holds its summary line, and only a PASS line makes one.
$(2)/views/checks/dbd.gds.txt: $(2)/views/dbd.gds $(2)/views/dbd.lef flow/views/read_gds.py
	@mkdir -p $$(@D)
	$$(call view_step,$(2)/views/logs/read_gds.log,$$(PYTHON_EXE) flow/views/read_gds.py --gds $$< --lef $(2)/views/dbd.lef)
	tail -1 $(2)/views/logs/read_gds.log | grep '^views: .* PASS, ' > $$@

$(2)/views/checks/dbd.lef.txt: $(2)/views/dbd.lef flow/views/read_back.tcl $(VIEW_LIB)
	@mkdir -p $$(@D)
	$$(call view_step,$(2)/views/logs/read_lef.log,DBD_KIND=lef DBD_VIEW=$$< $$($(1)_ENV) $$(VIEW_SESSION) flow/views/read_back.tcl)
	tail -1 $(2)/views/logs/read_lef.log | grep '^views: .* PASS, ' > $$@

$(2)/views/checks/dbd_%.lib.txt: $(2)/views/dbd_%.lib $(2)/views/dbd.lef flow/views/read_back.tcl $(VIEW_LIB) $(5)
	@mkdir -p $$(@D)
	$$(call view_step,$(2)/views/logs/read_lib_$$*.log,DBD_KIND=liberty DBD_VIEW=$$< DBD_LEF=$(2)/views/dbd.lef $(if $(5),DBD_LEAKAGE=$(5) DBD_CORNER=$$* )$$($(1)_ENV) $$(VIEW_SESSION) flow/views/read_back.tcl)
	tail -1 $(2)/views/logs/read_lib_$$*.log | grep '^views: .* PASS, ' > $$@

$(2)/views/checks/dbd.v.txt: $(2)/views/dbd.v flow/views/read_back.tcl $(VIEW_LIB)
	@mkdir -p $$(@D)
	$$(call view_step,$(2)/views/logs/read_netlist.log,DBD_KIND=netlist DBD_PHYSICAL=0 DBD_VIEW=$$< $$($(1)_ENV) $$(VIEW_SESSION) flow/views/read_back.tcl)
	tail -1 $(2)/views/logs/read_netlist.log | grep '^views: .* PASS, ' > $$@

$(2)/views/checks/dbd_physical.v.txt: $(2)/views/dbd_physical.v flow/views/read_back.tcl $(VIEW_LIB)
	@mkdir -p $$(@D)
	$$(call view_step,$(2)/views/logs/read_physical.log,DBD_KIND=netlist DBD_PHYSICAL=1 DBD_VIEW=$$< $$($(1)_ENV) $$(VIEW_SESSION) flow/views/read_back.tcl)
	tail -1 $(2)/views/logs/read_physical.log | grep '^views: .* PASS, ' > $$@

# The corners' SPEF files are links to one file, so it is read once.
$(2)/views/checks/dbd.spef.txt: $(2)/views/dbd.spef $(2)/views/dbd.v $(foreach corner,$(VIEW_CORNERS),$(2)/views/dbd_$(corner).spef) flow/views/read_back.tcl $(VIEW_LIB)
	@mkdir -p $$(@D)
	$$(call view_step,$(2)/views/logs/read_spef.log,DBD_KIND=spef DBD_VIEW=$$< DBD_NETLIST=$(2)/views/dbd.v $$($(1)_ENV) $$(VIEW_SESSION) flow/views/read_back.tcl)
	tail -1 $(2)/views/logs/read_spef.log | grep '^views: .* PASS, ' > $$@
	echo "views: $(foreach corner,$(VIEW_CORNERS),dbd_$(corner).spef) link to dbd.spef" >> $$@

$(2)/views/checks/dbd_%.sdc.txt: $(2)/views/dbd_%.sdc $(2)/views/dbd.v flow/views/read_back.tcl $(VIEW_LIB)
	@mkdir -p $$(@D)
	$$(call view_step,$(2)/views/logs/read_sdc_$$*.log,DBD_KIND=sdc DBD_VIEW=$$< DBD_NETLIST=$(2)/views/dbd.v $$($(1)_ENV) $$(VIEW_SESSION) flow/views/read_back.tcl)
	tail -1 $(2)/views/logs/read_sdc_$$*.log | grep '^views: .* PASS, ' > $$@

$(1)_CHECKS := $(addprefix $(2)/views/checks/,dbd.gds.txt dbd.lef.txt $(foreach corner,$(VIEW_CORNERS),dbd_$(corner).lib.txt) dbd.v.txt dbd_physical.v.txt dbd.spef.txt $(foreach mode,$(VIEW_MODES),dbd_$(mode).sdc.txt))

$(1): $$($(1)_CHECKS)
	@cat $$^
	@ls -l $(2)/views | grep -v '^total\|logs\|checks\|selftest'
endef

$(eval $(call view_rules,views-frozen,$(BUILD),6_final,$(FLOW_HOME)/platforms/asap7))
$(eval $(call view_rules,views-eco,$(BUILD_ECO),6_eco,$(BUILD_ECO)/kit/platform))
$(eval $(call view_rules,views-failsafe,$(BUILD_FS),6_failsafe,$(BUILD_ECO)/kit/platform))

# LEAKAGE IN THE TIMING MODELS
# write_timing_model writes no leakage, so the release 1.2 models are first
# written under logs/ and then take the standard cells' leakage at their
# corner from the stage's figures. The SRAM macros are not included.
define view_leakage_rules
$(foreach corner,$(VIEW_CORNERS),$(1)/views/dbd_$(corner).lib): $(1)/views/dbd_%.lib: $(1)/views/logs/dbd_%.lib $(2) flow/views/model_leakage.py
	$$(call view_step,$(1)/views/logs/leakage_$$*.log,$$(PYTHON) flow/views/model_leakage.py --model $$< --leakage $(2) --corner $$* --out $$@)
	test -s $$@
endef

$(eval $(call view_rules,views-leakage,$(BUILD_LK),6_leakage,$(BUILD_ECO)/kit/platform,$(BUILD_LK)/after.json))
$(eval $(call view_leakage_rules,$(BUILD_LK),$(BUILD_LK)/after.json))

$(eval $(call view_rules,views-spare-base,$(BUILD_SP),6_spare,$(BUILD_ECO)/kit/platform,$(BUILD_SP)/after.json))
$(eval $(call view_leakage_rules,$(BUILD_SP),$(BUILD_SP)/after.json))

# SPARE MAP
# Every spare and tie instance of release 1.3 with its master, group and
# place, for the engineer who makes a metal-only fix.
$(BUILD_SP)/views/dbd_spares.tsv: $(BUILD_SP)/6_spare.odb | $(BUILD_SP)/views/logs
	cp $(BUILD_SP)/spare_map.tsv $@.tmp
	mv $@.tmp $@

$(BUILD_SP)/views/checks/dbd_spares.tsv.txt: $(BUILD_SP)/views/dbd_spares.tsv $(BUILD_SP)/views/dbd.v flow/views/read_spares.py
	@mkdir -p $(@D)
	$(call view_step,$(BUILD_SP)/views/logs/read_spares.log,$(PYTHON) flow/views/read_spares.py --map $< --netlist $(BUILD_SP)/views/dbd.v)
	tail -1 $(BUILD_SP)/views/logs/read_spares.log | grep '^views: .* PASS, ' > $@

.PHONY: views-spare views-spare-base
views-spare: views-spare-base $(BUILD_SP)/views/checks/dbd_spares.tsv.txt
	@cat $(BUILD_SP)/views/checks/dbd_spares.tsv.txt

# Release 1.4 keeps every spare of release 1.3, so its spare map is that
# of release 1.3, read back against its own netlist.
$(eval $(call view_rules,views-rotation-base,$(BUILD_RT),6_rotation,$(BUILD_ECO)/kit/platform,$(BUILD_RT)/after.json))
$(eval $(call view_leakage_rules,$(BUILD_RT),$(BUILD_RT)/after.json))

$(BUILD_RT)/views/dbd_spares.tsv: $(BUILD_RT)/6_rotation.odb $(BUILD_SP)/views/dbd_spares.tsv | $(BUILD_RT)/views/logs
	cp $(BUILD_SP)/views/dbd_spares.tsv $@.tmp
	mv $@.tmp $@

$(BUILD_RT)/views/checks/dbd_spares.tsv.txt: $(BUILD_RT)/views/dbd_spares.tsv $(BUILD_RT)/views/dbd.v flow/views/read_spares.py
	@mkdir -p $(@D)
	$(call view_step,$(BUILD_RT)/views/logs/read_spares.log,$(PYTHON) flow/views/read_spares.py --map $< --netlist $(BUILD_RT)/views/dbd.v)
	tail -1 $(BUILD_RT)/views/logs/read_spares.log | grep '^views: .* PASS, ' > $@

.PHONY: views-rotation views-rotation-base
views-rotation: views-rotation-base $(BUILD_RT)/views/checks/dbd_spares.tsv.txt
	@cat $(BUILD_RT)/views/checks/dbd_spares.tsv.txt

views: views-frozen views-eco views-failsafe views-leakage views-spare views-rotation

# Each read-back once against a planted fault in a copy of its view.
views-selftest: $(views-frozen_CHECKS)
	THREADS=$(THREADS) PYTHON_EXE=$(PYTHON_EXE) DBD_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	  bash flow/views/selftest.sh $(views-frozen_DIR) $(views-frozen_DIR)/selftest
