# Road-height estimator, release 1.6: sign-off of the metal-only fix on the spare-cell base

include = "signoff/burrow_rhe_metal.limits.toml"
design = "$metal/design.json"

# The level's build folder; a trial names its own with -D metal=FOLDER
[vars]
metal = "build/metal"

# The synthesised netlist is the patched RTL's, which the fix in metal must equal
[files]
synth = "$metal/synth/burrow_rhe.v"
def = "$metal/6_final.def"
gds = "$metal/6_final.gds"

# Functional mode first, as the main one
[[mode]]
name = "func"
sdc = ["constraints/burrow_rhe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burrow_rhe_shift.sdc"]

# The kit's view of the bank has the wrong ports, so the project's model stands
# in. The level's copy behaves as release 1.1's and reports each bank's reads
# and writes to the level's own testbench, which alone turns the report on.
[[macro]]
name = "fakeregfile_128x64"
model = ["lowpower/bench/fakeregfile_128x64.sv"]

# Release 1.3's own testbench with the level's request lists, reading the
# streams of the level's cases in its copy: read pulses per bank against the
# reference model, and every served word against a shadow copy of its bank
[[extra_bench]]
top = "burrow_rhe_lp_tb"
files = ["lowpower/bench/burrow_rhe_lp_tb.sv"]
plusargs = [
  "+test=workload +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=stalls +seed=1 +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=reset +reset_edges=5 +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=frame +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=outer_strip +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=backpressure +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=res_ready +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=scan_shift +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=slot_rewrite +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=slot_bits +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=write_before_read +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=write_behind_read +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
]

# The range-end cases on both testbenches: the best candidate at -3 and +3,
# and at 0 on the frame's first and last grid rows, with conf_min 0 and 96
[[extra_bench]]
top = "burrow_rhe_tb"
files = ["$metal/src/tb/burrow_rhe_tb.sv"]
plusargs = [
  "+test=frame +case=range_end_conf_min_0 +case_dir=build/metal/src/tests/cases",
  "+test=frame +case=range_end_conf_min_96 +case_dir=build/metal/src/tests/cases",
]

[[extra_bench]]
top = "burrow_rhe_lp_tb"
files = ["lowpower/bench/burrow_rhe_lp_tb.sv"]
plusargs = [
  "+test=frame +case=range_end_conf_min_0 +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
  "+test=frame +case=range_end_conf_min_96 +case_dir=eco/range_end/own_cases +release_cases=build/metal/src/tests/cases",
]

# The spare islands' flops join the chains with the design's own, and the
# islands' gates and ties are added in layout too
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, the spare islands are added after the first global placement, and the ten chains are stitched after that"

# Shift needs no entry: scan_en selects the scan input of every flop there, and
# a mode that only shifts is not searched, so an entry would match nothing.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the asynchronous reset pin enters the two-flop synchroniser and nothing else"

# The bench runs take the level's copy of release 1.1's cases, which the run names show by the folder's name
[power]
workload = "test=workload,case_dir=cases"

# Result bits that the specification fixes at zero
[[allow]]
what = "constant_output"
names = ["res_data[38]", "res_data[39]", "res_data[40]", "res_data[41]", "res_data[42]"]
reason = "flag bits 7:6 are zero, and the confidence is a multiple of 8, so its bits 2:0 are zero (specification, sections Search and Result word)"

# Release 1.5's final layout, on which the fix changes wires and vias alone
[frozen]
start = "build/spare/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "a fix in metal only: every cell of release 1.5 stays in its place and size, the fill too, and the fix's nets are routed on M2 to M5, where the nets that it changes already ran (make metal-layers), with every other layer kept"
