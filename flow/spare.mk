BUILD_SP ?= build/dbd_spare
SP_ODB = $(BUILD_SP)/6_spare.odb
LK_SPEF = $(BUILD_LK)/6_leakage.spef

.PHONY: spare spare-trial signoff-spare spare-selftest

$(BUILD_SP)/logs:
	mkdir -p $@

define sp_stamp
$(BUILD_SP)/$(1).md5: FORCE | $(BUILD_SP)/logs $(4)
	@{ md5sum $(2) /dev/null; echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# TIMING OF RELEASE 1.2
# Both modes at the three corners on the release 1.2 extraction, with the
# pins near the slew limit and the setup paths near their limit.
$(BUILD_SP)/timing_before/summary.tsv: $(LK_ODB) $(LK_SPEF) flow/leakage_sta.tcl scripts/leakage_stage.py $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_LIB) | $(BUILD_SP)/logs
	rm -rf $(BUILD_SP)/timing_before
	$(LK_TIME) --time-only --start $(LK_ODB) --spef $(LK_SPEF) --work $(BUILD_SP)/timing_before | tee $(BUILD_SP)/logs/timing_before.log

# KEEP-OUT
# Nets within 5 ps of the slew limit and cells on setup paths within 10 ps.
$(BUILD_SP)/keepout.tsv: $(BUILD_SP)/timing_before/summary.tsv scripts/spare_keepout.py
	$(PYTHON) scripts/spare_keepout.py --timing $(BUILD_SP)/timing_before --out $@.tmp
	mv $@.tmp $@

# TRIAL
# The grid, the packing and the access of every spare input, without
# routing.
spare-trial: $(BUILD_SP)/keepout.tsv | $(LK_ODB)
	mkdir -p $(BUILD_SP)/trial
	DBD_IN=$(LK_ODB) DBD_OUT=$(BUILD_SP)/trial/6_spare.odb DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  DBD_KEEPOUT=$(BUILD_SP)/keepout.tsv DBD_SWAPS=$(BUILD_LK)/swaps.tsv DBD_SPARE_MOVES=flow/spare_moves.tsv DBD_SPARE_TRIAL=1 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/spare.tcl 2>&1 | tee $(BUILD_SP)/logs/spare_trial.log

# SPARES
# Placed and tied in free sites, the tie nets routed incrementally, and
# the synchronizers back on their release 1.1 cells. The kept nets'
# connections and wires must equal release 1.2's.
$(eval $(call sp_stamp,6_spare,$(BUILD_LK)/6_leakage.md5 $(BUILD_SP)/keepout.tsv flow/spare.tcl flow/spare_place.tcl flow/spare_ties.tcl flow/spare_finish.tcl flow/spare_moves.tsv flow/lib/reroute.tcl $(PLACE_LIB),,$(LK_ODB) $(BUILD_SP)/keepout.tsv))

# Three sessions: placement in the database, the tie nets routed in a
# scratch database read from DEF with every kept net held as a special
# net, and their wiring taken back.
SP_SESSION = openroad -no_init -no_splash -threads $(THREADS) -exit
SP_TECH_LEF = $(ECO_PLATFORM)/lef/asap7_tech_1x_201209.lef

