// Bayburt-REX package
package rex_pkg;

  // sizing parameter of a tile, 4 to 8 with the planned memories
  localparam int ENGINES = 8;
  localparam int STATES_PER_ENGINE = 64;
  localparam int STATES = ENGINES * STATES_PER_ENGINE;
  localparam int REGISTERS_PER_ENGINE = 8;
  localparam int CLASS_SRAMS = 4;
  localparam int TILES = 6;

  localparam int OFFSET_BITS = 24;
  localparam int COUNT_BITS = 25;
  localparam int DROP_BITS = 24;
  localparam int RECORD_BITS = 64;
  localparam int IMAGE_WORDS = 128;
  localparam int QUEUE_WORDS = 128;
  localparam int FEED_FIFO_DEPTH = 10;
  localparam int RING_BITS = 16;

  // configuration word of a state
  localparam int CFG_WINDOW_LSB = 0;
  localparam int CFG_GLOBAL_SELECT = 8;
  localparam int CFG_LISTEN = 9;
  localparam int CFG_DRIVE = 10;
  localparam int CFG_START = 11;
  localparam int CFG_ACCEPT = 12;
  localparam int CFG_REGISTER_LSB = 13;

  // ring header fields
  localparam int RING_NODE_LSB = 13;
  localparam int RING_WRITE = 12;
  localparam int RING_RESPONSE = 11;
  localparam int RING_ERROR = 10;
  localparam logic [2:0] RING_NODE_ALL = 3'd6;
  localparam logic [2:0] RING_NODE_MASTER = 3'd7;

  // ring node registers
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_MEM_SEL = 8'h01;
  localparam logic [7:0] REG_MEM_ADDR = 8'h02;
  localparam logic [7:0] REG_MEM_CMD = 8'h03;
  localparam logic [7:0] REG_BIST_CTRL = 8'h04;
  localparam logic [7:0] REG_BIST_RESULT = 8'h05;
  localparam logic [7:0] REG_MEM_DATA0 = 8'h10;

endpackage
