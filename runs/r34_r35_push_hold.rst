Runs r34 and r35: the push hold, from a clean checkout
======================================================

At ``LANES`` = 2 the RTL of runs r32 and r33 (commit d922e71) fell under its sustained 256-QAM
rate. The input and the lanes both take 1013 clocks a 256-QAM block, and block_ctrl pushed a
block to the lanes at the pair writer's ``wr_done``. The output therefore lagged the input by
the longest write seen since it last ran empty, and each block written more slowly than all the
blocks before it made the lanes wait the difference. Commit 78ff42a pushes a block at
``wr_done`` but no sooner than 810 clocks after its launch (``PUSH_HOLD``), and keeps the path
busy until the push. Run r34 is the first layout of that RTL, built by ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit b429660. Run r35 is the same command
from a clean checkout of commit 0e8e86b, which adds the bench test ``write_spread``.

Fault and fix
-------------

The bench's new test ``write_spread`` sends twelve 256-QAM blocks back to back with requests in
every clock, once on one channel (code rate 2/3, N = 1023, index 304 in block 3 and 0 in the
others) and once on four channels of different code rates, rotations and N. On the RTL of commit
d0ce068 both cases were bit-exact but failed:

::

    FIGURE write_spread_index_rate_permille 994
    ERROR ... case write_spread_index: block 3 waited 44 clocks after the last group of block 2, more than 0
    FIGURE write_spread_channels_rate_permille 994
    ERROR ... case write_spread_channels: block 3 waited 11 clocks after the last group of block 2, more than 0
    ERROR ... case write_spread_channels: block 4 waited 33 clocks after the last group of block 3, more than 0
    BENCH FAIL

On commit 78ff42a and later both cases read 999 with no wait. ``make write-time`` times every
256-QAM write of the RTL from ``wr_start`` to ``wr_done`` over every r from 0 to 1022, on twelve
channels of every code rate and both rotations (12,276 blocks). The write time depends on r
alone, from 669 to 762 clocks (longest at r = 1021), so a hold of 810 clocks leaves 48 clocks.
With the hold no block waits from block 2 on in any of the eight ranges. Before it the same
stream made the output wait whenever r gave a longer write than every r before it.
``make write-time-self-test`` shows the check failing with a hold of 600 clocks and with a
limit of 650.

The sign-off bench of the RTL (``signoff run --only lock,design,bench,coverage,mutants`` at
commit 6cd7b02):

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL d922e71
     - RTL 78ff42a
   * - ``bench_cell_rate_permille`` (run ``workload``)
     - 997
     - 999
   * - ``bench_mixed_rate_permille``, longest wait
     - 999, 0 clocks
     - 999, 0 clocks
   * - First wait of run ``mixed`` (block 1)
     - 2229 clocks
     - 2123 clocks
   * - ``write_spread``, both cases
     - 994, 994
     - 999, 999
   * - Coverage, lines and branches
     - 99.52%, 99.47%
     - 99.53%, 99.47%
   * - Mutants, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

``make bench-lanes1`` passes its 15 runs, ``write_spread`` among them, where both cases read
1000 with no wait.

Run r34
-------

The flow is commit b429660's, which also raises the flow's thread count from 6 to 12
(``NUM_CORES``). ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone with build/
empty, and exited 0 after 1 h 50 min: placement after 7 min, the tree after 15, the route after
32, the ECO stage after 1 h 11, the GDS after 1 h 20, sign-off of the 256-QAM workload 15 min
and the shift workload 6 min more, then the own checks.

The global route ended with no overflow after eight extra iterations (30.84% usage) and the
detailed route converged to 0 violations. The ECO stage's own extraction (flow constraints,
which also time ``scan_en`` to the clock gates' SCE pins, where the worst misses of the first
two rows lie):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Electrical
     - clk sinks at slow
   * - Route (5_route)
     - -1.445 ns (TNS -56.83 ns)
     - 56 slew, 18 capacitance
     - 2.346 to 3.151 ns
   * - After the preparation
     - -1.484 ns (TNS -60.57 ns)
     - 170 slew, 17 capacitance
     - 2.451 to 2.912 ns
   * - After the first repair
     - -0.092 ns (TNS -0.63 ns)
     - 0 slew, 1 capacitance
     - 2.448 to 2.911 ns
   * - After the second repair
     - +0.018 ns
     - 0 slew, 0 capacitance
     - 2.452 to 2.917 ns

