module cfl_sync_clear (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic capture;
  logic stable;

  // The clear acts on the first stage alone, so that the first stage still
  // drives only the second. The second stage is clear one edge later.
  always_ff @(posedge clk) begin
    capture <= d & !clear;
    stable <= capture;
  end

  assign q = stable;

endmodule
