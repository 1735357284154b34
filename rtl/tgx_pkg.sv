// Field layouts and payload pattern shared by the port partition and the top.
package tgx_pkg;

  // FRAME HEADER
  typedef struct packed {
    logic [2:0]  reserved;
    logic        op;
    logic [11:0] nlb;
    logic [7:0]  tag;
    logic [39:0] lba;
  } header_t;

  // COMMAND DESCRIPTOR
  typedef struct packed {
    logic [15:0] stride;
    logic [15:0] count;
    logic [31:0] seed;
    logic [9:0]  reserved;
    logic        wait_flag;    // "wait" is a keyword
    logic        op;
    logic [11:0] nlb;
    logic [39:0] lba;
  } descriptor_t;

  // TAG CONTEXT
  typedef struct packed {
    logic [31:0] grant_time;
    logic [10:0] reserved;
    logic        op;
    logic [11:0] nlb;
    logic [31:0] seed;
    logic [39:0] lba;
  } context_t;

  // MISMATCH RECORD
  typedef struct packed {
    logic [14:0] check_time;
    logic [2:0]  port;
    logic [7:0]  tag;
    logic [5:0]  beat;
    logic [31:0] lba;
    logic [63:0] data;
  } record_t;

  // RECEIVE ENTRY
  typedef struct packed {
    logic [5:0]  beat;         // payload beat within the sector, 0 on a header
    logic        eof;
    logic        sof;
    logic [63:0] data;
  } rx_entry_t;

  // TRANSMIT ENTRY
  typedef struct packed {
    logic        eof;
    logic        sof;
    logic [63:0] data;
  } tx_entry_t;

  // PAYLOAD PATTERN
  localparam logic [31:0] PATTERN_TAPS = 32'h80200003;

  function automatic logic [31:0] pattern_start(input logic [31:0] seed, input logic [39:0] lba);
    logic [31:0] state;
    state = seed ^ lba[31:0] ^ {24'h000000, lba[39:32]};
    if (state == 32'h00000000)
      state = 32'h00000001;
    return state;
  endfunction

  function automatic logic [31:0] pattern_step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? PATTERN_TAPS : 32'h00000000);
  endfunction

  function automatic logic [63:0] pattern_beat(input logic [5:0] beat, input logic [23:0] lba_low, input logic [31:0] state);
    return {2'b00, beat, lba_low, state};
  endfunction

endpackage
