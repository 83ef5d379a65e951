Release 1.1
===========

Release 1.1 makes every verdict of an untrusted segment report an attack (specification,
Release 1.1). It is a functional ECO on the kit-update ECO database. Before it, the
release 1.0 databases were rebuilt from a clean checkout, the kit-update ECO's report and
sign-off configuration were mended, and the surviving mutants of release 1.0 got tests.
All timing and power rest on the SRAMs' typical-only models and are estimates.

Clean rebuild on 8 threads
--------------------------

Run ``full-5`` is a clean checkout of commit 71b7a28 built with ``make signoff THREADS=8``
on a new machine, with ``build/`` empty. The stage times (``times.txt``)::

  1_synth 157 s
  2_floorplan 10 s
  2_pdn 62 s
  3_place 126 s
  4_1_tree 249 s
  4_cts 208 s
  5_route 7338 s
  5_2_route_repair 3412 s
  6_final 135 s

A sampler of resident memory every 30 s saw the detailed router peak at 30.1 GB, in the
routing repair, and ``/usr/bin/time`` gave 29.8 GB for the kit-update ECO (run ``eco-4``,
3,684 s). Two such builds side by side do not fit in 47 GB. The released figures are made on 8 threads, the Makefile's default is now 8, and ``make
signoff`` stops on another count. Whether 4 threads reproduce the routed database was not
tried.

The frozen database's sign-off ``so-8`` gave SIGNOFF PASS with the recorded figures to the
last digit (setup +0.022479 ns, hold +0.005891 ns, power 49.7213 mW, wire 512,376 um), and
every project check passed with the figures of release 1.0 (skew 71.2 ps, insertion
327.3 ps, ``clk_reg`` 6.8 ps ahead, idle 1.77%, gating 99.78%, SLVT 0.70%, scan 16 of 16
chains). The ``make signoff`` of that checkout was stopped once the frozen GDS was
written, and the frozen sign-off and the ECO build were then run side by side by hand, to
gain the half hour that the serial order spent. ``make signoff`` now does the same with
``-j3``. The MD5 sums of this build, for comparison with later ones::

  30d0981293601afbefc852e1def3e54e  6_final.def
  dee396d0d268791b215c7f42a8ac6fa4  6_final.odb
  fd46ed146b8dabee0a35dca379155076  6_eco.def
  f508388cf4eb626614c449b99125e82f  6_eco.odb

Kit-update ECO report
---------------------

``eco.rpt`` printed the four slow-load buffers of the scan enable as ``decomposed 4 into 0
eco_banned_ cells``, because their count was stored in the variable that held the count of
decomposed cells. The stage now keeps them apart. Run ``eco-4`` rebuilt the ECO database
with the mended stage and gave the figures of ``eco-3``::

  banned cells swapped 0, decomposed 0 into 0 eco_banned_ cells
  buffers added for slow loads 4
  changes beyond the banned cells: added 7, removed 0, resized 229, moved 0, total 236 (0.27% of 86965)
  nets rerouted 33, detailed-route markers 0

  figure                           frozen        eco
  setup slack SS (ps)               -20.9        3.1
  hold slack FF (ps)                  6.3        6.3
  clk_core insertion SS (ps)        337.3      337.3
  clk_core skew SS (ps)              74.3       74.1

Sign-off ``so-eco-4`` recorded setup +0.003063 ns and hold +0.006438 ns, as before. The
report's fast-corner figures come from a session that reads the parasitics once for both
corners, so its hold at FF is 0.2 ps under the sign-off's +6.5 ps in func (+6.4 ps in
shift) and its setup at FF 11.8 ps over it (kit-update ECO record, Fast-corner figures of
the stage).

Frozen table of the kit-update ECO
----------------------------------

``signoff/dbd_eco.toml`` kept only pins, pin order and outline. It now also keeps ports,
logic, clock tree and placement. In ``so-eco-4`` every check passed but ``frozen``::

  FAIL  frozen       6 of 7 items passed, 334 s
          fail placement: 1 changes: u_ingest._1152_ (was 126.468 46.17 MX, is 126.36 46.17 MX)

