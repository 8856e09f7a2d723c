Runs r32 and r33: five port faults mended, a new layout and a clock trim
========================================================================

The RTL of runs r26 to r31 (commit e7b0b48) had five faults at the ports. Two lost or corrupted
data, three gave wrong status or counts. Each was reproduced at ``LANES`` = 2 and 1 by a new
bench test, which fails on that RTL and passes on the mended one (commit d922e71). Run r32 is
the first layout of the mended RTL, built from synthesis by the Makefile's stages. Run r33 adds
a clock trim stage after the ECO stage on run r32's database, for the one SRAM clock pin that
run r32 left outside the skew cap.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Test
     - Seen on the RTL of commit e7b0b48
     - Cause and fix
   * - ``one_beat_block``
     - A header beat that also carries ``enc_tlast`` let the next header in one clock later.
       That header went into the same bit-bank slot, so the next block came out with the wrong
       channel and cells and the block before it was lost.
     - twist_writer registered ``enc_tready`` from ``accept_enable`` of the header's own clock,
       which still saw the slot as free because block_ctrl marks it only on ``hdr_valid``. The
       ready is now also low after a header taken in the same clock.
   * - ``bist_at_header``
     - A header taken in the clock of the BIST request let the March start at once. The block's
       beats were taken while it ran, the clear at its end freed the slot, and the block never
       came out (``fb_avail`` low for 8000 clocks).
     - ``datapath_idle`` had no term for ``hdr_valid``, so the drain ended in the clock after
       the header. It now includes it, which holds ``STATUS[5]`` low in that clock too.
   * - ``bist_status_end``
     - STATUS read 0x23, busy and done together, in the last two clocks of a BIST.
     - Done rose in mbist_ctrl two clocks before block_ctrl's test state left busy.
       ``STATUS[1]``, ``STATUS[2]`` and BIST_FAIL now read 0 while ``STATUS[0]`` is 1.
   * - ``bist_results_clear``
     - A new BIST request left the last BIST's done, fail and BIST_FAIL readable until the
       March started after the drain (STATUS 0x03, BIST_FAIL 0xFFFF after a capture-mode BIST).
     - The same fix: the results follow the test state, which leaves idle at the request.
   * - ``drop_count``
     - A newer block's header error and an older block's length error in one clock counted one
       drop (BLOCKS_DROPPED 7 of 8).
     - BLOCKS_DROPPED now adds both flags.

Sign-off takes at most 12 bench runs, so the five tests run in turn behind ``bad_headers`` and
``bist`` (``+test=bad_headers,one_beat_block,drop_count`` and
``+test=bist,bist_at_header,bist_status_end,bist_results_clear``). On the old RTL the first
failing test stops its run, so sign-off showed only ``one_beat_block`` and ``bist_at_header``
failing; ``make bench-lanes1`` and a ``+test=NAME`` run of each test alone showed all five.
``bist_status_end`` sweeps five ``pclk`` phases and seven read gaps (35 BISTs); on the old RTL
4 of the 35 hit the window, and on the mended RTL it cannot show that it reaches one.

Run r32
-------

Run r32 took the flow of commit f83216c, unchanged, on the mended RTL. ``make final`` built it
from synthesis to GDS in 2 h 51 min in one build folder (tree stage done after 22 min, route
after 64 min, ECO stage 1 h 40 min), and ``make signoff SIGNOFF_FLAGS=--record`` signed it off.
The commits after d922e71 that were in the work tree by then change the bench, the documents
and signoff/pending only, which no flow stage reads.

The global route ended with no overflow (30.4% usage) and the detailed route converged to 0
violations. The ECO stage's own extraction (flow constraints, which also time ``scan_en``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Electrical
     - clk sinks at slow
   * - Route (5_route)
     - -0.754 ns (TNS -41.71 ns)
     - 59 slew, 5 capacitance
     - 2.070 to 3.041 ns
   * - After the preparation
     - -0.825 ns (TNS -49.56 ns)
     - 162 slew, 6 capacitance
     - 2.226 to 2.847 ns
   * - After the first repair
     - -0.186 ns (TNS -1.61 ns)
     - 0 slew, 0 capacitance
     - 2.230 to 2.849 ns
   * - After the second repair
     - +0.008 ns
     - 0 slew, 0 capacitance
     - 2.229 to 2.851 ns

Results of run r32
------------------

