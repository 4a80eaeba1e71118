// Descriptor FIFO outputs as the interface defines them

// desc_data carries a defined value only while desc_valid is high, so it is compared only then.
module descriptor_fifo_defined_outputs
  import txs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reserve,
  output logic         can_reserve,
  input  logic         reserve_return,
  input  logic         push,
  input  logic [255:0] push_data,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data
);

  logic [255:0] data;

  txs_descriptor_fifo u_descriptor_fifo (
    .clk, .rst_n, .scan_en,
    .reserve, .can_reserve, .reserve_return,
    .push, .push_data,
    .desc_valid, .desc_ready,
    .desc_data (data)
  );

  assign desc_data = desc_valid ? data : '0;

endmodule
