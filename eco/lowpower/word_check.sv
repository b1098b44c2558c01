// One watched word and the read data of a frozen and a gated macro model, for the dmm_lp proofs
module word_check #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,

  input  logic                    frozen_clk,
  input  logic                    frozen_enable,
  input  logic [ADDRESS_BITS-1:0] frozen_address,
  input  logic [63:0]             frozen_word,
  input  logic [63:0]             frozen_data,

  input  logic                    gated_clk,
  input  logic                    gated_enable,
  input  logic [63:0]             gated_word,
  input  logic [63:0]             gated_data,

  output logic [ADDRESS_BITS-1:0] watched
);

  // Watched word
  // The address is free at the start and then held, so the proof covers every word while the
  // solver sees one word of each memory. Writes are checked through this word, which both
  // models must store alike.
  always_ff @(posedge clk)
    watched <= watched;

  // Known read data
  // A model's read data is known only after an edge of its own read clock on which its read
  // enable was high, and it is X after an edge with the enable low. Both start unknown. The
  // gated flag follows the gated clock, so an output that the gate left stale or unknown is
  // caught.
  logic                    frozen_known = 1'b0;
  logic                    gated_known = 1'b0;
  logic [ADDRESS_BITS-1:0] read_address;

  always_ff @(posedge frozen_clk) begin
    frozen_known <= frozen_enable;
    read_address <= frozen_address;
  end

  always_ff @(posedge gated_clk)
    gated_known <= gated_enable;

  // Power-up contents
  // The two models stand for one macro, so the watched word starts equal in both. A word never
  // written reads as X in simulation, and here it is compared all the same.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (frozen_word == gated_word);

  // Stored word and read data
  always_comb begin
    assert (gated_word == frozen_word);
    if (frozen_known)
      assert (gated_known);
    if (frozen_known && read_address == watched)
      assert (gated_data == frozen_data);
  end

endmodule
