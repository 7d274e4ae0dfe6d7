module rcp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        square_root,
    input  wire [31:0] a,
    output wire        out_valid,
    output wire [31:0] result
);

    // valid pipe
    reg [5:0] valid_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_pipe <= 6'd0;
        end else begin
            valid_pipe <= {valid_pipe[4:0], in_valid};
        end
    end

    assign out_valid = valid_pipe[5];

    // stage 1: operand registers
    reg [31:0] s1_a;
    reg        s1_root;

    always @(posedge clk) begin
        s1_a <= a;
        s1_root <= square_root;
    end

    // unpack with flush and saturation
    wire        zero = s1_a[30:23] == 8'd0;
    wire        top = &s1_a[30:23];
    wire [7:0]  exponent = top ? 8'd254 : s1_a[30:23];
    wire [22:0] fraction = s1_a[22:0] | {23{top}};
    wire        power = fraction == 23'd0 && (!s1_root || exponent[0]);

    // result exponent for a significand in [0.5, 1)
    wire [8:0] rcp_exponent = 9'd253 - {1'b0, exponent};
    wire [8:0] rsq_exponent = (9'd380 - {1'b0, exponent}) >> 1;

    // seed line from the table
    wire [8:0]  table_index = {s1_root, s1_root & exponent[0], fraction[22:16]};
    wire [23:0] table_base;
    wire [12:0] table_slope;

    rcp_table u_table (
        .index (table_index),
        .base  (table_base),
        .slope (table_slope)
    );

    // both operations drop 9 bits of the slope product
    wire [11:0] offset = s1_root ? fraction[15:4] : {2'b00, fraction[15:9], 3'b000};
    wire [24:0] slope_product = table_slope * offset;

    // stage 2 registers
    reg [15:0] s2_slope_drop;
    reg [23:0] s2_base;
    reg [23:0] s2_significand;
    reg        s2_root;
    reg        s2_zero;
    reg        s2_power;
    reg        s2_sign;
    reg [8:0]  s2_exponent;

    always @(posedge clk) begin
        s2_slope_drop <= slope_product[24:9];
        s2_base <= table_base;
        s2_significand <= {1'b1, fraction};
        s2_root <= s1_root;
        s2_zero <= zero;
        s2_power <= power;
        s2_sign <= s1_a[31] & ~s1_root;
        s2_exponent <= s1_root ? rsq_exponent : rcp_exponent;
    end

    // seed; the last rsq interval can dip below one half, so it is held there
    wire [23:0] seed_line = s2_base - {8'd0, s2_slope_drop};
    wire [23:0] seed = (s2_root && !seed_line[23]) ? 24'h800000 : seed_line;

    // stage 3 registers
    reg [23:0] s3_seed;
    reg [23:0] s3_significand;
    reg        s3_root;
    reg        s3_zero;
    reg        s3_power;
    reg        s3_sign;
    reg [8:0]  s3_exponent;

    always @(posedge clk) begin
        s3_seed <= seed;
        s3_significand <= s2_significand;
        s3_root <= s2_root;
        s3_zero <= s2_zero;
        s3_power <= s2_power;
        s3_sign <= s2_sign;
        s3_exponent <= s2_exponent;
    end

    // newton residual 1 - m * x0, known to fit 27 bits, so only the low product bits are formed
    wire [26:0] seed_product = s3_significand * s3_seed[16:0];
    wire [14:0] residual = 15'd0 - seed_product[26:12] - {14'd0, |seed_product[11:0]};

    // stage 4 registers
    reg [14:0] s4_residual;
    reg [23:0] s4_seed;
    reg        s4_root;
    reg        s4_zero;
    reg        s4_power;
    reg        s4_sign;
    reg [8:0]  s4_exponent;

    always @(posedge clk) begin
        s4_residual <= residual;
        s4_seed <= s3_seed;
        s4_root <= s3_root;
        s4_zero <= s3_zero;
        s4_power <= s3_power;
        s4_sign <= s3_sign;
        s4_exponent <= s3_exponent;
    end

    // refinement x1 = x0 + x0 * residual, with 28 fraction bits
    wire signed [13:0] seed_short = {1'b0, s4_seed[16:4]};
    wire signed [27:0] correction = seed_short * $signed(s4_residual);
    wire signed [40:0] refined_wide = $signed({1'b0, s4_seed[16:0], 23'd0}) + {{13{correction[27]}}, correction};
    wire [27:0] refined = s4_root ? {s4_seed, 4'd0} : refined_wide[38:11];

    // stage 5 registers
    reg [27:0] s5_refined;
    reg        s5_zero;
    reg        s5_power;
    reg        s5_sign;
    reg [8:0]  s5_exponent;

    always @(posedge clk) begin
        s5_refined <= refined;
        s5_zero <= s4_zero;
        s5_power <= s4_power;
        s5_sign <= s4_sign;
        s5_exponent <= s4_exponent;
    end

    // round to 24 bits, flush
    wire        round_up = s5_refined[3] && (s5_refined[4] || |s5_refined[2:0]);
    wire [24:0] rounded = {1'b0, s5_refined[27:4]} + {24'd0, round_up};
    wire        carry = rounded[24] || s5_power;
    wire [8:0]  exponent_final = s5_exponent + {8'd0, carry};
    wire [22:0] fraction_final = carry ? 23'd0 : rounded[22:0];
    wire        flush = s5_zero || exponent_final[8] || exponent_final == 9'd0;

    reg [31:0] s6_result;

    always @(posedge clk) begin
        if (flush) begin
            s6_result <= {s5_sign, 31'd0};
        end else begin
            s6_result <= {s5_sign, exponent_final[7:0], fraction_final};
        end
    end

    assign result = s6_result;

endmodule
