Sakata-MLE specification
========================

Sakata-MLE is the receive match engine and buffer offset manager of the 800G
HPC NIC. It takes parsed headers from the receive parser, matches each one
against the receive entries that the command processor has posted, and carves
the message's place in the matching entry's buffer. It then counts the
message's bytes as the DMA write engines report them written, and unlinks an
entry once the entry is used up and no message on it is still being written.
One instance serves one port, and the die carries two identical instances.

The block is one flat hardened level (level and top module ``mle``) in ASAP7.
It runs at 937.5 MHz and holds about 72,000 cells (72,136 in the synthesis of
commit 106003a) and 14 SRAM macros, on a die of 267.894 x 136.080 um.
Everything visible at the ports and in the registers is defined in the
document "Sakata-MLE interface". This document says how the block produces
that behaviour.

Where the block sits
--------------------

::

                          register ring (north)
                                  |
   receive parser  ---->  +----------------+  ---->  DMA engine (results)
   (headers, west)        |      mle       |  ---->  command processor (events)
                          +----------------+
                             ^          ^
                 command processor    DMA write engines 0 and 1
                 (posts, south)       (completions, south)

Headers arrive one per cycle on the west edge and results leave in the same
order on the east edge, one per header. Posts come in on the west part of the
south edge, completions on its east part, and unlink and refusal events leave
on the east edge. Configuration and counters are reached through the register
ring on the north edge. The data flows from west to east, and the floorplan
follows it.

In normal operation a header matches a table entry, gets an offset and a
granted length, and its message takes a message ID. The DMA engine writes the
payload and the write engine for channel ``ID[7]`` reports the bytes on its
completion channel. When all bytes are in, the message retires and the entry's
count of outstanding messages drops by one. An entry that has been used up
(exhausted) and has no outstanding message unlinks, and the command processor
gets an event.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup and hold uncertainty
   * - ``clk``
     - ``func``
     - 1.067 ns (937.5 MHz)
     - 35 ps, 8 ps
   * - ``clk``
     - ``shift``
     - 10 ns
     - 35 ps, 8 ps
   * - ``ring_clk``
     - ``func`` and ``shift``
     - 10 ns, asynchronous to ``clk``
     - 35 ps, 8 ps

