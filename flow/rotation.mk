BUILD_RT ?= build/dbd_rotation
RT_PATCH = eco/rotation.patch
RT_SRC = $(BUILD_RT)/src
RT_DESIGN = $(BUILD_RT)/design.json

.PHONY: rotation-src rotation-function rotation-tests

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
