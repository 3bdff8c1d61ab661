// First-word fall-through queue
module cep_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int POINTER_WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_ready
);

  // The head stands in its own register and the other DEPTH - 1 entries in a ring behind it, so the
  // word offered comes from a flop or from the incoming word, never from the ring's read multiplexer.
  // The ring holds words only behind a valid head, so a full ring means a full queue.
  localparam int STORED = DEPTH - 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(STORED - 1);
  localparam logic [POINTER_WIDTH-1:0] STORED_COUNT = POINTER_WIDTH'(STORED);

  logic                     head_valid;
  logic [WIDTH-1:0]         head_data;
  logic [WIDTH-1:0]         storage [STORED];
  logic [WIDTH-1:0]         stored_head;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] count;
  logic                     stored_empty;
  logic                     stored_full;
  logic                     pop;
  logic                     refill;
  logic                     store;

  assign stored_empty = count == '0;
  assign stored_full = count == STORED_COUNT;
  assign full = stored_full;

  // offer the head, or the incoming word when empty
  assign read_valid = head_valid || write_valid;
  assign read_data = head_valid ? head_data : write_data;
  assign pop = read_valid && read_ready;

  // refill the head from the ring, else take the incoming word into the ring
  assign refill = head_valid && pop && !stored_empty;
  assign store = write_valid && head_valid && !(pop && stored_empty);

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (!head_valid || read_ready)
      head_valid <= head_valid ? !stored_empty || write_valid : write_valid && !read_ready;
  end

  // select the oldest stored word
  always_comb begin
    stored_head = storage[0];
    for (int i = 1; i < STORED; i++) begin
      if (read_pointer == POINTER_WIDTH'(i))
        stored_head = storage[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || read_ready)
      head_data <= head_valid && !stored_empty ? stored_head : write_data;
  end

  // Write the free entry at the write pointer every cycle, so that the enable comes from flops alone.
  // Only a stored word advances the pointer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORED; i++) begin
      if (!stored_full && write_pointer == POINTER_WIDTH'(i))
        storage[i] <= write_data;
    end
  end

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store)
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      if (refill)
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      if (store && !refill)
        count <= count + 1'b1;
      else if (refill && !store)
        count <= count - 1'b1;
    end
  end

endmodule
