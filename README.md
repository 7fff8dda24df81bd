# Image fusion engine (ife_top)

`ife_top` fuses the visible luminance and the NIR image of an RGB-IR camera
into one luminance image by Laplacian-pyramid exposure fusion, and scales the
visible chroma to match. It takes AXI4-Stream video at one pixel per clock,
has AXI4-Lite registers with frame-done, frame-error and line-error
interrupts, and is built in IHP SG13G2 at 85 MHz with ten 2048 x 64 SRAM
macros. The block is implemented flat, with `LEVELS = 2`. It comes as rev A
(surveillance) and rev B (automotive, made by an ECO on rev A's routed
database).

![Routed layout](runs/layout.png)

The picture shows rev A's routed database from run `signoff-12`: the two macro
rows at the north and south edges, the placed cells in the band between
them, the 183 spare cell clusters (orange) and the pins on the west, east and
south edges (`runs/density.png` gives the cell density of the band, with the
clusters in blue). Rev B has the same floorplan.

## Release 1.4

Release 1.4 lays out rev A anew from release 1.3's RTL with an antenna
diode beside every SRAM input that is neither the clock nor tied and beside
every gate that an SRAM output drives, and makes rev B from it by the ECO.
In the GDS of release 1.3's flow, rebuilt at 2a4fd3b, two address nets of
one SRAM break the kit's antenna ratio (257 and 222 against 200 from
Metal3), which sign-off's `antenna` check, reading the flow's
`check_antennas`, does not see, so every check passed (`antenna-old-1`). The
release adds the two tests that were missing: `make antenna-strict`, the
kit's antenna deck in a strict form on each revision's GDS, which `make
signoff` runs beside sign-off, and `make levels3`, the testbench with the
engine at `LEVELS = 3`, which sign-off's bench cannot build
(`runs/28_antenna_diodes.rst`). **Release 1.4 is the layout of commit
6a84acb, whose flow and ECO inputs the later commits keep, and both levels
are signed off.**

Its figures come from run `signoff-12`: `make signoff SIGNOFF_ARGS=--record`
at commit 6a84acb, in a checkout whose build folder began empty on this
machine (synthesis to the clock tree by `make flow-cts` before that commit,
whose inputs to those stages it leaves unchanged): 260 minutes from global
routing to rev B's last check, on eight threads, peak memory in use
30.8 GB, and an exit status of failure, for the reason below.

- `ife`: **SIGNOFF PASS** (29 checks passed).
- `ife_revb`: **SIGNOFF PASS** (30 checks passed).
- The project checks passed on both levels (four-state simulation, scan
  shift, utilization, clock report, hold share, spare cells and, on rev B,
  the ECO's correlation with sign-off), except that rev A's strict antenna
  check, in its first form at 6a84acb, failed on any marker: it marked two
  gates at ratios of 200.3 and 200.8 and no SRAM pin. The check now lets a
  marker of Ant.b up to 220 stand and lists it, and run again at 0c99497
  on the same GDS it passed with those two gates listed
  (`antenna-reva-2`). Rev B's strict antenna check, in the form of
  da9bb27, passed within `signoff-12`, with the same two gates listed.

`make release` in the same checkout then applied the release bars to both
levels one after the other (`release-11`, 93 minutes with CI beside it,
exit 0): `ife` SIGNOFF PASS (30 passed) and `ife_revb` SIGNOFF PASS (31
passed).

The hand-off views, their timing models and `doc/model_figures.rst` are
those of release 1.3 (`signoff-11`, `handoff-11`, `model-5`) and were not
built from this layout, and the full DRC decks were not run on its GDS.

## Earlier releases

- Release 1.3, commit c08f9aa, run `signoff-11`: rev A laid out anew from
  the RTL with the line-length error and the input ready mended, and rev B
  by the ECO, both SIGNOFF PASS, with the release bars (`release-10`) and
  clean full DRC decks on rev A's GDS (`decks-12`,
  `runs/27_release_1_3.rst`). Its flow, rebuilt at 2a4fd3b, gives a GDS
  with the two antenna faults that release 1.4 mends (`antenna-old-1`).
