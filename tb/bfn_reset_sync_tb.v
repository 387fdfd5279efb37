// Core reset synchronizer test

`timescale 1ns / 1ps

module bfn_reset_sync_tb;

    localparam PERIOD_PS = 1000;
    localparam RESET_CYCLES = 32;
    localparam ROUNDS = 400;

    reg  clk = 1'b0;
    reg  rst_n_in = 1'b0;
    reg  test_mode = 1'b0;
    wire reset_out;
    wire port_reset_out;

    bfn_reset_sync dut (
        .clk            (clk),
        .rst_n_in       (rst_n_in),
        .test_mode      (test_mode),
        .reset_out      (reset_out),
        .port_reset_out (port_reset_out)
    );

    always #0.5 clk = ~clk;

    integer seed = 1;
    integer failures = 0;
    integer edge_count = 0;
    realtime edge_time = -1.0;
    reg     checking = 1'b0;

    // Edge of the last change of each output, counted like edge_count
    integer port_rise_edge;
    integer port_fall_edge;
    integer reset_rise_edge;
    integer reset_fall_edge;

    always @(posedge clk) begin
        edge_count = edge_count + 1;
        edge_time = $realtime;
    end

    task report_miss;
        input [8*100-1:0] reason;
        begin
            failures = failures + 1;
            if (failures <= 10) $display("[%0.3f ns] reset_sync: FAIL %0s", $realtime, reason);
        end
    endtask

    // Check that the outputs change only at a rising edge outside test mode
    always @(port_reset_out) begin
        if (checking && !test_mode) begin
            if ($realtime != edge_time) report_miss("port_reset_out changed between clock edges");
            if (port_reset_out === 1'b1) port_rise_edge = edge_count;
            else if (port_reset_out === 1'b0) port_fall_edge = edge_count;
            else report_miss("port_reset_out unknown");
        end
    end

    always @(reset_out) begin
        if (checking && !test_mode) begin
            if ($realtime != edge_time) report_miss("reset_out changed between clock edges");
            if (reset_out === 1'b1) reset_rise_edge = edge_count;
            else if (reset_out === 1'b0) reset_fall_edge = edge_count;
            else report_miss("reset_out unknown");
        end
    end

    // Wait a random time of 1 to 999 ps past the current rising edge
    task wait_phase;
        output integer phase_ps;
        begin
            phase_ps = 1 + {$random(seed)} % (PERIOD_PS - 1);
            #(phase_ps / 1000.0);
        end
    endtask

    initial begin
        integer round;
        integer phase_ps;
        integer fall_edge;
        integer rise_edge;
        integer low_cycles;
        integer high_cycles;
        integer cycle;
        reg [8*100-1:0] text;
        if ($value$plusargs("seed=%d", seed)) $display("reset_sync: seed %0d from the command line", seed);

        // Leave the first reset, which starts with every flop unknown
        repeat (RESET_CYCLES) @(posedge clk);
        wait_phase(phase_ps);
        rst_n_in = 1'b1;
        repeat (6) @(posedge clk);
        if (reset_out !== 1'b0 || port_reset_out !== 1'b0) report_miss("outputs not 0 after the first release");
        checking = 1'b1;

        $display("reset_sync: %0d resets at random phases", ROUNDS);
        for (round = 0; round < ROUNDS; round = round + 1) begin
            port_rise_edge = -1;
            reset_rise_edge = -1;
            port_fall_edge = -1;
            reset_fall_edge = -1;
            low_cycles = RESET_CYCLES + {$random(seed)} % 8;
            high_cycles = 4 + {$random(seed)} % 12;

            // Fall and rise at random phases
            @(posedge clk);
            wait_phase(phase_ps);
            fall_edge = edge_count;
            rst_n_in = 1'b0;
            for (cycle = 0; cycle < low_cycles; cycle = cycle + 1) @(posedge clk);
            wait_phase(phase_ps);
            rise_edge = edge_count;
            rst_n_in = 1'b1;
            for (cycle = 0; cycle < high_cycles; cycle = cycle + 1) @(posedge clk);

            // Check each change, counted in edges from the last one before the pin moved
            if (port_rise_edge != fall_edge + 2) begin
                $sformat(text, "round %0d: port_reset_out rose on edge %0d after the fall, not 2", round, port_rise_edge - fall_edge);
                report_miss(text);
            end
            if (reset_rise_edge != fall_edge + 3) begin
                $sformat(text, "round %0d: reset_out rose on edge %0d after the fall, not 3", round, reset_rise_edge - fall_edge);
                report_miss(text);
            end
            if (port_fall_edge != rise_edge + 2 || reset_fall_edge != rise_edge + 2) begin
                $sformat(text, "round %0d: port_reset_out fell on edge %0d and reset_out on edge %0d after the rise, not 2 and 2",
                         round, port_fall_edge - rise_edge, reset_fall_edge - rise_edge);
                report_miss(text);
            end
            if (round % 100 == 99) $display("reset_sync: %0d resets checked, %0d misses", round + 1, failures);
        end
        checking = 1'b0;

        // Check that both outputs follow the pin at once in test mode
        $display("reset_sync: test mode");
        test_mode = 1'b1;
        for (round = 0; round < 100; round = round + 1) begin
            @(posedge clk);
            wait_phase(phase_ps);
            rst_n_in = !rst_n_in;
            #0.001;
            if (reset_out !== !rst_n_in || port_reset_out !== !rst_n_in) begin
                $sformat(text, "test mode: core_rst_n %b gives reset_out %b and port_reset_out %b", rst_n_in, reset_out, port_reset_out);
                report_miss(text);
            end
        end

        if (failures == 0) begin
            $display("RESET_SYNC PASS");
        end else begin
            $display("reset_sync: %0d misses", failures);
            $display("RESET_SYNC FAIL");
        end
        $finish;
    end

    initial begin
        #100000;
        $display("reset_sync: FAIL watchdog");
        $display("RESET_SYNC FAIL");
        $finish;
    end

endmodule
