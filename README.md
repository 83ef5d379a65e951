# Wicklow-DBD

Wicklow-DBD is the secure-ranging attack detector `dbd` of an IEEE 802.15.4z HRP UWB
ranging transceiver. For every 64-chip sub-block it takes the channel impulse response of
two antenna chains (256 complex taps each, eight taps a cycle), keeps per-tap statistics
in eight 64x64 banks, searches for energy and sidelobe patterns ahead of the first path,
and emits a 32-bit verdict, with a segment verdict after each STS segment. It is one flat
block in ASAP7 at 1.0625 GHz (941 ps) with ten SRAM macros and an AXI4-Lite register port.

![Routed layout](runs/route.png)

Each release is a database of its own, made from the one before it by a scripted stage
under the updated kit from the kit-update ECO on.

| Release | Database | Change | State |
|---|---|---|---|
| 1.0 | frozen, `build/dbd/6_final.odb` | | signed off at commit ba6fcc9 |
| 1.0 | kit-update ECO, `build/dbd_eco/6_eco.odb` | banned cells replaced, timing closed under the updated RC (integration notes, Kit update and ECO database) | signed off at commit ba6fcc9 |
| 1.1 | `build/dbd_failsafe/6_failsafe.odb` | every verdict of an untrusted segment reports an attack (specification, Release 1.1) | signed off at commit ba6fcc9 |
| 1.2 | `build/dbd_leakage/6_leakage.odb` | cells swapped in place to a higher threshold for standby leakage, with no change of function, place or wire (specification, Release 1.2) | signed off at commit ba6fcc9 |
| 1.3 | `build/dbd_spare/6_spare.odb` | tied-off spare cells as the base for metal-only fixes (integration notes, Release 1.3 and metal-only fixes) | SIGNOFF PASS at commits b3e1566 and b217529, every project check passed at b3e1566; not yet from one `make signoff` of every database, and `make release` not run |
| 1.4 | `build/dbd_rotation/6_rotation.odb` | every sub-block's template kept inside its own rotation when `ROT_LEN_M1` is lowered during a segment (specification, Release 1.4) | not laid out and not signed off |

Release 1.4 is not laid out or signed off, so every database that exists still carries
the rotation fault. The last finished layout is the release 1.3 database made at commit
b217529 (run `sp-20`). `signoff/pending` holds the one open item, `rotation-stage`. The
RTL and the outline are frozen: die 192.942 x 128.520 um (24,797 um2), core 188.622 x
124.200 um.

## How the figures are made

