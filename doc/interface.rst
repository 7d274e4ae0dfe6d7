Interface of emsplit
====================

emsplit finds the shower axis of each electromagnetic cluster of one 60-degree endcap sector and
decides whether the cluster is one photon or two. Clusters arrive from the clusterizer on a 64-bit
cell stream. They are stored in eight layer memories, each cluster layer is fitted on one of
NUM_TILES fit tiles, and one 128-bit result word per cluster goes to the candidate sorter. The
block runs on one clock, clk, at 962 MHz (1,040 ps). This document specifies everything that can
be seen at the block's ports, at the tile's ports and on the internal buses, fully enough to
verify the design from it. The fit arithmetic is specified in the Arithmetic and Fit documents.

All transfers are sampled on the rising edge of clk. A cycle number n below means the rising
edge n, and "the cycle after" means the next edge. Unused fields are sent as zero and ignored
when received.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - NUM_TILES
     - 14 (12 to 16, even)
     - fit tiles in the block
   * - F
     - 1,536 (1,664 in emsplit_grade26)
     - cycles in a frame (64 crossings of the 40.08 MHz bunch clock)
   * - TILE_CHAINS
     - 17
     - scan chains in each tile
   * - TOP_CHAINS
     - 20
     - scan chains of the top's own registers
   * - SCAN_CHAINS
     - NUM_TILES x TILE_CHAINS + TOP_CHAINS
     - scan chains at the block's ports
   * - RESET_MIN
     - 8
     - shortest rst_n pulse, in cycles
   * - RESET_HOLD
     - 64
     - cycles for which the internal reset is held at the centre

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Function
   * - clk
     - in
     - 1
     - north
     - clock, 1,040 ps (shift mode 10 ns)
   * - rst_n
     - in
     - 1
     - west
     - synchronous reset, active low
   * - cs_valid
     - in
     - 1
     - north
     - cell stream beat valid
   * - cs_first
     - in
     - 1
     - north
     - beat is a packet header
   * - cs_last
     - in
     - 1
     - north
     - beat is the last of its packet
   * - cs_data
     - in
     - 64
     - north
     - cell stream data
   * - cs_ready
     - out
     - 1
     - north
     - the block takes the beat
   * - res_valid
     - out
     - 1
     - south
     - result word valid
   * - res_data
     - out
     - 128
     - south
     - result word
   * - res_ready
     - in
     - 1
     - south
     - the candidate sorter takes the word
   * - frame_marker
     - in
     - 1
     - west
     - start of frame from fast control
   * - frame_error
     - out
     - 1
     - west
     - sticky, an out-of-time frame marker was seen
   * - scan_en
     - in
     - 1
     - west
     - scan shift enable, held low in functional mode
   * - scan_in
     - in
     - SCAN_CHAINS
     - west
     - scan chain inputs
   * - scan_out
     - out
     - SCAN_CHAINS
     - west
     - scan chain outputs

A beat moves on the cell stream in every cycle in which cs_valid and cs_ready are both high, and a
result word moves in every cycle in which res_valid and res_ready are both high. cs_ready may fall
while cs_valid is high, and the beat then waits. The clusterizer may hold cs_valid low between any
two beats. res_valid stays high with res_data unchanged until the word is taken. Result words
leave at most every second cycle.

cs_ready comes from a register at its pin, so it cannot depend on the beat being offered. The
block therefore takes beats into an input queue of four entries, and cs_ready is high in a cycle
when the queue has room for that cycle's beat and for the beats that can still be in flight.
ingress takes beats from the head of the queue. A beat that ingress cannot take yet (a header
waiting for admission, or a cell beat waiting for its memory) waits at the head of the queue, the
beats behind it wait in the queue, and cs_ready falls once the queue is full. At most three beats
of a packet move after a header that waits at the head of the queue. The design does not rely
on the queue for throughput: it is empty whenever ingress takes one beat a cycle.

Cell stream
-----------

A packet is a header beat with cs_first high, then its payload beats, with cs_last high on the
final beat. The header's type field tells the packets apart.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type. 1 is a cluster packet, 2 is a configuration packet. A packet of any other type is
       discarded up to the next beat with cs_first.
   * - 7:0
     - tag (cluster packet only), returned in the cluster's result word

