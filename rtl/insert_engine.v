// ============================================================================
// insert_engine.v -- command engine, displacement walk and table clear
// ============================================================================

module insert_engine #(
    parameter STASH_DEPTH = 16
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   scan_en,

    // Command link
    input  wire                   cmd_request,
    input  wire [1:0]             cmd_operation,
    input  wire [31:0]            cmd_key_word,
    input  wire [31:0]            cmd_fp,
    input  wire [31:0]            cmd_metadata,
    output reg                    busy,
    output reg                    ack,
    output reg  [3:0]             result,
    output reg                    core_ready,
    output reg  [11:0]            rule_count,
    output reg  [31:0]            failed_add_count,

    // Lookup side
    input  wire                   claim,
    input  wire                   lookup_enable,
    input  wire [51:0]            lookup_key,
    input  wire [7:0]             lookup_b1,
    output reg                    hand_hit,
    output reg  [3:0]             hand_priority,
    output reg  [31:0]            hand_metadata,

    // Bank requests
    output wire                   clear_edge,
    output wire [7:0]             row_a,
    output wire [7:0]             row_b,
    output wire [7:0]             key_enable,
    output wire [7:0]             key_write,
    output wire [7:0]             result_enable,
    output wire [7:0]             result_write,
    output wire [56:0]            key_write_data,
    output wire [31:0]            result_write_data,
    input  wire [455:0]           key_read_data,
    input  wire [255:0]           result_read_data,

    // Stash
    output reg  [55:0]            stash_command_key,
    output reg  [7:0]             stash_command_b1,
    output reg  [7:0]             stash_command_b2,
    input  wire [STASH_DEPTH-1:0] stash_match,
    input  wire [STASH_DEPTH-1:0] stash_first_free,
    input  wire                   stash_full,
    input  wire [STASH_DEPTH-1:0] stash_refill_a,
    input  wire [STASH_DEPTH-1:0] stash_refill_b,
    output reg  [STASH_DEPTH-1:0] stash_refill_select,
    input  wire [55:0]            stash_refill_key,
    input  wire [31:0]            stash_refill_metadata,
    output wire [STASH_DEPTH-1:0] stash_write_select,
    output wire                   stash_write_from_command,
    output reg  [31:0]            command_metadata,
    output reg  [55:0]            hand_key,
    output reg  [7:0]             hand_b1,
    output reg  [31:0]            hand_entry_metadata,
    output wire [STASH_DEPTH-1:0] stash_invalidate
);

    localparam [3:0] RESULT_ADDED     = 4'd1;
    localparam [3:0] RESULT_UPDATED   = 4'd2;
    localparam [3:0] RESULT_DELETED   = 4'd3;
    localparam [3:0] RESULT_NOT_FOUND = 4'd4;
    localparam [3:0] RESULT_FULL      = 4'd5;
    localparam [3:0] RESULT_CLEARED   = 4'd6;

    // State flags, at most one set at a time. The walk states carry the
    // table of their bucket, so the bank row selects come straight from
    // flops.
    reg clearing;
    reg starting;
    reg capturing;
    reg deciding;
    reg stepping_a;
    reg stepping_b;
    reg fetching_a;
    reg fetching_b;

    wire stepping;
    wire fetching;

    assign stepping = stepping_a | stepping_b;
    assign fetching = fetching_a | fetching_b;

    reg [7:0] clear_row;
    reg [3:0] round_robin;
    reg [6:0] evictions;

    // ------------------------------------------------------------------------
    // Command copy
    // ------------------------------------------------------------------------

    wire take;
    wire command_clk;

    reg [1:0]  operation;
    reg [31:0] command_word;
    reg [31:0] command_fp;

    wire [55:0] command_key;
    wire [7:0]  command_b1;
    wire [7:0]  command_b2;

    assign take = cmd_request & ~busy & ~clearing;

    clock_gate u_command_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        operation        <= cmd_operation;
        command_word     <= cmd_key_word;
        command_fp       <= cmd_fp;
        command_metadata <= cmd_metadata;
    end

    // Operation 0 is refused by the ring and never reaches the engine.
    wire operation_add;
    wire operation_delete;
    wire operation_clear;

    assign operation_add    = ~operation[1];
    assign operation_delete = operation[1] & ~operation[0];
    assign operation_clear  = operation[1] & operation[0];

    assign command_b1  = command_word[31:24];
    assign command_key = {command_word[23:20], command_word[11:0], command_word[19:12], command_fp};
    assign command_b2  = command_b1 ^ command_fp[7:0] ^ command_fp[15:8] ^ command_fp[23:16] ^ command_fp[31:24];

    // The stash uses the command from the second edge after the take on, so
    // it takes this copy, loaded one edge after the take. That keeps the
    // fan-out of the command copy small on the probe read and compare paths.
    wire stash_copy_clk;

    clock_gate u_stash_copy_gate (
        .clk       (clk),
        .enable    (starting),
        .scan_en   (scan_en),
        .gated_clk (stash_copy_clk)
    );

    always @(posedge stash_copy_clk) begin
        stash_command_key <= command_key;
        stash_command_b1  <= command_b1;
        stash_command_b2  <= command_b2;
    end

    // ------------------------------------------------------------------------
    // Table clear
    // ------------------------------------------------------------------------

    wire clear_last;

    // A clear command writes row 0 at the edge after its take, while the
    // state still shows it starting.
    assign clear_edge = clearing | (starting & operation_clear);
    assign clear_last = clear_edge & (&clear_row);

    always @(posedge clk) begin
        if (reset) begin
            clear_row <= 8'd0;
        end else if (clear_edge) begin
            clear_row <= clear_row + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            core_ready <= 1'b0;
        end else if (clear_last) begin
            core_ready <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Step register and probe flags
    // ------------------------------------------------------------------------

    // step_row is the row of the bucket that the step register holds or is
    // about to capture.
    reg [7:0] step_row;
    reg [7:0] match;
    reg [3:0] empty_b;

    wire         step_load;
    wire [227:0] bucket_key;
    wire [127:0] bucket_result;
    wire [31:0]  step_fold;
    wire [351:0] step_entry;
    wire [3:0]   step_valid;

    assign step_load     = capturing | fetching;
    assign bucket_key    = fetching_b ? key_read_data[455:228] : key_read_data[227:0];
    assign bucket_result = fetching_b ? result_read_data[255:128] : result_read_data[127:0];

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : step_way
            wire       step_clk;
            reg [56:0] key_word;
            reg [31:0] result_word;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (step_load),
                .scan_en   (scan_en),
                .gated_clk (step_clk)
            );

            always @(posedge step_clk) begin
                key_word    <= bucket_key[way*57 +: 57];
                result_word <= bucket_result[way*32 +: 32];
            end

            assign step_valid[way]           = key_word[56];
            assign step_entry[way*88 +: 88]  = {key_word[55:0], result_word};

            // Folds of all four ways, ahead of the victim select
            assign step_fold[way*8 +: 8] = key_word[7:0] ^ key_word[15:8] ^ key_word[23:16] ^ key_word[31:24];
        end
    endgenerate

    // Match and empty flags of both probed buckets
    wire [7:0] probe_match;
    wire [3:0] probe_empty_b;

    generate
        for (way = 0; way < 8; way = way + 1) begin : probe_way
            assign probe_match[way] = key_read_data[way*57 +: 57] == {1'b1, command_key};
        end
        for (way = 0; way < 4; way = way + 1) begin : probe_empty
            assign probe_empty_b[way] = ~key_read_data[(way+4)*57 + 56];
        end
    endgenerate

    // A delete's refill entry is chosen here as well, by the table of the
    // match, to keep the choice off the bank write-data path.
    wire probe_clk;

    clock_gate u_probe_gate (
        .clk       (clk),
        .enable    (capturing),
        .scan_en   (scan_en),
        .gated_clk (probe_clk)
    );

    always @(posedge probe_clk) begin
        match               <= probe_match;
        empty_b             <= probe_empty_b;
        stash_refill_select <= (|probe_match[7:4]) ? stash_refill_b : stash_refill_a;
    end

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------

    // Every bank action needs a free edge, one the address stage has not
    // claimed for a lookup.
    wire free;
    wire probe_read;
    wire in_stash;
    wire in_table;
    wire bucket_open;
    wire b_open;
    wire eviction_limit;

    assign free           = ~claim;
    assign probe_read     = starting & ~operation_clear & free;
    assign in_stash       = |stash_match;
    assign in_table       = |match;
    assign bucket_open    = ~&step_valid;
    assign b_open         = |empty_b;
    assign eviction_limit = evictions[6];

    // Add
    wire add_decide;
    wire add_new;
    wire add_stash;
    wire add_update;
    wire add_into_a;
    wire add_into_b;
    wire add_refused;
    wire walk_start;

    assign add_decide  = deciding & operation_add;
    assign add_new     = add_decide & ~in_stash & ~in_table;
    assign add_stash   = add_decide & in_stash;
    assign add_update  = add_decide & ~in_stash & in_table;
    assign add_into_a  = add_new & bucket_open;
    assign add_into_b  = add_new & ~bucket_open & b_open;
    assign add_refused = add_new & ~bucket_open & ~b_open & stash_full;
    assign walk_start  = add_new & ~bucket_open & ~b_open & ~stash_full;

    // Delete
    wire delete_decide;
    wire delete_stash;
    wire delete_table;
    wire delete_missing;

    assign delete_decide  = deciding & operation_delete;
    assign delete_stash   = delete_decide & in_stash;
    assign delete_table   = delete_decide & ~in_stash & in_table;
    assign delete_missing = delete_decide & ~in_stash & ~in_table;

    // Walk
    wire walk_place;
    wire walk_to_stash;
    wire walk_evict;
    wire walk_hold;

    assign walk_place    = stepping & bucket_open;
    assign walk_to_stash = stepping & ~bucket_open & eviction_limit;
    assign walk_evict    = stepping & ~bucket_open & ~eviction_limit;
    assign walk_hold     = claim & (bucket_open | ~eviction_limit);

    // Bank actions taken at this edge
    wire update_now;
    wire into_a_now;
    wire into_b_now;
    wire delete_now;
    wire place_now;
    wire evict_now;

    assign update_now = add_update & free;
    assign into_a_now = add_into_a & free;
    assign into_b_now = add_into_b & free;
    assign delete_now = delete_table & free;
    assign place_now  = walk_place & free;
    assign evict_now  = walk_evict & free;

    // ------------------------------------------------------------------------
    // Done and handshake
    // ------------------------------------------------------------------------

    wire       added;
    wire       updated;
    wire       deleted;
    wire       cleared;
    wire       done;
    wire [3:0] done_code;

    assign added   = into_a_now | into_b_now | place_now | walk_to_stash;
    assign updated = add_stash | update_now;
    assign deleted = delete_stash | delete_now;
    assign cleared = clear_last & busy;
    assign done    = added | updated | deleted | delete_missing | add_refused | cleared;

    assign done_code = ({4{added}} & RESULT_ADDED)
                     | ({4{updated}} & RESULT_UPDATED)
                     | ({4{deleted}} & RESULT_DELETED)
                     | ({4{delete_missing}} & RESULT_NOT_FOUND)
                     | ({4{add_refused}} & RESULT_FULL)
                     | ({4{cleared}} & RESULT_CLEARED);

    always @(posedge clk) begin
        if (reset) begin
            busy       <= 1'b0;
            ack        <= 1'b0;
            clearing   <= 1'b1;
            starting   <= 1'b0;
            capturing  <= 1'b0;
            deciding   <= 1'b0;
            stepping_a <= 1'b0;
            stepping_b <= 1'b0;
            fetching_a <= 1'b0;
            fetching_b <= 1'b0;
        end else begin
            busy       <= take | (busy & ~(ack & ~cmd_request));
            ack        <= done | (ack & cmd_request);
            clearing   <= clear_edge & ~clear_last;
            starting   <= take | (starting & ~operation_clear & claim);
            capturing  <= probe_read;
            deciding   <= capturing | (claim & (add_update | add_into_a | add_into_b | delete_table));
            stepping_a <= walk_start | fetching_a | (stepping_a & walk_hold);
            stepping_b <= fetching_b | (stepping_b & walk_hold);
            fetching_a <= evict_now & stepping_b;
            fetching_b <= evict_now & stepping_a;
        end
    end

    always @(posedge clk) begin
        if (done) begin
            result <= done_code;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset | cleared) begin
            rule_count <= 12'd0;
        end else if (added) begin
            rule_count <= rule_count + 12'd1;
        end else if (deleted) begin
            rule_count <= rule_count - 12'd1;
        end
    end

    // The gate opens for the reset as well, since the reset is synchronous.
    wire failed_clk;

    clock_gate u_failed_gate (
        .clk       (clk),
        .enable    (reset | add_refused),
        .scan_en   (scan_en),
        .gated_clk (failed_clk)
    );

    always @(posedge failed_clk) begin
        if (reset) begin
            failed_add_count <= 32'd0;
        end else begin
            failed_add_count <= failed_add_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Displacement step
    // ------------------------------------------------------------------------

    wire [3:0]  victim;
    wire [7:0]  victim_fold;
    wire [7:0]  next_row;
    wire [87:0] victim_entry;
    wire [7:0]  victim_b1;

    // Victim select, one-hot from registered state
    assign victim = round_robin;

    one_hot_select #(
        .COUNT (4),
        .WIDTH (8)
    ) u_victim_fold (
        .select   (victim),
        .data     (step_fold),
        .selected (victim_fold)
    );

    one_hot_select #(
        .COUNT (4),
        .WIDTH (88)
    ) u_victim_entry (
        .select   (victim),
        .data     (step_entry),
        .selected (victim_entry)
    );

    // Other bucket of the victim, and its b1, which is its table A row
    assign next_row  = step_row ^ victim_fold;
    assign victim_b1 = stepping_b ? next_row : step_row;

    always @(posedge clk) begin
        if (reset) begin
            round_robin <= 4'b0001;
        end else if (evict_now) begin
            round_robin <= {round_robin[2:0], round_robin[3]};
        end
    end

    always @(posedge clk) begin
        if (walk_start) begin
            evictions <= 7'd0;
        end else if (evict_now) begin
            evictions <= evictions + 7'd1;
        end
    end

    always @(posedge clk) begin
        if (probe_read) begin
            step_row <= command_b1;
        end else if (evict_now) begin
            step_row <= next_row;
        end
    end

    // ------------------------------------------------------------------------
    // In-hand entry
    // ------------------------------------------------------------------------

    reg         hand_valid;
    wire        hand_load;
    wire        hand_clk;
    wire        hand_match;

    assign hand_load = walk_start | evict_now;

    clock_gate u_hand_gate (
        .clk       (clk),
        .enable    (hand_load),
        .scan_en   (scan_en),
        .gated_clk (hand_clk)
    );

    always @(posedge hand_clk) begin
        if (deciding) begin
            hand_key            <= command_key;
            hand_b1             <= command_b1;
            hand_entry_metadata <= command_metadata;
        end else begin
            hand_key            <= victim_entry[87:32];
            hand_b1             <= victim_b1;
            hand_entry_metadata <= victim_entry[31:0];
        end
    end

    always @(posedge clk) begin
        if (reset | clear_edge) begin
            hand_valid <= 1'b0;
        end else if (walk_start) begin
            hand_valid <= 1'b1;
        end else if (place_now | walk_to_stash) begin
            hand_valid <= 1'b0;
        end
    end

    // Lookup compare, latched at t+4
    assign hand_match = hand_valid & (hand_key[51:0] == lookup_key) & (hand_b1 == lookup_b1);

    always @(posedge clk) begin
        if (reset) begin
            hand_hit <= 1'b0;
        end else begin
            hand_hit <= lookup_enable & hand_match;
        end
    end

    always @(posedge clk) begin
        hand_priority <= hand_key[55:52];
        hand_metadata <= hand_entry_metadata;
    end

    // ------------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------------

    wire [3:0] first_open;
    wire [3:0] first_open_b;
    wire [3:0] bucket_write;
    wire [7:0] bucket_banks;
    wire [7:0] reads;

    first_one #(
        .COUNT (4)
    ) u_first_open (
        .request (~step_valid),
        .grant   (first_open)
    );

    first_one #(
        .COUNT (4)
    ) u_first_open_b (
        .request (empty_b),
        .grant   (first_open_b)
    );

    // While deciding, the step register holds A[b1], so a write into table
    // A takes the same path as a walk's write into its bucket in table A.
    assign bucket_write  = ({4{evict_now}} & victim) | ({4{place_now | into_a_now}} & first_open);
    assign bucket_banks  = stepping_b ? {bucket_write, 4'b0000} : {4'b0000, bucket_write};
    assign key_write     = bucket_banks | ({8{into_b_now}} & {first_open_b, 4'b0000}) | ({8{delete_now}} & match);
    assign result_write  = key_write | ({8{update_now}} & match);
    assign reads         = {8{probe_read}} | ({8{evict_now}} & (stepping_b ? 8'h0f : 8'hf0));
    assign key_enable    = reads | key_write;
    assign result_enable = reads | result_write;

    // Rows, a flat mux with selects from flops
    wire command_rows;

    assign command_rows = ~clear_edge & ~stepping;

    assign row_a = ({8{clear_edge}} & clear_row)
                 | ({8{command_rows}} & command_b1)
                 | ({8{stepping_a}} & step_row)
                 | ({8{stepping_b}} & next_row);

    assign row_b = ({8{clear_edge}} & clear_row)
                 | ({8{command_rows}} & command_b2)
                 | ({8{stepping_b}} & step_row)
                 | ({8{stepping_a}} & next_row);

    // Write data, zero during a clear
    wire write_hand;
    wire write_command;
    wire write_refill;
    wire refill_valid;

    assign write_hand    = stepping;
    assign write_command = deciding & operation_add;
    assign write_refill  = deciding & operation_delete;

    assign refill_valid = |stash_refill_select;

    assign key_write_data = ({57{write_hand}} & {1'b1, hand_key})
                          | ({57{write_command}} & {1'b1, command_key})
                          | ({57{write_refill}} & {refill_valid, stash_refill_key});

    assign result_write_data = ({32{write_hand}} & hand_entry_metadata)
                             | ({32{write_command}} & command_metadata)
                             | ({32{write_refill}} & stash_refill_metadata);

    // ------------------------------------------------------------------------
    // Stash updates
    // ------------------------------------------------------------------------

    assign stash_write_select = ({STASH_DEPTH{add_stash}} & stash_match)
                              | ({STASH_DEPTH{walk_to_stash}} & stash_first_free);

    assign stash_write_from_command = deciding;

    assign stash_invalidate = ({STASH_DEPTH{delete_stash}} & stash_match)
                            | ({STASH_DEPTH{delete_now}} & stash_refill_select);

endmodule
