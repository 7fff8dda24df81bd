# Image fusion engine (ife_top)

`ife_top` fuses the visible luminance and the NIR image of an RGB-IR camera
into one luminance image by Laplacian-pyramid exposure fusion, and scales the
visible chroma to match. It takes AXI4-Stream video at one pixel per clock,
has AXI4-Lite registers with a frame-done interrupt, and is built in IHP
SG13G2 at 85 MHz with ten 2048 x 64 SRAM macros. The block is implemented
flat, with `LEVELS = 2`.

![Routed layout](runs/layout.png)

The picture shows rev A's routed database from run `signoff-6`: the two macro
rows at the north and south edges, the placed cells in the band between
them, and the pins on the west, east and south edges (`runs/density.png`
gives the cell density of the band). Rev B has the same floorplan.

## Release 1.0

**Release 1.0 is commit e43f5f0. Rev A (`ife`) and rev B (`ife_revb`) are both
signed off.** Run `signoff-6` (`runs/19_release.rst`) worked in one clean
checkout of e43f5f0. `make signoff SIGNOFF_ARGS="--record --release"` built
rev A to GDS and then stopped at the sign-off step, since `signoff` refuses
`--release` together with `--record`. In the same checkout the two halves of
`make signoff` then ran with `SIGNOFF_ARGS=--record`: `make signoff-flow` (rev
A's sign-off and checks, its flow up to date) and, with rev B's ECO built by
`make eco` alongside, `make signoff-revb`. Both gave SIGNOFF PASS: `ife` with
28 checks passed (lock, frozen, rebuilt, levels, faults and record not
applicable) and `ife_revb` with 29 checks passed (lock, rebuilt, levels,
faults and record not applicable). Every project check passed on both
revisions (four-state simulation of the netlist, scan shift, utilization,
clock report, hold share). `signoff run --release` then passed on each level
(`ife`: 29 passed; `ife_revb`: 30 passed). `make handoff` in the same checkout built the
views of both revisions, and the check of each LEF against its database
passed. Rev A's netlist and DEF are byte for byte those of `signoff-5`, a
complete `make signoff` from a clean checkout of aa58ddf, whose flow files
e43f5f0 keeps. Later commits change only documents and records.

## Targets

Rev A is the block as the flow builds it. Rev B is the automotive stepping,
made from rev A's routed database by the ECO in `eco/`, with the
specification's tighter hold uncertainty and transition limit. Every figure
in this table comes from run `signoff-6` (commit e43f5f0), for each
revision on its own database.

| Target | Required | Rev A | Rev B |
| --- | --- | --- | --- |
| Throughput | 1 pixel per clock in active lines | 1.0000 | same RTL |
| Latency | 20 lines + 40 cycles (26,920 cycles at 1,344-cycle lines) | 6,778 cycles | same RTL |
| Output pixels | bit-exact with the model | 15 of 15 bench runs pass | same RTL |
| Setup, slow corner, 0.35 ns uncertainty, 5% derate | WNS >= 0 | +1.975 ns | +1.975 ns |
| Hold, 40 ps (rev A) or 60 ps (rev B) uncertainty, 190 or 210 ps between clocks | >= 0 at slow and fast | +0.124 ns slow, +0.015 ns fast | +0.104 ns slow, +0.022 ns fast |
| Maximum transition, every net, both modes and corners | 1.2 ns (rev A), 0.75 ns (rev B) | 1.080 ns (slow corner) | 0.674 ns (slow corner) |
| Clock slew at register pins (typical corner) | 150 ps | 94 ps | 94 ps |
| Hold cells | under 8% of the cell area (rev B) | 432 delay cells, 0.43% of the cell area | 112 cells added by the ECO, all counted as hold cells: 0.10% of the cell area |
| Cells added and moved by the ECO | at most 4% and 2% of rev A's instances | | 112 added (0.12%), 56 moved (0.06%), 153 resizings over the three passes |
| Unchanged by the ECO | macros, pins, flops, clock tree topology, outline | | 0 changes (frozen check) |
| Equivalence | rev B to rev A's netlist and the frozen RTL | | routed netlist proved equal to the synthesized netlist of the frozen RTL that rev A is built from (`equiv`) and to the frozen RTL (`rtl`) |
| SRAM clock advance (slow corner) | 0.9 to 1.2 ns, about 1.0 ns planned | 1.037 ns | 1.037 ns |
| `core_clk` register skew (slow corner) | no limit; the port budgets count from the mean | 0.428 ns | 0.426 ns |
| Utilization (cells and macros over core) | 56% | 55.48%, fill left out | 55.50%, fill left out |
| Outline | about 1.5:1 at 56% | core 4,216.80 x 2,808.54 um, die 4,226.40 x 2,816.10 um (11,901,965 um2) | unchanged |
| Pin edges, layers, scan | video in west, video out east, rest south; Metal1 to Metal5; 8 chains | met, 8 chains of 1,669 or 1,670 flops | unchanged |
| Static IR drop | 3% per rail | 0.15% (1.75 mV) at 141.8 mW | 0.15% (1.76 mV) at 141.8 mW |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | same RTL |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 20 of 20, one survivor (see below) | same RTL |
| DRC, LVS | clean | clean (main and well decks; extra decks left out, see below) | clean, as rev A |
| Cells | about 32,000 | 65,086 logic cells, 13,358 registers | same netlist plus the ECO's cells |

The run names refer to `runs/runs.csv`, and each run that decided something
has a record in `runs/`: the clock tree in `runs/18_clock_balance.rst`, the
rev B ECO in `runs/17_revb_eco.rst` and `runs/19_release.rst`, which also
has the ECO's before-and-after table.

## Closed and open

Closed: the specification and reference model, the RTL at full size (ten
macros, 1280-pixel lines, `LEVELS = 2`), the testbench with fifteen runs and
mutants, the formal proofs, the constraints of both modes, the flow to GDS on
the frozen outline with a repair stage on extracted wires, the clock tree
with balanced gated branches and an SRAM branch, the sign-off of rev A, the
rev B ECO and its sign-off, the hand-off views of both revisions and the
integration notes (`doc/integration.rst`). The RTL was frozen at 17546f6 and
changed once since, for the registers that the RTL match could not pair
(`runs/16_closure.rst`).

Open, and listed as weaknesses:

- The cell count is twice the planned 32,000 cells (65,086 logic cells). Most
  of the difference is flip-flops (13,358 against about 9,000), in the line
  stores' prefetch words and the level-0 pixel delays.
- At `LEVELS = 3` the netlist has 105,727 logic cells, more than sign-off
  allows, so the block is built with two levels.
- One mutant survives (`ife_port.sv`, reader 2 of the M2 port stuck out of
  the valid logic). A formal proof shows that the plan rows its readers follow
  are paired, but the proof that the mutant is unreachable at the port did
  not converge, and no test catches it.
- The extra DRC decks are left out of sign-off, as at a release of this size.
  Decks 1, 2, 3 and 5 were clean in `signoff-1`, and decks 0 and 4 did not
  finish in an hour; none was run on release 1.0's GDS.
- The ECO's routing can lengthen nets that it did not change (one in
  `signoff-5`, `runs/19_release.rst`). The third pass catches what the
  second pass's routing does, but the third pass's own routing is seen only
  by sign-off.
