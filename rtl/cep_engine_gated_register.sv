// Clock-gated register
module cep_engine_gated_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The gate also opens during reset, so a register whose data is cleared by reset clears too.
  cep_clock_gate u_gate (
    .clk          (clk),
    .enable       (write),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (gated_clk)
  );

  always_ff @(posedge gated_clk)
    value <= data;

endmodule
