Integration notes
=================

emsplit is delivered as a hardened block for the chip's top level, one copy per endcap sector. It
is an ASAP7 block of 931.824 x 186.3 um with one clock, clk, at 962 MHz (1,040 ps). It holds 14
fit_tile partitions and eight 256 x 64 memories, and it carries its own supply grid up to M9.
These notes give what the chip's owner needs to place, connect, time, power and test it. The ports
and their behaviour are specified in the Interface document.

Every figure below names the run that gave it, as the run records name them. tile-21 and top-31
are the layouts of release 1.3, built from a clean checkout of commit 59bd3fc. Release 1.4 delivers
the changed top, top-34, which is top-31 with the split rule made in metal (Spare cells and metal
changes): the same cells in the same places, 25 nets rewired. Its sign-off figures are in run
record top-33 beside those of the released top, and the figures below that name top-31 hold for
top-34 as that record gives them. The committed views were written from top-34.

Views
-----

make views builds the hand-off views into build/handoff from the final layouts of the tile and of the
changed top. Release 1.4 brings no new kind of view: every file is rebuilt from the changed top.
Its LEF is byte for byte release 1.3's, since the pins, outline and obstructions did not change,
and its Liberty figures differ from release 1.3's in a few arcs, by up to 0.2 ps where a
difference was looked at (res_data[49], scan_in[251]), through the clock leaf that the split rule's
flip-flop joined. Three arcs have tables of another shape, since the view writer picks a table's
breakpoints from its values, so the released top keeps its own copy (views/release_1.3). The GDS, the netlist and the SPEF of the top are new,
and the tile's are release 1.3's.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - emsplit.gds
     - the layout of the top with its 14 tiles merged in, as the block's DRC and LVS read it
   * - LEF
     - emsplit.lef
     - the block's abstract: signal pins on their edges, supply pins on the M9 straps, and
       obstructions over the whole block on M1 to M9
   * - Liberty
     - emsplit_slow.lib, emsplit_typical.lib, emsplit_fast.lib
     - timing views at SS, TT and FF with setup, hold and clock-to-output of every port against
       clk, and the block's clock insertion delay
   * - netlist
     - emsplit.v, fit_tile.v
     - the final netlists of the top, with fit_tile as a cell, and of the tile
   * - SPEF
     - emsplit.spef, fit_tile.spef
     - parasitics of the top and of the tile, extracted with the kit's one set of RC rules
   * - SDC
     - emsplit_func.sdc, emsplit_shift.sdc
     - the functional and shift constraints as sign-off reads them, resolved on the final layout

The memories are empty cells named fakeram_256x64 in the GDS, because the kit gives them as LEF
abstracts only. The block's DRC and LVS treated them as black boxes in the same way. The chip's
GDS must supply the memory layout under that cell name.

Each Liberty view is written in a timing session with that corner alone, since a session with
several corners loaded gives the fast view the slow clock-to-output. The views are written from the
shift-mode constraints, because the functional constraints take the setup of the scan ports out.
The functional arcs are the same in both. The input drivers of the constraints are left out, so
that the chip's own drivers are not counted twice, and the session stops if any input still shows
a driver's transition.

The SDC files give the port delays against a register clock pin (-reference_pin) that stands for
the mean clock arrival at the top's own registers at every corner, which is how the block was
signed off. They name no file of the build machine and can be read as they are by a timer that has
the block's netlists and parasitics. make views reads each file back and checks that it gives the
same worst slacks at SS, TT and FF as the committed constraints.

make views also checks the set before it ends. Each Liberty view must give every port its arcs
against clk, a clock-to-output above the insertion delay, and delays of its own corner (the fast
view well below the slow one). The LEF must obstruct M1 to M9 and carry the supply pins. The SDC
files must name no path of the build machine and call none of the budget procedures. The GDS
must hold each tile as the tile's own GDS has it, with no empty cell but the memories.