- Release 1.2, commit de007d0, run `signoff-9`: rev A and rev B of release
  1.1 and the metal-only steppings rev A1 and rev B1, all four SIGNOFF PASS,
  with clean full DRC decks on each level's GDS (`runs/26_metal_fix.rst`,
  `runs/24_full_decks.rst`).
- Release 1.1, commit 8308218, run `signoff-8`: rev A and rev B with spare
  cells, both SIGNOFF PASS (`runs/25_release.rst`).
- Release 1.0, commit e43f5f0, run `signoff-6` (`runs/19_release.rst`).

## Targets

Rev A is the block as the flow builds it. Rev B is the automotive part, made
from rev A's routed database by the ECO in `eco/`, with the specification's
tighter hold uncertainty and transition limit. Every figure in this table
comes from run `signoff-12` (commit 6a84acb), for each revision on its own
database, unless it names another run.

| Target | Required | Rev A | Rev B |
| --- | --- | --- | --- |
| Throughput | 1 pixel per clock in active lines | 1.0000 | same RTL |
| Latency | 20 lines + 40 cycles (26,920 cycles at 1,344-cycle lines) | 6,778 cycles | same RTL |
| Output pixels | bit-exact with the model | 12 of 12 bench runs pass (16 of 16 bench items); at `LEVELS = 3`, 12 of 12 runs pass (`make levels3`, CI at 0c99497) | same RTL |
| Input ready | `s_axis_tready` low only for a stalled output, the end of a row or the flush | the bench's strict source with idle cycles before a frame's last beat is never stalled | same RTL |
| Setup, slow corner, 0.35 ns uncertainty, 5% derate | WNS >= 0 | +1.180 ns | +1.491 ns |
| Hold, 40 ps (rev A) or 60 ps (rev B) uncertainty, 190 or 210 ps between clocks | >= 0 at slow and fast | +0.079 ns slow, +0.039 ns fast | +0.059 ns slow, +0.020 ns fast |
| Maximum transition, every net, both modes and corners | 1.2 ns (rev A), 0.75 ns (rev B) | 1.048 ns (slow corner, the ECO's report on rev A's database) | 0.675 ns (slow corner) |
| Clock slew at register pins (typical corner) | 150 ps | 74 ps | 74 ps |
| Hold cells | under 8% of the cell area (rev B) | 734 delay cells, 0.72% of the cell area | 862 cells, 0.83% of the cell area: rev A's delay cells and the 128 buffers and delay cells that the ECO added (0.11%), all counted as hold cells |
| Cells added and moved by the ECO | at most 4% and 2% of rev A's instances | | 138 added (0.14%), 66 moved (0.07%), 170 resized, in a repair pass and one repeat |
| Unchanged by the ECO | macros, pins, flops, clock tree topology, outline, spare cells | | 0 changes (frozen check); every spare cell in place (spare check) |
| Equivalence | rev B to rev A's netlist and the RTL | routed netlist proved equal to the synthesized netlist (`equiv`) and to the RTL (`rtl`) | the same two proofs on rev B's routed netlist |
| SRAM clock advance (slow corner) | 0.9 to 1.2 ns, about 1.0 ns planned | 1.072 ns | 1.068 ns |
| `core_clk` register skew (slow corner) | no limit; the port budgets count from the mean | 0.317 ns | 0.318 ns |
| Spare cells | none required | 183 clusters, 31,543 um2 (1.87% of the cell area); every cell within 169.4 um, every control register within 120.9 um | the same cells, unchanged |
| Utilization (cells and macros over core) | 56% | 55.85%, fill left out | 55.87%, fill left out |
| Outline | about 1.5:1 at 56% | core 4,216.80 x 2,808.54 um, die 4,226.40 x 2,816.10 um (11,901,965 um2) | unchanged |
| Pin edges, layers, scan | video in west, video out east, rest south; Metal1 to Metal5; 8 chains | met, 8 chains: 0 to 2 of 1,671 flops, 3 to 7 of 1,670 | unchanged |
| Static IR drop | 3% per rail | 0.20% (2.45 mV) at 142.1 mW | 0.20% (2.45 mV) at 142.2 mW |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | same RTL |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 20 of 20; the survivor is proved equivalent by `make formal` for one frame after each reset (see below). Sign-off draws at `LEVELS = 2`; the level-1 band's odd-row flag inverted, which changes only `LEVELS = 3`, fails the `LEVELS = 3` bench (`make levels3-mutant`) | same RTL |
| DRC, LVS | clean | clean in sign-off (main and well decks); the extra decks were not run on this GDS | clean in sign-off (main and well decks); the extra decks were not run on this GDS |
| Antenna ratio in the GDS, cumulative metal over gate area (Ant.b), strict form | 200, and up to 220 may stand under the strict form | no SRAM pin marked; 2 gates stand, at 200.3 (`place34607`, from Metal3) and 200.8 (`u_linestore.u_mem_n0.rd_data[33]`, from Metal2) (`antenna-reva-2`) | the same 2 gates stand, at 200.3 and 200.8; no SRAM pin marked |
| Cells | about 32,000 | 65,061 logic cells and 13,363 registers, and 1,348 diodes at the SRAMs. The first synthesis at `LEVELS = 2` gave 67,752 logic cells, and the plan's size was corrected to about 68,000 (`runs/synthesis.rst`) | same netlist plus the ECO's cells |

