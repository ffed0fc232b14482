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


Port timing
===========

The budgets below are the block's constraints. Your logic must meet the other
side of each.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - meaning for you
   * - ``tileN_tdata``, ``tvalid``, ``tlast``, ``tuser``
     - 450 ps input delay
     - the deserializer may take 450 ps of the cycle
   * - ``tileN_tready``
     - 350 ps output delay
     - the deserializer must capture within 350 ps of the cycle
   * - ``upper_``, ``lower_`` outputs
     - 350 ps output delay
     - the serializer must capture within 350 ps of the cycle
   * - ``upper_tready``, ``lower_tready``
     - 450 ps input delay
     - the serializer may take 450 ps of the cycle
   * - ``reg_`` ports
     - 2.0 ns each way in ``reg_clk``
     - half of the 4 ns cycle is yours
   * - every port in shift
     - 3.0 ns each way
     - for the scan tester at 100 MHz

The block assumes a BUFx2_ASAP7_75t_L driver and a 10 fF load on each port.

For full throughput each tile stream must leave at least 16 idle cycles after a
row and at least 1,056 idle cycles between frames. The eight streams may start
up to 256 cycles apart and are still joined into one output frame. The sustained
throughput is checked with streams up to 64 cycles apart.


Outline and pins
================

The block is an L in a 3:2 box whose southeast corner, 40% of the width by 60%
of the height, is left to the transmit serializer. The block places no cell,
wire or pin in that notch. The box is somewhat larger than the first estimate
of 660 × 440 um, because its height follows from the partition's height of
161.19 um (see *Weser-TSC specification*, section Floorplan). It is
696.60 × 464.40 um, with a notch of 278.64 × 278.64 um.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - edge
     - ports
   * - north
     - ``tile0_`` to ``tile7_``
   * - notch, inner horizontal edge
     - ``upper_``, spread over at least 150 um
   * - notch, inner vertical edge
     - ``lower_``, spread over at least 100 um, south of the west row
   * - west
     - ``reg_``, ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_``,
       ``test_mode``

The output registers stand in a row beside the output pins, so the serializer
should place its capture registers near the notch's inner edges. The output
budget of 350 ps leaves little room for a long wire on your side.

The block routes on M1 to M7. Its power grid ends in M7 straps, and you feed it
where your M8 straps cross them, at a 40 um pitch for each rail. The block takes
2.0% of the supply drop in its top level and 1.0% inside each partition, 3% in
all.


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


Scan
====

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
``scan_out[7:0]``) run in ``clk`` and each threads one chain of all eight
partitions. Chain 8 runs in ``reg_clk``. In ``test_mode`` the clock gates are
open and the reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n``
act directly. The synchronizer stages are not on a chain.


Hand-off views
==============

The Makefile builds the following views. The top is not signed off yet.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - view
     - make target
     - contents
   * - GDS
     - ``route-weser_tsc``
     - top layout with the eight partitions merged in
   * - netlist
     - ``route-weser_tsc``
     - routed Verilog netlist of the top (build/weser_tsc/final)
   * - SPEF
     - ``check-flat-timing-weser_tsc``
     - extracted parasitics of the top and of the partition
   * - SDC
     - (committed)
     - constraints of each mode, with the port budgets above
   * - top LEF, Liberty
     - ``views-weser_tsc``
     - routed top's abstract and timing views at the slow, fast and typical
       corners, on the partition's view of the same corner, each written in
       a session of its own from constraints without the driving cell. The
       LEF's obstructions cover the L alone, so the notch is free
   * - partition LEF, Liberty
     - ``views-seam_tile``
     - routed partition's abstract and timing views at the slow, fast and
       typical corners, each written in a session of its own from
       constraints without the driving cell
   * - partition GDS, netlist
     - ``route-seam_tile``
     - routed partition (build/seam_tile/final)

Timing that rests on the SRAM macros uses their typical views with a 10%
derate, so those figures remain estimates. The view writer leaves out the
exceptions that name ``-through`` or ``-to`` points, and it says that the
model may then be tighter than the layout.


Respin A1
=========

A1 is built from the routed A0 partition, so the checkout's RTL stays A0 and
``make route-seam_tile`` still builds A0. The A1 changes to the sources are
kept as patches in ``eco/`` (``eco/a1_rtl.patch`` for the RTL). Make applies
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