The LEF and the Liberty views are also committed in the repository's views folder, and sign-off's
rebuilt check holds those copies to the views of the layout under sign-off. make views-commit
refreshes them from the flow's build.

Placement and routing
---------------------

The block is placed as a whole. Its LEF obstructs every routing layer from M1 to M9 over the
whole outline, because the block routes signals up to M7 and builds its supply grid on M8 and M9.
The chip therefore routes nothing over the block. It connects to the signal pins at the edges and
to the supply at the M9 straps only.

The signal pins are 24 nm wide and 84 nm deep on the block's edge. Positions are those of the pin
centres along the edge, from the block's lower left corner (layout top-30).

.. list-table:: Signal pins
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - cs_data
     - input
     - 64
     - north
     - M5
     - x = 516.7 to 528.2
   * - clk
     - input
     - 1
     - north
     - M5
     - x = 522.1
   * - cs_valid
     - input
     - 1
     - north
     - M5
     - x = 524.0
   * - cs_ready
     - output
     - 1
     - north
     - M5
     - x = 525.1
   * - cs_last
     - input
     - 1
     - north
     - M5
     - x = 525.9
   * - cs_first
     - input
     - 1
     - north
     - M5
     - x = 526.4
   * - res_data
     - output
     - 128
     - south
     - M5
     - x = 456.6 to 533.8
   * - res_valid
     - output
     - 1
     - south
     - M5
     - x = 522.3
   * - res_ready
     - input
     - 1
     - south
     - M5
     - x = 522.6
   * - scan_in
     - input
     - 258
     - west
     - M4
     - y = 0.8 to 185.5
   * - scan_en
     - input
     - 1
     - west
     - M4
     - y = 64.4
   * - scan_out
     - output
     - 258
     - west
     - M4
     - y = 64.5 to 121.8
   * - rst_n
     - input
     - 1
     - west
     - M4
     - y = 92.5
   * - frame_marker
     - input
     - 1
     - west
     - M4
     - y = 94.8
   * - frame_error
     - output
     - 1
     - west
     - M4
     - y = 94.9
The scan ports of the north tiles' chains lie above the centre channel (y over 99 um) and those of
the south tiles below it (y under 87 um). The top's own 20 chains and scan_en may lie anywhere on
the west edge. No pin lies on the east edge. The supply pins VDD and VSS are the block's M9 straps, 1.6 um wide
on a 12 um pitch for each rail, running north to south over the full height.

Clock
-----

clk enters on the north edge over the centre column (x = 522.1 um) and drives the block's clock
distribution: a binary tree of 17 buffers to eight leaves on the centre channel's axis, seven at
the tile columns and one in the centre column, with the top's registers and memories on branches
at the leaves. Every register of the block, the port registers included, is clocked well after
the edge at the clk pin. The Liberty views give this insertion delay as the earliest and latest
clock arrival at any register of the block, with the 5% derates and both edges, at a transition
of 20 ps at clk. The earliest are the memories, which are clocked before the registers that write
them, and the latest the falling edge at a tile's or collect's flip-flops.

.. list-table:: Insertion delay from the clk pin (views of layout top-30)
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
     - Release 1.2 (ps)
   * - SS
     - 393
     - 552
     - 159
     - 368 to 538, 170
   * - TT
     - 301
     - 421
     - 120
     - 281 to 417, 136
   * - FF
     - 250
     - 351
     - 100
     - 235 to 351, 116

.. list-table:: Clock figures of the signed-off block
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - tile clock pins, SS / FF
     - 222.3 to 227.0 / 165.9 to 170.9 ps
     - top-31, make clock-report CLOCK_STAGE=final
   * - mean arrival at the port registers, SS / TT / FF
     - 489 / 375 / 313 ps
     - top-31 sign-off (port skew)
   * - port registers from their mean, SS / TT / FF
     - 14.3 / 13.8 / 11.8 ps
     - top-31 sign-off
   * - skew over the top and every tile flop, SS / FF
     - 54.0 / 44.0 ps
     - top-31, make checks-flat
   * - latest register of the block, SS / FF
     - 545.6 / 346.1 ps
     - top-31, make checks-flat

