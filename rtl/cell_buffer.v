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

    // loads and scratch writes never meet, so each lane feeds its entries through one select
    wire [31:0] lane_data [0:1];

    assign lane_data[0] = load_enable ? load_data[31:0] & {32{load_keep[0]}} : write_data;
    assign lane_data[1] = load_enable ? load_data[63:32] & {32{load_keep[1]}} : write_data;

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
                value <= lane_data[i % 2];
            end

            assign entry_value[i] = value;
        end
    endgenerate

    assign read_data = entry_value[read_addr];
    assign energy = entry_value[energy_addr][13:0];

    // checks, armed by a reset so that a random start state is not judged
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(load_enable && write_enable))
                else $error("cell_buffer: scratch write during a load");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
