Bench cases for the review findings and the surviving mutants
=============================================================

Two sign-off runs of the groups that read only the sources (bench, mutants
and coverage) judged the bench with its new directed cases, on the RTL of run
full4, which is unchanged. Both ran with ``-j 4`` into their own output
folders.

Run tests2 took the bench of commit dbf98eb::

    PASS  mutants      2 of 2 items passed, 616 s
            note: survivor 26 (all): rtl/mle_slot_flags.sv:86: 'clear_here && clear_fresh' stuck at 0, ...
            note: survivor 28 (all): rtl/mle_slot_flags.sv:73: the value after 'in_use_q[set][way] <= 1'b1;' stuck at 0, ...
            note: survivor 100 (control): rtl/mle_renumber.sv:334: u_pipeline.u_renumber.below_floor stuck at 1

Mutant 103 was caught by ``test=registers``. Mutant 26 survived, although
the same change made by hand to every slot failed ``test=order``. The
mutated netlist shows that the check takes out the clear of one slot only,
way 2 of set 14, and the case had put its entry in a random set. Mutant 28
takes out the in-use set of way 3 of set 142. ``test=overflow`` had caught it
in run full4 and stopped doing so once the kept-entry case at its start moved
the keys of the later phases.

Commit adbdbd0 places the fresh-clear case's entry in way 2 of set 14 and
posts five keys of set 142 in ``test=overflow``. Run tests2b took the bench
of that commit::

    PASS  bench        16 of 16 items passed, 165 s
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 588 s
            note: survivor 100 (control): rtl/mle_renumber.sv:334: u_pipeline.u_renumber.below_floor stuck at 1
    SIGNOFF PARTIAL mle (not signed off): 3 passed

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run full4
     - Run tests2
     - Run tests2b
   * - 26, fresh clear of way 2 of set 14
     - survived
     - survived
     - caught by ``test=order``
   * - 28, in-use set of way 3 of set 142
     - caught by ``test=overflow``
     - survived
     - caught by ``test=overflow``
   * - 100, ``below_floor`` held at 1
     - survived
     - survived
     - survived
   * - 103, ``update_request`` held at 0
     - survived
     - caught by ``test=registers``
     - caught by ``test=registers``
   * - all, caught
     - 29 of 30
     - 28 of 30
     - 30 of 30
   * - control logic, caught
     - 18 of 20
     - 19 of 20
     - 19 of 20

Coverage in run tests2b is 99.85% of lines and 99.61% of branches, against
99.85% and 99.41% in run full4. Why mutant 100 cannot change an output is
argued in "Sakata-MLE design review", section Surviving mutants.

``make bench`` on commit adbdbd0 passes all twelve runs in 23.4 s of wall
time in the simulator that sign-off uses. With another sign-off running
beside it, commit 2a4c217 took 29.7 s and commit 28cb5a9, before the new
cases, 28.8 s. The case of each finding V1, V2, V3 and V12,
both halves of V11, and mutants 26 and 103 were also seen to fail on a copy
of the RTL with the rule or the mutant put in by hand. ``make bench-v3-fails``
passed, with the engine's assertion firing 483 ns into ``test=overflow``.

In the four-state simulator, ``test=order``, ``test=registers`` and
``test=overflow`` end in BENCH PASS with the same figures (post_ready low 41
cycles after the ``SEQUENCE`` request, 4 posts refused and 4 applied after).
Every run there also reports failed concurrent assertions of
``mle_pipeline`` and ``mle_renumber`` at 250 ps and 1,317 ps, before the reset
synchronizers have a known value, so the four-state bench target of
``tools/bench.mk`` judges each run as
failed. The bench of commit 28cb5a9 shows the same 11 reports in
``test=latency``, so they do not come from the new cases.

The assertions were enabled by ``disable iff (!rst_n_sync)``, which does not
disable them while the synchronizer reads X. They now use
``disable iff (rst_n_sync !== 1'b1)``. With that change, the four-state
bench target passes all twelve runs in 38 s, ``make bench`` passes them in the
two-state simulator, and ``make bench-v3-fails`` still sees the kept-handle
assertion fire at 483 ns.

Not run in runs tests2 and tests2b: gate simulation and every sign-off group
that needs a layout.
