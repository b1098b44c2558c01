// Write staging: the two epoch tag arrays and their six buffer macros.
// A data write in S2 compares against the filling epoch. On a match it overwrites that
// entry's data (coalescing), otherwise it takes the entry named by the fill counter,
// and with the epoch full it is dropped. The three buffer copies of the filling epoch
// are written together at the end of S2; copies 0 and 1 serve the read ports and
// copy 2 the drain.
module dmm_write_stage #(
  parameter int ENTRIES    = 128,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          reset,

  input  logic                          fill_epoch,
  input  logic                          swap,
  input  logic [INDEX_BITS-1:0]         fill_index,
  input  logic                          full,

  input  logic                          write_valid_s0,
  input  logic [63:0]                   write_data_s0,
  input  logic                          write_valid_s1,
  input  logic [10:0]                   write_phys_s1,
  input  logic [10:0]                   read0_phys_s1,
  input  logic [10:0]                   read1_phys_s1,

  input  logic [1:0]                    drained,
  input  logic [INDEX_BITS-1:0]         drained_index,

  input  logic [1:0]                    read0_enable,
  input  logic [1:0][INDEX_BITS-1:0]    read0_address,
  input  logic [1:0]                    read1_enable,
  input  logic [1:0][INDEX_BITS-1:0]    read1_address,
  input  logic [1:0]                    drain_enable,
  input  logic [INDEX_BITS-1:0]         drain_address,

  output logic [1:0][ENTRIES-1:0]       read0_match,
  output logic [1:0][ENTRIES-1:0]       read1_match,
  output logic [1:0][ENTRIES-1:0]       pending,
  output logic [1:0][ENTRIES-1:0][10:0] tag,
  output logic                          allocate,
  output logic                          overflow,

  output logic [1:0][63:0]              copy0_data,
  output logic [1:0][63:0]              copy1_data,
  output logic [1:0][63:0]              copy2_data
);

  function automatic logic [ENTRIES-1:0] index_bit_mask(int k);
    for (int i = 0; i < ENTRIES; i++)
      index_bit_mask[i] = 1'((i >> k) & 1);
  endfunction

  logic [63:0]                write_data_s1;
  logic                       data_clk;
  logic [1:0][ENTRIES-1:0]    write_match;
  logic [1:0]                 write_hit;
  logic [1:0][INDEX_BITS-1:0] write_hit_index;
  logic [1:0]                 allocate_epoch;
  logic [1:0]                 tag_write_epoch;

  // S1 write data
  dmm_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write_valid_s0),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_s1 <= write_data_s0;
  end

  for (genvar e = 0; e < 2; e++) begin : epoch
    logic                  filling;
    logic                  buffer_write;
    logic [INDEX_BITS-1:0] buffer_address;

    assign filling = (fill_epoch == 1'(e));

    // coalescing and allocation
    assign write_hit[e] = |write_match[e];
    for (genvar k = 0; k < INDEX_BITS; k++) begin : encode
      assign write_hit_index[e][k] = |(write_match[e] & index_bit_mask(k));
    end

    assign tag_write_epoch[e] = write_valid_s1 & filling & ~full;
    assign allocate_epoch[e]  = tag_write_epoch[e] & ~write_hit[e];
    assign buffer_write      = write_valid_s1 & filling & (write_hit[e] | ~full);
    assign buffer_address    = write_hit[e] ? write_hit_index[e] : fill_index;

    dmm_tag_array #(
      .ENTRIES (ENTRIES)
    ) u_tags (
      .clk            (clk),
      .scan_en        (scan_en),
      .reset          (reset),
      .clear          (swap & ~filling),
      .read0_phys     (read0_phys_s1),
      .read1_phys     (read1_phys_s1),
      .write_phys     (write_phys_s1),
      .tag_write      (tag_write_epoch[e]),
      .allocate       (allocate_epoch[e]),
      .allocate_index (fill_index),
      .drained        (drained[e]),
      .drained_index  (drained_index),
      .read0_match    (read0_match[e]),
      .read1_match    (read1_match[e]),
      .write_match    (write_match[e]),
      .pending        (pending[e]),
      .tag            (tag[e])
    );

    // buffer copies
    dmm_sram_buffer u_copy0 (
      .clk           (clk),
      .read_enable   (read0_enable[e]),
      .read_address  (read0_address[e]),
      .read_data     (copy0_data[e]),
      .write_enable  (buffer_write),
      .write_address (buffer_address),
      .write_data    (write_data_s1)
    );

    dmm_sram_buffer u_copy1 (
      .clk           (clk),
      .read_enable   (read1_enable[e]),
      .read_address  (read1_address[e]),
      .read_data     (copy1_data[e]),
      .write_enable  (buffer_write),
      .write_address (buffer_address),
      .write_data    (write_data_s1)
    );

    dmm_sram_buffer u_copy2 (
      .clk           (clk),
      .read_enable   (drain_enable[e]),
      .read_address  (drain_address),
      .read_data     (copy2_data[e]),
      .write_enable  (buffer_write),
      .write_address (buffer_address),
      .write_data    (write_data_s1)
    );
  end

  assign allocate = |allocate_epoch;
  assign overflow = write_valid_s1 & full & ~write_hit[fill_epoch];

endmodule
