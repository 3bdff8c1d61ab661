// Engine registers and counters
module cep_engine_registers (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,
  output logic              cfg_rerror,

  output logic [15:0][15:0] predicate_states,
  output logic [15:0][15:0] transition,
  output logic [15:1]       accept,
  output logic [14:0]       window,

  input  logic              count_event,
  input  logic [15:1]       record_mask,
  input  logic              evict,
  input  logic [3:0]        dropped
);

  logic              access_valid;
  logic              access_write;
  logic [7:0]        access_address;
  logic [15:0]       access_data;

  logic              select_predicate;
  logic              select_transition;
  logic              select_accept;
  logic              select_control;
  logic              select_counter;
  logic              register_hit;
  logic              write_strobe;
  logic [15:0]       register_select;
  logic [15:0]       predicate_write;
  logic [15:0]       transition_write;
  logic [31:0]       read_data;

  logic [31:0]       event_count;
  logic [31:0]       match_count;
  logic [31:0]       eviction_count;
  logic [31:0]       dropped_count;
  logic [3:0]        record_count;
  logic              event_increment;
  logic [3:0]        match_increment;
  logic              eviction_increment;
  logic [3:0]        dropped_increment;

  // capture the access
  // Address and data load only with a request and stay stable behind the gated table clocks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_valid <= cfg_valid;
      if (cfg_valid) begin
        access_write <= cfg_write;
        access_address <= cfg_addr;
        access_data <= cfg_wdata[15:0];
      end
    end
  end

  // decode the offset
  assign select_predicate = access_address[7:4] == 4'h0;
  assign select_transition = access_address[7:4] == 4'h1;
  assign select_accept = access_address == 8'h20;
  assign select_control = access_address == 8'h21;
  assign select_counter = access_address[7:2] == 6'b001100;
  assign register_hit = select_predicate || select_transition || select_accept || select_control
                     || select_counter;
  assign write_strobe = access_valid && access_write;

  assign register_select = 16'd1 << access_address[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      predicate_write[i] = write_strobe && select_predicate && register_select[i];
      transition_write[i] = write_strobe && select_transition && register_select[i];
    end
  end

  // hold the tables
  // Reset reaches the tables through the access data, which reset clears while the gates are open.
  for (genvar i = 0; i < 16; i++) begin : g_table
    cep_engine_gated_register #(
      .WIDTH (16)
    ) u_predicate_states (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (predicate_write[i]),
      .data    (access_data),
      .value   (predicate_states[i])
    );

    cep_engine_gated_register #(
      .WIDTH (16)
    ) u_transition (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .write   (transition_write[i]),
      .data    (access_data),
      .value   (transition[i])
    );
  end

  cep_engine_gated_register #(
    .WIDTH (15)
  ) u_accept (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe && select_accept),
    .data    (access_data[15:1]),
    .value   (accept)
  );

  // Bits 31:24 of the control register stay free for a later field.
  cep_engine_gated_register #(
    .WIDTH (15)
  ) u_control (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (write_strobe && select_control),
    .data    (access_data[14:0]),
    .value   (window)
  );

  // count events and runs
  always_comb begin
    record_count = '0;
    for (int j = 1; j < 16; j++)
      record_count = record_count + {3'd0, record_mask[j]};
  end

  // The increments are registered first, so the counters trail the events by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_increment <= 1'b0;
      match_increment <= '0;
      eviction_increment <= 1'b0;
      dropped_increment <= '0;
    end else begin
      event_increment <= count_event;
      match_increment <= count_event ? record_count : 4'd0;
      eviction_increment <= count_event && evict;
      dropped_increment <= count_event ? dropped : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= '0;
      match_count <= '0;
      eviction_count <= '0;
      dropped_count <= '0;
    end else begin
      event_count <= event_count + {31'd0, event_increment};
      match_count <= match_count + {28'd0, match_increment};
      eviction_count <= eviction_count + {31'd0, eviction_increment};
      dropped_count <= dropped_count + {28'd0, dropped_increment};
    end
  end

  // select the read data
  always_comb begin
    read_data = '0;
    if (select_predicate)
      read_data = {16'd0, predicate_states[access_address[3:0]]};
    else if (select_transition)
      read_data = {16'd0, transition[access_address[3:0]]};
    else if (select_accept)
      read_data = {16'd0, accept, 1'b0};
    else if (select_control)
      read_data = {17'd0, window};
    else if (access_address[1:0] == 2'd0)
      read_data = event_count;
    else if (access_address[1:0] == 2'd1)
      read_data = match_count;
    else if (access_address[1:0] == 2'd2)
      read_data = eviction_count;
    else
      read_data = dropped_count;
  end

  // answer the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_rerror <= 1'b0;
    end else begin
      cfg_rvalid <= access_valid;
      cfg_rdata <= (access_valid && !access_write && register_hit) ? read_data : 32'd0;
      cfg_rerror <= access_valid && !register_hit;
    end
  end

endmodule
