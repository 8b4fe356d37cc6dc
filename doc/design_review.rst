burrow-rhe design review
========================

The plan of burrow-rhe was reviewed before any design work, from the
requirements and the plan alone, and a second time from the same documents
once the first layout was signed off by the sign-off command. Concrete cases were worked through it step by
step, and only faults that could be shown with a failing case were kept. The
table gives each finding with its severity, the change made to the plan (or
the reason why none is possible), and the test or run that covers it. A finding
stays open until that test or run passes. Later changes to the architecture
are reviewed in the same way.

The change of release 1.1, which adds frame and line markers to the result
word as an ECO on the routed database of release 1.0, was reviewed in this
way against the requirements, the plan and the specification. The markers
held in every case worked through, among them frames of one strip and of 16,
two frames in the pipeline at once, ``res_ready`` stalls, a reset in
mid-frame, a bad packet and the stopped state. The findings E1 to E3 concern
how the ECO is carried out.

The plan of release 1.2, the 1.25 GHz grade of release 1.1 on the same
outline, was reviewed once against the requirements and release 1.1's
measured figures, hunting faults against the budgets and limits. The
period arithmetic, the bank read at 800 ps, the scaled bank power, the drop
estimate, the port registers' skew against 40 ps, the reset bound and the
lock's layout held. G1 to G5 are its findings. G3 rested on the router's own
timing, and sign-off's reading of release 1.1 did not confirm it (run 19).

The plan of release 1.3, the low-power version of release 1.1 with band read
reuse, was reviewed once from the requirements and the plan alone, for faults
in ordinary operation, at limits and mode changes, and against the budgets.
P1 to P3 are its findings.

The plan of release 1.4, a six-bank derivative of release 1.3 at search
half-range 2 on an outline of its own, was reviewed once from the
requirements and the whole plan, with cases worked through the derivative's
section. D1 to D4 are its findings.

Runs 32 to 36 of release 1.4 were read once more before its release, for
weak guards and for what the runs left unmeasured. F1 and F2 are the
findings of that reading.

