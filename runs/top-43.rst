The grade's block from a clean checkout: tile-28 and top-43
===========================================================

make signoff-emsplit_grade26 SIGNOFF_ARGS=--record ran in a clean clone of commit aeb388c with an
empty build folder. It made the change's copy and the grade's copy and built fit_tile_grade26
(tile-28) and emsplit_grade26 (top-43). The first call was stopped after 372 s, when a command
meant for another sign-off run matched its command line, with its layouts still running in their
own process; they ended, and a second call in the same checkout found every stage done (layouts
7 s) and signed off. That call ended with exit 2 after 2,760 s::

   fit_tile_grade26: SIGNOFF PASS fit_tile_grade26: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record (exit 0)
   emsplit_grade26: SIGNOFF FAIL emsplit_grade26 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record (exit 1)
   checks of emsplit_grade26: 0 failed
   make signoff: memory in use at most 37069 of 48327 MB (sampled every 10 s)
   make signoff: 2757 s after the copies, 1 of 2 configurations and 0 of 1 check sets failed

The top's sign-off ran beside its tile's, as that version of make signoff let a top start with
the tiles' lane, and its levels check found no verdict of the tile's own run on the tile's GDS::

   FAIL  levels       0 of 1 items passed, 0 s
           fail fit_tile_grade26: no run of its own has judged this GDS; see 'signoff help levels'

Without the tile's verdict its power also counted the tiles at nothing (60.9 mW recorded). make
signoff now starts a top once its tile's sign-off has ended (commit 2282ca7). The peak of 37.1 GB
includes other work on the machine in that hour (a rebuild of release 1.4's and emsplit16's layouts
and the tile's cone proofs), and left 23% of the memory free with a tile and a top sign-off side by
side, more than the 15% that make signoff's lanes must leave.

signoff run signoff/emsplit_grade26.toml --record, run again in the same checkout once the tile's
run had passed, gave in 2,400 s::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS emsplit_grade26: 30 passed; not applicable: frozen, antenna, faults, record

with setup +61.2 ps at SS, hold +3.3 ps at FF, 156.93 mW at TT (the tiles counted with their own
run's 6.861 mW each; the top's clock 2.43 mW), a drop of 1.13%, 0 DRC, coverage 98.7% and 98.0%,
and 27 of 30 and 18 of 20 mutants caught, the survivors 6, 12, 19, 96 and 104 of release 1.4's top
(Verification, Known weaknesses). Its rtl check left 55 of 21,983 compare points to random cycles,
and make equiv-cones-emsplit_grade26 proved all 55 (u_collect.u_rcp, 21 s); the tile's 321 were
proved on its final netlist (u_moments 238, u_seq.u_rcp 59, u_seq.u_gauss 24). The figures of both
levels are in runs/signoff.csv.

Byte for byte
-------------

tile-28 and top-43 are tile-27 and top-42 rebuilt: their final DEF and GDS equal those of the
development build, which had reached them through other stage orders (the tile's spares and the
top's gates leaf were changed between its runs), and those of a second clean build of aeb388c
(make layout-emsplit_grade26 in another clone and empty build folder, 504 s)::

   fit_tile_grade26/final.def  647b22897fbb5dcb  (both builds)
   fit_tile_grade26/final.gds  b93462e56d60dea7
   emsplit_grade26/routed.def  343ba0f6494a4638  (the checksum in flow/emsplit_grade26/eco.edits)
   emsplit_grade26/final.def   65c6b98fd20ca63d
   emsplit_grade26/final.gds   19bdc75046728a37

The project's checks
--------------------

reset from X (4 runs), scan shift through 17 and 258 chains, the SLVT shares (13.8% tile, 9.7%
top, 13.6% block), flat timing in both modes at SS and FF, cell kinds, the frame faults, the
floorplan of both levels and their spares passed. The tile's 72 spare units leave every logic cell
within 17.8 um of each kind (reach 18 um), the top's 64 within 19.2 um (reach 25 um).

The summary of make signoff
---------------------------

make signoff was also run with a stand-in for the sign-off command early in PATH, which passes the
tiles after 15 s and the release's tops, fails emsplit_grade26 and ends emsplit16 with exit 137
and no verdict, and with one check set given a target that does not exist. Each top started after
its tile's run had ended, one at a time, and the summary read::

   emsplit16: no verdict, exit 137
   emsplit_grade26: SIGNOFF FAIL emsplit_grade26: 29 passed; failed: levels (exit 1)
   checks of emsplit_grade26: 1 failed
   make signoff: 104 s after the copies, 2 of 7 configurations and 1 of 3 check sets failed

with exit 2. Release 1.5's make signoff printed "1 of 2 parts failed" for two failed parts and no
line for a configuration whose sign-off was killed.
