module weta_tgx_tb;
  import tgx_model_pkg::*;
  import tgx_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  real         core_period;
  real         apb_period;
  real         link_phase [PORTS];
  bit          clocks_on = 1'b0;
  logic        clk_core;
  logic        clk_apb;
  logic        link_clk [PORTS];
  logic        rst_core_n;
  logic        rst_apb_n;
  logic        link_rst_n [PORTS];

  // DRIVE STREAMS
  logic        tx_valid [PORTS];
  logic        tx_ready [PORTS];
  logic [63:0] tx_data [PORTS];
  logic        tx_sof [PORTS];
  logic        tx_eof [PORTS];
  logic        rx_valid [PORTS];
  logic        rx_ready [PORTS];
  logic [63:0] rx_data [PORTS];
  logic        rx_sof [PORTS];
  logic        rx_eof [PORTS];

  // REGISTER PORT
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [16:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [17:0] scan_out;

  string       test_name;
  string       tests [$];
  int          seed;
  real         watchdog_ns;

  // CLOCK GENERATION
  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_apb = 1'b0;
    wait (clocks_on);
    #(0.71);
    forever begin
      #(apb_period / 2.0);
      clk_apb = ~clk_apb;
    end
  end

  // DESIGN UNDER TEST
  weta_tgx dut (
    .p0_link_clk     (link_clk[0]),
    .p0_link_rst_n   (link_rst_n[0]),
    .p0_tx_valid     (tx_valid[0]),
    .p0_tx_ready     (tx_ready[0]),
    .p0_tx_data      (tx_data[0]),
    .p0_tx_sof       (tx_sof[0]),
    .p0_tx_eof       (tx_eof[0]),
    .p0_rx_valid     (rx_valid[0]),
    .p0_rx_ready     (rx_ready[0]),
    .p0_rx_data      (rx_data[0]),
    .p0_rx_sof       (rx_sof[0]),
    .p0_rx_eof       (rx_eof[0]),
    .p1_link_clk     (link_clk[1]),
    .p1_link_rst_n   (link_rst_n[1]),
    .p1_tx_valid     (tx_valid[1]),
    .p1_tx_ready     (tx_ready[1]),
    .p1_tx_data      (tx_data[1]),
    .p1_tx_sof       (tx_sof[1]),
    .p1_tx_eof       (tx_eof[1]),
    .p1_rx_valid     (rx_valid[1]),
    .p1_rx_ready     (rx_ready[1]),
    .p1_rx_data      (rx_data[1]),
    .p1_rx_sof       (rx_sof[1]),
    .p1_rx_eof       (rx_eof[1]),
    .p2_link_clk     (link_clk[2]),
    .p2_link_rst_n   (link_rst_n[2]),
    .p2_tx_valid     (tx_valid[2]),
    .p2_tx_ready     (tx_ready[2]),
    .p2_tx_data      (tx_data[2]),
    .p2_tx_sof       (tx_sof[2]),
    .p2_tx_eof       (tx_eof[2]),
    .p2_rx_valid     (rx_valid[2]),
    .p2_rx_ready     (rx_ready[2]),
    .p2_rx_data      (rx_data[2]),
    .p2_rx_sof       (rx_sof[2]),
    .p2_rx_eof       (rx_eof[2]),
    .p3_link_clk     (link_clk[3]),
    .p3_link_rst_n   (link_rst_n[3]),
    .p3_tx_valid     (tx_valid[3]),
    .p3_tx_ready     (tx_ready[3]),
    .p3_tx_data      (tx_data[3]),
    .p3_tx_sof       (tx_sof[3]),
    .p3_tx_eof       (tx_eof[3]),
    .p3_rx_valid     (rx_valid[3]),
    .p3_rx_ready     (rx_ready[3]),
    .p3_rx_data      (rx_data[3]),
    .p3_rx_sof       (rx_sof[3]),
    .p3_rx_eof       (rx_eof[3]),
    .p4_link_clk     (link_clk[4]),
    .p4_link_rst_n   (link_rst_n[4]),
    .p4_tx_valid     (tx_valid[4]),
    .p4_tx_ready     (tx_ready[4]),
    .p4_tx_data      (tx_data[4]),
    .p4_tx_sof       (tx_sof[4]),
    .p4_tx_eof       (tx_eof[4]),
    .p4_rx_valid     (rx_valid[4]),
    .p4_rx_ready     (rx_ready[4]),
    .p4_rx_data      (rx_data[4]),
    .p4_rx_sof       (rx_sof[4]),
    .p4_rx_eof       (rx_eof[4]),
    .p5_link_clk     (link_clk[5]),
    .p5_link_rst_n   (link_rst_n[5]),
    .p5_tx_valid     (tx_valid[5]),
    .p5_tx_ready     (tx_ready[5]),
    .p5_tx_data      (tx_data[5]),
    .p5_tx_sof       (tx_sof[5]),
    .p5_tx_eof       (tx_eof[5]),
    .p5_rx_valid     (rx_valid[5]),
    .p5_rx_ready     (rx_ready[5]),
    .p5_rx_data      (rx_data[5]),
    .p5_rx_sof       (rx_sof[5]),
    .p5_rx_eof       (rx_eof[5]),
    .p6_link_clk     (link_clk[6]),
    .p6_link_rst_n   (link_rst_n[6]),
    .p6_tx_valid     (tx_valid[6]),
    .p6_tx_ready     (tx_ready[6]),
    .p6_tx_data      (tx_data[6]),
    .p6_tx_sof       (tx_sof[6]),
    .p6_tx_eof       (tx_eof[6]),
    .p6_rx_valid     (rx_valid[6]),
    .p6_rx_ready     (rx_ready[6]),
    .p6_rx_data      (rx_data[6]),
    .p6_rx_sof       (rx_sof[6]),
    .p6_rx_eof       (rx_eof[6]),
    .p7_link_clk     (link_clk[7]),
    .p7_link_rst_n   (link_rst_n[7]),
    .p7_tx_valid     (tx_valid[7]),
    .p7_tx_ready     (tx_ready[7]),
    .p7_tx_data      (tx_data[7]),
    .p7_tx_sof       (tx_sof[7]),
    .p7_tx_eof       (tx_eof[7]),
    .p7_rx_valid     (rx_valid[7]),
    .p7_rx_ready     (rx_ready[7]),
    .p7_rx_data      (rx_data[7]),
    .p7_rx_sof       (rx_sof[7]),
    .p7_rx_eof       (rx_eof[7]),
    .clk_apb         (clk_apb),
    .rst_apb_n       (rst_apb_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (18'h0),
    .scan_out        (scan_out)
  );

  // DRIVE MODELS
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    initial begin
      link_clk[p] = 1'b0;
      wait (clocks_on);
      #(link_phase[p]);
      forever begin
        #(link_periods[p] / 2.0);
        link_clk[p] = ~link_clk[p];
      end
    end

    tgx_drive u_drive (
      .port       (p),
      .link_clk   (link_clk[p]),
      .link_rst_n (link_rst_n[p]),
      .core_rst_n (rst_core_n),
      .tx_valid   (tx_valid[p]),
      .tx_ready   (tx_ready[p]),
      .tx_data    (tx_data[p]),
      .tx_sof     (tx_sof[p]),
      .tx_eof     (tx_eof[p]),
      .rx_valid   (rx_valid[p]),
      .rx_ready   (rx_ready[p]),
      .rx_data    (rx_data[p]),
      .rx_sof     (rx_sof[p]),
      .rx_eof     (rx_eof[p])
    );
  end

  // APB MASTER
  tgx_apb_master u_apb (
    .clk     (clk_apb),
    .rst_n   (rst_apb_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // REGISTER ACCESS

  task automatic write_reg(input logic [16:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    bit          completed;
    u_apb.transfer(1'b1, address, data, ignored, error, completed);
    if (!completed || error)
      fail($sformatf("write %05h = %08h: completed %0b, PSLVERR %0b", address, data, completed, error));
  endtask

  task automatic read_reg(input logic [16:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    u_apb.transfer(1'b0, address, 32'h0, data, error, completed);
    if (!completed || error)
      fail($sformatf("read %05h: completed %0b, PSLVERR %0b", address, completed, error));
  endtask

  task automatic expect_reg(input logic [16:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s (%05h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask));
  endtask

  task automatic expect_slverr(input bit write, input logic [16:0] address, input string name);
    logic [31:0] value;
    bit          error;
    bit          completed;
    u_apb.transfer(write, address, 32'hFFFF_FFFF, value, error, completed);
    if (!completed || !error)
      fail($sformatf("%s %s (%05h) ended without PSLVERR", write ? "write to" : "read of", name, address));
  endtask

  task automatic write_port(input int port, input logic [7:0] offset, input logic [31:0] data);
    write_reg(port_address(port, offset), data);
  endtask

  task automatic read_port(input int port, input logic [7:0] offset, output logic [31:0] data);
    read_reg(port_address(port, offset), data);
  endtask

  task automatic expect_port(input int port, input logic [7:0] offset, input logic [31:0] expected,
                             input logic [31:0] mask, input string name);
    expect_reg(port_address(port, offset), expected, mask, $sformatf("port %0d %s", port, name));
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  // Accesses follow each other after 0 to 3 idle apb cycles, so that a request
  // meets the release of the previous handshake at every phase of it.
  task automatic back_to_back_accesses(input logic [16:0] address, input logic [31:0] mask);
    logic [31:0] patterns [4] = '{32'h5555_5555, 32'hAAAA_AAAA, 32'hFFFF_FFFF, 32'h0000_0000};
    logic [31:0] values [2];
    bit          errors [2];
    bit          completions [2];
    for (int gap = 0; gap < 4; gap++) begin
      foreach (patterns[k]) begin
        if (gap == 0) begin
          u_apb.transfer_pair('{1'b1, 1'b0}, '{address, address}, '{patterns[k], 32'h0}, values, errors, completions);
        end else begin
          u_apb.transfer(1'b1, address, patterns[k], values[0], errors[0], completions[0]);
          apb_cycles(gap - 1);
          u_apb.transfer(1'b0, address, 32'h0, values[1], errors[1], completions[1]);
        end
        if (!completions[0] || errors[0] || !completions[1] || errors[1])
          fail($sformatf("back-to-back accesses to %05h after %0d idle cycles did not complete cleanly",
                         address, gap));
        else if ((values[1] & mask) != (patterns[k] & mask))
          fail($sformatf("back-to-back write of %08h to %05h after %0d idle cycles reads back %08h",
                         patterns[k], address, gap, values[1]));
      end
    end
  endtask

  // PROGRAMS

  task automatic load_descriptor(input int port, input int index, input descriptor_t descriptor);
    for (int word = 0; word < 4; word++)
      write_reg(descriptor_address(port, index, word), descriptor_word(descriptor, word));
    drives[port].prog.store[index] = descriptor;
  endtask

  task automatic expect_descriptor(input int port, input int index, input descriptor_t descriptor, input string name);
    for (int word = 0; word < 4; word++)
      expect_reg(descriptor_address(port, index, word), descriptor_word(descriptor, word), 32'hFFFF_FFFF, name);
  endtask

  // A descriptor of its own in every store, so that a word from another store or half shows.
  function automatic descriptor_t store_pattern(int port);
    logic [31:0] mix;
    mix = 32'h9E37_79B9 * 32'(port + 1);
    return make_descriptor({mix[31:24] ^ 8'hC3, mix ^ 32'h5A5A_A5A5}, 1 + (port * 523) % 4096, port[0], port[1],
                           ~mix, 1 + (port * 7919) % 65536, (port * 40503 + 12345) % 65536);
  endfunction

  task automatic set_program(input int port, input int first, input int last, input bit repeat_flag);
    drives[port].prog.set_program(first, last, repeat_flag);
    write_port(port, PORT_PROG, drives[port].prog.prog_word());
  endtask

  task automatic start_port(input int port);
    drives[port].prog.start();
    write_port(port, PORT_CTRL, CTRL_START);
  endtask

  task automatic stop_port(input int port);
    write_port(port, PORT_CTRL, CTRL_STOP);
  endtask

  // Write-then-read pairs of one command each, so both streams carry full frames.
  task automatic load_stream(input int port, input int first, input int sectors, input logic [31:0] seed);
    logic [39:0] lba;
    lba = 40'h01_0000_0000 * 40'(port + 1) + 40'h100;
    load_descriptor(port, first, make_descriptor(lba, sectors, OP_WRITE, 1'b0, seed, 1, 0));
    load_descriptor(port, first + 1, make_descriptor(lba, sectors, OP_READ, 1'b0, seed, 1, 0));
    set_program(port, first, first + 1, 1'b1);
  endtask

  task automatic wait_commands(input int port, input longint count, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (drives[port].commands_seen < count && $realtime < deadline)
      #(20.0);
    if (drives[port].commands_seen < count)
      fail($sformatf("port %0d sent %0d commands, expected at least %0d", port, drives[port].commands_seen, count));
  endtask

  task automatic wait_answers(input int port, input longint count, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (drives[port].answers_sent < count && $realtime < deadline)
      #(20.0);
    if (drives[port].answers_sent < count)
      fail($sformatf("port %0d drive sent %0d answers, expected %0d", port, drives[port].answers_sent, count));
  endtask

  task automatic wait_injected(input int port);
    realtime deadline;
    deadline = $realtime + 5000.0;
    while ((drives[port].injected.size() != 0 || !rx_idle(port)) && $realtime < deadline)
      #(20.0);
    #(100.0);
  endtask

  function automatic bit rx_idle(input int port);
    return !rx_valid[port];
  endfunction

  // Poll STATUS until run clears.
  task automatic wait_stopped(input int port, input real limit_ns);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    forever begin
      read_port(port, PORT_STATUS, status);
      if (!status[STATUS_RUN])
        break;
      if ($realtime > deadline) begin
        fail($sformatf("port %0d still runs after %0.0f ns, STATUS %08h, %0d commands outstanding at the drive",
                       port, limit_ns, status, drives[port].outstanding()));
        break;
      end
    end
  endtask

  // Run has cleared, so every issued command must have been answered and every tag returned.
  task automatic check_idle(input int port);
    logic [31:0] status;
    read_port(port, PORT_STATUS, status);
    if (status[STATUS_RUN] || status[STATUS_STOP_PENDING] || status[STATUS_TAG_RETURN]
        || status_tags_held(status) != 0 || !status[STATUS_DRAINED])
      fail($sformatf("port %0d STATUS %08h after run cleared", port, status));
    if (drives[port].outstanding() != 0 || drives[port].in_progress != 0)
      fail($sformatf("port %0d cleared run with %0d commands unanswered", port,
                     drives[port].outstanding() + drives[port].in_progress));

    // link idle crosses two synchronizers, so give it time
    if (!status[STATUS_LINK_IDLE]) begin
      #(200.0);
      read_port(port, PORT_STATUS, status);
      if (!status[STATUS_LINK_IDLE])
        fail($sformatf("port %0d link side not idle after run cleared, STATUS %08h", port, status));
    end
  endtask

  task automatic clear_counts(input int port);
    write_port(port, PORT_STATS_CTRL, 32'h1);
    drives[port].clear_counts();
  endtask

  task automatic expect_tags_free(input int count);
    expect_reg(REG_TAGS_FREE, 32'(count), 32'hFFFF_FFFF, "TAGS_FREE");
  endtask

  bit tag_return_seen;   // STATUS showed the tag return while the last wait_port_ready polled

  // Link reset needed, run, stop pending and tag return all clear.
  task automatic wait_port_ready(input int port, input real limit_ns);
    logic [31:0] status;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    tag_return_seen = 0;
    forever begin
      read_port(port, PORT_STATUS, status);
      tag_return_seen |= status[STATUS_TAG_RETURN];
      if ((status & 32'h0000_0033) == 0)
        break;
      if ($realtime > deadline) begin
        fail($sformatf("port %0d not ready after its link reset, STATUS %08h", port, status));
        break;
      end
    end
    if (status_tags_held(status) != 0)
      fail($sformatf("port %0d holds %0d tags after its link reset", port, status_tags_held(status)));
  endtask

  // COUNTERS

  task automatic read_counts(input int port, output port_counts_t counts);
    logic [31:0] low;
    logic [31:0] high;
    counts = '0;
    read_port(port, PORT_CMDS, low);
    counts.cmds = low;
    read_port(port, PORT_TX_BEATS_LO, low);
    read_port(port, PORT_TX_BEATS_HI, high);
    counts.tx_beats = {high[15:0], low};
    if (high[31:16] != 0)
      fail($sformatf("port %0d TX_BEATS_HI reserved bits %08h", port, high));
    read_port(port, PORT_RX_BEATS_LO, low);
    read_port(port, PORT_RX_BEATS_HI, high);
    counts.rx_beats = {high[15:0], low};
    if (high[31:16] != 0)
      fail($sformatf("port %0d RX_BEATS_HI reserved bits %08h", port, high));
    read_port(port, PORT_FRAMES, low);
    counts.frames = low;
    read_port(port, PORT_MISMATCHES, low);
    counts.mismatches = low;
    read_port(port, PORT_DROPPED, low);
    counts.dropped = low;
    read_port(port, PORT_PORT_ERRORS, low);
    counts.port_errors = low;
    read_port(port, PORT_FREE_ERRORS, low);
    counts.free_errors = low[15:0];
    if (low[31:16] != 0)
      fail($sformatf("port %0d FREE_ERRORS reserved bits %08h", port, low));
  endtask

  // Counters against the drive's own count; latency against the drive's answer delay.
  task automatic check_counts(input int port, input bit any_dropped = 1'b0);
    port_counts_t counts;
    string        text;
    logic [31:0]  low;
    logic [31:0]  high;
    logic [31:0]  latency_max;
    longint       latency_sum;
    real          floor;

    read_counts(port, counts);
    if (any_dropped) begin
      if (counts.dropped > counts.mismatches)
        fail($sformatf("port %0d DROPPED %0d above MISMATCHES %0d", port, counts.dropped, counts.mismatches));
      drives[port].score.expected.dropped = counts.dropped;
    end
    text = drives[port].score.compare(counts);
    if (text != "")
      fail($sformatf("port %0d counters (seen/expected):%s", port, text));

    read_port(port, PORT_LAT_SUM_LO, low);
    read_port(port, PORT_LAT_SUM_HI, high);
    latency_sum = {high[15:0], low};
    read_port(port, PORT_LAT_MAX, latency_max);
    floor = 0.98 * drives[port].latency_floor * link_periods[port] / core_period;
    if (counts.frames != 0 && (real'(latency_max) < floor || real'(latency_sum) < floor * counts.frames
                               || latency_sum > longint'(counts.frames + counts.port_errors) * latency_max))
      fail($sformatf("port %0d latency sum %0d max %0d for %0d frames, answer delay %0.0f core cycles", port,
                     latency_sum, latency_max, counts.frames, floor));
    if (counts.frames == 0 && counts.port_errors == 0 && (latency_sum != 0 || latency_max != 0))
      fail($sformatf("port %0d latency sum %0d max %0d with no frame", port, latency_sum, latency_max));
  endtask

  // MISMATCH LOG

  task automatic read_record(input int index, output record_t record);
    logic [31:0] word;
    logic [127:0] bits;
    for (int w = 0; w < 4; w++) begin
      read_reg(log_address(index, w), word);
      bits[32 * w +: 32] = word;
    end
    record = bits;
  endtask

  // Only word 3 of a record, which names its beat, tag, port and time.
  task automatic read_record_tag(input int index, output record_t record);
    logic [31:0] word;
    read_reg(log_address(index, 3), word);
    record = {word, 96'h0};
  endtask

  // Log holds every record that no queue dropped. The first few are read and matched in order,
  // and up to scan_limit the rest by word 3 alone.
  task automatic check_log(input int read_limit, input logic [31:0] time_before, input logic [31:0] time_after,
                           input bit exact, input int scan_limit = 0);
    logic [31:0] status;
    logic [31:0] value;
    record_t     record;
    int          stored;
    int          lost;
    longint      total;
    int          cursor [PORTS];
    int          found;

    read_reg(REG_LOG_STATUS, status);
    stored = int'(status[8:0]);
    lost = int'(status[31:16]);
    if (status[15:9] != 0)
      fail($sformatf("LOG_STATUS reserved bits %08h", status));
    total = 0;
    for (int port = 0; port < PORTS; port++) begin
      cursor[port] = 0;
      if (drives[port].score.expected.mismatches != 0) begin
        read_port(port, PORT_DROPPED, value);
        total += longint'(drives[port].score.expected.mismatches) - longint'(value);
      end
    end
    if (longint'(stored + lost) != total || (exact && lost != 0))
      fail($sformatf("log holds %0d records and lost %0d, expected %0d in all", stored, lost, total));

    for (int index = 0; index < stored && (index < read_limit || index < scan_limit); index++) begin
      if (index < read_limit)
        read_record(index, record);
      else
        read_record_tag(index, record);
      found = -1;
      for (int k = cursor[record.port]; k < drives[record.port].score.records.size(); k++)
        if (index < read_limit ? same_record(drives[record.port].score.records[k], record)
                               : same_record_tag(drives[record.port].score.records[k], record)) begin
          found = k;
          break;
        end
      if (found < 0 || (exact && found != cursor[record.port]))
        fail($sformatf("record %0d (%s) is not the next expected one", index, record_text(record)));
      else
        cursor[record.port] = found + 1;
      if (!record_time_within(record, time_before, time_after))
        fail($sformatf("record %0d time %04h outside TIME %08h to %08h", index, record.time_low, time_before,
                       time_after));
    end
  endtask

  // INTERRUPTS

  task automatic expect_irq(input bit level, input string name);
    apb_cycles(8);
    if (irq !== level)
      fail($sformatf("irq is %b, expected %0b (%s)", irq, level, name));
  endtask

  task automatic read_time(output logic [31:0] value);
    read_reg(REG_TIME, value);
  endtask

  // RESETS

  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    for (int port = 0; port < PORTS; port++)
      link_rst_n[port] = 1'b0;
    #(CORE_RESET_CYCLES * core_period + 11.3);
    rst_core_n = 1'b1;
    #(3.1);
    rst_apb_n = 1'b1;

    // every link reset must be seen after the core reset
    #((LINK_RESET_CYCLES + 16) * 4.0);
    for (int port = 0; port < PORTS; port++) begin
      #(1.37);
      link_rst_n[port] = 1'b1;
    end
    #(30.0);
    for (int port = 0; port < PORTS; port++)
      drives[port].armed = 1;
    for (int port = 0; port < PORTS; port++)
      wait_port_ready(port, 2000.0);
  endtask

  task automatic core_reset(input real length_ns);
    rst_core_n = 1'b0;
    tags_in_flight = new();
    for (int port = 0; port < PORTS; port++) begin
      drives[port].clear_counts();
      drives[port].tag_limit = TAG_LIMIT_RESET;
    end
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic link_reset(input int port, input real length_ns);
    link_rst_n[port] = 1'b0;
    #(length_ns);
    link_rst_n[port] = 1'b1;
  endtask

  task automatic apb_reset(input real length_ns);
    rst_apb_n = 1'b0;
    #(length_ns);
    rst_apb_n = 1'b1;
  endtask

  function automatic real core_reset_ns();
    return CORE_RESET_CYCLES * core_period + 0.01;
  endfunction

  function automatic real link_reset_ns(input int port);
    return LINK_RESET_CYCLES * link_periods[port] + 0.01;
  endfunction

  function automatic real apb_reset_ns();
    return APB_RESET_CYCLES * apb_period + 0.01;
  endfunction

  // Every port through its own link reset at once, then back to a clean state.
  task automatic link_reset_all();
    real longest;
    longest = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      link_rst_n[port] = 1'b0;
      if (link_reset_ns(port) > longest)
        longest = link_reset_ns(port);
    end
    #(longest);
    for (int port = 0; port < PORTS; port++) begin
      #(0.7);
      link_rst_n[port] = 1'b1;
    end
    for (int port = 0; port < PORTS; port++)
      wait_port_ready(port, 3000.0);
  endtask

  // COMMON SEQUENCES

  // Count beats over 1000 link cycles of each listed port; least of both directions.
  task automatic measure_window(input logic [PORTS-1:0] ports, output int least);
    realtime deadline;
    bit      busy;
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        drives[port].window_tx = 0;
        drives[port].window_rx = 0;
        drives[port].window_cycles = 0;
        drives[port].window_on = 1;
      end
    deadline = $realtime + 5000.0;
    do begin
      #(100.0);
      busy = 0;
      for (int port = 0; port < PORTS; port++)
        busy |= drives[port].window_on;
    end while (busy && $realtime < deadline);
    least = 1000;
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        if (drives[port].window_tx < least)
          least = int'(drives[port].window_tx);
        if (drives[port].window_rx < least)
          least = int'(drives[port].window_rx);
        if (drives[port].window_tx < 1000 || drives[port].window_rx < 1000)
          $display("port %0d: %0d transmit and %0d receive beats in 1000 link cycles", port,
                   drives[port].window_tx, drives[port].window_rx);
      end
  endtask

  task automatic run_program(input int port, input real limit_ns);
    start_port(port);
    wait_stopped(port, limit_ns);
    check_idle(port);
  endtask

  task automatic restart_port(input int port);
    write_port(port, PORT_PROG, drives[port].prog.prog_word());
    clear_counts(port);
    start_port(port);
  endtask

  task automatic start_streams(input logic [PORTS-1:0] ports);
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        load_stream(port, 0, port % 2 + 1, 32'h5EED_0000 ^ 32'(port * 977 + seed));
        start_port(port);
      end
  endtask

  task automatic finish_streams(input logic [PORTS-1:0] ports);
    for (int port = 0; port < PORTS; port++)
      if (ports[port])
        stop_port(port);
    for (int port = 0; port < PORTS; port++)
      if (ports[port]) begin
        wait_stopped(port, 20000.0);
        check_idle(port);
        check_counts(port);
      end
  endtask

  // WORKLOAD

  task automatic test_workload();
    int least;
    for (int port = 0; port < PORTS; port++) begin
      drives[port].set_latency(48, 0);
      load_stream(port, 0, port % 2 + 1, 32'hC0DE_0000 + 32'(port));
    end
    for (int port = 0; port < PORTS; port++)
      start_port(port);
    #(1500.0);
    measure_window(8'hFF, least);
    $display("FIGURE link_beats_per_kcycle %0d", least);
    if (least < 1000)
      fail($sformatf("least beats in 1000 link cycles is %0d, full rate is 1000", least));
    for (int port = 0; port < PORTS; port++)
      stop_port(port);
    for (int port = 0; port < PORTS; port++) begin
      wait_stopped(port, 20000.0);
      check_idle(port);
    end
    expect_tags_free(TAGS);
    for (int port = 0; port < PORTS; port++)
      check_counts(port);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after stops");
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS");
    check_port_symmetry();
  endtask

  // PORT SYMMETRY

  // Every port runs the same program alone, started at the same phase of all clocks, so each
  // must send its headers in the same link cycles and count the same latencies as port 0. Each
  // command waits for the one before, so that no lookup meets an allocation in the context
  // arbiter, whose alternation carries over from one port's program to the next.
  task automatic check_port_symmetry();
    localparam int ALIGN_PS = 20000;   // core, link and apb edges line up again at nominal periods
    realtime     reference;
    realtime     start_time;
    realtime     offsets [PORTS][$];
    logic [31:0] latency_sum [PORTS];
    logic [31:0] latency_max [PORTS];
    logic [39:0] region;
    int          edges;

    for (int port = 0; port < PORTS; port++) begin
      region = 40'h00_00C0_0000 + 40'(port * 'h1000);
      drives[port].set_latency(24, 0);
      clear_counts(port);
      load_descriptor(port, 30, make_descriptor(region, 2, OP_WRITE, 1'b1, 32'h5A5A_0000, 1, 0));
      load_descriptor(port, 31, make_descriptor(region, 2, OP_READ, 1'b1, 32'h5A5A_0000, 1, 0));
      load_descriptor(port, 32, make_descriptor(region + 40'd2, 1, OP_WRITE, 1'b1, 32'h5A5A_0000, 1, 0));
      load_descriptor(port, 33, make_descriptor(region, 3, OP_READ, 1'b1, 32'h5A5A_0000, 1, 0));
      set_program(port, 30, 33, 1'b0);
    end
    write_reg(REG_INT_STATUS, 32'hFFFF_FFFF);

    @(posedge clk_apb);
    reference = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      edges = 0;
      do begin
        @(posedge clk_apb);
        edges++;
      end while ($rtoi(($realtime - reference) * 1000.0 + 0.5) % ALIGN_PS != 0 && edges < 16);
      if (edges == 16)
        fail("bench: clocks never line up for the port symmetry check");
      start_time = $realtime;
      drives[port].header_times.delete();
      drives[port].timing_on = 1;
      start_port(port);
      wait_stopped(port, 20000.0);
      drives[port].timing_on = 0;
      check_idle(port);
      check_counts(port);
      read_port(port, PORT_LAT_SUM_LO, latency_sum[port]);
      read_port(port, PORT_LAT_MAX, latency_max[port]);
      foreach (drives[port].header_times[k])
        offsets[port].push_back(drives[port].header_times[k] - start_time);
    end

    for (int port = 1; port < PORTS; port++) begin
      if (latency_sum[port] != latency_sum[0] || latency_max[port] != latency_max[0])
        fail($sformatf("port %0d latency sum %0d max %0d, port 0 counted %0d and %0d for the same program", port,
                       latency_sum[port], latency_max[port], latency_sum[0], latency_max[0]));
      if (offsets[port].size() != offsets[0].size())
        fail($sformatf("port %0d sent %0d headers, port 0 sent %0d", port, offsets[port].size(), offsets[0].size()));
      else
        foreach (offsets[port][k])
          if (offsets[port][k] - offsets[0][k] > 0.01 || offsets[port][k] - offsets[0][k] < -0.01) begin
            fail($sformatf("port %0d header %0d at %0.2f ns after its start, port 0 at %0.2f ns", port, k,
                           offsets[port][k], offsets[0][k]));
            break;
          end
    end
    expect_reg(REG_INT_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "INT_STATUS after the symmetry programs");
  endtask

  // START FROM IDLE, COMMAND SHAPES, ONE CORRUPT BEAT

  task automatic test_start();
    logic [39:0] region;
    logic [31:0] region_seed;
    logic [31:0] time_before;
    logic [31:0] time_after;
    logic [31:0] value;
    record_t     record;
    longint      base;

    // port 7's drive raises tx_ready only after it has seen tx_valid
    drives[7].ready_follows_valid = 1;

    // one short command from a closed gate
    #(400.0);
    load_descriptor(3, 0, make_descriptor(40'h00_0000_1000, 1, OP_WRITE, 1'b0, 32'h1234_5678, 1, 0));
    set_program(3, 0, 0, 1'b0);
    run_program(3, 3000.0);
    expect_port(3, PORT_PSTATE, 32'h100, 32'h100, "PSTATE program done");
    expect_reg(REG_INT_STATUS, int_done(3), 32'hFFFF_FFFF, "INT_STATUS after one command");
    check_counts(3);
    write_reg(REG_INT_STATUS, int_done(3));

    // first fetches on several idle ports at once
    for (int port = 0; port < PORTS; port++)
      if (port != 3 && port != 5 && port != 6) begin
        load_descriptor(port, 7, make_descriptor(40'h00_0000_2000 + 40'(port), 1, OP_READ, 1'b0,
                                                 32'h0BAD_F00D + 32'(port), 1, 0));
        set_program(port, 7, 7, 1'b0);
      end
    start_port(3);
    for (int port = 0; port < PORTS; port++)
      if (port != 3 && port != 5 && port != 6)
        start_port(port);
    for (int port = 0; port < PORTS; port++)
      if (port != 5 && port != 6) begin
        wait_stopped(port, 3000.0);
        check_idle(port);
        check_counts(port);
      end
    expect_reg(REG_INT_STATUS, 32'h0000_009F, 32'hFFFF_FFFF, "INT_STATUS after single commands");
    write_reg(REG_INT_STATUS, 32'hFFFF_FFFF);

    // Writes and reads on every port with a zero LFSR start in the second sector of a two-sector
    // command and in the first sector of a one-sector command. One seed serves both because the
    // LBA's top byte and its low byte differ by the same bits. Gaps in the receive stream let the
    // checker wait at sector ends.
    for (int port = 0; port < PORTS; port++) begin
      region = 40'h3C_0000_0100 + 40'(port * 'h10);
      region_seed = zero_start_seed(region + 40'd1);
      drives[port].rx_gap_percent = 40;
      load_descriptor(port, 40, make_descriptor(region, 2, OP_WRITE, 1'b0, region_seed, 1, 0));
      load_descriptor(port, 41, make_descriptor(region + 40'h01_0000_0000, 1, OP_WRITE, 1'b0, region_seed, 1, 0));
      load_descriptor(port, 42, make_descriptor(region, 4, OP_READ, 1'b1, region_seed, 1, 0));
      load_descriptor(port, 43, make_descriptor(region + 40'h01_0000_0000, 1, OP_READ, 1'b0, region_seed, 1, 0));
      set_program(port, 40, 43, 1'b0);
      if (pattern_start(region_seed, region + 40'h01_0000_0000) != 32'h1)
        fail("bench: the one-sector command does not start from a zero state");
    end
    for (int port = 0; port < PORTS; port++)
      start_port(port);
    for (int port = 0; port < PORTS; port++) begin
      wait_stopped(port, 5000.0);
      check_idle(port);
      check_counts(port);
    end
    expect_reg(REG_INT_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "INT_STATUS after the zero-start programs");
    write_reg(REG_INT_STATUS, 32'hFFFF_FFFF);
    for (int port = 0; port < PORTS; port++)
      drives[port].rx_gap_percent = 0;

    // wrapped program with waits and a slow drive, so the port idles between descriptors
    drives[5].set_latency(250, 0);
    base = drives[5].commands_seen;
    load_descriptor(5, 254, make_descriptor(40'h00_0004_0000, 1, OP_WRITE, 1'b0, 32'h7777_0001, 2, 1));
    load_descriptor(5, 255, make_descriptor(40'h00_0004_0000, 2, OP_READ, 1'b1, 32'h7777_0001, 1, 0));
    load_descriptor(5, 0, make_descriptor(40'h00_0004_0010, 1, OP_WRITE, 1'b0, 32'h7777_0002, 1, 0));
    load_descriptor(5, 1, make_descriptor(40'h00_0004_0010, 1, OP_READ, 1'b1, 32'h7777_0002, 1, 0));
    set_program(5, 254, 1, 1'b0);
    start_port(5);
    #(1200.0);
    read_port(5, PORT_PSTATE, value);
    if (!(value[7:0] inside {8'd254, 8'd255, 8'd0, 8'd1}) || value[8])
      fail($sformatf("port 5 PSTATE %08h while its program 254 to 1 runs", value));
    wait_stopped(5, 20000.0);
    check_idle(5);
    check_counts(5);
    if (drives[5].commands_seen - base != 5)
      fail($sformatf("port 5 sent %0d commands of a 5-command program", drives[5].commands_seen - base));

    // a region written as four 8-sector commands, read as one 32-sector command and as single sectors
    region = 40'h12_3456_7800;
    region_seed = 32'hDEC0_0008;
    drives[6].set_latency(30, 0);
    load_descriptor(6, 20, make_descriptor(region, 8, OP_WRITE, 1'b0, region_seed, 4, 8));
    load_descriptor(6, 21, make_descriptor(region, 32, OP_READ, 1'b1, region_seed, 1, 0));
    load_descriptor(6, 22, make_descriptor(region + 40'd4, 1, OP_READ, 1'b0, region_seed, 8, 1));
    set_program(6, 20, 22, 1'b0);
    run_program(6, 30000.0);
    check_counts(6);

    // one corrupt beat gives one record
    read_time(time_before);
    load_descriptor(6, 23, make_descriptor(region + 40'd9, 1, OP_READ, 1'b0, region_seed, 1, 0));
    set_program(6, 23, 23, 1'b0);
    drives[6].set_fault(FAULT_CORRUPT, 17, 64'h0000_0400_0000_0010);
    run_program(6, 3000.0);
    read_time(time_after);
    check_counts(6);
    check_log(4, time_before, time_after, 1'b1);
    read_record(0, record);
    if (record.data != (pattern_beat(region_seed, region + 40'd9, 17) ^ 64'h0000_0400_0000_0010)
        || record.lba != region[31:0] + 32'd9 || record.beat != 6'd17 || record.port != 3'd6)
      fail($sformatf("record of the corrupt beat is %s", record_text(record)));
    expect_reg(REG_INT_STATUS, int_mismatch(6) | int_done(6) | int_done(5), 32'hFFFF_FFFF, "INT_STATUS after one mismatch");
    if (irq !== 1'b0)
      fail("irq raised with every interrupt disabled");
    write_reg(REG_INT_ENABLE, int_mismatch(6));
    expect_irq(1'b1, "mismatch enabled");
    write_reg(REG_INT_STATUS, int_mismatch(6));
    expect_irq(1'b0, "mismatch cleared");
    expect_reg(REG_INT_STATUS, int_done(6) | int_done(5), 32'hFFFF_FFFF, "INT_STATUS after clear");
  endtask

  // STOPS

  task automatic test_stop();
    logic [31:0] value;
    logic [31:0] time_before;
    logic [31:0] time_after;
    logic [31:0] status;
    logic [39:0] region;
    int          stored;
    longint      base [PORTS];
    longint      dropped;
    logic [31:0] streamed [4];
    bit          streamed_valid [4];

    // stop with many reads outstanding
    write_port(2, PORT_TAG_LIMIT, 32'd16);
    drives[2].tag_limit = 16;
    drives[2].set_latency(300, 0);
    load_descriptor(2, 0, make_descriptor(40'h00_0020_0000, 1, OP_READ, 1'b0, 32'h2222_0000, 200, 1));
    set_program(2, 0, 0, 1'b0);
    start_port(2);
    wait_commands(2, 16, 3000.0);
    #(100.0);
    expect_port(2, PORT_STATUS, 32'h0010_0001, 32'h01FF_0003, "STATUS with 16 reads outstanding");
    stop_port(2);
    expect_port(2, PORT_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL with a stop pending");
    wait_stopped(2, 10000.0);
    check_idle(2);
    expect_tags_free(TAGS);
    check_counts(2);

    // long descriptors stopped early, each with a single count bit from 8 to 15
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        drives[port].set_latency(40, 0);
        base[port] = drives[port].commands_seen;
        region = 40'h00_0090_0000 + 40'(port * 'h10000);
        load_descriptor(port, 9, make_descriptor(region, 1, OP_WRITE, 1'b0, 32'h9999_0000 + 32'(port),
                                                 (1 << (8 + (port + 4 * round) % 8)) + 1, 1));
        set_program(port, 9, 9, 1'b0);
        start_port(port);
      end
      for (int port = 0; port < PORTS; port++)
        wait_commands(port, base[port] + 4, 3000.0);
      for (int port = 0; port < PORTS; port++)
        stop_port(port);
      for (int port = 0; port < PORTS; port++) begin
        wait_stopped(port, 5000.0);
        check_idle(port);
        check_counts(port);
        expect_port(port, PORT_PSTATE, 32'h9, 32'h1FF, "PSTATE after a stop inside a long descriptor");
      end
    end
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after stops inside long descriptors");

    // Mismatch bursts on every port at once, port 4 stopped inside its own. Even ports send wrong
    // data in every beat and odd ports in some, with gaps, so the record queues run at every fill level.
    read_time(time_before);
    for (int port = 0; port < PORTS; port++) begin
      region = 40'h00_0040_0000 + 40'(port * 'h1000);
      write_port(port, PORT_TAG_LIMIT, 32'd8);
      drives[port].tag_limit = 8;
      drives[port].set_latency(20, 0);
      drives[port].corrupt_percent = port % 2 == 0 ? 100 : 40 + 5 * port;
      drives[port].rx_gap_percent = 30;
      load_descriptor(port, 0, make_descriptor(region, 1, OP_READ, 1'b0, 32'h4444_0000 + 32'(port),
                                               port == 4 ? 40 : 4, 1));
      set_program(port, 0, 0, 1'b0);
    end
    base[4] = drives[4].answers_sent;
    for (int port = 0; port < PORTS; port++)
      start_port(port);

    // log reads while records stream in, each compared with the final log later
    for (int index = 0; index < 4; index++) begin
      read_reg(REG_LOG_STATUS, status);
      streamed_valid[index] = status[8:0] > 9'(index);
      if (streamed_valid[index])
        read_reg(log_address(index, index), streamed[index]);
    end
    wait_answers(4, base[4] + 3, 5000.0);
    stop_port(4);
    for (int port = 0; port < PORTS; port++) begin
      wait_stopped(port, 10000.0);
      check_idle(port);
    end
    read_time(time_after);
    for (int port = 0; port < PORTS; port++) begin
      drives[port].corrupt_percent = 0;
      drives[port].rx_gap_percent = 0;
    end

    // eight ports find more wrong beats than the log's one record a cycle, so some queue overflows
    dropped = 0;
    for (int port = 0; port < PORTS; port++) begin
      check_counts(port, 1'b1);
      dropped += drives[port].score.expected.dropped;
    end
    if (dropped == 0)
      fail("no record queue overflowed while eight ports checked wrong data");
    expect_tags_free(TAGS);
    check_log(48, time_before, time_after, 1'b0, LOG_RECORDS);
    for (int index = 0; index < 4; index++)
      if (streamed_valid[index]) begin
        read_reg(log_address(index, index), value);
        if (value != streamed[index])
          fail($sformatf("log record %0d word %0d read %08h while records streamed in, %08h after", index, index,
                         streamed[index], value));
      end
    read_reg(REG_LOG_STATUS, status);
    stored = int'(status[8:0]);
    expect_reg(REG_INT_STATUS, 32'h00FF_0000 | (32'h0000_00FF & ~int_done(4))
               | (stored == LOG_RECORDS ? INT_LOG_FULL : 32'h0), 32'hFFFF_FFFF,
               "INT_STATUS after the mismatch bursts");
    if (stored == LOG_RECORDS) begin
      write_reg(REG_INT_ENABLE, INT_LOG_FULL);
      expect_irq(1'b1, "log full enabled");
    end
    write_reg(REG_LOG_CTRL, 32'h1);
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after LOG_CTRL clear");
    write_reg(REG_INT_STATUS, 32'hFFFF_FFFF);
    expect_irq(1'b0, "log full cleared");
    write_reg(REG_INT_ENABLE, 32'h0);

    // repeated stop and start
    drives[1].set_latency(60, 10);
    drives[1].tx_stall_percent = 30;
    drives[1].rx_gap_percent = 10;
    load_descriptor(1, 0, make_descriptor(40'h00_0010_0000, 1, OP_WRITE, 1'b0, 32'h1111_0000, 4, 1));
    load_descriptor(1, 1, make_descriptor(40'h00_0010_0000, 1, OP_READ, 1'b0, 32'h1111_0000, 4, 1));
    set_program(1, 0, 1, 1'b1);
    for (int round = 0; round < 5; round++) begin
      start_port(1);
      if (round == 0)
        stop_port(1);
      else
        #(80.0 * round + 0.37 * round);
      if (round == 3)
        write_port(1, PORT_CTRL, CTRL_START | CTRL_STOP);
      else
        stop_port(1);
      wait_stopped(1, 10000.0);
      check_idle(1);
      expect_tags_free(TAGS);
    end
    write_port(1, PORT_CTRL, CTRL_START | CTRL_STOP);
    #(200.0);
    expect_port(1, PORT_STATUS, 32'h0, 32'h01FF_0033, "STATUS after start and stop together while stopped");
    stop_port(1);
    expect_port(1, PORT_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a stop while stopped");
    check_counts(1);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after stops");
  endtask

  // CORE RESET ALONE

  task automatic test_core_reset();
    localparam int KEPT_INDEX = 128;   // outside the streams' program
    logic [31:0] value;
    descriptor_t kept_stream [PORTS];
    descriptor_t kept_pattern [PORTS];
    bit          error;
    bit          completed;

    for (int port = 0; port < PORTS; port++)
      drives[port].set_latency(30 + 5 * port, 0);
    drives[0].set_latency(200, 0);
    drives[0].keep_stale = 1;
    for (int port = 0; port < PORTS; port++)
      load_descriptor(port, KEPT_INDEX, store_pattern(port));
    start_streams(8'hFF);
    for (int port = 0; port < PORTS; port++) begin
      kept_stream[port] = drives[port].prog.store[0];
      kept_pattern[port] = drives[port].prog.store[KEPT_INDEX];
    end
    #(1500.0 + 0.31 * seed);

    // minimum length, with an access while the apb side sees it
    fork
      core_reset(core_reset_ns());
      begin
        #(60.0);
        expect_slverr(1'b1, REG_INT_ENABLE, "INT_ENABLE during core reset");
      end
    join
    u_apb.transfer_now(1'b0, REG_ID, 32'h0, value, error, completed);
    if (!completed || !error)
      fail($sformatf("read in the first apb cycle after the core reset: completed %0b PSLVERR %0b", completed, error));

    // reset values, kept descriptors, start refused
    apb_cycles(20);
    expect_reg(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE after core reset");
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after core reset");
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after core reset");
    expect_tags_free(TAGS);
    for (int port = 0; port < PORTS; port++) begin
      expect_port(port, PORT_STATUS, STATUS_RESET, 32'h01FF_0033, "STATUS after core reset");
      expect_port(port, PORT_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after core reset");
      expect_port(port, PORT_PSTATE, 32'h0, 32'hFFFF_FFFF, "PSTATE after core reset");
    end
    expect_port(3, PORT_PROG, 32'h0, 32'hFFFF_FFFF, "PROG after core reset");
    expect_port(3, PORT_TAG_LIMIT, TAG_LIMIT_RESET, 32'hFFFF_FFFF, "TAG_LIMIT after core reset");
    expect_port(3, PORT_CMDS, 32'h0, 32'hFFFF_FFFF, "CMDS after core reset");
    expect_port(3, PORT_FRAMES, 32'h0, 32'hFFFF_FFFF, "FRAMES after core reset");
    for (int port = 0; port < PORTS; port++) begin
      expect_descriptor(port, 0, kept_stream[port], $sformatf("store %0d descriptor 0 kept through core reset", port));
      expect_descriptor(port, KEPT_INDEX, kept_pattern[port],
                        $sformatf("store %0d descriptor %0d kept through core reset", port, KEPT_INDEX));
    end
    write_port(1, PORT_PROG, drives[1].prog.prog_word());
    write_port(1, PORT_CTRL, CTRL_START);
    #(300.0);
    expect_port(1, PORT_STATUS, STATUS_RESET, 32'h01FF_0033, "STATUS after a start before the link reset");

    // old answers of port 0 meet the port before its link reset
    link_reset_all();
    for (int port = 0; port < PORTS; port++) begin
      drives[port].keep_stale = 0;
      clear_counts(port);
    end

    // same regions, new seeds, so an old answer would not match
    for (int port = 0; port < PORTS; port++) begin
      load_stream(port, 0, port % 2 + 1, 32'hA11C_E000 + 32'(port));
      start_port(port);
    end
    #(1500.0);
    finish_streams(8'hFF);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after traffic following a core reset");
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after traffic following a core reset");
  endtask

  // LINK RESET ALONE

  task automatic test_link_reset();
    realtime     deadline;
    logic [31:0] value;
    bit          error;
    bit          completed;
    command_t    stray;
    longint      base;

    // stopped port, beats waiting in its receive path, link reset, restart
    drives[3].set_latency(30, 0);
    drives[3].tx_stall_percent = 40;
    drives[3].rx_gap_percent = 40;
    load_descriptor(3, 0, make_descriptor(40'h00_0030_0000, 1, OP_WRITE, 1'b0, 32'h3333_0001, 2, 1));
    load_descriptor(3, 1, make_descriptor(40'h00_0030_0000, 1, OP_READ, 1'b0, 32'h3333_0001, 2, 1));
    set_program(3, 0, 1, 1'b0);
    run_program(3, 5000.0);
    #(300.0);
    stray = descriptor_command(drives[3].prog.store[1], 0, 1);
    drives[3].injected.push_back(make_frame(8'd77, stray, 3));
    wait_injected(3);
    link_reset(3, link_reset_ns(3));
    wait_port_ready(3, 3000.0);
    expect_tags_free(TAGS);
    clear_counts(3);
    run_program(3, 5000.0);
    check_counts(3);

    // link reset while the port holds tags and a stop is pending
    write_reg(REG_INT_STATUS, 32'hFFFF_FFFF);
    drives[3].hold = 1;
    load_descriptor(3, 2, make_descriptor(40'h00_0031_0000, 1, OP_READ, 1'b0, 32'h3333_0002, 40, 1));
    set_program(3, 2, 2, 1'b0);
    base = drives[3].commands_seen;
    start_port(3);
    wait_commands(3, base + TAG_LIMIT_RESET, 3000.0);
    #(200.0);
    expect_port(3, PORT_STATUS, 32'h0020_0001, 32'h01FF_0033, "STATUS holding its tag limit");
    expect_tags_free(TAGS - TAG_LIMIT_RESET);
    stop_port(3);
    expect_port(3, PORT_STATUS, 32'h0020_0003, 32'h01FF_0033, "STATUS with a stop pending");
    link_reset(3, link_reset_ns(3));
    wait_port_ready(3, 3000.0);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after a link reset ended the run");
    drives[3].hold = 0;
    clear_counts(3);
    load_descriptor(3, 3, make_descriptor(40'h00_0031_0000, 1, OP_READ, 1'b0, 32'h3333_0002, 8, 1));
    set_program(3, 3, 3, 1'b0);
    run_program(3, 5000.0);
    check_counts(3);

    // link reset in mid-traffic, and a start in the first apb cycle after it
    write_reg(REG_INT_STATUS, 32'hFFFF_FFFF);
    start_streams(8'hFF);
    #(1200.0 + 0.43 * seed);
    link_reset(5, link_reset_ns(5));
    drives[5].prog.start();
    u_apb.transfer_now(1'b1, port_address(5, PORT_CTRL), CTRL_START, value, error, completed);
    if (!completed || error)
      fail($sformatf("start in the first apb cycle after a link reset: completed %0b PSLVERR %0b", completed, error));
    wait_port_ready(5, 3000.0);
    if (!tag_return_seen)
      fail("port 5 STATUS never showed the tag return after its link reset");
    expect_port(5, PORT_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a start during the tag return");
    restart_port(5);

    // port 1 with its stream running, and again during its tag return
    #(300.0);
    link_reset(1, link_reset_ns(1));
    deadline = $realtime + 3000.0;
    do
      read_port(1, PORT_STATUS, value);
    while (!value[STATUS_TAG_RETURN] && $realtime < deadline);
    if (!value[STATUS_TAG_RETURN])
      fail("port 1 STATUS never showed the tag return after its link reset");
    link_reset(1, link_reset_ns(1));
    wait_port_ready(1, 3000.0);
    if (!tag_return_seen)
      fail("port 1 STATUS never showed the tag return after a link reset inside the previous return");
    restart_port(1);
    #(1000.0);
    finish_streams(8'hFF);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after link resets");
  endtask

  // DRIVE ERRORS

  task automatic test_errors();
    logic [PORTS-1:0] others;
    command_t         command;
    response          frame;
    logic [7:0]       tag;
    int               stale;
    logic [31:0]      status;
    longint           base;

    others = 8'b1011_1011;
    for (int port = 0; port < PORTS; port++)
      drives[port].set_latency(40, 0);
    start_streams(others);

    // port 6 holds four reads, port 2 holds four reads
    drives[6].hold = 1;
    load_descriptor(6, 0, make_descriptor(40'h00_0060_0000, 1, OP_READ, 1'b0, 32'h6666_0000, 4, 1));
    set_program(6, 0, 0, 1'b0);
    start_port(6);
    drives[2].hold = 1;
    drives[2].scramble_header = 1;
    load_descriptor(2, 0, make_descriptor(40'h00_0020_0000, 1, OP_READ, 1'b0, 32'h2222_0000, 4, 1));
    set_program(2, 0, 0, 1'b0);
    start_port(2);
    wait_commands(6, 4, 3000.0);
    wait_commands(2, 4, 3000.0);
    command = descriptor_command(drives[2].prog.store[0], 0, 0);

    // unallocated tag, then a tag that port 6 holds, both with noise for data
    tag = 8'(tags_in_flight.find_free());
    frame = make_frame(tag, command, 1);
    drives[2].injected.push_back(frame);
    frame = make_frame(drives[6].pending[0].tag, command, 65);
    for (int k = 1; k < 65; k++)
      frame.beats[k] = {$urandom, $urandom};
    drives[2].injected.push_back(frame);
    wait_injected(2);
    expect_port(2, PORT_PORT_ERRORS, 32'd2, 32'hFFFF_FFFF, "PORT_ERRORS after two foreign tags");
    expect_port(2, PORT_MISMATCHES, 32'd0, 32'hFFFF_FFFF, "MISMATCHES after two foreign tags");
    expect_reg(REG_INT_STATUS, int_error(2), 32'hFFFF_FFFF, "INT_STATUS after foreign tags");

    // beats outside any frame are taken and dropped
    drives[2].injected.push_back(make_stray(3));
    wait_injected(2);
    expect_port(2, PORT_PORT_ERRORS, 32'd2, 32'hFFFF_FFFF, "PORT_ERRORS after beats outside a frame");
    write_reg(REG_INT_ENABLE, int_error(2));
    expect_irq(1'b1, "port error enabled");

    // long answer, good answer, short answer, then the good one again
    drives[2].set_fault(FAULT_LONG, 0, 64'h0);
    drives[2].allow = 1;
    wait_answers(2, 1, 3000.0);
    drives[2].allow = 1;
    wait_answers(2, 2, 3000.0);
    drives[2].set_fault(FAULT_SHORT, 0, 64'h0);
    drives[2].allow = 1;
    wait_answers(2, 3, 3000.0);
    #(200.0);
    frame = make_frame(drives[2].answered[1], descriptor_command(drives[2].prog.store[0], 1, 0), 65);
    drives[2].injected.push_back(frame);
    wait_injected(2);
    drives[2].allow = 1;
    wait_stopped(2, 5000.0);
    check_idle(2);
    check_counts(2);

    // a read answer of port 6 cut short by the next header
    drives[6].set_fault(FAULT_CUT, 20, 64'h0);
    drives[6].allow = 2;
    wait_answers(6, 2, 3000.0);
    drives[6].hold = 0;
    wait_stopped(6, 5000.0);
    check_idle(6);
    check_counts(6);

    // an answer after a link reset
    clear_counts(2);
    load_descriptor(2, 1, make_descriptor(40'h00_0021_0000, 1, OP_READ, 1'b0, 32'h2222_0001, 8, 1));
    set_program(2, 1, 1, 1'b0);
    base = drives[2].commands_seen;
    start_port(2);
    wait_commands(2, base + 8, 3000.0);
    link_reset(2, link_reset_ns(2));
    wait_port_ready(2, 3000.0);
    clear_counts(2);
    load_descriptor(2, 2, make_descriptor(40'h00_0022_0000, 1, OP_READ, 1'b0, 32'h2222_0002, 2, 1));
    set_program(2, 2, 2, 1'b0);
    base = drives[2].commands_seen;
    start_port(2);
    wait_commands(2, base + 2, 3000.0);
    stale = -1;
    foreach (drives[2].aborted[k]) begin
      bit held;
      held = 0;
      foreach (drives[2].pending[j])
        held |= drives[2].pending[j].tag == drives[2].aborted[k];
      if (!held && stale < 0)
        stale = drives[2].aborted[k];
    end
    if (stale < 0)
      fail("every tag of the link reset was granted again to the same port");
    else begin
      frame = make_frame(8'(stale), descriptor_command(drives[2].prog.store[1], 0, 1), 65);
      for (int k = 1; k < 65; k++)
        frame.beats[k] = ~frame.beats[k];
      drives[2].injected.push_back(frame);
      wait_injected(2);
    end
    drives[2].hold = 0;
    wait_stopped(2, 5000.0);
    check_idle(2);
    check_counts(2);

    // the other ports saw nothing of it
    write_reg(REG_INT_STATUS, int_error(2) | int_error(6));
    expect_irq(1'b0, "port error cleared");
    finish_streams(others);
    expect_tags_free(TAGS);
    read_reg(REG_INT_STATUS, status);
    if ((status & 32'h01FF_FF00) != 0)
      fail($sformatf("INT_STATUS %08h after the error run, no error or mismatch expected", status));
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after the error run");
    write_reg(REG_INT_STATUS, 32'hFFFF_FFFF);

    // Port 0 holds 200 reads and the drive answers each with its header alone. Those length
    // errors arrive faster than their lookups, so the receive path fills and holds back the drive.
    for (int port = 1; port < PORTS; port++) begin
      write_port(port, PORT_TAG_LIMIT, 32'd8);
      drives[port].tag_limit = 8;
    end
    write_port(0, PORT_TAG_LIMIT, 32'd200);
    drives[0].tag_limit = 200;
    drives[0].hold = 1;
    drives[0].header_only = 1;
    drives[0].reorder = 1;
    base = drives[0].commands_seen;
    load_descriptor(0, 20, make_descriptor(40'h00_00E0_0000, 1, OP_READ, 1'b0, 32'hE0E0_0000, 200, 1));
    set_program(0, 20, 20, 1'b0);
    start_port(0);
    wait_commands(0, base + 200, 5000.0);
    #(100.0);
    expect_tags_free(TAGS - 200);
    drives[0].hold = 0;
    wait_stopped(0, 10000.0);
    check_idle(0);
    check_counts(0);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, int_error(0) | int_done(0), 32'hFFFF_FFFF, "INT_STATUS after the length errors");
  endtask

  // APB RESET AND CORE RESET AGAINST ACCESSES

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [31:0] pattern;
    bit          error;
    bit          completed;

    for (int port = 0; port < PORTS; port++)
      drives[port].set_latency(40, 0);
    start_streams(8'b0010_0001);
    load_descriptor(3, 0, make_descriptor(40'h00_0030_0000, 1, OP_WRITE, 1'b0, 32'h3333_0000, 1, 0));
    set_program(3, 0, 0, 1'b0);
    run_program(3, 3000.0);
    write_reg(REG_INT_ENABLE, int_done(3));
    expect_irq(1'b1, "program done enabled");

    // apb reset landing in each cycle of an access, then a write in the first cycle after it
    for (int step = 0; step < 8; step++) begin
      pattern = int_done(3) | int_mismatch(step) | (32'h0000_FF00 & ~int_error(step));
      fork
        u_apb.transfer(1'b0, port_address(step, PORT_CMDS), 32'h0, value, error, completed);
        begin
          @(posedge clk_apb);
          #(step * 0.85 * apb_period + 0.3);
          apb_reset(apb_reset_ns());
        end
      join
      u_apb.transfer_now(1'b1, REG_INT_ENABLE, pattern, value, error, completed);
      if (!completed || error)
        fail($sformatf("write in the first apb cycle after an apb reset (step %0d): completed %0b PSLVERR %0b",
                       step, completed, error));
      expect_reg(REG_INT_ENABLE, pattern, 32'hFFFF_FFFF, "INT_ENABLE written after an apb reset");
      expect_irq(1'b1, "after an apb reset");
    end

    // a start written right after an apb reset that cut a read
    write_reg(REG_INT_STATUS, int_done(3));
    expect_irq(1'b0, "program done cleared");
    fork
      u_apb.transfer(1'b0, port_address(0, PORT_LAT_MAX), 32'h0, value, error, completed);
      begin
        @(posedge clk_apb);
        #(2.0 * apb_period + 1.1);
        apb_reset(apb_reset_ns());
      end
    join
    drives[3].prog.start();
    u_apb.transfer_now(1'b1, port_address(3, PORT_CTRL), CTRL_START, value, error, completed);
    if (!completed || error)
      fail($sformatf("start in the first apb cycle after an apb reset: completed %0b PSLVERR %0b", completed, error));
    wait_stopped(3, 3000.0);
    check_idle(3);
    check_counts(3);
    expect_irq(1'b1, "program done after the start");

    // core reset in the middle of a read
    fork
      u_apb.transfer(1'b0, port_address(0, PORT_STATUS), 32'h0, value, error, completed);
      begin
        @(posedge clk_apb);
        #(apb_period + 0.4);
        core_reset(core_reset_ns());
      end
    join
    if (!completed || !error)
      fail($sformatf("read cut by a core reset: completed %0b PSLVERR %0b, data %08h", completed, error, value));
    u_apb.transfer_now(1'b0, REG_ID, 32'h0, value, error, completed);
    if (!completed || !error)
      fail($sformatf("read in the first apb cycle after the core reset: completed %0b PSLVERR %0b", completed, error));
    apb_cycles(10);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the core reset");
    expect_irq(1'b0, "after the core reset");
    link_reset_all();
    start_streams(8'b0010_0001);
    #(800.0);
    finish_streams(8'b0010_0001);
    expect_tags_free(TAGS);
  endtask

  // ONE SILENT DRIVE

  task automatic test_silent();
    int          least;
    logic [39:0] region;
    longint      base [PORTS];
    write_port(4, PORT_TAG_LIMIT, 32'd20);
    drives[4].tag_limit = 20;
    drives[4].hold = 1;
    for (int port = 0; port < PORTS; port++)
      drives[port].set_latency(48, 0);
    start_streams(8'hFF);
    #(1500.0);
    measure_window(8'b1110_1111, least);
    if (least < 1000)
      fail($sformatf("least beats in 1000 link cycles is %0d with port 4 silent, full rate is 1000", least));
    expect_port(4, PORT_STATUS, 32'h0014_0001, 32'h01FF_0033, "STATUS of the silent port");
    if (drives[4].outstanding() != 20)
      fail($sformatf("silent port has %0d commands outstanding, its tag limit is 20", drives[4].outstanding()));
    drives[4].hold = 0;
    finish_streams(8'hFF);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after the silent drive");

    // every tag of the pool held, then all completions at once
    write_port(4, PORT_TAG_LIMIT, TAG_LIMIT_RESET);
    drives[4].tag_limit = TAG_LIMIT_RESET;
    for (int port = 0; port < PORTS; port++) begin
      region = 40'h00_00A0_0000 + 40'(port * 'h1000);
      drives[port].hold = 1;
      drives[port].reorder = 1;
      drives[port].set_latency(1, 0);
      base[port] = drives[port].commands_seen;
      load_descriptor(port, 10, make_descriptor(region, 1, OP_WRITE, 1'b0, 32'hA0A0_0000 + 32'(port), 34, 1));
      set_program(port, 10, 10, 1'b0);
      start_port(port);
    end
    for (int port = 0; port < PORTS; port++)
      wait_commands(port, base[port] + TAG_LIMIT_RESET, 12000.0);
    #(200.0);
    expect_tags_free(0);
    for (int port = 0; port < PORTS; port++)
      expect_port(port, PORT_STATUS, 32'h0020_0001, 32'h01FF_0003, "STATUS with every tag of the pool held");
    for (int port = 0; port < PORTS; port++)
      drives[port].hold = 0;
    for (int port = 0; port < PORTS; port++) begin
      wait_stopped(port, 5000.0);
      check_idle(port);
      check_counts(port);
    end
    expect_tags_free(TAGS);

    // One held read per port, then reads that wait for it. Releasing the held answers together
    // starts every port's tag ramp at once while the first read answers need their lookups.
    for (int port = 0; port < PORTS; port++) begin
      region = 40'h00_00A0_0000 + 40'(port * 'h1000);
      drives[port].reorder = 0;
      drives[port].hold = 1;
      drives[port].set_latency(8, 0);
      base[port] = drives[port].commands_seen;
      load_descriptor(port, 11, make_descriptor(region, 1, OP_READ, 1'b0, 32'hA0A0_0000 + 32'(port), 1, 0));
      load_descriptor(port, 12, make_descriptor(region, 1, OP_READ, 1'b1, 32'hA0A0_0000 + 32'(port), 34, 1));
      set_program(port, 11, 12, 1'b0);
      start_port(port);
    end
    for (int port = 0; port < PORTS; port++)
      wait_commands(port, base[port] + 1, 3000.0);
    #(100.0);
    for (int port = 0; port < PORTS; port++) begin
      drives[port].strict_rx_ready = 1;
      drives[port].hold = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      wait_stopped(port, 10000.0);
      check_idle(port);
      check_counts(port);
      drives[port].strict_rx_ready = 0;
    end
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0000_00FF, 32'hFFFF_FFFF, "INT_STATUS after the tag bursts");
  endtask

  // REGISTER FILE, REORDERING DRIVE

  task automatic write_refused(input logic [16:0] address, input logic [31:0] data, input string name);
    logic [31:0] value;
    bit          error;
    bit          completed;
    u_apb.transfer(1'b1, address, data, value, error, completed);
    if (!completed || !error)
      fail($sformatf("write %08h to %s ended without PSLVERR", data, name));
  endtask

  function automatic string half_name(int port);
    return port < 4 ? "west" : "east";
  endfunction

  // Reads with no idle apb cycle between them, each compared with its own expected value.
  task automatic expect_chain(input logic [16:0] address [], input logic [31:0] expected [], input string names []);
    bit          writes [];
    logic [31:0] zeros [];
    logic [31:0] values [];
    bit          errors [];
    bit          completions [];
    writes = new[address.size()];
    zeros = new[address.size()];
    foreach (address[k]) begin
      writes[k] = 1'b0;
      zeros[k] = 32'h0;
    end
    u_apb.transfer_chain(writes, address, zeros, values, errors, completions);
    foreach (address[k])
      if (!completions[k] || errors[k])
        fail($sformatf("%s (%05h), read %0d of %0d back to back: completed %0b, PSLVERR %0b",
                       names[k], address[k], k + 1, address.size(), completions[k], errors[k]));
      else if (values[k] != expected[k])
        fail($sformatf("%s (%05h), read %0d of %0d back to back, reads %08h, expected %08h",
                       names[k], address[k], k + 1, address.size(), values[k], expected[k]));
  endtask

  task automatic test_regs();
    logic [16:0] read_only [$];
    logic [16:0] unmapped [$];
    logic [7:0]  counters [$];
    logic [31:0] first_time;
    logic [31:0] second_time;
    logic [31:0] time_before;
    logic [31:0] time_after;
    descriptor_t staged;
    descriptor_t stored;
    port_counts_t counts;
    logic [39:0] region;
    longint      base;
    int          stores [PORTS];
    descriptor_t patterns [PORTS];
    int          pattern_index [PORTS];
    logic [16:0] chain_address [];
    logic [31:0] chain_expected [];
    string       chain_names [];

    // reset values
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS");
    expect_reg(REG_INT_ENABLE, 32'h0, 32'hFFFF_FFFF, "INT_ENABLE");
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS");
    expect_reg(REG_TAGS_FREE, 32'd256, 32'hFFFF_FFFF, "TAGS_FREE");
    back_to_back_accesses(REG_INT_ENABLE, 32'h01FF_FFFF);
    counters = '{PORT_FREE_ERRORS, PORT_PSTATE, PORT_CMDS, PORT_TX_BEATS_LO, PORT_TX_BEATS_HI, PORT_RX_BEATS_LO,
                 PORT_RX_BEATS_HI, PORT_FRAMES, PORT_MISMATCHES, PORT_DROPPED, PORT_PORT_ERRORS, PORT_LAT_SUM_LO,
                 PORT_LAT_SUM_HI, PORT_LAT_MAX};
    for (int port = 0; port < PORTS; port++) begin
      expect_port(port, PORT_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
      expect_port(port, PORT_TAG_LIMIT, TAG_LIMIT_RESET, 32'hFFFF_FFFF, "TAG_LIMIT");
      expect_port(port, PORT_PROG, 32'h0, 32'hFFFF_FFFF, "PROG");
      expect_port(port, PORT_PSTATE, 32'h0, 32'hFFFF_FFFF, "PSTATE");
      if (port == 0 || port == 7) begin
        expect_port(port, PORT_STATUS, 32'h0, 32'hFFFF_FFF3, "STATUS");
        foreach (counters[k])
          expect_port(port, counters[k], 32'h0, 32'hFFFF_FFFF, $sformatf("register %02h", counters[k]));
      end
    end

    // TIME counts core cycles
    read_time(first_time);
    #(1000.0);
    read_time(second_time);
    if (second_time - first_time < 32'(int'(900.0 / core_period))
        || second_time - first_time > 32'(int'(1100.0 / core_period)))
      fail($sformatf("TIME moved by %0d in 1000 ns", second_time - first_time));

    // refused accesses
    read_only = '{REG_ID, REG_LOG_STATUS, REG_TIME, REG_TAGS_FREE, port_address(1, PORT_STATUS),
                  port_address(2, PORT_FREE_ERRORS), port_address(3, PORT_PSTATE), port_address(4, PORT_CMDS),
                  port_address(5, PORT_TX_BEATS_LO), port_address(6, PORT_TX_BEATS_HI),
                  port_address(7, PORT_RX_BEATS_LO), port_address(0, PORT_RX_BEATS_HI),
                  port_address(1, PORT_FRAMES), port_address(2, PORT_MISMATCHES), port_address(3, PORT_DROPPED),
                  port_address(4, PORT_PORT_ERRORS), port_address(5, PORT_LAT_SUM_LO),
                  port_address(6, PORT_LAT_SUM_HI), port_address(7, PORT_LAT_MAX), log_address(0, 0),
                  log_address(255, 3)};
    foreach (read_only[k])
      expect_slverr(1'b1, read_only[k], "a read-only register");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
    expect_reg(REG_TAGS_FREE, 32'd256, 32'hFFFF_FFFF, "TAGS_FREE after a refused write");
    expect_port(4, PORT_CMDS, 32'h0, 32'hFFFF_FFFF, "CMDS after a refused write");
    unmapped = '{17'h0001C, 17'h000FC, 17'h00100, 17'h00FFC, port_address(0, 8'h10), port_address(3, 8'h3C),
                 port_address(7, 8'h4C), port_address(2, 8'h80), port_address(5, 8'hFC), 17'h01800, 17'h02000,
                 17'h07FFC, 17'h11000, 17'h1FFFC};
    foreach (unmapped[k]) begin
      expect_slverr(1'b0, unmapped[k], "an unlisted address");
      expect_slverr(1'b1, unmapped[k], "an unlisted address");
    end
    expect_reg(REG_LOG_CTRL, 32'h0, 32'hFFFF_FFFF, "LOG_CTRL read");
    expect_port(6, PORT_STATS_CTRL, 32'h0, 32'hFFFF_FFFF, "STATS_CTRL read");

    // writable fields and reserved bits
    write_reg(REG_INT_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_INT_ENABLE, INT_ALL, 32'hFFFF_FFFF, "INT_ENABLE all ones");
    write_reg(REG_INT_ENABLE, 32'h0);
    write_port(4, PORT_PROG, 32'hFFFF_FFFF);
    expect_port(4, PORT_PROG, 32'h0001_FFFF, 32'hFFFF_FFFF, "PROG all ones");
    write_port(4, PORT_PROG, 32'h0001_2345);
    expect_port(4, PORT_PROG, 32'h0001_2345, 32'hFFFF_FFFF, "PROG");
    write_port(4, PORT_PROG, 32'h0);

    // tag limits add up to at most 256
    write_refused(port_address(0, PORT_TAG_LIMIT), 32'd33, "TAG_LIMIT over the sum");
    expect_port(0, PORT_TAG_LIMIT, 32'd32, 32'hFFFF_FFFF, "TAG_LIMIT after a refused write");
    write_port(1, PORT_TAG_LIMIT, 32'd16);
    write_port(0, PORT_TAG_LIMIT, 32'd48);
    expect_port(0, PORT_TAG_LIMIT, 32'd48, 32'hFFFF_FFFF, "TAG_LIMIT at the sum");
    write_refused(port_address(0, PORT_TAG_LIMIT), 32'd49, "TAG_LIMIT over the sum");
    write_refused(port_address(2, PORT_TAG_LIMIT), 32'h1FF, "TAG_LIMIT over the sum");
    expect_port(0, PORT_TAG_LIMIT, 32'd48, 32'hFFFF_FFFF, "TAG_LIMIT after a refused write");
    expect_port(2, PORT_TAG_LIMIT, 32'd32, 32'hFFFF_FFFF, "TAG_LIMIT after a refused write");
    write_port(0, PORT_TAG_LIMIT, 32'd32);
    write_port(1, PORT_TAG_LIMIT, 32'd32);

    // descriptor words stage until word 3
    stored = make_descriptor(40'hA1_B2C3_D4E5, 7, OP_READ, 1'b1, 32'hCAFE_F00D, 300, 9);
    staged = make_descriptor(40'h0F_EDCB_A987, 2, OP_WRITE, 1'b0, 32'h8765_4321, 2, 65535);
    load_descriptor(2, 5, stored);
    expect_descriptor(2, 5, stored, "descriptor read back");
    for (int word = 0; word < 3; word++)
      write_reg(descriptor_address(2, 5, word), descriptor_word(staged, word));
    expect_descriptor(2, 5, stored, "descriptor before its word 3");
    write_reg(descriptor_address(2, 6, 3), descriptor_word(staged, 3));
    expect_descriptor(2, 6, staged, "descriptor 6 from the staged words");
    expect_descriptor(2, 5, stored, "descriptor 5 untouched");

    // every descriptor store, alternating halves
    stores = '{1, 4, 3, 6, 0, 5, 2, 7};
    foreach (stores[k]) begin
      patterns[k] = store_pattern(stores[k]);
      pattern_index[k] = 255 - 36 * stores[k];
      load_descriptor(stores[k], pattern_index[k], patterns[k]);
    end
    chain_address = new[4 * PORTS];
    chain_expected = new[4 * PORTS];
    chain_names = new[4 * PORTS];
    for (int word = 0; word < 4; word++)
      foreach (stores[k]) begin
        chain_address[PORTS * word + k] = descriptor_address(stores[k], pattern_index[k], word);
        chain_expected[PORTS * word + k] = descriptor_word(patterns[k], word);
        chain_names[PORTS * word + k] = $sformatf("%s store %0d descriptor %0d word %0d", half_name(stores[k]),
                                                  stores[k], pattern_index[k], word);
      end
    expect_chain(chain_address, chain_expected, chain_names);

    // partition registers of both halves
    write_port(5, PORT_PROG, 32'h0001_A75C);
    write_port(2, PORT_PROG, 32'h0000_3AC5);
    expect_chain('{port_address(5, PORT_PROG), port_address(2, PORT_PROG), port_address(5, PORT_PROG)},
                 '{32'h0001_A75C, 32'h0000_3AC5, 32'h0001_A75C},
                 '{"east port 5 PROG", "west port 2 PROG", "east port 5 PROG"});
    write_port(5, PORT_PROG, 32'h0);
    write_port(2, PORT_PROG, 32'h0);

    // reordering drive with waiting read-back descriptors
    region = 40'h00_5000_0000;
    drives[1].reorder = 1;
    drives[1].scramble_header = 1;
    drives[1].tx_stall_percent = 25;
    drives[1].rx_gap_percent = 25;
    drives[1].set_latency(20, 300);
    for (int sector = 0; sector < 48; sector++)
      drives[1].sector_seed[region + 40'(sector)] = 32'h0BAD_0BAD;
    load_descriptor(1, 0, make_descriptor(region, 1, OP_WRITE, 1'b0, 32'h5151_0001, 8, 1));
    load_descriptor(1, 1, make_descriptor(region, 1, OP_READ, 1'b1, 32'h5151_0001, 8, 1));
    load_descriptor(1, 2, make_descriptor(region + 40'd32, 2, OP_WRITE, 1'b0, 32'h5151_0002, 4, 2));
    load_descriptor(1, 3, make_descriptor(region + 40'd32, 8, OP_READ, 1'b1, 32'h5151_0002, 1, 0));
    set_program(1, 0, 3, 1'b0);
    run_program(1, 30000.0);
    check_counts(1);
    expect_port(1, PORT_PSTATE, 32'h100, 32'h100, "PSTATE program done");
    if (drives[1].reordered == 0)
      fail("the drive of port 1 answered every command in order");

    // status bits clear by writing ones
    expect_reg(REG_INT_STATUS, int_done(1), 32'hFFFF_FFFF, "INT_STATUS after the program");
    write_reg(REG_INT_STATUS, int_done(2) | int_error(1));
    expect_reg(REG_INT_STATUS, int_done(1), 32'hFFFF_FFFF, "INT_STATUS after clearing bits not set");
    if (irq !== 1'b0)
      fail("irq raised with every interrupt disabled");
    write_reg(REG_INT_ENABLE, int_done(1));
    expect_irq(1'b1, "program done enabled");
    write_reg(REG_INT_STATUS, int_done(1));
    expect_irq(1'b0, "program done cleared");
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after write-1-clear");

    // one mismatch, then the log emptied
    read_time(time_before);
    load_descriptor(1, 4, make_descriptor(region + 40'd3, 1, OP_READ, 1'b0, 32'h5151_0001, 1, 0));
    set_program(1, 4, 4, 1'b0);
    drives[1].set_fault(FAULT_CORRUPT, 63, 64'h8000_0000_0000_0001);
    run_program(1, 3000.0);
    read_time(time_after);
    check_counts(1);
    check_log(2, time_before, time_after, 1'b1);
    expect_reg(REG_LOG_STATUS, 32'h1, 32'hFFFF_FFFF, "LOG_STATUS with one record");
    write_reg(REG_LOG_CTRL, 32'h1);
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after LOG_CTRL clear");
    expect_reg(REG_INT_STATUS, int_done(1) | int_mismatch(1), 32'hFFFF_FFFF, "INT_STATUS after the mismatch");

    // statistics clear
    write_port(1, PORT_STATS_CTRL, 32'h1);
    drives[1].clear_counts();
    read_counts(1, counts);
    if (counts != '0)
      fail("port 1 counters not zero after STATS_CTRL");
    expect_port(1, PORT_LAT_SUM_LO, 32'h0, 32'hFFFF_FFFF, "LAT_SUM_LO after STATS_CTRL");
    expect_port(1, PORT_LAT_MAX, 32'h0, 32'hFFFF_FFFF, "LAT_MAX after STATS_CTRL");

    // CTRL reads back run and stop pending
    drives[1].reorder = 0;
    drives[1].hold = 1;
    set_program(1, 0, 0, 1'b0);
    base = drives[1].commands_seen;
    start_port(1);
    wait_commands(1, base + 1, 3000.0);
    expect_port(1, PORT_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL while running");
    stop_port(1);
    expect_port(1, PORT_CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL with a stop pending");
    drives[1].hold = 0;
    wait_stopped(1, 5000.0);
    check_idle(1);
    expect_port(1, PORT_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the stop");
    check_counts(1);
  endtask

  // RESETS AT THEIR MINIMUM LENGTH

  function automatic real next_link_edge(input int port);
    real first;
    real cycles;
    first = link_phase[port] + link_periods[port] / 2.0;
    cycles = $ceil(($realtime - first) / link_periods[port]);
    return first + (cycles < 0.0 ? 0.0 : cycles) * link_periods[port];
  endfunction

  task automatic expect_refused_now(input string name);
    logic [31:0] value;
    bit          error;
    bit          completed;
    u_apb.transfer_now(1'b0, REG_ID, 32'h0, value, error, completed);
    if (!completed || !error)
      fail($sformatf("read in the first apb cycle after %s: completed %0b PSLVERR %0b", name, completed, error));
  endtask

  task automatic restart_all();
    for (int port = 0; port < PORTS; port++)
      restart_port(port);
  endtask

  // PROG reads as zero after the reset, so a read that completes without PSLVERR must carry the value before it.
  task automatic core_reset_in_access(input int port, input real offset);
    logic [31:0] value;
    bit          error;
    bit          completed;
    realtime     finish_time;
    realtime     assert_time;
    fork
      begin
        u_apb.transfer(1'b0, port_address(port, PORT_PROG), 32'h0, value, error, completed);
        finish_time = $realtime;
      end
      begin
        @(posedge clk_apb);
        #(offset * apb_period + 0.013);
        assert_time = $realtime;
        core_reset(core_reset_ns());
      end
    join
    if (!completed || finish_time > assert_time && !error && value != drives[port].prog.prog_word())
      fail($sformatf("read of PROG cut by a core reset %0.2f apb cycles into it: completed %0b PSLVERR %0b data %08h",
                     offset, completed, error, value));
    expect_refused_now("a core reset");
    link_reset_all();
    restart_all();
  endtask

  task automatic apb_reset_in_access(input int port, input real offset);
    logic [31:0] value;
    logic [31:0] pattern;
    bit          error;
    bit          completed;
    pattern = 32'h00FF_FF00 & ~int_mismatch(port) & ~int_error(port);
    fork
      u_apb.transfer(1'b0, port_address(port, PORT_CMDS), 32'h0, value, error, completed);
      begin
        @(posedge clk_apb);
        #(offset * apb_period + 0.017);
        apb_reset(apb_reset_ns());
      end
    join
    u_apb.transfer_now(1'b1, REG_INT_ENABLE, pattern, value, error, completed);
    if (!completed || error)
      fail($sformatf("write in the first apb cycle after an apb reset %0.2f cycles into an access: completed %0b PSLVERR %0b",
                     offset, completed, error));
    expect_reg(REG_INT_ENABLE, pattern, 32'hFFFF_FFFF, "INT_ENABLE written after an apb reset");
  endtask

  task automatic link_reset_in_traffic(input int port, input real fraction);
    logic [31:0] value;
    bit          error;
    bit          completed;
    #(next_link_edge(port) - $realtime + fraction * link_periods[port] + 0.011);
    link_reset(port, link_reset_ns(port));
    u_apb.transfer_now(1'b0, port_address(port, PORT_STATUS), 32'h0, value, error, completed);
    if (!completed || error)
      fail($sformatf("read in the first apb cycle after a link reset: completed %0b PSLVERR %0b", completed, error));
    wait_port_ready(port, 3000.0);
    if (!tag_return_seen && !value[STATUS_TAG_RETURN])
      fail($sformatf("port %0d STATUS never showed the tag return after its link reset", port));
    restart_port(port);
  endtask

  // Each link reset ends at its own offset from -2 to +12 ns around the core
  // release, where the block's core and link sides see the two releases in
  // either order. A port must then either report that it still needs a link
  // reset, or start and receive.
  task automatic release_order_sweep();
    logic [31:0] status;
    for (int port = 0; port < PORTS; port++)
      link_rst_n[port] = 1'b0;
    fork
      core_reset(core_reset_ns());
      for (int port = 0; port < PORTS; port++) begin
        automatic int index = port;
        fork
          begin
            #(core_reset_ns() - 2.0 + 1.6 * real'(index) + 0.45 * real'(seed));
            link_rst_n[index] = 1'b1;
          end
        join_none
      end
    join
    #(20.0);
    for (int port = 0; port < PORTS; port++)
      link_rst_n[port] = 1'b1;
    #(400.0);
    for (int port = 0; port < PORTS; port++) begin
      read_port(port, PORT_STATUS, status);
      if (status[STATUS_LINK_RESET_NEEDED])
        link_reset(port, link_reset_ns(port));
    end
    for (int port = 0; port < PORTS; port++)
      wait_port_ready(port, 3000.0);
    restart_all();
  endtask

  task automatic all_resets_together(input real fraction);
    @(posedge clk_apb);
    #(fraction * apb_period + 0.019);
    for (int port = 0; port < PORTS; port++)
      link_rst_n[port] = 1'b0;
    rst_apb_n = 1'b0;
    fork
      core_reset(core_reset_ns());
      begin
        #(apb_reset_ns());
        rst_apb_n = 1'b1;
        expect_refused_now("an apb reset during a core reset");
      end
      for (int port = 0; port < PORTS; port++) begin
        automatic int index = port;
        fork
          begin
            #(link_reset_ns(index));
            link_rst_n[index] = 1'b1;
          end
        join_none
      end
    join
    expect_refused_now("all resets");
    link_reset_all();
    restart_all();
  endtask

  // Each kind of reset lands at four offsets a run, twelve over the three seeds. They cover every
  // apb cycle of an access for the core and apb resets, and eighths of a period otherwise.
  task automatic test_resets();
    int  index;
    int  port;
    real fraction;
    for (int p = 0; p < PORTS; p++) begin
      drives[p].set_latency(20 + $urandom_range(60), $urandom_range(20));
      drives[p].tx_stall_percent = $urandom_range(20);
      drives[p].rx_gap_percent = $urandom_range(20);
    end
    start_streams(8'hFF);
    for (int step = 0; step < 16; step++) begin
      index = (seed - 1) * 4 + step / 4;
      fraction = real'((index * 3) % 8) / 8.0;
      port = (step * 3 + seed) % PORTS;
      #(300.0 + $urandom_range(300));
      case (step % 4)
        0: core_reset_in_access(port, real'(index % 8) + fraction);
        1: apb_reset_in_access(port, real'(index % 8) + fraction);
        2: link_reset_in_traffic(port, real'(index % 8) / 8.0 + real'(index / 8) / 16.0);
        default: all_resets_together(fraction);
      endcase
    end
    release_order_sweep();
    #(500.0);
    finish_streams(8'hFF);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'h01FF_FF00, "INT_STATUS after the resets");
    expect_reg(REG_LOG_STATUS, 32'h0, 32'hFFFF_FFFF, "LOG_STATUS after the resets");
  endtask

  // STOP WITH A TAG REQUEST WAITING

  // Drives as after the power-on reset, whichever test ran before in the same run.
  task automatic bring_up();
    foreach (drives[port]) begin
      drives[port].defaults();
      drives[port].allow = 0;
    end
    core_reset(core_reset_ns());
    link_reset_all();
    expect_tags_free(TAGS);
  endtask

  // A stopped port starts again and runs a short program to its end.
  task automatic run_after_stop(input int port, input logic [39:0] lba);
    load_descriptor(port, 8, make_descriptor(lba, 1, OP_READ, 1'b0, 32'h5700_0000 + 32'(port), 4, 1));
    set_program(port, 8, 8, 1'b0);
    run_program(port, 5000.0);
    check_counts(port);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, int_done(port), 32'hFFFF_FFFF, "INT_STATUS after a program that follows a stop");
    write_reg(REG_INT_STATUS, int_done(port));
  endtask

  task automatic expect_commands(input int port, input longint base, input int count, input string name);
    if (drives[port].commands_seen - base != count)
      fail($sformatf("port %0d sent %0d headers %s, %0d were granted before the stop", port,
                     drives[port].commands_seen - base, name, count));
    expect_port(port, PORT_CMDS, 32'(count), 32'hFFFF_FFFF, $sformatf("CMDS %s", name));
  endtask

  // Port 0 at its tag limit with its drive silent, so that its next tag request waits at the stop.
  task automatic stop_at_limit(input int limit);
    longint base;
    bring_up();
    write_port(0, PORT_TAG_LIMIT, 32'(limit));
    drives[0].tag_limit = limit;
    drives[0].hold = 1;
    load_descriptor(0, 0, make_descriptor(40'h00_0050_0000, 1, OP_READ, 1'b0, 32'h5050_0000 + 32'(limit), 41, 1));
    set_program(0, 0, 0, 1'b0);
    base = drives[0].commands_seen;
    start_port(0);
    wait_commands(0, base + limit, 3000.0);
    #(200.0);
    expect_port(0, PORT_STATUS, {7'h0, 9'(limit), 16'h0001}, 32'h01FF_0003, "STATUS at its tag limit");

    stop_port(0);
    expect_port(0, PORT_CMDS, 32'(limit), 32'hFFFF_FFFF, "CMDS at the stop");
    drives[0].hold = 0;
    wait_stopped(0, 5000.0);
    check_idle(0);
    expect_commands(0, base, limit, $sformatf("after a stop at tag limit %0d", limit));
    expect_tags_free(TAGS);
    check_counts(0);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after a stop at the tag limit");
    run_after_stop(0, 40'h00_0054_0000);
  endtask

  // Port 0 can take no tag at all.
  task automatic stop_at_zero_limit();
    longint base;
    bring_up();
    write_port(0, PORT_TAG_LIMIT, 32'd0);
    drives[0].tag_limit = 0;
    load_descriptor(0, 0, make_descriptor(40'h00_0051_0000, 1, OP_READ, 1'b0, 32'h5151_0000, 4, 1));
    set_program(0, 0, 0, 1'b0);
    base = drives[0].commands_seen;
    start_port(0);
    #(2000.0);
    expect_port(0, PORT_STATUS, 32'h0000_0001, 32'h01FF_0003, "STATUS at tag limit 0");

    stop_port(0);
    wait_stopped(0, 1000.0);
    check_idle(0);
    expect_commands(0, base, 0, "after a stop at tag limit 0");
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after a stop at tag limit 0");
    write_port(0, PORT_TAG_LIMIT, 32'd8);
    drives[0].tag_limit = 8;
    run_after_stop(0, 40'h00_0054_0000);
  endtask

  // Port 0 holds 200 tags, so port 1 takes the other 56 and then waits on the empty pool below its own limit.
  task automatic stop_on_empty_pool();
    longint base [2];
    longint answers;
    bring_up();
    for (int port = 1; port < PORTS; port++) begin
      write_port(port, PORT_TAG_LIMIT, 32'd0);
      drives[port].tag_limit = 0;
    end
    write_port(0, PORT_TAG_LIMIT, 32'd200);
    drives[0].tag_limit = 200;
    drives[0].hold = 1;
    load_descriptor(0, 0, make_descriptor(40'h00_0052_0000, 1, OP_READ, 1'b0, 32'h5252_0000, 200, 1));
    set_program(0, 0, 0, 1'b0);
    base[0] = drives[0].commands_seen;
    answers = drives[0].answers_sent;
    start_port(0);
    wait_commands(0, base[0] + 200, 5000.0);
    #(200.0);
    expect_tags_free(TAGS - 200);

    write_port(0, PORT_TAG_LIMIT, 32'd10);
    drives[0].tag_limit = 10;
    write_port(1, PORT_TAG_LIMIT, 32'd246);
    drives[1].tag_limit = 246;
    drives[1].hold = 1;
    load_descriptor(1, 0, make_descriptor(40'h00_0053_0000, 1, OP_READ, 1'b0, 32'h5353_0000, 300, 1));
    set_program(1, 0, 0, 1'b0);
    base[1] = drives[1].commands_seen;
    start_port(1);
    wait_commands(1, base[1] + 56, 3000.0);
    #(200.0);
    expect_tags_free(0);
    expect_port(1, PORT_STATUS, 32'h0038_0001, 32'h01FF_0003, "STATUS waiting on the empty pool");

    // tags come back to the pool while port 1 still holds its own
    stop_port(1);
    expect_port(1, PORT_CMDS, 32'd56, 32'hFFFF_FFFF, "CMDS at the stop");
    drives[0].hold = 0;
    wait_answers(0, answers + 8, 5000.0);
    #(200.0);
    if (drives[1].commands_seen - base[1] != 56)
      fail($sformatf("port 1 sent %0d headers once port 0 freed tags, 56 were granted before the stop",
                     drives[1].commands_seen - base[1]));
    drives[1].hold = 0;
    wait_stopped(1, 20000.0);
    check_idle(1);
    expect_commands(1, base[1], 56, "after a stop on the empty pool");
    check_counts(1);
    wait_stopped(0, 60000.0);
    check_idle(0);
    check_counts(0);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, int_done(0), 32'hFFFF_FFFF, "INT_STATUS after a stop on the empty pool");
    write_reg(REG_INT_STATUS, int_done(0));

    write_port(1, PORT_TAG_LIMIT, 32'd8);
    drives[1].tag_limit = 8;
    run_after_stop(1, 40'h00_0055_0000);
  endtask

  task automatic test_stop_waiting();
    stop_at_limit(1);
    stop_at_limit(2);
    stop_at_limit(5);
    stop_at_zero_limit();
    stop_on_empty_pool();
  endtask

  // STOPPED PORT RECEIVE

  task automatic wait_taken(input int port, input real limit_ns, input string name);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while ((drives[port].injected.size() != 0 || rx_valid[port]) && $realtime < deadline)
      #(4.0);
    if (drives[port].injected.size() != 0 || rx_valid[port])
      fail($sformatf("port %0d: %s not taken within %0.0f ns, rx_ready %0b", port, name, limit_ns, rx_ready[port]));
  endtask

  // Only global registers are read at first, because a port register access must not be what
  // lets the port check its frame.
  task automatic expect_error_seen(input int port, input string name);
    localparam real SEEN_NS = 2000.0;
    logic [31:0] status;
    realtime     start_time;
    realtime     seen_time;
    bit          seen;
    start_time = $realtime;
    seen = 0;
    while ($realtime - start_time < 5000.0) begin
      read_reg(REG_INT_STATUS, status);
      if (!seen && (status & int_error(port)) != 0) begin
        seen = 1;
        seen_time = $realtime - start_time;
      end
      expect_tags_free(TAGS);
    end
    if (!seen)
      fail($sformatf("port %0d: no port error in INT_STATUS within 5000 ns of %s, INT_STATUS %08h", port, name,
                     status));
    else if (seen_time > SEEN_NS)
      fail($sformatf("port %0d: port error of %s in INT_STATUS after %0.0f ns, %0.0f ns allowed", port, name,
                     seen_time, SEEN_NS));
    if (irq !== 1'b1)
      fail($sformatf("irq is %b 5000 ns after %s on port %0d", irq, name, port));

    expect_port(port, PORT_PORT_ERRORS, 32'd1, 32'hFFFF_FFFF, $sformatf("PORT_ERRORS, first read after %s", name));
    expect_port(port, PORT_STATUS, 32'h0000_000C, 32'h01FF_003F, $sformatf("STATUS after %s", name));
    check_counts(port);
    expect_reg(REG_INT_STATUS, int_error(port), 32'hFFFF_FFFF, $sformatf("INT_STATUS after %s", name));
    write_reg(REG_INT_STATUS, int_error(port));
    expect_irq(1'b0, "port error cleared");
  endtask

  task automatic test_stopped_receive();
    command_t command;
    longint   base;

    bring_up();
    write_reg(REG_INT_ENABLE, 32'hFFFF_FFFF);

    // port never started
    command = descriptor_command(make_descriptor(40'h00_0033_0000, 1, OP_READ, 1'b0, 32'h3333_0003, 1, 0), 0, 0);
    drives[3].injected.push_back(make_frame(8'(tags_in_flight.find_free()), command, 1));
    wait_taken(3, 500.0, "one-beat frame with a free tag");
    expect_error_seen(3, "a one-beat frame with a free tag");

    // repeated answer once the program has ended
    load_descriptor(2, 0, make_descriptor(40'h00_0023_0000, 1, OP_READ, 1'b0, 32'h2323_0000, 2, 1));
    set_program(2, 0, 0, 1'b0);
    run_program(2, 5000.0);
    check_counts(2);
    expect_reg(REG_INT_STATUS, int_done(2), 32'hFFFF_FFFF, "INT_STATUS after the program of port 2");
    write_reg(REG_INT_STATUS, int_done(2));
    expect_irq(1'b0, "program done cleared");
    clear_counts(2);
    command = descriptor_command(drives[2].prog.store[0], 1, 0);
    drives[2].injected.push_back(make_frame(drives[2].answered[$], command, 65));
    wait_taken(2, 2000.0, "repeated read answer");
    expect_error_seen(2, "a repeated read answer");

    // answer to a tag dropped by the link reset
    drives[4].hold = 1;
    load_descriptor(4, 0, make_descriptor(40'h00_0043_0000, 1, OP_READ, 1'b0, 32'h4343_0000, 8, 1));
    set_program(4, 0, 0, 1'b0);
    base = drives[4].commands_seen;
    start_port(4);
    wait_commands(4, base + 8, 3000.0);
    #(100.0);
    link_reset(4, link_reset_ns(4));
    wait_port_ready(4, 3000.0);
    drives[4].hold = 0;
    clear_counts(4);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after the link reset of port 4");
    if (drives[4].aborted.size() != 8)
      fail($sformatf("port 4 drive dropped %0d commands at its link reset, expected 8", drives[4].aborted.size()));
    else begin
      command = descriptor_command(drives[4].prog.store[0], 0, 0);
      drives[4].injected.push_back(make_frame(drives[4].aborted[0], command, 54));
      wait_taken(4, 2000.0, "54-beat answer to a dropped tag");
      expect_error_seen(4, "a 54-beat answer to a dropped tag");
    end

    // every port runs normally afterwards
    foreach (drives[port])
      clear_counts(port);
    start_streams(8'b0001_1100);
    #(1000.0);
    finish_streams(8'b0001_1100);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after streams on the same ports");
  endtask

  // STOPPED PORT, BEATS OUTSIDE ANY FRAME

  // The gate itself is not visible at the ports. Its closing term is the link side's idle flag,
  // which STATUS bit 3 shows, and only INT_STATUS is read for 5 us before it, because any access
  // to a register of port 5 holds the gate open.
  task automatic expect_port5_link_idle(input string name);
    localparam real QUIET_NS = 5000.0;
    logic [31:0] status;
    realtime     start_time;
    bit          wrong;

    start_time = $realtime;
    wrong = 0;
    while ($realtime - start_time < QUIET_NS) begin
      read_reg(REG_INT_STATUS, status);
      if (status != 32'h0 && !wrong) begin
        fail($sformatf("INT_STATUS %08h %0.0f ns after %s, expected 0", status, $realtime - start_time, name));
        wrong = 1;
      end
    end
    if (irq !== 1'b0)
      fail($sformatf("irq is %b after %s", irq, name));

    expect_port(5, PORT_STATUS, 32'h0000_000C, 32'hFFFF_FFFF, $sformatf("STATUS, first read after %s", name));
    check_counts(5);
  endtask

  task automatic offer_to_stopped(input response beats [$], input string name);
    foreach (beats[k])
      drives[5].injected.push_back(beats[k]);
    wait_taken(5, 500.0, name);
    #(100.0);
    expect_port5_link_idle(name);
  endtask

  task automatic test_stopped_stray();
    response beats [$];
    realtime deadline;
    longint  base;
    longint  answers;

    bring_up();
    write_reg(REG_INT_ENABLE, 32'hFFFF_FFFF);

    // one beat after a program has ended
    load_descriptor(5, 0, make_descriptor(40'h00_0056_0000, 1, OP_WRITE, 1'b0, 32'h5656_0000, 1, 0));
    set_program(5, 0, 0, 1'b0);
    run_program(5, 5000.0);
    check_counts(5);
    expect_port(5, PORT_STATUS, 32'h0000_000C, 32'hFFFF_FFFF, "STATUS after its program");
    expect_reg(REG_INT_STATUS, int_done(5), 32'hFFFF_FFFF, "INT_STATUS after the program of port 5");
    write_reg(REG_INT_STATUS, int_done(5));
    beats.push_back(make_stray(1));
    offer_to_stopped(beats, "one beat outside any frame");

    // several beats, an eof among them but not on the last
    beats.delete();
    beats.push_back(make_stray(2));
    beats[0].open_end = 0;
    beats.push_back(make_stray(3));
    offer_to_stopped(beats, "five beats outside any frame");

    // Beats between frames while the program runs, and more right behind the last answer. The
    // drive offers them in the link cycle in which the answer's eof beat transfers, so run is still
    // set, and the answer is a 65-beat read to leave time to catch it in progress.
    drives[5].hold = 1;
    load_descriptor(5, 1, make_descriptor(40'h00_0057_0000, 1, OP_READ, 1'b0, 32'h5757_0000, 3, 1));
    set_program(5, 1, 1, 1'b0);
    base = drives[5].commands_seen;
    answers = drives[5].answers_sent;
    start_port(5);
    wait_commands(5, base + 3, 3000.0);
    drives[5].injected.push_back(make_stray(4));
    wait_taken(5, 500.0, "four beats ahead of the answers");
    drives[5].allow = 3;
    deadline = $realtime + 3000.0;
    while (!(drives[5].answers_sent == answers + 2 && drives[5].in_progress == 1) && $realtime < deadline)
      #(4.0);
    if (drives[5].answers_sent != answers + 2 || drives[5].in_progress != 1)
      fail($sformatf("port 5 drive sent %0d answers and is not sending the last one",
                     drives[5].answers_sent - answers));
    drives[5].injected.push_back(make_stray(3));
    wait_taken(5, 1000.0, "three beats behind the last answer");
    drives[5].hold = 0;
    wait_stopped(5, 5000.0);
    check_idle(5);
    check_counts(5);
    expect_reg(REG_INT_STATUS, int_done(5), 32'hFFFF_FFFF, "INT_STATUS after a program with beats outside frames");
    write_reg(REG_INT_STATUS, int_done(5));
    expect_port5_link_idle("a program with beats outside frames");

    // port 5 runs normally afterwards
    run_after_stop(5, 40'h00_0058_0000);
    clear_counts(5);
    start_streams(8'b0010_0000);
    #(1000.0);
    finish_streams(8'b0010_0000);
    expect_tags_free(TAGS);
    expect_reg(REG_INT_STATUS, 32'h0, 32'hFFFF_FFFF, "INT_STATUS after a stream on port 5");
  endtask

  // RUN CONTROL

  task automatic configure();
    int start;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // A run may list several tests, which follow each other in that order (+test=stop,stop_waiting).
    start = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        tests.push_back(test_name.substr(start, k - 1));
        start = k + 1;
      end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    void'($urandom(seed));
    apb_period = 10.0;

    // Links up to 0.7% slow of 250 MHz, each with its own phase. The workload runs every link at
    // exactly 250 MHz and in one phase, so that its ports can be compared cycle for cycle.
    for (int port = 0; port < PORTS; port++) begin
      link_periods[port] = 4.0 * (1.0 + 0.001 * real'((port * 3 + seed) % 8));
      link_phase[port] = 0.37 * port + 0.05 * seed;
      if (test_name == "workload") begin
        link_periods[port] = 4.0;
        link_phase[port] = 0.37 + 0.05 * seed;
      end
    end
    watchdog_ns = 200000.0 * tests.size();
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // The apb side is reset through a synchronizer, so irq may take three apb edges to fall.
  int apb_reset_edges = 0;
  always @(posedge clk_apb) begin
    apb_reset_edges = rst_apb_n ? 0 : apb_reset_edges + 1;
    if (drives[0] != null && drives[0].armed && apb_reset_edges > 3 && irq !== 1'b0)
      fail("irq is not 0 during an apb reset");
  end

  initial begin
    #(1.0);
    wait (clocks_on);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  int turn = -1;   // index in tests of the test that runs, from the end of the power-on reset

  function automatic int test_index(input string name);
    foreach (tests[k])
      if (tests[k] == name)
        return k;
    return -1;
  endfunction

  task automatic next_test();
    turn++;
    if (turn == tests.size())
      finish_run();
  endtask

  initial begin
    configure();
    create_drives();
    clocks_on = 1;
    power_on_reset();
    foreach (tests[k])
      if (!(tests[k] inside {"workload", "start", "stop", "core_reset", "link_reset", "errors", "apb_reset", "silent",
                             "regs", "resets", "stop_waiting", "stopped_receive", "stopped_stray"})) begin
        fail($sformatf("unknown test %s", tests[k]));
        finish_run();
      end
    turn = 0;
  end

  // Each test is its own process, which keeps the simulator's code for each one small.
  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("workload");
    if (index >= 0) begin
      wait (turn == index);
      test_workload();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("start");
    if (index >= 0) begin
      wait (turn == index);
      test_start();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("stop");
    if (index >= 0) begin
      wait (turn == index);
      test_stop();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("core_reset");
    if (index >= 0) begin
      wait (turn == index);
      test_core_reset();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("link_reset");
    if (index >= 0) begin
      wait (turn == index);
      test_link_reset();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("errors");
    if (index >= 0) begin
      wait (turn == index);
      test_errors();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("apb_reset");
    if (index >= 0) begin
      wait (turn == index);
      test_apb_reset();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("silent");
    if (index >= 0) begin
      wait (turn == index);
      test_silent();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("regs");
    if (index >= 0) begin
      wait (turn == index);
      test_regs();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("resets");
    if (index >= 0) begin
      wait (turn == index);
      test_resets();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("stop_waiting");
    if (index >= 0) begin
      wait (turn == index);
      test_stop_waiting();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("stopped_receive");
    if (index >= 0) begin
      wait (turn == index);
      test_stopped_receive();
      next_test();
    end
  end

  initial begin
    int index;
    wait (turn >= 0);
    index = test_index("stopped_stray");
    if (index >= 0) begin
      wait (turn == index);
      test_stopped_stray();
      next_test();
    end
  end

endmodule
