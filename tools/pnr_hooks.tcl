# Layout hooks

proc flow_hook { name } {
  global reports
  switch $name {
    constraints {
      # Aim every repair and report at the sign-off timer's reading
      set_signoff_aim
    }
    detail {
      # Add the plain reading of the timer to the summary
      set_signoff_aim -off
      set channel [open $reports/3_5_detail.summary a]
      puts $channel [format "plain_wns_ps %.1f" [worst_slack -max]]
      puts $channel [format "plain_tns_ps %.1f" [total_negative_slack -max]]
      close $channel
    }
  }
}
