// Sizes and field layouts shared by the top and the slices.
package mdu_pkg;

  // SIZING
  localparam int WINDOW_ENTRIES = 24;     // wakeup window depth, 12 to 24; 24 comes nearest the slice estimate
  localparam int VERDICT_DEPTH = 10;      // verdict FIFO per cluster at the top, covers the credit round trip

  // WIDTHS
  localparam int LANES = 4;
  localparam int CLUSTERS = 4;
  localparam int SID_W = 8;               // 7 index bits and a wrap bit
  localparam int SID_IDX_W = 7;
  localparam int SIDS = 128;
  localparam int TAG_W = 9;               // 8 index bits and a wrap bit
  localparam int ADDR_W = 48;
  localparam int PC_W = 48;
  localparam int DATA_W = 64;
  localparam int SIZE_W = 2;              // log2 of the byte count
  localparam int CLUSTER_W = 2;
  localparam int SSID_W = 7;
  localparam int SSIT_ROWS = 256;
  localparam int SSIT_INDEX_W = 10;       // row and field
  localparam int SSIT_TAG_W = 6;
  localparam int FILL_W = 288;
  localparam int SCAN_CHAINS = 16;
  localparam int MACROS = 12;
  localparam int WCREDIT_W = $clog2(WINDOW_ENTRIES + 1);
  localparam int VCREDIT_W = $clog2(VERDICT_DEPTH + 1);

  // SID STATES
  localparam logic [1:0] SID_DONE = 2'd0;
  localparam logic [1:0] SID_ALLOCATED = 2'd1;
  localparam logic [1:0] SID_WRITTEN = 2'd2;

  // TRAINING KINDS
  localparam logic TRAIN_VIOLATION = 1'b0;
  localparam logic TRAIN_WRONG_FORWARD = 1'b1;

  // IDENTIFICATION
  localparam logic [31:0] IDCODE = 32'h10AC_5001;
  localparam logic [31:0] AHB_ID = 32'h4D44_5501;

endpackage
