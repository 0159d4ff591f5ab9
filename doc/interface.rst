Sakata-MLE interface
====================

Sakata-MLE (level and top module ``mle``) matches parsed receive headers
against posted receive entries, carves each matched message's buffer offset
from its entry, tracks the message's bytes until the DMA write engines report
them written, and unlinks an entry once it is exhausted and idle. This page
gives everything that is visible at the ports and in the registers. The
reference model (``tb/mle_ref_pkg.sv``) and the testbench are written from it.

Ports
-----

Every bus uses a valid/ready handshake. A transfer takes place at a rising
edge of its clock where both valid and ready are 1. A sender must hold valid
and data stable until the transfer. All inputs are sampled into flip-flops and
all outputs come from flip-flops, except the reset gating described under
Resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``hdr_valid``, ``hdr_data``, ``hdr_ready``
     - in, in, out
     - 1, 256, 1
     - ``clk``
     - west
     - parsed headers from the receive parser
   * - ``post_valid``, ``post_data``, ``post_ready``
     - in, in, out
     - 1, 128, 1
     - ``clk``
     - south
     - receive entries from the command processor
   * - ``cpl0_valid``, ``cpl0_data``, ``cpl0_ready``
     - in, in, out
     - 1, 64, 1
     - ``clk``
     - south
     - completions from DMA write engine 0 (message IDs 0 to 127)
   * - ``cpl1_valid``, ``cpl1_data``, ``cpl1_ready``
     - in, in, out
     - 1, 64, 1
     - ``clk``
     - south
     - completions from DMA write engine 1 (message IDs 128 to 255)
   * - ``res_valid``, ``res_data``, ``res_ready``
     - out, out, in
     - 1, 192, 1
     - ``clk``
     - east
     - match results to the DMA engine
   * - ``unlink_valid``, ``unlink_data``, ``unlink_ready``
     - out, out, in
     - 1, 64, 1
     - ``clk``
     - east
     - unlink and refusal events to the command processor
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ``ring_clk``
     - north
     - register ring, from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ``ring_clk``
     - north
     - register ring, to the next node
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - north
     - scan shift enable and scan mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``, ``ring_clk``
     - north
     - scan chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

The register ring has no ready. A node takes one word per ``ring_clk`` cycle
from its neighbour.

Field layouts
-------------

Entries have 48 match bits (a 16-bit context over a 32-bit tag), a 16-bit
source and a 32-bit buffer limit. Offsets, lengths and byte counts are 32-bit
unsigned byte counts.