The leaves of the distribution carry the delay buffers of the clock trim (the plan, Clock), so a
tile's clock pin is driven by a buffer of the ECO stage (eco_buffer_N) behind the leaf buffer.

The chip's clock tree must treat the block's clk pin as a sink with this insertion delay, and
deliver the edge there early by that much against the registers that exchange data with the
block. The chip's tool reads the delay from the views' clock tree paths (min_clock_tree_path and
max_clock_tree_path of clk). A tree balanced to the bare pin gives the block's inputs a hold
requirement of several hundred picoseconds that the chip's registers cannot meet.

Port timing
-----------

Every port is registered at its pin, and every port path was signed off against the
specification's budgets below. The budgets count from the mean clock arrival at the block's port
registers, and the chip's side of each path must stay within them.

.. list-table:: Port budgets of the specification
   :header-rows: 1

   * - Ports
     - Mode
     - Outside the block (ps)
     - Driver or load
   * - cs_valid, cs_first, cs_last, cs_data, res_ready, rst_n
     - functional
     - inputs arrive between 0 and 416
     - BUFx4_ASAP7_75t_R
   * - frame_marker
     - functional
     - input arrives between 0 and 572
     - BUFx4_ASAP7_75t_R
   * - cs_ready, res_valid, res_data, frame_error
     - functional
     - outputs are captured outside within 416, and held for 0
     - 5 fF
   * - every input and output
     - shift
     - 4,000 of the 10,000 ps period, held for 0
     - BUFx4_ASAP7_75t_R, 5 fF

Clock uncertainty is 31 ps for setup and 8 ps for hold in both modes, and the clock is driven at
the pin as the inputs are. In the functional mode scan_en is held at 0, and scan_in and scan_out
keep only their hold checks.

The Liberty views express the same paths at the clk pin. The tables below give the worst value of
each port group, read at 20 ps of transition at clk and at the data pin, and at a load of 5 fF
(layout top-30). A negative setup time means that data may arrive after the clock edge at the pin.
Clock-to-output runs from the earliest to the latest value of the group.

.. list-table:: Input ports
   :header-rows: 1

   * - Input
     - Pins
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - cs_data
     - 64
     - -202
     - 346
     - -168
     - 246
   * - cs_first
     - 1
     - -224
     - 350
     - -176
     - 244
   * - cs_last
     - 1
     - -218
     - 342
     - -174
     - 244
   * - cs_valid
     - 1
     - -241
     - 356
     - -181
     - 252
   * - frame_marker
     - 1
     - -276
     - 392
     - -187
     - 255
   * - res_ready
     - 1
     - -226
     - 356
     - -168
     - 247
   * - rst_n
     - 1
     - -275
     - 393
     - -196
     - 264
   * - scan_en
     - 1
     - 1766
     - 190
     - 858
     - 160
   * - scan_in
     - 258
     - 521
     - 367
     - 237
     - 247

.. list-table:: Output ports
   :header-rows: 1

   * - Output
     - Pins
     - Clock to output SS (ps)
     - Clock to output FF (ps)
   * - cs_ready
     - 1
     - 627 to 661
     - 377 to 397
   * - frame_error
     - 1
     - 626 to 648
     - 364 to 377
   * - res_data
     - 128
     - 604 to 722
     - 364 to 418
   * - res_valid
     - 1
     - 720 to 757
     - 413 to 431
   * - scan_out
     - 258
     - 258 to 1507
     - 4 to 866


