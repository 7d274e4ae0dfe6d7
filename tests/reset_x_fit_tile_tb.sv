`timescale 1ns/1ps

module reset_x_fit_tile_tb;

    localparam real PERIOD_NS = 1.04;
    localparam RESET_MIN = 8;
    localparam CYCLES = 200;
    localparam ERRORS_SHOWN = 10;

    // power-up: every register and rst_n itself start unknown
    localparam START_CYCLES = 4;

    reg         clk = 1'b0;
    reg         rst_n = 1'bx;
    wire        tile_idle;
    wire        rb_req;
    wire        rb_valid;
    wire        rb_last;
    wire [63:0] rb_data;

    fit_tile dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .db_valid  (1'b0),
        .db_sel    (1'b0),
        .db_last   (1'b0),
        .db_data   (64'd0),
        .tile_idle (tile_idle),
        .rb_req    (rb_req),
        .rb_gnt    (1'b0),
        .rb_valid  (rb_valid),
        .rb_last   (rb_last),
        .rb_data   (rb_data),
        .scan_en   (1'b0),
        .scan_in   ('0),
        .scan_out  ()
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // edge counts from the first edge that samples rst_n low
    integer edges = -START_CYCLES;
    integer errors = 0;
    integer checked = 0;

    always @(posedge clk) begin
        edges <= edges + 1;
    end

    // stimulus on the falling edge
    initial begin
        repeat (START_CYCLES) @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_MIN) @(negedge clk);
        rst_n = 1'b1;
    end

    task automatic fault(input string what);
        errors = errors + 1;
        if (errors <= ERRORS_SHOWN)
            $error("edge %0d: %s (tile_idle %b rb_req %b rb_valid %b rb_last %b rb_data %h)",
                   edges, what, tile_idle, rb_req, rb_valid, rb_last, rb_data);
    endtask

    // rst_n is registered at the pin, so the outputs answer it two edges later; a pulse of
    // RESET_MIN edges therefore leaves them known before rst_n rises
    always @(negedge clk) begin
        if (edges >= RESET_MIN) begin
            checked = checked + 1;
            if ($isunknown({tile_idle, rb_req, rb_valid, rb_last}))
                fault("control output unknown");
            if ($isunknown(rb_data))
                fault("rb_data unknown");
            if (rb_req !== 1'b0 || rb_valid !== 1'b0 || rb_last !== 1'b0)
                fault("request or beat without a job");
            if (!rb_valid && rb_data !== 64'd0)
                fault("rb_data not zero while rb_valid is low");
        end
    end

    initial begin
        repeat (START_CYCLES + CYCLES) @(negedge clk);
        #(PERIOD_NS / 4.0);
        if (tile_idle !== 1'b1)
            fault("tile not idle after reset");
        if (checked == 0)
            fault("no cycle was checked");
        if (errors == 0)
            $display("reset_x fit_tile: PASS, %0d cycles checked from edge %0d", checked, RESET_MIN);
        else
            $display("reset_x fit_tile: FAIL, %0d faults in %0d cycles", errors, checked);
        $finish;
    end

endmodule
