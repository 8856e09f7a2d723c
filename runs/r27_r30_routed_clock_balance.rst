Runs r27 to r30: the clock balanced on the routed tree, antennas first and two repair passes
=========================================================================================

Run r26 missed setup by 0.699 ns on 11 endpoints, had 12 slew pins and one capacitance pin on
a gate enable net and one antenna net, and the own clock report read 2.279 to 3.090 ns of
insertion and 0.811 ns of skew for ``clk`` at the slow corner. These runs rework the ECO stage
on the routed database; nothing before it changes, and run r27's route is byte for byte run
r26's (the extraction of both reads 2.240 to 3.070 ns, median 2.660 ns).

Causes read on run r26
----------------------

- The mode-entry net behind ``_48140_`` (a21oi_2) read 355 fF extracted against 128 fF
  estimated: the ECO stage's antenna repair gave it a diode after the timing repair, and its
  new route left the gate at (376, 53) um for the west die edge and came back along Metal5
  at y = 232 um over the bottom bit-bank pair to the register at (913, 174) um. The antenna
  repair at global route rewired 640 nets (659 diodes) that the timing repair never saw.
- Across the design the extracted wire capacitance is 1.05 to 1.07 times the placement
  estimate (median per size class), but nets along the south edge under the bottom bank
  pair read 2 to 2.8 times (for example net16964, 195 fF estimated, 438 fF extracted).
- The clock sinks at the slow corner: the bottom bit bank's SRAM clock pins 0.4 ns before the
  median; group 1's sinks with a median 0.20 ns after the others (behind two single-load
  delay buffers of the tree builder); flops behind gate clones and their drive buffers
  0.36 ns below the leaf they were balanced on; two stagger-phase registers behind a
  24-buffer delay chain at 3.090 ns.

Changes
-------

- ``flow/eco_prepare.tcl`` (new session ahead of the repair): ``flow/clock_eco.tcl``
  balances the tree on the route's extraction (plan, clock budget), then every antenna is
  repaired and the changed nets routed, and the result is extracted again.
- ``flow/eco.tcl`` runs twice, the second time on the first one's extraction with 50%
  slew and capacitance margins (``ECO_SECOND_SLEW_MARGIN``, ``ECO_SECOND_CAP_MARGIN``).
- ``flow/useful_skew.tcl`` (before each repair): a register that misses setup takes its own
  clock pads when its outgoing setup slack, incoming hold slack and the clock window allow.
- The ECO stage's incremental global routes may end congested and say so; the detailed
  router clears the rest (trial e4 stopped on one Metal5 overflow, GRT-0116).
- Shared ECO procedures in ``flow/eco_common.tcl``, clock sink procedures in
  ``flow/clock_sinks.tcl``; each extraction prints the clock's sink spread.

Trials
------

