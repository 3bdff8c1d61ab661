// Scan shift bench
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD_NS = 10;

  // The check script writes the level's ports, instance, clocks and chain lengths into this file.
  `include "scan_level.svh"

  localparam int EDGES = LONGEST + PATTERN_BITS;

  bit sent [CHAINS][EDGES];
  logic [31:0] state [CHAINS];
  int early_known [CHAINS];
  int first_known [CHAINS];
  int same [CHAINS];
  int inverted [CHAINS];

  // next bit of the pseudo-random pattern of a chain
  function automatic bit next_bit(int index);
    state[index] ^= state[index] << 13;
    state[index] ^= state[index] >> 17;
    state[index] ^= state[index] << 5;
    return state[index][0];
  endfunction

  // compare what a chain gives after an edge with what went in its length before
  task automatic judge_output(int index, int edge_count, logic out);
    if (edge_count < LENGTH[index]) begin
      if (!$isunknown(out)) begin
        early_known[index]++;
        if (first_known[index] < 0)
          first_known[index] = edge_count;
      end
    end else if (edge_count < LENGTH[index] + PATTERN_BITS) begin
      if (first_known[index] < 0 && !$isunknown(out))
        first_known[index] = edge_count;
      if (out === sent[index][edge_count - LENGTH[index]])
        same[index]++;
      if (out === !sent[index][edge_count - LENGTH[index]])
        inverted[index]++;
    end
  endtask

  initial begin
    int failed;
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h9e3779b9 ^ (CHAIN[i] * 32'h01000193);
      early_known[i] = 0;
      first_known[i] = -1;
      same[i] = 0;
      inverted[i] = 0;
    end
    $display("scan-shift: %s with scan_en high, %0d chains, %0d shift edges of %0d ns", LEVEL, CHAINS, EDGES,
             PERIOD_NS);

    // drive a bit, shift on the rising edge, and sample before the next bit
    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        sent[i][edge_count - 1] = next_bit(i);
        scan_in[CHAIN[i]] = sent[i][edge_count - 1];
      end
      #(PERIOD_NS - 2);
      for (int i = 0; i < CHAINS; i++)
        judge_output(i, edge_count, scan_out[CHAIN[i]]);
      if (edge_count % 1000 == 0)
        $display("scan-shift: edge %0d of %0d", edge_count, EDGES);
      #1;
    end

    // judge each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (early_known[i] == 0 && (same[i] == PATTERN_BITS || inverted[i] == PATTERN_BITS)) begin
        $display("scan-shift: ok chain %0d of %0d flops, first known bit after edge %0d, %0d bits out %s (%s)",
                 CHAIN[i], LENGTH[i], first_known[i], PATTERN_BITS,
                 same[i] == PATTERN_BITS ? "as sent" : "inverted",
                 (same[i] == PATTERN_BITS) == (LENGTH[i] % 2 == 0) ? "as the inverting flop outputs give" :
                 "the path inverts once more");
      end else begin
        failed++;
        $display("scan-shift: FAIL chain %0d of %0d flops, %s, %0d known before edge %0d, %0d of %0d bits as sent, %0d inverted",
                 CHAIN[i], LENGTH[i],
                 first_known[i] < 0 ? "no known bit came out" :
                 $sformatf("first known bit after edge %0d", first_known[i]),
                 early_known[i], LENGTH[i], same[i], PATTERN_BITS, inverted[i]);
      end
    end
    if (failed != 0) begin
      $error("scan-shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN-SHIFT FAIL");
    end else begin
      $display("SCAN-SHIFT PASS");
    end
    $finish;
  end

endmodule
