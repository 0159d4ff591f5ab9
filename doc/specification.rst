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
It runs at 937.5 MHz and holds about 48,000 cells (an estimate) and 14 SRAM
macros. Everything visible at the ports and in the registers is defined in the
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
order on the east edge, one per header. Posts come in on the west half of the
south edge, completions on its east half, and unlink and refusal events leave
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
for the ring node). A reset is asserted asynchronously and released through a
two-flop synchronizer in its own domain. The logic behind it uses a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset,
so each clock must run while its reset is low (see "Sakata-MLE integration
notes", section Resets). The ready and valid outputs of a domain are gated low
straight from its synchronizer output, which falls as soon as the reset input
falls. This way no transfer is taken in the cycle that a reset arrives. In
``scan_mode`` both synchronizers pass their reset input straight through to
give the tester control of reset.

What each reset clears is stated in "Sakata-MLE interface", section Resets.
Two cases at the crossing needed a decision here:

* A ring reset while an access is crossing to the core does not clear the
  crossing handshake. The core completes the access, the handshake runs to
  its end, and the node drops the answer. A request that arrives after the
  ring reset ends is held in the node until the old handshake is over, and is
  then handled normally.
* A core reset while an access is crossing answers that access with status 1.
  The core's side of the handshake is cleared with the core, and the node
  sees the core in reset through its own synchronizer (see Register ring node
  and crossing below).

Pipeline
--------

Headers and posts travel down one pipeline in arrival order, and a post costs
exactly one header slot. The arbiter at stage 0 sends the post first only when
its sequence is before the header's snapshot, that is when the post was taken
at an earlier edge. A header and a post taken at the same edge therefore go
header first. Latency is counted from the edge that takes a header to the edge
that takes its result with ``res_ready`` high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Header and post skid buffers at their edges. A header takes its
       snapshot of the posting sequence counter and a post its sequence.
       The arbiter picks the older of the two heads for stage 1.
   * - 1
     - Seeded hash of match bits and source to an 8-bit set.
   * - 2
     - Set address presented to all four way SRAMs. A post picks its way or
       wildcard slot here, writes it, and sets its flags.
   * - 3
     - Way words and the wildcard list compared with the header. Flags are
       read as they stand. Candidates ordered by age (serial compares for
       the ways, a matrix of flops for the wildcard slots).
   * - 4
     - Every hit masked again by its entry's current valid bit, and the
       oldest hit selected. A fresh entry that this message will exhaust has
       its valid bit cleared. Message ID, init-buffer slot, unlink-queue slot
       and result credit reserved.
   * - 5
     - Offset bank read address presented (bank ``handle[2:0]``, row
       ``handle[9:3]``).
   * - 6
     - Forwarding select and 32-bit add straight from the bank output, with
       the limit and min-free compares beside the add. The new offset word
       is written at the next edge and the result register is loaded.
   * - 7
     - Result register drives ``res_*``.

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
     - H1 sits in the west skid flops with snapshot 117. No older post is
       waiting, so the arbiter moves it to stage 1 at edge 1.
   * - 1
     - 1
     - The hash of ``{0x0005, 0x00001234, 0x0042}`` gives set ``0x5A``.
   * - 2
     - 2
     - Address ``0x5A`` goes to all four ways, which read at edge 3.
   * - 3
     - 3
     - Way 2 hits, because its match bits and source agree, 100 is before
       117 and E's valid flag is set. No other way or wildcard slot hits.
   * - 4
     - 4
     - E is selected. E is fresh, 3,000 is within the limit and
       8,192 - 3,000 = 5,192 is not below 1,024, so E stays valid. E's fresh
       bit is cleared. Message ID 5 (bank 0), an init slot, an unlink slot
       and a result credit are reserved.
   * - 5
     - 5
     - Bank 2 gets row 75 and reads at edge 6.
   * - 6
     - 6
     - The word holds offset 0 and count 0. The new word (offset 3,000,
       count 1) is written at edge 7, the result register is loaded at
       edge 7, and the init word (3,000 bytes, handle ``0x25A``) goes to
       tracker bank 0's init buffer.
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
692 bytes left are below ``MIN_FREE``. E becomes exhausted and its valid bit
is cleared at edge 7. If a header H3 with the same key came one cycle behind
H2, it has already selected E at stage 4. H3 is squashed and replayed (see
Replays below) and takes the next matching entry or gets no match. When H2's
message retires, E's count reaches 0 and E unlinks with an event of code 0,
handle ``0x25A``, sequence 100 and final offset 7,500.

Stalls
~~~~~~

A header waits at stage 4, and holds every stage behind it, when it cannot
reserve what it needs:

* a retirement takes its offset bank in that cycle,
* no message ID with a free init-buffer slot is left,
* the unlink queue has no free slot,
* the result FIFO has no credit.

A post at stage 4 waits only for its offset bank.

Stall decisions come from a flop loaded a cycle ahead, because they fan out to
every pipeline register. While the pipeline holds, the way SRAMs are not
enabled and keep their read data, and stage 3 compares again against the flags
as they stand. A post never writes at stage 2 in a held cycle. Nothing waits
between stage 5 and stage 6, and every bank read is followed by its write at
the next edge.

Replays
~~~~~~~

A replay is needed only when an entry that is not fresh is exhausted at stage
6 while a younger header in stage 4 or 5 has already selected it. The squash
is registered and takes effect one cycle later. It cancels the header then at
stage 6 (its bank write and its result) and clears the headers in stages 1 to
5. The squashed headers are fed again into stage 1 from a replay buffer, in
arrival order, with their original snapshots. None of them can therefore match
anything posted since it arrived. Posts in the squashed window are not
squashed and carry on. None of the headers that such a post overtakes could
match its entry anyway, because the post is younger than all of them. A replay
costs up to six header slots, and each one adds 1 to ``REPLAYS``.

Before the first replayed header reaches stage 3, everything that the squashed
headers reserved or changed at stage 4 is put back: a fresh entry's cleared
valid and fresh bits, the message ID, the init-buffer slot, the unlink-queue
slot and the result credit. A replayed header therefore sees the tables
exactly as if it had arrived after the exhaustion.

A fresh entry never causes a replay, because stage 4 knows its offset is 0 and
decides its exhaustion there. The decision is carried to stage 6 to avoid a
``MIN_FREE`` write in between making the two stages disagree.

Units
-----

Hash unit
~~~~~~~~~

The key is the 48 match bits and the 16-bit source. Stage 1 XORs the key with
the 64-bit seed, mixes the result with a nonlinear step and a rotation, and
XOR-folds the 64 bits to 8. The step must be nonlinear, because with a linear
hash a new seed would only move colliding keys together to another set. The
hash fits in stage 1 with room to spare. A wildcard post is not hashed into a
set, but it still goes through stage 1 to keep its place in the pipeline.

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
at stage 2 instead, and the port is busy every cycle with either a read or a
write. An exact post takes the lowest way of its set whose in-use flag is
clear.

Valid, in-use and fresh flags
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 1,024 table slots and 8 wildcard slots has three flags in flops.
In-use is set when a post is placed and cleared when the entry unlinks. Valid
is set with in-use and cleared when the entry is exhausted. An exhausted entry
stops matching but keeps its slot until its messages retire. Fresh is set when
a post is placed and cleared by the first header that selects the entry.
Because the flags are flops, an exhaustion or an unlink clears an entry
without an SRAM write, and a header one stage behind sees the change at once.

Stage 3 reads the valid flags of the set's four ways and of all wildcard slots
as they stand, and stage 4 reads them again for the re-mask. Stage 2 reads the
set's in-use flags to place a post.

Wildcard list
~~~~~~~~~~~~~

The wildcard list holds 8 entries in flops. The size is a parameter that may
lie between 6 and 10, and 8 is planned until the first synthesis shows its
cell count. Each slot holds match bits, 32 ignore bits over the tag, source,
sequence, limit, and its own offset word. A slot's handle is ``{1'b1, 6'b0,
slot[3:0]}``. The slot owns its handle and its offset state and never borrows
a table slot. The offset words sit in flops beside the offset banks (bank W in
the drawing) and are read and written on the same schedule as a bank.

