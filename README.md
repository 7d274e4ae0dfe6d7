# emsplit

emsplit is the electromagnetic shower-axis and two-photon splitter of an endcap calorimeter
trigger ASIC, one copy per 60-degree sector, in ASAP7 at 962 MHz. Clusters arrive on a 64-bit
cell stream, their eight layers are stored in eight 256 x 64 SRAMs, and each layer is fitted on
one of 14 fit tiles: principal axis from energy moments, an eight-bin profile along it, and three
Gauss-Newton iterations of a one-photon and a two-photon model in binary32. A collector fits the
axis across the layers and emits one 128-bit word per cluster. The block is hierarchical, with
fit_tile hardened once and placed 14 times around a centre column.

![The routed block: fourteen tiles in two rows around the centre column with the eight memories (run top-07)](runs/pictures/emsplit_route.png)

**Not signed off.** The sign-off command passed at both levels: SIGNOFF PASS for fit_tile (run
tile-08) and for emsplit (run top-09). Top-09 missed hold at FF by 7.6 ps at its output ports in the
project's flat timing (make checks-flat). Top-10 repairs port hold with a margin and passes flat
timing in both modes at SS and FF, but has had no whole sign-off run yet, so the block is not
signed off until one make signoff passes at both levels.
The RTL is frozen at commit 9a6f78a: later RTL changes need a reason from a report, a review
finding or a failing test. Open items are listed in signoff/pending, in doc/verification.rst
(Known weaknesses) and below.

## Targets and results

Figures are from the runs named, at commit or run as runs/runs.csv gives them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock at SS, 0.63 V, 100 C, 5% OCV | 1,040 ps | setup slack +28.3 ps (tile), +22.1 ps (top), +3.4 ps flat | tile-08, top-09 sign-off, make checks-flat on top-10 |
| Hold at FF | no negative slack | +8.5 ps (tile), +8.7 ps (top); flat +8.7 ps | as above; make checks-flat on top-10 |
| Scan shift | 100 MHz | shift setup slack +2,834 ps at SS | top-09 sign-off |
| Skew across tiles and top | 100 ps | 63.4 ps at SS, 52.8 ps at FF | make checks-flat on top-10 |
| Port budgets | 416 ps in and out, 572 ps on frame_marker | met; port registers within 41.0 ps of the mean arrival | top-09 sign-off |
| Size | about 431,000 placed cells | 430,039 synthesized (14 x 29,077 + 22,961). 501,395 placed (14 x 32,019 + 53,129), of which 422,698 are synthesized cells left after repair and 78,697 were added in layout: 61,547 by repair, 9,473 hold buffers and 7,677 clock buffers, scan output buffers and ties | first synthesis; make checks-size on tile-10 and top-13 |
| Outline | 5:1 | 931.8 x 186.3 um (5.00:1) | top-07 |
| Tile utilization | 57% | 58.8% at the floorplan, 63.1% routed | make check-floorplan-fit_tile; tile-08 |
| Channels between tiles | at most 10 um | 9.50 um, centre channel 9.72 um | make check-floorplan-emsplit |
| Routing layers | tiles M1 to M5, top to M7, supply M8 and M9 | as specified, 0 router violations | sign-off routing |
| SLVT share | at most 32% | 12.3% tile, 13.7% top, 12.5% block (final netlists) | make checks-slvt on tile-10 and top-13 |
| Static IR drop | 0.5% tile, 1.5% top | 0.15% tile, 1.05% VDD and 1.04% VSS top | tile-08, top-09 |
| Scan chains | at most 400 flops | 17 x 339 a tile, 20 x 334 at the top, shift simulated through all 258 | make checks |
| Fit time | at most 1,536 cycles | 1,448 cycles | FIGURE fit_cycles, tile bench |
| Latency | within 3,072 cycles | 2,763 cycles measured (bench), 2,901 worst by the model's search | top bench workload; model/top.py |
| Coverage | 90% of lines and branches | tile 99.9% and 99.5%, top 98.1% and 97.2% | tile-08, top-09 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | tile 27 and 15, top 27 and 17 | tile-08, top-09 sign-off |


## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | implementation plan: hierarchy, units, floorplan, clock, power, scan, sizes |
| doc/interface.rst | ports, packet formats, buses, admission, result word, frame timer, reset |
| doc/arithmetic.rst | the binary32 units and their exact algorithms |
| doc/fit.rst | the tile's algorithm, instruction set, microprogram and schedule |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/integration.rst | notes for the chip's top level |
| runs/ | the table of layout and sign-off runs, and a record of each deciding run |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog of both levels, one module per file |
| model/ | the bit-exact reference model, the microprogram and its assembler |
| tests/ | the testbenches of both levels, unit benches, and generated vectors in tests/cases/ |
| constraints/ | SDC of each level in the functional and shift modes |
| flow/ | floorplan, pins, macros, power grid, scan and clock scripts, by level |
| signoff/ | sign-off configuration of each level, the specification's limits, open items |
| scripts/ | the project's own checks beside sign-off |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |

## Use

The test command, which CI runs, is

    make ci

It runs the design and bench checks of both levels, the tile's flow through global placement with
its constraint and supply checks, the equivalence proof of that netlist, the early sign-off of
both levels and the floorplan check. `make signoff` rebuilds both levels from a clean checkout to
GDS and runs the sign-off command and the project's own checks. `make views` builds the hand-off
views (GDS, LEF, Liberty, netlist, SPEF, SDC).

The project needs the installed sign-off command `signoff`, which is the block's sign-off: only
its SIGNOFF PASS at every level counts as signed off. It also needs OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Python 3 and the tools listed in tools/README.rst, which also says
which tool runs each step.

## Open items

- The tile has 29,077 synthesized cells and 5,755 flip-flops against the planned 26,000 and
  4,500, and the top 22,961 against 15,000. 14 tiles bring the synthesized block nearest 431,000
  cells, but repair, clock and hold buffers take the placed count to 540,804.
- The top's clock uses the tree builder with a skew bound, the memories on copied leaf buffers
  and the tiles balanced by their views' insertion delay, not the planned trunk along the centre
  channel. Flat skew is 65.1 ps against 100 ps, and the insertion delay to the farthest tile
  flip-flop is 676 ps at SS against the planned 550 ps.
- The last dispatch-bus stage drives all 14 tiles from one register set, about 410 um each way.
  It meets timing and is the longest path on the die.
- The weaknesses of the benches found by probes are listed in doc/verification.rst.
