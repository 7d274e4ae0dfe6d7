module layer_mem (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        read_enable,
    input  wire [7:0]  read_addr,
    input  wire        write_enable,
    input  wire [7:0]  write_addr,
    input  wire [63:0] write_data,

    output reg  [63:0] read_data
);

    wire [63:0] ram_data;

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (read_enable | write_enable),
        .we_in   (write_enable),
        .addr_in (read_enable ? read_addr : write_addr),
        .wd_in   (write_data),
        .rd_out  (ram_data)
    );

    // output register beside the macro
    reg read_pending;

    always @(posedge clk) begin
        if (!rst_n)
            read_pending <= 1'b0;
        else
            read_pending <= read_enable;
    end

    wire data_clk;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (read_pending | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        read_data <= ram_data;
    end

    // checks, armed by a reset so that a random start state is not judged; an unknown arm
    // skips them, and the variable feeds nothing but the checks
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(read_enable && write_enable))
                else $error("layer_mem: read and write in one cycle");
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
