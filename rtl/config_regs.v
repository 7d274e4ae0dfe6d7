module config_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         write,
    input  wire [3:0]   index,
    input  wire [63:0]  data,

    output wire [255:0] sigma,
    output wire [255:0] z,
    output wire [31:0]  threshold
);

    // binary32 of the layer number
    function [31:0] layer_position;
        input integer layer;
        case (layer)
            1: layer_position = 32'h3F800000;
            2: layer_position = 32'h40000000;
            3: layer_position = 32'h40400000;
            4: layer_position = 32'h40800000;
            5: layer_position = 32'h40A00000;
            6: layer_position = 32'h40C00000;
            7: layer_position = 32'h40E00000;
            default: layer_position = 32'h00000000;
        endcase
    endfunction

    // one word for each layer, gated by its own write
    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : gen_layer
            wire       layer_clk;
            reg [31:0] sigma_value;
            reg [31:0] z_value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((write && index == l) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (layer_clk)
            );

            always @(posedge layer_clk) begin
                if (!rst_n) begin
                    sigma_value <= 32'h40000000;
                    z_value <= layer_position(l);
                end else begin
                    sigma_value <= data[31:0];
                    z_value <= data[63:32];
                end
            end

            assign sigma[l*32 +: 32] = sigma_value;
            assign z[l*32 +: 32] = z_value;
        end
    endgenerate

    wire       threshold_clk;
    reg [31:0] threshold_value;

    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      ((write && index == 4'd8) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge threshold_clk) begin
        if (!rst_n)
            threshold_value <= 32'h3F19999A;
        else
            threshold_value <= data[31:0];
    end

    assign threshold = threshold_value;

endmodule
