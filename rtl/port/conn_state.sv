// ============================================================================
// conn_state.sv : connection rows, write buffer and pipeline entry
// ============================================================================
//
// Row layout (one row per connection, written whole, read at each sos and clear)
//
//   Memory    Bits      Field
//   u_hdr_a   127:40    last 11 stream bytes before the row's next beat
//   u_hdr_a   39:8      bytes to the next framing event (remain)
//   u_hdr_a   7:6       word grid of the open record, lane modulo 4
//   u_hdr_a   5         framing type (0 RPC, 1 SMB Direct)
//   u_hdr_a   4         framing type known
//   u_hdr_a   3         framing lost
//   u_hdr_a   2         inside a fragment (first header seen)
//   u_hdr_a   1         current fragment carries no data
//   u_hdr_a   0         record continues after the current fragment
//   u_state   31:0      bytes before the current fragment's data starts
//   u_state   44:32     walk position (4), reply path (1), words to next field (8)
//   u_state   45        open record has not yet given its first word
//   u_state   63:46     zero
//   u_hdr_b   105:74    transfer ID (RPC XID or SMB2 MessageId bits 31:0)
//   u_hdr_b   73:58     SMB2 DataOffset less 72, the bytes from word 17 to the data
//   u_hdr_b   57:53     walk checks (ok, status zero, READ, WRITE, response)
//   u_hdr_b   52        payload open
//   u_hdr_b   51:36     record bytes to skip before the payload
//   u_hdr_b   35:4      payload bytes left
//   u_hdr_b   3:0       descriptor sequence of the open payload
//   u_hdr_b   127:106   zero
//
// An all-zero row is a connection that has not started, which is what the
// reset sweep and the clear command write.

module conn_state
  import srp_port_pkg::*;