Header (``hdr_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - tag
   * - 47:32
     - context
   * - 63:48
     - source
   * - 95:64
     - message length in bytes
   * - 159:96
     - opaque, returned in the result
   * - 255:160
     - parser fields that the block does not use; ignored

Post (``post_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - tag
   * - 47:32
     - context
   * - 63:48
     - source; ``16'hFFFF`` matches any source
   * - 95:64
     - buffer limit in bytes
   * - 127:96
     - ignore bits, one for each tag bit; a 1 makes that tag bit match anything

Completion (``cpl0_data``, ``cpl1_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - bytes written
   * - 39:32
     - message ID
   * - 63:40
     - DMA engine fields that the block does not use; ignored

Result (``res_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - status: 0 matched, 1 truncated, 2 no match, 3 disabled
   * - 9:2
     - message ID
   * - 20:10
     - entry handle
   * - 31:21
     - reserved, always 0
   * - 63:32
     - offset, the entry's offset before this message
   * - 95:64
     - granted length in bytes
   * - 127:96
     - sequence of the entry (see Posting sequence)
   * - 191:128
     - opaque field of the header

For status 2 and 3 every field but the status and the opaque field is 0. A
result whose granted length is 0 has a message ID field of 0, because such a
message takes no ID.

Unlink event (``unlink_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - code: 0 unlinked, 1 post refused, 2 matching disabled
   * - 12:2
     - entry handle (0 for codes 1 and 2)
   * - 31:13
     - bits 18:0 of the entry's sequence at the unlink, or of the refused
       post's sequence
   * - 63:32
     - final offset of the entry (0 for codes 1 and 2)

Ring word (``ring_in_data``, ``ring_out_data``)

.. list-table::
   :header-rows: 1

   * - Bits
     - Request
     - Answer
   * - 31:0
     - write data
     - read data (0 for a write)
   * - 39:32
     - register address
     - register address
   * - 45:40
     - hop count
     - status: 0 done, 1 core in reset, 2 no such register, 3 busy
   * - 46
     - 1 for a write
     - copied from the request
   * - 47
     - 0
     - 1

Handles
-------

Every live entry has an 11-bit handle, unique among live entries. A table
entry's handle is ``{1'b0, way[1:0], set[7:0]}``. A wildcard-list entry's
handle is ``{1'b1, 6'b0, slot[3:0]}``, for slots 0 to ``WILDCARD_ENTRIES`` - 1
(6 in this block). A handle is reused once its entry has unlinked. An entry's
handle never changes while it lives, but its sequence can (see Posting
sequence), so a testbench follows an entry by its handle from its first
result on.

Posting sequence
----------------

A 32-bit posting sequence counter gives every post that is taken from the
post bus the next sequence value, whether the post is placed or refused. Each
header takes a snapshot of the counter when it is taken from the header bus.
A header and a post taken at the same edge count as the header first, so the
header's snapshot is the post's sequence. An entry whose sequence is not
before a header's snapshot never matches that header. Sequences are compared
by serial-number arithmetic: ``a`` is before ``b`` when ``b - a``, taken
modulo 2^32, lies between 1 and 2^31.

The values whose bits 29:0 are below 2,048 form the reserved block at the
start of each quarter (bits 31:30). An increment never enters it: an
increment that would enter a new quarter goes to the quarter's base plus
2,048, so the post after ``0x3FFF_FFFF`` takes ``0x4000_0800`` and the post
after ``0xFFFF_FFFF`` takes ``0x0000_0800``. The counter holds a reserved
value only after a core reset, which sets it to 0, or after a ``SEQUENCE``
write of such a value with no entry live, and the posts after that count up
from there. No entry can be renumbered into that quarter before the counter
has left it, because the quarter before it is empty.

An entry stays matchable, in posting order, however many posts follow it.
When the counter is in quarter q, the entries still live in quarter q-1
(modulo 4) are renumbered into q's reserved block, youngest first. The entry
renumbered gets base(q) + c - 1, where base(q) has bits 29:0 at 0 and c is
the number of live entries in quarter q-1 at that moment, itself included. As
a result:

* renumbered entries keep their order among themselves and stay before every
  post of quarter q,
* every renumbering gives a lower number than the one before it in the same
  quarter,
* if none of them unlinks meanwhile, n entries live in quarter q-1 take
  base(q) to base(q) + n - 1 in posting order.

Renumbering never changes which entries a header matches or which one wins,
and it goes on while matching is disabled and posts are refused. On an idle
block each entry takes at most 300 cycles, and under a full header load at
most about 1,024 x 257 cycles. ``STATUS`` bit 2 is 1 while quarter q-1 still
holds a live entry. A result and an unlink event carry the entry's sequence as
it stands. A testbench cannot see the cycle of each renumbering, so it checks
these properties, entry by entry:

* every result and unlink event of the entry carries either the sequence it
  was posted with or a value that a renumbering gave it, and a renumbering
  into quarter q gives a value between base(q) and base(q) + 1,023 +
  ``WILDCARD_ENTRIES``,
* of two entries renumbered into one quarter, the one posted first has the
  lower value,
* a header taken after ``STATUS`` bit 2 has been read as 0 gets the
  renumbered value of every entry that was live in quarter q-1,
* if no entry of quarter q-1 unlinks between the crossing and that read, the
  values are exactly base(q) to base(q) + n - 1 as above.

Whether a header taken while ``STATUS`` bit 2 is 1 gets the old or the new
sequence of an entry is free.

Posts
-----

A post whose ignore bits are all 0 and whose source is not ``16'hFFFF`` is an
exact post. It goes into the match table, in the set that the seeded hash of
its match bits and source selects, at the lowest way of that set that holds no
live entry. If all four ways of the set are live, it goes into the lowest
free slot of the wildcard list as an entry with no ignore bits. Any other
post is a wildcard post and goes into the lowest free slot of the wildcard
list. The list has ``WILDCARD_ENTRIES`` slots (6 in this block).

A post is refused, and raises an event, in three cases.

* Matching is disabled. The event code is 1.
* The post fits neither in its set nor in the wildcard list. Matching is then
  disabled (``CONTROL.enable`` is cleared) and the event code is 2.
* Its sequence lies in the quarter of the sequence space (bits 31:30) that is
  two quarters after a quarter that still holds a live entry, or it is the
  last value of a quarter (bits 29:0 all ones) and the quarter before it
  still holds a live entry. Matching is disabled and the event code is 2. Since renumbering keeps up with any rate
  of posts, this happens only after a ``SEQUENCE`` write has moved the
  counter close to the next quarter before the renumbering was done.

A placed post raises no event. Its entry starts with offset 0, no outstanding
messages, and is valid (it can match).

Matching
--------

A header with match bits ``m``, source ``s`` and snapshot ``q`` matches a
valid entry with match bits ``M``, ignore bits ``I``, source ``S`` and
sequence ``p`` when all of these hold.

* ``(m ^ M) & ~{16'h0, I}`` is 0.
* ``S`` is ``16'hFFFF`` or equal to ``s``.
* ``p`` is before ``q``.

Of all entries that match, the one with the earliest sequence wins. While
matching is disabled every header gets status 3 and nothing else happens.
A header is judged enabled or disabled in arrival order with the posts
around it. A header taken after the answer to a write of ``CONTROL`` or
``MIN_FREE`` uses the new value, unless a refusal with code 2 comes between.
One taken earlier may use either, and uses one value throughout.
With no match the status is 2.

Reservation
-----------

The winning entry has limit ``L``, offset ``o`` and ``n`` is the header's
length. The free space is ``L - o``. The granted length ``g`` is ``n`` if
``n`` is at most the free space (status 0), else the free space (status 1,
truncated). The result carries ``o`` and ``g``, and the entry's offset becomes
``o + g``. The entry becomes exhausted, and never matches again, when the
message was truncated or when the free space left, ``L - o - g``, is less
than ``MIN_FREE``.

A message with ``g`` greater than 0 takes a message ID, adds one to the
entry's outstanding count and is in flight until its bytes are completed. A
message with ``g`` equal to 0 takes no ID and no count.

Reservations on one entry happen exactly in header arrival order, so offsets
are contiguous in that order.

Completions and retirement
--------------------------

A message with ID ``i`` must be completed on channel ``i[7]``. A completion
subtracts its byte count from the message's remaining bytes (initially
``g``). When the remaining count reaches 0 the message retires. A completion
larger than the remaining count is counted in ``CPL_ERRORS`` and retires the
message. A completion for an ID that is not in flight, or that arrives on the
other channel, is dropped and counted in ``CPL_DROPPED``. A retirement frees
the ID and subtracts one from its entry's outstanding count.

An entry unlinks when it is exhausted and its outstanding count is 0. This
happens at the retirement of its last message, or at the reservation that
exhausts it when that reservation takes no ID. The entry's handle is then free
and an event with code 0, the handle, the sequence and the final offset is
sent.

Results and events
------------------

Every header gets exactly one result, and results leave in header arrival
order. Every refused post and every unlink gets exactly one event. Events of
refused posts leave in posting order. Each entry unlinks once. Other orders
between events are free. On an idle block with ``unlink_ready`` high, an
unlink's event is taken at most 11 cycles after the completion that retires
the entry's last message, or 10 cycles after the header whose zero-length
grant unlinks it.

Registers
---------

Registers are 32 bits wide and live in the core domain. The ring node only
carries accesses to them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``CONTROL``
     - RW
     - 1
     - bit 0 enable: 1 lets headers match and posts be placed; flow control clears it
   * - 0x01
     - ``STATUS``
     - RW1C
     - 0
     - bit 0 seed write refused, bit 1 sequence write refused (both sticky);
       bit 2 renumbering, read-only: 1 while the quarter before the
       counter's quarter holds a live entry
   * - 0x02
     - ``MIN_FREE``
     - RW
     - 0
     - min-free threshold in bytes
   * - 0x03
     - ``SEED_LO``
     - RW
     - 0
     - low half of the hash seed (see below)
   * - 0x04
     - ``SEED_HI``
     - RW
     - 0
     - high half of the hash seed (see below)
   * - 0x05
     - ``SEQUENCE``
     - RW
     - 0
     - the sequence that the next post takes
   * - 0x06
     - ``IN_USE``
     - RO
     - 0
     - number of live entries
   * - 0x10
     - ``HEADERS``
     - RC
     - 0
     - headers taken
   * - 0x11
     - ``MATCHES``
     - RC
     - 0
     - results with status 0 or 1
   * - 0x12
     - ``MISSES``
     - RC
     - 0
     - results with status 2
   * - 0x13
     - ``TRUNCATIONS``
     - RC
     - 0
     - results with status 1
   * - 0x14
     - ``POSTS``
     - RC
     - 0
     - posts placed
   * - 0x15
     - ``REFUSALS``
     - RC
     - 0
     - posts refused
   * - 0x16
     - ``UNLINKS``
     - RC
     - 0
     - entries unlinked
   * - 0x17
     - ``RESELECTS``
     - RC
     - 0
     - exhaustions that made a younger header select again
   * - 0x18
     - ``RETIRE_CONFLICTS``
     - RC
     - 0
     - cycles in which a header waited for a retirement on its offset bank
   * - 0x19
     - ``COMPLETIONS``
     - RC
     - 0
     - completions that the tracker takes from its port buffers, dropped
       ones included (at most two behind the port on each channel, since
       each channel's buffer holds two completions)
   * - 0x1A
     - ``CPL_DROPPED``
     - RC
     - 0
     - completions dropped
   * - 0x1B
     - ``CPL_ERRORS``
     - RC
     - 0
     - completions larger than the bytes remaining
   * - 0x1C
     - ``RENUMBER_SLOTS``
     - RC
     - 0
     - renumbering operations that took the slot of a waiting header or post

Bits that the table does not name read as 0, and writes to them are ignored.
A write to ``IN_USE`` changes nothing and is answered with status 0.

RC counters count modulo 2^32 and are cleared by a write of any value. A
counter takes an event at the third ``clk`` edge, counting as the first the
edge that ends the cycle of the event. For ``HEADERS`` that is the edge that
takes the header, and for ``RENUMBER_SLOTS`` the edge at which the operation
is taken into the pipeline ahead of a header or post that was ready to be
taken. A read takes the counter as it stands after one ``clk`` edge, and a
clear acts at one ``clk`` edge, between the node taking the request and
sending the answer. No access reads and clears at once, so software that must
see every event should take differences of successive reads, modulo 2^32,
rather than clear.

A core reset sets every counter to 0, and the first access after the reset
returns 0 for each counter that has had no event since. A ring reset does not
stop the counters, and a clear that the node accepted before the ring reset
acted may still be performed (see Resets). A read of any other address
answers status 2 with data 0, and a write there changes nothing.

``RENUMBER_SLOTS`` exists from release 1.1. In release 1.0 address 0x1C was
one of the other addresses, so a read answered status 2 with data 0. Software
that must run on both can tell them apart by the answer status. Release 2.0
has exactly the function of release 1.1, so everything on this page holds
for both. Release 2.1 changes only when a renumbering pass ends (see
Throughput and latency), which software sees as fewer ``RENUMBER_SLOTS``
events after ``STATUS`` bit 2 falls. The ports and registers are those of
2.0.

A write to ``SEED_LO`` only stages the low half, which stays until the next
``SEED_LO`` write, whether a ``SEED_HI`` write applies it or is refused. A
write to ``SEED_HI`` applies the 64-bit seed ``{SEED_HI, staged low half}``
when no entry is live and no post is in flight in the pipeline. Otherwise the
seed is unchanged and ``STATUS`` bit 0 is set. Reads of both return the
applied seed.

A write of value V to ``SEQUENCE`` is applied when no post is in flight in
the pipeline and either no entry is live or all of these hold:

* V[29:0] is 2,048 or more,
* V is not before the counter, that is V minus the counter, modulo 2^32, is
  below 2^31 (V may equal the counter),
* every quarter that holds a live entry is V's quarter or the quarter before
  it.

Otherwise the counter is unchanged and ``STATUS`` bit 1 is set. For example,
with one entry live at ``0x0000_1000`` and the counter at ``0x0000_1001``, a
write of ``0x7FFF_FFF0`` is applied, and writes of ``0x8000_0900`` (two
quarters on), ``0x4000_0100`` (reserved block) and ``0x0000_0F00`` (before
the counter) are refused. The answer status is 0 in every case. Writing 1 to
``CONTROL`` bit 0 re-enables matching after flow control.

Register ring node
------------------

A request whose hop count is not 0 is passed on with the hop count reduced by
one. A request with hop count 0 is for this node. Answers from other nodes
are passed on unchanged. Words are passed on one ``ring_clk`` cycle after they
arrive. The ring master has at most one access outstanding at this node, and
a second request that arrives before the first is answered gets status 3. An
access crosses to the core domain and back. The node sends the answer seven
``ring_clk`` cycles after the request arrived, one cycle later for each word
that it passes on in its place.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring node. Both are
asynchronous inputs, and each is taken into its domain by a synchronizer, so
the block acts on a reset a few cycles after the input changes. Each must stay
low for at least 5 ``ring_clk`` cycles (50 ns), with both clocks running.

Edges below are rising edges of the domain's clock, counted from 1 at the
first edge after the reset input changes. An input that changes less than
0.5 ns before an edge may be seen one edge later, which moves every count by
one. A testbench should change the inputs away from the edges.

.. list-table:: Core ports (``clk`` edges)
   :header-rows: 1

   * - Edge
     - After ``rst_n`` falls
     - After ``rst_n`` rises
   * - 1 to 3
     - The ports work normally. A transfer at these edges takes place, and
       its effect is then lost with the rest of the core's state.
     - Still in reset. Every ready and valid is 0.
   * - 3
     - Just after it ``hdr_ready``, ``post_ready``, ``cpl0_ready``,
       ``cpl1_ready``, ``res_valid`` and ``unlink_valid`` fall to 0.
     - The core leaves reset just after it.
   * - 4
     - Every core register takes its reset value, here and at every later
       edge while ``rst_n`` is low. No transfer takes place.
     - The core runs. ``hdr_ready``, ``post_ready``, ``cpl0_ready`` and
       ``cpl1_ready`` rise just after it.
   * - 5
     -
     - The first transfer can be taken. ``res_valid`` and ``unlink_valid``
       stay 0 until there is a result or an event.

.. list-table:: Ring ports (``ring_clk`` edges)
   :header-rows: 1

   * - Edge
     - After ``ring_rst_n`` falls
     - After ``ring_rst_n`` rises
   * - 1 to 3
     - The node takes words as usual. Words that it puts out before edge 3
       (those taken at edges 1 and 2, and answers) are sent normally.
     - Still in reset. ``ring_out_valid`` is 0 and ``ring_in_valid`` is
       ignored.
   * - 3
     - Just after it ``ring_out_valid`` falls to 0. A word taken at edge 3 is
       not passed on and gets no answer.
     - The node leaves reset just after it.
   * - 4
     - The node's ring side takes its reset value, here and at every later
       edge while ``ring_rst_n`` is low. ``ring_in_valid`` is ignored.
     - The first word is taken. ``ring_out_valid`` can rise just after it.

The node sees the core's reset through its own synchronizer on ``ring_clk``,
with the same count. A request for this node taken at ``ring_clk`` edge 4
after ``rst_n`` falls, or at any edge up to edge 3 after ``rst_n`` rises, is
answered with status 1 one ``ring_clk`` cycle after it arrives, in the slot
that it leaves empty. From edge 4 after ``rst_n`` rises the node carries
accesses to the core again.

A core reset clears every entry, every message in flight, every queue and
every register, configuration included. For the neighbours the reset counts
from the moment ``rst_n`` falls. Headers, posts and completions taken at
edges 1 to 3 are lost, and results and events taken there are void. The DMA
engines must drop every message whose result was taken before edge 4,
including those at edges 1 to 3, and send no completion for it, because
message IDs are reused.

A ring reset clears only the ring node's own state. The core keeps running
with its configuration.

In ``scan_mode`` the synchronizers pass their reset input straight through,
so that the tester controls reset.

A ring access that meets a reset ends as follows. An access is open from the
edge where the node takes it until its answer leaves the node.

.. list-table::
   :header-rows: 1

   * - Case
     - Answer
     - Registers afterwards
   * - Core reset while an access is open
     - Exactly one. It is the normal answer if the core finished the access
       before the node saw the reset, otherwise status 1 with data 0.
     - Every register holds its reset value, whatever the answer.
   * - Request taken while the node sees the core in reset
     - Status 1 with data 0, one ``ring_clk`` cycle after the request
       arrives.
     - Unchanged (reset values).
   * - Ring reset while an access is open
     - None, unless the answer left the node before edge 3.
     - A write either has no effect or is performed with exactly the
       address and data sent (a counter is cleared or not). A read changes
       nothing.
   * - Request taken at edge 4 after ``ring_rst_n`` rises
     - The normal answer. If a write or read from before the reset is still
       crossing, it waits for that to finish, so it can come later than
       usual.
     - As for any access.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A header and a post taken at one edge
     - The header goes first. It does not see the post.
   * - A header, then a post at any later edge (also after a ``SEQUENCE``
       write)
     - The header does not see the post.
   * - A post, then a header in the next cycle that matches it
     - The header sees the post, for a table entry and for a wildcard entry.
   * - Back-to-back headers to one entry (E, E, E), and E, F, E
     - Each reservation sees every earlier one. Offsets are contiguous in arrival order.
   * - A retirement and a header on one offset bank in one cycle
     - The retirement goes first and the header waits while retirements hold the bank. Both updates land.
   * - Two completions to one message in consecutive cycles
     - Both are subtracted, in arrival order.
   * - A post and an unlink in one set
     - The post may or may not use the freed way. It never takes a way that holds a live entry.
   * - An entry exhausted while younger headers that selected it are in flight
     - The younger headers take the next matching entry, or no match, as if they had arrived after the exhaustion. They keep their message IDs, event slots and result credits, and one that ends with no match gets status 2. Results stay in arrival order. Each such exhaustion costs one header slot and counts once in ``RESELECTS``.
   * - A seed write with entries live or a post in flight
     - Refused, and flagged in ``STATUS``.
   * - A sequence write with entries live or a post in flight
     - Applied or refused by the rule under Registers. A refusal is flagged
       in ``STATUS``.
   * - A renumbering while headers are in flight
     - Each header matches the same entries, and the same winner, as it would
       without the renumbering. A result may carry the old or the new
       sequence of its entry.
   * - A renumbering and a post
     - Posts taken before the counter entered its quarter are placed or
       refused before any entry is renumbered. No post takes a reserved value.
       Ages follow posting order.
   * - A renumbering and the unlink of the same entry
     - The entry unlinks once. Its event carries the sequence it has at the
       unlink, old or new, and ``IN_USE`` and the quarter rule stay exact.
   * - A sequence write while ``STATUS`` bit 2 is 1
     - Applied only if V lies in the counter's quarter, because quarter q-1
       still holds an entry. The renumbering goes on.
   * - A sequence write into the next quarter with entries live
     - The entries of the counter's old quarter are renumbered into the new
       one, as after a crossing by posts.
   * - A post that takes the last value of a quarter while the last entry
       of the quarter before is being renumbered
     - Placed, or refused with code 2 and matching disabled if the entry
       still counts in the quarter before when the post is judged. Either
       way the entry is renumbered again into the new quarter, and it
       matches as before while matching is enabled.
   * - A read of a counter that holds N and an event of that counter
     - The read returns N or N+1, never a mixture of the two.
   * - A clear of a counter and an event that the counter takes at edge C
       (see Registers)
     - A clear at edge C-1 or at edge C keeps the event, which is then the
       first counted after the clear. A clear at edge C+1 erases it with the
       older events.
   * - A completion for an ID not in flight, or on the wrong channel
     - Dropped and counted in ``CPL_DROPPED``. No state changes.
   * - A completion larger than the bytes remaining
     - Counted in ``CPL_ERRORS``. The message retires.
   * - A core reset in mid-traffic
     - Transfers at the first three ``clk`` edges after ``rst_n`` falls take place and are then lost. Every entry, message and queue is cleared at the fourth. Results and events not yet sent are lost. The ring answers status 1 while the node sees the core in reset.
   * - A ring reset in mid-traffic
     - Headers, posts and completions run on. An access in flight ends as listed under Resets.
   * - A transfer in the first cycle after a reset ends
     - Taken normally. A ready of the core domain rises just after the fourth ``clk`` edge after ``rst_n`` rises, and the first transfer is taken at the fifth. The ring node takes its first word at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises.

Throughput and latency
----------------------

With no contention a header taken at edge 0 has its result taken at edge 8 if
``res_ready`` is 1, which is 8 cycles of the 9-cycle budget. The block takes
one header and one completion on each channel every cycle. A header slot is
lost for each post, and for each retirement that meets a header on its offset
bank. Unlinks cost no header slot while the event port keeps up with them.
When it does not, matching headers wait for event slots. An exhaustion at
stage 6 of an entry that a younger header has already selected (a
reselection) also costs one header slot, and it adds one cycle to the latency
of the headers then in flight behind the exhausting one. Like a wait for a
retirement's claim, which adds a cycle for each cycle waited, it is
contention for the 9-cycle budget. A header's latency is 8 cycles plus one
for each reselection or stall it meets, so a header that is reselected with
nothing else in its way takes 9 cycles (see the specification, section
Reselection).

Renumbering takes at most one header slot in every 1,024 cycles. Its
operations use free slots. An operation's wait counts every cycle in which it
is not issued, whether a header or post took the slot or the pipeline was
stalled. Once it has waited 1,023 cycles, the operation goes ahead of a header
or post that was ready to be taken into the pipeline, in the next cycle in
which the pipeline moves. A header offered at the end of a long ``res_ready``
stall can therefore lose its slot. This happens while ``STATUS`` bit 2 is 1.
From release 2.1 a renumbering pass ends when the quarter empties, and no
renumbering operation takes a header slot after the edge at which bit 2
falls, with one exception: if the last live entry of the quarter unlinks at
the edge at which an operation's wait reaches 1,023, that one operation still
goes first in the next cycle. It happens at most once for each quarter
crossing. In releases 1.0 to 2.0 slots could be taken for up to one more
pass of 256 operations (a scan of every set) after bit 2 falls, because the
engine decides whether to start a new pass before the last entry's move
shows in ``STATUS``. Each slot so taken counts once in ``RENUMBER_SLOTS``,
even if the operation turns out to be wasted. An operation that takes a slot
no header or post wanted costs nothing and is not counted.
