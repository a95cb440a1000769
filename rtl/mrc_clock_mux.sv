// Scan clock mux that passes the scan clock while test mode is set.
module mrc_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_func;

  // The kit has no two-input mux, so the mux is an AO22 with an inverted select. Only the AO22 sits in the
  // clock path, and it is an instance so that synthesis cannot merge it into other logic and the receive
  // lanes can be matched with the same cell type.
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select_scan),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule
