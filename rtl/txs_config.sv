// Global registers

module txs_config
  import txs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Access from P3 of the context pipeline
  input  logic                  write_valid,
  input  logic                  read_valid,
  input  logic [7:0]            register_index,
  input  logic [15:0]           write_data,
  input  logic [1:0]            byte_enable,
  output logic [63:0]           read_data,

  // Sticky flags raised elsewhere
  input  logic [ERROR_BITS-1:0] error_set,

  // Status sources
  input  logic [4:0]            wait_occupancy,
  input  logic [4:0]            credits_in_use,

  // Class weights for the arbiter
  output logic [7:0]            r2t_weight,
  output logic [7:0]            cmd_weight
);

  logic [ERROR_BITS-1:0] error;

  // Decode the register
  logic select_weight;
  logic select_error;
  logic select_status;
  logic register_invalid;

  assign select_weight = register_index == REG_CLASS_WEIGHT;
  assign select_error = register_index == REG_ERROR;
  assign select_status = register_index == REG_STATUS;
  assign register_invalid = ~select_weight & ~select_error & ~select_status;

  // Merge a weight write under its byte enables and reject a weight of 0
  logic [7:0] r2t_weight_merged;
  logic [7:0] cmd_weight_merged;
  logic       weight_write;
  logic       weight_reject;

  assign r2t_weight_merged = byte_enable[0] ? write_data[7:0] : r2t_weight;
  assign cmd_weight_merged = byte_enable[1] ? write_data[15:8] : cmd_weight;
  assign weight_write = write_valid & select_weight;
  assign weight_reject = (r2t_weight_merged == 8'd0) | (cmd_weight_merged == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2t_weight <= 8'd2;
      cmd_weight <= 8'd2;
    end else if (weight_write && !weight_reject) begin
      r2t_weight <= r2t_weight_merged;
      cmd_weight <= cmd_weight_merged;
    end
  end

  // Set and clear the sticky flags; a flag raised in the cycle of its clear stays set
  logic [ERROR_BITS-1:0] error_clear;
  logic [ERROR_BITS-1:0] error_raise;

  assign error_clear = (write_valid & select_error & byte_enable[0]) ? write_data[ERROR_BITS-1:0] : '0;

  always_comb begin
    error_raise = error_set;
    error_raise[ERROR_CONFIG_REJECTED] = error_set[ERROR_CONFIG_REJECTED] | (weight_write & weight_reject);
    error_raise[ERROR_INVALID_TARGET] = error_set[ERROR_INVALID_TARGET] | ((write_valid | read_valid) & register_invalid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_raise;
    end
  end

  // Read
  always_comb begin
    read_data = '0;
    if (select_weight) begin
      read_data[15:0] = {cmd_weight, r2t_weight};
    end else if (select_error) begin
      read_data[ERROR_BITS-1:0] = error;
    end else if (select_status) begin
      read_data[4:0] = wait_occupancy;
      read_data[12:8] = credits_in_use;
    end
  end

endmodule
