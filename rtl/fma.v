module fma (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] a,
    input  wire [31:0] b,
    input  wire [31:0] c,
    output wire        out_valid,
    output wire [31:0] result
);

    // booth rows sum to the product modulo 2**49 once this bias is added
    localparam [48:0] BOOTH_BIAS = 49'h1555556000000;

    function [48:0] csa_sum;
        input [48:0] x;
        input [48:0] y;
        input [48:0] z;
        csa_sum = x ^ y ^ z;
    endfunction

    function [48:0] csa_carry;
        input [48:0] x;
        input [48:0] y;
        input [48:0] z;
        reg   [48:0] majority;
        begin
            majority = (x & y) | (x & z) | (y & z);
            csa_carry = majority << 1;
        end
    endfunction

    function [6:0] leading_zeros;
        input [73:0] value;
        integer k;
        begin
            leading_zeros = 7'd74;
            for (k = 0; k < 74; k = k + 1) begin
                if (value[k]) begin
                    leading_zeros = 7'd73 - k[6:0];
                end
            end
        end
    endfunction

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
    reg [31:0] s1_b;
    reg [31:0] s1_c;

    always @(posedge clk) begin
        s1_a <= a;
        s1_b <= b;
        s1_c <= c;
    end

    // unpack with flush and saturation
    wire a_zero = s1_a[30:23] == 8'd0;
    wire b_zero = s1_b[30:23] == 8'd0;
    wire c_zero = s1_c[30:23] == 8'd0;
    wire a_top = &s1_a[30:23];
    wire b_top = &s1_b[30:23];
    wire c_top = &s1_c[30:23];

    wire [7:0] exp_a = a_top ? 8'd254 : s1_a[30:23];
    wire [7:0] exp_b = b_top ? 8'd254 : s1_b[30:23];
    wire [7:0] exp_c = c_top ? 8'd254 : s1_c[30:23];

    wire [23:0] sig_a = a_zero ? 24'd0 : {1'b1, s1_a[22:0] | {23{a_top}}};
    wire [23:0] sig_b = b_zero ? 24'd0 : {1'b1, s1_b[22:0] | {23{b_top}}};
    wire [23:0] sig_c = c_zero ? 24'd0 : {1'b1, s1_c[22:0] | {23{c_top}}};

    wire product_zero = a_zero | b_zero;
    wire sign_p = s1_a[31] ^ s1_b[31];
    wire subtract = sign_p ^ s1_c[31];

    // booth partial products
    wire [25:0] multiplier = {2'b00, sig_b};
    wire [12:0] booth_neg;
    wire [48:0] row [0:13];

    genvar j;
    generate
        for (j = 0; j < 13; j = j + 1) begin : booth
            wire high = multiplier[2*j+1];
            wire middle = multiplier[2*j];
            wire low = (j == 0) ? 1'b0 : multiplier[(j == 0) ? 0 : 2*j-1];
            wire one = middle ^ low;
            wire two = (high & ~middle & ~low) | (~high & middle & low);
            wire [24:0] magnitude = ({25{one}} & {1'b0, sig_a}) | ({25{two}} & {sig_a, 1'b0});
            wire [24:0] selected = magnitude ^ {25{booth_neg[j]}};
            wire [48:0] placed = {23'd0, ~booth_neg[j], selected} << (2 * j);
            wire [48:0] correction;

            assign booth_neg[j] = high & ~(middle & low);

            if (j == 0) begin : first
                assign correction = 49'd0;
            end else begin : other
                assign correction = {48'd0, booth_neg[j-1]} << (2 * j - 2);
            end

            assign row[j] = placed | correction;
        end
    endgenerate

    assign row[13] = BOOTH_BIAS;

    // carry-save tree, 14 rows to 2
    wire [48:0] level1 [0:9];
    wire [48:0] level2 [0:6];
    wire [48:0] level3 [0:4];
    wire [48:0] level4 [0:3];
    wire [48:0] level5 [0:2];
    wire [48:0] level6 [0:1];

    generate
        for (j = 0; j < 4; j = j + 1) begin : tree1
            assign level1[2*j]   = csa_sum(row[3*j], row[3*j+1], row[3*j+2]);
            assign level1[2*j+1] = csa_carry(row[3*j], row[3*j+1], row[3*j+2]);
        end
        for (j = 0; j < 3; j = j + 1) begin : tree2
            assign level2[2*j]   = csa_sum(level1[3*j], level1[3*j+1], level1[3*j+2]);
            assign level2[2*j+1] = csa_carry(level1[3*j], level1[3*j+1], level1[3*j+2]);
        end
        for (j = 0; j < 2; j = j + 1) begin : tree3
            assign level3[2*j]   = csa_sum(level2[3*j], level2[3*j+1], level2[3*j+2]);
            assign level3[2*j+1] = csa_carry(level2[3*j], level2[3*j+1], level2[3*j+2]);
        end
    endgenerate

    assign level1[8] = row[12];
    assign level1[9] = row[13];
    assign level2[6] = level1[9];
    assign level3[4] = level2[6];

    assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    assign level4[2] = level3[3];
    assign level4[3] = level3[4];

    assign level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    assign level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    assign level5[2] = level4[3];

    assign level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    assign level6[1] = csa_carry(level5[0], level5[1], level5[2]);

    // addend alignment
    // shift is the distance of c below its highest window place (bits 73..50)
    wire signed [10:0] product_base = $signed({3'd0, exp_a}) + $signed({3'd0, exp_b}) - 11'sd100;
    wire signed [10:0] shift = product_base - $signed({3'd0, exp_c});
    wire shift_negative = shift[10];
    wire addend_on_top = product_zero || shift_negative;
    wire shift_beyond = !addend_on_top && shift > 11'sd73;
    wire [6:0] shift_amount = addend_on_top ? 7'd0 : shift[6:0];

    wire [97:0] addend_wide = {sig_c, 74'd0} >> shift_amount;
    wire [73:0] addend_window = shift_beyond ? 74'd0 : addend_wide[97:24];
    wire addend_tail = shift_beyond ? !c_zero : |addend_wide[23:0];
    wire product_tail = shift_negative && !product_zero && !c_zero;

    wire [74:0] addend = {1'b0, addend_window} ^ {75{subtract}};
    wire carry_in = subtract && !addend_tail;

    // result exponent before normalisation: place 73 of the window as a biased exponent
    wire use_addend_scale = product_zero || product_tail;
    wire signed [10:0] base = use_addend_scale ? $signed({3'd0, exp_c}) : product_base;
    wire zero_sign = product_zero && c_zero && sign_p && s1_c[31];

    // stage 2 registers
    reg [48:0] s2_row0;
    reg [48:0] s2_row1;
    reg [47:0] s2_addend_low;
    reg [26:0] s2_addend_high;
    reg        s2_carry_in;
    reg        s2_product_tail;
    reg        s2_tail;
    reg        s2_sign_p;
    reg        s2_zero_sign;
    reg signed [10:0] s2_base;

    always @(posedge clk) begin
        s2_row0 <= level6[0];
        s2_row1 <= level6[1];
        s2_addend_low <= addend[47:0];
        s2_addend_high <= addend[74:48];
        s2_carry_in <= carry_in;
        s2_product_tail <= product_tail;
        s2_tail <= addend_tail | product_tail;
        s2_sign_p <= sign_p;
        s2_zero_sign <= zero_sign;
        s2_base <= base;
    end

    // add product and addend; a product below the addend's last place stays only as the tail
    wire [48:0] keep_product = {49{~s2_product_tail}};
    wire [48:0] product0 = s2_row0 & keep_product;
    wire [48:0] product1 = s2_row1 & keep_product;
    wire [48:0] addend_low = {1'b0, s2_addend_low};
    wire [48:0] final_sum = csa_sum(product0, product1, addend_low);
    wire [48:0] final_carry = csa_carry(product0, product1, addend_low) | {48'd0, s2_carry_in};
    wire [48:0] low_total = final_sum + final_carry;
    wire [26:0] high_total = low_total[48] ? s2_addend_high + 27'd1 : s2_addend_high;

    // stage 3 registers
    reg [74:0] s3_total;
    reg        s3_tail;
    reg        s3_sign_p;
    reg        s3_zero_sign;
    reg signed [10:0] s3_base;

    always @(posedge clk) begin
        s3_total <= {high_total, low_total[47:0]};
        s3_tail <= s2_tail;
        s3_sign_p <= s2_sign_p;
        s3_zero_sign <= s2_zero_sign;
        s3_base <= s2_base;
    end

    // magnitude and leading zeros
    // a negative sum with a tail is one unit short of its magnitude already
    wire negative = s3_total[74];
    wire [73:0] inverted = ~s3_total[73:0];
    wire [73:0] magnitude = negative ? inverted + {73'd0, ~s3_tail} : s3_total[73:0];
    wire [6:0] zeros = leading_zeros(magnitude);

    // stage 4 registers
    reg [73:0] s4_magnitude;
    reg [6:0]  s4_zeros;
    reg        s4_tail;
    reg        s4_sign;
    reg        s4_zero_sign;
    reg signed [10:0] s4_base;

    always @(posedge clk) begin
        s4_magnitude <= magnitude;
        s4_zeros <= zeros;
        s4_tail <= s3_tail;
        s4_sign <= s3_sign_p ^ negative;
        s4_zero_sign <= s3_zero_sign;
        s4_base <= s3_base;
    end

    // normalise
    wire [73:0] normal = s4_magnitude << s4_zeros;
    wire exact_zero = !normal[73] && !s4_tail;
    wire signed [10:0] exponent = s4_base - $signed({4'd0, s4_zeros});

    // stage 5 registers
    reg [23:0] s5_kept;
    reg        s5_guard;
    reg        s5_sticky;
    reg        s5_sign;
    reg        s5_exact_zero;
    reg signed [10:0] s5_exponent;

    always @(posedge clk) begin
        s5_kept <= normal[73:50];
        s5_guard <= normal[49];
        s5_sticky <= |normal[48:0] || s4_tail;
        s5_sign <= exact_zero ? s4_zero_sign : s4_sign;
        s5_exact_zero <= exact_zero;
        s5_exponent <= exponent;
    end

    // round, flush and saturate
    wire round_up = s5_guard && (s5_sticky || s5_kept[0]);
    wire [24:0] rounded = {1'b0, s5_kept} + {24'd0, round_up};
    wire signed [10:0] exponent_final = rounded[24] ? s5_exponent + 11'sd1 : s5_exponent;
    wire [22:0] fraction = rounded[24] ? rounded[23:1] : rounded[22:0];
    wire underflow = s5_exact_zero || exponent_final < 11'sd1;
    wire overflow = exponent_final > 11'sd254;

    reg [31:0] s6_result;

    always @(posedge clk) begin
        if (underflow) begin
            s6_result <= {s5_sign, 31'd0};
        end else if (overflow) begin
            s6_result <= {s5_sign, 31'h7F7FFFFF};
        end else begin
            s6_result <= {s5_sign, exponent_final[7:0], fraction};
        end
    end

    assign result = s6_result;

endmodule
