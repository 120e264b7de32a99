// ============================================================================
// cell_clock_mux.sv  Functional or scan clock select
// ============================================================================

module cell_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no 2:1 mux, so an inverter and an AO22 form it. The select
  // is static in each mode, so the AO22 cannot glitch in use.
  INVx2_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_clock_ao22 (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
