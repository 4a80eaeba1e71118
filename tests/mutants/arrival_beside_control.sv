// Completions at the eligibility array beside QP control updates

module arrival_beside_control (
  input  logic completion_valid,
  input  logic update_valid,
  input  logic update_enable,
  input  logic update_disable,
  (* keep *) output logic passed
);

  // Flag a completion that reaches the array beside an enable or disable update
  assign passed = completion_valid & update_valid & (update_enable | update_disable);

endmodule

// Watch the nets into the array's completion and update inputs
bind coyote_txs arrival_beside_control u_arrival_check (
  .completion_valid (completion_valid),
  .update_valid     (update_valid),
  .update_enable    (update_enable),
  .update_disable   (update_disable),
  .passed           ()
);

// Declare the SRAM's ports, since the RTL has no model of it
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
