// Configuration bus master
module cep_config_master (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request,
  input  logic             request_write,
  input  logic [11:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             ack,
  output logic [31:0]      answer_data,
  output logic [1:0]       answer_status,
  output logic             cfg_write,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  output logic             top_cfg_valid,
  input  logic             top_cfg_rvalid,
  input  logic [31:0]      top_cfg_rdata,
  input  logic             top_cfg_rerror,
  output logic             predicate_cfg_valid,
  input  logic             predicate_cfg_rvalid,
  input  logic [31:0]      predicate_cfg_rdata,
  input  logic             predicate_cfg_rerror,
  output logic [3:0]       engine_cfg_valid,
  input  logic [3:0]       engine_cfg_rvalid,
  input  logic [3:0][31:0] engine_cfg_rdata,
  input  logic [3:0]       engine_cfg_rerror
);

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_RESET = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  localparam logic [1:0] TARGET_TOP = 2'd0;
  localparam logic [1:0] TARGET_PREDICATE = 2'd1;
  localparam logic [1:0] TARGET_ENGINE = 2'd2;

  logic        request_sync;
  logic        start;
  logic        busy;
  logic [1:0]  target;
  logic [1:0]  engine;
  logic        in_reset;
  logic [3:0]  block;
  logic        listed;
  logic        selected_valid;
  logic [31:0] selected_data;
  logic        selected_error;
  logic        response_valid;
  logic [31:0] response_data;
  logic        response_error;

  // synchronize the ring request
  cep_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign in_reset = !rst_n;

  // The request word stays stable while the request is high, so it is read here without synchronizers.
  assign start = request_sync && !ack && !busy;
  assign block = request_address[11:8];
  assign listed = block <= 4'd6;

  // issue the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      target <= TARGET_TOP;
      engine <= 2'd0;
      top_cfg_valid <= 1'b0;
      predicate_cfg_valid <= 1'b0;
      engine_cfg_valid <= '0;
    end else begin
      top_cfg_valid <= 1'b0;
      predicate_cfg_valid <= 1'b0;
      engine_cfg_valid <= '0;
      if (start && listed) begin
        busy <= 1'b1;
        case (block)
          4'd0: begin
            target <= TARGET_TOP;
            top_cfg_valid <= 1'b1;
          end
          4'd1: begin
            target <= TARGET_PREDICATE;
            predicate_cfg_valid <= 1'b1;
          end
          4'd6: begin
            target <= TARGET_ENGINE;
            engine <= 2'd0;
            engine_cfg_valid <= request_write ? 4'b1111 : 4'b0001;
          end
          default: begin
            target <= TARGET_ENGINE;
            engine <= block[1:0] - 2'd2;
            engine_cfg_valid[block[1:0] - 2'd2] <= 1'b1;
          end
        endcase
      end else if (response_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write <= request_write;
      cfg_addr <= request_address[7:0];
      cfg_wdata <= request_data;
    end
  end

  // register the answering partition's response
  always_comb begin
    case (target)
      TARGET_TOP: begin
        selected_valid = top_cfg_rvalid;
        selected_data = top_cfg_rdata;
        selected_error = top_cfg_rerror;
      end
      TARGET_PREDICATE: begin
        selected_valid = predicate_cfg_rvalid;
        selected_data = predicate_cfg_rdata;
        selected_error = predicate_cfg_rerror;
      end
      default: begin
        selected_valid = engine_cfg_rvalid[engine];
        selected_data = engine_cfg_rdata[engine];
        selected_error = engine_cfg_rerror[engine];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= busy && selected_valid;
  end

  always_ff @(posedge clk) begin
    response_data <= selected_error ? '0 : selected_data;
    response_error <= selected_error;
  end

  // The acknowledge and the answer have no core reset, so the ring is answered during a core reset.
  // Acknowledge falls whenever the request is low, which also clears an unknown value at power-up.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      ack <= 1'b0;
    end else if (!ack) begin
      if ((start || busy) && in_reset) begin
        ack <= 1'b1;
        answer_data <= '0;
        answer_status <= STATUS_RESET;
      end else if (start && !listed) begin
        ack <= 1'b1;
        answer_data <= '0;
        answer_status <= STATUS_NO_REGISTER;
      end else if (busy && response_valid) begin
        ack <= 1'b1;
        answer_data <= response_data;
        answer_status <= response_error ? STATUS_NO_REGISTER : STATUS_DONE;
      end
    end
  end

endmodule
