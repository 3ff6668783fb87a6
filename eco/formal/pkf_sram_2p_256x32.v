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

    // One record is kept, at addresses {tracked_label, 0} and {tracked_label, 1}. The label
    // is a free initial value that never changes. Every other address reads as a new free
    // value on each read (other_word is left undriven for that), and the words start free.
    reg  [6:0]  tracked_label;
    wire [31:0] other_word;

    always @(posedge clk)
        tracked_label <= tracked_label;

    reg [31:0] word_first;
    reg [31:0] word_second;

    wire [7:0] address_first  = {tracked_label, 1'b0};
    wire [7:0] address_second = {tracked_label, 1'b1};

    // input registers, as in the wrapper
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

    // Macro edge, as in the kit's functional model: port B writes, and a read of port A
    // returns the word from before a write on the same edge. The macro has no reset.
    reg [31:0] a_dout;

    always @(posedge clk) begin
        if (b_request_q && b_addr_q == address_first)
            word_first <= b_wdata_q;
        if (b_request_q && b_addr_q == address_second)
            word_second <= b_wdata_q;
        if (a_request_q)
            a_dout <= (a_addr_q == address_first)  ? word_first :
                      (a_addr_q == address_second) ? word_second :
                                                     other_word;
    end

    // read capture at the macro pins
    reg [31:0] a_rdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            a_rdata_q <= 32'd0;
        else if (a_read_done)
            a_rdata_q <= a_dout;
    end

    assign a_rdata = a_rdata_q;

    // the tracked words with a write that has been requested but not yet made
    wire [31:0] current_first  = (b_request_q && b_addr_q == address_first)  ? b_wdata_q : word_first;
    wire [31:0] current_second = (b_request_q && b_addr_q == address_second) ? b_wdata_q : word_second;

endmodule
