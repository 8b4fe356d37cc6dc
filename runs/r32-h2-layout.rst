Run 32: outline and first layout of the six-bank derivative
===========================================================

Release 1.4 is release 1.3's RTL copy with ``derivative/01-rtl.patch``
(``SEARCH_HALF_RANGE`` 2). Its first synthesis, on commit ``c560909`` plus the
level's patch, is its RTL freeze: 34,840 cells, 10,230 flops, 6.6% SLVT.

Outline
-------

``make h2-outline`` applies the specification's rule (section *Size and
floorplan*) to that netlist and compares the result with the core frozen in
``flow/settings_h2.tcl``:

::

    cells 34840, area 5646.0 um2, scan twins add 745.8 um2: Ac = 6391.8 um2
    6 banks of 8.36 x 33.6 um: Ab = 1685.4 um2
    core area at 53%: (1.06 Ac + Ab) / 0.53 = 15963.5 um2
     core height                  die   aspect                 core  core area start util
          82.080   190.080 x  86.400   2.2000   183.600 x  82.080    15069.9     56.14%
          84.240   194.832 x  88.560   2.2000   188.352 x  84.240    15866.8     53.32%
          86.400   199.584 x  90.720   2.2000   193.104 x  86.400    16684.2     50.71%
    chosen: core 188.352 x 84.240 um, die 194.832 x 88.560 um = 17254.3 um2, 2.2000:1, starting utilization 53.32%

The die is 9.1% smaller than release 1.3's (18,978.7 um2). The plan's
estimate was about 198 x 90 um: the measured ``Ac`` is 6,392 um2, not the
6,581 that the plan derived from release 1.0, so one step of 2.16 um less
came nearest 53%. The target fails on a settings file that freezes another
core (tried with 193.104 x 86.400 um).

The floorplan generalises release 1.0's bank placement to any even count: each
row holds face-to-face pairs, and with an odd count a row one more bank at the
west or east end (``bank_single_side``), its pins facing a channel of its
own. With eight banks it gives release 1.3's floorplan unchanged (the
floorplan DEF of release 1.3 rebuilt with the new script differs in no line
but the date). Release 1.1's pin table is spread over the new edges
(``flow/spread_pins.tcl``): the west pins moved at most 0.128 um from their
scaled places, the east 0.037 and the south 0.024, and the clock stands at
44.27 um, the middle of the west edge within a track.

Third bank's side
-----------------

Both sides were placed with every other setting equal (6 threads each; the
east trial from a settings file that only sets ``bank_single_side east``). The
slack at each bank's pins, by ``scripts/bank_paths.tcl`` at detailed
placement, in ps:

=============================  ========  ========  =========  =========  =========
Single bank                    Design    Read      Write      Write      Read data
                               WNS       address   address    data       out
=============================  ========  ========  =========  =========  =========
West, pins facing the pair     +35.9     +610.8    +520.3     +534.6     +390.2
East, pins facing the pair     +32.2     +613.2    +517.2     +506.4     +383.5
=============================  ========  ========  =========  =========  =========

The bank paths are far from binding on either side (by the bank's single
typical view, so estimates). West gives the better read data path to the
search (+6.7 ps at the worst bank), the better write data (+28.2 ps) and the
better design slack (+3.7 ps), for 2.4 ps less on the read address, so the
single bank stands west. Placed utilization was 52.61% (west) and 52.54%
(east).

Layout
------

::

    make h2-gds                      # 76 s with 8 threads, from the placed design
    make h2-check-floorplan          # every floorplan item passes, pin order included

Global routing ended with no overflow (the first routes overflowed on 1,543
gcell edges, three extra iterations cleared them); detailed routing left 0
markers and 0 antenna violations. The router's own figures by the cell
tables:

===============  ==========  ==========  ==========
Stage            Setup, SS   Hold, FF    Cells
===============  ==========  ==========  ==========
Tree             +24.8       +5.1        40,690
Global route     +26.3       +3.8        40,653
Final            +31.7       +3.8        40,653
===============  ==========  ==========  ==========

Hold cells by the class of the endpoints they pad (``make h2-hold-report``),
against release 1.3's run 26, as review finding D1 asks:

===============  ===========  ===========
Class            Release 1.3  Release 1.4
===============  ===========  ===========
bank_address     0            4
bank_enable      2            0
register_data    275          320
scan_input       40           23
total            317          347
===============  ===========  ===========

The south banks are clocked 12 to 14 ps at FF ahead of the registers that
launch their inputs, the north banks 2 to 4 ps (release 1.3: 14 to 18 ps),
and the worst bank input keeps +16.4 ps of hold at FF. SLVT cells are 7.8%
of the routed netlist (2,933 of 37,765), 63.7% of cell leakage at TT (make
``h2-leakage``; release 1.3 6.1% and 60.2%).

Sign-off figures of this layout
-------------------------------

Two partial runs of ``signoff/burrow_rhe_h2.toml`` read this layout before
the level's cases were complete: every layout, logic and timing check
(``--only size,equiv,rtl,...,goals``: 19 passed, antenna not applicable, goals
failing only for want of the bench's throughput figure), then ``--only
power,ir`` once the cases were in. Power by group at TT on the level's
workload run of the testbench, against release 1.3's run 26:

==========================  ===========  ===========
Group, mW                   Release 1.3  Release 1.4
==========================  ===========  ===========
``macro_power_mw``          21.92        16.81
``clock_power_mw``          5.08         4.79
``sequential_power_mw``     9.34         8.96
``combinational_power_mw``  3.43         3.06
``power_mw``                39.77        33.63
``leakage_power_mw``        1.07         0.81
==========================  ===========  ===========

The level's workload case is built by release 1.1's workload builder at
half-range 2 (5,537 ns of bench time), so the two runs do not carry the same
bank traffic, and the banks' group follows the smaller search as well as the
two banks fewer. The static drop is 0.418%
on ``VDD`` (at bank 3) and 0.509% on ``VSS``. The placed picture,
``doc/layout_h2_placed.png``, now shows run 35's layout, which stands on the
same floorplan.

Not checked here: the bench-based checks, which run 34 covers.
