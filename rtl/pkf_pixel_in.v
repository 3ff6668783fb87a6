module pkf_pixel_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // pixel in
    input  wire [13:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    // register file
    input  wire [7:0]  sigma_bright,
    input  wire [7:0]  sigma_strong,
    input  wire [11:0] min_count,
    input  wire        peak_enable,
    input  wire        counter_clear,
    input  wire        framing_clear,
    output reg  [31:0] frame_count,
    output reg  [31:0] framing_count,
    output reg         status_framing,

    // pipeline enable and stream position
    output reg         en,
    output reg  [7:0]  stream_column,
    output reg  [2:0]  stream_row,
    output reg  [13:0] pixel_data,
    output reg         pixel_parity,

    // configuration banks
    output reg  [15:0] bright_square0,
    output reg  [15:0] bright_square1,
    output reg  [15:0] strong_square0,
    output reg  [15:0] strong_square1,
    output reg  [11:0] min_count0,
    output reg  [11:0] min_count1,
    output wire [1:0]  peak_enable_bank,

    // tags of delayed pixels
    output reg         pass1_middle_valid,
    output reg  [7:0]  pass1_middle_row,
    output reg  [7:0]  pass1_middle_col,
    output reg         pass2_middle_valid,
    output reg  [7:0]  pass2_middle_row,
    output reg  [7:0]  pass2_middle_col,
    output reg         centre_valid,
    output reg  [7:0]  centre_frame,
    output reg  [7:0]  centre_row,
    output reg  [7:0]  centre_col
);

    // frame position of the accepted pixel
    reg  [15:0] position;
    reg         position_valid;
    reg  [7:0]  frame_number;
    reg         previous_valid;
    reg  [15:0] previous_length;

    // input registers
    reg [13:0] data_in;
    reg        start_in;
    reg        last_in;
    reg        locked;
    reg        start_missing;

    // a marker starts a frame only 1,056 or more pixels after the last start
    wire [15:0] next_position = position + 16'd1;
    wire        start_allowed = ~position_valid | (position >= 16'd1055);
    wire        frame_start = start_in & start_allowed;
    wire [15:0] new_position = frame_start ? 16'd0 : next_position;
    wire        new_parity = frame_number[0] ^ frame_start;

    // After row 255, column 255 only a start of frame is accepted. Any other
    // transfer unlocks the input as a core reset does, so the error is
    // counted once, and transfers are discarded up to the next start. The
    // last accepted pixel is the one in the input register while en is high,
    // and it follows the stage 1 pixel unless it starts a frame.
    wire frame_full = en ? (~start_in & (position == 16'hFFFE)) : (position == 16'hFFFF);
    wire missing_start = locked & frame_full & s_axis_tvalid & ~s_axis_tuser;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_in       <= 14'd0;
            start_in      <= 1'b0;
            last_in       <= 1'b0;
            en            <= 1'b0;
            locked        <= 1'b0;
            start_missing <= 1'b0;
        end else begin
            data_in       <= s_axis_tdata;
            start_in      <= s_axis_tuser;
            last_in       <= s_axis_tlast;
            en            <= s_axis_tvalid & ((locked & ~frame_full) | s_axis_tuser);
            locked        <= (locked & ~missing_start) | (s_axis_tvalid & s_axis_tuser);
            start_missing <= missing_start;
        end
    end

    // framing checks
    wire start_error = start_in & position_valid & (position != 16'hFFFF);
    wire last_error = last_in & (new_position[7:0] != 8'hFF);
    wire framing_error = start_error | last_error;

    // stream index as column and row modulo 6, never reset by a frame start
    wire       row_wrap = (stream_column == 8'hFF);
    wire [2:0] row_after = (stream_row == 3'd5) ? 3'd0 : stream_row + 3'd1;
    wire [2:0] next_stream_row = row_wrap ? row_after : stream_row;

    // stage 1
    wire pipeline_clk;
    pkf_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            position       <= 16'd0;
            position_valid <= 1'b0;
            pixel_data     <= 14'd0;
            pixel_parity   <= 1'b0;
            stream_column  <= 8'd0;
            stream_row     <= 3'd0;
        end else begin
            position       <= new_position;
            position_valid <= 1'b1;
            pixel_data     <= data_in;
            pixel_parity   <= new_parity;
            stream_column  <= stream_column + 8'd1;
            stream_row     <= next_stream_row;
        end
    end

    // frame start registers
    wire frame_clk;
    pkf_clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (en & frame_start),
        .test_enable (scan_en),
        .gated_clk   (frame_clk)
    );

    // the frame number starts at 255 so that the first frame after reset is 0
    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_number    <= 8'hFF;
            previous_valid  <= 1'b0;
            previous_length <= 16'd0;
        end else begin
            frame_number    <= frame_number + 8'd1;
            previous_valid  <= position_valid;
            previous_length <= next_position;
        end
    end

    // events
    reg frame_event;
    reg framing_event;
    reg framing_clear_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_event        <= 1'b0;
            framing_event      <= 1'b0;
            framing_clear_seen <= 1'b0;
        end else begin
            frame_event        <= en & frame_start;
            framing_event      <= (en & framing_error) | start_missing;
            framing_clear_seen <= framing_clear;
        end
    end

    // counters and status flag
    // The register file reads these, so they take the reset through their
    // data inputs on the ungated clock. The clear is a two-cycle level, and
    // only its first cycle clears, so an event in the second cycle is kept.
    always @(posedge clk) begin
        if (!rst_n)
            status_framing <= 1'b0;
        else
            status_framing <= framing_event | (status_framing & ~(framing_clear & ~framing_clear_seen));
    end

    always @(posedge clk) begin
        if (!rst_n)
            frame_count <= 32'd0;
        else if (counter_clear)
            frame_count <= 32'd0;
        else if (frame_event)
            frame_count <= frame_count + 32'd1;
    end

    always @(posedge clk) begin
        if (!rst_n)
            framing_count <= 32'd0;
        else if (counter_clear)
            framing_count <= 32'd0;
        else if (framing_event)
            framing_count <= framing_count + 32'd1;
    end

    // threshold squares
    // The partial products are registered every cycle so that the square is
    // split over two stages. A register write reaches them within one cycle.
    reg [11:0] bright_high;
    reg [11:0] bright_low;
    reg [11:0] strong_high;
    reg [11:0] strong_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bright_high <= 12'd0;
            bright_low  <= 12'd0;
            strong_high <= 12'd0;
            strong_low  <= 12'd0;
        end else begin
            bright_high <= sigma_bright * sigma_bright[7:4];
            bright_low  <= sigma_bright * sigma_bright[3:0];
            strong_high <= sigma_strong * sigma_strong[7:4];
            strong_low  <= sigma_strong * sigma_strong[3:0];
        end
    end

    wire [15:0] bright_square = {bright_high, 4'd0} + {4'd0, bright_low};
    wire [15:0] strong_square = {strong_high, 4'd0} + {4'd0, strong_low};

    // configuration banks, loaded at the start of a frame of their parity
    reg peak_enable0;
    reg peak_enable1;

    assign peak_enable_bank = {peak_enable1, peak_enable0};

    wire bank0_clk;
    wire bank1_clk;
    pkf_clock_gate u_bank0_gate (
        .clk         (clk),
        .enable      (en & frame_start & ~new_parity),
        .test_enable (scan_en),
        .gated_clk   (bank0_clk)
    );
    pkf_clock_gate u_bank1_gate (
        .clk         (clk),
        .enable      (en & frame_start & new_parity),
        .test_enable (scan_en),
        .gated_clk   (bank1_clk)
    );

    always @(posedge bank0_clk or negedge rst_n) begin
        if (!rst_n) begin
            bright_square0 <= 16'd0;
            strong_square0 <= 16'd0;
            min_count0     <= 12'd0;
            peak_enable0   <= 1'b0;
        end else begin
            bright_square0 <= bright_square;
            strong_square0 <= strong_square;
            min_count0     <= min_count;
            peak_enable0   <= peak_enable;
        end
    end

    always @(posedge bank1_clk or negedge rst_n) begin
        if (!rst_n) begin
            bright_square1 <= 16'd0;
            strong_square1 <= 16'd0;
            min_count1     <= 12'd0;
            peak_enable1   <= 1'b0;
        end else begin
            bright_square1 <= bright_square;
            strong_square1 <= strong_square;
            min_count1     <= min_count;
            peak_enable1   <= peak_enable;
        end
    end

    // tags of delayed pixels
    // A tag is computed from the stage 1 position and is used after the next
    // enabled edge, so it looks back two places less than its stage.
    wire [16:0] pass1_back = {1'b0, position} - 17'd513;
    wire [16:0] pass2_back = {1'b0, position} - 17'd1040;
    wire [16:0] centre_back = {1'b0, position} - 17'd1052;

    wire pass1_earlier = pass1_back[16];
    wire pass2_earlier = pass2_back[16];
    wire centre_earlier = centre_back[16];

    wire [15:0] pass1_position = pass1_back[15:0] + (pass1_earlier ? previous_length : 16'd0);
    wire [15:0] pass2_position = pass2_back[15:0] + (pass2_earlier ? previous_length : 16'd0);
    wire [15:0] centre_position = centre_back[15:0] + (centre_earlier ? previous_length : 16'd0);

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass1_middle_valid <= 1'b0;
            pass1_middle_row   <= 8'd0;
            pass1_middle_col   <= 8'd0;
            pass2_middle_valid <= 1'b0;
            pass2_middle_row   <= 8'd0;
            pass2_middle_col   <= 8'd0;
            centre_valid       <= 1'b0;
            centre_frame       <= 8'd0;
            centre_row         <= 8'd0;
            centre_col         <= 8'd0;
        end else begin
            pass1_middle_valid <= position_valid & (~pass1_earlier | previous_valid);
            pass1_middle_row   <= pass1_position[15:8];
            pass1_middle_col   <= pass1_position[7:0];
            pass2_middle_valid <= position_valid & (~pass2_earlier | previous_valid);
            pass2_middle_row   <= pass2_position[15:8];
            pass2_middle_col   <= pass2_position[7:0];
            centre_valid       <= position_valid & (~centre_earlier | previous_valid);
            centre_frame       <= frame_number - {7'd0, centre_earlier};
            centre_row         <= centre_position[15:8];
            centre_col         <= centre_position[7:0];
        end
    end

endmodule
