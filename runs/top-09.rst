Top sign-off 3: pass, and flat hold
===================================

Run top-09 (commit 1c11ad3, M5 straps at 2.7 um) had its whole sign-off at commit ad38e27, with
--record (41 min)::

   PASS  slack        36 of 36 items passed      setup_slack_ns=0.022146 hold_slack_ns=0.008686
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed        ir_drop_pct=1.05
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS emsplit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The gate-level frame run passed once the bench counted frame_error's changes from the power-up
reset on. With tile-08's SIGNOFF PASS, the sign-off command passes at both levels.

The project's flat timing of the same layout (make checks-flat) fails hold at the fast corner::

   flat func slow: setup WNS 14.7 ps, TNS 0.0 ps; hold WNS 20.9 ps, TNS 0.0 ps
   flat func slow: clock skew 65.1 ps over 6672 top and 80570 tile flops
   flat func fast: setup WNS 197.2 ps, TNS 0.0 ps; hold WNS -7.6 ps, TNS -221.8 ps
   flat func fast: FAIL hold misses by 7.6 ps

The worst paths end at register-file entries of u_tile[11] behind their clock gates. Alone the
tile has +8.5 ps of hold at FF, so the tile loses about 16 ps in the flat context, more than the
4 to 6 ps that was allowed for. The fix is a larger hold margin in the tile's own repair, then a
new tile, new views and a new top. It was not run in this session, and the miss stands in
signoff/pending as flat_hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-08
     - top-09
   * - sign-off verdict
     - FAIL (ir)
     - PASS
   * - drop VDD (%)
     - 1.54
     - 1.05
   * - setup / hold slack, sign-off (ps)
     - +45.9 / +5.8
     - +22.1 / +8.7
   * - flat hold at FF (ps)
     - not run
     - -7.6
   * - flat skew at SS (ps)
     - not run
     - 65.1
