emsplit implementation plan
===========================

emsplit is the electromagnetic shower-axis and two-photon splitter of the endcap calorimeter
trigger. The chip carries six copies, one per 60-degree sector, each in a long strip between the
clusterizer and the candidate sorter. This document is the block's specification at the level of
its structure. It gives the hierarchy, the units, the floorplan, the clock, the power grid, scan
and the derivation of the main sizes and margins. The Interface document specifies the ports and
buses, the Arithmetic document the binary32 units, and the Fit document the tile's algorithm and
program.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Clock
     - 962 MHz (1,040 ps) at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF
   * - Scan shift clock
     - 100 MHz
   * - Uncertainty
     - 31 ps setup, 8 ps hold
   * - Skew across tiles and top
     - 100 ps
   * - Input delay
     - 416 ps on cs_* and res_ready, 572 ps on frame_marker
   * - Output delay
     - 416 ps on res_* and cs_ready
   * - Size
     - about 431,000 placed cells, eight 256 x 64 SRAMs
   * - Outline
     - 5:1 rectangle, long side east-west
   * - Tile utilization
     - 57%
   * - Channels between tiles
     - at most 10 um
   * - Routing layers
     - tiles M1 to M5, top up to M7, supply on M8 and M9
   * - SLVT share
     - at most 32% of cells at each level and for the block
   * - Static IR drop
     - 2% per rail, 0.5% inside a tile and 1.5% at the top, 4 mW per SRAM
   * - Scan
     - full scan, chains of at most 400 flops (360 planned)
   * - Fit time
     - at most 1,536 cycles a layer fit, 1,480 planned
   * - Latency
     - each cluster's result word leaves within 3,072 cycles of the later of its last input word and
       its admission

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Contents
   * - top
     - emsplit
     - 1
     - the centre units, eight layer memories, the bus pipelines and the tiles
   * - partition
     - fit_tile
     - NUM_TILES
     - one layer fit at a time

fit_tile is hardened once and placed NUM_TILES times. It has no parameters that the top sets.
NUM_TILES is set from the first synthesis so that NUM_TILES tiles and the top's own cells come
nearest 431,000 cells. The planned sizes are 26,000 cells a tile and 15,000 in the top.

Units of the top
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - reset_pipe
     - registers rst_n at its pin, carries it to the centre and the tiles in pipeline stages,
       stretches it to RESET_HOLD cycles and releases the tiles before the centre units
   * - frame_timer
     - frame count, frame number and the sticky frame_error
   * - ingress
     - packet parsing, format faults, admission tokens, slot allocation, memory writes,
       configuration writes, degenerate-layer flags
   * - config_regs
     - Gaussian width and position of each layer, split threshold
   * - layer_mem
     - wrapper of one fakeram_256x64, eight copies
   * - dispatch
     - job queue in admission order, tile choice, the 33-beat job, the order queue for collect
   * - collect
     - return-bus grants in dispatch order, per-slot binary32 sums, axis fit, split decision,
       result word
   * - db_pipe, rb_pipe
     - register stages of the dispatch and return buses in the centre channel

Units of the tile
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Latency
   * - tile_rx
     - dispatch-bus pin registers, job header decode, cell writes
     -
   * - moments
     - exact integer energy moments while the cells load
     -
   * - cell_buffer
     - 64 x 32 flip-flops, the cells, then the scratch store
     - 1 cycle
   * - regfile
     - 32 x 32 flip-flops, three read and two write ports, bypass from both write ports
     - read in the issue cycle
   * - fma
     - binary32 a x b + c with one rounding
     - 6 cycles
   * - rcp
     - reciprocal and reciprocal square root from a table seed and a refinement
     - 6 cycles
   * - gauss
     - exp(-z^2/2) from a table with linear interpolation
     - 4 cycles
   * - bins
     - eight integer energy accumulators
     - 1 cycle
   * - seq
     - microprogram engine, loop counters, issue of one FMA and one second-slot operation a
       cycle
     -
   * - tile_tx
     - output buffer and return-bus sender
     -

Throughput and latency
----------------------

A tile fits one layer in fit_cycles, which the Fit document's schedule fixes for every job.
NUM_TILES tiles therefore fit NUM_TILES layers, NUM_TILES / 8 clusters, a frame, provided that
fit_cycles is at most F = 1,536.

The admission rule of the Interface document bounds the work that can stand in front of a
cluster. The count T never exceeds NUM_TILES - P, and it gains NUM_TILES tokens a frame, one at a
time. The jobs admitted in any window of one frame, together with the admitted jobs whose data
is still arriving, are therefore at most NUM_TILES plus the tokens gained in that window. A job
then waits at most for one earlier round of NUM_TILES jobs on the tiles, and the worst latency
from the later of a cluster's last word and its admission to its result is one dispatch round,
two fits and the collection. The
model searches arrival patterns for the worst case (python3 model/top.py --fit-cycles N, at
commit 5a87df6). Its figures leave out the waits of cell beats behind dispatch reads, which only
delay a cluster's last word, so they err high.

.. list-table::
   :header-rows: 1

   * - fit_cycles
     - 12 tiles
     - 14 tiles
     - 16 tiles
     - Limit
   * - 1,448 (the schedule)
     - 2,848
     - 2,901
     - 2,818
     - 3,072
   * - 1,480 (the plan's target)
     - 2,912
     - 2,965
     - 2,914
     - 3,072

A refill of NUM_TILES once a frame, which the first form of the rule used, threw away the tokens
left over after each cluster and admitted only one cluster a frame with 12 or 14 tiles, and let
2 x NUM_TILES jobs in at once with 16 tiles (3,452 cycles).

Floorplan
---------

The die is a strip with its long side east-west and an aspect ratio of 5:1. A centre column holds
the top's logic and the eight memories, and the tiles sit in two rows on either side of it, four
tile columns west of it and three east. The south row is mirrored about the x axis, so that every
tile has its bus, clock and scan pins on the edge that faces the horizontal centre channel. Every
channel between tiles, the centre channel included, is at most 10 um wide. The centre channel
carries the dispatch and return buses, the reset and scan wires, the clock distribution, and their
repeaters and pipeline registers. Top-level wires also cross the tiles on M6 and M7.

In the centre column, ingress sits under the cs\_ pins at the north edge, collect above the res\_
pins at the south edge, and dispatch in the middle where the centre channel meets the column. The
eight memories stand in two rows of four. Each pair faces its pins (all on one edge of the
fakeram) towards a shared channel of routing and logic. frame_marker, frame_error, rst_n and the
scan ports are on the west edge. Their registers sit within a few microns of the pins, and they
are carried to and from the centre in pipeline stages. The scan ports of the north tiles' chains
lie on the north part of the west edge and those of the south tiles on the south part, so that
their wires cross the tile rows and leave the centre channel to the buses. A tile has its scan
pins at the east end of its channel edge. Every port's register sits at its pin,
because port budgets count from the mean clock arrival and sign-off holds every register on a port
path within 5% of the period (52 ps) of the port registers' mean.

Sizes
~~~~~

The tile's size is estimated from its flip-flops and logic. A tile has about 4,500 flip-flops
(register file 1,024, cell buffer 2,048, pipelines, bins, output buffer). At 0.3645 um2 for a
scan flip-flop and about 0.09 um2 for the other cells, its cells take about 3,600 um2, so at 57%
utilization the tile is about 6,300 um2. With 16 tiles, a centre column of about 90 um and 10 um
channels, a 5:1 strip needs tiles of about 80 x 78 um. These figures are redone from the first
synthesis in the section below.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis at full size (make fit_tile-synth and make emsplit-synth at commit 3ca8ec2,
slow corner, 1,040 ps) gives the following counts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - fit_tile
     - 29,077
     - 5,755
     - 4,357
   * - emsplit, own logic and memories
     - 22,961
     - 6,672
     - 9,170

NUM_TILES is 14, which gives 14 x 29,077 + 22,961 = 430,039 cells, nearest to 431,000 (12 tiles
give 371,885 and 16 give 488,193). The tile is 12% above the planned 26,000 cells and the top is
53% above its planned 15,000, mostly because the tile has 5,755 flip-flops against the 4,500
planned (the arithmetic pipelines and the engine's taps) and the top holds 6,672 (per-slot sums,
the input queue and the bus stages). Nothing was padded or cut to meet the plan's figures.

The specification's cells settings (52,000 for fit_tile and 30,000 for emsplit) are ceilings at
twice each level's estimate, because synthesis settings alone move a count by about half. They are
not planned sizes, and the counts above lie well inside them.

The scan chains follow from the flip-flops. TILE_CHAINS is 17 (339 flip-flops a chain) and
TOP_CHAINS is 20 (334 a chain), so SCAN_CHAINS is 14 x 17 + 20 = 258.

The outline follows from the tile's area. With scan flip-flops the tile's cells take about
4,900 um2, so at 57% its core is about 8,600 um2. Two rows of seven tiles with a centre column
must make a 5:1 strip. For a tile of height h and area A, with 10 um channels, the strip is about
2h + 18 um high and 7 (A / h + 10) + C wide, where C is the centre column. Setting the width to
five times the height leaves C = 10h + 22 - 7A / h, which is about 110 to 130 um for h of 83 to
84 um. The tile is therefore made wider than tall, with its height 0.8 of its width (about
105 x 84 um), and the strip is about 930 x 186 um. The layout runs give the exact figures in the
runs table.

Scan wires
~~~~~~~~~~

Each of the 238 tile chains runs from a scan port on the west edge to its tile and back, so 476
wires of up to about 970 um cross the tile rows on M6 (east-west) and M7 (north-south). Over a tile
no cell can stand, so their repeaters stand at stations: the middle of each channel between tile
columns (9.5 um wide, every 114 um) and 3 um inside both edges of the centre column.
flow/emsplit/repeaters.tcl finds the wires by their ends (a west-edge port and a tile's scan pin).
It puts a BUFx6f_ASAP7_75t_R at the station nearest the tile pin, just outside the centre channel,
another at the same station at the port's height where the wire turns, one at every station on
the way to the port at most TOP_REPEATER_SPACING (140 um) apart, and one at the port, where it
serves as the port's buffer. The repeaters are fixed in the channel rows before global placement
and kept from repair, with the links between them. The port keeps its own net, and the tile pin
is moved to the chain's end. Only the link at the tile pin stays free for repair. It is 10 um to
30 um long, so the tile's own weak scan output (a BUFx2_ASAP7_75t_R beside the chain's last flop)
drives little wire outside the tile, except at the two easternmost tiles, which have no channel
beyond them and reach the station west of them over up to about 105 um.

The spacing follows from the slew limit of the cells, 320 ps at SS. M6 has 12.7 ohm/um and, with
its neighbours, 0.263 fF/um in sign-off's extraction, so a 228 um link (every second channel)
carries 60 fF and 2.9 kohm. Behind a BUFx6f_ASAP7_75t_R that gave 456 ps at the next input in run
top-14c, because the wire's own RC adds to the driver's edge and each slow input edge slows the
next output. One channel apart (114 um, or 139 um across the centre column) the link carries a
quarter of that RC, and top-15 kept every repeater input under the limit. The estimate of
placement prices wires at 32.3 ohm/um and 0.173 fF/um, which is why repair must not see these
links. 2,645 repeaters serve all 476 wires in top-20, against 11,642 repair buffers at about
26 um spacing in top-13, which the router's crosstalk cures had put there (run record
top-13-repair).

Placed cells
~~~~~~~~~~~~

make checks-size counts the placed instances of the final layouts by kind, from each instance's
name and cell. Every instance falls in exactly one kind, and an instance of no kind fails the
count. The table gives the counts of runs tile-10 and top-20, whose layouts the release runs
tile-12 and top-21 rebuilt. The block is 14 tiles and the top's own cells. Macros and
physical-only cells are listed below the placed cells and are not part of them.

