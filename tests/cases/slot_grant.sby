[tasks]
bound
from_reset
too_tight

[options]
bound: mode prove
bound: depth 10
from_reset: mode bmc
from_reset: depth 40
too_tight: mode bmc
too_tight: depth 16

[engines]
smtbmc yices

[script]
bound: read_slang --top slot_grant_check -G BOUND=7 -G SLOTS_ASSUMED=1 se_slot_manager.sv slot_grant_check.sv
from_reset: read_slang --top slot_grant_check -G BOUND=7 -G SLOTS_ASSUMED=0 se_slot_manager.sv slot_grant_check.sv
too_tight: read_slang --top slot_grant_check -G BOUND=6 -G SLOTS_ASSUMED=1 se_slot_manager.sv slot_grant_check.sv
prep -top slot_grant_check
memory_map
opt -fast

[files]
se_slot_manager.sv
slot_grant_check.sv
