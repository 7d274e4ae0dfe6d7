Verification
============

The design is verified against the reference model in model/, which executes the specification
bit for bit. The tile model runs the assembled microprogram cycle by cycle and is checked against
a straight evaluation of the same operation order. The top model parses the cell stream, applies
the configuration and format rules, fits every layer with the tile model and forms each result
word with collect's operation order. The benches compare every result beat and word with the
model's, and check the protocols at the ports in every cycle.

Every fit of every tile is also held to the frame. A simulation-only check in fit_tile, armed by
the reset, fails a run when a job's header at the tile's pins is not followed by the program's end
within 1,536 cycles, and prints each tile's longest fit. It runs in every run of both benches, so
the top's sustained workload judges all fits of all 14 tiles. In the release run each tile's
longest fit was 1,448 cycles, in the tile bench and in the top's workload. A copy with the limit set
to 1,400 cycles failed the tile's workload run at its first fit.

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
   * - unit benches of the arithmetic units, with directed fma corners, and of the tile's storage
       and bus units
     - tests/unit/run_arith.sh, tests/unit/run_tile.sh
     - CI
   * - unit bench of dispatch's order queue and collect's return-bus grants
     - tests/unit/run_collect.sh
     - CI
   * - tile bench (12 runs, Tile bench) and top bench (11 runs), coverage and mutants of both
       levels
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
   * - the change's bench (12 runs, the release's 11 and the split run) on the patched copy
     - signoff run signoff/emsplit_adjacent_split.toml --only lock,design,bench
     - CI
   * - the change's coverage, mutants and gate-level runs, and every check above on the changed top
     - signoff run signoff/emsplit_adjacent_split.toml, make checks-changed
     - make signoff
   * - release 1.3's bench and vectors, as they stand, on the changed RTL and final netlist, and
       the split run on the released netlist, which must fail
     - make checks-release-bench
     - make signoff
   * - the ECO stage's stop on a routing violation, on a tile with a planted blockage
     - make eco-stop
     - make signoff
   * - scripts/spare_patch.py on a small change that it must take and one with a rare term that it
       must refuse
     - python3 tests/spare_patch_faults.py
     - CI
   * - the derivative's benches (the tile bench and the 16-tile top bench with the split run) on its
       copy, its early sign-off, and its admission run on a copy without the pending limit P
     - signoff run signoff/fit_tile16.toml and signoff/emsplit16.toml --only lock,design,bench;
       signoff run --early; make check-admission-fault
     - CI
   * - the derivative's coverage, mutants and gate-level runs, every project check on its final
       netlists and layouts, and fit_tile16's netlist against fit_tile's
     - signoff run signoff/fit_tile16.toml and signoff/emsplit16.toml, make checks-emsplit16,
       make emsplit16-tile-equal
     - make signoff
   * - the grade's benches (the tile bench and the top bench at F = 1,664 with the split run) on
       its copy, its early sign-off, and its frame run on two faulty frame timers
     - signoff run signoff/fit_tile_grade26.toml and signoff/emsplit_grade26.toml --only
       lock,design,bench; signoff run --early; make check-frame-fault
     - CI
   * - the grade's coverage, mutants and gate-level runs, every project check on its final
       netlists and layouts, and its tile's sources against fit_tile's with the tile's final
       netlist proved against them
     - signoff run signoff/fit_tile_grade26.toml and signoff/emsplit_grade26.toml, make
       checks-emsplit_grade26, make emsplit_grade26-tile-equal
     - make signoff
   * - the cones that sign-off's rtl check leaves to random simulation, proved unit by unit on the
       final netlists
     - make equiv-cones-LEVEL
     - by hand, outside CI

Tile unit benches
-----------------

The fma bench runs twice, on the model's random vectors and on directed corners that
tests/unit/gen_fma_corners.py takes from the model: sums whose leading one falls at every place
from the product's last place to place 73, including cancellations that leave 1 to 2^43 units of
that place, products with a zero or subnormal factor against every kind of addend, every
three-bit Booth group at every digit of the second factor, exact ties, and the ends of the range.
The storage benches check that an address on a register-file port whose enable is low writes
nothing, that every cell-buffer entry takes its input while the reset is low, and that after a
one-cycle reset among a job's cells nothing in the moment pipeline is added to the sums.
Hand-made copies of the RTL with the tile draw's mutants 4, 97, 99 and 105 (Known weaknesses)
each failed the new check of their unit, and the copy with mutant 23 failed both fma runs. The
copies with 25 and 96 passed the benches of their units, the Booth-group corners included.

