module tile_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        db_valid,
    input  wire        db_sel,
    input  wire        db_last,
    input  wire [63:0] db_data,

    input  wire        idle,

    output wire        header,
    output reg  [2:0]  layer,
    output reg  [2:0]  slot,
    output reg         degenerate,
    output reg  [31:0] sigma,

    output wire        cell_valid,
    output reg  [4:0]  cell_beat,
    output wire [63:0] cell_pair,
    output wire [1:0]  cell_keep,
    output wire        loaded
);

    reg        loading;
    reg [6:0]  count;

    // pin registers
    reg        valid_q;
    reg        sel_q;
    reg        last_q;
    reg [63:0] data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            sel_q <= 1'b0;
            last_q <= 1'b0;
        end else begin
            valid_q <= db_valid;
            sel_q <= db_sel;
            last_q <= db_last;
        end
    end

    always @(posedge clk) begin
        data_q <= db_data;
    end

    wire beat = valid_q & sel_q;

    assign header = beat & ~loading;
    assign cell_valid = beat & loading;
    assign loaded = cell_valid & last_q;

    // job header
    wire header_clk;

    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        layer <= data_q[2:0];
        slot <= data_q[5:3];
        count <= data_q[12:6];
        degenerate <= data_q[13];
        sigma <= data_q[63:32];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            loading <= 1'b0;
            cell_beat <= 5'd0;
        end else if (header) begin
            loading <= 1'b1;
            cell_beat <= 5'd0;
        end else if (cell_valid) begin
            loading <= !loaded;
            cell_beat <= cell_beat + 5'd1;
        end
    end

    // cells at or above the count are to be taken as zero
    assign cell_keep[0] = {1'b0, cell_beat, 1'b0} < count;
    assign cell_keep[1] = {1'b0, cell_beat, 1'b1} < count;
    assign cell_pair = data_q;

    // checks, armed by a reset so that a random start state is not judged
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(header && !idle))
                else $error("tile_rx: job header while the tile is busy");
            assert (!(header && last_q))
                else $error("tile_rx: db_last on a job header");
            assert (!(cell_valid && last_q != (cell_beat == 5'd31)))
                else $error("tile_rx: db_last not on the 33rd beat");
            assert (!(loading && !beat))
                else $error("tile_rx: gap in a job");
            assert (!(header && data_q[12:6] > 7'd64))
                else $error("tile_rx: cell count above 64");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