The hold time of a functional input is about the clock's arrival at its port register less the
path from the pin to that register, which a chip tree balanced to the insertion delay meets by
itself. scan_en has a setup time of 1.7 ns at SS and scan_in one of up to 0.6 ns, because scan_en
is buffered as a tree across the whole block and the scan inputs reach chains in tiles across the
block through their repeaters. Both are timed for setup in the shift mode only.

Power
-----

Power is given at TT, as sign-off computes it, and at SS. Both use the switching activity of the
sign-off workloads, which run the clock at 1,040 ps: at the top, the top bench's workload of 11
clusters in 13,434 cycles (top-31 sign-off), and in each tile, back-to-back fits of 1,448 cycles
(tile-21 sign-off). Each tile is counted with the power of its own run, so the tiles are taken as
fully busy. Glitch power is left out, because the activity comes from a simulation without cell
delays.

.. list-table:: Power by part
   :header-rows: 1

   * - Part
     - TT (mW)
     - SS (mW)
   * - the top's own cells
     - 5.0
     - 4.4
   * - 14 tiles
     - 87.7 (6.26 each)
     - 77.6 (5.54 each)
   * - 8 memories by their Liberty (estimate)
     - 21.7
     - 21.7
   * - 8 memories, the specification's 4 mW each (estimate)
     - 32.0
     - 32.0
   * - block
     - 146.4
     - 135.7

