`timescale 1ns/1ps

module fit_tile_tb;

    localparam TILE_CHAINS = 17;
    localparam JOB_BEATS = 33;
    localparam JOB_WORDS = 36;
    localparam MAX_JOBS = 200;
    localparam ERRORS_SHOWN = 10;
    localparam CHECKS = 12;

    // the outputs may answer rst_n a cycle late, as through a pin register, so they are judged
    // again from the second edge after rst_n is sampled high
    localparam RESET_LATENCY = 1;

    // a tile that shows no progress for this long is taken as hung
    localparam STALL_CYCLES = 4000;
    localparam MAX_CYCLES = 1500000;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         db_valid = 1'b0;
    reg         db_sel = 1'b0;
    reg         db_last = 1'b0;
    reg  [63:0] db_data = 64'd0;
    reg         rb_gnt = 1'b0;
    wire        tile_idle;
    wire        rb_req;
    wire        rb_valid;
    wire        rb_last;
    wire [63:0] rb_data;
    wire [TILE_CHAINS-1:0] scan_out;

    fit_tile dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .db_valid  (db_valid),
        .db_sel    (db_sel),
        .db_last   (db_last),
        .db_data   (db_data),
        .tile_idle (tile_idle),
        .rb_req    (rb_req),
        .rb_gnt    (rb_gnt),
        .rb_valid  (rb_valid),
        .rb_last   (rb_last),
        .rb_data   (rb_data),
        .scan_en   (1'b0),
        .scan_in   ({TILE_CHAINS{1'b0}}),
        .scan_out  (scan_out)
    );

    // run settings
    string      test = "jobs";
    string      vector_set = "directed";
    integer     seed = 1;
    real        period_ns = 1.04;
    reg  [63:0] vectors [0:MAX_JOBS*JOB_WORDS];
    integer     job_count = 0;

    // scoreboard, written by the monitor alone
    integer     errors = 0;
    integer     check_errors [0:CHECKS-1];
    integer     cycle = 0;
    integer     settle = 1;
    reg         prev_checked = 1'b0;
    reg         idle_prev = 1'b0;
    reg         header_prev = 1'b0;
    reg         req_prev = 1'b0;
    reg         gnt_prev = 1'b0;
    reg  [3:0]  gnt_history = 4'd0;
    integer     jobs_taken = 0;
    integer     grants = 0;
    integer     results_done = 0;
    integer     job_of [0:15];
    integer     return_job = 0;
    integer     beats_compared = 0;
    integer     total_jobs = 0;
    integer     total_results = 0;
    integer     total_discarded = 0;
    integer     header_cycle = 0;
    reg         timing_open = 1'b0;
    reg         idle_fell = 1'b0;
    integer     fit_min = 0;
    integer     fit_max = 0;
    integer     fits_timed = 0;
    integer     progress_cycle = 0;

    // driver state, read by the monitor at the edge that samples it
    reg         header_beat = 1'b0;
    integer     db_job = 0;
    reg         eager = 1'b0;

    // the reset runs go on to their next case after a hang, from a long reset
    reg         recover = 1'b0;
    reg         stalled = 1'b0;
    reg         short_pulses = 1'b0;
    string      pulse = "long";

    // grant policy
    reg         grant_hold = 1'b0;
    integer     grant_delay_max = 0;
    integer     grant_delay = 0;
    integer     grant_wait = 0;
    integer     grant_busy = 0;

    integer     beat;
    integer     index;
    integer     round;
    integer     length;
    integer     offset;
    integer     fit_cycles_seen = 0;

    // clock
    initial begin
        if ($value$plusargs("period_ns=%f", period_ns))
            $display("clock period %0.3f ns", period_ns);
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    end

    // watchdog
    always @(posedge clk) begin
        if (cycle > MAX_CYCLES || errors > 1000) begin
            errors = errors + 1;
            $error("cycle %0d: run stopped (%0d errors)", cycle, errors);
            finish_run;
        end
        if (cycle - progress_cycle > STALL_CYCLES && !stalled) begin
            if (counted(11))
                $error("cycle %0d: no progress for %0d cycles (jobs %0d, grants %0d, results %0d, tile_idle %b, rb_req %b)",
                       cycle, STALL_CYCLES, jobs_taken, grants, results_done, tile_idle, rb_req);
            if (recover)
                stalled = 1'b1;
            else
                finish_run;
        end
    end

    function integer random_below;
        input integer limit;
        begin
            random_below = (limit <= 1) ? 0 : ($unsigned($random(seed)) % limit);
        end
    endfunction

    // counts an error of one check and tells whether to print it
    function counted;
        input integer check;
        begin
            errors = errors + 1;
            check_errors[check] = check_errors[check] + 1;
            counted = check_errors[check] <= ERRORS_SHOWN;
        end
    endfunction

    function is_not_finite;
        input [31:0] value;
        begin
            is_not_finite = (value[30:23] == 8'hFF);
        end
    endfunction

    function [63:0] expected_beat;
        input integer job;
        input integer number;
        begin
            expected_beat = vectors[1 + job * JOB_WORDS + JOB_BEATS + number];
        end
    endfunction

    // monitor: every check is made on the values sampled at the rising edge
    always @(posedge clk) begin : monitor
        reg         checked;
        reg         expect_valid;
        reg         expect_last;
        integer     expect_number;
        integer     owed;
        reg  [63:0] expect_data;

        cycle = cycle + 1;
        if (!rst_n)
            settle = RESET_LATENCY + 1;
        else if (settle > 0)
            settle = settle - 1;
        checked = (settle == 0);

        expect_valid = |gnt_history[3:1];
        expect_last = gnt_history[3];
        expect_number = gnt_history[1] ? 0 : gnt_history[2] ? 1 : 2;
        owed = jobs_taken - results_done;

        if (checked) begin
            // tile_idle
            if (header_prev && tile_idle) begin
                if (counted(0))
                    $error("cycle %0d: tile_idle still high in the cycle after a header", cycle);
            end
            if (prev_checked && idle_prev && !header_prev && !tile_idle) begin
                if (counted(1))
                    $error("cycle %0d: tile_idle fell with no header", cycle);
            end
            if (tile_idle && owed > 1) begin
                if (counted(2))
                    $error("cycle %0d: tile_idle high while %0d results are unsent", cycle, owed);
            end
            if (tile_idle && owed == 1 && grants == results_done && !rb_req) begin
                if (counted(3))
                    $error("cycle %0d: tile_idle high while the last result is neither requested nor sent", cycle);
            end

            // rb_req
            if (prev_checked && req_prev && gnt_prev && rb_req) begin
                if (counted(4))
                    $error("cycle %0d: rb_req still high in the cycle after rb_gnt", cycle);
            end
            if (prev_checked && req_prev && !gnt_prev && !rb_req) begin
                if (counted(5))
                    $error("cycle %0d: rb_req fell with no grant", cycle);
            end
            if (rb_req && jobs_taken - grants < 1) begin
                if (counted(6))
                    $error("cycle %0d: rb_req high with no result owed (jobs %0d, grants %0d)", cycle, jobs_taken, grants);
            end

            // return beats
            if (rb_valid !== expect_valid || rb_last !== expect_last) begin
                if (counted(7))
                    $error("cycle %0d: rb_valid %b rb_last %b, expected %b %b (grants at -2..-4: %b)",
                           cycle, rb_valid, rb_last, expect_valid, expect_last, gnt_history[3:1]);
            end
            if (!rb_valid && rb_data !== 64'd0) begin
                if (counted(8))
                    $error("cycle %0d: rb_data %h while rb_valid is low", cycle, rb_data);
            end
            if (rb_valid === 1'b1 && expect_valid) begin
                expect_data = expected_beat(return_job, expect_number);
                beats_compared = beats_compared + 1;
                if (rb_data !== expect_data) begin
                    if (counted(9))
                        $error("cycle %0d: job %0d beat %0d is %h, the model gives %h",
                               cycle, return_job, expect_number, rb_data, expect_data);
                end
                if (expect_number > 0 && (is_not_finite(rb_data[31:0]) || is_not_finite(rb_data[63:32]))) begin
                    if (counted(10))
                        $error("cycle %0d: job %0d beat %0d holds a NaN or infinity: %h",
                               cycle, return_job, expect_number, rb_data);
                end
            end
        end

        // bench's own rules
        if (header_beat && rst_n && !tile_idle) begin
            errors = errors + 1;
            $error("cycle %0d: the bench sent a header while tile_idle was low", cycle);
        end
        if (rb_gnt && !rb_req) begin
            errors = errors + 1;
            $error("cycle %0d: the bench granted with no request", cycle);
        end

        // fit time, from a header to the first edge after it at which tile_idle is high again
        if (timing_open && !tile_idle)
            idle_fell = 1'b1;
        if (timing_open && idle_fell && tile_idle && checked) begin
            timing_open = 1'b0;
            fits_timed = fits_timed + 1;
            if (fits_timed == 1 || cycle - header_cycle < fit_min)
                fit_min = cycle - header_cycle;
            if (cycle - header_cycle > fit_max)
                fit_max = cycle - header_cycle;
            progress_cycle = cycle;
        end

        // counters
        if (!rst_n) begin
            total_discarded = total_discarded + jobs_taken - results_done;
            jobs_taken = 0;
            grants = 0;
            results_done = 0;
            gnt_history = 4'd0;
            timing_open = 1'b0;
            progress_cycle = cycle;
        end else begin
            if (header_beat) begin
                job_of[jobs_taken % 16] = db_job;
                jobs_taken = jobs_taken + 1;
                total_jobs = total_jobs + 1;
                header_cycle = cycle;
                timing_open = 1'b1;
                idle_fell = 1'b0;
                progress_cycle = cycle;
            end
            if (rb_gnt) begin
                return_job = job_of[grants % 16];
                grants = grants + 1;
                progress_cycle = cycle;
            end
            if (checked && expect_last) begin
                results_done = results_done + 1;
                total_results = total_results + 1;
                progress_cycle = cycle;
            end
            gnt_history = {gnt_history[2:0], rb_gnt};
        end
        if (!rst_n || !checked)
            gnt_history = 4'd0;

        prev_checked = checked;
        idle_prev = tile_idle;
        header_prev = header_beat && rst_n;
        req_prev = rb_req;
        gnt_prev = rb_gnt && rst_n;
    end

    // grants: decided a quarter cycle after each rising edge, so that the bus driver, which acts
    // on falling edges, sees every grant before the edge that samples it
    always @(posedge clk) begin
        #(period_ns / 4.0);
        if (rb_gnt) begin
            rb_gnt = 1'b0;
            grant_busy = 3;
        end else if (grant_busy > 0) begin
            grant_busy = grant_busy - 1;
        end else if (rst_n && settle == 0 && rb_req && !grant_hold) begin
            if (grant_wait >= grant_delay) begin
                rb_gnt = 1'b1;
                grant_wait = 0;
                grant_delay = random_below(grant_delay_max + 1);
            end else begin
                grant_wait = grant_wait + 1;
            end
        end
        if (!rst_n) begin
            rb_gnt = 1'b0;
            grant_busy = 0;
            grant_wait = 0;
        end
    end

    // bus driving, always from just after a falling edge
    task bus_quiet;
        begin
            db_valid = 1'b0;
            db_sel = 1'b0;
            db_last = 1'b0;
            db_data = 64'd0;
            header_beat = 1'b0;
        end
    endtask

    // beats for other tiles, and noise while the bus is idle
    task bus_noise;
        begin
            header_beat = 1'b0;
            db_valid = random_below(2);
            db_sel = db_valid ? 1'b0 : random_below(2);
            db_last = random_below(4) == 0;
            db_data = {$random(seed), $random(seed)};
        end
    endtask

    task idle_cycle;
        input noisy;
        begin
            if (noisy)
                bus_noise;
            else
                bus_quiet;
            @(negedge clk);
        end
    endtask

    task wait_idle;
        input noisy;
        begin
            while (!(tile_idle && rst_n && (settle == 0 || eager)) && !stalled)
                idle_cycle(noisy);
        end
    endtask

    // one job; a reset can cut it at beat stop (JOB_BEATS for none)
    task send_job;
        input integer job;
        input integer stop;
        input integer reset_cycles;
        begin
            for (beat = stalled ? JOB_BEATS : 0; beat < JOB_BEATS; beat = beat + 1) begin
                if (beat == stop) begin
                    apply_reset(reset_cycles);
                    beat = JOB_BEATS;
                end else begin
                    db_valid = 1'b1;
                    db_sel = 1'b1;
                    db_last = (beat == JOB_BEATS - 1);
                    db_data = vectors[1 + job * JOB_WORDS + beat];
                    header_beat = (beat == 0);
                    db_job = job;
                    @(negedge clk);
                end
            end
            bus_quiet;
        end
    endtask

    task apply_reset;
        input integer cycles;
        begin
            bus_quiet;
            rst_n = 1'b0;
            repeat (cycles) @(negedge clk);
            rst_n = 1'b1;
        end
    endtask

    // waits until every job taken has returned its result
    task drain;
        input noisy;
        begin
            while ((results_done < jobs_taken || rb_req) && !stalled)
                idle_cycle(noisy);
        end
    endtask

    task load_vectors;
        input string name;
        string path;
        begin
            path = {"tests/cases/fit_tile/", name, ".hex"};
            for (index = 0; index <= MAX_JOBS * JOB_WORDS; index = index + 1)
                vectors[index] = 64'd0;
            $readmemh(path, vectors);
            job_count = vectors[0];
            if (job_count < 1 || job_count > MAX_JOBS) begin
                errors = errors + 1;
                $error("%s holds %0d jobs", path, job_count);
                finish_run;
            end
            $display("%s: %0d jobs", path, job_count);
        end
    endtask

    task finish_run;
        begin
            $display("%0d jobs taken, %0d results, %0d discarded by reset, %0d beats compared, %0d errors, %0d cycles",
                     total_jobs, total_results, total_discarded, beats_compared, errors, cycle);
            $display("errors by check: idle after header %0d, idle fell %0d, idle with two results %0d, idle without request %0d, request after grant %0d, request fell %0d, request with none owed %0d, beat timing %0d, data while idle %0d, beat value %0d, not finite %0d, hang %0d",
                     check_errors[0], check_errors[1], check_errors[2], check_errors[3], check_errors[4],
                     check_errors[5], check_errors[6], check_errors[7], check_errors[8], check_errors[9],
                     check_errors[10], check_errors[11]);
            if (errors == 0 && total_results > 0 && total_results + total_discarded == total_jobs)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL");
            $finish;
        end
    endtask

    // directed and random jobs, headers after random gaps with other traffic, random grant delays
    task run_jobs;
        begin
            grant_delay_max = 40;
            for (index = 0; index < job_count; index = index + 1) begin
                wait_idle(1'b1);
                repeat (random_below(3) == 0 ? 0 : random_below(30))
                    idle_cycle(1'b1);
                wait_idle(1'b1);
                send_job(index, JOB_BEATS, 0);
                if (random_below(8) == 0)
                    drain(1'b1);
            end
            drain(1'b1);
        end
    endtask

    // back-to-back jobs, each header at the first edge that tile_idle allows, grants at once
    task run_workload;
        begin
            grant_delay_max = 0;
            for (index = 0; index < job_count; index = index + 1) begin
                wait_idle(1'b0);
                send_job(index, JOB_BEATS, 0);
            end
            drain(1'b0);
            if (fit_min != fit_max) begin
                errors = errors + 1;
                $error("fit time varies from %0d to %0d cycles", fit_min, fit_max);
            end
            $display("fit time %0d to %0d cycles over %0d jobs", fit_min, fit_max, fits_timed);
            $display("FIGURE fit_cycles %0d", fit_max);
        end
    endtask

    // a result held in the output buffer until the next job's program has ended
    task run_workload_hold;
        integer hold_start;
        integer sent;
        begin
            run_first_job;
            for (index = 1; index + 1 < job_count; index = index + 2) begin
                drain(1'b0);
                grant_hold = 1'b1;
                wait_idle(1'b0);
                send_job(index, JOB_BEATS, 0);
                while (!rb_req)
                    idle_cycle(1'b0);
                wait_idle(1'b0);
                send_job(index + 1, JOB_BEATS, 0);
                hold_start = cycle;
                repeat (fit_cycles_seen + 40 + random_below(400))
                    idle_cycle(1'b0);
                grant_hold = 1'b0;
                while (results_done < jobs_taken - 1)
                    idle_cycle(1'b0);
                sent = cycle;
                while (!tile_idle)
                    idle_cycle(1'b0);
                $display("result held %0d cycles; tile_idle rose %0d cycles after the buffer was sent",
                         sent - hold_start, cycle - sent);
            end
            drain(1'b0);
        end
    endtask

    // one job alone, for the fit time
    task run_first_job;
        begin
            grant_delay_max = 0;
            wait_idle(1'b0);
            send_job(0, JOB_BEATS, 0);
            drain(1'b0);
            fit_cycles_seen = fit_max;
        end
    endtask

    // rst_n in each cycle of a job load and at points of the program, then a job at once
    task run_reset_load;
        integer stop;
        begin
            run_first_job;
            round = 0;
            for (offset = 0; offset < JOB_BEATS + 12; offset = offset + 1) begin
                wait_idle(1'b0);
                if (offset < JOB_BEATS)
                    stop = offset;
                else
                    stop = JOB_BEATS + reset_point(offset - JOB_BEATS);
                reset_during_job(round % job_count, stop, pulse_cycles(0));
                round = round + 1;
            end
            drain(1'b0);
        end
    endtask

    // one cycle for short pulses, else at least the block's shortest rst_n pulse
    function integer pulse_cycles;
        input integer unused;
        begin
            pulse_cycles = short_pulses ? 1 : 8 + random_below(24);
        end
    endfunction

    // cycles after the last beat at which the program is cut
    function integer reset_point;
        input integer number;
        begin
            case (number)
                0: reset_point = 0;
                1: reset_point = 1;
                2: reset_point = 2;
                3: reset_point = 7;
                4: reset_point = 60;
                5: reset_point = 300;
                6: reset_point = 700;
                7: reset_point = fit_cycles_seen / 2;
                8: reset_point = fit_cycles_seen - JOB_BEATS - 2;
                9: reset_point = fit_cycles_seen - JOB_BEATS - 1;
                10: reset_point = fit_cycles_seen - JOB_BEATS;
                default: reset_point = fit_cycles_seen - JOB_BEATS + 1;
            endcase
        end
    endfunction

    // a job cut by rst_n at edge header + stop, then the next job at the first edge allowed
    task reset_during_job;
        input integer job;
        input integer stop;
        input integer cycles;
        begin
            if (stop < JOB_BEATS) begin
                send_job(job, stop, cycles);
            end else begin
                grant_hold = 1'b1;
                send_job(job, JOB_BEATS, 0);
                repeat (stop - JOB_BEATS)
                    @(negedge clk);
                apply_reset(cycles);
                grant_hold = 1'b0;
            end
            $display("cycle %0d: rst_n was low for %0d cycles from header + %0d", cycle, cycles, stop);
            reset_then_job((job + 1) % job_count);
        end
    endtask

    // the next job goes out in the first cycle after reset ends if tile_idle allows it
    task reset_then_job;
        input integer job;
        begin
            eager = 1'b1;
            wait_idle(1'b0);
            eager = 1'b0;
            send_job(job, JOB_BEATS, 0);
            drain(1'b0);
            if (stalled) begin
                $display("cycle %0d: long reset after the hang", cycle);
                apply_reset(16);
                stalled = 1'b0;
            end
        end
    endtask

    // rst_n in each cycle of a return: with one result, with a second job running, and with a
    // second result waiting behind the full buffer
    task run_reset_return;
        integer second;
        integer reset_cycles;
        begin
            grant_delay_max = 0;
            round = 0;
            for (second = 0; second < 3; second = second + 1) begin
                for (offset = -1; offset <= 5; offset = offset + 1) begin
                    grant_hold = 1'b1;
                    wait_idle(1'b0);
                    send_job(round % job_count, JOB_BEATS, 0);
                    round = round + 1;
                    while (!rb_req && !stalled)
                        idle_cycle(1'b0);
                    if (second > 0) begin
                        wait_idle(1'b0);
                        send_job(round % job_count, JOB_BEATS, 0);
                        round = round + 1;
                        repeat (second == 1 ? 20 + random_below(600) : fit_cycles_seen + 10)
                            idle_cycle(1'b0);
                    end
                    if (offset < 0) begin
                        repeat (random_below(8))
                            idle_cycle(1'b0);
                    end else begin
                        grant_hold = 1'b0;
                        while (!rb_gnt && !stalled)
                            idle_cycle(1'b0);
                        grant_hold = 1'b1;
                        repeat (offset)
                            @(negedge clk);
                    end
                    reset_cycles = pulse_cycles(0);
                    apply_reset(reset_cycles);
                    grant_hold = 1'b0;
                    if (offset < 0)
                        $display("cycle %0d: rst_n was low for %0d cycles, %0d jobs unfinished, none granted",
                                 cycle, reset_cycles, (second > 0) + 1);
                    else
                        $display("cycle %0d: rst_n was low for %0d cycles from rb_gnt + %0d, %0d jobs unfinished",
                                 cycle, reset_cycles, offset, (second > 0) + 1);
                    reset_then_job(round % job_count);
                    round = round + 1;
                end
            end
        end
    endtask

    // headers at the first edge allowed, other tiles' traffic right before and after
    task run_protocol;
        begin
            grant_delay_max = 3;
            for (index = 0; index < job_count; index = index + 1) begin
                wait_idle(1'b1);
                send_job(index, JOB_BEATS, 0);
                repeat (random_below(4))
                    idle_cycle(1'b1);
            end
            drain(1'b1);
        end
    endtask

    initial begin
        if ($value$plusargs("test=%s", test))
            $display("test %s", test);
        if ($value$plusargs("seed=%d", seed))
            $display("seed %0d", seed);
        if ($value$plusargs("set=%s", vector_set))
            $display("vector set %s", vector_set);
        if ($value$plusargs("pulse=%s", pulse))
            $display("rst_n pulses %s", pulse);
        short_pulses = (pulse == "short");
        for (index = 0; index < 16; index = index + 1)
            job_of[index] = 0;
        for (index = 0; index < CHECKS; index = index + 1)
            check_errors[index] = 0;

        if (test == "workload" || test == "workload_hold")
            load_vectors("workload");
        else if (test == "review")
            load_vectors("review");
        else if (test == "jobs")
            load_vectors(vector_set);
        else
            load_vectors("random");

        // reset from whatever state the tile starts in
        @(negedge clk);
        length = pulse_cycles(0);
        bus_quiet;
        apply_reset(length);

        if (test == "jobs" || test == "review")
            run_jobs;
        else if (test == "workload")
            run_workload;
        else if (test == "workload_hold")
            run_workload_hold;
        else if (test == "reset") begin
            recover = 1'b1;
            run_reset_load;
        end else if (test == "reset_return") begin
            recover = 1'b1;
            run_first_job;
            run_reset_return;
        end
        else if (test == "protocol")
            run_protocol;
        else begin
            errors = errors + 1;
            $error("unknown test %s", test);
        end

        repeat (50)
            idle_cycle(1'b0);
        finish_run;
    end

endmodule
