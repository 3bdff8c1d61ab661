// Engine input queue
module cep_engine_input_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [31:0] req_key,
  input  logic [31:0] req_time,
  input  logic [15:0] req_vector,
  input  logic [8:0]  req_slot,
  output logic        req_credit,

  output logic        head_valid,
  output logic [31:0] head_key,
  output logic [31:0] head_time,
  output logic [15:0] head_vector,
  output logic [8:0]  head_slot,
  input  logic        pop
);

  logic             input_valid;
  logic [88:0]      input_request;
  logic [3:0]       entry_valid;
  logic [3:0][88:0] entry_request;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [3:0]       write_select;
  logic [3:0]       read_select;
  logic             stored;
  logic             push;
  logic [88:0]      head_request;

  // capture the request
  // The ports go straight into these flops, so the partition boundary has no logic behind it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= req_valid;
  end

  always_ff @(posedge clk)
    input_request <= {req_slot, req_vector, req_time, req_key};

  // present the oldest request
  // The input register is the head while the queue behind it is empty, so an idle engine issues
  // a request in the cycle after it arrives.
  assign write_select = 4'd1 << write_pointer;
  assign read_select = 4'd1 << read_pointer;
  assign stored = |entry_valid;
  assign head_valid = stored || input_valid;
  assign head_request = stored ? entry_request[read_pointer] : input_request;
  assign {head_slot, head_vector, head_time, head_key} = head_request;

  // queue a request that did not issue at once
  // The sender holds a credit for every request, so the entry at the write pointer is always free.
  assign push = input_valid && (stored || !pop);

  for (genvar i = 0; i < 4; i++) begin : g_entry
    cep_engine_gated_register #(
      .WIDTH (89)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (push && write_select[i]),
      .data    (input_request),
      .value   (entry_request[i])
    );
  end

  // track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      req_credit <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (push && write_select[i])
          entry_valid[i] <= 1'b1;
        else if (pop && stored && read_select[i])
          entry_valid[i] <= 1'b0;
      end
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop && stored)
        read_pointer <= read_pointer + 2'd1;
      req_credit <= pop;
    end
  end

endmodule
