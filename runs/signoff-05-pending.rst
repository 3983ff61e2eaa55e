signoff-05: the speed grade's sign-off with its miss on the pending list
========================================================================

The speed grade misses its plan's placed bar (run record place-04), and commit 52677e3
lists that miss in ``signoff/pending`` under the project's own key
``placed_bar_final_mbist_141``, with its figure and cause. Sign-off reads that file for
every configuration, so the grade's whole sign-off ran again with the row present, once
as ``make signoff`` runs it and once with ``--release``, on run release-1.2's build (the
grade's routed DEF as released) with 52677e3's configuration::

    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cac_final_mbist_141: 31 passed; not applicable: rebuilt, levels, faults   (--release)

A row under a key without a colon is the project's own, so it covers none of the
command's checks and leaves both verdicts as they were. The record check passes 23
items and so found the grade's figures as run release-1.2 recorded them in
``runs/signoff.csv``. In that run's own ``make signoff`` the check was not applicable,
since the run wrote those figures.

The other four configurations were not run again with the row. Its key names none of
their checks either.
