// ============================================================================
// srp_port.sv : port partition, parse and payload paths
// ============================================================================
module srp_port
  import srp_port_pkg::*;
#(
  parameter int FIELD_SLOTS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   port_id,
  input  logic         cfg_enable,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Ingress
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic [4:0]   ing_bytes,
  input  logic         ing_sos,
  input  logic         ing_eos,
  input  logic [7:0]   ing_conn,
  input  logic         ing_frame,

  // Egress
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic [4:0]   egr_bytes,
  output logic [7:0]   egr_conn,
  output logic         egr_last,
  output logic         egr_dsc_valid,
  input  logic         egr_dsc_ready,
  output logic [95:0]  egr_dsc,

  // Transfer table lookups
  output logic         lkp_req_valid,
  input  logic         lkp_req_ready,
  output logic [9:0]   lkp_req_slot,
  output logic [1:0]   lkp_req_tag,
  input  logic         lkp_rsp_valid,
  input  logic [1:0]   lkp_rsp_tag,
  input  logic [63:0]  lkp_rsp_entry,

  // Connection clear
  input  logic         clr_valid,
  input  logic [7:0]   clr_conn,
  output logic         clr_done,

  // Events
  output logic         evt_desc,
  output logic         evt_hit,
  output logic         evt_miss,
  output logic         evt_error,
  output logic         evt_reserved,

  // Memory test
  input  logic         bist_req,
  output logic         bist_done,
  output logic [2:0]   bist_fail
);

  // Chains are stitched by the flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // rst_n is registered once, so the pin reaches a single flip-flop and the
  // flow buffers the tree behind it. Every register leaves reset one cycle
  // after the pin.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic       clr_valid_q;
  logic [7:0] clr_conn_q;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      clr_valid_q <= 1'b0;
    end else begin
      clr_valid_q <= clr_valid;
    end
  end

  always_ff @(posedge clk) begin
    clr_conn_q <= clr_conn;
  end

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic         ingress_hold;
  logic         error_backlog;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic         beat_sos;
  logic         beat_eos;
  logic [7:0]   beat_conn;
  logic         beat_frame;

  port_ingress u_ingress (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .hold      (ingress_hold | error_backlog),
    .ing_valid (ing_valid),
    .ing_ready (ing_ready),
    .ing_data  (ing_data),
    .ing_bytes (ing_bytes),
    .ing_sos   (ing_sos),
    .ing_eos   (ing_eos),
    .ing_conn  (ing_conn),
    .ing_frame (ing_frame),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data),
    .out_bytes (beat_bytes),
    .out_sos   (beat_sos),
    .out_eos   (beat_eos),
    .out_conn  (beat_conn),
    .out_frame (beat_frame)
  );

  // ==========================================================================
  // Connection state and memories
  // ==========================================================================

  logic         stall;
  logic         pipe_leave;
  logic         parse_leave;
  logic         lookups_idle;
  logic [4:0]   fifo_count;
  logic [3:0]   desc_outstanding;

  logic         s1_valid;
  logic         s1_sos;
  logic         s1_clear;
  logic [7:0]   s1_conn;
  logic         s2_valid;
  logic         s2_first;
  logic         s2_clear;
  logic         s2_sos;
  logic         s2_eos;
  logic [7:0]   s2_conn;
  logic [4:0]   s2_bytes;
  logic [4:0]   s2_count;
  logic [4:0]   s2_mask_bytes;
  logic [79:0]  s2_after;
  logic [127:0] s2_data;
  row_t         s2_row;

  logic         wr_valid;
  logic [7:0]   wr_conn;
  logic         wr_clear;
  row_t         wr_row;

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  row_t         mem_wdata;
  row_t         mem_rdata;
  logic         bist_sel;
  logic         bist_run;

  conn_state #(
    .EXTRA_PASSES (field_passes(FIELD_SLOTS) - 1)
  ) u_conn_state (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .in_valid         (beat_valid),
    .in_ready         (beat_ready),
    .in_data          (beat_data),
    .in_bytes         (beat_bytes),
    .in_sos           (beat_sos),
    .in_eos           (beat_eos),
    .in_conn          (beat_conn),
    .in_frame         (beat_frame),
    .ingress_hold     (ingress_hold),
    .clr_valid        (clr_valid_q),
    .clr_conn         (clr_conn_q),
    .clr_done         (clr_done),
    .evt_reserved     (evt_reserved),
    .fifo_count       (fifo_count),
    .desc_outstanding (desc_outstanding),
    .stall            (stall),
    .pipe_leave       (pipe_leave),
    .parse_leave      (parse_leave),
    .lookups_idle     (lookups_idle),
    .s1_valid         (s1_valid),
    .s1_sos           (s1_sos),
    .s1_clear         (s1_clear),
    .s1_conn          (s1_conn),
    .s2_valid         (s2_valid),
    .s2_first         (s2_first),
    .s2_clear         (s2_clear),
    .s2_sos           (s2_sos),
    .s2_eos           (s2_eos),
    .s2_conn          (s2_conn),
    .s2_bytes         (s2_bytes),
    .s2_count         (s2_count),
    .s2_mask_bytes    (s2_mask_bytes),
    .s2_after         (s2_after),
    .s2_data          (s2_data),
    .s2_row           (s2_row),
    .wr_valid         (wr_valid),
    .wr_conn          (wr_conn),
    .wr_clear         (wr_clear),
    .wr_row           (wr_row),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata),
    .bist_req         (bist_req),
    .bist_sel         (bist_sel),
    .bist_run         (bist_run)
  );

  // Memory test engine driving the three collars
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_check;
  logic       bist_ebit;
  logic       bist_busy;
  logic       bist_finished;
  logic [2:0] collar_fail;

  mbist_engine #(
    .ROWS (256)
  ) u_mbist (
    .clk   (clk),
    .rst_n (local_rst_n),
    .run   (bist_run),
    .busy  (bist_busy),
    .done  (bist_finished),
    .ce    (bist_ce),
    .we    (bist_we),
    .addr  (bist_addr),
    .wbit  (bist_wbit),
    .check (bist_check),
    .ebit  (bist_ebit)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 3'd0;
    end else begin
      bist_done <= bist_finished;
      bist_fail <= bist_finished ? collar_fail : 3'd0;
    end
  end

  // u_state
  logic        state_ce;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;

  mbist_collar #(
    .WIDTH (64)
  ) u_state_bist (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_check (bist_check),
    .bist_ebit  (bist_ebit),
    .func_ce    (mem_ce),
    .func_we    (mem_we),
    .func_addr  (mem_addr),
    .func_wdata (mem_wdata.state),
    .func_rdata (mem_rdata.state),
    .mem_ce     (state_ce),
    .mem_we     (state_we),
    .mem_addr   (state_addr),
    .mem_wdata  (state_wdata),
    .mem_rdata  (state_rdata),
    .fail       (collar_fail[0])
  );

  sram_256x64 u_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // u_hdr_a
  logic         hdr_a_ce;
  logic         hdr_a_we;
  logic [7:0]   hdr_a_addr;
  logic [127:0] hdr_a_wdata;
  logic [127:0] hdr_a_rdata;

  mbist_collar #(
    .WIDTH (128)
  ) u_hdr_a_bist (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_check (bist_check),
    .bist_ebit  (bist_ebit),
    .func_ce    (mem_ce),
    .func_we    (mem_we),
    .func_addr  (mem_addr),
    .func_wdata (mem_wdata.hdr_a),
    .func_rdata (mem_rdata.hdr_a),
    .mem_ce     (hdr_a_ce),
    .mem_we     (hdr_a_we),
    .mem_addr   (hdr_a_addr),
    .mem_wdata  (hdr_a_wdata),
    .mem_rdata  (hdr_a_rdata),
    .fail       (collar_fail[1])
  );

  sram_256x128 u_hdr_a (
    .clk   (clk),
    .ce    (hdr_a_ce),
    .we    (hdr_a_we),
    .addr  (hdr_a_addr),
    .wdata (hdr_a_wdata),
    .rdata (hdr_a_rdata)
  );

  // u_hdr_b
  logic         hdr_b_ce;
  logic         hdr_b_we;
  logic [7:0]   hdr_b_addr;
  logic [127:0] hdr_b_wdata;
  logic [127:0] hdr_b_rdata;

  mbist_collar #(
    .WIDTH (128)
  ) u_hdr_b_bist (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_check (bist_check),
    .bist_ebit  (bist_ebit),
    .func_ce    (mem_ce),
    .func_we    (mem_we),
    .func_addr  (mem_addr),
    .func_wdata (mem_wdata.hdr_b),
    .func_rdata (mem_rdata.hdr_b),
    .mem_ce     (hdr_b_ce),
    .mem_we     (hdr_b_we),
    .mem_addr   (hdr_b_addr),
    .mem_wdata  (hdr_b_wdata),
    .mem_rdata  (hdr_b_rdata),
    .fail       (collar_fail[2])
  );

  sram_256x128 u_hdr_b (
    .clk   (clk),
    .ce    (hdr_b_ce),
    .we    (hdr_b_we),
    .addr  (hdr_b_addr),
    .wdata (hdr_b_wdata),
    .rdata (hdr_b_rdata)
  );

  // ==========================================================================
  // Parse path
  // ==========================================================================

  logic [7:0]              window [WINDOW];
  logic [8*HIST_BYTES-1:0] hist_next;
  logic                    advance;
  logic                    extract_hold;
  logic                    ctx_swap;
  logic [1:0]              ctx_prev;
  logic [1:0]              ctx_row;

  seg_aligner u_seg_aligner (
    .clk        (clk),
    .s2_valid   (s2_valid),
    .s2_clear   (s2_clear),
    .s2_bytes   (s2_bytes),
    .s2_data    (s2_data),
    .row_bytes  (row_hist(s2_row)),
    .advance    (advance),
    .ctx_swap   (ctx_swap),
    .ctx_prev   (ctx_prev),
    .ctx_row    (ctx_row),
    .window     (window),
    .hist_next  (hist_next)
  );

  logic         pass_valid;
  logic         pass_seg_first;
  logic         pass_clear;
  logic         pass_eos;
  logic [7:0]   pass_conn;
  logic         pass_frame;
  logic [31:0]  quad_word [4];
  logic [6:0]   quad_quarter [4];
  logic [3:0]   quad_one;
  logic [3:0]   quad_zero;
  logic [3:0]   quad_lane [4];
  logic [3:0]   quad_valid;
  logic [3:0]   quad_first;
  logic [15:0]  body_mask;
  logic         rec_end;
  logic         walk_stop;
  logic         grid_break;
  logic         break_early;
  logic         break_unstarted;
  logic         break_started;
  logic [1:0]   record_errors;
  logic         framing_lost;
  delin_state_t delin_next;
  logic         reload_pending;
  logic [25:0]  reload_upper;

  rec_delineator u_rec_delineator (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .load           (~stall),
    .s1_valid       (s1_valid),
    .s1_sos         (s1_sos),
    .s1_clear       (s1_clear),
    .s1_conn        (s1_conn),
    .s2_valid       (s2_valid),
    .s2_first       (s2_first),
    .s2_clear       (s2_clear),
    .s2_sos         (s2_sos),
    .s2_eos         (s2_eos),
    .s2_conn        (s2_conn),
    .s2_count       (s2_count),
    .s2_mask_bytes  (s2_mask_bytes),
    .s2_after       (s2_after),
    .row_state      (row_delin(s2_row)),
    .window         (window),
    .hold           (extract_hold),
    .stall          (stall),
    .advance        (advance),
    .ctx_swap       (ctx_swap),
    .ctx_prev       (ctx_prev),
    .ctx_row        (ctx_row),
    .pass_valid     (pass_valid),
    .pass_seg_first (pass_seg_first),
    .pass_clear     (pass_clear),
    .pass_eos       (pass_eos),
    .pass_conn      (pass_conn),
    .pass_frame     (pass_frame),
    .quad_word      (quad_word),
    .quad_quarter   (quad_quarter),
    .quad_one       (quad_one),
    .quad_zero      (quad_zero),
    .quad_lane      (quad_lane),
    .quad_valid     (quad_valid),
    .quad_first     (quad_first),
    .body_mask      (body_mask),
    .rec_end        (rec_end),
    .walk_stop      (walk_stop),
    .grid_break     (grid_break),
    .break_early    (break_early),
    .break_unstarted (break_unstarted),
    .break_started  (break_started),
    .record_errors  (record_errors),
    .framing_lost   (framing_lost),
    .delin_next     (delin_next),
    .reload_pending (reload_pending),
    .reload_upper   (reload_upper)
  );

  logic         hdr_valid;
  logic         hdr_smb;
  logic         hdr_write;
  logic [7:0]   hdr_conn;
  logic [31:0]  hdr_id;
  logic [31:0]  hdr_length;
  logic [3:0]   next_seq;

  logic         sel_valid;
  logic [127:0] sel_data;
  logic [15:0]  sel_mask;
  logic [7:0]   sel_conn;
  logic         sel_last;
  logic [3:0]   sel_seq;

  field_extractor #(
    .FIELD_SLOTS (FIELD_SLOTS)
  ) u_field_extractor (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .cfg_enable     (cfg_enable),
    .pass_valid     (pass_valid),
    .pass_seg_first (pass_seg_first),
    .pass_clear     (pass_clear),
    .pass_eos       (pass_eos),
    .pass_conn      (pass_conn),
    .pass_frame     (pass_frame),
    .pass_data      (s2_data),
    .quad_word      (quad_word),
    .quad_quarter   (quad_quarter),
    .quad_one       (quad_one),
    .quad_zero      (quad_zero),
    .quad_lane      (quad_lane),
    .quad_valid     (quad_valid),
    .quad_first     (quad_first),
    .body_mask      (body_mask),
    .rec_end        (rec_end),
    .walk_stop      (walk_stop),
    .grid_break     (grid_break),
    .break_early    (break_early),
    .break_unstarted (break_unstarted),
    .break_started  (break_started),
    .record_errors  (record_errors),
    .framing_lost   (framing_lost),
    .delin_next     (delin_next),
    .reload_pending (reload_pending),
    .reload_upper   (reload_upper),
    .hist_next      (hist_next),
    .s2_first       (s2_first),
    .s2_row         (s2_row),
    .hold           (extract_hold),
    .hdr_valid      (hdr_valid),
    .hdr_smb        (hdr_smb),
    .hdr_write      (hdr_write),
    .hdr_conn       (hdr_conn),
    .hdr_id         (hdr_id),
    .hdr_length     (hdr_length),
    .next_seq       (next_seq),
    .sel_valid      (sel_valid),
    .sel_data       (sel_data),
    .sel_mask       (sel_mask),
    .sel_conn       (sel_conn),
    .sel_last       (sel_last),
    .sel_seq        (sel_seq),
    .pipe_leave     (pipe_leave),
    .parse_leave    (parse_leave),
    .wr_valid       (wr_valid),
    .wr_conn        (wr_conn),
    .wr_clear       (wr_clear),
    .wr_row         (wr_row),
    .evt_error      (evt_error),
    .error_backlog  (error_backlog)
  );

  // ==========================================================================
  // Descriptors and lookups
  // ==========================================================================

  logic         lkq_valid;
  logic [2:0]   lkq_index;
  logic [31:0]  lkq_id;
  logic [7:0]   lkq_conn;
  logic         lkq_take;
  logic         res_valid;
  logic [2:0]   res_index;
  logic         res_hit;
  logic [29:0]  res_tag;

  logic         desc_valid;
  logic         desc_ready;
  logic [95:0]  desc_data;
  logic [3:0]   desc_seq;

  desc_builder u_desc_builder (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .port_id     (port_id),
    .hdr_valid   (hdr_valid),
    .hdr_smb     (hdr_smb),
    .hdr_write   (hdr_write),
    .hdr_conn    (hdr_conn),
    .hdr_id      (hdr_id),
    .hdr_length  (hdr_length),
    .next_seq    (next_seq),
    .outstanding (desc_outstanding),
    .evt_desc    (evt_desc),
    .lkq_valid   (lkq_valid),
    .lkq_index   (lkq_index),
    .lkq_id      (lkq_id),
    .lkq_conn    (lkq_conn),
    .lkq_take    (lkq_take),
    .res_valid   (res_valid),
    .res_index   (res_index),
    .res_hit     (res_hit),
    .res_tag     (res_tag),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .desc_seq    (desc_seq)
  );

  lookup_client u_lookup_client (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .port_id       (port_id),
    .lkq_valid     (lkq_valid),
    .lkq_index     (lkq_index),
    .lkq_id        (lkq_id),
    .lkq_conn      (lkq_conn),
    .lkq_take      (lkq_take),
    .lkp_req_valid (lkp_req_valid),
    .lkp_req_ready (lkp_req_ready),
    .lkp_req_slot  (lkp_req_slot),
    .lkp_req_tag   (lkp_req_tag),
    .lkp_rsp_valid (lkp_rsp_valid),
    .lkp_rsp_tag   (lkp_rsp_tag),
    .lkp_rsp_entry (lkp_rsp_entry),
    .res_valid     (res_valid),
    .res_index     (res_index),
    .res_hit       (res_hit),
    .res_tag       (res_tag),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .idle          (lookups_idle)
  );

  // ==========================================================================
  // Payload path
  // ==========================================================================

  logic         fifo_wr_en;
  logic [127:0] fifo_wr_data;
  logic [4:0]   fifo_wr_bytes;
  logic [7:0]   fifo_wr_conn;
  logic         fifo_wr_last;
  logic [3:0]   fifo_wr_seq;
  logic         fifo_wr_first;
  logic         fifo_wr_beat;
  logic         fifo_wr_end;
  logic         fifo_wr_clear;
  logic         sel_end;
  logic         sel_clear;

  // Segment end of each beat leaving the parse path
  // The row write marks a segment's last beat and a clear one cycle before
  // the beat's payload entry, so it is registered once to line up with it.
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      sel_end <= 1'b0;
    end else begin
      sel_end <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    sel_clear <= wr_clear;
  end

  payload_select u_payload_select (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .in_valid (sel_valid),
    .in_data  (sel_data),
    .in_mask  (sel_mask),
    .in_conn  (sel_conn),
    .in_last  (sel_last),
    .in_seq   (sel_seq),
    .in_beat  (pipe_leave),
    .in_end   (sel_end),
    .in_clear (sel_clear),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_bytes (fifo_wr_bytes),
    .wr_conn  (fifo_wr_conn),
    .wr_last  (fifo_wr_last),
    .wr_seq   (fifo_wr_seq),
    .wr_first (fifo_wr_first),
    .wr_beat  (fifo_wr_beat),
    .wr_end   (fifo_wr_end),
    .wr_clear (fifo_wr_clear)
  );

  logic         sent_valid;
  logic [7:0]   sent_conn;
  logic [3:0]   sent_seq;
  logic         head_valid;
  logic         head_ready;
  logic [127:0] head_data;
  logic [4:0]   head_bytes;
  logic [7:0]   head_conn;
  logic         head_last;

  payload_fifo u_payload_fifo (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .claim      (sel_valid),
    .flush      (bist_run),
    .wr_en      (fifo_wr_en),
    .wr_data    (fifo_wr_data),
    .wr_bytes   (fifo_wr_bytes),
    .wr_conn    (fifo_wr_conn),
    .wr_last    (fifo_wr_last),
    .wr_seq     (fifo_wr_seq),
    .wr_first   (fifo_wr_first),
    .wr_beat    (fifo_wr_beat),
    .wr_end     (fifo_wr_end),
    .wr_clear   (fifo_wr_clear),
    .sent_valid (sent_valid),
    .sent_conn  (sent_conn),
    .sent_seq   (sent_seq),
    .rd_valid   (head_valid),
    .rd_ready   (head_ready),
    .rd_data    (head_data),
    .rd_bytes   (head_bytes),
    .rd_conn    (head_conn),
    .rd_last    (head_last),
    .fifo_count (fifo_count)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  port_egress u_egress (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .desc_seq      (desc_seq),
    .fifo_valid    (head_valid),
    .fifo_ready    (head_ready),
    .fifo_data     (head_data),
    .fifo_bytes    (head_bytes),
    .fifo_conn     (head_conn),
    .fifo_last     (head_last),
    .sent_valid    (sent_valid),
    .sent_conn     (sent_conn),
    .sent_seq      (sent_seq),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_bytes     (egr_bytes),
    .egr_conn      (egr_conn),
    .egr_last      (egr_last),
    .egr_dsc_valid (egr_dsc_valid),
    .egr_dsc_ready (egr_dsc_ready),
    .egr_dsc       (egr_dsc),
    .evt_desc      (evt_desc)
  );

endmodule
