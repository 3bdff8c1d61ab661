// Top-level bench of the pattern matcher
module cep_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OPERATIONS = 65536;
  localparam int EVENTS = 8192;
  localparam int WATCHDOG_CYCLES = 150000;
  localparam int ACCEPT_TIMEOUT = 20000;
  localparam int DRAIN_TIMEOUT = 40000;
  localparam int RING_TIMEOUT = 80;
  localparam real RING_HALF_PERIOD = 5.0;

  // An answer must come within 12 ring cycles and 12 core cycles of the request. Counted in ring edges
  // from the edge that takes the request, that is at most 14, or twice that after a ring reset.
  localparam int RING_ANSWER_LIMIT = 14;
  localparam int RING_ANSWER_LIMIT_AFTER_RESET = 28;
  localparam int RECORD_LATENCY = 15;

  // One engine alone sustains this many events per 1000 cycles while its events alternate between its
  // banks in equal runs of up to seven.
  localparam int ENGINE_EVENTS_PER_KCYCLE = 875;

  // A record counts as waiting in the block once its event was taken FAIRNESS_WAIT cycles ago. The
  // specification then lets at most FAIRNESS_LIMIT records of other engines leave before it.
  localparam int FAIRNESS_WAIT = 40;
  localparam int FAIRNESS_LIMIT = 6;

  // operation codes, as model/make_cases.py writes them
  localparam logic [7:0] OP_EVENT = 8'h01;
  localparam logic [7:0] OP_ATTRIBUTES = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_WINDOW = 8'h06;
  localparam logic [7:0] OP_LATENCY = 8'h07;
  localparam logic [7:0] OP_RESET_ON = 8'h08;
  localparam logic [7:0] OP_RESET_OFF = 8'h09;
  localparam logic [7:0] OP_FAIRNESS = 8'h0A;
  localparam logic [7:0] OP_CONSECUTIVE = 8'h0B;
  localparam logic [7:0] OP_RING = 8'h11;
  localparam logic [7:0] OP_SECOND_WORD = 8'h12;
  localparam logic [7:0] OP_RING_RESET = 8'h13;
  localparam logic [7:0] OP_RING_IDLE = 8'h14;
  localparam logic [7:0] OP_SAMPLE = 8'h15;
  localparam logic [7:0] OP_SYNC = 8'h20;
  localparam logic [7:0] OP_END = 8'h21;
  localparam logic [7:0] OP_RECORD = 8'h30;

  typedef struct packed {
    logic [7:0] segment;
    logic [15:0] index;
    logic [127:0] record;
  } expectation_t;

  typedef struct packed {
    longint edge_number;
    logic [47:0] word;
  } answer_t;

  // ports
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

  // run settings
  real period_ns;
  string test_name;
  int seed;

  // case file
  logic [159:0] operations [0:OPERATIONS-1];
  expectation_t expected [4][$];
  int expected_total = 0;

  // progress and results
  int errors = 0;
  longint edges = 0;
  longint ring_edges = 0;
  bit started = 1'b0;
  int segment = 0;
  int seen_in_segment = 0;
  int records_taken = 0;
  int events_accepted = 0;
  int ring_accesses = 0;
  longint accept_edge [0:EVENTS-1];

  // event side
  int event_index = 0;
  logic [127:0] pending_attributes = '0;
  logic [255:0] reset_beat;
  int reset_index;
  longint reset_start_edge;
  int ready_mode = 0;
  int stretch_left = 0;
  bit window_open = 1'b0;
  longint window_first = -1;
  longint window_last = -1;
  int window_events = 0;
  bit measure_latency = 1'b0;
  int latency_max = -1;
  bit check_fairness = 1'b0;
  int passed_by [4] = '{0, 0, 0, 0};
  int passed_max = 0;
  bit check_consecutive = 1'b0;
  int burst_engine = -1;
  int burst_index = -1;
  int burst_records = 0;
  longint burst_first = 0;
  longint burst_last = 0;
  bit burst_broken = 1'b0;

  // ring side
  answer_t answers [$];
  logic [47:0] second_word;
  int second_delay = 0;
  bit second_pending = 1'b0;
  bit after_ring_reset = 1'b0;
  logic [47:0] last_answer_data;
  bit answer_baseline = 1'b0;
  logic [31:0] sample_count;
  longint sample_edge;
  longint engine_rate_min = -1;

  // meeting points of the two sides
  int event_sync = 0;
  int ring_sync = 0;
  bit event_done = 1'b0;
  bit ring_done = 1'b0;

  // match output checks
  bit hold_pending = 1'b0;
  logic [127:0] held_data;

  task automatic fail(input string message);
    errors++;
    $display("ERROR [%0.3f ns, clk edge %0d, ring edge %0d] %s", $realtime, edges, ring_edges, message);
  endtask

  function automatic string describe(input logic [127:0] record);
    return $sformatf("key %08h time %0d start %0d count %0d state %0d engine %0d upper %0h",
                     record[31:0], record[63:32], record[79:64], record[87:80], record[91:88],
                     record[93:92], record[127:94]);
  endfunction

  function automatic string describe_answer(input logic [47:0] word);
    return $sformatf("data %08h address %03h status %0d overrun %0d write %0d",
                     word[31:0], word[43:32], word[45:44], word[46], word[47]);
  endfunction

  // clocks and edge counts

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    #0.05;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    edges++;

  always @(posedge ring_clk)
    ring_edges++;

  // match_tready pattern, set just after each rising edge
  always @(posedge clk) begin
    #0.1;
    case (ready_mode)
      1: match_tready = 1'($urandom_range(0, 1));
      2: begin
        if (stretch_left > 0) begin
          match_tready = 1'b0;
          stretch_left--;
        end else if ($urandom_range(0, 39) == 0) begin
          match_tready = 1'b0;
          stretch_left = $urandom_range(20, 150);
        end else begin
          match_tready = ($urandom_range(0, 3) != 0);
        end
      end
      3: begin
        match_tready = (stretch_left == 0);
        if (stretch_left > 0)
          stretch_left--;
      end
      default: match_tready = 1'b1;
    endcase
  end

  // Outputs are sampled at the falling edge, where they hold the values that the next rising edge takes.

  always @(negedge clk) begin
    if (started) begin
      if ($isunknown(evt_tready) || $isunknown(match_tvalid))
        fail("evt_tready or match_tvalid unknown");
      if (!rst_n) begin
        if (evt_tready)
          fail("evt_tready high during the core reset");
        if (match_tvalid)
          fail("match_tvalid high during the core reset");
        hold_pending = 1'b0;
      end else begin
        if (hold_pending && !match_tvalid)
          fail("match_tvalid fell before its record was taken");
        else if (hold_pending && match_tdata !== held_data)
          fail($sformatf("match_tdata changed while not taken: %s became %s", describe(held_data), describe(match_tdata)));
        if (match_tvalid && match_tready)
          take_record(match_tdata, edges + 1);
        hold_pending = match_tvalid && !match_tready;
        held_data = match_tdata;
      end
    end
  end

  task automatic take_record(input logic [127:0] data, input longint edge_number);
    expectation_t head;
    int engine;
    longint latency;
    engine = int'(data[93:92]);
    records_taken++;
    if ($isunknown(data)) begin
      fail($sformatf("record with unknown bits: %h", data));
      return;
    end
    while (expected[engine].size() > 0 && int'(expected[engine][0].segment) < segment)
      void'(expected[engine].pop_front());
    if (expected[engine].size() == 0) begin
      fail($sformatf("unexpected record: %s", describe(data)));
      return;
    end
    head = expected[engine].pop_front();
    seen_in_segment++;
    if (check_fairness)
      note_turn(engine, edge_number);
    if (check_consecutive)
      note_burst(engine, int'(head.index), edge_number);
    if (data[93:0] !== head.record[93:0] || data[127:94] !== '0)
      fail($sformatf("record of event %0d on engine %0d: expected %s, seen %s", head.index, engine, describe(head.record), describe(data)));
    if (measure_latency) begin
      latency = edge_number - accept_edge[int'(head.index) % EVENTS];
      if (latency > longint'(latency_max))
        latency_max = int'(latency);
      if (latency != longint'(RECORD_LATENCY))
        fail($sformatf("record of event %0d left %0d cycles after its event, the specification states %0d", head.index, latency, RECORD_LATENCY));
    end
  endtask

  // Count, for every engine with a queued record, the records of other engines that leave before it.
  task automatic note_turn(input int engine, input longint edge_number);
    longint taken_edge;
    passed_by[engine] = 0;
    for (int e = 0; e < 4; e++) begin
      if (e == engine || expected[e].size() == 0 || int'(expected[e][0].segment) != segment)
        continue;
      taken_edge = accept_edge[int'(expected[e][0].index) % EVENTS];
      if (taken_edge < 0 || edge_number - taken_edge < longint'(FAIRNESS_WAIT)) begin
        passed_by[e] = 0;
        continue;
      end
      passed_by[e]++;
      if (passed_by[e] > passed_max)
        passed_max = passed_by[e];
      if (passed_by[e] == FAIRNESS_LIMIT + 1)
        fail($sformatf("record of event %0d on engine %0d waits behind %0d records of other engines, more than %0d", expected[e][0].index, e, passed_by[e], FAIRNESS_LIMIT));
    end
  endtask

  // time the records of one event
  task automatic note_burst(input int engine, input int index, input longint edge_number);
    if (engine == burst_engine && index == burst_index) begin
      if (edge_number != burst_last + 1 && !burst_broken) begin
        fail($sformatf("record %0d of event %0d left %0d cycles after the one before it, not in the next cycle", burst_records, index, edge_number - burst_last));
        burst_broken = 1'b1;
      end
      burst_records++;
      burst_last = edge_number;
    end else begin
      close_burst();
      burst_engine = engine;
      burst_index = index;
      burst_records = 1;
      burst_first = edge_number;
      burst_last = edge_number;
      burst_broken = 1'b0;
    end
  endtask

  task automatic close_burst();
    if (burst_index >= 0)
      $display("event %0d on engine %0d: %0d records over %0d cycles", burst_index, burst_engine, burst_records, burst_last - burst_first + 1);
    burst_index = -1;
    burst_engine = -1;
  endtask

  // ring answers

  always @(negedge ring_clk) begin
    if (started) begin
      if (!ring_rst_n) begin
        if (ring_out_valid)
          fail("ring_out_valid high during the ring reset");
        answer_baseline = 1'b0;
      end else if (ring_out_valid === 1'b1) begin
        answers.push_back('{edge_number: ring_edges + 1, word: ring_out_data});
        last_answer_data = ring_out_data;
        answer_baseline = 1'b1;
      end else begin
        if ($isunknown(ring_out_valid))
          fail("ring_out_valid unknown");
        if (answer_baseline && ring_out_data !== last_answer_data)
          fail($sformatf("ring_out_data changed between answers: %h became %h", last_answer_data, ring_out_data));
        last_answer_data = ring_out_data;
        answer_baseline = 1'b1;
      end
    end
  end

  // event side

  task automatic clk_step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic note_accept(input int index, input longint edge_number);
    if (index < EVENTS)
      accept_edge[index] = edge_number;
    events_accepted++;
    if (window_open) begin
      if (window_first < 0)
        window_first = edge_number;
      window_last = edge_number;
      window_events++;
    end
  endtask

  task automatic offer(input logic [255:0] beat, input int index, input longint earliest_edge);
    int waited = 0;
    evt_tdata = beat;
    evt_tvalid = 1'b1;
    forever begin
      @(negedge clk);
      if (evt_tready) begin
        if (edges + 1 < earliest_edge)
          fail($sformatf("event %0d accepted %0d cycles after rst_n rose, fewer than 4", index, edges + 5 - earliest_edge));
        note_accept(index, edges + 1);
        clk_step();
        break;
      end
      clk_step();
      waited++;
      if (waited == ACCEPT_TIMEOUT) begin
        fail($sformatf("event %0d not accepted after %0d cycles", index, waited));
        break;
      end
    end
    evt_tvalid = 1'b0;
  endtask

  task automatic drain(input int count);
    int waited = 0;
    while (seen_in_segment < count && waited < DRAIN_TIMEOUT) begin
      clk_step();
      waited++;
    end
    if (seen_in_segment < count) begin
      fail($sformatf("%0d of %0d records seen after %0d cycles", seen_in_segment, count, waited));
      for (int e = 0; e < 4; e++)
        if (expected[e].size() > 0)
          $display("  engine %0d waits for event %0d: %s", e, expected[e][0].index, describe(expected[e][0].record));
    end
    repeat (64) clk_step();
  endtask

  task automatic close_window(input string figure);
    longint cycles;
    longint value;
    window_open = 1'b0;
    cycles = window_last - window_first + 1;
    value = (window_events > 0) ? (1000 * longint'(window_events)) / cycles : 0;
    $display("%0d events accepted in %0d cycles", window_events, cycles);
    $display("FIGURE %s %0d", figure, value);
    if (figure == "engine_events_per_kcycle" && value < longint'(ENGINE_EVENTS_PER_KCYCLE))
      fail($sformatf("one engine took %0d events per 1000 cycles, the specification states %0d", value, ENGINE_EVENTS_PER_KCYCLE));
  endtask

  task automatic event_side();
    int position = 0;
    logic [7:0] code;
    logic [23:0] argument;
    logic [127:0] payload;
    clk_step();
    forever begin
      code = operations[position][159:152];
      argument = operations[position][151:128];
      payload = operations[position][127:0];
      position++;
      case (code)
        OP_EVENT: begin
          repeat (int'(argument[15:0])) clk_step();
          offer({pending_attributes, payload}, event_index, 0);
          event_index++;
          pending_attributes = '0;
        end
        OP_ATTRIBUTES:
          pending_attributes = payload;
        OP_IDLE:
          repeat (int'(argument)) clk_step();
        OP_DRAIN:
          drain(int'(argument));
        OP_READY: begin
          ready_mode = int'(argument[7:0]);
          stretch_left = int'(argument[23:8]);
        end
        OP_CONSECUTIVE: begin
          if (!argument[0])
            close_burst();
          check_consecutive = argument[0];
        end
        OP_FAIRNESS: begin
          check_fairness = argument[0];
          for (int e = 0; e < 4; e++)
            passed_by[e] = 0;
          if (!argument[0])
            $display("at most %0d records of other engines left before a queued record", passed_max);
        end
        OP_WINDOW: begin
          if (argument == 0) begin
            window_open = 1'b1;
            window_first = -1;
            window_events = 0;
          end else begin
            case (int'(argument))
              1: close_window("events_per_kcycle");
              2: close_window("hot_events_per_kcycle");
              default: close_window("engine_events_per_kcycle");
            endcase
          end
        end
        OP_LATENCY: begin
          if (argument == 1) begin
            measure_latency = 1'b1;
          end else begin
            measure_latency = 1'b0;
            $display("FIGURE latency %0d", latency_max);
          end
        end
        OP_RESET_ON: begin
          // offer a beat, then drop rst_n between edges with the beat still offered
          reset_beat = {pending_attributes, payload};
          pending_attributes = '0;
          reset_index = event_index;
          event_index++;
          evt_tdata = reset_beat;
          evt_tvalid = 1'b1;
          #0.2;
          rst_n = 1'b0;
          reset_start_edge = edges;
          segment++;
          seen_in_segment = 0;
          $display("[clk edge %0d] core reset asserted with event %0d offered", edges, reset_index);
        end
        OP_RESET_OFF: begin
          while (edges - reset_start_edge < longint'(argument) || edges - reset_start_edge < 4)
            clk_step();
          rst_n = 1'b1;
          $display("[clk edge %0d] core reset released", edges);
          // evt_tready may rise no earlier than four cycles after rst_n
          offer(reset_beat, reset_index, edges + 4);
        end
        OP_SYNC: begin
          event_sync = int'(argument);
          wait (ring_sync >= int'(argument));
          clk_step();
          $display("[clk edge %0d] step %0d: %0d events accepted, %0d records taken, %0d ring accesses", edges, argument, events_accepted, records_taken, ring_accesses);
        end
        OP_END, 8'h00: begin
          event_done = 1'b1;
          break;
        end
        default: ;
      endcase
    end
  endtask

  // ring side

  task automatic ring_step();
    @(posedge ring_clk);
    #1.0;
  endtask

  task automatic ring_access(input logic [23:0] flags, input logic [127:0] payload, input bit with_release);
    logic [47:0] request;
    logic [47:0] expected_answer;
    logic [31:0] alternate;
    longint request_edge;
    longint latency;
    int limit;
    int waited = 0;
    answer_t answer;
    bit matched;
    request = payload[47:0];
    expected_answer = payload[95:48];
    alternate = payload[127:96];

    // send the word, with the release of the ring reset when asked
    if (with_release)
      ring_rst_n = 1'b1;
    ring_in_data = request;
    ring_in_valid = 1'b1;
    request_edge = ring_edges + 1;
    ring_step();
    ring_in_valid = 1'b0;

    // send a second word while the access is outstanding
    if (flags[1]) begin
      repeat (second_delay - 1) ring_step();
      ring_in_data = second_word;
      ring_in_valid = 1'b1;
      ring_step();
      ring_in_valid = 1'b0;
    end

    // wait for the answer
    while (answers.size() == 0 && waited < RING_TIMEOUT) begin
      ring_step();
      waited++;
    end
    ring_accesses++;
    if (answers.size() == 0) begin
      fail($sformatf("no answer to ring request %h (%s)", request, describe_answer(request)));
      return;
    end
    answer = answers.pop_front();
    latency = answer.edge_number - request_edge;
    limit = after_ring_reset ? RING_ANSWER_LIMIT_AFTER_RESET : RING_ANSWER_LIMIT;
    after_ring_reset = 1'b0;
    if (latency > longint'(limit))
      fail($sformatf("answer to ring request %h came %0d ring cycles after it, more than %0d", request, latency, limit));
    matched = (answer.word === expected_answer);
    if (flags[0] && answer.word[47:32] === expected_answer[47:32] && answer.word[31:0] === alternate)
      matched = 1'b1;
    if (!matched)
      fail($sformatf("ring request %h: expected %s, seen %s", request, describe_answer(expected_answer), describe_answer(answer.word)));
  endtask

  // Read an engine's EVENTS register in mid-traffic. The core edge count is taken at the ring edge
  // that takes the request, so two samples give the events processed over the cycles between them.
  task automatic ring_sample(input logic [23:0] argument, input logic [47:0] request);
    longint taken_edge;
    longint cycles;
    longint value;
    logic [31:0] count;
    int waited = 0;
    answer_t answer;
    ring_in_data = request;
    ring_in_valid = 1'b1;
    ring_step();
    taken_edge = edges;
    ring_in_valid = 1'b0;
    while (answers.size() == 0 && waited < RING_TIMEOUT) begin
      ring_step();
      waited++;
    end
    ring_accesses++;
    if (answers.size() == 0) begin
      fail($sformatf("no answer to ring request %h (%s)", request, describe_answer(request)));
      return;
    end
    answer = answers.pop_front();
    if (answer.word[47:32] !== request[47:32]) begin
      fail($sformatf("ring request %h: expected a read answered with status 0, seen %s", request, describe_answer(answer.word)));
      return;
    end
    if (argument[0] == 1'b0) begin
      sample_count = answer.word[31:0];
      sample_edge = taken_edge;
    end else begin
      cycles = taken_edge - sample_edge;
      count = answer.word[31:0] - sample_count;
      value = (1000 * longint'(count)) / cycles;
      $display("[clk edge %0d] register %03h counted %0d events in %0d cycles, %0d per 1000, bank runs of %0d", edges, request[43:32], count, cycles, value, argument[15:8]);
      if (engine_rate_min < 0 || value < engine_rate_min)
        engine_rate_min = value;
    end
  endtask

  task automatic report_engine_rate();
    $display("FIGURE hot_engine_events_per_kcycle %0d", engine_rate_min);
    if (engine_rate_min < longint'(ENGINE_EVENTS_PER_KCYCLE))
      fail($sformatf("one engine processed %0d events per 1000 cycles, the specification states %0d", engine_rate_min, ENGINE_EVENTS_PER_KCYCLE));
  endtask

  task automatic ring_side();
    int position = 0;
    logic [7:0] code;
    logic [23:0] argument;
    logic [127:0] payload;
    ring_step();
    forever begin
      code = operations[position][159:152];
      argument = operations[position][151:128];
      payload = operations[position][127:0];
      position++;
      case (code)
        OP_RING:
          ring_access(argument, payload, 1'b0);
        OP_SECOND_WORD: begin
          second_word = payload[47:0];
          second_delay = int'(argument);
        end
        OP_RING_RESET: begin
          // send the access that the reset drops
          ring_in_data = payload[47:0];
          ring_in_valid = 1'b1;
          ring_step();
          ring_in_valid = 1'b0;
          repeat (int'(argument[7:0]) - 1) ring_step();
          #2.0;
          ring_rst_n = 1'b0;
          $display("[ring edge %0d] ring reset asserted %0d ring cycles after the word, after %0d ring accesses", ring_edges, argument[7:0], ring_accesses);
          repeat (int'(argument[15:8])) ring_step();
          // an answer that came before the reset is allowed, one after it is not
          answers.delete();
          after_ring_reset = 1'b1;
          // the next access starts in the cycle in which the reset ends
          while (operations[position][159:152] != OP_RING) begin
            if (operations[position][159:152] == OP_SECOND_WORD) begin
              second_word = operations[position][47:0];
              second_delay = int'(operations[position][151:128]);
            end
            position++;
          end
          ring_access(operations[position][151:128], operations[position][127:0], 1'b1);
          position++;
        end
        OP_RING_IDLE:
          repeat (int'(argument)) ring_step();
        OP_SAMPLE: begin
          if (argument[1])
            report_engine_rate();
          else
            ring_sample(argument, payload[47:0]);
        end
        OP_SYNC: begin
          ring_sync = int'(argument);
          wait (event_sync >= int'(argument));
          ring_step();
        end
        OP_END, 8'h00: begin
          ring_done = 1'b1;
          break;
        end
        default: ;
      endcase
    end
  endtask

  // end of the run

  task automatic finish_run();
    int missing = 0;
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < expected[e].size(); i++) begin
        if (int'(expected[e][i].segment) == segment) begin
          if (missing < 8)
            fail($sformatf("record of event %0d never came: %s", expected[e][i].index, describe(expected[e][i].record)));
          missing++;
        end
      end
    end
    if (missing > 8)
      fail($sformatf("%0d records never came in all", missing));
    if (answers.size() > 0)
      fail($sformatf("%0d ring answers without a request, the first %h", answers.size(), answers[0].word));
    $display("test %s: %0d events accepted, %0d records taken, %0d ring accesses, %0d clk cycles, %0d errors",
             test_name, events_accepted, records_taken, ring_accesses, edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // one simulator stops at $error and another goes on, so the verdict comes before and after it
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #1.0;
    #(period_ns * WATCHDOG_CYCLES);
    fail($sformatf("watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

  // main sequence

  initial begin
    logic [159:0] operation;
    int count;
    count = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int i = 0; i < OPERATIONS; i++)
      operations[i] = '0;
    for (int i = 0; i < EVENTS; i++)
      accept_edge[i] = -1;
    $readmemh($sformatf("tests/cases/%s.hex", test_name), operations);

    // sort the expected records by engine
    for (int i = 0; i < OPERATIONS; i++) begin
      operation = operations[i];
      if (operation[159:152] == OP_END || operation[159:152] == 8'h00)
        break;
      count++;
      if (operation[159:152] == OP_RECORD) begin
        expected[int'(operation[93:92])].push_back('{segment: operation[151:144], index: operation[143:128], record: operation[127:0]});
        expected_total++;
      end
    end
    if (count == 0) begin
      fail($sformatf("no operations in tests/cases/%s.hex", test_name));
      finish_run();
    end
    $display("test %s: %0d operations, %0d records expected", test_name, count, expected_total);

    // release the core reset, after the ring reset
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait (ring_rst_n);
    started = 1'b1;

    event_side();
    wait (ring_done);
    finish_run();
  end

  // release the ring reset on its own clock
  initial begin
    repeat (5) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
  end

  initial begin
    wait (started);
    ring_side();
  end

endmodule
