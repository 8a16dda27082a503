(* techmap_celltype = "$_SDFF_PP0_" *)
module sdff_pp0 (input C, input R, input D, output Q);
    wire release_n;
    wire next;

    \$_NOT_ reset_invert (.A(R), .Y(release_n));
    AND2x2_ASAP7_75t_L reset_gate (.A(release_n), .B(D), .Y(next));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PN0_" *)
module sdff_pn0 (input C, input R, input D, output Q);
    wire next;

    AND2x2_ASAP7_75t_L reset_gate (.A(R), .B(D), .Y(next));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PP1_" *)
module sdff_pp1 (input C, input R, input D, output Q);
    wire next;

    OR2x2_ASAP7_75t_L reset_gate (.A(R), .B(D), .Y(next));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PN1_" *)
module sdff_pn1 (input C, input R, input D, output Q);
    wire release_n;
    wire next;

    \$_NOT_ reset_invert (.A(R), .Y(release_n));
    OR2x2_ASAP7_75t_L reset_gate (.A(release_n), .B(D), .Y(next));
    \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule
