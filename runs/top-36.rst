Release runs of 1.5: tile-24, top-36, top-37, tile-25 and top-38
=================================================================

make signoff SIGNOFF_ARGS=--record ran from a clean checkout of commit 2c0d20c, with an empty build
folder and the default thread count. It made the change's copy and the derivative's copy, then
ran release 1.4's block and the derivative side by side, each in its own make call and log, and
ended with exit 0 after 9,464 s (158 min)::

   SIGNOFF PASS fit_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emsplit: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS emsplit_adjacent_split: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS fit_tile16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS emsplit16: 30 passed; not applicable: frozen, antenna, faults, record
   checks of emsplit_adjacent_split: 0 failed
   eco stop: 2 passed, 0 failed
   checks of emsplit16: 0 failed
   make signoff: 9422 s after the copies, 0 of 2 parts failed

The release part rebuilt fit_tile (tile-24), the released top (top-36) and the changed top
(top-37), and the derivative's part built fit_tile16 (tile-25) and emsplit16 (top-38). The layouts
took about 12 minutes. Each part then signed off its configurations one after another, so that at
most two top-level sign-off runs went at once, and ran the project's scripts: the floorplan and
spare checks, reset from X, scan shift, SLVT share and flat timing on every top, release 1.3's
bench and the ECO stage's stop for the changed top, and for the derivative its tile's netlist
against fit_tile's (equal but for the name, and proved against fit_tile's RTL) and its admission
run without P, which fails as it must.

Byte for byte
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Final DEF and GDS
   * - tile-24
     - fit_tile
     - equal to tile-22's
   * - top-36
     - emsplit
     - equal to top-33's
   * - top-37
     - emsplit_adjacent_split
     - equal to top-34's
   * - tile-25
     - fit_tile16
     - equal to tile-23's and to a second clean build's
   * - top-38
     - emsplit16
     - equal to top-35e's and to a second clean build's

The second clean build made only the derivative's copies and layouts, in another checkout of the
same commit beside the release run (529 s). The sign-off figures of the three configurations of
release 1.4's block are those of release 1.4, and --record left their rows in runs/signoff.csv as
they were.

Flat timing
-----------

::

   flat func slow: setup WNS 33.9 ps, TNS 0.0 ps; hold WNS 21.9 ps, TNS 0.0 ps
   flat func slow: clock skew 71.5 ps over 6694 top and 92080 tile flops (earliest 469.2 ps at u_tile[14].u_fit/u_rx.data_q[60]$_DFF_P_/CLK, latest 540.8 ps at u_tile[10].u_fit/u_cells.gen_entry[19].value[3]$_DFF_P_/CLK)
   flat func fast: setup WNS 266.5 ps, TNS 0.0 ps; hold WNS 8.4 ps, TNS 0.0 ps
   flat func fast: clock skew 56.3 ps over 6694 top and 92080 tile flops

Release 1.4's changed top gave 36.3 ps and 8.1 ps, 54.0 and 44.0 ps of skew, as in release 1.4.

Release calls
-------------

signoff run --release then passed on all five configurations in the same checkout, each with its
own --out. emsplit16's call started once the derivative's part of make signoff had ended, while
the release part still signed off the changed top, and the others after make signoff::

   SIGNOFF PASS emsplit16: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS emsplit: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS emsplit_adjacent_split: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fit_tile16: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fit_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Started
     - Wall time
   * - emsplit16
     - 14:47
     - 3,464 s
   * - emsplit_adjacent_split
     - 15:39
     - 4,716 s
   * - emsplit
     - 15:45
     - 4,641 s
   * - fit_tile16
     - 16:34
     - 1,060 s
   * - fit_tile
     - 16:52
     - 893 s

At most two top-level calls went at once; the tiles' calls ran beside the last two.

make views then built and checked emsplit's hand-off set in 45 s, and make views-derived the
derivative's in 31 s. The LEF and Liberty of both equal the committed views (views/ and
views/emsplit16).

Memory and disk
---------------

A first release attempt, at commit 0f76e57, stopped 551 s into make signoff, in the layouts, when
the disk filled: earlier builds of this machine's work folder had left 119 GB of a 252 GB disk in
use, and a release run with CI beside it needs about 45 GB more. make signoff failed, the release
calls after it failed at once, and the attempt was dropped. Old builds were deleted and the release
was run again from the next commit, which differs from 0f76e57 in tools/README.rst alone.

With the two top-level sign-off runs side by side (emsplit's and emsplit16's, and a cell count of
the development build beside them), used memory reached 48,062 MB of the machine's 48,327 MB, and
no process was killed. A CI run in another clone had ended 13 minutes before. A third top-level run beside them would not have
fitted, as in release 1.4, so make signoff runs at most two tops at once and the release calls went
in two lanes.

Not run here: the cone proofs (make equiv-cones-LEVEL) ran on the development build, whose final
netlists are the same files.
