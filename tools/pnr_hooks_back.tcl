# Router hooks of the back-end stages

source [file dirname [info script]]/pnr_hooks.tcl
rename flow_hook flow_hook_front

# Time by the cell tables alone, as sign-off does
# The aim adds an allowance for crosstalk and slow gates on data paths, and
# the router times the inputs of a gate that share one net as switching
# together. Sign-off does neither, and views written with both were up to
# 80 ps wider than its timing of the block.
proc time_as_signoff {} {
  set_signoff_aim -placed
  set_joint_inputs 0
}

proc flow_hook { name } {
  global reports corner_names
  switch $name {
    constraints {
      flow_hook_front constraints
      # Add no buffers against crosstalk, which no limit asks for and
      # which crowd the routes
      set_signoff_parts -noise_cures 0
    }
    views {
      flow_hook_front views
      time_as_signoff
    }
    final {
      flow_hook_front final

      # Add sign-off's reading to the summary
      set aim [get_signoff_aim]
      time_as_signoff
      set channel [open $reports/6_final.summary a]
      dict for { scene corner } $corner_names {
        puts $channel [format "plain_setup_wns_%s_ps %.1f" $scene [worst_slack -max -scene $scene]]
        puts $channel [format "plain_hold_wns_%s_ps %.1f" $scene [worst_slack -min -scene $scene]]
      }
      close $channel

      # Restore the aim, which the saved database keeps. The joint inputs are
      # a setting of the session and go back to the default of every stage.
      set_joint_inputs 1
      if { $aim eq "" } {
        set_signoff_aim -off
      } else {
        set_signoff_aim {*}$aim
      }
      puts "Aim of the saved database: [get_signoff_aim]"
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
