# laypnr timer setting for the timing views (flow/views.tcl)

# laypnr times the inputs of a gate that carry one signal as switching together, which
# shortens their early delays. The sign-off's timer and the integrator's time them one at a
# time, so the views do too. Left at laypnr's default, the view of release 1.1 read hold at
# s_axis_tdata[25] 9.2 ps harsher at TT, from the AO32x1 whose A2 and A3 share net49.
set_joint_inputs 0
