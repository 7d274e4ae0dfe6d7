module cell_buffer_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         load_enable = 1'b0;
    reg  [4:0]  load_beat = 5'd0;
    reg  [63:0] load_data = 64'd0;
    reg  [1:0]  load_keep = 2'b11;
    reg         write_enable = 1'b0;
    reg  [5:0]  write_addr = 6'd0;
    reg  [31:0] write_data = 32'd0;
    reg  [5:0]  read_addr = 6'd0;
    wire [31:0] read_data;
    reg  [5:0]  energy_addr = 6'd0;
    wire [13:0] energy;

    reg  [31:0] expected [0:63];
    reg  [31:0] random_word;
    integer     errors = 0;
    integer     checks = 0;
    integer     cycle;
    integer     k;

    cell_buffer dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .load_enable  (load_enable),
        .load_beat    (load_beat),
        .load_data    (load_data),
        .load_keep    (load_keep),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .read_addr    (read_addr),
        .read_data    (read_data),
        .energy_addr  (energy_addr),
        .energy       (energy)
    );

    always #5 clk = ~clk;

    initial begin
        #2000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    task check_reads;
        begin
            checks = checks + 1;
            if (read_data !== expected[read_addr] || energy !== expected[energy_addr][13:0]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("mismatch t=%0t read %0d: %h expected %h, energy %0d: %h expected %h",
                             $time, read_addr, read_data, expected[read_addr],
                             energy_addr, energy, expected[energy_addr][13:0]);
            end
        end
    endtask

    task sweep;
        begin
            for (k = 0; k < 64; k = k + 1) begin
                read_addr = k[5:0];
                energy_addr = 6'd63 - k[5:0];
                #1;
                check_reads();
            end
        end
    endtask

    task load_job;
        begin
            for (k = 0; k < 32; k = k + 1) begin
                @(negedge clk);
                load_enable = 1'b1;
                load_beat = k[4:0];
                load_data = {$urandom, $urandom};
                load_keep = $urandom_range(0, 3) != 0 ? 2'b11 : {1'b0, k[0]};
                expected[2 * k] = load_keep[0] ? load_data[31:0] : 32'd0;
                expected[2 * k + 1] = load_keep[1] ? load_data[63:32] : 32'd0;
            end
            @(negedge clk);
            load_enable = 1'b0;
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        load_job();
        sweep();

        // scratch traffic with reads beside it
        for (cycle = 0; cycle < 5000; cycle = cycle + 1) begin
            @(negedge clk);
            random_word = $urandom;
            write_enable = random_word[0];
            write_addr = random_word[13:8];
            write_data = $urandom;
            read_addr = random_word[21:16];
            energy_addr = random_word[29:24];
            #1;
            check_reads();
            if (write_enable)
                expected[write_addr] = write_data;
        end
        @(negedge clk);
        write_enable = 1'b0;
        sweep();

        // a second job overwrites every entry
        load_job();
        sweep();

        // the gate enables are forced in reset, so every entry takes its input then
        @(negedge clk);
        write_data = $urandom;
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        for (k = 0; k < 64; k = k + 1)
            expected[k] = write_data;
        sweep();

        $display("checks %0d, errors %0d", checks, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
