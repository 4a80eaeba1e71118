// Event ingress

module txs_event_ingress
  import txs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Event port
  input  logic                  evt_valid,
  output logic                  evt_ready,
  // Bits 123 to 120 are reserved in every event format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]          evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  evt_credit,

  // Head event for the context pipeline
  output logic                  event_valid,
  output logic [3:0]            event_type,
  output logic [QP_BITS-1:0]    event_qp,
  output logic [111:0]          event_payload,
  output logic                  event_fresh,
  input  logic                  event_take,
  input  logic                  completion_hold,

  // Completions
  output logic                  completion_valid,
  output logic [QP_BITS-1:0]    completion_qp,
  output logic [15:0]           completion_count,

  // R2T credits
  input  logic                  credit_return,
  input  logic [4:0]            credit_return_count,
  output logic [4:0]            credits_in_use,

  output logic [ERROR_BITS-1:0] error_set
);

  localparam int ENTRY_BITS = 4 + QP_BITS + 112 + 1;

  // Entry: type, QP, payload, and whether the R2T came without a credit
  logic [1:0]            count;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] second;
  logic [ENTRY_BITS-1:0] incoming;

  // Decode the head
  logic head_valid;
  logic head_overrun;
  logic head_pipeline;
  logic head_completion;
  logic head_unknown;
  logic pop;

  assign head_valid = count != 2'd0;
  assign head_overrun = head[0];
  assign event_type = head[ENTRY_BITS-1 -: 4];
  assign event_qp = head[ENTRY_BITS-5 -: QP_BITS];
  assign event_payload = head[112:1];

  always_comb begin
    head_pipeline = 1'b0;
    head_completion = 1'b0;
    head_unknown = 1'b0;
    case (event_type)
      EVT_ACK, EVT_CONFIG_WRITE, EVT_CONFIG_READ: head_pipeline = 1'b1;
      EVT_R2T: head_pipeline = ~head_overrun;
      EVT_COMPLETION: head_completion = 1'b1;
      default: head_unknown = 1'b1;
    endcase
  end

  assign event_valid = head_valid & head_pipeline;
  assign completion_valid = head_valid & head_completion & ~completion_hold;
  assign completion_qp = event_qp;
  assign completion_count = event_payload[EVT_COMPLETION_COUNT_MSB:EVT_COMPLETION_COUNT_LSB];

  // Leave at once unless the pipeline takes the event or a completion is held
  assign pop = head_valid & ((~head_pipeline & ~(head_completion & completion_hold)) | event_take);

  // Count R2T credits as the receive engine sees them; an R2T beyond the
  // credits is kept in the buffer only to flag it in stream order
  logic       accept;
  logic       incoming_r2t;
  logic       incoming_overrun;
  logic       credit_taken;
  logic [4:0] in_use;

  assign accept = evt_valid & evt_ready;
  assign incoming_r2t = evt_data[EVT_TYPE_MSB:EVT_TYPE_LSB] == EVT_R2T;
  assign incoming_overrun = incoming_r2t & (in_use == 5'(R2T_CREDITS)) & ~evt_credit;
  assign credit_taken = accept & incoming_r2t & ~incoming_overrun;
  assign incoming = {evt_data[EVT_TYPE_MSB:EVT_TYPE_LSB], evt_data[EVT_QP_MSB:EVT_QP_LSB], evt_data[111:0], incoming_overrun};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
    end else begin
      in_use <= in_use + 5'(credit_taken) - 5'(evt_credit);
    end
  end

  assign credits_in_use = in_use;

  // Shift the two entries, head first
  logic [1:0] count_next;
  logic       load_head;
  logic       load_second;
  logic       head_from_second;

  assign count_next = count + 2'(accept) - 2'(pop);
  assign head_from_second = count == 2'd2;
  assign load_head = (pop & (head_from_second | accept)) | (~head_valid & accept);
  assign load_second = accept & ((count == 2'd1 & ~pop) | (count == 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      evt_ready <= 1'b0;
    end else begin
      count <= count_next;
      evt_ready <= count_next != 2'd2;
    end
  end

  logic head_clk;
  logic second_clk;

  txs_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load_head | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  txs_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_from_second ? second : incoming;
  end

  // Mark a head that met no contention: it came straight from the port, at
  // least three cycles after the event before it
  logic [1:0] quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (accept) begin
      quiet <= '0;
    end else if (quiet != 2'd2) begin
      quiet <= quiet + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_fresh <= 1'b0;
    end else if (load_head) begin
      event_fresh <= ~head_from_second & (quiet == 2'd2);
    end
  end

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

  // Return credits one a cycle
  logic [5:0] returns_waiting;
  logic [5:0] returns_total;

  assign returns_total = returns_waiting + 6'(credit_return) + 6'(credit_return_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returns_waiting <= '0;
      evt_credit <= 1'b0;
    end else begin
      returns_waiting <= returns_total - 6'(returns_total != 6'd0);
      evt_credit <= returns_total != 6'd0;
    end
  end

  // Flag unknown events and R2Ts beyond the credits as they leave
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_set <= '0;
    end else begin
      error_set <= '0;
      error_set[ERROR_UNKNOWN_EVENT] <= pop & head_unknown;
      error_set[ERROR_CREDIT_OVERRUN] <= pop & (event_type == EVT_R2T) & head_overrun;
    end
  end

  no_credit_underflow : assert property (@(posedge clk) disable iff (!rst_n) evt_credit |-> in_use != 5'd0);
  returns_bounded : assert property (@(posedge clk) disable iff (!rst_n) returns_total <= 6'(R2T_CREDITS));

endmodule
