// Carnallite-DMM top level
module dmm #(
  parameter int ENTRIES = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        step_rd0_valid,
  input  logic [3:0]  step_rd0_mem,
  input  logic [10:0] step_rd0_offset,
  input  logic        step_rd1_valid,
  input  logic [3:0]  step_rd1_mem,
  input  logic [10:0] step_rd1_offset,
  input  logic        step_wr_valid,
  input  logic        step_wr_config,
  input  logic [3:0]  step_wr_mem,
  input  logic [10:0] step_wr_offset,
  input  logic [63:0] step_wr_data,
  input  logic        step_boundary,

  output logic        resp0_valid,
  output logic [63:0] resp0_data,
  output logic        resp1_valid,
  output logic [63:0] resp1_data,

  output logic [1:0]  stat_rd_range,
  output logic        stat_wr_range,
  output logic        stat_conflict,
  output logic        stat_overflow,
  output logic        stat_overrun,
  output logic        stat_drain_busy
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic reset;

  logic        read0_valid_s0;
  logic [3:0]  read0_mem_s0;
  logic [10:0] read0_offset_s0;
  logic        read1_valid_s0;
  logic [3:0]  read1_mem_s0;
  logic [10:0] read1_offset_s0;
  logic        write_valid_s0;
  logic        config_valid_s0;
  logic [3:0]  write_mem_s0;
  logic [10:0] write_offset_s0;
  logic [63:0] write_data_s0;
  logic        boundary_s0;

  logic [2:0]  read0_bank;
  logic [2:0]  read1_bank;
  logic        read0_valid_s1;
  logic        read0_ok_s1;
  logic [10:0] read0_phys_s1;
  logic        read1_valid_s1;
  logic        read1_ok_s1;
  logic [10:0] read1_phys_s1;
  logic        write_valid_s1;
  logic        write_range_s1;
  logic [10:0] write_phys_s1;

  logic                          fill_epoch;
  logic                          swap;
  logic [INDEX_BITS-1:0]         fill_index;
  logic                          full;
  logic                          allocate;
  logic                          overflow;
  logic                          overrun;
  logic [1:0]                    drained;
  logic [INDEX_BITS-1:0]         drained_index;
  logic [1:0]                    drain_enable;
  logic [INDEX_BITS-1:0]         drain_address;
  logic [7:0]                    drain_write;
  logic [7:0]                    drain_row;
  logic [63:0]                   drain_data;

  logic [1:0][ENTRIES-1:0]       read0_match;
  logic [1:0][ENTRIES-1:0]       read1_match;
  logic [1:0][ENTRIES-1:0]       pending;
  logic [1:0][ENTRIES-1:0][10:0] tag;
  logic [1:0]                    read0_enable;
  logic [1:0][INDEX_BITS-1:0]    read0_address;
  logic [1:0]                    read1_enable;
  logic [1:0][INDEX_BITS-1:0]    read1_address;
  logic [1:0][63:0]              copy0_data;
  logic [1:0][63:0]              copy1_data;
  logic [1:0][63:0]              copy2_data;

  logic        conflict;
  logic [63:0] bank_word0;
  logic [63:0] bank_word1;

  // The scan chains are stitched in the layout, which also connects scan_in.
  assign scan_out = 8'd0;

  dmm_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  dmm_step_port u_step_port (
    .clk             (clk),
    .reset           (reset),
    .step_rd0_valid  (step_rd0_valid),
    .step_rd0_mem    (step_rd0_mem),
    .step_rd0_offset (step_rd0_offset),
    .step_rd1_valid  (step_rd1_valid),
    .step_rd1_mem    (step_rd1_mem),
    .step_rd1_offset (step_rd1_offset),
    .step_wr_valid   (step_wr_valid),
    .step_wr_config  (step_wr_config),
    .step_wr_mem     (step_wr_mem),
    .step_wr_offset  (step_wr_offset),
    .step_wr_data    (step_wr_data),
    .step_boundary   (step_boundary),
    .read0_valid_s0  (read0_valid_s0),
    .read0_mem_s0    (read0_mem_s0),
    .read0_offset_s0 (read0_offset_s0),
    .read1_valid_s0  (read1_valid_s0),
    .read1_mem_s0    (read1_mem_s0),
    .read1_offset_s0 (read1_offset_s0),
    .write_valid_s0  (write_valid_s0),
    .config_valid_s0 (config_valid_s0),
    .write_mem_s0    (write_mem_s0),
    .write_offset_s0 (write_offset_s0),
    .write_data_s0   (write_data_s0),
    .boundary_s0     (boundary_s0)
  );

  dmm_addr_map u_addr_map (
    .clk             (clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .config_valid_s0 (config_valid_s0),
    .read0_valid_s0  (read0_valid_s0),
    .read0_mem_s0    (read0_mem_s0),
    .read0_offset_s0 (read0_offset_s0),
    .read1_valid_s0  (read1_valid_s0),
    .read1_mem_s0    (read1_mem_s0),
    .read1_offset_s0 (read1_offset_s0),
    .write_valid_s0  (write_valid_s0),
    .write_mem_s0    (write_mem_s0),
    .write_offset_s0 (write_offset_s0),
    .config_base     (write_data_s0[10:0]),
    .config_size     (write_data_s0[27:16]),
    .read0_bank      (read0_bank),
    .read1_bank      (read1_bank),
    .read0_valid_s1  (read0_valid_s1),
    .read0_ok_s1     (read0_ok_s1),
    .read0_phys_s1   (read0_phys_s1),
    .read1_valid_s1  (read1_valid_s1),
    .read1_ok_s1     (read1_ok_s1),
    .read1_phys_s1   (read1_phys_s1),
    .write_valid_s1  (write_valid_s1),
    .write_range_s1  (write_range_s1),
    .write_phys_s1   (write_phys_s1)
  );

  dmm_write_stage #(
    .ENTRIES (ENTRIES)
  ) u_write_stage (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .fill_epoch     (fill_epoch),
    .swap           (swap),
    .fill_index     (fill_index),
    .full           (full),
    .write_valid_s0 (write_valid_s0),
    .write_data_s0  (write_data_s0),
    .write_valid_s1 (write_valid_s1),
    .write_phys_s1  (write_phys_s1),
    .read0_phys_s1  (read0_phys_s1),
    .read1_phys_s1  (read1_phys_s1),
    .drained        (drained),
    .drained_index  (drained_index),
    .read0_enable   (read0_enable),
    .read0_address  (read0_address),
    .read1_enable   (read1_enable),
    .read1_address  (read1_address),
    .drain_enable   (drain_enable),
    .drain_address  (drain_address),
    .read0_match    (read0_match),
    .read1_match    (read1_match),
    .pending        (pending),
    .tag            (tag),
    .allocate       (allocate),
    .overflow       (overflow),
    .copy0_data     (copy0_data),
    .copy1_data     (copy1_data),
    .copy2_data     (copy2_data)
  );

  dmm_commit #(
    .ENTRIES (ENTRIES)
  ) u_commit (
    .clk            (clk),
    .reset          (reset),
    .boundary_s0    (boundary_s0),
    .allocate       (allocate),
    .read0_valid_s0 (read0_valid_s0),
    .read0_bank     (read0_bank),
    .read1_valid_s0 (read1_valid_s0),
    .read1_bank     (read1_bank),
    .pending        (pending),
    .tag            (tag),
    .copy2_data     (copy2_data),
    .fill_epoch     (fill_epoch),
    .swap           (swap),
    .fill_index     (fill_index),
    .full           (full),
    .drained        (drained),
    .drained_index  (drained_index),
    .drain_enable   (drain_enable),
    .drain_address  (drain_address),
    .drain_write    (drain_write),
    .drain_row      (drain_row),
    .drain_data     (drain_data),
    .overrun        (overrun),
    .drain_busy     (stat_drain_busy)
  );

  dmm_hit_check #(
    .ENTRIES (ENTRIES)
  ) u_hit_check (
    .clk            (clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .fill_epoch     (fill_epoch),
    .read0_valid_s1 (read0_valid_s1),
    .read0_ok_s1    (read0_ok_s1),
    .read1_valid_s1 (read1_valid_s1),
    .read1_ok_s1    (read1_ok_s1),
    .conflict       (conflict),
    .read0_match    (read0_match),
    .read1_match    (read1_match),
    .read0_enable   (read0_enable),
    .read0_address  (read0_address),
    .read1_enable   (read1_enable),
    .read1_address  (read1_address),
    .copy0_data     (copy0_data),
    .copy1_data     (copy1_data),
    .bank_word0     (bank_word0),
    .bank_word1     (bank_word1),
    .write_range_s1 (write_range_s1),
    .overflow       (overflow),
    .overrun        (overrun),
    .resp0_valid    (resp0_valid),
    .resp0_data     (resp0_data),
    .resp1_valid    (resp1_valid),
    .resp1_data     (resp1_data),
    .stat_rd_range  (stat_rd_range),
    .stat_wr_range  (stat_wr_range),
    .stat_conflict  (stat_conflict),
    .stat_overflow  (stat_overflow),
    .stat_overrun   (stat_overrun)
  );

  dmm_banks u_banks (
    .clk            (clk),
    .read0_valid_s1 (read0_valid_s1),
    .read0_ok_s1    (read0_ok_s1),
    .read0_phys_s1  (read0_phys_s1),
    .read1_valid_s1 (read1_valid_s1),
    .read1_ok_s1    (read1_ok_s1),
    .read1_phys_s1  (read1_phys_s1),
    .drain_write    (drain_write),
    .drain_row      (drain_row),
    .drain_data     (drain_data),
    .conflict       (conflict),
    .bank_word0     (bank_word0),
    .bank_word1     (bank_word1)
  );

endmodule
