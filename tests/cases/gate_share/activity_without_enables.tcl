set activity_window_ns 133598.768
set activity_nets {
  {u_core/_0001_} 0.0459136 0.473959
}
