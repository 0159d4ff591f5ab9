Bench at both core periods
==========================

The testbench drives ``clk`` from ``+period_ns``, starting at 0.25 ns, and
``ring_clk`` from 3.3 ns. With the ring at exactly 10 ns and the core at the
1.000 ns of the 1 GHz speed grade, a ring cycle is ten core cycles, so every
ring edge falls 50 ps after a core edge for the whole run. At 1.067 ns the
phase moves by 397 ps a ring cycle, which is why release 2.0 passed.
``test=registers`` waits in its ring alignment for an edge 0.3 to 0.75 ns into
the core cycle, which never comes. The old bench at 1.000 ns ended that run at
the watchdog, after the first two race cases::

    seed writes racing a post: 5 of 8 refused
    sequence writes racing a post: 2 of 8 refused
               151000000 ERROR watchdog: test registers still running after 150000 ns
    BENCH FAIL

Had the alignment been met, the search for the window of the clear edges in
the ``RENUMBER_SLOTS`` part would have looped in zero time, and the simulator
would have hung. The other eleven runs passed at 1.000 ns.

Ring period
-----------

The bench now picks the ring period itself, since sign-off passes only
``+period_ns``. It takes the whole number of picoseconds nearest to 10 ns,
within 1%, at which each ring edge moves at least a fortieth of the core
period against the core edges, and 40 to 100 ring cycles make a whole number
of core periods plus or minus 1 ps. The first condition keeps the phase
sweeping the core cycle. The second gives the clear edges of
``test=registers`` a step of ring cycles over which the phase moves by 1 ps.
``+ring_period_ns`` overrides the rule.

.. list-table::
   :header-rows: 1

   * - Core period
     - Ring period
     - Phase step a ring cycle
     - Step of the clear edges
   * - 1.067 ns
     - 10.000 ns, as before
     - 397 ps
     - 43 ring cycles, -1 ps
   * - 1.000 ns
     - 10.029 ns (0.29% slow)
     - 29 ps
     - 69 ring cycles, +1 ps

The ring still starts at 3.3 ns. At 1.067 ns every run of the bench behaves
as before, and the logs of all 24 runs in both simulators, of the
X-propagation run and of the copies that must fail equal the logs of the old
bench line for line, except for the new line of the ring phase and the names
of the new build folders. The ``mle_1ghz`` sign-off reads the ring at
10.03 ns, within its 1% of the 10 ns in the design's JSON.

Other fixes
-----------

Several other parts of the bench assumed 1,067 ps:

* The ring alignment window is 0.281 to 0.703 of the core period, which is
  0.30 to 0.75 ns at 1.067 ns. The alignment fails with an ERROR after 100
  ring cycles without such an edge.
* The clears of ``RENUMBER_SLOTS`` were placed 3, 6 and 9 steps after the
  window's pause. At 1.000 ns three steps of 69 ring cycles make 2,076 core
  cycles, so a second forced operation came between two clears, and the
  placement check failed. The number of steps between them is now the least
  that spans the distance from a pause to the next forced operation plus 64
  cycles, which is 3 at 1.067 ns and 2 at 1.000 ns, and the bench fails if
  that span exceeds 1,984 cycles.
* The search for the first edge of that window in the first half of the core
  period is bounded by one step, and fails with an ERROR.
* The phase of the ring edges, the edge times of the timed accesses and the
  reset moment use the ring period in force instead of 10 ns.
* ``rst_n`` rises 0.375 core periods after a falling edge of ``clk`` at
  start-up, which is the old 0.4 ns at 1.067 ns.
* The X-propagation bench takes ``+period_ns`` (its ring stays at 10 ns, as
  it checks only four ring cycles).
* Five key searches that drew fresh keys without a bound now fail with an
  ERROR after 20,000 keys, or 100 tries of a second offset bank.

No case or check was added, dropped or weakened, apart from the phase check
below.

Ring phase check
----------------

Every ring edge is timed against the latest rising edge of ``clk``, and each
run prints the range it saw and the number of ring edges, for example::

    ring phase: 6668 ring edges of 10.000 ns, 0 to 1066 ps after a clk rise
    ring phase: 6952 ring edges of 10.029 ns, 0 to 999 ps after a clk rise

