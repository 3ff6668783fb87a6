module pkf_window_stats #(
    parameter PASS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        en,

    // column, newest row first
    input  wire [15:0] row_new,
    input  wire [15:0] row_above1,
    input  wire [15:0] row_above2,
    input  wire [15:0] row_above3,
    input  wire [15:0] row_above4,
    input  wire        middle_valid,
    input  wire [7:0]  middle_row,
    input  wire [7:0]  middle_col,

    // configuration banks
    input  wire [15:0] square0,
    input  wire [15:0] square1,
    input  wire [11:0] min_count0,
    input  wire [11:0] min_count1,

    // centre with its flag, bright in bit 14 for pass 1 and strong in bit 15 for pass 2
    output reg  [15:0] centre_word
);

    wire pipeline_clk;
    pkf_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // stage 1, column masking
    wire        parity = row_above2[15];
    wire [79:0] column = {row_above4, row_above3, row_above2, row_above1, row_new};
    wire [4:0]  used = {middle_row > 8'd1, middle_row != 8'd0, 1'b1, 2'b11} & {5{middle_valid}};
    wire [4:0]  eligible;
    wire [59:0] counts;

    genvar row;
    generate
        for (row = 0; row < 5; row = row + 1) begin : g_row
            wire [15:0] word = column[16*row +: 16];
            wire        same_frame = (word[15] == parity);
            wire        excluded = word[13] | word[12] | ((PASS == 2) & word[14]);
            assign eligible[row] = used[row] & (same_frame | (row > 1)) & ~excluded;
            assign counts[12*row +: 12] = eligible[row] ? word[11:0] : 12'd0;
        end
    endgenerate

    // edges of the window when this column holds the centre
    wire [3:0] edges = {middle_col > 8'd1, middle_col > 8'd0, middle_col < 8'd255, middle_col < 8'd254};

    reg [59:0] counts_1;
    reg [4:0]  eligible_1;
    reg [15:0] word_1;
    reg        valid_1;
    reg [3:0]  edges_1;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            counts_1   <= 60'd0;
            eligible_1 <= 5'd0;
            word_1     <= 16'd0;
            valid_1    <= 1'b0;
            edges_1    <= 4'd0;
        end else begin
            counts_1   <= counts;
            eligible_1 <= eligible;
            word_1     <= row_above2;
            valid_1    <= middle_valid;
            edges_1    <= edges;
        end
    end

    // stage 2, column count and sum, square partial products
    wire [119:0] square_parts;
    wire [59:0]  cross_parts;

    generate
        for (row = 0; row < 5; row = row + 1) begin : g_square
            wire [5:0]  high = counts_1[12*row+6 +: 6];
            wire [5:0]  low = counts_1[12*row +: 6];
            wire [11:0] high_square = high * high;
            wire [11:0] low_square = low * low;
            assign square_parts[24*row +: 24] = {high_square, low_square};
            assign cross_parts[12*row +: 12] = high * low;
        end
    endgenerate

    wire [2:0]  column_count = {2'd0, eligible_1[0]} + {2'd0, eligible_1[1]} + {2'd0, eligible_1[2]} + {2'd0, eligible_1[3]} + {2'd0, eligible_1[4]};
    wire [14:0] column_sum = {3'd0, counts_1[11:0]} + {3'd0, counts_1[23:12]} + {3'd0, counts_1[35:24]} + {3'd0, counts_1[47:36]} + {3'd0, counts_1[59:48]};

    reg [119:0] square_parts_2;
    reg [59:0]  cross_parts_2;
    reg [2:0]   count_2;
    reg [14:0]  sum_2;
    reg [15:0]  word_2;
    reg         valid_2;
    reg [3:0]   edges_2;
    reg         middle_eligible_2;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_parts_2    <= 120'd0;
            cross_parts_2     <= 60'd0;
            count_2           <= 3'd0;
            sum_2             <= 15'd0;
            word_2            <= 16'd0;
            valid_2           <= 1'b0;
            edges_2           <= 4'd0;
            middle_eligible_2 <= 1'b0;
        end else begin
            square_parts_2    <= square_parts;
            cross_parts_2     <= cross_parts;
            count_2           <= column_count;
            sum_2             <= column_sum;
            word_2            <= word_1;
            valid_2           <= valid_1;
            edges_2           <= edges_1;
            middle_eligible_2 <= eligible_1[2];
        end
    end

    // stage 3, sums of the square partial products
    wire [26:0] square_main = {3'd0, square_parts_2[23:0]} + {3'd0, square_parts_2[47:24]} + {3'd0, square_parts_2[71:48]} + {3'd0, square_parts_2[95:72]} + {3'd0, square_parts_2[119:96]};
    wire [14:0] square_cross = {3'd0, cross_parts_2[11:0]} + {3'd0, cross_parts_2[23:12]} + {3'd0, cross_parts_2[35:24]} + {3'd0, cross_parts_2[47:36]} + {3'd0, cross_parts_2[59:48]};
    wire [23:0] middle_square = square_parts_2[71:48] + {5'd0, cross_parts_2[35:24], 7'd0};

    reg [26:0] square_main_3;
    reg [14:0] square_cross_3;
    reg [2:0]  count_3;
    reg [14:0] sum_3;
    reg [15:0] word_3;
    reg        valid_3;
    reg [3:0]  edges_3;
    reg        middle_eligible_3;
    reg [23:0] middle_square_3;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_main_3     <= 27'd0;
            square_cross_3    <= 15'd0;
            count_3           <= 3'd0;
            sum_3             <= 15'd0;
            word_3            <= 16'd0;
            valid_3           <= 1'b0;
            edges_3           <= 4'd0;
            middle_eligible_3 <= 1'b0;
            middle_square_3   <= 24'd0;
        end else begin
            square_main_3     <= square_main;
            square_cross_3    <= square_cross;
            count_3           <= count_2;
            sum_3             <= sum_2;
            word_3            <= word_2;
            valid_3           <= valid_2;
            edges_3           <= edges_2;
            middle_eligible_3 <= middle_eligible_2;
            middle_square_3   <= middle_square;
        end
    end

    // stage 4, column sums and the window mask
    // next_columns holds the five columns of the next centre, the one at the
    // centre plus 2 - k in entry k, each as {valid, parity, count, sum,
    // square}. The window is masked and summed in two halves here, so that
    // stage 5 only adds the halves.
    reg [187:0] columns;
    reg [31:0]  centre_words;
    reg [7:0]   centre_edges;
    reg [49:0]  centre_parts;

    wire [26:0]  column_square = square_main_3 + {5'd0, square_cross_3, 7'd0};
    wire [46:0]  column_entry = {valid_3, word_3[15], count_3, sum_3, column_square};
    wire [234:0] next_columns = {columns, column_entry};

    wire        next_parity = next_columns[139];
    wire [3:0]  next_edges = centre_edges[7:4];
    wire [4:0]  next_in_range = {next_edges[3:2], 1'b1, next_edges[1:0]};
    wire [4:0]  window_used;
    wire [3:0]  masked_counts [0:4];
    wire [15:0] masked_sums [0:4];
    wire [27:0] masked_squares [0:4];

    genvar offset;
    generate
        for (offset = 0; offset < 5; offset = offset + 1) begin : g_column
            wire        column_valid = next_columns[47*offset+46];
            wire        column_parity = next_columns[47*offset+45];
            wire [2:0]  count = next_columns[47*offset+42 +: 3];
            wire [14:0] sum = next_columns[47*offset+27 +: 15];
            assign window_used[offset] = column_valid & (column_parity == next_parity) & next_in_range[offset];
            assign masked_counts[offset] = window_used[offset] ? {1'd0, count} : 4'd0;
            assign masked_sums[offset] = window_used[offset] ? {1'd0, sum} : 16'd0;
            if (offset == 0) begin : g_newest
                // the newest column enters as its two square parts, which saves a carry chain
                assign masked_squares[offset] = window_used[offset] ? {1'd0, square_main_3} : 28'd0;
            end else begin : g_older
                wire [26:0] square = next_columns[47*offset +: 27];
                assign masked_squares[offset] = window_used[offset] ? {1'd0, square} : 28'd0;
            end
        end
    endgenerate

    wire [27:0] newest_cross = window_used[0] ? {6'd0, square_cross_3, 7'd0} : 28'd0;

    // the centre itself, which the centre column holds in its middle row
    wire        centre_eligible = centre_parts[49];
    wire [23:0] centre_square = centre_parts[48:25];
    wire [11:0] centre_count = centre_eligible ? centre_words[27:16] : 12'd0;

    // The centre is taken out of the far half, which has fewer operands. The
    // far half can go below zero, so it is kept modulo the width of the
    // window sum, and the window sum comes out exact.
    wire [3:0]  near_count = masked_counts[0] + masked_counts[1] + masked_counts[2];
    wire [15:0] near_sum = masked_sums[0] + masked_sums[1] + masked_sums[2];
    wire [27:0] near_square = masked_squares[0] + newest_cross + masked_squares[1] + masked_squares[2];
    wire [4:0]  far_count = {1'd0, masked_counts[3]} + {1'd0, masked_counts[4]} - {4'd0, centre_eligible};
    wire [16:0] far_sum = {1'd0, masked_sums[3]} + {1'd0, masked_sums[4]} - {5'd0, centre_count};
    wire [28:0] far_square = {1'd0, masked_squares[3]} + {1'd0, masked_squares[4]} - {5'd0, centre_square};

    reg [3:0]  near_count_4;
    reg [15:0] near_sum_4;
    reg [27:0] near_square_4;
    reg [4:0]  far_count_4;
    reg [16:0] far_sum_4;
    reg [28:0] far_square_4;
    reg [15:0] word_4;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            columns       <= 188'd0;
            centre_words  <= 32'd0;
            centre_edges  <= 8'd0;
            centre_parts  <= 50'd0;
            near_count_4  <= 4'd0;
            near_sum_4    <= 16'd0;
            near_square_4 <= 28'd0;
            far_count_4   <= 5'd0;
            far_sum_4     <= 17'd0;
            far_square_4  <= 29'd0;
            word_4        <= 16'd0;
        end else begin
            columns       <= next_columns[187:0];
            centre_words  <= {centre_words[15:0], word_3};
            centre_edges  <= {centre_edges[3:0], edges_3};
            centre_parts  <= {centre_parts[24:0], middle_eligible_3, middle_square_3};
            near_count_4  <= near_count;
            near_sum_4    <= near_sum;
            near_square_4 <= near_square;
            far_count_4   <= far_count;
            far_sum_4     <= far_sum;
            far_square_4  <= far_square;
            word_4        <= centre_words[31:16];
        end
    end

    // stage 5, window sums
    reg [4:0]  count_5;
    reg [16:0] sum_5;
    reg [28:0] square_5;
    reg [15:0] word_5;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_5  <= 5'd0;
            sum_5    <= 17'd0;
            square_5 <= 29'd0;
            word_5   <= 16'd0;
        end else begin
            count_5  <= {1'd0, near_count_4} + far_count_4;
            sum_5    <= {1'd0, near_sum_4} + far_sum_4;
            square_5 <= {1'd0, near_square_4} + far_square_4;
            word_5   <= word_4;
        end
    end

    // stage 6, partial products of S^2, nQ and nx
    wire [7:0]  sum_high = sum_5[16:9];
    wire [8:0]  sum_low = sum_5[8:0];
    wire [15:0] sum_high_square = sum_high * sum_high;
    wire [17:0] sum_low_square = sum_low * sum_low;

    reg [33:0] sum_squares_6;
    reg [16:0] sum_cross_6;
    reg [30:0] count_square_low_6;
    reg [31:0] count_square_high_6;
    reg [13:0] count_centre_low_6;
    reg [14:0] count_centre_high_6;
    reg [16:0] sum_6;
    reg        few_6;
    reg [15:0] word_6;
    reg [15:0] square_6;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_squares_6       <= 34'd0;
            sum_cross_6         <= 17'd0;
            count_square_low_6  <= 31'd0;
            count_square_high_6 <= 32'd0;
            count_centre_low_6  <= 14'd0;
            count_centre_high_6 <= 15'd0;
            sum_6               <= 17'd0;
            few_6               <= 1'b0;
            word_6              <= 16'd0;
            square_6            <= 16'd0;
        end else begin
            sum_squares_6       <= {sum_high_square, sum_low_square};
            sum_cross_6         <= sum_high * sum_low;
            count_square_low_6  <= square_5 * count_5[1:0];
            count_square_high_6 <= square_5 * count_5[4:2];
            count_centre_low_6  <= word_5[11:0] * count_5[1:0];
            count_centre_high_6 <= word_5[11:0] * count_5[4:2];
            sum_6               <= sum_5;
            few_6               <= (count_5 < 5'd2);
            word_6              <= word_5;
            square_6            <= word_5[15] ? square1 : square0;
        end
    end

    // stage 7, V = nQ - S^2 and E = nx - S
    wire [33:0] variance = {3'd0, count_square_low_6} + {count_square_high_6, 2'd0} - sum_squares_6 - {7'd0, sum_cross_6, 10'd0};
    wire [17:0] excess = {4'd0, count_centre_low_6} + {1'd0, count_centre_high_6, 2'd0} - {1'd0, sum_6};
    wire        positive = ~excess[17] & (excess != 18'd0);

    reg [33:0] variance_7;
    reg [16:0] excess_7;
    reg        positive_7;
    reg        few_7;
    reg [15:0] word_7;
    reg [15:0] square_7;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            variance_7 <= 34'd0;
            excess_7   <= 17'd0;
            positive_7 <= 1'b0;
            few_7      <= 1'b0;
            word_7     <= 16'd0;
            square_7   <= 16'd0;
        end else begin
            variance_7 <= variance;
            excess_7   <= excess[16:0];
            positive_7 <= positive;
            few_7      <= few_6;
            word_7     <= word_6;
            square_7   <= square_6;
        end
    end

    // stage 8, partial products of E^2 and T^2 V
    wire [7:0]  excess_high = excess_7[16:9];
    wire [8:0]  excess_low = excess_7[8:0];
    wire [15:0] excess_high_square = excess_high * excess_high;
    wire [17:0] excess_low_square = excess_low * excess_low;

    reg [33:0] excess_squares_8;
    reg [16:0] excess_cross_8;
    reg [37:0] product0_8;
    reg [37:0] product1_8;
    reg [37:0] product2_8;
    reg [37:0] product3_8;
    reg        positive_8;
    reg        few_8;
    reg [15:0] word_8;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            excess_squares_8 <= 34'd0;
            excess_cross_8   <= 17'd0;
            product0_8       <= 38'd0;
            product1_8       <= 38'd0;
            product2_8       <= 38'd0;
            product3_8       <= 38'd0;
            positive_8       <= 1'b0;
            few_8            <= 1'b0;
            word_8           <= 16'd0;
        end else begin
            excess_squares_8 <= {excess_high_square, excess_low_square};
            excess_cross_8   <= excess_high * excess_low;
            product0_8       <= variance_7 * square_7[3:0];
            product1_8       <= variance_7 * square_7[7:4];
            product2_8       <= variance_7 * square_7[11:8];
            product3_8       <= variance_7 * square_7[15:12];
            positive_8       <= positive_7;
            few_8            <= few_7;
            word_8           <= word_7;
        end
    end

    // stage 9, E^2, T^2 V and the minimum count
    wire [33:0] excess_square = excess_squares_8 + {7'd0, excess_cross_8, 10'd0};
    wire [49:0] threshold = {12'd0, product0_8} + {8'd0, product1_8, 4'd0} + {4'd0, product2_8, 8'd0} + {product3_8, 12'd0};
    wire [11:0] min_count = word_8[15] ? min_count1 : min_count0;

    reg [33:0] excess_square_9;
    reg [49:0] threshold_9;
    reg        positive_9;
    reg        enough_9;
    reg        few_9;
    reg [15:0] word_9;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            excess_square_9 <= 34'd0;
            threshold_9     <= 50'd0;
            positive_9      <= 1'b0;
            enough_9        <= 1'b0;
            few_9           <= 1'b0;
            word_9          <= 16'd0;
        end else begin
            excess_square_9 <= excess_square;
            threshold_9     <= threshold;
            positive_9      <= positive_8;
            enough_9        <= (word_8[11:0] >= min_count);
            few_9           <= few_8;
            word_9          <= word_8;
        end
    end

    // stage 10, test and flag
    wire test = positive_9 & ({8'd0, excess_square_9, 8'd0} > threshold_9);
    wire saturated = word_9[12];
    wire bad = word_9[13];
    wire bright = word_9[14];
    wire strong_test = enough_9 & (few_9 ? bright : test);
    wire result = saturated | (~bad & ((PASS == 2) ? strong_test : test));

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n)
            centre_word <= 16'd0;
        else
            centre_word <= (PASS == 2) ? {result, word_9[14:0]} : {word_9[15], result, word_9[13:0]};
    end

endmodule
