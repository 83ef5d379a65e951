Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it. A second reading of the plan added the cases R-1 to R-5. Each
row gives the failing case, its severity, the fix, and the bench run (``+test=NAME``),
project test or flow run that covers it. The bench runs are listed in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Saturating 64-bit entries overflow within one segment. A coherent full-scale path
       reads a coherent ratio of 0.06 after 128 sub-blocks.
     - serious
     - Block floating point per entry, exponent rising before any field overflows.
     - ``long_segment``; model test over 2,048 sub-blocks
   * - DR-2
     - Root gates opened only by traffic, so the register port and the bank read-back
       lose their clocks when idle.
     - serious
     - AXI handshake runs free, a pending request opens the register and memory gates,
       the lanes stay busy through the read-back.
     - ``axi`` (accesses after 1,000 idle cycles); gate-level runs
   * - DR-3
     - At 7 lanes the correlation takes 112 cycles, and the next fetch changed the
       template under a running correlation.
     - serious
     - Chain 0 is correlated as soon as its window is final, and the template is
       double-buffered.
     - latency figure over every run; RTL at 7 and 12 lanes against the model
   * - DR-4
     - One-cycle events between the clocks are lost or doubled, depending on the start's
       parity against ``clk_reg``.
     - serious
     - Only levels, toggles and held values cross; datapath counters live in
       ``clk_core``.
     - ``parity``, ``workload``
   * - DR-5
     - A synchronous reset never reaches flops behind a closed clock gate.
     - serious
     - The synchronized reset is ORed into every gate enable, and registers with reset
       and enable open their gate on either.
     - four-state reset simulation; gate-level runs from random starts
   * - DR-6
     - A core reset or a lost segment start mixes two segments.
     - serious
     - After a core reset the port waits for the next segment start; a truncated
       sub-block, a sequence jump or a missing segment start clears segment-valid.
     - ``reset_core``, ``stream``
   * - DR-7
     - An early or truncated sub-block corrupts the good one before it, and a chain with
       no first path stops the correlator.
     - serious
     - The 136-cycle admission rule, rejected starts never reach banks or windows, and a
       window with no first path freezes at the chain's last beat.
     - ``stream``
   * - DR-8
     - Two lanes' arithmetic does not fit the channel between a bank pair.
     - serious
     - The channel holds only the SRAM interface registers; each pair's arithmetic sits
       in a region south of the pair.
     - first placement run and its picture
   * - DR-9
     - The kit update would scale capacitance in a file that has none.
     - serious
     - The update scales the layer RC script and the extraction rules.
     - the kit update script's per-layer counts; run ``eco-1`` (setup +22.1 to -11.9 ps)
   * - DR-10
     - The latency goal bound only the workload run.
     - serious
     - The goal is on the maximum over all runs; skew and insertion are measured by a
       project script over every sink.
     - limits file; the clock skew check on the routed database (runs ``full-1``,
       ``full-2`` and ``full-3b``, which passes)
   * - DR-11
     - The 128-record log laps in long segments.
     - minor
     - A mode bit logs only flagged sub-blocks, and an overflow count is kept.
     - ``long_segment``
   * - DR-12
     - The first sub-block of a round used a stale noise floor.
     - minor
     - A configured initial floor at each segment start.
     - ``reset_core``, ``workload``
   * - DR-13
     - Outputs lag the reset input by up to 3 edges.
     - minor
     - The specification states the lag.
     - every reset pulse in the bench
   * - DR-14
     - A 64-bit log record could tear across its two word reads.
     - minor
     - Reading the low word latches the high word.
     - ``axi``
   * - DR-15
     - The insertion budget kept nothing for the kit update.
     - minor
     - The baseline aims at 330 ps.
     - clock-balance record and run ``full-3b`` (327.3 ps, aim met); the kit-update ECO
       ``eco-3`` on ``full-3b`` measured 337.3 ps under the update, 12.7 ps inside the
       350 ps limit (an earlier ECO on ``full-2`` measured 363.5 ps)
   * - DR-16
     - The log macro's pins faced the template macro's back.
     - minor
     - A channel of at least 10 um between them.
     - floorplan check and picture
   * - DR-17
     - A template written while it is in the rotation.
     - minor
     - The fetch reads four words in consecutive cycles, so each word is old or new.
     - ``axi``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - A sub-block that loses one beat stays the last admitted one, so every later start
       is rejected until a core reset.
     - serious
     - A missing beat or an early start aborts the sub-block in every unit, and the next
       start that meets the 136-cycle rule is admitted.
     - ``stream``
   * - R-2
     - Truncating right shifts leave a constant tap's coherent sum 29% low after 2,048
       sub-blocks and floor small negative samples to -1.
     - serious
     - Each right shift adds an offset from the bit-reversed sub-block number.
     - model test against unscaled sums; ``long_segment``
   * - R-3
     - An early first path leaves taps of earlier sub-blocks in the correlation window.
     - serious
     - The history is cleared at each chain's first beat, and positions before tap 0 read
       as zero.
     - ``window``
   * - R-4
     - The next start reloads the thresholds while the decision on the current sub-block
       still runs.
     - serious
     - The decision unit keeps its own copy, loaded at the sub-block's beat 63.
     - ``axi`` (threshold write after beat 63)
   * - R-5
     - A reset of one domain returns a request toggle to 0, which the other side takes as
       a new access.
     - serious
     - While either domain is in reset the core's copy follows the toggle without acting.
     - ``reset_both`` sweep, after even and odd request counts

