Sakata-MLE integration notes
============================

The chip gets Sakata-MLE as one hard block (level and top module ``mle``)
and places two instances, one per 800G port. The instances are identical.
The block has no parameters, straps or instance IDs, because the register
ring addresses each node by its hop count. The ports, fields, registers and
reset behaviour are defined in "Sakata-MLE interface", and the block's
internals in "Sakata-MLE specification".

Placement
---------

The die is 267.894 x 136.080 um, with the long edges north and south, and
the core sits 2.16 um inside it on every side. The exact outline, pin
positions and obstructions are in the LEF. The block uses every routing layer
from M1 to M9 (M8 and M9 for power only). The LEF obstructs M1 to M7 over the
whole outline, and M8 only where the block's 22 M8 straps of each net lie
(63% of the outline). The M9 straps are the ``VDD`` and ``VSS`` pins. Chip
wiring may cross the block on M8 and M9 in the gaps between the straps,
which are about 1 um wide on each layer.

Pins on the west and east edges are on M4, those on the north and south
edges on M5. The stretches are shares of the edge, from its south or west end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Stretch
     - Neighbour
   * - West
     - M4
     - ``hdr_*``
     - 10% to 90%
     - receive parser
   * - South
     - M5
     - ``post_*``
     - 8% to 45%
     - command processor
   * - South
     - M5
     - ``cpl0_*``, ``cpl1_*``
     - 62% to 96%
     - DMA write engines 0 and 1
   * - East
     - M4
     - ``res_*``
     - 30% to 95%
     - DMA engine
   * - East
     - M4
     - ``unlink_*``
     - 5% to 28%
     - command processor
   * - North
     - M5
     - ``clk``
     - 1% to 2%
     - clock controller
   * - North
     - M5
     - ``rst_n``, ``scan_en``, ``scan_mode``
     - 3% to 6%
     - reset and scan controllers
   * - North
     - M5
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - 6% to 20%
     - scan controller
   * - North
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 22% to 55%
     - clock and reset controller, register ring

