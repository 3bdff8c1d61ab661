// Run merge stage
module cep_engine_merge #(
  parameter int RUN_SLOTS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 advance,


  input  logic                                 c_valid,
  input  logic [31:0]                          c_key,
  input  logic [31:0]                          c_time,
  input  logic [8:0]                           c_slot,
  input  logic [RUN_SLOTS-1:0][15:1]           c_candidate,
  input  logic [RUN_SLOTS-1:0][15:1]           c_arrival,
  input  logic [RUN_SLOTS-1:0][3:0]            c_state,
  input  logic [RUN_SLOTS-1:0][15:0]           c_start,
  input  logic [RUN_SLOTS-1:0][7:0]            c_count,
  input  logic [RUN_SLOTS*(RUN_SLOTS-1)/2-1:0] c_older,
  input  logic [15:1]                          c_survives,
  input  logic [15:1]                          c_new_winner,
  input  logic [15:1]                          c_record_valid,
  input  logic                                 c_evict,

  output logic                                 d_valid,
  output logic [31:0]                          d_key,
  output logic [31:0]                          d_time,
  output logic [8:0]                           d_slot,
  output logic [7:0][27:0]                     d_runs,
  output logic                                 d_has_records,
  output logic [15:1]                          d_record_mask,
  output logic [15:1][3:0]                     d_record_source,
  output logic [15:1]                          d_record_repeat,
  output logic [RUN_SLOTS-1:0][15:0]           d_run_start,
  output logic [RUN_SLOTS-1:0][7:0]            d_run_count,
  output logic [3:0]                           d_dropped,
  output logic                                 d_evict
);

  localparam logic [3:0] SLOT_LIMIT = RUN_SLOTS[3:0];

  logic [RUN_SLOTS-1:0][15:0]  state_hot;
  logic [RUN_SLOTS-1:0][15:1]  winner;
  logic [RUN_SLOTS-1:0][15:1]  arrival_winner;
  logic [15:1]                 repeat_winner;
  logic [15:1][3:0]            record_source;
  logic [15:1]                 record_repeat;
  logic [15:1][3:0]            rank;
  logic [7:0][27:0]            new_runs;
  logic [3:0]                  survivor_count;
  logic [3:0]                  dropped;
  logic [15:0]                 event_low_time;
  logic [RUN_SLOTS-1:0][RUN_SLOTS-1:0] older;
  logic                        d_clock;

  assign event_low_time = c_time[15:0];

  // expand the pairwise age order
  always_comb begin
    older = '0;
    for (int i = 0; i < RUN_SLOTS; i++) begin
      for (int k = i + 1; k < RUN_SLOTS; k++) begin
        older[i][k] = c_older[i * (2 * RUN_SLOTS - i - 1) / 2 + k - i - 1];
        older[k][i] = !c_older[i * (2 * RUN_SLOTS - i - 1) / 2 + k - i - 1];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RUN_SLOTS; r++)
      state_hot[r] = 16'd1 << c_state[r];
  end

  // select the oldest runs
  // Arrivals and the kept run compete for the survivor, arrivals alone for the record.
  always_comb begin
    for (int j = 1; j < 16; j++) begin
      for (int r = 0; r < RUN_SLOTS; r++) begin
        winner[r][j] = c_candidate[r][j];
        arrival_winner[r][j] = c_arrival[r][j];
        for (int q = 0; q < RUN_SLOTS; q++) begin
          if (q != r) begin
            winner[r][j] = winner[r][j] & (!c_candidate[q][j] | older[r][q]);
            arrival_winner[r][j] = arrival_winner[r][j] & (!c_arrival[q][j] | older[r][q]);
          end
        end
      end

      // mark winners in their own state
      repeat_winner[j] = 1'b0;
      record_repeat[j] = 1'b0;
      record_source[j] = 4'b1000;
      for (int r = 0; r < RUN_SLOTS; r++) begin
        repeat_winner[j] = repeat_winner[j] | (winner[r][j] && state_hot[r][j]);
        record_repeat[j] = record_repeat[j] | (arrival_winner[r][j] && state_hot[r][j]);
        if (arrival_winner[r][j])
          record_source[j] = r[3:0];
      end
    end
  end

  // rank survivors from the top
  // Each rank is its own small adder tree, which is shallower than a running sum.
  function automatic logic [3:0] count_four(input logic [3:0] bits);
    count_four = {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]};
  endfunction

  always_comb begin
    for (int j = 1; j < 16; j++) begin
      logic [15:0] above;
      above = {c_survives, 1'b0} & ~((16'd2 << j) - 16'd1);
      rank[j] = (count_four(above[15:12]) + count_four(above[11:8]))
              + (count_four(above[7:4]) + count_four(above[3:0]));
    end
    survivor_count = (count_four(c_survives[15:12]) + count_four(c_survives[11:8]))
                   + (count_four(c_survives[7:4]) + count_four({c_survives[3:1], 1'b0}));
  end

  // compact the survivors
  always_comb begin
    new_runs = '0;
    for (int k = 0; k < RUN_SLOTS; k++) begin
      logic [15:1]          chosen;
      logic [3:0]           slot_state;
      logic [RUN_SLOTS-1:0] pick;
      logic                 pick_new;
      logic                 pick_repeat;
      logic [15:0]          slot_start;
      logic [7:0]           slot_count;

      for (int j = 1; j < 16; j++)
        chosen[j] = c_survives[j] && rank[j] == k[3:0];

      slot_state = '0;
      pick = '0;
      pick_new = 1'b0;
      pick_repeat = 1'b0;
      for (int j = 1; j < 16; j++) begin
        slot_state = slot_state | (chosen[j] ? j[3:0] : 4'd0);
        for (int r = 0; r < RUN_SLOTS; r++)
          pick[r] = pick[r] | (chosen[j] && winner[r][j]);
        pick_new = pick_new | (chosen[j] && c_new_winner[j]);
        pick_repeat = pick_repeat | (chosen[j] && repeat_winner[j]);
      end

      slot_start = pick_new ? event_low_time : 16'd0;
      slot_count = '0;
      for (int r = 0; r < RUN_SLOTS; r++) begin
        slot_start = slot_start | (pick[r] ? c_start[r] : 16'd0);
        slot_count = slot_count | ((pick[r] && pick_repeat) ? c_count[r] : 8'd0);
      end

      new_runs[k] = {slot_count, slot_start, slot_state};
    end
  end

  // count dropped runs
  assign dropped = survivor_count > SLOT_LIMIT ? survivor_count - SLOT_LIMIT : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else if (advance)
      d_valid <= c_valid;
  end

  cep_clock_gate u_d_gate (
    .clk          (clk),
    .enable       (advance),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (d_clock)
  );

  always_ff @(posedge d_clock) begin
    d_key <= c_key;
    d_time <= c_time;
    d_slot <= c_slot;
    d_runs <= new_runs;
    d_has_records <= |c_record_valid;
    d_record_mask <= c_record_valid;
    d_record_source <= record_source;
    d_record_repeat <= record_repeat;
    d_run_start <= c_start;
    d_run_count <= c_count;
    d_dropped <= dropped;
    d_evict <= c_evict;
  end

endmodule
