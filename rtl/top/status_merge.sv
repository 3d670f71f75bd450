// ============================================================================
// status_merge.sv : status merge at port 0 descriptor pins
// ============================================================================
module status_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        top_rst_n,
  input  logic        status_load,
  input  logic [91:0] status_next,
  output logic        status_pending,
  input  logic        part_dsc_valid,
  input  logic [95:0] part_dsc,
  output logic        part_dsc_ready,
  output logic        egr_dsc_valid,
  output logic [95:0] egr_dsc,
  input  logic        egr_dsc_ready
);

  localparam logic [3:0] STATUS_KIND = 4'h8;
  localparam int         GROUPS      = 4;
  localparam int         GROUP_BITS  = 24;

  // ==========================================================================
  // Channel enable
  // ==========================================================================
  logic transfer_enable;

  interface_enable u_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .hold_next (1'b0),
    .enable    (transfer_enable)
  );

  // ==========================================================================
  // Status register
  // ==========================================================================
  logic        status_valid;
  logic [91:0] status_dsc;

  always_ff @(posedge clk) begin
    if (!top_rst_n)
      status_valid <= 1'b0;
    else if (status_load)
      status_valid <= 1'b1;
    else if (status_sent)
      status_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (status_load)
      status_dsc <= status_next;
  end

  assign status_pending = status_valid;

  // ==========================================================================
  // Select
  // ==========================================================================
  // The select switches to the status only while partition 0 holds no
  // descriptor at the pins, so a descriptor is never withdrawn and none is
  // stored here. The select is held in five equal registers, one for the
  // handshake and one for each group of 24 descriptor bits, to limit the
  // fanout of each. They are marked keep so that synthesis does not merge them.
  logic              select_control;
  logic [GROUPS-1:0] select_group;
  logic              partition_stalled;
  logic              status_sent;
  logic              select_next;

  assign partition_stalled = part_dsc_valid && !(egr_dsc_ready && transfer_enable);
  assign status_sent       = transfer_enable && select_control && status_valid && egr_dsc_ready;
  assign select_next       = top_rst_n && !status_sent && (select_control || (status_valid && !partition_stalled));

  (* keep *)
  always_ff @(posedge clk) begin
    select_control <= select_next;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    (* keep *)
    always_ff @(posedge clk) begin
      select_group[group] <= select_next;
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic [95:0] status_word;

  assign status_word = {STATUS_KIND, status_dsc};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign egr_dsc[group*GROUP_BITS +: GROUP_BITS] = select_group[group] ? status_word[group*GROUP_BITS +: GROUP_BITS]
                                                                          : part_dsc[group*GROUP_BITS +: GROUP_BITS];
  end

  assign egr_dsc_valid  = transfer_enable && (select_control ? status_valid : part_dsc_valid);
  assign part_dsc_ready = transfer_enable && egr_dsc_ready && !select_control;

endmodule