.. list-table::
   :header-rows: 1

   * - Kind (instance prefix)
     - fit_tile
     - emsplit
     - Block
   * - Synthesized flip-flops
     - 5,755
     - 6,672
     - 87,242
   * - Synthesized logic
     - 22,705
     - 15,648
     - 333,518
   * - Clock gates
     - 117
     - 94
     - 1,732
   * - Clock buffers (clkbuf)
     - 480
     - 637
     - 7,357
   * - Input port buffers (input)
     - 70
     - 104
     - 1,084
   * - Output port buffers (output)
     - 68
     - 165
     - 1,117
   * - Slew and load repair (load_slew)
     - 3
     - 134
     - 176
   * - Long-wire repair (wire)
     - 0
     - 6
     - 6
   * - Buffers of timing-driven placement and setup repair (rebuffer)
     - 1,794
     - 4,234
     - 29,350
   * - Logic rebuilt by setup repair (remap)
     - 543
     - 380
     - 7,982
   * - Hold buffers (hold)
     - 457
     - 2,007
     - 8,405
   * - Planned repeaters on the tile scan wires (long_wire)
     - 0
     - 2,645
     - 2,645
   * - Scan output buffers (scan_out_buffer)
     - 17
     - 9
     - 247
   * - Tie cells
     - 10
     - 32
     - 172
   * - Placed cells
     - 32,019
     - 32,767
     - 481,033
   * - Cell area of the placed cells (um2)
     - 5,088.6
     - 5,178.2
     - 76,418.2
   * - Macros
     - none
     - 14 tiles, 8 memories
     - 8 memories
   * - Taps
     - 612
     - 1,217
     - 9,785
   * - Row ends
     - 608
     - 13,384
     - 21,896
   * - Fill
     - 16,844
     - 20,806
     - 256,622
   * - Decap
     - 17,422
     - 79,657
     - 323,565

Of the block's 481,033 placed cells, 422,492 come from synthesis and 58,541 were added in layout.
The synthesized netlists hold 29,077 cells in the tile and 22,856 in the top, macros left out, so
the top's layout added 9,911 cells to its own netlist, against 30,273 in top-13. Release 1.0
(tile-10 and top-13) had 501,395 placed cells of 78,186.9 um2. The tile is that of release 1.0.
The buffers named rebuffer are mostly those that timing-driven global placement keeps from its own
repair of slew and load (run record top-13-repair), and fewer of them come from setup repair.

Each planned repeater, repair buffer and hold buffer is given to a structure. Buffers whose loads
are all scan inputs or scan enables belong to scan. Otherwise a buffer belongs to the structure of
the register, tile pin or port that drives its net through other buffers and inverters, and where
that driver is plain logic, to the structure of its loads if they all belong to one. In top-20 the
top's 2,645 planned repeaters, 4,643 buffers and inverters of repair (rebuilt logic left out) and
2,007 hold buffers fall as follows.

.. list-table::
   :header-rows: 1

   * - Structure
     - Planned repeaters
     - Repair buffers
     - Hold buffers
     - Area (um2)
   * - Planned repeaters on the tile scan wires
     - 2,645
     - 194
     - 0
     - 399.7
   * - Return bus, tiles to the group stage
     - 0
     - 1,030
     - 129
     - 57.7
   * - Other logic of the centre column
     - 0
     - 875
     - 496
     - 102.3
   * - Dispatch bus, last stage to the tiles
     - 0
     - 882
     - 0
     - 91.2
   * - Return bus, group and join stages
     - 0
     - 596
     - 172
     - 58.6
   * - Ports
     - 0
     - 203
     - 483
     - 63.4
   * - The top's own scan chains
     - 0
     - 210
     - 367
     - 45.2
   * - Scan enable tree
     - 0
     - 446
     - 0
     - 35.5
   * - Dispatch unit and earlier bus stages
     - 0
     - 74
     - 187
     - 19.3
   * - Memories
     - 0
     - 78
     - 173
     - 20.8
   * - Reset
     - 0
     - 55
     - 0
     - 5.3

In tile-10, 161 of the 457 hold buffers are on the scan chains and 218 on the ports, and 1,371 of
the 1,935 repair buffers are on other logic. The tile scan wires are planned (Scan wires above).
The remaining chains of repair buffers, their wire lengths, layers and the limit that binds them
are given in Repeater chains below.

The chains are stitched again by clock leaf once the tree is built, which took the hold buffers on
them from 45,018 in tile-08 and top-09 to 2,485 in tile-10 and top-13. In tile-10 the 5,400 links
within a leaf carry no hold buffer, and 129 of the 338 links between leaves carry 137. At the top
of top-20, 179 of the 359 links between leaves carry 274 hold buffers, and 123 of the 6,293 links
within a leaf carry one each. A shift link is a flip-flop's output wired straight into the next
one's scan input, and where the next leaf is clocked later than the last by more than that short
path's delay, the link needs hold buffers.

The last dispatch stage drives its 94 nets (data, selects, grants, valid and last) from one
register set to all 14 tiles, about 410 um each way, through 882 repair buffers and no hold
buffers. A further stage, or a register set on each side, would shorten each net's reach but not
the wire that must reach 14 tile pins, and it would add at least 94 flip-flops and a cycle of
latency. The stage meets timing, so an RTL change is not worth making for it.

Repeater chains
~~~~~~~~~~~~~~~

A chain is the tree of nets from a driver of the synthesized netlist, or a port, through the
buffers and inverters that the layout added, to its loads. It belongs to the structure that most
of its cells serve. The table gives the chains of run top-20 (the release layout). Lengths are of
the routed wire from the driver to its farthest load along the chain, layers are shares of the
chain's routed wire, and the limit is that of the step whose saved stage first holds the cell.
Slews are the worst edge at SS at each repeater's input, on the flow's extracted parasitics,
against the cells' limit of 320 ps.

.. list-table:: Repeater chains of the top in top-20
   :header-rows: 1

   * - Structure
     - Chains
     - Wire length median / longest (um)
     - Layers
     - Repeaters
     - Cells
     - Binding limit (repeaters)
     - Slew at inputs median / worst (ps)
   * - Tile scan wires, west-edge ports to tile scan pins
     - 408
     - 663 / 969
     - M6 90%
     - 2,733 (2,645 planned)
     - BUFx6f_ASAP7_75t_R
     - slew at SS, planned stations at most 140 um apart
     - 84 / 276
   * - Tile scan wires without a station (tiles 0 and 1)
     - 68
     - 123 / 137
     - M6 52%, M4 21%
     - 106
     - BUFx3_ASAP7_75t_SL (port buffers)
     - port buffering, slew and load in placement
     - 91 / 284
   * - Return bus, tiles to the group stage
     - 507
     - 120 / 529
     - M4 49%, M2 29%, M6 17%
     - 1,030
     - INVx1_ASAP7_75t_R (964)
     - slew and load in timing-driven placement (999)
     - 92 / 211
   * - Dispatch bus, last stage to the tiles
     - 107
     - 497 / 639
     - M6 37%, M4 33%, M2 17%
     - 893
     - INVx4, BUFx3 and INVx2 in SLVT
     - slew and load in timing-driven placement (398), setup (453)
     - 92 / 251
   * - Other logic of the centre column
     - 474
     - 64 / 307
     - M3 to M6
     - 841
     - INVx1 and BUFx3, RVT
     - slew and load in timing-driven placement (592), setup (248)
     - 76 / 205
   * - Return bus, group and join stages
     - 211
     - 222 / 370
     - M4 36%, M6 32%, M2 26%
     - 596
     - INVx2 and INVx1, RVT
     - slew and load in timing-driven placement (542)
     - 137 / 239
   * - Scan enable tree
     - 1 tree of 8,290 um
     - 1,160 to the farthest load
     - M3 39%, M2 28%, M4 18%
     - 446
     - BUFx3 and INVx2, RVT
     - slew and load in timing-driven placement (398), setup (46)
     - 119 / 178
   * - The top's own scan chains
     - 61
     - 503 / 704
     - M6 40%, M4 35%
     - 216
     - INVx1, BUFx5 and INVx2, RVT
     - setup (181)
     - 74 / 207
   * - Ports
     - 201
     - 21 / 259
     - M3 40%, M5 28%
     - 203
     - BUFx3_ASAP7_75t_SL
     - port buffering (199)
     - 31 / 133
   * - Memories
     - 56
     - 172 / 278
     - M6 39%, M5 22%
     - 105
     - BUFx3 and INVx2, RVT
     - slew and load in timing-driven placement (90)
     - 85 / 159
   * - Dispatch unit and earlier bus stages
     - 38
     - 74 / 121
     - M5 26%, M3 24%
     - 73
     - INVx1_ASAP7_75t_R
     - slew and load in timing-driven placement (69)
     - 91 / 160
   * - Reset
     - 8
     - 308 / 473
     - M6 38%, M4 26%
     - 55
     - BUFx3 and INVx1
     - slew and load in timing-driven placement (40), setup (12)
     - 86 / 255
   * - Hold buffers alone, every structure
     - 697
     - 4 / 125
     - M3 and M2
     - 1,268 hold buffers
     - BUFx2 and BUFx4, RVT
     - hold
     - low

The tile scan wires, and the port buffers of the short ones at the west column, come nearest the
limit, at 276 and 284 ps, so their spacing stands. No chain that repair built is over 255 ps. The
clearest candidates for fewer repeaters are the other logic of the centre column, where 315 of the
474 chains (470 repeaters) stay under 100 ps at every repeater input, and the 199 port buffers,
which answer no limit. The return bus from the tiles and the dispatch bus's last stage carry a
repeater every 44 um and 73 um (median), the first mostly as pairs of INVx1_ASAP7_75t_R.

Timing-driven global placement put in most of these repeaters, pricing every wire at the
placement estimate of 32.3 ohm/um and 0.173 fF/um. The flow's extraction gives the long buses 22
to 26 ohm/um and 0.20 to 0.22 fF/um, so the estimate's RC product is within about 15% of the
extracted one, and the estimate alone does not explain the short spacing. The weak INVx1 cells
that its first pass chose need short links. The tile scan wires extract at 14.6 ohm/um, under half
the estimate, which is why repair must not see them.

scripts/repeater_chains.py takes the figures from top-20's saved stages (global, place, clock
tree, route, final) and the routed wiring of the final layout, and the slews from
tools/repair_probe.tcl, which times every added cell's input at SS on the final layout with the
flow's extracted parasitics. No cell was removed and no chain was timed again without its
repeaters, so the candidates rest on slews and link lengths alone. Setup, hold and sign-off's own
extraction were not checked for them.

Port budgets of the tile
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's ports are timed against the mean clock arrival at its registers, as the block's are.
Every tile input is captured by a register at its pin and every output leaves from one, so the
tile's own part of a port path is a register's setup or clock-to-output and a short wire. The far
end is a bus pipeline register in the adjacent channel, within about 60 um of the pin. At the
slow corner the outside part needs about 60 ps of clock-to-output, 80 ps for 60 um of M4 or M5
with a repeater, 30 ps of setup and up to 100 ps of skew between a tile and the top, about 270 ps
in all before the 31 ps of uncertainty and the 5% derate. The budgets give 600 ps of the 1,040 ps
period to the outside on inputs and outputs alike. That leaves the tile 409 ps after uncertainty
for a pin register's path, which needs about 100 ps, and leaves the top more than twice its
estimate. In the shift mode the tile's ports have 4 ns of the 10 ns period outside, as the
block's do.

