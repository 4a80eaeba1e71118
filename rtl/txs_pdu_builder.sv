// PDU builder

module txs_pdu_builder
  import txs_pkg::*;
(
  // Record as read, for builds
  input  logic [31:0] snd_nxt,
  input  logic [31:0] snd_una,
  input  logic [31:0] snd_wnd,
  input  logic [31:0] max_data_length,
  input  logic [31:0] split_min,
  input  logic [15:0] capsule_length,
  input  logic [7:0]  pdu_overhead,
  input  logic [15:0] sq_size,
  input  logic        r2t_valid,
  input  logic [31:0] r2t_offset,
  input  logic [31:0] r2t_remaining,

  // Queue state of the QP
  input  logic [15:0] sq_head,
  input  logic [15:0] sq_tail,
  input  logic [15:0] credit,

  // Oldest waiting R2T of the QP
  input  logic        wait_found,
  input  logic [31:0] wait_length,

  // Record after an operation other than a build
  input  logic [31:0] after_snd_nxt,
  input  logic [31:0] after_snd_una,
  input  logic [31:0] after_snd_wnd,
  input  logic [31:0] after_max_data_length,
  input  logic [31:0] after_split_min,
  input  logic [15:0] after_capsule_length,
  input  logic [7:0]  after_pdu_overhead,
  input  logic        after_r2t_valid,
  input  logic [31:0] after_r2t_remaining,
  input  logic        after_queue_cleared,

  // Eligibility of the record as read
  output logic        r2t_ready_now,
  output logic        cmd_window_now,

  // H2CData PDU
  output logic [31:0] pdu_length,
  output logic        pdu_last,
  output logic [31:0] pdu_snd_nxt,
  output logic [31:0] pdu_offset,
  output logic [31:0] pdu_remaining,

  // Command capsule
  output logic [31:0] capsule_snd_nxt,
  output logic [15:0] capsule_head,

  // Eligibility terms after an H2CData PDU
  output logic        pdu_r2t_ready,
  output logic        pdu_r2t_more,
  output logic        pdu_cmd_window_ok,
  output logic        pdu_cmd_more,

  // Eligibility terms after a capsule
  output logic        capsule_r2t_ready,
  output logic        capsule_r2t_more,
  output logic        capsule_cmd_window_ok,
  output logic        capsule_cmd_more,

  // Eligibility terms after any other operation
  output logic        after_r2t_ready,
  output logic        after_r2t_more,
  output logic        after_cmd_window_ok,
  output logic        after_cmd_more
);

  localparam window_t ZERO = '0;

  // Widen the record as read
  window_t wnd;
  window_t una;
  window_t nxt_minus;
  window_t overhead_minus;
  window_t overhead_twice_minus;
  window_t remaining_minus;
  window_t split_minus;
  window_t data_length_minus;
  window_t data_length_twice_minus;
  window_t capsule_minus;
  window_t capsule_twice_minus;
  logic    wrapped;

  assign wnd = window_plus({2'b00, snd_wnd});
  assign una = window_plus({2'b00, snd_una});
  assign nxt_minus = window_minus({2'b00, snd_nxt});
  assign overhead_minus = window_minus({26'd0, pdu_overhead});
  assign overhead_twice_minus = window_minus({25'd0, pdu_overhead, 1'b0});
  assign remaining_minus = window_minus({2'b00, r2t_remaining});
  assign split_minus = window_minus({2'b00, split_min});
  assign data_length_minus = window_minus({2'b00, max_data_length});
  assign data_length_twice_minus = window_minus({1'b0, max_data_length, 1'b0});
  assign capsule_minus = window_minus({18'd0, capsule_length});
  assign capsule_twice_minus = window_minus({17'd0, capsule_length, 1'b0});

  // Flight size wraps when snd_nxt is below snd_una
  assign wrapped = snd_nxt < snd_una;

  // Check the window before the build
  logic covers_remaining;
  logic covers_split;
  logic covers_data_length;

  assign covers_remaining = window_nonnegative(wnd, una, nxt_minus, overhead_minus, remaining_minus, ZERO, ZERO, window_constant(3, wrapped));
  assign covers_split = window_nonnegative(wnd, una, nxt_minus, overhead_minus, split_minus, ZERO, ZERO, window_constant(3, wrapped));
  assign covers_data_length = window_nonnegative(wnd, una, nxt_minus, overhead_minus, data_length_minus, ZERO, ZERO, window_constant(3, wrapped));
  assign r2t_ready_now = r2t_valid & (covers_remaining | covers_split);
  assign cmd_window_now = window_nonnegative(wnd, una, nxt_minus, capsule_minus, ZERO, ZERO, ZERO, window_constant(2, wrapped));

  // Pick the PDU length: remaining, max data length, or what the window allows
  logic    remaining_in_data_length;
  logic    length_is_remaining;
  logic    length_is_data_length;
  logic [31:0] window_length;

  assign remaining_in_data_length = r2t_remaining <= max_data_length;
  assign length_is_remaining = remaining_in_data_length & covers_remaining;
  assign length_is_data_length = ~remaining_in_data_length & covers_data_length;
  assign window_length = 32'(window_sum(wnd, una, nxt_minus, overhead_minus, ZERO, ZERO, ZERO, window_constant(2, 1'b0)));

  // Form each result for all three lengths, and select afterwards with
  // and-or terms so that the late select never lands in front of an adder
  logic        length_is_window;
  logic [31:0] snd_nxt_by_remaining;
  logic [31:0] snd_nxt_by_data_length;
  logic [31:0] snd_nxt_by_window;
  logic [31:0] offset_by_remaining;
  logic [31:0] offset_by_data_length;
  logic [31:0] offset_by_window;
  logic [31:0] remaining_by_data_length;
  logic [31:0] remaining_by_window;

  assign length_is_window = ~length_is_remaining & ~length_is_data_length;
  assign snd_nxt_by_remaining = snd_nxt + {24'd0, pdu_overhead} + r2t_remaining;
  assign snd_nxt_by_data_length = snd_nxt + {24'd0, pdu_overhead} + max_data_length;
  assign snd_nxt_by_window = snd_una + snd_wnd;
  assign offset_by_remaining = r2t_offset + r2t_remaining;
  assign offset_by_data_length = r2t_offset + max_data_length;
  assign offset_by_window = 32'(window_sum(window_plus({2'b00, r2t_offset}), wnd, una, nxt_minus, overhead_minus, ZERO, ZERO, window_constant(2, 1'b0)));
  assign remaining_by_data_length = r2t_remaining - max_data_length;
  assign remaining_by_window = 32'(window_sum(window_plus({2'b00, r2t_remaining}), window_plus({2'b00, snd_nxt}), window_plus({26'd0, pdu_overhead}), window_minus({2'b00, snd_wnd}), window_minus({2'b00, snd_una}), ZERO, ZERO, window_constant(2, 1'b0)));

  assign pdu_length = (r2t_remaining & {32{length_is_remaining}})
                    | (max_data_length & {32{length_is_data_length}})
                    | (window_length & {32{length_is_window}});
  assign pdu_snd_nxt = (snd_nxt_by_remaining & {32{length_is_remaining}})
                     | (snd_nxt_by_data_length & {32{length_is_data_length}})
                     | (snd_nxt_by_window & {32{length_is_window}});
  assign pdu_offset = (offset_by_remaining & {32{length_is_remaining}})
                    | (offset_by_data_length & {32{length_is_data_length}})
                    | (offset_by_window & {32{length_is_window}});
  assign pdu_remaining = (remaining_by_data_length & {32{length_is_data_length}})
                       | (remaining_by_window & {32{length_is_window}});

  assign pdu_last = length_is_remaining;

  // Count the posted commands modulo sq_size, both ways round in parallel
  logic [16:0] head_plus_two;
  logic [16:0] head_plus_three;
  logic [16:0] tail_wrapped;
  logic        tail_ahead;
  logic        pending_two;
  logic        pending_three;
  logic        queue_deep;

  assign head_plus_two = {1'b0, sq_head} + 17'd2;
  assign head_plus_three = {1'b0, sq_head} + 17'd3;
  assign tail_wrapped = {1'b0, sq_tail} + {1'b0, sq_size};
  assign tail_ahead = sq_tail >= sq_head;
  assign pending_two = tail_ahead ? ({1'b0, sq_tail} >= head_plus_two) : (tail_wrapped >= head_plus_two);
  assign pending_three = tail_ahead ? ({1'b0, sq_tail} >= head_plus_three) : (tail_wrapped >= head_plus_three);

  // Decide whether the queue holds two more capsules
  assign queue_deep = pending_two & (credit >= 16'd2);

  // Terms after a PDU of max data length
  logic data_length_r2t_ready;
  logic data_length_r2t_more;
  logic data_length_window_ok;
  logic data_length_cmd_more;
  logic remaining_above_two;

  assign data_length_r2t_ready = window_nonnegative(wnd, una, nxt_minus, overhead_twice_minus, remaining_minus, ZERO, ZERO, window_constant(3, wrapped))
                               | window_nonnegative(wnd, una, nxt_minus, overhead_twice_minus, data_length_minus, split_minus, ZERO, window_constant(4, wrapped));
  assign remaining_above_two = window_nonnegative(window_plus({2'b00, r2t_remaining}), data_length_twice_minus, ZERO, ZERO, ZERO, ZERO, ZERO, ZERO);
  assign data_length_r2t_more = remaining_above_two
                              & window_nonnegative(wnd, una, nxt_minus, overhead_minus, overhead_twice_minus, data_length_minus, data_length_twice_minus, window_constant(5, wrapped));
  assign data_length_window_ok = window_nonnegative(wnd, una, nxt_minus, overhead_minus, data_length_minus, capsule_minus, ZERO, window_constant(4, wrapped));
  assign data_length_cmd_more = queue_deep
                              & window_nonnegative(wnd, una, nxt_minus, overhead_minus, data_length_minus, capsule_twice_minus, ZERO, window_constant(4, wrapped));

  // Terms after the PDU that ends the burst, which may load the next waiting R2T
  logic    next_covers_length;
  logic    next_covers_split;
  logic    last_r2t_ready;
  logic    last_r2t_more;
  logic    last_window_ok;
  logic    last_cmd_more;

  // Take the waiting length late: it comes through the wait-queue lookup
  assign next_covers_length = window_late_nonnegative(wnd, una, nxt_minus, overhead_twice_minus, remaining_minus, window_constant(4, wrapped), ZERO, window_minus({2'b00, wait_length}));
  assign next_covers_split = window_nonnegative(wnd, una, nxt_minus, overhead_twice_minus, remaining_minus, split_minus, ZERO, window_constant(4, wrapped));
  assign last_r2t_ready = wait_found & (next_covers_length | next_covers_split);
  assign last_r2t_more = wait_found
                       & (wait_length > max_data_length)
                       & window_nonnegative(wnd, una, nxt_minus, overhead_minus, overhead_twice_minus, remaining_minus, data_length_twice_minus, window_constant(5, wrapped));
  assign last_window_ok = window_nonnegative(wnd, una, nxt_minus, overhead_minus, remaining_minus, capsule_minus, ZERO, window_constant(4, wrapped));
  assign last_cmd_more = queue_deep
                       & window_nonnegative(wnd, una, nxt_minus, overhead_minus, remaining_minus, capsule_twice_minus, ZERO, window_constant(4, wrapped));

  // Terms after a PDU that fills the window, which leaves a usable window of zero
  logic full_r2t_ready;
  logic full_window_ok;
  logic full_cmd_more;

  assign full_r2t_ready = (pdu_overhead == 8'd0) & (split_min == 32'd0);
  assign full_window_ok = capsule_length == 16'd0;
  assign full_cmd_more = queue_deep & full_window_ok;

  always_comb begin
    if (length_is_remaining) begin
      pdu_r2t_ready = last_r2t_ready;
      pdu_r2t_more = last_r2t_more;
      pdu_cmd_window_ok = last_window_ok;
      pdu_cmd_more = last_cmd_more;
    end else if (length_is_data_length) begin
      pdu_r2t_ready = data_length_r2t_ready;
      pdu_r2t_more = data_length_r2t_more;
      pdu_cmd_window_ok = data_length_window_ok;
      pdu_cmd_more = data_length_cmd_more;
    end else begin
      pdu_r2t_ready = full_r2t_ready;
      pdu_r2t_more = 1'b0;
      pdu_cmd_window_ok = full_window_ok;
      pdu_cmd_more = full_cmd_more;
    end
  end

  // Advance the capsule state
  logic [15:0] head_plus_one;

  assign head_plus_one = sq_head + 16'd1;
  assign capsule_head = (head_plus_one == sq_size) ? 16'd0 : head_plus_one;
  assign capsule_snd_nxt = snd_nxt + {16'd0, capsule_length};

  // Terms after a capsule
  assign capsule_cmd_window_ok = window_nonnegative(wnd, una, nxt_minus, capsule_twice_minus, ZERO, ZERO, ZERO, window_constant(2, wrapped));
  assign capsule_r2t_ready = r2t_valid
                           & (window_nonnegative(wnd, una, nxt_minus, capsule_minus, overhead_minus, remaining_minus, ZERO, window_constant(4, wrapped))
                            | window_nonnegative(wnd, una, nxt_minus, capsule_minus, overhead_minus, split_minus, ZERO, window_constant(4, wrapped)));
  assign capsule_r2t_more = r2t_valid
                          & (r2t_remaining > max_data_length)
                          & window_nonnegative(wnd, una, nxt_minus, capsule_minus, overhead_twice_minus, data_length_twice_minus, ZERO, window_constant(4, wrapped));
  assign capsule_cmd_more = pending_three
                          & (credit >= 16'd3)
                          & window_nonnegative(wnd, una, nxt_minus, capsule_minus, capsule_twice_minus, ZERO, ZERO, window_constant(3, wrapped));

  // Widen the record after another operation
  window_t after_wnd;
  window_t after_una;
  window_t after_nxt_minus;
  window_t after_overhead_minus;
  window_t after_overhead_twice_minus;
  window_t after_remaining_minus;
  window_t after_split_minus;
  window_t after_data_length_twice_minus;
  window_t after_capsule_minus;
  window_t after_capsule_twice_minus;
  logic    after_wrapped;

  assign after_wnd = window_plus({2'b00, after_snd_wnd});
  assign after_una = window_plus({2'b00, after_snd_una});
  assign after_nxt_minus = window_minus({2'b00, after_snd_nxt});
  assign after_overhead_minus = window_minus({26'd0, after_pdu_overhead});
  assign after_overhead_twice_minus = window_minus({25'd0, after_pdu_overhead, 1'b0});
  assign after_remaining_minus = window_minus({2'b00, after_r2t_remaining});
  assign after_split_minus = window_minus({2'b00, after_split_min});
  assign after_data_length_twice_minus = window_minus({1'b0, after_max_data_length, 1'b0});
  assign after_capsule_minus = window_minus({18'd0, after_capsule_length});
  assign after_capsule_twice_minus = window_minus({17'd0, after_capsule_length, 1'b0});
  assign after_wrapped = after_snd_nxt < after_snd_una;

  // Terms after another operation
  assign after_r2t_ready = after_r2t_valid
                         & (window_nonnegative(after_wnd, after_una, after_nxt_minus, after_overhead_minus, after_remaining_minus, ZERO, ZERO, window_constant(3, after_wrapped))
                          | window_nonnegative(after_wnd, after_una, after_nxt_minus, after_overhead_minus, after_split_minus, ZERO, ZERO, window_constant(3, after_wrapped)));
  assign after_r2t_more = after_r2t_valid
                        & (after_r2t_remaining > after_max_data_length)
                        & window_nonnegative(after_wnd, after_una, after_nxt_minus, after_overhead_twice_minus, after_data_length_twice_minus, ZERO, ZERO, window_constant(3, after_wrapped));
  assign after_cmd_window_ok = window_nonnegative(after_wnd, after_una, after_nxt_minus, after_capsule_minus, ZERO, ZERO, ZERO, window_constant(2, after_wrapped));
  assign after_cmd_more = ~after_queue_cleared
                        & queue_deep
                        & window_nonnegative(after_wnd, after_una, after_nxt_minus, after_capsule_twice_minus, ZERO, ZERO, ZERO, window_constant(2, after_wrapped));

endmodule