If the first 32 ring edges cover less than half of the core cycle, the run
ends there with an ERROR and BENCH FAIL. ``make bench-ring-phase-fails`` runs
``test=registers`` with ``+ring_period_ns=10 +period_ns=1.0`` and requires
that ending, with no watchdog. It prints::

                  313300 ERROR cycle 314: ring phase: the first 32 ring edges cover 0 ps of the 1000 ps core cycle (50 to 50 ps after a clk rise), so the ring clock of 10.000 ns does not sweep the core clock
    ring phase: 32 ring edges of 10.000 ns, 50 to 50 ps after a clk rise
    BENCH FAIL

Runs of release 2.0
-------------------

``make bench-periods`` ran every bench target of ``rtl/`` and ``tb/`` at
both periods. All twelve runs pass in Verilator and in the four-state
simulator at both periods, and so does the X-propagation run. The table gives
the figures of the Verilator runs, with the headers and cycles of each run's
last line. The four-state simulator prints the same, apart from the
differences between the two simulators that the old bench showed as well in
``test=random`` and ``test=reset_core``.

.. list-table::
   :header-rows: 1

   * - Run
     - 1.067 ns
     - 1.000 ns
   * - ``test=virus``
     - rates 100.00% and 100.00%, FIGURE cycles 4197, window 2186.5 to
       2596.3 ns
     - rates 100.00% and 100.00%, FIGURE cycles 4351, window 2083.2 to
       2467.2 ns
   * - ``test=latency``
     - header latency 8 cycles, 2,042 cycles
     - header latency 8 cycles, 2,165 cycles
   * - ``test=random,seed=1``
     - 859 headers, 8,818 cycles
     - 859 headers, 9,326 cycles
   * - ``test=random,seed=2``
     - 955 headers, 8,733 cycles
     - 955 headers, 9,195 cycles
   * - ``test=order``
     - 1,844 headers, 14,254 cycles
     - 1,844 headers, 14,821 cycles
   * - ``test=overflow``
     - 10,067 headers, 60,205 cycles, post_ready low in 235 of 250
     - 10,067 headers, 61,647 cycles, post_ready low in 236 of 250
   * - ``test=completions``
     - 1,529 headers, 10,467 cycles
     - 1,529 headers, 10,860 cycles
   * - ``test=reset_core``
     - 704 headers, 20,111 cycles
     - 726 headers, 21,390 cycles
   * - ``test=reset_ring``
     - 439 headers, 17,656 cycles
     - 437 headers, 18,873 cycles
   * - ``test=registers``
     - 25,690 headers, 62,492 cycles, clears act 32 edges after the ring
       edge, post_ready low 41 cycles after the request
     - 30,379 headers, 69,720 cycles, clears act 34 edges after the ring
       edge, post_ready low 44 cycles after the request
   * - ``test=backpressure``
     - 952 headers, 6,165 cycles
     - 952 headers, 6,387 cycles
   * - ``test=exhaustion``
     - header rate 130.30%, 2,432 headers, 7,215 cycles
     - header rate 130.30%, 2,432 headers, 7,370 cycles

The figures of the workloads are equal at both periods: the virus header
and completion rates over a window of 384 cycles, the header latency of 8
cycles and the exhaustion rate. The cycle totals, ``FIGURE cycles`` of the
virus run among them, are 2 to 12% higher at 1.000 ns because every register
access crosses the ring, which takes the same time in nanoseconds and so
about 7% more core cycles. The counts measured across a ring crossing move
the same way (32 to 34 edges, 41 to 44 cycles), and with them the outcomes
of the race cases in ``test=registers`` (seed writes refused 4 and 5 of 8,
posts around the ``SEQUENCE`` update 4 and 3 refused, and the old values of
the ``MIN_FREE`` races), the one cycle of ``test=overflow`` and the traffic
that the reset sweeps and the stream of the ``RENUMBER_SLOTS`` part let
through. The virus window in nanoseconds follows the core period.

The copies that must fail still fail at both periods, each on its own
message.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.067 ns
     - 1.000 ns
   * - ``bench-slots-fails``
     - after a pause: reads 41, expected 1
     - after a pause: reads 41, expected 1
   * - ``bench-clear-lost-fails``
     - cleared at C (edge 41835), reads 0, expected 1
     - cleared at C (edge 45419), reads 0, expected 1
   * - ``bench-v3-fails``
     - kept-handle assertion at 483 ns
     - kept-handle assertion at 480 ns
   * - ``bench-ring-phase-fails``
     - phase check at ring edge 32
     - phase check at ring edge 32

Runs of ECO 2 whole
-------------------

