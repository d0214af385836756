// ============================================================================
// table_core.v -- rule table core: lookup pipeline and insert engine
// ============================================================================

module table_core #(
    parameter STASH_DEPTH = 16
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,

    // Lookup key, t+2
    input  wire        key_valid,
    input  wire [11:0] key_tenant,
    input  wire [7:0]  key_name,
    input  wire [31:0] key_fp,
    input  wire [7:0]  key_b1,

    // Result, t+7
    output wire        res_valid,
    output wire        res_hit,
    output wire [11:0] res_tenant,
    output wire [7:0]  res_name,
    output wire [31:0] res_fingerprint,
    output wire [3:0]  res_priority,
    output wire [31:0] res_metadata,

    // Command link
    input  wire        cmd_request,
    input  wire [1:0]  cmd_operation,
    input  wire [31:0] cmd_key_word,
    input  wire [31:0] cmd_fp,
    input  wire [31:0] cmd_metadata,
    output wire        cmd_busy,
    output wire        cmd_ack,
    output wire [3:0]  cmd_result,
    output wire        core_ready,

    // Counters
    output wire [11:0] rule_count,
    output wire [4:0]  stash_count,
    output wire [31:0] lookup_count,
    output wire [31:0] hit_count,
    output wire [31:0] failed_add_count
);

    // ------------------------------------------------------------------------
    // Address stage, t+3
    // ------------------------------------------------------------------------

    wire        claim;
    wire [7:0]  lookup_row_a;
    wire [7:0]  lookup_row_b;
    wire [51:0] header_key;
    wire        clear_edge;
    wire        lookup_enable;

    address_stage u_address (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .key_valid  (key_valid),
        .key_tenant (key_tenant),
        .key_name   (key_name),
        .key_fp     (key_fp),
        .key_b1     (key_b1),
        .claim      (claim),
        .row_a      (lookup_row_a),
        .row_b      (lookup_row_b),
        .header_key (header_key)
    );

    // A lookup whose bank edge is a clear edge misses in every place.
    assign lookup_enable = claim & ~clear_edge;

    // ------------------------------------------------------------------------
    // Key carry, t+4 to t+6
    // ------------------------------------------------------------------------

    wire        capture_enable;
    wire        compare_valid;
    wire [51:0] compare_key;
    wire        result_valid;
    wire [51:0] result_key;

    key_carry u_carry (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .claim          (claim),
        .lookup_enable  (lookup_enable),
        .header_key     (header_key),
        .capture_enable (capture_enable),
        .compare_valid  (compare_valid),
        .compare_key    (compare_key),
        .result_valid   (result_valid),
        .result_key     (result_key)
    );

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [7:0]   engine_row_a;
    wire [7:0]   engine_row_b;
    wire [7:0]   key_enable;
    wire [7:0]   key_write;
    wire [7:0]   result_enable;
    wire [7:0]   result_write;
    wire [56:0]  key_write_data;
    wire [31:0]  result_write_data;
    wire [455:0] key_read_data;
    wire [255:0] result_read_data;
    wire [455:0] capture_key;
    wire [255:0] capture_result;

    bank_array u_banks (
        .clk               (clk),
        .scan_en           (scan_en),
        .claim             (claim),
        .lookup_row_a      (lookup_row_a),
        .lookup_row_b      (lookup_row_b),
        .capture_enable    (capture_enable),
        .capture_key       (capture_key),
        .capture_result    (capture_result),
        .clear_edge        (clear_edge),
        .engine_row_a      (engine_row_a),
        .engine_row_b      (engine_row_b),
        .key_enable        (key_enable),
        .key_write         (key_write),
        .result_enable     (result_enable),
        .result_write      (result_write),
        .key_write_data    (key_write_data),
        .result_write_data (result_write_data),
        .key_read_data     (key_read_data),
        .result_read_data  (result_read_data)
    );

    // ------------------------------------------------------------------------
    // Stash
    // ------------------------------------------------------------------------

    wire                   stash_hit;
    wire [3:0]             stash_priority;
    wire [31:0]            stash_metadata;
    wire [55:0]            stash_command_key;
    wire [7:0]             stash_command_b1;
    wire [7:0]             stash_command_b2;
    wire [STASH_DEPTH-1:0] stash_match;
    wire [STASH_DEPTH-1:0] stash_first_free;
    wire                   stash_full;
    wire [STASH_DEPTH-1:0] stash_refill_a;
    wire [STASH_DEPTH-1:0] stash_refill_b;
    wire [STASH_DEPTH-1:0] stash_refill_select;
    wire [55:0]            stash_refill_key;
    wire [31:0]            stash_refill_metadata;
    wire [STASH_DEPTH-1:0] stash_write_select;
    wire                   stash_write_from_command;
    wire [31:0]            command_metadata;
    wire [55:0]            hand_key;
    wire [7:0]             hand_b1;
    wire [31:0]            hand_entry_metadata;
    wire [STASH_DEPTH-1:0] stash_invalidate;

    stash #(
        .DEPTH (STASH_DEPTH)
    ) u_stash (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .lookup_enable      (lookup_enable),
        .lookup_key         ({key_tenant, key_name, key_fp}),
        .lookup_b1          (key_b1),
        .winner_hit         (stash_hit),
        .winner_priority    (stash_priority),
        .winner_metadata    (stash_metadata),
        .command_key        (stash_command_key),
        .command_b1         (stash_command_b1),
        .command_b2         (stash_command_b2),
        .command_match      (stash_match),
        .first_free         (stash_first_free),
        .full               (stash_full),
        .refill_a           (stash_refill_a),
        .refill_b           (stash_refill_b),
        .refill_select      (stash_refill_select),
        .refill_key         (stash_refill_key),
        .refill_metadata    (stash_refill_metadata),
        .clear_edge         (clear_edge),
        .write_select       (stash_write_select),
        .write_from_command (stash_write_from_command),
        .command_metadata   (command_metadata),
        .hand_key           (hand_key),
        .hand_b1            (hand_b1),
        .hand_metadata      (hand_entry_metadata),
        .invalidate         (stash_invalidate),
        .count              (stash_count)
    );

    // ------------------------------------------------------------------------
    // Insert engine
    // ------------------------------------------------------------------------

    wire        hand_hit;
    wire [3:0]  hand_priority;
    wire [31:0] hand_metadata;

    insert_engine #(
        .STASH_DEPTH (STASH_DEPTH)
    ) u_engine (
        .clk                      (clk),
        .reset                    (reset),
        .scan_en                  (scan_en),
        .cmd_request              (cmd_request),
        .cmd_operation            (cmd_operation),
        .cmd_key_word             (cmd_key_word),
        .cmd_fp                   (cmd_fp),
        .cmd_metadata             (cmd_metadata),
        .busy                     (cmd_busy),
        .ack                      (cmd_ack),
        .result                   (cmd_result),
        .core_ready               (core_ready),
        .rule_count               (rule_count),
        .failed_add_count         (failed_add_count),
        .claim                    (claim),
        .lookup_enable            (lookup_enable),
        .lookup_key               (header_key),
        .lookup_b1                (lookup_row_a),
        .hand_hit                 (hand_hit),
        .hand_priority            (hand_priority),
        .hand_metadata            (hand_metadata),
        .clear_edge               (clear_edge),
        .row_a                    (engine_row_a),
        .row_b                    (engine_row_b),
        .key_enable               (key_enable),
        .key_write                (key_write),
        .result_enable            (result_enable),
        .result_write             (result_write),
        .key_write_data           (key_write_data),
        .result_write_data        (result_write_data),
        .key_read_data            (key_read_data),
        .result_read_data         (result_read_data),
        .stash_command_key        (stash_command_key),
        .stash_command_b1         (stash_command_b1),
        .stash_command_b2         (stash_command_b2),
        .stash_match              (stash_match),
        .stash_first_free         (stash_first_free),
        .stash_full               (stash_full),
        .stash_refill_a           (stash_refill_a),
        .stash_refill_b           (stash_refill_b),
        .stash_refill_select      (stash_refill_select),
        .stash_refill_key         (stash_refill_key),
        .stash_refill_metadata    (stash_refill_metadata),
        .stash_write_select       (stash_write_select),
        .stash_write_from_command (stash_write_from_command),
        .command_metadata         (command_metadata),
        .hand_key                 (hand_key),
        .hand_b1                  (hand_b1),
        .hand_entry_metadata      (hand_entry_metadata),
        .stash_invalidate         (stash_invalidate)
    );

    // ------------------------------------------------------------------------
    // Way compare, t+6
    // ------------------------------------------------------------------------

    wire        way_hit;
    wire [3:0]  way_priority;
    wire [31:0] way_metadata;

    way_compare u_compare (
        .clk            (clk),
        .reset          (reset),
        .compare_valid  (compare_valid),
        .compare_key    (compare_key),
        .capture_key    (capture_key),
        .capture_result (capture_result),
        .way_hit        (way_hit),
        .way_priority   (way_priority),
        .way_metadata   (way_metadata)
    );

    // ------------------------------------------------------------------------
    // Resolver, t+7
    // ------------------------------------------------------------------------

    resolver u_resolve (
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .stash_hit       (stash_hit),
        .stash_priority  (stash_priority),
        .stash_metadata  (stash_metadata),
        .hand_hit        (hand_hit),
        .hand_priority   (hand_priority),
        .hand_metadata   (hand_metadata),
        .way_hit         (way_hit),
        .way_priority    (way_priority),
        .way_metadata    (way_metadata),
        .result_valid    (result_valid),
        .result_key      (result_key),
        .res_valid       (res_valid),
        .res_hit         (res_hit),
        .res_tenant      (res_tenant),
        .res_name        (res_name),
        .res_fingerprint (res_fingerprint),
        .res_priority    (res_priority),
        .res_metadata    (res_metadata),
        .lookup_count    (lookup_count),
        .hit_count       (hit_count)
    );

endmodule