A cluster packet carries the cluster's eight layers in order, layer 0 first. Each layer is one
layer header beat followed by its cells, two a beat. A layer with no cells is only its header.

.. list-table:: Layer header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - layer number, equal to the layer's place in the packet
   * - 14:8
     - cell count, 0 to 64

.. list-table:: Cell beat
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - cell 2k of the layer, for cell beat k
   * - 63:32
     - cell 2k+1, ignored on the last beat of a layer with an odd count

.. list-table:: Cell word
   :header-rows: 1

   * - Bits
     - Field
   * - 13:0
     - energy E, unsigned, in trigger counts
   * - 22:14
     - x, signed two's complement, in cell units
   * - 31:23
     - y, signed two's complement, in cell units

A layer of count n therefore takes 1 + ceil(n / 2) beats, and a cluster packet takes
1 + 8 + the sum of ceil(n / 2) over its layers, at most 265 beats.

A configuration packet has nine payload beats. Beat l (0 to 7) holds the Gaussian width of layer l
in bits 31:0 and the layer's position along the shower direction in bits 63:32, both binary32.
The ninth beat holds the split threshold, binary32, in bits 31:0, and the split rule in bit 32.
Bits 63:33 of the ninth beat are unused. The values take effect for every cluster admitted after
the configuration packet's last beat.

.. list-table:: Split rule
   :header-rows: 1

   * - Bit 32
     - A cluster is split when
   * - 0
     - at least two layers favour two photons (any two bits of the two-photon layer mask)
   * - 1
     - two adjacent layers l and l + 1 both favour two photons (two neighbouring bits of the mask)

Configuration written for the block before the rule existed sends 0 in bit 32, because unused
fields are sent as zero, and so keeps the first rule. The split rule was added as a metal change
of release 1.3, whose RTL is the base. The change stands as a patch in eco/adjacent_split, which
make applies to a copy of the sources (Plan, Late changes).

.. list-table:: Configuration after reset
   :header-rows: 1

   * - Register
     - Value
   * - sigma[l], Gaussian width of layer l
     - 2.0 (0x40000000)
   * - z[l], position of layer l
     - l as binary32 (0.0, 1.0, ... 7.0)
   * - threshold, split threshold
     - 0.6 (0x3F19999A)
   * - split rule
     - 0, at least two layers

A configuration header waits at the head of the input queue until every cluster slot is free, so that every
cluster is processed under one configuration. The configuration is never changed while a cluster
is in the block.

Format faults
~~~~~~~~~~~~~

Packets are expected to be well formed. The block handles a malformed cluster packet as follows,
and sets format_error in that cluster's result word.

* A layer number that differs from the layer's place in the packet. The layer is stored in its
  place.
* A cell count above 64. The count is taken as 64.
* cs_last before the last beat that the counts call for. A layer that the beat with cs_last
  completes is kept. The layer being received and every later layer become layers with no cells.
* No cs_last on the last beat that the counts call for. The packet ends there, and later beats are
  discarded up to the next beat with cs_first.
* cs_first inside a cluster packet. The current cluster ends as for an early cs_last, and the beat
  is taken as the header of a new packet.

The layers that a fault ends complete one a cycle, from the cycle after the beat that ends the
packet, or for a cut from the cycle after the beat with cs_first is at the head of the input queue.
The packet has ended in the cycle after the last of them, and only then is the next header
considered.

A malformed configuration packet (cs_last early or missing, or cs_first inside it) writes the
beats that arrived, in order, and ends as a cluster packet would. A packet that ends before its
ninth beat therefore leaves the threshold and the split rule as they were. Beats after reset are discarded
until a beat with cs_first, because the clusterizer may be in the middle of a packet. A beat without
cs_first outside a packet is discarded.

Admission and slots
-------------------

The block admits clusters at the rate at which its tiles can fit them. A token count T, in jobs,
starts at NUM_TILES after reset. T gains one token at a time, NUM_TILES tokens in every F cycles.
An accumulator, cleared by the reset, adds NUM_TILES in every cycle, and in a cycle in which it
reaches F it subtracts F and T gains a token, unless T is already NUM_TILES - P. P is the number
of admitted jobs whose layer has not yet been completely received. A cluster is admitted in the first cycle in
which its header is at the head of the input queue after the previous packet has ended, T is at
least 8 and a slot is free. Admission subtracts 8 from T and adds 8 to P. Each
layer of an admitted cluster that has been completely received subtracts 1 from P. The
accumulator adds from cycle R + 68 (Reset). A token is weighed against NUM_TILES - P with T and P
after that cycle's admission and layer completions.

