module tile_tx_tb;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          load = 1'b0;
    reg  [191:0] load_data = 192'd0;
    wire         full;
    wire         rb_req;
    reg          rb_gnt = 1'b0;
    wire         rb_valid;
    wire         rb_last;
    wire [63:0]  rb_data;

    tile_tx dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .load      (load),
        .load_data (load_data),
        .full      (full),
        .rb_req    (rb_req),
        .rb_gnt    (rb_gnt),
        .rb_valid  (rb_valid),
        .rb_last   (rb_last),
        .rb_data   (rb_data)
    );

    always #5 clk = ~clk;

    initial begin
        #2000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    reg  [191:0] queued [0:3];
    reg  [191:0] sending_result;
    reg  [31:0]  random_word;
    integer      errors = 0;
    integer      checks = 0;
    integer      cycle = 0;
    integer      loads = 0;
    integer      results = 0;
    integer      grant_cycle = -100;
    integer      load_cycle = -100;
    integer      req_wait = 0;
    integer      beat;
    reg          req_expected = 1'b0;

    task fail;
        input [8*40-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 12)
                $display("mismatch cycle %0d: %0s", cycle, what);
        end
    endtask

    // engine side: a new result whenever the buffer is free, after a random pause
    always @(negedge clk) begin
        load <= 1'b0;
        if (rst_n && !full && !load && loads < 300) begin
            random_word = $urandom;
            if (random_word[2:0] == 3'd0 || loads % 50 == 0) begin
                load <= 1'b1;
                load_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            end
        end
    end

    // collect side: one grant pulse after a random wait while rb_req is high
    always @(negedge clk) begin
        rb_gnt <= 1'b0;
        if (rst_n && rb_req && cycle > grant_cycle + 4) begin
            random_word = $urandom;
            if (random_word[1:0] == 2'd0 || req_wait > 6) begin
                rb_gnt <= 1'b1;
                req_wait = 0;
            end else begin
                req_wait = req_wait + 1;
            end
        end
    end

    // cycle n is the edge that samples the pins
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            if (load && !full) begin
                sending_result = load_data;
                load_cycle = cycle;
                loads = loads + 1;
            end
            if (rb_gnt)
                grant_cycle = cycle;
        end
    end

    always @(posedge clk) begin
        #1;
        if (rst_n) begin
            checks = checks + 1;
            beat = cycle - grant_cycle - 1;
            if (beat >= 0 && beat < 3) begin
                if (!rb_valid || rb_last !== (beat == 2) || rb_data !== sending_result[64 * beat +: 64])
                    fail("beat");
                if (beat == 2)
                    results = results + 1;
            end else if (rb_valid || rb_last || rb_data !== 64'd0) begin
                fail("bus not idle");
            end

            // rb_req rises with the load and drops at the edge that samples the grant
            if (cycle == load_cycle)
                req_expected = 1'b1;
            if (cycle == grant_cycle)
                req_expected = 1'b0;
            if (rb_req !== req_expected)
                fail("rb_req");
            if (full !== (req_expected || (beat >= -1 && beat < 2)))
                fail("full");
        end
    end

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        wait (loads == 300);
        repeat (40) @(posedge clk);
        checks = checks + 1;
        if (results != 300 || rb_req || full)
            fail("results sent");
        $display("checks %0d, results %0d, errors %0d", checks, results, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
