// Register map: global and per-port registers, interrupts and the decode to ports, stores and log.
module tgx_regs (
  input  logic             clk,
  input  logic             core_reset,

  // BRIDGE
  input  logic             bus_req,
  input  logic [16:2]      bus_addr,
  input  logic             bus_write,
  input  logic [31:0]      bus_wdata,
  output logic             bus_ack,
  output logic [31:0]      bus_rdata,
  output logic             bus_error,
  output logic             irq_level,

  // INTERRUPT SOURCES
  input  logic [7:0]       done_set,
  input  logic [7:0]       error_set,
  input  logic [7:0]       refused_free,
  input  logic [7:0]       mismatch_set,
  input  logic             log_full_set,

  // PORT STATE
  output logic [7:0]       start,
  output logic [7:0]       stop,
  input  logic [7:0]       run,
  input  logic [7:0]       stop_pending,
  input  logic [7:0]       drained,
  input  logic [7:0]       link_idle,
  input  logic [7:0]       link_reset_needed,
  input  logic [7:0]       tag_return,
  input  logic [7:0][8:0]  tags_held,

  // TAG POOL
  output logic             limit_write,
  output logic [2:0]       limit_port,
  output logic [8:0]       limit_value,
  input  logic             limit_done,
  input  logic             limit_refused,
  input  logic [7:0][8:0]  tag_limit,
  input  logic [7:0][15:0] free_errors,
  input  logic [8:0]       tags_free,
  input  logic [31:0]      time_count,

  // MISMATCH LOG
  output logic             log_read_req,
  output logic [7:0]       log_read_record,
  output logic [1:0]       log_read_word,
  output logic             log_clear,
  input  logic             log_read_ack,
  input  logic [31:0]      log_read_data,
  input  logic [8:0]       log_count,
  input  logic [15:0]      log_lost,

  // DESCRIPTOR STORES
  output logic [7:0]       desc_req,
  output logic [1:0]       desc_write,          // [0] for stores 0 to 3, [1] for stores 4 to 7
  output logic [1:0][7:0]  desc_index,
  output logic [1:0][1:0]  desc_word,
  output logic [1:0][127:0] desc_wdata,
  input  logic [7:0]       desc_ack,
  input  logic [7:0][31:0] desc_rdata,

  // PORT REGISTERS
  input  logic [7:0]       port_tick,
  output logic [7:0]       reg_req,
  output logic [7:0]       reg_write,
  output logic [7:0][7:0]  reg_addr,
  output logic [7:0][31:0] reg_wdata,
  input  logic [7:0]       reg_ack,
  input  logic [7:0][31:0] reg_rdata,
  output logic [7:0]       port_hold
);

  localparam logic [31:0] BLOCK_ID = 32'h54475801;

  typedef enum logic [2:0] {
    KIND_ERROR,
    KIND_LOCAL,
    KIND_ZERO,
    KIND_LIMIT,
    KIND_REMOTE,
    KIND_STAGE,
    KIND_DESC,
    KIND_LOG
  } kind_t;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_POOL,
    WAIT_PORT,
    WAIT_DESC,
    WAIT_LOG
  } state_t;

  // DECODE
  logic [5:0] word_offset;
  logic [2:0] region_port;
  logic       in_global;
  logic       in_port;
  logic       in_desc;
  logic       in_log;
  kind_t      decoded_kind;

  assign word_offset = bus_addr[7:2];
  assign in_global = bus_addr[16:8] == 9'h000;
  assign in_port = bus_addr[16:11] == 6'b000010;
  assign in_desc = bus_addr[16:15] == 2'b01;
  assign in_log = bus_addr[16:12] == 5'b10000;
  assign region_port = in_desc ? bus_addr[14:12] : bus_addr[10:8];

  always_comb begin
    decoded_kind = KIND_ERROR;
    if (in_global) begin
      case (word_offset)
        6'd0, 6'd3, 6'd5, 6'd6:
          if (!bus_write)
            decoded_kind = KIND_LOCAL;
        6'd1, 6'd2:
          decoded_kind = KIND_LOCAL;
        6'd4:
          if (bus_write)
            decoded_kind = KIND_LOCAL;
          else
            decoded_kind = KIND_ZERO;
        default:
          decoded_kind = KIND_ERROR;
      endcase
    end else if (in_port) begin
      case (word_offset)
        6'd0:
          decoded_kind = KIND_LOCAL;
        6'd1, 6'd3:
          if (!bus_write)
            decoded_kind = KIND_LOCAL;
        6'd2:
          if (bus_write)
            decoded_kind = KIND_LIMIT;
          else
            decoded_kind = KIND_LOCAL;
        6'd16:
          decoded_kind = KIND_REMOTE;
        6'd17, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30, 6'd31:
          if (!bus_write)
            decoded_kind = KIND_REMOTE;
        6'd18:
          if (bus_write)
            decoded_kind = KIND_REMOTE;
          else
            decoded_kind = KIND_ZERO;
        default:
          decoded_kind = KIND_ERROR;
      endcase
    end else if (in_desc) begin
      if (bus_write && bus_addr[3:2] != 2'd3)
        decoded_kind = KIND_STAGE;
      else
        decoded_kind = KIND_DESC;
    end else if (in_log) begin
      if (!bus_write)
        decoded_kind = KIND_LOG;
    end
  end

  // ACCESS STATE
  state_t     state;
  kind_t      kind;
  logic       global_access;
  logic       execute;

  assign execute = state == EXECUTE;

  always_ff @(posedge clk) begin
    if (bus_req) begin
      kind <= decoded_kind;
      global_access <= in_global;
    end
  end

  // REQUEST COPIES
  // The request is held twice, loaded on the edge that enters EXECUTE. The west copy serves
  // ports and stores 0 to 3 and the units at the west and centre, the east copy ports and
  // stores 4 to 7 and the log, so no leg from here spans the row. Keep stops synthesis from
  // merging the two.
  logic [11:2] addr_west;
  logic        write_west;
  logic [31:0] wdata_west;
  logic [2:0]  port_west;
  logic [11:2] addr_east;
  logic        write_east;
  logic [31:0] wdata_east;
  logic [2:0]  port_east;

  (* keep *)
  always_ff @(posedge clk) begin
    if (bus_req) begin
      addr_west <= bus_addr[11:2];
      write_west <= bus_write;
      wdata_west <= bus_wdata;
      port_west <= region_port;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (bus_req) begin
      addr_east <= bus_addr[11:2];
      write_east <= bus_write;
      wdata_east <= bus_wdata;
      port_east <= region_port;
    end
  end

  logic [2:0] offset;

  assign offset = addr_west[4:2];

  // ACCESS SEQUENCE
  logic [7:0] port_answer;
  logic       port_ack_west;
  logic       port_ack_east;
  logic       desc_ack_west;
  logic       desc_ack_east;
  logic       port_done;
  logic       desc_done;

  assign port_done = port_ack_west | port_ack_east;
  assign desc_done = desc_ack_west | desc_ack_east;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (bus_req)
            state <= EXECUTE;
        EXECUTE:
          case (kind)
            KIND_LIMIT:
              state <= WAIT_POOL;
            KIND_REMOTE:
              state <= WAIT_PORT;
            KIND_DESC:
              state <= WAIT_DESC;
            KIND_LOG:
              state <= WAIT_LOG;
            default:
              state <= IDLE;
          endcase
        WAIT_POOL:
          if (limit_done)
            state <= IDLE;
        WAIT_PORT:
          if (port_done)
            state <= IDLE;
        WAIT_DESC:
          if (desc_done)
            state <= IDLE;
        WAIT_LOG:
          if (log_read_ack)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  // WRITE STROBES
  logic local_write;
  logic global_write;
  logic port_write;

  assign local_write = execute && kind == KIND_LOCAL && write_west;
  assign global_write = local_write && global_access;
  assign port_write = local_write && !global_access;

  always_comb begin
    start = '0;
    stop = '0;
    if (port_write && offset == 3'd0) begin
      start[port_west] = wdata_west[0] & !wdata_west[1];
      stop[port_west] = wdata_west[1];
    end
  end

  assign log_clear = execute && kind == KIND_LOCAL && global_access && write_east
                   && addr_east[4:2] == 3'd4 && wdata_east[0];
  assign limit_write = execute && kind == KIND_LIMIT;
  assign limit_port = port_west;
  assign limit_value = wdata_west[8:0];

  // INTERRUPTS
  // A set and a write-1 clear in the same cycle leave the bit set.
  logic [24:0] int_status;
  logic [24:0] int_enable;
  logic [24:0] int_clear;

  assign int_clear = global_write && offset == 3'd1 ? wdata_west[24:0] : 25'h0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      int_status <= '0;
      int_enable <= '0;
      irq_level <= 1'b0;
    end else begin
      int_status <= (int_status & ~int_clear) | {log_full_set, mismatch_set, error_set | refused_free, done_set};
      if (global_write && offset == 3'd2)
        int_enable <= wdata_west[24:0];
      irq_level <= (int_status & int_enable) != 25'h0;
    end
  end

  // DESCRIPTOR STAGING
  logic [95:0] staging;

  always_ff @(posedge clk) begin
    if (core_reset)
      staging <= '0;
    else if (execute && kind == KIND_STAGE) begin
      case (addr_west[3:2])
        2'd0:    staging[31:0] <= wdata_west;
        2'd1:    staging[63:32] <= wdata_west;
        default: staging[95:64] <= wdata_west;
      endcase
    end
  end

  // PORT SELECT
  // Ports and stores 0 to 3 decode the west copy, 4 to 7 the east copy.
  logic [7:0] port_selected;

  always_comb begin
    for (int p = 0; p < 8; p++)
      port_selected[p] = (p < 4 ? port_west : port_east) == 3'(p);
  end

  // DESCRIPTOR AND LOG REQUESTS
  assign desc_req = execute && kind == KIND_DESC ? port_selected : 8'h00;
  assign desc_write = {write_east, write_west};
  assign desc_index = {addr_east[11:4], addr_west[11:4]};
  assign desc_word = {addr_east[3:2], addr_west[3:2]};
  assign desc_wdata = {{wdata_east, staging}, {wdata_west, staging}};

  assign log_read_req = execute && kind == KIND_LOG;
  assign log_read_record = addr_east[11:4];
  assign log_read_word = addr_east[3:2];

  // PORT REGISTER FORWARDING
  // The request leaves one cycle after the gate hold is raised, so it meets a running clock.
  logic              launch;
  logic [7:0][31:0]  port_rdata;

  assign launch = execute && kind == KIND_REMOTE;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic        sent;
    logic        request;
    logic        write;
    logic [7:0]  address;
    logic [31:0] wdata;
    logic        answer;
    logic [31:0] rdata;

    assign sent = launch && port_selected[port];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        request <= 1'b0;
        answer <= 1'b0;
      end else begin
        request <= sent;
        answer <= reg_ack[port] & port_tick[port];
      end
    end

    // Address and data are valid only with the request, and the read data only in the
    // cycle after the acknowledge, so the eight answers can be ORed.
    always_ff @(posedge clk) begin
      write <= (port < 4 ? write_west : write_east) & sent;
      address <= {(port < 4 ? addr_west[7:2] : addr_east[7:2]), 2'b00} & {8{sent}};
      wdata <= (port < 4 ? wdata_west : wdata_east) & {32{sent}};
      rdata <= reg_rdata[port] & {32{reg_ack[port] & port_tick[port]}};
    end

    assign reg_req[port] = request;
    assign reg_write[port] = write;
    assign reg_addr[port] = address;
    assign reg_wdata[port] = wdata;
    assign port_answer[port] = answer;
    assign port_rdata[port] = rdata;
  end

  always_comb begin
    port_hold = '0;
    port_hold[port_west] = launch || state == WAIT_PORT;
  end

  // READ DATA
  logic [31:0] global_value;
  logic [31:0] port_value;

  always_comb begin
    case (offset)
      3'd0:
        global_value = BLOCK_ID;
      3'd1:
        global_value = {7'h00, int_status};
      3'd2:
        global_value = {7'h00, int_enable};
      3'd3:
        global_value = {log_lost, 7'h00, log_count};
      3'd5:
        global_value = time_count;
      3'd6:
        global_value = {23'h000000, tags_free};
      default:
        global_value = '0;
    endcase
  end

  always_comb begin
    case (offset[1:0])
      2'd0:
        port_value = {30'h00000000, stop_pending[port_west], run[port_west]};
      2'd1:
        port_value = {7'h00, tags_held[port_west], 10'h000,
                      tag_return[port_west], link_reset_needed[port_west], link_idle[port_west],
                      drained[port_west], stop_pending[port_west], run[port_west]};
      2'd2:
        port_value = {23'h000000, tag_limit[port_west]};
      default:
        port_value = {16'h0000, free_errors[port_west]};
    endcase
  end

  // HALF ANSWERS
  // Only the addressed unit answers, so the answers are ORed without a select. An OR of all
  // eight spans the row, so each half is registered first, at the cost of a cycle on every
  // store and partition access.
  logic [31:0] port_data_west;
  logic [31:0] port_data_east;
  logic [31:0] desc_data_west;
  logic [31:0] desc_data_east;

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset)
      desc_ack_west <= 1'b0;
    else
      desc_ack_west <= desc_ack[3:0] != 4'h0;
    desc_data_west <= desc_rdata[0] | desc_rdata[1] | desc_rdata[2] | desc_rdata[3];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset)
      desc_ack_east <= 1'b0;
    else
      desc_ack_east <= desc_ack[7:4] != 4'h0;
    desc_data_east <= desc_rdata[4] | desc_rdata[5] | desc_rdata[6] | desc_rdata[7];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset)
      port_ack_west <= 1'b0;
    else
      port_ack_west <= port_answer[3:0] != 4'h0;
    port_data_west <= port_rdata[0] | port_rdata[1] | port_rdata[2] | port_rdata[3];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset)
      port_ack_east <= 1'b0;
    else
      port_ack_east <= port_answer[7:4] != 4'h0;
    port_data_east <= port_rdata[4] | port_rdata[5] | port_rdata[6] | port_rdata[7];
  end

  // RESPONSE
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = '0;
    case (state)
      EXECUTE:
        if (kind == KIND_ERROR || kind == KIND_LOCAL || kind == KIND_ZERO || kind == KIND_STAGE) begin
          respond = 1'b1;
          respond_error = kind == KIND_ERROR;
          if (kind == KIND_LOCAL && !write_west)
            respond_data = global_access ? global_value : port_value;
        end
      WAIT_POOL:
        if (limit_done) begin
          respond = 1'b1;
          respond_error = limit_refused;
        end
      WAIT_PORT:
        if (port_done) begin
          respond = 1'b1;
          if (!write_west)
            respond_data = port_data_west | port_data_east;
        end
      WAIT_DESC:
        if (desc_done) begin
          respond = 1'b1;
          if (!write_west)
            respond_data = desc_data_west | desc_data_east;
        end
      WAIT_LOG:
        if (log_read_ack) begin
          respond = 1'b1;
          respond_data = log_read_data;
        end
      default:
        respond = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      bus_ack <= 1'b0;
    else
      bus_ack <= respond;
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      bus_error <= respond_error;
      bus_rdata <= respond_data;
    end
  end

endmodule
