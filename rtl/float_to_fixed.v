module float_to_fixed (
    input  wire [31:0] value,
    output reg  [15:0] fixed,
    output reg         saturated
);

    // value * 64 = significand * 2**(exponent - 144)
    wire [7:0]  exponent = value[30:23];
    wire        negative = value[31];
    wire [23:0] significand = {1'b1, value[22:0]};
    wire [7:0]  shift = 8'd144 - exponent;
    wire [47:0] aligned = {significand, 24'd0} >> shift[4:0];
    wire [14:0] whole = aligned[38:24];
    wire        part = |aligned[23:0];
    wire        below_one = exponent <= 8'd120;

    always @(*) begin
        if (exponent == 8'd0) begin
            fixed = 16'd0;
            saturated = 1'b0;
        end else if (exponent >= 8'd137 || (exponent == 8'd136 && (!negative || value[22:0] != 23'd0))) begin
            fixed = negative ? 16'h8000 : 16'h7FFF;
            saturated = 1'b1;
        end else if (exponent == 8'd136) begin
            fixed = 16'h8000;
            saturated = 1'b0;
        end else if (below_one) begin
            fixed = negative ? 16'hFFFF : 16'h0000;
            saturated = 1'b0;
        end else if (negative) begin
            fixed = 16'd0 - {1'b0, whole} - {15'd0, part};
            saturated = 1'b0;
        end else begin
            fixed = {1'b0, whole};
            saturated = 1'b0;
        end
    end

endmodule
