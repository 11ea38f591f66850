.. ===========================================================================
.. ci_clean_clone.rst    CI in a clean clone with an empty build folder
.. ===========================================================================

=============================
CI in a clean clone
=============================

``.ci/run`` was run in a fresh clone of commit 99bc0a4 with an empty
build folder, an empty HOME and six threads, while another eight-thread
placement run shared the machine. Every step passed in 19.5 minutes.

The following table lists the steps and their results.

============  =============================================  ===================
Step          Checks                                         Result
============  =============================================  ===================
ci-model      model self-test                                28 tests, OK
ci-function   signoff lock, design, bench, coverage,         PASS in each,
              mutants                                        SIGNOFF PARTIAL
ci-sims       OCC simulation, four-state reset simulation    402 and 32 passed
ci-flow       synthesis to global placement, timing,         all pass
              utilisation and floorplan checks
ci-early      signoff --early on the placed database         lock, exceptions,
                                                             constrained, sdc,
                                                             placement pass
ci-scan       scan flush of the 16 chains                    16 passed
============  =============================================  ===================

The function checks took 100 s (bench), 102 s (coverage) and 328 s
(mutants). The early run took about 4.5 minutes. The closing line was:

.. code-block:: text

   6 passed, 0 failed

The run was repeated on commit 3d7b281, after the clock trunk and record
commits, on eight threads while one six-thread clock tree run shared the
machine. It passed again (6 passed, 0 failed) in 19 minutes.

The run was repeated on commit 2336248, with the channels cleared, the
read side in the north strip and the hand-built clock tree, on six threads
pinned to seven cores while an eight-thread detailed routing run shared the
machine. It passed (6 passed, 0 failed) in 25.2 minutes.

The run was repeated on commit cf6319f, after the routed layout, the
pending list and the scan simulation's unit delay, on six threads pinned
to seven cores while an eight-job sign-off run shared the machine. It
passed (6 passed, 0 failed) in 23.2 minutes.

The run was repeated on commit 4d8fa0e, with the buffered channels, the
port buffers, the hold and ECO stages and the padded north strip, on six
threads while an eight-thread routing run shared the machine. It passed
(6 passed, 0 failed) in 17.5 minutes.
