Verification
============

The design is verified against the reference model in model/, which executes the specification
bit for bit. The tile model runs the assembled microprogram cycle by cycle and is checked against
a straight evaluation of the same operation order. The top model parses the cell stream, applies
the configuration and format rules, fits every layer with the tile model and forms each result
word with collect's operation order. The benches compare every result beat and word with the
model's, and check the protocols at the ports in every cycle.

What is run
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Where it runs
   * - arithmetic model against exact rational arithmetic, table and vector generators
     - make check-model
     - CI
   * - schedule checker of the microprogram, with its directed faults
     - python3 model/fitasm.py --self-test
     - CI
   * - unit benches of the arithmetic units and the tile's storage and bus units
     - tests/unit/run_arith.sh, tests/unit/run_tile.sh
     - CI
   * - tile bench (11 runs) and top bench (11 runs), coverage and mutants of both levels
     - signoff run --only lock,design,bench,coverage,mutants
     - CI
   * - gate-level runs of both benches on the synthesized and final netlists
     - signoff run (gatesim)
     - make signoff
   * - four-state reset simulation of both levels, RTL and synthesized netlists
     - make checks-reset-x
     - make signoff
   * - scan shift through every chain of the final netlists
     - make checks-scan
     - make signoff
   * - flat timing, skew and insertion delay across the top and every tile
     - make checks-flat
     - make signoff
   * - SLVT share of the final netlists of both levels and the block
     - make checks-slvt
     - make signoff

Known weaknesses
----------------

These were found by probes and by reasoning, and are not closed.

* The return-bus grant order cannot be observed at the ports. Jobs leave at least 33 cycles apart
  and collect answers a request within 17 cycles, so two requests never meet, and a design that
  granted by tile number would pass every run, the order run included. The order queue is
  therefore checked only by reading and by the model.
* The top bench accepts a result's frame number from the cycle before to the cycle after the
  header moved, and either bound of when the frame timer started after reset, rather than one
  exact value.
* Before its first reset the design's behaviour is undefined. The reset path to the tiles has no
  reset of its own, so from a random start it can give the tiles a false reset of up to 32
  cycles. The top bench therefore switches the design's own assertions on only after the
  power-up reset has acted. The tile bench drives the tile's reset directly.
* Mutants survive in both draws although both benches meet the bars: eight of the tile bench's
  50 (arithmetic corner cases in the fma, the forced clock-gate enables of the cell buffer and
  moment sums in reset, and two control bits that only the fixed microprogram drives) and six
  of the top bench's 50, all inside the tiles (fma and reciprocal corner cases, a register-file
  bypass bit, the engine's busy flag, a counter reset). They have no better test yet.