Port hold margin of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's port budgets count from the mean clock arrival, which the constraints take as the
clock pin of the register whose arrival lies nearest the mean. That register differs between
sessions. Timed alone, the top takes one of its own registers in the centre column, whose clock
path shares most of the tree with the port registers and so returns 37.4 ps of reconvergence
pessimism at FF on a result output (layout top-09). Timed flat with every tile, the mean falls on
a tile's register whose path parts from the port registers' after the second buffer of the tree, and
the same output gets 6.9 ps back. A port's hold at FF therefore loses about 30.5 ps between the two
sessions, and top-09's result outputs went from +25.1 ps alone to -7.6 ps flat. The 5% derate on
the 300 ps of unshared clock path at each end is what the credit pays for.

The credit lost in that way is an output's alone. An output register launches on a clock path that
it shares with the reference register, but an input is launched at the reference's early arrival
and captured at a port register's late one, and in no session does the input path get credit for
the tree they share (0 ps at the clock-tree step of top-13 and on its final layout, in the top's
session and flat alike). The layout flow of the top therefore repairs the outputs' hold with their
minimum delay 25 ps below the specification's, and the inputs' at the specification's. The 25 ps
are the 30.5 ps of credit that top-09 lost, and 4.5 ps for the reference register's own distance
from the mean, less the 10 ps that the hold repair keeps in any case. top-13's outputs lost 13.7 ps
of credit between the sessions, well inside it. With the 35 ps that release 1.0 gave every port,
69 inputs and 97 outputs ended under the repair's margin at top-13's clock-tree step. Without it
the outputs met the budget by at least 19.6 ps, and the inputs still lacked up to 66.7 ps, which
their hold buffers supply. Sign-off and the flat timing read the specification's budgets
unchanged.

The clock distribution of release 1.2 changes the shared part of these clock paths, so the loss
was measured again on top-22a at FF. The worst output, res_data[33], has +57.5 ps of hold in the
top's sign-off session and +24.3 ps flat, where it gets 10.6 ps of credit, so 33.2 ps are lost
between the sessions against 30.5 ps in top-09. By the same sum (33.2 + 4.5 - 10) the margin would
be 27.7 ps. The margin of 25 ps is kept, because it leaves the outputs 24.3 ps of hold flat,
which is more than the 2.7 ps of difference. The worst input, frame_marker, has +14.6 ps flat
and no credit, as before.

Hold repair at the top pads only the ends that miss its margin. By default the router's hold
repair also pads ends that meet the margin narrowly, for the wires still to come, and at top-13's
global-route step that put over 1,000 of the 1,641 hold buffers on such ends. The margin is 15 ps.
From the global-route step to flat timing on the routed parasitics, hold fell by 5.0 ps in top-15,
6.3 ps in top-17 and 7.5 ps in top-19, and the block keeps at least 5 ps of hold flat, within 5 ps
of release 1.0's +10.2 ps. 15 ps covers the largest of those losses with that 5 ps. At 12 ps,
top-19 kept 1,645 hold buffers at the top and came to +4.5 ps flat. At 15 ps, top-20 has 2,007 and
+10.2 ps flat, against 3,075 in top-13. The tile keeps the stock repair with a 10 ps margin, and
its layout is that of release 1.0.

With the clock distribution (top-22a) the top has 1,313 hold buffers, and hold fell by 11.5 ps
from the global-route step to flat timing, to +3.5 ps at FF on a scan link between the gate branch
and the centre branch. That is under the 5.2 ps that the block must keep. Margins of 17 and 20 ps
(top-22c, top-22b) took the top to 2,323 and 4,929 hold buffers, over release 1.1's 2,007, so the
margin stays at 15 ps and the flat hold miss is listed (signoff/pending, run record top-22).

The tiles' own paths lose little in the flat context. The worst register-to-register hold inside a
tile was +8.7 ps flat and +8.5 ps alone in top-09. The clock at a tile's pin arrives with a slew of
14 to 23 ps at FF and 23 to 36 ps at SS in the flat run, against 9 ps in the tile's own sign-off,
and that difference did not show in the tile's hold.

Clock
-----

clk enters at the north edge of the centre column, and every register of the block is clocked
from one distribution that the top builds before its tree stage. The distribution is a binary
tree of three levels whose eight leaves lie on the axis of the centre channel: one at each of the
seven tile columns, where tiles 2k and 2k+1 face each other across the channel and one leaf
drives both clock pins, and one in the centre column for the top's own registers. Every leaf is
reached through the same sequence of cells and of wire lengths, so the tile pins arrive together
at every corner without tuning at one of them. The top's registers join the distribution at the
leaves through branches of their own, whose length stands for the tile's internal latency.

Insertion budget
~~~~~~~~~~~~~~~~

The insertion is budgeted at SS from the clk pin, with the 5% late derate that flat timing applies.
The latest register of the block must be clocked within 550 ps.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS (ps)
     - top-22a routed, SS / FF (ps)
   * - clk pin to the tile clock pins (five buffers, 558.7 um as placed)
     - about 210
     - 207.6 to 221.8 / 158.3 to 172.9
   * - inside a tile, clock pin to flip-flops (slow view 240 to 294 at 20 to 40 ps of pin slew,
       268 to 309 flat with derates)
     - 268 to 309
     - by the views, tile flip-flops at 476.5 to 526.4 / 304.0 to 337.9
   * - top registers and clock gates, leaf to clock pin through the branch pads and the tree
       builder's tree, aimed at the tile flip-flops' mean
     - about 500, within 25 of the mean
     - 470.9 to 542.0 / 288.4 to 337.2
   * - memories, one tree level above the leaves of the centre branch
     - about 470
     - 404.9 to 438.8 / 255.9 to 285.7
   * - latest register, flat
     - at most 550
     - 542.0 / 346.2

The routed figures are those of make clock-report on top-22a's extracted layout, and flat timing
gives the last row (the release run top-23 rebuilt that layout). Flat skew is the spread of a
tile's own flip-flops, about 40 ps, the distribution's leaf spread and the spread of the top's
branches, and the layout aims at 75 ps (the specification allows 100 ps). top-22a came to 71.1 ps
at SS and 57.9 ps at FF. The leaves part by 14.3 ps at SS, over the 10 ps allowed for them, for
the reason given under Distribution. The memories are clocked 73 to 107 ps before the registers
that write them at SS and 30 to 61 ps at FF, which adds that much to their hold and takes it from
their write paths' setup, both with room to spare. In release 1.1 the tree builder brought the
tile pins in at 316 to 363 ps, and the latest register was a top one at 718.9 ps, because every
top register waited for the tile flip-flops behind the latest tile pin.

Distribution
~~~~~~~~~~~~

The tile clock pins are at x = 57.1, 171.1, 285.2, 399.2, 648.5, 762.5 and 876.6 um, 4.9 um either
side of the channel's axis at y = 93.15 um, and the clk pin is at x = 522.6 um on the north edge.
With a centre leaf at x = 534.4 um, between the two rows of memories, the eight leaves form four
pairs 114.05 um apart, whose midpoints form two pairs 228.1 um apart, whose midpoints lie 477.4 um
apart. Each level therefore has one wire length for every branch.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Wire (um)
     - Buffers
   * - port
     - clk pin (522.6, 186.3)
     - root (466.8, 93.15)
     - 148.9
     - 1
   * - level 1
     - root
     - repeaters at 347.5 and 586.2, then level-2 nodes at 228.2 and 705.5
     - 2 x 119.3
     - 2 + 2
   * - level 2
     - level-2 node
     - level-3 nodes at 114.1, 342.2, 591.5 and 819.6
     - 114.0
     - 4
   * - level 3
     - level-3 node
     - leaves
     - 57.0
     - 8
   * - leaf
     - leaf
     - two tile clock pins, or the top's branches
     - 4.9 each
     -

A node holds one buffer for each direction, both driven by the wire that arrives there, so that no
buffer drives more than one branch. Every node lies on the centre channel's axis, where cells can
be placed: most fall in the channel crossings between tile columns, and the root, one level-1
repeater and the centre leaf in the centre column. Every path from the clk pin to a leaf has five
buffers and 558.7 um of wire as placed, and 563.6 um to the tile pins. The distribution's 17
buffers and their nets are fixed before the tree stage and kept from every repair.

The stage length and the cell come from a repeated line on sign-off's extraction. M6 and M7 carry
13 ohm/um in the extraction rules. The routed M6 wires of release 1.1 (top-21) carried 0.097 to
0.264 fF/um, 0.192 on the median, and 13.4 ohm/um with their vias (scripts/wire_rc.py on its DEF
and SPEF), the least capacitance where no wire ran beside them. scripts/clock_line.tcl times a
chain of equal stages with that RC distributed along each wire (make clock-line). At SS, with
0.15 fF/um for a wire at twice the spacing:

.. list-table::
   :header-rows: 1

   * - Cell
     - 60 um
     - 120 um
     - 150 um
     - 180 um
     - 240 um
   * - BUFx8_ASAP7_75t_L (ps/um)
     - 0.625
     - 0.473
     - 0.452
     - 0.443
     - 0.449
   * - BUFx12f_ASAP7_75t_L (ps/um)
     - 0.459
     - 0.363
     - 0.352
     - 0.353
     - 0.369
   * - BUFx16f_ASAP7_75t_L (ps/um)
     - 0.487
     - 0.378
     - 0.365
     - 0.365
     - 0.380
   * - BUFx24_ASAP7_75t_L (ps/um)
     - 0.554
     - 0.412
     - 0.397
     - 0.396
     - 0.407

BUFx12f is the fastest cell for every length, and the delay per micron is flat from 120 to 180 um,
where the slew at the next input is 52 to 96 ps. The stages are therefore 114 to 149 um, and the
238.7 um of level 1 has a repeater halfway. Its SLVT flavour is 14% faster at SS (0.302 ps/um at 150
um), and the distribution's buffers are SLVT. Every leaf sees them alike, so they move no leaf
against another at any corner, and 17 cells are a negligible part of the SLVT share. At FF the same
line gives 0.248 ps/um with BUFx12f_ASAP7_75t_L at 150 um, 0.70 times the SS figure, against about
0.55 for a cell-dominated path. That difference is why a tree balanced on cells against wire holds
at one corner only.

The horizontal wires run on M6 and the vertical ones on M7, over the channel and the tiles. Their
nets get a non-default rule with twice the minimum spacing on M2 to M7, which takes the coupling of
wires beside them off the clock. M6 and M7 allow widths of 0.032 and 0.16 um and no width between,
and the extraction rules give each layer's resistance at one width, so wider wires are not used.
There is no shielding. The router is asked to keep the nets on M6 and M7 and the nets of a level at
one length (tools/net_routing.tcl). In top-22a 94 to 100% of the port wire and of each level-1 and
level-2 wire lies on M6 and M7, and the leaf wires take M4 and M5 into the tile pins. The router did
not match the lengths. The west level-1 wire left the channel's axis, whose M6 tracks the bus wires
fill, and climbed over the north tiles in three steps, so it is 147 um long against 130 to 133 um
for the other level-1 wires. That puts the four west tiles' pins up to 14.3 ps after the east ones
at SS (run record top-22). A longest length for each net (top-22d) did not keep the wires straight
either.

Branches of the top
~~~~~~~~~~~~~~~~~~~

The top's registers are grouped by place. Registers outside the centre column (bus stages in the
channel, the frame and reset pipeline) belong to the leaf nearest them along the channel. Those
inside the column belong to the centre leaf, and every clock gate of the top belongs to a gate
branch on the centre leaf. Each group gets a branch, which starts with a BUFx2_ASAP7_75t_L pad at
its leaf. The tree builder then runs from the clk port. It keeps the distribution as it is, since
every cell and net of it is kept from change, and builds a tree below each branch's pad. It
balances the gated registers against the free ones of each branch itself.

