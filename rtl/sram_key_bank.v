// ============================================================================
// sram_key_bank.v -- key bank wrapper, 256 x 64 macro
// ============================================================================

module sram_key_bank (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [56:0] write_data,
    output wire [56:0] read_data
);

    // Bits 63:57 of the word are written as zero and never read.
    wire [6:0] unused_zero_field;

    fakeram_256x64 u_macro (
        .rd_out  ({unused_zero_field, read_data}),
        .addr_in (address),
        .we_in   (write),
        .wd_in   ({7'b0000000, write_data}),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
