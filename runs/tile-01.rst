Tile routing: global route overflow
===================================

Runs tile-01 to tile-06 (commit 3ca8ec2, NUM_TILES 14, TILE_CHAINS 17, tile 104.54 x 84.24 um).

The first routed tile (tile-01) reached detailed routing with 0 violations, but the global router
did not finish clean. Its final congestion report read::

   M2  30.93%  1 / 0 / 7
   M4  47.24%  1 / 0 / 17
   Total 38.94%  2 / 2 / 27
   GRT-9038 Overflow: 27 tracks on 27 gcell edges, 0 edges short of tracks.
   GRT-9011 Tightest area (67.3, 23.9) (69.5, 26.2) um: 108% of what detailed routing can fill

Every over-full edge still had free tracks: the overflow is against the capacity that the
platform's routing script reduces by a quarter on M2 to M5. The hot spots were single gcells in the
logic, not at the pins, so the cells were not too dense for the wires as a whole.

Lowering the placement density changed little. Reducing the capacity held back did.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over after global route
     - Setup slack at global route (ps)
     - Detailed route violations
   * - tile-01
     - none (density 0.64, a quarter held back)
     - 27
     - +11.9
     - 0
   * - tile-02
     - density 0.60
     - 18
     - +13.5
     - 0
   * - tile-03
     - density 0.56
     - 15
     - +14.3
     - 0
   * - tile-04
     - 0.20 held back
     - 3
     - +13.0
     - 0
   * - tile-05
     - 0.15 held back
     - 5
     - +16.9
     - 0
   * - tile-06
     - 0.10 held back
     - 0
     - +17.1
     - 0

The tile's flow now has its own routing script with a tenth of M2 to M5 held back
(flow/fit_tile/fastroute.tcl). The first global route then converged after three extra
iterations, and the reroute after hold repair (434 buffers) ended with no overflow. Density stays
at 0.64. Runs tile-02 to tile-06 were trials in a separate build folder and were stopped after
detailed routing, so their hold and final figures were not taken.