The TT figures are those of the top-31 and tile-21 sign-off runs, where the top's clock takes
2.18 mW of its own cells' 5.0 mW (2.12 mW in release 1.2). The SS figures come from make
views-power on the same netlists, parasitics and activity, whose TT figures agree with sign-off's
within 1% (5.0 mW for the top's own cells and 6.30 mW for a tile). Release 1.2's block took
146.6 mW at TT. The spares draw leakage only, 2.5 uW at TT for the block's 624 units. SS gives less
dynamic power at its 0.63 V supply and about seven times the leakage.

Supply grid and static drop
---------------------------

The block's grid runs M1 and M2 rails, M5 straps over the centre column, and M8 and M9 straps on
a 12 um pitch, with via stacks from M8 down to the tiles' M5 straps. The drop analysis assumed
that the chip feeds the block from bumps over its M9 straps, as follows.

.. list-table:: Bump grid assumed by the drop analysis
   :header-rows: 1

   * - Rail
     - Bump centres (um from the lower left corner)
     - Bumps
     - Feed points
   * - VDD
     - x = 10 + 40i, y = 10 + 40j
     - 120 (24 x 5)
     - 1,760
   * - VSS
     - x = 30 + 40i, y = 30 + 40j
     - 92 (23 x 4)
     - 1,364

Each bump has a 16 um square pad and feeds every M9 strap of its rail that lies under the pad, at
points 1.6 um apart along the strap (the nearest strap alone where none lies under it). The chip
must place its bumps on this grid, or have the drop analysed again with its own.

The static drop limit of 2% of the supply per rail is shared as 1.5% at the top and 0.5% inside a
tile, because the drops of the two levels add.

.. list-table:: Static drop at TT, 0.7 V
   :header-rows: 1

   * - Rail
     - Level
     - Drop (mV)
     - Drop (%)
     - Limit (%)
     - Run
   * - VDD
     - top
     - 7.33
     - 1.05
     - 1.5
     - top-31 sign-off
   * - VSS
     - top
     - 7.20
     - 1.03
     - 1.5
     - top-31 sign-off
   * - VDD
     - tile
     - 0.83
     - 0.12
     - 0.5
     - tile-21 sign-off
   * - VSS
     - tile
     - 0.81
     - 0.12
     - 0.5
     - tile-21 sign-off

The worst drop at the top lies at the memories (u_mem[1] on VDD, u_mem[3] on VSS), so it rests on
their estimated power.

Reset and configuration
-----------------------

The reset is synchronous to clk, which must run throughout. The chip holds rst_n low for at least
8 cycles. The block carries it to the centre and to the tiles in pipeline stages, holds its
internal reset for 64 cycles after rst_n has risen at the centre, and releases the tiles before
the centre units, as the Interface document (Reset) specifies. cs_ready and res_valid stay low
until every unit has left reset, so the chip simply waits for cs_ready before it sends the first
beat. Beats are discarded until one with cs_first.

Reset restores the configuration given in the Interface document (Configuration after reset). A
configuration packet must follow every reset whose use needs other values, and it takes effect for
every cluster admitted after its last beat. Bit 32 of its ninth beat selects the split rule: 0
splits a cluster when any two layers favour two photons, as before release 1.4, and 1 only when two
adjacent layers do. The rule is 0 after reset, and configuration software written for release 1.3
sends 0 there, since it sends unused fields as zero. Only the split bit (bit 7) of the result word
depends on the rule. frame_error is cleared by the reset, and the first
frame marker after it is not judged.

Test
----

Every flip-flop of the block is a scan flip-flop. There are 258 chains at the ports, scan_in[i]
to scan_out[i]: 17 in each of the 14 tiles and 20 through the top's own registers. They hold 333
to 339 flip-flops each, and a chain inverts its data when it holds an odd number of them, because
the scan cells have only an inverting output (make checks-scan lists them). The split rule's
flip-flop joined chain 249, which now holds 335 flip-flops and inverts.

Scan shifts with scan_en high at up to 100 MHz, which is the shift mode of the constraints (10 ns,
with 4 ns outside the block on every port). scan_en needs about 1.6 ns of setup at SS, so the
capture cycle runs at the shift clock too, and the block is not timed for capture at speed. In
functional operation scan_en must be held low and scan_in is ignored. scan_out then toggles with
the last flip-flop of each chain and must not be used.

Spare cells and metal changes
-----------------------------

Both levels hold spare cells for changes in metal alone. A unit is a tie cell and twelve spare
cells within a few microns of it, named spare_U_tie and spare_U_I, where U counts the units from
0 and I is the position in the table below. Every input of a unit is on its tie net
(spare_U_tie_net), held low, and every output is open.

.. list-table::
   :header-rows: 1

   * - I
     - Cell
     - I
     - Cell
   * - 0
     - SDFHx1_ASAP7_75t_L (scan flip-flop)
     - 6
     - OR2x2_ASAP7_75t_R
   * - 1, 2
     - INVx1_ASAP7_75t_R
     - 7
     - AO21x1_ASAP7_75t_R
   * - 3
     - NAND2x1_ASAP7_75t_R
     - 8
     - OA21x2_ASAP7_75t_R
   * - 4
     - NOR2x1_ASAP7_75t_R
     - 9
     - XNOR2x1_ASAP7_75t_R
   * - 5
     - AND2x2_ASAP7_75t_R
     - 10, 11
     - AO22x1_ASAP7_75t_R, BUFx2_ASAP7_75t_R

Each tile has 40 units spread over its core, the same in all 14 copies, and the top has 64 over the
centre column, the centre channel and the channels between the tile columns. No logic cell is
further than 20 um in a tile, or 25 um at the top, in x plus y, from a spare of each kind (make
check-spares prints the figures and writes them to build/flow/LEVEL/spares.json). A change on a
path with at least 140 ps of setup slack at SS in a tile, or 180 ps at the top, meets the clock
and keeps the level's margin with the spares at that reach (the plan, Spare cells). The hand-off netlists name
every spare, and the final DEF of each level (build/flow/LEVEL/final.def) gives its place.

A metal change is made by the ECO stage of the level on the frozen final layout, with an edit list
of connect and disconnect lines in the change's own folder (eco/NAME, with its patch and its
sign-off configuration). A change that only connects and disconnects pins leaves every cell
where it is, so the base layers stay as they are and only the routing layers change: M1 to M5 in
a tile and M1 to M7 at the top. The size, buffer and remove edits move or add cells, and serve the
layout's own closure only. A change in the tile is made once in the tile's layout. Its views and
GDS are then built again and every copy takes it, so the top is timed again with the new views.

