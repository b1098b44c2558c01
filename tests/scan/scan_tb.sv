// Scan shift test: a known pattern through every chain at the 100 MHz shift clock
`timescale 1ns/1ps

module scan_tb;

  localparam real HALF_PERIOD = 5.0;

  `include "chains.vh"

  // Every flop is loaded with known data before the checked part of the output ends
  localparam int SHIFTS = 2 * LONGEST + 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        step_rd0_valid = 1'b0;
  logic [3:0]  step_rd0_mem = '0;
  logic [10:0] step_rd0_offset = '0;
  logic        step_rd1_valid = 1'b0;
  logic [3:0]  step_rd1_mem = '0;
  logic [10:0] step_rd1_offset = '0;
  logic        step_wr_valid = 1'b0;
  logic        step_wr_config = 1'b0;
  logic [3:0]  step_wr_mem = '0;
  logic [10:0] step_wr_offset = '0;
  logic [63:0] step_wr_data = '0;
  logic        step_boundary = 1'b0;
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

  always #(HALF_PERIOD) clk = ~clk;

  // Pattern of each chain from its own LFSR
  logic pattern [CHAINS][SHIFTS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(chain) << 4);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  end

  int checked [CHAINS];
  int mismatched [CHAINS];
  int inverted [CHAINS];
  int unknown [CHAINS];

  initial begin
    int failures;

    // Bit s enters at edge s. A chain of length L shows it after edge s + L - 1, inverted once
    // for every flop (SDFH shifts SI to QN) and once for every inverter between them. The chain
    // table holds the length and the inversion traced in the netlist.
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int first;
        logic expected;
        length = chain_length(chain);
        first = shift - length + 1;
        if (first >= 0) begin
          expected = pattern[chain][first] ^ chain_inverting(chain);
          checked[chain]++;
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else if (scan_out[chain] !== expected) mismatched[chain]++;
          if (scan_out[chain] === ~expected) inverted[chain]++;
        end
        if (shift + 1 < SHIFTS) scan_in[chain] = pattern[chain][shift + 1];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string parity;
      string note;
      parity = chain_inverting(chain) ? "inverting" : "non-inverting";
      note = inverted[chain] == checked[chain] ? " (every bit inverted: parity differs)" : "";
      $display("chain %0d length %0d %s: %0d bits checked, %0d mismatched, %0d unknown%s",
               chain, chain_length(chain), parity, checked[chain], mismatched[chain], unknown[chain], note);
      if (checked[chain] == 0 || mismatched[chain] > 0 || unknown[chain] > 0) failures++;
    end
    if (failures > 0)
      $fatal(1, "SCAN FAIL: %0d of %0d chains do not shift", failures, CHAINS);
    $display("SCAN PASS: %0d chains shift %0d bits each at 100 MHz", CHAINS, SHIFTS);
    $finish;
  end

endmodule
