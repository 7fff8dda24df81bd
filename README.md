# Image fusion engine (ife_top)

`ife_top` fuses the visible luminance and the NIR image of an RGB-IR camera
into one luminance image by Laplacian-pyramid exposure fusion, and scales the
visible chroma to match. It takes AXI4-Stream video at one pixel per clock,
has AXI4-Lite registers with a frame-done interrupt, and is built in IHP
SG13G2 at 85 MHz with ten 2048 x 64 SRAM macros. The block is implemented
flat, with `LEVELS = 2`.

![Routed layout](runs/layout.png)

The picture shows the routed GDS of run `route-2` (flow of commit c226003 on
the frozen outline): the two macro rows at the north and south edges, the
logic in the band between them, and the TopMetal1 supply straps over the
whole core.

**The block is not signed off.** The design is routed to GDS on the frozen
outline. The sign-off run `signoff-2` from a clean checkout
(`runs/14_signoff.rst`) ended in SIGNOFF OPEN, with 25 checks passed and slew,
hold and the match with the RTL open in `signoff/pending`. The project's own
checks all passed.

## Targets

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput | 1 pixel per clock in active lines | 1.0000 | bench `workload`, 0ce641a |
| Latency | 20 lines + 40 cycles (26,920 cycles at 1,344-cycle lines) | 6,778 cycles | bench `workload`, 0ce641a |
| Output pixels | bit-exact with the model | all runs pass | bench, 11 runs, 0ce641a |
| core_clk setup, slow corner, 0.35 ns uncertainty, 5% derate | WNS >= 0 | +1.741 ns | `signoff-2` |
| Hold, 40 ps uncertainty (rev A), slow and fast corners | >= 0 | -0.039 ns on 13 endpoints at the fast corner; +0.002 ns at the slow corner | `signoff-2` |
| SRAM clock advance (slow corner) | about 1.0 ns | 0.927 to 1.086 ns at global route | `grt-3` |
| Maximum transition (rev A) | 1.2 ns | 1.306 ns, 6 pins over | `signoff-2` |
| Utilization (cells and macros over core) | 56% | 56.03% routed, fill left out | `signoff-2` |
| Outline | about 1.5:1 at 56% | core 4,216.80 x 2,808.54 um (11.84 mm2, 1.50:1), die 4,226.40 x 2,816.10 um (11.90 mm2) | frozen at 17546f6 |
| Pin edges | video in west, video out east, rest south | met | floorplan check, `place-2` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | floorplan check, `place-2` |
| Scan | 8 chains within one flop | 8 chains of 1,710 or 1,711 flops, one lockup latch | floorplan check, `place-2` |
| Static IR drop | 3% per rail | 0.16% (1.9 mV) at 144 mW, fed where TopMetal2 straps at 75.6 um cross | `signoff-2` |
| Rev B: hold uncertainty 60 ps, 0.75 ns transition, hold cells under 8% | | not started | |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | `signoff-2` |
| Mutants | 26 of 30, 14 of 20 in control logic | 96.7% and 100%, one survivor (see below) | `signoff-2` |
| DRC | no marker | main and well decks clean; extra decks left out, as at a release | `signoff-2` |
| LVS | clean | clean | `signoff-2` |
| Cells | about 32,000 | 67,752 logic cells after synthesis (68,906 as sign-off counts them) | `synth-l2`, `signoff-2` |

The run names refer to `runs/runs.csv`, and each run that decided something
has a record in `runs/`.

## Closed and open

Closed: the specification and reference model, the RTL at full size (ten
macros, 1280-pixel lines, `LEVELS = 2`), the testbench with eleven runs and
mutants, the proofs of the register commit rules, the constraints of both
modes, and the flow to GDS on the frozen outline. The RTL is frozen at
17546f6, and a later change needs a reason from a report, a review or a
failing test.

Open:

- The cell count is 2.1 times the planned 32,000 cells. Most of the
  difference is flip-flops (13,682 against about 9,000), in the line stores'
  prefetch words and the level-0 pixel delays.
- At `LEVELS = 3` the netlist has 105,727 logic cells, more than sign-off
  allows, so the block is built with two levels.
- The items in `signoff/pending`: slew and hold, which are not repaired on
  extracted wires, the match of the synthesized netlist with the RTL, the run
  record and DRC. The structure items are closed by `[[allow]]` entries for
  the lockup latch and for the ports that the interface fixes.
- One mutant survives (`ife_port.sv`, reader 2 of the M2 port stuck out of the
  valid logic). Read from the RTL, readers 2 to 4 of that port always ask
  together, so the mutant looks unobservable; this was reasoned, not proved,
  and no test catches it.
- Hold and slew are not repaired on extracted wires. A repair stage after
  detailed routing matched the sign-off hold misses, but the detailed router
  rejects its own jogs onto the SRAM pins when it reads a routed database back
  (DRT-1010 on about 70 nets), so nothing on the routed database can be
  rerouted yet (`runs/13_outline_freeze.rst`). This also blocks the rev B ECO,
  which has not started.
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
`make flow-route`, `make flow-fill`, `make flow-gds`, `make xcheck`, `make scan-shift`,
`make utilization`, `make picture`, `make handoff` (after `make signoff`: LEF,
netlist, SPEF, SDC, GDS and a timing model of each corner).

`make signoff` builds the block to GDS, remaking only the stages whose inputs
changed, and runs the full sign-off and the project's own checks. Run it in a
clean checkout for a release, and add `SIGNOFF_ARGS=--record` to renew
`runs/signoff.csv`. The flow takes about 45 minutes on eight threads and the
sign-off run about an hour and a half, outside CI.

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
| `formal/` | proofs of the register commit rules |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings and the physical flow stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, physical flow, integration notes |
| `runs/` | run table, run records and the layout picture |
