=====================================
Top clock trunk and hold padding
=====================================

The top's clock was rebuilt as a trunk of placed buffers with taps, and the
hold margins of the layout stages were changed, on the placed top of the
first pass (the 39a7006 flow, placement unchanged). The tree, global route,
detailed route with its ECO and the final stages ran once each on 6 threads
(run *trunk*). Earlier trials of the trunk were judged at the tree and at
global route only. *First pass* below is the layout of *Top routing, first
pass* and *Top sign-off, drop and port clock skew*.

Failing lines
=============

The first pass failed two clock items::

    fail port_skew/func/SS/clk: 0.095199 ns (at most 0.05),
    u_slice6.main_beat[20]$_DFF_P_/CLK at 0.6388, mean 0.5436
    FAIL: weser_tsc alone slow clk: skew between registers on a path 103.4 ps, over 30 ps

Its tree builder had reported the tree as balanced while the registers of
``clk`` spread from 372 to 703 ps, and hold repair after the tree started from
-160.2 ps at ``u_slice6.skid_beat[25]``.

Diagnosis
=========

**Port skew.** Slice 6's 71 registers stand along 91 um of the north edge
behind two clock gates at the west end. The tree builder fed each gate from a
leaf net and put three buffer levels behind it, and it balances gated
branches against free ones only coarsely. The slice came out 95 ps late at SS.
Moving or lifting the gates, as in the earlier attempts, moved the lateness to
slice 5 or cost setup on the input paths, which had relied on that
lateness.

**Hold padding.** The final netlist of the first pass holds 10,626 hold
buffers among its 27,541 top cells. The repair after the tree added 5,767,
the one on the global routes 3,312 for 563 ends, and the ECO 1,047. Three
causes stack up:

* Skew and derates make the misses. On the first pass's tree before repair,
  a census of hold slack by end found 3,729 ends under 10 ps at FF (3,343 of
  them scan inputs, 45.6 ns of padding in all). With the derates off it found
  1,005, and with ideal clocks 28. The derates act on the clock paths below
  the common point, which the builder's tree splits near the root.
* Each stage pads to its margin on its own estimate of the wires. With
  ``HOLD_SLACK_MARGIN = 10``, the repair also pads every end that meets hold
  by less than that margin. On the first trunk at global route it found no
  miss at all and then padded 2,580 such ends with 3,493 buffers.
* With both corners in one session, a buffer chosen for the fast corner adds
  about twice its delay at the slow one, so the slow corner ends far past need.

The ``tile6_tdata[31]`` case shows all three. After the first pass's tree the
13 buffers in front of ``u_slice6.main_beat[31]/D`` leave +103.9 ps at FF and
+217.6 ps at SS on the path from the port, and +168.5 ps on the path from
``skid_beat[31]``. No path into that pin needs them. The repair's own history
could not be replayed, because the tree builder did not build the same tree
again on 6 threads.

Fix
===

* ``flow/weser_tsc/clock_tree.tcl`` (before the tree) lays a trunk from each
  clock port as the specification's section Floorplan describes. It splits
  each clock gate among 50 um squares of its registers, at ICGx3, and leaves
  the tree builder only the taps and the gated nets.
* ``flow/weser_tsc/clock_balance.tcl`` (after the tree, and again on the
  global routes) times every tap and gate at SS, with each partition counted
  at its registers through the 159 ps insertion of its view, and puts delay
  buffers ahead of the rib heads, the taps and the gates until all are within
  a stage of the latest. It then marks the tree ``dont_touch`` so that setup
  repair can't skew it.
* ``HOLD_SLACK_MARGIN`` is -1 ps at the tree and global route stages. The
  ECO on the extracted wires keeps its 5 ps.
* The top's skew bound between registers on a path is 50 ps
  (``make check-clocks-weser_tsc``), as the specification derives it.

The first sign-off timing of run *trunk* failed its parasitics check on 770
nets, because the hooks named each new net after the buffer that drives it
and the extracted net then lost its parasitics when read back. The hooks now
append ``_net``. Run *trunk* was not routed again: its final database had the
same 830 nets renamed, with the layout unchanged, and the figures below come
from that copy.

Results
=======

