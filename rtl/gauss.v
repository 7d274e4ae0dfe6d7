module gauss (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] z,
    output wire        out_valid,
    output wire [31:0] result
);

    function [4:0] leading_zeros;
        input [23:0] value;
        integer k;
        begin
            leading_zeros = 5'd24;
            for (k = 0; k < 24; k = k + 1) begin
                if (value[k]) begin
                    leading_zeros = 5'd23 - k[4:0];
                end
            end
        end
    endfunction

    // valid pipe
    reg [3:0] valid_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= 4'd0;
        end else begin
            valid_pipe <= {valid_pipe[2:0], in_valid};
        end
    end

    assign out_valid = valid_pipe[3];

    // stage 1: operand register
    reg [30:0] s1_z;

    always @(posedge clk) begin
        s1_z <= z[30:0];
    end

    // |z| with 20 fraction bits, truncated; 8 and above gives zero
    wire [7:0]  exponent = s1_z[30:23];
    wire [23:0] significand = {exponent != 8'd0, s1_z[22:0]};
    wire        beyond = exponent >= 8'd130;
    wire [7:0]  shift = 8'd130 - exponent;
    wire [22:0] position = shift >= 8'd24 ? 23'd0 : significand[23:1] >> (shift - 8'd1);

    wire [23:0] table_value;
    wire [20:0] table_step;

    gauss_table u_table (
        .index (position[22:16]),
        .value (table_value),
        .step  (table_step)
    );

    // stage 2 registers
    reg [23:0] s2_value;
    reg [20:0] s2_step;
    reg [15:0] s2_offset;
    reg        s2_beyond;

    always @(posedge clk) begin
        s2_value <= table_value;
        s2_step <= table_step;
        s2_offset <= position[15:0];
        s2_beyond <= beyond;
    end

    // interpolate; the arithmetic shift floors the negative product
    wire signed [37:0] slope_product = $signed({1'b0, s2_offset}) * $signed(s2_step);
    wire signed [24:0] interpolated = $signed({1'b0, s2_value}) + $signed(slope_product[37:16]);
    wire [23:0] level = s2_beyond ? 24'd0 : interpolated[23:0];

    // stage 3 registers
    reg [23:0] s3_level;

    always @(posedge clk) begin
        s3_level <= level;
    end

    // normalise to binary32
    wire [4:0]  zeros = leading_zeros(s3_level);
    wire [23:0] normal = s3_level << zeros;
    wire [7:0]  result_exponent = 8'd126 - {3'd0, zeros};

    reg [31:0] s4_result;

    always @(posedge clk) begin
        if (s3_level == 24'd0) begin
            s4_result <= 32'd0;
        end else begin
            s4_result <= {1'b0, result_exponent, normal[22:0]};
        end
    end

    assign result = s4_result;

endmodule
