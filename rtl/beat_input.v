// ============================================================================
// beat_input.v -- header beat input register
// ============================================================================

module beat_input (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         hdr_in_valid,
    input  wire         hdr_in_start,
    input  wire         hdr_in_end,
    input  wire [11:0]  hdr_in_tenant,
    input  wire [7:0]   hdr_in_name,
    input  wire [511:0] hdr_in_data,
    output reg          beat_valid,
    output reg          beat_start,
    output reg          beat_end,
    output reg  [11:0]  beat_tenant,
    output reg  [7:0]   beat_name,
    output reg  [511:0] beat_data
);

    // ------------------------------------------------------------------------
    // Beat flags
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_start <= 1'b0;
            beat_end   <= 1'b0;
        end else begin
            beat_valid <= hdr_in_valid;
            beat_start <= hdr_in_start;
            beat_end   <= hdr_in_end;
        end
    end

    // ------------------------------------------------------------------------
    // Beat fields
    // ------------------------------------------------------------------------

    wire field_clk;

    clock_gate u_field_gate (
        .clk       (clk),
        .enable    (hdr_in_valid),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    always @(posedge field_clk) begin
        beat_tenant <= hdr_in_tenant;
        beat_name   <= hdr_in_name;
        beat_data   <= hdr_in_data;
    end

endmodule