Tree and global route figures come from the stage reports (hold with scan
free) and, for the skews, from a session of the top alone that counts each
partition at its pin plus its view's insertion. Routed figures come from the
sign-off command (``--only timing``) and from the project's clock check on the
extracted top.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - trunk
   * - mean arrival at the top's registers, SS / TT / FF (sign-off)
     - 544 ps at SS
     - 614 / 469 / 385 ps
   * - top's own registers, insertion at SS (clock check)
     - 473 to 602 ps
     - 547 to 667 ps
   * - port registers from the mean, SS / TT / FF (sign-off)
     - 95.2 / 72.1 / 59.0 ps
     - 49.3 / 37.1 / 28.2 ps
   * - the same at global route, SS / FF
     - 162.6 / 100.0 ps
     - 23.4 / 30.5 ps
   * - skew between top registers on a path, SS / FF (clock check)
     - 103.4 / 73.7 ps
     - 112.5 / 45.5 ps
   * - the same at global route, SS / FF
     - 163.8 / 119.9 ps
     - 52.4 / 60.5 ps
   * - setup WNS at SS: tree, global route, routed, sign-off
     - +0.8, +0.2, +0.6, +18.2 ps
     - -27.7, +12.2, +30.1, +23.0 ps
   * - hold WNS at FF: tree, global route, routed, sign-off
     - +10.0, +10.1, +10.4, +10.0 ps
     - -4.0, +3.4, -5.3, +9.3 ps
   * - global route congestion total, tightest spot
     - 399, 107%
     - 222, 105%
   * - hold buffers added: tree, global route, ECO
     - 5,767, 3,699, 1,047
     - 2,586, 786, 4,871
   * - hold buffers in the final netlist, top cells
     - 10,626 of 27,541
     - 8,155 of 27,285

The flat clock check, with the partition's netlist and parasitics under all
eight copies, reads the registers from 547 to 701 ps at SS and from 340 to
418 ps at FF. The partitions' memories run from 595 ps in tile 7 to 689 ps in
tile 0 at SS, so the east end of the trunk came out early on the partition
trunk as well.

On the trunk, ``tile6_tdata[31]`` passes 8 hold buffers (first pass 18) and
keeps +30.7 ps of hold at FF into ``skid_beat[31]`` and +55.2 ps into
``main_beat[31]``, with +155.3 ps of setup at SS (first pass +0.6 ps).

Every slack item of the sign-off timing passed in both modes at SS, TT and
FF, and every port skew item passed. The pending row for the port skew is
removed. The routed hold WNS of the stage report (-5.3 ps) times both modes
at once with scan free, which sign-off does not.

