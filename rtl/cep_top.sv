// Pattern matcher top
module cep_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         evt_tvalid,
  output logic         evt_tready,
  input  logic [255:0] evt_tdata,
  output logic         match_tvalid,
  input  logic         match_tready,
  output logic [127:0] match_tdata,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic             core_reset_n;
  logic             predicate_reset_n;
  logic [3:0]       engine_reset_n;
  logic             ring_reset_n;

  logic             pv_valid;
  logic [31:0]      pv_key;
  logic [31:0]      pv_time;
  logic [15:0]      pv_vector;
  logic             pv_credit;
  logic             event_received;

  logic [3:0]       req_valid;
  logic [3:0][31:0] req_key;
  logic [3:0][31:0] req_time;
  logic [3:0][15:0] req_vector;
  logic [3:0][8:0]  req_slot;
  logic [3:0]       req_credit;

  logic [3:0]       rec_valid;
  logic [3:0][31:0] rec_key;
  logic [3:0][31:0] rec_time;
  logic [3:0][3:0]  rec_state;
  logic [3:0][15:0] rec_start;
  logic [3:0][7:0]  rec_count;
  logic [3:0]       rec_credit;
  logic             record_taken;

  logic             request;
  logic             request_write;
  logic [11:0]      request_address;
  logic [31:0]      request_data;
  logic             ack;
  logic [31:0]      answer_data;
  logic [1:0]       answer_status;

  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             top_cfg_valid;
  logic             top_cfg_rvalid;
  logic [31:0]      top_cfg_rdata;
  logic             top_cfg_rerror;
  logic             predicate_cfg_valid;
  logic             predicate_cfg_rvalid;
  logic [31:0]      predicate_cfg_rdata;
  logic             predicate_cfg_rerror;
  logic [3:0]       engine_cfg_valid;
  logic [3:0]       engine_cfg_rvalid;
  logic [3:0][31:0] engine_cfg_rdata;
  logic [3:0]       engine_cfg_rerror;

  // Chains 0 and 1 of the top are stitched after placement, the partitions carry their own.
  assign scan_out[1:0] = 2'b00;

  // synchronize the resets
  cep_top_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_reset_n      (core_reset_n),
    .predicate_reset_n (predicate_reset_n),
    .engine_reset_n    (engine_reset_n),
    .ring_reset_n      (ring_reset_n)
  );

  // evaluate the predicates
  cep_predicate u_predicate (
    .clk        (clk),
    .rst_n      (predicate_reset_n),
    .evt_rst_n  (rst_n),
    .evt_tvalid (evt_tvalid),
    .evt_tready (evt_tready),
    .evt_tdata  (evt_tdata),
    .pv_valid   (pv_valid),
    .pv_key     (pv_key),
    .pv_time    (pv_time),
    .pv_vector  (pv_vector),
    .pv_credit  (pv_credit),
    .cfg_valid  (predicate_cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (predicate_cfg_rvalid),
    .cfg_rdata  (predicate_cfg_rdata),
    .cfg_rerror (predicate_cfg_rerror),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  // hash and dispatch the events
  cep_top_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .pv_valid       (pv_valid),
    .pv_key         (pv_key),
    .pv_time        (pv_time),
    .pv_vector      (pv_vector),
    .pv_credit      (pv_credit),
    .event_received (event_received),
    .req_valid      (req_valid),
    .req_key        (req_key),
    .req_time       (req_time),
    .req_vector     (req_vector),
    .req_slot       (req_slot),
    .req_credit     (req_credit)
  );

  // match per key
  cep_engine u_engine_0 (
    .clk        (clk),
    .rst_n      (engine_reset_n[0]),
    .req_valid  (req_valid[0]),
    .req_key    (req_key[0]),
    .req_time   (req_time[0]),
    .req_vector (req_vector[0]),
    .req_slot   (req_slot[0]),
    .req_credit (req_credit[0]),
    .rec_valid  (rec_valid[0]),
    .rec_key    (rec_key[0]),
    .rec_time   (rec_time[0]),
    .rec_state  (rec_state[0]),
    .rec_start  (rec_start[0]),
    .rec_count  (rec_count[0]),
    .rec_credit (rec_credit[0]),
    .cfg_valid  (engine_cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (engine_cfg_rvalid[0]),
    .cfg_rdata  (engine_cfg_rdata[0]),
    .cfg_rerror (engine_cfg_rerror[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  cep_engine u_engine_1 (
    .clk        (clk),
    .rst_n      (engine_reset_n[1]),
    .req_valid  (req_valid[1]),
    .req_key    (req_key[1]),
    .req_time   (req_time[1]),
    .req_vector (req_vector[1]),
    .req_slot   (req_slot[1]),
    .req_credit (req_credit[1]),
    .rec_valid  (rec_valid[1]),
    .rec_key    (rec_key[1]),
    .rec_time   (rec_time[1]),
    .rec_state  (rec_state[1]),
    .rec_start  (rec_start[1]),
    .rec_count  (rec_count[1]),
    .rec_credit (rec_credit[1]),
    .cfg_valid  (engine_cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (engine_cfg_rvalid[1]),
    .cfg_rdata  (engine_cfg_rdata[1]),
    .cfg_rerror (engine_cfg_rerror[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  cep_engine u_engine_2 (
    .clk        (clk),
    .rst_n      (engine_reset_n[2]),
    .req_valid  (req_valid[2]),
    .req_key    (req_key[2]),
    .req_time   (req_time[2]),
    .req_vector (req_vector[2]),
    .req_slot   (req_slot[2]),
    .req_credit (req_credit[2]),
    .rec_valid  (rec_valid[2]),
    .rec_key    (rec_key[2]),
    .rec_time   (rec_time[2]),
    .rec_state  (rec_state[2]),
    .rec_start  (rec_start[2]),
    .rec_count  (rec_count[2]),
    .rec_credit (rec_credit[2]),
    .cfg_valid  (engine_cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (engine_cfg_rvalid[2]),
    .cfg_rdata  (engine_cfg_rdata[2]),
    .cfg_rerror (engine_cfg_rerror[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  cep_engine u_engine_3 (
    .clk        (clk),
    .rst_n      (engine_reset_n[3]),
    .req_valid  (req_valid[3]),
    .req_key    (req_key[3]),
    .req_time   (req_time[3]),
    .req_vector (req_vector[3]),
    .req_slot   (req_slot[3]),
    .req_credit (req_credit[3]),
    .rec_valid  (rec_valid[3]),
    .rec_key    (rec_key[3]),
    .rec_time   (rec_time[3]),
    .rec_state  (rec_state[3]),
    .rec_start  (rec_start[3]),
    .rec_count  (rec_count[3]),
    .rec_credit (rec_credit[3]),
    .cfg_valid  (engine_cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (engine_cfg_rvalid[3]),
    .cfg_rdata  (engine_cfg_rdata[3]),
    .cfg_rerror (engine_cfg_rerror[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  // merge the records onto the match port
  cep_top_record_merge u_record_merge (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .rst_n_pin    (rst_n),
    .rec_valid    (rec_valid),
    .rec_key      (rec_key),
    .rec_time     (rec_time),
    .rec_state    (rec_state),
    .rec_start    (rec_start),
    .rec_count    (rec_count),
    .rec_credit   (rec_credit),
    .match_tvalid (match_tvalid),
    .match_tready (match_tready),
    .match_tdata  (match_tdata),
    .record_taken (record_taken)
  );

  // count events and records
  cep_top_registers u_registers (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .cfg_valid      (top_cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_rvalid     (top_cfg_rvalid),
    .cfg_rdata      (top_cfg_rdata),
    .cfg_rerror     (top_cfg_rerror),
    .event_received (event_received),
    .record_taken   (record_taken)
  );

  // carry ring accesses into the core
  cep_ring_stop u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_reset_n    (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack             (ack),
    .answer_data     (answer_data),
    .answer_status   (answer_status)
  );

  cep_config_master u_config_master (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .ack                  (ack),
    .answer_data          (answer_data),
    .answer_status        (answer_status),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .top_cfg_valid        (top_cfg_valid),
    .top_cfg_rvalid       (top_cfg_rvalid),
    .top_cfg_rdata        (top_cfg_rdata),
    .top_cfg_rerror       (top_cfg_rerror),
    .predicate_cfg_valid  (predicate_cfg_valid),
    .predicate_cfg_rvalid (predicate_cfg_rvalid),
    .predicate_cfg_rdata  (predicate_cfg_rdata),
    .predicate_cfg_rerror (predicate_cfg_rerror),
    .engine_cfg_valid     (engine_cfg_valid),
    .engine_cfg_rvalid    (engine_cfg_rvalid),
    .engine_cfg_rdata     (engine_cfg_rdata),
    .engine_cfg_rerror    (engine_cfg_rerror)
  );

endmodule
