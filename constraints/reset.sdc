# Reset pin

# core_rst_n is asynchronous at the pin and feeds only the first stage of the
# reset synchroniser. Bound that path to one functional period, whatever the
# clock latency, so that the reset edge counts taken from the pin hold. The
# bound is release 1.0's period unless the mode's top file sets reset_bound.
if { ![info exists reset_bound] } {
  set reset_bound 941
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
# A pin with no clock has no hold window. A sample taken one edge early or late
# only moves the reset by one cycle, which the synchroniser allows for.
set_false_path -hold -from [get_ports core_rst_n]
