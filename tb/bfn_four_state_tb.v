// Engine four-state reset check

`timescale 1ns / 1ps

module bfn_four_state_tb;

    localparam CORE_HALF_NS        = 0.5;
    localparam FABRIC_HALF_NS      = 1.0;
    localparam FABRIC_START_NS     = 0.37;
    localparam CORE_RESET_CYCLES   = 32;
    localparam CORE_RESET_FABRIC   = 8;
    localparam FABRIC_RESET_CYCLES = 4;
    localparam RUN_CYCLES          = 4000;
    localparam AHB_GUARD_CYCLES    = 2000;
    localparam BLOCK_OUT_BEATS     = 512;

    reg          core_clk     = 1'b0;
    reg          fabric_clk   = 1'b0;
    reg          core_rst_n   = 1'bx;
    reg          fabric_rst_n = 1'bx;
    wire [9:0]   scan_out;
    reg  [63:0]  beam_tdata   = 64'd0;
    reg          beam_tvalid  = 1'b0;
    reg          beam_tlast   = 1'b0;
    wire         beam_tready;
    wire [383:0] feed_tdata;
    wire [7:0]   feed_tvalid;
    wire [7:0]   feed_tlast;
    reg  [7:0]   feed_tready  = 8'd0;
    reg          ahb_hsel     = 1'b0;
    reg  [15:0]  ahb_haddr    = 16'd0;
    reg  [1:0]   ahb_htrans   = 2'd0;
    reg          ahb_hwrite   = 1'b0;
    reg  [2:0]   ahb_hsize    = 3'd2;
    reg  [31:0]  ahb_hwdata   = 32'd0;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [31:0]  ahb_hrdata;

    // The engine is the only slave, so HREADY is its own HREADYOUT
    bfn_engine dut (
        .core_clk      (core_clk),
        .fabric_clk    (fabric_clk),
        .core_rst_n    (core_rst_n),
        .fabric_rst_n  (fabric_rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (10'd0),
        .scan_out      (scan_out),
        .beam_tdata    (beam_tdata),
        .beam_tvalid   (beam_tvalid),
        .beam_tlast    (beam_tlast),
        .beam_tready   (beam_tready),
        .feed_tdata    (feed_tdata),
        .feed_tvalid   (feed_tvalid),
        .feed_tlast    (feed_tlast),
        .feed_tready   (feed_tready),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    integer core_cycle     = 0;
    integer fabric_cycle   = 0;
    integer core_checks    = 0;
    integer fabric_checks  = 0;
    integer unknown_count  = 0;
    integer beats_accepted = 0;
    integer beats_out      = 0;
    integer errors_seen    = 0;
    integer beams          = 0;
    integer seed           = 1;
    reg     finished       = 1'b0;
    reg     verbose        = 1'b1;

    // Clocks
    always #(CORE_HALF_NS) core_clk = ~core_clk;

    initial begin
        #(FABRIC_START_NS);
        forever #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;
    end

    always @(posedge core_clk) core_cycle = core_cycle + 1;
    always @(posedge fabric_clk) fabric_cycle = fabric_cycle + 1;

    // Report an unknown control output, the first few in full
    task report_unknown;
        input string text;
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= 10) begin
                $display("four_state: [%0.1f ns] unknown %0s", $realtime, text);
            end
        end
    endtask

    // Check the core-domain outputs between edges, from the edge at which the domain takes its reset
    // The reset is synchronized on assertion, so the core domain takes it on the fourth core_clk
    // edge after core_rst_n falls.
    always @(negedge core_clk) begin
        if (core_cycle >= 4 && !finished) begin
            core_checks = core_checks + 1;
            if ($isunknown(beam_tready)) report_unknown($sformatf("beam_tready %b", beam_tready));
            if ($isunknown(feed_tvalid)) report_unknown($sformatf("feed_tvalid %b", feed_tvalid));
            if ($isunknown(feed_tlast)) report_unknown($sformatf("feed_tlast %b", feed_tlast));
        end
    end

    // Check the AHB response outputs the same way
    always @(negedge fabric_clk) begin
        if (fabric_cycle >= 1 && !finished) begin
            fabric_checks = fabric_checks + 1;
            if ($isunknown(ahb_hreadyout)) report_unknown($sformatf("ahb_hreadyout %b", ahb_hreadyout));
            if ($isunknown(ahb_hresp)) report_unknown($sformatf("ahb_hresp %b", ahb_hresp));
        end
    end

    // Pace the framers at random and count the beats taken at the next edge
    always @(negedge core_clk) begin : framers
        integer port;
        if (!finished) begin
            feed_tready = $random(seed);
            for (port = 0; port < 8; port = port + 1) begin
                if (feed_tvalid[port] === 1'b1 && feed_tready[port]) beats_out = beats_out + 1;
            end
        end
    end

    // One AHB transfer, driven and sampled at falling edges
    task ahb_access;
        input         write;
        input  [15:0] address;
        input  [31:0] data;
        output        error;
        output [31:0] rdata;
        integer       guard;
        begin
            @(negedge fabric_clk);
            ahb_hsel   = 1'b1;
            ahb_haddr  = address;
            ahb_htrans = 2'b10;
            ahb_hwrite = write;
            guard      = 0;
            while (ahb_hreadyout !== 1'b1 && guard < AHB_GUARD_CYCLES) begin
                @(negedge fabric_clk);
                guard = guard + 1;
            end
            @(negedge fabric_clk);
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            ahb_hwdata = data;
            while (ahb_hreadyout !== 1'b1 && guard < AHB_GUARD_CYCLES) begin
                @(negedge fabric_clk);
                guard = guard + 1;
            end
            if (guard >= AHB_GUARD_CYCLES) begin
                $display("four_state: AHB %0s of %04h never completed", write ? "write" : "read", address);
            end
            error = ahb_hresp;
            rdata = ahb_hrdata;
            if (error === 1'b1) errors_seen = errors_seen + 1;
            if (verbose) $display("four_state: [%0.1f ns] AHB %0s %04h -> %0s %h", $realtime, write ? "write" : "read ",
                     address, error === 1'b1 ? "ERROR" : (error === 1'b0 ? "OKAY " : "?    "), write ? data : rdata);
        end
    endtask

    // Offer one block of 2B beats. A beat offered at a falling edge is taken at the next
    // rising edge when beam_tready is 1, which does not change between the two.
    task send_block;
        integer beat;
        reg     taken;
        begin
            beat = 0;
            @(negedge core_clk);
            while (beat < 2 * beams) begin
                beam_tvalid = 1'b1;
                beam_tdata  = {$random(seed), $random(seed)};
                beam_tlast  = beat == 2 * beams - 1;
                taken       = beam_tready === 1'b1;
                @(negedge core_clk);
                while (!taken) begin
                    taken = beam_tready === 1'b1;
                    @(negedge core_clk);
                end
                beat = beat + 1;
                beats_accepted = beats_accepted + 1;
            end
            beam_tvalid = 1'b0;
            beam_tlast  = 1'b0;
        end
    endtask

    reg        error;
    reg        reset_read_error;
    reg [31:0] rdata;
    integer    index;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        // Assert both resets before the first clock edge, with every register and memory unknown
        #(0.1);
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;
        $display("four_state: [%0.1f ns] both resets asserted, every register and memory unknown", $realtime);

        // Release the fabric reset after its minimum, with the fabric clock
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk);
        fabric_rst_n = 1'b1;
        $display("four_state: [%0.1f ns] fabric_rst_n released after %0d fabric cycles", $realtime, FABRIC_RESET_CYCLES);

        // Access a core register while the core is still in reset
        ahb_access(1'b0, 16'h0014, 32'd0, error, rdata);
        reset_read_error = error === 1'b1;

        // Release the core reset after its minimum, off the clock edge
        wait (core_cycle >= CORE_RESET_CYCLES && fabric_cycle >= CORE_RESET_FABRIC);
        #(0.3);
        core_rst_n = 1'b1;
        $display("four_state: [%0.1f ns] core_rst_n released after %0d core cycles", $realtime, core_cycle);
        repeat (6) @(posedge fabric_clk);

        // Register accesses
        ahb_access(1'b0, 16'h0000, 32'd0, error, rdata);
        ahb_access(1'b0, 16'h0004, 32'd0, error, rdata);
        beams = rdata[5:0];
        if ($isunknown(rdata) || beams < 4) begin
            $display("four_state: CONFIG unreadable, taking B = 32");
            beams = 32;
        end
        verbose = 1'b0;
        for (index = 0; index < beams; index = index + 1) begin
            ahb_access(1'b1, 16'h8000 + 4 * index, $random(seed), error, rdata);
        end
        verbose = 1'b1;
        $display("four_state: [%0.1f ns] %0d WEIGHT writes to feed 0 done", $realtime, beams);
        ahb_access(1'b1, 16'h0400, 32'd3, error, rdata);
        ahb_access(1'b1, 16'h0010, 32'd1, error, rdata);
        ahb_access(1'b0, 16'h0014, 32'd0, error, rdata);
        ahb_access(1'b0, 16'h0c00, 32'd0, error, rdata);

        // One block of beams
        $display("four_state: [%0.1f ns] sending one block of %0d beats", $realtime, 2 * beams);
        send_block;
        ahb_access(1'b0, 16'h0014, 32'd0, error, rdata);
        ahb_access(1'b1, 16'h8004, 32'h1234, error, rdata);
        ahb_access(1'b0, 16'h0800, 32'd0, error, rdata);

        // Run on to the end of the check window
        wait (core_cycle >= RUN_CYCLES);
        ahb_access(1'b0, 16'h0014, 32'd0, error, rdata);
        ahb_access(1'b0, 16'h0018, 32'd0, error, rdata);
        finished = 1'b1;

        $display("four_state: %0d core and %0d fabric cycles checked, %0d beats in, %0d beats out, %0d ERROR responses",
                 core_checks, fabric_checks, beats_accepted, beats_out, errors_seen);
        if (unknown_count > 0) begin
            $display("FOUR_STATE FAIL: %0d checks found a control output unknown", unknown_count);
        end else if (beats_out != BLOCK_OUT_BEATS) begin
            $display("FOUR_STATE FAIL: %0d feed beats came out, expected %0d", beats_out, BLOCK_OUT_BEATS);
        end else if (!reset_read_error) begin
            $display("FOUR_STATE FAIL: STATUS read in core reset did not get ERROR");
        end else if (errors_seen != 2) begin
            $display("FOUR_STATE FAIL: %0d ERROR responses, expected the one in core reset and the unmapped read",
                     errors_seen);
        end else begin
            $display("FOUR_STATE PASS");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(20.0 * RUN_CYCLES);
        $display("FOUR_STATE FAIL: watchdog at %0.1f ns", $realtime);
        $finish;
    end

endmodule
