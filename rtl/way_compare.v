// ============================================================================
// way_compare.v -- eight table way compares and way winner
// ============================================================================

module way_compare (
    input  wire         clk,
    input  wire         reset,
    input  wire         compare_valid,
    input  wire [51:0]  compare_key,
    input  wire [455:0] capture_key,
    input  wire [255:0] capture_result,
    output reg          way_hit,
    output reg  [3:0]   way_priority,
    output reg  [31:0]  way_metadata
);

    // Ways 0 to 3 are table A and 4 to 7 table B. The lower index wins a tie.
    wire [7:0]   hit;
    wire [31:0]  priorities;
    wire [287:0] candidates;
    wire [7:0]   winner;
    wire [35:0]  winner_fields;

    genvar way;
    generate
        for (way = 0; way < 8; way = way + 1) begin : bank_way
            wire [56:0] word;

            assign word                       = capture_key[way*57 +: 57];
            assign hit[way]                   = word[56] & (word[51:0] == compare_key);
            assign priorities[way*4 +: 4]     = word[55:52];
            assign candidates[way*36 +: 36]   = {word[55:52], capture_result[way*32 +: 32]};
        end
    endgenerate

    priority_select #(
        .COUNT (8)
    ) u_winner (
        .hit        (hit),
        .priorities (priorities),
        .winner     (winner)
    );

    one_hot_select #(
        .COUNT (8),
        .WIDTH (36)
    ) u_winner_fields (
        .select   (winner),
        .data     (candidates),
        .selected (winner_fields)
    );

    // Way winner, t+6
    always @(posedge clk) begin
        if (reset) begin
            way_hit <= 1'b0;
        end else begin
            way_hit <= compare_valid & (|hit);
        end
    end

    always @(posedge clk) begin
        way_priority <= winner_fields[35:32];
        way_metadata <= winner_fields[31:0];
    end

endmodule
