`timescale 1ns / 1ps

module whithorn_pkf_tb;

    localparam int LATENCY = 1054;
    localparam int STIMULUS_WORDS = 1 << 18;
    localparam int PIXEL_WORDS = 1 << 14;
    localparam int PEAK_WORDS = 1 << 13;
    localparam int SEGMENTS = 16;

    // closing row end and wait bound of a sent peak
    localparam int CLOSE_DELAY = 1056;
    localparam int WAIT_BASE = 192;
    localparam int WAIT_PER_STRONG = 5;
    localparam int WAIT_PER_ROW_END = 8;

    localparam logic [3:0] OP_PIXEL = 4'h0;
    localparam logic [3:0] OP_IDLE = 4'h1;
    localparam logic [3:0] OP_WRITE = 4'h2;
    localparam logic [3:0] OP_READ = 4'h3;
    localparam logic [3:0] OP_CORE_RESET = 4'h5;
    localparam logic [3:0] OP_AXIL_RESET = 4'h6;
    localparam logic [3:0] OP_TREADY = 4'h7;
    localparam logic [3:0] OP_ALIGN = 4'h8;
    localparam logic [3:0] OP_REGISTER_CHECKS = 4'hA;
    localparam logic [3:0] OP_WAIT_AXIL = 4'hB;
    localparam logic [3:0] OP_BUDGET = 4'hC;
    localparam logic [3:0] OP_END = 4'hF;

    localparam int PEAKS_EXACT = 0;
    localparam int PEAKS_SUBSET = 1;
    localparam int PEAKS_DROPPED = 2;

    localparam int TREADY_HIGH = 0;
    localparam int TREADY_LOW = 1;
    localparam int TREADY_RANDOM = 2;
    localparam int TREADY_HELD = 3;

    localparam logic [31:0] ID_VALUE = 32'h504B4601;

    // pins
    logic        clk;
    logic        rst_n;
    logic        axil_clk;
    logic        axil_rst_n;
    logic [15:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tuser;
    logic        s_axis_tlast;
    wire  [15:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tuser;
    wire         m_axis_tlast;
    wire  [63:0] m_peak_tdata;
    wire         m_peak_tvalid;
    wire         m_peak_tlast;
    logic        m_peak_tready;
    logic [7:0]  s_axil_awaddr;
    logic        s_axil_awvalid;
    wire         s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    logic        s_axil_bready;
    logic [7:0]  s_axil_araddr;
    logic        s_axil_arvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    logic        s_axil_rready;
    logic        test_mode;
    logic        scan_en;
    logic [23:0] scan_in;
    wire  [23:0] scan_out;

    whithorn_pkf dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .axil_clk       (axil_clk),
        .axil_rst_n     (axil_rst_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_peak_tdata   (m_peak_tdata),
        .m_peak_tvalid  (m_peak_tvalid),
        .m_peak_tlast   (m_peak_tlast),
        .m_peak_tready  (m_peak_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // clocks
    real period_ns;
    real half_period;
    real quarter_period;

    // both clocks change in one step, so axil_clk flops sample clk flops
    // as a synchronous pair with no delta-cycle race
    initial begin
        clk = 1'b0;
        axil_clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.2727;
        half_period = period_ns / 2.0;
        quarter_period = period_ns / 4.0;
        forever begin
            #(half_period);
            clk = 1'b1;
            axil_clk = !axil_clk;
            #(half_period);
            clk = 1'b0;
        end
    end

    longint cycle;
    longint axil_cycle;
    logic [2:0] core_sync;
    logic [2:0] axil_sync;
    wire core_active = core_sync[1];
    wire axil_active = axil_sync[1];

    // registers that drive output ports take the reset one edge after the other flops
    wire core_ports_active = core_sync[2];
    wire axil_ports_active = axil_sync[2];

    initial begin
        cycle = 0;
        axil_cycle = 0;
        core_sync = 3'b000;
        axil_sync = 3'b000;
    end

    // reset synchronizers as the block sees them
    always @(posedge clk) begin
        cycle <= cycle + 1;
        core_sync <= {core_sync[1:0], rst_n};
    end

    always @(posedge axil_clk) begin
        axil_cycle <= axil_cycle + 1;
        axil_sync <= {axil_sync[1:0], axil_rst_n};
    end

    // run state
    string test;
    bit monitor_on;
    bit axil_monitor_on;
    bit junk;
    bit axil_busy;
    int tready_mode;
    longint budget;

    logic [63:0] stimulus [STIMULUS_WORDS];
    logic [63:0] expected_pixels [PIXEL_WORDS];
    logic [63:0] expected_peaks [PEAK_WORDS];
    int pixel_offset [SEGMENTS];
    int outputs_expected [SEGMENTS];
    int outputs_seen [SEGMENTS];
    int segments_loaded;
    int peaks_loaded;

    // report only the first failure, since other processes run on until the end of the time step
    bit failed;

    task automatic fail(input string message);
        if (!failed)
            $display("BENCH FAIL %s: %s", test, message);
        failed = 1'b1;
        $finish;
    endtask

    // input side, seen at each falling clk edge
    int stream_index;
    int segment;
    bit locked;
    bit was_active;
    bit pipe_valid [4];
    int pipe_index [4];
    int pipe_segment [4];
    int accepted_before [4];
    logic [13:0] history [2048];
    longint sampled_at [2048];
    longint ready_at [STIMULUS_WORDS];

    // input gaps in cycles, between transfers at the pins
    bit transfer_seen;
    int gap_length;
    int gaps_counted [1:64];
    int gaps_longer;

    // output side
    int latency_pixels_min;
    int latency_pixels_max;
    longint latency_cycles_max;
    longint frame_starts [$];
    longint pixels_checked;

    // strong pixels and row ends before each output of the running segment
    int output_segment;
    int strong_seen;
    int row_ends_seen;
    bit last_tlast;
    int strong_before [STIMULUS_WORDS];
    int row_ends_before [STIMULUS_WORDS];

    // peak link
    longint ready_cycles;
    bit peak_matched [PEAK_WORDS];
    int peaks_received [SEGMENTS];
    int peaks_timed;
    longint wait_longest;
    longint wait_longest_bound;
    longint margin_least;
    longint margin_least_wait;
    bit have_first;
    logic [63:0] first_beat;
    bit beat_waiting;
    logic [63:0] waiting_data;
    logic waiting_last;
    bit second_due;

    initial begin
        failed = 1'b0;
        monitor_on = 1'b0;
        axil_monitor_on = 1'b0;
        junk = 1'b0;
        axil_busy = 1'b0;
        tready_mode = TREADY_HIGH;
        stream_index = 0;
        segment = 0;
        locked = 1'b0;
        was_active = 1'b0;
        for (int i = 0; i < 4; i++) begin
            pipe_valid[i] = 1'b0;
            pipe_index[i] = 0;
            pipe_segment[i] = 0;
            accepted_before[i] = 0;
        end
        for (int i = 0; i < SEGMENTS; i++) begin
            outputs_seen[i] = 0;
            peaks_received[i] = 0;
        end
        for (int i = 0; i < PEAK_WORDS; i++)
            peak_matched[i] = 1'b0;
        transfer_seen = 1'b0;
        gap_length = 0;
        for (int i = 1; i <= 64; i++)
            gaps_counted[i] = 0;
        gaps_longer = 0;
        output_segment = -1;
        strong_seen = 0;
        row_ends_seen = 0;
        last_tlast = 1'b0;
        ready_cycles = 0;
        peaks_timed = 0;
        wait_longest = -1;
        wait_longest_bound = 0;
        margin_least = 1 << 30;
        margin_least_wait = 0;
        latency_pixels_min = 1 << 30;
        latency_pixels_max = 0;
        latency_cycles_max = 0;
        pixels_checked = 0;
        have_first = 1'b0;
        beat_waiting = 1'b0;
        second_due = 1'b0;
    end

    function automatic logic [3:0] expected_nibble(input int seg, input int index);
        logic [63:0] word;
        word = expected_pixels[pixel_offset[seg] + 1 + index / 16];
        return word[60 - 4 * (index % 16) +: 4];
    endfunction

    task automatic check_pixel_output();
        int slot;
        int index;
        int seg;
        bit due;
        logic [3:0] nibble;
        logic [15:0] word;
        longint cycles;
        int pixels;

        if (!core_ports_active) begin
            if (m_axis_tvalid !== 1'b0 || m_peak_tvalid !== 1'b0)
                fail($sformatf("an east output is valid at cycle %0d, from the third clk edge after rst_n fell", cycle));
            return;
        end

        slot = int'((cycle - 2) & 3);
        due = pipe_valid[slot] && pipe_index[slot] >= LATENCY;
        if (m_axis_tvalid !== due) begin
            if (due && !core_active)
                fail($sformatf("m_axis_tvalid cleared at cycle %0d, before the third clk edge after rst_n fell, with pixel %0d of segment %0d due",
                               cycle, pipe_index[slot] - LATENCY, pipe_segment[slot]));
            else if (due)
                fail($sformatf("m_axis_tvalid low at cycle %0d where pixel %0d of segment %0d is due (%0d accepted pixels after it)",
                               cycle, pipe_index[slot] - LATENCY, pipe_segment[slot], LATENCY));
            else
                fail($sformatf("m_axis_tvalid is %b at cycle %0d with no pixel due", m_axis_tvalid, cycle));
        end
        if (!due)
            return;

        seg = pipe_segment[slot];
        index = pipe_index[slot] - LATENCY;
        if (seg >= segments_loaded || index >= outputs_expected[seg])
            fail($sformatf("pixel %0d of segment %0d is past the model's output", index, seg));
        nibble = expected_nibble(seg, index);
        word = {nibble[1], nibble[0], history[index % 2048]};
        if (m_axis_tdata !== word || m_axis_tuser !== nibble[2] || m_axis_tlast !== nibble[3])
            fail($sformatf("pixel %0d of segment %0d: got data %h tuser %b tlast %b, expected data %h tuser %b tlast %b",
                           index, seg, m_axis_tdata, m_axis_tuser, m_axis_tlast, word, nibble[2], nibble[3]));
        outputs_seen[seg]++;
        pixels_checked++;

        if (seg != output_segment) begin
            output_segment = seg;
            strong_seen = 0;
            row_ends_seen = 0;
        end
        strong_before[index] = strong_seen;
        row_ends_before[index] = row_ends_seen;
        strong_seen += int'(nibble[1]);
        row_ends_seen += int'(nibble[2] || index == 0 || last_tlast);
        last_tlast = nibble[3];

        // latency in accepted pixels and in clock cycles at the receiver
        pixels = accepted_before[int'((cycle - 1) & 3)] - 1 - index;
        cycles = cycle + 1 - sampled_at[index % 2048];
        if (pixels < latency_pixels_min) latency_pixels_min = pixels;
        if (pixels > latency_pixels_max) latency_pixels_max = pixels;
        if (cycles > latency_cycles_max) latency_cycles_max = cycles;
        if (m_axis_tuser)
            frame_starts.push_back(cycle);
    endtask

    // a sent peak against the model's, and its wait against the bound
    task automatic take_peak(input logic [63:0] first, input logic [63:0] second);
        int found;
        int close;
        int start;
        int strong_pixels;
        int row_ends;
        longint waited;
        longint bound;

        found = -1;
        for (int k = 0; k < peaks_loaded && found < 0; k++)
            if (!peak_matched[k] && expected_peaks[1 + 3 * k][7:0] == 8'(segment) &&
                expected_peaks[2 + 3 * k] == first && expected_peaks[3 + 3 * k] == second)
                found = k;
        if (found < 0)
            fail($sformatf("segment %0d: peak not found in the model: %s", segment, describe(first, second)));
        peak_matched[found] = 1'b1;
        peaks_received[segment]++;

        close = int'(expected_peaks[1 + 3 * found][63:32]);
        start = close + CLOSE_DELAY;
        if (start >= stream_index || output_segment != segment || close >= outputs_seen[segment])
            fail($sformatf("segment %0d: peak sent at cycle %0d, before input pixel %0d that lets its row end at pixel %0d act: %s",
                           segment, cycle, start, close, describe(first, second)));
        strong_pixels = strong_seen - strong_before[close];
        row_ends = row_ends_seen - row_ends_before[close];
        waited = ready_cycles - ready_at[start];
        bound = WAIT_BASE + WAIT_PER_STRONG * strong_pixels + WAIT_PER_ROW_END * row_ends;
        if (waited > bound)
            fail($sformatf("segment %0d: peak sent %0d cycles with m_peak_tready high after input pixel %0d, over the bound of %0d (%0d strong pixels and %0d row ends out since pixel %0d): %s",
                           segment, waited, start, bound, strong_pixels, row_ends, close, describe(first, second)));
        peaks_timed++;
        if (waited > wait_longest) begin
            wait_longest = waited;
            wait_longest_bound = bound;
        end
        if (bound - waited < margin_least) begin
            margin_least = bound - waited;
            margin_least_wait = waited;
        end
    endtask

    task automatic check_peak_link();
        if (!core_ports_active) begin
            have_first = 1'b0;
            beat_waiting = 1'b0;
            second_due = 1'b0;
            return;
        end
        if (m_peak_tvalid !== 1'b0 && m_peak_tvalid !== 1'b1)
            fail("m_peak_tvalid is unknown");
        if (beat_waiting && (m_peak_tvalid !== 1'b1 || m_peak_tdata !== waiting_data || m_peak_tlast !== waiting_last))
            fail($sformatf("m_peak beat changed at cycle %0d while waiting for m_peak_tready%s", cycle,
                           core_active ? "" : ", before the third clk edge after rst_n fell"));
        if (second_due && (m_peak_tvalid !== 1'b1 || m_peak_tlast !== 1'b1))
            fail($sformatf("second beat of a peak not sent right after the first, cycle %0d", cycle));

        // the core is in reset and m_peak_tready is ignored, while the link register still holds its beat
        if (!core_active) begin
            have_first = 1'b0;
            beat_waiting = 1'b0;
            second_due = 1'b0;
            return;
        end

        if (m_peak_tready === 1'b1)
            ready_cycles++;
        beat_waiting = m_peak_tvalid && !m_peak_tready;
        waiting_data = m_peak_tdata;
        waiting_last = m_peak_tlast;
        second_due = m_peak_tvalid && m_peak_tready && !m_peak_tlast;
        if (!(m_peak_tvalid && m_peak_tready))
            return;

        if (!m_peak_tlast) begin
            if (have_first)
                fail("two first beats in a row on the peak link");
            have_first = 1'b1;
            first_beat = m_peak_tdata;
        end else begin
            if (!have_first)
                fail("a second beat with no first beat on the peak link");
            have_first = 1'b0;
            take_peak(first_beat, m_peak_tdata);
        end
    endtask

    task automatic take_transfer();
        int slot;
        bit accepted;

        slot = int'(cycle & 3);
        if (!core_active) begin
            if (was_active)
                segment++;
            locked = 1'b0;
            stream_index = 0;
        end
        was_active = core_active;
        if (core_active && s_axis_tvalid) begin
            if (transfer_seen && gap_length > 64)
                gaps_longer++;
            else if (transfer_seen && gap_length > 0)
                gaps_counted[gap_length]++;
            transfer_seen = 1'b1;
            gap_length = 0;
        end else if (core_active) begin
            gap_length++;
        end
        accepted_before[slot] = stream_index;
        accepted = core_active && s_axis_tvalid && !junk && (locked || s_axis_tuser);
        pipe_valid[slot] = accepted;
        pipe_index[slot] = stream_index;
        pipe_segment[slot] = segment;
        if (accepted) begin
            locked = 1'b1;
            history[stream_index % 2048] = s_axis_tdata[13:0];
            sampled_at[stream_index % 2048] = cycle + 1;
            ready_at[stream_index] = ready_cycles;
            stream_index++;
        end
    endtask

    task automatic check_axil_reset();
        if (axil_ports_active)
            return;
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
            s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
            fail($sformatf("an AXI4-Lite READY or VALID is high at axil_clk cycle %0d, from the third edge after axil_rst_n fell",
                           axil_cycle));
    endtask

    // outputs are stable at the falling edge, and inputs were driven a quarter period after the rising edge
    always @(negedge clk) begin
        if (monitor_on) begin
            check_pixel_output();
            check_peak_link();
            take_transfer();
        end
        if (axil_monitor_on && axil_clk)
            check_axil_reset();
    end

    // peak link ready
    always @(posedge clk) begin
        #(quarter_period);
        case (tready_mode)
            TREADY_HIGH: m_peak_tready = 1'b1;
            TREADY_LOW: m_peak_tready = 1'b0;
            TREADY_RANDOM: m_peak_tready = ($urandom % 4) != 0;
            default: ;
        endcase
    end

    // watchdog
    initial begin
        budget = 0;
        wait (budget != 0);
        while (cycle < budget)
            @(posedge clk);
        fail($sformatf("watchdog expired after %0d cycles", cycle));
    end

    // pixel input, one transfer or idle cycle per call
    task automatic drive(input bit valid, input logic [15:0] word, input bit is_junk = 1'b0);
        @(posedge clk);
        #(quarter_period);
        junk = is_junk;
        s_axis_tvalid = valid;
        if (valid) begin
            s_axis_tdata = {2'($urandom), word[13:0]};
            s_axis_tuser = word[14];
            s_axis_tlast = word[15];
        end else begin
            s_axis_tdata = 16'($urandom);
            s_axis_tuser = 1'($urandom);
            s_axis_tlast = 1'($urandom);
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) drive(1'b0, 16'h0000);
    endtask

    // register interface, driven a quarter clk period after each axil_clk rising edge
    task automatic axil_drive_point();
        @(posedge axil_clk);
        #(quarter_period);
    endtask

    // handshakes are judged at the falling clk edge inside the high half of axil_clk,
    // and take place at the next axil_clk rising edge
    task automatic axil_access(input bit do_write, input logic [7:0] write_address, input logic [31:0] write_data,
                               input logic [3:0] strobe, input bit do_read, input logic [7:0] read_address,
                               output logic [31:0] read_data, output longint write_edge, output longint read_edge,
                               output longint response_cycle);
        bit aw_pending;
        bit w_pending;
        bit b_pending;
        bit ar_pending;
        bit r_pending;
        bit aw_taken;
        bit w_taken;
        bit b_taken;
        bit ar_taken;
        bit r_taken;
        bit b_due;
        bit r_due;

        if (axil_clk !== 1'b1)
            axil_drive_point();
        aw_pending = do_write;
        w_pending = do_write;
        b_pending = do_write;
        ar_pending = do_read;
        r_pending = do_read;
        b_due = 1'b0;
        r_due = 1'b0;
        read_data = 32'h0;
        write_edge = -1;
        read_edge = -1;
        response_cycle = -1;
        if (do_write) begin
            s_axil_awaddr = write_address;
            s_axil_awvalid = 1'b1;
            s_axil_wdata = write_data;
            s_axil_wstrb = strobe;
            s_axil_wvalid = 1'b1;
            s_axil_bready = 1'b1;
        end
        if (do_read) begin
            s_axil_araddr = read_address;
            s_axil_arvalid = 1'b1;
            s_axil_rready = 1'b1;
        end

        while (aw_pending || w_pending || b_pending || ar_pending || r_pending) begin
            @(negedge clk);
            if (axil_cycle > budget)
                fail("AXI4-Lite access never completed");
            aw_taken = aw_pending && s_axil_awready === 1'b1;
            w_taken = w_pending && s_axil_wready === 1'b1;
            b_taken = b_pending && !aw_pending && s_axil_bvalid === 1'b1;
            ar_taken = ar_pending && s_axil_arready === 1'b1;
            r_taken = r_pending && !ar_pending && s_axil_rvalid === 1'b1;
            if (aw_taken != w_taken)
                fail("s_axil_awready and s_axil_wready are not asserted together");
            if (b_due && !b_taken)
                fail("s_axil_bvalid does not follow the write in the next cycle");
            if (r_due && !r_taken)
                fail("s_axil_rvalid does not follow the read in the next cycle");
            if (b_pending && aw_pending && s_axil_bvalid !== 1'b0)
                fail("s_axil_bvalid before the write was accepted");
            if (r_pending && ar_pending && s_axil_rvalid !== 1'b0)
                fail("s_axil_rvalid before the read was accepted");
            if (b_taken) begin
                response_cycle = cycle;
                if (s_axil_bresp !== 2'b00)
                    fail($sformatf("write response %b", s_axil_bresp));
            end
            if (r_taken) begin
                read_data = s_axil_rdata;
                if (s_axil_rresp !== 2'b00)
                    fail($sformatf("read response %b", s_axil_rresp));
            end

            axil_drive_point();
            b_due = aw_taken;
            r_due = ar_taken;
            if (aw_taken) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
                aw_pending = 1'b0;
                w_pending = 1'b0;
                write_edge = axil_cycle;
            end
            if (b_taken) begin
                s_axil_bready = 1'b0;
                b_pending = 1'b0;
            end
            if (ar_taken) begin
                s_axil_arvalid = 1'b0;
                ar_pending = 1'b0;
                read_edge = axil_cycle;
            end
            if (r_taken) begin
                s_axil_rready = 1'b0;
                r_pending = 1'b0;
            end
        end
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data, output longint response_cycle);
        logic [31:0] unused;
        longint write_edge;
        longint read_edge;
        axil_access(1'b1, address, data, 4'hF, 1'b0, 8'h00, unused, write_edge, read_edge, response_cycle);
    endtask

    task automatic register_read(input logic [7:0] address, output logic [31:0] data);
        longint write_edge;
        longint read_edge;
        longint response_cycle;
        axil_access(1'b0, 8'h00, 32'h0, 4'h0, 1'b1, address, data, write_edge, read_edge, response_cycle);
    endtask

    function automatic string register_name(input logic [7:0] address);
        case (address & 8'hFC)
            8'h00: return "ID";
            8'h04: return "CONTROL";
            8'h08: return "SIGMA_BRIGHT";
            8'h0C: return "SIGMA_STRONG";
            8'h10: return "MIN_COUNT";
            8'h14: return "STATUS";
            8'h18: return "FRAME_COUNT";
            8'h1C: return "PEAK_COUNT";
            8'h20: return "DROP_COUNT";
            8'h24: return "OVERFLOW_COUNT";
            8'h28: return "FRAMING_COUNT";
            default: return $sformatf("address %h", address);
        endcase
    endfunction

    task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] value;
        register_read(address, value);
        if (value !== expected)
            fail($sformatf("%s reads %h, expected %h", register_name(address), value, expected));
    endtask

    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        longint response_cycle;
        register_write(address, data, response_cycle);
    endtask

    // register interface run
    task automatic register_checks();
        logic [7:0] unlisted [7] = '{8'h2C, 8'h30, 8'h3C, 8'h40, 8'h80, 8'hC4, 8'hFC};
        logic [7:0] shared [3] = '{8'h08, 8'h10, 8'h04};
        logic [31:0] defaults [11] = '{ID_VALUE, 32'h1, 32'h40, 32'h30, 32'h2, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        longint write_edge;
        longint read_edge;
        longint response_cycle;
        int together;

        axil_drive_point();

        // identification and reset values
        for (int i = 0; i < 11; i++)
            expect_read(8'(4 * i), defaults[i]);

        // unlisted addresses read zero and ignore writes
        foreach (unlisted[i]) begin
            write_register(unlisted[i], 32'hFFFFFFFF);
            expect_read(unlisted[i], 32'h0);
        end
        for (int i = 0; i < 11; i++)
            expect_read(8'(4 * i), defaults[i]);

        // widths of the writable registers
        write_register(8'h08, 32'hA5A5A5A5);
        expect_read(8'h08, 32'hA5);
        write_register(8'h08, 32'h5A);
        expect_read(8'h08, 32'h5A);
        write_register(8'h0C, 32'hFFFFFFFF);
        expect_read(8'h0C, 32'hFF);
        write_register(8'h10, 32'hFFFFFFFF);
        expect_read(8'h10, 32'hFFF);
        write_register(8'h10, 32'h123);
        expect_read(8'h10, 32'h123);
        write_register(8'h04, 32'hFFFFFFFE);
        expect_read(8'h04, 32'h2);
        write_register(8'h04, 32'h0);
        expect_read(8'h04, 32'h0);
        write_register(8'h04, 32'h1);
        expect_read(8'h04, 32'h1);

        // address bits 1:0 and the write strobes are ignored
        expect_read(8'h03, ID_VALUE);
        write_register(8'h0B, 32'h11);
        expect_read(8'h08, 32'h11);
        expect_read(8'h09, 32'h11);
        axil_access(1'b1, 8'h0C, 32'h22, 4'h0, 1'b0, 8'h00, value, write_edge, read_edge, response_cycle);
        expect_read(8'h0C, 32'h22);

        // read-only registers
        write_register(8'h00, 32'h0);
        expect_read(8'h00, ID_VALUE);
        for (int address = 32'h18; address <= 32'h28; address += 4) begin
            write_register(8'(address), 32'h55);
            expect_read(8'(address), 32'h0);
        end
        write_register(8'h14, 32'hFFFFFFFF);
        expect_read(8'h14, 32'h0);

        // a read and a write of one register presented together
        together = 0;
        foreach (shared[i]) begin
            register_read(shared[i], old_value);
            new_value = (shared[i] == 8'h04) ? 32'h3 : 32'h3C + 32'(i);
            axil_access(1'b1, shared[i], new_value, 4'hF, 1'b1, shared[i], value, write_edge, read_edge, response_cycle);
            if (write_edge == read_edge) begin
                together++;
                if (value !== old_value)
                    fail($sformatf("%s read with a write in the same cycle returns %h, expected the old %h",
                                   register_name(shared[i]), value, old_value));
            end else if (value !== (read_edge < write_edge ? old_value : new_value)) begin
                fail($sformatf("%s read next to a write returns %h", register_name(shared[i]), value));
            end
            expect_read(shared[i], new_value);
        end
        if (together == 0)
            $display("note: the read and the write were never accepted in the same cycle");
        write_register(8'h04, 32'h1);

        // a read and a write of different registers together
        axil_access(1'b1, 8'h10, 32'h7, 4'hF, 1'b1, 8'h0C, value, write_edge, read_edge, response_cycle);
        if (value !== 32'h22)
            fail($sformatf("SIGMA_STRONG read beside a MIN_COUNT write returns %h", value));
        expect_read(8'h10, 32'h7);

        // back-to-back writes and reads
        write_register(8'h08, 32'h41);
        write_register(8'h0C, 32'h42);
        write_register(8'h10, 32'h43);
        write_register(8'h08, 32'h44);
        expect_read(8'h08, 32'h44);
        expect_read(8'h0C, 32'h42);
        expect_read(8'h10, 32'h43);
        expect_read(8'h00, ID_VALUE);

        stalled_write();
        stalled_read();

        // reset values again for the pixel stream that follows
        write_register(8'h04, 32'h1);
        write_register(8'h08, 32'h40);
        write_register(8'h0C, 32'h30);
        write_register(8'h10, 32'h2);
        for (int i = 0; i < 11; i++)
            expect_read(8'(4 * i), defaults[i]);
    endtask

    // no second write is taken while the first one's response waits
    task automatic stalled_write();
        int stall;
        bit taken;

        s_axil_awaddr = 8'h08;
        s_axil_wdata = 32'h51;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b0;
        do begin
            @(negedge clk);
            if (axil_cycle > budget)
                fail("stalled write never accepted");
            taken = s_axil_awready === 1'b1;
            axil_drive_point();
        end while (!taken);

        // offer a second write while the response is held
        s_axil_awaddr = 8'h0C;
        s_axil_wdata = 32'h52;
        stall = 0;
        while (stall < 5) begin
            @(negedge clk);
            if (s_axil_bvalid !== 1'b1)
                fail("s_axil_bvalid not held until s_axil_bready");
            if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0)
                fail("a write was accepted while s_axil_bvalid was high");
            axil_drive_point();
            stall++;
        end

        s_axil_bready = 1'b1;
        @(negedge clk);
        axil_drive_point();
        s_axil_bready = 1'b0;
        do begin
            @(negedge clk);
            if (axil_cycle > budget)
                fail("second write never accepted");
            taken = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
            axil_drive_point();
        end while (!taken);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        do begin
            @(negedge clk);
            taken = s_axil_bvalid === 1'b1;
            axil_drive_point();
        end while (!taken);
        s_axil_bready = 1'b0;
        expect_read(8'h08, 32'h51);
        expect_read(8'h0C, 32'h52);
    endtask

    // no second read is taken while the first one's data waits
    task automatic stalled_read();
        int stall;
        bit taken;
        logic [31:0] value;

        s_axil_araddr = 8'h08;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b0;
        do begin
            @(negedge clk);
            if (axil_cycle > budget)
                fail("stalled read never accepted");
            taken = s_axil_arready === 1'b1;
            axil_drive_point();
        end while (!taken);

        s_axil_araddr = 8'h0C;
        stall = 0;
        while (stall < 5) begin
            @(negedge clk);
            if (s_axil_rvalid !== 1'b1)
                fail("s_axil_rvalid not held until s_axil_rready");
            if (s_axil_rdata !== 32'h51)
                fail("s_axil_rdata changed while waiting for s_axil_rready");
            if (s_axil_arready !== 1'b0)
                fail("a read was accepted while s_axil_rvalid was high");
            axil_drive_point();
            stall++;
        end

        s_axil_rready = 1'b1;
        @(negedge clk);
        axil_drive_point();
        s_axil_rready = 1'b0;
        do begin
            @(negedge clk);
            if (axil_cycle > budget)
                fail("second read never accepted");
            taken = s_axil_arready === 1'b1;
            axil_drive_point();
        end while (!taken);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        do begin
            @(negedge clk);
            taken = s_axil_rvalid === 1'b1;
            value = s_axil_rdata;
            axil_drive_point();
        end while (!taken);
        s_axil_rready = 1'b0;
        if (value !== 32'h52)
            fail($sformatf("second read returns %h", value));
    endtask

    // a read of ID and an ignored write to it, both accepted, with their responses left waiting
    task automatic hold_responses();
        bit write_taken;
        bit read_taken;

        s_axil_awaddr = 8'h00;
        s_axil_wdata = 32'h0;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1'b1;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b0;
        s_axil_araddr = 8'h00;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b0;
        write_taken = 1'b0;
        read_taken = 1'b0;
        while (!(write_taken && read_taken)) begin
            @(negedge clk);
            if (axil_cycle > budget)
                fail("AXI4-Lite access never completed");
            write_taken |= s_axil_awready === 1'b1;
            read_taken |= s_axil_arready === 1'b1;
            axil_drive_point();
            if (write_taken) begin
                s_axil_awvalid = 1'b0;
                s_axil_wvalid = 1'b0;
            end
            if (read_taken)
                s_axil_arvalid = 1'b0;
        end
        @(negedge clk);
        if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1 || s_axil_rdata !== ID_VALUE)
            fail("the held AXI4-Lite responses are not waiting before the register-interface reset");
        axil_drive_point();
    endtask

    // register-interface reset alongside the pixel stream
    task automatic axil_reset(input int axil_cycles, input logic [7:0] address, input logic [31:0] expected);
        logic [31:0] value;
        axil_busy = 1'b1;
        axil_drive_point();
        hold_responses();
        axil_rst_n = 1'b0;

        // the response registers hold through the second axil_clk edge and clear at the third
        for (int edge_count = 1; edge_count <= axil_cycles; edge_count++) begin
            axil_drive_point();
            if (edge_count > 3)
                continue;
            @(negedge clk);
            if (edge_count < 3 && (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1 || s_axil_rdata !== ID_VALUE))
                fail($sformatf("a held AXI4-Lite response changed at axil_clk edge %0d after axil_rst_n fell", edge_count));
            if (edge_count == 3 && (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
                fail("a held AXI4-Lite response is still valid after the third axil_clk edge after axil_rst_n fell");
        end
        axil_rst_n = 1'b1;

        // the first cycle after the release has passed the synchronizer
        repeat (2) axil_drive_point();
        register_read(address, value);
        if (value !== expected)
            fail($sformatf("%s reads %h in the first cycle after the register-interface reset, expected %h",
                           register_name(address), value, expected));
        axil_busy = 1'b0;
    endtask

    function automatic string describe(input logic [63:0] first, input logic [63:0] second);
        return $sformatf("frame %0d, %0d pixels, intensity %0d, column sum %0d, row sum %0d, saturated %b, edge %b",
                         second[60:53], second[52:36], first[63:36], first[35:0], second[35:0], second[61], second[62]);
    endfunction

    // model peaks of one segment that were never sent
    task automatic check_peaks(input int seg, input int mode);
        int got;
        int dropped;
        logic [31:0] value;
        logic [63:0] first;
        logic [63:0] second;

        got = peaks_received[seg];
        for (int k = 0; k < peaks_loaded; k++) begin
            if (expected_peaks[1 + 3 * k][7:0] != 8'(seg) || peak_matched[k])
                continue;
            first = expected_peaks[2 + 3 * k];
            second = expected_peaks[3 + 3 * k];
            if (mode == PEAKS_EXACT || (mode == PEAKS_SUBSET && expected_peaks[1 + 3 * k][8]))
                fail($sformatf("segment %0d: peak never received (%0d received): %s", seg, got, describe(first, second)));
        end

        if (mode == PEAKS_DROPPED) begin
            register_read(8'h20, value);
            dropped = 0;
            for (int k = 0; k < peaks_loaded; k++)
                if (expected_peaks[1 + 3 * k][7:0] == 8'(seg))
                    dropped++;
            dropped -= got;
            if (value != 32'(dropped))
                fail($sformatf("%0d peaks sent and DROP_COUNT is %0d, the model closed %0d", got, value, got + dropped));
        end
    endtask

    task automatic check_outputs(input int seg);
        if (outputs_seen[seg] != outputs_expected[seg])
            fail($sformatf("segment %0d: %0d pixels out, the model has %0d", seg, outputs_seen[seg], outputs_expected[seg]));
    endtask

    // core reset in mid-traffic
    task automatic core_reset(input int cycles, input int mode, input bit take_beat, input bit read_during,
                              input bit streaming);
        int waited;
        logic [31:0] value;
        int ended;

        ended = segment;
        if (streaming) begin
            // rst_n falls as the last pixel is driven, so that pixel is still accepted at the first
            // edge. its output is due just after the second edge, where the core reset acts, and
            // the output register holds it until the third edge.
            rst_n = 1'b0;
            drive(1'b1, {2'b01, 14'($urandom)}, 1'b1);
            @(negedge clk);
            if (m_axis_tvalid !== 1'b1)
                fail("the pixel output was not valid in the cycle before the core reset acts");
            @(negedge clk);
            if (m_axis_tvalid !== 1'b1)
                fail("the pixel output was cleared at the second clk edge after rst_n fell");
        end else begin
            if (take_beat) begin
                // take the first beat of a waiting peak, then reset before its second
                tready_mode = TREADY_HELD;
                m_peak_tready = 1'b0;
                waited = 0;
                drive(1'b0, 16'h0);
                while (!(m_peak_tvalid === 1'b1 && m_peak_tlast === 1'b0)) begin
                    if (++waited > 4000)
                        fail("no peak waiting for a reset between its two beats");
                    drive(1'b0, 16'h0);
                end
                m_peak_tready = 1'b1;
                drive(1'b0, 16'h0);
                m_peak_tready = 1'b0;
            end else begin
                drive(1'b0, 16'h0);
            end
            rst_n = 1'b0;
            drive(1'b0, 16'h0);
        end

        // transfers while in reset must all be discarded
        tready_mode = TREADY_RANDOM;
        fork
            begin
                if (read_during) begin
                    repeat (4) axil_drive_point();
                    register_read(8'h18, value);
                    if (value !== 32'h0)
                        fail($sformatf("FRAME_COUNT reads %0d during the core reset", value));
                end
            end
            begin
                for (int i = 0; i < cycles; i++)
                    drive(1'b1, {2'b01, 14'($urandom)}, 1'b1);
            end
        join
        // the two transfers before the release has passed the synchronizer are discarded too
        drive(1'b1, 16'h4000, 1'b1);
        rst_n = 1'b1;
        drive(1'b1, 16'hC000, 1'b1);
        tready_mode = TREADY_HIGH;

        if (segment != ended + 1)
            fail("the core reset was not seen");
        check_outputs(ended);
        check_peaks(ended, mode);
    endtask

    // command interpreter
    initial begin : main
        logic [63:0] word;
        logic [63:0] reset_word;
        logic [3:0] op;
        longint response_cycle;
        int pc;
        int offset;
        int final_mode;
        int gaps;
        real rate;

        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 24'h0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 16'h0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        m_peak_tready = 1'b1;
        s_axil_awaddr = 8'h0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = 32'h0;
        s_axil_wstrb = 4'h0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = 8'h0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        final_mode = PEAKS_EXACT;

        if (!$value$plusargs("test=%s", test))
            fail("no +test=NAME given");
        $readmemh($sformatf("tests/cases/%s/stimulus.hex", test), stimulus);
        $readmemh($sformatf("tests/cases/%s/pixels.hex", test), expected_pixels);
        $readmemh($sformatf("tests/cases/%s/peaks.hex", test), expected_peaks);
        if (stimulus[0][63:60] !== OP_BUDGET)
            fail($sformatf("cannot read tests/cases/%s", test));
        budget = longint'(stimulus[0][31:0]);

        // segment table of the expected pixels
        segments_loaded = int'(expected_pixels[0]);
        if (segments_loaded < 1 || segments_loaded > SEGMENTS)
            fail($sformatf("tests/cases/%s/pixels.hex holds %0d segments", test, segments_loaded));
        offset = 1;
        for (int i = 0; i < segments_loaded; i++) begin
            pixel_offset[i] = offset;
            outputs_expected[i] = int'(expected_pixels[offset]);
            offset += 1 + (outputs_expected[i] + 15) / 16;
        end
        peaks_loaded = int'(expected_peaks[0]);

        // both resets are asserted after two axil_clk cycles rather than from time zero, so the
        // synchronizer outputs fall. in a two-state simulation only that edge resets the flops
        // behind closed clock gates. checks start once the resets have acted.
        repeat (4) @(posedge clk);
        #(quarter_period);
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        repeat (6) @(posedge clk);
        monitor_on = 1'b1;
        axil_monitor_on = 1'b1;
        repeat (4) @(posedge clk);
        #(quarter_period);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        idle(4);

        pc = 1;
        forever begin
            word = stimulus[pc];
            pc++;
            op = word[63:60];

            // the stream stops for one cycle before any command that pauses it
            if (s_axis_tvalid && op != OP_PIXEL && op != OP_IDLE && op != OP_TREADY && op != OP_AXIL_RESET && op != OP_CORE_RESET)
                drive(1'b0, 16'h0);

            case (op)
                OP_PIXEL: drive(1'b1, word[15:0], word[16]);
                OP_IDLE: idle(int'(word[31:0]));
                OP_WRITE: begin
                    wait (!axil_busy);
                    axil_drive_point();
                    register_write(word[39:32], word[31:0], response_cycle);

                    // the earliest start of frame that must take the new value
                    while (cycle + 2 < response_cycle + 4)
                        drive(1'b0, 16'h0);
                end
                OP_READ: begin
                    wait (!axil_busy);
                    axil_drive_point();
                    expect_read(word[39:32], word[31:0]);
                end
                OP_CORE_RESET: core_reset(int'(word[31:0]), int'(word[35:32]), word[36], word[37], word[38]);
                OP_AXIL_RESET: begin
                    wait (!axil_busy);
                    axil_busy = 1'b1;
                    reset_word = word;
                    fork
                        axil_reset(int'(reset_word[55:48]), reset_word[47:40], reset_word[31:0]);
                    join_none
                end
                OP_TREADY: tready_mode = int'(word[1:0]);
                OP_ALIGN: begin
                    // the next transfer is sampled on a rising edge of axil_clk for phase 0
                    while (axil_clk !== (word[0] == 1'b0))
                        drive(1'b0, 16'h0);
                end
                OP_REGISTER_CHECKS: begin
                    wait (!axil_busy);
                    register_checks();
                end
                OP_WAIT_AXIL: begin
                    while (axil_busy)
                        drive(1'b0, 16'h0);
                end
                OP_END: begin
                    final_mode = int'(word[3:0]);
                    break;
                end
                default: fail($sformatf("unknown command %h at word %0d", word, pc - 1));
            endcase
        end

        wait (!axil_busy);
        idle(2);
        check_outputs(segment);
        check_peaks(segment, final_mode);
        if (pixels_checked > 0 && latency_pixels_min != latency_pixels_max)
            fail($sformatf("latency varies from %0d to %0d accepted pixels", latency_pixels_min, latency_pixels_max));

        if (test == "gaps" && (gaps_counted[1] == 0 || gaps_counted[64] == 0 || gaps_longer != 0))
            fail($sformatf("the input gaps are not the run's 1 to 64 cycles: %0d of 1 cycle, %0d of 64 cycles, %0d longer",
                           gaps_counted[1], gaps_counted[64], gaps_longer));

        if (test == "workload" && !failed) begin
            if (frame_starts.size() < 2)
                fail("fewer than two output frame starts");
            rate = 1.0e9 / (real'(frame_starts[1] - frame_starts[0]) * period_ns);
            $display("FIGURE frame_rate_hz %.1f", rate);
            $display("FIGURE latency_cycles %0d", latency_pixels_max);
            $display("latency %0d clock cycles with the input held valid", latency_cycles_max);
        end
        if (!failed) begin
            gaps = 0;
            for (int i = 1; i <= 64; i++)
                gaps += gaps_counted[i];
            $display("input gaps: %0d of 1 to 64 cycles, %0d of 1 cycle, %0d of 64 cycles, %0d longer",
                     gaps, gaps_counted[1], gaps_counted[64], gaps_longer);
            if (pixels_checked > 0)
                $display("latency %0d accepted pixels at every one of %0d output pixels", latency_pixels_max, pixels_checked);
            if (peaks_timed > 0)
                $display("peak wait: longest %0d cycles with m_peak_tready high after the closing row end (bound there %0d), least margin %0d cycles (at a wait of %0d), %0d peaks",
                         wait_longest, wait_longest_bound, margin_least, margin_least_wait, peaks_timed);
            $display("%s: %0d pixels and %0d peaks checked in %0d cycles", test, pixels_checked, peaks_timed, cycle);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
