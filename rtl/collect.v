module collect #(
    parameter NUM_TILES = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 order_valid,
    input  wire [3:0]           order_tile,
    output wire                 order_pop,

    input  wire [NUM_TILES-1:0] rb_req,
    output reg  [NUM_TILES-1:0] rb_gnt,
    input  wire                 rb_valid,
    input  wire                 rb_last,
    input  wire [63:0]          rb_data,

    input  wire [255:0]         z,
    input  wire [31:0]          threshold,

    input  wire [63:0]          slot_tag,
    input  wire [31:0]          slot_frame,
    input  wire [7:0]           slot_format_error,
    output reg                  free_valid,
    output reg  [2:0]           free_slot,

    output reg                  res_valid,
    output reg  [127:0]         res_data,
    input  wire                 res_ready
);

    // operand sources
    localparam [4:0] SRC_ZERO = 5'd0;
    localparam [4:0] SRC_ONE = 5'd1;
    localparam [4:0] SRC_MINUS_ONE = 5'd2;
    localparam [4:0] SRC_Z = 5'd3;
    localparam [4:0] SRC_NEG_THRESHOLD = 5'd4;
    localparam [4:0] SRC_PX = 5'd5;
    localparam [4:0] SRC_PY = 5'd6;
    localparam [4:0] SRC_CHI1 = 5'd7;
    localparam [4:0] SRC_CHI2 = 5'd8;
    localparam [4:0] SRC_T0 = 5'd9;
    localparam [4:0] SRC_T1 = 5'd10;
    localparam [4:0] SRC_T2 = 5'd11;
    localparam [4:0] SRC_T3 = 5'd12;
    localparam [4:0] SRC_T4 = 5'd13;
    localparam [4:0] SRC_SW = 5'd14;
    localparam [4:0] SRC_SWZ = 5'd15;
    localparam [4:0] SRC_SWZZ = 5'd16;
    localparam [4:0] SRC_SWX = 5'd17;
    localparam [4:0] SRC_SWY = 5'd18;
    localparam [4:0] SRC_SWZX = 5'd19;
    localparam [4:0] SRC_SWZY = 5'd20;
    localparam [4:0] SRC_W = 5'd21;

    // result destinations; tx, ty and the fixed x0, y0 pair end in the Sw, Swz and Swzz words
    localparam [3:0] DEST_NONE = 4'd0;
    localparam [3:0] DEST_T0 = 4'd1;
    localparam [3:0] DEST_T1 = 4'd2;
    localparam [3:0] DEST_T2 = 4'd3;
    localparam [3:0] DEST_T3 = 4'd4;
    localparam [3:0] DEST_T4 = 4'd5;
    localparam [3:0] DEST_SW = 4'd6;
    localparam [3:0] DEST_SWZ = 4'd7;
    localparam [3:0] DEST_SWZZ = 4'd8;
    localparam [3:0] DEST_SWX = 4'd9;
    localparam [3:0] DEST_SWY = 4'd10;
    localparam [3:0] DEST_SWZX = 4'd11;
    localparam [3:0] DEST_SWZY = 4'd12;
    localparam [3:0] DEST_SPLIT = 4'd13;
    localparam [3:0] DEST_X0 = 4'd14;
    localparam [3:0] DEST_Y0 = 4'd15;

    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_LAYER = 2'd1;
    localparam [1:0] PHASE_CHECK = 2'd2;
    localparam [1:0] PHASE_FINAL = 2'd3;

    localparam [4:0] LAYER_FREE = 5'd12;
    localparam [4:0] LAYER_END = 5'd18;
    localparam [4:0] FINAL_END = 5'd31;

    // grants in dispatch order
    reg       granted;
    reg [1:0] beat;
    reg       rx_full;
    wire      rx_release;

    // every tile number of the order queue reads a defined request, with 12 or 14 tiles too
    wire [15:0] request = 16'(rb_req);
    wire        grant = order_valid && !granted && !rx_full && request[order_tile];
    wire        received = granted && rb_valid && rb_last;

    assign order_pop = received;

    always @(posedge clk) begin
        if (!rst_n) begin
            rb_gnt <= {NUM_TILES{1'b0}};
            granted <= 1'b0;
            beat <= 2'd0;
            rx_full <= 1'b0;
        end else begin
            rb_gnt <= grant ? {{NUM_TILES-1{1'b0}}, 1'b1} << order_tile : {NUM_TILES{1'b0}};
            if (grant)
                granted <= 1'b1;
            else if (received)
                granted <= 1'b0;
            if (received)
                beat <= 2'd0;
            else if (granted && rb_valid)
                beat <= beat + 2'd1;
            if (received)
                rx_full <= 1'b1;
            else if (rx_release)
                rx_full <= 1'b0;
        end
    end

    // received beats
    reg [2:0]  rx_layer;
    reg [2:0]  rx_slot;
    reg        rx_degenerate;
    reg [19:0] rx_energy;
    reg [31:0] rx_px;
    reg [31:0] rx_py;
    reg [31:0] rx_chi1;
    reg [31:0] rx_chi2;

    wire [2:0] beat_clk;

    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : gen_beat
            clock_gate u_gate (
                .clk         (clk),
                .enable      ((granted && rb_valid && beat == i) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (beat_clk[i])
            );
        end
    endgenerate

    always @(posedge beat_clk[0]) begin
        rx_layer <= rb_data[2:0];
        rx_slot <= rb_data[5:3];
        rx_degenerate <= rb_data[6];
        rx_energy <= rb_data[27:8];
    end

    always @(posedge beat_clk[1]) begin
        rx_px <= rb_data[31:0];
        rx_py <= rb_data[63:32];
    end

    always @(posedge beat_clk[2]) begin
        rx_chi1 <= rb_data[31:0];
        rx_chi2 <= rb_data[63:32];
    end

    // sequencer
    reg [1:0] phase;
    reg [4:0] step;
    reg [2:0] slot;
    reg [2:0] layer;

    reg [7:0] axis_mask [0:7];
    reg [7:0] split_mask [0:7];

    wire [7:0] axis_before = layer == 3'd0 ? 8'd0 : axis_mask[slot];
    wire [7:0] split_before = layer == 3'd0 ? 8'd0 : split_mask[slot];
    wire [7:0] layer_bit = 8'd1 << layer;

    wire start = phase == PHASE_IDLE && rx_full;
    wire start_fit = start && !rx_degenerate;
    wire layer_end = phase == PHASE_LAYER && step == LAYER_END;
    wire final_end = phase == PHASE_FINAL && step == FINAL_END;

    // x0 and y0 wait in temporaries, turn into fixed point one after the other, and enter the
    // slot's Swzz word together
    reg x0_convert;
    reg pair_write;

    always @(posedge clk) begin
        if (!rst_n) begin
            x0_convert <= 1'b0;
            pair_write <= 1'b0;
        end else begin
            x0_convert <= phase == PHASE_FINAL && step == 5'd28;
            pair_write <= phase == PHASE_FINAL && step == FINAL_END - 5'd1;
        end
    end
    wire axis_fit = (axis_mask[slot] & (axis_mask[slot] - 8'd1)) != 8'd0;

    wire split_valid;
    wire split_positive;

    assign rx_release = (start && rx_degenerate) || (phase == PHASE_LAYER && step == LAYER_FREE);

    wire result_push = final_end || (phase == PHASE_CHECK && !axis_fit);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            step <= 5'd0;
        end else begin
            case (phase)
                PHASE_IDLE: begin
                    if (start_fit)
                        phase <= PHASE_LAYER;
                    else if (start && rx_layer == 3'd7)
                        phase <= PHASE_CHECK;
                    step <= 5'd0;
                end
                PHASE_LAYER: begin
                    if (layer_end)
                        phase <= layer == 3'd7 ? PHASE_CHECK : PHASE_IDLE;
                    step <= step + 5'd1;
                end
                PHASE_CHECK: begin
                    phase <= axis_fit ? PHASE_FINAL : PHASE_IDLE;
                    step <= 5'd0;
                end
                default: begin
                    if (final_end)
                        phase <= PHASE_IDLE;
                    step <= step + 5'd1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start) begin
            slot <= rx_slot;
            layer <= rx_layer;
        end
    end

    // masks of each slot, restarted by layer 0
    always @(posedge clk) begin
        if (start && rx_degenerate) begin
            axis_mask[rx_slot] <= rx_layer == 3'd0 ? 8'd0 : axis_mask[rx_slot];
            split_mask[rx_slot] <= rx_layer == 3'd0 ? 8'd0 : split_mask[rx_slot];
        end else if (split_valid) begin
            axis_mask[slot] <= axis_before | layer_bit;
            split_mask[slot] <= split_before | (split_positive ? layer_bit : 8'd0);
        end
    end

    // operation of each step
    reg       fma_issue;
    reg [4:0] a_source;
    reg [4:0] b_source;
    reg [4:0] c_source;
    reg       c_negate;
    reg [3:0] destination;
    reg       rcp_issue;

    always @* begin
        {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b0, SRC_ZERO, SRC_ZERO, SRC_ZERO, 1'b0, DEST_NONE};
        rcp_issue = 1'b0;
        if (phase == PHASE_LAYER) begin
            case (step)
                5'd1: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_W, SRC_Z, SRC_ZERO, 1'b0, DEST_T0};
                5'd2: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_W, SRC_ONE, SRC_SW, 1'b0, DEST_SW};
                5'd3: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_W, SRC_PX, SRC_SWX, 1'b0, DEST_SWX};
                5'd4: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_W, SRC_PY, SRC_SWY, 1'b0, DEST_SWY};
                5'd5: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_CHI2, SRC_MINUS_ONE, SRC_CHI1, 1'b0, DEST_T1};
                5'd8: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T0, SRC_ONE, SRC_SWZ, 1'b0, DEST_SWZ};
                5'd9: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T0, SRC_Z, SRC_SWZZ, 1'b0, DEST_SWZZ};
                5'd10: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T0, SRC_PX, SRC_SWZX, 1'b0, DEST_SWZX};
                5'd11: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T0, SRC_PY, SRC_SWZY, 1'b0, DEST_SWZY};
                5'd12: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_NEG_THRESHOLD, SRC_CHI1, SRC_T1, 1'b0, DEST_SPLIT};
                default: ;
            endcase
        end else if (phase == PHASE_FINAL) begin
            case (step)
                5'd0: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SWZ, SRC_SWZ, SRC_ZERO, 1'b0, DEST_T0};
                5'd1: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SWZ, SRC_SWX, SRC_ZERO, 1'b0, DEST_T1};
                5'd2: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SWZ, SRC_SWZX, SRC_ZERO, 1'b0, DEST_T2};
                5'd3: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SWZ, SRC_SWY, SRC_ZERO, 1'b0, DEST_T3};
                5'd4: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SWZ, SRC_SWZY, SRC_ZERO, 1'b0, DEST_T4};
                5'd7: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SW, SRC_SWZZ, SRC_T0, 1'b1, DEST_T0};
                5'd8: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SW, SRC_SWZX, SRC_T1, 1'b1, DEST_T1};
                5'd9: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SWZZ, SRC_SWX, SRC_T2, 1'b1, DEST_T2};
                5'd10: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SW, SRC_SWZY, SRC_T3, 1'b1, DEST_T3};
                5'd11: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_SWZZ, SRC_SWY, SRC_T4, 1'b1, DEST_T4};
                5'd14: {rcp_issue, destination} = {1'b1, DEST_T0};
                5'd21: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T1, SRC_T0, SRC_ZERO, 1'b0, DEST_SW};
                5'd22: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T2, SRC_T0, SRC_ZERO, 1'b0, DEST_X0};
                5'd23: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T3, SRC_T0, SRC_ZERO, 1'b0, DEST_SWZ};
                5'd24: {fma_issue, a_source, b_source, c_source, c_negate, destination} = {1'b1, SRC_T4, SRC_T0, SRC_ZERO, 1'b0, DEST_Y0};
                default: ;
            endcase
        end
    end

    // temporaries and the sums of each slot
    wire [31:0] temp [0:4];
    wire [31:0] sum [0:55];

    // the slot's sums, read as zero until a layer of the cluster has entered them; the select
    // and the zeroing are registered when the layer starts, off the operand paths
    reg [7:0]  slot_select;
    reg        fresh;
    reg [31:0] slot_sum [0:6];

    always @(posedge clk) begin
        if (start) begin
            slot_select <= 8'd1 << rx_slot;
            fresh <= rx_layer == 3'd0 || axis_mask[rx_slot] == 8'd0;
        end
    end

    integer v;
    integer w;

    always @* begin
        for (v = 0; v < 7; v = v + 1) begin
            slot_sum[v] = 32'd0;
            for (w = 0; w < 8; w = w + 1) begin
                if (slot_select[w] && !fresh)
                    slot_sum[v] = slot_sum[v] | sum[w*7 + v];
            end
        end
    end

    genvar k;

    wire [31:0] weight;
    wire [31:0] source [0:31];

    assign source[SRC_ZERO] = 32'd0;
    assign source[SRC_ONE] = 32'h3F800000;
    assign source[SRC_MINUS_ONE] = 32'hBF800000;
    assign source[SRC_Z] = z[layer*32 +: 32];
    assign source[SRC_NEG_THRESHOLD] = {~threshold[31], threshold[30:0]};
    assign source[SRC_PX] = rx_px;
    assign source[SRC_PY] = rx_py;
    assign source[SRC_CHI1] = rx_chi1;
    assign source[SRC_CHI2] = rx_chi2;
    assign source[SRC_W] = weight;

    generate
        for (k = 0; k < 5; k = k + 1) begin : gen_temp_source
            assign source[SRC_T0 + k] = temp[k];
        end
        for (k = 0; k < 7; k = k + 1) begin : gen_sum_source
            assign source[SRC_SW + k] = slot_sum[k];
        end

        // codes the step table never issues read zero, so that no read of the select is undefined
        for (k = 22; k < 32; k = k + 1) begin : gen_unused_source
            assign source[k] = 32'd0;
        end
    endgenerate

    // energy to binary32; its gated output holds the weight through the layer's steps
    wire weight_clk;
    wire weight_done;

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (start_fit | (phase == PHASE_LAYER && step == 5'd0) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    int_to_float #(
        .WIDTH (21)
    ) u_weight (
        .clk       (weight_clk),
        .rst_n     (rst_n),
        .in_valid  (start_fit),
        .value     ({1'b0, rx_energy}),
        .out_valid (weight_done),
        .result    (weight)
    );

    wire [31:0] operand_a = source[a_source];
    wire [31:0] operand_b = source[b_source];
    wire [31:0] addend = source[c_source];
    wire [31:0] operand_c = {addend[31] ^ c_negate, addend[30:0]};

    // destinations follow the operations through the six pipeline stages
    reg [5:0] pipe_fma;
    reg [5:0] pipe_rcp;
    reg [3:0] pipe_destination [0:5];

    integer p;

    always @(posedge clk) begin
        if (!rst_n) begin
            pipe_fma <= 6'd0;
            pipe_rcp <= 6'd0;
        end else begin
            pipe_fma <= {pipe_fma[4:0], fma_issue};
            pipe_rcp <= {pipe_rcp[4:0], rcp_issue};
        end
        pipe_destination[0] <= destination;
        for (p = 1; p < 6; p = p + 1)
            pipe_destination[p] <= pipe_destination[p-1];
    end

    wire fma_clk;
    wire rcp_clk;

    clock_gate u_fma_gate (
        .clk         (clk),
        .enable      (fma_issue | (pipe_fma != 6'd0) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fma_clk)
    );

    clock_gate u_rcp_gate (
        .clk         (clk),
        .enable      (rcp_issue | (pipe_rcp != 6'd0) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rcp_clk)
    );

    wire [31:0] fma_result;
    wire [31:0] rcp_result;
    wire        fma_done;
    wire        rcp_done;

    fma u_fma (
        .clk       (fma_clk),
        .rst_n     (rst_n),
        .in_valid  (fma_issue),
        .a         (operand_a),
        .b         (operand_b),
        .c         (operand_c),
        .out_valid (fma_done),
        .result    (fma_result)
    );

    rcp u_rcp (
        .clk         (rcp_clk),
        .rst_n       (rst_n),
        .in_valid    (rcp_issue),
        .square_root (1'b0),
        .a           (temp[0]),
        .out_valid   (rcp_done),
        .result      (rcp_result)
    );

    wire        result_valid = pipe_fma[5] | pipe_rcp[5];
    wire [31:0] result = fma_result;
    wire [3:0]  result_destination = result_valid ? pipe_destination[5] : DEST_NONE;

    assign split_valid = result_destination == DEST_SPLIT;
    assign split_positive = !result[31] && result[30:0] != 31'd0;


    // x0 and y0 to fixed point
    wire [15:0] fixed;
    wire        saturated;

    float_to_fixed u_fixed (
        .value     (x0_convert ? temp[1] : temp[3]),
        .fixed     (fixed),
        .saturated (saturated)
    );

    generate
        for (k = 0; k < 5; k = k + 1) begin : gen_temp
            wire       temp_clk;
            reg [31:0] value;
            wire raw_write = (k == 1 && result_destination == DEST_X0)
                          || (k == 3 && result_destination == DEST_Y0);
            wire write = result_destination == DEST_T0 + k || raw_write || (k == 1 && x0_convert);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (temp_clk)
            );

            always @(posedge temp_clk) begin
                if (k == 1 && x0_convert)
                    value <= {15'd0, saturated, fixed};
                else if (k == 0 && pipe_rcp[5])
                    value <= rcp_result;
                else
                    value <= result;
            end

            assign temp[k] = value;
        end
    endgenerate

    reg [7:0] slot_saturated;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_slot
            for (k = 0; k < 7; k = k + 1) begin : gen_sum
                wire       sum_clk;
                reg [31:0] value;
                wire       write = slot == s
                                && (result_destination == DEST_SW + k
                                    || (k == 2 && pair_write));

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (sum_clk)
                );

                always @(posedge sum_clk) begin
                    if (k == 2 && pair_write)
                        value <= {temp[1][15:0], fixed};
                    else
                        value <= result;
                end

                assign sum[s*7 + k] = value;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (pair_write)
            slot_saturated[slot] <= temp[1][16] | saturated;
    end

    // finished clusters in admission order
    reg [2:0] finished [0:7];
    reg [2:0] finished_write;
    reg [2:0] finished_read;
    reg [3:0] finished_fill;

    wire       ready_word = finished_fill != 4'd0;
    wire [2:0] head = finished[finished_read];
    wire       load = ready_word && !res_valid;
    wire       taken = res_valid && res_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            finished_write <= 3'd0;
            finished_read <= 3'd0;
            finished_fill <= 4'd0;
        end else begin
            if (result_push)
                finished_write <= finished_write + 3'd1;
            if (load)
                finished_read <= finished_read + 3'd1;
            finished_fill <= finished_fill + {3'd0, result_push} - {3'd0, load};
        end
    end

    always @(posedge clk) begin
        if (result_push)
            finished[finished_write] <= slot;
    end

    // result word; res_ready goes straight to res_valid, so a word never leaves twice
    wire [7:0] head_axis = axis_mask[head];
    wire [7:0] head_split = split_mask[head];
    wire       few_layers = (head_axis & (head_axis - 8'd1)) == 8'd0;
    wire       split = (head_split & (head_split - 8'd1)) != 8'd0;

    wire [127:0] word = {
        few_layers ? 96'd0 : {sum[head*7], sum[head*7 + 1], sum[head*7 + 2]},
        slot_tag[head*8 +: 8],
        head_axis,
        head_split,
        split,
        few_layers,
        slot_format_error[head],
        slot_saturated[head] & ~few_layers,
        slot_frame[head*4 +: 4]
    };

    reg [2:0] out_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            free_valid <= 1'b0;
        end else begin
            res_valid <= load | (res_valid & ~res_ready);
            free_valid <= taken;
        end
        free_slot <= out_slot;
    end

    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        res_data <= word;
        out_slot <= head;
    end

    // checks, armed by a reset so that a random start state is not judged; an unknown arm
    // skips them, and the variable feeds nothing but the checks
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(fma_done ^ pipe_fma[5]))
                else $error("collect: multiply-add result out of step");
            assert (!(rcp_done ^ pipe_rcp[5]))
                else $error("collect: reciprocal result out of step");
            assert (!(phase == PHASE_LAYER && step == 5'd1 && !weight_done))
                else $error("collect: weight not ready");
            assert (!(result_push && finished_fill == 4'd8))
                else $error("collect: finished queue overflow");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
