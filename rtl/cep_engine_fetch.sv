// Newest stack and enabled states
module cep_engine_fetch (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,

  input  logic [15:0][15:0]  predicate_states,
  input  logic [15:0][15:0]  transition,
  input  logic [14:0]        window,

  input  logic               a2_valid,
  input  logic [31:0]        a2_key,
  input  logic [31:0]        a2_time,
  input  logic [15:0]        a2_vector,
  input  logic [8:0]         a2_slot,
  input  logic [1:0]         a2_class,

  input  logic [1:0][255:0]  bank_read_data,
  input  logic               buffer_hit,
  input  logic [16:0]        buffer_half,
  input  logic [255:0]       buffer_stack,

  input  logic               c_valid,
  input  logic [31:0]        c_key,
  input  logic [16:0]        c_half,
  input  logic [8:0]         c_slot,

  input  logic               d_valid,
  input  logic [16:0]        d_half,
  input  logic [8:0]         d_slot,
  input  logic [255:0]       d_stack,

  output logic               s_valid,
  output logic [31:0]        s_key,
  output logic [31:0]        s_time,
  output logic [8:0]         s_slot,
  output logic [7:0][27:0]   s_runs,
  output logic               s_current,
  output logic               s_previous,
  output logic               s_key_match,
  output logic               s_bypass,
  output logic               s_bypass_current,
  output logic               s_bypass_previous,
  output logic               s_bypass_key_match,
  output logic [15:1]        s_enabled,
  output logic [15:1]        s_start_enabled,
  output logic [15:0]        s_transition_any,
  output logic [15:0]        s_window_low,
  output logic               s_window_wrap
);

  logic [16:0]  event_half;
  logic [16:0]  event_half_before;
  logic         d_hit;
  logic [223:0] runs;
  logic [16:0]  writer_half;
  logic         current;
  logic         previous;
  logic         key_match;
  logic         bypass;
  logic [15:0]  enabled;
  logic [15:0]  transition_any;
  logic [15:0]  event_low_time;
  logic         s_clock;

  assign event_half = a2_time[31:15];
  assign event_half_before = event_half - 17'd1;

  // take the newest copy of the stack
  // The merge result wins over the write buffer, which wins over the macro.
  assign d_hit = d_valid && d_slot == a2_slot;
  assign runs = d_hit ? d_stack[255:32] : buffer_hit ? buffer_stack[255:32]
              : bank_read_data[a2_slot[8]][255:32];

  // compare the stored keys
  // Each copy is compared before the selection, so the selection only picks one bit.
  always_comb begin
    if (d_hit)
      key_match = d_stack[31:0] == a2_key;
    else if (buffer_hit)
      key_match = buffer_stack[31:0] == a2_key;
    else
      key_match = bank_read_data[a2_slot[8]][31:0] == a2_key;
  end

  // classify by writer half
  assign writer_half = d_hit ? d_half : buffer_half;
  assign current = (d_hit || buffer_hit) ? writer_half == event_half : a2_class[0];
  assign previous = (d_hit || buffer_hit) ? writer_half == event_half_before : a2_class[1];

  // prepare the merge bypass
  // The event in C reaches D when this one reaches S, and its stack replaces the fetched copy.
  assign bypass = c_valid && c_slot == a2_slot;

  // form the enabled states
  always_comb begin
    enabled = '0;
    for (int p = 0; p < 16; p++)
      enabled = enabled | (a2_vector[p] ? predicate_states[p] : 16'd0);
    transition_any[0] = 1'b0;
    for (int s = 1; s < 16; s++)
      transition_any[s] = |(transition[s] & enabled);
  end

  // bound the window of live starts
  assign event_low_time = a2_time[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      s_valid <= 1'b0;
    else if (advance)
      s_valid <= a2_valid;
  end

  cep_clock_gate u_s_gate (
    .clk          (clk),
    .enable       (advance),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (s_clock)
  );

  always_ff @(posedge s_clock) begin
    s_key <= a2_key;
    s_time <= a2_time;
    s_slot <= a2_slot;
    s_runs <= runs;
    s_current <= current;
    s_previous <= previous;
    s_key_match <= key_match;
    s_bypass <= bypass;
    s_bypass_current <= c_half == event_half;
    s_bypass_previous <= c_half == event_half_before;
    s_bypass_key_match <= c_key == a2_key;
    s_enabled <= enabled[15:1];
    s_start_enabled <= transition[0][15:1] & enabled[15:1];
    s_transition_any <= transition_any;
    s_window_low <= event_low_time - {1'b0, window};
    s_window_wrap <= event_low_time < {1'b0, window};
  end

endmodule
