Runs 24 to 30: spare cells and the ECO stage
============================================

Release 1.2 left three items open at the top: setup at SS (+48.9 ps against +50.8), flat hold at FF
(+3.5 ps against +5.2) and the distribution's leaves, 14.3 ps apart at SS and 14.5 ps at FF against
10. These runs add spare cells to both levels (flow/spares.tcl) and an ECO stage on the routed
database (flow/eco.tcl), and close the three items with it. Runs tile-14 to tile-17 and top-24 to
top-27 placed the spares in ways that were given up. tile-18 and top-28 settled the placement of
the spares and the ECO stage, and a review of the plan then changed the spares' reach and the
stage (tile-19, tile-20, top-29 and top-30, the layout of release 1.3). Figures are sign-off's where
the text says so, and the router's otherwise.

Where the spares go
-------------------

The first three pairs put the spares in after global placement, as the units' points came from
the cells' places there.

* tile-14, top-24: every unit's cells at its point, legalized by detailed placement. make
  check-spares failed the top: repair buffers at the die's north-west corner were 94 um from the
  nearest spare. Repair's buffers sit on wires, not in logic that a metal change rewires, so the
  check was changed to measure from the synthesized cells, the clock gates and logic that repair
  rebuilt. The top then failed at 49.2 um, because the units placed in the 4 um margin west of the
  tiles were legalized 30 um along it: its rows there are 14 sites long.
* tile-15, top-25: each unit in one column, moved off the macros. The tile failed at 35.8 um, one
  unit having been legalized 29 um from its point.
* tile-16, top-26: every spare fixed on the free site nearest its point before legalisation. The top
  passed (21.0 um) and the tile failed at 30.3 um at its south-east corner.
* tile-17, top-27: 16 units in the tile, which passed at 27.4 um.

Each of these runs also drew the tile's layout anew, since detailed placement moved the logic
around the spares, and the tile's figures moved far more than the spares could explain. tile-17's
tree builder put in 566 clock buffers against release 1.2's 480, and the tile took 6.42 mW at sign-off
against 6.28, which 14 tiles turn into 2 mW over the block's target. Its setup at SS was +26.4 ps
(target +27.9), and its clock latency came out up to 40 ps lower than in release 1.2, which left
the top's gate branch, whose own tree allows no earlier arrival, 90 ps after the tiles' first
flip-flops (estimated flat skew 91.7 ps at SS in top-27).

tile-18 and top-28 put the spares in after detailed placement, on free sites only, so that no
placed cell moves (make's place stage, POST_DETAIL_PLACE_TCL). The tile's placement is that of
release 1.2, its tree builder made the same 480 buffers, and sign-off gave setup +35.6
ps, hold +9.8 ps and 6.23 mW (full run, before --record). make check-spares passes both levels:

::

   spares fit_tile: 16 units, 208 of 33351 standard cells (0.62%), 22.6 of 5128.3 um2 (0.441%, SPARE_AREA_SHARE 2%)
   spares fit_tile: farthest of 29049 logic cells: _50501_ at (2.6, 82.8), 28.1 um from the nearest OR2x2_ASAP7_75t_R (SPARE_REACH 30 um)
   spares emsplit: 64 units, 832 of 47675 standard cells (1.75%), 90.5 of 5687.5 um2 (1.591%, SPARE_AREA_SHARE 2%)
   spares emsplit: farthest of 22921 logic cells: _25308_ at (498.0, 121.1), 21.1 um from the nearest AO22x1_ASAP7_75t_R (SPARE_REACH 30 um)

tests/spare_faults.py runs the check on the tile's placed DEF and on four doctored copies (a spare
removed, one kind moved to a corner, the area share lowered below the measured one, a spare's
output put on a net), and each copy fails for its own reason. Flat timing first failed on top-27
with 3,716 drivers without parasitics, 3,456 of them the spares' open outputs. The check now
leaves spare outputs out of the count and still fails on any other driver without parasitics.

The top's setup at SS
---------------------

