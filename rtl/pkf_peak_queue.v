module pkf_peak_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // summed peaks
    input  wire        peak_valid,
    input  wire [63:0] peak_first,
    input  wire [63:0] peak_second,

    // peak link
    output wire [63:0] m_peak_tdata,
    output wire        m_peak_tvalid,
    output wire        m_peak_tlast,
    input  wire        m_peak_tready,

    // counters and status
    input  wire        counter_clear,
    input  wire        status_clear,
    output reg  [31:0] peak_count,
    output reg  [31:0] drop_count,
    output reg         status_drop
);

    localparam DEPTH = 8;

    genvar index;

    // queue
    wire [DEPTH*128-1:0] queue_data;
    reg  [2:0]           write_pointer;
    reg  [2:0]           read_pointer;
    reg  [3:0]           queue_count;

    wire full   = (queue_count == DEPTH);
    wire accept = peak_valid & ~full;
    wire drop   = peak_valid & full;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : queue
            wire entry_clk;
            pkf_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (accept & (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            reg [127:0] entry;

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    entry <= 128'd0;
                else
                    entry <= {peak_second, peak_first};
            end

            assign queue_data[index*128 +: 128] = entry;
        end
    endgenerate

    // link register, the head peak stays queued until its second beat is loaded
    reg [63:0] beat_data;
    reg        beat_valid;
    reg        beat_last;

    wire [127:0] head           = queue_data[read_pointer*128 +: 128];
    wire         second_pending = beat_valid & ~beat_last;
    wire         beat_free      = ~beat_valid | m_peak_tready;
    wire         beat_ready     = second_pending | (queue_count != 4'd0);
    wire         pop            = beat_free & second_pending;
    wire         sent           = beat_valid & beat_last & m_peak_tready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            queue_count   <= 4'd0;
        end else begin
            write_pointer <= write_pointer + {2'd0, accept};
            read_pointer  <= read_pointer + {2'd0, pop};
            queue_count   <= queue_count + {3'd0, accept} - {3'd0, pop};
        end
    end

    // The link registers and the counters take the reset through their data
    // inputs on the ungated clock, so the clearing of the queue never reaches
    // the port or the register file. m_peak_tready is ignored meanwhile,
    // because every register that it steers is held in reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
        end else if (beat_free) begin
            beat_valid <= beat_ready;
            beat_last  <= second_pending;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            beat_data <= 64'd0;
        else if (beat_free & beat_ready)
            beat_data <= second_pending ? head[127:64] : head[63:0];
    end

    assign m_peak_tdata  = beat_data;
    assign m_peak_tvalid = beat_valid;
    assign m_peak_tlast  = beat_last;

    // The link's ready arrives late in the cycle, so a sent peak is counted
    // one cycle later.
    reg sent_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sent_event <= 1'b0;
        else
            sent_event <= sent;
    end

    // counters and status flag
    always @(posedge clk) begin
        if (!rst_n)
            peak_count <= 32'd0;
        else if (counter_clear)
            peak_count <= 32'd0;
        else if (sent_event)
            peak_count <= peak_count + 32'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            drop_count <= 32'd0;
        else if (counter_clear)
            drop_count <= 32'd0;
        else if (drop)
            drop_count <= drop_count + 32'd1;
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
            status_drop <= 1'b0;
        else
            status_drop <= drop | (status_drop & ~(status_clear & ~status_clear_seen));
    end

endmodule
