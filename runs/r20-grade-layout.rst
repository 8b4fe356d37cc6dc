Run 20: the grade's layout at 800 ps
====================================

The 1.25 GHz grade was laid out anew from release 1.1's RTL copy in
``build/g1250`` (``make grade-place``, ``grade-cts``, ``grade-global-route``,
``grade-route``, ``grade-final``), with 8 threads, on commits ``d4509fa`` to
``d893abf``. Synthesis took the grade's constraints, so it mapped for 800 ps:
37,818 cells against release 1.1's 36,361, and an area estimate 1.6% larger.
Every trial below starts from the same netlist and floorplan. Ideas were
judged after the clock tree and after global route, and detailed routing was
started only with positive setup and no overflow. Figures are the router's
own, in ps at SS for setup and at FF for hold, unless a sign-off run is
named.

Trials
------

=====  ========================================  ========  ======  =========  ========  =========  ===============
Trial  Change                                    Placed    SLVT    Tree       Global    Routed     Outcome
                                                 util.     placed  setup      route     setup,
                                                                   /hold      setup     hold
=====  ========================================  ========  ======  =========  ========  =========  ===============
A1     release flow and hooks, banks one level   54.06%    7.8%    +2.7 /     -         -          utilization over
       lower in the tree                                           +1.0                            54%
A2     SLVT first in placement repair, then a    54.04%    7.0%    -          -         -          SLVT swapped out
       second repair without it                                                                    again
A3     SLVT in every repair, share cut to 15%    53.65%    15.0%   -58.8 /    -24.4     -          stopped
       after it, banks as in release 1.1                           +2.0
B      repair and reports by the cell tables     52.80%    9.6%    +23.8 /    +22.4     -          24 router
       alone, setup margin 15 ps                                   +5.8                            markers
C      M5 track inside each bank's pin column    52.80%    9.6%    +25.7 /    +23.2     +27.0,     sign-off FAIL:
       blocked                                                     +7.4                 +2.2       port buffers
D      a buffer kept at every port               52.84%    10.9%   +23.2 /    +18.5     +21.8,     SIGNOFF PASS
                                                                   +7.4                 +4.6       (run 21)
=====  ========================================  ========  ======  =========  ========  =========  ===============

Trials A1 to A3 timed with the release's sign-off aim
------------------------------------------------------

The release's hooks aim every repair and report at a reading about 60 ps
worse than sign-off's at SS (release 1.0: +26.0 ps in the router's summary
against +86.3 ps by the cell tables alone and +89.1 ps at sign-off). At 941 ps
that margin was free. At 800 ps it was not: in A1 the placement repair met it
with larger cells, and the placed cell area came to 7,225.2 um2, 3.0% over
release 1.0's 7,013.9 um2, so utilization reached 54.06% against the
floorplan check's 53% plus or minus one point (design review G5). A2 let the
placement repair take SLVT cells and then repaired again without them, which
swapped the critical SLVT cells out again (7.0% SLVT, 54.04%). A3 kept the
SLVT cells that repair chose and gave back those with most slack down to 15%
after each repair: placement met 53.65%, but after the tree the repair wanted
25.5% SLVT (4,552 cells given back) and left -58.8 ps, and after global route
it wanted 21.8% (2,997 given back) and left -24.4 ps. The aim, not the logic,
drove the share, so A3 was stopped before detailed routing. The endpoint
lists of A1 to A3 were overwritten by later trials and are not kept; the
repair log of A3's tree stage counts 1,593 endpoints under the aim's reading
before repair.

A1 also hung the banks' clock gates two levels up the tree instead of three,
from the plan's estimate that the bank inputs fail at 800 ps. Run 19 showed
that estimate came from the router's aim as well (sign-off's reading: +75.4
ps on the worst bank input of release 1.1 at 800 ps), so from A3 on the banks
hang as in release 1.1.

Trial B: repair by sign-off's reading
--------------------------------------

