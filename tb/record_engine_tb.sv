`timescale 1ns / 1ps

module record_engine_tb;

    localparam int LABELS = 64;
    localparam int LABEL_BITS = $clog2(LABELS);
    localparam int QUEUE_DEPTH = 4;
    localparam int COLUMNS = 256;
    localparam int MAX_ROWS = 12;
    localparam int FRAMES = 14;
    localparam int MAX_PIXELS = 80000;
    localparam int MAX_PEAKS = 8192;
    localparam int DRAIN_CYCLES = 5000;
    localparam int SHOWN_FAILURES = 6;
    localparam int LONGEST_DISTANCE = 8;

    // frame kinds
    localparam int COMB_FRAME = 0;
    localparam int EDGE_FRAME = 1;
    localparam int STAIR_FRAME = 2;
    localparam int NOISE_FRAME = 3;
    localparam int MIXED_FRAME = 4;

    logic                  clk;
    logic                  rst_n;
    logic                  en;
    logic                  flush_valid;
    logic [LABEL_BITS-1:0] flush_label;
    logic                  flush_first;
    logic [8:0]            flush_count;
    logic [19:0]           flush_intensity;
    logic [27:0]           flush_column_sum;
    logic [7:0]            flush_row;
    logic [7:0]            flush_frame;
    logic                  flush_saturated;
    logic                  flush_edge;
    logic                  close_valid;
    logic [LABELS-1:0]     close_roots;
    logic                  close_enable;
    wire                   emit_busy;
    wire  [LABEL_BITS-1:0] emit_root;
    wire  [LABELS-1:0]     emit_match;
    wire                   read_valid;
    wire  [LABEL_BITS-1:0] read_label;
    wire                   peak_valid;
    wire  [63:0]           peak_first;
    wire  [63:0]           peak_second;

    pkf_record_engine #(
        .LABELS (LABELS)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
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
        .read_label       (read_label),
        .peak_valid       (peak_valid),
        .peak_first       (peak_first),
        .peak_second      (peak_second)
    );

    // The labeler gets the same pixels two enabled cycles ahead and is only
    // watched. Its flushes, closures and emit_match must equal the model's,
    // so no stream reaches the engine that the labeler cannot produce.
    logic                  centre_valid;
    logic                  centre_strong;
    logic [11:0]           centre_count;
    logic                  centre_saturated;
    logic [7:0]            centre_row;
    logic [7:0]            centre_col;
    logic [7:0]            centre_frame;
    logic [1:0]            peak_enable_bank;

    wire [31:0]           labeler_overflow_count;
    wire                  labeler_status_overflow;
    wire                  labeler_flush_valid;
    wire [LABEL_BITS-1:0] labeler_flush_label;
    wire                  labeler_flush_first;
    wire [8:0]            labeler_flush_count;
    wire [19:0]           labeler_flush_intensity;
    wire [27:0]           labeler_flush_column_sum;
    wire [7:0]            labeler_flush_row;
    wire [7:0]            labeler_flush_frame;
    wire                  labeler_flush_saturated;
    wire                  labeler_flush_edge;
    wire                  labeler_close_valid;
    wire [LABELS-1:0]     labeler_close_roots;
    wire                  labeler_close_enable;
    wire [LABELS-1:0]     labeler_emit_match;

    pkf_labeler #(
        .LABELS (LABELS)
    ) u_labeler (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (1'b0),
        .en               (en),
        .centre_valid     (centre_valid),
        .centre_strong    (centre_strong),
        .centre_count     (centre_count),
        .centre_saturated (centre_saturated),
        .centre_row       (centre_row),
        .centre_col       (centre_col),
        .centre_frame     (centre_frame),
        .peak_enable_bank (peak_enable_bank),
        .counter_clear    (1'b0),
        .status_clear     (1'b0),
        .overflow_count   (labeler_overflow_count),
        .status_overflow  (labeler_status_overflow),
        .flush_valid      (labeler_flush_valid),
        .flush_label      (labeler_flush_label),
        .flush_first      (labeler_flush_first),
        .flush_count      (labeler_flush_count),
        .flush_intensity  (labeler_flush_intensity),
        .flush_column_sum (labeler_flush_column_sum),
        .flush_row        (labeler_flush_row),
        .flush_frame      (labeler_flush_frame),
        .flush_saturated  (labeler_flush_saturated),
        .flush_edge       (labeler_flush_edge),
        .close_valid      (labeler_close_valid),
        .close_roots      (labeler_close_roots),
        .close_enable     (labeler_close_enable),
        .emit_busy        (emit_busy),
        .emit_root        (emit_root),
        .emit_match       (labeler_emit_match),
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

    int cycle;
    int failures;
    int first_failure_cycle;
    string checks [0:7] = '{"model", "x", "queue", "read", "peak", "end", "coverage", "other"};
    int check_failures [0:7];

    // at most SHOWN_FAILURES lines of each check, all of them counted
    task automatic fail(input string check, input string message);
        int number;
        number = 7;
        for (int candidate = 0; candidate < 7; candidate++)
            if (checks[candidate] == check)
                number = candidate;
        if (check_failures[number] < SHOWN_FAILURES)
            $display("BENCH FAIL %s at cycle %0d: %s", check, cycle, message);
        if (failures == 0)
            first_failure_cycle = cycle;
        check_failures[number]++;
        failures++;
    endtask

    logic [31:0] random_state;

    function automatic int random_below(input int limit);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return int'(random_state % limit);
    endfunction

    // a reduction rather than $isunknown, which Icarus 13 evaluates wrongly inside some conditions
    function automatic bit unknown(input logic [127:0] value);
        return ^value === 1'bx;
    endfunction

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

    // merge table model, committed one quarter period after the edge that the labeler uses
    logic [LABELS*LABEL_BITS-1:0] table_root;
    logic [LABELS-1:0]            allocated;
    logic [LABELS-1:0]            record_valid;
    logic [LABELS-1:0]            label_read;
    logic [LABELS-1:0]            previous_row;
    logic [LABELS-1:0]            this_row;

    logic [LABELS*LABEL_BITS-1:0] next_table_root;
    logic [LABELS-1:0]            next_allocated;
    logic [LABELS-1:0]            next_record_valid;
    logic [LABELS-1:0]            next_label_read;
    logic [LABELS-1:0]            next_previous_row;
    logic [LABELS-1:0]            next_this_row;

    genvar match_index;
    generate
        for (match_index = 0; match_index < LABELS; match_index = match_index + 1) begin : match
            assign emit_match[match_index] = allocated[match_index] & record_valid[match_index] & ~label_read[match_index]
                                             & (table_root[match_index*LABEL_BITS +: LABEL_BITS] == emit_root);
        end
    endgenerate

    function automatic int root_of(input int label);
        return int'(table_root[label*LABEL_BITS +: LABEL_BITS]);
    endfunction

    // pixel stream, one entry per enabled cycle
    logic       stream_valid [0:MAX_PIXELS-1];
    logic       stream_strong [0:MAX_PIXELS-1];
    logic [11:0] stream_count [0:MAX_PIXELS-1];
    logic       stream_saturated [0:MAX_PIXELS-1];
    logic [7:0] stream_row [0:MAX_PIXELS-1];
    logic [7:0] stream_col [0:MAX_PIXELS-1];
    logic [7:0] stream_frame [0:MAX_PIXELS-1];
    logic       stream_enable [0:MAX_PIXELS-1];
    logic [1:0] stream_gaps [0:MAX_PIXELS-1];
    int         stream_length;

    bit image [0:MAX_ROWS-1][0:COLUMNS-1];
    int frame_kinds [0:4];
    int frame_schedule [0:13] = '{COMB_FRAME, COMB_FRAME, EDGE_FRAME, STAIR_FRAME, MIXED_FRAME, NOISE_FRAME, COMB_FRAME,
                                   EDGE_FRAME, STAIR_FRAME, MIXED_FRAME, NOISE_FRAME, COMB_FRAME, MIXED_FRAME, STAIR_FRAME};
    int edge_frames;
    int cut_frames;
    int disabled_frames;

    task automatic clear_image();
        for (int row = 0; row < MAX_ROWS; row++)
            for (int column = 0; column < COLUMNS; column++)
                image[row][column] = 1'b0;
    endtask

    // the last column of every segment stays empty, so segments never touch
    task automatic draw_comb(input int first, input int last, input int spine, input int teeth_end, input int period,
                             input int tooth_width);
        int area_start;
        int area_end;
        int room;
        int width;
        int offset;
        for (int column = first; column < last - 1; column++)
            image[spine][column] = 1'b1;
        for (int row = spine + 1; row <= teeth_end; row++)
            for (int column = first; column < last - 1; column++)
                if ((column - first) % period < tooth_width)
                    image[row][column] = 1'b1;
        for (int tooth = first; tooth + period < last - 1; tooth += period) begin
            area_start = tooth + tooth_width + 1;
            area_end = tooth + period - 2;
            room = area_end - area_start + 1;
            if (room >= 3 && random_below(3) == 0) begin
                image[teeth_end][area_start] = 1'b1;
                image[teeth_end][area_start + 2] = 1'b1;
            end else if (room >= 1) begin
                width = 1 + random_below(room < 4 ? room : 4);
                offset = random_below(room - width + 1);
                for (int column = 0; column < width; column++)
                    image[teeth_end][area_start + offset + column] = 1'b1;
            end
        end
    endtask

    task automatic draw_stripes(input int first, input int last, input int top, input int bottom, input int period,
                                input int width);
        for (int row = top; row <= bottom; row++)
            for (int column = first; column < last - 1; column++)
                if ((column - first) % period < width)
                    image[row][column] = 1'b1;
    endtask

    // Each unit of six columns has an old stripe at +5 and a newer pixel at
    // +2 in the row above the merge row. The merge row's pixels at +3 and +4
    // change root to the newer label and merge it into the stripe's.
    task automatic draw_stairs(input int first, input int last, input int top, input int merge_row);
        for (int base = first; base + 5 < last - 1; base += 6) begin
            for (int row = top; row < merge_row; row++)
                image[row][base + 5] = 1'b1;
            image[merge_row - 1][base + 2] = 1'b1;
            image[merge_row][base + 3] = 1'b1;
            image[merge_row][base + 4] = 1'b1;
            if (random_below(2) == 0)
                image[merge_row][base + 5] = 1'b1;
        end
    endtask

    // Each unit of nine columns holds an old stripe Z at +7, a line A over
    // +0 to +5 two rows above the last row and its legs at +0 and +5. The
    // last row flushes A at +3 (a new label X starts), X at +4 (merged into
    // A) and A again at +6 (merged into Z), three cycles after its first.
    task automatic draw_hooks(input int first, input int last, input int top, input int last_row);
        for (int base = first; base + 7 < last - 1; base += 9) begin
            for (int row = top; row < last_row; row++)
                image[row][base + 7] = 1'b1;
            for (int column = 0; column <= 5; column++)
                image[last_row - 2][base + column] = 1'b1;
            image[last_row - 1][base] = 1'b1;
            image[last_row - 1][base + 5] = 1'b1;
            image[last_row][base] = 1'b1;
            image[last_row][base + 1] = 1'b1;
            for (int column = 3; column <= 6; column++)
                image[last_row][base + column] = 1'b1;
        end
    endtask

    task automatic draw_noise(input int first, input int last, input int top, input int bottom, input int density);
        for (int row = top; row <= bottom; row++)
            for (int column = first; column < last - 1; column++)
                if (random_below(256) < density)
                    image[row][column] = 1'b1;
    endtask

    // A is the row-4 line with arms in columns 0 and 255 (or 253), Z a newer
    // pixel at row 6, column 2 that takes a label returned as row 5 starts, so
    // Z < A.
    // Row 7 column 0 flushes the run at column 255 and column 1 merges A into Z.
    task automatic draw_edge(input bit same_record);
        for (int column = 100; column <= 136; column += 4)
            image[2][column] = 1'b1;
        for (int column = 0; column < COLUMNS; column++)
            image[4][column] = 1'b1;
        image[5][0] = 1'b1;
        image[6][0] = 1'b1;
        image[6][2] = 1'b1;
        image[7][0] = 1'b1;
        image[7][1] = 1'b1;
        if (same_record) begin
            image[5][255] = 1'b1;
            image[6][255] = 1'b1;
        end else begin
            image[5][253] = 1'b1;
            image[6][253] = 1'b1;
            image[6][255] = 1'b1;
        end
    endtask

    task automatic draw_segment(input int first, input int last, input int rows);
        int spine;
        case (random_below(7))
            5: draw_hooks(first, last, 0, 3 + random_below(rows - 4));
            0, 1: begin
                spine = random_below(rows - 3);
                draw_comb(first, last, spine, spine + 2 + random_below(rows - spine - 3), 4 + random_below(6),
                          1 + random_below(2));
            end
            2: draw_stairs(first, last, random_below(2), 3 + random_below(rows - 3));
            3: draw_stripes(first, last, random_below(3), rows - 1 - random_below(3), 2 + random_below(5),
                            1 + random_below(2));
            4: draw_noise(first, last, 0, rows - 1, 30 + random_below(70));
            default: ;
        endcase
    endtask

    task automatic add_pixel(input bit valid, input bit strong_pixel, input int row, input int column, input int frame,
                             input bit enable, input int gaps);
        int count;
        count = random_below(16) == 0 ? 4095 : 1 + random_below(4095);
        stream_valid[stream_length] = valid;
        stream_strong[stream_length] = strong_pixel;
        stream_count[stream_length] = 12'(count);
        stream_saturated[stream_length] = strong_pixel && random_below(32) == 0;
        stream_row[stream_length] = 8'(row);
        stream_col[stream_length] = 8'(column);
        stream_frame[stream_length] = 8'(frame);
        stream_enable[stream_length] = enable;
        stream_gaps[stream_length] = 2'(gaps);
        stream_length++;
    endtask

    // Frames are at least 1,056 pixels long, as the pixel input enforces, and
    // some end inside a row like a frame cut by an early start of frame.
    task automatic build_frame(input int frame);
        int kind;
        int rows;
        int last_row_length;
        int gaps;
        int first;
        int last;
        int spine;
        bit enable;

        clear_image();
        kind = frame_schedule[frame % 14];
        frame_kinds[kind]++;

        rows = kind == STAIR_FRAME ? 7 + random_below(2) : 5 + random_below(4);
        last_row_length = COLUMNS;
        if (kind != EDGE_FRAME && kind != STAIR_FRAME && random_below(3) == 0) begin
            last_row_length = 32 + random_below(COLUMNS - 32);
            cut_frames++;
        end
        gaps = frame < 3 || kind == EDGE_FRAME || kind == STAIR_FRAME ? 0 : random_below(3);
        enable = frame != 5 && (frame < 3 || random_below(8) != 0);
        if (!enable)
            disabled_frames++;

        case (kind)
            COMB_FRAME: begin
                if (frame == 0) begin
                    // the block-level case that fails on release 1.1, a spine with two rows of teeth and single pixels
                    draw_comb(0, 201, 1, 3, 4, 1);
                end else begin
                    first = 0;
                    while (first < COLUMNS - 24) begin
                        last = first + 40 + random_below(90);
                        if (last > COLUMNS)
                            last = COLUMNS;
                        spine = random_below(rows - 3);
                        draw_comb(first, last, spine, spine + 2 + random_below(rows - spine - 3), 4 + random_below(6),
                                  1 + random_below(2));
                        first = last;
                    end
                end
            end
            EDGE_FRAME: begin
                rows = 9;
                draw_edge(edge_frames % 2 == 0);
                edge_frames++;
            end
            // The stripes of the hooks start after the labels of the last frame
            // are back, and no label returns between them and the lines, so the
            // stripes hold the smaller labels. Both groups need 57 labels.
            STAIR_FRAME: begin
                draw_stairs(0, 54, 0, rows - 1);
                draw_hooks(54, 172, 2, 5 + random_below(rows - 5));
            end
            NOISE_FRAME:
                draw_noise(0, COLUMNS, 0, rows - 1, 30 + random_below(70));
            default: begin
                first = 0;
                while (first < COLUMNS - 16) begin
                    last = first + 24 + random_below(80);
                    if (last > COLUMNS)
                        last = COLUMNS;
                    draw_segment(first, last, rows);
                    first = last;
                end
            end
        endcase

        for (int row = 0; row < rows; row++)
            for (int column = 0; column < (row == rows - 1 ? last_row_length : COLUMNS); column++)
                add_pixel(1'b1, image[row][column], row, column, frame, enable, gaps);
    endtask

    task automatic build_stream();
        stream_length = 0;
        // two cycles of nothing while the labeler's pipeline fills
        add_pixel(1'b0, 1'b0, 0, 0, 0, 1'b1, 0);
        add_pixel(1'b0, 1'b0, 0, 0, 0, 1'b1, 0);
        for (int frame = 0; frame < FRAMES; frame++)
            build_frame(frame);
        // a last start of frame closes every open peak
        add_pixel(1'b1, 1'b0, 0, 0, FRAMES, 1'b1, 0);
    endtask

    // labeler model
    int above_label [0:COLUMNS-1];
    int current_label [0:COLUMNS-1];

    bit step_labeled;
    int step_label;
    bit step_merge;
    int step_retired;
    bit step_row_end;
    bit step_frame_end;
    int step_count;
    int step_column_product;
    bit step_saturated;
    bit step_edge;
    int step_row;
    int step_frame;
    bit step_enable;
    bit previous_enable;
    bit pixel_row_end;

    bit      run_active;
    int      run_label;
    int      run_count;
    longint  run_intensity;
    longint  run_column_sum;
    int      run_row;
    int      run_frame;
    bit      run_saturated;
    bit      run_edge;

    int model_overflows;

    // record sums per label
    longint record_count [0:LABELS-1];
    longint record_intensity [0:LABELS-1];
    longint record_column_sum [0:LABELS-1];
    longint record_row_sum [0:LABELS-1];
    int     record_frame [0:LABELS-1];
    bit     record_saturated [0:LABELS-1];
    bit     record_edge [0:LABELS-1];
    bit     label_used [0:LABELS-1];

    // closed peaks
    int                peak_total;
    int                peak_root [0:MAX_PEAKS-1];
    bit                peak_enabled [0:MAX_PEAKS-1];
    logic [LABELS-1:0] peak_labels [0:MAX_PEAKS-1];
    logic [LABELS-1:0] peak_read [0:MAX_PEAKS-1];
    logic [63:0]       peak_expected_first [0:MAX_PEAKS-1];
    logic [63:0]       peak_expected_second [0:MAX_PEAKS-1];
    int                peak_close_cycle [0:MAX_PEAKS-1];
    bit                peak_sent [0:MAX_PEAKS-1];
    int                pending_peak [0:LABELS-1];
    int                emission_order [$];
    logic [LABELS-1:0] closing_roots;
    bit                closing_enable;
    int                closing_cycle;

    // coverage
    int flushes;
    int first_flushes;
    int reused_first_flushes;
    int merge_flushes;
    int change_flushes;
    int row_end_flushes;
    int unflushed_merges;
    int run_length_count [1:4];
    int distance_count [1:LONGEST_DISTANCE];
    int distance_between_count [1:LONGEST_DISTANCE];
    int last_flush_cycle [0:LABELS-1];
    int last_flush_number [0:LABELS-1];
    int previous_flush_cycle;
    int consecutive_flushes;
    int flush_pairs;
    int flush_triples;
    int flushes_in_emission;
    int closing_row_ends;
    int disabled_peaks;
    int peaks_sent;
    int gap_cycles;
    int enabled_cycles;
    int longest_wait;
    int deepest_queue;
    bit queue_over;
    int word_writes;
    int flushes_accepted;
    int most_outstanding;

    task automatic commit_edge();
        table_root = next_table_root;
        allocated = next_allocated;
        record_valid = next_record_valid;
        label_read = next_label_read;
        previous_row = next_previous_row;
        this_row = next_this_row;
    endtask

    task automatic record_closures();
        longint count;
        longint intensity;
        longint column_sum;
        longint row_sum;
        int frame;
        bit saturated;
        bit edge_flag;
        logic [LABELS-1:0] labels;
        int peak;

        for (int root = 0; root < LABELS; root++) begin
            if (!closing_roots[root])
                continue;
            labels = '0;
            count = 0;
            intensity = 0;
            column_sum = 0;
            row_sum = 0;
            frame = -1;
            saturated = 1'b0;
            edge_flag = 1'b0;
            for (int label = 0; label < LABELS; label++)
                if (allocated[label] && record_valid[label] && root_of(label) == root) begin
                    labels[label] = 1'b1;
                    count += record_count[label];
                    intensity += record_intensity[label];
                    column_sum += record_column_sum[label];
                    row_sum += record_row_sum[label];
                    if (frame >= 0 && frame != record_frame[label])
                        fail("model", $sformatf("root %0d holds records of frames %0d and %0d", root, frame,
                                                record_frame[label]));
                    frame = record_frame[label];
                    saturated |= record_saturated[label];
                    edge_flag |= record_edge[label];
                end
            if (labels == '0) begin
                fail("model", $sformatf("root %0d closes with no valid record", root));
                continue;
            end
            if (pending_peak[root] >= 0 && peak_read[pending_peak[root]] != peak_labels[pending_peak[root]])
                fail("model", $sformatf("root %0d closes again before its previous records were read", root));
            if (peak_total == MAX_PEAKS) begin
                fail("model", "too many peaks for the bench's tables");
                continue;
            end
            peak = peak_total;
            peak_total++;
            peak_root[peak] = root;
            peak_enabled[peak] = closing_enable;
            peak_labels[peak] = labels;
            peak_read[peak] = '0;
            peak_expected_first[peak] = {intensity[27:0], column_sum[35:0]};
            peak_expected_second[peak] = {1'b0, edge_flag, saturated, 8'(frame), count[16:0], row_sum[35:0]};
            peak_close_cycle[peak] = closing_cycle;
            peak_sent[peak] = 1'b0;
            pending_peak[root] = peak;
            if (!closing_enable)
                disabled_peaks++;
        end
        closing_roots = '0;
    endtask

    // run accumulator, flush, closure and row flags of the step stage
    task automatic step_stage();
        bit continues;
        bit flushing;
        logic [LABELS-1:0] touched;

        continues = run_active && step_labeled && !step_row_end && step_label == run_label;
        flushing = run_active && (step_row_end || (step_labeled && step_label != run_label));

        // the fields follow the run registers in every cycle, as the labeler drives them
        flush_valid = flushing;
        flush_label = LABEL_BITS'(run_label);
        flush_first = !record_valid[run_label];
        flush_count = 9'(run_count);
        flush_intensity = 20'(run_intensity);
        flush_column_sum = 28'(run_column_sum);
        flush_row = 8'(run_row);
        flush_frame = 8'(run_frame);
        flush_saturated = run_saturated;
        flush_edge = run_edge;
        if (flushing) begin
            next_record_valid[run_label] = 1'b1;

            if (flush_first) begin
                record_count[run_label] = 0;
                record_intensity[run_label] = 0;
                record_column_sum[run_label] = 0;
                record_row_sum[run_label] = 0;
                record_saturated[run_label] = 1'b0;
                record_edge[run_label] = 1'b0;
            end
            record_count[run_label] += run_count;
            record_intensity[run_label] += run_intensity;
            record_column_sum[run_label] += run_column_sum;
            record_row_sum[run_label] += longint'(run_row) * run_intensity;
            record_frame[run_label] = run_frame;
            record_saturated[run_label] |= run_saturated;
            record_edge[run_label] |= run_edge;

            flushes++;
            if (flush_first) begin
                first_flushes++;
                if (label_used[run_label])
                    reused_first_flushes++;
            end else if (cycle - last_flush_cycle[run_label] <= LONGEST_DISTANCE) begin
                distance_count[cycle - last_flush_cycle[run_label]]++;
                if (flushes - last_flush_number[run_label] > 1)
                    distance_between_count[cycle - last_flush_cycle[run_label]]++;
            end
            label_used[run_label] = 1'b1;
            last_flush_cycle[run_label] = cycle;
            last_flush_number[run_label] = flushes;
            if (run_count <= 4)
                run_length_count[run_count]++;
            if (step_row_end)
                row_end_flushes++;
            else if (step_merge && step_retired == run_label)
                merge_flushes++;
            else
                change_flushes++;
            consecutive_flushes = previous_flush_cycle == cycle - 1 ? consecutive_flushes + 1 : 1;
            if (consecutive_flushes == 2)
                flush_pairs++;
            if (consecutive_flushes == 3)
                flush_triples++;
            previous_flush_cycle = cycle;
        end
        if (step_merge && step_retired != run_label)
            unflushed_merges++;

        if (continues) begin
            run_count += 1;
            run_intensity += step_count;
            run_column_sum += step_column_product;
            run_saturated |= step_saturated;
            run_edge |= step_edge;
        end else if (step_labeled) begin
            run_active = 1'b1;
            run_label = step_label;
            run_count = 1;
            run_intensity = step_count;
            run_column_sum = step_column_product;
            run_row = step_row;
            run_frame = step_frame;
            run_saturated = step_saturated;
            run_edge = step_edge;
        end else if (step_row_end) begin
            run_active = 1'b0;
        end

        close_valid = step_row_end;
        close_enable = previous_enable;
        if (step_frame_end)
            close_roots = previous_row | this_row;
        else
            close_roots = previous_row & ~this_row;
        if (step_row_end && close_roots != '0) begin
            closing_roots = close_roots;
            closing_enable = previous_enable;
            closing_cycle = cycle;
            closing_row_ends++;
        end
        previous_enable = step_enable;

        touched = step_labeled ? LABELS'(1) << step_label : '0;
        if (step_frame_end) begin
            next_previous_row = '0;
            next_this_row = touched;
        end else if (step_row_end) begin
            next_previous_row = this_row;
            next_this_row = touched;
        end else begin
            next_previous_row = previous_row;
            next_this_row = this_row | touched;
            if (step_merge) begin
                next_previous_row[step_label] = previous_row[step_label] | previous_row[step_retired];
                next_previous_row[step_retired] = 1'b0;
                next_this_row[step_retired] = 1'b0;
            end
        end
    endtask

    // label step of the next pixel, with the table as it stands after the last edge
    task automatic label_step(input int index);
        bit valid;
        bit strong_pixel;
        int row;
        int column;
        bit west;
        bit north_west;
        bit north;
        bit north_east;
        bit first_present;
        int first_root;
        int second_root;
        bit second_smaller;
        bit meeting;
        int free_label;
        bit free_available;
        int label;
        bit labeled;

        valid = index >= 0 && index < stream_length && stream_valid[index];
        strong_pixel = valid && stream_strong[index];
        row = index >= 0 && index < stream_length ? stream_row[index] : 0;
        column = index >= 0 && index < stream_length ? stream_col[index] : 0;

        if (valid && column == 0) begin
            for (int position = 0; position < COLUMNS; position++) begin
                above_label[position] = row == 0 ? -1 : current_label[position];
                current_label[position] = -1;
            end
        end

        west = column != 0 && current_label[column - 1] >= 0;
        north_west = row != 0 && column != 0 && above_label[column - 1] >= 0;
        north = row != 0 && above_label[column] >= 0;
        north_east = row != 0 && column != COLUMNS - 1 && above_label[column + 1] >= 0;
        first_present = west || north_west || north;
        first_root = west ? root_of(current_label[column - 1]) : north_west ? root_of(above_label[column - 1])
                   : north ? root_of(above_label[column]) : 0;
        second_root = north_east ? root_of(above_label[column + 1]) : 0;
        second_smaller = second_root < first_root;
        meeting = strong_pixel && first_present && north_east;

        free_available = allocated != '1;
        free_label = 0;
        while (free_available && allocated[free_label])
            free_label++;

        label = north_east && (!first_present || second_smaller) ? second_root : first_present ? first_root : free_label;
        labeled = strong_pixel && (first_present || north_east || free_available);
        if (strong_pixel && !first_present && !north_east && !free_available)
            model_overflows++;
        if (strong_pixel && !first_present && !north_east && free_available)
            next_allocated[free_label] = 1'b1;
        if (meeting)
            for (int entry = 0; entry < LABELS; entry++)
                if (allocated[entry] && root_of(entry) == (second_smaller ? first_root : second_root))
                    next_table_root[entry*LABEL_BITS +: LABEL_BITS] = LABEL_BITS'(second_smaller ? second_root : first_root);
        if (valid)
            current_label[column] = labeled ? label : -1;

        step_labeled = labeled;
        step_label = label;
        step_merge = meeting && first_root != second_root;
        step_retired = second_smaller ? first_root : second_root;
        step_row_end = valid && column == 0;
        step_frame_end = valid && column == 0 && row == 0;
        step_count = index >= 0 && index < stream_length ? stream_count[index] : 0;
        step_column_product = step_count * column;
        step_saturated = index >= 0 && index < stream_length && stream_saturated[index];
        step_edge = row == 0 || row == 255 || column == 0 || column == COLUMNS - 1;
        step_row = row;
        step_frame = index >= 0 && index < stream_length ? stream_frame[index] : 0;
        step_enable = index >= 0 && index < stream_length ? stream_enable[index] : 1'b1;
        pixel_row_end = valid && column == 0;
    endtask

    task automatic present_pixel(input int index);
        if (index < stream_length) begin
            centre_valid = stream_valid[index];
            centre_strong = stream_strong[index];
            centre_count = stream_count[index];
            centre_saturated = stream_saturated[index];
            centre_row = stream_row[index];
            centre_col = stream_col[index];
            centre_frame = stream_frame[index];
            peak_enable_bank = {2{stream_enable[index]}};
        end else begin
            centre_valid = 1'b0;
            centre_strong = 1'b0;
        end
    endtask

    // labels read by the engine go back at the row end, as in the merge table
    task automatic release_labels();
        for (int label = 0; label < LABELS; label++)
            if (label_read[label] && !(emit_busy === 1'b1 && root_of(label) == emit_root)) begin
                next_table_root[label*LABEL_BITS +: LABEL_BITS] = LABEL_BITS'(label);
                next_allocated[label] = 1'b0;
                next_record_valid[label] = 1'b0;
                next_label_read[label] = 1'b0;
            end
    endtask

    function automatic string peak_fields(input logic [63:0] first_word, input logic [63:0] second_word);
        return $sformatf("intensity %0d, column sum %0d, row sum %0d, count %0d, frame %0d, saturated %0d, edge %0d",
                         first_word[63:36], first_word[35:0], second_word[35:0], second_word[52:36],
                         second_word[60:53], second_word[61], second_word[62]);
    endfunction

    task automatic check_labeler();
        if (labeler_flush_valid !== flush_valid)
            fail("model", $sformatf("labeler flush_valid %b, model %b", labeler_flush_valid, flush_valid));
        else if (flush_valid && {labeler_flush_label, labeler_flush_first, labeler_flush_count, labeler_flush_intensity,
                                 labeler_flush_column_sum, labeler_flush_row, labeler_flush_frame,
                                 labeler_flush_saturated, labeler_flush_edge}
                              !== {flush_label, flush_first, flush_count, flush_intensity, flush_column_sum, flush_row,
                                   flush_frame, flush_saturated, flush_edge})
            fail("model", $sformatf("labeler flushes label %0d first %b count %0d intensity %0d, model label %0d first %b count %0d intensity %0d",
                                    labeler_flush_label, labeler_flush_first, labeler_flush_count,
                                    labeler_flush_intensity, flush_label, flush_first, flush_count, flush_intensity));
        if (labeler_close_valid !== close_valid)
            fail("model", $sformatf("labeler close_valid %b, model %b", labeler_close_valid, close_valid));
        else if (close_valid && {labeler_close_roots, labeler_close_enable} !== {close_roots, close_enable})
            fail("model", $sformatf("labeler closes roots %s enable %b, model %s enable %b",
                                    label_list(labeler_close_roots), labeler_close_enable, label_list(close_roots),
                                    close_enable));
        if (!unknown(emit_root) && labeler_emit_match !== emit_match)
            fail("model", $sformatf("emit_match for root %0d: merge table %s, model %s", emit_root,
                                    label_list(labeler_emit_match), label_list(emit_match)));
    endtask

    task automatic check_engine();
        int root;
        int peak;

        if (unknown({peak_valid, emit_busy, read_valid}))
            fail("x", $sformatf("peak_valid %b, emit_busy %b, read_valid %b", peak_valid, emit_busy, read_valid));
        if (emit_busy === 1'b1 && unknown(emit_root))
            fail("x", "emit_root is unknown while emit_busy is high");

        if (dut.queue_count > QUEUE_DEPTH && !queue_over)
            fail("queue", $sformatf("queue_count %0d is above the depth of %0d", dut.queue_count, QUEUE_DEPTH));
        queue_over = dut.queue_count > QUEUE_DEPTH;
        if (dut.queue_count > deepest_queue)
            deepest_queue = dut.queue_count;

        // every flush ends in two word writes on port B of the record macros
        if (dut.u_ram_lo.b_request === 1'b1)
            word_writes++;
        if (flush_valid)
            flushes_accepted++;
        if (flushes_accepted - word_writes / 2 > most_outstanding)
            most_outstanding = flushes_accepted - word_writes / 2;

        if (flush_valid && emit_busy === 1'b1)
            flushes_in_emission++;

        if (read_valid === 1'b1) begin
            if (unknown(read_label)) begin
                fail("x", "read_label is unknown while read_valid is high");
            end else if (!(allocated[read_label] && record_valid[read_label] && !label_read[read_label])) begin
                fail("read", $sformatf("label %0d is read but not offered (allocated %b, record valid %b, read %b)",
                                       read_label, allocated[read_label], record_valid[read_label],
                                       label_read[read_label]));
            end else begin
                root = root_of(read_label);
                peak = pending_peak[root];
                if (peak < 0 || !peak_labels[peak][read_label] || peak_read[peak][read_label]) begin
                    fail("read", $sformatf("label %0d of root %0d is read, but that root has no closed peak waiting",
                                           read_label, root));
                end else begin
                    if (peak_read[peak] == '0)
                        emission_order.push_back(peak);
                    peak_read[peak][read_label] = 1'b1;
                end
            end
            next_label_read[read_label] = 1'b1;
        end

        if (peak_valid === 1'b1) begin
            while (emission_order.size() > 0 && !peak_enabled[emission_order[0]])
                peak = emission_order.pop_front();
            if (unknown({peak_first, peak_second})) begin
                fail("x", $sformatf("peak of root %0d has unknown bits: %h %h",
                                    emission_order.size() > 0 ? peak_root[emission_order[0]] : -1,
                                    peak_first, peak_second));
            end
            if (emission_order.size() == 0) begin
                fail("peak", $sformatf("a peak leaves while no enabled root is being read: %s",
                                       peak_fields(peak_first, peak_second)));
            end else begin
                peak = emission_order.pop_front();
                peak_sent[peak] = 1'b1;
                peaks_sent++;
                if (cycle - peak_close_cycle[peak] > longest_wait)
                    longest_wait = cycle - peak_close_cycle[peak];
                if (peak_read[peak] != peak_labels[peak])
                    fail("read", $sformatf("root %0d leaves after reading labels %s of %s", peak_root[peak],
                                           label_list(peak_read[peak]), label_list(peak_labels[peak])));
                if (!unknown({peak_first, peak_second})
                        && {peak_first, peak_second} !== {peak_expected_first[peak], peak_expected_second[peak]})
                    fail("peak", $sformatf("root %0d (labels %s, closed at cycle %0d) gives %s, expected %s",
                                           peak_root[peak], label_list(peak_labels[peak]), peak_close_cycle[peak],
                                           peak_fields(peak_first, peak_second),
                                           peak_fields(peak_expected_first[peak], peak_expected_second[peak])));
            end
        end
    endtask

    task automatic check_end();
        int unread;
        int unsent;
        unread = 0;
        unsent = 0;
        for (int peak = 0; peak < peak_total; peak++) begin
            if (peak_read[peak] != peak_labels[peak]) begin
                if (unread < 5)
                    fail("end", $sformatf("root %0d closed at cycle %0d has labels %s unread", peak_root[peak],
                                          peak_close_cycle[peak], label_list(peak_labels[peak] & ~peak_read[peak])));
                unread++;
            end else if (peak_enabled[peak] && !peak_sent[peak]) begin
                if (unsent < 5)
                    fail("end", $sformatf("root %0d closed at cycle %0d was read but never sent", peak_root[peak],
                                          peak_close_cycle[peak]));
                unsent++;
            end
        end
        if (unread + unsent > 0)
            fail("end", $sformatf("%0d peaks unread and %0d unsent at the end", unread, unsent));
        if (dut.queue_count !== 0)
            fail("end", $sformatf("queue_count %0d at the end", dut.queue_count));
        if (word_writes != 2 * flushes_accepted)
            fail("end", $sformatf("%0d record words written for %0d flushes", word_writes, flushes_accepted));
        if (labeler_overflow_count !== 32'(model_overflows))
            fail("model", $sformatf("labeler counts %0d label overflows, model %0d", labeler_overflow_count,
                                    model_overflows));
    endtask

    function automatic bit drained();
        for (int peak = 0; peak < peak_total; peak++)
            if (peak_read[peak] != peak_labels[peak] || (peak_enabled[peak] && !peak_sent[peak]))
                return 1'b0;
        return emit_busy === 1'b0 && dut.queue_count == 0;
    endfunction

    function automatic string count_list(input int first, input int last, input bit between);
        string text;
        text = "";
        for (int distance = first; distance <= last; distance++)
            text = {text, $sformatf(" %0d", between ? distance_between_count[distance] : distance_count[distance])};
        return text.substr(1, text.len() - 1);
    endfunction

    task automatic check_coverage();
        for (int distance = 1; distance <= LONGEST_DISTANCE; distance++) begin
            if (distance_count[distance] == 0)
                fail("coverage", $sformatf("no two flushes of one record %0d cycles apart", distance));
            if (distance >= 3 && distance_between_count[distance] == 0)
                fail("coverage", $sformatf("no two flushes of one record %0d cycles apart with another between",
                                           distance));
        end
        for (int length = 1; length <= 4; length++)
            if (run_length_count[length] == 0)
                fail("coverage", $sformatf("no run of %0d pixels", length));
        if (flush_pairs == 0 || flush_triples == 0)
            fail("coverage", $sformatf("%0d flushes in consecutive cycles and %0d in three", flush_pairs, flush_triples));
        if (merge_flushes == 0 || reused_first_flushes == 0 || flushes_in_emission == 0 || disabled_peaks == 0
                || gap_cycles == 0 || closing_row_ends == 0)
            fail("coverage", "a merge flush, a first flush of a reused label, a flush during emission, a disabled peak, a gap or a closing row end is missing");
    endtask

    function automatic int gap_length(input int mode);
        case (mode)
            1: return random_below(16) == 0 ? 1 + random_below(3) : 0;
            2: begin
                if (random_below(4) != 0)
                    return 0;
                return random_below(64) == 0 ? 9 + random_below(56) : 1 + random_below(8);
            end
            default: return 0;
        endcase
    endfunction

    realtime edge_times [0:1];
    int seed;
    int index;
    int gap;
    int drain;

    initial begin : main
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'(seed) ^ 32'h5DEE_CE66;
        if (random_state == 0)
            random_state = 32'h1;

        failures = 0;
        first_failure_cycle = 0;
        cycle = 0;
        for (int kind = 0; kind < 5; kind++)
            frame_kinds[kind] = 0;
        for (int check = 0; check < 8; check++)
            check_failures[check] = 0;
        queue_over = 1'b0;
        word_writes = 0;
        flushes_accepted = 0;
        most_outstanding = 0;
        edge_frames = 0;
        cut_frames = 0;
        disabled_frames = 0;
        build_stream();

        rst_n = 1'b0;
        en = 1'b0;
        flush_valid = 1'b0;
        close_valid = 1'b0;
        close_roots = '0;
        close_enable = 1'b0;
        present_pixel(MAX_PIXELS);
        centre_count = 12'd0;
        centre_saturated = 1'b0;
        centre_row = 8'd0;
        centre_col = 8'd0;
        centre_frame = 8'd0;
        peak_enable_bank = 2'b11;

        for (int label = 0; label < LABELS; label++) begin
            next_table_root[label*LABEL_BITS +: LABEL_BITS] = LABEL_BITS'(label);
            pending_peak[label] = -1;
            last_flush_cycle[label] = -100;
            last_flush_number[label] = 0;
            label_used[label] = 1'b0;
        end
        next_allocated = '0;
        next_record_valid = '0;
        next_label_read = '0;
        next_previous_row = '0;
        next_this_row = '0;
        commit_edge();
        for (int position = 0; position < COLUMNS; position++) begin
            above_label[position] = -1;
            current_label[position] = -1;
        end
        step_labeled = 1'b0;
        step_merge = 1'b0;
        step_row_end = 1'b0;
        step_frame_end = 1'b0;
        step_enable = 1'b0;
        previous_enable = 1'b0;
        pixel_row_end = 1'b0;
        run_active = 1'b0;
        closing_roots = '0;
        previous_flush_cycle = -10;
        consecutive_flushes = 0;

        repeat (5) @(posedge clk);
        #(quarter_period);
        rst_n = 1'b1;

        // Pixel index enters the labeler in its enabled cycle, while index - 1
        // is in the label step and index - 2 in the step stage.
        index = 0;
        gap = 0;
        drain = 0;
        while (index < stream_length + 2 || closing_roots != '0 || drain % 16 != 15 || (!drained() && drain < DRAIN_CYCLES)) begin
            @(posedge clk);
            cycle++;
            if (cycle <= 2)
                edge_times[cycle - 1] = $realtime;
            #(quarter_period);
            commit_edge();
            if (closing_roots != '0)
                record_closures();

            en = 1'b0;
            if (index >= stream_length + 2) begin
                drain++;
            end else if (gap > 0) begin
                gap--;
                gap_cycles++;
            end else begin
                en = 1'b1;
                enabled_cycles++;
                step_stage();
                label_step(index - 1);
                present_pixel(index);
                if (index < stream_length)
                    gap = gap_length(stream_gaps[index]);
                index++;
            end
            if (!en)
                flush_valid = 1'b0;
            if (!en)
                close_valid = 1'b0;

            @(negedge clk);
            check_labeler();
            check_engine();
            if (en && pixel_row_end)
                release_labels();
        end

        check_end();
        check_coverage();

        $display("record_engine: seed %0d, %0d frames (comb %0d, edge %0d, stairs %0d, noise %0d, mixed %0d; %0d cut, %0d with peaks disabled)",
                 seed, FRAMES, frame_kinds[COMB_FRAME], frame_kinds[EDGE_FRAME], frame_kinds[STAIR_FRAME],
                 frame_kinds[NOISE_FRAME], frame_kinds[MIXED_FRAME], cut_frames, disabled_frames);
        $display("record_engine: %0d cycles, %0d enabled, %0d gap cycles, %0d label overflows; cycle n starts at the edge at %0.0f ps + (n - 1) x %0.0f ps",
                 cycle, enabled_cycles, gap_cycles, model_overflows, edge_times[0] * 1000.0,
                 (edge_times[1] - edge_times[0]) * 1000.0);
        $display("record_engine: %0d flushes: %0d at row ends, %0d on root changes, %0d on merges (%0d merges without one); %0d first, %0d of them on reused labels",
                 flushes, row_end_flushes, change_flushes, merge_flushes, unflushed_merges, first_flushes,
                 reused_first_flushes);
        $display("record_engine: flushes in consecutive cycles: %0d pairs, %0d triples; runs of 1 to 4 pixels: %0d %0d %0d %0d",
                 flush_pairs, flush_triples, run_length_count[1], run_length_count[2], run_length_count[3],
                 run_length_count[4]);
        $display("record_engine: flushes of one record 1 to %0d cycles apart: %s (with another between: %s)",
                 LONGEST_DISTANCE, count_list(1, LONGEST_DISTANCE, 1'b0), count_list(1, LONGEST_DISTANCE, 1'b1));
        $display("record_engine: %0d row ends closed roots, %0d peaks closed, %0d sent, %0d discarded; %0d flushes during emission; longest wait %0d cycles",
                 closing_row_ends, peak_total, peaks_sent, disabled_peaks, flushes_in_emission, longest_wait);
        $display("record_engine: deepest queue_count %0d; at most %0d flushes accepted and not yet written; %0d words written",
                 deepest_queue, most_outstanding, word_writes);
        $display("record_engine: failures by check: model %0d, x %0d, queue %0d, read %0d, peak %0d, end %0d, coverage %0d",
                 check_failures[0], check_failures[1], check_failures[2], check_failures[3], check_failures[4],
                 check_failures[5], check_failures[6]);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL record_engine: %0d failures, the first at cycle %0d", failures, first_failure_cycle);
        $finish;
    end

endmodule
