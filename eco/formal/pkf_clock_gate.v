module pkf_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // latch and gate as in the kit cell, so that formalff -declockgate can turn every gated
    // register into an enable register on clk
    reg enable_latched;

    always @*
        if (!clk)
            enable_latched = enable | test_enable;

    assign gated_clk = clk & enable_latched;

endmodule