A spare flip-flop joins the clock tree by a disconnect of its clock input from the tie net and a
connect to a leaf net: of an ungated branch (clknet_leaf_* below no clock gate) for a register that
loads in every cycle, or of the clock gate under which the new register must load, as the split
rule's does. Its scan input, output and scan enable join a chain of the same leaf in the same way,
by cutting one link of the chain, so that the block stays full scan and the new links need no hold
buffer.

Release 1.4 is the first such change, the split rule (eco/adjacent_split). It takes eight spares of
the top: the flip-flop spare_0_0, which holds the rule under the threshold's clock gate and sits in
chain 249, and seven gates (spare_16_6, spare_16_8, spare_16_10, spare_40_6, spare_40_8,
spare_60_6 and spare_60_8) in front of the split bit's register. No cell was added, removed, moved
or resized, so the base layers are those of release 1.3. The wiring of 25 nets changed on M1 to M7
and the cuts V1 to V6, and M8, M9, V7 and V8 are unchanged, so a chip that holds release 1.3 takes
release 1.4 with new masks for M1 to M7 and V1 to V6 only. The tiles are unchanged. The block's
ports, pins, outline and supply grid are those of release 1.3.

Estimates
---------

The memories have a typical Liberty view only. The following therefore rest on it and are
estimates.

* Timing through the memories at SS and FF, which the block's sign-off took from the typical view
  with 10% derates, twice the margin of the other cells.
* The memories' power, 2.72 mW each from their Liberty at every corner plus the specification's
  4 mW each.
* The static drop at the top, whose worst points lie at the memories.

Derivative emsplit16
--------------------

emsplit16 is a second block, for sectors that need the full two clusters a frame. It has
emsplit's ports, function (the split rule included), clock, modes, port budgets and constraints,
with 16 tiles in place of 14, so its scan ports are 292 bits wide. Its tile is fit_tile16, which is
fit_tile's logic under its own name in a squarer outline. The derivative's hand-off set is built by
make handoff-emsplit16 into build/handoff/emsplit16, with the same kinds of views as emsplit's (Views),
and its LEF and Liberty are committed in views/emsplit16. Its figures name the release runs tile-25
(fit_tile16) and top-38 (emsplit16) of run record top-36.

.. list-table:: What differs from emsplit
   :header-rows: 1

   * - Item
     - emsplit
     - emsplit16
   * - module and LEF macro, GDS structure, Liberty cell
     - emsplit (tile fit_tile)
     - emsplit16 (tile fit_tile16)
   * - tiles, clusters a frame
     - 14, 1.75
     - 16, 2
   * - outline
     - 931.824 x 186.3 um
     - 991.008 x 198.18 um (196,398 um2)
   * - tile outline
     - 104.544 x 84.24 um
     - 97.632 x 90.18 um
   * - scan chains (scan_in and scan_out width)
     - 258
     - 292 (16 x 17 + 20)
   * - pins on the west edge
     - 520 on 186.3 um
     - 588 on 198.18 um, on M4, at least 0.096 um apart
   * - clk pin, cs\_ and res\_ pins
     - over the centre column
     - over the centre column (clk at x = 494.5 um)
   * - clock distribution
     - eight leaves, seven tile columns and the centre
     - eight tile leaves, and a matched branch of four stages for the centre column
   * - clock trim after routing
     - a buffer on each leaf
     - none (the untrimmed leaves lie 5.6 ps apart at SS)

Both blocks can sit on one chip. Their top and tile structures, LEF macros and Liberty cells have
different names, and every other GDS structure that both carry (the kit's cells, the memory and
the via cells, which are named by their geometry) has the same geometry in both. In emsplit's GDS
twelve of the kit's cells hold each shape twice, from the merge of the top's and the tile's copies,
which a chip merge must allow or clean. A chip with both blocks needs no renaming.