After the RTL
-------------

This case was worked through the RTL and the reference model after the first full pass,
in the same form as the review.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - A segment whose first sub-block is truncated, or whose first start is rejected
       while the previous segment is open, adds its later sub-blocks to entries it never
       overwrote: those of a segment of strong taps, or unknown SRAM contents after
       power-up. Stale entries of a strong segment set COH on chain 1, and so the attack
       bit, in the next verdict. The interface did not say which verdict bits then hold.
     - minor
     - No RTL change. Every abort and every rejection already clears segment valid, and it
       stays 0 to the next segment start. The interface now gives the bits that are
       defined in such a segment, and the bench checks only those, always with segment
       valid 0.
     - ``abort_first``, ``abort_power_up``

Mutant survivors
----------------

The mutants check of ``signoff/dbd.toml`` draws 30 mutants over all modules and 20 more
in control logic. The top-level bench catches 26 of 30 and 18 of 20, with two mutants of
the first draw proved equivalent and two set aside, and one of the second proved
equivalent. Six survive, numbered below as in the check's ``mutants.csv``. We applied
each by hand to a copy of the RTL and ran the twelve bench runs and the unit test of its
module on it, and the 12-lane workload on mutant 108. None changes a port of ``dbd`` at
7 lanes, so the command still counts all six as survivors, and the figures stay at 26 of
30 and 18 of 20 with the tests below. Four are caught by unit tests, and two can be told
apart from the design by no test at all.

