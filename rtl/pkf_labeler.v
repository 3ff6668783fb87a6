module pkf_labeler #(
    parameter  LABELS     = 128,
    localparam LABEL_BITS = $clog2(LABELS)
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  en,

    // pass-2 result
    input  wire                  centre_valid,
    input  wire                  centre_strong,
    input  wire [11:0]           centre_count,
    input  wire                  centre_saturated,
    input  wire [7:0]            centre_row,
    input  wire [7:0]            centre_col,
    input  wire [7:0]            centre_frame,
    input  wire [1:0]            peak_enable_bank,

    // counter and status
    input  wire                  counter_clear,
    input  wire                  status_clear,
    output reg  [31:0]           overflow_count,
    output reg                   status_overflow,

    // record flushes
    output wire                  flush_valid,
    output wire [LABEL_BITS-1:0] flush_label,
    output wire                  flush_first,
    output wire [8:0]            flush_count,
    output wire [19:0]           flush_intensity,
    output wire [27:0]           flush_column_sum,
    output wire [7:0]            flush_row,
    output wire [7:0]            flush_frame,
    output wire                  flush_saturated,
    output wire                  flush_edge,

    // closed roots
    output wire                  close_valid,
    output wire [LABELS-1:0]     close_roots,
    output wire                  close_enable,

    // emission
    input  wire                  emit_busy,
    input  wire [LABEL_BITS-1:0] emit_root,
    output wire [LABELS-1:0]     emit_match,
    input  wire                  read_valid,
    input  wire [LABEL_BITS-1:0] read_label
);

    // the two oldest pixels of the previous row live in the north window
    localparam STORE_DEPTH = 254;

    wire step_clk;
    pkf_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // pixel registers
    reg        pixel_strong;
    reg [11:0] pixel_count;
    reg        pixel_saturated;
    reg [7:0]  pixel_row;
    reg [7:0]  pixel_col;
    reg [7:0]  pixel_frame;
    reg        pixel_enable;
    reg        pixel_west;
    reg        pixel_north;
    reg        pixel_north_east;
    reg        pixel_row_end;
    reg        pixel_frame_end;
    reg        pixel_edge;

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_strong     <= 1'b0;
            pixel_count      <= 12'd0;
            pixel_saturated  <= 1'b0;
            pixel_row        <= 8'd0;
            pixel_col        <= 8'd0;
            pixel_frame      <= 8'd0;
            pixel_enable     <= 1'b0;
            pixel_west       <= 1'b0;
            pixel_north      <= 1'b0;
            pixel_north_east <= 1'b0;
            pixel_row_end    <= 1'b0;
            pixel_frame_end  <= 1'b0;
            pixel_edge       <= 1'b0;
        end else begin
            pixel_strong     <= centre_valid & centre_strong;
            pixel_count      <= centre_count;
            pixel_saturated  <= centre_saturated;
            pixel_row        <= centre_row;
            pixel_col        <= centre_col;
            pixel_frame      <= centre_frame;
            pixel_enable     <= peak_enable_bank[centre_frame[0]];
            pixel_west       <= (centre_col != 8'd0);
            pixel_north      <= (centre_row != 8'd0);
            pixel_north_east <= (centre_row != 8'd0) & (centre_col != 8'd255);
            pixel_row_end    <= centre_valid & (centre_col == 8'd0);
            pixel_frame_end  <= centre_valid & (centre_col == 8'd0) & (centre_row == 8'd0);
            pixel_edge       <= (centre_row == 8'd0) | (centre_row == 8'd255) | (centre_col == 8'd0) | (centre_col == 8'd255);
        end
    end

    // previous-row store and north window
    reg [STORE_DEPTH-1:0]            store_valid;
    reg [STORE_DEPTH*LABEL_BITS-1:0] store_label;

    reg                  north_west_valid;
    reg [LABEL_BITS-1:0] north_west_root;
    reg                  north_valid;
    reg [LABEL_BITS-1:0] north_root;
    reg                  north_east_valid;
    reg [LABEL_BITS-1:0] north_east_root;

    // step results
    reg                  step_labeled;
    reg [LABEL_BITS-1:0] step_label;
    reg                  step_merge;
    reg [LABEL_BITS-1:0] step_retired;
    reg                  step_row_end;
    reg                  step_frame_end;
    reg [11:0]           step_count;
    reg [15:0]           step_column_low;
    reg [15:0]           step_column_high;
    reg                  step_saturated;
    reg                  step_edge;
    reg [7:0]            step_row;
    reg [7:0]            step_frame;
    reg                  step_enable;

    wire [LABEL_BITS-1:0] west_root = store_label[LABEL_BITS-1:0];
    wire [LABEL_BITS-1:0] lookup_root;
    wire [LABEL_BITS-1:0] free_label;
    wire                  free_available;

    // label step
    wire west_present       = pixel_west & store_valid[0];
    wire north_west_present = pixel_west & pixel_north & north_west_valid;
    wire north_present      = pixel_north & north_valid;
    wire north_east_present = pixel_north_east & north_east_valid;
    wire first_present      = west_present | north_west_present | north_present;
    wire any_present        = first_present | north_east_present;

    wire [LABEL_BITS-1:0] first_root = west_present       ? west_root :
                                       north_west_present ? north_west_root :
                                                            north_root;
    wire [LABEL_BITS-1:0] second_root = north_east_root;

    wire second_smaller = second_root < first_root;
    wire meeting        = pixel_strong & first_present & north_east_present;
    wire merge          = meeting & (first_root != second_root);

    wire [LABEL_BITS-1:0] winner  = second_smaller ? second_root : first_root;
    wire [LABEL_BITS-1:0] retired = second_smaller ? first_root : second_root;

    // the north roots take the broadcast like table entries, so the next label cycle starts from
    // current roots. equal roots only rewrite a root with itself, so meeting is enough here
    wire north_moved      = meeting & (second_smaller ? (north_root == first_root) : (north_root == second_root));
    wire north_east_moved = meeting & (second_smaller ? (north_east_root == first_root) : (north_east_root == second_root));
    wire lookup_moved     = meeting & (second_smaller ? (lookup_root == first_root) : (lookup_root == second_root));

    wire allocate = pixel_strong & ~any_present & free_available;
    wire overflow = pixel_strong & ~any_present & ~free_available;
    wire labeled  = pixel_strong & (any_present | free_available);

    wire take_second = north_east_present & (~first_present | second_smaller);

    wire [LABEL_BITS-1:0] label = take_second   ? second_root :
                                  first_present ? first_root :
                                                  free_label;

    wire store_clk;
    pkf_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
    );

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= {STORE_DEPTH{1'b0}};
            store_label <= {(STORE_DEPTH*LABEL_BITS){1'b0}};
        end else begin
            store_valid <= {store_valid[STORE_DEPTH-2:0], labeled};
            store_label <= {store_label[(STORE_DEPTH-1)*LABEL_BITS-1:0], label};
        end
    end

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            north_west_valid    <= 1'b0;
            north_west_root     <= {LABEL_BITS{1'b0}};
            north_valid         <= 1'b0;
            north_root          <= {LABEL_BITS{1'b0}};
            north_east_valid    <= 1'b0;
            north_east_root     <= {LABEL_BITS{1'b0}};
            step_labeled        <= 1'b0;
            step_label          <= {LABEL_BITS{1'b0}};
            step_merge          <= 1'b0;
            step_retired        <= {LABEL_BITS{1'b0}};
            step_row_end        <= 1'b0;
            step_frame_end      <= 1'b0;
            step_count          <= 12'd0;
            step_column_low     <= 16'd0;
            step_column_high    <= 16'd0;
            step_saturated      <= 1'b0;
            step_edge           <= 1'b0;
            step_row            <= 8'd0;
            step_frame          <= 8'd0;
            step_enable         <= 1'b0;
        end else begin
            north_west_valid    <= north_valid;
            north_west_root     <= north_moved ? winner : north_root;
            north_valid         <= north_east_valid;
            north_root          <= north_east_moved ? winner : north_east_root;
            north_east_valid    <= store_valid[STORE_DEPTH-1];
            north_east_root     <= lookup_moved ? winner : lookup_root;
            step_labeled        <= labeled;
            step_label          <= label;
            step_merge          <= merge;
            step_retired        <= retired;
            step_row_end        <= pixel_row_end;
            step_frame_end      <= pixel_frame_end;
            step_count          <= pixel_count;
            step_column_low     <= pixel_count * pixel_col[3:0];
            step_column_high    <= pixel_count * pixel_col[7:4];
            step_saturated      <= pixel_saturated;
            step_edge           <= pixel_edge;
            step_row            <= pixel_row;
            step_frame          <= pixel_frame;
            step_enable         <= pixel_enable;
        end
    end

    // run accumulator
    reg                  run_active;
    reg [LABEL_BITS-1:0] run_label;
    reg [8:0]            run_count;
    reg [19:0]           run_intensity;
    reg [27:0]           run_column_sum;
    reg [7:0]            run_row;
    reg [7:0]            run_frame;
    reg                  run_saturated;
    reg                  run_edge;
    reg                  previous_enable;

    wire [19:0] step_column_product = {4'd0, step_column_low} + {step_column_high, 4'd0};

    wire run_continues = run_active & step_labeled & ~step_row_end & (step_label == run_label);
    wire run_flush     = run_active & (step_row_end | (step_labeled & (step_label != run_label)));

    pkf_merge_table #(
        .LABELS (LABELS)
    ) u_merge_table (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .en              (en),
        .lookup_label    (store_label[STORE_DEPTH*LABEL_BITS-1 -: LABEL_BITS]),
        .lookup_root     (lookup_root),
        .broadcast       (meeting),
        .first_root      (first_root),
        .second_root     (second_root),
        .second_wins     (second_smaller),
        .allocate        (allocate),
        .row_end         (pixel_row_end),
        .free_label      (free_label),
        .free_available  (free_available),
        .touch           (step_labeled),
        .touch_label     (step_label),
        .touch_merge     (step_merge),
        .touch_retired   (step_retired),
        .touch_row_end   (step_row_end),
        .touch_frame_end (step_frame_end),
        .close_roots     (close_roots),
        .flush           (run_flush),
        .flush_label     (run_label),
        .flush_first     (flush_first),
        .emit_busy       (emit_busy),
        .emit_root       (emit_root),
        .emit_match      (emit_match),
        .read_valid      (read_valid),
        .read_label      (read_label)
    );

    always @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active      <= 1'b0;
            run_label       <= {LABEL_BITS{1'b0}};
            run_count       <= 9'd0;
            run_intensity   <= 20'd0;
            run_column_sum  <= 28'd0;
            run_row         <= 8'd0;
            run_frame       <= 8'd0;
            run_saturated   <= 1'b0;
            run_edge        <= 1'b0;
            previous_enable <= 1'b0;
        end else begin
            previous_enable <= step_enable;
            if (run_continues) begin
                run_count      <= run_count + 9'd1;
                run_intensity  <= run_intensity + {8'd0, step_count};
                run_column_sum <= run_column_sum + {8'd0, step_column_product};
                run_saturated  <= run_saturated | step_saturated;
                run_edge       <= run_edge | step_edge;
            end else if (step_labeled) begin
                run_active     <= 1'b1;
                run_label      <= step_label;
                run_count      <= 9'd1;
                run_intensity  <= {8'd0, step_count};
                run_column_sum <= {8'd0, step_column_product};
                run_row        <= step_row;
                run_frame      <= step_frame;
                run_saturated  <= step_saturated;
                run_edge       <= step_edge;
            end else if (step_row_end) begin
                run_active     <= 1'b0;
            end
        end
    end

    assign flush_valid      = en & run_flush;
    assign flush_label      = run_label;
    assign flush_count      = run_count;
    assign flush_intensity  = run_intensity;
    assign flush_column_sum = run_column_sum;
    assign flush_row        = run_row;
    assign flush_frame      = run_frame;
    assign flush_saturated  = run_saturated;
    assign flush_edge       = run_edge;

    // the closing roots belong to the frame of the pixel before the row end
    assign close_valid  = en & step_row_end;
    assign close_enable = previous_enable;

    // label overflow
    wire overflow_event = en & overflow;

    // The counter and the flag are read by the register file, so they take
    // the reset through their data inputs on the ungated clock.
    always @(posedge clk) begin
        if (!rst_n)
            overflow_count <= 32'd0;
        else if (counter_clear)
            overflow_count <= 32'd0;
        else if (overflow_event)
            overflow_count <= overflow_count + 32'd1;
    end

    // a clear is held for two clk cycles and acts in the first, so an event in the second is kept
    reg status_clear_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status_clear_seen <= 1'b0;
        else
            status_clear_seen <= status_clear;
    end

    always @(posedge clk) begin
        if (!rst_n)
            status_overflow <= 1'b0;
        else
            status_overflow <= overflow_event | (status_overflow & ~(status_clear & ~status_clear_seen));
    end

endmodule
