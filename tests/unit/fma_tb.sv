module fma_tb;

    localparam integer LATENCY = 6;
    localparam integer MAX_VECTORS = 20000;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [31:0] a = 32'd0;
    reg  [31:0] b = 32'd0;
    reg  [31:0] c = 32'd0;
    wire        out_valid;
    wire [31:0] result;

    reg  [31:0] vectors [0:4*MAX_VECTORS];
    reg  [31:0] expected [0:MAX_VECTORS-1];
    integer     count;
    integer     issued = 0;
    integer     checked = 0;
    integer     errors = 0;
    integer     cycle = 0;
    integer     issue_cycle [0:MAX_VECTORS-1];
    string      path = "tests/cases/fp/fma.hex";

    fma dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .a         (a),
        .b         (b),
        .c         (c),
        .out_valid (out_valid),
        .result    (result)
    );

    always #5 clk = ~clk;

    // drive: one vector a cycle with occasional bubbles
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && issued < count && ($urandom % 8 != 0)) begin
            in_valid <= 1'b1;
            a <= vectors[1 + 4*issued];
            b <= vectors[2 + 4*issued];
            c <= vectors[3 + 4*issued];
            expected[issued] <= vectors[4 + 4*issued];
            issue_cycle[issued] <= cycle + 1;
            issued <= issued + 1;
        end else begin
            in_valid <= 1'b0;
            a <= $urandom;
            b <= $urandom;
            c <= $urandom;
        end
    end

    // check results in order and at the stated latency
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (result !== expected[checked] || cycle != issue_cycle[checked] + LATENCY) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mismatch %0d: %08h * %08h + %08h gave %08h, expected %08h (latency %0d)",
                             checked, vectors[1 + 4*checked], vectors[2 + 4*checked],
                             vectors[3 + 4*checked], result, expected[checked],
                             cycle - issue_cycle[checked]);
                end
            end
            checked = checked + 1;
        end
    end

    initial begin
        if ($value$plusargs("vectors=%s", path))
            $display("vectors from %s", path);
        $readmemh(path, vectors);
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
        $display("fma: %0d vectors checked, %0d errors", checked, errors);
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
