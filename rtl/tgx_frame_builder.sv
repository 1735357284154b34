// Transmit frame builder: header beat, then the payload pattern of each sector.
module tgx_frame_builder
  import tgx_pkg::*;
(
  input  logic         clk,
  input  logic         clear,

  // GRANTED COMMANDS
  input  logic         command_valid,
  input  header_t      command_header,
  input  logic [31:0]  command_seed,
  output logic         command_taken,

  // TX FIFO WRITE END
  output logic         fifo_write,
  output tx_entry_t    fifo_entry,
  input  logic         fifo_full,

  output logic         idle,
  output logic         beat_sent
);

  logic        payload;          // payload beats of a write frame are due
  logic [31:0] seed;
  logic [39:0] sector_lba;
  logic [39:0] next_lba;
  logic [31:0] state;
  logic [31:0] next_start;
  logic [5:0]  beat;
  logic [11:0] sectors_left;
  logic        last_beat;
  logic        header_write;

  assign last_beat = (beat == 6'd63) & (sectors_left == '0);
  assign header_write = ~payload & command_valid & ~fifo_full & ~clear;
  assign fifo_write = (payload | command_valid) & ~fifo_full & ~clear;
  assign command_taken = header_write;

  // BEAT SELECT
  always_comb begin
    if (payload) begin
      fifo_entry.data = pattern_beat(beat, sector_lba[23:0], state);
      fifo_entry.sof = 1'b0;
      fifo_entry.eof = last_beat;
    end else begin
      fifo_entry.data = command_header;
      fifo_entry.sof = 1'b1;
      fifo_entry.eof = command_header.op;
    end
  end

  // FRAME SEQUENCE
  // A read command is a header alone, so only a write header starts a payload.
  always_ff @(posedge clk) begin
    if (clear)
      payload <= 1'b0;
    else if (header_write)
      payload <= ~command_header.op;
    else if (payload & ~fifo_full & last_beat)
      payload <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      seed <= command_seed;
      sector_lba <= command_header.lba;
      state <= pattern_start(command_seed, command_header.lba);
      beat <= '0;
      sectors_left <= command_header.nlb;
    end else if (payload & ~fifo_full) begin
      beat <= beat + 6'd1;
      if (beat == 6'd63) begin
        sector_lba <= next_lba;
        state <= next_start;
        sectors_left <= sectors_left - 12'd1;
      end else begin
        state <= pattern_step(state);
      end
    end
  end

  // NEXT SECTOR
  // The next start state trails sector_lba by two cycles, which is safe
  // because every sector takes 64 beats.
  always_ff @(posedge clk) begin
    next_lba <= sector_lba + 40'd1;
    next_start <= pattern_start(seed, next_lba);
  end

  assign idle = ~payload;

  always_ff @(posedge clk) begin
    if (clear)
      beat_sent <= 1'b0;
    else
      beat_sent <= fifo_write;
  end

endmodule
