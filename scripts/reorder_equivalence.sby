[options]
mode prove
depth 8
timeout 1200

[engines]
smtbmc yices

[script]
read_slang --top reorder_gold -G WALKERS=16 models.sv reference.sv wrappers.sv
hierarchy -top reorder_gold
proc
flatten
memory
opt_clean
# gated registers as clock enables
formalff -declockgate
opt_clean
select -assert-none reorder_gold/t:$dlatch
# the earlier commit registers and the added gate under their names in the current unit
cd reorder_gold
rename u_reorder.commit_select u_reorder.attempt_select
rename u_reorder.commit_queue u_reorder.attempt_queue
rename u_reorder.commit_high u_reorder.attempt_high
rename u_reorder.commit_low u_reorder.attempt_low
rename u_reorder.commit_space u_reorder.attempt_space
rename u_reorder.commit_tag u_reorder.attempt_tag
rename u_reorder.commit_address u_reorder.attempt_address
rename u_reorder.commit_last u_reorder.attempt_last
rename u_reorder.commit_extension u_reorder.attempt_extension
rename u_outcome_gate.enable u_reorder.u_outcome_gate.enable
rename u_outcome_gate.test_enable u_reorder.u_outcome_gate.test_enable
cd ..
expose -evert reorder_gold/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
# registers too, for the power-up assumption in check.v, matched to the current unit by name
expose -dff reorder_gold/w:u_reorder.*
# 34 ports, 5 pins of the buffer macro, 2 of each of 6 clock gates and 47 registers
select -assert-count 98 reorder_gold/o:*
rename reorder_gold gold
design -stash gold

read_slang --top reorder_gate -G WALKERS=16 models.sv candidate.sv wrappers.sv
hierarchy -top reorder_gate
proc
flatten
memory
opt_clean
# gated registers as clock enables
formalff -declockgate
opt_clean
select -assert-none reorder_gate/t:$dlatch
expose -evert reorder_gate/t:dqp_sram_*
expose w:*_gate.enable w:*_gate.test_enable
# the commit stage's registers are compared as the commit ports
expose -dff reorder_gate/w:u_reorder.* reorder_gate/w:u_reorder.commit_* %d
select -assert-count 98 reorder_gate/o:*
rename reorder_gate gate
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
wrappers.sv
check.v
