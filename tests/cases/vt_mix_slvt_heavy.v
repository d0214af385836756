// ============================================================================
// vt_mix_slvt_heavy.v -- netlist with SLVT over the limit
// ============================================================================

// Three of five logic cells are SLVT (60%). The tap and the decap are not
// counted, so a script that counts them would read 43%.
module vt_mix_slvt_heavy (
    input  wire a,
    input  wire b,
    output wire y
);

    wire n1;
    wire n2;
    wire n3;
    wire n4;

    NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
    INVx1_ASAP7_75t_SL   u_inv  (.A(n1), .Y(n2));
    BUFx2_ASAP7_75t_SL   u_buf  (.A(n2), .Y(n3));
    AND2x2_ASAP7_75t_L   u_and  (.A(n3), .B(a), .Y(n4));
    INVx1_ASAP7_75t_L    u_out  (.A(n4), .Y(y));
    TAPCELL_ASAP7_75t_L  u_tap ();
    DECAPx1_ASAP7_75t_L  u_decap ();

endmodule
