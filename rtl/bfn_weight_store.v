// Weight store

`include "bfn_params.vh"

module bfn_weight_store (
    input  wire                          clk,
    input  wire                          reset,
    input  wire                          scan_en,

    // Array reads, from the sequencer
    input  wire                          array_valid,
    input  wire [5:0]                    array_slot,
    input  wire [2:0]                    array_sample,
    input  wire                          array_page,
    output wire [16*`BFN_TILE_BEAMS-1:0] weight_row0,
    output wire [16*`BFN_TILE_BEAMS-1:0] weight_row1,

    // Register accesses to the shadow page
    input  wire                          access_start,
    input  wire                          access_write,
    input  wire                          access_page,
    input  wire                          access_row,
    input  wire [7:0]                    access_address,
    input  wire [2:0]                    access_lane,
    input  wire [15:0]                   access_wdata,
    output wire                          access_done,
    output wire [15:0]                   access_rdata
);

    localparam TILE_BEAMS = `BFN_TILE_BEAMS;
    localparam WORD_WIDTH = 16 * TILE_BEAMS;

    reg                   array_valid_q;
    reg                   array_page_q;
    reg                   pending_q;
    reg                   capture_q;
    reg                   finish_q;
    reg                   capture_page_q;
    reg                   finish_page_q;

    wire                  array_read;
    wire [7:0]            array_address;
    wire                  access_read;
    wire                  capture_page;
    wire                  select_page;
    wire [127:0]          macro_rdata [0:3];
    wire [WORD_WIDTH-1:0] row_word [0:1];

    reg  [15:0]           lane_data;
    integer               lane;

    // Read word 4s + c for column c in the first four cycles of a slot
    assign array_read    = array_valid && !array_sample[2];
    assign array_address = {array_slot, array_sample[1:0]};

    // Start a register access in a cycle without an array read
    // The access then captures its word into the row register while that register is idle, in
    // the last four cycles of a slot, and writes it back from there. The tiles load the row bus
    // only in the cycle after an array capture, so they never see the access word.
    assign access_read = (access_start || pending_q) && !array_read;

    always @(posedge clk) begin
        if (reset) begin
            pending_q     <= 1'b0;
            capture_q     <= 1'b0;
            finish_q      <= 1'b0;
            array_valid_q <= 1'b0;
        end else begin
            pending_q     <= (access_start || pending_q) && array_read;
            capture_q     <= access_read;
            finish_q      <= capture_q;
            array_valid_q <= array_read;
        end
    end

    always @(posedge clk) begin
        array_page_q <= array_page;
    end

    // Keep the page of an access from its read to its write-back
    // access_page follows ACTIVE_PAGE, which may change while the access is in flight.
    always @(posedge clk) begin
        capture_page_q <= access_page;
        finish_page_q  <= capture_page_q;
    end

    assign capture_page = capture_q ? capture_page_q : array_page_q;
    assign select_page  = finish_q ? finish_page_q : access_page;

    // Macros by page and row. A register access goes to the shadow page,
    // which no block in flight uses (the access waits for SHADOW_BUSY), so
    // the array and the register side never meet on one macro.
    genvar page;
    genvar row;
    generate
        for (page = 0; page < 2; page = page + 1) begin : page_macros
            for (row = 0; row < 2; row = row + 1) begin : row_macros
                wire         access_select;
                wire         array_select;
                wire [127:0] word_wdata;

                assign access_select = (access_read || (finish_q && access_write)) && (select_page == page) && (access_row == row);
                assign array_select  = array_read && (array_page == page);

                // Write back from the row register
                if (WORD_WIDTH < 128) begin : word_pad
                    assign word_wdata = {{(128 - WORD_WIDTH){1'b0}}, row_word[row]};
                end else begin : word_full
                    assign word_wdata = row_word[row];
                end

                bfn_sram_256x128 u_sram (
                    .clk          (clk),
                    .chip_enable  (access_select || array_select),
                    .write_enable (access_select && finish_q),
                    .address      (access_select ? access_address : array_address),
                    .write_data   (word_wdata),
                    .read_data    (macro_rdata[2*page+row])
                );
            end
        end
    endgenerate

    // Row registers, which drive the row weight buses
    // An access merges its new lane into the word as it leaves the macro.
    generate
        for (row = 0; row < 2; row = row + 1) begin : row_register
            localparam ROW = row;

            wire                  access_row_hit;
            wire                  row_load;
            wire                  row_clk;
            wire [WORD_WIDTH-1:0] macro_word;
            wire [WORD_WIDTH-1:0] row_next;
            reg  [WORD_WIDTH-1:0] row_q;

            assign access_row_hit = capture_q && (access_row == ROW[0]);
            assign row_load       = array_valid_q || access_row_hit;
            assign macro_word     = capture_page ? macro_rdata[2+row][WORD_WIDTH-1:0] : macro_rdata[row][WORD_WIDTH-1:0];

            genvar merge;
            for (merge = 0; merge < TILE_BEAMS; merge = merge + 1) begin : merge_lane
                assign row_next[16*merge +: 16] = (access_row_hit && access_write && access_lane == merge) ? access_wdata : macro_word[16*merge +: 16];
            end

            bfn_clock_gate u_gate_row (
                .clk       (clk),
                .enable    (row_load),
                .scan_en   (scan_en),
                .gated_clk (row_clk)
            );

            always @(posedge row_clk) begin
                row_q <= row_next;
            end

            assign row_word[row] = row_q;
        end
    endgenerate

    assign weight_row0 = row_word[0];
    assign weight_row1 = row_word[1];

    // Return the lane
    always @(*) begin
        lane_data = 16'd0;
        for (lane = 0; lane < TILE_BEAMS; lane = lane + 1) begin
            if (access_lane == lane[2:0]) begin
                lane_data = row_word[access_row][16*lane +: 16];
            end
        end
    end

    assign access_done  = finish_q;
    assign access_rdata = lane_data;

endmodule
