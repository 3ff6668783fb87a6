module record_engine_harness #(
    parameter  LABELS     = 64,
    localparam LABEL_BITS = $clog2(LABELS)
) (
    input  wire                  clk,

    // labeler side, free within the arrival rule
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
    input  wire                  close_valid,
    input  wire [LABELS-1:0]     close_roots,
    input  wire                  close_enable,
    input  wire [LABELS-1:0]     emit_match,

    // the flush that the order check follows
    input  wire                  pick
);

    localparam ENTRY_BITS  = LABEL_BITS + 76;
    localparam QUEUE_DEPTH = 4;

    // one core reset at the start
    reg reset_done = 1'b0;

    always @(posedge clk)
        reset_done <= 1'b1;

    wire rst_n = reset_done;

    wire                  emit_busy;
    wire [LABEL_BITS-1:0] emit_root;
    wire                  read_valid;
    wire [LABEL_BITS-1:0] read_label;
    wire                  peak_valid;
    wire [63:0]           peak_first;
    wire [63:0]           peak_second;

    pkf_record_engine #(
        .LABELS (LABELS)
    ) u_engine (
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

    always @(posedge clk) begin
        assume (arrival_allowed);
        if (!rst_n)
            assume (!flush_valid);
    end

    // engine state
    wire [2:0]                        queue_count = u_engine.queue_count;
    wire [1:0]                        queue_write = u_engine.queue_write;
    wire [1:0]                        queue_read  = u_engine.queue_read;
    wire [5:1]                        flush_stage = u_engine.flush_stage;
    wire [5:1]                        emit_stage  = u_engine.emit_stage;
    wire                              flush_start = u_engine.flush_start;
    wire [QUEUE_DEPTH*ENTRY_BITS-1:0] queue_data  = u_engine.queue_data;
    wire                              slot_busy   = flush_stage[1] | emit_stage[1];

    // invariants for the induction step
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((flush_stage & emit_stage) == 5'd0);
            assert (((flush_stage[4:1] | emit_stage[4:1]) & (flush_stage[5:2] | emit_stage[5:2])) == 4'd0);
            assert (credit >= 3'd1 && credit <= u_arrival.CREDITS);
            assert (queue_write == queue_read + queue_count[1:0]);
        end
    end

`ifdef QUEUE_BOUND

    // Bound and its invariant. A queued flush counts as two credits: an arrival moves two
    // credits into the queue, every cycle adds one, and a start, at most one per two-cycle
    // slot, takes two out, so the sum stays within CREDITS + 2 while flushes wait.
    always @(posedge clk) begin
        if (rst_n) begin
            queue_bound: assert (queue_count <= 3'd3);
            if (flush_valid && !flush_start)
                queue_overflow: assert (queue_count < QUEUE_DEPTH);
            assert (2 * queue_count + credit + slot_busy <= u_arrival.CREDITS + 2);
        end
    end

`endif

`ifdef RECORD_ORDER

    // The task assumes that no flush is written into a full queue, which the queue task
    // proves for the candidate fix. On release 1.1 it leaves out the traces that overflow.
    always @(posedge clk) begin
        if (rst_n) begin
            assume (queue_count <= QUEUE_DEPTH);
            if (flush_valid && !flush_start)
                assume (queue_count < QUEUE_DEPTH);
        end
    end

    // tracked record
    wire [6:0]            tracked_pair  = u_engine.u_ram_lo.tracked_label;
    wire [LABEL_BITS-1:0] tracked_label = tracked_pair[LABEL_BITS-1:0];

    always @(posedge clk)
        assume (u_engine.u_ram_hi.tracked_label == tracked_pair && tracked_pair[6] == 1'b0);

    // guards against a flow step that would drop the stand-in's hold register
    reg [6:0] tracked_before;

    always @(posedge clk) begin
        tracked_before <= tracked_pair;
        if (rst_n)
            assert (tracked_before == tracked_pair);
    end

    wire [63:0] current_first  = {u_engine.u_ram_hi.current_first, u_engine.u_ram_lo.current_first};
    wire [63:0] current_second = {u_engine.u_ram_hi.current_second, u_engine.u_ram_lo.current_second};

    // label and first flag of each flush, by stage
    reg [5:1][LABEL_BITS-1:0] stage_label;
    reg [5:1]                 stage_first;

    always @(posedge clk) begin
        stage_label <= {stage_label[4:1], u_engine.head_label};
        stage_first <= {stage_first[4:1], u_engine.head_first};
    end

    // read after write at the adder, word 0 in stage 3 and word 1 in stage 4
    wire [63:0] stored = u_engine.stored;

    always @(posedge clk) begin
        if (rst_n) begin
            if (flush_stage[3] && stage_label[3] == tracked_label)
                stored_first: assert (stored == (stage_first[3] ? 64'd0 : current_first));
            if (flush_stage[4] && stage_label[4] == tracked_label)
                stored_second: assert (stored == (stage_first[4] ? 64'd0 : current_second));
        end
    end

    // port B writes only the record of a flush in stage 4 or 5
    wire       write_request = u_engine.u_ram_lo.b_request;
    wire [7:0] write_address = u_engine.u_ram_lo.b_addr;

    always @(posedge clk) begin
        if (rst_n) begin
            write_stages: assert (write_request == (flush_stage[4] | flush_stage[5]));
            write_both: assert (u_engine.u_ram_hi.b_request == write_request && u_engine.u_ram_hi.b_addr == write_address);
            if (flush_stage[4])
                write_first: assert (write_address == {1'b0, stage_label[4], 1'b0});
            if (flush_stage[5])
                write_second: assert (write_address == {1'b0, stage_label[5], 1'b1});
        end
    end

    // No flush read meets a write of the same address on one macro edge, which is the
    // wrapper's port rule. Emission reads are left out, because with free close and match
    // inputs an emission can read any record at any time.
    reg flush_read_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            flush_read_q <= 1'b0;
        else
            flush_read_q <= u_engine.port_a_read & ~u_engine.emit_start & ~emit_stage[1];
    end

    always @(posedge clk)
        if (rst_n && flush_read_q && u_engine.u_ram_lo.b_request_q)
            port_rule: assert (u_engine.u_ram_lo.a_addr_q != u_engine.u_ram_lo.b_addr_q);

    // One flush, picked freely, is followed from the queue to its last write. It must start
    // after exactly the flushes queued ahead of it, unchanged, and write its own record in
    // stages 4 and 5, so flushes finish in the order in which they arrive.
    reg                  queued;
    reg [2:0]            ahead;
    reg [ENTRY_BITS-1:0] picked_entry;
    reg [5:1]            picked_stage;

    wire [ENTRY_BITS-1:0] arriving = u_engine.flush_entry;
    wire [ENTRY_BITS-1:0] head     = u_engine.head;
    wire                  take     = rst_n & flush_valid & pick & ~queued & (picked_stage == 5'd0);
    wire                  leaving  = queued & flush_start & (ahead == 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued       <= 1'b0;
            ahead        <= 3'd0;
            picked_stage <= 5'd0;
        end else begin
            picked_stage <= {picked_stage[4:1], leaving};
            if (take) begin
                queued <= 1'b1;
                ahead  <= queue_count - {2'd0, flush_start};
            end else if (leaving) begin
                queued <= 1'b0;
            end else if (queued && flush_start) begin
                ahead <= ahead - 3'd1;
            end
        end
    end

    always @(posedge clk)
        if (take)
            picked_entry <= arriving;

    wire [1:0]            picked_slot  = queue_read + ahead[1:0];
    wire [ENTRY_BITS-1:0] picked_queue = queue_data[picked_slot*ENTRY_BITS +: ENTRY_BITS];
    wire [LABEL_BITS-1:0] picked_label = picked_entry[ENTRY_BITS-1 -: LABEL_BITS];

    always @(posedge clk) begin
        if (rst_n) begin
            if (leaving)
                picked_start: assert (head == picked_entry);
            if (picked_stage[4])
                picked_first: assert (write_request && write_address == {1'b0, picked_label, 1'b0});
            if (picked_stage[5])
                picked_second: assert (write_request && write_address == {1'b0, picked_label, 1'b1});
        end
    end

    // induction invariants of the picked flush
    integer stage;

    always @(posedge clk) begin
        if (rst_n) begin
            if (queued) begin
                assert (ahead < queue_count);
                assert (picked_queue == picked_entry);
                assert (picked_stage == 5'd0);
            end
            assert ((picked_stage & (picked_stage - 5'd1)) == 5'd0);
            assert ((picked_stage & ~flush_stage) == 5'd0);
            for (stage = 1; stage <= 5; stage = stage + 1)
                if (picked_stage[stage])
                    assert (stage_label[stage] == picked_label);
        end
    end

`endif

`ifdef RECORD_COVER

    // Each way in which a flush of the tracked record gets its stored words is reached: from
    // the flush two, three or four cycles ahead (four with another record's flush or an
    // emission or idle slot between), or from the memory.
    reg [3:0] since_tracked;
    reg       other_between;

    wire tracked_start = flush_start & (u_engine.head_label == tracked_label);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_tracked <= 4'd15;
            other_between <= 1'b0;
        end else begin
            if (tracked_start)
                since_tracked <= 4'd1;
            else if (since_tracked != 4'd15)
                since_tracked <= since_tracked + 4'd1;
            if (tracked_start)
                other_between <= 1'b0;
            else if (flush_start)
                other_between <= 1'b1;
        end
    end

    wire tracked_update = rst_n & tracked_start & ~u_engine.head_first;

    always @(posedge clk) begin
        cover (rst_n && queue_count == 3'd3);
        cover (tracked_update && since_tracked == 4'd2);
        cover (tracked_update && since_tracked == 4'd3);
        cover (tracked_update && since_tracked == 4'd4 && other_between);
        cover (tracked_update && since_tracked == 4'd4 && !other_between);
        cover (tracked_update && since_tracked >= 4'd5 && since_tracked != 4'd15);
        cover (rst_n && u_engine.emit_start && flush_stage != 5'd0);
    end

`endif

endmodule
