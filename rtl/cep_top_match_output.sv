// Final record arbiter and match output register
module cep_top_match_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_pin,
  input  logic         first_valid,
  input  logic [92:0]  first_data,
  output logic         first_ready,
  input  logic         second_valid,
  input  logic [92:0]  second_data,
  output logic         second_ready,
  output logic         match_tvalid,
  input  logic         match_tready,
  output logic [127:0] match_tdata,
  output logic         record_taken
);

  logic        prefer_second;
  logic        grant_first;
  logic        grant_second;
  logic        accept;
  logic [93:0] choice;
  logic        skid_valid;
  logic [93:0] skid_data;
  logic [93:0] output_data;
  logic        load;

  // alternate between the pairs when both wait
  assign grant_first = first_valid && (!second_valid || !prefer_second);
  assign grant_second = second_valid && !grant_first;
  assign choice = grant_second ? {1'b1, second_data} : {1'b0, first_data};

  // Take a record only while the skid register is empty, so that the late match_tready reaches
  // no further than the output and skid registers.
  assign accept = !skid_valid && (first_valid || second_valid);
  assign first_ready = !skid_valid && grant_first;
  assign second_ready = !skid_valid && grant_second;

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefer_second <= 1'b0;
    else if (accept)
      prefer_second <= grant_first;
  end

  // load the output when empty or taken
  assign load = !match_tvalid || match_tready;

  // park a record that the output cannot take
  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (load)
      skid_valid <= 1'b0;
    else if (accept)
      skid_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_data <= choice;
  end

  // Clear valid at once from the reset pin, so that no record is offered while the core is in reset.
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin)
      match_tvalid <= 1'b0;
    else if (!rst_n)
      match_tvalid <= 1'b0;
    else if (load)
      match_tvalid <= skid_valid || accept;
  end

  always_ff @(posedge clk) begin
    if (load)
      output_data <= skid_valid ? skid_data : choice;
  end

  assign match_tdata = {34'd0, output_data};

  // count records taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_taken <= 1'b0;
    else
      record_taken <= match_tvalid && match_tready;
  end

endmodule
