// Context store arbiter: allocation writes and checker lookups, one SRAM access a cycle.
module tgx_ctx (
  input  logic              clk,
  input  logic [7:0]        port_clk,         // each port's gated clock, for its return registers
  input  logic              core_reset,
  input  logic [7:0]        port_tick,

  // PORT REQUESTS
  input  logic [7:0]        ctx_req,
  input  logic [7:0][7:0]   ctx_tag,
  input  logic [7:0]        tag_req,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0][127:0] tag_ctx,          // bits 127:85 are zero from the port
  // verilator lint_on UNUSEDSIGNAL

  // PORT RESPONSES
  output logic [7:0]        ctx_ack,
  output logic [7:0]        ctx_owned,
  output logic [7:0][127:0] ctx_data,
  output logic [7:0]        tag_grant,
  output logic [7:0][7:0]   tag_grant_tag,
  output logic [7:0]        tag_cancel,

  // TAG POOL
  input  logic              ffs_valid,
  input  logic [7:0]        ffs_tag,
  input  logic [7:0]        may_allocate,
  input  logic [7:0]        alloc_cancel,     // the port is stopping, or flushing after a link reset
  output logic              alloc_take,
  output logic [2:0]        alloc_port,
  output logic [7:0]        check_tag,
  input  logic              check_allocated,

  // CONTEXT SRAM
  output logic              ram_enable,
  output logic              ram_write,
  output logic [7:0]        ram_address,
  output logic [127:0]      ram_write_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]      ram_read_data,    // bits 95:88 are written as zero
  // verilator lint_on UNUSEDSIGNAL

  // TIME
  output logic [31:0]       time_count,
  output logic [31:0]       time_now,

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

  // TIME
  logic [31:0] time_next;

  assign time_next = time_count + 32'd1;

  // The port copy is loaded with the next count, so the ports see the same value as TIME.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      time_count <= '0;
      time_now <= '0;
    end else begin
      time_count <= time_next;
      time_now <= time_next;
    end
  end

  // PORT BOUNDARY
  logic [7:0]       lookup_capture;
  logic [7:0][7:0]  lookup_tag;
  logic [7:0]       alloc_capture;
  logic [7:0][84:0] alloc_context;
  logic [7:0]       lookup_return;
  logic [7:0]       grant_return;
  logic [7:0]       cancel_return;
  logic             read_owned;
  logic [7:0]       read_tag;
  logic [116:0]     read_data_west;   // ports 0 to 3
  logic [116:0]     read_data_east;   // ports 4 to 7

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic         lookup_valid;
    logic [7:0]   lookup_tag_held;
    logic         alloc_valid;
    logic [84:0]  alloc_context_held;
    logic         ack;
    logic         owned;
    logic [116:0] data;
    logic         grant;
    logic [7:0]   grant_tag;
    logic         cancel;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        lookup_valid <= 1'b0;
        alloc_valid <= 1'b0;
      end else begin
        lookup_valid <= ctx_req[port] & port_tick[port];
        alloc_valid <= tag_req[port] & port_tick[port];
      end
    end

    // The port holds a request's payload until the response, so the copies run freely.
    always_ff @(posedge clk) begin
      lookup_tag_held <= ctx_tag[port];
      alloc_context_held <= tag_ctx[port][84:0];
    end

    // The return registers run on the port's gated clock. The hold on the SRAM stage opens the
    // edge that loads a response, and the hold on the read data stage the edge that clears it.
    always_ff @(posedge port_clk[port]) begin
      if (core_reset) begin
        ack <= 1'b0;
        owned <= 1'b0;
        grant <= 1'b0;
        cancel <= 1'b0;
      end else begin
        ack <= lookup_return[port];
        owned <= lookup_return[port] & read_owned;
        grant <= grant_return[port];
        cancel <= cancel_return[port];
      end
    end

    // Return data is valid only with its acknowledge.
    always_ff @(posedge port_clk[port]) begin
      data <= (port < 4 ? read_data_west : read_data_east) & {117{lookup_return[port]}};
      grant_tag <= read_tag & {8{grant_return[port]}};
    end

    assign lookup_capture[port] = lookup_valid;
    assign lookup_tag[port] = lookup_tag_held;
    assign alloc_capture[port] = alloc_valid;
    assign alloc_context[port] = alloc_context_held;
    assign ctx_ack[port] = ack;
    assign ctx_owned[port] = owned;
    assign ctx_data[port] = {data[116:85], 11'b0, data[84:0]};
    assign tag_grant[port] = grant;
    assign tag_grant_tag[port] = grant_tag;
    assign tag_cancel[port] = cancel;
  end

  // ARBITRATION
  logic [7:0] lookup_pending;
  logic [7:0] alloc_pending;
  logic [7:0] lookup_request;
  logic [7:0] alloc_waiting;
  logic [7:0] alloc_request;
  logic [7:0] lookup_above_last;
  logic [7:0] alloc_above_last;
  logic       alloc_turn;
  logic       lookup_any;
  logic       alloc_any;
  logic       take_lookup;
  logic [7:0] lookup_grant;
  logic [7:0] alloc_grant;
  logic [7:0] cancel_request;
  logic [7:0] selected_tag;

  assign lookup_request = lookup_capture | lookup_pending;
  assign alloc_waiting = alloc_capture | alloc_pending;
  assign alloc_request = alloc_waiting & may_allocate & {8{ffs_valid}} & ~alloc_cancel;
  assign lookup_any = lookup_request != 8'h00;
  assign alloc_any = alloc_request != 8'h00;
  assign alloc_take = alloc_any & (!lookup_any | alloc_turn);
  assign take_lookup = lookup_any & !alloc_take;
  assign lookup_grant = take_lookup ? pick_round_robin(lookup_request, lookup_above_last) : 8'h00;
  assign alloc_grant = alloc_take ? pick_round_robin(alloc_request, alloc_above_last) : 8'h00;
  assign alloc_port = encode(alloc_grant);

  // A stopping or flushing port may still wait for an allocation that its limit or an empty
  // pool would hold forever. The request is withdrawn at once and answered on the port's own
  // cancel line, which needs no store cycle, so a busy store cannot delay a stop.
  assign cancel_request = alloc_waiting & alloc_cancel;

  always_comb begin
    selected_tag = '0;
    for (int p = 0; p < 8; p++)
      if (lookup_grant[p])
        selected_tag = selected_tag | lookup_tag[p];
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_pending <= '0;
      alloc_pending <= '0;
      lookup_above_last <= '1;
      alloc_above_last <= '1;
      alloc_turn <= 1'b0;
    end else begin
      lookup_pending <= lookup_request & ~lookup_grant;
      alloc_pending <= alloc_waiting & ~alloc_grant & ~cancel_request;
      if (take_lookup)
        lookup_above_last <= ~({lookup_grant[6:0], 1'b0} - 8'h01);
      if (alloc_take)
        alloc_above_last <= ~({alloc_grant[6:0], 1'b0} - 8'h01);
      if (lookup_any & alloc_any)
        alloc_turn <= take_lookup;
    end
  end

  // ARBITER REGISTER
  logic       access_valid;
  logic       access_alloc;
  logic [2:0] access_port;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_valid <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      access_valid <= alloc_take | take_lookup;
      ram_enable <= alloc_take | take_lookup;
      ram_write <= alloc_take;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      ram_address <= ffs_tag;
      access_alloc <= 1'b1;
      access_port <= alloc_port;
    end else if (take_lookup) begin
      ram_address <= selected_tag;
      access_alloc <= 1'b0;
      access_port <= encode(lookup_grant);
    end
  end

  // SRAM CYCLE
  // The context is taken from the port's held request, which cannot change before its grant
  // returns. The owner port goes into reserved bits 87:85 of the stored word, so a lookup of an
  // allocated tag finds its current owner there, and the return path drives those bits as zero.
  assign ram_write_data = {time_count, 8'h00, access_port, alloc_context[access_port]};
  assign check_tag = ram_address;

  logic       sram_valid;
  logic       sram_alloc;
  logic [2:0] sram_port;
  logic [7:0] sram_tag;
  logic       sram_allocated;

  always_ff @(posedge clk) begin
    if (core_reset)
      sram_valid <= 1'b0;
    else
      sram_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      sram_alloc <= access_alloc;
      sram_port <= access_port;
      sram_tag <= ram_address;
      sram_allocated <= check_allocated;
    end
  end

  // READ DATA REGISTER
  logic sram_owned;

  assign sram_owned = sram_valid && !sram_alloc && sram_allocated && ram_read_data[87:85] == sram_port;

  // The return port is decoded here into one flop per port and kind, so each port's return
  // registers hang off a flop of their own instead of a shared compare across the row.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_return <= '0;
      grant_return <= '0;
      cancel_return <= '0;
    end else begin
      cancel_return <= cancel_request;
      for (int p = 0; p < 8; p++) begin
        lookup_return[p] <= sram_valid && !sram_alloc && sram_port == 3'(p);
        grant_return[p] <= sram_valid && sram_alloc && sram_port == 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sram_valid) begin
      read_owned <= sram_owned;
      read_tag <= sram_tag;
    end
  end

  // Read data is taken only in the cycle after an owned lookup, which also keeps the
  // contents of tags that were never written away from the ports.
  // It is held twice, one copy for the return registers of ports 0 to 3 and one for ports 4
  // to 7, because a single register drove 83 fF across the whole width once routed. Keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk) begin
    read_data_west <= {ram_read_data[127:96], ram_read_data[84:0]} & {117{sram_owned}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    read_data_east <= {ram_read_data[127:96], ram_read_data[84:0]} & {117{sram_owned}};
  end

  // GATE HOLD
  always_comb begin
    port_hold = lookup_capture | lookup_pending | alloc_capture | alloc_pending | ctx_ack | tag_grant | tag_cancel;
    port_hold[access_port] = port_hold[access_port] | access_valid;
    port_hold[sram_port] = port_hold[sram_port] | sram_valid;
    port_hold = port_hold | lookup_return | grant_return | cancel_return;
  end

  // ASSERTIONS
  logic [7:0]   checked_outstanding;
  logic [255:0] checked_written;
  logic         checked_granted;
  logic [7:0]   checked_granted_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      checked_outstanding <= '0;
      checked_written <= '0;
      checked_granted <= 1'b0;
    end else begin
      checked_outstanding <= (checked_outstanding | alloc_capture) & ~tag_grant & ~tag_cancel;
      checked_granted <= alloc_take;
      checked_granted_tag <= ffs_tag;
      if (alloc_take)
        checked_written[ffs_tag] <= 1'b0;
      if (ram_enable & ram_write)
        checked_written[ram_address] <= 1'b1;
    end
  end

  // The checks start only after a reset has been seen, because a simulation
  // from a random state runs some cycles before the synchronizer settles.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (!core_reset && checks_armed) begin
      a_one_request: assert ((alloc_capture & checked_outstanding) == 8'h00);
      a_one_grant: assert ((tag_grant & ~checked_outstanding) == 8'h00);
      a_one_cancel: assert ((tag_cancel & ~checked_outstanding) == 8'h00);
      a_grant_or_cancel: assert ((tag_grant & tag_cancel) == 8'h00);
      a_grant_writes: assert (checked_granted == (ram_enable & ram_write));
      a_grant_tag: assert (!checked_granted || ram_address == checked_granted_tag);
      a_lookup_after_write: assert (!(ram_enable & !ram_write & check_allocated) || checked_written[ram_address]);
    end
  end

endmodule