A wildcard post and an exact post whose set is full both take the lowest free
slot. Slots never move, because a handle must stay fixed while its entry
lives. The age order among slots and ways comes from the sequence compares,
not from slot positions. A post is written into its slot at stage 2, and the
header right behind it, which compares against the list at stage 3, sees the
post.

Every slot compares its masked match bits, source and sequence with every
header, and is ordered by age against the four ways. The list therefore sets
the size of the block more than any other unit.

Post path
~~~~~~~~~

A post is taken into the post skid buffer on the south edge and gets the next
sequence value, whether it is placed or refused. It enters the pipeline in
arrival order and is hashed at stage 1. At stage 2 it is placed or refused:

* While matching is disabled the post is refused with event code 1.
* A post that fails the quarter guard is refused with event code 2 and
  disables matching.
* An exact post goes to the lowest free way of its set, or to the lowest free
  wildcard slot if all four ways are in use.
* A wildcard post goes to the lowest free wildcard slot.
* A post that fits nowhere is refused with event code 2 and disables
  matching.

A placed post writes its way or slot and sets its in-use, valid and fresh
flags at stage 2. It carries on to stage 6, where it writes its initial offset
word (offset 0, count 0, not exhausted) into its bank, like any other bank
operation.

Refusing and disabling follow Portals flow control. Once a post fits nowhere,
software holds that post and all later ones, so an older receive never sits
outside the block while a younger one can match. Disabling keeps the
earliest-posted rule exact. Every header taken after the disabling post gets
status 3 until software writes 1 to ``CONTROL`` bit 0.

