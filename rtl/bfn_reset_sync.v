// Reset synchronizer

module bfn_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire reset_out,
    output wire port_reset_out
);

    wire rst_n_sync;
    reg  reset_q;

    // Synchronize both edges of the reset
    // An assertion that reached the domain asynchronously would be taken by its registers on
    // different edges, since the reset net spans the whole domain. Synchronized, it is taken by
    // every register on one edge.
    bfn_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1)
    ) u_sync (
        .clk      (clk),
        .reset    (1'b0),
        .async_in (rst_n_in),
        .sync_out (rst_n_sync)
    );

    // Delay the assertion by one edge
    always @(posedge clk) begin
        reset_q <= !rst_n_sync;
    end

    // Reset the port handshake registers one edge ahead of the domain
    // The ports then show no transfer on the edge at which the domain takes its reset. Both
    // resets are released on the same edge.
    assign port_reset_out = test_mode ? !rst_n_in : !rst_n_sync;
    assign reset_out      = test_mode ? !rst_n_in : (!rst_n_sync && reset_q);

endmodule
