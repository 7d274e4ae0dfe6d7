module cell_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        load_enable,
    input  wire [4:0]  load_beat,
    input  wire [63:0] load_data,
    input  wire [1:0]  load_keep,

    input  wire        write_enable,
    input  wire [5:0]  write_addr,
    input  wire [31:0] write_data,

    input  wire [5:0]  read_addr,
    output wire [31:0] read_data,

    input  wire [5:0]  energy_addr,
    output wire [13:0] energy
);

    wire [31:0] entry_value [0:63];

    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : gen_entry
            localparam integer BEAT = i / 2;
            wire load_hit = load_enable && load_beat == BEAT[4:0];
            wire write_hit = write_enable && write_addr == i;
            wire entry_clk;
            reg  [31:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load_hit | write_hit | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (load_hit)
                    value <= load_data[32 * (i % 2) +: 32] & {32{load_keep[i % 2]}};
                else
                    value <= write_data;
            end

            assign entry_value[i] = value;
        end
    endgenerate

    assign read_data = entry_value[read_addr];
    assign energy = entry_value[energy_addr][13:0];

endmodule