A replay can send an older header through stage 4 after a younger post has
disabled matching. To keep that header's answer right, the block records the
sequence of the post that disabled matching. A header gets status 3 only if
matching is disabled and that post is before the header's snapshot. A ring
write of 0 to ``CONTROL`` bit 0 records the sequence counter less one, so
every header taken after the write is answered as disabled.

Every post reserves a slot in the unlink queue when it is taken, which gives
its refusal event room. ``post_ready`` falls when the unlink queue has no slot
left to reserve.

Sequence-quarter guard
^^^^^^^^^^^^^^^^^^^^^^

Ages are compared by serial-number arithmetic, which is exact only while all
live entries were posted within 2^31 posts of each other. Four counters hold
the number of live entries in each quarter of the sequence space (sequence
bits 31:30). A post whose quarter is two quarters after a quarter with a live
entry is refused and disables matching. Live entries then span at most two
neighbouring quarters, less than 2^31 apart.

The counters change when a post is placed and when an entry unlinks. A write
to ``SEQUENCE`` lets the testbench start the counter just below a quarter
boundary. It follows the same rule as a seed write (see Register ring node and
crossing).

Oldest-hit select
~~~~~~~~~~~~~~~~~

Up to 12 candidates can hit a header: four ways and eight wildcard slots. At
stage 3 each candidate is tested for a hit (match bits under its ignore mask,
source or any source, sequence before the header's snapshot, valid flag), and
the candidates are ordered by age. Pairs of wildcard slots need no compare. A
new post is younger than every live entry, so the list keeps the age order of
its slots in a matrix of flops that is updated when a slot is written. The
other 38 pairs (the ways among themselves and each way against each slot) are
serial compares of 32 bits, placed next to the ways' compare logic.

At stage 4 each hit is masked again with its valid flag as it stands, and an
entry that stage 6 exhausted in the meantime drops out. The winner is the
candidate that hits and is older than every other remaining hit. Because the
full pairwise matrix is kept, removing a hit at stage 4 leaves the next oldest
as the winner without another compare.

Stage 4 also looks ahead for a fresh winner. With its offset at 0, it is
exhausted when the header's length exceeds the limit, or when the limit less
the length is below ``MIN_FREE``. In that case its valid flag is cleared at
the end of stage 4, and the next header, one stage behind, already skips it. A
stream of headers to one key over use-once entries thus runs at one result per
cycle.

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

A table entry's word is in bank ``handle[2:0]`` at row ``handle[9:3]``, and
the four ways of a set all live in one bank. Three lanes operate on the words.
The header lane (stages 5 and 6) carries reservations and the posts' initial
words, and one retirement lane per completion channel carries decrements.
Every lane reads at one edge and writes at the next. Two lanes never use one
bank in the same cycle. A retirement claims its bank a cycle ahead, the header
waits at stage 4, and the second retirement lane waits when the first one
takes the same bank.

When an operation reads a handle that another operation is writing at the same
edge, the read data is replaced by the value being written. The unit keeps a
copy of each lane's last write and its handle, and compares handles a cycle
ahead to drive the select from flops. Reads two or more cycles after a write
see the bank contents, so E, F, E needs no forwarding and E, E, E does.

For a header with length ``n``, the unit computes from the forwarded word
(offset ``o``) and the entry's limit ``L``:

* ``o + n``, the new offset when the message fits,
* ``L - o``, the granted length when it does not,
* the truncation test ``o + n > L``, as a carry-save compare,
* the min-free test ``o + n + MIN_FREE > L``, as a second carry-save
  compare.

All four run side by side from the bank output, 34 bits wide so that no sum
wraps, and the truncation test then selects the granted length, the new offset
and the status. The entry is exhausted when it was truncated or the min-free
test holds. An exhausted entry's valid flag is cleared at the same edge as the
write. A message whose granted length is 0 takes no outstanding count, and its
reserved ID and init slot are handed back at once.

The forwarding select, the add and the compares are placed together in the
channels between the banks. Their budget is derived under Sizes and margins.

Message-ID pools
~~~~~~~~~~~~~~~~

Message IDs 0 to 127 belong to tracker bank 0 and complete on channel 0, and
IDs 128 to 255 belong to bank 1 and channel 1. Each bank has a bitmap of free
IDs and picks the lowest free one a cycle ahead. Stage 4 gives a new message
to the bank whose init buffer holds fewer words, among banks that have both a
free ID and a free init slot, and to bank 0 on a tie. An ID is in flight from
stage 4 until its message retires, or until stage 6 finds a granted length of
0.

Tracker and init buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Each tracker bank is a 128 x 64 register file holding one word per ID, with
the remaining byte count in bits 31:0 and the entry's handle in bits 42:32. A
completion reads the word at row ``ID[6:0]`` while the in-flight bitmap and
the init buffer are searched by ID. It then takes the word from the init
buffer on a hit, from a write to the same ID that has not yet reached the
bank, or else from the bank, subtracts its byte count and writes the word
back.

A completion whose ID is not in flight, or whose ``ID[7]`` is not its channel,
is dropped and counted, and changes nothing. A completion larger than the
bytes remaining is counted as an error and retires the message.

Because both channels can deliver a completion every cycle, each bank's write
port can be busy every cycle. A new message's initial word therefore waits in
a 16-entry init buffer per bank, in flops. It leaves the buffer in one of
three ways:

* it merges into its message's first completion, which takes a copy of it at
  the search,
* it takes the write slot of a completion that retires its message, whose
  word is dead and is not written back,
* it takes a cycle with no completion on that channel.

Every message has one init and one retirement, and the free slots keep pace
with new messages. The first way matters most when completions lag new
messages, and the second when both channels are full.

Retirement and unlink queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A retirement frees its ID and queues a decrement of the entry's outstanding
count. Each completion channel has its own retirement queue of 8 entries,
which feeds its retirement lane in the reservation unit. A retirement starts
its lane operation only after it has reserved a slot in the unlink queue, so
it always has room for its event. When the count reaches 0 on an exhausted
entry, the entry unlinks. Its in-use flag and any wildcard slot are freed,
``IN_USE`` and its quarter's counter drop by one, and an event with code 0 is
written. A header whose granted length is 0 and that exhausts an entry with no
outstanding message unlinks it in the same way at stage 6, using the slot it
reserved at stage 4.

Both completion readies fall while either retirement queue has fewer free
entries than the retirements that can still arrive after the readies fall,
counting those already in the tracker of both channels. A retirement that
waits for an unlink-queue slot keeps its queue from draining, which drops the
completion readies in turn.

The unlink queue takes events from three sources: the pipeline (refused posts
and zero-length unlinks) and the two retirement lanes. Because all three can
raise an event in one cycle, each has a FIFO of its own, 8 entries for the
pipeline and 4 for each lane. A source reserves a slot before the operation
that may raise the event starts, and gives it back if no event comes. The
heads take turns at the output register. Events of refused posts come from one
source and leave in posting order, and any other order between events is free.
``unlink_ready`` acts in the cycle it is sampled, as the enable of the output
register, because a registered ready would send an event twice or lose one.

Result FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~~

Results leave through a 5-entry FIFO whose head is the output register that
drives ``res_*``. A header reserves a credit at stage 4 and the credit comes
back when its result is taken. Headers past stage 4 therefore always have a
FIFO entry to go to, and the pipeline never needs to hold after stage 4.
``res_ready`` acts in the cycle it is sampled, as the enable of the output
register, for the same reason as ``unlink_ready``. The depth is derived under
Sizes and margins.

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
answered gets status 3.

The node also has a third reset synchronizer, on ``ring_clk`` and fed by
``rst_n``. Its output falls as soon as ``rst_n`` falls and rises two ring
cycles after ``rst_n`` rises, which is always after the core has left reset.
While it is low, every access is answered at once with status 1.

A write to ``SEED_HI`` or ``SEQUENCE`` is applied only when ``IN_USE`` is 0
and no post is anywhere in the pipeline, skid buffer included. While the core
applies it, ``post_ready`` is held low for that cycle so no post can slip in.
Otherwise the write is refused and flagged in ``STATUS``, because entries
already stored depend on the old seed or the old sequence count.

The counters in "Sakata-MLE interface", section Registers, count these events:
``HEADERS`` and ``COMPLETIONS`` when a transfer is taken, ``MATCHES``,
``MISSES`` and ``TRUNCATIONS`` when a result is loaded, ``POSTS`` and
``REFUSALS`` at stage 2, ``UNLINKS`` when an event of code 0 is written,
``REPLAYS`` once a squash, and ``RETIRE_CONFLICTS`` once a cycle in which a
header waits at stage 4 for a retirement.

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
     - single port, a read or a write every cycle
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
M4 along one long edge (the west edge when unrotated).

The typical view gives 218 ps from clock to output and 50 ps of setup and
hold. With the 10% derate we count 240 ps and 55 ps. For IR analysis each 256
x 128 macro is taken at 5 mW and each register file at 3 mW, both estimates.

Floorplan
---------

The core area follows from the cell and macro area at the specification's
starting utilization of 54%:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells, 48,000 at about 0.14 um2 (estimate)
     - 6,720
   * - Way macros, 4 x 16.72 x 84.0
     - 5,618
   * - Register files, 10 x 8.36 x 33.6
     - 2,809
   * - Total
     - 15,147
   * - Core at 54%
     - 28,050

A 2:1 outline gives a core of about 237 x 118 um, with the short edges west
and east. These are planned values, to be worked out again from the cell area
of the first synthesis. Outside the macros the cells occupy about 34% of the
free area, which leaves room for the buffers that the compare fanout needs.

::

          north: clk (west end), rst_n, ring_clk, ring_rst_n, ring_*, scan_*
        +--------------------------------------------------------------------------------+
        |                     ring node              +--+  +--++--+  +--+                |
        |        +--+   +--+             +--+   +--+ |O0|  |O1||O2|  |O3|                |
  hdr_* | skid   |W0| A |W1|      S      |W2| B |W3| +--+  +--++--+  +--+                |
        | hash   |  |   |  | age compares|  |   |  |  reservation           result FIFO  | res_*
        | wild-  |  |   |  | oldest hit  |  |   |  |  unit, bank W          unlink queue | unlink_*
        | card   |  |   |  |             |  |   |  |  queues                             |
        |        +--+   +--+             +--+   +--+ +--+  +--++--+  +--+ +--+ +--+      |
        |                                            |O4|  |O5||O6|  |O7| |T0| |T1|      |
        +--------------------------------------------------------------------------------+
          south: post_* (west half)                  cpl0_*, cpl1_* (east half)

Planned positions for the 237 um core, west to east, with x in um from the
west core edge. A wider core widens the logic fields and channels, while the
macro columns keep their order.

.. list-table::
   :header-rows: 1

   * - Field
     - x from
     - x to
     - Contents
   * - West field
     - 0
     - 30
     - header and post skid buffers, arbiter, hash, wildcard list
   * - W0 (MY, pins east)
     - 30.0
     - 46.7
     - way 0
   * - Channel A
     - 46.7
     - 58.7
     - compare logic of ways 0 and 1
   * - W1 (R0, pins west)
     - 58.7
     - 75.4
     - way 1
   * - Channel S
     - 75.4
     - 91.4
     - pairwise age compares, oldest-hit select, ring node at the north end
   * - W2 (MY), channel B, W3 (R0)
     - 91.4
     - 136.9
     - ways 2 and 3 around a 12 um compare channel
   * - Offset field
     - 138.9
     - 191.3
     - O0 to O3 north, O4 to O7 south, each row in two facing pairs across
       8 um channels, with the reservation unit, the wildcard offset words
       (bank W) and the retirement queues between the rows
   * - Tracker banks
     - 194.3
     - 219.0
     - T0 (MY) and T1 (R0) facing across an 8 um channel, flush with the
       south edge, with the ID bitmaps and init buffers above them
   * - East field
     - 219.0
     - 237
     - result FIFO, unlink queue and output registers

The way macros stand upright and are centred in height, 17 um from the north
and south edges. The offset banks stand upright flush with the north and south
edges, which leaves 50.8 um between the rows for the reservation unit. The
tracker banks sit next to the completion pins. Every macro is flush with a
core edge or at least 14 um from it, and keeps a halo for the buffers at its
pins. Macros are turned only by R0, MX, MY and R180 to keep their M4 pins
horizontal.

Signals use M1 to M7, and M8 and M9 carry only power. The macros block M1 to
M4 only, so the header fields and the post data cross the way field on M5 to
M7 above the macros. Synthesis maps to the ASAP7 7.5-track cells, and SLVT
cells stay within the specification's limit of 25% of all cells.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Length (um)
     - Ports
     - Pins
     - um per pin
   * - West
     - 118
     - ``hdr_*``
     - 258
     - 0.46
   * - East
     - 118
     - ``res_*``, ``unlink_*``
     - 260
     - 0.45
   * - South, west half
     - 118
     - ``post_*``
     - 130
     - 0.91
   * - South, east half
     - 118
     - ``cpl0_*``, ``cpl1_*``
     - 132
     - 0.90
   * - North
     - 237
     - clocks, resets, ``ring_*``, ``scan_*``
     - 120
     - 2.0

The block has 900 pins. The west and east pins sit on M4, whose 48 nm pitch
gives about ten tracks for each pin, and the south and north pins sit on M5
and are far from full. ``clk`` sits at the west end of the north edge, and the
ring pins sit above the ring node.

Clock tree
----------

The clock root enters at the west end of the north edge, close to the header
port flops, and the tree to the west edge is short. Because the sign-off
budgets for the ports count from the mean clock arrival, the port flops on
every edge are kept off the early and late branches and close to that mean.
This matters most on the header bus, which has only 338 ps inside the block.

The SRAM clock pins hang on a tap of the register tree about 50 ps ahead of
the register leaves. The 50 ps hold of the SRAM inputs is then met without
rows of hold buffers on some 2,000 inputs, which would cost about 10,000
cells. SRAM read paths gain the 50 ps, and the short register-to-SRAM address
and data paths lose them. The paths from a bank's output back to its own write
pins start and end on the early tap, and the tap does not change them.

Clock gates are ICG cells behind a wrapper, one per register group that loads
rarely (wildcard slots, init-buffer entries, FIFO entries, configuration and
counters) and one per pipeline stage. The ring clock has its own small tree
from the north edge to the ring node. Clock buffers are kept away from the
grid's weakest points, because they must stay within 2% of static drop.

Power grid
----------

The grid is described in the document "Sakata-MLE power grid". In short, the
cells get M1 and M2 rails, and M5 to M7 straps bring power down from wide M8
and M9 straps that carry only power. The M9 straps are fed from VDD and VSS
bumps on a 50 um checkerboard. The specification's limits are 3% static drop
per rail at 1.25 times the virus power (2.4% at the virus power itself) and 2%
at every clock buffer (1.6% at the virus power). The macro field draws about
twice the average current density and holds the SRAMs' leaf clock buffers, so
its grid is sized for 2% at twice the average density while leaving the M5 to
M7 tracks that the compare fanout needs.

Test
----

The design has full scan with eight chains, seven on ``clk`` and one on
``ring_clk``. The chains are stitched by location after global placement and
balanced within each clock. No chain ends on the first stage of a
synchronizer. Every clock gate has its test enable on ``scan_en``. In
``scan_mode`` the reset synchronizers are bypassed so that the tester drives
reset. We estimate about 13,000 flops, which puts about 1,800 flops in each
``clk`` chain, and one pattern shifts in about 18 us at 100 MHz. The ring
chain holds the few hundred flops of the ring node and is much shorter.

Protocol models
---------------

The matching, reservation and unlink rules are checked in two Murphi models at
the smallest size at which requests collide. The first models the messages
between the block and its neighbours, and a message that a state does not
expect is an error. The second models the pipeline cycle by cycle, with its
tables and only the stalls, forwarding and replay described above. Both check
ownership of entries and IDs, offsets, result order and deadlock. No results
from the models are recorded here yet.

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
enough for an input buffer, the wire to a flop next to the west edge and its
setup, or for a flop, the reset gate and an output buffer on ``hdr_ready``. No
logic can go in front of the skid flops or behind the ready flop.
``res_ready`` and ``unlink_ready`` are the only inputs that drive more than
one flop. Each feeds a buffer tree to the enables of its output register and
FIFO pointer, which fits the 605 ps that the east budget leaves.

Latency
~~~~~~~

A header taken at edge 0 reaches stage 1 at edge 1, and each stage takes one
cycle. The result register is loaded at edge 7 and taken at edge 8, which
makes the latency without contention 8 cycles against the 9-cycle budget.
Table read, compare and oldest-hit select each have a full stage. The one
cycle of margin comes from running the add straight from the bank output,
which loads the result register in the same cycle as the bank's write. Waits
at stage 4 add to the latency cycle for cycle.

Reservation cycle
~~~~~~~~~~~~~~~~~

The tightest path runs from a bank's output through forwarding, the add and
the truncation select back to the bank's write pins, within one cycle. Launch
and capture are both on the early SRAM tap. Estimated at SS:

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
   * - Bank write setup, with 10% derate
     - -55
   * - Left for logic and wire
     - 737
   * - Bank select, forwarding mux and wire into the channel
     - 100
   * - Two carry-save levels
     - 60
   * - 32-bit add or compare
     - 250
   * - Truncation select and write-data mux
     - 80
   * - Wire back to the write pins
     - 40
   * - Logic and wire, total
     - 530
   * - Margin before OCV on the logic
     - 207

With 5% OCV on the logic the margin is about 180 ps. Had the compares run
after the add, a second 250 ps term would take all of that margin and more.
The path to the result register is easier by the 50 ps of the early tap.

Result FIFO depth
~~~~~~~~~~~~~~~~~

With ``res_ready`` high, a header holds a credit from stage 4 until its result
is taken. The headers at stages 5 and 6 and the result in the head register
each hold one, and the header at stage 4 needs a fourth. The stall that the
credit count drives is decided a cycle ahead, so the count it sees does not
yet include the credit returned at the current edge. That takes one more, and
5 entries keep headers flowing at one a cycle with ``res_ready`` high. A
larger FIFO would only ride out longer gaps in ``res_ready``, and the credits
already stop headers safely at stage 4.

Init buffer size
~~~~~~~~~~~~~~~~

In steady state every retirement frees a write slot in its tracker bank for an
init word, and the buffers stay nearly empty. They fill when completions lag
new messages, for instance at the start of a burst. At one header a cycle,
with new messages split between the two banks, 16 entries per bank ride out 32
cycles of lag before stage 4 has to wait. After that headers wait and nothing
is lost. A deeper buffer would also lengthen the search by ID that every
completion makes in its first cycle, which at 16 entries is 16 compares of 7
bits.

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
   * - Retirement that meets a header on its offset bank
     - 1
   * - Unlink
     - 0 (it clears flops only)
   * - Replay
     - up to 6, once in an entry's life at most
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
banks 0 to 3 and 4 to 7 in phases of 128 headers, and completes each phase's
messages during the next one, each message's packets back to back on its
channel. No retirement then meets a header on its bank, and retirements keep
pace with new messages, so both rates should be 100%. The run reports
``header_rate_pct``, ``completion_rate_pct``, ``virus_from_ns`` and
``virus_to_ns``, and the goals are 99% or more for both rates. The latency run
reports ``header_latency_cycles``.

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
   * - Clock tree and flop clock pins, about 13,000 flops
     - 10 to 15
   * - Logic and wires under the virus load
     - 15 to 35
   * - Total
     - 75 to 100

About two thirds of the power is in the macros and the clock. At 1.25
times and the 0.7 V nominal supply, each rail carries about 134 to 179 mA.
About a dozen bump sites fall over the block on the 50 um checkerboard,
roughly six per rail, and each bump carries 22 to 36 mA. These are estimates
until the virus run's activity and the extracted layout are available.
