Release runs: tile-10 and top-13
================================

make signoff ran from a clean checkout of commit 5e0b6cd, with an empty build folder and the
default thread count, and ended with exit 0 after 2,600 s (43 min). It rebuilt both levels from
the RTL to GDS (the tile in 1.5 min, the top in 2.5 min, views included), ran the sign-off command
on each with --record, and then the project's scripts::

   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emsplit: 30 passed; not applicable: frozen, antenna, faults, record
   floorplan: fit_tile passes (0 faults)
   floorplan: emsplit passes (0 faults)
   reset_x: 0 of 4 runs failed
   scan shift: PASS, 258 chains, 64 bits each, 403 edges
   slvt share: pass
   flat func slow: setup WNS 23.4 ps, TNS 0.0 ps; hold WNS 29.8 ps, TNS 0.0 ps
   flat func slow: clock skew 69.9 ps over 6672 top and 80570 tile flops
   flat func fast: setup WNS 206.0 ps, TNS 0.0 ps; hold WNS 10.2 ps, TNS 0.0 ps
   flat func fast: clock skew 52.8 ps over 6672 top and 80570 tile flops
   flat timing: 0 of 4 runs failed

The layouts are those of tile-09 and top-12: the final DEFs of the clean build were byte for byte
those of the worktree build at commit 7b026d5, from which the committed views were written, and
sign-off's rebuilt check passed on them. The figures that --record wrote are in signoff.csv,
committed as 5145cc9.

.. list-table::
   :header-rows: 1

   * - Figure
     - fit_tile
     - emsplit
   * - setup slack at SS (ps)
     - +32.9
     - +47.5
   * - hold slack at FF (ps)
     - +10.1
     - +10.2
   * - static drop (% of the rail)
     - 0.17
     - 1.05
   * - power at TT, sustained workload (mW)
     - 6.28
     - 146.9
   * - line and branch coverage (%)
     - 99.9 / 99.4
     - 98.3 / 97.4
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
   * - placed cells
     - 32,019
     - 53,129 (block 501,395)
   * - router and DRC violations
     - 0 / 0
     - 0 / 0

signoff run --release then ran on both levels in the same checkout, moved on to commit 5145cc9,
which adds the recorded figures and documents to 5e0b6cd and changes nothing that is built::

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff --release fit_tile exit 0 after 402 s
   SIGNOFF PASS emsplit: 31 passed; not applicable: frozen, antenna, faults
   signoff --release emsplit exit 0 after 1675 s

So that one commit carries both runs, the release commit 5145cc9 was then taken through the same
sequence once more from a clean checkout of its own, with an empty build folder: make signoff with
--record, then signoff run --release on both levels.

   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emsplit: 30 passed; not applicable: frozen, antenna, faults, record
   flat timing: 0 of 4 runs failed
   make signoff exit 0 after 2802 s
   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff --release fit_tile exit 0 after 541 s
   SIGNOFF PASS emsplit: 31 passed; not applicable: frozen, antenna, faults
   signoff --release emsplit exit 0 after 1957 s

--record wrote the same figures again, so signoff.csv was left as committed, and the checkout held
no change after the runs. These are the runs that the release rests on: make signoff in 47 minutes
and the release check in 9 and 33 minutes, all from one clean checkout of 5145cc9.
