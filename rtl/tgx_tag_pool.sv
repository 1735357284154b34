// Shared pool of 256 tags with owner table, per-port limits and link-reset return.
module tgx_tag_pool (
  input  logic             clk,
  input  logic [7:0]       port_clk,         // each port's gated clock, for its free acknowledge
  input  logic             core_reset,
  input  logic [7:0]       port_tick,        // the port's clock passed the last edge

  // ALLOCATION
  output logic             ffs_valid,
  output logic [7:0]       ffs_tag,
  output logic [7:0]       may_allocate,
  input  logic             alloc_take,
  input  logic [2:0]       alloc_port,

  // LOOKUP
  input  logic [7:0]       check_tag,
  output logic             check_allocated,

  // FREES
  input  logic [7:0]       tag_free,
  input  logic [7:0][7:0]  tag_free_tag,
  output logic [7:0]       tag_free_ack,

  // LINK RESET
  input  logic [7:0]       alloc_block,
  input  logic [7:0]       return_request,
  output logic [7:0]       return_done,

  // REGISTERS
  input  logic             limit_write,
  input  logic [2:0]       limit_port,
  input  logic [8:0]       limit_value,
  output logic             limit_done,
  output logic             limit_refused,
  output logic [7:0][8:0]  tag_limit,
  output logic [7:0][15:0] free_errors,
  output logic [8:0]       tags_free,
  output logic [7:0]       refused_free,
  output logic [7:0]       port_hold
);

  function automatic logic [7:0] pick_round_robin(input logic [7:0] request, input logic [7:0] above_last);
    logic [7:0] upper;
    upper = request & above_last;
    if (upper != 8'h00)
      return upper & (~upper + 8'h01);
    return request & (~request + 8'h01);
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] one_hot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++)
      if (one_hot[i])
        index = index | 3'(i);
    return index;
  endfunction

  // Two-level search: first free bit of each 16-bit group, then the first group with one.
  function automatic logic [8:0] find_first(input logic [255:0] map);
    logic [15:0]      group_free;
    logic [15:0][3:0] group_first;
    logic [3:0]       group;
    group_free = '0;
    group_first = '0;
    group = '0;
    for (int g = 0; g < 16; g++) begin
      group_free[g] = |map[16*g +: 16];
      for (int i = 15; i >= 0; i--)
        if (map[16*g + i])
          group_first[g] = 4'(i);
    end
    for (int g = 15; g >= 0; g--)
      if (group_free[g])
        group = 4'(g);
    return {|group_free, group, group_first[group]};
  endfunction

  // Lower of two {valid, tag} candidates.
  function automatic logic [8:0] lower(input logic [8:0] first, input logic [8:0] second);
    if (!first[8])
      return second;
    if (!second[8])
      return first;
    return second[7:0] < first[7:0] ? second : first;
  endfunction

  logic [255:0]      free_map;            // 1 = free
  logic [255:0][2:0] owner;

  // FREE CAPTURE BESIDE EACH PARTITION
  logic [7:0]      free_capture;
  logic [7:0][7:0] capture_tag;
  logic [7:0]      ack_port;

  for (genvar port = 0; port < 8; port++) begin : g_port
    logic       free_valid;
    logic [7:0] free_tag;
    logic       free_ack;

    always_ff @(posedge clk) begin
      if (core_reset)
        free_valid <= 1'b0;
      else
        free_valid <= tag_free[port] & port_tick[port];
    end

    // On the port's gated clock. The arbitration hold opens the edge that loads the acknowledge,
    // and the check hold the edge that clears it.
    always_ff @(posedge port_clk[port]) begin
      if (core_reset)
        free_ack <= 1'b0;
      else
        free_ack <= ack_port[port];
    end

    // The port holds the tag until the acknowledge, so the copy runs freely.
    always_ff @(posedge clk) begin
      free_tag <= tag_free_tag[port];
    end

    assign free_capture[port] = free_valid;
    assign capture_tag[port] = free_tag;
    assign tag_free_ack[port] = free_ack;
  end

  // FREE ARBITRATION
  logic [7:0] free_pending;
  logic [7:0] free_request;
  logic [7:0] free_grant;
  logic [7:0] free_above_last;
  logic [7:0] selected_tag;

  assign free_request = free_capture | free_pending;
  assign free_grant = pick_round_robin(free_request, free_above_last);

  always_comb begin
    selected_tag = '0;
    for (int p = 0; p < 8; p++)
      if (free_grant[p])
        selected_tag = selected_tag | capture_tag[p];
  end

  logic       check_valid;
  logic [2:0] check_free_port;
  logic [7:0] check_free_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_pending <= '0;
      free_above_last <= '1;
      check_valid <= 1'b0;
    end else begin
      free_pending <= free_request & ~free_grant;
      if (free_request != 8'h00)
        free_above_last <= ~({free_grant[6:0], 1'b0} - 8'h01);
      check_valid <= free_request != 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (free_request != 8'h00) begin
      check_free_port <= encode(free_grant);
      check_free_tag <= selected_tag;
    end
  end

  // GRANT REGISTER
  // The owner entry and the count follow the grant one cycle later, to keep the arbiter's
  // decision off the owner table. Checks in that cycle take the owner from this register.
  logic       grant_valid;
  logic [2:0] grant_port;
  logic [7:0] grant_tag;

  always_ff @(posedge clk) begin
    if (core_reset)
      grant_valid <= 1'b0;
    else
      grant_valid <= alloc_take;
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      grant_port <= alloc_port;
      grant_tag <= ffs_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid)
      owner[grant_tag] <= grant_port;
  end

  // FREE CHECK
  // A tag still waiting in the apply stage reads as allocated, so a repeated free of it is refused here.
  logic       apply_valid;
  logic [2:0] apply_port;
  logic [7:0] apply_tag;
  logic [2:0] checked_owner;
  logic       free_allowed;

  assign checked_owner = grant_valid && grant_tag == check_free_tag ? grant_port : owner[check_free_tag];
  assign free_allowed = !free_map[check_free_tag]
                      && checked_owner == check_free_port
                      && !(apply_valid && apply_tag == check_free_tag);

  always_comb begin
    ack_port = '0;
    ack_port[check_free_port] = check_valid;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      apply_valid <= 1'b0;
      refused_free <= '0;
    end else begin
      apply_valid <= check_valid & free_allowed;
      refused_free <= ack_port & {8{!free_allowed}};
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      apply_port <= check_free_port;
      apply_tag <= check_free_tag;
    end
  end

  // LINK RESET RETURN
  logic       scan_active;
  logic [2:0] scan_port;
  logic [7:0] scan_index;
  logic [7:0] scan_start;
  logic       return_valid;
  logic [2:0] return_port;
  logic [7:0] return_tag;
  logic [2:0] scanned_owner;
  logic       scan_hit;

  assign scanned_owner = grant_valid && grant_tag == scan_index ? grant_port : owner[scan_index];
  assign scan_hit = !free_map[scan_index] && scanned_owner == scan_port;
  assign scan_start = return_request & ~return_done;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_active <= 1'b0;
      return_valid <= 1'b0;
      return_done <= '0;
    end else begin
      return_valid <= scan_active & scan_hit & return_request[scan_port];
      return_done <= '0;
      if (scan_active) begin
        if (!return_request[scan_port])
          scan_active <= 1'b0;
        else if (scan_index == 8'hFF) begin
          scan_active <= 1'b0;
          return_done[scan_port] <= 1'b1;
        end
      end else if (scan_start != 8'h00) begin
        scan_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_active) begin
      scan_index <= scan_index + 8'h01;
    end else begin
      scan_index <= '0;
      scan_port <= encode(scan_start & (~scan_start + 8'h01));
    end
    if (scan_active) begin
      return_port <= scan_port;
      return_tag <= scan_index;
    end
  end

  // MAP AND OWNER UPDATE
  logic [15:0]  ffs_group;               // one-hot copies of ffs_tag, zero when none is free
  logic [15:0]  ffs_index;
  logic [255:0] candidate_one_hot;
  logic [255:0] apply_one_hot;
  logic [255:0] return_one_hot;
  logic [255:0] released_map;

  always_comb
    for (int i = 0; i < 256; i++)
      candidate_one_hot[i] = ffs_group[i / 16] & ffs_index[i % 16];

  assign apply_one_hot = {256{apply_valid}} & (256'(1) << apply_tag);
  assign return_one_hot = {256{return_valid}} & (256'(1) << return_tag);
  assign released_map = free_map | apply_one_hot | return_one_hot;

  always_ff @(posedge clk) begin
    if (core_reset)
      free_map <= '1;
    else
      free_map <= released_map & ~(candidate_one_hot & {256{alloc_take}});
  end

  assign check_allocated = !free_map[check_tag];

  // FIND FIRST FREE
  // The registered candidate is always the first free tag of the map. The search for the next
  // one starts from registers and skips the candidate, so the allocation decision only selects
  // between that and the candidate lowered by this cycle's releases.
  logic [8:0] take_result;
  logic [8:0] keep_result;
  logic [8:0] next_candidate;

  assign take_result = find_first(released_map & ~candidate_one_hot);
  assign keep_result = lower({ffs_valid, ffs_tag}, lower({apply_valid, apply_tag}, {return_valid, return_tag}));
  assign next_candidate = alloc_take ? take_result : keep_result;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ffs_valid <= 1'b1;
      ffs_tag <= '0;
      ffs_group <= 16'h0001;
      ffs_index <= 16'h0001;
    end else begin
      ffs_valid <= next_candidate[8];
      ffs_tag <= next_candidate[7:0];
      ffs_group <= next_candidate[8] ? 16'h0001 << next_candidate[7:4] : 16'h0000;
      ffs_index <= 16'h0001 << next_candidate[3:0];
    end
  end

  // COUNTS
  logic [7:0][8:0] held_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_count <= '0;
      tags_free <= 9'd256;
    end else begin
      for (int p = 0; p < 8; p++)
        held_count[p] <= held_count[p]
                       + 9'(grant_valid && grant_port == 3'(p))
                       - 9'(apply_valid && apply_port == 3'(p))
                       - 9'(return_valid && return_port == 3'(p));
      tags_free <= tags_free + 9'(apply_valid) + 9'(return_valid) - 9'(alloc_take);
    end
  end

  // A port has one allocation outstanding, so a limit flag two cycles behind its grant is safe.
  always_ff @(posedge clk) begin
    if (core_reset)
      may_allocate <= '0;
    else
      for (int p = 0; p < 8; p++)
        may_allocate[p] <= held_count[p] < tag_limit[p] && !alloc_block[p];
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      free_errors <= '0;
    else
      for (int p = 0; p < 8; p++)
        if (refused_free[p] && free_errors[p] != 16'hFFFF)
          free_errors[p] <= free_errors[p] + 16'h0001;
  end

  // LIMITS
  logic [8:0]  limit_sum;
  logic [10:0] limit_new_sum;

  assign limit_new_sum = 11'(limit_sum) - 11'(tag_limit[limit_port]) + 11'(limit_value);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_limit <= {8{9'd32}};
      limit_sum <= 9'd256;
      limit_done <= 1'b0;
      limit_refused <= 1'b0;
    end else begin
      limit_done <= limit_write;
      limit_refused <= limit_write && limit_new_sum > 11'd256;
      if (limit_write && limit_new_sum <= 11'd256) begin
        tag_limit[limit_port] <= limit_value;
        limit_sum <= limit_new_sum[8:0];
      end
    end
  end

  // GATE HOLD
  always_comb begin
    port_hold = free_capture | free_pending | tag_free_ack;
    port_hold[check_free_port] = port_hold[check_free_port] | check_valid;
  end

  // ASSERTIONS
  // The checks start only after a reset has been seen, because a simulation
  // from a random state runs some cycles before the synchronizer settles.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (!core_reset && checks_armed) begin
      a_alloc_free_tag: assert (!alloc_take || (ffs_valid && free_map[ffs_tag]));
      a_first_free: assert (ffs_valid ? (free_map & ((256'(1) << ffs_tag) - 256'(1))) == 256'(0) && free_map[ffs_tag] : free_map == 256'(0));
      a_free_owned: assert (!apply_valid || (!free_map[apply_tag] && owner[apply_tag] == apply_port));
      a_return_owned: assert (!return_valid || (!free_map[return_tag] && owner[return_tag] == return_port));
      a_release_distinct: assert (!(apply_valid && return_valid && apply_tag == return_tag));
    end
  end

endmodule