- Release 1.0's verdicts come from the two halves of `make signoff` run one
  after the other in the clean checkout, not from one `make signoff`
  invocation, because the first invocation was given `--record` and
  `--release` together and stopped at its sign-off step.
- The timing models' latest `core_clk` sink at the slow corner (3.00 ns)
  lies below sign-off's mean arrival at the registers (3.05 to 3.06 ns); the
  difference was not analysed.
- In `signoff-4` the ECO's own final report read one rerouted net at
  0.824 ns where sign-off read 0.675 ns; that net is no longer rerouted, and
  the difference was not explained.

## Using the repository

The checks of every landing:

    make -j3 test

This regenerates the test cases and compares them with the committed ones,
runs `signoff` on the design description, the testbench, its coverage and
its mutants, runs
the formal proofs, takes the design through synthesis and placement with the
floorplan check and early sign-off, and runs the four-state simulation on the
netlist. From a clean checkout it took 20 minutes on 15 cores.

Other targets: `make model` (reference model and cases), `make formal`,
`make flow-place`, `make flow-timing`, `make flow-cts`, `make flow-grt`,
`make flow-route`, `make flow-repair`, `make flow-fill`, `make flow-gds`,
`make eco` (rev B), `make xcheck`, `make scan-shift`, `make utilization`,
`make picture`, `make handoff` (after `make signoff`: GDS, LEF, netlist, SPEF,
SDC and timing models of both revisions, in `build/handoff/reva` and
`build/handoff/revb`), `make handoff-figures HANDOFF_RUN=NAME` (the timing
models' tables in `doc/model_figures.rst`).

`make signoff` builds rev A to GDS, remaking only the stages whose inputs
changed, applies the rev B ECO to rev A's routed database, and runs the full
sign-off and the project's own checks on both revisions. Run it in a
clean checkout for a release, and add `SIGNOFF_ARGS=--record` to renew
`runs/signoff.csv`. The release bars come from `signoff run signoff/ife.toml
--release` and `signoff run signoff/ife_revb.toml --release` afterwards, in the
same checkout; `signoff` refuses `--release` together with `--record`. In `signoff-6`
rev A's flow took about 45 minutes on eight threads and its sign-off
and checks about 35; rev B's ECO took about 35 and its sign-off
and checks about 37, outside CI.

### Tools

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off: only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts | synthesis settings, floorplan, placement |
| Yosys with slang, SymbiYosys | synthesis and the formal proofs |
| Verilator 5, Icarus Verilog 13 | testbench, four-state and scan simulations |
| KLayout with its Python module | layout picture |
| Python 3 with NumPy | reference model |
| IHP SG13G2 kit in `$PDK_ROOT` | cells and SRAM macros |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/` | test cases, four-state and scan benches |
| `formal/` | proofs of the register commit rules and of the row plan |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings, the physical flow stages and the hand-off views |
| `eco/` | the rev B ECO and its constraints |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, physical flow, integration notes |
| `runs/` | run table, run records and the layout picture |
