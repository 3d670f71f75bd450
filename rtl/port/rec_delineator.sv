// ============================================================================
// rec_delineator.sv : record marker and SMB Direct boundary decode
// ============================================================================
module rec_delineator
  import srp_port_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // Beat at this stage
  input  logic           load,
  input  logic           s1_valid,
  input  logic           s1_sos,
  input  logic           s1_clear,
  input  logic [7:0]     s1_conn,
  input  logic           s2_valid,
  input  logic           s2_first,
  input  logic           s2_clear,
  input  logic           s2_sos,
  input  logic           s2_eos,
  input  logic [7:0]     s2_conn,
  input  logic [4:0]     s2_count,
  input  logic [4:0]     s2_mask_bytes,
  input  logic [79:0]    s2_after,
  input  delin_state_t   row_state,
  input  logic [7:0]     window [WINDOW],
  input  logic           hold,

  output logic           stall,
  output logic           advance,
  output logic           ctx_swap,
  output logic [1:0]     ctx_prev,
  output logic [1:0]     ctx_row,

  // Pass towards the field extractor
  output logic           pass_valid,
  output logic           pass_final,
  output logic           pass_seg_first,
  output logic           pass_clear,
  output logic           pass_eos,
  output logic [7:0]     pass_conn,
  output logic           pass_frame,
  output logic [31:0]    quad_word    [4],
  output logic [6:0]     quad_quarter [4],
  output logic [3:0]     quad_one,
  output logic [3:0]     quad_zero,
  output logic [3:0]     quad_lane    [4],
  output logic [3:0]     quad_valid,
  output logic [3:0]     quad_first,
  output logic [15:0]    body_mask,
  output logic           rec_end,
  output logic           new_rec_end,
  output logic           grid_break,
  output logic           framing_lost,
  output delin_state_t   delin_next,
  output logic           reload_pending,
  output logic [25:0]    reload_upper
);

  // ==========================================================================
  // State of the current connection
  // ==========================================================================

  logic         cur_valid;
  logic [7:0]   cur_conn;
  delin_state_t cur_state;
  logic         prev_valid;
  logic [7:0]   prev_conn;
  delin_state_t prev_state;
  logic [3:0]   pass_lo;
  logic         sel_cur;
  logic         sel_prev;
  logic         swap;
  logic [3:0]   prev_store;
  logic [3:0]   row_store;
  logic [3:0]   pick_prev;
  logic [3:0]   pick_row;

  logic         switching;
  logic         clearing;
  logic         match_cur;
  logic         match_prev;
  delin_state_t state;

  // Connection matches are formed while the beat waits in the read stage
  assign switching  = s2_valid & s2_first & s2_sos & ~s2_clear;
  assign clearing   = s2_valid & s2_first & s2_clear;
  assign match_cur  = sel_cur;
  assign match_prev = sel_prev;


  // The source of the state is decoded a cycle ahead, so the loop starts
  // with a single select. Copy 0 selects the remainder and copy 1 the rest.
  always_comb begin
    state = cur_state;
    if (pick_prev[1]) begin
      state = prev_state;
    end else if (pick_row[1]) begin
      state = row_state;
    end
    if (pick_prev[0]) begin
      state.remain = prev_state.remain;
    end else if (pick_row[0]) begin
      state.remain = row_state.remain;
    end else begin
      state.remain = cur_state.remain;
    end
  end

  // Context for the beat behind
  logic       cur_valid_next;
  logic [7:0] cur_conn_next;
  logic       prev_valid_next;
  logic [7:0] prev_conn_next;

  always_comb begin
    cur_valid_next  = cur_valid;
    cur_conn_next   = cur_conn;
    prev_valid_next = prev_valid;
    prev_conn_next  = prev_conn;
    if (switching) begin
      cur_valid_next = 1'b1;
      cur_conn_next  = s2_conn;
      if (!match_cur) begin
        prev_valid_next = cur_valid;
        prev_conn_next  = cur_conn;
      end
    end
    if (clearing) begin
      if (match_cur) begin
        cur_valid_next = 1'b0;
      end
      if (match_prev) begin
        prev_valid_next = 1'b0;
      end
    end
  end

  logic cur_match_next;
  logic prev_match_next;
  logic switch_next;

  assign cur_match_next  = cur_valid_next & (cur_conn_next == s1_conn);
  assign prev_match_next = prev_valid_next & (prev_conn_next == s1_conn);
  assign switch_next     = load & s1_valid & s1_sos & ~s1_clear & ~cur_match_next;

  // Copies of the state select
  // Each copy is written as a different expression, because synthesis
  // merges flip-flops with equal inputs and a single pair would drive some
  // 320 select inputs. Copies 2 and 3 are stored inverted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_cur    <= 1'b0;
      sel_prev   <= 1'b0;
      swap       <= 1'b0;
      prev_store <= 4'b1100;
      row_store  <= 4'b1100;
    end else begin
      if (load) begin
        sel_cur  <= cur_match_next;
        sel_prev <= prev_match_next;
      end
      swap          <= switch_next;
      prev_store[0] <= switch_next & prev_match_next;
      prev_store[1] <= ~(~switch_next | ~prev_match_next);
      prev_store[2] <= ~switch_next | ~prev_match_next;
      prev_store[3] <= ~(switch_next & prev_match_next);
      row_store[0]  <= switch_next & ~prev_match_next;
      row_store[1]  <= ~(~switch_next | prev_match_next);
      row_store[2]  <= ~switch_next | prev_match_next;
      row_store[3]  <= ~(switch_next & ~prev_match_next);
    end
  end

  assign pick_prev = prev_store ^ 4'b1100;
  assign pick_row  = row_store ^ 4'b1100;
  assign ctx_swap  = swap;
  assign ctx_prev  = pick_prev[3:2];
  assign ctx_row   = pick_row[3:2];

  // ==========================================================================
  // Event candidates at every lane
  // ==========================================================================

  // An event is the last byte of a record marker, or of an SMB Direct
  // DataLength field, and remain counts the bytes up to and including it.
  // Everything that follows from an event is formed here for each lane from
  // the window alone, so the remainder only picks a lane.
  logic [5:0]  count;
  logic [31:0] remain;
  logic        frame;

  assign count  = {1'b0, s2_count};
  assign remain = state.remain;
  assign frame  = state.frame;

  logic [8*WINDOW-1:0] window_bytes;

  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      window_bytes[8*index +: 8] = window[index];
    end
  end

  function automatic logic [31:0] word_at(input logic [8*WINDOW-1:0] bytes, input int lane, input logic little);
    logic [31:0] value;
    value = bytes[8*(lane+8) +: 32];
    if (!little) begin
      value = {value[7:0], value[15:8], value[23:16], value[31:24]};
    end
    return value;
  endfunction

  logic [15:0] in_pass;
  logic [31:0] lane_marker     [LANES];
  logic [31:0] lane_offset     [LANES];
  logic [31:0] lane_length     [LANES];
  logic [31:0] lane_reload     [LANES];
  logic [7:0]  lane_low        [LANES];
  logic        lane_far        [LANES];
  logic [31:0] lane_start_left [LANES];
  logic [31:0] lane_empty      [LANES];
  logic        lane_no_data    [LANES];
  logic        lane_keeps      [LANES];
  logic        lane_bad        [LANES];
  logic        lane_last       [LANES];
  logic        lane_second     [LANES];
  logic        lane_new_far    [LANES];
  logic [7:0]  lane_new_end    [LANES];
  logic [15:0] lane_new_body   [LANES];
  logic [3:0]  lane_new_quads  [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_pass[lane] = (4'(lane) >= pass_lo) && (5'(lane) < s2_mask_bytes);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  here;
    logic [4:0]  after;
    logic [31:0] data_length;
    logic [31:0] remaining;
    logic [7:0]  new_start;
    logic        start_far;

    assign here        = 5'(lane + 1);
    assign after       = s2_after[5*lane +: 5];
    assign data_length = word_at(window_bytes, lane, 1'b1);
    assign remaining   = word_at(window_bytes, lane - 8, 1'b1);

    assign lane_marker[lane] = word_at(window_bytes, lane, 1'b0);
    assign lane_offset[lane] = word_at(window_bytes, lane - 4, 1'b1);
    // An SMB Direct reload with DataOffset or DataLength of 64 or more
    // leaves at least 50 bytes to the next event, so neither an event nor
    // the end of the data can fall in the next beat. Only its low six bits
    // are formed here, and bits 31:6 are summed over the next cycle.
    assign lane_length[lane] = data_length;
    assign lane_low[lane]    = {2'd0, lane_offset[lane][5:0]} + {2'd0, data_length[5:0]} - {3'd0, after};
    assign lane_far[lane]    = (lane_offset[lane][31:6] != 26'd0) || (data_length[31:6] != 26'd0);
    assign lane_reload[lane] = !frame ? plus_small({1'b0, lane_marker[lane][30:0]}, 7'sd4 - 7'(after))
                             : lane_far[lane] ? {26'd1, lane_low[lane][5:0]} : {24'd0, lane_low[lane]};
    assign lane_empty[lane]  = SMBD_HEADER - {27'd0, after};

    assign lane_no_data[lane] = data_length == 32'd0;
    assign lane_bad[lane]     = frame & ~lane_no_data[lane]
                              & ((lane_offset[lane] < SMBD_HEADER) | (lane_offset[lane][2:0] != 3'd0)
                                 | (data_length > ~lane_offset[lane]));
    assign lane_keeps[lane]   = ~lane_bad[lane] & ~(frame & lane_no_data[lane]);
    assign lane_last[lane]    = frame ? (remaining == 32'd0) : lane_marker[lane][31];
    assign lane_start_left[lane] = (frame && ((lane_offset[lane][31:6] != 26'd0)
                                              || lane_offset[lane][5:0] > 6'd20 + {1'b0, after}))
                                 ? plus_small(lane_offset[lane], -7'sd20 - 7'(after)) : 32'd0;

    // A second marker inside this beat, possible only for RPC fragments of
    // up to 11 bytes
    assign lane_second[lane] = ~frame & (lane_marker[lane][30:4] == 27'd0)
                             & ({1'b0, lane_marker[lane][3:0]} + 5'd4 <= after);

    // Data lanes of the fragment that starts here
    assign lane_new_far[lane] = frame ? (lane_offset[lane][31:6] != 26'd0) | (data_length[31:6] != 26'd0)
                                      : (lane_marker[lane][30:5] != 26'd0);
    assign lane_new_end[lane] = frame ? {3'd0, here} + {2'd0, lane_offset[lane][5:0]} + {2'd0, data_length[5:0]} - 8'd21
                                      : {3'd0, here} + {3'd0, lane_marker[lane][4:0]} - 8'd1;
    assign start_far = frame & (lane_offset[lane][31:6] != 26'd0);
    assign new_start = frame ? {3'd0, here} + {2'd0, lane_offset[lane][5:0]} - 8'd20 : {3'd0, here};

    for (genvar body_lane = 0; body_lane < LANES; body_lane++) begin : g_body
      assign lane_new_body[lane][body_lane] = in_pass[body_lane] && body_lane > lane && !start_far
                                            && (lane_new_far[lane] || (!lane_new_end[lane][7]
                                                                       && lane_new_end[lane] >= 8'(body_lane)))
                                            && new_start <= 8'(body_lane);
    end

    for (genvar quad = 0; quad < 4; quad++) begin : g_quad
      assign lane_new_quads[lane][quad] = lane_new_body[lane][4*quad + lane % 4];
    end
  end

  // ==========================================================================
  // Event in this pass
  // ==========================================================================

  logic [LANES-1:0] event_hit;
  logic        event_at;
  logic        event_here;
  logic [1:0]  event_grid;

  // Lane of the event, decoded from each of the three possible states and
  // picked by copy 0 of the select, so the decode starts at the registers
  logic [31:0]      source_remain [3];
  logic [2:0]       source_lost;
  logic [LANES-1:0] source_hit    [3];
  logic [2:0]       source_at;
  logic [2:0]       source_here;

  assign source_remain[0] = cur_state.remain;
  assign source_remain[1] = prev_state.remain;
  assign source_remain[2] = row_state.remain;
  assign source_lost      = {row_state.lost, prev_state.lost, cur_state.lost};

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      logic [31:0] left;
      left                = source_remain[source];
      source_at[source]   = (left[31:5] == 27'd0) & ({1'b0, left[4:0]} <= count);
      source_here[source] = s2_valid & ~s2_clear & ~source_lost[source] & source_at[source];
      for (int lane = 0; lane < LANES; lane++) begin
        source_hit[source][lane] = source_here[source] && left[4:0] == 5'(lane + 1);
      end
    end
  end

  always_comb begin
    logic [1:0] source;
    source     = pick_prev[0] ? 2'd1 : pick_row[0] ? 2'd2 : 2'd0;
    event_at   = source_at[source];
    event_here = source_here[source];
    event_hit  = source_hit[source];
    event_grid = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (event_hit[lane]) begin
        event_grid = 2'(lane % 4);
      end
    end
  end

  logic [31:0] marker;
  logic [31:0] data_offset;
  logic [31:0] data_length;
  logic [7:0]  reload_low;
  logic        reload_far;
  logic [31:0] remain_reload;
  logic [31:0] remain_empty;
  logic [31:0] start_left;
  logic        no_data;
  logic        bad;
  logic        keeps;
  logic        last_fragment;
  logic        second_event;
  logic        new_far;
  logic [7:0]  new_end;
  logic [15:0] new_body_at;
  logic [3:0]  new_quads_at;

  always_comb begin
    marker        = '0;
    data_offset   = '0;
    data_length   = '0;
    reload_low    = '0;
    reload_far    = 1'b0;
    remain_reload = '0;
    remain_empty  = '0;
    start_left    = '0;
    no_data       = 1'b0;
    bad           = 1'b0;
    keeps         = 1'b0;
    last_fragment = 1'b0;
    second_event  = 1'b0;
    new_far       = 1'b0;
    new_end       = '0;
    new_body_at   = '0;
    new_quads_at  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (event_hit[lane]) begin
        marker        = marker        | lane_marker[lane];
        data_offset   = data_offset   | lane_offset[lane];
        data_length   = data_length   | lane_length[lane];
        reload_low    = reload_low    | lane_low[lane];
        reload_far    = reload_far    | lane_far[lane];
        remain_reload = remain_reload | lane_reload[lane];
        remain_empty  = remain_empty  | lane_empty[lane];
        start_left    = start_left    | lane_start_left[lane];
        no_data       = no_data       | lane_no_data[lane];
        bad           = bad           | lane_bad[lane];
        keeps         = keeps         | lane_keeps[lane];
        last_fragment = last_fragment | lane_last[lane];
        second_event  = second_event  | lane_second[lane];
        new_far       = new_far       | lane_new_far[lane];
        new_end       = new_end       | lane_new_end[lane];
        new_body_at   = new_body_at   | lane_new_body[lane];
        new_quads_at  = new_quads_at  | lane_new_quads[lane];
      end
    end
  end

  logic carries_record;

  assign carries_record = keeps;

  // ==========================================================================
  // Remainder loop
  // ==========================================================================

  logic [31:0] remain_next;
  logic [31:0] skip_next;
  logic [31:0] skip_left;
  logic [31:0] remain_plain;

  assign remain_plain = minus_small(remain, count);

  always_comb begin
    if (!event_at) begin
      remain_next = remain_plain;
    end else if (frame && no_data) begin
      remain_next = remain_empty;
    end else begin
      remain_next = remain_reload;
    end
  end

  // Bytes before the next fragment's data, counted from the next beat
  assign skip_left = (state.body_skip > {26'd0, count}) ? minus_small(state.body_skip, count) : 32'd0;
  assign skip_next = event_here ? start_left : skip_left;

  // ==========================================================================
  // Lanes of this pass
  // ==========================================================================

  logic [3:0]  lo_next;
  logic [3:0]  last_lane;
  logic [7:0]  old_end;
  logic        old_far;
  logic [15:0] old_body;
  logic [15:0] new_body;
  logic        old_active;
  logic        continues;
  logic        new_record;

  assign lo_next   = remain[3:0] + marker[3:0];
  assign last_lane = s2_mask_bytes[3:0] - 4'd1;

  // Data lanes of the current fragment
  // Only bounds inside this beat matter, so they are formed on a few low
  // bits with a flag for anything further away.
  assign old_far = remain[31:6] != 26'd0;
  assign old_end = {2'd0, remain[5:0]} - (frame ? 8'd21 : 8'd5);

  assign old_active = state.in_frag & ~state.no_body & ~state.lost;
  assign continues  = state.rec_open;
  assign new_record = carries_record & ~continues;
  assign grid_break = carries_record & continues & (event_grid != state.grid);

  // A second event in the beat never moves the bounds of this pass, because
  // the current fragment ends before the marker and the new one ends with
  // the pass.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic old_before_end;
      old_before_end = old_far || (!old_end[7] && old_end >= 8'(lane));
      old_body[lane] = old_active && in_pass[lane] && old_before_end
                     && (state.body_skip[31:4] == 28'd0) && (state.body_skip[3:0] <= 4'(lane));
    end
  end

  assign new_body  = carries_record ? new_body_at : 16'd0;
  assign body_mask = old_body | (continues ? new_body : 16'd0);

  // Record ends in this pass
  // A clear passes with no bytes, where last_lane wraps to 15, so it is kept
  // from closing the fragment that the state shows open.
  logic old_closes;
  logic new_closes;

  assign old_closes  = old_active & ~continues & ~old_far & ~old_end[7] & (old_end[6:4] == 3'd0)
                     & (old_end[3:0] >= pass_lo) & (old_end[3:0] <= last_lane) & ~s2_clear;
  assign new_closes  = carries_record & last_fragment & ~new_far & ~new_end[7] & (new_end[6:4] == 3'd0)
                     & (new_end[3:0] <= last_lane);
  assign rec_end     = old_closes | (continues & new_closes);
  assign new_rec_end = new_record & new_closes;
  assign framing_lost = bad;

  // ==========================================================================
  // Word slots
  // ==========================================================================

  // Quad q holds at most one word end: lane 4q + grid for the current
  // record, or lane 4q + (event lane mod 4) for the fragment that starts at
  // the event. A record's first word may arrive several beats after its
  // header, so rec_start stays set until it has been passed on.
  logic [31:0] lane_word    [LANES];
  logic [6:0]  lane_quarter [LANES];
  logic [LANES-1:0] lane_one;
  logic [LANES-1:0] lane_zero;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane]    = word_at(window_bytes, lane, frame);
      lane_quarter[lane] = lane_word[lane][8:2] + 7'(lane_word[lane][1:0] != 2'd0);
      lane_one[lane]     = lane_word[lane] == 32'd1;
      lane_zero[lane]    = lane_word[lane] == 32'd0;
    end
  end

  logic [3:0] valid_old;
  logic [3:0] valid_new;
  logic       any_old;
  logic       any_new;

  always_comb begin
    logic seen_old;
    logic seen_new;
    logic fresh_new;
    seen_old  = 1'b0;
    seen_new  = 1'b0;
    for (int quad = 0; quad < 4; quad++) begin
      valid_old[quad] = old_body[{2'(quad), state.grid}];
      valid_new[quad] = carries_record & new_quads_at[quad] & (new_record | (continues & ~grid_break));
    end
    any_old   = valid_old != 4'd0;
    any_new   = valid_new != 4'd0;
    fresh_new = new_record | (continues & state.rec_start & ~any_old);
    for (int quad = 0; quad < 4; quad++) begin
      logic [3:0] lane_old;
      logic [3:0] lane_new;
      lane_old = {2'(quad), state.grid};
      lane_new = {2'(quad), event_grid};
      quad_valid[quad] = valid_old[quad] | valid_new[quad];
      quad_first[quad] = (valid_old[quad] & state.rec_start & ~seen_old)
                       | (~valid_old[quad] & valid_new[quad] & fresh_new & ~seen_new);
      seen_old = seen_old | valid_old[quad];
      seen_new = seen_new | (~valid_old[quad] & valid_new[quad]);
      quad_lane[quad]    = valid_old[quad] ? lane_old : lane_new;
      quad_word[quad]    = valid_old[quad] ? lane_word[lane_old]    : lane_word[lane_new];
      quad_quarter[quad] = valid_old[quad] ? lane_quarter[lane_old] : lane_quarter[lane_new];
      quad_one[quad]     = valid_old[quad] ? lane_one[lane_old]     : lane_one[lane_new];
      quad_zero[quad]    = valid_old[quad] ? lane_zero[lane_old]    : lane_zero[lane_new];
    end
  end

  // First word still to come after this pass
  logic start_next;

  assign start_next = new_record ? ~any_new : state.rec_start & ~any_old & ~(continues & any_new);

  // ==========================================================================
  // Next state
  // ==========================================================================

  delin_state_t delin_step;

  always_comb begin
    delin_step = state;
    if (s2_clear) begin
      delin_step = '0;
    end else if (second_event) begin
      delin_step.remain    = {27'd0, remain[4:0]} + {27'd0, marker[4:0]} + 32'd4;
      delin_step.body_skip = {27'd0, remain[4:0]};
      delin_step.grid      = event_grid;
      delin_step.in_frag   = 1'b1;
      delin_step.no_body   = 1'b0;
      delin_step.rec_open  = ~last_fragment;
      delin_step.rec_start = start_next;
    end else begin
      delin_step.remain    = remain_next;
      delin_step.body_skip = skip_next;
      delin_step.grid      = (carries_record ? event_grid : state.grid) - count[1:0];
      delin_step.rec_start = start_next;
      if (event_here) begin
        delin_step.in_frag  = ~bad;
        delin_step.no_body  = frame & no_data;
        delin_step.lost     = bad;
        if (!(frame && no_data)) begin
          delin_step.rec_open = ~last_fragment;
        end
      end
    end
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================

  assign stall          = s2_valid & (hold | second_event);
  assign advance        = s2_valid & ~hold & ~second_event;
  assign pass_valid     = s2_valid;
  assign pass_final     = ~second_event;
  assign pass_seg_first = s2_sos & (pass_lo == 4'd0);
  assign pass_clear     = s2_clear;
  assign pass_eos       = s2_eos;
  assign pass_conn      = s2_conn;
  assign pass_frame     = frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid  <= 1'b0;
      prev_valid <= 1'b0;
      pass_lo    <= 4'd0;
    end else begin
      cur_valid  <= cur_valid_next;
      prev_valid <= prev_valid_next;
      if (s2_valid && !hold) begin
        pass_lo <= second_event ? lo_next : 4'd0;
      end
    end
  end

  // ==========================================================================
  // Deferred SMB Direct reload
  // ==========================================================================

  // The upper bits of a far reload are summed in the cycle after the event,
  // away from the remainder loop, and written to whichever register then
  // holds that connection's state. No event can fall in that cycle.
  logic        pend_set;
  logic        pend_valid;
  logic [25:0] pend_offset;
  logic [25:0] pend_length;
  logic [1:0]  pend_carry;
  logic [25:0] pend_upper;
  logic [25:0] pend_upper_less;
  logic [31:0] pend_remain;
  logic        pend_continue;
  logic        pend_borrow;

  assign pend_set = s2_valid & ~s2_clear & ~hold & event_here & frame & ~no_data & reload_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= pend_set;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_set) begin
      pend_offset <= data_offset[31:6];
      pend_length <= data_length[31:6];
      pend_carry  <= reload_low[7:6];
    end
  end

  // The carry out of bits 5:0 is -1, 0 or +1, so both third terms are
  // picked constants.
  logic [31:0] pend_step;
  logic [31:0] pend_step_less;

  assign pend_step       = pend_carry[1] ? 32'hFFFF_FFFF : {31'd0, pend_carry[0]};
  assign pend_step_less  = pend_carry[1] ? 32'hFFFF_FFFE : pend_carry[0] ? 32'd0 : 32'hFFFF_FFFF;
  assign pend_upper      = 26'(sum_three({6'd0, pend_offset}, {6'd0, pend_length}, pend_step));
  assign pend_upper_less = 26'(sum_three({6'd0, pend_offset}, {6'd0, pend_length}, pend_step_less));
  assign pend_borrow     = state.remain[5:0] < count;

  assign pend_remain     = {pend_upper, cur_state.remain[5:0]};
  assign pend_continue   = pend_valid & ~swap & s2_valid & ~s2_clear & ~hold;

  always_comb begin
    delin_next = delin_step;
    if (pend_continue) begin
      delin_next.remain[31:6] = pend_borrow ? pend_upper_less : pend_upper;
    end
  end

  assign reload_pending = pend_set;
  assign reload_upper   = pend_upper;

  always_ff @(posedge clk) begin
    cur_conn  <= cur_conn_next;
    prev_conn <= prev_conn_next;
    if (swap) begin
      prev_state <= cur_state;
    end
    if (s2_valid && !s2_clear) begin
      cur_state <= hold ? state : delin_next;
    end
    if (pend_valid && swap) begin
      prev_state.remain <= pend_remain;
    end else if (pend_valid && !pend_continue) begin
      cur_state.remain <= pend_remain;
    end
  end

endmodule