``make eco2-bench-periods`` ran the bench targets of ECO 2 at both periods,
on the copy made by ``make eco2-whole`` and on the patched copy of release
2.1. The list of release 3.0 is that of 2.1 with the whole end of
renumbering, both the last move and the unlink of the last entry, chained
after the latency case (``+test=latency +then=renumber_end``, the plusargs
of the ``mle_1ghz`` design). All twelve runs pass in both simulators at both
periods, as do the X-propagation run of the whole copy and ``make
eco2-bench-full``. The eleven runs in common with release 2.0 print exactly
what they print there. The chained run prints:

.. list-table::
   :header-rows: 1

   * - ``test=latency,then=renumber_end``
     - 1.067 ns
     - 1.000 ns
   * - Header latency
     - 8 cycles
     - 8 cycles
   * - Last move
     - rewrite at edge 4457, bit 2 falls at 4464, 1 forced operation before
       it and 0 after
     - rewrite at edge 4601, bit 2 falls at 4608, 1 forced operation before
       it and 0 after
   * - Unlink of the last entry
     - scan forced at edge 8960, Z taken at 9975, bit 2 falls at 9983, 0
       after
     - scan forced at edge 9134, Z taken at 10149, bit 2 falls at 10157, 0
       after
   * - Totals
     - 9,876 headers, 14,928 cycles
     - 9,893 headers, 15,233 cycles

The edges move by the register accesses before each part, and the distances
between them are the same. The patched copy of 2.1 passes its own list and
X-propagation run at both periods, and its two copies that must fail still
fail, the RTL of 2.0 on a slot taken 1,021 edges after the fall in the last
move, and 2.1 without the request gate on a slot taken 1 edge after the fall
in the unlink of the last entry.

The bench patch of ECO 2 applied to the new ``tb/`` only with offsets. It
was rebased with its content unchanged, and now applies cleanly.

Sign-off
--------

``signoff run ... --only design,bench`` passed on both configurations with
``-j 4``::

    mle_eco2   PASS  design       14 of 14 items passed, 22 s
               PASS  bench        16 of 16 items passed, 54 s
               SIGNOFF PARTIAL mle_eco2 (not signed off): 2 passed
    mle        PASS  design       14 of 14 items passed, 23 s
               PASS  bench        16 of 16 items passed, 54 s
               SIGNOFF PARTIAL mle (not signed off): 2 passed

Both print the released figures (``bench_cycles`` 4197, header latency 8,
exhaustion rate 130.3). The same groups of ``mle_1ghz`` on the whole copy
also pass, with the ring measured at 10.03 ns and ``bench_cycles`` 4351. The
twelve runs took 12.9 s, 13.4 s and 14.4 s of simulation by the sign-off's
own count, against its limit of 40 s.

Timings
-------

Seconds of wall time per target with every build, and the twelve runs alone
in brackets. The Verilator targets include a build of about 30 s in each
period's own folder,
and the four-state targets are listed in ``tools/bench.mk`` and
``tools/eco2_bench.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - 1.067 ns
     - 1.000 ns
   * - ``bench``
     - 46 (14.8)
     - 50 (15.5)
   * - Same runs in the four-state simulator
     - 19
     - 19
   * - ``bench-xprop``
     - 0
     - 1
   * - ``bench-slots-fails``, ``bench-clear-lost-fails``
     - 37, 38
     - 37, 38
   * - ``bench-v3-fails``, ``bench-ring-phase-fails``
     - 34, 0
     - 34, 0
   * - ``eco2-whole-bench``
     - 51 (15.5)
     - 50 (16.3)
   * - Same runs in the four-state simulator, ``eco2-whole-bench-xprop``
     - 19, 0
     - 20, 0
   * - ``eco2-bench-full``
     - 35
     - 34
   * - ``eco2-bench``, its four-state runs, ``eco2-bench-xprop``
     - 50, 20, 0
     - 50, 20, 0
   * - ``eco2-bench-rtl20-fails``, ``eco2-bench-nogate-fails``
     - 34, 34
     - 35, 35

``make bench-periods`` took 5 min 53 s. The ECO 2 targets took 8 min 7 s with
every build, and ``make eco2-bench-periods`` took 5 min 55 s with the bench
builds of the two copies kept, when ``eco2-whole-bench`` and ``eco2-bench``
took 16 to 17 s.

Not run: gate simulation, coverage and mutants, which repeat these runs, and
every sign-off group that needs a layout. The documents describe only the
design's ring clock, at 10 ns, and not the bench's, so none was changed.
