// Four-state reset bench
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_PERIOD = 0.588;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_RING_CYCLES = 40;
  localparam int CONTROLS = 31;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic evt_tvalid = 1'b0;
  wire evt_tready;
  logic [255:0] evt_tdata = '0;
  wire match_tvalid;
  logic match_tready = 1'b1;
  wire [127:0] match_tdata;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  cep_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .evt_tvalid(evt_tvalid),
    .evt_tready(evt_tready),
    .evt_tdata(evt_tdata),
    .match_tvalid(match_tvalid),
    .match_tready(match_tready),
    .match_tdata(match_tdata),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_PERIOD) clk = ~clk;
  always #(RING_HALF_PERIOD) ring_clk = ~ring_clk;

  // control outputs of the top and handshakes at the partition ports
  wire [CONTROLS-1:0] controls = {
    evt_tready,
    match_tvalid,
    ring_out_valid,
    dut.u_predicate.pv_valid,
    dut.u_predicate.pv_credit,
    dut.u_predicate.cfg_valid,
    dut.u_predicate.cfg_rvalid,
    dut.u_engine_0.req_valid,
    dut.u_engine_0.req_credit,
    dut.u_engine_0.rec_valid,
    dut.u_engine_0.rec_credit,
    dut.u_engine_0.cfg_valid,
    dut.u_engine_0.cfg_rvalid,
    dut.u_engine_1.req_valid,
    dut.u_engine_1.req_credit,
    dut.u_engine_1.rec_valid,
    dut.u_engine_1.rec_credit,
    dut.u_engine_1.cfg_valid,
    dut.u_engine_1.cfg_rvalid,
    dut.u_engine_2.req_valid,
    dut.u_engine_2.req_credit,
    dut.u_engine_2.rec_valid,
    dut.u_engine_2.rec_credit,
    dut.u_engine_2.cfg_valid,
    dut.u_engine_2.cfg_rvalid,
    dut.u_engine_3.req_valid,
    dut.u_engine_3.req_credit,
    dut.u_engine_3.rec_valid,
    dut.u_engine_3.rec_credit,
    dut.u_engine_3.cfg_valid,
    dut.u_engine_3.cfg_rvalid
  };

  string names [CONTROLS] = '{
    "evt_tready",
    "match_tvalid",
    "ring_out_valid",
    "u_predicate.pv_valid",
    "u_predicate.pv_credit",
    "u_predicate.cfg_valid",
    "u_predicate.cfg_rvalid",
    "u_engine_0.req_valid",
    "u_engine_0.req_credit",
    "u_engine_0.rec_valid",
    "u_engine_0.rec_credit",
    "u_engine_0.cfg_valid",
    "u_engine_0.cfg_rvalid",
    "u_engine_1.req_valid",
    "u_engine_1.req_credit",
    "u_engine_1.rec_valid",
    "u_engine_1.rec_credit",
    "u_engine_1.cfg_valid",
    "u_engine_1.cfg_rvalid",
    "u_engine_2.req_valid",
    "u_engine_2.req_credit",
    "u_engine_2.rec_valid",
    "u_engine_2.rec_credit",
    "u_engine_2.cfg_valid",
    "u_engine_2.cfg_rvalid",
    "u_engine_3.req_valid",
    "u_engine_3.req_credit",
    "u_engine_3.rec_valid",
    "u_engine_3.rec_credit",
    "u_engine_3.cfg_valid",
    "u_engine_3.cfg_rvalid"
  };

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];

  // sample the controls at each falling edge of either clock
  task automatic sample(string clock_name);
    logic bit_value;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      bit_value = controls[CONTROLS - 1 - i];
      if ($isunknown(bit_value)) begin
        if (unknown_samples[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("reset-x: %s is %b at %0.3f ns (%s)", names[i], bit_value, $realtime, clock_name);
        end
        unknown_samples[i]++;
      end
    end
  endtask

  always @(negedge clk)
    if (checking)
      sample("clk");

  always @(negedge ring_clk)
    if (checking)
      sample("ring_clk");

  // hold both resets from an unknown start
  initial begin
    int failed;
    for (int i = 0; i < CONTROLS; i++)
      unknown_samples[i] = 0;
    $display("reset-x: both resets low from time 0 for %0d ring_clk cycles", RESET_RING_CYCLES);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    // judge the controls from the last cycles of the reset on
    @(posedge clk);
    checking = 1'b1;
    $display("reset-x: checking %0d controls from %0.3f ns", CONTROLS, $realtime);
    repeat (4) @(posedge clk);

    // release the core reset after a clk edge
    #0.1;
    rst_n = 1'b1;
    $display("reset-x: rst_n released at %0.3f ns", $realtime);

    // release the ring reset after a ring_clk edge
    @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    $display("reset-x: ring_rst_n released at %0.3f ns", $realtime);

    repeat (CHECK_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b0;

    // report each control
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] != 0) begin
        failed++;
        $display("reset-x: FAIL %s unknown in %0d of %0d samples, first at %0.3f ns",
                 names[i], unknown_samples[i], samples, first_unknown[i]);
      end
    end
    $display("reset-x: %0d samples of %0d controls up to %0.3f ns", samples, CONTROLS, $realtime);
    if (failed != 0) begin
      $error("reset-x: %0d controls were unknown after reset", failed);
      $display("RESET-X FAIL");
    end else begin
      $display("reset-x: every control was 0 or 1 in every sample");
      $display("RESET-X PASS");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #5000;
    $error("reset-x: watchdog expired");
    $display("RESET-X FAIL");
    $finish;
  end

endmodule