The P term keeps a cluster whose payload is paused from refilling tokens for tiles that its own
jobs will still need, and the limit of NUM_TILES keeps a burst to what the tiles can start within
one fit. Tokens come one at a time, so that the count carries over from one frame to the next. A
refill of NUM_TILES once a frame would throw away the tokens left over after a cluster (6 of 14)
and admit only one cluster a frame with 12 or 14 tiles. A stream of NUM_TILES / 8 clusters a
frame keeps pace with the tokens.

The block holds eight cluster slots. The lowest free slot is allocated when a cluster is
admitted. The slot is freed in the cycle in which the cluster's result word is taken at the
result port. While no slot is free, a cluster header waits at the head of the input queue.

Layer memories
--------------

Memory l holds layer l of every slot, at word address slot x 32 + k for cell beat k. Words beyond
the layer's cell beats keep older contents, and the tile ignores cells whose index is at or above
the layer's count. Each memory has a single port. A dispatch read of a layer, once started, holds
its memory for 32 consecutive cycles. A cell beat for that memory waits meanwhile at the head of
the input queue. When a dispatch read and a cell beat want one memory in the same cycle, the read goes first.

A layer is flagged degenerate when none of its cells has E above zero, or when every cell with E
above zero lies on one (x, y) point. The flag is formed in integer logic while the cells arrive,
from the cells below the layer's count.

Dispatch bus
------------

The dispatch bus carries jobs from the centre to the tiles. It is one 64-bit broadcast bus with
one select bit for each tile and no back-pressure.

.. list-table:: Dispatch bus signals at a tile
   :header-rows: 1

   * - Signal
     - Width
     - Function
   * - db_valid
     - 1
     - a beat is on the bus
   * - db_sel
     - 1
     - the beat is for this tile
   * - db_last
     - 1
     - the last beat of a job
   * - db_data
     - 64
     - header or cell beat

A job is 33 consecutive beats with db_valid and db_sel high, the job header and then the 32 words
of the layer in address order, with db_last on the 33rd.

.. list-table:: Job header
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - layer
   * - 5:3
     - slot
   * - 12:6
     - cell count, 0 to 64
   * - 13
     - degenerate
   * - 63:32
     - Gaussian width of the layer, binary32

A layer becomes a job when it has been completely received. Jobs leave in the order in which
their clusters were admitted, and in layer order within a cluster, so that a job waits for every
earlier one. A job goes to the lowest-numbered tile whose tile_idle, as seen at dispatch, is high
and to which no job has been sent within the last 12 cycles (the round trip from a header to the
change of tile_idle at dispatch). The bus is registered at dispatch, in two stages in the centre
channel and at the tile's pins.

Fit tile
--------

A tile holds one job at a time. It forms the layer's energy moments while the cells load, runs the
fixed fit program of the Fit document, and places the result in an output buffer. The tile then
takes its next job while the result waits for the return bus.

tile_idle is high while the tile can take a job header at its pins. It falls in the cycle after a
header is taken and rises when the program has finished and its result is in the output buffer.
If the output buffer is still full when the program ends, the tile waits, with tile_idle low,
until the buffer has been sent.

Every job takes the same number of cycles, whatever its data. fit_cycles is counted at the tile's
pins, from the cycle of the job header to the first cycle in which the tile could take the next
header, over back-to-back jobs. The limit is 1,536 cycles in every build, emsplit_grade26's
included; the design target is 1,480.

Return bus
----------

The return bus carries results from the tiles to collect. It is 64 bits wide and shared by all
tiles.

.. list-table:: Return bus signals at a tile
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Function
   * - rb_req
     - out
     - 1
     - a result is waiting in the output buffer
   * - rb_gnt
     - in
     - 1
     - one-cycle grant to send the result
   * - rb_valid
     - out
     - 1
     - a result beat is on the bus
   * - rb_last
     - out
     - 1
     - the last beat of a result
   * - rb_data
     - out
     - 64
     - result beat, zero when rb_valid is low

