Design review
=============

The plan was reviewed against the requirements alone, by working concrete cases through it:
ordinary traffic, limits, errors and mode changes, and the timing, area and power budgets. Each
row gives the failing case, its severity, the fix now in the specification, and the test or run
that covers it. Rows S1 to S4 come from a second review of the plan.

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
     - The first marker after reset only loads the count.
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
