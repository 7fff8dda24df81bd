# Image fusion engine (ife_top)

`ife_top` fuses the visible luminance and the NIR image of an RGB-IR camera
into one luminance image by Laplacian-pyramid exposure fusion, and scales the
visible chroma to match. It takes AXI4-Stream video at one pixel per clock,
has AXI4-Lite registers with a frame-done interrupt, and is built in IHP
SG13G2 at 85 MHz with ten 2048 x 64 SRAM macros. The block is implemented
flat, with `LEVELS = 2`. It comes as rev A (surveillance) and rev B
(automotive, made by an ECO on rev A's routed database), and as their
metal-only steppings rev A1 and rev B1, which add a line-length error to the
interrupt status (`doc/stepping.rst`).

![Routed layout](runs/layout.png)

The picture shows rev A's routed database from run `signoff-8`: the two macro
rows at the north and south edges, the placed cells in the band between
them, the 182 spare cell clusters (orange) and the pins on the west, east and
south edges (`runs/density.png` gives the cell density of the band, with the
clusters in blue). Rev B has the same floorplan. `runs/layout_a1.png` and
`runs/layout_a1_patch.png` mark rev A1's patch: the spares in use (blue) and
the nets routed again (red).

## Release 1.2

Release 1.2 adds the steppings rev A1 (`ife_a1`) and rev B1 (`ife_b1`), made
in metal alone from rev A's and rev B's routed databases of release 1.1.
**Release 1.2 is commit de007d0, and all four levels are signed off.** Its
figures come from run `signoff-9`: one
`make signoff SIGNOFF_ARGS=--record` in a clean checkout of de007d0, which
rebuilt rev A and rev B (their DEF and netlists equal to release 1.1's),
built both steppings from them and signed off the four levels one after the
other in 242 minutes on eight threads, with exit 0 (peak memory in use
47.2 GB, with two deck runs beside it):

- `ife`: **SIGNOFF PASS** (29 checks passed).
- `ife_revb`: **SIGNOFF PASS** (30 checks passed).
- `ife_a1`: **SIGNOFF PASS** (30 checks passed; rebuilt, levels, faults and
  record not applicable).
- `ife_b1`: **SIGNOFF PASS** (30 checks passed). Its worst transition is
  0.7205 ns against the 0.75 ns limit, and its hold slack +0.096 ns (slow)
  and +0.022 ns (fast), as rev B's.
- Every project check passed on all four levels: four-state simulation, scan
  shift, utilization, clock report, hold share, spare cells and, on the
  steppings, the patch guard.

The patch uses 55 spares in 12 clusters: 31 logic gates, the five added
registers with their scan muxes, and 14 cells in 13 buffer stages. It routes
153 nets again in rev A1 and 154 in rev B1 (55 new) and changes the masks
Metal1 to Metal5 and Via1 to Via4. `runs/26_metal_fix.rst` has the record,
with the trials patch-1 to patch-12.

`make release` in the same checkout then applied the release bars to the four
levels one after the other (`release-9`, 108 minutes, exit 0): `ife` SIGNOFF
PASS (30 passed), `ife_revb`, `ife_a1` and `ife_b1` SIGNOFF PASS (31 passed
each). The main deck and all six extra decks found 0 markers on
`signoff-9`'s own GDS files of rev A (`decks-11`, 141 minutes), rev B
(`decks-10`, 135 minutes, the first run of extra deck 0 on rev B's layout to
finish), rev A1 (`decks-8`, 138 minutes) and rev B1 (`decks-9`, 136
minutes). The hand-off views of all four
levels were built from `signoff-9`'s databases in its checkout (`handoff-9`
for the steppings, whose targets of `flow/handoff.mk` came after de007d0 and
were given on the command line, and `handoff-10` for rev A and rev B), and
`make model-compare` read their timing models back against the flat design:
8 cases within 2 ps for the steppings (`model-3`) and 8 within 3 ps for rev A
and rev B (`model-4`).

The commits after de007d0 add records and checks. The patch flow now proves
every register, clock gate, macro input and output port that it leaves alone
unchanged, and gave the same cut nets, mapped patch and `cones.json` byte for
byte on both steppings (`cones-proof-1`). The patch route can be held below
Metal5 by a variable, which the release flow does not set. At 4d7fc71,
`make stepping-a1 stepping-b1` on the rebuilt rev A and rev B databases gave
both steppings' DEF and netlist byte for byte as in `signoff-9`
(`stepping-rebuild-1`, 37 minutes). No `make signoff` has run on these later
commits.

## Release 1.1

**Release 1.1 is commit 8308218. Rev A (`ife`) and rev B (`ife_revb`) are both
signed off.** Run `signoff-8` was one `make signoff SIGNOFF_ARGS=--record`
in a clean checkout of 8308218, which took 158 minutes on eight threads and
ended with exit 0: `ife` SIGNOFF PASS (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable) and `ife_revb` SIGNOFF PASS (30
passed; rebuilt, levels, faults and record not applicable), and every project
check passed on both revisions. `make release` in the same checkout then
passed the release bars on both levels in 53 minutes (`ife`: 30 passed;
`ife_revb`: 31 passed). The hand-off views and the full DRC decks were made from
run `signoff-7`, a clean `make signoff` of d68085b, whose flow files 8308218
keeps: its DEF, netlists, parasitics and sign-off figures are those of
`signoff-8`, and its GDS files differ only in the dates of their headers.
`runs/25_release.rst` has the record.

Release 1.1 adds spare cells for metal-only fixes, an ECO that repeats its
pass until its own report meets the limits, `make release`, `make decks` for
the full DRC decks, a read-back of the timing models (`make model-compare`),
which found and fixed a fault in their output arcs, and a formal proof for
the one surviving mutant.

Release 1.0, commit e43f5f0, was signed off in run `signoff-6`
(`runs/19_release.rst`). Its figures are in that record.

## Targets

Rev A is the block as the flow builds it. Rev B is the automotive stepping,
made from rev A's routed database by the ECO in `eco/`, with the
specification's tighter hold uncertainty and transition limit. Every figure
in this table comes from run `signoff-8` (commit 8308218), for each revision
on its own database, except the full DRC decks, which ran on the GDS files of
`signoff-7` and `signoff-9`.

| Target | Required | Rev A | Rev B |
| --- | --- | --- | --- |
| Throughput | 1 pixel per clock in active lines | 1.0000 | same RTL |
| Latency | 20 lines + 40 cycles (26,920 cycles at 1,344-cycle lines) | 6,778 cycles | same RTL |
| Output pixels | bit-exact with the model | 15 of 15 bench runs pass | same RTL |
| Setup, slow corner, 0.35 ns uncertainty, 5% derate | WNS >= 0 | +1.942 ns | +1.942 ns |
| Hold, 40 ps (rev A) or 60 ps (rev B) uncertainty, 190 or 210 ps between clocks | >= 0 at slow and fast | +0.117 ns slow, +0.030 ns fast | +0.096 ns slow, +0.022 ns fast |
| Maximum transition, every net, both modes and corners | 1.2 ns (rev A), 0.75 ns (rev B) | 1.073 ns (slow corner) | 0.675 ns (slow corner) |
| Clock slew at register pins (typical corner) | 150 ps | 90 ps | 91 ps |
| Hold cells | under 8% of the cell area (rev B) | 442 delay cells, 0.44% of the cell area | 95 cells added by the ECO, all counted as hold cells: 0.08% of the cell area |
| Cells added and moved by the ECO | at most 4% and 2% of rev A's instances | | 95 added (0.10%), 60 moved (0.06%), 149 resized, in a repair pass and one repeat |
| Unchanged by the ECO | macros, pins, flops, clock tree topology, outline, spare cells | | 0 changes (frozen check); every spare cell in place (spare check) |
| Equivalence | rev B to rev A's netlist and the frozen RTL | | routed netlist proved equal to the synthesized netlist of the frozen RTL that rev A is built from (`equiv`) and to the frozen RTL (`rtl`) |
| SRAM clock advance (slow corner) | 0.9 to 1.2 ns, about 1.0 ns planned | 1.035 ns | 1.035 ns |
| `core_clk` register skew (slow corner) | no limit; the port budgets count from the mean | 0.416 ns | 0.416 ns |
| Spare cells | none required | 182 clusters, 31,371 um2 (1.86% of the cell area); every cell within 170.2 um, every control register within 120.3 um | the same cells, unchanged |
| Utilization (cells and macros over core) | 56% | 55.74%, fill left out | 55.76%, fill left out |
| Outline | about 1.5:1 at 56% | core 4,216.80 x 2,808.54 um, die 4,226.40 x 2,816.10 um (11,901,965 um2) | unchanged |
| Pin edges, layers, scan | video in west, video out east, rest south; Metal1 to Metal5; 8 chains | met, 8 chains of 1,669 or 1,670 flops | unchanged |
| Static IR drop | 3% per rail | 0.15% (1.76 mV) at 141.8 mW | 0.15% (1.77 mV) at 141.8 mW |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | same RTL |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 20 of 20; the survivor is proved equivalent by `make formal` for one frame after each reset (see below) | same RTL |
| DRC, LVS | clean | clean in sign-off (main and well decks); main and all six extra decks clean on `signoff-7`'s GDS (`decks-2`) and on `signoff-9`'s, both equal to this one but for header dates (`decks-11`) | clean in sign-off; main and all six extra decks clean on `signoff-9`'s GDS, which equals release 1.1's but for header dates (`decks-10`); on `signoff-7`'s, extra deck 0 did not finish (`decks-3`) |
| Cells | about 32,000 | 65,086 logic cells and 13,358 registers. The first synthesis at `LEVELS = 2` gave 67,752 logic cells, and the plan's size was corrected to about 68,000 (`runs/synthesis.rst`) | same netlist plus the ECO's cells |

### Targets of the steppings

Rev A1 and rev B1 keep every target of their revision that the table above
gives, since their cells, macros, pins and power grid are those of rev A and
rev B. The figures below are those that the change can move, from run
`signoff-9` at commit de007d0 and the stepping reports of the same databases
(`runs/26_metal_fix.rst`).

| Target | Required | Rev A1 | Rev B1 |
| --- | --- | --- | --- |
| Function | `LINE_ERROR` as `doc/stepping.rst` gives it | 12 of 12 bench runs on the patched RTL, the new `line_error` run included; gate simulation of the routed netlist passes | same |
| Equivalence | routed netlist to the patched RTL's synthesized netlist and to the patched RTL | proved (`equiv`, `rtl`) | proved |
| Metal only | no cell added, removed, moved or resized; base layers, ports, pins, pin order and outline of the revision | 0 cells changed; frozen PASS; patch guard PASS | same |
| Masks changed | as few as the patch needs | Metal1 to Metal5, Via1 to Via4 (9) | the same 9 |
| Spares used | as few as the patch needs | 55 of 2,002 in 12 clusters | the same 55 |
| Nets routed again | the patch nets alone | 153 (55 new); sign-off counts 150 with changed wiring | 154 (55 new); sign-off counts 151 |
| Setup, slow corner | WNS >= 0 | +1.942 ns | +1.942 ns |
| Hold, slow and fast | >= 0 | +0.117 ns, +0.030 ns | +0.096 ns, +0.022 ns |
| Maximum transition | 1.2 ns (A1), 0.75 ns (B1) | 1.096 ns | 0.7205 ns |
| Scan | every flop on a chain | chain 3 holds 1,675 flops, the others as before; shift simulation passes | same |
| Hold cells | under 8% of the cell area (B1) | 0.44% | 106 cells counted, 0.09% |
| DRC, LVS | clean | clean in sign-off (main and well decks) | clean in sign-off (main and well decks) |
| Extra DRC decks | clean | main and all six extra decks 0 markers on `signoff-9`'s GDS (`decks-8`) | main and all six extra decks 0 markers on `signoff-9`'s GDS (`decks-9`) |
| Coverage, mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | 99.74% of lines, 99.01% of branches; 29 of 30 and 20 of 20 | same RTL |

The run names refer to `runs/runs.csv`, and each run that decided something
has a record in `runs/`: the spare cells in `runs/23_spare_cells.rst`, the
ECO's repeats in `runs/21_eco_convergence.rst`, the timing models in
`runs/20_model_readback.rst`, the full DRC decks in `runs/24_full_decks.rst`
and the release run in `runs/25_release.rst`.

## Closed and open

Closed: the steppings' specification, patches and patch flow, the
sign-off of all four levels from one clean checkout (release 1.2, `signoff-9`
at de007d0) with the release bars, the full DRC decks on the GDS files of
all four levels from that run and the hand-off views of all four levels from
its databases, the ECO's guard on the spare cells, the new patch guard and,
after release 1.2, the patch flow's proof that every register, clock gate,
macro input and output port that it leaves alone is unchanged (the patch it
gives is byte for byte release 1.2's, run `cones-proof-1`), each seen to fail
on a bad input (`make eco-spare-guard-fault`, `make patch-guard-fault`,
`make cones-proof-fault`), the specification
and reference model, the RTL at full size (ten
macros, 1280-pixel lines, `LEVELS = 2`), the testbench with fifteen runs and
mutants, the formal proofs, the constraints of both modes, the flow to GDS on
the frozen outline with spare cells and a repair stage on extracted wires,
the clock tree with balanced gated branches and an SRAM branch, the sign-off
of rev A, the rev B ECO and its sign-off, the release bars of both levels,
the hand-off views of both revisions with their read-back, and the
integration notes (`doc/integration.rst`). The RTL was frozen at 17546f6 and
changed once since, for the registers that the RTL match could not pair
(`runs/16_closure.rst`).

Open, and listed as weaknesses:

- The cell count is above the specification's 32,000 cells (65,086 logic
  cells). The plan was corrected to about 68,000 after the first synthesis;
  most of the difference from 32,000 is flip-flops (13,358 against about
  9,000), in the line stores' prefetch words and the level-0 pixel delays.
- At `LEVELS = 3` the netlist has 105,727 logic cells, more than sign-off
  allows, so the block is built with two levels.
- Sign-off still counts one surviving mutant (`ife_port.sv`, line 40, reader
  2 of the weight port left out of `request_valid`). `make formal` proves by
  k-induction that reader 2 never asks alone while the port advances, which
  makes the mutant equivalent, but the proof covers one frame of any legal
  size after each core reset, without stalls, and the arguments for stalls
  and frame ends are not proved (`runs/22_weight_port_proof.rst`).
- The timing models' clock arcs start at an ideal edge on the clock pin and
  have no input-slew index. With the constraints' `sg13g2_buf_4` driving the
  clock pins of both, the models and the flat design differ by up to 83 ps
  at the slow corner and 18 ps at the fast corner (`doc/integration.rst`).
- The spare check judges the reach from the centre of each cluster to the
  centre of each cell, and finds control logic by the names of its
  registers. Combinational control cells, whose names the flat netlist does
  not keep, are held only to the 200 um reach of every cell.
- The hand-off views and the full DRC decks of release 1.1 were made from
  `signoff-7`'s databases, not from `signoff-8`'s. The DEF, netlists,
  parasitics and sign-off figures of the two runs are the same, and their GDS
  files differ only in header dates, so the SHA-256 in the DRC record is that
  of the hand-off's GDS but not that of `signoff-8`'s.
- Rev B1 meets its 0.75 ns transition limit by 29.5 ps (0.7205 ns), and two
  branches of base nets from weak drivers (183 um and 171 um) have no
  buffer, since no free spare lies within reach (`runs/26_metal_fix.rst`).
- The patch changes nine masks (Metal1 to Metal5, Via1 to Via4). A patch
  route kept to Metal4 (trial `m4-1`) adds no Metal5 or Via4 shape, but two
  base nets that gain a patch load are routed again in full and lose their
  Metal5 trunks, so both masks still change. Keeping those nets' old wires,
  or taking their signal from a net without Metal5, was not tried
  (`runs/26_metal_fix.rst`).
- In `signoff-4` the ECO read one buffered clock net at 0.824 ns where
  sign-off read 0.675 ns. The ECO's report agrees with sign-off within
  0.6 ps on the same parasitics, and a pass's own report after repair reads a
  buffered net on its old wire, which is the likely cause. Its logs are gone,
  so it was not reproduced (`runs/21_eco_convergence.rst`).

## Using the repository

The checks of every landing:

    make -j3 test

This regenerates the test cases and compares them with the committed ones,
runs `signoff` on the design description, the testbench, its coverage and
its mutants, runs
the formal proofs, takes the design through synthesis and placement with the
floorplan check and early sign-off, and runs the four-state simulation on the
netlist. For the steppings it builds the patched copy, runs its model's
self-test and its bench, and holds the constraints of `ife_revb`, `ife_a1` and
`ife_b1` to their limits on the synthesized netlists (`signoff run --early`). From a clean checkout it took 20 minutes on 15 cores.

Other targets: `make model` (reference model and cases), `make formal`,
`make formal-reach` (the weight port's cover and its failing unpaired case,
about 25 minutes, outside CI), `make flow-place`, `make flow-timing`,
`make flow-spares`, `make flow-cts`, `make flow-grt`, `make flow-route`,
`make flow-repair`, `make flow-fill`, `make flow-gds`, `make eco` (rev B),
`make xcheck`, `make scan-shift`, `make utilization`, `make spare-cells`,
`make picture`, and after `make signoff`: `make eco-correlation` (the ECO's
report on sign-off's parasitics of rev B, against sign-off's figures),
`make handoff` (GDS, LEF, netlist, SPEF, SDC and timing models of each
revision and stepping, in `build/handoff/reva`, `revb`, `a1` and `b1`; one
of them with `make handoff-a1` and so on), `make -j4
model-compare` (the timing models against the flat design, after `make
handoff`), `make handoff-figures HANDOFF_RUN=NAME` (the timing models' tables
in `doc/model_figures.rst`) and `make decks` (the main and extra DRC decks on
every level's GDS, several hours each).

For the steppings: `make stepping-function` (bench, coverage and mutants of
the patched copy), `make stepping-a1` and `make stepping-b1` (the patch flow
to GDS, with the mask comparison and the timing reports), `make signoff-a1`
and `make signoff-b1`, `make stepping-start` and `make stepping-start-fault`
(the rebuilt databases against release 1.1's digests), `make route-patch-bad`, `make route-patch-check-bad`,
`make cones-proof-fault`, `make patch-guard-fault`, `make eco-spare-guard-fault` and
`make spare-patch-test` (the checks seen to fail on bad inputs), and
`make stepping-picture`.

### Release procedure

Run these two commands in a clean checkout, one after the other:

    make signoff SIGNOFF_ARGS=--record
    make release

`make signoff` builds rev A to GDS, remaking only the stages whose inputs
changed, applies the rev B ECO to rev A's routed database, builds rev A1 and
rev B1 from them, and runs the full sign-off and the project's own checks on
the four levels, one after the other, so that no two sign-offs are at DRC and
LVS together. It writes the run's time and peak memory to
`build/signoff/run.txt`. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`.
`make release` then applies `signoff run --release` to the four levels, one
after the other, with an output folder each (`build/signoff/ife_release` and
so on). `signoff` refuses `--release` together with `--record`, so the two
cannot be one run. In `signoff-9`, the four levels of release 1.2 took 242
minutes on eight threads, outside CI (release 1.1's two levels took 158 in
`signoff-8`, and its `make release` 53). Run `make handoff` and `make decks`
afterwards for the deliverables, with nothing else beside `make decks`: two
deck runs beside a sign-off at DRC took the machine past its 47 GB, and the
kernel ended deck processes (`decks-6`).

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
| `formal/` | proofs of the register commit rules, the row plan and the weight port |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings, the physical flow stages and the hand-off views |
| `eco/` | the rev B ECO and its constraints, the steppings' patches (`eco/line_error`) and patch flow (`eco/stepping`, `eco/patch.mk`) |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of the four levels, the DRC deck configurations and the locked limits |
| `designs/` | design descriptions of the steppings, which name the patched copy |
| `doc/` | specification, interface, design review, physical flow, integration notes |
| `runs/` | run table, run records, spare cell reports and the layout pictures |