Each port group is spread evenly over its stretch ("Sakata-MLE
specification", section Pins). The header bus is the tight one. The
parser's last stage has 694 ps of the 1,067 ps cycle, so its output flops
should sit close to the block's west edge, where the header pins cover the
middle 80% of the edge. The block may be placed at R0, MX, MY or R180. These
keep the direction of the block's M4 macro pins and of its M8 and M9 straps. A
rotation by 90 degrees is not allowed. A mirrored instance has its port edges
mirrored too, so the second port's instance at MY has its header pins on the
east.

Clocks
------

The block has two clock domains. ``clk`` is the port's core clock at
937.5 MHz and enters at the west end of the north edge. ``ring_clk`` runs at
100 MHz and needs no phase relation to ``clk``. In scan shift both clocks run
at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock, func and shift
     - Reset
     - Ports timed on it
     - Scan chains
   * - Core
     - ``clk``, 1,067 ps and 10 ns
     - ``rst_n``
     - ``hdr_*``, ``post_*``, ``cpl0_*``, ``cpl1_*``, ``res_*``,
       ``unlink_*``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``,
       ``scan_out[6:0]``
     - 0 to 6
   * - Ring
     - ``ring_clk``, 10 ns in both
     - ``ring_rst_n``
     - ``ring_in_*``, ``ring_out_*``, ``scan_in[7]``, ``scan_out[7]``
     - 7

The logic of each domain is reset on edges of its own clock, so each clock
must run whenever its reset is low (see Resets for the cycle counts).

The external delays below are the parts of the cycle left to each neighbour.
They are counted from the mean arrival of the port's clock at the block's
port flops, which the Liberty model gives as the clock insertion delay. The
chip's clock tree must balance each neighbour's port flops against that
point.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func mode, in and out
     - shift mode, in and out
   * - ``hdr_*``
     - ``clk``
     - 694 ps
     - 2 ns
   * - ``post_*``, ``cpl0_*``, ``cpl1_*``
     - ``clk``
     - 480 ps
     - 2 ns
   * - ``res_*``, ``unlink_*``
     - ``clk``
     - 427 ps
     - 2 ns
   * - ``scan_*`` of chains 0 to 6, ``scan_en``, ``scan_mode``
     - ``clk``
     - 213.4 ps (20% of the period)
     - 2 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 2 ns
     - 2 ns
   * - ``ring_*``
     - ``ring_clk``
     - 4 ns
     - 4 ns

In func mode ``scan_en`` and ``scan_mode`` must be held low, and the
constraints fix them at 0. In shift mode both are held high. The reset
inputs are covered under Resets.

Every input goes straight into a flop and every output comes from a flop,
except for the reset gating of readies and valids, which is a gate between
two flops. ``res_ready`` and
``unlink_ready`` act in the cycle they are sampled and may change in any
cycle.

Resets
------

Both resets are asynchronous inputs. Inside the block each goes through a
reset synchronizer on its own clock, and the logic and the port gating are
reset from registered copies of it, so the block acts on a reset three edges
of the domain's clock after the input changes, on assertion and on release.
The logic itself is reset synchronously, so each clock must keep running
while its reset is low. Each reset input must stay low for at least 5
``ring_clk`` cycles (50 ns) with both clocks running. That also covers
``rst_n``, because the ring node sees the core reset through its own
synchronizer on ``ring_clk`` and must clear an access it had sent to the
core before the core leaves reset.

The edges for each domain are given in "Sakata-MLE interface", section
Resets. In short, counting rising edges from 1 at the first edge after the
input changes:

.. list-table::
   :header-rows: 1

   * - Domain
     - After the input falls
     - After the input rises
   * - Core (``clk``, ``rst_n``)
     - Transfers at edges 1 to 3 still take place. Readies and valids are 0
       from just after edge 3, and the core is reset at edge 4.
     - Readies rise just after edge 4, and the first transfer is at edge 5.
   * - Ring node (``ring_clk``, ``ring_rst_n``)
     - Words at edges 1 to 3 are taken. ``ring_out_valid`` is 0 from just
       after edge 3.
     - The first word is taken at edge 4.
   * - Core as the ring node sees it (``ring_clk``, ``rst_n``)
     - Requests for the node taken from edge 4 on are answered with status 1.
     - Requests taken from edge 4 on reach the core again.

An input that changes less than 0.5 ns before an edge may be seen one edge
later. The clock and reset controller needs no relation between a reset and
its clock, but must not shorten a reset below the minimum.

At power-up, hold both resets low with both clocks running and release them
in either order. Releasing ``rst_n`` first avoids answers with status 1 from
the ring. Configuration then goes through the ring before the first post,
because the seed can only be written while no entry is live, and the
sequence only under the rule in "Sakata-MLE interface", section Registers. The reset values are ``CONTROL`` = 1 (matching enabled), ``MIN_FREE`` =
0 and a seed of 0. Headers may flow as soon as ``hdr_ready`` is high, and
with no entries posted they are answered with status 2.

A core reset alone clears every entry, message, queue and register. For the
neighbours it counts from the moment ``rst_n`` falls, even though the ports
run on for three more edges. Results, events and completions transferred at
those edges are void. The neighbours must do the following:

* The DMA write engines drop all messages in flight, including those whose
  result was taken at edges 1 to 3, and send no completion for them after
  the reset. Message IDs are reused at once, so a late completion can land
  on a new message with the same ID.
* The DMA engine drops the payload of every header that got no result before
  ``rst_n`` fell, and of every result taken at edges 1 to 3.
* The command processor treats all its posted receives as gone, because no
  unlink event will come for them, and posts again after configuring the
  block. Events taken at edges 1 to 3 can be ignored.

An access that the ring master has open at a core reset gets exactly one
answer, either its normal one or status 1, and the registers hold their
reset values afterwards in both cases.

A ring reset alone clears only the ring node, and the core keeps running on
its configuration. An access that the node had accepted and not yet answered
gets no answer. It may still have been performed in the core with exactly
the address and data sent. The ring master must therefore treat every access
outstanding at a ring reset as lost, and read back a register whose write may
or may not have taken effect. In ``scan_mode`` the synchronizers pass their
reset input straight through.

What the neighbours must do
---------------------------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Duties
   * - Receive parser
     - Sends headers in the layout of "Sakata-MLE interface", section Field
       layouts, and holds valid and data until the transfer.
   * - DMA engine
     - Takes results in header order. Drops the payload of a result with
       status 2 or 3. Writes only the granted length at the given offset,
       which is less than the message length for status 1. A result with a
       granted length of 0 has no message ID and gets no completion.
   * - DMA write engines
     - Send every completion of message ID ``i`` on channel ``i[7]``, with
       byte counts that add up to the granted length. Packets of one message
       may complete in any order. Drop all messages at a core reset.
   * - Command processor
     - Posts receive entries, and takes an unlink event for every unlinked
       entry and every refused post. After an event with code 2 it keeps the
       refused receive and every later one in software, recovers, and writes
       1 to ``CONTROL`` bit 0 to enable matching again. Headers answered with
       status 3 in that time have had their payload dropped.
   * - Ring master
     - Addresses each instance by hop count and keeps at most one access
       outstanding at a node. Retries after status 3. Status 1 means the core
       is in reset.

``CPL_DROPPED`` and ``CPL_ERRORS`` count completions that break these rules.
A count above zero points at a fault in a write engine or at a reset that was
not followed through.

Software rules
--------------

The command processor's software must keep these rules on the posting
sequence ("Sakata-MLE interface", section Posting sequence).

* A receive may stay posted for any number of later posts. As the sequence
  counter enters a new quarter, the block renumbers the entries left in the
  quarter before, so a result or an unlink event of a long-lived receive can
  carry a sequence different from the one it was posted with. Software that
  keeps its own record of a receive should find it by handle, which never
  changes while the entry lives, rather than by sequence.
* A ``SEQUENCE`` write with entries live is meant for test. After it has
  brought on the quarter guard (an event with code 2 while the table has
  room), entries left two quarters behind the counter are not renumbered and
  stop matching 2^31 after their sequence unless they unlink first. Software
  should then let them be used up or reset the core.
* After an event with code 2, software should post nothing until it has
  re-enabled matching through ``CONTROL`` bit 0, because every post in
  between is refused with code 1.
* From release 1.1, ``RENUMBER_SLOTS`` (0x1C) counts the header slots that
  renumbering takes. A driver that must run on release 1.0 too can tell the
  two apart by the answer to a read of 0x1C, which is status 2 on 1.0. To see
  every event, software should take differences of successive reads, modulo
  2^32, rather than clear the counter.

Register ring
-------------

A request carries a hop count. Each node that sees a nonzero count passes the
request on with the count reduced by one, one ``ring_clk`` cycle later, and
the node that sees 0 takes it. The master addresses an instance by the
number of nodes in front of it. For example, on a ring that runs from the
master to port 0's block, then to port 1's block and back, port 0's block is
hop 0 and port 1's block is hop 1. The ``ring_out_*`` ports of one node drive
the ``ring_in_*`` ports of the next, and the ring has no ready.

Scan
----

The block has full scan with eight chains. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. The chip's scan controller drives
``scan_en`` and ``scan_mode`` high for shift, at 100 MHz on both clocks.
Capture uses the functional timing.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
     - Shift cycles a pattern
   * - 0 to 6
     - ``clk``
     - 2,223 or 2,224, 90 spare flops among them (run release_2_3)
     - 2,224
   * - 7
     - ``ring_clk``
     - 188, the ring node's 186 and 2 spare flops
     - 188

The ``clk`` flops are split over chains 0 to 6 by position, each chain
covering a vertical strip of the core and differing from the others by one
flop at most, and chain 7 holds the ring node's flops. The spare flops are on
the chains like every other flop. No chain crosses between the clocks, and falling-edge flops come last
in their chain, so the chains need no lockup latch. The reset synchronizers'
flops stay off the chains. The flow writes the order of every chain to
``scan_chains.rpt`` among its reports, and ``make scan-shift`` flushes all
chains through the final netlist in shift mode.

Spare cells
-----------

Release 2.0 carries spare cell groups for fixes after tapeout that change
only the metal layers. Each group holds two inverters, a buffer, two NAND2,
two NOR2, an AND2, an OR2, an AOI22, an OAI22, an XOR2 and two scan flops,
with two tie cells, under names that say what they are
(``spare_group_07_nand2_1``). ``make spares`` writes the list of groups with
their places and content to ``build/mle/spares/spares.txt``, with the worst
distance from any logic cell to the nearest spare of each function (at most
30 um). "Sakata-MLE specification", section Spare cells, gives the mix and
the array.

A fix uses a spare in the metal layers alone:

* A gate input is taken off its tie net and wired to the new signal, and the
  gate's output is wired to its loads. Unused inputs stay tied.
* A spare flop already has a clock and a place on a scan chain, so a fix
  rewires only its D and QN, and the chain keeps loading and observing it.
  Its clock is an ungated leaf of ``clk`` (the group nearest the ring node is
  on ``ring_clk``). A fix that needs the flop on another clock net, such as a
  gated branch, moves its clock pin and must name that flop as an exception.
* No cell is added, moved or resized, fill included, and the routing is
  repaired with the router in incremental mode.

Such a fix is signed off with a ``[frozen]`` table against the final
database of the release that it fixes, keeping the base layers and
everything the hand-off views promise:

.. code-block:: toml

   [frozen]
   start = "build/orfs/results/asap7/mle/base/6_final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   # only for a spare flop that the fix moves to another clock net
   except = ["spare_group_07_flop_1"]
   reason = "spare flop 07_flop_1 takes the gated clock of the new register"

``base_layers`` alone would let a fix move a pin shape, add a port or hang a
spare flop on a gated clock unseen (design review, F2). With ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept as well, the
chip's views of the block stay valid, and the only clock change allowed is
the named one.

Release 2.1 is the first such fix (ECO 2, ``runs/eco2.rst``), signed off as
level ``mle_eco2`` with this table and no exception, since it uses no spare
flop. It rewires 11 spare gates of groups 04, 05 and 18 and changes 21
nets: eleven new nets are routed whole, and the ten 2.0 nets keep their
wiring, cut back at the pins they lost, with a branch to each pin they
gained, so that the GDS differs from 2.0's on M2, M3, V1 and V2 alone. The
router also moves the wires next to those it routes, clock trunks among
them, so the ECO routes in a scratch database in which every other net is
held as special wiring and takes back only the new wiring. The
ports, pins, timing arcs and power of the block are those of 2.0 within the
figures of runs/release_2_1.rst, and its views are written again from the
ECO layout.

Power and IR drop
-----------------

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, 2 um wide on
a 6 um pitch per net and running north to south over the whole core. The
block expects VDD and VSS bumps on a 50 um checkerboard directly above it,
each landing on the M9 straps of its own net under its pad. The bump
alignment and the feed points that our analysis assumes are given in
"Sakata-MLE power grid", section Bumps. A chip array that falls on the block
another way must be checked again with the real feed points.

Under the virus load the block draws 84.7 mW (run release_2_3, with each
SRAM at the requirements' estimate of 5 or 3 mW), which is 121.0 mA on each
rail at 0.7 V and 151.2 mA at 1.25 times that power. The two instances have
separate bumps, so neither adds to the other's drop inside the block, but
the package carries both currents.

The static drop of the block and the drop above it add up. The
specification's limit for the block is 3% per rail (21 mV) at 1.25 times
its virus power, and 2% (14 mV) at every clock buffer, measured from ideal
supplies at its bump pads. A clock buffer's delay follows the voltage
between its own supply pins, so its figure is the VDD drop plus the VSS rise
at the cell. At 1.25 times the virus power the block reaches 9.93 mV (1.42%)
on VDD and 9.67 mV (1.38%) on VSS, and 1.72% at the worst clock buffer,
``sram_clock_7_buf`` (4.62 mV of VDD drop plus 5.03 mV of VSS rise at the
virus power; run release_2_3). The chip must keep its own drop up to those
pads (package, bumps and any redistribution layer) within what its total
budget leaves after the block's 3%. For example, a 5% chip budget leaves 2%
for everything above the pads.

Hand-off views
--------------

``make views`` builds every view of the release from a checkout and its
final layout (``make views VIEW_RESULTS=...`` takes another layout), and
``make views-check`` reads each one back in a fresh session and writes
``views_check.txt`` beside them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``mle.gds``
     - Layout with the cells and macros merged in
   * - LEF
     - ``mle.lef``
     - Outline, pins, obstructions over the whole outline from M1 to M7
       and over the M8 straps, ``VDD`` and ``VSS`` pins on M9
   * - Liberty
     - ``mle_slow.lib``, ``mle_typical.lib``, ``mle_fast.lib``
     - Port timing of func mode at each corner (see below)
   * - Netlist
     - ``mle.v``
     - Routed Verilog netlist without taps, fill and decaps
   * - SPEF
     - ``mle_slow.spef``, ``mle_typical.spef``, ``mle_fast.spef``
     - Parasitics of the routed block at each corner
   * - SDC
     - ``mle_func.sdc``, ``mle_shift.sdc``
     - Constraints of each mode, written out resolved and without port
       drivers
   * - IR maps
     - ``ir/VDD.png``, ``ir/VSS.png`` (``make ir-maps``)
     - Static drop of each rail under the virus load, with the figures in
       "Sakata-MLE power grid"

Each Liberty model is written in a session of its own corner from the func
constraints. It holds, for every port, the setup and hold checks against
``clk`` or ``ring_clk`` and the clock-to-output arcs, with the clock
insertion delay folded in, and the clock insertion delay, minimum period and
pulse width of both clocks. It leaves out the following:

* shift mode, which the chip should time flat from the netlist, the SPEF and
  ``mle_shift.sdc``,
* path exceptions given with ``-through`` or ``-to``, so a model arc can be
  tighter than the block's own timing,
* the header and completion bits that the block does not read, which have
  no arcs and no load,
* internal paths and power.

The SRAMs have only a typical timing view, which serves every corner. Every
figure on a path through an SRAM, in the models and in our own reports, is
therefore an estimate. No port path runs through an SRAM, so the port arcs
do not depend on them.
