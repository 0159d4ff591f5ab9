Release 2.0
===========

Release 2.0 is the function of release 1.1, with ECO 1 rolled into ``rtl/``
and ``tb/``, laid out anew from synthesis with spare cell groups so that the
next fixes can be made in metal alone.

Release 1.1 from its tag
------------------------

``make release-1.1`` clones the repository at tag v1.1 (commit 180e9b7)
into ``build/release-1.1`` and runs that release's own ``make signoff``
there: the 1.0 layout from synthesis, ECO 1 on it, the views and the whole
sign-off of ``signoff/mle_eco1.toml``, then its own checks. We ran it once
from a fresh clone of commit 65c80b9 into an empty build folder (run
``release_1_1_rebuild``). No other layout or sign-off run shared the
machine. Testbench runs of up to four cores did, and so did two runs of
the mutant check, one with ``--seed 2``, at four cores each. The sign-off
ended::

    PASS  lock, placement, size, grid, structure, design, macros, bench,
          crossings, equiv, electrical, parasitics, slack, corners, frozen,
          coverage, mutants, gatesim, lvs, rtl, power, routing, drc, ir,
          exceptions, constrained, clocks, sdc, goals, record
    SIGNOFF PASS mle_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every own check of release 1.1 passed::

    PASS: every rail and every clock buffer within its limit
    VIEWS CHECK PASS: 0 faults
    FIGURE clk_insertion_mean_ps 282.9
    FIGURE clk_skew_ps 43.7
    SCAN SHIFT PASS

``make release-1.1`` ended with status 0 after 1 h 44 min 33 s (the
sign-off alone took 72 minutes, against 56 in run release_1_1, with the
runs above beside it). The ``record`` group found all 22 figures within
their bounds of run eco1_record, and the clock figures equal those of the
README. The 1.0 final DEF of the build equals, apart from its header, the
1.0 final DEF that an earlier build of the same flow left on this machine.