The core clock follows the port, which delivers one packet per cycle at 800
Gb/s down to 107-byte frames. The ring clock is asynchronous to it. Setup is
timed at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV on cells and
nets. The SRAMs have only a typical timing view. They are derated by 10%, and
every figure that depends on them is an estimate.

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` both are 1 and both clocks run at 100 MHz. Capture is timed as
``func``.

Each clock domain has its own reset (``rst_n`` for the core, ``ring_rst_n``
for the ring node). Both inputs are asynchronous to the clocks. The logic
behind them uses a synchronous reset, because ASAP7 has no scan flop with an
asynchronous reset, so each clock must run while its reset is low (see
"Sakata-MLE integration notes", section Resets).

A reset input enters its domain through a reset synchronizer. Two flops
sample the input on the domain's clock, and the second one loads one or more
registered copies. The logic of the domain and the gating of its port outputs
take their reset from these copies. All copies load from the same flop, so a
domain enters and leaves reset at one clock edge, and the paths from a copy to
the reset gates and to the ports are ordinary register paths, timed like any
other. The raw input reaches only the first flop (and the scan bypass below),
so no gate ever sees it change at an untimed moment.

We use two synchronizing flops rather than one. One flop would leave the
copies most of a 1,067 ps cycle for it to settle, which is probably enough,
but we have no characterized settling constant for the kit's flops to show
it. The second flop costs one cycle at each edge of a reset, which nothing in
the design depends on.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock and input
     - Copy
     - Resets
     - Gates
   * - Core
     - ``clk``, ``rst_n``
     - core
     - the rest of the core
     -
   * -
     -
     - header and post side
     - header and post skid buffers, posting sequence counter
     - ``hdr_ready``, ``post_ready``, ``res_valid``, ``unlink_valid``
   * -
     -
     - completion side
     - completion skid buffers
     - ``cpl0_ready``, ``cpl1_ready``
   * - Ring node
     - ``ring_clk``, ``ring_rst_n``
     - one
     - the ring side of the node
     - ``ring_out_valid``, ``ring_in_valid`` (ignored)
   * - Core seen from the ring
     - ``ring_clk``, ``rst_n``
     - one
     - the crossing side of the node
     - answers with status 1

The two port copies keep the ready and valid gating on small nets near the
ports, away from the core reset tree, and keep those port paths short.

The timing is counted in rising edges of the domain's clock, with edge 1 the
first edge after the reset input changes. The first flop takes the new level
at edge 1, the second at edge 2 and the copies at edge 3. After ``rst_n``
falls, the ports therefore work normally up to edge 3. Every register of the
core takes its reset value at edge 4 and at each later edge while ``rst_n``
stays low, and the gated readies and valids are 0 from just after edge 3.
After ``rst_n`` rises, the copies rise at edge 3 and the core runs from edge
4. A skid buffer's ready is a register, so a port's ready first rises at edge
4 and the first transfer can be taken at edge 5. The ring node and its view
of the core follow the same count on ``ring_clk``. An input that changes less
than 0.5 ns before an edge (the wire from the pin to the first flop, bounded
at about 380 ps, plus its setup) may be taken at that edge or at the next, so
every count can be one edge later. In ``scan_mode`` every copy passes its reset input straight
through, to give the tester control of reset. The bypass is built from kit
cells so that synthesis cannot turn the select into a hazard-covered mux,
whose cover term would let the raw reset reach the logic in functional mode.

What each reset clears, and the exact edges at the ports, are stated in
"Sakata-MLE interface", section Resets. Three cases at the crossing needed a
decision here:

* A ring reset does not clear the crossing handshake, which belongs to the
  crossing side of the node and is cleared only by the core reset. An access
  that the node accepted before the ring reset acted either crosses and is
  performed in the core with the address and data that were sent, or is
  dropped before it crosses. Its answer is dropped in both cases. A request
  that arrives after the ring reset ends is held in the node until an old
  handshake is over, and is then handled normally.
* A core reset while an access is crossing answers that access exactly once.
  If the core's acknowledge reaches the node before the node sees the core in
  reset, the node sends the normal answer. Otherwise it clears its crossing
  side and answers with status 1. Either way the core's own side of the
  handshake is cleared with the core, so no access crosses into a core that
  has just left reset.
* The node sees the core reset through its own synchronizer, three
  ``ring_clk`` edges late, while the core is reset at the fourth ``clk`` edge.
  In between the node may still launch an access into the core in reset. That
  access then waits until the node sees the reset and gets status 1. This
  works only if ``rst_n`` stays low long enough for the node to clear its
  request before the core leaves reset. The integration notes therefore ask
  for at least 5 ``ring_clk`` cycles (50 ns), which covers the three edges,
  one edge of settling and the edge that clears the request.

Pipeline
--------

Headers and posts travel down one pipeline in arrival order, and a post costs
exactly one header slot. Each header and each post carries the count of
posts taken before its edge, modulo 4, from a counter that no ``SEQUENCE``
write loads. At stage 0 the header goes first when both heads carry the same
count, which happens exactly when the header was taken at the post's edge or
earlier, and otherwise the post goes first. A header and a post taken at the
same edge therefore go header first. The post skid buffer holds two posts, so
the post at its head is at most two posts older than the header, and two
bits tell the cases apart. The order holds across any number of ``SEQUENCE``
writes while a header waits. Latency is counted from the edge that takes a
header to the edge that takes its result with ``res_ready`` high.

The renumbering engine (see Sequence renumbering) uses the same pipeline for
its scan and rewrite operations. Stage 0 issues one when no header or post
can issue, and also lets one go ahead of a waiting header or post once an
operation has waited 1,023 cycles (see Issue and cost).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Header and post skid buffers at their edges. A header takes its
       snapshot of the posting sequence counter and a post its sequence, and
       both take the post count. The
       arbiter picks one of the two heads, or a renumbering operation, for
       stage 1. A header's opaque field waits in an 8-entry buffer until
       stage 6 loads its result.
   * - 1
     - Seeded hash of match bits and source to an 8-bit set. A renumbering
       operation carries its own set and skips the hash.
   * - 2
     - Set address presented to all four way SRAMs. A post picks its way or
       wildcard slot here and writes it. A header fixes its disabled status.
       A scan reads the set like a header, and a rewrite writes its way word
       or the sequence flops of its wildcard slot.
   * - 3
     - Way words and the wildcard list compared with the header, against the
       valid flags as they stand. Candidates ordered by age (serial compares
       for the ways, a matrix of flops for the wildcard slots). A scan's way
       words go to the renumbering engine, and the scan leaves the pipeline.
   * - 4
     - Oldest hit selected. A fresh winner that this message will exhaust
       has its valid flag cleared. Message ID, event slot and result credit
       reserved. The hits, their order and their fresh bits go on to stage 5.
       A rewrite passes like a placed post.
   * - 5
     - Offset bank read address presented (bank ``handle[2:0]``, row
       ``handle[9:3]``). The limit less the length, and less ``MIN_FREE``
       too, are formed for stage 6. The runner-up (the oldest remaining hit
       after the winner) is selected for stage 6. A rewrite reads its entry's
       offset word here.
   * - 6
     - Forwarding select, 32-bit add and the two limit compares straight from
       the bank output. The new offset word goes into the bank's write
       register and the result into the output register at the next edge. A
       rewrite replaces only the word's sequence bits.
   * - 7
     - Output register drives ``res_*``.

A header taken at edge 0 has its result loaded at edge 7 and taken at edge 8,
which is 8 cycles of the 9-cycle budget.

Worked example
~~~~~~~~~~~~~~

Take ``MIN_FREE`` = 1,024. The command processor posts an exact entry E with
context ``0x0005``, tag ``0x00001234``, source ``0x0042`` and a limit of 8,192
bytes, and E gets sequence 100. Suppose the seeded hash of its key gives set
``0x5A`` and way 2 is the lowest free way there. E's handle is then ``0x25A``,
and its offset word lives in bank 2, row 75.

A header H1 with the same context, tag and source and a length of 3,000 bytes
is taken at edge 0, when the sequence counter stands at 117.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - What happens to H1
   * - 0
     - 0
     - H1 sits in the header skid buffer with snapshot 117. No older post is
       waiting, so the arbiter moves it to stage 1 at edge 1.
   * - 1
     - 1
     - The hash of ``{0x0005, 0x00001234, 0x0042}`` gives set ``0x5A``.
   * - 2
     - 2
     - Address ``0x5A`` goes to all four ways, which read at edge 3.
       Matching is enabled, so H1 is not disabled.
   * - 3
     - 3
     - Way 2 hits, because its match bits and source agree, 100 is before
       117 and E's valid flag is set. No other way or wildcard slot hits.
   * - 4
     - 4
     - E is selected. E is fresh, and 3,000 + 1,024 is not above 8,192, so E
       stays valid. E's fresh flag is cleared. Message ID 5 (tracker bank 0),
       an event slot and a result credit are reserved.
   * - 5
     - 5
     - Bank 2 gets row 75 and reads at edge 6.
   * - 6
     - 6
     - The word holds offset 0 and count 0. The new word (offset 3,000,
       count 1) goes into bank 2's write register at edge 7 and into the bank
       at edge 8. The result is loaded at edge 7, and the init word (3,000
       bytes, handle ``0x25A``) goes to tracker bank 0's init buffer.
   * - 7
     - 7
     - ``res_valid`` is high with status 0, ID 5, handle ``0x25A``, offset
       0, length 3,000, sequence 100 and H1's opaque field. The DMA engine
       takes it at edge 8.

The payload goes out in two packets, and write engine 0 reports 1,500 bytes
twice for ID 5. The first completion finds the init word in the buffer and
leaves 1,500 bytes. When the second brings the count to zero, message 5
retires, ID 5 is free again, and a decrement goes through channel 0's
retirement queue to bank 2. E's count returns to 0, but E is not exhausted and
stays linked.

Later H2 arrives with the same key and a length of 4,500 bytes. Because E is
no longer fresh, stage 4 cannot tell whether H2 exhausts it. At stage 6 the
free space is 5,192, so H2 is granted all 4,500 bytes at offset 3,000, and the
692 bytes left are below ``MIN_FREE``. E becomes exhausted. Its valid flag is
cleared a cycle later, and the headers behind H2 have their hits on E masked
in the meantime. If a header H3 with the same key came one cycle behind H2, it
has already selected E at stage 4. H3 selects again from the hits it holds
(see Reselection below) and takes the next matching entry or gets no match,
one cycle later than it would have. When H2's message
retires, E's count reaches 0 and E unlinks with an event of code 0, handle
``0x25A``, sequence 100 and final offset 7,500.

Stalls
~~~~~~

Stage 4 waits when a header cannot reserve what it needs, and it holds stages
0 to 3 behind it:

* every header needs a result credit,
* a matching header (one with a hit that is not disabled) needs a slot in the
  pipeline's event FIFO, in case it unlinks its entry,
* a matching header with a nonzero length needs a message ID with a free
  init-buffer slot,
* a matching header whose winner is a table way waits while a retirement has
  claimed that way's offset bank.

Stages 0 to 4 also hold while a reselection is under way (see Reselection
below): in the cycle after the exhaustion that causes it, and in every cycle
in which a reselected header waits for its bank.

A post waits only when it is refused and the event FIFO has no slot for its
event. A placed post never waits, because retirements keep clear of the bank
that its initial word goes to (see Reservation unit).

The go condition is built from flops alone (the credit and slot flags, the
tracker's offered ID, the bank claims, stage 4's hit and age flops, and the
reselection flags of stages 5 and 6), because the stall fans out to every
register of stages 0 to 3. While the pipeline holds, the way SRAMs are not
enabled and keep their read data, and stage 4 drops any hit on an entry that
is exhausted in the meantime. A post or a rewrite never writes at stage 2 in
a held cycle, and a scan reads only in the cycle it leaves stage 2. Stages 5
and 6 never hold for a stall of stage 4.

Reselection
~~~~~~~~~~~

A header can lose its winner after it has left stage 4. When a header at stage
6 exhausts an entry that stage 4 did not clear, a younger header may already
have selected that entry. That header then selects again from the hits it
still holds, with the result it would have had if it had arrived after the
exhaustion. No header goes back to an earlier stage.

For this, each header carries its stage-4 state into stage 5: the hits, the
pairwise age order, the fresh and fresh-exhaust bits of every candidate, the
set, and the sequence and limit of each way. In stage 5 the hits are masked
every cycle with the exhaustions of stage 6 (a cycle after they are decided)
and with the flag clears of an older header that selects again, and the fresh
bits with the latter. Clears made by younger headers are never applied, so a
header that selects again never loses an entry to a header that arrived after
it. A header in stage 5 also selects its runner-up, the oldest of its
remaining hits other than its winner, and takes it into stage 6.

Take header A at stage 6 in cycle t exhausting entry E, header B in stage 5
and header C leaving stage 4. The exhaustion causes a reselection when B or
C has E as its winner. It is registered, and in cycle t+1 three things
happen:

* If B's winner is E, B is now in stage 6 and presents the bank read of its
  runner-up in place of stage 5, with both limit differences formed for the
  new winner. The stage-6 work of B's first read is dropped. It loads no
  result and no write register, and it is no forwarding source, so a read of
  E in t+1 takes A's word from the write register and a read in t+2 takes
  the word that has just landed. B computes at stage 6 in t+2 and its result
  is loaded at the end of t+2. If B has no runner-up, it ends with no match.
* Stage 5, which now holds C, presents no read. C selects again from its
  remaining hits, which by then exclude E and any entry that B's new winner
  made invalid, and presents its read in t+2. A C whose winner survives keeps
  it, and its fresh bit is cleared if B's new winner is that entry.
* Stages 0 to 4 hold, so the header in stage 4 takes its winner only in t+2,
  after both B and C have chosen.

A reselection therefore costs exactly one header slot, whether B, C or both
had selected E. Results stay in arrival order. B and C, and every header that
was in stages 1 to 4 in cycle t+1, have their results one cycle later than
without the reselection. A header taken when no reselection is under way, and
that meets none, keeps its latency of 8 cycles. Holds add up, so a header
held by one reselection and then reselected itself takes 10 cycles.

A new winner is treated as at stage 4. A fresh one has its fresh flag
cleared, and its valid flag too when its fresh-exhaust bit is set. B's clears
go through the stage-4 flag port in t+1, which stage 4 does not use while it
holds. C's go through the exhaustion port in t+1, which is free because B's
stage-6 work is dropped, or through the stage-4 port when B was not
reselected. Both land at the end of t+2. The header held in stage 4 has its
hits and fresh bits masked with both at the end of t+1, and a header that
enters stage 4 at the end of t+2 is masked with them as they land.

A read that a reselection has moved, B's new one or C's whether its winner
changed or not, needs the bank's read port in the cycle that it presents.
When its winner is a table way and a retirement has claimed that bank for the
same cycle, the header does not present. It waits a cycle and tries again,
and stages 0 to 4 hold with it. A wildcard winner never waits. C waits for
B, so B's waits also delay C. ``RETIRE_CONFLICTS`` counts once each cycle in
which such a read waits for a claim, or in which the matching header at stage
4 has a table winner whose bank is claimed, whether or not something else
holds stage 4 too.

A header in stage 5 that has not yet presented its read when its winner is
exhausted is handled as C is. It presents no read in the next cycle and
selects again, and stages 0 to 4 hold. This happens after a wait for a bank,
and also when C's new winner is exhausted at stage 6 in t+1 by B or, when B
kept its winner, by B's own read. For example, C selects again in t+1 onto
an entry F that B exhausts at stage 6 in that cycle, selects again in t+2
and, with no other hit, ends with no match. That costs two slots and counts
2 in ``RESELECTS``.

The message ID, event slot and result credit that a header reserved at stage
4 stay with it. A header that ends with no match gets status 2, and releases
its ID and its event slot at stage 6 as a header with a zero-length grant
does. Each exhaustion that causes a reselection adds 1 to ``RESELECTS``.

An exhaustion decided ahead, at stage 4 or at a reselection, never causes a
reselection, because the valid flag is cleared before any younger header can
select the entry. That happens when the entry is fresh for the header (its
offset is 0) and its fresh-exhaust bit is set. Stage 6 reaches the same
decision, because the header's length plus ``MIN_FREE`` is formed once, as
the header enters stage 3, and carried down with the fresh-exhaust bits of
every candidate. A new winner is judged with the same sum, so a ``MIN_FREE``
write while a header is between stages 3 and 6 cannot make stage 4, a
reselection and stage 6 disagree. An entry that was fresh can still cause a
reselection later. When a reselected B takes a fresh entry that C had
already selected, C's fresh bit for it is cleared, and C's exhaustion of it
at stage 6 is then like any other.

Take ``MIN_FREE`` = 1,024 and four entries E1 to E4 of one key, posted in that
order, each with a limit of 8,192. Eight headers H1 to H8 of that key, each of
4,096 bytes, are taken at edges 0 to 7 with ``res_ready`` high, and no
message completes until the last result is loaded. Each entry
takes two messages, and the second one exhausts it at stage 6 (4,096 + 4,096
leaves 0 bytes, below ``MIN_FREE``).

.. list-table::
   :header-rows: 1

   * - Cycle
     - What happens
   * - 7
     - H2 exhausts E1 at stage 6. H3 in stage 5 and H4 leaving stage 4 both
       have E1 as their winner.
   * - 8
     - H3 presents its runner-up E2, which is fresh, and clears E2's fresh
       flag. H4 selects again and takes E2, no longer fresh. Stages 0 to 4
       hold.
   * - 9
     - H3 is at stage 6 (offset 0) and H4 presents E2. H5 leaves stage 4 with
       E2 as its winner, and H6 enters stage 4.
   * - 10
     - H4 exhausts E2 at stage 6, with H5 and H6 on E2. The same steps follow
       with E3, and again from cycle 13 with E4.

The results are loaded at edges 7, 8, 10, 11, 13, 14, 16 and 17, against 7 to
14 without reselection, so three header slots are lost and ``RESELECTS``
counts 3. H1 to H8 take 8, 8, 9, 9, 10, 10, 11 and 11 cycles. Every entry
grants offsets 0 and 4,096 and ends exhausted.

Units
-----

Hash unit
~~~~~~~~~

The key is the 48 match bits and the 16-bit source. Stage 1 XORs the key with
the 64-bit seed and mixes the result in two rounds. Each round XORs the word
with two rotations of itself (by 19 and 41 bits in the first round, by 7 and
50 in the second) and then applies a chi step, in which every bit is XORed
with the AND of the next bit inverted and the bit after that. Each of the 8
set bits is then the parity of the mixed word under its own fixed mask of 16
bits, and the eight masks are linearly independent.

.. list-table::
   :header-rows: 1

   * - Set bit
     - Fold mask
   * - 0
     - ``0x8511_4002_08C1_1382``
   * - 1
     - ``0x5806_6600_8140_0845``
   * - 2
     - ``0x4000_8342_F08C_2480``
   * - 3
     - ``0x10D0_0298_4500_3031``
   * - 4
     - ``0x4481_0228_401C_B030``
   * - 5
     - ``0x1000_1008_1A43_5CA1``
   * - 6
     - ``0x010C_0808_4881_40BD``
   * - 7
     - ``0x8095_0801_1201_7504``

Bit 0 of a mask is bit 0 of the key, whose low 48 bits are the match bits and
high 16 bits the source. A rotation moves bit i to bit (i + n) mod 64.

The chi steps are the nonlinear part, and they must be there. With a linear
hash a new seed would only move a group of colliding keys together to another
set. At commit 106003a the hash spread 256 sequential tags over about 162
sets, about what a random assignment gives, where the earlier single round
with an XOR fold to eight bits reached only 128. A wildcard post is not hashed
into a set, but it still goes through stage 1 to keep its place in the
pipeline.

Match table
~~~~~~~~~~~

The match table holds 1,024 entries in four ways of 256 sets, one 256 x 128
single-port SRAM per way. A table entry's handle is ``{1'b0, way[1:0],
set[7:0]}``. Each word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - match bits (context over tag)
   * - 63:48
     - source
   * - 95:64
     - posting sequence
   * - 127:96
     - buffer limit

Every header reads all four ways of its set at stage 2. A post writes its way
at stage 2 instead, so the port serves either a read or a write in a cycle.
An exact post takes the lowest way of its set whose in-use flag is clear.

Valid, in-use and fresh flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 1,024 table slots has three flags in flops (the flag array), and
each wildcard slot has its own three in the wildcard list. In-use is set when
a post is placed and cleared when the entry unlinks. Valid is set with in-use
and cleared when the entry is exhausted. An exhausted entry stops matching but
keeps its slot until its messages retire. Fresh is set when a post is placed
and cleared by the first header that selects the entry. Because the flags are
flops, an exhaustion or an unlink clears an entry without an SRAM write.

Stage 2 reads the in-use flags of its set to place a post, and stage 3 reads
the valid and fresh flags of its set. Every write to the flag array lands a
cycle after it is decided, to keep the decode of 1,024 slots off the stage-4
and stage-6 paths. This holds for placements, for the selections of stage 4,
for the new winners of a reselection, for exhaustions at stage 6 and for
unlinks. The gap is covered where it matters:

* A table placement is bypassed into both lookups until it lands, so the next
  post does not take the same way and the next header can match the new
  entry.
* The hits that enter stage 4 are masked with the valid clears that stages 4
  and 6 decide in that cycle and with the ones that land at that edge. While
  stage 4 holds, its hits are masked with every new exhaustion and with the
  new winners of a reselection.
* The hits carried in stage 5 are masked as described under Reselection.
* An unlink that has not landed only keeps a way in use a cycle longer. The
  renumbering engine masks its scans' in-use reads with such unlinks (see
  Sequence renumbering).

The wildcard list takes its placements at once and its other flag writes on
the same late schedule.

Wildcard list
~~~~~~~~~~~~~

The wildcard list holds 6 entries in flops. The size is the parameter
``WILDCARD_ENTRIES``, which may lie between 6 and 10. The first synthesis with
8 entries came to far more cells than planned, so the list takes the smallest
size allowed (see Size). Each slot holds match bits, 32 ignore bits over the
tag, source, sequence and limit, loaded through a clock gate of its own. A
slot's handle is ``{1'b1, 6'b0, slot[3:0]}``. The slot owns its handle and its
offset state and never borrows a table slot. Its offset word sits in flops in
the reservation unit.

An exact post takes the lowest free way of its set, else the lowest free slot,
and a wildcard post takes the lowest free slot. Slots never move, because a
handle must stay fixed while its entry lives. The age order among slots comes
from a matrix of flops that is updated when a slot is written, because a new
post is younger than every live entry. A post is written into its slot at
stage 2, and the header right behind it, which compares against the list at
stage 3, sees the post.

Every slot compares its masked match bits, source and sequence with every
header, and is ordered by age against the four ways.

Post path
~~~~~~~~~

A post is taken into the post skid buffer on the south edge and gets the next
sequence value, whether it is placed or refused. The counter skips the first
2,048 values of every quarter, which are kept for renumbered entries (see
Sequence renumbering). The post enters the pipeline in arrival order and is
hashed at stage 1. At stage 2 it is placed or refused:

* While matching is disabled the post is refused with event code 1.
* A post whose quarter is blocked (see Sequence-quarter guard) is refused with
  event code 2 and disables matching.
* An exact post goes to the lowest free way of its set, or to the lowest free
  wildcard slot if all four ways are in use.
* A wildcard post goes to the lowest free wildcard slot.
* A post that fits nowhere is refused with event code 2 and disables
  matching.

A placed post writes its way or slot at stage 2, and its flags follow as
described above. It carries on to stage 6, where it writes its initial offset
word (offset 0, count 0, not exhausted) into its bank like any other bank
operation. A refused post reserves a slot in the pipeline's event FIFO at
stage 4, waiting there if none is free, and pushes its event at stage 6. All
refusal events pass through that one FIFO in pipeline order, so they leave in
posting order.

Refusing and disabling follow Portals flow control. Once a post fits nowhere,
software holds that post and all later ones, so an older receive never sits
outside the block while a younger one can match. A refusal with code 2 clears
``CONTROL`` bit 0, and the pipeline holds matching off by itself until the
register has done so. If a ring write to ``CONTROL`` comes in the same cycle
as the refusal, matching stays disabled.

A header's disabled status is fixed when it first passes stage 2, from the
enable as it stands then. Headers and posts pass stage 2 in arrival order, so
every header taken before the disabling post is answered normally, and every
header taken after it gets status 3 until software sets the enable again. A
disabled header never matches, so it is never reselected. A ring write that clears the enable disables
every header that reaches stage 2 after the write.

Sequence renumbering
^^^^^^^^^^^^^^^^^^^^

Ages are compared by serial-number arithmetic, which is exact only while every
live entry lies within 2^31 of every snapshot. A receive may stay posted for
any number of later posts, so the block gives old entries new, later numbers
as the counter moves on, without changing their order.

The counter never gives a post the first 2,048 values of a quarter (sequence
bits 31:30), which form the quarter's reserved block. An increment that
crosses into a new quarter jumps to the quarter's base plus 2,048, so the post
after 0x3FFF_FFFF takes 0x4000_0800. While the counter is in quarter q and
quarter q-1 (modulo 4) still holds live entries, the renumbering engine
(``mle_renumber``) moves them into q's reserved block one at a time, youngest
first. Each move finds the youngest entry left in quarter q-1 and gives it the
sequence base(q) + c - 1, where c is the number of live entries in quarter
q-1 at that moment, its own included. Live means linked, so exhausted entries
with messages out move too.

The count c only falls. A move takes one entry out of quarter q-1 and an
unlink another, and no new entry can join it once the counter has left it.
The numbers given therefore fall strictly, the survivors keep their order
among themselves, and all of them stay before every post of quarter q, whose
numbers start at base(q) + 2,048. The block holds at most 1,030 live entries
(1,024 ways and 6 wildcard slots), so the 2,048 reserved values are enough.
If no entry of quarter q-1 unlinks meanwhile, n survivors take base(q) to
base(q) + n - 1 in posting order.

For example, take entries A, B and C, posted in that order with sequences in
quarter 0, still live when a post takes 0x4000_0800. The engine first finds
C and gives it 0x4000_0002. B then gets 0x4000_0001 and A 0x4000_0000. A
header with a snapshot of 0x4000_0900 sees all three before its snapshot, in
the order it saw them before.

Operations
''''''''''

A move is made of one pass of 256 scan operations and one rewrite operation.
Both are issued at stage 0 like a post and carry their set in place of the
hash.

* A scan reads one set of all four ways at stage 2 and registers the set's
  in-use flags. At stage 3 the engine takes the youngest way that is in use
  and holds a sequence in quarter q-1, with its whole 128-bit word, and in
  the next cycle keeps it if it is younger than the pass's youngest so far.
  The scan then leaves the pipeline. It changes no state, and takes no
  result credit, message ID or event slot.
* After the last scan the engine checks the six wildcard slots from their
  flops, one a cycle, without an operation.
* A rewrite then takes the kept entry. At stage 2 it writes the kept word,
  with the new sequence in bits 95:64, back into its way, because the way
  macro has no write mask and its port serves one access a cycle. For a
  wildcard slot it writes only the slot's sequence flops. It then passes
  stages 3 to 6 as a placed post does. The header lane reads the entry's
  offset word at stage 5, with forwarding, and at stage 6 writes it back with
  the new sequence bits 31:30 and 18:0, keeping offset, count and the
  exhausted flag. A rewrite of a table entry keeps retirements clear of its
  bank under the same rule as a placed table post, so no retirement issues
  on that bank while the rewrite is at stage 3 or 4 or is held in stage 5 by
  a reselection. Its read, which it presents when the header lane is free,
  then never meets a retirement's read or write on the bank, and forwarding
  gives it any word not yet landed. One cycle after stage 6 the quarter
  counters move the entry from quarter q-1 to quarter q.

The engine sees each unlink in the cycle before its in-use clear lands,
which is the last cycle in which a stage-2 read still finds the flag set. A
scan's in-use read at stage 2 is masked with the unlinks of that cycle, and
while the scan is at stage 3 its flags are masked with the unlinks of every
cycle it spends there. An entry that has unlinked is therefore never taken,
and an entry that unlinks after it was taken is caught by the watch below,
always before its way or slot can be given to a new post.

After each rewrite a new pass starts from set 0. A pass also starts again,
once the engine's operations of the old pass have left stage 3, when:

* the counter's quarter changes,
* an unlink or a placement hits the handle of the kept entry, or of the
  entry that the last scan has just taken,
* a hold condition below appears.

A placement on the kept handle cannot happen without an unlink of that
handle first, so the second watch only backs up the first. At stage 2 a
rewrite checks again that the kept entry is still valid and not unlinking
in that cycle, that the counter is still in quarter q, that no hold
condition stands and that its number is below the last one given in quarter
q. The last check can only fail after a counting fault, and an assertion in
the engine reports it. If any check fails the rewrite writes nothing and
passes as an empty slot.

A move must not change what any header sees. A header sees an entry only when
the entry's sequence is before its snapshot, and a header whose snapshot lies
in quarter q-1 would lose an entry moved past it. The engine therefore issues
nothing, and a rewrite at stage 2 writes nothing, while a header with a
snapshot outside quarter q waits at the head of the header skid buffer or is
in stages 1 to 3, where it has yet to compare against the table. A header
past stage 3 carries its hits and the sequences it read, and never compares
again, so it needs no hold. A post with a sequence outside quarter q, waiting
at the head of the post skid buffer or in stage 1 or 2, holds the engine
too. Such a post is younger than every entry of
quarter q-1, so it must be placed before any of them moves. Both kinds exist
only for a few cycles after the counter enters a quarter. A header taken
since then has its snapshot at base(q) + 2,048 or later and sees a moved
entry as it saw it before the move. A header ahead of a rewrite compares the
old word or slot flops and one behind it compares the new ones, and both
give the same hits in the same order.

An unlink reports the sequence held in the entry's offset word at the moment
of the unlink and lowers that quarter's counter. If the entry unlinks before
the rewrite reaches stage 6, the lane finds the word exhausted with a count
of 0 and moves no count. When a retirement unlinks a wildcard slot in the
cycle that the rewrite reaches it, the event carries the new sequence and the
move is counted. The counters stay exact in both cases.

Issue and cost
''''''''''''''

The engine issues an operation when no header or post can issue. Its wait
counter (``wait_q``) counts every cycle in which the engine requests an
operation and stage 0 does not issue it, stalled cycles included, and clears
when an operation issues or the engine has none to request. At 1,023 the
counter stops and the operation is urgent. It goes first in the next cycle in
which stage 0 advances, which is the 1,024th cycle of its wait when nothing
stalls, and takes one header slot. The engine therefore gets at least one
operation in every 1,024 cycles under any load, and urgent operations are at
least 1,024 cycles apart. An idle pipeline takes one a cycle, and a move then
takes about 270 cycles.

A move costs 257 operations. A pass that starts again wastes at most 256 more.
It starts again at most once for each unlink of a kept entry and once for the
quarter change, so the worst case for one quarter is 1,030 moves and 1,030
restarts, or about 2,060 x 257 = 529,000 operations, and the pass after the
last move (below) adds 256. At one in 1,024 cycles that is 5.4 x 10^8 cycles
(0.58 s). The counter needs 2^30 - 2,048 posts, at least 1.07 x 10^9 cycles at
one post a cycle, to reach the next quarter, so every move is done before
then. Under a full header load the engine takes one header slot in 1,024
(0.1%) from the quarter crossing until its last pass ends, at most about
530,000 slots for each 2^30 posts.

The last pass comes after quarter q-1 is empty. The engine tests whether to
start a pass from the fourth edge after a rewrite issues, once the rewrite has
left stage 3, while the quarter counters move the entry only at the eighth
edge. After the last move a new pass therefore starts. It finds nothing but
still issues its 256 scans, because nothing ends a pass when the count falls
(``restart`` does not look at it). The rest of a pass in which the last entry
of quarter q-1 unlinks before it is scanned is issued in the same way. Under a
full header load these scans take up to 256 more slots after ``STATUS`` bit 2
has fallen, each counted in ``RENUMBER_SLOTS``. The engine then takes no more
slots until the counter enters a new quarter. This paragraph describes
releases 1.0 to 2.0.

From release 2.1 on, a pass also ends as soon as the live count of its source
quarter is zero. The pass state goes back to waiting at the next edge, ahead
of every other branch, and the other pass registers are left as they are,
since the next pass start clears them and nothing reads them while the engine
waits. A pass starts only with the count above zero, so the two never meet.
After the last move the new pass then requests scans for at most four cycles,
from the fifth edge after the rewrite issues to the eighth, when the count
falls. None of these scans is urgent, because the wait starts again at each
pass, so under a full header load no renumbering operation takes a header
slot after the last move.

One case is left. When the last live entry of quarter q-1 unlinks
mid-pass at the very edge at which a scan's wait reaches 1,023, the request
still stands for one cycle, because it comes from the pass state, and the
scan goes first. It takes one header slot after ``STATUS`` bit 2 has fallen,
counted in ``RENUMBER_SLOTS``, at most once for each quarter crossing.
Gating the request with the count as well (``eco/eco2/request_gate.patch``)
removes it. In the 2.0 layout the count's test arrived too late for the
request to be rebuilt from spare cells within the clock period, and the gate
changes behaviour, so it waits for the 1 GHz grade (design review, G1).

Sequence-quarter guard
''''''''''''''''''''''

Four counters hold the number of live entries in each quarter. A post is
refused with code 2 and disables matching when its quarter is two quarters
after a quarter with a live entry, or when it takes the last value of a
quarter and the quarter before it holds a live entry, because the counter,
and with it the snapshot of every later header, then moves into the next
quarter. While matching is enabled the counter's quarter is therefore never
two quarters after a live entry's, so every live entry lies less than 2^31
before every snapshot, whatever its place in its quarter. Without the second
term an entry in the reserved block of quarter q-1 would fall 2^31 or more
behind the counter once the last value of quarter q is taken, and headers
would miss it with matching still enabled (found by the sequence model). With the engine the guard fires
only when the counter enters quarter q+1 before quarter q-1 is empty, which
posts alone cannot bring about (see above), so it takes a ``SEQUENCE``
write. A test reaches it through the ring as follows:

1. With no entry live, write ``SEQUENCE`` = 0x0000_1000 and post an entry E.
2. Write ``SEQUENCE`` = 0x7FFF_FFF0. The write is applied, because E lies in
   quarter 0, the quarter before the new value's.
3. Post 17 entries back to back. The first 15 take 0x7FFF_FFF0 to
   0x7FFF_FFFE and are placed. The 16th takes 0x7FFF_FFFF, which would move
   the counter to 0x8000_0800 in quarter 2 while E is still in quarter 0,
   since its move takes at least 263 cycles. That post is refused with code 2
   and matching is disabled, so the 17th, at 0x8000_0800, is refused with
   code 1.

Once the guard has fired, the engine moves only quarter q-1 (quarter 1 in
the example), so an entry left in quarter q-2 stays there. It still matches
headers whose snapshot is at most 2^31 after its sequence, up to 0x8000_1000
for E, and it stops matching after that. The block leaves this state when
the stranded entries unlink, by headers after software sets the enable
again while they can still match, or at a core reset. A test can go on from
step 3 by writing ``CONTROL`` = 1, sending a header that uses E up, and then
posting again, which is placed.

The counters change a cycle after a post is placed, an entry unlinks or a
rewrite reaches stage 6. The next post's test cannot miss a placement,
because consecutive sequences are never two quarters apart, and a late unlink
or move only keeps a quarter blocked for one more cycle.

Oldest-hit select
~~~~~~~~~~~~~~~~~

Up to 10 candidates can hit a header, four ways and six wildcard slots. At
stage 3 each candidate is tested for a hit (match bits under its ignore mask,
source or any source, sequence before the header's snapshot, valid flag), and
the candidates are ordered by age. Pairs of wildcard slots take their order
from the list's age matrix. The other 30 pairs (6 among the ways and 24
between a way and a slot) are serial compares of 32 bits.

Stage 4 takes the candidate that hits and is older than every other remaining
hit. Because the full pairwise order is kept in flops, a hit that is masked at
stage 4 leaves the next oldest as the winner without another compare. The
same flops go on to stage 5, where the same select gives the runner-up and,
for a header that must select again, its new winner (see Reselection). Whether
a table way wins, which decides the wait for a bank claim, is worked out from
the hits and the way-against-slot order alone, to keep that wait short.

Stage 4 also looks ahead for a fresh winner. With its offset at 0, it is
exhausted when the limit is below the header's length plus ``MIN_FREE``, and
every candidate is tested for that at stage 3. In that case its valid flag is
cleared at the end of stage 4, and the next header, one stage behind, already
skips it. A stream of headers to one key over use-once entries thus runs at
one result per cycle.

Reservation unit
~~~~~~~~~~~~~~~~

The reservation unit owns the eight offset banks and the wildcard slots'
offset words. An offset word holds these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - offset
   * - 40:32
     - outstanding messages (0 to 256)
   * - 41
     - exhausted
   * - 62:42
     - the entry's sequence bits 31:30 and 18:0
   * - 63
     - unused, written as 0

The sequence bits give the unlink event its sequence field and tell which
quarter counter to lower when the entry unlinks.

A table entry's word is in bank ``handle[2:0]`` at row ``handle[9:3]``, so the
four ways of a set share one bank. Three lanes operate on the words. The
header lane (stages 5 and 6) carries reservations and the posts' initial
words, and one retirement lane per completion channel carries decrements. A
lane presents its read at one edge, computes the new word in the next cycle
and loads it into the bank's write register, which writes the bank at the
edge after. Two lanes never use a port of one bank in the same cycle:

* A retirement claims its bank a cycle before its read. A header at stage 4
  whose winner is a table way on that bank waits, and one whose winner is a
  wildcard slot does not.
* A retirement does not issue while a placed table post in stage 3 or 4, or
  one held in stage 5 by a reselection, will write its initial word to the
  retirement's bank, because the two writes would meet. The post never waits
  for a retirement.
* A reselected header whose new winner is a table way waits while a
  retirement has claimed its bank (see Reselection).
* The second retirement lane waits when the first issues on the same bank.

The wildcard words are flops and need no port, so every lane that meets a
slot in one cycle merges its change there. A header changes the offset and
the exhausted flag, and each lane moves the count. The header lane works out a
wildcard word in a copy of its arithmetic that reads the slot flops alone, to
keep the bank outputs out of that merge.

A read takes the word of any write to its handle that has not yet landed.
At the read stage the unit compares the read's handle with the word being
computed and with the word in the write register, and registers the select,
so the forwarding mux is driven from flops. The newer of the two wins. For
headers to E, E the second takes the first word from the write register. For
E, F, E the second E reads at the edge where the first word is written, where
the bank still returns the old word, so it takes the word that has just
landed. Only reads three or more cycles apart see the bank. Retirements
forward in the same way.

For a header with length ``n`` on an entry with limit ``L``, stage 5 forms
``L - n`` and ``L - (n + MIN_FREE)`` as signed numbers, from the sum that was
formed as the header entered stage 3. A reselected header forms both for its
new winner, from the same sum, in the cycle it presents its read. Stage 6 then computes
from the forwarded offset ``o``:

* ``o + n``, the new offset when the message fits,
* ``L - o``, the granted length when it does not,
* the truncation test ``o > L - n``,
* the min-free test ``o > L - n - MIN_FREE``.

All four run side by side from the bank output, and the truncation test then
selects the granted length, the new offset and the status. The entry is
exhausted when it was truncated or the min-free test holds, and its valid flag
is cleared a cycle later. A message whose granted length is 0 takes no
outstanding count, and its reserved ID goes back to the tracker.

The forwarding select, the add and the compares are placed together in the
channels between the banks. Their budget is derived under Sizes and margins.

Message-ID pools
~~~~~~~~~~~~~~~~

Message IDs 0 to 127 belong to tracker bank 0 and complete on channel 0, and
IDs 128 to 255 belong to bank 1 and channel 1. The tracker offers one ID a
cycle ahead of stage 4. It picks the lowest free ID of the bank whose init
buffer holds fewer words and reservations, among banks that have both a free
ID and room in their init buffer, and bank 0 on a tie. The next offer is
worked out both ways, as if the current one is taken and as if it is not, so
stage 4's take drives only the last select.

An ID is reserved at stage 4 and becomes live when its init word reaches the
tracker. It is free again when its message retires. An ID whose message gets
a granted length of 0, or whose header ends with no match after a
reselection, is released instead. A
release is checked against the reserved IDs and registered before it takes
effect.

Tracker and init buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Each tracker bank is a 128 x 64 register file holding one word per ID, with
the remaining byte count in bits 31:0 and the entry's handle in bits 42:32.
Each completion channel has a skid buffer at the port, and a completion goes
through the tracker in three steps:

1. While it waits at the skid buffer's output, it is looked up a cycle before
   it is taken. Its ID's live bit is read and the 16 init-buffer entries are
   searched by ID.
2. At the take edge the bank reads row ``ID[6:0]``. In the next cycle the word
   comes from the completion just ahead on the same ID, from a write that
   landed at the last edge, from the init buffer on a hit, or else from the
   bank, and the byte count is subtracted.
3. The new word is written back one cycle later, unless the completion
   retires the message.

A completion taken at edge ``n`` that retires its message raises a
retirement at edge ``n + 2``.

A completion whose ID is not live, or whose ``ID[7]`` is not its channel, is
dropped and counted, and changes nothing. A completion right behind the one
that retired its message is dropped in the same way. A completion larger
than the bytes remaining is counted as an error and retires the message.

Because both channels can deliver a completion every cycle, each bank's write
port can be busy every cycle. A new message's initial word therefore waits in
a 16-entry init buffer per bank, in flops behind a clock gate per entry. It
leaves the buffer in one of three ways:

* it merges into its message's first completion, which takes a copy of it at
  the search,
* it takes the write slot of a completion that retires its message, whose
  word is dead and is not written back,
* it takes a cycle with no completion on that channel.

The lowest valid entry takes a free write slot and stays in the buffer until
its write has landed. Every message has one init and one retirement, so the
free slots keep pace with new messages. The first way matters most when
completions lag new messages, and the second when both channels are full.

Retirement queues
~~~~~~~~~~~~~~~~~

A retirement frees its ID and queues a decrement of its entry's outstanding
count. Each completion channel has its own retirement queue of 8 entries,
which feeds its retirement lane in the reservation unit. A retirement issues
only after its lane has reserved a slot in the event queue, so it always has
room for its event, and only when the bank rules above let it.

When the count reaches 0 on an exhausted entry, the entry unlinks. Its in-use
flag and any wildcard slot are freed, ``IN_USE`` and its quarter's counter drop
by one, and an event with code 0 is written. A header whose granted length is
0 and that exhausts an entry with no outstanding message unlinks it in the
same way at stage 6, using the event slot it reserved at stage 4.

The tracker takes completions from its skid buffers only while ``cpl_enable``
is high. This flop is set while both retirement queues hold 3 entries or
fewer. After it falls, the tracker can still deliver retirements at up to 5
edges (four from completions already inside it or at its output, and one from
the completion taken with it), and 3 + 5 fills a queue exactly. Once a skid
buffer is full, its ready falls. A retirement that waits for an event slot
keeps its queue from draining, which stops the completions in turn.

Event queue
~~~~~~~~~~~

The event queue (the unlink queue of the interface) takes events from three
sources, the pipeline (refused posts and zero-length unlinks) and the two
retirement lanes. All three can raise an event in one cycle, so each has a
FIFO of its own, 6 entries for the pipeline and 8 for each lane. A source
reserves a slot before the operation that may raise the event starts, and
gives it back if no event comes. Events and returned slots reach the FIFOs a
cycle late, off the stage-6 paths. They need no room check, because their
slots are already reserved.

The FIFO heads are popped into an output register that drives ``unlink_*``,
with a spare register behind it. The pipeline FIFO has the first claim in one
turn of three and the lanes in the other two. Between the lanes, the one with
fewer free slots goes first, and they alternate on a tie, so a lane that
retires every cycle gets its slots back sooner than its share of the turns
would allow. Refusal events all come through the pipeline FIFO and leave in
posting order, and any other order between events is free.

``unlink_ready`` acts in the cycle it is sampled, as the enable of the output
register, because a registered ready would send an event twice or lose one.
The FIFOs fill the spare from flops alone, to keep the port off their logic.

Result FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

Results leave through a 4-entry FIFO, an output register that drives ``res_*``
and a spare register. ``res_ready`` only enables the output register. A result
moves into the output stage from the FIFO, or straight from stage 6 while the
FIFO is empty, whenever the spare is free, so the FIFO never waits on the
port. ``res_ready`` acts in the cycle it is sampled, for the same reason as
``unlink_ready``.

A header reserves one of 6 credits at stage 4, one for each place a result
can be (four FIFO entries, the output register and the spare). The credit
comes back when its result is taken. Headers
past stage 4 therefore always have a place to go, and the pipeline never
needs to hold after stage 4. The number of credits is derived under Sizes and
margins.

Register ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk`` and sits at the north edge. It addresses by
hop count, which keeps both instances identical. The word format, hop-count
rule and answer statuses are in "Sakata-MLE interface", sections Field layouts
and Register ring node. Configuration, status and counters live in the core
domain, and the node only carries accesses to them.

An access for this node is held in the node's request register (address, data,
write bit), and a request level crosses to the core through a two-flop
synchronizer. The core performs the access, holds the answer in its own
register and raises an acknowledge, which crosses back through two flops. The
node copies the answer, lowers the request, and sends the answer in a cycle
with no word to pass on. The core lowers the acknowledge when it sees the
request fall, and the next access can cross once the acknowledge is low again.
Address, data and answer stay stable while they are sampled across, so the
crossing is a qualified one. A second request that arrives before the first is
answered gets status 3, in the slot that the request itself leaves empty.

The node also has a reset synchronizer on ``ring_clk`` that is fed by
``rst_n``. Its copy falls at the third ``ring_clk`` edge after ``rst_n`` falls
and rises at the third edge after ``rst_n`` rises, which is always after the
core has left reset at the fourth ``clk`` edge. While it is low, the crossing
side of the node (the launch flag, the request and the acknowledge
synchronizer's output) is cleared, an access that was open is answered with
status 1, and every new access is answered with status 1 one ``ring_clk``
cycle after it arrives, in the slot that it leaves empty.

The crossing side is not cleared by the ring reset, and the ring side
(pending access, answer ready, output valid) is not cleared by the core
reset. An access for this node goes through these steps, each at a
``ring_clk`` edge:

#. It is accepted and held when the node is out of reset, the node sees the
   core out of reset and no access is open.
#. It is launched (address, data and write bit copied into the launch
   register) once the crossing is idle and the node sees the core out of
   reset. This step does not look at the ring reset, so an access that was
   accepted before the ring reset acted is launched at the edge where the
   reset clears the pending flag, if the crossing is idle then.
#. The request rises at the next edge and stays high until the acknowledge
   returns.
#. The answer is copied when the synchronized acknowledge is high, and sent if
   the node still holds the access that it launched. A ring reset since the
   launch has dropped it, and the copied answer is then discarded.

Address, data and write bit never change while the request is high, and the
core's answer never changes while its acknowledge is high, so the crossing
stays a qualified one across both resets. A core reset clears the core's
access state and acknowledge but not its answer register, so an answer
captured while the core is in reset is the one the core prepared before.

A write to ``SEED_LO`` only stages the low half of the seed. A write to
``SEED_HI`` or ``SEQUENCE`` takes two core cycles, during which the post skid
buffer is held, so ``post_ready`` falls and no post issues. At the end of the
second cycle the write can be applied only if no post is in the skid buffer's
head, in stages 1 and 2, or placed and not yet counted. A seed write also
needs ``IN_USE`` to be 0, because stored entries depend on the old seed. A
sequence write with value V is applied if ``IN_USE`` is 0, or if all of these
hold:

* V[29:0] is at least 2,048, so no later post takes a reserved value,
* V is not before the counter (V minus the counter, modulo 2^32, is below
  2^31),
* every quarter with a live entry is V's quarter or the one before it.

The last two keep every live entry within 2^31 of every later snapshot, and
the first keeps moved entries before every later post. A write that is not
applied is flagged in ``STATUS``. The rule lets a testbench bring the counter
just below a quarter boundary with entries live, so that it can watch
entries being renumbered and can reach the sequence-quarter guard. The quarter
counters may lag an unlink or a move by a cycle, which can only refuse a
write that would have been allowed a cycle later.

The counters in "Sakata-MLE interface", section Registers, count these
events. ``HEADERS`` counts transfers on the header port and ``COMPLETIONS``
the completions that the tracker takes from its skid buffers. ``MATCHES``,
``MISSES`` and ``TRUNCATIONS`` count at stage 6, ``POSTS`` and ``REFUSALS`` at
stage 2, and ``UNLINKS`` when an unlink is found in any lane. ``RESELECTS``
counts once each exhaustion that causes a reselection, and
``RETIRE_CONFLICTS`` once a cycle in which a matching header at stage 4, or a
reselected header, waits for a retirement's claim on its bank.
``CPL_DROPPED`` and ``CPL_ERRORS`` count in the tracker's second step.
``RENUMBER_SLOTS`` counts each cycle in which stage 0 issues an urgent
renumbering operation (see Issue and cost) while a header or post was ready
to issue in its place. An operation that takes a free slot is not counted. A
counted operation stays counted even if its pass then starts again or its
rewrite writes nothing. This counter is a register of its own
(``renumber_slots_q``), beside the array of the other counters, with its own
increment flop. Every increment is registered before the counters' adders,
and a clear keeps the increment of its own cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Words x bits
     - Size (um)
     - Ports
   * - Match table, one per way (W0 to W3)
     - ``fakeram_256x128``
     - 4
     - 256 x 128
     - 16.72 x 84.0
     - single port, a read or a write in a cycle
   * - Offset banks (O0 to O7)
     - ``fakeregfile_128x64``
     - 8
     - 128 x 64
     - 8.36 x 33.6
     - one read and one write port, both on ``clk``
   * - Tracker banks (T0, T1)
     - ``fakeregfile_128x64``
     - 2
     - 128 x 64
     - 8.36 x 33.6
     - one read and one write port, both on ``clk``

Each SRAM sits behind a wrapper of our own, with a behavioural model of our
own, because the register file's shipped model has the wrong ports. The write
mask of the register files is tied to all ones. Both macros have their pins on
M4 along one long edge (the west edge when unrotated), on a 0.288 um pitch,
and block M1 to M4.

The typical view gives 218 ps from clock to output and 50 ps of setup and
hold. With the 10% derate we count 240 ps and 55 ps. For IR analysis each 256
x 128 macro is taken at 5 mW and each register file at 3 mW, both estimates.

Size
----

This specification first put the block at about 48,000 cells, an estimate.
The first synthesis of the complete RTL, with 8 wildcard slots, gave 71,575
cells, 15,615 of them flip-flops, and 18,760 um2 with the macros (run
place_first). The wildcard list may have 6 to 10 slots, and 6 slots bring the
block nearest the planned size, so the list was set to 6. With that and the
later fixes, the design synthesizes to about 72,100 cells (72,136 cells and
15,830 registers at commit 106003a). We therefore plan for about 72,000
cells. The outline was computed from the first synthesis (see Floorplan).
The frozen RTL below synthesizes to 74,942 cells by the synthesis log, and
sign-off counts 74,928 in the same netlist (run full2), which is within the
specification's bar of 1.5 times 96,000.

Sequence renumbering adds the engine, whose main cost is two 128-bit words
with their handles and sequences (the set's youngest and the pass's youngest),
the six 30-bit compares among the ways of a set and about 40 flops of
control, and a 128-bit write-data select in front of the way SRAMs. We
estimated it at about 330 flops and 2,500 to 3,500 cells in all. The
synthesis of the first RTL with the engine, on the reselection RTL of commit
c88fcfe, gave 72,003 cells and 15,626 registers, 3,824 cells more than the
68,179 of that RTL alone (run synth_renumber). Its worst path by the
synthesis estimate was new, from the stage-2 set through the placement
decision into the wildcard slot fields, because loading only the sequence on
a renumbering had put the placement select in front of every data pin of a
slot. The sequence now has a clock gate of its own, which adds six gates.
The RTL as laid out for sign-off (reselection, renumbering, synchronous reset
assertion and the later quarter-guard term) synthesizes to 69,878 cells and
15,627 registers (run full3).

The wildcard list is not where most of the cells go. A hierarchical synthesis
of the 8-entry RTL puts them as below. The figures are approximate, because
synthesis shares less logic across a hierarchy than in a flat netlist.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells (approximate)
   * - Flag array of the 1,024 table slots
     - 19,000
   * - Pipeline stages, header buffer and age compares
     - 15,000
   * - Tracker
     - 11,700
   * - Reservation unit
     - 8,300
   * - Registers and ring node
     - 3,200

The wildcard list, the event queues, the skid buffers and the result FIFO
make up the rest. The flag array is the largest part because each of its
3,072 flops has a write decode of its own, and the lookups of stages 2 and 3
read it through 256-way multiplexers.

RTL freeze
----------

The RTL was frozen at commit 1e8f808, after the first whole sign-off run had
called for its last change (the reset synchronizers' scan bypass built from
kit cells, so that no raw reset reaches the logic in functional mode). From
then on continuous integration also runs coverage, and any later change to
``rtl/`` names its reason: a report, a review finding or a failing test.

Release 1.1 left ``rtl/`` as release 1.0 has it. Its one change, the
``RENUMBER_SLOTS`` counter, is the patch ``eco/eco1/rtl.patch``, which the
ECO laid into the 1.0 database (``runs/eco1.rst``), with the testbench patch
``eco/eco1/tb.patch``. Tag v1.1 still builds it that way (``make
release-1.1``).

Release 2.0 has the function of release 1.1. Both patches are rolled into
``rtl/`` and ``tb/``, so ``rtl/`` differs from tag v1.0 by exactly the lines
of ``eco/eco1/rtl.patch``, and the layout is built anew from synthesis with
spare cells (see Spare cells). ``eco/eco1/`` and ``scripts/eco_cones.py``
stay in the repository as the record and pattern of a functional ECO.

Release 2.1 laid the end of a renumbering pass when the source quarter
empties into the 2.0 database in the metal layers alone (ECO 2,
``runs/eco2.rst``). Since release 2.2 ``rtl/`` and ``tb/`` hold that change,
laid out anew from synthesis. ``eco/eco2/`` keeps the patches and scripts
of ECO 2, which run at commit aaf7d42. ``eco/eco2/request_gate.patch`` holds
the request gate of the renumbering engine, which goes into the 1 GHz grade
and not into 2.3.

Floorplan
---------

The outline is sized from a synthesized netlist, as a 2:1 core at a starting
utilization of 54%. From the first synthesis this gave a core of 265.194 x
132.570 um (run place_first). The router then could not reach the macro pins
that lay off the M4 tracks (run route_off_track), so the core height is now
rounded to a multiple of eight rows (2.16 um, also 45 tracks of M4). Both core
edges then lie on the M4 grid, and so do the pins of macros flush with them.
This gives a core of 488 rows, 263.574 x 131.760 um, which the synthesized
design fills to 54.4% (run route_pin_access). The die adds eight rows (2.16
um) on every side for the pins, 267.894 x 136.080 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Way macros, 4 x 16.72 x 84.0
     - 5,618
   * - Register files, 10 x 8.36 x 33.6
     - 2,809
   * - Cells and macros, first synthesis
     - 18,760
   * - Core at 54%
     - 34,740
   * - Core as built, 263.574 x 131.760
     - 34,729

After placement and repair the design covers 20,302 um2, 58% of the core (run
place_repair).

::

           north: clk (west end), rst_n, scan_*, ring_*
          +----------------------------------------------------------------------------------------+
          |                                             +--+     +--++--+     +--+                 |
          |                                             |O0|     |O1||O2|     |O3|                 |
          |       +----+    +----+   +----+    +----+   +--+     +--++--+     +--+                 |
          | west  |    |    |    |   |    |    |    |                                        east  | res_*
    hdr_* | port  | W0 | A  | W1 | S | W2 | B  | W3 |                                        port  |
          | region|    |    |    |   |    |    |    |                                        region| unlink_*
          |       |    |    |    |   |    |    |    |                                              |
          |       +----+    +----+   +----+    +----+   +--+     +--++--+     +--++--+     +--+    |
          |                                             |O4|     |O5||O6|     |O7||T0|     |T1|    |
          |                                             +--+     +--++--+     +--++--+     +--+    |
          +----------------------------------------------------------------------------------------+
            south: post_* (west part)                      cpl0_*, cpl1_* (east part)

The floorplan script places the macros in columns from west to east, in the
order of the data flow. The table gives each macro's lower-left corner from
the core's lower-left corner, as the script places it on this core.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
     - Pins face
   * - W0
     - MY
     - 21.384
     - 23.760
     - east, channel A
   * - W1
     - R0
     - 53.676
     - 23.760
     - west, channel A
   * - W2
     - MY
     - 80.136
     - 23.760
     - east, channel B
   * - W3
     - R0
     - 112.428
     - 23.760
     - west, channel B
   * - O0 (north), O4 (south)
     - MY
     - 140.832
     - 98.160, 0
     - east
   * - O1 (north), O5 (south)
     - R0
     - 168.642
     - 98.160, 0
     - west
   * - O2 (north), O6 (south)
     - MY
     - 177.012
     - 98.160, 0
     - east
   * - O3 (north), O7 (south)
     - R0
     - 204.822
     - 98.160, 0
     - west
   * - T0
     - MY
     - 216.108
     - 0
     - east
   * - T1
     - R0
     - 243.918
     - 0
     - west

The way macros stand upright, centred in height on a multiple of 2.16 um, so
their pins lie on the M4 tracks too. Facing pairs share a 15.6 um channel (A
and B) for their compare logic, and 9.7 um separate the pairs (S). The offset
banks form a north row and a south row flush with the core edges, which leaves
64.6 um between the rows. In each row the banks stand in two pairs that face
each other across a channel, and the two middle banks stand back to back so
that no sliver of rows is left between them. The tracker banks sit on the
south edge next to the completion pins, facing across a channel of their own.

A register file brings about six pins to each um of its pin edge, twice as
many as a way. At 11.7 um, the channels between facing register files left
the detailed router 2,056 violations, almost all at those pin edges (run
route_narrow_channels). The column weights now give each of the three
register-file channels 19.4 um, about a quarter more than a way channel,
taken from the logic fields.

The cells are placed freely, except for the port registers that have little
time left. The registers within three gates of the header inputs (324 of them
in run place_header_region) are held in an inclusive region 20 um wide along
the west edge, because the header bus leaves 338 ps inside the block. In the
same way, the registers within three gates of ``res_ready`` and
``unlink_ready`` are held in a region 20 um wide along the east edge. Rows
stop 1 um short of every macro, and the macros' power grids keep a halo of 0.5
um inside that. Well taps stand at most 24 um apart. Every macro is flush with
the north or south core edge or at least 14 um from both, because rows
narrower than that next to a macro would get no taps.

Macros are turned only by R0, MX, MY and R180, to keep their M4 pins
horizontal. Signals route on M2 to M7, clocks on M4 to M7, and M8 and M9
carry only power. The macros block M1 to M4 only, so the header fields and the
post data cross the way field on M5 to M7 above the macros. Synthesis maps to
the ASAP7 7.5-track cells in three threshold voltages, and SLVT cells stay
within the specification's limit of 25% of all cells (4.5% after synthesis and
5.1% after placement in run place_header_region).

Pins
~~~~

Each port group is spread evenly over its stretch of the die edge. The
stretches are given as shares of the edge, from its west or south end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Stretch
     - um per pin
   * - West
     - ``hdr_*``
     - 258
     - 10% to 90%, 108.9 um
     - 0.42
   * - East
     - ``res_*``
     - 194
     - 30% to 95%, 88.5 um
     - 0.46
   * - East
     - ``unlink_*``
     - 66
     - 5% to 28%, 31.3 um
     - 0.47
   * - South
     - ``post_*``
     - 130
     - 8% to 45%, 99.1 um
     - 0.76
   * - South
     - ``cpl0_*``, ``cpl1_*``
     - 132
     - 62% to 96%, 91.1 um
     - 0.69
   * - North
     - ``clk``
     - 1
     - 1% to 2%
     -
   * - North
     - ``rst_n``, ``scan_en``, ``scan_mode``
     - 3
     - 3% to 6%
     -
   * - North
     - ``scan_in``, ``scan_out``
     - 16
     - 6% to 20%
     -
   * - North
     - ``ring_clk``, ``ring_rst_n``, ``ring_*``
     - 100
     - 22% to 55%, 88.4 um
     - 0.88

The block has 900 pins. The west and east pins sit on M4, whose 48 nm pitch
gives about nine tracks for each pin, and the south and north pins sit on M5
and are far from full. ``clk`` sits at the west end of the north edge, close
to the header port registers.

Clock tree
----------

The clock enters at the west end of the north edge. The tree is built from
LVT buffers (BUFx8, BUFx12f and BUFx16f), with clusters of up to 30 sinks
within 50 um. On place run 10 it reached 15,743 sinks in 9 levels with 660
buffers, a latency of 297 to 319 ps and a skew of 22.3 ps (run cts_lvt_tree).
The first tree, of RVT BUFx10, needed 11 levels and 424 to 438 ps. The 5%
derates on that latency cost about 43 ps on the header inputs, which is why
the tree now uses LVT buffers.

The port budgets count from the mean clock arrival at the registers. After
the tree is built, timing repair runs with the constraints read again, so the
budgets count from the built tree's mean. This matters most on the header
bus, which has only 338 ps inside the block.

The SRAM clock pins are taken off the clock net before the tree is built, so
the builder does not give them a tree of their own. Afterwards each SRAM gets
a buffer (BUFx4) beside its clock pins, fed from the nearest tree buffer whose
output, with the new buffer's own 25 ps, arrives within 25 ps of a point 50 ps
ahead of the registers' mean. The 50 ps hold of the SRAM inputs is then met
without rows of hold buffers on some 2,000 inputs, which would cost about
10,000 cells (an estimate). SRAM read paths gain the 50 ps, and the short
register-to-SRAM address and data paths lose them. Until the tree exists, the
constraints let the SRAM clock pins arrive the same 50 ps early, so that
placement sees the read paths as the tree will build them.

Hold is repaired to a margin of 15 ps. With the LVT tree, setup was met by
32.7 ps and hold by 15.0 ps (run cts_lvt_tree), and on the placement with the
east port region by 25.1 ps and 14.2 ps (run cts_east_region). Both use
estimated wires.

Clock gates are ICG cells behind a wrapper. The synthesis of commit 106003a
has 42 of them, one for each wildcard slot and each init-buffer entry, whose
registers load rarely, and four for the configuration registers. The ring
clock has its own small tree from the north edge to the ring node.

Power grid
----------

The grid is described in the document "Sakata-MLE power grid". In short, the
cells get M1 and M2 rails, and M5 to M7 straps bring power down from M8 and M9
straps that carry only power. The M9 straps are fed from VDD and VSS bumps on
a 50 um checkerboard. The M8 and M9 straps are 2 um wide at 1 um spacing and
cover a third of each layer per net, the most that the deck's width and
spacing rules allow. Over the ways the M5 to M7 straps are thinned to leave
tracks for the compare fanout, and each channel between two ways, where the
clock tree's trunk buffers sit, gets a second set of M5 straps, kept 2 um
off the ways' pin edges. The register-file field draws about twice the
average current per area and holds the SRAM clock buffers, so it gets a
second set of M5 and M7 straps and its two bank rows a second set of M6
straps, and no clock buffer sits on a register file's pin edge, where the
second M5 set keeps off.

The specification's limits are 3% static drop per rail at 1.25 times the
virus power (2.4% at the virus power itself) and 2% at every clock buffer
(1.6% at the virus power). A clock buffer's delay follows the voltage between
its own supply pins, so its drop is the VDD drop plus the VSS rise at the
cell. The SRAMs draw the requirements' estimates of 5 mW for each way and
3 mW for each register file. The sign-off figures are in "Sakata-MLE power
grid", sections Drop per rail and Clock buffers.

Test
----

The design has full scan with eight chains, seven on ``clk`` and one on
``ring_clk``. After the floorplan every plain flop is swapped for its scan
twin, except the flops of the reset synchronizers. They are plain flops now,
so the swap step leaves them out by name: a reset synchronizer must not be a
scan cell, and a chain must never end on its first stage. The chains are
stitched by location after global placement. Each ``clk`` chain covers a
vertical strip of the core and starts and ends near the scan pins on the north
edge, and no chain ends on the first stage of a synchronizer. The seven
``clk`` chains differ in length by one flop at most, and the spare flops are
stitched like the others (see Spare cells). Every clock gate
has its test enable on ``scan_en``, which reaches its loads through a
two-level buffer tree. In ``scan_mode`` the reset synchronizers are bypassed
so that the tester drives reset.

The synthesis of commit 106003a has 15,830 registers, which puts about 2,200
flops in each ``clk`` chain, and one pattern shifts in about 22 us at 100 MHz
(estimates). The ring chain holds the ring node's flops and is much shorter.

Spare cells
-----------

A block that goes to a chip needs spare cells, so that a fix after tapeout
can be made in the metal layers alone. The layout carries 46
groups of 16 spare cells each, 736 cells in all (77.8 um2, 0.3% of the row
area). That is their one purpose. They are the only cells in the
block that serve no function until a fix uses them, against the rule that
every cell serves the function, and we accept that exception for this reason
(design review, F4).

Each group holds two tie cells and these spares, all in regular threshold
voltage:

.. list-table::
   :header-rows: 1

   * - Spare
     - Cell
     - In a group
   * - Inverter
     - ``INVxp33``, ``INVx1``
     - 2
   * - Buffer
     - ``BUFx2``
     - 1
   * - NAND2, NOR2
     - ``NAND2xp33``, ``NOR2xp33``
     - 2 each
   * - AND2, OR2
     - ``AND2x2``, ``OR2x2``
     - 1 each
   * - AOI22, OAI22
     - ``AOI22xp33``, ``OAI22xp33``
     - 1 each
   * - XOR2
     - ``XOR2xp5``
     - 1
   * - Scan flop
     - ``SDFHx1``
     - 2

The mix follows the 1.1 netlist's own use of functions, counted by
``scripts/cell_use.py`` in ``doc/figures/cell_use_1_1.rst``. Inverters and
buffers make up 29% of its logic cells and flops 19%, so every group has two
inverters, a buffer and two flops. NAND2 and NOR2 build any small function,
and AND2, OR2 and OAI22 are the simple gates that the netlist uses most
(3.2%, 2.4% and 5.6%). AOI22 is rare in the netlist (54 cells) but pairs
with OAI22 for an and-or in one cell, and XOR2 serves a parity or compare
bit. The complex gates that make up the remaining 36% are built from these
in a fix. Each spare is the drive strength that the netlist uses most for its
function.

The groups stand on a regular array over the standard-cell rows, 26.36 um
apart across and 26.35 um up (10 columns and 5 rows over the core), so that
every logic cell is within 30 um (Manhattan) of a spare of each function.
Half the pitch each way puts every place at most 26.4 um from the nearest
array point, and no cell of a group is more than 1.9 um from its centre. A
point of the array that falls on a macro or its halo is moved to a free place
in the channel nearby. The hook tries the free places nearest to targets up
to 12 um around the point and keeps the one that leaves the row space around
it closest to a group. A moved point is dropped where its neighbours already
reach all the row space within 28 um. Of the 50 points, 39 fall on free rows
and 11 on macros or their halos, of which 7 were moved and 4 dropped. In the 2.0 layout the
worst distance from a logic cell to a spare of a function is 26.4 um (flop)
to 28.6 um (XOR2), by ``make spares`` in run release_2_0. Groups may stand in the port-buffer strips, because the
west strip and way macro W0 leave no other place near the header registers.
Each group is two rows high and 3.3 um wide, with the gates in one row and
the flops, the XOR2 and the second tie cell in the other.

The flow hook ``flow/spares.tcl`` places the groups right after the rough
global placement and before scan stitching, and fixes them, so the logic is
legalized around them. A spare gate has every input on one of its group's
two tie cells (low) and its output open. Gates and tie cells are
``dont_touch``, so no repair step removes or resizes them. A spare flop is a
scan flop with D tied low, clocked from the root of ``clk`` so that the tree
builder hangs it on the nearest ungated leaf. The one group nearest the ring
node's flops clocks its flops from ``ring_clk`` instead. That group is chosen
again after global placement (``flow/spare_ring.tcl``), because the ring
node's flops move from the north edge to the middle of the core between the
rough placement and the final one. The chosen group's flops and the first
choice's then trade clock nets and places on the chains. Spare flops are
stitched into their clock's chains like every other flop, so the design keeps
full scan, and a fix that uses one rewires only its D and QN. ``make
spares`` lists every group with its place and content, measures the worst
distance from a logic cell to the nearest spare of each function, and checks
the ties, the open outputs, the clocks and the chains. How a metal-only fix
is made and signed off is in "Sakata-MLE integration notes", section Spare
cells.

Release 2.3 is laid out anew, so every spare of its layout is unused and
``make spares`` holds every logic cell within 30 um of a spare of each
function. ECO 2 of release 2.1 had used 11 spares of groups 04, 05 and 18 of
the 2.0 layout (``eco/eco2/spares_used.txt``).

Protocol models
---------------

The matching, reservation, unlink and sequence rules are checked in three
Murphi models at the smallest size at which requests collide (see the models'
own README for sizes, properties and what they leave out). The message model
takes every request whole and in arrival order. A message that a state does
not expect is an error. The pipeline model runs stages 1 to 7 cycle by cycle
with the flags, the offset words, forwarding, the retirement queue and
reselection from carried hits, and compares every result and unlink with an
atomic reference. The sequence model runs the posting sequence with its
reserved blocks, the renumbering engine, both terms of the sequence-quarter
guard and ``SEQUENCE`` writes under the interface's rule, and checks that
every header with matching enabled sees every live entry posted before it.
All three pass (``make model`` at commit d29dc38: 840,820, 9,536,647 and
1,832,110 states, 58 to 183 s each on 4 threads), and 14 deliberately broken
variants each give a counterexample.

The sequence model found that a ``SEQUENCE`` write to the end of a quarter
let the next post carry the counter two quarters past an entry in the
reserved block of the quarter before, so headers missed that entry with
matching still enabled. The guard's second term, which refuses the post that
takes the last value of a quarter while the quarter before holds a live
entry, closes the case (see Sequence-quarter guard).

The message model found two cases where the sequence rules as first written
let a header miss an older live entry.

* A header whose snapshot lies exactly 2^31 after a live entry's sequence
  treated that entry as younger. The quarter rule lets the counter reach that
  distance, so a distance of 2^31 now counts as before (``mle_entry_compare``).
* Refused posts take sequence values, so a long run of refusals while matching
  is disabled can carry the counter more than 2^31 past an entry that stays
  live. This needs over 2^30 refused posts, and the fix the model proposes
  (refused posts take no value) does not fit a design that numbers posts at the
  port.

Neither case can be reached in simulation at 32 bits as the models found
them, since both need about 2^31 posts. ``make -C models as-written`` replays
both on the models' 3-bit counter. Sequence renumbering has since closed the
second case in hardware, because entries are moved on at every quarter
crossing whether the posts in between are placed or refused. The message
model has no renumbering and keeps refused posts off the counter, while the
sequence model gives them values as the hardware does.

The models also settled points that the plan left open, and the RTL follows
them. A post writes its entry only as it leaves stage 2, because a write while
stage 4 holds would revive a stale hit. A waiting header selects again every
cycle and does its stage-4 work only when it leaves. Any selection clears the
fresh bit, zero-length messages included. A "live" entry for the quarter rule
is a linked one, exhausted entries with messages out included. Each header
carries the ``MIN_FREE`` it used at prediction on to stage 6, so a threshold
written in between cannot clear a valid bit that stage 6 does not confirm.

The models' pipeline traces of forwarding from a header's write to a
retirement's read and of a post written while the pipeline is held are
directed cases of ``+test=order``.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left in the block (ps)
     - After 35 ps uncertainty (ps)
   * - ``hdr_*``
     - 694
     - 373
     - 338
   * - ``post_*``, ``cpl0_*``, ``cpl1_*``
     - 480
     - 587
     - 552
   * - ``res_*``, ``unlink_*``
     - 427
     - 640
     - 605
   * - ``ring_*`` (10 ns period)
     - 4,000
     - 6,000
     - 5,965

The parser's field-extract logic is on the far side of the receive pipeline,
so the header bus keeps only 35% of the cycle. The 338 ps that remain are
enough for an input buffer, the wire to a register in the west port region and
its setup, or for a register, the reset gate and an output buffer on
``hdr_ready``. No logic can go in front of the skid registers or behind the
ready register. ``res_ready`` and ``unlink_ready`` have the widest fanout of
the inputs. Each feeds a buffer tree to the enables of its output register,
192 and 64 bits wide, which fits the 605 ps that the east budget leaves.

Crossing and reset bounds
~~~~~~~~~~~~~~~~~~~~~~~~~

Paths between ``clk`` and ``ring_clk`` registers have no setup relation, so
the constraints bound their delay instead, counted from the launching
clock's source. The request fields, held stable behind a request that goes
through a two-flop synchronizer, are taken at the second ``clk`` edge after
the first stage has caught the request at the earliest. A field therefore
has two core cycles less setup. We bound every crossing at 1,000 ps, one
core cycle at 1 GHz, which leaves one cycle of margin for a first stage
that resolves late. At 937.5 MHz the same bound is 94% of a cycle. Into the
ring domain it is a tenth of the 10 ns period.

A reset input is bounded to its first synchronizer stage at 700 ps from the
clock's source. The input delay places the change at the mean clock arrival
(about 320 ps into the tree), which leaves the wire about 380 ps. With the
first stage's setup that stays well under the cycle at both grades, so a
change less than 0.5 ns before an edge is taken at that edge or the next, as
Clocks, modes and resets states. Both bounds are the same in the
constraints of both grades.

1 GHz speed grade
~~~~~~~~~~~~~~~~~

Level ``mle_1ghz`` times ``clk`` in ``func`` at 1,000 ps and keeps every
other figure of ``mle``. Each interface keeps its share of the cycle,
because the neighbours are built to the same grade.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay (ps)
     - Left in the block (ps)
     - After 35 ps uncertainty (ps)
   * - ``hdr_*``
     - 650
     - 350
     - 315
   * - ``post_*``, ``cpl0_*``, ``cpl1_*``
     - 450
     - 550
     - 515
   * - ``res_*``, ``unlink_*``
     - 400
     - 600
     - 565

The ring keeps 4 ns on its own clock and scan shift stays at 100 MHz. The
SRAM power estimates scale with the clock to 5.333 mW for a 256 x 128 macro
and 3.2 mW for a 128 x 64 macro. A trial layout of the 3.0 function with
2.0's settings is in run trial_1ghz.

Latency
~~~~~~~

A header taken at edge 0 reaches stage 1 at edge 1, and each stage takes one
cycle. The result is loaded at edge 7 and taken at edge 8, which makes the
latency without contention 8 cycles against the 9-cycle budget. Table read,
compare and oldest-hit select each have a full stage. The one cycle of margin
comes from running the add straight from the bank output, which loads the
result in the same cycle as the new word goes into the bank's write register.
Waits at stage 4 add to the latency cycle for cycle, and so does each
reselection to the headers that select again and to those held behind them.

Reservation cycle
~~~~~~~~~~~~~~~~~

The tightest path of the reservation unit runs from a bank's output through
forwarding, the add or a limit compare and the truncation select into the
write register and the result's output register, within one cycle. The bank
launches on the early SRAM clock and the registers capture on the register
tree. Estimated at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1,067
   * - Setup uncertainty
     - -35
   * - Bank clock to output, with 10% derate
     - -240
   * - Early SRAM clock
     - +50
   * - Register setup
     - -30
   * - Left for logic and wire
     - 812
   * - Bank select, forwarding mux and wire into the channel
     - 100
   * - 32-bit add or compare
     - 250
   * - Truncation select and write-word mux
     - 80
   * - Wire to the write and output registers
     - 60
   * - Logic and wire, total
     - 490
   * - Margin before OCV on the logic
     - 322

With 5% OCV on the logic the margin is about 300 ps. Because ``L - n`` and
``L - n - MIN_FREE`` are formed at stage 5, both limit tests are plain
compares of the offset that run beside the add. Had they run after the add, a
second 250 ps term would take most of the margin. The write register then
writes the bank over a short register-to-SRAM path. After placement and
repair the whole block had a worst setup slack of +62.0 ps (run place_repair),
on a path outside this one.

Result credits
~~~~~~~~~~~~~~

A header takes a result credit at stage 4, and the credit comes back at the
edge where its result is taken. The flag that stage 4 sees is loaded from the
count after that edge's takes and returns. At one header a cycle with
``res_ready`` high, the result of a header that is at stage 4 in one cycle is
taken at the fourth edge after. While stage 4 decides, the headers at stages 5
and 6 and the result in the output register therefore each hold a credit, and
the header at stage 4 needs a fourth. Four credits would keep headers flowing
with ``res_ready`` high. The block has 6, one for every place a result can be,
so a header past stage 4 always finds a place, and the two above four ride out
short gaps in ``res_ready``.

Event slots
~~~~~~~~~~~

The pipeline's event FIFO is counted the same way. A matching header holds a
slot from stage 4 until its give-back reaches the count, two edges after stage
6, so four slots keep matching headers flowing, and the other two hold events
that wait for ``unlink_ready``. A retirement lane holds its slot from the
cycle a retirement issues until its event leaves the FIFO, six cycles at the
least and one or two more while the other lane has the port. Eight slots let
one lane issue a retirement every cycle, which a single busy completion
channel asks for.

Retirement queues
~~~~~~~~~~~~~~~~~

A channel delivers at most one retirement a cycle, and its lane issues at
most one. The queue absorbs the cycles in which the lane waits, for the other
lane's claim on the same bank, for a post on its bank, or for an event slot.
The tracker stops taking completions while a queue holds more than 3
entries, and up to 5 more retirements can still arrive, so 8 entries never
overflow.

Init buffer size
~~~~~~~~~~~~~~~~

In steady state every retirement frees a write slot in its tracker bank for an
init word, and the buffers stay nearly empty. They fill when completions lag
new messages, for instance at the start of a burst. At one header a cycle,
with new messages split between the two banks, 16 entries per bank ride out 32
cycles of lag before stage 4 has to wait. After that headers wait and nothing
is lost. A deeper buffer would also lengthen the search by ID that every
completion makes in the cycle before it is taken, which at 16 entries is 16
compares of 7 bits.

Throughput
~~~~~~~~~~

At 800 Gb/s a 107-byte frame arrives every 1.07 ns, or 934.6 million frames a
second. The block offers 937.5 million header slots a second, 0.3% more. Slots
are lost to the following:

.. list-table::
   :header-rows: 1

   * - Event
     - Header slots lost
   * - Post
     - 1
   * - Retirement that meets a header on its offset bank, when a table way
       wins
     - 1
   * - Retirement that meets a post on its bank
     - 0 (the retirement waits)
   * - Unlink
     - 0 while the event port keeps up, else matching headers wait for event
       slots
   * - Reselection (an exhaustion at stage 6 with a younger header on the
       entry)
     - 1, plus any wait for a bank
   * - Renumbering operation
     - 1 in 1,024 at most, while the quarter before the counter's holds live
       entries, and at most 1 more after it empties (see Sequence
       renumbering), counted in
       ``RENUMBER_SLOTS``
   * - Completion
     - 0 (two per cycle on their own paths)

At the smallest frames the 0.3% of headroom covers about three posts in a
thousand headers. If every message uses one post, as with MPI receives, line
rate needs frames of about 214 bytes or more. If retirements fall at random
over the eight banks, each one meets the header on its bank one time in eight.
At half a retirement a cycle that costs about 6% of the header slots, which is
why the virus run keeps them apart. The completion channels take two
completions a cycle between them, 1.875 billion a second.

The virus run of the testbench sends a header every cycle to a distinct entry,
with all header fields inverting each cycle, and keeps both completion
channels full, all within 20,000 cycles. It alternates the headers between
banks 0 to 3 and 4 to 7 in phases, and completes each phase's messages during
the next one, each message's packets back to back on its channel. No
retirement then meets a header on its bank, and retirements keep pace with new
messages, so both rates should be 100%. The run reports ``header_rate_pct``,
``completion_rate_pct``, ``virus_from_ns`` and ``virus_to_ns``, and the goals
are 99% or more for both rates. At commit 106003a, eight event slots per
retirement lane and the lane order above raised the completion rate from 85%
to 100%. The latency run reports ``header_latency_cycles``.

Virus power
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (mW)
   * - Way macros, 4 x 5 mW
     - 20
   * - Register files, 10 x 3 mW
     - 30
   * - Clock tree and register clock pins, about 15,800 registers (commit
       106003a)
     - 10 to 15
   * - Logic and wires under the virus load
     - 15 to 35
   * - Total
     - 75 to 100

About two thirds of the power is in the macros and the clock. At 1.25 times
and the 0.7 V nominal supply, each rail carries about 134 to 179 mA. The bump
array over the die gives each rail 9 bumps ("Sakata-MLE power grid", section
Bumps), so each bump carries about 15 to 20 mA. These are estimates until the
virus run's activity and the extracted layout are available.
