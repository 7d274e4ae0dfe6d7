Releases
========

Release 1.6
-----------

Release 1.6 adds the speed grade emsplit_grade26, release 1.4's block closed at 959 ps for a chip
whose trigger backend runs at 26 times the bunch clock, as two new levels, fit_tile_grade26 and
emsplit_grade26 (the plan, Speed grade emsplit_grade26). It is not recorded yet: the grade's block
was signed off from a clean checkout by make signoff-emsplit_grade26 (run record top-43), but
release 1.6's make signoff of all seven configurations and signoff run --release on each have not
been run. Release 1.4's block and emsplit16 rebuild their routed layouts byte for byte with this
release's scripts (the grade's clock changes are behind settings that they do not set). Release 1.5
stays commit 2c0d20c, release 1.4 commit 475a811, release 1.3 commit 59bd3fc, release 1.2 commit
463b929, release 1.1 commit 3e582c9 and release 1.0 commit 5145cc9.

What changed
~~~~~~~~~~~~

rtl/, model/ and tests/ are release 1.4's. make emsplit_grade26-copy forms the grade's sources from
the split rule's patched copy with the level names, and derivative/emsplit_grade26/rtl.patch gives
the top FRAME = 1,664 and passes it to the frame timer and ingress; bench.patch sets the bench's
frame to 1,664, ends its frame run with markers 1,664 and 1,536 cycles apart, and gives the model's
latency search the frame. The grade has its own functional constraints at 959 ps
(constraints/fit_tile_grade26_func.sdc, emsplit_grade26_func.sdc), and the shift constraints are
the release's. The derived blocks share one set of make rules. The grade's top gives its clock
gates a source of their own and clusters the tree's sinks within 40 um (flow/emsplit_grade26), and
its tile carries 72 spare units within 18 um. The trim's estimate of a tile's latest flip-flop
takes the 5% late derate that the tile views leave out, and the top's ECO lists gain a slew round.
make signoff now signs off one top at a time, with the tile sign-offs and layouts in a lane beside
them, measures the machine's memory, and gives every configuration its verdict or "no verdict"
with the exit status; make signoff-release, signoff-emsplit16 and signoff-emsplit_grade26 sign off
one block. CI adds the grade's design and bench checks, its early sign-off and its frame faults.

What was run
~~~~~~~~~~~~

See run record top-43 for the grade's clean-checkout sign-off and run record top-39 for its
development runs. make ci passed 23 of 23 steps in clean clones of 56326c4 (1,007 s) and of f1c2842 (1,079 s), whose
flow and checks are those of this release's last code commit; the commits after it change
documents only. make
emsplit_adjacent_split-final and make emsplit16-final rebuilt the routed layouts of release 1.4's
top and of emsplit16 with the changed distribution script, equal to the checksums in their edit
lists, and their final DEF and GDS equal release 1.5's. make handoff-emsplit_grade26 built and
checked the grade's hand-off set, and make equiv-cones-LEVEL proved every compare point that
sign-off's rtl check left to random cycles at both grade levels (321 and 55). The seven-configuration
make signoff, the --release runs, make views and make handoff-emsplit16 were not run for this
release yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - emsplit (release 1.4)
     - emsplit_grade26
   * - clock, frame
     - 1,040 ps, 1,536 cycles
     - 959 ps, 1,664 cycles
   * - synthesized cells (tile, top, block)
     - 29,077, 22,930, 430,008
     - 29,740, 23,065, 439,425
   * - placed cells and spares (block)
     - 480,899 and 8,112
     - 503,292 and 13,936
   * - die (tile, block)
     - 8,807 um2, 173,599 um2
     - 8,913.6 um2, 175,577 um2
   * - setup at SS (tile, top, flat)
     - +42.6, +58.4, +36.3 ps
     - +40.4, +61.2, +35.4 ps
   * - hold at FF (tile, top, flat)
     - +9.3, +6.1, +8.1 ps
     - +10.1, +3.3, +8.1 ps
   * - latest register at SS; flat skew at SS / FF
     - 545.6 ps; 54.0 / 44.0 ps
     - 531.9 ps; 45.6 / 52.9 ps
   * - power at TT (block, top's clock)
     - 146.38 mW, 2.18 mW
     - 156.93 mW, 2.43 mW
   * - static drop (tile, top); SLVT (tile, top, block)
     - 0.12%, 1.05%; 11.4%, 7.4%, 11.2%
     - 0.14%, 1.13%; 13.8%, 9.7%, 13.6%
   * - latency in the workload, worst by the model
     - 2,763, 2,901 cycles (3,017 ns)
     - 2,745, 2,893 cycles (2,774 ns)

What is known
~~~~~~~~~~~~~

The review's rows G6 to G13 and the Verification document list the
grade bench's weaknesses (the admission check's bound, a marker in the first cycle after reset).
The flow's balance of the top's branches has the same missing derate as the trim had (about 8 ps
at SS), which the trim after routing corrects; it is left as it is, because changing it would move
release 1.4's and emsplit16's layouts.

