// Address map and the S1 stage of all three request ports.
// Sixteen gated entries hold base and size per memory ID and a configuration packet
// in S0 rewrites one of them at the end of its cycle. Each port looks up its entry,
// checks the offset against the size and forms the physical word address. The bank
// bits of the reads also leave unregistered for the drain picker.
module dmm_addr_map (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  input  logic        config_valid_s0,
  input  logic        read0_valid_s0,
  input  logic [3:0]  read0_mem_s0,
  input  logic [10:0] read0_offset_s0,
  input  logic        read1_valid_s0,
  input  logic [3:0]  read1_mem_s0,
  input  logic [10:0] read1_offset_s0,
  input  logic        write_valid_s0,
  input  logic [3:0]  write_mem_s0,
  input  logic [10:0] write_offset_s0,
  input  logic [10:0] config_base,
  input  logic [11:0] config_size,

  output logic [2:0]  read0_bank,
  output logic [2:0]  read1_bank,

  output logic        read0_valid_s1,
  output logic        read0_ok_s1,
  output logic [10:0] read0_phys_s1,
  output logic        read1_valid_s1,
  output logic        read1_ok_s1,
  output logic [10:0] read1_phys_s1,
  output logic        write_valid_s1,
  output logic        write_range_s1,
  output logic [10:0] write_phys_s1
);

  logic [15:0][10:0] base;
  logic [15:0][11:0] size;
  logic [10:0]       read0_base;
  logic [11:0]       read0_size;
  logic [10:0]       read1_base;
  logic [11:0]       read1_size;
  logic [10:0]       write_base;
  logic [11:0]       write_size;

  // map entries
  for (genvar i = 0; i < 16; i++) begin : entry
    logic        entry_clk;
    logic        load;
    logic [10:0] entry_base;
    logic [11:0] entry_size;

    assign load = config_valid_s0 & (write_mem_s0 == 4'(i));

    dmm_clock_gate u_gate (
      .clk       (clk),
      .enable    (load | reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_base <= reset ? 11'd0 : config_base;
      entry_size <= reset ? 12'd0 : config_size;
    end

    assign base[i] = entry_base;
    assign size[i] = entry_size;
  end

  // lookup
  assign read0_base = base[read0_mem_s0];
  assign read0_size = size[read0_mem_s0];
  assign read1_base = base[read1_mem_s0];
  assign read1_size = size[read1_mem_s0];
  assign write_base = base[write_mem_s0];
  assign write_size = size[write_mem_s0];

  // drain picker bank bits, kept to a 3-bit add
  assign read0_bank = read0_base[2:0] + read0_offset_s0[2:0];
  assign read1_bank = read1_base[2:0] + read1_offset_s0[2:0];

  // S1 registers
  always_ff @(posedge clk) begin
    read0_valid_s1 <= read0_valid_s0 & ~reset;
    read1_valid_s1 <= read1_valid_s0 & ~reset;
    write_valid_s1 <= write_valid_s0 & ~reset & ({1'b0, write_offset_s0} < write_size);
    write_range_s1 <= write_valid_s0 & ~reset & ({1'b0, write_offset_s0} >= write_size);
  end

  always_ff @(posedge clk) begin
    read0_ok_s1   <= {1'b0, read0_offset_s0} < read0_size;
    read0_phys_s1 <= read0_base + read0_offset_s0;
    read1_ok_s1   <= {1'b0, read1_offset_s0} < read1_size;
    read1_phys_s1 <= read1_base + read1_offset_s0;
    write_phys_s1 <= write_base + write_offset_s0;
  end

endmodule
