module bin_sums (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        clear,
    input  wire        add_enable,
    input  wire [2:0]  add_index,
    input  wire [13:0] add_energy,

    input  wire [2:0]  read_index,
    output wire [19:0] read_data
);

    wire [19:0] bin_value [0:7];
    wire [19:0] sum = bin_value[add_index] + {6'd0, add_energy};

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : gen_bin
            wire bin_clk;
            reg  [19:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (clear | (add_enable && add_index == k) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (bin_clk)
            );

            always @(posedge bin_clk) begin
                if (clear)
                    value <= 20'd0;
                else
                    value <= sum;
            end

            assign bin_value[k] = value;
        end
    endgenerate

    assign read_data = bin_value[read_index];

endmodule
