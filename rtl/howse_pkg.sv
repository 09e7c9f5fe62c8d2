// Howse-EQ shared sizes and formats
package howse_pkg;

  // Complex MAC units in each partition (1 to 3)
  localparam int MAC_UNITS = 2;

  // Bins and partitions
  localparam int ENGINES = 8;
  localparam int BINS = 512;
  localparam int BINS_PER_ENGINE = BINS / ENGINES;
  localparam int ADDR_BITS = 6;
  localparam int INDEX_BITS = 9;

  // One bin is 80 complex MAC slots. Three units would allow 27 cycles, but
  // the update's dependency chain needs about 63 cycles for two bins, so we
  // pace them at 32.
  localparam int BIN_SLOTS = 80;
  localparam int OCCUPANCY = (MAC_UNITS == 1) ? 80 : (MAC_UNITS == 2) ? 40 : 32;

  // Sample and result widths
  localparam int SAMPLE_BITS = 12;
  localparam int WORD_BITS = 16;
  localparam int LANES = 4;
  localparam int EXP_BITS = 6;

  // bc_valid to rt_valid: input register, SRAM read and read register,
  // y = W x issue cycles, MAC pipeline, output register
  localparam int Y_ISSUE = (16 + MAC_UNITS - 1) / MAC_UNITS;
  localparam int ENGINE_LATENCY = 1 + 2 + Y_ISSUE + 4 + 1;

  // Error powers follow y on their own valid, a fixed number of cycles later
  localparam int ERR_DELAY = (MAC_UNITS == 1) ? 25 : (MAC_UNITS == 2) ? 24 : 7;

  // MAC datapath: 17-bit a operand (1/lambda reaches 2.0), 16-bit b operand,
  // 42-bit accumulators (alpha carries lambda shifted by up to 39 bits)
  localparam int COEF_BITS = 17;
  localparam int ACC_BITS = 42;
  localparam int SHIFT_BITS = 5;

  // MAC operand sources: a takes x, e, k and the two scalars, b the rest
  typedef enum logic [2:0] {
    SRC_W,
    SRC_P,
    SRC_X,
    SRC_PI,
    SRC_E,
    SRC_K,
    SRC_RECIP,
    SRC_SCALE
  } mac_source_t;

  // Accumulator start value
  typedef enum logic [2:0] {
    BASE_ACC,
    BASE_ZERO,
    BASE_P,
    BASE_W,
    BASE_TERM,
    BASE_LINK
  } mac_base_t;

  // Result destinations
  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_LANE,
    DEST_PI,
    DEST_K,
    DEST_U,
    DEST_V,
    DEST_W,
    DEST_ALPHA
  } mac_dest_t;

  // Operands of one MAC operation as issued to a unit
  typedef struct packed {
    logic                  valid;
    logic                  ctx;
    mac_source_t           a_source;
    logic [3:0]            a_index;
    mac_source_t           b_source;
    logic [3:0]            b_index;
    logic                  conj;
    logic                  negate;
    mac_base_t             base;
    logic [3:0]            base_index;
    logic [SHIFT_BITS-1:0] shift;
  } mac_select_t;

  // One MAC operation with the destination of its result
  typedef struct packed {
    mac_select_t           select;
    mac_dest_t             dest;
    logic [3:0]            dest_index;
  } mac_op_t;

  // Result write of one unit, aligned with its accumulator
  typedef struct packed {
    logic      valid;
    logic      ctx;
    mac_dest_t dest;
    logic [3:0] index;
  } mac_write_t;

endpackage
