# Image fusion engine (ife_top)

`ife_top` fuses the visible luminance and the NIR image of an RGB-IR camera
into one luminance image by Laplacian-pyramid exposure fusion, and scales the
visible chroma to match. It takes AXI4-Stream video at one pixel per clock,
has AXI4-Lite registers with a frame-done interrupt, and is built in IHP
SG13G2 at 85 MHz with ten 2048 x 64 SRAM macros. The block is implemented
flat, with `LEVELS = 2`.

![Routed layout](runs/layout.png)

The picture shows the routed database of run `signoff-3`: the two macro rows
at the north and south edges, the placed cells in the band between them, and
the pins on the west, east and south edges (`runs/density.png` gives the cell
density of the band).

**The block is not signed off.** The last clean run, `signoff-3`
(b5d6a12, `runs/16_closure.rst`), ended in SIGNOFF FAIL on two items: one
net at 1.272 ns against the 1.2 ns slew limit, and one register's clock pin at
192 ps against 150 ps. Both causes are fixed in the flow since (a net driven
by a cell that comes in one size is now buffered, and clock sinks far from
their driver get a buffer), and the next clean run of both revisions judges
them. Every other check and every project check passed in `signoff-3`.

## Targets

Rev A is the block as the flow builds it. Rev B is the automotive stepping,
made from rev A's routed database by the ECO in `eco/`, with the
specification's tighter hold uncertainty and transition limit.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 pixel per clock in active lines | 1.0000 | `signoff-3` (bench `workload`) |
| Latency | 20 lines + 40 cycles (26,920 cycles at 1,344-cycle lines) | 6,778 cycles | `signoff-3` |
| Output pixels | bit-exact with the model | 15 of 15 bench runs pass | `signoff-3` |
| Setup, slow corner, 0.35 ns uncertainty, 5% derate | WNS >= 0 | +2.029 ns | `signoff-3` |
| Hold, rev A, 40 ps uncertainty (190 ps between clocks) | >= 0 | +0.013 ns at the slow and the fast corner | `signoff-3` |
| Maximum transition, rev A | 1.2 ns | 1.272 ns on one net; buffered since, none over in trial `repair-t3` | `signoff-3`, `repair-t3` |
| Clock slew at register pins (typical corner) | 150 ps | 192 ps at one sink; far sinks buffered since | `signoff-3` |
| SRAM clock advance (slow corner) | 0.9 to 1.2 ns, about 1.0 ns planned | 1.167 ns | `signoff-3` |
| Utilization (cells and macros over core) | 56% | 55.47%, fill left out | `signoff-3` |
| Outline | about 1.5:1 at 56% | core 4,216.80 x 2,808.54 um, die 4,226.40 x 2,816.10 um (11,901,965 um2) | `signoff-3` |
| Pin edges, layers, scan | video in west, video out east, rest south; Metal1 to Metal5; 8 chains | met, 8 chains of 1,669 or 1,670 flops | floorplan check in CI |
| Static IR drop | 3% per rail | 0.16% (1.95 mV) at 142 mW | `signoff-3` |
| Hold cells | | 371, 0.37% of the cell area | `signoff-3` |
| Rev B hold, 60 ps uncertainty (210 ps between clocks) | >= 0 | +0.021 ns at the fast corner, +0.054 ns at the slow | trial `eco-t1` |
| Rev B maximum transition | 0.75 ns | no pin over; worst clock-tree pin 0.602 ns | trial `eco-t1` |
| Rev B cells added and moved | at most 4% and 2% of rev A's instances | 0.13% and 0.07% | trial `eco-t1` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | `signoff-3` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 20 of 20, one survivor (see below) | `signoff-3` |
| DRC, LVS | clean | clean (main and well decks; extra decks left out) | `signoff-3` |
| Cells | about 32,000 | 65,086 logic cells, 13,358 registers | `signoff-3` |

The run names refer to `runs/runs.csv`, and each run that decided something
has a record in `runs/`. The trials ran on the databases of the named
sign-off runs with the scripts of their commits; they are not sign-off runs.

## Closed and open

Closed: the specification and reference model, the RTL at full size (ten
macros, 1280-pixel lines, `LEVELS = 2`), the testbench with fifteen runs and
mutants, the formal proofs, the constraints of both modes, the flow to GDS on
the frozen outline with a repair stage on extracted wires, and the match of
the layout with the RTL. The RTL was frozen at 17546f6 and changed once since,
for the registers that the RTL match could not pair (`runs/16_closure.rst`).

Open:

- The sign-off of both revisions from one clean checkout, and with it
  release 1.0. Rev B has been built and measured only as a trial.
- The cell count is twice the planned 32,000 cells (65,086 logic cells). Most
  of the difference is flip-flops (13,358 against about 9,000), in the line
  stores' prefetch words and the level-0 pixel delays.
- At `LEVELS = 3` the netlist has 105,727 logic cells, more than sign-off
  allows, so the block is built with two levels.
- One mutant survives (`ife_port.sv`, reader 2 of the M2 port stuck out of
  the valid logic). A formal proof shows the plan rows that its readers
  follow are paired, but the proof that the mutant is unreachable at the port
  did not converge, and no test catches it.
- The SRAM clock advance of 1.167 ns is close to the 1.2 ns end of its window.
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
