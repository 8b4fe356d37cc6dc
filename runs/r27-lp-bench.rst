Run 27: the level's own testbench and the reuse mutants
=======================================================

Release 1.1's locked testbench sees only the ports, and a reuse fault that
costs only power (a read never skipped, a lost reset or write clear) changes
no port cycle (design review, P1). The level therefore has a testbench of its
own of the same top, ``lowpower/bench/burrow_rhe_lp_tb.sv``, written from the
specification without the RTL change at hand. It keeps release 1.1's checks
of every result word and port cycle, and adds:

* each bank's read clock pulses, and the sequence of addresses it reads,
  against the reference model's for the same stimulus, counted from the last
  reset;
* every word written against the band row that the testbench sent, and a
  shadow copy of each bank built from the writes;
* every served word against the shadow copy: each real read's data, and for
  a skipped read the word at the bank's output at the point's issue edge.

The bank model ``lowpower/bench/fakeregfile_128x64.sv`` behaves as release
1.1's and reports each clock edge to a monitor package, which only the
level's testbench turns on; the sign-off configuration names it as the
bank's model and the testbench as an ``[[extra_bench]]``. The bank request
lists come from the level's model (``lowpower/gen_cases.py``, generated into
``lowpower/cases``), and release 1.1's cases give the streams.

Runs
----

On commit ``3227b31``::

    make lp-model-tests lp-own-bench lp-own-sizes lp-reuse-mutants

================================  ======  =========================================
Run                               Result  What it reaches
================================  ======  =========================================
workload, stalls, frame,          pass    release 1.1's cases; 14,929 of 30,199
outer_strip, backpressure,                requests real on the workload
res_ready
reset (``+reset_edges=5``)        pass    reset in mid-traffic
scan_shift                        pass    64 cycles of shift with 504 bank reads,
                                          then reset, then a word read before the
                                          shift
reset_repeat                      pass    words read before a reset read again
                                          after it (6 banks)
slot_rewrite                      pass    a held word's slot rewritten while its
                                          bank reads nothing (write 994 edges
                                          before the read)
slot_bits                         pass    reads one address bit (5 or 6) away
                                          from a held word with other data (277
                                          and 114)
held_neighbours                   pass    writes one address bit away from a
                                          held word, for every bit
write_before_read                 pass    a write of a held word 3 edges before
                                          its read, the closest the band allows
write_behind_read                 pass    a write of a held word 2 edges after
                                          its read
h2, h4 (``run_sizes.sh``)         pass    workload and slot_rewrite at search
                                          half-ranges 2 and 4
model self-tests                  pass    25 of 25
================================  ======  =========================================

The 14 runs take 5.8 s together and the bench builds in about 35 s.

Reuse mutants
-------------

``make lp-reuse-mutants`` applies each of the nine mutants in
``lowpower/mutants`` to a fresh copy of the level's RTL and runs the level's
testbench on it (397 s):

==============================  ========  ====================================
Mutant                          Verdict   Runs that fail
==============================  ========  ====================================
01 reuse never                  caught    all 14
02 reset keeps the hold         survives  none
03 write keeps the hold         caught    slot_rewrite, write_before_read,
                                          write_behind_read
04 decision-cycle write         survives  none
   ignored
05 address bit 6 ignored        caught    slot_bits
06 hold never set               caught    all 14
07 request from the head        caught    all 14
08 any write clears             caught    11 of 14
09 write compared with the      caught    slot_rewrite, slot_bits,
   request                                write_before_read, write_behind_read
==============================  ========  ====================================

The two survivors are listed with their reasons in
``lowpower/mutants/survivors.txt``, and the target fails on any other
survivor. Both are argued from the band's flow control and from what the
runs measured, not proved:

* 02: every read after a reset is of a band row written since the reset,
  and that row's write of all 24 words of its slot ends any hold of the word
  before the point can be decided, so a lost reset clear changes no read
  pulse and no served word. The reset clear only matters together with a
  lost write clear.
* 04: a write of a held word lands no closer than 3 edges ahead of a read of
  it. Residency waits for a row's last beat, which is written one edge after
  it is taken, and the point issues on the fourth edge after that beat;
  retirement keeps the writes of a replacing row behind the last read of the
  old one. So no write falls in the decision cycle, and the guard against one
  is never exercised.

Before ``slot_bits`` was rewritten, mutant 05 survived as well: the old case
never read a word one bit 6 away from a held word while the hold lasted,
because the frames between its reads rewrote every slot. The testbench now
counts such reads and fails a ``slot_bits`` run that has none of bit 5 or of
bit 6.

The sign-off command's own mutant draw on the level's RTL picks three
mutants in the reuse logic (a write clear stuck off, and the held flag and
address loaded on the wrong condition). With release 1.1's bench alone they
survive, as P1 expects (run 26: 28 of 30 and 16 of 20). With the level's
bench added they are caught: 29 of 30 and 18 of 20, the survivors being
release 1.1's own (24, 94, 108). At a release the command counts the
design's own bench alone, which still meets the bars.

Checks seen to fail
-------------------

Each check of the level's testbench was run once on a bad input: release
1.1's RTL, which never skips, fails the count and sequence checks (3,481
pulses on bank 0 against the model's 1,691); a bank model that serves a stale
word on a skip fails the served-word check; a bank model that writes to a
wrong address fails the write check; a monitor left off, or a bank index
that cannot be parsed, fails every run; and each directed case fails its
own reach check on a case that does not reach its condition.

Not checked
-----------

The level's testbench starts from a copy of release 1.1's, whose file is
locked, so 1,809 of its lines are release 1.1's stream drivers and checkers.
It has not been run with cell delays: it expects the bank clock edges at the
instants of ``core_clk``'s. A release 1.1 case whose streams change would
leave its generated bank list stale; ``lowpower/gen_cases.py`` must then be
run again.