Release 1.5
-----------

Release 1.5 of emsplit is commit 2c0d20c. It adds the derivative emsplit16, the block with sixteen
tiles that takes two clusters a frame, as two new levels, fit_tile16 and emsplit16, built from
release 1.4's sources in a copy with the derivative's module names (the plan, Derivative
emsplit16). Release 1.4's block is unchanged and stays the delivered block of emsplit: one make
signoff from a clean checkout rebuilt fit_tile, emsplit and emsplit_adjacent_split byte for byte as
release 1.4's runs did, built the derivative's levels, gave SIGNOFF PASS at all five
configurations and passed every project script on all three tops; signoff run --release then passed
on all five (run record top-36). Release 1.4 stays commit 475a811, release 1.3 commit 59bd3fc,
release 1.2 commit 463b929, release 1.1 commit 3e582c9 and release 1.0 commit 5145cc9.

What changed
~~~~~~~~~~~~

The RTL, model, benches and vectors in rtl/, model/ and tests/ are release 1.4's. The derivative's
sources are formed by make emsplit16-copy (scripts/derive_copy.py) from the split rule's patched
copy, with derivative/emsplit16/rtl.patch (16 tiles) and bench.patch (the 16-tile bench). The top's
layout scripts in flow/emsplit serve both tops: they take the tile's master name from TOP_TILE, the
distribution gives the centre column a matched branch when the tile columns fill the tree, and the
balance follows clock-tree inverters (CKINVDC), which the tree builder used in one of emsplit16's
branches. flow/emsplit16/config.mk includes the release's settings and names the derivative's
levels, and flow/fit_tile16/config.mk is the tile's with a core 0.92 of its width high. None of this
moves a layout of release 1.4's block, which was rebuilt byte for byte (DEF and GDS of all three).
The Makefile knows each top's tile and each level's constraints, a top's layout is redone when its
tile's views change, make signoff runs the release's block and the derivative side by side, and CI
adds the derivative's design and bench checks, its early sign-off and its admission fault.

