module pkf_sram_2p_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        a_request,
    input  wire [7:0]  a_addr,
    output wire [31:0] a_rdata,
    input  wire        b_request,
    input  wire [7:0]  b_addr,
    input  wire [31:0] b_wdata
);

    // port A reads and port B writes, on every clock
    reg        a_request_q;
    reg [7:0]  a_addr_q;
    reg        b_request_q;
    reg [7:0]  b_addr_q;
    reg [31:0] b_wdata_q;
    reg        a_read_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_request_q <= 1'b0;
            a_addr_q    <= 8'd0;
            b_request_q <= 1'b0;
            b_addr_q    <= 8'd0;
            b_wdata_q   <= 32'd0;
            a_read_done <= 1'b0;
        end else begin
            a_request_q <= a_request;
            a_addr_q    <= a_addr;
            b_request_q <= b_request;
            b_addr_q    <= b_addr;
            b_wdata_q   <= b_wdata;
            a_read_done <= a_request_q;
        end
    end

    // macro
    wire [31:0] a_dout;

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_request_q),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (a_addr_q),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_request_q),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr_q),
        .B_DIN       (b_wdata_q),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (32'hffffffff),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // read capture at the macro pins
    wire capture_clk;
    pkf_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (a_read_done),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    reg [31:0] a_rdata_q;

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            a_rdata_q <= 32'd0;
        else
            a_rdata_q <= a_dout;
    end

    assign a_rdata = a_rdata_q;

    // port rule
    always @(posedge clk) begin
        if (rst_n && a_request_q && b_request_q)
            assert (a_addr_q != b_addr_q)
                else $error("record macro: read and write of address %0d in one cycle", a_addr_q);
    end

endmodule
