package tgx_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int PORTS = 8;
  localparam int TAGS = 256;
  localparam int DESCRIPTORS = 256;
  localparam int BEATS_PER_SECTOR = 64;
  localparam int LOG_RECORDS = 256;
  localparam int TAG_LIMIT_RESET = 32;

  localparam logic [31:0] ID_VALUE = 32'h5447_5801;
  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;   // x^32 + x^22 + x^2 + x + 1, Galois form

  // MINIMUM RESET LENGTHS
  localparam int CORE_RESET_CYCLES = 128;   // core cycles
  localparam int LINK_RESET_CYCLES = 16;    // link cycles
  localparam int APB_RESET_CYCLES = 4;      // apb cycles

  // GLOBAL REGISTERS
  localparam logic [16:0] REG_ID = 17'h00000;
  localparam logic [16:0] REG_INT_STATUS = 17'h00004;
  localparam logic [16:0] REG_INT_ENABLE = 17'h00008;
  localparam logic [16:0] REG_LOG_STATUS = 17'h0000C;
  localparam logic [16:0] REG_LOG_CTRL = 17'h00010;
  localparam logic [16:0] REG_TIME = 17'h00014;
  localparam logic [16:0] REG_TAGS_FREE = 17'h00018;

  // PORT REGISTER OFFSETS
  localparam logic [7:0] PORT_CTRL = 8'h00;
  localparam logic [7:0] PORT_STATUS = 8'h04;
  localparam logic [7:0] PORT_TAG_LIMIT = 8'h08;
  localparam logic [7:0] PORT_FREE_ERRORS = 8'h0C;
  localparam logic [7:0] PORT_PROG = 8'h40;
  localparam logic [7:0] PORT_PSTATE = 8'h44;
  localparam logic [7:0] PORT_STATS_CTRL = 8'h48;
  localparam logic [7:0] PORT_CMDS = 8'h50;
  localparam logic [7:0] PORT_TX_BEATS_LO = 8'h54;
  localparam logic [7:0] PORT_TX_BEATS_HI = 8'h58;
  localparam logic [7:0] PORT_RX_BEATS_LO = 8'h5C;
  localparam logic [7:0] PORT_RX_BEATS_HI = 8'h60;
  localparam logic [7:0] PORT_FRAMES = 8'h64;
  localparam logic [7:0] PORT_MISMATCHES = 8'h68;
  localparam logic [7:0] PORT_DROPPED = 8'h6C;
  localparam logic [7:0] PORT_PORT_ERRORS = 8'h70;
  localparam logic [7:0] PORT_LAT_SUM_LO = 8'h74;
  localparam logic [7:0] PORT_LAT_SUM_HI = 8'h78;
  localparam logic [7:0] PORT_LAT_MAX = 8'h7C;

  // REGISTER FIELDS
  localparam int STATUS_RUN = 0;
  localparam int STATUS_STOP_PENDING = 1;
  localparam int STATUS_DRAINED = 2;
  localparam int STATUS_LINK_IDLE = 3;
  localparam int STATUS_LINK_RESET_NEEDED = 4;
  localparam int STATUS_TAG_RETURN = 5;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0010;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_STOP = 32'h2;

  localparam logic [31:0] INT_LOG_FULL = 32'h0100_0000;
  localparam logic [31:0] INT_ALL = 32'h01FF_FFFF;

  // ADDRESSES

  function automatic logic [16:0] port_address(int port, logic [7:0] offset);
    return 17'h01000 + 17'(port * 'h100) + 17'(offset);
  endfunction

  function automatic logic [16:0] descriptor_address(int port, int index, int word);
    return 17'h08000 + 17'(port * 'h1000) + 17'(index * 16) + 17'(word * 4);
  endfunction

  function automatic logic [16:0] log_address(int record, int word);
    return 17'h10000 + 17'(record * 16) + 17'(word * 4);
  endfunction

  function automatic logic [31:0] int_done(int port);
    return 32'h1 << port;
  endfunction

  function automatic logic [31:0] int_error(int port);
    return 32'h100 << port;
  endfunction

  function automatic logic [31:0] int_mismatch(int port);
    return 32'h1_0000 << port;
  endfunction

  function automatic logic [8:0] status_tags_held(logic [31:0] status);
    return status[24:16];
  endfunction

  // FRAME AND DESCRIPTOR LAYOUTS

  typedef struct packed {
    logic [2:0]  reserved;
    logic        op;
    logic [11:0] nlb;
    logic [7:0]  tag;
    logic [39:0] lba;
  } header_t;

  typedef struct packed {
    logic [15:0] stride;
    logic [15:0] count;
    logic [31:0] seed;
    logic [9:0]  reserved;
    logic        wait_flag;
    logic        op;
    logic [11:0] nlb;
    logic [39:0] lba;
  } descriptor_t;

  typedef struct packed {
    logic [14:0] time_low;
    logic [2:0]  port;
    logic [7:0]  tag;
    logic [5:0]  beat;
    logic [31:0] lba;
    logic [63:0] data;
  } record_t;

  localparam logic OP_WRITE = 1'b0;
  localparam logic OP_READ = 1'b1;

  typedef struct packed {
    logic [39:0] lba;
    logic [11:0] nlb;
    logic        op;
    logic [31:0] seed;
    logic        wait_flag;    // first command of a descriptor with wait set
    logic [7:0]  descriptor;
    logic [16:0] index;        // command number within the descriptor
  } command_t;

  function automatic descriptor_t make_descriptor(logic [39:0] lba, int sectors, logic op,
                                                  logic wait_flag, logic [31:0] seed,
                                                  int commands, int stride);
    descriptor_t descriptor;
    descriptor = '0;
    descriptor.lba = lba;
    descriptor.nlb = 12'(sectors - 1);
    descriptor.op = op;
    descriptor.wait_flag = wait_flag;
    descriptor.seed = seed;
    descriptor.count = 16'(commands - 1);
    descriptor.stride = 16'(stride);
    return descriptor;
  endfunction

  function automatic logic [31:0] descriptor_word(descriptor_t descriptor, int word);
    logic [127:0] bits;
    bits = descriptor;
    return bits[32 * word +: 32];
  endfunction

  // Command i of a descriptor, with the LBA wrapping at 2^40
  function automatic command_t descriptor_command(descriptor_t descriptor, int unsigned i, int index);
    command_t command;
    command.lba = descriptor.lba + 40'(i) * 40'(descriptor.stride);
    command.nlb = descriptor.nlb;
    command.op = descriptor.op;
    command.seed = descriptor.seed;
    command.wait_flag = descriptor.wait_flag && i == 0;
    command.descriptor = 8'(index);
    command.index = 17'(i);
    return command;
  endfunction

  function automatic logic [63:0] make_header(logic [39:0] lba, logic [7:0] tag, logic [11:0] nlb, logic op);
    header_t header;
    header = '0;
    header.lba = lba;
    header.tag = tag;
    header.nlb = nlb;
    header.op = op;
    return header;
  endfunction

  function automatic logic [63:0] command_header(command_t command, logic [7:0] tag);
    return make_header(command.lba, tag, command.nlb, command.op);
  endfunction

  function automatic int sectors(command_t command);
    return int'(command.nlb) + 1;
  endfunction

  function automatic int tx_frame_beats(command_t command);
    return command.op == OP_READ ? 1 : 1 + BEATS_PER_SECTOR * sectors(command);
  endfunction

  function automatic int rx_frame_beats(command_t command);
    return command.op == OP_READ ? 1 + BEATS_PER_SECTOR * sectors(command) : 1;
  endfunction

  function automatic bit same_command(command_t expected, header_t header);
    return header.lba == expected.lba && header.nlb == expected.nlb && header.op == expected.op
           && header.reserved == 3'b000;
  endfunction

  function automatic string command_text(command_t command);
    string name;
    if (command.op == OP_READ)
      name = "read";
    else
      name = "write";
    return $sformatf("%s lba=%0h sectors=%0d seed=%08h desc=%0d cmd=%0d", name, command.lba, sectors(command),
                     command.seed, command.descriptor, command.index);
  endfunction

  // PAYLOAD PATTERN

  function automatic logic [31:0] pattern_start(logic [31:0] seed, logic [39:0] lba);
    logic [31:0] state;
    state = seed ^ lba[31:0] ^ {24'h000000, lba[39:32]};
    return state == 32'h0 ? 32'h1 : state;
  endfunction

  // Seed whose start state at this LBA is zero, so the state 1 replaces it
  function automatic logic [31:0] zero_start_seed(logic [39:0] lba);
    return lba[31:0] ^ {24'h000000, lba[39:32]};
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? LFSR_TAPS : 32'h0);
  endfunction

  function automatic logic [63:0] pattern_word(logic [39:0] lba, int beat, logic [31:0] state);
    return {2'b00, 6'(beat), lba[23:0], state};
  endfunction

  function automatic logic [63:0] pattern_beat(logic [31:0] seed, logic [39:0] lba, int beat);
    logic [31:0] state;
    state = pattern_start(seed, lba);
    for (int step = 0; step < beat; step++)
      state = lfsr_step(state);
    return pattern_word(lba, beat, state);
  endfunction

  // Payload of a frame, beat after beat over its sectors.
  class payload_stream;
    logic [31:0] seed;
    logic [39:0] lba;
    int          beat;
    logic [31:0] state;

    function new(logic [31:0] command_seed, logic [39:0] first_lba);
      seed = command_seed;
      lba = first_lba;
      beat = 0;
      state = pattern_start(seed, lba);
    endfunction

    function logic [63:0] next();
      logic [63:0] word;
      word = pattern_word(lba, beat, state);
      beat++;
      if (beat == BEATS_PER_SECTOR) begin
        beat = 0;
        lba = lba + 40'd1;
        state = pattern_start(seed, lba);
      end else begin
        state = lfsr_step(state);
      end
      return word;
    endfunction
  endclass

  // EXPECTED FRAMES

  function automatic void tx_frame(command_t command, logic [7:0] tag, ref logic [63:0] beats[$]);
    payload_stream payload;
    beats.delete();
    beats.push_back(command_header(command, tag));
    payload = new(command.seed, command.lba);
    for (int k = 1; k < tx_frame_beats(command); k++)
      beats.push_back(payload.next());
  endfunction

  // Response frame as a drive that stores seeds per sector would return it.
  function automatic void rx_frame(command_t command, logic [7:0] tag, ref logic [63:0] beats[$]);
    payload_stream payload;
    beats.delete();
    beats.push_back(command_header(command, tag));
    payload = new(command.seed, command.lba);
    for (int k = 1; k < rx_frame_beats(command); k++)
      beats.push_back(payload.next());
  endfunction

  // PROGRAM EXPANSION

  class program_model;
    descriptor_t store[DESCRIPTORS];
    int          first;
    int          last;
    bit          repeat_flag;
    int          current;
    int unsigned issued;         // commands of the current descriptor
    bit          finished;

    function new();
      foreach (store[d])
        store[d] = '0;
      first = 0;
      last = 0;
      repeat_flag = 0;
      start();
    endfunction

    function void set_program(int first_index, int last_index, bit repeat_program);
      first = first_index;
      last = last_index;
      repeat_flag = repeat_program;
    endfunction

    function logic [31:0] prog_word();
      return {15'h0, repeat_flag, 8'(last), 8'(first)};
    endfunction

    function void start();
      current = first;
      issued = 0;
      finished = 0;
    endfunction

    // Descriptors run first to last, wrapping at 255, and again from first with repeat.
    function bit next(output command_t command);
      command = '0;
      if (finished)
        return 0;
      command = descriptor_command(store[current], issued, current);
      if (issued == int'(store[current].count)) begin
        issued = 0;
        if (current == last) begin
          current = first;
          finished = !repeat_flag;
        end else begin
          current = (current + 1) % DESCRIPTORS;
        end
      end else begin
        issued++;
      end
      return 1;
    endfunction
  endclass

  // STATISTICS

  typedef struct packed {
    logic [31:0] cmds;
    logic [47:0] tx_beats;
    logic [47:0] rx_beats;
    logic [31:0] frames;
    logic [31:0] mismatches;
    logic [31:0] dropped;
    logic [31:0] port_errors;
    logic [15:0] free_errors;
  } port_counts_t;

  // Expected counters of one port, kept from what the drive model saw on the streams.
  class port_scoreboard;
    int           port;
    port_counts_t expected;
    record_t      records[$];    // expected mismatch records, time field not compared
    int           outstanding;

    function new(int port_number);
      port = port_number;
      clear();
    endfunction

    function void clear();
      expected = '0;
      records.delete();
    endfunction

    function void command_sent(int beats);
      expected.cmds += 32'd1;
      expected.tx_beats += 48'(beats);
    endfunction

    function void response_sent(int beats, bit port_error, int mismatches);
      expected.rx_beats += 48'(beats);
      if (port_error)
        expected.port_errors += 32'd1;
      else
        expected.frames += 32'd1;
      expected.mismatches += 32'(mismatches);
    endfunction

    function void stray_sent(int beats);
      expected.rx_beats += 48'(beats);
    endfunction

    function void mismatch(logic [63:0] data, logic [39:0] lba, int beat, logic [7:0] tag);
      records.push_back(make_record(data, lba, beat, tag, port, 15'h0));
    endfunction

    function string compare(port_counts_t seen);
      string text;
      text = "";
      if (seen.cmds != expected.cmds)
        text = {text, $sformatf(" CMDS %0d/%0d", seen.cmds, expected.cmds)};
      if (seen.tx_beats != expected.tx_beats)
        text = {text, $sformatf(" TX_BEATS %0d/%0d", seen.tx_beats, expected.tx_beats)};
      if (seen.rx_beats != expected.rx_beats)
        text = {text, $sformatf(" RX_BEATS %0d/%0d", seen.rx_beats, expected.rx_beats)};
      if (seen.frames != expected.frames)
        text = {text, $sformatf(" FRAMES %0d/%0d", seen.frames, expected.frames)};
      if (seen.mismatches != expected.mismatches)
        text = {text, $sformatf(" MISMATCHES %0d/%0d", seen.mismatches, expected.mismatches)};
      if (seen.dropped != expected.dropped)
        text = {text, $sformatf(" DROPPED %0d/%0d", seen.dropped, expected.dropped)};
      if (seen.port_errors != expected.port_errors)
        text = {text, $sformatf(" PORT_ERRORS %0d/%0d", seen.port_errors, expected.port_errors)};
      if (seen.free_errors != expected.free_errors)
        text = {text, $sformatf(" FREE_ERRORS %0d/%0d", seen.free_errors, expected.free_errors)};
      return text;
    endfunction
  endclass

  // MISMATCH RECORDS

  function automatic record_t make_record(logic [63:0] data, logic [39:0] lba, int beat, logic [7:0] tag,
                                          int port, logic [14:0] time_low);
    record_t record;
    record.data = data;
    record.lba = lba[31:0];
    record.beat = 6'(beat);
    record.tag = tag;
    record.port = 3'(port);
    record.time_low = time_low;
    return record;
  endfunction

  function automatic bit same_record(record_t expected, record_t seen);
    return seen.data == expected.data && seen.lba == expected.lba && seen.beat == expected.beat
           && seen.tag == expected.tag && seen.port == expected.port;
  endfunction

  function automatic bit same_record_tag(record_t expected, record_t seen);
    return seen.beat == expected.beat && seen.tag == expected.tag && seen.port == expected.port;
  endfunction

  // Record time must lie between two TIME reads that enclose the check.
  function automatic bit record_time_within(record_t seen, logic [31:0] time_before, logic [31:0] time_after);
    logic [14:0] offset;
    logic [31:0] span;
    offset = seen.time_low - time_before[14:0];
    span = time_after - time_before;
    return span < 32'h8000 && {17'h0, offset} <= span;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("port=%0d tag=%0d lba=%08h beat=%0d data=%016h time=%0h", record.port, record.tag,
                     record.lba, record.beat, record.data, record.time_low);
  endfunction

  // TAGS IN FLIGHT

  // Tags between the command frame and the end of its response, over every port.
  class tag_tracker;
    int owner[TAGS];
    int held[PORTS];

    function new();
      foreach (owner[t])
        owner[t] = -1;
      foreach (held[p])
        held[p] = 0;
    endfunction

    function bit take(int port, logic [7:0] tag);
      if (owner[tag] >= 0)
        return 0;
      owner[tag] = port;
      held[port]++;
      return 1;
    endfunction

    function void release_tag(logic [7:0] tag);
      if (owner[tag] >= 0) begin
        held[owner[tag]]--;
        owner[tag] = -1;
      end
    endfunction

    function void release_port(int port);
      foreach (owner[t])
        if (owner[t] == port) begin
          owner[t] = -1;
          held[port]--;
        end
    endfunction

    function int find_free();
      foreach (owner[t])
        if (owner[t] < 0)
          return t;
      return -1;
    endfunction
  endclass

endpackage
