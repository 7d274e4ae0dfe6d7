module float_to_fixed_tb;

    localparam integer MAX_VECTORS = 20000;

    reg  [31:0] value;
    wire [15:0] fixed;
    wire        saturated;

    reg  [31:0] vectors [0:4*MAX_VECTORS];
    integer     count;
    integer     k;
    integer     errors = 0;

    float_to_fixed dut (
        .value     (value),
        .fixed     (fixed),
        .saturated (saturated)
    );

    initial begin
        $readmemh("tests/cases/fp/conversions.hex", vectors);
        count = vectors[0];
        if (count <= 0 || count > MAX_VECTORS) begin
            $display("vector file unreadable");
            $display("BENCH FAIL");
            $finish;
        end
        for (k = 0; k < count; k = k + 1) begin
            value = vectors[1 + 4*k];
            #1;
            if (fixed !== vectors[3 + 4*k][15:0] || saturated !== vectors[4 + 4*k][0]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mismatch %0d: float_to_fixed %08h gave %04h %0d, expected %04h %0d",
                             k, value, fixed, saturated, vectors[3 + 4*k][15:0], vectors[4 + 4*k][0]);
                end
            end
        end
        $display("float_to_fixed: %0d vectors checked, %0d errors", count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
