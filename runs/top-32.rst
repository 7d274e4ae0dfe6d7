The split rule in metal: top-32a to top-32i
===========================================

These runs made the split rule (Interface, Configuration) as a metal change of release 1.3's final
top, in the second round of the ECO stage (make emsplit_adjacent_split-final). Every run started
from the same final layout, top-31 rebuilt (DEF checksum 87b96f35...), took the same edit list
unless noted, and ran at four threads.

The edit list
-------------

The first cone of the changed netlist gave 14 gates between 11 existing nets and the split bit's
register. Mapped onto the spare kinds it took 13 spares, eight of them AO21, against three AO21
within the 25 um reach of that register. Taking the next state apart on the new register (Plan,
Functional changes) left seven gates for the adjacent rule alone, since with the rule at 0 the next
state is the released one. They mapped onto four AO21, one OA21 and one OR2, and again without AO21
onto one AO22, two OA21 and three OR2, which fit the three units within reach. The first placement
took for each gate the spare nearest the split bit's register and left an OA21 37.3 um from a net
that it joins. Placing each gate on the spare nearest to all the existing nets that it joins
brought the farthest join to 22.0 um (top-32a to top-32h), but the gates that join only new nets
still went beside their load alone, and one OR2 landed beside the configuration registers, with
new nets of up to 62.7 um (review row A3). For top-32i the join gate is placed first, beside the
split bit's register, and each other gate nearest to its existing nets and then to the gates and
registers on its new nets::

   spare patch: 3 register inputs changed, 1 new registers (u_config.split_rule_value$_DFF_P_), 7 gates between 9 existing nets and the changed inputs
   eco-patch: mapped again without AO21x1_ASAP7_75t_R
   spare patch: new net eco_adjacent_split_1 spans 53.1 um over 3 pins
   spare patch: new net eco_adjacent_split_4 spans 35.5 um over 2 pins
   spare patch: 8 spares, 33 edits, farthest join 19.9 um against a reach of 25 um

The stage's connect refused a net that did not exist yet, so a spare's output could not be given a
net. This was the one fault that the change found in the stage's code: connect now makes the net,
and the report names it (eco: new net eco_adjacent_split_1).

Layers
------

.. list-table::
   :header-rows: 1

   * - Run
     - What was tried
     - Result
   * - top-32a
     - the list as it stands
     - 0 violations, 25 nets rerouted; new wire on M1 to M7, cuts V1 to V6
   * - top-32b
     - the stage's routing layers set to M2 to M3 (set_routing_layers)
     - 232,550 violations, and the stage stopped: the router takes every net with wire above its
       top layer as unrouted
   * - top-32c, top-32d
     - a layer range of M2 to M3 on the touched nets, set after the edits and before the
       incremental session
     - the same wire as top-32a on every net but one scan net, which was rerouted whole on M2 and
       M3, so that its M4 to M7 wire went away
   * - top-32e
     - M4 to M7 given no capacity in the global router
     - the same wire as top-32a
   * - top-32f
     - detailed routing with a top layer of M3
     - 232,347 violations
   * - top-32g, top-32h
     - a full global route (which routed the eight new nets, 267 um, on M2 and M3 alone), detailed
       routing without timing, and the touched nets first
     - new wire on M4 to M7 again, more of it with the nets first

The router's incremental mode kept no layer limit on the touched nets, so the list is applied with
the stage's own settings, and M1 to M7 with V1 to V6 are the layers that the change rewires. M8,
M9, V7 and V8 are unchanged and are the [frozen] table's layers. Every cell, fill included, kept
its place, and only the 25 touched nets changed (compared net by net with the released DEF).

Equivalence
-----------

With the copy synthesized on its own, sign-off's equivalence check of the changed top against the
copy's netlist had not ended after 20 minutes, in a proof with 16 outputs undecided at 1,000
conflicts each. The copy's arithmetic came out of synthesis built otherwise than the released
netlist's, which the layout carries. Synthesis now writes its operator choices, and the copy is
synthesized with the released ones (28 of 28 operators followed them). The released netlist came
out byte for byte as before, and the check passed in 52 s::

   PASS  equiv        6 of 6 items passed, 52 s

Timing and checks
-----------------

The stage's extraction gave setup +53.0 ps at SS and hold +7.8 ps at FF before and after the
change, in every run that finished. make change-paths gave the split bit's setup at SS as
+284.8 ps before, +200.5 ps in top-32a and +208.7 ps in top-32i, and every new path over +32 ps of
hold at FF (Plan, Split rule). top-32i rewired the same layers as top-32a. On top-32a the checks
of make checks-changed passed: reset from X on the copy's RTL and netlist, the scan shift through 258 chains with
chain 249 at 335 flip-flops and inverting, the SLVT share, flat timing in both modes at SS and FF
(setup +36.3 ps, hold +8.1 ps, skew 54.0 and 44.0 ps over 6,673 top flip-flops), release 1.3's
bench on the changed RTL and netlist, the floorplan check and the spare check with eight spares
counted apart. Sign-off's frozen check passed with keep ports, base_layers, pins, pin_order,
outline and clock_tree, the new flip-flop's clock pin excepted.

The floorplan check found no chain on a final DEF, because it followed chains through buffers only,
and repair had put inverter pairs (CKINVDCx20 among them) on the top's scan links. It now follows
buffers and inverters and counts a spare flip-flop that a change linked into a chain; on the placed
DEF its result is unchanged.
