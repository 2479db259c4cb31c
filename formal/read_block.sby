# Proof that the read data register loads at no clk_ctl edge within two periods of the core reset's assertion;
# run by `make formal`. Task bad proves a damaged design (the core samples rst_core_n itself) and must fail.
[tasks]
prove
cover
bad

[options]
prove: mode prove
prove: depth 24
cover: mode cover
cover: depth 48
bad: mode prove
bad: depth 24
multiclock on

[engines]
smtbmc

[script]
prove: read_slang --top read_block_dut sqr_pkg.sv sqr_reset_sync.sv sqr_regs.sv read_block_dut.sv
cover: read_slang --top read_block_dut sqr_pkg.sv sqr_reset_sync.sv sqr_regs.sv read_block_dut.sv
bad: read_slang --top read_block_dut -D BAD_CORE_RESET sqr_pkg.sv sqr_reset_sync.sv sqr_regs.sv read_block_dut.sv
read_verilog -formal read_block.sv
prep -top read_block

[files]
../rtl/sqr_pkg.sv
../rtl/sqr_reset_sync.sv
../rtl/sqr_regs.sv
read_block_dut.sv
read_block.sv
