# burrow-rhe

burrow-rhe is the road-height estimator of a driver-assist vision SoC. For each
point of a half-resolution grid it warps the previous frame onto the current one
with a road-plane homography, searches the residual parallax along the epipolar
line over the candidate rows, converts the parallax to a height in millimetres
and filters it over frames. It takes one grid point per cycle, sustained. It is
one flat ASAP7 macro clocked at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C, in
seven releases: 1.0 (about 45,000 placed cells and eight 128x64 two-port SRAM
banks), 1.1 (frame and line markers, by ECO), 1.2 (the 1.25 GHz grade, 800
ps), 1.3 (low power, with band read reuse), 1.4 (a six-bank derivative at
search half-range 2, on a smaller outline of its own), 1.5 (release 1.3 laid
out anew with 40 islands of spare cells) and 1.6 (a fix of the confidence
rule made in metal only on release 1.5).

![The metal-only fix of release 1.6](doc/layout_metal.png)

Release 1.6's fix in a 24 x 24 um window of the die: the four spare cells that
it uses in island `spare_1_5` (red, top), the base's cells in grey, and the
11 rerouted nets by layer, M2 blue, M3 green, M4 orange and M5 purple, down to
the search unit's score registers (`make metal-picture`; pictures of the
other releases in their sections below).

## Targets of release 1.6

Figures from the level's recorded sign-off run (run 42) and the project's
checks on the same layout, and for the base's own targets from release 1.5's
(run 41), unless a row names another run. Each release's own table is in its
section below.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Function | conf = 0 where the best candidate is `kb = -H` or `+H`; the rest of release 1.5's | both benches with the patched cases in sign-off; directed cases at both range ends and at `kb = 0` on the first and last grid rows, with `conf_min` 0 and 96, fail on release 1.5's RTL; 221 of the workload's 5,120 results change | met |
| Equivalence | the ECO netlist equal to the patched RTL's synthesis, no undecided point | sign-off's equivalence check and `make metal-equiv-final`: equivalent, full proof | met |
| Metal only | no cell added, removed, resized or moved (locked goals) | 0, 0, 0, 0; placement, base layers and clock tree unchanged against release 1.5's DEF | met |
| Layers kept | every layer but the fix's, at least M1, M8, M9 | M6 to M9 and V5 to V8: 0 changes; M1: the mask unchanged (`make masks`, which fails on any M1 change), but the sign-off command counts the 10 VIA12s on cell pins as M1 changes | **open** (tool row) |
| Masks that change | listed | M2, M3, M4, M5, V1, V2, V3, V4 (`make masks`, which fails unless exactly these change; seen failing on one M1 box in `make masks-broken`) | met |
| Spares | used and left counted | 4 used (two inverters, the XOR2 and the AOI22 of `spare_1_5`), 476 gates and 80 flops left; 11 nets rerouted, no held net released | met |
| Clock, SS 0.63 V 100 C | 941 ps, setup uncertainty 28 ps | +42.4 ps at SS; the fix's paths +177.9 ps (release 1.5: +179.9) | met |
| Hold, every corner | hold uncertainty 8 ps | +4.5 ps at FF; the fix's paths +52.2 ps (release 1.5: +44.1) | met |
| Port budgets and skew | release 1.3's; at most 47 ps from the mean | every path met in both modes; 31.6 ps at SS | met |
| Outline, pins, pin order | release 1.5's | 0 changes | met |
| Power at TT on the workload | at most 40.5 mW | 40.06 mW | met |
| Scan | release 1.5's chains | every scan flop keeps its scan input, enable and clock (`make metal-chains`); every bit shifted through | met |
| SLVT share, IR drop, fanout, throughput | as release 1.5 | 6.7%; 0.69% and 1.00%; no net over 40 sinks; 1001 | met |
| Latency | at most 17 cycles, constant | release 1.3's figures | **missed** |
| Mutants and coverage | the sign-off draw | 30 of 30 and 18 of 20 caught; lines and branches 100% | met |
| DRC and LVS | no error class beyond a stock block's | pass | met |

## Status

No release is **signed off**. The sign-off command passes every check on the
layouts of releases 1.0 to 1.5, and on release 1.6's but for one item that it
cannot judge for a fix in metal (below). The requirements' latency of at most 17 cycles,
constant, from the beat that completes a point's census window is missed, and
no design can meet it at one point per cycle (specification, section
Throughput and schedule). The best figure is the steady state, 16 to 117
cycles, the bound that the input order forces, in every release. It stands in
`signoff/pending`, and `make signoff` fails on it.

The specification and interface of every release changed after the release
commits named below, in commit 0939100 and in the documents alone (the
retirement floor after a packet, flow control between frames, and the
workload behind the latency figures); no RTL, constraint or layout changed,
and the hand-offs of run 47 carry the new text.

- Release 1.6 gives a point whose best candidate lies at an end of the
  search range zero confidence, as a fix in metal only on release 1.5's
  routed database: four spare cells, 11 rerouted nets, masks M2 to M5 and V1
  to V4, and no cell added, removed, resized or moved. Its sign-off ends
  `SIGNOFF OPEN` on one item, which stands in `signoff/pending` as a limit of
  the command: the `[frozen]` check counts every VIA12 that the fix lands on
  an M1 cell pin as a change of M1, although the M1 mask is unchanged (run 42).
  Its release commit is 427e348; there the release run ends `SIGNOFF FAIL
  burrow_rhe_metal: 29 passed; failed: frozen`, since at the release bars an
  open item fails, with every other check passed and every recorded figure of
  run 42 (run 44). Release 1.6 cannot pass them while the command counts
  those vias; version 1.6d was tried again and still does.
- Release 1.5 is release 1.3 laid out anew with 40 islands of spare cells,
  their outputs kept reachable for a fix in metal, at 40.06 mW against the
  goal of 40.5 mW. Its release commit is 427e348: the release run ended
  `SIGNOFF PASS burrow_rhe_spare: 30 passed` with every recorded figure of
  run 41 (run 43). A clean clone of 4b177db rebuilt all seven releases and
  their hand-offs in one pass of 153.9 minutes, every DEF byte for byte as
  in run 45, and passed every step but the five latency checks (run 47).
  After 427e348, commits 6fc16a8, de48bf9 and f523c62 mend three make rules
  that only a hand-off run on its own needs, a7de959 makes the mask check
  fail on any layer but the fix's, and 0939100 changes the documents alone;
  no layout changed.
- Release 1.4, the six-bank derivative of release 1.3 at search half-range 2,
  keeps every port and timing target of release 1.3 on an outline that the
  specification's rule derives from its own netlist. Release 1.4 is commit
  ce08514: its release run ended `SIGNOFF PASS burrow_rhe_h2` with the
  derived die area among its locked goals (run 39), and a clean clone of it
  rebuilt all five releases byte for byte and passed every step but the five
  latency checks in one pass of 137.5 minutes (run 40).
- Release 1.3 is the low-power version of release 1.1: the same function, bit
  for bit and cycle for cycle at the ports, with band read reuse, on release
  1.1's outline with its pins; 39.77 mW at TT on the workload against release
  1.1's 47.35 mW and the goal of 40.5 mW.
