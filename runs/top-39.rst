Speed grade emsplit_grade26: tile-26, tile-27 and top-39 to top-42
==================================================================

The grade's levels were built in build/flow/fit_tile_grade26 and build/flow/emsplit_grade26 from
make emsplit_grade26-copy, with four threads a tool. Each run below decided something in the plan's
section Speed grade emsplit_grade26. The tile's worst endpoints were read with report_checks
-group_path_count 200 -format summary on the saved stages, and grouped by the units and registers
of their start and end points.

Tile
----

Synthesis for 959 ps gave 29,740 cells and 4,414.7 um2 (fit_tile at 1,040 ps: 29,077 and 4,356.5)
and reported the clock missed by 11 ps by its own estimate of the layout::

   Note: [FLOW-040] 29740 cells, 5755 of them registers, area 4414.7; the clock of 959 ps is missed by 11 ps

tile-26, with release 1.4's 40 spare units, read -22.9 ps at placement (placement parasitics,
ideal clocks), with 22 of its worst 200 endpoints under zero:

.. list-table::
   :header-rows: 1

   * - Group (start unit to end unit)
     - Endpoints of 200
     - Worst
   * - u_seq.u_fma to u_seq.u_fma (s1_b to s2_row0, s2_row1)
     - 46
     - -22.9 ps
   * - u_seq.u_rcp to u_seq.u_rcp (s4_seed, s4_residual to s5_refined)
     - 40
     - -20.4 ps
   * - u_moments to u_moments (y_a to eyy_b, x_a to exx_b, the sums)
     - 72
     - -19.4 ps
   * - u_seq.u_convert to u_seq.u_convert
     - 5
     - -2.1 ps
   * - u_rx to u_moments, u_seq.u_gauss, u_seq
     - 37
     - +4.8 ps and more

