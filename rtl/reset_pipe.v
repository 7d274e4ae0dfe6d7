module reset_pipe #(
    parameter RESET_HOLD = 64,
    parameter TILE_RELEASE = 32
) (
    input  wire clk,
    input  wire rst_n,
    output reg  tile_rst_n,
    output reg  centre_rst_n
);

    // pin register and two stages across the strip
    reg       pin_q;
    reg [1:0] strip;

    always @(posedge clk) begin
        pin_q <= rst_n;
        strip <= {strip[0], pin_q};
    end

    wire arrived_n = strip[1];

    // hold count, restarted by every low sample however short
    reg [6:0] hold;

    always @(posedge clk) begin
        if (!arrived_n)
            hold <= 7'd0;
        else if (hold != RESET_HOLD)
            hold <= hold + 7'd1;
    end

    // tiles leave reset first
    always @(posedge clk) begin
        tile_rst_n <= arrived_n && hold >= TILE_RELEASE;
        centre_rst_n <= arrived_n && hold == RESET_HOLD;
    end

endmodule
