Closure of the first full pass
==============================

Run ``full-2`` rebuilt ``dbd`` from synthesis to GDS with the fixes below, each aimed at a
cause found in the first full pass (``full-1``, ``so-1``). The clock tree runs ``c1`` to
``c4`` were made on the placement of ``full-1`` and ``t1`` to ``t3`` on that of ``full-2``,
each with the tree stage alone (placement parasitics, SS, the M5 clock wire setting). All
figures rest on the SRAMs' typical-only models and are estimates.

Register names in synthesis
---------------------------

The ``rtl`` check found 2,755 of 9,540 registers' next states different from the RTL. Its
``points.txt`` showed that no behaviour differed. Yosys's memory passes had widened small
arrays of flops into one word named after the first (``round_total_energy[0][0..4]`` for
three words of two bits), so a name such as ``[0][1]`` stood on both sides for different
flops, and the check paired the wrong ones. ``opt_merge`` had also merged equal registers,
the registered weight copies of the second correlator lane group among them. The check
was then run on the synthesized netlist alone (a small database made from it) and failed
the same way (1,285 of 9,682), so the difference entered in synthesis, not in layout.

``flow/synth.tcl`` now maps arrays of flops to one register a word before the coarse
passes and keeps every flop from merging until the flops are mapped. On the synthesized
netlist the registers item then passed, with 41 compare points resting on random runs.
The netlist has 77,435 cells (77,899 before) and 9,638 flops. The 41 more are the 18
registered copies of the second correlator lane group that the architecture asks for,
and 23 flops of two ingest counters that the RTL holds twice (``count`` and ``sb_count``,
``seq_previous`` and ``sb_seq``).

Hold buffers
------------

``scripts/hold_buffers.tcl`` follows each hold buffer to the endpoints that it delays and
classes them. A buffer that feeds several classes counts in each. FF is the corner that
needed them at both runs (every class sits at the hold margin at FF and well above it at
SS).

.. list-table:: Hold buffers after the clock tree stage (``4_cts.odb``)
   :header-rows: 1

   * - Endpoint class
     - ``full-1`` buffers
     - ``full-1`` endpoints
     - ``full-2`` buffers
     - ``full-2`` endpoints
   * - scan input (SI)
     - 6,284
     - 3,677
     - 325
     - 200
   * - SRAM input
     - 4,450
     - 739
     - 3,857
     - 733
   * - functional flop input
     - 2,825
     - 1,077
     - 1,814
     - 987
   * - all hold buffers
     - 10,945
     -
     - 5,766
     -

Three causes were fixed:

* The chains were stitched by placement before the tree existed, so neighbours in a chain
  sat on different leaf nets, up to 100 ps apart. ``flow/scan_restitch.tcl`` now orders
  each chain by the leaf net that clocks its flops, after the tree, within each domain and
  with the 16 chains still within one flop of each other. 1,021 shift paths still cross
  between leaf nets (about 9,500 before).
* The hold margin of the clock tree stage was 15 ps on placement parasitics, and the
  routed database kept +6.9 ps at sign-off. It is now 10 ps.
* ``buffer_ports`` passes over inputs under case analysis, so the 16 scan inputs, the
  test ports and the resets reached logic unbuffered. ``flow/place.tcl`` now buffers each
  of them beside its pin (18 ports).

The SRAM inputs keep most of their buffers, because the macros want 50 ps of hold at every
corner. Clocking the macros 30 ps ahead of their input registers was tried (run ``c1``):
the search for an earlier net took the bank buffers up to the lane tree's root net, whose
long wires clocked the banks 30 ps later instead, and loaded that net so that every lane
flop was later too. The banks are now fed from the net above their nearest leaf, so that
they arrive with the registers around them.

Clock tree
----------

``full-1`` ended with 351.9 ps of insertion at SS after extraction, its latest sinks under
leaf gates (ICGx4) that drove 16 children with 90 ps of slew, and under a 46 ps pad that
the tree builder had put ahead of the ingest and decision root gates. The 11 clock pins
with 114 ps of slew at TT sat on one leaf net that spanned 125 um, because a small gated
group had flops at both ends of the die. The register clock was balanced to 10 ps on
placement estimates, and extraction moved the core clock 25 ps earlier and the register
clock only 8 ps.

