// Reset unknown-state testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CLK_HALF = 0.625ns;
  localparam realtime DB_CLK_HALF = 1.0ns;
  localparam int RUN_CYCLES = 64;

  // Clocks
  // db_clk starts 0.3 ns late, so that none of its edges meets one of clk.
  logic clk = 1'b0;
  logic db_clk = 1'b0;
  logic running = 1'b1;

  initial begin
    while (running) begin
      #(CLK_HALF) clk = ~clk;
    end
  end

  initial begin
    #0.3ns;
    while (running) begin
      #(DB_CLK_HALF) db_clk = ~db_clk;
    end
  end

  // Idle inputs, both resets asserted
  logic rst_n = 1'b0;
  logic db_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic db_ready;
  logic desc_valid;
  logic elig_valid;
  logic evt_credit;
  logic evt_ready;
  logic [255:0] desc_data;
  logic [1:0] elig_class;
  logic [7:0] elig_qp;
  logic [7:0] scan_out;

  coyote_txs dut (
    .clk(clk),
    .db_clk(db_clk),
    .db_ready(db_ready),
    .db_rst_n(db_rst_n),
    .db_valid(1'b0),
    .desc_ready(1'b1),
    .desc_valid(desc_valid),
    .elig_valid(elig_valid),
    .evt_credit(evt_credit),
    .evt_ready(evt_ready),
    .evt_valid(1'b0),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .db_data(64'd0),
    .desc_data(desc_data),
    .elig_class(elig_class),
    .elig_qp(elig_qp),
    .evt_data(128'd0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Phases, from each reset as its own clock samples it
  // The core outputs are judged from the first clk edge inside the reset, since the interface
  // holds evt_ready, desc_valid and evt_credit low from there, and db_ready likewise from the
  // first db_clk edge. elig_valid is judged from the first clk edge after the release.
  int core_edges_in_reset = 0;
  int core_edges_released = 0;
  int door_edges_in_reset = 0;
  int door_edges_released = 0;
  bit checking = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset++;
    end else if (core_edges_in_reset > 0) begin
      core_edges_released++;
    end
  end

  always @(posedge db_clk) begin
    if (!db_rst_n) begin
      door_edges_in_reset++;
    end else if (door_edges_in_reset > 0) begin
      door_edges_released++;
    end
  end

  int failures = 0;
  int unknown_evt_ready = 0;
  int unknown_evt_credit = 0;
  int unknown_desc_valid = 0;
  int unknown_elig_valid = 0;
  int unknown_db_ready = 0;
  int unknown_desc_data = 0;
  int unknown_elig_fields = 0;
  int desc_valid_cycles = 0;
  int elig_valid_cycles = 0;
  int core_cycles_checked = 0;
  int door_cycles_checked = 0;

  task automatic report_unknown(input string name, input bit released);
    if (failures < 20) begin
      $display("xcheck: %s unknown at %0t ps, %s", name, $realtime, released ? "after reset" : "in reset");
    end
    failures++;
  endtask

  // Core outputs, sampled between edges
  always @(negedge clk) begin
    if (checking && core_edges_in_reset > 0) begin
      if ($isunknown(evt_ready)) begin
        unknown_evt_ready++;
        report_unknown("evt_ready", core_edges_released > 0);
      end
      if ($isunknown(desc_valid)) begin
        unknown_desc_valid++;
        report_unknown("desc_valid", core_edges_released > 0);
      end
      if ($isunknown(evt_credit)) begin
        unknown_evt_credit++;
        report_unknown("evt_credit", core_edges_released > 0);
      end
      if (core_edges_released == 0) begin
        if (!$isunknown({evt_ready, desc_valid, evt_credit}) && {evt_ready, desc_valid, evt_credit} != 3'b000) begin
          $display("xcheck: evt_ready %b, desc_valid %b, evt_credit %b in reset at %0t ps",
                   evt_ready, desc_valid, evt_credit, $realtime);
          failures++;
        end
      end else begin
        core_cycles_checked++;
        if ($isunknown(elig_valid)) begin
          unknown_elig_valid++;
          report_unknown("elig_valid", 1'b1);
        end
        if (desc_valid === 1'b1) begin
          desc_valid_cycles++;
          if ($isunknown(desc_data)) begin
            unknown_desc_data++;
            report_unknown("desc_data with desc_valid high", 1'b1);
          end
        end
        if (elig_valid === 1'b1) begin
          elig_valid_cycles++;
          if ($isunknown({elig_class, elig_qp})) begin
            unknown_elig_fields++;
            report_unknown("elig_class or elig_qp with elig_valid high", 1'b1);
          end
        end
      end
    end
  end

  // Doorbell output
  always @(negedge db_clk) begin
    if (checking && door_edges_in_reset > 0) begin
      if ($isunknown(db_ready)) begin
        unknown_db_ready++;
        report_unknown("db_ready", door_edges_released > 0);
      end else if (door_edges_released == 0 && db_ready !== 1'b0) begin
        $display("xcheck: db_ready high in reset at %0t ps", $realtime);
        failures++;
      end
      if (door_edges_released > 0) begin
        door_cycles_checked++;
      end
    end
  end

  // Hold both resets for the power-up minimum unless told otherwise
  int reset_db_cycles = 4;

  initial begin
    void'($value$plusargs("reset_db_cycles=%d", reset_db_cycles));
    $display("xcheck: both resets low for %0d db_clk cycles from an unknown start", reset_db_cycles);
    repeat (reset_db_cycles) @(posedge db_clk);

    // Release each reset after an edge of its own clock
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge db_clk);
    db_rst_n = 1'b1;
    $display("xcheck: resets released at %0t ps, after %0d clk and %0d db_clk edges in reset",
             $realtime, core_edges_in_reset, door_edges_in_reset);

    // Run idle
    for (int step = 1; step <= 4; step++) begin
      repeat (RUN_CYCLES / 4) @(posedge clk);
      $display("xcheck: %0d clk cycles after release: evt_ready %b evt_credit %b desc_valid %b elig_valid %b db_ready %b",
               step * RUN_CYCLES / 4, evt_ready, evt_credit, desc_valid, elig_valid, db_ready);
    end
    @(negedge clk);
    @(negedge db_clk);
    checking = 1'b0;
    running = 1'b0;

    $display("xcheck: %0d clk and %0d db_clk cycles checked after release", core_cycles_checked, door_cycles_checked);
    $display("xcheck: unknown cycles: evt_ready %0d, evt_credit %0d, desc_valid %0d, elig_valid %0d, db_ready %0d",
             unknown_evt_ready, unknown_evt_credit, unknown_desc_valid, unknown_elig_valid, unknown_db_ready);
    $display("xcheck: desc_data checked in %0d valid cycles (%0d unknown), elig_class and elig_qp in %0d (%0d unknown)",
             desc_valid_cycles, unknown_desc_data, elig_valid_cycles, unknown_elig_fields);
    $display("xcheck: at the end, not judged: %0d of 256 desc_data bits, %0d of 10 elig_class and elig_qp bits, %0d of 8 scan_out bits unknown",
             $countbits(desc_data, 1'bx), $countbits({elig_class, elig_qp}, 1'bx), $countbits(scan_out, 1'bx));
    if (core_cycles_checked == 0 || door_cycles_checked == 0) begin
      $display("xcheck: no cycle was checked");
      failures++;
    end
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d findings", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
