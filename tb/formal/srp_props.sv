// ============================================================================
// srp_props.sv : port invariants behind the mutant arguments
// ============================================================================

// ============================================================================
// Reset at the start of every trace
// ============================================================================

module reset_start (
  input  logic clk,
  input  logic rst_n,
  output logic started
);
  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (!rst_n);
    end
  end
endmodule

// ============================================================================
// Payload FIFO hold
// ============================================================================

// A new hold never meets a hold still running, so the held flags that a
// hold start keeps are always zero.
module payload_fifo_props (
  input logic        clk,
  input logic        rst_n,
  input logic        wr_en,
  input logic        wr_beat,
  input logic        flush,
  input logic        hold_valid,
  input logic        hold_start,
  input logic        hold_end,
  input logic [15:0] entry_held
);
  logic started;

  reset_start u_start (.clk, .rst_n, .started);

  // Proved on payload_select
  always @(*) begin
    if (started) begin
      assume (!wr_en || wr_beat);
    end
  end

  always @(posedge clk) begin
    if (started && rst_n) begin
      assert (hold_valid || entry_held == 16'd0);
      assert (!(hold_start && hold_valid) || hold_end);
      assert (!hold_start || hold_end || flush || entry_held == 16'd0);
    end
  end
endmodule

// ============================================================================
// Payload entries and beats
// ============================================================================

module payload_select_props (
  input logic clk,
  input logic rst_n,
  input logic in_valid,
  input logic in_beat,
  input logic stage1_valid,
  input logic stage1_beat,
  input logic wr_en,
  input logic wr_beat
);
  logic started;

  reset_start u_start (.clk, .rst_n, .started);

  // Proved on field_extractor
  always @(*) begin
    if (started) begin
      assume (!in_valid || in_beat);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      assert (!stage1_valid || stage1_beat);
      assert (!wr_en || wr_beat);
    end
  end
endmodule

// ============================================================================
// Field extractor passes
// ============================================================================

// With four field slots every beat takes one pass, so hold stays low, take
// follows pass_valid and s3 holds only the beat taken in the cycle before.
module field_extractor_props (
  input logic       clk,
  input logic       rst_n,
  input logic       hold,
  input logic       take,
  input logic [1:0] walk_pass,
  input logic       s3_valid,
  input logic       sel_valid,
  input logic       pipe_leave
);
  logic started;
  logic take_before;

  reset_start u_start (.clk, .rst_n, .started);

  always @(posedge clk) begin
    take_before <= take;
  end

  always @(posedge clk) begin
    if (started) begin
      assert (walk_pass == 2'd0);
      assert (!hold);
      assert (!sel_valid || pipe_leave);
      if (rst_n) begin
        assert (!s3_valid || take_before);
      end
    end
  end
endmodule

// ============================================================================
// Delineator events
// ============================================================================

// An event in lane 13 needs 14 bytes, which leave at most 2 after it in a
// beat of 16, too few for a second marker. The remainder loop picks at most
// one lane, so each lane's OR into remain_reload starts from zero.
module rec_delineator_props
  import srp_port_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        hold,
  input logic        s2_valid,
  input logic [4:0]  s2_count,
  input logic [79:0] s2_after,
  input logic [15:0] event_hit,
  input logic [15:0] loop_hit,
  input logic        lane_second [LANES],
  input logic        pend_set,
  input logic        pend_valid
);
  logic started;
  logic set_before;

  reset_start u_start (.clk, .rst_n, .started);

  // Proved on conn_state
  always @(*) begin
    if (started && s2_valid) begin
      assume (s2_count <= 5'd16);
      for (int lane = 0; lane < LANES; lane++) begin
        assume (s2_after[5*lane +: 5] == s2_count - 5'(lane + 1));
      end
    end
  end

  always @(posedge clk) begin
    set_before <= pend_set;
  end

  always @(posedge clk) begin
    if (started) begin
      assert (!(event_hit[13] && lane_second[13]));
      assert ((loop_hit & (loop_hit - 16'd1)) == 16'd0);
      assert (!pend_set || (s2_valid && !hold));
      if (rst_n) begin
        assert (!pend_valid || set_before);
      end
    end
  end
endmodule

// ============================================================================
// Connection state read stage and byte counts
// ============================================================================

module conn_state_props
  import srp_port_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [4:0]  in_bytes,
  input logic        s1_valid,
  input logic [4:0]  s1_bytes,
  input logic        s2_valid,
  input logic [4:0]  s2_count,
  input logic [79:0] s2_after,
  input logic        read_pending,
  input logic        mem_ce,
  input logic        mem_we
);
  logic started;
  logic read_before;

  reset_start u_start (.clk, .rst_n, .started);

  // Proved on port_ingress
  always @(*) begin
    if (started && in_valid) begin
      assume (in_bytes <= 5'd16);
    end
  end

  always @(posedge clk) begin
    read_before <= mem_ce && !mem_we;
  end

  always @(posedge clk) begin
    if (started) begin
      if (s1_valid) begin
        assert (s1_bytes <= 5'd16);
      end
      if (s2_valid) begin
        assert (s2_count <= 5'd16);
        for (int lane = 0; lane < LANES; lane++) begin
          assert (s2_after[5*lane +: 5] == s2_count - 5'(lane + 1));
        end
      end
      if (rst_n) begin
        assert (!read_pending || read_before);
      end
    end
  end
endmodule

// ============================================================================
// Ingress buffer byte counts and ready copies
// ============================================================================

module port_ingress_props (
  input logic       clk,
  input logic       rst_n,
  input logic       ing_valid,
  input logic       ing_ready,
  input logic [4:0] ing_bytes,
  input logic       main_valid,
  input logic       skid_valid,
  input logic       open_q,
  input logic [4:0] out_bytes,
  input logic [4:0] skid_bytes
);
  logic started;

  reset_start u_start (.clk, .rst_n, .started);

  // Beats of 1 to 16 bytes, as the interface allows
  always @(*) begin
    if (started && ing_valid) begin
      assume (ing_bytes <= 5'd16);
    end
  end

  always @(posedge clk) begin
    if (started) begin
      if (main_valid) begin
        assert (out_bytes <= 5'd16);
      end
      if (skid_valid) begin
        assert (skid_bytes <= 5'd16);
      end
      assert (ing_ready == (open_q && !skid_valid));
    end
  end
endmodule

bind payload_fifo    payload_fifo_props    u_props (.*);
bind payload_select  payload_select_props  u_props (.*);
bind field_extractor field_extractor_props u_props (.*);
bind rec_delineator  rec_delineator_props  u_props (.*);
bind conn_state      conn_state_props      u_props (.*);
bind port_ingress    port_ingress_props    u_props (.*, .skid_bytes (skid_beat[132:128]));
