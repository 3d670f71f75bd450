// ============================================================================
// field_extractor.sv : XDR and SMB2 header walk and payload lanes
// ============================================================================
module field_extractor
  import srp_port_pkg::*;
#(
  parameter int FIELD_SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    cfg_enable,

  // Pass from the delineator
  input  logic                    pass_valid,
  input  logic                    pass_seg_first,
  input  logic                    pass_clear,
  input  logic                    pass_eos,
  input  logic [7:0]              pass_conn,
  input  logic                    pass_frame,
  input  logic [127:0]            pass_data,
  input  logic [31:0]             quad_word    [4],
  input  logic [6:0]              quad_quarter [4],
  input  logic [3:0]              quad_one,
  input  logic [3:0]              quad_zero,
  input  logic [3:0]              quad_lane    [4],
  input  logic [3:0]              quad_valid,
  input  logic [3:0]              quad_first,
  input  logic [15:0]             body_mask,
  input  logic                    rec_end,
  input  logic                    walk_stop,
  input  logic                    grid_break,
  input  logic                    break_early,
  input  logic                    break_unstarted,
  input  logic                    break_started,
  input  logic [1:0]              record_errors,
  input  logic                    framing_lost,
  input  delin_state_t            delin_next,
  input  logic                    reload_pending,
  input  logic [25:0]             reload_upper,
  input  logic [8*HIST_BYTES-1:0] hist_next,
  input  logic                    s2_first,
  input  row_t                    s2_row,
  output logic                    hold,

  // Header complete
  output logic                    hdr_valid,
  output logic                    hdr_smb,
  output logic                    hdr_write,
  output logic [7:0]              hdr_conn,
  output logic [31:0]             hdr_id,
  output logic [31:0]             hdr_length,
  input  logic [3:0]              next_seq,

  // Payload entries
  output logic                    sel_valid,
  output logic [127:0]            sel_data,
  output logic [15:0]             sel_mask,
  output logic [7:0]              sel_conn,
  output logic                    sel_last,
  output logic [3:0]              sel_seq,
  output logic                    pipe_leave,
  output logic                    parse_leave,

  // Row write
  output logic                    wr_valid,
  output logic [7:0]              wr_conn,
  output logic                    wr_clear,
  output row_t                    wr_row,

  output logic                    evt_error,
  output logic                    error_backlog
);

  localparam int Passes = field_passes(FIELD_SLOTS);

  // ==========================================================================
  // Walk stage registers
  // ==========================================================================

  logic                    s3_valid;
  logic                    s3_fresh;
  logic                    s3_seg_first;
  logic                    s3_clear;
  logic                    s3_eos;
  logic [7:0]              s3_conn;
  logic                    s3_frame;
  logic [127:0]            s3_data;
  logic [31:0]             s3_word  [4];
  logic [3:0]              s3_lane  [4];
  logic [3:0]              s3_valid_quads;
  logic [3:0]              s3_first;
  logic [6:0]              s3_quarter [4];
  logic [3:0]              s3_reply_word;
  logic [3:0]              s3_zero_word;
  logic [15:0]             s3_body;
  logic                    s3_rec_end;
  logic                    s3_stop;
  logic                    s3_break;
  logic                    s3_early;
  logic                    s3_unstarted;
  logic                    s3_started;
  logic [1:0]              s3_breaks;
  logic                    s3_lost;
  delin_state_t            s3_delin;
  logic                    s3_far_reload;
  logic [8*HIST_BYTES-1:0] s3_hist;
  walk_state_t             s3_row_walk;
  capture_state_t          s3_row_capture;

  walk_state_t             row_walk_hold;
  capture_state_t          row_capture_hold;

  logic                    take;

  assign take = pass_valid & ~hold;

  // The row read for a sos beat or a clear is only valid in its first
  // delineator cycle
  always_ff @(posedge clk) begin
    if (s2_first) begin
      row_walk_hold    <= row_walk(s2_row);
      row_capture_hold <= row_capture(s2_row);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_fresh <= 1'b0;
    end else begin
      if (!hold) begin
        s3_valid <= pass_valid;
      end
      s3_fresh <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s3_seg_first   <= pass_seg_first;
      s3_clear       <= pass_clear;
      s3_eos         <= pass_eos;
      s3_conn        <= pass_conn;
      s3_frame       <= pass_frame;
      s3_data        <= pass_data;
      s3_valid_quads <= quad_valid;
      s3_first       <= quad_first;
      s3_body        <= body_mask;
      s3_rec_end     <= rec_end;
      s3_stop        <= walk_stop;
      s3_break       <= grid_break;
      s3_early       <= break_early;
      s3_unstarted   <= break_unstarted;
      s3_started     <= break_started;
      s3_breaks      <= record_errors;
      s3_lost        <= framing_lost;
      s3_delin       <= delin_next;
      s3_far_reload  <= reload_pending;
      s3_hist        <= hist_next;
      s3_row_walk    <= s2_first ? row_walk(s2_row) : row_walk_hold;
      s3_row_capture <= s2_first ? row_capture(s2_row) : row_capture_hold;
      for (int quad = 0; quad < 4; quad++) begin
        s3_word[quad]       <= quad_word[quad];
        s3_lane[quad]       <= quad_lane[quad];
        s3_quarter[quad]    <= quad_quarter[quad];
        s3_reply_word[quad] <= quad_one[quad];
        s3_zero_word[quad]  <= quad_zero[quad];
      end
    end
  end

  // ==========================================================================
  // Walk state of the current connection
  // ==========================================================================

  logic        walk_cur_valid;
  logic [7:0]  walk_cur_conn;
  walk_state_t walk_cur;
  logic        walk_prev_valid;
  logic [7:0]  walk_prev_conn;
  walk_state_t walk_prev;
  logic [1:0]  walk_pass;
  logic        walk_switch;
  logic        walk_clearing;
  logic        walk_match_cur;
  logic        walk_match_prev;
  walk_state_t walk_start;
  logic        last_pass;

  assign walk_switch   = s3_valid & s3_fresh & s3_seg_first & ~s3_clear;
  assign walk_clearing = s3_valid & s3_fresh & s3_clear;

  // Further passes continue from the intermediate state in walk_cur. The
  // source is decoded a cycle ahead, so the loop starts with one select.
  logic walk_pick_prev;
  logic walk_pick_row;

  always_comb begin
    walk_start = walk_cur;
    if (walk_pick_prev) begin
      walk_start = walk_prev;
    end else if (walk_pick_row) begin
      walk_start = s3_row_walk;
    end
  end

  // Context for the pass behind
  logic       walk_cur_valid_next;
  logic [7:0] walk_cur_conn_next;
  logic       walk_prev_valid_next;
  logic [7:0] walk_prev_conn_next;

  always_comb begin
    walk_cur_valid_next  = walk_cur_valid;
    walk_cur_conn_next   = walk_cur_conn;
    walk_prev_valid_next = walk_prev_valid;
    walk_prev_conn_next  = walk_prev_conn;
    if (walk_switch) begin
      walk_cur_valid_next = 1'b1;
      walk_cur_conn_next  = s3_conn;
      if (!walk_match_cur) begin
        walk_prev_valid_next = walk_cur_valid;
        walk_prev_conn_next  = walk_cur_conn;
      end
    end
    if (walk_clearing) begin
      if (walk_match_cur) begin
        walk_cur_valid_next = 1'b0;
      end
      if (walk_match_prev) begin
        walk_prev_valid_next = 1'b0;
      end
    end
  end

  logic walk_match_cur_next;
  logic walk_match_prev_next;
  logic walk_leave_next;

  assign walk_match_cur_next  = walk_cur_valid_next & (walk_cur_conn_next == pass_conn);
  assign walk_match_prev_next = walk_prev_valid_next & (walk_prev_conn_next == pass_conn);
  assign walk_leave_next      = take & pass_seg_first & ~pass_clear & ~walk_match_cur_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_match_cur  <= 1'b0;
      walk_match_prev <= 1'b0;
      walk_pick_prev  <= 1'b0;
      walk_pick_row   <= 1'b0;
    end else begin
      if (take) begin
        walk_match_cur  <= walk_match_cur_next;
        walk_match_prev <= walk_match_prev_next;
      end
      walk_pick_prev <= walk_leave_next & walk_match_prev_next;
      walk_pick_row  <= walk_leave_next & ~walk_match_prev_next;
    end
  end

  // ==========================================================================
  // Field chain
  // ==========================================================================

  // The skip after a field read is one of a few kinds, set by the position
  // and path alone. Every quad's next read is formed for every kind from
  // the stage registers, so the walk state only picks a kind for each read
  // count and the chain over quads is a plain AND-OR.
  localparam int KindCount = 8;

  localparam int SKIP_NONE         = 0;
  localparam int SKIP_ONE          = 1;
  localparam int SKIP_NINE         = 2;
  localparam int SKIP_ATTRIBUTES   = 3;
  localparam int SKIP_OPAQUE       = 4;
  localparam int SKIP_OPAQUE_ONE   = 5;
  localparam int SKIP_OPAQUE_FOUR  = 6;
  localparam int SKIP_LAST         = 7;

  function automatic logic [KindCount-1:0] field_kind(input logic frame, input logic reply,
                                                      input logic [3:0] pos);
    logic [KindCount-1:0] kind;
    kind = '0;
    if (!frame) begin
      case (pos)
        4'd0, 4'd1: kind[SKIP_NONE] = 1'b1;
        default: begin
          if (!reply) begin
            case (pos)
              4'd2, 4'd3, 4'd4: kind[SKIP_NONE]        = 1'b1;
              4'd5:             kind[SKIP_ONE]         = 1'b1;
              4'd6:             kind[SKIP_OPAQUE_ONE]  = 1'b1;
              4'd7:             kind[SKIP_OPAQUE]      = 1'b1;
              4'd8:             kind[SKIP_OPAQUE_FOUR] = 1'b1;
              default:          kind[SKIP_LAST]        = 1'b1;
            endcase
          end else begin
            case (pos)
              4'd2:       kind[SKIP_ONE]        = 1'b1;
              4'd3:       kind[SKIP_OPAQUE]     = 1'b1;
              4'd4, 4'd5: kind[SKIP_NONE]       = 1'b1;
              4'd6:       kind[SKIP_ATTRIBUTES] = 1'b1;
              default:    kind[SKIP_LAST]       = 1'b1;
            endcase
          end
        end
      endcase
    end else begin
      case (pos)
        4'd0, 4'd3:       kind[SKIP_ONE]  = 1'b1;
        4'd4:             kind[SKIP_NINE] = 1'b1;
        4'd1, 4'd2, 4'd5: kind[SKIP_NONE] = 1'b1;
        default:          kind[SKIP_LAST] = 1'b1;
      endcase
    end
    return kind;
  endfunction

  logic [1:0]  quad_rank [4];
  logic [2:0]  valid_total;
  logic [3:0]  in_pass;
  logic [3:0]  new_walk;
  logic [1:0]  region [4];
  logic        final_pass;
  logic        reply_old;
  logic        reply_new;

  logic [3:0]  hit;
  logic [3:0]  field_pos [4];
  logic [3:0]  field_reply;
  logic        walk_ended;
  logic        walk_ended_start;
  walk_state_t walk_chain;

  // The walk ahead of the pass has ended
  assign walk_ended_start = walk_start.pos == POS_DONE;

  // Rank of each quad among the valid quads of the pass
  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int quad = 0; quad < 4; quad++) begin
      quad_rank[quad] = running[1:0];
      running         = running + 3'(s3_valid_quads[quad]);
      in_pass[quad]   = (quad / FIELD_SLOTS) == int'(walk_pass);
    end
    valid_total = running;
    final_pass  = (int'(walk_pass) == Passes - 1) || (s3_valid_quads == 4'd0);
  end

  // Quads from a record start onward belong to the new walk, and a read
  // only leads to a quad with no record start in between
  always_comb begin
    logic       seen;
    logic [1:0] starts;
    seen   = 1'b0;
    starts = 2'd0;
    for (int quad = 0; quad < 4; quad++) begin
      if (s3_first[quad] && in_pass[quad]) begin
        starts = starts + 2'd1;
      end
      seen           = seen | (s3_first[quad] & in_pass[quad]);
      new_walk[quad] = seen;
      region[quad]   = starts;
    end
  end

  // Path of a new RPC record, from its msg_type word
  always_comb begin
    logic [1:0] first_rank;
    first_rank = 2'd0;
    reply_new  = 1'b0;
    for (int quad = 0; quad < 4; quad++) begin
      if (in_pass[quad] && s3_first[quad]) begin
        first_rank = quad_rank[quad];
      end
    end
    for (int quad = 0; quad < 4; quad++) begin
      if (in_pass[quad] && s3_valid_quads[quad] && new_walk[quad]
          && {1'b0, quad_rank[quad]} == {1'b0, first_rank} + 3'd1) begin
        reply_new = s3_reply_word[quad];
      end
    end
  end

  // Next read after a read at each quad, for each skip kind
  logic [3:0] kind_next   [4][KindCount];
  logic [7:0] kind_target [4][KindCount];

  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      for (int kind = 0; kind < KindCount; kind++) begin
        logic [7:0] skip;
        logic [7:0] rank;
        case (kind)
          SKIP_NONE:        skip = 8'd0;
          SKIP_ONE:         skip = 8'd1;
          SKIP_NINE:        skip = 8'd9;
          SKIP_ATTRIBUTES:  skip = s3_zero_word[quad] ? 8'd2 : 8'd23;
          SKIP_OPAQUE:      skip = {1'b0, s3_quarter[quad]};
          SKIP_OPAQUE_ONE:  skip = {1'b0, s3_quarter[quad]} + 8'd1;
          default:          skip = {1'b0, s3_quarter[quad]} + 8'd4;
        endcase
        rank                    = {6'd0, quad_rank[quad]} + 8'd1 + skip;
        kind_target[quad][kind] = final_pass ? rank - {5'd0, valid_total} : rank;
        for (int later = 0; later < 4; later++) begin
          kind_next[quad][kind][later] = kind != SKIP_LAST && later > quad
                                       && s3_valid_quads[later] && in_pass[later]
                                       && region[later] == region[quad]
                                       && skip == {6'd0, quad_rank[later]} - {6'd0, quad_rank[quad]} - 8'd1;
        end
      end
    end
  end

  // Entry of the walk in progress
  // The entry is decoded from each of the three possible start states, and
  // the decoded source select only picks one, so the select's fanout stays
  // ahead of the chain.
  walk_state_t          source_walk  [3];
  logic [3:0]           source_entry [3];
  logic                 source_reply [3];
  logic [KindCount-1:0] source_kind  [3][4];
  logic [3:0]           old_entry;
  logic [KindCount-1:0] kind_old [4];
  logic [KindCount-1:0] kind_new [4];
  logic [KindCount-1:0] kind_read [4][4];

  assign source_walk[0] = walk_cur;
  assign source_walk[1] = walk_prev;
  assign source_walk[2] = s3_row_walk;

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      walk_state_t from;
      logic        in_beat;
      logic        reply;
      from    = source_walk[source];
      in_beat = from.target[7:2] == 6'd0;
      reply   = from.reply;
      for (int quad = 0; quad < 4; quad++) begin
        logic old_quad;
        old_quad                   = in_pass[quad] & s3_valid_quads[quad] & ~new_walk[quad];
        source_entry[source][quad] = old_quad && from.pos != POS_DONE && in_beat
                                   && from.target[1:0] == quad_rank[quad];
        // xid and msg_type are adjacent, so msg_type's quad follows from
        // the start state alone
        if (old_quad && in_beat
            && ((from.pos == 4'd0 && {1'b0, from.target[1:0]} + 3'd1 == {1'b0, quad_rank[quad]})
             || (from.pos == 4'd1 && from.target[1:0] == quad_rank[quad]))) begin
          reply = s3_reply_word[quad];
        end
      end
      source_reply[source] = reply;
      for (int count = 0; count < 4; count++) begin
        source_kind[source][count] = field_kind(s3_frame, reply, from.pos + 4'(count));
      end
    end
  end

  always_comb begin
    logic [1:0] source;
    source = walk_pick_prev ? 2'd1 : walk_pick_row ? 2'd2 : 2'd0;
    old_entry = source_entry[source];
    reply_old = source_reply[source];
    for (int count = 0; count < 4; count++) begin
      kind_old[count] = source_kind[source][count];
      kind_new[count] = field_kind(s3_frame, reply_new, 4'(count));
    end
    for (int quad = 0; quad < 4; quad++) begin
      for (int count = 0; count < 4; count++) begin
        kind_read[quad][count] = new_walk[quad] ? kind_new[count] : kind_old[count];
      end
    end
  end

  // Reads of the pass, as one-hot read counts per quad
  logic [3:0] arrive [4];

  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      arrive[quad] = 4'd0;
      if (in_pass[quad] && s3_first[quad]) begin
        arrive[quad][0] = 1'b1;
      end else begin
        arrive[quad][0] = old_entry[quad];
        for (int earlier = 0; earlier < quad; earlier++) begin
          for (int count = 1; count < 4; count++) begin
            for (int index = 0; index < KindCount; index++) begin
              if (arrive[earlier][count-1] && kind_read[earlier][count-1][index]
                  && kind_next[earlier][index][quad]) begin
                arrive[quad][count] = 1'b1;
              end
            end
          end
        end
      end
    end
  end

  // Field position and path at each quad, and the state after the last read
  always_comb begin
    logic                 later_hit;
    logic [3:0]           base;
    logic [3:0]           reads;
    logic [KindCount-1:0] kind;
    logic [7:0]           target;
    later_hit  = 1'b0;
    walk_chain = walk_start;
    walk_chain.reply  = reply_old;
    walk_chain.target = final_pass ? walk_start.target - {5'd0, valid_total} : walk_start.target;
    walk_ended = walk_ended_start;
    for (int quad = 3; quad >= 0; quad--) begin
      hit[quad]         = arrive[quad] != 4'd0;
      field_reply[quad] = new_walk[quad] ? reply_new : reply_old;
      base              = new_walk[quad] ? 4'd0 : walk_start.pos;
      reads             = 4'd0;
      kind              = '0;
      for (int count = 0; count < 4; count++) begin
        if (arrive[quad][count]) begin
          reads = reads | 4'(count);
          kind  = kind | kind_read[quad][count];
        end
      end
      field_pos[quad] = base + reads;
      target = 8'd0;
      for (int index = 0; index < KindCount; index++) begin
        if (kind[index]) begin
          target = target | kind_target[quad][index];
        end
      end
      if (hit[quad] && !later_hit) begin
        walk_chain.pos    = kind[SKIP_LAST] ? field_pos[quad] : field_pos[quad] + 4'd1;
        walk_chain.reply  = field_reply[quad];
        walk_chain.target = target;
        walk_ended        = kind[SKIP_LAST];
      end
      later_hit = later_hit | hit[quad];
    end
  end

  // ==========================================================================
  // Walk state update
  // ==========================================================================

  walk_state_t walk_next;
  logic        walk_active_end;

  // An early break of a record begun before the beat is judged on the walk
  // ahead of the beat, and counts only while that walk is live. A record
  // whose first word is in the beat walks within it, so its break counts
  // from s3_started. A beat of more words than slots takes several passes,
  // and the walk ahead of it is then the one that its first pass found.
  logic early_walk_live;

  if (Passes > 1) begin : g_passes
    logic beat_walk_live;

    always_ff @(posedge clk) begin
      if (s3_valid && walk_pass == 2'd0) begin
        beat_walk_live <= ~walk_ended_start;
      end
    end

    assign early_walk_live = (walk_pass == 2'd0) ? ~walk_ended_start : beat_walk_live;
  end else begin : g_one_pass
    assign early_walk_live = ~walk_ended_start;
  end

  // Further passes are needed only while a header is being walked
  assign last_pass = final_pass || (walk_ended_start && s3_first == 4'd0);
  assign hold      = s3_valid & ~last_pass;

  // The target of a finished walk is never read, so it is left as formed
  always_comb begin
    walk_next       = walk_chain;
    walk_active_end = !walk_ended;
    if (walk_ended) begin
      walk_next.pos = POS_DONE;
    end
    if (last_pass) begin
      if (s3_stop || s3_lost) begin
        walk_next.pos = POS_DONE;
      end
    end
    if (s3_clear) begin
      walk_next     = '0;
      walk_next.pos = POS_DONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_cur_valid  <= 1'b0;
      walk_prev_valid <= 1'b0;
      walk_pass       <= 2'd0;
    end else begin
      walk_cur_valid  <= walk_cur_valid_next;
      walk_prev_valid <= walk_prev_valid_next;
      if (s3_valid) begin
        walk_pass <= last_pass ? 2'd0 : walk_pass + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_cur_conn  <= walk_cur_conn_next;
    walk_prev_conn <= walk_prev_conn_next;
    if (walk_pick_prev || walk_pick_row) begin
      walk_prev <= walk_cur;
    end
    if (s3_valid && !s3_clear) begin
      walk_cur <= walk_next;
    end
  end

  // ==========================================================================
  // Word checks and body counts, formed beside the chain
  // ==========================================================================

  typedef struct packed {
    logic zero;
    logic one;
    logic two;
    logic three;
    logic seven;
    logic nfs_program;
    logic over_opaque;
    logic over_handle;
    logic magic;
    logic read_cmd;
    logic write_cmd;
    logic response;
    logic read_size;
    logic write_size;
    logic read_short;
    logic write_short;
  } word_check_t;

  logic [15:0] s3_read_skip  [4];
  logic [15:0] s3_write_skip [4];

  word_check_t s3_check [4];
  logic [4:0]  s3_count [LANES];
  logic [3:0]  s3_end_hit;

  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      logic [31:0] word;
      word_check_t is;
      word = s3_word[quad];
      is.zero        = word == 32'd0;
      is.one         = word == 32'd1;
      is.two         = word == 32'd2;
      is.three       = word == 32'd3;
      is.seven       = word == 32'd7;
      is.nfs_program = word == NFS_PROGRAM;
      is.over_opaque = word > 32'(OPAQUE_LIMIT);
      is.over_handle = word > 32'(HANDLE_LIMIT);
      is.magic       = word == SMB2_MAGIC;
      is.read_cmd    = word[15:0] == 16'd8;
      is.write_cmd   = word[15:0] == 16'd9;
      is.response    = word[0];
      is.read_size   = word[15:0] == 16'd17;
      is.write_size  = word[15:0] == 16'd49;
      is.read_short  = word[23:16] < 8'd80;
      is.write_short = word[31:16] < 16'd112;
      s3_check[quad]      = is;
      s3_read_skip[quad]  = {8'd0, word[23:16]} - 16'd72;
      s3_write_skip[quad] = word[31:16] - 16'd72;
      s3_end_hit[quad] = hit[quad] & in_pass[quad]
                       & (s3_frame ? field_pos[quad] == 4'd6
                                   : field_pos[quad] == (field_reply[quad] ? 4'd7 : 4'd9));
    end
  end

  // Body bytes up to and including each lane, summed over distances 1, 2, 4
  // and 8
  always_comb begin
    logic [4:0] level [5][LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      level[0][lane] = {4'd0, s3_body[lane]};
    end
    for (int step = 0; step < 4; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        level[step+1][lane] = level[step][lane];
        if (lane >= (1 << step)) begin
          level[step+1][lane] = level[step][lane] + level[step][lane - (1 << step)];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      s3_count[lane] = level[4][lane];
    end
  end

  // ==========================================================================
  // Capture stage registers
  // ==========================================================================

  logic                    s4_valid;
  logic                    s4_seg_first;
  logic                    s4_clear;
  logic                    s4_eos;
  logic [7:0]              s4_conn;
  logic                    s4_frame;
  logic [127:0]            s4_data;
  logic [31:0]             s4_word  [4];
  logic [4:0]              s4_lane_count [4];
  word_check_t             s4_check [4];
  logic [15:0]             s4_read_skip  [4];
  logic [15:0]             s4_write_skip [4];
  logic [3:0]              s4_hit;
  logic [3:0]              s4_end_hit;
  logic [3:0]              s4_first;
  logic [3:0]              s4_pos   [4];
  logic [3:0]              s4_reply;
  logic [15:0]             s4_body;
  logic [4:0]              s4_count [LANES];
  logic                    s4_rec_end;
  logic                    s4_break;
  logic                    s4_early;
  logic                    s4_unstarted;
  logic [1:0]              s4_breaks;
  logic                    s4_lost;
  delin_state_t            s4_delin;
  logic [8*HIST_BYTES-1:0] s4_hist;
  walk_state_t             s4_walk;
  capture_state_t          s4_row_capture;
  logic [3:0]              hit_seen;
  logic [3:0]              end_seen;
  logic [3:0]              pos_seen [4];
  logic [3:0]              reply_seen;
  logic                    cfg_enable_q;

  // Reads of earlier passes of the same beat
  always_ff @(posedge clk) begin
    if (!rst_n || !s3_valid || last_pass) begin
      hit_seen <= 4'd0;
      end_seen <= 4'd0;
    end else begin
      hit_seen <= hit_seen | (hit & in_pass);
      end_seen <= end_seen | s3_end_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int quad = 0; quad < 4; quad++) begin
      if (s3_valid && in_pass[quad]) begin
        pos_seen[quad]   <= field_pos[quad];
        reply_seen[quad] <= field_reply[quad];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid     <= 1'b0;
      cfg_enable_q <= 1'b0;
    end else begin
      s4_valid     <= s3_valid & last_pass;
      cfg_enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    s4_seg_first   <= s3_seg_first;
    s4_clear       <= s3_clear;
    s4_eos         <= s3_eos;
    s4_conn        <= s3_conn;
    s4_frame       <= s3_frame;
    s4_data        <= s3_data;
    s4_first       <= s3_first;
    s4_body        <= s3_body;
    s4_rec_end     <= s3_rec_end;
    s4_break       <= s3_break & (walk_active_end | s3_unstarted);
    s4_early       <= s3_early & (early_walk_live | s3_unstarted | s3_started);
    s4_unstarted   <= s3_unstarted;
    s4_breaks      <= s3_breaks;
    s4_lost        <= s3_lost;
    s4_delin       <= s3_delin;
    if (s3_far_reload) begin
      s4_delin.remain[31:6] <= reload_upper;
    end
    s4_hist        <= s3_hist;
    s4_walk        <= walk_next;
    s4_row_capture <= s3_row_capture;
    s4_end_hit     <= s3_end_hit | end_seen;
    for (int lane = 0; lane < LANES; lane++) begin
      s4_count[lane] <= s3_count[lane];
    end
    for (int quad = 0; quad < 4; quad++) begin
      s4_word[quad]       <= s3_word[quad];
      s4_check[quad]      <= s3_check[quad];
      s4_read_skip[quad]  <= s3_read_skip[quad];
      s4_write_skip[quad] <= s3_write_skip[quad];
      s4_lane_count[quad] <= s3_count[s3_lane[quad]];
      s4_hit[quad]        <= in_pass[quad] ? hit[quad] : hit_seen[quad];
      s4_pos[quad]        <= in_pass[quad] ? field_pos[quad] : pos_seen[quad];
      s4_reply[quad]      <= in_pass[quad] ? field_reply[quad] : reply_seen[quad];
    end
  end

  // ==========================================================================
  // Captured fields of the current connection
  // ==========================================================================

  logic           cap_cur_valid;
  logic [7:0]     cap_cur_conn;
  capture_state_t cap_cur;
  logic           cap_prev_valid;
  logic [7:0]     cap_prev_conn;
  capture_state_t cap_prev;
  logic           cap_switch;
  logic           cap_clearing;
  logic           cap_match_cur;
  logic           cap_match_prev;
  capture_state_t cap_in;

  assign cap_switch   = s4_valid & s4_seg_first & ~s4_clear;
  assign cap_clearing = s4_valid & s4_clear;

  // A clear looks at the state it removes, to close an open payload. The
  // source is decoded a cycle ahead, so the loop starts with one select.
  // Copy 0 selects the payload progress and copy 1 the header fields. Copy
  // 1 is stored inverted and written in another form, so that synthesis
  // keeps both copies.
  logic [1:0] cap_prev_store;
  logic [1:0] cap_row_store;
  logic [1:0] cap_pick_prev;
  logic [1:0] cap_pick_row;

  assign cap_pick_prev = cap_prev_store ^ 2'b10;
  assign cap_pick_row  = cap_row_store ^ 2'b10;

  always_comb begin
    cap_in = cap_cur;
    if (cap_pick_prev[1]) begin
      cap_in = cap_prev;
    end else if (cap_pick_row[1]) begin
      cap_in = s4_row_capture;
    end
    if (cap_pick_prev[0]) begin
      cap_in.pay_active = cap_prev.pay_active;
      cap_in.pay_skip   = cap_prev.pay_skip;
      cap_in.pay_left   = cap_prev.pay_left;
      cap_in.pay_seq    = cap_prev.pay_seq;
    end else if (cap_pick_row[0]) begin
      cap_in.pay_active = s4_row_capture.pay_active;
      cap_in.pay_skip   = s4_row_capture.pay_skip;
      cap_in.pay_left   = s4_row_capture.pay_left;
      cap_in.pay_seq    = s4_row_capture.pay_seq;
    end else begin
      cap_in.pay_active = cap_cur.pay_active;
      cap_in.pay_skip   = cap_cur.pay_skip;
      cap_in.pay_left   = cap_cur.pay_left;
      cap_in.pay_seq    = cap_cur.pay_seq;
    end
  end

  // Context for the pass behind
  logic       cap_cur_valid_next;
  logic [7:0] cap_cur_conn_next;
  logic       cap_prev_valid_next;
  logic [7:0] cap_prev_conn_next;

  always_comb begin
    cap_cur_valid_next  = cap_cur_valid;
    cap_cur_conn_next   = cap_cur_conn;
    cap_prev_valid_next = cap_prev_valid;
    cap_prev_conn_next  = cap_prev_conn;
    if (cap_switch) begin
      cap_cur_valid_next = 1'b1;
      cap_cur_conn_next  = s4_conn;
      if (!cap_match_cur) begin
        cap_prev_valid_next = cap_cur_valid;
        cap_prev_conn_next  = cap_cur_conn;
      end
    end
    if (cap_clearing) begin
      if (cap_match_cur) begin
        cap_cur_valid_next = 1'b0;
      end
      if (cap_match_prev) begin
        cap_prev_valid_next = 1'b0;
      end
    end
  end

  logic cap_match_cur_next;
  logic cap_match_prev_next;
  logic cap_leave_next;

  assign cap_match_cur_next  = cap_cur_valid_next & (cap_cur_conn_next == s3_conn);
  assign cap_match_prev_next = cap_prev_valid_next & (cap_prev_conn_next == s3_conn);
  assign cap_leave_next      = s3_valid & last_pass & (s3_seg_first | s3_clear) & ~cap_match_cur_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_match_cur  <= 1'b0;
      cap_match_prev <= 1'b0;
      cap_prev_store <= 2'b10;
      cap_row_store  <= 2'b10;
    end else begin
      cap_match_cur  <= cap_match_cur_next;
      cap_match_prev <= cap_match_prev_next;
      cap_prev_store <= {~cap_leave_next | ~cap_match_prev_next, cap_leave_next & cap_match_prev_next};
      cap_row_store  <= {~cap_leave_next | cap_match_prev_next, cap_leave_next & ~cap_match_prev_next};
    end
  end

  // ==========================================================================
  // Field checks
  // ==========================================================================

  capture_state_t cap_walk;
  logic           placeable;
  logic [31:0]    place_id;
  logic           place_write;
  logic           walk_error;
  logic           old_ok;

  // old_ok is the walk's ok ahead of the beat's last record start, which is
  // the open record's own when a new record follows it in the beat.
  always_comb begin
    cap_walk     = cap_in;
    placeable    = 1'b0;
    place_id     = cap_in.xfer_id;
    place_write  = 1'b0;
    walk_error   = 1'b0;
    old_ok       = cap_in.ok;
    for (int quad = 0; quad < 4; quad++) begin
      word_check_t is;
      logic [3:0]  pos;
      logic        check;
      logic        over;
      is    = s4_check[quad];
      pos   = s4_pos[quad];
      check = 1'b1;
      over  = 1'b0;
      if (s4_first[quad]) begin
        old_ok                 = cap_walk.ok;
        cap_walk.ok            = 1'b1;
        cap_walk.status_zero   = 1'b0;
        cap_walk.cmd_read      = 1'b0;
        cap_walk.cmd_write     = 1'b0;
        cap_walk.flag_response = 1'b0;
      end
      if (s4_hit[quad]) begin
        if (!s4_frame) begin
          case (pos)
            4'd0: cap_walk.xfer_id = s4_word[quad];
            4'd1: check = is.zero | is.one;
            default: begin
              if (!s4_reply[quad]) begin
                case (pos)
                  4'd2: check = is.two;
                  4'd3: check = is.nfs_program;
                  4'd4: check = is.three;
                  4'd5: check = is.seven;
                  4'd6, 4'd7: over = is.over_opaque;
                  4'd8: over = is.over_handle;
                  default: check = 1'b1;
                endcase
              end else begin
                case (pos)
                  4'd2, 4'd4, 4'd5: check = is.zero;
                  4'd3: over = is.over_opaque;
                  4'd6: check = is.zero | is.one;
                  default: check = 1'b1;
                endcase
              end
            end
          endcase
        end else begin
          case (pos)
            4'd0: check = is.magic;
            4'd1: cap_walk.status_zero = is.zero;
            4'd2: begin
              cap_walk.cmd_read  = is.read_cmd;
              cap_walk.cmd_write = is.write_cmd;
            end
            4'd3: cap_walk.flag_response = is.response;
            4'd4: begin
              cap_walk.xfer_id = s4_word[quad];
              check = (cap_walk.cmd_read & cap_walk.flag_response & cap_walk.status_zero)
                    | (cap_walk.cmd_write & ~cap_walk.flag_response);
            end
            4'd5: begin
              if (cap_walk.cmd_write) begin
                check = is.write_size;
                over  = is.write_short;
                cap_walk.data_skip = s4_write_skip[quad];
              end else begin
                check = is.read_size;
                over  = is.read_short;
                cap_walk.data_skip = s4_read_skip[quad];
              end
            end
            default: check = 1'b1;
          endcase
        end
        if (cap_walk.ok && check && over) begin
          walk_error = 1'b1;
        end
        // A short record's header can end before the next record starts
        // in the same beat, so its fields are taken here.
        if (cap_walk.ok && s4_end_hit[quad]) begin
          placeable    = 1'b1;
          place_id     = cap_walk.xfer_id;
          place_write  = s4_frame ? cap_walk.cmd_write : ~s4_reply[quad];
          if (!s4_frame) begin
            cap_walk.cmd_write = ~s4_reply[quad];
          end
        end
        cap_walk.ok = cap_walk.ok & check & ~over & ~s4_end_hit[quad];
      end
    end
  end

  // ==========================================================================
  // Header complete
  // ==========================================================================

  logic        start;
  logic [1:0]  end_quad;
  logic [31:0] length;

  always_comb begin
    end_quad = 2'd0;
    for (int quad = 0; quad < 4; quad++) begin
      if (s4_end_hit[quad]) begin
        end_quad = 2'(quad);
      end
    end
  end

  assign length     = s4_word[end_quad];
  assign start = s4_valid & placeable & cfg_enable_q;

  // The header is registered before the descriptor queue and the lookup
  // request, which costs one cycle of descriptor latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      hdr_smb    <= s4_frame;
      hdr_write  <= place_write;
      hdr_conn   <= s4_conn;
      hdr_id     <= place_id;
      hdr_length <= length;
    end
  end

  // ==========================================================================
  // Payload lanes
  // ==========================================================================

  // Both cases are formed in full, the payload that starts in this pass and
  // the one that continues, and start picks one at the end.
  typedef struct packed {
    logic        open;
    logic        ends;
    logic [15:0] mask;
    logic [31:0] left;
    logic [16:0] skip;
  } lanes_t;

  // Lane tests use five-bit counts, and the wide results only feed state
  function automatic lanes_t payload_lanes(input logic open, input logic far, input logic [4:0] low,
                                           input logic [16:0] base, input logic [31:0] count,
                                           input logic [15:0] body, input logic [5*LANES-1:0] counts,
                                           input logic [4:0] total);
    lanes_t      result;
    logic        narrow;
    logic [5:0]  high;
    logic [4:0]  avail;
    logic [15:0] mask;
    narrow = count[31:5] == 27'd0;
    high  = narrow ? {1'b0, low} + {1'b0, count[4:0]} : 6'd63;
    for (int lane = 0; lane < LANES; lane++) begin
      mask[lane] = open && !far && body[lane] && (counts[5*lane +: 5] > low)
                 && ({1'b0, counts[5*lane +: 5]} <= high);
    end
    result.mask = mask;
    avail       = (!far && total > low) ? total - low : 5'd0;
    result.ends = narrow && (count[4:0] <= avail);
    result.left = result.ends ? 32'd0 : minus_small(count, {1'b0, avail});
    result.skip = (base > {12'd0, total}) ? base - {12'd0, total} : 17'd0;
    result.open = open;
    return result;
  endfunction

  // Bytes from word 17 to the SMB2 data, found without the check chain
  logic [15:0] start_skip;

  always_comb begin
    logic write;
    write      = cap_in.cmd_write;
    start_skip = cap_in.data_skip;
    for (int quad = 0; quad < 4; quad++) begin
      word_check_t is;
      is = s4_check[quad];
      if (s4_hit[quad] && s4_pos[quad] == 4'd2) begin
        write = is.write_cmd;
      end
    end
    for (int quad = 0; quad < 4; quad++) begin
      if (s4_hit[quad] && s4_pos[quad] == 4'd5) begin
        start_skip = write ? s4_write_skip[quad] : s4_read_skip[quad];
      end
    end
  end

  lanes_t      go_on;
  lanes_t      fresh;
  lanes_t      pay;
  logic [15:0] skip_bytes;
  logic [15:0] pay_mask;
  logic        cut;
  logic        close;

  assign skip_bytes = s4_frame ? start_skip : 16'd0;

  logic [5:0]  fresh_low;
  logic        fresh_far;
  logic        go_on_far;

  assign fresh_low = {1'b0, s4_lane_count[end_quad]} + {1'b0, skip_bytes[4:0]};
  assign fresh_far = (skip_bytes[15:5] != 11'd0) || (fresh_low > 6'd16);
  assign go_on_far = (cap_in.pay_skip[15:5] != 11'd0) || (cap_in.pay_skip[4:0] > 5'd16);

  logic [5*LANES-1:0] s4_counts;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      s4_counts[5*lane +: 5] = s4_count[lane];
    end
  end

  assign go_on = payload_lanes(cap_in.pay_active, go_on_far, cap_in.pay_skip[4:0],
                               {1'b0, cap_in.pay_skip}, cap_in.pay_left,
                               s4_body, s4_counts, s4_count[LANES-1]);
  assign fresh = payload_lanes(length != 32'd0, fresh_far, fresh_low[4:0],
                               {12'd0, s4_lane_count[end_quad]} + {1'b0, skip_bytes},
                               length, s4_body, s4_counts, s4_count[LANES-1]);
  assign pay   = start ? fresh : go_on;

  assign pay_mask = pay.mask;
  assign cut      = pay.open & ~pay.ends & s4_rec_end;
  assign close    = pay.open & (pay.ends | s4_rec_end | s4_lost);

  // ==========================================================================
  // Capture state update
  // ==========================================================================

  capture_state_t cap_next;
  logic           clear_close;

  // A clear closes an open payload with an empty last entry, so that the
  // FIFO's per-connection payload state ends with it.
  assign clear_close = s4_clear & cap_in.pay_active;

  always_comb begin
    cap_next            = cap_walk;
    cap_next.pay_active = pay.open & ~close;
    cap_next.pay_skip   = pay.skip[15:0];
    cap_next.pay_left   = pay.left;
    if (start) begin
      cap_next.pay_seq = next_seq;
    end
    if (s4_clear) begin
      cap_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_cur_valid  <= 1'b0;
      cap_prev_valid <= 1'b0;
    end else begin
      cap_cur_valid  <= cap_cur_valid_next;
      cap_prev_valid <= cap_prev_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    cap_cur_conn  <= cap_cur_conn_next;
    cap_prev_conn <= cap_prev_conn_next;
    if (cap_switch && !cap_match_cur) begin
      cap_prev <= cap_cur;
    end
    if (s4_valid && !s4_clear) begin
      cap_cur <= cap_next;
    end
  end

  // ==========================================================================
  // Row write
  // ==========================================================================

  assign wr_valid = s4_valid & (s4_eos | s4_clear);
  assign wr_conn  = s4_conn;
  assign wr_clear = s4_clear;
  assign wr_row   = pack_row(s4_hist, s4_delin, s4_walk, cap_next);

  // ==========================================================================
  // Payload entry, one per ingress beat
  // ==========================================================================

  logic        entry_last;
  logic [3:0]  entry_seq;

  assign parse_leave = s4_valid;
  assign entry_last  = close | clear_close;
  assign entry_seq   = start ? next_seq : cap_in.pay_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid  <= 1'b0;
      pipe_leave <= 1'b0;
    end else begin
      pipe_leave <= s4_valid;
      sel_valid  <= s4_valid & ((pay_mask != 16'd0) | entry_last);
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && (pay_mask != 16'd0 || close || clear_close)) begin
      sel_seq <= entry_seq;
    end
    if (s4_valid) begin
      sel_data <= s4_data;
      sel_mask <= pay_mask;
      sel_conn <= s4_conn;
      sel_last <= entry_last;
    end
  end

  // ==========================================================================
  // Error events
  // ==========================================================================

  // Up to six errors can be found in one cycle, two of them grid breaks of
  // records that start in the beat, and each becomes its own one-cycle
  // pulse.
  logic [3:0] error_found;
  logic [3:0] error_found_q;
  logic [1:0] record_found;
  logic [1:0] record_found_q;
  logic [2:0] errors_counted;
  logic [5:0] errors_pending;
  logic [5:0] errors_left;
  logic       break_error;
  logic       cut_error;

  // A break before the record's first word finds the walk state and ok of
  // the record before, so it counts whatever they show.
  assign break_error  = (s4_break & (cap_walk.ok | s4_unstarted) & ~placeable) | (s4_early & (old_ok | s4_unstarted));
  // An RPC reply is walked as a READ reply whatever it answers, so its
  // length can be arbitrary and a cut payload counts no error.
  assign cut_error    = cut & (s4_frame | (start ? place_write : cap_in.cmd_write));
  // A clear's pass ends the state that it removes without an error
  assign error_found  = (s4_valid & ~s4_clear) ? {s4_lost, walk_error, cut_error, break_error} : 4'd0;
  assign record_found = (s4_valid & ~s4_clear) ? s4_breaks : 2'd0;

  // The errors found arrive late, so they are counted into the backlog one
  // cycle later and only their OR reaches evt_error in time. errors_left is
  // the backlog after this cycle's pulse, as if counted at once.
  assign errors_counted = 3'(error_found_q[0]) + 3'(error_found_q[1])
                        + 3'(error_found_q[2]) + 3'(error_found_q[3]) + 3'(record_found_q);
  assign errors_left    = errors_pending + 6'(errors_counted)
                        - 6'((errors_pending != 6'd0) || (errors_counted != 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_found_q  <= 4'd0;
      record_found_q <= 2'd0;
      errors_pending <= 6'd0;
      evt_error      <= 1'b0;
    end else begin
      error_found_q  <= error_found;
      record_found_q <= record_found;
      errors_pending <= errors_left;
      evt_error      <= (errors_left != 6'd0) | (error_found != 4'd0) | (record_found != 2'd0);
    end
  end

  // Backlog limit
  // A stream of short fragments that break the word grid can find about two
  // errors a beat, against one pulse a cycle, so the ingress pins close
  // while eight or more wait. The beats already accepted go on, and at most
  // eight of them can add six errors each before the pins stop taking beats.
  assign error_backlog = errors_pending >= 6'd8;

endmodule