The top's 27,285 routed cells against the estimate of 14,000 are 8,155 hold
buffers, 1,500 buffers behind the spare cells' tie cells, 1,456 cells of the
trunk and the trees (taps, gate copies, delay buffers and leaves), 900 spare
cells and 15,274 others (the 10,566 of synthesis with repair's buffers).

Still open
==========

* The top's own register skew misses 50 ps at SS on the routed top (112.5 ps)
  and meets it at FF (45.5 ps). The worst pair is two spare scan flops at the
  two ends of the north row. Their taps were within 12 ps of each other on
  the global routes, and the eastern one, behind the 150 um rib in the channel
  between tiles 3 and 7, came out 108 ps earlier once extracted. The balance
  on the global routes trusts the estimate of the trunk's long wires, which
  the extraction does not bear out there. A last balance round on the
  extracted wires, in the ECO, is the next step.
* The ECO padded 444 ends that missed hold in the shift mode by up to 54 ps
  with 4,871 buffers, about eleven an end, to a worst slack of +10.1 ps
  against its 5 ps margin. That is the same padding past need as at the
  earlier stages. A margin just under zero in the ECO as well should end it,
  but it was not tried, because detailed routing ran only once.
* Setup after the tree started at -391 ps in run *trunk*, on the enable of the
  register bus's request gate, whose copies now stand at their registers all
  over the west of the die. Setup repair there made it worse and was taken
  back, and in doing so put 1,500 buffers behind the spare cells' tie cells,
  which no earlier run did. The repair on the global routes closed setup.
* The port skew at SS passes by 0.7 ps.
* Buffering the gate enables in the trunk hook, tried at global route only,
  took setup after the tree from -27.7 to +0.6 ps but left hold at -2.6 ps at
  FF on the global routes, and was not kept.

Not checked
===========

Only the timing group of the sign-off command ran on run *trunk*, and the
project's clock check ran by hand on its extraction, outside make. DRC, LVS,
drop, equivalence, the scan shift (``make scan-weser_tsc``), flat timing and
the routed views were not run, and the README's figures still describe the
first pass. The router's log lines behind the diagnosis are
kept with the tool layer.

New RTL: balance on extracted wires
===================================

The top was routed again on the RTL with the full-scale flag (33-bit row links
and 17-bit column links), the bridge's reset stages and the partitions' scan
chains connected in the top's RTL, on the partition rebuilt from that RTL. All
layout stages ran on 6 threads. The first run used the flow of f742de3 as it
stood (run *new RTL*), and the second the changes below (run *extracted
balance*). Stages up to global route gave the same figures in both runs.

Failing lines
-------------

Run *new RTL* passed every item of the sign-off timing, but the project's
clock check failed at SS::

    FAIL: weser_tsc alone slow clk: skew between registers on a path 75.8 ps, over 50 ps

The ECO found 193 ends that missed hold, all on the extracted wires of a tree
that had met hold on the global routes, and padded them with 4,054 buffers,
about 21 an end::

    [INFO RCX-0910] Routed: setup slack 76.070, total 0.000, hold slack -42.814, pins at or over limits 1120.
        0 |       0 |       0 |            0 |    +0.0% | -42.814 | -1263.722 | u_tile0/s_axis_tlast
    final |     357 |    4054 |            0 |    +0.2% |   5.294 |   0.000 | u_tile3/s_axis_tvalid

Diagnosis
---------

**Trunk on extracted wires.** Each tap of run *new RTL* was timed at SS
twice, once with the estimate of the global routes on which the taps had been
balanced and once extracted from the routed database. Extraction made every
tap earlier, by 10 ps at the west edge and by up to 84 ps at the east end of
the north row (``clock_tap_58``). The difference grows by about 15 ps with
each 130 um spine stage. The trunk's layers are not the cause, because the
global router and the detailed router both put its long runs on M6 and M7.
The estimate takes the platform's layer values, which give these runs about a
third more capacitance than extraction (67 fF against 50 fF on the spine net
that feeds column 3), so the balance delayed the west taps to match an east
end that came out early. The tile 0 inputs that missed hold by 43 ps show the
same skew. Tile 0 stands at the west end, where extraction changed the trunk
least, so its registers came about 40 ps late against the mean of the top's
registers, from which its input budgets count.

**Hold padding.** The router's hold repair keeps an allowance for coupling
at every end under its margin plus that allowance, unless it is told to pad
only the ends that miss. On the same routed database, padding only the misses
took 280 buffers in both modes for the same worst slack, so about 3,700 of the
4,054 paid for that allowance. The misses themselves come from the trunk's
skew, which the balance below removes. The buffer that the repair picks
(BUFx4, about 14 ps at FF) was not a cause.

**Correlation with sign-off.** Sign-off extracts the trunk with about 10%
more coupling than the flow's own extraction (59.7 fF against 54.0 fF on
``clock_clk_register_trunk_spine_1_net``, with the same resistance). A branch
with more trunk wire therefore comes later in sign-off. With the ECO's 5 ps
margin and nothing kept in hand, sign-off timed the shift path from
``spare_28_flop`` (west, behind a long delay chain) into
``u_lower_merge.storage[10].word[55]`` (behind column 3) at -5.1 ps at FF,
where the flow had +12.9 ps.

Fix
---

* ``flow/weser_tsc/route_eco.tcl`` balances the taps and gates again on the
  extracted wires before any repair, with rounds 3 to 6 of the balance. Each
  round places and routes its delay buffers before extraction, because
  extraction stops on nets that lost their pins. The constraints are then read
  again, so that the port budgets count from the mean arrival on the extracted
  wires.
