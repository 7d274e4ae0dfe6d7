module ingress #(
    parameter NUM_TILES = 16,
    parameter FRAME = 1536
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cs_valid,
    input  wire         cs_first,
    input  wire         cs_last,
    input  wire [63:0]  cs_data,
    output reg          cs_ready,

    input  wire [3:0]   frame_number,

    input  wire [7:0]   mem_reserve,
    output reg  [7:0]   mem_write,
    output reg  [7:0]   mem_write_addr,
    output reg  [63:0]  write_data,

    output reg          config_write,
    output reg  [3:0]   config_index,

    output reg          admit,
    output reg  [2:0]   admit_slot,
    output reg  [63:0]  layer_done,
    output wire [447:0] layer_count,
    output wire [63:0]  layer_degenerate,

    input  wire         free_valid,
    input  wire [2:0]   free_slot,
    output wire [63:0]  slot_tag,
    output wire [31:0]  slot_frame,
    output reg  [7:0]   slot_format_error
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LAYER = 3'd1;
    localparam [2:0] CELLS = 3'd2;
    localparam [2:0] CLOSE = 3'd3;
    localparam [2:0] CONFIG = 3'd4;

    localparam [4:0] TILES = NUM_TILES;
    localparam [11:0] FRAME_CYCLES = FRAME;

    // pin registers
    reg        in_valid;
    reg        in_first;
    reg        in_last;
    reg [63:0] in_data;
    reg [3:0]  in_frame;
    reg        ready_seen;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            in_valid <= cs_valid;
            ready_seen <= cs_ready;
        end
    end

    always @(posedge clk) begin
        in_first <= cs_first;
        in_last <= cs_last;
        in_data <= cs_data;
        in_frame <= frame_number;
    end

    // skid queue for the beats still in flight when cs_ready falls
    wire take = in_valid & ready_seen;
    wire pop;

    reg [1:0] write_ptr;
    reg [1:0] read_ptr;
    reg [2:0] fill;
    wire [69:0] entry [0:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            fill <= 3'd0;
            cs_ready <= 1'b0;
        end else begin
            if (take)
                write_ptr <= write_ptr + 2'd1;
            if (pop)
                read_ptr <= read_ptr + 2'd1;
            fill <= fill + {2'd0, take} - {2'd0, pop};
            // room for this beat, the one the pin may take now and one more
            cs_ready <= {1'b0, fill} + {3'd0, take} + {3'd0, cs_ready} < 4'd4;
        end
    end

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_entry
            wire       entry_clk;
            reg [69:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((take && write_ptr == i) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {in_frame, in_first, in_last, in_data};
            end

            assign entry[i] = value;
        end
    endgenerate

    wire        head_valid = fill != 3'd0;
    wire [69:0] head = entry[read_ptr];
    wire [3:0]  head_frame = head[69:66];
    wire        head_first = head[65];
    wire        head_last = head[64];
    wire [63:0] head_data = head[63:0];

    // slots
    reg [7:0] slot_busy;
    reg [2:0] free_index;

    integer s;

    always @* begin
        free_index = 3'd0;
        for (s = 7; s >= 0; s = s - 1) begin
            if (!slot_busy[s])
                free_index = s[2:0];
        end
    end

    // tokens
    reg [4:0]  tokens;
    reg [3:0]  pending;
    reg [10:0] accumulator;

    wire can_admit = tokens >= 5'd8 && slot_busy != 8'hFF;
    wire all_free = slot_busy == 8'h00;

    // parser
    reg [2:0] state;
    reg [2:0] slot;
    reg [2:0] layer;
    reg [6:0] count;
    reg [4:0] beat;
    reg [3:0] config_beat;

    wire [3:0] packet_type = head_data[63:60];
    wire [6:0] raw_count = head_data[14:8];
    wire [6:0] clamped = raw_count > 7'd64 ? 7'd64 : raw_count;
    wire [4:0] last_beat = 5'((count - 7'd1) >> 1);

    // degenerate tracking over the cells below the count
    reg        seen;
    reg        spread;
    reg [17:0] point;

    wire        odd_tail = beat == last_beat && count[0];
    wire        hot0 = head_data[13:0] != 14'd0;
    wire        hot1 = head_data[45:32] != 14'd0 && !odd_tail;
    wire [17:0] point0 = head_data[31:14];
    wire [17:0] point1 = head_data[63:46];
    wire [17:0] reference = seen ? point : (hot0 ? point0 : point1);
    wire        seen_next = seen | hot0 | hot1;
    wire        spread_next = spread | (hot0 && point0 != reference) | (hot1 && point1 != reference);

    reg       pop_beat;
    reg       accept;
    reg       fault;
    reg       complete;
    reg [6:0] complete_count;
    reg       complete_degenerate;
    reg       cell_write;
    reg       config_store;
    reg [2:0] state_next;
    reg [2:0] layer_next;
    reg [6:0] count_next;
    reg [4:0] beat_next;

    always @* begin
        pop_beat = 1'b0;
        accept = 1'b0;
        fault = 1'b0;
        complete = 1'b0;
        complete_count = 7'd0;
        complete_degenerate = 1'b1;
        cell_write = 1'b0;
        config_store = 1'b0;
        state_next = state;
        layer_next = layer;
        count_next = count;
        beat_next = beat;

        case (state)
            IDLE: begin
                if (head_valid) begin
                    if (!head_first) begin
                        pop_beat = 1'b1;
                    end else if (packet_type == 4'h1) begin
                        if (can_admit) begin
                            pop_beat = 1'b1;
                            accept = 1'b1;
                            layer_next = 3'd0;
                            fault = head_last;
                            state_next = head_last ? CLOSE : LAYER;
                        end
                    end else if (packet_type == 4'h2) begin
                        if (all_free) begin
                            pop_beat = 1'b1;
                            state_next = head_last ? IDLE : CONFIG;
                        end
                    end else begin
                        pop_beat = 1'b1;
                    end
                end
            end

            LAYER: begin
                if (head_valid) begin
                    if (head_first) begin
                        fault = 1'b1;
                        state_next = CLOSE;
                    end else begin
                        pop_beat = 1'b1;
                        fault = head_data[2:0] != layer || raw_count > 7'd64;
                        count_next = clamped;
                        beat_next = 5'd0;
                        if (clamped == 7'd0) begin
                            complete = 1'b1;
                            if (layer == 3'd7) begin
                                fault = fault | ~head_last;
                                state_next = IDLE;
                            end else begin
                                layer_next = layer + 3'd1;
                                fault = fault | head_last;
                                state_next = head_last ? CLOSE : LAYER;
                            end
                        end else begin
                            fault = fault | head_last;
                            state_next = head_last ? CLOSE : CELLS;
                        end
                    end
                end
            end

            CELLS: begin
                if (head_valid) begin
                    if (head_first) begin
                        fault = 1'b1;
                        state_next = CLOSE;
                    end else if (!mem_reserve[layer]) begin
                        pop_beat = 1'b1;
                        cell_write = 1'b1;
                        if (beat == last_beat) begin
                            complete = 1'b1;
                            complete_count = count;
                            complete_degenerate = ~seen_next | ~spread_next;
                            if (layer == 3'd7) begin
                                fault = ~head_last;
                                state_next = IDLE;
                            end else begin
                                layer_next = layer + 3'd1;
                                fault = head_last;
                                state_next = head_last ? CLOSE : LAYER;
                            end
                        end else begin
                            beat_next = beat + 5'd1;
                            fault = head_last;
                            state_next = head_last ? CLOSE : CELLS;
                        end
                    end
                end
            end

            CLOSE: begin
                // the layers not received become layers with no cells
                complete = 1'b1;
                if (layer == 3'd7)
                    state_next = IDLE;
                else
                    layer_next = layer + 3'd1;
            end

            CONFIG: begin
                if (head_valid) begin
                    if (head_first) begin
                        state_next = IDLE;
                    end else begin
                        pop_beat = 1'b1;
                        config_store = 1'b1;
                        if (head_last || config_beat == 4'd8)
                            state_next = IDLE;
                    end
                end
            end

            default: begin
                state_next = IDLE;
            end
        endcase
    end

    assign pop = pop_beat;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    always @(posedge clk) begin
        layer <= layer_next;
        count <= count_next;
        beat <= beat_next;
        if (accept)
            slot <= free_index;
        if (state == IDLE)
            config_beat <= 4'd0;
        else if (config_store)
            config_beat <= config_beat + 4'd1;
        if (state == LAYER) begin
            seen <= 1'b0;
            spread <= 1'b0;
        end else if (cell_write) begin
            seen <= seen_next;
            spread <= spread_next;
            point <= reference;
        end
    end

    // token count, one token each time the accumulator passes a frame
    wire [11:0] accumulated = {1'b0, accumulator} + {7'd0, TILES};
    wire        gain = accumulated >= FRAME_CYCLES;
    wire [4:0]  tokens_taken = accept ? tokens - 5'd8 : tokens;
    wire [3:0]  pending_after = pending + (accept ? 4'd8 : 4'd0) - {3'd0, complete};
    wire [5:0]  room = {1'b0, TILES} - {2'd0, pending_after};

    always @(posedge clk) begin
        if (!rst_n) begin
            tokens <= TILES;
            pending <= 4'd0;
            accumulator <= 11'd0;
        end else begin
            pending <= pending_after;
            accumulator <= 11'(gain ? accumulated - FRAME_CYCLES : accumulated);
            if (gain && {1'b0, tokens_taken} < room)
                tokens <= tokens_taken + 5'd1;
            else
                tokens <= tokens_taken;
        end
    end

    // slot table
    reg [7:0] tag_value [0:7];
    reg [3:0] frame_value [0:7];

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_busy <= 8'h00;
            admit <= 1'b0;
        end else begin
            if (free_valid)
                slot_busy[free_slot] <= 1'b0;
            if (accept)
                slot_busy[free_index] <= 1'b1;
            admit <= accept;
        end
    end

    always @(posedge clk) begin
        admit_slot <= free_index;
        if (accept) begin
            tag_value[free_index] <= head_data[7:0];
            frame_value[free_index] <= head_frame;
            slot_format_error[free_index] <= fault;
        end else if (fault) begin
            slot_format_error[slot] <= 1'b1;
        end
    end

    // layer table, index slot * 8 + layer
    reg [6:0] count_value [0:63];
    reg       degenerate_value [0:63];

    wire [5:0] complete_index = {slot, layer};

    always @(posedge clk) begin
        if (!rst_n) begin
            layer_done <= 64'd0;
        end else begin
            if (accept)
                layer_done[free_index*8 +: 8] <= 8'd0;
            if (complete)
                layer_done[complete_index] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            count_value[complete_index] <= complete_count;
            degenerate_value[complete_index] <= complete_degenerate;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : gen_layer
            assign layer_count[k*7 +: 7] = count_value[k];
            assign layer_degenerate[k] = degenerate_value[k];
        end
        for (k = 0; k < 8; k = k + 1) begin : gen_slot
            assign slot_tag[k*8 +: 8] = tag_value[k];
            assign slot_frame[k*4 +: 4] = frame_value[k];
        end
    endgenerate

    // memory and configuration writes
    always @(posedge clk) begin
        if (!rst_n) begin
            mem_write <= 8'd0;
            config_write <= 1'b0;
        end else begin
            mem_write <= cell_write ? 8'd1 << layer : 8'd0;
            config_write <= config_store;
        end
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (cell_write | config_store | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        write_data <= head_data;
        mem_write_addr <= {slot, beat};
        config_index <= config_beat;
    end

    // checks, armed by a reset so that a random start state is not judged; an unknown arm
    // skips them, and the variable feeds nothing but the checks
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(take && fill == 3'd4))
                else $error("ingress: beat taken into a full queue");
            assert (!(accept && pending != 4'd0))
                else $error("ingress: header accepted while layers are pending");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
