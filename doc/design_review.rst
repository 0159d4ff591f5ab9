Sakata-MLE design review
========================

The architecture of Sakata-MLE was reviewed before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
below gives the case that failed, its severity as found, the fix as it was
built (described in "Sakata-MLE specification" and "Sakata-MLE interface"),
and the test or run that covers it. Findings R1 to R21 come from the first
review. S1 to S6 come from a second review of the changed architecture. V1
to V13 come from a review of the specification as changed for S3 to S5. M1
to M3 come from the protocol models. E1 to E12 come from the review of the
counter that release 1.1 adds, and have a section of their own at the end.
Runs written as ``+test=NAME`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Under the virus load both completion channels are busy, so each
       tracker write port is taken every cycle. Init words can leave only by
       merging into their first completion about 128 cycles later, both
       16-entry buffers fill after 32 headers, and the header rate falls to
       about 25%.
     - Serious
     - A completion that retires its message gives its dead write slot to an
       init word, and a new message goes to the bank with the emptier
       buffer. Each channel has an 8-entry retirement queue and a retirement
       lane with 8 event slots of its own. The tracker takes completions only
       while both queues hold 3 or fewer, because retirements keep coming for
       up to 5 edges after it stops. The virus run completes each message's
       packets back to back.
     - ``+test=completions`` (first completions lagging by more than 32
       cycles), and the header and completion rates of ``+test=virus``
   * - R2
     - Use-once entries E1, E2, E3 with one key and headers H1, H2, H3 back
       to back. H1 exhausts E1 at stage 6 while H2 has selected it, H2 is
       replayed, and then H3 is replayed again. The stream runs at one header
       in seven.
     - Serious
     - A fresh entry's exhaustion is decided at stage 4, where its valid bit
       is cleared. For an entry that is not fresh, the younger headers
       select again from the hits they carry (reselection), at one slot,
       counted in ``RESELECTS``. The residual cost is open (see below).
     - ``+test=order``
   * - R3
     - Wildcard entry W is exhausted by header A while header B, which
       compared against the list earlier, is outside the squash window. B
       carves from an exhausted entry.
     - Serious
     - The list is compared at stage 3 against the valid flags as they
       stand. Every hit that enters or waits in stage 4 is masked with the
       valid clears decided or landing in that cycle.
     - ``+test=order``
   * - R4
     - Post P with ignore bits is taken at edge a and header H, matching
       only P, at edge a+1. H compared before P was written and got no
       match.
     - Serious
     - A wildcard post is written into its slot at stage 2, a table post is
       bypassed into the lookups until its flags land, and headers compare
       at stage 3.
     - ``+test=order``
   * - R5
     - Five receives with one source and tag hash to one set. The fifth is
       refused to software, a later wildcard W is placed, and the fifth
       header matches W although the refused receive is older.
     - Serious
     - An exact post whose set is full goes to the wildcard list. A post
       that fits nowhere disables matching, and later posts are refused and
       headers answered with status 3 until software enables matching again.
     - ``+test=overflow``
   * - R6
     - After a core reset alone, a completion for a message from before the
       reset retires a new message early or wraps its entry's count. A
       completion larger than the bytes remaining wraps the count and leaks
       the ID and the entry.
     - Serious
     - A completion for an ID not in flight is dropped and counted. An
       oversized one is counted as an error and retires the message. The DMA
       engines must drop their messages at a core reset.
     - ``+test=completions``
   * - R7
     - An entry posted at sequence s stays unmatched across 2^31 later
       posts. Serial compare then puts it after every header, so it never
       matches or unlinks.
     - Serious
     - Live entries are counted per quarter of the sequence space, and a
       post two quarters past a live entry is refused and disables matching.
       ``SEQUENCE`` can be written while no entry is live.
     - ``+test=overflow``
   * - R8
     - Configuration is written, then the ring alone is reset. The registers
       return to their reset values in the ring domain while the core keeps
       its copy, so a read returns the wrong value.
     - Serious
     - Configuration and status live in the core domain, and a ring reset
       clears only the ring node.
     - ``+test=reset_ring``
   * - R9
     - ``res_ready`` is 1 in cycle n and 0 in cycle n-1. Judged a cycle late,
       the result is sent twice, and in the reverse case one is lost.
     - Serious
     - A received ready acts in the cycle it is sampled, as the enable of
       the output register.
     - ``+test=backpressure``
   * - R10
     - With ``unlink_ready`` low and the unlink queue full, a refused post or
       an unlinking retirement has nowhere to put its event.
     - Serious
     - Each source has its own event FIFO and reserves a slot before the
       operation that may raise an event. A refused post and a matching
       header reserve at stage 4, a retirement before it issues. A full FIFO
       holds stage 4 or the retirement queue, which in turn drops the post
       or completion readies.
     - ``+test=overflow``
   * - R11
     - With no entry live, a post is hashed under seed S at stage 1 and the
       new seed is applied at the next edge. The post is stored under S
       while headers look under the new seed.
     - Serious
     - A seed write is applied only with no entry live and no post in the
       pipeline, with the post skid buffer held for the two cycles of the
       write. Otherwise it is refused and flagged in ``STATUS``.
     - ``+test=registers``
   * - R12
     - Headers to E, F, E back to back, with a read two cycles ahead of its
       write. The second E reads the old word and both messages get the
       same offset.
     - Serious
     - Every bank operation reads at one edge, computes in the next cycle and
       writes from a write register at the edge after. A read takes the word
       of any write to its handle that has not yet landed, retirements
       included.
     - ``+test=order``
   * - R13
     - A header of length 0, or one truncated to 0, takes an ID and an
       outstanding count that no completion will clear.
     - Serious
     - Such a message takes no count and its ID is handed back at once.
     - ``+test=order``
   * - R14
     - A header reads count c and waits at stage 7 for an ID while a
       retirement on the same handle also reads c. One update is lost, and
       the entry can unlink with a message in flight.
     - Serious
     - ID, init slot, event slot and result credit are reserved at stage 4,
       where retirement conflicts are also resolved, so nothing waits between
       a bank read and its write.
     - ``+test=order``
   * - R15
     - The 694 ps output delay on ``hdr_ready`` leaves 338 ps after
       uncertainty, and a west-edge flop on a late clock branch would use
       them up.
     - Minor
     - Budgets count from the mean clock arrival of the built tree. The clock
       root is at the west end of the north edge, and the header port
       registers are held in a 20 um region along the west edge.
     - Slack at ``hdr_ready`` and the port-register skew check at sign-off
   * - R16
     - Hold at about 2,000 SRAM inputs needs some five buffers each, about
       10,000 cells and 125 to 175 ps on every SRAM input path.
     - Minor
     - Each SRAM's clock pins hang on a buffer of their own, fed from a tree
       tap about 50 ps ahead of the register leaves.
     - Hold at FF on the SRAM pins, and the hold-buffer count in the run
       records
   * - R17
     - Forwarding, a 250 ps add and 250 ps of compares in series come to
       about 1,050 ps of the 1,067 ps cycle.
     - Minor
     - The limit less the length, and less ``MIN_FREE``, are formed at stage
       5, so both limit tests are compares of the offset beside the add,
       straight from the bank output.
     - Placed timing at SS
   * - R18
     - Three stacked rows of 33.6 um offset banks leave 17 um of the core
       height for logic, and their pins are on the vertical edges.
     - Minor
     - Two rows of four offset banks flush with the north and south edges,
       64.6 um apart. In each row two pairs face each other across 19.4 um
       channels and the middle banks stand back to back. The tracker banks
       stand on the south edge beside the completion pins, facing across a
       19.4 um channel.
     - The floorplan check script and the placed layout picture
   * - R19
     - The bank field draws about twice the average current density and
       holds the SRAMs' leaf clock buffers.
     - Minor
     - The bank field keeps the full grid and is checked at twice the
       average density. The M8 and M9 straps cover a third of each layer per
       net, the most that the deck's width and spacing rules allow. The
       channels between facing offset banks get twice the M5 straps, and no
       clock buffer stays in them.
     - The sign-off static drop and the clock-buffer drop script. In run
       full2 six clock buffers beside the offset banks reached 1.66% against
       1.6%. In run full4 the rails drop 2.18% and 2.04% against 2.4%, and
       the worst clock buffer 1.46%.
   * - R20
     - A result loaded at edge 8 and taken at edge 9 meets the 9-cycle
       budget with no margin.
     - Minor
     - The add works straight from the bank output, so the result is loaded
       at edge 7 and taken at edge 8.
     - ``header_latency_cycles`` of ``+test=latency``
   * - R21
     - The result FIFO has 12 entries where the stall path needs only a few.
     - Minor
     - Result places are credits reserved at stage 4. The result path has a
       4-entry FIFO, an output register and a spare, and 6 credits.
     - ``+test=backpressure``
   * - S1
     - An exact post whose set is full has no handle and no offset word,
       because a wildcard entry's handle was a free slot of that same full
       set.
     - Serious
     - Every wildcard slot has its own handle and its own offset word, in
       flops in the reservation unit.
     - ``+test=overflow``
   * - S2
     - A replay does not undo what the squashed headers did at stage 4. A
       fresh entry stays invalid, and the message ID, init slot, unlink-queue
       slot and result credit stay taken.
     - Serious
     - On a squash the flags are restored through the stage-4 flag port in
       the two cycles after it, and the IDs, event slots and result credits
       are returned, all before any replayed header reaches stage 3.
       Reselection later removed the replay, and nothing is undone.
     - ``+test=order``
   * - V2
     - A retirement that reads E in the cycle after a reselection could take
       the dropped stage-6 word of the reselected header as the newer word,
       and E's count would never reach 0.
     - Serious
     - A dropped stage-6 computation loads no write register and is no
       forwarding source.
     - ``+test=order`` (with MIN_FREE at 64, A exhausts table entry E with
       50 bytes left, so B's dropped work on E carries one more message. An
       older message's retirement reads E in the cycle after the
       reselection, one cycle before and one after, and E must unlink once
       A's message retires too)
   * - V4
     - The reselection text said that a held stage-5 header selects again
       only after a bank wait, and that a fresh entry never causes a
       reselection. Both are false, so ``RESELECTS`` could not be predicted.
     - Minor
     - Both cases are described, with their counts.
     - none yet
   * - V10
     - The reservation unit's text formed the min-free difference from the
       register, so a ``MIN_FREE`` write before a reselection onto a fresh
       entry could leave it invalid but not exhausted.
     - Minor
     - The difference is formed from the sum carried from stage 3, for a
       new winner too.
     - ``+test=registers`` (``MIN_FREE`` raised and lowered during a
       reselection onto a fresh entry)
   * - V12
     - How ``RETIRE_CONFLICTS`` counts while a reselection holds stage 4 was
       not stated.
     - Minor
     - One count a cycle in which a moved read waits for a claim or the
       stage-4 winner's bank is claimed.
     - ``+test=order`` (a single retirement claim moved across a
       reselection in five steps. ``RETIRE_CONFLICTS`` must count exactly
       0, 1, 1, 1 and 0, for a moved read that waits, a claimed stage-4
       winner held by the reselection and one held by the claim alone, and
       the header behind must take 9, 10, 9, 10 and 9 cycles)
   * - S3
     - A receive stays posted while others are posted and consumed. After
       2^30 to 2^31 posts (107 to 215 s at 10 million posts a second) the
       next post lands two quarters past it, is refused and disables
       matching, and only a core reset recovers. The requirements set no
       limit on how long a receive may stay posted.
     - Serious
     - The counter skips the first 2,048 values of each quarter. While the
       quarter before the counter's holds live entries, a renumbering engine
       moves them, youngest first, into the reserved block, through scan and
       rewrite operations in the pipeline. The quarter guard stays, and
       ``SEQUENCE`` can be written with entries live under a stated rule.
     - ``+test=overflow`` (an entry and five same-key survivors stay
       matchable in posting order across two quarter boundaries reached by
       ``SEQUENCE`` writes, with exact new numbers, then the quarter guard
       reached through the ring); ``make -C models`` (sequence model)
   * - S4
     - An exhaustion cost up to six header slots where the requirement
       allows one per unlink. With MIN_FREE at 1 KB, four 8 KB entries of
       one key and 4 KB messages back to back, three replays lose up to 18
       slots over eight headers.
     - Serious
     - No replay. Each header carries its hits, their age order and their
       fresh bits to stages 5 and 6 and selects again from them when an
       older header exhausts its winner, at one header slot for each
       exhausted entry. Header buffer, squash and undo are gone (67,903
       cells against 74,942 in synthesis).
     - ``+test=exhaustion`` (exhaustion_header_rate_pct 56.81 on the frozen
       RTL, 130.30 after, goal 99), ``+test=latency`` (the four-entry case,
       8 to 11 cycles, RESELECTS 3), ``make -C models`` (pipeline model)
   * - S5
     - A reset input asserted asynchronously reached the synchronous-reset
       gates of different flops at an untimed moment, so a ring register
       write could be loaded with a cleared or mixed address and data, and
       rst_n could drop hdr_ready or res_valid inside a neighbour's setup
       window.
     - Serious
     - Each domain has one synchronizer of two plain flops whose registered
       copies drive the logic and the port gating, so both change on one
       timed edge. Assertion now takes effect at the fourth edge after the
       input falls. The reset inputs are bounded to the first stages only.
     - ``+test=reset_core`` and ``+test=reset_ring`` (each reset at every
       cycle of a ring write and read, in mid-traffic on every port, a
       transfer in the first cycle after reset)
   * - S6
     - A MIN_FREE write between stage 4, which predicts the exhaustion of a
       fresh entry, and stage 6 could make stage 6 write the entry as not
       exhausted after its valid flag was cleared, so it never unlinks.
     - Serious
     - Already handled: length plus MIN_FREE is formed once as the header
       enters stage 3 and carried down, and a reselected header judges its
       new winner with the same sum.
     - ``+test=registers`` (MIN_FREE raised and lowered while predicting
       headers are between stages 4 and 6, with and without a reselection)
   * - V1
     - A rewrite of the renumbering engine held in stage 5 by a reselection
       was not kept clear of retirements, so a retirement and the rewrite
       could read and write one offset bank together and lose an update.
     - Serious
     - A rewrite travels as a placed post, so a held rewrite keeps
       retirements off its bank like a held post.
     - ``+test=overflow`` (a stream of misses gives the engine exactly its
       scan slots and then the slot right behind A and B. B's moved read
       waits once for a claim, so the rewrite stays in stage 5 for two
       cycles while a retirement on its bank is ready to issue)
   * - V3
     - The engine could miss an unlink by a cycle and rewrite a way that a
       new post had taken.
     - Serious
     - The engine watches the registered unlink in the cycle before its in-
       use clear lands, masks scans with it, and restarts when a placement
       lands on the kept handle.
     - ``+test=overflow``, first case (the kept entry, the youngest of
       quarter 0, unlinks during the first pass and a post takes its way at
       once. The engine
       must move the other entry to exactly 0x4000_0000 and leave the new
       entry at 0x4000_0800), and ``make bench-v3-fails``, in which the
       engine's assertion fires on a copy of the RTL that ignores the
       unlink
   * - V5
     - The interface's latency and throughput statements did not cover
       chains of reselections.
     - Minor
     - Reselection is stated as contention for the 9-cycle budget: 8 cycles
       plus one for each reselection or bank wait that the header meets.
     - ``+test=latency`` (the four-entry case)
   * - V6
     - Text from the replay design remained, and the models had not been
       brought up to date.
     - Minor
     - Text removed. The pipeline model holds reselection and a sequence
       model holds renumbering.
     - ``make -C models``
   * - V7
     - The reset value of SEQUENCE and a free SEQUENCE write let posts take
       reserved values.
     - Minor
     - Stated as the only way a post takes a reserved value. No entry can be
       renumbered into that quarter before the counter has left it.
     - ``+test=overflow``
   * - V8
     - A testbench could not predict renumbered sequences.
     - Minor
     - Entries are followed by handle. The interface lists what is exact
       (order, the reserved range, exact values when nothing of the quarter
       unlinks) and what is free.
     - ``+test=overflow``
   * - V9
     - The integration notes gave the old reset timing and did not say that
       transfers in the three edges after rst_n falls are void.
     - Minor
     - Integration notes and interface follow the new edges and state the
       neighbours' duty.
     - ``+test=reset_core``
   * - V11
     - Nothing stopped a rewrite from writing a way at stage 2 in a held
       cycle.
     - Minor
     - A post or a rewrite writes only in the cycle it leaves stage 2.
     - ``+test=order`` for a post (held at stage 2 for over 20 cycles
       behind a stage-4 stall on result credits) and ``+test=overflow`` for
       a rewrite (held at stage 2 for four cycles behind a header that waits
       for a claimed bank). In both a header at stage 3 reads the same way
       of another set and must still match
   * - V13
     - After the quarter guard fires, entries two quarters back are never
       renumbered, and one collision row could not be reached.
     - Minor
     - The guard section states the stranded state and how the block leaves
       it. The row was replaced by two reachable ones.
     - ``+test=overflow`` (guard phase)
   * - M3
     - A SEQUENCE write to the end of a quarter, as the interface words the
       rule, let the next post move the counter two quarters past an entry
       in the reserved block of the quarter before, so headers missed it
       with matching still enabled (sequence model counterexample).
     - Serious
     - The guard also refuses a post that takes the last value of a quarter
       while the quarter before it holds a live entry, so the counter never
       reaches a quarter two after a live entry's while matching is enabled.
     - ``make -C models`` and its broken variant, ``+test=overflow`` (guard
       phase: the 16th post refused with code 2)
   * - M1
     - A header whose snapshot is exactly 2^31 after a live entry's sequence
       took a younger entry, because a signed distance of 2^31 is negative
       (message model counterexample).
     - Serious
     - A distance of 1 to 2^31 counts as before.
     - ``make -C models as-written``; not reachable in simulation at 32 bits
   * - M2
     - Refused posts take sequence values, so more than 2^30 refusals while
       an entry stays live carry the counter past it, and it no longer
       matches (message model counterexample).
     - Minor
     - Closed by the fix of S3 for posts alone, since renumbering moves old
       entries on at every quarter crossing, whether the posts in between are
       placed or refused. After a ``SEQUENCE`` write has brought on the
       quarter guard, entries left two quarters back are not moved and stop
       matching 2^31 after their sequence unless they unlink first.
     - ``make -C models as-written`` (the models do not contain the
       renumbering)

Open items
----------

R2 and S4 are closed as far as the throughput rule reads. A reselection costs
one header slot for each exhausted entry, and every exhausted entry unlinks
once, so the loss stays within the slot that the requirement allows for each
unlink. ``+test=exhaustion`` measures it (exhaustion_header_rate_pct 130.30,
goal 99). Without the unlink allowance the header rate of that load is 79%.

S3 adds a cost that is not on the requirement's list. While entries are being
renumbered, the engine takes at most one header slot in 1,024 when headers
and posts leave it no gap. That happens while the quarter before the
counter's holds live entries, and for up to one more pass of 256 operations
after the last one has moved (E9). From release 1.1 each such slot is counted
in ``RENUMBER_SLOTS``, so software can see the cost, but the item stays open.

V1, V2, V3, V11 and V12 each have a directed case now, listed in the table.
Each case was seen to fail on a copy of the RTL with its rule taken out, as
below. The pipeline model has one bank and no wildcard slot, and no model
holds renumbering operations meeting reselection or retirements inside the
pipeline.

.. list-table::
   :header-rows: 1

   * - Finding
     - Rule taken out of the copy
     - Run and what failed
   * - V1
     - the held-in-stage-5 term of the banks kept from retirements
     - ``+test=overflow``, no unlink event for the rewritten entry
   * - V2
     - the kill of a dropped stage-6 word as a forwarding source
     - ``+test=order``, no unlink event for E
   * - V3
     - the engine's restart on an unlink of its kept entry
     - ``+test=overflow``, the engine's assertion that no placement meets
       the kept handle (``make bench-v3-fails``)
   * - V11
     - the advance gate of a post's table write
     - ``+test=order``, the held header misses its entry
   * - V11
     - the advance gate of a rewrite's table write
     - ``+test=overflow``, the held header misses its entry
   * - V12
     - counting a claimed stage-4 winner while a reselection holds stage 4
     - ``+test=order``, ``RETIRE_CONFLICTS`` one short

Surviving mutants
-----------------

Three mutants survived the mutant check of sign-off run full4. Two of them
change an output, and the bench now has a case for each. Each case was seen
to fail with the mutant applied by hand to a copy of the RTL, and the mutant
check of run tests2b caught both, with 30 of 30 mutants caught and 19 of 20
in control logic (``runs/bench_review_cases.rst``).

* Mutant 26 holds the fresh clear of the exhaustion port at 0 in
  ``mle_slot_flags``. That port clears a fresh flag only for the new winner
  of a header in stage 5 while the header in stage 6 selects again. Such an
  entry then stays fresh in the flag array, so a later header that would use
  it up predicts its exhaustion at stage 4, and the header behind it does not
  select again. ``+test=order`` builds this case and expects two reselections
  and 9 cycles for the last header. The mutant gives one and 8. The check
  takes out the clear of one slot only, way 2 of set 14 (read from its
  mutated netlist), so the case places the entry in that slot.
* Mutant 103 keeps ``update_request`` at 0 in normal operation, so the post
  skid buffer is never held during a ``SEQUENCE`` or ``SEED_HI`` write. A
  post taken in the second update cycle then keeps the old sequence while
  the counter takes the written value, and the increment is lost.
  ``+test=registers`` finds the two cycles in which ``post_ready`` falls and
  offers a post at each cycle around them, with a write two quarters ahead
  into an empty table. The write must be refused with the post's entry
  live, or applied with the post after it. The mutant fails both checks.
  ``post_ready`` never falls, and a post offered 41 cycles after the request
  (in the second update cycle) keeps its old sequence while ``SEQUENCE``
  reads back the value written.

Mutant 28 of the same draw holds the in-use set of way 3 of set 142 at 0.
``+test=overflow`` caught it in run full4 and lost it once the kept-entry case
at its start moved that test's keys. The test now posts five keys of set 142,
which must take its four ways and the first wildcard slot.

Mutant 100 holds ``below_floor`` at 1 in the renumbering engine, and no
legal input can make it change an output. The guard only matters when a new
number is not below the last number given in the same quarter. The number is
the live count of quarter q-1 less one, taken in the cycle after the last
wildcard slot is checked. That count never rises while the counter stays in
quarter q. Posts take numbers in quarter q, a ``SEQUENCE`` write while
quarter q-1 is live must stay in quarter q, and a post or header of an older
quarter holds the engine until it has gone. Each rewrite lowers the count by
one a cycle after it reaches stage 6, and an unlink lowers it too. The next
number is taken only after a whole new pass of 256 scans. These scans issue
behind the rewrite and cannot overtake it, so the next number is at most the
last one less one. A quarter change sets the floor back to 2,048, above any
number (at most 1,029). ``rewrite_ok`` reaches no other state through a
scan, because stage 3 drops a scan before its placed bit is read. The guard
is therefore reached only after a counting fault, which the first assertion
in the engine reports.

A second draw of the mutant check, ``--seed 2``, was run on the rolled-in
RTL of release 2.0 (``runs/mutants_seed2.rst``). It left four survivors,
mutants 1, 10, 13 and 108. Three change an output and now have bench cases,
each seen to fail on a copy of the RTL with the mutant applied by hand:

* Mutant 1 (``mle_pipeline.sv``, line 690) lets wildcard slot 2 beat a table
  winner in way 2 that is older. ``+test=order`` now fills the four ways of
  one set and all six slots with entries that every header hits, and claims
  the set's bank by a retirement while each header is at stage 4. Each header
  must take 9 cycles and ``RETIRE_CONFLICTS`` must count 4. The mutant gives
  8 cycles and 3.
* Mutant 10 (``mle_renumber.sv``, line 216) holds one bit of the source
  quarter at 0 in slot 3's compare, so slot 3 is never found in quarters 2
  and 3. ``+test=overflow`` now renumbers all six slots out of quarter 3 and
  then out of quarter 0. With the mutant, ``STATUS`` bit 2 never falls.
  This case also found that the reference model started renumbering one post
  late, at the first post numbered in the new quarter rather than at the post
  that takes the last value of the old one, as the interface says. The model
  was corrected.
* Mutant 13 (``mle_oldest_select.sv``, line 18) inverts the age bit of slot
  0 against slot 4 in the stage-4 select. ``+test=order`` now probes all 15
  pairs of slots with the ages in slot order and again reversed. The mutant
  answers both slots at once in the first round and neither in the second.

Mutant 108 (``mle_regs.sv``, line 120) drops the idle term of the register
access pick-up, and no legal input can make it change an output. Outside
``ACCESS_IDLE`` the extra pick-up only loads the access fields again from the
ring node's launch register, and these change only at a launch. A launch
needs the crossing idle, and the request stays high from before the pick-up
until the node has captured the core's acknowledge, which the core raises as
it enters ``ACCESS_DONE``. The request falls early only when the node sees
the core in reset. A legal reset holds ``rst_n`` low for at least 5
``ring_clk`` cycles, and the core is back in ``ACCESS_IDLE`` within about
5 ns, long before the node sees the reset (at least 20 ns). Every extra load
therefore takes the values already held. Mutant 108 stays listed as a
survivor.

A default draw on an intermediate form of the new cases lost mutant 25 (way 1
of set 196 freed by an unlink of any way of that set through channel 0's
retirement lane), which the bench had caught only through the random keys of
``+test=overflow``. The new cases now run after the old phases, and a
directed case unlinks two ways of set 196 through the header lane and
channel 0's retirement lane and requires the next posts to take exactly
those ways. After the change the default draw caught 30 of 30 and 19 of 20
(mutant 100 as before), and the seed-2 draw 30 of 30 and 19 of 20 (mutant
108).

Release 1.1: RENUMBER_SLOTS
---------------------------

Release 1.1 adds the event counter ``RENUMBER_SLOTS`` (address 0x1C) to
release 1.0 by an ECO. The pipeline registers a pulse
(``count_renumber_slot``) for each urgent renumbering operation that stage 0
issues ahead of a header or post that was ready to issue. The register block
registers the pulse once more in its own increment flop
(``renumber_increment_q``) and adds it into a register of its own
(``renumber_slots_q``), so the counter array of release 1.0 is unchanged. An
event therefore reaches the counter at the third ``clk`` edge, counting as the
first the edge that ends the cycle in which the operation issued. Below, that
edge is called C.

The first text for the counter was reviewed independently and case by case
against the RTL and the changed sections: "Sakata-MLE interface", sections
Registers, Resets, Where requests meet and Throughput and latency, and
"Sakata-MLE specification", sections Register ring node and crossing, Sequence
renumbering and Throughput. The review worked on a first form of the ECO, in
which the counter was a thirteenth entry of the counter array. That form takes
its increment and its clear at the same edges as the register that was built,
so the findings carry over. The runs named in the table are these:

* ``eco1-bench`` is the testbench as patched for the ECO, run on the patched
  RTL (``make eco1-bench``, the twelve runs of the testbench in Verilator).
  The directed case for the counter is part of ``+test=registers``. It
  predicts the counter exactly from the bench's own count of urgent
  operations, which it sees at the header port as lost slots less posts and
  reselections. It also checks a clear followed by a read of 0, a pause with
  free slots that is not counted, an urgent operation on a reselection hold
  that is counted once and one cycle late, the kept entry's unlink that
  starts the pass again, posts refused by the quarter guard on an urgent
  operation, and the first read after a ring reset (unchanged) and after a
  core reset (0).
* ``eco1-bench-slots-fails`` runs ``+test=registers`` on a broken copy whose
  counter also counts operations in free slots. The run must fail, and does,
  on the exact count after the pause.
* ``review probe`` is the review's own scratch testbench, outside the
  repository. It drove the ports and the ring of ``mle`` in Verilator on the
  first form of the ECO, with internal probes used only to time events. It
  made three runs of about 10 us. In the first, one entry was moved with the
  pipeline idle. In the second, headers came with gaps until the quarter had
  emptied and without gaps afterwards. In the third, ``res_ready`` was held
  low for 1,100 cycles and a header was offered 5 cycles before it rose.

The review ran nothing but the review probe, and neither the models nor
sign-off are among the runs named here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Case and outcome
     - Severity
     - Change to the text
     - Covered by
   * - E1
     - ``RENUMBER_SLOTS`` at 0xFFFF_FFFF takes one increment and reads 0,
       with status 0. ``UNLINKS`` can rise by 3 at one edge, and
       ``COMPLETIONS``, ``CPL_DROPPED`` and ``CPL_ERRORS`` by 2, so for them
       "wrap from 0xFFFF_FFFF to 0" was not exact.
     - Minor
     - The interface (Registers) says that counters count modulo 2^32.
     - No run. Argued from the RTL only (a 32-bit add with the carry
       dropped). A write cannot load a counter, so the wrap needs 2^32
       events, at least 4.4 x 10^12 cycles for this counter.
   * - E2
     - A clear at edge C-1 or C keeps the event, which is the first counted
       after the clear. A clear at C+1 erases it with the older events. The
       first text gave only the middle case and said that none is lost.
     - Minor
     - The interface (Registers) gives the edge rule, and a row of Where
       requests meet gives all three cases.
     - ``eco1-bench`` and ``eco1-bench-clear-lost-fails``. The bench first
       finds the ``clk`` edge at which a ring write clears, with clears and
       reads of ``HEADERS`` against single headers at both ends of a 15 ps
       window of the clock phase, and checks the C-1, C and C+1 rule on
       ``HEADERS``. It then places clears of ``RENUMBER_SLOTS`` at C-1, C and
       C+1 of urgent operations and requires 1, 1 and 0. A copy whose clear
       drops the increment of its own edge passed the first form of the bench
       and fails this one, as must a copy of the counter array that does the
       same. The check assumes that reads and writes cross into the core
       alike, as they do in ``mle_regs``.
   * - E3
     - A ring reset while a clear of the counter is open may still clear it,
       because an access that has launched crosses whatever the ring reset
       does, and counting goes on throughout. The first text said that a ring
       reset leaves the counters unchanged, against the Resets table. A core
       reset clears the counter, both flops before it and the engine, and the
       first access afterwards reads 0.
     - Minor
     - The interface (Registers) says that a ring reset does not stop the
       counters and that an accepted clear may still be performed.
     - ``eco1-bench`` (``+test=registers``: the first read after a ring reset
       unchanged, after a core reset 0. ``+test=reset_ring`` sweeps a ring
       reset over a clear of ``COMPLETIONS``, through the same node). No run
       sweeps a ring reset over a clear of 0x1C, or applies a core reset
       while operations are urgent.
   * - E4
     - The wait counts every cycle in which the operation is not issued,
       stalled cycles included, and stays at 1,023 through a stall. A stall
       of any length gives one count, in the first cycle that advances. The
       first text predicted no count after a long stall with no header
       waiting, yet a header offered just before the stall ends loses its
       slot. A post held first in line by a ``SEED_HI`` or ``SEQUENCE`` write
       lets the operation issue without urgency, and it is not counted.
     - Minor
     - The interface (Throughput and latency) and the specification (Issue
       and cost) state the rule as the RTL has it.
     - ``eco1-bench`` (a reselection hold and a pause with free slots).
       ``review probe``, third run: the late header lost its slot and the
       counter read 1. The held post is covered by no run.
   * - E5
     - An operation counts when it takes the slot. An unlink of the kept
       entry in the cycle of an urgent rewrite, or up to two cycles after it,
       starts the pass again and the rewrite writes nothing, but it stays
       counted. So do the scans of a pass that starts again, and an
       operation issued as the counter's quarter changes.
     - Minor
     - The specification (Register ring node and crossing) says so, and the
       interface (Throughput and latency) says that a wasted operation stays
       counted.
     - ``eco1-bench`` (the kept entry's unlink starts the pass again, and the
       count stays exact). No run covers a rewrite that writes nothing.
   * - E6
     - The quarter guard decides at stage 2, so a post that it refuses was
       ready at stage 0, and an urgent operation ahead of it is counted. A
       post that takes the last value of a quarter while the last entry of
       the quarter before is being renumbered is refused with code 2 if the
       quarter counters have not yet seen the move, which can happen up to
       five slots behind the rewrite, and is placed otherwise. Either way
       the entry is moved again into the new quarter and nothing is
       stranded. The interface gave no outcome.
     - Minor
     - A new row in the interface (Where requests meet).
     - ``eco1-bench`` (posts refused by the quarter guard on an urgent
       operation, counted). The race with the last move is covered by no
       run.
   * - E7
     - Software still cannot set every lost header slot against a counter.
       After the ECO, ``POSTS`` and ``REFUSALS``, ``RESELECTS``,
       ``RETIRE_CONFLICTS`` and ``RENUMBER_SLOTS`` cover the known costs, and
       ``RENUMBER_SLOTS`` never counts a slot that another counts. The gaps
       are listed below the table.
     - Minor
     - The interface (Registers) tells software to take differences of
       reads rather than clear. The other gaps are unchanged, and S3 stays
       open (Open items).
     - ``eco1-bench`` sets lost slots against posts, reselections and urgent
       operations, under a load that avoids the gaps. No run checks the
       gaps.
   * - E8
     - The first text said "three ``clk`` edges after stage 0" without
       naming the first edge. The rule is the same for every counter, as
       stated above. A read loads its answer from the counter as it stood
       after one edge and holds it, so a read that races an event returns N
       or N+1, never a mixture.
     - Minor
     - The interface (Registers) gives one edge rule for all counters, with
       ``HEADERS`` and ``RENUMBER_SLOTS`` as examples, and a row of Where
       requests meet gives the read race.
     - Argued from the RTL only. ``review probe`` saw the third-edge timing
       on the first form of the ECO. ``eco1-bench`` places every exact read
       between two urgent operations, so no run covers a read that races an
       increment.
   * - E9
     - The engine tests whether to start a pass from the fourth edge after a
       rewrite issues, but the quarter counters move the entry only at the
       eighth. After the last move one more pass of 256 scans runs and finds
       nothing, and under a gapless load every scan of it is urgent and
       counted, after ``STATUS`` bit 2 has fallen. The rest of a pass in which
       the last entry unlinks before its scan behaves the same way. The
       first text said that no slot is taken once bit 2 is 0. The cost is at
       most 256 slots for each quarter crossing.
     - Serious
     - The RTL is not changed for this in release 1.1. Ending a pass when
       the count falls would remove the cost, but it has not been tried. The
       text now says what the RTL does, in the interface (Throughput and
       latency), the specification (Throughput table, and Issue and cost) and
       S3 under Open items.
     - ``review probe``. Moving one entry on an idle pipeline took 513
       operations. With gapless headers after the quarter emptied,
       ``RENUMBER_SLOTS`` read 8 and ``STATUS`` 0 after 8 x 1,024 cycles.
       ``eco1-bench`` empties its quarter by unlinks and does not reach this
       case. Release 2.1 ends the pass when the count falls (ECO 2, below):
       the last-move case is closed and the mid-pass unlink costs at most
       one slot (G1).
   * - E10
     - The urgent wait is 1,023, so an operation goes first in the 1,024th
       cycle of its wait, after waiting 1,023 cycles. Urgent operations are
       at least 1,024 cycles apart, exactly 1,024 under a gapless stream. The
       specification said "waited 1,024 cycles" in three places.
     - Minor
     - The specification (Pipeline, Issue and cost, and the counters in
       Register ring node and crossing) says 1,023 cycles. The interface
       says at most one slot in every 1,024 cycles.
     - ``eco1-bench`` (an urgent operation exactly 2,048 edges after the
       previous one, across the quarter guard). ``review probe``, second run
       (urgent operations every 1,024 cycles).
   * - E11
     - The committed testbench listed 0x1C as an address with no register
       and expected status 2, and no run read or cleared it, so
       ``+test=registers`` failed on the ECO.
     - Serious (testbench)
     - None. The bench patch makes 0x1D the first unused address checked,
       takes the counter checks and clears to 0x1C, and predicts the
       counter where the bench counts the urgent operations.
     - ``eco1-bench`` (``+test=registers``), and ``eco1-bench-slots-fails``
   * - E12
     - The release note was given three times, in the register table, in
       the interface and in the specification, and the table row spoke of
       stage 0, which the interface does not define.
     - Minor
     - The note stands once, in the interface (Registers). The row now reads
       "renumbering operations that took the slot of a waiting header or
       post", and the specification's paragraph and the note in its
       Throughput table are gone.
     - None needed (text only)

The gaps of E7 are these:

* A ``SEED_HI`` or ``SEQUENCE`` write that holds a post first in line costs
  that post, and the header behind it, up to two slots. No counter records
  this, and the specification's Throughput table does not list it.
* Stage-4 waits for a result credit, an event slot or a message ID, and a
  refused post waiting for an event slot, are not counted. Most come from the
  neighbours' backpressure, but software cannot tell them from idle cycles.
* ``RETIRE_CONFLICTS`` counts a cycle even while a reselection also holds
  stage 4, so ``RESELECTS`` and ``RETIRE_CONFLICTS`` together can count one
  slot twice (V12, third step).
* No access reads and clears at once, so events between a read and a later
  clear are lost unless software takes differences of reads instead.

E9 is the one finding in which the RTL and the text disagreed, and it was
settled by changing the text. The renumbering cost stays outside the
requirement's list, which keeps S3 open.

Release 2.0: spare cells
------------------------

Release 2.0 is the function of release 1.1, rolled into ``rtl/`` and
``tb/``, laid out anew from synthesis with spare cell groups
("Sakata-MLE specification", section Spare cells). From 2.0 the runs named
``eco1-bench``, ``eco1-bench-slots-fails`` and ``eco1-bench-clear-lost-fails``
above are ``make bench``, ``make bench-slots-fails`` and
``make bench-clear-lost-fails`` on ``rtl/`` and ``tb/`` as they stand.

The plan for the spares was read case by case against the requirements, the
whole plan and the sign-off command's documentation by one reader who had no
part in it. It gave four findings, each fixed in the plan before the layout
was built:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Case and outcome
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan kept the spare flops off the scan chains. The stitch chains
       every scan flop present after global placement, so the floorplan
       check would find about 90 scan flops on no chain and the scan shift
       check would fail, and a fix that used a spare flop for new state
       would leave a register that can be neither loaded nor observed.
     - Medium
     - The groups are made right after the rough global placement and
       before stitching, and spare flops (D tied low) are stitched into
       their clock's chains like any flop, the seven ``clk`` chains within
       one flop of each other.
     - ``make check-floorplan-final`` (every scan flop on a chain, the
       ``clk`` chains within one flop), ``make scan-shift`` and ``make
       spares`` (every spare flop clocked and on a chain) on the 2.0 layout,
       run ``release_2_0``
   * - F2
     - A metal-only fix checked only on ``base_layers`` could move a pin
       shape, add a port or hang a spare flop on a gated clock net, keep
       every cell in place and still pass.
     - Medium
     - A metal-only fix keeps ``base_layers``, ``ports``, ``pins``,
       ``pin_order``, ``outline`` and ``clock_tree``, with a named exception
       only for a spare flop that the fix moves to another clock net.
     - The ``[frozen]`` table in "Sakata-MLE integration notes", section
       Spare cells, for the first metal-only fix. No metal-only fix has been
       made yet, so no run has used it. ``signoff validate`` reads a
       configuration holding that table as valid.
   * - F3
     - With the port-buffer strips kept free of spares, a header register at
       the west edge beside way macro W0 was about 36 um from the nearest
       free place, and even without the macro a 20 um strip on a 26 um
       array left 32.5 um.
     - Low to medium
     - Groups may stand inside the port-buffer regions.
     - ``make spares`` on the 2.0 layout, run ``release_2_0``: the worst
       distance from a logic cell to a spare of each function is at most
       28.6 um (limit 30 um). The groups in the west strip stand at
       x = 15.3 um.
   * - F4
     - The spares are cells that serve no function in 2.0, against the
       requirement that every cell serves the function.
     - Low
     - The specification (Spare cells) states the spares, their count and
       their one purpose, fixes after tapeout without new base layers, as
       the one exception to the rule. No acceptance by anyone is claimed.
     - The specification's section Spare cells (text only)

The reader also found these parts sound and they were kept: the count and
area (about 45 groups and 80 um2 in the same outline), the tap spacing,
``dont_touch`` on the spare gates but not on the flops, the power of the
spare flops' clock pins (about 0.1 mW), no sign-off entry needed for the
spares, no unconstrained endpoint from clocked spare flops, open gate outputs
in routing and LVS, and the hand-off views unchanged.

Release 2.1: ECO 2
------------------

ECO 2 ends a renumbering pass as soon as the live count of its source
quarter is zero (E9), in the metal layers of the 2.0 layout with spare
cells (``runs/eco2.rst``). Its plan was read against the requirements, the
specification's section on sequence renumbering and the engine's RTL by one
reader who had no part in it. The four findings, their fixes and the runs
that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Case and outcome
     - Severity
     - Fix
     - Covered by
   * - G1
     - With gapless headers and the engine mid-pass, the last live entry of
       quarter q-1 unlinks before its set is scanned. The count and
       ``STATUS`` bit 2 fall at one edge, the pass state at the next, and
       the request comes from the state. If the wait reaches 1,023 in that
       cycle, the scan issues as urgent and is counted after bit 2 fell.
     - Medium
     - Planned: the request gated by the live count as well. It is not in
       2.1. In the 2.0 layout the count's test arrives at 865 ps at SS and
       the request must settle by about 790 ps. A copy of the test built from
       spares missed by 216 ps (runs/eco2.rst, trials 1 and 2). The gate is
       ``eco/eco2/request_gate.patch``, for the next layout from synthesis,
       and the cost stays at one slot for each quarter crossing at most.
       Open.
     - ``make eco2-bench-nogate-fails`` on 2.1: the case fails with one
       slot taken one edge after bit 2 fell (edge 7950, fall at 7949).
       ``make eco2-bench-full``: the whole case passes with the gate.
   * - G2
     - Ending the pass through the restart branch also holds the scan and
       slot counters where 2.0 advances them, so some 27 registers get a
       new next state, which the spares near the engine cannot rebuild.
     - Medium, serious if the count's test is not one net in the layout
     - The patch forces only the pass state to waiting while the count is
       zero, ahead of every other branch. ``find_nets.py`` found the test as
       one net of the 2.0 layout netlist (``_032968_``) and the phase
       registers holding the state in true polarity. The AND goes on one
       input of each product term of the phase input gates, which keeps the
       late enable arcs (trial 4).
     - Equivalence of the ECO layout with the resynthesized patched RTL and
       ``[frozen]`` (``base_layers``, ``ports``, ``pins``, ``pin_order``,
       ``outline``, ``clock_tree``) in run release_2_1.
       ``make eco2-bench-rtl20-fails`` and ``+test=renumber_end
       +part=move`` in the sign-off's bench.
   * - G3
     - A case that polls ``STATUS`` and then reads ``RENUMBER_SLOTS``
       cannot see G1: ring reads are tens of cycles apart, so the extra slot
       is already in the baseline it reads.
     - Medium
     - ``+test=renumber_end`` predicts ``RENUMBER_SLOTS`` cycle by cycle from
       the bench's own count of urgent operations, with the edge at which
       bit 2 falls from the reference model. It covers the last move and the
       mid-pass unlink timed onto the urgent edge, with gapless headers, no
       posts and ``res_ready`` high for 3,000 cycles after each fall.
     - ``make eco2-bench-rtl20-fails`` (2.0: three slots after the last
       move, 1,021 to 3,069 edges after the fall) and ``make
       eco2-bench-nogate-fails`` (2.1 without the gate), both in CI, and
       ``make eco2-bench-full``.
   * - G4
     - The router also moves neighbouring wires and clock trunks, and the
       ``[frozen]`` ``clock_tree`` check compares only the tree's cells,
       places and sinks. 2.0 has 60.4 ps of skew and +9.8 ps of hold at FF.
     - Low
     - Every net the ECO leaves alone, the clock nets among them, is held
       as special wiring in a scratch database while the new nets and the
       branches to gained pins are routed, and only their wiring is spliced
       back. The changed 2.0 nets keep their wiring, cut at the lost pins.
     - ``make eco2-clock-report`` (the clock report of 2.1 equals 2.0's)
       and ``make eco2-clock-routes`` (all 775 clock nets identical in pins
       and routing), with ``make eco2-clock-routes-fails`` failing on a copy
       with one clock wire moved by a track, in run release_2_1.

E9 is closed for the last move: no slot is taken after bit 2 falls. The
mid-pass unlink keeps one slot at most for each quarter crossing until the
request gate is laid out (G1). S3 stays open, since while quarter q-1 holds
live entries the engine still takes one header slot in 1,024.

Release 3.0: 1 GHz speed grade
------------------------------

Release 3.0 is the same block closed at 1,000 ps (level ``mle_1ghz``) as well
as at 937.5 MHz, from a new synthesis of ECO 2 whole, with 2.0's die and
pins. Its plan and the limits of ``mle_1ghz`` were read against the
requirements, the plan, the locked limits and constraints of ``mle``, the
testbench, the Makefile and the run records by one reader who had no part in
them. The four findings, their fixes and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Case and outcome
     - Severity
     - Fix
     - Covered by
   * - H1
     - The bench started ``ring_clk`` at 3.3 ns with a fixed 10 ns period.
       At 1,000 ps a ring cycle is ten core cycles, so every ring edge fell
       50 ps after a core edge. ``+test=registers`` waited for a ring edge
       0.3 to 0.75 ns into the core cycle until the watchdog ended it, and
       the search for the clear edges of ``RENUMBER_SLOTS`` would have
       looped in zero time. Locked as it was, the bench would have failed
       ``bench`` at ``mle_1ghz``.
     - Serious (testbench)
     - The bench picks the ring period within 1% of 10 ns so that the ring
       phase sweeps the core cycle (10 ns at 1,067 ps, where every run prints
       as before, and 10.029 ns at 1,000 ps). Every fixed delay and search
       that assumed 1,067 ps follows the period or fails with an ERROR. Each
       run prints the range of ring phases it saw and fails when its first
       32 ring edges cover less than half the core cycle.
       ``eco/eco2/tb.patch`` was rebased and applies cleanly. Closed.
     - Every bench run at 1,067 and 1,000 ps on ``rtl/`` with ``tb/`` and on
       the copy of ECO 2 whole, in both simulators, with the X-propagation
       run and the copies that must fail (``make bench-periods`` and ``make
       eco2-bench-periods``, ``runs/bench_periods.rst``). ``make
       bench-ring-phase-fails`` (ring at exactly 10 ns, core at 1,000 ps)
       fails at the 32nd ring edge. ``signoff run --only design,bench``
       passes for ``mle``, ``mle_eco2`` and ``mle_1ghz``. CI runs the design
       and bench of ``mle_1ghz`` and the copies that must fail at 1,000 ps.
   * - H2
     - The 2.1 sign-off bench runs only the last-move part of the
       end-of-renumbering case, where nothing turns urgent. A 3.0 RTL that
       gates the request with the wrong quarter's flag, or not at all, would
       pass it and sign off with an urgent scan one edge after ``STATUS``
       bit 2 falls. The 2.1 must-fail targets patch copies of ``rtl/`` and
       fail outright once both patches are in ``rtl/``.
     - Medium
     - The sign-off bench of both levels of 3.0 runs the whole case. The
       design file of ``mle_1ghz`` (``eco/eco2/design_1ghz.json``) already
       lists ``+test=latency +then=renumber_end``, which passes on the copy
       of ECO 2 whole at 1,000 ps. The must-fail copies of the 3.0 RTL,
       with the request and separately the pass state taken off the
       quarter's flag, wait for that RTL. Open.
     - For the speed work: the whole case in the sign-off bench of both
       levels, and both must-fail copies in CI.
   * - H3
     - The die and core are set in ``flow/config.mk``, which is not locked,
       and the die-area goal alone holds them. A die of 267.894 x 134.0 um
       passes that goal, while the locked pin script spreads the same pins
       over the new edges and the bump feed points no longer fit.
     - Low
     - Both levels of 3.0 keep ``ports``, ``pins``, ``pin_order`` and
       ``outline`` in a ``[frozen]`` table against a DEF of 2.0's die and
       pins, written from the 2.0 database by a committed script. Not made
       yet. Open. The trial placement kept 2.0's die with 84 um2 of cells
       and macros to spare before the outline steps up (run trial_1ghz).
     - For the speed work: ``frozen`` of both levels, seen to fail once on a
       copy with a moved pin.
   * - H4
     - ``make release-2.0`` failed when tag v2.0 existed and was not the
       named commit. The tag is on the layout commit 97bd61b, while 2.0's
       record is in 9b16986, so naming the recording commit failed at once
       in a clone with tags.
     - Low
     - ``make release-2.0`` builds 9b16986 after ``scripts/release_check.py``
       has shown that v2.0 (or 97bd61b in a clone without tags) is its
       ancestor and that the 13 paths between them are all documents,
       records or the tools notes (``README.rst``, ``doc/``, ``runs/``,
       ``tools/README.rst``). ``make release-2.1`` builds 3edd32c the same
       way. Closed.
     - ``make release-check-fails`` (a build input changed after the tag
       fails, with and without the tag, as do a commit before the tag and a
       moved tag). Run ``release_2_0_record`` (``make release-2.0``): the
       check passed and the sign-off passed ``record`` and every group but
       ``lock``.
