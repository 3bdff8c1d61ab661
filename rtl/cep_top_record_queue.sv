// Engine record queue
module cep_top_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [31:0] rec_key,
  input  logic [31:0] rec_time,
  input  logic [3:0]  rec_state,
  input  logic [15:0] rec_start,
  input  logic [7:0]  rec_count,
  output logic        rec_credit,
  output logic        head_valid,
  output logic [91:0] head_record,
  input  logic        head_ready
);

  logic        input_valid;
  logic [91:0] input_record;

  // register the record port
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= rec_valid;
  end

  always_ff @(posedge clk) begin
    input_record <= {rec_state, rec_count, rec_start, rec_time, rec_key};
  end

  // The engine holds four credits, so the four entries never overflow.
  cep_fifo #(
    .WIDTH         (92),
    .DEPTH         (4),
    .POINTER_WIDTH (2)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (input_valid),
    .write_data  (input_record),
    .full        (),
    .read_valid  (head_valid),
    .read_data   (head_record),
    .read_ready  (head_ready)
  );

  // return a credit per record taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_credit <= 1'b0;
    else
      rec_credit <= head_valid && head_ready;
  end

endmodule
