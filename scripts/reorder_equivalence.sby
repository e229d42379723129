[options]
mode prove
depth 8
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top dqp_reorder_reference -G WALKERS=16 models.sv reference.sv
hierarchy -top dqp_reorder_reference
proc
flatten
memory
opt_clean
# gated registers as clock enables
formalff -declockgate
opt_clean
select -assert-none dqp_reorder_reference/t:$dlatch
expose -evert dqp_reorder_reference/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
# registers too, for the power-up assumption in check.v
expose -dff dqp_reorder_reference/w:*
# 31 ports, 5 pins of the buffer macro, 2 of each of 5 clock gates and 36 internal registers
select -assert-count 82 dqp_reorder_reference/o:*
rename dqp_reorder_reference gold
design -stash gold

read_slang --top dqp_reorder -G WALKERS=16 models.sv candidate.sv
hierarchy -top dqp_reorder
proc
flatten
memory
opt_clean
# gated registers as clock enables
formalff -declockgate
opt_clean
select -assert-none dqp_reorder/t:$dlatch
expose -evert dqp_reorder/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
expose -dff dqp_reorder/w:*
select -assert-count 82 dqp_reorder/o:*
rename dqp_reorder gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
read_verilog -formal check.v
hierarchy -top reorder_check
proc
flatten
setundef -undriven -anyseq
opt_clean
prep -top reorder_check

[files]
models.sv
reference.sv
candidate.sv
check.v
