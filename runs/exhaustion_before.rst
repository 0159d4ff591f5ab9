Exhaustion header rate on the frozen RTL
========================================

The testbench run ``+test=exhaustion`` measures the header rate while used
entries are exhausted with younger headers to the same key close behind. It
was run on the frozen RTL, which is unchanged from commit 1e8f808 up to
main's head at commit 6c45ac5, in Verilator with seed 1. The figure
``exhaustion_header_rate_pct`` came out at 56.81% against the goal of 99%,
so the goal is missed.

The run sets ``MIN_FREE`` to 1,024 and keeps four entries of 8,192 bytes live
for each of six keys. Every header asks for 4,096 bytes, so the first header
on an entry leaves it valid and the second one exhausts it at the reservation,
with the entry no longer fresh. A header is offered on every cycle of the
window. The headers come in runs of one to five to one key, so that the
exhausting header has one, two or three headers to its key right behind it.
A post refills a key whenever it has fewer than four entries, and the DMA
model completes each message in one packet on channel ``ID[7]``, with
``res_ready`` and ``unlink_ready`` held high. Every result and event is
checked against the reference model.

The window runs from the edge that takes the first of 2,408 headers to the
edge that takes the last. The last eight headers match nothing, so no header
of the window waits for a retirement after it closes. ``RETIRE_CONFLICTS`` is
cleared and read through the ring before the stream starts and read again once
it has drained, with the block idle both times. The figure is
``100 * H / (C - P - U - R)``::

    exhaustion window: C 6995 cycles, H 2408 headers, P 1194 posts, U 1196 unlink events, R 366 retirement conflicts
    exhaustion window: 1396 and 1003 completions on channels 0 and 1, 0 headers with no entry left
    exhaustions of a used entry with younger headers behind: 483 (1 behind 339, 2 behind 105, 3 behind 39, none 717)
    REPLAYS over the stream: 693
    exhaustion window: header rate 44.31% with no slot allowed for the unlinks
    FIGURE exhaustion_header_rate_pct 56.81

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL (commit 6c45ac5)
   * - Cycles in the window (C)
     - 6,995
   * - Headers (H), posts (P), unlink events (U)
     - 2,408, 1,194, 1,196
   * - Retirement conflicts (R)
     - 366
   * - Replays
     - 693
   * - ``exhaustion_header_rate_pct``
     - 56.81 (goal 99)

The cause is the replay. When a used entry is exhausted at stage 6 while a
younger header in stage 4 or 5 has already selected it, the pipeline squashes
stages 1 to 6 and issues the squashed headers again from the header buffer.
Each of the 693 replays cost about four header slots here (6,995 cycles less
2,408 headers, the posts and the conflicts leave 3,027 slots). The count of
exhaustions with younger headers behind is taken from the take cycles, so it
is a lower bound. A header that waits at stage 4 spreads the takes behind it,
which is why ``REPLAYS`` counts more.

Note that the figure subtracts one slot for every unlink event, as the
throughput target allows, although the block loses none to an unlink. Without
that allowance the same window gives 44.31%. Once replays are gone the figure
can therefore exceed 100%.

The same run was repeated on a scratch merge of main (commit e641b3d, with
the reset change) and the renumbering branch (commit e407bd4), whose RTL
selects again at stages 5 and 6 instead of replaying (commit c88fcfe). The
bench there is this branch's, built with assertions on::

    exhaustion window: C 4537 cycles, H 2408 headers, P 1191 posts, U 1195 unlink events, R 303 retirement conflicts
    RESELECTS over the stream: 667
    exhaustion window: header rate 79.13% with no slot allowed for the unlinks
    FIGURE exhaustion_header_rate_pct 130.30

.. list-table::
   :header-rows: 1

   * - RTL
     - C
     - Replays or reselections
     - ``exhaustion_header_rate_pct``
     - Without the unlink allowance
   * - Frozen (6c45ac5)
     - 6,995
     - 693 replays
     - 56.81
     - 44.31%
   * - Reselection (main and renumbering merged)
     - 4,537
     - 667 reselections
     - 130.30
     - 79.13%

With reselection the goal is met as the figure is defined. The 635 slots left
over after headers, posts and conflicts match the one slot that each
reselection costs.

Only the Verilator runs were made. The run was not repeated in the four-state
simulator, and nothing was run on a netlist.
