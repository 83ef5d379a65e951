Release 1.3
===========

Release 1.3 places tied-off spare cells into the free sites of the release 1.2 database,
so that a later fix of the function can be made in metal and via layers alone. It changes
no function, and no existing cell, pin or wire. The two reset synchronizers go back to
their release 1.1 cells in the same stage. All timing and power rest on the SRAMs'
typical-only models and are estimates.

Trial on release 1.2
--------------------

The trial (``make spare-trial``, run ``sp-trial`` on the release 1.2 database of
``full-8``) places the groups and reads the router's pin access without routing. Fill,
decap and tap cells are taken as free except the taps. A site is taken by a cell, a tap,
a macro with its 2 um halo, a channel's placement blockage or a keep-out box. The core has
1,229,670 row sites outside macros, halos and channels, of which 390,666 are free. Of
those, 310,515 lie at least one site inside their gap (usable) and 48,756 fall inside the
keep-out. The grid is 12 by 8 cells of 15.7 by 15.5 um. The usable sites of each cell, in
thousands, from the north row down (``*`` marks a group, ``-`` a cell without rows)::

        c00   c01   c02   c03   c04   c05   c06   c07   c08   c09   c10   c11
  r7   *7.4   1.4     -     -     -     -     -     -     -     -   2.3  *8.7
  r6   *5.0   0.6   0.1     -   0.1   0.0   0.0   0.3     -   0.0   0.8  *4.4
  r5   *4.0  *3.9  *3.4  *2.0  *0.9  *1.3  *0.9  *1.1  *2.8  *3.6  *3.7  *5.1
  r4   *3.1  *4.3  *5.2  *4.2  *3.3  *3.1  *2.4  *2.0  *3.9  *4.8  *4.9  *6.3
  r3   *3.8  *7.0  *3.8  *4.0  *4.2  *4.1  *3.8  *2.8  *4.2  *4.3  *4.5  *7.6
  r2  *10.2  *4.7  *4.5  *4.0  *4.2  *3.2  *2.5  *2.4  *2.8  *1.4  *2.5  *4.6
  r1   *4.7  *5.1  *5.4  *4.2  *3.9  *3.6  *2.9  *5.1  *3.8  *1.6  *1.1   4.0
  r0  *12.5  *7.8  *5.2  *4.0  *4.5  *3.4  *3.1  *3.8  *3.6  *1.7   2.8     -

A cell holds a group when its rows cover at least half of it, which gives 73 groups. The
cells of rows 6 and 7 between the SRAM banks, and r0c10, r0c11 and r1c11 beside the
log and template RAMs, have too few rows. A group's point is the centroid of its cell's
rows. Its 14 cells (97 sites) go into the usable gaps nearest that point, within 6 um,
largest first, each gap holding one run grown from the site nearest the point. The
fullest cell (r5c04) still has 900 usable sites, nine times a group.

The keep-out comes from the release 1.2 timing (``timing_before``, both modes at every
corner):

* 7 nets within 5 ps of the slew limit, all at SS in func, the worst
  ``u_prepath/_00639_`` at 319.79 ps on ``u_prepath/_14095_/B1``;
* the 14 cells on the one setup path within 10 ps, to the lanes' root-gate enable
  ``u_clock_ctrl/u_gate_lanes/u_icg/ENA`` at +3.604 ps, with the 14 nets they drive.

Their wire shapes and cells, widened by 1 um, make 1,512 boxes where no spare may go.

After placement, the router's pin access (``pin_access``) gives every spare input its
preferred access point. Each one was tested for a V1 landing clear of the kept M1, M2 and
V1 shapes within 1 um of its group. All 2,117 inputs (29 in each group) have one, each
with exactly one preferred point, so no group had to be moved. The farthest placed cell
from the centroid of its nearest group is ``u_decision/wire6954`` at 39.4 um, in the
channel between banks 4 and 5. Outside the channels the farthest is 22.3 um.

The stage
---------

``make spare`` reads the release 1.2 database and works in this order:

1. ``flow/spare.tcl`` takes the keep-out boxes from ``keepout.tsv`` and the fill out,
   finds the free sites, the grid and the groups as in the trial, packs each group and
   places its cells where their own M1, V1 and M2 shapes clear the kept wires, puts their inputs on the group's tie net and runs the router's pin
   access. A group with an input that has no clear access point is packed again without
   that cell's sites, up to three rounds, and listed as moved. The five synchronizer
   cells that release 1.2 swapped (``stage1_q`` of both, the core synchronizer's
   ``stage2_q`` and both output inverters) go back to their release 1.1 masters in
   place. It writes the placed database, its DEF and the start records.
