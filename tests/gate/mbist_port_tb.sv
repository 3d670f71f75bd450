// ============================================================================
// mbist_port_tb.sv : March C- memory test of srp_port at its pins
// ============================================================================
`timescale 1ns / 1ps

module mbist_port_tb;

  import sram_fault_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 400;
  localparam int TEST_LIMIT   = 6000;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic       clk;
  logic       rst_n;
  logic       bist_req;
  logic       bist_done;
  logic [2:0] bist_fail;
  logic       ing_ready;
  logic [3:0] scan_out;

  srp_port dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_id       (2'd0),
    .cfg_enable    (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .ing_valid     (1'b0),
    .ing_ready     (ing_ready),
    .ing_data      (128'd0),
    .ing_bytes     (5'd0),
    .ing_sos       (1'b0),
    .ing_eos       (1'b0),
    .ing_conn      (8'd0),
    .ing_frame     (1'b0),
    .egr_valid     (),
    .egr_ready     (1'b1),
    .egr_data      (),
    .egr_bytes     (),
    .egr_conn      (),
    .egr_last      (),
    .egr_dsc_valid (),
    .egr_dsc_ready (1'b1),
    .egr_dsc       (),
    .lkp_req_valid (),
    .lkp_req_ready (1'b0),
    .lkp_req_slot  (),
    .lkp_req_tag   (),
    .lkp_rsp_valid (1'b0),
    .lkp_rsp_tag   (2'd0),
    .lkp_rsp_entry (64'd0),
    .clr_valid     (1'b0),
    .clr_conn      (8'd0),
    .clr_done      (),
    .evt_desc      (),
    .evt_hit       (),
    .evt_miss      (),
    .evt_error     (),
    .evt_reserved  (),
    .bist_req      (bist_req),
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
  // Test
  // ==========================================================================
  string      memory_name [3];
  logic [2:0] expect_fail;
  int         cycles;
  int         errors;
  int         value;

  initial begin
    memory_name[0] = "u_state";
    memory_name[1] = "u_hdr_a";
    memory_name[2] = "u_hdr_b";

    // Fault from the command line
    if (!$value$plusargs("fault_path=%s", fault_path))
      fault_path = "";
    value = 0;
    void'($value$plusargs("fault_row=%d", value));
    fault_row = value;
    value = 0;
    void'($value$plusargs("fault_bit=%d", value));
    fault_bit = value;
    value = 0;
    void'($value$plusargs("fault_value=%d", value));
    fault_value = value[0];
    value = 0;
    void'($value$plusargs("expect_fail=%h", value));
    expect_fail = value[2:0];
    if (fault_path.len() != 0)
      $display("MBIST_GATE: fault %s row %0d bit %0d stuck at %0d, expecting fail bits %b", fault_path,
               fault_row, fault_bit, fault_value, expect_fail);
    else
      $display("MBIST_GATE: no fault, expecting fail bits %b", expect_fail);

    // Reset, then the state clear
    errors   = 0;
    rst_n    = 1'b0;
    bist_req = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES) @(negedge clk);
    if (ing_ready !== 1'b1) begin
      $display("MBIST_GATE: ing_ready is %b before the test, not 1", ing_ready);
      errors++;
    end
    if (bist_done !== 1'b0 || bist_fail !== 3'd0) begin
      $display("MBIST_GATE: bist_done %b, bist_fail %b before the test", bist_done, bist_fail);
      errors++;
    end

    // Request, held until reset
    bist_req = 1'b1;
    cycles   = 0;
    while (bist_done !== 1'b1 && cycles < TEST_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (bist_done !== 1'b1) begin
      $display("MBIST_GATE FAIL: bist_done not seen within %0d cycles", TEST_LIMIT);
      $finish;
    end
    repeat (2) @(negedge clk);
    $display("MBIST_GATE: done %0d cycles after the request, fail bits %b", cycles, bist_fail);
    if (ing_ready !== 1'b0) begin
      $display("MBIST_GATE: ing_ready is %b after the test, not 0", ing_ready);
      errors++;
    end

    // Per-memory result
    for (int memory = 0; memory < 3; memory++) begin
      $display("MBIST_GATE: %-16s %-4s %s", memory_name[memory], bist_fail[memory] === 1'b0 ? "pass" : "fail",
               bist_fail[memory] === expect_fail[memory] ? "as expected" : "NOT AS EXPECTED");
      if (bist_fail[memory] !== expect_fail[memory])
        errors++;
    end

    if (errors == 0)
      $display("MBIST_GATE PASS: fail bits %b", bist_fail);
    else
      $display("MBIST_GATE FAIL: %0d errors, fail bits %b, expected %b", errors, bist_fail, expect_fail);
    $finish;
  end

endmodule
