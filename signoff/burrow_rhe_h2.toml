# Road-height estimator, release 1.4: sign-off of the six-bank derivative at search half-range 2

include = "signoff/burrow_rhe_h2.limits.toml"
design = "$h2/design.json"

# The level's build folder; a layout trial names its own with -D h2=FOLDER
[vars]
h2 = "build/h2"

[files]
synth = "$h2/flow/synth/burrow_rhe.v"
def = "$h2/flow/6_final.def"
gds = "$h2/flow/6_final.gds"

# Functional mode first, as the main one
[[mode]]
name = "func"
sdc = ["constraints/burrow_rhe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burrow_rhe_shift.sdc"]

# The kit's view of the bank has the wrong ports, so release 1.3's model
# stands in, whose report of each bank's reads and writes only release
# 1.3's own testbench turns on
[[macro]]
name = "fakeregfile_128x64"
model = ["lowpower/bench/fakeregfile_128x64.sv"]

# Release 1.3's own testbench with its request lists made at half-range 2,
# reading the streams of the level's cases in its copy
[[extra_bench]]
top = "burrow_rhe_lp_tb"
files = ["lowpower/bench/burrow_rhe_lp_tb.sv"]
plusargs = [
  "+test=workload +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=stalls +seed=1 +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=reset +reset_edges=5 +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=frame +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=outer_strip +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=backpressure +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=res_ready +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=scan_shift +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=slot_rewrite +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=slot_bits +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=write_before_read +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
  "+test=write_behind_read +case_dir=derivative/own_cases +release_cases=build/h2/src/tests/cases",
]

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

# The bench runs take the level's cases at half-range 2, which the run names show by the folder's name
[power]
workload = "test=workload,case_dir=cases"

# Result bits that the specification fixes at zero
[[allow]]
what = "constant_output"
names = ["res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]"]
reason = "flag bits 7:6 are zero, and the confidence is a multiple of 8, so its bits 2:0 are zero (specification, sections Search and Result word)"