.. list-table::
   :header-rows: 1
   :widths: 7 28 37 28

   * - Mutant
     - Change
     - Why no port shows it
     - Caught by
   * - 24
     - ``rtl/dbd_prepath.sv`` line 300: bit 1 of ``align_left[1]`` stuck at 1 in
       ``align_left[1] != 3'd0``, so the pre-path clock enable is always 1.
     - The pre-path clock never stops. Every register of the unit has its own enable or
       is a valid bit that stays 0 while the gate would be closed, so a free-running
       clock costs power only.
     - Pre-path unit test: the enable must be 1 with every beat and while a window is
       due, and 0 from the cycle after ``win_ready`` (7 cycles after the chain's last
       beat) until the next beat.
   * - 25
     - ``rtl/dbd_lane.sv`` line 266, lane 7: bit 1 of ``align_exponent`` inverted in
       ``align_exponent == 4'd14``, so the term holds at e = 12 instead of 14.
     - Equivalent. The term acts only when step 1 does not fit, and from e = 1 on step 1
       always fits. Half of a stored I or Q lies within 4,096 of 0 and the sample adds at
       most 512 after its shift by e + 1, while a quarter of E and the power shifted by
       2e + 2 stay below 2\ :sup:`18` + 2\ :sup:`19`. Step 2 is therefore taken only at
       e = 0, and the term itself never decides a step.
     - None possible. The lane unit test passes with the mutant in the lane.
   * - 29
     - ``rtl/dbd_lane.sv`` line 291, lane 6: ``busy || rb_req || readback_issue ||
       readback_read`` stuck at 1, so the lane always requests the clock and the lanes'
       root gate never closes.
     - Power only, as for mutant 24.
     - Lane unit test: ``busy`` must cover exactly a beat and its five stages up to the
       bank write, and ``clk_en`` also a read-back request and its three stages up to
       ``rb_valid``. Both are checked at every cycle.
   * - 30
     - ``rtl/dbd_corr.sv`` line 197: ``sb_tag`` stuck at 0 in ``start_chain1 ? armed_tag
       : sb_tag``, so chain 0 always runs with tag 0.
     - A sub-block of tag 1 that is aborted while chain 0 is correlated keeps
       correlating, and its ``corr_valid[0]`` comes near cycle 100 of the sub-block. No beat 63
       came, so the decision unit is idle and ignores it, and the next admitted start is
       at least 136 cycles after the aborted one, so no verdict or register changes.
     - Correlator unit test: two aborts in a row at cycle 50, one of each tag, no result
       for an aborted sub-block, and the enable 0 from the cycle after a late abort until
       the next start. The ``window`` run ends with two admitted sub-blocks in a row that
       lose beat 50, and on the RTL the decision unit's assertion (no correlator result
       while idle) fails it. The mutants check simulates without assertions.
   * - 100
     - ``rtl/dbd_corr.sv`` line 389: ``marker_delay[4]`` inverted as the load condition
       of ``group_best_marker``.
     - Equivalent in every state that a reset leads to. The marker changes only at the
       end of a pass, and pass ends are 8 cycles apart, because a chain start restarts
       the step count. The mutant loads the marker one cycle earlier than the design and
       holds it through the cycle of use, which only a second pass end 4 cycles after the
       first could show.
     - None possible. The correlator unit test passes on the mutant at 7 to 12 lanes.
   * - 108
     - ``rtl/dbd_corr.sv`` line 433: the load condition of ``corr_max[0]`` and
       ``corr_pos[0]`` stuck at 1, so they follow the running maximum in every cycle.
     - At 7 lanes the decision unit reaches its SL0 operation before chain 0 ends, so it
       takes ``corr_max[0]`` three cycles after ``corr_valid[0]`` (at all 528 SL0
       operations of the twelve runs). The running maximum moves 8 or 9 cycles after
       ``corr_valid[0]``, when chain 1's first pass reaches it. The bench may not change
       ``CORR_LANES``.
     - Correlator unit test (a result must hold until the next ``corr_valid`` of its
       chain), and the 12-lane workload of ``make test``, where chain 0 ends earlier and
       the mutant loses sidelobe flags.

The survivors showed these weaknesses of the tests:

- The pre-path and lane unit tests judged a clock enable only by one gated cycle in a
  whole run, so an enable that stayed on in most idle cycles, or fell while the unit
  still worked, passed. They now check it at every cycle.
- The stream run's two aborts inside chain 0's correlation (63 beats, and a missing beat
  40) fall on sub-blocks of the same correlator tag, so the other tag was never aborted
  there. The ``window`` run now covers both.
- The top-level bench sees neither a clock enable nor a correlator result, and runs at
  7 lanes only. Mutants of enables, and of correlator results that the decision unit
  reads at once at 7 lanes, are caught only by the unit tests and the 12-lane run, which
  the command's mutants check does not run.
- The assertions in the RTL count in the bench check but not in the mutants check, which
  simulates the RTL without them.

Mutant survivors of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutants check of ``signoff/dbd_failsafe.toml`` draws from the patched RTL by the same
rules. In the sign-off run ``so-fs-3`` the release 1.1 bench catches 26 of 30 mutants of
the first draw (86.7 %), with two proved equivalent and two set aside (9 and 13), and 18
of 20 in control logic (90 %), with one proved equivalent. Among the RTL files the patch
changes only ``rtl/dbd_decision.sv``, and the draw follows each expression's own text, so
it is the release 1.0 draw with few changes. The new term ``restart || !untrusted_seen``
is drawn as mutant 31 and caught by ``stream``. The pre-path mutants 31 and 32 of release
1.0 are now 32 and 33, and the lane mutant 33 of release 1.0 (``dither_q[6]`` stuck at 1)
is no longer drawn. Mutants 23 and 92 of the decision unit keep their numbers on lines
that the patch moved.