Once the tree is built, pads are added to or taken from the head of each branch until the
group's mean arrival at SS meets the tile flip-flops' mean. That mean is the tile pin's arrival
plus the middle of the tile view's shortest and longest clock paths at the pin's slew, where the
shortest path is scaled from the early to the late derate, as flat timing reports both. The gate
branch is set by the median of its gated groups, and each clock gate whose registers still come
early gets pads ahead of its clock pin. A pad driving the next one scales by 0.53 from SS to FF,
and the tile's own tree by 0.54 (its slow and fast views), so the two stay together at FF.

The memories are taken off the tree builder's sinks, because it would give them a macro tree of
their own. Once the tree is built, each memory clock pin gets a copy of the nearest leaf buffer of
the centre branch's tree, placed beside the pin and driven from the net one level above that leaf.
The copies load that net, so the branches are balanced after they are in place. Driven from the
leaf's own input, as in release 1.0, the copy clocked the memory 83 ps after the ingress
registers that write it, against the memory's 50 ps of hold. A memory clocked after its writers
needs hold buffers on its inputs for the difference, and one clocked before them gives its write
path's setup the same amount. make clock-report gives the difference for every memory.

The port registers are the column's (cs\_ and res\_) and the frame and reset registers in the
centre channel west of the column, so they sit on a few branches that meet one target at SS.
Sign-off holds each port register within 52 ps (5% of the period) of their mean at SS and at FF.

Flat skew is the spread of the late arrivals (arrival_max) at every flip-flop of the top and the
tiles, as scripts/flat_timing.tcl reads it, and the layout aims at 75 ps of the specification's
100 ps at SS and FF. The distribution's own leaf spread comes into it in full, so it is read on
the routed parasitics and held to 10 ps.

Trim after routing
~~~~~~~~~~~~~~~~~~

The branches are balanced on the tree stage's estimated parasitics, and two things move after
that. The router lays the distribution's level wires off their planned tracks where the channel
is crowded, so the leaves part by 12 to 16 ps on the routed layout at both corners, against the 10
ps above. And a tile's own clock latency moves by up to 40 ps between tile layouts, while the
gate branch cannot come earlier than its own tree allows, so flat skew rises when a tile comes out
fast. Both are trimmed on the routed layout by the ECO stage (Late changes), from the arrivals
extracted as sign-off extracts them.

The trim puts at most one buffer on each leaf net, behind the distribution's leaf buffer, and may
put one more pad at the head of the centre branch. A buffer on a leaf moves its two tiles and the
branches on that leaf together, so the bus stages keep their timing against the tiles. The
buffer's cell is picked from eleven BUFx6f to BUFx16f cells of three threshold voltages. Its
shift depends on the leaf's load and wire as well as on the cell, so six probe layouts put a cell
on every leaf, rotated from probe to probe, and every shift is fitted as a part of the row (tile
pin, tile flip-flops, branch) and a part of the cell. The fit holds the measurements within about
1 ps. The pick then minimizes the worse of flat skew against 75 ps and the leaf spread against 10
ps, at SS and at FF together, and keeps the latest register under 548 ps, the tile pin slew under
58 ps at SS and every port register within 46 ps of their mean.

The trim holds at FF as well as at SS because it is picked from both corners' measured shifts. A
buffer's delay shrinks from SS to FF by about a third (0.69 of it on the probes of run top-28), and
by more for a higher threshold voltage, while the leaves' spread comes from wire and is the same at
both corners. A trim set at SS alone would leave most of the spread at FF, and the pick does not.
Once the trim is in, the trimmed layout is timed again and must meet the prediction within 2 ps.
The trim moves the tiles and the centre branch against the gate branch and against other leaves,
so the hold buffers of the ECO stage are derived after it, on the trimmed layout (Late changes).
In run top-30 the trim took the leaves from 11.0 to 4.7 ps apart at SS and from 9.8 to 5.0 ps at
FF, and the estimated flat skew from 59.5 to 40.3 ps and from 44.5 to 36.7 ps (make clock-report
CLOCK_STAGE=final).

Scan shift runs the same tree at 100 MHz. Its setup has 10 ns, and its hold is that of the
functional mode, since the chains are stitched again by clock leaf after the tree is built.

Clock gates (the clock_gate wrapper of an ICG cell, with its test enable on scan_en) gate the
register file entries, the cell buffer and the arithmetic pipelines inside each tile, where one gate
also stops an idle tile, and collect's per-slot sums and the bus and memory stages at the top. Their
enables are forced on during reset.

Power and layers
----------------

Tiles route signals on M1 to M5 and have their supply pins as M5 straps. The top routes signals
up to M7 and builds its grid on M8 and M9, with via stacks down to the tiles' M5 straps and its
own cells' rails. The static drop limit of 2% per rail is shared as 0.5% inside a tile and 1.5%
at the top, because the drops of the two levels add. Each memory is counted at 4 mW. The top is
fed at points on its M9 straps under the chip's bumps, each rail's bumps on a 40 um grid.

Test
----

Every flip-flop is a scan flip-flop. SDFH cells replace the plain flip-flops after the
floorplan, and the chains are stitched by location after global placement, so that placement and
the first repairs see them. Once the clock tree is built they are stitched again, leaf by leaf, in
the same number and at equal length, so that a chain passes from one clock leaf to the next only
about once per leaf (338 such links in a tile, against 3,846 when stitched by location alone, run
tile-09). A shift path between two leaves needs hold buffers wherever the second leaf is clocked
later, so this takes most of them out. A chain holds at most 400 flip-flops, and 360 are planned,
leaving room for repairs. Chains do not cross a tile's
boundary except through its scan ports. scan_en is held low in the functional mode and timed as
an input in the shift mode, where its fall before the capture edge is checked at 10 ns. It is
buffered as a tree.

Threshold voltages
------------------

Flip-flops are LVT, and the tree builder's clock buffers and the branch pads' trees RVT. The top's
clock distribution has 17 SLVT buffers (Clock). Elsewhere SLVT is used on critical paths only, at
most 32% of cells at each level and for the whole block. RVT may replace LVT where there is slack.

make checks-slvt counts the threshold voltages on the final netlists. Fill, decap, taps and row
ends are left out, because they carry no logic. In runs tile-12 and top-21, SLVT is 12.3% of the
tile's 32,019 cells, 8.6% of the top's 32,767 and 12.1% of the block's 481,033. In the release runs
of 1.3 (tile-21, top-31), with the ECO stages' threshold swaps, it is 11.4% of the tile's 32,551,
7.4% of the top's 33,297 and 11.2% of the block's 489,011, spares included. No spare is SLVT.

Spare cells
-----------

Both levels carry spare cells, so that a change after the base layers are fixed can be made in
metal alone. A spare unit is one tie cell and twelve spare cells next to it. Every input of the
unit's cells is tied to the tie cell's output and every output is left open. The tile holds 40
units and the top 64. A tile's spares are in its own layout, so all 14 copies have them and a
change in the tile is made once.

Mix
~~~

The mix follows from the changes that a block like this takes late, each built from spares and
metal alone.

* A changed constant or comparison in control logic. A comparison against a constant (the frame
  counter's last count, a loop bound in the tile's sequencer) is an AND of the register bits or
  their complements. A new constant inverts some of these literals. Where synthesis kept the
  literal on its own, an inverter is inserted or taken out (INVx1). Where it merged the literal
  into a wider gate, the term is rebuilt from spares: NOR2(NAND2(a, b), INV(AND2(c, d))) is the
  AND of four literals in four cells, and the OA21 with one input left tied stands in for a second
  AND2. A comparison of one bit against another signal needs an XNOR2.
* An added gating term on a valid or an enable (a valid held back by a new condition, or a clock
  gate's enable). The new term goes in with an AND2, or with an INVx1 and the AND2 when it is
  active low.
* A new status bit with its own flip-flop. The flip-flop (SDFHx1) has only an inverted output, so
  an INVx1 gives the bit. The next state is set, held until cleared, and reset synchronously:
  next = rst_n & ~clear & (set | status). This is an INVx1 on clear, an AND2 with rst_n and an
  OA21 of set and status against that term. The bit joins a status word through an AO22 (one
  more input of a select) or an OR2, and a BUFx2 drives it where the word is far.

The unit is the union of these, with an AO21 for a set term of two inputs: SDFHx1, two INVx1,
NAND2x1, NOR2x1, AND2x2, OR2x2, AO21x1, OA21x2, XNOR2x1, AO22x1 and BUFx2, with a TIELOx1. The
largest of the three changes, the status bit, takes seven of the twelve cells of one unit, so one
unit absorbs any one of them and the first two together.

Reach, count and pitch
~~~~~~~~~~~~~~~~~~~~~~

A spare is useful only where the path that it joins still meets the clock at SS. The path gains
a detour with two legs, from the logic to the spare and back, and the spare's own gate. A repeated
line of BUFx2_ASAP7_75t_R stages at SS, on the placement's wire estimate for M2 to M5 (32 ohm and
0.2 fF a micron), takes 48 ps a stage at 20 um, 72 ps at 40 um and 96 ps at 60 um (make clock-line
LINE_CELLS=BUFx2_ASAP7_75t_R LINE_OHM_PER_UM=32 LINE_FF_PER_UM=0.2), about 24 ps and 1.2 ps a
micron. At 20 ohm a micron, as on the top's M6 and M7, 60 um
takes 93 ps, because the wire's capacitance and not its resistance sets the delay at these
lengths. For a spare at distance d, the driver's extra load costs 1.2 ps a micron (2.4 for an x1
driver), an x1 gate about 15 ps, and the spare driving its way back 24 ps and 1.2 ps a micron:
39 + 2.4d ps, or 39 + 3.6d ps behind an x1 driver. At 20 um that is 87 to 111 ps, and at 25 um 99
to 129 ps.

The data inputs of the registers set what a change can spend. In the release layouts (runs
tile-21 and top-31, make slack-census-LEVEL), 94% of the tile's 5,745 D inputs have at least 100 ps
of setup slack at SS and 81% at least 150 ps, and 97% of the top's 6,640 have 100 ps and 91% have
150 ps. The reach is 20 um in the tile, where a change on a path with 140 ps keeps the tile's
27.9 ps margin, and 25 um at the top, where one on a path with 180 ps keeps the top's 50.8 ps: no
logic cell may stand further than that, measured in x plus y, from the nearest spare of each
kind. A change on a path with less slack takes a spare nearer to it, or is made in the layout.

A unit covers the cells within its reach, a square turned by 45 degrees. The units are put where
the logic is, once detailed placement has made it legal: they start at the logic cell farthest
from every unit placed so far, and each is then moved to the middle of the cells nearest it. A unit
that falls on a macro is moved to the nearest edge outside it. Its cells take the free sites
nearest its point, within eight rows, so that no placed cell moves. The spares' own sites and the
last rows of legalisation add about 5 um, so the units are counted for a cover of about 15 um in the
tile: 40 units leave no logic cell further than 13.3 um from its unit in the tile's 102 by 82 um
core, and the final layout has every logic cell within 18.4 um of a spare of each kind (run
tile-20). The top's logic stands in the centre column (about 118 by 186 um), in the centre channel
along the strip with the bus stages, in the channels between tile columns with the scan and
reset stages, and along the west edge with the port registers. 64 units cover all of these, with
a unit at every 40 to 50 um along the channels, and leave every logic cell within 20.2 um of a
spare of each kind (run top-30). The planned repeaters on the tile scan wires are not logic in
this count, because a metal change does not rewire a repeater. The tile's 40 units take 1.1% of
its standard-cell area and the top's 64 take 1.6%.

Cells
~~~~~