* The ECO pads only the ends that miss its hold margin.
* ``ECO_HOLD_MARGIN`` is 15 ps, to cover the difference between the flow's
  extraction and sign-off's.
* The ECO writes ``5_2_route_unrepaired.odb`` first, so that ECO trials can
  start from the routed database.

The extracted balance added 134 delay buffers, mostly at the east taps, and
the taps then spread over 24 ps at SS (625 to 649 ps), within one delay stage.

Results
-------

Sign-off figures come from ``signoff run ... --only timing``. The skews between
registers on a path come from ``make check-clocks-weser_tsc``. Cells are the
top's own instances without tap, fill and decap cells, and hold buffers are
those that the repairs named as such.

.. list-table::
   :header-rows: 1

   * - figure
     - new RTL
     - extracted balance
   * - port registers from the mean, SS / TT / FF (sign-off)
     - 30.9 / 20.2 / 23.9 ps
     - 23.6 / 21.5 / 24.6 ps
   * - mean arrival of ``clk`` at SS (sign-off)
     - 610 ps
     - 661 ps
   * - skew between top registers on a path, SS / FF (clock check)
     - 75.8 / 40.5 ps
     - 40.6 / 41.5 ps
   * - the same flat, with the partitions' registers, SS / FF
     - 93.8 / 66.0 ps
     - 43.9 / 51.4 ps
   * - partition memories at SS (flat)
     - 577 to 656 ps
     - 602 to 656 ps
   * - setup WNS at SS / FF (sign-off)
     - +38.3 / +237.1 ps
     - +30.2 / +236.2 ps
   * - hold WNS at SS / FF (sign-off)
     - +19.2 / +9.3 ps
     - +20.0 / +0.9 ps
   * - hold WNS, the ECO's own figure for both corners
     - +5.9 ps
     - +15.1 ps
   * - ECO: ends padded, buffers
     - 193 missed, 4,054
     - 2,503 under 15 ps, 2,445
   * - hold buffers added: tree, global route, ECO
     - 2,812, 968, 4,054
     - 2,812, 968, 2,445
   * - hold buffers in the final netlist
     - 7,833
     - 6,224
   * - top cells, cell area
     - 26,899, 3,955 um²
     - 25,424, 3,843 um²

Every item of the sign-off timing passed in run *extracted balance*, in both
modes at SS, TT and FF, and the clock check passed at SS and FF. The row for
the clock check in the pending list is removed. For comparison, the trunk run
on the previous RTL ended with 8,155 hold buffers, and the first pass with
10,626.

Two other setups were routed and timed in sign-off but not kept:

* The same balance with the ECO at 5 ps: 3,871 hold buffers and 23,071 cells,
  but hold at FF failed in sign-off at -5.1 ps on four shift paths (see
  Diagnosis).
