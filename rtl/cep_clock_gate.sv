// Integrated clock gate
module cep_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  // Keep the gate open during reset so that the registers behind it see their synchronous reset.
  logic gate_enable;

  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
