Release 1.2
===========

Release 1.2 recovers standard-cell leakage for standby (specification, Release 1.2). It
is a threshold-swap ECO on the release 1.1 database: cells move in place to the next
higher threshold variant of the same function and drive, and no cell, pin, wire or via
changes. Before it, the points that the review of release 1.1 left open were closed. All
timing and power rest on the SRAMs' typical-only models and are estimates.

Release 1.1 review points
-------------------------

``signoff/dbd_failsafe.toml`` now keeps ``ports`` in its ``[frozen]`` table. ``logic``
stays out, because the edit changes the function of four registers and adds a fifth,
which ``equiv`` proves against the resynthesized netlist instead. The reason says so.

The mutants check of ``so-fs-3`` leaves the six survivors of release 1.0 under the same
numbers. They were matched by content, each was applied by hand to a patched copy, and
the unit tests that catch them in release 1.0 catch them there. None is new, so no test
was added. The design review lists them (Mutant survivors of release 1.1).

Timing of the stage against the sign-off
----------------------------------------

The stage times one mode at one corner in each session, on that corner's Liberty and the
release 1.1 database's own extraction under the updated rules, as the sign-off does. The
extraction is the sign-off's byte for byte once the date and the divider's escapes are
set aside. The worst path of every path group in the stage's sessions on the release 1.1
database was compared with the sign-off's reports of ``so-fs-3`` (start, end and slack),
for setup and hold at SS, TT and FF in both modes.

The first sessions read the SDC before the parasitics. In func every group then agreed
but one: the reset input's ``set_max_delay`` path read 607.5 ps at SS against the
sign-off's 590.3 ps, 684.6 against 692.5 at TT and 752.6 against 746.1 at FF. The SDC
takes the reference register of its port delays from ``at_mean_arrival`` while it is
read, and without parasitics that helper picked ``u_ingest/beat_taps[103]`` (276.3 ps at
SS) where the sign-off picks ``g_lane[5].u_lane/square_low_q[13]`` (293.5 ps). Every port
delay of a clock moves with its reference, so the stage saw the core inputs up to 17 ps
too early. The stage now reads the parasitics first, as the sign-off does, and every
group in func and every hold group in both modes agree to the last digit. The worst
slack of each session, in ps::

  mode   corner   setup stage  setup sign-off   hold stage  hold sign-off
  func   SS             3.038           3.038       14.518         14.518
  func   TT           218.510         218.510        8.779          8.779
  func   FF           335.692         335.692        6.525          6.525
  shift  SS           624.524         628.779       14.419         14.419
  shift  TT           733.031         734.289        8.681          8.681
  shift  FF           793.219         795.658        6.438          6.438

In shift two causes remain, both from ``test_mode``. The worst path of the reset input
differs by 4.3, 1.3 and 2.5 ps. While the SDC is read, ``test_mode`` is held at 1, the
gated flops are unclocked in the stage's session, and ``at_mean_arrival`` takes its
reference from the ungated ones (``u_rst_core_sync/stage1_q``, 300.2 ps late arrival at
SS), where the sign-off's clocks every flop and takes ``u_prepath/path_mag[8]``
(295.9 ps). Once ``test_mode`` is left free, the stage also times paths from the
``test_mode`` port itself, to the ``scan_out`` gates (3,715 ps at SS) and into the
register port (6,326 ps), which the sign-off holds constant. Both leave the stage's
figure the smaller, and every shift path keeps more than 600 ps.

The release 1.1 record gave hold 0.2 ps below the sign-off's in both modes (6.3 and
6.2 ps at FF against 6.5 and 6.4). ``flow/failsafe_timing.tcl`` loads SS and FF in one
session and read the parasitics once. The fast corner then did not get them: in the
worst hold path at FF the clock input's net shows 25.46 fF against 28.36 fF in a session
of FF alone, and the data arrives 5.9 ps early against a capture clock 5.7 ps early. With
``read_spef -corner`` for each corner the same session gives 6.5246 ps, the sign-off's
figure. The script now reads the parasitics so, and its record on the same databases
gives hold 6.5 ps in func and 6.4 ps in shift at FF (setup at FF 335.7 ps, where it
printed 347.5 before).

Trial on release 1.1
--------------------

