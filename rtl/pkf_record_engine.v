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

    wire [ENTRY_BITS-1:0] head       = queue_data[queue_read*ENTRY_BITS +: ENTRY_BITS];
    wire [LABEL_BITS-1:0] head_label = head[ENTRY_BITS-1 -: LABEL_BITS];
    wire                  head_first = head[75];
    wire                  queue_empty = (queue_count == 3'd0);

    // port slots: a slot holds port A for two cycles, and a flush writes port B three and four cycles after its start
    reg [4:1] flush_stage;
    reg [4:1] emit_stage;
    reg [4:1] emit_first_stage;
    reg [4:1] emit_push_stage;

    reg                  emit_active;
    reg                  emit_settling;
    reg                  emit_first;
    reg                  candidate_valid;
    reg                  candidate_last;
    reg [LABEL_BITS-1:0] candidate_label;

    reg                  issue_reads;
    reg [LABEL_BITS-1:0] issue_label;
    reg [75:0]           issue_entry;
    reg                  issue_forward;

    reg [LABEL_BITS-1:0] update_label;
    reg                  update_first;
    reg                  update_forward;
    reg [27:0]           update_column_sum;
    reg [19:0]           update_intensity;
    reg [27:0]           update_row_sum;
    reg [8:0]            update_count;
    reg [9:0]            update_flags;

    // a record whose writes are still in flight is forwarded to the next flush and blocks emission reads
    wire head_in_flight      = (flush_stage[2] & (issue_label == head_label)) | (flush_stage[3] & (update_label == head_label));
    wire candidate_in_flight = (flush_stage[2] & (issue_label == candidate_label)) | (flush_stage[3] & (update_label == candidate_label));

    wire slot_free   = ~flush_stage[1] & ~emit_stage[1];
    wire flush_start = slot_free & ~queue_empty;
    wire emit_start  = slot_free & queue_empty & emit_active & ~emit_settling & candidate_valid & ~candidate_in_flight;
    wire slot_start  = flush_start | emit_start;
    wire head_reads  = ~head_first & ~head_in_flight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
            flush_stage <= 4'd0;
            emit_stage  <= 4'd0;
        end else begin
            queue_write <= queue_write + {1'b0, flush_valid};
            queue_read  <= queue_read + {1'b0, flush_start};
            queue_count <= queue_count + {2'd0, flush_valid} - {2'd0, flush_start};
            flush_stage <= {flush_stage[3:1], flush_start};
            emit_stage  <= {emit_stage[3:1], emit_start};
        end
    end

    always @(posedge clk) begin
        if (rst_n && flush_valid && !flush_start)
            assert (queue_count != QUEUE_DEPTH)
                else $error("record engine: flush queue overflow");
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
            issue_reads   <= 1'b0;
            issue_label   <= {LABEL_BITS{1'b0}};
            issue_entry   <= 76'd0;
            issue_forward <= 1'b0;
        end else begin
            issue_reads   <= emit_start | head_reads;
            issue_label   <= emit_start ? candidate_label : head_label;
            issue_entry   <= head[75:0];
            issue_forward <= head_in_flight;
        end
    end

    wire update_clk;
    pkf_clock_gate u_update_gate (
        .clk         (clk),
        .enable      (flush_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_label      <= {LABEL_BITS{1'b0}};
            update_first      <= 1'b0;
            update_forward    <= 1'b0;
            update_column_sum <= 28'd0;
            update_intensity  <= 20'd0;
            update_row_sum    <= 28'd0;
            update_count      <= 9'd0;
            update_flags      <= 10'd0;
        end else begin
            update_label      <= issue_label;
            update_first      <= issue_entry[75];
            update_forward    <= issue_forward;
            update_column_sum <= issue_entry[27:0];
            update_intensity  <= issue_entry[47:28];
            update_row_sum    <= issue_entry[55:48] * issue_entry[47:28];
            update_count      <= issue_entry[64:56];
            update_flags      <= issue_entry[74:65];
        end
    end

    // record memory, u_ram_lo holds bits 31:0
    wire [LABEL_BITS-1:0] port_a_label = slot_free ? (flush_start ? head_label : candidate_label) : issue_label;
    wire [7:0]            port_a_addr  = {port_a_label, ~slot_free};
    wire                  port_a_read  = (flush_start & head_reads) | emit_start | (~slot_free & issue_reads);
    wire [7:0]            port_b_addr  = {update_label, flush_stage[4]};
    wire                  port_b_write = flush_stage[3] | flush_stage[4];

    wire [63:0] read_word;
    wire [63:0] word_sum;

    pkf_sram_2p_256x32 u_ram_lo (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (1'b1),
        .a_request (port_a_read),
        .a_write   (1'b0),
        .a_addr    (port_a_addr),
        .a_wdata   (32'd0),
        .a_wmask   (32'd0),
        .a_rdata   (read_word[31:0]),
        .b_request (port_b_write),
        .b_write   (1'b1),
        .b_addr    (port_b_addr),
        .b_wdata   (word_sum[31:0]),
        .b_wmask   (32'hffffffff),
        .b_rdata   ()
    );

    pkf_sram_2p_256x32 u_ram_hi (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (1'b1),
        .a_request (port_a_read),
        .a_write   (1'b0),
        .a_addr    (port_a_addr),
        .a_wdata   (32'd0),
        .a_wmask   (32'd0),
        .a_rdata   (read_word[63:32]),
        .b_request (port_b_write),
        .b_write   (1'b1),
        .b_addr    (port_b_addr),
        .b_wdata   (word_sum[63:32]),
        .b_wmask   (32'hffffffff),
        .b_rdata   ()
    );

    // record adder, shared by flushes and emission
    reg [63:0] previous_first;
    reg [63:0] previous_second;
    reg [63:0] sum_first;
    reg [63:0] sum_second;

    wire second_word = flush_stage[4] | emit_stage[4];
    wire from_flush  = flush_stage[3] | flush_stage[4];

    wire [63:0] previous_word = second_word ? previous_second : previous_first;
    wire [63:0] stored = ~from_flush    ? read_word :
                         update_first   ? 64'd0 :
                         update_forward ? previous_word :
                                          read_word;

    wire [63:0] flush_addend_first  = {8'd0, update_intensity, 8'd0, update_column_sum};
    wire [63:0] flush_addend_second = {1'b0, update_flags, 8'd0, update_count, 8'd0, update_row_sum};
    wire [63:0] flush_addend = second_word ? flush_addend_second : flush_addend_first;
    wire        emit_opens   = second_word ? emit_first_stage[4] : emit_first_stage[3];
    wire [63:0] emit_addend  = emit_opens ? 64'd0 : second_word ? sum_second : sum_first;
    wire [63:0] addend = from_flush ? flush_addend : emit_addend;

    // the second word keeps frame and flags out of the carry chain
    wire [35:0] low_sum    = stored[35:0] + addend[35:0];
    wire [17:0] middle_sum = {1'b0, stored[52:36]} + {1'b0, addend[52:36]};
    wire [10:0] top_sum    = second_word ? (stored[63:53] | addend[63:53])
                                         : (stored[63:53] + addend[63:53] + {10'd0, middle_sum[17]});

    assign word_sum = {top_sum, middle_sum[16:0], low_sum};

    wire previous_first_clk;
    wire previous_second_clk;
    pkf_clock_gate u_previous_first_gate (
        .clk         (clk),
        .enable      (flush_stage[3]),
        .test_enable (scan_en),
        .gated_clk   (previous_first_clk)
    );
    pkf_clock_gate u_previous_second_gate (
        .clk         (clk),
        .enable      (flush_stage[4]),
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

    // closed roots waiting for emission
    reg [LABELS-1:0] pending;
    reg [LABELS-1:0] pending_enable;

    wire [LABELS-1:0] current = {{(LABELS-1){1'b0}}, 1'b1} << emit_root;
    wire              root_done = emit_start & candidate_last;
    wire [LABELS-1:0] closing = close_valid ? close_roots : {LABELS{1'b0}};
    wire [LABELS-1:0] emitted = root_done ? current : {LABELS{1'b0}};
    wire [LABELS-1:0] waiting = emit_active ? (pending & ~current) : pending;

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

    // emission: the next root is taken when the last label of the current one is issued, so reads of
    // consecutive peaks follow back to back and the candidate follows the new root after one settling cycle
    wire take_root = (~emit_active | root_done) & waiting_found[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_active      <= 1'b0;
            emit_settling    <= 1'b0;
            emit_first       <= 1'b0;
            candidate_valid  <= 1'b0;
            candidate_last   <= 1'b0;
            candidate_label  <= {LABEL_BITS{1'b0}};
            emit_first_stage <= 4'd0;
            emit_push_stage  <= 4'd0;
        end else begin
            candidate_valid  <= match_found[1];
            candidate_last   <= ~match_several[1];
            candidate_label  <= match_index[1];
            emit_first_stage <= {emit_first_stage[3:1], emit_start & emit_first};
            emit_push_stage  <= {emit_push_stage[3:1], root_done & pending_enable[emit_root]};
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

    wire sum_first_clk;
    wire sum_second_clk;
    pkf_clock_gate u_sum_first_gate (
        .clk         (clk),
        .enable      (emit_stage[3]),
        .test_enable (scan_en),
        .gated_clk   (sum_first_clk)
    );
    pkf_clock_gate u_sum_second_gate (
        .clk         (clk),
        .enable      (emit_stage[4]),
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
            peak_ready <= emit_stage[4] & emit_push_stage[4];
    end

    assign emit_busy   = emit_active;
    assign read_valid  = emit_start;
    assign read_label  = candidate_label;
    assign peak_valid  = peak_ready;
    assign peak_first  = sum_first;
    assign peak_second = sum_second;

endmodule
