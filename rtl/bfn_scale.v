// Output scaling for one row

module bfn_scale (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        scan_en,
    input  wire        result_valid,
    input  wire [43:0] result_psum,
    input  wire [3:0]  shift,
    output wire [4:0]  peak,
    output wire        clip,
    output wire [23:0] scaled_data
);

    reg  [3:1]  valid_q;
    reg  [43:0] psum_1_q;
    reg  [43:0] psum_2_q;
    reg  [4:0]  peak_2_q;
    reg  [29:0] rounded_3_q;
    reg         clip_3_q;
    reg  [23:0] scaled_4_q;

    wire        capture_clk;
    wire        delay_clk;
    wire        round_clk;
    wire        saturate_clk;
    wire [20:0] magnitude;
    wire [31:0] search_32;
    wire [15:0] search_16;
    wire [7:0]  search_8;
    // The last step needs only bits 3 and 1
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  search_4;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [4:0]  bit_length;
    wire [29:0] rounded_next;
    wire [1:0]  part_clipped;
    wire [23:0] scaled_next;

    // Valid pipeline
    always @(posedge core_clk) begin
        if (core_reset) begin
            valid_q <= 3'd0;
        end else begin
            valid_q <= {valid_q[2:1], result_valid};
        end
    end

    // Stage clock gates
    bfn_clock_gate u_gate_capture (
        .clk       (core_clk),
        .enable    (result_valid),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    bfn_clock_gate u_gate_delay (
        .clk       (core_clk),
        .enable    (valid_q[1]),
        .scan_en   (scan_en),
        .gated_clk (delay_clk)
    );

    bfn_clock_gate u_gate_round (
        .clk       (core_clk),
        .enable    (valid_q[2]),
        .scan_en   (scan_en),
        .gated_clk (round_clk)
    );

    bfn_clock_gate u_gate_saturate (
        .clk       (core_clk),
        .enable    (valid_q[3]),
        .scan_en   (scan_en),
        .gated_clk (saturate_clk)
    );

    // Capture the partial sum at the east strip
    always @(posedge capture_clk) begin
        psum_1_q <= result_psum;
    end

    // Peak of the sample
    // Negative values are folded onto -v-1 so that one bit length covers both signs. I and Q
    // are ORed because the bit length of the OR is the larger of the two.
    assign magnitude = (psum_1_q[20:0] ^ {21{psum_1_q[21]}}) | (psum_1_q[42:22] ^ {21{psum_1_q[43]}});

    // Find the leading one of {magnitude, 1}, whose position is the bit length of magnitude
    assign search_32     = {10'd0, magnitude, 1'b1};
    assign bit_length[4] = |search_32[31:16];
    assign search_16     = bit_length[4] ? search_32[31:16] : search_32[15:0];
    assign bit_length[3] = |search_16[15:8];
    assign search_8      = bit_length[3] ? search_16[15:8] : search_16[7:0];
    assign bit_length[2] = |search_8[7:4];
    assign search_4      = bit_length[2] ? search_8[7:4] : search_8[3:0];
    assign bit_length[1] = |search_4[3:2];
    assign bit_length[0] = bit_length[1] ? search_4[3] : search_4[1];

    // Wait one cycle for the shift of this feed
    always @(posedge delay_clk) begin
        psum_2_q <= psum_1_q;
        peak_2_q <= bit_length;
    end

    // Shift and round-bit stage
    genvar part;
    generate
        for (part = 0; part < 2; part = part + 1) begin : round_part
            wire [21:0] value;
            wire [37:0] shifted;
            wire [21:0] quotient;
            wire        round_up;
            wire        above;
            wire        below;
            wire        carry;
            wire        just_below;

            assign value = psum_2_q[22*part +: 22];

            // Keep the discarded bits below the binary point for the guard and sticky bits
            assign shifted  = $signed({value, 16'd0}) >>> shift;
            assign quotient = shifted[37:16];

            // Round half to even
            assign round_up = shifted[15] & ((|shifted[14:0]) | quotient[0]);

            // Flag values outside the 12-bit range
            assign above = !quotient[21] & (|quotient[20:11]);
            assign below = quotient[21] & !(&quotient[20:11]);

            assign rounded_next[15*part +: 15] = {below, above, round_up, quotient[11:0]};

            // Flag a sample that saturation changes
            // A round-up carries into bit 11 when the low eleven bits are all ones. That takes
            // 2047 out of range and brings -2049 into it (below, with bits 20:11 at 0x3FE), so the
            // flag is taken from the whole quotient here. The saturate stage's fields are the same
            // for -2049 and -6145 rounded up.
            assign carry      = round_up & (&quotient[10:0]);
            assign just_below = (&quotient[20:12]) & !quotient[11];

            assign part_clipped[part] = above | (carry & !quotient[21]) | (below & !(carry & just_below));
        end
    endgenerate

    always @(posedge round_clk) begin
        rounded_3_q <= rounded_next;
        clip_3_q    <= |part_clipped;
    end

    // Increment and saturate
    generate
        for (part = 0; part < 2; part = part + 1) begin : saturate_part
            wire [11:0] low;
            wire        round_up;
            wire        above;
            wire        below;
            wire [11:0] sum;
            wire        carry_out;

            assign low      = rounded_3_q[15*part +: 12];
            assign round_up = rounded_3_q[15*part + 12];
            assign above    = rounded_3_q[15*part + 13];
            assign below    = rounded_3_q[15*part + 14];
            assign sum      = low + {11'd0, round_up};

            // Rounding 2047.5 up gives 2048, which is out of range. The below flag is tested
            // first because -2049 has the same low bits.
            assign carry_out = (low == 12'h7ff) & round_up;

            assign scaled_next[12*part +: 12] = below ? 12'h800 : ((above | carry_out) ? 12'h7ff : sum);
        end
    endgenerate

    always @(posedge saturate_clk) begin
        scaled_4_q <= scaled_next;
    end

    assign peak        = peak_2_q;
    assign clip        = valid_q[3] & clip_3_q;
    assign scaled_data = scaled_4_q;

endmodule
