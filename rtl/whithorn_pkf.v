module whithorn_pkf #(
    parameter LABELS = 64
) (
    // clocks and resets
    input  wire        clk,
    input  wire        rst_n,
    input  wire        axil_clk,
    input  wire        axil_rst_n,

    // pixel in
    input  wire [15:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    // pixel out
    output wire [15:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tuser,
    output wire        m_axis_tlast,

    // peak link
    output wire [63:0] m_peak_tdata,
    output wire        m_peak_tvalid,
    output wire        m_peak_tlast,
    input  wire        m_peak_tready,

    // register interface
    input  wire [7:0]  s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [7:0]  s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    // test
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [23:0] scan_in,
    output wire [23:0] scan_out
);

    // resets
    wire core_rst_n;
    wire regs_rst_n;

    pkf_reset_sync u_reset_core (
        .clk         (clk),
        .reset_n_in  (rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_rst_n)
    );

    pkf_reset_sync u_reset_axil (
        .clk         (axil_clk),
        .reset_n_in  (axil_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (regs_rst_n)
    );

    // register file
    wire [7:0]  sigma_bright;
    wire [7:0]  sigma_strong;
    wire [11:0] min_count;
    wire        peak_enable;
    wire        counter_clear;
    wire [2:0]  status_clear;
    wire [31:0] frame_count;
    wire [31:0] framing_count;
    wire [31:0] overflow_count;
    wire [31:0] peak_count;
    wire [31:0] drop_count;
    wire        status_framing;
    wire        status_overflow;
    wire        status_drop;

    pkf_regs u_regs (
        .axil_clk        (axil_clk),
        .rst_n           (regs_rst_n),
        .s_axil_awaddr   (s_axil_awaddr),
        .s_axil_awvalid  (s_axil_awvalid),
        .s_axil_awready  (s_axil_awready),
        .s_axil_wdata    (s_axil_wdata),
        .s_axil_wstrb    (s_axil_wstrb),
        .s_axil_wvalid   (s_axil_wvalid),
        .s_axil_wready   (s_axil_wready),
        .s_axil_bresp    (s_axil_bresp),
        .s_axil_bvalid   (s_axil_bvalid),
        .s_axil_bready   (s_axil_bready),
        .s_axil_araddr   (s_axil_araddr),
        .s_axil_arvalid  (s_axil_arvalid),
        .s_axil_arready  (s_axil_arready),
        .s_axil_rdata    (s_axil_rdata),
        .s_axil_rresp    (s_axil_rresp),
        .s_axil_rvalid   (s_axil_rvalid),
        .s_axil_rready   (s_axil_rready),
        .sigma_bright    (sigma_bright),
        .sigma_strong    (sigma_strong),
        .min_count       (min_count),
        .peak_enable     (peak_enable),
        .counter_clear   (counter_clear),
        .status_clear    (status_clear),
        .frame_count     (frame_count),
        .framing_count   (framing_count),
        .overflow_count  (overflow_count),
        .peak_count      (peak_count),
        .drop_count      (drop_count),
        .status_framing  (status_framing),
        .status_overflow (status_overflow),
        .status_drop     (status_drop)
    );
    // pixel datapath
    wire        en;
    wire [7:0]  stream_column;
    wire [2:0]  stream_row;
    wire [13:0] pixel_data;
    wire        pixel_parity;
    wire [15:0] bright_square0;
    wire [15:0] bright_square1;
    wire [15:0] strong_square0;
    wire [15:0] strong_square1;
    wire [11:0] min_count0;
    wire [11:0] min_count1;
    wire [1:0]  peak_enable_bank;
    wire        pass1_middle_valid;
    wire [7:0]  pass1_middle_row;
    wire [7:0]  pass1_middle_col;
    wire        pass2_middle_valid;
    wire [7:0]  pass2_middle_row;
    wire [7:0]  pass2_middle_col;
    wire        centre_valid;
    wire [7:0]  centre_frame;
    wire [7:0]  centre_row;
    wire [7:0]  centre_col;
    wire        centre_strong;
    wire [11:0] centre_count;
    wire        centre_saturated;
    wire [15:0] pass1_new;
    wire [15:0] pass1_above1;
    wire [15:0] pass1_above2;
    wire [15:0] pass1_above3;
    wire [15:0] pass1_above4;
    wire [15:0] pass2_new;
    wire [15:0] pass2_above1;
    wire [15:0] pass2_above2;
    wire [15:0] pass2_above3;
    wire [15:0] pass2_above4;
    wire [15:0] bright_word;
    wire [15:0] strong_word;

    pkf_pixel_in u_pixel_in (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .s_axis_tdata       (s_axis_tdata[13:0]),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tuser       (s_axis_tuser),
        .s_axis_tlast       (s_axis_tlast),
        .sigma_bright       (sigma_bright),
        .sigma_strong       (sigma_strong),
        .min_count          (min_count),
        .peak_enable        (peak_enable),
        .counter_clear      (counter_clear),
        .framing_clear      (status_clear[0]),
        .frame_count        (frame_count),
        .framing_count      (framing_count),
        .status_framing     (status_framing),
        .en                 (en),
        .stream_column      (stream_column),
        .stream_row         (stream_row),
        .pixel_data         (pixel_data),
        .pixel_parity       (pixel_parity),
        .bright_square0     (bright_square0),
        .bright_square1     (bright_square1),
        .strong_square0     (strong_square0),
        .strong_square1     (strong_square1),
        .min_count0         (min_count0),
        .min_count1         (min_count1),
        .peak_enable_bank   (peak_enable_bank),
        .pass1_middle_valid (pass1_middle_valid),
        .pass1_middle_row   (pass1_middle_row),
        .pass1_middle_col   (pass1_middle_col),
        .pass2_middle_valid (pass2_middle_valid),
        .pass2_middle_row   (pass2_middle_row),
        .pass2_middle_col   (pass2_middle_col),
        .centre_valid       (centre_valid),
        .centre_frame       (centre_frame),
        .centre_row         (centre_row),
        .centre_col         (centre_col)
    );

    pkf_row_store u_row_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .en            (en),
        .stream_column (stream_column),
        .stream_row    (stream_row),
        .pixel_data    (pixel_data),
        .pixel_parity  (pixel_parity),
        .bright_word   (bright_word),
        .pass1_new     (pass1_new),
        .pass1_above1  (pass1_above1),
        .pass1_above2  (pass1_above2),
        .pass1_above3  (pass1_above3),
        .pass1_above4  (pass1_above4),
        .pass2_new     (pass2_new),
        .pass2_above1  (pass2_above1),
        .pass2_above2  (pass2_above2),
        .pass2_above3  (pass2_above3),
        .pass2_above4  (pass2_above4)
    );

    pkf_window_stats #(
        .PASS (1)
    ) u_pass1 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .en           (en),
        .row_new      (pass1_new),
        .row_above1   (pass1_above1),
        .row_above2   (pass1_above2),
        .row_above3   (pass1_above3),
        .row_above4   (pass1_above4),
        .middle_valid (pass1_middle_valid),
        .middle_row   (pass1_middle_row),
        .middle_col   (pass1_middle_col),
        .square0      (bright_square0),
        .square1      (bright_square1),
        .min_count0   (12'd0),
        .min_count1   (12'd0),
        .centre_word  (bright_word)
    );

    pkf_window_stats #(
        .PASS (2)
    ) u_pass2 (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .en           (en),
        .row_new      (pass2_new),
        .row_above1   (pass2_above1),
        .row_above2   (pass2_above2),
        .row_above3   (pass2_above3),
        .row_above4   (pass2_above4),
        .middle_valid (pass2_middle_valid),
        .middle_row   (pass2_middle_row),
        .middle_col   (pass2_middle_col),
        .square0      (strong_square0),
        .square1      (strong_square1),
        .min_count0   (min_count0),
        .min_count1   (min_count1),
        .centre_word  (strong_word)
    );

    assign centre_strong = strong_word[15];
    assign centre_count = strong_word[11:0];
    assign centre_saturated = strong_word[12];

    pkf_pixel_out u_pixel_out (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .en            (en),
        .centre_word   (strong_word),
        .centre_valid  (centre_valid),
        .centre_row    (centre_row),
        .centre_col    (centre_col),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tlast  (m_axis_tlast)
    );

    // labeling and records
    localparam LABEL_BITS = $clog2(LABELS);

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
    wire                  emit_busy;
    wire [LABEL_BITS-1:0] emit_root;
    wire [LABELS-1:0]     emit_match;
    wire                  read_valid;
    wire [LABEL_BITS-1:0] read_label;
    wire                  peak_valid;
    wire [63:0]           peak_first;
    wire [63:0]           peak_second;

    pkf_labeler #(
        .LABELS (LABELS)
    ) u_labeler (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .en               (en),
        .centre_valid     (centre_valid),
        .centre_strong    (centre_strong),
        .centre_count     (centre_count),
        .centre_saturated (centre_saturated),
        .centre_row       (centre_row),
        .centre_col       (centre_col),
        .centre_frame     (centre_frame),
        .peak_enable_bank (peak_enable_bank),
        .counter_clear    (counter_clear),
        .status_clear     (status_clear[1]),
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

    pkf_record_engine #(
        .LABELS (LABELS)
    ) u_record_engine (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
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

    pkf_peak_queue u_peak_queue (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .peak_valid    (peak_valid),
        .peak_first    (peak_first),
        .peak_second   (peak_second),
        .m_peak_tdata  (m_peak_tdata),
        .m_peak_tvalid (m_peak_tvalid),
        .m_peak_tlast  (m_peak_tlast),
        .m_peak_tready (m_peak_tready),
        .counter_clear (counter_clear),
        .status_clear  (status_clear[2]),
        .peak_count    (peak_count),
        .drop_count    (drop_count),
        .status_drop   (status_drop)
    );

    // scan chains are stitched by the flow
    assign scan_out = 24'd0;

endmodule
