`timescale 1ns / 1ps

module merge_root_tb;

    localparam int LABELS = 64;
    localparam int LABEL_BITS = $clog2(LABELS);
    localparam int ROWS_SENT = 8;
    localparam logic [11:0] SPOT = 12'd100;

    logic                  clk;
    logic                  rst_n;
    logic                  en;
    logic                  centre_valid;
    logic                  centre_strong;
    logic [11:0]           centre_count;
    logic [7:0]            centre_row;
    logic [7:0]            centre_col;
    logic                  emit_busy;
    logic [LABEL_BITS-1:0] emit_root;
    logic                  read_valid;
    logic [LABEL_BITS-1:0] read_label;

    wire [31:0]           overflow_count;
    wire                  status_overflow;
    wire                  flush_valid;
    wire [LABEL_BITS-1:0] flush_label;
    wire                  flush_first;
    wire [8:0]            flush_count;
    wire [19:0]           flush_intensity;
    wire [27:0]           flush_column_sum;
    wire [7:0]            flush_row;
    wire [7:0]            flush_frame;
    wire                  flush_saturated;
    wire                  flush_edge;
    wire                  close_valid;
    wire [LABELS-1:0]     close_roots;
    wire                  close_enable;
    wire [LABELS-1:0]     emit_match;

    pkf_labeler #(
        .LABELS (LABELS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .en               (en),
        .centre_valid     (centre_valid),
        .centre_strong    (centre_strong),
        .centre_count     (centre_count),
        .centre_saturated (1'b0),
        .centre_row       (centre_row),
        .centre_col       (centre_col),
        .centre_frame     (8'd0),
        .peak_enable_bank (2'b11),
        .counter_clear    (1'b0),
        .status_clear     (1'b0),
        .overflow_count   (overflow_count),
        .status_overflow  (status_overflow),
        .flush_valid      (flush_valid),
        .flush_label      (flush_label),
        .flush_first      (flush_first),
        .flush_count      (flush_count),
        .flush_intensity  (flush_intensity),
        .flush_column_sum (flush_column_sum),
        .flush_row        (flush_row),
        .flush_frame      (flush_frame),
        .flush_saturated  (flush_saturated),
        .flush_edge       (flush_edge),
        .close_valid      (close_valid),
        .close_roots      (close_roots),
        .close_enable     (close_enable),
        .emit_busy        (emit_busy),
        .emit_root        (emit_root),
        .emit_match       (emit_match),
        .read_valid       (read_valid),
        .read_label       (read_label)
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
        $display("BENCH FAIL merge: %s", message);
        failures++;
    endtask

    function automatic string label_list(input logic [LABELS-1:0] labels);
        string text;
        text = "";
        for (int label = 0; label < LABELS; label++)
            if (labels[label])
                text = {text, " ", $sformatf("%0d", label)};
        if (text == "")
            return "none";
        return text.substr(1, text.len() - 1);
    endfunction

    // Row 2 takes labels 0 to 15 in raster order, and row 3 label 16 at
    // column 62. The pixel at row 4, column 61 then meets root 1 in the
    // north-west and root 16 in the north-east, which differ in bit 4. Root 15
    // meets the new label 17 at row 4, column 125 the other way round.
    function automatic bit strong_pixel(input int row, input int column);
        case (row)
            2: return column == 20 || column == 60 || (column >= 100 && column <= 126 && column % 2 == 0);
            3: return column == 60 || column == 62 || column == 126;
            4: return column == 61 || column == 124 || column == 125;
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [LABELS-1:0] expected_close(input int row);
        logic [LABELS-1:0] roots;
        roots = '0;
        if (row == 4) begin
            roots[0] = 1'b1;
            for (int label = 2; label <= 14; label++)
                roots[label] = 1'b1;
        end
        if (row == 6) begin
            roots[1] = 1'b1;
            roots[15] = 1'b1;
        end
        return roots;
    endfunction

    // closures, one per row end, and the flushes of the two merging pixels
    int row_ends;
    int merge_flushes;

    initial begin
        row_ends = 0;
        merge_flushes = 0;
    end

    always @(negedge clk) begin
        if (rst_n && close_valid === 1'b1) begin
            if (close_roots !== expected_close(row_ends))
                fail($sformatf("the row end at row %0d closes roots %s, expected %s", row_ends,
                               label_list(close_roots), label_list(expected_close(row_ends))));
            else if (close_roots !== '0)
                $display("row end at row %0d closes roots %s", row_ends, label_list(close_roots));
            row_ends++;
        end
        if (rst_n && flush_valid === 1'b1 && flush_row == 8'd4 && flush_count == 9'd1) begin : merge_flush
            int column;
            int root;
            column = flush_column_sum / SPOT;
            root = column == 61 ? 1 : column == 125 ? 15 : -1;
            if (root >= 0) begin
                merge_flushes++;
                if (flush_label != LABEL_BITS'(root))
                    fail($sformatf("the run of the merging pixel at row 4, column %0d is flushed to label %0d, expected root %0d",
                                   column, flush_label, root));
                else
                    $display("run at row 4, column %0d flushed to root %0d", column, flush_label);
            end
        end
    end

    // one pixel per call, with the inputs held through the idle cycles
    task automatic send(input int row, input int column);
        @(posedge clk);
        #(quarter_period);
        en = 1'b1;
        centre_valid = 1'b1;
        centre_strong = strong_pixel(row, column);
        centre_count = strong_pixel(row, column) ? SPOT : 12'd7;
        centre_row = 8'(row);
        centre_col = 8'(column);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #(quarter_period);
            en = 1'b0;
        end
    endtask

    task automatic expect_entries(input int root, input logic [LABELS-1:0] expected);
        @(posedge clk);
        #(quarter_period);
        emit_root = LABEL_BITS'(root);
        @(negedge clk);
        if (emit_match !== expected)
            fail($sformatf("the entries of root %0d are labels %s, expected %s", root, label_list(emit_match),
                           label_list(expected)));
        else
            $display("root %0d holds labels %s", root, label_list(emit_match));
    endtask

    initial begin : main
        logic [LABELS-1:0] expected;

        failures = 0;
        rst_n = 1'b0;
        en = 1'b0;
        centre_valid = 1'b0;
        centre_strong = 1'b0;
        centre_count = 12'd0;
        centre_row = 8'd0;
        centre_col = 8'd0;
        emit_busy = 1'b0;
        emit_root = '0;
        read_valid = 1'b0;
        read_label = '0;

        repeat (4) @(posedge clk);
        #(quarter_period);
        rst_n = 1'b1;
        idle(4);

        // an idle cycle every 37 pixels
        for (int row = 0; row < ROWS_SENT; row++)
            for (int column = 0; column < 256; column++) begin
                send(row, column);
                if ((row * 256 + column) % 37 == 36)
                    idle(1);
            end
        idle(4);

        if (row_ends != ROWS_SENT)
            fail($sformatf("%0d row ends seen, expected %0d", row_ends, ROWS_SENT));
        if (merge_flushes != 2)
            fail($sformatf("%0d flushes of the merging pixels seen, expected 2", merge_flushes));

        // the survivors hold the retired labels, the retired roots hold nothing
        expected = '0;
        expected[1] = 1'b1;
        expected[16] = 1'b1;
        expect_entries(1, expected);
        expected = '0;
        expected[15] = 1'b1;
        expected[17] = 1'b1;
        expect_entries(15, expected);
        expect_entries(16, '0);
        expect_entries(17, '0);

        if (overflow_count !== 32'd0)
            fail($sformatf("overflow count %0d, expected 0", overflow_count));

        if (failures == 0) begin
            $display("merge: two merges across bit 4 of the root, %0d row ends", row_ends);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
