module whithorn_pkf #(
    parameter LABELS = 128
) (
    // clocks and resets
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axil_clk,
    input  wire        axil_rst_n,

    // pixel in
    input  wire [15:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    // pixel out
    output wire [15:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tuser,
    output wire        m_axis_tlast,

    // peak link
    output wire [63:0] m_peak_tdata,
    output wire        m_peak_tvalid,
    output wire        m_peak_tlast,
    input  wire        m_peak_tready,

    // register interface
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [23:0] scan_in,
    output wire [23:0] scan_out
);

endmodule
