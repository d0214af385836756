// ============================================================================
// bank_array.v -- key and result banks, bank muxes, lookup read capture
// ============================================================================

module bank_array (
    input  wire         clk,
    input  wire         scan_en,

    // Lookup
    input  wire         claim,
    input  wire [7:0]   lookup_row_a,
    input  wire [7:0]   lookup_row_b,
    input  wire         capture_enable,
    output wire [455:0] capture_key,
    output wire [255:0] capture_result,

    // Insert engine
    input  wire         clear_edge,
    input  wire [7:0]   engine_row_a,
    input  wire [7:0]   engine_row_b,
    input  wire [7:0]   key_enable,
    input  wire [7:0]   key_write,
    input  wire [7:0]   result_enable,
    input  wire [7:0]   result_write,
    input  wire [56:0]  key_write_data,
    input  wire [31:0]  result_write_data,
    output wire [455:0] key_read_data,
    output wire [255:0] result_read_data
);

    // ------------------------------------------------------------------------
    // Bank muxes
    // ------------------------------------------------------------------------

    // The clear owns every bank at its edges, a lookup every other claimed
    // edge, and the engine the free edges. Banks 0 to 3 are table A ways 0 to
    // 3, banks 4 to 7 table B.
    wire       lookup_select;
    wire [7:0] address_a;
    wire [7:0] address_b;
    wire [7:0] key_bank_enable;
    wire [7:0] key_bank_write;
    wire [7:0] result_bank_enable;
    wire [7:0] result_bank_write;

    assign lookup_select = claim & ~clear_edge;

    assign address_a = lookup_select ? lookup_row_a : engine_row_a;
    assign address_b = lookup_select ? lookup_row_b : engine_row_b;

    assign key_bank_enable    = {8{clear_edge | claim}} | key_enable;
    assign key_bank_write     = {8{clear_edge}} | key_write;
    assign result_bank_enable = {8{clear_edge | claim}} | result_enable;
    assign result_bank_write  = {8{clear_edge}} | result_write;

    // ------------------------------------------------------------------------
    // Key banks
    // ------------------------------------------------------------------------

    sram_key_bank key_a0 (
        .clk        (clk),
        .enable     (key_bank_enable[0]),
        .write      (key_bank_write[0]),
        .address    (address_a),
        .write_data (key_write_data),
        .read_data  (key_read_data[56:0])
    );

    sram_key_bank key_a1 (
        .clk        (clk),
        .enable     (key_bank_enable[1]),
        .write      (key_bank_write[1]),
        .address    (address_a),
        .write_data (key_write_data),
        .read_data  (key_read_data[113:57])
    );

    sram_key_bank key_a2 (
        .clk        (clk),
        .enable     (key_bank_enable[2]),
        .write      (key_bank_write[2]),
        .address    (address_a),
        .write_data (key_write_data),
        .read_data  (key_read_data[170:114])
    );

    sram_key_bank key_a3 (
        .clk        (clk),
        .enable     (key_bank_enable[3]),
        .write      (key_bank_write[3]),
        .address    (address_a),
        .write_data (key_write_data),
        .read_data  (key_read_data[227:171])
    );

    sram_key_bank key_b0 (
        .clk        (clk),
        .enable     (key_bank_enable[4]),
        .write      (key_bank_write[4]),
        .address    (address_b),
        .write_data (key_write_data),
        .read_data  (key_read_data[284:228])
    );

    sram_key_bank key_b1 (
        .clk        (clk),
        .enable     (key_bank_enable[5]),
        .write      (key_bank_write[5]),
        .address    (address_b),
        .write_data (key_write_data),
        .read_data  (key_read_data[341:285])
    );

    sram_key_bank key_b2 (
        .clk        (clk),
        .enable     (key_bank_enable[6]),
        .write      (key_bank_write[6]),
        .address    (address_b),
        .write_data (key_write_data),
        .read_data  (key_read_data[398:342])
    );

    sram_key_bank key_b3 (
        .clk        (clk),
        .enable     (key_bank_enable[7]),
        .write      (key_bank_write[7]),
        .address    (address_b),
        .write_data (key_write_data),
        .read_data  (key_read_data[455:399])
    );

    // ------------------------------------------------------------------------
    // Result banks
    // ------------------------------------------------------------------------

    sram_result_bank result_a0 (
        .clk        (clk),
        .enable     (result_bank_enable[0]),
        .write      (result_bank_write[0]),
        .address    (address_a),
        .write_data (result_write_data),
        .read_data  (result_read_data[31:0])
    );

    sram_result_bank result_a1 (
        .clk        (clk),
        .enable     (result_bank_enable[1]),
        .write      (result_bank_write[1]),
        .address    (address_a),
        .write_data (result_write_data),
        .read_data  (result_read_data[63:32])
    );

    sram_result_bank result_a2 (
        .clk        (clk),
        .enable     (result_bank_enable[2]),
        .write      (result_bank_write[2]),
        .address    (address_a),
        .write_data (result_write_data),
        .read_data  (result_read_data[95:64])
    );

    sram_result_bank result_a3 (
        .clk        (clk),
        .enable     (result_bank_enable[3]),
        .write      (result_bank_write[3]),
        .address    (address_a),
        .write_data (result_write_data),
        .read_data  (result_read_data[127:96])
    );

    sram_result_bank result_b0 (
        .clk        (clk),
        .enable     (result_bank_enable[4]),
        .write      (result_bank_write[4]),
        .address    (address_b),
        .write_data (result_write_data),
        .read_data  (result_read_data[159:128])
    );

    sram_result_bank result_b1 (
        .clk        (clk),
        .enable     (result_bank_enable[5]),
        .write      (result_bank_write[5]),
        .address    (address_b),
        .write_data (result_write_data),
        .read_data  (result_read_data[191:160])
    );

    sram_result_bank result_b2 (
        .clk        (clk),
        .enable     (result_bank_enable[6]),
        .write      (result_bank_write[6]),
        .address    (address_b),
        .write_data (result_write_data),
        .read_data  (result_read_data[223:192])
    );

    sram_result_bank result_b3 (
        .clk        (clk),
        .enable     (result_bank_enable[7]),
        .write      (result_bank_write[7]),
        .address    (address_b),
        .write_data (result_write_data),
        .read_data  (result_read_data[255:224])
    );

    // ------------------------------------------------------------------------
    // Lookup read capture
    // ------------------------------------------------------------------------

    // One gate for each way pair, placed at the pair's channel.
    genvar way;
    generate
        for (way = 0; way < 8; way = way + 1) begin : capture
            wire       capture_clk;
            reg [56:0] key_word;
            reg [31:0] result_word;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (capture_enable),
                .scan_en   (scan_en),
                .gated_clk (capture_clk)
            );

            always @(posedge capture_clk) begin
                key_word    <= key_read_data[way*57 +: 57];
                result_word <= result_read_data[way*32 +: 32];
            end

            assign capture_key[way*57 +: 57]    = key_word;
            assign capture_result[way*32 +: 32] = result_word;
        end
    endgenerate

endmodule
