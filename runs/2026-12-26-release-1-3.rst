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

``make spare`` (``flow/spare.tcl``) reads the release 1.2 database and works in this
order:

1. The keep-out boxes from ``keepout.tsv``, and fill taken out.
2. The free sites, the grid and the groups as in the trial, each group packed and its
   cells placed, their inputs put on the group's tie net, and the router's pin access
   run. A group with an input that has no clear access point is packed again without
   that cell's sites, up to three rounds, and listed as moved.
3. The five synchronizer cells that release 1.2 swapped (``stage1_q`` of both, the
   core synchronizer's ``stage2_q`` and both output inverters) back to their release
   1.1 masters in place.
4. Guides of their own for the tie nets, detailed routing, and checks that no kept net
   lost its wire, that every tie wire lies on M1 to M3 and at least 0.5 um from the
   keep-out, and that the router left no marker.
5. Fill, the change counts (``spare_edit.txt``), the spare map and the database, DEF and
   netlist. ``scripts/spare_wires.py`` then compares the connections and wiring of every
   kept net in the DEF with release 1.2's and fails on any difference.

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
the row. Those 16 groups must go where the M2 tracks over their runs are free of kept
wires, and the trial's test must look at the tracks between a run's pins as well as at
the access points.

The third session's wiring import was tried on ``sp-6``'s database ahead of detailed
routing with ``sp-ties-2``'s DEF: it encoded all 73 tie nets, and the DEF written back
holds exactly the scratch router's wiring for each. The first and third sessions have
not yet run as a stage.

Each of these runs took about 12 minutes to the end of pin access (two passes of about
7 minutes over 91,590 instances) and about 20 minutes for each full pass of detailed
routing at 25 GB.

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

Not done
--------

* The release 1.3 database has not been built, so ``signoff/dbd_spare.toml``, the project
  checks on the routed database, ``make views-spare``, ``spare.rpt`` and the before and
  after figures of timing, leakage, power and clock are not run. ``signoff/pending``
  holds the row.
* ``make signoff`` now builds five databases in order, and ``make release`` runs five
  configurations, but neither has been run with the release 1.3 stage.
* The stage does not yet move a group on its own where the scratch router leaves a
  marker on its tie net, and ``flow/spare_moves.tsv`` lists no move yet. The 16 groups
  of ``sp-ties-2`` are the ones to move.
