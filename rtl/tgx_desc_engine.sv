// Descriptor fetch, loop expansion and tag allocation of one port.
module tgx_desc_engine
  import tgx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,

  // CONTROL
  input  logic         run,
  input  logic         start,
  input  logic [7:0]   program_first,
  input  logic [7:0]   program_last,
  input  logic         program_repeat,
  output logic [7:0]   program_index,
  output logic         program_done,
  output logic         busy,

  // DESCRIPTOR FETCH
  output logic         desc_req,
  output logic [7:0]   desc_index,
  input  logic         desc_ack,
  input  descriptor_t  desc_data,
  output logic         desc_pending,

  // TAG ALLOCATION
  output logic         tag_req,
  output context_t     tag_ctx,
  input  logic         tag_grant,
  input  logic [7:0]   tag_grant_tag,
  input  logic         tag_cancel,       // the top has withdrawn the waiting request
  output logic         tag_pending,
  input  logic         tag_released,     // the checker has queued one free
  output logic [8:0]   tags_held,
  output logic         command_issued,

  // GRANTED COMMANDS
  output logic         command_valid,
  output header_t      command_header,
  output logic [31:0]  command_seed,
  input  logic         command_taken
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_FETCH,
    ENGINE_LOAD,
    ENGINE_ISSUE
  } engine_state_t;

  typedef struct packed {
    header_t     header;
    logic [31:0] seed;
  } command_t;

  engine_state_t state;
  logic [39:0]   request_lba;
  logic [11:0]   request_nlb;
  logic          request_op;
  logic [31:0]   request_seed;
  logic [15:0]   remaining;      // commands after the one being requested
  logic [15:0]   stride;
  logic          wait_first;     // hold the next request until every tag is back
  logic          fetch_next;
  logic          request_next;
  logic          granted;
  logic          last_command;
  logic          program_end;

  command_t      queue [2];
  logic [1:0]    queue_count;
  command_t      granted_command;
  command_t      head_command;

  // REQUESTS
  assign fetch_next = (state == ENGINE_FETCH) & run & ~flush & ~desc_pending & ~tag_pending;
  assign request_next = (state == ENGINE_ISSUE) & run & ~flush & ~tag_pending & (queue_count != 2'd2) & ~(wait_first & (tags_held != '0));
  assign granted = tag_grant & tag_pending & ~flush;
  assign last_command = remaining == '0;
  assign program_end = program_index == program_last;

  // The pending flags rise with their request, so a response that arrives
  // during a flush is still waited for and then dropped. A stop or a flush
  // withdraws a waiting tag request, and the top answers it with a cancel.
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_req <= 1'b0;
      tag_pending <= 1'b0;
    end else begin
      tag_req <= request_next;
      tag_pending <= (tag_pending & ~tag_grant & ~tag_cancel) | request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_req <= 1'b0;
      desc_pending <= 1'b0;
    end else begin
      desc_req <= fetch_next;
      desc_pending <= (desc_pending & ~desc_ack) | fetch_next;
    end
  end

  // PROGRAM SEQUENCE
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      state <= ENGINE_IDLE;
      program_done <= 1'b0;
    end else if (start) begin
      state <= ENGINE_FETCH;
      program_done <= 1'b0;
    end else begin
      case (state)
        ENGINE_FETCH: begin
          if (desc_req)
            state <= ENGINE_LOAD;
        end
        ENGINE_LOAD: begin
          if (desc_ack)
            state <= ENGINE_ISSUE;
        end
        ENGINE_ISSUE: begin
          if (granted & last_command) begin
            if (~program_end | program_repeat) begin
              state <= ENGINE_FETCH;
            end else begin
              state <= ENGINE_IDLE;
              program_done <= 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      program_index <= '0;
    else if (start)
      program_index <= program_first;
    else if ((state == ENGINE_ISSUE) & granted & last_command & ~program_end)
      program_index <= program_index + 8'd1;
    else if ((state == ENGINE_ISSUE) & granted & last_command & program_repeat)
      program_index <= program_first;
  end

  assign desc_index = program_index;

  // COMMAND EXPANSION
  // The command registers drive tag_ctx and move on to the next command
  // only once the grant has taken the current one.
  always_ff @(posedge clk) begin
    if ((state == ENGINE_LOAD) & desc_ack) begin
      request_lba <= desc_data.lba;
      request_nlb <= desc_data.nlb;
      request_op <= desc_data.op;
      request_seed <= desc_data.seed;
      remaining <= desc_data.count;
      stride <= desc_data.stride;
    end else if (granted & ~last_command) begin
      request_lba <= request_lba + {24'h000000, stride};
      remaining <= remaining - 16'd1;
    end
  end

  assign tag_ctx.grant_time = '0;
  assign tag_ctx.reserved = '0;
  assign tag_ctx.op = request_op;
  assign tag_ctx.nlb = request_nlb;
  assign tag_ctx.seed = request_seed;
  assign tag_ctx.lba = request_lba;

  always_ff @(posedge clk) begin
    if (reset | flush)
      wait_first <= 1'b0;
    else if ((state == ENGINE_LOAD) & desc_ack)
      wait_first <= desc_data.wait_flag;
    else if (request_next)
      wait_first <= 1'b0;
  end

  // TAGS HELD
  always_ff @(posedge clk) begin
    if (reset | flush)
      tags_held <= '0;
    else
      tags_held <= tags_held + {8'h00, granted} - {8'h00, tag_released};
  end

  always_ff @(posedge clk) begin
    if (reset)
      command_issued <= 1'b0;
    else
      command_issued <= granted;
  end

  // GRANTED COMMAND QUEUE
  assign granted_command.header.reserved = '0;
  assign granted_command.header.op = request_op;
  assign granted_command.header.nlb = request_nlb;
  assign granted_command.header.tag = tag_grant_tag;
  assign granted_command.header.lba = request_lba;
  assign granted_command.seed = request_seed;

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, granted} - {1'b0, command_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      queue[0] <= (granted & (queue_count == 2'd1)) ? granted_command : queue[1];
    end else if (granted & (queue_count == 2'd0)) begin
      queue[0] <= granted_command;
    end
    if (granted & (queue_count == (command_taken ? 2'd2 : 2'd1)))
      queue[1] <= granted_command;
  end

  assign command_valid = queue_count != '0;
  assign head_command = queue[0];
  assign command_header = head_command.header;
  assign command_seed = head_command.seed;

  assign busy = (run & (state != ENGINE_IDLE)) | desc_pending | tag_pending | command_valid | (tags_held != '0);

endmodule
