// Eight bank macros with their port steering and the two read muxes.
// In S2 each bank is given to read port 0, to read port 1 or to the drain write.
// Both reads in one bank is a conflict, and port 1 then stays off the banks. The
// drain picker has already kept its bank clear of both reads. In S3 each port takes
// the word of its own bank through an 8:1 mux.
module dmm_banks (
  input  logic             clk,

  input  logic             read0_valid_s1,
  input  logic             read0_ok_s1,
  input  logic [10:0]      read0_phys_s1,
  input  logic             read1_valid_s1,
  input  logic             read1_ok_s1,
  input  logic [10:0]      read1_phys_s1,

  input  logic [7:0]       drain_write,
  input  logic [7:0]       drain_row,
  input  logic [63:0]      drain_data,

  output logic             conflict,
  output logic [63:0]      bank_word0,
  output logic [63:0]      bank_word1
);

  logic            read0_access;
  logic            read1_access;
  logic [7:0][63:0] read_data;
  logic [2:0]      read0_bank_s2;
  logic [2:0]      read1_bank_s2;

  // conflict detection
  assign conflict     = read0_valid_s1 & read0_ok_s1 & read1_valid_s1 & read1_ok_s1
                      & (read0_phys_s1[2:0] == read1_phys_s1[2:0]);
  assign read0_access = read0_valid_s1 & read0_ok_s1;
  assign read1_access = read1_valid_s1 & read1_ok_s1 & ~conflict;

  // port steering
  for (genvar b = 0; b < 8; b++) begin : bank
    logic       read0_here;
    logic       read1_here;
    logic [7:0] address;

    assign read0_here = read0_access & (read0_phys_s1[2:0] == 3'(b));
    assign read1_here = read1_access & (read1_phys_s1[2:0] == 3'(b));
    assign address    = drain_write[b] ? drain_row
                      : read0_here ? read0_phys_s1[10:3]
                      : read1_phys_s1[10:3];

    dmm_sram_bank u_bank (
      .clk        (clk),
      .enable     (drain_write[b] | read0_here | read1_here),
      .write      (drain_write[b]),
      .address    (address),
      .write_data (drain_data),
      .read_data  (read_data[b])
    );
  end

  // read muxes
  always_ff @(posedge clk) begin
    read0_bank_s2 <= read0_phys_s1[2:0];
    read1_bank_s2 <= read1_phys_s1[2:0];
  end

  assign bank_word0 = read_data[read0_bank_s2];
  assign bank_word1 = read_data[read1_bank_s2];

endmodule