#(
  parameter int WB_DEPTH     = 4,
  parameter int EXTRA_PASSES = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // Beats from port_ingress
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_sos,
  input  logic         in_eos,
  input  logic [7:0]   in_conn,
  input  logic         in_frame,
  output logic         ingress_hold,

  // Connection clear
  input  logic         clr_valid,
  input  logic [7:0]   clr_conn,
  output logic         clr_done,
  output logic         evt_reserved,

  // Flow limits
  input  logic [4:0]   fifo_count,
  input  logic [3:0]   desc_outstanding,
  input  logic         stall,
  input  logic         pipe_leave,
  input  logic         parse_leave,
  input  logic         lookups_idle,

  // Beat at the read and delineator stages
  output logic         s1_valid,
  output logic         s1_sos,
  output logic         s1_clear,
  output logic [7:0]   s1_conn,
  output logic         s2_valid,
  output logic         s2_first,
  output logic         s2_clear,
  output logic         s2_sos,
  output logic         s2_eos,
  output logic [7:0]   s2_conn,
  output logic [4:0]   s2_bytes,
  output logic [4:0]   s2_count,
  output logic [4:0]   s2_mask_bytes,
  output logic [79:0]  s2_after,
  output logic [127:0] s2_data,
  output row_t         s2_row,

  // Row write from the capture stage
  input  logic         wr_valid,
  input  logic [7:0]   wr_conn,
  input  logic         wr_clear,
  input  row_t         wr_row,

  // Functional side of the memory collars
  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output row_t         mem_wdata,
  input  row_t         mem_rdata,

  // Memory test
  input  logic         bist_req,
  output logic         bist_sel,
  output logic         bist_run
);

  localparam logic [7:0] RESERVED = 8'd255;
  localparam int         CountBits = $clog2(WB_DEPTH + 1);

  // ==========================================================================
  // Reset sweep and memory test sequence
  // ==========================================================================

  logic       sweeping;
  logic [7:0] sweep_row;
  logic       bist_req_q;
  logic       bist_drain;
  logic       bist_owned;
  logic       drain_done;

  logic [3:0]           inflight;
  logic [3:0]           parsing;
  logic [3:0]           forming;
  logic [3:0]           eos_pending;
  logic [CountBits-1:0] wb_count;
  logic                 clr_pending;
  logic [7:0]           clr_pending_conn;
  logic                 take_clear;
  logic                 push;
  logic [7:0]           push_conn;
  logic                 push_clear;
  row_t                 push_row;

  assign drain_done = ~in_valid & (inflight == 4'd0) & (wb_count == '0)
                    & lookups_idle & ~clr_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping   <= 1'b1;
      sweep_row  <= 8'd0;
      bist_req_q <= 1'b0;
      bist_drain <= 1'b0;
      bist_owned <= 1'b0;
    end else begin
      bist_req_q <= bist_req;
      if (sweeping) begin
        sweep_row <= sweep_row + 8'd1;
        if (sweep_row == 8'd255) begin
          sweeping <= 1'b0;
        end
      end
      if (bist_req_q && !bist_drain && !bist_owned) begin
        bist_drain <= 1'b1;
      end
      if (bist_drain && !sweeping && drain_done) begin
        bist_drain <= 1'b0;
        bist_owned <= 1'b1;
      end
    end
  end

  // The memories stay with the test after it ends, because their contents
  // are undefined until the next reset sweep.
  assign bist_sel = bist_owned;
  assign bist_run = bist_owned;

  // ==========================================================================
  // Clear requests
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_pending      <= 1'b0;
      clr_pending_conn <= 8'd0;
    end else if (clr_valid) begin
      clr_pending      <= 1'b1;
      clr_pending_conn <= clr_conn;
    end else if (take_clear) begin
      clr_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Entry stage
  // ==========================================================================

  logic bubble;
  logic room;
  logic wb_room;
  logic reserved_beat;
  logic accept;
  logic enter_beat;
  logic read_now;
  logic read_try;
  logic clear_try;

  // Room downstream
  // Every beat inside the pipeline may still add a payload entry, and every
  // eos beat will add a buffered row write. Headers of one connection end at
  // least three beats apart, and a segment in the middle of four stages has
  // two beats or a bubble behind it, so the four parse stages can form at
  // most three descriptors.
  assign forming = (parsing > 4'd3) ? 4'd3 : parsing;
  assign room    = ({1'b0, inflight} + {1'b0, fifo_count} <= 6'd15)
                 & ({1'b0, forming} + {1'b0, desc_outstanding} <= 5'd7);
  assign wb_room = ({1'b0, wb_count} + eos_pending + {3'd0, in_eos}) <= 4'(WB_DEPTH);

  assign reserved_beat = in_conn == RESERVED;

  assign in_ready = ~sweeping & ~bist_owned & ~stall & ~bubble
                  & (reserved_beat | (room & wb_room));

  assign accept     = in_valid & in_ready;
  assign enter_beat = accept & ~reserved_beat;
  assign clear_try  = clr_pending & ~in_valid & ~sweeping & ~bist_owned & ~bubble
                    & room & ({1'b0, wb_count} + eos_pending + 4'd1 <= 4'(WB_DEPTH));
  assign take_clear = clear_try & ~stall;
  assign read_now   = (enter_beat & in_sos) | take_clear;

  // The read is issued for a waiting sos beat or clear before ready is
  // known, so the stall does not reach the macro pins. Its data is kept only
  // if the beat or clear is taken. A clear reads its own row, because its
  // pass closes the payload that the row shows open.
  assign read_try = in_valid & in_sos & ~reserved_beat & ~bubble & ~sweeping & ~bist_owned
                  & room & wb_room;

  // A clear waits behind every beat already inside port_ingress, which keeps
  // its pin ready low while the clear is pending.
  assign ingress_hold = sweeping | bist_drain | bist_owned | clr_pending;

  // Counts with and without the entering beat
  // The entry decision depends on the delineator stall, which arrives late,
  // so both sums are formed beforehand and the decision only selects.
  logic [3:0] inflight_more;
  logic [3:0] inflight_less;
  logic [3:0] parsing_more;
  logic [3:0] parsing_less;
  logic [3:0] eos_more;
  logic [3:0] eos_less;

  assign inflight_less = inflight - {3'd0, pipe_leave};
  assign inflight_more = inflight + 4'd1 - {3'd0, pipe_leave};
  assign parsing_less  = parsing - {3'd0, parse_leave};
  assign parsing_more  = parsing + 4'd1 - {3'd0, parse_leave};
  assign eos_less      = eos_pending - {3'd0, push};
  assign eos_more      = eos_pending + 4'd1 - {3'd0, push};

  // Bubble after one-beat segments and clears
  // It gives the write buffer a free memory cycle and keeps at most two
  // segment ends between a read and its forwarding stages. With extra
  // extractor passes the bubble is held through a stall, because a stalled
  // read stage does not take it and the next beat would close up behind a
  // segment end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble       <= 1'b0;
      evt_reserved <= 1'b0;
      inflight     <= 4'd0;
      parsing      <= 4'd0;
      eos_pending  <= 4'd0;
    end else begin
      if (EXTRA_PASSES == 0 || !stall) begin
        bubble <= (enter_beat & in_sos & in_eos) | take_clear;
      end
      evt_reserved <= accept & reserved_beat & in_sos;
      inflight     <= (enter_beat | take_clear) ? inflight_more : inflight_less;
      parsing      <= (enter_beat | take_clear) ? parsing_more : parsing_less;
      eos_pending  <= ((enter_beat & in_eos) | take_clear) ? eos_more : eos_less;
    end
  end

  // ==========================================================================
  // Read stage and delineator stage registers
  // ==========================================================================

  logic         s1_eos;
  logic         s1_frame;
  logic [4:0]   s1_bytes;
  logic [127:0] s1_data;
  logic         read_pending;
  row_t         merged_row;
  row_t         row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s2_valid     <= 1'b0;
      s2_first     <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (!stall) begin
        s1_valid <= enter_beat | take_clear;
        s2_valid <= s1_valid;
      end
      s2_first <= ~stall & s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_clear <= take_clear;
      s1_sos   <= in_sos;
      s1_eos   <= in_eos;
      s1_conn  <= take_clear ? clr_pending_conn : in_conn;
      s1_frame <= in_frame;
      s1_bytes <= take_clear ? 5'd0 : in_bytes;
      s1_data  <= in_data;
      s2_clear <= s1_clear;
      s2_sos   <= s1_sos;
      s2_eos   <= s1_eos;
      s2_conn  <= s1_conn;
      s2_data  <= s1_data;
    end
  end

  // Byte count copies
  // The aligner, the delineator's remainder sums, its lane masks and each
  // lane of s2_after get their own registers, marked keep. Their bits are
  // equal, and synthesis merged them into one flip-flop of about 100 loads
  // on the remainder loop, which repair after routing split with buffers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_bytes <= s1_bytes;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_count <= s1_bytes;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!stall) begin
      s2_mask_bytes <= s1_bytes;
    end
  end

  // Bytes after each lane, formed a stage early for the delineator's
  // per-lane sums
  (* keep *)
  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int lane = 0; lane < LANES; lane++) begin
        s2_after[5*lane +: 5] <= s1_bytes - 5'(lane + 1);
      end
    end
  end

  // A row that has never been written takes its framing from this segment.
  // The choice is made ahead of the read register, off the delineator loop.
  row_t         framed_row;
  delin_state_t fresh;

  always_comb begin
    fresh      = row_delin(merged_row);
    framed_row = merged_row;
    if (!fresh.known) begin
      fresh        = '0;
      fresh.known  = 1'b1;
      fresh.frame  = s1_frame;
      fresh.remain = s1_frame ? SMBD_EVENT_BYTES : RPC_EVENT_BYTES;
      framed_row   = pack_row(row_hist(merged_row), fresh, row_walk(merged_row), row_capture(merged_row));
    end
  end

  // Read data is registered in the cycle after the read whatever the stall,
  // because the macro output is undefined one cycle later. The delineator
  // stage consumes it in the first cycle that the beat spends there.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      row_q <= framed_row;
    end
  end

  assign s2_row = row_q;

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic              wb_valid [WB_DEPTH];
  logic [7:0]        wb_conn  [WB_DEPTH];
  logic              wb_clear [WB_DEPTH];
  row_t              wb_row   [WB_DEPTH];
  logic              drain;
  logic [WB_DEPTH-1:0] wb_match;

  // Row writes are registered once before the buffer, and the merge below
  // treats that register as the newest entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 1'b0;
    end else begin
      push <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      push_conn  <= wr_conn;
      push_clear <= wr_clear;
      push_row   <= wr_row;
    end
  end

  assign drain = ~read_try & ~clear_try & ~sweeping & ~bist_owned & wb_valid[0];

  // Oldest entry at index 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < WB_DEPTH; entry++) begin
        wb_valid[entry] <= 1'b0;
      end
      wb_count <= '0;
    end else begin
      for (int entry = 0; entry < WB_DEPTH; entry++) begin
        if (drain) begin
          wb_valid[entry] <= (entry + 1 < WB_DEPTH) ? wb_valid[entry+1] : 1'b0;
        end
      end
      if (push) begin
        wb_valid[int'(wb_count) - int'(drain)] <= 1'b1;
      end
      wb_count <= wb_count + CountBits'(push) - CountBits'(drain);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      if (push && entry == int'(wb_count) - int'(drain)) begin
        wb_conn[entry]  <= push_conn;
        wb_clear[entry] <= push_clear;
        wb_row[entry]   <= push_row;
      end else if (drain && entry + 1 < WB_DEPTH) begin
        wb_conn[entry]  <= wb_conn[entry+1];
        wb_clear[entry] <= wb_clear[entry+1];
        wb_row[entry]   <= wb_row[entry+1];
      end
    end
  end

  // Read merge, newest matching entry wins
  // Nothing drains in the read cycle, so every entry that was buffered when
  // the read was issued is still here one cycle later.
  always_comb begin
    merged_row = mem_rdata;
    for (int entry = 0; entry < WB_DEPTH; entry++) begin
      wb_match[entry] = wb_valid[entry] & (wb_conn[entry] == s1_conn);
      if (wb_match[entry]) begin
        merged_row = wb_row[entry];
      end
    end
    if (push && push_conn == s1_conn) begin
      merged_row = push_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clr_done <= 1'b0;
    end else begin
      clr_done <= drain & wb_clear[0];
    end
  end

  // ==========================================================================
  // Memory port
  // ==========================================================================

  always_comb begin
    mem_ce    = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = in_conn;
    mem_wdata = wb_row[0];
    if (sweeping) begin
      mem_ce    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = sweep_row;
      mem_wdata = '0;
    end else if (read_try) begin
      mem_ce = 1'b1;
    end else if (clear_try) begin
      mem_ce   = 1'b1;
      mem_addr = clr_pending_conn;
    end else if (drain) begin
      mem_ce   = 1'b1;
      mem_we   = 1'b1;
      mem_addr = wb_conn[0];
    end
  end

endmodule
