Mutant check with seed 2
========================

The mutant check of sign-off draws 30 mutants over all modules and 20 more in
control logic. A draw with another seed gives other mutants, so we ran seed 2
on commit 98d77c1, from the checkout's root::

    signoff run signoff/mle.toml -j 4 --only mutants --seed 2 --out build/signoff/mutants_seed2

    PASS  mutants      2 of 2 items passed, 674 s
            note: survivor 1 (all): rtl/mle_pipeline.sv:690: 's4_hit_q[way] & s4_older_q[way][4 + slot]' stuck at 0 ...
            note: survivor 10 (all): rtl/mle_renumber.sv:216: u_pipeline.u_renumber.source[1] stuck at 0 in 'slot_sequence[slot][31:30] == source' ...
            note: survivor 13 (all): rtl/mle_oldest_select.sv:18: u_pipeline.u_select.older[48] inverted in '~older[j][i]' ...
            note: survivor 108 (control): rtl/mle_regs.sv:120: 'access_state_q == ACCESS_IDLE' stuck at 1 in '(access_state_q == ACCESS_IDLE) & request_sync' ...

That was 27 of 30 and 19 of 20 caught, which passes the bars of 26 and 14 but
leaves four survivors. The mutant's net in the check's mutated netlist
(``mutants/mutated.v``) tells which copy of a looped expression was changed.
Three survivors change outputs and now have bench cases. The fourth cannot
change any output under legal inputs, as argued below.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 24 36 32

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 1
     - ``rtl/mle_pipeline.sv:690``
     - Way 2 no longer stops wildcard slot 2 from beating the table in
       ``wild_beats_table4``, so a table winner older than slot 2 is taken
       for a wildcard win.
     - Caught by ``test=order`` (``conflicts_among_wildcards``)
   * - 10
     - ``rtl/mle_renumber.sv:216``
     - Bit 1 of the source quarter is held at 0 in slot 3's quarter compare,
       so slot 3 is never found in quarters 2 and 3.
     - Caught by ``test=overflow`` (``wildcard_slots_across_quarters``)
   * - 13
     - ``rtl/mle_oldest_select.sv:18``
     - In the stage-4 select, the age bit of slot 0 against slot 4
       (``older[4][8]``) is inverted where slot 4's win is decided.
     - Caught by ``test=order`` (``wildcard_pairs``)
   * - 108
     - ``rtl/mle_regs.sv:120``
     - The access pick-up no longer requires the idle state.
     - Cannot change an output (see below)

Mutant 1 needs a header whose only table hit is way 2 and which also hits
slot 2, with way 2 the older, while a retirement claims the set's bank. The
random runs seldom post a wildcard entry that matches an exact key, and no
directed case put a claim on a table winner that was older than a wildcard
hit. The new case fills the four ways of one set with
entries of one context and source and all six slots with entries that ignore
every tag bit of that context and source. A header to each way then hits its
way and every slot. A completion taken one edge before the header makes its
retirement claim the bank while the header is at stage 4, so each header
must take 9 cycles and ``RETIRE_CONFLICTS`` must count 4. Because every slot
hits, the case covers all 24 way and slot pairs of the term.

Mutant 13 needs a header that hits slots 0 and 4 and no older entry. The new
case posts six zero-limit wildcard entries of one key, slot i ignoring tag
bits 5:0 except bit i, so a header's low tag bits choose exactly which slots
it hits. With ``MIN_FREE`` at 0 a zero-length header leaves its winner valid,
so all 15 pairs are probed with the ages in slot order. Slots 4 down to 0 are
then used up and posted again one at a time, which reverses the ages, and the
15 pairs are probed again. The mutant answers both slots at once (handle
0x404) in the first round and neither in the second.

Mutant 10 needs a wildcard slot that must be renumbered while the counter is
in quarter 3 or 0. The bench moved entries only across quarters 0 to 2, and
only through slot 0. The new case posts six wildcard entries into the last
six values of quarter 3, the sixth carrying the counter into quarter 0. Once
``STATUS`` bit 2 reads 0, every slot must answer with base 0 plus its slot
number. A table post at 0x3FFF_FFFF then carries the counter into quarter 1,
and the slots must move again, ahead of that post. Each bit of each slot's
compare thus meets both values. The reference model had to learn one thing
for this case. It renumbered a quarter only at the first post numbered in
the next one, whereas the interface says the counter is in quarter q, and
renumbering starts, from the post that takes the last value of quarter q-1.
The model now enters the quarter with that post (commit ad8a3a3).

Each case was seen to fail on a copy of the RTL under ``build/mutants`` with
the mutant applied by hand, run as ``make bench-run BENCH_DIR=... BENCH_RTL=...
RUN=test=...`` in the way of the ``broken_copy`` macro. The copy of mutant 13
gives ``mle_oldest_select`` a parameter so that only the stage-4 instance is
changed, as in the check::

    mutant 1, test=order:
      ERROR cycle 14045: conflicts among wildcards: E2's header took 8 cycles with its bank claimed, expected 9
      ERROR cycle 14160: RETIRE_CONFLICTS counts 3 for four table winners among wildcard hits, expected 4
    mutant 13, test=order:
      ERROR cycle 13614: wildcard pairs,  rising ages: slots 0 and 4 gave handle 404, expected 400
      ERROR cycle 13738: wildcard pairs, falling ages: slots 0 and 4 gave handle 000, expected 404
    mutant 10, test=overflow:
      ERROR cycle 61520: wildcard slots into quarter 0: STATUS bit 2 still 1 after 20 reads

