======================================================
Top RTL: bridge reset stages and partition scan chains
======================================================

Two changes to the top's RTL were taken through synthesis and global
placement of ``weser_tsc`` on the routed partition's views (partition of the
bc733aa build). The first puts a plain register behind the reset synchronizers
that reset the register bridge (finding R15 of *Weser-TSC design review*). The
second connects the partitions' scan chains in the RTL, so that the layout
inserts only the top's own flops. The before figures come from the RTL of
f4141ae, which is the RTL of the bc733aa build.

Bridge reset
============

``bridge_rst_n`` and ``register_rst_n`` were gates on the synchronizer
outputs, and those outputs fall as soon as their reset port does. The bridge's
``waiting`` and ``acknowledge_level`` and the port's ``request_level`` and
``reg_ack`` take that fall in their D logic. Timing does not follow a flop's
clear arc by default, so no report shows these paths. With the clear arcs
followed, the only constraint on them is the ports' 1 ns maximum delay (hold
cut), and nothing compares them with the capturing edge. In the routed top of
the bc733aa build, at the slow corner with both derates::

    reg_rst_n -> u_register_bridge.acknowledge_level/D   data 474.0 to 584.1 ps, clock 498.3 to 571.9 ps
    reg_rst_n -> u_register_bridge.waiting/D             data 474.4 to 584.5 ps, clock 498.3 to 571.9 ps
    reg_rst_n -> u_register_port.reg_ack/D               data 317.7 to 384.6 ps, clock 363.9 to 413.9 ps
    reg_rst_n -> u_register_port.request_level/D         data 333.6 to 403.8 ps, clock 363.9 to 413.9 ps
    rst_n     -> u_register_port.reg_ack/D               data 247.1 to 304.3 ps, clock 363.9 to 413.9 ps
    rst_n     -> u_register_port.request_level/D         data 263.0 to 323.6 ps, clock 363.9 to 413.9 ps

Measured at the ports, a ``reg_rst_n`` edge from 86.2 ps before to 97.9 ps
after a clk edge can reach either bridge register before or after its clock,
and each register decides on its own. The port's two registers also differ by
16 to 19 ps on their own paths.

Each side now registers its reset once more before use.
``register_in_core_stage`` (clk) follows ``u_register_in_core_sync``, and
``bridge_rst_n`` is the AND of ``core_rst_n`` and that stage, both register
outputs. ``register_stage`` (reg_clk) registers the AND of the two reg_clk
synchronizers and is ``register_rst_n``. In the synthesized top, a reset port
now reaches only the synchronizers, the core pipelines and these two stages.
The bridge and the port see their reset on ordinary timed paths, for example
``register_in_core_stage`` to ``acknowledge_level`` with +831.2 ps of setup and
+65.1 ps of hold slack before placement. The minimum reset length grows by one
period of reg_clk to 20 ns (*Weser-TSC specification*, section Resets).

Both new registers are plain scan flops, one in a clk chain and
``register_stage`` in chain 8. The crossing and reset entries of the
sign-off configuration and both SDC files describe the changed design as they
stand, since the synchronizer stages keep their names.

Partition scan chains
=====================

The RTL now runs ``scan_in[i]`` into chain i of ``u_tile4`` and on through
tiles 5, 6, 7, 3, 2, 1 and 0 to ``scan_out[i]``, the order that the layout
used to wire. The stitch script checks that each partition's ``scan_in[i]``
is on the net of the previous ``scan_out[i]``, renames tile 0's net, which
carries the port's name, and threads the top's clk flops from it to the port.
Without the rename, the placed netlist drove ``scan_out[0]`` to
``scan_out[7]`` through ``assign`` statements, and the chain tracer stopped
at them. On the synthesized netlist of f4141ae the check stops every chain at
``u_tile4/scan_in[i]`` (FLW-942), as it must.

The shift bench ran on the placed top with the routed partition netlist.
All nine chains shifted a walking one and a random word with no mismatch, and
the copy with chain 3 cut at ``u_upper_merge.storage[0].word[108]`` failed on
that chain alone.

The sign-off command's ``equiv`` and ``rtl`` checks ran on the placed DEF in
place of the final one. Both passed 6 of 6 items, ``macros`` included. On
the placed DEF of the bc733aa build, ``equiv`` fails ``macros`` with the same
64 of 1,280 partition inputs as in the whole sign-off run, so the placed DEF
shows the difference. The two pending rows for these items are removed.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - before
     - after
   * - top cells after synthesis (registers)
     - 9,843 (5,275)
     - 9,851 (5,277)
   * - synthesis estimate of the clock margin
     - 197 ps
     - 176 ps
   * - bridge and port registers reached from a reset port
     - 4
     - 0
   * - flops swapped for scan flops
     - 5,263
     - 5,265
   * - top chains 0 to 7, chain 8 (scan cells)
     - 6,156 to 6,164, 83
     - 6,156 to 6,164, 84
   * - functional WNS and hold at global placement
     - +148.6 ps, +16.7 ps
     - +89.2 ps, +17.0 ps
   * - early sign-off on the synthesized netlist
     - not run
     - constrained 19 of 19, exceptions 3 of 3, sdc 21 of 21
   * - early sign-off on the placed DEF
     - not run
     - placement 2 of 2, constrained 19 of 19, exceptions 3 of 3, sdc 21 of
       21 (24,178 timed endpoints, 434 excepted)
   * - ``crossings`` on the placed DEF
     - not run
     - 8 of 8
   * - ``equiv`` on the placed DEF
     - 5 of 6, ``macros`` fails
     - 6 of 6
   * - ``rtl`` on the placed DEF
     - not run
     - 6 of 6
   * - sign-off ``design`` and ``bench`` on the RTL
     - not run
     - 14 of 14 and 13 of 13, ``bench_row_cycles`` 512
   * - sign-off ``coverage`` and ``mutants`` on the RTL
     - not run
     - 3 of 3 (the same nine points unreached), 2 of 2 (survivors 7, 94
       and 108, all in partition logic)
   * - shift of the placed top, all chains
     - not run
     - 9 of 9 passed, the cut copy failed

The worst functional path at placement is now ``upper_tready`` into
``u_upper_merge.count[3]`` (+89.2 ps), a port budget path that neither change
touches. The changed netlist gives a different global placement, and no
later stage was run.

The top's reset check from an unknown start (``make xcheck-weser_tsc``) now
holds ``rst_n`` for 20 clk cycles and ``reg_rst_n`` for 5 reg_clk cycles, the
new minimum. Every control output was known for the 400 cycles after the
release, and the copy without the reset of ``out_last`` failed with four
outputs unknown.

Not checked
===========

The top was not routed, so ``make scan-weser_tsc``, the whole sign-off run
and the routed equivalence are still to run on the new RTL. The bench holds
``rst_n`` for 16 cycles and ``reg_rst_n`` for 4, which is below the new
minimum.
