// Receive checker: context lookup, pattern compare, mismatch records and tag frees.
module tgx_checker
  import tgx_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         flush,
  input  logic [31:0]  time_now,

  // HOLD BUFFER
  input  rx_entry_t    hold_entry,
  input  logic         hold_empty,
  output logic         hold_read,

  // CONTEXT LOOKUP
  output logic         ctx_req,
  output logic [7:0]   ctx_tag,
  input  logic         ctx_ack,
  input  logic         ctx_owned,
  input  context_t     ctx_data,
  output logic         ctx_pending,

  // TAG FREE
  output logic         tag_free,
  output logic [7:0]   tag_free_tag,
  input  logic         tag_free_ack,
  output logic         free_pending,
  output logic         tag_released,     // one cycle after the free is queued

  // MISMATCH RECORDS
  output logic         log_req,
  output record_t      log_record,
  input  logic         log_ack,
  output logic         log_pending,

  // EVENTS
  output logic         frame_good,
  output logic [31:0]  frame_grant_time,
  output logic [31:0]  frame_check_time,
  output logic         port_error,
  output logic         mismatch,
  output logic         dropped,
  output logic         idle
);

  typedef enum logic [1:0] {
    CHECK_IDLE,
    CHECK_LOOKUP,
    CHECK_PAYLOAD,
    CHECK_DISCARD
  } check_state_t;

  check_state_t next_state;
  check_state_t state;
  logic         header_eof;
  logic         freeing;        // the header's tag still waits in the free queue
  logic [31:0]  seed;
  logic [39:0]  sector_lba;
  logic [39:0]  next_lba;
  logic [31:0]  pattern;        // LFSR state expected in the head beat
  logic [31:0]  next_start;
  logic [11:0]  sectors_left;

  logic         take_header;
  logic         compare;
  logic         end_good;
  logic         end_error;
  logic         release_tag;
  logic         last_position;

  logic         stage_valid;
  logic [63:0]  stage_data;
  logic [5:0]   stage_beat;
  logic [31:0]  stage_lba;
  logic [31:0]  stage_pattern;
  logic [14:0]  stage_time;
  logic         stage_mismatch;
  record_t      stage_record;

  record_t      records [4];
  logic [2:0]   record_count;
  logic         record_push;
  logic         record_pop;
  logic         log_request;

  logic [7:0]   free_tags [2];
  logic [1:0]   free_count;
  logic         free_pop;
  logic         free_request;

  // FRAME DECISIONS
  assign last_position = (hold_entry.beat == 6'd63) & (sectors_left == '0);

  always_comb begin
    next_state = state;
    hold_read = 1'b0;
    take_header = 1'b0;
    compare = 1'b0;
    end_good = 1'b0;
    end_error = 1'b0;
    release_tag = 1'b0;
    case (state)
      CHECK_IDLE: begin
        // Beats outside a frame are dropped unchecked.
        if (~hold_empty & ~hold_entry.sof) begin
          hold_read = 1'b1;
        end else if (~hold_empty & (free_count != 2'd2)) begin
          hold_read = 1'b1;
          take_header = 1'b1;
          next_state = CHECK_LOOKUP;
        end
      end
      CHECK_LOOKUP: begin
        if (ctx_ack & (~ctx_owned | freeing)) begin
          end_error = 1'b1;
          next_state = CHECK_DISCARD;
        end else if (ctx_ack & ~ctx_data.op) begin
          end_good = header_eof;
          end_error = ~header_eof;
          release_tag = 1'b1;
          next_state = CHECK_DISCARD;
        end else if (ctx_ack) begin
          end_error = header_eof;
          release_tag = header_eof;
          next_state = CHECK_PAYLOAD;
        end
        if (ctx_ack & header_eof)
          next_state = CHECK_IDLE;
      end
      CHECK_PAYLOAD: begin
        // A new header ends the frame short and is kept for the next lookup.
        if (~hold_empty & hold_entry.sof) begin
          end_error = 1'b1;
          release_tag = 1'b1;
          next_state = CHECK_IDLE;
        end else if (~hold_empty & (hold_entry.eof != last_position)) begin
          hold_read = 1'b1;
          end_error = 1'b1;
          release_tag = 1'b1;
          next_state = CHECK_DISCARD;
        end else if (~hold_empty) begin
          hold_read = 1'b1;
          compare = 1'b1;
          end_good = last_position;
          release_tag = last_position;
        end
        if (~hold_empty & hold_entry.eof)
          next_state = CHECK_IDLE;
      end
      CHECK_DISCARD: begin
        if (~hold_empty & ~hold_entry.sof)
          hold_read = 1'b1;
        if (~hold_empty & (hold_entry.sof | hold_entry.eof))
          next_state = CHECK_IDLE;
      end
    endcase
    if (flush) begin
      next_state = CHECK_IDLE;
      hold_read = 1'b0;
      take_header = 1'b0;
      compare = 1'b0;
      end_good = 1'b0;
      end_error = 1'b0;
      release_tag = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= CHECK_IDLE;
    else
      state <= next_state;
  end

  always_ff @(posedge clk) begin
    if (reset)
      tag_released <= 1'b0;
    else
      tag_released <= release_tag;
  end

  // CONTEXT LOOKUP
  // ctx_tag holds the frame's tag until the next header, which comes no
  // earlier than the cycle after the compare stage has used it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_req <= 1'b0;
      ctx_pending <= 1'b0;
    end else begin
      ctx_req <= take_header;
      ctx_pending <= (ctx_pending & ~ctx_ack) | take_header;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header) begin
      ctx_tag <= hold_entry.data[47:40];
      header_eof <= hold_entry.eof;
      freeing <= (free_count != '0) & (free_tags[0] == hold_entry.data[47:40]);
    end
  end

  // EXPECTED PATTERN
  always_ff @(posedge clk) begin
    if (ctx_ack) begin
      seed <= ctx_data.seed;
      sector_lba <= ctx_data.lba;
      pattern <= pattern_start(ctx_data.seed, ctx_data.lba);
      sectors_left <= ctx_data.nlb;
      frame_grant_time <= ctx_data.grant_time;
    end else if (compare) begin
      if (hold_entry.beat == 6'd63) begin
        sector_lba <= next_lba;
        pattern <= next_start;
        sectors_left <= sectors_left - 12'd1;
      end else begin
        pattern <= pattern_step(pattern);
      end
    end
  end

  // The next start state trails sector_lba by two cycles, which is safe
  // because every sector takes 64 beats.
  always_ff @(posedge clk) begin
    next_lba <= sector_lba + 40'd1;
    next_start <= pattern_start(seed, next_lba);
  end

  // COMPARE STAGE
  always_ff @(posedge clk) begin
    if (reset | flush)
      stage_valid <= 1'b0;
    else
      stage_valid <= compare;
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      stage_data <= hold_entry.data;
      stage_beat <= hold_entry.beat;
      stage_lba <= sector_lba[31:0];
      stage_pattern <= pattern;
      stage_time <= time_now[14:0];
    end
  end

  assign stage_mismatch = stage_valid & (stage_data != pattern_beat(stage_beat, stage_lba[23:0], stage_pattern));

  assign stage_record.check_time = stage_time;
  assign stage_record.port = 3'b000;
  assign stage_record.tag = ctx_tag;
  assign stage_record.beat = stage_beat;
  assign stage_record.lba = stage_lba;
  assign stage_record.data = stage_data;

  // RECORD QUEUE
  // Records are taken in the cycle the head is acknowledged, so a full queue
  // that is popping still accepts one.
  assign record_pop = log_ack & log_pending;
  assign record_push = stage_mismatch & ((record_count != 3'd4) | record_pop);

  always_ff @(posedge clk) begin
    if (reset)
      record_count <= '0;
    else
      record_count <= record_count + {2'b00, record_push} - {2'b00, record_pop};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (record_pop) begin
        if (record_push & (record_count == 3'(i + 1)))
          records[i] <= stage_record;
        else if (i < 3)
          records[i] <= records[(i + 1) % 4];
      end else if (record_push & (record_count == 3'(i))) begin
        records[i] <= stage_record;
      end
    end
  end

  assign log_request = (record_count != '0) & ~log_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      log_req <= 1'b0;
      log_pending <= 1'b0;
    end else begin
      log_req <= log_request;
      log_pending <= (log_pending & ~log_ack) | log_request;
    end
  end

  assign log_record = records[0];

  // FREE QUEUE
  assign free_pop = tag_free_ack & free_pending;
  assign free_request = (free_count != '0) & ~free_pending & ~flush;

  always_ff @(posedge clk) begin
    if (reset)
      free_count <= '0;
    else if (flush)
      free_count <= {1'b0, free_pending & ~tag_free_ack};
    else
      free_count <= free_count + {1'b0, release_tag} - {1'b0, free_pop};
  end

  always_ff @(posedge clk) begin
    if (free_pop)
      free_tags[0] <= (release_tag & (free_count == 2'd1)) ? ctx_tag : free_tags[1];
    else if (release_tag & (free_count == 2'd0))
      free_tags[0] <= ctx_tag;
    if (release_tag & (free_count == (free_pop ? 2'd2 : 2'd1)))
      free_tags[1] <= ctx_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_free <= 1'b0;
      free_pending <= 1'b0;
    end else begin
      tag_free <= free_request;
      free_pending <= (free_pending & ~tag_free_ack) | free_request;
    end
  end

  assign tag_free_tag = free_tags[0];

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_good <= 1'b0;
      port_error <= 1'b0;
      mismatch <= 1'b0;
      dropped <= 1'b0;
    end else begin
      frame_good <= end_good;
      port_error <= end_error;
      mismatch <= stage_mismatch;
      dropped <= stage_mismatch & ~record_push;
    end
  end

  always_ff @(posedge clk) begin
    if (end_good)
      frame_check_time <= time_now;
  end

  assign idle = (state == CHECK_IDLE) & ~stage_valid & ~ctx_pending & (free_count == '0) & (record_count == '0);

endmodule
