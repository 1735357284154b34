// APB3 slave in the apb domain with a four-phase handshake into the core domain.
module tgx_apb_bridge (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        rst_core_n,
  input  logic        test_mode,

  // APB
  input  logic        apb_psel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,      // the state machine knows the access phase
  input  logic [16:0] apb_paddr,        // bits 1:0 are ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // CORE
  input  logic        clk_core,
  input  logic        core_reset,
  output logic        bus_req,
  output logic [16:2] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,
  input  logic        irq_level
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_ACCESS,
    APB_RESPOND
  } apb_state_t;

  // CORE SIDE SIGNALS SEEN IN APB
  logic core_ack;
  logic core_busy;
  logic apb_sync_n;
  logic core_sync_n;
  logic apb_reset;
  logic core_in_reset;
  logic ack_seen;
  logic busy_seen;
  logic irq_seen;

  tgx_sync u_apb_reset_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     (rst_apb_n),
    .q     (apb_sync_n)
  );

  tgx_sync u_core_reset_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     (rst_core_n),
    .q     (core_sync_n)
  );

  assign apb_reset = !(apb_sync_n | test_mode);
  assign core_in_reset = !(core_sync_n | test_mode);

  // The handshake keeps sampling through an apb reset, so that the first
  // access after it sees a core side that is still finishing the old one.
  tgx_sync #(.WIDTH(2)) u_handshake_sync (
    .clk   (clk_apb),
    .clear (1'b0),
    .d     ({core_ack, core_busy}),
    .q     ({ack_seen, busy_seen})
  );

  tgx_sync u_irq_sync (
    .clk   (clk_apb),
    .clear (apb_reset),
    .d     (irq_level),
    .q     (irq_seen)
  );

  always_ff @(posedge clk_apb) begin
    if (apb_reset)
      irq <= 1'b0;
    else
      irq <= irq_seen;
  end

  // APB SIDE
  apb_state_t  apb_state;
  logic        apb_request;
  logic [16:2] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        start_in_reset;
  logic [31:0] core_rdata;
  logic        core_error;

  always_ff @(posedge clk_apb) begin
    if (apb_state == APB_IDLE && apb_psel) begin
      held_addr <= apb_paddr[16:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
      start_in_reset <= core_in_reset;
    end
  end

  // A request is raised only while the core side shows neither busy nor acknowledge, which
  // also covers an access left behind by an apb reset.
  always_ff @(posedge clk_apb) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      apb_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      case (apb_state)
        APB_IDLE:
          if (apb_psel)
            apb_state <= APB_ACCESS;
        APB_ACCESS:
          if (core_in_reset || start_in_reset) begin
            apb_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            apb_state <= APB_RESPOND;
          end else if (apb_request && ack_seen) begin
            apb_request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= core_error;
            apb_prdata <= core_rdata;
            apb_state <= APB_RESPOND;
          end else if (!apb_request && !ack_seen && !busy_seen) begin
            apb_request <= 1'b1;
          end
        default: begin
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // CORE SIDE
  logic request_seen;

  tgx_sync u_request_sync (
    .clk   (clk_core),
    .clear (core_reset),
    .d     (apb_request),
    .q     (request_seen)
  );

  // An access whose request falls early still completes, and its result is dropped.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      bus_req <= 1'b0;
    end else begin
      bus_req <= request_seen && !core_busy;
      if (request_seen && !core_busy)
        core_busy <= 1'b1;
      if (bus_ack)
        core_ack <= 1'b1;
      if (core_ack && !request_seen) begin
        core_ack <= 1'b0;
        core_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_seen && !core_busy) begin
      bus_addr <= held_addr;
      bus_write <= held_write;
      bus_wdata <= held_wdata;
    end
  end

  // The response is held without reset, so an acknowledge that completes just before a
  // core reset still carries its data.
  always_ff @(posedge clk_core) begin
    if (bus_ack) begin
      core_rdata <= bus_rdata;
      core_error <= bus_error;
    end
  end

endmodule
