[options]
mode prove
depth 8
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top dqp_line_cache_reference models.sv reference.sv
hierarchy -top dqp_line_cache_reference
proc
flatten
expose -evert dqp_line_cache_reference/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
# 11 ports, 5 pins of each of 6 macros and 2 of each of 3 clock gates
select -assert-count 47 dqp_line_cache_reference/o:*
rename dqp_line_cache_reference gold
design -stash gold

read_slang --top dqp_line_cache models.sv candidate.sv
hierarchy -top dqp_line_cache
proc
flatten
expose -evert dqp_line_cache/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
select -assert-count 47 dqp_line_cache/o:*
rename dqp_line_cache gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
read_verilog -formal check.v
hierarchy -top line_cache_check
proc
flatten
setundef -undriven -anyseq
opt_clean
prep -top line_cache_check

[files]
models.sv
reference.sv
candidate.sv
check.v
