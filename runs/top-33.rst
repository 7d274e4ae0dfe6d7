Release runs of 1.4: tile-22, top-33 and top-34
===============================================

make signoff SIGNOFF_ARGS=--record ran from a clean checkout of commit 475a811, with an empty build
folder and the default thread count, and ended with exit 0 after 4,968 s (83 min). It rebuilt the
tile (tile-22), release 1.3's top (top-33) and the changed top (top-34, the copy, its netlist and
the ECO stage's second round), 13 min with the views, ran the sign-off command on the three
configurations, and then the project's scripts on both tops::

   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emsplit: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS emsplit_adjacent_split: 31 passed; not applicable: antenna, faults, record
   floorplan: emsplit passes (0 faults)
   floorplan: 20 chains of 333 to 335 flops
   floorplan: spare flip-flops linked into chains by a change: spare_0_0
   spares emsplit: 8 spares used by a change, counted apart: spare_0_0 spare_16_10 spare_16_6 spare_16_8 spare_40_6 spare_40_8 spare_60_6 spare_60_8
   scan chains: chain 249 (scan_in[249] to scan_out[249]) holds the spare spare_0_0, linked in by a change: 335 flops, inverting
   scan shift: PASS, 258 chains, 64 bits each, 403 edges
   flat func slow: setup WNS 36.3 ps, TNS 0.0 ps; hold WNS 18.3 ps, TNS 0.0 ps
   flat func slow: clock skew 54.0 ps over 6673 top and 80570 tile flops
   flat func fast: setup WNS 275.4 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps
   flat func fast: clock skew 44.0 ps over 6673 top and 80570 tile flops
   release bench: 0 failed
   change's split run on the released netlist: fails, as it must (7 error lines)
   eco stop: 2 passed, 0 failed
   checks of emsplit_adjacent_split: 0 failed

tile-22 and top-33 repeat tile-21 and top-31 byte for byte in their DEFs and netlists. Their GDS
files differ from release 1.3's in the date records alone, which are now zero. top-34 repeats
top-32i, built in the development folder from the same list, byte for byte in its DEF and its GDS,
and top-33's GDS equals the development folder's rebuild of the released top. sign-off's frozen
check of top-34 against top-33's final DEF passed with its keep list and layers, and gave the
goals' figures: 0 cells added, removed, moved and resized, 25 nets rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - fit_tile (tile-22)
     - emsplit (top-33)
     - emsplit_adjacent_split (top-34)
   * - setup slack at SS (ps)
     - +42.6
     - +58.4
     - +58.4
   * - hold slack at FF (ps)
     - +9.3
     - +6.1
     - +6.1
   * - shift setup slack at SS (ps)
     - +5,600
     - +3,686
     - +3,686
   * - static drop (% of the rail)
     - 0.12
     - 1.05
     - 1.05
   * - power at TT, sustained workload (mW)
     - 6.26
     - 146.38, the top's clock 2.18
     - 146.38, the top's clock 2.18
   * - line and branch coverage (%)
     - 99.9 / 99.4
     - 98.3 / 97.4
     - 98.6 / 97.9
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - synthesized cells of the level
     - 29,077
     - 22,918
     - 22,930
   * - flat setup / hold, skew SS / FF (ps)
     - 
     - +36.3 / +8.1, 54.0 / 44.0
     - +36.3 / +8.1, 54.0 / 44.0

The change moved no figure of the block by more than its rounding: the split bit's path, whose
setup fell by 76 ps, is not the worst at any corner, and the clock leaf that gained the flip-flop
moved by a fraction of a picosecond. The coverage of the changed top rose with the split run.

signoff run --release then ran on each configuration in the same checkout, each with its own --out
folder, the three started a minute apart::

   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS emsplit_adjacent_split: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS emsplit: 31 passed; not applicable: frozen, antenna, faults

The fit_tile call took 946 s and the changed top's 3,529 s. The first call on the released top was
killed by the kernel for want of memory after 388 s, with the three calls side by side (the
machine has 47 GB), and was run again alone beside the changed top's, from an emptied folder:
it passed in 3,017 s.

make views then built the hand-off set from the changed top in 63 s and checked it. Its LEF and
Liberty views equal the committed ones byte for byte, and its constraints, read back, give the same
slacks (func at SS: setup +53.03 ps and hold +18.28 ps on the flow's parasitics).

make ci ran in a clean clone of commit 1b43577, whose flow and checks are those of 475a811, and
passed 15 steps with none failing in 1,083 s (18 min), the change's copy and its design and bench
checks among them (143 s, beside the other steps).