Tile bench
----------

The tile bench drives the tile's pins and compares every result beat with the model's. Its job
runs read a vector set by name, which tests/gen_fit_tile.py writes with the tile model's results;
each run has its own seed for gaps, bus noise and grant delays.

.. list-table::
   :header-rows: 1

   * - Run
     - Test and set
     - What it carries
   * - directed
     - jobs, directed
     - 29 jobs: showers of 1 to 64 cells, six widths, two-photon showers, two with a zero pivot,
       and hand-made layers, after random gaps with other tiles' traffic and random grant delays
   * - random
     - jobs, random
     - 80 random jobs: uniform cells, one- and two-photon showers, cold cells, random widths and
       unused header bits
   * - tables
     - jobs, tables
     - 172 jobs that reach the seed entries of the reciprocal square root which no other set
       reaches
   * - cancel
     - jobs, cancel
     - 7 jobs, the layers of model/fma_search.py that meet the fma mutant 99's condition
   * - workload
     - workload
     - the 16 workload jobs back to back, grants at once; prints the fit time
   * - held
     - workload_hold
     - workload jobs with a result held in the output buffer until the next job's program has ended
   * - review
     - review
     - 25 jobs at the edges of the specification: lines, one point, the coordinate corners, zero
       cells, and widths of zero, negative, subnormal, huge, infinite and NaN
   * - reset, reset_short
     - reset, random set
     - a reset in each cycle of a job load and at 12 points of the program, then a job at once,
       with long and with one-cycle pulses
   * - reset_return, reset_return_short
     - reset_return, random set
     - a reset in each cycle of a return, with one result, with a second job running and with a
       second result waiting, with long and with one-cycle pulses
   * - protocol
     - protocol, random set
     - headers at the first edge allowed, other tiles' traffic right before and after

The cancel run (+test=jobs +set=cancel +seed=12) carries the seven layers of the random search of
seed 23099 whose fma operations meet mutant 99's condition (Known weaknesses): numbers 45031,
112986, 129033, 136162, 139407, 161479 and 195834. tests/gen_fit_tile.py draws them again with the
search's own layer drawing, from the seed and the layer numbers, and writes each as one job with
the layer's cells, count and width. It refuses a layer on which no fma operation meets the
condition. Every field of these layers fits the job format: 4 to 64 cells of 14-bit energy and
9-bit coordinates, and the width as the header's 32-bit sigma word, which here is infinity,
negative infinity and a NaN in three of the jobs. All seven results are finite, as the bench
requires. python3 model/fma_search.py --vectors on the set watched 8,477 operations, 5,322 of them
distinct. Seven meet 99's condition, one in each job, and the closest non-zero sum is 1 unit of the
product's last place. None meets 23's. The script exits 1 on this set, as intended. On the RTL the
run passed in 10,316 cycles and 0.1 s of simulation, and all twelve runs together took 9.6 s of
simulation, against the sign-off's 40 s for all runs together (signoff run
signoff/fit_tile.toml --only lock,design,bench, 25 December 2026: 15 of 15 items passed, every run
BENCH PASS).

The mutant check with the run (signoff run signoff/fit_tile.toml --only mutants, 25 December
2026, 130 s) caught 27 of 30 over all modules and 16 of 20 in control logic, and 99 was caught by
the cancel run. Two of its seven jobs show it at the pins: layers 136162 and 195834, whose px and
py beats differed from the model's by 1 to 98 units in the last place. The other five jobs' results
were unchanged. The same check on the sources without the cancel run, run beside it, drew the
same 50 mutants and caught 27 of 30 and 15 of 20, with 99 a survivor.

Top bench
---------

