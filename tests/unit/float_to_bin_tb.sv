module float_to_bin_tb;

    localparam integer MAX_VECTORS = 20000;

    reg  [31:0] value;
    wire [2:0]  bin;

    reg  [31:0] vectors [0:4*MAX_VECTORS];
    integer     count;
    integer     k;
    integer     errors = 0;

    float_to_bin dut (
        .value (value),
        .bin   (bin)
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
            if (bin !== vectors[2 + 4*k][2:0]) begin
                errors = errors + 1;
                if (errors <= 10) begin
                    $display("mismatch %0d: float_to_bin %08h gave %0d, expected %0d",
                             k, value, bin, vectors[2 + 4*k]);
                end
            end
        end
        $display("float_to_bin: %0d vectors checked, %0d errors", count, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
