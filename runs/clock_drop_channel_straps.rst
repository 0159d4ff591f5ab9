Clock-buffer drop in the register-file channels
===============================================

The clock-buffer drop check (``make clock-drop``) failed on every layout of
the frozen RTL so far. On run frozen_base, sign-off's power and ir groups
(run base_ir) read::

    sram_clock_5_buf      163.67  132.03   11.61 mV VDD   3.17 mV VSS   1.66%
    clkbuf_leaf_293_clk   159.73    5.13   11.52          1.92          1.65%
    clkbuf_leaf_294_clk   160.38   11.61   11.45          1.55          1.64%
    FIGURE clock_buffer_ir_drop_pct 1.658
    FAIL: 5 clock buffers above 1.6%

Cause
-----

All buffers over the limit stand in the channels between facing offset
banks: banks 0 and 1 in the north row, 4 and 5 in the south row (x 145.6 to
165.2 um), and one on VSS between banks 6 and 7. We binned the cells' drop
from sign-off's voltage files in 4 um squares. The channel between banks 0
and 1 reads 9.5 to 11.4 mV on VDD over the whole height of the bank row, and
the channel between banks 2 and 3, which lies next to a VDD bump, reads 4 to
8 mV. A stretch of logic just as far from the VDD bumps but without banks
(above the ways, x 20 to 100 um) reads at most 4.8 mV. The banks beside the
channel read 12.2 mV (bank 0) and 14.8 mV (bank 1) at their supply pins. So
the drop comes from the current of three register files (4.3 mA each) and of
the reservation logic, drawn in one corner about 50 um from the nearest VDD
bump, and not from a gap in the grid. The straps in the channel were the
core's own (7 M5, 3 M7 and 6 M6 per net), not thinned.

Within a channel the cells spread by only about 2 mV (9.7 to 11.6 mV in the
north corner of the channel between banks 0 and 1), so the rails and stacks
are the smaller part, and a clock buffer reads the drop of the place where
it stands.

Fixes
-----

Two changes were tried in turn, each on a full rebuild from the floorplan.

Channel straps (run channel_straps, ``flow/pdn.tcl``). Each channel between
facing offset banks gets a second set of M5 straps half a pitch from the
first, from 2 um off one bank's pin edge to 2 um off the other's (6 and 5
more straps per net). The rails there are fed every 1.344 um, with twice the
stacks. It took the worst clock buffer from 1.670% to 1.635% and VSS at the
channel between banks 6 and 7 from 11.3 to 10.2 mV, which confirms that the
rails and stacks carry little of the drop there.

Clock buffers out of the channels (run clock_keepout, ``flow/cts_post.tcl``).
After the clock tree and the SRAM clock buffers are built, every clock buffer
inside a channel between facing register files, over the height of the bank
row, is moved straight out of the row towards the middle of the core, and the
legalizer places it. The channels are found from the register files'
positions (six on this floorplan, the tracker channel and the 3 um gap
between bank 7 and tracker bank 0 among them). On this layout it moved 108
clock buffers by up to one bank height (33.6 um), leaf and SRAM clock buffers
alike.

Results
-------

The bump feed points were regenerated from the final die between base_ir and
the later runs (``make bumps``). Run base_bumps_ir repeats base_ir on the same
layout with the new points, to separate that change.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Power (mW)
     - VDD worst
     - VSS worst
     - Worst clock buffer
     - Buffers over 1.6%
   * - base_ir
     - frozen_base, old feed points
     - 146.84
     - 14.8 mV (2.12%)
     - 14.5 mV (2.07%)
     - 1.658% (sram_clock_5_buf)
     - 5
   * - base_bumps_ir
     - frozen_base
     - 146.84
     - 14.9 mV (2.13%)
     - 14.4 mV (2.06%)
     - 1.670% (sram_clock_5_buf)
     - 6
   * - channel_straps_ir
     - channel_straps
     - 146.65
     - 14.8 mV (2.12%)
     - 14.4 mV (2.06%)
     - 1.635% (sram_clock_5_buf)
     - 2
   * - clock_keepout_ir
     - clock_keepout
     - 146.66
     - 14.8 mV (2.12%)
     - 14.4 mV (2.06%)
     - 1.627% (sram_clock_5_buf)
     - 1

On clock_keepout the leaf buffers that left the channels read at most
8.7 mV (1.24%), against 10.5 to 11.5 mV before. The SRAM clock
buffers did not move, and four of them are now the worst of the layout::

    sram_clock_5_buf      163.67  132.03   11.39 mV VDD   2.30 mV VSS   1.63%
    sram_clock_7_buf      200.39  131.76    6.05         10.13          1.45%
    sram_clock_11_buf     200.39   34.02    6.85         10.06          1.44%
    sram_clock_9_buf      163.67   33.21    9.66          4.05          1.38%
    clkbuf_leaf_426_clk   197.37   36.18    6.37          8.72          1.25%
    FIGURE clock_buffer_ir_drop_pct 1.627
    FAIL: 1 clock buffers above 1.6%

An SRAM clock buffer is created on its bank's clock pin, which lies on the
bank's edge, so it was outside the channel box when the buffers were moved,
and the legalizer then pushed it off the macro into the channel. The move
now runs after that first legalization, followed by another
(run clock_keepout2). On that layout the move took 113 clock buffers out,
the SRAM clock buffers of banks 0, 1 and 5 among them (sram_clock_5_buf now
at 163.67, 99.90 um, where clock_keepout read 7.5 to 8.7 mV), and the router
closed with no violation. Its drop, timing and routing have not been judged
by sign-off yet.

Timing and routing
------------------

Sign-off on clock_keepout (run clock_keepout_check, groups slack,
electrical, structure, routing and clocks) passed slack in every mode and
corner and passed ``structure``. ``electrical`` passed every item,
``port_buffers`` included, and failed only on the pending row for
``res_ready``, under which nothing fails any more, so the row was removed.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func SS
     - +20.0
     - +24.3
   * - func TT
     - +161.9
     - +19.7
   * - func FF
     - +202.9
     - +9.9
   * - shift SS
     - +710.7
     - +24.3
   * - shift TT
     - +814.4
     - +19.7
   * - shift FF
     - +868.6
     - +9.9

The router closed every layout here with no violation of its own (its last
round on clock_keepout: ``Number of violations = 0``), and sign-off's
``routing`` group passed on clock_keepout (6 of 6 items).

Not run or still open
---------------------

* The ``clocks`` group of clock_keepout_check, and every sign-off group on
  clock_keepout2, had not finished when this record was written.
* The drop at sram_clock_5_buf (1.627%) still misses the 1.6% limit until
  clock_keepout2 is judged.
