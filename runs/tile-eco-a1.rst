======================================
Partition respin A1 from spare cells
======================================

``make eco-seam_tile`` ran ``flow/seam_tile/eco_a1.tcl`` on a copy of the
routed A0 partition, with the sources of commit 16c5eb1, and
``make views-seam_tile_a1`` and
``make equiv-seam_tile_a1`` followed, all on 3 threads. The ECO itself,
with its incremental global and detailed route, takes 4 s. The final report
and GDS of the ``a1`` flow variant bring the target to about 3.5 minutes.

What A0 left for the respin
===========================

Two of the hooks that the specification's section Spares and the A1 hooks
relies on are not in the routed A0 database:

* ``fraction[7:0]`` are the low sum's own bits, so synthesis merged them into
  ``sum_low[7:0]``, which nothing reads in A0, and dropped those 16 registers
  of the two lanes::

      Warning: [OUT-027] the kept wire fraction[0] of gap_final_adder is a constant
      or one net with another, and its name goes (7 more of its bits too)

  The routed lanes keep only ``sum_low[20:8]``. Lane 1 also lost the name
  ``fraction[9]``, and lane 0's ``fraction[8]``.
* ``step_horizontal``, ``step_vertical``, ``band_first_horizontal`` and
  ``band_first_vertical`` are gone. The band-first gates drove nothing and
  left at the floorplan, and the repair's remapping merged the step gates
  into ``full_scale_*``, which survive as AND3 outputs. The two update
  enables share one D net (an OR2 of the reset term and
  ``tracker_enable``).

The ECO therefore builds the missing terms from the registers that remain.
The OR of the low bits comes from the product registers: bit i of
``product_low[0] + product_low[1]`` is zero in all eight places exactly when
``a[i] ^ b[i]`` equals ``a[i-1] | b[i-1]`` everywhere (29 gates a lane). The
band start is ``accumulate_valid & accumulate_first``, and the direction comes
from ``accumulate_word[6]``.

Timing of the rounding
======================

The first version rounded after ``sum_low``, from ``fraction[9]``,
``integer_carry``, the sum registers and a spare flop holding the low
bits' OR. Setup failed in every output bit of both lanes::

    slow setup: wns -321.2 ps, tns -7592.1 ps, 32 failing ends

``round_carry`` enters the final adder at its LSB, and the ripple from there
to ``out_pixel`` takes about 740 ps, so ``round_carry`` must arrive within
about 395 ps of the clock edge. The round-up came at 716 ps. Only a flop's
output arrives that early (the QN of ``sum_low`` comes at 382 ps).

The round-up is therefore decided one stage early, from the products and the
D nets of ``sum_low[10:8]`` and ``sum_high[2:0]``, and held in a spare flop
with the pipeline's ``advance`` as its enable. The flop keeps the truncate
flag, so its QN is the round-up and drives the adder's ``round_carry`` pins
directly. The A1 RTL patch has the same register (``truncate`` in the
interpolator). The second version still missed by 170.1 ps at one end,
because the D nets arrive at 793 ps behind the hold mux and the late gates
had taken distant spares. The script now takes spares for the late gates
first, then for the zero flags, whose inputs come at about 380 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - slow setup (ps)
     - slow hold (ps)
     - fast setup (ps)
     - fast hold (ps)
   * - A0, routed, extracted
     - +53.2
     - +20.0
     - +215.4
     - +9.5
   * - A1, rounding after ``sum_low``
     - -321.2 (32 ends)
     - +19.8
     - +215.1
     - +9.5
   * - A1, decision a stage early
     - -170.1 (1 end)
     - +19.9
     - +215.2
     - +9.5
   * - A1, late gates placed first (kept)
     - +9.2
     - +20.0
     - +215.2
     - +9.5

Through the round-up flops, the worst ``out_pixel`` path has +119.9 ps at
SS (A0 +122.0 ps), and the truncate flags' D pins have +75.4 ps (lane 1) and
+159.8 ps (lane 0). The sticky flags have over +325 ps. The worst A1 path
runs from ``product_low[1][1][0]`` to ``sum_low[1][19]``. The zero flag's taps load the product registers' QN, whose clock-to-output
rose to 137.5 ps. The detailed route ended with 0 violations.

Spares
======

The partition holds 44 clusters of seven gates, a tie and a scan flop. The
estimate of R10 (about 24 gates for each adder) did not foresee the lost low
bits and the early decision.

