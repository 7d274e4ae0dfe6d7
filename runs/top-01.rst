Top floorplan: the centre column
================================

Runs top-01 and top-02 (commit 3ca8ec2, 14 tiles from the tile of run tile-07).

The outline script makes a 5:1 strip of 931.82 x 186.30 um from the tile (104.54 x 84.24 um): four
tiles west and three east in each row, channels of 9.50 um between tiles and 9.72 um between the
rows. The floorplan check passes (5.00:1, channels 9.50 and 9.72 um, 20 top chains of 333 to
334 flops).

Run top-01 stopped in macro placement::

   [ERROR MPL-0041] Couldn't place u_mem\[0\].u_layer.u_ram. Found overlap with other macros: u_tile\[3\].u_fit.

The memories and the cs_, res_ and clk pins were centred on the die, at x = 465.9 um. With four
tiles west and three east the column lies between x = 450.6 and 595.3 um, so its middle is at
523.0 um. A script (flow/emsplit/column.tcl) now gives the column's edges from the tile size and
count, and the memory placement and the pin constraints use its middle.

Run top-02 then reached the clock tree with WNS -74.2 ps at the slow corner (placement
parasitics, propagated clock). The one failing path was the frame_marker input::

   572.00 1266.31 v input external delay
   ... max_length16867 (BUFx10), max_length12571 (BUFx2, 133 ps) ...
   1653.16   data arrival time at u_frame.marker_pin$_DFF_P_/D
   -74.24   slack (VIOLATED)

The frame and reset pins could lie anywhere on the west edge, most of which is covered by the
tiles at 4 um from the edge, so the pin register sat far from its pin. frame_marker, frame_error
and rst_n are now placed at the west mouth of the centre channel, where their registers have room;
the scan pins keep the rest of the edge. With that and the memory clocks moved off the macro tree
(below), the tree stage read WNS +17.4 ps, hold +13.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-02 (pins on the free west edge)
     - after the change
   * - WNS after the tree, SS (ps)
     - -74.2
     - +17.4
   * - hold after the tree, SS (ps)
     - +12.5
     - +13.4
