// Coyote-TXS shared constants

package txs_pkg;

  // Sizes
  localparam int DESC_FIFO_DEPTH = 4;
  localparam int QP_COUNT = 256;
  localparam int QP_BITS = 8;
  localparam int WAIT_DEPTH = 16;
  localparam int R2T_CREDITS = 16;
  localparam int MACRO_COUNT = 8;

  typedef enum logic [0:0] {
    CLASS_R2T = 1'b0,
    CLASS_CMD = 1'b1
  } class_e;

  // Macro indices, one 64-bit word of the QP record each
  localparam int MACRO_CONN0 = 0;
  localparam int MACRO_CONN1 = 1;
  localparam int MACRO_CONN2 = 2;
  localparam int MACRO_CONN3 = 3;
  localparam int MACRO_R2T0 = 4;
  localparam int MACRO_R2T1 = 5;
  localparam int MACRO_CMD0 = 6;
  localparam int MACRO_CMD1 = 7;

  // Event types
  localparam logic [3:0] EVT_ACK = 4'd1;
  localparam logic [3:0] EVT_COMPLETION = 4'd2;
  localparam logic [3:0] EVT_R2T = 4'd3;
  localparam logic [3:0] EVT_CONFIG_WRITE = 4'd4;
  localparam logic [3:0] EVT_CONFIG_READ = 4'd5;

  // Event fields, common
  localparam int EVT_TYPE_MSB = 127;
  localparam int EVT_TYPE_LSB = 124;
  localparam int EVT_QP_MSB = 119;
  localparam int EVT_QP_LSB = 112;

  // Event fields, ACK
  localparam int EVT_ACK_NUMBER_MSB = 63;
  localparam int EVT_ACK_NUMBER_LSB = 32;
  localparam int EVT_ACK_WINDOW_MSB = 31;
  localparam int EVT_ACK_WINDOW_LSB = 0;

  // Event fields, completion
  localparam int EVT_COMPLETION_COUNT_MSB = 15;
  localparam int EVT_COMPLETION_COUNT_LSB = 0;

  // Event fields, R2T
  localparam int EVT_R2T_COMMAND_MSB = 111;
  localparam int EVT_R2T_COMMAND_LSB = 96;
  localparam int EVT_R2T_TAG_MSB = 95;
  localparam int EVT_R2T_TAG_LSB = 80;
  localparam int EVT_R2T_OFFSET_MSB = 63;
  localparam int EVT_R2T_OFFSET_LSB = 32;
  localparam int EVT_R2T_LENGTH_MSB = 31;
  localparam int EVT_R2T_LENGTH_LSB = 0;

  // Event fields, configuration
  localparam int EVT_CFG_TARGET_MSB = 111;
  localparam int EVT_CFG_TARGET_LSB = 108;
  localparam int EVT_CFG_REGISTER_MSB = 103;
  localparam int EVT_CFG_REGISTER_LSB = 96;
  localparam int EVT_CFG_BYTE_ENABLE_MSB = 71;
  localparam int EVT_CFG_BYTE_ENABLE_LSB = 64;
  localparam int EVT_CFG_DATA_MSB = 63;
  localparam int EVT_CFG_DATA_LSB = 0;

  // Configuration targets; the pipeline decodes memory words by the low bits
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [3:0] TARGET_CONN0 = 4'd0;
  localparam logic [3:0] TARGET_CONN3 = 4'd3;
  localparam logic [3:0] TARGET_R2T0 = 4'd4;
  localparam logic [3:0] TARGET_R2T1 = 4'd5;
  localparam logic [3:0] TARGET_CMD0 = 4'd6;
  localparam logic [3:0] TARGET_CMD1 = 4'd7;
  /* verilator lint_on UNUSEDPARAM */
  localparam logic [3:0] TARGET_QP_CONTROL = 4'd8;
  localparam logic [3:0] TARGET_GLOBAL = 4'd9;

  // Global registers
  localparam logic [7:0] REG_CLASS_WEIGHT = 8'h00;
  localparam logic [7:0] REG_ERROR = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;

  // ERROR bits
  localparam int ERROR_R2T_REJECTED = 0;
  localparam int ERROR_CONFIG_REJECTED = 1;
  localparam int ERROR_UNKNOWN_EVENT = 2;
  localparam int ERROR_CREDIT_OVERRUN = 3;
  localparam int ERROR_INVALID_TARGET = 4;
  localparam int ERROR_BITS = 5;

  // Per-QP error_flags bits
  localparam int QP_ERROR_BEYOND_BUFFER = 0;
  localparam int QP_ERROR_COMMAND_ID = 1;
  localparam int QP_ERROR_ZERO_LENGTH = 2;
  localparam int QP_ERROR_CONFIG_REJECTED = 3;

  // Connection context slice 0
  localparam int CONN_SND_NXT_LSB = 0;
  localparam int CONN_SND_UNA_LSB = 32;

  // Connection context slice 1
  localparam int CONN_SND_WND_LSB = 0;
  localparam int CONN_MAX_DATA_LENGTH_LSB = 32;

  // Connection context slice 2
  localparam int CONN_SPLIT_MIN_LSB = 0;
  localparam int CONN_CAPSULE_LENGTH_LSB = 32;
  localparam int CONN_PDU_OVERHEAD_LSB = 48;
  localparam int CONN_HEADER_DIGEST_BIT = 56;
  localparam int CONN_DATA_DIGEST_BIT = 57;

  // Connection context slice 3
  localparam int CONN_SQ_SIZE_LSB = 0;
  localparam int CONN_CREDIT_INIT_LSB = 16;
  localparam int CONN_ERROR_FLAGS_LSB = 32;

  // R2T table words
  localparam int R2T_TAG_LSB = 0;
  localparam int R2T_COMMAND_LSB = 16;
  localparam int R2T_OFFSET_LSB = 32;
  localparam int R2T_REMAINING_LSB = 0;
  localparam int R2T_VALID_BIT = 32;

  // Command data context words
  localparam int CMD_BUFFER_HANDLE_LSB = 0;
  localparam int CMD_BUFFER_SHIFT_LSB = 0;

  // QP control word
  localparam int CONTROL_ENABLE_BIT = 0;
  localparam int CONTROL_R2T_REQUEST_BIT = 1;
  localparam int CONTROL_CMD_REQUEST_BIT = 2;
  localparam int CONTROL_SQ_HEAD_LSB = 16;
  localparam int CONTROL_SQ_TAIL_LSB = 32;
  localparam int CONTROL_CREDIT_LSB = 48;

  // Descriptor types
  localparam logic [1:0] DESC_CAPSULE = 2'd0;
  localparam logic [1:0] DESC_H2CDATA = 2'd1;
  localparam logic [1:0] DESC_READ_RESPONSE = 2'd2;

  // Descriptor fields
  localparam int DESC_TYPE_MSB = 255;
  localparam int DESC_TYPE_LSB = 254;
  localparam int DESC_LAST_BIT = 253;
  localparam int DESC_HEADER_DIGEST_BIT = 252;
  localparam int DESC_DATA_DIGEST_BIT = 251;
  localparam int DESC_QP_MSB = 247;
  localparam int DESC_QP_LSB = 240;
  localparam int DESC_COMMAND_MSB = 239;
  localparam int DESC_COMMAND_LSB = 224;
  localparam int DESC_TARGET_MSB = 239;
  localparam int DESC_TARGET_LSB = 236;
  localparam int DESC_REGISTER_MSB = 231;
  localparam int DESC_REGISTER_LSB = 224;
  localparam int DESC_TAG_MSB = 223;
  localparam int DESC_TAG_LSB = 208;
  localparam int DESC_OFFSET_MSB = 207;
  localparam int DESC_OFFSET_LSB = 176;
  localparam int DESC_LENGTH_MSB = 175;
  localparam int DESC_LENGTH_LSB = 144;
  localparam int DESC_SEQUENCE_MSB = 143;
  localparam int DESC_SEQUENCE_LSB = 112;
  localparam int DESC_ADDRESS_MSB = 111;
  localparam int DESC_ADDRESS_LSB = 48;
  localparam int DESC_READ_DATA_MSB = 63;
  localparam int DESC_READ_DATA_LSB = 0;

  // Window arithmetic, wide enough for eight 32-bit operands with sign
  localparam int WINDOW_BITS = 36;

  typedef logic [WINDOW_BITS-1:0] window_t;

  // Add eight operands in a carry-save tree with one carry chain at the end
  function automatic window_t window_sum(
    input window_t a,
    input window_t b,
    input window_t c,
    input window_t d,
    input window_t e,
    input window_t f,
    input window_t g,
    input window_t h
  );
    window_t sum0;
    window_t carry0;
    window_t sum1;
    window_t carry1;
    window_t sum2;
    window_t carry2;
    window_t sum3;
    window_t carry3;
    window_t sum4;
    window_t carry4;
    window_t sum5;
    window_t carry5;
    sum0 = a ^ b ^ c;
    carry0 = ((a & b) | (a & c) | (b & c)) << 1;
    sum1 = d ^ e ^ f;
    carry1 = ((d & e) | (d & f) | (e & f)) << 1;
    sum2 = sum0 ^ carry0 ^ sum1;
    carry2 = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
    sum3 = carry1 ^ g ^ h;
    carry3 = ((carry1 & g) | (carry1 & h) | (g & h)) << 1;
    sum4 = sum2 ^ carry2 ^ sum3;
    carry4 = ((sum2 & carry2) | (sum2 & sum3) | (carry2 & sum3)) << 1;
    sum5 = sum4 ^ carry4 ^ carry3;
    carry5 = ((sum4 & carry4) | (sum4 & carry3) | (carry4 & carry3)) << 1;
    return sum5 + carry5;
  endfunction

  // Test the sign of seven operands plus one that arrives late, which enters
  // the last carry-save level
  function automatic logic window_late_nonnegative(
    input window_t a,
    input window_t b,
    input window_t c,
    input window_t d,
    input window_t e,
    input window_t f,
    input window_t g,
    input window_t late
  );
    window_t sum0;
    window_t carry0;
    window_t sum1;
    window_t carry1;
    window_t sum2;
    window_t carry2;
    window_t sum3;
    window_t carry3;
    window_t sum4;
    window_t carry4;
    window_t total;
    sum0 = a ^ b ^ c;
    carry0 = ((a & b) | (a & c) | (b & c)) << 1;
    sum1 = d ^ e ^ f;
    carry1 = ((d & e) | (d & f) | (e & f)) << 1;
    sum2 = sum0 ^ carry0 ^ sum1;
    carry2 = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
    sum3 = carry1 ^ g ^ sum2;
    carry3 = ((carry1 & g) | (carry1 & sum2) | (g & sum2)) << 1;
    sum4 = sum3 ^ carry3 ^ carry2;
    carry4 = ((sum3 & carry3) | (sum3 & carry2) | (carry3 & carry2)) << 1;
    total = (sum4 ^ carry4 ^ late) + (((sum4 & carry4) | (sum4 & late) | (carry4 & late)) << 1);
    return ~total[WINDOW_BITS-1];
  endfunction

  // Test the sign of an eight-operand sum
  function automatic logic window_nonnegative(
    input window_t a,
    input window_t b,
    input window_t c,
    input window_t d,
    input window_t e,
    input window_t f,
    input window_t g,
    input window_t h
  );
    window_t total;
    total = window_sum(a, b, c, d, e, f, g, h);
    return ~total[WINDOW_BITS-1];
  endfunction

  // Widen an operand that is added
  function automatic window_t window_plus(input logic [33:0] value);
    return {{(WINDOW_BITS-34){1'b0}}, value};
  endfunction

  // Widen an operand that is subtracted, leaving its +1 to the constant
  function automatic window_t window_minus(input logic [33:0] value);
    return ~{{(WINDOW_BITS-34){1'b0}}, value};
  endfunction

  // Constant operand: the +1 of each subtraction, less 2^32 when the flight wrapped
  function automatic window_t window_constant(input int unsigned count, input logic wrapped);
    return {{(WINDOW_BITS-32){wrapped}}, 32'(count)};
  endfunction

endpackage