.. list-table::
   :header-rows: 1

   * - change
     - spare gates
     - spare flops
   * - rounding, lane 0
     - 52
     - 1 (``spare_13_flop``)
   * - rounding, lane 1
     - 46
     - 1 (``spare_14_flop``)
   * - tracker
     - 9
     - 2 (``spare_12_flop``, ``spare_7_flop``)
   * - left
     - 201 of 308
     - 40 of 44

Of the gates left, 20 are XOR2, 17 NOR2 and 19 AOI21. An exclusive OR is
built as AOI21 of the inputs and their NOR where that pair lies nearer than
a free XOR2, so such a gate takes two spares. The ties of
``u_round_option`` stay in place without a connection, and the old OR2 of
the enables' D net drives nothing.

Equivalence
===========

The A1 final netlist was not proved equal to the patched RTL. The proof
ends without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
    was found; name the reset, which may be rst_n=0

The same job on A0's final netlist against the A0 RTL passes in 18 s, so the
final netlist's form is not the cause. A run with the A0 synthesis stages as
hints, and one with ``rst_n`` named as the reset for 3 cycles, ended the same
way. As a partial check, the D logic of the four rewired flops and of the two
update enables was evaluated gate by gate from the final netlist, with the
Liberty functions, on 2,000 random states of every register, against the
patched RTL's formulas. In 60% of the states the low bytes of the products
were set to sum to zero, so that ties occur. No difference was found, and
the same check found 173 and 132 differences when the formulas lost their
``lsb`` and band-first terms. This is no proof, and it covers neither the
adder behind ``round_carry`` nor the registers that feed the product stage.
``make equiv-seam_tile_a1`` fails until the proof passes.

The same job does prove the synthesized A1 netlist (``make
synth-seam_tile_a1``) equal to the patched RTL (EQUIVALENT, exit 0), and the
sign-off's equiv check proves the final netlist equal to that synthesized one
(below). Together these cover the final netlist, but by two tools and not by
the project's own target.

Sign-off
========

``signoff run signoff/seam_tile_a1.toml --only logic,layout,timing`` ended
in SIGNOFF FAIL with 17 checks passed and three failed::

    SIGNOFF FAIL seam_tile_a1 (not signed off): 17 passed; failed: power, ir, electrical
    fail port_buffers: 3 ports meet logic with no buffer or pad between: cfg_addr[10], cfg_addr[6], cfg_write
    error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: [703000]
    MISMATCH workload: upper output, frame 0, gap row, beat 0, tile 0 column 0: seen 10604, expected 10603

* ``frozen`` passed all seven items with 0 changes (ports, clock tree,
  placement, base layers, pins, pin order, outline).
* ``equiv`` proved all 5,661 registers and 123 outputs equal to the
  synthesized A1 netlist. ``rtl`` proved 5,379 registers against the patched
  RTL and found no difference in 64 random runs of 20,000 cycles for the
  other 282, the first of which it names are the gain stage's product
  registers.
* ``slack`` passed: setup +18.8 ps at SS (the same product-to-sum path as
  above), hold +8.5 ps.
* ``power`` and ``ir`` could not run, because their workload is the A0 bench,
  which expects truncated gap pixels. The gate-level run first differs at a
  gap pixel (10604 against a truncated 10603), as A1's rounding would.
* ``electrical`` fails on three register-bus inputs that reach an AO22
  without an input buffer. The A0 database of this run has the same three
  connections, and the ECO touched none of those nets. The worst slew and
  load now sit on spare gates (0.276 ns of 0.32 at ``spare_11_gate3/B``,
  16.2 fF of 23.0 at ``spare_4_gate5/Y``).

Not checked
===========

* The A0 bench and model still expect truncated gap pixels and band updates
  at full scale, so the bench and gate-level simulation of A1 check nothing
  of the respin until the A1 bench patch is in ``eco/``.
* The run above left out the function checks (bench, coverage, mutants and
  gate-level simulation), DRC, LVS, the lock and the project group. A whole
  run was stopped after 25 minutes, before the bench, mutants, DRC and the
  timing checks had reported. By then ``design``, ``lvs`` (7 of 7),
  ``frozen``, ``crossings`` and ``equiv`` had passed again.
* The top has not been built on the A1 views.
* The project's own checks of the routed partition (clocks, spares and
  targets) have not run on A1.
