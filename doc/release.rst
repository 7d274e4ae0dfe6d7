Release 1.0
===========

Release 1.0 of emsplit is commit 5145cc9. One make signoff from a clean checkout of that commit
rebuilt both levels from the RTL to GDS, gave SIGNOFF PASS at fit_tile and at emsplit, and passed
every project script. signoff run --release then passed at both levels in the same checkout. The
release runs are tile-10 and top-13 (runs table, and the run record Release runs).

Hand-off
--------

make views builds the hand-off set into build/handoff from the routed layouts and checks it, as the
Integration notes describe it (Views).

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS of the block with its 14 tiles merged in
     - emsplit.gds
   * - abstract
     - emsplit.lef, also committed in views/
   * - timing views at SS, TT and FF, each written with its corner alone
     - emsplit_slow.lib, emsplit_typical.lib, emsplit_fast.lib, also committed in views/
   * - final netlists
     - emsplit.v (fit_tile as a cell), fit_tile.v
   * - parasitics
     - emsplit.spef, fit_tile.spef
   * - constraints with the port reference resolved
     - emsplit_func.sdc, emsplit_shift.sdc

The committed LEF and Liberty views were written from the layout of commit 7b026d5, whose flow
equals the release's. The clean rebuild of the release gave the same final layouts byte for byte,
and sign-off's rebuilt check passed on them.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - make signoff, clean checkout of 5145cc9, empty build folder (47 min)
     - SIGNOFF PASS at fit_tile (27 checks passed) and at emsplit (30 passed), with --record, which
       left the recorded figures unchanged
   * - the same run's own scripts
     - floorplan checks of both levels, reset from X at both levels on RTL and netlist, scan shift
       through all 258 chains, SLVT share, and flat timing in both modes at SS and FF: all pass
   * - signoff run --release on both levels, the same checkout
     - SIGNOFF PASS at fit_tile (28 passed, 9 min) and at emsplit (31 passed, 33 min)
   * - make signoff and signoff run --release, earlier, from a clean checkout of 5e0b6cd
     - the same verdicts and figures, and the same layouts byte for byte (43, 7 and 28 min);
       5145cc9 adds to 5e0b6cd only documents, pictures and the figures that run recorded
   * - make ci, at commit e80aef2 (14 min)
     - 11 steps passed, 0 failed
   * - make views and make views-power, in the checkout of the first release run
     - the hand-off set written and checked; its LEF and Liberty equal the committed views

The main figures of the release are in the README's table of targets, and the port, clock, power
and drop figures for the chip's owner in the Integration notes.

What was not run: a timing or power analysis of the memories beyond their typical-only views (the
figures that rest on them are estimates), and any check of the block inside a chip.

What is known
-------------

signoff/pending is empty. The following are known and are not failures of a check.

* The clock reaches the farthest tile flip-flop at 690 ps at SS, over the plan's insertion budget of
  about 550 ps. Skew across tiles and top is 69.9 ps at SS against 100 ps. The planned trunk along
  the centre channel was built and reached 643 ps, but failed sign-off's port skew at FF, so the
  tree builder's tree with a 40 ps skew bound is released (runs top-10b and top-12).
* The block has 501,395 placed cells against the specification's estimate of about 431,000, which
  the synthesized netlists meet (430,039). Repair adds 61,547 cells, most of them repeaters on the
  tiles' scan chains to the west-edge ports and on the top's nets over the tiles (the plan, Placed
  cells).
* Mutants survive in both draws, within the bars: 3 of 30 and 4 of 20 at the tile, 3 of 30 and 2
  of 20 at the top. Each has a written argument or search result in the Verification document
  (Known weaknesses). Two of the tile's (the fma's zero-factor flag and a bit of its leading-zero
  count) and one of the top's (the fma's addend alignment) are neither shown nor excluded.
* The return-bus grant order cannot be observed at the top's ports, because two requests never meet
  there. A unit bench of dispatch and collect checks it against the model, and the top's mutant
  draw does not run that bench.
* The memories have a typical-only model, so timing through them carries a 10% derate and their
  power is counted at the specification's 4 mW each.
