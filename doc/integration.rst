============================
Weser-TSC integration notes
============================

Weser-TSC is a hard macro for ASAP7 in the shape of an L. It takes eight tile
streams on its north edge, sends the corrected image to the transmit serializer
in the notch at its southeast corner, and has its register port, clocks, resets
and scan ports on the west edge. Ports and registers are specified in
*Weser-TSC interface*.


Clocks and resets
=================

You supply two clocks and two resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - what to supply
   * - ``clk``
     - 1.0 GHz in func and 100 MHz in shift, timed with 30 ps of setup and 8 ps
       of hold uncertainty
   * - ``reg_clk``
     - 250 MHz in func and 100 MHz in shift, asynchronous to ``clk``, timed
       with 100 ps of setup and 8 ps of hold uncertainty
   * - ``rst_n``
     - asynchronous, active low, at least 20 ``clk`` cycles with both clocks
       running
   * - ``reg_rst_n``
     - asynchronous, active low, at least 5 ``reg_clk`` cycles with both clocks
       running

Both reset synchronizers are inside the block, so you may assert either reset
at any time, alone or with the other. ``reg_rst_n`` alone leaves the image path
running and only restarts the register port. After ``rst_n`` the profiles are
kept, but every register returns to its reset value, so you must enable the
profiles and reload coefficients and band gains.


Tile streams
============

For full throughput each tile stream must leave at least 16 idle cycles after a
row and at least 1,056 idle cycles between frames. The eight streams may start
up to 256 cycles apart and are still joined into one output frame. The sustained
throughput is checked with streams up to 64 cycles apart.


Register port
=============

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack`` is 1 for one ``reg_clk`` cycle. Read data comes
with the acknowledge. You may start the next request in the cycle after it. The
acknowledge takes up to 64 ``reg_clk`` cycles, and none comes while ``rst_n``
holds the core in reset.

A typical start-up after reset is:

#. Write FRAME_BANDS if frames are shorter than 1,024 rows.
#. Write PROFILE_INIT in each tile and wait until it reads 0.
#. Load the profile entries through PROFILE_ADDR and PROFILE_DATA.
#. Write the coefficient sets and SEAM_STAGE, then write COMMIT.
#. Set CONTROL.profile_enable in each tile and start the tile streams.


Hand-off views
==============

The views of both levels are gathered by ``make handoff`` into one folder for
each revision and level, build/handoff/REVISION/LEVEL, where REVISION is
``a0`` or ``a1`` and LEVEL is ``weser_tsc`` or ``seam_tile``. For chip
integration you need the top's views. The partition's views serve flat
analysis of the top and the checks of a respin. At release 1.1, as at release
1.0, the A0 views of both levels and the A1 partition's are signed off. The A1
top's run is open on the sign-off command's frozen check alone (see the
README).

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - view
     - files
     - made by
     - use in chip integration
   * - GDS
     - ``LEVEL.gds``
     - ``route-LEVEL``
     - The top's GDS already holds the eight partitions, so you merge only
       ``weser_tsc.gds`` into the chip.
   * - LEF
     - ``LEVEL.lef``
     - ``views-LEVEL``
     - Floorplan and route the chip around the block. The obstructions cover
       the L alone, so the notch stays free.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``views-LEVEL``
     - Time the chip with the block as one cell at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C). The top's views are written on
       the partition's view of the same corner.
   * - netlist
     - ``LEVEL.v``
     - ``route-LEVEL``
     - Chip LVS, gate-level simulation and flat timing. The top's netlist
       instantiates ``seam_tile`` eight times, and ``seam_tile.v`` defines
       it.
   * - SPEF
     - ``LEVEL.spef``
     - ``handoff``
     - Flat timing. Read the top's SPEF for the top's own nets and the
       partition's SPEF once for each of ``u_tile0`` to ``u_tile7``.
   * - SDC
     - ``LEVEL.sdc`` (func), ``LEVEL_shift.sdc`` (shift)
     - (committed)
     - The block's clocks, exceptions and port budgets in each mode. Your
       side of each port must meet the rest of the cycle.

Each SPEF is extracted from the level's final database with the kit's rules.
ASAP7 has one set of extraction rules, so one SPEF serves the slow, typical
and fast corners, as it does in sign-off. The SDC files source the sign-off
command's ``sdc.tcl`` for ``at_mean_arrival``, which makes the port budgets
count from the mean clock arrival at the block's registers. Without that
command, time the ports against ``clk`` or ``reg_clk`` with the insertion
given in `Clock insertion`_ as the clock's latency.

Timing that rests on the SRAM macros uses their typical views with a 10%
derate, so those figures remain estimates. The view writer leaves out the
exceptions that name ``-through`` or ``-to`` points, and it says that the
model may then be tighter than the layout.

Revisions and checksums
-----------------------

A0 is the design as built by ``make``. A1 is the metal-only respin of the
partition, and A1's top is the routed A0 top with the A1 partition's views and
GDS. ``make handoff-a0`` and ``make handoff-a1`` gather one revision. The A1
views are taken from build/seam_tile_a1 and build/weser_tsc_a1, and
``make handoff-a1``, and with it ``make handoff``, fails until the respin has
written them.

