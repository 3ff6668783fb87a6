`timescale 1ns / 1ps

module scan_shift_tb;

    localparam HALF_PERIOD = 20.0;

    // chain lengths, their first and last flops, CHAINS and CYCLES
    `include "scan_chains.vh"

    // pins
    reg         clk = 1'b0;
    reg         axil_clk = 1'b0;
    reg  [23:0] scan_in = 24'd0;
    wire [23:0] scan_out;
    wire [15:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    wire [63:0] m_peak_tdata;
    wire        m_peak_tvalid;
    wire        m_peak_tlast;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;

    // the tester holds both resets inactive through the synchronizer bypass
    whithorn_pkf dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .axil_clk       (axil_clk),
        .axil_rst_n     (1'b1),
        .s_axis_tdata   (16'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tuser   (1'b0),
        .s_axis_tlast   (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_peak_tdata   (m_peak_tdata),
        .m_peak_tvalid  (m_peak_tvalid),
        .m_peak_tlast   (m_peak_tlast),
        .m_peak_tready  (1'b0),
        .s_axil_awaddr  (8'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (8'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // both clocks at the shift period, in phase
    always #(HALF_PERIOD) begin
        clk = ~clk;
        axil_clk = ~axil_clk;
    end

    initial begin
        #((CYCLES + 10) * 4 * HALF_PERIOD);
        $display("SCAN CHECK FAIL: watchdog");
        $finish;
    end

    reg [CYCLES-1:0] pattern [0:CHAINS-1];
    integer          seed;
    integer          chain;
    integer          cycle;
    integer          out_errors [0:CHAINS-1];
    integer          first_errors [0:CHAINS-1];
    integer          last_errors [0:CHAINS-1];
    integer          first_bad [0:CHAINS-1];
    integer          failed_chains;

    initial begin
        // a pseudo-random pattern of its own for every chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            seed = 7919 * (chain + 1);
            for (cycle = 0; cycle < CYCLES; cycle = cycle + 1)
                pattern[chain][cycle] = $random(seed);
            out_errors[chain] = 0;
            first_errors[chain] = 0;
            last_errors[chain] = 0;
            first_bad[chain] = -1;
        end

        // scan_out and the end flops, judged before each new bit goes in
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain]) begin
                    if (scan_out[chain] !== pattern[chain][cycle - chain_length[chain]]) begin
                        out_errors[chain] = out_errors[chain] + 1;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                    if (last_q[chain] !== pattern[chain][cycle - chain_length[chain]])
                        last_errors[chain] = last_errors[chain] + 1;
                end
                if (cycle >= 1 && first_q[chain] !== pattern[chain][cycle - 1])
                    first_errors[chain] = first_errors[chain] + 1;
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        failed_chains = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (out_errors[chain] == 0 && first_errors[chain] == 0 && last_errors[chain] == 0) begin
                $display("SCAN CHECK PASS chain %0d, %0d flops, %0d bits compared",
                         chain, chain_length[chain], CYCLES - chain_length[chain]);
            end else begin
                failed_chains = failed_chains + 1;
                $display("SCAN CHECK FAIL chain %0d, %0d flops: %0d of %0d bits wrong at scan_out (first in cycle %0d), first flop wrong in %0d cycles, last flop in %0d",
                         chain, chain_length[chain], out_errors[chain], CYCLES - chain_length[chain],
                         first_bad[chain], first_errors[chain], last_errors[chain]);
            end
        end

        if (failed_chains == 0)
            $display("SCAN CHECK PASS");
        else
            $display("SCAN CHECK FAIL, %0d of %0d chains", failed_chains, CHAINS);
        $finish;
    end

endmodule
