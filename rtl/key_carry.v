// ============================================================================
// key_carry.v -- header key and flags, lookup stages t+4 to t+6
// ============================================================================

module key_carry (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        claim,
    input  wire        lookup_enable,
    input  wire [51:0] header_key,
    output reg         capture_enable,
    output reg         compare_valid,
    output reg  [51:0] compare_key,
    output reg         result_valid,
    output reg  [51:0] result_key
);

    reg        read_valid;
    reg        compare_lookup;
    reg [51:0] read_key;

    wire read_clk;
    wire compare_clk;
    wire result_clk;

    // ------------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------------

    // capture_enable and compare_valid are clear at a clear edge, so the
    // table ways of that lookup never hit.
    always @(posedge clk) begin
        if (reset) begin
            read_valid     <= 1'b0;
            capture_enable <= 1'b0;
            compare_lookup <= 1'b0;
            compare_valid  <= 1'b0;
            result_valid   <= 1'b0;
        end else begin
            read_valid     <= claim;
            capture_enable <= lookup_enable;
            compare_lookup <= read_valid;
            compare_valid  <= capture_enable;
            result_valid   <= compare_lookup;
        end
    end

    // ------------------------------------------------------------------------
    // Header key
    // ------------------------------------------------------------------------

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (claim),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_key <= header_key;
    end

    clock_gate u_compare_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (compare_clk)
    );

    always @(posedge compare_clk) begin
        compare_key <= read_key;
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (compare_lookup),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        result_key <= compare_key;
    end

endmodule
