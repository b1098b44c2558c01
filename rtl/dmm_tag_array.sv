// Tag entries of one epoch with their three comparators.
// Each entry holds an 11-bit physical word address behind its own clock gate, a valid
// bit, and a pending bit that stays set until the drain has picked it. Both
// read ports and the write port compare against every valid entry in S2, and the
// match vectors leave unencoded so that each user encodes only what it needs.
module dmm_tag_array #(
  parameter int ENTRIES    = 128,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset,
  input  logic                     clear,

  input  logic [10:0]              read0_phys,
  input  logic [10:0]              read1_phys,
  input  logic [10:0]              write_phys,
  input  logic                     tag_write,
  input  logic                     allocate,
  input  logic [INDEX_BITS-1:0]    allocate_index,
  input  logic                     drained,
  input  logic [INDEX_BITS-1:0]    drained_index,

  output logic [ENTRIES-1:0]       read0_match,
  output logic [ENTRIES-1:0]       read1_match,
  output logic [ENTRIES-1:0]       write_match,
  output logic [ENTRIES-1:0]       pending,
  output logic [ENTRIES-1:0][10:0] tag
);

  logic               empty;
  logic [ENTRIES-1:0] valid;

  assign empty = reset | clear;

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic        entry_clk;
    logic        open;
    logic        load;
    logic        picked;
    logic [10:0] entry_tag;
    logic        entry_valid;
    logic        entry_pending;

    assign open   = tag_write & (allocate_index == INDEX_BITS'(i));
    assign load   = allocate & (allocate_index == INDEX_BITS'(i));
    assign picked = drained & (drained_index == INDEX_BITS'(i));

    // The gate opens for every write into the filling epoch at the next free entry,
    // whether or not the write hits another entry, so its enable waits for no
    // compare. A write that hits leaves this entry invalid, and the entry's tag is
    // loaded again by the write that allocates it. The swap clear and the reset open
    // the gate too, because a synchronous clear cannot act through a closed one.
    // Allocation never meets the clear, as it only goes to the filling epoch.
    dmm_clock_gate u_gate (
      .clk       (clk),
      .enable    (open | empty),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag <= write_phys;
    end

    always_ff @(posedge clk) begin
      entry_valid   <= ~empty & (entry_valid | load);
      entry_pending <= ~empty & ~picked & (entry_pending | load);
    end

    assign tag[i]     = entry_tag;
    assign valid[i]   = entry_valid;
    assign pending[i] = entry_pending;

    // comparators
    assign read0_match[i] = valid[i] & (tag[i] == read0_phys);
    assign read1_match[i] = valid[i] & (tag[i] == read1_phys);
    assign write_match[i] = valid[i] & (tag[i] == write_phys);
  end

endmodule
