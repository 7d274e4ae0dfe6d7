Top 10: the flat hold miss was at the ports
===========================================

The flat timing of top-09 missed hold at FF by 7.6 ps (TNS -221.8 ps), and the run record of
top-09 put the miss inside u_tile[11]. A count of the failing endpoints in the same flat session
showed otherwise::

   hold violators: ports 51 registers 0
   reg-to-reg hold worst 8.7 ps at u_tile[2].u_fit/u_cells.gen_entry[18].value[13]$_DFF_P_/SI

Every failing endpoint was an output port (res_data, res_valid). The register-file flop of
u_tile[11] that the reports named is the reference pin of the port budgets: in the flat session
the mean clock arrival is taken over all 87,250 registers, and that flop lies nearest it. Nothing
inside the tile failed. The register-to-register hold inside the tiles was +8.7 ps flat, as the
tile's own sign-off had it (+8.5 ps), although the clock reaches the tile pins with 14 to 23 ps of
slew at FF in the top (9 ps in the tile's own constraints).

The same output timed alone at the top, where the reference is a centre register
(u_dispatch.job_header[29]), had +25.1 ps::

   top alone   res_data[7]   clock reconvergence pessimism -37.43   slack 25.12
   flat        res_data[7]   clock reconvergence pessimism  -6.93   slack -7.57

The port register and both references are clocked within a few ps of the mean. What changes is the
part of the clock path that the reference shares with the port register, and with it the credit
for the 5% derate on the unshared part. The flow now repairs port hold with the minimum delays 35 ps
below the specification's (constraints, the layout-flow branch), which Port hold margin of the top
in the plan derives. The tile and its views were not rebuilt.

Run top-10 is the top rebuilt with that change at the same tile (tile-08), from synthesis to GDS
in 2 minutes on 6 threads. make checks-flat then passed in all four runs::

   flat func slow: setup WNS 3.4 ps, TNS 0.0 ps; hold WNS 23.9 ps, TNS 0.0 ps
   flat func slow: clock skew 63.4 ps over 6672 top and 80570 tile flops
   flat func fast: setup WNS 185.4 ps, TNS 0.0 ps; hold WNS 8.7 ps, TNS 0.0 ps
   flat func fast: clock skew 52.8 ps over 6672 top and 80570 tile flops
   flat timing: 0 of 4 runs failed

Setup at SS fell from +14.7 to +3.4 ps flat, and to +2.6 ps in the flow's own figures. The worst
path runs from a tile's rb_data register to the return-bus stage in the channel and carries 15
hold buffers, which the top's hold repair put on the return bus because the top's registers are
clocked about 90 ps later than the tiles' pins would need. The change of the port margin did not
touch that path. It is a matter of the clock structure, which the trunk study takes up.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-09
     - top-10
   * - flat hold at FF, worst (ps)
     - -7.6 (51 output ports)
     - +8.7 (inside a tile)
   * - flat setup at SS (ps)
     - +14.7
     - +3.4
   * - flat skew SS / FF (ps)
     - 65.1 / 54.4
     - 63.4 / 52.8
   * - insertion to the farthest tile flop at SS (ps)
     - 675.8
     - 671.5
   * - placed cells of the top
     - 72,195
     - 72,558
