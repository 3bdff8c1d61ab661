// Stack age by half period
module cep_engine_epoch (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        advance,
  input  logic        a_valid,
  input  logic [16:0] a_half,
  input  logic [8:0]  a_slot,
  output logic [1:0]  a_class,

  input  logic        store,
  input  logic [8:0]  store_slot,
  input  logic [16:0] store_half
);

  logic [16:0]  current_half;
  logic [511:0] written_current;
  logic [511:0] written_previous;
  logic         same_half;
  logic         next_half;
  logic         a_current;
  logic         a_previous;
  logic         move;
  logic         shift;
  logic         clear;
  logic [16:0]  half_after;
  logic         store_current;
  logic         store_previous;
  logic [31:0]  store_high;
  logic [15:0]  store_low;
  logic         keep;
  logic         shift_previous;

  // classify the bank copy
  // The bits are read in the cycle in which the bank read counts, so they agree with the read data
  // even when the bank was written during a stall. The current half is that of the event before.
  assign same_half = a_half == current_half;
  assign next_half = a_half == current_half + 17'd1;
  assign a_current = written_current[a_slot];
  assign a_previous = written_previous[a_slot];
  assign a_class[0] = same_half && a_current;
  assign a_class[1] = (same_half && !a_current && a_previous) || (next_half && a_current);

  // move the current half
  assign move = advance && a_valid;
  assign shift = move && next_half;
  assign clear = move && !same_half && !next_half;
  assign half_after = move ? a_half : current_half;

  // classify the stored stack
  assign store_current = store_half == half_after;
  assign store_previous = store_half + 17'd1 == half_after;

  // decode the stored slot in two levels
  assign store_high = (store && rst_n) ? 32'd1 << store_slot[8:4] : 32'd0;
  assign store_low = 16'd1 << store_slot[3:0];

  // fold the reset into the shared controls
  // Reset clears every bit through these few signals, so the 1,024 bits need no reset gate each.
  assign keep = rst_n && !shift && !clear;
  assign shift_previous = rst_n && shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      current_half <= '0;
    else if (move)
      current_half <= a_half;
  end

  // update the slot bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (store_high[s / 16] && store_low[s % 16]) begin
        written_current[s] <= store_current;
        written_previous[s] <= store_previous;
      end else begin
        written_current[s] <= written_current[s] && keep;
        written_previous[s] <= (written_current[s] && shift_previous) || (written_previous[s] && keep);
      end
    end
  end

endmodule
