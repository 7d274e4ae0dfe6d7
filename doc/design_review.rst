Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it:
ordinary traffic, limits, errors and mode changes, and the timing, area and power budgets. Each
row gives the failing case, its severity, the fix now in the specification, and the test or run
that covers it. Rows S1 to S4 come from a second review of the plan, rows C1 to C9 from the
review of the clock distribution that replaced the tree builder's tree at the top in release 1.2,
rows E1 to E11 from the review of the spare cells, the trim of the clock after routing and the
ECO stage of release 1.3, and rows A1 to A6 from the review of the split rule, the first change made
in metal, with its patch, its edit list and the stage's second round (release 1.4). That review had
the requirements, the plan and the change, worked ordinary traffic, a configuration between
clusters, a reset in traffic, malformed configurations and scan shift through the RTL patch and
the edited netlist, and timed the changed paths. Rows D1 to D6 are faults of the derivative
emsplit16's first plan (release 1.5), found before its layout and while its bench was written, and
rows D7 to D11 come from a review of the derivative's plan and copy, which had the requirements,
the plan and the derivative's sources. Rows G1 to G5 are faults of the speed grade
emsplit_grade26's first plan (release 1.6), and rows G6 to G13 come from a review of the grade's
plan section and patches, which had the requirements, the plan and the grade's copy. That review
worked the frame timer and the tokens at 1,664 cycles, every bench run and three faulty copies,
the model's search, the port budgets, the outline, spare and trim arithmetic, the power estimate
and the scan chains, and ran the bench with pauses swept over one token period.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The two-photon sums and the 5 x 5 chain of one iteration cannot overlap, so the planned
       figures gave 33 + 250 + 3 x (250 + 200) = 1,633 cycles a fit against 1,536.
     - serious
     - The serial chains issue at the unit latency of 6 cycles, not at the 8-cycle ceiling.
     - the schedule checker's cycle count (model/fitasm.py); FIGURE fit_cycles of
       tests/fit_tile_tb.sv, run workload
   * - R2
     - During the normal-equation sums 33 values are live before any temporaries, and with the
       one-photon fit overlapped more than 40, against 32 register entries.
     - serious
     - The cell buffer is reused after binning as a 64-entry scratch store with one read path to
       the FMA operands and one write path.
     - the schedule checker's limit of 32 live registers and 64 scratch values; the tile's
       assertion that no entry is overwritten while a scheduled read is pending
   * - R3
     - An FMA with three reads beside an rcp or gauss needs four read ports, and an rcp at t and a
       gauss at t+2 both write at t+6.
     - serious
     - A second-slot operation takes its operand from the FMA bypass or issues beside a two-read
       FMA, and the schedule never puts two results on one write port.
     - the schedule checker; the tile's port-use assertions; the checker's directed rcp and gauss
       pair (model/fitasm.py --self-test)
   * - R4
     - Bin accumulation through the FMA loses energy when neighbouring cells share a bin, because
       the second update reads the sum before the first returns.
     - serious
     - Eight integer bin accumulators with a one-cycle adder, indexed by a float-to-integer bin
       step.
     - tile bench run review (40 cells on one line, all cells in one bin), bit-exact against
       the model
   * - R5
     - fit_cycles measured to rb_req leaves out about 15 cycles of grant, return and the next
       header, so a tile at 1,530 repeats every 1,545 and the backlog grows.
     - serious
     - An output buffer frees the tile at once, and fit_cycles counts from a header to the cycle
       the tile can take the next, at the tile's pins.
     - FIGURE fit_cycles of the tile bench's run workload, with back-to-back jobs, and run held
       (output buffer still full when the next result is ready)
   * - R6
     - Two clusters at the end of one frame and two at the start of the next take 2F + 300 to
       490 cycles, against 3,072.
     - serious
     - Admission by a token count of jobs, refilled by NUM_TILES every frame.
     - FIGURE latency_cycles of tests/emsplit_tb.sv, run workload, with that burst
   * - R7
     - A slot freed at read-out is reused while collect still accumulates its cluster, and the
       new cluster's layers merge into the old word.
     - serious
     - A slot is freed when its result word has been taken.
     - top bench run backpressure (res_ready low while 12 clusters are offered)
   * - R8
     - With a one-cycle reset, collect grants a stale request, a gated idle tile keeps its old
       state, and a reset in mid-packet makes ingress parse a cell beat as a header.
     - serious
     - The reset is stretched and released tiles first, every bus bit is reset, clock-gate
       enables are forced on in reset, and ingress waits for cs_first.
     - top bench run reset; tile bench runs reset, reset_short, reset_return and
       reset_return_short; the four-state reset simulation (make checks-reset-x)
   * - R9
     - A layer with no cells, no energy or a single point gives NaN through 0 x rcp(0), and one
       layer alone makes the axis fit singular.
     - serious
     - Degenerate layers are flagged in integer logic and left out of the axis fit, rcp(0) is
       defined as 0, and the arithmetic saturates and flushes, so no NaN or infinity can arise.
     - tile bench run review; top bench run degenerate
   * - R10
     - The first marker after reset was reported as out of time in 1,535 of 1,536 cases.
     - minor
     - The first marker after reset is not judged.
     - top bench run frame
   * - R11
     - The fall of scan_en before the capture edge was never timed, although the net spans the
       strip.
     - minor
     - scan_en is timed as an input in the shift mode and buffered as a tree.
     - shift-mode timing at both corners
   * - R12
     - The tile area left out the scan flip-flops' share, and the centre channel came out at
       15 um.
     - minor
     - Flip-flops are counted at the scan cell's area, and every channel is at most 10 um.
     - the first synthesis's counts; the floorplan check (scripts/check_floorplan.py)
   * - R13
     - frame_error launched from the centre crosses about 395 um to its pin and leaves little of
       the 416 ps output budget.
     - minor
     - Every port's register sits at its pin, with pipeline stages across the strip.
     - slow-corner timing of every output port
   * - S1
     - collect added layer results in grant order, and an ordinary arbiter grants tiles 2, 3, 9
       for layers 1, 2, 0, so binary32 sums and the result depend on tile assignment.
     - serious
     - Jobs leave in layer order and collect grants in dispatch order from an order queue of
       tile numbers.
     - top bench run order (tiles of falling number behind an axis fit, order-sensitive sums);
       requests never meet in this design (jobs leave at least 33 cycles apart and collect
       answers within 17), so a grant by tile number would also pass, which is listed as a
       weakness of the bench
   * - S2
     - A one-cycle rst_n pulse ends at the port before the piped reset reaches ingress, so a
       packet sent at once is accepted and then erased without notice.
     - serious
     - The specification requires rst_n low for at least RESET_MIN = 8 cycles, longer than the
       pipeline to cs_ready and res_valid, and states that beats around a shorter pulse are lost.
     - top bench run reset (short-pulse and RESET_MIN cases)
   * - S3
     - A cluster header takes its tokens and its payload pauses for 800 cycles, the count refills,
       and two more clusters then put 24 jobs on 16 tiles, giving about 3,150 cycles of latency.
     - serious
     - A refill is limited to NUM_TILES minus the admitted jobs whose data has not arrived.
     - top bench run admission
   * - S4
     - With 12 tiles a count limited to 16 admits two clusters at once, four jobs wait a whole
       fit, and the latency reaches about 3,230 cycles.
     - serious
     - The count is limited to NUM_TILES.
     - the model's latency search for 12, 14 and 16 tiles (Implementation plan, Throughput and
       latency)
   * - C1
     - Equal wire lengths give equal arrivals only with equal capacitance. Routed M6 wires carried
       0.12 to 0.25 fF/um, and one leaf at 0.12 against another at 0.25 fF/um parts the tile pins
       by 51 ps at SS, while nothing trims the distribution after routing.
     - serious
     - The distribution's nets are asked to keep M6 and M7 and one length a level through routing,
       with twice the minimum spacing. The leaf spread is read at SS and FF on the routed
       parasitics and budgeted at 10 ps of the 75 ps. The router kept the layers but not the
       lengths, and the spread came to 14.3 ps at SS, which is listed (the plan, Clock).
     - make clock-report on the routed layout of top-22a, rebuilt by the release run top-23
   * - C2
     - The branches aimed at the tile pin plus the longest clock path of the tile's view, which is
       the latest tile flip-flop. With the top's registers 25 ps either side of it the latest
       register came to 540 ps at 0.15 fF/um and 557 ps at 0.18 fF/um, against 550 ps.
     - serious
     - The branches aim at the tile flip-flops' mean, the midpoint of the view's shortest path
       (scaled from the early to the late derate) and its longest.
     - balance lines of the clock-tree step; make checks-flat (latest register, flat skew)
   * - C3
     - Tuned on the mean of the gated registers, the gate branch leaves the gates with the deepest
       trees 30 ps or more late, and pads can only delay.
     - serious
     - The tree builder runs from the clk port and balances gated against free registers itself.
       The gate branch is set by the median of its gated groups, and gates whose registers come
       early get pads. Moving late gates up the gate branch's tree was tried and collapsed it
       (run record top-22).
     - balance lines of the clock-tree step; make checks-flat
   * - C4
     - BUFx2_ASAP7_75t_R pads scale 0.46 to 0.48 from SS to FF, against about 0.54 for the tile's
       own tree (its views), so a branch of 8 pads comes about 19 ps early at FF.
     - minor
     - The pads are BUFx2_ASAP7_75t_L, which scales 0.53.
     - make clock-line; make clock-report at FF
   * - C5
     - The memories were said to come before their writers, to the cost of their read path. A copy
       one level up still lags the ingress registers by 11 to 27 ps under the memory's 25 fF
       clock pin, and an early memory clock costs the write path, not the read path.
     - minor
     - The memories' lag behind their writers is measured at SS and FF, and the hold buffers on
       their inputs are counted.
     - make clock-report (memory lines); the hold buffers of the release layout
   * - C6
     - The branches are balanced on estimated parasitics, which price the distribution's M6 and M7
       wires as M5, so the tile pins' slew (and with it the view's latency) is read wrongly.
     - minor
     - The estimate's error is common to the tile pins and the branches up to the leaves. The
       balance is checked again at SS and FF on the routed parasitics.
     - make clock-report on the routed layout; make checks-flat
   * - C7
     - The plan said that the top's clock gates stop idle tiles, but every top gate hangs on the
       centre leaf.
     - minor
     - Corrected: the gate that stops an idle tile is inside the tile.
     - none needed (text)
   * - C8
     - The skew figure did not say which arrivals it compares. With the early derate on the
       earliest register it would be 116 ps.
     - minor
     - Flat skew is the spread of the late arrivals (arrival_max) over every flip-flop, as the
       flat timing script reads it. The specification's 100 ps is held to that figure.
     - make checks-flat
   * - C9
     - The plan gave a strip of about 860 x 185 um with half the tiles on each side, port registers
       within 30 ps of the mean, and nodes in the centre column that are in the channel crossings.
     - minor
     - Corrected: about 930 x 186 um with four tile columns west and three east, the
       specification's 52 ps, and nodes on the centre channel's axis.
     - none needed (text)
   * - E1
     - A spare flip-flop joined to the nearest leaf net can land below a clock gate (the register
       file, the cell buffer, the arithmetic pipelines), and then captures only when that gate is on.
       30 um of wire is about 6.6 fF with the pin, not 1 fF.
     - serious
     - It joins a leaf of an ungated branch, and a chain link of the same leaf, since the block is
       full scan. The wire figure is corrected.
     - none needed (text); the change's own sign-off run
   * - E2
     - The spare edits move pins off dont_touch tie nets, and the trim cuts dont_touch nets of the
       distribution, which the database refuses. The plan also said that detailed placement moves
       spares, which are fixed.
     - serious
     - An edit lifts the mark of the objects that it names only and puts it back. The spares are
       fixed on their sites, and the text says so.
     - the ECO stage of runs top-30 (trim buffers on the distribution's nets)
   * - E3
     - The 30 um reach took one 96 ps stage for the whole detour. With two legs, a gate and an x1
       driver it is 111 to 147 ps, and the slack census counted scan inputs: on D inputs alone 5%
       and 17% of the tile's have under 100 and 150 ps.
     - serious
     - The reach is derived from the two-leg detour, 39 + 2.4d to 39 + 3.6d ps, and the D-input
       census (make slack-census-LEVEL): 20 um in the tile (40 units) and 25 um at the top, for
       changes on paths with 140 and 180 ps of slack.
     - make check-spares (18.4 um in the tile, 20.2 um at the top, run top-30)
   * - E4
     - A NAND2 and a NOR2 give an AND of three literals, not four.
     - minor
     - Corrected: NOR2(NAND2(a, b), INV(AND2(c, d))), with the OA21 standing in for a second AND2.
     - none needed (text)
   * - E5
     - A unit every 50 to 60 um along a channel leaves a cell midway 25 to 30 um from it, which
       contradicts 21.1 um.
     - minor
     - The repeaters on the tile scan wires, which fill the channels, are not logic in the count,
       and the units stand 40 to 50 um apart along the channels. Both figures are measured.
     - make check-spares
   * - E6
     - The trim moves leaves against each other and the centre branch against the gate branch. A
       pad of 10 ps at FF takes release 1.2's worst flat hold link (+3.5 ps) to about -7 ps.
     - serious
     - The hold buffers are derived after the trim and the swaps, on the trimmed layout, in two
       rounds, and cover output ports. A miss at a tile's input from the top is not mended by the
       top's list and fails flat timing.
     - make checks-flat (flat hold +8.1 ps at FF in run top-30)
   * - E7
     - The fitted shifts were only checked against the probes that they came from, and the model
       has no term for a cell on a particular leaf.
     - minor
     - The trimmed layout is timed again and must meet the prediction within 2 ps of flat skew and
       of the leaves' spread.
     - make eco-edits (run top-30: within 0.3 ps)
   * - E8
     - A functional change's edits would go into the frozen design's own list, and the plan gave no
       patch, no proof of the patched netlist and no configuration of its own.
     - serious
     - A functional change goes in eco/NAME with its patch, its list and a sign-off configuration
       with the same limits, a [frozen] table and its own targets, on the frozen final layout.
     - the next functional change (not yet made)
   * - E9
     - Routing from what is left of the wires can keep the old stub of a moved pin and short two
       nets, and the stage checked only for opens.
     - serious
     - The stage stops on any routing violation or antenna fault as well as on an open.
     - the ECO stage of runs tile-20 and top-30 (0 violations)
   * - E10
     - The margin of 55 ps is 4.2 ps over the target, not 7, and a swap after the hold buffers
       can take a path under the hold target.
     - serious
     - The text gives the margin as it is. The swaps come before the hold buffers.
     - make eco-edits
   * - E11
     - Two identical runs do not show that a committed list still fits a layout rebuilt from a
       clean checkout, and the list names cells and nets that the flow makes.
     - minor
     - The list carries the checksum of the routed DEF that it was derived from, and the stage
       refuses any other.
     - the release run top-31 (make signoff from a clean checkout)
   * - A1
     - The patch as reviewed changed the RTL alone: the model read only bits 31:0 of the ninth beat
       and no vector set bit 32, so the bench, the gate-level runs and CI ran rule 0 only, and a
       wrong adjacent rule would pass them all.
     - serious
     - The patch carries the model, the generator and the bench: a split section of its own
       vectors with both rules, every pair alone, a rule change in traffic, malformed
       configurations and a reset with the rule at 1.
     - the split run (sign-off bench and gatesim of the change, and CI); make checks-release-bench
       (the split run fails on the released netlist)
   * - A2
     - scripts/spare_patch.py took a net that is 0 on all its random values for a constant. A
       16-input AND in an extension was written as 0 with no warning.
     - minor
     - The script refuses a constant that the new register does not make.
     - python3 tests/spare_patch_faults.py (CI), on that case and on one that it must take
   * - A3
     - Gates were placed beside their load alone: an OR2 went beside the configuration registers,
       new nets ran to 62.7 um and the extension's path to about 136 um of wire, and the new nets'
       lengths were not reported.
     - minor
     - Each gate is placed nearest to the existing nets that it joins and then to the gates and
       registers on its new nets, and every new net's span is reported (at most 53.1 um, the rule's
       QN, and 35.5 um in the extension).
     - make eco-patch; make change-paths (the split bit's setup +208.7 ps at SS, run top-32i)
   * - A4
     - After the change the nearest free OR2, OA21, AO22 and spare flip-flop are 29 to 39 um from
       some logic near collect, over the 25 um reach, and the spare check still passes.
     - minor
     - The check holds the release's reach, since no spare moved, and reports the free spares'
       reach for each kind used. The plan says that a later change near collect takes farther
       spares or is made in the layout.
     - make check-spares-changed
   * - A5
     - The plan sends a spare flip-flop to an ungated leaf, and the change took the leaf below the
       threshold's clock gate. Chain 249 grew to 335 flip-flops and now inverts.
     - minor
     - The plan and the Integration notes give the gated case and chain 249 as it is.
     - make checks-scan on the changed top (chain 249 named, with its length and inversion)
   * - A6
     - The new register is spare_0_0 in the layout and u_config.split_rule_value in the netlist, and
       a proof without the synthesis hints does not pair them (no answer).
     - minor
     - None needed: sign-off's proof pairs all 6,673 registers and passes.
     - sign-off equiv and rtl of the change
   * - D1
     - The derivative's die goals left no room for the outline script's rounding: the exact tile
       outline at a core aspect of 0.92 is 8,804.5 um2 against a first goal of 8,810, and an aspect
       of 0.915 or 0.925 rounds to 8,824 or 8,838 um2, which puts the strip at 198,600 um2.
     - serious
     - The plan derives the rounded outline (tile die 97.632 x 90.18 um, strip 991.01 x 198.18 um),
       and the goals allow one more pair of rows in the tile: 8,860 and 198,700 um2.
     - sign-off's die-area goals on fit_tile16 and emsplit16; make check-floorplan-fit_tile16
   * - D2
     - With four tile columns on each side, the release's distribution makes the centre column a
       ninth leaf 14 um from the root and stops (eight leaves or another power of two are needed).
       Padding such a leaf with buffers alone scales otherwise from SS to FF and leaves it about
       23 ps early at FF.
     - serious
     - The centre column gets a branch of its own from the port stage, four BUFx12f stages on
       442.8 um of wire laid west from the root and back, as many stages and as much wire as a tile
       leaf (Derivative emsplit16, Clock).
     - make clock-report on emsplit16 at SS and FF; flat timing's skew (make checks-emsplit16)
   * - D3
     - At 16 tiles the bench's admission checks go vacuous: NUM_TILES - P is 8, the gap bound
       (16 - NUM_TILES - 1) F / NUM_TILES is -96 cycles, the upper token bound leaves P out, and the
       spread case's second cluster lands on tiles 8 to 15, so a tile that never reports idle goes
       unseen. Release 1.4's bench at 16 tiles passes on a copy whose admission rule leaves P out.
     - serious
     - The derivative's bench rewrites the four checks for 16 tiles (Derivative emsplit16, Bench of
       the derivative).
     - make check-admission-fault (the admission run fails on that copy and passes on the
       derivative); the order run with tiles 3, 8 or 15 never idle fails
   * - D4
     - The derivative reused the names emsplit and fit_tile at other sizes, so a chip with both
       blocks would hold two LEF macros, GDS structures and Liberty cells of each name with
       different outlines and ports.
     - serious
     - The derivative's copy names its modules emsplit16 and fit_tile16, which are also its levels'
       names.
     - make views-derived (the hand-off check on the derivative's views); Integration notes,
       Derivative emsplit16
   * - D5
     - The power estimate counted the memories' Liberty power as top logic and scaled it by 10%,
       161.6 mW against a budget of 161.
     - minor
     - 100.2 + 21.7 + 32 + 5.5 = 159.4 mW; the budget is 161 mW.
     - sign-off's power at TT with the two-a-frame workload on emsplit16, reported by part
   * - D6
     - The first form of the rewritten admission check required the run's fifth cluster at least
       672 cycles after the fourth. On a correct block the two are 654 cycles apart, because P falls
       while the paused payload arrives and the count gains a token before the payload ends.
     - minor
     - The check counts from the cycle in which the paused payload resumes, where T is at most 8,
       and judges the second short cluster: 704 cycles measured against 672.
     - the derivative's admission run (make check-admission-fault)
   * - D7
     - The return-order check does not bite, at 16 tiles or at 14. A collect that grants the
       lowest-numbered requesting tile passes the order, random1 and workload runs, because fits
       take equal time, dispatch starts are at least 33 cycles apart and a return takes about
       9 cycles, so two requests never wait together at collect.
     - minor
     - None in the design. The grant order is checked by the unit bench of dispatch and collect,
       and the Verification document lists the top bench's blindness to it.
     - tests/unit/run_collect.sh (make ci, units); Verification, Known weaknesses
   * - D8
     - The power estimate of the first plan raised the top's cells by 10%, while the cluster rate
       rises by 14.3% (2 against 1.75 a frame), and did not say how the 4 mW of each memory is
       counted.
     - minor
     - The top's cells are scaled by the cluster rate (5.7 mW) and the memories counted as sign-off
       counts them, their Liberty power and 4 mW each: about 159.6 mW against 161.
     - sign-off's power at TT with the two-a-frame workload on emsplit16, reported by part
   * - D9
     - The plan compared the derivative's 442.8 um from the root to a tile pin with 466 um in
       release 1.4, which is the bus reach. The release's distribution has 409.6 um there, so the
       derivative's leaves have 33 um more wire, and the level-1 stage is 141.1 um against 119.3.
     - minor
     - The plan gives both paths from the root and from the port buffer (542.7 against 558.7 um);
       141.1 um is within the clock line's flat region of 120 to 180 um.
     - make clock-report on emsplit16 at SS and FF (leaves within 10 ps)
   * - D10
     - The admission check's bound assumes that P stays at 8 through the pause. It does, because
       the pause falls four beats after the paused cluster's first header and its layer 0 holds 8
       to 12 cells, but a vector set whose layer 0 held 6 cells or fewer would let the count reach
       9 before the resume and make a correct block fail.
     - minor
     - None: the vectors are the release's and fixed. Listed in the Verification document.
     - the derivative's admission run on the release's vectors
   * - D11
     - The order queue of 32 entries is exactly full at 16 tiles (two jobs a tile, one running and
       one in its output buffer), so it has no spare entry.
     - minor
     - None needed: a pop reaches collect one cycle before the same tile can be seen idle again,
       so a 33rd entry cannot occur, and the queue's overflow assertion runs in every top run.
     - every run of the derivative's top bench (the overflow assertion)
   * - G1
     - The grade's first plan took the tile's start at 959 ps (-66 ps) from before its threshold
       swaps but the top's (-22 ps) and flat timing's (-44 ps) from release 1.4's figures after both
       ECO stages, although flat timing's worst path is the tile's own and can be no better than
       the tile.
     - minor
     - On one basis, before the ECO stages: the tile and flat timing near -67 ps and the top near
       -40 ps at 959 ps, with release 1.4's netlists. The grade's own synthesis for 959 ps came out
       far above that start (the routed tile at +4.8 ps).
     - the grade's run record: the tile's, the top's and flat timing's slack on each layout
   * - G2
     - The spare reach was set from the slack at 1,040 ps. A 20 um detour costs 87 to 111 ps, and
       the spare check measures distance only, so it still passes where a change would miss 959 ps.
     - serious
     - The slack census was taken again on the grade's layouts at 959 ps, and the tile's units
       and reach were set from it (Implementation plan, Spares of the grade).
     - make slack-census-LEVEL on the grade's final layouts; the spare check with the grade's reach
   * - G3
     - A timing restructure of the grade could not be proved against release 1.4's netlist,
       because the frame counter and the admission accumulator differ by FRAME.
     - minor
     - A restructured level is proved against the grade's own unchanged copy. No restructure was
       needed; the tile's final netlist is proved against the copy's RTL.
     - make emsplit_grade26-tile-equal; sign-off's equiv and rtl checks on both levels
   * - G4
     - emsplit passes no FRAME to its units, so a copy that set only a top default would wrap the
       frame timer at 1,535, flag every marker in time and admit 8% too fast.
     - serious
     - The grade's patch gives the top FRAME = 1,664 and passes it to frame_timer and ingress.
     - the grade's frame run (in time at 1,664, out of time at 1,536); make check-frame-fault; the
       token bounds in every run
   * - G5
     - The first plan signed off at 960 ps, 0.4 ps longer than the clock (959.6 ps).
     - minor
     - The grade's limits and constraints give 959 ps.
     - sign-off's timing at 959 ps
   * - G6
     - The plan showed the grade's tile closed but not the top at 959 ps, although collect holds
       the same FMA and reciprocal as the tile's worst groups, release 1.4's top had +58.4 ps at
       1,040 ps (-22.6 ps at 959 ps with the same delays), and the top's census put about 40 D
       inputs under the 50.8 ps that the top's spare reach assumes.
     - serious
     - The top's timing, flat timing and SLVT shares are given from the routed and signed-off
       grade top (Timing of the grade, run record top-39). The top keeps its reach where its
       census matches release 1.4's.
     - sign-off of emsplit_grade26 (setup at SS, hold at FF); make checks-emsplit_grade26 (flat
       timing, SLVT share); make slack-census-emsplit_grade26
   * - G7
     - The gates leaf arrives about 45 ps before the tile leaves by design. Counted among the
       distribution's leaves it would miss the limit of 10 ps, and the plan still gave 17 buffers
       and eight leaves.
     - serious
     - The leaf limit holds the eight leaves that feed the tile pins and the centre column. The
       gates leaf is a branch source like the centre leaf's pads, balanced by pads against the
       tile flip-flops' mean, and the plan counts its three buffers apart.
     - make clock-report on the routed top (tile pins within 10 ps at SS and FF); flat timing
       (latest register, skew at SS and FF)
   * - G8
     - The gates leaf is balanced at SS. The 45 ps it lacks is distribution wire, which scales
       by about 0.70 from SS to FF, and the pads that replace it by 0.53, so the gated registers
       come about 7.7 ps earlier against the tile flip-flops at FF than at SS.
     - minor
     - None in the distribution. The trim picks its buffers from both corners' tables, and flat
       timing holds skew and hold at FF.
     - flat timing at FF (skew at most 75 ps, no hold miss); the trim's FF table
   * - G9
     - The port registers may lie 5% of the period from their mean, 47.95 ps at 959 ps, but the
       trim picked for 46 ps and accepts a result 2 ps off its prediction, which allows 48.0 ps.
     - minor
     - The grade's trim keeps them within 44 ps (the same seven buffers as at 46 ps).
     - sign-off's port skew; the trim's verification on the trimmed layout
   * - G10
     - The admission check (the first short cluster at least (16 - NUM_TILES - 1) F / NUM_TILES
       = 118 cycles after the paused payload) is no bound on a correct block: with pauses of
       741 to 860 cycles, 40 of 120 admission runs fail on the grade's RTL, down to 79 cycles.
       The run's pause of 800 cycles passes (168 cycles). Release 1.4's bench has the same flaw
       at 1,536.
     - minor
     - None in the grade's bench, which may differ from release 1.4's only by the frame length.
       The derivative's form, counted from the resume, is the right one, and the Verification
       document lists the weakness.
     - the admission run (pause of 800 cycles); Verification, Known weaknesses
   * - G11
     - make check-frame-fault planted a timer of 1,536 cycles, which every run already fails at
       its first marker (cycle 1,894), so the check did not show that the frame run's closing
       markers see anything.
     - minor
     - A second planted timer takes a marker 1,536 cycles after the last as in time too. It
       passes the frame run without the closing markers and fails with them (cycle 29,591).
     - make check-frame-fault (CI)
   * - G12
     - A marker in the first cycle after reset cannot be sent: the bench counts the block in
       reset until cs_ready is seen, one cycle after the frame timer's release. A directed run
       of the timer shows the RTL right on that marker at 1,664.
     - minor
     - None in the grade's bench (release 1.4's gap). Listed in the Verification document.
     - Verification, Known weaknesses
   * - G13
     - Figures of the plan do not add up from the outline: the sum of the tile columns and
       channels gives a centre column of 126.4 um, not 127.6 um, and the tile pitch of
       114.64 um gives level 2 and level 3 as 114.6 and 57.3 um.
     - minor
     - The plan quotes the outline and distribution scripts' own lines, whose column edges and
       node positions come from the placed tiles (column.tcl) and round to 0.432 um.
     - the floorplan log of the grade's top; make check-floorplan-emsplit_grade26
