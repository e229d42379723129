[options]
mode prove
depth 8
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top line_cache_gold models.sv reference.sv wrappers.sv
hierarchy -top line_cache_gold
proc
flatten
expose -evert line_cache_gold/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
# 11 ports, 5 pins of each of 6 macros and 2 of each of 3 clock gates
select -assert-count 47 line_cache_gold/o:*
rename line_cache_gold gold
design -stash gold

read_slang --top line_cache_gate models.sv candidate.sv wrappers.sv
hierarchy -top line_cache_gate
proc
flatten
expose -evert line_cache_gate/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
select -assert-count 47 line_cache_gate/o:*
rename line_cache_gate gate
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
wrappers.sv
check.v
