module tile_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         load,
    input  wire [191:0] load_data,
    output reg          full,

    output reg          rb_req,
    input  wire         rb_gnt,
    output reg          rb_valid,
    output reg          rb_last,
    output reg  [63:0]  rb_data
);

    reg        gnt_q;
    reg        granted;
    reg [1:0]  sent;
    reg [63:0] buffer [0:2];

    always @(posedge clk) begin
        if (!rst_n)
            gnt_q <= 1'b0;
        else
            gnt_q <= rb_gnt;
    end

    wire send = granted | gnt_q;
    wire send_last = granted && sent == 2'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 1'b0;
            granted <= 1'b0;
            sent <= 2'd0;
            rb_req <= 1'b0;
        end else begin
            if (load)
                full <= 1'b1;
            else if (send_last)
                full <= 1'b0;

            if (send_last)
                granted <= 1'b0;
            else if (gnt_q)
                granted <= 1'b1;

            if (send_last)
                sent <= 2'd0;
            else if (send)
                sent <= sent + 2'd1;

            // the grant at the pin drops the request at once, so it is low in the cycle after rb_gnt
            rb_req <= (full | load) & ~send & ~gnt_q & ~rb_gnt;
        end
    end

    // beats shift towards the output register
    wire buffer_clk;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (load | send | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        if (load) begin
            buffer[0] <= load_data[63:0];
            buffer[1] <= load_data[127:64];
            buffer[2] <= load_data[191:128];
        end else begin
            buffer[0] <= buffer[1];
            buffer[1] <= buffer[2];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rb_valid <= 1'b0;
            rb_last <= 1'b0;
            rb_data <= 64'd0;
        end else begin
            rb_valid <= send;
            rb_last <= send_last;
            rb_data <= send ? buffer[0] : 64'd0;
        end
    end

    // checks, armed by a reset so that a random start state is not judged
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(load && full))
                else $error("tile_tx: result loaded into a full buffer");
            assert (!(gnt_q && (granted || !full)))
                else $error("tile_tx: grant without a waiting result");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
