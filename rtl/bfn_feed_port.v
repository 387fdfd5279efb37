// Feeder-link port buffer

module bfn_feed_port (
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        port_reset,
    input  wire        scan_en,
    input  wire        read_grant,
    output wire        space_ready,
    output wire        space_held,
    input  wire        beat_valid,
    input  wire [47:0] beat_data,
    input  wire        beat_last,
    output wire [47:0] tdata,
    output wire        tvalid,
    output wire        tlast,
    input  wire        tready
);

    // Places for beats: the output register and one skid entry
    localparam [1:0] PLACES = 2'd2;

    reg  [1:0]  credit_q;
    reg         out_valid_q;
    reg  [47:0] out_q;
    reg         out_last_q;
    reg         skid_valid_q;
    reg  [48:0] skid_q;

    wire [1:0]  credit_freed;
    wire        last_new;

    // Prepared next states, one pair for each register that tready decides. Synthesis keeps
    // these nets, so that the logic behind them does not absorb tready and it stays the last
    // select in front of each register.
    (* keep *) wire [1:0]  credit_held;
    (* keep *) wire [1:0]  credit_if_ready;
    (* keep *) wire        out_fill;
    (* keep *) wire        valid_if_held;
    (* keep *) wire        skid_if_ready;
    (* keep *) wire        skid_if_held;
    (* keep *) wire [47:0] out_new;
    (* keep *) wire [47:0] out_if_held;
    (* keep *) wire        last_if_ready;
    (* keep *) wire        last_if_held;
    wire        skid_clk;
    wire        out_clk;

    // tready arrives late in the cycle from the port (650 ps of input delay) and AXI4-Stream
    // takes a beat in the cycle in which tvalid and tready are both high, so it cannot be
    // registered first. Every register's next value is therefore prepared for both outcomes
    // from registered state, and tready only selects between them; no clock-gate enable
    // depends on it.

    // Credit for reads in flight
    // A read is granted only against a free place, counting beats still on their way from the
    // macros. A beat leaves, and frees a place, when the output register holds one and tready
    // is high.
    assign credit_held     = credit_q - {1'b0, read_grant};
    assign credit_freed    = credit_held + 2'd1;
    assign credit_if_ready = out_valid_q ? credit_freed : credit_held;

    always @(posedge core_clk) begin
        if (core_reset) begin
            credit_q <= PLACES;
        end else begin
            credit_q <= tready ? credit_if_ready : credit_held;
        end
    end

    // A place is free next cycle unless a read is granted in this one; the port logic selects
    // between the two answers with tready
    assign space_held  = credit_q != 2'd0;
    assign space_ready = space_held | out_valid_q;

    // Skid entry
    // Every arriving beat is written here, so that its gate does not wait for tready. The
    // credits keep a beat from arriving while the entry is full and the output holds.
    assign out_fill      = skid_valid_q | beat_valid;
    assign valid_if_held = out_valid_q | out_fill;
    assign skid_if_ready = skid_valid_q & beat_valid;
    assign skid_if_held  = out_valid_q ? (skid_valid_q | beat_valid) : skid_if_ready;

    always @(posedge core_clk) begin
        if (core_reset) begin
            skid_valid_q <= 1'b0;
        end else begin
            skid_valid_q <= tready ? skid_if_ready : skid_if_held;
        end
    end

    // Drop tvalid one edge before the domain takes its reset
    always @(posedge core_clk) begin
        if (port_reset) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= tready ? out_fill : valid_if_held;
        end
    end

    bfn_clock_gate u_gate_skid (
        .clk       (core_clk),
        .enable    (beat_valid),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_q <= {beat_last, beat_data};
    end

    // Output register, fed from the skid entry first
    // Its gate opens whenever a beat is waiting; a register that still holds a beat keeps it
    // unless tready takes it in this cycle.
    assign out_new     = skid_valid_q ? skid_q[47:0] : beat_data;
    assign out_if_held = out_valid_q ? out_q : out_new;

    bfn_clock_gate u_gate_out (
        .clk       (core_clk),
        .enable    (out_fill),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always @(posedge out_clk) begin
        out_q <= tready ? out_new : out_if_held;
    end

    // Keep tlast known from reset on
    assign last_new      = skid_valid_q ? skid_q[48] : beat_last;
    assign last_if_ready = out_fill ? last_new : out_last_q;
    assign last_if_held  = (out_fill & !out_valid_q) ? last_new : out_last_q;

    always @(posedge core_clk) begin
        if (core_reset) begin
            out_last_q <= 1'b0;
        end else begin
            out_last_q <= tready ? last_if_ready : last_if_held;
        end
    end

    assign tdata  = out_q;
    assign tlast  = out_last_q;
    assign tvalid = out_valid_q;

endmodule
