Top run 3: first routed top and a partial sign-off
==================================================

Run top-03 (commit 3ca8ec2 with the column and pin changes): synthesis to GDS in 8 min 26 s on
4 threads, merged with the tile's GDS.

The tree builder kept the memories off its sinks (flow/emsplit/pre_cts.tcl) and each memory clock
pin was then joined to the nearest leaf of the register tree. Latencies at the slow corner on
placement parasitics: flops 648 to 749 ps (mean 667), tile clock pins 352 to 402 ps (the tile
view adds about 285 ps inside), memories 686 to 788 ps.

Global routing converged to 1,187 gcell edges over the reduced capacity (all with free tracks),
mostly on the horizontal layers in the centre channel (M6 752, M4 358, M2 68 edges); after the
2,843 hold buffers of repair it stood at 14,156 edges. Detailed routing ended with 0 violations.
Final figures: WNS +3.9 ps at SS, hold +9.1 ps at FF, 76,271 cells, 8,344.1 um2.

A sign-off run of the timing groups alone (slack, electrical, clocks, sdc, constrained; 12 min)
gave two failures::

   FAIL  slack    fail setup/func/SS: -0.00543 ns, u_tile[7].u_fit/rb_data[20] to u_rb_group.out_data[84]$_DFF_P_/D
   FAIL  clocks   fail slew/func/TT: 133.36 ps (at most 60), u_ingress.count[2]$_DFFE_PP_/CLK; 76 of 6672 pins over

Port skew passed at every corner (34 ps at SS against 52). The clock slew came from one leaf
(BUFx6f) that had been given two memory clock pins 19 and 21 um away. Each memory clock pin now
gets a copy of its nearest leaf buffer, driven from that leaf's input and placed beside the pin,
so it is clocked with the registers and loads no leaf. The setup miss is the return bus from the
far west tile into its group's channel stage; it is treated in run top-05.