* Estimates taken from the extraction rules in every stage of the top, with no
  extracted balance and the ECO at 5 ps: 3,069 hold buffers and 20,782 cells,
  and a skew on a path of 50.0 ps at SS, but hold at FF failed in sign-off at
  -6.7 ps on 27 ends, the worst an input of slice 6. The stage reports time the platform's
  estimate and stopped this run at global route (setup -17.3 ps against the
  flow's own +45.7 ps), so it was finished by hand.

Still open
----------

* Hold at FF passes sign-off by 0.9 ps, on the input path from
  ``tile6_tdata[3]`` to ``u_slice6.main_beat[3]``, where the flow sees 15 ps.
  Input budgets count from a reference register chosen at the mean arrival,
  and the flow chooses one for both corners while sign-off takes each corner's
  mean. This gap was not measured further.
* The margin of 15 ps pads every end under it, which cost about 2,000 more
  buffers than a margin of 5 ps would. Extraction in the flow that matched
  sign-off's would let the margin come down.
* The taps are balanced at SS alone. Delay chains speed up more than wires at
  FF, so the west branches, with the longest chains, come early there. The
  flat skew with the partitions' registers is 51.4 ps at FF, which no check
  bounds.
* The global route still ends over the adjusted capacity on 364 gcell edges
  (366 tracks, all with free tracks), and detailed routing finished with no
  violations.

Not checked
-----------

Only the timing group of the sign-off command and the project's clock check
ran on run *extracted balance*. DRC, LVS, antennas, drop, equivalence, the
scan shift, flat timing and the routed views were not run. Router-specific
notes and the log lines behind the diagnosis are kept with the tool layer.

Port window and last hold pass
==============================

The top of 3a8cc2b was routed once on 6 threads with the flow as it stood
(run *3a8cc2b*). Its detailed route and ECO were then run again from the same
global routes with the changes below (run *last pass*). The ECO's repairs
reported the same figures in both runs, so the two layouts differ only in
the ECO's last pass.

Failing lines
-------------

Sign-off (``--only slack,clocks,electrical``) failed one hold end at FF, in
both modes, and the port window at SS::

    fail hold/func/FF: -0.000771 ns (at least 0), spare_44_flop/QN to u_slice4.main_beat[20]$_DFF_P_/SI; 1 of 11899 endpoints miss
    fail port_skew/func/SS/clk: 0.056857 ns (at most 0.05), u_slice6.skid_beat[3]$_DFF_P_/CLK at 0.7673, mean 0.7104; 4 of 519 port registers over

The flow's own extraction timed that hold end at +17.2 ps at FF, over the
ECO's 15 ps margin, and the four late registers at +39.2 ps from the mean.

Diagnosis
---------

**Port window.** The four registers are the whole share of
``u_slice6.u_skid_gate``, which drives them without a buffer. Before
detailed routing, the balance had put two delay stages ahead of that gate
(``clock_delay_303`` and ``clock_delay_304``). They came to 43 and 33 ps at
SS rather than the 25 ps a stage that the balance counts on, because the
first is driven over the long wire from the tap's leaf buffer and the second
drives the gate's clock pin. The balance adds delay but never takes it out,
so its rounds on the extracted wires left the branch 39 ps past the mean.
Every other port register lay between -13 and +24 ps in the flow's
extraction.

**Extraction.** The router's extraction reads the trunk and the long clock
wires lighter than the extraction that sign-off runs. On the same routed
database the late branch came another 17.6 ps further out in sign-off, and
the capture clock of the failing hold path 19 ps later (tap 18, behind the
spine stage that feeds column 1), while its launch clock, behind a delay
chain off the first spine stage, moved by 0.3 ps. Over the 8,669 ends that the
flow timed under 60 ps of hold at FF, the two extractions differed by -26
to +36 ps in hold slack, the router's mostly the better. The ECO's 15 ps margin covers most
of that, but not every end. The router's notes on this are kept with the
tool layer.

OpenROAD's extraction of the routed DEF, with the platform's via resistance
on the cut layers, gives the timing of sign-off. Read back into the flow's
session, it timed the failing path at -0.68 ps and the mean arrival at
SS at 710.6 ps (sign-off -0.77 ps and 710.4 ps).

Fix
---

* ``flow/weser_tsc/route_final.tcl`` is the last pass of the ECO
  (``route_eco.tcl``). Each round writes the DEF, extracts it in OpenROAD
  (``flow/weser_tsc/open_extraction.tcl``) and reads the result for both
  corners.
* At the slow corner the pass takes each clock's mean over all its
  registers, as sign-off does, and finds the branch (clock gate, or else tap)
  above each of the 519 port registers. A branch with a register more than
  ``CLOCK_PORT_WINDOW_PS`` (40 ps) after the mean loses the delay stage
  just ahead of its gate or tap, and one more than 40 ps before it gains one.
* At the fast corner, in the shift mode and then the functional one, every
  hold end under ``HOLD_PAD_MARGIN`` (3 ps) gets one ``BUFx2`` at its pin by
  ``insert_buffer -load_pins``, unless setup at SS has less than 60 ps. Ends
  on paths from input ports are padded under ``HOLD_PAD_PORT_MARGIN``
  (8 ps), because the flow's session chooses their reference register over
  both corners and sign-off at each corner alone.
* The changed cells are legalized and routed, and the pass repeats until a
  round changes nothing, at most three rounds.

Run *last pass* took one delay stage out ahead of ``u_slice6.u_skid_gate``
and padded 9 hold ends in its first round, and found nothing to change in
its second::

    final timing: clk branch at u_slice6.u_skid_gate.u_icg up to +56.8 ps, one delay stage taken out
    final timing: hold -0.7 ps at u_slice4.main_beat[20]$_DFF_P_/SI padded, setup 724.3 ps
    final timing: hold 6.1 ps at u_slice6.main_beat[27]$_DFF_P_/D padded, setup 211.4 ps
    final timing: round 1, 1 branches moved, 9 hold ends padded
    final timing: clk mean 710.6 ps at the slow corner, port registers within 32.9 ps of it
    final timing: round 2, 0 branches moved, 0 hold ends padded

The detailed route with the ECO took 149 s against 91 s in run *3a8cc2b*,
most of the difference in the two OpenROAD sessions of about 30 s each.

A first run of the pass with the 3 ps margin for every end also passed
sign-off, but with hold at FF at +0.2 ps on the input path from
``tile6_tdata[27]``, which the pass had timed over 3 ps. That run is not
kept, and the margin for paths from input ports comes from it.

Results
-------

Sign-off figures come from ``signoff run ... --only slack,clocks,electrical``
and the skews between registers on a path from ``make
check-clocks-weser_tsc``. Cells are the top's own instances without tap,
fill and decap cells.

.. list-table::
   :header-rows: 1

   * - figure
     - 3a8cc2b
     - last pass
   * - port registers from the mean, SS / TT / FF (sign-off)
     - 56.9 / 49.0 / 43.1 ps
     - 33.0 / 31.5 / 29.3 ps
   * - setup WNS at SS / FF (sign-off)
     - +31.1 / +257.3 ps
     - +30.5 / +257.3 ps
   * - hold WNS at SS / FF (sign-off)
     - +15.6 / -0.8 ps
     - +15.6 / +2.7 ps
   * - skew between top registers on a path, SS / FF (clock check)
     - 53.9 / 55.8 ps
     - 50.8 / 55.8 ps
   * - the same flat, with the partitions' registers, SS / FF
     - not run
     - 51.5 / 61.9 ps
   * - hold buffers: ECO, last pass
     - 2,480, none
     - 2,480, 9
   * - delay stages in the trunk
     - 716
     - 715
   * - top cells, cell area
     - 25,718, 3,905 um²
     - 25,726, 3,906 um²

Every item of the sign-off slack, clocks and electrical groups passed in run
*last pass*, in both modes at SS, TT and FF. The worst hold end at FF is now
the input path from ``tile6_tdata[3]`` to ``u_slice6.main_beat[3]``
(+2.7 ps), which the pass timed over its 8 ps margin. Setup and slew are as
before.

Still open
----------

* The project's clock check fails at SS (50.8 ps) and at FF (55.8 ps), and
  it failed in run *3a8cc2b* as well (53.9 and 55.8 ps). The worst pairs are
  ``u_switch.col_link_2_1.data_q[0]`` into
  ``u_sequencer.command_path[1].u_commands.stage[1][3]`` at SS and
  ``output_path[7].u_beat.stage[1][16]`` into
  ``u_lower_merge.storage[0].word[112]`` at FF. The last pass bounds only
  the port registers against the mean, and the balance times SS alone, so
  nothing in the flow bounds this skew at FF.
* Paths from input ports are timed in the flow against a reference register
  chosen over both corners. Sign-off read them up to 6 ps worse than the pass
  (``tile6_tdata[27]``, +6.1 ps in the pass and +0.2 ps in sign-off), and the
  8 ps margin leaves little over that.
* The window of 40 ps leaves 10 ps for what sign-off adds. On this layout
  the pass put the port registers within 32.9 ps of the mean at SS and
  sign-off within 33.0 ps, but only one layout bears that out.
* The repairs before the last pass still run on the router's extraction, so
  the ECO's 15 ps hold margin stays.

Not checked
-----------

Only the sign-off groups slack, clocks and electrical and the project's
clock check ran on run *last pass*. DRC, LVS, antennas, drop, equivalence,
the scan shift, flat timing, the routed views and the README's figures were
not run or updated. The route stage's stamp was bypassed with make's ``-o``
and ``-W``, so the tree and global route are those of 3a8cc2b and were not
built again from the committed flow.
