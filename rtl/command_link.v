// ============================================================================
// command_link.v -- core side of the command and mirror crossings
// ============================================================================

module command_link (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        ring_request,
    output wire        command_request,
    input  wire        mirror_request,
    output reg         mirror_ack,
    input  wire [11:0] rule_count,
    input  wire [4:0]  stash_count,
    input  wire [31:0] lookup_count,
    input  wire [31:0] hit_count,
    input  wire [31:0] failed_add_count,
    output reg  [11:0] snapshot_rules,
    output reg  [4:0]  snapshot_stash,
    output reg  [31:0] snapshot_lookups,
    output reg  [31:0] snapshot_hits,
    output reg  [31:0] snapshot_failed_adds
);

    // ------------------------------------------------------------------------
    // Command request
    // ------------------------------------------------------------------------

    sync_2flop u_request_sync (
        .clk (clk),
        .d   (ring_request),
        .q   (command_request)
    );

    // ------------------------------------------------------------------------
    // Counter mirror handshake
    // ------------------------------------------------------------------------

    wire mirror_request_sync;

    sync_2flop u_mirror_request_sync (
        .clk (clk),
        .d   (mirror_request),
        .q   (mirror_request_sync)
    );

    // The acknowledge follows the synchronized request, which is the whole
    // four-phase rule on this side.
    always @(posedge clk) begin
        if (reset) begin
            mirror_ack <= 1'b0;
        end else begin
            mirror_ack <= mirror_request_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Counter snapshot
    // ------------------------------------------------------------------------

    // Held through a core reset, because the ring can still be reading it
    // until its copy of the acknowledge has fallen.
    wire snapshot_load = mirror_request_sync & ~mirror_ack & ~reset;
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (snapshot_load),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot_rules       <= rule_count;
        snapshot_stash       <= stash_count;
        snapshot_lookups     <= lookup_count;
        snapshot_hits        <= hit_count;
        snapshot_failed_adds <= failed_add_count;
    end

endmodule
