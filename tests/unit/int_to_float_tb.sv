module int_to_float_tb;

    localparam integer LATENCY = 2;
    localparam integer MAX_VECTORS = 20000;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         in_valid = 1'b0;
    reg  [39:0] value = 40'd0;
    wire        out_valid;
    wire [31:0] result;
    wire        narrow_valid;
    wire [31:0] narrow_result;

    reg  [39:0] vectors [0:2*MAX_VECTORS];
    reg  [31:0] expected [0:MAX_VECTORS-1];
    integer     count;
    integer     issued = 0;
    integer     checked = 0;
    integer     errors = 0;
    integer     cycle = 0;
    integer     issue_cycle [0:MAX_VECTORS-1];

    int_to_float #(
        .WIDTH (40)
    ) dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .value     (value),
        .out_valid (out_valid),
        .result    (result)
    );

    // a 20-bit instance sees the values that fit its width
    int_to_float #(
        .WIDTH (20)
    ) dut_narrow (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (in_valid),
        .value     (value[19:0]),
        .out_valid (narrow_valid),
        .result    (narrow_result)
    );

    integer narrow_checked = 0;

    always #5 clk = ~clk;

    // drive: one vector a cycle with occasional bubbles
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && issued < count && ($urandom % 8 != 0)) begin
            in_valid <= 1'b1;
            value <= vectors[1 + 2*issued];
            expected[issued] <= vectors[2 + 2*issued][31:0];
            issue_cycle[issued] <= cycle + 1;
            issued <= issued + 1;
        end else begin
            in_valid <= 1'b0;
            value <= {$urandom, $urandom};
        end
    end

    // check results in order and at the stated latency
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (result !== expected[checked] || cycle != issue_cycle[checked] + LATENCY) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mismatch %0d: int_to_float %010h gave %08h, expected %08h (latency %0d)",
                             checked, vectors[1 + 2*checked], result, expected[checked],
                             cycle - issue_cycle[checked]);
                end
            end
            if (vectors[1 + 2*checked][39:19] == 21'd0 || vectors[1 + 2*checked][39:19] == 21'h1FFFFF) begin
                narrow_checked = narrow_checked + 1;
                if (narrow_result !== expected[checked] || !narrow_valid) begin
                    errors = errors + 1;
                    $display("mismatch %0d: 20-bit int_to_float %05h gave %08h, expected %08h",
                             checked, vectors[1 + 2*checked][19:0], narrow_result, expected[checked]);
                end
            end
            checked = checked + 1;
        end
    end

    initial begin
        $readmemh("tests/cases/fp/int_to_float.hex", vectors);
        count = vectors[0][31:0];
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
        $display("int_to_float: %0d vectors checked, %0d of them also at 20 bits, %0d errors",
                 checked, narrow_checked, errors);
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