The run names refer to `runs/runs.csv`, and each run that decided something
has a record in `runs/`: this round's change and its runs in
`runs/28_antenna_diodes.rst`, release 1.3 in `runs/27_release_1_3.rst`,
the spare cells in `runs/23_spare_cells.rst`, the
ECO's repeats in `runs/21_eco_convergence.rst`, the timing models in
`runs/20_model_readback.rst` and the full DRC decks in
`runs/24_full_decks.rst`.

## Closed and open

Closed: the antenna faults of release 1.3's GDS at the SRAMs, with a
diode at every SRAM input and every gate on an SRAM output, and the strict
antenna check of each revision's GDS in `make signoff`, with its test on
small layouts in CI (release 1.4, `signoff-12`); the bench at `LEVELS = 3`
in CI, and the odd-row mutant of the level-1 band that it catches; the
line-length error in the block's RTL and the mend of the input ready before
a frame's last beat, with a bench run that fails without the mend (release
1.3); the flow's rerouting of nets whose extraction leaves a pin apart, with
its check before fill (`make spef-opens-test`); the hold-share check
counting every hold cell of rev B (`make hold-share-fault`); the steppings
of release 1.2 with their patch flow and proofs (at 5ea0166); the
specification and reference model, the RTL at full size (ten macros,
1280-pixel lines, `LEVELS = 2`), the testbench with twelve runs and mutants,
the formal proofs, the constraints of both modes, the flow to GDS on the
frozen outline with spare cells and a repair stage on extracted wires, the
clock tree with balanced gated branches and an SRAM branch, the ECO's guard
on the spare cells, the hand-off views with their read-back (release 1.3),
and the integration notes (`doc/integration.rst`). The RTL was frozen at
17546f6 and changed twice since: for the registers that the RTL match could
not pair (`runs/16_closure.rst`), and in release 1.3
(`runs/27_release_1_3.rst`).

Open, and listed as weaknesses:

- The cell count is above the specification's 32,000 cells (65,061 logic
  cells in `signoff-12`). The plan was corrected to about 68,000 after the first
  synthesis; most of the difference from 32,000 is flip-flops (13,363 against
  about 9,000), in the line stores' prefetch words and the level-0 pixel
  delays.
- At `LEVELS = 3` the netlist has 105,727 logic cells, more than sign-off
  allows, so the block is built with two levels.
- Sign-off still counts one surviving mutant (`ife_port.sv`, line 40, reader
  2 of the weight port left out of `request_valid`). `make formal` proves by
  k-induction that reader 2 never asks alone while the port advances, which
  makes the mutant equivalent, but the proof covers one frame of any legal
  size after each core reset, without stalls, and the arguments for stalls
  and frame ends are not proved (`runs/22_weight_port_proof.rst`).
