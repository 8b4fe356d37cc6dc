burrow-rhe timing constraints
=============================

burrow-rhe has one clock, ``core_clk``, and every port is registered next to
its pin. The block is timed in two modes: ``func`` at 941 ps (1.0625 GHz at SS,
0.63 V, 100 C), and ``shift`` at 10 ns for the scan chains. Each mode has one
top SDC, which sets the period and the scan enable and then reads the files
for the clock, the port drivers, each stream and the reset. All times are in
ps and all capacitances in fF, the units of the ASAP7 libraries.

=============================  ==============================================
File                           Content
=============================  ==============================================
``burrow_rhe_func.sdc``        top of the ``func`` mode
``burrow_rhe_shift.sdc``       top of the ``shift`` mode, with its port budgets
``core_clk.sdc``               clock, uncertainty, derates, fanout limit
``ports.sdc``                  drivers of the inputs, loads of the outputs
``luma.sdc``                   luma stream budgets (``func``)
``prev.sdc``                   previous-band stream budgets (``func``)
``result.sdc``                 result stream budgets (``func``)
``scan.sdc``                   scan pin budgets (``func``)
``reset.sdc``                  bound on the reset pin, both modes
``burrow_rhe_1250_func.sdc``   top of the 1.25 GHz grade's ``func`` mode
``burrow_rhe_1250_shift.sdc``  top of the grade's ``shift`` mode
=============================  ==============================================

A top SDC finds the other files in its own folder, so you must read it where it
lies in ``constraints/`` and not from a copy elsewhere.

Clock
-----

``core_clk`` has a period of 941 ps in ``func`` and 10000 ps in ``shift``. The
uncertainty is 28 ps for setup and 8 ps for hold in both modes, the
specification's figures. It covers jitter and margin but not skew, since the
clock is propagated once the tree is built.

Every cell and net delay carries a derate of 5% each way (0.95 early, 1.05
late), for on-chip variation. The bank macro ``fakeregfile_128x64`` has a
single Liberty view, which stands in for the typical corner at SS and FF too.
Its cell delays (clock to read data) are therefore derated by 10% each way
(0.90 and 1.10), on its library cell, so that every bank instance takes it.
Its setup and hold checks are not derated. Timing figures that pass through a
bank are estimates for the same reason.

``set_max_fanout 40`` applies to the whole design. The specification limits
register fanout to 40 sinks after routing with the clock and the scan enable
excepted. The SDC limit also binds the clock tree and the scan enable tree, so
the flow must buffer both.

Port budgets
------------

