// R2T wait queue

module txs_r2t_wait
  import txs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Push in P3
  input  logic                  push,
  input  logic [QP_BITS-1:0]    push_qp,
  input  logic [15:0]           push_command,
  input  logic [15:0]           push_tag,
  input  logic [31:0]           push_offset,
  input  logic [31:0]           push_length,

  // Lookup of the QP's oldest entry in P2
  input  logic [QP_BITS-1:0]    lookup_qp,
  output logic                  found,
  output logic [WAIT_DEPTH-1:0] found_index,
  output logic [15:0]           found_command,
  output logic [15:0]           found_tag,
  output logic [31:0]           found_offset,
  output logic [31:0]           found_length,

  // Pop in P3
  input  logic                  pop,
  input  logic [WAIT_DEPTH-1:0] pop_index,

  // Delete every entry of a QP
  input  logic                  delete_valid,
  input  logic [QP_BITS-1:0]    delete_qp,
  output logic [4:0]            delete_count,

  output logic [4:0]            occupancy
);

  localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 1);

  // Count the set bits of an entry mask
  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [WAIT_DEPTH-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      count_ones = count_ones + COUNT_BITS'(bits[i]);
    end
  endfunction

  logic [WAIT_DEPTH-1:0] valid;
  logic [QP_BITS-1:0]    entry_qp [WAIT_DEPTH];
  logic [15:0]           entry_command [WAIT_DEPTH];
  logic [15:0]           entry_tag [WAIT_DEPTH];
  logic [31:0]           entry_offset [WAIT_DEPTH];
  logic [31:0]           entry_length [WAIT_DEPTH];

  // older[i] holds the entries that were already waiting when entry i arrived
  logic [WAIT_DEPTH-1:0] older [WAIT_DEPTH];

  // Allocate the lowest free entry
  logic [WAIT_DEPTH-1:0] free;
  logic [WAIT_DEPTH-1:0] allocate;
  logic                  full;

  assign free = ~valid;
  assign allocate = push ? (free & (~free + WAIT_DEPTH'(1))) : '0;
  assign full = &valid;

  // Match the QPs of the lookup and the delete
  logic [WAIT_DEPTH-1:0] lookup_match;
  logic [WAIT_DEPTH-1:0] delete_match;
  logic [WAIT_DEPTH-1:0] oldest;

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : match
    assign lookup_match[i] = valid[i] & (entry_qp[i] == lookup_qp);
    assign delete_match[i] = delete_valid & valid[i] & (entry_qp[i] == delete_qp);
    assign oldest[i] = lookup_match[i] & ~|(older[i] & lookup_match);
  end

  // Select the oldest entry of the QP
  always_comb begin
    found_command = '0;
    found_tag = '0;
    found_offset = '0;
    found_length = '0;
    for (int i = 0; i < WAIT_DEPTH; i++) begin
      found_command = found_command | (entry_command[i] & {16{oldest[i]}});
      found_tag = found_tag | (entry_tag[i] & {16{oldest[i]}});
      found_offset = found_offset | (entry_offset[i] & {32{oldest[i]}});
      found_length = found_length | (entry_length[i] & {32{oldest[i]}});
    end
  end

  assign found = |lookup_match;
  assign found_index = oldest;

  // Update the valid bits
  logic [WAIT_DEPTH-1:0] pop_mask;

  assign pop_mask = pop ? pop_index : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~pop_mask & ~delete_match) | allocate;
    end
  end

  // Write an entry behind its own clock gate
  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : entry
    logic entry_clk;

    txs_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[i] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [QP_BITS-1:0] qp;
    logic [15:0]        command;
    logic [15:0]        tag;
    logic [31:0]        offset;
    logic [31:0]        length;

    always_ff @(posedge entry_clk) begin
      qp <= push_qp;
      command <= push_command;
      tag <= push_tag;
      offset <= push_offset;
      length <= push_length;
    end

    assign entry_qp[i] = qp;
    assign entry_command[i] = command;
    assign entry_tag[i] = tag;
    assign entry_offset[i] = offset;
    assign entry_length[i] = length;
  end

  // Order a new entry after every waiting one, and clear its column in the
  // other rows, which may still hold it from the entry's previous use
  logic order_clk;

  txs_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (push | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : order
    always_ff @(posedge order_clk) begin
      if (allocate[i]) begin
        older[i] <= valid;
      end else begin
        older[i] <= older[i] & ~allocate;
      end
    end
  end

  // Count the deleted entries a cycle later, off the path from the QP compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delete_count <= '0;
    end else begin
      delete_count <= 5'(count_ones(delete_match));
    end
  end

  assign occupancy = 5'(count_ones(valid));

  // The R2T credits bound the entries, so a push never finds the queue full
  push_has_room : assert property (@(posedge clk) disable iff (!rst_n) push |-> !full);
  pop_is_valid : assert property (@(posedge clk) disable iff (!rst_n) pop |-> |(pop_index & valid));

endmodule
