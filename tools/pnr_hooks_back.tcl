# Router hooks of the back-end stages

source [file dirname [info script]]/pnr_hooks.tcl
rename flow_hook flow_hook_front

proc flow_hook { name } {
  switch $name {
    constraints {
      flow_hook_front constraints
      # Add no buffers against crosstalk, which no limit asks for and
      # which crowd the routes
      set_signoff_parts -noise_cures 0
    }
    default {
      flow_hook_front $name
    }
  }
}

# Options of the router's own, by step
proc flow_options { step } {
  switch $step {
    cts {
      # Bound the skew, which the tree builder would otherwise spend on timing
      return {-max_skew 25}
    }
    default {
      return {}
    }
  }
}
