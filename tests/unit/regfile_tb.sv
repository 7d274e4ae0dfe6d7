module regfile_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [4:0]  read_addr [0:2];
    wire [31:0] read_data [0:2];
    wire [127:0] result_data;
    reg         write_enable0 = 1'b0;
    reg  [4:0]  write_addr0 = 5'd0;
    reg  [31:0] write_data0 = 32'd0;
    reg         write_enable1 = 1'b0;
    reg  [4:0]  write_addr1 = 5'd0;
    reg  [31:0] write_data1 = 32'd0;

    reg  [31:0] expected_entry [0:31];
    integer     errors = 0;
    integer     checks = 0;
    integer     bypass0_hits = 0;
    integer     bypass1_hits = 0;
    integer     cycle;
    integer     port;
    integer     k;
    reg  [31:0] random_word;

    regfile dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .read_addr0    (read_addr[0]),
        .read_addr1    (read_addr[1]),
        .read_addr2    (read_addr[2]),
        .read_data0    (read_data[0]),
        .read_data1    (read_data[1]),
        .read_data2    (read_data[2]),
        .write_enable0 (write_enable0),
        .write_addr0   (write_addr0),
        .write_data0   (write_data0),
        .write_enable1 (write_enable1),
        .write_addr1   (write_addr1),
        .write_data1   (write_data1),
        .result_data   (result_data)
    );

    always #5 clk = ~clk;

    initial begin
        #2000000;
        $display("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    function [31:0] expected_read;
        input [4:0] addr;
        begin
            if (write_enable0 && write_addr0 == addr)
                expected_read = write_data0;
            else if (write_enable1 && write_addr1 == addr)
                expected_read = write_data1;
            else
                expected_read = expected_entry[addr];
        end
    endfunction

    task check_reads;
        begin
            for (port = 0; port < 3; port = port + 1) begin
                checks = checks + 1;
                if (read_data[port] !== expected_read(read_addr[port])) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("mismatch t=%0t port %0d addr %0d: got %h expected %h",
                                 $time, port, read_addr[port], read_data[port], expected_read(read_addr[port]));
                end
                if (write_enable0 && write_addr0 == read_addr[port])
                    bypass0_hits = bypass0_hits + 1;
                else if (write_enable1 && write_addr1 == read_addr[port])
                    bypass1_hits = bypass1_hits + 1;
            end
            checks = checks + 1;
            if (result_data !== {expected_read(5'd31), expected_read(5'd30), expected_read(5'd29), expected_read(5'd28)}) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("mismatch t=%0t result registers: got %h", $time, result_data);
            end
        end
    endtask

    task commit_writes;
        begin
            if (write_enable0)
                expected_entry[write_addr0] = write_data0;
            if (write_enable1)
                expected_entry[write_addr1] = write_data1;
        end
    endtask

    initial begin
        for (port = 0; port < 3; port = port + 1)
            read_addr[port] = 5'd0;

        repeat (3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // fill every entry, two a cycle
        for (k = 0; k < 32; k = k + 2) begin
            write_enable0 = 1'b1;
            write_addr0 = k[4:0];
            write_data0 = $urandom;
            write_enable1 = 1'b1;
            write_addr1 = k[4:0] + 5'd1;
            write_data1 = $urandom;
            #1;
            commit_writes();
            @(negedge clk);
        end
        write_enable0 = 1'b0;
        write_enable1 = 1'b0;
        #1;
        for (k = 0; k < 32; k = k + 1) begin
            read_addr[k % 3] = k[4:0];
            #1;
            check_reads();
        end

        // an address on a port whose enable is low writes nothing
        for (k = 0; k < 32; k = k + 1) begin
            @(negedge clk);
            write_addr0 = k[4:0];
            write_data0 = $urandom;
            write_addr1 = 5'd31 - k[4:0];
            write_data1 = $urandom;
        end
        @(negedge clk);
        for (k = 0; k < 32; k = k + 1) begin
            read_addr[0] = k[4:0];
            read_addr[1] = 5'd31 - k[4:0];
            read_addr[2] = k[4:0] ^ 5'd13;
            #1;
            check_reads();
        end

        // bypass from each port into all three reads of the same cycle
        @(negedge clk);
        write_enable0 = 1'b1;
        write_addr0 = 5'd7;
        write_data0 = 32'hA5A5_0007;
        write_enable1 = 1'b1;
        write_addr1 = 5'd19;
        write_data1 = 32'h5A5A_0019;
        read_addr[0] = 5'd7;
        read_addr[1] = 5'd19;
        read_addr[2] = 5'd7;
        #1;
        check_reads();
        read_addr[2] = 5'd19;
        #1;
        check_reads();
        commit_writes();
        @(negedge clk);
        write_enable0 = 1'b0;
        write_enable1 = 1'b0;
        #1;
        check_reads();

        // random traffic, never both ports on one entry
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            random_word = $urandom;
            write_enable0 = random_word[0];
            write_enable1 = random_word[1];
            write_addr0 = random_word[12:8];
            write_addr1 = random_word[20:16];
            write_data0 = $urandom;
            write_data1 = $urandom;
            if (write_addr1 == write_addr0)
                write_addr1 = write_addr1 + 5'd1;
            for (port = 0; port < 3; port = port + 1) begin
                random_word = $urandom;
                case (random_word[1:0])
                    2'd0: read_addr[port] = write_addr0;
                    2'd1: read_addr[port] = write_addr1;
                    default: read_addr[port] = random_word[12:8];
                endcase
            end
            #1;
            check_reads();
            commit_writes();
        end

        @(negedge clk);
        write_enable0 = 1'b0;
        write_enable1 = 1'b0;
        #1;
        for (k = 0; k < 32; k = k + 1) begin
            read_addr[0] = k[4:0];
            read_addr[1] = 5'd31 - k[4:0];
            read_addr[2] = k[4:0];
            #1;
            check_reads();
        end

        $display("checks %0d, bypass port 0 %0d, bypass port 1 %0d, errors %0d",
                 checks, bypass0_hits, bypass1_hits, errors);
        if (errors == 0 && bypass0_hits > 0 && bypass1_hits > 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
