# Frozen against gated macro wrappers of dmm_lp, unbounded by k-induction
# The paths come from eco/lowpower/prove.sh. The solver clock ticks twice in each clk period.
[tasks]
bank
buffer

[options]
mode prove
multiclock on
depth 8
timeout 600

[engines]
smtbmc yices

[script]
bank: read_slang --libmap libraries.map frozen/dmm_sram_bank.sv frozen/fakeram_256x64.v lp/dmm_sram_bank.sv lp/fakeram_256x64.v lp/dmm_clock_gate.sv lp/icg.sv word_check.sv bank_proof.sv --top bank_proof_libraries
bank: prep -top bank_proof
buffer: read_slang --libmap libraries.map frozen/dmm_sram_buffer.sv frozen/fakeregfile_128x64.v lp/dmm_sram_buffer.sv lp/fakeregfile_128x64.v lp/dmm_clock_gate.sv lp/icg.sv word_check.sv buffer_proof.sv --top buffer_proof_libraries
buffer: prep -top buffer_proof

[files]
bank: frozen/dmm_sram_bank.sv ${LP_PROOF_FROZEN}/rtl/dmm_sram_bank.sv
bank: frozen/fakeram_256x64.v ${LP_PROOF_FROZEN}/tb/models/fakeram_256x64.v
bank: lp/dmm_sram_bank.sv ${LP_PROOF_WRAPPERS}/dmm_sram_bank.sv
bank: lp/fakeram_256x64.v ${LP_PROOF_SOURCE}/tb/models/fakeram_256x64.v
bank: ${LP_PROOF_HARNESS}/bank_proof.sv
buffer: frozen/dmm_sram_buffer.sv ${LP_PROOF_FROZEN}/rtl/dmm_sram_buffer.sv
buffer: frozen/fakeregfile_128x64.v ${LP_PROOF_FROZEN}/tb/models/fakeregfile_128x64.v
buffer: lp/dmm_sram_buffer.sv ${LP_PROOF_WRAPPERS}/dmm_sram_buffer.sv
buffer: lp/fakeregfile_128x64.v ${LP_PROOF_SOURCE}/tb/models/fakeregfile_128x64.v
buffer: ${LP_PROOF_HARNESS}/buffer_proof.sv
${LP_PROOF_HARNESS}/word_check.sv
lp/dmm_clock_gate.sv ${LP_PROOF_SOURCE}/rtl/dmm_clock_gate.sv
lp/icg.sv ${LP_PROOF_CELL}

[file libraries.map]
library frozen frozen/*;
library lp lp/*;
