module seq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         header,
    input  wire         loaded,
    input  wire [2:0]   layer,
    input  wire [2:0]   slot,
    input  wire         degenerate,
    input  wire [31:0]  sigma,

    input  wire [19:0]  s0,
    input  wire [28:0]  sx,
    input  wire [28:0]  sy,
    input  wire [36:0]  sxx,
    input  wire [36:0]  sxy,
    input  wire [36:0]  syy,

    output wire [5:0]   buffer_read_addr,
    input  wire [31:0]  buffer_read_data,
    output wire [5:0]   energy_addr,
    input  wire [13:0]  energy,
    output wire         buffer_write_enable,
    output wire [5:0]   buffer_write_addr,
    output wire [31:0]  buffer_write_data,

    output wire         bin_add_enable,
    output wire [2:0]   bin_add_index,
    output wire [13:0]  bin_add_energy,
    output wire [2:0]   bin_read_index,
    input  wire [19:0]  bin_read_data,

    input  wire         tx_full,
    output wire         tx_load,
    output wire [191:0] tx_data,

    input  wire         header_at_pins,
    input  wire         reset_at_pin_n,
    output wire         idle,
    output reg          tile_idle
);

    localparam [3:0] OP_NOP = 4'd0;
    localparam [3:0] OP_RCP = 4'd1;
    localparam [3:0] OP_RCPP = 4'd2;
    localparam [3:0] OP_RSQ = 4'd3;
    localparam [3:0] OP_GAUSS = 4'd4;
    localparam [3:0] OP_CVM = 4'd5;
    localparam [3:0] OP_CVB = 4'd6;
    localparam [3:0] OP_BIN = 4'd7;
    localparam [3:0] OP_SGN = 4'd8;
    localparam [3:0] OP_MOV = 4'd9;
    localparam [3:0] OP_STS = 4'd10;

    localparam [1:0] JUMP_C0 = 2'd1;
    localparam [1:0] JUMP_C1 = 2'd2;
    localparam [1:0] JUMP_END = 2'd3;

    localparam [1:0] UNIT_RCP = 2'd0;
    localparam [1:0] UNIT_GAUSS = 2'd1;
    localparam [1:0] UNIT_CONVERT = 2'd2;
    localparam [1:0] UNIT_MOVE = 2'd3;

    // job state
    reg busy;
    reg running;
    reg prime;
    reg start;
    reg singular;

    // fetch stage holds the word after the issuing one
    reg  [85:0] fetch_word;
    reg  [8:0]  fetch_pc;
    reg  [26:0] word_fma;
    reg  [15:0] word_slot;
    reg  [2:0]  word_moment;
    reg  [10:0] word_control;
    reg  [3:0]  word_inc;
    reg  [2:0]  word_delay;
    reg  [31:0] buffer_word;
    reg  [5:0]  slot_addr_q;
    reg  [2:0]  wait_count;
    reg         waiting;
    reg  [5:0]  index [0:3];
    reg  [5:0]  counter [0:1];
    reg  [1:0]  counter_zero;
    reg  [1:0]  word_loads;
    reg  [1:0]  word_tests;
    reg  [1:0]  counter_one;
    reg         value_zero;
    reg         value_one;

    // issue word fields
    wire        f_en = word_fma[0];
    wire [5:0]  f_a = word_fma[6:1];
    wire [5:0]  f_b = word_fma[12:7];
    wire [5:0]  f_c = word_fma[18:13];
    wire        f_negp = word_fma[19];
    wire        f_negc = word_fma[20];
    wire        f_we = word_fma[21];
    wire [4:0]  f_dst = word_fma[26:22];
    wire [3:0]  s_op = word_slot[3:0];
    wire [5:0]  s_src = word_slot[9:4];
    wire        s_we = word_slot[10];
    wire [4:0]  s_dst = word_slot[15:11];
    wire [2:0]  moment_number = word_moment;
    wire [2:0]  c_set = word_control[2:0];
    wire [5:0]  c_val = word_control[8:3];
    wire [1:0]  c_jmp = word_control[10:9];
    wire [3:0]  c_inc = word_inc;
    wire [2:0]  c_delay = word_delay;

    wire is_end = c_jmp == JUMP_END;
    wire issue = running && !waiting;
    wire issue_op = issue && !is_end;
    wire retire = issue && is_end && !tx_full;
    wire advance = prime | issue_op;

    // second slot decode
    wire slot_issue = issue_op && s_op != OP_NOP;
    wire rcp_issue = slot_issue && (s_op == OP_RCP || s_op == OP_RCPP || s_op == OP_RSQ);
    wire gauss_issue = slot_issue && s_op == OP_GAUSS;
    wire convert_issue = slot_issue && (s_op == OP_CVM || s_op == OP_CVB);
    wire move_issue = slot_issue && (s_op == OP_SGN || s_op == OP_MOV);
    wire bin_issue = slot_issue && s_op == OP_BIN;
    wire store_issue = slot_issue && s_op == OP_STS;

    wire [31:0] source;

    // loop counters and index registers after the issuing word
    wire [5:0] counter_set [0:1];
    wire       counter_jump [0:1];
    wire [5:0] counter_next [0:1];
    wire [1:0] counter_live;
    wire [5:0] index_next [0:3];

    genvar n;
    generate
        for (n = 0; n < 2; n = n + 1) begin : gen_counter
            wire set_zero = word_loads[n] ? value_zero : counter_zero[n];
            wire set_one = word_loads[n] ? value_one : counter_one[n];

            assign counter_set[n] = word_loads[n] ? c_val : counter[n];
            assign counter_jump[n] = word_tests[n] && !set_zero;
            assign counter_next[n] = !issue_op ? counter[n]
                                   : counter_jump[n] ? counter_set[n] - 6'd1
                                   : counter_set[n];

            // not zero after the word in issue, from flags kept beside the counters to keep the
            // fetch short; it is used only when that word issues, or at the start with no word
            assign counter_live[n] = word_tests[n] ? !(set_zero | set_one) : !set_zero;
        end
        for (n = 0; n < 4; n = n + 1) begin : gen_index
            assign index_next[n] = !issue_op ? index[n]
                                 : (c_set == 3'd1 + n) ? c_val
                                 : c_inc[n] ? index[n] + 6'd1
                                 : index[n];
        end
    endgenerate

    // next fetch: the jump of the fetched word is decided with the counters it will see
    wire [1:0] fetch_c_jmp = fetch_word[69:68];
    wire [2:0] fetch_c_set = fetch_word[61:59];
    wire [5:0] fetch_c_val = fetch_word[67:62];
    wire [8:0] fetch_c_addr = fetch_word[78:70];
    wire       fetch_taken0 = fetch_c_jmp == JUMP_C0
                              && ((fetch_c_set == 3'd5) ? fetch_c_val != 6'd0 : counter_live[0]);
    wire       fetch_taken1 = fetch_c_jmp == JUMP_C1
                              && ((fetch_c_set == 3'd6) ? fetch_c_val != 6'd0 : counter_live[1]);
    // a reset returns the fetch stage to the first word, whatever issues in its cycle
    wire [8:0] rom_addr = !(advance && rst_n) ? 9'd0
                        : (fetch_taken0 | fetch_taken1) ? fetch_c_addr
                        : fetch_pc + 9'd1;
    wire [85:0] rom_word;
    wire [31:0] constant [0:3];

    fit_rom u_rom (
        .rom_addr    (rom_addr),
        .rom_word    (rom_word),
        .const_index (f_a[3:0]),
        .const_value (constant[0])
    );

    // the constant table has one port, so further copies serve operands b, c and the second slot
    fit_rom u_const_b (
        .rom_addr    (9'd0),
        .rom_word    (),
        .const_index (f_b[3:0]),
        .const_value (constant[1])
    );

    fit_rom u_const_c (
        .rom_addr    (9'd0),
        .rom_word    (),
        .const_index (f_c[3:0]),
        .const_value (constant[2])
    );

    fit_rom u_const_s (
        .rom_addr    (9'd0),
        .rom_word    (),
        .const_index (s_src[3:0]),
        .const_value (constant[3])
    );

    // addresses of the fetched word, formed with the index registers it will see
    wire [1:0] fetch_b_idx = fetch_word[28:27];
    wire [5:0] fetch_b_off = fetch_word[34:29];
    wire [1:0] fetch_s_idx = fetch_word[52:51];
    wire [5:0] fetch_s_off = fetch_word[58:53];

    // the buffer word of the next word is read while the fetch stage hands it on, and a scratch
    // store of this cycle to the same word is forwarded, because it lands at the end of the cycle
    assign buffer_read_addr = index_next[fetch_b_idx] + fetch_b_off;

    wire buffer_forward = store_issue && slot_addr_q == buffer_read_addr;

    wire engine_clk;

    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (busy | header | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    always @(posedge engine_clk) begin
        if (advance) begin
            word_fma <= fetch_word[26:0];
            word_slot <= fetch_word[50:35];
            word_moment <= fetch_word[55:53];
            word_control <= fetch_word[69:59];
            value_zero <= fetch_c_val == 6'd0;
            value_one <= fetch_c_val == 6'd1;
            word_inc <= fetch_word[82:79];
            word_delay <= fetch_word[85:83];
            buffer_word <= buffer_forward ? source : buffer_read_data;
            slot_addr_q <= index_next[fetch_s_idx] + fetch_s_off;
        end
        if (advance | retire | ~rst_n) begin
            fetch_word <= rom_word;
            fetch_pc <= rom_addr;
        end
    end

    // the start sees no word in issue, so its counter flags are cleared with the job
    always @(posedge engine_clk) begin
        if (!rst_n || header) begin
            word_loads <= 2'b00;
            word_tests <= 2'b00;
        end else if (advance) begin
            word_loads <= {fetch_c_set == 3'd6, fetch_c_set == 3'd5};
            word_tests <= {fetch_c_jmp == JUMP_C1, fetch_c_jmp == JUMP_C0};
        end
    end

    always @(posedge engine_clk) begin : loop_state
        integer k;

        if (!rst_n || header) begin
            for (k = 0; k < 4; k = k + 1)
                index[k] <= 6'd0;
            counter[0] <= 6'd0;
            counter[1] <= 6'd0;
            counter_zero <= 2'b11;
            counter_one <= 2'b00;
            wait_count <= 3'd0;
            waiting <= 1'b0;
        end else begin
            for (k = 0; k < 4; k = k + 1)
                index[k] <= index_next[k];
            for (k = 0; k < 2; k = k + 1) begin
                counter[k] <= counter_next[k];
                counter_zero[k] <= counter_next[k] == 6'd0;
                counter_one[k] <= counter_next[k] == 6'd1;
            end
            if (issue_op) begin
                wait_count <= c_delay;
                waiting <= c_delay != 3'd0;
            end else if (waiting) begin
                wait_count <= wait_count - 3'd1;
                waiting <= wait_count != 3'd1;
            end
        end
    end

    // job control; tile_idle also falls straight from a header or a reset at the pins, one cycle
    // ahead of the pin registers, because it must be low in the cycle after either
    wire busy_next = (busy | header) & ~retire;

    assign idle = ~busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            running <= 1'b0;
            prime <= 1'b0;
            start <= 1'b0;
            tile_idle <= 1'b0;
        end else begin
            busy <= busy_next;
            prime <= loaded;
            start <= prime;
            if (start)
                running <= 1'b1;
            else if (retire)
                running <= 1'b0;
            tile_idle <= ~busy_next & ~header_at_pins & reset_at_pin_n;
        end
    end

    // register file
    wire [31:0]  register_value [0:2];
    wire [127:0] result_registers;
    wire         fma_write;
    wire [4:0]   fma_write_addr;
    wire [31:0]  fma_result;
    wire         slot_write;
    wire [4:0]   slot_write_addr;
    wire [31:0]  slot_result;
    wire         c_is_register = f_en && !f_c[5];

    regfile u_regfile (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .read_addr0    (f_a[4:0]),
        .read_addr1    (f_b[4:0]),
        .read_addr2    (c_is_register ? f_c[4:0] : s_src[4:0]),
        .read_data0    (register_value[0]),
        .read_data1    (register_value[1]),
        .read_data2    (register_value[2]),
        .write_enable0 (fma_write),
        .write_addr0   (fma_write_addr),
        .write_data0   (fma_result),
        .write_enable1 (slot_write),
        .write_addr1   (slot_write_addr),
        .write_data1   (slot_result),
        .result_data   (result_registers)
    );

    // cell coordinates as exact binary32
    function [31:0] coordinate_float;
        input [8:0] coordinate;
        reg   [8:0] magnitude;
        reg   [3:0] top;
        reg   [22:0] fraction;
        integer bit_index;
        begin
            magnitude = coordinate[8] ? 9'd0 - coordinate : coordinate;
            top = 4'd0;
            for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin
                if (magnitude[bit_index])
                    top = bit_index[3:0];
            end
            fraction = {magnitude, 14'd0} << (4'd9 - top);
            if (magnitude == 9'd0)
                coordinate_float = 32'd0;
            else
                coordinate_float = {coordinate[8], 8'd127 + {4'd0, top}, fraction};
        end
    endfunction

    wire [31:0] cell_x = coordinate_float(buffer_word[22:14]);
    wire [31:0] cell_y = coordinate_float(buffer_word[31:23]);

    // operands
    reg  [31:0] fma_tap1;
    reg  [31:0] fma_tap2;
    reg  [31:0] slot_tap1;
    reg  [31:0] slot_tap2;
    wire [31:0] operand [0:3];
    wire [5:0]  operand_code [0:3];
    wire [31:0] operand_register [0:3];

    assign operand_code[0] = f_a;
    assign operand_code[1] = f_b;
    assign operand_code[2] = f_c;
    assign operand_code[3] = s_src;
    assign operand_register[0] = register_value[0];
    assign operand_register[1] = register_value[1];
    assign operand_register[2] = register_value[2];
    assign operand_register[3] = register_value[2];

    generate
        for (n = 0; n < 4; n = n + 1) begin : gen_operand
            operand_mux u_operand (
                .code           (operand_code[n]),
                .register_value (operand_register[n]),
                .constant_value (constant[n]),
                .fma_tap0       (fma_result),
                .fma_tap1       (fma_tap1),
                .fma_tap2       (fma_tap2),
                .slot_tap0      (slot_result),
                .slot_tap1      (slot_tap1),
                .slot_tap2      (slot_tap2),
                .cell_x         (cell_x),
                .cell_y         (cell_y),
                .cell_word      (buffer_word),
                .sigma          (sigma),
                .value          (operand[n])
            );
        end
    endgenerate

    assign source = operand[3];

    // fma and its write-back pipe
    wire       fma_issue = issue_op && f_en;
    reg  [5:0] fma_valid;
    reg  [5:0] fma_write_pipe;
    reg  [4:0] fma_dst_pipe [0:5];
    wire       fma_clk;
    wire       fma_out_valid;

    clock_gate u_fma_gate (
        .clk         (clk),
        .enable      (fma_issue | (|fma_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (fma_clk)
    );

    fma u_fma (
        .clk       (fma_clk),
        .rst_n     (rst_n),
        .in_valid  (fma_issue),
        .a         (operand[0] ^ {f_negp, 31'd0}),
        .b         (operand[1]),
        .c         (operand[2] ^ {f_negc, 31'd0}),
        .out_valid (fma_out_valid),
        .result    (fma_result)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            fma_valid <= 6'd0;
            fma_write_pipe <= 6'd0;
        end else begin
            fma_valid <= {fma_valid[4:0], fma_issue};
            fma_write_pipe <= {fma_write_pipe[4:0], fma_issue & f_we};
        end
    end

    always @(posedge fma_clk) begin : fma_destination
        integer k;

        fma_dst_pipe[0] <= f_dst;
        for (k = 1; k < 6; k = k + 1)
            fma_dst_pipe[k] <= fma_dst_pipe[k - 1];
    end

    assign fma_write = fma_write_pipe[5];
    assign fma_write_addr = fma_dst_pipe[5];

    // second-slot results are delivered in order of their cycle, one a cycle
    reg  [5:0] slot_valid;
    reg  [5:0] slot_write_pipe;
    reg  [4:0] slot_dst_pipe [0:5];
    reg  [1:0] slot_unit_pipe [0:5];
    wire       slot_result_issue = rcp_issue | gauss_issue | convert_issue | move_issue;
    wire [2:0] slot_latency = rcp_issue ? 3'd6
                            : gauss_issue ? 3'd4
                            : convert_issue ? 3'd2
                            : 3'd1;
    wire [1:0] slot_unit = rcp_issue ? UNIT_RCP
                         : gauss_issue ? UNIT_GAUSS
                         : convert_issue ? UNIT_CONVERT
                         : UNIT_MOVE;
    wire       slot_pipe_clk;

    clock_gate u_slot_pipe_gate (
        .clk         (clk),
        .enable      (slot_result_issue | (|slot_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_pipe_clk)
    );

    wire [5:0] slot_insert;

    generate
        for (n = 0; n < 6; n = n + 1) begin : gen_slot_insert
            assign slot_insert[n] = slot_result_issue && slot_latency == n + 1;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= 6'd0;
            slot_write_pipe <= 6'd0;
        end else begin
            slot_valid <= {1'b0, slot_valid[5:1]} | slot_insert;
            slot_write_pipe <= ({1'b0, slot_write_pipe[5:1]} & ~slot_insert) | (slot_insert & {6{s_we}});
        end
    end

    always @(posedge slot_pipe_clk) begin : slot_destination
        integer k;

        for (k = 0; k < 6; k = k + 1) begin
            if (slot_insert[k]) begin
                slot_dst_pipe[k] <= s_dst;
                slot_unit_pipe[k] <= slot_unit;
            end else if (k < 5) begin
                slot_dst_pipe[k] <= slot_dst_pipe[k + 1];
                slot_unit_pipe[k] <= slot_unit_pipe[k + 1];
            end
        end
    end

    assign slot_write = slot_valid[0] & slot_write_pipe[0];
    assign slot_write_addr = slot_dst_pipe[0];

    // reciprocal unit
    wire        rcp_clk;
    reg  [5:0]  rcp_valid;
    wire        rcp_out_valid;
    wire [31:0] rcp_result;

    clock_gate u_rcp_gate (
        .clk         (clk),
        .enable      (rcp_issue | (|rcp_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (rcp_clk)
    );

    rcp u_rcp (
        .clk         (rcp_clk),
        .rst_n       (rst_n),
        .in_valid    (rcp_issue),
        .square_root (s_op == OP_RSQ),
        .a           (source),
        .out_valid   (rcp_out_valid),
        .result      (rcp_result)
    );

    // gauss unit
    wire        gauss_clk;
    reg  [3:0]  gauss_valid;
    wire        gauss_out_valid;
    wire [31:0] gauss_result;

    clock_gate u_gauss_gate (
        .clk         (clk),
        .enable      (gauss_issue | (|gauss_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gauss_clk)
    );

    gauss u_gauss (
        .clk       (gauss_clk),
        .rst_n     (rst_n),
        .in_valid  (gauss_issue),
        .z         (source),
        .out_valid (gauss_out_valid),
        .result    (gauss_result)
    );

    // moment and bin conversion
    wire        convert_clk;
    reg  [1:0]  convert_valid;
    wire        convert_out_valid;
    wire [31:0] convert_result;
    reg  [39:0] convert_input;

    always @* begin
        if (s_op == OP_CVB) begin
            convert_input = {20'd0, bin_read_data};
        end else begin
            case (moment_number)
                3'd0: convert_input = {20'd0, s0};
                3'd1: convert_input = {{11{sx[28]}}, sx};
                3'd2: convert_input = {{11{sy[28]}}, sy};
                3'd3: convert_input = {3'd0, sxx};
                3'd4: convert_input = {{3{sxy[36]}}, sxy};
                default: convert_input = {3'd0, syy};
            endcase
        end
    end

    assign bin_read_index = slot_addr_q[2:0];

    clock_gate u_convert_gate (
        .clk         (clk),
        .enable      (convert_issue | (|convert_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (convert_clk)
    );

    int_to_float #(
        .WIDTH (40)
    ) u_convert (
        .clk       (convert_clk),
        .rst_n     (rst_n),
        .in_valid  (convert_issue),
        .value     (convert_input),
        .out_valid (convert_out_valid),
        .result    (convert_result)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            rcp_valid <= 6'd0;
            gauss_valid <= 4'd0;
            convert_valid <= 2'd0;
        end else begin
            rcp_valid <= {rcp_valid[4:0], rcp_issue};
            gauss_valid <= {gauss_valid[2:0], gauss_issue};
            convert_valid <= {convert_valid[0], convert_issue};
        end
    end

    // sign and move
    reg [31:0] move_result;

    always @(posedge engine_clk) begin
        if (move_issue) begin
            if (s_op == OP_SGN)
                move_result <= (source[31] && source[30:23] != 8'd0) ? 32'hBF800000 : 32'h3F800000;
            else
                move_result <= source;
        end
    end

    // second-slot result bus
    reg [31:0] slot_bus;

    always @* begin
        case (slot_unit_pipe[0])
            UNIT_RCP: slot_bus = rcp_result;
            UNIT_GAUSS: slot_bus = gauss_result;
            UNIT_CONVERT: slot_bus = convert_result;
            default: slot_bus = move_result;
        endcase
    end

    assign slot_result = slot_bus;

    // result taps
    wire tap_clk;

    clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (busy | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always @(posedge tap_clk) begin
        fma_tap1 <= fma_result;
        fma_tap2 <= fma_tap1;
        slot_tap1 <= slot_result;
        slot_tap2 <= slot_tap1;
    end

    // bin step: the bin is chosen and added one cycle after issue
    reg        bin_pending;
    reg [31:0] bin_source;
    reg [13:0] bin_energy;
    wire [2:0] bin_index;

    always @(posedge clk) begin
        if (!rst_n)
            bin_pending <= 1'b0;
        else
            bin_pending <= bin_issue;
    end

    always @(posedge engine_clk) begin
        if (bin_issue) begin
            bin_source <= source;
            bin_energy <= energy;
        end
    end

    float_to_bin u_float_to_bin (
        .value (bin_source),
        .bin   (bin_index)
    );

    assign energy_addr = slot_addr_q;
    assign bin_add_enable = bin_pending;
    assign bin_add_index = bin_index;
    assign bin_add_energy = bin_energy;

    // scratch store
    assign buffer_write_enable = store_issue;
    assign buffer_write_addr = slot_addr_q;
    assign buffer_write_data = source;

    // singular flag
    always @(posedge clk) begin
        if (!rst_n || header)
            singular <= 1'b0;
        else if (issue_op && s_op == OP_RCPP && source[30:23] == 8'd0)
            singular <= 1'b1;
    end

    // result into the output buffer
    assign tx_load = retire;
    assign tx_data = {result_registers[127:64], result_registers[63:0],
                      36'd0, s0, singular, degenerate, slot, layer};

    // schedule checks, armed by a reset so that a random start state is not judged; the
    // variables below feed nothing but the checks
    always @(posedge clk) begin : schedule_check
        reg   [15:0] armed;
        reg   [2:0]  pending [0:31];
        reg   [2:0]  pending_next [0:31];
        reg   [63:0] overwritten;
        reg          fma_tap_valid1;
        reg          fma_tap_valid2;
        reg          slot_tap_valid1;
        reg          slot_tap_valid2;
        reg          source_read;
        integer      r;

        // an unknown reset at power-up takes the reset arm
        if (!rst_n || rst_n === 1'bx) begin
            for (r = 0; r < 32; r = r + 1)
                pending[r] = 3'd0;
            overwritten = 64'd0;
            fma_tap_valid1 = 1'b0;
            fma_tap_valid2 = 1'b0;
            slot_tap_valid1 = 1'b0;
            slot_tap_valid2 = 1'b0;
            if (!rst_n)
                armed = 16'hA5C3;
        end else if (armed == 16'hA5C3) begin
            assert (fma_out_valid == fma_valid[5] && rcp_out_valid == rcp_valid[5]
                    && gauss_out_valid == gauss_valid[3] && convert_out_valid == convert_valid[1])
                else $error("seq: unit result valid out of step with the issue pipes");
            assert (!(slot_result_issue && slot_latency != 3'd6 && slot_valid[slot_latency]))
                else $error("seq: two second-slot results in one cycle");

            if (issue_op) begin
                source_read = slot_issue && !(s_op == OP_CVM || s_op == OP_CVB);
                assert (!(f_en && !f_c[5] && source_read && !s_src[5] && f_c != s_src))
                    else $error("seq: fma c and second-slot operand both need read port 2");
                assert (!(c_jmp == JUMP_C0 && c_set == 3'd5) && !(c_jmp == JUMP_C1 && c_set == 3'd6))
                    else $error("seq: jump on a counter loaded by the same word");

                // register reads against writes in flight
                if (f_en) begin
                    assert (f_a[5] || pending[f_a[4:0]] == 3'd0)
                        else $error("seq: R%0d read before its result", f_a[4:0]);
                    assert (f_b[5] || pending[f_b[4:0]] == 3'd0)
                        else $error("seq: R%0d read before its result", f_b[4:0]);
                    assert (f_c[5] || pending[f_c[4:0]] == 3'd0)
                        else $error("seq: R%0d read before its result", f_c[4:0]);
                end
                if (source_read) begin
                    assert (s_src[5] || pending[s_src[4:0]] == 3'd0)
                        else $error("seq: R%0d read before its result", s_src[4:0]);
                end

                // taps name results that exist
                for (r = 0; r < 4; r = r + 1) begin
                    if (r < 3 ? f_en : source_read) begin
                        assert (!(operand_code[r] == 6'd48 && !fma_valid[5])
                                && !(operand_code[r] == 6'd49 && !fma_tap_valid1)
                                && !(operand_code[r] == 6'd50 && !fma_tap_valid2)
                                && !(operand_code[r] == 6'd51 && !slot_valid[0])
                                && !(operand_code[r] == 6'd52 && !slot_tap_valid1)
                                && !(operand_code[r] == 6'd53 && !slot_tap_valid2)
                                && operand_code[r] < 6'd58)
                            else $error("seq: operand code %0d names no value", operand_code[r]);
                    end
                end

                assert (!(s_op == OP_CVB && bin_pending))
                    else $error("seq: bin converted one cycle after a bin step");
                assert (!(bin_issue && overwritten[slot_addr_q]))
                    else $error("seq: bin step on scratch word %0d", slot_addr_q);
                assert (s_op <= OP_STS)
                    else $error("seq: reserved second-slot operation %0d", s_op);
            end

            // pending writes, counted down to their result cycle
            for (r = 0; r < 32; r = r + 1)
                pending_next[r] = (pending[r] == 3'd0) ? 3'd0 : pending[r] - 3'd1;
            if (fma_issue && f_we)
                pending_next[f_dst] = 3'd5;
            if (slot_result_issue && s_we) begin
                assert (pending[s_dst] <= slot_latency)
                    else $error("seq: R%0d written out of order", s_dst);
                assert (!(fma_issue && f_we && f_dst == s_dst))
                    else $error("seq: R%0d written by both slots of one word", s_dst);
                pending_next[s_dst] = slot_latency - 3'd1;
            end
            for (r = 0; r < 32; r = r + 1)
                pending[r] = pending_next[r];

            if (header)
                overwritten = 64'd0;
            if (store_issue)
                overwritten[slot_addr_q] = 1'b1;
            fma_tap_valid2 = fma_tap_valid1;
            fma_tap_valid1 = fma_valid[5];
            slot_tap_valid2 = slot_tap_valid1;
            slot_tap_valid1 = slot_valid[0];
        end
    end

endmodule
