// Shift banks and peak table

module bfn_channel_regs (
    input  wire       core_clk,
    input  wire       core_reset,
    input  wire       scan_en,

    // Block tags, one cycle ahead of the result stream
    input  wire       lookup_valid,
    input  wire [5:0] lookup_slot,
    input  wire [2:0] lookup_sample,
    input  wire       lookup_page,

    // Scaling units
    output wire [3:0] shift_row0,
    output wire [3:0] shift_row1,
    input  wire [4:0] peak_row0,
    input  wire [4:0] peak_row1,

    // Port of the samples in the round stage
    output wire [2:0] clip_port,

    // Register side, from bfn_core_regs
    input  wire       shift_write,
    input  wire       shift_read,
    input  wire       peak_read,
    input  wire       channel_bank,
    input  wire [6:0] channel_feed,
    input  wire [3:0] channel_wdata,
    output wire       channel_done,
    output wire [4:0] channel_rdata
);

    // Shift entry {bank, feed} is at bits 4*entry+3:4*entry, peak entry feed at 5*feed+4:5*feed
    wire [1023:0] shift_table;
    wire [639:0]  peak_table;

    reg           valid_0_q;
    reg  [5:0]    slot_0_q;
    reg  [2:0]    sample_0_q;
    reg           page_0_q;
    reg  [2:1]    valid_q;
    reg  [2:1]    first_q;
    reg  [2:1]    last_q;
    reg  [5:0]    slot_1_q;
    reg  [5:0]    slot_2_q;
    reg  [5:0]    slot_3_q;
    reg           merge_row1_q;

    reg  [3:0]    shift_early_q;
    reg  [3:0]    shift_row0_q;
    reg  [3:0]    shift_row1_q;
    reg  [4:0]    slot_peak0_q;
    reg  [4:0]    slot_peak1_q;

    reg  [2:0]    request_q;
    reg           bank_q;
    reg  [6:0]    feed_q;
    reg  [3:0]    wdata_q;
    reg           done_q;
    reg  [4:0]    rdata_q;

    wire          request_clk;
    wire          shift_clk;
    wire          array_lookup;
    wire [7:0]    shift_address;
    wire          shift_write_now;
    wire          shift_read_now;
    wire          merge_row0;
    wire [4:0]    slot_peak0;
    wire [4:0]    slot_peak1;
    wire [4:0]    merged_peak;
    wire [6:0]    peak_address;
    wire [4:0]    peak_next;
    wire          peak_write;
    wire          peak_read_now;
    wire [2:0]    served;
    reg  [255:0]  shift_select;
    reg  [3:0]    shift_port;
    reg  [127:0]  peak_select;
    reg  [4:0]    peak_port;
    integer       entry;

    // Block tags, registered on arrival at the east strip
    always @(posedge core_clk) begin
        if (core_reset) begin
            valid_0_q    <= 1'b0;
            valid_q      <= 2'd0;
            merge_row1_q <= 1'b0;
        end else begin
            valid_0_q    <= lookup_valid;
            valid_q      <= {valid_q[1], valid_0_q};
            merge_row1_q <= merge_row0;
        end
    end

    always @(posedge core_clk) begin
        slot_0_q   <= lookup_slot;
        sample_0_q <= lookup_sample;
        page_0_q   <= lookup_page;
        first_q    <= {first_q[1], sample_0_q == 3'd0};
        last_q     <= {last_q[1], sample_0_q == 3'd7};
        slot_1_q   <= slot_0_q;
        slot_2_q   <= slot_1_q;
        slot_3_q   <= slot_2_q;
    end

    // Register requests, registered on arrival
    // The fields stay stable from the request pulse until done, so one register serves all three.
    always @(posedge core_clk) begin
        if (core_reset) begin
            request_q <= 3'd0;
        end else begin
            request_q <= (request_q & ~served) | {peak_read, shift_read, shift_write};
        end
    end

    bfn_clock_gate u_gate_request (
        .clk       (core_clk),
        .enable    (shift_write | shift_read | peak_read),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always @(posedge request_clk) begin
        bank_q  <= channel_bank;
        feed_q  <= channel_feed;
        wdata_q <= channel_wdata;
    end

    // Shift read port
    // The array looks up row 0 and row 1 while the result stream carries samples 0 and 1 of a
    // slot, in time for the scaling units. Register reads take the other six cycles.
    assign array_lookup  = valid_0_q & (sample_0_q[2:1] == 2'd0);
    assign shift_address = array_lookup ? {page_0_q, slot_0_q[5:3], sample_0_q[0], slot_0_q[2:0]} : {bank_q, feed_q};

    // Register writes wait for a free cycle as well, so that one decoder serves the port
    assign shift_write_now = request_q[0] & !array_lookup;
    assign shift_read_now  = request_q[1] & !array_lookup;

    always @(*) begin
        shift_port = 4'd0;
        for (entry = 0; entry < 256; entry = entry + 1) begin
            shift_select[entry] = shift_address == entry[7:0];
            shift_port          = shift_port | ({4{shift_select[entry]}} & shift_table[4*entry +: 4]);
        end
    end

    // Shift banks, one clock gate an entry
    genvar shift_entry;
    generate
        for (shift_entry = 0; shift_entry < 256; shift_entry = shift_entry + 1) begin : shift_cell
            reg  [3:0] value_q;
            wire       write_clk;

            bfn_clock_gate u_gate (
                .clk       (core_clk),
                .enable    (core_reset | (shift_write_now & shift_select[shift_entry])),
                .scan_en   (scan_en),
                .gated_clk (write_clk)
            );

            always @(posedge write_clk) begin
                value_q <= core_reset ? 4'd0 : wdata_q;
            end

            assign shift_table[4*shift_entry +: 4] = value_q;
        end
    endgenerate

    // Hold row 0 for a cycle so that both rows change together
    always @(posedge core_clk) begin
        if (valid_0_q & (sample_0_q == 3'd0)) begin
            shift_early_q <= shift_port;
        end
    end

    bfn_clock_gate u_gate_shift (
        .clk       (core_clk),
        .enable    (valid_0_q & (sample_0_q == 3'd1)),
        .scan_en   (scan_en),
        .gated_clk (shift_clk)
    );

    always @(posedge shift_clk) begin
        shift_row0_q <= shift_early_q;
        shift_row1_q <= shift_port;
    end

    // Slot maximum of each row
    // Row 0 merges its maximum into the table in the cycle of the last peak, row 1 in the cycle
    // after, so that the table needs one read and one write port.
    assign slot_peak0 = (first_q[2] | (peak_row0 > slot_peak0_q)) ? peak_row0 : slot_peak0_q;
    assign slot_peak1 = (first_q[2] | (peak_row1 > slot_peak1_q)) ? peak_row1 : slot_peak1_q;

    always @(posedge core_clk) begin
        if (valid_q[2]) begin
            slot_peak0_q <= slot_peak0;
            slot_peak1_q <= slot_peak1;
        end
    end

    assign merge_row0 = valid_q[2] & last_q[2];

    // Peak read port
    // A PEAK read takes a cycle without a merge, so the two never meet on an entry: the slot's
    // samples are either in the value read or left for the next read.
    assign peak_read_now = request_q[2] & !merge_row0 & !merge_row1_q;
    assign peak_address  = merge_row0 ? {slot_2_q[5:3], 1'b0, slot_2_q[2:0]} : (merge_row1_q ? {slot_3_q[5:3], 1'b1, slot_3_q[2:0]} : feed_q);
    assign merged_peak   = merge_row0 ? slot_peak0 : slot_peak1_q;
    assign peak_next     = (peak_read_now | core_reset) ? 5'd0 : ((merged_peak > peak_port) ? merged_peak : peak_port);
    assign peak_write    = merge_row0 | merge_row1_q | peak_read_now;

    always @(*) begin
        peak_port = 5'd0;
        for (entry = 0; entry < 128; entry = entry + 1) begin
            peak_select[entry] = peak_address == entry[6:0];
            peak_port          = peak_port | ({5{peak_select[entry]}} & peak_table[5*entry +: 5]);
        end
    end

    // Peak entries, one clock gate an entry
    genvar peak_entry;
    generate
        for (peak_entry = 0; peak_entry < 128; peak_entry = peak_entry + 1) begin : peak_cell
            reg  [4:0] value_q;
            wire       write_clk;

            bfn_clock_gate u_gate (
                .clk       (core_clk),
                .enable    (core_reset | (peak_write & peak_select[peak_entry])),
                .scan_en   (scan_en),
                .gated_clk (write_clk)
            );

            always @(posedge write_clk) begin
                value_q <= peak_next;
            end

            assign peak_table[5*peak_entry +: 5] = value_q;
        end
    endgenerate

    // Acknowledge with the read value
    assign served = {peak_read_now, shift_read_now, shift_write_now};

    always @(posedge core_clk) begin
        if (core_reset) begin
            done_q <= 1'b0;
        end else begin
            done_q <= |served;
        end
    end

    always @(posedge core_clk) begin
        if (peak_read_now) begin
            rdata_q <= peak_port;
        end else if (shift_read_now) begin
            rdata_q <= {1'b0, shift_port};
        end
    end

    assign shift_row0    = shift_row0_q;
    assign shift_row1    = shift_row1_q;
    assign clip_port     = slot_3_q[2:0];
    assign channel_done  = done_q;
    assign channel_rdata = rdata_q;

endmodule
