source $::env(PROJECT_ROOT)/flow/read_constraints.tcl

# The stage's own repair works on the functional paths at the full hold
# margin, and global_route.tcl repairs the scan inputs at theirs afterwards,
# as the tree stage does. The false path serves that ordering alone and is
# taken out before the scan inputs are repaired.
set_false_path -hold -to [get_pins -hierarchical */SI]