2. ``flow/spare_ties.tcl`` routes the tie nets in a scratch database read from that DEF,
   one detailed route a session, in rounds (next sections), with the kept shapes
   inside each tie net's guide also blocked as obstructions.
3. ``flow/spare_finish.tcl`` puts the groups that the rounds moved on their new sites,
   encodes the tie nets' wiring from the scratch DEFs, and checks that no kept net lost
   its wire, that every tie wire lies on M1 to M3 and at least 0.5 um from the keep-out,
   and that the last round left no marker. It then places fill and writes the change
   counts (``spare_edit.txt``), the spare map and the database, DEF and netlist.
4. ``scripts/spare_wires.py`` compares the connections and wiring of every kept net in
   the DEF with release 1.2's and fails on any difference, and
   ``scripts/spare_shorts.py`` fails on any tie wire or via that touches another net on
   M1 to M3.

Kept wires in the router
------------------------

Six runs of the stage on the release 1.2 database of ``full-8`` have not yet given a
database. Each one stopped on a check of the stage or was stopped, and each found a way
in which the router takes the wires of kept nets:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Routing as run
     - What happened
   * - ``sp-1``
     - pin access and tie connections under the incremental global router, which then
       routed the tie nets; detailed router limited to M2 and M3
     - stopped in the first pass of detailed routing at 5,605 violations
   * - ``sp-2``
     - as ``sp-1`` with the detailed router's layers left as routed
     - 28,000 violations on M1 to M7 after the first pass, stopped; the database saved
       ahead of detailed routing held 87,541 kept nets without a wire
   * - ``sp-3``
     - the global router's layer adjustments of the routed database, pin access still
       under it
     - stopped by the stage's own check: 87,879 kept nets lost their wires in global
       routing. Pin access marks every net as changed for the incremental router.
   * - ``sp-4``
     - pin access ahead of the global router, the tie nets connected only under it
     - stopped: the router gives no access point to a pin on no net, so 0 of 2,117
       spare inputs had one
   * - ``sp-5``
     - tie nets connected ahead of pin access, each tie's output reconnected under the
       global router so that it routes the tie nets
     - stopped by the stage's own check: the global router routed 37 kept nets again
       around the tie nets' congestion and took their wires
   * - ``sp-6``
     - no global routing; guides of its own for each tie net on M1 to M3 over its pins'
       box widened by one routing cell
     - no kept net lost a wire ahead of detailed routing. The detailed router left 520
       violations after its first pass (252 M2 shorts among them) and 288 after its
       second, then stopped in its third on DRT-1231, no access point on
       ``g_lane[4].u_lane/dither_q[6]$_DFF_P_/SI``, a kept flop's pin. It had taken up a
       kept net to repair the violations around a tie net.

``sp-6`` shows that the tie wires, confined to their groups on M1 to M3, run into kept
wires there, and that the detailed router's repair then reroutes kept nets, which the
``[frozen]`` layers and the rerouted-nets goal forbid. The router offers no way to hold a
regular net's wires: a ``FIXED`` wire type and ``dont_touch`` change nothing.

The stage now routes the tie nets in a scratch database instead, in three sessions:

1. ``flow/spare.tcl`` places the groups, connects their tie nets, runs pin access,
   swaps the synchronizers back and writes the placed database and its DEF, with the
   start records and the keep-out in ``spare_state.tcl``.
2. ``flow/spare_ties.tcl`` reads that DEF, turns the wire of every kept net into special
   wiring of the same shapes, gives each tie net its guides and routes. The tie nets are
   then the only regular nets, so the router can neither move nor route again a kept
   wire.
3. ``flow/spare_finish.tcl`` reads the placed database, encodes the tie nets' wiring from
   the scratch DEF into it, and runs the checks, fill and counts of the stage. It fails on
   any marker that the scratch router left.

