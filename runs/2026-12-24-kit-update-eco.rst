Kit-update ECO on the frozen database
=====================================

The kit update is applied by ``scripts/kit_update.py`` and the frozen database of run
``full-3b`` is re-closed by ``flow/eco.tcl`` (``make eco``). Run ``eco-2`` used the
resizer for every repair and missed setup and slew after routing. Run ``eco-3`` mends
setup by VT swaps and sizing that keep the extracted wires, and buffers the slow scan
enable loads by cluster. All timing rests on the SRAMs' typical-only models and is an
estimate.

Kit update
----------

The script's own lines (``kit_update.log``)::

  capacitance scale 1.12 on M1 to M7, resistance unchanged
    layer M2     1.84542E-01 -> 2.06687E-01
    ...
    layer M7     1.47030E-01 -> 1.64674E-01
    wire -signal 1.73323E-01 -> 1.94122E-01
    wire -clock  1.44549E-01 -> 1.61895E-01
  M1: OVER 1, UNDER 9, DIAGUNDER 9 tables, 160 rows, 185 capacitances scaled
    ...
  M7: OVER 7, UNDER 3, DIAGUNDER 3, OVERUNDER 18 tables, 278 rows, 496 capacitances scaled
    xp33               90 cells,   90 listed under this rule
    slvt_icg           10 cells,   10 listed under this rule
    slvt_aoi_oai_3     20 cells,    3 listed under this rule
    total 103 banned cells (a cell that two rules ban is listed under the first)
  KIT UPDATE PASS

The frozen database holds no banned instance. The flow keeps every ``xp`` and ``x1p``
drive and every R and SLVT clock gate off limits from synthesis on, and that covers the
three rules. The ECO therefore had no cell to replace, and its work is the added wire
capacitance alone.

The frozen database under the updated RC
----------------------------------------

Extracted with the updated rules (``eco_frozen.rpt``), ``full-3b`` lost 43 ps of setup
at SS. The worst endpoint was ``u_prepath/win[715]`` at -20.9 ps (TNS -147.8 ps), and 14
pins were over the 320 ps slew bar, 10 of them scan enable pins of clock gates at the
east end of the net ``net600``. Hold at FF stayed at +6.3 ps. The clock tree grew by
10 ps, to 337.3 ps of insertion with 74.3 ps of skew, and the ``clk_reg`` mean came 11.6
ps ahead of ``clk_core``'s.

Run ``eco-2``: resizer repairs
------------------------------

The first form of the stage ran ``repair_design`` and ``repair_timing`` on the extracted
parasitics, with placement estimates on the nets that they changed. It changed 37 cells,
routed 164 nets again and routed clean at the first attempt (3,690 s for the stage). Its
own report after extraction::

  figure                           frozen        eco
  setup slack SS (ps)               -20.9       -6.7
  hold slack FF (ps)                  6.3        6.3
  setup TNS (ps)                   -147.8       -6.7
  clk_core insertion SS (ps)        337.3      337.3
  max slew violations                14.0       10.0

The resizer had split ``net529``, the ingest's ``beat_valid`` broadcast to the eight
lanes, and the placement estimate of one half gave 4.0 fF where extraction gave 9.4 fF.
The enable of the lanes' root clock gate (``u_clock_ctrl/u_gate_lanes/u_icg/ENA``) was
+37.6 ps on the estimates and -6.7 ps after routing. ``repair_design`` found 3 slew
violations and left the 10 on ``net600``: its wire model of the 54-load net gave 49.9 fF
against 47.8 fF extracted, but not the slew that the routed wire's resistance adds at
the far loads (345 ps at ``u_mem_port/_806_/SE``).

Run ``eco-3``: VT swaps, sizing and clustered buffers
-----------------------------------------------------

``flow/eco_repair.tcl`` holds the new steps, which ``flow/eco.tcl`` runs ahead of the
resizer:

* The cells on every path under 0, 3, 6 and 9 ps go to SLVT, round by round. The L, R
  and SL flavours share outline and pins (checked on all 424 pairs), so a swap keeps the
  wires and their extracted parasitics, and the slack before routing holds after it.
  Cells with less than 15 ps of hold slack, clock cells and banned targets are left out.
* On the paths that are SLVT already, each driver is tried at the larger drives of its
  own function, and the one that gives the endpoint the most slack is kept.
* On a net with a load over 320 ps, the loads over 290 ps and those within 15 um of them
  go behind ``BUFx12f_ASAP7_75t_L`` buffers, one for each cluster of loads within 15 um
  of each other.
* The resizer's ``repair_timing -setup`` runs only if setup is still under +5 ps.
* A cell that only changed its VT stays locked in legalization, and its nets keep their
  wires.

Before detailed routing, on extracted parasitics and estimates for the changed nets::

  eco: 59 endpoints under 0 ps, 151 cells to SLVT
  eco: 5 endpoints under 3 ps, 20 cells to SLVT
  eco: 2 endpoints under 6 ps, 5 cells to SLVT
  eco: 7 endpoints under 9 ps, 50 cells to SLVT
  eco: u_prepath/_14033_ INVx1_ASAP7_75t_SL to INVx4_ASAP7_75t_SL, endpoint slack 42.8 ps
  eco: g_lane\[3\].u_lane/_7874_ INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, endpoint slack 6.4 ps
  eco: u_ingest/_1152_ INVx6_ASAP7_75t_SL to INVx8_ASAP7_75t_SL, endpoint slack 7.0 ps
  eco: 226 cells to SLVT, 3 sized up, worst setup slack 7.0 ps
  eco: net600, 23 loads over 290 ps, 11 behind eco_slew_0 at 132.3 8.7
  eco: net600, 23 loads over 290 ps, 10 behind eco_slew_1 at 107.0 40.7
  eco: net600, 23 loads over 290 ps, 1 behind eco_slew_2 at 90.8 56.0
  eco: net600, 23 loads over 290 ps, 6 behind eco_slew_3 at 104.2 15.9
  eco: after legalization, added 7, removed 0, resized 229, moved 0, total 236 (0.27% of 86965)
  eco: 33 nets lose their wires, 24 of them on neighbouring cells

