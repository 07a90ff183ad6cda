// Shared widths and field positions of the de-jitter block.
package djr_pkg;

  // STREAMS AND SEQUENCE WINDOW
  localparam int MAX_STREAMS = 6;
  localparam int STREAM_W    = 3;
  localparam int SEQ_W       = 16;
  localparam int SLOT_W      = 6;             // 64 slots per stream
  localparam int NUM_SLOTS   = 1 << SLOT_W;
  localparam int DUE_W       = 12;            // due time in 8 ns units
  localparam int DELAY_W     = 12;

  // REORDER BUFFER
  localparam int PAGE_W      = 9;             // 512 pages of 4 words
  localparam int NUM_PAGES   = 1 << PAGE_W;
  localparam int WADDR_W     = 11;            // 2048 words of 128 bits
  localparam int DESC_W      = 7;             // 128 packet descriptors
  localparam int NUM_DESCS   = 1 << DESC_W;
  localparam int LEN_W       = 11;            // payload bytes, header word included
  localparam int MAX_PAYLOAD = 1460;

  // INGRESS FIFO WORD
  localparam int WORD_W      = 128;
  localparam int FW_SOP      = 128;
  localparam int FW_EOP      = 129;
  localparam int FW_ERR      = 130;
  localparam int FW_LAST_LSB = 131;           // valid bytes minus one, 4 bits
  localparam int FW_STR_LSB  = 135;           // stream index, 3 bits
  localparam int FIFO_W      = 138;

  // SLOT STATES
  localparam logic [1:0] SLOT_EMPTY    = 2'd0;
  localparam logic [1:0] SLOT_FILLING  = 2'd1;
  localparam logic [1:0] SLOT_COMPLETE = 2'd2;

  // PLAYOUT RECORDS TO THE READER
  localparam logic [1:0] REL_RELEASE = 2'd0;
  localparam logic [1:0] REL_LOSS    = 2'd1;
  localparam logic [1:0] REL_DISCARD = 2'd2;

  // COEFFICIENT SIDEBAND
  localparam int CU_LOST     = 0;             // precinct lost, conceal it
  localparam int CU_LOW      = 1;             // low band, stored for the next row
  localparam int CU_SOL      = 2;             // first beat of a band line
  localparam int CU_SOP      = 3;             // first beat of a precinct
  localparam int CU_FROW     = 4;             // first precinct row of a frame
  localparam int CU_STR_LSB  = 5;             // stream index, 3 bits
  localparam int COEF_USER_W = 8;

endpackage
