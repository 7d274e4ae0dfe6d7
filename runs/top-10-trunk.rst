Top run 10: the clock trunk
===========================

Runs top-10a and top-10b (commit f2b2e96) compare the two clock trees of the top on one placement,
with the same constraints and a tile rebuilt in the runs' own folder, whose views equal those of
run tile-08. top-10a has the tree builder's tree from the port (TOP_CLOCK_TRUNK = 0), top-10b the
trunk, and both were carried through routing.

The tree builder's tree reached the tile clock pins over a spread of 31 ps at SS (328 to 360 ps),
and every top register waited 620 to 650 ps so as to meet the tile flops behind those pins. Its
flat skew was 70 ps at the clock-tree stage and 92 ps after routing, and the farthest tile flop
was reached at 671 ps, against the plan's 550.

The trunk (flow/emsplit/trunk.tcl) runs from a BUFx16f at the port down the column's axis to the
centre channel, where a buffer of its own starts each spine. Every spine has a BUFx16f at each
tile column and a BUFx4 tap there for the two facing tile pins. The nearer taps get buffers
ahead of them until they meet the farthest tap. Registers go to the branch of the nearest tap if
they lie outside the column or in the channel nearer a tap than the column's axis, the column's
own registers to one branch and its 94 clock gates to another. Each branch starts with a chain of
BUFx2 pads, and the tree builder makes only the leaves below (clock_tree_synthesis -clk_nets with
the branch nets and the 94 gated nets). Once the tree is built, pads are added or taken away until
each branch's mean arrival meets the tile pins' arrival plus the longest clock path of the tile's
slow view. Every clock gate whose registers are still early then gets pads ahead of its clock pin
(424 of them), because the tree builder does not balance gated branches when it is given nets.
The memories go onto copies of the column branch's leaves as before.

At the clock-tree stage, from the tile's final netlist and parasitics and the top's database with
estimated parasitics::

   top-10a  probe SS: skew 70.4 ps; top flops 616.5 to 650.4 (mean 626.0, 6672); tile flops 595.7 to 666.1
   top-10b  probe SS: skew 46.7 ps; top flops 597.0 to 631.8 (mean 611.5, 6672); tile flops 585.1 to 625.4
   top-10b  probe FF: skew 63.7 ps; top flops 318.4 to 372.1 (mean 333.4, 6672); tile flops 336.8 to 382.1

After routing, from make checks-flat in each run's own folder and sign-off's timing groups
(--only slack,electrical,clocks)::

   top-10a  flat func slow: clock skew 92.2 ps over 6672 top and 80570 tile flops
   top-10a  flat func fast: clock skew 78.7 ps over 6672 top and 80570 tile flops
   top-10a  PASS  clocks       10 of 10 items passed, 470 s
   top-10b  flat func slow: clock skew 64.5 ps over 6672 top and 80570 tile flops
   top-10b  flat func fast: clock skew 79.7 ps over 6672 top and 80570 tile flops
   top-10b  FAIL  clocks       9 of 10 items passed, 410 s
            fail port_skew/func/FF/clk: 0.059646 ns (at most 0.052), u_frame.marker_pin$_DFF_P_/CLK at 0.3729, mean 0.3132; 1 of 201 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - top-10a
     - top-10b
   * - insertion to the farthest tile flop, SS, tree stage (ps)
     - 666.1
     - 625.4
   * - flat skew SS / FF, tree stage (ps)
     - 70.4 / 67.3
     - 46.7 / 63.7
   * - tile clock pins, SS, tree stage (ps)
     - 328.3 to 359.8
     - 315.9 to 318.9
   * - tile clock pin slew, SS, tree stage (ps)
     - 23.4 to 31.3
     - 26.9 to 29.5
   * - tile clock pins, FF, tree stage (ps)
     - 187.4 to 230.7
     - 195.5 to 217.5
   * - insertion to the farthest tile flop, SS, routed (ps)
     - 670.5
     - 643.0
   * - flat skew SS / FF, routed (ps)
     - 92.2 / 78.7
     - 64.5 / 79.7
   * - tile clock pins SS / FF, routed (ps)
     - 316 to 363 / 181 to 235
     - 310 to 336 / 196 to 231
   * - tile clock pin slew SS / FF, routed (ps)
     - 23 to 33 / 12 to 20
     - 26 to 31 / 15 to 18
   * - flat setup at SS / hold at FF, routed (ps)
     - +22.8 / +8.7
     - +10.9 / +8.7
   * - flow's WNS at SS / hold at FF, routed (ps)
     - +55.1 / +9.8
     - +5.8 / +11.7
   * - sign-off setup / hold slack (ps)
     - +55.4 / +9.7
     - +19.1 / +11.3
   * - sign-off clocks
     - pass
     - fail (port skew at FF)
   * - hold buffers, tree stage and global route
     - 1,727 and 1,489
     - 2,628 and 1,834
   * - cells, area (um2)
     - 69,707, 7,481.9
     - 69,972, 7,536.2

