// Hash and dispatch to the engines
module cep_top_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pv_valid,
  input  logic [31:0]      pv_key,
  input  logic [31:0]      pv_time,
  input  logic [15:0]      pv_vector,
  output logic             pv_credit,
  output logic             event_received,
  output logic [3:0]       req_valid,
  output logic [3:0][31:0] req_key,
  output logic [3:0][31:0] req_time,
  output logic [3:0][15:0] req_vector,
  output logic [3:0][8:0]  req_slot,
  input  logic [3:0]       req_credit
);

  logic [31:0] input_key;
  logic [31:0] input_time;
  logic [15:0] input_vector;
  logic [10:0] hash;
  logic [1:0]  engine;
  logic [8:0]  slot;
  logic        head_valid;
  logic [90:0] head_data;
  logic [1:0]  head_engine;
  logic [88:0] head_request;
  logic        pop;
  logic [3:0]  queue_full;

  // register the vector port
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_received <= 1'b0;
    else
      event_received <= pv_valid;
  end

  always_ff @(posedge clk) begin
    input_key <= pv_key;
    input_time <= pv_time;
    input_vector <= pv_vector;
  end

  // hash the key to engine, bank and row
  assign hash = input_key[10:0] ^ input_key[21:11] ^ {1'b0, input_key[31:22]};
  assign engine = hash[1:0];
  assign slot = {hash[2], hash[10:3]};

  // queue the events in arrival order
  cep_fifo #(
    .WIDTH         (91),
    .DEPTH         (12),
    .POINTER_WIDTH (4)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (event_received),
    .write_data  ({engine, slot, input_vector, input_time, input_key}),
    .full        (),
    .read_valid  (head_valid),
    .read_data   (head_data),
    .read_ready  (pop)
  );

  // The credits of the predicate partition match the twelve entries, so the queue never overflows.
  assign {head_engine, head_request} = head_data;

  // move the head into its engine's queue
  assign pop = head_valid && !queue_full[head_engine];

  always_ff @(posedge clk) begin
    if (!rst_n)
      pv_credit <= 1'b0;
    else
      pv_credit <= pop;
  end

  for (genvar e = 0; e < 4; e++) begin : g_queue
    cep_top_engine_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .write_valid (pop && head_engine == 2'(e)),
      .write_data  (head_request),
      .full        (queue_full[e]),
      .req_valid   (req_valid[e]),
      .req_key     (req_key[e]),
      .req_time    (req_time[e]),
      .req_vector  (req_vector[e]),
      .req_slot    (req_slot[e]),
      .req_credit  (req_credit[e])
    );
  end

endmodule