The tile raises rb_req when its output buffer is filled and drops it in the cycle after rb_gnt.
Two cycles after rb_gnt it sends three beats on consecutive cycles, with rb_last on the third.
collect grants one tile at a time and grants the next only after the rb_last of the previous.

.. list-table:: Result beats of a tile
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 2:0
     - layer
   * - 0
     - 5:3
     - slot
   * - 0
     - 6
     - degenerate, copied from the job header
   * - 0
     - 7
     - singular, a zero pivot occurred in one of the tile's solves
   * - 0
     - 27:8
     - energy sum of the layer's cells, unsigned integer
   * - 1
     - 31:0
     - px, shower position in the layer, binary32
   * - 1
     - 63:32
     - py, binary32
   * - 2
     - 31:0
     - chi2_1, residual sum of squares of the one-photon fit, binary32
   * - 2
     - 63:32
     - chi2_2, residual sum of squares of the two-photon fit, binary32

collect grants the tiles in the order in which dispatch sent them their jobs. dispatch writes
each job's tile number into an order queue of 32 entries, and collect grants the tile at its head
once that tile's rb_req is seen, whatever other tiles request meanwhile. The layer results of a
cluster therefore arrive in layer order, and collect's binary32 sums do not depend on which tiles
ran the jobs or on the traffic.

Axis fit and split decision
---------------------------

collect keeps binary32 sums for each slot, which are zero when the cluster is admitted. For each
layer result that is not degenerate it computes the following, in this order, with the unit
functions of the Arithmetic document. w is int_to_float of the energy sum, z is the layer's
position, and -v is v with its sign bit inverted.

.. code-block:: text

   t    = fma(w, z, +0)
   Sw   = fma(w, 1.0, Sw)
   Swz  = fma(t, 1.0, Swz)
   Swzz = fma(t, z, Swzz)
   Swx  = fma(w, px, Swx)
   Swy  = fma(w, py, Swy)
   Swzx = fma(t, px, Swzx)
   Swzy = fma(t, py, Swzy)
   d    = fma(chi2_2, -1.0, chi2_1)
   e    = fma(-threshold, chi2_1, d)

The layer favours two photons when e is above zero. After layer 7, let n be the number of layers
that are not degenerate. If n is below 2, tx, ty, x0 and y0 are +0 and few_layers is set.
Otherwise the straight line x = x0 + tx z, y = y0 + ty z is fitted by weighted least squares.

.. code-block:: text

   q   = fma(Swz, Swz, +0)
   det = fma(Sw, Swzz, -q)
   r   = rcp(det)
   a   = fma(Swz, Swx, +0)
   b   = fma(Sw, Swzx, -a)
   tx  = fma(b, r, +0)
   a2  = fma(Swz, Swzx, +0)
   b2  = fma(Swzz, Swx, -a2)
   x0  = fma(b2, r, +0)

ty and y0 follow with Swy and Swzy in place of Swx and Swzx. A zero determinant (every layer at
one position) gives r = 0 and therefore a zero axis. Under split rule 0 the cluster is split when
at least two layers that are not degenerate favour two photons. Under rule 1 it is split when two
adjacent layers l and l + 1, neither of them degenerate, favour two photons. A degenerate layer
never favours two photons, so two layers on either side of one are not adjacent. The rule changes
only the split bit, and the two-photon layer mask is the same under both.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:96
     - tx, slope of the axis in x per unit of layer position, binary32
   * - 95:64
     - ty, binary32
   * - 63:48
     - x0, axis at position 0, float_to_fixed (signed, 1/64 cell)
   * - 47:32
     - y0, float_to_fixed
   * - 31:24
     - tag from the cluster header
   * - 23:16
     - axis layer mask, bit l set when layer l entered the axis fit
   * - 15:8
     - two-photon layer mask, bit l set when layer l favours two photons
   * - 7
     - split, under the split rule of the configuration
   * - 6
     - few_layers, fewer than two layers entered the axis fit
   * - 5
     - format_error
   * - 4
     - saturated, x0 or y0 was limited to the 16-bit range
   * - 3:0
     - frame number, low four bits of the frame timer's frame number in the cycle the header moved
       at the port

