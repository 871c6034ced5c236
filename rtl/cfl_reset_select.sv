module cfl_reset_select (
  input  logic test_mode,
  input  logic pin_n,
  input  logic sync_n,
  output logic reset
);

  logic normal_mode;

  assign normal_mode = !test_mode;

  // One kept cell, so that test_mode = 0 cuts the pin off the reset net.
  // Synthesis otherwise adds a consensus term that keeps a path from the pin
  // into every load of the reset.
  AOI22x1_ASAP7_75t_L u_cell (
    .A1(test_mode),
    .A2(pin_n),
    .B1(normal_mode),
    .B2(sync_n),
    .Y(reset)
  );

endmodule
