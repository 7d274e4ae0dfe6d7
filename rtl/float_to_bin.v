module float_to_bin (
    input  wire [31:0] value,
    output reg  [2:0]  bin
);

    wire [7:0] exponent = value[30:23];

    // negative values, zeros and values below 1 fall in bin 0
    always @(*) begin
        if (value[31] || exponent < 8'd127) begin
            bin = 3'd0;
        end else if (exponent == 8'd127) begin
            bin = 3'd1;
        end else if (exponent == 8'd128) begin
            bin = {2'b01, value[22]};
        end else if (exponent == 8'd129) begin
            bin = {1'b1, value[22:21]};
        end else begin
            bin = 3'd7;
        end
    end

endmodule