The top bench drives the cell stream, the frame markers and res_ready, and judges the ports
alone. Every result word is compared with the model's, and its frame number with the bench's own
frame timer, which starts in the cycle in which the specification releases the centre from reset
(Interface, Reset). The frame run moves headers in the cycle at and the cycle after a return of
the count to 0, once at an in-time marker and twice at the first returns after a reset, so a
frame number taken a cycle early or late, or a timer that starts a cycle early or late, fails
it. Two copies of the RTL failed the frame run: one that samples the frame number a cycle late,
and one whose frame timer leaves reset a cycle late. The early cases rest on the headers in the
cycle of the change and were not run on a copy.

The order run ends with two clusters of one shape from idle tiles, the second offered while the
first's jobs still run, so that its jobs take tiles 8 to 13 and then tiles 0 and 1 as they are
seen idle again. No job of the second cluster waits for a tile, so its result word must follow
the first's by exactly the distance of their headers. A tile whose tile_idle never rises makes a
job wait: mutant 97 of the sign-off's draw (busy stuck at 1 in tile 8) failed the order run by
17 cycles on the sign-off's mutated netlist.

The unit bench of dispatch and collect runs ten rounds of eight jobs. The bench draws the idle
tiles that dispatch sees for each job, the model gives each job's tile and the grant order, and
the tiles then request in one cycle, in reverse order or at random, through two register stages
each way as at the top. 35 of its 80 grants pass over a lower-numbered tile's request. A copy of
collect that grants by tile number failed it at its first grant.

Split rule
----------

The split rule (Interface, Configuration) is a change of release 1.3 made in metal, and its bench,
model and generator change with it in the patch eco/adjacent_split/change.patch. The copy's
generator writes release 1.3's vectors again, which make compares byte for byte with the committed
ones, and a split section of its own into tests/cases/emsplit_split. The patched bench reads the
release's vectors for its 11 runs as before, and the split run reads the split section from the
folder given by +split_vectors. gen_emsplit.py --check-release lists every configuration packet of
a vector set whose ninth beat sets bit 32. No case of release 1.3 does (12 configuration packets,
nine of them with a ninth beat), so the release's runs see rule 0 throughout.

The split section holds 24 packets and 19 clusters, all under the default width, position and
threshold, so that a cluster's two-photon layer mask is the same under both rules and only the
split bit differs. Each cluster's layers are drawn again until the model gives the mask that the
case needs. The section covers both rules, a rule change sent behind two clusters still in the
block with more queued behind it, the pairs 0-1 to 6-7 each alone, two layers that are not
adjacent, a degenerate layer between two that favour two photons, two malformed configurations
that end before their ninth beat and leave the rule at 1, a reset in traffic with the rule at 1
(the rule is 0 after it), and ninth beats with random bits 63:33 and one extra beat after the
ninth that sets bit 32. Eight of the clusters split under one rule and not under the other.

The split run failed on the RTL of release 1.3 and on 14 copies of the changed RTL, each with one
fault in the new logic: the rule stuck at 0 or at 1, not reset, loaded on every configuration
beat, taken from bit 33, only ever set, pairs taken two layers apart, and each of the seven pairs
dropped in turn. It passed on the changed RTL, and the 11 runs of release 1.3 gave the same results
as before. Those 14 copies are the mutants of the new logic: sign-off's own draw of 50 mutants over
the changed design, which the change's configuration runs, fell outside it, and caught 27 of 30
and 18 of 20 as on release 1.3. make checks-release-bench runs release 1.3's bench file and vectors as they stand, all
11 runs, on the changed RTL and on the changed top's final netlist in the simulator, and the split
run on the released final netlist, where it fails (5 errors).

Floorplan check
---------------

make check-floorplan-fit_tile and make check-floorplan-emsplit hold each level's placed DEF (after
detailed placement, with the spares) to the floorplan rules: utilization, pin edges and layers, macro orientations and keep-outs,
channels and scan chains. The tile's check runs in CI and both run in make signoff. Utilization
counts cells, macros and taps over the core, as the sign-off does, and leaves out fill and decap.
Given a routed DEF (--routed-def), the check also prints that layout's utilization, which is not
judged.

