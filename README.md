# emsplit

emsplit is the electromagnetic shower-axis and two-photon splitter of an endcap calorimeter
trigger ASIC, one copy per 60-degree sector, in ASAP7 at 962 MHz. Clusters arrive on a 64-bit
cell stream, their eight layers are stored in eight 256 x 64 SRAMs, and each layer is fitted on
one of 14 fit tiles: principal axis from energy moments, an eight-bin profile along it, and three
Gauss-Newton iterations of a one-photon and a two-photon model in binary32. A collector fits the
axis across the layers and emits one 128-bit word per cluster. The block is hierarchical, with
fit_tile hardened once and placed 14 times around a centre column. The derivative emsplit16 is the
same block with 16 tiles (fit_tile16), which takes the full two clusters a frame, and the speed
grade emsplit_grade26 is the block closed at 959 ps, 26 times the bunch clock (fit_tile_grade26).

![The routed block emsplit of release 1.4: fourteen tiles in two rows around the centre column with the eight memories (run top-34)](runs/pictures/emsplit_route.png)

![The routed derivative emsplit16: sixteen tiles, four columns on each side of the centre column (run top-38)](runs/pictures/emsplit16_route.png)

![The routed speed grade emsplit_grade26: release 1.4's arrangement at 959 ps (run top-42)](runs/pictures/emsplit_grade26_route.png)

**Release 1.6 is not recorded yet.** Its new block, the speed grade emsplit_grade26, gave SIGNOFF
PASS at fit_tile_grade26 and emsplit_grade26 from a clean checkout of commit aeb388c, with every
project script passing on its top (run record top-43). Release 1.6's make signoff of all seven
configurations and its --release runs, which the release needs, have not been made (the note
Release 1.6 says what was run). The latest recorded release is 1.5.

**Release 1.5** is commit 2c0d20c. One make signoff from a clean checkout of it rebuilt release
1.4's block (fit_tile, emsplit and emsplit_adjacent_split) byte for byte, DEF and GDS, built the
derivative's levels fit_tile16 and emsplit16, and ran the sign-off command on all five
configurations and the project's scripts on the three tops (runs tile-24, top-36, top-37, tile-25
and top-38, 158 minutes, run record top-36). Every configuration gave SIGNOFF PASS, and signoff run
--release then passed on all five. Every target of the release is met, and signoff/pending is
empty. The note Release 1.5 says what changed, what was run and what is
known. Release 1.4 (commit 475a811), release 1.3 (59bd3fc), release 1.2 (463b929), release 1.1
(3e582c9) and release 1.0 (5145cc9) still build.

