[tasks]
exact
from_reset

[options]
exact: mode prove
exact: depth 20
from_reset: mode bmc
from_reset: depth 24

[engines]
smtbmc yices

[script]
exact: read_slang --top drained_timing_check -G QUEUE_DEPTH=16 se_pkg.sv se_staging_lane.sv se_occupancy_rank.sv se_pointer_queue.sv se_output_scheduler.sv se_rate_control.sv drained_timing_check.sv
from_reset: read_slang --top drained_timing_check -G QUEUE_DEPTH=4 se_pkg.sv se_staging_lane.sv se_occupancy_rank.sv se_pointer_queue.sv se_output_scheduler.sv se_rate_control.sv drained_timing_check.sv
prep -top drained_timing_check
memory_map
opt -fast

[files]
se_pkg.sv
se_staging_lane.sv
se_occupancy_rank.sv
se_pointer_queue.sv
se_output_scheduler.sv
se_rate_control.sv
drained_timing_check.sv