The tile's outline is sized from its synthesized cells at the TILE_UTILIZATION of its configuration
(57%), with every flop counted at the area of the scan flop that replaces it after the floorplan.
The check therefore judges the synthesized cells and the taps, and only prints the cells added in
layout (ties, port buffers, repair buffers and scan output buffers) and the spares apart from them,
which the outline cannot foresee. It follows scan chains through the buffers that placement puts
behind the ports. Three things move that figure away from 57%. The outline rounds its height up to an even
number of rows, which adds at most two rows of 0.27 um across the core. On the release core of
102.38 x 82.08 um this lowers the figure by at most 0.38 points, and never raises it. In the
release run the outline's 4,776.1 um2 of cells took 56.83% of its core. The taps and row ends are
placed after the outline is sized, and their 1,220 TAPCELL_ASAP7_75t_L cells of 0.108 x 0.27 um add
35.6 um2, or 0.42 points of the 8,403.7 um2 core. The scan flops widen nothing. SDFHx1_ASAP7_75t_L
is 1.35 um wide against 1.08 um for DFFHQNx1_ASAP7_75t_L, so the tile's 5,755 scan flops take
419.5 um2 (5.0 points) more than their plain twins, but the outline already counts that area. The
synthesized cells and taps must therefore lie from 57% less the rounding plus the taps' share to
57% plus the taps' share, which is 57.05% to 57.42% for the release run. The check takes the row
pitch, the core and the taps from the DEF and the target from the configuration. Note that repair
in global placement can also resize or remove synthesized cells. In the release run this moved the
figure by 0.01 points.

.. list-table:: Tile utilization in the release run (tile-10)
   :header-rows: 1

   * - Part
     - Share of the core
   * - Synthesized cells (flops, logic, clock gates)
     - 56.82%
   * - Taps and row ends
     - 0.42%
   * - Judged figure, limits 57.05% to 57.42%
     - 57.24%
   * - Added in layout (1,555 setup repair buffers, 138 port buffers, 17 scan output buffers,
       10 ties)
     - 1.56%
   * - Whole figure after global placement
     - 58.8%
   * - Routed, without fill and decap (not judged)
     - 61.0%

python3 tests/floorplan_faults.py, given the DEF, configuration and LEFs of make
check-floorplan-fit_tile, runs the tile's check on its inputs, which must pass, and on two doctored
copies, which must fail. One copy lowers TILE_UTILIZATION to 55. The other lowers the die by 14
rows, which gives the core that an outline would get if it counted the flops at their plain twins'
area. On the release run's DEF the check passed its inputs and failed both copies, at 57.24%
against 55.06% to 55.42% and at 60.01% against 57.05% to 57.44%. CI runs the test after the
tile's floorplan check.

Spare and ECO checks
--------------------

make check-spares runs scripts/spare_report.py on each level's final DEF (make signoff runs it). It
counts the spares of each kind against SPARE_UNITS and the unit's mix in the level's flow settings,
checks that every spare input is on its unit's tie net and every output open, and measures their
share of the level's standard cells and area and the largest distance, in x plus y, from a logic
cell to the nearest spare of each kind. It fails on a count, a unit's wiring, a share over
SPARE_AREA_SHARE or a distance over SPARE_REACH, and when it cannot read its inputs.
python3 tests/spare_faults.py runs it on the tile's placed DEF, which must pass, and on four
doctored copies that must fail, each for its own reason: a spare removed (count), one kind moved
to a corner (reach), the area share lowered under the measured one (area share) and a spare's
output put on a net (wiring). CI runs the test after the tile's floorplan check. On the release
inputs all four copies failed as expected.

The ECO stage checks its own result: it stops on a routing or antenna violation, on an open or a
dead end in the wiring, and when its edit list was derived from another routed layout than the one
it is given (shown on a list with a changed checksum, run record top-24). make eco-edits times the
clock trim on the trimmed layout and stops when flat skew or the leaves' spread is more than 2 ps
from the prediction (shown on a prediction lowered by 5 ps). make eco-stop shows the stop on a
routing violation: it runs the stage on the routed tile with a one-line list that connects a spare
buffer's input to a nearby flip-flop's output, where it passes, and on a copy of that tile with an
M2 blockage planted over the spare (tests/eco_stop/plant_fault.tcl), where every way into the
input pin lands on the blockage. The router ends with one short against the blockage, and the
stage stops (about 10 s a case). The antenna half of the stop cannot fire on this kit, because
ASAP7's LEF has no antenna rules, so check_antennas finds nothing on any layout.

