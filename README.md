# Image fusion engine (ife_top)

`ife_top` fuses the visible luminance and the NIR image of an RGB-IR camera
into one luminance image by Laplacian-pyramid exposure fusion, and scales the
visible chroma to match. It takes AXI4-Stream video at one pixel per clock,
has AXI4-Lite registers with a frame-done interrupt, and is built in IHP
SG13G2 at 85 MHz with ten 2048 x 64 SRAM macros. The block is implemented
flat, with `LEVELS = 2`.

![Routed layout](runs/layout.png)

The picture shows the routed database of run `signoff-4`: the two macro rows
at the north and south edges, the placed cells in the band between them, and
the pins on the west, east and south edges (`runs/density.png` gives the cell
density of the band).

**Rev A is signed off; rev B is not.** `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of eff5da7 (run `signoff-4`, `runs/16_closure.rst`)
gave SIGNOFF PASS for rev A (`ife`), and every project check passed. The same
run then built rev B with the ECO and gave SIGNOFF FAIL for `ife_revb` on one
item, the frozen clock tree, and rev B's clock report failed on the SRAM clock
advance by 4 ps (`runs/17_revb_eco.rst`). Both come from rev A's clock tree,
and both stand in `signoff/pending`. Release 1.0 is not made, since it needs
both revisions signed off by one run.

## Targets

Rev A is the block as the flow builds it. Rev B is the automotive stepping,
made from rev A's routed database by the ECO in `eco/`, with the
specification's tighter hold uncertainty and transition limit.

| Target | Required | Rev A | Rev B |
| --- | --- | --- | --- |
| Throughput | 1 pixel per clock in active lines | 1.0000 | same RTL |
| Latency | 20 lines + 40 cycles (26,920 cycles at 1,344-cycle lines) | 6,778 cycles | same RTL |
| Output pixels | bit-exact with the model | 15 of 15 bench runs pass | same RTL |
| Setup, slow corner, 0.35 ns uncertainty, 5% derate | WNS >= 0 | +1.964 ns | +2.020 ns |
| Hold, 40 ps (rev A) or 60 ps (rev B) uncertainty, 190 or 210 ps between clocks | >= 0 at slow and fast | +0.072 ns slow, +0.013 ns fast | +0.108 ns slow, +0.021 ns fast |
| Maximum transition | 1.2 ns (rev A), 0.75 ns (rev B) | 1.054 ns | 0.675 ns |
| Clock slew at register pins (typical corner) | 150 ps | 94 ps | 94 ps |
| Hold cells | under 8% of the cell area (rev B) | 429, 0.42% | 122 cells added by the ECO, 0.11% |
| Cells added and moved by the ECO | at most 4% and 2% of rev A's instances | | 0.13% added (122), 0.06% moved (59), 148 resized |
| SRAM clock advance (slow corner) | 0.9 to 1.2 ns, about 1.0 ns planned | 1.189 ns | 1.204 ns, 4 ps over |
| Utilization (cells and macros over core) | 56% | 55.48%, fill left out | 55.50% |
| Outline | about 1.5:1 at 56% | core 4,216.80 x 2,808.54 um, die 4,226.40 x 2,816.10 um (11,901,965 um2) | unchanged |
| Pin edges, layers, scan | video in west, video out east, rest south; Metal1 to Metal5; 8 chains | met, 8 chains of 1,669 or 1,670 flops | unchanged |
| Static IR drop | 3% per rail | 0.16% (1.95 mV) at 142 mW | 0.16% (1.97 mV) at 142 mW |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | same RTL |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 20 of 20, one survivor (see below) | same RTL |
| DRC, LVS | clean | clean (main and well decks; extra decks left out) | clean |
| Cells | about 32,000 | 65,086 logic cells, 13,358 registers | same netlist plus the ECO's buffers |

Rev A's and rev B's figures come from `signoff-4`. The run names refer to `runs/runs.csv`, and each run that decided something has a record in
`runs/`.

## Closed and open

Closed: the specification and reference model, the RTL at full size (ten
macros, 1280-pixel lines, `LEVELS = 2`), the testbench with fifteen runs and
mutants, the formal proofs, the constraints of both modes, the flow to GDS on
the frozen outline with a repair stage on extracted wires, the sign-off of
rev A, the rev B ECO and the hand-off views. The RTL was frozen at 17546f6 and
changed once since, for the registers that the RTL match could not pair
(`runs/16_closure.rst`).

Open:

- The sign-off of rev B. The `u_shadow` clock gate, which the kit has in one
  size, drives its first buffer 513 um away at 0.824 ns, over rev B's
  0.75 ns. The ECO buffered that net at the gate, which met the limit but
  changed rev A's clock tree, and rev A's SRAM clock advance (1.189 ns) left
  rev B 4 ps past the window. Rev A's clock tree stage has to place the first
  buffer of each gated branch next to its gate and aim the SRAM advance
  lower. Both are in the clock tree stage since `signoff-4` (trial `cts-6`:
  worst clock pin 0.342 ns, SRAM advance 1.037 ns), which raised the
  register skew to 0.717 ns at the slow corner. That version has not been
  signed off, so both revisions need one new run.
- Release 1.0, which needs both revisions signed off by one run of one commit.
- The cell count is twice the planned 32,000 cells (65,086 logic cells). Most
  of the difference is flip-flops (13,358 against about 9,000), in the line
  stores' prefetch words and the level-0 pixel delays.
- At `LEVELS = 3` the netlist has 105,727 logic cells, more than sign-off
  allows, so the block is built with two levels.
- One mutant survives (`ife_port.sv`, reader 2 of the M2 port stuck out of
  the valid logic). A formal proof shows that the plan rows its readers follow
  are paired, but the proof that the mutant is unreachable at the port did
  not converge, and no test catches it.
- The SRAM clock advance of 1.189 ns is 11 ps inside the end of its window,
  and the register skew of `core_clk` is 0.514 ns at the slow corner.
- The extra DRC decks are left out of sign-off, as at a release of this size.
  Decks 1, 2, 3 and 5 were clean in `signoff-1`, and decks 0 and 4 did not
  finish in an hour.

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
`build/handoff/revb`).

`make signoff` builds rev A to GDS, remaking only the stages whose inputs
changed, applies the rev B ECO to rev A's routed database, and runs the full
sign-off and the project's own checks on both revisions. Run it in a
clean checkout for a release, and add `SIGNOFF_ARGS=--record` to renew
`runs/signoff.csv`. Rev A's flow takes about an hour on eight threads and its
sign-off run about an hour and a half, and rev B adds about the same, outside
CI.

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