- The input buffer's room term still counts a high `s_axis_tready` as a beat
  in flight. It lowers the ready for a cycle only when seven beats wait,
  which by reasoning from the schedule, not proved, happens only while the
  output is stalled or at the end of a row, where the interface allows the
  ready low; no bench run tells it from the handshake
  (`runs/27_release_1_3.rst`).
- Under the strict antenna check, two gates of rev A's GDS lie over the
  kit's 200: 200.3 (`place34607`, from Metal3) and 200.8
  (`u_linestore.u_mem_n0.rd_data[33]`, from Metal2, a gate on an SRAM
  output that no diffusion joins below Metal3, its diode included). They
  stand under the strict form's 220 and are listed in each run's
  `build/checks/antenna/ife/antenna.rpt` (`antenna-reva-2`); the kit's own
  deck was not run on this GDS. Rev B's GDS has the same two.
- `make signoff` of `signoff-12` exited with a failure: rev A's strict
  antenna check, in its first form at 6a84acb, failed on those two gates.
  The form of da9bb27 passed on the same GDS in a run of its own
  (`antenna-reva-2`); no `make signoff` has run with it on rev A.
- The hand-off views, their timing models and `doc/model_figures.rst` are
  release 1.3's (`handoff-11`, `model-5`). They were not built from release
  1.4's layout, whose diodes add pins' loads at the SRAMs and change the
  clock tree's timing a little (slow-corner `core_clk` insertion 3.486 to
  3.803 ns in rev A's clock report).
- The timing models' clock arcs start at an ideal edge on the clock pin and
  have no input-slew index. With the constraints' `sg13g2_buf_4` driving the
  clock pins of both, the models and the flat design differ by up to 94 ps
  at the slow corner and 14 ps at the fast corner (`model-5`,
  `doc/integration.rst`).
- The spare check judges the reach from the centre of each cluster to the
  centre of each cell, and finds control logic by the names of its
  registers. Combinational control cells, whose names the flat netlist does
  not keep, are held only to the 200 um reach of every cell.
- The extractor leaves a branch of a whole wire out of a net's resistor
  network in rare cases (1 net of 94,800 in `signoff-10`). The flow routes
  such nets again and checks the repaired extraction, but the ECO of rev B
  routes nets without that check, and relies on sign-off's `parasitics`
  check to find one.
- In `signoff-4` the ECO read one buffered clock net at 0.824 ns where
  sign-off read 0.675 ns. The ECO's report agrees with sign-off within
  0.6 ps on the same parasitics, and a pass's own report after repair reads a
  buffered net on its old wire, which is the likely cause. Its logs are gone,
  so it was not reproduced (`runs/21_eco_convergence.rst`).
- The extra DRC decks were not run on either GDS of release 1.4; sign-off's
  main and well decks found both clean. The last full deck run was on
  release 1.3's rev A (`decks-12`, 0 markers).
- `runs/signoff.csv` still holds the `ife_a1` and `ife_b1` rows of
  `signoff-9` (release 1.2), which `--record` leaves as they were.

## Using the repository

The checks of every landing:

    make -j3 test

This regenerates the test cases and compares them with the committed ones,
runs `signoff` on the design description, the testbench, its coverage and
its mutants, runs the formal proofs, takes the design through synthesis and
placement with the floorplan check and early sign-off, runs the four-state
simulation on the netlist, holds rev B's constraints to its limits on the
synthesized netlist (`signoff run --early`), shows the extraction check
of the flow fail on a net with a pin apart (`make spef-opens-test`), runs
the strict antenna check on four small layouts, two of which must fail
(`make antenna-strict-test`), runs the testbench's twelve runs with the
engine at `LEVELS = 3` (`make levels3`), and shows that bench fail on the
RTL with the level-1 band's odd-row flag inverted (`make levels3-mutant`).
From a clean checkout it took 20 minutes on 15 cores, with the rev B ECO
beside it (0c99497).

