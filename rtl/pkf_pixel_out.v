module pkf_pixel_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        en,

    // pass 2 centre at stage 1054
    input  wire [15:0] centre_word,
    input  wire        centre_valid,
    input  wire [7:0]  centre_row,
    input  wire [7:0]  centre_col,

    // pixel out
    output reg  [15:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output reg         m_axis_tuser,
    output reg         m_axis_tlast
);

    // The output registers take the reset through their data inputs on the
    // ungated clock, so the clearing of the pipeline never reaches the port.
    always @(posedge clk) begin
        if (!rst_n) begin
            m_axis_tdata <= 16'd0;
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (en) begin
            m_axis_tdata <= centre_word;
            m_axis_tuser <= (centre_row == 8'd0) & (centre_col == 8'd0);
            m_axis_tlast <= (centre_col == 8'hFF);
        end
    end

    // valid for one cycle per output pixel
    always @(posedge clk) begin
        if (!rst_n)
            m_axis_tvalid <= 1'b0;
        else
            m_axis_tvalid <= en & centre_valid;
    end

endmodule