Release 1.2's worst path (u_collect.u_rcp.s1_a[24] to s2_slope_drop[14]) was compared stage by
stage with release 1.1's layout, on the flow's parasitics and on sign-off's extraction, which
reproduces both releases' figures exactly.

.. list-table::
   :header-rows: 1

   * - Setup slack at SS, sign-off's extraction
     - release 1.1
     - release 1.2
   * - s1_a[24] to s2_slope_drop[14], release 1.2's worst
     - +109.0
     - +48.9
   * - s1_a[17] to s2_slope_drop[1], release 1.1's worst
     - +55.8
     - +82.7

The slack did not go to the clock: both registers are below the same clock gate, so the earlier
gate branch of release 1.2 is common to launch and capture and nets +2.3 ps on the path. Nor did it
go to placement, which was identical up to the tree stage. It went to the cells (+67.4 ps of data
path). The global-route step's repair, whose setup margin is 0, sized cells on paths that met and
turned four cells of the path (an FAx1, AO331x1, AO32x1 and OA331x1) from SLVT to LVT (26 ps), and
left a 49-load net unsplit that release 1.1 had split (35 ps). Release 1.1's worst path gained 27
ps by the same step in reverse. The margin that this step leaves above zero is not chosen, so it
is set afterwards, on the routed layout: threshold swaps where setup repair finds them at SS for a
55 ps margin, with flip-flops kept LVT. One swap (_39494_ to FAx1_ASAP7_75t_SL) took release 1.2's
layout to +53.9 ps in sign-off's timer on its extraction, and cost 5.9 nW at TT.

On top-28 the worst paths were in collect's FMA and reciprocal, at +35.1 ps in the router's timer,
which reads collect's paths up to 7 ps below sign-off's because one OA33x2 arc is slower in it. Six
swaps (four FAx1, an AO222x2 and an OAI21x1) took them to +56.8 ps there, and sign-off gave +64.0
ps.

Flat hold at FF
---------------

Release 1.2's miss was a scan link between the gate branch and the centre branch. A wider hold
margin in the top's repair padded every link between branches (run record top-22), so only the
ends under the target are mended, after the clock trim that moves the branches. Flat timing at FF
on the trimmed layout found seven of the top's ends under 8 ps in either mode, at +4.4 to +8.0 ps:
five dispatch registers whose data come from the centre branch, now 19 ps later, and two scan
links. Each got a BUFx2_ASAP7_75t_R in front of it, and flat hold at FF came to +6.5 ps.

The leaves' spread
------------------

The router lays the distribution's level wires off their tracks where the channel is crowded, as
release 1.2 found. On top-28 the leaves came out 16.2 ps apart at SS and 16.1 ps at FF, and the
east leaves were early. A trim by the distribution's own buffers was tried first on release 1.2's
layout: threshold swaps alone reached 11.5 ps at SS and 12.2 ps at FF, because a swap's delay
shrinks at FF while the spread, from wire, does not. Drive changes reached 8.0 and 7.6 ps but moved
shared level buffers above the centre leaf and changed their footprints.

The trim in use puts a buffer behind each leaf buffer and picks its cell from measured arrivals
(plan, Trim after routing). The trials on top-27 and top-28 found three faults of the stage itself:

* Destroying the wires of a touched leaf net rerouted its whole 60 um and raised the tile pins'
  slew from 49 to 66 to 79 ps at SS. The stage now routes touched nets from what is left of their
  wires, and checks the wiring for opens afterwards.
* Setting the distribution's layers on every distribution net made the router take up the
  untouched ones too, and moved leaves that had no buffer by 26 to 35 ps. Only rerouted nets get
  the setting now.
* Without those settings in make's stage the leaf nets were rerouted lower, and the FF spread came
  to 10.3 ps against 7.4 in the trial. make now passes them.

On top-28 six probe layouts fitted the shifts within 1.3 ps, and the pick predicted the outcome to
0.1 ps:

