Hand-off excerpts
=================

This folder takes the report excerpts of each revision's release run, ``cac.rst`` for
the base, ``cac_final.rst`` for the final revision, and ``cac_mbist.rst`` and
``cac_final_mbist.rst`` for the test revisions. Each is written by
``scripts/handoff_excerpts.py`` from the revision's sign-off folder and hand-off views::

    make -f flow/handoff.mk handoff-excerpts REVISION=base SIGNOFF_DIR=build/signoff/cac COMMIT=<commit>

The commit is the one that the sign-off run built. The script fails on a missing report
or a section that it cannot read, and on views that were not written from the layout
that the run signed off.