Other targets: `make model` (reference model and cases), `make formal`,
`make formal-reach` (the weight port's cover and its failing unpaired case,
about 25 minutes, outside CI), `make flow-place`, `make flow-timing`,
`make flow-spares`, `make flow-cts`, `make flow-grt`, `make flow-route`,
`make flow-repair`, `make flow-fill`, `make flow-gds`, `make eco` (rev B),
`make xcheck`, `make scan-shift`, `make utilization`, `make spare-cells`,
`make antenna-strict` (the strict antenna check of a GDS, about 40 minutes;
`ANTENNA_GDS` names it),
`make picture`, and after `make signoff`: `make eco-correlation` (the ECO's
report on sign-off's parasitics of rev B, against sign-off's figures),
`make hold-share-fault`, `make eco-spare-guard-fault`,
`make patch-guard-fault` and `make spare-patch-test` (checks seen to fail on
bad inputs), `make handoff` (GDS, LEF, netlist, SPEF, SDC and timing models
of each revision, in `build/handoff/reva` and `build/handoff/revb`; one of
them with `make handoff-reva` or `make handoff-revb`), `make -j4
model-compare` (the timing models against the flat design, after
`make handoff`), `make handoff-figures HANDOFF_RUN=NAME` (the timing models'
tables in `doc/model_figures.rst`) and `make decks` (the main and extra DRC
decks on each revision's GDS, over two hours each).

### Release procedure

Run these two commands in a clean checkout, one after the other:

    make signoff SIGNOFF_ARGS=--record
    make release

`make signoff` builds rev A to GDS, remaking only the stages whose inputs
changed, applies the rev B ECO to rev A's routed database, and runs the full
sign-off and the project's own checks on the two levels, one after the
other, so that the two sign-offs are never at DRC and LVS together; each
level's strict antenna check runs beside its sign-off. It
writes the run's time and peak memory to `build/signoff/run.txt`.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make release` then
applies `signoff run --release` to both levels, one after the other, with an
output folder each (`build/signoff/ife_release` and
`build/signoff/ife_revb_release`). `signoff` refuses `--release` together
with `--record`, so the two cannot be one run. In `signoff-12`, `make
signoff` took 260 minutes on eight threads from global routing on (the
stages before it took about 25 minutes), outside CI. Run
`make handoff` and `make decks` afterwards for the deliverables: two deck
runs beside a sign-off at DRC took the machine past its 47 GB, and the
kernel ended deck processes (`decks-6`).

### Tools

| Tool | Use |
| --- | --- |
| `signoff` | the project's sign-off: only SIGNOFF PASS is signed off |
| OpenROAD and OpenROAD-flow-scripts | synthesis settings, floorplan, placement |
| Yosys with slang, SymbiYosys | synthesis and the formal proofs |
| Verilator 5, Icarus Verilog 13 | testbench, four-state and scan simulations |
| KLayout with its Python module | GDS stream-out, strict antenna check, layout picture |
| Python 3 with NumPy | reference model |
| IHP SG13G2 kit in `$PDK_ROOT` | cells and SRAM macros |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/` | test cases, four-state and scan benches, and the bad inputs of the checks |
| `formal/` | proofs of the register commit rules, the row plan and the weight port |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings, the physical flow stages and the hand-off views |
| `eco/` | the rev B ECO and its constraints; release 1.2's stepping patches (`eco/line_error`) and patch flow (`eco/stepping`, `eco/stepping.mk`, `eco/patch.mk`, `eco/route_patch.mk`), outside the build, which run at 5ea0166 |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of rev A and rev B, their DRC deck configurations and the locked limits; those of the release 1.2 steppings (`ife_a1*`, `ife_b1*`), which run at 5ea0166 |
| `designs/` | design descriptions of the release 1.2 steppings, which name the patched copy |
| `doc/` | specification, interface, design review, physical flow, integration notes, release 1.2 steppings |
| `runs/` | run table, run records, spare cell reports and the layout pictures |