The worst path is the FMA's partial-product array, a flip-flop and two OR cells into six full
adders in a chain, most of them LVT and RVT (slew up to 103 ps at the last)::

   u_seq.u_fma.s1_b[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  72.80
   _50298_/SN (FAx1_ASAP7_75t_L)  456.10
   _50332_/SN (FAx1_ASAP7_75t_R)  882.09
   u_seq.u_fma.s2_row1[23]$_DFF_P_/D  927.68  required 904.78  slack -22.91

Every group is arithmetic of fixed depth, and none is the register file with bypass into the FMA
or the sequencer's issue logic. The fix is the flow's own: the repair after the tree and after
global routing sized the chains and swapped them to SLVT (at the tree step -18.0 ps, at the clock
gate enable u_seq.u_engine_gate; after global routing -23.1 ps there and +14.3 later in the step).
The routed tile met 959 ps at SS on extracted parasitics with +4.8 ps, its worst 200 endpoints
between +4.8 and +35.8 ps in moments (+4.8), the reciprocal (+7.9), the converter (+11.8) and the
FMA's first stage (+12.5). Its ECO list swapped 559 cells to SLVT and found no hold end under +8 ps::

   setup edits: 559 swaps, setup at SS +4.8 ps before and +35.9 after
   hold edits: 0 ends under +8.0 ps, worst +10.0

Sign-off of tile-26's final layout (without --record, so record alone failed) passed 27 checks:
setup +41.3 ps at SS, hold +9.8 ps at FF, 6.93 mW at TT, drop 0.149%, 0 DRC.

tile-27 is the tile with the grade's spares (72 units within 18 um, Spares below). The routed
tile read -7.1 ps at SS on extracted parasitics, and its list swapped 589 cells::

   setup edits: 589 swaps, setup at SS -7.1 ps before and +36.0 after
   hold edits: 0 ends under +8.0 ps, worst +10.4
   before: setup -7.1 ps at slow (TNS -22.7), hold +10.5 ps at fast
   after: setup +35.4 ps at slow (TNS 0.0), hold +10.5 ps at fast

No RTL change, no placement of the register file and no floorplan change was needed at either
level: the tile closed on its first attempt, by synthesis for the grade's clock, the flow's repair
and the ECO stage's threshold swaps.

Spares
------

The slack census at SS on tile-26's final layout (make slack-census-fit_tile_grade26) against
release 1.4's tile (tile-22)::

   census:   901 of 5745 D inputs (15.7%) under 100 ps      (fit_tile: 333, 5.8%)
   census:  2847 of 5745 D inputs (49.6%) under 150 ps      (fit_tile: 1098, 19.1%)

The plan's section Spares of the grade derives 72 units within 18 um from it. With 17 um the
spare check failed on tile-27 at a die corner::

   spares fit_tile_grade26: reach fault: u_cells.gen_entry[26].value[18]$_DFF_P_ is 17.8 um from the nearest XNOR2x1_ASAP7_75t_R, SPARE_REACH is 17 um
   spares fit_tile_grade26: 72 units, 936 of 35745 standard cells (2.62%), 101.8 of 5330.8 um2 (1.910%, SPARE_AREA_SHARE 2%)

The reach is 18 um, since more units would pass the 2% area share.

Top clock
---------

top-39 is the first grade top, on tile-26's views, with release 1.4's scripts and settings. Routed,
its clock report on parasitics extracted as sign-off extracts them gave::

   clock SS: tile pins 205.7 to 230.4 ps (spread 24.6), slew 24.8 to 35.9 ps, 14 tiles
   clock SS: branch centre, 1628 registers at 525.5 to 561.6 ps, mean 549.1
   clock SS: branch gates, 4820 registers at 519.8 to 571.2 ps, mean 544.5
   clock SS: estimated flat skew 88.7 ps, latest register 571.2 ps

and the trim stopped::

   clock trim: no choice keeps the latest register in its limit

At the tree step the gated registers stood at 560.6 ps and the centre column's at 558.3 ps on
average, against 535.7 and 529.3 ps in release 1.4's top at the same step and the tile
flip-flops' 531.1 ps, each branch at its one pad. The distribution up to the centre leaf matched
the release's within 2 ps at that step. The difference lay in the trees below: 594 clock buffers
against 331, 482 leaf buffers against 283, the centre column's registers four levels below their
branch against three, and 3.6 leaf buffers behind each clock gate against 1.5, which left the
gates' registers 15 ps further from their gates (111.3 against 96.5 ps) and the gates 10 ps later
(448.8 against 438.6 ps).

The tree step was then run on copies of top-39's placement (build/exp) with other settings of the
tree builder:

.. list-table::
   :header-rows: 1

   * - Run
     - CTS_ARGS
     - Gated registers, mean
     - Centre column, mean
   * - top-39
     - -max_skew 40
     - 560.6 ps
     - 558.3 ps
   * - top-39b
     - -max_skew 20
     - 560.6 ps (same tree)
     - 558.3 ps
   * - top-39c
     - -max_skew 40 -may_skew 0 -useful_skew 0
     - 560.6 ps (same tree)
     - 558.3 ps
   * - top-39d
     - -max_skew 40 -sink_clustering_max_diameter 40
     - 556.2 ps
     - 529.8 ps
   * - top-39e
     - as top-39d with -load_ratio 0.8
     - 565.4 ps
     - 536.7 ps
   * - top-39f
     - as top-39d with -sink_clustering_size 64
     - 558.8 ps
     - 524.2 ps
   * - top-39g
     - -max_skew 40 -sink_clustering_max_diameter 30
     - 555.6 ps
     - 524.5 ps

Clusters of 40 um gave the centre column's tree its third level back. No setting moved the gated
registers by more than 5 ps, so the clock gates got a leaf of their own, three BUFx12f stages from
the port stage on three quarters of a tile leaf's wire (TOP_GATES_STAGES). top-40, on tile-26's
views, then balanced every branch at the tree step::

   distribution: gates leaf, 308.9 um in 3 stages, turning at 623.75 um
   balance: tile flip-flops' mean 535.9 ps
   balance: branch gates, 4820 registers at 520.0 to 550.6 ps, mean 534.4, 5 pads
   balance: branch centre, 1628 registers at 515.2 to 538.9 ps, mean 525.2, 4 pads

and its trim met every limit with five buffers::

   clock trim SS: flat skew 53.2 to 53.1 ps, leaves 20.4 to 6.6 ps apart, latest 546.0 to 547.3 ps, tile pin slew up to 31.0 ps, port registers 10.8 to 10.2 ps from their mean
   clock trim FF: flat skew 53.6 to 53.6 ps, leaves 18.8 to 6.9 ps apart, latest 355.9 to 355.9 ps, tile pin slew up to 26.0 ps, port registers 12.2 to 15.9 ps from their mean

top-40 was stopped there, because tile-27's spares changed the tile. top-41, the same top on
tile-27's views, came routed with its east half late::

   clock SS: tile pins 213.6 to 255.9 ps (spread 42.3), slew 30.2 to 50.2 ps, 14 tiles
   clock trim: no choice keeps the latest register in its limit

The level-2 buffers east of the root arrived at 188.3 and 188.9 ps against 165.4 and 165.3 ps west
of it. The gates leaf's three stages stood on the channel's axis between 470 and 573 um, on the
tracks of the tree's own wires, and two of its stages fell on one point (a wire of 0.05 um), since
an odd stage count folds at a stage. The tree's wire from 589 to 709 um (clknet_dist_r1_1) was
routed with 19.7 um of M2 and 36.2 um of M4 and only 63.8 um of M6, and clknet_dist_r10 with
12.9 um of M2, where every level-1 wire of the west half lies on M6 and M7. The gates leaf now
runs 30 um north of the axis (TOP_GATES_OFFSET), and its stages stand half a stage further along
the path, so that three stages fold with equal wires. top-42 is that layout.

top-42
------

With the gates leaf 2 um north of the axis on the channel's rows (3 um has no rows: they end 2.7 um
from the axis) the routed top's leaves lay 9.6 ps apart at SS, and every level-1 wire is on M6 and
M7. Its ECO list (make eco-edits-emsplit_grade26)::

   clock trim SS: flat skew 51.6 to 45.5 ps, leaves 9.6 to 3.3 ps apart, latest 523.6 to 531.8 ps, tile pin slew up to 38.4 ps, port registers 32.9 to 17.5 ps from their mean
   clock trim FF: flat skew 48.6 to 52.6 ps, leaves 9.0 to 6.1 ps apart, latest 336.1 to 340.2 ps, tile pin slew up to 31.5 ps, port registers 22.7 to 22.5 ps from their mean
   clock trim check SS: skew 45.6 ps against 45.5 predicted
   clock trim check FF: spread 6.3 ps against 6.1 predicted
   setup edits: 141 swaps, setup at SS +23.5 ps before and +54.9 after
   hold edits: 60 ends under +8.0 ps, worst -7.1
   hold edits: 16 ends under +8.0 ps, worst +4.0

