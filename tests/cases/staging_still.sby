[tasks]
still
from_reset
too_short
reached

[options]
still: mode prove
still: depth 20
from_reset: mode bmc
from_reset: depth 25
too_short: mode bmc
too_short: depth 24
reached: mode cover
reached: depth 32

[engines]
smtbmc yices

[script]
still: read_slang --top staging_still_check -G WINDOW=16 -G QUEUE_DEPTH=16 se_pkg.sv se_staging_lane.sv se_occupancy_rank.sv se_pointer_queue.sv se_output_scheduler.sv staging_still_check.sv
from_reset: read_slang --top staging_still_check -G WINDOW=16 -G QUEUE_DEPTH=4 se_pkg.sv se_staging_lane.sv se_occupancy_rank.sv se_pointer_queue.sv se_output_scheduler.sv staging_still_check.sv
too_short: read_slang --top staging_still_check -G WINDOW=5 -G QUEUE_DEPTH=16 se_pkg.sv se_staging_lane.sv se_occupancy_rank.sv se_pointer_queue.sv se_output_scheduler.sv staging_still_check.sv
reached: read_slang --top staging_still_check -G WINDOW=16 -G QUEUE_DEPTH=16 se_pkg.sv se_staging_lane.sv se_occupancy_rank.sv se_pointer_queue.sv se_output_scheduler.sv staging_still_check.sv
prep -top staging_still_check
memory_map
opt -fast

[files]
se_pkg.sv
se_staging_lane.sv
se_occupancy_rank.sv
se_pointer_queue.sv
se_output_scheduler.sv
staging_still_check.sv