Insertion delay from the clk pin, from the views of top-38 at a transition of 20 ps at clk:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - emsplit, views of top-30 (ps)
   * - SS
     - 372
     - 532
     - 393 to 552
   * - TT
     - 283
     - 412
     - 301 to 421
   * - FF
     - 233
     - 346
     - 250 to 351

The drop analysis of emsplit16 assumed the same bump grid, each rail's bumps 40 um apart: VDD at
x = 10 + 40i, y = 10 + 40j (125 bumps, 25 x 5, 1,870 feed points) and VSS at x = 30 + 40i,
y = 30 + 40j (125 bumps, 25 x 5, 1,782 feed points).

.. list-table:: Figures of emsplit16 beside emsplit's (release runs top-38 and tile-25, and top-33 and tile-22)
   :header-rows: 1

   * - Figure
     - emsplit
     - emsplit16
   * - power at TT with the sustained workload: the top's own cells
     - 4.97 mW (clock 2.18 mW)
     - 4.92 mW (clock 2.04 mW)
   * - tiles
     - 87.7 mW (14 x 6.26)
     - 100.8 mW (16 x 6.30)
   * - memories, by their Liberty and 4 mW each (estimates)
     - 21.7 + 32.0 mW
     - 21.7 + 32.0 mW
   * - block
     - 146.4 mW
     - 159.4 mW
   * - static drop, top and tile
     - 1.05%, 0.12%
     - 1.15% (8.06 mV at u_mem[6]), 0.12%
   * - port registers from their mean at SS
     - 14.3 ps
     - 17.8 ps (limit 52 ps)
   * - skew over every flip-flop, SS / FF
     - 54.0 / 44.0 ps
     - 71.5 / 56.3 ps
   * - latest register, SS
     - 545.6 ps
     - 540.8 ps
   * - scan chains and their lengths
     - 258, 333 to 339
     - 292, 334 to 339
   * - clusters a frame; longest fit; latency in the workload, worst by the model
     - 1.75; 1,448; 2,763, 2,901 cycles
     - 2; 1,448; 2,433, 2,818 cycles

The derivative's tiles are counted with the power of fit_tile16's own run (6.30 mW), as emsplit's
are with fit_tile's, and its workload carries two clusters a frame.

Speed grade emsplit_grade26
---------------------------

emsplit_grade26 is emsplit for a chip whose trigger backend runs at 26 times the bunch clock,
1,042.08 MHz. It is release 1.4's block, the split rule included, with the same ports, pin sides,
modes and constraints but for the period: clk is constrained at 959 ps (the clock's 959.6 ps,
rounded down) and a frame is 1,664 cycles, still 64 crossings. The frame marker must arrive every
1,664 cycles; one 1,536 cycles after the last is out of time and sets frame_error. Its tile is
fit_tile_grade26, fit_tile's logic under its own name. The grade's hand-off set is built by make
handoff-emsplit_grade26 into build/handoff/emsplit_grade26, with the same kinds of views as
emsplit's (Views), and its LEF and Liberty are committed in views/emsplit_grade26.

.. list-table:: What differs from emsplit
   :header-rows: 1

   * - Item
     - emsplit
     - emsplit_grade26
   * - module and LEF macro, GDS structure, Liberty cell
     - emsplit (tile fit_tile)
     - emsplit_grade26 (tile fit_tile_grade26)
   * - clock, frame
     - 1,040 ps (962 MHz), 1,536 cycles
     - 959 ps (1,042.08 MHz), 1,664 cycles
   * - latency limit
     - 3,072 cycles (3,195 ns)
     - 3,328 cycles (3,192 ns)
   * - outline
     - 931.824 x 186.3 um (173,599 um2)
     - 937.008 x 187.38 um (175,577 um2)
   * - tile outline
     - 104.544 x 84.24 um
     - 105.138 x 84.78 um
   * - pins
     - cs\_ on the north edge, res\_ on the south, 520 on the west edge (186.3 um)
     - the same pins on the same edges and in the same order, the west edge 187.38 um long, clk at
       x = 524.75 um
   * - clock distribution
     - eight leaves, seven tile columns and the centre
     - the same eight leaves, and a leaf of three stages for the top's clock gates
   * - scan chains
     - 258, 333 to 339 flip-flops
     - 258, 333 to 339 flip-flops, shifted at 100 MHz as before