A first sign-off of that final layout (not recorded, stopped before its DRC to keep one top-level
sign-off at a time) passed its slack, power, equivalence, bench and gate-level checks and failed
electrical: five of the route step's hold buffers (BUFx2_R) drive the memories' shared write data,
six memory pins on 150 to 200 um of wire, at 387 to 430 ps of slew against 320::

   fail slew/func/SS: 5 pins over; worst hold9384/Y 0.4302 ns (at most 0.32), hold9347/Y 0.4035 ns (at most 0.32)

The top's ECO list now ends with a slew round (scripts/slew_edits.tcl): a BUFx6f behind each driver
over its limit at SS on the layout with the hold buffers. With it no driver is over its limit on
the final layout, and the rest of the list is unchanged. make checks-emsplit_grade26 on that layout
passed (0 failed): reset from X, scan shift through 17 and 258 chains, SLVT share, flat timing,
cell kinds, the frame faults, the floorplan and spare checks. Flat timing::

   flat func slow: setup WNS 35.4 ps, TNS 0.0 ps; hold WNS 13.2 ps, TNS 0.0 ps
   flat func slow: clock skew 45.6 ps over 6673 top and 80570 tile flops (earliest 486.3 ps at u_mem[4].u_layer.read_data[7]$_DFF_P_/CLK, latest 531.9 ps at u_tile[8].u_fit/u_seq.u_regfile.gen_entry[26].value[6]$_DFF_P_/CLK)
   flat func fast: setup WNS 190.3 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps
   flat func fast: clock skew 52.9 ps over 6673 top and 80570 tile flops

.. list-table::
   :header-rows: 1

   * - Figure
     - top-39
     - top-42
   * - leaves at SS, routed
     - 24.6 ps
     - 9.6 ps (3.5 ps trimmed)
   * - latest register at SS
     - 571.2 ps (views, routed)
     - 531.9 ps (flat, final)
   * - gated registers at the tree step, mean
     - 560.6 ps
     - 520.1 ps (five pads)
   * - clock buffers at the top (final)
     - not measured
     - 658 (release 1.4: 466)
   * - setup at SS, top alone, before and after its ECO stage
     - not measured
     - +23.5 and +55.0 ps

The grade's sign-off, its cone proofs and its hand-off set are in run record top-43 and the
release note.
