// Descriptor FIFO

module txs_descriptor_fifo
  import txs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Reservation at issue, and its return by a null build
  input  logic         reserve,
  output logic         can_reserve,
  input  logic         reserve_return,

  // Push in P3
  input  logic         push,
  input  logic [255:0] push_data,

  // Descriptor port
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data
);

  // The output register holds one entry and the store the rest
  localparam int STORE_DEPTH = DESC_FIFO_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(DESC_FIFO_DEPTH + 1);

  // Count entries reserved or held
  logic [COUNT_BITS-1:0] used;
  logic                  pop;

  assign pop = desc_valid & desc_ready;
  assign can_reserve = used < COUNT_BITS'(DESC_FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used + COUNT_BITS'(reserve) - COUNT_BITS'(reserve_return) - COUNT_BITS'(pop);
    end
  end

  // Route a push to the output register when it is free and the store is empty
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic                    store_empty;
  logic                    output_free;
  logic                    load_output;
  logic                    store_write;
  logic                    store_read;

  assign store_empty = stored == '0;
  assign output_free = ~desc_valid | pop;
  assign load_output = output_free & (~store_empty | push);
  assign store_read = output_free & ~store_empty;
  assign store_write = push & ~(output_free & store_empty);

  // Step a pointer around the store
  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(STORE_DEPTH - 1)) begin
      step = '0;
    end else begin
      step = pointer + POINTER_BITS'(1);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      desc_valid <= 1'b0;
    end else begin
      if (store_write) begin
        write_pointer <= step(write_pointer);
      end
      if (store_read) begin
        read_pointer <= step(read_pointer);
      end
      stored <= stored + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
      desc_valid <= ~output_free | ~store_empty | push;
    end
  end

  // Store entries, one clock gate each
  logic [255:0] store [STORE_DEPTH];

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : entry
    logic         entry_clk;
    logic [255:0] data;

    txs_clock_gate u_gate (
      .clk       (clk),
      .enable    ((store_write & (write_pointer == POINTER_BITS'(i))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign store[i] = data;
  end

  // Output register
  logic output_clk;

  txs_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (load_output | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // Select the store entry by compare, since the depth need not be a power of two
  logic [255:0] store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_pointer == POINTER_BITS'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    desc_data <= store_empty ? push_data : store_head;
  end

  // Reservations keep a push from finding every entry held
  push_has_room : assert property (@(posedge clk) disable iff (!rst_n) push |-> (stored != COUNT_BITS'(STORE_DEPTH)) | output_free);
  used_bounded : assert property (@(posedge clk) disable iff (!rst_n) used <= COUNT_BITS'(DESC_FIFO_DEPTH));

endmodule