The gates are RVT at drive x1 or x2, and no spare is SLVT, for leakage. RVT still meets the reach
above, which was timed in RVT. The flip-flop is LVT like every other flip-flop, so a metal change's
flip-flop times like its neighbours. It is a scan flip-flop, so that a metal change can also link
it into a chain.

The spare flip-flop stays out of the scan chains and off the clock tree. Its clock, data, scan
input and scan enable are tied low. The chains are stitched before the spares are placed, and the
stitching again by clock leaf leaves the spares out, so the scan checks count them apart. The tree
builder sees no clock on it. To join the tree, a metal change cuts its clock input from the tie
net and connects it to the nearest leaf net of an ungated branch (clknet_leaf_* below no clock
gate), since a leaf below a gate clocks only when the gate's enable is on. A register that must
load exactly when others do takes the leaf below their clock gate instead, as the split rule's
does (Late changes, Split rule). At 20 um that adds about
6.6 fF of wire and pin to the leaf, some 3 ps at its other flip-flops at SS, which the change's
sign-off run times like any other. The block is full scan, so the same change links the flip-flop
into a chain of the same leaf: it cuts one link between two flip-flops of that leaf and puts the
spare's scan input and output into it, with its scan enable on the chain's scan_en net. A link
within one leaf needs no hold buffer (plan, Test).

Spares draw only leakage, because their inputs are constant. On the layouts of runs tile-18 and
top-28 (report_power on the spare instances), a unit leaks 4.0 nW at TT and 40.5 nW at SS. A
tile's 40 units leak 0.16 uW at TT, 0.3% of the tile's leakage, and the block's 624 units (40 in
each of the 14 tiles and 64 at the top) 2.5 uW at TT and 25 uW at SS.

What the tools leave alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare gates, the tie cells and the tie nets are marked dont_touch, so repair, hold repair and
the tree builder leave them as they are. The spare flip-flops are not, because the tree builder
stops on a dont_touch flip-flop. Nothing acts on them all the same. They are on no timing path,
since their clock is constant, so repair and hold repair find nothing to mend, and the tree
builder finds no clock pin on a clock net. The spares are fixed on their sites, so detailed
placement and repair place other cells around them, and fill takes only the sites that are left.
The ECO stage lifts the dont_touch mark of a spare, or of its tie net, only for the edit that names
it, and puts it back.

The synthesized cells and taps keep 57% of the tile's core. The floorplan check counts the spares
apart, as it counts the other cells that layout adds, and so do the size figures.

make check-spares measures the spares on the final layout of each level: the count of each kind,
their share of the level's cells and area, and the largest distance from a logic cell to the
nearest spare of each kind. Logic cells here are the synthesized cells, the clock gates and the
logic that repair rebuilt, and not the buffers that repair and the tree builder put on wires, because a
metal change rewires logic. It fails when a count differs from the plan, a unit is not wired as
above, the spares take over 2% of the level's standard-cell area, or a distance is over the level's
reach.

Late changes
------------

A change after routing is made by the ECO stage of the level, on the routed layout, and never by a
new layout. Its input is a list of edits (flow/LEVEL/eco.edits), one a line:

.. list-table::
   :header-rows: 1

   * - Edit
     - Effect
   * - size INSTANCE CELL
     - a new cell for an instance; a threshold-voltage swap keeps the footprint and every wire
   * - buffer INSTANCE/PIN CELL
     - a new buffer in front of one load pin, placed beside it; a second line for the same pin
       puts another one in front of the first
   * - buffer NET CELL
     - a new buffer behind the net's driver, placed beside it, which then drives the net's wire
   * - remove INSTANCE
     - a buffer taken out, its output's loads joined to its input
   * - connect INSTANCE PIN NET, disconnect INSTANCE PIN
     - a pin moved between nets, such as a spare's input or output

The stage extracts the routed layout as sign-off does and times it at SS and FF, applies the
edits, and legalizes the new and changed cells while every other cell is locked. An edit lifts the
dont_touch mark of the objects that it names (a spare, a tie net, a net of the distribution) and
puts it back. The touched nets are routed again from what is left of their wires: the incremental
global route takes off the parts that no longer fit their pins, and the distribution's nets keep
their layers (M6 and M7). Rerouting a whole leaf net of the distribution instead raised the tile
pins' slew from 49 to 79 ps at SS (run record top-24). Fill and the supply connections are then
put back. The stage stops if the router leaves a violation (a short or a spacing fault) or an
antenna fault, or if the wiring has an open or a dead end by metal alone. The new layout is
extracted and timed again, and the report (build/flow/LEVEL/eco/changes.txt) lists every edit, the
cells added, removed and resized, the rerouted nets and the slack before and after. The final
report, views and GDS are made from the new layout. Without an edit list the routed layout is the
final one.

A list names the routed layout that it was derived from by the checksum of its DEF, and the stage
refuses a layout with another. Cell and net names that the flow makes (repair buffers, the tree's
leaf nets) then always mean what they meant when the list was made. At the pinned thread count the
stage repeats exactly: two runs of the top's stage gave the same DEF.

In this release the lists close the layouts, and make eco-edits derives them. The tile's list is
the threshold swaps that setup repair finds at SS for a 36 ps margin, then a BUFx2_ASAP7_75t_R in
front of every end whose hold slack at FF, in either mode, is under 8 ps. The top's list has three
parts, in this order.

* The clock trim (Clock, Trim after routing), which is then timed on the trimmed layout and must
  meet its prediction within 2 ps of flat skew and of the leaves' spread.
* The threshold swaps that setup repair finds at SS for a 55 ps margin on the trimmed layout, with
  flip-flops kept LVT. The router's timer reads the collect paths up to 7 ps below sign-off's, so
  55 ps there is at least 55 ps at sign-off, 4.2 ps over the 50.8 ps target.
* Hold buffers on every end of the top's own registers and every output port whose hold slack in
  flat timing at FF, in either mode, is under 8 ps, timed with the swaps in, since a swap speeds
  its path. A buffer changes its net's load and wire for the net's other pins, so a second round
  is timed with the first round's buffers in and adds buffers where ends are still under 8 ps.

Hold inside a tile is the tile's own list. A miss at a tile's input register from the top would
need a buffer at the tile's pin, which the top's list does not yet make. Flat timing in make
signoff fails on such a miss.

A functional change goes in its own folder, eco/NAME: its RTL or test change as a patch, which
make applies to a copy of the frozen design for its netlist and proof, its edit list with connect
and disconnect lines on the spares, and its own sign-off configuration with the same limits, a
[frozen] table and its own targets. It runs the same stage on the frozen final layout, and the
frozen design's scripts and lists stay as they are.

Functional changes
~~~~~~~~~~~~~~~~~~

make emsplit_adjacent_split-copy applies the patch to a copy of the sources in build/eco/NAME and
makes the copy's vectors, and make emsplit_adjacent_split-synth synthesizes the copy with the same
script as the frozen design. The copy's operators are built as the frozen netlist built them (the
synthesis report of its choices), so the two netlists differ only where the RTL does, and the
changed netlist can be proved against the changed layout. That netlist is the change's files.synth.

make eco-patch derives the edit list (scripts/spare_patch.py). The two netlists share the names of
their registers, ports and blocks, and few gate or net names, so nets are matched by function: both
are simulated on the same 1,024 random values of every register, port and block output, and a net
of the changed netlist whose values equal those of a frozen net already exists in the layout. A
register whose next state differs, and any new register, is part of the change. A changed next
state that reads a new register is taken apart on it. With the new register at its reset value the
next state must equal the frozen one, which stays as it is, and the logic to build is the next
state with the register at 1 (the extension). The two are joined by one spare gate on the
register's QN. The extension's fan-in is followed back to existing nets, mapped onto the spare
kinds by synthesis, and mapped again without a kind of which fewer spares lie within the reach of
the changed register than the mapping takes. The join goes on the free spare of its kind nearest
to the changed register and its frozen next state. Each other gate goes on the free spare of its
kind that is nearest to the existing nets that it joins, and then to the gates and registers on its
new nets, and the script stops if a spare stands further than the reach from a net that it joins.
A constant that the new register does not make is refused, since a rare term (a wide AND) looks
constant on random values. A new register goes on the free spare flip-flop nearest to the flip-flops of its clock gate,
on the leaf net that drives them, and into their chain. The list carries the checksum of the
frozen final DEF, and make emsplit_adjacent_split-final runs the stage on the frozen final layout
with that list.

Split rule
~~~~~~~~~~

The split rule (Interface, Configuration) is the first such change, eco/adjacent_split. Its RTL
change is one register beside the threshold, loaded under the threshold's clock gate and reset to
0, and a select of the split bit between the frozen rule and the adjacent rule. make eco-patch
finds three changed register inputs: the next state of u_collect.res_data[7] (the split bit) and
the data and clock of the new register.

* The new register's next state, the configuration's bit 32 under reset, exists already: it is the
  next state of bit 0 of every layer position (z[l] is reset to a whole number, whose bit 0 is 0),
  net _20666_. The register goes on spare_0_0, 10.0 um from that net, and its clock on
  clknet_0__08191_, the leaf below the threshold's clock gate, 1.6 um away. It loads exactly when
  the threshold does and is reset with it. Its chain is the threshold's: the link from
  threshold_value[21] to threshold_value[5] is cut and the new flip-flop put into it, with its scan
  enable on that leaf's scan_en net. That chain (scan_in[249]) grows from 334 to 335 flip-flops,
  and since every stage inverts it now inverts end to end. The scan check names the chain, its
  length and its inversion, and shifts through it (Test).
* The split bit's extension, the adjacent rule, is seven gates in the changed netlist on eight
  existing nets, the bits of the two-photon layer mask as the frozen logic selects them for the
  result word. Mapped onto the spares it
  took four AO21, and three lie within 25 um of the split bit's register, so it was mapped again
  without AO21: one AO22, two OA21 and three OR2. An adjacent pair is two mask bits, so the
  extension implies the frozen rule, and the join is an OA21 (split = frozen and (QN or extension)).

.. list-table:: Spares taken by the split rule (run top-32i, make eco-patch)
   :header-rows: 1

   * - Spare
     - Kind
     - Joins
     - Farthest existing net
   * - spare_0_0
     - SDFHx1, the rule
     - clknet_0__08191_, _20666_, the chain
     - 10.0 um
   * - spare_16_6
     - OR2x2
     - two mask bits
     - 7.7 um
   * - spare_16_10
     - AO22x1
     - three mask bits and the OR2
     - 5.6 um
   * - spare_60_8
     - OA21x2
     - three mask bits
     - 19.9 um
   * - spare_40_8
     - OA21x2
     - three mask bits
     - 12.1 um
   * - spare_40_6, spare_60_6
     - OR2x2
     - new nets only
     - 
   * - spare_16_8
     - OA21x2, the join
     - the frozen next state _13320_, the rule's QN
     - 5.9 um

The new nets span up to 53.1 um, the rule's QN from spare_0_0 beside the threshold to the join and
the chain, and 35.5 um between the gates of the extension. Each gate that joins existing nets is
placed nearest to them, and then to the gates and registers on its new nets, so that the new wire
stays short.

