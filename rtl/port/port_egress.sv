// ============================================================================
// port_egress.sv : egress pin registers and descriptor ordering
// ============================================================================
module port_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [95:0]  desc_data,
  input  logic [3:0]   desc_seq,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [127:0] fifo_data,
  input  logic [4:0]   fifo_bytes,
  input  logic [7:0]   fifo_conn,
  input  logic         fifo_last,

  output logic         sent_valid,
  output logic [7:0]   sent_conn,
  output logic [3:0]   sent_seq,

  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic [4:0]   egr_bytes,
  output logic [7:0]   egr_conn,
  output logic         egr_last,

  output logic         egr_dsc_valid,
  input  logic         egr_dsc_ready,
  output logic [95:0]  egr_dsc,

  output logic         evt_desc
);

  // ==========================================================================
  // Descriptor channel
  // ==========================================================================

  // Output register and skid entry
  // desc_ready comes from a flip-flop, and egr_dsc_ready reaches only the
  // output register's load enable and a few control flip-flops.
  logic        desc_ready_q;
  logic        main_valid;
  logic        skid_valid;
  logic [99:0] main_desc;
  logic [99:0] skid_desc;

  logic        accept;
  logic        pop;
  logic        main_free;
  logic        main_next;
  logic        skid_next;

  assign accept    = desc_valid & desc_ready_q;
  assign pop       = main_valid & egr_dsc_ready;
  assign main_free = ~main_valid | egr_dsc_ready;
  assign main_next = skid_valid | accept | (main_valid & ~pop);
  assign skid_next = skid_valid ? ~pop : accept & main_valid & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready_q <= 1'b0;
      main_valid   <= 1'b0;
      skid_valid   <= 1'b0;
      evt_desc     <= 1'b0;
    end else begin
      desc_ready_q <= ~skid_next;
      main_valid   <= main_next;
      skid_valid   <= skid_next;
      evt_desc     <= pop;
    end
  end

  // Descriptor registers
  // Each register loads whenever it is free, whether or not a descriptor is
  // offered, and the valid flags above say which contents count.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_desc <= skid_valid ? skid_desc : {desc_seq, desc_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_desc <= {desc_seq, desc_data};
    end
  end

  assign desc_ready    = desc_ready_q;
  assign egr_dsc_valid = main_valid;
  assign egr_dsc       = main_desc[95:0];

  // Sent descriptors that carry payload
  // A descriptor with D = 0 has no entries, so it releases nothing.
  logic desc_has_payload;

  assign desc_has_payload = main_desc[47:16] != 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= pop & desc_has_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sent_conn <= main_desc[89:82];
      sent_seq  <= main_desc[99:96];
    end
  end

  // ==========================================================================
  // Data channel
  // ==========================================================================

  // Output register and skid entry
  // fifo_ready comes from a flip-flop, so the FIFO read pointers and count
  // stay off egr_ready, which arrives late in the cycle.
  logic         data_skid_valid;
  logic [141:0] data_skid;
  logic         data_take;
  logic         data_pop;
  logic         data_free;
  logic         data_skid_next;

  assign fifo_ready     = ~data_skid_valid;
  assign data_take      = fifo_valid & ~data_skid_valid;
  assign data_pop       = egr_valid & egr_ready;
  assign data_free      = ~egr_valid | egr_ready;
  assign data_skid_next = data_skid_valid ? ~data_pop : data_take & egr_valid & ~egr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid       <= 1'b0;
      data_skid_valid <= 1'b0;
    end else begin
      egr_valid       <= data_skid_valid | data_take | (egr_valid & ~egr_ready);
      data_skid_valid <= data_skid_next;
    end
  end

  // Data registers
  // Both load whenever they are free, valid or not, so egr_ready drives the
  // load enable and two flags alone. last is qualified by the head's valid,
  // because an empty entry's flag is never reset and a control output must
  // not be unknown while idle.
  always_ff @(posedge clk) begin
    if (!data_skid_valid) begin
      data_skid <= {fifo_valid & fifo_last, fifo_conn, fifo_bytes, fifo_data};
    end
  end

  always_ff @(posedge clk) begin
    if (data_free) begin
      if (data_skid_valid) begin
        {egr_last, egr_conn, egr_bytes, egr_data} <= data_skid;
      end else begin
        {egr_last, egr_conn, egr_bytes, egr_data} <= {fifo_valid & fifo_last, fifo_conn, fifo_bytes, fifo_data};
      end
    end
  end

endmodule
