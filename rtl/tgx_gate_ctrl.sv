// Regional gate enables, reset sequencing and run state of the eight ports.
module tgx_gate_ctrl (
  input  logic            clk,
  input  logic            rst_core_n,
  input  logic            test_mode,
  input  logic [7:0]      link_rst_n,

  // RESETS
  output logic            core_reset,
  output logic [7:0]      core_rst_n,

  // PORT CONTROL
  input  logic [7:0]      ctl_quiescent,
  input  logic [7:0]      ctl_done,
  input  logic [7:0][8:0] ctl_tags_held,
  input  logic [7:0]      ctl_error,
  input  logic [7:0]      ctl_mismatch,
  input  logic [7:0]      ctl_link_idle,
  output logic [7:0]      ctl_run,
  output logic [7:0]      ctl_start,

  // GATES
  input  logic [7:0]      hold_ctx,
  input  logic [7:0]      hold_pool,
  input  logic [7:0]      hold_desc,
  input  logic [7:0]      hold_log,
  input  logic [7:0]      hold_regs,
  input  logic [7:0]      desc_next,
  input  logic            log_next,
  output logic [9:0]      gate_enable,      // ports 0 to 7, descriptor stores, log
  output logic [7:0]      port_tick,

  // REGISTERS
  input  logic [7:0]      start,
  input  logic [7:0]      stop,
  output logic [7:0]      run,
  output logic [7:0]      stop_pending,
  output logic [7:0]      drained,
  output logic [7:0]      link_idle,
  output logic [7:0]      link_reset_needed,
  output logic [7:0]      tag_return,
  output logic [7:0][8:0] tags_held,
  output logic [7:0]      error_set,
  output logic [7:0]      mismatch_set,
  output logic [7:0]      done_set,

  // TAG POOL
  output logic [7:0]      alloc_block,
  output logic [7:0]      alloc_cancel,
  output logic [7:0]      return_request,
  input  logic [7:0]      return_done
);

  typedef enum logic [1:0] {
    NORMAL,
    LINK_RESET,
    FLUSH,
    RETURN
  } phase_t;

  // CORE RESET
  logic        core_sync_n;
  logic        reset_seen;
  logic [15:0] reset_delay;
  logic        reset_hold;
  logic [1:0]  core_rst_pipe;

  tgx_sync u_core_reset_sync (
    .clk   (clk),
    .clear (1'b0),
    .d     (rst_core_n),
    .q     (core_sync_n)
  );

  assign reset_seen = !(core_sync_n | test_mode);

  // The logic reset asserts 16 cycles after the synchronizer and releases with it.
  // The gates stay open for the 16 cycles after the release as well, so every partition
  // takes its own reset release on a running clock.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[14:0], reset_seen};
    core_reset <= reset_seen & reset_delay[14];
    core_rst_pipe <= {core_rst_pipe[0], !reset_seen};
  end

  assign core_rst_n = {8{core_rst_pipe[1]}};

  assign reset_hold = reset_seen | core_reset | (reset_delay != 16'h0000);

  // PORTS
  logic [7:0] port_open;
  logic [7:0] unit_hold;

  assign unit_hold = hold_ctx | hold_pool | hold_desc | hold_log | hold_regs;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic       link_sync_n;
    logic       link_reset_seen;
    logic       idle_sync;
    logic       quiescent;
    logic       done;
    logic [8:0] held;
    logic       error;
    logic       mismatch;
    phase_t     phase;
    logic       running;
    logic       stopping;
    logic       need_link_reset;
    logic       start_pending;
    logic       start_pulse;
    logic [3:0] guard;
    logic       guard_active;
    logic       hardware_clear;
    logic       return_end;
    logic       clear_run;
    logic       start_taken;
    logic       stop_taken;
    logic       run_level;
    logic       done_pulse;

    // SYNCHRONIZERS
    tgx_sync u_link_reset_sync (
      .clk   (clk),
      .clear (1'b0),
      .d     (link_rst_n[port]),
      .q     (link_sync_n)
    );

    tgx_sync u_link_idle_sync (
      .clk   (clk),
      .clear (core_reset),
      .d     (ctl_link_idle[port]),
      .q     (idle_sync)
    );

    assign link_reset_seen = !(link_sync_n | test_mode);

    // BOUNDARY REGISTERS
    always_ff @(posedge clk) begin
      if (core_reset) begin
        quiescent <= 1'b0;
        done <= 1'b0;
        held <= '0;
        error <= 1'b0;
        mismatch <= 1'b0;
        start_pulse <= 1'b0;
        run_level <= 1'b0;
      end else begin
        quiescent <= ctl_quiescent[port];
        done <= ctl_done[port];
        held <= ctl_tags_held[port];
        error <= ctl_error[port] & port_tick[port];
        mismatch <= ctl_mismatch[port] & port_tick[port];
        start_pulse <= start_pending;
        run_level <= running & !stopping & !start_pending & phase == NORMAL;
      end
    end

    // RUN AND STOP
    // A start in the cycle that clears run is applied after the clear. The run level reaches the
    // port one cycle after the start pulse, so a stopped program is reset before it sends anything.
    assign guard_active = start_pending | guard != 4'd0;
    assign hardware_clear = phase == NORMAL && running && !guard_active && quiescent && (stopping || done);
    assign return_end = phase == RETURN && return_done[port];
    assign clear_run = hardware_clear | return_end;
    assign start_taken = start[port]
                       && (!running || clear_run)
                       && !need_link_reset
                       && !link_reset_seen
                       && (phase == NORMAL || return_end);
    assign stop_taken = stop[port] && running && !clear_run;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        running <= 1'b0;
        stopping <= 1'b0;
        start_pending <= 1'b0;
        guard <= '0;
        done_pulse <= 1'b0;
      end else begin
        if (start_taken)
          running <= 1'b1;
        else if (clear_run)
          running <= 1'b0;
        if (clear_run)
          stopping <= 1'b0;
        else if (stop_taken)
          stopping <= 1'b1;
        start_pending <= start_taken;
        if (start_pending)
          guard <= 4'd8;
        else if (guard != 4'd0)
          guard <= guard - 4'd1;
        done_pulse <= hardware_clear & done;
      end
    end

    // LINK RESET
    always_ff @(posedge clk) begin
      if (core_reset) begin
        phase <= NORMAL;
        need_link_reset <= 1'b1;
      end else if (link_reset_seen) begin
        phase <= LINK_RESET;
        need_link_reset <= 1'b0;
      end else begin
        case (phase)
          LINK_RESET:
            phase <= FLUSH;
          FLUSH:
            if (quiescent && !unit_hold[port])
              phase <= RETURN;
          RETURN:
            if (return_done[port])
              phase <= NORMAL;
          default:
            phase <= NORMAL;
        endcase
      end
    end

    // GATE TERMS
    // A link side that is not idle holds beats for the core side whether or not the port runs,
    // so it keeps the gate open until they are taken and checked.
    assign port_open[port] = reset_hold
                           || !idle_sync
                           || (running && !quiescent)
                           || link_reset_seen
                           || phase != NORMAL
                           || guard_active
                           || start_pulse
                           || unit_hold[port];

    assign ctl_run[port] = run_level;
    assign ctl_start[port] = start_pulse;
    assign run[port] = running;
    assign stop_pending[port] = stopping;
    assign drained[port] = quiescent;
    assign link_idle[port] = idle_sync;
    assign link_reset_needed[port] = need_link_reset;
    assign tag_return[port] = phase == RETURN;
    assign tags_held[port] = held;
    assign error_set[port] = error;
    assign mismatch_set[port] = mismatch;
    assign done_set[port] = done_pulse;
    assign alloc_block[port] = phase == RETURN;
    assign alloc_cancel[port] = phase == FLUSH || stopping;
    assign return_request[port] = phase == RETURN;
  end

  // ENABLE REGISTERS
  // Each enable is registered here and reaches its gate in the following cycle with no exception.
  always_ff @(posedge clk) begin
    gate_enable[7:0] <= port_open;
    gate_enable[8] <= reset_hold | (desc_next != 8'h00);
    gate_enable[9] <= reset_hold | log_next;
    port_tick <= gate_enable[7:0];
  end

endmodule