The six survivors are the six of release 1.0, under the same numbers. We matched them by
content. Each lies in a module that the patch leaves unchanged (``dbd_prepath``,
``dbd_lane`` and ``dbd_corr`` are the same files), on the same source line with the same
instance, expression, bit and change in ``mutants.csv``, and the mutated netlists of both
runs insert it with the same gate on the same bit.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 42

   * - Mutant
     - Change
     - Release 1.0
     - Caught by
   * - 24
     - ``rtl/dbd_prepath.sv`` line 300: pre-path clock enable always 1
     - 24
     - Pre-path unit test
   * - 25
     - ``rtl/dbd_lane.sv`` line 266, lane 7: ``align_exponent == 4'd14`` holds at e = 12
     - 25
     - None possible (equivalent)
   * - 29
     - ``rtl/dbd_lane.sv`` line 291, lane 6: lane clock enable always 1
     - 29
     - Lane unit test
   * - 30
     - ``rtl/dbd_corr.sv`` line 197: chain 0 always runs with tag 0
     - 30
     - Correlator unit test, and the ``window`` run with the RTL's assertions
   * - 100
     - ``rtl/dbd_corr.sv`` line 389: ``marker_delay[4]`` inverted as the load condition of
       ``group_best_marker``
     - 100
     - None possible (equivalent)
   * - 108
     - ``rtl/dbd_corr.sv`` line 433: ``corr_max[0]`` and ``corr_pos[0]`` loaded in every
       cycle
     - 108
     - Correlator unit test, and the 12-lane workload

The reasons given above for release 1.0 still hold. Mutants 24, 25, 29 and 100 act only
inside their own module. Mutants 30 and 108 reach the ports only through the decision
unit, and the patch leaves its schedule, its handling of ``corr_valid`` while idle and
the point of its SL0 operation as they were. It changes bit 31 of the verdict and segment
words and the log write filter, and adds one flop. None of the six survivors is new, so
no test was added.

We did not rerun the mutants check. ``make failsafe-src``, with ``BUILD_FS`` set to a
scratch folder, made a patched copy of the current tree, whose RTL is that of ``so-fs-3``
byte for byte. In copies of it each survivor was applied by hand as a one-line edit, and
the copy's own unit test of the module was run from the copy's root
(``sh tests/unit/dbd_corr/run.sh OUT``, and likewise for ``dbd_prepath`` and
``dbd_lane``). Mutant 108 also got the 12-lane workload (``tests/lanes/run.sh``), and
mutant 30 the ``window`` and ``stream`` runs built with ``--assert``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Test
     - Patched RTL
     - With the mutant
   * - Pre-path unit test (Verilator and Icarus)
     - pass, 55,889 gated cycles
     - 24: both fail, ``clk_en`` is still 1 seven cycles after the last beat, 0 gated
       cycles
   * - Lane unit test (three Verilator runs, one Icarus run)
     - 4 of 4 pass
     - 29: 4 of 4 fail, ``clk_en`` is 1 while ``busy`` is 0, 0 gated cycles.
       25: 4 of 4 pass.
   * - Correlator unit test (Icarus at 7 lanes, Verilator at 7 to 12 lanes, two seeds)
     - 13 of 13 pass
     - 30: 13 of 13 fail, ``clk_en`` is 1 after an abort. 108: 13 of 13 fail, chain 0's
       result moves without ``corr_valid``. 100: 13 of 13 pass.
   * - Workload at 7 and 12 lanes
     - 2 of 2 pass (verdict latency 101 and 53 cycles)
     - 108: 7 lanes pass, 12 lanes fail with 5 errors. Two verdicts lose chain 0's
       sidelobe flag (bit 21) and with it bit 31, and a segment verdict and two log reads
       differ.
   * - ``window`` and ``stream`` with assertions
     - both BENCH PASS
     - 30: ``window`` stops on the decision unit's assertion that no correlator result
       comes while it is idle. ``stream`` passes.