- Release 1.2 is the 1.25 GHz grade of release 1.1, laid out anew from
  release 1.1's RTL at 800 ps on release 1.1's outline with its pins.
- Release 1.1 adds a start-of-frame and an end-of-line marker to the result
  word (flag bits 4 and 5, result bits 36 and 37), as an ECO on release 1.0's
  routed database.
- Release 1.0 is the first layout of the block.

## Release 1.6

Release 1.6 is release 1.5 with one change of function, made in metal and
vias alone on release 1.5's routed database: a point whose best candidate
lies at an end of the search range (`kb = -H` or `+H`) reports `conf` 0, so
its filter takes no step toward a parallax that is only a bound
(specification, section *Search*; integration notes,
`doc/integration_metal.rst`). The match flag, the census, the no-match rules
and the best candidate's entry stay; a minimum beside an invalid neighbour
keeps its confidence, so the frame's first and last grid rows still gain
weight. **Release 1.6's sign-off run is run 42**, which ended `SIGNOFF OPEN
burrow_rhe_metal: 28 passed; open: frozen`, the open item being the `tool:`
row below. **Its release commit is 427e348**, on which the release run
(`signoff run signoff/burrow_rhe_metal.toml --release`, run 44) ended
`SIGNOFF FAIL burrow_rhe_metal: 29 passed; failed: frozen` on that row alone,
with the lock, the four zero goals and all 68 recorded figures of run 42.

**The change.** The patches in `eco/range_end/` change the RTL (the
condition on `s3_best_offset` at the select that already zeroes `s4_score`
for a point without a match), the model, which counts the results that
change (221 of the workload's 5,120, `h` by 282 mm on average), the cases of
both testbenches, and the specification (`eco/range_end/README.rst`).
Directed cases put the best candidate at each end of the range and `kb = 0`
on the frame's first and last grid rows, with `conf_min` 0 and 96; they fail
on release 1.5's RTL and on a copy that also zeroes minima beside an invalid
neighbour (`make metal-directed`). The rule's compare and its two-gate form
agree on all eight offset values (`make metal-range-end-gates`).

**The fix in metal.** `scripts/metal_patch.py` maps the change onto the
island nearest the changed gates (`spare_1_5`, 10.2 um away): an inverter,
the XOR2 and the AOI22 build `match & ~(b0 & (b1 ^ b2))` from the
registers' inverted outputs, a second inverter its complement, and six gate
inputs of the score registers' cones move onto them. `flow/metal_eco.tcl`
cuts 7 spare inputs from their ties and removes the wiring of the 11 nets
whose pins changed; the scratch session of release 1.1 holds every other net
as special wiring and routes the 11 on M2 to M5, the layers on which they
already ran (`make metal-layers`), and `scripts/eco_splice.py` puts them
back. No held net was released and no repair was needed: the fix's paths keep
177.9 ps of setup at SS and 52.2 ps of hold at FF. The final netlist is
equivalent to the patched RTL's synthesis, with no undecided point, and every
chain and clock is release 1.5's (`make metal-chains`). The masks that change
are M2 to M5 and V1 to V4 (`make masks`, `scripts/mask_layers.py`), and the
check fails unless the layers that change are exactly these. `make
metal-patch`, `metal-connect`, `metal-route`, `metal-final`, `metal-gds` and
`metal-signoff-command` run the steps in `build/metal`.

**What stays open.** The `[frozen]` check counts every VIA12 on a cell pin as
a change of M1. Each used spare output needs one, since every pin of the
kit's cells is on M1, and the rerouted nets' vias move, so release 1.6 has 10
such changes while the M1 mask keeps its shapes. The item stands in
`signoff/pending` as a `tool:` row, so a real M1 wire would add to it unseen.
The project's mask check stands in for it: `make masks` fails on any change of
M1 between release 1.5's GDS and release 1.6's, and on any layer that changes
outside M2 to M5 and V1 to V4, and `make masks-broken` shows it failing on
release 1.6's GDS with one M1 box added (run 46).

## Release 1.5

Release 1.5 is release 1.3, the low-power version, laid out anew with spare
cells, so that a fix found after the masks are made can change only metal and
via masks: release 1.3's RTL, function, ports, outline, pins and targets.
The level passed the sign-off command in run 41 (`SIGNOFF PASS
burrow_rhe_spare: 29 passed`, recorded in `runs/signoff.csv`). **Its release
commit is 427e348**, on which `signoff run signoff/burrow_rhe_spare.toml
--release` ended `SIGNOFF PASS burrow_rhe_spare: 30 passed` with the lock
and all 68 recorded figures of run 41 (run 43; mutants 28 of 30 and 16 of 20
by the design's own bench, as a release counts them). The figures below and
in its targets table come from run 41 and the project's checks on the same
layout, which runs 45 and 47 rebuilt from clean clones.

**The spare plan.** 40 islands of 16 cells (two scan flops, two inverters,
two buffers, two NAND2, two NOR2, an AOI22, an OAI22, an XOR2, a hold buffer
and a tie-high and tie-low of their own) stand on an 8 x 5 grid over the
core, one at the centre of each grid cell, pitch 24.732 x 17.712 um: every
placement site lies within 19.6 um of an island against the plan's 25, the
middle columns land in the banks' pin channels and the middle row in the
channel between the bank rows. They take 77.6 um2, 1.1% of the standard-cell
area (specification, section *Spare cells*; `doc/spares_1_5.rst` gives every
island's box). The islands are placed after the first global placement
(`flow/spares.tcl`), their gates' inputs tied to their own tie cells, their
outputs open and kept from repair by `dont_touch`. The spare flops are in the
scan chains and on the tree's ungated leaves. While the base is routed, an M2
blockage of a VIA12 landing's size covers one access point of every spare
output (finding M1), and `make spare-access` finds 2 to 6 free points on
each of the 480 outputs of the final layout. `make spare-plan` holds the
placed and routed base to the plan.

How it was closed (run 41):

- Blockages over whole output pins left 481 router markers with the islands'
  tie wires. One access point an output, blocked a little wider than a via
  landing, routed clean but left 15 outputs shut in by the corner rule, and a
  taller one shut tie wires out (160 markers); a blockage of exactly a via
  landing's size routes clean and leaves every output free.
- With the spare flops on the clock root, the tree builder made 144 more
  clock buffers than release 1.3 and the power rose to 40.76 mW, over the
  goal of 40.5 mW. The flops now sit out the tree's build and are hung on the
  nearest ungated leaf afterwards, as the banks are hung: 501 clock buffers
  and 40.06 mW. The tree builder therefore does not lay the islands' clock
  branches itself, which the plan had left to it.
- The routed slack of the fix's paths (finding M5): the score registers'
  inputs keep at least 179.9 ps of setup at SS and 44.1 ps of hold at FF, and
  the match and offset registers over 600 ps; the registers and gates lie
  8.5 to 12.7 um from two islands. The plan needed no change.

`make spare-place`, `spare-route`, `spare-signoff-command` and the other
`spare-` targets run the release's stages in `build/spare`; the integration
notes are `doc/integration_spare.rst`.

### Targets of release 1.5

| Target | Requirement | Measured (run 41) | Status |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps, setup uncertainty 28 ps | +42.4 ps at SS | met |
| Hold, every corner | hold uncertainty 8 ps | +4.5 ps at FF | met |
| Port budgets and skew | release 1.3's; at most 47 ps from the mean | every path met in both modes; 31.6 ps at SS | met |
| Outline, pins, pin order | release 1.1's | `[frozen]` ports, pins, pin order, outline: 0 changes | met |
| Function | release 1.3's | both benches in sign-off; routed netlist proved equal to release 1.3's RTL | met |
| Power at TT on the workload | at most 40.5 mW | 40.06 mW (spares 0.13 mW) | met |
| Spare plan | islands on a grid, every site within 25 um, the stated mix, 1% to 2% | 40 islands of 16, 19.6 um at most, 1.1% (`make spare-plan`) | met |
| Spare outputs reachable | a free M2 access point on each | 2 to 6 on each of 480 (`make spare-access`) | met |
| Scan | 10 chains within 10%, spares in them | 1,056 to 1,057 flops; every bit shifted through | met |
| SLVT share | at most 28% | 6.7% | met |
| Static IR drop | 3% per rail | 0.69% on VDD, 1.00% on VSS | met |
| Throughput | 1000 points per 1000 cycles | 1001 | met |
| Latency | at most 17 cycles, constant | release 1.3's figures | **missed** |
| Mutants and coverage | the sign-off draw | 29 of 30 and 18 of 20; lines and branches 100% | met |

## Release 1.4

Release 1.4 is the six-bank derivative of release 1.3 at search half-range 2:
five candidates, six banks, band read reuse and the frame and line markers, at
941 ps. **Release 1.4 is commit ce08514.** It holds run 35's sources (commit
7cf6ee0) and the layout they make, the die area goal in the locked limits,
the bank select assertion and the complete hand-off notes. The level passed
the sign-off command on its derived outline in run 35 (`SIGNOFF PASS
burrow_rhe_h2: 28 passed`, recorded in `runs/signoff.csv`), and the release
run on ce08514 (run 39, `signoff run signoff/burrow_rhe_h2.toml --release`)
ended `SIGNOFF PASS burrow_rhe_h2: 29 passed`, with the die area goal among
its five goals and all 69 recorded figures equal to run 35's. The figures below and in the targets table come from run 35
and from the project's checks on the same layout, unless a row names another
source.

![Placed cells and banks of the six-bank derivative](doc/layout_h2_placed.png)

The picture shows the level's placed cells and its six banks in two rows of
three on the 194.8 x 88.6 um die (`make h2-picture`).

**The derivative.** The level's sources are release 1.3's copy with the
patches in `derivative/`: the half-range in `rhe_pkg`, the specification and
interface text, a model fix and one RTL fix (`derivative/README.rst`).
Candidates reach two rows either side of the warped row and the band window
14 rows either side of `y + s`, so the search is whole within 12 rows, cut
short at 13 and 14, and finds no match beyond (specification, section *Search
range at H = 2*; integration notes, `doc/integration_h2.rst`). The outline
comes from the netlist of the RTL freeze by the specification's rule: the die
exactly 2.2:1, the core a whole number of eight-row steps, the starting
utilization nearest 53%. That gives a die of 194.832 x 88.560 um, 9.1% smaller
than release 1.3's, which `make h2-outline` derives again and compares with the
frozen core. The banks stand in two rows of three, each row a face-to-face
pair and a west bank with a pin channel of its own, placed by index from the
bank count. The pins are release 1.1's, on the same edges in the same order,
spread over the new edges. `make h2-place`, `h2-route`, `h2-signoff-command`
and the other `h2-` targets run the release's stages in `build/h2`.

How it was closed (runs 32 to 35):

- The west side for the third bank gave better read and write data paths and
  3.7 ps more design slack at placement than the east (run 32).
- Both locked testbenches judge the level: release 1.1's with its cases built
  at half-range 2, and release 1.3's own with request lists made at
  half-range 2. A directed case puts the warped row 12 to 15 rows from `y + s`
  on both sides (run 33). The model gave a point whose window holds no frame
  row a band row to wait for, against the specification, and is patched.
- The first whole sign-off failed in coverage: at six banks a point without a
  valid centre row could turn the bank rotation past the last bank, and the
  RTL left that select undefined, so under random X a bank read at random
  (run 34). A one-line RTL fix counts such a point as band row 0; `make
  h2-random-x` covers it. The layout was run again, and the sign-off command
  passed (run 35).
- The two survivors of the reuse mutants rest on two premises, now assertions
  bound to every bank (`checkers/`), which hold on every run of release 1.3's
  testbench on releases 1.3 and 1.4 and fire on their own faults (run 33).
- The bank select of the fix is an assertion too, `bank_select_in_range`,
  bound to the warp unit in the same runs: the bank that a point selects is
  below the bank count, whatever the half-range. It holds at every point on
  releases 1.3 and 1.4 and fails 136 times on release 1.4's RTL without the
  fix (`make premises-broken`, run 37); at half-range 4 (ten banks) it fails
  40 times without the fix and holds with it (`make h4-bank-select`). The
  specification (section *Band*) and the integration notes say that any bank
  count other than a power of two needs the fix's rule.

What is closed and what is open:

- The release run on ce08514 passes every check of the sign-off command with
  the release bars, five goals (die area 17,254.3 um2, aspect 2.200,
  throughput) and all 69 recorded figures as run 35's (run 39). In a clean
  clone of ce08514, `make signoff` rebuilt all five releases, each DEF byte
  for byte the development build's, with `SIGNOFF PASS` on all five
  configurations and 48 of 53 steps passing, the five latency checks failing
  as listed; `make handoff` then built and checked the views of releases 1.4,
  1.3, 1.2, 1.1 and 1.0; the whole run took 8,250 s in one pass, the clone
  peaking at 18.8 GB (run 40, review finding F2). The clone's views equal the
  development build's byte for byte but for the GDS write dates
  (`scripts/gds_compare.py`); release 1.4's list of views with checksums is
  `runs/r40-manifest-1.4.rst`.
- The sign-off command passes every check on the level's layout (run 35), and
  the project's checks pass on its routed netlist: equivalence with its RTL,
  scan shift through every chain, four-state reset, floorplan with the pin
  order, and SLVT share. `make handoff HANDOFF_RELEASE=1.4` builds and checks
  its views, and lists them with their checksums (`MANIFEST.rst`, by
  `scripts/handoff_manifest.py`). The integration notes
  (`doc/integration_h2.rst`) give the outline, every pin with its
  coordinates (`doc/pins_h2.rst`, generated from the routed DEF and checked
  against it by `make h2-pin-table`), clock and port budgets, band offset
  limits, scan chains and the reset after shift, power by group, the static
  drop and what stays open.
- The latency target stays missed: 113 to 252 cycles in the first frame after
  reset and 16 to 117 in steady state (`make h2-latency-figures`).
- Reuse mutants 02 and 04 survive at half-range 2 as at 3. Their premises are
  asserted in simulation, with no margin on the write distance (exactly three
  edges in `write_before_read`), and not proved.
- The RTL fix goes beyond the half-range that the plan named as the level's
  only change. The same out-of-range select exists at half-range 4, which no
  release builds: on release 1.3's RTL at half-range 4 the assertion fails 40
  times in `slot_rewrite` without the fix and holds with it (`make
  h4-bank-select`, run 37).
- The bank's Liberty view is typical only, so the bank paths' figures are
  estimates; the GDS holds the banks as empty cells.
- The die area (17,254.3 um2) is a locked goal from this release on. Power
  has no goal at this level: 33.86 mW against release 1.3's 39.77 mW, on a
  workload case of the level's own.

Its targets table stands at the head of this README.

### Targets of release 1.4

Figures from the level's recorded sign-off run (run 35, sources of commit
7cf6ee0), which the release run on ce08514 reproduced in all 69 recorded
figures (run 39), and the project's checks on the same layout, unless a row
names another run.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps, setup uncertainty 28 ps | +35.9 ps at SS (func), +872.2 ps in shift | met |
| Hold, every corner | hold uncertainty 8 ps | +6.6 ps at FF, +25.8 ps at SS | met |
| Port budgets | release 1.3's: luma 376, prev 470, ready 423, result 470 ps | every path met in both modes; worst setup +141.5 ps (`res_ready`) at SS, worst hold +7.0 ps (luma inputs) at FF, per group in the integration notes | met |
| Port register skew | at most 47 ps from the mean | 10.5 ps at SS | met |
| Outline | die 2.2:1 by the specification's rule, aspect 2.195 to 2.205 | 194.832 x 88.560 um, 2.200:1, 53.32% at the start (run 32, `make h2-outline`) | met |
| Die area | 17,254 to 17,255 um2, locked at the level's RTL freeze | 17,254.3 um2 | met |
| Pins | release 1.1's sides and order, spread by release 1.0's rules | pin sides and order against release 1.1's table pass (`make h2-check-floorplan`) | met |
| Function | release 1.3's at half-range 2 | release 1.1's bench 12 of 12 and release 1.3's 12 of 12 in sign-off; routed netlist proved equal to the level's RTL | met |
| Band offset limits | search whole within 12 rows, cut at 13 and 14, no match beyond | `band_window` on both benches (run 33) | met |
| Bank select | the selected bank below the bank count at every point | 0 failures over 84,750 points in 14 runs; 136 failures without the band count fix; at half-range 4, 40 failures without it and none with it (run 37) | met |
| Reuse mutants | the level's bench fails on each | 7 of 9 caught; 02 and 04 argued, their premises asserted (run 33) | **open** |
| Throughput | 1000 points per 1000 cycles | 1001 | met |
| Latency | at most 17 cycles, constant | 113 to 252 cycles in the first frame, 16 to 117 in steady state (run 33) | **missed** |
| Placed utilization | 53% at the start | 52.67% | met |
| SLVT share | at most 28% | 7.0% of the routed netlist | met |
| Hold cells | counted by class against release 1.3 | 243 (register data 220, scan 22, bank enable 1), release 1.3 317 | reported |
| Power | reported by group against release 1.3 | 33.86 mW: banks 16.81, clock 4.99, registers 8.96, logic 3.10 (release 1.3 39.77) | reported |
| Scan | 10 chains within 10% | 1,022 to 1,023 flops; every bit shifted through (`make h2-final-scan-shift`) | met |
| Static IR drop | 3% per rail, each bank at 1.5 mW | 0.55% on VDD, 0.58% on VSS | met |
| Register fanout | at most 40 sinks | no net over 40 sinks | met |
| Mutants and coverage | the sign-off draw | 29 of 30 and 18 of 20 caught with both benches (run 35); 29 of 30 and 16 of 20 at the release, which counts the design's bench alone (run 39); lines 99.8%, branches 99.7% | met |
| DRC and LVS | no error class beyond a stock block's | DRC and LVS pass | met |

## Release 1.3

Release 1.3 is the low-power version of release 1.1, commit cfe2f1a. The
release run of the sign-off command on the level's configuration (run 30,
`signoff run signoff/burrow_rhe_lp.toml --release`) ended `SIGNOFF PASS
burrow_rhe_lp: 30 passed`, its figures matching the rows that run 28
recorded in `runs/signoff.csv`. `make signoff` in a clean clone of the
commit (run 31, 94 minutes) rebuilt all four releases' layouts, byte for
byte in the DEF, passed the four sign-off configurations and every project
check but the four latency checks, and `make handoff` built and checked the
views of releases 1.3, 1.2, 1.1 and 1.0. The figures below come from run 28
on commit 3227b31, whose layout is that of cfe2f1a, and from the project's
checks on it, unless a row names another source.

![Placed cells and banks of the low-power version](doc/layout_lp_placed.png)

The picture shows the level's placed cells and the eight banks, which sit
where they sit in release 1.1 (`make lp-picture`).

**Band read reuse.** Consecutive points on a grid row read the same band rows
and move by about one column a point, while a bank word holds two columns, so
a bank often reads the word it read last. Each bank keeps the address of the
word at its output and a flag that says it is still valid; a read of that
word is skipped, and the held output serves the point. A read of another
word, a write to the held word and reset end the hold. The comparison is made
in the cycle in which the point is decided, one stage ahead of its issue, so
the read clock gate's enable comes straight from a register. The block must
be reset after scan shift (specification, section *Band read reuse*;
integration notes, `doc/integration_lp.rst`). The change is a patch on
release 1.1's copy, `lowpower/01-rtl.patch`, with the model's counts and the
specification's text beside it (`lowpower/README.rst`); releases 1.0 to 1.2
keep their sources.

The level has its own design file (`build/lp/design.json`, the project's with
its paths into the copy, which `scripts/lp_design.py` checks), release 1.1's
constraints unchanged, its own settings (`flow/settings_lp.tcl`,
`flow/settings_back_lp.tcl`) and its own sign-off configuration
(`signoff/burrow_rhe_lp.toml`) with a `[frozen]` table against release 1.1's
DEF. `make lp-place`, `lp-route`, `lp-final` and the other `lp-` targets run
the release's stages with these in `build/lp`.

How it was closed (runs 25 to 29):

- Release 1.1's power run makes 30,191 read and 3,072 write pulses; the RTL
  with reuse makes 14,929 reads, bank for bank as the reference model counts
  them, so reuse saves 7.36 mW (run 25). The plan's 31,106 reads missed the
  rule, kept since release 1.0, that a point whose candidate 0 fails on its
  row reads nothing; the level's specification now states it.
- The layout takes the grade's lessons: repair timed by the cell tables
  alone, as sign-off times, with a 15 ps setup margin; a buffer at every
  port; the M5 track inside each bank pin column blocked. The first layout
  met the goal at 39.77 mW (run 26). Three trials (a sparser clock tree, and
  two ways to cut SLVT cells) were judged at global route and by the power
  run and not taken: none saved more than 0.09 mW, and each cost hold cells,
  area or SLVT share.
- The level's own testbench, written from the specification, counts read
  pulses per bank against the model and checks every served word against a
  shadow copy of the bank (run 27). It catches 7 of the 9 project mutants of
  the reuse logic and the sign-off draw's three.
- The scan shift check had fed only zeros to every chain since it was
  written; it now stores its patterns and models the scan flop properly, and
  passes on all four releases (run 29).

What is closed and what is open:

- The whole sign-off run (run 28) ended `SIGNOFF PASS burrow_rhe_lp: 29
  passed`. The `[frozen]` table holds ports, pins, pin order and outline
  against release 1.1's DEF with no change, and the LEF equals release 1.1's
  in outline, pins and layers (`make handoff`).
- The project's checks pass on the level's netlist: equivalence with its
  RTL, scan shift through every chain, four-state reset, floorplan
  (utilization 52.54%) and SLVT share (6.1%).
- The latency target stays missed, with release 1.1's figures.
- Two of the nine reuse mutants survive the level's testbench: a lost reset
  clear (02) and an ignored write in the decision cycle (04). Both are
  argued to be unobservable by the band's flow control
  (`lowpower/mutants/survivors.txt`), not proved.
- The level's testbench carries a copy of release 1.1's stream drivers and
  checkers (1,809 lines), since release 1.1's testbench file is locked.
- The saving depends on the traffic: a warp that moves by more than one
  column a point repeats fewer words. Only the workload is measured in mW.
- The level's scan chains and Liberty arcs are its own (integration notes,
  `doc/integration_lp.rst`); test programs and SoC timing must use them.

### Targets of release 1.3

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps, setup uncertainty 28 ps | +39.2 ps at SS (func), +875.8 ps in shift (run 28) | met |
| Hold, every corner | hold uncertainty 8 ps | +5.5 ps at FF, +22.1 ps at SS (run 28) | met |
| Port budgets | release 1.1's: luma 376, prev 470, ready 423, result 470 ps | all paths met in both modes; `res_ready` +205.3 ps, inputs +223.4 ps, outputs +167.4 ps at SS (run 28) | met |
| Power | at most 40.5 mW at TT on the workload | 39.77 mW: banks 21.92, clock 5.08, registers 9.34, logic 3.43 (run 28; release 1.1 47.35) | met |
| Slot | release 1.1's outline, pins and pin order | `[frozen]` ports, pins, pin order and outline: 0 changes (run 28); LEF equal to release 1.1's (`make handoff`) | met |
| Function | release 1.1's at every port cycle and result bit | the locked bench passes on the patched RTL (run 28); routed netlist proved equal to the level's RTL (`make lp-equiv-final`) | met |
| Read reuse | reads per bank as the model counts them; every served word right | 14,929 reads of 30,199 requests, bank for bank as the model; 14 runs of the level's bench pass (run 27) | met |
| Reuse mutants | the level's bench fails on each | 7 of 9 caught; 02 and 04 argued unobservable (run 27) | **open** |
| Throughput | 1000 points per 1000 cycles | 1001 (run 28) | met |
| Latency | at most 17 cycles, constant | release 1.1's: 16 to 117 cycles in steady state (`make lp-latency-figures`) | **missed** |
| Placed utilization | at most 54% | 52.54%, cell area 3.2% under release 1.1's (run 26) | met |
| SLVT share | at most 28% | 6.1% of the routed netlist, chosen by repair (run 26) | met |
| Hold cells | no more than 941 ps needs | 317, release 1.1 713 (run 26); a trial with a sparser tree had 306 at 1 point more SLVT | reported |
| Scan | 10 chains within 10% | 1,048 to 1,049 flops; every bit shifted through (`make lp-final-scan-shift`, run 29) | met |
| Static IR drop | 3% per rail, each bank at 1.5 mW | 0.73% on VDD, 0.68% on VSS (run 28) | met |
| Register fanout | at most 40 sinks | no net over 40 sinks (run 28) | met |
| Mutants | the sign-off draw | 29 of 30 and 18 of 20 caught with the level's bench, 28 and 16 without (run 28) | met |
| DRC and LVS | no error class beyond a stock block's | DRC and LVS pass (run 28) | met |

## Release 1.2

Release 1.2 is commit 17f39d2. The release run of the sign-off command on
the grade's configuration (run 22, `signoff run
signoff/burrow_rhe_1250.toml --release`) ended `SIGNOFF PASS
burrow_rhe_1250: 30 passed`, its figures matching the rows that run 21
recorded in `runs/signoff.csv`. `make signoff` in a clean clone of the commit
(run 23, 73 minutes) rebuilt all three releases' layouts, byte for byte in
the DEF, passed the three sign-off configurations and every project check
but the three latency checks, and `make handoff` built and checked the views
of releases 1.2, 1.1 and 1.0. The figures below come from run 21 on commit
d893abf, whose layout is that of 17f39d2, and from the project's checks on
it, unless a row names another source.

![Placed cells and banks of the 1.25 GHz grade](doc/layout_1250_placed.png)

The picture shows the grade's placed cells and the eight banks, which sit
where they sit in release 1.1 (`make grade-picture`).

The grade has its own constraints (`constraints/burrow_rhe_1250_func.sdc` and
`_shift.sdc`, which set the period and the reset bound and reuse the
interface files), its own design file (`build/g1250/design.json`, generated
from the project's by `scripts/grade_design.py` with only the clock, the
constraints and the flow settings changed), its own settings
(`flow/settings_1250.tcl`, `flow/settings_back_1250.tcl`) and its own
sign-off configuration (`signoff/burrow_rhe_1250.toml`) with a `[frozen]`
table against release 1.1's DEF. `make grade-place`, `grade-route`,
`grade-final` and the other `grade-` targets run the release's stages with
these in a folder of its own (`build/g1250`).

How it was closed (runs 19 to 21):

- Release 1.1's routed layout timed at 800 ps (run 19, `make grade-classes`)
  failed 532 endpoints, worst -54.6 ps: 530 register to register, most in the
  warp's two reciprocal units, and two from `res_ready` (-9.0 ps). The bank
  inputs kept +75.4 ps by sign-off's reading, and the gated branches' offsets
  were at most 13.4 ps, so the work was in the data paths.
- Synthesis maps for 800 ps, and setup repair takes SLVT cells first and
  gives back those with most slack down to 15%. Every repair of the grade
  times by the cell tables alone, as sign-off does, with a setup margin of
  15 ps; the release's timing aim, about 60 ps worse than sign-off, had
  pushed the placed area 3.0% over release 1.0's and the SLVT share to 25%
  (run 20, trials A1 to A3).
- Router markers at the outer banks' pins came from nets on the M5 track
  just inside a bank's pin column, which drop onto the pin from inside; the
  grade's floorplan blocks that track, and the grade routes in under a
  minute with no marker (trials B and C). The release's router had cleared
  the same markers in about nine minutes.
- A buffer is kept at every port, which sign-off requires (trial C failed
  on three unbuffered inputs).

What is closed and what is open:

- The whole sign-off run (run 21) ended `SIGNOFF PASS burrow_rhe_1250: 29
  passed`. The `[frozen]` table holds ports, pins, pin order and outline
  against release 1.1's DEF with no change, and the LEF equals release 1.1's
  in outline, pins and layers (`make handoff`).
- The project's checks pass on the grade's netlist: equivalence with release
  1.1's RTL, scan shift through every chain, four-state reset, floorplan
  (utilization 52.84%) and SLVT share (10.9%).
- The latency target stays missed, with release 1.1's figures.
- The grade's scan chains and Liberty arcs are its own (integration notes of
  the grade, `doc/integration_1250.rst`); test programs and SoC timing must
  use them.
- Setup has 28.9 ps of margin at SS and hold 6.4 ps at FF. No gated clock
  branch was moved and no skew was lent; the 15 ps repair margin was not
  tuned.
- Of the four mutants that survive the sign-off draw in every release, the
  equivalence check proves mutant 24 harmless in every release and mutant 93
  in release 1.0; 93 stays argued on release 1.1's RTL, which the grade runs,
  and 105 and 107 change the census unit's outputs and stay argued (run 24).
- The release's router still spends about ten minutes at the pins of banks 4
  and 7 (704 s in run 23); the fix of the grade's floorplan is not carried
  back, since release 1.0's layout stays as it is.

### Targets of release 1.2

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 800 ps, setup uncertainty 28 ps | +28.9 ps at SS (func), +754 ps in shift (run 21) | met |
| Hold, every corner | hold uncertainty 8 ps | +6.4 ps at FF, +21.0 ps at SS (run 21) | met |
| Port budgets | release 1.1's: luma 376, prev 470, ready 423, result 470 ps | all paths met in both modes; `res_ready` +107.3 ps, inputs +70.3 ps, outputs +144.6 ps at SS (run 21) | met |
| Slot | release 1.1's outline, pins and pin order | `[frozen]` ports, pins, pin order and outline: 0 changes (run 21); LEF equal to release 1.1's (`make handoff`) | met |
| Function | release 1.1's, bit for bit and cycle for cycle | release 1.1's RTL unchanged; the locked bench passes (run 21); routed netlist proved equal to the RTL (`make grade-equiv-final`) | met |
| Throughput | 1000 points per 1000 cycles | 1001 (run 21) | met |
| Latency | at most 17 cycles, constant | release 1.1's: 16 to 117 cycles in steady state (`make grade-latency-figures`) | **missed** |
| Starting utilization | 53% plus or minus one point | 52.84% at placement, cell area within 0.1% of release 1.0's (run 20) | met |
| SLVT share | at most 28%, the grade's aim 15% | 10.9% of the routed netlist; 70% of the leakage at TT (`make grade-leakage`) | met |
| Scan | 10 chains within 10% | 1,040 to 1,041 flops; every bit shifted through (`make grade-final-scan-shift`) | met |
| Static IR drop | 3% per rail, each bank at 1.77 mW | 0.78% on VDD, 0.72% on VSS (57.1 mW at TT on the workload at 800 ps, run 21) | met |
| Register fanout | at most 40 sinks | no net over 40 sinks (run 21) | met |
| Mutants | the sign-off draw | 29 of 30 and 17 of 20 caught, release 1.1's survivors (run 21) | met |
| DRC and LVS | no error class beyond a stock block's | DRC and LVS pass (run 21) | met |

## Release 1.1

Release 1.1 is commit cf2deab. The release run of the sign-off command on its
own configuration (run 17, `signoff run signoff/burrow_rhe_eco.toml
--release`) ended `SIGNOFF PASS burrow_rhe_eco: 30 passed`, its figures
matching the rows that run 14 recorded in `runs/signoff.csv`. `make signoff`,
`make handoff` and `make handoff HANDOFF_RELEASE=1.0` in a clean clone of the
commit (run 18) rebuilt both releases' layouts, byte for byte in the DEF,
passed both sign-off configurations and every project check but the two
latency checks, and built and checked both releases' views.

Release 1.1 is built from release 1.0's sources and the patches in
`eco/markers` (RTL, model, testbench, cases and documents), which make
applies to a copy under `build/`; the release 1.0 sources stay as they are,
and `make` still rebuilds release 1.0's layout. The ECO synthesises the
patched RTL, copies the fan-in cones of the changed registers and outputs
into release 1.0's routed database (92 gates, 8 scan flops and 2 port
buffers; the two tie cells that held bits 36 and 37 are removed), places the
new cells off the existing wiring with every release cell locked, and routes
the 135 changed nets in a scratch session with every other net held as
special wiring, spliced back into the DEF (run 14, `runs/r14-eco-markers.rst`).

![The ECO of release 1.1](doc/layout_eco.png)

The picture shows the east end of the die around the ECO (`make
picture-eco`): release 1.0's cells in grey, the new cells in red, and the
wiring of the changed nets by layer. The cluster at the top holds the marker
registers and their port buffers beside the result port registers, and the
one below it the copied cone of the output buffer's head.

What is closed and what is open:

- The whole sign-off run on the ECO's configuration (run 14) ended `SIGNOFF
  PASS burrow_rhe_eco: 29 passed`, its figures recorded in `runs/signoff.csv`.
  Its `[frozen]` table against release 1.0's DEF holds ports, pins, pin order,
  outline, placement and clock tree, with the eight marker flops and the two
  removed tie cells named: no release cell moved or was resized, 102 cells
  were added and 135 nets routed (100 of them new), within the bounds set
  before the run from the synthesis difference. Constant outputs are allowed
  only on `res_data[42:38]`.
- The project's checks pass on the ECO's netlist: equivalence with the
  patched RTL, scan shift with every chain keeping release 1.0's polarity
  (all eight flops join chain 9, 1,040 to 1,048 flops), four-state reset,
  floorplan and SLVT share. The testbench compares all 64 result bits and
  checks one start of frame and `S x R` ends of line in every frame; it fails
  on two patched RTLs that set a marker one point late, and catches all seven
  mutants of the marker logic (`make eco-marker-mutants`).
- The latency target stays missed, with the same figures as release 1.0.
- The copied logic loads the `res_ready` input and the `res_valid` register,
  so `res_valid` leaves 15.4 ps later at SS and `res_ready` must arrive 5.0 ps
  earlier than in release 1.0, within their budgets; release 1.1's views must
  be used (integration notes, section Hand-off views).
- The sign-off command's own draw of mutants holds none in the marker logic.

### Targets of release 1.1

Figures are from the whole sign-off run 14 of the ECO's configuration on
commit f127ff5 (`runs/signoff.csv`, rows `burrow_rhe_eco`), which the release
run 17 on commit cf2deab matched in every recorded figure, and from the
project's checks on the ECO's netlist, unless the row names another source. The outline, pins, layers and starting utilization are
release 1.0's, and the `[frozen]` table holds the first three unchanged.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps, setup uncertainty 28 ps | +89.2 ps at SS (func), +876 ps in shift | met |
| Hold, every corner | hold uncertainty 8 ps | +8.4 ps at FF, +28.7 ps at SS | met |
| Port budgets | luma 376, prev 470, ready 423, result 470 ps | all paths met in both modes; `res_ready` +134.8 ps, `res_data[37]` +238.5 ps at SS | met |
| Markers | one start of frame and `S x R` ends of line a frame, at every geometry and half-range | every result of every bench run compared in all 64 bits; marker counts checked in the reset, packet error, backpressure and outer strip runs and at half-ranges 2 and 4 | met |
| Throughput | 1000 points per 1000 cycles | 1001 (bench workload run) | met |
| Latency | at most 17 cycles, constant | as release 1.0: 16 to 117 cycles in steady state, 113 to 300 in the first frame, 50 to 193 in later frames without a blanking gap (`make eco-latency-figures`) | **missed** |
| Scan | 10 chains within 10%, release 1.0's polarity | chains of 1,039 to 1,048 flops, each with release 1.0's polarity; every bit shifted through (`make eco-scan-shift`) | met |
| ECO | no release cell moved; added cells and rerouted nets bounded before the run | 0 moved, 0 resized, 2 removed (the tie cells), 102 added (bound 110), 135 nets routed (bound 140), 44,860 nets held | met |
| SLVT share | at most 28% of cells | 1.9% of the routed netlist | met |
| Static IR drop | 3% per rail, each bank at 1.5 mW | 0.54% on VDD and on VSS (47.35 mW at TT) | met |
| Register fanout | at most 40 sinks | no net over 40 sinks | met |
| DRC and LVS | no error class beyond a stock block's | DRC and LVS pass | met |

## Release 1.0

Release 1.0 is commit 913fe00. Its layout is that of run 11, and the release
run of the sign-off command on it (run 12, `signoff run --release`) ended
`SIGNOFF PASS burrow_rhe: 29 passed`, its figures matching `runs/signoff.csv`
in every item. `make signoff` and `make handoff` in a clean clone of the
commit (run 13) rebuilt the same layout, byte for byte in the DEF, and built
and checked every view.

![Placed cells and banks of release 1.0](doc/layout_placed.png)

The picture shows the placed cells and the two rows of four banks at the middle
of the 204.3 x 92.9 um die (`make picture`). The signal wiring on M2 to M7,
without cells and fill, is `doc/layout_routed.png` (`make picture-routed`).
Both show the layout of release 1.0 (runs 11 to 13), which release 1.1 keeps
but for the cells and nets of its ECO.

The layout was closed at the causes of its last workarounds (run 10). Each
bank's pin column lies midway between two M5 tracks, so the router needs no
blocked strip beside the pins. The scan chains are ordered by clock arrival
after the tree is built, the banks' clock gates hang higher in the tree, and
hold repair does not pad endpoints that already meet hold, which together
took the hold cells from 3,564 to 713. The RTL of release 1.0 has been frozen
since commit 1cf5502 and the outline since the second plan review (204.336 x
92.880 um, specification, section Size and floorplan).

What is signed off and what is not:

- Every check of the sign-off command passes: function, logic, layout, DRC and
  LVS, timing in both modes at SS, TT and FF, power and IR drop.
- The project's own checks pass, except the latency check. The requirements
  ask for at most 17 cycles, constant, from the beat that completes a point's
  census window, which no design can meet at one point per cycle. The best
  figure is the steady state, 16 to 117 cycles, the bound that the input order
  forces: a grid row of 40 points completes in 20 beats and leaves in 40
  cycles, and a strip's last pixel row completes three grid rows at once. The
  first frame after reset measures 113 to 300 cycles while the band fills.
  The design is therefore **not signed off**, and the target waits for the
  owner's ruling.

The views are built by `make handoff` from the routed database and checked
there (see Test command). The GDS holds the banks as an empty cell,
`fakeregfile_128x64`, which the SoC must fill with the memory's layout.

Known limits of the release:

- The bank's only Liberty view serves as typical, so every figure on a path
  through a bank is an estimate (its delays are derated by 10%).
- Four mutants of the sign-off draw survive (29 of 30 caught, and 17 of 20 in
  control logic), each without effect at the ports (`tb/README.rst`). Two
  others, the warp unit's gap closing behind a stalled queue and the issue
  unit's pending frame start, are caught only by the luma pauses of the
  backpressure run.
- The previous-band stream carries no framing. The ISP and the DMA must
  restart at a frame boundary after every reset, on the release of a reset
  pulse of at least five edges, and a bad packet that was meant to change the
  frame geometry loses step until the next reset (integration notes).
- The banks' inputs still need 242 hold cells, and the router clears the last
  markers at the pins of banks 4 and 7 only after several minutes.

## Targets and measured results of release 1.0

Figures are from the release run 12 of the sign-off command on commit
913fe00, which equal those that run 11 recorded in `runs/signoff.csv`, and
from the project's checks in `make signoff` from a clean clone of that commit
(run 13), unless the row names another source. Power figures are at TT on the workload run and count each bank
at its Liberty figure plus the specification's 1.5 mW, which overstates the
drop.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 941 ps, setup uncertainty 28 ps | +89.1 ps at SS (func), +876 ps in shift | met |
| Hold, every corner | hold uncertainty 8 ps | +8.4 ps at FF, +28.7 ps at SS | met |
| Port budgets | luma 376, prev 470, ready 423, result 470 ps | all paths met in both modes; `res_ready` +139 ps at SS (open timer on the sign-off parasitics of run 11) | met |
| Throughput | 1000 points per 1000 cycles | 1001 (bench workload run) | met |
| Latency | at most 17 cycles, constant | 16 to 117 cycles in steady state, the bound that the input order forces; 113 to 300 in the first frame, which waits for the band to fill, and 50 to 193 in later frames without a blanking gap (`make latency-figures`, run 13) | **missed** |
| Scan | 10 chains within 10%, shift at 100 MHz | 10 chains of 1,039 to 1,040 flops; every bit shifted through (`make scan-shift`) | met |
| SLVT share | at most 28% of cells | 1.9% of the routed netlist | met |
| Starting utilization | 53% | 52.85% at placement | met |
| Outline | 2.2:1, long axis east-west | 204.336 x 92.880 um (2.200:1) | met |
| Pins | streams and clock west, result east, scan south | `make check-floorplan` passes | met |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | met |
| Static IR drop | 3% per rail, each bank at 1.5 mW | 0.54% on VDD and on VSS (47.3 mW at TT) | met |
| Register fanout | at most 40 sinks | no net over 40 sinks | met |
| Placed cells | about 50,000 (plan) | 36,843 after synthesis, 45,312 routed with taps | plan corrected |
| DRC and LVS | no error class beyond a stock block's | DRC and LVS pass | met |

## Test command

```
make ci
```

`.ci/run` calls it from a fresh checkout. It runs the model's self-tests, the
unit benches, the workload at search half-ranges 2 and 4, the testbench's
fault runs (which must fail), the four-state reset checks, the sign-off
command's lock, design, bench, mutants and coverage checks, release 1.1's
lock, design and bench checks by the sign-off command with its model tests,
sizes, fault runs, four-state reset check and marker mutants on the patched
copy, the layout flow through detailed placement, the equivalence proof of
the placed netlist against the RTL, the sign-off command's early checks on
the placed design, and the floorplan and scan check (also on a broken copy,
which must fail). For release 1.2 it runs the sign-off command's lock,
design checks on the grade's configuration, the grade's flow through
detailed placement and the sign-off command's early checks on it (the
grade's bench runs are release 1.1's, which CI already runs). For release
1.3 it runs the sign-off command's lock, design and bench checks on the
level's configuration (release 1.1's bench on the level's RTL), the level's
model tests and the level's own testbench; the reuse mutants
(`make lp-reuse-mutants`, about 7 minutes) run in `make signoff` only. For
release 1.4 it runs the sign-off command's lock, design and bench checks on
the level's configuration, the level's model and case tests and release
1.3's testbench on the level. For release 1.5 it runs the level's flow
through detailed placement and the spare plan check on the placed base (also
on a copy without an island, which must fail); the level's RTL, cases and
benches are release 1.3's, which CI already runs, and its routed checks
(access, islands, equivalence, scan, power) need the routed base, so they run
in `make signoff`. For release 1.6 it runs the fix's model tests, the
exhaustive check of the rule's gate form and the directed cases on both
testbenches, with their runs on release 1.5's RTL, which must fail; the
sign-off command's bench check and the layout checks need the routed base and
run in `make signoff`. Each step prints its time, and the run ends with a
line `ci: N passed, N failed`. From a clean clone of commit 0c2fce0 it passed
its 34 steps in 886 s (15 minutes), with sign-off runs going beside it, and
from ones of ada86fa, e3e1a70, 6fc16a8 and de48bf9 on a new machine in
1,423 to 1,524 s (24 to 25 minutes), each beside a layout or sign-off run,
and from one of 4b177db in 1,162 s (19 minutes), beside run 47.

`make signoff` builds release 1.0 from the checkout to GDS and the views,
then the ECO of release 1.1 on it, then the 1.25 GHz grade, the low-power
version, the six-bank derivative, the spare-cell base and the metal fix on
the base's routed database, and runs all seven sign-off configurations and
the project's own checks on the seven final netlists
(equivalence, scan shift, four-state reset, floorplan, SLVT share, latency
figures, other sizes, the pin tables of releases 1.2 and 1.3 against release
1.1's DEF, the derivative's outline and its pin table against its DEF, the
reuse mutants, the premises and bank select assertions, the bank select at
half-range 4, the derivative's runs with random X, the spare plan, the spare
outputs' access, the island table and the fix's paths of release 1.5, and the
fix's tests, layers, chains, equivalence and masks of release 1.6).
Every step runs, and a line `signoff: N steps passed, N failed` ends it; it
ends in an error while the latency target is open. For all seven levels, in
a clean clone of commit 4b177db (run 47), it took 7,837 s (131 minutes) on 15
cores in one pass: 79 steps passed, the five latency checks failed,
release 1.6's sign-off ended `SIGNOFF OPEN` on its `tool:` row, every DEF of
the seven releases came out byte for byte as in run 45, and every recorded
figure of the seven configurations came out again. `make handoff` for the
seven releases, release 1.6's first, took 23 minutes more, and each passed.
With the rules of f523c62, `make handoff HANDOFF_RELEASE=1.6` also runs as a
fresh clone's first command: it built releases 1.0, 1.1, 1.5 and 1.6 byte for
byte and passed in 1,060 s (run 45's record). Run 47's clone grew to
25.3 GB. For five levels, run 40 took 115 minutes and 18.8 GB. `make
signoff-checks` runs release 1.0's project checks alone.

`make handoff HANDOFF_RELEASE=1.6` gathers release 1.6's views in
`build/handoff-1.6` with the list of masks that change and the spares used,
and `make handoff HANDOFF_RELEASE=1.5` release 1.5's in `build/handoff-1.5`
with the table of spare islands. `make handoff HANDOFF_RELEASE=1.4` gathers release 1.4's views in
`build/handoff-1.4`, with the level's outline and release 1.1's pin names.
`make handoff` gathers release 1.3's views for the SoC in `build/handoff-1.3`,
`make handoff HANDOFF_RELEASE=1.2` release 1.2's in `build/handoff-1.2`,
`make handoff HANDOFF_RELEASE=1.1` release 1.1's in `build/handoff`, and
`make handoff HANDOFF_RELEASE=1.0` release 1.0's in `build/handoff-1.0`: the
merged GDS (the eight banks as an empty cell, `fakeregfile_128x64`, that the
SoC fills), the abstract LEF, Liberty at SS, TT and FF, the routed netlist, its
SPEF and one SDC for each mode with every port budget resolved, and a list of
the folder's files with their SHA-256 checksums, `MANIFEST.rst`, made by
`scripts/handoff_manifest.py`, which fails on a missing, empty or wrong view
and on a netlist without the release's bank count. It reads the
GDS and LEF back against the layout, times the netlist, SPEF and SDC in fresh
sessions of the open timer against the routed database (within 1 ps), and
compares each Liberty view with the block's own timing (within 2 ps). For
releases 1.2, 1.3, 1.5 and 1.6 it also compares the LEF with release 1.1's in outline,
pins and layers. The integration notes describe each view.

`make mutant-equiv` checks the four mutants that survive the sign-off draw
against their own units by the equivalence check (17 minutes, outside CI and
`make signoff`), and `make mutant-equiv-broken` shows that it finds mutants
that change a unit's outputs (run 24).

The ECO's steps can be run one by one: `make eco-src` (the patched copy),
`eco-synth`, `eco-patch` (the cones), `eco-place`, `eco-route` (scratch
routing and splice), `eco-final`, `eco-gds`, and `eco-tests` for the patched
copy's own tests.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Open tools do the rest: Verilator (the benches), OpenROAD (pictures),
KLayout's Python module (the GDS merge), Python 3, and pngquant and
ImageMagick's `convert` (which scales the small picture) for the pictures
alone. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`); no kit file is copied into the repository.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rhe_pkg.sv` holds the size parameter |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the top-level testbench, generated cases, unit benches, scan and four-state checks |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/`, `mk/`, `scripts/` | the layout flow by stage, make files and the project's scripts |
| `eco/` | the patches of release 1.1 on release 1.0's sources, with fault and mutant patches |
| `lowpower/` | the patches of release 1.3 on release 1.1's copy, the level's own testbench, cases and reuse mutants |
| `derivative/` | the patches of release 1.4 on release 1.3's copy, the level's cases at half-range 2 and their generator |
| `spare/` | the specification patch of release 1.5 on release 1.3's copy |
| `eco/range_end/` | the patches of release 1.6 on release 1.5's copy, the level's cases, their generator and the gate-form check |
| `checkers/` | the assertions of the reuse premises, bound to every bank, and of the bank select, bound to the warp unit, with their faults |
| `tools/` | everything that names the tools of this team |
| `signoff/` | the locked limits, the seven releases' sign-off configurations and the open items |
| `doc/` | specification, interface, integration notes, constraints and design review |
| `runs/` | the run table, run records and `signoff.csv` |
