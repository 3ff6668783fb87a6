module pkf_record_engine #(
    parameter  LABELS     = 128,
    localparam LABEL_BITS = $clog2(LABELS)
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // run flushes
    input  wire                  flush_valid,
    input  wire [LABEL_BITS-1:0] flush_label,
    input  wire                  flush_first,
    input  wire [8:0]            flush_count,
    input  wire [19:0]           flush_intensity,
    input  wire [27:0]           flush_column_sum,
    input  wire [7:0]            flush_row,
    input  wire [7:0]            flush_frame,
    input  wire                  flush_saturated,
    input  wire                  flush_edge,

    // closed roots
    input  wire                  close_valid,
    input  wire [LABELS-1:0]     close_roots,
    input  wire                  close_enable,

    // emission
    output wire                  emit_busy,
    output reg  [LABEL_BITS-1:0] emit_root,
    input  wire [LABELS-1:0]     emit_match,
    output wire                  read_valid,
    output wire [LABEL_BITS-1:0] read_label,

    // summed peaks
    output wire                  peak_valid,
    output wire [63:0]           peak_first,
    output wire [63:0]           peak_second
);

    localparam TREE_LEAVES = 1 << LABEL_BITS;
    localparam ENTRY_BITS  = LABEL_BITS + 76;
    localparam QUEUE_DEPTH = 4;

    genvar index;

    // flush queue
    wire [QUEUE_DEPTH*ENTRY_BITS-1:0] queue_data;
    reg  [1:0]                        queue_write;
    reg  [1:0]                        queue_read;
    reg  [2:0]                        queue_count;

    wire [ENTRY_BITS-1:0] flush_entry = {flush_label, flush_first, flush_edge, flush_saturated, flush_frame,
                                         flush_count, flush_row, flush_intensity, flush_column_sum};

    generate
        for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin : queue
            wire entry_clk;
            pkf_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (flush_valid & (queue_write == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [ENTRY_BITS-1:0] entry;

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= {ENTRY_BITS{1'b0}};
                else
                    entry <= flush_entry;
            end

            assign queue_data[index*ENTRY_BITS +: ENTRY_BITS] = entry;
        end
    endgenerate

    wire [ENTRY_BITS-1:0] head            = queue_data[queue_read*ENTRY_BITS +: ENTRY_BITS];
    wire [LABEL_BITS-1:0] head_label      = head[ENTRY_BITS-1 -: LABEL_BITS];
    wire                  head_first      = head[75];
    wire [9:0]            head_flags      = head[74:65];
    wire [8:0]            head_count      = head[64:56];
    wire [7:0]            head_row        = head[55:48];
    wire [19:0]           head_intensity  = head[47:28];
    wire [27:0]           head_column_sum = head[27:0];
    wire                  queue_empty     = (queue_count == 3'd0);

    // a slot holds port A for two cycles, one per record word. read data arrives three cycles
    // after the request and the adder takes two, so a flush writes port B four and five cycles
    // after its start
    reg [5:1] flush_stage;
    reg [5:1] emit_stage;
    reg [3:1] emit_first_stage;
    reg [5:1] emit_push_stage;

    reg                  emit_active;
    reg                  emit_settling;
    reg                  emit_first;
    reg                  candidate_valid;
    reg                  candidate_last;
    reg [LABEL_BITS-1:0] candidate_label;

    reg                  issue_reads;
    reg [LABEL_BITS-1:0] issue_label;
    reg                  issue_forward;
    reg                  issue_older;
    reg                  issue_first;
    reg [27:0]           issue_column_sum;
    reg [19:0]           issue_intensity;
    reg [7:0]            issue_row;
    reg [8:0]            issue_count;
    reg [9:0]            issue_flags;

    reg [LABEL_BITS-1:0] update_label;
    reg                  update_first;
    reg                  update_forward;
    reg                  update_older;
    reg [27:0]           update_column_sum;
    reg [19:0]           update_intensity;
    reg [23:0]           update_row_low;
    reg [23:0]           update_row_high;
    reg [8:0]            update_count;
    reg [9:0]            update_flags;

    // A flush of a record that an earlier flush is still writing takes that flush's sums instead of
    // reading. When the writing flush started four cycles earlier behind a flush of another record,
    // its sums have moved on to the older pair of registers by the time they are added.
    wire head_recent = (flush_stage[2] & (issue_label == head_label)) | (flush_stage[3] & (update_label == head_label));
    wire head_behind = flush_stage[4] & (update_label == head_label);
    wire head_older  = head_behind & flush_stage[2] & (issue_label != head_label);

    // Emission waits until every flush queued up to the last row end that closed roots has
    // written both words, the run flush of that row end included. Flushes finish in queue
    // order, so a count of those still to finish is enough.
    reg [3:0] drain_count;

    wire [3:0] unfinished = {1'b0, queue_count} + {3'd0, flush_valid} +
                            {3'd0, flush_stage[1]} + {3'd0, flush_stage[2]} + {3'd0, flush_stage[3]} + {3'd0, flush_stage[4]};
    wire       drained    = (drain_count == 4'd0);

    wire slot_free   = ~flush_stage[1] & ~emit_stage[1];
    wire flush_start = slot_free & ~queue_empty;
    wire emit_start  = slot_free & queue_empty & drained & emit_active & ~emit_settling & candidate_valid;
    wire slot_start  = flush_start | emit_start;
    wire head_reads  = ~head_first & ~head_recent & ~head_behind;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
            flush_stage <= 5'd0;
            emit_stage  <= 5'd0;
        end else begin
            queue_write <= queue_write + {1'b0, flush_valid};
            queue_read  <= queue_read + {1'b0, flush_start};
            queue_count <= queue_count + {2'd0, flush_valid} - {2'd0, flush_start};
            flush_stage <= {flush_stage[4:1], flush_start};
            emit_stage  <= {emit_stage[4:1], emit_start};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain_count <= 4'd0;
        else if (close_valid)
            drain_count <= unfinished;
        else if (flush_stage[5] & ~drained)
            drain_count <= drain_count - 4'd1;
    end

    always @(posedge clk) begin
        if (rst_n && flush_valid && !flush_start)
            assert (queue_count != QUEUE_DEPTH)
                else $error("record engine: flush queue overflow");
    end

    // The queue bound is proved for the labeler's arrival rule: over any window of n cycles, at
    // most (n + 4) / 2 flushes. The excess of flushes over one every second cycle is checked here.
    integer arrival_excess;

    always @(posedge clk) begin
        if (!rst_n)
            arrival_excess <= 0;
        else if (flush_valid)
            arrival_excess <= arrival_excess + 1;
        else if (arrival_excess > 0)
            arrival_excess <= arrival_excess - 1;
    end

    always @(posedge clk) begin
        if (rst_n && flush_valid)
            assert (arrival_excess <= 3)
                else $error("record engine: flushes arrive faster than the labeler's rule allows");
    end

    wire issue_clk;
    pkf_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (slot_start),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_reads      <= 1'b0;
            issue_label      <= {LABEL_BITS{1'b0}};
            issue_forward    <= 1'b0;
            issue_older      <= 1'b0;
            issue_first      <= 1'b0;
            issue_column_sum <= 28'd0;
            issue_intensity  <= 20'd0;
            issue_row        <= 8'd0;
            issue_count      <= 9'd0;
            issue_flags      <= 10'd0;
        end else begin
            issue_reads      <= emit_start | head_reads;
            issue_label      <= emit_start ? candidate_label : head_label;
            issue_forward    <= head_recent | head_behind;
            issue_older      <= head_older;
            issue_first      <= head_first;
            issue_column_sum <= head_column_sum;
            issue_intensity  <= head_intensity;
            issue_row        <= head_row;
            issue_count      <= head_count;
            issue_flags      <= head_flags;
        end
    end

    wire update_clk;
    pkf_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (flush_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    // the row sum is row times intensity, formed over two stages
    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_label      <= {LABEL_BITS{1'b0}};
            update_first      <= 1'b0;
            update_forward    <= 1'b0;
            update_older      <= 1'b0;
            update_column_sum <= 28'd0;
            update_intensity  <= 20'd0;
            update_row_low    <= 24'd0;
            update_row_high   <= 24'd0;
            update_count      <= 9'd0;
            update_flags      <= 10'd0;
        end else begin
            update_label      <= issue_label;
            update_first      <= issue_first;
            update_forward    <= issue_forward;
            update_older      <= issue_older;
            update_column_sum <= issue_column_sum;
            update_intensity  <= issue_intensity;
            update_row_low    <= issue_row[3:0] * issue_intensity;
            update_row_high   <= issue_row[7:4] * issue_intensity;
            update_count      <= issue_count;
            update_flags      <= issue_flags;
        end
    end

    // record adder operands, chosen one cycle ahead so that they start at flop outputs
    reg [63:0] previous_first;
    reg [63:0] previous_second;
    reg [63:0] older_first;
    reg [63:0] older_second;
    reg [63:0] sum_first;
    reg [63:0] sum_second;

    reg second_word;
    reg use_read;
    reg use_previous_first;
    reg use_previous_second;
    reg use_older_first;
    reg use_older_second;
    reg add_flush_first;
    reg add_flush_second;
    reg add_sum_first;
    reg add_sum_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_word         <= 1'b0;
            use_read            <= 1'b0;
            use_previous_first  <= 1'b0;
            use_previous_second <= 1'b0;
            use_older_first     <= 1'b0;
            use_older_second    <= 1'b0;
            add_flush_first     <= 1'b0;
            add_flush_second    <= 1'b0;
            add_sum_first       <= 1'b0;
            add_sum_second      <= 1'b0;
        end else begin
            second_word         <= flush_stage[3] | emit_stage[3];
            use_read            <= emit_stage[2] | emit_stage[3] | (flush_stage[2] & issue_reads) | (flush_stage[3] & ~update_first & ~update_forward);
            use_previous_first  <= flush_stage[2] & issue_forward & ~issue_older & ~issue_first;
            use_previous_second <= flush_stage[3] & update_forward & ~update_older & ~update_first;
            use_older_first     <= flush_stage[2] & issue_older & ~issue_first;
            use_older_second    <= flush_stage[3] & update_older & ~update_first;
            add_flush_first     <= flush_stage[2];
            add_flush_second    <= flush_stage[3];
            add_sum_first       <= emit_stage[2] & ~emit_first_stage[2];
            add_sum_second      <= emit_stage[3] & ~emit_first_stage[3];
        end
    end

    reg [27:0] row_sum;

    wire row_sum_clk;
    pkf_clock_gate u_row_sum_gate (
        .clk         (clk),
        .enable      (flush_stage[3]),
        .test_enable (scan_en),
        .gated_clk   (row_sum_clk)
    );

    always @(posedge row_sum_clk or negedge rst_n) begin
        if (!rst_n)
            row_sum <= 28'd0;
        else
            row_sum <= {4'd0, update_row_low} + {update_row_high, 4'd0};
    end

    wire [63:0] read_word;
    wire [63:0] flush_addend_first  = {8'd0, update_intensity, 8'd0, update_column_sum};
    wire [63:0] flush_addend_second = {1'b0, update_flags, 8'd0, update_count, 8'd0, row_sum};

    always @(posedge clk) begin
        if (rst_n && (use_read | use_previous_first | use_previous_second | use_older_first | use_older_second))
            assert (use_read + use_previous_first + use_previous_second + use_older_first + use_older_second == 1)
                else $error("record engine: more than one source for a record word");
    end

    wire [63:0] stored = ({64{use_read}} & read_word) |
                         ({64{use_previous_first}} & previous_first) |
                         ({64{use_previous_second}} & previous_second) |
                         ({64{use_older_first}} & older_first) |
                         ({64{use_older_second}} & older_second);
    wire [63:0] addend = ({64{add_flush_first}} & flush_addend_first) |
                         ({64{add_flush_second}} & flush_addend_second) |
                         ({64{add_sum_first}} & sum_first) |
                         ({64{add_sum_second}} & sum_second);

    // first adder stage: the low halves of both fields (bits 17:0 and 49:36)
    reg        carry_second_word;
    reg [17:0] carry_low_sum;
    reg        carry_low;
    reg [13:0] carry_middle_sum;
    reg        carry_middle;
    reg [17:0] carry_stored_low;
    reg [17:0] carry_addend_low;
    reg [13:0] carry_stored_top;
    reg [13:0] carry_addend_top;

    wire [18:0] low_half    = {1'b0, stored[17:0]} + {1'b0, addend[17:0]};
    wire [14:0] middle_half = {1'b0, stored[49:36]} + {1'b0, addend[49:36]};

    wire carry_clk;
    pkf_clock_gate u_carry_gate (
        .clk         (clk),
        .enable      (flush_stage[3] | flush_stage[4] | emit_stage[3] | emit_stage[4]),
        .test_enable (scan_en),
        .gated_clk   (carry_clk)
    );

    always @(posedge carry_clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_second_word <= 1'b0;
            carry_low_sum     <= 18'd0;
            carry_low         <= 1'b0;
            carry_middle_sum  <= 14'd0;
            carry_middle      <= 1'b0;
            carry_stored_low  <= 18'd0;
            carry_addend_low  <= 18'd0;
            carry_stored_top  <= 14'd0;
            carry_addend_top  <= 14'd0;
        end else begin
            carry_second_word <= second_word;
            carry_low_sum     <= low_half[17:0];
            carry_low         <= low_half[18];
            carry_middle_sum  <= middle_half[13:0];
            carry_middle      <= middle_half[14];
            carry_stored_low  <= stored[35:18];
            carry_addend_low  <= addend[35:18];
            carry_stored_top  <= stored[63:50];
            carry_addend_top  <= addend[63:50];
        end
    end

    // second adder stage: the high halves, with frame and flags of the second word kept out of the carry
    wire [17:0] low_top    = carry_stored_low + carry_addend_low + {17'd0, carry_low};
    wire [13:0] top_sum    = carry_stored_top + carry_addend_top + {13'd0, carry_middle};
    wire [13:0] top_second = {carry_stored_top[13:3] | carry_addend_top[13:3], top_sum[2:0]};
    wire [63:0] word_sum   = {carry_second_word ? top_second : top_sum, carry_middle_sum, low_top, carry_low_sum};

    // record memory, u_ram_lo holds bits 31:0
    reg [LABEL_BITS-1:0] write_label;

    always @(posedge carry_clk or negedge rst_n) begin
        if (!rst_n)
            write_label <= {LABEL_BITS{1'b0}};
        else
            write_label <= update_label;
    end

    wire [LABEL_BITS-1:0] port_a_label = slot_free ? (flush_start ? head_label : candidate_label) : issue_label;
    wire [7:0]            port_a_addr  = {port_a_label, ~slot_free};
    wire                  port_a_read  = (flush_start & head_reads) | emit_start | (~slot_free & issue_reads);
    wire [7:0]            port_b_addr  = {write_label, flush_stage[5]};
    wire                  port_b_write = flush_stage[4] | flush_stage[5];

    pkf_sram_2p_256x32 u_ram_lo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .a_request (port_a_read),
        .a_addr    (port_a_addr),
        .a_rdata   (read_word[31:0]),
        .b_request (port_b_write),
        .b_addr    (port_b_addr),
        .b_wdata   (word_sum[31:0])
    );

    pkf_sram_2p_256x32 u_ram_hi (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .a_request (port_a_read),
        .a_addr    (port_a_addr),
        .a_rdata   (read_word[63:32]),
        .b_request (port_b_write),
        .b_addr    (port_b_addr),
        .b_wdata   (word_sum[63:32])
    );

    // sums of the last flush, forwarded to the next one
    wire previous_first_clk;
    wire previous_second_clk;
    pkf_clock_gate u_previous_first_gate (
        .clk         (clk),
        .enable      (flush_stage[4]),
        .test_enable (scan_en),
        .gated_clk   (previous_first_clk)
    );
    pkf_clock_gate u_previous_second_gate (
        .clk         (clk),
        .enable      (flush_stage[5]),
        .test_enable (scan_en),
        .gated_clk   (previous_second_clk)
    );

    always @(posedge previous_first_clk or negedge rst_n) begin
        if (!rst_n)
            previous_first <= 64'd0;
        else
            previous_first <= word_sum;
    end

    always @(posedge previous_second_clk or negedge rst_n) begin
        if (!rst_n)
            previous_second <= 64'd0;
        else
            previous_second <= word_sum;
    end

    // the sums before the last, for a flush four cycles behind
    always @(posedge previous_first_clk or negedge rst_n) begin
        if (!rst_n)
            older_first <= 64'd0;
        else
            older_first <= previous_first;
    end

    always @(posedge previous_second_clk or negedge rst_n) begin
        if (!rst_n)
            older_second <= 64'd0;
        else
            older_second <= previous_second;
    end

    // closed roots waiting for emission
    reg [LABELS-1:0] pending;
    reg [LABELS-1:0] pending_enable;

    wire [LABELS-1:0] current   = {{(LABELS-1){1'b0}}, 1'b1} << emit_root;
    wire              root_done = emit_start & candidate_last;
    wire [LABELS-1:0] closing   = close_valid ? close_roots : {LABELS{1'b0}};
    wire [LABELS-1:0] emitted   = root_done ? current : {LABELS{1'b0}};
    wire [LABELS-1:0] waiting   = emit_active ? (pending & ~current) : pending;

    wire pending_clk;
    pkf_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (close_valid | root_done),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending        <= {LABELS{1'b0}};
            pending_enable <= {LABELS{1'b0}};
        end else begin
            pending        <= (pending & ~emitted) | closing;
            pending_enable <= (pending_enable & ~closing) | (closing & {LABELS{close_enable}});
        end
    end

    // lowest waiting root, lowest unread label of the root and whether it is the only one
    wire [2*TREE_LEAVES-1:1] waiting_found;
    wire [LABEL_BITS-1:0]    waiting_index [1:2*TREE_LEAVES-1];
    wire [2*TREE_LEAVES-1:1] match_found;
    wire [2*TREE_LEAVES-1:1] match_several;
    wire [LABEL_BITS-1:0]    match_index [1:2*TREE_LEAVES-1];

    generate
        for (index = 0; index < TREE_LEAVES; index = index + 1) begin : leaf
            localparam [LABEL_BITS-1:0] SELF = index;
            if (index < LABELS) begin : used
                assign waiting_found[TREE_LEAVES+index] = waiting[index];
                assign match_found[TREE_LEAVES+index]   = emit_match[index];
            end else begin : unused
                assign waiting_found[TREE_LEAVES+index] = 1'b0;
                assign match_found[TREE_LEAVES+index]   = 1'b0;
            end
            assign match_several[TREE_LEAVES+index] = 1'b0;
            assign waiting_index[TREE_LEAVES+index] = SELF;
            assign match_index[TREE_LEAVES+index]   = SELF;
        end
        for (index = 1; index < TREE_LEAVES; index = index + 1) begin : node
            assign waiting_found[index] = waiting_found[2*index] | waiting_found[2*index+1];
            assign waiting_index[index] = waiting_found[2*index] ? waiting_index[2*index] : waiting_index[2*index+1];
            assign match_found[index]   = match_found[2*index] | match_found[2*index+1];
            assign match_several[index] = match_several[2*index] | match_several[2*index+1] | (match_found[2*index] & match_found[2*index+1]);
            assign match_index[index]   = match_found[2*index] ? match_index[2*index] : match_index[2*index+1];
        end
    endgenerate

    // the next root is taken when the last label of the current one is issued, so the reads of
    // consecutive peaks follow back to back. the candidate follows a new root one cycle later
    wire take_root = (~emit_active | root_done) & waiting_found[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_active      <= 1'b0;
            emit_settling    <= 1'b0;
            emit_first       <= 1'b0;
            candidate_valid  <= 1'b0;
            candidate_last   <= 1'b0;
            candidate_label  <= {LABEL_BITS{1'b0}};
            emit_first_stage <= 3'd0;
            emit_push_stage  <= 5'd0;
        end else begin
            candidate_valid  <= match_found[1];
            candidate_last   <= ~match_several[1];
            candidate_label  <= match_index[1];
            emit_first_stage <= {emit_first_stage[2:1], emit_start & emit_first};
            emit_push_stage  <= {emit_push_stage[4:1], root_done & pending_enable[emit_root]};
            emit_settling    <= take_root;
            if (take_root)
                emit_active <= 1'b1;
            else if (root_done)
                emit_active <= 1'b0;
            if (take_root)
                emit_first <= 1'b1;
            else if (emit_start)
                emit_first <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && emit_active && !emit_settling)
            assert (candidate_valid)
                else $error("record engine: closed root %0d has no record to read", emit_root);
    end

    // order of emission after flushes, checked in simulation: each closed root notes how many
    // flushes had been queued by its row end, and its first read must follow the last write of
    // that many flushes
    integer flushes_queued;
    integer flushes_written;
    integer queued_at_close [0:LABELS-1];
    integer root;

    always @(posedge clk) begin
        if (!rst_n) begin
            flushes_queued  <= 0;
            flushes_written <= 0;
        end else begin
            flushes_queued  <= flushes_queued + flush_valid;
            flushes_written <= flushes_written + flush_stage[5];
            for (root = 0; root < LABELS; root = root + 1)
                if (close_valid && close_roots[root])
                    queued_at_close[root] <= flushes_queued + flush_valid;
        end
    end

    always @(posedge clk) begin
        if (rst_n && emit_start && emit_first)
            assert (flushes_written >= queued_at_close[emit_root])
                else $error("record engine: root %0d read before the flushes of its row end were written", emit_root);
    end

    wire root_clk;
    pkf_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (take_root),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    always @(posedge root_clk or negedge rst_n) begin
        if (!rst_n)
            emit_root <= {LABEL_BITS{1'b0}};
        else
            emit_root <= waiting_index[1];
    end

    // peak sums
    wire sum_first_clk;
    wire sum_second_clk;
    pkf_clock_gate u_sum_first_gate (
        .clk         (clk),
        .enable      (emit_stage[4]),
        .test_enable (scan_en),
        .gated_clk   (sum_first_clk)
    );
    pkf_clock_gate u_sum_second_gate (
        .clk         (clk),
        .enable      (emit_stage[5]),
        .test_enable (scan_en),
        .gated_clk   (sum_second_clk)
    );

    always @(posedge sum_first_clk or negedge rst_n) begin
        if (!rst_n)
            sum_first <= 64'd0;
        else
            sum_first <= word_sum;
    end

    always @(posedge sum_second_clk or negedge rst_n) begin
        if (!rst_n)
            sum_second <= 64'd0;
        else
            sum_second <= word_sum;
    end

    // a peak is complete in the cycle after its last second word
    reg peak_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            peak_ready <= 1'b0;
        else
            peak_ready <= emit_stage[5] & emit_push_stage[5];
    end

    assign emit_busy   = emit_active;
    assign read_valid  = emit_start;
    assign read_label  = candidate_label;
    assign peak_valid  = peak_ready;
    assign peak_first  = sum_first;
    assign peak_second = sum_second;

endmodule
