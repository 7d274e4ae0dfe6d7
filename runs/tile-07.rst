Tile sign-off 1: scan_en
========================

Run tile-07 (commit 27e4daa): the first complete tile, floorplan to GDS and timing views in
1 min 43 s on 8 threads, then a full sign-off (14 min).

Layout figures at the slow corner on the routed parasitics: WNS +25.5 ps, TNS 0, hold +20.9 ps
(fast corner +6.5 ps), 35,647 cells, 5,281.8 um2 of cells, 62.9% utilization, global route
overflow 0 and 0 detailed-route violations.

Sign-off failed three checks. Two came from scan_en::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        fail hold/shift/SS: -0.037503 ns (at least 0), scan_en to u_tx.rb_data[24]$_DFF_P_/SE
                      fail hold/shift/TT: -0.029135 ns
                      fail hold/shift/FF: -0.022608 ns
   ERROR record       runs/signoff.csv has no row for fit_tile

The failing path goes from the port straight to the scan-enable pin of a flop whose clock arrives
at 271 ps, while the input delay counts from the mean arrival (234 ps): 18 ps of wire against
56 ps of clock lateness and hold. The layout flow had read the functional constraints, which hold
scan_en at 0 by case analysis. That hides the port from port buffering (buffer_ports skips such
inputs) and every path from it from hold repair, and the shift constraints are never read by the
flow.

Fix: the functional constraints hold scan_en at 0 unless FLOW_SCAN_FREE is set, and the flow
configuration of both levels sets it. In the flow scan_en is then an input with the functional
budget, so it gets an input buffer and a tree, and hold repair sees its paths. Sign-off and
synthesis read the constraints without the variable and keep the case analysis. The timing views
are written the same way, so that the top's shift mode keeps the tile's scan-enable arcs.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-07
     - trial with scan_en free
   * - scan_en
     - unbuffered
     - BUFx6f at the pin
   * - hold, shift, SS (ps)
     - -37.5
     - +21.9
   * - hold, FF (ps)
     - +6.5
     - +5.4
   * - WNS func SS (ps)
     - +25.5
     - +15.9
   * - cells
     - 35,647
     - 35,787

The record row is written by the next full run (--record). All other groups passed, among them
drc, lvs, equiv, rtl, gatesim, mutants, power (6.18 mW) and ir.
