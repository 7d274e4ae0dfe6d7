Layout runs
===========

runs.csv has a row for every layout run of both levels. Slacks are the flow's own, at the slow
corner on the routed parasitics where the run reached the final stage (flow/figures.tcl), and at
the last stage reached otherwise; the hold column is the worst of the slow and fast corners.
Overflow counts the gcell edges over the global router's reduced capacity after its last reroute,
and DRC the detailed router's violations. top-14 and top-14b have no row, because later runs
overwrote their databases before their figures were taken, and top-16's overflow and DRC columns
are empty for the same reason with its step logs. A trial's commit is the one whose flow it ran,
with the change that its stage column names. The rows of top-32 give the ECO stage's own figures
(its extraction at SS and FF, before the final report), and its trials that stopped have only the
router's violation count. Sign-off's own figures are in signoff.csv, which
``signoff run ... --record`` writes.

The records below give the cause and the fix of each run that decided something.

* tile-01.rst: global-route overflow and the routing layers' reserve
* tile-07.rst: the tile's first sign-off and scan_en
* tile-08.rst: the tile's passing sign-off and the scan output buffers
* top-01.rst: the centre column, and the frame and reset pins
* top-03.rst: the first routed top and the memory clocks
* top-05.rst: scan_en at the top, and the tiles placed by return-bus group
* top-07.rst: the top's first sign-off: crossings, drop, DRC and gate-level simulation
* top-08.rst: the top's second sign-off, the via stacks and the M5 straps
* top-09.rst: the top's passing sign-off, and the flat hold miss
* top-10.rst: the flat hold miss traced to the ports' reference register, and the port hold margin
* top-10-trunk.rst: the clock trunk against the tree builder's tree from the port (top-10a, top-10b)
* tile-09.rst: scan chains stitched again by clock leaf, at both levels (tile-09, top-11)
* top-12.rst: the top's skew bound of 40 ps, against the bound of 100 and the trunk
* top-13.rst: the release runs, make signoff from a clean checkout and the release check (tile-10, top-13)
* top-13-repair.rst: why top-13's layout added its repair buffers, step by step and structure by
  structure, with two global-route trials (top-13-grt-a and -b) and a placement trial (top-13-place-b)
* top-20.rst: the crosstalk cures off, planned repeater chains on the tile scan wires, the hold
  margins, the scan outputs' names and the tile kept as released (tile-11, top-14 to top-20)
* top-21.rst: the release runs of 1.1, make signoff from a clean checkout and the release check
  (tile-12, top-21)
* top-22.rst: the top's clock distribution, its tree-stage trials, and the attempts at the hold and
  setup margins (top-22a to top-22f)
* top-23.rst: the release runs of 1.2, make signoff from a clean checkout and the release check
  (tile-13, top-23)
* top-24.rst: spare cells at both levels and the ECO stage, with the top's setup, flat hold and the
  leaves' spread closed by it (tile-14 to tile-20, top-24 to top-30)
* top-31.rst: the release runs of 1.3, make signoff from a clean checkout and the release check
  (tile-21, top-31)
* top-32.rst: the split rule made in metal on top-31's final layout: the edit list, the attempts to
  keep the change's wire on M2 and M3, and the equivalence of the copy's netlist (top-32a to
  top-32i)
* top-33.rst: the release runs of 1.4, make signoff from a clean checkout on three configurations
  and the release checks (tile-22, top-33, top-34)
* top-35.rst: the derivative emsplit16: its tile in a squarer outline and its ECO list (tile-23),
  the centre column's clock branch, the balance through clock inverters, and the trim held under the
  latest register's limit by flat timing (top-35a to top-35e)
* top-36.rst: the release runs of 1.5, make signoff from a clean checkout on five configurations,
  the release checks, and a second clean build of the derivative (tile-24, top-36, top-37, tile-25,
  top-38)
* top-39.rst: the speed grade emsplit_grade26's development runs: the tile's endpoint groups at
  959 ps and its spares, the top's late gated and centre registers, the tree-step trials, the
  gates leaf and its tracks, and the slew round of the ECO list (tile-26, tile-27, top-39 to top-42)
* top-43.rst: the grade's block signed off from a clean checkout (tile-28, top-43)
* tile-29.rst: fit_tile_grade26 signed off again against the fit goal of 1,536 cycles (tile-29)

The pictures in pictures/ are drawn by flow/picture.py from the saved DEFs: the routed layouts of
the release runs tile-12 (M2 to M5), top-34 (every layer, release 1.4's changed top) and top-38
(emsplit16, every layer, with fit_tile16's abstract), of top-42 (emsplit_grade26, every layer,
with fit_tile_grade26's abstract), and the placements of tile-08 and top-09 with the cells' threshold-voltage layers.