Every input is driven by a ``BUFx4_ASAP7_75t_L``, the clock included, and every
output drives 5 fF. The input and output delays count from the mean clock
arrival at the registers, not from the clock pin. Each set_input_delay and
set_output_delay uses the words that ``at_mean_arrival core_clk`` returns (from
the sign-off installation's ``sdc.tcl``). Before the clock tree these are
``-clock core_clk``. Once ``clock_tree_built`` is 1, they add a
``-reference_pin`` at the register whose clock arrives nearest the mean, so a
budget neither gains nor loses the insertion delay of the tree. The skew of the
port registers from that mean is held by sign-off to 5% of the period or 30 ps.

The specification's limits give the budgets by port prefix. Each prefix has
one figure for inputs and one for outputs, and a port takes the figure of its
own direction. The ready signals therefore bind as the requirements state:
``luma_ready`` and ``prev_ready`` are outputs with 423 ps, and ``res_ready`` is
an input with 423 ps.

==========  =====================  ====  ======  =========  ======
Prefix      Ports                  Dir   Budget  Of period  Inside
==========  =====================  ====  ======  =========  ======
``luma_``   ``luma_valid``,        in    376     40%        537
            ``luma_data``
``luma_``   ``luma_ready``         out   423     45%        490
``prev_``   ``prev_valid``,        in    470     50%        443
            ``prev_data``
``prev_``   ``prev_ready``         out   423     45%        490
``res_``    ``res_valid``,         out   470     50%        443
            ``res_data``
``res_``    ``res_ready``          in    423     45%        490
``scan_``   ``scan_in``            in    470     50%        443
``scan_``   ``scan_out``           out   470     50%        443
==========  =====================  ====  ======  =========  ======

The budget is the time that the logic outside the block takes, in ps, and
``Of period`` is that share of 941 ps, rounded down. ``Inside`` is what is left
for the path between the pin and its register after the setup uncertainty
(941 - budget - 28), out of which the register's setup time or clock-to-output
delay and the pin buffer must come. Every port has a minimum delay of 0, so the
outside logic is assumed to change its output right at the mean clock edge.
The path from an input pin to its register must then be longer than that
register's hold time, its skew from the mean and the 8 ps hold uncertainty,
which the flow's hold repair must ensure.

``scan_en`` has the ``scan_`` budget too, although case analysis holds it in
both modes, so that it stays constrained wherever the flow leaves it free.

In ``shift`` every port except the clock and the reset has a budget of 4000 ps
each way, 40% of the 10 ns period, which leaves 5972 ps inside.

Exceptions
----------

The SDC has no false path between clocks, no multicycle path and no false path
that covers a whole port or clock. Each exception has its reason in a comment
right above it.

================================================  =====  ==========================================
Exception                                         Mode   Reason
================================================  =====  ==========================================
``set_case_analysis 0 scan_en``                   func   functional operation keeps ``scan_en`` low,
                                                         so every flop takes its functional input
``set_case_analysis 1 scan_en``                   shift  shift holds ``scan_en`` high, so every flop
                                                         takes its scan input and every clock gate
                                                         is open
``set_max_delay 941 -ignore_clock_latency``       both   the reset pin is asynchronous and feeds only
``-from core_rst_n``                                     the synchroniser's first stage
``set_false_path -hold -from core_rst_n``         both   an unclocked pin has no hold window
================================================  =====  ==========================================

``core_rst_n`` has no input delay, so it is timed as an asynchronous input. Its
path to the first synchroniser stage is bounded to 941 ps from the pin,
whatever the clock latency, which is the specification's longest maximum delay.
That keeps the pin within one cycle of the synchroniser, so the reset edge
counts of the specification (section *Reset*) hold when they are taken from the
pin. A sample taken one edge early or late moves the reset by one cycle, which
the synchroniser allows for, so the hold check is cut. The same bound applies in
``shift``, where the 4 ns port budget does not, because the pin has no clock.

The 1.25 GHz grade
------------------

Release 1.2 is the same block at 800 ps (1.25 GHz at SS, 0.63 V, 100 C). Its
two top files set the period and the reset bound and then read the files
above, so every budget, derate and limit is the release's unless named here.

============================  ===========  ============  ===========================================
Item                          Release 1.1  Grade         Reason
============================  ===========  ============  ===========================================
``core_clk`` in ``func``      941 ps       800 ps        the grade's clock
Setup and hold uncertainty    28 and 8 ps  28 and 8 ps   jitter does not shrink with the period
Derates                       5%, banks    5%, banks     on-chip variation is the same silicon
                              10%          10%
Port budgets                  see above    unchanged     the wiring and logic beyond the pins do not
                                                         speed up with the clock
Reset bound                   941 ps       800 ps        one functional period, ``reset_bound``
``shift``                     10 ns, 4 ns  unchanged     the tester's clock
============================  ===========  ============  ===========================================

The port budgets stay in picoseconds, so the grade leaves less inside the
block (800 - budget - 28):

==========  =====================  ====  ======  =========  ======
Prefix      Ports                  Dir   Budget  Of period  Inside
==========  =====================  ====  ======  =========  ======
``luma_``   ``luma_valid``,        in    376     47%        396
            ``luma_data``
``luma_``   ``luma_ready``         out   423     52%        349
``prev_``   ``prev_valid``,        in    470     58%        302
            ``prev_data``
``prev_``   ``prev_ready``         out   423     52%        349
``res_``    ``res_valid``,         out   470     58%        302
            ``res_data``
``res_``    ``res_ready``          in    423     52%        349
``scan_``   ``scan_in``            in    470     58%        302
``scan_``   ``scan_out``           out   470     58%        302
==========  =====================  ====  ======  =========  ======

``res_ready`` enables the output register within the cycle, and at 941 ps it
had 134.8 ps of slack, which leaves about -6 ps at 800 ps in the same layout.
It is therefore the port class that the grade's layout must close, with a
short fan-out from the pin. The register-to-register margin shrinks by 141
ps, the difference of the periods, and sign-off's bound on the skew of the port
registers from their mean becomes 40 ps, 5% of 800 ps.

The grade's sign-off configuration, ``signoff/burrow_rhe_1250.toml``, reads
these two files and takes the static drop with each bank at 1.77 mW, the
specification's 1.5 mW scaled from 1.0625 to 1.25 GHz with the access rate.

The low-power version
---------------------

Release 1.3 reads release 1.1's two top files, ``burrow_rhe_func.sdc`` and
``burrow_rhe_shift.sdc``, unchanged: 941 ps, every budget, derate, limit and
the reset bound as above. Band read reuse adds no exception. The read clock
gate's enable now comes straight from a register in each bank
(``read_enable``), so the gate's enable path starts at that register and is
timed like any other register path, and the decision that feeds it is timed
in the cycle before. Its sign-off configuration,
``signoff/burrow_rhe_lp.toml``, takes the static drop with each bank at the
specification's 1.5 mW.

Reading the constraints
-----------------------

Synthesis and the layout flow read ``burrow_rhe_func.sdc``. Sign-off reads each
mode's top SDC from the project's root. All of them must be able to source the
files beside it and ``/opt/signoff/sdc.tcl``. The flow reads the SDC before the
clock tree, and must read it again after the tree is built and before timing
repair, with ``clock_tree_built`` set to 1, so that the port budgets move to the
reference pin.

Sign-off configuration
----------------------

``signoff/burrow_rhe.toml`` includes the specification's limits and names the
design, the two modes with their top SDCs, and the files that the flow
produces. The bank is the kit's macro with the project's own simulation model,
because the kit's model has other ports than its LEF and Liberty.

The scan flops and chains are added in layout, so they are listed as inserted
logic: ``scan_en`` is held at 0 when the final netlist is compared with the
RTL, and ``scan_in`` and ``scan_out`` are not compared. The reset pin is listed
as a crossing of the scheme ``reset`` in ``func``, where the check finds the
two-flop synchroniser. ``shift`` needs no entry, because ``scan_en`` selects the
scan input of every flop there, and sign-off does not search a mode that only
shifts. An entry for it would match nothing and fail. Power is taken from the
workload run of the testbench.

Open items
----------

``signoff/pending`` lists every item that is known not to pass yet, with its
reason and figure, and a row is removed once its item passes. The
requirements' latency of at most 17 cycles, constant, from the completing luma
beat cannot be met at one point per cycle (see the specification, section
*Throughput and schedule*). It stands there as a miss under the key ``latency``,
with the range that the workload run measures.
