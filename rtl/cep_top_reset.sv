// Reset synchronizers and distribution
module cep_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       core_reset_n,
  output logic       predicate_reset_n,
  output logic [3:0] engine_reset_n,
  output logic       ring_reset_n
);

  logic core_sync_n;

  // synchronize the core reset
  cep_reset_sync u_core_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_sync_n)
  );

  // One flop per partition at equal depth, so that every part of the core leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
    predicate_reset_n <= core_sync_n;
    engine_reset_n <= {4{core_sync_n}};
  end

  // synchronize the ring reset
  cep_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_reset_n)
  );

endmodule
