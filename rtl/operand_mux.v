module operand_mux (
    input  wire [5:0]  code,
    input  wire [31:0] register_value,
    input  wire [31:0] constant_value,
    input  wire [31:0] fma_tap0,
    input  wire [31:0] fma_tap1,
    input  wire [31:0] fma_tap2,
    input  wire [31:0] slot_tap0,
    input  wire [31:0] slot_tap1,
    input  wire [31:0] slot_tap2,
    input  wire [31:0] cell_x,
    input  wire [31:0] cell_y,
    input  wire [31:0] cell_word,
    input  wire [31:0] sigma,
    output reg  [31:0] value
);

    always @* begin
        if (!code[5]) begin
            value = register_value;
        end else if (!code[4]) begin
            value = constant_value;
        end else begin
            case (code[3:0])
                4'd0: value = fma_tap0;
                4'd1: value = fma_tap1;
                4'd2: value = fma_tap2;
                4'd3: value = slot_tap0;
                4'd4: value = slot_tap1;
                4'd5: value = slot_tap2;
                4'd6: value = cell_x;
                4'd7: value = cell_y;
                4'd8: value = cell_word;
                default: value = sigma;
            endcase
        end
    end

endmodule
