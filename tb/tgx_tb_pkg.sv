package tgx_tb_pkg;
  import tgx_model_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // FAILURE COUNT
  int failures = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 12)
      $display("%0.1f ns FAIL %s", $realtime, text);
  endfunction

  // Response as the drive sends it: a command's answer, or a frame the bench injects.
  class response;
    logic [63:0] beats[$];
    command_t    command;
    logic [7:0]  tag;
    bit          answer;         // answers an outstanding command and ends it
    bit          open_end;       // last beat goes out without eof
    bit          stray;          // beats outside any frame, neither sof nor eof
    bit          port_error;
    int          mismatches;
    longint      ready_cycle;
  endclass

  // Fault applied to the next read or write answer of a drive.
  typedef enum {
    FAULT_NONE,
    FAULT_CORRUPT,               // flip bits of one payload beat
    FAULT_LONG,                  // one beat more than the command demands
    FAULT_SHORT,                 // one beat less
    FAULT_CUT                    // stop after some payload beats without eof, the next frame follows
  } fault_t;

  // State of one drive model, shared between its module and the test sequences.
  class drive_control;
    int            port;

    // answer timing
    int            latency;      // link cycles from the end of a command frame
    int            latency_spread;
    bit            reorder;
    int            tx_stall_percent;
    int            rx_gap_percent;
    bit            hold;         // answer nothing, keep commands outstanding
    bit            keep_stale;   // go on answering through a core reset until the link reset
    bit            scramble_header;  // fill every header field but the tag with noise
    bit            ready_follows_valid;  // raise tx_ready only in the cycle after tx_valid
    bit            strict_rx_ready;  // every frame is at full-rate length, so rx_ready must stay 1
    int            corrupt_percent;  // chance that a read payload beat has its bit 0 flipped
    bit            header_only;  // answer every read with its header alone, a length error

    // expected commands
    program_model  prog;
    int            tag_limit;
    logic [31:0]   sector_seed[logic [39:0]];

    // outstanding commands and queued frames
    response       pending[$];
    response       injected[$];
    logic [7:0]    answered[$];  // tags of finished answers, newest last
    logic [7:0]    aborted[$];   // tags dropped by the last link reset
    fault_t        fault;
    logic [63:0]   fault_mask;
    int            fault_beat;

    // reset state as the bench applies it
    bit            armed;        // checks start once the power-on reset has acted
    bit            core_abort;
    int            allow;        // answers let through while hold is set
    int            in_progress;  // answer being sent
    int            latency_floor;

    // counts
    port_scoreboard score;
    longint        commands_seen;
    longint        answers_sent;
    longint        reordered;    // answers sent ahead of an older ready one
    longint        cycle;
    int            window_cycles;
    bit            window_on;
    longint        window_tx;
    longint        window_rx;
    bit            timing_on;    // record when each transmit header transfers
    realtime       header_times[$];

    function new(int port_number);
      port = port_number;
      prog = new();
      score = new(port_number);
      defaults();
      tag_limit = TAG_LIMIT_RESET;
      commands_seen = 0;
      answers_sent = 0;
      reordered = 0;
      cycle = 0;
      window_on = 0;
      timing_on = 0;
      armed = 0;
      core_abort = 0;
      allow = 0;
      in_progress = 0;
      latency_floor = latency;
    endfunction

    function void set_latency(int cycles, int spread);
      latency = cycles;
      latency_spread = spread;
      if (cycles < latency_floor)
        latency_floor = cycles;
    endfunction

    function void clear_counts();
      score.clear();
      latency_floor = latency;
    endfunction

    function void defaults();
      latency = 40;
      latency_spread = 0;
      reorder = 0;
      tx_stall_percent = 0;
      rx_gap_percent = 0;
      hold = 0;
      keep_stale = 0;
      scramble_header = 0;
      ready_follows_valid = 0;
      strict_rx_ready = 0;
      corrupt_percent = 0;
      header_only = 0;
      fault = FAULT_NONE;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (pending[k])
        if (pending[k].answer)
          count++;
      return count;
    endfunction

    function void set_fault(fault_t kind, int beat, logic [63:0] mask);
      fault = kind;
      fault_beat = beat;
      fault_mask = mask;
    endfunction

    // Seed of the data a sector holds; sectors never written hold the pattern of the reading command.
    function logic [31:0] stored_seed(logic [39:0] lba, logic [31:0] fallback);
      return sector_seed.exists(lba) ? sector_seed[lba] : fallback;
    endfunction

    function void store(command_t command);
      for (int s = 0; s < sectors(command); s++)
        sector_seed[command.lba + 40'(s)] = command.seed;
    endfunction
  endclass

  drive_control drives[PORTS];
  tag_tracker   tags_in_flight;
  real          link_periods[PORTS];

  function automatic void create_drives();
    tags_in_flight = new();
    for (int p = 0; p < PORTS; p++)
      drives[p] = new(p);
  endfunction

  // Frame with a given tag and header fields, for injected answers.
  function automatic response make_frame(logic [7:0] tag, command_t command, int length);
    response frame;
    payload_stream payload;
    frame = new();
    frame.command = command;
    frame.tag = tag;
    frame.answer = 0;
    frame.open_end = 0;
    frame.stray = 0;
    frame.port_error = 1;
    frame.mismatches = 0;
    frame.ready_cycle = 0;
    frame.beats.push_back(command_header(command, tag));
    payload = new(command.seed, command.lba);
    for (int k = 1; k < length; k++)
      frame.beats.push_back(payload.next());
    return frame;
  endfunction

  function automatic response make_stray(int length);
    response beats;
    beats = new();
    beats.answer = 0;
    beats.open_end = 1;
    beats.stray = 1;
    beats.port_error = 0;
    beats.mismatches = 0;
    beats.ready_cycle = 0;
    for (int k = 0; k < length; k++)
      beats.beats.push_back({$urandom, $urandom});
    return beats;
  endfunction

endpackage
