// ============================================================================
// sync_2flop.v -- two-flop level synchronizer
// ============================================================================

module sync_2flop (
    input  wire clk,
    input  wire d,
    output wire q
);

    // No reset: the stages keep sampling through a reset of this domain, so
    // the level is valid as soon as the domain leaves reset.
    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        stage_1 <= d;
        stage_2 <= stage_1;
    end

    assign q = stage_2;

endmodule
