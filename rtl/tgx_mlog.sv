// Mismatch logger: the eight record queues and register reads share the log SRAM.
module tgx_mlog (
  input  logic              clk,
  input  logic [7:0]        port_clk,         // each port's gated clock, for its acknowledge
  input  logic              core_reset,
  input  logic [7:0]        port_tick,

  // PORT RECORDS
  input  logic [7:0]        log_req,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0][127:0] log_record,       // bits 112:110 are filled here
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]        log_ack,

  // REGISTER ACCESS
  input  logic              read_req,
  input  logic [7:0]        read_record,
  input  logic [1:0]        read_word,
  output logic              read_ack,
  output logic [31:0]       read_data,
  input  logic              clear,
  output logic [8:0]        log_count,
  output logic [15:0]       log_lost,
  output logic              full_set,

  // SRAM
  output logic              ram_enable,
  output logic              ram_write,
  output logic [7:0]        ram_address,
  output logic [127:0]      ram_write_data,
  input  logic [127:0]      ram_read_data,

  output logic              ram_next,
  output logic [7:0]        port_hold
);

  function automatic logic [7:0] pick_round_robin(input logic [7:0] request, input logic [7:0] above_last);
    logic [7:0] upper;
    upper = request & above_last;
    if (upper != 8'h00)
      return upper & (~upper + 8'h01);
    return request & (~request + 8'h01);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++)
      if (one_hot[i])
        index = index | 3'(i);
    return index;
  endfunction

  // PORT BOUNDARY
  logic [7:0]        record_capture;
  logic [7:0][124:0] record_held;
  logic [7:0]        ack_port;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic         record_valid;
    logic [124:0] record;
    logic         ack;

    always_ff @(posedge clk) begin
      if (core_reset)
        record_valid <= 1'b0;
      else
        record_valid <= log_req[port] & port_tick[port];
    end

    // On the port's gated clock. The arbitration hold opens the edge that loads the acknowledge,
    // and the write hold the edge that clears it.
    always_ff @(posedge port_clk[port]) begin
      if (core_reset)
        ack <= 1'b0;
      else
        ack <= ack_port[port];
    end

    // The port holds its queue head until the acknowledge, so the copy runs freely.
    always_ff @(posedge clk) begin
      record <= {log_record[port][127:113], log_record[port][109:0]};
    end

    assign record_capture[port] = record_valid;
    assign record_held[port] = record;
    assign log_ack[port] = ack;
  end

  // ARBITRATION
  logic [7:0] record_pending;
  logic [7:0] record_request;
  logic [7:0] record_grant;
  logic [7:0] above_last;
  logic       read_pending;
  logic       record_any;
  logic       record_turn;
  logic       take_record;
  logic       take_read;
  logic       log_full;
  logic       read_held;

  assign record_request = record_capture | record_pending;
  assign record_any = record_request != 8'h00;
  assign take_record = record_any & (!read_pending | record_turn);
  assign take_read = read_pending & !take_record;
  assign record_grant = take_record ? pick_round_robin(record_request, above_last) : 8'h00;
  assign log_full = log_count[8];
  assign read_held = 9'(read_record) < log_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      record_pending <= '0;
      above_last <= '1;
      read_pending <= 1'b0;
      record_turn <= 1'b0;
    end else begin
      record_pending <= record_request & ~record_grant;
      if (take_record)
        above_last <= ~({record_grant[6:0], 1'b0} - 8'h01);
      read_pending <= read_req | (read_pending & !take_read);
      if (record_any & read_pending)
        record_turn <= take_read;
    end
  end

  // COUNTS
  // A clear in the cycle a record is taken wins, so that record is lost and not counted.
  always_ff @(posedge clk) begin
    if (core_reset | clear) begin
      log_count <= '0;
      log_lost <= '0;
      full_set <= 1'b0;
    end else begin
      full_set <= take_record & (log_full | log_count == 9'd255);
      if (take_record & !log_full)
        log_count <= log_count + 9'd1;
      if (take_record & log_full & log_lost != 16'hFFFF)
        log_lost <= log_lost + 16'd1;
    end
  end

  // ARBITER REGISTER
  logic [2:0] write_port;
  logic       read_valid;
  logic       read_empty;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_valid <= 1'b0;
      read_empty <= 1'b0;
    end else begin
      ram_enable <= (take_record & !log_full) | (take_read & read_held);
      ram_write <= take_record & !log_full;
      read_valid <= take_read & read_held;
      read_empty <= take_read & !read_held;
    end
  end

  always_ff @(posedge clk) begin
    if (take_record) begin
      ram_address <= log_count[7:0];
      write_port <= encode(record_grant);
    end else if (take_read) begin
      ram_address <= read_record;
    end
  end

  // SRAM CYCLE
  // The record comes from the port's held entry, which stays until its acknowledge. A
  // one-hot select, set only in the write cycle, picks it by AND and OR, so that no select
  // decoded from write_port has to reach all eight held records within the write cycle.
  logic [7:0]   write_select;
  logic [124:0] write_record;

  always_ff @(posedge clk) begin
    if (core_reset)
      write_select <= '0;
    else
      write_select <= record_grant;
  end

  always_comb begin
    write_record = '0;
    for (int p = 0; p < 8; p++)
      write_record = write_record | (record_held[p] & {125{write_select[p]}});
  end

  assign ram_write_data = {write_record[124:110], write_port, write_record[109:0]};
  assign ack_port = write_select;

  // READ RESPONSE
  logic read_data_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_data_valid <= 1'b0;
      read_ack <= 1'b0;
    end else begin
      read_data_valid <= read_valid;
      read_ack <= read_data_valid | read_empty;
    end
  end

  // Records at or above the count read as zero.
  always_ff @(posedge clk) begin
    read_data <= ram_read_data[32*read_word +: 32] & {32{read_data_valid}};
  end

  // GATE HOLD
  assign ram_next = record_any | read_pending;

  assign port_hold = record_request | log_ack | write_select;

endmodule
