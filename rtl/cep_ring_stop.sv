// Register ring stop
module cep_ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        ack,
  input  logic [31:0] answer_data,
  input  logic [1:0]  answer_status
);

  logic word_valid;
  logic capture;
  logic ack_sync;
  logic answer;
  logic overrun;
  logic dropped;

  // synchronize the core acknowledge
  cep_sync u_ack_sync (
    .clk      (ring_clk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  // Take a word only while the request is low, so that the word stays stable while the core may read
  // it, also when a ring reset clears the valid flop in the middle of an access.
  assign capture = ring_in_valid && !word_valid && !request;

  // Answer only while the valid flop holds the word. The pin clears it at once, while the request
  // falls only with the synchronized reset, two edges later.
  assign answer = request && ack_sync && word_valid;
  assign dropped = ring_in_valid && word_valid;

  // The valid flop leaves reset on the pin, so a word that arrives while the stop is still in its
  // synchronized reset is held until the stop runs.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      word_valid <= 1'b0;
    else if (capture)
      word_valid <= 1'b1;
    else if (answer)
      word_valid <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (capture) begin
      request_write <= ring_in_data[47];
      request_address <= ring_in_data[43:32];
      request_data <= ring_in_data[31:0];
    end
  end

  // Raise the request only after the acknowledge of the last access has fallen, also after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      request <= 1'b0;
    else if (!request && word_valid && !ack_sync)
      request <= 1'b1;
    else if (answer)
      request <= 1'b0;
  end

  // note words dropped while busy
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      overrun <= 1'b0;
    else if (answer)
      overrun <= 1'b0;
    else if (dropped)
      overrun <= 1'b1;
  end

  // Clear the answer valid at once from the reset pin, so that an answer already on the port is
  // withdrawn when the ring enters reset.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= answer;
  end

  // send the answer word
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n)
      ring_out_data <= '0;
    else if (answer)
      ring_out_data <= {request_write, overrun || dropped, answer_status, request_address, answer_data};
  end

endmodule
