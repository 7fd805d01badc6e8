# sign-off times each arc by its table alone. The layout tool's timer adds a delay where a gate's
# inputs carry one signal and switch together (21 ps on an OA332x1 arc at SS), which sign-off does
# not count, so flat timing leaves it out to judge by the same delays
set_joint_inputs 0
