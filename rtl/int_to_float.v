module int_to_float #(
    parameter integer WIDTH = 40
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] value,
    output wire             out_valid,
    output wire [31:0]      result
);

    localparam integer COUNT_BITS = $clog2(WIDTH + 1);

    function [COUNT_BITS-1:0] leading_zeros;
        input [WIDTH-1:0] word;
        integer k;
        begin
            leading_zeros = WIDTH[COUNT_BITS-1:0];
            for (k = 0; k < WIDTH; k = k + 1) begin
                if (word[k]) begin
                    leading_zeros = WIDTH[COUNT_BITS-1:0] - 1'b1 - k[COUNT_BITS-1:0];
                end
            end
        end
    endfunction

    // valid pipe
    reg [1:0] valid_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= 2'd0;
        end else begin
            valid_pipe <= {valid_pipe[0], in_valid};
        end
    end

    assign out_valid = valid_pipe[1];

    // stage 1: operand register
    reg [WIDTH-1:0] s1_value;

    always @(posedge clk) begin
        s1_value <= value;
    end

    // magnitude and normalisation
    wire             sign = s1_value[WIDTH-1];
    wire [WIDTH-1:0] magnitude = sign ? {WIDTH{1'b0}} - s1_value : s1_value;
    wire [COUNT_BITS-1:0] zeros = leading_zeros(magnitude);
    wire [WIDTH-1:0] normal = magnitude << zeros;

    // round to 24 bits, nearest even; the padding lets any width take the same slices
    wire [WIDTH+25:0] padded = {normal, 26'd0};
    wire [23:0] kept = padded[WIDTH+25:WIDTH+2];
    wire        guard = padded[WIDTH+1];
    wire        sticky = |padded[WIDTH:0];
    wire        round_up = guard && (sticky || kept[0]);
    wire [24:0] rounded = {1'b0, kept} + {24'd0, round_up};
    wire [7:0]  exponent = 8'd126 + WIDTH[7:0] - {{(8-COUNT_BITS){1'b0}}, zeros} + {7'd0, rounded[24]};
    wire [22:0] fraction = rounded[24] ? 23'd0 : rounded[22:0];

    reg [31:0] s2_result;

    always @(posedge clk) begin
        if (magnitude == {WIDTH{1'b0}}) begin
            s2_result <= 32'd0;
        end else begin
            s2_result <= {sign, exponent, fraction};
        end
    end

    assign result = s2_result;

endmodule
