// Plain flip-flops onto the kit's scan flip-flop
(* techmap_celltype = "$_DFF_PN0_" *)
module scan_flop_reset (input C, input D, input R, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(R), .SCD(Q), .SCE(1'b0), .Q(Q));
endmodule

// The kit has no scan flip-flop without a reset pin, so RESET_B is tied high.
(* techmap_celltype = "$_DFF_P_" *)
module scan_flop (input C, input D, output Q);
  sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .RESET_B(1'b1), .SCD(Q), .SCE(1'b0), .Q(Q));
endmodule
