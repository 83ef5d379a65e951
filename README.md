# Wicklow-DBD

Wicklow-DBD is the secure-ranging attack detector `dbd` of an IEEE 802.15.4z HRP UWB
ranging transceiver. For every 64-chip sub-block it takes the channel impulse response of
two antenna chains (256 complex taps each, eight taps a cycle), keeps per-tap statistics
in eight 64x64 banks, searches for energy and sidelobe patterns ahead of the first path,
and emits a 32-bit verdict, with a segment verdict after each STS segment. It is one flat
block in ASAP7 at 1.0625 GHz (941 ps) with ten SRAM macros and an AXI4-Lite register port.

![Placed layout](runs/place.png)

The design is not signed off. The flow stops at placement, and every sign-off check that
needs a clock tree, routing or a GDS is open in `signoff/pending`.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at SS | 941 ps | worst slack +19.4 ps after placement (estimate, ideal clocks) | `ci-default` |
| Verdict latency | at most 136 cycles | 101 cycles (bench, all runs) | bench, CORR_LANES 7 |
| Verdict interval, sustained | 136 cycles | 136 cycles | bench `workload` |
| Placed cells | about 50,000 | 78,784 instances with taps and macros (77,901 synthesized), over the target at CORR_LANES 7 | `dbd-l7` |
| Outline | 1.5:1 at 53% | 192.996 x 128.520 um die, core aspect 1.502 at 53.05% | `dbd-l7` |
| SLVT share | at most 25% | not measured yet | |
| Clock skew and insertion | 80 ps and 350 ps | no clock tree yet | |
| Idle power | at most 15% of full load | not measured yet | |
| Flops behind clock gates | at least 90% | not measured yet | |
| Static IR drop | 3% per rail | not measured yet | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file, top `rtl/dbd.sv` |
| `tb/` | the self-checking testbench `tb/dbd_tb.sv` and simulation models of the macros |
| `model/` | the bit-accurate reference model and the generator of the bench's cases |
| `tests/` | generated cases (`tests/cases/`), model tests, unit tests and flow tests |
| `flow/` | synthesis settings, constraints by mode and the physical design stages |
| `scripts/` | the project's own checks (floorplan and scan targets, constraint reading) |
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
| `make ci` | the test command: sign-off of the function (lock, design, bench, mutants), the flow through placement with the constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan check, and the flow tests |
| `make test` | the model tests, the unit tests and the RTL at 7 and 12 lanes against the model |
| `make place` | synthesis, floorplan, power grid and placement with scan, into `build/dbd/` |
| `make signoff` | the full sign-off run (needs the stages after placement, not built yet) |

A stage reruns only when the content of its inputs changes. `build/` should be a link to a
folder outside the checkout.