``scripts/leakage.py`` sums each cell's leakage from its Liberty at the corner. A cell's
leakage is the expectation over its ``leakage_power`` states with every input at
probability 0.5. Where the states are the full input minterms, as for combinational
cells and most flops, that is their plain mean. The clock gates list only the reachable
states, and each minterm's weight is shared among its states. The SS, TT and FF files
are at 100 C and 0.63 V, 25 C and 0.7 V, and 0 C and 0.77 V. The release 1.1 database,
in uW::

  class              cells      SS uW      TT uW      FF uW
  clock network       1539     94.291      9.773      5.321
  flops               9639    264.989     28.798     16.042
  hold buffers        6992     13.186      0.954      0.608
  port buffers         411      5.292      0.550      0.300
  other logic        68400    964.707    103.195     57.186
  total              86981   1342.465    143.270     79.457

The 93,360 fill, decap and tap cells have no Liberty and are not in the sum. The ten
SRAM macros give 1,289 uW from their typical view at every corner, an estimate, and are
not in it either. By threshold the cells are 78,589 LVT, 7,556 RVT (the 6,992 hold
buffers among them) and 836 SLVT.

Of the 77,796 cells that may be swapped (not in the clock network, with a higher
variant, and not a flop with under 10 ps of hold slack at some corner), the worst setup
slack through each at SS in func spreads as below, with the saving if every cell of the
row were swapped (``leakage.rpt`` of run ``lk-3``, in ``full-8``)::

  slack (ps)       cells        SS        TT        FF
  20 to 50          1657     51.77      7.84      4.87
  50 to 100         6458    115.43     14.82      8.60
  100 to 150       11942    162.22     17.89      9.60
  150 to 200       12773    160.11     17.23      9.10
  200 to 300       19197    239.37     25.79     13.63
  300 and over     25705    311.29     33.73     17.89
  all              77732   1040.19    117.30     63.69

``lk-1`` read the SDC before the parasitics and gave 12,772, 19,151 and 25,752 cells in
the three rows from 150 ps up; the rows below 150 ps and the totals are the same.

64 cells lie under 20 ps and keep their cells. Three setup endpoints lie within 20 ps at
SS, the lanes' root-gate enable at +3.0 ps among them. At SS an RVT buffer or inverter
is 24 to 36% slower than its LVT twin (Liberty, ``BUFx2``, ``BUFx4f`` and ``INVx1``), so a
path of about 700 ps can take a full swap only from some 200 ps of slack. The trial
therefore bounds the saving at 1,040 uW at SS (77%), of which the 311 uW of the cells
with 300 ps or more can go whole. The saving that the stage reached in ``lk-3``,
924.0 uW at SS, is 89% of that bound (920.7 uW in ``lk-1``).

The stage
---------

``make leakage`` runs ``scripts/leakage_stage.py`` on the release 1.1 database under the
updated platform:

- ``scripts/leakage_masters.py`` compares every cell of the kit with its next higher
  variant: class, size, site, symmetry, origin, pins and their shapes, and the
  obstructions on routing and cut layers. The implant layers are left out. All 424 pairs
  (SL to L and L to R) are the same. A run-time copy of the RVT LEF with one pin of
  ``BUFx2_ASAP7_75t_R`` moved by a track fails it.
- ``flow/leakage_sta.tcl`` times one mode at one corner a session and writes, for every
  cell, the worst setup and hold slack of any path through it, the endpoints within
  20 ps of setup and below 0 of hold, the electrical violators, and the count of
  register clock pins without a rising clock arrival. In shift ``test_mode`` is left
  free. A session that holds it at 1 stops with 9,628 of 9,649 clock pins unclocked,
  which is the check's self-test. ``check_setup -no_clock`` lists none of these,
  because the clock still reaches the pins in the graph.
- ``flow/leakage.tcl`` decides the swaps at SS in func, in a session of that corner
  alone. Cells with 300 ps or more are swapped at once. The rest are tried one at a
  time, largest saving first, and a swap stays if every path through the cell keeps
  20 ps. Drivers of nets over a slew or capacitance limit go back.
- Both modes are then timed at the three corners. A swapped cell that has less than
  20 ps on a path through it at SS in either mode, or that captures a hold miss at any
  corner, or that drives a net over a limit, is undone (``flow/leakage_undo.tcl``), and
  the six sessions run again.
- Excluded are every cell on a clock net up to the sink pins (1,539 buffers and clock
  gates), tie cells (none), cells with no higher variant, and flops with under 10 ps of
  hold slack at any corner or mode (71), because an RVT capture flop needs up to 7.5 ps
  more hold time on SI at SS.

