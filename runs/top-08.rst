Top sign-off 2, and the M5 straps
=================================

Run top-08 (commit 01a649c): the top with the scan-input crossing listed, feed points under the
bump pads and via stacks of at most seven rows; the flow read WNS +46.4 ps at SS, hold +6.9 ps at
the fast corner, 70,489 cells and 0 routing violations. Its full sign-off (38 min, recorded)::

   PASS  crossings    5 of 5 items passed
   PASS  slack        36 of 36 items passed      setup_slack_ns=0.04585 hold_slack_ns=0.005812
   PASS  drc          3 of 3 items passed
   OPEN  gatesim      20 of 22 items passed      (the frame run, from random starts)
   FAIL  ir           fail drop/VDD: 1.5363 % (at most 1.5), 10.8 mV at u_mem[1].u_layer.u_ram
                      fail drop/VSS: 1.5827 % (at most 1.5), 11.1 mV at u_mem[0].u_layer.u_ram
   SIGNOFF FAIL emsplit (not signed off): 27 passed; failed: ir; open: gatesim

The seven-row stacks cleared both DRC rules of run top-07, but they hold a third of the cuts that
the stacks under the 1.6 um M8 straps had, and the drop at the memories rose from 1.14% to 1.54%.
The top's M5 straps are now at 2.7 um, as in the tile, which doubles the stacks in the centre
column and the straps over the memories' supply pins.

Run top-09 (commit 1c11ad3) has that grid: WNS +14.7 ps at SS, hold +9.1 ps at FF, 72,195 cells,
2 gcell edges over the reduced capacity after repair and 0 routing violations. The power and drop
checks on it read::

   PASS  power        3 of 3 items passed        power_mw=146.16
   PASS  ir           drop/VDD: 1.0516 % (at most 1.5), 7.36 mV at u_mem[1].u_layer.u_ram
                      drop/VSS: 1.0351 % (at most 1.5), 7.25 mV at u_mem[0].u_layer.u_ram

.. list-table::
   :header-rows: 1

   * - Figure
     - top-07
     - top-08
     - top-09
   * - drop VDD / VSS (%)
     - 1.14 / 1.19 (pads)
     - 1.54 / 1.58
     - 1.05 / 1.04
   * - DRC rules failing
     - M6.W.2, V7.M7.EN.1
     - none
     - not run
   * - WNS SS / hold FF (ps)
     - +10.8 / +0.8
     - +46.4 / +6.9
     - +14.7 / +9.1
   * - cells
     - 72,314
     - 70,489
     - 72,195

The gate-level frame run has since been mended in the bench (frame_error counted from the
power-up reset on). A full sign-off of top-09 was not run in this session: its drc, lvs and
gate-level checks are unjudged, and runs/signoff.csv holds top-08's figures with the power
figure renewed from top-09.
