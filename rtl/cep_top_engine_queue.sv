// Engine request queue
module cep_top_engine_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [88:0] write_data,
  output logic        full,
  output logic        req_valid,
  output logic [31:0] req_key,
  output logic [31:0] req_time,
  output logic [15:0] req_vector,
  output logic [8:0]  req_slot,
  input  logic        req_credit
);

  localparam logic [2:0] INITIAL_CREDITS = 3'd4;

  logic        head_valid;
  logic [88:0] head_data;
  logic        send;
  logic [2:0]  credits;
  logic        credit_return;

  // queue the requests
  cep_fifo #(
    .WIDTH         (89),
    .DEPTH         (8),
    .POINTER_WIDTH (3)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .full        (full),
    .read_valid  (head_valid),
    .read_data   (head_data),
    .read_ready  (send)
  );

  // send the head against a credit
  // A credit is spent in the cycle in which its return flop is set, so the four credits cover the
  // four-cycle round trip. Each credit is in the counter, in flight or returning, so the counter
  // never exceeds four.
  assign send = head_valid && (credits != 3'd0 || credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      credits <= INITIAL_CREDITS;
      credit_return <= 1'b0;
    end else begin
      req_valid <= send;
      credits <= credits + {2'b00, credit_return} - {2'b00, send};
      credit_return <= req_credit;
    end
  end

  always_ff @(posedge clk) begin
    {req_slot, req_vector, req_time, req_key} <= head_data;
  end

endmodule