.. list-table:: Slack of the changed paths (make change-paths, on each layout's ECO extraction)
   :header-rows: 1

   * - End
     - Setup at SS, frozen
     - Setup at SS, changed
     - Hold at FF, frozen
     - Hold at FF, changed
   * - u_collect.res_data[7] D
     - +284.8 ps
     - +208.7 ps
     - +41.4 ps
     - +49.6 ps
   * - spare_0_0 D
     - 
     - +565.1 ps
     - 
     - +57.8 ps
   * - spare_0_0 SI
     - 
     - +865.2 ps
     - 
     - +34.5 ps
   * - u_config.threshold_value[5] SI
     - +866.3 ps
     - +870.8 ps
     - +34.2 ps
     - +32.4 ps

The split bit's setup falls by 76 ps and stays far above the top's margin, and its earliest path is
now from the rule's register. The new paths are timed at full speed with no exception.

The stage routes the 25 touched nets again: the eight mask bits, _13320_, _20666_, the leaf, the
cut link's nets, the four units' tie nets and the eight new nets. Every other net keeps its wiring
and every cell, fill included, its place. The router puts the new wire on M1 to M7, and M8, M9 and
the cuts V7 and V8 are unchanged, so these are the masks that the change leaves. Keeping the new
wire on M2 and M3, which the change needs, did not succeed in the router's incremental mode: a limit
on the touched nets' layers, taking M4 to M7 out of the global router's capacity, and detailed
routing without timing or with the nets first all left new wire on M4 to M7, and a top routing
layer of M3 reroutes every net that has wire above it (run record top-32). The layers that the
change rewires are therefore M1 to M7 and V1 to V6.

After a change the spare check (make check-spares-changed) takes the change's list, whose first
lines name the spares that it took, and counts those apart. It still holds the placed units, the
counts and the area share, since these are base layers. It holds every spare that the list does
not name to the tie wiring of the plan, and fails on a spare rewired without being named, or named
while still tied. The reach is measured on all spares, used or not, because no spare has moved, and
is the release's. The reach that the free spares still give is reported for each kind that the
change used, for the next change: near the split bit's register the nearest free OA21 and OR2 are
now up to 39.1 and 36.6 um away, so a later change there takes spares from farther units or is made
in the layout. On a layout without a list the check is as strict as before, and it fails on the
changed layout when the list is not given.

Derivative emsplit16
--------------------

emsplit16 is the block with sixteen tiles, for sectors that need the full two clusters a frame. It
has release 1.4's function, the split rule included, and the same clock, modes, corners, port
budgets, layers, threshold-voltage rule, drop shares, chain limit, tile utilization, channel limit,
pin sides and 5:1 outline. Release 1.4's block (fit_tile, emsplit and emsplit_adjacent_split)
stays as it is and is still built byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off configuration
   * - top
     - emsplit16, emsplit with 16 as its default NUM_TILES
     - signoff/emsplit16.toml
   * - partition
     - fit_tile16, fit_tile under its own name, in its own outline
     - signoff/fit_tile16.toml

The modules carry the level names, so that the derivative's LEF macros, GDS structures and Liberty
cells do not clash with emsplit's when a chip holds both blocks (Integration notes).

Sources
~~~~~~~

make emsplit16-copy forms the derivative's sources in build/derivative/emsplit16 from the split
rule's patched copy (Functional changes). scripts/derive_copy.py copies its rtl/, model/ and
tests/, renames the modules fit_tile and emsplit, and the benches that instantiate them, to
fit_tile16, emsplit16, fit_tile16_tb and so on, names each renamed file after its module, and
writes a design file for each level. Paths inside strings (the vectors) keep their names. The
patches in derivative/emsplit16 are then applied to the renamed files: rtl.patch sets NUM_TILES to
16 in emsplit16, because the top's default is what the bench and the layout use, and bench.patch
makes the top bench a 16-tile bench (Bench of the derivative). The vectors are the release's, since
the model's results do not depend on the tile count: the release's top vectors and the split run's
are read where the change's copy has them. rtl/, model/, tests/ and the release's flow are not
changed by the derivative.

fit_tile16's synthesized netlist equals fit_tile's once its module name is replaced (make
emsplit16-tile-equal compares the two netlists and proves fit_tile16's against fit_tile's RTL),
so the tile's logic is unchanged.

Bench of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's top bench is release 1.4's bench with the split run. It differs from it in the
following points only.

.. list-table::
   :header-rows: 1

   * - Difference
     - Reason
   * - module emsplit16_tb instantiates emsplit16
     - the level's module name (written by the copy, not by the patch)
   * - NUM_TILES is 16
     - the token bounds follow the block's count
   * - SPREAD_OFFSET is FIT_CYCLES + 8 - 17 - (NUM_TILES - 9) ORDER_STEP, 1,208 cycles (1,274 at 14)
     - at 16 tiles the spread case's second cluster fits on tiles 8 to 15, so a tile that never
       reports idle went unseen. The second cluster's last job now leaves 17 cycles before tile 0 is
       seen to end, and a tile that never reports idle delays its result by 17 cycles
   * - the upper token bound gains at most up to NUM_TILES less the layers pending at the input
       pins, plus 8 for each cluster not yet seen admitted
     - the bound left P out and climbed back to NUM_TILES during a paused payload. At 14 tiles
       NUM_TILES - 8 is below 8, so the admission run showed P, but at 16 it is exactly 8
   * - the admission check judges the second short cluster, counted from the cycle in which the
       paused payload resumes, against (24 - NUM_TILES - 1) F / NUM_TILES = 672 cycles
     - the release's bound (16 - NUM_TILES - 1) F / NUM_TILES is -96 cycles at 16 tiles
   * - the admission run records the cycle in which the paused payload resumes
     - the check above counts from it

The bound of the admission check follows from the token rule. T never exceeds NUM_TILES - P, and
P is 8 until the paused cluster's first layer is received, so T is at most 8 when the payload
resumes. The two short clusters take 16 tokens, so 8 are gained after the resume, one every
F / NUM_TILES = 96 cycles, and the first may come at once, which leaves at least 7 x 96 = 672
cycles. A bound between the fourth and the fifth cluster of the run (the first form of this
check) does not hold on a correct block: P falls while the rest of the paused payload arrives, and
the block gains a token before the payload has ended (654 cycles measured).

The term NUM_TILES - P >= 8 of the admission check is kept as it stands. It cannot fail on its
own, at 14 tiles or 16, because a header waits only behind a packet that has passed the input
pins, so the bench sees no pending layers then. The upper token bound carries P instead.

make check-admission-fault runs the admission run on a copy whose admission rule leaves P out
(tests/cases/emsplit16/admission_without_p.patch). The derivative's bench must fail there, and
it does (the second short cluster 149 cycles after the resume, and packet 92 admitted with the
count below 8). Release 1.4's bench at 16 tiles passes on that copy, which is why the checks were
rewritten.

Outline
~~~~~~~

Four tile columns stand west of the centre column and four east of it, in two rows, the south row
mirrored as in the release. The tile's core keeps the release's synthesized area with scan
flip-flops (4,776.1 um2) at 57% with 1.08 um margins, in a squarer core whose height is 0.92 of
its width (TILE_ASPECT in flow/fit_tile16/config.mk). Rounded to sites and to pairs of rows, the
core is 95.472 x 88.02 um and the tile die 97.632 x 90.18 um (8,804.5 um2, goal 8,860). With the
release's edge margins (4.05 um), channels (9.5 um between tile columns, 9.72 um between the rows)
and the outline script's rounding, the strip is 991.01 x 198.18 um (196,398 um2, goal 198,700) and
the centre column 125.9 um wide. One more pair of rows in the tile would add about 53 um2 to it
and 2,100 um2 to the strip, which the goals allow.

The top's scripts are the release's (flow/emsplit, shared through flow/emsplit16/config.mk), which
take the tile's master name from TOP_TILE. Their outline and placement arithmetic splits the tile
columns between the halves as evenly as NUM_TILES allows, so with 16 tiles it gives four and four.

Pins
~~~~

The tile's clock, bus, reset and scan pins stay on its south edge, which is now 97.6 um long and
faces the centre channel. The top's west edge, 198.18 um, carries 584 scan pins (292 chains) and
scan_en, rst_n, frame_marker and frame_error, 588 pins on M4 (0.048 um pitch). The placer puts
them at least two tracks (0.096 um) apart, from 0.78 to 197.39 um. The release has 520 pins on
186.3 um of edge.

Clock
~~~~~

The eight tile columns' clock pins stand 107.13 um apart, at x = 53.6, 160.8, 267.9 and 375.0 um
west of the centre column and 617.8, 725.0, 832.1 and 939.2 um east of it. They form a binary tree
of three levels without a centre leaf, 17 BUFx12f SLVT buffers as in the release.

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Wire (um)
     - Buffers
   * - port
     - port buffer under the clk pin (494.5, 197.1)
     - root (496.4, 99.1)
     - 99.9
     - 1
   * - level 1
     - root
     - level-2 nodes at 214.3 and 778.5 um
     - 2 x 141.1
     - 2 + 2
   * - level 2
     - level-2 node
     - level-3 nodes at 107.2, 321.5, 671.4 and 885.7 um
     - 107.1
     - 4
   * - level 3
     - level-3 node
     - tile clock pins
     - 53.6
     - 8

Every tile pin is 442.8 um of wire from the root, 33 um more than in release 1.4 (409.6 um), and
542.7 um from the port buffer, against 558.7 um, because the port stage is shorter in the wider
strip. The level-1 stages are 141.1 um long against 119.3 um, still within the clock line's flat
region of 120 to 180 um (Distribution). In the release the centre column's branch took the place of the missing eighth tile column.
Here the eight tile leaves fill the tree, and a leaf for the centre would stand 14 um from the
root. Padded to the tile leaves' delay with buffers alone it would scale otherwise from SS to FF,
where the wire-heavy tile leaves speed up less than a chain of buffers, about 23 ps early at FF.
flow/emsplit/distribution.tcl therefore gives the centre column a branch of its own from the port
stage, matched to a tile leaf in stages and in wire: four BUFx12f SLVT buffers on 442.8 um of M6
and M7, laid west from the root and back again along the channel (turning at x = 275.0 um, every
stage 110.7 um). The centre column's registers, clock gates and port registers hang on it through
the release's pads, and the memories one level above its leaves, as in the release. Registers
outside the centre column hang on the nearest tile leaf.

On the routed layout (run top-35e, which the release run top-38 repeats byte for byte) the tile
clock pins lie 5.6 ps apart at SS and 5.5 ps at FF, and the centre branch's registers come within
half a pad of the tile flip-flops' mean at SS, so the balance leaves one pad on it. Flat timing gives
71.5 ps of skew at SS and 56.3 ps at FF over the top's 6,694 and the tiles' 92,080 flip-flops, and
the latest register at 540.8 ps at SS, a tile flip-flop. The views' estimate of the latest register
lies 15 ps below flat timing's for this tile, so the derivative's trim keeps that estimate under
533 ps, and it then picks no buffer, because the untrimmed layout meets every limit (run record
top-35).

Buses
~~~~~

The dispatch bus and the return bus keep the release's stages (two dispatch stages, return groups
of four consecutive tiles, a group being two tile columns around its channel stage). The farthest
tile pin is 442 um from the centre column's middle, against 466 um in the release, so no stage
spans more wire than it does there. Their repeaters are left to repair, as in the release. In the derivative's layout (run top-35e,
make checks-emsplit16's cell kinds) repair put 1,093 buffers and inverters on the dispatch bus's last
stage (964 in release 1.4's top), 1,065 on the return bus's links from the tiles to their group
stage (1,031) and 702 on its group and join stages (560), in proportion to the two more tiles, and
the top's setup at SS is +95.6 ps against +58.4 ps in release 1.4.

Scan wires
~~~~~~~~~~

The 544 tile scan wires (272 tile chains, in and out) get the release's repeaters at the channel
stations (flow/emsplit/repeaters.tcl). The stations are the middles of the 9.5 um channels between
tile columns, every 107.1 um, so no link is longer than in the release. They take 3,387 planned
repeaters, against 2,645 for the release's 476 wires. The top's 20 chains hold
334 or 335 flip-flops and the tile's 17 chains 338 or 339 (make checks-emsplit16), so all 292 are
below the 360 planned and the 400 allowed, and scan shift was simulated through all of them.

Power
~~~~~

The grid is the release's, with the M9 straps fed at points under 16 um bumps on a 40 um grid
(sources in signoff/emsplit16.common.toml, written by scripts/power_sources.py from the derivative's
floorplan). The drop shares are 0.5% in the tile and 1.5% at the top. The power estimate at TT
with the sustained workload at two clusters a frame is 16 tiles at release 1.4's 6.26 mW (100.2 mW),
the memories' own power by their Liberty (21.7 mW), 4 mW for each memory as the requirements
count it (32 mW) and the top's cells at release 1.4's 5.0 mW scaled by the cluster rate (2 against
1.75 a frame, 5.7 mW), about 159.6 mW against the specification's 161 mW. The 4 mW of each memory
is counted beside its Liberty power, as sign-off's power figure counts it (Integration notes,
Estimates). The top's clock budget is 2.5 mW.

