// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 32768;
  localparam int RANDOM_BITS = 512;
  localparam int WALKING_GAP = 16;
  localparam realtime HALF_PERIOD = 5.0ns;

  // Clocks in shift mode
  // db_clk runs a quarter period behind clk, so that no edge of the two coincides.
  logic clk = 1'b0;
  logic db_clk = 1'b0;
  logic running = 1'b1;

  initial begin
    while (running) begin
      #(HALF_PERIOD) clk = ~clk;
    end
  end

  initial begin
    #(HALF_PERIOD / 2);
    while (running) begin
      #(HALF_PERIOD) db_clk = ~db_clk;
    end
  end

  // Ports
  logic rst_n = 1'b1;
  logic db_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic scan_in_bit [CHAINS];
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic db_ready;
  logic desc_valid;
  logic elig_valid;
  logic evt_credit;
  logic evt_ready;
  logic [255:0] desc_data;
  logic [1:0] elig_class;
  logic [7:0] elig_qp;

  for (genvar c = 0; c < CHAINS; c++) begin : g_scan_in
    assign scan_in[c] = scan_in_bit[c];
  end

  coyote_txs dut (
    .clk(clk),
    .db_clk(db_clk),
    .db_ready(db_ready),
    .db_rst_n(db_rst_n),
    .db_valid(1'b0),
    .desc_ready(1'b0),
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chains as the layout flow stitched them
  int chain_length [CHAINS];
  bit chain_on_db_clk [CHAINS];
  int longest;
  int cycles;
  int alternating_end;
  int walking_end;
  int random_end;

  task automatic read_chains(input string path);
    int file;
    int count;
    int index;
    int length;
    string header;
    string clock_name;
    string first;
    string last;
    bit seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open %s", path);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    void'($fgets(header, file));
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %s %d %s %s\n", index, clock_name, length, first, last);
      if (count <= 0) begin
        continue;
      end
      if (count != 5 || index < 0 || index >= CHAINS || length < 1
          || !(clock_name == "clk" || clock_name == "db_clk")) begin
        $display("scan: unreadable line in %s near chain %0d", path, index);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
      chain_length[index] = length;
      chain_on_db_clk[index] = (clock_name == "db_clk");
      seen[index] = 1'b1;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $display("scan: chain %0d is missing from %s", c, path);
        $display("SCAN SHIFT FAIL");
        $fatal(1);
      end
    end
  endtask

  // Stimulus and what came out, one bit a shift cycle
  // Each chain gets alternating bits, then a single one among zeros, then its own random bits,
  // so that two chains crossed at equal depth cannot pass for each other.
  bit stimulus [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];

  function automatic bit next_random(inout bit [15:0] state);
    bit out;
    out = state[0];
    state = state >> 1;
    if (out) begin
      state = state ^ 16'hB400;
    end
    return out;
  endfunction

  task automatic build_stimulus();
    bit [15:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 16'hACE1 ^ 16'(c * 4099 + 1);
      for (int k = 0; k < cycles; k++) begin
        if (k < alternating_end) begin
          stimulus[c][k] = bit'((k + c) % 2);
        end else if (k < walking_end) begin
          stimulus[c][k] = (k == alternating_end + WALKING_GAP);
        end else begin
          stimulus[c][k] = next_random(state);
        end
      end
    end
  endtask

  // Shift one chain, sampling scan_out just before the bit that drives scan_in changes
  task automatic shift_chain(input int c);
    for (int k = 0; k < cycles; k++) begin
      if (chain_on_db_clk[c]) begin
        @(negedge db_clk);
      end else begin
        @(negedge clk);
      end
      observed[c][k] = scan_out[c];
      scan_in_bit[c] = stimulus[c][k];
    end
  endtask

  // Find the delay and polarity that reproduce the stimulus at the output
  // The comparison runs from the last cycle back, through the random bits first, so that a
  // wrong delay fails within a few bits.
  function automatic bit reproduces(input int c, input int delay, input bit invert);
    for (int k = cycles - 1; k >= delay; k--) begin
      if (observed[c][k] !== (stimulus[c][k - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Count the bits of one part of the stimulus that arrived as expected
  function automatic int matched(input int c, input int delay, input bit invert,
                                 input int from, input int to);
    int count = 0;
    for (int k = from; k < to; k++) begin
      if (k + delay < cycles && observed[c][k + delay] === (stimulus[c][k] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Find where the walking one came out, as a lone bit with a gap of background bits on each
  // side, which neither the alternating nor, in practice, the random bits give
  function automatic bit lone_bit(input int c, input int k, input bit invert);
    if (observed[c][k] !== (1'b1 ^ invert)) begin
      return 1'b0;
    end
    for (int side = 1; side < WALKING_GAP; side++) begin
      if (observed[c][k - side] !== invert || observed[c][k + side] !== invert) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int walking_one_delay(input int c, input bit invert);
    for (int k = alternating_end + WALKING_GAP; k + WALKING_GAP < cycles; k++) begin
      if (lone_bit(c, k, invert)) begin
        return k - (alternating_end + WALKING_GAP);
      end
    end
    return -1;
  endfunction

  int failures = 0;

  task automatic judge_chain(input int c);
    int expected;
    bit invert;
    int measured = -1;
    bit measured_invert = 1'b0;
    int unknown = 0;
    int alternating_seen;
    int walking_delay;
    int random_seen;
    string verdict;

    expected = chain_length[c];
    invert = bit'(expected % 2);

    for (int delay = 1; delay <= cycles - RANDOM_BITS && measured < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && measured < 0; polarity++) begin
        if (reproduces(c, delay, bit'(polarity))) begin
          measured = delay;
          measured_invert = bit'(polarity);
        end
      end
    end

    for (int k = expected; k < cycles; k++) begin
      if ($isunknown(observed[c][k])) begin
        unknown++;
      end
    end
    alternating_seen = matched(c, expected, invert, 0, alternating_end);
    walking_delay = walking_one_delay(c, measured < 0 ? invert : measured_invert);
    random_seen = matched(c, expected, invert, walking_end, random_end);

    if (measured == expected && measured_invert == invert && unknown == 0) begin
      verdict = "PASS";
    end else begin
      verdict = "FAIL";
      failures++;
    end

    if (measured < 0) begin
      $display("scan: chain %0d on %s: length %0d expected, no delay reproduces the input",
               c, chain_on_db_clk[c] ? "db_clk" : "clk", expected);
    end else begin
      $display("scan: chain %0d on %s: length %0d measured, %0d expected, output %s",
               c, chain_on_db_clk[c] ? "db_clk" : "clk", measured, expected,
               measured_invert ? "inverted" : "true");
    end
    if (walking_delay < 0) begin
      $display("scan: chain %0d pattern: alternating %0d/%0d bits, walking one not seen, random %0d/%0d bits, %0d unknown: %s",
               c, alternating_seen, alternating_end, random_seen, random_end - walking_end, unknown, verdict);
    end else begin
      $display("scan: chain %0d pattern: alternating %0d/%0d bits, walking one out after %0d cycles, random %0d/%0d bits, %0d unknown: %s",
               c, alternating_seen, alternating_end, walking_delay, random_seen, random_end - walking_end, unknown, verdict);
    end
  endtask

  string chains_path;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      scan_in_bit[c] = 1'b0;
    end

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("scan: no +chains=FILE given");
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    read_chains(chains_path);

    // Size the shift to carry every part of the stimulus out of the longest chain
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length[c] > longest) begin
        longest = chain_length[c];
      end
    end
    alternating_end = longest;
    walking_end = alternating_end + longest;
    random_end = walking_end + RANDOM_BITS;
    cycles = random_end + longest + 8;
    if (cycles > MAX_CYCLES) begin
      $display("scan: %0d shift cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end
    build_stimulus();
    $display("scan: longest chain %0d, shifting %0d cycles with scan_en high", longest, cycles);

    // Shift every chain at once
    for (int c = 0; c < CHAINS; c++) begin
      fork
        automatic int chain = c;
        shift_chain(chain);
      join_none
    end
    for (int step = 1; step <= 10; step++) begin
      repeat (cycles / 10) @(negedge clk);
      $display("scan: %0d of %0d cycles shifted", step * (cycles / 10), cycles);
    end
    wait fork;

    for (int c = 0; c < CHAINS; c++) begin
      judge_chain(c);
    end
    running = 1'b0;

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