No field is ever NaN or infinite. Result words leave in the order in which the clusters were
admitted.

Frame timer
-----------

The frame timer counts the cycles of the current frame, 0 to F - 1, and a frame number that
increases by one whenever the count returns to 0. A frame marker loads the count with 0. A marker
is in time when it arrives in the cycle in which the count would have returned to 0 by itself,
that is one frame after the previous marker. An out-of-time marker sets frame_error, which then
stays high until an in-time marker clears it. The first marker after reset is not judged: it
loads the count and steps the frame number like every marker.
A missing marker is not an error, because the count returns to 0 by itself.

frame_marker is registered at its pin and reaches the timer four cycles later, and frame_error is
registered at its pin four cycles after the timer.

The timer's values in cycle n are those that edge n samples. After a reset the count and the
frame number are 0 in the cycle in which the centre units leave reset (see Reset), and the count
is k mod F k cycles later until a marker takes effect. A marker sampled at the pin in cycle M
reaches the timer in cycle M + 4, so the count is 0 and the frame number one higher from cycle
M + 5 on, and frame_error shows the value that the marker sets or clears from cycle M + 9.

Reset
-----

rst_n is sampled at its pin and carried to the centre and to the tiles in pipeline stages.
reset_pipe holds the internal reset for RESET_HOLD cycles after rst_n has risen at the centre,
however short the pulse, so that every pipeline, bus stage, clock gate and handshake is cleared.
The tiles leave reset before the centre units. If R is the first cycle in which rst_n is sampled
high at its pin, the centre units, the frame timer among them, leave reset in cycle
R + RESET_HOLD + 4 (R + 68), the first cycle in which they act on their inputs. The four cycles
are the pin register, two stages to the centre and the register after the hold count. While any
unit is in reset, and until the last one has left it, cs_ready and res_valid are low. Clock-gate
enables are forced on during reset, so that every gated register sees the reset edge.

rst_n must be held low for at least RESET_MIN cycles. This is longer than the pipeline from the
rst_n pin to the cs_ready and res_valid registers, so both are low before rst_n rises. A shorter
pulse still resets every unit, but beats accepted between the pulse and the fall of cs_ready are
lost. Beats that move while rst_n is low are discarded. A result word that moves while rst_n is
low, before res_valid falls, is delivered as the next word in order.

A reset of the block alone does the following.

* Every cluster in the block is discarded, with its pending result word. Every slot is free and
  the token count is NUM_TILES.
* The configuration returns to the values after reset.
* The frame count restarts, frame_error is cleared, and the next marker is not judged.
* ingress discards beats until one with cs_first.
* Every tile is idle, with an empty output buffer, and no request or grant is pending.

The reset reaches each stage of the dispatch bus together with the beats that pass through it,
and clears that stage. A job cut by a reset therefore stops at a tile's pins in the cycle in which
the tile's own reset arrives.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a dispatch read and a cell beat on one layer memory
     - the dispatch read first, for its 32 reads, and the beat waits in the input queue
   * - two tiles with results ready
     - the tile whose job was dispatched first is granted first
   * - a configuration packet while clusters are in the block
     - the configuration header waits until every slot is free
   * - a cluster header with fewer than 8 tokens or no free slot
     - the header waits at the head of the input queue
   * - a frame marker during a fit
     - the fit is unaffected, and only the frame count and frame_error change
   * - res_ready low while clusters arrive
     - results wait in their slots, and a ninth cluster waits at the head of the input queue
   * - a token gained and a cluster admitted in one cycle
     - the token is added to the count after the admission
   * - a slot freed and a header waiting in one cycle
     - the freed slot is available from the next cycle

Throughput and latency
----------------------

With NUM_TILES tiles the block fits NUM_TILES layers, NUM_TILES / 8 clusters, a frame. Each
cluster's result word leaves within 2F (3,072 cycles, 3,328 in emsplit_grade26) of the later of its
last input word and its admission. The last input word of a cluster cut by cs_first is that beat.
Only a malformed packet of at most four beats can end before its admission. The bound of the
admission rule for each NUM_TILES is derived in the plan (Throughput and latency).
