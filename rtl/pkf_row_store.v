module pkf_row_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        en,

    // stage 0 stream position and stage 1 pixel
    input  wire [7:0]  stream_column,
    input  wire [2:0]  stream_row,
    input  wire [13:0] pixel_data,
    input  wire        pixel_parity,

    // pass 1 centre with its bright flag in bit 14
    input  wire [15:0] bright_word,

    // pass 1 column at stage 3
    output wire [15:0] pass1_new,
    output wire [15:0] pass1_above1,
    output wire [15:0] pass1_above2,
    output wire [15:0] pass1_above3,
    output wire [15:0] pass1_above4,

    // pass 2 column at stage 530
    output wire [15:0] pass2_new,
    output wire [15:0] pass2_above1,
    output wire [15:0] pass2_above2,
    output wire [15:0] pass2_above3,
    output wire [15:0] pass2_above4
);

    // one-hot macro of the row that lies a number of rows further back
    function [5:0] back;
        input [5:0] row;
        input integer count;
        integer       macro;
        begin
            for (macro = 0; macro < 6; macro = macro + 1)
                back[macro] = row[(macro + count) % 6];
        end
    endfunction

    // word of the selected macro
    function [15:0] pick;
        input [95:0] words;
        input [5:0]  select;
        integer      macro;
        begin
            pick = 16'd0;
            for (macro = 0; macro < 6; macro = macro + 1)
                pick = pick | (words[16*macro +: 16] & {16{select[macro]}});
        end
    endfunction

    // request targets
    wire [5:0] current = 6'd1 << stream_row;
    wire       write_wrapped = (stream_column < 8'd16);
    wire       centre_wrapped = (stream_column < 8'd15);
    wire [7:0] write_address = stream_column - 8'd16;
    wire [7:0] centre_address = stream_column - 8'd15;

    wire [5:0] write_target = write_wrapped ? back(current, 1) : current;
    wire [5:0] centre_target = centre_wrapped ? back(current, 3) : back(current, 2);

    wire [5:0] pass1_above1_target = centre_wrapped ? 6'd0 : back(current, 1);
    wire [5:0] pass1_above2_target = back(current, 2);
    wire [5:0] pass1_above3_target = back(current, 3);
    wire [5:0] pass1_above4_target = back(current, 4);
    wire [5:0] pass1_target = pass1_above1_target | pass1_above2_target | pass1_above3_target | pass1_above4_target;

    wire [5:0] pass2_above1_target = back(centre_target, 1);
    wire [5:0] pass2_above2_target = back(centre_target, 2);
    wire [5:0] pass2_above3_target = back(centre_target, 3);
    wire [5:0] pass2_above4_target = back(centre_target, 4);

    // delay line of the pixels, stages 2 to 16
    wire pipeline_clk;
    pkf_clock_gate u_pipeline_gate (
        .clk         (clk),
        .enable      (en),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    reg [224:0] delay_line;

    wire [14:0] stage2_word = delay_line[14:0];
    wire [14:0] stage3_word = delay_line[29:15];
    wire [14:0] stage16_word = delay_line[224:210];

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n)
            delay_line <= 225'd0;
        else
            delay_line <= {delay_line[209:0], pixel_parity, pixel_data};
    end

    // port requests
    wire [47:0] a_addr;
    wire [95:0] a_wdata;
    wire [95:0] a_wmask;
    wire [47:0] b_addr;
    wire [5:0]  a_request = write_target | centre_target | pass2_above1_target | pass2_above2_target;
    wire [5:0]  a_write = write_target | centre_target;
    wire [5:0]  b_request = pass1_target | pass2_above3_target | pass2_above4_target;

    genvar macro;
    generate
        for (macro = 0; macro < 6; macro = macro + 1) begin : g_port
            assign a_addr[8*macro +: 8] = write_target[macro] ? write_address : centre_address;
            assign a_wdata[16*macro +: 16] = write_target[macro] ? {stage16_word[14], 1'b0, stage16_word[13:0]} : {1'b0, bright_word[14], 14'd0};
            assign a_wmask[16*macro +: 16] = write_target[macro] ? 16'hBFFF : 16'h4000;
            assign b_addr[8*macro +: 8] = pass1_target[macro] ? stream_column : centre_address;
        end
    endgenerate

    // macros
    wire [95:0] a_rdata;
    wire [95:0] b_rdata;

    pkf_sram_2p_256x16 u_ram0 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (en),
        .a_request (a_request[0]),
        .a_write   (a_write[0]),
        .a_addr    (a_addr[7:0]),
        .a_wdata   (a_wdata[15:0]),
        .a_wmask   (a_wmask[15:0]),
        .a_rdata   (a_rdata[15:0]),
        .b_request (b_request[0]),
        .b_write   (1'b0),
        .b_addr    (b_addr[7:0]),
        .b_wdata   (16'd0),
        .b_wmask   (16'd0),
        .b_rdata   (b_rdata[15:0])
    );

    pkf_sram_2p_256x16 u_ram1 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (en),
        .a_request (a_request[1]),
        .a_write   (a_write[1]),
        .a_addr    (a_addr[15:8]),
        .a_wdata   (a_wdata[31:16]),
        .a_wmask   (a_wmask[31:16]),
        .a_rdata   (a_rdata[31:16]),
        .b_request (b_request[1]),
        .b_write   (1'b0),
        .b_addr    (b_addr[15:8]),
        .b_wdata   (16'd0),
        .b_wmask   (16'd0),
        .b_rdata   (b_rdata[31:16])
    );

    pkf_sram_2p_256x16 u_ram2 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (en),
        .a_request (a_request[2]),
        .a_write   (a_write[2]),
        .a_addr    (a_addr[23:16]),
        .a_wdata   (a_wdata[47:32]),
        .a_wmask   (a_wmask[47:32]),
        .a_rdata   (a_rdata[47:32]),
        .b_request (b_request[2]),
        .b_write   (1'b0),
        .b_addr    (b_addr[23:16]),
        .b_wdata   (16'd0),
        .b_wmask   (16'd0),
        .b_rdata   (b_rdata[47:32])
    );

    pkf_sram_2p_256x16 u_ram3 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (en),
        .a_request (a_request[3]),
        .a_write   (a_write[3]),
        .a_addr    (a_addr[31:24]),
        .a_wdata   (a_wdata[63:48]),
        .a_wmask   (a_wmask[63:48]),
        .a_rdata   (a_rdata[63:48]),
        .b_request (b_request[3]),
        .b_write   (1'b0),
        .b_addr    (b_addr[31:24]),
        .b_wdata   (16'd0),
        .b_wmask   (16'd0),
        .b_rdata   (b_rdata[63:48])
    );

    pkf_sram_2p_256x16 u_ram4 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (en),
        .a_request (a_request[4]),
        .a_write   (a_write[4]),
        .a_addr    (a_addr[39:32]),
        .a_wdata   (a_wdata[79:64]),
        .a_wmask   (a_wmask[79:64]),
        .a_rdata   (a_rdata[79:64]),
        .b_request (b_request[4]),
        .b_write   (1'b0),
        .b_addr    (b_addr[39:32]),
        .b_wdata   (16'd0),
        .b_wmask   (16'd0),
        .b_rdata   (b_rdata[79:64])
    );

    pkf_sram_2p_256x16 u_ram5 (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .advance   (en),
        .a_request (a_request[5]),
        .a_write   (a_write[5]),
        .a_addr    (a_addr[47:40]),
        .a_wdata   (a_wdata[95:80]),
        .a_wmask   (a_wmask[95:80]),
        .a_rdata   (a_rdata[95:80]),
        .b_request (b_request[5]),
        .b_write   (1'b0),
        .b_addr    (b_addr[47:40]),
        .b_wdata   (16'd0),
        .b_wmask   (16'd0),
        .b_rdata   (b_rdata[95:80])
    );

    // row-start words
    // The first 15 words of every stream row are kept here because port B of
    // the macro that holds the row above is still busy with pass 2 while
    // pass 1 needs them. A word shifts in on its way to stage 3 and leaves 15
    // shifts later, as the same column of the next row passes.
    wire [7:0] stage2_column = stream_column - 8'd2;
    wire       row_start_shift = (stage2_column < 8'd15);
    wire       row_start_clk;
    pkf_clock_gate u_row_start_gate (
        .clk         (clk),
        .enable      (en & row_start_shift),
        .test_enable (scan_en),
        .gated_clk   (row_start_clk)
    );

    reg [224:0] row_start;
    reg [14:0]  row_start_word;

    always @(posedge row_start_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_start      <= 225'd0;
            row_start_word <= 15'd0;
        end else begin
            row_start      <= {row_start[209:0], stage2_word};
            row_start_word <= row_start[224:210];
        end
    end

    // read selects, three stages behind the requests
    reg [38:0] select_line;
    reg [47:0] bright_line;

    always @(posedge pipeline_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_line <= 39'd0;
            bright_line <= 48'd0;
        end else begin
            select_line <= {select_line[25:0], centre_wrapped, centre_target, current};
            bright_line <= {bright_line[31:0], bright_word};
        end
    end

    wire [5:0] current_3 = select_line[31:26];
    wire [5:0] centre_3 = select_line[37:32];
    wire       row_start_3 = select_line[38];

    // pass 1 column
    assign pass1_new = {stage3_word[14], 1'b0, stage3_word[13:0]};
    assign pass1_above1 = row_start_3 ? {row_start_word[14], 1'b0, row_start_word[13:0]} : pick(b_rdata, back(current_3, 1));
    assign pass1_above2 = pick(b_rdata, back(current_3, 2));
    assign pass1_above3 = pick(b_rdata, back(current_3, 3));
    assign pass1_above4 = pick(b_rdata, back(current_3, 4));

    // pass 2 column
    assign pass2_new = bright_line[47:32];
    assign pass2_above1 = pick(a_rdata, back(centre_3, 1));
    assign pass2_above2 = pick(a_rdata, back(centre_3, 2));
    assign pass2_above3 = pick(b_rdata, back(centre_3, 3));
    assign pass2_above4 = pick(b_rdata, back(centre_3, 4));

    // port rule
    wire [5:0] a_before2 = write_target | centre_target;
    wire [5:0] a_before3 = a_before2 | pass2_above1_target;
    wire [5:0] a_twice = (write_target & centre_target) | (a_before2 & pass2_above1_target) | (a_before3 & pass2_above2_target);
    wire [5:0] b_before2 = pass1_above1_target | pass1_above2_target;
    wire [5:0] b_before3 = b_before2 | pass1_above3_target;
    wire [5:0] b_before4 = b_before3 | pass1_above4_target;
    wire [5:0] b_before5 = b_before4 | pass2_above3_target;
    wire [5:0] b_twice = (pass1_above1_target & pass1_above2_target) | (b_before2 & pass1_above3_target) | (b_before3 & pass1_above4_target) | (b_before4 & pass2_above3_target) | (b_before5 & pass2_above4_target);

    always @(posedge clk) begin
        if (rst_n && en) begin
            assert (a_twice == 6'd0)
                else $error("row store: two requests on port A of macro mask %b at column %0d", a_twice, stream_column);
            assert (b_twice == 6'd0)
                else $error("row store: two requests on port B of macro mask %b at column %0d", b_twice, stream_column);
        end
    end

endmodule
