module dispatch #(
    parameter NUM_TILES = 16
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    input  wire                 admit,
    input  wire [2:0]           admit_slot,
    input  wire [63:0]          layer_done,
    input  wire [447:0]         layer_count,
    input  wire [63:0]          layer_degenerate,
    input  wire [255:0]         sigma,

    input  wire [NUM_TILES-1:0] tile_idle,

    output reg  [7:0]           mem_reserve,
    output reg  [7:0]           mem_read,
    output reg  [7:0]           mem_read_addr,
    input  wire [511:0]         mem_read_data,

    output reg                  db_valid,
    output reg                  db_last,
    output reg  [NUM_TILES-1:0] db_sel,
    output reg  [63:0]          db_data,

    output wire                 order_valid,
    output wire [3:0]           order_tile,
    input  wire                 order_pop
);

    // clusters in admission order
    reg [2:0] cluster_slot [0:7];
    reg [2:0] cluster_write;
    reg [2:0] cluster_read;
    reg [3:0] cluster_fill;
    reg [2:0] head_layer;

    wire [2:0] head_slot = cluster_slot[cluster_read];
    wire [5:0] head_index = {head_slot, head_layer};

    // the head layer's entry, one cycle old; starts are far enough apart that it is never stale
    reg       head_ready;
    reg [6:0] head_count;
    reg       head_degenerate;

    always @(posedge clk) begin
        if (!rst_n)
            head_ready <= 1'b0;
        else
            head_ready <= cluster_fill != 4'd0 && layer_done[head_index];
        head_count <= layer_count[head_index*7 +: 7];
        head_degenerate <= layer_degenerate[head_index];
    end

    // lowest idle tile
    reg [3:0] pick;

    integer t;

    always @* begin
        pick = 4'd0;
        for (t = NUM_TILES - 1; t >= 0; t = t - 1) begin
            if (tile_idle[t])
                pick = t[3:0];
        end
    end

    // a job reads its memory for 32 cycles; the next starts after that, 33 cycles apart, which
    // is longer than the round trip from a header to tile_idle at dispatch
    wire reading = mem_reserve != 8'd0;
    wire start = head_ready && !reading && tile_idle != {NUM_TILES{1'b0}};

    always @(posedge clk) begin
        if (!rst_n) begin
            cluster_write <= 3'd0;
            cluster_read <= 3'd0;
            cluster_fill <= 4'd0;
            head_layer <= 3'd0;
        end else begin
            if (admit)
                cluster_write <= cluster_write + 3'd1;
            if (start && head_layer == 3'd7)
                cluster_read <= cluster_read + 3'd1;
            cluster_fill <= cluster_fill + {3'd0, admit} - {3'd0, start && head_layer == 3'd7};
            if (start)
                head_layer <= head_layer + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (admit)
            cluster_slot[cluster_write] <= admit_slot;
    end

    // the job being read
    reg [NUM_TILES-1:0] job_sel;
    reg [63:0]          job_header;
    reg [2:0]           job_slot;
    reg [7:0]           job_layer;
    reg [4:0]           read_beat;

    wire job_clk;

    clock_gate u_job_gate (
        .clk         (clk),
        .enable      (start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always @(posedge job_clk) begin
        job_sel <= {{NUM_TILES-1{1'b0}}, 1'b1} << pick;
        job_header <= {sigma[head_layer*32 +: 32], 18'd0, head_degenerate, head_count, head_slot, head_layer};
        job_slot <= head_slot;
        job_layer <= 8'd1 << head_layer;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            mem_reserve <= 8'd0;
            mem_read <= 8'd0;
        end else begin
            if (start)
                mem_reserve <= 8'd1 << head_layer;
            else if (read_beat == 5'd31)
                mem_reserve <= 8'd0;
            mem_read <= mem_reserve;
        end
        if (start)
            read_beat <= 5'd0;
        else if (reading)
            read_beat <= read_beat + 5'd1;
        mem_read_addr <= {job_slot, read_beat};
    end

    // read beats to the bus: the header a cycle before word 0 reaches the output registers
    wire read_any = mem_read != 8'd0;

    reg early_valid;
    reg early_first;
    reg early_last;
    reg word_valid;
    reg word_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            early_valid <= 1'b0;
            early_first <= 1'b0;
            early_last <= 1'b0;
            word_valid <= 1'b0;
            word_last <= 1'b0;
        end else begin
            early_valid <= read_any;
            early_first <= read_any && mem_read_addr[4:0] == 5'd0;
            early_last <= read_any && mem_read_addr[4:0] == 5'd31;
            word_valid <= early_valid;
            word_last <= early_last;
        end
    end

    wire header_now = early_first;

    reg [NUM_TILES-1:0] stream_sel;
    reg [7:0]           stream_layer;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_sel <= {NUM_TILES{1'b0}};
        end else if (header_now) begin
            stream_sel <= job_sel;
        end
        if (header_now)
            stream_layer <= job_layer;
    end

    reg [63:0] word;

    integer l;

    always @* begin
        word = 64'd0;
        for (l = 0; l < 8; l = l + 1) begin
            if (stream_layer[l])
                word = word | mem_read_data[l*64 +: 64];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            db_valid <= 1'b0;
            db_last <= 1'b0;
            db_sel <= {NUM_TILES{1'b0}};
        end else begin
            db_valid <= header_now | word_valid;
            db_last <= word_valid & word_last;
            if (header_now)
                db_sel <= job_sel;
            else if (word_valid)
                db_sel <= stream_sel;
            else
                db_sel <= {NUM_TILES{1'b0}};
        end
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (header_now | word_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        db_data <= header_now ? job_header : word;
    end

    // tile of each job, for collect's grants
    reg [3:0] order_entry [0:31];
    reg [4:0] order_write;
    reg [4:0] order_read;
    reg [5:0] order_fill;

    always @(posedge clk) begin
        if (!rst_n) begin
            order_write <= 5'd0;
            order_read <= 5'd0;
            order_fill <= 6'd0;
        end else begin
            if (start)
                order_write <= order_write + 5'd1;
            if (order_pop)
                order_read <= order_read + 5'd1;
            order_fill <= order_fill + {5'd0, start} - {5'd0, order_pop};
        end
    end

    always @(posedge clk) begin
        if (start)
            order_entry[order_write] <= pick;
    end

    assign order_valid = order_fill != 6'd0;
    assign order_tile = order_entry[order_read];

    // checks, armed by a reset so that a random start state is not judged; an unknown arm
    // skips them, and the variable feeds nothing but the checks
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(admit && cluster_fill == 4'd8))
                else $error("dispatch: cluster queue overflow");
            assert (!(start && order_fill == 6'd32))
                else $error("dispatch: order queue overflow");
            assert (!(order_pop && order_fill == 6'd0))
                else $error("dispatch: pop of an empty order queue");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
