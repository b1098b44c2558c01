// Hit check, final select, and the response and status registers.
// In S2 each read port's match vector from both epochs is encoded into a buffer read
// address per epoch, so the address needs no epoch select. The hit flags and the
// buffer words are chosen by the read's epoch in S3, and S4 picks the buffer or the
// bank word and zeroes it on a range error or a conflict.
module dmm_hit_check #(
  parameter int ENTRIES    = 128,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       reset,
  input  logic                       fill_epoch,

  input  logic                       read0_valid_s1,
  input  logic                       read0_ok_s1,
  input  logic                       read1_valid_s1,
  input  logic                       read1_ok_s1,
  input  logic                       conflict,
  input  logic [1:0][ENTRIES-1:0]    read0_match,
  input  logic [1:0][ENTRIES-1:0]    read1_match,

  output logic [1:0]                 read0_enable,
  output logic [1:0][INDEX_BITS-1:0] read0_address,
  output logic [1:0]                 read1_enable,
  output logic [1:0][INDEX_BITS-1:0] read1_address,

  input  logic [1:0][63:0]           copy0_data,
  input  logic [1:0][63:0]           copy1_data,
  input  logic [63:0]                bank_word0,
  input  logic [63:0]                bank_word1,

  input  logic                       write_range_s1,
  input  logic                       overflow,
  input  logic                       overrun,

  output logic                       resp0_valid,
  output logic [63:0]                resp0_data,
  output logic                       resp1_valid,
  output logic [63:0]                resp1_data,
  output logic [1:0]                 stat_rd_range,
  output logic                       stat_wr_range,
  output logic                       stat_conflict,
  output logic                       stat_overflow,
  output logic                       stat_overrun
);

  function automatic logic [ENTRIES-1:0] index_bit_mask(int k);
    for (int i = 0; i < ENTRIES; i++)
      index_bit_mask[i] = 1'((i >> k) & 1);
  endfunction

  logic       drain_epoch;
  logic [1:0] read0_hit;
  logic [1:0] read1_hit;

  logic       read0_valid_s2;
  logic       read0_ok_s2;
  logic [1:0] read0_hit_s2;
  logic       read1_valid_s2;
  logic       read1_ok_s2;
  logic [1:0] read1_hit_s2;
  logic       conflict_s2;
  logic       epoch_s2;
  logic       write_range_s2;
  logic       overflow_s2;
  logic       overrun_s2;

  logic        read0_hit_sel;
  logic        read1_hit_sel;
  logic        read0_valid_s3;
  logic        read0_range_s3;
  logic        read0_serve_s3;
  logic        read0_hit_s3;
  logic [63:0] read0_buffer_s3;
  logic [63:0] read0_bank_s3;
  logic        read1_valid_s3;
  logic        read1_range_s3;
  logic        read1_serve_s3;
  logic        read1_hit_s3;
  logic [63:0] read1_buffer_s3;
  logic [63:0] read1_bank_s3;
  logic        conflict_s3;
  logic        write_range_s3;
  logic        overflow_s3;
  logic        overrun_s3;

  logic read0_buffer_clk;
  logic read0_bank_clk;
  logic read1_buffer_clk;
  logic read1_bank_clk;
  logic resp0_clk;
  logic resp1_clk;

  assign drain_epoch = ~fill_epoch;

  // S2: hit index per epoch and the buffer reads of the draining one
  for (genvar e = 0; e < 2; e++) begin : epoch
    assign read0_hit[e] = |read0_match[e];
    assign read1_hit[e] = |read1_match[e];
    for (genvar k = 0; k < INDEX_BITS; k++) begin : encode
      assign read0_address[e][k] = |(read0_match[e] & index_bit_mask(k));
      assign read1_address[e][k] = |(read1_match[e] & index_bit_mask(k));
    end
    assign read0_enable[e] = read0_valid_s1 & read0_ok_s1 & (drain_epoch == 1'(e));
    assign read1_enable[e] = read1_valid_s1 & read1_ok_s1 & ~conflict & (drain_epoch == 1'(e));
  end

  always_ff @(posedge clk) begin
    read0_valid_s2 <= read0_valid_s1 & ~reset;
    read1_valid_s2 <= read1_valid_s1 & ~reset;
    conflict_s2    <= conflict & ~reset;
    write_range_s2 <= write_range_s1 & ~reset;
    overflow_s2    <= overflow & ~reset;
    overrun_s2     <= overrun & ~reset;
  end

  always_ff @(posedge clk) begin
    read0_ok_s2  <= read0_ok_s1;
    read0_hit_s2 <= read0_hit;
    read1_ok_s2  <= read1_ok_s1;
    read1_hit_s2 <= read1_hit;
    epoch_s2     <= drain_epoch;
  end

  // S3: epoch select, word registers
  assign read0_hit_sel = read0_hit_s2[epoch_s2];
  assign read1_hit_sel = read1_hit_s2[epoch_s2];

  always_ff @(posedge clk) begin
    read0_valid_s3 <= read0_valid_s2 & ~reset;
    read0_range_s3 <= read0_valid_s2 & ~read0_ok_s2 & ~reset;
    read0_serve_s3 <= read0_valid_s2 & read0_ok_s2 & ~reset;
    read1_valid_s3 <= read1_valid_s2 & ~reset;
    read1_range_s3 <= read1_valid_s2 & ~read1_ok_s2 & ~reset;
    read1_serve_s3 <= read1_valid_s2 & read1_ok_s2 & ~conflict_s2 & ~reset;
    conflict_s3    <= conflict_s2 & ~reset;
    write_range_s3 <= write_range_s2 & ~reset;
    overflow_s3    <= overflow_s2 & ~reset;
    overrun_s3     <= overrun_s2 & ~reset;
  end

  always_ff @(posedge clk) begin
    read0_hit_s3 <= read0_hit_sel;
    read1_hit_s3 <= read1_hit_sel;
  end

  dmm_clock_gate u_read0_buffer_gate (
    .clk       (clk),
    .enable    (read0_valid_s2 & read0_ok_s2 & read0_hit_sel),
    .scan_en   (scan_en),
    .gated_clk (read0_buffer_clk)
  );

  dmm_clock_gate u_read0_bank_gate (
    .clk       (clk),
    .enable    (read0_valid_s2 & read0_ok_s2 & ~read0_hit_sel),
    .scan_en   (scan_en),
    .gated_clk (read0_bank_clk)
  );

  dmm_clock_gate u_read1_buffer_gate (
    .clk       (clk),
    .enable    (read1_valid_s2 & read1_ok_s2 & ~conflict_s2 & read1_hit_sel),
    .scan_en   (scan_en),
    .gated_clk (read1_buffer_clk)
  );

  dmm_clock_gate u_read1_bank_gate (
    .clk       (clk),
    .enable    (read1_valid_s2 & read1_ok_s2 & ~conflict_s2 & ~read1_hit_sel),
    .scan_en   (scan_en),
    .gated_clk (read1_bank_clk)
  );

  always_ff @(posedge read0_buffer_clk) begin
    read0_buffer_s3 <= copy0_data[epoch_s2];
  end

  always_ff @(posedge read0_bank_clk) begin
    read0_bank_s3 <= bank_word0;
  end

  always_ff @(posedge read1_buffer_clk) begin
    read1_buffer_s3 <= copy1_data[epoch_s2];
  end

  always_ff @(posedge read1_bank_clk) begin
    read1_bank_s3 <= bank_word1;
  end

  // S4: response and status registers
  always_ff @(posedge clk) begin
    resp0_valid      <= read0_valid_s3 & ~reset;
    resp1_valid      <= read1_valid_s3 & ~reset;
    stat_rd_range[0] <= read0_range_s3 & ~reset;
    stat_rd_range[1] <= read1_range_s3 & ~reset;
    stat_conflict    <= conflict_s3 & ~reset;
    stat_wr_range    <= write_range_s3 & ~reset;
    stat_overflow    <= overflow_s3 & ~reset;
    stat_overrun     <= overrun_s3 & ~reset;
  end

  // The data registers load once more after a response to return to zero, and the
  // reset opens their gates so that the outputs are known after it.
  dmm_clock_gate u_resp0_gate (
    .clk       (clk),
    .enable    (read0_valid_s3 | resp0_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (resp0_clk)
  );

  dmm_clock_gate u_resp1_gate (
    .clk       (clk),
    .enable    (read1_valid_s3 | resp1_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (resp1_clk)
  );

  always_ff @(posedge resp0_clk) begin
    resp0_data <= (read0_serve_s3 & ~reset) ? (read0_hit_s3 ? read0_buffer_s3 : read0_bank_s3) : 64'd0;
  end

  always_ff @(posedge resp1_clk) begin
    resp1_data <= (read1_serve_s3 & ~reset) ? (read1_hit_s3 ? read1_buffer_s3 : read1_bank_s3) : 64'd0;
  end

endmodule
