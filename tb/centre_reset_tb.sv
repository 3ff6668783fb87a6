`timescale 1ns / 1ps

module centre_reset_tb;

    // enabled cycles from a column input to the flag of its middle pixel
    localparam int DEPTH = 12;
    localparam int COLUMNS_BEFORE = 60;
    localparam int COLUMNS_AFTER = 40;
    localparam int ROUNDS = 2;
    localparam logic [13:0] FLAT = 14'h0123;

    // 4.0 sigma, the reset value of SIGMA_BRIGHT, squared
    localparam logic [15:0] SQUARE = 16'd4096;

    logic        clk;
    logic        rst_n;
    logic        en;
    logic [15:0] row_new;
    logic [15:0] row_above1;
    logic [15:0] row_above2;
    logic [15:0] row_above3;
    logic [15:0] row_above4;
    logic        middle_valid;
    logic [7:0]  middle_row;
    logic [7:0]  middle_col;
    wire  [15:0] centre_word;

    pkf_window_stats #(
        .PASS (1)
    ) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .en           (en),
        .row_new      (row_new),
        .row_above1   (row_above1),
        .row_above2   (row_above2),
        .row_above3   (row_above3),
        .row_above4   (row_above4),
        .middle_valid (middle_valid),
        .middle_row   (middle_row),
        .middle_col   (middle_col),
        .square0      (SQUARE),
        .square1      (SQUARE),
        .min_count0   (12'd0),
        .min_count1   (12'd0),
        .centre_word  (centre_word)
    );

    real period_ns;
    real half_period;
    real quarter_period;

    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.2727;
        half_period = period_ns / 2.0;
        quarter_period = period_ns / 4.0;
        forever begin
            #(half_period);
            clk = 1'b1;
            #(half_period);
            clk = 1'b0;
        end
    end

    int failures;

    task automatic fail(input string message);
        $display("BENCH FAIL centre_reset: %s", message);
        failures++;
    endtask

    // Every enabled edge after a release is counted and its output checked.
    // Until the first column taken after the release reaches the output, the
    // output can only come from cleared stages. Later outputs are the middle
    // words of the flat columns, which are never bright.
    bit   edge_enabled;
    bit   checking;
    int   enabled_edges;
    int   round;
    logic [15:0] expected;

    initial begin
        edge_enabled = 1'b0;
        checking = 1'b0;
        enabled_edges = 0;
    end

    always @(posedge clk)
        edge_enabled <= en === 1'b1 && rst_n === 1'b1;

    always @(negedge clk) begin
        if (rst_n !== 1'b1) begin
            if (centre_word !== 16'h0000)
                fail($sformatf("round %0d: centre word %h during the reset, expected 0000", round, centre_word));
        end else if (checking && edge_enabled) begin
            enabled_edges++;
            expected = enabled_edges < DEPTH ? 16'h0000 : {2'b00, FLAT};
            if (centre_word !== expected)
                fail($sformatf("round %0d: enabled cycle %0d after the release gives centre word %h, expected %h",
                               round, enabled_edges, centre_word, expected));
        end
    end

    // a column of five rows around middle row 40, varied and in frame parity 1
    function automatic logic [15:0] varied(input int row, input int column);
        return {2'b10, 14'(300 + 17 * ((row * 5 + column * 3) % 11) + column)};
    endfunction

    task automatic send_varied(input int column);
        @(posedge clk);
        #(quarter_period);
        en = 1'b1;
        row_new = varied(42, column);
        row_above1 = varied(41, column);
        row_above2 = varied(40, column);
        row_above3 = varied(39, column);
        row_above4 = varied(38, column);
        middle_valid = 1'b1;
        middle_row = 8'd40;
        middle_col = 8'(column);
    endtask

    // a flat column around middle row 10, in frame parity 0
    task automatic send_flat(input int column);
        @(posedge clk);
        #(quarter_period);
        en = 1'b1;
        row_new = {2'b00, FLAT};
        row_above1 = {2'b00, FLAT};
        row_above2 = {2'b00, FLAT};
        row_above3 = {2'b00, FLAT};
        row_above4 = {2'b00, FLAT};
        middle_valid = 1'b1;
        middle_row = 8'd10;
        middle_col = 8'(column);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #(quarter_period);
            en = 1'b0;
        end
    endtask

    initial begin : main
        failures = 0;
        round = 0;
        rst_n = 1'b0;
        en = 1'b0;
        row_new = 16'h0;
        row_above1 = 16'h0;
        row_above2 = 16'h0;
        row_above3 = 16'h0;
        row_above4 = 16'h0;
        middle_valid = 1'b0;
        middle_row = 8'd0;
        middle_col = 8'd0;

        repeat (4) @(posedge clk);
        #(quarter_period);
        rst_n = 1'b1;

        for (round = 1; round <= ROUNDS; round++) begin
            // traffic, with an idle cycle every 13 columns
            for (int column = 0; column < COLUMNS_BEFORE; column++) begin
                send_varied(column);
                if (column % 13 == 12)
                    idle(1);
            end

            // The reset clears the enable with the pipeline, as the core reset
            // does at the block. The second round ends its traffic with a gap.
            if (round == 2)
                idle(3);
            @(posedge clk);
            #(quarter_period);
            rst_n = 1'b0;
            en = 1'b0;
            idle(5);

            // a column in the first cycle after the release, then gaps
            @(posedge clk);
            #(quarter_period);
            rst_n = 1'b1;
            enabled_edges = 0;
            checking = 1'b1;
            en = 1'b1;
            row_new = {2'b00, FLAT};
            row_above1 = {2'b00, FLAT};
            row_above2 = {2'b00, FLAT};
            row_above3 = {2'b00, FLAT};
            row_above4 = {2'b00, FLAT};
            middle_valid = 1'b1;
            middle_row = 8'd10;
            middle_col = 8'd0;
            for (int column = 1; column < COLUMNS_AFTER; column++) begin
                if (column % 5 == 3)
                    idle(column % 3 + 1);
                send_flat(column);
            end
            idle(2);
            @(negedge clk);
            checking = 1'b0;
            if (enabled_edges != COLUMNS_AFTER)
                fail($sformatf("round %0d: %0d enabled cycles checked, expected %0d", round, enabled_edges,
                               COLUMNS_AFTER));
            else if (failures == 0)
                $display("round %0d: %0d enabled cycles after the release, the first %0d cleared", round,
                         enabled_edges, DEPTH - 1);
        end

        if (failures == 0)
            $display("BENCH PASS");
        $finish;
    end

endmodule
