[options]
mode prove
depth 1
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top dqp_queue_table conflict_fold_models.sv dqp_queue_entry.sv dqp_select_read.sv dqp_queue_table.sv conflict_fold_check.sv
hierarchy -top dqp_queue_table
proc
flatten
# the bound assertion
select -assert-count 1 t:$check
# Every register output becomes an input, free in every step, before any optimization could merge
# two registers or fold one into a constant. One step then covers every state of the 256 entries,
# reachable or not. The reset copies carry keep, which must go so that their registers are removed.
expose -dff -input
setattr -unset keep t:$dff
opt_clean
select -assert-none t:$*dff* t:$ff t:$*latch* t:$mem*
setundef -undriven -anyseq
opt_clean
prep -top dqp_queue_table

[files]
conflict_fold_models.sv
dqp_queue_entry.sv
dqp_select_read.sv
dqp_queue_table.sv
conflict_fold_check.sv
