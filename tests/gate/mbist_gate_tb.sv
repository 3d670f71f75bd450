// ============================================================================
// mbist_gate_tb.sv : March C- memory test through the TAP
// ============================================================================
`timescale 1ns / 1ps

module mbist_gate_tb;

  import sram_fault_pkg::*;

  localparam real TCK_PERIOD   = 20.0;
  localparam int  MAX_POLLS    = 16;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1053_0001;

  // ==========================================================================
  // Pins
  // ==========================================================================
  `include "gate_pins.svh"

  // ==========================================================================
  // Test
  // ==========================================================================
  string       memory_name [16];
  logic [15:0] expect_fail;
  logic [31:0] idcode;
  logic [31:0] status;
  logic [31:0] unused_bits;
  int          polls;
  int          errors;
  int          value;
  realtime     start_time;

  initial begin
    for (int port = 0; port < 4; port++) begin
      memory_name[3*port]     = $sformatf("u_port%0d.u_state", port);
      memory_name[3*port + 1] = $sformatf("u_port%0d.u_hdr_a", port);
      memory_name[3*port + 2] = $sformatf("u_port%0d.u_hdr_b", port);
      memory_name[12 + port]  = $sformatf("tag bank %0d", port);
    end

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
    expect_fail = value[15:0];
    if (fault_path.len() != 0)
      $display("MBIST_GATE: fault %s row %0d bit %0d stuck at %0d, expecting fail bits %h", fault_path,
               fault_row, fault_bit, fault_value, expect_fail);
    else
      $display("MBIST_GATE: no fault, expecting fail bits %h", expect_fail);

    idle_pins();
    errors        = 0;

    // Resets, then the table clear
    repeat (20) @(negedge clk);
    trst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (400) @(negedge clk);

    // TAP reset and IDCODE
    tap_reset();
    tap_instruction(IDCODE);
    tap_data(32, 32'd0, idcode);
    $display("MBIST_GATE: IDCODE %h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      $display("MBIST_GATE: IDCODE should be %h", IDCODE_VALUE);
      errors++;
    end

    tap_instruction(MBIST_STATUS);
    tap_data(17, 32'd0, status);
    if (status[16:0] !== 17'd0) begin
      $display("MBIST_GATE: MBIST_STATUS before the test reads %h, not zero", status[16:0]);
      errors++;
    end

    // Start and poll
    tap_instruction(MBIST_CTRL);
    tap_data(1, 32'd1, unused_bits);
    start_time = $realtime;
    tap_instruction(MBIST_STATUS);
    status = '0;
    polls  = 0;
    while (status[16] !== 1'b1 && polls < MAX_POLLS) begin
      tap_data(17, 32'd0, status);
      polls++;
    end
    if (status[16] !== 1'b1) begin
      $display("MBIST_GATE FAIL: done not seen after %0d polls", polls);
      $finish;
    end
    $display("MBIST_GATE: done after %0d polls, %0.1f us after start, fail bits %h", polls,
             ($realtime - start_time) / 1000.0, status[15:0]);

    // Per-memory result
    for (int memory = 0; memory < 16; memory++) begin
      $display("MBIST_GATE: %-16s %-4s %s", memory_name[memory], status[memory] === 1'b0 ? "pass" : "fail",
               status[memory] === expect_fail[memory] ? "as expected" : "NOT AS EXPECTED");
      if (status[memory] !== expect_fail[memory])
        errors++;
    end

    if (errors == 0)
      $display("MBIST_GATE PASS: fail bits %h", status[15:0]);
    else
      $display("MBIST_GATE FAIL: %0d errors, fail bits %h, expected %h", errors, status[15:0], expect_fail);
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    $display("MBIST_GATE FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
