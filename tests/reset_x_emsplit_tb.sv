`timescale 1ns/1ps

module reset_x_emsplit_tb;

    localparam real PERIOD_NS = 1.04;
    localparam RESET_MIN = 8;
    localparam RESET_HOLD = 64;
    localparam CYCLES = 240;
    localparam ERRORS_SHOWN = 10;

    // rst_n reaches the centre through its pin register and three stages
    localparam CENTRE_DELAY = 4;

    // power-up: every register and rst_n itself start unknown
    localparam START_CYCLES = 4;

    reg          clk = 1'b0;
    reg          rst_n = 1'bx;
    wire         cs_ready;
    wire         res_valid;
    wire [127:0] res_data;
    wire         frame_error;

    emsplit dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .cs_valid     (1'b0),
        .cs_first     (1'b0),
        .cs_last      (1'b0),
        .cs_data      (64'd0),
        .cs_ready     (cs_ready),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_ready    (1'b1),
        .frame_marker (1'b0),
        .frame_error  (frame_error),
        .scan_en      (1'b0),
        .scan_in      ('0),
        .scan_out     ()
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
            $error("edge %0d: %s (cs_ready %b res_valid %b frame_error %b)",
                   edges, what, cs_ready, res_valid, frame_error);
    endtask

    // cs_ready and res_valid must be low before rst_n rises and stay low while the centre is
    // held in reset; frame_error comes out of reset behind the centre's pipeline
    always @(negedge clk) begin
        if (edges >= RESET_MIN) begin
            checked = checked + 1;
            if ($isunknown({cs_ready, res_valid}))
                fault("cs_ready or res_valid unknown");
            if (edges < RESET_MIN + CENTRE_DELAY + RESET_HOLD && (cs_ready !== 1'b0 || res_valid !== 1'b0))
                fault("cs_ready or res_valid high during the held reset");
        end
        if (edges >= RESET_MIN + CENTRE_DELAY) begin
            if ($isunknown(frame_error))
                fault("frame_error unknown");
            if (res_valid === 1'b1 && $isunknown(res_data))
                fault("res_data unknown while res_valid is high");
        end
    end

    initial begin
        repeat (START_CYCLES + CYCLES) @(negedge clk);
        #(PERIOD_NS / 4.0);
        if (cs_ready !== 1'b1)
            fault("cs_ready still low after the held reset");
        if (frame_error !== 1'b0)
            fault("frame_error not cleared by reset");
        if (checked == 0)
            fault("no cycle was checked");
        if (errors == 0)
            $display("reset_x emsplit: PASS, %0d cycles checked from edge %0d", checked, RESET_MIN);
        else
            $display("reset_x emsplit: FAIL, %0d faults in %0d cycles", errors, checked);
        $finish;
    end

endmodule