With mutant 1 the header lane and the retirement lane also meet on the bank,
and two unlink events are lost, which the model reports as well.

Mutant 108
----------

The pick-up loads the access address, data and write bit from the ring node's
launch register and moves the access state machine out of ``ACCESS_IDLE``.
The state machine reads ``pick_up`` only in ``ACCESS_IDLE``, so the mutant
differs only in the field registers, and only in ``ACCESS_DECODE`` and the two
update states, because the acknowledge is high throughout ``ACCESS_DONE``. In
those states it loads the fields again from the launch register. They differ
from the fields already held only if the node has launched again since the
pick-up.

It cannot have. A launch needs the crossing idle, with no request, no armed
launch and the synchronized acknowledge low. The request stays high from
before the pick-up until the node captures the acknowledge, and the core
raises the acknowledge only as it enters ``ACCESS_DONE``, so no launch falls
between a pick-up and ``ACCESS_DONE``. The only other way the request falls
is the node seeing the core in reset. The interface ("Sakata-MLE interface",
section Resets) requires ``rst_n`` to stay low for at least 5 ``ring_clk``
cycles with both clocks running. The core then returns to ``ACCESS_IDLE`` at
the fourth ``clk`` edge, within about 5 ns of ``rst_n`` falling, while the node
sees the reset only at the third ``ring_clk`` edge, at least 20 ns after. The
node's next launch waits until it sees the core out of reset again, by which
time the core is idle with its request synchronizer cleared. Every extra load
therefore takes the values already held, and no legal sequence at the ports
and the ring can tell the mutant from the design. The check's proof did not
settle this within its time, which is why it stays a survivor.

Mutant 100 of the default draw
------------------------------

The argument in "Sakata-MLE design review", section Surviving mutants, holds
against the RTL. The number is loaded in ``PHASE_NUMBER`` from the live
count of quarter q-1 less one, and a pass can start only once
``in_flight_q`` is 0, that is after the last rewrite has left stage 3. Its
256 scans issue behind that rewrite, and every wait of stage 4 or 5 holds
stages 0 to 4 as well, so the rewrite reaches stage 6, and the quarter
counters move its entry a cycle later, long before the next number is taken.
No post can add to quarter q-1 once the counter has left it, because posts
still numbered in it hold the engine through ``hold_q``. A rewrite that writes
nothing leaves the floor as it was, and a quarter change sets it back to
2,048. The only other reader of ``rewrite_ok`` is a scan's placed bit, which
stage 3 drops. We found no legal sequence that reaches the guard, and we
agree that only a counting fault can, which the engine's first assertion
would report.

Default draw
------------

The default draw on commit 2df9f59 lost mutant 25 (way 1 of set 196 freed by
any unlink of that set through channel 0's retirement lane). The bench of
commit 98d77c1 catches it in ``test=overflow``, as a hand-made copy showed. The wildcard case had been
placed in the middle of that test and changed the random keys of the table
phase after it, which had caught the mutant by chance. Commit 3a1565e runs
the new cases after the old phases, so that those keep their keys, and adds
``unlinks_in_set(196)``. In it A0 of set 196 unlinks through channel 0's
retirement lane and A2 through the header lane, and the next two posts must
take ways 0 and 2 while A1 and A3 still match. Run alone on a hand-made copy of mutant 25
it fails with::

    ERROR cycle 732: unlinks in set 196: posts after them at 0c4 and 1c4, A1 and A3 at 000 and 3c4

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (bench commit)
     - All, caught
     - Control, caught
     - Survivors
   * - Seed 2, ``build/signoff/mutants_seed2`` (98d77c1)
     - 27 of 30
     - 19 of 20
     - 1, 10, 13, 108
   * - Seed 2, ``build/signoff/mutants_seed2_after`` (3a1565e)
     - 30 of 30
     - 19 of 20
     - 108
   * - Default, ``build/signoff/mutants_default_2df9f59`` (2df9f59)
     - 29 of 30
     - 19 of 20
     - 25, 100
   * - Default, ``build/signoff/mutants_default`` (3a1565e)
     - 30 of 30
     - 19 of 20
     - 100

The seed-2 rows come from ``signoff run signoff/mle.toml -j 4 --only mutants
--seed 2 --out`` the folder named, and the default rows from the same command
without ``--seed``. Mutants proved equivalent are replaced and not counted
(one in each group of the seed-2 draws, one in the control group of the
default draws). On
commit 3a1565e ``signoff run signoff/mle.toml -j 4 --only bench,coverage
--out build/signoff/cov`` passed::

    PASS  bench        16 of 16 items passed, 212 s
    PASS  coverage     3 of 3 items passed, 248 s
    lines 100 % (at least 90), 1343 of 1343 covered
    branches 100 % (at least 90), 516 of 516 covered

The bench's twelve runs took 31.4 s there by sign-off's own count
(``rtl_simulation_s``) against its limit of 40 s, with a load of 4 to 6 on
the machine. ``make bench`` passed all twelve runs in 30.9 s of run time.
The new cases add about 1 us of simulated time to ``test=order`` (14 to 15
us) and 4 us to ``test=overflow`` (60 to 64 us). Because the reference model
changed, we also ran ``make bench-slots-fails bench-clear-lost-fails
bench-v3-fails`` on commit 3a1565e, and all three broken copies still fail as
they must, on the same messages and the same assertion.

Not run: the four-state simulator's bench target, gate simulation, coverage
on commit 98d77c1 (so no coverage figure before the change), and every
sign-off group that needs a layout. Mutants 108 and 100 were not applied by
hand, because both draws show them surviving the whole bench.
