// ============================================================================
// srp_top.sv : four-port receive parser top level
// ============================================================================
module srp_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          ing0_valid,
  output logic          ing0_ready,
  input  logic [127:0]  ing0_data,
  input  logic [4:0]    ing0_bytes,
  input  logic          ing0_sos,
  input  logic          ing0_eos,
  input  logic [7:0]    ing0_conn,
  input  logic          ing0_frame,
  input  logic          ing1_valid,
  output logic          ing1_ready,
  input  logic [127:0]  ing1_data,
  input  logic [4:0]    ing1_bytes,
  input  logic          ing1_sos,
  input  logic          ing1_eos,
  input  logic [7:0]    ing1_conn,
  input  logic          ing1_frame,
  input  logic          ing2_valid,
  output logic          ing2_ready,
  input  logic [127:0]  ing2_data,
  input  logic [4:0]    ing2_bytes,
  input  logic          ing2_sos,
  input  logic          ing2_eos,
  input  logic [7:0]    ing2_conn,
  input  logic          ing2_frame,
  input  logic          ing3_valid,
  output logic          ing3_ready,
  input  logic [127:0]  ing3_data,
  input  logic [4:0]    ing3_bytes,
  input  logic          ing3_sos,
  input  logic          ing3_eos,
  input  logic [7:0]    ing3_conn,
  input  logic          ing3_frame,
  input  logic          tid_valid,
  output logic          tid_ready,
  input  logic [9:0]    tid_slot,
  input  logic [63:0]   tid_entry,
  output logic          egr0_valid,
  input  logic          egr0_ready,
  output logic [127:0]  egr0_data,
  output logic [4:0]    egr0_bytes,
  output logic [7:0]    egr0_conn,
  output logic          egr0_last,
  output logic          egr0_dsc_valid,
  input  logic          egr0_dsc_ready,
  output logic [95:0]   egr0_dsc,
  output logic          egr1_valid,
  input  logic          egr1_ready,
  output logic [127:0]  egr1_data,
  output logic [4:0]    egr1_bytes,
  output logic [7:0]    egr1_conn,
  output logic          egr1_last,
  output logic          egr1_dsc_valid,
  input  logic          egr1_dsc_ready,
  output logic [95:0]   egr1_dsc,
  output logic          egr2_valid,
  input  logic          egr2_ready,
  output logic [127:0]  egr2_data,
  output logic [4:0]    egr2_bytes,
  output logic [7:0]    egr2_conn,
  output logic          egr2_last,
  output logic          egr2_dsc_valid,
  input  logic          egr2_dsc_ready,
  output logic [95:0]   egr2_dsc,
  output logic          egr3_valid,
  input  logic          egr3_ready,
  output logic [127:0]  egr3_data,
  output logic [4:0]    egr3_bytes,
  output logic [7:0]    egr3_conn,
  output logic          egr3_last,
  output logic          egr3_dsc_valid,
  input  logic          egr3_dsc_ready,
  output logic [95:0]   egr3_dsc
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================
  logic [3:0]        port_rst_n;
  logic [3:0]        slice_rst_n;
  logic              top_rst_n;
  logic [3:0]        ingress_enable;
  logic [3:0]        egress_enable;
  logic [3:0]        descriptor_enable;
  logic              install_enable;
  logic              port0_released;
  logic              config_hold;

  logic [3:0]        part_ing_valid;
  logic [3:0]        part_ing_ready;
  logic [3:0]        part_egr_valid;
  logic [3:0]        part_egr_ready;
  logic [3:0][127:0] part_egr_data;
  logic [3:0][4:0]   part_egr_bytes;
  logic [3:0][7:0]   part_egr_conn;
  logic [3:0]        part_egr_last;
  logic [3:0]        part_dsc_valid;
  logic [3:0]        part_dsc_ready;
  logic [3:0][95:0]  part_dsc;
  logic              merge_dsc_valid;
  logic              merge_dsc_ready;
  logic [95:0]       merge_dsc;
  logic              status_load;
  logic [91:0]       status_next;
  logic              status_pending;
  logic              status_left;

  logic [3:0]        parse_enable;
  logic [3:0]        lkp_req_valid;
  logic [3:0]        lkp_req_ready;
  logic [3:0][9:0]   lkp_req_slot;
  logic [3:0][1:0]   lkp_req_tag;
  logic [3:0]        lkp_rsp_valid;
  logic [3:0][1:0]   lkp_rsp_tag;
  logic [3:0][63:0]  lkp_rsp_entry;
  logic [3:0]        clr_valid;
  logic [7:0]        clr_conn;
  logic [3:0]        clr_done;
  logic [3:0]        evt_desc;
  logic [3:0]        evt_hit;
  logic [3:0]        evt_miss;
  logic [3:0]        evt_error;
  logic [3:0]        evt_reserved;
  logic              bist_req;
  logic [3:0]        bist_done;
  logic [3:0][2:0]   bist_fail;

  logic              table_ready;
  logic [3:0]        bank_cleared;
  logic [3:0]        bank_valid;
  logic [3:0]        bank_write;
  logic [3:0][7:0]   bank_row;
  logic [63:0]       bank_wdata;
  logic [3:0][63:0]  bank_rdata;
  logic [3:0]        bank_fail;
  logic              install_valid;
  logic [9:0]        install_slot;
  logic [63:0]       install_entry;
  logic              install_grant;
  logic              xbar_idle;

  logic              test_hold;
  logic              test_hold_next;
  logic              banks_taken;
  logic              clear_busy;
  logic              bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_wbit;
  logic              bist_check;
  logic              bist_ebit;
  logic              start_toggle;
  logic              tap_alive;
  logic              mbist_done;
  logic [15:0]       mbist_fail;

  // ==========================================================================
  // Reset
  // ==========================================================================
  reset_ctrl u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (port_rst_n),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // ==========================================================================
  // Interface enables
  // ==========================================================================
  // Each interface has its own enable, placed by its pins, so that no gate at
  // a pin is driven from a register in the column. Ingress and install also
  // stop for the memory test.
  interface_enable #(.HOLD(1'b1)) u_ing0_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (test_hold_next),
    .enable    (port0_released)
  );

  // Port 0 also stops while four commands wait for status. The hold is decoded
  // from the configuration unit's registers after the enable, because it
  // counts the command taken in the cycle before.
  assign ingress_enable[0] = port0_released && !config_hold;

  interface_enable #(.HOLD(1'b1)) u_ing1_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (test_hold_next),
    .enable    (ingress_enable[1])
  );

  interface_enable #(.HOLD(1'b1)) u_ing2_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (test_hold_next),
    .enable    (ingress_enable[2])
  );

  interface_enable #(.HOLD(1'b1)) u_ing3_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (test_hold_next),
    .enable    (ingress_enable[3])
  );

  interface_enable #(.HOLD(1'b1)) u_tid_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (test_hold_next),
    .enable    (install_enable)
  );

  interface_enable u_egr0_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (egress_enable[0])
  );

  interface_enable u_egr1_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (egress_enable[1])
  );

  interface_enable u_egr2_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (egress_enable[2])
  );

  interface_enable u_egr3_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (egress_enable[3])
  );

  interface_enable u_egr0_dsc_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (descriptor_enable[0])
  );

  interface_enable u_egr1_dsc_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (descriptor_enable[1])
  );

  interface_enable u_egr2_dsc_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (descriptor_enable[2])
  );

  interface_enable u_egr3_dsc_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (descriptor_enable[3])
  );

  // ==========================================================================
  // Handshake gates at the pins
  // ==========================================================================
  assign part_ing_valid[0] = ing0_valid && ingress_enable[0];
  assign ing0_ready        = part_ing_ready[0] && ingress_enable[0];
  assign part_ing_valid[1] = ing1_valid && ingress_enable[1];
  assign ing1_ready        = part_ing_ready[1] && ingress_enable[1];
  assign part_ing_valid[2] = ing2_valid && ingress_enable[2];
  assign ing2_ready        = part_ing_ready[2] && ingress_enable[2];
  assign part_ing_valid[3] = ing3_valid && ingress_enable[3];
  assign ing3_ready        = part_ing_ready[3] && ingress_enable[3];

  // ==========================================================================
  // Egress register slices
  // ==========================================================================
  // Every egress port ends in a slice beside its pins, whose readies to the
  // partition come from flip-flops. The DMA engine's readies then stop at
  // the slice, instead of crossing the die to u_port0 and u_port1 and
  // loading their output registers within the same cycle. Port 0's
  // descriptor channel enters its slice after the status merge.
  egress_slice u_egr0_slice (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .data_enable   (egress_enable[0]),
    .dsc_enable    (descriptor_enable[0]),
    .in_valid      (part_egr_valid[0]),
    .in_ready      (part_egr_ready[0]),
    .in_data       ({part_egr_last[0], part_egr_conn[0], part_egr_bytes[0], part_egr_data[0]}),
    .in_dsc_valid  (merge_dsc_valid),
    .in_dsc_ready  (merge_dsc_ready),
    .in_dsc        (merge_dsc),
    .out_valid     (egr0_valid),
    .out_ready     (egr0_ready),
    .out_data      ({egr0_last, egr0_conn, egr0_bytes, egr0_data}),
    .out_dsc_valid (egr0_dsc_valid),
    .out_dsc_ready (egr0_dsc_ready),
    .out_dsc       (egr0_dsc)
  );

  // A status leaves at port 0's descriptor pins
  assign status_left = egr0_dsc_valid && egr0_dsc_ready && (egr0_dsc[95:92] == 4'h8);

  egress_slice u_egr1_slice (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .data_enable   (egress_enable[1]),
    .dsc_enable    (descriptor_enable[1]),
    .in_valid      (part_egr_valid[1]),
    .in_ready      (part_egr_ready[1]),
    .in_data       ({part_egr_last[1], part_egr_conn[1], part_egr_bytes[1], part_egr_data[1]}),
    .in_dsc_valid  (part_dsc_valid[1]),
    .in_dsc_ready  (part_dsc_ready[1]),
    .in_dsc        (part_dsc[1]),
    .out_valid     (egr1_valid),
    .out_ready     (egr1_ready),
    .out_data      ({egr1_last, egr1_conn, egr1_bytes, egr1_data}),
    .out_dsc_valid (egr1_dsc_valid),
    .out_dsc_ready (egr1_dsc_ready),
    .out_dsc       (egr1_dsc)
  );

  egress_slice u_egr2_slice (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .data_enable   (egress_enable[2]),
    .dsc_enable    (descriptor_enable[2]),
    .in_valid      (part_egr_valid[2]),
    .in_ready      (part_egr_ready[2]),
    .in_data       ({part_egr_last[2], part_egr_conn[2], part_egr_bytes[2], part_egr_data[2]}),
    .in_dsc_valid  (part_dsc_valid[2]),
    .in_dsc_ready  (part_dsc_ready[2]),
    .in_dsc        (part_dsc[2]),
    .out_valid     (egr2_valid),
    .out_ready     (egr2_ready),
    .out_data      ({egr2_last, egr2_conn, egr2_bytes, egr2_data}),
    .out_dsc_valid (egr2_dsc_valid),
    .out_dsc_ready (egr2_dsc_ready),
    .out_dsc       (egr2_dsc)
  );

  egress_slice u_egr3_slice (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .data_enable   (egress_enable[3]),
    .dsc_enable    (descriptor_enable[3]),
    .in_valid      (part_egr_valid[3]),
    .in_ready      (part_egr_ready[3]),
    .in_data       ({part_egr_last[3], part_egr_conn[3], part_egr_bytes[3], part_egr_data[3]}),
    .in_dsc_valid  (part_dsc_valid[3]),
    .in_dsc_ready  (part_dsc_ready[3]),
    .in_dsc        (part_dsc[3]),
    .out_valid     (egr3_valid),
    .out_ready     (egr3_ready),
    .out_data      ({egr3_last, egr3_conn, egr3_bytes, egr3_data}),
    .out_dsc_valid (egr3_dsc_valid),
    .out_dsc_ready (egr3_dsc_ready),
    .out_dsc       (egr3_dsc)
  );

  // ==========================================================================
  // Port partitions
  // ==========================================================================
  srp_port u_port0 (
    .clk           (clk),
    .rst_n         (port_rst_n[0]),
    .port_id       (2'd0),
    .cfg_enable    (parse_enable[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .ing_valid     (part_ing_valid[0]),
    .ing_ready     (part_ing_ready[0]),
    .ing_data      (ing0_data),
    .ing_bytes     (ing0_bytes),
    .ing_sos       (ing0_sos),
    .ing_eos       (ing0_eos),
    .ing_conn      (ing0_conn),
    .ing_frame     (ing0_frame),
    .egr_valid     (part_egr_valid[0]),
    .egr_ready     (part_egr_ready[0]),
    .egr_data      (part_egr_data[0]),
    .egr_bytes     (part_egr_bytes[0]),
    .egr_conn      (part_egr_conn[0]),
    .egr_last      (part_egr_last[0]),
    .egr_dsc_valid (part_dsc_valid[0]),
    .egr_dsc_ready (part_dsc_ready[0]),
    .egr_dsc       (part_dsc[0]),
    .lkp_req_valid (lkp_req_valid[0]),
    .lkp_req_ready (lkp_req_ready[0]),
    .lkp_req_slot  (lkp_req_slot[0]),
    .lkp_req_tag   (lkp_req_tag[0]),
    .lkp_rsp_valid (lkp_rsp_valid[0]),
    .lkp_rsp_tag   (lkp_rsp_tag[0]),
    .lkp_rsp_entry (lkp_rsp_entry[0]),
    .clr_valid     (clr_valid[0]),
    .clr_conn      (clr_conn),
    .clr_done      (clr_done[0]),
    .evt_desc      (evt_desc[0]),
    .evt_hit       (evt_hit[0]),
    .evt_miss      (evt_miss[0]),
    .evt_error     (evt_error[0]),
    .evt_reserved  (evt_reserved[0]),
    .bist_req      (bist_req),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0])
  );

  srp_port u_port1 (
    .clk           (clk),
    .rst_n         (port_rst_n[1]),
    .port_id       (2'd1),
    .cfg_enable    (parse_enable[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .ing_valid     (part_ing_valid[1]),
    .ing_ready     (part_ing_ready[1]),
    .ing_data      (ing1_data),
    .ing_bytes     (ing1_bytes),
    .ing_sos       (ing1_sos),
    .ing_eos       (ing1_eos),
    .ing_conn      (ing1_conn),
    .ing_frame     (ing1_frame),
    .egr_valid     (part_egr_valid[1]),
    .egr_ready     (part_egr_ready[1]),
    .egr_data      (part_egr_data[1]),
    .egr_bytes     (part_egr_bytes[1]),
    .egr_conn      (part_egr_conn[1]),
    .egr_last      (part_egr_last[1]),
    .egr_dsc_valid (part_dsc_valid[1]),
    .egr_dsc_ready (part_dsc_ready[1]),
    .egr_dsc       (part_dsc[1]),
    .lkp_req_valid (lkp_req_valid[1]),
    .lkp_req_ready (lkp_req_ready[1]),
    .lkp_req_slot  (lkp_req_slot[1]),
    .lkp_req_tag   (lkp_req_tag[1]),
    .lkp_rsp_valid (lkp_rsp_valid[1]),
    .lkp_rsp_tag   (lkp_rsp_tag[1]),
    .lkp_rsp_entry (lkp_rsp_entry[1]),
    .clr_valid     (clr_valid[1]),
    .clr_conn      (clr_conn),
    .clr_done      (clr_done[1]),
    .evt_desc      (evt_desc[1]),
    .evt_hit       (evt_hit[1]),
    .evt_miss      (evt_miss[1]),
    .evt_error     (evt_error[1]),
    .evt_reserved  (evt_reserved[1]),
    .bist_req      (bist_req),
    .bist_done     (bist_done[1]),
    .bist_fail     (bist_fail[1])
  );

  srp_port u_port2 (
    .clk           (clk),
    .rst_n         (port_rst_n[2]),
    .port_id       (2'd2),
    .cfg_enable    (parse_enable[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .ing_valid     (part_ing_valid[2]),
    .ing_ready     (part_ing_ready[2]),
    .ing_data      (ing2_data),
    .ing_bytes     (ing2_bytes),
    .ing_sos       (ing2_sos),
    .ing_eos       (ing2_eos),
    .ing_conn      (ing2_conn),
    .ing_frame     (ing2_frame),
    .egr_valid     (part_egr_valid[2]),
    .egr_ready     (part_egr_ready[2]),
    .egr_data      (part_egr_data[2]),
    .egr_bytes     (part_egr_bytes[2]),
    .egr_conn      (part_egr_conn[2]),
    .egr_last      (part_egr_last[2]),
    .egr_dsc_valid (part_dsc_valid[2]),
    .egr_dsc_ready (part_dsc_ready[2]),
    .egr_dsc       (part_dsc[2]),
    .lkp_req_valid (lkp_req_valid[2]),
    .lkp_req_ready (lkp_req_ready[2]),
    .lkp_req_slot  (lkp_req_slot[2]),
    .lkp_req_tag   (lkp_req_tag[2]),
    .lkp_rsp_valid (lkp_rsp_valid[2]),
    .lkp_rsp_tag   (lkp_rsp_tag[2]),
    .lkp_rsp_entry (lkp_rsp_entry[2]),
    .clr_valid     (clr_valid[2]),
    .clr_conn      (clr_conn),
    .clr_done      (clr_done[2]),
    .evt_desc      (evt_desc[2]),
    .evt_hit       (evt_hit[2]),
    .evt_miss      (evt_miss[2]),
    .evt_error     (evt_error[2]),
    .evt_reserved  (evt_reserved[2]),
    .bist_req      (bist_req),
    .bist_done     (bist_done[2]),
    .bist_fail     (bist_fail[2])
  );

  srp_port u_port3 (
    .clk           (clk),
    .rst_n         (port_rst_n[3]),
    .port_id       (2'd3),
    .cfg_enable    (parse_enable[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .ing_valid     (part_ing_valid[3]),
    .ing_ready     (part_ing_ready[3]),
    .ing_data      (ing3_data),
    .ing_bytes     (ing3_bytes),
    .ing_sos       (ing3_sos),
    .ing_eos       (ing3_eos),
    .ing_conn      (ing3_conn),
    .ing_frame     (ing3_frame),
    .egr_valid     (part_egr_valid[3]),
    .egr_ready     (part_egr_ready[3]),
    .egr_data      (part_egr_data[3]),
    .egr_bytes     (part_egr_bytes[3]),
    .egr_conn      (part_egr_conn[3]),
    .egr_last      (part_egr_last[3]),
    .egr_dsc_valid (part_dsc_valid[3]),
    .egr_dsc_ready (part_dsc_ready[3]),
    .egr_dsc       (part_dsc[3]),
    .lkp_req_valid (lkp_req_valid[3]),
    .lkp_req_ready (lkp_req_ready[3]),
    .lkp_req_slot  (lkp_req_slot[3]),
    .lkp_req_tag   (lkp_req_tag[3]),
    .lkp_rsp_valid (lkp_rsp_valid[3]),
    .lkp_rsp_tag   (lkp_rsp_tag[3]),
    .lkp_rsp_entry (lkp_rsp_entry[3]),
    .clr_valid     (clr_valid[3]),
    .clr_conn      (clr_conn),
    .clr_done      (clr_done[3]),
    .evt_desc      (evt_desc[3]),
    .evt_hit       (evt_hit[3]),
    .evt_miss      (evt_miss[3]),
    .evt_error     (evt_error[3]),
    .evt_reserved  (evt_reserved[3]),
    .bist_req      (bist_req),
    .bist_done     (bist_done[3]),
    .bist_fail     (bist_fail[3])
  );

  // ==========================================================================
  // Transfer table
  // ==========================================================================
  assign table_ready = &bank_cleared;

  tag_xbar u_xbar (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .table_ready   (table_ready),
    .banks_taken   (banks_taken),
    .lkp_req_valid (lkp_req_valid),
    .lkp_req_ready (lkp_req_ready),
    .lkp_req_slot  (lkp_req_slot),
    .lkp_req_tag   (lkp_req_tag),
    .lkp_rsp_valid (lkp_rsp_valid),
    .lkp_rsp_tag   (lkp_rsp_tag),
    .lkp_rsp_entry (lkp_rsp_entry),
    .install_valid (install_valid),
    .install_slot  (install_slot),
    .install_entry (install_entry),
    .install_grant (install_grant),
    .bank_valid    (bank_valid),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata),
    .idle          (xbar_idle)
  );

  tag_bank u_bank0 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .access_valid (bank_valid[0]),
    .access_write (bank_write[0]),
    .access_row   (bank_row[0]),
    .access_wdata (bank_wdata),
    .read_data    (bank_rdata[0]),
    .cleared      (bank_cleared[0]),
    .bist_sel     (banks_taken),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_check   (bist_check),
    .bist_ebit    (bist_ebit),
    .bist_fail    (bank_fail[0])
  );

  tag_bank u_bank1 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .access_valid (bank_valid[1]),
    .access_write (bank_write[1]),
    .access_row   (bank_row[1]),
    .access_wdata (bank_wdata),
    .read_data    (bank_rdata[1]),
    .cleared      (bank_cleared[1]),
    .bist_sel     (banks_taken),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_check   (bist_check),
    .bist_ebit    (bist_ebit),
    .bist_fail    (bank_fail[1])
  );

  tag_bank u_bank2 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .access_valid (bank_valid[2]),
    .access_write (bank_write[2]),
    .access_row   (bank_row[2]),
    .access_wdata (bank_wdata),
    .read_data    (bank_rdata[2]),
    .cleared      (bank_cleared[2]),
    .bist_sel     (banks_taken),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_check   (bist_check),
    .bist_ebit    (bist_ebit),
    .bist_fail    (bank_fail[2])
  );

  tag_bank u_bank3 (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .access_valid (bank_valid[3]),
    .access_write (bank_write[3]),
    .access_row   (bank_row[3]),
    .access_wdata (bank_wdata),
    .read_data    (bank_rdata[3]),
    .cleared      (bank_cleared[3]),
    .bist_sel     (banks_taken),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wbit    (bist_wbit),
    .bist_check   (bist_check),
    .bist_ebit    (bist_ebit),
    .bist_fail    (bank_fail[3])
  );

  tid_install u_install (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .accept_enable (install_enable),
    .table_ready   (table_ready),
    .tid_valid     (tid_valid),
    .tid_ready     (tid_ready),
    .tid_slot      (tid_slot),
    .tid_entry     (tid_entry),
    .install_valid (install_valid),
    .install_slot  (install_slot),
    .install_entry (install_entry),
    .install_grant (install_grant)
  );

  // ==========================================================================
  // Configuration and status
  // ==========================================================================
  config_unit u_config (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .beat_accept      (ing0_valid && ing0_ready),
    .beat_fields      ({ing0_data[95:64], ing0_data[47:24], ing0_data[17:0]}),
    .beat_bytes       (ing0_bytes),
    .beat_conn        (ing0_conn),
    .accept_hold      (config_hold),
    .parse_enable     (parse_enable),
    .evt_desc         (evt_desc),
    .evt_hit          (evt_hit),
    .evt_miss         (evt_miss),
    .evt_error        (evt_error),
    .evt_reserved     (evt_reserved),
    .clr_valid        (clr_valid),
    .clr_conn         (clr_conn),
    .clr_done         (clr_done),
    .clear_hold       (test_hold),
    .clear_busy       (clear_busy),
    .status_load      (status_load),
    .status_next      (status_next),
    .status_pending   (status_pending),
    .status_left      (status_left)
  );

  status_merge u_status_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .top_rst_n      (top_rst_n),
    .status_load    (status_load),
    .status_next    (status_next),
    .status_pending (status_pending),
    .part_dsc_valid (part_dsc_valid[0]),
    .part_dsc       (part_dsc[0]),
    .part_dsc_ready (part_dsc_ready[0]),
    .egr_dsc_valid  (merge_dsc_valid),
    .egr_dsc        (merge_dsc),
    .egr_dsc_ready  (merge_dsc_ready)
  );

  // ==========================================================================
  // TAP and memory test
  // ==========================================================================
  tap_ctrl u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .start_toggle (start_toggle),
    .tap_alive    (tap_alive),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .start_toggle   (start_toggle),
    .tap_alive      (tap_alive),
    .clear_busy     (clear_busy),
    .xbar_idle      (xbar_idle),
    .test_hold      (test_hold),
    .test_hold_next (test_hold_next),
    .bist_req       (bist_req),
    .banks_taken    (banks_taken),
    .port_done      (bist_done),
    .port_fail      (bist_fail),
    .bank_ce        (bist_ce),
    .bank_we        (bist_we),
    .bank_addr      (bist_addr),
    .bank_wbit      (bist_wbit),
    .bank_check     (bist_check),
    .bank_ebit      (bist_ebit),
    .bank_fail      (bank_fail),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

endmodule