The released figures are made by `make signoff` on 8 threads. The detailed router gives
another database on another thread count, so 8 is the Makefile's default and `make
signoff` stops on any other. Detailed routing peaks at about 30 GB resident and a
sign-off run at about 24 GB, so two routing builds do not fit beside each other on a
47 GB machine. On the 15-core machine of run `full-8` the frozen stages take about 3 h
15 min, the kit-update ECO about 1 h, the release 1.1 stage about 55 min, the release 1.2
stage about 50 min with some 20 min more for its figures, and the release 1.3 stage about
30 min. On a 2.0 GHz machine of the same size every stage takes about twice as long
(run `full-10`).

Releases 1.0 to 1.2 are signed off at commit ba6fcc9. There `make signoff` in a clean
checkout with `build/` empty (run `full-8`) gave SIGNOFF PASS on `signoff/dbd.toml`
(`so-12`, 29 checks), `signoff/dbd_eco.toml` (`so-eco-8`), `signoff/dbd_failsafe.toml`
(`so-fs-4`) and `signoff/dbd_leakage.toml` (`so-lk-2`, 30 checks each), every project
check passed on all four databases, and `make release` passed on the four configurations
(`rel-4`, `rel-eco-4`, `rel-fs-3` and `rel-lk-2`). The later rebuild `full-10` gave the
frozen, kit-update ECO and release 1.1 databases byte for byte, and release 1.2 with the
same report line for line.

## Targets and results

Every figure below is from run `full-8` at commit ba6fcc9: the frozen database from
`so-12` and its checks, the kit-update ECO from `eco-7` and `so-eco-8` under the updated
RC, release 1.1 from `fs-4` and `so-fs-4`, and release 1.2 from `lk-3`, `so-lk-2` and its
checks. Release 1.3's figures are from `sp-19` at commit b3e1566 on `full-8`'s release
1.2 database, its sign-off `so-sp-4` and its checks (`checks-sp-19`). The `clk_reg`
window is from run `full-10`. Release 1.2's leakage is the standard cells' at each corner from the libraries' state-dependent leakage (`scripts/leakage.py`), without
the SRAMs. All timing and power rest on the SRAMs' typical-only models and are
estimates.

| Target | Requirement | Frozen database | Kit-update ECO | Release 1.1 | Release 1.2 | Release 1.3 |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 941 ps (frozen aim +20 ps for the kit update) | worst slack +22.5 ps | +3.1 ps (-20.9 ps before the ECO) | +3.0 ps (+3.1 ps before the edit) | +3.6 ps (+3.0 ps before the swaps) | +3.6 ps (+3.588, +3.604 before the spares) |
| Hold at SS, TT and FF | no miss | +5.9 ps in func and shift (FF) | +6.4 ps in shift, +6.5 ps in func (FF) | +6.4 ps in shift, +6.5 ps in func (FF) | +7.5 ps in func and shift (FF) | +7.5 ps in func and shift (FF) |
| Verdict latency | at most 136 cycles | 101 cycles (bench, all runs) | same RTL | 101 cycles (patched bench) | same RTL as release 1.1 | same RTL as release 1.1 |
| Verdict interval, sustained | 136 cycles | 136 cycles, every interval | same RTL | 136 cycles | same RTL as release 1.1 | same RTL as release 1.1 |
| Placed cells | about 50,000 (estimate) | 86,965 (77,425 synthesized, planned about 78,000 at CORR_LANES 7) | 86,972 (7 buffers added, 226 cells to SLVT, 3 larger drives) | 86,981 (14 added, 5 removed) | 86,981 (69,021 swapped in place, 0 added, removed or moved) | 88,003 (1,022 spare and tie cells added, 5 synchronizer cells back to release 1.1, 0 removed or moved) |
| Outline | 1.5:1 at 53% | 192.942 x 128.520 um die, 52.79% starting utilization, frozen | kept | kept | kept | kept |
| Core clock skew | at most 80 ps | 71.2 ps over every flop and SRAM clock pin | 74.1 ps | 74.0 ps | 74.0 ps | 74.0 ps, 73 constant spare clock pins set apart |
| Core insertion delay | at most 350 ps (frozen aim 330) | 327.3 ps | 337.3 ps | 337.3 ps | 337.3 ps | 337.3 ps |
| clk_reg against clk_core | mean within 20 ps | 6.8 ps ahead | 11.6 ps ahead | 11.6 ps ahead | 11.6 ps ahead | 11.6 ps ahead |
| clk_reg arrival window at the ports | kept by the chip (integration notes) | at most 10.3 ps after clk_core, 13.2 ps before (`full-10`) | 12.2 ps after, 12.1 ps before (`full-10`) | 12.2 ps after, 12.1 ps before (`full-10`) | 20.6 ps after, 24.2 ps before (`full-10`) | 20.6 ps after, 24.2 ps before (`cw-2` on `full-10`) |
| Clock-pin slew at TT | 60 ps | 48.5 ps | 50.6 ps | 50.6 ps | 49.7 ps | 49.8 ps |
| Slew, all pins | 320 ps | 319.3 ps at SS | 315.4 ps at SS | 315.4 ps at SS | 319.8 ps at SS | 319.8 ps at SS |
| SLVT share | at most 25% | 0.70% | 0.96% (836 of 86,972) | 0.96% (836 of 86,981) | 0.37% (323 of 86,981) | 0.37% (323 of 86,981, the 1,022 RVT spares apart) |
| Idle power | at most 15% of full load | 1.77% (0.386 against 21.83 mW of standard cells) | 1.77% (0.392 against 22.19 mW of standard cells) | 1.77% (0.392 against 22.19 mW of standard cells) | 1.33% (0.285 against 21.39 mW of standard cells) | 1.33% (0.285 against 21.39 mW of standard cells) |
| Flops behind clock gates | at least 90% | 99.78% | 99.78% | 99.78% (9,618 of 9,639) | 99.78% (9,618 of 9,639) | 99.78% (9,618 of 9,639, the 73 spare flops apart) |
| Static IR drop | 3% per rail, M9 ends fed | 2.27% VDD, 2.43% VSS | 2.27% VDD, 2.43% VSS | 2.27% VDD, 2.43% VSS | 2.27% VDD, 2.43% VSS | 2.27% VDD, 2.43% VSS |
| Power, sustained workload | | 49.72 mW at TT | 49.95 mW at TT | 49.95 mW at TT | 49.42 mW at TT | 49.42 mW at TT |
| DRC, LVS, routing | clean | 0 markers beyond the stock classes, LVS pass, 0 router markers | 0 markers beyond the stock classes, LVS pass, 0 router markers | 0 markers beyond the stock classes, LVS pass, 0 router markers | `drc`, `lvs` and `routing` passed, every wire kept (`frozen` layers) | `drc`, `lvs` and `routing` passed, every kept wire kept, 0 tie-net overlaps |
| Banned cells of the kit update | 0 | 0 (the flow never uses them) | 0 | 0 | 0 | 0 |
| ECO change share | at most 10% beyond banned replacements | | 236 of 86,965 standard cells, 0.27% (237 by the command's count) | 19 of 86,972 cells of the kit-update ECO database, 0.02% (19 by the command's count) | 0 of 86,981 cells of the release 1.1 database beyond 69,021 threshold swaps (0 by the command's count of added, removed, moved and rerouted) | 0 of 86,981 cells of the release 1.2 database beyond the 1,022 spares and 5 synchronizer cells (the command: 1,022 added, 73 nets rerouted, the tie nets, 5 resized) |
| Standard-cell leakage, SS 100 C | lower than release 1.1 | | | 1,342.5 uW | 418.4 uW (-68.8%) | 420.1 uW (+1.69 uW, the spares 1.58 uW) |
| Standard-cell leakage, TT 25 C | lower than release 1.1 | | | 143.3 uW | 40.1 uW (-72.0%) | 40.2 uW (+0.13 uW) |
| Standard-cell leakage, FF 0 C | lower than release 1.1 | | | 79.5 uW | 23.8 uW (-70.1%) | 23.8 uW (+0.08 uW) |
| Idle standard-cell power at TT | | | | 0.392 mW | 0.285 mW | 0.285 mW |
| Cells LVT / RVT / SLVT | | | | 78,589 / 7,556 / 836 | 10,594 / 76,064 / 323 | 10,599 / 77,081 / 323 |

The size estimate of the requirements and the cause of the planned size are given in the
specification (Sizing). `signoff/pending` holds one row, `rotation-stage`, because
release 1.4 has no database. Points that are open but not misses:

- The kit-update ECO's setup slack at SS is +3.1 ps and release 1.1's +3.0 ps, both on
  the lanes' root-gate enable, and release 1.2's +3.6 ps on the same path.
- Six mutants of release 1.0 survive the command's check, and the same six in releases
  1.1 and 1.2 (which share their RTL), four caught by unit tests and two equivalent
  (design review, Mutant survivors).
- Release 1.2 was built with the first stages of both reset synchronizers
  (`u_rst_core_sync/stage1_q` and `u_rst_reg_sync/stage1_q`, `DFFHQNx1`) swapped to RVT.
  An RVT flop resolves a metastable state more slowly than an LVT one, and the
  requirements give no MTBF target. In the sign-off, the max-delay path of the reset
  input `rst_core_n` in shift went from 628.8 to 613.1 ps of slack (15.7 ps less). The
  release 1.3 stage swaps both back in place, and later stages leave synchronizer cells
  alone.
- `flow/eco.tcl` and `flow/route_repair.tcl` time SS and FF in one session and read the
  extracted parasitics once, so their fast-corner figures are not the sign-off's. The
  kit-update ECO's report gives hold +6.3 ps at FF, where its sign-off gives +6.5 ps in
  func and +6.4 ps in shift. Both stages make released databases, so they stay as they
  are. The release 1.1 record, the clock check and the clock window read the parasitics
  for each corner in a session of its own.
- The kit's SIMPLE RVT library at FF is a later release (250407) than the other SIMPLE
  libraries (211120), linked under the older name. In the kit's `lib/NLDM`, and so in the
  updated platform, whose `lib` is a link to the kit's,
  `asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz` is a link to
  `asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz` (library dated April 2025, the same 56
  cells). Its XNOR2, XOR2 and HAxp5 cells carry timing arcs that the SS library's cells
  lack, which sessions with both corners report (STA-1111). Release 1.2's fast-corner
  timing of its 76,064 RVT cells rests partly on it, since 28,400 of them (8,573 XNOR2
  and XOR2) are SIMPLE cells. Release 1.1 has no RVT cell of this library.

The views of the databases of releases 1.0 to 1.3 are built and read back (release 1.1
in run `views-fs-1`, release 1.2 in `full-8`'s checkout with the standard cells' leakage
in the Liberty models, `views-lk-2`, and release 1.3 in `views-sp-1`). The runs are
listed in `runs/README.rst`, the kit update and the ECO in
`runs/2026-12-24-kit-update-eco.rst`, the releases in `runs/2026-12-25-release-1-1.rst`,
`runs/2026-12-26-release-1-2.rst`, `runs/2026-12-26-release-1-3.rst` and
`runs/2026-12-27-release-1-4.rst`, and the worst paths of each database in
`runs/paths/`.

## Release 1.3

Release 1.3 adds 73 groups of tied-off RVT spare cells (13 spares and a TIELOx1 each,
1,022 cells) in free sites of the release 1.2 database, one per grid cell of about 16 um,
as the base for later metal-only fixes, and swaps the two reset synchronizers back to
their release 1.1 cells (integration notes, Release 1.3 and metal-only fixes). A group's
cells lie within 16 um of its point. The SDFHx1 has M2 shapes of its own that the kept
M2 wires over most free gaps would short, so where a group does not fit whole, its flop
alone lies up to 24 um out (design review, DR-31 to DR-35).

The stage (`make spare`) places each cell only where its shapes clear the kept wires,
routes the tie nets in a scratch database read from DEF, with every kept net held as a
special net and its shapes around each tie net blocked, and takes their wiring back. Each
round is one session of its own. A group whose tie net keeps a marker is packed again on
other sites, routed in the next round and listed as moved. The stage fails if a kept net
changes its pins or wires or if a tie net touches another net. The runs (`sp-1` to
`sp-19`) are in `runs/2026-12-26-release-1-3.rst`.

Run `sp-19` (commit b3e1566) built the database in 1,838 s: three rounds, 12 groups moved,
6 flops beyond 16 um, no kept net changed over all 87,883. Its sign-off `so-sp-4` gave
SIGNOFF PASS, and every project check passed on it with the spares listed apart
(`checks-sp-19`). The tie-net router peaked at 31.7 GB. `spare.rpt` against release 1.2:

| Figure | Release 1.2 | Release 1.3 (`sp-19`) |
|---|---|---|
| Spare and tie cells | 0 | 1,022 in 73 groups (146 each of NAND2xp5, NOR2xp67 and INVx2, 73 of each other master) |
| Cells added, removed, resized, moved | | 1,022, 0, 5 (the synchronizer cells), 0 |
| Setup at SS, func (stage timing) | +3.604 ps | +3.588 ps |
| Hold at FF, func and shift (stage timing) | +7.468 ps | +7.480 ps |
| Worst slew at SS | 319.79 ps | 319.79 ps |
| Shift setup at SS (reset path) | +609.0 ps | +612.2 ps |
| Standard-cell leakage at SS, TT, FF | 418.43, 40.11, 23.76 uW | 420.13, 40.24, 23.84 uW (+1.693, +0.127, +0.082 uW; the spares' own 1.581, 0.115, 0.075 uW) |
| Idle standard-cell power at TT | 0.2849 mW (1.33%) | 0.2852 mW (1.33% of 21.39 mW) |
| clk_core skew, insertion, clk_reg | 74.0, 337.3, 11.6 ps | 74.0, 337.3, 11.6 ps, with the 73 constant spare clock pins set apart |
| Largest distance to a complete group | | 21.91 um in open rows (bound 22.63), 37.75 um in the channels (bound 45.16) |
| Largest distance to a spare flop | | 25.36 um in open rows (bound 30.63) |

Run `sp-20` at commit b217529 made the database again in a rebuild from an empty build
folder, with the same rounds, moves and stage checks, and its sign-off `so-sp-5` gave
SIGNOFF PASS with 30 checks. The project checks were not run on that database.

## Release 1.4

Release 1.4 mends the template rotation: where the counter exceeds the sub-block's own
`ROT_LEN_M1`, it is taken as 0 (specification, Template and Release 1.4). The patch
`eco/rotation.patch` applies to the release 1.1 sources. Its window run has a segment
whose `ROT_LEN_M1` drops below the counter, in which sub-block 10 gives `vrd_data`
0xA063200A, and the ingest unit test's random case lowers the length during segments.
Both fail on the release 1.3 RTL. `make ci` runs the design and bench of
`signoff/dbd_rotation.toml`, and the model tests, unit tests and lanes run at 7 and 12 of
the release 1.4 copy beside those of the sources.

The layout is a functional ECO on the release 1.3 database by the release 1.1 edit stage
(`make rotation`), because a metal-only change from the spares would put a chain of seven
RVT gates on paths that release 1.2 left with little setup slack (specification, ECO
stage, and design review, DR-37 to DR-40). Worked out on the release 1.3 database of
commit b217529 (run `rt-edit-1`), the edit adds 90 cells in the cones of exactly the six
counter and six `sb_template` registers. The stage itself has not run, so there is no
release 1.4 database, sign-off, project check or view.

The metal-only form of the change is not used by the layout and stays in
`eco/metal_only/`, outside the build and CI: the stage script `rotation.tcl` and the
spare-cell netlist `rotation_spares.v`. They run as `flow/rotation.tcl` and
`eco/rotation_spares.v` under `make rotation` at commit f02fe3e, and were checked there on
the synthesized netlist only (run `rt-net-1`), never on a database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `rtl/dbd.sv` |
| `tb/` | the self-checking testbench `tb/dbd_tb.sv` and simulation models of the macros and clock gates |
| `model/` | the bit-accurate reference model and the generator of the bench's cases |
| `tests/` | generated cases (`tests/cases/`), model tests, unit tests, flow tests and the benches of the scan and reset checks |
| `flow/` | synthesis settings, constraints by mode and the physical design stages |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the ASAP7 design machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.11. `.ci/run` installs the
Debian packages that the scripts use.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of the function (lock, design, bench, coverage, mutants), the design and bench of the release 1.1 and release 1.4 copies, the model tests, unit tests and lanes run of the sources and of the release 1.4 copy, the flow through placement with the constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan check, and the flow tests |
| `make test` | the model tests, the unit tests and the RTL at 7 and 12 lanes against the model |
| `make place` | synthesis, floorplan, power grid and placement with scan, into `build/dbd/` |
| `make finish` | the clock tree, routing, finishing and the GDS, after `make place` |
| `make signoff` | on 8 threads, the frozen database, the kit-update ECO, the release 1.1 ECO and the release 1.2 ECO in that order, each with `signoff run` on its configuration and its own checks beside the build of the next, then the release 1.3 stage and its sign-off once the release 1.2 sign-off has finished, then the release 1.4 stage and its sign-off |
| `make release` | `signoff run --release` on the five configurations, after `make signoff` |
| `make eco` | the kit update (`scripts/kit_update.py`) and the kit-update ECO database from the frozen one |
| `make failsafe` | the release 1.1 patch applied to a copy, its synthesis, the netlist edit on the kit-update ECO database, incremental routing, extraction, GDS and the record `failsafe.rpt` |
| `make failsafe-function` | `signoff/dbd_failsafe.toml` design and bench on the patched copy, as in CI |
| `make rotation-function` / `make rotation-tests` | `signoff/dbd_rotation.toml` design and bench, and the model tests, unit tests and lanes run, on the release 1.4 copy, as in CI |
| `make leakage` | the threshold swaps on the release 1.1 database, each mode timed at each corner in its own session, the GDS with the three threshold libraries, and the record `leakage.rpt` |
| `make spare-trial` | the spare groups placed and tied on the release 1.2 database with the router's pin access, without routing: the free-site grid (`spare_grid.tsv`), the spare map and each spare input's access |
| `make rotation-edit` | the release 1.4 edit worked out from the release 1.1 and release 1.4 synthesized netlists and the release 1.3 database, without changing the database |
| `make rotation` | the release 1.4 stage: the copy's synthesis, the edit worked out against the release 1.3 database, the release 1.1 edit stage on it, the next-state check, extraction, GDS and the record `rotation.rpt` |
| `make spare` | the release 1.3 stage: the spare groups and their tie nets, the tie nets routed in a scratch database with every kept net held as a special net, the synchronizers back on their release 1.1 cells, extraction, GDS and the record `spare.rpt` |
| `make views` / `make views-eco` / `make views-failsafe` / `make views-leakage` / `make views-spare` / `make views-rotation` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of each database, each read back; the release 1.2 models carry the standard cells' leakage |
| `make selftest` / `make eco-selftest` / `make leakage-selftest` / `make spare-selftest` | each own check once against its planted fault, on the frozen, the ECO, the release 1.1 or the release 1.3 database |
| `make views-selftest` | each view's read-back once against a planted fault |

The project's own checks cover what the sign-off command does not measure. Each prints
its figure and fails on a miss. The kit-update ECO database gets every one of them as
`check-eco-NAME`, the release 1.1 database as `check-failsafe-NAME` and the release 1.2
database as `check-leakage-NAME`, timed and extracted under the updated RC, and all three
get the two below them. The release 1.1 change share counts against the kit-update ECO
database, and release 1.2's against release 1.1, where only upward threshold swaps may
differ (`--threshold-swaps --limit-pct 0`). Release 1.2 also gets the leakage check.
Release 1.3 gets them all as `check-spare-NAME`, with the spares listed apart, its
change share against release 1.2 with the spares and the synchronizer cells apart, its
leakage allowed to rise by the spares' own and the synchronizers' swap back, and the
spare check below. Release 1.4 gets the same checks as `check-rotation-NAME`, its change
share against release 1.3 with the spares apart and its leakage held below release
1.1's. Every database also gets the clock window.

| Check | Script | Target |
|---|---|---|
| `check-scan_shift` | `scripts/scan_shift_sim.py` | a pattern shifts through all 16 chains of the final netlist |
| `check-reset_four_state` | `scripts/reset_x_sim.py` | no control output unknown after reset, synthesized and final netlists |
| `check-clock_skew` | `scripts/clock_skew.tcl` | core skew at most 80 ps, insertion at most 350 ps over every flop and SRAM clock pin, `clk_reg` mean within 20 ps |
| `check-idle_power` | `scripts/power_idle.py` | idle standard-cell power at most 15% of full load |
| `check-gating_share` | `scripts/gating_share.py` | at least 90% of flops behind clock gates |
| `check-slvt_share` | `scripts/slvt_share.py` | at most 25% of cells SLVT |
| `check-floorplan` | `scripts/check_floorplan.py` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| `check-clock_window` | `scripts/clock_window.py` | the window in which `clk_reg` may arrive against `clk_core`, from the paths between them at SS and FF, each corner in a session of its own; fails where a figure is missing |
| `check-eco-banned` | `scripts/banned_cells.py` | no instance of a banned cell in the ECO database |
| `check-eco-change_share` | `scripts/change_share.py` | at most 10% of the frozen standard cells added, removed, resized or moved beyond the banned replacements |
| `check-leakage-leakage` | `scripts/leakage.py` | standard-cell leakage of release 1.2 not above release 1.1 at SS, TT or FF |
| `check-spare-spares` | `scripts/spare_check.py` | every group complete with its mix, every spare input on its group's tie net, no spare output connected, every placed cell within 22.6 um of a complete group (45.2 um in the channels between the SRAM pairs) and, in the open rows, within 30.6 um of a spare flop |

A stage reruns only when the content of its inputs changes. `build/` should be a link to a
folder outside the checkout.

## Bench runs

The top-level bench `tb/dbd_tb.sv` has twelve runs, each with its case in
`tests/cases/NAME/` from `model/gen_cases.py`. The cases of releases 1.1 and 1.4 come
with their patches.

| Run | What it exercises |
|---|---|
| `workload` | gapless sustained traffic, the throughput and latency figures and the activity for power |
| `idle` | a static channel with the root gates closing between sub-blocks |
| `long_segment` | a segment over 128 sub-blocks in both log modes, and in release 1.1 a 150-sub-block untrusted segment after three detected attacks |
| `stream` | early, truncated and rejected starts, sequence jumps and missing segment starts, with `LOG_FLAGGED_ONLY` over the sequence-jump segment in release 1.1 |
| `reset_core`, `reset_reg`, `reset_both` | each reset alone and both together, in reception and in decision, from random starts |
| `axi` | register, template and log accesses after long idle, strobes, decode and slave errors |
| `parity` | sub-block starts on both phases of `clk_reg` |
| `window` | moving first paths and aborts inside the correlation, and in release 1.4 a segment whose `ROT_LEN_M1` drops below the rotation counter |
| `abort_first`, `abort_power_up` | segments that lose their first sub-block, after strong taps and from power-up |
