// ============================================================================
// srp_tb.sv : self-checking top-level testbench for srp_top
// ============================================================================
`timescale 1ns/1ps

module srp_tb;

  // ==========================================================================
  // Sizes and file codes
  // ==========================================================================

  localparam int INGRESS_DEPTH    = 8192;
  localparam int BEAT_DEPTH       = 65536;
  localparam int DATA_DEPTH       = 8192;
  localparam int DESCRIPTOR_DEPTH = 1024;
  localparam int INSTALL_DEPTH    = 2048;
  localparam int STATUS_DEPTH     = 512;
  localparam int PHASE_DEPTH      = 32;

  localparam logic [3:0] ENTRY_BEAT        = 4'h0;
  localparam logic [3:0] ENTRY_WAIT_STATUS = 4'h1;
  localparam logic [3:0] ENTRY_WAIT_PORT   = 4'h2;
  localparam logic [3:0] ENTRY_IDLE        = 4'h3;
  localparam logic [3:0] ENTRY_REPEAT      = 4'h4;
  localparam logic [3:0] ENTRY_END         = 4'hF;

  localparam int ACTION_NONE          = 0;
  localparam int ACTION_RESET_MID     = 2;
  localparam int ACTION_MBIST_MID     = 3;
  localparam int ACTION_TRST_MID      = 4;
  localparam int ACTION_MBIST_IDLE    = 5;
  localparam int ACTION_MBIST_ABORT   = 6;
  localparam int ACTION_RESET_EDGE    = 7;
  localparam int ACTION_COMMAND_LIMIT = 8;

  localparam int EGRESS_READY       = 0;
  localparam int EGRESS_RANDOM      = 1;
  localparam int EGRESS_LONG_STALLS = 2;
  localparam int EGRESS_HOLD_PORT   = 3;
  localparam int EGRESS_RELEASE     = 4;
  localparam int EGRESS_HOLD_STATUS = 5;

  localparam int FLAG_STRICT_RATE = 1;
  localparam int FLAG_THROUGHPUT  = 2;
  localparam int FLAG_LATENCY     = 4;
  localparam int FLAG_STOP_CHECK  = 8;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE          = 32'h10530001;

  localparam int LATENCY_LIMIT     = 15;
  localparam int READY_AFTER_RESET = 300;
  localparam int STALL_LIMIT       = 5000;
  localparam int STOP_RUN          = 100;
  localparam int READY_LOW_LIMIT   = 1000;
  localparam int STALL_START       = 100;
  localparam int STALL_STAGGER     = 250;
  localparam int EDGE_SEARCH       = 400;
  localparam int EDGE_STEPS        = 4 * EDGE_SEARCH;
  localparam int EDGE_LATE         = EDGE_SEARCH;
  localparam int EDGE_PERIOD       = 32;
  localparam int EDGE_HELD         = 24;
  localparam int COMMAND_LIMIT     = 4;

  // A beat holds four header words, and the field extractor takes one header
  // word per slot a cycle (Specification, sections 1.2 and 1.3), so a beat
  // takes at most ceil(4 / FIELD_SLOTS) cycles. The bench cannot read the
  // parameter of the partitions, so +field_slots gives it; the partition's
  // planned value of 4 is the default.
  localparam int HEADER_WORDS      = 4;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  real period_ns;
  logic clk;
  logic tck;
  logic tck_run;

  initial begin
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // tck starts off the clk grid so the two stay asynchronous
  initial begin
    tck = 1'b0;
    tck_run = 1'b1;
    #3.3;
    forever begin
      #10.0;
      if (tck_run || tck)
        tck = ~tck;
    end
  end

  logic         rst_n;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         ing_valid [4];
  wire          ing_ready [4];
  logic [127:0] ing_data  [4];
  logic [4:0]   ing_bytes [4];
  logic         ing_sos   [4];
  logic         ing_eos   [4];
  logic [7:0]   ing_conn  [4];
  logic         ing_frame [4];

  logic         tid_valid;
  wire          tid_ready;
  logic [9:0]   tid_slot;
  logic [63:0]  tid_entry;

  wire          egr_valid     [4];
  logic         egr_ready     [4];
  wire  [127:0] egr_data      [4];
  wire  [4:0]   egr_bytes     [4];
  wire  [7:0]   egr_conn      [4];
  wire          egr_last      [4];
  wire          egr_dsc_valid [4];
  logic         egr_dsc_ready [4];
  wire  [95:0]  egr_dsc       [4];

  srp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ing0_valid     (ing_valid[0]),
    .ing0_ready     (ing_ready[0]),
    .ing0_data      (ing_data[0]),
    .ing0_bytes     (ing_bytes[0]),
    .ing0_sos       (ing_sos[0]),
    .ing0_eos       (ing_eos[0]),
    .ing0_conn      (ing_conn[0]),
    .ing0_frame     (ing_frame[0]),
    .ing1_valid     (ing_valid[1]),
    .ing1_ready     (ing_ready[1]),
    .ing1_data      (ing_data[1]),
    .ing1_bytes     (ing_bytes[1]),
    .ing1_sos       (ing_sos[1]),
    .ing1_eos       (ing_eos[1]),
    .ing1_conn      (ing_conn[1]),
    .ing1_frame     (ing_frame[1]),
    .ing2_valid     (ing_valid[2]),
    .ing2_ready     (ing_ready[2]),
    .ing2_data      (ing_data[2]),
    .ing2_bytes     (ing_bytes[2]),
    .ing2_sos       (ing_sos[2]),
    .ing2_eos       (ing_eos[2]),
    .ing2_conn      (ing_conn[2]),
    .ing2_frame     (ing_frame[2]),
    .ing3_valid     (ing_valid[3]),
    .ing3_ready     (ing_ready[3]),
    .ing3_data      (ing_data[3]),
    .ing3_bytes     (ing_bytes[3]),
    .ing3_sos       (ing_sos[3]),
    .ing3_eos       (ing_eos[3]),
    .ing3_conn      (ing_conn[3]),
    .ing3_frame     (ing_frame[3]),
    .tid_valid      (tid_valid),
    .tid_ready      (tid_ready),
    .tid_slot       (tid_slot),
    .tid_entry      (tid_entry),
    .egr0_valid     (egr_valid[0]),
    .egr0_ready     (egr_ready[0]),
    .egr0_data      (egr_data[0]),
    .egr0_bytes     (egr_bytes[0]),
    .egr0_conn      (egr_conn[0]),
    .egr0_last      (egr_last[0]),
    .egr0_dsc_valid (egr_dsc_valid[0]),
    .egr0_dsc_ready (egr_dsc_ready[0]),
    .egr0_dsc       (egr_dsc[0]),
    .egr1_valid     (egr_valid[1]),
    .egr1_ready     (egr_ready[1]),
    .egr1_data      (egr_data[1]),
    .egr1_bytes     (egr_bytes[1]),
    .egr1_conn      (egr_conn[1]),
    .egr1_last      (egr_last[1]),
    .egr1_dsc_valid (egr_dsc_valid[1]),
    .egr1_dsc_ready (egr_dsc_ready[1]),
    .egr1_dsc       (egr_dsc[1]),
    .egr2_valid     (egr_valid[2]),
    .egr2_ready     (egr_ready[2]),
    .egr2_data      (egr_data[2]),
    .egr2_bytes     (egr_bytes[2]),
    .egr2_conn      (egr_conn[2]),
    .egr2_last      (egr_last[2]),
    .egr2_dsc_valid (egr_dsc_valid[2]),
    .egr2_dsc_ready (egr_dsc_ready[2]),
    .egr2_dsc       (egr_dsc[2]),
    .egr3_valid     (egr_valid[3]),
    .egr3_ready     (egr_ready[3]),
    .egr3_data      (egr_data[3]),
    .egr3_bytes     (egr_bytes[3]),
    .egr3_conn      (egr_conn[3]),
    .egr3_last      (egr_last[3]),
    .egr3_dsc_valid (egr_dsc_valid[3]),
    .egr3_dsc_ready (egr_dsc_ready[3]),
    .egr3_dsc       (egr_dsc[3])
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  longint cycle;
  int     current_phase;
  longint phase_start;
  logic   judging;
  int     egress_mode;
  int     gap_percent;
  int     mode_port;
  int     phase_flags;
  int     phase_param;
  int     phase_action;
  logic   hold_after_bist;
  logic   window_open;
  logic   ready_watch;
  logic   cut_pending;
  longint test_start;
  logic   hold_watch;
  longint hold_cycle;
  int     release_offset;
  int     release_step;
  logic   edge_arming;

  int ingress_pointer [4];
  int beats_done      [4];
  int idle_left       [4];
  int repeat_left     [4];
  int repeat_total    [4];
  int install_pointer;
  int data_pointer       [4];
  int descriptor_pointer [4];
  int status_pointer;

  logic   data_held       [4];
  logic [141:0] data_copy [4];
  logic   descriptor_held [4];
  logic [95:0] descriptor_copy [4];
  logic   descriptor_seen [4];
  longint descriptor_first [4];
  longint descriptor_last  [4];

  int     stall_cycles   [4];
  int     stall_run      [4];
  int     stall_longest  [4];
  int     field_slots;
  int     beat_cycles;
  int     stop_run       [4];
  logic   stop_seen      [4];
  int     window_beats   [4];
  logic   window_starved [4];
  logic   ready_seen     [5];
  int     max_latency;
  int     latency_samples;
  longint progress;
  int     total_beats;
  int     total_installs;
  int     descriptors_checked [4];
  int     beats_checked       [4];
  int     races_seen;
  int     races_forced;
  int     clears_checked;

  // Configuration commands awaiting their status on egress 0
  int     commands_open;
  int     commands_counted;
  int     commands_most;
  int     limit_cycles;
  int     limit_breaches;
  logic   limit_watch;
  logic   fourth_accepted;
  logic   status_at_limit;
  int     watch_held;
  int     watch_falls;
  int     watch_rises;

  // Open segment of each port, and clears sent but not yet answered
  logic         segment_open  [4];
  logic [7:0]   segment_conn  [4];
  logic [255:0] clear_waiting [4];

  int unsigned random_state [10];

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [159:0] ingress_file    [0:4*INGRESS_DEPTH-1];
  logic [191:0] data_file       [0:4*DATA_DEPTH-1];
  logic [255:0] descriptor_file [0:4*DESCRIPTOR_DEPTH-1];
  logic [127:0] install_file    [0:INSTALL_DEPTH-1];
  logic [255:0] status_file     [0:STATUS_DEPTH-1];
  logic [127:0] phase_file      [0:PHASE_DEPTH-1];
  int           beat_number     [0:4*INGRESS_DEPTH-1];
  longint       beat_cycle      [0:4*BEAT_DEPTH-1];
  longint       install_cycle   [0:INSTALL_DEPTH-1];

  string test_name;
  string case_dir;
  int    seed;
  int    errors;
  int    phase_count;

  function automatic string case_path(string name);
    return $sformatf("%s/%s/%s", case_dir, test_name, name);
  endfunction

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: case file %s is missing", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(handle);
  endtask

  task automatic load_cases();
    foreach (ingress_file[i])
      ingress_file[i] = {4'h0, ENTRY_END, 152'h0};
    foreach (data_file[i])
      data_file[i] = {6'h0, ENTRY_END, 182'h0};
    foreach (descriptor_file[i])
      descriptor_file[i] = {20'h0, ENTRY_END, 232'h0};
    foreach (install_file[i])
      install_file[i] = {12'h0, ENTRY_END, 112'h0};
    foreach (status_file[i])
      status_file[i] = {20'h0, ENTRY_END, 232'h0};
    foreach (phase_file[i])
      phase_file[i] = {4'h0, ENTRY_END, 120'h0};

    for (int port = 0; port < 4; port++) begin
      require_file(case_path($sformatf("ing%0d.hex", port)));
      require_file(case_path($sformatf("egr%0d.hex", port)));
      require_file(case_path($sformatf("dsc%0d.hex", port)));
      $readmemh(case_path($sformatf("ing%0d.hex", port)), ingress_file, port * INGRESS_DEPTH);
      $readmemh(case_path($sformatf("egr%0d.hex", port)), data_file, port * DATA_DEPTH);
      $readmemh(case_path($sformatf("dsc%0d.hex", port)), descriptor_file, port * DESCRIPTOR_DEPTH);
    end
    require_file(case_path("tid.hex"));
    require_file(case_path("sts.hex"));
    require_file(case_path("phase.hex"));
    $readmemh(case_path("tid.hex"), install_file);
    $readmemh(case_path("sts.hex"), status_file);
    $readmemh(case_path("phase.hex"), phase_file);

    // A file without its end line was cut short
    for (int port = 0; port < 4; port++) begin
      int number;
      int copies;
      number = 0;
      copies = 1;
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        beat_number[port*INGRESS_DEPTH+i] = number;
        if (ingress_file[port*INGRESS_DEPTH+i][155:152] == ENTRY_REPEAT)
          copies = int'(ingress_file[port*INGRESS_DEPTH+i][31:0]);
        if (ingress_file[port*INGRESS_DEPTH+i][155:152] == ENTRY_BEAT) begin
          number += copies;
          copies = 1;
        end
      end
      for (int i = 0; i < BEAT_DEPTH; i++)
        beat_cycle[port*BEAT_DEPTH+i] = -1;
      if (ingress_file[port*INGRESS_DEPTH+INGRESS_DEPTH-1][155:152] != ENTRY_END
          || data_file[port*DATA_DEPTH+DATA_DEPTH-1][185:182] != ENTRY_END
          || descriptor_file[port*DESCRIPTOR_DEPTH+DESCRIPTOR_DEPTH-1][235:232] != ENTRY_END)
        fail($sformatf("case files of port %0d overflow the bench's tables", port));
    end
    foreach (install_cycle[i])
      install_cycle[i] = -1;
    phase_count = 0;
    while (phase_count < PHASE_DEPTH && phase_file[phase_count][123:120] != ENTRY_END)
      phase_count++;
    if (phase_count == 0 || phase_count == PHASE_DEPTH)
      fail("phase table is empty or has no end line");
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR: [cycle %0d] %s", cycle, message);
  endtask

  task automatic finish_run();
    $display("checked: %0d cycles, %0d ingress beats, %0d installs, %0d statuses", cycle, total_beats,
             total_installs, status_pointer);
    for (int port = 0; port < 4; port++)
      $display("checked: port %0d %0d descriptors, %0d data beats", port, descriptors_checked[port],
               beats_checked[port]);
    if (races_seen > 0)
      $display("checked: %0d install races, %0d required the new entry", races_seen, races_forced);
    if (clears_checked > 0)
      $display("checked: %0d clears sent between segments of their connection", clears_checked);
    $display("checked: %0d commands, at most %0d awaiting their status, %0d cycles at the limit of %0d, ready in %0d of them",
             commands_counted, commands_most, limit_cycles, COMMAND_LIMIT, limit_breaches);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int unsigned next_random(int index);
    int unsigned value;
    value = random_state[index];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[index] = value;
    return value;
  endfunction

  function automatic int entry_phase(logic [7:0] field);
    return int'(field);
  endfunction

  // ==========================================================================
  // Per-cycle drivers and monitors
  // ==========================================================================

  always @(posedge clk) begin
    cycle = cycle + 1;

    // No transfer while rst_n is low
    if (judging && !rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if (ing_valid[port] && ing_ready[port])
          fail($sformatf("ingress %0d handshake during reset", port));
        if (egr_valid[port] && egr_ready[port])
          fail($sformatf("egress %0d data handshake during reset", port));
        if (egr_dsc_valid[port] && egr_dsc_ready[port])
          fail($sformatf("egress %0d descriptor handshake during reset", port));
      end
      if (tid_valid && tid_ready)
        fail("install handshake during reset");
    end

    if (hold_after_bist) begin
      for (int port = 0; port < 4; port++)
        if (ing_valid[port] && ing_ready[port])
          fail($sformatf("ingress %0d accepted a beat after the memory test", port));
      if (tid_valid && tid_ready)
        fail("install accepted after the memory test");
    end

    if (ready_watch) begin
      for (int port = 0; port < 4; port++)
        if (ing_ready[port])
          ready_seen[port] = 1'b1;
      if (tid_ready)
        ready_seen[4] = 1'b1;
    end

    if (judging && rst_n) begin
      monitor_ingress();
      monitor_installs();
      for (int port = 0; port < 4; port++) begin
        monitor_data(port);
        monitor_descriptors(port);
      end
    end else begin
      for (int port = 0; port < 4; port++) begin
        data_held[port] = 1'b0;
        descriptor_held[port] = 1'b0;
        descriptor_seen[port] = 1'b0;
      end
    end

    if (judging && rst_n)
      monitor_commands();
    else begin
      commands_open = 0;
      fourth_accepted = 1'b0;
      status_at_limit = 1'b0;
    end

    // rst_n abandons open segments and clears
    if (!rst_n)
      for (int port = 0; port < 4; port++) begin
        segment_open[port] = 1'b0;
        clear_waiting[port] = '0;
      end

    // The memory test lowers tid_ready as it holds the ports, and no install
    // is offered in a phase that watches for it
    if (hold_watch && hold_cycle < 0 && rst_n && !tid_valid && !tid_ready)
      hold_cycle = cycle;

    if (judging) begin
      drive_ingress();
      drive_installs();
      drive_egress();
      cut_pending = 1'b0;
    end
  end

  // Ingress side

  task automatic monitor_ingress();
    for (int port = 0; port < 4; port++) begin
      int index;
      index = port * INGRESS_DEPTH + ingress_pointer[port];
      if (ing_valid[port] && !ing_ready[port]) begin
        if (phase_flags & FLAG_STRICT_RATE) begin
          stall_cycles[port]++;
          stall_run[port]++;
          if (stall_run[port] > stall_longest[port])
            stall_longest[port] = stall_run[port];
        end
        stop_run[port]++;
        if (stop_run[port] >= STOP_RUN && in_stall_window(port))
          stop_seen[port] = 1'b1;

        // With every egress ready and no test or reset under way, nothing
        // may hold ingress for long
        if (stop_run[port] == READY_LOW_LIMIT && egress_mode == EGRESS_READY && phase_action == ACTION_NONE)
          fail($sformatf("ingress %0d: ready low for %0d cycles with a beat offered and every egress ready",
                         port, READY_LOW_LIMIT));
      end else begin
        stop_run[port] = 0;
        stall_run[port] = 0;
      end

      if (window_open) begin
        if (ing_valid[port] && ing_ready[port])
          window_beats[port]++;
        if (!ing_valid[port])
          window_starved[port] = 1'b1;
      end

      if (ing_valid[port] && ing_ready[port]) begin
        int number;
        check_clear_order(port);
        number = beat_number[index] + repeat_total[port] - repeat_left[port];
        beat_cycle[port*BEAT_DEPTH+number%BEAT_DEPTH] = cycle;
        beats_done[port] = number + 1;
        if (repeat_left[port] > 1)
          repeat_left[port]--;
        else begin
          repeat_left[port] = 0;
          repeat_total[port] = 0;
          ingress_pointer[port]++;
        end
        total_beats++;
        progress++;
      end
    end
  endtask

  // Clear order
  // The interface does not define the rest of a segment cut by a clear of
  // its own connection, so every run sends a clear only between that
  // connection's segments and holds the connection until the status.
  task automatic check_clear_order(int port);
    if (clear_waiting[port][ing_conn[port]])
      fail($sformatf("ingress %0d: beat of connection %0d before the status of its clear", port,
                     ing_conn[port]));
    if (ing_sos[port]) begin
      segment_open[port] = 1'b1;
      segment_conn[port] = ing_conn[port];
    end
    if (port == 0 && ing_conn[0] == 8'd255 && ing_bytes[0] == 5'd16 && ing_data[0][7:0] == 8'd3) begin
      logic [1:0] target;
      logic [7:0] conn;
      target = ing_data[0][17:16];
      conn   = ing_data[0][31:24];
      if (segment_open[target] && segment_conn[target] == conn && !(target == 2'd0 && conn == 8'd255))
        fail($sformatf("clear of port %0d connection %0d sent inside a segment of that connection",
                       target, conn));
      clear_waiting[target][conn] = 1'b1;
      clears_checked++;
    end
    if (ing_eos[port])
      segment_open[port] = 1'b0;
  endtask

  // Command limit
  // A command counts from its ingress handshake until its status is accepted
  // on egress 0. Partition 0 can also lower ing0_ready for reasons that no pin
  // shows, so a low ready below the limit is an error only in the
  // command-limit phase, where port 0 carries nothing but one command segment.
  task automatic monitor_commands();
    logic accepted;
    logic answered;
    accepted = ing_valid[0] && ing_ready[0] && ing_conn[0] == 8'd255;
    answered = egr_dsc_valid[0] && egr_dsc_ready[0] && egr_dsc[0][95:92] == 4'h8;

    if (commands_open >= COMMAND_LIMIT) begin
      limit_cycles++;
      if (ing_ready[0] !== 1'b0) begin
        limit_breaches++;
        if (answered)
          fail($sformatf("ingress 0 ready with %0d commands awaiting their status, one answered in this cycle",
                         commands_open));
        else
          fail($sformatf("ingress 0 ready with %0d commands awaiting their status", commands_open));
      end
    end

    if (limit_watch) begin
      if (commands_open < COMMAND_LIMIT && ing_ready[0] !== 1'b1)
        fail($sformatf("ingress 0 not ready with %0d commands awaiting their status", commands_open));
      if (commands_open >= COMMAND_LIMIT)
        watch_held++;
      if (fourth_accepted && ing_ready[0] === 1'b0)
        watch_falls++;
      if (status_at_limit && accepted)
        watch_rises++;
    end

    fourth_accepted = accepted && !answered && commands_open == COMMAND_LIMIT - 1;
    status_at_limit = answered && !accepted && commands_open == COMMAND_LIMIT;
    if (accepted)
      commands_counted++;
    commands_open += int'(accepted) - int'(answered);
    if (commands_open < 0) begin
      fail("status descriptor on egress 0 with no command awaiting it");
      commands_open = 0;
    end
    if (commands_open > commands_most)
      commands_most = commands_open;
  endtask

  task automatic drive_ingress();
    for (int port = 0; port < 4; port++) begin
      logic offer;
      logic holding;
      logic [159:0] entry;
      holding = ing_valid[port] && !ing_ready[port] && !cut_pending;
      offer = holding;
      for (int step = 0; step < 4 && !offer; step++) begin
        entry = ingress_file[port*INGRESS_DEPTH+ingress_pointer[port]];
        if (entry[155:152] == ENTRY_END || entry_phase(entry[151:144]) != current_phase)
          break;
        if (entry[155:152] == ENTRY_WAIT_STATUS) begin
          if (status_pointer < int'(entry[31:0]))
            break;
          ingress_pointer[port]++;
        end else if (entry[155:152] == ENTRY_WAIT_PORT) begin
          if (beats_done[entry[33:32]] < int'(entry[31:0]))
            break;
          ingress_pointer[port]++;
        end else if (entry[155:152] == ENTRY_IDLE) begin
          if (idle_left[port] == 0)
            idle_left[port] = int'(entry[31:0]) + 1;
          idle_left[port]--;
          if (idle_left[port] != 0)
            break;
          ingress_pointer[port]++;
        end else if (entry[155:152] == ENTRY_REPEAT) begin
          repeat_total[port] = int'(entry[31:0]);
          repeat_left[port] = repeat_total[port];
          ingress_pointer[port]++;
        end else begin
          if (gap_percent > 0 && (next_random(port) % 100) < gap_percent)
            break;
          offer = 1'b1;
        end
      end

      if (offer && !holding) begin
        entry = ingress_file[port*INGRESS_DEPTH+ingress_pointer[port]];
        ing_valid[port] <= 1'b1;
        ing_data[port]  <= entry[127:0];
        ing_bytes[port] <= entry[132:128];
        ing_sos[port]   <= entry[133] && repeat_left[port] == repeat_total[port];
        ing_eos[port]   <= entry[134] && repeat_left[port] <= 1;
        ing_frame[port] <= entry[135];
        ing_conn[port]  <= entry[143:136];
      end else if (!offer)
        ing_valid[port] <= 1'b0;
    end
  endtask

  // Install port

  task automatic monitor_installs();
    if (tid_valid && tid_ready) begin
      install_cycle[install_pointer] = cycle;
      install_pointer++;
      total_installs++;
      progress++;
    end
  endtask

  task automatic drive_installs();
    logic [127:0] entry;
    logic offer;
    if (tid_valid && !tid_ready && !cut_pending)
      return;
    entry = install_file[install_pointer];
    offer = entry[115:112] != ENTRY_END && entry_phase(entry[111:104]) == current_phase;
    if (offer && entry[98] && beats_done[entry[97:96]] <= int'(entry[95:80]))
      offer = 1'b0;
    tid_valid <= offer;
    if (offer) begin
      tid_slot  <= entry[73:64];
      tid_entry <= entry[63:0];
    end
  endtask

  // Egress ready patterns

  function automatic logic in_stall_window(int port);
    longint offset;
    if (egress_mode != EGRESS_LONG_STALLS)
      return 1'b0;
    offset = cycle - phase_start - STALL_START - port * STALL_STAGGER;
    return offset >= 0 && offset < phase_param;
  endfunction

  task automatic drive_egress();
    for (int port = 0; port < 4; port++) begin
      logic data_ready;
      logic descriptor_ready;
      data_ready = 1'b1;
      descriptor_ready = 1'b1;
      case (egress_mode)
        EGRESS_RANDOM, EGRESS_LONG_STALLS: begin
          data_ready = (next_random(4 + port) % 100) < 45 + 12 * port;
          descriptor_ready = (next_random(8 + (port & 1)) % 100) < 60;
          if (in_stall_window(port)) begin
            data_ready = 1'b0;
            descriptor_ready = 1'b0;
          end
        end
        EGRESS_HOLD_PORT:
          if (port == mode_port && cycle - phase_start < phase_param) begin
            data_ready = 1'b0;
            descriptor_ready = 1'b0;
          end
        EGRESS_RELEASE:
          data_ready = hold_cycle >= 0 && cycle >= hold_cycle + release_offset + port * release_step;
        EGRESS_HOLD_STATUS:
          if (port == mode_port && cycle - phase_start < phase_param)
            descriptor_ready = 1'b0;
        default: ;
      endcase
      if (edge_arming) begin
        data_ready = cycle % EDGE_PERIOD >= EDGE_HELD;
        descriptor_ready = data_ready;
      end
      egr_ready[port] <= data_ready;
      egr_dsc_ready[port] <= descriptor_ready;
    end
  endtask

  // Egress data channel

  task automatic monitor_data(int port);
    logic [141:0] now;
    logic [191:0] expect_line;
    now = {egr_last[port], egr_conn[port], egr_bytes[port], egr_data[port]};

    if (data_held[port]) begin
      if (!egr_valid[port])
        fail($sformatf("egress %0d dropped data valid before ready", port));
      else if (now != data_copy[port])
        fail($sformatf("egress %0d changed a data beat while stalled", port));
    end
    data_held[port] = egr_valid[port] && !egr_ready[port];
    data_copy[port] = now;

    if (!(egr_valid[port] && egr_ready[port]))
      return;
    progress++;
    expect_line = data_file[port*DATA_DEPTH+data_pointer[port]];
    if (expect_line[185:182] == ENTRY_END) begin
      fail($sformatf("egress %0d unexpected data beat conn %0d bytes %0d", port,
                     egr_conn[port], egr_bytes[port]));
      return;
    end
    if (now != expect_line[141:0]) begin
      fail($sformatf("egress %0d data beat %0d from ingress beat %0d differs", port,
                     data_pointer[port], expect_line[157:142]));
      if (errors <= 25) begin
        $display("  expected conn %0d bytes %0d last %0d data %h", expect_line[140:133],
                 expect_line[132:128], expect_line[141], expect_line[127:0]);
        $display("  got      conn %0d bytes %0d last %0d data %h", egr_conn[port],
                 egr_bytes[port], egr_last[port], egr_data[port]);
      end
    end
    if (int'(expect_line[173:158]) >= descriptor_pointer[port])
      fail($sformatf("egress %0d data beat %0d left before its descriptor %0d", port,
                     data_pointer[port], expect_line[173:158]));
    data_pointer[port]++;
    beats_checked[port]++;
  endtask

  // Egress descriptor channel

  task automatic monitor_descriptors(int port);
    logic [95:0]  now;
    logic [255:0] expect_line;
    now = egr_dsc[port];

    if (descriptor_held[port]) begin
      if (!egr_dsc_valid[port])
        fail($sformatf("egress %0d dropped descriptor valid before ready", port));
      else if (now != descriptor_copy[port])
        fail($sformatf("egress %0d changed a descriptor while stalled", port));
    end
    descriptor_held[port] = egr_dsc_valid[port] && !egr_dsc_ready[port];
    descriptor_copy[port] = now;

    if (egr_dsc_valid[port] && !descriptor_seen[port]) begin
      descriptor_seen[port] = 1'b1;
      descriptor_first[port] = cycle;
    end
    if (!(egr_dsc_valid[port] && egr_dsc_ready[port]))
      return;
    descriptor_seen[port] = 1'b0;
    descriptor_last[port] = cycle;
    progress++;

    if (port == 0 && now[95:92] == 4'h8) begin
      check_status(now);
      return;
    end

    expect_line = descriptor_file[port*DESCRIPTOR_DEPTH+descriptor_pointer[port]];
    if (expect_line[235:232] == ENTRY_END) begin
      fail($sformatf("egress %0d unexpected descriptor %h", port, now));
      return;
    end
    check_placement(port, now, expect_line);
    descriptor_pointer[port]++;
    descriptors_checked[port]++;
  endtask

  task automatic check_placement(int port, logic [95:0] now, logic [255:0] expect_line);
    logic [95:0] old_entry;
    logic [95:0] new_entry;
    int          race;
    int          header;
    longint      header_cycle;
    old_entry = expect_line[95:0];
    new_entry = expect_line[191:96];
    race = int'(expect_line[223:208]);
    header = int'(expect_line[207:192]);
    header_cycle = beat_cycle[port*BEAT_DEPTH+header];

    if (race == 0) begin
      // A lookup that reaches the crossbar after the memory test has taken
      // the banks is answered as a miss, so a header accepted close to the
      // test start may get the untagged form.
      if (now != old_entry && !(now == new_entry && phase_action == ACTION_MBIST_MID
                                && test_start > phase_start && header_cycle + 16 >= test_start))
        fail($sformatf("egress %0d descriptor %0d: expected %h, got %h", port,
                       descriptor_pointer[port], old_entry, now));
    end else begin
      longint installed;
      installed = install_cycle[race-1];
      races_seen++;
      // A lookup follows its header beat, so an install accepted more than
      // four cycles before that beat must be seen, and one not yet accepted
      // when the descriptor leaves cannot be.
      if (installed < 0) begin
        if (now != old_entry)
          fail($sformatf("egress %0d descriptor %0d: install not yet accepted, expected old %h, got %h",
                         port, descriptor_pointer[port], old_entry, now));
      end else if (header_cycle >= 0 && installed + 4 < header_cycle) begin
        races_forced++;
        if (now != new_entry)
          fail($sformatf("egress %0d descriptor %0d: install preceded the lookup, expected new %h, got %h",
                         port, descriptor_pointer[port], new_entry, now));
      end else if (now != old_entry && now != new_entry)
        fail($sformatf("egress %0d descriptor %0d: expected %h or %h, got %h", port,
                       descriptor_pointer[port], old_entry, new_entry, now));
    end

    if (phase_flags & FLAG_LATENCY) begin
      if (header_cycle < 0)
        fail($sformatf("egress %0d descriptor %0d left before its header beat", port,
                       descriptor_pointer[port]));
      else begin
        int latency;
        latency = int'(descriptor_first[port] - header_cycle);
        latency_samples++;
        if (latency > max_latency)
          max_latency = latency;
        // Each miss is listed here, and the run fails once at its end
        if (latency > LATENCY_LIMIT)
          $display("latency miss: egress %0d descriptor %0d, %0d cycles after its header beat %0d, limit %0d",
                   port, descriptor_pointer[port], latency, header, LATENCY_LIMIT);
      end
    end
  endtask

  task automatic check_status(logic [95:0] now);
    logic [255:0] expect_line;
    expect_line = status_file[status_pointer];
    if (expect_line[235:232] == ENTRY_END) begin
      fail($sformatf("unexpected status descriptor %h", now));
      return;
    end
    if (now != expect_line[95:0] && now != expect_line[191:96]) begin
      fail($sformatf("status %0d: expected %h, got %h", status_pointer, expect_line[95:0], now));
      if (errors <= 25 && expect_line[83:76] == 8'd2 && expect_line[75:72] == 4'd0)
        $display("  read of register %h returned %0d, expected %0d", expect_line[47:32], now[31:0],
                 expect_line[31:0]);
    end
    if (now[83:76] == 8'd3)
      clear_waiting[now[63:62]][now[71:64]] = 1'b0;
    status_pointer++;
  endtask

  // ==========================================================================
  // Phase control
  // ==========================================================================

  function automatic logic phase_finished(int phase);
    for (int port = 0; port < 4; port++) begin
      logic [159:0] entry;
      logic [191:0] data_line;
      logic [255:0] descriptor_line;
      entry = ingress_file[port*INGRESS_DEPTH+ingress_pointer[port]];
      if (entry[155:152] != ENTRY_END && entry_phase(entry[151:144]) <= phase)
        return 1'b0;
      data_line = data_file[port*DATA_DEPTH+data_pointer[port]];
      if (data_line[185:182] != ENTRY_END && entry_phase(data_line[181:174]) <= phase)
        return 1'b0;
      descriptor_line = descriptor_file[port*DESCRIPTOR_DEPTH+descriptor_pointer[port]];
      if (descriptor_line[235:232] != ENTRY_END && entry_phase(descriptor_line[231:224]) <= phase)
        return 1'b0;
    end
    if (install_file[install_pointer][115:112] != ENTRY_END
        && entry_phase(install_file[install_pointer][111:104]) <= phase)
      return 1'b0;
    if (status_file[status_pointer][235:232] != ENTRY_END
        && entry_phase(status_file[status_pointer][231:224]) <= phase)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_pending(int phase);
    fail($sformatf("phase %0d made no progress for %0d cycles", phase, STALL_LIMIT));
    for (int port = 0; port < 4; port++)
      $display("  port %0d: ingress entry %0d, data beat %0d, descriptor %0d", port,
               ingress_pointer[port], data_pointer[port], descriptor_pointer[port]);
    $display("  install %0d, status %0d", install_pointer, status_pointer);
  endtask

  task automatic drain(int phase);
    longint seen;
    int     quiet;
    seen = progress;
    quiet = 0;
    while (!phase_finished(phase)) begin
      @(posedge clk);
      if (progress != seen) begin
        seen = progress;
        quiet = 0;
      end else if (++quiet >= STALL_LIMIT) begin
        report_pending(phase);
        finish_run();
      end
    end
    repeat (10) @(posedge clk);
  endtask

  // Drop everything of a phase that a reset or memory test cut short. What
  // already came out was checked in order, so the checked part is a prefix.
  task automatic cut_phase(int phase);
    for (int port = 0; port < 4; port++) begin
      logic [159:0] entry;
      int skipped;
      skipped = 0;
      while (1) begin
        entry = ingress_file[port*INGRESS_DEPTH+ingress_pointer[port]];
        if (entry[155:152] == ENTRY_END || entry_phase(entry[151:144]) > phase)
          break;
        if (entry[155:152] == ENTRY_BEAT)
          skipped++;
        ingress_pointer[port]++;
      end
      beats_done[port] = beat_number[port*INGRESS_DEPTH+ingress_pointer[port]];
      idle_left[port] = 0;
      repeat_left[port] = 0;
      repeat_total[port] = 0;
      $display("phase %0d: port %0d cut with %0d beats not sent", phase, port, skipped);
      while (data_file[port*DATA_DEPTH+data_pointer[port]][185:182] != ENTRY_END
             && entry_phase(data_file[port*DATA_DEPTH+data_pointer[port]][181:174]) <= phase)
        data_pointer[port]++;
      while (descriptor_file[port*DESCRIPTOR_DEPTH+descriptor_pointer[port]][235:232] != ENTRY_END
             && entry_phase(descriptor_file[port*DESCRIPTOR_DEPTH+descriptor_pointer[port]][231:224]) <= phase)
        descriptor_pointer[port]++;
    end
    while (install_file[install_pointer][115:112] != ENTRY_END
           && entry_phase(install_file[install_pointer][111:104]) <= phase)
      install_pointer++;
    while (status_file[status_pointer][235:232] != ENTRY_END
           && entry_phase(status_file[status_pointer][231:224]) <= phase)
      status_pointer++;
    cut_pending = 1'b1;
  endtask

  // rst_n falls between edges, as an asynchronous reset may, and the next
  // phase's beats are offered from then on, so the first cycle after release
  // already carries an access.
  task automatic pulse_reset(int phase, int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    hold_reset(phase, cycles);
  endtask

  task automatic hold_reset(int phase, int cycles);
    repeat (cycles) @(posedge clk);
    cut_phase(phase);
    current_phase = phase + 1;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    check_ready_after_reset();
  endtask

  // rst_n falls a fifth of a period after an edge at which every ingress
  // port and the install port have valid and ready high, with as many egress
  // data and descriptor channels offering as the traffic allows. Both egress
  // readies are held low 24 cycles in every 32 so that beats and descriptors
  // queue up, and every egress ready is high again for the next edge, where
  // the per-cycle monitor requires that nothing is transferred.
  task automatic reset_between_edges(int phase);
    logic found;
    int   target;
    int   offering;
    int   tries;
    int   best;
    edge_arming = 1'b1;
    found = 1'b0;
    tries = 0;
    best = 0;
    for (int step = 0; step < EDGE_STEPS + EDGE_LATE && tries < EDGE_SEARCH && !found; step++) begin
      logic ingress_open;
      @(posedge clk);
      #(period_ns / 5.0);
      ingress_open = tid_valid && tid_ready;
      offering = 0;
      for (int port = 0; port < 4; port++) begin
        ingress_open &= ing_valid[port] && ing_ready[port];
        offering += int'(egr_valid[port]) + int'(egr_dsc_valid[port]);
      end
      target = 8 - tries / (EDGE_SEARCH / 8);

      // Late steps lower the target with time as well. Below four extractor
      // slots the ports are open together about half as often, so the count
      // of open edges alone would not bring the target down before the
      // traffic ends. The first EDGE_STEPS steps are not affected.
      if (step >= EDGE_STEPS)
        target -= 1 + (step - EDGE_STEPS) / (EDGE_SEARCH / 8);

      found = ingress_open && offering >= target;
      if (ingress_open) begin
        tries++;
        best = offering > best ? offering : best;
      end
    end
    edge_arming = 1'b0;
    if (!found) begin
      if (tries == 0)
        fail("reset between edges: no edge with every ingress port and the install port open");
      else
        fail($sformatf("reset between edges: %0d edges with the ingress side open, none with enough egress channels offering (at most %0d)",
                       tries, best));
      pulse_reset(phase, 20);
      return;
    end

    for (int port = 0; port < 4; port++) begin
      egr_ready[port] = 1'b1;
      egr_dsc_ready[port] = 1'b1;
    end
    $display("reset between edges: ingress valid and ready 1111, install 1, egress data valid %b%b%b%b, descriptor valid %b%b%b%b",
             egr_valid[3], egr_valid[2], egr_valid[1], egr_valid[0],
             egr_dsc_valid[3], egr_dsc_valid[2], egr_dsc_valid[1], egr_dsc_valid[0]);
    #(period_ns / 10.0);
    rst_n = 1'b0;
    edge_errors = errors;
    @(posedge clk);
    #(period_ns / 10.0);
    if (errors != edge_errors)
      fail("reset between edges: a transfer took place at the first edge with rst_n low");
    else
      $display("reset between edges: no transfer at the first edge with rst_n low");
    hold_reset(phase, 19);
  endtask

  task automatic check_ready_after_reset();
    foreach (ready_seen[i])
      ready_seen[i] = 1'b0;
    ready_watch = 1'b1;
    repeat (READY_AFTER_RESET) @(posedge clk);
    ready_watch = 1'b0;
    for (int port = 0; port < 4; port++)
      if (!ready_seen[port])
        fail($sformatf("ingress %0d ready did not rise within %0d cycles of reset", port,
                       READY_AFTER_RESET));
    if (!ready_seen[4])
      fail($sformatf("tid_ready did not rise within %0d cycles of reset", READY_AFTER_RESET));
  endtask

  task automatic check_command_limit();
    $display("command limit: %0d cycles with four commands awaiting their status, ready fell %0d times after a fourth command, a waiting command was taken %0d times in the cycle after a status left",
             watch_held, watch_falls, watch_rises);
    if (watch_held == 0)
      fail("command limit: four commands never awaited their status together");
    if (watch_falls == 0)
      fail("command limit: ready never fell in the cycle after a fourth command");
    if (watch_rises == 0)
      fail("command limit: no waiting command was taken in the cycle after a status left");
  endtask

  task automatic wait_phase_cycles(int cycles);
    while (cycle - phase_start < cycles)
      @(posedge clk);
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================

  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // One step outside the shift states, where tdo must be 0
  task automatic tap_move(input logic mode);
    logic data_out;
    tap_step(mode, 1'b0, data_out);
    if (data_out !== 1'b0)
      fail("tdo not 0 outside the shift states");
  endtask

  task automatic tap_idle_from_reset();
    tap_move(1'b0);
  endtask

  task automatic tap_reset();
    repeat (5) tap_move(1'b1);
    tap_idle_from_reset();
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured != 4'b0101)
      fail($sformatf("TAP instruction capture %b, expected 0101", captured));
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic check_idcode(string when);
    logic [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] != IDCODE)
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE));
    else
      $display("TAP: IDCODE %h %s", value[31:0], when);
  endtask

  task automatic check_bypass(string when);
    logic [63:0] value;
    tap_data(9, 64'h0B5, value);
    if (value[8:0] != {8'hB5, 1'b0})
      fail($sformatf("BYPASS shifted %b %s, expected %b", value[8:0], when, {8'hB5, 1'b0}));
    else
      $display("TAP: BYPASS held %s", when);
  endtask

  task automatic read_status(output logic [16:0] status);
    logic [63:0] value;
    tap_data(17, 64'h0, value);
    status = value[16:0];
  endtask

  // ==========================================================================
  // Memory test
  // ==========================================================================

  task automatic set_fault(logic [127:0] phase_line);
    string names [4];
    names = '{"", "state", "hdr_a", "hdr_b"};
    if (phase_line[81:80] == 2'd0)
      return;
    if (phase_line[100])
      sram_fault_pkg::fault_path = $sformatf("u_%s", names[phase_line[81:80]]);
    else
      sram_fault_pkg::fault_path = $sformatf("u_port%0d.u_%s", phase_line[83:82], names[phase_line[81:80]]);
    sram_fault_pkg::fault_row   = int'(phase_line[91:84]);
    sram_fault_pkg::fault_bit   = int'(phase_line[98:92]);
    sram_fault_pkg::fault_value = phase_line[99];
    $display("memory test: row %0d bit %0d of %s stuck at %0d", sram_fault_pkg::fault_row,
             sram_fault_pkg::fault_bit, sram_fault_pkg::fault_path, sram_fault_pkg::fault_value);
  endtask

  task automatic start_memory_test();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h1, captured);
    test_start = cycle;

    // Memory-test power window
    // The March runs about 2,600 cycles from the start once the block has
    // drained, so the window keeps well inside it.
    $display("FIGURE mbist_window_start_ns %0d", $rtoi($realtime) + 300);
    $display("FIGURE mbist_window_end_ns %0d", $rtoi($realtime) + 2300);
    if (captured[0] != 1'b0)
      fail("MBIST_CTRL captured 1, expected 0");
    tap_instruction(IR_MBIST_STATUS);
  endtask

  // The test drains the lookups in flight before it takes the memories, so
  // every header accepted before it must still get its descriptor. Data beats
  // are held to this only where their beat came well before the start.
  task automatic check_drained(int phase);
    for (int port = 0; port < 4; port++) begin
      int lost_descriptors;
      int lost_beats;
      lost_descriptors = 0;
      lost_beats = 0;
      for (int i = descriptor_pointer[port]; i < DESCRIPTOR_DEPTH; i++) begin
        logic [255:0] line;
        line = descriptor_file[port*DESCRIPTOR_DEPTH+i];
        if (line[235:232] == ENTRY_END || entry_phase(line[231:224]) != phase)
          break;
        if (beat_cycle[port*BEAT_DEPTH+int'(line[207:192])] >= 0)
          lost_descriptors++;
      end
      for (int i = data_pointer[port]; i < DATA_DEPTH; i++) begin
        logic [191:0] line;
        longint source;
        line = data_file[port*DATA_DEPTH+i];
        if (line[185:182] == ENTRY_END || entry_phase(line[181:174]) != phase)
          break;
        source = beat_cycle[port*BEAT_DEPTH+int'(line[157:142])];
        if (source >= 0 && source + 40 < test_start)
          lost_beats++;
      end
      if (lost_descriptors != 0 || lost_beats != 0)
        fail($sformatf("memory test: port %0d lost %0d descriptors and %0d data beats of accepted beats",
                       port, lost_descriptors, lost_beats));
      else
        $display("memory test: port %0d drained, %0d descriptors and %0d data beats checked before it",
                 port, descriptors_checked[port], beats_checked[port]);
    end
  endtask

  // Each port holds one READ header until its release, and the releases are
  // spaced so that each lookup reaches the crossbar after 31 idle cycles,
  // one short of the bank takeover, where it must still hit. Everything
  // accepted before the test must have left by the abort.
  task automatic check_released(int phase);
    if (hold_cycle < 0) begin
      fail("memory test: ingress hold not seen on tid_ready");
      return;
    end
    for (int port = 0; port < 4; port++) begin
      int left_descriptors;
      int left_beats;
      left_descriptors = 0;
      left_beats = 0;
      for (int i = descriptor_pointer[port]; i < DESCRIPTOR_DEPTH; i++) begin
        logic [255:0] line;
        line = descriptor_file[port*DESCRIPTOR_DEPTH+i];
        if (line[235:232] == ENTRY_END || entry_phase(line[231:224]) != phase)
          break;
        if (beat_cycle[port*BEAT_DEPTH+int'(line[207:192])] >= 0)
          left_descriptors++;
      end
      for (int i = data_pointer[port]; i < DATA_DEPTH; i++) begin
        logic [191:0] line;
        line = data_file[port*DATA_DEPTH+i];
        if (line[185:182] == ENTRY_END || entry_phase(line[181:174]) != phase)
          break;
        if (beat_cycle[port*BEAT_DEPTH+int'(line[157:142])] >= 0)
          left_beats++;
      end
      if (left_descriptors != 0 || left_beats != 0)
        fail($sformatf("memory test: port %0d kept %0d descriptors and %0d data beats of accepted beats",
                       port, left_descriptors, left_beats));
      else
        $display("memory test: port %0d released %0d cycles after the hold, last descriptor at %0d",
                 port, release_offset + port * release_step, descriptor_last[port] - hold_cycle);
    end
  endtask

  task automatic poll_memory_test(logic [15:0] expect_fail, output logic [16:0] status);
    longint started;
    started = cycle;
    status = '0;
    while (!status[16]) begin
      read_status(status);
      if (cycle - started > 40000) begin
        fail("memory test did not finish within 40000 cycles");
        return;
      end
    end
    if (status[15:0] != expect_fail)
      fail($sformatf("memory test fail bits %b, expected %b", status[15:0], expect_fail));
    else
      $display("memory test: done after %0d cycles, fail bits %b", cycle - started, status[15:0]);
  endtask

  task automatic hold_check(int cycles);
    hold_after_bist = 1'b1;
    repeat (cycles) @(posedge clk);
    hold_after_bist = 1'b0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Run coverage by design review row
  //
  //   run               rows          other cases
  //   workload          R7 R8         sustained rate figure, dense lookups,
  //                                   an install beside every lookup
  //   latency           -             latency bound one port at a time, READ
  //                                   lookups at the request limit on all ports,
  //                                   headers behind three empty records or
  //                                   in 4-byte fragments
  //   short_segments    R5 R6         132-byte READ headers in two-beat segments
  //   misaligned        R2 R3 R9      25-byte messages and 5-byte fragments at
  //                                   lane 0, SMB2 over several messages,
  //                                   READ reply with a 24-byte first fragment,
  //                                   second markers after lanes 0 to 3,
  //                                   replies resumed after the XID at every
  //                                   lane and cut
  //   configuration     R12 R15       registers, parse enable, clear of a
  //                                   connection held by egress back-pressure
  //                                   or displaced by a later connection,
  //                                   port 0 held by four commands awaiting
  //                                   their status, 24 clears straight after
  //                                   reset, clears cutting a payload 1 to 17
  //                                   bytes short, clears beside another
  //                                   connection's open payload
  //   install           R1 R7         races, misses with payload, READDIR reply
  //   errors            R3            framing lost, truncation, limits, grid,
  //                                   payloads cut by an empty last fragment
  //                                   in a later beat or after an ingress
  //                                   pause, beats over 16 bytes, fragments
  //                                   over 1 MiB, fragments ending inside
  //                                   header word 0, headers broken twice
  //                                   off the grid or ahead of a fragment
  //                                   holding a whole WRITE, 24 clears while
  //                                   another connection is inside its payload,
  //                                   576 placements of a header break behind
  //                                   a whole record in one segment
  //   backpressure      -             long egress stalls, ingress stop, order
  //   resets            R4 R10 R11    first access after each reset, lookups
  //                     C2            31 idle cycles apart in the drain of an
  //                                   aborted memory test, rst_n between
  //                                   edges with every valid and ready high
  //   memory_test       R11           start in traffic, drain, u_hdr_b fail bits
  //   memory_fault_64   R11           u_state fail bits, status cleared by trst_n
  //   memory_fault_128  R11           u_hdr_b and u_hdr_a fail bits
  //
  // R13 and R14 concern the floorplan and IR drop, which the bench cannot
  // check. The memory test runs give the activity of the memory-test power case.

  int figure_throughput;
  int edge_errors;

  initial begin
    errors = 0;
    cycle = 0;
    judging = 1'b0;
    hold_after_bist = 1'b0;
    edge_arming = 1'b0;
    window_open = 1'b0;
    ready_watch = 1'b0;
    cut_pending = 1'b0;
    current_phase = -1;
    phase_action = ACTION_NONE;
    phase_start = 0;
    egress_mode = EGRESS_READY;
    gap_percent = 0;
    mode_port = 0;
    phase_flags = 0;
    phase_param = 0;
    install_pointer = 0;
    status_pointer = 0;
    max_latency = 0;
    latency_samples = 0;
    progress = 0;
    total_beats = 0;
    total_installs = 0;
    races_seen = 0;
    races_forced = 0;
    clears_checked = 0;
    commands_open = 0;
    commands_counted = 0;
    commands_most = 0;
    limit_cycles = 0;
    limit_breaches = 0;
    limit_watch = 1'b0;
    fourth_accepted = 1'b0;
    status_at_limit = 1'b0;
    watch_held = 0;
    watch_falls = 0;
    watch_rises = 0;
    figure_throughput = -1;
    for (int port = 0; port < 4; port++) begin
      ingress_pointer[port] = 0;
      beats_done[port] = 0;
      idle_left[port] = 0;
      repeat_left[port] = 0;
      repeat_total[port] = 0;
      data_pointer[port] = 0;
      descriptor_pointer[port] = 0;
      data_held[port] = 1'b0;
      descriptor_held[port] = 1'b0;
      descriptor_seen[port] = 1'b0;
      descriptor_first[port] = 0;
      descriptor_last[port] = -1;
      stall_cycles[port] = 0;
      stall_run[port] = 0;
      stall_longest[port] = 0;
      stop_run[port] = 0;
      stop_seen[port] = 1'b0;
      window_beats[port] = 0;
      window_starved[port] = 1'b0;
      descriptors_checked[port] = 0;
      beats_checked[port] = 0;
      segment_open[port] = 1'b0;
      segment_conn[port] = '0;
      clear_waiting[port] = '0;
      ing_valid[port] = 1'b0;
      ing_data[port] = '0;
      ing_bytes[port] = '0;
      ing_sos[port] = 1'b0;
      ing_eos[port] = 1'b0;
      ing_conn[port] = '0;
      ing_frame[port] = 1'b0;
      egr_ready[port] = 1'b0;
      egr_dsc_ready[port] = 1'b0;
    end
    tid_valid = 1'b0;
    tid_slot = '0;
    tid_entry = '0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sram_fault_pkg::fault_path = "";

    test_start = 0;
    hold_watch = 1'b0;
    hold_cycle = -1;
    release_offset = 0;
    release_step = 0;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    case_dir = "tests/cases";
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    if ($value$plusargs("seed=%d", seed)) begin
    end
    field_slots = 4;
    if ($value$plusargs("field_slots=%d", field_slots)) begin
    end
    if (field_slots < 2 || field_slots > HEADER_WORDS)
      fail($sformatf("+field_slots=%0d is outside the accepted 2 to 4", field_slots));
    beat_cycles = (HEADER_WORDS + field_slots - 1) / field_slots;
    $display("field-extract slots %0d: a beat takes at most %0d cycles", field_slots, beat_cycles);
    foreach (random_state[i])
      random_state[i] = 32'h9E3779B9 ^ (seed * (i + 7)) | 1;
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_cases();

    // Reset from time zero, outputs judged once it has acted
    repeat (3) @(posedge clk);
    judging = 1'b1;
    repeat (7) @(posedge clk);
    #7.0;
    trst_n = 1'b1;
    current_phase = 0;
    phase_start = cycle;
    @(negedge clk);
    rst_n = 1'b1;

    check_ready_after_reset();

    // TAP to Run-Test/Idle, with an IDCODE check in runs that use the TAP
    tap_idle_from_reset();
    for (int phase = 0; phase < phase_count; phase++)
      if (phase_file[phase][7:0] != 8'(ACTION_NONE)) begin
        check_idcode("after trst_n at start");
        break;
      end

    for (int phase = 0; phase < phase_count; phase++)
      run_phase(phase);

    repeat (200) @(posedge clk);
    for (int phase = 0; phase < phase_count; phase++)
      if (!phase_finished(phase))
        fail($sformatf("phase %0d left expected output unchecked", phase));
    for (int phase = 0; phase < phase_count; phase++)
      if (phase_file[phase][30] && latency_samples == 0)
        fail("latency run measured no descriptor");
    if (latency_samples > 0) begin
      $display("FIGURE descriptor_latency_cycles %0d", max_latency);
      $display("latency: %0d descriptors measured, largest %0d cycles", latency_samples, max_latency);
      if (max_latency > LATENCY_LIMIT)
        fail($sformatf("descriptor latency %0d cycles exceeds %0d", max_latency, LATENCY_LIMIT));
    end
    finish_run();
  end

  task automatic run_phase(int phase);
    logic [127:0] line;
    logic [16:0]  status;
    int           action;
    line = phase_file[phase];
    action = int'(line[7:0]);
    phase_action = action;
    egress_mode = int'(line[15:8]);
    gap_percent = int'(line[23:16]);
    mode_port = int'(line[27:24]);
    phase_flags = int'(line[31:28]);
    phase_param = int'(line[63:32]);
    release_offset = int'(line[111:104]);
    release_step = int'(line[119:112]);
    hold_watch = 1'b0;
    hold_cycle = -1;
    for (int port = 0; port < 4; port++) begin
      stall_cycles[port] = 0;
      stall_run[port] = 0;
      stall_longest[port] = 0;
      stop_seen[port] = 1'b0;
    end
    phase_start = cycle;
    current_phase = phase;
    $display("phase %0d: action %0d, egress mode %0d, gaps %0d%%, flags %0d", phase, action,
             egress_mode, gap_percent, phase_flags);

    case (action)
      ACTION_NONE: begin
        if (phase_flags & FLAG_THROUGHPUT)
          measure_throughput();
        drain(phase);
      end

      ACTION_RESET_MID: begin
        tap_instruction(IR_BYPASS);
        wait_phase_cycles(phase_param);
        pulse_reset(phase, 20);
        check_bypass("after rst_n");
        tap_reset();
        check_idcode("after Test-Logic-Reset");
      end

      ACTION_RESET_EDGE: begin
        tap_instruction(IR_BYPASS);
        wait_phase_cycles(phase_param);
        reset_between_edges(phase);
        check_bypass("after rst_n between edges");
        tap_reset();
        check_idcode("after Test-Logic-Reset");
      end

      ACTION_COMMAND_LIMIT: begin
        watch_held = 0;
        watch_falls = 0;
        watch_rises = 0;
        limit_watch = 1'b1;
        drain(phase);
        limit_watch = 1'b0;
        check_command_limit();
      end

      ACTION_TRST_MID: begin
        tap_instruction(IR_BYPASS);
        wait_phase_cycles(phase_param);
        tck_run = 1'b0;
        repeat (40) @(posedge clk);
        trst_n = 1'b0;
        repeat (30) @(posedge clk);
        trst_n = 1'b1;
        tck_run = 1'b1;
        tap_idle_from_reset();
        check_idcode("after trst_n with tck parked");
        drain(phase);
      end

      ACTION_MBIST_MID, ACTION_MBIST_IDLE: begin
        if (action == ACTION_MBIST_MID)
          wait_phase_cycles(phase_param);
        set_fault(line);
        start_memory_test();
        poll_memory_test(line[79:64], status);
        hold_check(200);
        if (action == ACTION_MBIST_MID)
          check_drained(phase);
        if (action == ACTION_MBIST_IDLE) begin
          trst_n = 1'b0;
          #25.0;
          trst_n = 1'b1;
          tap_idle_from_reset();
          check_idcode("after trst_n");
          tap_instruction(IR_MBIST_STATUS);
          read_status(status);
          if (status != 17'h0)
            fail($sformatf("MBIST_STATUS %h after trst_n, expected zero", status));
          else
            $display("TAP: MBIST_STATUS zero after trst_n");
        end
        sram_fault_pkg::fault_path = "";
        pulse_reset(phase, 20);
        read_status(status);
        if (action == ACTION_MBIST_MID && status != {1'b1, line[79:64]})
          fail($sformatf("MBIST_STATUS %h after rst_n, expected %h kept", status, {1'b1, line[79:64]}));
        if (action == ACTION_MBIST_IDLE && status != 17'h0)
          fail($sformatf("MBIST_STATUS %h after rst_n, expected zero kept", status));

        // rst_n and Test-Logic-Reset keep the status, so only trst_n lets a
        // later test be polled
        if (action == ACTION_MBIST_MID) begin
          tap_reset();
          tap_instruction(IR_MBIST_STATUS);
          read_status(status);
          if (status != {1'b1, line[79:64]})
            fail($sformatf("MBIST_STATUS %h after Test-Logic-Reset, expected %h kept", status,
                           {1'b1, line[79:64]}));
          trst_n = 1'b0;
          #25.0;
          trst_n = 1'b1;
          tap_idle_from_reset();
          tap_instruction(IR_MBIST_STATUS);
          read_status(status);
          if (status != 17'h0)
            fail($sformatf("MBIST_STATUS %h after trst_n, expected zero", status));
        end
        tap_reset();
      end

      ACTION_MBIST_ABORT: begin
        hold_watch = egress_mode == EGRESS_RELEASE;
        start_memory_test();
        wait_phase_cycles(phase_param);
        if (egress_mode == EGRESS_RELEASE)
          check_released(phase);
        pulse_reset(phase, 20);
        hold_watch = 1'b0;
        repeat (3000) @(posedge clk);
        read_status(status);
        if (status != 17'h0)
          fail($sformatf("MBIST_STATUS %h after an aborted test, expected zero", status));
        else
          $display("memory test: aborted by rst_n, status zero");
        tap_reset();
      end

      default:
        fail($sformatf("phase %0d has unknown action %0d", phase, action));
    endcase

    // A beat takes up to beat_cycles cycles, so ready may fall for at most
    // beat_cycles - 1 cycles in a row while a beat is offered: never at four
    // slots.
    if (phase_flags & FLAG_STRICT_RATE)
      for (int port = 0; port < 4; port++) begin
        if (stall_longest[port] > beat_cycles - 1)
          fail($sformatf("phase %0d: ingress %0d dropped ready for %0d cycles at full rate, %0d in a row, over the %0d that %0d slots allow",
                         phase, port, stall_cycles[port], stall_longest[port], beat_cycles - 1, field_slots));
        else
          $display("phase %0d: ingress %0d accepted every offered beat (%0d cycles with ready low, at most %0d in a row, %0d allowed at %0d slots)",
                   phase, port, stall_cycles[port], stall_longest[port], beat_cycles - 1, field_slots);
      end
    if (phase_flags & FLAG_STOP_CHECK)
      for (int port = 0; port < 4; port++)
        if (!stop_seen[port])
          fail($sformatf("phase %0d: ingress %0d did not stop during its egress stall", phase, port));
        else
          $display("phase %0d: ingress %0d stopped during its egress stall", phase, port);
  endtask

  task automatic measure_throughput();
    logic started;
    int   slowest;
    started = 1'b0;
    while (!started) begin
      @(posedge clk);
      started = 1'b1;
      for (int port = 0; port < 4; port++)
        if (ingress_pointer[port] == 0 || beats_done[port] == 0)
          started = 1'b0;
    end
    repeat (100) @(posedge clk);
    for (int port = 0; port < 4; port++) begin
      window_beats[port] = 0;
      window_starved[port] = 1'b0;
    end
    window_open = 1'b1;
    repeat (1000) @(posedge clk);
    window_open = 1'b0;
    slowest = window_beats[0];
    for (int port = 0; port < 4; port++) begin
      $display("throughput: port %0d accepted %0d beats in 1000 cycles", port, window_beats[port]);
      if (window_starved[port])
        fail($sformatf("throughput window: port %0d ran out of beats to offer", port));
      if (window_beats[port] < slowest)
        slowest = window_beats[port];
    end
    figure_throughput = slowest;
    $display("FIGURE ingress_beats_per_1000_cycles %0d", slowest);
    if (slowest < 1000)
      fail($sformatf("slowest port accepted %0d beats per 1000 cycles", slowest));
    if (beat_cycles > 1 && slowest * beat_cycles < 1000)
      fail($sformatf("slowest port accepted %0d beats per 1000 cycles, under one beat in %0d cycles, which %0d slots allow",
                     slowest, beat_cycles, field_slots));
  endtask

  // Watchdog
  always @(posedge clk)
    if (cycle > 200000) begin
      fail("watchdog: run exceeded 200000 cycles");
      finish_run();
    end

endmodule
