===============
Top supply drop
===============

The whole sign-off run on the routed top of the 39a7006 flow failed its drop
check on both rails (run record *Top sign-off, drop and port clock skew*):

::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7957 % (at most 2), 26.6 mV at u_tile2
            fail drop/VSS: 3.7767 % (at most 2), 26.4 mV at u_tile7

The top's own cells read 1.89% on VDD and 2.00% on VSS in the same analysis,
within the 2.0% limit on VDD only. Both faults are mended by two changes: the
partition's abstract gives each M6 supply strap as ten overlapping pieces, and
the top's M5 straps stand every 5.4 um instead of 10.8 um. The top was rebuilt
from its netlist with ``make views-seam_tile route-weser_tsc NUM_CORES=4``
(about 8 minutes), and the sign-off command's drop check then passed at
0.99%.

Diagnosis
=========

The command's analysis was repeated outside it on the same DEF, with the
power of each instance from the command's power report, the partitions at
72.58 mW, the same resistances and the same feed points. It gave the
command's figures (3.80% and 3.78% at the partitions, 1.89% and 2.00% at the
top's own cells), so each variant below was run that way, on the routed top
with its grid rebuilt by the PDN script.

The analysis joins a block's current to the centre of each supply pin shape.
The partition's 30 straps of each rail run across its whole 115 um width, so
all of its current enters the top's grid on the partition's vertical centre
line, and the two M7 straps there carry it. The top's worst cells sat on those
same M7 straps where they cross the channel between the rows: at x = 94 um
(VSS, above tile 4) and at x = 221 and 348 um (VDD, below tiles 1 and 2). Their
drop came from the partitions' current, not from their own.

With the partitions' current spread along their straps the top's cells still
read 1.87% on VSS. The worst row was a stub at the north end of the channel
between tiles 0 and 1 (x = 153 to 162 um, y = 455.8 um) whose only M5 strap
stood at its west end, and the drop rose along its M1 and M2 rails from 0.5%
there to 1.9% at the east end.

.. list-table::
   :header-rows: 1

   * - grid of the top (39a7006 layout)
     - partition supply pins
     - partitions, VDD / VSS
     - top's own cells, VDD / VSS
   * - as built, M5 and M6 every 10.8 um
     - whole straps
     - 3.80% / 3.78%
     - 1.89% / 2.00%
   * - as built
     - pieces of 10.8 um
     - 0.70% / 0.71%
     - 1.35% / 1.87%
   * - M5 every 5.4 um
     - whole straps
     - 3.79% / 3.78%
     - 1.87% / 1.92%
   * - M5 and M6 every 5.4 um
     - whole straps
     - 3.79% / 3.78%
     - 1.75% / 1.82%
   * - M5 every 5.4 um
     - pieces of 10.8 um
     - 0.70% / 0.71%
     - 0.89% / 0.93%
   * - M5 and M6 every 5.4 um
     - pieces of 10.8 um
     - 0.70% / 0.70%
     - 0.71% / 0.81%

Neither denser grid in the top's own area brought its cells under 1.6% while
the partitions' current entered at their centre lines. With the current
spread, M5 at 5.4 um is enough, and M6 stays at 10.8 um, because it carries more of the
channels' signal routing (11% of its tracks used against 5% on M5).

Fix
===

``flow/weser_tsc/pdn.tcl`` sets the top's M5 pitch to 5.4 um. The top's core
grid stops at the partitions' halos, so the change adds straps only where the
top's own cells lie. No strap of the grid was removed or narrowed.

``scripts/write_abstract.tcl`` cuts each supply strap of the partition's LEF
into pieces at least one M7 pitch plus one strap width long (10.8 + 0.544 um),
ten to a strap, with neighbours overlapping by one strap width. The first
version let the pieces abut. The PDN script then found only part of an M7
strap on a piece wherever the strap landed on a joint, and 150 of the top's
6,647 V6 vias came out with 12 or 15 cuts instead of 21. With
the overlap its special nets came out identical to those built on the whole
straps. The partition's layout is unchanged, and its three timing views came out
byte for byte the same.

``make check-drop-weser_tsc`` cuts each pin shape into pieces of about 10.8 um
and keeps a shape that is already that short whole, so it reads the same
figure from either abstract.

The first layout built this way missed setup by 2.0 ps in the functional
mode at SS, from ``upper_tready`` to ``u_upper_merge.count[3]``, a path that
carries nine hold buffers, where the flow's own extraction had read +1.1 ps.
The ECO after detailed routing now aims at 5 ps of setup slack
(``ECO_SETUP_MARGIN``), as it already did for hold, and the second layout
meets setup by 7.7 ps in sign-off. The figures below are those of the second
layout.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - before (39a7006 layout)
     - after
   * - sign-off drop at the partitions, VDD / VSS
     - 3.80% / 3.78%
     - 0.65% / 0.65%
   * - sign-off drop at the top's own cells, VDD / VSS
     - 1.89% / 2.00%
     - 0.99% / 0.95%
   * - same layout with whole straps (outside the command), partitions
     - 3.80% / 3.78%
     - 3.80% / 3.78%
   * - same layout with whole straps (outside the command), own cells
     - 1.89% / 2.00%
     - 1.93% / 1.92%
   * - ``make check-drop-weser_tsc``, VDD / VSS
     - 0.70% / 0.70%
     - 0.64% / 0.64%
   * - the same at four times the partition's power (must fail)
     - 2.80%, failed
     - 2.57%, failed
   * - power of the top's own cells at the workload (TT)
     - 10.6 mW
     - 10.8 mW
   * - setup slack, func, SS / hold slack, FF (sign-off)
     - +18.2 ps / +10.0 ps
     - +7.7 ps / +10.9 ps
   * - port registers' clock skew at SS (sign-off, limit 50 ps)
     - 95.2 ps, 68 of 519 over
     - 65.6 ps, 10 of 519 over (TT and FF within)
   * - cell area, wire length, vias
     - 4,066 um2, 574,660 um, 299,824
     - 4,126 um2, 578,415 um, 312,532
   * - global router's congestion total
     - 399
     - 704
   * - router violations, sign-off's routing check
     - 0, passed
     - 0, passed

The sign-off lines of the new layout:

::

    PASS  ir           2 of 2 items passed, 1709 s
            drop/VDD: 0.98929 % (at most 2), 6.92 mV at clkbuf_8_6_0_clk (479.682, 288.63)
            drop/VSS: 0.94914 % (at most 2), 6.64 mV at hold14870 (253.395, 291.06)

The worst points now lie in the strip between tile 3 and the notch on VDD and
in the channel between the rows below tile 1 on VSS. The partitions' worst
reads 0.65% on each rail, where the check with its own 10.8 um pieces reads
0.64%. On the first layout the command noted that nothing failed under the
pending row of the drop check any more, and the row is removed.

The partition's abstract keeps the pieces. With whole straps the analysis
charges the partitions 3.8%, and the top's own cells 1.9% for current that is
not theirs, on the new grid as on the old one. The pieces are metal that is there
and joined to the partition's own grid at every M5 crossing, and the partition
draws its current along the whole strap, so the pieces describe the partition
better than one shape does.

Not checked
===========

The whole sign-off command has not run on the new layout. DRC, LVS,
antenna, equivalence, the RTL match, gate-level simulation and the record
were not run, and runs/signoff.csv still holds the figures of the 39a7006
layout. Of the project's checks only the drop check and its bad input ran.
The clock tree, spare, target and flat timing checks and
``make views-weser_tsc`` did not. The layout was built with ``NUM_CORES=4``
on a shared machine, and the flow's own setting of 8 threads gives another
placement, which has not been judged.
