// Weight store reset split test

`timescale 1ns / 1ps

`include "bfn_params.vh"

module bfn_weight_store_tb;

    localparam TILE_BEAMS = `BFN_TILE_BEAMS;
    localparam WORD_WIDTH = 16 * TILE_BEAMS;
    localparam RESET_CYCLES = 32;

    // How the reset reaches the sequencer's active_q and the weight store
    localparam SPLIT_NONE = 0;
    localparam SPLIT_SAME = 1;
    localparam SPLIT_PAGE_FIRST = 2;

    reg          clk = 1'b0;
    reg          reset = 1'b1;
    reg          access_start = 1'b0;
    reg          access_write = 1'b0;
    reg          access_page = 1'b0;
    reg          access_row = 1'b0;
    reg  [7:0]   access_address = 8'd0;
    reg  [2:0]   access_lane = 3'd0;
    reg  [15:0]  access_wdata = 16'd0;
    wire         access_done;
    wire [15:0]  access_rdata;
    wire [WORD_WIDTH-1:0] weight_row0;
    wire [WORD_WIDTH-1:0] weight_row1;

    bfn_weight_store dut (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (1'b0),
        .array_valid    (1'b0),
        .array_slot     (6'd0),
        .array_sample   (3'd0),
        .array_page     (1'b0),
        .weight_row0    (weight_row0),
        .weight_row1    (weight_row1),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_page    (access_page),
        .access_row     (access_row),
        .access_address (access_address),
        .access_lane    (access_lane),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata)
    );

    always #0.5 clk = ~clk;

    // Count rising edges
    integer edge_count = 0;
    always @(posedge clk) edge_count = edge_count + 1;

    // Preloaded words, page p and row r at 256 (2p + r) plus the address
    reg [127:0] preload [0:1023];
    reg [127:0] observed;
    reg [127:0] merged;
    integer     seed = 1;
    integer     cases = 0;
    integer     failures = 0;
    integer     done_count = 0;
    reg         counting_done = 1'b0;

    always @(posedge clk) begin
        if (counting_done && access_done === 1'b1) done_count = done_count + 1;
    end

    task preload_macros;
        integer index;
        integer part;
        begin
            for (index = 0; index < 1024; index = index + 1) begin
                for (part = 0; part < 4; part = part + 1) preload[index][32*part +: 32] = $random(seed);
            end
            for (index = 0; index < 256; index = index + 1) begin
                dut.page_macros[0].row_macros[0].u_sram.u_macro.mem[index] = preload[index];
                dut.page_macros[0].row_macros[1].u_sram.u_macro.mem[index] = preload[256 + index];
                dut.page_macros[1].row_macros[0].u_sram.u_macro.mem[index] = preload[512 + index];
                dut.page_macros[1].row_macros[1].u_sram.u_macro.mem[index] = preload[768 + index];
            end
        end
    endtask

    function [127:0] stored;
        input integer macro;
        input integer index;
        begin
            case (macro)
                0: stored = dut.page_macros[0].row_macros[0].u_sram.u_macro.mem[index];
                1: stored = dut.page_macros[0].row_macros[1].u_sram.u_macro.mem[index];
                2: stored = dut.page_macros[1].row_macros[0].u_sram.u_macro.mem[index];
                default: stored = dut.page_macros[1].row_macros[1].u_sram.u_macro.mem[index];
            endcase
        end
    endfunction

    task report_miss;
        input [8*48-1:0] name;
        input [8*80-1:0] reason;
        begin
            failures = failures + 1;
            $display("weight_store: FAIL %0s: %0s", name, reason);
        end
    endtask

    // Run one WEIGHT write into page 0 with ACTIVE_PAGE at 1, and a core reset whose arrival
    // is given by mode and by reset_edge, counted from the edge that reads the word
    task run_case;
        input [8*48-1:0] name;
        input integer    mode;
        input integer    reset_edge;
        integer macro;
        integer index;
        integer page_edge;
        integer store_edge;
        integer read_edge;
        reg     page1_changed;
        reg     page0_bad;
        reg     other_changed;
        begin
            cases = cases + 1;
            preload_macros;
            access_page = 1'b0;
            access_write = 1'b1;
            access_row = $random(seed);
            access_address = $random(seed);
            access_lane = {$random(seed)} % TILE_BEAMS;
            access_wdata = $random(seed);

            // Leave reset with the array idle
            @(negedge clk);
            reset = 1'b1;
            repeat (4) @(negedge clk);
            reset = 1'b0;
            repeat (2) @(negedge clk);

            // Start the access, which reads its word on the next rising edge
            // The sequencer takes the reset on page_edge, which turns the shadow page to 1, and the
            // weight store takes it on store_edge. Every input changes between edges.
            read_edge = edge_count + 1;
            page_edge = read_edge + reset_edge;
            store_edge = (mode == SPLIT_PAGE_FIRST) ? page_edge + 1 : page_edge;
            counting_done = 1'b1;
            done_count = 0;
            access_start = 1'b1;
            while (edge_count < read_edge + 8 || (mode != SPLIT_NONE && edge_count < store_edge + RESET_CYCLES)) begin
                if (mode != SPLIT_NONE && edge_count == page_edge) access_page = 1'b1;
                if (mode != SPLIT_NONE && edge_count == store_edge - 1) reset = 1'b1;
                @(negedge clk);
                if (edge_count == read_edge) access_start = 1'b0;
            end
            reset = 1'b0;
            repeat (4) @(negedge clk);
            counting_done = 1'b0;

            // Compare every word with its preload
            index = {access_row, 8'd0} + access_address;
            merged = preload[index];
            merged[16*access_lane +: 16] = access_wdata;
            if (WORD_WIDTH < 128) merged = merged & ((128'd1 << WORD_WIDTH) - 1);
            page1_changed = 1'b0;
            page0_bad = 1'b0;
            other_changed = 1'b0;
            for (macro = 0; macro < 4; macro = macro + 1) begin
                for (index = 0; index < 256; index = index + 1) begin
                    observed = stored(macro, index);
                    if (macro == access_row && index == access_address) begin
                        if (observed !== preload[256 * macro + index] && observed !== merged) page0_bad = 1'b1;
                        if (mode == SPLIT_NONE && observed !== merged) page0_bad = 1'b1;
                    end else if (macro == 2 + access_row && index == access_address) begin
                        if (observed !== preload[256 * macro + index]) page1_changed = 1'b1;
                    end else if (observed !== preload[256 * macro + index]) begin
                        other_changed = 1'b1;
                    end
                end
            end

            if (page1_changed) report_miss(name, "the word of page 1 at the access address changed");
            if (page0_bad) report_miss(name, "the word of page 0 is neither its old value nor the merged one");
            if (other_changed) report_miss(name, "a word at another address changed");
            if (mode == SPLIT_NONE && done_count != 1) report_miss(name, "access_done did not pulse once");
            if (!page1_changed && !page0_bad && !other_changed) begin
                observed = stored(access_row, access_address);
                $display("weight_store: %0s: page 1 kept, page 0 %0s", name,
                         observed === merged ? "holds the merged word" : "unchanged");
            end
        end
    endtask

    initial begin
        integer offset;
        reg [8*48-1:0] name;
        if ($value$plusargs("seed=%d", seed)) $display("weight_store: seed %0d from the command line", seed);
        $display("weight_store: TILE_BEAMS %0d", TILE_BEAMS);

        // Clear the registers before the first preload, since unknown controls corrupt the macros
        repeat (4) @(negedge clk);

        run_case("no reset", SPLIT_NONE, 0);
        for (offset = 0; offset <= 3; offset = offset + 1) begin
            $sformat(name, "both on read edge + %0d", offset);
            run_case(name, SPLIT_SAME, offset);
        end
        for (offset = -1; offset <= 3; offset = offset + 1) begin
            $sformat(name, "active_q on read edge + %0d, store after", offset);
            run_case(name, SPLIT_PAGE_FIRST, offset);
        end

        if (failures == 0) begin
            $display("weight_store: %0d cases", cases);
            $display("WEIGHT_STORE PASS");
        end else begin
            $display("weight_store: %0d of %0d cases missed", failures, cases);
            $display("WEIGHT_STORE FAIL");
        end
        $finish;
    end

    initial begin
        #20000;
        $display("weight_store: FAIL watchdog");
        $display("WEIGHT_STORE FAIL");
        $finish;
    end

endmodule