The plan of releases 1.5 and 1.6, a spare-cell base of release 1.3 and a fix
of the confidence rule in metal only on it, was reviewed once from the
requirements, the whole plan and the project's RTL, flow and run records,
with cases worked through that section. The fix's rule was narrowed from an
unbracketed minimum to a minimum at the end of the search range because of
M4. M1 to M5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A beat of an odd pixel row completes two census windows, and the last
       pixel row of a strip completes 120, while results leave one per cycle.
       The latency from the completing beat therefore cannot be constant or
       stay within 17 cycles.
     - high
     - None is possible at one point per cycle. Issue to result is a constant
       14 cycles, the schedule ``T(i)`` is specified exactly, and the target
       is a listed miss.
     - The testbench's schedule check of every point, and the workload's
       latency figures, listed as a miss in the sign-off pending list.
     - open: the target as written is missed and listed in the sign-off pending list. In steady state every result leaves at the bound that the input order forces, 16 to 117 cycles; the first frame after reset measures 113 to 300 cycles, and later frames without a blanking gap 50 to 193 (workload runs of the testbench, commit ``4116648``); the schedule check passes for every point of every run
   * - R2
     - The band window filled the whole storage, so each grid row waited for
       its band row (about 615 points per 1000 cycles at range 3). At range 2
       the fixed 40-row window deadlocked or overwrote rows in use.
     - high
     - The window is ``5 B - 1`` rows, so one slot is always free, and the
       window, fill and retirement rules follow the bank count.
     - The workload's ``points_per_kcycle`` (locked goal 1000), and the
       workload at ``SEARCH_HALF_RANGE`` 2 and 4 (``tests/cases/h2_workload``,
       ``tests/cases/h4_workload``).
     - closed: the workload gives 1001 points per 1000 cycles, and the workload at half-ranges 2 and 4 passes (run 05, ``make sizes``)
   * - R3
     - Slots taken from the frame row put the next strip's row 0 on a slot
       that the current strip's last rows still read. The block either
       corrupted results or idled about 480 cycles a strip, and a new band
       offset came too late for the next frame's fill.
     - high
     - Bank and slot come from a row count that runs on across strips and
       frames, rows retire by slot, and the current and next band offsets are
       both held across a frame boundary.
     - The workload across a strip boundary, and the testbench run ``frame``
       (band offset change at full rate).
     - closed: the workload and the run ``frame`` pass, bit-exact and on schedule (run 05)
   * - R4
     - The last beat of a pixel row completes four windows, and the last pixel
       row of a strip completes 120 in 20 beats (12 on one beat). A census
       taken at completion would need 12 census units and a queue of about
       100 codes.
     - medium
     - The census is computed at issue from eight grid row buffers, and the
       specification shows that no row is overwritten before its last window
       issues.
     - The testbench run ``strip_bottom`` and the workload.
     - closed: the runs ``strip_bottom`` and ``workload`` pass (run 05)
   * - R5
     - Every luma beat is also four legal pixels and the prev stream has no
       header. A mid-frame reset, a frame without START or a wrong length put
       the block out of step with every later frame.
     - high
     - The sources restart at a frame boundary after every reset. The header
       has a sync pattern, and bad sync, unknown type and wrong length have
       defined outcomes that set the packet error flag.
     - The testbench runs ``reset`` and ``packet_errors``.
     - closed in part: the runs ``reset`` and ``packet_errors`` passed (run
       05), but a bad header still left the band a frame behind, see R10
   * - R6
     - With the handshake flops reset from the unit copies, the ports closed
       one edge after the units entered reset, so a beat taken at that edge
       was lost.
     - medium
     - The handshake flops are reset straight from the synchroniser and held
       low while any unit copy is asserted. The edge counts are specified.
     - The testbench run ``reset`` (no transfer while any unit is in reset,
       and a transfer in the first cycle after the ports open).
     - closed: the run ``reset`` passes, with the edge counts checked (run 05)
   * - R7
     - Near a frame edge in a turn, all candidates can lie outside the band,
       the centre one included, so the point's own previous state is not read
       although its output state feeds the next band.
     - medium
     - Such a point outputs a defined start state (weight 0, road-plane ratio
       0) with confidence 0.
     - The testbench run ``out_of_band``.
     - closed: the run ``out_of_band`` passes (run 05)
   * - R8
     - The bank's Liberty charges 1.345 pJ on each edge of each clock pin,
       about 5.7 mW a bank with free-running clocks, against the
       specification's 1.5 mW a bank.
     - medium
     - Each bank gates its clocks with its enables. The power run counts each
       bank at its Liberty figure plus 1.5 mW, which overstates the drop, and
       every power figure states its basis.
     - The sign-off power and IR checks, with the per-bank figure quoted in
       the run record.
     - closed: power and IR pass; each bank draws 2.2 to 2.4 mW by its Liberty on the workload, 3.7 mW with the 1.5 mW added, and the worst drop is 0.97% (run 05)
   * - R9
     - The plan registers ``res_ready`` at the pin. The output register must
       then choose its next word at the very edge at which the receiver takes
       the current one, so it either repeats a result, loses one, or runs at
       one result per two cycles.
     - high
     - None needed, because the design does not register ``res_ready``. It
       enables the output register directly, with the next result waiting at
       the buffer head, and only the credit return is registered. The path
       has 941 - 28 - 423 = 490 ps.
     - The testbench run ``res_ready`` (every other cycle, single-cycle lows,
       bursts and long stalls, with every result checked in order and the
       buffered results required to leave at one per cycle after a stall),
       and the sign-off timing of the ``res_ready`` paths.
     - already handled: the run ``res_ready`` passes, and its check fails
       when a taken result is dropped or repeated
   * - R10
     - A header that failed its sync check made the block discard the
       frame's pixels, while the frame's band stayed at the DMA. Every later
       frame was then matched against the band sent for the frame before it,
       only the first of them carried the packet error flag, and the result
       stream was one frame short. The reference model of the first design
       gave three frames of results for four sent with one bad START.
     - high
     - One packet of fixed length in front of every frame. A bad packet is
       skipped by count and its frame is processed with the last good
       settings, consuming its band, with every result flagged. A bad first
       packet after reset stops the block until reset. A bad packet that
       was meant to change the geometry still loses step, and the
       specification says so.
     - The model's self-tests, and the testbench run ``packet_errors`` (a bad
       packet of each kind, and a stopped phase ended by a reset).
     - fixed: the run ``packet_errors`` passes bit-exactly
   * - R11
     - The band covered only four columns beyond each side of its strip. In
       an outer strip of a 640-column frame, forward motion moves the road by
       up to 30 columns, so the centre candidate fell outside the band and a
       far candidate, the only valid one, gave flat road a false height.
     - high
     - A band column offset per strip and previous row, bilinear in both,
       set by four packet coefficients and used alike by the DMA and the
       validity test. A point whose centre candidate is outside the band has
       no match.
     - The model's self-tests (the failing example worked through), the warp
       unit testbench, and the testbench run ``outer_strip`` (16 strips, with
       and without fitted offsets).
     - fixed: the run ``outer_strip`` passes bit-exactly. With fitted
       offsets every point whose previous row lies in the frame has a match
       in every strip, and with the offsets at 0 the outer strips lose about
       half their matches but give no false one
   * - R12
     - A source that restarts when reset is asserted can have its new first
       beat taken at one of the three edges before the ports close. The beat
       is lost in the reset and every later band row or frame is shifted.
     - medium
     - The ports cannot close sooner, because the pin is synchronised. The
       specification requires a reset pulse of at least five edges and a
       restart on the release, not on the assertion.
     - The testbench run ``reset`` at the minimum pulse, whose sources hold
       valid low during reset, and its ``+early_restart`` option, which shows
       the loss and must fail.
     - fixed: the run ``reset`` passes, and the early restart fails as it
       should
   * - E1
     - The marker flops sit on a leaf clock net beside the result port
       registers, so that clock net, the output register's load enable and
       the scan links change.
       The router's repair of routed nets removes their wires and routes
       again in detail, which also rips up neighbouring nets and clock
       trunks. Clock arrival then moves at registers that the ECO never
       touched, against release 1.0's 8.4 ps of hold slack at FF and 25 ps
       of skew between the port registers at SS (run 11).
     - medium
     - The ECO places its new cells with every cell of release 1.0 locked,
       and routes only the changed nets while every other net is held as it
       is. Its ``[frozen]`` table bounds the moved cells and the rerouted
       nets. Should more nets be rerouted, they are counted as measured and
       hold is signed off again at FF on the ECO's database.
     - The ``[frozen]`` figures ``nets_rerouted`` and ``cells_moved`` of the
       ECO's sign-off configuration, and its whole sign-off run.
     - fixed: run 14 moved no cell and rerouted only the 135 changed nets
       (100 new, 35 of release 1.0), with the other 44,860 nets held and
       none released; hold at FF stays +8.4 ps and the port registers'
       skew 24.6 ps at SS
   * - E2
     - Release 1.0 drives ``res_data[36]`` and ``res_data[37]`` from a tie
       cell each. Once new output registers drive the two bits, both tie
       cells lose their only load, and removing them fails the frozen
       placement check unless they are listed.
     - low
     - Both tie cells are removed and listed as exceptions of the frozen
       placement with the reason, the ECO's targets count exactly two
       removed cells, and the allowance of constant outputs is cut to
       ``res_data[38]`` to ``res_data[42]``, so a marker stuck at 0 fails.
     - The ``[frozen]`` placement exceptions, and the structure check of the
       ECO's sign-off run with constant outputs allowed only on bits 38 to
       42.
     - fixed: run 14 removed exactly the two tie cells, and its structure
       check passes with five listed constant outputs
   * - E3
     - The scan flop has only an inverted output, so a chain inverts exactly
       when its length is odd. Carrying the end of line through the 17
       output buffer entries and two port registers would add 19 flops to
       one chain and reverse its polarity. Its length would stay within 10%
       and the shift simulation reads polarity from the netlist, so both
       would pass while a test program written from the release 1.0
       integration notes fails.
     - low
     - The end of line is decoded at the output register, which adds eight
       flops in all. They join the chains in even numbers per chain, every
       chain's polarity is an ECO target, and the release 1.1 integration
       notes restate it.
     - The scan-shift simulation of the ECO's netlist, with the polarity of
       each chain compared with that of release 1.0.
     - fixed: all eight flops join chain 9 (1,040 to 1,048 flops, still
       non-inverting); ``make eco-scan-shift`` passes on the netlist of run
       14 and fails against a reference with one chain reversed
   * - G1
     - The design file gives the testbench its clock. Judged through release
       1.1's design file, the grade's workload run toggles at 941 ps while its
       SDC says 800 ps, so the power check fails and the drop is taken at
       release 1.1's power. A grade-only RTL patch would also fail the
       netlist-to-RTL comparison.
     - high
     - The grade has its own design file, generated by
       ``scripts/grade_design.py`` from the project's design file through
       release 1.1's, with only the clock (0.8 ns), the constraints and the
       flow settings changed; the script fails if any other entry differs.
     - The grade's whole sign-off run (power and drop at 800 ps activity) and
       the lock check on the locked design file.
     - fixed: run 21 passes the power check's period item (the workload runs
       ``core_clk`` at 0.8 ns) with 57.1 mW and a drop of 0.78%; the lock
       check passes
   * - G2
     - The plan scaled the budgets outside the ports with the period, to 320,
       400 and 360 ps, which relaxes the requirements: the wiring and logic
       beyond the pins do not speed up. Against the unchanged 423 ps,
       ``res_ready`` has about -6 ps in release 1.1's layout.
     - medium
     - The grade keeps release 1.1's budgets in picoseconds (the locked limits
       and the reused interface files), and ``res_ready`` is a named class
       of the closure.
     - Sign-off port budgets at SS on the grade.
     - fixed: run 19 found ``res_ready`` at -9.0 ps in release 1.1's layout;
       in the grade (run 21) it has +107.3 ps, and every port path is met
   * - G3
     - The banks are clocked 2 to 14 ps at FF ahead of their launching
       registers, and their write paths, +83.9 ps at 941 ps, would fail by
       about 57 ps at 800 ps.
     - medium
     - The bank inputs were timed as their own class first. By sign-off's
       reading of release 1.1 they keep +75.4 ps at 800 ps; the +83.9 ps came
       from the router's own timing with its crosstalk allowance. The grade
       keeps release 1.1's bank clocking and counts the hold cells on the
       bank inputs.
     - Run 19's class lists, sign-off setup at SS and hold at FF on the
       grade, and ``make grade-hold-report``.
     - not a fault at sign-off: in run 21 the worst bank input has +182.9
       ps at SS, and 36 hold cells pad bank inputs (242 in release 1.1)
   * - G4
     - Pulling a gated branch earlier moves its captures into the failing
       band, which a count of paths within 141 ps alone misses.
     - low
     - The work is counted per endpoint class from a timing of release 1.1 at
       800 ps, 141 ps for ungated captures and 141 + d behind a branch moved
       by d.
     - The first run record of the grade, with both lists.
     - done: run 19 lists 532 failing endpoints by class and each failing
       gate's offset (at most 13.4 ps); moving branches traded captures for
       launches, so the grade moved none
   * - G5
     - The outline is fixed, so the cells may grow by at most about 2.9% of
       release 1.0's placed area before the floorplan check fails.
     - low
     - The bound is stated, and growth beyond it is a listed miss with its
       figure.
     - The floorplan check on the grade's placement.
     - fixed: the first trial placed at 54.06% (3.0% more area) and failed;
       the grade as built places at 52.84%, within 0.1% of release 1.0's cell
       area (run 20)
   * - P1
     - Nothing in sign-off can judge the read reuse: a reuse condition stuck
       so that no read is skipped keeps every port cycle and result bit, so
       release 1.1's bench passes and the mutant survives. A lost reset or
       write clear changes no port in any of its cases either.
     - high
     - The level has a testbench of its own of the same top, written from
       the specification, which counts read clock pulses per bank against
       the reference model and checks every served word against a shadow
       copy of the bank, with directed cases for reset, scan shift, a slot
       rewritten under an idle bank and writes next to reads. The project's
       mutant run of the reuse logic must see it fail.
     - ``make lp-own-bench`` and ``make lp-reuse-mutants``; the level's
       sign-off run with the testbench as an extra bench.
     - fixed, two mutants argued: run 27 catches 7 of the 9 reuse mutants;
       the lost reset clear (02) and the ignored decision-cycle write (04)
       are unobservable by the band's flow control, listed with reasons,
       not proved. The sign-off draw's three reuse mutants are caught with
       the level's bench (run 28)
   * - P2
     - The held flags and addresses are scan flops and the bank clock gates
       open in shift, so after shift a bank may hold the shifted-in word
       with its flag set, and functional traffic without a reset could be
       served that word.
     - low
     - The rule holds after reset only. The specification, the interface
       description and the level's integration notes require a reset after
       scan shift and before functional traffic.
     - The four-state reset simulation of the level's RTL and netlist, and
       the ``scan_shift`` case of the level's testbench (shift, reset, then
       a word read before the shift).
     - fixed: ``make lp-fourstate-rtl`` and ``lp-final-fourstate`` pass
       (2,285 results from an all-X start), and ``scan_shift`` passes with
       504 bank reads during the shift (run 27)
   * - P3
     - The plan's bank split left out the writes: 3,070 writes take about
       1.6 mW, so reuse saves about 7.9 mW, not more, and leaves about 1.0
       mW under the 40.5 mW goal.
     - low
     - The plan restates the split, and the first run record derives the
       saving from release 1.1's read and write clock pulses per bank.
     - Run 25, and the power goal at sign-off.
     - fixed: run 25 counts 30,191 read and 3,072 write pulses in release
       1.1's power run and derives a saving of 7.36 mW, an estimate of 39.99
       mW; the level measured 39.77 mW (runs 26 and 28)
   * - D1
     - The plan claimed no hold cells on the bank inputs from release 1.0's
       gate placement, while release 1.1 needed 242 there with the banks
       clocked 2 to 14 ps ahead at FF. Release 1.3, repaired by the cell
       tables alone, measured 14 to 18 ps and 2 cells, so the fault lies in
       the plan's wording.
     - low, not confirmed
     - The plan takes release 1.3's gate placement and figures, and the run
       record counts hold cells by endpoint class against release 1.3's.
     - The level's layout run record and hold at FF in sign-off.
     - closed: the signed-off layout has 243 hold cells against release
       1.3's 317, one of them on a bank enable; the south banks are clocked
       13 to 16 ps ahead at FF, the north banks 6 to 9 ps, and sign-off reads
       hold +6.6 ps at FF (run 35; the first layout, run 32, had 347 cells)
   * - D2
     - Applying 2.2:1 to the core and adding release 1.0's margins gives a
       die of about 195.6 x 90.7 um, 2.156:1, while the requirements fix the
       aspect at the die.
     - medium
     - The rule makes the die exactly 2.2:1, with a whole number of
       eight-row steps in the core and the starting utilization nearest 53%.
     - The specification's derivation, the floorplan check's aspect and
       utilization items, and the die area goal once locked.
     - closed for the level: ``make h2-outline`` derives a die of 194.832 x
       88.560 um (2.200:1, 53.32% at the start) from the RTL freeze and
       checks the frozen core; the floorplan check passes (52.67% placed)
       and sign-off's locked ``die_aspect`` goal reads 2.200 (runs 32 and
       35); the ``die_area_um2`` goal, 17,254 to 17,255 um2, is now in the
       locked limits and passes in the release run (run 39)
   * - D3
     - At ``s`` = 0, ``y`` = 100 and a warped row of 113, the window is rows
       86 to 114, so candidates 111 to 114 are valid and only 115 is cut. The
       point matches on a search cut short on one side, while the plan said
       that beyond 12 rows there is no match.
     - low
     - The search is whole within 12 rows of ``y + s``, cut short at 13 and
       14 rows, and without a match beyond 14, since candidate 0 then lies
       outside the window.
     - The level's integration notes, the specification's section *Search
       range at H = 2*, and the directed case ``band_window``.
     - closed: ``band_window`` puts the warped row 12 to 15 rows from ``y +
       s`` on each side; the model's trace shows the cut at 13 and 14 rows
       and no match at 15, and both testbenches pass on it (``make
       h2-directed``, run 33)
   * - D4
     - The band residency term ``B(i)`` waits for row ``y + s + V``, and
       ``V`` falls from 19 to 14, so ``T(i)`` and the latency figures differ
       from release 1.3's at every strip start.
     - low
     - The plan keeps the formula and states ``V`` = 14, and the level's
       latency figures come from its own bench run.
     - The level's bench, which checks every point against the schedule,
       and the level's latency row in the pending list.
     - closed as a finding, the target open: release 1.1's testbench checks
       every point of the level's cases against ``T(i)`` with ``V`` = 14;
       the first frame after reset measures 113 to 252 cycles against 113
       to 300 at ``V`` = 19, and the latency row of the pending list names
       the level (``make h2-latency-figures``, run 33)
   * - F1
     - At six banks a point whose centre candidate is invalid can carry a
       row count outside the 30 rows held, which turned the bank rotation
       past bank 5 and read a bank at random under random X (run 34). Patch
       04 counts such a point as band row 0, but the same select leaves the
       vector at ten banks (half-range 4), and the only guard was a
       random-X run of one case.
     - medium
     - The rule is an assertion, ``bank_select_in_range`` in
       ``checkers/reuse_premises.sv``, bound to ``rhe_warp``: at every point
       the band stage holds, the selected bank is below the bank count,
       whatever the half-range. The level's specification (section *Band*)
       and integration notes state that a derivative whose bank count is
       not a power of two needs patch 04's rule.
     - ``make h2-premises`` and ``make lp-premises`` (the level's testbench
       runs of releases 1.4 and 1.3 with the assertion bound), and ``make
       premises-broken`` on release 1.4's RTL without patch 04.
     - closed: 14 of 14 runs on each release with 0 failures (84,750
       points judged on release 1.4, 86,748 on release 1.3, where eight
       banks cannot fail it); without patch 04 the assertion fails 136
       times in ``slot_bits``; at half-range 4 (release 1.3's RTL with ten
       banks, ``make h4-bank-select``) it fails 40 times in
       ``slot_rewrite`` without the fix and holds with it (run 37).
   * - F2
     - Run 36 ran in two passes because the disk filled with earlier clones,
       so no uninterrupted five-level run existed, and its duration and disk
       use were unknown.
     - low
     - Earlier clones and build folders of this project freed first; the
       release's clean-clone run made in one pass, timed, with its peak disk
       use measured.
     - The clean-clone run of the release commit.
     - closed: the earlier clones and trial folders of this project (26
       GB) were deleted first; the clean clone of the release commit ran
       ``make signoff`` and ``make handoff`` for all five releases in one
       pass of 8,250 s (``make signoff`` 6,914 s), the clone peaking at
       18.8 GB (run 40)
   * - M1
     - A spare's output connects to nothing in the base, so the router may
       run M2 over its access points, and a metal-only fix, which holds
       every other net, then cannot reach the pin.
     - medium
     - While the base is routed, an M2 blockage of a VIA12 landing's size
       covers one access point of every spare gate's output; it is lifted
       before the final layout is written. A spare input is reached by
       cutting its tie wire. A project check on the routed base requires a
       free access point on every output.
     - ``make spare-access`` on release 1.5's final DEF, seen failing on a
       copy with one output covered (``make spare-access-broken``), and
       release 1.6's route with no held net released.
     - closed: blockages over the whole output pin left 481 router markers,
       and blockages wider than the landing left 15 outputs shut in by the
       corner rule; landing-sized blockages route clean and leave 2 to 6
       free points on each of the 480 outputs (run 41). The base routed
       without blockages also left every output a free point, so the check
       could not be seen failing on it. Release 1.6 routed its 11 nets with
       no held net released (run 42).
   * - M2
     - A rule tested on cost bits fires on values that the cost never takes,
       and the equivalence check, which compares next states from any
       matching register values, then fails or ends undecided.
     - medium
     - The rule is on ``s3_best_offset``, whose three bits hold 3 and -3
       exactly when bit 0 is set and bits 2 and 1 differ, so the compare and
       its two-gate form agree on all eight values. The ECO builds that form
       from spares.
     - ``make metal-range-end-gates``, the sign-off command's equivalence of
       release 1.6 with the patched RTL's synthesis, and ``make
       metal-equiv-final``.
     - closed: the gate form agrees on 8 of 8 offsets (and fails 2 of 8 on
       release 1.5's RTL); both equivalence checks end equivalent, the
       project's with a full proof and no undecided point (run 42).
   * - M3
     - Zero confidence keeps the state of the best candidate's entry, so the
       point's ``h`` is that entry's filtered height, not the previous
       frame's height at the point.
     - medium
     - The specification (section *Search*) and the level's notes state what
       changes (no step toward ``m``, the weight rule at ``conf`` 0,
       ``conf`` 0 in the result) and that the entry's state is kept. The
       model counts the points that change and how far ``r1`` and ``h``
       move.
     - The model's figures in the level's notes, and the patched cases in
       both testbenches.
     - closed: 221 of the workload's 5,120 results change (``h`` by up to
       846 mm, 282 mm on average); the directed cases with the best
       candidate at each range end pass on release 1.6 and fail on release
       1.5's RTL (run 42).
   * - M4
     - Under a rule on any neighbour cost of 17, a point on grid row 0 or
       row ``R - 1`` with ``kb = 0`` has ``conf`` 0 in every frame, so its
       weight falls to 0 with ``conf_min`` above 0 and its height never
       moves.
     - medium
     - The rule covers only the ends of the search range; a minimum beside
       an invalid neighbour keeps its confidence, and the specification
       says so.
     - Directed cases with ``kb = 0`` on the frame's first and last grid
       rows, with ``conf_min`` 0 and 96, in both testbenches.
     - closed: those points keep their base confidence on release 1.6, and
       the cases fail on a copy that zeroes every minimum beside a cost of
       17 (``make metal-directed``, run 42).
   * - M5
     - A fix on a later register of the confidence reaches only the result
       word while the filter still learns at full confidence, and a detour
       through an island 25 um away could cost 60 to 100 ps on its path.
     - low
     - The fix enters at the select that zeroes ``s4_score`` for a point
       with no match, an early signal. Release 1.5's record gives the routed
       slack of those paths and the distance to the nearest islands before
       release.
     - ``make spare-fix-paths`` and ``make metal-fix-paths``; release 1.6's
       timing at SS and FF in sign-off.
     - closed: on release 1.5 the ``s4_score`` inputs keep at least 179.9
       ps of setup at SS and 44.1 ps of hold at FF, the registers and gates
       lie 8.5 to 12.7 um from islands ``spare_0_5`` and ``spare_1_5``;
       after the fix through ``spare_1_5`` they keep 177.9 ps and 52.2 ps
       (runs 41 and 42).
