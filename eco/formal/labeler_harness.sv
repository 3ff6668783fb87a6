module labeler_harness #(
    parameter  LABELS     = 64,
    localparam LABEL_BITS = $clog2(LABELS)
) (
    input  wire                  clk,
    input  wire                  frame_start,

    // pass-2 results and the record engine's side are free
    input  wire                  centre_valid,
    input  wire                  centre_strong,
    input  wire [11:0]           centre_count,
    input  wire                  centre_saturated,
    input  wire [7:0]            centre_frame,
    input  wire [1:0]            peak_enable_bank,
    input  wire                  counter_clear,
    input  wire                  status_clear,
    input  wire                  emit_busy,
    input  wire [LABEL_BITS-1:0] emit_root,
    input  wire                  read_valid,
    input  wire [LABEL_BITS-1:0] read_label
);

    // one core reset at the start
    reg reset_done = 1'b0;

    always @(posedge clk)
        reset_done <= 1'b1;

    wire rst_n = reset_done;

    // Pixel position. The first position after the reset is free, so that a short run reaches
    // a row end with a whole row above it. A start of frame may cut a frame at any pixel, but
    // the pixel input ignores one that comes less than 1,056 pixels after the last.
    reg [7:0]  position_row;
    reg [7:0]  position_col;
    reg [10:0] frame_gap;

    always @(posedge clk) begin
        if (frame_start)
            frame_gap <= 11'd0;
        else if (frame_gap != 11'd2047)
            frame_gap <= frame_gap + 11'd1;
        assume (!frame_start || frame_gap >= 11'd1055);
    end

    always @(posedge clk) begin
        if (frame_start) begin
            position_row <= 8'd0;
            position_col <= 8'd0;
        end else begin
            position_col <= position_col + 8'd1;
            if (position_col == 8'd255)
                position_row <= position_row + 8'd1;
        end
    end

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

    // Every cycle is enabled. The labeler's state moves only on enabled cycles, so gaps in
    // the enable only spread the same flushes over more cycles.
    pkf_labeler #(
        .LABELS (LABELS)
    ) u_labeler (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .en               (1'b1),
        .centre_valid     (centre_valid),
        .centre_strong    (centre_strong),
        .centre_count     (centre_count),
        .centre_saturated (centre_saturated),
        .centre_row       (position_row),
        .centre_col       (position_col),
        .centre_frame     (centre_frame),
        .peak_enable_bank (peak_enable_bank),
        .counter_clear    (counter_clear),
        .status_clear     (status_clear),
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

    // arrival rule
    wire [2:0] credit;
    wire       arrival_allowed;

    flush_arrival_rule u_arrival (
        .clk         (clk),
        .rst_n       (rst_n),
        .flush_valid (flush_valid),
        .credit      (credit),
        .allowed     (arrival_allowed)
    );

    always @(posedge clk)
        if (rst_n)
            assert (arrival_allowed);

endmodule