The twelve bench runs were not repeated by hand on the mutants, because ``so-fs-3`` ran
them, and nothing was run on a netlist. The unit tests, the 12-lane run and the
assertions lie outside the command's mutants check, so its figures for release 1.1 stay
at 26 of 30 and 18 of 20.

Release 1.1
-----------

The change that makes an untrusted segment report an attack was reviewed in the same form,
against the specification and the project as it stood at release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - In the stream run's sequence-jump segment with ``LOG_FLAGGED_ONLY`` set nothing is
       detected. An OR in front of ``vrd_data[31]`` alone emits 0x80023005, while the log
       takes the verdict word with bit 31 at 0 and ``log_wr`` stays 0, so the forced
       verdicts are neither recorded as emitted nor logged. ORing into ``attack`` raises
       F and SEG_CNT instead, and a gate after the reset term makes bit 31 read 1 or X in
       and after reset, because the decision unit's copy of segment valid has no reset.
     - serious
     - Bit 31 of the verdict word is ``attack || !seg_valid``, so ``vrd_data[31]`` and log
       bit 63 take it. ``vrd_seg_data[31]`` takes ``!seg_valid``, ``log_wr`` takes the new
       filter, ``attack`` is unchanged, and every new term sits inside the reset term.
     - decision unit test; ``stream`` with ``LOG_FLAGGED_ONLY`` over the sequence-jump
       segment; four-state reset check and ``equiv`` of ``signoff/dbd_failsafe.toml``
   * - DR-19
     - A copy of the ECO configuration would check the release 1.1 database against the
       release 1.0 RTL, netlist and cases, so ``rtl``, ``equiv``, ``bench`` and
       ``gatesim`` fail on bit 31. Regenerating the cases in place breaks release 1.0.
     - serious
     - The patch in ``eco/`` carries RTL, model, cases, bench and unit test. Make applies
       it to a copy and writes a design description for the copy, whose runs give the
       bench the copy's case folder. ``signoff/dbd_failsafe.toml`` names that
       description and the resynthesized netlist.
     - ``make ci``: ``signoff/dbd.toml`` design and bench on the release 1.0 sources
       after the patch is applied, and the copy's design and bench;
       ``signoff/dbd_failsafe.toml``
   * - DR-20
     - With ``LOG_FLAGGED_ONLY`` set, a segment of 150 sub-blocks that loses a beat of its
       first one logs 149 forced verdicts, laps the log and overwrites the three detected
       attacks of the trusted segment before it.
     - minor
     - With ``LOG_FLAGGED_ONLY`` set, a verdict is logged for a stream error, a detected
       attack with bit 29 at 1, or the first verdict of a segment with bit 29 at 0 (one
       flop, cleared by the segment's first verdict).
     - ``long_segment``: log pointer, overflow count and slots 0 to 2
   * - DR-21
     - In the aborted-first-sub-block run the next verdict reads chain 1's stale entry,
       so its COH flag (bit 20) is 1. Under release 1.1 the record has bits 31 and 20 set
       and bit 29 clear, which reads as a detected coherence attack.
     - minor
     - The interface states that where bit 29 is 0 the unspecified flags are no evidence
       of detection, and that bit 29 at 0 is then the cause of bit 31.
     - ``abort_first`` (its expected record is checked)

The setup margin of the changed cones on the kit-update ECO database (worst slack +3.1 ps
there) could not be judged by reading. Run ``fs-1`` timed the paths to the four changed
registers and from the new flop before and after the edit, at SS and FF under the updated
extraction rules. The least setup slack among them is +122.1 ps and the least hold slack
+29.1 ps, and the worst slack of the design went from +3.063 to +3.038 ps in the sign-off
(``so-fs-1``).

Release 1.3
-----------

The spare-cell release was reviewed in the same form, against the requirements, the sign-off
command's rules for the ``[frozen]`` table, the project's ECO and clock scripts, the
records of the earlier ECOs and the kit's LEF and Liberty.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The command counts every net whose shapes differ between the start and final
       databases as rerouted, and a net that exists only in the final one counts too. Each
       group adds a tie net, so a goal of no rerouted net fails on every correct build.
     - serious
     - The goals hold ``nets_rerouted`` at exactly the number of tie nets and
       ``cells_added`` at exactly the spare and tie count, so that any kept net routed
       again shows. Tie nets are named ``tie_<group>`` and no ``except`` pattern names
       them.
     - ``goals`` of ``signoff/dbd_spare.toml``
   * - DR-26
     - The ECO router works out the pin access of every cell that a new cell touches and
       reroutes its nets (24 nets for 10 changed cells in ``eco-3``, 27 for 14 added
       ones in ``fs-1``). Spares dropped into the fill gaps, which average about six
       sites, would reroute hundreds of kept nets, on M4 and above too.
     - serious
     - Every run of spares keeps one free site to either side, a site is used only where
       each spare input has an access point clear of the kept M1 and M2 shapes, and a
       group without one is packed again elsewhere and listed as moved. The tie nets are
       routed in a scratch database in which every kept net is a special net. Where a tie
       net keeps a marker, the spares next to it are packed again on other sites, the
       net is routed again, and the group is listed as moved. The stage fails if any
       kept net changes its pins or wires.
     - ``frozen`` layers and the ``nets_rerouted`` goal of ``signoff/dbd_spare.toml``;
       ``scripts/spare_wires.py`` in ``make spare``; the moved groups in ``spare.rpt``
   * - DR-27
     - The worst slew of release 1.2 is 319.8 ps against the 320 ps limit at SS. About
       0.6 um of tie wire on the next M2 track adds enough load to fail it.
     - serious
     - Groups stay 1 um clear of the wires of every net within 5 ps of the slew limit
       and of every cell on a setup path within 10 ps, and of the nets those cells
       drive. The tie nets are routed inside guides of their own over their group, with
       those wires and cells widened by 0.5 um blocked on M1 to M3, and the stage fails
       if a tie wire comes within 0.5 um of such a net or cell.
     - ``electrical`` and ``slack`` of the sign-off; the worst slew and setup before and
       after in ``spare.rpt``
   * - DR-28
     - The spare flop's clock pin is tied low, so it has no clock arrival. The project's
       clock sink walk stops at the first spare flop, and the leakage stage's
       unclocked-register count stops with 73 pins.
     - serious
     - ``scripts/clock_skew.tcl`` and ``flow/leakage_sta.tcl`` set apart register clock
       pins at a constant value, print their count, and fail if one is not on a spare
       flop.
     - ``check-spare-clock_skew``; the self-tests of both scripts with a functional
       flop's clock tied
   * - DR-29
     - ``spare_<group>_<cell>`` gives the doubled NAND2, NOR2 and INV two instances of
       one name, and the database refuses the second.
     - minor
     - Spares are named ``spare_<group>_<master>_<index>``.
     - ``scripts/spare_check.py``; the spare map's read-back in ``make views-spare``
   * - DR-30
     - The combinational spares and the tie are neither logic end points nor clock sinks
       and are absent from the start database, so a blanket ``spare*`` pattern can match
       nothing, and the command fails an ``except`` pattern that matches no change.
     - minor
     - ``except`` names only what the command's own failures print for spare instances:
       the 73 spare flops, which ``logic`` and ``clock_tree`` print as added registers
       (``spare_*_SDFHx1_*``).
     - ``frozen`` of ``signoff/dbd_spare.toml`` (run ``so-sp-2``)
   * - DR-31
     - Found by the sign-off of the first stage database (run ``so-sp-1``), not by
       reading. The SDFHx1 has M2 and V1 shapes of its own on five of the six M2 tracks
       of its row, and kept M2 wires run over nearly every free gap, so 100 kept wires
       shorted the spare flops. The scratch router checks neither these nor 62 tie via
       pads on kept M2 wires, because it takes special wiring and cell shapes as fixed.
       Placed clear of kept wires, the flop has no position within 16 um of 3 of the 73
       points, and none within 12 um of 14. Every flop of the kit has M2 shapes.
     - serious
     - Cells are placed only where their shapes clear the kept wires, kept shapes around
       each tie net are blocked as obstructions, and ``scripts/spare_shorts.py`` fails
       the stage on any tie net touching another net. Where a group does not fit whole
       within 16 um, its other cells are packed within 16 um and the flop alone within
       24 um of the point, on the group's tie net.
     - ``routing`` and ``lvs`` of ``signoff/dbd_spare.toml``; runs ``sp-13`` to ``sp-19``

The flop's longer reach changed the plan, so it was reviewed in the same form, against
the requirements, the plan and the files of run ``sp-18``, from which the figures below
were recomputed.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-32
     - The reach was tested on each axis apart and against a gap's nearest site, and an
       empty gap let a cell start anywhere along it. Group r3c10, logged as packed within
       12 um, had its flop 22.42 um from the point. The log also gave the next step of
       reach, not the one at which the cells fitted.
     - serious
     - Gaps are ranked by their distance from the point, every cell's centre must lie
       within the reach, and the log gives the reach that was used.
     - the stage's log and ``spare.rpt`` (farthest flop from its group) of ``sp-19``
   * - DR-33
     - Neither the spare check nor the record could see the flop. An open-row cell lay
       25.36 um from the nearest spare flop in ``sp-18``, and ``spare.rpt`` gave slack
       only near the group's centroid, while 36 of the 73 flops sat more than 8 um from
       it. The
       check's bound is the diagonal of the plan's 16 um pitch (22.63 um), while the grid
       as built is 15.72 by 15.53 um (22.09 um).
     - serious
     - ``scripts/spare_check.py`` gives the largest distance to the nearest spare of each
       master and holds the flop to the group bound plus the 8 um of its extra reach
       (30.63 um). ``spare.rpt`` gives each flop's place, its distance from the centroid
       and the slack near it, and the integration notes say to take a flop by its own
       place. The group bound stays the plan's, because the built grid is finer than the
       16 um pitch that the plan asks for.
     - ``check-spare-spares`` and its self-test (every flop but one removed)
   * - DR-34
     - A tie net's guide covers all its pins, so a far flop stretches it. The
       obstructions grew from 223,890 to 664,164 and the router's peak to 32.3 GB,
       against about 29 GB in the plan.
     - minor
     - None beyond the record. A second tie beside each far flop would change the one tie
       per group of the plan and the goals, and the peak leaves 14 GB of the machine free
       with the stage run alone.
     - the stage's times and memory in the release 1.3 record
   * - DR-35
     - Cells packed again in a later round were checked against kept wires but not
       against the tie wires of other groups, which the router takes as fixed. Around
       r4c07 the 24 um box holds round-1 wires of nine other tie nets.
     - minor
     - The kept shapes include every tie net routed in this or an earlier round.
     - the ``routing`` and ``lvs`` checks of ``signoff/dbd_spare.toml``

The sign-off items named above passed on the database of run ``sp-19`` (``so-sp-4``).
The trial, the runs of the stage and the checks are in the release 1.3 record
(``runs/2026-12-26-release-1-3.rst``).

Release 1.4
-----------

A fault of releases 1.0 to 1.3, found by working a configuration write through the
ingest, is mended in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-36
     - Templates 40 to 42 hold a weight, ``ROT_CFG`` is 0x0E28, and a write of 0x0228
       lands between sub-blocks 9 and 10 of a segment. The counter stands at 10 and never
       equals the new ``ROT_LEN_M1`` of 2, so it runs on to 63 and sub-blocks 10 to 19 use
       templates 50 to 59. Sub-block 10 gives ``vrd_data`` 0x2003200A instead of
       0xA063200A, and its sidelobe attack is missed. A register reset with ``ENABLE`` set
       again within the segment does the same.
     - serious
     - The counter is taken as 0 where it exceeds the sub-block's own ``ROT_LEN_M1``,
       where it is used (specification, Template). No other running count of the block
       meets a limit that software can lower.
     - the window run and the ingest unit test of the release 1.4 copy, both failing on
       the release 1.3 RTL

The first plan made the mend in metal alone from the spares of release 1.3, as 25 cells
of the spare mix. It was reviewed against the requirements, the plan, the stage script
and the kit's SS libraries, by reading and with a timing model in OpenSTA (ideal clocks,
wire at 0.2 fF/um, 5% late derate, the synthesized netlist's deepest counter cone standing
in for the database's). The plan was changed to a functional ECO.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-37
     - Each group holds one AOI22 and one OAI22, so the six-stage compare chain spans at
       least three groups and its NAND2 outputs three more. From ``ROT_LEN_M1`` bit 0
       through the chain and the counter's cone into the counter, the spare cells take
       about 540 ps, and the path ends +38 ps with the cone in LVT and -83 ps with it in
       RVT, -126 and -250 ps with every hop 16 um. Release 1.2 moved such cones to RVT,
       and no cell can be sized afterwards.
     - serious
     - The mend is a functional ECO on the release 1.3 database, with the resynthesized
       LVT cone placed beside its loads, as in release 1.1.
     - ``rotation.rpt`` (the changed registers' slack before and after) and ``slack`` of
       ``signoff/dbd_rotation.toml``
   * - DR-38
     - Routing the changed nets and the used groups' tie nets on the full database lets
       the routers take kept wires (runs ``sp-5`` and ``sp-6`` lost 37), with no keep-out
       beside the net at 319.79 ps of slew, and neither the frozen table nor a goal would
       see it.
     - serious
     - As DR-37. The functional ECO reroutes the nets whose pins change and their
       neighbours, as release 1.1 did, and keeps no wire by rule.
     - ``electrical`` and ``routing`` of ``signoff/dbd_rotation.toml``
   * - DR-39
     - The counter's scan successor was kept only where the load pin is named ``SI``. A
       successor through a hold buffer or the scan-out gate would have moved to the
       forced counter, and no check covered shift.
     - serious
     - As DR-37. The functional edit rewires no scan pin, and
       ``check-rotation-scan_shift`` runs on the new database.
     - ``check-rotation-scan_shift``
   * - DR-40
     - The plan gave up to 53 sub-blocks outside the rotation. With the counter at 1 and
       ``ROT_LEN_M1`` lowered to 0, the counter runs from 1 to 63.
     - minor
     - The specification says up to 63.
     - none needed

The functional plan was reviewed in the same form, against the same sources and the
release 1.1 stage, with the edit applied to the release 1.1 netlist in place of the
database, which did not exist at the time.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-41
     - The edit sweeps the old cones' cells that nothing reads (72 cells on the netlist
       stand-in), and ``placement`` of the frozen table fails on any removed start cell.
       The configuration had no ``except`` and no goal.
     - serious
     - After the stage's first run, ``except`` lists its swept cells with the reason,
       and a goal holds the cells changed to the edit's cells plus the database's cones,
       as for release 1.1. Open until that run.
     - ``frozen`` and ``goals`` of ``signoff/dbd_rotation.toml``
   * - DR-42
     - A new cell legalized beside a spare run makes the spare's tie net a neighbour net,
       which loses its wire and is routed on the full database, where release 1.3 found
       tie via pads on other nets that the router did not mark.
     - serious
     - The stage runs ``scripts/spare_shorts.py`` on the new database and fails on any
       tie net that touches another net.
     - the stage's log, ``routing`` and ``lvs`` of ``signoff/dbd_rotation.toml``
   * - DR-43
     - The leakage check holds release 1.4 below release 1.1 (1,342.5 uW at SS), so it
       would pass a loss of most of release 1.2's recovery.
     - minor
     - None yet. The record gives the rise over release 1.3, which the new LVT cells and
       the swept RVT cells set.
     - the release 1.4 record
   * - DR-44
     - The record was titled for release 1.1, the timing before the edit did not wait
       for the release 1.3 extraction, and the clock window report failed on a negative
       inter-clock slack, which the sign-off's ``slack`` check already judges.
     - minor
     - The title is an argument, the extraction a prerequisite, and the window report
       fails only where a figure cannot be read.
     - ``make rotation``, ``check-clock_window``
