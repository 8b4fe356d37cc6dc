# Router hooks of the ECO stages

source [file dirname [info script]]/pnr_hooks_back.tcl
rename flow_options flow_options_back

# Options of the router's own, by step
proc flow_options { step } {
  switch $step {
    eco_repair {
      # Size the new cells where they stand: no placement of the crowded die
      # again, and no new cones of logic, whose gates would lose the names
      # that the patch gave them
      return {-skip_placing_again -skip_remap}
    }
    default {
      return [flow_options_back $step]
    }
  }
}
