module pkf_merge_table #(
    parameter  LABELS     = 128,
    localparam LABEL_BITS = $clog2(LABELS)
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  en,

    // north-east lookup
    input  wire [LABEL_BITS-1:0] lookup_label,
    output wire [LABEL_BITS-1:0] lookup_root,

    // label step
    input  wire                  broadcast,
    input  wire [LABEL_BITS-1:0] first_root,
    input  wire [LABEL_BITS-1:0] second_root,
    input  wire                  second_wins,
    input  wire                  allocate,
    input  wire                  row_end,
    output reg  [LABEL_BITS-1:0] free_label,
    output reg                   free_available,

    // row flags, one pixel behind the label step
    input  wire                  touch,
    input  wire [LABEL_BITS-1:0] touch_label,
    input  wire                  touch_merge,
    input  wire [LABEL_BITS-1:0] touch_retired,
    input  wire                  touch_row_end,
    input  wire                  touch_frame_end,
    output wire [LABELS-1:0]     close_roots,

    // record flushes
    input  wire                  flush,
    input  wire [LABEL_BITS-1:0] flush_label,
    output wire                  flush_first,

    // emission
    input  wire                  emit_busy,
    input  wire [LABEL_BITS-1:0] emit_root,
    output wire [LABELS-1:0]     emit_match,
    input  wire                  read_valid,
    input  wire [LABEL_BITS-1:0] read_label
);

    localparam TREE_LEAVES = 1 << LABEL_BITS;

    genvar index;

    reg [LABELS*LABEL_BITS-1:0] table_root;
    reg [LABELS-1:0]            allocated;
    reg [LABELS-1:0]            record_valid;
    reg [LABELS-1:0]            read;
    reg [LABELS-1:0]            previous_row;
    reg [LABELS-1:0]            this_row;

    wire [LABELS-1:0] emit_hit;
    wire [LABELS-1:0] released;

    wire table_clk;
    pkf_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    // root table and broadcast, both roots compared while the smaller one is chosen
    wire [LABEL_BITS-1:0] winner = second_wins ? second_root : first_root;

    generate
        for (index = 0; index < LABELS; index = index + 1) begin : entry
            localparam [LABEL_BITS-1:0] SELF = index;
            wire [LABEL_BITS-1:0] root = table_root[index*LABEL_BITS +: LABEL_BITS];
            wire                  first_hit  = (root == first_root);
            wire                  second_hit = (root == second_root);
            wire                  retire_hit = broadcast & allocated[index] & (second_wins ? first_hit : second_hit);

            assign emit_hit[index] = (root == emit_root);

            // a label whose peak is still being summed stays allocated
            assign released[index] = row_end & read[index] & ~(emit_busy & emit_hit[index]);

            always @(posedge table_clk or negedge rst_n) begin
                if (!rst_n)
                    table_root[index*LABEL_BITS +: LABEL_BITS] <= SELF;
                else if (released[index])
                    table_root[index*LABEL_BITS +: LABEL_BITS] <= SELF;
                else if (retire_hit)
                    table_root[index*LABEL_BITS +: LABEL_BITS] <= winner;
            end
        end
    endgenerate

    assign lookup_root = table_root[lookup_label*LABEL_BITS +: LABEL_BITS];

    // label pool
    wire [LABELS-1:0] taken = allocate ? ({{(LABELS-1){1'b0}}, 1'b1} << free_label) : {LABELS{1'b0}};
    wire [LABELS-1:0] recorded = flush ? ({{(LABELS-1){1'b0}}, 1'b1} << flush_label) : {LABELS{1'b0}};
    wire [LABELS-1:0] allocated_next = (allocated & ~released) | taken;

    always @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            allocated    <= {LABELS{1'b0}};
            record_valid <= {LABELS{1'b0}};
        end else begin
            allocated    <= allocated_next;
            record_valid <= (record_valid & ~released) | recorded;
        end
    end

    assign flush_first = ~record_valid[flush_label];

    // lowest free label
    wire [2*TREE_LEAVES-1:1] free_found;
    wire [LABEL_BITS-1:0]    free_index [1:2*TREE_LEAVES-1];

    generate
        for (index = 0; index < TREE_LEAVES; index = index + 1) begin : free_leaf
            localparam [LABEL_BITS-1:0] SELF = index;
            if (index < LABELS) begin : used
                assign free_found[TREE_LEAVES+index] = ~allocated_next[index];
            end else begin : unused
                assign free_found[TREE_LEAVES+index] = 1'b0;
            end
            assign free_index[TREE_LEAVES+index] = SELF;
        end
        for (index = 1; index < TREE_LEAVES; index = index + 1) begin : free_node
            assign free_found[index] = free_found[2*index] | free_found[2*index+1];
            assign free_index[index] = free_found[2*index] ? free_index[2*index] : free_index[2*index+1];
        end
    endgenerate

    always @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            free_label     <= {LABEL_BITS{1'b0}};
            free_available <= 1'b1;
        end else begin
            free_label     <= free_index[1];
            free_available <= free_found[1];
        end
    end

    // labels read by the record engine
    wire read_clk;
    pkf_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_valid | (en & row_end)),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    wire [LABELS-1:0] read_now = read_valid ? ({{(LABELS-1){1'b0}}, 1'b1} << read_label) : {LABELS{1'b0}};

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n)
            read <= {LABELS{1'b0}};
        else
            read <= (read & ~(en ? released : {LABELS{1'b0}})) | read_now;
    end

    assign emit_match = allocated & record_valid & ~read & emit_hit;

    // touched flags
    wire retired_previous_row = previous_row[touch_retired];

    generate
        for (index = 0; index < LABELS; index = index + 1) begin : flags
            localparam [LABEL_BITS-1:0] SELF = index;
            wire touched = touch & (touch_label == SELF);
            wire retiring = touch_merge & (touch_retired == SELF);
            wire winning = touch_merge & (touch_label == SELF);

            always @(posedge table_clk or negedge rst_n) begin
                if (!rst_n) begin
                    previous_row[index] <= 1'b0;
                    this_row[index]     <= 1'b0;
                end else if (touch_frame_end) begin
                    previous_row[index] <= 1'b0;
                    this_row[index]     <= touched;
                end else if (touch_row_end) begin
                    previous_row[index] <= this_row[index];
                    this_row[index]     <= touched;
                end else if (retiring) begin
                    previous_row[index] <= 1'b0;
                    this_row[index]     <= 1'b0;
                end else begin
                    previous_row[index] <= previous_row[index] | (winning & retired_previous_row);
                    this_row[index]     <= this_row[index] | touched;
                end
            end

            // retired labels and closed roots keep both flags clear
            assign close_roots[index] = touch_frame_end ? (previous_row[index] | this_row[index])
                                                        : (previous_row[index] & ~this_row[index]);
        end
    endgenerate

endmodule
