// Match record sender
module cep_engine_record_sender #(
  parameter int RUN_SLOTS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        d_valid,
  input  logic [31:0]                 d_key,
  input  logic [31:0]                 d_time,
  input  logic                        d_has_records,
  input  logic [15:1]                 d_record_mask,
  input  logic [15:1][3:0]            d_record_source,
  input  logic [15:1]                 d_record_repeat,
  input  logic [RUN_SLOTS-1:0][15:0]  d_run_start,
  input  logic [RUN_SLOTS-1:0][7:0]   d_run_count,
  output logic                        stall,

  output logic                        rec_valid,
  output logic [31:0]                 rec_key,
  output logic [31:0]                 rec_time,
  output logic [3:0]                  rec_state,
  output logic [15:0]                 rec_start,
  output logic [7:0]                  rec_count,
  input  logic                        rec_credit
);

  logic                        credit_return;
  logic [2:0]                  credit;
  logic                        credit_available;

  logic                        hold_any;
  logic                        busy;
  logic [15:1]                 hold_mask;
  logic [31:0]                 hold_key;
  logic [31:0]                 hold_time;
  logic [15:1][3:0]            hold_source;
  logic [15:1]                 hold_repeat;
  logic [RUN_SLOTS-1:0][15:0]  hold_run_start;
  logic [RUN_SLOTS-1:0][7:0]   hold_run_count;

  logic                        take;
  logic                        send;
  logic [15:1]                 d_first;
  logic [15:1]                 hold_first;
  logic [3:0]                  d_state;
  logic [15:0]                 d_start;
  logic [7:0]                  d_count;
  logic [3:0]                  hold_state;
  logic [15:0]                 hold_start;
  logic [7:0]                  hold_count;
  logic [15:1]                 next_mask;
  logic [2:0]                  next_credit;
  logic                        next_single;
  logic                        hold_clock;

  // pick the lowest pending record
  function automatic logic [27:0] pick_record(
    input logic [15:1]                 first,
    input logic [15:1][3:0]            source,
    input logic [15:1]                 repeat_flags,
    input logic [RUN_SLOTS-1:0][15:0]  run_start,
    input logic [RUN_SLOTS-1:0][7:0]   run_count,
    input logic [15:0]                 event_low_time
  );
    logic [3:0]  state;
    logic [3:0]  chosen_source;
    logic        chosen_repeat;
    logic [15:0] start;
    logic [7:0]  count;
    state = '0;
    chosen_source = '0;
    chosen_repeat = 1'b0;
    for (int j = 1; j < 16; j++) begin
      state = state | (first[j] ? j[3:0] : 4'd0);
      chosen_source = chosen_source | (first[j] ? source[j] : 4'd0);
      chosen_repeat = chosen_repeat | (first[j] && repeat_flags[j]);
    end

    // A source of 8 is the run that this event started.
    start = chosen_source[3] ? event_low_time : 16'd0;
    count = '0;
    for (int r = 0; r < RUN_SLOTS; r++) begin
      if (chosen_source == r[3:0]) begin
        start = run_start[r];
        count = chosen_repeat ? run_count[r] : 8'd0;
      end
    end
    pick_record = {count, start, state};
  endfunction

  // spend a returned credit at once
  // A credit is spent in the cycle in which its return flop is set, so the four credits cover the
  // four-cycle round trip. Each credit is in the counter, in flight or returning, so the counter
  // never exceeds four.
  assign credit_available = credit != 3'd0 || credit_return;

  // stall on a busy holding register
  // The busy flop is the holding register's state one cycle ahead, so the stall is one gate deep.
  // It counts on the counter alone, not on a credit that returns in the next cycle, because that
  // comes from the port. The stall is then at worst one cycle longer than needed, never shorter.
  assign stall = d_valid && d_has_records && busy;
  assign take = d_valid && d_has_records && !stall;
  assign send = credit_available && (hold_any || take);

  assign d_first = d_record_mask & (~d_record_mask + 15'd1);
  assign hold_first = hold_mask & (~hold_mask + 15'd1);
  assign {d_count, d_start, d_state} = pick_record(d_first, d_record_source, d_record_repeat,
                                                   d_run_start, d_run_count, d_time[15:0]);
  assign {hold_count, hold_start, hold_state} = pick_record(hold_first, hold_source, hold_repeat,
                                                            hold_run_start, hold_run_count,
                                                            hold_time[15:0]);

  // keep the remaining records
  always_comb begin
    if (take && !hold_any)
      next_mask = send ? d_record_mask & ~d_first : d_record_mask;
    else if (take)
      next_mask = d_record_mask;
    else if (send)
      next_mask = hold_mask & ~hold_first;
    else
      next_mask = hold_mask;
  end

  assign next_credit = credit + {2'd0, credit_return} - {2'd0, send};
  assign next_single = (next_mask & (next_mask - 15'd1)) == 15'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_mask <= '0;
      hold_any <= 1'b0;
      busy <= 1'b0;
    end else begin
      hold_mask <= next_mask;
      hold_any <= |next_mask;
      busy <= (|next_mask) && !(next_single && next_credit != 3'd0);
    end
  end

  cep_clock_gate u_hold_gate (
    .clk          (clk),
    .enable       (take),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_key <= d_key;
    hold_time <= d_time;
    hold_source <= d_record_source;
    hold_repeat <= d_record_repeat;
    hold_run_start <= d_run_start;
    hold_run_count <= d_run_count;
  end

  // count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit <= 3'd4;
    end else begin
      credit_return <= rec_credit;
      credit <= next_credit;
    end
  end

  // drive the record port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_key <= '0;
      rec_time <= '0;
      rec_state <= '0;
      rec_start <= '0;
      rec_count <= '0;
    end else begin
      rec_valid <= send;
      if (send) begin
        rec_key <= hold_any ? hold_key : d_key;
        rec_time <= hold_any ? hold_time : d_time;
        rec_state <= hold_any ? hold_state : d_state;
        rec_start <= hold_any ? hold_start : d_start;
        rec_count <= hold_any ? hold_count : d_count;
      end
    end
  end

endmodule
