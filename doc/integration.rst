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
from M1 to M9 (M8 and M9 for power only), so no chip wiring can pass over it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - West
     - ``hdr_*``
     - receive parser
   * - South, west half
     - ``post_*``
     - command processor
   * - South, east half
     - ``cpl0_*``, ``cpl1_*``
     - DMA write engines 0 and 1
   * - East
     - ``res_*``
     - DMA engine
   * - East
     - ``unlink_*``
     - command processor
   * - North
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_*``,
       ``scan_*``
     - clock and reset controller, register ring, scan controller

Each port group is spread evenly over a stretch of its edge, as listed in
"Sakata-MLE specification", section Pins. The header bus is the tight one. The
parser's last stage has 694 ps of the 1,067 ps cycle, so its output flops
should sit close to the block's west edge, where the header pins cover the
middle 80% of the edge. The block may be placed at R0, MX, MY or R180. These
keep the direction of the block's M4 macro pins and of its M8 and M9 straps. A
rotation by 90 degrees is not allowed. A mirrored instance has its port edges
mirrored too, so the second port's instance at MY has its header pins on the
east.

Clocks
------

``clk`` is the port's core clock at 937.5 MHz and enters at the west end of
the north edge. ``ring_clk`` runs at 100 MHz and needs no phase relation to
``clk``. In scan shift both clocks run at 100 MHz.

The external delays in the table below are the parts of the cycle left to
each neighbour. They are counted from the mean arrival of ``clk`` at the
block's port flops, which the Liberty model gives as the clock insertion
delay. The chip's clock tree must balance each neighbour's port flops
against that point.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour's part of the cycle, in and out
   * - ``hdr_*``
     - 694 ps
   * - ``post_*``, ``cpl0_*``, ``cpl1_*``
     - 480 ps
   * - ``res_*``, ``unlink_*``
     - 427 ps
   * - ``ring_*``
     - 4 ns
   * - ``scan_*``
     - 20% of the period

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

A receive may stay posted for any number of later posts. As the sequence
counter enters a new quarter, the block renumbers the entries left in the
quarter before, so a result or an unlink event of a long-lived receive can
carry a sequence different from the one it was posted with. Software that
keeps its own record of a receive should find it by handle, which never
changes while the entry lives, rather than by sequence.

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

The block has eight scan chains. Chains 0 to 6 are clocked by ``clk`` and
chain 7 by ``ring_clk``, and each has its own ``scan_in`` and ``scan_out``
bit. The chip's scan controller drives ``scan_en`` and ``scan_mode`` high for
shift, at 100 MHz on both clocks. Capture uses the functional timing.

Power and IR drop
-----------------

The block expects VDD and VSS bumps on a 50 um checkerboard directly above it,
feeding its M9 straps. Strap positions and the bump alignment are given in
"Sakata-MLE power grid". The M8 and M9 straps of each net cover a third of
their layer. We estimate 75 to 100 mW per instance under the virus load, or
about 134 to 179 mA per rail at 1.25 times that power and 0.7 V.

The static drop of the block and the drop above it add up. The specification's
limit for the block is 3% per rail at 1.25 times its virus power, and 2% at
every clock buffer, measured from ideal supplies at its bump pads. The chip
must keep its own drop up to those pads (package, bumps and any redistribution
layer) within what the chip's total budget leaves after the block's 3%. For
example, a 5% chip budget leaves 2% for everything above the pads. The two
instances have separate bumps, so neither adds to the other's drop inside the
block.

Hand-off views
--------------

The repository's Makefile builds every view from a checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout with the cells and macros merged in
   * - LEF
     - Outline, pins, routing obstructions from M1 to M9, power pins on M9
   * - Liberty
     - Port timing at SS (setup and hold) and FF (hold), with the clock
       insertion delay
   * - Netlist
     - Routed Verilog netlist
   * - SPEF
     - Parasitics of the routed block
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes
   * - IR maps
     - Static drop of each rail under the virus load, as pictures and
       figures

The SRAMs have only a typical timing view, so internal figures that run
through them are estimates. No port path runs through an SRAM, so the port
arcs in the Liberty model do not depend on them.
