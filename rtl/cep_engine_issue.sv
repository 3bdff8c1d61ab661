// Issue and bank read stages
module cep_engine_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        head_valid,
  input  logic [31:0] head_key,
  input  logic [31:0] head_time,
  input  logic [15:0] head_vector,
  input  logic [8:0]  head_slot,
  output logic        issue,

  input  logic [3:0]  buffer_occupied,
  input  logic        s_valid,
  input  logic        c_valid,
  input  logic        d_valid,

  output logic        read_valid,
  output logic [8:0]  read_slot,
  output logic        a_valid,
  output logic [8:0]  a_slot,
  output logic [16:0] a_half,
  input  logic [1:0]  a_class,

  output logic        a2_valid,
  output logic [31:0] a2_key,
  output logic [31:0] a2_time,
  output logic [15:0] a2_vector,
  output logic [8:0]  a2_slot,
  output logic [1:0]  a2_class
);

  logic [31:0] a_key;
  logic [31:0] a_time;
  logic [15:0] a_vector;
  logic        same_slot;
  logic [3:0]  in_flight;
  logic        buffer_room;
  logic        reread;
  logic        a_clock;
  logic        a2_clock;

  // hold a repeated slot
  assign same_slot = a_valid && a_slot == head_slot;

  // reserve write buffer entries
  assign in_flight = {3'd0, a_valid} + {3'd0, a2_valid} + {3'd0, s_valid} + {3'd0, c_valid}
                   + {3'd0, d_valid};
  assign buffer_room = buffer_occupied + in_flight <= 4'd7;

  assign issue = head_valid && advance && !same_slot && buffer_room;

  // issue register
  cep_clock_gate u_a_gate (
    .clk          (clk),
    .enable       (issue),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_key <= head_key;
    a_time <= head_time;
    a_vector <= head_vector;
    a_slot <= head_slot;
  end

  // read data register
  cep_clock_gate u_a2_gate (
    .clk          (clk),
    .enable       (advance),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (a2_clock)
  );

  always_ff @(posedge a2_clock) begin
    a2_key <= a_key;
    a2_time <= a_time;
    a2_vector <= a_vector;
    a2_slot <= a_slot;
    a2_class <= a_class;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a2_valid <= 1'b0;
    end else if (advance) begin
      a_valid <= issue;
      a2_valid <= a_valid;
    end
  end

  assign a_half = a_time[31:15];

  // address the bank
  // During a stall the read data stage holds its event, so the bank reads that event's row again
  // and its data is still on the macro outputs in the cycle the stall ends.
  assign reread = !advance && a2_valid;
  assign read_valid = reread || a_valid;
  assign read_slot = reread ? a2_slot : a_slot;

endmodule
