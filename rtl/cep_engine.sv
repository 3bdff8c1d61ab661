// Engine partition
module cep_engine #(
  parameter int RUN_SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rerror,

  input  logic        req_valid,
  input  logic [31:0] req_key,
  input  logic [31:0] req_time,
  input  logic [15:0] req_vector,
  input  logic [8:0]  req_slot,
  output logic        req_credit,

  output logic        rec_valid,
  output logic [31:0] rec_key,
  output logic [31:0] rec_time,
  output logic [3:0]  rec_state,
  output logic [15:0] rec_start,
  output logic [7:0]  rec_count,
  input  logic        rec_credit,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  localparam int PAIRS = RUN_SLOTS * (RUN_SLOTS - 1) / 2;

  // tables
  logic [15:0][15:0]             predicate_states;
  logic [15:0][15:0]             transition;
  logic [15:1]                   accept;
  logic [14:0]                   window;

  // pipeline control
  logic                          stall;
  logic                          advance;
  logic                          issue;
  logic                          store;

  // input queue head
  logic                          head_valid;
  logic [31:0]                   head_key;
  logic [31:0]                   head_time;
  logic [15:0]                   head_vector;
  logic [8:0]                    head_slot;

  // bank access
  logic                          read_valid;
  logic [8:0]                    read_slot;
  logic                          a_valid;
  logic [8:0]                    a_slot;
  logic [16:0]                   a_half;
  logic [1:0]                    a_class;
  logic [1:0]                    bank_enable;
  logic [1:0]                    bank_write;
  logic [1:0][7:0]               bank_address;
  logic [255:0]                  write_data;
  logic [1:0][255:0]             bank_read_data;

  // write buffer
  logic [3:0]                    buffer_occupied;
  logic                          buffer_hit;
  logic [16:0]                   buffer_half;
  logic [255:0]                  buffer_stack;

  // read data stage
  logic                          a2_valid;
  logic [31:0]                   a2_key;
  logic [31:0]                   a2_time;
  logic [15:0]                   a2_vector;
  logic [8:0]                    a2_slot;
  logic [1:0]                    a2_class;

  // advance stage
  logic                          s_valid;
  logic [31:0]                   s_key;
  logic [31:0]                   s_time;
  logic [8:0]                    s_slot;
  logic [7:0][27:0]              s_runs;
  logic                          s_current;
  logic                          s_previous;
  logic                          s_key_match;
  logic                          s_bypass;
  logic                          s_bypass_current;
  logic                          s_bypass_previous;
  logic                          s_bypass_key_match;
  logic [15:1]                   s_enabled;
  logic [15:1]                   s_start_enabled;
  logic [15:0]                   s_transition_any;
  logic [15:0]                   s_window_low;
  logic                          s_window_wrap;

  // merge stage
  logic                          c_valid;
  logic [31:0]                   c_key;
  logic [31:0]                   c_time;
  logic [8:0]                    c_slot;
  logic [RUN_SLOTS-1:0][15:1]    c_candidate;
  logic [RUN_SLOTS-1:0][15:1]    c_arrival;
  logic [RUN_SLOTS-1:0][3:0]     c_state;
  logic [RUN_SLOTS-1:0][15:0]    c_start;
  logic [RUN_SLOTS-1:0][7:0]     c_count;
  logic [PAIRS-1:0]              c_older;
  logic [15:1]                   c_survives;
  logic [15:1]                   c_new_winner;
  logic [15:1]                   c_record_valid;
  logic                          c_evict;

  // result stage
  logic                          d_valid;
  logic [31:0]                   d_key;
  logic [31:0]                   d_time;
  logic [8:0]                    d_slot;
  logic [7:0][27:0]              d_runs;
  logic                          d_has_records;
  logic [15:1]                   d_record_mask;
  logic [15:1][3:0]              d_record_source;
  logic [15:1]                   d_record_repeat;
  logic [RUN_SLOTS-1:0][15:0]    d_run_start;
  logic [RUN_SLOTS-1:0][7:0]     d_run_count;
  logic [3:0]                    d_dropped;
  logic                          d_evict;

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // advance unless records back up
  assign advance = !stall;
  assign store = d_valid && advance;

  cep_engine_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .cfg_rerror       (cfg_rerror),
    .predicate_states (predicate_states),
    .transition       (transition),
    .accept           (accept),
    .window           (window),
    .count_event      (store),
    .record_mask      (d_record_mask),
    .evict            (d_evict),
    .dropped          (d_dropped)
  );

  cep_engine_input_fifo u_input_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_key     (req_key),
    .req_time    (req_time),
    .req_vector  (req_vector),
    .req_slot    (req_slot),
    .req_credit  (req_credit),
    .head_valid  (head_valid),
    .head_key    (head_key),
    .head_time   (head_time),
    .head_vector (head_vector),
    .head_slot   (head_slot),
    .pop         (issue)
  );

  cep_engine_epoch u_epoch (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .a_valid    (a_valid),
    .a_half     (a_half),
    .a_slot     (a_slot),
    .a_class    (a_class),
    .store      (store),
    .store_slot (d_slot),
    .store_half (d_time[31:15])
  );

  cep_engine_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .head_valid      (head_valid),
    .head_key        (head_key),
    .head_time       (head_time),
    .head_vector     (head_vector),
    .head_slot       (head_slot),
    .issue           (issue),
    .buffer_occupied (buffer_occupied),
    .s_valid         (s_valid),
    .c_valid         (c_valid),
    .d_valid         (d_valid),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .a_valid         (a_valid),
    .a_slot          (a_slot),
    .a_half          (a_half),
    .a_class         (a_class),
    .a2_valid        (a2_valid),
    .a2_key          (a2_key),
    .a2_time         (a2_time),
    .a2_vector       (a2_vector),
    .a2_slot         (a2_slot),
    .a2_class        (a2_class)
  );

  cep_engine_write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .store           (store),
    .store_slot      (d_slot),
    .store_half      (d_time[31:15]),
    .store_stack     ({d_runs, d_key}),
    .lookup_slot     (a2_slot),
    .lookup_hit      (buffer_hit),
    .lookup_half     (buffer_half),
    .lookup_stack    (buffer_stack),
    .occupied        (buffer_occupied),
    .a_valid         (a_valid),
    .a_bank          (a_slot[8]),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .write_data      (write_data)
  );

  // stack banks
  cep_sram u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .read_data  (bank_read_data[0])
  );

  cep_sram u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .read_data  (bank_read_data[1])
  );

  cep_engine_fetch u_fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .predicate_states   (predicate_states),
    .transition         (transition),
    .window             (window),
    .a2_valid           (a2_valid),
    .a2_key             (a2_key),
    .a2_time            (a2_time),
    .a2_vector          (a2_vector),
    .a2_slot            (a2_slot),
    .a2_class           (a2_class),
    .bank_read_data     (bank_read_data),
    .buffer_hit         (buffer_hit),
    .buffer_half        (buffer_half),
    .buffer_stack       (buffer_stack),
    .c_valid            (c_valid),
    .c_key              (c_key),
    .c_half             (c_time[31:15]),
    .c_slot             (c_slot),
    .d_valid            (d_valid),
    .d_half             (d_time[31:15]),
    .d_slot             (d_slot),
    .d_stack            ({d_runs, d_key}),
    .s_valid            (s_valid),
    .s_key              (s_key),
    .s_time             (s_time),
    .s_slot             (s_slot),
    .s_runs             (s_runs),
    .s_current          (s_current),
    .s_previous         (s_previous),
    .s_key_match        (s_key_match),
    .s_bypass           (s_bypass),
    .s_bypass_current   (s_bypass_current),
    .s_bypass_previous  (s_bypass_previous),
    .s_bypass_key_match (s_bypass_key_match),
    .s_enabled          (s_enabled),
    .s_start_enabled    (s_start_enabled),
    .s_transition_any   (s_transition_any),
    .s_window_low       (s_window_low),
    .s_window_wrap      (s_window_wrap)
  );

  cep_engine_advance #(
    .RUN_SLOTS (RUN_SLOTS)
  ) u_advance (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .advance            (advance),
    .transition         (transition),
    .accept             (accept),
    .s_valid            (s_valid),
    .s_key              (s_key),
    .s_time             (s_time),
    .s_slot             (s_slot),
    .s_runs             (s_runs),
    .s_current          (s_current),
    .s_previous         (s_previous),
    .s_key_match        (s_key_match),
    .s_bypass           (s_bypass),
    .s_bypass_current   (s_bypass_current),
    .s_bypass_previous  (s_bypass_previous),
    .s_bypass_key_match (s_bypass_key_match),
    .s_enabled          (s_enabled),
    .s_start_enabled    (s_start_enabled),
    .s_transition_any   (s_transition_any),
    .s_window_low       (s_window_low),
    .s_window_wrap      (s_window_wrap),
    .d_runs             (d_runs),
    .c_valid            (c_valid),
    .c_key              (c_key),
    .c_time             (c_time),
    .c_slot             (c_slot),
    .c_candidate        (c_candidate),
    .c_arrival          (c_arrival),
    .c_state            (c_state),
    .c_start            (c_start),
    .c_count            (c_count),
    .c_older            (c_older),
    .c_survives         (c_survives),
    .c_new_winner       (c_new_winner),
    .c_record_valid     (c_record_valid),
    .c_evict            (c_evict)
  );

  cep_engine_merge #(
    .RUN_SLOTS (RUN_SLOTS)
  ) u_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .c_valid         (c_valid),
    .c_key           (c_key),
    .c_time          (c_time),
    .c_slot          (c_slot),
    .c_candidate     (c_candidate),
    .c_arrival       (c_arrival),
    .c_state         (c_state),
    .c_start         (c_start),
    .c_count         (c_count),
    .c_older         (c_older),
    .c_survives      (c_survives),
    .c_new_winner    (c_new_winner),
    .c_record_valid  (c_record_valid),
    .c_evict         (c_evict),
    .d_valid         (d_valid),
    .d_key           (d_key),
    .d_time          (d_time),
    .d_slot          (d_slot),
    .d_runs          (d_runs),
    .d_has_records   (d_has_records),
    .d_record_mask   (d_record_mask),
    .d_record_source (d_record_source),
    .d_record_repeat (d_record_repeat),
    .d_run_start     (d_run_start),
    .d_run_count     (d_run_count),
    .d_dropped       (d_dropped),
    .d_evict         (d_evict)
  );

  cep_engine_record_sender #(
    .RUN_SLOTS (RUN_SLOTS)
  ) u_record_sender (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .d_valid         (d_valid),
    .d_key           (d_key),
    .d_time          (d_time),
    .d_has_records   (d_has_records),
    .d_record_mask   (d_record_mask),
    .d_record_source (d_record_source),
    .d_record_repeat (d_record_repeat),
    .d_run_start     (d_run_start),
    .d_run_count     (d_run_count),
    .stall           (stall),
    .rec_valid       (rec_valid),
    .rec_key         (rec_key),
    .rec_time        (rec_time),
    .rec_state       (rec_state),
    .rec_start       (rec_start),
    .rec_count       (rec_count),
    .rec_credit      (rec_credit)
  );

endmodule
