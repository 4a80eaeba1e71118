// Doorbell FIFO unit testbench

`timescale 1ns/1ps

module doorbell_fifo_tb;

  // Bounds on db_ready after a reset, in db_clk edges
  localparam int READY_FALL_MAX = 3;
  localparam int READY_RISE_MIN = 4;
  localparam int READY_RISE_MAX = 7;
  localparam int READY_TIMEOUT = 60;

  // Clocks and resets
  logic clk = 1'b0;
  logic db_clk = 1'b0;
  logic rst_n = 1'b0;
  logic db_rst_n = 1'b0;
  realtime clk_half = 0.625ns;
  realtime db_half = 1.0ns;
  realtime db_shift = 0.0ns;

  // Ports of the unit
  logic        db_valid = 1'b0;
  logic        db_ready;
  logic [63:0] db_data = '0;
  logic        scan_en = 1'b0;
  logic        doorbell_valid;
  logic [7:0]  doorbell_qp;
  logic [15:0] doorbell_tail;

  txs_doorbell_fifo dut (
    .db_clk(db_clk),
    .db_rst_n(db_rst_n),
    .db_valid(db_valid),
    .db_ready(db_ready),
    .db_data(db_data),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .doorbell_valid(doorbell_valid),
    .doorbell_qp(doorbell_qp),
    .doorbell_tail(doorbell_tail)
  );

  initial begin : core_clock
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  // Stretch one low phase of db_clk on request to move the phase
  initial begin : doorbell_clock
    forever begin
      #(db_half);
      db_clk = 1'b1;
      #(db_half);
      db_clk = 1'b0;
      if (db_shift > 0.0ns) begin
        #(db_shift);
        db_shift = 0.0ns;
      end
    end
  end

  // Random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Scoreboard
  int unsigned expected [$];
  bit          discarded [int unsigned];
  bit          delivered [int unsigned];
  int unsigned next_id = 1;
  int unsigned offered_id = 0;
  int unsigned accepted_count = 0;
  int unsigned delivered_count = 0;
  int unsigned discarded_count = 0;
  int          errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // Traffic settings
  int unsigned write_percent = 50;
  bit          writes_enabled = 1'b0;
  bit          slow_core = 1'b0;

  // Event times, recorded by the monitors
  realtime db_edge_times [$];
  realtime ready_rise_times [$];
  realtime ready_fall_times [$];
  realtime db_reset_end = 0.0ns;
  realtime core_reset_start = 0.0ns;
  realtime core_reset_end = 0.0ns;
  realtime drain_time = 0.0ns;
  bit      db_in_reset = 1'b0;
  bit      core_in_reset = 1'b0;
  bit      core_flush = 1'b0;
  int      core_flush_edges = 0;
  bit      ready_before_core_reset = 1'b0;
  int unsigned drain_id = 0;
  int          full_cycles = 0;
  int          nonempty_db_resets = 0;
  int          nonempty_core_resets = 0;

  // Doorbell side: monitor and driver
  bit db_ready_previous = 1'b0;

  always @(posedge db_clk) begin : doorbell_side
    int unsigned id;
    int unsigned noise;

    db_edge_times.push_back($realtime);

    // Record db_ready changes at the edge before this one
    if (db_ready && !db_ready_previous) begin
      ready_rise_times.push_back(db_edge_times[db_edge_times.size() - 2]);
    end
    if (!db_ready && db_ready_previous) begin
      ready_fall_times.push_back(db_edge_times[db_edge_times.size() - 2]);
    end
    db_ready_previous = db_ready;

    // Take a transfer only with the reset high at this edge
    if (db_valid && db_ready && db_rst_n) begin
      id = {db_data[31:16], db_data[7:0]};
      accepted_count++;
      if (core_flush) begin
        discarded[id] = 1'b1;
        discarded_count++;
      end else begin
        expected.push_back(id);
      end
      offered_id = 0;
    end

    // Close the discard window at the last edge at which db_ready may still be high
    if (core_flush && $realtime > core_reset_start) begin
      core_flush_edges++;
      if (core_flush_edges >= READY_FALL_MAX) begin
        core_flush = 1'b0;
      end
    end

    // Track the doorbell reset
    if (!db_rst_n && !db_in_reset) begin
      db_in_reset = 1'b1;
      drain_id = 0;
      drain_time = 0.0ns;
      if (expected.size() > 0) begin
        nonempty_db_resets++;
        drain_id = expected[$];
      end
    end else if (db_rst_n && db_in_reset) begin
      db_in_reset = 1'b0;
      db_reset_end = $realtime;
    end

    // Count cycles in which a full FIFO holds db_ready low
    if (slow_core && !db_ready && db_rst_n && rst_n) begin
      full_cycles++;
    end

    // Offer the next doorbell after the edge, holding one until it is taken
    #0.1ns;
    if (offered_id == 0 && writes_enabled && random_below(100) < write_percent) begin
      offered_id = next_id;
      next_id = (next_id + 1) & 32'h00ff_ffff;
      if (next_id == 0) begin
        next_id = 1;
      end
    end
    noise = random_below(32'hffff_ffff);
    db_valid = (offered_id != 0);
    db_data = {noise, offered_id[23:8], noise[15:8], offered_id[7:0]};
  end

  // Core side: monitor
  bit core_reset_previous = 1'b1;

  always @(posedge clk) begin : core_side
    int unsigned id;
    int          position;

    // Check the doorbell taken at this edge
    id = {doorbell_tail, doorbell_qp};
    if (doorbell_valid && core_reset_previous) begin
      fail($sformatf("doorbell %0d delivered from a cycle in core reset", id));
    end
    if (doorbell_valid && rst_n) begin
      delivered_count++;
      position = -1;
      foreach (expected[i]) begin
        if (position < 0 && expected[i] == id) begin
          position = i;
        end
      end
      if (delivered.exists(id)) begin
        fail($sformatf("doorbell %0d delivered twice", id));
      end else if (discarded.exists(id)) begin
        fail($sformatf("stale doorbell %0d delivered after a core reset", id));
      end else if (position < 0) begin
        fail($sformatf("doorbell %0d delivered but never accepted", id));
      end else if (position > 0) begin
        fail($sformatf("doorbell %0d delivered, %0d before it lost", id, position));
      end
      delivered[id] = 1'b1;
      for (int i = 0; i <= position; i++) begin
        void'(expected.pop_front());
      end
      if (id == drain_id) begin
        drain_time = $realtime;
      end
    end
    core_reset_previous = !rst_n;

    // Track the core reset, discarding what the FIFO holds
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_start = $realtime;
      ready_before_core_reset = db_ready && !db_in_reset;
      core_flush = 1'b1;
      core_flush_edges = 0;
      if (expected.size() > 0) begin
        nonempty_core_resets++;
      end
      while (expected.size() > 0) begin
        discarded[expected.pop_front()] = 1'b1;
        discarded_count++;
      end
      drain_id = 0;
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_end = $realtime;
    end
  end

  // Count db_clk edges after a time, up to and including another
  function automatic int edges_between(input realtime after, input realtime through);
    int count;
    count = 0;
    for (int i = db_edge_times.size() - 1; i >= 0 && db_edge_times[i] > after; i--) begin
      if (db_edge_times[i] <= through) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic realtime first_after(ref realtime times [$], input realtime after);
    foreach (times[i]) begin
      if (times[i] >= after) begin
        return times[i];
      end
    end
    return -1.0ns;
  endfunction

  // Reset drivers, changing just after an edge of their own clock
  task automatic doorbell_reset(input int unsigned cycles);
    @(posedge db_clk);
    #0.1ns;
    db_rst_n = 1'b0;
    repeat (cycles) @(posedge db_clk);
    #0.1ns;
    db_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int unsigned cycles);
    @(posedge clk);
    #0.1ns;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
  endtask

  // Wait for a transfer, so that the FIFO holds a doorbell at the reset
  task automatic wait_for_transfer();
    int unsigned count;
    count = accepted_count;
    while (accepted_count == count) begin
      @(posedge db_clk);
    end
  endtask

  // Wait until a rise of db_ready after a time is recorded
  task automatic wait_db_ready(input string label, input realtime since);
    int unsigned cycles;
    cycles = 0;
    while (first_after(ready_rise_times, since) < 0.0ns && cycles < READY_TIMEOUT) begin
      @(posedge db_clk);
      cycles++;
    end
    if (cycles >= READY_TIMEOUT) begin
      fail($sformatf("%s: db_ready did not rise within %0d db_clk cycles", label, READY_TIMEOUT));
    end
  endtask

  task automatic run_traffic(input int unsigned cycles);
    writes_enabled = 1'b1;
    repeat (cycles) begin
      @(posedge db_clk);
      if (random_below(16) == 0) begin
        write_percent = random_below(101);
      end
    end
  endtask

  // Figures over the run
  int db_rise_min = 1000;
  int db_rise_max = -1;
  int drain_rise_max = -1;
  int core_fall_max = -1;
  int core_rise_min = 1000;
  int core_rise_max = -1;

  // Judge db_ready after an isolated doorbell reset
  task automatic check_doorbell_reset(input string label);
    realtime rise;
    int      after_end;
    int      after_drain;

    rise = first_after(ready_rise_times, db_reset_end);
    if (rise < 0.0ns) begin
      fail($sformatf("%s: no rise of db_ready recorded", label));
      return;
    end
    after_end = edges_between(db_reset_end, rise);
    if (drain_id != 0 && drain_time == 0.0ns) begin
      fail($sformatf("%s: doorbell %0d from before the reset not delivered when db_ready rose", label, drain_id));
    end
    if (drain_id != 0 && drain_time > db_reset_end) begin
      after_drain = edges_between(drain_time, rise);
      $display("%t   %s: db_ready rose %0d edges after D, %0d after the last earlier doorbell was taken", $realtime, label, after_end, after_drain);
      if (after_end < READY_RISE_MIN || after_drain > READY_RISE_MAX) begin
        fail($sformatf("%s: db_ready rise out of bounds", label));
      end
      if (after_drain > drain_rise_max) begin
        drain_rise_max = after_drain;
      end
    end else begin
      $display("%t   %s: db_ready rose %0d edges after D", $realtime, label, after_end);
      if (after_end < READY_RISE_MIN || after_end > READY_RISE_MAX) begin
        fail($sformatf("%s: db_ready rose %0d edges after D", label, after_end));
      end
      if (after_end < db_rise_min) begin
        db_rise_min = after_end;
      end
      if (after_end > db_rise_max) begin
        db_rise_max = after_end;
      end
    end
  endtask

  // Judge db_ready after an isolated core reset
  task automatic check_core_reset(input string label);
    realtime fall;
    realtime rise;
    int      after_start;
    int      after_end;

    fall = first_after(ready_fall_times, core_reset_start);
    rise = first_after(ready_rise_times, core_reset_end);
    if (!ready_before_core_reset || fall < 0.0ns || rise < 0.0ns) begin
      fail($sformatf("%s: no fall and rise of db_ready recorded", label));
      return;
    end
    after_start = edges_between(core_reset_start, fall);
    after_end = edges_between(core_reset_end, rise);
    $display("%t   %s: db_ready fell %0d edges after the reset began, rose %0d edges after R", $realtime, label, after_start, after_end);
    if (after_start > READY_FALL_MAX) begin
      fail($sformatf("%s: db_ready fell %0d edges after the reset began", label, after_start));
    end
    if (after_end < READY_RISE_MIN || after_end > READY_RISE_MAX) begin
      fail($sformatf("%s: db_ready rose %0d edges after R", label, after_end));
    end
    if (after_start > core_fall_max) begin
      core_fall_max = after_start;
    end
    if (after_end < core_rise_min) begin
      core_rise_min = after_end;
    end
    if (after_end > core_rise_max) begin
      core_rise_max = after_end;
    end
  endtask

  // Scenarios at one clock phase
  task automatic run_phase(input realtime offset, input realtime shift);
    int unsigned length;

    db_shift = shift;
    @(posedge db_clk);
    @(posedge db_clk);
    $display("%t phase: db_clk edges %0.3f ns later against clk", $realtime, offset / 1.0ns);
    run_traffic(100);

    // One-cycle doorbell reset with a transfer at the edge that samples it
    write_percent = 100;
    wait_for_transfer();
    doorbell_reset(1);
    wait_db_ready("one-cycle doorbell reset", $realtime);
    check_doorbell_reset("one-cycle doorbell reset");
    run_traffic(60);

    // One-cycle doorbell reset with the FIFO empty and a doorbell offered at the edge that samples it
    writes_enabled = 1'b0;
    repeat (12) @(posedge db_clk);
    fork
      doorbell_reset(1);
      begin
        @(posedge db_clk);
        write_percent = 100;
        writes_enabled = 1'b1;
      end
    join
    wait_db_ready("one-cycle doorbell reset, empty", $realtime);
    check_doorbell_reset("one-cycle doorbell reset, empty");
    run_traffic(60);

    // Long doorbell reset
    write_percent = 100;
    wait_for_transfer();
    length = 2 + random_below(30);
    doorbell_reset(length);
    wait_db_ready($sformatf("%0d-cycle doorbell reset", length), $realtime);
    check_doorbell_reset($sformatf("%0d-cycle doorbell reset", length));
    run_traffic(60);

    // One-cycle core reset in mid-traffic
    write_percent = 100;
    wait_for_transfer();
    core_reset(1);
    wait_db_ready("one-cycle core reset", $realtime);
    check_core_reset("one-cycle core reset");
    run_traffic(60);

    // Long core reset
    write_percent = 100;
    wait_for_transfer();
    length = 2 + random_below(40);
    core_reset(length);
    wait_db_ready($sformatf("%0d-cycle core reset", length), $realtime);
    check_core_reset($sformatf("%0d-cycle core reset", length));
    run_traffic(60);

    // Core reset inside a doorbell reset
    write_percent = 100;
    wait_for_transfer();
    fork
      doorbell_reset(12);
      begin
        #(random_below(12000) * 1ps);
        core_reset(1 + random_below(8));
      end
    join
    wait_db_ready("core reset inside a doorbell reset", $realtime);
    $display("%t   core reset inside a doorbell reset: recovered", $realtime);
    run_traffic(40);

    // Doorbell reset during the core side's clear
    write_percent = 100;
    wait_for_transfer();
    fork
      core_reset(1 + random_below(4));
      begin
        #(random_below(14000) * 1ps);
        doorbell_reset(1 + random_below(3));
      end
    join
    wait_db_ready("doorbell reset during a core clear", $realtime);
    $display("%t   doorbell reset during a core clear: recovered", $realtime);
    run_traffic(40);

    // Second reset soon after the first
    write_percent = 100;
    wait_for_transfer();
    doorbell_reset(1);
    repeat (1 + random_below(6)) @(posedge db_clk);
    doorbell_reset(1);
    wait_db_ready("repeated doorbell reset", $realtime);
    core_reset(1);
    repeat (1 + random_below(10)) @(posedge clk);
    core_reset(1);
    wait_db_ready("repeated core reset", $realtime);
    $display("%t   repeated resets: recovered", $realtime);
    run_traffic(60);
  endtask

  // Watchdog
  initial begin : watchdog
    #200us;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int unsigned seed;
    int unsigned phase_ps;
    realtime offsets [6];
    realtime moved;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9e37_79b9);
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    if ($value$plusargs("phase_ps=%d", phase_ps)) begin
      db_shift = phase_ps * 1ps;
    end
    offsets[0] = 0.0ns;
    offsets[1] = 0.04ns;
    offsets[2] = 0.09ns;
    offsets[3] = 0.125ns;
    offsets[4] = 0.17ns;
    offsets[5] = 0.21ns;

    // Start with both sides in reset
    $display("%t start: both resets asserted", $realtime);
    repeat (6) @(posedge db_clk);
    #0.1ns;
    db_rst_n = 1'b1;
    @(posedge clk);
    #0.1ns;
    rst_n = 1'b1;
    wait_db_ready("power-up", $realtime);
    if ($isunknown(db_ready) || $isunknown(doorbell_valid)) begin
      fail("unknown control output after reset");
    end
    $display("%t start: db_ready high", $realtime);

    // Sweep the phase between the clocks
    // The edge pattern repeats every 10 ns, and every offset modulo 0.25 ns is
    // a distinct alignment. At 0.125 ns some edges of the two clocks coincide.
    moved = 0.0ns;
    for (int i = 0; i < 6; i++) begin
      run_phase(offsets[i], offsets[i] - moved);
      moved = offsets[i];
    end

    // Fill the FIFO with a slow core clock
    $display("%t full: core clock slowed to 4 ns", $realtime);
    clk_half = 2.0ns;
    slow_core = 1'b1;
    write_percent = 100;
    writes_enabled = 1'b1;
    repeat (100) @(posedge db_clk);
    $display("%t full: db_ready held low by a full FIFO in %0d cycles", $realtime, full_cycles);
    if (full_cycles == 0) begin
      fail("the FIFO never filled");
    end

    // Reset each side with the FIFO full, so that the core side must drain
    wait_for_transfer();
    $display("%t full: doorbell reset with %0d doorbells waiting", $realtime, expected.size());
    doorbell_reset(1);
    wait_db_ready("doorbell reset with a full FIFO", $realtime);
    $display("%t   doorbell reset with a full FIFO: recovered", $realtime);
    repeat (60) @(posedge db_clk);
    wait_for_transfer();
    $display("%t full: core reset with %0d doorbells waiting", $realtime, expected.size());
    core_reset(1);
    wait_db_ready("core reset with a full FIFO", $realtime);
    $display("%t   core reset with a full FIFO: recovered", $realtime);
    repeat (60) @(posedge db_clk);
    slow_core = 1'b0;
    clk_half = 0.625ns;
    run_traffic(100);

    // Drain and look for lost doorbells
    writes_enabled = 1'b0;
    repeat (40) @(posedge db_clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d accepted doorbells were never delivered", expected.size()));
    end

    $display("%t done: %0d accepted, %0d delivered, %0d discarded by core resets", $realtime, accepted_count, delivered_count, discarded_count);
    $display("%t done: resets with the FIFO non-empty: %0d doorbell, %0d core", $realtime, nonempty_db_resets, nonempty_core_resets);
    $display("FIGURE db_ready_rise_after_doorbell_reset_min %0d", db_rise_min);
    $display("FIGURE db_ready_rise_after_doorbell_reset_max %0d", db_rise_max);
    $display("FIGURE db_ready_rise_after_drain_max %0d", drain_rise_max);
    $display("FIGURE db_ready_fall_after_core_reset_max %0d", core_fall_max);
    $display("FIGURE db_ready_rise_after_core_reset_min %0d", core_rise_min);
    $display("FIGURE db_ready_rise_after_core_reset_max %0d", core_rise_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
