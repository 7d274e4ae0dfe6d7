Top runs 4 to 6: scan_en, and tiles placed by bus group
=======================================================

Runs top-04 and top-05 were trials with scan_en left free in the flow (the fix for the tile's
sign-off, run tile-07) and a tenth of each routing layer held back.

top-04 read -985 ps at global route. The path ran from scan_en over 39 buffers to the scan-enable
pin of the farthest east tile in one functional cycle (416 ps of input delay). scan_en is constant
in functional operation and timed at 10 ns in shift mode, so under FLOW_SCAN_FREE the top's
functional constraints drop its setup and keep its hold.

top-05 then routed with 0 violations but missed badly::

   SS func  WNS -235.5 ps  TNS -34,853.8 ps   hold at FF +8.0 ps   84,096 cells, 3,770 hold buffers
   71 endpoints  u_tile[*] -> u_rb_group.out_data[*]
   ~120 endpoints u_db_pipe[*].u_stage -> u_tile[*].u_fit/db_data[*]

The return bus ORs tiles in groups of four consecutive numbers, each group with its own channel
stage. Tiles had been numbered along the north row (0 to 6) and then the south row (7 to 13), so
group 4 to 7 joined the three north-east tiles with the south-west corner tile, across the die.
Its stage cannot sit near all four, and repair strung tens of buffers on those paths, whose hold
buffers then also slowed the dispatch bus.

Fix (run top-06): tiles 2k and 2k+1 face each other in column k from the west, so each group of
four is a 2 x 2 block of tiles with its stage in the channel between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03
     - top-05
     - top-06
   * - WNS func SS (ps)
     - +3.9
     - -235.5
     - +30.3
   * - TNS func SS (ps)
     - 0
     - -34,853.8
     - 0
   * - hold FF (ps)
     - +9.1
     - +8.0
     - +8.6
   * - hold buffers
     - 2,843
     - 3,770
     - 1,804
   * - cells
     - 76,271
     - 84,096
     - 68,606
   * - routing violations
     - 0
     - 0
     - 0

top-06 left 115 gcell edges over the reduced capacity after repair (all with free tracks). The
dispatch bus's last channel stage is one register set for all fourteen tiles, so its wires to
the end tiles run about 410 um each way; it met timing here, but it is the longest reach on the
die.
