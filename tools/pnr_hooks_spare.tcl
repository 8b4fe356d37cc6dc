# Router hooks of the spare-cell base

# Release 1.3's hooks, with the spare islands placed after the first global
# placement and the spares' outputs kept clear on M2 while the base is routed
source [file dirname [info script]]/pnr_hooks_lp.tcl
source [file dirname [info script]]/../flow/spares.tcl
rename flow_hook flow_hook_lp

# The tree builder's own branches to the 40 islands took 144 more clock
# buffers and 0.81 mW, so the spare flops sit out the tree's build and are
# hung on the nearest ungated leaf afterwards, as the banks are hung
rename clock_tree_synthesis clock_tree_synthesis_kit
proc clock_tree_synthesis { args } {
  set pins [spare_clocks_off]
  clock_tree_synthesis_kit {*}$args
  hang_spare_clocks $pins
}

proc flow_hook { name } {
  switch $name {
    global {
      place_spare_islands
      flow_hook_lp global
    }
    global_route {
      flow_hook_lp global_route
      if { $::spare_output_blockage } {
        block_spare_outputs
      }
    }
    final {
      if { $::spare_output_blockage } {
        unblock_spare_outputs
      }
      flow_hook_lp final
    }
    default {
      flow_hook_lp $name
    }
  }
}
