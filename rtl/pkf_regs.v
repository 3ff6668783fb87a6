module pkf_regs (
    input  wire        axil_clk,
    input  wire        rst_n,

    // register interface
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    // configuration
    output reg  [7:0]  sigma_bright,
    output reg  [7:0]  sigma_strong,
    output reg  [11:0] min_count,
    output reg         peak_enable,
    output reg         counter_clear,
    output reg  [2:0]  status_clear,

    // counters and status of the core
    input  wire [31:0] frame_count,
    input  wire [31:0] framing_count,
    input  wire [31:0] overflow_count,
    input  wire [31:0] peak_count,
    input  wire [31:0] drop_count,
    input  wire        status_framing,
    input  wire        status_overflow,
    input  wire        status_drop
);

    localparam [31:0] ID_VALUE = 32'h504B4601;

    localparam [5:0] ADDR_ID             = 6'h00;
    localparam [5:0] ADDR_CONTROL        = 6'h01;
    localparam [5:0] ADDR_SIGMA_BRIGHT   = 6'h02;
    localparam [5:0] ADDR_SIGMA_STRONG   = 6'h03;
    localparam [5:0] ADDR_MIN_COUNT      = 6'h04;
    localparam [5:0] ADDR_STATUS         = 6'h05;
    localparam [5:0] ADDR_FRAME_COUNT    = 6'h06;
    localparam [5:0] ADDR_PEAK_COUNT     = 6'h07;
    localparam [5:0] ADDR_DROP_COUNT     = 6'h08;
    localparam [5:0] ADDR_OVERFLOW_COUNT = 6'h09;
    localparam [5:0] ADDR_FRAMING_COUNT  = 6'h0A;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // Every register here drives a port or is read by the core, so each one
    // takes the reset through its data input on the ungated clock.

    // write channel
    // One ready flop serves both channels and rises only when both are
    // valid, so an address is never accepted without its data.
    reg write_ready;

    wire write_accept = write_ready & s_axil_awvalid & s_axil_wvalid;
    wire [5:0] write_index = s_axil_awaddr[7:2];

    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;

    always @(posedge axil_clk) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            write_ready <= ~write_ready & s_axil_awvalid & s_axil_wvalid & (~s_axil_bvalid | s_axil_bready);
            if (write_accept) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    // read channel
    wire read_accept = s_axil_arready & s_axil_arvalid;

    always @(posedge axil_clk) begin
        if (!rst_n) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid <= 1'b0;
        end else begin
            s_axil_arready <= ~s_axil_arready & s_axil_arvalid & (~s_axil_rvalid | s_axil_rready);
            if (read_accept) begin
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    // control
    always @(posedge axil_clk) begin
        if (!rst_n) begin
            peak_enable <= 1'b1;
            counter_clear <= 1'b0;
        end else if (write_accept & (write_index == ADDR_CONTROL)) begin
            peak_enable <= s_axil_wdata[0];
            counter_clear <= s_axil_wdata[1];
        end
    end

    // thresholds
    always @(posedge axil_clk) begin
        if (!rst_n)
            sigma_bright <= 8'h40;
        else if (write_accept & (write_index == ADDR_SIGMA_BRIGHT))
            sigma_bright <= s_axil_wdata[7:0];
    end

    always @(posedge axil_clk) begin
        if (!rst_n)
            sigma_strong <= 8'h30;
        else if (write_accept & (write_index == ADDR_SIGMA_STRONG))
            sigma_strong <= s_axil_wdata[7:0];
    end

    // minimum count
    always @(posedge axil_clk) begin
        if (!rst_n)
            min_count <= 12'd2;
        else if (write_accept & (write_index == ADDR_MIN_COUNT))
            min_count <= s_axil_wdata[11:0];
    end

    // status clear
    // A clear lasts one axil_clk period and is seen on two clk edges in the core.
    wire status_write = write_accept & (write_index == ADDR_STATUS);

    always @(posedge axil_clk) begin
        if (!rst_n)
            status_clear <= 3'b000;
        else
            status_clear <= s_axil_wdata[2:0] & {3{status_write}};
    end

    // read data
    reg [31:0] read_value;

    always @(*) begin
        case (s_axil_araddr[7:2])
            ADDR_ID:             read_value = ID_VALUE;
            ADDR_CONTROL:        read_value = {30'd0, counter_clear, peak_enable};
            ADDR_SIGMA_BRIGHT:   read_value = {24'd0, sigma_bright};
            ADDR_SIGMA_STRONG:   read_value = {24'd0, sigma_strong};
            ADDR_MIN_COUNT:      read_value = {20'd0, min_count};
            ADDR_STATUS:         read_value = {29'd0, status_drop, status_overflow, status_framing};
            ADDR_FRAME_COUNT:    read_value = frame_count;
            ADDR_PEAK_COUNT:     read_value = peak_count;
            ADDR_DROP_COUNT:     read_value = drop_count;
            ADDR_OVERFLOW_COUNT: read_value = overflow_count;
            ADDR_FRAMING_COUNT:  read_value = framing_count;
            default:             read_value = 32'd0;
        endcase
    end

    always @(posedge axil_clk) begin
        if (!rst_n)
            s_axil_rdata <= 32'd0;
        else if (read_accept)
            s_axil_rdata <= read_value;
    end

endmodule
