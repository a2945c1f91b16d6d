module bp_clock_mux (
  input  logic a,
  input  logic b,
  input  logic sel,
  output logic out
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_ao (
    .A1 (a),
    .A2 (sel_n),
    .B1 (b),
    .B2 (sel),
    .Y  (out)
  );

endmodule
