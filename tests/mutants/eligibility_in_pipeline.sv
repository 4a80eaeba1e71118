// Eligibility array in its pipeline's environment

// The context pipeline holds completions at ingress while a QP control access is in P1 to P3,
// so no completion reaches the array beside an enable or disable update. Mask such a
// completion here, so that a proof over every input sequence of this wrapper covers every
// sequence that the array meets inside the block.
module eligibility_in_pipeline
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
  output logic [QP_BITS-1:0]  elig_qp
);

  logic completion_passed;

  assign completion_passed = completion_valid & ~(update_valid & (update_enable | update_disable));

  txs_eligibility u_eligibility (
    .clk, .rst_n, .scan_en,
    .doorbell_valid, .doorbell_qp, .doorbell_tail,
    .completion_valid (completion_passed),
    .completion_qp, .completion_count,
    .update_valid, .update_qp, .update_r2t_ready, .update_r2t_more, .update_cmd_window_ok,
    .update_cmd_more, .update_take_capsule, .update_head, .update_enable, .update_disable,
    .update_credit_init,
    .read_qp, .read_enable, .read_r2t_request, .read_cmd_request, .read_head, .read_tail,
    .read_credit,
    .r2t_request, .cmd_request, .r2t_more, .cmd_more,
    .elig_valid, .elig_class, .elig_qp
  );

endmodule
