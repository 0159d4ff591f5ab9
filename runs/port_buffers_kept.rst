Port buffers kept through timing repair
=======================================

The whole sign-off run full2 failed one electrical item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready

Global placement puts a buffer on every port that switches. ``res_ready``
enables the result output register on a tight path, and a later timing
repair removed its buffer and rebuilt the logic behind it, so four gates read
the port in the final layout. A first fix inserted new buffers after global
placement by moving each port onto a new net; the netlist then had the port's
name on two nets (an undriven pin and a net with two drivers at sign-off),
and it was taken out again.

``flow/port_buffers.tcl`` now only marks the buffers that global placement
put at the ports dont_touch, right after global placement, so no later repair
removes them; it adds and renames no net. On the frozen RTL it kept the
buffers of 753 ports; the two clocks get theirs from the clock tree, and
``scan_mode``, held by case analysis, switches in no mode that times it.

The step was tried in a build folder of its own (run port_buffers_trial)
against the layout of full2:

.. list-table::
   :header-rows: 1

   * - Run
     - Sign-off setup (ps)
     - Sign-off hold (ps)
     - port_buffers
     - Final netlist
     - Router violations
   * - full2 (final_kit_bypass)
     - +22.1
     - +5.3
     - fails (res_ready)
     - equivalent
     - 0
   * - port_buffers_trial
     - +17.1
     - +9.9
     - passes (the pending row then matches nothing)
     - equivalent
     - 0

In the trial ``res_ready`` drives one INVx4 repeater, which sign-off accepts.
Only ``slack`` and ``electrical`` were run on the trial; the whole sign-off of
a layout built with this step has not been run.
