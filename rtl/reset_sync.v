// ============================================================================
// reset_sync.v -- reset pin synchronizer
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire pin_n,
    output wire reset
);

    // Both edges of the pin are synchronized, so the synchronous resets
    // behind this never see an assertion inside a setup window.
    reg stage_1;
    reg stage_2;

    always @(posedge clk) begin
        stage_1 <= pin_n;
        stage_2 <= stage_1;
    end

    assign reset = ~stage_2;

endmodule
