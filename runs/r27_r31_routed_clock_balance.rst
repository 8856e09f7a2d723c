Runs r27 to r31: the clock balanced on the routed tree, antennas first and two repair passes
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
  clock's registers count, and the stagger gates pulled in by their latest sink; built like
  run r28 from run r27's route) was stopped after its preparation, when the register skew
  step was added. Its preparation and extraction were taken by runs r30 and r31. The
  preparation of commit c4a4926, whose scripts differ from commit 0ed56ec's only in where the
  pad procedure is defined, was run again on a copy of the same route: its
  ``5_4_eco_prep.odb`` is byte for byte run r29's (sha256 de026c8c30fcb35f...).
- Run r30 (commit c4a4926) gave each register that missed setup its own chain of clock pads
  before each repair pass, counting 0.1 ns a pad against its outgoing setup slack, its
  incoming hold slack and the window's late edge (``Register skew: 46 registers take later
  clocks`` in the first pass). The chains added up to 0.78 ns instead of the counted 0.3 ns:
  the extraction after the first pass read the latest sink at 3.377 ns
  (``lane[1].reader.arriving[4]`` behind ``5_4_eco_first_skewpad_6_2``), a skew of 0.943 ns,
  and -0.520 ns of setup against run r27's -0.425 ns. The run was stopped in its second pass
  and the step taken out again (commit f83216c).
- Run r31 (commit f83216c: run r29's flow) took run r29's preparation and ran both repair
  passes with the Makefile's commands by hand, recorded the ECO stage's stamp, then ``make
  signoff SIGNOFF_FLAGS=--record``.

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
     - r31
   * - Setup (sign-off)
     - -0.699 ns, 11 endpoints
     - -0.395 ns, 4 endpoints (TNS -0.758 ns)
     - -0.190 ns, 3 endpoints (TNS -0.486 ns)
     - -0.027 ns, 1 endpoint
   * - Worst setup path
     - ``control.mode_channel[2]`` to ``registers.mode_entry[6]``
     - ``control.mode_channel[0]`` to ``registers.mode_entry[4]``
     - ``control.mode_channel[2]`` to ``registers.mode_entry[21]``
     - ``control.mode_channel[2]`` to ``registers.mode_entry[21]``
   * - Hold (worst mode and corner)
     - +0.026 ns
     - +0.009 ns (shift, fast)
     - +0.011 ns (shift, fast)
     - +0.050 ns (shift, fast)
   * - Electrical
     - 12 slew, 1 capacitance pin
     - 17 slew, 2 capacitance pins (gate enable trees along the south edge)
     - clean
     - clean
   * - Antenna nets
     - 1
     - 0
     - 0
     - 0
   * - Clock pin slew, typical
     - 144.5 ps
     - 140.5 ps
     - 150.24 ps at ``registers.mode_entry[16]/CLK`` (1 pin over 150 ps)
     - 137.16 ps
   * - clk at slow, func: insertion, skew
     - 2.279 to 3.090, 0.811 ns
     - 2.398 to 2.965, 0.567 ns
     - 2.402 to 2.991, 0.589 ns
     - 2.417 to 2.993, 0.577 ns
   * - clk at slow, shift and capture
     - 2.279 to 3.090, 0.811 ns
     - 2.398 to 3.070, 0.672 ns
     - 2.402 to 3.066, 0.664 ns
     - 2.417 to 2.993, 0.577 ns
   * - clk at fast
     - 1.009 to 1.380, 0.371 ns
     - 1.060 to 1.314, 0.255 ns
     - 1.061 to 1.316, 0.255 ns
     - 1.071 to 1.328, 0.257 ns
   * - Port register skew (shift, slow)
     - 0.357 ns
     - 0.361 ns
     - 0.357 ns
     - 0.279 ns
   * - IR drop, 256-QAM (shift)
     - 0.859% (0.198%)
     - 0.891% (0.200%)
     - 0.892% (0.200%)
     - 0.893% (0.201%)
   * - Power, 256-QAM
     - 103.88 mW
     - 109.55 mW
     - 109.83 mW
     - 109.84 mW
   * - Verdict (pending rows of run r26)
     - FAIL: antenna, clocks; open: slack, electrical
     - FAIL: antenna (stale row); open: slack, electrical
     - FAIL: antenna, electrical (stale rows), clocks; open: slack
     - FAIL: clocks (stale row only); open: slack (pending rows of run r28)

.. list-table:: ECO stage's own extraction (flow constraints, which also time ``scan_en``)
   :header-rows: 1

   * - Step
     - r27
     - r28
     - r31
   * - Route (5_route)
     - -1.063 ns; clock 2.240 to 3.070 ns
     - same database
     - same database
   * - After the preparation
     - -1.465 ns, 150 slew, 19 capacitance; clock 2.356 to 2.922 ns
     - same
     - -1.463 ns; clock 2.356 to 2.925 ns (run r29's preparation)
   * - After the first repair
     - -0.425 ns, 17 slew, 2 capacitance; clock 2.371 to 2.931 ns
     - same
     - -0.255 ns, 16 slew, 2 capacitance; clock 2.387 to 2.943 ns
   * - After the second repair
     - (no second pass)
     - -0.190 ns, 0 slew, 0 capacitance; clock 2.376 to 2.957 ns
     - -0.027 ns, 0 slew, 0 capacitance; clock 2.390 to 2.959 ns

The two passes close the electrical limits and take setup from -0.699 ns to -0.190 ns (run r28)
and, with the clock balance measured in scan mode, to -0.027 ns on one endpoint (run r31). Run
r28 still missed the own clock report's caps in shift and capture, where the APB registers take
``clk`` through the test clock mux; run r31 pulls the APB gate in by one of its delay buffers
(``stagger.apb_gate.gate_cell trimmed 1 chain buffers, 0.085 ns earlier``) and meets them in
every mode and corner (2.417 to 2.993 ns, 0.577 ns at slow).

What is left on run r31 is setup at ``registers.mode_entry[21]`` by 27 ps: its path from
``control.mode_channel[2]`` runs through the mode table's fanout tree and decode along the south
edge, where each repair's new nets route at up to twice their estimate, and its capture clock
stands about 0.4 ns before the launching register's. Trial e6 ran a third repair pass on run
r31's database (50% margins, the Makefile's command with its output renamed): the extraction
read -0.549 ns on a gate enable net (``_71488__cluster6/GATE``), -0.06 ns at the same register
and one capacitance pin (``fanout17983/X`` 361 fF), so a third pass does not converge and the
flow keeps two.

The routed pictures are runs/images/routed_r28.png and runs/images/routed_r31.png.
