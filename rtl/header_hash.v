// ============================================================================
// header_hash.v -- two-stage GF(2) header hash
// ============================================================================

module header_hash (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         beat_valid,
    input  wire         beat_start,
    input  wire         beat_end,
    input  wire [11:0]  beat_tenant,
    input  wire [7:0]   beat_name,
    input  wire [511:0] beat_data,
    output reg          key_valid,
    output reg  [11:0]  key_tenant,
    output reg  [7:0]   key_name,
    output wire [31:0]  key_fp,
    output wire [7:0]   key_b1
);

    // ------------------------------------------------------------------------
    // Matrix columns
    // ------------------------------------------------------------------------

    // Evaluated only at elaboration, to give each output bit a constant mask.
    function [39:0] column(input integer index);
        reg [63:0] mix;
        begin
            mix = {32'd0, index} + 64'd1;
            mix = mix * 64'h9E3779B97F4A7C15;
            mix = (mix ^ (mix >> 30)) * 64'hBF58476D1CE4E5B9;
            mix = (mix ^ (mix >> 27)) * 64'h94D049BB133111EB;
            mix = mix ^ (mix >> 31);
            column = mix[39:0];
        end
    endfunction

    function [1279:0] column_block(input integer first, input integer count);
        integer offset;
        begin
            column_block = {1280{1'b0}};
            for (offset = 0; offset < count; offset = offset + 1) begin
                column_block[40 * offset +: 40] = column(first + offset);
            end
        end
    endfunction

    function [31:0] matrix_row(input [1279:0] block, input integer row);
        integer offset;
        begin
            for (offset = 0; offset < 32; offset = offset + 1) begin
                matrix_row[offset] = block[40 * offset + row];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Stage 1: word partials
    // ------------------------------------------------------------------------

    wire [639:0] word_partial_next;
    wire [39:0]  name_partial_next;
    wire [19:0]  name_field = {beat_name, beat_tenant};

    genvar word;
    genvar row;

    generate
        for (word = 0; word < 16; word = word + 1) begin : g_word
            localparam [1279:0] BLOCK = column_block(32 * word, 32);

            for (row = 0; row < 40; row = row + 1) begin : g_row
                localparam [31:0] MASK = matrix_row(BLOCK, row);
                assign word_partial_next[40 * word + row] = ^(beat_data[32 * word +: 32] & MASK);
            end
        end

        localparam [1279:0] NAME_BLOCK = column_block(512, 20);

        for (row = 0; row < 40; row = row + 1) begin : g_name_row
            localparam [31:0] MASK = matrix_row(NAME_BLOCK, row);
            assign name_partial_next[row] = ^(name_field & MASK[19:0]);
        end
    endgenerate

    reg         partial_valid;
    reg         partial_start;
    reg         partial_end;
    reg [639:0] word_partial;
    reg [39:0]  name_partial;
    reg [11:0]  partial_tenant;
    reg [7:0]   partial_name;

    always @(posedge clk) begin
        if (reset) begin
            partial_valid <= 1'b0;
            partial_start <= 1'b0;
            partial_end   <= 1'b0;
        end else begin
            partial_valid <= beat_valid;
            partial_start <= beat_start;
            partial_end   <= beat_end;
        end
    end

    wire partial_clk;

    clock_gate u_partial_gate (
        .clk       (clk),
        .enable    (beat_valid),
        .scan_en   (scan_en),
        .gated_clk (partial_clk)
    );

    // Tenant and name enter the hash on the end beat only.
    always @(posedge partial_clk) begin
        word_partial   <= word_partial_next;
        name_partial   <= beat_end ? name_partial_next : 40'd0;
        partial_tenant <= beat_tenant;
        partial_name   <= beat_name;
    end

    // ------------------------------------------------------------------------
    // Stage 2: running state
    // ------------------------------------------------------------------------

    reg  [39:0] state;
    wire [39:0] carried_state = partial_start ? 40'd0 : {state[38:0], state[39]};
    wire [39:0] state_next;

    generate
        for (row = 0; row < 40; row = row + 1) begin : g_state_row
            wire [17:0] terms;

            for (word = 0; word < 16; word = word + 1) begin : g_term
                assign terms[word] = word_partial[40 * word + row];
            end

            assign terms[16] = name_partial[row];
            assign terms[17] = carried_state[row];
            assign state_next[row] = ^terms;
        end
    endgenerate

    wire state_clk;

    clock_gate u_state_gate (
        .clk       (clk),
        .enable    (partial_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
    );

    always @(posedge state_clk) begin
        if (reset) begin
            state <= 40'd0;
        end else begin
            state <= state_next;
        end
    end

    always @(posedge state_clk) begin
        key_tenant <= partial_tenant;
        key_name   <= partial_name;
    end

    always @(posedge clk) begin
        if (reset) begin
            key_valid <= 1'b0;
        end else begin
            key_valid <= partial_valid & partial_end;
        end
    end

    assign key_fp = state[31:0];
    assign key_b1 = state[39:32];

endmodule
