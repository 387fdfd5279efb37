// AHB-Lite register slave

`include "bfn_params.vh"

module bfn_ahb_slave (
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire        scan_en,

    // AHB-Lite
    input  wire        ahb_hsel,
    input  wire [15:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,

    // Core-domain accesses, to bfn_cdc_regbus (one outstanding at a time)
    output wire        freg_start,
    output wire        freg_write,
    output wire [15:2] freg_addr,
    output wire [31:0] freg_wdata,
    input  wire        freg_done,
    input  wire [31:0] freg_rdata,
    input  wire        freg_abort
);

    localparam        TILE_BEAMS   = `BFN_TILE_BEAMS;
    localparam [5:0]  BEAMS        = 4 * TILE_BEAMS;
    localparam [3:0]  TILE_FIELD   = TILE_BEAMS;
    localparam [7:0]  FEEDS        = 8'd128;
    localparam [31:0] ID_VALUE     = 32'h42464E02;
    localparam [31:0] CONFIG_VALUE = {8'd0, FEEDS, 4'd0, TILE_FIELD, 2'd0, BEAMS};

    localparam [1:0] HTRANS_NONSEQ = 2'b10;
    localparam [1:0] HTRANS_SEQ    = 2'b11;

    localparam [1:0] STATE_READY = 2'd0;
    localparam [1:0] STATE_ISSUE = 2'd1;
    localparam [1:0] STATE_WAIT  = 2'd2;
    localparam [1:0] STATE_ERROR = 2'd3;

    wire        transfer;
    wire        word_access;
    wire [13:0] word_index;
    wire        is_id;
    wire        is_config;
    wire        is_control;
    wire        is_status;
    wire        is_framing;
    wire        is_clip;
    wire        is_shift;
    wire        is_peak;
    wire        is_weight;
    wire        local_read;
    wire        core_read;
    wire        core_write;
    wire        core_access;
    wire        address_clk;

    reg  [1:0]  state_q;
    reg         hreadyout_q;
    reg         hresp_q;
    reg         id_phase_q;
    reg         config_phase_q;
    reg         read_phase_q;
    reg         write_q;
    reg  [15:2] addr_q;

    // Decode the address phase
    assign transfer    = ahb_hsel && ahb_hready && (ahb_htrans == HTRANS_NONSEQ || ahb_htrans == HTRANS_SEQ);
    assign word_access = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
    assign word_index  = ahb_haddr[15:2];

    assign is_id      = word_index == 14'h0000;
    assign is_config  = word_index == 14'h0001;
    assign is_control = word_index == 14'h0004;
    assign is_status  = word_index == 14'h0005;
    assign is_framing = word_index == 14'h0006;
    assign is_clip    = word_index == 14'h0007;
    assign is_shift   = ahb_haddr[15:9] == 7'b0000010;
    assign is_peak    = ahb_haddr[15:9] == 7'b0000100;
    assign is_weight  = (ahb_haddr[15:14] == 2'b10) && ({1'b0, ahb_haddr[6:2]} < BEAMS);

    assign local_read  = word_access && !ahb_hwrite && (is_id || is_config);
    assign core_read   = word_access && !ahb_hwrite && (is_status || is_framing || is_clip || is_shift || is_peak || is_weight);
    assign core_write  = word_access && ahb_hwrite && (is_control || is_framing || is_shift || is_weight);
    assign core_access = core_read || core_write;

    // Hold the address phase. Every accepted transfer loads it, which keeps
    // the decode out of the clock gate enable and its 1.0 ns input budget.
    bfn_clock_gate u_gate_address (
        .clk       (fabric_clk),
        .enable    (transfer),
        .scan_en   (scan_en),
        .gated_clk (address_clk)
    );

    always @(posedge address_clk) begin
        write_q <= ahb_hwrite;
        addr_q  <= word_index;
    end

    // Sequence the data phase
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            state_q     <= STATE_READY;
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
        end else begin
            case (state_q)
                STATE_READY: begin
                    if (transfer && core_access) begin
                        state_q     <= STATE_ISSUE;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b0;
                    end else if (transfer && !local_read) begin
                        state_q     <= STATE_ERROR;
                        hreadyout_q <= 1'b0;
                        hresp_q     <= 1'b1;
                    end else begin
                        hreadyout_q <= 1'b1;
                        hresp_q     <= 1'b0;
                    end
                end

                STATE_ISSUE: begin
                    if (freg_abort) begin
                        state_q <= STATE_ERROR;
                        hresp_q <= 1'b1;
                    end else begin
                        state_q <= STATE_WAIT;
                    end
                end

                // An acknowledge that meets the abort still means the core
                // carried the access out, so it completes with OKAY
                STATE_WAIT: begin
                    if (freg_done) begin
                        state_q     <= STATE_READY;
                        hreadyout_q <= 1'b1;
                    end else if (freg_abort) begin
                        state_q <= STATE_ERROR;
                        hresp_q <= 1'b1;
                    end
                end

                // Second cycle of the ERROR response
                default: begin
                    state_q     <= STATE_READY;
                    hreadyout_q <= 1'b1;
                end
            endcase
        end
    end

    // Mark the cycles that return read data
    always @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            id_phase_q     <= 1'b0;
            config_phase_q <= 1'b0;
            read_phase_q   <= 1'b0;
        end else begin
            id_phase_q     <= (state_q == STATE_READY) && transfer && local_read && is_id;
            config_phase_q <= (state_q == STATE_READY) && transfer && local_read && is_config;
            read_phase_q   <= (state_q == STATE_WAIT) && freg_done && !write_q;
        end
    end

    assign ahb_hreadyout = hreadyout_q;
    assign ahb_hresp     = hresp_q;
    assign ahb_hrdata    = ({32{id_phase_q}} & ID_VALUE) | ({32{config_phase_q}} & CONFIG_VALUE) | ({32{read_phase_q}} & freg_rdata);

    // Pass the access to the crossing with the write data of its data phase
    assign freg_start = (state_q == STATE_ISSUE) && !freg_abort;
    assign freg_write = write_q;
    assign freg_addr  = addr_q;
    assign freg_wdata = ahb_hwdata;

endmodule
