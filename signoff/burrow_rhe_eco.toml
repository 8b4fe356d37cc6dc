# Road-height estimator, release 1.1: sign-off of the markers ECO on release 1.0's routed block

include = "signoff/burrow_rhe.limits.toml"
design = "build/eco/markers/design.json"

[files]
synth = "build/eco/markers/synth/burrow_rhe.v"
def = "build/eco/markers/6_final.def"
gds = "build/eco/markers/6_final.gds"

# Functional mode first, as the main one
[[mode]]
name = "func"
sdc = ["constraints/burrow_rhe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burrow_rhe_shift.sdc"]

# The kit's view of the bank has the wrong ports, so the project's model stands in
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the ten chains are stitched after the first global placement"

# Shift needs no entry: scan_en selects the scan input of every flop there, and
# a mode that only shifts is not searched, so an entry would match nothing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous reset pin enters the two-flop synchroniser and nothing else"

# The bench runs take the patched copy's cases, which the run names show by the folder's name
[power]
workload = "test=workload,case_dir=cases"

# Result bits that the specification fixes at zero
[[allow]]
what = "constant_output"
names = ["res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]"]
reason = "flag bits 7:6 are zero, and the confidence is a multiple of 8, so its bits 2:0 are zero (specification, sections Search and Result word)"

# Release 1.0's routed layout, which the ECO keeps but for the cells it adds
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_back.u_output.column[0]$_DFFE_PP_", "u_back.u_output.column[1]$_DFFE_PP_",
  "u_back.u_output.column[2]$_DFFE_PP_", "u_back.u_output.column[3]$_DFFE_PP_",
  "u_back.u_output.column[4]$_DFFE_PP_", "u_back.u_output.column[5]$_DFFE_PP_",
  "u_back.u_output.res_sof$_DFFE_PP_", "u_back.u_output.res_eol$_DFFE_PP_",
  "_65602_", "_65603_",
]
reason = "the eight marker flops join a leaf of the clock tree beside the result port registers, and the two tie cells that held res_data[36] and res_data[37] at zero lose their loads and are removed"

# Targets of the ECO, bounded before the run from the synthesis difference.
# Cells: 92 gates and 8 flops in the changed registers' cones and 2 port
# buffers, with room for 8 hold cells. Nets: the cones' 100 new nets, and 35
# release nets (30 that gain a load, the clock leaf, the scan enable, one scan
# link and the two port nets), with room for 5 more.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
min = 2
max = 2

[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "nets_rerouted"
max = 140
