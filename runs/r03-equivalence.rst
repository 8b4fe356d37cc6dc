Run 03: equivalence of the placed netlist with the RTL
======================================================

The placed netlist was first compared with a reference that synthesis writes
from the RTL for the proof (make equiv-rtl). That run ended undecided after
43 minutes::

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation
   used up its share at 2518 s; no-proof no relation between the registers
   was found

Diagnosis: the reference held undefined values from two reads past the end of
packed arrays in the census unit: the pair sums, indexed by a 5-bit beat
counter over 20 entries, and each grid row, indexed by a 6-bit column over 40
entries. The indices never pass the end in operation, but an undefined value
in the reference left 9,235 of its registers without a relation.

Fix (commit ``dc0fcb8``): both arrays are padded with zeros to the range of
their index, so every read has a defined value. The function in operation is
unchanged, and the testbench passed all its runs after the change.

========================  ==================  ==================
Reference                 Before              After
========================  ==================  ==================
RTL, as synthesis reads   undecided, 43 min   equivalent, 25 s
========================  ==================  ==================

CI now runs this proof on the placed netlist at every landing.
