// Beam stream input

`include "bfn_params.vh"

module bfn_beam_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         port_reset,
    input  wire         scan_en,

    // AXI4-Stream slave
    input  wire [63:0]  beam_tdata,
    input  wire         beam_tvalid,
    input  wire         beam_tlast,
    output wire         beam_tready,

    // Input corner turn
    input  wire [1:0]   page_writable,
    output wire         write_enable,
    output wire         write_page,
    output wire         write_half,
    output wire [2:0]   write_address,
    output wire [255:0] write_data,
    output wire         block_complete,

    // Error count
    input  wire         framing_clear,
    output wire [15:0]  framing_errors
);

    localparam        TILE_BEAMS = `BFN_TILE_BEAMS;
    localparam [31:0] BEAT_COUNT = TILE_BEAMS - 1;
    localparam [2:0]  LAST_BEAT  = BEAT_COUNT[2:0];

    reg          ready_q;
    reg          beat_valid_q;
    reg          beat_last_q;
    reg  [63:0]  beat_data_q;

    reg  [2:0]   sample_q;
    reg  [2:0]   beat_q;
    reg          dropping_q;
    reg          fill_page_q;

    reg          write_q;
    reg          write_page_q;
    reg          write_half_q;
    reg  [2:0]   write_address_q;
    reg          complete_q;

    reg  [15:0]  errors_q;

    reg  [2:0]   sample_next;
    reg  [2:0]   beat_next;
    reg          dropping_next;
    reg          fill_next;

    wire         beat;
    wire         block_end;
    wire         complete;
    wire         drop;
    wire         half_done;
    wire         port_complete;
    wire         ready_next;
    wire [3:0]   lane_clk;
    wire [255:0] stage;
    wire         errors_clk;

    // Register the port
    always @(posedge clk) begin
        if (reset) begin
            beat_valid_q <= 1'b0;
        end else begin
            beat_valid_q <= beam_tvalid && ready_q;
        end
    end

    always @(posedge clk) begin
        beat_last_q <= beam_tlast;
        beat_data_q <= beam_tdata;
    end

    // Classify the beat
    assign beat      = beat_valid_q && !dropping_q;
    assign block_end = (sample_q == 3'd7) && (beat_q == LAST_BEAT);
    assign complete  = beat && beat_last_q && block_end;
    assign drop      = beat && (beat_last_q != block_end);
    assign half_done = (beat_q == 3'd3) || (beat_q == LAST_BEAT);

    // Count beats within the block
    always @(*) begin
        sample_next   = sample_q;
        beat_next     = beat_q;
        dropping_next = dropping_q;
        fill_next     = fill_page_q;
        if (beat_valid_q) begin
            if (dropping_q) begin
                dropping_next = !beat_last_q;
            end else if (beat_last_q || block_end) begin
                sample_next   = 3'd0;
                beat_next     = 3'd0;
                dropping_next = !beat_last_q;
                fill_next     = fill_page_q ^ complete;
            end else if (beat_q == LAST_BEAT) begin
                sample_next = sample_q + 3'd1;
                beat_next   = 3'd0;
            end else begin
                beat_next = beat_q + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            sample_q    <= 3'd0;
            beat_q      <= 3'd0;
            dropping_q  <= 1'b0;
            fill_page_q <= 1'b0;
        end else begin
            sample_q    <= sample_next;
            beat_q      <= beat_next;
            dropping_q  <= dropping_next;
            fill_page_q <= fill_next;
        end
    end

    // Look one beat ahead, so that the beat which completes a block drops
    // tready at once when the next block has no free page
    assign port_complete = beam_tvalid && ready_q && beam_tlast && !dropping_next && (sample_next == 3'd7) && (beat_next == LAST_BEAT);
    assign ready_next    = page_writable[fill_next ^ port_complete];

    // Drop tready one edge before the domain takes its reset
    always @(posedge clk) begin
        if (port_reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_next;
        end
    end

    assign beam_tready = ready_q;

    // Stage four beats per half word
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : stage_lane
            reg [63:0] lane_q;

            bfn_clock_gate u_gate_lane (
                .clk       (clk),
                .enable    (beat && (beat_q[1:0] == lane)),
                .scan_en   (scan_en),
                .gated_clk (lane_clk[lane])
            );

            always @(posedge lane_clk[lane]) begin
                lane_q <= beat_data_q;
            end

            assign stage[64*lane +: 64] = lane_q;
        end
    endgenerate

    // Write the half word after its last beat
    always @(posedge clk) begin
        if (reset) begin
            write_q    <= 1'b0;
            complete_q <= 1'b0;
        end else begin
            write_q    <= beat && half_done;
            complete_q <= complete;
        end
    end

    always @(posedge clk) begin
        write_page_q    <= fill_page_q;
        write_half_q    <= beat_q[2];
        write_address_q <= sample_q;
    end

    assign write_enable   = write_q;
    assign write_page     = write_page_q;
    assign write_half     = write_half_q;
    assign write_address  = write_address_q;
    assign write_data     = stage;
    assign block_complete = complete_q;

    // Count dropped blocks
    bfn_clock_gate u_gate_errors (
        .clk       (clk),
        .enable    (reset || framing_clear || drop),
        .scan_en   (scan_en),
        .gated_clk (errors_clk)
    );

    always @(posedge errors_clk) begin
        if (reset || framing_clear) begin
            errors_q <= 16'd0;
        end else begin
            errors_q <= errors_q + {15'd0, errors_q != 16'hFFFF};
        end
    end

    assign framing_errors = errors_q;

endmodule
