Tile 9 and top 11: scan chains stitched by clock leaf
=====================================================

The count of placed cells by kind (make checks-size) on tile-08 and top-10 gave 50,482 hold buffers
in the block, 3,192 of them in each tile, and traced 45,018 of them to scan-chain links whose two
flip-flops hang on different clock leaves. The chains were stitched by location after global
placement, before the tree existed, so two links out of three crossed a leaf::

   fit_tile, scan chain links: within a leaf 1,892, between leaves 3,846 (2,776 with hold buffers)

A shift path is a flip-flop's output straight into its neighbour's scan input, so the skew between
two leaves is all that its hold has to meet it, and the hold repair buffered most such links.

The chains are now stitched once more after the clock tree (flow/scan_restitch.tcl, at the start of
the hook after the tree). Every scan input is let go together with the repair buffers that served
only it, the flip-flops are grouped by the net at their clock pin, the leaves are ordered in strips
from west to east and in alternating rows as the first stitching orders flip-flops, and the chains
are cut to equal length along that order. The chain ends and the scan output buffers stay as they
were. Both levels were rebuilt at commit 0f3d981 from a clean worktree (tile-09 and top-11, 4
threads, tile to GDS in 1.5 minutes and the top in 5)::

   scan: 5755 flops on 340 clock leaves stitched again into 17 chains, the longest 339, with 338 links between leaves
   scan: 6672 flops on 321 clock leaves stitched again into 20 chains, the longest 334, with 320 links between leaves; 126 repair buffers taken out
   scan chains: 17 chains, 5755 flops on them (5755 the level's own), longest 339, shortest 338
   scan shift: PASS, 17 chains, 64 bits each, 403 edges

Sign-off's timing groups (--only slack,electrical,clocks) passed on both: the tile at +32.9 ps of
setup and +10.1 ps of hold, the top at +50.8 and +9.2. make checks-flat passed in all four runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-08 / top-10
     - tile-09 / top-11
   * - tile placed cells
     - 34,515
     - 32,019
   * - top placed cells
     - 57,957
     - 51,973
   * - block placed cells
     - 541,167
     - 500,239
   * - hold buffers, tile / top / block
     - 3,192 / 5,794 / 50,482
     - 457 / 2,399 / 8,797
   * - tile setup / hold, sign-off (ps)
     - +28.3 / +8.5
     - +32.9 / +10.1
   * - top setup / hold, sign-off (ps)
     - +6.2 / +8.7
     - +50.8 / +9.2
   * - flat setup at SS / hold at FF (ps)
     - +3.4 / +8.7
     - +23.4 / +9.5
   * - flat skew at SS / FF (ps)
     - 63.4 / 52.8
     - 94.9 / 75.0

The flat skew rose to 94.9 ps against the limit of 100. The tile's own spread is unchanged (its
views give 232 to 287 ps at SS); the top's tree, built again against the new tile, now brings the
tile clock pins in from 295 to 345 ps at SS, where top-10 had 340 to 367, because the tree builder
trades skew up to its bound of 100 ps for timing. A bound that counts the tile's own spread, or
the planned trunk, is needed to keep the margin.

Not run on this pair: the whole sign-off (DRC, LVS, drop, gate-level simulation and the function
checks), and the reset simulation.
