`timescale 1ns/1ps

module collect_tb;

    localparam NUM_TILES = 14;
    localparam LAYERS = 8;
    localparam MAX_JOBS = 256;

    // register stages between collect and the tiles, each way, as at the top
    localparam STAGES = 2;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;

    // dispatch side
    reg                  admit = 1'b0;
    reg  [2:0]           admit_slot = 3'd0;
    reg  [63:0]          layer_done = 64'd0;
    reg  [NUM_TILES-1:0] tile_idle = {NUM_TILES{1'b0}};
    wire [7:0]           mem_reserve;
    wire [7:0]           mem_read;
    wire [7:0]           mem_read_addr;
    wire                 db_valid;
    wire                 db_last;
    wire [NUM_TILES-1:0] db_sel;
    wire [63:0]          db_data;
    wire                 order_valid;
    wire [3:0]           order_tile;
    wire                 order_pop;

    // collect side
    wire [NUM_TILES-1:0] rb_gnt;
    reg  [NUM_TILES-1:0] req_seen = {NUM_TILES{1'b0}};
    reg                  return_valid = 1'b0;
    reg                  return_last = 1'b0;
    reg  [63:0]          return_data = 64'd0;
    wire                 free_valid;
    wire [2:0]           free_slot;
    wire                 res_valid;
    wire [127:0]         res_data;

    dispatch #(
        .NUM_TILES (NUM_TILES)
    ) u_dispatch (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .admit            (admit),
        .admit_slot       (admit_slot),
        .layer_done       (layer_done),
        .layer_count      (448'd0),
        .layer_degenerate (64'd0),
        .sigma            ({8{32'h40000000}}),
        .tile_idle        (tile_idle),
        .mem_reserve      (mem_reserve),
        .mem_read         (mem_read),
        .mem_read_addr    (mem_read_addr),
        .mem_read_data    (512'd0),
        .db_valid         (db_valid),
        .db_last          (db_last),
        .db_sel           (db_sel),
        .db_data          (db_data),
        .order_valid      (order_valid),
        .order_tile       (order_tile),
        .order_pop        (order_pop)
    );

    collect #(
        .NUM_TILES (NUM_TILES)
    ) u_collect (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .order_valid       (order_valid),
        .order_tile        (order_tile),
        .order_pop         (order_pop),
        .rb_req            (req_seen),
        .rb_gnt            (rb_gnt),
        .rb_valid          (return_valid),
        .rb_last           (return_last),
        .rb_data           (return_data),
        .z                 ({8{32'h3F800000}}),
        .threshold         (32'h3F19999A),
        .slot_tag          (64'd0),
        .slot_frame        (32'd0),
        .slot_format_error (8'd0),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .res_ready         (1'b1)
    );

    always #0.52 clk = ~clk;

    reg  [39:0] job_table [0:MAX_JOBS-1];
    integer     jobs = 0;
    integer     errors = 0;
    integer     cycle = 0;
    integer     headers = 0;
    integer     grants = 0;
    integer     contested = 0;
    integer     words = 0;
    integer     k;

    task fail;
        input string what;
        begin
            errors = errors + 1;
            if (errors < 20)
                $display("cycle %0d: %0s", cycle, what);
        end
    endtask

    function automatic [NUM_TILES-1:0] job_mask(input integer job);
        job_mask = job_table[job][NUM_TILES-1:0];
    endfunction

    function automatic integer job_delay(input integer job);
        job_delay = job_table[job][23:16];
    endfunction

    function automatic integer job_tile(input integer job);
        job_tile = job_table[job][31:28];
    endfunction

    // watchdog
    initial begin
        #200000;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // the tiles: a result is requested at its job's cycle, the request drops at the edge that
    // samples the grant, and three beats follow from the second cycle after it
    reg  [NUM_TILES-1:0] tile_req = {NUM_TILES{1'b0}};
    reg  [NUM_TILES-1:0] gnt_pipe [0:STAGES-1];
    reg  [NUM_TILES-1:0] req_pipe [0:STAGES-2];
    reg                  valid_pipe [0:STAGES-1];
    reg                  last_pipe [0:STAGES-1];
    reg  [63:0]          data_pipe [0:STAGES-1];
    wire [NUM_TILES-1:0] gnt_at_tile = gnt_pipe[STAGES-1];
    integer              request_at [0:NUM_TILES-1];
    integer              tile_job [0:NUM_TILES-1];
    integer              send_beat [0:NUM_TILES-1];
    integer              epoch = -1;
    reg                  tile_valid;
    reg                  tile_last;
    reg  [63:0]          tile_data;

    always @(posedge clk) begin : tiles
        integer t;
        integer job;

        gnt_pipe[0] <= rb_gnt;
        for (t = 1; t < STAGES; t = t + 1)
            gnt_pipe[t] <= gnt_pipe[t-1];

        tile_valid = 1'b0;
        tile_last = 1'b0;
        tile_data = 64'd0;
        for (t = 0; t < NUM_TILES; t = t + 1) begin
            job = tile_job[t];
            if (epoch >= 0 && job >= 0 && request_at[t] >= 0 && cycle == epoch + request_at[t])
                tile_req[t] <= 1'b1;
            if (gnt_at_tile[t]) begin
                if (!tile_req[t])
                    fail($sformatf("grant to tile %0d without a request", t));
                tile_req[t] <= 1'b0;
                send_beat[t] = -1;
            end else if (send_beat[t] >= -1 && send_beat[t] < 3) begin
                send_beat[t] = send_beat[t] + 1;
            end
            if (send_beat[t] >= 0 && send_beat[t] < 3) begin
                if (tile_valid)
                    fail("two tiles on the return bus in one cycle");
                tile_valid = 1'b1;
                tile_last = send_beat[t] == 2;
                case (send_beat[t])
                    0: tile_data = {36'd0, 20'(1000 + job), 1'b0, job_table[job][24], job_table[job][27:25],
                                    job_table[job][34:32]};
                    1: tile_data = {32'h40400000, 32'h3F800000};
                    default: tile_data = {32'h3E000000, 32'h3F000000};
                endcase
                if (send_beat[t] == 2) begin
                    request_at[t] = -1;
                    tile_job[t] = -1;
                end
            end
        end

        // the first entry of each beat pipe is the tile's own output register
        req_pipe[0] <= tile_req;
        valid_pipe[0] <= tile_valid;
        last_pipe[0] <= tile_last;
        data_pipe[0] <= tile_data;
        for (t = 1; t < STAGES - 1; t = t + 1)
            req_pipe[t] <= req_pipe[t-1];
        for (t = 1; t < STAGES; t = t + 1) begin
            valid_pipe[t] <= valid_pipe[t-1];
            last_pipe[t] <= last_pipe[t-1];
            data_pipe[t] <= data_pipe[t-1];
        end
        req_seen <= req_pipe[STAGES-2];
        return_valid <= valid_pipe[STAGES-1];
        return_last <= last_pipe[STAGES-1];
        return_data <= data_pipe[STAGES-1];
    end

    // grants against the model's order, one at a time
    integer grant_job = 0;
    reg     open_grant = 1'b0;

    always @(posedge clk) begin : grant_check
        integer t;
        integer count;

        if (rst_n) begin
            count = 0;
            for (t = 0; t < NUM_TILES; t = t + 1)
                if (rb_gnt[t])
                    count = count + 1;
            if (count > 1)
                fail($sformatf("grant to several tiles at once: %b", rb_gnt));
            if (count == 1) begin
                if (open_grant)
                    fail("grant before the previous result's last beat");
                if (grant_job >= headers)
                    fail($sformatf("grant %b for a job not yet dispatched", rb_gnt));
                else if (rb_gnt !== NUM_TILES'(1) << job_tile(grant_job))
                    fail($sformatf("grant %0d to %b, the model expects tile %0d", grant_job, rb_gnt, job_tile(grant_job)));
                else if (!req_seen[job_tile(grant_job)])
                    fail($sformatf("grant to tile %0d, whose request is not seen", job_tile(grant_job)));
                // a lower-numbered tile waiting too shows the order queue at work
                if ((req_seen & (rb_gnt - 1'b1)) != 0)
                    contested = contested + 1;
                open_grant = 1'b1;
                grant_job = grant_job + 1;
                grants = grants + 1;
            end
            if (return_valid && return_last)
                open_grant = 1'b0;
            if (res_valid)
                words = words + 1;
        end
    end

    // job headers on the dispatch bus, against the model's tile
    reg in_job = 1'b0;

    always @(posedge clk) begin : headers_seen
        if (rst_n && db_valid) begin
            if (!in_job) begin
                if (headers >= jobs)
                    fail("job header beyond the table");
                else if (db_sel !== NUM_TILES'(1) << job_tile(headers))
                    fail($sformatf("job %0d sent to %b, the model expects tile %0d", headers, db_sel, job_tile(headers)));
                else
                    tile_job[job_tile(headers)] = headers;
                headers = headers + 1;
            end
            in_job = !db_last;
        end
    end

    task automatic tick;
        begin
            @(posedge clk);
            #0.26;
        end
    endtask

    task automatic run_round;
        input integer first;
        integer       slot;
        integer       job;
        integer       start;
        begin
            slot = job_table[first][27:25];
            tile_idle = job_mask(first);
            admit = 1'b1;
            admit_slot = slot[2:0];
            tick;
            admit = 1'b0;
            layer_done[slot*8 +: 8] = 8'hFF;

            // a new idle set for each job once its header is on the bus
            for (job = first; job < first + LAYERS; job = job + 1) begin
                tile_idle = job_mask(job);
                start = cycle;
                while (headers <= job) begin
                    if (cycle - start > 100) begin
                        fail($sformatf("job %0d not dispatched", job));
                        finish_bench;
                    end
                    tick;
                end
            end
            tile_idle = {NUM_TILES{1'b0}};
            layer_done[slot*8 +: 8] = 8'h00;

            // requests, in the round's own pattern
            for (job = first; job < first + LAYERS; job = job + 1)
                request_at[job_tile(job)] = job_delay(job);
            wait_cycles(5);
            epoch = cycle + 1;
            start = cycle;
            while (grant_job < first + LAYERS || open_grant) begin
                if (cycle - start > 2000) begin
                    fail($sformatf("%0d of %0d grants of the round", grant_job - first, LAYERS));
                    finish_bench;
                end
                tick;
            end
            wait_cycles(60);
            epoch = -1;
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

    task automatic finish_bench;
        begin
            if (grants != jobs)
                fail($sformatf("%0d grants for %0d jobs", grants, jobs));
            if (contested == 0)
                fail("no grant passed over a lower-numbered tile's request");
            if (words != jobs / LAYERS)
                fail($sformatf("%0d result words for %0d clusters", words, jobs / LAYERS));
            $display("jobs %0d, grants %0d, over a lower-numbered request %0d, result words %0d, errors %0d",
                     jobs, grants, contested, words, errors);
            if (errors == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        end
    endtask

    initial begin : main
        integer first;

        for (k = 0; k < MAX_JOBS; k = k + 1)
            job_table[k] = 40'hFF_FFFF_FFFF;
        for (k = 0; k < NUM_TILES; k = k + 1) begin
            request_at[k] = -1;
            tile_job[k] = -1;
            send_beat[k] = 3;
        end
        for (k = 0; k < STAGES; k = k + 1)
            gnt_pipe[k] = {NUM_TILES{1'b0}};
        for (k = 0; k < STAGES - 1; k = k + 1)
            req_pipe[k] = {NUM_TILES{1'b0}};
        for (k = 0; k < STAGES; k = k + 1) begin
            valid_pipe[k] = 1'b0;
            last_pipe[k] = 1'b0;
            data_pipe[k] = 64'd0;
        end
        $readmemh("tests/unit/collect_cases.hex", job_table);
        while (jobs < MAX_JOBS && job_table[jobs] !== 40'hFF_FFFF_FFFF)
            jobs = jobs + 1;
        if (jobs == 0 || jobs % LAYERS != 0)
            fail($sformatf("bench: %0d jobs in the table", jobs));

        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(4);
        for (first = 0; first < jobs; first = first + LAYERS)
            run_round(first);
        finish_bench;
    end

endmodule
