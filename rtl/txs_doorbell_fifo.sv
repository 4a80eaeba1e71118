// Doorbell clock crossing FIFO

module txs_doorbell_fifo (
  input  logic        db_clk,
  input  logic        db_rst_n,
  input  logic        db_valid,
  output logic        db_ready,
  input  logic [63:0] db_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        doorbell_valid,
  output logic [7:0]  doorbell_qp,
  output logic [15:0] doorbell_tail
);

  localparam int DEPTH = 8;
  localparam int ENTRY_BITS = 24;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // Doorbell side state
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic       db_clear_pending;
  logic       db_clear_request;
  logic       db_clear_ack;

  // Core side state
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic       core_clear_pending;
  logic       core_clear_request;
  logic       core_clear_ack;
  logic [1:0] core_reset_delay;

  // Values seen across the boundary
  logic [3:0] read_gray_sync;
  logic       core_clear_pending_sync;
  logic       core_clear_request_sync;
  logic       core_clear_ack_sync;
  logic [3:0] write_gray_sync;
  logic       db_clear_request_sync;
  logic       db_clear_ack_sync;

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]      entry_clk;

  // Synchronize into the doorbell domain
  // The synchronizers have no reset. A local reset would show a false state of
  // the other side while that side keeps running.
  txs_synchronizer #(.WIDTH(4)) u_read_gray_sync (
    .clk(db_clk),
    .rst_n(1'b1),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  txs_synchronizer #(.WIDTH(3)) u_core_flag_sync (
    .clk(db_clk),
    .rst_n(1'b1),
    .async_in({core_clear_pending, core_clear_request, core_clear_ack}),
    .sync_out({core_clear_pending_sync, core_clear_request_sync, core_clear_ack_sync})
  );

  // Synchronize into the core domain
  txs_synchronizer #(.WIDTH(4)) u_write_gray_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  txs_synchronizer #(.WIDTH(2)) u_db_flag_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in({db_clear_request, db_clear_ack}),
    .sync_out({db_clear_request_sync, db_clear_ack_sync})
  );

  // Doorbell side: decode
  // A side clears its pointer only while the other side has stopped: when it
  // answers the other side's request, or when its own request is answered.
  logic       db_in_reset;
  logic       db_push;
  logic       db_want_clear;
  logic       db_raise;
  logic       db_finish;
  logic       db_accept;
  logic       db_release;
  logic [3:0] write_pointer_next;
  logic [3:0] write_gray_next;
  logic       db_clear_pending_next;
  logic       db_clear_request_next;
  logic       db_clear_ack_next;
  logic       db_full_next;
  logic       db_quiet_next;

  always_comb begin
    db_in_reset = !db_rst_n;
    db_push = db_valid && db_ready && db_rst_n;
    db_want_clear = db_in_reset || db_clear_pending;
    db_raise = db_want_clear && !core_clear_ack_sync;
    db_finish = db_clear_request && core_clear_ack_sync && !db_in_reset && (read_gray_sync == 4'd0);
    db_accept = core_clear_request_sync && !db_clear_ack && !db_in_reset;
    db_release = db_clear_ack && !core_clear_request_sync && (read_gray_sync == 4'd0);

    // Step the write pointer
    write_pointer_next = write_pointer;
    if (db_accept || db_finish) begin
      write_pointer_next = 4'd0;
    end else if (db_push) begin
      write_pointer_next = write_pointer + 4'd1;
    end
    write_gray_next = to_gray(write_pointer_next);

    // Hold a reset until its request can be raised
    db_clear_pending_next = db_in_reset || (db_clear_pending && !db_clear_request);

    // Raise and drop this side's request
    db_clear_request_next = db_clear_request;
    if (db_raise) begin
      db_clear_request_next = 1'b1;
    end else if (db_finish) begin
      db_clear_request_next = 1'b0;
    end

    // Answer the core request
    db_clear_ack_next = db_clear_ack;
    if (db_in_reset) begin
      db_clear_ack_next = 1'b0;
    end else if (db_accept) begin
      db_clear_ack_next = 1'b1;
    end else if (db_release) begin
      db_clear_ack_next = 1'b0;
    end

    // Accept doorbells only with both handshakes idle and room left
    // A core reset that must wait for the previous handshake to end shows only
    // as its pending flag, which still stops the doorbell side.
    db_full_next = (write_gray_next == {~read_gray_sync[3:2], read_gray_sync[1:0]});
    db_quiet_next = !db_in_reset
                    && !db_clear_pending_next
                    && !db_clear_request_next
                    && !core_clear_ack_sync
                    && !core_clear_pending_sync
                    && !core_clear_request_sync
                    && !db_clear_ack_next;
  end

  // Doorbell side: registers
  always_ff @(posedge db_clk) begin
    write_pointer <= write_pointer_next;
    write_gray <= write_gray_next;
    db_clear_pending <= db_clear_pending_next;
    db_clear_request <= db_clear_request_next;
    db_clear_ack <= db_clear_ack_next;
    db_ready <= db_quiet_next && !db_full_next;
  end

  // Store doorbells on gated clocks
  // The entries have no reset and must keep their doorbells through a doorbell
  // reset, so each gate opens on a write alone.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    txs_clock_gate u_gate (
      .clk(db_clk),
      .enable(db_push && (write_pointer[2:0] == i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= {db_data[31:16], db_data[7:0]};
    end

    assign entry[i] = word;
  end

  // Core side: decode
  logic       core_in_reset;
  logic       core_want_clear;
  logic       core_discard;
  logic       core_empty;
  logic       core_raise;
  logic       core_finish;
  logic       core_accept;
  logic       core_release;
  logic       core_pop;

  always_comb begin
    core_in_reset = !rst_n;
    core_want_clear = core_in_reset || core_clear_pending;
    core_discard = core_want_clear || core_clear_request;
    core_empty = (read_gray == write_gray_sync);
    core_raise = core_want_clear && !db_clear_ack_sync;
    core_finish = core_clear_request
                  && db_clear_ack_sync
                  && (write_gray_sync == 4'd0)
                  && !core_in_reset
                  && (core_reset_delay == 2'd0);
    core_accept = db_clear_request_sync
                  && !core_clear_ack
                  && !core_in_reset
                  && (core_empty || core_discard);
    core_release = core_clear_ack && !db_clear_request_sync && (write_gray_sync == 4'd0);
    core_pop = !core_discard && !core_clear_ack && !core_empty;
  end

  // Core side: registers
  always_ff @(posedge clk) begin
    // Hold a reset until its request can be raised
    core_clear_pending <= core_in_reset || (core_clear_pending && !core_clear_request);

    // Keep the request two cycles past the reset, so that db_ready stays low
    // until at least the fourth db_clk edge after the reset ends.
    core_reset_delay <= {core_reset_delay[0], core_in_reset};

    // Raise and drop this side's request
    if (core_raise) begin
      core_clear_request <= 1'b1;
    end else if (core_finish) begin
      core_clear_request <= 1'b0;
    end

    // Answer the doorbell request once drained, or at once while discarding
    if (core_in_reset) begin
      core_clear_ack <= 1'b0;
    end else if (core_accept) begin
      core_clear_ack <= 1'b1;
    end else if (core_release) begin
      core_clear_ack <= 1'b0;
    end

    // Step the read pointer
    if (core_accept || core_finish) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (core_pop) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
    end

    // Deliver one doorbell a cycle
    doorbell_valid <= core_pop;
    if (core_pop) begin
      {doorbell_tail, doorbell_qp} <= entry[read_pointer[2:0]];
    end
  end

endmodule
