Release runs of 1.3: tile-21 and top-31
=======================================

make signoff SIGNOFF_ARGS=--record ran from a clean checkout of commit 59bd3fc, with an empty build
folder and the default thread count, and ended with exit 0 after 3,112 s (52 min; make ci ran
beside it for 21 of those minutes). It rebuilt both levels from the RTL to GDS with their ECO
stages (the tile in 3.5 min, the top in 3.0 min, views included), ran the sign-off command on each,
and then the project's scripts::

   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emsplit: 30 passed; not applicable: frozen, antenna, faults, record
   floorplan: synthesized cells 56.82% and taps 0.42%, together 57.24% against 57.05% to 57.42%
   floorplan: fit_tile passes (0 faults)
   floorplan: emsplit passes (0 faults)
   spares fit_tile: farthest of 29107 logic cells: _50501_ at (2.2, 82.5), 18.4 um from the nearest SDFHx1_ASAP7_75t_L (SPARE_REACH 20 um)
   spares emsplit: farthest of 22763 logic cells: u_dispatch.order_entry[13][2]$_DFFE_PP_ at (340.3, 81.9), 20.2 um from the nearest OA21x2_ASAP7_75t_R (SPARE_REACH 25 um)
   reset_x: 0 of 4 runs failed
   scan shift: PASS, 258 chains, 64 bits each, 403 edges
   slvt share: block (14 tiles and the top)    489011 cells, LVT  35.7%, RVT  53.1%, SLVT  11.2% (54586 cells)
   flat func slow: setup WNS 36.3 ps, TNS 0.0 ps; hold WNS 18.1 ps, TNS 0.0 ps
   flat func slow: clock skew 54.0 ps over 6672 top and 80570 tile flops
   flat func fast: setup WNS 275.4 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps
   flat func fast: clock skew 44.0 ps over 6672 top and 80570 tile flops

Each ECO stage found the routed DEF that its edit list names by checksum, so the clean build laid
both levels out as tile-20 and top-30 did, and its final DEFs are byte for byte theirs. The views
that make views wrote from it equal the committed ones, and sign-off's rebuilt check passed. The
figures that --record wrote are in signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - fit_tile
     - emsplit
     - emsplit in release 1.2 (top-23)
   * - setup slack at SS (ps)
     - +42.6
     - +58.4
     - +48.9
   * - hold slack at FF (ps)
     - +9.3
     - +6.1
     - +4.5
   * - port registers from their mean arrival, SS / TT / FF (ps)
     - 23.1 / 13.9 / 8.9
     - 14.3 / 13.8 / 11.8
     - 13.3 / 9.3 / 7.6
   * - static drop (% of the rail)
     - 0.12
     - 1.05
     - 1.05
   * - power at TT, sustained workload (mW)
     - 6.26
     - 146.38, the top's clock 2.18
     - 146.58, the top's clock 2.12
   * - line and branch coverage (%)
     - 99.9 / 99.4
     - 98.3 / 97.4
     - 98.3 / 97.4
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - placed cells, spares apart
     - 32,031 and 520 spares
     - 32,465 and 832 spares (block 480,899 and 8,112)
     - 32,178 (block 480,444)
   * - router and DRC violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

A first release run, of commit 598c4de before the review's changes, gave SIGNOFF PASS at both
levels, but make signoff failed: the top's floorplan check, now run on the placed DEF, lost the
scan chains behind the buffers that placement puts at the ports ("no scan chain is stitched"). The
check follows chains through those buffers since commit 9e21774.

The tile's surviving mutants are those listed in the Verification document. make views and make
views-power ran in the same checkout: the hand-off set passed its own check, its LEF and Liberty
equal the committed views, and the top's own cells took 5.00 mW at TT and 4.40 mW at SS, a tile
6.30 and 5.54 mW.

signoff run --release then ran on both levels in the same checkout::

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff --release fit_tile exit 0 after 479 s
   SIGNOFF ERROR: .../signoff/emsplit.release holds files that signoff did not write; give another --out
   SIGNOFF PASS emsplit: 31 passed; not applicable: frozen, antenna, faults
   signoff --release emsplit exit 0 after 1951 s

The top's first call stopped at once, because the folder held the files of the first release
run's --release call, which had been stopped when that run was given up. The folder was removed
and the call run again in the same checkout.
