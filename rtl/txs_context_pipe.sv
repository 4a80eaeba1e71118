// Context pipeline

module txs_context_pipe
  import txs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Events from ingress
  input  logic                          event_valid,
  input  logic [3:0]                    event_type,
  input  logic [QP_BITS-1:0]            event_qp,
  input  logic [111:0]                  event_payload,
  input  logic                          event_fresh,
  output logic                          event_take,
  output logic                          completion_hold,

  // Grants from the arbiter
  input  logic                          grant_valid,
  input  logic [QP_BITS-1:0]            grant_qp,
  input  logic                          grant_class,
  output logic                          grant_taken,

  // Descriptor FIFO
  input  logic                          fifo_can_reserve,
  output logic                          fifo_reserve,
  output logic                          fifo_release,
  output logic                          fifo_push,
  output logic [255:0]                  fifo_push_data,

  // Context memories
  output logic [MACRO_COUNT-1:0]        sram_ce,
  output logic [MACRO_COUNT-1:0]        sram_we,
  output logic [QP_BITS-1:0]            sram_addr,
  output logic [MACRO_COUNT-1:0][63:0]  sram_wdata,
  input  logic [MACRO_COUNT-1:0][63:0]  sram_rdata,

  // Eligibility read port, also the wait-queue lookup
  output logic [QP_BITS-1:0]            read_qp,
  input  logic                          read_enable,
  input  logic                          read_r2t_request,
  input  logic                          read_cmd_request,
  input  logic [15:0]                   read_head,
  input  logic [15:0]                   read_tail,
  input  logic [15:0]                   read_credit,

  // Eligibility update
  output logic                          update_valid,
  output logic [QP_BITS-1:0]            update_qp,
  output logic                          update_r2t_ready,
  output logic                          update_r2t_more,
  output logic                          update_cmd_window_ok,
  output logic                          update_cmd_more,
  output logic                          update_take_capsule,
  output logic [15:0]                   update_head,
  output logic                          update_enable,
  output logic                          update_disable,
  output logic [15:0]                   update_credit_init,
  output logic                          update_is_build,
  output logic                          update_class,
  output logic                          update_null,

  // R2T wait queue
  input  logic                          wait_found,
  input  logic [WAIT_DEPTH-1:0]         wait_index,
  input  logic [15:0]                   wait_command,
  input  logic [15:0]                   wait_tag,
  input  logic [31:0]                   wait_offset,
  input  logic [31:0]                   wait_length,
  output logic                          wait_push,
  output logic [QP_BITS-1:0]            wait_push_qp,
  output logic [15:0]                   wait_push_command,
  output logic [15:0]                   wait_push_tag,
  output logic [31:0]                   wait_push_offset,
  output logic [31:0]                   wait_push_length,
  output logic                          wait_pop,
  output logic [WAIT_DEPTH-1:0]         wait_pop_index,
  output logic                          wait_delete,
  output logic [QP_BITS-1:0]            wait_delete_qp,

  // R2T credit returned to ingress
  output logic                          credit_return,

  // Global registers
  output logic                          config_write,
  output logic                          config_read,
  output logic [7:0]                    config_register,
  output logic [15:0]                   config_data,
  output logic [1:0]                    config_byte_enable,
  input  logic [63:0]                   config_read_data,

  // Sticky error flags
  output logic [ERROR_BITS-1:0]         error_set
);

  // P0 issue

  logic               p1_valid;
  logic [QP_BITS-1:0] p1_qp;
  logic               p3_writes;
  logic [QP_BITS-1:0] p3_qp;
  logic [MACRO_COUNT-1:0] p3_we;
  logic [MACRO_COUNT-1:0][63:0] p3_wdata;

  // Decode the event at the head of ingress
  logic event_is_read;

  assign event_is_read = event_type == EVT_CONFIG_READ;

  // Issue at most every other cycle, and never while an older operation
  // writes (its P3). A read then misses only the write of the operation two
  // cycles ahead, which P1 forwards, and an event that finds its slot blocked
  // always gets the next cycle.
  logic slot_free;
  logic event_ok;
  logic build_ok;
  logic issue_event;
  logic issue_build;
  logic issue;

  assign slot_free = ~p3_writes & ~p1_valid;
  assign event_ok = slot_free & event_valid & (~event_is_read | fifo_can_reserve);
  assign build_ok = slot_free & grant_valid & fifo_can_reserve;

  // Give an event that met no contention the slot ahead of a build, so that
  // it waits one cycle at most; other events go after the build
  assign issue_event = event_ok & (event_fresh | ~build_ok);
  assign issue_build = build_ok & ~issue_event;
  assign issue = issue_event | issue_build;

  assign event_take = issue_event;
  assign grant_taken = issue_build;
  assign fifo_reserve = issue_build | (issue_event & event_is_read);

  // Drive the memories: P3 writes, or P0 reads all eight
  logic [QP_BITS-1:0] issue_qp;

  assign issue_qp = issue_event ? event_qp : grant_qp;
  assign sram_addr = p3_writes ? p3_qp : issue_qp;
  assign sram_ce = p3_we | {MACRO_COUNT{issue}};
  assign sram_we = p3_we;
  assign sram_wdata = p3_wdata;

  // P1 read data

  logic         p1_ack;
  logic         p1_r2t;
  logic         p1_write;
  logic         p1_read;
  logic         p1_build;
  logic         p1_class;
  logic [111:0] p1_payload;
  logic         p1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= issue;
    end
  end

  txs_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (issue | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_qp <= issue_qp;
    p1_ack <= issue_event & (event_type == EVT_ACK);
    p1_r2t <= issue_event & (event_type == EVT_R2T);
    p1_write <= issue_event & (event_type == EVT_CONFIG_WRITE);
    p1_read <= issue_event & event_is_read;
    p1_build <= issue_build;
    p1_class <= grant_class;
    p1_payload <= event_payload;
  end

  // Hold completions at ingress while a QP control access is in P1 to P3, so
  // that a read or an enable sees exactly the completions ahead of it
  logic p1_control;
  logic p2_control;
  logic p3_control;
  logic issue_control;

  assign issue_control = issue_event & (event_is_read | (event_type == EVT_CONFIG_WRITE)) & (event_payload[EVT_CFG_TARGET_MSB:EVT_CFG_TARGET_LSB] == TARGET_QP_CONTROL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_control <= 1'b0;
      p2_control <= 1'b0;
      p3_control <= 1'b0;
    end else begin
      p1_control <= issue_control;
      p2_control <= p1_control;
      p3_control <= p2_control;
    end
  end

  assign completion_hold = p1_control | p2_control | p3_control;

  // Forward the write data of the operation in P3 where it hits the same QP
  logic [MACRO_COUNT-1:0]       forward;
  logic [MACRO_COUNT-1:0][63:0] record_next;

  for (genvar m = 0; m < MACRO_COUNT; m++) begin : forwarding
    assign forward[m] = p3_we[m] & (p3_qp == p1_qp);
    assign record_next[m] = forward[m] ? p3_wdata[m] : sram_rdata[m];
  end

  // P2 compute

  logic                         p2_valid;
  logic [QP_BITS-1:0]           p2_qp;
  logic                         p2_ack;
  logic                         p2_r2t;
  logic                         p2_write;
  logic                         p2_read;
  logic                         p2_build;
  logic                         p2_class;
  // Bits 79 to 72 are reserved in every event format
  /* verilator lint_off UNUSEDSIGNAL */
  logic [111:0]                 p2_payload;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [MACRO_COUNT-1:0][63:0] record;
  logic                         p2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  txs_clock_gate u_p2_gate (
    .clk       (clk),
    .enable    (p1_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_qp <= p1_qp;
    p2_ack <= p1_ack;
    p2_r2t <= p1_r2t;
    p2_write <= p1_write;
    p2_read <= p1_read;
    p2_build <= p1_build;
    p2_class <= p1_class;
    p2_payload <= p1_payload;
    record <= record_next;
  end

  assign read_qp = p2_qp;

  // Unpack the record
  logic [31:0] snd_nxt;
  logic [31:0] snd_una;
  logic [31:0] snd_wnd;
  logic [31:0] max_data_length;
  logic [31:0] split_min;
  logic [15:0] capsule_length;
  logic [7:0]  pdu_overhead;
  logic        header_digest;
  logic        data_digest;
  logic [15:0] sq_size;
  logic [15:0] credit_init;
  logic [15:0] r2t_tag;
  logic [15:0] r2t_command;
  logic [31:0] r2t_offset;
  logic [31:0] r2t_remaining;
  logic        r2t_valid;
  logic [4:0]  buffer_shift;

  assign snd_nxt = record[MACRO_CONN0][CONN_SND_NXT_LSB +: 32];
  assign snd_una = record[MACRO_CONN0][CONN_SND_UNA_LSB +: 32];
  assign snd_wnd = record[MACRO_CONN1][CONN_SND_WND_LSB +: 32];
  assign max_data_length = record[MACRO_CONN1][CONN_MAX_DATA_LENGTH_LSB +: 32];
  assign split_min = record[MACRO_CONN2][CONN_SPLIT_MIN_LSB +: 32];
  assign capsule_length = record[MACRO_CONN2][CONN_CAPSULE_LENGTH_LSB +: 16];
  assign pdu_overhead = record[MACRO_CONN2][CONN_PDU_OVERHEAD_LSB +: 8];
  assign header_digest = record[MACRO_CONN2][CONN_HEADER_DIGEST_BIT];
  assign data_digest = record[MACRO_CONN2][CONN_DATA_DIGEST_BIT];
  assign sq_size = record[MACRO_CONN3][CONN_SQ_SIZE_LSB +: 16];
  assign credit_init = record[MACRO_CONN3][CONN_CREDIT_INIT_LSB +: 16];
  assign r2t_tag = record[MACRO_R2T0][R2T_TAG_LSB +: 16];
  assign r2t_command = record[MACRO_R2T0][R2T_COMMAND_LSB +: 16];
  assign r2t_offset = record[MACRO_R2T0][R2T_OFFSET_LSB +: 32];
  assign r2t_remaining = record[MACRO_R2T1][R2T_REMAINING_LSB +: 32];
  assign r2t_valid = record[MACRO_R2T1][R2T_VALID_BIT];
  assign buffer_shift = record[MACRO_CMD1][CMD_BUFFER_SHIFT_LSB +: 5];

  // Unpack the event
  logic [31:0] ack_number;
  logic [31:0] ack_window;
  logic [15:0] event_command;
  logic [15:0] event_tag;
  logic [31:0] event_offset;
  logic [31:0] event_length;
  logic [3:0]  target;
  logic [7:0]  register_index;
  logic [7:0]  byte_enable;
  logic [63:0] write_data;

  assign ack_number = p2_payload[EVT_ACK_NUMBER_MSB:EVT_ACK_NUMBER_LSB];
  assign ack_window = p2_payload[EVT_ACK_WINDOW_MSB:EVT_ACK_WINDOW_LSB];
  assign event_command = p2_payload[EVT_R2T_COMMAND_MSB:EVT_R2T_COMMAND_LSB];
  assign event_tag = p2_payload[EVT_R2T_TAG_MSB:EVT_R2T_TAG_LSB];
  assign event_offset = p2_payload[EVT_R2T_OFFSET_MSB:EVT_R2T_OFFSET_LSB];
  assign event_length = p2_payload[EVT_R2T_LENGTH_MSB:EVT_R2T_LENGTH_LSB];
  assign target = p2_payload[EVT_CFG_TARGET_MSB:EVT_CFG_TARGET_LSB];
  assign register_index = p2_payload[EVT_CFG_REGISTER_MSB:EVT_CFG_REGISTER_LSB];
  assign byte_enable = p2_payload[EVT_CFG_BYTE_ENABLE_MSB:EVT_CFG_BYTE_ENABLE_LSB];
  assign write_data = p2_payload[EVT_CFG_DATA_MSB:EVT_CFG_DATA_LSB];

  // Classify configuration accesses
  logic target_memory;
  logic target_control;
  logic target_global;
  logic target_invalid;

  assign target_memory = target <= TARGET_CMD1;
  assign target_control = target == TARGET_QP_CONTROL;
  assign target_global = target == TARGET_GLOBAL;
  assign target_invalid = target[3] & ~target_control & ~target_global;

  // Merge a configuration write onto the forwarded record under its byte enables
  logic [MACRO_COUNT-1:0][63:0] merged;

  for (genvar w = 0; w < MACRO_COUNT; w++) begin : merge
    logic word_hit;

    assign word_hit = p2_write & target_memory & (target[2:0] == 3'(w));

    for (genvar b = 0; b < 8; b++) begin : byte_lane
      assign merged[w][b*8 +: 8] = (word_hit & byte_enable[b]) ? write_data[b*8 +: 8] : record[w][b*8 +: 8];
    end
  end

  // Check the merged context for contradictory settings
  logic [31:0] merged_max_data_length;
  logic [31:0] merged_split_min;
  logic        contradictory;

  assign merged_max_data_length = merged[MACRO_CONN1][CONN_MAX_DATA_LENGTH_LSB +: 32];
  assign merged_split_min = merged[MACRO_CONN2][CONN_SPLIT_MIN_LSB +: 32];
  assign contradictory = (merged_split_min > merged_max_data_length) | (merged_max_data_length == 32'd0);

  // Decide configuration writes
  logic write_memory;
  logic write_reject;
  logic write_accept;
  logic control;
  logic enable_request;
  logic enable_accept;
  logic enable_reject;
  logic disable_request;
  logic write_global;
  logic write_invalid;

  assign write_memory = p2_write & target_memory;
  assign write_reject = write_memory & read_enable & contradictory;
  assign write_accept = write_memory & ~write_reject;
  assign control = p2_write & target_control & byte_enable[0];
  assign enable_request = control & write_data[CONTROL_ENABLE_BIT];
  assign enable_accept = enable_request & ~read_enable & ~contradictory;
  assign enable_reject = enable_request & ~read_enable & contradictory;
  assign disable_request = control & ~write_data[CONTROL_ENABLE_BIT];
  assign write_global = p2_write & target_global;
  assign write_invalid = p2_write & target_invalid;

  // Take an ACK within [snd_una, snd_nxt] in serial arithmetic
  logic [31:0] ack_distance;
  logic [31:0] flight;
  logic        ack_taken;

  assign ack_distance = ack_number - snd_una;
  assign flight = snd_nxt - snd_una;
  assign ack_taken = p2_ack & read_enable & (ack_distance <= flight);

  // Check an R2T against the command's buffer and the SQ size
  logic [32:0] r2t_end;
  logic [32:0] buffer_length;
  logic        r2t_beyond_buffer;
  logic        r2t_bad_command;
  logic        r2t_zero_length;
  logic        r2t_fault;
  logic        r2t_reject;
  logic        r2t_flagged;
  logic        r2t_start;
  logic        r2t_queue;

  assign r2t_end = {1'b0, event_offset} + {1'b0, event_length};
  assign buffer_length = 33'd1 << buffer_shift;
  assign r2t_beyond_buffer = r2t_end > buffer_length;
  assign r2t_bad_command = event_command >= sq_size;
  assign r2t_zero_length = event_length == 32'd0;
  assign r2t_fault = r2t_beyond_buffer | r2t_bad_command | r2t_zero_length;
  assign r2t_reject = p2_r2t & (~read_enable | r2t_fault);
  assign r2t_flagged = p2_r2t & read_enable & r2t_fault;
  assign r2t_start = p2_r2t & ~r2t_reject & ~r2t_valid;
  assign r2t_queue = p2_r2t & ~r2t_reject & r2t_valid;

  // Form the record after an operation other than a build
  logic [31:0] after_snd_una;
  logic [31:0] after_snd_wnd;
  logic        after_r2t_valid;
  logic [31:0] after_r2t_remaining;

  assign after_snd_una = p2_ack ? ack_number : merged[MACRO_CONN0][CONN_SND_UNA_LSB +: 32];
  assign after_snd_wnd = p2_ack ? ack_window : merged[MACRO_CONN1][CONN_SND_WND_LSB +: 32];
  assign after_r2t_valid = p2_r2t | (~control & merged[MACRO_R2T1][R2T_VALID_BIT]);
  assign after_r2t_remaining = p2_r2t ? event_length : merged[MACRO_R2T1][R2T_REMAINING_LSB +: 32];

  // Build the PDU and the eligibility terms
  logic        r2t_ready_now;
  logic        cmd_window_now;
  logic [31:0] pdu_length;
  logic        pdu_last;
  logic [31:0] pdu_snd_nxt;
  logic [31:0] pdu_offset;
  logic [31:0] pdu_remaining;
  logic [31:0] capsule_snd_nxt;
  logic [15:0] capsule_head;
  logic        pdu_r2t_ready;
  logic        pdu_r2t_more;
  logic        pdu_cmd_window_ok;
  logic        pdu_cmd_more;
  logic        capsule_r2t_ready;
  logic        capsule_r2t_more;
  logic        capsule_cmd_window_ok;
  logic        capsule_cmd_more;
  logic        after_r2t_ready;
  logic        after_r2t_more;
  logic        after_cmd_window_ok;
  logic        after_cmd_more;

  txs_pdu_builder u_builder (
    .snd_nxt               (snd_nxt),
    .snd_una               (snd_una),
    .snd_wnd               (snd_wnd),
    .max_data_length       (max_data_length),
    .split_min             (split_min),
    .capsule_length        (capsule_length),
    .pdu_overhead          (pdu_overhead),
    .sq_size               (sq_size),
    .r2t_valid             (r2t_valid),
    .r2t_offset            (r2t_offset),
    .r2t_remaining         (r2t_remaining),
    .sq_head               (read_head),
    .sq_tail               (read_tail),
    .credit                (read_credit),
    .wait_found            (wait_found),
    .wait_length           (wait_length),
    .after_snd_nxt         (merged[MACRO_CONN0][CONN_SND_NXT_LSB +: 32]),
    .after_snd_una         (after_snd_una),
    .after_snd_wnd         (after_snd_wnd),
    .after_max_data_length (merged_max_data_length),
    .after_split_min       (merged_split_min),
    .after_capsule_length  (merged[MACRO_CONN2][CONN_CAPSULE_LENGTH_LSB +: 16]),
    .after_pdu_overhead    (merged[MACRO_CONN2][CONN_PDU_OVERHEAD_LSB +: 8]),
    .after_r2t_valid       (after_r2t_valid),
    .after_r2t_remaining   (after_r2t_remaining),
    .after_queue_cleared   (control),
    .r2t_ready_now         (r2t_ready_now),
    .cmd_window_now        (cmd_window_now),
    .pdu_length            (pdu_length),
    .pdu_last              (pdu_last),
    .pdu_snd_nxt           (pdu_snd_nxt),
    .pdu_offset            (pdu_offset),
    .pdu_remaining         (pdu_remaining),
    .capsule_snd_nxt       (capsule_snd_nxt),
    .capsule_head          (capsule_head),
    .pdu_r2t_ready         (pdu_r2t_ready),
    .pdu_r2t_more          (pdu_r2t_more),
    .pdu_cmd_window_ok     (pdu_cmd_window_ok),
    .pdu_cmd_more          (pdu_cmd_more),
    .capsule_r2t_ready     (capsule_r2t_ready),
    .capsule_r2t_more      (capsule_r2t_more),
    .capsule_cmd_window_ok (capsule_cmd_window_ok),
    .capsule_cmd_more      (capsule_cmd_more),
    .after_r2t_ready       (after_r2t_ready),
    .after_r2t_more        (after_r2t_more),
    .after_cmd_window_ok   (after_cmd_window_ok),
    .after_cmd_more        (after_cmd_more)
  );

  // Re-check a build on the forwarded record and the queue state; a build that
  // finds the QP disabled or no longer eligible becomes a null build
  logic pdu_go;
  logic capsule_go;
  logic build_null;
  logic load_next;

  assign pdu_go = p2_build & (p2_class == CLASS_R2T) & read_enable & r2t_ready_now;
  assign capsule_go = p2_build & (p2_class == CLASS_CMD) & read_enable & (read_tail != read_head) & (read_credit != 16'd0) & cmd_window_now;
  assign build_null = p2_build & ~pdu_go & ~capsule_go;
  assign load_next = pdu_go & pdu_last & wait_found;

  // Select the eligibility terms
  logic term_r2t_ready;
  logic term_r2t_more;
  logic term_cmd_window_ok;
  logic term_cmd_more;

  always_comb begin
    if (pdu_go) begin
      term_r2t_ready = pdu_r2t_ready;
      term_r2t_more = pdu_r2t_more;
      term_cmd_window_ok = pdu_cmd_window_ok;
      term_cmd_more = pdu_cmd_more;
    end else if (capsule_go) begin
      term_r2t_ready = capsule_r2t_ready;
      term_r2t_more = capsule_r2t_more;
      term_cmd_window_ok = capsule_cmd_window_ok;
      term_cmd_more = capsule_cmd_more;
    end else begin
      term_r2t_ready = after_r2t_ready;
      term_r2t_more = after_r2t_more;
      term_cmd_window_ok = after_cmd_window_ok;
      term_cmd_more = after_cmd_more;
    end
  end

  // Update eligibility for every operation that changes the QP's state
  logic update_next;

  assign update_next = p2_valid & (ack_taken | r2t_start | write_accept | enable_accept | disable_request | p2_build);

  // Select the macros to write
  logic [MACRO_COUNT-1:0] target_word;
  logic                   flag_write;
  logic                   table_clear;
  logic [MACRO_COUNT-1:0] we_next;

  assign target_word = write_accept ? (MACRO_COUNT'(1) << target[2:0]) : '0;
  assign flag_write = write_reject | enable_reject | r2t_flagged;
  assign table_clear = enable_accept | disable_request;

  always_comb begin
    we_next = target_word;
    we_next[MACRO_CONN0] = target_word[MACRO_CONN0] | ack_taken | pdu_go | capsule_go;
    we_next[MACRO_CONN1] = target_word[MACRO_CONN1] | ack_taken;
    we_next[MACRO_CONN3] = target_word[MACRO_CONN3] | flag_write;
    we_next[MACRO_R2T0] = target_word[MACRO_R2T0] | r2t_start | table_clear | pdu_go;
    we_next[MACRO_R2T1] = target_word[MACRO_R2T1] | r2t_start | table_clear | pdu_go;
    we_next = we_next & {MACRO_COUNT{p2_valid}};
  end

  // Form the write data; an R2T that waits leaves its fields in the R2T words
  // unwritten, and P3 pushes them into the wait queue from there
  logic [MACRO_COUNT-1:0][63:0] wdata_next;
  logic [7:0]                   new_flags;

  always_comb begin
    new_flags = '0;
    new_flags[QP_ERROR_BEYOND_BUFFER] = p2_r2t & r2t_beyond_buffer;
    new_flags[QP_ERROR_COMMAND_ID] = p2_r2t & r2t_bad_command;
    new_flags[QP_ERROR_ZERO_LENGTH] = p2_r2t & r2t_zero_length;
    new_flags[QP_ERROR_CONFIG_REJECTED] = write_reject | enable_reject;
  end

  always_comb begin
    wdata_next = merged;

    if (pdu_go) begin
      wdata_next[MACRO_CONN0] = {snd_una, pdu_snd_nxt};
    end else if (p2_build) begin
      wdata_next[MACRO_CONN0] = {snd_una, capsule_snd_nxt};
    end else if (p2_ack) begin
      wdata_next[MACRO_CONN0] = {ack_number, snd_nxt};
    end

    if (p2_ack) begin
      wdata_next[MACRO_CONN1] = {max_data_length, ack_window};
    end

    if (flag_write) begin
      wdata_next[MACRO_CONN3][CONN_ERROR_FLAGS_LSB +: 8] = record[MACRO_CONN3][CONN_ERROR_FLAGS_LSB +: 8] | new_flags;
    end

    if (p2_r2t) begin
      wdata_next[MACRO_R2T0] = {event_offset, event_command, event_tag};
      wdata_next[MACRO_R2T1] = {31'd0, 1'b1, event_length};
    end else if (table_clear) begin
      wdata_next[MACRO_R2T0] = '0;
      wdata_next[MACRO_R2T1] = '0;
    end else if (load_next) begin
      wdata_next[MACRO_R2T0] = {wait_offset, wait_command, wait_tag};
      wdata_next[MACRO_R2T1] = {31'd0, 1'b1, wait_length};
    end else if (p2_build & pdu_last) begin
      wdata_next[MACRO_R2T0] = {pdu_offset, r2t_command, r2t_tag};
      wdata_next[MACRO_R2T1] = '0;
    end else if (p2_build) begin
      wdata_next[MACRO_R2T0] = {pdu_offset, r2t_command, r2t_tag};
      wdata_next[MACRO_R2T1] = {31'd0, 1'b1, pdu_remaining};
    end
  end

  // Form the descriptor, all but the buffer address
  logic [63:0]  read_word;
  logic [63:0]  control_word;
  logic [255:0] descriptor_next;

  always_comb begin
    control_word = '0;
    control_word[CONTROL_ENABLE_BIT] = read_enable;
    control_word[CONTROL_R2T_REQUEST_BIT] = read_r2t_request;
    control_word[CONTROL_CMD_REQUEST_BIT] = read_cmd_request;
    control_word[CONTROL_SQ_HEAD_LSB +: 16] = read_head;
    control_word[CONTROL_SQ_TAIL_LSB +: 16] = read_tail;
    control_word[CONTROL_CREDIT_LSB +: 16] = read_credit;
  end

  always_comb begin
    if (target_memory) begin
      read_word = record[target[2:0]];
    end else if (target_control) begin
      read_word = control_word;
    end else begin
      read_word = '0;
    end
  end

  always_comb begin
    descriptor_next = '0;
    descriptor_next[DESC_QP_MSB:DESC_QP_LSB] = p2_qp;
    if (p2_read) begin
      descriptor_next[DESC_TYPE_MSB:DESC_TYPE_LSB] = DESC_READ_RESPONSE;
      descriptor_next[DESC_LAST_BIT] = target_invalid;
      descriptor_next[DESC_TARGET_MSB:DESC_TARGET_LSB] = target;
      descriptor_next[DESC_REGISTER_MSB:DESC_REGISTER_LSB] = register_index;
      descriptor_next[DESC_READ_DATA_MSB:DESC_READ_DATA_LSB] = read_word;
    end else if (p2_class == CLASS_R2T) begin
      descriptor_next[DESC_TYPE_MSB:DESC_TYPE_LSB] = DESC_H2CDATA;
      descriptor_next[DESC_LAST_BIT] = pdu_last;
      descriptor_next[DESC_HEADER_DIGEST_BIT] = header_digest;
      descriptor_next[DESC_DATA_DIGEST_BIT] = data_digest;
      descriptor_next[DESC_COMMAND_MSB:DESC_COMMAND_LSB] = r2t_command;
      descriptor_next[DESC_TAG_MSB:DESC_TAG_LSB] = r2t_tag;
      descriptor_next[DESC_OFFSET_MSB:DESC_OFFSET_LSB] = r2t_offset;
      descriptor_next[DESC_LENGTH_MSB:DESC_LENGTH_LSB] = pdu_length;
      descriptor_next[DESC_SEQUENCE_MSB:DESC_SEQUENCE_LSB] = snd_nxt;
    end else begin
      descriptor_next[DESC_TYPE_MSB:DESC_TYPE_LSB] = DESC_CAPSULE;
      descriptor_next[DESC_LAST_BIT] = 1'b1;
      descriptor_next[DESC_HEADER_DIGEST_BIT] = header_digest;
      descriptor_next[DESC_DATA_DIGEST_BIT] = data_digest;
      descriptor_next[DESC_COMMAND_MSB:DESC_COMMAND_LSB] = read_head;
      descriptor_next[DESC_LENGTH_MSB:DESC_LENGTH_LSB] = {16'd0, capsule_length};
      descriptor_next[DESC_SEQUENCE_MSB:DESC_SEQUENCE_LSB] = snd_nxt;
    end
  end

  // P3 write back

  logic                p3_update;
  logic                p3_push;
  logic                p3_read;
  logic                p3_read_global;
  logic                p3_write_global;
  logic                p3_release;
  logic                p3_queue;
  logic                p3_pop;
  logic                p3_disable;
  logic                p3_credit_return;
  logic [ERROR_BITS-1:0] p3_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_writes <= 1'b0;
      p3_we <= '0;
      p3_update <= 1'b0;
      p3_push <= 1'b0;
      p3_read_global <= 1'b0;
      p3_write_global <= 1'b0;
      p3_release <= 1'b0;
      p3_queue <= 1'b0;
      p3_pop <= 1'b0;
      p3_disable <= 1'b0;
      p3_credit_return <= 1'b0;
      p3_error <= '0;
    end else begin
      p3_writes <= |we_next;
      p3_we <= we_next;
      p3_update <= update_next;
      p3_push <= p2_valid & (pdu_go | capsule_go | p2_read);
      p3_read_global <= p2_valid & p2_read & target_global;
      p3_write_global <= p2_valid & write_global;
      p3_release <= p2_valid & build_null;
      p3_queue <= p2_valid & r2t_queue;
      p3_pop <= p2_valid & load_next;
      p3_disable <= p2_valid & disable_request;
      p3_credit_return <= p2_valid & (r2t_reject | r2t_start | load_next);
      p3_error <= '0;
      p3_error[ERROR_R2T_REJECTED] <= p2_valid & r2t_reject;
      p3_error[ERROR_CONFIG_REJECTED] <= p2_valid & (write_reject | enable_reject);
      p3_error[ERROR_INVALID_TARGET] <= p2_valid & (write_invalid | (p2_read & target_invalid));
    end
  end

  // Hold the wide P3 fields behind one clock gate
  logic                  p3_clk;
  logic [255:0]          p3_descriptor;
  logic [WAIT_DEPTH-1:0] p3_pop_index;
  logic                  p3_r2t_ready;
  logic                  p3_r2t_more;
  logic                  p3_cmd_window_ok;
  logic                  p3_cmd_more;
  logic                  p3_take_capsule;
  logic [15:0]           p3_head;
  logic                  p3_enable;
  logic [15:0]           p3_credit_init;
  logic                  p3_is_build;
  logic                  p3_class;
  logic                  p3_null;
  logic [7:0]            p3_register;
  logic [1:0]            p3_byte_enable;
  logic [15:0]           p3_data;

  txs_clock_gate u_p3_gate (
    .clk       (clk),
    .enable    (p2_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_qp <= p2_qp;
    p3_wdata <= wdata_next;
    p3_read <= p2_read;
    p3_descriptor <= descriptor_next;
    p3_pop_index <= wait_index;
    p3_r2t_ready <= term_r2t_ready;
    p3_r2t_more <= term_r2t_more;
    p3_cmd_window_ok <= term_cmd_window_ok;
    p3_cmd_more <= term_cmd_more;
    p3_take_capsule <= capsule_go;
    p3_head <= capsule_head;
    p3_enable <= enable_accept;
    p3_credit_init <= credit_init;
    p3_is_build <= p2_build;
    p3_class <= p2_class;
    p3_null <= build_null;
    p3_register <= register_index;
    p3_byte_enable <= byte_enable[1:0];
    p3_data <= write_data[15:0];
  end

  // Eligibility update
  assign update_valid = p3_update;
  assign update_qp = p3_qp;
  assign update_r2t_ready = p3_r2t_ready;
  assign update_r2t_more = p3_r2t_more;
  assign update_cmd_window_ok = p3_cmd_window_ok;
  assign update_cmd_more = p3_cmd_more;
  assign update_take_capsule = p3_take_capsule;
  assign update_head = p3_head;
  assign update_enable = p3_enable;
  assign update_disable = p3_disable;
  assign update_credit_init = p3_credit_init;
  assign update_is_build = p3_is_build;
  assign update_class = p3_class;
  assign update_null = p3_null;

  // Wait queue
  assign wait_push = p3_queue;
  assign wait_push_qp = p3_qp;
  assign wait_push_tag = p3_wdata[MACRO_R2T0][R2T_TAG_LSB +: 16];
  assign wait_push_command = p3_wdata[MACRO_R2T0][R2T_COMMAND_LSB +: 16];
  assign wait_push_offset = p3_wdata[MACRO_R2T0][R2T_OFFSET_LSB +: 32];
  assign wait_push_length = p3_wdata[MACRO_R2T1][R2T_REMAINING_LSB +: 32];
  assign wait_pop = p3_pop;
  assign wait_pop_index = p3_pop_index;
  assign wait_delete = p3_disable;
  assign wait_delete_qp = p3_qp;

  assign credit_return = p3_credit_return;
  assign error_set = p3_error;
  assign fifo_release = p3_release;

  // Global registers
  assign config_write = p3_write_global;
  assign config_read = p3_read_global;
  assign config_register = p3_register;
  assign config_data = p3_data;
  assign config_byte_enable = p3_byte_enable;

  // Add the buffer address in P3, off the P2 path: handle plus the command's
  // buffer plus the data offset, which is zero in a capsule
  logic [63:0] buffer_address;
  logic [63:0] command_buffer;

  assign command_buffer = {48'd0, p3_descriptor[DESC_COMMAND_MSB:DESC_COMMAND_LSB]} << p3_wdata[MACRO_CMD1][CMD_BUFFER_SHIFT_LSB +: 5];
  assign buffer_address = p3_wdata[MACRO_CMD0][CMD_BUFFER_HANDLE_LSB +: 64] + command_buffer + {32'd0, p3_descriptor[DESC_OFFSET_MSB:DESC_OFFSET_LSB]};

  always_comb begin
    fifo_push_data = p3_descriptor;
    if (!p3_read) begin
      fifo_push_data[DESC_ADDRESS_MSB:DESC_ADDRESS_LSB] = buffer_address;
    end else if (p3_read_global) begin
      fifo_push_data[DESC_READ_DATA_MSB:DESC_READ_DATA_LSB] = config_read_data;
    end
  end

  assign fifo_push = p3_push;

endmodule