Run ``sp-ties-1`` tried the second session alone on the DEF of ``sp-6``'s database ahead
of detailed routing. It held all 87,879 kept nets as special nets, and pin access then
covered only the tie nets' pins. The first pass of detailed routing took 3 minutes and
left 297 violations, which fell over the next passes to 73, 55, 41, 29, 22 and 24, at up
to 39 GB, and it was stopped in the eighth. Run ``sp-ties-2`` did the same with guides
two routing cells around the pins and eight passes, and gave 303, 71, 55, 41, 29, 22, 24
and 22, so the wider guides changed nothing. Its report (``spare_ties_drc.rpt``) holds::

  violation type        count
  Short (M2)               17
  Metal Spacing (M3)        1
  SpacingEndOfLine (M3)     1
  EolKeepOut (M3)           3

Every marker is between a tie net and a kept net, on 16 of the 73 groups: r0c09 (6),
r6c00 (2), and r0c06, r1c03, r1c07, r1c08, r1c09, r2c04, r2c07, r3c03, r3c10, r4c02,
r4c07, r5c05, r5c07 and r7c11 (1 each). The shorts are tie segments on an M2 track that a
kept wire holds between two spare pins. In r4c07, for example, the tie net runs from
x = 118.65 to 119.18 um on the track at y = 70.893 um across ``OAI22xp5_0`` and
``AOI22xp5_0``. The access points of those pins are clear, so the test of the trial
passes them, but the kept wire on the track between them leaves the router no way along
the row. The access points of the trial are therefore not enough to tell where a group
can be routed. These two runs also let the tie nets use M4, 64 um of it in ``sp-ties-2``,
because the router's layers were left as routed, which the plan's M1 to M3 forbids.

The third session's wiring import was tried on ``sp-6``'s database ahead of detailed
routing with ``sp-ties-2``'s DEF: it encoded all 73 tie nets, and the DEF written back
holds exactly the scratch router's wiring for each.

Each of these runs took about 12 minutes to the end of pin access (two passes of about
7 minutes over 91,590 instances) and about 20 minutes for each full pass of detailed
routing at 25 GB.

Routing the tie nets in rounds
------------------------------

The scratch session was then run as part of the stage, with the router held to M2 and M3
(``set_routing_layers``) and the keep-out blocked as routing obstructions. Each run below
is ``make spare`` on ``full-8``'s release 1.2 database, the placement of the first
session being the same in each unless stated.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Scratch routing as run
     - What happened
   * - ``sp-7``
     - every keep-out shape, on any layer, widened by 0.5 um and blocked on M1, M2 and
       M3; five passes; each group with a marker packed again as a whole on none of its
       sites, its point moved 4 um away from its markers, and routed again in the same
       session
     - 375, 125, 121, 49, 59 and 46 markers over the five passes, on 21 groups, 37 of
       them against kept wires and 9 against the keep-out. Packing again stopped: group
       r0c09 had no room for its SDFHx1 within 6 um.
   * - ``sp-8``
     - as ``sp-7``, with only the cells within 1 um of a marker packed again and the
       point moved 2 um
     - the second detailed route of the session gave 202, 100, 103 and 89 markers for 21
       nets, and then the router stopped on signal 11
   * - ``sp-9``
     - one detailed route a session; the tie nets routed without a marker held as
       special nets in the next round
     - 21, 12, 10 and 10 groups with markers in rounds 1 to 4, then stopped. In round 4,
       32 of 44 markers were tie wires across a keep-out blockage 1.02 um wide: a group
       with cells on both sides of a long keep-out wire cannot be joined on M2 and M3
       when that wire is blocked on all three layers.
   * - ``sp-10``
     - the first session uses a gap only where the line from the group's point to it
       crosses no keep-out box that blocks both M2 and M3
     - stopped in the first session: r3c07 had no room for its SDFHx1 within 6 um
   * - ``sp-11``
     - as ``sp-10``, each group packed within 6 um, or up to 12 um where that leaves no
       room
     - 19 groups with markers in round 1, only 4 of them against the keep-out; packing
       again stopped on r4c07, with no room within 12 um
   * - ``sp-12``
     - a keep-out wire blocked on its own layer only, a keep-out cell on all three; a
       group that fails a second time packed again as a whole around a point moved 2 um
       further from its markers for each failure; banned sites tried again before the
       stage gives up
     - 16, 6, 4, 1 and 0 groups with markers in rounds 1 to 5 (29, 15, 13, 1 and 0
       markers), none against the keep-out; 16 groups moved. The third session then
       stopped twice on ``dont_touch`` (destroying a spare, and disconnecting the tie
       net) and once on 2,044 spare supply pins that ``global_connect`` had left open,
       because a ``dont_touch`` instance refuses new connections.
   * - ``sp-13``
     - as ``sp-12``, ten passes in the rounds after the first
     - 16, 6, 4, 1, 1 and 0 groups with markers in rounds 1 to 6 (29, 9, 17, 2, 1 and 0
       markers), none against the keep-out; the same 16 groups moved as in ``sp-12``,
       r1c07 in two more rounds. The third session stopped on the same ``dont_touch``
       fault, because the stage runs copies of the scripts taken at its start. It was
       run again, with the Makefile's commands, once the fix was in, and the wire
       comparison passed. This is the release 1.3 database of this record.