The clock trim found no pin more than 0.55 ns before the latest sink and padded none::

    Clock trim: latest sink at 2.917 ns, pins before 2.367 ns are padded
    Clock trim: 0 pins padded

Results
-------

Sign-off figures, func slow unless named; clock figures from the own clock report on each
corner's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (RTL d922e71)
     - r34 (RTL 78ff42a)
   * - Verdict
     - PASS, signoff/pending empty
     - PASS, signoff/pending empty
   * - Setup
     - +0.025 ns (``reader.is_qam`` to ``demux.lab_valid``)
     - +0.018 ns (``control.mode_channel[4]`` to ``registers.mode_entry[13]``)
   * - Setup, shift and capture
     - +3.00 ns
     - +6.80 ns
   * - Hold (worst mode and corner)
     - +0.089 ns (func, fast)
     - +0.068 ns (func, fast, ``bit_bank[7].bank.macro/A_DIN[1]``)
   * - Electrical, antenna, routing, DRC, LVS
     - clean
     - clean
   * - Clock pin slew, typical
     - 119.94 ps
     - 139.67 ps
   * - Port register skew (shift, slow)
     - 0.280 ns
     - 0.249 ns
   * - clk at slow, every mode: insertion, skew
     - 2.389 to 2.885, 0.496 ns
     - 2.483 to 2.952, 0.469 ns
   * - clk at fast
     - 1.012 to 1.279, 0.268 ns
     - 1.060 to 1.320, 0.260 ns
   * - pclk at slow
     - 1.034 to 1.278, 0.244 ns
     - 1.077 to 1.433, 0.356 ns
   * - SRAM clock advance on the registers' mean, slow
     - -0.047 to 0.199 ns
     - -0.035 to 0.207 ns
   * - IR drop, 256-QAM (shift)
     - 0.826% (0.155%)
     - 0.788% (0.157%)
   * - Power, 256-QAM (shift)
     - 101.33 mW (16.28 mW)
     - 98.64 mW (16.02 mW)
   * - Cell area
     - 1,101,143 um2
     - 1,095,790 um2

The verdict line of run r34 is::

    SIGNOFF PASS yacuiba_bicm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passes: the floorplan check (shift groups -1.4% to +1.1% of 8,209 scan flops),
scan-sim, scan-func-sim, mbist-sim, reset-sim, the clock report and bank wells. The gatesim
check ran the 12 bench runs of commit b429660 on the synthesised and the final netlist (24 of
24); ``write_spread`` was not among them, since it came in a later commit.

The worst setup path runs from ``control.mode_channel[4]`` through four fanout buffers and the
mode table's read multiplexer (two ``a22oi`` stages with slews of 0.71 to 0.85 ns) to
``registers.mode_entry[13]``. It holds no ``rebuffer`` cell.

Run r35
-------

Run r35 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 0e8e86b,
again with build/ empty. Between b429660 and 0e8e86b only the bench, its vectors, the bench at
one lane, the CI steps and the documents changed, so no flow stage had different inputs. At the
same thread count every database came out byte for byte as run r34's (3_5_place_dp, 4_cts,
5_route, 5_4_eco, 5_5_clock_trim and 6_final.odb, and 6_final.v), and 6_final.gds differs from
run r34's only in the time stamps of its library and cell records. Every sign-off and own-check
figure of the layout is therefore run r34's above. It took 1 h 46 min, the GDS
after 1 h 15 min.

The bench of commit 0e8e86b runs ``write_spread`` behind ``mixed``, so in run r35 it ran on the
RTL and, in the gatesim check, on the synthesised and the final netlist from four initial
states each (24 of 24)::

    gatesim synth/test=mixed,write_spread passes from seed1, seed2, seed3, ones
    gatesim final/test=mixed,write_spread passes from seed1, seed2, seed3, ones

Its figures are ``bench_write_spread_index_rate_permille`` 999 and
``bench_write_spread_channels_rate_permille`` 999, with a longest wait of 0 clocks in both.
Coverage reads 99.53% of lines and 99.47% of branches, and the mutants 26 of 30 and 17 of 20
(control), with the seven survivors of run r33 under new numbers. The verdict line of run r35 is::

    SIGNOFF PASS yacuiba_bicm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv is run r35's record, and the routed picture is runs/images/routed_r35.png.

Not checked
-----------

The write times of ``make write-time`` come from the RTL. The netlists were run on the
two ``write_spread`` cases only. The hand-off views were not written for runs r34 and r35.
