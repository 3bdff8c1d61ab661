// Top registers
module cep_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rerror,
  input  logic        event_received,
  input  logic        record_taken
);

  localparam logic [31:0] IDENTIFIER = 32'h4345_5001;

  logic [31:0] events;
  logic [31:0] records;
  logic        listed;
  logic [31:0] read_value;

  // count events and records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
      records <= '0;
    end else begin
      events <= events + {31'd0, event_received};
      records <= records + {31'd0, record_taken};
    end
  end

  // decode the offset
  always_comb begin
    listed = 1'b1;
    case (cfg_addr)
      8'h00: read_value = IDENTIFIER;
      8'h01: read_value = events;
      8'h02: read_value = records;
      default: begin
        listed = 1'b0;
        read_value = '0;
      end
    endcase
  end

  // Every register is read-only, so a write only answers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_rerror <= 1'b0;
    end else begin
      cfg_rvalid <= cfg_valid;
      cfg_rdata <= cfg_valid && !cfg_write ? read_value : '0;
      cfg_rerror <= cfg_valid && !listed;
    end
  end

endmodule
