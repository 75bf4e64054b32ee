# laypnr options that the layout scripts add to its commands

# Hold repair brings ends under the margin up to it and keeps nothing more in
# hand. Left to itself, laypnr pads the ends that meet the margin narrowly,
# for coupling and variation that sign-off does not count, with up to 3% of
# the cell area; that padding was most of the top's hold buffers.
set hold_repair_options {-hold_missed_only}
