// Port partition: one drive's traffic generator and checker.
module tgx_port
  import tgx_pkg::*;
#(
  parameter int HOLD_DEPTH = 16
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         core_rst_n,
  input  logic         link_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // TRANSMIT STREAM
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [63:0]  tx_data,
  output logic         tx_sof,
  output logic         tx_eof,

  // RECEIVE STREAM
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [63:0]  rx_data,
  input  logic         rx_sof,
  input  logic         rx_eof,

  // DESCRIPTOR FETCH
  output logic         desc_req,
  output logic [7:0]   desc_index,
  input  logic         desc_ack,
  input  logic [127:0] desc_data,

  // TAG ALLOCATION AND FREE
  output logic         tag_req,
  output logic [127:0] tag_ctx,
  input  logic         tag_grant,
  input  logic [7:0]   tag_grant_tag,
  input  logic         tag_cancel,
  output logic         tag_free,
  output logic [7:0]   tag_free_tag,
  input  logic         tag_free_ack,

  // CONTEXT LOOKUP
  output logic         ctx_req,
  output logic [7:0]   ctx_tag,
  input  logic         ctx_ack,
  input  logic         ctx_owned,
  input  logic [127:0] ctx_data,

  // MISMATCH RECORDS
  output logic         log_req,
  output logic [127:0] log_record,
  input  logic         log_ack,

  // REGISTER ACCESS
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // CONTROL
  input  logic         ctl_run,
  input  logic         ctl_start,
  output logic         ctl_quiescent,
  output logic         ctl_done,
  output logic [8:0]   ctl_tags_held,
  output logic         ctl_error,
  output logic         ctl_mismatch,
  output logic         ctl_link_idle,
  input  logic         ctl_link_reset_needed,
  input  logic [31:0]  time_now
);

  localparam int FIFO_DEPTH = 8;

  // Boundary input registers
  logic         core_rst_n_captured;
  logic         desc_ack_captured;
  descriptor_t  desc_data_captured;
  logic         tag_grant_captured;
  logic [7:0]   tag_grant_tag_captured;
  logic         tag_cancel_captured;
  logic         tag_free_ack_captured;
  logic         ctx_ack_captured;
  logic         ctx_owned_captured;
  context_t     ctx_data_captured;
  logic         log_ack_captured;
  logic         reg_req_captured;
  logic         reg_write_captured;
  logic [7:0]   reg_addr_captured;
  logic [31:0]  reg_wdata_captured;
  logic         ctl_run_captured;
  logic         ctl_start_captured;
  logic [31:0]  time_captured;

  // Resets and flush
  logic [15:0]  reset_delay;
  logic         core_reset;
  logic         link_rst_n_synced;
  logic         link_reset_core;
  logic         link_reset;
  logic         flushing;
  logic         flush;
  logic         handover_pending;

  // Unit connections
  logic [7:0]   program_first;
  logic [7:0]   program_last;
  logic         program_repeat;
  logic [7:0]   program_index;
  logic         engine_busy;
  logic         desc_pending;
  logic         tag_pending;
  logic         tag_released;
  logic         command_issued;
  logic         command_valid;
  header_t      command_header;
  logic [31:0]  command_seed;
  logic         command_taken;
  context_t     tag_context;

  logic         tx_fifo_write;
  tx_entry_t    tx_fifo_write_entry;
  logic         tx_fifo_full;
  logic [$clog2(FIFO_DEPTH):0] tx_fifo_level;
  logic         tx_fifo_read;
  tx_entry_t    tx_fifo_read_entry;
  logic         tx_fifo_empty;
  logic         builder_idle;
  logic         tx_beat;

  logic         rx_fifo_write;
  rx_entry_t    rx_fifo_write_entry;
  logic [$clog2(FIFO_DEPTH):0] rx_fifo_level;
  logic         rx_fifo_read;
  rx_entry_t    rx_fifo_read_entry;
  logic         rx_fifo_empty;
  logic         hold_full;
  logic         hold_read;
  rx_entry_t    hold_entry;
  logic         hold_empty;
  logic         rx_beat;

  logic         ctx_pending;
  logic         free_pending;
  logic         log_pending;
  record_t      record;
  logic         frame_good;
  logic [31:0]  frame_grant_time;
  logic [31:0]  frame_check_time;
  logic         dropped;
  logic         checker_idle;

  // BOUNDARY INPUT REGISTERS
  always_ff @(posedge clk_core) begin
    core_rst_n_captured <= core_rst_n;
    desc_data_captured <= desc_data;
    tag_grant_tag_captured <= tag_grant_tag;
    ctx_owned_captured <= ctx_owned;
    ctx_data_captured <= ctx_data;
    reg_write_captured <= reg_write;
    reg_addr_captured <= reg_addr;
    reg_wdata_captured <= reg_wdata;
    time_captured <= time_now;
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      desc_ack_captured <= 1'b0;
      tag_grant_captured <= 1'b0;
      tag_cancel_captured <= 1'b0;
      tag_free_ack_captured <= 1'b0;
      ctx_ack_captured <= 1'b0;
      log_ack_captured <= 1'b0;
      reg_req_captured <= 1'b0;
      ctl_run_captured <= 1'b0;
      ctl_start_captured <= 1'b0;
    end else begin
      desc_ack_captured <= desc_ack;
      tag_grant_captured <= tag_grant;
      tag_cancel_captured <= tag_cancel;
      tag_free_ack_captured <= tag_free_ack;
      ctx_ack_captured <= ctx_ack;
      log_ack_captured <= log_ack;
      reg_req_captured <= reg_req;
      ctl_run_captured <= ctl_run;
      ctl_start_captured <= ctl_start;
    end
  end

  // CORE RESET DELAY
  // The core logic is reset only after the link side has stopped both
  // streams, so no beat can reach a FIFO end that is being reset.
  always_ff @(posedge clk_core) begin
    if (core_rst_n_captured)
      reset_delay <= '0;
    else
      reset_delay <= {reset_delay[14:0], 1'b1};
  end

  assign core_reset = reset_delay[15] & ~test_mode;

  // LINK RESET FLUSH
  tgx_sync u_link_reset_sync (
    .clk   (clk_core),
    .clear (1'b0),
    .d     (link_rst_n),
    .q     (link_rst_n_synced)
  );

  assign link_reset_core = ~link_rst_n_synced & ~test_mode;
  assign handover_pending = desc_pending | tag_pending | ctx_pending | free_pending | log_pending;

  always_ff @(posedge clk_core) begin
    if (core_reset)
      flushing <= 1'b0;
    else if (link_reset_core)
      flushing <= 1'b1;
    else if (~handover_pending)
      flushing <= 1'b0;
  end

  assign flush = link_reset_core | flushing;

  // DESCRIPTOR ENGINE
  tgx_desc_engine u_desc_engine (
    .clk             (clk_core),
    .reset           (core_reset),
    .flush           (flush),
    .run             (ctl_run_captured),
    .start           (ctl_start_captured),
    .program_first   (program_first),
    .program_last    (program_last),
    .program_repeat  (program_repeat),
    .program_index   (program_index),
    .program_done    (ctl_done),
    .busy            (engine_busy),
    .desc_req        (desc_req),
    .desc_index      (desc_index),
    .desc_ack        (desc_ack_captured),
    .desc_data       (desc_data_captured),
    .desc_pending    (desc_pending),
    .tag_req         (tag_req),
    .tag_ctx         (tag_context),
    .tag_grant       (tag_grant_captured),
    .tag_grant_tag   (tag_grant_tag_captured),
    .tag_cancel      (tag_cancel_captured),
    .tag_pending     (tag_pending),
    .tag_released    (tag_released),
    .tags_held       (ctl_tags_held),
    .command_issued  (command_issued),
    .command_valid   (command_valid),
    .command_header  (command_header),
    .command_seed    (command_seed),
    .command_taken   (command_taken)
  );

  assign tag_ctx = tag_context;

  // FRAME BUILDER
  tgx_frame_builder u_frame_builder (
    .clk             (clk_core),
    .clear           (core_reset | flush),
    .command_valid   (command_valid),
    .command_header  (command_header),
    .command_seed    (command_seed),
    .command_taken   (command_taken),
    .fifo_write      (tx_fifo_write),
    .fifo_entry      (tx_fifo_write_entry),
    .fifo_full       (tx_fifo_full),
    .idle            (builder_idle),
    .beat_sent       (tx_beat)
  );

  // LINK SIDE AND FIFOS
  tgx_link_side #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_link_side (
    .clk_link        (clk_link),
    .link_rst_n      (link_rst_n),
    .core_rst_n      (core_rst_n_captured),
    .test_mode       (test_mode),
    .link_reset      (link_reset),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_sof          (tx_sof),
    .tx_eof          (tx_eof),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_sof          (rx_sof),
    .rx_eof          (rx_eof),
    .tx_fifo_read    (tx_fifo_read),
    .tx_fifo_entry   (tx_fifo_read_entry),
    .tx_fifo_empty   (tx_fifo_empty),
    .rx_fifo_write   (rx_fifo_write),
    .rx_fifo_entry   (rx_fifo_write_entry),
    .rx_fifo_level   (rx_fifo_level),
    .core_quiescent  (ctl_quiescent),
    .link_idle       (ctl_link_idle),
    .reset_needed    (ctl_link_reset_needed)
  );

  tgx_afifo #(
    .WIDTH (66),
    .DEPTH (FIFO_DEPTH)
  ) u_tx_fifo (
    .write_clk     (clk_core),
    .write_reset   (core_reset | link_reset_core),
    .write_enable  (tx_fifo_write),
    .write_data    (tx_fifo_write_entry),
    .write_full    (tx_fifo_full),
    .write_level   (tx_fifo_level),
    .read_clk      (clk_link),
    .read_reset    (link_reset),
    .read_enable   (tx_fifo_read),
    .read_data     (tx_fifo_read_entry),
    .read_empty    (tx_fifo_empty)
  );

  tgx_afifo #(
    .WIDTH (72),
    .DEPTH (FIFO_DEPTH)
  ) u_rx_fifo (
    .write_clk     (clk_link),
    .write_reset   (link_reset),
    .write_enable  (rx_fifo_write),
    .write_data    (rx_fifo_write_entry),
    .write_full    (),
    .write_level   (rx_fifo_level),
    .read_clk      (clk_core),
    .read_reset    (core_reset | link_reset_core),
    .read_enable   (rx_fifo_read),
    .read_data     (rx_fifo_read_entry),
    .read_empty    (rx_fifo_empty)
  );

  // HOLD BUFFER
  // Reading stops as soon as a core reset is requested, because the link end
  // is reset first and the read end would otherwise see a pointer jump.
  assign rx_fifo_read = ~rx_fifo_empty & ~hold_full & ~flush & core_rst_n_captured;

  tgx_rx_hold #(
    .DEPTH (HOLD_DEPTH)
  ) u_rx_hold (
    .clk          (clk_core),
    .clear        (core_reset | flush),
    .write        (rx_fifo_read),
    .write_entry  (rx_fifo_read_entry),
    .full         (hold_full),
    .read         (hold_read),
    .read_entry   (hold_entry),
    .empty        (hold_empty),
    .beat_stored  (rx_beat)
  );

  // CHECKER
  tgx_checker u_checker (
    .clk               (clk_core),
    .reset             (core_reset),
    .flush             (flush),
    .time_now          (time_captured),
    .hold_entry        (hold_entry),
    .hold_empty        (hold_empty),
    .hold_read         (hold_read),
    .ctx_req           (ctx_req),
    .ctx_tag           (ctx_tag),
    .ctx_ack           (ctx_ack_captured),
    .ctx_owned         (ctx_owned_captured),
    .ctx_data          (ctx_data_captured),
    .ctx_pending       (ctx_pending),
    .tag_free          (tag_free),
    .tag_free_tag      (tag_free_tag),
    .tag_free_ack      (tag_free_ack_captured),
    .free_pending      (free_pending),
    .tag_released      (tag_released),
    .log_req           (log_req),
    .log_record        (record),
    .log_ack           (log_ack_captured),
    .log_pending       (log_pending),
    .frame_good        (frame_good),
    .frame_grant_time  (frame_grant_time),
    .frame_check_time  (frame_check_time),
    .port_error        (ctl_error),
    .mismatch          (ctl_mismatch),
    .dropped           (dropped),
    .idle              (checker_idle)
  );

  assign log_record = record;

  // STATISTICS AND REGISTERS
  tgx_port_stats u_port_stats (
    .clk               (clk_core),
    .reset             (core_reset),
    .reg_req           (reg_req_captured),
    .reg_write         (reg_write_captured),
    .reg_addr          (reg_addr_captured),
    .reg_wdata         (reg_wdata_captured),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .program_first     (program_first),
    .program_last      (program_last),
    .program_repeat    (program_repeat),
    .program_index     (program_index),
    .program_done      (ctl_done),
    .command_issued    (command_issued),
    .tx_beat           (tx_beat),
    .rx_beat           (rx_beat),
    .frame_good        (frame_good),
    .frame_grant_time  (frame_grant_time),
    .frame_check_time  (frame_check_time),
    .mismatch          (ctl_mismatch),
    .dropped           (dropped),
    .port_error        (ctl_error)
  );

  // DRAINED CONDITION
  always_ff @(posedge clk_core) begin
    if (core_reset)
      ctl_quiescent <= 1'b1;
    else
      ctl_quiescent <= ~flush & ~engine_busy & builder_idle & (tx_fifo_level == '0) & rx_fifo_empty & hold_empty & checker_idle;
  end

  assign scan_out = '0;

endmodule