Sign-off figures, func slow unless named; clock figures from the own clock report on each
corner's SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r31 (RTL e7b0b48)
     - r32 (RTL d922e71)
   * - Verdict
     - FAIL: clocks (stale row); open: slack
     - PASS, signoff/pending empty
   * - Setup
     - -0.027 ns, 1 endpoint
     - +0.025 ns (``reader.is_qam`` to ``demux.lab_valid``)
   * - Setup, shift and capture
     - +6.89 ns
     - +3.00 ns
   * - Hold (worst mode and corner)
     - +0.050 ns (shift, fast)
     - +0.084 ns (func, fast)
   * - Electrical, antenna, routing, DRC, LVS
     - clean
     - clean
   * - Clock pin slew, typical
     - 137.16 ps
     - 119.94 ps
   * - Port register skew (shift, slow)
     - 0.279 ns
     - 0.280 ns
   * - clk at slow, every mode: insertion, skew
     - 2.417 to 2.993, 0.577 ns
     - 2.259 to 2.885, **0.626 ns**
   * - clk at fast
     - 1.071 to 1.328, 0.257 ns
     - 0.976 to 1.279, 0.304 ns
   * - IR drop, 256-QAM (shift)
     - 0.893% (0.201%)
     - 0.826% (0.155%)
   * - Power, 256-QAM (shift)
     - 109.84 mW (17.62 mW)
     - 101.29 mW (16.28 mW)
   * - Cell area
     - 1,132,210 um2
     - 1,101,092 um2

The verdict line of run r32 is::

    SIGNOFF PASS yacuiba_bicm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The gatesim check ran every bench run, the five new tests among them, on the synthesised and
the final netlist (24 of 24). The own checks pass except the clock report, which reads 0.626 ns
of ``clk`` skew at the slow corner in every mode against the 0.6 ns cap::

    Earliest sink bit_bank[0].bank.macro/B_BIST_CLK, latest bit_bank[1].bank.rd_data[18]$_DFF_PN0_/CLK
    SRAM clock pins: insertion 2.259 to 2.635 ns, advance on the registers' mean -0.046 to 0.330 ns

A probe of the final database on the slow SPEF found that one pin alone stands below 2.389 ns:
``bit_bank[0].bank.macro/B_BIST_CLK`` at 2.259 ns. It already sits behind a pad of the
preparation (``clkecopad_145_0``), which gives an early SRAM group only as many pads as the
SRAM's read registers can take inside its window. The bank's read registers have +0.58 ns of
setup (``bit_bank[0].bank.rd_data[5]``), and its worst input hold is +0.14 ns
(``A_DIN[1]``); the hold at the B_BIST pins was not read.

The worst setup path, ``reader.is_qam`` to ``demux.lab_valid``, runs through 37 ``rebuffer``
cells that the flow's timing repair left on it. The routed picture is
runs/images/routed_r32.png.

Run r33: the clock trim
-----------------------

The trim stage (``flow/clock_trim.tcl``, ``make trim``, commit f888cff) reads the ECO stage's
database with its last extraction and pads on its own every ``clk`` pin that stands more than
``CLOCK_TRIM_SKEW`` (0.55 ns) before the latest sink. It repairs hold only where the pads break
it, then routes the changed nets and repairs their antennas. On run r32's ECO database it
padded the one pin::

    Clock trim: latest sink at 2.851 ns, pins before 2.301 ns are padded
    Clock trim: clkecopad_145_0 padded with 1 buffers on 1 pins from 2.229 ns (bit_bank\[0\].bank.macro/B_BIST_CLK)
    Clock trim: worst hold 0.084 ns after the pads (estimated)

so no hold repair ran. Its extraction read 2.358 to 2.851 ns (0.493 ns), setup +0.008 ns and
hold +0.089 ns. Run r33 is run r32's build folder carried on by ``make final`` (the stamps kept
every stage up to the ECO stage, then ran the trim, the final stage and the GDS) and ``make
signoff SIGNOFF_FLAGS=--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r33
   * - Verdict
     - PASS
     - PASS, signoff/pending empty
   * - Setup
     - +0.025 ns
     - +0.025 ns
   * - Hold (worst mode and corner)
     - +0.084 ns (func, fast)
     - +0.089 ns (func, fast)
   * - clk at slow, every mode: insertion, skew
     - 2.259 to 2.885, 0.626 ns
     - 2.389 to 2.885, 0.496 ns
   * - clk at fast
     - 0.976 to 1.279, 0.304 ns
     - 1.012 to 1.279, 0.268 ns
   * - SRAM clock advance on the registers' mean, slow
     - -0.046 to 0.330 ns
     - -0.047 to 0.199 ns
   * - IR drop, 256-QAM (shift)
     - 0.826% (0.155%)
     - 0.826% (0.155%)
   * - Power, 256-QAM
     - 101.29 mW
     - 101.33 mW

The verdict line of run r33 is::

    SIGNOFF PASS yacuiba_bicm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passes on run r33. The routed picture is runs/images/routed_r33.png.
