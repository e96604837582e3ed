# laypnr timer setting for the ECO stage (flow/6_eco.tcl)

# laypnr times the inputs of a gate that carry one signal as switching together, and
# sign-off's timer and the slice check time them one at a time. On the routed block that
# made OA33x2 and OA331x1 arcs with two pins on one net about 5 ps slower, and hid the
# lane spread that the check measures, so the ECO times inputs one at a time too.
set_joint_inputs 0