After a metal change, make check-spares-changed gives the spare check the change's edit list. The
spares that its first lines name are counted apart and the others held to the plan's wiring (Plan,
Split rule). On the changed top without the list the check fails on the rewired spares (31
wiring faults), and a spare named by the list but still tied fails it too.

Derivative emsplit16
--------------------

The derivative's benches are release 1.4's, renamed with the modules by make emsplit16-copy. The
tile bench is unchanged, since fit_tile16 is fit_tile's logic. The top bench carries
derivative/emsplit16/bench.patch, whose differences and their reasons are listed in the plan
(Derivative emsplit16, Bench of the derivative). It reads the release's vectors and the split
run's. At 16 tiles every run passed on the derivative's RTL: the longest fit of every tile was
1,448 cycles and the latency 2,433 cycles in the workload run and 2,497 in the admission run,
against 1,536 and 3,072, and each of the workload's two-a-frame clusters was admitted 4 or 5
cycles after its header with the count at 16, so none was held. The model's latency search gives
2,818 cycles at 16 tiles (python3 model/top.py).

make check-admission-fault applies tests/cases/emsplit16/admission_without_p.patch, which drops
P from the admission rule's limit, to a copy of the derivative's RTL and runs the admission run on
both. The derivative passes, and the copy fails twice (packet 92 admitted with the count below 8,
and the second short cluster 149 cycles after the paused payload resumed, against 672). Release
1.4's bench with NUM_TILES set to 16 passed on that copy (latency 3,052 cycles), which is why the
checks were rewritten. Copies whose tile 3, 8 or 15 never reports idle fail the rewritten order
run by 17 cycles (1,225 against 1,208), and pass release 1.4's bench at 16 tiles.

Speed grade emsplit_grade26
---------------------------

The grade's benches are release 1.4's, renamed by make emsplit_grade26-copy. The tile bench is
unchanged, since the tile's logic is fit_tile's. The top bench carries
derivative/emsplit_grade26/bench.patch, whose differences and their reasons are listed in the plan
(Speed grade emsplit_grade26, Bench of the grade): F = 1,664, and the frame run ends with markers
1,664 cycles apart (in time) and 1,536 apart (out of time). All 12 runs passed on the grade's RTL
in the simulator and in Verilator with equal cycle counts. The longest fit of every tile was 1,448
cycles in every run, the latency that the bench checks at most 2,786 cycles (workload 2,745,
admission 2,786) against 3,328, and each cluster of the workload's stream (1.75 a frame, 951
cycles apart) was admitted 4 or 5 cycles after its header moved, so none was held. The model's
latency search at F = 1,664 gives 2,893 cycles.

make check-frame-fault runs the frame run on the grade's copy and on two faulty copies. The first
(tests/cases/emsplit_grade26/frame_1536.patch) leaves the frame timer at its default of 1,536
cycles, and fails at the run's first marker a frame after the last (cycle 1,894, "frame_error 1,
expected 0"), as every other run does. The second (frame_either.patch) takes a marker 1,536 cycles
after the last as in time too. It passes the frame run without its closing markers and fails with
them (cycle 29,591, "expected 1: after a marker RELEASE_FRAME cycles after the last"). The grade
passes. Release 1.4's bench cannot tell the first copy from the grade: its own frame run passes on
the faulty copy and fails on the correct one.

Known weaknesses
----------------

These were found by probes and by reasoning, and are not closed.

* No bench run sends a malformed packet of at most four beats while an earlier cluster waits for
  tokens, and the model's search never tries one, so the latency bound is not checked from the
  admission of a packet that ends before it (Interface, Throughput and latency). In a scratch run
  of the grade's bench, two header-only clusters sent behind three full ones left their results
  3,895 cycles after their last word at F = 1,664 and 3,821 at F = 1,536.
* The top bench's admission check (the first short cluster at least (16 - NUM_TILES - 1) F /
  NUM_TILES cycles after the paused payload) is no bound on a correct block. With pauses of 741
  to 860 cycles, 40 of 120 admission runs fail on the grade's RTL (down to 79 cycles against 118),
  and release 1.4's bench fails the same way at 1,536 for some pauses. The run's own pause of 800
  cycles passes at both lengths (168 cycles). The derivative's form, counted from the resume, is
  the right one; the grade keeps release 1.4's bench (review row G10).
