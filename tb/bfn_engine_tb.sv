// Naiad-BFN engine testbench

`timescale 1ns / 1ps

module bfn_engine_tb;

    // Case memories, sized as model/gen_cases.py writes them
    localparam int MAX_SETS = 16;
    localparam int MAX_BLOCKS = 64;
    localparam int MAX_CASES = 8;
    localparam int SET_WORDS = 128 * 32;
    localparam int BLOCK_IN_WORDS = 64;
    localparam int BLOCK_OUT_WORDS = 512;

    localparam int CASE_RANDOM = 0;
    localparam int CASE_ONES = 1;
    localparam int CASE_SWAP = 2;
    localparam int CASE_HOLD = 3;
    localparam int CASE_SMALL = 4;
    localparam int CASE_CLIP = 5;
    // Blocks of the clip case: all ports twice, four ports, ports 3 and 6,
    // none, and the design review's R19 values on the second set
    localparam int CLIP_ALL_BLOCK = 0;
    localparam int CLIP_SOME_BLOCK = 2;
    localparam int CLIP_HELD_BLOCK = 3;
    localparam int CLIP_QUIET_BLOCK = 4;
    localparam int CLIP_R19_BLOCK = 5;
    localparam int CLIP_HELD_PORT = 3;
    // Blocks of the small case on its first set; the last four use the second
    localparam int SMALL_FIRST_SET_BLOCKS = 12;

    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CONFIG = 16'h0004;
    localparam logic [15:0] ADDR_CONTROL = 16'h0010;
    localparam logic [15:0] ADDR_STATUS = 16'h0014;
    localparam logic [15:0] ADDR_FRAMING = 16'h0018;
    localparam logic [15:0] ADDR_CLIP = 16'h001C;
    localparam logic [15:0] ADDR_SHIFT = 16'h0400;
    localparam logic [15:0] ADDR_PEAK = 16'h0800;
    localparam logic [15:0] ADDR_WEIGHT = 16'h8000;
    localparam logic [31:0] ID_VALUE = 32'h42464E02;

    localparam logic [1:0] TRANS_IDLE = 2'd0;
    localparam logic [1:0] TRANS_BUSY = 2'd1;
    localparam logic [1:0] TRANS_NONSEQ = 2'd2;
    localparam logic [1:0] TRANS_SEQ = 2'd3;

    localparam int READY_ALWAYS = 0;
    localparam int READY_EIGHT = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_STALL = 3;

    // Interface timing rules
    localparam int CORE_RESET_CYCLES = 32;
    localparam int CORE_RESET_FABRIC_CYCLES = 8;
    localparam int FABRIC_RESET_CYCLES = 4;
    localparam int FIRST_BEAT_LATENCY = 600;
    localparam int FRAME_CYCLES_LIMIT = 64;
    // SHADOW_BUSY lasts about 530 cycles and the crossing adds the rest
    localparam int HOLD_LIMIT_CYCLES = 640;
    localparam int UNHELD_LIMIT_CYCLES = 120;
    localparam int CORE_ACCESS_MIN_WAITS = 6;
    localparam int CORE_ACCESS_MAX_WAITS = 9;

    // Ports of the engine
    logic         core_clk = 1'b0;
    logic         fabric_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         fabric_rst_n = 1'b0;
    logic         test_mode = 1'b0;
    logic [9:0]   scan_out;
    logic [63:0]  beam_tdata = '0;
    logic         beam_tvalid = 1'b0;
    logic         beam_tlast = 1'b0;
    logic         beam_tready;
    logic [383:0] feed_tdata;
    logic [7:0]   feed_tvalid;
    logic [7:0]   feed_tlast;
    logic [7:0]   feed_tready = '0;
    logic         ahb_hsel = 1'b0;
    logic [15:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = TRANS_IDLE;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic [31:0]  ahb_hrdata;

    bfn_engine dut (
        .core_clk      (core_clk),
        .fabric_clk    (fabric_clk),
        .core_rst_n    (core_rst_n),
        .fabric_rst_n  (fabric_rst_n),
        .test_mode     (test_mode),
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
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata)
    );

    // Run settings
    string test_name = "workload";
    int    seed = 1;
    real   core_period_ns = 1.0;
    real   fabric_period_ns = 2.006;
    real   fabric_phase_ns = 0.37;
    int    watchdog_us = 400;
    int    core_half_ps;
    int    fabric_half_ps;
    bit    finished = 1'b0;

    // Engine size, from CONFIG
    int beams = 0;
    int block_beats = 0;

    // Case memories
    logic [15:0] info_mem [0:3];
    logic [15:0] case_mem [0:4*MAX_CASES-1];
    logic [15:0] weight_mem [0:MAX_SETS*SET_WORDS-1];
    logic [3:0]  shift_mem [0:MAX_SETS*128-1];
    logic [31:0] mask_mem [0:MAX_SETS-1];
    logic [7:0]  blockset_mem [0:MAX_BLOCKS-1];
    logic [63:0] beam_mem [0:MAX_BLOCKS*BLOCK_IN_WORDS-1];
    logic [47:0] expect_mem [0:MAX_BLOCKS*BLOCK_OUT_WORDS-1];
    logic [7:0]  peak_mem [0:MAX_BLOCKS*128-1];
    logic [63:0] clip_mem [0:MAX_BLOCKS-1];
    int case_first_set = 0;
    int case_first_block = 0;
    int case_block_count = 0;

    // What the bench has written to the pages and banks
    logic [15:0] page_weight [0:1][0:SET_WORDS-1];
    bit          page_known [0:1][0:SET_WORDS-1];
    logic [3:0]  bank_shift [0:1][0:127];
    int          active_page = 0;

    // Peaks since the last read of each feed, from the blocks sent
    int peak_expected [0:127];

    longint core_cycle = 0;
    longint fabric_cycle = 0;
    bit     checks_on = 1'b0;

    // ------------------------------------------------------------------
    // Reporting

    function automatic void note(input string message);
        if (!finished) begin
            $display("[%0.0f ns] %s: %s", $realtime, test_name, message);
        end
    endfunction

    function automatic void fail(input string reason);
        if (!finished) begin
            finished = 1'b1;
            $display("[%0.0f ns] BENCH FAIL %s: %s", $realtime, test_name, reason);
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
        void'($value$plusargs("fabric_ns=%f", fabric_period_ns));
        void'($value$plusargs("phase_ns=%f", fabric_phase_ns));
        void'($value$plusargs("watchdog_us=%d", watchdog_us));
        void'($urandom(seed));
        // The periods of the runs take one delay a half cycle, any other a few
        core_half_ps = int'(core_period_ns * 500.0);
        fabric_half_ps = int'(fabric_period_ns * 500.0);
        fork
            forever begin
                if (core_half_ps == 500) #0.5;
                else wait_ps(core_half_ps);
                core_clk = ~core_clk;
            end
            begin
                wait_ps(int'(fabric_phase_ns * 1000.0));
                forever begin
                    if (fabric_half_ps == 1003) #1.003;
                    else if (fabric_half_ps == 994) #0.994;
                    else wait_ps(fabric_half_ps);
                    fabric_clk = ~fabric_clk;
                end
            end
            begin
                repeat (watchdog_us) #1000.0;
                fail($sformatf("watchdog: run still going after %0d us", watchdog_us));
            end
        join_none
    end

    // Wait a time in picoseconds, built from constant delays
    // A delay whose value is known only at run time makes Verilator schedule the whole design
    // for zero delays, which runs about 2.5 times slower, so the bench has none.
    task automatic wait_ps(input int time_ps);
        int rest;
        rest = time_ps % 1000;
        repeat (time_ps / 1000) #1.0;
        if (rest[9]) #0.512;
        if (rest[8]) #0.256;
        if (rest[7]) #0.128;
        if (rest[6]) #0.064;
        if (rest[5]) #0.032;
        if (rest[4]) #0.016;
        if (rest[3]) #0.008;
        if (rest[2]) #0.004;
        if (rest[1]) #0.002;
        if (rest[0]) #0.001;
    endtask

    // Phase of a time within the core period, from the first core edge
    function automatic real core_phase(input real time_ns);
        real offset;
        offset = time_ns - core_period_ns / 2.0;
        return offset - core_period_ns * $floor(offset / core_period_ns);
    endfunction

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_fabric(input int cycles);
        repeat (cycles) @(posedge fabric_clk);
    endtask

    // ------------------------------------------------------------------
    // AHB-Lite master, with a second slave on the bus that inserts waits

    // Every bench input changes at a falling edge, and every output is read
    // there. The engine only uses rising edges, so this stays clear of the
    // order in which the simulator wakes processes at a rising edge.

    typedef struct {
        bit          write;
        logic [15:0] address;
        logic [31:0] data;
        logic [2:0]  size;
        logic [1:0]  trans;
        bit          select;
        int          other_waits;
    } ahb_request_t;

    typedef struct {
        logic [31:0] data;
        bit          error;
        bit          done;
        int          waits;
        longint      start_cycle;
        longint      end_cycle;
    } ahb_response_t;

    ahb_request_t  ahb_requests[$];
    ahb_response_t ahb_responses[$];
    bit            ahb_aborted = 1'b0;
    bit            dut_data_phase = 1'b0;
    int            other_waits_left = 0;
    int            fabric_low_edges = 0;
    real           fabric_edge_ns = 0.0;

    assign ahb_hready = dut_data_phase ? ahb_hreadyout : (other_waits_left == 0);

    always @(posedge fabric_clk) begin
        fabric_cycle = fabric_cycle + 1;
        fabric_edge_ns = $realtime;
        if (!fabric_rst_n) fabric_low_edges = fabric_low_edges + 1;
        else fabric_low_edges = 0;
    end

    // The slave is idle with OKAY from the first edge of a fabric reset
    always @(negedge fabric_clk) begin
        if (checks_on && fabric_low_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
            fail("AHB slave not idle with OKAY during fabric reset");
        end
    end

    // Bus trace for debugging (+trace_ahb=1)
    bit trace_ahb = 1'b0;
    initial void'($value$plusargs("trace_ahb=%d", trace_ahb));

    always @(negedge fabric_clk) begin
        if (trace_ahb) begin
            $display("[%0.3f ns] ahb rst %b sel %b addr %04h trans %0d write %b size %0d wdata %08h | ready %b readyout %b resp %b rdata %08h",
                     $realtime, fabric_rst_n, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize,
                     ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata);
        end
    end

    function automatic ahb_request_t make_request(input bit write, input logic [15:0] address,
                                                  input logic [31:0] data);
        ahb_request_t request;
        request.write = write;
        request.address = address;
        request.data = data;
        request.size = 3'd2;
        request.trans = TRANS_NONSEQ;
        request.select = 1'b1;
        request.other_waits = 0;
        return request;
    endfunction

    function automatic void drive_address(input ahb_request_t request);
        ahb_hsel = request.select;
        ahb_haddr = request.address;
        ahb_htrans = request.trans;
        ahb_hwrite = request.write;
        ahb_hsize = request.size;
    endfunction

    function automatic void drive_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = 16'($urandom());
    endfunction

    // Run the queued requests, pipelined as AHB allows. With aligned set, the
    // caller is between two rising edges and the first address goes out now.
    // One process serves every caller, which keeps the compiled bench small.
    bit ahb_pending = 1'b0;
    bit ahb_aligned = 1'b0;

    task automatic ahb_run(input bit aligned);
        ahb_aligned = aligned;
        ahb_pending = 1'b1;
        wait (!ahb_pending);
    endtask

    initial begin : ahb_server
        forever begin
            wait (ahb_pending);
            ahb_serve(ahb_aligned);
            ahb_pending = 1'b0;
        end
    end

    task automatic ahb_serve(input bit aligned);
        int total;
        int issued;
        int address_index;
        int data_index;
        int guard;
        bit ready;
        bit complete;
        bit error_first;
        ahb_response_t blank;

        total = ahb_requests.size();
        blank.data = '0;
        blank.error = 1'b0;
        blank.done = 1'b0;
        blank.waits = 0;
        blank.start_cycle = 0;
        blank.end_cycle = 0;
        ahb_responses.delete();
        for (int index = 0; index < total; index++) begin
            ahb_responses.push_back(blank);
        end
        ahb_aborted = 1'b0;
        if (total == 0) return;
        if (!aligned) @(negedge fabric_clk);

        drive_address(ahb_requests[0]);
        address_index = 0;
        issued = 1;
        data_index = -1;
        guard = 0;
        error_first = 1'b0;
        forever begin
            // Decide what the coming rising edge does. The bus HREADY is worked
            // out here, because its assign has not seen this process's changes yet.
            ready = dut_data_phase ? ahb_hreadyout === 1'b1 : other_waits_left == 0;
            complete = data_index >= 0 && ready;
            if (data_index >= 0 && dut_data_phase && checks_on) begin
                if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)) fail("ERROR response not held for its second cycle");
                if (!error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) fail("ERROR response without its first cycle");
                if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("AHB response unknown in a data phase");
                error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
            end
            if (complete) begin
                ahb_responses[data_index].error = dut_data_phase ? ahb_hresp : 1'b0;
                ahb_responses[data_index].data = ahb_hrdata;
                ahb_responses[data_index].end_cycle = core_cycle;
            end else if (data_index >= 0) begin
                ahb_responses[data_index].waits++;
            end

            @(negedge fabric_clk);

            // The master shares HRESETn with the slave
            if (fabric_low_edges > 0) begin
                drive_idle();
                dut_data_phase = 1'b0;
                other_waits_left = 0;
                ahb_aborted = 1'b1;
                return;
            end

            guard++;
            if (guard > 4000) begin
                fail($sformatf("AHB transfer to %04h never completed", ahb_requests[data_index >= 0 ? data_index : 0].address));
            end
            if (complete) begin
                ahb_responses[data_index].done = 1'b1;
                data_index = -1;
                guard = 0;
                error_first = 1'b0;
            end
            if (ready) begin
                if (address_index >= 0) begin
                    data_index = address_index;
                    dut_data_phase = ahb_requests[data_index].select;
                    other_waits_left = (!ahb_requests[data_index].select && ahb_requests[data_index].trans[1]) ?
                                       ahb_requests[data_index].other_waits : 0;
                    ahb_hwdata = ahb_requests[data_index].data;
                    ahb_responses[data_index].start_cycle = core_cycle;
                    if (issued < total) begin
                        drive_address(ahb_requests[issued]);
                        address_index = issued;
                        issued++;
                    end else begin
                        drive_idle();
                        address_index = -1;
                    end
                end else begin
                    dut_data_phase = 1'b0;
                    other_waits_left = 0;
                end
            end else if (!dut_data_phase && other_waits_left > 0) begin
                other_waits_left--;
            end
            if (address_index < 0 && data_index < 0) break;
        end
    endtask

    // Follow the effect of a completed write on the pages, banks and swap
    function automatic void track_write(input logic [15:0] address, input logic [31:0] data);
        int shadow;
        int feed;
        int beam;
        shadow = 1 - active_page;
        if (address == ADDR_CONTROL) begin
            if (data[0]) active_page = 1 - active_page;
        end else if (address >= ADDR_SHIFT && address < ADDR_SHIFT + 512) begin
            feed = (address - ADDR_SHIFT) / 4;
            bank_shift[shadow][feed] = data[3:0];
        end else if (address >= ADDR_WEIGHT && address < ADDR_WEIGHT + 16'h4000) begin
            feed = (address - ADDR_WEIGHT) / 128;
            beam = ((address - ADDR_WEIGHT) % 128) / 4;
            page_weight[shadow][feed * 32 + beam] = data[15:0];
            page_known[shadow][feed * 32 + beam] = 1'b1;
        end
    endfunction

    task automatic ahb_single(input ahb_request_t request, output ahb_response_t response);
        ahb_requests.delete();
        ahb_requests.push_back(request);
        ahb_run(1'b0);
        response = ahb_responses[0];
        if (!ahb_aborted && request.write && !response.error && request.select && request.trans[1]) begin
            track_write(request.address, request.data);
        end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        ahb_response_t response;
        ahb_single(make_request(1'b1, address, data), response);
        if (response.error) fail($sformatf("write %08h to %04h got ERROR", data, address));
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        ahb_response_t response;
        ahb_single(make_request(1'b0, address, '0), response);
        if (response.error) fail($sformatf("read of %04h got ERROR", address));
        data = response.data;
    endtask

    task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected) begin
            fail($sformatf("%s (%04h) read %08h, expected %08h", what, address, data, expected));
        end
    endtask

    // A decode error: two cycles of ERROR and nothing else
    task automatic expect_error(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input logic [2:0] size, input string what);
        ahb_request_t  request;
        ahb_response_t response;
        request = make_request(write, address, data);
        request.size = size;
        ahb_single(request, response);
        if (!response.error) fail($sformatf("%s: %s of %04h size %0d got OKAY", what, write ? "write" : "read", address, size));
        if (response.waits != 1) fail($sformatf("%s: ERROR took %0d cycles, not two", what, response.waits + 1));
    endtask

    function automatic logic [15:0] weight_address(input int feed, input int beam);
        return ADDR_WEIGHT + 16'(128 * feed + 4 * beam);
    endfunction

    task automatic swap();
        reg_write(ADDR_CONTROL, 32'd1);
    endtask

    task automatic run_writes(input string what);
        ahb_run(1'b0);
        foreach (ahb_responses[index]) begin
            if (ahb_aborted || ahb_responses[index].error) begin
                fail($sformatf("%s: write to %04h got ERROR", what, ahb_requests[index].address));
            end
            track_write(ahb_requests[index].address, ahb_requests[index].data);
        end
        ahb_requests.delete();
    endtask

    // ------------------------------------------------------------------
    // Weight sets

    function automatic bit page_holds(input int page, input int set);
        for (int feed = 0; feed < 128; feed++) begin
            if (bank_shift[page][feed] !== shift_mem[set * 128 + feed]) return 1'b0;
            for (int beam = 0; beam < beams; beam++) begin
                if (!mask_mem[set][beam]) continue;
                if (!page_known[page][feed * 32 + beam]) return 1'b0;
                if (page_weight[page][feed * 32 + beam] !== weight_mem[set * SET_WORDS + feed * 32 + beam]) return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Write what differs between the shadow page and a set
    task automatic load_shadow(input int set);
        int shadow;
        int count;
        shadow = 1 - active_page;
        count = 0;
        ahb_requests.delete();
        for (int feed = 0; feed < 128; feed++) begin
            for (int beam = 0; beam < beams; beam++) begin
                if (!mask_mem[set][beam]) continue;
                if (!page_known[shadow][feed * 32 + beam] ||
                    page_weight[shadow][feed * 32 + beam] !== weight_mem[set * SET_WORDS + feed * 32 + beam]) begin
                    ahb_requests.push_back(make_request(1'b1, weight_address(feed, beam),
                                                        {16'h0, weight_mem[set * SET_WORDS + feed * 32 + beam]}));
                end
            end
            if (bank_shift[shadow][feed] !== shift_mem[set * 128 + feed]) begin
                ahb_requests.push_back(make_request(1'b1, ADDR_SHIFT + 16'(4 * feed), {28'h0, shift_mem[set * 128 + feed]}));
            end
            if (ahb_requests.size() >= 512 || feed == 127) begin
                count += ahb_requests.size();
                run_writes("loading weights");
            end
        end
        if (count > 16) note($sformatf("set %0d written to page %0d (%0d writes)", set, shadow, count));
    endtask

    task automatic make_active(input int set);
        if (page_holds(active_page, set)) return;
        if (!page_holds(1 - active_page, set)) load_shadow(set);
        swap();
    endtask

    // A weight of the shadow page whose value the bench knows, written if need be
    task automatic known_weight(input int feed, input int beam, output logic [15:0] value);
        int shadow;
        shadow = 1 - active_page;
        if (!page_known[shadow][feed * 32 + beam]) reg_write(weight_address(feed, beam), {16'd0, 16'($urandom())});
        value = page_weight[1 - active_page][feed * 32 + beam];
    endtask

    task automatic write_feed(input int feed);
        ahb_requests.delete();
        for (int beam = 0; beam < beams; beam++) begin
            ahb_requests.push_back(make_request(1'b1, weight_address(feed, beam), {16'd0, 16'($urandom())}));
        end
        run_writes("writing a feed");
    endtask

    task automatic check_feed(input int feed, input string what);
        int shadow;
        shadow = 1 - active_page;
        for (int beam = 0; beam < beams; beam++) begin
            reg_expect(weight_address(feed, beam), {16'd0, page_weight[shadow][feed * 32 + beam]}, what);
        end
    endtask

    function automatic void check_active(input int block);
        int set;
        set = blockset_mem[block];
        if (!page_holds(active_page, set)) begin
            fail($sformatf("bench: block %0d needs set %0d, which is not in the active page", block, set));
        end
    endfunction

    // ------------------------------------------------------------------
    // Beam source

    typedef struct {
        logic [63:0] data;
        bit          last;
        int          block;
        int          gap;
        bit          timed;
    } beat_t;

    beat_t  beam_queue[$];
    beat_t  source_beat;
    bit     source_busy = 1'b0;
    int     source_gap = 0;
    bit     source_flush = 1'b0;
    longint beats_accepted = 0;
    longint last_accept_cycle = 0;
    bit     latency_check = 1'b0;

    function automatic void enqueue_beats(input int block, input int first, input int last_beat,
                                          input int gap_percent, input int first_gap, input bit counted);
        beat_t beat;
        for (int index = first; index <= last_beat; index++) begin
            beat.data = beam_mem[block * BLOCK_IN_WORDS + index];
            beat.last = index == block_beats - 1;
            beat.block = (counted && beat.last) ? block : -1;
            beat.timed = latency_check;
            beat.gap = 0;
            if (index == first) beat.gap = first_gap;
            else if (gap_percent > 0 && $urandom_range(99) < gap_percent) beat.gap = $urandom_range(3, 1);
            beam_queue.push_back(beat);
        end
    endfunction

    function automatic void enqueue_block(input int block, input int gap_percent, input int first_gap);
        enqueue_beats(block, 0, block_beats - 1, gap_percent, first_gap, 1'b1);
    endfunction

    function automatic void enqueue_junk(input int count, input int last_at);
        beat_t beat;
        for (int index = 0; index < count; index++) begin
            beat.data = {$urandom(), $urandom()};
            beat.last = index == last_at;
            beat.block = -1;
            beat.timed = 1'b0;
            beat.gap = 0;
            beam_queue.push_back(beat);
        end
    endfunction

    function automatic void push_expected(input int block, input bit timed);
        check_active(block);
        for (int port = 0; port < 8; port++) begin
            for (int beat = 0; beat < 64; beat++) begin
                expect_queue[port].push_back(block * BLOCK_OUT_WORDS + port * 64 + beat);
                expect_deadline[port].push_back((timed && beat == 0) ? core_cycle + 1 + FIRST_BEAT_LATENCY : -1);
            end
        end
        for (int feed = 0; feed < 128; feed++) begin
            if (peak_mem[block * 128 + feed] > peak_expected[feed]) peak_expected[feed] = peak_mem[block * 128 + feed];
        end
        clip_block_accepted(block);
    endfunction

    // A beat is offered at a falling edge and taken at the rising edge after
    // it when beam_tready is 1, which the falling edge already shows
    bit source_took = 1'b0;

    always @(negedge core_clk) begin : beam_source
        if (source_took) begin
            source_busy = 1'b0;
            source_took = 1'b0;
        end
        if (source_flush) begin
            beam_queue.delete();
            source_busy = 1'b0;
            source_flush = 1'b0;
        end
        if (!source_busy && beam_queue.size() > 0) begin
            source_beat = beam_queue.pop_front();
            source_busy = 1'b1;
            source_gap = source_beat.gap;
        end
        if (source_busy && source_gap == 0) begin
            beam_tvalid = 1'b1;
            beam_tdata = source_beat.data;
            beam_tlast = source_beat.last;
        end else begin
            if (source_busy) source_gap--;
            beam_tvalid = 1'b0;
            beam_tlast = 1'b0;
        end
        if (beam_tvalid && beam_tready === 1'b1) begin
            source_took = 1'b1;
            beats_accepted++;
            last_accept_cycle = core_cycle + 1;
            if (source_beat.last && source_beat.block >= 0 && core_rst_n) push_expected(source_beat.block, source_beat.timed);
        end
    end

    task automatic wait_source_empty(input int limit, input string what);
        int cycles;
        cycles = 0;
        while (beam_queue.size() > 0 || source_busy) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit) fail($sformatf("%s: beam input stopped with %0d beats left", what, beam_queue.size()));
        end
    endtask

    task automatic wait_accepted(input longint count, input int limit, input string what);
        int cycles;
        cycles = 0;
        while (beats_accepted < count) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit) fail($sformatf("%s: beam input stopped at beat %0d", what, beats_accepted));
        end
    endtask

    // ------------------------------------------------------------------
    // Framers and scoreboard

    int     expect_queue [8][$];
    longint expect_deadline [8][$];
    int     ready_mode [8];
    int     ready_phase [8];
    int     ready_percent [8];
    int     port_taken [8];
    bit     port_started [8];
    bit     underrun_check = 1'b0;
    bit     record_frames = 1'b0;
    longint frame_end [8][$];
    bit     held_valid [8];
    logic [47:0] held_data [8];
    bit     held_last [8];

    // With strict_release, beam_tready must be 1 right after the second edge
    // (the edge after the rise in test mode, where the synchronizer is bypassed)
    bit     strict_release = 1'b0;
    int     release_quiet_edges = 3;
    // Edges after the fall of core_rst_n on which the ports may still complete a transfer. The
    // domain takes its reset on the edge after them (the raw reset acts at once in test mode).
    int     entry_edges = 3;
    int     core_low_edges = 0;
    // Mismatches printed before the run fails (+mismatches=N)
    int     mismatch_limit = 1;
    int     mismatches = 0;
    initial void'($value$plusargs("mismatches=%d", mismatch_limit));
    int     release_edges = 0;

    function automatic string feed_text(input logic [23:0] value);
        return $sformatf("I=%0d Q=%0d", $signed(value[11:0]), $signed(value[23:12]));
    endfunction

    function automatic void set_ready(input int port, input int mode, input int phase, input int percent);
        ready_mode[port] = mode;
        ready_phase[port] = phase;
        ready_percent[port] = percent;
    endfunction

    function automatic void set_all_ready(input int mode);
        for (int port = 0; port < 8; port++) set_ready(port, mode, (3 * port) % 8, 50);
    endfunction

    // Blocks taken in and not yet out on every port
    function automatic int blocks_held();
        int most;
        most = 0;
        for (int port = 0; port < 8; port++) begin
            if ((expect_queue[port].size() + 63) / 64 > most) most = (expect_queue[port].size() + 63) / 64;
        end
        return most;
    endfunction

    function automatic int pending_beats();
        int total;
        total = 0;
        for (int port = 0; port < 8; port++) total += expect_queue[port].size();
        return total;
    endfunction

    function automatic void check_beat(input int port, input logic [47:0] data, input bit last);
        int     index;
        int     block;
        int     frame;
        int     beat;
        longint deadline;
        logic [47:0] wanted;
        if (expect_queue[port].size() == 0) begin
            fail($sformatf("port %0d: beat %012h with nothing expected", port, data));
            return;
        end
        index = expect_queue[port].pop_front();
        deadline = expect_deadline[port].pop_front();
        wanted = expect_mem[index];
        block = index / BLOCK_OUT_WORDS;
        frame = (index % 64) / 8;
        beat = index % 8;
        if (data !== wanted) begin
            string text;
            text = $sformatf("port %0d block %0d frame %0d beat %0d: feed %0d %s, feed %0d %s; expected %s, %s",
                             port, block, frame, beat, port + 16 * beat, feed_text(data[23:0]),
                             port + 16 * beat + 8, feed_text(data[47:24]), feed_text(wanted[23:0]),
                             feed_text(wanted[47:24]));
            mismatches++;
            if (mismatches >= mismatch_limit) fail(text);
            else $display("[%0.0f ns] mismatch %s", $realtime, text);
        end
        if (last !== (beat == 7)) begin
            fail($sformatf("port %0d block %0d frame %0d beat %0d: tlast %0b", port, block, frame, beat, last));
        end
        if (index % 64 == 63) clip_port_sent(port);
        if (deadline >= 0 && core_cycle + 1 > deadline) begin
            fail($sformatf("port %0d: first beat of block %0d came %0d cycles after its last input beat",
                           port, block, core_cycle + 1 - deadline + FIRST_BEAT_LATENCY));
        end
    endfunction

    // Count rising edges through a core reset. Beats handed over up to the last entry edge belong
    // to frames that the reset cuts, and every block is dropped after it.
    always @(posedge core_clk) begin : core_edges
        core_cycle = core_cycle + 1;
        if (!core_rst_n) begin
            core_low_edges++;
            release_edges = 0;
            if (core_low_edges == entry_edges) begin
                for (int port = 0; port < 8; port++) begin
                    expect_queue[port].delete();
                    expect_deadline[port].delete();
                    held_valid[port] = 1'b0;
                    port_started[port] = 1'b0;
                end
                clip_reset();
            end
        end else if (core_low_edges > 0) begin
            release_edges++;
        end
    end

    always @(negedge core_clk) begin : core_monitor
        bit quiet;
        quiet = core_low_edges >= entry_edges && (!core_rst_n || release_edges < release_quiet_edges);

        // Quiet from the last entry edge to the third edge after the rise
        if (core_rst_n && core_low_edges > 0 && release_edges >= release_quiet_edges) begin
            if (beam_tready === 1'b1) begin
                core_low_edges = 0;
                release_edges = 0;
            end else if (checks_on && (strict_release || release_edges >= 6)) begin
                fail($sformatf("beam_tready still 0 after edge %0d from the rise of core_rst_n", release_edges));
            end
        end
        if (checks_on && quiet && (beam_tready !== 1'b0 || feed_tvalid !== 8'h00)) begin
            fail($sformatf("ports not quiet in core reset: beam_tready %b feed_tvalid %b", beam_tready, feed_tvalid));
        end
        if (checks_on && !quiet && $isunknown({beam_tready, feed_tvalid})) begin
            fail("beam_tready or feed_tvalid unknown");
        end

        // Out of reset, beam_tready is 0 only while both input pages hold blocks.
        // With at most one block taken in and not yet out, a page is free.
        if (checks_on && core_rst_n && core_low_edges == 0 && beam_tready !== 1'b1 && blocks_held() <= 1) begin
            fail($sformatf("beam_tready 0 with %0d blocks held", blocks_held()));
        end

        for (int port = 0; port < 8; port++) begin
            logic [47:0] data;
            bit          valid;
            bit          ready;
            bit          last;

            // Ready for the coming edge
            case (ready_mode[port])
                READY_ALWAYS: ready = 1'b1;
                READY_EIGHT: ready = ((core_cycle + 1) % 8) == ready_phase[port];
                READY_RANDOM: ready = $urandom_range(99) < ready_percent[port];
                default: ready = 1'b0;
            endcase
            feed_tready[port] = ready;

            data = feed_tdata[48 * port +: 48];
            valid = feed_tvalid[port] === 1'b1;
            last = feed_tlast[port];
            if (checks_on && !quiet) begin
                if (held_valid[port] && (!valid || data !== held_data[port] || last !== held_last[port])) begin
                    fail($sformatf("port %0d: beat changed or withdrawn before it was taken", port));
                end
                if (valid && expect_queue[port].size() == 0) begin
                    fail($sformatf("port %0d: tvalid with nothing expected", port));
                end
                if (underrun_check && ready_mode[port] == READY_EIGHT && ready && !valid &&
                    port_started[port] && expect_queue[port].size() > 0) begin
                    fail($sformatf("port %0d: underrun, tvalid 0 in a ready cycle", port));
                end
            end
            held_valid[port] = valid && !ready;
            held_data[port] = data;
            held_last[port] = last;
            if (checks_on && !quiet && valid && ready) begin
                check_beat(port, data, last);
                port_taken[port]++;
                port_started[port] = 1'b1;
                if (record_frames && last) frame_end[port].push_back(core_cycle + 1);
            end
        end
    end

    task automatic wait_drained(input int limit, input string what);
        int cycles;
        cycles = 0;
        while (pending_beats() > 0 || beam_queue.size() > 0 || source_busy) begin
            @(posedge core_clk);
            cycles++;
            if (cycles > limit) begin
                for (int port = 0; port < 8; port++) begin
                    if (expect_queue[port].size() > 0) begin
                        fail($sformatf("%s: port %0d still waits for %0d beats (block %0d)", what, port,
                                       expect_queue[port].size(), expect_queue[port][0] / BLOCK_OUT_WORDS));
                    end
                end
                fail($sformatf("%s: beam input still holds %0d beats", what, beam_queue.size()));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Saturation flags

    // The saturations of a block on port k are scaled after its last input
    // beat is taken and before port k sends the block's last beat. A read
    // carries CLIP out somewhere between the start of its data phase and its
    // end, so the bench judges each bit from those two bounds.
    typedef struct {
        longint accepted;
        longint sent;
    } clip_span_t;

    bit         clip_flight_saturates [8][$];
    longint     clip_flight_accepted [8][$];
    clip_span_t clip_spans [8][$];
    // Latest cycle at which a read or a reset may have cleared CLIP
    longint     clip_cleared_by = 0;
    // Start of the last read that surely carried CLIP out
    longint     clip_read_from = 0;

    function automatic logic [3:0] clip_slots(input int block, input int port);
        return clip_mem[block][8 * port +: 4];
    endfunction

    function automatic logic [3:0] clip_multiple(input int block, input int port);
        return clip_mem[block][8 * port + 4 +: 4];
    endfunction

    function automatic logic [7:0] clip_ports(input int block);
        logic [7:0] ports;
        for (int port = 0; port < 8; port++) ports[port] = clip_slots(block, port) != 0;
        return ports;
    endfunction

    function automatic void clip_block_accepted(input int block);
        for (int port = 0; port < 8; port++) begin
            clip_flight_saturates[port].push_back(clip_slots(block, port) != 0);
            clip_flight_accepted[port].push_back(core_cycle + 1);
        end
    endfunction

    function automatic void clip_port_sent(input int port);
        clip_span_t span;
        if (clip_flight_saturates[port].size() == 0) begin
            fail($sformatf("bench: port %0d ended a block that the saturation scoreboard does not hold", port));
            return;
        end
        span.accepted = clip_flight_accepted[port].pop_front();
        span.sent = core_cycle + 1;
        if (clip_flight_saturates[port].pop_front()) clip_spans[port].push_back(span);
    endfunction

    function automatic void clip_reset();
        for (int port = 0; port < 8; port++) begin
            clip_flight_saturates[port].delete();
            clip_flight_accepted[port].delete();
            clip_spans[port].delete();
        end
        clip_cleared_by = core_cycle;
        clip_read_from = core_cycle;
    endfunction

    // Bits that a read starting now must return
    function automatic logic [7:0] clip_required(input longint start);
        logic [7:0] bits;
        bits = '0;
        for (int port = 0; port < 8; port++) begin
            foreach (clip_spans[port][index]) begin
                if (clip_spans[port][index].accepted >= clip_cleared_by && clip_spans[port][index].sent <= start) bits[port] = 1'b1;
            end
        end
        return bits;
    endfunction

    // Bits that a read may return: a saturation may still be unreported
    function automatic logic [7:0] clip_allowed();
        logic [7:0] bits;
        bits = '0;
        for (int port = 0; port < 8; port++) begin
            foreach (clip_flight_saturates[port][index]) if (clip_flight_saturates[port][index]) bits[port] = 1'b1;
            foreach (clip_spans[port][index]) if (clip_spans[port][index].sent > clip_read_from) bits[port] = 1'b1;
        end
        return bits;
    endfunction

    function automatic void clip_check(input longint start, input longint finish, input logic [31:0] data, input string what);
        logic [7:0] required;
        logic [7:0] allowed;
        required = clip_required(start);
        allowed = clip_allowed();
        if (data[31:8] !== 0 || $isunknown(data)) fail($sformatf("%s: CLIP read %08h", what, data));
        if ((required & ~data[7:0]) != 0) begin
            fail($sformatf("%s: CLIP read %02h, but ports %02h saturated since the last read", what, data[7:0], required & ~data[7:0]));
        end
        if ((data[7:0] & ~allowed) != 0) begin
            fail($sformatf("%s: CLIP read %02h, but ports %02h had no unreported saturation", what, data[7:0], data[7:0] & ~allowed));
        end

        // Saturations that ended before the read started are reported now or were before
        for (int port = 0; port < 8; port++) begin
            while (clip_spans[port].size() > 0 && clip_spans[port][0].sent <= start) void'(clip_spans[port].pop_front());
        end
        clip_read_from = start;
        clip_cleared_by = finish;
    endfunction

    // A read that a reset ended may or may not have cleared CLIP
    function automatic void clip_abandoned(input longint finish);
        if (finish > clip_cleared_by) clip_cleared_by = finish;
    endfunction

    task automatic clip_read(output logic [7:0] bits, input string what);
        ahb_response_t response;
        ahb_single(make_request(1'b0, ADDR_CLIP, '0), response);
        if (ahb_aborted || response.error) fail($sformatf("%s: CLIP read got ERROR", what));
        clip_check(response.start_cycle, response.end_cycle, response.data, what);
        bits = response.data[7:0];
    endtask

    task automatic clip_expect(input logic [7:0] expected, input string what);
        logic [7:0] bits;
        clip_read(bits, what);
        if (bits !== expected) fail($sformatf("%s: CLIP read %02h, expected %02h", what, bits, expected));
    endtask

    // Wait until RUNNING has risen and fallen again, so that every block taken in is scaled
    task automatic wait_scaled(input string what);
        logic [31:0] data;
        longint start;
        start = core_cycle;
        do begin
            read_status(data);
            if (core_cycle - start > 300) fail($sformatf("%s: block not running 300 cycles after its last beat", what));
        end while (!data[2]);
        do begin
            read_status(data);
            if (core_cycle - start > 2000) fail($sformatf("%s: RUNNING stayed 1", what));
        end while (data[2]);
    endtask

    // ------------------------------------------------------------------
    // Resets

    // Hold core_rst_n low for the given number of core edges (and at least
    // the fabric minimum), from and to a random point inside a core cycle
    task automatic core_reset(input int edges, input bit flush);
        longint fabric_start;
        wait_ps(int'(core_period_ns * (50.0 + 0.9 * $urandom_range(1000))));
        core_rst_n = 1'b0;
        // The source is reset with the engine here: it drops its beats
        if (flush) source_flush = 1'b1;
        fabric_start = fabric_cycle;
        repeat (edges) @(posedge core_clk);
        while (fabric_cycle - fabric_start < CORE_RESET_FABRIC_CYCLES) @(posedge core_clk);
        wait_ps(int'(core_period_ns * (50.0 + 0.9 * $urandom_range(1000))));
        core_rst_n = 1'b1;
        forget_core_state();
    endtask

    // Follow what a core reset clears
    function automatic void forget_core_state();
        active_page = 0;
        for (int feed = 0; feed < 128; feed++) begin
            bank_shift[0][feed] = 4'd0;
            bank_shift[1][feed] = 4'd0;
            peak_expected[feed] = 0;
        end
    endfunction

    // Fabric edges after core_rst_n rises, as the register interface counts them
    task automatic wait_core_release_seen();
        longint start;
        start = fabric_cycle;
        while (fabric_cycle - start < 5) @(posedge fabric_clk);
    endtask

    // Hold fabric_rst_n low through the given number of rising edges. It
    // changes just after a falling edge, so the master sees it first there.
    task automatic fabric_reset(input int edges);
        @(negedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b0;
        repeat (edges) @(posedge fabric_clk);
        @(negedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Shared checks

    task automatic check_peaks(input string what);
        logic [31:0] data;
        for (int feed = 0; feed < 128; feed++) begin
            reg_read(ADDR_PEAK + 16'(4 * feed), data);
            if (data !== 32'(peak_expected[feed])) begin
                fail($sformatf("%s: PEAK[%0d] read %0d, expected %0d", what, feed, data, peak_expected[feed]));
            end
            peak_expected[feed] = 0;
        end
        for (int feed = 0; feed < 128; feed++) begin
            reg_expect(ADDR_PEAK + 16'(4 * feed), 32'd0, "PEAK after its read");
        end
    endtask

    task automatic check_status(input bit busy, input bit running, input string what);
        logic [31:0] data;
        reg_read(ADDR_STATUS, data);
        if (data !== {29'd0, running, busy, 1'(active_page)}) begin
            fail($sformatf("%s: STATUS read %08h, expected page %0d busy %0d running %0d",
                           what, data, active_page, busy, running));
        end
    endtask

    task automatic read_status(output logic [31:0] data);
        reg_read(ADDR_STATUS, data);
        if (data[31:3] !== 0 || data[0] !== 1'(active_page)) begin
            fail($sformatf("STATUS read %08h with ACTIVE_PAGE expected %0d", data, active_page));
        end
    endtask

    task automatic wait_shadow_free(input int limit, output longint free_cycle);
        logic [31:0] data;
        longint start;
        start = core_cycle;
        forever begin
            read_status(data);
            if (!data[1]) break;
            if (core_cycle - start > limit) fail("SHADOW_BUSY stayed 1");
        end
        free_cycle = core_cycle;
    endtask

    task automatic finish_run();
        logic [7:0] bits;
        wait_drained(4000, "end of run");
        wait_core(300);
        if (pending_beats() != 0) fail("beats expected at the end of the run");
        clip_read(bits, "CLIP at the end of the run");
        note($sformatf("CLIP at the end reads %02h", bits));
        clip_expect(8'h00, "CLIP read again at the end of the run");
        note($sformatf("%0d beats checked", port_taken[0] + port_taken[1] + port_taken[2] + port_taken[3] +
                                             port_taken[4] + port_taken[5] + port_taken[6] + port_taken[7]));
        finished = 1'b1;
        $display("BENCH PASS");
        $finish;
    endtask

    function automatic int case_set(input int local_index);
        return case_first_set + local_index;
    endfunction

    function automatic int case_block(input int local_index);
        return case_first_block + local_index;
    endfunction

    task automatic use_case(input int number);
        case_first_set = case_mem[4 * number];
        case_first_block = case_mem[4 * number + 2];
        case_block_count = case_mem[4 * number + 3];
    endtask

    // ------------------------------------------------------------------
    // workload: back-to-back blocks, framers at exactly one beat in eight

    // Keep the beam queue one block ahead while the workload streams
    bit workload_streaming = 1'b0;
    int workload_next_block = 0;

    always @(posedge core_clk) begin : workload_feeder
        if (workload_streaming && beam_queue.size() < block_beats) begin
            enqueue_block(case_block(workload_next_block % case_block_count), 0, 0);
            workload_next_block++;
        end
    end

    task automatic run_workload();
        longint window_start;
        longint window_end;
        longint worst;
        int     window_first;
        int     frames;
        use_case(CASE_RANDOM);
        make_active(case_set(0));
        set_all_ready(READY_EIGHT);
        underrun_check = 1'b1;
        record_frames = 1'b1;

        // Stream the case's blocks in turn until told to stop
        note("streaming blocks back to back, every port ready one cycle in eight");
        workload_streaming = 1'b1;

        wait_accepted(beats_accepted + 5 * block_beats, 3000, "workload");
        check_status(1'b0, 1'b1, "workload STATUS while running");

        // Rewrite the set into the other page while the blocks stream, then swap to it
        // In service a weight update is written at the register rate beside full beam traffic.
        // It also keeps the first load, with the array idle, to under half of the run that
        // gives the power activity.
        note("writing the set to the shadow page while the blocks stream");
        load_shadow(case_set(0));
        swap();
        wait_accepted(beats_accepted + 2 * block_beats, 3000, "workload after the swap");
        workload_streaming = 1'b0;
        note($sformatf("%0d blocks sent", workload_next_block));
        wait_drained(8000, "workload");
        underrun_check = 1'b0;

        // Mean frame period after the first two blocks, worst port
        window_first = 16;
        worst = 0;
        for (int port = 0; port < 8; port++) begin
            frames = frame_end[port].size() - 1 - window_first;
            if (frames < 32) fail($sformatf("port %0d: only %0d frames recorded", port, frame_end[port].size()));
            window_start = frame_end[port][window_first];
            window_end = frame_end[port][frame_end[port].size() - 1];
            if ((window_end - window_start + frames - 1) / frames > worst) begin
                worst = (window_end - window_start + frames - 1) / frames;
            end
        end
        $display("FIGURE frame_cycles %0d", worst);
        $display("FIGURE workload_from_ns %0d", longint'(frame_end[0][window_first] * core_period_ns));
        $display("FIGURE workload_to_ns %0d", longint'(frame_end[0][frame_end[0].size() - 1] * core_period_ns));
        if (worst > FRAME_CYCLES_LIMIT) fail($sformatf("frame_cycles %0d is over %0d", worst, FRAME_CYCLES_LIMIT));
        wait_core(50);
        check_status(1'b0, 1'b0, "workload STATUS when idle");
        note("PEAK of every feed, then read again after the clear");
        check_peaks("workload");
    endtask

    // ------------------------------------------------------------------
    // ones: every feed gives I = B, Q = 0

    task automatic run_ones();
        logic [47:0] wanted;
        longint      start;
        use_case(CASE_ONES);
        wanted = {12'd0, 12'(beams), 12'd0, 12'(beams)};
        for (int index = 0; index < 2 * BLOCK_OUT_WORDS; index++) begin
            if (expect_mem[case_block(0) * BLOCK_OUT_WORDS + index] !== wanted) fail("cases: ones case is not I = B");
        end
        make_active(case_set(0));
        set_all_ready(READY_ALWAYS);
        latency_check = 1'b1;
        note("one block from idle, first beats within 600 cycles");
        enqueue_block(case_block(0), 0, 0);
        wait_drained(3000, "ones");
        note("second block with random input gaps");
        enqueue_block(case_block(1), 30, 0);
        wait_drained(3000, "ones");
        latency_check = 1'b0;

        // Only the page that the array reads is taken, so beam_tready stays 1
        note("a block sent while the array reads the one before");
        start = beats_accepted;
        enqueue_block(case_block(0), 0, 0);
        wait_accepted(start + block_beats, 2000, "ones");
        wait_core(100);
        enqueue_block(case_block(1), 0, 0);
        wait_drained(4000, "ones");
        check_peaks("ones");
    endtask

    // ------------------------------------------------------------------
    // swap: back-to-back blocks on alternate pages, then swaps in the tail

    task automatic run_swap();
        logic [31:0] data;
        longint      free_cycle;
        longint      last_beat;
        longint      tail;
        int          delay;
        use_case(CASE_SWAP);
        set_all_ready(READY_ALWAYS);
        make_active(case_set(0));
        load_shadow(case_set(1));

        note("back-to-back blocks, SWAP between each pair");
        enqueue_block(case_block(0), 0, 0);
        enqueue_beats(case_block(1), 0, block_beats - 2, 0, 0, 1'b1);
        wait_accepted(block_beats, 2000, "swap");
        wait_core(150);
        swap();
        read_status(data);
        if (!data[1]) fail("block 0 had not started 150 cycles after its last beat (SHADOW_BUSY 0)");
        enqueue_beats(case_block(1), block_beats - 1, block_beats - 1, 0, 0, 1'b1);
        for (int block = 2; block < 4; block++) begin
            enqueue_beats(case_block(block), 0, block_beats - 2, 0, 0, 1'b1);
            wait_shadow_free(900, free_cycle);
            swap();
            read_status(data);
            if (!data[1]) fail($sformatf("block %0d not running after the one before it finished", block - 1));
            enqueue_beats(case_block(block), block_beats - 1, block_beats - 1, 0, 0, 1'b1);
        end
        wait_drained(4000, "swap back to back");

        note("SWAP in the tail of the last block, input stopped");
        make_active(case_set(0));
        tail = 0;
        for (int block = 4; block < case_block_count; block++) begin
            longint start;
            start = beats_accepted;
            enqueue_block(case_block(block), 0, 0);
            wait_accepted(start + block_beats, 2000, "swap tail");
            last_beat = core_cycle;
            if (block == 4) begin
                delay = 150;
            end else begin
                delay = int'(tail) - (block == 5 ? 60 : 4 * (10 - block));
            end
            wait_core(delay);
            swap();
            wait_shadow_free(900, free_cycle);
            if (block == 4) tail = free_cycle - last_beat - 30;
            wait_drained(3000, "swap tail");
        end
        note($sformatf("tail swaps up to %0d cycles after the last beat", tail));
    endtask

    // ------------------------------------------------------------------
    // hold: writes to the page that is still in use wait for it

    longint timed_start = 0;

    task automatic timed_write(input logic [15:0] address, input logic [31:0] data, output longint cycles);
        ahb_response_t response;
        ahb_single(make_request(1'b1, address, data), response);
        if (response.error) fail($sformatf("write to %04h got ERROR", address));
        cycles = response.end_cycle - response.start_cycle;
        timed_start = response.start_cycle;
    endtask

    task automatic timed_read(input logic [15:0] address, output logic [31:0] data, output longint cycles);
        ahb_response_t response;
        ahb_single(make_request(1'b0, address, '0), response);
        if (response.error) fail($sformatf("read of %04h got ERROR", address));
        data = response.data;
        cycles = response.end_cycle - response.start_cycle;
    endtask

    // Write what turns the shadow into the given set, first write timed
    task automatic write_difference(input int set, input bit shifts_first, output longint first_wait,
                                    output longint first_start);
        int shadow;
        longint cycles;
        bit first;
        shadow = 1 - active_page;
        first = 1'b1;
        first_wait = 0;
        first_start = 0;
        for (int pass = 0; pass < 2; pass++) begin
            for (int feed = 0; feed < 128; feed++) begin
                if ((pass == 0) == shifts_first) begin
                    if (bank_shift[shadow][feed] !== shift_mem[set * 128 + feed]) begin
                        timed_write(ADDR_SHIFT + 16'(4 * feed), {28'd0, shift_mem[set * 128 + feed]}, cycles);
                        if (first) first_start = timed_start;
                        if (first) first_wait = cycles;
                        first = 1'b0;
                    end
                end else begin
                    for (int beam = 0; beam < beams; beam++) begin
                        if (!mask_mem[set][beam]) continue;
                        if (page_weight[shadow][feed * 32 + beam] !== weight_mem[set * SET_WORDS + feed * 32 + beam]) begin
                            timed_write(weight_address(feed, beam), {16'd0, weight_mem[set * SET_WORDS + feed * 32 + beam]}, cycles);
                            if (first) first_start = timed_start;
                            if (first) first_wait = cycles;
                            first = 1'b0;
                        end
                    end
                end
            end
        end
    endtask

    task automatic run_hold();
        logic [31:0] data;
        longint      cycles;
        longint      swap_done;
        longint      busy_length;
        longint      first_wait;
        longint      first_start;
        int          delay;
        int          rounds;
        int          hold_offsets [6];
        use_case(CASE_HOLD);
        hold_offsets = '{0, 0, 40, 24, 14, 6};
        set_all_ready(READY_ALWAYS);
        make_active(case_set(0));
        load_shadow(case_set(1));
        rounds = case_block_count - 3;
        busy_length = 0;

        for (int round = 0; round < rounds; round++) begin
            longint start;
            start = beats_accepted;
            enqueue_block(case_block(round), 0, 0);
            wait_accepted(start + block_beats, 2000, "hold");
            wait_core(150);
            swap();
            swap_done = core_cycle;

            if (round == 0) begin
                note("held WEIGHT read and unheld SHIFT and PEAK reads after SWAP");
                check_status(1'b1, 1'b1, "hold STATUS after SWAP");
                timed_read(ADDR_SHIFT + 16'(4 * 127), data, cycles);
                if (data !== {28'd0, shift_mem[case_set(0) * 128 + 127]}) fail("SHIFT read after SWAP is not the old bank");
                if (cycles > UNHELD_LIMIT_CYCLES) fail($sformatf("SHIFT read held %0d cycles", cycles));
                timed_read(ADDR_PEAK + 16'(4 * 3), data, cycles);
                if (cycles > UNHELD_LIMIT_CYCLES) fail($sformatf("PEAK read held %0d cycles", cycles));
                peak_expected[3] = 0;
                timed_read(weight_address(127, beams - 1), data, cycles);
                if (data !== {16'd0, weight_mem[case_set(0) * SET_WORDS + 127 * 32 + beams - 1]}) begin
                    fail("held WEIGHT read did not return the old page");
                end
                busy_length = core_cycle - swap_done;
                note($sformatf("WEIGHT read held until %0d cycles after SWAP", busy_length));
                if (cycles > HOLD_LIMIT_CYCLES) fail($sformatf("WEIGHT read held %0d cycles", cycles));
                if (busy_length < 200) fail("WEIGHT read after SWAP was not held while the old page was in use");
            end else begin
                // Round 1 writes at once, the later rounds ever closer to the end of the old block
                delay = round == 1 ? 0 : int'(busy_length) - 16 - hold_offsets[round];
                if (delay < 0) delay = 0;
                wait_core(delay);
            end

            write_difference(case_set(round + 2), round % 2 == 0, first_wait, first_start);
            note($sformatf("round %0d: first write %0d cycles after SWAP, done after %0d cycles",
                           round, first_start - swap_done, first_wait));
            if (first_wait > HOLD_LIMIT_CYCLES) fail($sformatf("write held %0d cycles", first_wait));
        end

        note("last blocks, with a double SWAP in flight");
        for (int round = rounds; round < rounds + 2; round++) begin
            longint start;
            wait_drained(4000, "hold");
            start = beats_accepted;
            enqueue_block(case_block(round), 0, 0);
            wait_accepted(start + block_beats, 2000, "hold");
            wait_core(150);
            timed_write(ADDR_CONTROL, 32'd1, cycles);
            if (cycles > UNHELD_LIMIT_CYCLES) fail($sformatf("SWAP held %0d cycles", cycles));
            if (round == rounds + 1) begin
                // The second SWAP meets a busy shadow and still completes at once
                timed_write(ADDR_CONTROL, 32'd1, cycles);
                if (cycles > UNHELD_LIMIT_CYCLES) fail($sformatf("second SWAP held %0d cycles", cycles));
                check_status(1'b0, 1'b1, "STATUS after two SWAPs");
                timed_write(weight_address(5, 0), {16'd0, page_weight[1 - active_page][5 * 32]}, cycles);
                if (cycles > UNHELD_LIMIT_CYCLES) fail($sformatf("write to a free shadow held %0d cycles", cycles));
            end
        end
        enqueue_block(case_block(rounds + 2), 0, 0);
        wait_drained(4000, "hold");
    endtask

    // ------------------------------------------------------------------
    // gaps: paced blocks, random gaps and the end of a stream

    task automatic run_gaps();
        longint next_start;
        int     spacing [7];
        use_case(CASE_SMALL);
        make_active(case_set(0));
        set_all_ready(READY_ALWAYS);

        note("blocks paced so that the array waits 0 to 7 cycles for input");
        spacing = '{512, 513, 514, 513, 519, 511, 513};
        latency_check = 1'b1;
        enqueue_block(case_block(0), 0, 0);
        latency_check = 1'b0;
        @(posedge core_clk);
        next_start = core_cycle;
        for (int block = 1; block < 7; block++) begin
            next_start += spacing[block];
            while (core_cycle < next_start) @(posedge core_clk);
            enqueue_block(case_block(block), 0, 0);
        end
        wait_drained(4000, "gaps paced");

        note("random input gaps, one idle cycle at each block boundary, random framers");
        set_all_ready(READY_RANDOM);
        for (int port = 0; port < 8; port++) ready_percent[port] = 45 + 6 * port;
        for (int block = 7; block < 11; block++) enqueue_block(case_block(block), 25, 1);
        wait_drained(8000, "gaps random");

        note("one block from idle after the end of the stream");
        set_all_ready(READY_ALWAYS);
        latency_check = 1'b1;
        enqueue_block(case_block(11), 0, 0);
        wait_drained(3000, "gaps last");
        latency_check = 1'b0;
    endtask

    // ------------------------------------------------------------------
    // stall: one port held back for long

    task automatic check_catch_up(input int port, input string what);
        int taken_before;
        taken_before = port_taken[port];
        set_ready(port, READY_ALWAYS, 0, 0);
        wait_core(64);
        if (port_taken[port] - taken_before < 15) begin
            fail($sformatf("%s: port %0d took %0d beats in 64 cycles after release", what, port, port_taken[port] - taken_before));
        end
    endtask

    task automatic run_stall();
        longint start;
        use_case(CASE_SMALL);
        make_active(case_set(0));
        set_all_ready(READY_ALWAYS);

        note("port 3 stalled from the start while blocks stream in");
        set_ready(3, READY_STALL, 0, 0);
        for (int block = 0; block < 8; block++) enqueue_block(case_block(block), 0, 0);
        wait_core(3000);
        if (port_taken[3] != 0) fail("stalled port took beats");
        for (int port = 0; port < 8; port++) begin
            if (port != 3 && port_taken[port] < 64) fail($sformatf("port %0d took %0d beats while port 3 stalled", port, port_taken[port]));
        end
        if (core_cycle - last_accept_cycle < 1000) fail("beam input not held back while port 3 stalled");
        if (beam_queue.size() == 0) fail("beam input took every block while port 3 stalled");
        note($sformatf("input held back after %0d beats, other ports at %0d beats", beats_accepted, port_taken[0]));
        check_catch_up(3, "stall");
        wait_drained(8000, "stall");

        note("port 6 stalled in mid-stream, other ports random");
        set_all_ready(READY_RANDOM);
        for (int port = 0; port < 8; port++) ready_percent[port] = 60;
        start = port_taken[6];
        for (int block = 8; block < 12; block++) enqueue_block(case_block(block), 10, 0);
        while (port_taken[6] < start + 21) @(posedge core_clk);
        set_ready(6, READY_STALL, 0, 0);
        wait_core(1500);
        check_catch_up(6, "stall");
        wait_drained(8000, "stall");
        run_clip_lead();
        run_clip_count();
    endtask

    // CLIP is set at scaling, so it leads a held port by any time (design review R18)
    task automatic run_clip_lead();
        logic [7:0] bits;
        int         taken;
        use_case(CASE_CLIP);
        clip_read(bits, "CLIP after the stalled streams");
        make_active(case_set(0));
        set_all_ready(READY_ALWAYS);
        if (clip_ports(case_block(CLIP_HELD_BLOCK)) !== 8'h48) fail("cases: held-port block does not saturate ports 3 and 6");

        note($sformatf("CLIP read while port %0d holds back the saturated beats, and after they leave", CLIP_HELD_PORT));
        set_ready(CLIP_HELD_PORT, READY_STALL, 0, 0);
        taken = port_taken[CLIP_HELD_PORT];
        enqueue_block(case_block(CLIP_HELD_BLOCK), 0, 0);
        wait_source_empty(500, "clip lead");
        wait_scaled("clip lead");
        clip_expect(8'h48, "CLIP with the held port's beats not sent");
        if (port_taken[CLIP_HELD_PORT] != taken) fail("held port sent beats");
        clip_expect(8'h00, "CLIP read again before the held port sends");
        check_catch_up(CLIP_HELD_PORT, "clip lead");
        wait_drained(3000, "clip lead");
        clip_expect(8'h00, "CLIP after the held port sent the saturated beats");
    endtask

    // Back-to-back reads while ports saturate once a slot. Saturations of one
    // port in two slots are at least 56 cycles apart, more than a read takes,
    // so each slot's saturation shows in exactly one read.
    task automatic run_clip_count();
        logic [7:0] bits;
        int         blocks [4];
        int         reads [8];
        int         least [8];
        int         most [8];
        int         total;
        longint     start;
        use_case(CASE_CLIP);
        make_active(case_set(0));
        set_all_ready(READY_ALWAYS);
        blocks = '{CLIP_ALL_BLOCK, CLIP_QUIET_BLOCK, CLIP_ALL_BLOCK + 1, CLIP_SOME_BLOCK};
        for (int port = 0; port < 8; port++) begin
            reads[port] = 0;
            least[port] = 0;
            most[port] = 0;
        end
        foreach (blocks[index]) begin
            for (int port = 0; port < 8; port++) begin
                least[port] += clip_slots(case_block(blocks[index]), port);
                most[port] += clip_slots(case_block(blocks[index]), port) + clip_multiple(case_block(blocks[index]), port);
            end
        end

        note("CLIP read back to back while four blocks saturate each port once a slot");
        foreach (blocks[index]) enqueue_block(case_block(blocks[index]), 0, 0);
        total = 0;
        start = core_cycle;
        while (pending_beats() > 0 || beam_queue.size() > 0 || source_busy) begin
            clip_read(bits, "CLIP back to back");
            for (int port = 0; port < 8; port++) reads[port] += bits[port];
            total++;
            if (core_cycle - start > 8000) fail("clip count: blocks never drained");
        end
        clip_read(bits, "CLIP after the last beat");
        for (int port = 0; port < 8; port++) begin
            reads[port] += bits[port];
            if (reads[port] < least[port] || reads[port] > most[port]) begin
                fail($sformatf("port %0d: %0d CLIP reads reported a saturation, expected %0d to %0d", port, reads[port], least[port], most[port]));
            end
        end
        note($sformatf("%0d reads, port 0 reported by %0d of them", total + 1, reads[0]));
    endtask

    // ------------------------------------------------------------------
    // framing: misplaced and missing tlast, core reset in mid-block

    task automatic run_framing();
        longint start;
        int     early;
        use_case(CASE_SMALL);
        make_active(case_set(0));
        set_all_ready(READY_ALWAYS);

        note("early and missing tlast between good blocks");
        early = $urandom_range(block_beats - 3, 1);
        enqueue_block(case_block(0), 0, 0);
        enqueue_junk(early + 1, early);
        enqueue_block(case_block(1), 0, 0);
        enqueue_junk(1, 0);
        enqueue_junk(block_beats - 1, block_beats - 2);
        enqueue_block(case_block(2), 0, 0);
        enqueue_junk(block_beats + 3, block_beats + 2);
        enqueue_block(case_block(3), 0, 0);
        enqueue_junk(block_beats + 1, block_beats);
        enqueue_junk(3 * block_beats + 5, 3 * block_beats + 4);
        enqueue_block(case_block(4), 0, 0);
        wait_drained(6000, "framing");
        reg_expect(ADDR_FRAMING, 32'd6, "FRAMING_ERRORS after six dropped blocks");

        note("FRAMING_ERRORS clears on any write");
        reg_write(ADDR_FRAMING, 32'h0001_2345);
        reg_expect(ADDR_FRAMING, 32'd0, "FRAMING_ERRORS after a write");
        enqueue_junk(4, 3);
        enqueue_junk(2, 1);
        wait_source_empty(200, "framing");
        wait_core(20);
        reg_expect(ADDR_FRAMING, 32'd2, "FRAMING_ERRORS after two more");
        reg_write(ADDR_FRAMING, 32'd0);
        reg_expect(ADDR_FRAMING, 32'd0, "FRAMING_ERRORS after writing 0");

        // Either order of the write and the drop is allowed, so the count is 0 or 1
        note("FRAMING_ERRORS write meeting a dropped block");
        for (int delay = 0; delay < 18; delay += 3) begin
            logic [31:0] count;
            fork
                reg_write(ADDR_FRAMING, 32'd0);
                begin
                    wait_core(delay);
                    enqueue_junk(2, 1);
                end
            join
            wait_source_empty(200, "framing");
            wait_core(20);
            reg_read(ADDR_FRAMING, count);
            if (count > 1) fail($sformatf("FRAMING_ERRORS reads %0d after a write met one dropped block", count));
            reg_write(ADDR_FRAMING, 32'd0);
        end

        // One-beat blocks with tlast carry the count through bit 10
        note("FRAMING_ERRORS after 1500 dropped blocks");
        for (int index = 0; index < 1500; index++) enqueue_junk(1, 0);
        wait_source_empty(2000, "framing");
        wait_core(20);
        reg_expect(ADDR_FRAMING, 32'd1500, "FRAMING_ERRORS after 1500 dropped blocks");
        reg_write(ADDR_FRAMING, 32'd0);

        note("core reset after beat 37 with the source running on");
        start = beats_accepted;
        enqueue_beats(case_block(5), 0, block_beats - 1, 0, 0, 1'b0);
        wait_accepted(start + 38, 500, "framing");
        core_reset(CORE_RESET_CYCLES, 1'b0);
        wait_core_release_seen();
        wait_source_empty(500, "framing realign");
        wait_core(20);
        reg_expect(ADDR_FRAMING, 32'd1, "FRAMING_ERRORS after realignment");
        make_active(case_set(0));
        enqueue_block(case_block(6), 0, 0);
        enqueue_block(case_block(7), 0, 0);
        wait_drained(4000, "framing after reset");
        reg_expect(ADDR_FRAMING, 32'd1, "FRAMING_ERRORS at the end");
    endtask

    // ------------------------------------------------------------------
    // regs: register map and AHB behaviour

    task automatic run_regs();
        logic [31:0]   data;
        ahb_request_t  request;
        ahb_response_t response;
        int            feed;
        int            beam;
        int            shadow;
        logic [15:0]   unmapped [24];
        logic [3:0]    shift_value [16];
        int            shift_feed [16];
        int            used [4];
        use_case(CASE_SMALL);
        used = '{0, beams - 1, 0, beams - 1};

        note("ID, CONFIG and reset values");
        ahb_single(make_request(1'b0, ADDR_ID, '0), response);
        if (response.error || response.data !== ID_VALUE || response.waits != 0) fail("ID read");
        ahb_single(make_request(1'b0, ADDR_CONFIG, '0), response);
        if (response.error || response.waits != 0) fail("CONFIG read");
        check_status(1'b0, 1'b0, "STATUS after reset");
        reg_expect(ADDR_FRAMING, 32'd0, "FRAMING_ERRORS after reset");
        clip_expect(8'h00, "CLIP after reset");
        for (int index = 0; index < 6; index++) begin
            feed = $urandom_range(127);
            reg_expect(ADDR_SHIFT + 16'(4 * feed), 32'd0, "SHIFT after reset");
            reg_expect(ADDR_PEAK + 16'(4 * feed), 32'd0, "PEAK after reset");
        end

        note("SHIFT in both banks");
        for (int index = 0; index < 16; index++) begin
            shift_feed[index] = index * 8 + $urandom_range(7);
            shift_value[index] = 4'($urandom_range(15, 1));
            reg_write(ADDR_SHIFT + 16'(4 * shift_feed[index]), {28'($urandom()), shift_value[index]});
        end
        for (int index = 0; index < 16; index++) begin
            reg_expect(ADDR_SHIFT + 16'(4 * shift_feed[index]), {28'd0, shift_value[index]}, "SHIFT read back");
        end
        swap();
        for (int index = 0; index < 16; index++) begin
            reg_expect(ADDR_SHIFT + 16'(4 * shift_feed[index]), 32'd0, "SHIFT of the other bank");
        end
        swap();
        for (int index = 0; index < 16; index++) begin
            reg_expect(ADDR_SHIFT + 16'(4 * shift_feed[index]), {28'd0, shift_value[index]}, "SHIFT after two SWAPs");
        end

        note("wait states of core-domain accesses");
        for (int index = 0; index < 45; index++) begin
            case (index % 9)
                0: request = make_request(1'b0, ADDR_STATUS, '0);
                1: request = make_request(1'b0, ADDR_FRAMING, '0);
                2: request = make_request(1'b0, ADDR_SHIFT + 16'(4 * $urandom_range(127)), '0);
                3: request = make_request(1'b0, ADDR_PEAK + 16'(4 * $urandom_range(127)), '0);
                4: request = make_request(1'b1, weight_address($urandom_range(127), $urandom_range(beams - 1)), $urandom());
                5: request = make_request(1'b0, weight_address(request.address[13:7], request.address[6:2]), '0);
                6: request = make_request(1'b1, ADDR_FRAMING, 32'd0);
                7: request = make_request(1'b0, ADDR_CLIP, '0);
                default: request = make_request(1'b1, ADDR_CONTROL, 32'd0);
            endcase
            ahb_single(request, response);
            if (response.error) fail($sformatf("access to %04h got ERROR", request.address));
            if (request.address == ADDR_CLIP) clip_check(response.start_cycle, response.end_cycle, response.data, "CLIP wait states");
            if (response.waits < CORE_ACCESS_MIN_WAITS || response.waits > CORE_ACCESS_MAX_WAITS) begin
                fail($sformatf("access to %04h took %0d wait states", request.address, response.waits));
            end
        end

        note("WEIGHT set written and read at random addresses");
        load_shadow(case_set(0));
        write_feed(3);
        write_feed(7);
        write_feed(127);
        shadow = 1 - active_page;
        check_feed(127, "WEIGHT of the last feed");
        for (int index = 0; index < 48; index++) begin
            feed = $urandom_range(127);
            beam = used[index % 4];
            reg_expect(weight_address(feed, beam), {16'd0, page_weight[shadow][feed * 32 + beam]}, "WEIGHT read back");
        end
        reg_write(weight_address(3, 4), {16'hA5C3, page_weight[shadow][3 * 32 + 4]});
        reg_expect(weight_address(3, 4), {16'd0, page_weight[shadow][3 * 32 + 4]}, "WEIGHT upper bits");

        // Feeds 3 and 7 are read back in full afterwards to show any stray write
        note("ERROR cases");
        for (int size = 0; size < 8; size++) begin
            if (size == 2) continue;
            expect_error(1'b0, ADDR_ID, '0, 3'(size), "size");
            expect_error(1'b1, ADDR_CONTROL, 32'd1, 3'(size), "size");
            expect_error(1'b1, ADDR_FRAMING, 32'd1, 3'(size), "size");
            expect_error(1'b0, ADDR_CLIP, '0, 3'(size), "size");
            expect_error(1'b1, ADDR_SHIFT + 16'd20, 32'd7, 3'(size), "size");
            expect_error(1'b0, ADDR_SHIFT + 16'd20, '0, 3'(size), "size");
            expect_error(1'b1, weight_address(3, 1), 32'h0000_1234, 3'(size), "size");
            expect_error(1'b0, weight_address(3, 1), '0, 3'(size), "size");
        end
        for (int offset = 1; offset < 4; offset++) begin
            expect_error(1'b0, ADDR_ID + 16'(offset), '0, 3'd2, "alignment");
            expect_error(1'b1, ADDR_CONTROL + 16'(offset), 32'd1, 3'd2, "alignment");
            expect_error(1'b1, ADDR_SHIFT + 16'd20 + 16'(offset), 32'd9, 3'd2, "alignment");
            expect_error(1'b1, ADDR_FRAMING + 16'(offset), 32'd1, 3'd2, "alignment");
            expect_error(1'b0, ADDR_CLIP + 16'(offset), '0, 3'd2, "alignment");
            expect_error(1'b0, weight_address(7, 2) + 16'(offset), '0, 3'd2, "alignment");
            expect_error(1'b1, weight_address(7, 2) + 16'(offset), 32'h0000_4321, 3'd2, "alignment");
        end
        unmapped = '{16'h0008, 16'h000C, 16'h0024, 16'h0020, 16'h0030, 16'h0100, 16'h0200, 16'h03FC,
                     16'h0600, 16'h07FC, 16'h0A00, 16'h0C00, 16'h0FFC, 16'h1010, 16'h2014, 16'h4018,
                     16'h4400, 16'h7FFC, 16'hC000, 16'hC400, 16'hE010, 16'hFFFC, 16'h0C10, 16'h0610};
        foreach (unmapped[index]) begin
            expect_error(1'b0, unmapped[index], '0, 3'd2, "unmapped");
            expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, 3'd2, "unmapped");
        end
        if (beams < 32) begin
            for (int index = 0; index < 8; index++) begin
                feed = index % 2 == 0 ? 3 : 7;
                beam = index == 0 ? beams : $urandom_range(31, beams);
                expect_error(1'b0, weight_address(feed, beam), '0, 3'd2, "WEIGHT beam >= B");
                expect_error(1'b1, weight_address(feed, beam), 32'($urandom()), 3'd2, "WEIGHT beam >= B");
            end
        end else begin
            note("B = 32, so no WEIGHT address has beam >= B");
        end
        expect_error(1'b1, ADDR_ID, 32'hFFFF_FFFF, 3'd2, "read-only");
        expect_error(1'b1, ADDR_CONFIG, 32'hFFFF_FFFF, 3'd2, "read-only");
        expect_error(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 3'd2, "read-only");
        expect_error(1'b1, ADDR_PEAK + 16'd8, 32'hFFFF_FFFF, 3'd2, "read-only");
        expect_error(1'b1, ADDR_CLIP, 32'hFFFF_FFFF, 3'd2, "read-only");
        expect_error(1'b0, ADDR_CONTROL, '0, 3'd2, "write-only");
        check_status(1'b0, 1'b0, "STATUS after the ERROR cases");
        reg_expect(ADDR_SHIFT + 16'd20, {28'd0, bank_shift[shadow][5]}, "SHIFT[5] after the ERROR cases");
        reg_expect(ADDR_FRAMING, 32'd0, "FRAMING_ERRORS after the ERROR cases");
        reg_expect(ADDR_ID, ID_VALUE, "ID");
        reg_expect(ADDR_CONFIG, {8'd0, 8'd128, 4'd0, 4'(beams / 4), 2'd0, 6'(beams)}, "CONFIG");
        check_feed(3, "WEIGHT after the ERROR cases");
        check_feed(7, "WEIGHT after the ERROR cases");

        note("back-to-back transfers, SEQ, IDLE and BUSY, another slave");
        feed = $urandom_range(126);
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b1, ADDR_SHIFT + 16'(4 * feed), 32'd11));
        ahb_requests.push_back(make_request(1'b0, ADDR_SHIFT + 16'(4 * feed), '0));
        request = make_request(1'b1, ADDR_SHIFT + 16'(4 * (feed + 1)), 32'd13);
        request.trans = TRANS_SEQ;
        ahb_requests.push_back(request);
        ahb_requests.push_back(make_request(1'b0, ADDR_ID, '0));
        ahb_requests.push_back(make_request(1'b0, ADDR_CONFIG, '0));
        request = make_request(1'b0, ADDR_SHIFT + 16'(4 * (feed + 1)), '0);
        request.trans = TRANS_SEQ;
        ahb_requests.push_back(request);
        ahb_run(1'b0);
        foreach (ahb_responses[index]) if (ahb_responses[index].error) fail("back-to-back transfer got ERROR");
        track_write(ADDR_SHIFT + 16'(4 * feed), 32'd11);
        track_write(ADDR_SHIFT + 16'(4 * (feed + 1)), 32'd13);
        if (ahb_responses[1].data !== 32'd11) fail("read right after a write missed it");
        if (ahb_responses[3].data !== ID_VALUE || ahb_responses[3].waits != 0) fail("back-to-back ID read");
        if (ahb_responses[4].waits != 0) fail("back-to-back CONFIG read waited");
        if (ahb_responses[5].data !== 32'd13) fail("SEQ read");

        ahb_requests.delete();
        for (int busy = 0; busy < 2; busy++) begin
            request = make_request(1'b1, ADDR_CONTROL, 32'd1);
            request.trans = busy ? TRANS_BUSY : TRANS_IDLE;
            ahb_requests.push_back(request);
            request = make_request(1'b1, weight_address(3, 5), 32'h0000_DEAD);
            request.trans = busy ? TRANS_BUSY : TRANS_IDLE;
            ahb_requests.push_back(request);
        end
        request = make_request(1'b1, ADDR_CONTROL, 32'd1);
        request.select = 1'b0;
        request.other_waits = 3;
        ahb_requests.push_back(request);
        ahb_requests.push_back(make_request(1'b0, ADDR_ID, '0));
        request = make_request(1'b1, weight_address(3, 5), 32'h0000_BEEF);
        request.select = 1'b0;
        request.other_waits = 2;
        ahb_requests.push_back(request);
        ahb_requests.push_back(make_request(1'b0, ADDR_STATUS, '0));
        ahb_run(1'b0);
        for (int index = 0; index < 4; index++) begin
            if (ahb_responses[index].error || ahb_responses[index].waits != 0) fail("IDLE or BUSY transfer not a zero-wait OKAY");
        end
        if (ahb_responses[5].data !== ID_VALUE || ahb_responses[5].waits != 0) fail("ID read after another slave's wait states");
        if (ahb_responses[7].data !== {31'd0, 1'(active_page)}) fail("IDLE, BUSY or another slave's transfer swapped pages");
        reg_expect(weight_address(3, 5), {16'd0, page_weight[1 - active_page][3 * 32 + 5]}, "WEIGHT after IDLE, BUSY and unselected writes");

        note("CONTROL bit 0 alone swaps");
        reg_write(ADDR_CONTROL, 32'd0);
        check_status(1'b0, 1'b0, "STATUS after writing 0 to CONTROL");
        reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
        check_status(1'b0, 1'b0, "STATUS after writing FFFFFFFE to CONTROL");
        reg_write(ADDR_CONTROL, 32'h0000_0003);
        check_status(1'b0, 1'b0, "STATUS after writing 3 to CONTROL");
        swap();

        note("blocks on the loaded page, STATUS while running, PEAK values");
        make_active(case_set(0));
        set_all_ready(READY_ALWAYS);
        for (int block = 0; block < 3; block++) enqueue_block(case_block(block), 0, 0);
        wait_accepted(beats_accepted + block_beats, 1000, "regs");
        wait_core(100);
        check_status(1'b0, 1'b1, "STATUS while running");
        shadow = 1 - active_page;
        for (int index = 0; index < 24; index++) begin
            feed = $urandom_range(127);
            beam = $urandom_range(beams - 1);
            data = $urandom();
            reg_write(weight_address(feed, beam), data);
            reg_expect(weight_address(feed, beam), {16'd0, data[15:0]}, "WEIGHT of the shadow page");
        end
        wait_drained(4000, "regs");
        wait_core(50);
        check_status(1'b0, 1'b0, "STATUS when idle");
        check_peaks("regs");

        note("FRAMING_ERRORS against IDLE and unselected writes");
        enqueue_junk(2, 1);
        enqueue_junk(1, 0);
        wait_source_empty(100, "regs");
        wait_core(20);
        reg_expect(ADDR_FRAMING, 32'd2, "FRAMING_ERRORS");
        ahb_requests.delete();
        request = make_request(1'b1, ADDR_FRAMING, 32'd0);
        request.trans = TRANS_IDLE;
        ahb_requests.push_back(request);
        request = make_request(1'b1, ADDR_FRAMING, 32'd0);
        request.select = 1'b0;
        ahb_requests.push_back(request);
        ahb_run(1'b0);
        reg_expect(ADDR_FRAMING, 32'd2, "FRAMING_ERRORS after IDLE and unselected writes");
        reg_write(ADDR_FRAMING, 32'd0);
        reg_expect(ADDR_FRAMING, 32'd0, "FRAMING_ERRORS after a write");
        run_r19();
    endtask

    // Values of design review R19 at shift 1, on one feed of each port: -4097
    // rounds to -2048 and is not saturated, -6145 and 4095 are saturated
    task automatic run_r19();
        logic [47:0] word;
        logic [7:0]  bits;
        logic [11:0] values [8][2];
        int          row;
        use_case(CASE_CLIP);
        values = '{'{12'h800, 12'd1000}, '{12'h800, -12'sd1000}, '{12'h7FF, 12'd1000}, '{12'd1000, 12'h800},
                   '{-12'sd1000, 12'h800}, '{12'd1000, 12'h7FF}, '{12'h7FF, 12'h800}, '{12'd2046, 12'h800}};
        for (int port = 0; port < 8; port++) begin
            row = port % 2;
            word = expect_mem[case_block(CLIP_R19_BLOCK) * BLOCK_OUT_WORDS + port * 64];
            if (word[24 * row +: 24] !== {values[port][1], values[port][0]}) fail($sformatf("cases: R19 value of port %0d", port));
        end
        if (clip_ports(case_block(CLIP_R19_BLOCK)) !== 8'hB6) fail("cases: R19 block does not saturate ports 1, 2, 4, 5 and 7");

        note("CLIP after -4097, -6145 and 4095 at shift 1, in I and in Q");
        clip_read(bits, "CLIP before the R19 block");
        make_active(case_set(1));
        set_all_ready(READY_ALWAYS);
        enqueue_block(case_block(CLIP_R19_BLOCK), 0, 0);
        wait_drained(3000, "regs R19");
        expect_error(1'b1, ADDR_CLIP, 32'd0, 3'd2, "read-only with bits set");
        clip_expect(8'hB6, "CLIP after the R19 block");
        clip_expect(8'h00, "CLIP read again after the R19 block");
    endtask

    // ------------------------------------------------------------------
    // core_reset: core reset alone

    // Read back a weight after an access whose outcome is free, and follow it
    task automatic settle_weight(input int feed, input int beam, input logic [15:0] old_value,
                                 input logic [15:0] new_value, input bit okay, input string what);
        logic [31:0] data;
        int shadow;
        shadow = 1 - active_page;
        reg_read(weight_address(feed, beam), data);
        if (okay && data[15:0] !== new_value) fail($sformatf("%s: WEIGHT write got OKAY but reads %04h", what, data[15:0]));
        if (data[15:0] !== new_value && data[15:0] !== old_value) begin
            fail($sformatf("%s: WEIGHT reads %04h, neither %04h nor %04h", what, data[15:0], old_value, new_value));
        end
        page_weight[shadow][feed * 32 + beam] = data[15:0];
        page_known[shadow][feed * 32 + beam] = 1'b1;
    endtask

    task automatic check_cleared(input string what);
        check_status(1'b0, 1'b0, what);
        reg_expect(ADDR_FRAMING, 32'd0, {what, ": FRAMING_ERRORS"});
        for (int feed = 0; feed < 128; feed++) begin
            reg_expect(ADDR_SHIFT + 16'(4 * feed), 32'd0, {what, ": SHIFT"});
        end
        for (int feed = 0; feed < 128; feed++) begin
            reg_expect(ADDR_PEAK + 16'(4 * feed), 32'd0, {what, ": PEAK"});
        end
        clip_expect(8'h00, {what, ": CLIP"});
    endtask

    task automatic run_core_reset();
        ahb_response_t response;
        logic [15:0]   old_value;
        logic [15:0]   new_value;
        int            feed;
        int            beam;
        int            shifted [16];
        longint        start;
        use_case(CASE_SMALL);
        set_all_ready(READY_ALWAYS);

        note("small weights in page 0, shifts in both banks");
        swap();
        load_shadow(case_set(1));
        swap();
        for (int index = 0; index < 16; index++) reg_write(ADDR_SHIFT + 16'(4 * (8 * index + $urandom_range(7))), 32'($urandom_range(15, 1)));
        known_weight(4, 1, old_value);
        enqueue_junk(3, 2);

        note("core reset in mid-traffic, long enough to try accesses");
        for (int block = SMALL_FIRST_SET_BLOCKS; block < SMALL_FIRST_SET_BLOCKS + 3; block++) enqueue_block(case_block(block), 10, 0);
        wait_accepted(beats_accepted + 2 * block_beats + $urandom_range(block_beats - 2, 1), 4000, "core_reset");
        wait_core($urandom_range(300));
        fork
            core_reset(300, 1'b1);
            begin
                wait_core(4);
                wait_fabric(2);
                ahb_single(make_request(1'b0, ADDR_ID, '0), response);
                if (response.error || response.data !== ID_VALUE || response.waits != 0) fail("ID read in core reset");
                ahb_single(make_request(1'b0, ADDR_CONFIG, '0), response);
                if (response.error || response.waits != 0) fail("CONFIG read in core reset");
                ahb_single(make_request(1'b0, ADDR_STATUS, '0), response);
                if (!response.error) fail("STATUS read in core reset got OKAY");
                ahb_single(make_request(1'b1, weight_address(4, 1), {16'd0, ~old_value}), response);
                if (!response.error) fail("WEIGHT write in core reset got OKAY");
                ahb_single(make_request(1'b1, ADDR_CONTROL, 32'd1), response);
                if (!response.error) fail("SWAP in core reset got OKAY");
            end
        join
        wait_core_release_seen();
        check_cleared("after core reset");
        reg_expect(weight_address(4, 1), {16'd0, old_value}, "WEIGHT written in core reset");

        note("blocks after the reset use bank 0, now zero");
        for (int block = 0; block < 2; block++) enqueue_block(case_block(block), 0, 0);
        wait_drained(4000, "core_reset after reset");

        // The blocks above saturate and CLIP is not read, so the first reset below must clear it
        wait_core(2);
        if (clip_required(core_cycle) == 0) fail("bench: the blocks before the reset left no saturation");
        note("core reset after 1 to 16 executed writes");
        for (int count = 1; count <= 16; count++) begin
            ahb_requests.delete();
            for (int index = 0; index < count - 1; index++) begin
                shifted[index] = $urandom_range(127);
                ahb_requests.push_back(make_request(1'b1, ADDR_SHIFT + 16'(4 * shifted[index]), 32'($urandom_range(15, 1))));
            end
            ahb_requests.push_back(make_request(1'b1, ADDR_CONTROL, 32'd1));
            run_writes("writes before core reset");
            wait_fabric($urandom_range(2));
            core_reset(CORE_RESET_CYCLES, 1'b0);
            wait_core_release_seen();
            check_status(1'b0, 1'b0, $sformatf("STATUS after %0d writes and a core reset", count));
            for (int index = 0; index < count - 1; index++) begin
                reg_expect(ADDR_SHIFT + 16'(4 * shifted[index]), 32'd0, "SHIFT after core reset");
            end
            if (count == 1) clip_expect(8'h00, "CLIP after a core reset that followed saturated blocks");
        end

        note("core reset in each cycle of a WEIGHT write and of a SWAP");
        for (int offset = 0; offset < 56; offset++) begin
            bit is_swap;
            is_swap = offset % 2 == 1;
            feed = $urandom_range(127);
            beam = $urandom_range(beams - 1);
            known_weight(feed, beam, old_value);
            new_value = 16'($urandom());
            fork
                begin
                    if (is_swap) ahb_single(make_request(1'b1, ADDR_CONTROL, 32'd1), response);
                    else ahb_single(make_request(1'b1, weight_address(feed, beam), {16'd0, new_value}), response);
                end
                begin
                    @(posedge fabric_clk);
                    wait_core(offset / 2);
                    core_reset(CORE_RESET_CYCLES, 1'b0);
                end
            join
            active_page = 0;
            wait_core_release_seen();
            check_status(1'b0, 1'b0, $sformatf("STATUS after core reset at cycle %0d of an access", offset / 2));
            if (!is_swap) settle_weight(feed, beam, old_value, new_value, !response.error, "core reset in a write");
        end

        note("blocks after the resets");
        make_active(case_set(0));
        for (int block = 3; block < 6; block++) enqueue_block(case_block(block), 0, 0);
        wait_drained(5000, "core_reset end");

        // The read either completes first, with every bit, or ends with ERROR; CLIP is 0 after the reset either way
        note("core reset in a CLIP read with bits set");
        for (int offset = 0; offset < 24; offset += 4) begin
            logic [7:0] saturated;
            if (offset > 0) begin
                make_active(case_set(0));
                enqueue_block(case_block(6 + offset / 4), 0, 0);
                wait_drained(3000, "core_reset CLIP");
            end
            wait_core(2);
            saturated = clip_required(core_cycle);
            if (saturated == 0) fail("bench: no saturation before the CLIP read");
            fork
                ahb_single(make_request(1'b0, ADDR_CLIP, '0), response);
                begin
                    @(posedge fabric_clk);
                    wait_core(offset);
                    core_reset(CORE_RESET_CYCLES, 1'b0);
                end
            join
            if (!response.error && response.data !== {24'd0, saturated}) begin
                fail($sformatf("CLIP read met a core reset at cycle %0d: OKAY with %08h, expected %02h", offset, response.data, saturated));
            end
            wait_core_release_seen();
            clip_expect(8'h00, $sformatf("CLIP after a core reset at cycle %0d of its read", offset));
            if (response.error) note($sformatf("core reset at cycle %0d of a CLIP read: ERROR", offset));
            else note($sformatf("core reset at cycle %0d of a CLIP read: OKAY", offset));
        end

        // Last, because from here beam_tready must rise on the second edge after the release
        note("minimum reset with a beat waiting, accesses in the fabric cycles after release");
        strict_release = 1'b1;
        for (int fabric_edge = 1; fabric_edge <= 6; fabric_edge++) begin
            feed = $urandom_range(127);
            beam = $urandom_range(beams - 1);
            known_weight(feed, beam, old_value);
            new_value = ~old_value;
            start = beats_accepted;
            fork
                core_reset(CORE_RESET_CYCLES, 1'b0);
                begin
                    wait_core(8);
                    if (fabric_edge == 1) enqueue_block(case_block(2), 0, 0);
                end
            join
            wait_fabric(fabric_edge - 1);
            ahb_single(make_request(1'b1, weight_address(feed, beam), {16'd0, new_value}), response);
            if (fabric_edge == 6 && response.error) fail("write starting over 4 fabric cycles after core reset got ERROR");
            wait_core_release_seen();
            settle_weight(feed, beam, old_value, new_value, !response.error, "after core reset");
            if (fabric_edge == 1) begin
                if (beats_accepted == start) fail("beat waiting through the reset was not taken");
                wait_drained(3000, "core_reset first beat");
            end
        end

        // With the synchronizer bypassed, beam_tready rises on the first edge after the release
        note("core reset in test mode");
        @(negedge core_clk);
        test_mode = 1'b1;
        entry_edges = 1;
        release_quiet_edges = 1;
        core_reset(CORE_RESET_CYCLES, 1'b0);
        wait_core_release_seen();
        @(negedge core_clk);
        test_mode = 1'b0;
        entry_edges = 3;
        release_quiet_edges = 3;
        check_status(1'b0, 1'b0, "STATUS after a core reset in test mode");
        make_active(case_set(0));
        enqueue_block(case_block(3), 0, 0);
        wait_drained(3000, "core_reset test mode");
    endtask

    // ------------------------------------------------------------------
    // reset_entry: handshakes on the edges after core_rst_n falls

    // Handshakes on each edge of a reset, counted from the fall
    bit  entry_beam_taken [1:CORE_RESET_CYCLES];
    int  entry_feed_taken [1:CORE_RESET_CYCLES];

    // Drop core_rst_n 300 ps after a rising edge and hold it low for the minimum length
    // The beats to offer and the framers' ready are set after that edge, so that they apply
    // from the first edge after the fall. The ports are read just after each falling edge, once
    // the bench has driven beam_tvalid and feed_tready for the coming rising edge.
    task automatic entry_reset(input int beam_beats, input bit open_ports, input string what);
        longint fabric_start;
        @(posedge core_clk);
        if (beam_beats > 0) enqueue_junk(beam_beats, beam_beats - 1);
        if (open_ports) set_all_ready(READY_ALWAYS);
        wait_ps(int'(300.0 * core_period_ns));
        core_rst_n = 1'b0;
        fabric_start = fabric_cycle;
        for (int edge_index = 1; edge_index <= CORE_RESET_CYCLES; edge_index++) begin
            @(negedge core_clk);
            #0.1;
            entry_beam_taken[edge_index] = beam_tvalid === 1'b1 && beam_tready === 1'b1;
            entry_feed_taken[edge_index] = $countones(feed_tvalid & feed_tready);

            // Check the edge at which the domain takes its reset and every edge after it
            if (edge_index > entry_edges && (beam_tready !== 1'b0 || feed_tvalid !== 8'h00)) begin
                fail($sformatf("%s: beam_tready %b feed_tvalid %b before edge %0d after the fall", what,
                               beam_tready, feed_tvalid, edge_index));
            end
            if (edge_index > entry_edges && (entry_beam_taken[edge_index] || entry_feed_taken[edge_index] > 0)) begin
                fail($sformatf("%s: handshake on edge %0d after the fall", what, edge_index));
            end
        end
        while (fabric_cycle - fabric_start < CORE_RESET_FABRIC_CYCLES) @(posedge core_clk);
        @(posedge core_clk);
        wait_ps(int'(300.0 * core_period_ns));
        core_rst_n = 1'b1;
        forget_core_state();
        wait_core_release_seen();
    endtask

    function automatic string entry_edges_text(input bit beam);
        string text;
        text = "";
        for (int edge_index = 1; edge_index <= CORE_RESET_CYCLES; edge_index++) begin
            if (beam && entry_beam_taken[edge_index]) text = $sformatf("%s %0d", text, edge_index);
            if (!beam && entry_feed_taken[edge_index] > 0) text = $sformatf("%s %0d:%0d", text, edge_index, entry_feed_taken[edge_index]);
        end
        return text == "" ? " none" : text;
    endfunction

    task automatic run_reset_entry();
        longint start;
        int     handed;
        use_case(CASE_SMALL);
        set_all_ready(READY_ALWAYS);

        note("idle engine, one beat held as core_rst_n falls");
        start = beats_accepted;
        entry_reset(1, 1'b0, "one beat held");
        if (!entry_beam_taken[1]) fail("one beat held: beam_tready 0 before edge 1 after the fall");
        note($sformatf("beam beat taken on edge%s", entry_edges_text(1'b1)));
        if (beats_accepted != start + 1) fail($sformatf("one beat held: %0d beats taken", beats_accepted - start));
        reg_expect(ADDR_FRAMING, 32'd0, "FRAMING_ERRORS after a beat dropped by a core reset");

        // The input pages are free and the domain is not in reset before edge 4, so beam_tready
        // must stay 1 through edge 3
        note("idle engine, beats offered on every edge as core_rst_n falls");
        entry_reset(9, 1'b0, "beats offered");
        for (int edge_index = 1; edge_index <= entry_edges; edge_index++) begin
            if (!entry_beam_taken[edge_index]) fail($sformatf("beats offered: beam_tready 0 before edge %0d after the fall", edge_index));
        end
        note($sformatf("beam beats taken on edges%s", entry_edges_text(1'b1)));
        wait_source_empty(200, "reset_entry");
        wait_core(20);
        reg_expect(ADDR_FRAMING, 32'd1, "FRAMING_ERRORS after the rest of the cut block");

        // Every port has a beat waiting, which it must hand over on edge 1
        for (int attempt = 0; attempt < 3; attempt++) begin
            note($sformatf("feed beats waiting on every port as core_rst_n falls, attempt %0d", attempt + 1));
            make_active(case_set(0));
            set_all_ready(READY_STALL);
            enqueue_block(case_block(attempt), 0, 0);
            start = core_cycle;
            while (feed_tvalid !== 8'hFF) begin
                @(posedge core_clk);
                if (core_cycle - start > FIRST_BEAT_LATENCY + 100) fail("reset_entry: feed beats did not come");
            end
            wait_core(20 * attempt);
            entry_reset(0, 1'b1, "feed beats waiting");
            if (entry_feed_taken[1] != 8) fail($sformatf("feed beats waiting: %0d ports handed over their beat on edge 1", entry_feed_taken[1]));
            handed = 0;
            for (int edge_index = 1; edge_index <= entry_edges; edge_index++) handed += entry_feed_taken[edge_index];
            note($sformatf("feed beats handed over (edge:ports)%s, %0d in all", entry_edges_text(1'b0), handed));
        end
    endtask

    // ------------------------------------------------------------------
    // fabric_reset: fabric reset alone, and both together

    // A fabric reset in the given fabric cycle of an access, then a write and
    // a read that start in the first cycle after the release
    task automatic fabric_reset_in_access(input int offset, input bit is_swap);
        ahb_response_t response;
        logic [15:0]   old_value;
        logic [15:0]   new_value;
        logic [15:0]   next_value;
        int            feed;
        int            beam;
        int            page_before;
        bit            finished_okay;
        feed = $urandom_range(127);
        beam = $urandom_range(beams - 1);
        known_weight(feed, beam, old_value);
        new_value = 16'($urandom());
        next_value = 16'($urandom());
        page_before = active_page;
        finished_okay = 1'b0;
        fork
            begin
                if (is_swap) ahb_single(make_request(1'b1, ADDR_CONTROL, 32'd1), response);
                else ahb_single(make_request(1'b1, weight_address(feed, beam), {16'd0, new_value}), response);
                finished_okay = !ahb_aborted && !response.error;
            end
            begin
                // Offset 0 drops the reset on the edge that takes the address
                repeat (offset + 1) @(negedge fabric_clk);
                #0.1;
                fabric_rst_n = 1'b0;
                repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
                @(negedge fabric_clk);
                #0.1;
                fabric_rst_n = 1'b1;
            end
        join
        if (finished_okay && !is_swap) begin
            // A write that finished before the reset is an ordinary write
            old_value = new_value;
        end
        active_page = page_before;
        if (finished_okay && is_swap) active_page = 1 - page_before;

        // First cycle after the release: write another word of the same feed
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b1, weight_address(feed, (beam + 1) % beams), {16'd0, next_value}));
        ahb_requests.push_back(make_request(1'b0, ADDR_STATUS, '0));
        ahb_run(1'b1);
        if (ahb_aborted || ahb_responses[0].error || ahb_responses[1].error) fail("access in the first cycle after fabric reset failed");
        if (ahb_responses[1].data[0] !== 1'(page_before) && !(is_swap && ahb_responses[1].data[0] === 1'(1 - page_before))) begin
            fail($sformatf("ACTIVE_PAGE %0d after fabric reset in cycle %0d of an access", ahb_responses[1].data[0], offset));
        end
        active_page = ahb_responses[1].data[0];
        if (!is_swap && active_page != page_before) fail("fabric reset replayed a SWAP");
        track_write(weight_address(feed, (beam + 1) % beams), {16'd0, next_value});
        reg_expect(weight_address(feed, (beam + 1) % beams), {16'd0, next_value}, "WEIGHT written in the first cycle after fabric reset");
        if (!is_swap) settle_weight(feed, beam, old_value, new_value, 1'b0, "fabric reset in a write");
    endtask

    task automatic run_fabric_reset();
        ahb_response_t response;
        longint        start;
        int            feed;
        int            beam;
        int            shift_feed;
        int            bucket;
        int            page_before;
        real           phase;
        logic [15:0]   value;
        logic [15:0]   known;
        use_case(CASE_SMALL);
        make_active(case_set(0));

        note("fabric resets in mid-traffic");
        set_all_ready(READY_EIGHT);
        for (int port = 4; port < 8; port++) set_ready(port, READY_RANDOM, 0, 70);
        for (int block = 0; block < 6; block++) enqueue_block(case_block(block), 0, 0);
        for (int round = 0; round < 8; round++) begin
            wait_fabric($urandom_range(120, 20));
            fabric_reset_in_access($urandom_range(12), 1'b0);
        end
        wait_drained(8000, "fabric_reset traffic");
        note($sformatf("streams checked through %0d fabric resets", 8));

        note("fabric reset in each cycle of a WEIGHT write and of a SWAP");
        for (int offset = 0; offset < 16; offset++) begin
            fabric_reset_in_access(offset, 1'b0);
            fabric_reset_in_access(offset, 1'b1);
        end

        note("fabric reset after 1 to 16 executed writes");
        for (int count = 1; count <= 16; count++) begin
            page_before = active_page;
            shift_feed = $urandom_range(127);
            ahb_requests.delete();
            ahb_requests.push_back(make_request(1'b1, ADDR_CONTROL, 32'd1));
            for (int index = 1; index < count; index++) begin
                ahb_requests.push_back(make_request(1'b1, ADDR_SHIFT + 16'(4 * shift_feed), 32'(index)));
            end
            run_writes("writes before fabric reset");
            wait_fabric($urandom_range(2));
            @(posedge fabric_clk);
            fabric_reset(FABRIC_RESET_CYCLES);
            ahb_requests.delete();
            ahb_requests.push_back(make_request(1'b0, ADDR_STATUS, '0));
            ahb_requests.push_back(make_request(1'b0, ADDR_SHIFT + 16'(4 * shift_feed), '0));
            ahb_run(1'b1);
            if (ahb_responses[0].error || ahb_responses[1].error) fail("read after fabric reset got ERROR");
            if (ahb_responses[0].data[0] !== 1'(1 - page_before)) fail($sformatf("SWAP lost or replayed after %0d writes and a fabric reset", count));
            if (ahb_responses[1].data !== 32'(bank_shift[1 - active_page][shift_feed])) begin
                fail($sformatf("SHIFT reads %0d after %0d writes and a fabric reset, expected %0d",
                               ahb_responses[1].data, count, bank_shift[1 - active_page][shift_feed]));
            end
        end

        note("write and read in the first fabric cycle after release, at each core phase");
        for (int round = 0; round < 16; round++) begin
            bucket = round % 8;
            feed = $urandom_range(127);
            beam = $urandom_range(beams - 1);
            known_weight(feed, beam, known);
            @(negedge fabric_clk);
            #0.1;
            fabric_rst_n = 1'b0;
            wait_fabric(FABRIC_RESET_CYCLES);

            // Release where the next rising edge falls in the wanted eighth of a core cycle
            forever begin
                @(negedge fabric_clk);
                phase = core_phase(fabric_edge_ns + fabric_period_ns);
                if (int'($floor(phase / core_period_ns * 8.0)) == bucket) break;
            end
            #0.1;
            fabric_rst_n = 1'b1;
            value = 16'($urandom());
            ahb_requests.delete();
            if (round < 8) begin
                ahb_requests.push_back(make_request(1'b1, weight_address(feed, beam), {16'd0, value}));
                ahb_requests.push_back(make_request(1'b0, weight_address(feed, beam), '0));
            end else begin
                ahb_requests.push_back(make_request(1'b0, weight_address(feed, beam), '0));
            end
            ahb_run(1'b1);
            foreach (ahb_responses[index]) begin
                if (ahb_responses[index].error) fail($sformatf("first-cycle access after fabric reset got ERROR at phase %0d/8", bucket));
            end
            if (round < 8) begin
                track_write(weight_address(feed, beam), {16'd0, value});
                if (ahb_responses[1].data !== {16'd0, value}) fail($sformatf("first-cycle write lost at phase %0d/8", bucket));
            end else if (ahb_responses[0].data !== {16'd0, known}) begin
                fail($sformatf("first-cycle read wrong at phase %0d/8", bucket));
            end
        end

        // The held write is abandoned whole or done whole, and nothing else runs in its place
        note("fabric reset while a WEIGHT write waits for the shadow page");
        make_active(case_set(0));
        start = beats_accepted;
        enqueue_block(case_block(0), 0, 0);
        wait_accepted(start + block_beats, 2000, "fabric_reset held write");
        wait_core(150);
        swap();
        feed = $urandom_range(127);
        beam = beams - 1;
        known_weight(feed, beam, known);
        value = ~known;
        fork
            begin
                ahb_single(make_request(1'b1, weight_address(feed, beam), {16'd0, value}), response);
                if (!ahb_aborted) fail("WEIGHT write held for the shadow page completed through a fabric reset");
            end
            begin
                wait_fabric(40);
                fabric_reset(FABRIC_RESET_CYCLES);
            end
        join
        check_status(1'b1, 1'b1, "STATUS after a fabric reset during a held write");
        settle_weight(feed, beam, known, value, 1'b0, "fabric reset in a held write");
        reg_expect(weight_address(feed, beam), {16'd0, page_weight[1 - active_page][feed * 32 + beam]}, "WEIGHT read again");
        wait_drained(3000, "fabric_reset held write");

        // A fabric reset keeps CLIP. One that ends a CLIP read loses the bits if the
        // core domain carried the read out, and leaves them all for the next read if not.
        note("fabric reset alone and in each cycle of a CLIP read, with bits set");
        make_active(case_set(0));
        for (int offset = -1; offset < 12; offset += 2) begin
            logic [7:0]  saturated;
            logic [7:0]  bits;
            bit          completed;
            string       outcome;
            enqueue_block(case_block(1 + (offset + 1) / 2), 0, 0);
            wait_drained(3000, "fabric_reset CLIP");
            wait_core(2);
            saturated = clip_required(core_cycle);
            if (saturated == 0) fail("bench: no saturation before the CLIP read");
            completed = 1'b0;
            if (offset < 0) begin
                fabric_reset(FABRIC_RESET_CYCLES);
            end else begin
                fork
                    begin
                        ahb_single(make_request(1'b0, ADDR_CLIP, '0), response);
                        completed = !ahb_aborted;
                    end
                    begin
                        repeat (offset + 1) @(negedge fabric_clk);
                        #0.1;
                        fabric_rst_n = 1'b0;
                        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
                        @(negedge fabric_clk);
                        #0.1;
                        fabric_rst_n = 1'b1;
                    end
                join
                if (completed) clip_check(response.start_cycle, response.end_cycle, response.data, "CLIP read before a fabric reset");
                else clip_abandoned(core_cycle);
            end
            clip_read(bits, "CLIP after a fabric reset");
            if (completed && bits !== 8'h00) fail($sformatf("CLIP reads %02h after a read that completed", bits));
            if (!completed && bits !== saturated && (offset < 0 || bits !== 8'h00)) begin
                fail($sformatf("CLIP reads %02h after a fabric reset at cycle %0d of a read, expected %02h or 00", bits, offset, saturated));
            end
            if (offset < 0) outcome = "no read";
            else if (completed) outcome = "read completed";
            else if (bits == 8'h00) outcome = "bits lost";
            else outcome = "bits kept";
            note($sformatf("fabric reset at cycle %0d of a CLIP read: %s", offset, outcome));
        end

        note("both resets together");
        make_active(case_set(0));
        for (int block = 6; block < 8; block++) enqueue_block(case_block(block), 0, 0);
        wait_accepted(beats_accepted + block_beats + 10, 2000, "fabric_reset both");
        fork
            core_reset(CORE_RESET_CYCLES + 40, 1'b1);
            begin
                wait_fabric(3);
                fabric_reset(FABRIC_RESET_CYCLES);
                ahb_single(make_request(1'b0, ADDR_ID, '0), response);
                if (response.error || response.data !== ID_VALUE) fail("ID read with the core still in reset");
                ahb_single(make_request(1'b0, ADDR_FRAMING, '0), response);
                if (!response.error) fail("FRAMING_ERRORS read with the core in reset got OKAY");
            end
        join
        wait_core_release_seen();
        check_status(1'b0, 1'b0, "STATUS after both resets");

        fork
            core_reset(CORE_RESET_CYCLES, 1'b0);
            begin
                wait_fabric(1);
                fabric_reset(FABRIC_RESET_CYCLES + 20);
            end
        join
        ahb_requests.delete();
        ahb_requests.push_back(make_request(1'b0, ADDR_STATUS, '0));
        ahb_run(1'b1);
        if (ahb_responses[0].error || ahb_responses[0].data !== 32'd0) fail("first-cycle STATUS read after both resets");

        note("blocks after both resets");
        make_active(case_set(0));
        for (int block = 8; block < 12; block++) enqueue_block(case_block(block), 0, 0);
        wait_drained(6000, "fabric_reset end");
    endtask

    // ------------------------------------------------------------------
    // mixed: random framers, gaps and register traffic together

    task automatic run_mixed();
        logic [31:0] data;
        int          seen [128];
        int          feed;
        int          beam;
        int          all_peaks [128];
        longint      start;
        use_case(CASE_SMALL);
        make_active(case_set(0));
        for (int port = 0; port < 8; port++) begin
            case ($urandom_range(3))
                0: set_ready(port, READY_ALWAYS, 0, 0);
                1: set_ready(port, READY_EIGHT, $urandom_range(7), 0);
                default: set_ready(port, READY_RANDOM, 0, $urandom_range(90, 25));
            endcase
        end
        for (int feed_index = 0; feed_index < 128; feed_index++) seen[feed_index] = 0;

        note("random framers and input gaps, PEAK, CLIP and shadow traffic meanwhile");
        for (int block = 0; block < SMALL_FIRST_SET_BLOCKS; block++) enqueue_block(case_block(block), 20, $urandom_range(3));
        for (int feed_index = 0; feed_index < 128; feed_index++) all_peaks[feed_index] = 0;
        for (int block = 0; block < SMALL_FIRST_SET_BLOCKS; block++) begin
            for (int feed_index = 0; feed_index < 128; feed_index++) begin
                if (peak_mem[case_block(block) * 128 + feed_index] > all_peaks[feed_index]) begin
                    all_peaks[feed_index] = peak_mem[case_block(block) * 128 + feed_index];
                end
            end
        end
        start = core_cycle;
        while (pending_beats() > 0 || beam_queue.size() > 0) begin
            if (core_cycle - start > 30000) fail("mixed: traffic never drained");
            case ($urandom_range(4))
                0: begin
                    feed = $urandom_range(127);
                    reg_read(ADDR_PEAK + 16'(4 * feed), data);
                    if (data > 32'(all_peaks[feed])) fail($sformatf("PEAK[%0d] read %0d above the block peaks", feed, data));
                    if (data > 32'(seen[feed])) seen[feed] = data;
                end
                1: begin
                    feed = $urandom_range(127);
                    beam = $urandom_range(beams - 1);
                    data = $urandom();
                    reg_write(weight_address(feed, beam), data);
                    reg_expect(weight_address(feed, beam), {16'd0, data[15:0]}, "WEIGHT of the shadow in traffic");
                end
                2: begin
                    read_status(data);
                end
                3: begin
                    logic [7:0] bits;
                    clip_read(bits, "CLIP in traffic");
                end
                default: begin
                    feed = $urandom_range(127);
                    reg_expect(ADDR_SHIFT + 16'(4 * feed), {28'd0, bank_shift[1 - active_page][feed]}, "SHIFT in traffic");
                end
            endcase
        end
        wait_drained(8000, "mixed");

        // A peak is kept until it is read, so every block peak shows in one read or the other
        for (int feed_index = 0; feed_index < 128; feed_index++) begin
            reg_read(ADDR_PEAK + 16'(4 * feed_index), data);
            if (data > 32'(seen[feed_index])) seen[feed_index] = data;
            if (seen[feed_index] != all_peaks[feed_index]) begin
                fail($sformatf("PEAK[%0d]: largest read %0d, block peak %0d", feed_index, seen[feed_index], all_peaks[feed_index]));
            end
            peak_expected[feed_index] = 0;
        end
    endtask

    // ------------------------------------------------------------------
    // Start-up and dispatch

    task automatic load_cases();
        string folder;
        folder = $sformatf("tests/cases/b%0d/", beams);
        info_mem[0] = '0;
        $readmemh({folder, "info.hex"}, info_mem);
        if (info_mem[0] !== 16'(beams)) fail($sformatf("no cases for B = %0d in %s", beams, folder));
        $readmemh({folder, "cases.hex"}, case_mem);
        $readmemh({folder, "weights.hex"}, weight_mem);
        $readmemh({folder, "shifts.hex"}, shift_mem);
        $readmemh({folder, "masks.hex"}, mask_mem);
        $readmemh({folder, "blockset.hex"}, blockset_mem);
        $readmemh({folder, "beams.hex"}, beam_mem);
        $readmemh({folder, "expect.hex"}, expect_mem);
        $readmemh({folder, "peaks.hex"}, peak_mem);
        $readmemh({folder, "clips.hex"}, clip_mem);
        if (info_mem[1] > MAX_SETS || info_mem[2] > MAX_BLOCKS || info_mem[3] > MAX_CASES) fail("cases too large for the bench");
    endtask

    initial begin : main
        logic [31:0] data;
        ahb_response_t response;
        for (int page = 0; page < 2; page++) begin
            for (int index = 0; index < SET_WORDS; index++) page_known[page][index] = 1'b0;
            for (int feed = 0; feed < 128; feed++) bank_shift[page][feed] = 4'd0;
        end
        for (int feed = 0; feed < 128; feed++) peak_expected[feed] = 0;
        for (int port = 0; port < 8; port++) begin
            set_ready(port, READY_ALWAYS, 0, 100);
            port_taken[port] = 0;
            port_started[port] = 1'b0;
            held_valid[port] = 1'b0;
        end

        // Reset both domains
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        wait_core(CORE_RESET_CYCLES + 8);
        wait_fabric(CORE_RESET_FABRIC_CYCLES);
        checks_on = 1'b1;
        wait_ps(int'(300.0 * core_period_ns));
        core_rst_n = 1'b1;
        @(negedge fabric_clk);
        #0.1;
        fabric_rst_n = 1'b1;
        wait_core_release_seen();

        ahb_single(make_request(1'b0, ADDR_CONFIG, '0), response);
        if (response.error) fail("CONFIG read got ERROR");
        data = response.data;
        beams = data[5:0];
        block_beats = 2 * beams;
        if (beams != 24 && beams != 28 && beams != 32) fail($sformatf("CONFIG gives B = %0d", beams));
        if (data !== {8'd0, 8'd128, 4'd0, 4'(beams / 4), 2'd0, 6'(beams)}) fail($sformatf("CONFIG reads %08h", data));
        if (!finished) load_cases();
        note($sformatf("B = %0d, seed %0d, fabric clock %0.3f ns from %0.3f ns", beams, seed, fabric_period_ns, fabric_phase_ns));

        if (!finished) begin
            case (test_name)
                "workload": run_workload();
                "ones": run_ones();
                "swap": run_swap();
                "hold": run_hold();
                "gaps": run_gaps();
                "stall": run_stall();
                "framing": run_framing();
                "regs": run_regs();
                "core_reset": run_core_reset();
                "reset_entry": run_reset_entry();
                "fabric_reset": run_fabric_reset();
                "mixed": run_mixed();
                default: fail($sformatf("unknown test %s", test_name));
            endcase
        end
        finish_run();
    end

endmodule
