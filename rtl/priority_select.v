// ============================================================================
// priority_select.v -- highest-priority hit, lowest index on a tie
// ============================================================================

module priority_select #(
    parameter COUNT = 8
) (
    input  wire [COUNT-1:0]   hit,
    input  wire [4*COUNT-1:0] priorities,
    output wire [COUNT-1:0]   winner
);

    // Pairwise ranks
    // Every pair is compared on its stored priorities alone, so the compares
    // run beside the key compares and only an AND tree follows the hits.
    localparam PAIRS = COUNT * (COUNT - 1) / 2;

    wire [PAIRS-1:0]       ahead;
    wire [COUNT*COUNT-1:0] unbeaten;

    genvar first;
    genvar second;
    generate
        for (first = 0; first < COUNT; first = first + 1) begin : rank_row
            for (second = first + 1; second < COUNT; second = second + 1) begin : rank_column
                assign ahead[first*(2*COUNT-first-1)/2 + second-first-1] =
                    priorities[4*first +: 4] >= priorities[4*second +: 4];
            end
        end
    endgenerate

    // Winner per candidate
    generate
        for (first = 0; first < COUNT; first = first + 1) begin : candidate
            for (second = 0; second < COUNT; second = second + 1) begin : rival
                if (second == first) begin : self
                    assign unbeaten[first*COUNT + second] = 1'b1;
                end else if (second > first) begin : later
                    assign unbeaten[first*COUNT + second] =
                        ~hit[second] | ahead[first*(2*COUNT-first-1)/2 + second-first-1];
                end else begin : earlier
                    assign unbeaten[first*COUNT + second] =
                        ~hit[second] | ~ahead[second*(2*COUNT-second-1)/2 + first-second-1];
                end
            end
            assign winner[first] = hit[first] & (&unbeaten[first*COUNT +: COUNT]);
        end
    endgenerate

endmodule
