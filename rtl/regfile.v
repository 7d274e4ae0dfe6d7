module regfile (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [4:0]  read_addr0,
    input  wire [4:0]  read_addr1,
    input  wire [4:0]  read_addr2,
    output wire [31:0] read_data0,
    output wire [31:0] read_data1,
    output wire [31:0] read_data2,

    input  wire        write_enable0,
    input  wire [4:0]  write_addr0,
    input  wire [31:0] write_data0,
    input  wire        write_enable1,
    input  wire [4:0]  write_addr1,
    input  wire [31:0] write_data1,

    output wire [127:0] result_data
);

    wire [31:0] entry_value [0:31];

    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : gen_entry
            wire hit0 = write_enable0 && write_addr0 == i;
            wire hit1 = write_enable1 && write_addr1 == i;
            wire entry_clk;
            reg  [31:0] value;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (hit0 | hit1 | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (hit1)
                    value <= write_data1;
                else
                    value <= write_data0;
            end

            assign entry_value[i] = value;
        end
    endgenerate

    // same-cycle bypass
    wire [4:0]  read_addr [0:6];
    reg  [31:0] read_data [0:6];

    assign read_addr[0] = read_addr0;
    assign read_addr[1] = read_addr1;
    assign read_addr[2] = read_addr2;
    assign read_addr[3] = 5'd28;
    assign read_addr[4] = 5'd29;
    assign read_addr[5] = 5'd30;
    assign read_addr[6] = 5'd31;

    // ports 3 to 6 are fixed on the result registers R28 to R31
    genvar p;
    generate
        for (p = 0; p < 7; p = p + 1) begin : gen_read
            always @* begin
                if (write_enable0 && write_addr0 == read_addr[p])
                    read_data[p] = write_data0;
                else if (write_enable1 && write_addr1 == read_addr[p])
                    read_data[p] = write_data1;
                else
                    read_data[p] = entry_value[read_addr[p]];
            end
        end
    endgenerate

    assign read_data0 = read_data[0];
    assign read_data1 = read_data[1];
    assign read_data2 = read_data[2];
    assign result_data = {read_data[6], read_data[5], read_data[4], read_data[3]};

    // checks, armed by a reset so that a random start state is not judged
    always @(posedge clk) begin : checks
        reg [15:0] armed;
        if (rst_n && armed == 16'hA5C3) begin
            assert (!(write_enable0 && write_enable1 && write_addr0 == write_addr1))
                else $error("regfile: both write ports to entry %0d", write_addr0);
        end
        if (!rst_n)
            armed = 16'hA5C3;
    end

endmodule
