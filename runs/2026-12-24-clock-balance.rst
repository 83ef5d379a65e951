Clock balance on the routed database
====================================

Run ``full-2`` met timing but missed the clock targets: core skew 98.7 ps (limit 80),
insertion 352.2 ps (limit 350, aim 330) and the ``clk_reg`` mean 20.7 ps ahead of
``clk_core``'s (limit 20), all at SS on extracted parasitics. Run ``full-3`` keeps the
synthesis, placement and clock tree of ``full-2`` (the tree stage rebuilt from the
committed scripts gave a byte-identical ``4_cts.odb``), routes the clock on M6 and M7,
and balances the tree again after routing. All figures rest on the SRAMs' typical-only
models and are estimates.

Cause
-----

The tree was balanced on placement estimates at M5's resistance and capacitance per um.
Extraction moved its branches by different amounts: on ``full-2`` the early units'
sinks (decision, memory port, correlator, ingest, pre-path) came 15 to 26 ps earlier than
their estimates, the lanes 0 to 3 not at all, so the skew grew. A trace of the latest
sink (``g_lane[1]``, 352.2 ps) showed 47 ps up to the root gate's clock pin, then seven
stages of 29 to 56 ps each, the trunk stages over 60 to 110 um of wire.

Three probes on the routed database of ``full-2``, each in a session of its own, with
the routed parasitics unless named:

.. list-table:: Probes of the clock tree, ``clk_core`` at SS
   :header-rows: 1

   * - Probe
     - Earliest (ps)
     - Latest (ps)
   * - as routed (extracted)
     - 253.5
     - 352.2
   * - 89 tree buffers above sinks later than 335 ps upsized one step
     - 253.5
     - 353.6
   * - placement estimate at M5's RC per um
     - 275.8
     - 354.6
   * - placement estimate at M7's RC per um
     - 257.0
     - 328.8
   * - placement estimate at a 0.12 um wide M5 (assumed R / 5, C x 1.4)
     - 274.0
     - 360.6
   * - global-route estimate (``5_1_global_route.odb`` of ``full-2``)
     - 278.6
     - 407.4

Upsizing the tree's buffers made it slower, and so did a wider wire: the tree's delay
follows the wire's capacitance, not its resistance. The global-route estimate lay 7 to
62 ps above extraction, by unit, so the tree cannot be balanced on it either. In
``full-2`` M5 carried 9% of its capacity (with a power strap every 2.7 um) and M7 0.1%.

Changes
-------

* ``flow/route.tcl``: clock nets route on M6 and M7 (M5 to M7 before). Trunk nets keep
  double spacing there.
* ``flow/route_repair.tcl``, which runs on every routed database, on the extracted
  parasitics of the routing stage:

  - Root gates: the ``clk_core`` port drives six root gates, and the port's driver (the
    SDC's driving cell) slows with their clock pins (ICGx8DC 5.7 fF, ICGx5 2.1 fF). Every
    root gate but the one above the latest sink takes ICGx5 and keeps its place.
  - Leaf nets whose earliest sink arrives more than 72 ps before the latest ``clk_core``
    sink get a BUFx4 at their head, unless their own latest sink would pass the block's;
    ``clk_reg`` gets a buffer at its root until its mean is within 8 ps of
    ``clk_core``'s.
  - The 16 ``scan_out`` ports get a BUFx2 each (``signoff`` electrical ``port_buffers``).
  - Nets that a repair changes are renamed before the routed parasitics are read again,
    so that placement estimates stand for them (see the hold miss below).
  - The nets of cells that abut a changed cell are routed again too, and a detailed
    route that stops on a pin without access point (DRT-1231) routes that net again from
    scratch, up to three times.

Runs
----

The routing stage of ``full-3`` took 6,867 s on 8 threads and ended with 0 markers;
global routing had no overflow, with M6 at 24.9% and M7 at 2.9% of their capacity.

.. list-table:: ``full-3``, ``clk_core`` and ``clk_reg`` at SS, route repair stage
   :header-rows: 1

   * - Step
     - ``clk_core`` (ps)
     - Skew (ps)
     - ``clk_reg`` mean ahead (ps)
   * - routed, extracted (M6 and M7)
     - 254.6 to 346.4
     - 91.8
     - 16.4
   * - five root gates at ICGx5
     - 250.8 to 327.5
     - 76.7
     - 6.7
   * - leaf pads (estimates on the padded nets)
     - 256.1 to 327.5
     - 71.4
     - 6.8