.. list-table:: Clock tree runs, ``clk_core`` over every flop and SRAM clock pin (estimates)
   :header-rows: 1

   * - Run
     - Change
     - Arrival (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``full-1``
     - first full pass
     - 306.4 to 383.1
     - 335.2
     - 76.7
   * - ``c1``
     - leaf gates over six children take ICGx8DC, clusters within 40 um, macros aimed
       30 ps early
     - 296.6 to 385.6
     - 325.7
     - 89.0
   * - ``c2``
     - root gates straight from the port, root pads removed, macros without lead
     - 245.1 to 365.9
     - 321.8
     - 120.8
   * - ``c3``
     - early leaves padded up to three deep, macro buffer on the best of four nets
     - 295.6 to 362.0
     - 323.1
     - 66.3
   * - ``c4``
     - far sinks on buffers of their own, trim target 10 ps ahead of the median
     - 290.1 to 357.3
     - 322.3
     - 67.2
   * - ``t1``
     - as ``c4`` on the ``full-2`` placement
     - 278.2 to 363.9
     - 317.8
     - 85.7
   * - ``t2``
     - banks on the net above their nearest leaf
     - 278.2 to 371.9
     - 317.7
     - 93.7
   * - ``t3``
     - pads trimmed from a quarter buffer over the target (used in ``full-2``)
     - 278.2 to 359.1
     - 314.5
     - 80.9

In ``c3`` and ``t1`` the banks were placed one after the other on the net whose arrival
came nearest the target, and each bank hung on the lane tree's root net made the banks
placed before it later (from 325 to 364 ps). In ``t2`` the lane tree still had three
pads at its root (about 90 ps), because the mean of its thousands of sinks stayed under
the old bar of half a buffer, and its banks became the latest sinks (365 to 372 ps).
``t3`` removed one of them. Its register clock's mean is 26 ps ahead of the core clock's
on the estimate, so no delay buffer was added.

Routed database
---------------

``full-2`` took 168 s for synthesis, 132 s for placement, 537 s for the clock tree and its
repairs, 7,400 s for routing and 175 s for finishing, on 8 threads. Detailed routing ended
with 0 markers after six iterations (28,410, 5,389, 4,603, 180, 20, 0). Global routing had
no overflow.

.. list-table:: Flow figures, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - ``full-1`` setup / hold (ps)
     - ``full-2`` setup / hold (ps)
     - ``full-2`` area
   * - placement (ideal clocks)
     - +20.0 / not timed
     - +19.2 / not timed
     - 13,322 um2, 57%
   * - clock tree, after repair (placement parasitics)
     - -25.4 / +14.8
     - +14.6 / +8.6
     - 14,102 um2, 60%
   * - global route, after repair
     - +15.6 / +10.0
     - +2.8 / -5.4
     - 14,255 um2, 61%
   * - routed, extracted (finishing report)
     - +6.4 / +4.1
     - +22.1 / +1.9
     - 14,255 um2, 61%

The routed database has 87,319 standard cells (91,881 in ``full-1``) with 5,772 hold
buffers (5,766 after the tree, 6 at global route).

The repair stage on the routed database (``flow/route_repair.tcl``) had been tried on
``full-1``: it took setup from +6.4 to +21.7 ps and the slew misses from 7 to 0 with 35
cells added and 11 resized. On ``full-2`` it found nothing worth its risk: setup +22.1 ps,
hold +1.8 ps, no slew or capacitance miss. Its incremental detailed route stopped there
on ``DRT-1231`` (a pin without an access point, ``u_corr/pass_best[14]`` SE) on a net
that had kept its wires, so the stage now passes such a database on unchanged. The
router's failure on a routed database is not solved, and the kit-update ECO meets it too.

Lines from ``final.rpt``::

    worst slack max 22.09
    worst slack min 1.87
    Design area 14255 um^2 61% utilization.
    clk_core 9385 sinks, arrival 253.5 to 352.2 ps, mean 301.0, skew 98.7
    clk_reg 271 sinks, arrival 271.1 to 291.0 ps, mean 280.3, skew 19.9

The clock tree met neither its aim nor its limits after extraction. The estimate of
``t3`` was 278.2 to 359.1 ps; extraction made the earliest sinks 25 ps earlier and the
latest only 7 ps, so skew grew from 80.9 to 98.7 ps and insertion stayed at 352.2 ps. In
``full-1`` extraction had moved both ends by about 30 ps. The 605 sinks under 270 ps are
in the decision unit (372), the memory port (131) and the correlator (102), near the root
gates; the 393 over 340 ps are lanes 0 and 1 at the far north-west corner. The register
clock ended 20.7 ps ahead of the core clock's mean (limit 20). Balancing against
extraction, as the closure asks, needs the tree to be checked and padded again on the
routed database, which this run did not do.

Sign-off run ``so-3``
---------------------

``signoff run signoff/dbd.toml --record`` on ``full-2`` (about 11 minutes): 27 checks pass,
among them slack (setup and hold in both modes at SS, TT and FF, the shift hold miss on
``scan_in[7]`` gone), clocks (clock-pin slew now within 60 ps at TT), rtl (every register
paired and proved, 2,755 differences before), equiv, gatesim, drc, lvs, routing, ir and
power. The verdict is SIGNOFF OPEN on one item:

* electrical, port_buffers: the 16 ``scan_out`` ports are driven straight by their
  ``test_mode`` AND gates. ``buffer_ports`` passes over outputs that the functional
  constraints hold constant, as it did the inputs. The slew item that failed in ``so-1``
  (7 pins) passes.

Project checks on ``full-2``: scan shift PASS (16 chains), reset four-state PASS, idle
power 1.79% PASS, gating share 99.78% PASS, SLVT 0.71% PASS, floorplan PASS (after the
chain list's two exempt lines were corrected: the stitch script wrote no port behind the
synchronizer first stages once the resets got input buffers; the script now looks through
that buffer), clock skew FAIL (skew 98.7 ps, insertion 352.2 ps, ``clk_reg`` 20.7 ps ahead).

Kit update on ``full-2``
------------------------

The ECO stage's first part ran on ``full-2`` (``make eco``, 4 threads). Under the updated
rules the frozen database has setup -11.9 ps at SS (+22.1 before the update), hold +3.8 ps
at FF, 25 slew misses and 363.5 ps of insertion (352.2 before). The repairs then changed 31
of 87,319 standard cells (0.04%: 19 added, 12 resized) and no banned cell was present.
The incremental detailed route stopped on ``DRT-1231`` at the same two pins as the repair
stage above, so there is no ECO database, GDS or ECO sign-off run yet.
