# Wicklow-DBD

Wicklow-DBD is the secure-ranging attack detector `dbd` of an IEEE 802.15.4z HRP UWB
ranging transceiver. For every 64-chip sub-block it takes the channel impulse response of
two antenna chains (256 complex taps each, eight taps a cycle), keeps per-tap statistics
in eight 64x64 banks, searches for energy and sidelobe patterns ahead of the first path,
and emits a 32-bit verdict, with a segment verdict after each STS segment. It is one flat
block in ASAP7 at 1.0625 GHz (941 ps) with ten SRAM macros and an AXI4-Lite register port.

![Routed layout](runs/route.png)

The frozen design is signed off: run `full-3b` gave SIGNOFF PASS for `signoff/dbd.toml`
(run `so-6`, 28 checks passed, the rest not applicable), and every project check passes
on the same database. It is built by `make finish` from commit 2f07a21 (the tree stage
rebuilt from that commit gave a byte-identical clock tree database); the simulation model
of the ICGx5 root gate that the own checks need was added after it. The RTL and the
outline are frozen: die 192.942 x 128.520 um (24,797 um2), core 188.622 x 124.200 um.
The kit-update ECO has not run on this database yet, so there is no ECO database and no
release; `signoff/pending` lists it.

## Targets and results

Figures are from runs `full-3b` and `so-6` unless a run is named; all timing and power rest
on the SRAMs' typical-only models and are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps (aim +20 ps for the kit update) | worst slack +22.5 ps | `so-6` |
| Hold at SS, TT and FF | no miss | +5.9 ps in func and shift (FF) | `so-6` |
| Verdict latency | at most 136 cycles | 101 cycles (bench, all runs) | bench, CORR_LANES 7 |
| Verdict interval, sustained | 136 cycles | 136 cycles, every interval | bench `workload` |
| Placed cells | about 50,000 (estimate) | 86,965 (77,425 synthesized, planned about 78,000 at CORR_LANES 7) | `full-3b` |
| Outline | 1.5:1 at 53% | 192.942 x 128.520 um die, 52.79% starting utilization, frozen | `full-3b` |
| Core clock skew | at most 80 ps | 71.2 ps over every flop and SRAM clock pin | `full-3b` |
| Core insertion delay | at most 350 ps (aim 330) | 327.3 ps | `full-3b` |
| clk_reg against clk_core | mean within 20 ps | 6.8 ps ahead | `full-3b` |
| Clock-pin slew at TT | 60 ps | 48.5 ps | `so-6` |
| SLVT share | at most 25% | 0.70% | `full-3b` |
| Idle power | at most 15% of full load | 1.77% (0.386 against 21.83 mW of standard cells) | `full-3b` |
| Flops behind clock gates | at least 90% | 99.78% | `full-3b` |
| Static IR drop | 3% per rail, M9 ends fed | 2.27% VDD, 2.43% VSS | `so-6` |
| Power, sustained workload | | 49.72 mW at TT | `so-6` |
| DRC, LVS, routing | clean | 0 markers beyond the stock classes, LVS pass, 0 router markers | `so-6` |
| Port buffers | every port | every port buffered | `so-6` |
| Kit update, ECO | 0 banned, at most 10% changed, every target | not run on `full-3b`; on `full-2` 0 banned and 31 cells (0.04%) changed before its detailed route stopped (DRT-1231) | `eco-1` |

The size estimate of the requirements and the cause of the planned size are given in the
specification (Sizing). The open items are listed with their figures and causes in
`signoff/pending`; the ECO and the hand-off views (`make eco`, `make views`) are built by
the Makefile but were not run on `full-3b`.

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
| `make ci` | the test command: sign-off of the function (lock, design, bench, coverage, mutants), the flow through placement with the constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan check, and the flow tests |
| `make test` | the model tests, the unit tests and the RTL at 7 and 12 lanes against the model |
| `make place` | synthesis, floorplan, power grid and placement with scan, into `build/dbd/` |
| `make finish` | the clock tree, routing, finishing and the GDS, after `make place` |
| `make signoff` | the whole flow to GDS, `signoff run signoff/dbd.toml` and the own checks, then the ECO database, `signoff/dbd_eco.toml` and the own checks on it |
| `make eco` | the kit update (`scripts/kit_update.py`) and the ECO database from the frozen one |
| `make views` / `make views-eco` | GDS, abstract LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC, each read back |
| `make selftest` | each own check once against its planted fault |

The project's own checks cover what the sign-off command does not measure. Each prints
its figure and fails on a miss.

| Check | Script | Target |
|---|---|---|
| `check-scan_shift` | `scripts/scan_shift_sim.py` | a pattern shifts through all 16 chains of the final netlist |
| `check-reset_four_state` | `scripts/reset_x_sim.py` | no control output unknown after reset, synthesized and final netlists |
| `check-clock_skew` | `scripts/clock_skew.tcl` | core skew at most 80 ps, insertion at most 350 ps over every flop and SRAM clock pin, `clk_reg` mean within 20 ps |
| `check-idle_power` | `scripts/power_idle.py` | idle standard-cell power at most 15% of full load |
| `check-gating_share` | `scripts/gating_share.py` | at least 90% of flops behind clock gates |
| `check-slvt_share` | `scripts/slvt_share.py` | at most 25% of cells SLVT |
| `check-floorplan` | `scripts/check_floorplan.py` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |

A stage reruns only when the content of its inputs changes. `build/` should be a link to a
folder outside the checkout.