::

   clock trim SS: flat skew 77.9 to 56.9 ps, leaves 16.2 to 3.5 ps apart, latest 541.5 to 541.5 ps, tile pin slew up to 37.3 ps, port registers 32.8 to 19.3 ps from their mean
   clock trim FF: flat skew 49.6 to 38.0 ps, leaves 16.1 to 7.4 ps apart, latest 343.4 to 343.4 ps, tile pin slew up to 29.2 ps, port registers 19.8 to 21.5 ps from their mean
   clock SS: tile pins 228.9 to 232.4 ps (spread 3.5), slew 29.7 to 35.4 ps, 14 tiles
   clock FF: tile pins 168.6 to 175.9 ps (spread 7.4), slew 25.0 to 30.2 ps, 14 tiles

The pad at the head of the centre branch moves its registers 19.6 ps later at SS and 10.7 ps at FF,
which brings its earliest registers and the port registers in, and costs the hold margin on paths
into the centre branch, which the seven hold buffers above mend.

After the review
----------------

The review of the plan (the Design review, rows E1 to E11) found the 30 um reach too long: the
detour has two legs and a gate, 39 + 2.4d to 39 + 3.6d ps, and the slack census had counted scan
inputs. The reach became 20 um in the tile, with 40 units, and 25 um at the top. With 40 units on
free sites, 520 fixed cells where tile-18 had 208, the tile's setup at SS fell to +14.0 ps in the
router's timer (tile-19), against +28.6 ps. The tile got its own ECO list: 60
threshold swaps to a 36 ps margin and one hold buffer, which gave +36.3 ps and +9.6 ps (tile-20) and
+42.6 ps and +9.3 ps at sign-off.

The tile's ECO stage changed its views, and with them the top's synthesis, so the top was laid
out again and its list derived again. The first list (top-29) left flat hold at FF at -5.7 ps, on
the output ports res_data, which the hold step did not look at, since it took register inputs only. Output ports
were added to the hold step, the swaps were put before it, and a second round of hold buffers
followed the first, because a buffer at one RAM pin moved the arrival at the other RAM pins of
the same net. top-30's list has seven leaf buffers and the pad, 59 swaps and hold buffers on 100
ends, and flat hold at FF came to +8.1 ps. The review also had the stage lift dont_touch only on
what an edit names, stop on routing violations, check the trim against its prediction and refuse
a routed layout whose checksum differs from the list's. Shown on a doctored list, the stage
stops:

::

   eco: flow/emsplit/eco.edits was derived from a routed layout 04fd6916..., and this one is 4fd69160...

Before and after
----------------

top-30's routed layout before its ECO stage is read by make clock-report and by the ECO stage's own
timing; the last column is sign-off's and flat timing's on release run top-31, which repeats top-30.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - top-30 before the ECO stage
     - release 1.3
   * - the top's setup at SS (ps)
     - +48.9
     - +41.3 (router's timer)
     - +58.4
   * - the top's hold at FF (ps)
     - +4.5
     - +10.7 (router's timer)
     - +6.1
   * - flat hold at FF (ps)
     - +3.5
     -
     - +8.1
   * - leaves apart at SS / FF (ps)
     - 14.3 / 14.5
     - 11.0 / 9.8
     - 4.7 / 5.0
   * - flat skew at SS / FF (ps)
     - 71.1 / 57.9
     - 59.5 / 44.5 (estimated)
     - 54.0 / 44.0
   * - latest register at SS (ps)
     - 542.0
     - 531.9 (estimated)
     - 545.6
   * - block power at TT (mW)
     - 146.58
     -
     - 146.38
   * - the top's clock power (mW)
     - 2.12
     -
     - 2.18

The estimate of make clock-report takes the tile flip-flops from the tile view's shortest and
longest clock paths, and flat timing reads every flip-flop, so the two differ by up to 14 ps.

On top-28 the ECO stage added 15 cells, resized 6 and rerouted 30 nets in 34 s, with no routing
violation and no wiring fault. Run twice, it gave the same DEF. Its GDS was not the same byte for
byte, which was not looked into further. make eco-edits derived the whole list again from
top-28's routed layout in 9 minutes and gave the committed one line for line.

Not checked here: the stage's stop on a routing violation was not seen to fire, since no run left
one. Sign-off's full run on top-30's layout is the release run top-31.
