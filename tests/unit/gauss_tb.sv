module gauss_tb;

    localparam integer LATENCY = 4;
    localparam integer MAX_VECTORS = 20000;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [31:0] z = 32'd0;
    wire        out_valid;
    wire [31:0] result;

    reg  [31:0] vectors [0:2*MAX_VECTORS];
    reg  [31:0] expected [0:MAX_VECTORS-1];
    integer     count;
    integer     issued = 0;
    integer     checked = 0;
    integer     errors = 0;
    integer     cycle = 0;
    integer     issue_cycle [0:MAX_VECTORS-1];

    gauss dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .z         (z),
        .out_valid (out_valid),
        .result    (result)
    );

    always #5 clk = ~clk;

    // drive: one vector a cycle with occasional bubbles
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && issued < count && ($urandom % 8 != 0)) begin
            in_valid <= 1'b1;
            z <= vectors[1 + 2*issued];
            expected[issued] <= vectors[2 + 2*issued];
            issue_cycle[issued] <= cycle + 1;
            issued <= issued + 1;
        end else begin
            in_valid <= 1'b0;
            z <= $urandom;
        end
    end

    // check results in order and at the stated latency
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (result !== expected[checked] || cycle != issue_cycle[checked] + LATENCY) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mismatch %0d: gauss %08h gave %08h, expected %08h (latency %0d)",
                             checked, vectors[1 + 2*checked], result, expected[checked],
                             cycle - issue_cycle[checked]);
                end
            end
            checked = checked + 1;
        end
    end

    initial begin
        $readmemh("tests/cases/fp/gauss.hex", vectors);
        count = vectors[0];
        if (count <= 0 || count > MAX_VECTORS) begin
            $display("vector file unreadable");
            $display("BENCH FAIL");
            $finish;
        end
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        wait (checked == count);
        repeat (2 * LATENCY) @(posedge clk);
        if (out_valid) begin
            errors = errors + 1;
            $display("result valid without an operation");
        end
        $display("gauss: %0d vectors checked, %0d errors", checked, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

    initial begin
        #(20 * MAX_VECTORS * 10);
        $display("timeout after %0d of %0d vectors", checked, count);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