- Trial e4 (commit e713aad, on a copy of run r26's route): the first preparation session and a
  single repair pass. The preparation's clock balance moved 30 gate clones and leaf buffers and
  padded 36 groups; the extraction read 2.445 to 3.026 ns (``Clock spread of
  5_4_eco_prep.odb``), but the moves had loaded the stages they joined: three clones moved
  onto one sg13g2_buf_16 added 71 fF to its net and 0.04 ns to every sink below it, and the
  median moved from 2.660 to 2.680 ns. The repair pass stopped in its second global route
  (``[ERROR GRT-0116] Global routing finished with congestion``, one Metal5 overflow at the
  south edge); with that route allowed to end congested it finished at -0.562 ns (TNS
  -5.31 ns) with 16 slew and 3 capacitance pins, all on the enable trees of the gates
  ``_71489_``, ``_71497_`` and ``_71498_`` along the south edge, which the repair had built from
  sg13g2_buf_1 on placement estimates (``fanout16987/X`` 480 fF).
- Trial e5 (a second repair pass on trial e4's result with 50% slew and capacitance margins):
  641 buffers in 624 nets; the extraction read -0.549 ns, every miss on the flow's own
  scan-enable paths to gate clones (``scan_en`` is timed in the flow's constraints for the
  scan-mode hold repair and held at 0 in sign-off's function mode), 0 slew and 1 capacitance
  pin (``fanout17941/X`` 355 fF on the scan-enable tree).

Runs
----

- Run r27 was built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone. The clone
  was made at commit e713aad and moved to commit c6c9ec5 while its route ran; the commits
  between change only the ECO stage's files, which the stamps of the earlier stages confirm.
  It has the preparation and one repair pass.
- Run r28 is run r27's build with the second repair pass of commit 1b0b06d, run with the
  Makefile's commands by hand on run r27's first pass (its files renamed to the first pass's
  names), the ECO stage's stamp recorded, then ``make signoff SIGNOFF_FLAGS=--record``.
- Run r29 (commit 0ed56ec: the clock balance measured in scan mode, so that the APB test
  clock's registers count, and the stagger gates pulled in by their latest sink) was stopped
  after its preparation, when the register skew step was added; run r30 took that
  preparation and its extraction.

Results
-------

Sign-off figures, func slow unless named; clock figures from the own clock report on each
corner's SPEF; the ECO stage's own extraction in the second block.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r27
     - r28
   * - Setup (sign-off)
     - -0.699 ns, 11 endpoints
     - -0.395 ns, 4 endpoints (TNS -0.758 ns)
     - -0.190 ns, 3 endpoints (TNS -0.486 ns)
   * - Worst setup path
     - ``control.mode_channel[2]`` to ``registers.mode_entry[6]``
     - ``control.mode_channel[0]`` to ``registers.mode_entry[4]``
     - ``control.mode_channel[2]`` to ``registers.mode_entry[21]``
   * - Hold (worst mode and corner)
     - +0.026 ns
     - +0.009 ns (shift, fast)
     - +0.011 ns (shift, fast)
   * - Electrical
     - 12 slew, 1 capacitance pin
     - 17 slew, 2 capacitance pins (gate enable trees along the south edge)
     - clean
   * - Antenna nets
     - 1
     - 0
     - 0
   * - Clock pin slew, typical
     - 144.5 ps
     - 140.5 ps
     - 150.24 ps at ``registers.mode_entry[16]/CLK`` (1 pin over 150 ps)
   * - clk at slow, func: insertion, skew
     - 2.279 to 3.090, 0.811 ns
     - 2.398 to 2.965, 0.567 ns
     - 2.402 to 2.991, 0.589 ns
   * - clk at slow, shift and capture
     - 2.279 to 3.090, 0.811 ns
     - 2.398 to 3.070, 0.672 ns
     - 2.402 to 3.066, 0.664 ns
   * - clk at fast
     - 1.009 to 1.380, 0.371 ns
     - 1.060 to 1.314, 0.255 ns
     - 1.061 to 1.316, 0.255 ns
   * - Port register skew (shift, slow)
     - 0.357 ns
     - 0.361 ns
     - 0.357 ns
   * - IR drop, 256-QAM (shift)
     - 0.859% (0.198%)
     - 0.891% (0.200%)
     - 0.892% (0.200%)
   * - Power, 256-QAM
     - 103.88 mW
     - 109.55 mW
     - 109.83 mW
   * - Verdict (pending rows of run r26)
     - FAIL: antenna, clocks; open: slack, electrical
     - FAIL: antenna (stale row); open: slack, electrical
     - FAIL: antenna, electrical (stale rows), clocks; open: slack

.. list-table:: ECO stage's own extraction (flow constraints, which also time ``scan_en``)
   :header-rows: 1

   * - Step
     - r27
     - r28
   * - Route (5_route)
     - -1.063 ns; clock 2.240 to 3.070 ns
     - same database
   * - After the preparation
     - -1.465 ns, 150 slew, 19 capacitance; clock 2.356 to 2.922 ns
     - same
   * - After the first repair
     - -0.425 ns, 17 slew, 2 capacitance; clock 2.371 to 2.931 ns
     - same
   * - After the second repair
     - (no second pass)
     - -0.190 ns, 0 slew, 0 capacitance; clock 2.376 to 2.957 ns

The two passes close the electrical limits and take setup from -0.699 ns to -0.190 ns. What
is left:

- The three mode-entry registers are captured about 0.4 ns before the mode-channel
  registers that launch their paths, which run through a fanout tree and a decode along the
  south edge; they have 5.8 ns of setup slack after them and 1.9 ns of hold slack before them
  (run r28's extraction), which the register skew step of commit c4a4926 uses.
- In shift and capture, the APB registers take ``clk`` through the test clock mux, and the
  routed balance of commit 1b0b06d measured the tree in function mode only, so their latest
  sink (3.066 ns) was never pulled in; commit 0ed56ec measures in scan mode.
- One register clock pin at 150.24 ps at the typical corner: ``registers.mode_entry[16]``
  and two other mode-entry registers hang directly on ``clkbuf_5_16_0`` 800 um away.

The routed picture of run r28 is runs/images/routed_r28.png.
