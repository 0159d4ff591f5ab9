Layout of the changed RTL
=========================

The RTL with reselection, sequence renumbering and synchronous reset
assertion was laid out with the flow as merged, and sign-off's ``slack`` and
``electrical`` groups were run on each layout that decided something. Each
layout took about 9 minutes from synthesis to the final DEF on 4 to 6 cores;
each partial sign-off took 14 to 24 minutes on a loaded machine.

First layout (run s1)
---------------------

The first layout of the integrated RTL (commit 6208bef, flow as of commit
366a2bc less the clock-buffer moves) routed with no violation. Sign-off read::

    fail setup/func/SS: -0.003559 ns, ...g_bank[7].u_bank.u_macro/rdata_out[5] to u_pipeline.output_data_q[94]; 4 of 32564 endpoints miss
    fail hold/shift/SS: -0.014654 ns, rst_n to u_core_reset.stage1/D; 1 of 32557 endpoints miss
    fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

``ring_rst_n`` now reaches only its synchronizer's first stage and the scan
bypass, and global placement gave it no buffer. The hold miss is new with
synchronous assertion: the reset input now ends at a flop's D pin, which the
shift mode checks against the mean clock arrival, while the core
synchronizer sits on a late branch of the tree.

Second layout (run s2)
----------------------

The port-buffer step now buffers a bare input on a net of its own, the flow
repaired setup to a 15 ps margin, and the flow's SDC asked 40 ps more hold at
the reset inputs. ``electrical`` passed, but timing got worse::

    fail setup/func/SS: -0.025531 ns, ...g_bank[5].u_bank.u_macro/rdata_out[1] to u_pipeline.output_data_q[88]; 49 of 32564 endpoints miss
    fail hold/shift/SS: -0.017637 ns, rst_n to u_core_reset.stage1/D

The setup path showed the cause. The register file's clock came through
``sram_clock_9_buf``, a BUFx4 driving 50 fF with a 199 ps slew, and reached
the macro at 385 ps, 75 ps after the flops instead of the planned 50 ps
before them (design review R16). Its tap had been chosen for a buffer of
25 ps beside the pins, and the legalizer and the later move out of the
register-file channels put it tens of microns away. The hold padding had not
happened because the reset inputs' 400 ps delay bound counted from the
clock's source while their input delay put the change at the mean arrival,
about 320 ps in, which left the wire 80 ps and no room to pad.

Fixes
-----

* Each SRAM clock buffer is a BUFx16f, and after the channel moves and
  legalization each one is moved once to the tree tap that brings its pins
  nearest the aim, with its stage delay as measured (11 of 14 moved).
* The reset inputs' bound is 700 ps, which leaves the wire about 380 ps from
  the mean arrival, and three buffers go in front of every synchronizer first
  stage that a reset input reaches (three of them), marked dont_touch.
* The 40 ps input-delay margin, which repair never saw, was taken out again.

The final layout (commit 8391056, the same layout as commit 4150304) came out
of the clock tree at +34.7 ps setup against a 15 ps repair margin, with hold
at +15 ps, and global routing left +6.6 ps setup and -1.8 ps hold against the
same margins. The router closed with no violation. Before the retap the SRAM
clock pins arrived at 280 to 363 ps against an aim of 273.5 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - port_buffers
     - Worst clock buffer
   * - s1
     - -3.6 (func SS)
     - -14.6 (shift SS)
     - fails (ring_rst_n)
     - not run
   * - s2
     - -25.5 (func SS)
     - -17.6 (shift SS)
     - passes
     - not run
   * - full4
     - +50.8 (func SS)
     - +7.8 (FF)
     - passes
     - 1.46% (limit 1.6%)

The whole sign-off of the final layout is in ``runs/signoff_full4.rst``.
The final netlist has 82,169 cells (run full4); the cell counts of s1 and s2
were not taken.
