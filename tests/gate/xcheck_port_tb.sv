// ============================================================================
// xcheck_port_tb.sv : four-state check of srp_port control outputs
// ============================================================================
`timescale 1ns / 1ps

module xcheck_port_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_FROM   = 4;
  localparam int READY_LIMIT  = 400;
  localparam int STALL_LIMIT  = 64;
  localparam int DRAIN_CYCLES = 100;
  localparam int CYCLE_LIMIT  = 1500;
  localparam int LOOKUP_DELAY = 3;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic              clk;
  logic              rst_n;
  logic [0:0]        ing_valid;
  logic [0:0]        ing_ready;
  logic [0:0][127:0] ing_data;
  logic [0:0][4:0]   ing_bytes;
  logic [0:0]        ing_sos;
  logic [0:0]        ing_eos;
  logic [0:0][7:0]   ing_conn;
  logic [0:0]        ing_frame;
  logic              egr_valid;
  logic              egr_ready;
  logic [127:0]      egr_data;
  logic [4:0]        egr_bytes;
  logic [7:0]        egr_conn;
  logic              egr_last;
  logic              egr_dsc_valid;
  logic              egr_dsc_ready;
  logic [95:0]       egr_dsc;
  logic              lkp_req_valid;
  logic              lkp_req_ready;
  logic [9:0]        lkp_req_slot;
  logic [1:0]        lkp_req_tag;
  logic              lkp_rsp_valid;
  logic [1:0]        lkp_rsp_tag;
  logic [63:0]       lkp_rsp_entry;
  logic              clr_valid;
  logic [7:0]        clr_conn;
  logic              clr_done;
  logic              evt_desc;
  logic              evt_hit;
  logic              evt_miss;
  logic              evt_error;
  logic              evt_reserved;
  logic              bist_done;
  logic [2:0]        bist_fail;
  logic [3:0]        scan_out;

  srp_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_id       (2'd3),
    .cfg_enable    (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .ing_valid     (ing_valid[0]),
    .ing_ready     (ing_ready[0]),
    .ing_data      (ing_data[0]),
    .ing_bytes     (ing_bytes[0]),
    .ing_sos       (ing_sos[0]),
    .ing_eos       (ing_eos[0]),
    .ing_conn      (ing_conn[0]),
    .ing_frame     (ing_frame[0]),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_bytes     (egr_bytes),
    .egr_conn      (egr_conn),
    .egr_last      (egr_last),
    .egr_dsc_valid (egr_dsc_valid),
    .egr_dsc_ready (egr_dsc_ready),
    .egr_dsc       (egr_dsc),
    .lkp_req_valid (lkp_req_valid),
    .lkp_req_ready (lkp_req_ready),
    .lkp_req_slot  (lkp_req_slot),
    .lkp_req_tag   (lkp_req_tag),
    .lkp_rsp_valid (lkp_rsp_valid),
    .lkp_rsp_tag   (lkp_rsp_tag),
    .lkp_rsp_entry (lkp_rsp_entry),
    .clr_valid     (clr_valid),
    .clr_conn      (clr_conn),
    .clr_done      (clr_done),
    .evt_desc      (evt_desc),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .evt_error     (evt_error),
    .evt_reserved  (evt_reserved),
    .bist_req      (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs are sampled 0.4 ns after each falling edge, once the inputs
  // that changed on it have settled through the zero-delay cells.
  localparam int SIGNALS = 15;

  logic        checking;
  int          cycle;
  int          unknown_count;
  string       signal_name [SIGNALS];
  int          signal_count [SIGNALS];
  int          signal_first [SIGNALS];
  int          signal_last [SIGNALS];
  int          ingress_beats;
  int          egress_beats;
  int          descriptors;
  int          events [5];
  int          lookups;
  int          clears_done;

  task automatic note(input int index, input logic unknown);
    if (unknown) begin
      if (signal_count[index] == 0)
        signal_first[index] = cycle;
      signal_last[index] = cycle;
      signal_count[index]++;
      unknown_count++;
    end
  endtask

  initial begin
    checking       = 1'b0;
    cycle          = 0;
    unknown_count  = 0;
    ingress_beats  = 0;
    egress_beats   = 0;
    descriptors    = 0;
    lookups        = 0;
    clears_done    = 0;
    signal_name[0]  = "ing_ready";
    signal_name[1]  = "egr_valid";
    signal_name[2]  = "egr_last";
    signal_name[3]  = "egr_dsc_valid";
    signal_name[4]  = "egr_data (valid)";
    signal_name[5]  = "egr_dsc (valid)";
    signal_name[6]  = "lkp_req_valid";
    signal_name[7]  = "lkp_req (valid)";
    signal_name[8]  = "clr_done";
    signal_name[9]  = "evt_desc";
    signal_name[10] = "evt_hit";
    signal_name[11] = "evt_miss";
    signal_name[12] = "evt_error";
    signal_name[13] = "evt_reserved";
    signal_name[14] = "bist_done, bist_fail";
    for (int index = 0; index < SIGNALS; index++)
      signal_count[index] = 0;
    for (int index = 0; index < 5; index++)
      events[index] = 0;

    forever begin
      @(negedge clk);
      #0.4;
      cycle++;
      if (checking) begin
        note(0, $isunknown(ing_ready[0]));
        note(1, $isunknown(egr_valid));
        note(2, $isunknown(egr_last));
        note(3, $isunknown(egr_dsc_valid));
        note(4, egr_valid === 1'b1 && ($isunknown(egr_data) || $isunknown(egr_bytes) || $isunknown(egr_conn)));
        note(5, egr_dsc_valid === 1'b1 && $isunknown(egr_dsc));
        note(6, $isunknown(lkp_req_valid));
        note(7, lkp_req_valid === 1'b1 && ($isunknown(lkp_req_slot) || $isunknown(lkp_req_tag)));
        note(8, $isunknown(clr_done));
        note(9, $isunknown(evt_desc));
        note(10, $isunknown(evt_hit));
        note(11, $isunknown(evt_miss));
        note(12, $isunknown(evt_error));
        note(13, $isunknown(evt_reserved));
        note(14, $isunknown(bist_done) || $isunknown(bist_fail));

        if (ing_valid[0] && ing_ready[0] === 1'b1)
          ingress_beats++;
        if (egr_valid === 1'b1 && egr_ready)
          egress_beats++;
        if (egr_dsc_valid === 1'b1 && egr_dsc_ready)
          descriptors++;
        if (clr_done === 1'b1)
          clears_done++;
        events[0] += evt_desc === 1'b1;
        events[1] += evt_hit === 1'b1;
        events[2] += evt_miss === 1'b1;
        events[3] += evt_error === 1'b1;
        events[4] += evt_reserved === 1'b1;
      end
    end
  end

  // ==========================================================================
  // Transfer table
  // ==========================================================================
  // Requests are taken every second cycle and answered LOOKUP_DELAY cycles
  // later with the entry of the READ reply below, which hits only for it.
  localparam logic [31:0] READ_ID    = 32'h0000_0C03;
  localparam logic [7:0]  READ_CONN  = 8'h21;
  localparam logic [63:0] READ_ENTRY = {1'b1, 1'b0, 2'd3, READ_CONN, READ_ID[31:10], 30'h0ABC_DEF};

  logic [1:0] response_tag [LOOKUP_DELAY];
  logic       response_due [LOOKUP_DELAY];

  initial begin
    lkp_req_ready = 1'b0;
    lkp_rsp_valid = 1'b0;
    lkp_rsp_tag   = 2'd0;
    lkp_rsp_entry = '0;
    for (int stage = 0; stage < LOOKUP_DELAY; stage++)
      response_due[stage] = 1'b0;
    forever begin
      @(negedge clk);
      #0.4;
      lkp_rsp_valid = response_due[LOOKUP_DELAY-1];
      lkp_rsp_tag   = response_tag[LOOKUP_DELAY-1];
      lkp_rsp_entry = response_due[LOOKUP_DELAY-1] ? READ_ENTRY : '0;
      for (int stage = LOOKUP_DELAY - 1; stage > 0; stage--) begin
        response_due[stage] = response_due[stage-1];
        response_tag[stage] = response_tag[stage-1];
      end
      response_due[0] = lkp_req_valid === 1'b1 && lkp_req_ready;
      response_tag[0] = lkp_req_tag;
      lookups += response_due[0];
      lkp_req_ready = rst_n && !response_due[0];
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  `include "xcheck_streams.svh"

  int ready_cycle;

  task automatic wait_ready();
    while (ing_ready[0] !== 1'b1 && cycle < RESET_CYCLES + READY_LIMIT) begin
      @(negedge clk);
      #0.4;
    end
    ready_cycle = cycle - RESET_CYCLES;
  endtask

  // A clear of the WRITE call's connection, once its traffic has left
  task automatic clear_connection(input logic [7:0] conn);
    int waited;
    @(negedge clk);
    clr_valid = 1'b1;
    clr_conn  = conn;
    @(negedge clk);
    clr_valid = 1'b0;
    waited    = 0;
    while (clears_done == 0 && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int traffic_end;

  function automatic logic outputs_seen();
    return descriptors >= 3 && egress_beats >= 3 && events[0] >= 3 && events[1] != 0 && events[4] != 0
           && lookups != 0;
  endfunction

  initial begin
    rst_n         = 1'b0;
    ing_valid     = '0;
    ing_data      = '0;
    ing_bytes     = '0;
    ing_sos       = '0;
    ing_eos       = '0;
    ing_conn      = '0;
    ing_frame     = '0;
    egr_ready     = 1'b1;
    egr_dsc_ready = 1'b1;
    clr_valid     = 1'b0;
    clr_conn      = '0;
    for (int index = 0; index < 4; index++) begin
      stream_length[index] = 0;
      stream_sent[index]   = 0;
    end
    build_command(0);
    build_write_call(1);
    build_smb_write(2);
    build_read_reply(3);

    // Reset
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    rst_n = 1'b1;

    // Records back to back, under back-pressure part of the time
    wait_ready();
    fork
      begin
        send_stream(0, 1, 8'h05, 1'b0);
        send_stream(0, 2, 8'h11, 1'b1);
        send_stream(0, 3, READ_CONN, 1'b0);
        send_stream(0, 0, 8'hFF, 1'b0);
      end
      begin
        repeat (4) @(negedge clk);
        repeat (40) begin
          @(negedge clk);
          egr_ready     = ~egr_ready;
          egr_dsc_ready = ~egr_dsc_ready;
        end
        egr_ready     = 1'b1;
        egr_dsc_ready = 1'b1;
      end
    join

    traffic_end = cycle;
    while (!outputs_seen() && cycle < traffic_end + DRAIN_CYCLES)
      @(negedge clk);
    clear_connection(8'h05);
    repeat (32) @(negedge clk);

    // Verdict
    $display("XCHECK: ing_ready high %0d cycles after reset release", ready_cycle);
    $display("XCHECK: ingress beats %0d, egress beats %0d, descriptors %0d, lookups %0d, clears %0d",
             ingress_beats, egress_beats, descriptors, lookups, clears_done);
    $display("XCHECK: events desc %0d hit %0d miss %0d error %0d reserved %0d", events[0], events[1],
             events[2], events[3], events[4]);
    for (int index = 0; index < 4; index++)
      if (stream_sent[index] != stream_length[index])
        $display("XCHECK: record %0d stalled after %0d of %0d bytes", index, stream_sent[index],
                 stream_length[index]);
    for (int index = 0; index < SIGNALS; index++)
      if (signal_count[index] != 0)
        $display("XCHECK: %-22s unknown in %0d cycles, from cycle %0d to %0d", signal_name[index],
                 signal_count[index], signal_first[index], signal_last[index]);
    if (unknown_count != 0)
      $display("XCHECK FAIL: %0d unknown samples on control outputs", unknown_count);
    else if (!outputs_seen())
      $display("XCHECK FAIL: the records did not all reach the egress and lookup pins");
    else if (clears_done != 1)
      $display("XCHECK FAIL: %0d clr_done pulses for one clear", clears_done);
    else
      $display("XCHECK PASS: %0d cycles checked", cycle - CHECK_FROM);
    $finish;
  end

  // Watchdog
  initial begin
    wait (cycle == CYCLE_LIMIT);
    $display("XCHECK FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
