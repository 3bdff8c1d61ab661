// Stack write buffer
module cep_engine_write_buffer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 store,
  input  logic [8:0]           store_slot,
  input  logic [16:0]          store_half,
  input  logic [255:0]         store_stack,

  input  logic [8:0]           lookup_slot,
  output logic                 lookup_hit,
  output logic [16:0]          lookup_half,
  output logic [255:0]         lookup_stack,

  output logic [3:0]           occupied,

  input  logic                 a_valid,
  input  logic                 a_bank,
  input  logic                 read_valid,
  input  logic [8:0]           read_slot,
  output logic [1:0]           bank_enable,
  output logic [1:0]           bank_write,
  output logic [1:0][7:0]      bank_address,
  output logic [255:0]         write_data
);

  logic [7:0]         entry_valid;
  logic [7:0][8:0]    entry_slot;
  logic [7:0][16:0]   entry_half;
  logic [7:0][255:0]  entry_stack;
  logic [7:0]         store_match;
  logic [7:0]         free_entry;
  logic [7:0]         store_target;
  logic [7:0]         lookup_match;
  logic [7:0]         drainable;
  logic [7:0]         drain_choice;
  logic [7:0]         drained;
  logic               drain;
  logic               drain_blocked;
  logic               drain_bank;
  logic [7:0]         drain_row;
  logic [1:0]         bank_read;

  // find the entry for a new stack
  // Entries of one slot are merged, so at most one entry matches.
  always_comb begin
    for (int i = 0; i < 8; i++)
      store_match[i] = entry_valid[i] && entry_slot[i] == store_slot;
    free_entry = ~entry_valid & (entry_valid + 8'd1);
    store_target = (|store_match) ? store_match : free_entry;
  end

  // choose an entry to drain
  // The choice depends on flops only, so the wide write data does not wait for the stall. During
  // a stall the bank reads the row of the read data stage again, and a write to that bank is held.
  // A second drain could only use a cycle without a read, so both banks share one write port.
  always_comb begin
    for (int i = 0; i < 8; i++)
      drainable[i] = entry_valid[i] && !(a_valid && entry_slot[i][8] == a_bank);
    drain_choice = drainable & (~drainable + 8'd1);
    drain_bank = 1'b0;
    drain_row = '0;
    write_data = '0;
    for (int i = 0; i < 8; i++) begin
      drain_bank = drain_bank | (drain_choice[i] && entry_slot[i][8]);
      drain_row = drain_row | (drain_choice[i] ? entry_slot[i][7:0] : 8'd0);
      write_data = write_data | (drain_choice[i] ? entry_stack[i] : 256'd0);
    end
    drain_blocked = read_valid && read_slot[8] == drain_bank;
    drain = (|drainable) && !drain_blocked;
    drained = drain ? drain_choice : 8'd0;
  end

  // drive the macros
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_valid && read_slot[8] == b[0];
      bank_write[b] = drain && drain_bank == b[0];
      bank_enable[b] = bank_read[b] || bank_write[b];
      bank_address[b] = bank_read[b] ? read_slot[7:0] : drain_row;
    end
  end

  // look up the fetched slot
  // An entry written to the macro in this cycle is still visible here, because the event that
  // looks it up read the macro one cycle earlier.
  always_comb begin
    lookup_half = '0;
    lookup_stack = '0;
    for (int i = 0; i < 8; i++) begin
      lookup_match[i] = entry_valid[i] && entry_slot[i] == lookup_slot;
      lookup_half = lookup_half | (lookup_match[i] ? entry_half[i] : 17'd0);
      lookup_stack = lookup_stack | (lookup_match[i] ? entry_stack[i] : 256'd0);
    end
    lookup_hit = |lookup_match;
  end

  // count entries in use
  always_comb begin
    occupied = '0;
    for (int i = 0; i < 8; i++)
      occupied = occupied + {3'd0, entry_valid[i]};
  end

  // store and release entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (store && store_target[i])
          entry_valid[i] <= 1'b1;
        else if (drained[i])
          entry_valid[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    cep_engine_gated_register #(
      .WIDTH (282)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (store && store_target[i]),
      .data    ({store_stack, store_half, store_slot}),
      .value   ({entry_stack[i], entry_half[i], entry_slot[i]})
    );
  end

endmodule