Spares and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~

Both derivative levels carry spares by the release's rule (Spare cells), with the release's counts,
reach and area share: 40 units within 20 um in the tile and 64 within 25 um at the top. The
spare check holds both. Each level has an ECO edit list made from its own routed layout by make
eco-edits-fit_tile16 and make eco-edits-emsplit16 (threshold swaps, the clock trim at the top and
hold buffers), with the checksum of that layout. The tile's list swaps 103 cells to a faster threshold voltage
and takes its setup at SS from +16.6 to +35.9 ps, with hold at FF at +12.4 ps. The top's list holds
31 hold buffers from two rounds at FF, needs no swap (setup +79.1 ps) and, as above, no trim. The
spare check gives a farthest logic cell 14.2 um from its nearest spare of a kind in the tile (reach
20 um) and 22.0 um at the top (reach 25 um), with 1.09% and 1.55% of the standard-cell area in
spares (make checks-emsplit16).

Speed grade emsplit_grade26
---------------------------

emsplit_grade26 is release 1.4's block, the split rule included, closed at 959 ps for a chip whose
trigger backend runs at 26 times the bunch clock (1,042.08 MHz, a period of 959.6 ps, signed off
at 959 ps so that no path passes on the rounding). A frame is still 64 crossings, which is 1,664
cycles at this clock. The function, the cycle behaviour, the 14 tiles, the model, the modes and
corners, the uncertainty (31 ps setup, 8 ps hold), the port budgets in picoseconds, the scan shift
at 100 MHz, the layers, the threshold-voltage share, the drop shares, the chain limit, the tile
utilization, the channel limit, the pin sides and the 5:1 outline are release 1.4's. Release 1.4's
block and the derivative emsplit16 stay as they are and rebuild byte for byte.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off configuration
   * - top
     - emsplit_grade26, emsplit with a FRAME parameter of 1,664
     - signoff/emsplit_grade26.toml
   * - partition
     - fit_tile_grade26, fit_tile under its own name
     - signoff/fit_tile_grade26.toml

The modules carry the level names, so that the grade's LEF macros, GDS structures and Liberty
cells can sit beside emsplit's and emsplit16's on one chip.

Sources of the grade
~~~~~~~~~~~~~~~~~~~~

make emsplit_grade26-copy forms the sources in build/derivative/emsplit_grade26 as the
derivative's are formed (Derivative emsplit16, Sources), with the modules renamed to
fit_tile_grade26 and emsplit_grade26. emsplit passes no FRAME to its units, and frame_timer and
ingress default to 1,536, so derivative/emsplit_grade26/rtl.patch gives the top a FRAME parameter
of 1,664 and passes it to both. The frame counter then wraps at 1,663, and the admission
accumulator gains NUM_TILES tokens every 1,664 cycles. Both fit their widths (11 bits hold 2,047).
The patch also sets the design files' clock to 0.959 ns. bench.patch holds the grade's bench and
the model's frame option (below). rtl/, model/ and tests/ are not changed.

make emsplit_grade26-tile-equal shows that the tile's logic is fit_tile's. Each of the copy's 18
tile files, with the release's module name put back, equals the release's file, and the tile's
final netlist is proved against the copy's RTL (28 s). The tile is synthesized for its own clock,
so its netlist differs from fit_tile's. No RTL change for timing was needed (Timing of the grade),
so the grade's patch holds none.

Bench of the grade
~~~~~~~~~~~~~~~~~~

The grade's top bench is release 1.4's bench, the split run included, at F = 1,664. Every check
and constant that uses F was worked at both frame lengths. None became vacuous, so none was
reworked, and none was removed or loosened (the admission check is no true bound at either length,
review row G10). It differs from release 1.4's bench in the following
points only.