The port budgets are emsplit's in picoseconds: 416 ps outside the block on the cell stream,
res_ready and the outputs, and 572 ps on frame_marker. Inside the block that leaves 512 ps of the
959 ps on the data ports and 356 ps on frame_marker after the 31 ps of uncertainty, 81 ps less than
at 1,040 ps. The ports are registered at the pins, as in emsplit, so the block's own part of each
port path is a register and a short wire, and every port met its budget at SS and FF (sign-off,
port skew included).

emsplit_grade26 can take emsplit's place in the chip's strip where the strip's slot allows
5.2 um more in length and 1.1 um more in height. Its pins are emsplit's, on the same edges and in
the same order, and move with the outline by at most those amounts, so the strip's routing to them
is unchanged in topology. The chip must run the block's clock at 1,042.08 MHz and its frame
markers every 1,664 cycles. Its top and tile structures, LEF macros and Liberty cells carry the
grade's level names, so it needs no renaming beside emsplit or emsplit16; the GDS structures that
it shares with them by name (the kit's cells, the memory and the via cells) were not compared for
this release.

The Liberty views give the clock's insertion delay from the clk pin at a transition of 20 ps as
401 to 501 ps at SS, 313 to 384 ps at TT and 262 to 323 ps at FF. Like emsplit's, they leave the
5% late derate of the constraints out of these paths (the plan, Trim allowance), so a chip-level
timer that applies the derate sees the latest register about 5% later: flat timing of the block
gives 531.9 ps at SS.

.. list-table:: Figures of emsplit_grade26 beside emsplit's (runs tile-28 and top-43, and release runs tile-22 and top-33)
   :header-rows: 1

   * - Figure
     - emsplit
     - emsplit_grade26
   * - power at TT with the sustained workload: the top's own cells
     - 4.97 mW (clock 2.18 mW)
     - 5.43 mW (clock 2.43 mW)
   * - tiles
     - 87.7 mW (14 x 6.26)
     - 96.1 mW (14 x 6.86)
   * - memories, by their Liberty and 4 mW each (estimates)
     - 21.7 + 32.0 mW
     - 23.5 + 32.0 mW
   * - block
     - 146.4 mW
     - 156.9 mW
   * - static drop, top and tile
     - 1.05%, 0.12%
     - 1.13% (7.92 mV), 0.14%
   * - setup at SS, hold at FF (top alone; flat)
     - +58.4, +6.1 ps; +36.3, +8.1 ps
     - +61.2, +3.3 ps; +35.4, +8.1 ps
   * - skew over every flip-flop, SS / FF; latest register at SS
     - 54.0 / 44.0 ps; 545.6 ps
     - 45.6 / 52.9 ps; 531.9 ps
   * - scan chains and their lengths
     - 258, 333 to 339
     - 258, 333 to 339
   * - clusters a frame; longest fit; latency in the workload, worst by the model
     - 1.75; 1,448; 2,763, 2,901 cycles (3,017 ns)
     - 1.75; 1,448; 2,745, 2,893 cycles (2,774 ns)

The tiles count with the power of fit_tile_grade26's own run (6.86 mW at TT), and the memories'
Liberty power rises with the clock. The top's clock takes 2.43 mW of its 2.5 mW budget: the gates'
source and the pads that the balance adds to it are new at 959 ps.