Both routed with 0 violations and 1 and 2 gcell edges over the reduced capacity. The trunk is
better on the clock figures at SS, equal on flat skew at FF, and costs setup slack and 1,246
hold buffers. It is left off by default, because routed it fails sign-off's port skew at FF.
top-10a fails sign-off's electrical group on the slew at six scan inputs of ingress (558 ps
against 320), which top-10b passes. The chains are stitched by clock leaf, so they follow the
tree, and this failure was not traced further.

The port skew comes from the corners. The nearer taps are held back by cells and the farther
taps' delay is mostly wire, and the column's registers wait behind pads while a tap's registers
wait behind the spine, so the branches meet at SS only. At FF the registers of the channel's branches come
about 35 ps after the column's on the mean, and u_frame.marker_pin, a port register that
placement left in the channel between tiles 2 and 3, lies 60 ps after the port registers' mean. A trial that kept
every register on a port path on the column's branch (244 of them) came out worse after routing
(flat skew 79.8 and 87.3 ps, flat hold at FF -7.6 ps), and was not kept.

On the worst paths through the tile bus pins at the tree stage, the clocks part as below. The
derate left is 5% of the launch and capture latencies less the reconvergence credit, so it is the
part of the 5% derates that falls on unshared clock path.

.. list-table::
   :header-rows: 1

   * - Path (worst of its kind)
     - top-10a: parting point, credit, derate left (ps)
     - top-10b: parting point, credit, derate left (ps)
   * - SS setup, tile to rb_group
     - clkbuf_1_0_0_clk, 17.7, 40.8
     - clkbuf_trunk_centre, 10.3, 46.0
   * - SS setup, db_pipe to tile
     - clkbuf_3_1_0_clk, 32.0, 26.2
     - clkbuf_trunk_centre, 10.3, 45.4
   * - SS hold, tile to rb_group
     - clkbuf_3_0_0_clk, 35.4, 23.1
     - clkbuf_trunk_tap_east_1, 39.2, 16.8
   * - FF hold, tile to rb_group
     - clkbuf_4_2_0_clk, 23.6, 8.5
     - clkbuf_trunk_tap_east_1, 23.4, 9.3
   * - FF hold, db_pipe to tile
     - clkbuf_1_0_0_clk, 10.5, 22.4
     - clkbuf_trunk_centre, 6.2, 24.9

A bus stage in a tile's channel parts from the tile at its tap. The db_pipe stages and the
rb_group output registers in the column part at the centre, after 70 ps, and carry more derate
than under the tree builder, which shared deeper levels with them. The same holds for the port
paths, whose reference register is the timer's choice. The flow's worst setup path in top-10b
(+5.8 ps) runs from frame_marker to u_frame.marker_pin, clocked from the tap of tiles 2 and 3,
while the reference is a gated register of collect clocked through the centre (619.5 ps late
against 554.6 ps early at the marker register).

The first trunk had one stage at each tap and a centre buffer that drove both spines. It balanced
the tile pins within 3 ps on estimated parasitics, but routed they lay between 302 and 340 ps at
SS, the west spine's first segment being 13 ps slower than estimated, and flat skew came to 76.8
and 92.1 ps. A spine buffer of its own at the centre took the routed pins to 310 to 336 ps. A
spine with a second stage halfway between taps kept its wires short but brought the tile pins to
370 ps on estimated parasitics, and was not routed.

Not checked: the rest of sign-off, the scan shift and the gate-level runs were not run on either
layout. The tree stage's estimated parasitics came from estimate_parasitics -spef_file, whose
file had to be rescaled before the flat session could read it (capacitance by 1e-9, pin
resistors by 1e3 and wire resistors by 1e9). The rescaled file gave a tile pin arrival of 358.4
ps against 359.7 ps in the session that made it. A change to a hook script of flow/emsplit alone
reruns the floorplan, whose result is then the same, so the clock-tree stage and those after it
are not redone, and the flow's folder is left without its routed files. Each run here was forced
by removing its clock-tree stamp.
