// ============================================================================
// address_stage.v -- lookup address register and bank claim
// ============================================================================

module address_stage (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        key_valid,
    input  wire [11:0] key_tenant,
    input  wire [7:0]  key_name,
    input  wire [31:0] key_fp,
    input  wire [7:0]  key_b1,
    output reg         claim,
    output reg  [7:0]  row_a,
    output reg  [7:0]  row_b,
    output reg  [51:0] header_key
);

    wire       key_clk;
    wire [7:0] fold;

    // Alternate bucket
    assign fold = key_fp[7:0] ^ key_fp[15:8] ^ key_fp[23:16] ^ key_fp[31:24];

    // Bank claim
    always @(posedge clk) begin
        if (reset) begin
            claim <= 1'b0;
        end else begin
            claim <= key_valid;
        end
    end

    // Rows and header key
    clock_gate u_key_gate (
        .clk       (clk),
        .enable    (key_valid),
        .scan_en   (scan_en),
        .gated_clk (key_clk)
    );

    always @(posedge key_clk) begin
        row_a      <= key_b1;
        row_b      <= key_b1 ^ fold;
        header_key <= {key_tenant, key_name, key_fp};
    end

endmodule
