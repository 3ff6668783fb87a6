module pkf_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_n_out
);

    reg stage1;
    reg stage2;

    // assertion and release both pass the two stages, so the domain's
    // flops never change asynchronously while another domain samples them
    always @(posedge clk) begin
        stage1 <= reset_n_in;
        stage2 <= stage1;
    end

    // the tester drives the reset directly in scan shift
    assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