* No run sends a frame marker in the first cycle after a reset, because the bench counts the block
  in reset until it sees cs_ready, one cycle after the frame timer is released. A directed run of
  the timer at 1,664 handles that marker rightly (review row G12).
* The latency limit is checked in the workload and admission runs only. The degenerate run, whose
  clusters hold one-beat layers, reaches 2,942 cycles at F = 1,664, above the model's 2,893,
  although the plan says the model errs high, and below the limit.
* The grade's admission run and the workload's stream check would both pass on an ingress that
  still counts a 1,536-cycle frame. Only the token bounds, in every run, catch it (8 of the 12
  runs fail on such a copy).

* Sign-off's rtl check (RTL against the synthesized netlist) is not a full proof at any level. It
  leaves compare points that its proof does not decide to 64 random runs of 20,000 cycles: 321 of
  17,333 in fit_tile and in fit_tile16 (u_moments.ex_a and others), 56 of about 21,980 in emsplit
  and emsplit_adjacent_split, and 56 of 22,225 in emsplit16 (u_collect.u_rcp.s2_slope_drop). Its equiv check,
  the synthesized netlist against the final one, proves every register, output and macro input.
  make equiv-cones-LEVEL proves those cones on the final netlists with the project's own
  equivalence tool, unit by unit, outside CI (see below for what it decided).
* Sign-off's mutant draws on the derivative left the survivors below (release run top-38 and
  tile-25). The tile's seven are fit_tile's (4, 23, 25, 95, 96, 97 and 105), since fit_tile16 has
  the same netlist and draw, and the arguments above hold for them. At the top, 27 of 30 and 17 of
  20 were caught. Four survivors are the release top's at other numbers: 6 (the addend alignment
  of a zero product, fma, tile 3), 20 (header_at_pins with db_valid inverted, tile 10; 19 above),
  96 (the second write port's enable for entry 31, tile 3) and 106 (the loop counters' reset, tile
  7; 104 above), with the arguments given above. Two are new to this draw. 4 holds the test enable
  of one clock gate of tile 6's cell buffer at 0. It changes nothing in the functional mode, where
  scan_en is 0, and would stop that gate's clock during a scan shift, which the top bench does not
  run. 98 forces counter_live of a counting word to 1 when its counter is 0 or 1 (seq, tile 0); it
  was neither shown nor excluded at the pins. The derivative's bench may differ from release 1.4's
  only in what the tile count brings, so no run was added for them, and they stay listed.
* The derivative's admission check assumes that P stays at 8 while the paused cluster's payload
  waits. It does, because the pause falls four beats after the cluster's first header and its
  first layer holds 8 to 12 cells, but a vector set whose first layer held 6 cells or fewer would
  let the count reach 9 before the resume, and a correct block would then fail the check (review
  row D10).
* The term NUM_TILES - P >= 8 of the top bench's admission check cannot fail on its own, at 14
  tiles or at 16, because a header waits only behind a packet that has passed the input pins, so
  the bench sees no pending layers then. The upper token bound carries P in the derivative's bench.

* make check-spares measures the reach of every spare kind but not the distance from a spare
  flip-flop to a leaf net of an ungated branch, which a metal change needs (the plan, Spare
  cells). Found by the review of the plan (row E1).
* The top's ECO list mends hold at the top's own register inputs and output ports only. A miss at
  a tile's input register from a top path would need a buffer at the tile's pin, which the list
  does not make; flat timing in make signoff fails on such a miss (row E6).
* The clock trim rests on a fitted model of each cell's shift on each leaf, over six probe layouts.
  Its prediction is checked on the trimmed layout within 2 ps, but a leaf and cell that no probe
  tried can still be off by more before that check (row E7).
* The router keeps no layer limit for the nets that a metal change touches in its incremental
  mode, so the split rule rewired M1 to M7 where M2 and M3 would have served (Plan, Split rule).
* scripts/spare_patch.py matches nets by simulation on 1,024 random values. A net that differs
  from a released one on few states could be taken for it; the change's equivalence proof against
  its own netlist would then fail, so no wrong list passes sign-off, but the script itself proves
  nothing. Its mapping is repeated without a kind of which too few spares lie near the changed
  register, which is a rule of thumb and may find no mapping for a larger change.
