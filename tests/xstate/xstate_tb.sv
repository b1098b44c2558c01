// Four-state reset test: from an unknown start, one minimum-length reset must leave no control unknown
`timescale 1ns/1ps

module xstate_tb;

  localparam real HALF_PERIOD = 0.588;
  localparam int RESET_CLOCKS = 4;
  localparam int IDLE_CLOCKS = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        scan_en = 1'bx;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;
  logic        step_rd0_valid = 1'bx;
  logic [3:0]  step_rd0_mem = 'x;
  logic [10:0] step_rd0_offset = 'x;
  logic        step_rd1_valid = 1'bx;
  logic [3:0]  step_rd1_mem = 'x;
  logic [10:0] step_rd1_offset = 'x;
  logic        step_wr_valid = 1'bx;
  logic        step_wr_config = 1'bx;
  logic [3:0]  step_wr_mem = 'x;
  logic [10:0] step_wr_offset = 'x;
  logic [63:0] step_wr_data = 'x;
  logic        step_boundary = 1'bx;
  logic        resp0_valid;
  logic [63:0] resp0_data;
  logic        resp1_valid;
  logic [63:0] resp1_data;
  logic [1:0]  stat_rd_range;
  logic        stat_wr_range;
  logic        stat_conflict;
  logic        stat_overflow;
  logic        stat_overrun;
  logic        stat_drain_busy;

  dmm dut (.*);

  `include "probes.vh"

  always #(HALF_PERIOD) clk = ~clk;

  // Port controls
  task automatic check_ports(input bit report, inout int unknown);
    logic [8:0] controls;
    controls = {resp0_valid, resp1_valid, stat_rd_range, stat_wr_range, stat_conflict, stat_overflow,
                stat_overrun, stat_drain_busy};
    if ($isunknown(controls)) begin
      if (report) $display("unknown: resp0_valid resp1_valid stat_* = %b", controls);
      unknown++;
    end
  endtask

  int unknown_samples = 0;
  int first_unknown = -1;

  initial begin
    // Unknown start, clock running
    repeat (3) @(posedge clk);

    // Reset for the minimum length, scan held off as in operation
    @(negedge clk);
    rst_n = 1'b0;
    scan_en = 1'b0;
    repeat (RESET_CLOCKS) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Idle inputs
    step_rd0_valid = 1'b0;
    step_rd0_mem = '0;
    step_rd0_offset = '0;
    step_rd1_valid = 1'b0;
    step_rd1_mem = '0;
    step_rd1_offset = '0;
    step_wr_valid = 1'b0;
    step_wr_config = 1'b0;
    step_wr_mem = '0;
    step_wr_offset = '0;
    step_wr_data = '0;
    step_boundary = 1'b0;
    scan_in = '0;

    // Sample every clock after reset, halfway between edges
    for (int cycle = 0; cycle < IDLE_CLOCKS; cycle++) begin
      int unknown;
      unknown = 0;
      check_ports(first_unknown < 0, unknown);
      check_macro_controls(first_unknown < 0, unknown);
      if (unknown > 0) begin
        if (first_unknown < 0) first_unknown = cycle;
        unknown_samples++;
      end
      @(negedge clk);
    end

    $display("FIGURE xstate_macro_probes %0d", MACRO_PROBES);
    if (unknown_samples > 0)
      $fatal(1, "XSTATE FAIL: unknown controls in %0d of %0d clocks after reset, first in clock %0d after rst_n rose",
             unknown_samples, IDLE_CLOCKS, first_unknown);
    $display("XSTATE PASS: no unknown control in %0d clocks after a reset of %0d clocks", IDLE_CLOCKS, RESET_CLOCKS);
    $finish;
  end

endmodule
