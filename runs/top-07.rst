Top sign-off 1
==============

Run top-07 (commit a4181f8, tile of run tile-08): the top to GDS in about 8 minutes, then the
first full sign-off of the top (41 min, patience 4), recorded.

Flow figures at the slow corner on the routed parasitics: WNS +10.8 ps, TNS 0, hold +0.8 ps at the
fast corner, 72,314 cells, 7,721.9 um2 of cells, 79.8% utilization with tiles and memories, 0
routing violations. The clock tree gave latencies of 289 to 625 ps, the registers 160 ps apart by
the timer, with the memories on copies of their nearest leaf buffers.

Sign-off passed 25 checks, slack (setup +55.3 ps, hold +4.9 ps), clocks, electrical, routing,
lvs, rtl, equiv, power (146.07 mW) and levels among them, and failed four::

   FAIL  crossings  fail unlisted/func: 238 crossings with no [[crossing]] entry: scan_in[169] (asynchronous)
                    to u_tile[9].u_fit.scan_in[16] (clk)
   FAIL  gatesim    0 of 20 items passed; %Error: tile_tx.v:99: Assertion failed in
                    emsplit_tb.dut.u_u_tile[0].u_fit.u_tx.checks: tile_tx: grant without a waiting result
   FAIL  ir         fail drop/VDD: 2.5427 % (at most 1.5), 17.8 mV at u_mem[1].u_layer.u_ram
                    fail drop/VSS: 2.53 % (at most 1.5), 17.7 mV at u_mem[6].u_layer.u_ram
   FAIL  drc        fail rule/M6.W.2: 1664 of 'Max. vertical width of M6 : 640nm'
                    fail rule/V7.M7.EN.1: 302 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Crossings: the functional constraints drop setup from scan_in, so the checker takes it as
asynchronous, and a tile's scan input is its first chain flop's SI pin. Those pins capture only in
shift mode (scan_en is 0 in functional mode and every scan flop takes D, which the tile's
equivalence with scan_en at 0 proves). They are now listed as a crossing of scheme other, and the
crossings check passes (5 of 5) on the same layout.

Drop: one 1.6 um source point per bump left the M9 segments beside the points carrying up to
6.5 mA. Each bump now feeds every strap of its rail under a 16 um pad; the power and drop checks
on the same layout then read 1.14% (7.95 mV) on VDD and 1.19% (8.35 mV) on VSS.

DRC: the via stacks from the 1.6 um M8 straps down to M5 drew M6 pads 1.536 um tall (limit 0.64)
across the whole die, tiles included, and some of their M7 pads ended flush with the V7 cuts.
The stacks are now held to seven rows of cuts (M6 pads 0.52 um tall, every V6 and V7 array of the
same seven rows); this needs the next full run to confirm.

Gatesim is not a layout fault: it fails the same way on the synthesized netlist. The tiles' own
checks are armed by a low rst_n, and a tile's rst_n comes through the top's reset stages, whose
random first values can arm them before those stages carry the reset (the bench's reset run in
tb/pending has the same cause). It stands in signoff/pending.
