// Predicate unit
module cep_predicate_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [2:0]       write_offset,
  input  logic [31:0]      write_data,
  input  logic [255:0]     event_data,
  output logic             result,
  output logic [4:0][31:0] registers
);

  logic        gated_clk;
  logic [2:0]  field_select;
  logic        mask_enable;
  logic        range_enable;
  logic [31:0] mask;
  logic [31:0] value;
  logic [31:0] low;
  logic [31:0] high;
  logic [31:0] field;
  logic [31:0] stage_field;
  logic [31:0] stage_difference;
  logic        mask_pass;
  logic        range_pass;

  // gate the table clock
  cep_clock_gate u_clock_gate (
    .clk          (clk),
    .enable       (write_enable),
    .test_enable  (scan_en),
    .reset_active (!rst_n),
    .gated_clk    (gated_clk)
  );

  // write the unit registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      field_select <= '0;
      mask_enable <= 1'b0;
      range_enable <= 1'b0;
      mask <= '0;
      value <= '0;
      low <= '0;
      high <= '0;
    end else if (write_enable) begin
      case (write_offset)
        3'd0: begin
          field_select <= write_data[2:0];
          mask_enable <= write_data[8];
          range_enable <= write_data[9];
        end
        3'd1: mask <= write_data;
        3'd2: value <= write_data;
        3'd3: low <= write_data;
        3'd4: high <= write_data;
        default: ;
      endcase
    end
  end

  // present the registers for reads
  assign registers[0] = {22'd0, range_enable, mask_enable, 5'd0, field_select};
  assign registers[1] = mask;
  assign registers[2] = value;
  assign registers[3] = low;
  assign registers[4] = high;

  // select the field and mask the difference
  assign field = event_data[32 * field_select +: 32];

  always_ff @(posedge clk) begin
    stage_field <= field;
    stage_difference <= (field ^ value) & mask;
  end

  // test the enabled conditions
  assign mask_pass = stage_difference == '0;
  assign range_pass = low <= stage_field && stage_field <= high;
  assign result = (mask_enable || range_enable) && (!mask_enable || mask_pass) && (!range_enable || range_pass);

endmodule
