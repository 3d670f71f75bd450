// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real TCK_PERIOD   = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_FROM   = 8;
  localparam int  READY_LIMIT  = 1100;
  localparam int  STALL_LIMIT  = 64;
  localparam int  DRAIN_CYCLES = 100;
  localparam int  CYCLE_LIMIT  = 2000;

  // ==========================================================================
  // Pins
  // ==========================================================================
  `include "gate_pins.svh"

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  // Outputs are sampled 0.1 ns before each rising edge, after the inputs that
  // changed on the falling edge have settled through the zero-delay cells.
  localparam int SIGNALS = 26;

  logic        checking;
  int          cycle;
  int          unknown_count;
  string       signal_name [SIGNALS];
  int          signal_count [SIGNALS];
  int          signal_first [SIGNALS];
  int          signal_last [SIGNALS];
  int          ingress_beats [4];
  int          egress_beats [4];
  int          descriptors [4];
  logic [95:0] status_seen;
  logic        status_valid_seen;
  logic        data_unknown;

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
    checking          = 1'b0;
    cycle             = 0;
    unknown_count     = 0;
    status_valid_seen = 1'b0;
    status_seen       = '0;
    signal_name[0]    = "tdo";
    signal_name[1]    = "tid_ready";
    for (int port = 0; port < 4; port++) begin
      signal_name[2 + 6*port]     = $sformatf("ing%0d_ready", port);
      signal_name[2 + 6*port + 1] = $sformatf("egr%0d_valid", port);
      signal_name[2 + 6*port + 2] = $sformatf("egr%0d_last", port);
      signal_name[2 + 6*port + 3] = $sformatf("egr%0d_dsc_valid", port);
      signal_name[2 + 6*port + 4] = $sformatf("egr%0d_data (valid)", port);
      signal_name[2 + 6*port + 5] = $sformatf("egr%0d_dsc (valid)", port);
      ingress_beats[port] = 0;
      egress_beats[port]  = 0;
      descriptors[port]   = 0;
    end
    for (int index = 0; index < SIGNALS; index++)
      signal_count[index] = 0;

    forever begin
      @(negedge clk);
      #0.4;
      cycle++;
      if (checking) begin
        note(0, $isunknown(tdo));
        note(1, $isunknown(tid_ready));
        for (int port = 0; port < 4; port++) begin
          note(2 + 6*port, $isunknown(ing_ready[port]));
          note(2 + 6*port + 1, $isunknown(egr_valid[port]));
          note(2 + 6*port + 2, $isunknown(egr_last[port]));
          note(2 + 6*port + 3, $isunknown(egr_dsc_valid[port]));

          // Data fields count only while their valid is high
          // Icarus misjudges $isunknown of a concatenation of indexed slices,
          // so each field is tested alone.
          data_unknown = $isunknown(egr_data[port]) || $isunknown(egr_bytes[port]) || $isunknown(egr_conn[port]);
          if (egr_valid[port] === 1'b1 && data_unknown && signal_count[2 + 6*port + 4] == 0)
            $display("XCHECK: egr%0d beat at cycle %0d: data %h bytes %h conn %h", port, cycle,
                     egr_data[port], egr_bytes[port], egr_conn[port]);
          note(2 + 6*port + 4, egr_valid[port] === 1'b1 && data_unknown);
          note(2 + 6*port + 5, egr_dsc_valid[port] === 1'b1 && $isunknown(egr_dsc[port]));

          if (ing_valid[port] && ing_ready[port] === 1'b1)
            ingress_beats[port]++;
          if (egr_valid[port] === 1'b1 && egr_ready[port])
            egress_beats[port]++;
          if (egr_dsc_valid[port] === 1'b1 && egr_dsc_ready[port]) begin
            descriptors[port]++;
            if (port == 0 && egr_dsc[0][95:92] == 4'h8) begin
              status_seen       = egr_dsc[0];
              status_valid_seen = 1'b1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  `include "xcheck_streams.svh"

  // Every ready must rise within READY_LIMIT cycles of the reset release,
  // which covers a clear of the 1,024 table rows one at a time.
  int release_cycle;
  int ready_cycle [5];

  task automatic wait_ready(input int port);
    while (ing_ready[port] !== 1'b1 && cycle < release_cycle + READY_LIMIT) begin
      @(negedge clk);
      #0.4;
    end
    ready_cycle[port] = cycle - release_cycle;
  endtask

  // Install for the READ reply's ID on port 3, connection 0x21
  logic install_done;

  task automatic install_entry();
    logic [31:0] transfer_id;
    transfer_id = 32'h0000_0C03;
    @(negedge clk);
    tid_slot  = transfer_id[9:0] ^ {2'd3, 8'h21};
    tid_entry = {1'b1, 1'b0, 2'd3, 8'h21, transfer_id[31:10], 30'h0ABC_DEF};
    tid_valid = 1'b1;
    #0.4;
    while (tid_ready !== 1'b1 && cycle < release_cycle + READY_LIMIT) begin
      @(negedge clk);
      #0.4;
    end
    ready_cycle[4] = cycle - release_cycle;
    install_done   = tid_ready === 1'b1;
    @(negedge clk);
    tid_valid = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] idcode;
  int          traffic_end;

  function automatic logic outputs_seen();
    return status_valid_seen && descriptors[1] != 0 && descriptors[2] != 0 && descriptors[3] != 0
           && egress_beats[1] != 0 && egress_beats[2] != 0 && egress_beats[3] != 0;
  endfunction

  initial begin
    idle_pins();
    idcode        = '0;
    install_done  = 1'b0;
    release_cycle = RESET_CYCLES + 4;
    for (int index = 0; index < 4; index++) begin
      stream_length[index] = 0;
      stream_sent[index]   = 0;
    end
    build_command(0);
    build_write_call(1);
    build_smb_write(2);
    build_read_reply(3);

    // Both resets
    repeat (CHECK_FROM) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Traffic and a TAP read
    fork
      begin
        tap_reset();
        tap_data(32, 32'd0, idcode);
      end
      begin
        wait_ready(1);
        send_stream(1, 1, 8'h05, 1'b0);
      end
      begin
        wait_ready(2);
        send_stream(2, 2, 8'h11, 1'b1);
      end
      begin
        install_entry();
        repeat (8) @(negedge clk);
        wait_ready(3);
        send_stream(3, 3, 8'h21, 1'b0);
      end
      begin
        wait_ready(0);
        send_stream(0, 0, 8'hFF, 1'b0);
      end
      begin
        wait_ready(1);
        repeat (4) @(negedge clk);
        repeat (40) begin
          @(negedge clk);
          egr_ready[1]     = ~egr_ready[1];
          egr_dsc_ready[2] = ~egr_dsc_ready[2];
        end
        egr_ready     = 4'hF;
        egr_dsc_ready = 4'hF;
      end
    join

    // Drain, then a quiet tail
    traffic_end = cycle;
    while (!outputs_seen() && cycle < traffic_end + DRAIN_CYCLES)
      @(negedge clk);
    repeat (32) @(negedge clk);

    // Verdict
    $display("XCHECK: readies high %0d %0d %0d %0d, tid %0d cycles after reset release", ready_cycle[0],
             ready_cycle[1], ready_cycle[2], ready_cycle[3], ready_cycle[4]);
    $display("XCHECK: ingress beats %0d %0d %0d %0d", ingress_beats[0], ingress_beats[1],
             ingress_beats[2], ingress_beats[3]);
    $display("XCHECK: egress beats %0d %0d %0d %0d, descriptors %0d %0d %0d %0d",
             egress_beats[0], egress_beats[1], egress_beats[2], egress_beats[3],
             descriptors[0], descriptors[1], descriptors[2], descriptors[3]);
    $display("XCHECK: IDCODE %h, ID status %h", idcode, status_seen);
    for (int index = 0; index < 4; index++)
      if (stream_sent[index] != stream_length[index])
        $display("XCHECK: port %0d stalled after %0d of %0d bytes", index, stream_sent[index],
                 stream_length[index]);
    for (int index = 0; index < SIGNALS; index++)
      if (signal_count[index] != 0)
        $display("XCHECK: %-22s unknown in %0d cycles, from cycle %0d to %0d", signal_name[index],
                 signal_count[index], signal_first[index], signal_last[index]);
    if (unknown_count != 0)
      $display("XCHECK FAIL: %0d unknown samples on control outputs", unknown_count);
    else if (idcode !== 32'h1053_0001)
      $display("XCHECK FAIL: IDCODE read %h", idcode);
    else if (!install_done)
      $display("XCHECK FAIL: the install was not accepted");
    else if (!outputs_seen())
      $display("XCHECK FAIL: traffic did not reach every egress port");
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