The ECO sized this inverter on the worst setup path from INVx6 to INVx8 (SLVT), and
legalization moved it 0.108 um west to make room. The project's change count takes it as
resized, so ``moved 0`` in the ECO report is right by that count. The configuration now
lists the cell in ``except`` with that reason, and ``frozen`` passes on the same database
(run ``so-eco-5``, ``--only frozen``, 8 of 8 items, "placement: frozen.except allows 1
changes"). The ten macros and every other cell keep their places, and no clock-tree cell
changed.

Worst paths
-----------

``runs/paths/`` keeps the worst setup path at SS and the worst hold path at FF, in func
and in shift, of each database, from the sign-off's timing reports, each with a line on
what limits it. In the frozen and kit-update databases the worst setup path is the enable
of the lanes' root clock gate, which loses nearly the whole clock insertion delay
because the gate sits at the clock entry. The worst hold paths are a scan link between
lanes (frozen) and a flop-to-flop hop in the ingest whose capture flop the ECO made SLVT.

Surviving mutants of release 1.0
--------------------------------

The mutants check of ``signoff/dbd.toml`` leaves six survivors (24, 25, 29, 30, 100,
108). Four now fail a unit test, and two are equivalent to the design. None changes a
port of ``dbd`` at 7 lanes, so the command still counts all six, and its figures stay at
26 of 30 and 18 of 20. The reasoning for each is in the design review (Mutant
survivors).

Functional ECO (run ``fs-1``)
-----------------------------

Run ``fs-1`` is ``make failsafe THREADS=8`` on the kit-update ECO database of ``eco-4``,
in the checkout of ``full-5`` brought to commit bc1bdc9, whose release 1.0 stages are
unchanged. The patch was applied to a copy and synthesized with the frozen script
(218 s). Synthesis changed three modules, of which only the decision unit has new RTL::

  \dbd_decision$dbd.u_decision: differs, 6375 cells frozen, 6292 new
  \dbd_ingest$dbd.u_ingest: differs, 1704 cells frozen, 1710 new
  \dbd_prepath$dbd.u_prepath: differs, 13354 cells frozen, 13300 new

Taking whole modules would have replaced some 21,000 cells, so the changed registers
were found by the signatures of their next-state functions instead. Exactly the four of
the plan and the new flop differ. The stage's record (``failsafe.rpt``)::

  patch eco/failsafe.patch: 15166 lines
  changed registers 4: u_decision/log_data\[63\]$_DFF_P_ u_decision/log_wr$_SDFF_PP0_ u_decision/vrd_data\[31\]$_SDFF_PP0_ u_decision/vrd_seg_data\[31\]$_SDFF_PP0_
  new registers 1: u_decision/untrusted_seen$_SDFF_PP0_
  cones of those registers: 141 cells in the resynthesized netlist, 124 in the database before the edit
  cells added 14 (13 logic, 1 flop), removed 5 (5 swept), changed 5 (pins rejoined), resized 0, moved 0
  nets rerouted 62 (27 of them on neighbouring cells), detailed-route markers 0 (attempt 1)
  banned instances 0
  stitched u_decision/untrusted_seen$_SDFF_PP0_ clock clknet_2_2__leaf_u_decision\/_06084_ chain 8 after u_decision/vrd_data\[18\]$_SDFF_PP0_

Of the patch's 15,166 lines, 22 are the decision unit's RTL (19 added, 3 removed). The
rest are the model, the cases, the bench and the decision unit test. Most of each new
cone was already in the database, so only 13 logic cells were copied. The new flop takes
the clock leaf of the gate whose enable is ``rst || verdict_go``, sits beside
``vrd_data[18]`` and follows it in chain 8, which is now 625 flops long.

The changed registers' paths, under the updated extraction rules, in ps::

  path (func)                                        setup before  after   hold before  after
  to u_decision/untrusted_seen$_SDFF_PP0_/D                absent  367.3        absent   72.3
  to u_decision/log_data\[63\]$_DFF_P_/D                    574.5  524.2          72.9   86.0
  to u_decision/log_wr$_SDFF_PP0_/D                         388.8  323.2          21.4   29.1
  to u_decision/vrd_data\[31\]$_SDFF_PP0_/D                 460.3  392.6          61.3   88.4
  to u_decision/vrd_seg_data\[31\]$_SDFF_PP0_/D             123.7  122.1          62.7   57.8
  from u_decision/untrusted_seen$_SDFF_PP0_/CLK            absent  589.3        absent   29.5

  worst slack of the design                                before  after
  setup at SS                                                 3.1    3.0
  hold at FF                                                  6.3    6.3

The change cost the cones between 2 and 66 ps of setup, and none comes near the worst
path of the design, which is the root-gate enable of the kit-update ECO. That path lost
0.03 ps (+3.063 to +3.038 ps in the sign-off) with no cell of it changed.

The first form of the record held ``test_mode`` at 1 in shift mode, as the shift SDC
does, and showed the scan inputs as unconstrained: OpenSTA passes no clock edge through a
gate held open by its test enable, so every gated flop was untimed there. The record's
timing now leaves ``test_mode`` free in shift mode. Rerun on the same databases, the two
scan links of the edit read, in ps::

  path (shift)                                       setup before  after   hold before  after
  to u_decision/untrusted_seen$_SDFF_PP0_/SI               absent 9871.5        absent   18.9
  to u_decision/vrd_data\[21\]$_SDFF_PP0_/SI               9869.3 9843.9          20.9   29.5
  from u_decision/untrusted_seen$_SDFF_PP0_/CLK            absent 9648.3        absent   29.5

Its worst shift hold at FF is 6.2 ps before and after, against +6.4 ps in the sign-off.
In functional mode, where ``test_mode`` is held as in the sign-off, the record gives
6.3 ps against the sign-off's +6.5 ps, so the same 0.2 ps lies in the record's own timing
session and not in ``test_mode``. That session loads both corners with one SPEF, while
the sign-off times one corner at a time on its own extraction. The two sessions' worst
paths were not compared. The sign-off's figure is the one in the README.

The stage took 4,056 s, of which about 890 s were spent paused while another detailed
routing ran, and ``/usr/bin/time`` gave 29.2 GB resident at most on 8 threads. It reroutes
only 62 nets but checks pin access over the whole die.

Make signoff of the three databases
-----------------------------------

Run ``full-6`` is ``make signoff THREADS=8`` in a clean checkout of commit 4244b57, with
``build/`` empty. Its frozen stages took 11,321 s and wrote ``6_final.odb`` and
``6_final.def`` byte for byte as in ``full-5``. Its frozen sign-off ``so-9`` gave SIGNOFF
PASS with 29 checks and every recorded figure. The two ECO databases were never
started::

  md5sum: build/dbd/6_final.md5: No such file or directory
  make[1]: *** [flow/eco.mk:30: build/dbd_eco/6_eco.md5] Error 1
  make[1]: Target 'signoff-eco' not remade because of errors.
  make[1]: Target 'signoff-failsafe' not remade because of errors.

The kit-update ECO's stamp hashes the frozen stamp ``6_final.md5`` but did not wait for
it. Under ``-j3`` it ran in the first second, before any frozen stage, and ``-k`` carried
on with the frozen database alone. The serial ``make signoff`` of release 1.0 built the
frozen stages first and so hid the fault, and the release 1.1 databases had been built
target by target. The stamp now waits for ``6_final.odb`` (commit bfd60b3), and ``make
-n -j3 signoff-eco`` in an empty build folder lists every frozen stage ahead of it. The
run was stopped during the frozen checks.

Run ``full-6b`` is ``make signoff THREADS=8`` in the same checkout at commit bfd60b3. The
frozen stages' inputs had not changed, so their stamps held and they did not run again.
Everything after them ran: the frozen sign-off ``so-10``, the kit-update ECO ``eco-5``
with its sign-off ``so-eco-6``, the release 1.1 stage ``fs-2`` with its sign-off
``so-fs-2``, and every project check of the three databases. Each database came out byte
for byte as before::

  database    stage time   MD5 of the database                 as in
  frozen      11,321 s     dee396d0d268791b215c7f42a8ac6fa4    full-5 (full-6)
  kit update   3,452 s     f508388cf4eb626614c449b99125e82f    eco-4
  release 1.1  3,096 s     c0e99b1d5a7c3cd2b484befb1b6e88c4    fs-1

The kit-update time includes 51 s of extraction and the release 1.1 time 41 s. The
release 1.1 synthesis (317 s) ran in ``full-6``. ``make signoff`` exited 0 after
2 h 12 min, and ``/usr/bin/time`` gave 30.0 GB resident at most::

  SIGNOFF PASS dbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dbd_failsafe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The three sign-offs gave the recorded figures to the last digit (setup +0.022479,
+0.003063 and +0.003038 ns, hold +0.005891, +0.006438 and +0.006438 ns), so
``runs/signoff.csv`` is unchanged. Every project check passed on every database with the
figures of the README:

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - Kit-update ECO
     - Release 1.1
   * - banned cells
     -
     - 0
     - 0
   * - change share
     -
     - 236 of 86,965 (0.27%)
     - 19 of 86,972 (0.02%)
   * - scan shift
     - 16 of 16 chains
     - 16 of 16 chains
     - 16 of 16 chains
   * - four-state reset
     - both netlists clean
     - both netlists clean
     - both netlists clean
   * - skew, insertion
     - 71.2 ps, 327.3 ps
     - 74.1 ps, 337.3 ps
     - 74.0 ps, 337.3 ps
   * - ``clk_reg`` ahead
     - 6.8 ps
     - 11.6 ps
     - 11.6 ps
   * - idle power
     - 1.77%
     - 1.77%
     - 1.77%
   * - gating share
     - 99.78%
     - 99.78%
     - 99.78%
   * - SLVT share
     - 0.70%
     - 0.96%
     - 0.96%
   * - floorplan
     - all passed
     - all passed
     - all passed

Memory was sampled every 10 s. The kit-update ECO's detailed routing held 29.9 GB at
most and a sign-off run 24.2 GB. The release 1.1 stage started while the kit-update
sign-off was at its peak, and when free memory fell to 13.9 GB the machine's memory watch,
which is not part of the project, stopped the stage for 110 s until that sign-off ended.

``make release`` then ran in the same checkout at bfd60b3, and ``signoff run --release``
passed on all three configurations: ``rel-3`` (29 checks), ``rel-eco-3`` (30 checks) and
``rel-fs-2`` (30 checks), one after another.

This was not yet one ``make signoff`` in a clean checkout of one commit, because the
frozen stages of ``full-6b`` were built by ``full-6`` at 4244b57. Run ``full-7`` is that
run.

One make signoff from a clean checkout
--------------------------------------

Run ``full-7`` is ``make signoff THREADS=8`` in a clean checkout of commit 4ef1f0b, with
``build/`` empty. It built and signed off the three databases in order, and each came out
byte for byte as before::

  database     stage time   MD5 of the database                 as in
  frozen       11,598 s     dee396d0d268791b215c7f42a8ac6fa4    full-5
  kit update    3,418 s     f508388cf4eb626614c449b99125e82f    eco-4
  release 1.1   3,282 s     c0e99b1d5a7c3cd2b484befb1b6e88c4    fs-1

The frozen time covers synthesis to the final stage, and the release 1.1 time includes
141 s in which the machine's memory watch held the stage while the kit-update sign-off
peaked with 13.1 GB free. The release 1.1 synthesis took 360 s beside the frozen one.
``make signoff`` exited 0 after 5 h 34 min, and ``/usr/bin/time`` gave 29.9 GB resident at
most::

  SIGNOFF PASS dbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dbd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dbd_failsafe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-offs ``so-11``, ``so-eco-7`` and ``so-fs-3`` gave the recorded figures to the
last digit, so ``runs/signoff.csv`` is unchanged. Every project check passed on every
database with the figures of the table above. ``make release`` was not run in this
checkout. Its three configurations passed at bfd60b3 on byte-identical databases (runs
``rel-3``, ``rel-eco-3`` and ``rel-fs-2``).

Hand-off views of release 1.1
-----------------------------

Run ``views-fs-1`` is ``make views-failsafe`` on the database of ``fs-1``, in a checkout
at commit e7ca8a1, on 4 threads with two jobs. It took 4 min 21 s and 2.4 GB at most. Every view read back::

  views: dbd.gds PASS, top cell dbd of 192.942 x 128.520 um as in the abstract, 215 cells, 43 layers, 10 SRAMs
  views: dbd.lef PASS, macro dbd 192.942 x 128.520 um, 417 signal pins, supply pins with 56 shapes on M8 and 69 on M9, obstructions on M1 to M7
  views: dbd_SS.lib PASS, library dbd_SS, cell dbd with every pin of the abstract, 645 timing arc sets
  views: dbd.v PASS, linked with 86991 instances (10 SRAMs) without a message, no fill, tap or decap cell
  views: dbd_physical.v PASS, linked with 180351 instances (93360 fill, tap and decap, 10 SRAMs), every supply pin on VDD or VSS, 177 masters without Liberty as expected
  views: dbd.spef PASS, read on dbd.v, 4 unannotated drivers, all on nets without a load, none partial
  views: dbd_func.sdc PASS, read on dbd.v without a message, clk_core 941 ps, clk_reg 1882 ps

The TT and FF models and the ``shift`` SDC passed the same way. The netlist holds the
86,981 placed cells and the ten SRAMs. The database of ``fs-2`` is byte-identical to that
of ``fs-1``, so these views are its views too.

Release runs
------------

``signoff run --release`` passed on all three configurations in the checkout at commit
bc1bdc9: ``rel-2`` (``signoff/dbd.toml``, 29 checks), ``rel-eco-2``
(``signoff/dbd_eco.toml``, 30 checks) and ``rel-fs-1`` (``signoff/dbd_failsafe.toml``,
30 checks). A first ``rel-eco-2`` ran beside two other sign-off runs and was killed by
the out-of-memory killer (exit 137). Each sign-off run holds about 20 GB at its peak, so
no more than two should run together on this machine.

Not done
--------

- ``make release`` on the databases of ``full-7``. It passed on byte-identical databases
  at bfd60b3.
- The worst hold paths of the release 1.1 record and of its sign-off were not compared, so
  the cause of the 0.2 ps gap between them is not known. The release 1.2 record
  compares them: the session read the parasitics once, and they did not reach the fast
  corner.
