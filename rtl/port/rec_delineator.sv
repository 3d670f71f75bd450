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
  output logic           walk_stop,
  output logic           grid_break,
  output logic           break_early,
  output logic           break_unstarted,
  output logic           break_started,
  output logic [1:0]     record_errors,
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

  // Word ending at each lane, in the connection's byte order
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
  logic        lane_ends       [LANES];
  logic        lane_grid_ok    [LANES];
  logic        lane_kind_bad   [LANES];
  logic [LANES-1:0] lane_next  [LANES];
  logic [7:0]  lane_short_low  [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_pass[lane] = 5'(lane) < s2_mask_bytes;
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
    // A reload from an SMB Direct DataOffset or DataLength, or an RPC
    // fragment length, of 64 or more leaves at least 50 bytes to the next
    // event, so neither an event nor the end of the data can fall in the
    // next beat. Only its low six bits are formed here, and bits 31:6 are
    // summed over the next cycle.
    assign lane_length[lane] = data_length;
    assign lane_low[lane]    = {2'd0, lane_offset[lane][5:0]} + {2'd0, data_length[5:0]} - {3'd0, after};
    assign lane_far[lane]    = (lane_offset[lane][31:6] != 26'd0) || (data_length[31:6] != 26'd0);
    assign lane_reload[lane] = lane_far[lane] ? {26'd1, lane_low[lane][5:0]} : {24'd0, lane_low[lane]};
    assign lane_empty[lane]  = SMBD_HEADER - {27'd0, after};

    assign lane_no_data[lane] = data_length == 32'd0;
    assign lane_bad[lane]     = frame & ~lane_no_data[lane]
                              & ((lane_offset[lane] < SMBD_HEADER) | (lane_offset[lane][2:0] != 3'd0)
                                 | (data_length > ~lane_offset[lane]));
    assign lane_keeps[lane]   = ~lane_bad[lane] & ~(frame & lane_no_data[lane]);
    assign lane_last[lane]    = frame ? (remaining == 32'd0) : lane_marker[lane][31];
    assign lane_start_left[lane] = (frame && ((lane_offset[lane][31:6] != 26'd0)
                                              || lane_offset[lane][5:0] > 6'd20 + {1'b0, after}))
                                 ? minus_small(lane_offset[lane], 6'd20 + 6'(after)) : 32'd0;

    // A further marker inside this beat, possible only for RPC fragments of
    // up to 11 bytes
    assign lane_second[lane] = ~frame & (lane_marker[lane][30:4] == 27'd0)
                             & ({1'b0, lane_marker[lane][3:0]} + 5'd4 <= after);

    for (genvar target = 0; target < LANES; target++) begin : g_next
      if (target >= lane + 4) begin : g_reach
        assign lane_next[lane][target] = lane_second[lane] && lane_marker[lane][3:0] == 4'(target - lane - 4);
      end else begin : g_short
        assign lane_next[lane][target] = 1'b0;
      end
    end

    // Remainder after an RPC marker, low eight bits with the carry
    assign lane_short_low[lane] = {2'd0, lane_marker[lane][5:0]} + 8'd4 - {3'd0, after};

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

    assign lane_ends[lane]    = !lane_new_far[lane] && !lane_new_end[lane][7]
                              && lane_new_end[lane] < {3'd0, s2_mask_bytes};
    assign lane_grid_ok[lane] = lane_marker[lane][1:0] == 2'd0;

    // A record that starts here and breaks the word grid inside this beat
    // has read at most xid and msg_type. A msg_type other than 0 or 1 has
    // already ended its walk.
    if (lane + 8 < LANES) begin : g_kind
      assign lane_kind_bad[lane] = (lane_marker[lane][30:3] != 28'd0)
                                 & ~lane_one[lane+8] & ~lane_zero[lane+8];
    end else begin : g_no_kind
      assign lane_kind_bad[lane] = 1'b0;
    end
  end

  // ==========================================================================
  // Later events of the beat
  // ==========================================================================

  // Every later event in a beat follows an RPC marker of at most 11 bytes,
  // so its lane depends on the beat alone. The lanes reached two and three
  // events on are formed per lane, and the first event's lane picks them.
  logic [LANES-1:0] lane_next_two   [LANES];
  logic [LANES-1:0] lane_next_three [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_next_two[lane]   = '0;
      lane_next_three[lane] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int target = lane + 4; target < LANES; target++) begin
        if (lane_next[lane][target]) begin
          lane_next_two[lane] = lane_next_two[lane] | lane_next[target];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int target = lane + 4; target < LANES; target++) begin
        if (lane_next[lane][target]) begin
          lane_next_three[lane] = lane_next_three[lane] | lane_next_two[target];
        end
      end
    end
  end

  // Remainder after the last RPC marker of the beat, for each first lane
  // Only the low eight bits and a far flag go through the chain. A far
  // marker at the chain's end has its upper bits summed in the next cycle,
  // as an SMB Direct reload does.
  logic [7:0]  chain_low [LANES];
  logic        chain_far [LANES];
  logic [31:0] lane_remain [LANES];
  logic [7:0]  lane_defer_low [LANES];
  logic        lane_defer [LANES];

  always_comb begin
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      chain_low[lane] = lane_short_low[lane];
      chain_far[lane] = lane_marker[lane][30:6] != 25'd0;
      if (lane_second[lane]) begin
        chain_low[lane] = '0;
        chain_far[lane] = 1'b0;
        for (int target = lane + 4; target < LANES; target++) begin
          if (lane_next[lane][target]) begin
            chain_low[lane] = chain_low[lane] | chain_low[target];
            chain_far[lane] = chain_far[lane] | chain_far[target];
          end
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (frame) begin
        lane_remain[lane]    = lane_reload[lane];
        lane_defer_low[lane] = lane_low[lane];
        lane_defer[lane]     = lane_far[lane];
      end else begin
        lane_remain[lane]    = chain_far[lane] ? {26'd1, chain_low[lane][5:0]} : {24'd0, chain_low[lane]};
        lane_defer_low[lane] = chain_low[lane];
        lane_defer[lane]     = chain_far[lane];
      end
    end
  end

  // ==========================================================================
  // First event
  // ==========================================================================

  logic [LANES-1:0] loop_hit;
  logic        event_at;
  logic [LANES-1:0] event_hit;
  logic        event_here;
  logic [1:0]  event_grid;

  // Lane of the event, decoded from each of the three possible states, so
  // the decode starts at the registers. Copy 0 of the select picks the lane
  // for the remainder loop alone, and copy 1 picks it for everything else,
  // which keeps the later events' logic off the loop's select.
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
    logic [1:0] loop_source;
    loop_source = pick_prev[0] ? 2'd1 : pick_row[0] ? 2'd2 : 2'd0;
    source      = pick_prev[1] ? 2'd1 : pick_row[1] ? 2'd2 : 2'd0;
    event_at    = source_at[loop_source];
    loop_hit    = source_hit[loop_source];
    event_here  = source_here[source];
    event_hit   = source_hit[source];
    event_grid  = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (event_hit[lane]) begin
        event_grid = 2'(lane % 4);
      end
    end
  end

  // Candidates of the remainder loop
  logic [31:0] remain_reload;
  logic [31:0] remain_empty;
  logic        loop_no_data;

  always_comb begin
    remain_reload = '0;
    remain_empty  = '0;
    loop_no_data  = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (loop_hit[lane]) begin
        remain_reload = remain_reload | lane_remain[lane];
        remain_empty  = remain_empty  | lane_empty[lane];
        loop_no_data  = loop_no_data  | lane_no_data[lane];
      end
    end
  end

  logic [31:0] marker;
  logic [31:0] data_offset;
  logic [31:0] data_length;
  logic [7:0]  reload_low;
  logic        reload_far;
  logic [31:0] start_left;
  logic        no_data;
  logic        bad;
  logic        keeps;
  logic        last_fragment;
  logic        kind_bad;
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
    start_left    = '0;
    no_data       = 1'b0;
    bad           = 1'b0;
    keeps         = 1'b0;
    last_fragment = 1'b0;
    kind_bad      = 1'b0;
    new_far       = 1'b0;
    new_end       = '0;
    new_body_at   = '0;
    new_quads_at  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (event_hit[lane]) begin
        marker        = marker        | lane_marker[lane];
        data_offset   = data_offset   | lane_offset[lane];
        data_length   = data_length   | lane_length[lane];
        reload_low    = reload_low    | lane_defer_low[lane];
        reload_far    = reload_far    | lane_defer[lane];
        start_left    = start_left    | lane_start_left[lane];
        no_data       = no_data       | lane_no_data[lane];
        bad           = bad           | lane_bad[lane];
        keeps         = keeps         | lane_keeps[lane];
        last_fragment = last_fragment | lane_last[lane];
        kind_bad      = kind_bad      | lane_kind_bad[lane];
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
  // Events after the first
  // ==========================================================================

  // Event k of the beat is picked from the first event's lane through the
  // lanes reached k events on, off the remainder loop.
  logic [LANES-1:0] hit [4];
  logic [4:0]       at;
  logic [3:0]       ev_last;
  logic [3:0]       ev_grid_ok;
  logic [3:0]       ev_ends;
  logic [3:0]       ev_kind_bad;
  logic [3:0]       ev_quads [4];
  logic [15:0]      ev_body  [4];
  logic [1:0]       ev_grid  [4];
  logic [LANES-1:0] end_hit;
  logic [24:0]      end_upper;

  always_comb begin
    hit[0] = event_hit;
    hit[1] = '0;
    hit[2] = '0;
    hit[3] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (event_hit[lane]) begin
        hit[1] = hit[1] | lane_next[lane];
        hit[2] = hit[2] | lane_next_two[lane];
        hit[3] = hit[3] | lane_next_three[lane];
      end
    end
    at = {1'b0, hit[3] != '0, hit[2] != '0, hit[1] != '0, event_here};
  end

  always_comb begin
    ev_last[0]     = last_fragment;
    ev_grid_ok[0]  = marker[1:0] == 2'd0;
    ev_ends[0]     = !new_far && !new_end[7] && new_end < {3'd0, s2_mask_bytes};
    ev_kind_bad[0] = kind_bad;
    ev_quads[0]    = new_quads_at;
    ev_body[0]     = new_body_at;
    ev_grid[0]     = event_grid;
    for (int k = 1; k < 4; k++) begin
      ev_last[k]     = 1'b0;
      ev_grid_ok[k]  = 1'b0;
      ev_ends[k]     = 1'b0;
      ev_kind_bad[k] = 1'b0;
      ev_quads[k]    = '0;
      ev_body[k]     = '0;
      ev_grid[k]     = '0;
      for (int lane = 4 * k; lane < LANES; lane++) begin
        if (hit[k][lane]) begin
          ev_last[k]     = ev_last[k]     | lane_last[lane];
          ev_grid_ok[k]  = ev_grid_ok[k]  | lane_grid_ok[lane];
          ev_ends[k]     = ev_ends[k]     | lane_ends[lane];
          ev_kind_bad[k] = ev_kind_bad[k] | lane_kind_bad[lane];
          ev_quads[k]    = ev_quads[k]    | lane_new_quads[lane];
          ev_body[k]     = ev_body[k]     | lane_new_body[lane];
          ev_grid[k]     = ev_grid[k]     | 2'(lane % 4);
        end
      end
    end
    end_hit   = at[3] ? hit[3] : at[2] ? hit[2] : at[1] ? hit[1] : hit[0];
    end_upper = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (end_hit[lane]) begin
        end_upper = end_upper | lane_marker[lane][30:6];
      end
    end
  end

  // ==========================================================================
  // Records of the beat
  // ==========================================================================

  // The record open at the beat's start takes every fragment that continues
  // it, and its words up to its first grid break. Of the records that start
  // in the beat, only one still open at its end passes words on. One that
  // also ends here has at most three body words and can never be placed, so
  // only its grid break is counted here.
  logic        continues;
  logic        in_old;
  logic        old_broken;
  logic [3:0]  old_quads;
  logic [15:0] old_run_body;
  logic        old_run_ends;
  logic        tail_open;
  logic        tail_broken;
  logic [3:0]  tail_words;
  logic [1:0]  tail_grid;
  logic [1:0]  breaks_found;
  logic        final_last;
  logic [1:0]  final_grid;

  assign continues = state.rec_open;

  always_comb begin
    logic tail_kind_bad;
    logic same;
    logic broken;
    logic closes;
    in_old        = 1'b1;
    old_broken    = 1'b0;
    old_quads     = 4'd0;
    old_run_body  = 16'd0;
    old_run_ends  = 1'b0;
    tail_open     = 1'b1;
    tail_broken   = 1'b0;
    tail_words    = 4'd0;
    tail_grid     = 2'd0;
    tail_kind_bad = 1'b0;
    breaks_found  = 2'd0;
    final_last    = last_fragment;
    final_grid    = event_grid;
    for (int k = 0; k < 4; k++) begin
      same   = (k == 0) ? continues : ~ev_last[k-1];
      broken = (k == 0) ? (event_grid != state.grid) : ~ev_grid_ok[k-1];
      closes = ev_last[k] & (at[k+1] | ev_ends[k]);
      if (at[k] && (k > 0 || carries_record)) begin
        if (same && in_old) begin
          old_broken   = old_broken | broken;
          old_quads    = old_quads | (old_broken ? 4'd0 : ev_quads[k]);
          old_run_body = old_run_body | ev_body[k];
        end else if (same) begin
          if (broken && !tail_broken && !tail_kind_bad) begin
            breaks_found = breaks_found + 2'd1;
          end
          tail_broken = tail_broken | broken;
          tail_words  = tail_broken ? 4'd0 : tail_words | ev_quads[k];
        end else begin
          in_old        = 1'b0;
          tail_broken   = 1'b0;
          tail_words    = ev_quads[k];
          tail_grid     = ev_grid[k];
          tail_kind_bad = ev_kind_bad[k];
        end
        if (in_old) begin
          old_run_ends = old_run_ends | closes;
        end
        tail_open  = ~closes;
        final_last = ev_last[k];
        final_grid = ev_grid[k];
      end
    end
  end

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
    end else if (frame && loop_no_data) begin
      remain_next = remain_empty;
    end else begin
      remain_next = remain_reload;
    end
  end

  // Bytes before the next fragment's data, counted from the next beat
  assign skip_left = (state.body_skip > {26'd0, count}) ? minus_small(state.body_skip, count) : 32'd0;
  assign skip_next = event_here ? start_left : skip_left;

  // ==========================================================================
  // Lanes of the open record
  // ==========================================================================

  logic [3:0]  last_lane;
  logic [7:0]  old_end;
  logic        old_far;
  logic [15:0] old_body;
  logic        old_active;
  logic        old_run;
  logic        old_closes;
  logic        tail_old;
  logic        tail_new;

  assign last_lane = s2_mask_bytes[3:0] - 4'd1;

  // Data lanes of the current fragment
  // Only bounds inside this beat matter, so they are formed on a few low
  // bits with a flag for anything further away.
  assign old_far = remain[31:6] != 26'd0;
  assign old_end = {2'd0, remain[5:0]} - (frame ? 8'd21 : 8'd5);

  assign old_active = state.in_frag & ~state.no_body & ~state.lost;

  // The current fragment ends before the first event's marker, so its lanes
  // never overlap those of the fragments that follow.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic old_before_end;
      old_before_end = old_far || (!old_end[7] && old_end >= 8'(lane));
      old_body[lane] = old_active && in_pass[lane] && old_before_end
                     && (state.body_skip[31:4] == 28'd0) && (state.body_skip[3:0] <= 4'(lane));
    end
  end

  assign body_mask = old_body | old_run_body;

  // Record ends and the record open after the beat
  // A clear passes with no bytes, where last_lane wraps to 15, so it is kept
  // from closing the fragment that the state shows open.
  assign old_run    = event_here & carries_record & continues;
  assign old_closes = old_active & ~continues & ~old_far & ~old_end[7] & (old_end[6:4] == 3'd0)
                    & (old_end[3:0] <= last_lane) & ~s2_clear;
  assign rec_end    = old_run ? old_run_ends : old_closes;
  assign tail_old   = in_old & ~rec_end;
  assign tail_new   = ~in_old & tail_open;
  assign framing_lost = bad;

  // ==========================================================================
  // Word slots
  // ==========================================================================

  // Quad q holds at most one word end, since two words of a beat end at
  // least four lanes apart: lane 4q + grid for the open record, or lane
  // 4q + tail_grid for the record that starts in the beat and stays open.
  // A record's first word may arrive several beats after its header, so
  // rec_start stays set until it has been passed on.
  logic [3:0] valid_old;
  logic [3:0] valid_new;
  logic       any_old;
  logic       any_new;

  always_comb begin
    logic seen_old;
    logic seen_new;
    seen_old  = 1'b0;
    seen_new  = 1'b0;
    for (int quad = 0; quad < 4; quad++) begin
      valid_old[quad] = old_body[{2'(quad), state.grid}] | old_quads[quad];
      valid_new[quad] = tail_new & tail_words[quad];
    end
    any_old = valid_old != 4'd0;
    any_new = valid_new != 4'd0;
    for (int quad = 0; quad < 4; quad++) begin
      logic [3:0] lane_old;
      logic [3:0] lane_new;
      lane_old = {2'(quad), state.grid};
      lane_new = {2'(quad), tail_grid};
      quad_valid[quad] = valid_old[quad] | valid_new[quad];
      quad_first[quad] = (valid_old[quad] & state.rec_start & ~seen_old)
                       | (~valid_old[quad] & valid_new[quad] & ~seen_new);
      seen_old = seen_old | valid_old[quad];
      seen_new = seen_new | (~valid_old[quad] & valid_new[quad]);
      quad_lane[quad]    = valid_old[quad] ? lane_old : lane_new;
      quad_word[quad]    = valid_old[quad] ? lane_word[lane_old]    : lane_word[lane_new];
      quad_quarter[quad] = valid_old[quad] ? lane_quarter[lane_old] : lane_quarter[lane_new];
      quad_one[quad]     = valid_old[quad] ? lane_one[lane_old]     : lane_one[lane_new];
      quad_zero[quad]    = valid_old[quad] ? lane_zero[lane_old]    : lane_zero[lane_new];
    end
  end

  // Walk and grid results
  // A break of the open record beside words of a new record is judged by
  // the extractor on the walk ahead of the new record's first word, since
  // the new record's words follow in the same pass.
  logic start_next;

  assign start_next    = tail_old ? state.rec_start & ~any_old & ~old_broken
                       : tail_new & ~tail_broken & ~any_new;
  assign walk_stop     = tail_old ? old_broken : ~tail_new | tail_broken | ~any_new;
  assign grid_break    = old_broken & ~any_new;
  assign break_early   = old_broken & any_new;
  // A break ends the record's parse, so its first word never comes. The
  // extractor counts a break before that word from break_unstarted, since the
  // walk state it holds then is the record before's. A first word that
  // arrives in this beat, ahead of the break, starts the record's own walk
  // within the beat, so break_started tells the extractor to judge an early
  // break on that walk and not on the one ahead of the beat.
  assign break_unstarted = old_broken & state.rec_start & ~any_old;
  assign break_started   = old_broken & state.rec_start & any_old;
  assign record_errors = breaks_found;

  // ==========================================================================
  // Next state
  // ==========================================================================

  delin_state_t delin_step;

  always_comb begin
    delin_step = state;
    if (s2_clear) begin
      delin_step = '0;
    end else begin
      delin_step.remain    = remain_next;
      delin_step.body_skip = skip_next;
      delin_step.grid      = (carries_record ? final_grid : state.grid) - count[1:0];
      delin_step.rec_start = start_next;
      if (event_here) begin
        delin_step.in_frag  = ~bad;
        delin_step.no_body  = frame & no_data;
        delin_step.lost     = bad;
        if (!(frame && no_data)) begin
          delin_step.rec_open = ~final_last;
        end
      end
    end
  end

  // ==========================================================================
  // Pass control
  // ==========================================================================

  assign stall          = s2_valid & hold;
  assign advance        = s2_valid & ~hold;
  assign pass_valid     = s2_valid;
  assign pass_seg_first = s2_sos;
  assign pass_clear     = s2_clear;
  assign pass_eos       = s2_eos;
  assign pass_conn      = s2_conn;
  assign pass_frame     = frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid  <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      cur_valid  <= cur_valid_next;
      prev_valid <= prev_valid_next;
    end
  end

  // ==========================================================================
  // Deferred reload
  // ==========================================================================

  // The upper bits of a far reload (an SMB Direct message, or the beat's
  // last RPC marker) are summed in the cycle after the event, away from the
  // remainder loop, and written to whichever register then holds that
  // connection's state. No event can fall in that cycle.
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

  assign pend_set = s2_valid & ~s2_clear & ~hold & event_here & ~(frame & no_data) & reload_far;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= pend_set;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_set) begin
      pend_offset <= frame ? data_offset[31:6] : {1'b0, end_upper};
      pend_length <= frame ? data_length[31:6] : 26'd0;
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
