// ============================================================================
// fortore_hmm.v -- header-to-metadata matcher top level
// ============================================================================

module fortore_hmm (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         hdr_in_valid,
    input  wire         hdr_in_start,
    input  wire         hdr_in_end,
    input  wire [11:0]  hdr_in_tenant,
    input  wire [7:0]   hdr_in_name,
    input  wire [511:0] hdr_in_data,
    output wire         res_out_valid,
    output wire         res_out_hit,
    output wire [11:0]  res_out_tenant,
    output wire [7:0]   res_out_name,
    output wire [31:0]  res_out_fingerprint,
    output wire [3:0]   res_out_priority,
    output wire [31:0]  res_out_metadata,
    input  wire         clk_ring,
    input  wire         rst_ring_n,
    input  wire         ring_in_valid,
    input  wire [1:0]   ring_in_cmd,
    input  wire [15:0]  ring_in_addr,
    input  wire [31:0]  ring_in_data,
    input  wire [3:0]   ring_in_station_id,
    output wire         ring_out_valid,
    output wire [1:0]   ring_out_cmd,
    output wire [15:0]  ring_out_addr,
    output wire [31:0]  ring_out_data,
    input  wire         scan_en,
    input  wire [19:0]  scan_in,
    output wire [19:0]  scan_out
);

    // Chains are stitched in the layout, which rewires scan_in and scan_out.
    assign scan_out = 20'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset;
    wire ring_reset;

    reset_sync u_core_reset (
        .clk   (clk_core),
        .pin_n (rst_core_n),
        .reset (core_reset)
    );

    reset_sync u_ring_reset (
        .clk   (clk_ring),
        .pin_n (rst_ring_n),
        .reset (ring_reset)
    );

    // ------------------------------------------------------------------------
    // Beat input and hash
    // ------------------------------------------------------------------------

    wire         beat_valid;
    wire         beat_start;
    wire         beat_end;
    wire [11:0]  beat_tenant;
    wire [7:0]   beat_name;
    wire [511:0] beat_data;

    beat_input u_input (
        .clk           (clk_core),
        .reset         (core_reset),
        .scan_en       (scan_en),
        .hdr_in_valid  (hdr_in_valid),
        .hdr_in_start  (hdr_in_start),
        .hdr_in_end    (hdr_in_end),
        .hdr_in_tenant (hdr_in_tenant),
        .hdr_in_name   (hdr_in_name),
        .hdr_in_data   (hdr_in_data),
        .beat_valid    (beat_valid),
        .beat_start    (beat_start),
        .beat_end      (beat_end),
        .beat_tenant   (beat_tenant),
        .beat_name     (beat_name),
        .beat_data     (beat_data)
    );

    wire        key_valid;
    wire [11:0] key_tenant;
    wire [7:0]  key_name;
    wire [31:0] key_fp;
    wire [7:0]  key_b1;

    header_hash u_hash (
        .clk         (clk_core),
        .reset       (core_reset),
        .scan_en     (scan_en),
        .beat_valid  (beat_valid),
        .beat_start  (beat_start),
        .beat_end    (beat_end),
        .beat_tenant (beat_tenant),
        .beat_name   (beat_name),
        .beat_data   (beat_data),
        .key_valid   (key_valid),
        .key_tenant  (key_tenant),
        .key_name    (key_name),
        .key_fp      (key_fp),
        .key_b1      (key_b1)
    );

    // ------------------------------------------------------------------------
    // Table core
    // ------------------------------------------------------------------------

    wire        command_request;
    wire [1:0]  operation;
    wire [31:0] stage_key;
    wire [31:0] stage_fp;
    wire [31:0] stage_meta;
    wire        core_busy;
    wire        core_ack;
    wire [3:0]  core_result;
    wire        core_ready;
    wire [11:0] rule_count;
    wire [4:0]  stash_count;
    wire [31:0] lookup_count;
    wire [31:0] hit_count;
    wire [31:0] failed_add_count;

    // Stash depth 24, the top of the accepted range, comes nearest the
    // planned cell count; it sets the load at which adds fail.
    table_core #(
        .STASH_DEPTH (24)
    ) u_core (
        .clk              (clk_core),
        .reset            (core_reset),
        .scan_en          (scan_en),
        .key_valid        (key_valid),
        .key_tenant       (key_tenant),
        .key_name         (key_name),
        .key_fp           (key_fp),
        .key_b1           (key_b1),
        .res_valid        (res_out_valid),
        .res_hit          (res_out_hit),
        .res_tenant       (res_out_tenant),
        .res_name         (res_out_name),
        .res_fingerprint  (res_out_fingerprint),
        .res_priority     (res_out_priority),
        .res_metadata     (res_out_metadata),
        .cmd_request      (command_request),
        .cmd_operation    (operation),
        .cmd_key_word     (stage_key),
        .cmd_fp           (stage_fp),
        .cmd_metadata     (stage_meta),
        .cmd_busy         (core_busy),
        .cmd_ack          (core_ack),
        .cmd_result       (core_result),
        .core_ready       (core_ready),
        .rule_count       (rule_count),
        .stash_count      (stash_count),
        .lookup_count     (lookup_count),
        .hit_count        (hit_count),
        .failed_add_count (failed_add_count)
    );

    // ------------------------------------------------------------------------
    // Command and mirror crossings, core side
    // ------------------------------------------------------------------------

    wire        ring_request;
    wire        mirror_request;
    wire        mirror_ack;
    wire [11:0] snapshot_rules;
    wire [4:0]  snapshot_stash;
    wire [31:0] snapshot_lookups;
    wire [31:0] snapshot_hits;
    wire [31:0] snapshot_failed_adds;

    command_link u_core_link (
        .clk                  (clk_core),
        .reset                (core_reset),
        .scan_en              (scan_en),
        .ring_request         (ring_request),
        .command_request      (command_request),
        .mirror_request       (mirror_request),
        .mirror_ack           (mirror_ack),
        .rule_count           (rule_count),
        .stash_count          (stash_count),
        .lookup_count         (lookup_count),
        .hit_count            (hit_count),
        .failed_add_count     (failed_add_count),
        .snapshot_rules       (snapshot_rules),
        .snapshot_stash       (snapshot_stash),
        .snapshot_lookups     (snapshot_lookups),
        .snapshot_hits        (snapshot_hits),
        .snapshot_failed_adds (snapshot_failed_adds)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    ring_interface u_ring (
        .clk                  (clk_ring),
        .reset                (ring_reset),
        .scan_en              (scan_en),
        .ring_in_valid        (ring_in_valid),
        .ring_in_cmd          (ring_in_cmd),
        .ring_in_addr         (ring_in_addr),
        .ring_in_data         (ring_in_data),
        .ring_in_station_id   (ring_in_station_id),
        .ring_out_valid       (ring_out_valid),
        .ring_out_cmd         (ring_out_cmd),
        .ring_out_addr        (ring_out_addr),
        .ring_out_data        (ring_out_data),
        .request              (ring_request),
        .operation            (operation),
        .stage_key            (stage_key),
        .stage_fp             (stage_fp),
        .stage_meta           (stage_meta),
        .core_busy            (core_busy),
        .core_ack             (core_ack),
        .core_result          (core_result),
        .core_ready           (core_ready),
        .mirror_request       (mirror_request),
        .mirror_ack           (mirror_ack),
        .snapshot_rules       (snapshot_rules),
        .snapshot_stash       (snapshot_stash),
        .snapshot_lookups     (snapshot_lookups),
        .snapshot_hits        (snapshot_hits),
        .snapshot_failed_adds (snapshot_failed_adds)
    );

endmodule
