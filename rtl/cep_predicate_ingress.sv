// Event input register and credits
module cep_predicate_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         evt_rst_n,
  input  logic         evt_tvalid,
  output logic         evt_tready,
  input  logic [255:0] evt_tdata,
  input  logic         pv_credit,
  output logic         event_valid,
  output logic [255:0] event_data
);

  localparam logic [3:0] INITIAL_CREDITS = 4'd12;

  logic [3:0] credits;
  logic [3:0] available;
  logic       credit_return;
  logic       accept;

  // The input delay leaves time for one gate after the pins. The beat goes straight into flops, the
  // credit count takes the beat one cycle later from event_valid, and ready picks between two flags.
  assign accept = evt_tvalid && evt_tready;
  assign available = credits + {3'b000, credit_return} - {3'b000, event_valid};

  // take the beat
  always_ff @(posedge clk) begin
    event_data <= evt_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid <= 1'b0;
    else
      event_valid <= accept;
  end

  // count credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= INITIAL_CREDITS;
      credit_return <= 1'b0;
    end else begin
      credits <= available;
      credit_return <= pv_credit;
    end
  end

  // Clear ready at once from the reset pin, so that no beat is taken while the partition is in reset.
  always_ff @(posedge clk or negedge evt_rst_n) begin
    if (!evt_rst_n)
      evt_tready <= 1'b0;
    else
      evt_tready <= rst_n && (accept ? available > 4'd1 : available != 4'd0);
  end

endmodule