* collect reads the split rule when it forms the result word, not when the cluster is admitted, as
  it reads the threshold and the layer positions. This is right only because a configuration
  waits until every slot is free (Interface, Configuration).
* Release 1.3's own vectors hold only four clusters whose split bit differs between the rules, so
  the split run alone tells the rules apart, and each dropped pair is caught by one cluster of it.

* The return-bus grant order cannot be observed at the top's ports, at 14 tiles or at 16 (review
  row D7). Jobs leave at least 33
  cycles apart and collect answers a request within 17 cycles, so two requests never meet, and a
  design that granted by tile number would pass every run of the top bench, the order run
  included. The order is checked by the unit bench of dispatch and collect, which is not a bench
  of the top, so the top's mutant draw does not run it.
* Before its first reset the design's behaviour is undefined. The reset path to the tiles has no
  reset of its own, so from a random start it can give the tiles a false reset of up to 32
  cycles. The top bench therefore switches the design's own assertions on only after the
  power-up reset has acted. The tile bench drives the tile's reset directly.
* Seven of the tile bench's 50 mutants survive in the sign-off's mutant check with the cancel run
  (Tile bench), which caught 27 of 30 over all modules and 16 of 20 in control logic: 4, 23 and 25
  of the draw over all modules, and 95, 96, 97 and 105 of control logic. 99 is caught by the cancel
  run. An earlier check of 25 December 2026, before the cancel run, had set 95 aside by its own
  rule and drawn another in its place. The two later checks of that day, with and without the
  cancel run, kept 95 in the draw as a survivor, because their bounded proof found no difference
  in 8 time frames and did not decide it. No input found shows any of the seven at the tile's
  pins, so they stay listed as survivors. Six of them change no port for any input, by the
  arguments below, which were made by reading the RTL, the fit program and the assembled ROM and
  are not proofs. The unit benches show 4, 23, 97 and 105 (Tile unit benches).

  * 25, the Booth negation of a digit 111 (fma). The correct row holds the sign-extension one
    alone at place 2j + 25, and the mutated row holds ones at places 2j to 2j + 24 with the
    correction one at place 2j of the next row, which is the same sum. The correction lies below
    the next row's own bits, and digit 12 never forms 111, so the product is unchanged for every
    multiplier.
  * 96, the forced reset enable of the moments' second product stage. These registers have no
    reset, and valid_b, which has one, is high only in the cycle after valid_a has loaded them.
    They differ only in what the sums add while the reset is low, and each header clears the sums
    before its cells arrive.
  * 97, the reset of valid_a. valid_a then follows cell_valid in reset, which is low from the
    tile's first reset edge on, so only a one-cycle reset among a job's cells leaves it high. The
    sums then take one pair more at the next edge and the second-order sums one more at the edge
    after that. tile_idle rises at the first of these two edges, so a header is taken at the
    second at the earliest and clears the sums at the edge after it.
  * 4, the forced reset enable of cell-buffer entry 14. The entries have no reset, so the forced
    enable only makes them take their input while the reset is low. Every job writes all 64
    entries with its 32 cell beats, cells at and above the count as zero, before the program
    starts, so no value from before the job reaches a port.
  * 105, the first write port's enable stuck at 1 for register-file entry 13. No ROM word carries
    destination 13 in its fma field without writing it, so the address reaches the register file
    without its enable only as a stale destination after a reset, and every job writes R13 (c2)
    before it first reads it.
  * 95, value_one stuck at 1 (seq). It is read only for a counter that the issuing word both
    loads and tests, which no ROM word does (the schedule checker and seq's assertion reject it),
    and every header and reset clear the counter flags.

  The fma's 23 (a zero second factor not flagged) is neither shown nor excluded at the tile's
  pins, and its 99 (bit 4 of the leading-zero count) is shown there by the cancel run. 23 changes
  a result only when b is zero or subnormal while a is not, and the addend is either a negative
  zero or subnormal under a negative product sign, or more than 2^150 below a. 99 changes only
  non-zero sums below 32 units of the product's last place, a cancellation to within 2^-41 of the
  product. An exact cancellation keeps its result, because its normalized magnitude is zero
  whatever the count. model/fma_search.py runs layers through the tile model, watches every fma
  operation for both conditions, and exits with 1 when one is met and with 2 when the model raises
  or an operation escapes the watch. Over the 322 jobs of the tile's directed, random, review,
  tables and workload sets (python3 model/fma_search.py --vectors with those five files) it
  watched 389,942 operations, 252,340 of them distinct. 45,843 of them have such a b and none such
  an addend, and the closest non-zero sum came to 207,744 units.
  With an operand of few significant bits, such as a cell coordinate, a cancelling sum is a
  multiple of 2^15 units.

  A random search meets 99's condition. python3 model/fma_search.py 240000 (seed 23099, 4
  processes, 794 s) drew 240,000 layers of 1 to 64 cells on one point, on one line, on two points
  or scattered, with widths among zero, subnormals, the largest normal, infinity, NaN, far
  exponents and random words. Of their 290,640,000 fma operations, 39,819,741 have a zero or
  subnormal b while a is not. None of these has a negative zero or subnormal addend under a
  negative product, and no non-zero addend lies more than 2^127 below a, so 23's condition was
  not met. Seven operations in seven layers (numbers 45031, 112986, 129033, 136162, 139407,
  161479 and 195834 of the seed) leave non-zero sums below 32 units, the closest 1 unit, so 99's
  condition was met and the run failed. 188,454 further operations cancel exactly. The tile
  bench's cancel run carries these seven layers to the tile's pins, and the mutant check catches
  99 with it (Tile bench), so 99 is no longer listed as a survivor. Each of the script's five
  --inject options (an operation meeting 23 through its b and addend, one meeting 23 through a far
  addend, one meeting 99, a layer on which the model raises, and a run that bypasses the watch)
  made a 50-layer run fail as intended, with exit 1 or 2.
