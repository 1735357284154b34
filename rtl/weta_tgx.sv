// Weta-TGX top level: eight port partitions, the shared tag and context stores, registers and log.
module weta_tgx (
  // DRIVE PORT 0
  input  logic        p0_link_clk,
  input  logic        p0_link_rst_n,
  output logic        p0_tx_valid,
  input  logic        p0_tx_ready,
  output logic [63:0] p0_tx_data,
  output logic        p0_tx_sof,
  output logic        p0_tx_eof,
  input  logic        p0_rx_valid,
  output logic        p0_rx_ready,
  input  logic [63:0] p0_rx_data,
  input  logic        p0_rx_sof,
  input  logic        p0_rx_eof,

  // DRIVE PORT 1
  input  logic        p1_link_clk,
  input  logic        p1_link_rst_n,
  output logic        p1_tx_valid,
  input  logic        p1_tx_ready,
  output logic [63:0] p1_tx_data,
  output logic        p1_tx_sof,
  output logic        p1_tx_eof,
  input  logic        p1_rx_valid,
  output logic        p1_rx_ready,
  input  logic [63:0] p1_rx_data,
  input  logic        p1_rx_sof,
  input  logic        p1_rx_eof,

  // DRIVE PORT 2
  input  logic        p2_link_clk,
  input  logic        p2_link_rst_n,
  output logic        p2_tx_valid,
  input  logic        p2_tx_ready,
  output logic [63:0] p2_tx_data,
  output logic        p2_tx_sof,
  output logic        p2_tx_eof,
  input  logic        p2_rx_valid,
  output logic        p2_rx_ready,
  input  logic [63:0] p2_rx_data,
  input  logic        p2_rx_sof,
  input  logic        p2_rx_eof,

  // DRIVE PORT 3
  input  logic        p3_link_clk,
  input  logic        p3_link_rst_n,
  output logic        p3_tx_valid,
  input  logic        p3_tx_ready,
  output logic [63:0] p3_tx_data,
  output logic        p3_tx_sof,
  output logic        p3_tx_eof,
  input  logic        p3_rx_valid,
  output logic        p3_rx_ready,
  input  logic [63:0] p3_rx_data,
  input  logic        p3_rx_sof,
  input  logic        p3_rx_eof,

  // DRIVE PORT 4
  input  logic        p4_link_clk,
  input  logic        p4_link_rst_n,
  output logic        p4_tx_valid,
  input  logic        p4_tx_ready,
  output logic [63:0] p4_tx_data,
  output logic        p4_tx_sof,
  output logic        p4_tx_eof,
  input  logic        p4_rx_valid,
  output logic        p4_rx_ready,
  input  logic [63:0] p4_rx_data,
  input  logic        p4_rx_sof,
  input  logic        p4_rx_eof,

  // DRIVE PORT 5
  input  logic        p5_link_clk,
  input  logic        p5_link_rst_n,
  output logic        p5_tx_valid,
  input  logic        p5_tx_ready,
  output logic [63:0] p5_tx_data,
  output logic        p5_tx_sof,
  output logic        p5_tx_eof,
  input  logic        p5_rx_valid,
  output logic        p5_rx_ready,
  input  logic [63:0] p5_rx_data,
  input  logic        p5_rx_sof,
  input  logic        p5_rx_eof,

  // DRIVE PORT 6
  input  logic        p6_link_clk,
  input  logic        p6_link_rst_n,
  output logic        p6_tx_valid,
  input  logic        p6_tx_ready,
  output logic [63:0] p6_tx_data,
  output logic        p6_tx_sof,
  output logic        p6_tx_eof,
  input  logic        p6_rx_valid,
  output logic        p6_rx_ready,
  input  logic [63:0] p6_rx_data,
  input  logic        p6_rx_sof,
  input  logic        p6_rx_eof,

  // DRIVE PORT 7
  input  logic        p7_link_clk,
  input  logic        p7_link_rst_n,
  output logic        p7_tx_valid,
  input  logic        p7_tx_ready,
  output logic [63:0] p7_tx_data,
  output logic        p7_tx_sof,
  output logic        p7_tx_eof,
  input  logic        p7_rx_valid,
  output logic        p7_rx_ready,
  input  logic [63:0] p7_rx_data,
  input  logic        p7_rx_sof,
  input  logic        p7_rx_eof,

  // REGISTER PORT
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [16:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // CORE CLOCK, RESET AND TEST
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0] scan_in,          // chains 16 and 17 are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0] scan_out
);

  // PARTITION BOUNDARY
  logic [7:0]        port_clk;
  logic [7:0]        core_rst_n;
  logic [7:0]        desc_req;
  logic [7:0][7:0]   desc_index;
  logic [7:0]        desc_ack;
  logic [7:0][127:0] desc_data;
  logic [7:0]        tag_req;
  logic [7:0][127:0] tag_ctx;
  logic [7:0]        tag_grant;
  logic [7:0][7:0]   tag_grant_tag;
  logic [7:0]        tag_cancel;
  logic [7:0]        tag_free;
  logic [7:0][7:0]   tag_free_tag;
  logic [7:0]        tag_free_ack;
  logic [7:0]        ctx_req;
  logic [7:0][7:0]   ctx_tag;
  logic [7:0]        ctx_ack;
  logic [7:0]        ctx_owned;
  logic [7:0][127:0] ctx_data;
  logic [7:0]        log_req;
  logic [7:0][127:0] log_record;
  logic [7:0]        log_ack;
  logic [7:0]        reg_req;
  logic [7:0]        reg_write;
  logic [7:0][7:0]   reg_addr;
  logic [7:0][31:0]  reg_wdata;
  logic [7:0]        reg_ack;
  logic [7:0][31:0]  reg_rdata;
  logic [7:0]        ctl_run;
  logic [7:0]        ctl_start;
  logic [7:0]        ctl_quiescent;
  logic [7:0]        ctl_done;
  logic [7:0][8:0]   ctl_tags_held;
  logic [7:0]        ctl_error;
  logic [7:0]        ctl_mismatch;
  logic [7:0]        ctl_link_idle;
  logic [31:0]       time_now;

  // TOP UNITS
  logic              core_reset;
  logic [9:0]        gate_enable;
  logic [7:0]        port_tick;
  logic              desc_clk;
  logic              log_clk;
  logic [7:0]        hold_ctx;
  logic [7:0]        hold_pool;
  logic [7:0]        hold_desc;
  logic [7:0]        hold_log;
  logic [7:0]        hold_regs;
  logic [7:0]        desc_next;
  logic              log_next;

  logic              bus_req;
  logic [16:2]       bus_addr;
  logic              bus_write;
  logic [31:0]       bus_wdata;
  logic              bus_ack;
  logic [31:0]       bus_rdata;
  logic              bus_error;
  logic              irq_level;

  logic [7:0]        start;
  logic [7:0]        stop;
  logic [7:0]        run;
  logic [7:0]        stop_pending;
  logic [7:0]        drained;
  logic [7:0]        link_idle;
  logic [7:0]        link_reset_needed;
  logic [7:0]        tag_return;
  logic [7:0][8:0]   tags_held;
  logic [7:0]        error_set;
  logic [7:0]        mismatch_set;
  logic [7:0]        done_set;

  logic              ffs_valid;
  logic [7:0]        ffs_tag;
  logic [7:0]        may_allocate;
  logic              alloc_take;
  logic [2:0]        alloc_port;
  logic [7:0]        check_tag;
  logic              check_allocated;
  logic [7:0]        alloc_block;
  logic [7:0]        alloc_cancel;
  logic [7:0]        return_request;
  logic [7:0]        return_done;
  logic              limit_write;
  logic [2:0]        limit_port;
  logic [8:0]        limit_value;
  logic              limit_done;
  logic              limit_refused;
  logic [7:0][8:0]   tag_limit;
  logic [7:0][15:0]  free_errors;
  logic [8:0]        tags_free;
  logic [7:0]        refused_free;
  logic [31:0]       time_count;

  logic              ctx_ram_enable;
  logic              ctx_ram_write;
  logic [7:0]        ctx_ram_address;
  logic [127:0]      ctx_ram_write_data;
  logic [127:0]      ctx_ram_read_data;

  logic              log_read_req;
  logic [7:0]        log_read_record;
  logic [1:0]        log_read_word;
  logic              log_clear;
  logic              log_read_ack;
  logic [31:0]       log_read_data;
  logic [8:0]        log_count;
  logic [15:0]       log_lost;
  logic              log_full_set;
  logic              log_ram_enable;
  logic              log_ram_write;
  logic [7:0]        log_ram_address;
  logic [127:0]      log_ram_write_data;
  logic [127:0]      log_ram_read_data;

  logic [7:0]        desc_apb_req;
  logic [1:0]        desc_apb_write;   // [0] for stores 0 to 3, [1] for stores 4 to 7
  logic [1:0][7:0]   desc_apb_index;
  logic [1:0][1:0]   desc_apb_word;
  logic [1:0][127:0] desc_apb_wdata;
  logic [7:0]        desc_apb_ack;
  logic [7:0][31:0]  desc_apb_rdata;
  logic [7:0]        desc_ram_enable;
  logic [7:0]        desc_ram_write;
  logic [7:0][7:0]   desc_ram_address;
  logic [7:0][127:0] desc_ram_read_data;

  assign scan_out[17:16] = 2'b00;

  // PARTITION 0
  tgx_icg u_gate_port0 (
    .clk         (clk_core),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[0])
  );

  tgx_port u_port0 (
    .clk_core      (port_clk[0]),
    .clk_link      (p0_link_clk),
    .core_rst_n    (core_rst_n[0]),
    .link_rst_n    (p0_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .tx_valid      (p0_tx_valid),
    .tx_ready      (p0_tx_ready),
    .tx_data       (p0_tx_data),
    .tx_sof        (p0_tx_sof),
    .tx_eof        (p0_tx_eof),
    .rx_valid      (p0_rx_valid),
    .rx_ready      (p0_rx_ready),
    .rx_data       (p0_rx_data),
    .rx_sof        (p0_rx_sof),
    .rx_eof        (p0_rx_eof),
    .desc_req      (desc_req[0]),
    .desc_index    (desc_index[0]),
    .desc_ack      (desc_ack[0]),
    .desc_data     (desc_data[0]),
    .tag_req       (tag_req[0]),
    .tag_ctx       (tag_ctx[0]),
    .tag_grant     (tag_grant[0]),
    .tag_grant_tag (tag_grant_tag[0]),
    .tag_cancel    (tag_cancel[0]),
    .tag_free      (tag_free[0]),
    .tag_free_tag  (tag_free_tag[0]),
    .tag_free_ack  (tag_free_ack[0]),
    .ctx_req       (ctx_req[0]),
    .ctx_tag       (ctx_tag[0]),
    .ctx_ack       (ctx_ack[0]),
    .ctx_owned     (ctx_owned[0]),
    .ctx_data      (ctx_data[0]),
    .log_req       (log_req[0]),
    .log_record    (log_record[0]),
    .log_ack       (log_ack[0]),
    .reg_req       (reg_req[0]),
    .reg_write     (reg_write[0]),
    .reg_addr      (reg_addr[0]),
    .reg_wdata     (reg_wdata[0]),
    .reg_ack       (reg_ack[0]),
    .reg_rdata     (reg_rdata[0]),
    .ctl_run       (ctl_run[0]),
    .ctl_start     (ctl_start[0]),
    .ctl_quiescent (ctl_quiescent[0]),
    .ctl_done      (ctl_done[0]),
    .ctl_tags_held (ctl_tags_held[0]),
    .ctl_error     (ctl_error[0]),
    .ctl_mismatch  (ctl_mismatch[0]),
    .ctl_link_idle (ctl_link_idle[0]),
    .ctl_link_reset_needed (link_reset_needed[0]),
    .time_now      (time_now)
  );

  // PARTITION 1
  tgx_icg u_gate_port1 (
    .clk         (clk_core),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[1])
  );

  tgx_port u_port1 (
    .clk_core      (port_clk[1]),
    .clk_link      (p1_link_clk),
    .core_rst_n    (core_rst_n[1]),
    .link_rst_n    (p1_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .tx_valid      (p1_tx_valid),
    .tx_ready      (p1_tx_ready),
    .tx_data       (p1_tx_data),
    .tx_sof        (p1_tx_sof),
    .tx_eof        (p1_tx_eof),
    .rx_valid      (p1_rx_valid),
    .rx_ready      (p1_rx_ready),
    .rx_data       (p1_rx_data),
    .rx_sof        (p1_rx_sof),
    .rx_eof        (p1_rx_eof),
    .desc_req      (desc_req[1]),
    .desc_index    (desc_index[1]),
    .desc_ack      (desc_ack[1]),
    .desc_data     (desc_data[1]),
    .tag_req       (tag_req[1]),
    .tag_ctx       (tag_ctx[1]),
    .tag_grant     (tag_grant[1]),
    .tag_grant_tag (tag_grant_tag[1]),
    .tag_cancel    (tag_cancel[1]),
    .tag_free      (tag_free[1]),
    .tag_free_tag  (tag_free_tag[1]),
    .tag_free_ack  (tag_free_ack[1]),
    .ctx_req       (ctx_req[1]),
    .ctx_tag       (ctx_tag[1]),
    .ctx_ack       (ctx_ack[1]),
    .ctx_owned     (ctx_owned[1]),
    .ctx_data      (ctx_data[1]),
    .log_req       (log_req[1]),
    .log_record    (log_record[1]),
    .log_ack       (log_ack[1]),
    .reg_req       (reg_req[1]),
    .reg_write     (reg_write[1]),
    .reg_addr      (reg_addr[1]),
    .reg_wdata     (reg_wdata[1]),
    .reg_ack       (reg_ack[1]),
    .reg_rdata     (reg_rdata[1]),
    .ctl_run       (ctl_run[1]),
    .ctl_start     (ctl_start[1]),
    .ctl_quiescent (ctl_quiescent[1]),
    .ctl_done      (ctl_done[1]),
    .ctl_tags_held (ctl_tags_held[1]),
    .ctl_error     (ctl_error[1]),
    .ctl_mismatch  (ctl_mismatch[1]),
    .ctl_link_idle (ctl_link_idle[1]),
    .ctl_link_reset_needed (link_reset_needed[1]),
    .time_now      (time_now)
  );

  // PARTITION 2
  tgx_icg u_gate_port2 (
    .clk         (clk_core),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[2])
  );

  tgx_port u_port2 (
    .clk_core      (port_clk[2]),
    .clk_link      (p2_link_clk),
    .core_rst_n    (core_rst_n[2]),
    .link_rst_n    (p2_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .tx_valid      (p2_tx_valid),
    .tx_ready      (p2_tx_ready),
    .tx_data       (p2_tx_data),
    .tx_sof        (p2_tx_sof),
    .tx_eof        (p2_tx_eof),
    .rx_valid      (p2_rx_valid),
    .rx_ready      (p2_rx_ready),
    .rx_data       (p2_rx_data),
    .rx_sof        (p2_rx_sof),
    .rx_eof        (p2_rx_eof),
    .desc_req      (desc_req[2]),
    .desc_index    (desc_index[2]),
    .desc_ack      (desc_ack[2]),
    .desc_data     (desc_data[2]),
    .tag_req       (tag_req[2]),
    .tag_ctx       (tag_ctx[2]),
    .tag_grant     (tag_grant[2]),
    .tag_grant_tag (tag_grant_tag[2]),
    .tag_cancel    (tag_cancel[2]),
    .tag_free      (tag_free[2]),
    .tag_free_tag  (tag_free_tag[2]),
    .tag_free_ack  (tag_free_ack[2]),
    .ctx_req       (ctx_req[2]),
    .ctx_tag       (ctx_tag[2]),
    .ctx_ack       (ctx_ack[2]),
    .ctx_owned     (ctx_owned[2]),
    .ctx_data      (ctx_data[2]),
    .log_req       (log_req[2]),
    .log_record    (log_record[2]),
    .log_ack       (log_ack[2]),
    .reg_req       (reg_req[2]),
    .reg_write     (reg_write[2]),
    .reg_addr      (reg_addr[2]),
    .reg_wdata     (reg_wdata[2]),
    .reg_ack       (reg_ack[2]),
    .reg_rdata     (reg_rdata[2]),
    .ctl_run       (ctl_run[2]),
    .ctl_start     (ctl_start[2]),
    .ctl_quiescent (ctl_quiescent[2]),
    .ctl_done      (ctl_done[2]),
    .ctl_tags_held (ctl_tags_held[2]),
    .ctl_error     (ctl_error[2]),
    .ctl_mismatch  (ctl_mismatch[2]),
    .ctl_link_idle (ctl_link_idle[2]),
    .ctl_link_reset_needed (link_reset_needed[2]),
    .time_now      (time_now)
  );

  // PARTITION 3
  tgx_icg u_gate_port3 (
    .clk         (clk_core),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[3])
  );

  tgx_port u_port3 (
    .clk_core      (port_clk[3]),
    .clk_link      (p3_link_clk),
    .core_rst_n    (core_rst_n[3]),
    .link_rst_n    (p3_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .tx_valid      (p3_tx_valid),
    .tx_ready      (p3_tx_ready),
    .tx_data       (p3_tx_data),
    .tx_sof        (p3_tx_sof),
    .tx_eof        (p3_tx_eof),
    .rx_valid      (p3_rx_valid),
    .rx_ready      (p3_rx_ready),
    .rx_data       (p3_rx_data),
    .rx_sof        (p3_rx_sof),
    .rx_eof        (p3_rx_eof),
    .desc_req      (desc_req[3]),
    .desc_index    (desc_index[3]),
    .desc_ack      (desc_ack[3]),
    .desc_data     (desc_data[3]),
    .tag_req       (tag_req[3]),
    .tag_ctx       (tag_ctx[3]),
    .tag_grant     (tag_grant[3]),
    .tag_grant_tag (tag_grant_tag[3]),
    .tag_cancel    (tag_cancel[3]),
    .tag_free      (tag_free[3]),
    .tag_free_tag  (tag_free_tag[3]),
    .tag_free_ack  (tag_free_ack[3]),
    .ctx_req       (ctx_req[3]),
    .ctx_tag       (ctx_tag[3]),
    .ctx_ack       (ctx_ack[3]),
    .ctx_owned     (ctx_owned[3]),
    .ctx_data      (ctx_data[3]),
    .log_req       (log_req[3]),
    .log_record    (log_record[3]),
    .log_ack       (log_ack[3]),
    .reg_req       (reg_req[3]),
    .reg_write     (reg_write[3]),
    .reg_addr      (reg_addr[3]),
    .reg_wdata     (reg_wdata[3]),
    .reg_ack       (reg_ack[3]),
    .reg_rdata     (reg_rdata[3]),
    .ctl_run       (ctl_run[3]),
    .ctl_start     (ctl_start[3]),
    .ctl_quiescent (ctl_quiescent[3]),
    .ctl_done      (ctl_done[3]),
    .ctl_tags_held (ctl_tags_held[3]),
    .ctl_error     (ctl_error[3]),
    .ctl_mismatch  (ctl_mismatch[3]),
    .ctl_link_idle (ctl_link_idle[3]),
    .ctl_link_reset_needed (link_reset_needed[3]),
    .time_now      (time_now)
  );

  // PARTITION 4
  tgx_icg u_gate_port4 (
    .clk         (clk_core),
    .enable      (gate_enable[4]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[4])
  );

  tgx_port u_port4 (
    .clk_core      (port_clk[4]),
    .clk_link      (p4_link_clk),
    .core_rst_n    (core_rst_n[4]),
    .link_rst_n    (p4_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .tx_valid      (p4_tx_valid),
    .tx_ready      (p4_tx_ready),
    .tx_data       (p4_tx_data),
    .tx_sof        (p4_tx_sof),
    .tx_eof        (p4_tx_eof),
    .rx_valid      (p4_rx_valid),
    .rx_ready      (p4_rx_ready),
    .rx_data       (p4_rx_data),
    .rx_sof        (p4_rx_sof),
    .rx_eof        (p4_rx_eof),
    .desc_req      (desc_req[4]),
    .desc_index    (desc_index[4]),
    .desc_ack      (desc_ack[4]),
    .desc_data     (desc_data[4]),
    .tag_req       (tag_req[4]),
    .tag_ctx       (tag_ctx[4]),
    .tag_grant     (tag_grant[4]),
    .tag_grant_tag (tag_grant_tag[4]),
    .tag_cancel    (tag_cancel[4]),
    .tag_free      (tag_free[4]),
    .tag_free_tag  (tag_free_tag[4]),
    .tag_free_ack  (tag_free_ack[4]),
    .ctx_req       (ctx_req[4]),
    .ctx_tag       (ctx_tag[4]),
    .ctx_ack       (ctx_ack[4]),
    .ctx_owned     (ctx_owned[4]),
    .ctx_data      (ctx_data[4]),
    .log_req       (log_req[4]),
    .log_record    (log_record[4]),
    .log_ack       (log_ack[4]),
    .reg_req       (reg_req[4]),
    .reg_write     (reg_write[4]),
    .reg_addr      (reg_addr[4]),
    .reg_wdata     (reg_wdata[4]),
    .reg_ack       (reg_ack[4]),
    .reg_rdata     (reg_rdata[4]),
    .ctl_run       (ctl_run[4]),
    .ctl_start     (ctl_start[4]),
    .ctl_quiescent (ctl_quiescent[4]),
    .ctl_done      (ctl_done[4]),
    .ctl_tags_held (ctl_tags_held[4]),
    .ctl_error     (ctl_error[4]),
    .ctl_mismatch  (ctl_mismatch[4]),
    .ctl_link_idle (ctl_link_idle[4]),
    .ctl_link_reset_needed (link_reset_needed[4]),
    .time_now      (time_now)
  );

  // PARTITION 5
  tgx_icg u_gate_port5 (
    .clk         (clk_core),
    .enable      (gate_enable[5]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[5])
  );

  tgx_port u_port5 (
    .clk_core      (port_clk[5]),
    .clk_link      (p5_link_clk),
    .core_rst_n    (core_rst_n[5]),
    .link_rst_n    (p5_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:10]),
    .scan_out      (scan_out[11:10]),
    .tx_valid      (p5_tx_valid),
    .tx_ready      (p5_tx_ready),
    .tx_data       (p5_tx_data),
    .tx_sof        (p5_tx_sof),
    .tx_eof        (p5_tx_eof),
    .rx_valid      (p5_rx_valid),
    .rx_ready      (p5_rx_ready),
    .rx_data       (p5_rx_data),
    .rx_sof        (p5_rx_sof),
    .rx_eof        (p5_rx_eof),
    .desc_req      (desc_req[5]),
    .desc_index    (desc_index[5]),
    .desc_ack      (desc_ack[5]),
    .desc_data     (desc_data[5]),
    .tag_req       (tag_req[5]),
    .tag_ctx       (tag_ctx[5]),
    .tag_grant     (tag_grant[5]),
    .tag_grant_tag (tag_grant_tag[5]),
    .tag_cancel    (tag_cancel[5]),
    .tag_free      (tag_free[5]),
    .tag_free_tag  (tag_free_tag[5]),
    .tag_free_ack  (tag_free_ack[5]),
    .ctx_req       (ctx_req[5]),
    .ctx_tag       (ctx_tag[5]),
    .ctx_ack       (ctx_ack[5]),
    .ctx_owned     (ctx_owned[5]),
    .ctx_data      (ctx_data[5]),
    .log_req       (log_req[5]),
    .log_record    (log_record[5]),
    .log_ack       (log_ack[5]),
    .reg_req       (reg_req[5]),
    .reg_write     (reg_write[5]),
    .reg_addr      (reg_addr[5]),
    .reg_wdata     (reg_wdata[5]),
    .reg_ack       (reg_ack[5]),
    .reg_rdata     (reg_rdata[5]),
    .ctl_run       (ctl_run[5]),
    .ctl_start     (ctl_start[5]),
    .ctl_quiescent (ctl_quiescent[5]),
    .ctl_done      (ctl_done[5]),
    .ctl_tags_held (ctl_tags_held[5]),
    .ctl_error     (ctl_error[5]),
    .ctl_mismatch  (ctl_mismatch[5]),
    .ctl_link_idle (ctl_link_idle[5]),
    .ctl_link_reset_needed (link_reset_needed[5]),
    .time_now      (time_now)
  );

  // PARTITION 6
  tgx_icg u_gate_port6 (
    .clk         (clk_core),
    .enable      (gate_enable[6]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[6])
  );

  tgx_port u_port6 (
    .clk_core      (port_clk[6]),
    .clk_link      (p6_link_clk),
    .core_rst_n    (core_rst_n[6]),
    .link_rst_n    (p6_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:12]),
    .scan_out      (scan_out[13:12]),
    .tx_valid      (p6_tx_valid),
    .tx_ready      (p6_tx_ready),
    .tx_data       (p6_tx_data),
    .tx_sof        (p6_tx_sof),
    .tx_eof        (p6_tx_eof),
    .rx_valid      (p6_rx_valid),
    .rx_ready      (p6_rx_ready),
    .rx_data       (p6_rx_data),
    .rx_sof        (p6_rx_sof),
    .rx_eof        (p6_rx_eof),
    .desc_req      (desc_req[6]),
    .desc_index    (desc_index[6]),
    .desc_ack      (desc_ack[6]),
    .desc_data     (desc_data[6]),
    .tag_req       (tag_req[6]),
    .tag_ctx       (tag_ctx[6]),
    .tag_grant     (tag_grant[6]),
    .tag_grant_tag (tag_grant_tag[6]),
    .tag_cancel    (tag_cancel[6]),
    .tag_free      (tag_free[6]),
    .tag_free_tag  (tag_free_tag[6]),
    .tag_free_ack  (tag_free_ack[6]),
    .ctx_req       (ctx_req[6]),
    .ctx_tag       (ctx_tag[6]),
    .ctx_ack       (ctx_ack[6]),
    .ctx_owned     (ctx_owned[6]),
    .ctx_data      (ctx_data[6]),
    .log_req       (log_req[6]),
    .log_record    (log_record[6]),
    .log_ack       (log_ack[6]),
    .reg_req       (reg_req[6]),
    .reg_write     (reg_write[6]),
    .reg_addr      (reg_addr[6]),
    .reg_wdata     (reg_wdata[6]),
    .reg_ack       (reg_ack[6]),
    .reg_rdata     (reg_rdata[6]),
    .ctl_run       (ctl_run[6]),
    .ctl_start     (ctl_start[6]),
    .ctl_quiescent (ctl_quiescent[6]),
    .ctl_done      (ctl_done[6]),
    .ctl_tags_held (ctl_tags_held[6]),
    .ctl_error     (ctl_error[6]),
    .ctl_mismatch  (ctl_mismatch[6]),
    .ctl_link_idle (ctl_link_idle[6]),
    .ctl_link_reset_needed (link_reset_needed[6]),
    .time_now      (time_now)
  );

  // PARTITION 7
  tgx_icg u_gate_port7 (
    .clk         (clk_core),
    .enable      (gate_enable[7]),
    .test_enable (scan_en),
    .gated_clk   (port_clk[7])
  );

  tgx_port u_port7 (
    .clk_core      (port_clk[7]),
    .clk_link      (p7_link_clk),
    .core_rst_n    (core_rst_n[7]),
    .link_rst_n    (p7_link_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:14]),
    .scan_out      (scan_out[15:14]),
    .tx_valid      (p7_tx_valid),
    .tx_ready      (p7_tx_ready),
    .tx_data       (p7_tx_data),
    .tx_sof        (p7_tx_sof),
    .tx_eof        (p7_tx_eof),
    .rx_valid      (p7_rx_valid),
    .rx_ready      (p7_rx_ready),
    .rx_data       (p7_rx_data),
    .rx_sof        (p7_rx_sof),
    .rx_eof        (p7_rx_eof),
    .desc_req      (desc_req[7]),
    .desc_index    (desc_index[7]),
    .desc_ack      (desc_ack[7]),
    .desc_data     (desc_data[7]),
    .tag_req       (tag_req[7]),
    .tag_ctx       (tag_ctx[7]),
    .tag_grant     (tag_grant[7]),
    .tag_grant_tag (tag_grant_tag[7]),
    .tag_cancel    (tag_cancel[7]),
    .tag_free      (tag_free[7]),
    .tag_free_tag  (tag_free_tag[7]),
    .tag_free_ack  (tag_free_ack[7]),
    .ctx_req       (ctx_req[7]),
    .ctx_tag       (ctx_tag[7]),
    .ctx_ack       (ctx_ack[7]),
    .ctx_owned     (ctx_owned[7]),
    .ctx_data      (ctx_data[7]),
    .log_req       (log_req[7]),
    .log_record    (log_record[7]),
    .log_ack       (log_ack[7]),
    .reg_req       (reg_req[7]),
    .reg_write     (reg_write[7]),
    .reg_addr      (reg_addr[7]),
    .reg_wdata     (reg_wdata[7]),
    .reg_ack       (reg_ack[7]),
    .reg_rdata     (reg_rdata[7]),
    .ctl_run       (ctl_run[7]),
    .ctl_start     (ctl_start[7]),
    .ctl_quiescent (ctl_quiescent[7]),
    .ctl_done      (ctl_done[7]),
    .ctl_tags_held (ctl_tags_held[7]),
    .ctl_error     (ctl_error[7]),
    .ctl_mismatch  (ctl_mismatch[7]),
    .ctl_link_idle (ctl_link_idle[7]),
    .ctl_link_reset_needed (link_reset_needed[7]),
    .time_now      (time_now)
  );

  // DESCRIPTOR STORES
  tgx_icg u_gate_desc (
    .clk         (clk_core),
    .enable      (gate_enable[8]),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  tgx_desc_store u_desc_store0 (
    .clk           (clk_core),
    .port_clk      (port_clk[0]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[0]),
    .desc_req      (desc_req[0]),
    .desc_index    (desc_index[0]),
    .desc_ack      (desc_ack[0]),
    .desc_data     (desc_data[0]),
    .apb_req       (desc_apb_req[0]),
    .apb_write     (desc_apb_write[0]),
    .apb_index     (desc_apb_index[0]),
    .apb_word      (desc_apb_word[0]),
    .apb_ack       (desc_apb_ack[0]),
    .apb_rdata     (desc_apb_rdata[0]),
    .ram_enable    (desc_ram_enable[0]),
    .ram_write     (desc_ram_write[0]),
    .ram_address   (desc_ram_address[0]),
    .ram_read_data (desc_ram_read_data[0]),
    .ram_next      (desc_next[0]),
    .port_hold     (hold_desc[0])
  );

  tgx_sram_256x128 u_desc_ram0 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[0]),
    .write      (desc_ram_write[0]),
    .address    (desc_ram_address[0]),
    .write_data (desc_apb_wdata[0]),
    .read_data  (desc_ram_read_data[0])
  );

  tgx_desc_store u_desc_store1 (
    .clk           (clk_core),
    .port_clk      (port_clk[1]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[1]),
    .desc_req      (desc_req[1]),
    .desc_index    (desc_index[1]),
    .desc_ack      (desc_ack[1]),
    .desc_data     (desc_data[1]),
    .apb_req       (desc_apb_req[1]),
    .apb_write     (desc_apb_write[0]),
    .apb_index     (desc_apb_index[0]),
    .apb_word      (desc_apb_word[0]),
    .apb_ack       (desc_apb_ack[1]),
    .apb_rdata     (desc_apb_rdata[1]),
    .ram_enable    (desc_ram_enable[1]),
    .ram_write     (desc_ram_write[1]),
    .ram_address   (desc_ram_address[1]),
    .ram_read_data (desc_ram_read_data[1]),
    .ram_next      (desc_next[1]),
    .port_hold     (hold_desc[1])
  );

  tgx_sram_256x128 u_desc_ram1 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[1]),
    .write      (desc_ram_write[1]),
    .address    (desc_ram_address[1]),
    .write_data (desc_apb_wdata[0]),
    .read_data  (desc_ram_read_data[1])
  );

  tgx_desc_store u_desc_store2 (
    .clk           (clk_core),
    .port_clk      (port_clk[2]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[2]),
    .desc_req      (desc_req[2]),
    .desc_index    (desc_index[2]),
    .desc_ack      (desc_ack[2]),
    .desc_data     (desc_data[2]),
    .apb_req       (desc_apb_req[2]),
    .apb_write     (desc_apb_write[0]),
    .apb_index     (desc_apb_index[0]),
    .apb_word      (desc_apb_word[0]),
    .apb_ack       (desc_apb_ack[2]),
    .apb_rdata     (desc_apb_rdata[2]),
    .ram_enable    (desc_ram_enable[2]),
    .ram_write     (desc_ram_write[2]),
    .ram_address   (desc_ram_address[2]),
    .ram_read_data (desc_ram_read_data[2]),
    .ram_next      (desc_next[2]),
    .port_hold     (hold_desc[2])
  );

  tgx_sram_256x128 u_desc_ram2 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[2]),
    .write      (desc_ram_write[2]),
    .address    (desc_ram_address[2]),
    .write_data (desc_apb_wdata[0]),
    .read_data  (desc_ram_read_data[2])
  );

  tgx_desc_store u_desc_store3 (
    .clk           (clk_core),
    .port_clk      (port_clk[3]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[3]),
    .desc_req      (desc_req[3]),
    .desc_index    (desc_index[3]),
    .desc_ack      (desc_ack[3]),
    .desc_data     (desc_data[3]),
    .apb_req       (desc_apb_req[3]),
    .apb_write     (desc_apb_write[0]),
    .apb_index     (desc_apb_index[0]),
    .apb_word      (desc_apb_word[0]),
    .apb_ack       (desc_apb_ack[3]),
    .apb_rdata     (desc_apb_rdata[3]),
    .ram_enable    (desc_ram_enable[3]),
    .ram_write     (desc_ram_write[3]),
    .ram_address   (desc_ram_address[3]),
    .ram_read_data (desc_ram_read_data[3]),
    .ram_next      (desc_next[3]),
    .port_hold     (hold_desc[3])
  );

  tgx_sram_256x128 u_desc_ram3 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[3]),
    .write      (desc_ram_write[3]),
    .address    (desc_ram_address[3]),
    .write_data (desc_apb_wdata[0]),
    .read_data  (desc_ram_read_data[3])
  );

  tgx_desc_store u_desc_store4 (
    .clk           (clk_core),
    .port_clk      (port_clk[4]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[4]),
    .desc_req      (desc_req[4]),
    .desc_index    (desc_index[4]),
    .desc_ack      (desc_ack[4]),
    .desc_data     (desc_data[4]),
    .apb_req       (desc_apb_req[4]),
    .apb_write     (desc_apb_write[1]),
    .apb_index     (desc_apb_index[1]),
    .apb_word      (desc_apb_word[1]),
    .apb_ack       (desc_apb_ack[4]),
    .apb_rdata     (desc_apb_rdata[4]),
    .ram_enable    (desc_ram_enable[4]),
    .ram_write     (desc_ram_write[4]),
    .ram_address   (desc_ram_address[4]),
    .ram_read_data (desc_ram_read_data[4]),
    .ram_next      (desc_next[4]),
    .port_hold     (hold_desc[4])
  );

  tgx_sram_256x128 u_desc_ram4 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[4]),
    .write      (desc_ram_write[4]),
    .address    (desc_ram_address[4]),
    .write_data (desc_apb_wdata[1]),
    .read_data  (desc_ram_read_data[4])
  );

  tgx_desc_store u_desc_store5 (
    .clk           (clk_core),
    .port_clk      (port_clk[5]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[5]),
    .desc_req      (desc_req[5]),
    .desc_index    (desc_index[5]),
    .desc_ack      (desc_ack[5]),
    .desc_data     (desc_data[5]),
    .apb_req       (desc_apb_req[5]),
    .apb_write     (desc_apb_write[1]),
    .apb_index     (desc_apb_index[1]),
    .apb_word      (desc_apb_word[1]),
    .apb_ack       (desc_apb_ack[5]),
    .apb_rdata     (desc_apb_rdata[5]),
    .ram_enable    (desc_ram_enable[5]),
    .ram_write     (desc_ram_write[5]),
    .ram_address   (desc_ram_address[5]),
    .ram_read_data (desc_ram_read_data[5]),
    .ram_next      (desc_next[5]),
    .port_hold     (hold_desc[5])
  );

  tgx_sram_256x128 u_desc_ram5 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[5]),
    .write      (desc_ram_write[5]),
    .address    (desc_ram_address[5]),
    .write_data (desc_apb_wdata[1]),
    .read_data  (desc_ram_read_data[5])
  );

  tgx_desc_store u_desc_store6 (
    .clk           (clk_core),
    .port_clk      (port_clk[6]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[6]),
    .desc_req      (desc_req[6]),
    .desc_index    (desc_index[6]),
    .desc_ack      (desc_ack[6]),
    .desc_data     (desc_data[6]),
    .apb_req       (desc_apb_req[6]),
    .apb_write     (desc_apb_write[1]),
    .apb_index     (desc_apb_index[1]),
    .apb_word      (desc_apb_word[1]),
    .apb_ack       (desc_apb_ack[6]),
    .apb_rdata     (desc_apb_rdata[6]),
    .ram_enable    (desc_ram_enable[6]),
    .ram_write     (desc_ram_write[6]),
    .ram_address   (desc_ram_address[6]),
    .ram_read_data (desc_ram_read_data[6]),
    .ram_next      (desc_next[6]),
    .port_hold     (hold_desc[6])
  );

  tgx_sram_256x128 u_desc_ram6 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[6]),
    .write      (desc_ram_write[6]),
    .address    (desc_ram_address[6]),
    .write_data (desc_apb_wdata[1]),
    .read_data  (desc_ram_read_data[6])
  );

  tgx_desc_store u_desc_store7 (
    .clk           (clk_core),
    .port_clk      (port_clk[7]),
    .core_reset    (core_reset),
    .port_tick     (port_tick[7]),
    .desc_req      (desc_req[7]),
    .desc_index    (desc_index[7]),
    .desc_ack      (desc_ack[7]),
    .desc_data     (desc_data[7]),
    .apb_req       (desc_apb_req[7]),
    .apb_write     (desc_apb_write[1]),
    .apb_index     (desc_apb_index[1]),
    .apb_word      (desc_apb_word[1]),
    .apb_ack       (desc_apb_ack[7]),
    .apb_rdata     (desc_apb_rdata[7]),
    .ram_enable    (desc_ram_enable[7]),
    .ram_write     (desc_ram_write[7]),
    .ram_address   (desc_ram_address[7]),
    .ram_read_data (desc_ram_read_data[7]),
    .ram_next      (desc_next[7]),
    .port_hold     (hold_desc[7])
  );

  tgx_sram_256x128 u_desc_ram7 (
    .clk        (desc_clk),
    .enable     (desc_ram_enable[7]),
    .write      (desc_ram_write[7]),
    .address    (desc_ram_address[7]),
    .write_data (desc_apb_wdata[1]),
    .read_data  (desc_ram_read_data[7])
  );

  // TAG POOL AND CONTEXT STORE
  tgx_tag_pool u_pool (
    .clk             (clk_core),
    .port_clk        (port_clk),
    .core_reset      (core_reset),
    .port_tick       (port_tick),
    .ffs_valid       (ffs_valid),
    .ffs_tag         (ffs_tag),
    .may_allocate    (may_allocate),
    .alloc_take      (alloc_take),
    .alloc_port      (alloc_port),
    .check_tag       (check_tag),
    .check_allocated (check_allocated),
    .tag_free        (tag_free),
    .tag_free_tag    (tag_free_tag),
    .tag_free_ack    (tag_free_ack),
    .alloc_block     (alloc_block),
    .return_request  (return_request),
    .return_done     (return_done),
    .limit_write     (limit_write),
    .limit_port      (limit_port),
    .limit_value     (limit_value),
    .limit_done      (limit_done),
    .limit_refused   (limit_refused),
    .tag_limit       (tag_limit),
    .free_errors     (free_errors),
    .tags_free       (tags_free),
    .refused_free    (refused_free),
    .port_hold       (hold_pool)
  );

  tgx_ctx u_ctx (
    .clk             (clk_core),
    .port_clk        (port_clk),
    .core_reset      (core_reset),
    .port_tick       (port_tick),
    .ctx_req         (ctx_req),
    .ctx_tag         (ctx_tag),
    .tag_req         (tag_req),
    .tag_ctx         (tag_ctx),
    .ctx_ack         (ctx_ack),
    .ctx_owned       (ctx_owned),
    .ctx_data        (ctx_data),
    .tag_grant       (tag_grant),
    .tag_grant_tag   (tag_grant_tag),
    .tag_cancel      (tag_cancel),
    .ffs_valid       (ffs_valid),
    .ffs_tag         (ffs_tag),
    .may_allocate    (may_allocate),
    .alloc_cancel    (alloc_cancel),
    .alloc_take      (alloc_take),
    .alloc_port      (alloc_port),
    .check_tag       (check_tag),
    .check_allocated (check_allocated),
    .ram_enable      (ctx_ram_enable),
    .ram_write       (ctx_ram_write),
    .ram_address     (ctx_ram_address),
    .ram_write_data  (ctx_ram_write_data),
    .ram_read_data   (ctx_ram_read_data),
    .time_count      (time_count),
    .time_now        (time_now),
    .port_hold       (hold_ctx)
  );

  tgx_sram_256x128 u_ctx_ram (
    .clk        (clk_core),
    .enable     (ctx_ram_enable),
    .write      (ctx_ram_write),
    .address    (ctx_ram_address),
    .write_data (ctx_ram_write_data),
    .read_data  (ctx_ram_read_data)
  );

  // MISMATCH LOG
  tgx_icg u_gate_log (
    .clk         (clk_core),
    .enable      (gate_enable[9]),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  tgx_mlog u_mlog (
    .clk            (clk_core),
    .port_clk       (port_clk),
    .core_reset     (core_reset),
    .port_tick      (port_tick),
    .log_req        (log_req),
    .log_record     (log_record),
    .log_ack        (log_ack),
    .read_req       (log_read_req),
    .read_record    (log_read_record),
    .read_word      (log_read_word),
    .read_ack       (log_read_ack),
    .read_data      (log_read_data),
    .clear          (log_clear),
    .log_count      (log_count),
    .log_lost       (log_lost),
    .full_set       (log_full_set),
    .ram_enable     (log_ram_enable),
    .ram_write      (log_ram_write),
    .ram_address    (log_ram_address),
    .ram_write_data (log_ram_write_data),
    .ram_read_data  (log_ram_read_data),
    .ram_next       (log_next),
    .port_hold      (hold_log)
  );

  tgx_sram_256x128 u_log_ram (
    .clk        (log_clk),
    .enable     (log_ram_enable),
    .write      (log_ram_write),
    .address    (log_ram_address),
    .write_data (log_ram_write_data),
    .read_data  (log_ram_read_data)
  );

  // REGISTERS
  tgx_apb_bridge u_bridge (
    .clk_apb     (clk_apb),
    .rst_apb_n   (rst_apb_n),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk_core    (clk_core),
    .core_reset  (core_reset),
    .bus_req     (bus_req),
    .bus_addr    (bus_addr),
    .bus_write   (bus_write),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata),
    .bus_error   (bus_error),
    .irq_level   (irq_level)
  );

  tgx_regs u_regs (
    .clk               (clk_core),
    .core_reset        (core_reset),
    .bus_req           (bus_req),
    .bus_addr          (bus_addr),
    .bus_write         (bus_write),
    .bus_wdata         (bus_wdata),
    .bus_ack           (bus_ack),
    .bus_rdata         (bus_rdata),
    .bus_error         (bus_error),
    .irq_level         (irq_level),
    .done_set          (done_set),
    .error_set         (error_set),
    .refused_free      (refused_free),
    .mismatch_set      (mismatch_set),
    .log_full_set      (log_full_set),
    .start             (start),
    .stop              (stop),
    .run               (run),
    .stop_pending      (stop_pending),
    .drained           (drained),
    .link_idle         (link_idle),
    .link_reset_needed (link_reset_needed),
    .tag_return        (tag_return),
    .tags_held         (tags_held),
    .limit_write       (limit_write),
    .limit_port        (limit_port),
    .limit_value       (limit_value),
    .limit_done        (limit_done),
    .limit_refused     (limit_refused),
    .tag_limit         (tag_limit),
    .free_errors       (free_errors),
    .tags_free         (tags_free),
    .time_count        (time_count),
    .log_read_req      (log_read_req),
    .log_read_record   (log_read_record),
    .log_read_word     (log_read_word),
    .log_clear         (log_clear),
    .log_read_ack      (log_read_ack),
    .log_read_data     (log_read_data),
    .log_count         (log_count),
    .log_lost          (log_lost),
    .desc_req          (desc_apb_req),
    .desc_write        (desc_apb_write),
    .desc_index        (desc_apb_index),
    .desc_word         (desc_apb_word),
    .desc_wdata        (desc_apb_wdata),
    .desc_ack          (desc_apb_ack),
    .desc_rdata        (desc_apb_rdata),
    .port_tick         (port_tick),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .port_hold         (hold_regs)
  );

  // GATES, RESETS AND RUN STATE
  tgx_gate_ctrl u_gate_ctrl (
    .clk               (clk_core),
    .rst_core_n        (rst_core_n),
    .test_mode         (test_mode),
    .link_rst_n        ({p7_link_rst_n, p6_link_rst_n, p5_link_rst_n, p4_link_rst_n, p3_link_rst_n, p2_link_rst_n, p1_link_rst_n, p0_link_rst_n}),
    .core_reset        (core_reset),
    .core_rst_n        (core_rst_n),
    .ctl_quiescent     (ctl_quiescent),
    .ctl_done          (ctl_done),
    .ctl_tags_held     (ctl_tags_held),
    .ctl_error         (ctl_error),
    .ctl_mismatch      (ctl_mismatch),
    .ctl_link_idle     (ctl_link_idle),
    .ctl_run           (ctl_run),
    .ctl_start         (ctl_start),
    .hold_ctx          (hold_ctx),
    .hold_pool         (hold_pool),
    .hold_desc         (hold_desc),
    .hold_log          (hold_log),
    .hold_regs         (hold_regs),
    .desc_next         (desc_next),
    .log_next          (log_next),
    .gate_enable       (gate_enable),
    .port_tick         (port_tick),
    .start             (start),
    .stop              (stop),
    .run               (run),
    .stop_pending      (stop_pending),
    .drained           (drained),
    .link_idle         (link_idle),
    .link_reset_needed (link_reset_needed),
    .tag_return        (tag_return),
    .tags_held         (tags_held),
    .error_set         (error_set),
    .mismatch_set      (mismatch_set),
    .done_set          (done_set),
    .alloc_block       (alloc_block),
    .alloc_cancel      (alloc_cancel),
    .return_request    (return_request),
    .return_done       (return_done)
  );

endmodule
