Top 12: the top's skew bound
============================

With the chains stitched by clock leaf (top-11), flat skew at SS rose to 94.9 ps, 5 ps under the
limit of 100. The tile's own tree spreads its flops over about 55 ps at SS (its slow view gives
232 to 287 ps from the clock pin), and the top's tree, bounded at 100 ps, brought the 14 tile
clock pins in from 295 to 345 ps, since the tree builder spends skew on timing up to its bound::

   flat func slow: clock skew 94.9 ps (earliest 565.6 ps at u_tile[11].u_fit/u_seq.busy, latest 660.5 ps at u_tile[7].u_fit/u_cells.gen_entry[13].value[0])

Of the three trees tried for this, the trunk of top-10b balanced its taps at SS only and failed
sign-off's port skew at FF (59.6 ps against 52). Top-12 keeps the tree builder's tree and bounds
its skew at 40 ps, the top's share beside the tiles' own 55 ps. It was run on the layout of top-11
(commit 0f3d981's flow, with the bound changed), and commit 7b026d5 makes the bound the default::

   flat func slow: setup WNS 23.4 ps, TNS 0.0 ps; hold WNS 29.8 ps, TNS 0.0 ps
   flat func slow: clock skew 69.9 ps over 6672 top and 80570 tile flops
   flat func slow: insertion delay to the farthest tile flop 690.4 ps
   flat func fast: setup WNS 206.0 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps
   flat func fast: clock skew 52.8 ps over 6672 top and 80570 tile flops
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: setup_slack_ns=0.047467 hold_slack_ns=0.010239 port_skew_ns=0.0375

The price is insertion: the farthest tile flop is reached at 690 ps at SS, against 660 ps with
the bound at 100 and 643 ps with the trunk, and the plan's budget of 550 ps is missed by all three.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-11 (bound 100)
     - top-10b (trunk)
     - top-12 (bound 40)
   * - flat skew SS / FF (ps)
     - 94.9 / 75.0
     - 64.5 / 79.7
     - 69.9 / 52.8
   * - insertion to the farthest tile flop at SS (ps)
     - 660.5
     - 643.0
     - 690.4
   * - sign-off port skew
     - pass
     - fail at FF (59.6 ps)
     - pass (37.5 ps)
   * - sign-off setup / hold (ps)
     - +50.8 / +9.2
     - +19.1 / +11.3
     - +47.5 / +10.2

Not run on top-12: the whole sign-off and the project's reset and scan simulations.
