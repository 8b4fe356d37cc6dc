Release 1.1 markers ECO
=======================

Release 1.1 sets a start-of-frame marker (result bit 36) and an end-of-line
marker (result bit 37) in the result word. It is built as an ECO on the routed
database of release 1.0 (commit 913fe00). The release 1.0 sources stay frozen
in the checkout, so ``make`` still rebuilds release 1.0's database from them
unchanged. Every change of release 1.1 stands in this folder as a patch.

=====================  ==========================================================
Patch                  Contents
=====================  ==========================================================
``01-rtl.patch``       ``rtl/rhe_output.sv``: the column count and the two marker
                       registers at the output register
``02-model.patch``     ``model/``: the markers in the reference model and its
                       self-tests
``03-bench.patch``     ``tb/`` and ``tests/`` (not ``tests/cases``): the
                       testbench's marker checks
``04-cases.patch``     ``tests/cases``, generated from the patched model by the
                       patched case generator; write it again, never edit it
``05-doc.patch``       ``doc/spec.rst``, ``doc/interface.rst`` and
                       ``doc/integration.rst`` of release 1.1
=====================  ==========================================================

Apply the patches with::

   make eco-src

This copies the committed files of ``design.json``, ``rtl/``, ``model/``,
``tb/``, ``tests/``, ``doc/``, ``scripts/`` and ``constraints/`` to
``build/eco/markers/src`` and applies every ``*.patch`` of this folder in name
order with ``patch -p1`` and no fuzz. It stops at the first patch that does
not apply. It then writes ``build/eco/markers/design.json``, which names the
copy's files from the project's root for the ECO's sign-off configuration
(``signoff/burrow_rhe_eco.toml``). Set ``ECO_ROOT`` to keep a copy of your own
elsewhere under ``build/``. The later steps of the ECO, from the synthesis of
the patched RTL on, read the copy and never the checkout.

From the copy on, ``make eco-final eco-gds`` builds release 1.1's layout on
release 1.0's routed database (``build/route/6_final.odb``) in
``build/eco/markers``: the synthesis of the patched RTL, the cones of the
changed registers (``scripts/eco_cones.py``), their placement and routing
(``flow/eco_patch.tcl``, with ``scripts/eco_splice.py`` between its scratch
routing and the final read), and the GDS. ``make handoff`` builds its views,
and ``signoff/burrow_rhe_eco.toml`` signs it off.

To change a patch, apply the patches to a worktree of the release commit,
edit the files there, and write the patch again with ``git diff`` over its
own paths. Check that every patch still applies with ``make eco-src`` into a
copy of your own.

The ``faults/`` folder holds patches with a deliberate bug, each applied on top
of release 1.1's RTL by the bench's fault runs (``make eco-bench-faults``),
which must fail. ``make eco-src`` takes only the patches in this folder
itself, so a fault never enters release 1.1.

The ``mutants/`` folder holds seven mutants of the marker logic, deliberate bugs
of the same kind. ``make eco-marker-mutants`` applies each to a fresh copy and
requires every one of them to fail the testbench runs of ``design.json``.