Release 1.5 adds the derivative emsplit16 for sectors that need two clusters a frame. Its sources
are release 1.4's, the split rule included, in a copy that make forms: the modules are renamed to
the derivative's level names, emsplit16 and fit_tile16, so that a chip can carry both blocks, and
16 becomes the top's default tile count. The top bench is release 1.4's at 16 tiles, with its
admission and spread checks rewritten so that they still bite (the plan, Derivative emsplit16).
The tile keeps its logic (its netlist is fit_tile's but for the name) in a squarer outline, and
the top's scripts are release 1.4's, with a clock branch for the centre column matched to the tile
leaves in stages and wire. Release 1.4's block is unchanged and stays the delivered block of
emsplit: a clean build lays fit_tile, emsplit and emsplit_adjacent_split out byte for byte as
tile-22, top-33 and top-34 did.

Release 1.4 added the split rule, bit 32 of the ninth configuration beat (Interface,
Configuration), made as a metal change of release 1.3's routed top with the top's spare cells
(the plan, Late changes; eco/adjacent_split).

The RTL froze at commit 9a6f78a. Since then it has changed once, by a simulation-only check in the
tile that every fit ends within 1,536 cycles, so that the top's sustained workload judges every fit
of every tile. The synthesized netlists are unchanged by it.

## Targets and results

runs/runs.csv and runs/signoff.csv hold the runs' figures.

### emsplit

Figures are from the release runs of 1.4, tile-22, top-33 and top-34 (make signoff at commit
475a811), unless the row names another run. tile-22 rebuilt tile-21 byte for byte and top-33
rebuilt top-31, and top-34 is the changed top, the delivered block. The release runs of 1.5
(tile-24, top-36 and top-37) rebuilt all three byte for byte, DEF and GDS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every configuration | fit_tile, emsplit and emsplit_adjacent_split pass, and every project script on both tops | make signoff |
| Frozen design | the change's goals: no cell added, removed, moved or resized; ports, base layers, pins, pin order, outline and clock tree kept | 0 added, 0 removed, 0 moved, 0 resized; the frozen check passes with that keep list; 25 nets rerouted, M8, M9, V7 and V8 unchanged | sign-off frozen and goals |
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1,040 ps | setup slack +42.6 ps (tile), +58.4 ps (changed top), +36.3 ps flat; targets +42.6 (tile unchanged), +53.4 and +31.3 | sign-off; make checks-changed |
| Hold at FF | no negative slack | +9.3 ps (tile), +6.1 ps (changed top), +8.1 ps flat; targets +9.3 (tile unchanged), +3.2 and +5.2 | sign-off; make checks-changed |
| The change's paths | at full speed, no exception | the split bit's setup +208.7 ps at SS (+284.8 before), every new path over +32 ps of hold at FF | make change-paths |
| Scan shift | 100 MHz | shift setup slack +3,686 ps at SS (changed top) | sign-off |
| Skew across tiles and top | 100 ps | 54.0 ps at SS, 44.0 ps at FF over 6,673 top and 80,570 tile flip-flops (target 75); latest register 545.6 ps, a tile flip-flop at SS (target 550) | make checks-changed (flat timing) |
| Clock distribution's leaves | 10 ps apart | 4.7 ps at SS, 5.0 ps at FF on the changed layout, as on top-31 | make clock-report CLOCK_STAGE=final CLOCK_TOP=build/flow/emsplit_adjacent_split (top-32i, whose DEF top-34 repeats) |
| Port budgets | 416 ps in and out, 572 ps on frame_marker | met, port skew passes at every corner | sign-off |
| Size | about 431,000 placed cells | 429,996 synthesized in release 1.3 (14 x 29,077 + 22,918) and 430,008 with the change (22,930 at the top). 480,899 placed and 8,112 spares, as in release 1.3, of which the change uses eight | make checks-size |
| Spare cells | the plan: 40 units a tile and 64 at the top, a spare of each kind within 20 um (tile) and 25 um (top), at most 2% of the area | 18.4 um and 20.2 um; 1.09% and 1.60% of the standard-cell area; eight used by the change, counted apart | make check-spares, make check-spares-changed |
| Outline | 5:1 | 931.8 x 186.3 um (5.00:1) | sign-off |
| Tile utilization | 57% | 57.24% of synthesized cells and taps at placement, 61.6% routed | make check-floorplan-fit_tile |
| Channels between tiles | at most 10 um | 9.50 um, centre channel 9.72 um | make check-floorplan-emsplit |
| Routing layers | tiles M1 to M5, top to M7, supply M8 and M9 | as specified, 0 router and 0 DRC violations | sign-off |
| SLVT share | at most 32% | 11.4% tile, 7.4% top, 11.2% block | make checks-slvt |
| Static IR drop | 0.5% tile, 1.5% top | 0.12% tile, 1.05% changed top | sign-off |
| Scan chains | 258, at most 400 flops, the new flip-flop in one | 17 x 338 to 339 a tile, 20 x 333 to 335 at the top; chain 249 holds the new flip-flop, 335 flops, inverting; shift simulated through all 258 | make checks-changed |
| Fit time | at most 1,536 cycles | 1,448 cycles, in the tile bench and in every fit of every tile in the top's sustained workload | FIGURE fit_cycles |
| Latency | within 3,072 cycles of the later of a cluster's last word and its admission | 2,763 cycles measured (bench), 2,901 worst by the model's search | top bench workload; model/top.py |
| Function | the change's bench on its RTL and netlist, release 1.3's bench on both | pass; the split run fails on the released netlist and on 14 mutants of the new logic | sign-off bench and gatesim; make checks-release-bench |
| Coverage | 90% of lines and branches | tile 99.9% and 99.4%, changed top 98.6% and 97.9% | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | tile 27 and 16, changed top 27 and 18 | sign-off |
| Power | block at most 146.72 mW, the top's clock at most 2.26 mW | 6.26 mW a tile, 146.38 mW the block (target 146.72), the top's clock 2.18 mW (target 2.26) at TT with the sustained workload, memories counted at 4 mW each | sign-off |
| Repeatability | the same changed DEF twice; the GDS byte for byte | two builds (top-32i and top-34) gave the same DEF and GDS; the released top's GDS equal in two builds | cmp |

### emsplit16

Figures are from the release runs tile-25 (fit_tile16) and top-38 (emsplit16) of make signoff at
commit 2c0d20c, unless the row names another run. Their DEF and GDS equal those of a second clean
build and of the development runs tile-23 and top-35e (run records top-35 and top-36).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at fit_tile16 and emsplit16, every project script on emsplit16 | both pass (27 and 30 checks); floorplan, spares, reset from X, scan shift, SLVT, flat timing and the admission fault pass | make signoff |
| Setup at SS | at least +20 ps at each level and flat | +42.9 ps (tile), +95.6 ps (top), +33.9 ps flat | sign-off; make checks-emsplit16 |
| Hold at FF | at least +3 ps at each level and flat | +11.6 ps (tile), +7.9 ps (top), +8.4 ps flat | sign-off; make checks-emsplit16 |
| Clock | latest register 550 ps at SS, flat skew 75 ps, leaves 10 ps apart, port skew | 540.8 ps, a tile flip-flop; 71.5 ps at SS and 56.3 ps at FF; leaves 5.6 and 5.5 ps apart; port skew passes at every corner | make checks-emsplit16, make clock-report |
| Outline | 5:1, die within 198,700 um2 and 8,860 um2 | 991.01 x 198.18 um (5.00:1, 196,398 um2); tile 97.632 x 90.18 um (8,804.5 um2) | sign-off |
| Floorplan | tile 57%, channels at most 10 um, pin sides | 57.21% of synthesized cells and taps (window 57.05 to 57.40%); channels 9.50 um, centre 9.72 um; 588 west-edge pins on M4 | make check-floorplan-fit_tile16, -emsplit16 |
| Layers | tiles M1 to M5, top to M7, supply M8 and M9 | as specified, 0 DRC | sign-off |
| Size | about 489,000 synthesized | 488,216 (16 x 29,077 + 22,984); 547,019 placed and 9,152 spares | sign-off; make checks-emsplit16 (cell kinds) |
| Function | bench on RTL and netlists, equiv and rtl | pass; the admission run fails on a copy without P | sign-off; make check-admission-fault |
| Coverage and mutants | release 1.4's bars | tile 99.9% and 99.4%, 27 of 30 and 16 of 20; top 98.6% and 97.9%, 27 of 30 and 17 of 20 | sign-off |
| Throughput | no fit over 1,536 cycles, latency 3,072 cycles, two clusters a frame | 1,448 cycles every fit of every tile; 2,433 cycles in the workload, 2,497 in the admission run, 2,818 worst by the model's search; no cluster held | top bench; model/top.py |
| Power | block at most 161 mW at TT, the top's clock at most 2.5 mW | 159.45 mW (16 x 6.30 tiles, memories 53.7, top 4.92); clock 2.04 mW | sign-off |
| SLVT, static drop | 32%; 0.5% tile, 1.5% top | 10.4% tile, 10.8% top, 10.5% block; 0.12% and 1.15% | make checks-slvt; sign-off |
| Scan | chains of at most 400, shift through all 292 | 17 x 338 to 339 a tile, 20 x 334 to 335 at the top; shift simulated through all 292 | make checks-emsplit16 |
| Repeatability | the same DEF and GDS twice | equal in two clean builds at both levels | cmp |

### emsplit_grade26

Figures are from the grade's sign-off from a clean checkout of aeb388c (tile-28 and top-43, run
record top-43), whose DEF and GDS equal the development runs tile-27 and top-42 (run record
top-39), unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at fit_tile_grade26 and emsplit_grade26, every project script on the top | both pass (27 and 30 checks; the top's first run failed levels beside its tile, run record top-43); the tile passes again under the fit goal of 1,536 cycles (1,448, run tile-29, commit cd4f0b1); floorplan, spares, reset from X, scan shift, SLVT, flat timing and the frame faults pass | make signoff-emsplit_grade26; signoff run |
| Setup at SS, 959 ps | no negative slack at each level and flat | +40.4 ps (tile), +61.2 ps (top), +35.4 ps flat | sign-off; make checks-emsplit_grade26 |
| Hold at FF | no negative slack at each level and flat | +10.1 ps (tile), +3.3 ps (top), +8.1 ps flat | sign-off; make checks-emsplit_grade26 |
| Clock | latest register 550 ps at SS, flat skew 75 ps, leaves 10 ps apart, port skew | 531.9 ps, a tile flip-flop; 45.6 ps at SS and 52.9 ps at FF; leaves 3.5 and 6.3 ps apart; port skew passes | flat timing; the trim's check on top-42 |
| Outline | 5:1, die within 182,280 um2 and 9,250 um2 | 937.01 x 187.38 um (5.00:1, 175,577 um2); tile 105.138 x 84.78 um (8,913.6 um2) | sign-off |
| Floorplan | tile 57%, channels at most 10 um, pin sides, layers | 57.28% of synthesized cells and taps (window 57.05 to 57.42%); channels 9.34 um, centre 9.72 um; pins as emsplit's; tiles to M5, top to M7, supply M8 and M9, 0 DRC | make check-floorplan-LEVEL; sign-off |
| Size | beside release 1.4's | 439,425 synthesized (14 x 29,740 + 23,065; release 1.4 430,008), 503,292 placed and 13,936 spares (480,899 and 8,112), by kind in the plan | make checks-size |
| Function | bench on RTL and netlists, equiv and rtl, the frame run | pass; the frame run fails on a 1,536-cycle timer and on one that takes both lengths | sign-off; make check-frame-fault |
| Coverage and mutants | release 1.4's bars | tile 99.9% and 99.4%, 27 of 30 and 16 of 20, the release's survivors; top 98.7% and 98.0%, 27 of 30 and 18 of 20, the release top's survivors | sign-off |
| Cone proofs | every random-cycle cone proved | tile: 321 points in 3 units proved, none undecided; top: 55 points of u_collect.u_rcp proved | make equiv-cones-LEVEL |
| Throughput | no fit over 1,536 cycles, latency 3,328 cycles | 1,448 cycles every fit of every tile; 2,745 cycles in the workload, 2,786 in the admission run; the model's worst 2,893 cycles, 2,774 ns (release 1.4: 2,901 cycles, 3,017 ns); no cluster held | top bench; model/top.py --frame 1664 |
| Power | block at most 161 mW at TT, the top's clock at most 2.5 mW | 156.93 mW (14 x 6.86 tiles, memories 23.5 by their Liberty and 32.0 counted, top 5.43); top's clock 2.43 mW | sign-off |
| SLVT, static drop | 32%; 0.5% tile, 1.5% top | 13.8% tile, 9.7% top, 13.6% block; 0.14% and 1.13% | make checks-slvt; sign-off |
| Scan | 258 chains of at most 400, shift through all | 17 x 338 to 339 a tile, 20 x 333 to 334 at the top; shift simulated through all 258 | make checks-emsplit_grade26 |
| Repeatability | the same DEF and GDS twice | equal in two clean builds of aeb388c and in the development build, at both levels | cmp |

## Hand-off views

`make views` builds the hand-off set of the block into build/handoff from the changed top's final
layout and the tile's:
the GDS with the tiles merged in, the LEF abstract, Liberty views at SS, TT and FF (each written
in a session with that corner alone, with every port's arcs against clk and the insertion delay
inside them), the final netlists of the top and the tile with their SPEF, and the functional and
shift SDC with the port reference resolved. It checks the set before it ends. The LEF and Liberty
views are also committed in views/ (generated, as the README there says), and sign-off's rebuilt check
holds them to what the changed layout rebuilds; release 1.3's views stay in views/release_1.3 for
the released top's configuration. The Integration notes give the pins,
port timing, clock, power, drop, reset and scan figures that the chip's owner needs.

`make handoff-emsplit16` and `make handoff-emsplit_grade26` build each derived block's set in the
same way into build/handoff/BLOCK (BLOCK.gds, .lef, _slow/_typical/_fast.lib, .v, .spef, _func.sdc
and _shift.sdc, with the tile's netlist and SPEF) and check it, `make views-derived` builds both,
and `make views-commit-BLOCK` refreshes a block's committed LEF and Liberty in views/BLOCK. The
Integration notes give their figures and whether the blocks can sit on one chip.

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | implementation plan: hierarchy, units, floorplan, clock, power, scan, sizes, spare cells, late changes, the split rule's metal change, the derivative emsplit16 and the speed grade emsplit_grade26 |
| doc/interface.rst | ports, packet formats, buses, admission, result word, frame timer, reset |
| doc/arithmetic.rst | the binary32 units and their exact algorithms |
| doc/fit.rst | the tile's algorithm, instruction set, microprogram and schedule |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/verification.rst | benches, unit benches, the project's checks, and known weaknesses |
| doc/integration.rst | notes for the chip's top level |
| doc/release.rst | releases 1.0 to 1.5 and 1.6 in preparation: hand-off, what changed, what was run, what is known |
| runs/ | the table of layout and sign-off runs, and a record of each deciding run |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog of both levels, one module per file |
| model/ | the bit-exact reference model, the microprogram and its assembler |
| tests/ | the testbenches of both levels, unit benches, and generated vectors in tests/cases/ |
| constraints/ | SDC of each level in the functional and shift modes; the grade's functional SDC at 959 ps |
| flow/ | floorplan, pins, macros, power grid, scan, clock, spare-cell and ECO scripts, each level's ECO edit list (generated), and the derived levels' settings (flow/fit_tile16, flow/emsplit16, flow/fit_tile_grade26, flow/emsplit_grade26) |
| eco/ | the metal change adjacent_split: its RTL, model and bench patch, and its edit list (generated by make eco-patch) |
| derivative/ | the derived blocks' patches to their renamed copies of the sources: emsplit16's 16 tiles and bench, emsplit_grade26's frame parameter, bench and model option |
| signoff/ | sign-off configuration of each level, the specification's limits, open items |
| views/ | the committed LEF and Liberty views of the block, and of the derived blocks in views/emsplit16 and views/emsplit_grade26 (generated) |
| scripts/ | the project's own checks beside sign-off, and the scripts behind the run records' figures |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

The test command, which CI runs, is

    make ci

It runs the design and bench checks of both levels, of the change and of the two derived blocks'
levels, the tile's flow through global placement with its constraint and supply checks, the
equivalence proof of that netlist, the early sign-off of all six levels, the unit benches, the
floorplan check, the derivative's admission fault and the grade's frame faults (18 minutes in a
clean clone of commit f1c2842). `make signoff` rebuilds every level of the three blocks from a
clean checkout to GDS, and runs the sign-off command on the seven configurations, one top at a
time with the tiles beside it, and the project's own checks on the four tops; it ends with every
configuration's verdict and the machine's memory at its peak. `make signoff SIGNOFF_ARGS=--record`
also renews runs/signoff.csv. `make views` builds the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC), and `make views-commit` refreshes the committed
views after a new layout. `make eco-edits` derives each level's ECO edit list again from its routed
layout, which a new layout needs, since a list is applied only to the layout it was derived from,
and `make check-spares` measures the spare cells. `make emsplit_adjacent_split-final` applies the
change's patch to a copy, synthesizes it and runs the ECO stage's second round on the released
top; `make eco-patch` derives its edit list again, `make checks-changed` runs the project's checks
on the changed top, and `make eco-stop` shows the ECO stage stopping on a planted routing fault.
`make emsplit16-copy` and `make emsplit_grade26-copy` form the derived blocks' sources in
build/derivative/BLOCK, `make eco-edits-LEVEL` derives a level's edit list, `make checks-emsplit16`
and `make checks-emsplit_grade26` run the project's checks on each, `make emsplit16-tile-equal` and
`make emsplit_grade26-tile-equal` show each tile to be fit_tile's logic, `make check-frame-fault`
shows the grade's frame run failing on two faulty frame timers, `make signoff-release`, `make
signoff-emsplit16` and `make signoff-emsplit_grade26` sign off one block, `make handoff-BLOCK`
builds a derived block's hand-off set and `make views-commit-BLOCK` refreshes its committed views,
and `make equiv-cones-LEVEL` proves, outside CI, the cones that sign-off's rtl check leaves to
random cycles.

The project needs the installed sign-off command `signoff`, which is the block's sign-off: only
its SIGNOFF PASS at every level counts as signed off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Python 3 and the tools listed in tools/README.rst, which also says
which tool runs each step.

## Known limits

These are not failures of a sign-off check. The release notes and the Verification document give them in full.

- Sign-off's rtl check leaves some compare points to random cycles at every level (321 in each tile,
  56 at each top); make equiv-cones-LEVEL proved all of them on the final netlists, outside CI.
- The tile views leave the 5% late derate out of their clock paths. The clock trim now adds it to
  its estimate (the plan, Trim allowance), but the balance at the tree step does not, and a chip
  timer that applies the derate sees a block's latest register about 5% later than its views.
- The top bench cannot observe the return bus's grant order at 14 or 16 tiles, and two of the
  derivative's mutant survivors are new to its draw (Verification, Known weaknesses).
- Two top-level sign-off runs side by side came to within a few hundred MB of the machine's memory,
  and in one clean run the kernel killed one of them; make signoff therefore signs off one top at a
  time, with the tile sign-offs beside it.

- The router's incremental mode keeps no layer limit for the nets that a metal change touches, so
  the split rule rewired M1 to M7 and V1 to V6 where M2 and M3 would have served; M8, M9, V7 and V8
  are unchanged (the plan, Split rule; run record top-32).
- After the split rule the nearest free OR2, OA21, AO22 and spare flip-flop near collect are 29 to
  39 um from some of its logic, over the top's 25 um reach, so a later change there takes spares
  from farther units or is made in the layout.
- scripts/spare_patch.py matches nets by simulation and maps by a rule of thumb; the change's
  equivalence proof against its own netlist is what shows a list right.

- The ECO edit lists are generated from the routed layouts and committed, with the checksum of the
  routed DEF that each came from, and the change's list with that of the released final DEF. A
  change that moves a layout needs make eco-edits, and then make eco-patch, before make signoff
  passes again.
- The top's list mends hold at the top's own register inputs and output ports. A miss at a tile's
  input register from the top would need a buffer at the tile's pin, which the list does not make;
  flat timing fails on it. The clock trim rests on a model fitted to six probe layouts and is held
  to its prediction within 2 ps.
- A spare flip-flop joins a leaf and a chain of that leaf in a metal change. The spare check
  measures the reach of every kind of spare, not the distance to such a leaf.
- The block has 480,899 placed cells against about 431,000, and 8,112 spares apart: the
  synthesized count was matched, and layout adds repair, hold and clock buffers. The tile scan
  wires from the west-edge ports carry 2,645 planned repeaters, one at every channel between tile
  columns, which M6's extracted RC and the cells' 320 ps slew limit call for (the plan, Scan wires).
- The block's power of 146.38 mW is close to release 1.1's 146.72 mW, so there is little room for
  upsizing. A tile's power moved by up to 0.19 mW between layouts of the same netlist, with the size
  of its clock tree (run record top-24).
- The last dispatch-bus stage drives all 14 tiles from one register set, about 410 um each way. It
  meets timing.
- Surviving mutants, the grant order that no top-level run can observe, and the other weaknesses of
  the benches are listed in the Verification document (Known weaknesses).
- Figures that rest on the memories' typical-only timing and power model are estimates.
