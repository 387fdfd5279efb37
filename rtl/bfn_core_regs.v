// Core-domain registers

`include "bfn_params.vh"

module bfn_core_regs (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // Register bus, from the crossing
    input  wire        creg_start,
    input  wire        creg_write,
    input  wire [15:2] creg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] creg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        creg_idle,
    input  wire        creg_abort,
    output wire        creg_done,
    output wire [31:0] creg_rdata,

    // Sequencer
    output wire        swap,
    input  wire        active_page,
    input  wire        shadow_busy,
    input  wire        running,

    // Beam input
    input  wire [15:0] framing_errors,
    output wire        framing_clear,

    // Channel registers, at the east end
    output wire        shift_write,
    output wire        shift_read,
    output wire        peak_read,
    output wire        channel_bank,
    output wire [6:0]  channel_feed,
    output wire [3:0]  channel_wdata,
    input  wire        channel_done,
    input  wire [4:0]  channel_rdata,

    // Clip flags of the scaling units
    input  wire        clip_row0,
    input  wire        clip_row1,
    input  wire [2:0]  clip_port,

    // Weight store
    output wire        weight_start,
    output wire        weight_write,
    output wire        weight_page,
    output wire        weight_row,
    output wire [7:0]  weight_address,
    output wire [2:0]  weight_lane,
    output wire [15:0] weight_wdata,
    input  wire        weight_done,
    input  wire [15:0] weight_rdata
);

    localparam       TILE_BEAMS = `BFN_TILE_BEAMS;

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_HOLD    = 3'd1;
    localparam [2:0] STATE_EXECUTE = 3'd2;
    localparam [2:0] STATE_CHANNEL = 3'd3;
    localparam [2:0] STATE_WEIGHT  = 3'd4;
    localparam [2:0] STATE_DONE    = 3'd5;

    reg  [2:0]  state_q;
    reg         swap_q;
    reg         framing_clear_q;
    reg         shift_write_q;
    reg         shift_read_q;
    reg         peak_read_q;
    reg         channel_done_q;
    reg         weight_start_q;
    reg  [6:0]  feed_q;
    reg  [15:0] wdata_q;
    reg         row_q;
    reg  [7:0]  address_q;
    reg  [2:0]  lane_q;
    reg  [15:0] rdata_q;
    reg         clip_flag_q;
    reg  [2:0]  clip_port_q;
    reg  [7:0]  clip_q;

    wire        is_control;
    wire        is_status;
    wire        is_framing;
    wire        is_shift;
    wire        is_peak;
    wire        is_clip;
    wire        is_weight;
    wire        needs_shadow;
    wire        execute;
    wire        request_clk;
    wire        rdata_clk;
    wire        rdata_load;
    wire        clip_read;
    wire [7:0]  clip_set;
    wire [6:0]  weight_feed;
    wire [4:0]  weight_beam;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]  weight_column;
    wire [4:0]  weight_lane_next;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] rdata_next;

    // Decode the word address
    assign is_control = creg_addr == 14'h0004;
    assign is_status  = creg_addr == 14'h0005;
    assign is_framing = creg_addr == 14'h0006;
    assign is_shift   = creg_addr[15:9] == 7'b0000010;
    assign is_peak    = creg_addr[15:9] == 7'b0000100;
    assign is_clip    = creg_addr == 14'h0007;
    assign is_weight  = creg_addr[15];

    // Hold weight accesses and shift writes while the shadow page is in use
    assign needs_shadow = is_weight || (is_shift && creg_write);

    // Step through one access
    always @(posedge clk) begin
        if (reset) begin
            state_q <= STATE_IDLE;
        end else begin
            case (state_q)
                STATE_IDLE: begin
                    if (creg_start && !creg_abort) begin
                        state_q <= needs_shadow ? STATE_HOLD : STATE_EXECUTE;
                    end
                end

                STATE_HOLD: begin
                    if (creg_abort) begin
                        state_q <= STATE_IDLE;
                    end else if (!shadow_busy) begin
                        state_q <= STATE_EXECUTE;
                    end
                end

                STATE_EXECUTE: begin
                    if (is_weight) begin
                        state_q <= STATE_WEIGHT;
                    end else if (is_shift || is_peak) begin
                        state_q <= STATE_CHANNEL;
                    end else begin
                        state_q <= STATE_DONE;
                    end
                end

                STATE_CHANNEL: begin
                    if (channel_done_q) begin
                        state_q <= STATE_DONE;
                    end
                end

                STATE_WEIGHT: begin
                    if (weight_done) begin
                        state_q <= STATE_DONE;
                    end
                end

                default: begin
                    state_q <= STATE_IDLE;
                end
            endcase
        end
    end

    assign execute   = state_q == STATE_EXECUTE;
    assign creg_idle = state_q == STATE_IDLE;
    assign creg_done = state_q == STATE_DONE;

    // Issue the action from registers, one cycle after execute
    always @(posedge clk) begin
        if (reset) begin
            swap_q          <= 1'b0;
            framing_clear_q <= 1'b0;
            shift_write_q   <= 1'b0;
            shift_read_q    <= 1'b0;
            peak_read_q     <= 1'b0;
            weight_start_q  <= 1'b0;
            channel_done_q  <= 1'b0;
        end else begin
            swap_q          <= execute && is_control && creg_wdata[0];
            framing_clear_q <= execute && is_framing && creg_write;
            shift_write_q   <= execute && is_shift && creg_write;
            shift_read_q    <= execute && is_shift && !creg_write;
            peak_read_q     <= execute && is_peak;
            weight_start_q  <= execute && is_weight;
            channel_done_q  <= channel_done;
        end
    end

    // Split WEIGHT[f][b] into row, slot, column and lane
    assign weight_feed      = creg_addr[13:7];
    assign weight_beam      = creg_addr[6:2];
    assign weight_column    = weight_beam / TILE_BEAMS;
    assign weight_lane_next = weight_beam % TILE_BEAMS;

    bfn_clock_gate u_gate_request (
        .clk       (clk),
        .enable    (execute),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        feed_q    <= is_weight ? weight_feed : creg_addr[8:2];
        wdata_q   <= creg_wdata[15:0];
        row_q     <= weight_feed[3];
        address_q <= {weight_feed[6:4], weight_feed[2:0], weight_column[1:0]};
        lane_q    <= weight_lane_next[2:0];
    end

    assign swap              = swap_q;
    assign framing_clear     = framing_clear_q;
    assign shift_write       = shift_write_q;
    assign shift_read        = shift_read_q;
    assign peak_read         = peak_read_q;
    assign channel_bank      = !active_page;
    assign channel_feed      = feed_q;
    assign channel_wdata     = wdata_q[3:0];
    assign weight_start      = weight_start_q;
    assign weight_write      = creg_write;
    assign weight_page       = !active_page;
    assign weight_row        = row_q;
    assign weight_address    = address_q;
    assign weight_lane       = lane_q;
    assign weight_wdata      = wdata_q;

    // Capture the read data on the way to done
    always @(*) begin
        rdata_next = 16'd0;
        if (state_q == STATE_EXECUTE && !creg_write) begin
            if (is_status) begin
                rdata_next = {13'd0, running, shadow_busy, active_page};
            end else if (is_framing) begin
                rdata_next = framing_errors;
            end else if (is_clip) begin
                rdata_next = {8'd0, clip_q};
            end
        end else if (state_q == STATE_CHANNEL) begin
            rdata_next = {11'd0, channel_rdata};
        end else if (state_q == STATE_WEIGHT && !creg_write) begin
            rdata_next = weight_rdata;
        end
    end

    assign rdata_load = execute || (state_q == STATE_CHANNEL && channel_done_q) || (state_q == STATE_WEIGHT && weight_done);

    bfn_clock_gate u_gate_rdata (
        .clk       (clk),
        .enable    (rdata_load),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        rdata_q <= rdata_next;
    end

    assign creg_rdata = {16'd0, rdata_q};

    // Register the clip flags on arrival
    always @(posedge clk) begin
        if (reset) begin
            clip_flag_q <= 1'b0;
        end else begin
            clip_flag_q <= clip_row0 | clip_row1;
        end
    end

    always @(posedge clk) begin
        clip_port_q <= clip_port;
    end

    // Collect the flags by port, read and clear CLIP
    // The read takes the value in the execute cycle and clears only that value, so a flag that
    // arrives in the same cycle stays set for the next read.
    assign clip_set  = {8{clip_flag_q}} & (8'd1 << clip_port_q);
    assign clip_read = execute && is_clip && !creg_write;

    always @(posedge clk) begin
        if (reset) begin
            clip_q <= 8'd0;
        end else begin
            clip_q <= (clip_q & ~{8{clip_read}}) | clip_set;
        end
    end

endmodule