.. list-table::
   :header-rows: 1

   * - Difference
     - Reason
   * - module emsplit_grade26_tb instantiates emsplit_grade26
     - the level's module name (written by the copy, not by the patch)
   * - F is 1,664
     - the grade's frame. The latency limit 2F (3,328), the frame timer's model, the token bounds,
       the marker spacing, the workload's stream spacing (951 cycles) and the time-outs follow it.
       The backpressure wait (2F + 100) and the admission bound ((16 - NUM_TILES - 1) F /
       NUM_TILES, 118 cycles) become stricter
   * - RELEASE_FRAME is 1,536, and the frame run ends with a reset and four markers: the first
       loads the count, the second 1,664 cycles later is in time, the third 1,536 cycles after
       that is out of time, and the fourth 1,664 cycles later clears the error
     - a marker a frame after the last must be in time and one after release 1.4's frame out of
       time. frame_error is read at the pin in the cycle before and the cycle after it may change
       (eight cycles after the marker is sampled), and must rise and fall exactly once. The
       sequence is part of the frame run because the sign-off bench check takes at most 12 runs
   * - the frame run's watchdog is 40,000 cycles
     - the run takes 31,258 cycles with the sequence (26,157 without it, under the 30,000 that
       release 1.4's watchdog gave)
   * - model/top.py takes --frame
     - the latency search read the module's 1,536. With the default its figures are release 1.4's

make check-frame-fault (CI) runs the frame run on the grade's copy, where it passes, and on two
faulty copies, where it fails: one whose frame timer still counts 1,536 cycles
(tests/cases/emsplit_grade26/frame_1536.patch), which fails at the run's first in-time marker, and
one whose timer takes a marker 1,536 cycles after the last as in time too (frame_either.patch),
which only the closing markers catch. Release 1.4's bench cannot tell the first copy from the
grade: its frame checks agree with the 1,536-cycle timer, and it fails the correct copy at every
marker. A copy whose
ingress alone counts 1,536 fails 8 of the grade's runs on the upper token bound, and the frame run
does not see it.

Throughput of the grade
~~~~~~~~~~~~~~~~~~~~~~~

The model's latency search at F = 1,664 with 14 tiles (python3 model/top.py --frame 1664 in the
grade's copy) gives a worst latency of 2,893 cycles, 2,774 ns at 959 ps, against 2,901 cycles and
3,017 ns at release 1.4's clock, and a stream of 1.75 clusters a frame is never held. The limit is
two frames, 3,328 cycles, and a fit's limit is 1,536 cycles, as in every build. On the RTL every
bench run passes, every tile's longest fit is 1,448 cycles, the worst latency that the bench
checks is 2,786 cycles (2,672 ns), and no cluster of the sustained workload waits at the pins.

Timing of the grade
~~~~~~~~~~~~~~~~~~~

Synthesis targets 959 ps. It gives the tile 29,740 cells and 4,414.7 um2, against fit_tile's
29,077 cells and 4,356.5 um2 at 1,040 ps (+2.3% and +1.3%). By unit (make units-LEVEL, a
combinational cell counting for the unit whose registers it reaches first):

.. list-table::
   :header-rows: 1

   * - Unit
     - fit_tile cells
     - um2
     - fit_tile_grade26 cells
     - um2
   * - u_moments
     - 5,425
     - 751.3
     - 5,747
     - 778.6
   * - u_seq.u_fma
     - 5,719
     - 768.0
     - 5,737
     - 772.4
   * - u_cells
     - 3,170
     - 735.1
     - 3,187
     - 736.6
   * - u_seq (sequencer)
     - 4,677
     - 622.0
     - 4,695
     - 622.1
   * - u_seq.u_rcp
     - 3,685
     - 447.4
     - 3,871
     - 465.7
   * - u_seq.u_regfile
     - 2,180
     - 426.3
     - 2,175
     - 425.5
   * - u_seq.u_gauss
     - 1,695
     - 214.9
     - 1,723
     - 216.9
   * - u_tx, u_seq.u_convert, u_bins, u_rx and the clock gates
     - 2,526
     - 391.5
     - 2,605
     - 396.9
   * - total
     - 29,077
     - 4,356.5
     - 29,740
     - 4,414.7

The growth lies in the moments unit (+322 cells), the reciprocal (+186), the result buffer and the
converter (+37 and +39), whose products and sums synthesis built faster. The register file and
the operand paths did not grow.

The placed tile's worst 200 endpoints (placement parasitics, ideal clocks, run tile-26) ran from
-22.9 ps to +35.9 ps, with 22 under zero, in four groups. None is the register file's read with
bypass into the FMA, and none is the sequencer's issue logic: these met 959 ps with margin.

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints of 200
     - Worst at placement
     - Cause
   * - FMA, first to second stage (s1_b to s2_row0, s2_row1)
     - 46
     - -22.9 ps
     - the partial-product array: a chain of up to six full adders, most of them LVT and RVT
   * - reciprocal refinement (s4_seed, s4_residual to s5_refined)
     - 40
     - -20.4 ps
     - the residual product's adder array
   * - moments (y_a to eyy_b, x_a to exx_b and the sums)
     - 72
     - -19.4 ps
     - the squares of the coordinates, an AND array feeding full adders, with high-fanout partial
       products
   * - converter (s1_value to s2_result), Gaussian table, sequencer
     - 42
     - -2.1 ps
     - normalisation shifts

Each group is arithmetic whose depth the RTL fixes, and each was met physically. The router's
timing repair after the tree and after global routing sized the adder chains and swapped them to
SLVT, and the routed tile met 959 ps at SS on extracted parasitics with +4.8 ps (no endpoint under
zero). Its worst 200 endpoints were then the moments unit's squares and sums (+4.8 to +12.4 ps),
the reciprocal's residual and refinement (+7.9, +9.7 ps), the converter (+11.8 ps) and the FMA's
first stage (+12.5 ps). The tile's ECO stage (make eco-edits-fit_tile_grade26) then swapped cells
on the critical cones to SLVT up to the tile's setup margin of 36 ps, and found no hold end under
+8 ps at FF. With the grade's spares (tile-27) the routed tile read -7.1 ps before its ECO stage,
whose 589 swaps took it to +35.4 ps, and its sign-off gives +40.4 ps at SS and +10.1 ps of hold at
FF. The register file and operand multiplexer keep their place, and no RTL change was needed. The start of about -67 ps that the plan's review expected came from release 1.4's netlist
at 959 ps. Synthesis for 959 ps and the repair took most of it before routing.

The grade's top synthesizes to 23,065 cells against the changed top's 22,930 at 1,040 ps. Its
worst endpoint after the route step's repair lay in collect's reciprocal, which is the tile's
unit, with more margin than in the tile: the routed top of run top-42 had +23.5 ps at SS on
extracted parasitics before its ECO stage, and its list (141 threshold swaps) took it to +55.0 ps.
The top's sign-off (top-43) gives +61.2 ps at SS and +3.3 ps of hold at FF. Flat timing across
the final top and all 14 tiles gives +35.4 ps at SS and +8.1 ps of hold at FF, and the worst path
flat is the tile's own, as G1 expected. The SLVT shares are 13.8% in the tile, 9.7%
in the top's own cells and 13.6% over the block (make checks-slvt), against release 1.4's 11.4%,
7.4% and 11.2%.

Sizes of the grade
~~~~~~~~~~~~~~~~~~

Placed cells by kind on the final layouts (make checks-size), beside release 1.4's delivered
block (fit_tile and the changed top):

.. list-table::
   :header-rows: 1

   * - Kind
     - fit_tile
     - fit_tile_grade26
     - emsplit (changed)
     - emsplit_grade26
   * - synthesized flip-flops
     - 5,755
     - 5,755
     - 6,672
     - 6,673
   * - synthesized logic
     - 22,559
     - 23,362
     - 15,997
     - 15,707
   * - clock buffers and gates
     - 593
     - 622
     - 560
     - 752
   * - repair (input, output, slew, rebuffer, remap)
     - 2,616
     - 3,371
     - 4,718
     - 5,033
   * - hold buffers
     - 481
     - 444
     - 1,714
     - 2,211
   * - ECO buffers, planned repeaters, scan output buffers, tie cells
     - 27
     - 27
     - 2,804
     - 2,782
   * - placed cells
     - 32,031
     - 33,581
     - 32,465
     - 33,158
   * - spares
     - 520
     - 936
     - 832
     - 832

The block has 439,425 synthesized cells (14 x 29,740 + 23,065) against 430,008, and 503,292 placed
cells and 13,936 spares against 480,899 and 8,112. The growth is the tile's: 803 more cells of
logic from synthesis for 959 ps, 755 more repair buffers after a harder repair, 29 clock buffers
and 416 spares, each 14 times. At the top the distribution's gates leaf, its pads and the deeper
trees add 192 clock buffers, and the hold repair 497 hold buffers, where synthesis built 290 fewer
cells of logic.

Outline of the grade
~~~~~~~~~~~~~~~~~~~~

The tile keeps release 1.4's rule: its core holds the synthesized cells with scan flip-flops at 57%
with 1.08 um margins and an aspect of 0.8. The grade's 4,834.2 um2 (fit_tile 4,776.1 um2, +1.2%)
give a core of 102.978 x 82.620 um and a die of 105.138 x 84.780 um, 8,913.6 um2 against the goal
of 9,250 (release 1.4's 104.544 x 84.240 um, 8,806.8 um2). The goal allows 5.0% more than release
1.4's die, and the grade uses 1.2% of it. The strip takes release 1.4's arrangement, seven tile
columns in two rows, four west and three east of the centre column, with channels of 9.34 um
between the columns (the outline script's 9.5 um less the rounding of the tile pitch to 0.432 um)
and 9.72 um between the rows. Through the outline script's rounding it is 937.01 x
187.38 um (5.00:1, 175,577 um2 against 182,280; release 1.4's 931.82 x 186.30 um, 173,599 um2),
with a centre column of 127.6 um (125.5 um). The pins keep their sides and order: the cell stream
on the north edge, the results on the south, and the marker, reset and 258 scan chains on the
west edge, 520 pins on 187.4 um of edge.

Spares of the grade
~~~~~~~~~~~~~~~~~~~

The spare reach is set from what a change may spend on its detour (Spare cells, Reach, count and
pitch): 39 + 2.4d ps, or 39 + 3.6d ps behind an x1 driver, for a spare d um away, while the path
keeps the tile's margin of 28 ps. The census of setup slack at the registers' data inputs at SS
was taken again at 959 ps (make slack-census-LEVEL), on the first grade tile's final layout
(tile-26, which set the figures below) and on the first grade top's routed one (top-39). The final
tile with the grade's spares (tile-27) has 12.5% of its D inputs under 100 ps and 45.7% under 150.

.. list-table::
   :header-rows: 1

   * - D inputs with slack under
     - fit_tile at 1,040 ps
     - fit_tile_grade26 at 959 ps
     - emsplit at 1,040 ps
     - emsplit_grade26 at 959 ps
   * - 50 ps
     - 0.9%
     - 3.1%
     -
     - 0.6%
   * - 100 ps
     - 5.8%
     - 15.7%
     - 3%
     - 2.1%
   * - 150 ps
     - 19.1%
     - 49.6%
     - 9%
     - 10.1%
   * - 200 ps
     - 51.3%
     - 59.2%
     -
     - 16.5%

At the top the grade's census is release 1.4's, so the top keeps its 64 units within 25 um: a
change on a path with 180 ps keeps the top's margin, and 85% of its D inputs have that much. In
the tile the share of D inputs under 150 ps rose from 19% to 50%, and the reach of 20 um would
leave a change possible on 58% to 74% of them, against 84% to 90% at 1,040 ps. The units therefore stand
closer, as many as the spare area share of 2% allows: 72 units of the release's mix, 1.91% of the
tile's standard-cell area, which leave no logic cell further than 17.8 um from a spare of each
kind, so the reach is 18 um. A change there costs 82 to 104 ps and needs 110 to 132 ps of slack,
which 63% to 78% of the tile's D inputs have.

.. list-table::
   :header-rows: 1

   * - Tile
     - Units
     - Reach
     - Spare area
     - D inputs that can take a change
   * - release 1.4 at 1,040 ps
     - 40
     - 20 um
     - 1.1%
     - 84% to 90% (115 to 139 ps needed)
   * - grade at 959 ps, release 1.4's rule
     - 40
     - 20 um
     - 1.1%
     - 58% to 74%
   * - grade at 959 ps
     - 72
     - 18 um
     - 1.91%
     - 63% to 78% (110 to 132 ps needed)

A change on a path with less slack takes a nearer spare or is made in the layout, as in the
release.

Clock of the grade
~~~~~~~~~~~~~~~~~~

The distribution is release 1.4's, derived again by flow/emsplit/distribution.tcl for the wider
strip: the port stage of 149.6 um (147.3 um in release 1.4's log), level 1 of 240.2 um in two
stages (238.7), level 2 of 114.5 um (114.0) and level 3 of 57.2 um (57.0) to the leaves, 17
BUFx12f SLVT buffers and eight leaves, seven at the tile columns and one in the centre column, as
in the release. The figures are the script's own lines, from the placed tiles' clock pins. The
leaf limit of 10 ps holds these eight leaves, which carry the tile pins and the centre column.

On the first layout of the grade's top (run top-39) the top's own registers came 25 to 29 ps later
than in release 1.4 at the tree step, the gated ones at 560.6 ps and those of the centre column at
558.3 ps on average against the tile flip-flops' 531.1 ps, each branch with the one pad that it
cannot lose. The tree builder had put one more level of buffers into the centre column's tree (4
against 3 from the branch to the registers) and behind each clock gate (3.6 leaf buffers a gate
against 1.5), with the same settings, sinks and slew aim. The latest register lay at 571 ps after
routing, and no trim could bring it under 550. Two changes were made, each measured at the tree
step on copies of the placed top (runs top-39b to top-39g):

* Sink clusters of at most 40 um (CTS_ARGS in flow/emsplit_grade26/config.mk). The centre
  column's tree then took three levels, as in the release, and its registers came at 529.8 ps.
  A smaller skew limit (20 ps), no skew on purpose, clusters of 30 um, 64 sinks and a larger slew
  aim did not move the gated registers by more than 5 ps.
* A source of their own for the clock gates (TOP_GATES_STAGES = 3): three BUFx12f stages from the
  port stage on 308.9 um, three quarters of a tile leaf's four stages on 411.9 um, folded east of
  the root and back. The gated trees then start about 45 ps earlier than from the centre leaf, and
  the balance pads them to the tile flip-flops' mean as it pads every other branch (five pads at
  the tree step of top-42). The chain is a branch's source, not one of the eight leaves, and its
  three buffers come beside the 17. Its stages stand half a stage along the path, so that an odd
  count folds without a stage of no wire, and it runs 2 um north of the channel's axis
  (TOP_GATES_OFFSET), off the tracks of the tree's own wires: on the axis (top-41) it pushed the
  tree's east level-1 wire onto M2 and M4 and left the east leaves 42 ps late. Release 1.4 and the
  derivative set neither, and their routed layouts are unchanged by the script.

On the routed top (top-42) the tile pins lay 9.6 ps apart at SS before the trim, and the trim put
a buffer on seven of the eight leaves, which left them 3.3 ps apart at SS and 6.1 ps at FF by its
prediction and 3.5 and 6.3 ps on the trimmed layout. Flat timing on the final layout gives the
latest register at 531.9 ps at SS, a tile flip-flop, and a skew of 45.6 ps at SS and 52.9 ps at FF
over the top's 6,673 and the tiles' 80,570 flip-flops. The gates' source is balanced at SS, and
its wire scales less than its pads from SS to FF, so the gated registers come several ps earlier
against the tiles at FF (review row G8); flat timing at FF holds that within the skew limit and
with +8.1 ps of hold.

Trim allowance
~~~~~~~~~~~~~~

The trim estimates a tile's latest flip-flop from the top's layout alone, as the clock arrival at
the tile's pin plus the tile view's longest clock path (scripts/clock_report.tcl). The views that
write_timing_model writes leave the derate out of both clock tree paths: timed alone with the 5%
late derate, the tile's latest flip-flop lies exactly 1.050 times the view's longest path behind
its pin, and without the derate exactly on it, at SS and FF, in fit_tile and fit_tile16. Flat
timing applies the derate to the tile's own tree, so the estimate fell short by 5% of the tile's
internal clock path, 15.2 ps at SS and 8.3 ps at FF. The pin's arrival and slew agree with flat
timing within 0.3 ps, so nothing else contributes.

The estimate therefore takes 1.05 times the view's longest path, and the trim of every block keeps
it under 548 ps, 2 ps under the limit. With this rule the estimate of the latest register lies
within 0.02 ps of flat timing on the routed layouts of release 1.4 (545.67 against 545.65 ps at
SS, 346.14 against 346.13 ps at FF) and of emsplit16 (540.77 and 341.89 ps, equal). Under the old
rule both needed the same 15.2 ps of allowance. The derivative's trim kept its estimate under 533
ps for it, and the same trim at 548 ps with the new rule picks no buffer, as its list has. Release
1.4's trim ended at 531.9 ps by the old rule, 545.7 ps by the new one, so it met the limit without
the allowance. Their edit lists are not changed. The view's shortest path is also timed on the low
ends of the pins' capacitance ranges, about 6% faster, and the factor of 1.05 / 0.95 that the
estimate applies to it brings it within 3 ps of flat timing's earliest tile flip-flop.

On the grade's top (top-42) the trim predicted the latest register at 531.8 ps at SS and 340.2 ps
at FF, and flat timing on the final layout gives 531.9 and 340.5 ps, 0.1 and 0.3 ps apart.

Power and ECO stage of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid, the bump pattern (sources in signoff/emsplit_grade26.common.toml, written by
scripts/power_sources.py from the grade's floorplan) and the drop shares (0.5% in the tile, 1.5%
at the top) are release 1.4's. Release 1.4's cells at TT with the sustained workload give 5.0 mW
at the top, 87.7 mW in the tiles and 21.7 mW in the memories by their Liberty; scaled to 959 ps
they give 124.1 mW, and with 4 mW counted for each memory about 156 mW, against the
specification's 161 mW. The top's clock budget is 2.5 mW. Sign-off of the grade's top (run
top-43) gives 156.93 mW at TT with the sustained workload: 14 tiles at 6.86 mW (96.1 mW), the
memories at 23.5 mW by their Liberty and 32 mW counted, and the top's own cells at 5.43 mW, of
which its clock takes 2.43 mW. The static drop is 0.14% in the tile and 1.13% at the top. Each level has an ECO edit list made
from its own routed layout by make eco-edits-fit_tile_grade26 and make eco-edits-emsplit_grade26,
with the checksum of that layout: threshold swaps to the level's setup margin, the top's clock trim
and hold buffers at FF.
