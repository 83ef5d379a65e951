Runs
====

Each row is one run of the flow or of the sign-off command, with the stage it reached.
Figures come from the run's own reports. Setup is at the slow corner (SS, 0.63 V, 100 C)
and hold at the worst corner, with 5% OCV and the specified uncertainty. All timing rests
on the SRAMs' typical-only Liberty, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``syn8``: synthesis at CORR_LANES 8
     - synthesis
     -
     -
     -
     -
     -
     - 78,960 cells, 12,570 um2
     - first synthesis
   * - ``dbd-l7``: ``make place`` at CORR_LANES 7
     - placement
     - 0 (worst slack +21.0)
     - 0
     - not run
     - not run
     - not run
     - 13,218 um2 at 56%, 78,784 instances
     - first placement
   * - ``ci-default``: ``make place`` in a clean checkout, default settings
     - placement
     - 0 (worst slack +19.4)
     - 0
     - not run
     - not run
     - not run
     - 13,553 um2 at 58%
     - first placement
   * - ``full-1``: ``make finish``, first full pass, finishing report (extracted)
     - GDS
     - 0 (worst slack +6.4)
     - 0
     - +4.1
     - 0 at global route
     - 0 router markers
     - 14,706 um2 at 63%, 91,881 cells
     - first full pass
   * - ``so-1``: ``signoff run signoff/dbd.toml`` on ``full-1``
     - sign-off
     - 0 (setup +6.4 at SS)
     - 0
     - -2.4 in shift (1 endpoint), +6.9 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 12,017 um2 of cells, 62.8%
     - first full pass
   * - ``so-2``: ``signoff run signoff/dbd.toml --record`` on ``full-1``
     - sign-off
     - 0 (setup +6.4 at SS)
     - 0
     - -2.4 in shift (1 endpoint), +6.9 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 12,017 um2 of cells, 62.8%
     - first full pass
   * - ``full-2``: ``make finish``, closure pass, finishing report (extracted)
     - GDS
     - 0 (worst slack +22.1)
     - 0
     - +1.9
     - 0 at global route
     - 0 router markers
     - 14,255 um2 at 61%, 87,319 cells
     - closure
   * - ``so-3``: ``signoff run signoff/dbd.toml --record`` on ``full-2``
     - sign-off
     - 0 (setup met at SS)
     - 0
     - met in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 87,319 standard cells
     - closure
   * - ``eco-1``: ``make eco`` on ``full-2``, updated RC
     - stopped at detailed route (DRT-1231)
     - -11.9 before repair
     - -32.3 before repair
     - +3.8
     - not reached
     - not reached
     - 31 cells changed (0.04%)
     - closure
   * - ``full-3a``: ``make finish`` from the ``full-2`` tree, clocks on M6 and M7, repair
       stage with root gates, leaf pads and port buffers (finishing report, extracted)
     - GDS
     - 0 (worst slack +23.0)
     - 0
     - -21.0 at FF (2 SRAM inputs)
     - 0 at global route
     - 0 router markers
     - 14,230 um2 at 61%
     - clock balance
   * - ``so-5``: ``signoff run signoff/dbd.toml`` on ``full-3a``
     - sign-off
     - 0 (setup +23.0 at SS)
     - 0
     - -21.0 at FF, -0.6 at TT (2 endpoints)
     - 0 at global route
     - 0 beyond the stock classes
     - 1 slew pin over by 0.8 ps
     - clock balance
   * - ``full-3b``: repair stage again, changed nets left to estimates (finishing report,
       extracted)
     - GDS
     - 0 (worst slack +22.5)
     - 0
     - +5.9
     - 0 at global route
     - 0 router markers
     - 14,231 um2 at 61%, 86,965 cells
     - clock balance
   * - ``so-6``: ``signoff run signoff/dbd.toml --record`` on ``full-3b``
     - sign-off, SIGNOFF PASS
     - 0 (setup +22.5 at SS)
     - 0
     - +5.9 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - clock balance
   * - ``eco-2``: ``make eco`` on ``full-3b``, resizer repairs, updated RC (ECO report,
       extracted)
     - GDS
     - -6.7 (1 endpoint; -20.9 before the ECO)
     - -6.7
     - +6.3 at FF (``eco.rpt``, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 37 cells changed (0.04%), 10 slew pins over 320 ps
     - kit-update ECO
   * - ``full-4``: ``make signoff`` in a clean checkout, frozen stages (finishing report,
       extracted); ``5_route.odb``, ``6_final.odb`` and ``6_final.def`` byte-identical to
       ``full-3b``
     - GDS
     - 0 (worst slack +22.5)
     - 0
     - +5.9
     - 0 at global route
     - 0 router markers
     - 14,231 um2 at 61%, 86,965 cells
     - kit-update ECO
   * - ``so-7``: ``signoff run signoff/dbd.toml`` in ``full-4``'s ``make signoff``
     - sign-off, SIGNOFF PASS
     - 0 (setup +22.5 at SS)
     - 0
     - +5.9 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - kit-update ECO
   * - ``rel-1``: ``signoff run signoff/dbd.toml --release`` on ``full-4``
     - release, SIGNOFF PASS
     - 0 (setup +22.5 at SS)
     - 0
     - +5.9 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - kit-update ECO
   * - ``eco-3``: ``make eco`` in ``full-4``'s ``make signoff``, VT swaps, sizing and
       slow-load buffers, updated RC (ECO report, extracted)
     - GDS
     - 0 (worst slack +3.1; -20.9 before the ECO)
     - 0
     - +6.3 at FF (``eco.rpt``, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 236 cells changed (0.27%), 86,972 cells
     - kit-update ECO
   * - ``so-eco-1``: ``signoff run signoff/dbd_eco.toml`` in ``full-4``'s ``make signoff``
     - sign-off, SIGNOFF FAIL on ``record`` alone (no recorded row yet)
     - 0 (setup +3.1 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - kit-update ECO
   * - ``so-eco-2``: ``signoff run signoff/dbd_eco.toml --record`` on ``eco-3``
     - sign-off, SIGNOFF PASS
     - 0 (setup +3.1 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - kit-update ECO
   * - ``rel-eco-1``: ``signoff run signoff/dbd_eco.toml --release`` on ``eco-3``
     - release, SIGNOFF PASS
     - 0 (setup +3.1 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - kit-update ECO
   * - ``full-5``: ``make signoff THREADS=8`` in a clean checkout of 71b7a28, frozen
       stages (finishing report, extracted); 8 threads, detailed routing at 30.1 GB
       resident at most, routing 7,338 s, routing repair 3,412 s
     - GDS
     - 0 (worst slack +22.5)
     - 0
     - +5.9
     - 0 at global route
     - 0 router markers
     - 86,965 cells
     - release 1.1
   * - ``so-8``: ``signoff run signoff/dbd.toml`` on ``full-5``
     - sign-off, SIGNOFF PASS
     - 0 (setup +22.479 at SS, as recorded)
     - 0
     - +5.891 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - release 1.1
   * - ``eco-4``: ``make eco`` on ``full-5``, 8 threads, 29.8 GB resident at most,
       3,684 s; the report names the four slow-load buffers as such
     - GDS
     - 0 (worst slack +3.1; -20.9 before the ECO)
     - 0
     - +6.3 at FF (``eco.rpt``, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 236 cells changed (0.27%), 86,972 cells
     - release 1.1
   * - ``so-eco-4``: ``signoff run signoff/dbd_eco.toml`` on ``eco-4``, with ``logic``,
       ``clock_tree`` and ``placement`` kept
     - sign-off, SIGNOFF FAIL on ``frozen`` alone (one cell moved)
     - 0 (setup +3.063 at SS, as recorded)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - release 1.1
   * - ``so-eco-5``: ``signoff run signoff/dbd_eco.toml --only frozen`` on ``eco-4``,
       with the moved inverter excepted
     - sign-off, ``frozen`` PASS (8 of 8 items)
     -
     -
     -
     -
     -
     -
     - release 1.1
   * - ``fs-1``: ``make failsafe THREADS=8`` on ``eco-4`` at commit bc1bdc9, release 1.1
       functional ECO, updated RC (stage record, extracted); 29.2 GB resident at most,
       4,056 s with about 890 s paused
     - GDS
     - 0 (worst slack +3.0; +3.1 before the edit)
     - 0
     - +6.3 at FF (record, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 14 cells added, 5 removed, 62 nets routed again, 86,981 cells
     - release 1.1
   * - ``so-fs-1``: ``signoff run signoff/dbd_failsafe.toml --record`` on ``fs-1``
     - sign-off, SIGNOFF PASS
     - 0 (setup +3.038 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.1
   * - ``rel-2``: ``signoff run signoff/dbd.toml --release`` on ``full-5``, at commit
       bc1bdc9
     - release, SIGNOFF PASS
     - 0 (setup +22.5 at SS)
     - 0
     - +5.9 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - release 1.1
   * - ``rel-fs-1``: ``signoff run signoff/dbd_failsafe.toml --release`` on ``fs-1``, at
       commit bc1bdc9
     - release, SIGNOFF PASS (30 checks)
     - 0 (setup +3.0 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.1
   * - ``rel-eco-2``: ``signoff run signoff/dbd_eco.toml --release`` on ``eco-4``, at
       commit bc1bdc9, with the moved inverter excepted (a first attempt beside two other
       sign-off runs was killed for want of memory)
     - release, SIGNOFF PASS (30 checks)
     - 0 (setup +3.1 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - release 1.1
   * - ``views-fs-1``: ``make views-failsafe`` on ``fs-1``, at commit e7ca8a1, 4 threads
     - hand-off views, every read-back PASS
     -
     -
     -
     -
     -
     - 86,991 instances in the netlist (10 SRAMs)
     - release 1.1
   * - ``full-6``: ``make signoff THREADS=8`` in a clean checkout of commit 4244b57, frozen
       stages in 11,321 s; ``6_final.odb`` and ``6_final.def`` byte-identical to ``full-5``;
       the ECO targets never started (stamp race under ``-j3``)
     - GDS of the frozen database
     - 0 (worst slack +22.5)
     - 0
     - +5.9
     - 0 at global route
     - 0 router markers
     - 86,965 cells
     - release 1.1
   * - ``so-9``: ``signoff run signoff/dbd.toml`` in ``full-6``
     - sign-off, SIGNOFF PASS (29 checks)
     - 0 (setup +22.479 at SS, as recorded)
     - 0
     - +5.891 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - release 1.1
   * - ``full-6b``: ``make signoff THREADS=8`` in the checkout of ``full-6`` at commit
       bfd60b3, frozen stages held by their stamps; exit 0 after 2 h 12 min, 30.0 GB resident
       at most
     - all three databases, their sign-offs and project checks
     - 0 on every database
     - 0
     - +5.9, +6.4, +6.4
     - 0 at global route
     - 0 router markers
     -
     - release 1.1
   * - ``so-10``: ``signoff run signoff/dbd.toml`` in ``full-6b``
     - sign-off, SIGNOFF PASS (29 checks)
     - 0 (setup +22.479 at SS, as recorded)
     - 0
     - +5.891 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - release 1.1
   * - ``eco-5``: the kit-update ECO in ``full-6b``, 3,452 s; ``6_eco.odb`` and ``6_eco.def``
       byte-identical to ``eco-4``
     - GDS
     - 0 (worst slack +3.1; -20.9 before the ECO)
     - 0
     - +6.3 at FF (``eco.rpt``, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 236 cells changed (0.27%), 86,972 cells
     - release 1.1
   * - ``so-eco-6``: ``signoff run signoff/dbd_eco.toml`` in ``full-6b``
     - sign-off, SIGNOFF PASS (30 checks)
     - 0 (setup +3.063 at SS, as recorded)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - release 1.1
   * - ``fs-2``: the release 1.1 stage in ``full-6b``, 3,096 s with 110 s paused;
       ``6_failsafe.odb`` and ``6_failsafe.def`` byte-identical to ``fs-1``
     - GDS
     - 0 (worst slack +3.0; +3.1 before the edit)
     - 0
     - +6.3 at FF (record, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 14 cells added, 5 removed, 62 nets routed again, 86,981 cells
     - release 1.1
   * - ``so-fs-2``: ``signoff run signoff/dbd_failsafe.toml`` in ``full-6b``
     - sign-off, SIGNOFF PASS (30 checks)
     - 0 (setup +3.038 at SS, as recorded)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.1
   * - ``rel-3``: ``signoff run signoff/dbd.toml --release`` in ``full-6b``
     - release, SIGNOFF PASS (29 checks)
     - 0 (setup +22.5 at SS)
     - 0
     - +5.9 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - release 1.1
   * - ``rel-eco-3``: ``signoff run signoff/dbd_eco.toml --release`` in ``full-6b``
     - release, SIGNOFF PASS (30 checks)
     - 0 (setup +3.1 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - release 1.1
   * - ``rel-fs-2``: ``signoff run signoff/dbd_failsafe.toml --release`` in ``full-6b``
     - release, SIGNOFF PASS (30 checks)
     - 0 (setup +3.0 at SS)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.1
   * - ``full-7``: ``make signoff THREADS=8`` in a clean checkout of commit 4ef1f0b with
       ``build/`` empty; frozen stages in 11,598 s; exit 0 after 5 h 34 min, 29.9 GB resident at
       most; all three databases byte-identical to ``full-5``, ``eco-4`` and ``fs-1``
     - all three databases, their sign-offs and project checks
     - 0 on every database
     - 0
     - +5.9, +6.4, +6.4
     - 0 at global route
     - 0 router markers
     - 86,965, 86,972 and 86,981 cells
     - release 1.1
   * - ``so-11``: ``signoff run signoff/dbd.toml`` in ``full-7``
     - sign-off, SIGNOFF PASS (29 checks)
     - 0 (setup +22.479 at SS, as recorded)
     - 0
     - +5.891 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - release 1.1
   * - ``eco-6``: the kit-update ECO in ``full-7``, 3,418 s; ``6_eco.odb`` and ``6_eco.def``
       byte-identical to ``eco-4``
     - GDS
     - 0 (worst slack +3.1; -20.9 before the ECO)
     - 0
     - +6.3 at FF (``eco.rpt``, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 236 cells changed (0.27%), 86,972 cells
     - release 1.1
   * - ``so-eco-7``: ``signoff run signoff/dbd_eco.toml`` in ``full-7``
     - sign-off, SIGNOFF PASS (30 checks)
     - 0 (setup +3.063 at SS, as recorded)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - release 1.1
   * - ``fs-3``: the release 1.1 stage in ``full-7``, 3,282 s with 141 s paused;
       ``6_failsafe.odb`` and ``6_failsafe.def`` byte-identical to ``fs-1``
     - GDS
     - 0 (worst slack +3.0; +3.1 before the edit)
     - 0
     - +6.3 at FF (record, parasitics read once)
     - 0 at global route
     - 0 router markers
     - 14 cells added, 5 removed, 62 nets routed again, 86,981 cells
     - release 1.1
   * - ``so-fs-3``: ``signoff run signoff/dbd_failsafe.toml`` in ``full-7``
     - sign-off, SIGNOFF PASS (30 checks)
     - 0 (setup +3.038 at SS, as recorded)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.1
   * - ``fsr-1``: the release 1.1 record (``failsafe.rpt``) made again on the databases of
       ``full-7`` with the parasitics read for each corner
     - record
     - 0 (setup +3.0 at SS)
     - 0
     - +6.4 in shift, +6.5 in func at FF, as the sign-off
     -
     -
     -
     - release 1.2
   * - ``lk-1``: ``make build/dbd_leakage/6_leakage.gds THREADS=8`` on a copy of the
       ``full-7`` build folder, working tree before commit; stage 1,965 s
     - GDS
     - 0 (worst slack +3.6; +3.0 before the swaps)
     - 0
     - +7.5 at FF in both modes
     -
     - 0 nets rerouted
     - 68,833 cells swapped in place, 86,981 cells; leakage at SS 1,342.5 to 421.8 uW
     - release 1.2
   * - ``so-lk-1``: ``signoff run signoff/dbd_leakage.toml --record`` on ``lk-1``
     - sign-off, SIGNOFF PASS (29 checks)
     - 0 (setup +3.604 at SS)
     - 0
     - +7.468 in func and shift
     -
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.2
   * - ``rel-lk-1``: ``signoff run signoff/dbd_leakage.toml --release`` on ``lk-1``
     - release, SIGNOFF PASS (30 checks)
     - 0 (setup +3.604 at SS, as recorded)
     - 0
     - +7.468 in func and shift
     -
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.2
   * - ``so-fs-4f``: ``signoff run signoff/dbd_failsafe.toml --only frozen`` with ``ports``
       kept, on the release 1.1 database of ``full-7``
     - sign-off, PARTIAL (frozen 7 of 7 items)
     -
     -
     -
     -
     -
     -
     - release 1.2
   * - ``lk-2``: the swap session alone, as committed, on the release 1.1 database of
       ``full-7``; one check at every corner and mode
     - swap session
     - 0 (+3.6)
     - 0
     - +7.5 at FF
     -
     -
     - 69,076 swaps, 65 undone for slew in the session, 38 to undo for setup after it
     - release 1.2
   * - ``full-8``: ``make signoff THREADS=8`` in a clean checkout of ba6fcc9, ``build/``
       empty, in two steps in one build folder; the first stopped in the routing repair
       after detailed routing (7,897 s), the second exit 0 after 4 h 35 min; frozen,
       kit-update ECO and release 1.1 databases byte-identical to ``full-7``
     - all four databases, their sign-offs and project checks
     - 0 on every database
     - 0
     - +5.9, +6.4, +6.4, +7.5
     - 0 at global route
     - 0 router markers
     - 86,965, 86,972, 86,981 and 86,981 cells
     - release 1.2
   * - ``so-12``: ``signoff run signoff/dbd.toml`` in ``full-8``
     - sign-off, SIGNOFF PASS (29 checks)
     - 0 (setup +22.479 at SS, as recorded)
     - 0
     - +5.891 in func and shift
     - 0 at global route
     - 0 beyond the stock classes
     - 11,541 um2 of cells
     - release 1.2
   * - ``eco-7``: the kit-update ECO in ``full-8``, 3,278 s; ``6_eco.odb`` and ``6_eco.def``
       byte-identical to ``eco-6``
     - GDS
     - 0 (worst slack +3.1; -20.9 before the ECO)
     - 0
     - +6.3 at FF (``eco.rpt``, parasitics read once; the sign-off gives +6.4)
     - 0 at global route
     - 0 router markers
     - 236 cells changed (0.27%), 86,972 cells
     - release 1.2
   * - ``so-eco-8``: ``signoff run signoff/dbd_eco.toml`` in ``full-8``
     - sign-off, SIGNOFF PASS (30 checks)
     - 0 (setup +3.063 at SS, as recorded)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,543 um2 of cells
     - release 1.2
   * - ``fs-4``: the release 1.1 stage in ``full-8``, 3,326 s; ``6_failsafe.odb`` and
       ``6_failsafe.def`` byte-identical to ``fs-3``
     - GDS
     - 0 (worst slack +3.0; +3.1 before the edit)
     - 0
     - +6.5 in func, +6.4 in shift at FF (record with each corner's parasitics)
     - 0 at global route
     - 0 router markers
     - 14 cells added, 5 removed, 62 nets routed again, 86,981 cells
     - release 1.2
   * - ``so-fs-4``: ``signoff run signoff/dbd_failsafe.toml`` in ``full-8``, with ``ports``
       frozen
     - sign-off, SIGNOFF PASS (30 checks)
     - 0 (setup +3.038 at SS, as recorded)
     - 0
     - +6.4 in shift, +6.5 in func
     - 0 at global route
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.2
   * - ``lk-3``: the release 1.2 stage in ``full-8``, 3,067 s
     - GDS
     - 0 (worst slack +3.6; +3.0 before the swaps)
     - 0
     - +7.5 at FF in both modes
     -
     - 0 nets rerouted
     - 69,021 cells swapped in place, 55 undone by the checks, 86,981 cells; leakage at SS
       1,342.5 to 418.4 uW
     - release 1.2
   * - ``so-lk-2``: ``signoff run signoff/dbd_leakage.toml`` in ``full-8``
     - sign-off, SIGNOFF PASS (30 checks)
     - 0 (setup +3.604 at SS)
     - 0
     - +7.468 in func and shift
     -
     - 0 beyond the stock classes
     - 11,544 um2 of cells
     - release 1.2
   * - ``rel-4``, ``rel-eco-4``, ``rel-fs-3``, ``rel-lk-2``: ``make release`` in ``full-8``'s
       checkout
     - release, SIGNOFF PASS (29, 30, 30 and 30 checks)
     - 0 on every database
     - 0
     - +5.9, +6.4, +6.4, +7.5
     -
     - 0 beyond the stock classes
     -
     - release 1.2
   * - ``views-lk-1``: ``make views-leakage THREADS=4`` on ``lk-1``
     - views
     -
     -
     -
     -
     -
     - 11 views read back; leakage 421.793, 40.516 and 23.990 uW in the SS, TT and FF models
     - release 1.2
   * - ``views-lk-2``: ``make views-leakage THREADS=4`` in ``full-8``'s checkout, on ``lk-3``
     - views
     -
     -
     -
     -
     -
     - 11 views read back; leakage 418.432, 40.108 and 23.760 uW in the SS, TT and FF models
     - release 1.2
   * - ``clock-fix-1``: ``scripts/clock_skew.tcl`` with the parasitics read for each corner
       and the clock pins at a constant set apart, and the script of 2ad81a1, on the four
       databases of ``full-8``; checkout at 2ad81a1, new script in the working tree before
       commit
     - project check
     -
     -
     -
     -
     -
     - skew 71.2, 74.1, 74.0 and 74.0 ps, insertion 327.3, 337.3, 337.3 and 337.3 ps,
       ``clk_reg`` 6.8, 11.6, 11.6 and 11.6 ps, the same with both scripts; 0 pins at a
       constant
     - release 1.2
   * - ``sp-trial``: ``make spare-trial`` on ``full-8``'s release 1.2 database, with the
       placement of 770aca9
     - spare placement and pin access
     -
     -
     -
     -
     -
     - 73 groups, 1,022 spare and tie cells; 2,117 of 2,117 spare inputs with a clear
       access point; farthest cell 39.4 um from a group (22.3 um outside the channels)
     - release 1.3
   * - ``checks-trial-1``: the project checks on ``sp-trial``'s database (tie nets not
       routed, no fill) and on release 1.2
     - project checks
     -
     -
     -
     -
     -
     - every check passes with the spares listed apart; leakage +1.693 uW at SS, the
       spares' own and the synchronizers' swap back
     - release 1.3
   * - ``sp-1`` to ``sp-6``: ``make spare`` on ``full-8``'s release 1.2 database, six ways
       of routing the tie nets in the stage's own session
     - detailed routing, stopped
     -
     -
     -
     -
     - ``sp-2``: 28,000 violations after the first pass; ``sp-6``: 520, then 288, then
       DRT-1231 on a kept flop's pin
     - ``sp-2``: 87,541 kept nets without a wire; ``sp-3``: 87,879 and ``sp-5``: 37 kept
       nets lost their wires in global routing
     - release 1.3
   * - ``sp-ties-1``: the tie nets alone in a scratch database from the DEF of ``sp-6``'s
       placed database, every kept net held as a special net, guides one routing cell
       around each group's pins
     - detailed routing, stopped after 7 passes
     -
     -
     -
     -
     - 297, 73, 55, 41, 29, 22 and 24 markers, all on tie nets (17 M2 shorts in the last)
     - 87,879 special nets; up to 39 GB
     - release 1.3
   * - ``sp-ties-2``: as ``sp-ties-1`` with guides two routing cells around the pins,
       eight passes; then the third session's wiring import tried on its DEF
     - detailed routing of the tie nets
     -
     -
     -
     -
     - 22 markers between tie nets and kept nets on 16 groups (17 M2 shorts)
     - 73 tie nets imported, each with the scratch router's wiring
     - release 1.3
   * - ``sp-7`` to ``sp-12``: ``make spare`` on ``full-8``'s release 1.2 database, the
       tie nets routed in the scratch database in rounds, six ways
     - detailed routing of the tie nets, stopped
     -
     -
     -
     -
     - ``sp-9``: 21, 12, 10 and 10 groups with markers in four rounds, most against the
       keep-out; ``sp-12``: 16, 6, 4, 1 and 0 groups
     - ``sp-8``: the second detailed route of a session stopped on signal 11; ``sp-12``:
       the third session stopped on ``dont_touch`` spares
     - release 1.3
   * - ``sp-13``: ``make spare`` on ``full-8``'s release 1.2 database, the third session
       run again with the ``dont_touch`` fix
     - release 1.3 database
     - 0 (setup +3.602 at SS)
     - 0
     - +7.485 (FF)
     -
     - 0 router markers on the tie nets after six rounds (16, 6, 4, 1, 1, 0 groups with
       markers); 0 kept nets changed
     - 1,022 spare and tie cells in 73 groups, 16 groups moved; 5 synchronizer cells back
       to release 1.1
     - release 1.3
   * - ``so-sp-1``: ``signoff run signoff/dbd_spare.toml`` on ``sp-13``
     - sign-off, SIGNOFF FAIL
     - 0 (setup +3.602 at SS)
     - 0
     - +7.485
     -
     - ``routing``: 194 M2 shorts (100 kept wires across SDFHx1 spares' M2, 94 tie nets
       against kept wires); ``lvs``: 99 shorts; ``drc``: 11 corner-spacing markers
     - ``frozen``: 73 spare flops printed as added registers; ``goals`` passed
     - release 1.3
   * - ``so-sp-2``: ``signoff run signoff/dbd_spare.toml --only frozen`` on ``sp-13``,
       with ``except``
     - ``frozen`` alone, no sign-off
     -
     -
     -
     -
     -
     - PASS, the ``except`` allowing 73 changes in ``logic`` and in ``clock_tree``
     - release 1.3
   * - ``checks-sp-13``: the project checks on ``sp-13``'s database
     - project checks
     -
     -
     -
     -
     -
     - every check passes with the spares listed apart (open rows 22.42 um to a group
       against 22.63 um); ``scripts/spare_shorts.py`` fails with 54 overlaps
     - release 1.3
   * - ``sp-14`` to ``sp-17``: ``make spare`` with kept shapes as obstructions around
       the tie nets, and cells placed clear of kept wires
     - ``sp-14``: first round, killed for memory; ``sp-15`` to ``sp-17``: first session,
       stopped
     -
     -
     -
     -
     - ``sp-14``: 756, 175, 129, 100 and 100 markers
     - ``sp-17``: no room for r1c02's SDFHx1 within 16 um (5 clear positions of 583)
     - release 1.3
   * - ``sp-18``: ``make spare`` with the flop alone allowed up to 24 um from its
       group's point where the group does not fit whole
     - release 1.3 database
     - 0 (setup +3.591 at SS)
     - 0
     - +7.473 (FF)
     -
     - 0 router markers after three rounds (14, 3, 0 groups with markers); 0 kept nets
       changed, 0 tie overlaps
     - 1,022 spare and tie cells, 5 flops beyond 16 um, 14 groups moved; router peak
       32.3 GB
     - release 1.3
   * - ``so-sp-3``: ``signoff run signoff/dbd_spare.toml`` on ``sp-18``
     - sign-off, SIGNOFF FAIL
     - 0 (setup +3.591 at SS)
     - 0
     - +7.473
     -
     - ``routing``: 4 M2 corner-spacing markers, each a spare flop against a kept wire
       ending on the next track; ``drc`` and ``lvs`` passed
     - ``frozen`` and ``goals`` passed; ``record`` had no row (run without ``--record``)
     - release 1.3
   * - ``sp-19``: ``make spare`` at b3e1566, every cell held to its reach by distance,
       the corner rule and tie wires of earlier rounds kept clear
     - release 1.3 database
     - 0 (setup +3.588 at SS)
     - 0
     - +7.480 (FF)
     -
     - 0 router markers after three rounds (12, 3, 0 groups with markers); 0 kept nets
       changed, 0 tie overlaps
     - 1,022 spare and tie cells, 6 flops beyond 16 um, 12 groups moved; router peak
       31.7 GB; 1,838 s
     - release 1.3
   * - ``so-sp-4``: ``signoff run signoff/dbd_spare.toml --record`` on ``sp-19``
     - sign-off, SIGNOFF PASS
     - 0 (setup +3.588 at SS)
     - 0
     - +7.480
     -
     - ``drc``, ``lvs`` and ``routing`` passed
     - 29 checks passed; ``frozen`` 21 items and ``goals`` passed; 514,261 um of wire
     - release 1.3
   * - ``checks-sp-19`` and ``views-sp-1``: the project checks, ``make spare-selftest``
       and ``make views-spare`` on ``sp-19``'s database
     - project checks, views
     -
     -
     -
     -
     -
     - every check passes with the spares listed apart (open rows 21.91 um to a group,
       25.36 um to a spare flop); every view read back
     - release 1.3
   * - ``full-9``, first step: ``make signoff`` in a clean checkout of 6598cb4, started
       at 02:00 UTC and ended by the session's end during the kit-update ECO stage
     - frozen database and its sign-off; kit-update ECO stage started
     - 0 (setup +22.5 at SS)
     - 0
     - +5.9 (FF)
     -
     - SIGNOFF PASS on ``signoff/dbd.toml``; ``6_final.odb``, ``5_route.odb`` and
       ``5_2_route_repair.odb`` byte for byte those of ``full-8``
     - stage times: synthesis 190 s, placement 101 s, clock tree 407 s, detailed route
       6,811 s, route repair 3,181 s, final 186 s
     - release 1.3
   * - ``rt-bench-1``: the release 1.4 copy's bench, ``+test=window``, with the release
       1.3 ingest and with the mend (Verilator)
     - RTL bench
     -
     -
     -
     -
     -
     - BENCH FAIL with 10 wrong verdicts (sub-block 10 gives 0x2003200A against
       0xA063200A) without the mend, BENCH PASS with it
     - release 1.4
   * - ``rt-net-1``: the metal-only cells applied to the release 1.1 synthesized netlist
     - netlist check
     -
     -
     -
     -
     -
     - 25 spare-mix cells; all 9,639 registers equal to the release 1.4 netlist, 12
       changed; FAIL on the unedited netlist and on one miswired stage
     - release 1.4
   * - ``rt-net-2``: ``scripts/rotation_cone.py`` with the release 1.1 netlist standing in
       for the database, and its edit applied
     - netlist check
     -
     -
     -
     -
     -
     - 88 new cells (cones of 134 cells, 125 in the stand-in); every register equal to
       the release 1.4 netlist
     - release 1.4
   * - ``ci-rot-1`` to ``ci-rot-3``: ``.ci/run`` in clean clones of f403eb7, ec5add5 and
       4292fc1, empty HOME, beside ``full-10``'s router
     - CI
     -
     -
     -
     -
     -
     - exit 0 in 1,190 s, 1,160 s and 1,086 s, with the model, unit and lanes tests of
       the sources and of the release 1.4 copy
     - release 1.4
   * - ``full-10``, first step: ``make signoff`` in a clean checkout of 073749a on a new
       machine (Xeon at 2.00 GHz), started at 11:05 UTC and ended by the session's stop
       during the routing repair
     - routed frozen database before repair
     -
     -
     -
     - global route 38 min
     - 0 router violations after 9 iterations
     - every stage about twice as long as in ``full-9``: synthesis 383 s, placement
       224 s, clock tree 909 s, routing 15,274 s
     - release 1.4
   * - ``cw-1``: ``scripts/clock_window.py`` and its self-test on ``full-10``'s
       ``5_route.odb``, extracted with the kit's rules
     - clock window (script test)
     -
     -
     - +5.0 (``clk_core`` to ``clk_reg``, FF)
     -
     -
     - ``clk_reg`` at most 5.0 ps after ``clk_core`` and 12.5 ps before it; the
       self-test fails on clocks declared asynchronous
     - release 1.4
   * - ``full-10``, second step: the same ``make signoff`` resumed in a clean checkout
       of 4973630 on ``full-10``'s build folder, started at 16:42 UTC
     - frozen database and its sign-off ``so-13``; kit-update ECO database (``eco-8``)
       and its sign-off ``so-eco-9``; release 1.1 stage started
     - 0 (setup +22.5 at SS)
     - 0
     - +5.9 (FF)
     -
     - SIGNOFF PASS on ``signoff/dbd.toml`` (29 checks) and ``signoff/dbd_eco.toml``
       (30 checks); ``6_final.odb`` MD5
       dee396d0d268791b215c7f42a8ac6fa4 and ``6_eco.odb`` f508388cf4eb626614c449b99125e82f,
       as in ``full-5`` to ``full-9``
     - route repair 8,055 s, final 225 s, kit-update ECO 7,615 s; every project check
       on both databases passed with the figures of ``full-8``; ``clk_reg`` window
       at most 10.3 ps after ``clk_core`` and 13.2 ps before it (frozen), 12.2 ps and
       12.1 ps (kit-update ECO)
     - release 1.4
   * - ``ci-rot-4``: ``.ci/run`` in a clean clone of a0c7687, empty HOME, beside
       ``full-10``'s release 1.1 stage and the kit-update ECO's checks
     - CI
     -
     -
     -
     -
     -
     - exit 0 in 1,242 s, 62 s over the 20-minute aim, beside the build
     - release 1.4
   * - ``full-10``, third step: the same ``make signoff`` resumed in a clean checkout of
       b217529 on ``full-10``'s build folder at 22:27 UTC, the release 1.3 stage started
       when the release 1.2 sign-off run ended
     - frozen and kit-update ECO sign-offs again (``so-14``, ``so-eco-10``); release 1.1
       (``fs-5``, ``so-fs-5``); release 1.2 (``lk-4``, ``so-lk-3``); release 1.3 stage
       started
     - 0 (setup +3.604 at SS, release 1.2)
     - 0
     - +7.5 (FF, release 1.2)
     -
     - SIGNOFF PASS on ``signoff/dbd.toml`` (29 checks) and on ``signoff/dbd_eco.toml``,
       ``signoff/dbd_failsafe.toml`` and ``signoff/dbd_leakage.toml`` (30 checks each);
       ``6_failsafe.odb`` MD5 c0e99b1d5a7c3cd2b484befb1b6e88c4, as in ``fs-1``
     - release 1.1 stage 7,424 s, release 1.2 stage 3,646 s with the report of ``lk-3``;
       every project check passed on all four databases; ``clk_reg`` window 12.2 ps
       after and 12.1 ps before (release 1.1), 20.6 ps and 24.2 ps (release 1.2)
     - release 1.4
   * - ``sp-20``: the release 1.3 stage in ``full-10``'s third step, started when the
       release 1.2 sign-off run ended
     - release 1.3 database
     -
     -
     -
     -
     - 0 router markers after three rounds (12, 3, 0 groups with markers); 0 kept nets
       changed, 0 tie overlaps
     - 1,022 spare and tie cells, 12 groups moved, 5 synchronizer cells resized, as in
       ``sp-19``; 3,885 s; ``6_spare.odb`` MD5 f13bb81aa1a675821ec64bd5059b9cfb
     - release 1.4
   * - ``so-sp-5``: ``signoff run signoff/dbd_spare.toml`` on ``sp-20``
     - sign-off, SIGNOFF PASS
     - 0
     - 0
     -
     -
     - ``drc``, ``lvs`` and ``routing`` passed
     - 30 checks passed, ``goals`` 11 of 11; the project checks that follow were ended
       by the session's stop
     - release 1.4
   * - ``rt-edit-1``: ``make rotation-edit`` on ``sp-20``'s database
     - netlist edit
     -
     -
     -
     -
     -
     - 90 new cells, cones of 134 cells in the release 1.4 netlist and 135 in the
       database, exactly 12 registers changed
     - release 1.4
   * - ``cw-2``: ``scripts/clock_window.py`` by hand on ``sp-20``'s database and
       extraction, 4 threads
     - clock window
     -
     -
     - +20.6 (``clk_core`` to ``clk_reg``, FF)
     -
     -
     - ``clk_reg`` at most 20.6 ps after ``clk_core`` and 24.2 ps before it
     - release 1.4
   * - ``full-11``: ``make signoff`` in a clean checkout of 7d82b49 with ``build/`` empty
       on a new machine, started at 06:28 UTC and ended by the machine's shutdown during
       the routing repair
     - routed frozen database before repair
     -
     -
     -
     -
     -
     - ``5_route.odb`` MD5 d6924ed8830b3830f0ca77dcc8b0bfbd, as in ``full-10``;
       synthesis 180 s, placement 120 s, clock tree 676 s, routing 9,254 s; build
       folder lost with the machine
     - release 1.4
   * - ``ci-rot-5``: ``.ci/run`` in a clean clone of 4d2bfb9, empty HOME, beside
       ``full-11``'s router
     - CI
     -
     -
     -
     -
     -
     - exit 0 in 710 s
     - release 1.4
   * - ``ci-rot-6``: ``.ci/run`` in a clean clone of 3344b9b, empty HOME, beside
       ``full-12``'s router
     - CI
     -
     -
     -
     -
     -
     - exit 0 in 926 s
     - release 1.4
   * - ``full-12``: ``make signoff`` in a clean checkout of 4d2bfb9 with ``build/`` empty
       on a new machine, started at 10:53 UTC and stopped with the session at 16:45 UTC
       in the release 1.1 stage (``fs-6``)
     - frozen database and its sign-off ``so-15``; kit-update ECO database (``eco-9``)
       and its sign-off ``so-eco-11``
     - 0 (setup +22.5 at SS, frozen)
     - 0
     - +5.9 (FF, frozen)
     -
     - SIGNOFF PASS on ``signoff/dbd.toml`` (29 checks) and ``signoff/dbd_eco.toml``
       (30 checks); ``5_route.odb``, ``6_final.odb`` and ``6_eco.odb`` MD5 as in
       ``full-10``
     - frozen stages 3 h 49 min (routing 9,428 s, repair 3,268 s), kit-update ECO
       3,609 s; every project check passed on both databases; kit-update ECO 0 banned,
       236 cells changed, skew 74.1 ps
     - release 1.4

Records:

* first synthesis and the choice of CORR_LANES: ``2026-12-23-first-synthesis.rst``
* first placement: ``2026-12-23-first-placement.rst``
* clock tree structure (runs ``t0`` to ``g2``): ``2026-12-23-clock-tree.rst``
* first full pass and sign-off: ``2026-12-23-first-full-pass.rst``
* closure of the first full pass, sign-off and the first ECO attempt: ``2026-12-24-closure.rst``
* clock balance on the routed database, the frozen database and its sign-off: ``2026-12-24-clock-balance.rst``
* kit update and ECO (runs ``eco-2`` and ``eco-3``): ``2026-12-24-kit-update-eco.rst``
* release 1.1, the kit-update ECO rebuilt and the functional ECO: ``2026-12-25-release-1-1.rst``
* release 1.2, the review points of release 1.1, the leakage recovery, the reset
  synchronizers and the clock check: ``2026-12-26-release-1-2.rst``
* release 1.3, the spare-cell trial, the stage's runs and the checks on the trial
  database: ``2026-12-26-release-1-3.rst``
* release 1.4, the rotation fault, its tests, CI, the two layout plans and the rebuild
  on a new machine: ``2026-12-27-release-1-4.rst``