$(SP_ODB): $(BUILD_SP)/6_spare.md5 | $(LK_ODB) $(BUILD_SP)/keepout.tsv
	@start=$$(date +%s); \
	copy=$(BUILD_SP)/scripts/6_spare; rm -rf $$copy; mkdir -p $$copy; cp -r flow $$copy/; \
	rm -f $(BUILD_SP)/6_spare_placed.odb $(BUILD_SP)/6_spare_placed.def; \
	DBD_IN=$(LK_ODB) DBD_OUT=$@ DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  DBD_KEEPOUT=$(BUILD_SP)/keepout.tsv DBD_SWAPS=$(BUILD_LK)/swaps.tsv DBD_SPARE_MOVES=flow/spare_moves.tsv \
	  $(SP_SESSION) $$copy/flow/spare.tcl 2>&1 | tee $(BUILD_SP)/logs/6_spare.log; \
	test -s $(BUILD_SP)/6_spare_placed.odb; \
	rm -f $(BUILD_SP)/spare_ties_* $(BUILD_SP)/spare_route_moves.tsv; \
	def=$(BUILD_SP)/6_spare_placed.def; \
	for round in 1 2 3 4 5 6 7 8; do \
	  DBD_DEF_IN=$$def DBD_STATE=$(BUILD_SP)/spare_state.tcl DBD_OUT_DIR=$(BUILD_SP) DBD_ROUND=$$round \
	    DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	    $(SP_SESSION) $$copy/flow/spare_ties.tcl 2>&1 | tee $(BUILD_SP)/logs/6_spare_ties_$$round.log; \
	  test -s $(BUILD_SP)/spare_ties_$$round.def; \
	  test -s $(BUILD_SP)/spare_ties_nets.tsv && break; \
	  def=$(BUILD_SP)/spare_ties_$$round.def; \
	done; \
	test -s $(BUILD_SP)/spare_ties_nets.tsv; \
	DBD_IN=$(BUILD_SP)/6_spare_placed.odb DBD_OUT=$@ DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  DBD_STATE=$(BUILD_SP)/spare_state.tcl DBD_TIES_DRC=$(BUILD_SP)/spare_ties_drc.rpt \
	  $(SP_SESSION) $$copy/flow/spare_finish.tcl 2>&1 | tee $(BUILD_SP)/logs/6_spare_finish.log; \
	test -s $@; \
	$(PYTHON) scripts/spare_wires.py --start $(BUILD_LK)/6_leakage.def --final $(BUILD_SP)/6_spare.def | tee $(BUILD_SP)/logs/spare_wires.log || { rm -f $@; exit 1; }; \
	$(PYTHON) scripts/spare_shorts.py --def $(BUILD_SP)/6_spare.def --tech-lef $(SP_TECH_LEF) | tee $(BUILD_SP)/logs/spare_shorts.log || { rm -f $@; exit 1; }; \
	echo "6_spare $$(( $$(date +%s) - start )) s" | tee -a $(BUILD_SP)/logs/times.txt

# EXTRACTION
$(BUILD_SP)/6_spare.spef: $(SP_ODB)
	DBD_IN=$(SP_ODB) DBD_OUT=$@.tmp DBD_THREADS=$(THREADS) DBD_PLATFORM=$(ECO_PLATFORM) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/eco_extract.tcl > $(BUILD_SP)/logs/6_spare_extract.log 2>&1
	mv $@.tmp $@

# TIMING OF RELEASE 1.3
$(BUILD_SP)/timing_after/summary.tsv: $(SP_ODB) $(BUILD_SP)/6_spare.spef flow/leakage_sta.tcl scripts/leakage_stage.py $(FUNC_SDC) $(SHIFT_SDC) $(PLACE_LIB)
	rm -rf $(BUILD_SP)/timing_after
	$(LK_TIME) --time-only --start $(SP_ODB) --spef $(BUILD_SP)/6_spare.spef --work $(BUILD_SP)/timing_after | tee $(BUILD_SP)/logs/timing_after.log

# GDS
$(BUILD_SP)/klayout.lyt: $(BUILD_SP)/6_spare.md5
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(abspath $(BUILD_SP))

$(BUILD_SP)/6_spare.gds: $(SP_ODB) $(BUILD_SP)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dbd \
	  -rd in_def=$(BUILD_SP)/6_spare.def -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(BUILD_SP)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_SP)/logs/6_gds.log
	mv $@.tmp.gds $@

# FIGURES BEFORE AND AFTER
# Release 1.2's figures are those of its own stage.
$(BUILD_SP)/after.json: $(SP_ODB) scripts/leakage.py
	$(PYTHON) scripts/leakage.py --odb $(SP_ODB) --json $@.tmp --report $(BUILD_SP)/after.txt | tee $(BUILD_SP)/logs/leakage_after.log
	mv $@.tmp $@

$(BUILD_SP)/power_after.txt: $(SP_ODB) $(FS_DESIGN)
	DBD_PLATFORM=$(abspath $(ECO_PLATFORM)) $(PYTHON) $(FS_SRC)/scripts/power_idle.py --odb $(abspath $(SP_ODB)) \
	  --out $(abspath $(BUILD_SP)/power_after) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(BUILD_SP)/clock_after.txt: $(SP_ODB) scripts/clock_skew.tcl
	mkdir -p $(BUILD_SP)/clock_after
	DBD_PLATFORM=$(ECO_PLATFORM) DBD_IN=$(SP_ODB) DBD_BUILD=$(BUILD_SP)/clock_after \
	  openroad -no_init -no_splash -exit scripts/clock_skew.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

# RECORD
$(BUILD_SP)/spare.rpt: $(BUILD_SP)/timing_before/summary.tsv $(BUILD_SP)/timing_after/summary.tsv \
  $(BUILD_LK)/after.json $(BUILD_SP)/after.json $(BUILD_LK)/power_after.txt $(BUILD_SP)/power_after.txt \
  $(BUILD_LK)/clock_after.txt $(BUILD_SP)/clock_after.txt $(BUILD_LK)/master_leakage.tsv scripts/spare_report.py
	$(PYTHON) scripts/spare_report.py --build $(BUILD_SP) --before $(BUILD_LK) --out $@.tmp
	mv $@.tmp $@
	@cat $@

