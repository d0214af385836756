// ============================================================================
// ring_interface.v -- ring stage, register map and command handshake
// ============================================================================

module ring_interface (
    input  wire        clk,
    input  wire        reset,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    input  wire [1:0]  ring_in_cmd,
    input  wire [15:0] ring_in_addr,
    input  wire [31:0] ring_in_data,
    input  wire [3:0]  ring_in_station_id,
    output reg         ring_out_valid,
    output reg  [1:0]  ring_out_cmd,
    output reg  [15:0] ring_out_addr,
    output reg  [31:0] ring_out_data,
    output reg         request,
    output reg  [1:0]  operation,
    output reg  [31:0] stage_key,
    output reg  [31:0] stage_fp,
    output reg  [31:0] stage_meta,
    input  wire        core_busy,
    input  wire        core_ack,
    input  wire [3:0]  core_result,
    input  wire        core_ready,
    output reg         mirror_request,
    input  wire        mirror_ack,
    input  wire [11:0] snapshot_rules,
    input  wire [4:0]  snapshot_stash,
    input  wire [31:0] snapshot_lookups,
    input  wire [31:0] snapshot_hits,
    input  wire [31:0] snapshot_failed_adds
);

    localparam [31:0] BLOCK_ID = 32'h484D4D01;

    localparam [3:0] REG_ID               = 4'd0;
    localparam [3:0] REG_CONTROL          = 4'd1;
    localparam [3:0] REG_STAGE_KEY        = 4'd2;
    localparam [3:0] REG_STAGE_FP         = 4'd3;
    localparam [3:0] REG_STAGE_META       = 4'd4;
    localparam [3:0] REG_COMMAND          = 4'd5;
    localparam [3:0] REG_STATUS           = 4'd6;
    localparam [3:0] REG_RULE_COUNT       = 4'd7;
    localparam [3:0] REG_STASH_COUNT      = 4'd8;
    localparam [3:0] REG_LOOKUP_COUNT     = 4'd9;
    localparam [3:0] REG_HIT_COUNT        = 4'd10;
    localparam [3:0] REG_FAILED_ADD_COUNT = 4'd11;

    localparam [1:0] ACK_OK       = 2'd0;
    localparam [1:0] ACK_PENDING  = 2'd1;
    localparam [1:0] ACK_UNMAPPED = 2'd2;
    localparam [1:0] ACK_BAD_OP   = 2'd3;

    // ------------------------------------------------------------------------
    // Core level synchronizers
    // ------------------------------------------------------------------------

    wire busy_sync;
    wire ack_sync;
    wire ready_sync;
    wire mirror_ack_sync;

    sync_2flop u_busy_sync (
        .clk (clk),
        .d   (core_busy),
        .q   (busy_sync)
    );

    sync_2flop u_ack_sync (
        .clk (clk),
        .d   (core_ack),
        .q   (ack_sync)
    );

    sync_2flop u_ready_sync (
        .clk (clk),
        .d   (core_ready),
        .q   (ready_sync)
    );

    sync_2flop u_mirror_ack_sync (
        .clk (clk),
        .d   (mirror_ack),
        .q   (mirror_ack_sync)
    );

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    wire       station_match  = ring_in_addr[15:12] == ring_in_station_id;
    wire       addressed      = ring_in_valid & ~ring_in_cmd[1] & station_match;
    wire       write_request  = addressed & ring_in_cmd[0] & ~reset;
    wire       mapped         = (ring_in_addr[11:6] == 6'd0) & (ring_in_addr[1:0] == 2'd0);
    wire [3:0] register_index = ring_in_addr[5:2];
    wire       pending        = request | busy_sync;

    wire select_control    = mapped & (register_index == REG_CONTROL);
    wire select_stage_key  = mapped & (register_index == REG_STAGE_KEY);
    wire select_stage_fp   = mapped & (register_index == REG_STAGE_FP);
    wire select_stage_meta = mapped & (register_index == REG_STAGE_META);
    wire select_command    = mapped & (register_index == REG_COMMAND);
    wire select_writable   = select_control | select_stage_key | select_stage_fp | select_stage_meta | select_command;
    wire operation_zero    = ring_in_data[1:0] == 2'd0;

    wire write_open     = write_request & ~pending;
    wire command_accept = write_open & select_command & ~operation_zero;

    // A COMMAND write while pending is answered pending, whatever its operation.
    reg [1:0] ack_code;

    always @(*) begin
        if (!select_writable) begin
            ack_code = ACK_UNMAPPED;
        end else if (pending) begin
            ack_code = ACK_PENDING;
        end else if (select_command & operation_zero) begin
            ack_code = ACK_BAD_OP;
        end else begin
            ack_code = ACK_OK;
        end
    end

    // ------------------------------------------------------------------------
    // Staging registers
    // ------------------------------------------------------------------------

    wire stage_key_clk;
    wire stage_fp_clk;
    wire stage_meta_clk;

    clock_gate u_stage_key_gate (
        .clk       (clk),
        .enable    (write_open & select_stage_key),
        .scan_en   (scan_en),
        .gated_clk (stage_key_clk)
    );

    clock_gate u_stage_fp_gate (
        .clk       (clk),
        .enable    (write_open & select_stage_fp),
        .scan_en   (scan_en),
        .gated_clk (stage_fp_clk)
    );

    clock_gate u_stage_meta_gate (
        .clk       (clk),
        .enable    (write_open & select_stage_meta),
        .scan_en   (scan_en),
        .gated_clk (stage_meta_clk)
    );

    always @(posedge stage_key_clk) begin
        stage_key <= ring_in_data;
    end

    always @(posedge stage_fp_clk) begin
        stage_fp <= ring_in_data;
    end

    always @(posedge stage_meta_clk) begin
        stage_meta <= ring_in_data;
    end

    always @(posedge clk) begin
        if (command_accept) begin
            operation <= ring_in_data[1:0];
        end
    end

    // ------------------------------------------------------------------------
    // Command handshake
    // ------------------------------------------------------------------------

    reg [3:0] result;

    always @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else if (command_accept) begin
            request <= 1'b1;
        end else if (request & ack_sync) begin
            request <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            result <= 4'd0;
        end else if (command_accept) begin
            result <= 4'd0;
        end else if (request & ack_sync) begin
            result <= core_result;
        end
    end

    // ------------------------------------------------------------------------
    // Counter mirror
    // ------------------------------------------------------------------------

    // Four-phase: the request rises while the acknowledge is low and falls
    // once the acknowledge is seen, so it is the inverted acknowledge.
    always @(posedge clk) begin
        if (reset) begin
            mirror_request <= 1'b0;
        end else begin
            mirror_request <= ~mirror_ack_sync;
        end
    end

    reg [11:0] mirror_rules;
    reg [4:0]  mirror_stash;
    reg [31:0] mirror_lookups;
    reg [31:0] mirror_hits;
    reg [31:0] mirror_failed_adds;

    wire mirror_load = mirror_request & mirror_ack_sync;
    wire mirror_clk;

    clock_gate u_mirror_gate (
        .clk       (clk),
        .enable    (mirror_load | reset),
        .scan_en   (scan_en),
        .gated_clk (mirror_clk)
    );

    always @(posedge mirror_clk) begin
        if (reset) begin
            mirror_rules       <= 12'd0;
            mirror_stash       <= 5'd0;
            mirror_lookups     <= 32'd0;
            mirror_hits        <= 32'd0;
            mirror_failed_adds <= 32'd0;
        end else begin
            mirror_rules       <= snapshot_rules;
            mirror_stash       <= snapshot_stash;
            mirror_lookups     <= snapshot_lookups;
            mirror_hits        <= snapshot_hits;
            mirror_failed_adds <= snapshot_failed_adds;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    // CONTROL has no stored bit in this revision and reads 0.
    reg [31:0] read_data;

    always @(*) begin
        read_data = 32'd0;
        if (mapped) begin
            case (register_index)
                REG_ID:               read_data = BLOCK_ID;
                REG_STAGE_KEY:        read_data = stage_key;
                REG_STAGE_FP:         read_data = stage_fp;
                REG_STAGE_META:       read_data = stage_meta;
                REG_STATUS:           read_data = {23'd0, ready_sync, result, 3'd0, pending};
                REG_RULE_COUNT:       read_data = {20'd0, mirror_rules};
                REG_STASH_COUNT:      read_data = {27'd0, mirror_stash};
                REG_LOOKUP_COUNT:     read_data = mirror_lookups;
                REG_HIT_COUNT:        read_data = mirror_hits;
                REG_FAILED_ADD_COUNT: read_data = mirror_failed_adds;
                default:              read_data = 32'd0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Frame stage
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset | ~ring_in_valid) begin
            ring_out_valid <= 1'b0;
            ring_out_cmd   <= 2'd0;
            ring_out_addr  <= 16'd0;
            ring_out_data  <= 32'd0;
        end else begin
            ring_out_valid <= 1'b1;
            ring_out_cmd   <= {ring_in_cmd[1] | addressed, ring_in_cmd[0]};
            ring_out_addr  <= ring_in_addr;
            if (!addressed) begin
                ring_out_data <= ring_in_data;
            end else if (ring_in_cmd[0]) begin
                ring_out_data <= {30'd0, ack_code};
            end else begin
                ring_out_data <= read_data;
            end
        end
    end

endmodule
