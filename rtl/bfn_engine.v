// Beam-to-feed matrix engine

`include "bfn_params.vh"

module bfn_engine (
    input  wire         core_clk,
    input  wire         fabric_clk,
    // core_rst_n also enters the fabric domain through a synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  wire         core_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         fabric_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    // The flow stitches the top-level flops into chains 8 and 9
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [9:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [9:0]   scan_out,

    // Beam input, west edge
    input  wire [63:0]  beam_tdata,
    input  wire         beam_tvalid,
    input  wire         beam_tlast,
    output wire         beam_tready,

    // Feeder-link ports, east edge
    output wire [383:0] feed_tdata,
    output wire [7:0]   feed_tvalid,
    output wire [7:0]   feed_tlast,
    input  wire [7:0]   feed_tready,

    // AHB-Lite, north edge
    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata
);

    localparam TILE_BEAMS   = `BFN_TILE_BEAMS;
    localparam TILE_WIDTH   = 16 * TILE_BEAMS;
    localparam SAMPLE_WIDTH = 64 * TILE_BEAMS;

    // Core reset, and its early copy for the port handshake registers
    wire                    core_reset;
    wire                    port_reset;

    // Register bus, fabric side
    wire                    freg_start;
    wire                    freg_write;
    wire [15:2]             freg_addr;
    wire [31:0]             freg_wdata;
    wire                    freg_done;
    wire [31:0]             freg_rdata;
    wire                    freg_abort;

    // Register bus, core side
    wire                    creg_start;
    wire                    creg_write;
    wire [15:2]             creg_addr;
    wire [31:0]             creg_wdata;
    wire                    creg_idle;
    wire                    creg_abort;
    wire                    creg_done;
    wire [31:0]             creg_rdata;

    // Beam input to the input corner turn
    wire [1:0]              corner_page_writable;
    wire                    corner_write_enable;
    wire                    corner_write_page;
    wire                    corner_write_half;
    wire [2:0]              corner_write_address;
    wire [255:0]            corner_write_data;
    wire                    corner_block_complete;
    wire [15:0]             framing_errors;
    wire                    framing_clear;

    // Sequencer to the input corner turn
    wire [1:0]              corner_page_full;
    wire                    corner_read_claim;
    wire                    corner_read_claim_page;
    wire                    corner_read_release;
    wire                    corner_read_release_page;
    wire [SAMPLE_WIDTH-1:0] corner_sample;

    // Array issue
    wire                    issue_valid;
    wire [5:0]              issue_slot;
    wire [2:0]              issue_sample;
    wire                    issue_page;
    wire                    issue_out_page;
    wire                    issue_input_page;

    // Weight pages
    wire                    swap;
    wire                    active_page;
    wire                    shadow_busy;
    wire                    running;
    wire [TILE_WIDTH-1:0]   weight_row0;
    wire [TILE_WIDTH-1:0]   weight_row1;
    wire                    weight_start;
    wire                    weight_write;
    wire                    weight_page;
    wire                    weight_row;
    wire [7:0]              weight_address;
    wire [2:0]              weight_lane;
    wire [15:0]             weight_wdata;
    wire                    weight_done;
    wire [15:0]             weight_rdata;

    // Spine to the tiles
    wire [4*TILE_WIDTH-1:0] tile_beam;
    wire [3:0]              tile_weight_load;
    wire [3:0]              tile_run_enable;
    wire [43:0]             psum_r0_c0;
    wire [43:0]             psum_r0_c1;
    wire [43:0]             psum_r0_c2;
    wire [43:0]             psum_r0_c3;
    wire [43:0]             psum_r1_c0;
    wire [43:0]             psum_r1_c1;
    wire [43:0]             psum_r1_c2;
    wire [43:0]             psum_r1_c3;

    // Array result stream, and its tags a cycle ahead
    wire                    lookup_valid;
    wire [5:0]              lookup_slot;
    wire [2:0]              lookup_sample;
    wire                    lookup_page;
    wire                    result_valid;
    wire [43:0]             result_row0;
    wire [43:0]             result_row1;
    wire [5:0]              result_slot;
    wire [2:0]              result_sample;
    wire                    result_page;
    wire                    result_out_page;

    // Scaling and channel registers
    wire [3:0]              shift_row0;
    wire [3:0]              shift_row1;
    wire [4:0]              peak_row0;
    wire [4:0]              peak_row1;
    wire                    clip_row0;
    wire                    clip_row1;
    wire [2:0]              clip_port;
    wire [23:0]             scaled_row0;
    wire [23:0]             scaled_row1;
    wire                    shift_write;
    wire                    shift_read;
    wire                    peak_read;
    wire                    channel_bank;
    wire [6:0]              channel_feed;
    wire [3:0]              channel_wdata;
    wire                    channel_done;
    wire [4:0]              channel_rdata;

    // Output pages
    wire                    out_page_claim;
    wire                    out_page_claim_page;
    wire [1:0]              out_page_busy;
    wire                    scaled_last;
    wire                    scaled_last_page;

    // Output corner turn to the feeder-link ports
    wire [3:0]              read_enable;
    wire [31:0]             read_address;
    wire [191:0]            read_data;
    wire [1:0]              page_open;
    wire [1:0]              page_full;
    wire [17:0]             page_position;
    wire [1:0]              page_release;

    // Synchronize the core reset
    bfn_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode      (test_mode),
        .reset_out      (core_reset),
        .port_reset_out (port_reset)
    );

    // Register interface
    bfn_ahb_slave u_ahb_slave (
        .fabric_clk    (fabric_clk),
        .fabric_rst_n  (fabric_rst_n),
        .scan_en       (scan_en),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .freg_start    (freg_start),
        .freg_write    (freg_write),
        .freg_addr     (freg_addr),
        .freg_wdata    (freg_wdata),
        .freg_done     (freg_done),
        .freg_rdata    (freg_rdata),
        .freg_abort    (freg_abort)
    );

    bfn_cdc_regbus u_cdc_regbus (
        .fabric_clk   (fabric_clk),
        .fabric_rst_n (fabric_rst_n),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .core_reset   (core_reset),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .freg_start   (freg_start),
        .freg_write   (freg_write),
        .freg_addr    (freg_addr),
        .freg_wdata   (freg_wdata),
        .freg_done    (freg_done),
        .freg_rdata   (freg_rdata),
        .freg_abort   (freg_abort),
        .creg_start   (creg_start),
        .creg_write   (creg_write),
        .creg_addr    (creg_addr),
        .creg_wdata   (creg_wdata),
        .creg_idle    (creg_idle),
        .creg_abort   (creg_abort),
        .creg_done    (creg_done),
        .creg_rdata   (creg_rdata)
    );

    bfn_core_regs u_core_regs (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .creg_start        (creg_start),
        .creg_write        (creg_write),
        .creg_addr         (creg_addr),
        .creg_wdata        (creg_wdata),
        .creg_idle         (creg_idle),
        .creg_abort        (creg_abort),
        .creg_done         (creg_done),
        .creg_rdata        (creg_rdata),
        .swap              (swap),
        .active_page       (active_page),
        .shadow_busy       (shadow_busy),
        .running           (running),
        .framing_errors    (framing_errors),
        .framing_clear     (framing_clear),
        .shift_write       (shift_write),
        .shift_read        (shift_read),
        .peak_read         (peak_read),
        .channel_bank      (channel_bank),
        .channel_feed      (channel_feed),
        .channel_wdata     (channel_wdata),
        .channel_done      (channel_done),
        .channel_rdata     (channel_rdata),
        .clip_row0         (clip_row0),
        .clip_row1         (clip_row1),
        .clip_port         (clip_port),
        .weight_start      (weight_start),
        .weight_write      (weight_write),
        .weight_page       (weight_page),
        .weight_row        (weight_row),
        .weight_address    (weight_address),
        .weight_lane       (weight_lane),
        .weight_wdata      (weight_wdata),
        .weight_done       (weight_done),
        .weight_rdata      (weight_rdata)
    );

    // Beam input and input corner turn
    bfn_beam_in u_beam_in (
        .clk            (core_clk),
        .reset          (core_reset),
        .port_reset     (port_reset),
        .scan_en        (scan_en),
        .beam_tdata     (beam_tdata),
        .beam_tvalid    (beam_tvalid),
        .beam_tlast     (beam_tlast),
        .beam_tready    (beam_tready),
        .page_writable  (corner_page_writable),
        .write_enable   (corner_write_enable),
        .write_page     (corner_write_page),
        .write_half     (corner_write_half),
        .write_address  (corner_write_address),
        .write_data     (corner_write_data),
        .block_complete (corner_block_complete),
        .framing_clear  (framing_clear),
        .framing_errors (framing_errors)
    );

    bfn_corner_in u_corner_in (
        .clk               (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .write_enable      (corner_write_enable),
        .write_page        (corner_write_page),
        .write_half        (corner_write_half),
        .write_address     (corner_write_address),
        .write_data        (corner_write_data),
        .block_complete    (corner_block_complete),
        .page_writable     (corner_page_writable),
        .page_full         (corner_page_full),
        .read_claim        (corner_read_claim),
        .read_claim_page   (corner_read_claim_page),
        .read_release      (corner_read_release),
        .read_release_page (corner_read_release_page),
        .read_enable       (issue_valid),
        .read_page         (issue_input_page),
        .read_address      (issue_sample),
        .read_data         (corner_sample)
    );

    // Block sequencer
    bfn_sequencer u_sequencer (
        .clk                 (core_clk),
        .reset               (core_reset),
        .page_full           (corner_page_full),
        .read_claim          (corner_read_claim),
        .read_claim_page     (corner_read_claim_page),
        .read_release        (corner_read_release),
        .read_release_page   (corner_read_release_page),
        .out_page_busy       (out_page_busy),
        .out_page_claim      (out_page_claim),
        .out_page_claim_page (out_page_claim_page),
        .scaled_last         (scaled_last),
        .scaled_last_page    (scaled_last_page),
        .swap                (swap),
        .active_page         (active_page),
        .shadow_busy         (shadow_busy),
        .running             (running),
        .issue_valid         (issue_valid),
        .issue_slot          (issue_slot),
        .issue_sample        (issue_sample),
        .issue_page          (issue_page),
        .issue_out_page      (issue_out_page),
        .issue_input_page    (issue_input_page)
    );

    // Weight store
    // Its output register drives each row's weight bus from the middle of the spine to all
    // four tiles of the row. A tile takes its column's word when its weight_load is set.
    bfn_weight_store u_weight_store (
        .clk            (core_clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .array_valid    (issue_valid),
        .array_slot     (issue_slot),
        .array_sample   (issue_sample),
        .array_page     (issue_page),
        .weight_row0    (weight_row0),
        .weight_row1    (weight_row1),
        .access_start   (weight_start),
        .access_write   (weight_write),
        .access_page    (weight_page),
        .access_row     (weight_row),
        .access_address (weight_address),
        .access_lane    (weight_lane),
        .access_wdata   (weight_wdata),
        .access_done    (weight_done),
        .access_rdata   (weight_rdata)
    );

    // Spine
    bfn_spine u_spine (
        .clk              (core_clk),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .issue_valid      (issue_valid),
        .issue_slot       (issue_slot),
        .issue_sample     (issue_sample),
        .issue_page       (issue_page),
        .issue_out_page   (issue_out_page),
        .sample_data      (corner_sample),
        .tile_beam        (tile_beam),
        .tile_weight_load (tile_weight_load),
        .tile_run_enable  (tile_run_enable),
        .lookup_valid     (lookup_valid),
        .lookup_slot      (lookup_slot),
        .lookup_sample    (lookup_sample),
        .lookup_page      (lookup_page),
        .result_valid     (result_valid),
        .result_slot      (result_slot),
        .result_sample    (result_sample),
        .result_page      (result_page),
        .result_out_page  (result_out_page)
    );

    // Tiles, row 0 upper and row 1 lower
    bfn_tile u_tile_r0_c0 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[0 +: TILE_WIDTH]),
        .weight_in   (weight_row0),
        .weight_load (tile_weight_load[0]),
        .run_enable  (tile_run_enable[0]),
        .psum_in     (44'd0),
        .psum_out    (psum_r0_c0),
        .scan_en     (scan_en),
        .scan_in     (scan_in[0]),
        .scan_out    (scan_out[0])
    );

    bfn_tile u_tile_r0_c1 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[1*TILE_WIDTH +: TILE_WIDTH]),
        .weight_in   (weight_row0),
        .weight_load (tile_weight_load[1]),
        .run_enable  (tile_run_enable[1]),
        .psum_in     (psum_r0_c0),
        .psum_out    (psum_r0_c1),
        .scan_en     (scan_en),
        .scan_in     (scan_in[1]),
        .scan_out    (scan_out[1])
    );

    bfn_tile u_tile_r0_c2 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[2*TILE_WIDTH +: TILE_WIDTH]),
        .weight_in   (weight_row0),
        .weight_load (tile_weight_load[2]),
        .run_enable  (tile_run_enable[2]),
        .psum_in     (psum_r0_c1),
        .psum_out    (psum_r0_c2),
        .scan_en     (scan_en),
        .scan_in     (scan_in[2]),
        .scan_out    (scan_out[2])
    );

    bfn_tile u_tile_r0_c3 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[3*TILE_WIDTH +: TILE_WIDTH]),
        .weight_in   (weight_row0),
        .weight_load (tile_weight_load[3]),
        .run_enable  (tile_run_enable[3]),
        .psum_in     (psum_r0_c2),
        .psum_out    (psum_r0_c3),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3]),
        .scan_out    (scan_out[3])
    );

    bfn_tile u_tile_r1_c0 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[0 +: TILE_WIDTH]),
        .weight_in   (weight_row1),
        .weight_load (tile_weight_load[0]),
        .run_enable  (tile_run_enable[0]),
        .psum_in     (44'd0),
        .psum_out    (psum_r1_c0),
        .scan_en     (scan_en),
        .scan_in     (scan_in[4]),
        .scan_out    (scan_out[4])
    );

    bfn_tile u_tile_r1_c1 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[1*TILE_WIDTH +: TILE_WIDTH]),
        .weight_in   (weight_row1),
        .weight_load (tile_weight_load[1]),
        .run_enable  (tile_run_enable[1]),
        .psum_in     (psum_r1_c0),
        .psum_out    (psum_r1_c1),
        .scan_en     (scan_en),
        .scan_in     (scan_in[5]),
        .scan_out    (scan_out[5])
    );

    bfn_tile u_tile_r1_c2 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[2*TILE_WIDTH +: TILE_WIDTH]),
        .weight_in   (weight_row1),
        .weight_load (tile_weight_load[2]),
        .run_enable  (tile_run_enable[2]),
        .psum_in     (psum_r1_c1),
        .psum_out    (psum_r1_c2),
        .scan_en     (scan_en),
        .scan_in     (scan_in[6]),
        .scan_out    (scan_out[6])
    );

    bfn_tile u_tile_r1_c3 (
        .core_clk    (core_clk),
        .beam_in     (tile_beam[3*TILE_WIDTH +: TILE_WIDTH]),
        .weight_in   (weight_row1),
        .weight_load (tile_weight_load[3]),
        .run_enable  (tile_run_enable[3]),
        .psum_in     (psum_r1_c2),
        .psum_out    (psum_r1_c3),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7]),
        .scan_out    (scan_out[7])
    );

    assign result_row0  = psum_r0_c3;
    assign result_row1  = psum_r1_c3;
    assign scan_out[9:8] = 2'b00;

    // Output scaling
    bfn_scale u_scale_r0 (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .result_valid (result_valid),
        .result_psum  (result_row0),
        .shift        (shift_row0),
        .peak         (peak_row0),
        .clip         (clip_row0),
        .scaled_data  (scaled_row0)
    );

    bfn_scale u_scale_r1 (
        .core_clk     (core_clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .result_valid (result_valid),
        .result_psum  (result_row1),
        .shift        (shift_row1),
        .peak         (peak_row1),
        .clip         (clip_row1),
        .scaled_data  (scaled_row1)
    );

    bfn_channel_regs u_channel_regs (
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .lookup_valid  (lookup_valid),
        .lookup_slot   (lookup_slot),
        .lookup_sample (lookup_sample),
        .lookup_page   (lookup_page),
        .shift_row0    (shift_row0),
        .shift_row1    (shift_row1),
        .peak_row0     (peak_row0),
        .peak_row1     (peak_row1),
        .clip_port     (clip_port),
        .shift_write   (shift_write),
        .shift_read    (shift_read),
        .peak_read     (peak_read),
        .channel_bank  (channel_bank),
        .channel_feed  (channel_feed),
        .channel_wdata (channel_wdata),
        .channel_done  (channel_done),
        .channel_rdata (channel_rdata)
    );

    // Output corner turn and feeder-link ports
    bfn_corner_out u_corner_out (
        .core_clk            (core_clk),
        .core_reset          (core_reset),
        .scan_en             (scan_en),
        .result_valid        (result_valid),
        .result_slot         (result_slot),
        .result_sample       (result_sample),
        .result_page         (result_page),
        .result_out_page     (result_out_page),
        .scaled_row0         (scaled_row0),
        .scaled_row1         (scaled_row1),
        .out_page_claim      (out_page_claim),
        .out_page_claim_page (out_page_claim_page),
        .out_page_busy       (out_page_busy),
        .scaled_last         (scaled_last),
        .scaled_last_page    (scaled_last_page),
        .read_enable         (read_enable),
        .read_address        (read_address),
        .read_data           (read_data),
        .page_open           (page_open),
        .page_full           (page_full),
        .page_position       (page_position),
        .page_release        (page_release)
    );

    bfn_feed_out u_feed_out (
        .core_clk      (core_clk),
        .core_reset    (core_reset),
        .port_reset    (port_reset),
        .scan_en       (scan_en),
        .feed_tdata    (feed_tdata),
        .feed_tvalid   (feed_tvalid),
        .feed_tlast    (feed_tlast),
        .feed_tready   (feed_tready),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .page_open     (page_open),
        .page_full     (page_full),
        .page_position (page_position),
        .page_release  (page_release)
    );

endmodule
