// Register bus crossing

module bfn_cdc_regbus (
    input  wire        fabric_clk,
    input  wire        fabric_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        core_reset,
    input  wire        test_mode,
    input  wire        scan_en,

    // Fabric side, from bfn_ahb_slave. freg_start is a one-cycle pulse with
    // the access fields valid in that cycle. freg_rdata is valid from the cycle
    // after freg_done, and freg_abort is high while a core reset holds this side.
    input  wire        freg_start,
    input  wire        freg_write,
    input  wire [15:2] freg_addr,
    input  wire [31:0] freg_wdata,
    output wire        freg_done,
    output wire [31:0] freg_rdata,
    output wire        freg_abort,

    // Core side, to bfn_core_regs
    output wire        creg_start,
    output wire        creg_write,
    output wire [15:2] creg_addr,
    output wire [31:0] creg_wdata,
    input  wire        creg_idle,
    output wire        creg_abort,
    input  wire        creg_done,
    input  wire [31:0] creg_rdata
);

    wire        fabric_side_reset;
    wire        core_side_reset;
    wire        fabric_request_clk;
    wire        fabric_response_clk;
    wire        core_request_clk;
    wire        core_response_clk;
    wire        acknowledge_sync;
    wire        request_sync;
    wire        request_raise;
    wire        core_capture;
    wire        core_finish;

    reg         fabric_reset_n_q;
    reg         pending_q;
    reg         request_q;
    reg         fabric_write_q;
    reg  [15:2] fabric_addr_q;
    reg  [31:0] fabric_wdata_q;
    reg  [31:0] fabric_rdata_q;

    reg         start_q;
    reg         busy_q;
    reg         acknowledge_q;
    reg         core_write_q;
    reg  [15:2] core_addr_q;
    reg  [31:0] core_wdata_q;
    reg  [31:0] core_rdata_q;

    // Crossing resets
    bfn_cdc_reset u_fabric_side_reset (
        .clk            (fabric_clk),
        .local_reset    (!fabric_rst_n),
        .remote_rst_n   (core_rst_n),
        .test_mode      (test_mode),
        .crossing_reset (fabric_side_reset)
    );

    // Register the fabric reset ahead of the core side's synchronizer
    // fabric_rst_n arrives 1.0 ns into the fabric cycle, which leaves no room for its wire to the
    // core side within the one core period that every crossing path is given.
    always @(posedge fabric_clk) begin
        fabric_reset_n_q <= fabric_rst_n;
    end

    bfn_cdc_reset u_core_side_reset (
        .clk            (core_clk),
        .local_reset    (core_reset),
        .remote_rst_n   (fabric_reset_n_q),
        .test_mode      (test_mode),
        .crossing_reset (core_side_reset)
    );

    assign freg_abort = fabric_side_reset;
    assign creg_abort = core_side_reset;

    // Handshake level synchronizers
    bfn_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_acknowledge_sync (
        .clk      (fabric_clk),
        .reset    (fabric_side_reset),
        .async_in (acknowledge_q),
        .sync_out (acknowledge_sync)
    );

    bfn_sync #(
        .WIDTH       (1),
        .RESET_VALUE (0)
    ) u_request_sync (
        .clk      (core_clk),
        .reset    (core_side_reset),
        .async_in (request_q),
        .sync_out (request_sync)
    );

    // The request and response words cross as qualified data: each is loaded
    // only while its handshake level is low and is taken in the other domain
    // only after the synchronized level has risen, so it is stable when sampled
    // and needs no synchronizer. Keep these paths flop to flop.

    // Hold the request word
    bfn_clock_gate u_gate_fabric_request (
        .clk       (fabric_clk),
        .enable    (freg_start),
        .scan_en   (scan_en),
        .gated_clk (fabric_request_clk)
    );

    always @(posedge fabric_request_clk) begin
        fabric_write_q <= freg_write;
        fabric_addr_q  <= freg_addr;
        fabric_wdata_q <= freg_wdata;
    end

    // Raise the request once the previous acknowledge has been seen low.
    // The acknowledge synchronizer resets to 1, so after any reset a request
    // waits for the true level to arrive and a stale acknowledge from before
    // the reset can never complete it.
    assign request_raise = !request_q && !acknowledge_sync;
    assign freg_done     = request_q && acknowledge_sync;

    always @(posedge fabric_clk) begin
        if (fabric_side_reset) begin
            pending_q <= 1'b0;
            request_q <= 1'b0;
        end else begin
            if (freg_start || pending_q) begin
                pending_q <= !request_raise;
            end

            if ((freg_start || pending_q) && request_raise) begin
                request_q <= 1'b1;
            end else if (freg_done) begin
                request_q <= 1'b0;
            end
        end
    end

    // Take the response word with the acknowledge
    bfn_clock_gate u_gate_fabric_response (
        .clk       (fabric_clk),
        .enable    (freg_done),
        .scan_en   (scan_en),
        .gated_clk (fabric_response_clk)
    );

    always @(posedge fabric_response_clk) begin
        fabric_rdata_q <= core_rdata_q;
    end

    assign freg_rdata = fabric_rdata_q;

    // Take the request word on the core side
    assign core_capture = request_sync && !busy_q && !acknowledge_q && creg_idle && !core_side_reset;
    assign core_finish  = busy_q && creg_done;

    bfn_clock_gate u_gate_core_request (
        .clk       (core_clk),
        .enable    (core_capture),
        .scan_en   (scan_en),
        .gated_clk (core_request_clk)
    );

    always @(posedge core_request_clk) begin
        core_write_q <= fabric_write_q;
        core_addr_q  <= fabric_addr_q;
        core_wdata_q <= fabric_wdata_q;
    end

    // Run the access and acknowledge it
    always @(posedge core_clk) begin
        if (core_side_reset) begin
            start_q       <= 1'b0;
            busy_q        <= 1'b0;
            acknowledge_q <= 1'b0;
        end else begin
            start_q <= core_capture;

            if (core_capture) begin
                busy_q <= 1'b1;
            end else if (core_finish) begin
                busy_q <= 1'b0;
            end

            if (core_finish) begin
                acknowledge_q <= 1'b1;
            end else if (!request_sync) begin
                acknowledge_q <= 1'b0;
            end
        end
    end

    assign creg_start = start_q && !core_side_reset;
    assign creg_write = core_write_q;
    assign creg_addr  = core_addr_q;
    assign creg_wdata = core_wdata_q;

    // Hold the read data while the acknowledge is up
    bfn_clock_gate u_gate_core_response (
        .clk       (core_clk),
        .enable    (core_finish),
        .scan_en   (scan_en),
        .gated_clk (core_response_clk)
    );

    always @(posedge core_response_clk) begin
        core_rdata_q <= creg_rdata;
    end

endmodule
