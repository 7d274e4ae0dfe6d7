module tile_rx_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         db_valid = 1'b0;
    reg         db_sel = 1'b0;
    reg         db_last = 1'b0;
    reg  [63:0] db_data = 64'd0;

    wire        header;
    wire [2:0]  layer;
    wire [2:0]  slot;
    wire        degenerate;
    wire [31:0] sigma;
    wire        cell_valid;
    wire [4:0]  cell_beat;
    wire [63:0] cell_pair;
    wire [1:0]  cell_keep;
    wire        loaded;

    wire [19:0] s0;
    wire [28:0] sx;
    wire [28:0] sy;
    wire [36:0] sxx;
    wire [36:0] sxy;
    wire [36:0] syy;

    reg  [5:0]  read_addr = 6'd0;
    wire [31:0] read_data;
    wire [13:0] energy;

    tile_rx dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .db_valid   (db_valid),
        .db_sel     (db_sel),
        .db_last    (db_last),
        .db_data    (db_data),
        .idle       (1'b1),
        .header     (header),
        .layer      (layer),
        .slot       (slot),
        .degenerate (degenerate),
        .sigma      (sigma),
        .cell_valid (cell_valid),
        .cell_beat  (cell_beat),
        .cell_pair  (cell_pair),
        .cell_keep  (cell_keep),
        .loaded     (loaded)
    );

    moments u_moments (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .clear      (header),
        .cell_valid (cell_valid),
        .cell_pair  (cell_pair),
        .cell_keep  (cell_keep),
        .s0         (s0),
        .sx         (sx),
        .sy         (sy),
        .sxx        (sxx),
        .sxy        (sxy),
        .syy        (syy)
    );

    cell_buffer u_cells (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .load_enable  (cell_valid),
        .load_beat    (cell_beat),
        .load_data    (cell_pair),
        .load_keep    (cell_keep),
        .write_enable (1'b0),
        .write_addr   (6'd0),
        .write_data   (32'd0),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .energy_addr  (read_addr),
        .energy       (energy)
    );

    always #5 clk = ~clk;

    initial begin
        #5000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    reg  [31:0]        cell_word [0:63];
    reg  [63:0]        job_header;
    reg  [31:0]        random_word;
    reg  [6:0]         job_count;
    integer            errors = 0;
    integer            checks = 0;
    integer            job;
    integer            k;
    integer            gap;
    integer            loaded_pulses;
    integer            header_pulses;
    reg  signed [63:0] energy_value;
    reg  signed [63:0] x_value;
    reg  signed [63:0] y_value;
    reg  signed [63:0] sum [0:5];
    reg  signed [63:0] got [0:5];

    task fail;
        input [8*48-1:0] what;
        begin
            errors = errors + 1;
            if (errors < 12)
                $display("mismatch t=%0t job %0d: %0s", $time, job, what);
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && loaded)
            loaded_pulses = loaded_pulses + 1;
        if (rst_n && header)
            header_pulses = header_pulses + 1;
    end

    initial begin
        loaded_pulses = 0;
        header_pulses = 0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (job = 0; job < 400; job = job + 1) begin
            // other tiles' traffic on the broadcast bus
            gap = $urandom_range(4, 12);
            repeat (gap) begin
                @(negedge clk);
                random_word = $urandom;
                db_valid = random_word[0];
                db_sel = 1'b0;
                db_last = random_word[1];
                db_data = {$urandom, $urandom};
            end

            case (job % 8)
                0: job_count = 7'd0;
                1: job_count = 7'd64;
                2: job_count = 7'd1;
                3: job_count = 7'd63;
                default: begin
                    random_word = $urandom_range(0, 64);
                    job_count = random_word[6:0];
                end
            endcase
            for (k = 0; k < 64; k = k + 1) begin
                cell_word[k] = $urandom;
                if (job % 16 == 1)
                    cell_word[k] = {9'h100, 9'h100, 14'h3FFF};
                if (job % 16 == 9)
                    cell_word[k] = {9'h0FF, 9'h100, 14'h3FFF};
            end
            random_word = $urandom;
            job_header = {$urandom, 18'd0, random_word[0], job_count, random_word[6:4], random_word[10:8]};
            job_header[31:14] = random_word[31:14];

            @(negedge clk);
            db_valid = 1'b1;
            db_sel = 1'b1;
            db_last = 1'b0;
            db_data = job_header;
            for (k = 0; k < 32; k = k + 1) begin
                @(negedge clk);
                db_last = k == 31;
                db_data = {cell_word[2 * k + 1], cell_word[2 * k]};
            end
            @(negedge clk);
            db_valid = 1'b0;
            db_sel = 1'b0;
            db_last = 1'b0;

            // header fields, held through the job
            checks = checks + 1;
            if (layer !== job_header[2:0] || slot !== job_header[5:3]
                || degenerate !== job_header[13] || sigma !== job_header[63:32])
                fail("header fields");

            // reference sums over the cells below the count
            for (k = 0; k < 6; k = k + 1)
                sum[k] = 0;
            for (k = 0; k < 64; k = k + 1) begin
                if (k < job_count) begin
                    energy_value = {50'd0, cell_word[k][13:0]};
                    x_value = {{55{cell_word[k][22]}}, cell_word[k][22:14]};
                    y_value = {{55{cell_word[k][31]}}, cell_word[k][31:23]};
                    sum[0] = sum[0] + energy_value;
                    sum[1] = sum[1] + energy_value * x_value;
                    sum[2] = sum[2] + energy_value * y_value;
                    sum[3] = sum[3] + energy_value * x_value * x_value;
                    sum[4] = sum[4] + energy_value * x_value * y_value;
                    sum[5] = sum[5] + energy_value * y_value * y_value;
                end
            end

            // the last beat was registered one edge ago, the sums settle three edges after it
            repeat (3) @(posedge clk);
            #1;
            got[0] = {44'd0, s0};
            got[1] = {{35{sx[28]}}, sx};
            got[2] = {{35{sy[28]}}, sy};
            got[3] = {{27{sxx[36]}}, sxx};
            got[4] = {{27{sxy[36]}}, sxy};
            got[5] = {{27{syy[36]}}, syy};
            for (k = 0; k < 6; k = k + 1) begin
                checks = checks + 1;
                if (got[k] !== sum[k]) begin
                    fail("moment");
                    if (errors < 12)
                        $display("  moment %0d: %0d expected %0d", k, got[k], sum[k]);
                end
            end

            for (k = 0; k < 64; k = k + 1) begin
                read_addr = k[5:0];
                #1;
                checks = checks + 1;
                if (read_data !== (k < job_count ? cell_word[k] : 32'd0) || energy !== read_data[13:0])
                    fail("cell buffer");
            end
        end

        repeat (4) @(negedge clk);
        checks = checks + 1;
        if (loaded_pulses != 400 || header_pulses != 400)
            fail("pulse count");

        // a one-cycle reset among the cells: nothing in the moment pipeline is added after it
        job = 400;
        @(negedge clk);
        db_valid = 1'b1;
        db_sel = 1'b1;
        db_data = {32'h40000000, 18'd0, 1'b0, 7'd64, 6'd0};
        for (k = 0; k < 12; k = k + 1) begin
            @(negedge clk);
            random_word = $urandom;
            db_data = {$urandom | 32'd1, 18'd0, random_word[13:0] | 14'd1};
        end
        rst_n = 1'b0;
        @(posedge clk);
        #1;
        got[0] = {44'd0, s0};
        got[1] = {{35{sx[28]}}, sx};
        got[3] = {{27{sxx[36]}}, sxx};
        @(negedge clk);
        rst_n = 1'b1;
        db_valid = 1'b0;
        db_sel = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        checks = checks + 1;
        if (got[0] !== {44'd0, s0} || got[1] !== {{35{sx[28]}}, sx} || got[3] !== {{27{sxx[36]}}, sxx})
            fail("moments changed after a reset");

        $display("checks %0d, headers %0d, loads %0d, errors %0d", checks, header_pulses, loaded_pulses, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
