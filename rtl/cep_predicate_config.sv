// Predicate register access
module cep_predicate_config (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_valid,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_rvalid,
  output logic [31:0]             cfg_rdata,
  output logic                    cfg_rerror,
  output logic [15:0]             write_enable,
  output logic [2:0]              write_offset,
  output logic [31:0]             write_data,
  input  logic [15:0][4:0][31:0]  unit_registers
);

  logic             access_valid;
  logic             access_write;
  logic [7:0]       access_address;
  logic [3:0]       unit;
  logic             listed;
  logic [4:0][31:0] unit_value;
  logic [31:0]      read_value;

  // register the access
  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // decode the offset
  assign unit = access_address[6:3];
  assign write_offset = access_address[2:0];
  assign listed = !access_address[7] && write_offset <= 3'd4;

  always_comb begin
    write_enable = '0;
    write_enable[unit] = access_valid && access_write && listed;
  end

  // select the read value
  assign unit_value = unit_registers[unit];

  always_comb begin
    case (write_offset)
      3'd0: read_value = unit_value[0];
      3'd1: read_value = unit_value[1];
      3'd2: read_value = unit_value[2];
      3'd3: read_value = unit_value[3];
      3'd4: read_value = unit_value[4];
      default: read_value = '0;
    endcase
  end

  // answer two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_rerror <= 1'b0;
    end else begin
      cfg_rvalid <= access_valid;
      cfg_rdata <= access_valid && !access_write ? read_value : '0;
      cfg_rerror <= access_valid && !listed;
    end
  end

endmodule
