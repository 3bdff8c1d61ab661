// Reset synchronizer
module cep_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;

  // Both flops sample the pin, so assertion and release are synchronous to clk.
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    reset_n_out <= first_stage;
  end

endmodule
