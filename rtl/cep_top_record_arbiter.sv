// Round-robin record arbiter
module cep_top_record_arbiter #(
  parameter int WIDTH = 92
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             first_valid,
  input  logic [WIDTH-1:0] first_data,
  output logic             first_ready,
  input  logic             second_valid,
  input  logic [WIDTH-1:0] second_data,
  output logic             second_ready,
  output logic             out_valid,
  output logic [WIDTH:0]   out_data,
  input  logic             out_ready
);

  logic load;
  logic prefer_second;
  logic grant_first;
  logic grant_second;

  // alternate between the inputs when both wait
  assign grant_first = first_valid && (!second_valid || !prefer_second);
  assign grant_second = second_valid && !grant_first;

  // load when empty or drained
  assign load = !out_valid || out_ready;
  assign first_ready = load && grant_first;
  assign second_ready = load && grant_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      prefer_second <= 1'b0;
    end else if (load) begin
      out_valid <= first_valid || second_valid;
      if (first_valid || second_valid)
        prefer_second <= grant_first;
    end
  end

  // tag the record with its input
  always_ff @(posedge clk) begin
    if (load)
      out_data <= grant_second ? {1'b1, second_data} : {1'b0, first_data};
  end

endmodule
