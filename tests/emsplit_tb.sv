`timescale 1ns/1ps

module emsplit_tb;

    // the design's default; the token checks fail at once on a block built with another
    localparam NUM_TILES = 14;
    localparam F = 1536;
    localparam RESET_MIN = 8;
    localparam RESET_HOLD = 64;
    localparam SLOTS = 8;
    localparam LATENCY_LIMIT = 2 * F;
    localparam ERRORS_SHOWN = 20;

    // the marker reaches the frame timer four cycles after its pin, and frame_error leaves the
    // timer four cycles before its own pin
    localparam MARKER_DELAY = 4;
    localparam ERROR_DELAY = 4;

    // the centre units, the frame timer among them, first act at this edge after the one that
    // samples rst_n high
    localparam CENTRE_RELEASE = RESET_HOLD + 4;

    // Beats enter a queue of four at the pin, so a header that waits for admission lets at most
    // three more beats move. The fourth proves that it was admitted.
    localparam QUEUE_BEHIND = 3;

    // The pin may stall for one 32-cycle dispatch read and this margin while nothing else holds
    // the head of the queue.
    localparam HOLD_SLACK = 4;
    localparam BEAT_WAIT_LIMIT = 32 + 8;

    // A layer counts as received inside the block at most this many cycles after its last beat
    // moved at the pin, once its cluster is known to be admitted; this covers a memory wait and
    // the queue.
    localparam RECEIVE_DELAY = 48;

    // The low bound of the count may run one token ahead where the limit rose while it waited,
    // so a header is taken as surely admissible only with one token more.
    localparam TOKEN_MARGIN = 1;

    localparam MAX_BEATS = 65536;
    localparam MAX_PACKETS = 2048;
    localparam QUEUE_SIZE = 64;

    // vector sections, in the generator's order
    localparam SECTION_WORKLOAD = 0;
    localparam SECTION_CONFIG = 1;
    localparam SECTION_BACKPRESSURE = 2;
    localparam SECTION_FRAME = 3;
    localparam SECTION_RESET = 4;
    localparam SECTION_DEGENERATE = 5;
    localparam SECTION_ADMISSION = 6;
    localparam SECTION_RANDOM = 7;
    localparam RANDOM_SECTIONS = 3;
    localparam SECTION_ORDER = 10;

    // Return order. From idle, jobs take the lowest idle tile, so the first cluster's layers run
    // on tiles 0 to 7 and the second cluster's layer 0 on tile 8. The first cluster's layer 7 is
    // held back (ORDER_SPAN from the last beat of its layer 0 to that of its layer 7) so that
    // tile 0 is free for dispatch again, FIT_CYCLES + 8 after its job, between the second
    // cluster's layers 0 and 1, which then run on tiles 8 and 0. The other two rounds move that
    // point by one job on the dispatch bus either way. The second cluster's axis changes if its
    // layer 0 or 1 is taken late, so a grant by tile number rather than by dispatch order shows
    // wherever the two requests wait together.
    localparam FIT_CYCLES = 1448;
    localparam ORDER_SPAN = FIT_CYCLES - 42;
    localparam ORDER_STEP = 33;
    localparam ORDER_ROUNDS = 3;

    // Every tile in use. Two clusters of one shape from idle tiles, the second offered
    // SPREAD_OFFSET cycles after the first: its first six jobs take tiles 8 to 13, and its last
    // two take tiles 0 and 1 as soon as the first cluster's jobs there are seen to end, FIT_CYCLES
    // + 8 after they started. No job of the second waits, so its result follows the first's by
    // exactly the distance of the offers. A tile that is never seen idle makes its sixth job wait
    // for tile 0. The offset lies 16 cycles inside the 33-cycle window of this pattern.
    localparam SPREAD_OFFSET = FIT_CYCLES + 8 - 182;

    // packet kind of a cluster in the packet table
    localparam KIND_CLUSTER = 1;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          design_checks_on = 1'b0;
    reg          cs_valid = 1'b0;
    reg          cs_first = 1'b0;
    reg          cs_last = 1'b0;
    reg  [63:0]  cs_data = 64'd0;
    wire         cs_ready;
    wire         res_valid;
    wire [127:0] res_data;
    reg          res_ready = 1'b0;
    reg          frame_marker = 1'b0;
    wire         frame_error;

    emsplit dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cs_valid     (cs_valid),
        .cs_first     (cs_first),
        .cs_last      (cs_last),
        .cs_data      (cs_data),
        .cs_ready     (cs_ready),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (res_ready),
        .frame_marker (frame_marker),
        .frame_error  (frame_error),
        .scan_en      (1'b0),
        .scan_in      ('0),
        .scan_out     ()
    );

    // vectors
    reg  [71:0]  beat_table [0:MAX_BEATS-1];
    reg  [63:0]  packet_table [0:MAX_PACKETS-1];
    reg  [127:0] expected_table [0:MAX_PACKETS-1];
    reg  [63:0]  section_table [0:15];

    // run settings
    string       test = "workload";
    integer      seed = 1;
    real         period_ns = 1.04;
    integer      max_cycles = 20000;
    reg          verbose = 1'b0;

    integer      cycle = 0;
    integer      errors = 0;
    reg          finished = 1'b0;

    // driver state, sampled by the monitor with the beat it belongs to
    integer      offer_packet = -1;
    integer      offer_beat = -1;

    // stimulus settings
    integer      ready_percent = 100;
    integer      marker_next = -1;
    integer      marker_period = 0;
    reg          latency_enabled = 1'b0;
    reg  [31:0]  ready_random = 32'h1234_5678;
    reg  [31:0]  gap_random = 32'h8765_4321;

    // monitor state
    reg          reset_low = 1'b0;
    integer      fall_edge = 0;
    integer      rise_edge = 0;
    reg          awaiting_ready = 1'b1;
    integer      ready_edge = 0;
    integer      resets_seen = 0;
    reg          flushed = 1'b1;

    integer      queue_packet [0:QUEUE_SIZE-1];
    integer      queue_last_edge [0:QUEUE_SIZE-1];
    integer      queue_accept_edge [0:QUEUE_SIZE-1];
    reg  [3:0]   queue_frame [0:QUEUE_SIZE-1];
    integer      queue_head = 0;
    integer      queue_tail = 0;

    integer      tail_packet = -1;
    integer      tail_layers = 0;
    integer      tail_entry = -1;

    // headers that moved at the pin and are not yet known to be admitted
    localparam WAITING_SIZE = 16;
    integer      waiting_packet [0:WAITING_SIZE-1];
    integer      waiting_type [0:WAITING_SIZE-1];
    integer      waiting_edge [0:WAITING_SIZE-1];
    integer      waiting_behind [0:WAITING_SIZE-1];
    integer      waiting_layers [0:WAITING_SIZE-1];
    reg          waiting_possible [0:WAITING_SIZE-1];
    integer      waiting_head = 0;
    integer      waiting_tail = 0;
    integer      moved_clusters = 0;
    integer      known_clusters = 0;
    integer      taken_clusters = 0;
    integer      stall_cycles = 0;
    integer      tokens_high = NUM_TILES;
    integer      tokens_low = NUM_TILES;
    integer      pending_early = 0;
    integer      pending_late = 0;
    integer      gain_high = 0;
    integer      gain_low = 0;
    reg          gaining_high = 1'b0;
    integer      kept_until = -1;
    reg          gaining_low = 1'b0;
    integer      received_at [0:255];
    integer      received_count [0:255];
    integer      received_head = 0;
    integer      received_tail = 0;

    reg  [3:0]   marker_pipe = 4'd0;
    integer      timer_count = 0;
    integer      timer_number = 0;
    reg          timer_loaded = 1'b0;
    reg          timer_error = 1'b0;
    integer      number_sampled = 0;
    reg  [15:0]  error_history = 16'd0;

    reg          header_waiting = 1'b0;
    integer      header_offer_edge = 0;
    reg          hold_pending = 1'b0;
    integer      take_edge = -2;
    reg  [127:0] hold_data = 128'd0;
    reg          error_prev = 1'b0;

    // tallies
    integer      clusters_accepted = 0;
    integer      clusters_admitted = 0;
    integer      configs_accepted = 0;
    integer      headers_lost = 0;
    integer      beats_lost = 0;
    integer      results_checked = 0;
    integer      results_flushed = 0;
    integer      max_latency = 0;
    integer      max_header_wait = 0;
    integer      error_rises = 0;
    integer      error_falls = 0;

    // what the stimulus reads, one edge late so that it never races the monitor
    integer      admitted_seen = 0;
    integer      queue_seen = 0;
    integer      lost_seen = 0;
    reg          ready_seen = 1'b0;
    integer      ready_edge_seen = 0;
    integer      accept_edge [0:MAX_PACKETS-1];
    integer      admit_edge [0:MAX_PACKETS-1];
    integer      offer_edge [0:MAX_PACKETS-1];
    integer      last_edge [0:MAX_PACKETS-1];
    integer      result_edge [0:MAX_PACKETS-1];
    integer      moved_beats [0:MAX_PACKETS-1];

    integer      k;
    integer      section_base = 0;
    integer      segment_resets = 0;

    // clock
    initial begin
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clock period %0.3f ns", period_ns);
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // watchdog
    always @(posedge clk) begin
        if (!finished && cycle >= max_cycles) begin
            errors = errors + 1;
            $error("cycle %0d: watchdog, the run did not finish (%0d results owed)", cycle, queue_tail - queue_head);
            finish_run;
        end
    end

    function automatic [31:0] next_random;
        input [31:0] state;
        reg   [31:0] value;
        begin
            value = state;
            value = value ^ (value << 13);
            value = value ^ (value >> 17);
            value = value ^ (value << 5);
            next_random = value;
        end
    endfunction

    function automatic integer packet_first;
        input integer packet;
        begin
            packet_first = packet_table[packet][19:0];
        end
    endfunction

    function automatic integer packet_length;
        input integer packet;
        begin
            packet_length = packet_table[packet][35:20];
        end
    endfunction

    function automatic integer packet_kind;
        input integer packet;
        begin
            packet_kind = packet_table[packet][39:36];
        end
    endfunction

    function automatic reg not_finite;
        input [31:0] value;
        begin
            not_finite = value[30:23] == 8'hFF;
        end
    endfunction

    task automatic fail_check;
        input string message;
        begin
            errors = errors + 1;
            if (errors <= ERRORS_SHOWN)
                $error("cycle %0d: %s", cycle, message);
        end
    endtask

    // result word fields, for messages
    function automatic string describe;
        input [127:0] word;
        begin
            describe = $sformatf("tx %h ty %h x0 %h y0 %h tag %h axis %b two %b split %b few %b format %b sat %b frame %0d",
                                 word[127:96], word[95:64], word[63:48], word[47:32], word[31:24],
                                 word[23:16], word[15:8], word[7], word[6], word[5], word[4], word[3:0]);
        end
    endfunction

    // result ready
    always @(posedge clk) begin
        ready_random <= next_random(ready_random);
        if (ready_percent >= 100)
            res_ready <= 1'b1;
        else if (ready_percent <= 0)
            res_ready <= 1'b0;
        else
            res_ready <= (ready_random % 100) < ready_percent;
    end

    // frame markers, scheduled by the edge at which the pin samples them high
    always @(posedge clk) begin
        if (marker_next < 0 || cycle + 1 < marker_next)
            frame_marker <= 1'b0;
        else if (marker_period > 0)
            frame_marker <= (cycle + 1 - marker_next) % marker_period == 0;
        else
            frame_marker <= cycle + 1 == marker_next;
    end

    // outputs as they stand before each rising edge, whatever the dut's coding
    reg          ready_at_edge = 1'b0;
    reg          valid_at_edge = 1'b0;
    reg  [127:0] data_at_edge = 128'd0;
    reg          error_at_edge = 1'b0;

    always @(negedge clk) begin
        ready_at_edge <= cs_ready;
        valid_at_edge <= res_valid;
        data_at_edge <= res_data;
        error_at_edge <= frame_error;
    end

    // layers of the tail cluster received at the pin in this cycle
    task automatic layers_received;
        input integer count;
        begin
            if (tail_entry >= waiting_head && tail_entry < waiting_tail) begin
                waiting_layers[tail_entry % WAITING_SIZE] = waiting_layers[tail_entry % WAITING_SIZE] + count;
            end else begin
                pending_early = pending_early - count;
                received_at[received_tail % 256] = cycle + RECEIVE_DELAY;
                received_count[received_tail % 256] = count;
                received_tail = received_tail + 1;
            end
        end
    endtask

    // whether the oldest waiting header is at or ahead of a packet's
    function automatic reg admit_pending;
        input integer packet;
        integer       index;
        begin
            admit_pending = 1'b0;
            for (index = waiting_head; index < waiting_tail; index = index + 1)
                if (waiting_packet[index % WAITING_SIZE] == packet)
                    admit_pending = 1'b1;
        end
    endfunction

    // the oldest waiting header is now known to have been admitted
    task automatic admit_head;
        integer entry;
        begin
            entry = waiting_head % WAITING_SIZE;
            if (waiting_type[entry] == 1) begin
                if (!waiting_possible[entry])
                    fail_check($sformatf("cluster of packet %0d (header at %0d) admitted although the count stayed below 8 or every slot stayed taken",
                                         waiting_packet[entry], waiting_edge[entry]));
                tokens_high = tokens_high - 8;
                known_clusters = known_clusters + 1;
                clusters_admitted = clusters_admitted + 1;
                pending_early = pending_early + 8 - waiting_layers[entry];
                if (waiting_layers[entry] > 0) begin
                    received_at[received_tail % 256] = cycle + RECEIVE_DELAY;
                    received_count[received_tail % 256] = waiting_layers[entry];
                    received_tail = received_tail + 1;
                end
            end else begin
                if (!waiting_possible[entry])
                    fail_check($sformatf("configuration of packet %0d (header at %0d) taken while clusters stayed in the block",
                                         waiting_packet[entry], waiting_edge[entry]));
            end
            if (waiting_packet[entry] >= 0)
                admit_edge[waiting_packet[entry]] <= cycle;
            if (verbose)
                $display("cycle %0d: packet %0d known admitted, tokens %0d..%0d", cycle, waiting_packet[entry], tokens_low, tokens_high);
            waiting_head = waiting_head + 1;
        end
    endtask

    // monitor
    always @(posedge clk) begin : monitor
        reg         move;
        reg         take;
        reg         lost;
        reg         zone;
        reg  [7:0]  control;
        reg  [3:0]  packet_type;
        reg  [127:0] expected;
        integer     since_fall;
        integer     packet;
        integer     entry;
        integer     latency;
        integer     index;
        integer     limit;
        reg         may_take;
        reg         marker_in;

        // reset at the pin
        if (!rst_n && !reset_low) begin
            reset_low = 1'b1;
            fall_edge = cycle;
            awaiting_ready = 1'b1;
            flushed = 1'b0;
            resets_seen = resets_seen + 1;
            gaining_high = 1'b0;
            gaining_low = 1'b0;
        end else if (rst_n && reset_low) begin
            reset_low = 1'b0;
            rise_edge = cycle;
            gaining_high = 1'b1;
            gain_high = 2 * NUM_TILES;
            kept_until = -1;
        end
        since_fall = cycle - fall_edge;

        // outputs are judged from RESET_MIN cycles after rst_n fell, low until RESET_HOLD
        // cycles after it rose
        if (since_fall >= RESET_MIN && (reset_low || cycle < rise_edge + RESET_HOLD)) begin
            if (ready_at_edge !== 1'b0 || valid_at_edge !== 1'b0)
                fail_check($sformatf("cs_ready %b res_valid %b in reset (rst_n fell at %0d)", cs_ready, res_valid, fall_edge));
        end
        if (awaiting_ready && !reset_low && cycle >= rise_edge + RESET_HOLD && ready_at_edge === 1'b1) begin
            awaiting_ready = 1'b0;
            ready_edge = cycle;
            gaining_low = 1'b1;
            gain_low = -2 * NUM_TILES;
        end
        zone = reset_low || since_fall < RESET_MIN || awaiting_ready;

        // the reset empties the block
        if (!flushed && since_fall >= RESET_MIN) begin
            flushed = 1'b1;
            results_flushed = results_flushed + (queue_tail - queue_head);
            queue_head = queue_tail;
            tail_packet = -1;
            tail_layers = 0;
            tokens_high = NUM_TILES;
            tokens_low = NUM_TILES;
            pending_early = 0;
            pending_late = 0;
            received_head = received_tail;
            hold_pending = 1'b0;
            header_waiting = 1'b0;
            waiting_head = waiting_tail;
            tail_entry = -1;
            moved_clusters = 0;
            known_clusters = 0;
            taken_clusters = 0;
            stall_cycles = 0;
        end

        // frame timer; a register's value in cycle n is the one that edge n samples
        marker_in = marker_pipe[MARKER_DELAY-1];
        if (verbose && frame_marker === 1'b1)
            $display("cycle %0d: frame marker at the pin, frame number %0d", cycle, timer_number);
        marker_pipe = {marker_pipe[MARKER_DELAY-2:0], frame_marker === 1'b1};
        if (marker_in && zone && resets_seen > 0)
            fail_check("bench: a marker reached the frame timer while the block was in reset");
        number_sampled = timer_number;
        if (reset_low || cycle < rise_edge + CENTRE_RELEASE) begin
            timer_count = 0;
            timer_number = 0;
            timer_loaded = 1'b0;
            timer_error = 1'b0;
        end else if (marker_in) begin
            if (timer_loaded)
                timer_error = timer_count != F - 1;
            timer_loaded = 1'b1;
            timer_count = 0;
            timer_number = timer_number + 1;
        end else if (timer_count == F - 1) begin
            timer_count = 0;
            timer_number = timer_number + 1;
        end else begin
            timer_count = timer_count + 1;
        end
        error_history = {error_history[14:0], timer_error};

        // frame_error changes MARKER_DELAY + ERROR_DELAY cycles after the marker's edge
        if (!zone) begin
            if (error_at_edge !== error_history[ERROR_DELAY + 1])
                fail_check($sformatf("frame_error %b, expected %b", frame_error, error_history[ERROR_DELAY + 1]));
        end
        if (error_at_edge === 1'b1 && !error_prev)
            error_rises = error_rises + 1;
        if (error_at_edge !== 1'b1 && error_prev)
            error_falls = error_falls + 1;
        error_prev = error_at_edge === 1'b1;

        // Token bounds. The high bound gains from two cycles before the rise of rst_n, takes a
        // cluster's tokens when its admission is proved, and is limited by the count of layers
        // received at the pin only where it is used, which keeps it a bound however the limit
        // moved in between. The low bound gains from two cycles after the rise of cs_ready,
        // takes the tokens when the header moves at the pin, and counts layers as received
        // RECEIVE_DELAY late.
        while (received_head != received_tail && received_at[received_head % 256] <= cycle) begin
            pending_late = pending_late - received_count[received_head % 256];
            received_head = received_head + 1;
        end

        // whether each waiting header could be admitted in this cycle
        if (!zone) begin
            for (index = waiting_head; index < waiting_tail; index = index + 1) begin
                entry = index % WAITING_SIZE;
                if (waiting_type[entry] == 1 && tokens_high >= 8 && NUM_TILES - pending_early >= 8
                    && known_clusters - taken_clusters < SLOTS)
                    waiting_possible[entry] = 1'b1;
                if (waiting_type[entry] == 2 && known_clusters == taken_clusters)
                    waiting_possible[entry] = 1'b1;
            end
        end

        // The pin may stall behind a header that cannot be admitted yet; otherwise only for a
        // memory read.
        move = cs_valid === 1'b1 && ready_at_edge === 1'b1;
        if (!zone && cs_valid === 1'b1 && !move) begin
            may_take = 1'b1;
            for (index = waiting_head; index < waiting_tail; index = index + 1) begin
                entry = index % WAITING_SIZE;
                if (waiting_type[entry] == 1 && !(tokens_low >= TOKEN_MARGIN && moved_clusters - taken_clusters <= SLOTS))
                    may_take = 1'b0;
                if (waiting_type[entry] == 2 && moved_clusters != taken_clusters)
                    may_take = 1'b0;
            end
            if (cs_first === 1'b1 && cs_data[63:60] == 1 && !(tokens_low >= 8 + TOKEN_MARGIN && moved_clusters - taken_clusters < SLOTS))
                may_take = 1'b0;
            if (cs_first === 1'b1 && cs_data[63:60] == 2 && moved_clusters != taken_clusters)
                may_take = 1'b0;
            stall_cycles = may_take ? stall_cycles + 1 : 0;
            if (stall_cycles == BEAT_WAIT_LIMIT + 1)
                fail_check($sformatf("beat of packet %0d held for %0d cycles with tokens at least %0d and %0d clusters in the block",
                                     offer_packet, stall_cycles, tokens_low, moved_clusters - taken_clusters));
        end else begin
            stall_cycles = 0;
        end
        if (!zone && cs_valid === 1'b1 && cs_first === 1'b1 && !header_waiting) begin
            header_waiting = 1'b1;
            header_offer_edge = cycle;
        end

        // beats
        if (move) begin
            lost = zone;
            control = (offer_beat >= 0) ? beat_table[offer_beat][71:64] : 8'd0;
            if (offer_beat >= 0 && {cs_last, cs_first, cs_data} !== beat_table[offer_beat][65:0])
                fail_check("bench: driven beat differs from its table entry");
            if (lost) begin
                beats_lost = beats_lost + 1;
                if (cs_first === 1'b1) begin
                    headers_lost = headers_lost + 1;
                    $display("cycle %0d: header of packet %0d lost to the reset at %0d", cycle, offer_packet, fall_edge);
                end
            end else begin
                if (offer_packet >= 0)
                    moved_beats[offer_packet] <= moved_beats[offer_packet] + 1;

                // a fourth beat behind a waiting header proves its admission
                for (index = waiting_head; index < waiting_tail; index = index + 1)
                    waiting_behind[index % WAITING_SIZE] = waiting_behind[index % WAITING_SIZE] + 1;
                while (waiting_head != waiting_tail && waiting_behind[waiting_head % WAITING_SIZE] > QUEUE_BEHIND)
                    admit_head;

                if (cs_first === 1'b1) begin
                    if (header_waiting && cycle - header_offer_edge > max_header_wait && cs_data[63:60] == 1)
                        max_header_wait = cycle - header_offer_edge;
                    header_waiting = 1'b0;
                    if (offer_packet >= 0)
                        accept_edge[offer_packet] <= cycle;

                    // a new header ends the cluster in progress
                    if (tail_layers > 0)
                        layers_received(tail_layers);
                    tail_packet = -1;
                    tail_entry = -1;

                    packet_type = cs_data[63:60];
                    if (packet_type == 1 || packet_type == 2) begin
                        entry = waiting_tail % WAITING_SIZE;
                        waiting_packet[entry] = offer_packet;
                        waiting_type[entry] = packet_type;
                        waiting_edge[entry] = cycle;
                        waiting_behind[entry] = 0;
                        waiting_layers[entry] = 0;
                        waiting_possible[entry] = 1'b0;
                        waiting_tail = waiting_tail + 1;
                    end
                    if (packet_type == 1) begin
                        if (offer_packet < 0 || packet_kind(offer_packet) != KIND_CLUSTER)
                            fail_check("bench: cluster header without an expected result");
                        if (verbose)
                            $display("cycle %0d: cluster %0d moved at the pin, tokens %0d..%0d, pending layers %0d..%0d, frame %0d",
                                     cycle, offer_packet, tokens_low, tokens_high, pending_early, pending_late, number_sampled % 16);
                        entry = queue_tail % QUEUE_SIZE;
                        queue_packet[entry] = offer_packet;
                        queue_last_edge[entry] = cycle;
                        queue_accept_edge[entry] = cycle;
                        queue_frame[entry] = number_sampled % 16;
                        queue_tail = queue_tail + 1;
                        moved_clusters = moved_clusters + 1;
                        clusters_accepted = clusters_accepted + 1;
                        tokens_low = tokens_low - 8;
                        pending_late = pending_late + 8;
                        tail_packet = offer_packet;
                        tail_layers = 8;
                        tail_entry = waiting_tail - 1;
                    end else if (packet_type == 2) begin
                        configs_accepted = configs_accepted + 1;
                    end
                end
                if (tail_packet >= 0 && offer_packet == tail_packet) begin
                    queue_last_edge[(queue_tail - 1) % QUEUE_SIZE] = cycle;
                    last_edge[offer_packet] <= cycle;
                    if (control[7:4] != 0) begin
                        if (control[7:4] > tail_layers)
                            fail_check("bench: more layers received than the cluster has");
                        tail_layers = tail_layers - control[7:4];
                        layers_received(control[7:4]);
                    end
                end
            end
        end

        // tokens gained, after the admission of the same cycle
        if (gaining_high) begin
            gain_high = gain_high + NUM_TILES;
            // The block gains the same token up to the start window later, perhaps after an
            // admission has made room, so a token that meets the limit is kept that long.
            // The tokens of clusters not yet proved admitted are still in the bound.
            limit = NUM_TILES;
            for (index = waiting_head; index < waiting_tail; index = index + 1)
                if (waiting_type[index % WAITING_SIZE] == 1)
                    limit = limit + 8;
            if (gain_high >= F) begin
                gain_high = gain_high - F;
                kept_until = cycle + (awaiting_ready ? 4 * RESET_HOLD : ready_edge - rise_edge + 4);
            end
            if (kept_until >= cycle && tokens_high < limit) begin
                tokens_high = tokens_high + 1;
                kept_until = -1;
            end
        end
        if (gaining_low) begin
            gain_low = gain_low + NUM_TILES;
            if (gain_low >= F) begin
                gain_low = gain_low - F;
                if (tokens_low < NUM_TILES - pending_late)
                    tokens_low = tokens_low + 1;
            end
        end

        // result port: the word holds until taken
        take = valid_at_edge === 1'b1 && res_ready === 1'b1;
        if (hold_pending && !zone) begin
            if (valid_at_edge !== 1'b1)
                fail_check("res_valid fell before the word was taken");
            else if (data_at_edge !== hold_data)
                fail_check($sformatf("res_data changed from %h to %h before it was taken", hold_data, res_data));
        end
        hold_pending = !zone && valid_at_edge === 1'b1 && res_ready !== 1'b1;
        hold_data = data_at_edge;

        if (take && resets_seen > 0 && !(awaiting_ready && fall_edge == 0)) begin
            if (take_edge == cycle - 1)
                fail_check("result words taken in two consecutive cycles");
            take_edge = cycle;
            if (queue_head == queue_tail) begin
                fail_check($sformatf("result word with no cluster in the block: %s", describe(res_data)));
            end else begin
                entry = queue_head % QUEUE_SIZE;
                packet = queue_packet[entry];
                while (waiting_head != waiting_tail && admit_pending(packet))
                    admit_head;
                expected = expected_table[packet];
                if (data_at_edge[127:4] !== expected[127:4])
                    fail_check($sformatf("packet %0d result\n      got      %s\n      expected %s",
                                         packet, describe(data_at_edge), describe(expected)));
                if (data_at_edge[3:0] !== queue_frame[entry])
                    fail_check($sformatf("packet %0d frame number %0d, expected %0d (header at %0d)",
                                         packet, data_at_edge[3:0], queue_frame[entry], queue_accept_edge[entry]));
                if (not_finite(data_at_edge[127:96]) || not_finite(data_at_edge[95:64]))
                    fail_check($sformatf("packet %0d result has a field that is not finite: %s", packet, describe(res_data)));
                latency = cycle - queue_last_edge[entry];
                if (latency_enabled && latency > max_latency)
                    max_latency = latency;
                result_edge[packet] <= cycle;
                if (verbose)
                    $display("cycle %0d: result of packet %0d, latency %0d", cycle, packet, latency);
                results_checked = results_checked + 1;
                queue_head = queue_head + 1;
                taken_clusters = taken_clusters + 1;
            end
        end

        admitted_seen <= clusters_admitted;
        queue_seen <= queue_tail - queue_head;
        lost_seen <= headers_lost;
        ready_seen <= !awaiting_ready;
        ready_edge_seen <= ready_edge;
    end

    // stimulus tasks

    // Stimulus from tasks changes a quarter period after the rising edge, so that no
    // simulator can let it reach the edge that precedes it.
    task automatic tick;
        begin
            @(posedge clk);
            #(period_ns / 4.0);
        end
    endtask

    task automatic wait_until;
        input integer edge_number;
        begin
            while (cycle < edge_number)
                tick;
        end
    endtask

    task automatic wait_cycles;
        input integer count;
        integer       index;
        begin
            for (index = 0; index < count; index = index + 1)
                tick;
        end
    endtask

    task automatic idle_stream;
        begin
            cs_valid = 1'b0;
            cs_first = 1'b0;
            cs_last = 1'b0;
            offer_packet = -1;
            offer_beat = -1;
        end
    endtask

    // offer one beat of the table and return after the edge at which it moved
    task automatic offer;
        input integer packet;
        input integer beat;
        begin
            cs_valid = 1'b1;
            cs_first = beat_table[beat][64];
            cs_last = beat_table[beat][65];
            cs_data = beat_table[beat][63:0];
            offer_packet = packet;
            offer_beat = beat;
            tick;
            while (ready_at_edge !== 1'b1)
                tick;
        end
    endtask

    // beats from..to-1 of a packet, with idle cycles between beats at gap_percent
    task automatic send_beats;
        input integer packet;
        input integer from;
        input integer to;
        input integer gap_percent;
        integer       beat;
        begin
            for (beat = from; beat < to; beat = beat + 1) begin
                if (gap_percent > 0) begin
                    gap_random = next_random(gap_random);
                    while ((gap_random % 100) < gap_percent) begin
                        idle_stream;
                        tick;
                        gap_random = next_random(gap_random);
                    end
                end
                if (beat == 0)
                    offer_edge[packet] = cycle;
                offer(packet, packet_first(packet) + beat);
            end
            idle_stream;
        end
    endtask

    task automatic send_packet;
        input integer packet;
        input integer gap_percent;
        begin
            if (packet_table[packet][40]) begin
                if (resets_seen == segment_resets)
                    fail_check($sformatf("bench: packet %0d follows a reset in the vectors but none was applied", packet));
                segment_resets = resets_seen;
            end
            send_beats(packet, 0, packet_length(packet), gap_percent);
        end
    endtask

    task automatic apply_reset;
        input integer length;
        begin
            rst_n = 1'b0;
            wait_cycles(length);
            rst_n = 1'b1;
        end
    endtask

    task automatic wait_ready;
        input integer limit;
        integer       start;
        begin
            start = cycle;
            tick;
            while (!ready_seen) begin
                if (cycle - start > limit) begin
                    fail_check($sformatf("cs_ready did not rise within %0d cycles of the reset", limit));
                    finish_run;
                end
                tick;
            end
        end
    endtask

    // wait until every cluster in the block has returned its result
    task automatic drain;
        input integer limit;
        integer       start;
        begin
            start = cycle;
            tick;
            tick;
            while (queue_seen != 0) begin
                if (cycle - start > limit) begin
                    fail_check($sformatf("%0d results still owed after %0d cycles", queue_seen, limit));
                    finish_run;
                end
                tick;
            end
        end
    endtask

    task automatic wait_admitted;
        input integer packet;
        input integer limit;
        integer       start;
        begin
            start = cycle;
            while (admit_edge[packet] < 0) begin
                if (cycle - start > limit) begin
                    fail_check($sformatf("packet %0d not known admitted within %0d cycles", packet, limit));
                    finish_run;
                end
                tick;
            end
        end
    endtask

    task automatic wait_result;
        input integer packet;
        input integer limit;
        integer       start;
        begin
            start = cycle;
            while (result_edge[packet] < 0) begin
                if (cycle - start > limit) begin
                    fail_check($sformatf("no result for packet %0d within %0d cycles", packet, limit));
                    finish_run;
                end
                tick;
            end
        end
    endtask

    task automatic start_markers;
        input integer first_edge;
        input integer period;
        begin
            if (first_edge < cycle + 2)
                fail_check("bench: marker scheduled too late");
            marker_next = first_edge;
            marker_period = period;
        end
    endtask

    task automatic stop_markers;
        begin
            marker_next = -1;
            marker_period = 0;
        end
    endtask

    function automatic integer section_first;
        input integer section;
        begin
            section_first = section_table[section][31:0];
        end
    endfunction

    function automatic integer section_count;
        input integer section;
        begin
            section_count = section_table[section][63:32];
        end
    endfunction

    task automatic finish_run;
        begin
            if (!finished) begin
                finished = 1'b1;
                $display("cluster headers moved %0d, known admitted %0d, configurations %0d, results checked %0d, flushed by reset %0d",
                         clusters_accepted, clusters_admitted, configs_accepted, results_checked, results_flushed);
                $display("headers lost to resets %0d, beats lost %0d, frame_error rises %0d falls %0d",
                         headers_lost, beats_lost, error_rises, error_falls);
                $display("longest cluster header wait %0d cycles", max_header_wait);
                if (!design_checks_on)
                    fail_check("bench: the design's checks were never switched on after the power-up reset");
                $display("cycles %0d, errors %0d", cycle, errors);
                if (errors == 0 && results_checked > 0)
                    $display("BENCH PASS");
                else
                    $display("BENCH FAIL");
                $finish;
            end
        end
    endtask


    // runs

    function automatic integer pk;
        input integer index;
        begin
            pk = section_base + index;
        end
    endfunction

    task automatic power_up;
        begin
            rst_n = 1'b0;
            wait_cycles(RESET_MIN + 4);
            rst_n = 1'b1;
            wait_ready(RESET_HOLD + 400);
            segment_resets = resets_seen;
            $asserton;
            design_checks_on = 1'b1;
            // frame_error is judged from here: from a random start it may change before the reset acts
            error_rises = 0;
            error_falls = 0;
        end
    endtask

    // stop the markers first, so that none reaches the frame timer while it is in reset
    task automatic quiet_reset;
        input integer length;
        begin
            stop_markers;
            wait_cycles(MARKER_DELAY + 4);
            apply_reset(length);
        end
    endtask

    task automatic begin_section;
        input integer section;
        begin
            section_base = section_first(section);
            if (section_count(section) == 0)
                fail_check($sformatf("bench: vector section %0d is empty", section));
        end
    endtask

    task automatic send_all;
        input integer from;
        input integer to;
        input integer gap_percent;
        integer       index;
        begin
            for (index = from; index < to; index = index + 1)
                send_packet(pk(index), gap_percent);
        end
    endtask

    task automatic run_workload;
        integer round;
        integer spacing;
        integer start;
        integer boundary;
        begin
            max_cycles = 22000;
            begin_section(SECTION_WORKLOAD);
            latency_enabled = 1'b1;
            spacing = (8 * F + NUM_TILES - 1) / NUM_TILES;
            power_up;
            start_markers(cycle + 10, F);

            // the count is full after reset, so three clusters at once are admitted as it refills
            send_all(0, 3, 0);

            // NUM_TILES / 8 clusters a frame, from a full count, never held
            wait_admitted(pk(2), 3 * F);
            start = cycle + F + 100;
            for (round = 0; round < 4; round = round + 1) begin
                wait_until(start + round * spacing);
                send_packet(pk(3 + round), 10);
            end
            for (round = 0; round < 4; round = round + 1) begin
                wait_admitted(pk(3 + round), 2 * F);
                tick;
                if (admit_edge[pk(3 + round)] - offer_edge[pk(3 + round)] > 1 + QUEUE_BEHIND + BEAT_WAIT_LIMIT)
                    fail_check($sformatf("cluster %0d of a stream of NUM_TILES / 8 a frame held from %0d until %0d",
                                         round, offer_edge[pk(3 + round)], admit_edge[pk(3 + round)]));
            end

            // after a frame without clusters, two at the end of a frame and two at the start of
            // the next
            boundary = ready_edge_seen + 10 + MARKER_DELAY;
            while (boundary < cycle + 2 * F)
                boundary = boundary + F;
            wait_until(boundary - 400);
            send_all(7, 9, 0);
            wait_until(boundary + 2);
            send_all(9, 11, 0);
            drain(3 * F);

            $display("FIGURE latency_cycles %0d", max_latency);
            if (max_latency > LATENCY_LIMIT)
                fail_check($sformatf("latency %0d cycles, limit %0d", max_latency, LATENCY_LIMIT));
        end
    endtask

    task automatic run_config;
        begin
            max_cycles = 14000;
            begin_section(SECTION_CONFIG);
            power_up;
            start_markers(cycle + 10, F);

            // each configuration header waits until the clusters before it have left
            send_all(0, 6, 5);
            drain(3 * F);
            if (admit_edge[pk(1)] <= result_edge[pk(0)])
                fail_check("the first configuration was taken before the cluster ahead of it left");
            if (admit_edge[pk(4)] <= result_edge[pk(3)])
                fail_check("the second configuration was taken before the clusters ahead of it left");

            // the reset restores the configuration after reset
            quiet_reset(RESET_MIN);
            wait_ready(RESET_HOLD + 400);
            start_markers(cycle + 10, F);
            send_packet(pk(6), 0);
            drain(3 * F);
        end
    endtask

    task automatic run_backpressure;
        integer eighth;
        integer index;
        begin
            max_cycles = 24000;
            begin_section(SECTION_BACKPRESSURE);
            power_up;
            start_markers(cycle + 10, F);

            // twelve clusters offered while the results are held back
            ready_percent = 0;
            fork
                send_all(0, 12, 0);
                begin
                    while (admitted_seen < SLOTS) begin
                        if (cycle > SLOTS * 8 * F / NUM_TILES + 2 * F) begin
                            fail_check($sformatf("only %0d clusters admitted with the results held", admitted_seen));
                            finish_run;
                        end
                        tick;
                    end
                    eighth = cycle;
                    wait_until(eighth + 2 * F + 100);
                    if (admitted_seen != SLOTS)
                        fail_check($sformatf("%0d clusters admitted with the results held", admitted_seen));
                    if (moved_beats[pk(SLOTS)] > 1 + QUEUE_BEHIND || moved_beats[pk(SLOTS + 1)] != 0 || ready_at_edge !== 1'b0)
                        fail_check($sformatf("%0d beats of the ninth cluster moved with the results held", moved_beats[pk(SLOTS)]));
                    ready_percent = 70;
                end
            join
            drain(4 * F);

            // two clusters back to back on idle tiles; the hold checks judge the second's wait
            ready_percent = 100;
            wait_cycles(F + 100);
            send_all(12, 14, 0);
            drain(3 * F);
        end
    endtask

    task automatic run_frame;
        integer first;
        integer early;
        integer late;
        integer ready;
        begin
            max_cycles = 30000;
            begin_section(SECTION_FRAME);
            power_up;
            wait_cycles(20);
            send_packet(pk(0), 0);

            // the first marker only loads the count, the next is in time
            first = cycle + 100;
            start_markers(first, 0);
            wait_until(first + 2);
            start_markers(first + F, F);
            wait_until(first + F + 300);
            send_packet(pk(1), 0);

            // a missing marker, then one in time with the count
            wait_until(first + 2 * F - 20);
            stop_markers;
            start_markers(first + 3 * F, F);
            wait_until(first + 3 * F + 300);
            send_packet(pk(2), 0);

            // early, then in time again
            wait_until(first + 4 * F - 600);
            stop_markers;
            early = first + 4 * F - 500;
            start_markers(early, 0);
            wait_until(early + 200);
            send_packet(pk(3), 0);
            start_markers(early + F, F);

            // late, then in time again
            wait_until(early + 2 * F - 20);
            stop_markers;
            late = early + 2 * F + 200;
            start_markers(late, F);
            wait_until(late + 300);
            send_packet(pk(4), 0);

            // early, then a reset while frame_error is high
            wait_until(late + F + 300);
            stop_markers;
            start_markers(late + F + 500, 0);
            wait_until(late + F + 600);
            if (error_at_edge !== 1'b1)
                fail_check("frame_error low after an early marker");
            quiet_reset(RESET_MIN);
            wait_ready(RESET_HOLD + 400);
            ready = cycle;
            wait_cycles(20);
            send_packet(pk(5), 0);

            // the first marker after the reset only loads the count, the next is one cycle early
            start_markers(ready + 333, 0);
            wait_until(ready + 340);
            start_markers(ready + 333 + F - 1, 0);
            wait_until(ready + 333 + F + 200);
            send_packet(pk(6), 0);
            drain(3 * F);
            if (error_rises != 4 || error_falls != 3)
                fail_check($sformatf("frame_error rose %0d and fell %0d times, expected 4 and 3", error_rises, error_falls));

            // headers in the cycle before and the cycle after a change of the frame number, the
            // first at a return to 0 that an in-time marker meets
            send_at_wrap(pk(7), 0, 1'b1);
            send_at_wrap(pk(8), 1, 1'b0);
            drain(3 * F);

            // the same at the first two returns to 0 after a reset, with no marker, so that the
            // timer's start is judged to the cycle
            quiet_reset(RESET_MIN);
            wait_ready(RESET_HOLD + 400);
            send_at_wrap(pk(9), 0, 1'b0);
            send_at_wrap(pk(10), 1, 1'b0);
            drain(3 * F);
        end
    endtask

    // a packet whose header moves offset cycles after the edge at which the count returns to 0
    task automatic send_at_wrap;
        input integer packet;
        input integer offset;
        input reg     with_marker;
        integer       wrap;
        begin
            wrap = cycle - 1 + F - timer_count;
            if (wrap < cycle + MARKER_DELAY + 2)
                wrap = wrap + F;
            if (with_marker)
                start_markers(wrap - MARKER_DELAY, 0);
            wait_until(wrap + offset);
            send_packet(packet, 0);
            stop_markers;
            if (accept_edge[packet] != wrap + offset)
                fail_check($sformatf("bench: header of packet %0d moved at %0d, not at %0d", packet, accept_edge[packet], wrap + offset));
        end
    endtask

    task automatic run_reset;
        integer latency;
        integer lost_before;
        begin
            max_cycles = 20000;
            begin_section(SECTION_RESET);
            power_up;
            start_markers(cycle + 10, F);

            // under a loaded configuration
            send_all(0, 2, 0);
            wait_result(pk(1), 2 * F);
            tick;
            latency = result_edge[pk(1)] - last_edge[pk(1)];

            // RESET_MIN in the middle of a packet, whose remaining beats are offered on from the
            // first cycle after the reset and must be discarded
            stop_markers;
            fork
                send_packet(pk(2), 0);
                begin
                    while (moved_beats[pk(2)] < packet_length(pk(2)) / 2)
                        tick;
                    apply_reset(RESET_MIN);
                end
            join
            wait_ready(RESET_HOLD + 400);
            start_markers(cycle + 10, F);
            send_packet(pk(3), 0);
            wait_result(pk(3), 2 * F);

            // a one-cycle pulse while a cluster's jobs go out, and a packet offered right after it
            stop_markers;
            send_all(4, 6, 0);
            wait_cycles(3);
            lost_before = headers_lost;
            apply_reset(1);
            send_packet(pk(6), 0);
            wait_ready(RESET_HOLD + 400);
            tick;
            if (lost_seen > lost_before)
                $display("cycle %0d: the header sent right after the one-cycle pulse was lost, as the reset allows", cycle);
            else
                $display("cycle %0d: the header sent right after the one-cycle pulse was taken after the reset", cycle);
            start_markers(cycle + 10, F);
            send_packet(pk(7), 0);
            wait_result(pk(7), 2 * F);

            // RESET_MIN while the tiles return a cluster's layers, and a header offered in the
            // first cycle after the reset
            send_packet(pk(8), 0);
            stop_markers;
            tick;
            wait_until(last_edge[pk(8)] + latency - 24);
            apply_reset(RESET_MIN);
            send_packet(pk(9), 0);
            wait_ready(RESET_HOLD + 400);
            start_markers(cycle + 10, F);
            wait_result(pk(9), 2 * F);

            // a one-cycle pulse while a result word waits at the port
            ready_percent = 0;
            send_packet(pk(10), 0);
            while (valid_at_edge !== 1'b1)
                tick;
            wait_cycles(20);
            quiet_reset(1);
            wait_ready(RESET_HOLD + 400);
            ready_percent = 100;
            start_markers(cycle + 10, F);
            send_packet(pk(11), 0);
            wait_result(pk(11), 2 * F);

            // RESET_MIN in traffic, with the results taken at random
            ready_percent = 60;
            stop_markers;
            fork
                send_all(12, 14, 0);
                begin
                    while (moved_beats[pk(13)] < 5)
                        tick;
                    apply_reset(RESET_MIN);
                end
            join
            wait_ready(RESET_HOLD + 400);
            ready_percent = 100;
            start_markers(cycle + 10, F);
            send_packet(pk(14), 0);
            drain(3 * F);
        end
    endtask

    task automatic run_degenerate;
        begin
            max_cycles = (section_count(SECTION_DEGENERATE) + 8) * 8 * F / NUM_TILES;
            begin_section(SECTION_DEGENERATE);
            power_up;
            start_markers(cycle + 10, F);
            send_all(0, section_count(SECTION_DEGENERATE), 5);
            drain(3 * F);
        end
    endtask

    task automatic run_admission;
        integer split;
        integer gap;
        begin
            max_cycles = 12000;
            begin_section(SECTION_ADMISSION);
            latency_enabled = 1'b1;
            power_up;
            start_markers(cycle + 10, F);
            send_all(0, 3, 0);
            drain(3 * F);

            // A header takes its tokens with the count full, and its payload pauses for 800
            // cycles, in which its pending jobs keep the count from refilling.
            split = packet_table[pk(3)][59:44];
            send_beats(pk(3), 0, split, 0);
            wait_cycles(800);
            send_beats(pk(3), split, packet_length(pk(3)), 0);

            // then two short clusters at once
            send_all(4, 6, 0);
            drain(4 * F);

            // The count stood at NUM_TILES - 8 when the pause ended, so the first short
            // cluster needs one token more for every one it lacks.
            gap = admit_edge[pk(4)] - last_edge[pk(3)];
            $display("cycle %0d: short clusters admitted %0d and %0d cycles after the paused one's last beat",
                     cycle, gap, admit_edge[pk(5)] - last_edge[pk(3)]);
            if (gap < (16 - NUM_TILES - 1) * F / NUM_TILES)
                fail_check($sformatf("the first short cluster was admitted %0d cycles after the paused payload, too soon for the count",
                                     gap));

            $display("FIGURE latency_cycles %0d", max_latency);
            if (max_latency > LATENCY_LIMIT)
                fail_check($sformatf("latency %0d cycles, limit %0d", max_latency, LATENCY_LIMIT));
        end
    endtask

    task automatic run_random;
        integer section;
        reg     sending;
        begin
            section = SECTION_RANDOM + (seed - 1) % RANDOM_SECTIONS;
            max_cycles = (section_count(section) + 8) * 8 * F / NUM_TILES;
            begin_section(section);
            power_up;
            start_markers(cycle + 10 + seed * 97 % 700, F);
            sending = 1'b1;
            fork
                begin
                    send_all(0, section_count(section), 3 + seed * 7 % 20);
                    sending = 1'b0;
                end
                while (sending) begin
                    gap_random = next_random(gap_random);
                    ready_percent = 30 + gap_random % 71;
                    wait_cycles(200 + gap_random % 600);
                end
            join
            ready_percent = 100;
            drain(3 * F);
        end
    endtask

    task automatic run_order;
        integer round;
        integer first;
        integer split;
        integer length;
        integer done;
        integer start;
        begin
            max_cycles = 17000;
            begin_section(SECTION_ORDER);
            power_up;
            start_markers(cycle + 10, F);
            send_packet(pk(0), 0);
            for (round = 0; round < ORDER_ROUNDS; round = round + 1) begin
                first = pk(1 + 2 * round);
                split = packet_table[first][59:44];
                length = packet_length(first);

                // layer 0, then layers 1 to 6 at once
                done = 0;
                while (beat_table[packet_first(first) + done][71:68] == 0)
                    done = done + 1;
                send_beats(first, 0, done + 1, 0);
                start = cycle;
                send_beats(first, done + 1, split, 0);

                // layer 7, and the second cluster right behind it
                wait_until(start + ORDER_SPAN + (round - 1) * ORDER_STEP - (length - split));
                send_beats(first, split, length, 0);
                send_packet(first + 1, 0);
                drain(3 * F);
            end

            first = pk(1 + 2 * ORDER_ROUNDS);
            start = cycle;
            send_packet(first, 0);
            wait_until(start + SPREAD_OFFSET);
            send_packet(first + 1, 0);
            drain(3 * F);
            if (result_edge[first + 1] - result_edge[first] != accept_edge[first + 1] - accept_edge[first])
                fail_check($sformatf("result of packet %0d %0d cycles after that of packet %0d, whose header moved %0d cycles before it",
                                     first + 1, result_edge[first + 1] - result_edge[first], first,
                                     accept_edge[first + 1] - accept_edge[first]));
        end
    endtask

    task automatic run_test;
        begin
            if (test == "workload")
                run_workload;
            else if (test == "config")
                run_config;
            else if (test == "backpressure")
                run_backpressure;
            else if (test == "frame")
                run_frame;
            else if (test == "reset")
                run_reset;
            else if (test == "degenerate")
                run_degenerate;
            else if (test == "admission")
                run_admission;
            else if (test == "random")
                run_random;
            else if (test == "order")
                run_order;
            else
                fail_check($sformatf("unknown run %s", test));
        end
    endtask

    initial begin
        for (k = 0; k < MAX_PACKETS; k = k + 1) begin
            accept_edge[k] = -1;
            admit_edge[k] = -1;
            offer_edge[k] = -1;
            last_edge[k] = -1;
            result_edge[k] = -1;
            moved_beats[k] = 0;
        end
        $readmemh("tests/cases/emsplit/beats.hex", beat_table);
        $readmemh("tests/cases/emsplit/packets.hex", packet_table);
        $readmemh("tests/cases/emsplit/expected.hex", expected_table);
        $readmemh("tests/cases/emsplit/sections.hex", section_table);
        if ($value$plusargs("test=%s", test))
            $display("run %s", test);
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        ready_random = 32'h9E37_79B9 ^ seed;
        gap_random = 32'h7F4A_7C15 ^ (seed * 32'h0001_0001);
        if (ready_random == 0)
            ready_random = 1;
        if (gap_random == 0)
            gap_random = 1;
        // the design's own checks hold only once a reset has reached every unit: from a random
        // start the reset pipeline can give the tiles a short false reset, behind which they
        // would judge the leftover contents of the bus stages
        $assertoff;
        run_test;
        finish_run;
    end

endmodule