Each folder holds a SHA256SUMS list of its files, which you can check with
``sha256sum -c SHA256SUMS`` inside the folder. A view is copied again, and its
SPEF extracted again, only when the content of its source changes.

Because A1 may change metal only, ``make xor-seam_tile`` and ``make
xor-weser_tsc`` compare the A1 GDS of each level with the A0 GDS, flattened
from the top cell, on every layer of the kit below M1: the front-end layers,
the local interconnect (LIG, LISD), V0 and the marker layers. A region that
differs on any of them fails the check. ``make signoff`` runs both, so it
fails while A1 is not built. The top's XOR takes about 23 minutes on the two
threads that ``XOR_THREADS`` gives it, and the partition's about a minute.

Outline and pins
----------------

The block is an L in a 3:2 box whose southeast corner, 40% of the width by 60%
of the height, is left to the transmit serializer. The box is 696.60 ×
464.40 um, with a notch of 278.64 × 278.64 um. It is somewhat larger than the
first estimate of 660 × 440 um, because its height follows from the
partition's height of 161.19 um (*Weser-TSC specification*, section
Floorplan). The block places no cell, wire or pin in the notch, and its M7
straps stop at the notch's edges.

Positions below count from the southwest corner of the box. Each port's exact
shape is in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 28 36 10 26

   * - edge
     - ports
     - layer
     - span
   * - north
     - ``tile0_`` to ``tile7_``, 36 pins each
     - M5
     - x = 63.8 to 580.4 um
   * - notch, inner horizontal edge (y = 278.64 um)
     - ``upper_``, 149 pins
     - M5
     - x = 426.0 to 688.6 um
   * - notch, inner vertical edge (x = 417.96 um)
     - ``lower_``, 149 pins
     - M4
     - y = 8.0 to 112.7 um
   * - west
     - ``reg_``, ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``test_mode``,
       ``scan_``
     - M4
     - y = 4.0 to 116.7 um
   * - west
     - ``clk``
     - M4
     - y = 287.8 um, in the channel between the rows

The pins of tiles 0 to 3 and 7 are packed above their own partitions. Those of
tiles 4 to 6, whose partitions stand in the west row, are spread over about
120 um each between them. The output registers stand in a row beside the
output pins, so the serializer should place its capture registers near the
notch's inner edges. The output budget of 350 ps leaves
little room for a long wire on your side.

The partition is 116.53 × 161.19 um and has no pin on its east edge.

.. list-table::
   :header-rows: 1
   :widths: 16 60 12

   * - edge
     - ports
     - layer
   * - north
     - ``s_axis_``
     - M5
   * - south
     - ``out_``, ``col_tx_``, ``row_tx_``, ``row_rx_``, ``col_rx_``
     - M5
   * - west
     - ``seq_``, ``cfg_``, ``clk``, ``rst_n``, ``tile_id``,
       ``frame_bands``, ``seam_open``, ``scan_``, ``test_mode``
     - M4

Supplies
--------

The block's supply drop budget is 3% for each rail, counted from your M8
straps. The top level takes 2.0% of it and each partition 1.0%, because the
two drops add. The drop in your own grid down to the M8 straps is not part of
it.

The top routes on M1 to M7. Its supply pins ``VDD`` and ``VSS`` are its
vertical M7 straps, 0.544 um wide and 10.8 um apart for each rail, and you
feed them where your M8 straps cross them, at a 40 um pitch for each rail.

The partition routes on M1 to M6, and its supply pins are its horizontal M6
straps, 0.288 um wide and 5.4 um apart for each rail. The partition's LEF
gives each strap as ten overlapping pieces, each at least one M7 pitch plus
one strap width long (11.344 um), and 300 pieces for each rail in all. A drop
analysis with the partition as an abstract joins its current to the centre of
each pin shape, so the pieces make the current enter where the top's M7 straps
land on it, as it does in the silicon. The pieces are the strap's own metal,
and in the GDS each strap is one shape.

Clock insertion
---------------

The port budgets count from the clock at the block's registers. The top
delays every branch of its clock trunk to the latest registers, with the
partitions counted at their registers, so all of the block's ``clk``
registers lie at one insertion behind the ``clk`` pin. The Liberty views give
it as the minimum and maximum clock tree path of the clock pin. At the
sharpest clock edge they read:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - clock
     - SS
     - TT
     - FF
   * - ``clk`` of the top
     - 627 to 705 ps
     - 474 to 529 ps
     - 380 to 438 ps
   * - ``reg_clk`` of the top
     - 298 to 342 ps
     - 229 to 257 ps
     - 189 to 211 ps
   * - ``clk`` of the partition, from its own pin
     - 146 to 193 ps
     - 108 to 147 ps
     - 87 to 122 ps

Your clock must therefore reach the block's ``clk`` pin this much earlier than
your registers that talk to the block, and any skew between the two sides
comes out of the port budgets. The top's registers on one path lie within
50 ps of each other at both corners, but plan for the whole spread between
minimum and maximum at the ports.

Port budgets
------------

