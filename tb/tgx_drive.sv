module tgx_drive (
  input  int          port,
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        core_rst_n,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_sof,
  input  logic        tx_eof,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_sof,
  output logic        rx_eof
);
  import tgx_model_pkg::*;
  import tgx_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Link edges after a reset asserts by which both streams must have stopped
  localparam int LINK_STOP_EDGES = 2;
  localparam int CORE_STOP_EDGES = 4;

  drive_control  control;

  // TRANSMIT STATE
  bit            tx_in_frame;
  int            tx_beat;
  int            tx_length;
  bit            tx_known;
  command_t      tx_command;
  logic [7:0]    tx_tag;
  logic [63:0]   tx_expected[$];
  bit            last_valid;
  bit            last_ready;
  logic [65:0]   last_beat;

  // RECEIVE STATE
  response       rx_answer;
  int            rx_beat;

  // RESET STATE
  int            link_reset_edges;
  int            core_reset_edges;
  bit            in_link_reset;

  initial begin
    tx_in_frame = 1'b0;
    tx_beat = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    rx_answer = null;
    rx_beat = 0;
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
    in_link_reset = 1'b0;
    link_reset_edges = 0;
    core_reset_edges = 0;
  end

  function automatic int answers_outstanding();
    return control.outstanding() + ((rx_answer != null && rx_answer.answer) ? 1 : 0);
  endfunction

  // ANSWER BUILD
  function automatic response build_answer(response entry);
    logic [31:0]   seed;
    logic [63:0]   expected;
    logic [63:0]   word;
    payload_stream sent;
    payload_stream wanted;
    header_t       header;
    command_t      command;
    int            payload_beats;

    command = entry.command;
    header = command_header(command, entry.tag);
    if (control.scramble_header) begin
      header.lba = 40'({$urandom, $urandom});
      header.nlb = 12'($urandom);
      header.op = 1'($urandom);
      header.reserved = 3'($urandom);
    end
    entry.beats.delete();
    entry.beats.push_back(header);
    entry.mismatches = 0;
    entry.port_error = 0;
    entry.open_end = 0;
    entry.stray = 0;

    if (command.op == OP_WRITE) begin
      control.store(command);
      if (control.fault == FAULT_LONG) begin
        entry.beats.push_back({$urandom, $urandom});
        entry.port_error = 1;
        control.fault = FAULT_NONE;
      end
      return entry;
    end

    if (control.header_only) begin
      entry.port_error = 1;
      return entry;
    end

    payload_beats = BEATS_PER_SECTOR * sectors(command);
    wanted = new(command.seed, command.lba);
    sent = null;
    for (int k = 0; k < payload_beats; k++) begin
      if (k % BEATS_PER_SECTOR == 0) begin
        seed = control.stored_seed(command.lba + 40'(k / BEATS_PER_SECTOR), command.seed);
        sent = new(seed, command.lba + 40'(k / BEATS_PER_SECTOR));
      end
      expected = wanted.next();
      word = sent.next();
      if (control.fault == FAULT_CORRUPT && k == control.fault_beat)
        word = word ^ control.fault_mask;
      if (control.corrupt_percent > 0 && $urandom_range(99) < control.corrupt_percent)
        word = word ^ 64'h1;
      entry.beats.push_back(word);
      if (word != expected)
        entry.mismatches++;
    end

    case (control.fault)
      FAULT_CORRUPT: control.fault = FAULT_NONE;
      FAULT_LONG: begin
        entry.beats.push_back(wanted.next());
        entry.port_error = 1;
        control.fault = FAULT_NONE;
      end
      FAULT_SHORT: begin
        void'(entry.beats.pop_back());
        entry.port_error = 1;
        control.fault = FAULT_NONE;
      end
      FAULT_CUT: begin
        while (entry.beats.size() > 1 + control.fault_beat)
          void'(entry.beats.pop_back());
        entry.open_end = 1;
        entry.port_error = 1;
        control.fault = FAULT_NONE;
      end
      default: ;
    endcase
    if (entry.port_error)
      entry.mismatches = 0;
    return entry;
  endfunction

  // Expected records of an answer, in beat order.
  function automatic void expect_records(response frame);
    logic [63:0] wanted[$];
    if (frame.port_error || frame.mismatches == 0)
      return;
    rx_frame(frame.command, frame.tag, wanted);
    for (int k = 1; k < frame.beats.size(); k++) begin
      if (frame.beats[k] != wanted[k])
        control.score.mismatch(frame.beats[k], frame.command.lba + 40'((k - 1) / BEATS_PER_SECTOR),
                               (k - 1) % BEATS_PER_SECTOR, frame.tag);
    end
  endfunction

  function automatic void finish_answer(response frame);
    if (!control.core_abort && frame.stray) begin
      control.score.stray_sent(frame.beats.size());
    end else if (!control.core_abort) begin
      control.score.response_sent(frame.beats.size(), frame.port_error, frame.mismatches);
      expect_records(frame);
    end
    if (frame.answer && !control.core_abort) begin
      tags_in_flight.release_tag(frame.tag);
      control.answered.push_back(frame.tag);
      control.answers_sent++;
    end
  endfunction

  function automatic response next_answer();
    int ready[$];
    int pick;
    response entry;
    if (control.injected.size() != 0)
      return control.injected.pop_front();
    if (control.hold && control.allow == 0)
      return null;
    foreach (control.pending[k])
      if (control.pending[k].ready_cycle <= control.cycle)
        ready.push_back(k);
    if (ready.size() == 0)
      return null;
    pick = control.reorder ? ready[$urandom_range(ready.size() - 1)] : ready[0];
    if (!control.reorder && pick != 0)
      return null;
    if (pick != ready[0])
      control.reordered++;
    entry = control.pending[pick];
    control.pending.delete(pick);
    if (control.hold)
      control.allow--;
    return build_answer(entry);
  endfunction

  // LINK RESET
  function automatic void drop_all();
    control.aborted.delete();
    foreach (control.pending[k])
      if (control.pending[k].answer)
        control.aborted.push_back(control.pending[k].tag);
    if (rx_answer != null && rx_answer.answer)
      control.aborted.push_back(rx_answer.tag);
    control.pending.delete();
    control.injected.delete();
    tags_in_flight.release_port(port);
    control.prog.finished = 1;
    rx_answer = null;
    tx_in_frame = 0;
    tx_beat = 0;
    last_valid = 0;
  endfunction

  // TRANSMIT CHECK
  task automatic watch_transmit();
    header_t header;
    logic [63:0] expected;
    response entry;
    bit transfer;

    transfer = tx_valid && tx_ready;

    if (last_valid && !last_ready && (!tx_valid || {tx_sof, tx_eof, tx_data} != last_beat))
      fail($sformatf("port %0d: transmit beat changed or withdrawn before its transfer", port));
    if (tx_in_frame && !tx_valid)
      fail($sformatf("port %0d: gap inside a transmit frame after beat %0d", port, tx_beat));
    if (tx_valid && !tx_in_frame) begin
      if (!tx_sof)
        fail($sformatf("port %0d: transmit frame starts without sof", port));
      tx_in_frame = 1;
      tx_beat = 0;
    end
    last_valid = tx_valid;
    last_ready = tx_ready;
    last_beat = {tx_sof, tx_eof, tx_data};
    if (!transfer)
      return;

    if (control.window_on)
      control.window_tx++;

    if (tx_beat == 0) begin
      if (control.timing_on)
        control.header_times.push_back($realtime);
      header = tx_data;
      tx_tag = header.tag;
      tx_known = control.prog.next(tx_command);
      if (!tx_known) begin
        tx_command = '0;
        tx_command.lba = header.lba;
        tx_command.nlb = header.nlb;
        tx_command.op = header.op;
        fail($sformatf("port %0d: command %s beyond the end of its program", port, command_text(tx_command)));
      end else if (!same_command(tx_command, header)) begin
        fail($sformatf("port %0d: header %016h, expected %016h (%s)", port, tx_data,
                       command_header(tx_command, header.tag), command_text(tx_command)));
      end
      if (tx_command.wait_flag && answers_outstanding() != 0)
        fail($sformatf("port %0d: wait command sent with %0d earlier commands outstanding", port,
                       answers_outstanding()));
      if (answers_outstanding() + 1 > control.tag_limit)
        fail($sformatf("port %0d: %0d commands outstanding, tag limit %0d", port, answers_outstanding() + 1,
                       control.tag_limit));
      if (!tags_in_flight.take(port, header.tag))
        fail($sformatf("port %0d: tag %0d sent while port %0d still holds it", port, header.tag,
                       tags_in_flight.owner[header.tag]));
      tx_length = tx_frame_beats(tx_command);
      tx_frame(tx_command, header.tag, tx_expected);
      control.commands_seen++;
    end else begin
      expected = tx_beat < tx_expected.size() ? tx_expected[tx_beat] : 64'h0;
      if (tx_sof)
        fail($sformatf("port %0d: sof inside a transmit frame", port));
      if (tx_data != expected)
        fail($sformatf("port %0d: write payload beat %0d is %016h, expected %016h (%s)", port, tx_beat - 1,
                       tx_data, expected, command_text(tx_command)));
    end
    tx_beat++;

    if (tx_eof != (tx_beat == tx_length))
      fail($sformatf("port %0d: eof %0b at beat %0d of a %0d-beat frame", port, tx_eof, tx_beat, tx_length));
    if (tx_eof || tx_beat == tx_length) begin
      control.score.command_sent(tx_beat);
      entry = new();
      entry.command = tx_command;
      entry.tag = tx_tag;
      entry.answer = 1;
      entry.ready_cycle = control.cycle + control.latency +
                          (control.latency_spread > 0 ? $urandom_range(control.latency_spread) : 0);
      control.pending.push_back(entry);
      tx_in_frame = 0;
      tx_beat = 0;
    end
  endtask

  // RECEIVE DRIVE
  task automatic drive_receive();
    bit transfer;
    transfer = rx_valid && rx_ready && rx_answer != null;
    if (transfer) begin
      if (control.window_on)
        control.window_rx++;
      rx_beat++;
      if (rx_beat == rx_answer.beats.size()) begin
        finish_answer(rx_answer);
        rx_answer = null;
      end
    end

    if (rx_answer == null && !(control.core_abort && !control.keep_stale)) begin
      rx_answer = next_answer();
      rx_beat = 0;
    end

    if (rx_answer == null || (!rx_valid || transfer) && control.rx_gap_percent > 0
                            && $urandom_range(99) < control.rx_gap_percent) begin
      rx_valid <= 1'b0;
      rx_sof <= 1'b0;
      rx_eof <= 1'b0;
    end else begin
      rx_valid <= 1'b1;
      rx_data <= rx_answer.beats[rx_beat];
      rx_sof <= rx_beat == 0 && !rx_answer.stray;
      rx_eof <= rx_beat == rx_answer.beats.size() - 1 && !rx_answer.open_end;
    end
  endtask

  // MAIN LOOP
  always @(posedge link_clk) begin
    if (control == null)
      control = drives[port];

    if (control != null && !control.armed) begin
      tx_ready <= 1'b0;
      rx_valid <= 1'b0;
      rx_sof <= 1'b0;
      rx_eof <= 1'b0;
      link_reset_edges = 0;
      core_reset_edges = 0;
    end else if (control != null) begin
      control.cycle++;

      // quiet streams in reset
      link_reset_edges = link_rst_n ? 0 : link_reset_edges + 1;
      core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
      if (link_reset_edges > LINK_STOP_EDGES && (tx_valid || rx_ready))
        fail($sformatf("port %0d: tx_valid %0b rx_ready %0b at link edge %0d of a link reset, both 0 from edge %0d",
                       port, tx_valid, rx_ready, link_reset_edges, LINK_STOP_EDGES + 1));
      if (core_reset_edges > CORE_STOP_EDGES && (tx_valid || rx_ready))
        fail($sformatf("port %0d: tx_valid %0b rx_ready %0b at link edge %0d of a core reset, both 0 from edge %0d",
                       port, tx_valid, rx_ready, core_reset_edges, CORE_STOP_EDGES + 1));

      if (!link_rst_n) begin
        if (!in_link_reset)
          drop_all();
        in_link_reset = 1;
        control.core_abort = 0;
        control.fault = FAULT_NONE;
        tx_ready <= 1'b0;
        rx_valid <= 1'b0;
        rx_sof <= 1'b0;
        rx_eof <= 1'b0;
      end else begin
        in_link_reset = 0;

        // a core reset cuts frames, and nothing is checked again before the link reset
        if (!core_rst_n && !control.core_abort) begin
          control.core_abort = 1;
          control.prog.finished = 1;
          tx_in_frame = 0;
          last_valid = 0;
          if (!control.keep_stale) begin
            drop_all();
            control.aborted.delete();
          end
        end

        if (control.core_abort) begin
          if (core_rst_n && (tx_valid || rx_ready))
            fail($sformatf("port %0d: tx_valid %0b rx_ready %0b after a core reset and before the link reset", port,
                           tx_valid, rx_ready));
        end else begin
          watch_transmit();
        end

        // receive must keep up with full-rate frames
        if (control.strict_rx_ready && core_rst_n && !control.core_abort && !rx_ready) begin
          fail($sformatf("port %0d: rx_ready fell while every frame is at full-rate length", port));
          control.strict_rx_ready = 0;
        end

        drive_receive();
        tx_ready <= (control.tx_stall_percent == 0 || $urandom_range(99) >= control.tx_stall_percent)
                    && (tx_valid || !control.ready_follows_valid);

        if (control.window_on) begin
          control.window_cycles++;
          if (control.window_cycles == 1000)
            control.window_on = 0;
        end
      end
      control.in_progress = (rx_answer != null && rx_answer.answer) ? 1 : 0;
    end
  end

endmodule