These lines come from a session of the stage that stopped before detailed routing, on
the frozen database of ``full-3b``.

Run ``eco-3`` then ran in full inside ``make signoff`` from a clean checkout (run
``full-4``, whose frozen database is byte-identical to ``full-3b``). The router reached 0
markers at the first attempt, and the stage took 3,956 s. Its report after
extraction::

  figure                           frozen        eco
  setup slack SS (ps)               -20.9        3.1
  setup slack FF (ps)               347.2      347.5
  hold slack FF (ps)                  6.3        6.3
  hold slack SS (ps)                 14.6       14.5
  setup TNS (ps)                   -147.8        0.0
  hold TNS (ps)                       0.0        0.0
  clk_core insertion SS (ps)        337.3      337.3
  clk_core skew SS (ps)              74.3       74.1
  clk_core mean SS (ps)             293.5      293.5
  clk_reg mean SS (ps)              281.9      281.9
  max slew violations                14.0        0.0
  max cap violations                  0.0        0.0

  changes beyond the banned cells: added 7, removed 0, resized 229, moved 0, total 236 (0.27% of 86965)
  nets rerouted 33, detailed-route markers 0

Setup came out 3.9 ps under its estimate of +7.0 ps, on the three resized drivers'
rerouted nets. The report's line ``banned cells swapped 0, decomposed 4 into 0
eco_banned_ cells`` is wrong: the count of slow-load buffers overwrote the count of
decomposed cells in ``flow/eco.tcl``. No banned cell was decomposed, as the check below
shows. The line is left as it is, because a fix would change the stage that made these
figures.

Sign-off and checks
-------------------

.. list-table:: Frozen database and ECO database under the updated RC
   :header-rows: 1

   * - Figure
     - Frozen, updated RC (``eco-3`` report)
     - ECO (``so-eco-1`` and own checks)
   * - setup slack at SS
     - -20.9 ps
     - +3.1 ps
   * - hold slack at FF
     - +6.3 ps
     - +6.4 ps (shift), +6.5 ps (func)
   * - ``clk_core`` insertion, skew at SS
     - 337.3 ps, 74.3 ps
     - 337.3 ps, 74.1 ps
   * - ``clk_reg`` mean against ``clk_core``'s
     - 11.6 ps ahead
     - 11.6 ps ahead
   * - worst pin slew at SS
     - 345.1 ps (14 pins over 320 ps)
     - 315.4 ps
   * - banned instances, per rule
     - 0, 0, 0
     - 0, 0, 0
   * - cells changed
     -
     - 236 of 86,965 (0.27%) by ``scripts/change_share.py``, 237 by the command's
       ``[frozen]`` count
   * - SLVT share
     - 0.70%
     - 0.96%
   * - idle power, gating share
     - 1.77%, 99.78%
     - 1.77%, 99.78%

``signoff run signoff/dbd_eco.toml`` in ``make signoff`` (run ``so-eco-1``) passed 29
checks and failed ``record`` alone, because ``runs/signoff.csv`` had no row for
``dbd_eco`` yet. Run ``so-eco-2`` recorded it (``--record``), and run ``rel-eco-1``
(``--release``) passed. Every project check passed on the ECO database: banned
instances 0, change share 0.27%, scan shift 16 of 16 chains, reset four-state clean,
clock skew, idle power, gating share, SLVT share and the floorplan.

The floorplan check judges the macros by its own rules (bank pairs, halos, orientation),
not against the frozen placement. The ten macro lines of ``6_eco.def`` were compared with
those of ``6_final.def`` by ``diff`` and are identical, and the command's ``[frozen]``
check kept the pins, their order and the outline.

Fast-corner figures of the stage
--------------------------------

``flow/eco.tcl`` times SS and FF in one session and reads each extraction once with a
plain ``read_spef``, the frozen database's for the repairs and the new database's for the
report. The sign-off times each corner in a session of its own. On the kit-update ECO
database of ``full-8``, the stage's report (``eco-7``) and the sign-off (``so-eco-8``)
give, in ps::

  figure at FF     eco.rpt (func)   sign-off func   sign-off shift
  hold slack                  6.3           6.525            6.438
  setup slack               347.5         335.701          795.658

A scratch session on the same database, whose extraction equals ``6_eco.spef`` apart from
its date, gave the report's fast-corner figures from a single read and the sign-off's from
a read for each corner (run ``clock-fix-1``, release 1.2 record). The release 1.1
record's timing had the same fault. The stage's hold guard for the VT swaps and the
frozen column's +6.3 ps at FF under the updated RC rest on the same timing, and no
sign-off was run on the frozen database under the updated RC. The stage makes the
released kit-update ECO database, so it is left as it is, and the figures of the README
are the sign-off's.
