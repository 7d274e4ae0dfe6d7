module db_pipe #(
    parameter NUM_TILES = 16
) (
    input  wire                 clk,
    input  wire                 scan_en,

    input  wire                 in_valid,
    input  wire                 in_last,
    input  wire [NUM_TILES-1:0] in_sel,
    input  wire [63:0]          in_data,
    input  wire [NUM_TILES-1:0] in_gnt,
    input  wire                 in_tile_rst_n,

    output reg                  out_valid,
    output reg                  out_last,
    output reg  [NUM_TILES-1:0] out_sel,
    output reg  [63:0]          out_data,
    output reg  [NUM_TILES-1:0] out_gnt,
    output reg                  out_tile_rst_n
);

    // the tiles' reset rides along unreset, and the stage is cleared by the reset that enters it
    // with the beat, so that a job cut by a reset ends at a tile in the cycle in which the tile's
    // own reset falls
    always @(posedge clk) begin
        out_tile_rst_n <= in_tile_rst_n;
    end

    always @(posedge clk) begin
        if (!in_tile_rst_n) begin
            out_valid <= 1'b0;
            out_last <= 1'b0;
            out_sel <= {NUM_TILES{1'b0}};
            out_gnt <= {NUM_TILES{1'b0}};
        end else begin
            out_valid <= in_valid;
            out_last <= in_last;
            out_sel <= in_sel;
            out_gnt <= in_gnt;
        end
    end

    // data moves only with a beat
    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (in_valid | ~in_tile_rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        out_data <= in_data;
    end

endmodule
