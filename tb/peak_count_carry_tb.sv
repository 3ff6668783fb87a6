`timescale 1ns / 1ps

module peak_count_carry_tb;

    localparam int ROWS_SENT = 32;
    localparam int PEAKS = 6;
    localparam int BUDGET = 20000;
    localparam logic [13:0] BACKGROUND = 14'd10;
    localparam logic [13:0] SPOT = 14'd100;

    // three peaks below bit 27 and three above it
    localparam logic [31:0] PRESET = 32'h07FF_FFFD;

    localparam logic [7:0] CONTROL = 8'h04;
    localparam logic [7:0] STATUS = 8'h14;
    localparam logic [7:0] FRAME_COUNT = 8'h18;
    localparam logic [7:0] PEAK_COUNT = 8'h1C;
    localparam logic [7:0] DROP_COUNT = 8'h20;
    localparam logic [7:0] OVERFLOW_COUNT = 8'h24;
    localparam logic [7:0] FRAMING_COUNT = 8'h28;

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

    // clocks, with axil_clk rising on every second clk rising edge
    real period_ns;
    real half_period;
    real quarter_period;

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

    initial cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    string test;
    bit failed;

    task automatic fail(input string message);
        if (!failed)
            $display("BENCH FAIL %s: %s", test, message);
        failed = 1'b1;
        $finish;
    endtask

    // watchdog
    initial begin
        wait (cycle >= BUDGET);
        fail($sformatf("watchdog expired after %0d cycles", cycle));
    end

    // one spot in every fourth row, so each peak closes at its own row end
    function automatic int spot_row(input int k);
        return 4 + 4 * k;
    endfunction

    function automatic int spot_column(input int k);
        return 30 + 40 * k;
    endfunction

    function automatic logic [63:0] first_beat(input int k);
        return {28'(SPOT), 36'(int'(SPOT) * spot_column(k))};
    endfunction

    function automatic logic [63:0] second_beat(input int k);
        return {3'b000, 8'd0, 17'd1, 36'(int'(SPOT) * spot_row(k))};
    endfunction

    // pixel input, one transfer or idle cycle per call
    task automatic drive(input bit valid, input logic [13:0] data = 14'd0, input bit tuser = 1'b0,
                         input bit tlast = 1'b0);
        @(posedge clk);
        #(quarter_period);
        s_axis_tvalid = valid;
        s_axis_tdata = {2'b00, data};
        s_axis_tuser = tuser;
        s_axis_tlast = tlast;
    endtask

    task automatic send_rows(input int rows);
        bit spot;
        for (int row = 0; row < rows; row++) begin
            for (int column = 0; column < 256; column++) begin
                spot = 1'b0;
                for (int k = 0; k < PEAKS; k++)
                    spot |= row == spot_row(k) && column == spot_column(k);
                drive(1'b1, spot ? SPOT : BACKGROUND, row == 0 && column == 0, column == 255);
            end
        end
        drive(1'b0);
    endtask

    // register interface, driven a quarter clk period after each axil_clk rising edge and
    // sampled at the falling clk edge inside the high half of axil_clk
    task automatic axil_drive_point();
        @(posedge axil_clk);
        #(quarter_period);
    endtask

    task automatic register_read(input logic [7:0] address, output logic [31:0] data);
        bit taken;

        axil_drive_point();
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        do begin
            @(negedge clk);
            taken = s_axil_arready === 1'b1;
            axil_drive_point();
        end while (!taken);
        s_axil_arvalid = 1'b0;
        do begin
            @(negedge clk);
            taken = s_axil_rvalid === 1'b1;
            data = s_axil_rdata;
            if (taken && s_axil_rresp !== 2'b00)
                fail($sformatf("read response %b", s_axil_rresp));
            axil_drive_point();
        end while (!taken);
        s_axil_rready = 1'b0;
    endtask

    task automatic register_write(input logic [7:0] address, input logic [31:0] data);
        bit taken;

        axil_drive_point();
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        do begin
            @(negedge clk);
            taken = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
            axil_drive_point();
        end while (!taken);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        do begin
            @(negedge clk);
            taken = s_axil_bvalid === 1'b1;
            if (taken && s_axil_bresp !== 2'b00)
                fail($sformatf("write response %b", s_axil_bresp));
            axil_drive_point();
        end while (!taken);
        s_axil_bready = 1'b0;
    endtask

    function automatic string register_name(input logic [7:0] address);
        case (address)
            CONTROL: return "CONTROL";
            STATUS: return "STATUS";
            FRAME_COUNT: return "FRAME_COUNT";
            PEAK_COUNT: return "PEAK_COUNT";
            DROP_COUNT: return "DROP_COUNT";
            OVERFLOW_COUNT: return "OVERFLOW_COUNT";
            FRAMING_COUNT: return "FRAMING_COUNT";
            default: return $sformatf("address %h", address);
        endcase
    endfunction

    task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string when);
        logic [31:0] value;
        register_read(address, value);
        if (value !== expected)
            fail($sformatf("%s reads %h %s, expected %h", register_name(address), value, when, expected));
        else
            $display("%s %h %s", register_name(address), value, when);
    endtask

    // peak link, seen at the falling clk edge
    int peaks_received;
    bit peak_matched [PEAKS];
    bit have_first;
    logic [63:0] first_data;
    bit link_on;

    initial begin
        peaks_received = 0;
        have_first = 1'b0;
        link_on = 1'b0;
        foreach (peak_matched[k])
            peak_matched[k] = 1'b0;
    end

    task automatic take_peak(input logic [63:0] first, input logic [63:0] second);
        int found;
        found = -1;
        for (int k = 0; k < PEAKS && found < 0; k++)
            if (!peak_matched[k] && first == first_beat(k) && second == second_beat(k))
                found = k;
        if (found < 0)
            fail($sformatf("unexpected peak %h %h at cycle %0d", first, second, cycle));
        peak_matched[found] = 1'b1;
        peaks_received++;
    endtask

    always @(negedge clk) begin
        if (link_on && m_peak_tvalid === 1'b1 && m_peak_tready === 1'b1) begin
            if (!m_peak_tlast) begin
                if (have_first)
                    fail("two first beats in a row on the peak link");
                have_first = 1'b1;
                first_data = m_peak_tdata;
            end else begin
                if (!have_first)
                    fail("a second beat with no first beat on the peak link");
                have_first = 1'b0;
                take_peak(first_data, m_peak_tdata);
            end
        end
    end

    // PEAK_COUNT after each peak, while the next one is still rows away
    task automatic follow_count();
        for (int k = 1; k <= PEAKS; k++) begin
            wait (peaks_received >= k);
            if (peaks_received != k)
                fail($sformatf("peak %0d arrived before PEAK_COUNT was read for peak %0d", peaks_received, k));
            repeat (4) @(posedge clk);
            expect_read(PEAK_COUNT, PRESET + 32'(k), $sformatf("after peak %0d", k));
            if (peaks_received != k)
                fail($sformatf("peak %0d arrived while PEAK_COUNT was read for peak %0d", peaks_received, k));
        end
    endtask

    // count reads
    bit streaming;
    bit count_followed;

    initial begin
        streaming = 1'b0;
        count_followed = 1'b0;
        wait (streaming);
        follow_count();
        count_followed = 1'b1;
    end

    initial begin : main
        failed = 1'b0;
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
        if (!$value$plusargs("test=%s", test))
            test = "carry";

        // both resets fall after two axil_clk cycles, so that the synchronizer outputs see an edge
        repeat (4) @(posedge clk);
        #(quarter_period);
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        repeat (10) @(posedge clk);
        #(quarter_period);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        repeat (8) drive(1'b0);
        link_on = 1'b1;
        expect_read(PEAK_COUNT, 32'h0, "after reset");

        // The counter is preset between clock edges with the link idle, so no
        // increment or clear meets the deposit. No peak can close before the
        // stream starts.
        @(negedge clk);
        if (m_peak_tvalid !== 1'b0)
            fail("the peak link is busy at the preset");
        dut.u_peak_queue.peak_count = PRESET;
        expect_read(PEAK_COUNT, PRESET, "after the preset");

        streaming = 1'b1;
        send_rows(ROWS_SENT);
        wait (count_followed);
        repeat (200) drive(1'b0);
        if (peaks_received != PEAKS)
            fail($sformatf("%0d peaks received, expected %0d", peaks_received, PEAKS));

        // the other counters and flags
        expect_read(PEAK_COUNT, PRESET + 32'(PEAKS), "at the end");
        expect_read(FRAME_COUNT, 32'd1, "at the end");
        expect_read(DROP_COUNT, 32'd0, "at the end");
        expect_read(OVERFLOW_COUNT, 32'd0, "at the end");
        expect_read(FRAMING_COUNT, 32'd0, "at the end");
        expect_read(STATUS, 32'd0, "at the end");

        // a clear takes every bit of the count back to zero
        register_write(CONTROL, 32'h3);
        repeat (4) drive(1'b0);
        expect_read(PEAK_COUNT, 32'h0, "while CLEAR_COUNTERS is set");
        register_write(CONTROL, 32'h1);
        repeat (4) drive(1'b0);
        expect_read(PEAK_COUNT, 32'h0, "after CLEAR_COUNTERS is released");
        expect_read(FRAME_COUNT, 32'h0, "after CLEAR_COUNTERS is released");

        $display("%s: %0d peaks sent, PEAK_COUNT from %h to %h, %0d cycles", test, peaks_received,
                 PRESET, PRESET + 32'(PEAKS), cycle);
        $display("BENCH PASS");
        $finish;
    end

endmodule