The grade's hooks (``tools/pnr_hooks_1250.tcl``) time every stage by the cell
tables alone, as sign-off does, and the grade's back-end settings give the
setup repair a margin of 15 ps in place of the aim, against the change from
estimated to routed parasitics. Placement then used 7,004.5 um2 (52.80%,
0.1% under release 1.0) with 9.6% SLVT, the tree stage ended at +23.8 ps and
global route at +22.4 ps with no overflow. Detailed routing stopped after six
rounds in 2.5 minutes with 24 markers, all on M4 at the pins of the outer
banks (0, 3, 4 and 7) on five nets: ``wdata_in[14]``, ``waddr_in[2]``,
``wdata_in[45]`` of the top row, ``wdata_in[54]`` of the bottom row, and
``rdata_out`` bits of banks 0 and 3 read at the far end of the row. The
router's note named fixed metal near the pins.

The routed DEF showed the cause. Each of these nets reaches a bank whose pin
column has an M5 track 24 nm inside it (the floorplan puts every pin column
midway between two tracks). ``wdata_in[14]`` of bank 4, for example, runs
north on the M5 track at x = 82.668 um from its driver below the bank's
corner and drops onto the pin at 82.692 um from there, so its via's M4
reaches 60 nm into the bank, where the bank's M4 supply stripes end 24 nm
behind the pins (short, end-of-line and spacing markers). Release 1.0 met the
same markers at banks 4 and 7 and cleared them in about nine minutes of
router passes.

Trial C: the inner track blocked
---------------------------------

The grade's floorplan blocks that M5 track along each bank
(``bank_inner_track_blocked``), so every pin is joined from the channel side
by an M4 stub, as the floorplan intends. Detailed routing ended in 58 s with
no marker and no antenna violation. The whole sign-off run on C (8 threads,
not recorded) gave setup +31.4 ps at SS and hold +2.6 ps at FF, and failed
one item:

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between:
            luma_valid, prev_valid, res_ready

Timed by the cell tables alone, the router's port buffering had left out 109
of the 110 inputs, whose budgets it judged easy (the message is quoted in
``tools/README.rst``), and three of
them feed logic directly. Two fixes were tried first and dropped: marking the
port nets untouchable left the hold repair unable to pad the input paths
(-39.7 ps at FF after the tree), and forbidding buffer removal in setup
repair changed nothing, because the buffers had never been inserted.

Trial D: a buffer at every port
--------------------------------

The grade's hooks ask the port buffering for a buffer at every port, as the
release's aim had. All 110 inputs and 72 outputs get a ``BUFx4``. Placement
met 52.84% (7,011.9 um2) with 10.9% SLVT, the tree stage +23.2 / +7.4 ps,
global route +18.5 ps, detailed routing 31 s with no marker, and the final
stage +21.8 ps / +4.6 ps. Hold cells by class (``make grade-hold-report``):

::

   bank_address          33        2.0
   bank_enable            3        0.2
   mixed                  2        0.1
   register_data        112        7.3
   scan_input            45        3.0
   total                195       12.7

Release 1.0 had 713, 242 of them on bank inputs. Timed by the cell tables
alone, the repair pads far fewer endpoints, and the banks' hold is met by
the 2 to 15 ps at FF that their early clock gives and by their input wiring.

=============================  ===============  ===============
Figure                         Release 1.1      Grade, trial D
=============================  ===============  ===============
Period                         941 ps           800 ps
Placed utilization             52.85%           52.84%
Routed cell area, router       7,383.5 um2      7,292.4 um2
Cell area, sign-off            7,296.8 um2      7,205.6 um2
Routed cells                   45,412           44,408
SLVT share, routed netlist     1.9%             10.9%
Hold cells                     713              195
Detailed routing               about 9 min      31 s, 0 markers
=============================  ===============  ===============

Run 21 is the recorded sign-off run of trial D.

Not kept or not checked
-----------------------

The endpoint lists by class of trials A1 to A3 were not kept. No trial moved
a gated clock branch or lent skew to a path: run 19 showed the branch
offsets to be small, and the repair by sign-off's reading closed the data
paths without them. Whether the 15 ps setup margin is more than needed was
not tried.