* Five of the top bench's 50 mutants survive, all inside single tiles, in the sign-off's mutant
  check of 25 December 2026 (27 of 30 caught over all modules, 18 of 20 in control logic). Four
  of them change no port for any input, by the arguments below, which were made by reading the
  RTL and the fit program and are not proofs. They stay listed as survivors.

  * 19, header_at_pins with db_valid inverted (fit_tile, tile 10). The mutated term is high only
    for db_sel without db_valid, which dispatch never drives and the bus stages never form, so
    tile_idle falls one cycle late after each header. The next job leaves at least 33 cycles
    later, so the extra cycle reaches no port. Only a bench that drives the tile's pins can show
    it.
  * 12, the flush of a reciprocal whose rounded exponent is 0 (rcp, tile 13). The mutant returns
    a word with exponent field 0 and a non-zero fraction in place of a zero of the same sign. Only
    fma operands take reciprocal results, the fma takes an operand with exponent field 0 as a
    zero of its sign whatever the fraction, and no reciprocal result is stored or left in R28 to
    R31, the registers that go to the return bus.
  * 96, the second write port's enable inverted for entry 31 (regfile, tile 3). No second-slot
    operation of the program writes R31, and a second-slot operation without a write carries
    destination 0. The mutant writes entry 31 only while the second port's destination holds 31
    without a write, which happens only from a power-up state of that unreset pipe and ends with
    the first job's first second-slot results. Every job writes R31 (cen5) before it reads it.
  * 104, the reset of the loop counters (seq, tile 7). Every job header clears the counters,
    index registers and wait count as the reset does, and nothing reads them between a reset and
    the next header, because the engine issues nothing before the job starts and the fetch
    address is held at 0.

  The fifth, 6, the addend alignment of a zero product (fma, tile 3), drops the addend only in an
  fma whose product is zero by a zero factor while the other factor lies more than 2^173 above
  the addend. In the fit program only reciprocals and the products formed from them (iw, y0, h,
  ax and ay, and the reciprocals of near-zero pivots and amplitudes) reach above 2^47. Reading the
  program found no input that meets one of them with a zero factor and an addend below 2^-47. A
  search on the tile model over 30,894 layers, with widths at zero, the smallest and largest
  normals, infinity, NaN and random words, and cells on the axes and at the edges of the
  coordinate range, met no such fma. It is neither shown nor excluded.
