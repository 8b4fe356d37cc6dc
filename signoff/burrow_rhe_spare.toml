# Road-height estimator, release 1.5: sign-off of the spare-cell base of the low-power version

include = "signoff/burrow_rhe_spare.limits.toml"
design = "$spare/design.json"

# The level's build folder; a layout trial names its own with -D spare=FOLDER
[vars]
spare = "build/spare"

[files]
synth = "$spare/flow/synth/burrow_rhe.v"
def = "$spare/flow/6_final.def"
gds = "$spare/flow/6_final.gds"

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

# Release 1.3's own testbench: read pulses per bank against the reference
# model, and every served word against a shadow copy of its bank
[[extra_bench]]
top = "burrow_rhe_lp_tb"
files = ["lowpower/bench/burrow_rhe_lp_tb.sv"]
plusargs = [
  "+test=workload",
  "+test=stalls +seed=1",
  "+test=reset +reset_edges=5",
  "+test=frame",
  "+test=outer_strip",
  "+test=backpressure",
  "+test=res_ready",
  "+test=scan_shift",
  "+test=slot_rewrite",
  "+test=slot_bits",
  "+test=write_before_read",
  "+test=write_behind_read",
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

# Release 1.1's routed layout, whose slot the level takes
[frozen]
start = "build/eco/markers/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare-cell base drops into release 1.1's slot in the SoC, so its outline, pins and pin order are release 1.1's"
