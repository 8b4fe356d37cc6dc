# Setup slack on each bank's pins

source [file dirname [info script]]/../flow/setup.tcl

load_stage $::env(BANK_PATHS_STAGE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the worst slack of each pin group and the farthest driver or load
puts [format "%-28s %8s %8s %9s %9s %9s %9s" bank x_um y_um read_addr write_addr write_data read_data]
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [$inst getName] $inst] : [continue]} }]] {
  lassign $inst name inst
  set box [$inst getBBox]
  set row [list $name [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  foreach pattern {raddr_in* waddr_in* wdata_in* rdata_out*} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "name=~$pattern"] {
      set slack [get_property $pin slack_max]
      if { $slack ne "" && $slack < 1e10 && ($worst eq "" || $slack < $worst) } {
        set worst $slack
      }
    }
    lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  puts [format "%-28s %8.3f %8.3f %9s %9s %9s %9s" {*}$row]
}
