module rb_pipe #(
    parameter NUM_TILES = 16,
    parameter INPUTS = 16,
    parameter GROUP = 4
) (
    input  wire                                 clk,
    input  wire                                 rst_n,

    input  wire [INPUTS-1:0]                    in_valid,
    input  wire [INPUTS-1:0]                    in_last,
    input  wire [INPUTS*64-1:0]                 in_data,
    input  wire [NUM_TILES-1:0]                 in_req,
    input  wire [NUM_TILES-1:0]                 in_idle,

    output reg  [(INPUTS+GROUP-1)/GROUP-1:0]    out_valid,
    output reg  [(INPUTS+GROUP-1)/GROUP-1:0]    out_last,
    output reg  [(INPUTS+GROUP-1)/GROUP*64-1:0] out_data,
    output reg  [NUM_TILES-1:0]                 out_req,
    output reg  [NUM_TILES-1:0]                 out_idle
);

    localparam OUTPUTS = (INPUTS + GROUP - 1) / GROUP;

    // or of each group; a sender drives zero data when idle
    reg [OUTPUTS-1:0]    group_valid;
    reg [OUTPUTS-1:0]    group_last;
    reg [OUTPUTS*64-1:0] group_data;

    integer g;
    integer k;

    always @* begin
        group_valid = {OUTPUTS{1'b0}};
        group_last = {OUTPUTS{1'b0}};
        group_data = {OUTPUTS*64{1'b0}};
        for (g = 0; g < OUTPUTS; g = g + 1) begin
            for (k = g * GROUP; k < g * GROUP + GROUP && k < INPUTS; k = k + 1) begin
                group_valid[g] = group_valid[g] | in_valid[k];
                group_last[g] = group_last[g] | in_last[k];
                group_data[g*64 +: 64] = group_data[g*64 +: 64] | in_data[k*64 +: 64];
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= {OUTPUTS{1'b0}};
            out_last <= {OUTPUTS{1'b0}};
            out_req <= {NUM_TILES{1'b0}};
            out_idle <= {NUM_TILES{1'b0}};
        end else begin
            out_valid <= group_valid;
            out_last <= group_last;
            out_req <= in_req;
            out_idle <= in_idle;
        end
    end

    // data follow every cycle, so zeros flush the stage during reset
    always @(posedge clk) begin
        out_data <= group_data;
    end

endmodule
