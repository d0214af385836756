// ============================================================================
// resolver.v -- candidate resolve, output register, lookup counters
// ============================================================================

module resolver (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // Candidates
    input  wire        stash_hit,
    input  wire [3:0]  stash_priority,
    input  wire [31:0] stash_metadata,
    input  wire        hand_hit,
    input  wire [3:0]  hand_priority,
    input  wire [31:0] hand_metadata,
    input  wire        way_hit,
    input  wire [3:0]  way_priority,
    input  wire [31:0] way_metadata,
    input  wire        result_valid,
    input  wire [51:0] result_key,

    // Result
    output reg         res_valid,
    output reg         res_hit,
    output reg  [11:0] res_tenant,
    output reg  [7:0]  res_name,
    output reg  [31:0] res_fingerprint,
    output reg  [3:0]  res_priority,
    output reg  [31:0] res_metadata,
    output reg  [31:0] lookup_count,
    output reg  [31:0] hit_count
);

    // ------------------------------------------------------------------------
    // Stash and in-hand candidates, t+5 and t+6
    // ------------------------------------------------------------------------

    // Resolving the stash winner against the in-hand hit one stage early
    // gives the same winner as a three-way resolve at t+7, since ties go to
    // the stash before the in-hand entry in both orders.
    reg        side_hit;
    reg [3:0]  side_priority;
    reg [31:0] side_metadata;
    reg        late_hit;
    reg [3:0]  late_priority;
    reg [31:0] late_metadata;

    wire take_stash;

    assign take_stash = stash_hit & (~hand_hit | (stash_priority >= hand_priority));

    always @(posedge clk) begin
        if (reset) begin
            side_hit <= 1'b0;
            late_hit <= 1'b0;
        end else begin
            side_hit <= stash_hit | hand_hit;
            late_hit <= side_hit;
        end
    end

    always @(posedge clk) begin
        side_priority <= take_stash ? stash_priority : hand_priority;
        side_metadata <= take_stash ? stash_metadata : hand_metadata;
        late_priority <= side_priority;
        late_metadata <= side_metadata;
    end

    // ------------------------------------------------------------------------
    // Output register, t+7
    // ------------------------------------------------------------------------

    wire        take_way;
    wire        hit;
    wire [3:0]  winner_priority;
    wire [31:0] winner_metadata;

    assign take_way        = way_hit & (~late_hit | (way_priority >= late_priority));
    assign hit             = way_hit | late_hit;
    assign winner_priority = take_way ? way_priority : late_priority;
    assign winner_metadata = take_way ? way_metadata : late_metadata;

    always @(posedge clk) begin
        if (reset) begin
            res_valid       <= 1'b0;
            res_hit         <= 1'b0;
            res_tenant      <= 12'd0;
            res_name        <= 8'd0;
            res_fingerprint <= 32'd0;
            res_priority    <= 4'd0;
            res_metadata    <= 32'd0;
        end else begin
            res_valid       <= result_valid;
            res_hit         <= hit;
            res_tenant      <= {12{result_valid}} & result_key[51:40];
            res_name        <= {8{result_valid}} & result_key[39:32];
            res_fingerprint <= {32{result_valid}} & result_key[31:0];
            res_priority    <= {4{hit}} & winner_priority;
            res_metadata    <= {32{hit}} & winner_metadata;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Each gate opens for the reset as well, since the reset is synchronous.
    wire lookup_clk;
    wire hit_clk;

    clock_gate u_lookup_gate (
        .clk       (clk),
        .enable    (reset | result_valid),
        .scan_en   (scan_en),
        .gated_clk (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        if (reset) begin
            lookup_count <= 32'd0;
        end else begin
            lookup_count <= lookup_count + 32'd1;
        end
    end

    clock_gate u_hit_gate (
        .clk       (clk),
        .enable    (reset | hit),
        .scan_en   (scan_en),
        .gated_clk (hit_clk)
    );

    always @(posedge hit_clk) begin
        if (reset) begin
            hit_count <= 32'd0;
        end else begin
            hit_count <= hit_count + 32'd1;
        end
    end

endmodule
