========================
Weser-TSC design review
========================

The architecture was reviewed before design work, from the requirements and the
architecture alone. The review looked for failures in normal operation, at
limits, errors and mode changes, and against the area, pin and timing budgets,
and it kept only faults shown with a concrete case. Each finding below was fixed
in the architecture before the RTL was written. Finding R12 was found later, in
the handling of a reset near a frame start, R13 in the RTL of the gap
filter's final adder, and R14 to R17 in a second review of the specification
after the RTL freeze. They were treated the same way, and the RTL changes they
needed name their finding.

Test runs named below are runs of the top-level testbench (``+test=NAME``).
At the RTL freeze every run named below passes in the sign-off command's bench
check of both levels, and no finding stands as a miss. The A1 ECO, which
covers R10 and R13, is built on the routed partition from spare cells
(*Weser-TSC integration notes*, section Respin A1).

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The column link read word 0 of a row from its bank again at the row's
       end. Once the bank had been refilled behind the reader (with TAPS = 6 in
       every frame, with TAPS = 4 after a hold or an input pause of about 2,000
       cycles), it already held the next row there. The vertical gap pixels and
       the vertical tracker sums then used the wrong row for tens of rows, and
       the refilling bank had no free slot for the read.
     - serious
     - Each tile copies the first T pixels of each output row into a register
       as they leave and sends that register at the row's end. Only the input
       and the output access a bank.
     - ``pause_hold``
   * - R2
     - The corner pixels of the gap row needed the east neighbour's first
       gap-row pixels, which are computed and not stored, so all 12 corner
       pixels of a frame came from the wrong rows.
     - serious
     - The first-pixels register also takes the computed gap-row pixels. The
       corners take a second interpolator pass, and the gap row's gap beat
       comes a fixed number of cycles later.
     - ``pause_hold``, with every gap row and its corners compared to the model
   * - R3
     - With TAPS = 6 all four banks hold rows 0 to 3 at a frame start, and
       input row 4 arrives about 20 cycles behind the read of row 0. A tile
       whose input leads the slowest by 40 cycles stalls, and a row takes
       about 530 cycles.
     - serious
     - TAPS is limited to 2 or 4. A fifth bank would raise the block above 56
       macros.
     - ``workload``, with the inputs up to 64 cycles apart and
       ``FIGURE row_cycles``
   * - R4
     - Seven macros need 370 um of side edge with their pins toward the core,
       and a 120 × 153 um partition has 306 um. The west profile SRAM also
       covered the west pin groups (141 pins).
     - serious
     - Two row banks stand on the south edge, mirrored so that their pins face
       each other across a routing corridor. Pins lie only on edge segments
       that no macro covers, and the specification derives that they fit.
     - the placed partition's floorplan check in CI
   * - R5
     - Four top stages on each of 14 links of 65 bits make 3,640 flops, more
       than the exchange switch's cell budget, and they crowd the 12 × 12 um
       channel crossings.
     - serious
     - Each link has one top stage, spread along the channel segment it
       crosses (366 flops with TAPS = 2). The 8-cycle rule then has 4 cycles
       of margin.
     - the top's outline check of the link stages, and an RTL assertion of
       the 8-cycle rule in every bench run
   * - R6
     - An early or missing start of frame, or a frame shorter than the seam
       rows, left one tile that never held the next row. The sequencer waited
       for it, and both outputs stopped until ``rst_n``.
     - serious
     - The input repairs frames as well as rows. Filler rows complete a frame
       that stops early, beats after the last row are dropped until the next
       start of frame, and each repair is counted.
     - ``repair``, with early, missing and doubled starts of frame
   * - R7
     - A coefficient set takes several register writes. A frame start between
       two of them used a mix of old and new taps, and a seam closed in
       mid-row mirrored half a gap row.
     - serious
     - Coefficients and seam switches are staged and take effect together at
       the first frame start after a COMMIT write, which reads as pending until
       then. Profile entries take effect one at a time, so a whole profile is
       loaded with the input stopped.
     - ``commit``, with a set written across a frame start
   * - R8
     - A register-domain reset while a tile owed a read response let that late
       response answer the next request.
     - minor
     - The bridge's core side takes and discards an owed response before it
       accepts a new request.
     - ``commit``, with ``reg_rst_n`` during a band-sum read
   * - R9
     - Every SRAM output was to be registered, but the tracker's accumulate
       (register file read, add, write) must close in one cycle.
     - minor
     - The register file's read data is not registered.
     - sign-off timing of the routed partition, whose setup slack of
       +61.0 ps covers the accumulate path
   * - R10
     - Rounding half to even takes about 24 gates, and there are two final
       adders.
     - minor
     - 24 gates are allowed for each adder, about 50 in all, and the spares
       are sized for them. ICGs are counted apart from the spares.
     - the A1 ECO's cell count
   * - R11
     - The top's cell count had input slices for four tiles, but the floorplan
       needs three (tiles 4 to 6).
     - minor
     - Three slices.
     - none needed
   * - R12
     - A reset near a frame start joined tiles from different frames. Tile 0
       led tile 1 by 100 cycles, and ``rst_n`` came between their first beats
       of frame N+1. After the reset the sequencer saw only ready bits and
       joined frame N+2 of tile 0 to frame N+1 of tile 1.
     - serious
     - Frame alignment. The tiles report each start of frame, and the
       sequencer accepts a frame only if all eight report within its window,
       which joins inputs up to 256 cycles apart at the ports, otherwise the
       tiles that reported drop it (*Weser-TSC specification*, section Frame
       alignment).
     - ``alignment``
   * - R13
     - The carry into the integer part alone could not round half to even,
       because the fraction's carry and the round-up can together add two to
       the truncated integer.
     - serious
     - The final adder has a second carry input, ``round_carry``, tied low in
       A0 through a metal option. Rounding then takes about eight spare gates
       a lane.
     - the A1 ECO's equivalence (later)
   * - R14
     - The tracker saw seam pixels only after the gain stage and the band
       gain, so a metal-only change could not tell a saturated raw pixel from
       a corrected one. A raw 65535 at a profile gain of 486 is stored as
       62,207, and a valid 64,000 at a gain of 525 clamps to 65,535. Skipping
       a band's update at full scale (the respin A1) could not be built from
       spares.
     - serious
     - A full-scale flag is taken before the gain stage and carried beside
       every pixel that adds into a band sum, over both links, to the
       tracker's kept nets, and two tile counters count it (*Weser-TSC
       specification*, section Full-scale indication). The change was
       reviewed like the architecture. That review found that column flags
       kept per bank were overwritten by a refill behind the reader (they are
       now read with their word), that A1's sticky flags needed step and
       band-first strobes and a stated decision cycle (now kept nets, and the
       decision samples the enable in the cycle after the band's last step),
       that the counter rules and several figures were inexact (made exact),
       and that the counters cannot tell the frame (stated, since a count per
       frame is not needed for the function).
     - ``full_scale``, and the counters of every tile compared with the model
       in every run
   * - R15
     - ``bridge_rst_n`` and ``register_rst_n`` came straight from the reset
       synchronizers, which assert without a clock, into the D logic of the
       bridge's ``waiting`` and ``acknowledge_level`` and the port's
       ``request_level`` and ``reg_ack``. A ``reg_rst_n`` edge just before a
       clk edge could reset some of the bridge's registers and not others.
       In the routed top it reached their D pins 474 to 585 ps after the port,
       against a clock arrival of 498 to 572 ps, over paths that timing bounds
       only by the ports' 1 ns maximum delay.
     - minor
     - Each synchronizer output passes a plain register in its own clock
       before it resets the bridge or the port. The core reset's pipelines
       had the same fault (every stage took the raw assertion, so the
       partitions and the top could enter reset one edge apart) and now share
       one such register. The bridge's request to the register bus is gated
       by its reset, because the request level stays high for some cycles into
       a reset and a PROFILE_DATA write could otherwise be repeated at the
       next entry. The minimum reset length grows from 16 to 20 ns.
     - timing of the synthesized top, in which no path runs from either
       reset port to those registers any more (run record *Top RTL: bridge
       reset stages and partition scan chains*), and ``resets``, with
       ``reg_rst_n`` stepped across a PROFILE_DATA write
   * - R16
     - The tiles' inputs may start a frame up to 256 cycles apart. A COMMIT
       written after the start of frame in some tiles and before it in others
       could take effect one frame apart in different tiles, so that one output
       frame mixed old and new coefficients or seam switches.
     - serious
     - Already handled. The copy follows the output side, not the input's
       start of frame. The sequencer sends ``seq_commit`` with the go of a gap
       row, which reaches all eight tiles in the same cycle, and copies
       SEAM_STAGE in that cycle. That go waits until the frame is accepted and
       row 0 is complete in every tile, so a COMMIT written between the tiles'
       starts of frame is still pending at it.
     - ``commit_skew``, with the lower row's inputs 180 cycles behind the
       upper row's and COMMIT written between them
   * - R17
     - Tiles c and c+4 both step the gain of their shared horizontal seam by
       1/512 a frame, and each tile steps its east seam's vertical bands. Two
       sides stepping at once could jump across the dead band of 1/128 and
       oscillate, or a band could stop outside it.
     - minor
     - Fixed in the step rule. At band sums below about 2,000 one step moves
       the sum of a flat band by 16 pixel units, more than the dead band of
       floor(N/128), and both tiles step at once, so on a static dark image
       the sums crossed and the two gains swapped in every frame (pixels of
       99 and 101 gave gains of 518 and 506, then 517 and 507, for good). The
       dead band is now floor(S/128) + 16 around the smaller sum S, wider than
       a joint step of both tiles at any level, so no step crosses it. A
       vertical seam has one tracker, in its west tile, because the east
       tile's column 0 takes no band gain. With a 1% step across every seam
       the horizontal bands settle after one step and the vertical bands
       after two, with 0.6% left.
     - ``dark_settle``, ``settle+gain_write``
