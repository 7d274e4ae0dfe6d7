Derivative emsplit16: tile-23 and top-35a to top-35e
=====================================================

The derivative's levels were built in build/flow/fit_tile16 and build/flow/emsplit16 from make
emsplit16-copy, with four threads a tool. Each run below decided something about the plan's
section Derivative emsplit16.

Tile
----

tile-23 is fit_tile16 in its squarer outline (TILE_ASPECT 0.92). The synthesized netlist is
fit_tile's with the module renamed (29,077 cells, compared byte for byte by make
emsplit16-tile-equal, which also proved the final netlist against fit_tile's RTL in 35 s). The
outline script gave the planned core::

   outline: 4776.1 um2 of cells with scan flops, core 95.472 x 88.020 um

The routed tile had +16.6 ps of setup at SS, against +42.6 ps for the release's tile after its ECO
stage, so make eco-edits-fit_tile16 swapped 103 cells to a faster threshold voltage and found no
hold end under +8 ps::

   setup edits: 103 swaps, setup at SS +16.6 ps before and +36.1 after
   before: setup +16.6 ps at slow (TNS 0.0), hold +12.4 ps at fast
   after: setup +35.9 ps at slow (TNS 0.0), hold +12.4 ps at fast

Sign-off on the final tile (without --record, so record alone failed) gave setup +42.9 ps and hold
+11.6 ps, 6.30 mW at TT with the tile's workload and 0 DRC.

Centre branch
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Centre column's clock
     - Result
   * - top-35a
     - hung from the innermost tile leaf (x = 375.0 um), with the release's pads
     - the branch's registers at 585.2 ps with one pad, the gates' at 594.5 ps, against the tile
       flip-flops' mean of 512.2 ps; the tree builder reaches the column from the leaf's side
       through up to 190 um of its own tree, and a branch can lose no pad below one
   * - top-35b
     - a branch of its own from the port stage, four BUFx12f stages on 442.8 um laid west and
       back (turning at 275.0 um)
     - centre branch 502.7 ps and gates 505.3 ps against 515.9 ps, within half a pad, so the
       balance left one pad on each
   * - top-35c
     - as top-35b, on the tile's views after its ECO stage
     - the clock-tree step stopped in the balance: "no registers to take a mean over" on branch
       column5
   * - top-35d
     - as top-35c, the balance following clock-tree inverters
     - routed with 0 DRC; trimmed and timed flat (below)

In top-35c the tree builder built branch column5's tree from CKINVDCx5p33 clock inverters, which
the balance did not follow, so it found none of the branch's 33 flip-flops below them and divided
by zero (the first stop of top-35a had the same cause). The balance and the gate search now follow
BUF, INV and CKINV cells. The release's top rebuilds byte for byte with the change, since its trees
have no such cell.

Trim
----

make eco-edits-emsplit16 on top-35d picked nine trim buffers, one on each leaf and a pad on the
centre branch, with the release's limits::

   clock trim SS: flat skew 58.1 to 52.4 ps, leaves 5.6 to 5.3 ps apart, latest 525.5 to 538.5 ps
   clock trim FF: flat skew 48.2 to 43.5 ps, leaves 5.5 to 3.7 ps apart, latest 333.8 to 339.5 ps

Flat timing of the trimmed layout then read the latest register 15 ps later than the views'
estimate, over the limit::

   flat func slow: clock skew 67.4 ps over 6694 top and 92080 tile flops (earliest 486.1 ps at u_collect.res_data[68]$_DFF_P_/CLK, latest 553.5 ps at u_tile[7].u_fit/u_cells.gen_entry[19].value[3]$_DFF_P_/CLK)

The views carry each tile's clock tree as a shortest and a longest path, and the longest path of
fit_tile16's view lies below what flat timing reads for its latest flip-flop. The untrimmed layout
already met every limit of the trim (leaves 5.6 and 5.5 ps apart against 10, skew 58.1 and 48.2
ps against 75), so for top-35e the derivative's trim holds the estimate of the latest register 15
ps lower (533 ps). The trim then picked no buffer, and the list holds 31 hold buffers from its two
rounds at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-35d (trim to 548 ps)
     - top-35e (trim to 533 ps)
   * - trim buffers
     - 9
     - 0
   * - hold buffers of the ECO stage
     - 93
     - 31
   * - the top's setup at SS / hold at FF, own timing
     - +79.1 / +4.8 ps
     - +79.1 / +8.8 ps
   * - flat setup at SS
     - +33.9 ps
     - +33.9 ps
   * - flat hold at FF
     - +8.0 ps
     - +8.4 ps
   * - flat skew at SS / FF
     - 67.4 / 51.3 ps
     - 71.5 / 56.3 ps
   * - latest register at SS, flat
     - 553.5 ps
     - 540.8 ps

Sign-off on top-35d passed every check that had reported when top-35e replaced it (lock, rebuilt,
placement, size, structure, design, grid, equiv, bench, macros, parasitics, electrical, slack,
corners, coverage, crossings, gatesim, power, exceptions, constrained, clocks, sdc, rtl and lvs).
top-35e is the layout of the release (Release runs of 1.5).

Not checked here: top-35e was not signed off on its own, since the release run signs it off from a
clean checkout, and the trim's 15 ps allowance rests on this one comparison of views and flat
timing.
