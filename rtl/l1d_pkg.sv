// Diadem-L1D sizes
package l1d_pkg;

  localparam int BANK_QUEUE_DEPTH = 5;
  localparam int L2_CREDITS = 8;
  localparam int REPLAY_ENTRIES = 16;
  localparam int NUM_BANKS = 8;
  localparam int NUM_LOAD_PORTS = 4;
  localparam int READY_FREE_MIN = 10;
  localparam logic [31:0] ID_WORD = 32'hD1AD_0001;

endpackage
