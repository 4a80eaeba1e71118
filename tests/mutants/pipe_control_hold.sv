// Completion hold beside QP control updates

module pipe_control_hold (
  input  logic update_valid,
  input  logic update_enable,
  input  logic update_disable,
  input  logic completion_hold,
  (* keep *) output logic unheld
);

  // Flag an enable or disable update in a cycle in which completions are not held
  assign unheld = update_valid & (update_enable | update_disable) & ~completion_hold;

endmodule

bind txs_context_pipe pipe_control_hold u_control_hold (
  .update_valid    (update_valid),
  .update_enable   (update_enable),
  .update_disable  (update_disable),
  .completion_hold (completion_hold),
  .unheld          ()
);