The first repair stage (``full-3a``) read the routed parasitics again after each repair
for nets whose pins the repair had changed. Its own report gave hold +5.6 ps at FF, and
the finishing extraction gave -21.0 ps on two SRAM data inputs of ``g_lane[6]``: the flop
that launches ``wdata_in[53]`` showed 67.4 ps of clock-to-output on the stale parasitics
and 31.0 ps on the extracted ones. The sign-off run on it (``so-5``) failed only on those
two hold endpoints (-21.0 ps at FF, -0.6 ps at TT) and on one slew pin
(``u_mem_port/_806_/SE``, 320.8 ps against 320 ps), and confirmed the clock targets
(final report: ``clk_core`` 256.1 to 327.3 ps, skew 71.2 ps, ``clk_reg`` mean 6.9 ps
ahead). The stage now renames changed nets, and ``full-3b`` repeats it.

The repair stage of ``full-3b`` renamed 11 nets after ``repair_design`` (18 buffers in
11 nets) and 2 after setup repair, found 5 hold endpoints under its 6 ps margin and added
5 hold buffers; it added 49 cells, resized or moved 9, and routed 230 nets again (116 of
them on neighbouring cells). Detailed routing ended with 0 markers in its first attempt
(652, 59, then 0 violations). The stage took 3,651 s for ``full-3a`` and 3,813 s for
``full-3b`` on 8 threads, finishing 151 s.

Frozen database
---------------

``full-3b`` is the frozen sign-off database, built by ``make finish`` from commit
``2f07a21`` (the stage scripts; the simulation model of the ICGx5 root gate that the own
checks need came after it).

.. list-table:: ``full-2`` against ``full-3b``, SS on extracted parasitics
   :header-rows: 1

   * - Figure
     - ``full-2`` (``so-3``)
     - ``full-3b`` (``so-6``)
   * - ``clk_core`` arrival (ps)
     - 253.5 to 352.2
     - 256.1 to 327.3
   * - ``clk_core`` skew (ps, limit 80)
     - 98.7
     - 71.2
   * - ``clk_core`` insertion (ps, limit 350, aim 330)
     - 352.2
     - 327.3
   * - ``clk_reg`` mean against ``clk_core``'s (ps, limit 20)
     - 20.7 ahead
     - 6.8 ahead
   * - setup, worst slack at SS (ps)
     - +22.1
     - +22.5
   * - hold, worst slack at FF (ps)
     - +1.9
     - +5.9
   * - clock-pin slew at TT (ps, limit 60)
     - 49.3
     - 48.5
   * - port buffers
     - 16 ``scan_out`` without
     - all ports
   * - IR drop VDD / VSS (%)
     - 2.27 / 2.43
     - 2.27 / 2.43
   * - power at TT (mW)
     - 49.76
     - 49.72

``signoff run signoff/dbd.toml --record`` on ``full-3b`` (``so-6``)::

    PASS  slack        36 of 36 items passed
    PASS  electrical   14 of 14 items passed (worst slew u_mem_port/_806_/SE 0.3132 ns at TT)
    PASS  clocks       16 of 16 items passed (48.491 ps at u_prepath/win[887]$_DFF_P_/CLK)
    SIGNOFF PASS dbd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the same database (``make -k check-...`` and, for the two
simulations, a second run once the ICGx5 model was in ``tb/models``)::

    PASS scan shift: 16 of 16 chains (234 s)
    PASS reset four-state: 1_synth.v clean, netlist.v clean (44 s)
    clk_core skew 71.2 ps (limit 80): PASS
    clk_core insertion 327.3 ps (limit 350, aim 330): PASS
    clk_reg mean against clk_core mean 6.8 ps (limit 20): PASS
    PASS idle standard-cell power: 0.3863 mW against 21.8257 mW at full load, 1.77% against at most 15.0%
    PASS flops behind clock gates: 9617 of 9638, 99.78% against at least 90.0%
    PASS SLVT share: 610 of 86965 cells, 0.70% against at most 25.0%
    all checks passed (floorplan)

The first run of the two simulations stopped on the missing model (``iverilog`` could
not elaborate ``ICGx5_ASAP7_75t_L``); a check that cannot run fails, and so they did.

Open
----

* The kit-update ECO has not run on ``full-3b``. The insertion of 327.3 ps leaves 22.7 ps
  for the update; on ``full-2`` the update added 11.3 ps.
* The retry after DRT-1231 is not yet exercised: the repair stage of ``full-3`` routed in
  its first attempt, and a trial of the retry on ``full-2`` ended when the machine ran out
  of memory beside the routing of ``full-3``.