Run ``lk-1`` is ``make build/dbd_leakage/6_leakage.gds THREADS=8`` in a copy of the build
folder of ``full-7``, on the working tree before commit. The stage took 1,965 s::

  candidates: 77796; kept: clock 1539 tie 0 no_variant 7556 hold_guard 71 excluded 0
  batch: 25752 cells with over 300.0 ps swapped
  one at a time: 51943 tried in 1601 s, 69141 swapped in all
  electrical and hold round 1: 242 undone
  slow corner, functional mode: setup 3.604 ps, hold 17.844 ps, 68899 cells swapped
  leakage stage: check 1: 49 swaps to undo
  leakage stage: check 2: 17 swaps to undo
  leakage stage: check 3: 0 swaps to undo
  leakage stage: 68833 swaps kept, 66 undone

The 242 cells that went back in the session drove nets over the 320 ps slew limit at SS.
All 66 swaps undone by the checks had 19.6 to 20.0 ps at SS in func in a fresh session, where the session that
swapped them had seen 20 ps or more after its incremental updates. No swap failed hold,
shift setup or an electrical limit in the checks. A scratch run of the swap session
gave the same 68,899 swaps, so the decisions repeat.

Two faults of ``lk-1``'s scripts were found after it and mended. The
session's checks of paths under the margin took only each path's endpoint, because they
read the path's pins wrongly, and the slack in ``ends.tsv`` was printed in seconds. The
fresh-session checks, which read every cell's own slack, were not touched by either. The
slew round also undid the cell of the violating load pin, which does not change the slew.
With both mended, the scratch run ``lk-2`` of the swap session undid 65 drivers for slew
instead of 242 and kept 69,076 swaps, and one check of its database at every corner and
mode found 38 to undo, all for setup at SS in func, and no slew, capacitance or hold
miss. Both runs also read the SDC before the parasitics, so their decisions took the
core inputs up to 17 ps too early (see above); ``so-lk-1`` still found no path below
zero. The databases of ``lk-1`` and of the committed stage therefore differ.

Run ``lk-3`` is the committed stage (commit ba6fcc9) in the clean build ``full-8``, on a
release 1.1 database byte for byte that of ``full-7``. The stage took 3,067 s, the
one-at-a-time pass 2,534 s of it, with the release 1.1 sign-off and checks running
beside it::

  candidates: 77796; kept: clock 1539 tie 0 no_variant 7556 hold_guard 71 excluded 0
  batch: 25705 cells with over 300.0 ps swapped
  batch round 1: 0 undone
  one at a time: 51990 tried in 2534 s, 69141 swapped in all
  electrical and hold round 1: 65 undone
  electrical and hold round 2: 0 undone
  slow corner, functional mode: setup 3.604 ps, hold 17.844 ps, 69076 cells swapped
  checks: 3 rounds at every corner and mode, 55 swaps undone, 69021 kept

The swap session gave the 69,076 swaps of ``lk-2``. The checks undid 38 swaps in the
first round and 17 in the second, all for setup under 20 ps at SS in func, where the
session's incremental timing had seen 20 ps or more; the third round found none. No
swap was undone for hold, shift setup or an electrical limit, and no session found an
unclocked register pin (9,649 clocked in each).

Results
-------

``leakage.rpt`` of ``lk-3``, release 1.1 against release 1.2::

  figure                               release 1.1   release 1.2
  leakage SS 100 C (uW)                    1342.47        418.43   (-68.8%)
  leakage TT 25 C (uW)                      143.27         40.11   (-72.0%)
  leakage FF 0 C (uW)                        79.46         23.76   (-70.1%)
  cells LVT / RVT / SLVT          78589/7556/836  10594/76064/323
  idle standard-cell power TT (mW)          0.3918        0.2849
  full-load standard-cell power TT (mW)    22.1946       21.3864
  idle share                                 1.77%         1.33%
  setup SS func / shift (ps)         3.038/624.524 3.604/609.041
  hold SS func / shift (ps)          14.518/14.419 17.844/17.744
  hold TT func / shift (ps)            8.779/8.681 10.715/10.617
  hold FF func / shift (ps)            6.525/6.438   7.468/7.468
  setup endpoints within 20 ps at SS             3             2
  clk_core skew / insertion (ps)       74.0/337.3    74.0/337.3
  clk_reg against clk_core (ps)               11.6          11.6

``lk-1`` gave 421.79, 40.52 and 23.99 uW with 68,833 swaps, the same func setup at SS and
the same hold at every corner, and 609.000 ps of shift setup at SS.

