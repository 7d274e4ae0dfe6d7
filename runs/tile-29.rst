fit_tile_grade26 judged against a fit goal of 1,536 cycles: tile-29
===================================================================

The specification's limits for fit_tile_grade26 had set the goal bench_fit_cycles at 1,664 cycles,
the grade's frame, looser than the 1,536 cycles a fit that the block must meet in every build, and
the goal stood in signoff/pending. The locked limits now set it at 1,536 and nothing else differs.
Commit cd4f0b1 copies them into signoff/fit_tile_grade26.limits.toml and removes the pending row.
No source, constraint or layout setting changed, so the tile was rebuilt and signed off again to
have the goal judged.

In a clean clone of cd4f0b1 with an empty build folder, make emsplit_grade26-copy and make
fit_tile_grade26-views laid the tile out in 231 s (tile-29), and signoff run
signoff/fit_tile_grade26.toml --record then ran alone on the machine in 574 s, with at most 16.1
of 48.3 GB of memory in use (sampled every 10 s)::

   PASS  bench        15 of 15 items passed, 65 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fit_tile_grade26: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The goals check's items, from the run's report.json::

   bench_fit_cycles   1448 (at most 1536)
   die_area_um2       8913.6 (at most 9250)

The 13 figures written equal those of tile-28 (run record top-43), so runs/signoff.csv did not
change. The run's other figures equal tile-28's: setup +40.4 ps at SS, hold +10.1 ps at FF,
6.86 mW, 0 DRC, coverage 99.9% and 99.4%, 27 of 30 and 16 of 20 mutants caught with release 1.4's
survivors (4, 23, 25, 95, 96, 97, 105), and 321 of 17,333 compare points of the rtl check left to
random cycles.

tile-29 is tile-28 rebuilt: its final DEF and GDS have the checksums of tile-27 and tile-28
(sha256, first 16 digits)::

   fit_tile_grade26/final.def  647b22897fbb5dcb
   fit_tile_grade26/final.gds  b93462e56d60dea7

The flow's own figures (flow/figures.tcl on the final database with its parasitics and the grade's
functional constraints at SS): setup +35.4 ps, 35,745 cells, 5,330.8 um2; global route overflow 5
gcell edges after the last reroute, 0 router violations. The top, emsplit_grade26, was not signed
off again: its limits did not change, and its levels check needs only a passing run of the tile on
the same GDS, which this is.
