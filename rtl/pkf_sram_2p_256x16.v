module pkf_sram_2p_256x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,
    input  wire        a_request,
    input  wire        a_write,
    input  wire [7:0]  a_addr,
    input  wire [15:0] a_wdata,
    input  wire [15:0] a_wmask,
    output wire [15:0] a_rdata,
    input  wire        b_request,
    input  wire        b_write,
    input  wire [7:0]  b_addr,
    input  wire [15:0] b_wdata,
    input  wire [15:0] b_wmask,
    output wire [15:0] b_rdata
);

    // input registers
    wire input_clk;
    pkf_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    reg        a_request_q;
    reg        a_write_q;
    reg [7:0]  a_addr_q;
    reg [15:0] a_wdata_q;
    reg [15:0] a_wmask_q;
    reg        b_request_q;
    reg        b_write_q;
    reg [7:0]  b_addr_q;
    reg [15:0] b_wdata_q;
    reg [15:0] b_wmask_q;
    reg        a_read_done;
    reg        b_read_done;

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_request_q <= 1'b0;
            a_write_q   <= 1'b0;
            a_addr_q    <= 8'd0;
            a_wdata_q   <= 16'd0;
            a_wmask_q   <= 16'd0;
            b_request_q <= 1'b0;
            b_write_q   <= 1'b0;
            b_addr_q    <= 8'd0;
            b_wdata_q   <= 16'd0;
            b_wmask_q   <= 16'd0;
            a_read_done <= 1'b0;
            b_read_done <= 1'b0;
        end else begin
            a_request_q <= a_request;
            a_write_q   <= a_write;
            a_addr_q    <= a_addr;
            a_wdata_q   <= a_wdata;
            a_wmask_q   <= a_wmask;
            b_request_q <= b_request;
            b_write_q   <= b_write;
            b_addr_q    <= b_addr;
            b_wdata_q   <= b_wdata;
            b_wmask_q   <= b_wmask;
            a_read_done <= a_request_q & ~a_write_q;
            b_read_done <= b_request_q & ~b_write_q;
        end
    end

    // macro
    wire        a_enable = a_request_q & advance;
    wire        b_enable = b_request_q & advance;
    wire [15:0] a_dout;
    wire [15:0] b_dout;

    RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write_q),
        .A_REN       (~a_write_q),
        .A_ADDR      (a_addr_q),
        .A_DIN       (a_wdata_q),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (a_wmask_q),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_write_q),
        .B_REN       (~b_write_q),
        .B_ADDR      (b_addr_q),
        .B_DIN       (b_wdata_q),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (b_wmask_q),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (16'd0),
        .B_BIST_BM   (16'd0)
    );

    // read capture at the macro pins
    wire a_capture_clk;
    wire b_capture_clk;
    pkf_clock_gate u_a_capture_gate (
        .clk         (clk),
        .enable      (advance & a_read_done),
        .test_enable (scan_en),
        .gated_clk   (a_capture_clk)
    );
    pkf_clock_gate u_b_capture_gate (
        .clk         (clk),
        .enable      (advance & b_read_done),
        .test_enable (scan_en),
        .gated_clk   (b_capture_clk)
    );

    reg [15:0] a_rdata_q;
    reg [15:0] b_rdata_q;

    always @(posedge a_capture_clk or negedge rst_n) begin
        if (!rst_n)
            a_rdata_q <= 16'd0;
        else
            a_rdata_q <= a_dout;
    end

    always @(posedge b_capture_clk or negedge rst_n) begin
        if (!rst_n)
            b_rdata_q <= 16'd0;
        else
            b_rdata_q <= b_dout;
    end

    assign a_rdata = a_rdata_q;
    assign b_rdata = b_rdata_q;

    // port rule
    always @(posedge clk) begin
        if (rst_n && a_enable && b_enable && (a_write_q != b_write_q))
            assert (a_addr_q != b_addr_q)
                else $error("row store macro: read and write of address %0d in one cycle", a_addr_q);
    end

endmodule
