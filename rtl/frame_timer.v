module frame_timer #(
    parameter FRAME = 1536
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       frame_marker,
    output reg        frame_error,
    output reg  [3:0] frame_number
);

    // pin register, two strip stages and the timer's own input register
    reg       marker_pin;
    reg [1:0] marker_strip;
    reg       marker;

    always @(posedge clk) begin
        marker_pin <= frame_marker;
        marker_strip <= {marker_strip[0], marker_pin};
        marker <= marker_strip[1];
    end

    // frame count
    reg [10:0] count;
    reg        armed;
    reg        error;

    wire wrap = count == FRAME - 1;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 11'd0;
            frame_number <= 4'd0;
            armed <= 1'b0;
            error <= 1'b0;
        end else begin
            if (marker || wrap)
                count <= 11'd0;
            else
                count <= count + 11'd1;

            if (marker || wrap)
                frame_number <= frame_number + 4'd1;

            // the first marker after reset only loads the count
            if (marker) begin
                armed <= 1'b1;
                if (armed)
                    error <= ~wrap;
            end
        end
    end

    // three strip stages and the pin register
    reg [2:0] error_strip;

    always @(posedge clk) begin
        error_strip <= {error_strip[1:0], error};
        frame_error <= error_strip[2];
    end

endmodule
