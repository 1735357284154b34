// Link-domain stream registers and FIFO link ends of one port.
module tgx_link_side
  import tgx_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                          clk_link,
  input  logic                          link_rst_n,
  input  logic                          core_rst_n,     // core-domain flop, synchronized here
  input  logic                          test_mode,
  output logic                          link_reset,

  // TRANSMIT STREAM
  output logic                          tx_valid,
  input  logic                          tx_ready,
  output logic [63:0]                   tx_data,
  output logic                          tx_sof,
  output logic                          tx_eof,

  // RECEIVE STREAM
  input  logic                          rx_valid,
  output logic                          rx_ready,
  input  logic [63:0]                   rx_data,
  input  logic                          rx_sof,
  input  logic                          rx_eof,

  // TX FIFO READ END
  output logic                          tx_fifo_read,
  input  tx_entry_t                     tx_fifo_entry,
  input  logic                          tx_fifo_empty,

  // RX FIFO WRITE END
  output logic                          rx_fifo_write,
  output rx_entry_t                     rx_fifo_entry,
  input  logic [$clog2(FIFO_DEPTH):0]   rx_fifo_level,

  // IDLE
  input  logic                          core_quiescent,
  output logic                          link_idle,
  input  logic                          reset_needed    // core-domain flop at the top, synchronized here
);

  logic link_rst_n_synced;
  logic core_rst_n_synced;
  logic quiescent_synced;

  logic tx_advance;
  logic tx_loaded;
  logic rx_open;
  logic tx_in_frame;

  logic        rx_valid_captured;
  logic        rx_ready_delayed;
  logic [63:0] rx_data_captured;
  logic        rx_sof_captured;
  logic        rx_eof_captured;
  logic        rx_take;
  logic [5:0]  rx_beat;
  logic        rx_in_frame;
  localparam int LEVEL_WIDTH = $clog2(FIFO_DEPTH) + 2;

  logic [LEVEL_WIDTH-1:0] rx_committed;
  logic                   reset_needed_synced;
  logic                   stale;
  logic                   tx_blocked;

  // RESETS
  tgx_sync u_link_reset_sync (
    .clk   (clk_link),
    .clear (1'b0),
    .d     (link_rst_n),
    .q     (link_rst_n_synced)
  );

  tgx_sync u_core_reset_sync (
    .clk   (clk_link),
    .clear (1'b0),
    .d     (core_rst_n),
    .q     (core_rst_n_synced)
  );

  assign link_reset = ~test_mode & ~(link_rst_n_synced & core_rst_n_synced);

  // STALE STREAMS
  // After a core reset the drive may still answer commands issued before it.
  // Both streams stay closed until the top has seen this port's link reset,
  // and the top's flag is the only copy, so that the two cannot disagree.
  tgx_sync u_reset_needed_sync (
    .clk   (clk_link),
    .clear (1'b0),
    .d     (reset_needed),
    .q     (reset_needed_synced)
  );

  assign stale = reset_needed_synced & ~test_mode;

  // TRANSMIT
  // tx_ready loads the output register directly, because a registered ready
  // cannot keep the beat stable and still send one beat per cycle.
  assign tx_blocked = link_reset | stale;
  assign tx_advance = (tx_ready & ~tx_blocked) | ~tx_loaded;
  assign tx_fifo_read = tx_advance & ~tx_fifo_empty & ~tx_blocked;

  always_ff @(posedge clk_link) begin
    if (link_reset)
      tx_loaded <= 1'b0;
    else if (tx_advance)
      tx_loaded <= ~tx_fifo_empty;
  end

  // Both stream handshakes are cut by the synchronized reset itself, because
  // the registers behind them only clear on the next edge, which would still
  // transfer a beat into logic that is already in reset.
  assign tx_valid = tx_loaded & ~tx_blocked;
  assign rx_ready = rx_open & ~link_reset;

  always_ff @(posedge clk_link) begin
    if (tx_fifo_read) begin
      tx_data <= tx_fifo_entry.data;
      tx_sof <= tx_fifo_entry.sof;
      tx_eof <= tx_fifo_entry.eof;
    end
  end

  always_ff @(posedge clk_link) begin
    if (link_reset)
      tx_in_frame <= 1'b0;
    else if (tx_valid & tx_ready)
      tx_in_frame <= (tx_sof | tx_in_frame) & ~tx_eof;
  end

  // RECEIVE CAPTURE
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      rx_valid_captured <= 1'b0;
      rx_ready_delayed <= 1'b0;
    end else begin
      rx_valid_captured <= rx_valid;
      rx_ready_delayed <= rx_ready;
    end
  end

  always_ff @(posedge clk_link) begin
    rx_data_captured <= rx_data;
    rx_sof_captured <= rx_sof;
    rx_eof_captured <= rx_eof;
  end

  assign rx_take = rx_valid_captured & rx_ready_delayed;
  assign rx_fifo_write = rx_take;
  assign rx_fifo_entry.beat = rx_sof_captured ? 6'd0 : rx_beat;
  assign rx_fifo_entry.eof = rx_eof_captured;
  assign rx_fifo_entry.sof = rx_sof_captured;
  assign rx_fifo_entry.data = rx_data_captured;

  always_ff @(posedge clk_link) begin
    if (link_reset)
      rx_beat <= '0;
    else if (rx_take)
      rx_beat <= rx_sof_captured ? 6'd0 : rx_beat + 6'd1;
  end

  // A beat outside any frame must leave the stream between frames.
  always_ff @(posedge clk_link) begin
    if (link_reset)
      rx_in_frame <= 1'b0;
    else if (rx_take)
      rx_in_frame <= (rx_sof_captured | rx_in_frame) & ~rx_eof_captured;
  end

  // RECEIVE READY
  // Ready is raised only if the FIFO can also take the beat being written,
  // the beat that may transfer now and one more after it.
  assign rx_committed = rx_fifo_level + rx_take + rx_open;

  always_ff @(posedge clk_link) begin
    if (link_reset)
      rx_open <= 1'b0;
    else
      rx_open <= ~stale & (rx_committed < LEVEL_WIDTH'(FIFO_DEPTH));
  end

  // LINK IDLE
  tgx_sync u_quiescent_sync (
    .clk   (clk_link),
    .clear (1'b0),
    .d     (core_quiescent),
    .q     (quiescent_synced)
  );

  always_ff @(posedge clk_link) begin
    if (link_reset)
      link_idle <= 1'b0;
    else
      link_idle <= quiescent_synced & tx_fifo_empty & ~tx_loaded & ~tx_in_frame & ~rx_take & ~rx_in_frame & (rx_fifo_level == '0);
  end

endmodule
