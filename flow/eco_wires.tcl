# Time a routed database on its extracted wires, with the level's constraints
#
# The SDC's port budgets count from the register nearest the mean clock
# arrival, which it picks when it is read (at_mean_arrival), from the delays
# timed at that moment. Sign-off reads the extracted wires first. Read before
# them, the SDC picks its reference on unannotated wires: on the top that was a
# register 14.8 ps earlier than sign-off's, and the flow read the port-ready
# inputs 14.7 ps better than sign-off did (trial eco-top-12: +14.0 ps against
# -0.7 ps at u_port3/dep_ready). A level that sets eco(constraints_after_wires)
# reads the wires first, as sign-off does; both levels do.
# A session may load fewer corners (timing_corners)
if {![info exists timing_corners]} {
  set timing_corners {slow fast}
}
if {[info exists eco(constraints_after_wires)] && $eco(constraints_after_wires)} {
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(SPEF)
  }
  read_constraints 1
  set_propagated_clock [all_clocks]
} else {
  read_constraints 1
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
