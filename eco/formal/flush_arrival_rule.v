module flush_arrival_rule #(
    parameter CREDITS = 5
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       flush_valid,
    output reg  [2:0] credit,
    output wire       allowed
);

    // A flush needs and spends two credits, and one credit comes back in every cycle up to
    // five. From a full budget this allows four flushes in a row, then one every second cycle.
    //
    // The labeler flushes only on an enabled pixel, at a row end (column 0) or at a labeled
    // pixel whose label differs from the run's. Next to a labeled west neighbour the label
    // changes only by a merge with a smaller north-east root, which column 255 and row 0 never
    // have. The pixel after a merge keeps its root, because its north-east neighbour is joined
    // in the row above to the one that merged, and two pixels after a merge a change is again
    // a merge. So within a frame two flushes in a row are a change after an unlabeled pixel
    // and a merge, three in a row are columns 255, 0 and a merge in column 1, and four credits
    // cover every sequence. A start of frame that cuts a frame short can put a row end right
    // after a merge, which the fifth credit covers, and the new frame's row 0 has no merges
    // and at most LABELS new labels, so the budget refills before its row end.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit <= CREDITS;
        else if (flush_valid)
            credit <= credit - 3'd1;
        else if (credit != CREDITS)
            credit <= credit + 3'd1;
    end

    assign allowed = ~flush_valid | (credit >= 3'd2);

endmodule
