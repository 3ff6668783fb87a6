`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam HALF_PERIOD = 3.636;
    localparam CONTROLS = 10;
    localparam CORE_CONTROLS = 5;

    // pins
    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         axil_clk = 1'b0;
    reg         axil_rst_n = 1'b1;
    reg  [15:0] s_axis_tdata = 16'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tuser = 1'b0;
    reg         s_axis_tlast = 1'b0;
    wire [15:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    wire [63:0] m_peak_tdata;
    wire        m_peak_tvalid;
    wire        m_peak_tlast;
    reg         m_peak_tready = 1'b1;
    reg  [7:0]  s_axil_awaddr = 8'd0;
    reg         s_axil_awvalid = 1'b0;
    wire        s_axil_awready;
    reg  [31:0] s_axil_wdata = 32'd0;
    reg  [3:0]  s_axil_wstrb = 4'hF;
    reg         s_axil_wvalid = 1'b0;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    reg         s_axil_bready = 1'b1;
    reg  [7:0]  s_axil_araddr = 8'd0;
    reg         s_axil_arvalid = 1'b0;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    reg         s_axil_rready = 1'b1;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [23:0] scan_in = 24'd0;
    wire [23:0] scan_out;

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

    // axil_clk rises on every second rising edge of clk
    initial begin
        forever begin
            #(HALF_PERIOD);
            clk = 1'b1;
            axil_clk = ~axil_clk;
            #(HALF_PERIOD);
            clk = 1'b0;
        end
    end

    initial begin
        #100000;
        $display("RESET CHECK FAIL: watchdog at %0.1f ns", $realtime);
        $finish;
    end

    // control outputs
    wire [CONTROLS-1:0] controls = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_peak_tvalid, m_peak_tlast,
                                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid};

    function [8*16-1:0] control_name(input integer index);
        case (index)
            9:       control_name = "m_axis_tvalid";
            8:       control_name = "m_axis_tuser";
            7:       control_name = "m_axis_tlast";
            6:       control_name = "m_peak_tvalid";
            5:       control_name = "m_peak_tlast";
            4:       control_name = "s_axil_awready";
            3:       control_name = "s_axil_wready";
            2:       control_name = "s_axil_bvalid";
            1:       control_name = "s_axil_arready";
            default: control_name = "s_axil_rvalid";
        endcase
    endfunction

    // watch every clk cycle, each domain once its reset has acted
    reg              core_checked = 1'b0;
    reg              axil_checked = 1'b0;
    reg [8*48-1:0]   phase = "power-up";
    reg [CONTROLS-1:0] phase_unknown = 0;
    integer          phase_samples = 0;
    integer          samples = 0;
    integer          failures = 0;
    integer          unknown_count [0:CONTROLS-1];
    reg [8*48-1:0]   first_phase [0:CONTROLS-1];
    real             first_time [0:CONTROLS-1];
    integer          pixel_rises = 0;
    integer          peak_rises = 0;
    integer          control;
    integer          index;

    initial begin
        for (index = 0; index < CONTROLS; index = index + 1)
            unknown_count[index] = 0;
    end

    always @(negedge clk) begin
        if (core_checked || axil_checked) begin
            samples = samples + 1;
            phase_samples = phase_samples + 1;
        end
        for (control = 0; control < CONTROLS; control = control + 1) begin
            if ((control >= CONTROLS - CORE_CONTROLS ? core_checked : axil_checked)
                    && controls[control] !== 1'b0 && controls[control] !== 1'b1) begin
                if (unknown_count[control] == 0) begin
                    first_phase[control] = phase;
                    first_time[control] = $realtime;
                end
                unknown_count[control] = unknown_count[control] + 1;
                phase_unknown[control] = 1'b1;
                failures = failures + 1;
            end
        end
    end

    reg last_pixel_valid = 1'b0;
    reg last_peak_valid = 1'b0;

    always @(negedge clk) begin
        if (m_axis_tvalid === 1'b1 && last_pixel_valid !== 1'b1)
            pixel_rises = pixel_rises + 1;
        if (m_peak_tvalid === 1'b1 && last_peak_valid !== 1'b1)
            peak_rises = peak_rises + 1;
        last_pixel_valid = m_axis_tvalid;
        last_peak_valid = m_peak_tvalid;
    end

    task start_phase(input [8*48-1:0] name);
        begin
            phase = name;
            phase_unknown = 0;
            phase_samples = 0;
        end
    endtask

    task end_phase;
        begin
            if (phase_unknown == 0) begin
                $display("%0s: %0d cycles, every checked control output known", phase, phase_samples);
            end else begin
                $write("%0s: %0d cycles, unknown:", phase, phase_samples);
                for (index = CONTROLS - 1; index >= 0; index = index - 1)
                    if (phase_unknown[index])
                        $write(" %0s", control_name(index));
                $write("\n");
            end
        end
    endtask

    // pixel source, with gaps, and a start of frame on request
    reg     pixels_on = 1'b0;
    reg     frame_request = 1'b0;
    integer position = 0;
    integer seed = 1;

    always @(negedge clk) begin
        s_axis_tvalid <= 1'b0;
        s_axis_tuser <= 1'b0;
        s_axis_tlast <= 1'b0;
        if (pixels_on && ($random(seed) & 7) != 0) begin
            if (frame_request)
                position = 0;
            frame_request = 1'b0;
            s_axis_tvalid <= 1'b1;
            s_axis_tuser <= (position == 0);
            s_axis_tlast <= (position % 256 == 255);
            // a saturated pixel now and then makes strong pixels and peaks
            if (position % 61 == 7)
                s_axis_tdata <= 16'h1FFF;
            else if (position % 211 == 3)
                s_axis_tdata <= 16'h2000 | ($random(seed) & 16'h0FFF);
            else
                s_axis_tdata <= $random(seed) & 16'h001F;
            position = (position + 1) % 65536;
        end
    end

    always @(negedge clk)
        m_peak_tready <= $random(seed);

    // register interface
    task register_write(input [7:0] address, input [31:0] data);
        integer cycles;
        begin
            @(negedge axil_clk);
            s_axil_awaddr = address;
            s_axil_wdata = data;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
            cycles = 0;
            @(posedge axil_clk);
            while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && cycles < 16) begin
                cycles = cycles + 1;
                @(posedge axil_clk);
            end
            @(negedge axil_clk);
            s_axil_awvalid = 1'b0;
            s_axil_wvalid = 1'b0;
            s_axil_bready = $random(seed);
            cycles = 0;
            while (s_axil_bvalid === 1'b1 && cycles < 8) begin
                @(negedge axil_clk);
                s_axil_bready = 1'b1;
                cycles = cycles + 1;
            end
        end
    endtask

    task register_read(input [7:0] address);
        integer cycles;
        begin
            @(negedge axil_clk);
            s_axil_araddr = address;
            s_axil_arvalid = 1'b1;
            cycles = 0;
            @(posedge axil_clk);
            while (s_axil_arready !== 1'b1 && cycles < 16) begin
                cycles = cycles + 1;
                @(posedge axil_clk);
            end
            @(negedge axil_clk);
            s_axil_arvalid = 1'b0;
            s_axil_rready = $random(seed);
            cycles = 0;
            while (s_axil_rvalid === 1'b1 && cycles < 8) begin
                @(negedge axil_clk);
                s_axil_rready = 1'b1;
                cycles = cycles + 1;
            end
        end
    endtask

    // default values written back, so that traffic never changes the configuration
    task register_traffic(input integer cycles);
        real finish;
        begin
            finish = $realtime + cycles * 2 * HALF_PERIOD;
            while ($realtime < finish) begin
                register_write(8'h04, 32'h1);
                register_read(8'h00);
                register_write(8'h08, 32'h40);
                register_read(8'h18);
                register_write(8'h0C, 32'h30);
                register_read(8'h14);
                register_write(8'h10, 32'h2);
                register_read(8'h1C);
            end
        end
    endtask

    task clk_cycles(input integer cycles);
        begin
            repeat (cycles) @(negedge clk);
        end
    endtask

    // The synchronizers have no reset of their own, so each pin is held for
    // eight cycles of its clock. Outputs are judged from the third cycle on,
    // once the synchronized reset has reached the domain.
    task core_reset;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            clk_cycles(3);
            core_checked = 1'b1;
            clk_cycles(5);
            rst_n = 1'b1;
        end
    endtask

    task axil_reset;
        begin
            @(negedge axil_clk);
            axil_rst_n = 1'b0;
            repeat (3) @(negedge axil_clk);
            axil_checked = 1'b1;
            repeat (5) @(negedge axil_clk);
            axil_rst_n = 1'b1;
        end
    endtask

    task both_reset;
        begin
            @(negedge axil_clk);
            rst_n = 1'b0;
            axil_rst_n = 1'b0;
            repeat (3) @(negedge axil_clk);
            core_checked = 1'b1;
            axil_checked = 1'b1;
            repeat (5) @(negedge axil_clk);
            rst_n = 1'b1;
            axil_rst_n = 1'b1;
        end
    endtask

    // sequence
    initial begin
        start_phase("rst_n alone from the unknown state");
        core_reset;
        clk_cycles(300);
        end_phase;

        start_phase("axil_rst_n alone, then an access at once");
        axil_reset;
        register_write(8'h08, 32'h40);
        register_read(8'h08);
        clk_cycles(20);
        end_phase;

        start_phase("idle traffic");
        register_traffic(300);
        end_phase;

        start_phase("both resets, then an access at once");
        both_reset;
        register_read(8'h00);
        register_traffic(50);
        end_phase;

        start_phase("pixel burst after a start of frame");
        frame_request = 1'b1;
        pixels_on = 1'b1;
        register_traffic(2000);
        end_phase;

        start_phase("rst_n alone in mid-traffic");
        fork
            core_reset;
            register_traffic(20);
        join
        register_traffic(300);
        frame_request = 1'b1;
        register_traffic(400);
        end_phase;

        start_phase("axil_rst_n alone in mid-traffic");
        fork
            register_write(8'h08, 32'h40);
            begin
                @(posedge axil_clk);
                axil_reset;
            end
        join
        register_traffic(200);
        end_phase;

        start_phase("both resets in mid-traffic");
        fork
            both_reset;
            register_traffic(20);
        join
        frame_request = 1'b1;
        register_traffic(300);
        end_phase;

        start_phase("idle after traffic");
        pixels_on = 1'b0;
        register_traffic(100);
        end_phase;

        $display("%0d cycles checked, m_axis_tvalid rose %0d times, m_peak_tvalid rose %0d times",
                 samples, pixel_rises, peak_rises);
        for (index = CONTROLS - 1; index >= 0; index = index - 1)
            if (unknown_count[index] != 0)
                $display("%0s unknown in %0d cycles, first at %0.1f ns during %0s",
                         control_name(index), unknown_count[index], first_time[index], first_phase[index]);
        if (failures == 0 && samples > 0)
            $display("RESET CHECK PASS");
        else
            $display("RESET CHECK FAIL");
        $finish;
    end

endmodule
