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

# SYNTHESIS
# The frozen synthesis script and settings, on the copy's RTL. The file list
# is read from the copy's description once it exists; a new list changes
# the description, which is hashed too.
FS_RTL := $(shell test -f $(FS_DESIGN) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(FS_DESIGN)"))["files"]))')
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
