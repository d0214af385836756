// ============================================================================
// reset_xcheck_tb.v -- unknown outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CORE_PERIOD = 1.25;
    localparam real RING_PERIOD = 4.0;
    localparam real RESET_NS    = 40.0;
    localparam integer REPORTED = 20;
    localparam [3:0] STATION    = 4'h5;

    reg          clk_core = 1'b0;
    reg          clk_ring = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_ring_n = 1'b0;
    reg          hdr_in_valid = 1'b0;
    reg          hdr_in_start = 1'b0;
    reg          hdr_in_end = 1'b0;
    reg  [11:0]  hdr_in_tenant = 12'd0;
    reg  [7:0]   hdr_in_name = 8'd0;
    reg  [511:0] hdr_in_data = 512'd0;
    reg          ring_in_valid = 1'b0;
    reg  [1:0]   ring_in_cmd = 2'd0;
    reg  [15:0]  ring_in_addr = 16'd0;
    reg  [31:0]  ring_in_data = 32'd0;

    wire         res_out_valid;
    wire         res_out_hit;
    wire [11:0]  res_out_tenant;
    wire [7:0]   res_out_name;
    wire [31:0]  res_out_fingerprint;
    wire [3:0]   res_out_priority;
    wire [31:0]  res_out_metadata;
    wire         ring_out_valid;
    wire [1:0]   ring_out_cmd;
    wire [15:0]  ring_out_addr;
    wire [31:0]  ring_out_data;
    wire [19:0]  scan_out;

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
        .ring_in_station_id  (STATION),
        .ring_out_valid      (ring_out_valid),
        .ring_out_cmd        (ring_out_cmd),
        .ring_out_addr       (ring_out_addr),
        .ring_out_data       (ring_out_data),
        .scan_en             (1'b0),
        .scan_in             (20'd0),
        .scan_out            (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // The ring clock starts 0.3 ns late, so no ring edge meets a core edge.
    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #0.3;
        forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
    end

    // ------------------------------------------------------------------------
    // Reset edges
    // ------------------------------------------------------------------------

    // A reset takes effect at the third edge after its pin falls and ends at
    // the third edge after it rises. From the first, the control outputs of
    // the domain must be known; from the second, every output of the domain
    // but scan_out, which shows its chain's last flop and is defined in shift
    // mode only.
    integer core_edges = 0;
    integer ring_edges = 0;
    reg     core_control = 1'b0;
    reg     core_all = 1'b0;
    reg     ring_control = 1'b0;
    reg     ring_all = 1'b0;

    always @(negedge rst_core_n or posedge rst_core_n) core_edges = 0;
    always @(negedge rst_ring_n or posedge rst_ring_n) ring_edges = 0;
    always @(posedge clk_core) core_edges = core_edges + 1;
    always @(posedge clk_ring) ring_edges = ring_edges + 1;

    // ------------------------------------------------------------------------
    // Checks, half a cycle after each edge
    // ------------------------------------------------------------------------

    localparam integer PORTS = 13;

    integer checks = 0;
    integer unknown = 0;
    integer results = 0;
    integer frames = 0;
    integer reports = 0;
    integer port;
    integer unknown_count [0:PORTS-1];
    reg [8*24-1:0] phase = "both resets";

    initial begin
        for (port = 0; port < PORTS; port = port + 1) unknown_count[port] = 0;
    end

    function [8*24-1:0] port_name(input integer index);
        case (index)
            0 : port_name = "res_out_valid";
            1 : port_name = "res_out_hit";
            2 : port_name = "res_out_tenant";
            3 : port_name = "res_out_name";
            4 : port_name = "res_out_fingerprint";
            5 : port_name = "res_out_priority";
            6 : port_name = "res_out_metadata";
            8 : port_name = "ring_out_valid";
            9 : port_name = "ring_out_cmd";
            10: port_name = "ring_out_addr";
            11: port_name = "ring_out_data";
        endcase
    endfunction

    task report(input integer index);
        begin
            unknown = unknown + 1;
            unknown_count[index] = unknown_count[index] + 1;
            if (reports < REPORTED) begin
                $display("UNKNOWN %0s at %0.2f ns, %0s", port_name(index), $realtime, phase);
                reports = reports + 1;
            end
        end
    endtask

    always @(negedge clk_core) begin
        if (!rst_core_n && core_edges >= 3) core_control = 1'b1;
        if (rst_core_n && core_edges >= 3) core_all = 1'b1;
        if (core_control) begin
            checks = checks + 1;
            if (^res_out_valid === 1'bx) report(0);
            if (^res_out_hit === 1'bx) report(1);
            if (res_out_valid === 1'b1) results = results + 1;
        end
        if (core_all) begin
            if (^res_out_tenant === 1'bx) report(2);
            if (^res_out_name === 1'bx) report(3);
            if (^res_out_fingerprint === 1'bx) report(4);
            if (^res_out_priority === 1'bx) report(5);
            if (^res_out_metadata === 1'bx) report(6);
        end
    end

    // The staging registers take no reset, so a read response from one of
    // them can carry an unknown value until software writes it.
    integer staging_reads = 0;
    wire staging_response = ring_out_valid === 1'b1 && ring_out_cmd === 2'b10 &&
                            ring_out_addr[15:12] === STATION && ring_out_addr[11:6] === 6'd0 &&
                            ring_out_addr[1:0] === 2'd0 && ring_out_addr[5:2] >= 4'd2 &&
                            ring_out_addr[5:2] <= 4'd4;
    always @(negedge clk_ring) begin
        if (!rst_ring_n && ring_edges >= 3) ring_control = 1'b1;
        if (rst_ring_n && ring_edges >= 3) ring_all = 1'b1;
        if (ring_control) begin
            checks = checks + 1;
            if (^ring_out_valid === 1'bx) report(8);
            if (^ring_out_cmd === 1'bx) report(9);
            if (ring_out_valid === 1'b1) frames = frames + 1;
        end
        if (ring_all) begin
            if (^ring_out_addr === 1'bx) report(10);
            if (staging_response) staging_reads = staging_reads + 1;
            else if (^ring_out_data === 1'bx) report(11);
        end
    end

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    // Known random beats and frames, driven away from the capturing edges.
    integer seed = 7;
    integer word;
    reg [31:0] address;

    always @(negedge clk_core) begin
        hdr_in_valid  <= ($random(seed) & 3) != 0;
        hdr_in_start  <= ($random(seed) & 7) != 0;
        hdr_in_end    <= ($random(seed) & 7) != 0;
        hdr_in_tenant <= $random(seed);
        hdr_in_name   <= $random(seed);
        for (word = 0; word < 16; word = word + 1) begin
            hdr_in_data[32*word +: 32] <= $random(seed);
        end
    end

    // Each ring reset release is followed by reads of every register that
    // has a reset value, before random traffic can write one. The staging
    // registers (offsets 0x008 to 0x010) take no reset and are left out.
    integer sweep = 16;
    always @(posedge rst_ring_n) sweep = 0;
    always @(negedge clk_ring) begin
        if (sweep == 2) sweep = 5;
        if (ring_all && sweep < 16) begin
            ring_in_valid <= 1'b1;
            ring_in_cmd   <= 2'd0;
            ring_in_addr  <= {STATION, 6'd0, sweep[3:0], 2'd0};
            ring_in_data  <= $random(seed);
            sweep = sweep + 1;
        end else begin
            ring_in_valid <= ($random(seed) & 1);
            ring_in_cmd   <= $random(seed);
            address        = $random(seed);
            ring_in_addr  <= {address[31] ? STATION : address[15:12], 6'd0, address[5:0]};
            ring_in_data  <= $random(seed);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        // both resets from the unknown start, then the table clear
        #(RESET_NS);
        rst_core_n = 1'b1;
        #0.9 rst_ring_n = 1'b1;
        #(400 * CORE_PERIOD);

        // core reset alone, mid-traffic
        phase = "core reset alone";
        rst_core_n = 1'b0;
        #(RESET_NS) rst_core_n = 1'b1;
        #(400 * CORE_PERIOD);

        // ring reset alone, mid-traffic
        phase = "ring reset alone";
        rst_ring_n = 1'b0;
        #(RESET_NS) rst_ring_n = 1'b1;
        #(40 * RING_PERIOD);

        for (port = 0; port < PORTS; port = port + 1) begin
            if (unknown_count[port] != 0) $display("UNKNOWN_COUNT %0s %0d", port_name(port), unknown_count[port]);
        end
        $display("STAGING_READS %0d", staging_reads);
        $display("RESET_XCHECK_RESULT checks %0d unknown %0d results %0d frames %0d armed %0d%0d%0d%0d",
                 checks, unknown, results, frames, core_control, core_all, ring_control, ring_all);
        $finish;
    end

endmodule