The swaps in ``lk-3`` are 513 SLVT to LVT and 68,508 LVT to RVT: 9,218 flops, 409 port
buffers and 59,394 cells of other logic. Hold rose at every corner, because the swapped data paths
are slower and the swapped flops' clock-to-Q too. The clock figures move by under
0.1 ps, since the RVT flops' clock pins load the leaves about 3% less. The extraction of
the new database equals release 1.1's apart from its date and the masters named on the
pins, which the stage checks.

The leakage that remains at SS in ``lk-3`` (418.4 uW) is 94.3 uW in the clock network
(23%), which keeps its LVT buffers and gates so that insertion and skew stay as signed
off, 169.3 uW in RVT cells (40%), which have no higher variant in the kit, and 154.8 uW
in 9,055 LVT and 323 SLVT cells of logic and flops (37%), which sit on paths that cannot
give up more delay with 20 ps kept. A larger recovery needs a smaller setup margin, RVT clock
buffers with the tree balanced again, or sizing down, which changes placement.

Sign-off
--------

``so-lk-1`` is ``signoff run signoff/dbd_leakage.toml --record`` on ``lk-1``: SIGNOFF
PASS, 29 checks passed, in 13 min with 12.9 GB resident at most. It recorded setup
+0.003604 ns, hold +0.007468 ns, power 49.4257 mW (49.9458 mW for release 1.1) and
``leakage_cells_changed`` 0. ``frozen`` passed 27 items with ports, logic, clock tree,
placement, pins, pin order, outline and every routing and cut layer kept. ``drc`` and
``lvs`` passed on the GDS with the three threshold libraries merged.

Every project check passed on ``lk-1``: banned cells 0, change share 0 of 86,981 with
68,833 threshold swaps (``--threshold-swaps --limit-pct 0``), scan shift 16 of 16
chains, four-state reset clean, skew 74.0 ps, insertion 337.3 ps, ``clk_reg`` 11.6 ps,
idle 1.33%, gating 99.78%, SLVT 0.38% (329 of 86,981), floorplan, and leakage not above
release 1.1 at any corner. ``make leakage-selftest`` showed the master check failing on
a moved pin, the stage's timing on a shift session with ``test_mode`` held at 1, and the
leakage check on six bad inputs.

In ``full-8``, ``so-lk-2`` (``signoff run signoff/dbd_leakage.toml`` on ``lk-3``) gave
SIGNOFF PASS with 30 checks in 22 min, beside the release runs: setup +0.003604 ns,
hold +0.007468 ns in func and shift at FF, power 49.4231 mW, ``cells_resized`` 69,021
and ``cells_added``, ``cells_removed``, ``cells_moved``, ``nets_rerouted`` and
``leakage_cells_changed`` 0. ``record`` passed 23 items against ``so-lk-1``'s figures.
Every project check passed on ``lk-3``: banned cells 0, change share 0 of 86,981 with
69,021 threshold swaps, scan shift 16 of 16 chains, four-state reset clean, skew
74.0 ps, insertion 337.3 ps, ``clk_reg`` 11.6 ps, idle 1.33% (0.2849 against
21.3864 mW), gating 99.78%, SLVT 0.37% (323 of 86,981), floorplan, and leakage not above
release 1.1 at any corner. ``make release`` in the same checkout then passed on all four
configurations (``rel-lk-2`` for release 1.2, 30 checks).

Views
-----

Run ``views-lk-1`` is ``make views-leakage THREADS=4`` on ``lk-1``. Every view was built
and read back. The Liberty models carry the standard cells' leakage of ``leakage.rpt``,
and the read-back links one instance of ``dbd`` against each and reads it back::

  views: dbd_SS.lib PASS, library dbd_SS, cell dbd with every pin of the abstract, 645 timing arc sets, leakage 421.793 uW as in after.json at SS
  views: dbd_TT.lib PASS, library dbd_TT, cell dbd with every pin of the abstract, 645 timing arc sets, leakage 40.516 uW as in after.json at TT
  views: dbd_FF.lib PASS, library dbd_FF, cell dbd with every pin of the abstract, 645 timing arc sets, leakage 23.990 uW as in after.json at FF

The SRAMs' 1,289 uW (typical view, an estimate) is not in the models and is left to the
chip. The view self-test now plants a model without leakage too, and its read-back
fails (8 of 8 planted faults caught, on the release 1.1 views as a stand-in).

Run ``views-lk-2`` is ``make views-leakage THREADS=4`` in ``full-8``'s checkout on
``lk-3``. Every view was built and read back, the models with 418.432, 40.108 and
23.760 uW at SS, TT and FF, as in ``after.json``.

