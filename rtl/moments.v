module moments (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        clear,
    input  wire        cell_valid,
    input  wire [63:0] cell_pair,
    input  wire [1:0]  cell_keep,

    output reg  [19:0] s0,
    output reg  [28:0] sx,
    output reg  [28:0] sy,
    output reg  [36:0] sxx,
    output reg  [36:0] sxy,
    output reg  [36:0] syy
);

    // first products, E * x and E * y; cells beyond the count are dropped at the sums, off the
    // multiplier paths
    reg                valid_a;
    reg         [1:0]  keep_a;
    reg         [1:0]  keep_b;
    reg  signed [22:0] ex_a [0:1];
    reg  signed [22:0] ey_a [0:1];
    reg         [13:0] e_a  [0:1];
    reg  signed [8:0]  x_a  [0:1];
    reg  signed [8:0]  y_a  [0:1];
    wire               clk_a;

    clock_gate u_gate_a (
        .clk         (clk),
        .enable      (cell_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_a)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : gen_lane_a
            wire        [13:0] energy = cell_pair[32 * lane +: 14];
            wire signed [8:0]  x = cell_pair[32 * lane + 14 +: 9];
            wire signed [8:0]  y = cell_pair[32 * lane + 23 +: 9];
            wire signed [22:0] ex = $signed({1'b0, energy}) * x;
            wire signed [22:0] ey = $signed({1'b0, energy}) * y;

            always @(posedge clk_a) begin
                keep_a[lane] <= cell_keep[lane];
                ex_a[lane] <= ex;
                ey_a[lane] <= ey;
                e_a[lane] <= energy;
                x_a[lane] <= x;
                y_a[lane] <= y;
            end
        end
    endgenerate

    // second products
    reg                valid_b;
    reg  signed [30:0] exx_b [0:1];
    reg  signed [30:0] exy_b [0:1];
    reg  signed [30:0] eyy_b [0:1];
    wire               clk_b;

    clock_gate u_gate_b (
        .clk         (clk),
        .enable      (valid_a | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_b)
    );

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : gen_lane_b
            wire signed [30:0] exx = ex_a[lane] * x_a[lane];
            wire signed [30:0] exy = ex_a[lane] * y_a[lane];
            wire signed [30:0] eyy = ey_a[lane] * y_a[lane];

            always @(posedge clk_b) begin
                keep_b[lane] <= keep_a[lane];
                exx_b[lane] <= exx;
                exy_b[lane] <= exy;
                eyy_b[lane] <= eyy;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
        end else begin
            valid_a <= cell_valid;
            valid_b <= valid_a;
        end
    end

    // sums, first order one cycle ahead of second order
    wire clk_first;
    wire clk_second;

    clock_gate u_gate_first (
        .clk         (clk),
        .enable      (clear | valid_a | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_first)
    );

    clock_gate u_gate_second (
        .clk         (clk),
        .enable      (clear | valid_b | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (clk_second)
    );

    wire [19:0] e_term [0:1];
    wire [28:0] ex_term [0:1];
    wire [28:0] ey_term [0:1];
    wire [36:0] exx_term [0:1];
    wire [36:0] exy_term [0:1];
    wire [36:0] eyy_term [0:1];

    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : gen_term
            assign e_term[lane] = {6'd0, e_a[lane]} & {20{keep_a[lane]}};
            assign ex_term[lane] = {{6{ex_a[lane][22]}}, ex_a[lane]} & {29{keep_a[lane]}};
            assign ey_term[lane] = {{6{ey_a[lane][22]}}, ey_a[lane]} & {29{keep_a[lane]}};
            assign exx_term[lane] = {{6{exx_b[lane][30]}}, exx_b[lane]} & {37{keep_b[lane]}};
            assign exy_term[lane] = {{6{exy_b[lane][30]}}, exy_b[lane]} & {37{keep_b[lane]}};
            assign eyy_term[lane] = {{6{eyy_b[lane][30]}}, eyy_b[lane]} & {37{keep_b[lane]}};
        end
    endgenerate

    always @(posedge clk_first) begin
        if (clear) begin
            s0 <= 20'd0;
            sx <= 29'd0;
            sy <= 29'd0;
        end else begin
            s0 <= s0 + e_term[0] + e_term[1];
            sx <= sx + ex_term[0] + ex_term[1];
            sy <= sy + ey_term[0] + ey_term[1];
        end
    end

    always @(posedge clk_second) begin
        if (clear) begin
            sxx <= 37'd0;
            sxy <= 37'd0;
            syy <= 37'd0;
        end else begin
            sxx <= sxx + exx_term[0] + exx_term[1];
            sxy <= sxy + exy_term[0] + exy_term[1];
            syy <= syy + eyy_term[0] + eyy_term[1];
        end
    end

    // checks, armed by a reset so that a random start state is not judged
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(clear && (valid_a || valid_b)))
                else $error("moments: clear while cells are in the pipeline");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
