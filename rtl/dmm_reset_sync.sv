// Two-flop reset synchronizer, active-high internal reset
module dmm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] release_sync;

  // The scan flops of the kit have no asynchronous reset, so the release and the
  // assertion both pass through the two stages and the clock must be running.
  always_ff @(posedge clk) begin
    release_sync[0] <= rst_n;
    release_sync[1] <= release_sync[0];
  end

  assign reset = ~release_sync[1];

endmodule