Clean build
-----------

Run ``full-8`` is ``make signoff THREADS=8`` in a clean checkout of commit ba6fcc9 with
``build/`` empty, built in two steps in one build folder at that commit. The first step
was stopped in the routing repair, after detailed routing (7,897 s) had written a
``5_route.odb`` equal to ``full-7``'s. The second step ran the same command again; make
took up each stage from the first whose output was missing (the resynthesis of
release 1.1 had run in the first step). The second step's stage times
(``logs/times.txt``)::

  5_2_route_repair     3829 s
  6_final               122 s
  6_eco_extract          40 s
  6_eco                3278 s
  6_failsafe           3326 s
  6_failsafe_extract     63 s
  6_leakage            3067 s

The routing repair, final, kit-update ECO and release 1.1 databases (odb and DEF) are
byte for byte those of ``full-7``. The release 1.2 stage began at 11:27 with the
release 1.1 figures, wrote its database and GDS at 12:25 and its record at 12:36, and
its sign-off and checks ended at 13:04. The second step exited 0 after 4 h 35 min,
with 31.9 GB resident at most. Each of the four configurations gave SIGNOFF PASS
(``so-12``, ``so-eco-8``, ``so-fs-4``, ``so-lk-2``) and every project check passed on each
database. ``make release`` in the same checkout gave SIGNOFF PASS on the four
(``rel-4``, ``rel-eco-4``, ``rel-fs-3``, ``rel-lk-2``) in 63 min, partly beside the release
1.2 sign-off and views.

Reset synchronizers
-------------------

Release 1.2 was built with the first stage of both reset synchronizers at RVT. The stage
leaves out clock cells, tie cells, cells without a higher variant and flops short of
hold slack, but not synchronizer cells, so ``u_rst_core_sync/stage1_q`` and
``u_rst_reg_sync/stage1_q`` (``DFFHQNx1``) went from LVT to RVT with the logic around
them. The second stage of the core synchronizer (``u_rst_core_sync/stage2_q``,
``SDFHx4``) went to RVT too, and that of the register synchronizer stays LVT. An RVT flop
resolves a metastable state more slowly than an LVT one, so the synchronizers' MTBF is
lower than in release 1.1. The requirements give no MTBF target, and no MTBF figure was
computed.

The swaps also cost the reset inputs' max-delay paths in shift. In the sign-off the path
of ``rst_core_n``, the worst shift path at SS in both releases, went from 628.8 ps
(``so-fs-4``) to 613.1 ps (``so-lk-2``), 15.7 ps less, and that of ``rst_reg_n`` from
637.8 to 622.3 ps. The port buffer ``input269`` went to RVT as well (31.3 to 43.5 ps),
and the flop's setup time rose from 12.3 to 15.7 ps. From ``timing/shift/SS/setup.rpt``
of ``so-lk-2``, in ns::

   3.0000    3.2960 ^ input external delay
   0.0317    3.3277 ^ rst_core_n (in)
   0.0435    3.3712 ^ input269/Y (BUFx2_ASAP7_75t_R)
   0.0001    3.3712 ^ u_rst_core_sync/stage1_q$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
  -0.0157    3.9843   library setup time
             0.6131   slack (MET)

The next release swaps both first stages back to LVT in place, and later stages leave
synchronizer cells alone.

Clock check
-----------

``scripts/clock_skew.tcl`` loads SS and FF (``read_platform_corners``), and it read its
extraction once with a plain ``read_spef``, as the release 1.1 record's timing did. It
now reads the SPEF for each corner with ``read_spef -corner SS`` and ``read_spef -corner
FF``.

The script also sets apart the clock pins at a constant logic value. A spare flop
(``spare_<group>_SDFHx1_<index>``) has its clock pin tied low by a ``TIELOx1``, so it gets
no clock arrival, and ``clock_sink_summary`` would stop with "no propagated clock
arrival". The script redefines ``clock_sink_pins`` after sourcing ``flow/lib/clock.tcl``,
so that pins at 0 or 1 (``sta::pin_sim_logic_value``) are left out of the sinks. It prints
their count and fails on every one whose instance name does not match
``^spare_[^_]+_SDFHx1_[0-9]+$``. A second self-test (``DBD_SELFTEST=tied``) ties the clock
pin of one functional flop low through a ``TIELOx1`` of its own, as a spare flop's is
tied.

