Integration notes
=================

emsplit is delivered as a hardened block for the chip's top level, one copy per endcap sector.
These notes give what the chip's owner needs to place, connect, time and power it. The ports and
their behaviour are specified in the Interface document.

Views
-----

make views builds the hand-off views into build/handoff from the routed layouts of both levels.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - emsplit.gds
     - the merged layout of the top and its tiles
   * - LEF
     - emsplit.lef
     - the block's abstract, pins on the edges given in the plan
   * - Liberty
     - emsplit_slow.lib, emsplit_typical.lib, emsplit_fast.lib
     - timing views at SS, TT and FF, each written in a session with that corner alone, from the
       constraints without driving cells
   * - netlist
     - emsplit.v, fit_tile.v
     - the final netlists of the top, with fit_tile as a cell, and of the tile
   * - SPEF
     - emsplit.spef, fit_tile.spef
     - parasitics of the top and of the tile, extracted with the kit's one set of RC rules
   * - SDC
     - emsplit_func.sdc, emsplit_shift.sdc
     - the functional and shift constraints at the block's ports

Connection
----------

The cell stream enters on the north long edge and the results leave on the south edge, both near
the centre. frame_marker, frame_error, rst_n and the scan ports are on the west edge. The clock
pin is at the centre of the north edge. The chip's top routes to the block's pins on M4 to M7 and
over the block only above M7. The block's grid is on M8 and M9 and is fed from the chip's bumps,
each rail's bumps on a 40 um grid.

Timing at the ports
-------------------

Every port is registered at its pin. The block needs 416 ps of the period outside it on the cell
stream and on res_ready, 572 ps on frame_marker and 416 ps on its outputs, counted from the mean
clock arrival at its port registers. The chip's clock must reach the clk pin with the block's
insertion delay allowed for, as given in its Liberty view.

Reset and start-up
------------------

rst_n is synchronous to clk and must be held low for at least 8 cycles. The block holds its
internal reset for 64 cycles after that and raises cs_ready when every unit has left reset. A
configuration packet should follow every reset, because reset restores the default
configuration.

Test
----

The scan chains are brought out to scan_in and scan_out on the west edge. scan_en is held low in
functional operation. Chains shift at up to 100 MHz.
