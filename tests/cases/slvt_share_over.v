// SLVT share fault: a tile netlist in which three of five logic cells are SLVT (60%). The fill,
// decap and tap cells must not count. The check must fail on the tile.
module tseq_tile (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 BUFx2_ASAP7_75t_SL first (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_SL second (.A(n1),
    .Y(n2));
 INVx1_ASAP7_75t_SL third (.A(n2),
    .Y(n3));
 INVx1_ASAP7_75t_L fourth (.A(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_L fifth (.A(n4),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap ();
 FILLER_ASAP7_75t_L fill ();
 DECAPx10_ASAP7_75t_L decap ();
endmodule
