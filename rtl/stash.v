// ============================================================================
// stash.v -- stash entries, lookup and command compares
// ============================================================================

module stash #(
    parameter DEPTH = 16
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             scan_en,

    // Lookup compare, keyed from the hash register one stage ahead
    input  wire             lookup_enable,
    input  wire [51:0]      lookup_key,
    input  wire [7:0]       lookup_b1,
    output reg              winner_hit,
    output reg  [3:0]       winner_priority,
    output reg  [31:0]      winner_metadata,

    // Command compare, from the engine's copy one edge behind the take
    input  wire [55:0]      command_key,
    input  wire [7:0]       command_b1,
    input  wire [7:0]       command_b2,
    output reg  [DEPTH-1:0] command_match,
    output wire [DEPTH-1:0] first_free,
    output wire             full,
    output wire [DEPTH-1:0] refill_a,
    output wire [DEPTH-1:0] refill_b,
    input  wire [DEPTH-1:0] refill_select,
    output wire [55:0]      refill_key,
    output wire [31:0]      refill_metadata,

    // Entry updates, from the command copy or the in-hand entry
    input  wire             clear_edge,
    input  wire [DEPTH-1:0] write_select,
    input  wire             write_from_command,
    input  wire [31:0]      command_metadata,
    input  wire [55:0]      hand_key,
    input  wire [7:0]       hand_b1,
    input  wire [31:0]      hand_metadata,
    input  wire [DEPTH-1:0] invalidate,
    output reg  [4:0]       count
);

    // An entry key holds priority 55:52, tenant 51:40, name 39:32 and
    // fingerprint 31:0, the layout of the key bank word.
    reg  [DEPTH-1:0]    valid;
    wire [DEPTH*4-1:0]  entry_priority;
    wire [DEPTH*36-1:0] entry_candidate;
    wire [DEPTH*88-1:0] entry_refill;
    wire [55:0]         write_key;
    wire [7:0]          write_b1;
    wire [31:0]         write_metadata;
    wire [DEPTH-1:0]    entry_key_match;
    wire [DEPTH-1:0]    lookup_hit;
    wire [DEPTH-1:0]    command_hit;
    wire [DEPTH-1:0]    refill_a_request;
    wire [DEPTH-1:0]    refill_b_request;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // An update rewrites the matching entry from the command copy, whose key
    // and b1 equal the entry's, so only the metadata changes.
    assign write_key      = write_from_command ? command_key : hand_key;
    assign write_b1       = write_from_command ? command_b1 : hand_b1;
    assign write_metadata = write_from_command ? command_metadata : hand_metadata;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
            wire        entry_clk;
            wire [7:0]  alternate_row;
            reg  [55:0] key;
            reg  [7:0]  b1;
            reg  [31:0] metadata;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (write_select[entry]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                key      <= write_key;
                b1       <= write_b1;
                metadata <= write_metadata;
            end

            assign entry_priority[entry*4 +: 4]    = key[55:52];
            assign entry_candidate[entry*36 +: 36] = {key[55:52], metadata};
            assign entry_refill[entry*88 +: 88]    = {key, metadata};

            // Compares
            assign entry_key_match[entry] = (key[51:0] == lookup_key) & (b1 == lookup_b1);
            assign command_hit[entry]     = valid[entry] & (key == command_key) & (b1 == command_b1);

            // Refill candidates, by bucket in each table
            assign alternate_row           = b1 ^ key[7:0] ^ key[15:8] ^ key[23:16] ^ key[31:24];
            assign refill_a_request[entry] = valid[entry] & (b1 == command_b1);
            assign refill_b_request[entry] = valid[entry] & (alternate_row == command_b2);
        end
    endgenerate

    // Valid bits and count
    always @(posedge clk) begin
        if (reset | clear_edge) begin
            valid <= {DEPTH{1'b0}};
        end else begin
            valid <= (valid | write_select) & ~invalidate;
        end
    end

    always @(posedge clk) begin
        if (reset | clear_edge) begin
            count <= 5'd0;
        end else if (|(write_select & ~valid)) begin
            count <= count + 5'd1;
        end else if (|(invalidate & valid)) begin
            count <= count - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Lookup winner
    // ------------------------------------------------------------------------

    // The key compare runs in the cycle before the address stage loads. An
    // entry written at that edge is compared through the write bus instead,
    // so the flags describe the entries as they stand in the cycle before
    // the bank edge, which keeps the lookup's snapshot exact.
    reg  [DEPTH-1:0] key_match;
    wire             command_key_match;
    wire             hand_key_match;
    wire             write_key_match;

    assign command_key_match = (command_key[51:0] == lookup_key) & (command_b1 == lookup_b1);
    assign hand_key_match    = (hand_key[51:0] == lookup_key) & (hand_b1 == lookup_b1);
    assign write_key_match   = write_from_command ? command_key_match : hand_key_match;

    always @(posedge clk) begin
        key_match <= (write_select & {DEPTH{write_key_match}}) | (~write_select & entry_key_match);
    end

    assign lookup_hit = valid & key_match;

    wire [DEPTH-1:0] lookup_winner;
    wire [35:0]      winner_fields;

    priority_select #(
        .COUNT (DEPTH)
    ) u_winner (
        .hit        (lookup_hit),
        .priorities (entry_priority),
        .winner     (lookup_winner)
    );

    one_hot_select #(
        .COUNT (DEPTH),
        .WIDTH (36)
    ) u_winner_fields (
        .select   (lookup_winner),
        .data     (entry_candidate),
        .selected (winner_fields)
    );

    always @(posedge clk) begin
        if (reset) begin
            winner_hit <= 1'b0;
        end else begin
            winner_hit <= lookup_enable & (|lookup_hit);
        end
    end

    always @(posedge clk) begin
        winner_priority <= winner_fields[35:32];
        winner_metadata <= winner_fields[31:0];
    end

    // ------------------------------------------------------------------------
    // Engine side
    // ------------------------------------------------------------------------

    // The stash and the command hold still from the take edge until the
    // engine decides, at least three edges later, so the match is registered
    // to keep the compare off the engine's decision and bank paths.
    always @(posedge clk) begin
        command_match <= command_hit;
    end

    first_one #(
        .COUNT (DEPTH)
    ) u_first_free (
        .request (~valid),
        .grant   (first_free)
    );

    assign full = &valid;

    first_one #(
        .COUNT (DEPTH)
    ) u_refill_a (
        .request (refill_a_request),
        .grant   (refill_a)
    );

    first_one #(
        .COUNT (DEPTH)
    ) u_refill_b (
        .request (refill_b_request),
        .grant   (refill_b)
    );

    one_hot_select #(
        .COUNT (DEPTH),
        .WIDTH (88)
    ) u_refill_fields (
        .select   (refill_select),
        .data     (entry_refill),
        .selected ({refill_key, refill_metadata})
    );

endmodule
