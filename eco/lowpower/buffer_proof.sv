// Frozen and gated buffer wrappers side by side, for the dmm_lp proof
module buffer_proof (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic [63:0] frozen_data;
  logic [63:0] gated_data;
  logic [6:0]  watched;

  dmm_sram_buffer u_frozen (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (frozen_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  dmm_sram_buffer u_gated (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // The macro models' own read pins and memories
  word_check #(
    .ADDRESS_BITS (7)
  ) u_check (
    .clk            (clk),
    .frozen_clk     (u_frozen.u_regfile.rclk),
    .frozen_enable  (u_frozen.u_regfile.ren_in),
    .frozen_address (u_frozen.u_regfile.raddr_in),
    .frozen_word    (u_frozen.u_regfile.mem[watched]),
    .frozen_data    (frozen_data),
    .gated_clk      (u_gated.u_regfile.rclk),
    .gated_enable   (u_gated.u_regfile.ren_in),
    .gated_word     (u_gated.u_regfile.mem[watched]),
    .gated_data     (gated_data),
    .watched        (watched)
  );

endmodule

// The frozen wrapper and its macro model from one library, the gated ones from the other
config buffer_proof_libraries;
  design work.buffer_proof;
  instance buffer_proof.u_frozen liblist frozen;
  instance buffer_proof.u_gated liblist lp;
endconfig
