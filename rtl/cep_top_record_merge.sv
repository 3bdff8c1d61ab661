// Record merge tree
module cep_top_record_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_n_pin,
  input  logic [3:0]       rec_valid,
  input  logic [3:0][31:0] rec_key,
  input  logic [3:0][31:0] rec_time,
  input  logic [3:0][3:0]  rec_state,
  input  logic [3:0][15:0] rec_start,
  input  logic [3:0][7:0]  rec_count,
  output logic [3:0]       rec_credit,
  output logic             match_tvalid,
  input  logic             match_tready,
  output logic [127:0]     match_tdata,
  output logic             record_taken
);

  logic [3:0]       head_valid;
  logic [3:0][91:0] head_record;
  logic [3:0]       head_ready;
  logic [1:0]       pair_valid;
  logic [1:0][92:0] pair_record;
  logic [1:0]       pair_ready;

  // queue each engine's records
  for (genvar e = 0; e < 4; e++) begin : g_queue
    cep_top_record_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .rec_valid   (rec_valid[e]),
      .rec_key     (rec_key[e]),
      .rec_time    (rec_time[e]),
      .rec_state   (rec_state[e]),
      .rec_start   (rec_start[e]),
      .rec_count   (rec_count[e]),
      .rec_credit  (rec_credit[e]),
      .head_valid  (head_valid[e]),
      .head_record (head_record[e]),
      .head_ready  (head_ready[e])
    );
  end

  // merge engines 0 with 1 and 2 with 3
  for (genvar p = 0; p < 2; p++) begin : g_pair
    cep_top_record_arbiter #(
      .WIDTH (92)
    ) u_arbiter (
      .clk          (clk),
      .rst_n        (rst_n),
      .first_valid  (head_valid[2 * p]),
      .first_data   (head_record[2 * p]),
      .first_ready  (head_ready[2 * p]),
      .second_valid (head_valid[2 * p + 1]),
      .second_data  (head_record[2 * p + 1]),
      .second_ready (head_ready[2 * p + 1]),
      .out_valid    (pair_valid[p]),
      .out_data     (pair_record[p]),
      .out_ready    (pair_ready[p])
    );
  end

  // merge the pairs onto the match port
  cep_top_match_output u_match_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_pin    (rst_n_pin),
    .first_valid  (pair_valid[0]),
    .first_data   (pair_record[0]),
    .first_ready  (pair_ready[0]),
    .second_valid (pair_valid[1]),
    .second_data  (pair_record[1]),
    .second_ready (pair_ready[1]),
    .match_tvalid (match_tvalid),
    .match_tready (match_tready),
    .match_tdata  (match_tdata),
    .record_taken (record_taken)
  );

endmodule