spare: $(BUILD_SP)/6_spare.gds $(BUILD_SP)/spare.rpt

# SPARE CHECKS
# The release 1.2 checks on the new database with the spares set apart,
# and the check of the spares themselves. The change share counts against
# release 1.2.
SP_CHECKS = spare-spares spare-banned spare-change_share spare-scan_shift spare-reset_four_state \
  spare-clock_skew spare-idle_power spare-gating_share spare-slvt_share spare-floorplan spare-leakage spare-clock_window
.PHONY: $(addprefix check-,$(SP_CHECKS))

check-spare-spares: $(SP_ODB)
	$(PYTHON) scripts/spare_check.py --odb $(SP_ODB)

check-spare-banned: $(SP_ODB)
	$(PYTHON) scripts/banned_cells.py --odb $(SP_ODB) --banned $(ECO_KIT)/banned_cells.txt

check-spare-change_share: $(SP_ODB)
	$(PYTHON) scripts/change_share.py --frozen $(LK_ODB) --eco $(SP_ODB) --banned $(ECO_KIT)/banned_cells.txt \
	  --threshold-swaps --spares --synchronizer-swaps $(BUILD_LK)/swaps.tsv --limit-pct 0

check-spare-scan_shift: $(SP_ODB)
	$(PYTHON) scripts/scan_shift_sim.py --odb $(SP_ODB) --chains $(BUILD_FS)/scan_chains.txt --work $(BUILD_SP)/sim_scan

check-spare-reset_four_state: $(SP_ODB)
	$(PYTHON) scripts/reset_x_sim.py --synth $(BUILD_FS)/1_synth.v --odb $(SP_ODB) --work $(BUILD_SP)/sim_reset

check-spare-clock_skew: $(BUILD_SP)/clock_after.txt
	cat $<

check-spare-idle_power: $(BUILD_SP)/power_after.txt
	cat $<

check-spare-gating_share: $(SP_ODB)
	$(PYTHON) scripts/gating_share.py --odb $(SP_ODB)

check-spare-slvt_share: $(SP_ODB)
	$(PYTHON) scripts/slvt_share.py --odb $(SP_ODB)

$(BUILD_SP)/floorplan.rpt: $(SP_ODB)
	cp $(BUILD)/floorplan.rpt $@

$(BUILD_SP)/scan_chains.txt: $(SP_ODB)
	cp $(BUILD_FS)/scan_chains.txt $@

check-spare-floorplan: $(SP_ODB) $(BUILD_SP)/floorplan.rpt $(BUILD_SP)/scan_chains.txt
	$(PYTHON) scripts/check_floorplan.py --odb $(SP_ODB) --build $(BUILD_SP)

# Leakage may rise over release 1.2 by the spares' own leakage and the
# synchronizers' swap back alone.
check-spare-leakage: $(BUILD_LK)/after.json $(BUILD_SP)/after.json
	$(PYTHON) scripts/leakage.py --check $(BUILD_LK)/after.json $(BUILD_SP)/after.json --allow-spares

# Each check of this stage once against its planted fault: the spare check
# on a group without a cell, on an open input and with all flops but one
# removed, the wire check on a moved wire point, the short check on a kept
# wire copied into a tie net, and the constant-clock rule of both timing
# scripts on a functional flop with its clock tied.
spare-selftest: $(SP_ODB) | $(BUILD_SP)/logs
	$(PYTHON) scripts/spare_check.py --odb $(SP_ODB) --selftest
	$(PYTHON) scripts/spare_wires.py --selftest --start $(BUILD_LK)/6_leakage.def --final $(BUILD_SP)/selftest_wires.def
	$(PYTHON) scripts/spare_shorts.py --selftest --def $(BUILD_SP)/6_spare.def --tech-lef $(SP_TECH_LEF)
	$(LK_TIME) --selftest --start $(LK_ODB) --spef $(LK_SPEF) --work $(BUILD_SP)/selftest
	DBD_SELFTEST=tied DBD_PLATFORM=$(ECO_PLATFORM) DBD_IN=$(SP_ODB) DBD_BUILD=$(BUILD_SP)/selftest \
	  openroad -no_init -no_splash -exit scripts/clock_skew.tcl

# SIGN-OFF
signoff-spare: $(BUILD_SP)/6_spare.gds $(BUILD_SP)/spare.rpt
	status=0; \
	signoff run signoff/dbd_spare.toml --out $(BUILD_SP)/signoff/full || status=1; \
	$(MAKE) -k $(addprefix check-,$(SP_CHECKS)) || status=1; \
	exit $$status