Run ``clock-fix-1`` is the new script and the script of commit 2ad81a1 on the four
released databases of ``full-8``, in a checkout at 2ad81a1 with the new script in the
working tree before commit. The sessions ran one at a time, each with the platform of its
make target (the kit for the frozen database, the updated platform for the others) and a
build folder of its own outside ``build/``. Both scripts gave the same figures, in ps,
and the same list of sink arrivals (``clock_sinks.rpt``, to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - Database
     - ``clk_core`` sinks
     - ``clk_core`` insertion
     - Skew
     - ``clk_core`` mean
     - ``clk_reg`` insertion
     - ``clk_reg`` mean
     - Gap
     - Pins at a constant
   * - frozen
     - 9,385
     - 256.1 to 327.3
     - 71.2
     - 285.9
     - 269.0 to 290.9
     - 279.1
     - 6.8
     - 0
   * - kit-update ECO
     - 9,385
     - 263.2 to 337.3
     - 74.1
     - 293.5
     - 272.5 to 293.4
     - 281.9
     - 11.6
     - 0
   * - release 1.1
     - 9,386
     - 263.4 to 337.3
     - 74.0
     - 293.5
     - 272.5 to 293.4
     - 281.9
     - 11.6
     - 0
   * - release 1.2
     - 9,386
     - 263.3 to 337.3
     - 74.0
     - 293.4
     - 272.4 to 293.2
     - 281.8
     - 11.6
     - 0

The check reports the slow corner, which the single read had reached in full. A scratch
session of ``clock-fix-1`` on the kit-update ECO database extracted it (equal to
``6_eco.spef`` apart from its date) and read the SPEF once and then for each corner. The
slow corner gave setup +3.063 ps and hold +14.518 ps both ways. The fast corner gave setup +347.517 ps and hold +6.280 ps after the single read,
and +335.701 ps and +6.525 ps, the sign-off's figures, after the read for each corner,
with the ``clk_core`` mean at FF 162.4 ps before and 168.6 ps after. A single read
therefore leaves the fast corner with too little wire capacitance.

Both self-tests ran on the frozen database, on placement parasitics as before::

  clock_skew: self-test, g_lane[0].u_lane/align_sum_i[4]$_SDFF_PP0_/CLK tied low by selftest_tie
  clock_skew: clock pins at a constant, set apart from the sinks: 1 (0 on spare flops)
  clock_skew: FAIL, clock pin g_lane[0].u_lane/align_sum_i[4]$_SDFF_PP0_/CLK at 0 is not on a spare flop
  clk_core: 9384 sinks, insertion 274.9 to 343.6 ps, mean 306.3 ps
  clock_skew: self-test PASS, the tied clock pin fails the check

  clock_skew: self-test, eight buffers planted ahead of g_lane[0].u_lane/align_sum_i[4]$_SDFF_PP0_/CLK
  clk_core skew 199.0 ps (limit 80): FAIL
  clk_core insertion 473.9 ps (limit 350, aim 330): FAIL
  clock_skew: self-test PASS, the planted delay fails the check

No released database holds a spare flop, so the pass of a tied pin on a spare flop was not
seen. In an OpenROAD session on a small netlist, ``sta::pin_sim_logic_value`` gave 0 for
the clock pin of an ``SDFHx1`` named as a spare and tied to a ``TIELOx1``, X for a clocked
flop, and 1 after ``set_case_analysis 1`` on its clock pin.

Parasitics read once in the released stages
-------------------------------------------

``flow/eco.tcl`` and ``flow/route_repair.tcl`` also load SS and FF in one session and read
each extraction once. They make released databases (the kit-update ECO and the frozen
database's routing repair), so they are left as they are. Their fast-corner figures are
not the sign-off's:

- The kit-update ECO's report gives hold +6.3 ps and setup +347.5 ps at FF, where the
  sign-off ``so-eco-8`` gives +6.525 and +335.701 ps in func (kit-update ECO record). The
  scratch session above gave the report's figures from the single read.
- The routing repair's last figures at FF in ``full-8`` are setup +358.2 ps and hold
  +6.5 ps, with placement estimates on the changed nets. The sign-off ``so-12`` gives
  +354.8 and +5.9 ps, and the final stage, which reads the parasitics for each corner,
  the same hold (+5.89 ps in ``final.rpt``). The repair's hold pass
  (``-hold_margin 6``) worked on that timing.

Every database meets hold at FF in its sign-off, so neither fault causes a miss, and the
README gives the sign-off's figures.
