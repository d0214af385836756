// ============================================================================
// scan_shift_tb.v -- scan shift testbench for the layout netlist
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

    localparam integer CHAINS = 20;
    localparam integer REPORTED = 20;

    reg         clk = 1'b0;
    reg  [19:0] scan_in = 20'd0;
    wire [19:0] scan_out;

    integer chain_length [0:CHAINS-1];
    reg     out_parity   [0:CHAINS-1];
    integer out_checked  [0:CHAINS-1];
    integer out_errors   [0:CHAINS-1];
    integer flop_errors  [0:CHAINS-1];
    integer flops_checked;
    integer flop_reports;
    integer out_reports;
    integer cycle;
    integer chain;
    integer errors;

    // chain lengths, parities, LONGEST and the task check_flops
    `include "scan_shift_chains.vh"

    localparam integer CYCLES = 3 * LONGEST;

    // ------------------------------------------------------------------------
    // Design, shift mode
    // ------------------------------------------------------------------------

    fortore_hmm dut (
        .clk_core           (clk),
        .rst_core_n         (1'b1),
        .hdr_in_valid       (1'b0),
        .hdr_in_start       (1'b0),
        .hdr_in_end         (1'b0),
        .hdr_in_tenant      (12'd0),
        .hdr_in_name        (8'd0),
        .hdr_in_data        (512'd0),
        .res_out_valid      (),
        .res_out_hit        (),
        .res_out_tenant     (),
        .res_out_name       (),
        .res_out_fingerprint(),
        .res_out_priority   (),
        .res_out_metadata   (),
        .clk_ring           (clk),
        .rst_ring_n         (1'b1),
        .ring_in_valid      (1'b0),
        .ring_in_cmd        (2'd0),
        .ring_in_addr       (16'd0),
        .ring_in_data       (32'd0),
        .ring_in_station_id (4'd0),
        .ring_out_valid     (),
        .ring_out_cmd       (),
        .ring_out_addr      (),
        .ring_out_data      (),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------

    // Bit shifted into a chain at a cycle: a single one walking through the
    // first LONGEST cycles, so every flop holds it at exactly one cycle, then
    // pseudo-random bits that differ from chain to chain.
    function pattern_bit(input integer chain_index, input integer step);
        reg [31:0] hash;
        begin
            if (step < LONGEST) begin
                pattern_bit = (step == 0);
            end else begin
                hash = (chain_index + 1) * 32'h9e3779b1 ^ step * 32'h85ebca77;
                hash = hash ^ (hash >> 15);
                hash = hash * 32'h2c1b3c6d;
                hash = hash ^ (hash >> 12);
                pattern_bit = hash[7];
            end
        end
    endfunction

    // State of one flop after the edge of this cycle: the bit shifted in
    // `position` cycles ago, inverted by the stages up to and including it.
    task check_flop(input integer chain_index, input integer position, input parity, input value);
        reg expected;
        begin
            if (cycle >= position) begin
                expected = pattern_bit(chain_index, cycle - position) ^ parity;
                flops_checked = flops_checked + 1;
                if (value !== expected) begin
                    flop_errors[chain_index] = flop_errors[chain_index] + 1;
                    if (flop_reports < REPORTED) begin
                        $display("MISMATCH flop chain %0d position %0d cycle %0d: %b, expected %b",
                                 chain_index, position, cycle, value, expected);
                        flop_reports = flop_reports + 1;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------

    initial begin
        flops_checked = 0;
        flop_reports  = 0;
        out_reports   = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            out_checked[chain] = 0;
            out_errors[chain]  = 0;
            flop_errors[chain] = 0;
            scan_in[chain]     = pattern_bit(chain, 0);
        end

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #5 clk = 1'b1;
            #5 clk = 1'b0;

            check_flops;

            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_length[chain] - 1) begin
                    out_checked[chain] = out_checked[chain] + 1;
                    if (scan_out[chain] !== (pattern_bit(chain, cycle - chain_length[chain] + 1) ^ out_parity[chain])) begin
                        out_errors[chain] = out_errors[chain] + 1;
                        if (out_reports < REPORTED) begin
                            $display("MISMATCH scan_out[%0d] cycle %0d: %b, expected %b", chain, cycle,
                                     scan_out[chain],
                                     pattern_bit(chain, cycle - chain_length[chain] + 1) ^ out_parity[chain]);
                            out_reports = out_reports + 1;
                        end
                    end
                end
                scan_in[chain] = pattern_bit(chain, cycle + 1);
            end
        end

        // --------------------------------------------------------------------
        // Report
        // --------------------------------------------------------------------
        errors = 0;
        $display("chain  length  scan_out checked  scan_out errors  flop errors");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("CHAIN %5d %7d %17d %16d %12d", chain, chain_length[chain], out_checked[chain],
                     out_errors[chain], flop_errors[chain]);
            errors = errors + out_errors[chain] + flop_errors[chain];
        end
        $display("SCAN_SHIFT_RESULT cycles %0d flop_checks %0d errors %0d", CYCLES, flops_checked, errors);
        $finish;
    end

endmodule
