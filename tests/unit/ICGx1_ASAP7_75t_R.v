// simulation model of the kit's integrated clock gate, for the unit testbenches
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg open;

    always_latch begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;

endmodule