In ``sp-13`` the first session took 7 minutes (one pass of pin access, since every spare
input had a clear access point), the six rounds of the scratch router 26 minutes (10, 7,
6, 2, 1 and 0.5 minutes) at up to 21 GB, and the third session about a minute. The
groups moved are listed in ``spare.rpt`` with each round's reason. Six of them were
packed again as a whole around a moved point, and r1c07's point ended 13.1 um from its
grid point after four moves, with the largest distance from a placed cell to a complete
group still within the grid's bound (check below). Every group but r5c07 was packed within
6 um of its point; r5c07 needed 10 um in round 1 and 8 um in round 3.

A keep-out wire is blocked on its own layer only because that is where a tie wire would
run beside it. On the next layer a tie wire can only cross it in its own preferred
direction, which adds the capacitance of one overlap of 18 by 18 nm, far below the
0.03 fF of a 0.6 um parallel run on the next track that would fail the slew limit. The
stage's own check of the tie wires follows the same rule.

Sign-off of ``sp-13``
---------------------

Run ``so-sp-1`` (``signoff run signoff/dbd_spare.toml`` on ``sp-13``'s database) ended in
SIGNOFF FAIL, with 25 checks passed and ``frozen``, ``routing``, ``drc`` and ``lvs``
failed::

  FAIL  frozen       18 of 20 items passed
        fail logic: 73 changes: spare_r0c00_SDFHx1_0 (added), ...
        fail clock_tree: 73 changes: spare_r0c00_SDFHx1_0 (added), ...
  FAIL  lvs          6 of 7 items passed
        fail shorts: 99 shorts: ..., g_lane[5].u_lane/_3267_ to tie_r5c08, ...
  FAIL  drc          3 of 5 items passed
        fail rule/M2.S.6: 5 of 'Min. corner-to-corner spacing between two M2 : 20nm'
        fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm'
  FAIL  routing      3 of 10 items passed
        fail rules/Short/M2: 194 ..., beat_dither[10] and inst:spare_r4c00_SDFHx1_0, ...

``goals`` passed (1,022 cells added, 73 nets rerouted, 5 resized, none removed or moved),
as did ``slack`` (setup +3.602 ps, hold +7.485 ps), ``electrical``, ``equiv``, ``ir``,
``power`` and the rest. The failures have three causes:

* ``logic`` and ``clock_tree`` print each of the 73 spare flops as an added register,
  as DR-30 expected. ``[frozen]`` now has ``except = ["spare_*_SDFHx1_*"]``, which
  matches those flops and no tie net.
* 100 of the 194 M2 shorts, and the 39 end-of-line markers at SDFHx1 spares, are kept
  M2 wires across the SDFHx1's own M2 and V1 shapes. Of the mix only SDFHx1 has shapes
  above M1. The scratch router checks routed shapes against fixed ones, and both the
  kept wires (special nets) and the spare's shapes are fixed, so nothing checked them.
  The stage now places a cell only where its M1, V1 and M2 shapes keep 0.04 um from
  every kept shape on the same layer, in both the first session and the rounds.
* The other 94 M2 shorts, the LVS shorts and most corner-spacing markers are tie nets
  against kept wires: 62 via pads of tie nets sit on kept M2 wires, and the scratch
  router left no marker for them. Every kept shape on M1 to M3 inside a tie net's guide
  is now also an obstruction in the scratch database, which the router honours.

``scripts/spare_shorts.py`` now checks every tie net's wire and via against every other
net's wiring on M1 to M3 in the stage's DEF, after the wire comparison. On ``sp-13``'s
DEF it fails with 54 overlaps (``spare shorts: 73 tie nets against every other net on
M1 to M3, 54 overlaps: FAIL``), and its self-test, a kept M2 segment copied into a tie
net, fails too. It does not look at the spares' own shapes, which the sign-off's
``routing`` and ``lvs`` checks cover.

Runs after the sign-off
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Stage as run
     - What happened
   * - ``sp-14``
     - as ``sp-13``, with every kept shape on M1 to M3 inside a tie net's guide also an
       obstruction (223,890 of them)
     - round 1 gave 756, 175, 129, 100 and 100 markers over its first passes, against
       375, 125, 121, 49 and 59 without the obstructions, and the fifth pass grew to
       41 GB and was killed for memory, with ``sp-17`` and a diagnostic session beside it
   * - ``sp-15``
     - the first session places a cell only where its M1, V1 and M2 shapes keep 0.04 um
       from every kept shape
     - stopped in the first session: r0c03 had no room for its SDFHx1 within 12 um
   * - ``sp-16``
     - as ``sp-15``, with 0.018 um across a layer's direction and 0.04 um along it
     - the same stop at r0c03. The kept via shapes were taken as the via's whole box on
       each layer, which is wider than its M2 pad.
   * - ``sp-17``
     - via shapes by layer, an empty gap tried at every site for a clear start, and up
       to 16 um of reach
     - stopped in the first session: r1c02 had no room for its SDFHx1 within 16 um
       (r0c06 and r0c09 needed 12 um)

A diagnostic session on the release 1.2 database counted, within 16 um of r1c02's point,
85 free gaps long enough for an SDFHx1 with a free site to either side, 583 positions in
them, and only 5 where the SDFHx1's M2 and V1 shapes clear the kept wires. The SDFHx1
has M2 shapes on five of the six M2 tracks of its row over most of its 1.35 um width,
and the router has run kept M2 wires over nearly every free gap. Every flop of the kit
has M2 and V1 shapes (DFFHQNx1, SDFHx2, SDFLx1 and ICGx1 among them), so a scan flop
of the mix in each 16 um grid cell cannot be placed in free sites without touching kept
M2 wires. This is a fault of the plan, not of the stage, and it needs a decision on the
mix or on the flop's reach before the stage can give a database that the sign-off
passes. ``make spare`` as committed stops with that message.

The flop's reach
----------------

We changed the plan for the flop rather than its master (design review, DR-31). A group
is packed whole within 16 um where it fits. Where it does not, its other 13 cells are
packed within 16 um and the flop alone within 16, 20 or 24 um of the point, still on the
group's tie net. A diagnostic session on the release 1.2 database counted, for each point,
the positions where the SDFHx1 clears the kept shapes with a free site to either side:
the nearest is 19.6 um from r5c08's point, 3 points have none within 16 um and 14 none
within 12 um. The first routing round now stops after its guide-tile pass, before the
stubborn-tile pass that grew past 40 GB in ``sp-14``.

Run ``sp-18`` built a database with this rule. Five groups took the flop path. Round 1
had 664,164 obstructions and peaked at 32.3 GB, with 1,083, 214, 152, 76 and 76 markers
over its passes, and 14, 3 and 0 groups had markers in three rounds. The stage took
1,879 s, and ``spare_wires.py`` and ``spare_shorts.py`` passed. Its sign-off (``so-sp-3``)
failed ``routing`` alone, apart from ``record``, which had no row because the run was
made without ``--record``::

  FAIL  routing      4 of 5 items passed, 1026 s
        fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt:
        g_lane[2].u_lane/_0752_ and inst:spare_r5c03_SDFHx1_0 at 56.367 78.471 um, ...

Each of the four is a kept wire on the next M2 track that ends within 20 nm of the end
of one of the flop's M2 shapes. ``lvs``, ``drc``, ``frozen`` (21 items), ``goals`` and
``slack`` (setup +3.591 ps, hold +7.473 ps) passed. A cell now also fails its place when
a kept M2 wire on the next track ends within 20 nm of one of its shapes' ends. A
diagnostic session on ``sp-18``'s database, with the wires of the net that each marker
names, found all four flops flagged by the new rule and none by the rule before it.

The change was reviewed (design review, DR-32 to DR-35), and the findings went into the
next run: every cell's centre within its reach by distance, gaps ranked by distance, the
tie wires of this and earlier rounds kept clear of cells packed again, the spare check's
distance to the nearest spare of each master with the flop held to 30.63 um, and each
flop's place and slack in ``spare.rpt``.

Sign-off of ``sp-19``
---------------------

Run ``sp-19`` is ``make spare`` at commit b3e1566 on ``full-8``'s release 1.2 database.
Six groups have the flop alone farther out (r1c02, r1c03, r1c06 and r5c07 within 24 um,
r2c09 and r5c08 within 20 um). The tie nets were clean after three rounds:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - Tie nets routed
     - Obstructions
     - Groups with markers
   * - 1
     - 73
     - 626,669
     - 12 (915, 188, 147, 69 and 69 markers over five passes)
   * - 2
     - 12
     - 93,558
     - 3 (r2c07, r4c02, r6c00)
   * - 3
     - 3
     - 18,978
     - 0

Twelve groups are listed as moved. The stage took 1,838 s, and the router peaked at
31.7 GB. ``spare_wires.py`` found 0 differences over the 87,883 kept nets and
``spare_shorts.py`` 0 overlaps. The sign-off (``so-sp-4``, ``signoff run
signoff/dbd_spare.toml --record``) passed::

  PASS  frozen       21 of 21 items passed, 323 s
  PASS  lvs          7 of 7 items passed, 414 s
  PASS  routing      5 of 5 items passed, 633 s
  PASS  goals        11 of 11 items passed, 0 s
  SIGNOFF PASS dbd_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +3.588 ps, hold +7.480 ps, power 49.425 mW, 514,260 um of wire.
``spare.rpt`` against release 1.2:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3 (``sp-19``)
   * - Setup at SS, func
     - +3.604 ps
     - +3.588 ps
   * - Hold at FF, func and shift
     - +7.468 ps
     - +7.480 ps
   * - Worst slew at SS
     - 319.79 ps
     - 319.79 ps
   * - Shift setup at SS (reset path)
     - +609.041 ps
     - +612.157 ps
   * - Standard-cell leakage at SS, TT, FF
     - 418.432, 40.108, 23.760 uW
     - 420.125, 40.235, 23.842 uW (the spares' own 1.581, 0.115, 0.075 uW)
   * - Idle standard-cell power at TT
     - 0.2849 mW
     - 0.2852 mW (1.33% of 21.389 mW)
   * - clk_core skew, insertion, clk_reg
     - 74.0, 337.3, 11.6 ps
     - 74.0, 337.3, 11.6 ps, 73 constant clock pins set apart
   * - Farthest spare flop from its group's centroid
     -
     - 20.54 um (r5c07)

The setup path is still the lanes' root-gate enable. The worst shift path is the
max-delay path of ``rst_core_n`` into ``u_rst_core_sync/stage1_q``, which is back on
``DFFHQNx1_ASAP7_75t_L``, and its slack rises by 3.1 ps.

Checks on the ``sp-19`` database
--------------------------------

Every project check passed on it (run ``checks-sp-19``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - spares
     - PASS: 73 complete groups (1,022 cells), 2,117 inputs on their own tie net, 949
       outputs open. Open rows 21.91 um to a complete group against 22.63 um, channels
       37.75 um against 45.16 um, and 25.36 um to a spare flop against 30.63 um. The
       nearest spare of each combinational master is at most 22.27 um away (AOI22xp5).
   * - banned cells
     - PASS, 0
   * - change share against release 1.2
     - PASS, 0 of 86,981, with the 1,022 spares and 5 synchronizer cells apart (1,027,
       1.18%, counted in)
   * - scan shift
     - PASS, 16 of 16 chains
   * - four-state reset
     - PASS on both netlists
   * - clock skew
     - PASS, 74.0 ps, insertion 337.3 ps, clk_reg 11.6 ps, 73 constant clock pins, all
       on spare flops
   * - idle power
     - PASS, 0.2852 mW, 1.33%
   * - gating share
     - PASS, 9,618 of 9,639 (99.78%)
   * - SLVT share
     - PASS, 323 of 86,981 (0.37%)
   * - floorplan
     - PASS, every item
   * - leakage against release 1.2
     - PASS, the rise equal to the spares' own and the synchronizers' swap back

``make spare-selftest`` passed on the same database. Its new fault, every spare flop but
one removed, fails ``distance to a spare flop, open rows``, and the two faults before it
fail their own items as they did.

Checks on the trial database
----------------------------

The project checks were run on the database that ``sp-trial`` wrote (spares placed and
tied, tie nets not routed, no fill), as run ``checks-trial-1``, and on the release 1.2
database, where each gave the same verdict and figures as before apart from the new
lines for spares. On the trial database:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - spares (``scripts/spare_check.py``)
     - PASS: 73 of 73 groups with exactly the mix (1,022 cells), 73 tie nets each driven
       by its own tie alone, 2,117 inputs on their own tie net, 949 outputs open. The
       farthest cell of the open rows is 22.29 um from a group against 22.63 um (the
       diagonal of the 16 um grid), and the farthest of the 1,344 cells in the channels
       between the SRAM pairs 39.21 um against 45.16 um (the channel's 29.16 um depth and
       one grid pitch).
   * - banned cells
     - PASS, 0
   * - change share against release 1.2
     - PASS, 0 of 86,981, with the 1,022 spare and tie cells and the 5 synchronizer cells
       listed apart; counted in, they would be 1,027 (1.18%)
   * - scan shift
     - PASS, 16 of 16 chains, the 73 spare flops on no chain
   * - four-state reset
     - PASS on both netlists; 73 spare-driven nets, none reaching a functional pin
   * - gating share
     - PASS, 9,618 of 9,639 (99.78%), the 73 spare flops listed apart
   * - SLVT share
     - PASS, 323 of 86,981 (0.37%), the 1,022 RVT spares listed apart
   * - floorplan
     - PASS, 20 items, among them the spare flops on no chain
   * - leakage against release 1.2
     - PASS: the rise equals the spares' own leakage and the synchronizers' swap back,
       1.693 uW at SS (1.581 and 0.112), 0.127 uW at TT and 0.082 uW at FF
   * - idle power
     - PASS, 1.33%, as in release 1.2

These figures rest on a database without tie wires and fill, so they must be taken again
on the routed one.

Each new check was seen to fail once on a planted fault:

* ``scripts/spare_check.py --selftest``: a group without one NAND2xp5 fails the group
  mix, and a spare flop's ``SE`` left open fails the inputs on their tie net.
* ``scripts/spare_wires.py --selftest``: one wire point of release 1.2's DEF moved by one
  track fails as ``net _00_ changed its wiring``.
* ``scripts/leakage_stage.py --selftest`` (run on release 1.2 with its own extraction):
  a functional flop with its clock held at 0 stops the timing session with
  ``constant clock pin on a register that is not a spare flop:
  u_ingest/beat_valid$_DFF_P_/CLK``.
* ``scripts/clock_skew.tcl`` with ``DBD_SELFTEST=tied`` (frozen database): a flop's
  clock tied low through its own TIELOx1 fails as ``clock pin ... at 0 is not on a spare
  flop``.

The SLVT share's own self-test cannot plant 30% SLVT in release 1.2 and later, which have
too few LVT cells; it fails so on release 1.2 as it did before, and the Makefile runs it
on the frozen database only.

One ``make signoff`` from a clean checkout
------------------------------------------

Run ``full-9`` is ``make signoff`` in a clean checkout of 6598cb4, with its build folder
kept for later steps. Its first step built the frozen database, byte for byte that of
``full-8`` (as were ``5_route.odb`` and ``5_2_route_repair.odb``), in 3 h 2 min. Its
sign-off gave SIGNOFF PASS (setup +22.5 ps, hold +5.9 ps), and reset four-state, clock
skew, gating share, SLVT share and scan shift passed before the step was ended with the
session, during the kit-update ECO stage. The next steps resume the same build folder at
the same commit.

Not done
--------

* ``make views-spare`` ran on the ``sp-19`` database (run ``views-sp-1``). The
  five-database ``make signoff`` from a clean checkout (``full-9``) has finished its first
  step only, and ``make release`` has not run with the release 1.3 stage.
* The runs before ``sp-19`` are kept above as they were. ``sp-13``'s database failed
  ``routing``, ``drc`` and ``lvs`` on its shorts (``so-sp-1``), and ``sp-18``'s
  ``routing`` on four corner-spacing markers (``so-sp-3``).
* The tie nets' memory (31.7 GB in ``sp-19``) is above the plan's 29 GB. The stage runs
  alone in ``make signoff``, after the release 1.2 sign-off.
