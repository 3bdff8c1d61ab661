// Run advance stage
module cep_engine_advance #(
  parameter int RUN_SLOTS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              advance,

  input  logic [15:0][15:0]                 transition,
  input  logic [15:1]                       accept,

  input  logic                              s_valid,
  input  logic [31:0]                       s_key,
  input  logic [31:0]                       s_time,
  input  logic [8:0]                        s_slot,
  input  logic [7:0][27:0]                  s_runs,
  input  logic                              s_current,
  input  logic                              s_previous,
  input  logic                              s_key_match,
  input  logic                              s_bypass,
  input  logic                              s_bypass_current,
  input  logic                              s_bypass_previous,
  input  logic                              s_bypass_key_match,
  input  logic [15:1]                       s_enabled,
  input  logic [15:1]                       s_start_enabled,
  input  logic [15:0]                       s_transition_any,
  input  logic [15:0]                       s_window_low,
  input  logic                              s_window_wrap,

  input  logic [7:0][27:0]                  d_runs,

  output logic                              c_valid,
  output logic [31:0]                       c_key,
  output logic [31:0]                       c_time,
  output logic [8:0]                        c_slot,
  output logic [RUN_SLOTS-1:0][15:1]        c_candidate,
  output logic [RUN_SLOTS-1:0][15:1]        c_arrival,
  output logic [RUN_SLOTS-1:0][3:0]         c_state,
  output logic [RUN_SLOTS-1:0][15:0]        c_start,
  output logic [RUN_SLOTS-1:0][7:0]         c_count,
  output logic [RUN_SLOTS*(RUN_SLOTS-1)/2-1:0] c_older,
  output logic [15:1]                       c_survives,
  output logic [15:1]                       c_new_winner,
  output logic [15:1]                       c_record_valid,
  output logic                              c_evict
);

  localparam int PAIRS = RUN_SLOTS * (RUN_SLOTS - 1) / 2;

  logic [7:0][27:0]               runs;
  logic                           current;
  logic                           previous;
  logic                           key_match;
  logic [15:0]                    event_low_time;
  logic [RUN_SLOTS-1:0]           stored_live;
  logic [RUN_SLOTS-1:0][15:1]     candidate;
  logic [RUN_SLOTS-1:0][15:1]     arrival;
  logic [RUN_SLOTS-1:0][3:0]      state;
  logic [RUN_SLOTS-1:0][15:0]     start;
  logic [RUN_SLOTS-1:0][7:0]      count;
  logic [PAIRS-1:0]               older;
  logic [15:1]                    any_candidate;
  logic [15:1]                    any_arrival;
  logic [15:1]                    transition_nonzero;
  logic [15:1]                    survives;
  logic [15:1]                    new_winner;
  logic [15:1]                    record_valid;
  logic                           c_clock;

  // take the newest stack
  // This 2:1 multiplexer closes the two-cycle loop through the merge stage, so its select
  // comes straight from a flop.
  assign runs = s_bypass ? d_runs : s_runs;
  assign current = s_bypass ? s_bypass_current : s_current;
  assign previous = s_bypass ? s_bypass_previous : s_previous;
  assign key_match = s_bypass ? s_bypass_key_match : s_key_match;
  assign event_low_time = s_time[15:0];

  // advance each run
  always_comb begin
    for (int r = 0; r < RUN_SLOTS; r++) begin
      logic        above_low;
      logic        below_time;
      logic        in_window;
      logic        epoch_live;
      logic        live;
      logic        moves;
      logic [15:1] next_states;
      logic [15:1] own_state;

      state[r] = runs[r][3:0];
      start[r] = runs[r][19:4];

      // test the age against the window
      // Live starts lie in the cyclic interval from time minus window to time, so two compares
      // against per-event bounds replace a subtraction followed by a compare.
      above_low = start[r] >= s_window_low;
      below_time = start[r] <= event_low_time;
      in_window = s_window_wrap ? (above_low || below_time) : (above_low && below_time);

      // apply the epoch rule
      epoch_live = current || (previous && start[r][15] != event_low_time[15]);

      stored_live[r] = state[r] != 4'd0 && epoch_live && in_window;
      live = stored_live[r] && key_match;

      // find the next states
      moves = s_transition_any[state[r]];
      next_states = transition[state[r]][15:1] & s_enabled[15:1];
      own_state = 15'd1 << (state[r] - 4'd1);

      arrival[r] = (live && moves) ? next_states : 15'd0;
      candidate[r] = arrival[r] | ((live && !moves) ? own_state : 15'd0);

      // count the repeat
      // Only a run that moves can arrive in its own state, so the count need not wait for liveness.
      if (moves && runs[r][27:20] != 8'hff)
        count[r] = runs[r][27:20] + 8'd1;
      else
        count[r] = runs[r][27:20];
    end
  end

  // find surviving and accepting states
  // They are registered here, so the merge stage can rank the survivors at once.
  always_comb begin
    any_candidate = '0;
    any_arrival = '0;
    for (int r = 0; r < RUN_SLOTS; r++) begin
      any_candidate = any_candidate | candidate[r];
      any_arrival = any_arrival | arrival[r];
    end
    for (int j = 1; j < 16; j++)
      transition_nonzero[j] = |transition[j];

    // A new run wins only a state without a live candidate, and a state without exits stores
    // nothing.
    new_winner = ~any_candidate & s_start_enabled;
    survives = (any_candidate | s_start_enabled) & transition_nonzero;
    record_valid = accept & (any_arrival | s_start_enabled);
  end

  // order the runs by age
  // Live ages are at most 32,767, so the sign of the difference of two starts orders their ages.
  always_comb begin
    logic [15:0] difference;
    for (int i = 0; i < RUN_SLOTS; i++) begin
      for (int k = i + 1; k < RUN_SLOTS; k++) begin
        difference = start[k] - start[i];
        older[i * (2 * RUN_SLOTS - i - 1) / 2 + k - i - 1] = difference < 16'h8000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else if (advance)
      c_valid <= s_valid;
  end

  cep_clock_gate u_c_gate (
    .clk          (clk),
    .enable       (advance),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_key <= s_key;
    c_time <= s_time;
    c_slot <= s_slot;
    c_candidate <= candidate;
    c_arrival <= arrival;
    c_state <= state;
    c_start <= start;
    c_count <= count;
    c_older <= older;
    c_survives <= survives;
    c_new_winner <= new_winner;
    c_record_valid <= record_valid;
    c_evict <= !key_match && (|stored_live);
  end

endmodule
