// Predicate partition
module cep_predicate (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         evt_rst_n,
  input  logic         evt_tvalid,
  output logic         evt_tready,
  input  logic [255:0] evt_tdata,
  output logic         pv_valid,
  output logic [31:0]  pv_key,
  output logic [31:0]  pv_time,
  output logic [15:0]  pv_vector,
  input  logic         pv_credit,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_rerror,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic                   event_valid;
  logic [255:0]           event_data;
  logic                   stage_valid;
  logic [31:0]            stage_key;
  logic [31:0]            stage_time;
  logic [15:0]            results;
  logic [15:0]            write_enable;
  logic [2:0]             write_offset;
  logic [31:0]            write_data;
  logic [15:0][4:0][31:0] unit_registers;

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // take events against credits
  cep_predicate_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_n),
    .evt_rst_n   (evt_rst_n),
    .evt_tvalid  (evt_tvalid),
    .evt_tready  (evt_tready),
    .evt_tdata   (evt_tdata),
    .pv_credit   (pv_credit),
    .event_valid (event_valid),
    .event_data  (event_data)
  );

  // evaluate the predicates
  for (genvar u = 0; u < 16; u++) begin : g_unit
    cep_predicate_unit u_unit (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .write_enable (write_enable[u]),
      .write_offset (write_offset),
      .write_data   (write_data),
      .event_data   (event_data),
      .result       (results[u]),
      .registers    (unit_registers[u])
    );
  end

  // carry key and time beside the units
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= event_valid;
  end

  always_ff @(posedge clk) begin
    stage_key <= event_data[31:0];
    stage_time <= event_data[63:32];
  end

  // register the vector
  always_ff @(posedge clk) begin
    if (!rst_n)
      pv_valid <= 1'b0;
    else
      pv_valid <= stage_valid;
  end

  always_ff @(posedge clk) begin
    pv_key <= stage_key;
    pv_time <= stage_time;
    pv_vector <= results;
  end

  // access the unit registers
  cep_predicate_config u_config (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .cfg_rerror     (cfg_rerror),
    .write_enable   (write_enable),
    .write_offset   (write_offset),
    .write_data     (write_data),
    .unit_registers (unit_registers)
  );

endmodule
