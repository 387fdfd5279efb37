// Feeder-link ports

module bfn_feed_out (
    input  wire         core_clk,
    input  wire         core_reset,
    input  wire         port_reset,
    input  wire         scan_en,
    output wire [383:0] feed_tdata,
    output wire [7:0]   feed_tvalid,
    output wire [7:0]   feed_tlast,
    input  wire [7:0]   feed_tready,
    output wire [3:0]   read_enable,
    output wire [31:0]  read_address,
    input  wire [191:0] read_data,
    input  wire [1:0]   page_open,
    input  wire [1:0]   page_full,
    input  wire [17:0]  page_position,
    output wire [1:0]   page_release
);

    // Per-port request, bit k for port k
    wire [7:0]  eligible;
    wire [7:0]  on_time;
    wire [7:0]  space_ready;
    wire [7:0]  space_held;
    wire [7:0]  port_page;
    wire [7:0]  port_half;
    wire [7:0]  port_last;
    wire [63:0] port_address;
    wire [15:0] port_done;

    // Per-macro grant, bit 8m+k for port k on macro m
    reg  [31:0] grant;
    reg  [7:0]  granted;
    reg  [7:0]  candidates;
    reg  [7:0]  request;
    reg         passed;
    integer     macro;
    integer     port;

    reg  [3:0]  read_enable_q;
    reg  [31:0] read_address_q;
    reg  [11:0] owner_a_q;
    reg  [3:0]  last_a_q;
    reg  [3:0]  valid_b_q;
    reg  [11:0] owner_b_q;
    reg  [3:0]  last_b_q;
    reg  [3:0]  valid_c_q;
    reg  [11:0] owner_c_q;
    reg  [3:0]  last_c_q;
    reg  [31:0] address_next;
    reg  [11:0] owner_next;
    reg  [3:0]  last_next;

    // Words falling due
    // Word 8n + k of a page is port k's beat n and falls due at that position of the page timer.
    // For each page this is the number of words due in this cycle and in the next, shared by
    // the eight ports.
    wire [19:0] due_now;
    wire [19:0] due_next;

    genvar page;
    generate
        for (page = 0; page < 2; page = page + 1) begin : page_due
            wire [8:0] position;
            wire       open;
            wire       full;
            wire       last;

            assign position = page_position[9*page +: 9];
            assign open     = page_open[page];
            assign full     = page_full[page];
            assign last     = position == 9'd511;

            assign due_now[10*page +: 10]  = full ? 10'd512 : (open ? {1'b0, position} + 10'd1 : 10'd0);
            assign due_next[10*page +: 10] = (full | (open & last)) ? 10'd512 : (open ? {1'b0, position} + 10'd2 : {9'd0, last});
        end
    endgenerate

    // Port read state
    // Each port reads its 64 words of a page in order and then moves to the other page. The
    // request for the next cycle is registered, so a port that is granted a read waits one
    // cycle before its next request. A request is on time when its word falls due in that cycle.
    // A port has space for a read if a place is free next cycle; that depends on whether the
    // framer takes a beat in this cycle, so feed_tready selects between the two prepared answers.
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : port_state
            localparam [2:0] PORT = index;

            reg  [5:0] beat_q;
            reg        page_q;
            reg  [1:0] done_q;
            reg        eligible_q;
            reg        on_time_q;
            (* keep *) wire eligible_if_ready;
            (* keep *) wire eligible_if_held;
            wire [9:0] word;
            wire       waiting;
            wire       due;
            wire       due_soon;
            wire       last_word;

            // A port that has read all of a page waits for its release, because the page timer
            // still reads full until then
            assign word     = {1'b0, beat_q, PORT};
            assign waiting  = done_q[page_q];
            assign due      = !waiting & (word < due_now[10*page_q +: 10]);
            assign due_soon = !waiting & (word < due_next[10*page_q +: 10]);

            // Both answers for the eligibility register; feed_tready selects one
            assign eligible_if_ready = !granted[index] & space_ready[index] & due_soon;
            assign eligible_if_held  = !granted[index] & space_held[index] & due_soon;

            always @(posedge core_clk) begin
                if (core_reset) begin
                    eligible_q <= 1'b0;
                    on_time_q  <= 1'b0;
                end else begin
                    eligible_q <= feed_tready[index] ? eligible_if_ready : eligible_if_held;
                    on_time_q  <= due_soon & !due;
                end
            end

            assign eligible[index] = eligible_q;
            assign on_time[index]  = on_time_q;

            assign port_page[index]           = page_q;
            assign port_half[index]           = beat_q[2];
            assign port_last[index]           = (beat_q[2:0] == 3'd7);
            assign port_address[8*index +: 8] = {beat_q[1:0], PORT, beat_q[5:3]};
            assign port_done[index]           = done_q[0];
            assign port_done[8 + index]       = done_q[1];

            assign last_word = granted[index] & (beat_q == 6'd63);

            always @(posedge core_clk) begin
                if (core_reset) begin
                    beat_q    <= 6'd0;
                    page_q    <= 1'b0;
                    done_q    <= 2'd0;
                end else begin
                    beat_q    <= granted[index] ? beat_q + 6'd1 : beat_q;
                    page_q    <= page_q ^ last_word;
                    done_q[0] <= !page_release[0] & (done_q[0] | (last_word & !page_q));
                    done_q[1] <= !page_release[1] & (done_q[1] | (last_word & page_q));
                end
            end
        end
    endgenerate

    // Release a page once all eight ports have read it
    assign page_release[0] = &port_done[7:0];
    assign page_release[1] = &port_done[15:8];

    // Arbitrate each macro
    // The port that is on its schedule slot wins, otherwise the lowest-numbered port.
    always @(*) begin
        grant   = 32'd0;
        granted = 8'd0;
        for (macro = 0; macro < 4; macro = macro + 1) begin
            for (port = 0; port < 8; port = port + 1) begin
                request[port] = eligible[port] & (port_page[port] == macro[1]) & (port_half[port] == macro[0]);
            end
            candidates = (|(request & on_time)) ? (request & on_time) : request;
            passed = 1'b0;
            for (port = 0; port < 8; port = port + 1) begin
                grant[8*macro + port] = candidates[port] & !passed;
                passed = passed | candidates[port];
            end
            granted = granted | grant[8*macro +: 8];
        end
    end

    // Read request for each macro
    always @(*) begin
        address_next = 32'd0;
        owner_next   = 12'd0;
        last_next    = 4'd0;
        for (macro = 0; macro < 4; macro = macro + 1) begin
            for (port = 0; port < 8; port = port + 1) begin
                if (grant[8*macro + port]) begin
                    address_next[8*macro +: 8] = address_next[8*macro +: 8] | port_address[8*port +: 8];
                    owner_next[3*macro +: 3]   = owner_next[3*macro +: 3] | port[2:0];
                    last_next[macro]           = last_next[macro] | port_last[port];
                end
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            read_enable_q <= 4'd0;
            valid_b_q     <= 4'd0;
            valid_c_q     <= 4'd0;
        end else begin
            read_enable_q <= {|grant[31:24], |grant[23:16], |grant[15:8], |grant[7:0]};
            valid_b_q     <= read_enable_q;
            valid_c_q     <= valid_b_q;
        end
    end

    // Follow each read to its data, two cycles after the macro is enabled
    always @(posedge core_clk) begin
        read_address_q <= address_next;
        owner_a_q      <= owner_next;
        last_a_q       <= last_next;
        owner_b_q      <= owner_a_q;
        last_b_q       <= last_a_q;
        owner_c_q      <= owner_b_q;
        last_c_q       <= last_b_q;
    end

    assign read_enable  = read_enable_q;
    assign read_address = read_address_q;

    // Ports
    generate
        for (index = 0; index < 8; index = index + 1) begin : feed_port
            localparam [2:0] PORT = index;

            reg        beat_valid;
            reg [47:0] beat_data;
            reg        beat_last;
            integer    source;

            // Take the word from the macro that returns it, at most one in a cycle
            always @(*) begin
                beat_valid = 1'b0;
                beat_data  = 48'd0;
                beat_last  = 1'b0;
                for (source = 0; source < 4; source = source + 1) begin
                    if (valid_c_q[source] & (owner_c_q[3*source +: 3] == PORT)) begin
                        beat_valid = 1'b1;
                        beat_data  = beat_data | read_data[48*source +: 48];
                        beat_last  = beat_last | last_c_q[source];
                    end
                end
            end

            bfn_feed_port u_port (
                .core_clk     (core_clk),
                .core_reset   (core_reset),
                .port_reset   (port_reset),
                .scan_en      (scan_en),
                .read_grant   (granted[index]),
                .space_ready  (space_ready[index]),
                .space_held   (space_held[index]),
                .beat_valid   (beat_valid),
                .beat_data    (beat_data),
                .beat_last    (beat_last),
                .tdata        (feed_tdata[48*index +: 48]),
                .tvalid       (feed_tvalid[index]),
                .tlast        (feed_tlast[index]),
                .tready       (feed_tready[index])
            );
        end
    endgenerate

endmodule
