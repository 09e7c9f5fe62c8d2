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

  // One bin is 80 complex MAC slots
  localparam int BIN_SLOTS = 80;
  localparam int OCCUPANCY = (BIN_SLOTS + MAC_UNITS - 1) / MAC_UNITS;

  // Sample and result widths
  localparam int SAMPLE_BITS = 12;
  localparam int WORD_BITS = 16;
  localparam int LANES = 4;
  localparam int EXP_BITS = 6;

  // bc_valid to rt_valid: input register, SRAM read and read register,
  // y = W x issue cycles, MAC pipeline, output register
  localparam int Y_ISSUE = (16 + MAC_UNITS - 1) / MAC_UNITS;
  localparam int ENGINE_LATENCY = 1 + 2 + Y_ISSUE + 4 + 1;

endpackage
