// Frozen and gated bank wrappers side by side, for the dmm_lp proof
module bank_proof (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data
);

  logic [63:0] frozen_data;
  logic [63:0] gated_data;
  logic [7:0]  watched;

  dmm_sram_bank u_frozen (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (frozen_data)
  );

  dmm_sram_bank u_gated (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (gated_data)
  );

  // The macro models' own pins and memories
  word_check #(
    .ADDRESS_BITS (8)
  ) u_check (
    .clk            (clk),
    .frozen_clk     (u_frozen.u_ram.clk),
    .frozen_enable  (u_frozen.u_ram.ce_in),
    .frozen_address (u_frozen.u_ram.addr_in),
    .frozen_word    (u_frozen.u_ram.mem[watched]),
    .frozen_data    (frozen_data),
    .gated_clk      (u_gated.u_ram.clk),
    .gated_enable   (u_gated.u_ram.ce_in),
    .gated_word     (u_gated.u_ram.mem[watched]),
    .gated_data     (gated_data),
    .watched        (watched)
  );

endmodule

// The frozen wrapper and its macro model from one library, the gated ones from the other
config bank_proof_libraries;
  design work.bank_proof;
  instance bank_proof.u_frozen liblist frozen;
  instance bank_proof.u_gated liblist lp;
endconfig
