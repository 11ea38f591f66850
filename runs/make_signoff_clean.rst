.. ===========================================================================
.. make_signoff_clean.rst    make signoff from a clean checkout
.. ===========================================================================

=================================
make signoff from a clean checkout
=================================

``make signoff THREADS=6`` was run in a fresh clone of commit 54d4ae5 with
an empty build folder and an empty HOME, while other runs shared the
machine. It built every stage from synthesis to GDS, ran the sign-off
command on the result and then the own checks and the hand-off views. It
took 149 minutes (506 minutes of processor time).

The following table lists the steps and their results.

======================  ==========  ===============================================
Step                    Result      Detail
======================  ==========  ===============================================
signoff-command         passed      SIGNOFF OPEN, every failure on the pending list
signoff-clocks          FAILED      lclk skew over 0.6 ns, as in run record
                                    "Routed layout"
signoff-ports           FAILED      fast-corner hold at the fe and fill outputs
                                    against the partners' trees
signoff-scan            passed      16 of 16 chains
signoff-occ             passed      402 trigger phases
signoff-reset           passed      32 checks
signoff-utilisation     passed
handoff                 passed      abstract and nine timing models
======================  ==========  ===============================================

The sign-off command's closing line was:

.. code-block:: text

   SIGNOFF OPEN iprx (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

The record check passed (18 of 18 items), so the rebuilt layout gave the
figures of runs/signoff.csv. The command marked lock, frozen, rebuilt,
levels and faults as not applicable in this run. make's own closing line was
``6 passed, 2 failed``, and it exited 1 because of the two own checks
above.
