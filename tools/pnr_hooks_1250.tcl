# Router hooks of the 1.25 GHz grade

source [file dirname [info script]]/pnr_hooks_back.tcl
rename flow_hook flow_hook_release

# Repair and report by the cell tables alone, as sign-off times
# The sign-off aim of the release's hooks reads about 60 ps worse than
# sign-off at SS, which at 800 ps would buy about a quarter of the cells in
# SLVT and thousands of larger cells that sign-off does not ask for. The
# grade's settings give a setup margin against the routed parasitics instead.
proc flow_hook { name } {
  switch $name {
    constraints {
      flow_hook_release constraints
      time_as_signoff
      # With that reading, port buffering leaves out the ports whose budgets
      # it deems easy, and sign-off wants a buffer at every port
      set_opt_config -keep_port_buffers 1
    }
    default {
      flow_hook_release $name
    }
  }
}
