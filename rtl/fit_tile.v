module fit_tile #(
    parameter TILE_CHAINS = 17
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   db_valid,
    input  wire                   db_sel,
    input  wire                   db_last,
    input  wire [63:0]            db_data,
    output wire                   tile_idle,

    output wire                   rb_req,
    input  wire                   rb_gnt,
    output wire                   rb_valid,
    output wire                   rb_last,
    output wire [63:0]            rb_data,

    input  wire                   scan_en,
    input  wire [TILE_CHAINS-1:0] scan_in,
    output wire [TILE_CHAINS-1:0] scan_out
);

    // reset pin register
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // job receiver
    wire        header;
    wire [2:0]  layer;
    wire [2:0]  slot;
    wire        degenerate;
    wire [31:0] sigma;
    wire        cell_valid;
    wire [4:0]  cell_beat;
    wire [63:0] cell_pair;
    wire [1:0]  cell_keep;
    wire        loaded;
    wire        idle;

    tile_rx u_rx (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .db_valid   (db_valid),
        .db_sel     (db_sel),
        .db_last    (db_last),
        .db_data    (db_data),
        .idle       (idle),
        .header     (header),
        .layer      (layer),
        .slot       (slot),
        .degenerate (degenerate),
        .sigma      (sigma),
        .cell_valid (cell_valid),
        .cell_beat  (cell_beat),
        .cell_pair  (cell_pair),
        .cell_keep  (cell_keep),
        .loaded     (loaded)
    );

    // moments
    wire [19:0] s0;
    wire [28:0] sx;
    wire [28:0] sy;
    wire [36:0] sxx;
    wire [36:0] sxy;
    wire [36:0] syy;

    moments u_moments (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .clear      (header),
        .cell_valid (cell_valid),
        .cell_pair  (cell_pair),
        .cell_keep  (cell_keep),
        .s0         (s0),
        .sx         (sx),
        .sy         (sy),
        .sxx        (sxx),
        .sxy        (sxy),
        .syy        (syy)
    );

    // cells and scratch
    wire [5:0]  buffer_read_addr;
    wire [31:0] buffer_read_data;
    wire [5:0]  energy_addr;
    wire [13:0] energy;
    wire        buffer_write_enable;
    wire [5:0]  buffer_write_addr;
    wire [31:0] buffer_write_data;

    cell_buffer u_cells (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .load_enable  (cell_valid),
        .load_beat    (cell_beat),
        .load_data    (cell_pair),
        .load_keep    (cell_keep),
        .write_enable (buffer_write_enable),
        .write_addr   (buffer_write_addr),
        .write_data   (buffer_write_data),
        .read_addr    (buffer_read_addr),
        .read_data    (buffer_read_data),
        .energy_addr  (energy_addr),
        .energy       (energy)
    );

    // bins
    wire        bin_add_enable;
    wire [2:0]  bin_add_index;
    wire [13:0] bin_add_energy;
    wire [2:0]  bin_read_index;
    wire [19:0] bin_read_data;

    bin_sums u_bins (
        .clk        (clk),
        .rst_n      (reset_n),
        .scan_en    (scan_en),
        .clear      (header),
        .add_enable (bin_add_enable),
        .add_index  (bin_add_index),
        .add_energy (bin_add_energy),
        .read_index (bin_read_index),
        .read_data  (bin_read_data)
    );

    // engine
    wire         tx_full;
    wire         tx_load;
    wire [191:0] tx_data;

    seq u_seq (
        .clk                 (clk),
        .rst_n               (reset_n),
        .scan_en             (scan_en),
        .header              (header),
        .loaded              (loaded),
        .layer               (layer),
        .slot                (slot),
        .degenerate          (degenerate),
        .sigma               (sigma),
        .s0                  (s0),
        .sx                  (sx),
        .sy                  (sy),
        .sxx                 (sxx),
        .sxy                 (sxy),
        .syy                 (syy),
        .buffer_read_addr    (buffer_read_addr),
        .buffer_read_data    (buffer_read_data),
        .energy_addr         (energy_addr),
        .energy              (energy),
        .buffer_write_enable (buffer_write_enable),
        .buffer_write_addr   (buffer_write_addr),
        .buffer_write_data   (buffer_write_data),
        .bin_add_enable      (bin_add_enable),
        .bin_add_index       (bin_add_index),
        .bin_add_energy      (bin_add_energy),
        .bin_read_index      (bin_read_index),
        .bin_read_data       (bin_read_data),
        .tx_full             (tx_full),
        .tx_load             (tx_load),
        .tx_data             (tx_data),
        .header_at_pins      (db_valid & db_sel),
        .reset_at_pin_n      (rst_n),
        .idle                (idle),
        .tile_idle           (tile_idle)
    );

    // output buffer and return bus
    tile_tx u_tx (
        .clk       (clk),
        .rst_n     (reset_n),
        .scan_en   (scan_en),
        .load      (tx_load),
        .load_data (tx_data),
        .full      (tx_full),
        .rb_req    (rb_req),
        .rb_gnt    (rb_gnt),
        .rb_valid  (rb_valid),
        .rb_last   (rb_last),
        .rb_data   (rb_data)
    );

    assign scan_out = {TILE_CHAINS{1'b0}};

`ifndef SYNTHESIS
    // fit time check, armed by a reset so that a random start state is not judged. a job runs from
    // its header at the pins to the cycle after the program reaches its end word, where the tile
    // could take the next header unless the output buffer is still waiting for the return bus. the
    // fit must end within one frame, or the tiles fall behind the input
    localparam FIT_LIMIT = 1536;

    wire    fit_end = u_seq.issue && u_seq.is_end;
    reg     fit_armed = 1'b0;
    reg     fit_open = 1'b0;
    integer fit_start = 0;
    integer fit_cycle = 0;
    integer fit_longest = 0;

    always @(posedge clk) begin
        fit_cycle <= fit_cycle + 1;
        if (rst_n === 1'b0) begin
            fit_armed <= 1'b1;
            fit_open <= 1'b0;
        end else if (fit_armed) begin
            if (fit_open && fit_end) begin
                fit_open <= 1'b0;
                if (fit_cycle + 1 - fit_start > fit_longest) begin
                    fit_longest <= fit_cycle + 1 - fit_start;
                    $display("fit_tile %m: longest fit so far %0d cycles", fit_cycle + 1 - fit_start);
                end
            end else if (fit_open && fit_cycle - fit_start >= FIT_LIMIT) begin
                $error("fit_tile %m: job from cycle %0d not done within %0d cycles", fit_start, FIT_LIMIT);
                fit_open <= 1'b0;
            end
            if (!fit_open && tile_idle && db_valid && db_sel) begin
                fit_open <= 1'b1;
                fit_start <= fit_cycle;
            end
        end
    end
`endif

endmodule
