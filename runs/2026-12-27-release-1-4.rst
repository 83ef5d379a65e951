Release 1.4
===========

Release 1.4 keeps every sub-block's template inside its own rotation when ``ROT_LEN_M1``
is lowered during a segment (specification, Template and Release 1.4). This record covers
the fault, the patch and its tests, the tests added to CI, the two plans for the layout
and their reviews, and the clean rebuild that the layout waits for. No database of
release 1.4 exists yet, so nothing here is signed off.

The fault
---------

The ingest took the template from the stored rotation counter as it stood and reset the
counter only when it equalled ``ROT_LEN_M1``. A counter already above a lowered
``ROT_LEN_M1`` never equals it, so it ran on to 63 and wrapped. Releases 1.0 to 1.3 all
carry it. No other running count of the block meets a limit that software can lower: the
noise range and ``SEG_FLAG_MIN`` are compared as ranges, and the log pointer and the
segment count run against fixed limits (``rtl/*.sv`` read for every use of a
configuration field).

The patch ``eco/rotation.patch`` applies to the release 1.1 sources. It changes one line
of ``rtl/dbd_ingest.sv`` (the counter is taken as 0 where it exceeds ``ROT_LEN_M1``), the
reference model, the ingest unit test's model, and the window run of the case generator
with its regenerated cases. Every other run regenerates unchanged.

Tests before and after
----------------------

The window run gains a segment of 20 sub-blocks in which only templates 40 to 42 carry a
weight (100 on w[15]), ``ROT_CFG`` is 0x0E28, and a write of 0x0228 lands between
sub-blocks 9 and 10, clear of the model's 80-cycle configuration margins. The generator
itself fails unless sub-blocks 0 to 2 and 10 to 19 carry SL on both chains. The bench
(Verilator, ``+test=window``) on the release 1.4 copy, with the release 1.3 RTL and with
the mend:

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Sub-block 10
   * - release 1.3 (``dbd_ingest.sv`` without the mend)
     - BENCH FAIL, 10 errors (sub-blocks 10 to 19)
     - ``vrd_data`` 0x2003200A, expected 0xA063200A
   * - release 1.4
     - BENCH PASS, latency 101 cycles
     - 0xA063200A

The ingest unit test's random case changes ``ROT_LEN_M1`` in 3% of its sub-blocks. With
the mended model, ``random_a``, ``random_b`` and the Icarus run of ``random_a`` fail on the
release 1.3 RTL and pass on the release 1.4 RTL; the ``long`` run and the spacing
assertion pass on both. The generator without the model's mend stops with "rotation
sub-block 10 has SL flags 00".

CI
--

``make ci`` now also runs the design and bench of ``signoff/dbd_rotation.toml`` and the
model tests, unit tests and the lanes run at 7 and 12 lanes of the sources and of the
release 1.4 copy. ``make test`` alone took 5 min 38 s on three jobs. Three runs of
``.ci/run`` in clean clones with an empty HOME, each beside the detailed router of
``full-10`` on 8 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``ci-rot-1``
     - f403eb7
     - exit 0 in 1,190 s; lanes run 101 cycles at 7 lanes and 53 at 12, in both trees
   * - ``ci-rot-2``
     - ec5add5
     - exit 0 in 1,160 s
   * - ``ci-rot-3``
     - 4292fc1
     - exit 0 in 1,086 s

All three sit under the 20-minute aim, with the router beside them.

The layout: two plans
---------------------

The first plan made the mend in metal alone from the release 1.3 spares, as 25 cells of
the spare mix (a six-stage majority chain of AOI22 and OAI22 cells and six NAND2). A SAT
proof in Yosys (``miter -equiv``, all 4,096 counter and length pairs) showed the cells
equal to the mended expression, and failed with one stage miswired. Applied to the
release 1.1 synthesized netlist as the stage would apply them, they made all 9,639
registers equal to the release 1.4 netlist by the random simulation of the release 1.1
edit (``scripts/rotation_check.py``), with exactly the six counter and six
``sb_template`` registers changed; the check failed on the unedited netlist and on the
miswired stage. Its review (design review, DR-37 to DR-40) estimated the spare chain at
about 540 ps at SS on paths that release 1.2 left with little slack, up to 250 ps short,
and found routing on a database whose other wires are kept unchecked. The draft stage
(commit f02fe3e) never ran on a database and was removed.

The plan is now a functional ECO on the release 1.3 database by the release 1.1 stage.
``scripts/rotation_cone.py``, run with the release 1.1 netlist standing in for the
database::

  registers: 9639 release 1.1, 9639 release 1.4, 9639 in the database without the spare flops
  changed: u_ingest/rotation\[0\] (next state)  ... rotation\[5\], sb_template\[0\] ... sb_template\[5\]
  edit: 88 new cells, 45 nets of the new netlist found in the database
  new_cone_cells 134
  database_cone_cells 125

The 88 cells, applied to the release 1.1 netlist, again make every register equal to the
release 1.4 netlist. The second review (DR-41 to DR-44) found that the frozen table must
list the swept cells, that a spare's tie net next to a new cell is routed again on the
full database, and that the leakage check against release 1.1 is loose. The first two are
answered by the stage's tie-net short check and by the table after the first run. The
third is open.

Clean rebuild on a new machine
------------------------------

The machine was replaced before this work, with an empty ``/var/cache``, so no database of
any release was left. Run ``full-10`` is ``make signoff`` in a clean checkout of 073749a,
started at 11:05 UTC. The machine reports an Intel Xeon at 2.00 GHz, and every stage runs
about twice as long as in ``full-9``::

  1_synth 383 s          (full-9: 190 s)
  2_floorplan 14 s
  2_pdn 93 s
  3_place 224 s          (full-9: 101 s)
  4_1_tree 514 s         (full-9: 407 s for both clock-tree steps)
  4_cts 395 s

The routing stage (``5_route``) took 15,274 s against 6,811 s in ``full-9``: 38 minutes
of global routing and detailed routing in 9 iterations on 8 threads, from 27,804
violations after the first to 0 (the first optimization iterations took about 55 minutes
each, at 7.5 cores). Its database::

  d6924ed8830b3830f0ca77dcc8b0bfbd  5_route.odb

The routing repair started at 15:44 UTC and was stopped with the session, so the frozen
database, the kit-update ECO, releases 1.1 to 1.3 and release 1.4 wait for the next steps
of the build, which resume from ``5_route.odb`` by its content stamp. At this speed the
remaining stages take about 17 h, that is three or four further sessions.

Clock window
------------

``scripts/clock_window.py`` times the paths between ``clk_core`` and ``clk_reg`` at SS
and at FF, each corner in its own session on the database's extraction and with the
functional constraints, derates included, and gives the window in which ``clk_reg`` may
arrive against ``clk_core``. As a test of the script it ran on ``full-10``'s
``5_route.odb`` before the routing repair, extracted with the kit's rules (run
``cw-1``). These are not the figures of a released database::

  paths                  corner  setup (ps)  hold (ps)  worst setup end, worst hold end
  clk_core to clk_reg   SS         +347.9      +33.1  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[29]$_DFF_P_/D
  clk_core to clk_reg   FF         +578.2       +5.0  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[29]$_DFF_P_/D
  clk_reg to clk_core  SS          +86.0      +36.9  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D
  clk_reg to clk_core  FF         +452.2      +12.5  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D

  window clk_reg at most 5.0 ps after clk_core and at most 12.5 ps before it

Its self-test declares the clocks asynchronous in a copy of the constraints and fails
with "no setup path from clk_core to clk_reg at SS", as it should.

Second step of the rebuild
--------------------------

The same ``make signoff`` was resumed at 16:42 UTC in a clean checkout of 4973630 on
``full-10``'s build folder. The frozen stages' inputs are the same at both commits, so it
began at the routing repair from ``5_route.odb``. The repair took 8,055 s (3,181 s in
``full-9``) and finishing 225 s. The frozen database is byte for byte that of every build
since ``full-5``::

  dee396d0d268791b215c7f42a8ac6fa4  6_final.odb

Its sign-off ``so-13`` gave SIGNOFF PASS with 29 checks and the recorded figures, and every
project check passed with the figures of ``full-8``. The kit-update ECO stage (``eco-8``)
ran beside the sign-off in 7,615 s (3,278 s in ``full-8``) and gave the same database::

  f508388cf4eb626614c449b99125e82f  6_eco.odb
  fd46ed146b8dabee0a35dca379155076  6_eco.def

Its sign-off ``so-eco-9`` gave SIGNOFF PASS with 30 checks, beside the release 1.1 stage,
and every project check passed with the figures of ``full-8`` (236 cells changed, 0.27%,
0 banned, skew 74.1 ps, idle 1.77%). The session's stop ended the build in the release
1.1 stage.

The clock window of the frozen database, as ``check-clock_window`` printed it::

  paths                  corner  setup (ps)  hold (ps)  worst setup end, worst hold end
  clk_core to clk_reg   SS         +370.2      +43.5  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/axi_rdata[7]$_SDFF_PP0_/D
  clk_core to clk_reg   FF         +589.3      +10.3  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[27]$_DFF_P_/D
  clk_reg to clk_core   SS          +97.7      +38.2  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D
  clk_reg to clk_core   FF         +457.5      +13.2  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D

  window clk_reg at most 10.3 ps after clk_core and at most 13.2 ps before it

The kit-update ECO database under the updated RC, timed by the same script::

  paths                  corner  setup (ps)  hold (ps)  worst setup end, worst hold end
  clk_core to clk_reg   SS         +356.1      +46.5  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/axi_rdata[7]$_SDFF_PP0_/D
  clk_core to clk_reg   FF         +581.1      +12.2  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[22]$_DFF_P_/D
  clk_reg to clk_core   SS          +75.8      +35.9  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D
  clk_reg to clk_core   FF         +445.8      +12.1  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D

  window clk_reg at most 12.2 ps after clk_core and at most 12.1 ps before it

Against the frozen database it leaves 1.9 ps more for a late ``clk_reg`` edge and 1.1 ps
less for an early one.

The integration notes gave the frozen database's window as 7 ps after and 13 ps before, from
hold slacks at FF of +7.6 and +13.7 ps. That session's script was not kept, so the cause
of the difference was not traced. The setup figures at SS agree to the last digit. The
notes now give the figures above, and the window of each later database in its own
section.

Third step of the rebuild
-------------------------

The same ``make signoff`` was resumed at 22:27 UTC in a clean checkout of b217529 on
``full-10``'s build folder. It began with the release 1.1 stage and ran the frozen and
kit-update ECO sign-offs again beside it (``so-14`` and ``so-eco-10``, SIGNOFF PASS with 29
and 30 checks, every project check passed as in the second step). The release 1.3 stage
must not route beside a sign-off, but need not wait for the release 1.2 project checks,
so at 00:36 the rest of ``make signoff`` was split off: its first group
(``signoff-frozen`` to ``signoff-leakage``) ran on, ``make build/dbd_spare/6_spare.odb``
started as soon as the release 1.2 sign-off run had ended, and ``make -k signoff-spare``
and ``make -k signoff-rotation`` follow the first group, as in the Makefile.

The release 1.1 stage (``fs-5``) took 7,424 s and gave the database of ``fs-1``::

  c0e99b1d5a7c3cd2b484befb1b6e88c4  6_failsafe.odb

Its sign-off ``so-fs-5`` gave SIGNOFF PASS with 30 checks, and every project check passed
(19 cells changed, 0.02%, 0 banned, skew 74.0 ps, insertion 337.3 ps, idle 1.77%). The
release 1.2 stage (``lk-4``) took 3,646 s, 2,885 s of it in the one-at-a-time pass, and
its report repeats ``lk-3`` line for line (69,021 cells swapped, 55 undone, leakage
1,342.47 to 418.43 uW at SS, setup +3.604 ps at SS). Its sign-off ``so-lk-3`` gave
SIGNOFF PASS with 30 checks, and every project check passed (0 cells changed beyond the
swaps, leakage lower at every corner, skew 74.0 ps, idle 1.33%).

The clock window of the release 1.1 database::

  paths                  corner  setup (ps)  hold (ps)  worst setup end, worst hold end
  clk_core to clk_reg   SS         +356.1      +46.5  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/axi_rdata[7]$_SDFF_PP0_/D
  clk_core to clk_reg   FF         +581.1      +12.2  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[22]$_DFF_P_/D
  clk_reg to clk_core  SS          +75.7      +35.9  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D
  clk_reg to clk_core  FF         +445.8      +12.1  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D

  window clk_reg at most 12.2 ps after clk_core and at most 12.1 ps before it

and of the release 1.2 database::

  paths                  corner  setup (ps)  hold (ps)  worst setup end, worst hold end
  clk_core to clk_reg   SS         +221.1      +74.8  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[22]$_DFF_P_/D
  clk_core to clk_reg   FF         +530.4      +20.6  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[22]$_DFF_P_/D
  clk_reg to clk_core  SS          +26.6      +70.2  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[43]$_SDFF_PP0_/D
  clk_reg to clk_core  FF         +429.5      +24.2  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D

  window clk_reg at most 20.6 ps after clk_core and at most 24.2 ps before it

The release 1.1 edit leaves the window of the kit-update ECO database. The release 1.2
swaps slow the paths between the clocks, so the hold slacks grow by 8 to 28 ps and the
setup slack from ``clk_reg`` to ``clk_core`` at SS falls from +75.7 to +26.6 ps, which
still exceeds the hold limit of a late edge.

The release 1.3 stage (``sp-20``) started at 02:14 UTC and took 3,885 s (1,838 s for
``sp-19``). It repeated ``sp-19`` round for round: 12, 3 and 0 groups with router markers,
12 groups moved, 1,022 spare and tie cells added, 5 synchronizer cells resized, and its
own checks passed::

  spare wires: 87883 nets of 6_leakage.def compared with 6_spare.def, 73 tie nets added, 0 differences: PASS
  spare shorts: 73 tie nets against every other net on M1 to M3, 0 overlaps: PASS
  f13bb81aa1a675821ec64bd5059b9cfb  6_spare.odb

The MD5 of ``sp-19``'s database was not kept, so the two are not compared byte for byte.
Its sign-off ``so-sp-5`` followed at 03:35 UTC and gave SIGNOFF PASS with 30 checks
(``goals`` 11 of 11, ``routing`` 5 of 5, ``record`` 22 of 22). The session's stop at
04:20 UTC ended the release 1.3 project checks before they finished, so they are not
yet run on this database, and the release 1.4 stage has not started.

With the release 1.3 database in place, ``make rotation-edit`` worked out the release 1.4
edit on it::

  registers: 9639 release 1.1, 9639 release 1.4, 9639 in the database without the spare flops
  database against the release 1.1 netlist: 9639 registers alike, 0 differ
  edit: 90 new cells, 43 nets of the new netlist found in the database
  changed_registers 12
  new_cone_cells 134
  database_cone_cells 135
  edit_cells 90

Against the netlist stand-in (88 cells, cones of 125) the database's cones hold the
release 1.2 swaps and the repair cells of the earlier stages, so two more cells are new.

``scripts/clock_window.py`` was run by hand on the release 1.3 database with its
extraction and the updated platform (run ``cw-2``, 4 threads), before the build's own
``check-spare-clock_window``::

  paths                  corner  setup (ps)  hold (ps)  worst setup end, worst hold end
  clk_core to clk_reg   SS         +248.2      +74.9  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[22]$_DFF_P_/D
  clk_core to clk_reg   FF         +538.9      +20.6  u_axi/axi_rdata[8]$_SDFF_PP0_/D, u_axi/high_word_q[22]$_DFF_P_/D
  clk_reg to clk_core  SS          +26.4      +70.4  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[43]$_SDFF_PP0_/D
  clk_reg to clk_core  FF         +429.4      +24.2  u_clock_ctrl/u_gate_decision/u_icg/ENA, u_ingest/sb_cfg[41]$_SDFF_PP0_/D

  window clk_reg at most 20.6 ps after clk_core and at most 24.2 ps before it

The window is that of release 1.2. The setup slack from ``clk_core`` to ``clk_reg`` at SS
rises from +221.1 to +248.2 ps at the same end point. Its path was not read, so the cause
is not traced, and it does not bound the window.

Rebuilds on replaced machines
-----------------------------

The machine was replaced after the third step, and ``full-10``'s build folder went with
it. Run ``full-11`` is ``make signoff`` in a clean checkout of 7d82b49 with ``build/``
empty, started at 06:28 UTC on a 15-core machine (AMD EPYC, 47 GB)::

  1_synth 180 s
  2_floorplan 8 s
  2_pdn 50 s
  3_place 120 s
  4_1_tree 305 s
  4_cts 371 s
  5_route 9,254 s

Its routed database is byte for byte that of ``full-10``::

  d6924ed8830b3830f0ca77dcc8b0bfbd  5_route.odb

The routing repair was in its first detailed-routing iteration at 09:59 UTC when the
machine was shut down, so ``full-11`` ended without a frozen database, and its build
folder was lost too.

``.ci/run`` in a clean clone of 4d2bfb9 with an empty HOME, beside ``full-11``'s router
(run ``ci-rot-5``), gave exit 0 in 710 s.

This machine was replaced in turn, and its build folder was lost as well. Run ``full-12``
is ``make signoff`` in a clean checkout of 4d2bfb9 with ``build/`` empty, started at
10:53 UTC on another 15-core machine (AMD EPYC, 47 GB)::

  1_synth 231 s
  2_floorplan 10 s
  2_pdn 58 s
  3_place 147 s
  4_1_tree 311 s
  4_cts 267 s
  5_route 9,428 s
  5_2_route_repair 3,268 s
  6_final 130 s
  6_eco 3,609 s

The frozen stages took 3 h 49 min, and the routed, frozen and kit-update ECO databases
are byte for byte those of ``full-10``::

  d6924ed8830b3830f0ca77dcc8b0bfbd  5_route.odb
  dee396d0d268791b215c7f42a8ac6fa4  6_final.odb
  f508388cf4eb626614c449b99125e82f  6_eco.odb

The frozen sign-off ``so-15`` gave SIGNOFF PASS with 29 checks, and every project check
passed with the figures of ``full-8`` (skew 71.2 ps, insertion 327.3 ps, idle 1.77%,
window 10.3 ps after and 13.2 ps before). The kit-update ECO sign-off ``so-eco-11`` gave
SIGNOFF PASS with 30 checks, and every project check passed, with 0 banned instances, 236 cells
changed (0.27%), skew 74.1 ps, insertion 337.3 ps and a window of 12.2 ps after and
12.1 ps before. The release 1.1 stage (``fs-6``) started at 15:43 UTC, and the build
was stopped with the session at 16:45 UTC, before the release 1.1 database was written.

At these speeds the chain to the end of release 1.3 takes about 7 h on one machine
(frozen 3 h 49 min, kit-update ECO 1 h, then about 55, 50 and 30 minutes for releases 1.1
to 1.3 with the sign-offs between them), before the release 1.4 stage and its sign-off.
That is more than a session leaves to a build, so the build must carry over to a second
session in the same build folder. After ``full-10`` and during ``full-11`` the machine
was replaced between sessions.