The budgets below are the block's constraints, in the SDC of each mode. Your
logic must meet the other side of each. Every port assumes a
BUFx2_ASAP7_75t_L driver and a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - ports
     - clock
     - func
     - shift
   * - ``tileN_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - ``clk``
     - 450 ps input delay
     - 3.0 ns input delay
   * - ``tileN_tready``
     - ``clk``
     - 350 ps output delay
     - 3.0 ns output delay
   * - ``upper_``, ``lower_`` outputs
     - ``clk``
     - 350 ps output delay
     - 3.0 ns output delay
   * - ``upper_tready``, ``lower_tready``
     - ``clk``
     - 450 ps input delay
     - 3.0 ns input delay
   * - ``reg_`` inputs and outputs
     - ``reg_clk``
     - 2.0 ns each way
     - 3.0 ns each way
   * - ``scan_in[7:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 450 ps input delay
     - 3.0 ns input delay
   * - ``scan_out[7:0]``
     - ``clk``
     - 350 ps output delay
     - 3.0 ns output delay
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 450 ps in, 350 ps out
     - 3.0 ns each way
   * - ``rst_n``, ``reg_rst_n``
     - none
     - 1.0 ns to the synchronizers, no hold check
     - 7.0 ns, no hold check

In func the deserializer may take 450 ps of the cycle and must capture
``tready`` within 350 ps, and the serializer likewise. Half of the 4 ns
``reg_clk`` cycle is yours. The shift budgets are for the scan tester at
100 MHz. The partition's SDC gives each of its ports 570 ps each way in func
and 3.0 ns in shift. The top meets it with a register beside each partition
pin, except at the stream ports of tiles 0 to 3 and 7 (``s_axis_``), which
connect straight to the top's pins and meet it through the top's 450 ps input
delay and 350 ps output delay.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - func
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``reg_clk`` 250 MHz
   * - shift
     - 1
     - 1
     - both 100 MHz

The block has nine scan chains. Chains 0 to 7 (``scan_in[7:0]``,
``scan_out[7:0]``) run in ``clk``. Chain i enters chain i of ``u_tile4``,
runs on through tiles 5, 6, 7, 3, 2, 1 and 0, and then through the top's own
``clk`` flops, ordered by location, to ``scan_out[i]``. Chain 8 runs in
``reg_clk`` and holds the top's ``reg_clk`` flops alone. In ``test_mode`` the
clock gates are open and the reset synchronizers are bypassed, so ``rst_n``
and ``reg_rst_n`` act directly. The synchronizer stages are not on a chain.

In the routed netlists each partition chain holds 708 or 709 flops. With the
top's own flops, chains 0 to 7 hold 6,326 to 6,333 flops each, and chain 8
holds 84. A full load therefore takes 6,333 shift cycles, or 63.3 us at 100 MHz. The
netlist carries the stitched chains, and no separate scan description is
written.


Respin A1
=========

A1 is built from the routed A0 partition, so the checkout's RTL stays A0 and
``make route-seam_tile`` still builds A0. The A1 changes to the sources are
kept as patches in ``eco/`` (``eco/a1_rtl.patch`` for the RTL and
``eco/a1_bench.patch`` for the testbench, which sets the model to A1). Make applies
every patch there, in name order, to a copy of ``rtl/``, ``tb/`` and
``model/`` under ``build/seam_tile_a1``, and designs/seam_tile_a1.json lists
those copies.

The layout of A1 is the script ``flow/seam_tile/eco_a1.tcl``, run on
build/seam_tile/final/seam_tile.odb. It finds the nets it needs by name (the
registers of the interpolator's product and sum stages, the ties behind
``round_carry``, ``full_scale_horizontal`` and ``full_scale_vertical``, the
tracker's accumulate registers and the update enables' D logic) and takes
the free spare gates and flops nearest to them. The round-up is decided a
stage early and held in a spare flop whose output drives ``round_carry``,
because the final adder's ripple leaves no time for gates after
``sum_low``. It rewires only those spares, the ties
behind ``round_carry`` (left unconnected) and the enables' D pins, and it
reroutes the touched nets incrementally. No cell is added, moved or resized.
The result is written as flow variant ``a1``, whose stock final report and
GDS steps give the final files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make target
     - result
   * - ``sources-seam_tile_a1``
     - patched copies of rtl, tb and model (build/seam_tile_a1)
   * - ``synth-seam_tile_a1``
     - synthesized A1 netlist, which sign-off compares with the final one
   * - ``eco-seam_tile``
     - A1 database, DEF, GDS, netlist and SDC (build/seam_tile_a1/final);
       the step fails if setup or hold slack is negative at either corner
   * - ``views-seam_tile_a1``
     - A1 LEF and Liberty at the slow, fast and typical corners, one
       session a corner (build/seam_tile_a1/views)
   * - ``equiv-seam_tile_a1``
     - proof of the A1 final netlist against the patched RTL
   * - ``signoff-seam_tile_a1``
     - every sign-off check of signoff/seam_tile_a1.toml

The top is still built on the A0 views. The ports and the footprint of A1
are those of A0, so you can place A1 in the top by giving the top's layout
the A1 views and GDS in place of A0's.
