module emsplit #(
    parameter NUM_TILES = 14,
    localparam TILE_CHAINS = 17,
    localparam TOP_CHAINS = 20,
    localparam SCAN_CHAINS = NUM_TILES * TILE_CHAINS + TOP_CHAINS
) (
    input  wire                   clk,
    input  wire                   rst_n,

    input  wire                   cs_valid,
    input  wire                   cs_first,
    input  wire                   cs_last,
    input  wire [63:0]            cs_data,
    output wire                   cs_ready,

    output wire                   res_valid,
    output wire [127:0]           res_data,
    input  wire                   res_ready,

    input  wire                   frame_marker,
    output wire                   frame_error,

    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out
);

    localparam DB_STAGES = 2;
    localparam GROUP = 4;
    localparam GROUPS = (NUM_TILES + GROUP - 1) / GROUP;

    // reset
    wire tile_rst_n;
    wire centre_rst_n;

    reset_pipe u_reset (
        .clk          (clk),
        .rst_n        (rst_n),
        .tile_rst_n   (tile_rst_n),
        .centre_rst_n (centre_rst_n)
    );

    // frame timer
    wire [3:0] frame_number;

    frame_timer u_frame (
        .clk          (clk),
        .rst_n        (centre_rst_n),
        .frame_marker (frame_marker),
        .frame_error  (frame_error),
        .frame_number (frame_number)
    );

    // ingress
    wire [7:0]   mem_reserve;
    wire [7:0]   mem_write;
    wire [7:0]   mem_write_addr;
    wire [63:0]  write_data;
    wire         config_write;
    wire [3:0]   config_index;
    wire         admit;
    wire [2:0]   admit_slot;
    wire [63:0]  layer_done;
    wire [447:0] layer_count;
    wire [63:0]  layer_degenerate;
    wire         free_valid;
    wire [2:0]   free_slot;
    wire [63:0]  slot_tag;
    wire [31:0]  slot_frame;
    wire [7:0]   slot_format_error;

    ingress #(
        .NUM_TILES (NUM_TILES)
    ) u_ingress (
        .clk               (clk),
        .rst_n             (centre_rst_n),
        .scan_en           (scan_en),
        .cs_valid          (cs_valid),
        .cs_first          (cs_first),
        .cs_last           (cs_last),
        .cs_data           (cs_data),
        .cs_ready          (cs_ready),
        .frame_number      (frame_number),
        .mem_reserve       (mem_reserve),
        .mem_write         (mem_write),
        .mem_write_addr    (mem_write_addr),
        .write_data        (write_data),
        .config_write      (config_write),
        .config_index      (config_index),
        .admit             (admit),
        .admit_slot        (admit_slot),
        .layer_done        (layer_done),
        .layer_count       (layer_count),
        .layer_degenerate  (layer_degenerate),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .slot_tag          (slot_tag),
        .slot_frame        (slot_frame),
        .slot_format_error (slot_format_error)
    );

    // configuration
    wire [255:0] sigma;
    wire [255:0] z;
    wire [31:0]  threshold;

    config_regs u_config (
        .clk       (clk),
        .rst_n     (centre_rst_n),
        .scan_en   (scan_en),
        .write     (config_write),
        .index     (config_index),
        .data      (write_data),
        .sigma     (sigma),
        .z         (z),
        .threshold (threshold)
    );

    // layer memories
    wire [7:0]   mem_read;
    wire [7:0]   mem_read_addr;
    wire [511:0] mem_read_data;

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : u_mem
            layer_mem u_layer (
                .clk          (clk),
                .rst_n        (centre_rst_n),
                .scan_en      (scan_en),
                .read_enable  (mem_read[l]),
                .read_addr    (mem_read_addr),
                .write_enable (mem_write[l]),
                .write_addr   (mem_write_addr),
                .write_data   (write_data),
                .read_data    (mem_read_data[l*64 +: 64])
            );
        end
    endgenerate

    // dispatch
    wire [NUM_TILES-1:0] idle_seen;
    wire                 order_valid;
    wire [3:0]           order_tile;
    wire                 order_pop;

    wire [DB_STAGES:0]   db_valid;
    wire [DB_STAGES:0]   db_last;
    wire [NUM_TILES-1:0] db_sel [0:DB_STAGES];
    wire [63:0]          db_data [0:DB_STAGES];
    wire [NUM_TILES-1:0] rb_gnt [0:DB_STAGES];
    wire [DB_STAGES:0]   tile_reset_n;

    dispatch #(
        .NUM_TILES (NUM_TILES)
    ) u_dispatch (
        .clk              (clk),
        .rst_n            (centre_rst_n),
        .scan_en          (scan_en),
        .admit            (admit),
        .admit_slot       (admit_slot),
        .layer_done       (layer_done),
        .layer_count      (layer_count),
        .layer_degenerate (layer_degenerate),
        .sigma            (sigma),
        .tile_idle        (idle_seen),
        .mem_reserve      (mem_reserve),
        .mem_read         (mem_read),
        .mem_read_addr    (mem_read_addr),
        .mem_read_data    (mem_read_data),
        .db_valid         (db_valid[0]),
        .db_last          (db_last[0]),
        .db_sel           (db_sel[0]),
        .db_data          (db_data[0]),
        .order_valid      (order_valid),
        .order_tile       (order_tile),
        .order_pop        (order_pop)
    );

    assign tile_reset_n[0] = tile_rst_n;

    // outward stages in the centre channel
    genvar d;
    generate
        for (d = 0; d < DB_STAGES; d = d + 1) begin : u_db_pipe
            db_pipe #(
                .NUM_TILES (NUM_TILES)
            ) u_stage (
                .clk            (clk),
                .scan_en        (scan_en),
                .in_valid       (db_valid[d]),
                .in_last        (db_last[d]),
                .in_sel         (db_sel[d]),
                .in_data        (db_data[d]),
                .in_gnt         (rb_gnt[d]),
                .in_tile_rst_n  (tile_reset_n[d]),
                .out_valid      (db_valid[d+1]),
                .out_last       (db_last[d+1]),
                .out_sel        (db_sel[d+1]),
                .out_data       (db_data[d+1]),
                .out_gnt        (rb_gnt[d+1]),
                .out_tile_rst_n (tile_reset_n[d+1])
            );
        end
    endgenerate

    // tiles
    wire [NUM_TILES-1:0]    tile_idle;
    wire [NUM_TILES-1:0]    rb_req;
    wire [NUM_TILES-1:0]    rb_valid;
    wire [NUM_TILES-1:0]    rb_last;
    wire [NUM_TILES*64-1:0] rb_data;

    genvar t;
    generate
        for (t = 0; t < NUM_TILES; t = t + 1) begin : u_tile
            fit_tile u_fit (
                .clk       (clk),
                .rst_n     (tile_reset_n[DB_STAGES]),
                .db_valid  (db_valid[DB_STAGES]),
                .db_sel    (db_sel[DB_STAGES][t]),
                .db_last   (db_last[DB_STAGES]),
                .db_data   (db_data[DB_STAGES]),
                .tile_idle (tile_idle[t]),
                .rb_req    (rb_req[t]),
                .rb_gnt    (rb_gnt[DB_STAGES][t]),
                .rb_valid  (rb_valid[t]),
                .rb_last   (rb_last[t]),
                .rb_data   (rb_data[t*64 +: 64]),
                .scan_en   (scan_en),
                .scan_in   (scan_in[t*TILE_CHAINS +: TILE_CHAINS]),
                .scan_out  (scan_out[t*TILE_CHAINS +: TILE_CHAINS])
            );
        end
    endgenerate

    // top chains are stitched after placement
    assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = {TOP_CHAINS{1'b0}};

    // return stages: or of four tiles, then of the groups
    wire [GROUPS-1:0]    group_valid;
    wire [GROUPS-1:0]    group_last;
    wire [GROUPS*64-1:0] group_data;
    wire [NUM_TILES-1:0] group_req;
    wire [NUM_TILES-1:0] group_idle;
    wire                 return_valid;
    wire                 return_last;
    wire [63:0]          return_data;
    wire [NUM_TILES-1:0] req_seen;

    rb_pipe #(
        .NUM_TILES (NUM_TILES),
        .INPUTS    (NUM_TILES),
        .GROUP     (GROUP)
    ) u_rb_group (
        .clk       (clk),
        .rst_n     (centre_rst_n),
        .in_valid  (rb_valid),
        .in_last   (rb_last),
        .in_data   (rb_data),
        .in_req    (rb_req),
        .in_idle   (tile_idle),
        .out_valid (group_valid),
        .out_last  (group_last),
        .out_data  (group_data),
        .out_req   (group_req),
        .out_idle  (group_idle)
    );

    rb_pipe #(
        .NUM_TILES (NUM_TILES),
        .INPUTS    (GROUPS),
        .GROUP     (GROUP)
    ) u_rb_join (
        .clk       (clk),
        .rst_n     (centre_rst_n),
        .in_valid  (group_valid),
        .in_last   (group_last),
        .in_data   (group_data),
        .in_req    (group_req),
        .in_idle   (group_idle),
        .out_valid (return_valid),
        .out_last  (return_last),
        .out_data  (return_data),
        .out_req   (req_seen),
        .out_idle  (idle_seen)
    );

    // collect
    collect #(
        .NUM_TILES (NUM_TILES)
    ) u_collect (
        .clk               (clk),
        .rst_n             (centre_rst_n),
        .scan_en           (scan_en),
        .order_valid       (order_valid),
        .order_tile        (order_tile),
        .order_pop         (order_pop),
        .rb_req            (req_seen),
        .rb_gnt            (rb_gnt[0]),
        .rb_valid          (return_valid),
        .rb_last           (return_last),
        .rb_data           (return_data),
        .z                 (z),
        .threshold         (threshold),
        .slot_tag          (slot_tag),
        .slot_frame        (slot_frame),
        .slot_format_error (slot_format_error),
        .free_valid        (free_valid),
        .free_slot         (free_slot),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .res_ready         (res_ready)
    );

endmodule
