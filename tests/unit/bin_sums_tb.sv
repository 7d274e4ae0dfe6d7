module bin_sums_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         clear = 1'b0;
    reg         add_enable = 1'b0;
    reg  [2:0]  add_index = 3'd0;
    reg  [13:0] add_energy = 14'd0;
    reg  [2:0]  read_index = 3'd0;
    wire [19:0] read_data;

    reg  [19:0] expected [0:7];
    reg  [31:0] random_word;
    integer     errors = 0;
    integer     checks = 0;
    integer     job;
    integer     cell_index;
    integer     k;

    bin_sums dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .clear      (clear),
        .add_enable (add_enable),
        .add_index  (add_index),
        .add_energy (add_energy),
        .read_index (read_index),
        .read_data  (read_data)
    );

    always #5 clk = ~clk;

    initial begin
        #2000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    task check_bins;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                read_index = k[2:0];
                #1;
                checks = checks + 1;
                if (read_data !== expected[k]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("mismatch t=%0t bin %0d: %0d expected %0d", $time, k, read_data, expected[k]);
                end
            end
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        for (job = 0; job < 200; job = job + 1) begin
            @(negedge clk);
            clear = 1'b1;
            for (k = 0; k < 8; k = k + 1)
                expected[k] = 20'd0;
            @(negedge clk);
            clear = 1'b0;

            // 64 cells, back to back, often into one bin, full scale in some jobs
            for (cell_index = 0; cell_index < 64; cell_index = cell_index + 1) begin
                random_word = $urandom;
                add_enable = job % 5 == 0 ? 1'b1 : random_word[31] | random_word[30];
                add_index = job % 7 == 0 ? 3'd5 : random_word[2:0];
                add_energy = job % 3 == 0 ? 14'h3FFF : random_word[21:8];
                read_index = random_word[26:24];
                #1;
                checks = checks + 1;
                if (read_data !== expected[read_index]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("mismatch t=%0t bin %0d: %0d expected %0d", $time, read_index, read_data,
                                 expected[read_index]);
                end
                if (add_enable)
                    expected[add_index] = expected[add_index] + {6'd0, add_energy};
                @(negedge clk);
            end
            add_enable = 1'b0;
            check_bins();
        end

        $display("checks %0d, errors %0d", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
