// S0 input registers of the step bus
module dmm_step_port (
  input  logic        clk,
  input  logic        reset,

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

  output logic        read0_valid_s0,
  output logic [3:0]  read0_mem_s0,
  output logic [10:0] read0_offset_s0,
  output logic        read1_valid_s0,
  output logic [3:0]  read1_mem_s0,
  output logic [10:0] read1_offset_s0,
  output logic        write_valid_s0,
  output logic        config_valid_s0,
  output logic [3:0]  write_mem_s0,
  output logic [10:0] write_offset_s0,
  output logic [63:0] write_data_s0,
  output logic        boundary_s0
);

  // request valids, dropped while in reset
  always_ff @(posedge clk) begin
    read0_valid_s0  <= step_rd0_valid & ~reset;
    read1_valid_s0  <= step_rd1_valid & ~reset;
    write_valid_s0  <= step_wr_valid & ~step_wr_config & ~reset;
    config_valid_s0 <= step_wr_valid & step_wr_config & ~reset;
    boundary_s0     <= step_boundary & ~reset;
  end

  // request fields
  always_ff @(posedge clk) begin
    read0_mem_s0    <= step_rd0_mem;
    read0_offset_s0 <= step_rd0_offset;
    read1_mem_s0    <= step_rd1_mem;
    read1_offset_s0 <= step_rd1_offset;
    write_mem_s0    <= step_wr_mem;
    write_offset_s0 <= step_wr_offset;
    write_data_s0   <= step_wr_data;
  end

endmodule
