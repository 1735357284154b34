// Port statistics counters and the port registers from offset 0x40.
module tgx_port_stats (
  input  logic         clk,
  input  logic         reset,

  // REGISTER ACCESS
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // PROGRAM
  output logic [7:0]   program_first,
  output logic [7:0]   program_last,
  output logic         program_repeat,
  input  logic [7:0]   program_index,
  input  logic         program_done,

  // EVENTS
  input  logic         command_issued,
  input  logic         tx_beat,
  input  logic         rx_beat,
  input  logic         frame_good,
  input  logic [31:0]  frame_grant_time,
  input  logic [31:0]  frame_check_time,
  input  logic         mismatch,
  input  logic         dropped,
  input  logic         port_error
);

  // REGISTER OFFSETS
  localparam logic [7:0] OFFSET_PROG         = 8'h40;
  localparam logic [7:0] OFFSET_PSTATE       = 8'h44;
  localparam logic [7:0] OFFSET_STATS_CTRL   = 8'h48;
  localparam logic [7:0] OFFSET_CMDS         = 8'h50;
  localparam logic [7:0] OFFSET_TX_BEATS_LO  = 8'h54;
  localparam logic [7:0] OFFSET_TX_BEATS_HI  = 8'h58;
  localparam logic [7:0] OFFSET_RX_BEATS_LO  = 8'h5C;
  localparam logic [7:0] OFFSET_RX_BEATS_HI  = 8'h60;
  localparam logic [7:0] OFFSET_FRAMES       = 8'h64;
  localparam logic [7:0] OFFSET_MISMATCHES   = 8'h68;
  localparam logic [7:0] OFFSET_DROPPED      = 8'h6C;
  localparam logic [7:0] OFFSET_PORT_ERRORS  = 8'h70;
  localparam logic [7:0] OFFSET_LAT_SUM_LO   = 8'h74;
  localparam logic [7:0] OFFSET_LAT_SUM_HI   = 8'h78;
  localparam logic [7:0] OFFSET_LAT_MAX      = 8'h7C;

  logic [7:0]  offset;
  logic        read;
  logic        clear;

  logic [31:0] commands;
  logic [47:0] tx_beats;
  logic [47:0] rx_beats;
  logic [31:0] frames;
  logic [31:0] mismatches;
  logic [31:0] drops;
  logic [31:0] port_errors;
  logic [47:0] latency_sum;
  logic [31:0] latency_max;
  logic        latency_valid;
  logic [31:0] latency;

  logic [15:0] tx_beats_high;
  logic [15:0] rx_beats_high;
  logic [15:0] latency_sum_high;
  logic [31:0] read_data;

  assign offset = {reg_addr[7:2], 2'b00};
  assign read = reg_req & ~reg_write;
  assign clear = reg_req & reg_write & (offset == OFFSET_STATS_CTRL) & reg_wdata[0];

  // PROGRAM REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      program_first <= '0;
      program_last <= '0;
      program_repeat <= 1'b0;
    end else if (reg_req & reg_write & (offset == OFFSET_PROG)) begin
      program_first <= reg_wdata[7:0];
      program_last <= reg_wdata[15:8];
      program_repeat <= reg_wdata[16];
    end
  end

  // EVENT COUNTERS
  // A clear in the cycle of an increment wins.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      commands <= '0;
      tx_beats <= '0;
      rx_beats <= '0;
      frames <= '0;
      mismatches <= '0;
      drops <= '0;
      port_errors <= '0;
    end else begin
      if (command_issued)
        commands <= commands + 32'd1;
      if (tx_beat)
        tx_beats <= tx_beats + 48'd1;
      if (rx_beat)
        rx_beats <= rx_beats + 48'd1;
      if (frame_good)
        frames <= frames + 32'd1;
      if (mismatch)
        mismatches <= mismatches + 32'd1;
      if (dropped)
        drops <= drops + 32'd1;
      if (port_error)
        port_errors <= port_errors + 32'd1;
    end
  end

  // LATENCY
  always_ff @(posedge clk) begin
    if (reset | clear)
      latency_valid <= 1'b0;
    else
      latency_valid <= frame_good;
  end

  always_ff @(posedge clk) begin
    if (frame_good)
      latency <= frame_check_time - frame_grant_time;
  end

  always_ff @(posedge clk) begin
    if (reset | clear) begin
      latency_sum <= '0;
      latency_max <= '0;
    end else if (latency_valid) begin
      latency_sum <= latency_sum + {16'h0000, latency};
      if (latency > latency_max)
        latency_max <= latency;
    end
  end

  // HIGH HALF HOLDING
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      tx_beats_high <= '0;
      rx_beats_high <= '0;
      latency_sum_high <= '0;
    end else if (read) begin
      if (offset == OFFSET_TX_BEATS_LO)
        tx_beats_high <= tx_beats[47:32];
      if (offset == OFFSET_RX_BEATS_LO)
        rx_beats_high <= rx_beats[47:32];
      if (offset == OFFSET_LAT_SUM_LO)
        latency_sum_high <= latency_sum[47:32];
    end
  end

  // READ DATA
  always_comb begin
    case (offset)
      OFFSET_PROG:        read_data = {15'h0000, program_repeat, program_last, program_first};
      OFFSET_PSTATE:      read_data = {23'h000000, program_done, program_index};
      OFFSET_CMDS:        read_data = commands;
      OFFSET_TX_BEATS_LO: read_data = tx_beats[31:0];
      OFFSET_TX_BEATS_HI: read_data = {16'h0000, tx_beats_high};
      OFFSET_RX_BEATS_LO: read_data = rx_beats[31:0];
      OFFSET_RX_BEATS_HI: read_data = {16'h0000, rx_beats_high};
      OFFSET_FRAMES:      read_data = frames;
      OFFSET_MISMATCHES:  read_data = mismatches;
      OFFSET_DROPPED:     read_data = drops;
      OFFSET_PORT_ERRORS: read_data = port_errors;
      OFFSET_LAT_SUM_LO:  read_data = latency_sum[31:0];
      OFFSET_LAT_SUM_HI:  read_data = {16'h0000, latency_sum_high};
      OFFSET_LAT_MAX:     read_data = latency_max;
      default:            read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_rdata <= read ? read_data : '0;
    end
  end

endmodule
