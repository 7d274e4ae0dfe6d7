Tile sign-off 3: pass
=====================

Run tile-08 (commit 5614c6d): the tile with scan_en free in the flow and a buffer at every scan
output, floorplan to views in about 2 minutes, then a full sign-off with --record (14 min).

The second sign-off (on the tile of commit dcb9421, 7 min) had failed one item alone::

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[12]

Ports are buffered before global placement, while each scan output is still tied low, and the
stitch then joined scan_out[12] straight to its chain's last flop (repair had buffered the other
sixteen for their wire). The stitch now puts a BUFx2 between the last flop and the port.

The third run passed every check::

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: cell_area_um2=5266.4 power_mw=6.237 setup_slack_ns=0.028258 hold_slack_ns=0.008532
   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-07 (sign-off 1)
     - dcb9421 (sign-off 2)
     - tile-08 (sign-off 3)
   * - setup slack (ps)
     - +31.1
     - +24.9
     - +28.3
   * - hold slack (ps)
     - -37.5 (shift)
     - +8.3
     - +8.5
   * - cell area (um2)
     - 5,246.3
     - 5,263.3
     - 5,266.4
   * - power (mW)
     - 6.18
     - 6.26
     - 6.24
   * - failing checks
     - electrical, slack, record
     - electrical
     - none

The flow's own figures for this tile at the slow corner: WNS +22.8 ps, hold +7.1 ps at the fast
corner, 35,735 cells, 63.1% utilization, 0 routing violations. The first global route has no
overflow; after hold repair one gcell edge stays one track over the reduced capacity (it has
free tracks), and detailed routing is clean. The timing views for the top are written from this
routed tile, one corner a session.
