Run 38: first release run of release 1.4, superseded
====================================================

The sign-off command's release run on the level's configuration, with the
die area goal in the locked limits, started on commit ``65f8a10``:

::

    signoff run signoff/burrow_rhe_h2.toml --release -j 8 --out build/h2/signoff_release

The layout is run 35's, unchanged: the level's final DEF is byte for byte the
one that run 35 signed (sha256 ``ecae008eca52c24c...``), since the commits
after run 35's sources change documents, checks and make files only.

While it ran, the working tree took the changes of commit ``ce08514`` (the
bank select at half-range 4, a make step and documents; no file that the
sign-off command reads for this level), so this run does not stand for a
clean commit. It ended, after 11 min 42 s:

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       69 of 69 items passed, 0 s
    SIGNOFF PASS burrow_rhe_h2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of record is run 39, on ``ce08514`` with a clean working
tree, which the release commit is.
