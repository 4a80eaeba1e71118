// Eligibility array with updates in turn

// The context pipeline issues at most every other cycle, and each update in P3 follows the P2
// read of its own QP by one cycle, so no enable or disable lands between the two. Mask any other
// update here. A tail that a disable leaves stale can reach an output only while its QP is
// enabled, its command window is open or the next update still sees the QP enabled, so each tail
// is brought out under these terms and the miter proves it equal along with the outputs. Without
// them the induction cannot close on the tail that a disabled QP keeps.
module eligibility_in_turn
  import txs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                doorbell_valid,
  input  logic [QP_BITS-1:0]  doorbell_qp,
  input  logic [15:0]         doorbell_tail,
  input  logic                completion_valid,
  input  logic [QP_BITS-1:0]  completion_qp,
  input  logic [15:0]         completion_count,
  input  logic                update_valid,
  input  logic [QP_BITS-1:0]  update_qp,
  input  logic                update_r2t_ready,
  input  logic                update_r2t_more,
  input  logic                update_cmd_window_ok,
  input  logic                update_cmd_more,
  input  logic                update_take_capsule,
  input  logic [15:0]         update_head,
  input  logic                update_enable,
  input  logic                update_disable,
  input  logic [15:0]         update_credit_init,
  input  logic [QP_BITS-1:0]  read_qp,
  output logic                read_enable,
  output logic                read_r2t_request,
  output logic                read_cmd_request,
  output logic [15:0]         read_head,
  output logic [15:0]         read_tail,
  output logic [15:0]         read_credit,
  output logic [QP_COUNT-1:0] r2t_request,
  output logic [QP_COUNT-1:0] cmd_request,
  output logic [QP_COUNT-1:0] r2t_more,
  output logic [QP_COUNT-1:0] cmd_more,
  output logic                elig_valid,
  output logic [1:0]          elig_class,
  output logic [QP_BITS-1:0]  elig_qp,
  output logic [QP_COUNT-1:0] tail_live,
  output logic [15:0]         tail_kept [QP_COUNT]
);

  logic               update_last;
  logic [QP_BITS-1:0] read_qp_last;
  logic               update_passed;

  always_ff @(posedge clk) begin
    update_last <= update_valid;
    read_qp_last <= read_qp;
  end

  assign update_passed = update_valid & ~update_last & (update_qp == read_qp_last);

  txs_eligibility u_eligibility (
    .clk, .rst_n, .scan_en,
    .doorbell_valid, .doorbell_qp, .doorbell_tail,
    .completion_valid, .completion_qp, .completion_count,
    .update_valid (update_passed),
    .update_qp, .update_r2t_ready, .update_r2t_more, .update_cmd_window_ok,
    .update_cmd_more, .update_take_capsule, .update_head, .update_enable, .update_disable,
    .update_credit_init,
    .read_qp, .read_enable, .read_r2t_request, .read_cmd_request, .read_head, .read_tail,
    .read_credit,
    .r2t_request, .cmd_request, .r2t_more, .cmd_more,
    .elig_valid, .elig_class, .elig_qp
  );

  // Bring out the tails that can still reach an output
  for (genvar g = 0; g < QP_COUNT / 16; g++) begin : group
    for (genvar i = 0; i < 16; i++) begin : qp
      localparam int Q = g * 16 + i;

      logic pending_read;

      assign pending_read = ~update_last & (read_qp_last == QP_BITS'(Q)) & u_eligibility.update_enable_before;
      assign tail_live[Q] = u_eligibility.group[g].qp[i].enable | u_eligibility.group[g].qp[i].window_ok | pending_read;
      assign tail_kept[Q] = u_eligibility.group[g].qp[i].tail & {16{tail_live[Q]}};
    end
  end

endmodule