.. list-table::
   :header-rows: 1

   * - Figure
     - emsplit (release 1.4)
     - emsplit16
   * - tiles, clusters a frame
     - 14, 1.75
     - 16, 2
   * - synthesized cells (tile, top, block)
     - 29,077, 22,918, 429,996
     - 29,077, 23,008, 488,240
   * - placed cells (tile, top, block)
     - 32,031, 32,465, 480,899
     - 32,126, 33,003, 547,019
   * - die (tile, block)
     - 8,807 um2, 173,599 um2
     - 8,804.5 um2, 196,398 um2
   * - setup at SS (tile, top, flat)
     - +42.6, +58.4, +36.3 ps
     - +42.9, +95.6, +33.9 ps
   * - hold at FF (tile, top, flat)
     - +9.3, +6.1, +8.1 ps
     - +11.6, +7.9, +8.4 ps
   * - latest register at SS; flat skew at SS / FF; leaves at SS / FF
     - 545.6 ps; 54.0 / 44.0 ps; 4.7 / 5.0 ps
     - 540.8 ps; 71.5 / 56.3 ps; 5.6 / 5.5 ps
   * - power at TT (block, top's clock)
     - 146.38 mW, 2.18 mW
     - 159.45 mW, 2.04 mW
   * - static drop (tile, top)
     - 0.12%, 1.05%
     - 0.12%, 1.15%
   * - SLVT (tile, top, block)
     - 11.4%, 7.4%, 11.2%
     - 10.4%, 10.8%, 10.5%
   * - scan chains
     - 258, 333 to 339 flip-flops
     - 292, 334 to 339 flip-flops
   * - latency in the workload, worst by the model
     - 2,763, 2,901 cycles
     - 2,433, 2,818 cycles

Also in this release: the Liberty reader of scripts/spare_patch.py lost a dead assignment, the
Verification document lists the compare points that sign-off's rtl check leaves to random cycles at
every level, and make equiv-cones-LEVEL proves them unit by unit on the final netlists, outside CI.
Every unit of all five levels was proved (fit_tile and fit_tile16: u_moments 238 points,
u_seq.u_rcp 59, u_seq.u_gauss 24; emsplit, emsplit_adjacent_split and emsplit16: u_collect.u_rcp 56;
the changed top through its copy's netlist), none undecided. A netlist with one inverter of
u_moments' cone made a buffer failed all three tile units.

What was run
~~~~~~~~~~~~

make signoff SIGNOFF_ARGS=--record ran from a clean checkout of commit 2c0d20c, with an empty build
folder, and ended with exit 0 after 9,464 s (158 min), with release 1.4's block and the derivative
side by side after the two copies. It rebuilt fit_tile, the released top and the changed top byte
for byte as tile-22, top-33 and top-34 (DEF and GDS), built fit_tile16 and emsplit16, gave SIGNOFF
PASS at fit_tile (27 passed), emsplit (30), emsplit_adjacent_split (31), fit_tile16 (27) and
emsplit16 (30), and passed the project's scripts on all three tops, the derivative's admission
fault and its tile's equality with fit_tile's logic included. A second clean build of the
derivative's levels gave the same DEF and GDS. signoff run --release then passed on all five
configurations in the same checkout, each with its own --out, in two lanes so that at most two
top-level runs went at once: emsplit16 (31 passed) in 3,464 s and then emsplit (31 passed) in 4,641 s in one lane, and emsplit_adjacent_split (32 passed) in 4,716 s in the other, beside which fit_tile16 (28 passed) ran in 1,060 s and fit_tile (28 passed) in 893 s once the first top had ended. emsplit16's call started when the derivative's part of make signoff had ended and the release part was still signing off the changed top. make views and make views-derived then built and checked both
hand-off sets, and their LEF and Liberty equal the committed views. make ci passed in a clean
clone of 39a4251, whose flow and checks are those of 2c0d20c with the derivative's cell count
added to make checks-derived (19 passed, 0 failed, 24 min, beside the release run), and again at
ab60f6d, where the derivative's tile settings include the release tile's (19 passed, 0 failed,
14 min). Run record
top-36 gives the figures.

A first release attempt, at commit 0f76e57, stopped in its layouts when the machine's disk filled.
Old builds were deleted, and the release was run again from commit 2c0d20c, which adds only a note
in tools/README.rst.

What is known
~~~~~~~~~~~~~

* The top bench cannot see the return bus's grant order at 16 tiles either (review row D7), and its
  admission check rests on the first layer of the paused cluster holding more than six cells (row
  D10).
* The derivative's clock trim keeps the views' estimate of the latest register 15 ps under the
  release's limit, because flat timing read fit_tile16's latest flip-flop 15 ps later than the
  views did on the first trimmed layout. The trim then picked no buffer. The 15 ps rest on that one
  comparison (run record top-35).
* Run side by side, two top-level sign-off runs brought the machine's used memory to 48,062 MB of
  48,327 MB, with no process killed. A third top-level run beside them would not fit.
* The weaknesses of release 1.4 stand as the Verification document lists them.

Release 1.4
-----------

Release 1.4 of emsplit is commit 475a811. It adds the split rule (Interface, Configuration),
made as a metal change of release 1.3's routed top: the RTL, model, generator and bench change is a
patch in eco/adjacent_split, the logic that differs is built from the top's spare cells by connect
and disconnect edits alone, and the ECO stage runs a second round on release 1.3's final top. The
delivered block is the changed top. One make signoff from a clean checkout of that commit rebuilt
fit_tile, the released top and the changed top to GDS, gave SIGNOFF PASS at all three
configurations, and passed every project script on both tops. signoff run --release then passed on
all three (run record top-33). Release 1.3 stays commit 59bd3fc, release 1.2 commit 463b929,
release 1.1 commit 3e582c9 and release 1.0 commit 5145cc9, and all four still build.

What changed
~~~~~~~~~~~~

The RTL and the edit lists of release 1.3 are as they were. Its scripts changed only where its
database stays as it was: synthesis also writes its operator choices, the ECO stage's connect
makes a net that does not exist yet, and a GDS is copied out of the flow with zero dates. A clean
build lays the released top out byte for byte as top-31 did, with the same netlists, and its GDS
differs from top-31's in the date records alone. The tile, its views and the specification's
limits are unchanged.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - the split rule: bit 32 of the ninth configuration beat selects whether any two layers, or
       only two adjacent layers, that favour two photons split a cluster
     - a layer can favour two photons through noise alone, while a real pair of photons separates
       in consecutive layers
     - the Interface document, Configuration; eco/adjacent_split/change.patch
   * - the change's copy of the sources, its vectors and its netlist, synthesized with the released
       netlist's operator choices, and its own sign-off configuration with a [frozen] table
       (keep ports, base_layers, pins, pin_order, outline, clock_tree; layers M8, M9, V7, V8) and
       goals of no added, removed, moved or resized cell
     - a functional change after release is a script on the frozen database with its own sign-off
     - the plan, Late changes; signoff/emsplit_adjacent_split.toml
   * - scripts/spare_patch.py and make eco-patch, which find the changed registers' logic by
       simulation and build it from free spares within the reach
     - no tool computes a functional patch
     - the plan, Functional changes and Split rule
   * - the ECO stage's connect makes a net that does not exist yet
     - a spare's output had no net to go on, the one fault that the change found in the stage
     - run record top-32
   * - the spare check counts a change's spares apart; the floorplan check follows chains through
       inverters; the scan check names a chain that holds a spare flip-flop; release 1.3's bench
       runs on the changed design (make checks-release-bench); the stage's stop is shown on a
       planted fault (make eco-stop)
     - the checks met a changed layout, and the stage's stop had never fired
     - the Verification document
   * - GDS dates set to zero when a GDS is copied out of the flow
     - the GDS merge writes the time of the run into the library and every cell, so two runs of one
       layout differed in those records alone
     - scripts/gds_dates.py
   * - the committed views are the changed top's, and release 1.3's stay in views/release_1.3 for
       the released top's configuration
     - the delivered block is the changed top, and the view writer shapes three arcs' tables
       otherwise for it, so one set cannot pass both rebuilt checks
     - views/; the Integration notes, Views
   * - design review rows A1 to A6
     - the change was reviewed by working cases through the patch and the edited netlist
     - the Design review

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.3 (top-31)
     - Release 1.4, changed top (top-34)
   * - setup slack at SS: top, flat
     - +58.4, +36.3 ps
     - +58.4 ps, +36.3 ps
   * - hold slack at FF: top, flat
     - +6.1, +8.1 ps
     - +6.1 ps, +8.1 ps
   * - flat skew SS / FF, latest register at SS
     - 54.0 / 44.0 ps, 545.6 ps
     - 54.0 / 44.0 ps, 545.6 ps
   * - block power at TT, the top's clock
     - 146.38 mW, 2.18 mW
     - 146.38 mW, 2.18 mW
   * - static drop at the top
     - 1.05%
     - 1.05%
   * - line and branch coverage of the top
     - 98.3 / 97.4%
     - 98.6 / 97.9%
   * - the split bit's setup at SS
     - +284.8 ps
     - +208.7 ps
   * - top flip-flops on chains, chain 249
     - 6,672; 334, not inverting
     - 6,673; 335, inverting
   * - cells of the top, spares in use
     - 33,297 placed, 0 of 832 spares
     - 33,297 placed, 8 of 832 spares

What was run
~~~~~~~~~~~~

make signoff SIGNOFF_ARGS=--record ran from a clean checkout of commit 475a811, with an empty build
folder, and ended with exit 0 after 4,968 s (83 min). It rebuilt the tile, release 1.3's top and
the changed top with its copy, netlist and ECO round (13 min with the views), gave SIGNOFF PASS
at fit_tile (27 passed), emsplit (30 passed) and emsplit_adjacent_split (31 passed), and passed
the project's scripts on both tops: the floorplan and spare checks, reset from X, scan shift,
SLVT share, flat timing in both modes at SS and FF, release 1.3's bench on the changed RTL and
netlist with the split run failing on the released netlist, and the ECO stage's stop on a planted
fault. signoff run --release then passed on all three configurations in the same checkout, each
with its own --out: fit_tile (28 passed) in 946 s, the changed top (32 passed) in 3,529 s, and the
released top (31 passed) in 3,017 s, in a second call after the kernel had killed the first, run
beside the other two, for want of memory (run record top-33). make views then built and checked
the hand-off set from the changed top in 63 s, and its LEF and Liberty equal the committed views.
make ci passed in a clean clone in 18 min (run record top-33).

Two earlier release attempts were stopped. In the first (commit 7e66f51), make signoff ran two of
the three configurations, because a list in the Makefile was expanded before the change's names
were set. In the second (commit 689b8ea), the released top's rebuilt check failed: the committed
views were those of an earlier edit list's layout, and one set of views could not serve both tops
(see the table above). Both were fixed before commit 475a811.

What is known
~~~~~~~~~~~~~

* The router kept no layer limit for the touched nets in its incremental mode, so the change
  rewired M1 to M7 and V1 to V6. Five attempts (a layer range on the nets, global-route capacity,
  detailed routing without timing or with the nets first, a top routing layer) are in run record
  top-32.
* The split rule's edit list rests on matching by simulation and on a mapping repeated without the
  kinds that are short near the changed register. Its equivalence proof against the copy's
  netlist is what shows it right.
* Near collect the free spares of the kinds that the change used are now up to 39 um from some
  logic, so a later change there needs farther spares or a layout change.
* The sign-off's mutant draw fell outside the new logic; its 14 hand-made mutants are caught by
  the split run.
* The weaknesses of release 1.3 that this release did not touch stand as the Verification
  document lists them.

Release 1.3
-----------

Release 1.3 of emsplit is commit 59bd3fc. One make signoff from a clean checkout of that commit
rebuilt both levels from the RTL to GDS, their ECO stages included, gave SIGNOFF PASS at fit_tile
and at emsplit, and passed every project script, the spare check among them. signoff run --release
then passed at both levels in the same checkout. The release runs are tile-21 and top-31 (runs
table, run record top-31), which rebuilt tile-20 and top-30 byte for byte. Every target that this
release set is met, and signoff/pending is empty. Release 1.2 stays commit 463b929, release 1.1
commit 3e582c9 and release 1.0 commit 5145cc9, and all three still build.

What changed
~~~~~~~~~~~~

The RTL, the interface, the pin sides, the outline, the clock distribution's design, the benches
and the specification's limits are those of release 1.2. The top's synthesized netlist changed
(22,918 cells against 22,856), because synthesis reads the tile's timing views, and so did the
pins' places along their edges.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - spare cells at both levels, units of a tie cell and twelve cells on free sites of the legal
       placement, 40 in each tile and 64 at the top, with make check-spares in make signoff and its
       fault test in CI
     - a change after the base layers are fixed could only be made by a new layout
     - the plan, Spare cells; the Integration notes, Spare cells and metal changes
   * - an ECO stage at each level on the routed database, with an edit list for each level and
       make eco-edits, which derives the lists from the routed layouts
     - the requirements list ECO scripts, and the last violations were to be closed on the routed
       database
     - the plan, Late changes; run record top-24
   * - the top's clock distribution trimmed after routing: a buffer behind each leaf buffer and a
       pad at the head of the centre branch, picked from probe layouts at SS and FF together
     - the router lays the level wires off their tracks, so the leaves parted by 11 to 16 ps, and
       a tile's own latency moves with each tile layout
     - the plan, Clock (Trim after routing)
   * - threshold swaps at SS for a setup margin, at both levels, with flip-flops kept LVT
     - the global-route step's repair gives away every picosecond over zero, which took release
       1.2's top to +48.9 ps
     - run record top-24
   * - hold buffers on the top's ends and output ports under 8 ps in flat timing at FF, after the
       trim and the swaps, in two rounds
     - release 1.2's flat hold miss was one scan link between branches, and a wider margin in the
       flow padded every such link
     - run record top-24
   * - flat timing leaves the spares' open outputs out of its count of drivers without
       parasitics; the floorplan check runs on the placed DEF and follows chains through port
       buffers; cell kinds count spares and ECO buffers apart
     - the checks met cells that were new to them
     - the Verification document
   * - design review rows E1 to E11 of the spares, the trim and the ECO stage
     - the release changed the clock and the flow, and added the spares
     - the Design review

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.2 (tile-13, top-23)
     - Release 1.3 (tile-21, top-31)
   * - setup slack at SS: tile, top, flat
     - +32.9, +48.9, +23.4 ps
     - +42.6, +58.4, +36.3 ps
   * - hold slack at FF: tile, top, flat
     - +10.1, +4.5, +3.5 ps
     - +9.3, +6.1, +8.1 ps
   * - the distribution's leaves apart, SS / FF
     - 14.3 / 14.5 ps
     - 4.7 / 5.0 ps
   * - flat skew, SS / FF
     - 71.1 / 57.9 ps
     - 54.0 / 44.0 ps
   * - latest clock arrival at any register, SS, flat
     - 542.0 ps
     - 545.6 ps (a tile flip-flop)
   * - sign-off's port skew, SS / FF (limit 52 ps)
     - 13.3 / 7.6 ps
     - 14.3 / 11.8 ps
   * - the views' insertion, earliest to latest, SS / FF
     - 368 to 538 / 235 to 351 ps
     - 393 to 552 / 250 to 351 ps
   * - the block's power at TT, sustained workload
     - 146.58 mW
     - 146.38 mW
   * - a tile's power at TT
     - 6.28 mW
     - 6.26 mW
   * - the top's clock power at TT
     - 2.12 mW
     - 2.18 mW
   * - the top's hold buffers and layout-added cells
     - 1,313 and 9,322
     - 1,814 and 9,547
   * - the block's placed cells and their area, spares apart
     - 480,444, 76,393.8 um2
     - 480,899, 76,272.1 um2, and 8,112 spares of 882.5 um2
   * - SLVT share: tile, top, block
     - 12.3%, 9.6%, 12.1%
     - 11.4%, 7.4%, 11.2%

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - make signoff SIGNOFF_ARGS=--record, clean checkout of 59bd3fc, empty build folder (52 min)
     - SIGNOFF PASS at fit_tile (27 checks passed) and at emsplit (30 passed)
   * - the same run's own scripts
     - floorplan checks of both levels, the spare check of both levels, reset from X at both levels
       on RTL and netlist, scan shift through all 258 chains, SLVT share, and flat timing in both
       modes at SS and FF: all pass
   * - signoff run --release on both levels, the same checkout
     - SIGNOFF PASS at fit_tile (28 passed, 8 min) and at emsplit (31 passed, 33 min). The top's
       first call stopped at once with SIGNOFF ERROR, because its folder held files of a stopped
       earlier run; the folder was cleared and the call run again
   * - make ci, clean clone of 59bd3fc (21 min, beside the release run)
     - 13 steps passed, 0 failed
   * - make views and make views-power, in the checkout of the release run
     - the hand-off set written and checked, its LEF and Liberty equal to the committed views; the
       top's own cells at 5.00 mW at TT and 4.40 mW at SS, a tile at 6.30 and 5.54 mW

The spare and ECO runs on the way, failed ones included, are in the run record top-24 and the runs
table. The ECO stage's stop on a routing violation was not seen to fire, because no run left one.

What was not run: a timing or power analysis of the memories beyond their typical-only views (the
figures that rest on them are estimates), any check of the block inside a chip, and a functional
change through the spares.

What is known
~~~~~~~~~~~~~

signoff/pending is empty. The weaknesses that the review of the plan and the runs found are listed
in the Verification document (Known weaknesses): the spare check does not measure the distance from
a spare flip-flop to an ungated leaf, the top's hold list does not mend a tile's input pin, and the
clock trim rests on a fitted model that is checked on the trimmed layout. An edit list applies only
to the routed layout it was derived from, so any change that moves a routed layout needs make
eco-edits before make signoff passes again.

Release 1.2
-----------

Release 1.2 of emsplit is commit 463b929. One make signoff from a clean checkout of that commit
rebuilt both levels from the RTL to GDS, gave SIGNOFF PASS at fit_tile and at emsplit, and passed
every project script. signoff run --release then passed at both levels in the same checkout. The
release runs are tile-13 and top-23 (runs table, run record top-23). tile-13 is tile-10 of release
1.0 byte for byte, and top-23 is top-22a byte for byte. Two of the targets that this release set
for itself are missed and stand in signoff/pending (What is known). Release 1.1 stays commit
3e582c9 and release 1.0 commit 5145cc9, and both still build.

What changed
~~~~~~~~~~~~

The RTL, the tile, the interface, the pin sides and the specification's limits are those of
release 1.1, and so are the benches' locked files.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - the top's clock is a binary distribution of 17 BUFx12f SLVT buffers from the clk pin to
       eight leaves on the centre channel's axis, every leaf behind five buffers and the same wire
       lengths, kept from every repair
     - the tree builder's tree reached the tile pins at 316 to 363 ps at SS and clocked every top
       register at about 645 ps, and the latest at 718.9 ps
     - the plan, Clock; run record top-22
   * - the top's registers hang on the leaves by place, through branches of BUFx2 pads set after
       the tree to the tile flip-flops' mean, with pads ahead of clock gates whose registers come
       early; the memory clocks are in place before the balance
     - a branch of pads scales from SS to FF as the tile's own tree does, so the balance set at SS
       holds at FF
     - the plan, Clock
   * - the trunk of top-10b and its setting are removed
     - the distribution replaces it; the trunk's branches balanced at SS only
     - the plan, Clock
   * - the design review's clock rows C1 to C9
     - the clock plan changed the architecture
     - the Design review
   * - tile bench run cancel, from the seven layers of the fma search that meet mutant 99's
       condition
     - mutant 99 survived, though a layer that shows it was known
     - the Verification document, Tile bench

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.1 (tile-12, top-21)
     - Release 1.2 (tile-13, top-23)
   * - latest clock arrival at any register, SS, flat
     - 718.9 ps (a top register)
     - 542.0 ps (a gated register of collect)
   * - arrival at the farthest tile flip-flop, SS / FF, flat
     - 700.3 / 399.6 ps
     - 541.6 / 346.2 ps
   * - tile clock pins, SS
     - 316 to 363 ps
     - 207.6 to 221.8 ps
   * - flat skew, SS / FF
     - 85.4 / 51.4 ps
     - 71.1 / 57.9 ps
   * - sign-off's port skew, SS / FF (limit 52 ps)
     - 21.7 ps at SS
     - 13.3 / 7.6 ps
   * - the views' insertion, earliest to latest, SS
     - 515 to 705 ps (191)
     - 368 to 538 ps (170)
   * - the views' insertion, earliest to latest, FF
     - 297 to 391 ps (94)
     - 235 to 351 ps (116)
   * - the top's clock power at TT
     - 2.26 mW
     - 2.12 mW
   * - the block's power at TT, sustained workload
     - 146.72 mW
     - 146.58 mW
   * - setup slack at SS: tile, top, flat
     - +32.9, +55.8, +23.4 ps
     - +32.9, +48.9, +23.4 ps
   * - hold slack at FF: tile, top, flat
     - +10.1, +8.2, +10.2 ps
     - +10.1, +4.5, +3.5 ps
   * - the top's hold buffers and layout-added cells
     - 2,007 and 9,911
     - 1,313 and 9,322
   * - the block's placed cells and their area
     - 481,033, 76,418.2 um2
     - 480,444, 76,393.8 um2
   * - the tile's mutants caught, all / control
     - 27 of 30 / 16 of 20, 99 a survivor
     - 27 of 30 / 16 of 20, 99 caught (95 back in the draw as a survivor)

The views' spread is from the earliest register, a memory, to the latest falling edge. The
memories are clocked 73 to 107 ps before their writers at SS, which widens the spread at FF.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - make signoff SIGNOFF_ARGS=--record, clean checkout of 463b929, empty build folder (60 min)
     - SIGNOFF PASS at fit_tile (27 checks passed) and at emsplit (30 passed)
   * - the same run's own scripts
     - floorplan checks of both levels, reset from X at both levels on RTL and netlist, scan shift
       through all 258 chains, SLVT share, and flat timing in both modes at SS and FF: all pass
   * - signoff run --release on both levels, the same checkout
     - SIGNOFF PASS at fit_tile (28 passed, 9 min) and at emsplit (31 passed, 30 min)
   * - make ci, clean clone of 463b929 (19 min, beside the release run)
     - 12 steps passed, 0 failed
   * - make views and make views-power, in the checkout of the release run
     - the hand-off set written and checked, its LEF and Liberty equal to the committed views; the
       top's own cells at 5.00 mW at TT and 4.50 mW at SS, a tile at 6.32 and 5.57 mW

The clock runs on the way, failed ones included, are in the run record top-22 and the runs table.

What was not run: a timing or power analysis of the memories beyond their typical-only views (the
figures that rest on them are estimates), any check of the block inside a chip, and a trim of the
distribution's leaves on the routed layout.

What is known
~~~~~~~~~~~~~

signoff/pending holds two rows, both project keys that sign-off does not judge.

* The top's setup slack at SS is +48.9 ps against this release's target of +50.8 ps (release 1.1's
  +55.8 less 5), on collect's reciprocal logic between two registers below one clock gate. A
  higher setup margin in the top's repair was not tried, because the block's power is only
  0.14 mW under its target.
* Hold flat at FF is +3.5 ps against +5.2 ps, on a scan link between the gate branch and the centre
  branch of the top's clock. Hold margins of 17 and 20 ps and two router settings met it, but each
  took the top over 2,007 hold buffers, and the routed ones took flat skew to 76.5 to 82.3 ps
  (run record top-22).
* The distribution's leaves part by 14.3 ps at SS, over the plan's 10 ps for them, because the
  router lays the west level-1 wire off the channel's axis (the plan, Clock).
* Release 1.1's other known limits stand, except the insertion over budget, which is closed, and
  mutant 99, which is caught.

Release 1.1
-----------

Release 1.1 of emsplit is commit 3e582c9. One make signoff from a clean checkout of that commit
rebuilt both levels from the RTL to GDS, gave SIGNOFF PASS at fit_tile and at emsplit, and passed
every project script. signoff run --release then passed at both levels in the same checkout. The
release runs are tile-12 and top-21 (runs table). tile-12 is tile-10 of release 1.0 byte for byte,
and top-21 is top-20 byte for byte. Release 1.0 stays commit 5145cc9.

What changed
~~~~~~~~~~~~

The RTL, the tile and the interface are those of release 1.0. The top's layout changed where the
run record top-13-repair found the causes of its added cells.

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Where
   * - the router's crosstalk cures are off at the top
     - they sharpened every edge into or over a tile to about 71 ps, which no check asks for, and
       made 17,260 of the 17,529 buffers that top-13's global-route repair kept
     - tools, Layout settings
   * - the tile scan wires carry planned repeaters, one at every channel between tile columns,
       kept from repair, with the scan ports of each tile row on its part of the west edge
     - the estimate of placement prices M6 at over twice its resistance; sign-off's M6 needs a
       repeater every 140 um at most for the 320 ps slew limit
     - the plan, Scan wires
   * - each port keeps its own net, and a repeater stands in the channel beside each tile scan pin
     - a moved port left its name on the tile's net, which the written netlist joined to the port;
       the tile's own weak scan output now drives 10 um to 30 um outside the tile at most tiles
     - run record top-20
   * - output ports are repaired for hold 25 ps beyond the budget and inputs at the budget, and hold
       repair pads only the ends that miss its 15 ps margin
     - the 35 ps given to every port and the padding of ends that already met the margin made most
       of top-13's hold buffers
     - the plan, Port hold margin of the top
   * - each memory clock is driven from one level above its leaf
     - the memory was clocked 83 ps after the registers that write it, against its 50 ps of hold
     - the plan, Clock

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.0 (tile-10, top-13)
     - Release 1.1 (tile-12, top-21)
   * - the top's cells beyond its synthesized netlist
     - 30,273
     - 9,911
   * - the top's placed cells
     - 53,129
     - 32,767
   * - repair buffers on the tile scan wires
     - 11,642
     - 2,645 planned repeaters and 194 repair buffers
   * - the top's hold buffers
     - 3,075
     - 2,007
   * - the block's placed cells and their area
     - 501,395, 78,186.9 um2
     - 481,033, 76,418.2 um2
   * - the block's power at TT, sustained workload
     - 146.91 mW
     - 146.72 mW
   * - the top's own power at TT (clock, flip-flops, combinational)
     - 5.26 mW (2.27, 2.51, 0.48)
     - 5.07 mW (2.26, 2.51, 0.29)
   * - setup slack at SS: tile, top, flat
     - +32.9, +47.5, +23.4 ps
     - +32.9, +55.8, +23.4 ps
   * - hold slack at FF: tile, top, flat
     - +10.1, +10.2, +10.2 ps
     - +10.1, +8.2, +10.2 ps
   * - flat skew at SS and FF
     - 69.9 and 52.8 ps
     - 85.4 and 51.4 ps
   * - port registers from their mean arrival (sign-off's port skew)
     - 37.5 ps
     - 21.7 ps
   * - static drop, top
     - 1.05%
     - 1.05%
   * - the top's wire length
     - 786,123 um
     - 713,908 um

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - make signoff SIGNOFF_ARGS=--record, clean checkout of 3e582c9, empty build folder (44 min)
     - SIGNOFF PASS at fit_tile (27 checks passed) and at emsplit (30 passed)
   * - the same run's own scripts
     - floorplan checks of both levels, reset from X at both levels on RTL and netlist, scan shift
       through all 258 chains, SLVT share, and flat timing in both modes at SS and FF: all pass
   * - signoff run --release on both levels, the same checkout
     - SIGNOFF PASS at fit_tile (28 passed, 8 min) and at emsplit (31 passed, 29 min)
   * - make ci, clean clone of 3e582c9 (13 min)
     - 12 steps passed, 0 failed
   * - make views and make views-power, in the checkout of the release run
     - the hand-off set written and checked, its LEF and Liberty equal to the committed views; the
       top's own cells at 5.20 mW at TT and 4.60 mW at SS, a tile at 6.32 and 5.57 mW

Earlier runs on the way, failed ones included, are in the runs table and the run records
top-13-repair and top-20. A release run of top-17's layout failed sign-off's structure,
equivalence, power and drop checks on the scan outputs' names, and one of top-18's passed with the
block at 147.52 mW, over release 1.0's power.

What was not run: a timing or power analysis of the memories beyond their typical-only views (the
figures that rest on them are estimates), any check of the block inside a chip, and a timing of
the repeater chains that the plan lists as candidates without their repeaters.

What is known
~~~~~~~~~~~~~

signoff/pending is empty. Release 1.0's known limits stand, with these figures moved.

* The clock reaches the farthest tile flip-flop at 700 ps at SS, over the plan's insertion budget of
  about 550 ps. Flat skew is 85.4 ps at SS against 100 ps.
* The block has 481,033 placed cells against the specification's estimate of about 431,000, which
  the synthesized netlists meet (429,934). The top's other repair buffers come mostly from
  timing-driven placement's repair on the placement estimate, and the plan lists the chains whose
  slews stay far under the limit (Repeater chains).
* The block's power is 0.19 mW, 0.13%, under release 1.0's.
* The fma mutant 99's condition is met by seven operations of a random search of 240,000 layers,
  and no bench carries such a layer to the tile's pins. The benches of release 1.0 are kept
  unchanged in this release, so 99 stays a survivor (the Verification document, Known weaknesses).

Release 1.0
-----------

Release 1.0 of emsplit is commit 5145cc9. One make signoff from a clean checkout of that commit
rebuilt both levels from the RTL to GDS, gave SIGNOFF PASS at fit_tile and at emsplit, and passed
every project script. signoff run --release then passed at both levels in the same checkout. The
release runs are tile-10 and top-13 (runs table, and the run record Release runs).

Hand-off
~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~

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
