// Eligibility updates out of turn

module update_out_of_turn
  import txs_pkg::*;
(
  input  logic               clk,
  input  logic               update_valid,
  input  logic [QP_BITS-1:0] update_qp,
  input  logic [QP_BITS-1:0] read_qp,
  (* keep *) output logic    seen
);

  logic               update_last;
  logic [QP_BITS-1:0] read_qp_last;

  always_ff @(posedge clk) begin
    update_last <= update_valid;
    read_qp_last <= read_qp;
  end

  // Flag an update that directly follows another, or that P2 did not read the cycle before
  assign seen = update_valid & (update_last | (update_qp != read_qp_last));

endmodule

// Watch the nets into the array's update and read ports
bind coyote_txs update_out_of_turn u_update_check (
  .clk          (clk),
  .update_valid (update_valid),
  .update_qp    (update_qp),
  .read_qp      (read_qp),
  .seen         ()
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
