// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer i;

  wire addr_known = (^addr_in === 1'b0) || (^addr_in === 1'b1);
  wire we_known = (we_in === 1'b0) || (we_in === 1'b1);

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      // Idle, read data is lost
      rd_out <= {BITS{1'bx}};
    end else if (ce_in === 1'b1 && addr_known && we_known) begin
      // Access, reading the old word
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      // Unknown control, corrupt what a write could have reached
      rd_out <= {BITS{1'bx}};
      if (we_in !== 1'b0) begin
        if (addr_known) begin
          mem[addr_in] <= {BITS{1'bx}};
        end else begin
          for (i = 0; i < WORD_DEPTH; i = i + 1)
            mem[i] <= {BITS{1'bx}};
        end
      end
    end
  end

endmodule
