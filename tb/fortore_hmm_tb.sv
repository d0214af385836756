// ============================================================================
// fortore_hmm_tb.sv -- self-checking replay testbench
// ============================================================================

`timescale 1ns / 1ps

module fortore_hmm_tb;

    // ------------------------------------------------------------------------
    // Case memories
    // ------------------------------------------------------------------------

    localparam int CORE_DEPTH   = 131072;
    localparam int RING_DEPTH   = 32768;
    localparam int BEAT_DEPTH   = 4096;
    localparam int INFO_DEPTH   = 16;
    localparam int REPORT_LIMIT = 12;

    localparam real CASE_PERIOD_NS = 1.25;
    localparam real RING_PERIOD_NS = 4.0;
    localparam real RING_OFFSET_NS = 0.3;

    localparam logic [11:0] STATUS_OFFSET = 12'h018;
    localparam logic [31:0] INFO_MAGIC    = 32'h464F5254;

    logic [115:0] core_mem [0:CORE_DEPTH-1];
    logic [107:0] ring_mem [0:RING_DEPTH-1];
    logic [531:0] beat_mem [0:BEAT_DEPTH-1];
    logic [31:0]  info_mem [0:INFO_DEPTH-1];

    string test_name;
    real   period_ns;
    int    core_count;
    int    ring_count;
    int    beat_count;
    logic [3:0]  station_id;
    logic [31:0] run_flags;
    int    step_count_a;
    int    step_count_b;

    // ------------------------------------------------------------------------
    // Design ports
    // ------------------------------------------------------------------------

    logic         clk_core;
    logic         rst_core_n;
    logic         hdr_in_valid;
    logic         hdr_in_start;
    logic         hdr_in_end;
    logic [11:0]  hdr_in_tenant;
    logic [7:0]   hdr_in_name;
    logic [511:0] hdr_in_data;
    logic         res_out_valid;
    logic         res_out_hit;
    logic [11:0]  res_out_tenant;
    logic [7:0]   res_out_name;
    logic [31:0]  res_out_fingerprint;
    logic [3:0]   res_out_priority;
    logic [31:0]  res_out_metadata;
    logic         clk_ring;
    logic         rst_ring_n;
    logic         ring_in_valid;
    logic [1:0]   ring_in_cmd;
    logic [15:0]  ring_in_addr;
    logic [31:0]  ring_in_data;
    logic [3:0]   ring_in_station_id;
    logic         ring_out_valid;
    logic [1:0]   ring_out_cmd;
    logic [15:0]  ring_out_addr;
    logic [31:0]  ring_out_data;
    logic         scan_en;
    logic [19:0]  scan_in;
    logic [19:0]  scan_out;

    fortore_hmm dut (
        .clk_core            (clk_core),
        .rst_core_n          (rst_core_n),
        .hdr_in_valid        (hdr_in_valid),
        .hdr_in_start        (hdr_in_start),
        .hdr_in_end          (hdr_in_end),
        .hdr_in_tenant       (hdr_in_tenant),
        .hdr_in_name         (hdr_in_name),
        .hdr_in_data         (hdr_in_data),
        .res_out_valid       (res_out_valid),
        .res_out_hit         (res_out_hit),
        .res_out_tenant      (res_out_tenant),
        .res_out_name        (res_out_name),
        .res_out_fingerprint (res_out_fingerprint),
        .res_out_priority    (res_out_priority),
        .res_out_metadata    (res_out_metadata),
        .clk_ring            (clk_ring),
        .rst_ring_n          (rst_ring_n),
        .ring_in_valid       (ring_in_valid),
        .ring_in_cmd         (ring_in_cmd),
        .ring_in_addr        (ring_in_addr),
        .ring_in_data        (ring_in_data),
        .ring_in_station_id  (ring_in_station_id),
        .ring_out_valid      (ring_out_valid),
        .ring_out_cmd        (ring_out_cmd),
        .ring_out_addr       (ring_out_addr),
        .ring_out_data       (ring_out_data),
        .scan_en             (scan_en),
        .scan_in             (scan_in),
        .scan_out            (scan_out)
    );

    // ------------------------------------------------------------------------
    // Results and figures
    // ------------------------------------------------------------------------

    int  mismatches;
    int  failures;
    bit  core_done;
    bit  ring_done;

    int  pending_beats [$];
    int  latency_first;
    int  latency_count;
    bit  latency_spread;

    int  result_count;
    real first_result_ns;
    real last_result_ns;

    int  step_open;
    int  step_start_cycle;
    int  step_cycles_a;
    int  step_cycles_b;

    task automatic fail(input string reason);
        failures++;
        $display("BENCH FAIL: %s", reason);
    endtask

    task automatic mismatch(input string domain, input int cycle, input string port,
                            input logic [63:0] expected, input logic [63:0] seen);
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
            $display("MISMATCH %s cycle %0d %s expected %0h seen %0h",
                     domain, cycle, port, expected, seen);
    endtask

    // ------------------------------------------------------------------------
    // Case loading
    // ------------------------------------------------------------------------

    initial begin
        scan_en = 1'b0;
        scan_in = '0;
        clk_core = 1'b0;
        clk_ring = 1'b0;
        rst_core_n = 1'b0;
        rst_ring_n = 1'b0;
        hdr_in_valid = 1'b0;
        hdr_in_start = 1'b0;
        hdr_in_end = 1'b0;
        hdr_in_tenant = '0;
        hdr_in_name = '0;
        hdr_in_data = '0;
        ring_in_valid = 1'b0;
        ring_in_cmd = '0;
        ring_in_addr = '0;
        ring_in_data = '0;
        ring_in_station_id = '0;

        mismatches = 0;
        failures = 0;
        core_done = 1'b0;
        ring_done = 1'b0;
        latency_first = -1;
        latency_count = 0;
        latency_spread = 1'b0;
        result_count = 0;
        first_result_ns = 0.0;
        last_result_ns = 0.0;
        step_open = 0;
        step_start_cycle = 0;
        step_cycles_a = -1;
        step_cycles_b = -1;

        period_ns = CASE_PERIOD_NS;
        void'($value$plusargs("period_ns=%f", period_ns));

        // Everything starts from here, after the cases are in, because a
        // netlist run may begin with random values in every bench variable.
        if (!load_cases()) begin
            $finish;
        end else begin
            fork
                core_clock();
                ring_clock();
                core_side();
                ring_side();
                watchdog();
            join_none
            wait (core_done && ring_done);
            verdict();
            $finish;
        end
    end

    function automatic bit load_cases();
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test=NAME given");
            return 1'b0;
        end
        // The expected outputs hold one fixed phase between the two clocks.
        if (period_ns < CASE_PERIOD_NS * 0.9999 || period_ns > CASE_PERIOD_NS * 1.0001) begin
            $display("BENCH FAIL: cases are generated for a %0.3f ns core clock, not %0.3f ns",
                     CASE_PERIOD_NS, period_ns);
            return 1'b0;
        end

        $readmemh({"tests/cases/", test_name, ".info.hex"}, info_mem);
        station_id   = info_mem[0][3:0];
        core_count   = info_mem[1];
        ring_count   = info_mem[2];
        beat_count   = info_mem[3];
        run_flags    = info_mem[4];
        step_count_a = info_mem[5];
        step_count_b = info_mem[6];
        if (info_mem[7] !== INFO_MAGIC || core_count < 1 || core_count > CORE_DEPTH ||
            ring_count < 1 || ring_count > RING_DEPTH || beat_count < 1 ||
            beat_count > BEAT_DEPTH) begin
            $display("BENCH FAIL: case files of %s missing or too large", test_name);
            return 1'b0;
        end
        $readmemh({"tests/cases/", test_name, ".beats.hex"}, beat_mem, 0, beat_count - 1);
        $readmemh({"tests/cases/", test_name, ".core.hex"}, core_mem, 0, core_count - 1);
        $readmemh({"tests/cases/", test_name, ".ring.hex"}, ring_mem, 0, ring_count - 1);
        ring_in_station_id = station_id;
        $display("run %s: %0d core cycles, %0d ring cycles, station %0h",
                 test_name, core_count, ring_count, station_id);
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Core edges at 0.625 + 1.25 n ns and ring edges at 0.3 + 4 k ns never
    // meet, and the pattern repeats every 20 ns as in the model.
    task automatic core_clock();
        forever begin
            #(period_ns / 2.0) clk_core = 1'b1;
            #(period_ns / 2.0) clk_core = 1'b0;
        end
    endtask

    task automatic ring_clock();
        #(RING_OFFSET_NS);
        forever begin
            clk_ring = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            clk_ring = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    endtask

    // ------------------------------------------------------------------------
    // Watchdog
    // ------------------------------------------------------------------------

    task automatic watchdog();
        real limit_ns;
        limit_ns = core_count * period_ns;
        if (ring_count * RING_PERIOD_NS > limit_ns)
            limit_ns = ring_count * RING_PERIOD_NS;
        #(limit_ns + 200.0);
        $display("BENCH FAIL: watchdog at %0t, core %0b ring %0b done", $time, core_done,
                 ring_done);
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Core side: drive a beat between edges, check the result after the edge
    // ------------------------------------------------------------------------

    task automatic drive_core(input int cycle);
        logic [115:0] word;
        logic [531:0] beat;
        word = core_mem[cycle];
        beat = beat_mem[word[107:92]];
        rst_core_n    = word[115];
        hdr_in_valid  = word[114];
        hdr_in_start  = word[113];
        hdr_in_end    = word[112];
        hdr_in_data   = beat[511:0];
        hdr_in_tenant = beat[523:512];
        hdr_in_name   = beat[531:524];
        if (word[114] && word[111])
            pending_beats.push_back(cycle);
    endtask

    task automatic check_core(input int cycle);
        logic [115:0] word;
        int latency;
        word = core_mem[cycle];
        if (!word[91])
            return;
        if (res_out_valid !== word[90])
            mismatch("core", cycle, "res_out_valid", 64'(word[90]), 64'(res_out_valid));
        if (res_out_hit !== word[89])
            mismatch("core", cycle, "res_out_hit", 64'(word[89]), 64'(res_out_hit));
        if (res_out_tenant !== word[87:76])
            mismatch("core", cycle, "res_out_tenant", 64'(word[87:76]), 64'(res_out_tenant));
        if (res_out_name !== word[75:68])
            mismatch("core", cycle, "res_out_name", 64'(word[75:68]), 64'(res_out_name));
        if (res_out_fingerprint !== word[67:36])
            mismatch("core", cycle, "res_out_fingerprint", 64'(word[67:36]),
                     64'(res_out_fingerprint));
        if (res_out_priority !== word[35:32])
            mismatch("core", cycle, "res_out_priority", 64'(word[35:32]),
                     64'(res_out_priority));
        if (res_out_metadata !== word[31:0])
            mismatch("core", cycle, "res_out_metadata", 64'(word[31:0]), 64'(res_out_metadata));

        // latency and throughput, from what the ports show
        if (res_out_valid === 1'b1) begin
            if (pending_beats.size() == 0) begin
                mismatch("core", cycle, "result without a header", 64'(0), 64'(1));
            end else begin
                latency = cycle + 1 - pending_beats.pop_front();
                if (latency_first < 0)
                    latency_first = latency;
                else if (latency != latency_first)
                    latency_spread = 1'b1;
                latency_count++;
            end
            if (result_count == 0)
                first_result_ns = $realtime;
            last_result_ns = $realtime;
            result_count++;
        end
    endtask

    task automatic core_side();
        drive_core(0);
        for (int cycle = 0; cycle < core_count; cycle++) begin
            @(negedge clk_core);
            check_core(cycle);
            if (cycle + 1 < core_count)
                drive_core(cycle + 1);
            else
                hdr_in_valid = 1'b0;
        end
        core_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Ring side: one frame per ring cycle, response checked after the edge
    // ------------------------------------------------------------------------

    task automatic drive_ring(input int cycle);
        logic [107:0] word;
        word = ring_mem[cycle];
        rst_ring_n    = word[107];
        ring_in_valid = word[106];
        ring_in_cmd   = word[105:104];
        ring_in_addr  = word[103:88];
        ring_in_data  = word[87:56];
        if (word[55:52] != 4'd0) begin
            step_open = int'(word[55:52]);
            step_start_cycle = cycle;
        end
    endtask

    task automatic check_ring(input int cycle);
        logic [107:0] word;
        word = ring_mem[cycle];
        if (!word[51])
            return;
        if (ring_out_valid !== word[50])
            mismatch("ring", cycle, "ring_out_valid", 64'(word[50]), 64'(ring_out_valid));
        if (ring_out_cmd !== word[49:48])
            mismatch("ring", cycle, "ring_out_cmd", 64'(word[49:48]), 64'(ring_out_cmd));
        if (ring_out_addr !== word[47:32])
            mismatch("ring", cycle, "ring_out_addr", 64'(word[47:32]), 64'(ring_out_addr));
        if (ring_out_data !== word[31:0])
            mismatch("ring", cycle, "ring_out_data", 64'(word[31:0]), 64'(ring_out_data));

        // completion of a timed command, seen as the first idle STATUS read
        if (step_open != 0 && cycle > step_start_cycle && ring_out_valid === 1'b1 &&
            ring_out_cmd === 2'd2 && ring_out_addr === {station_id, STATUS_OFFSET} &&
            ring_out_data[0] === 1'b0) begin
            if (step_open == 1)
                step_cycles_a = cycle - step_start_cycle;
            else
                step_cycles_b = cycle - step_start_cycle;
            step_open = 0;
        end
    endtask

    task automatic ring_side();
        drive_ring(0);
        for (int cycle = 0; cycle < ring_count; cycle++) begin
            @(negedge clk_ring);
            check_ring(cycle);
            if (cycle + 1 < ring_count)
                drive_ring(cycle + 1);
            else
                ring_in_valid = 1'b0;
        end
        ring_done = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    task automatic verdict();
        real gbps;
        real step_cycles;

        if (mismatches > REPORT_LIMIT)
            $display("... %0d mismatches in all", mismatches);
        if (mismatches > 0)
            fail($sformatf("%0d output mismatches", mismatches));

        if (latency_count == 0)
            fail("no result to measure the latency from");
        else if (latency_spread)
            fail("latency differs between headers");
        else
            $display("FIGURE latency_cycles %0d", latency_first);
        if (pending_beats.size() != 0)
            fail($sformatf("%0d headers without a result", pending_beats.size()));

        if (run_flags[0]) begin
            if (result_count < 2) begin
                fail("no result stream to measure");
            end else begin
                gbps = 512.0 * result_count / (last_result_ns - first_result_ns + period_ns);
                $display("FIGURE lookup_gbps %0.3f", gbps);
                $display("FIGURE stream_start_ns %0.3f", first_result_ns - period_ns);
                $display("FIGURE stream_end_ns %0.3f", last_result_ns);
            end
        end

        if (run_flags[1]) begin
            if (step_cycles_a < 0 || step_cycles_b < 0 || step_count_b <= step_count_a) begin
                fail("timed commands did not complete");
            end else begin
                step_cycles = (step_cycles_b - step_cycles_a) * RING_PERIOD_NS / period_ns /
                              (step_count_b - step_count_a);
                $display("FIGURE insert_step_cycles %0.3f", step_cycles);
            end
        end

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s", test_name);
    endtask

endmodule
