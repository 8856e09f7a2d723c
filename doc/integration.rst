Yacuiba-BICM integration notes
==============================

The block
---------

Yacuiba-BICM is one flat hard block in IHP SG13G2. It takes LDPC codewords from the encoder on
its west edge and returns rotated constellation cells to the frame builder on its east edge,
``LANES`` = 2 cells a clock at 140 MHz. Software reaches it through APB3 on its own 50 MHz
clock, and the tester reaches it through 16 scan chains and a memory BIST. The function and the
budgets behind it are in the specification, and what you see at the ports and registers is in
the interface specification.

The block is not signed off. Its layout figures below come from run r19, the release layout,
which ``make signoff`` built from a clean checkout of commit 6bb81cc with the RTL of commit
756c4fe. Run r19 has four cell slots, pairs the cell banks by parity in their channels and
repairs the routed design in the post-route ECO stage (``make eco``) before the final stage.
``make views`` writes every view again from the committed files, and each figure names the run
that gave it.

Outline and pins
----------------

The abstract (``yacuiba_bicm.lef``) is a ``CLASS BLOCK`` macro of 2571.84 x 1617.84 um in run
r19. Its signal pins sit on the edges that face their partners.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 14 20

   * - Edge
     - Ports
     - Pins
     - Layer
     - Partner
   * - West
     - ``enc_*``, at the mouth of a middle bit-bank channel
     - 36
     - Metal3
     - LDPC encoder
   * - East
     - ``fb_*``, each lane's data at its own cell-bank channels
     - 59
     - Metal3
     - frame builder
   * - South
     - ``clk`` at the southwest corner, ``rst_n`` beside it, then ``pclk``, ``presetn``,
       ``apb_*`` and ``scan_*``
     - 119
     - Metal2
     - clock generator, APB, tester
   * - North
     - ``VDD`` and ``VSS``, five TopMetal1 pins each
     - 10
     - TopMetal1
     - chip supply grid

The abstract obstructs Metal1 to TopMetal1 over the whole outline, since the macros and the
routing fill the block. The TopMetal1 obstruction is open exactly over the ten supply pins. You
must route no signal across the block below TopMetal2.

Every output is driven from a flip-flop, and ``scan_out[n]`` is the output of the last register
of chain n. Each port was timed in sign-off with a ``sg13g2_buf_2`` driver and a 10 fF
load, and ``clk`` and ``pclk`` with a ``sg13g2_buf_8`` driver.

Power
-----

The chip feeds the block from its TopMetal2 at five taps per rail along the north edge. Each
tap is a TopMetal1 pin of 14.7 x 10 um at the die's north edge, and you land TopVia2 on it. The
tap centres of run r19 are given below (y = 1612.84 um for all).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centres x (um)
   * - ``VDD``
     - 242.07, 748.23, 1254.39, 1760.55, 2266.71
   * - ``VSS``
     - 284.25, 790.41, 1296.57, 1802.73, 2308.89

Inside the block, the grid runs from the taps down through vertical TopMetal1 straps, horizontal
Metal5 straps across the whole core and the macros, and Metal1 rails. The block draws no shape
on TopMetal2 or TopVia2. ``make views`` measures this on the GDS with
``scripts/check_topmetal2.py``, which found none in run r19. TopMetal2 and its rules, among them
the kit's TM2.bR spacing of wide parallel lines, are therefore yours alone.

The specification allows a static drop of 2% of 1.08 V per rail at 1.25 times the workload's
power, at the slow corner, from the ten taps down. The drop in your TopMetal2 adds to this and
belongs to the chip's budget. Static drop is linear in current, so the figure at 1.25 times the
power is the measured drop times 1.25.

.. list-table:: Static drop per rail, slow corner, run r19
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Rail
     - Drop (mV)
     - Drop (%)
     - At 1.25 x power (%)
     - Sign-off run
   * - sustained 256-QAM
     - 97.65
     - ``VDD``
     - 8.86
     - 0.821
     - 1.026
     - yacuiba_bicm-func
   * - sustained 256-QAM
     - 97.65
     - ``VSS``
     - 10.80
     - 0.995
     - 1.244
     - yacuiba_bicm-func
   * - shift with random fill
     - 17.70
     - ``VDD``
     - 1.82
     - 0.169
     - 0.211
     - yacuiba_bicm-shift
   * - shift with random fill
     - 17.70
     - ``VSS``
     - 1.93
     - 0.179
     - 0.223
     - yacuiba_bicm-shift

Each figure is from the ``ir`` check of the named sign-off run of run r19, which feeds each rail
at its five taps. ``make views`` collects them into ``ir/ir_summary.txt`` and draws a drop map
of each rail (``ir/ir_func_VDD.png`` and so on, the worst drop in each 8 um square from blue at
the least to red at the most). In the 256-QAM workload the worst ``VDD`` drop lies at the east
edge of the centre, at the mouth of lane 0's odd-row cell-bank channel (near x = 1760 um,
y = 515 um). The worst ``VSS`` drop lies at the west edge of the centre, at the mouth of the
channel of bit banks 2 and 3 (near x = 729 um, y = 586 um). In shift the worst ``VDD`` drop lies
among the clock buffers of the south strip (near x = 1194 um, y = 69 um), and the worst ``VSS``
drop at the west edge of the centre beside bit bank 0 (near x = 729 um, y = 125 um). All four
places are far from the taps on the north edge.

Clocks
------

``clk`` is the core clock, 140 MHz in function and the tester's 50 MHz in shift and capture.
``pclk`` is the APB clock, 50 MHz and asynchronous to ``clk``. In scan mode the APB registers
run on ``clk`` through the block's test clock mux, and ``pclk`` clocks nothing. The block has no
generated clock at its ports.

The block's port budgets count from the mean clock arrival at its registers, so the frame
builder's tree must be balanced to that arrival to keep the budgets of the specification. The
table gives the insertion from each clock pin to the registers and SRAM clock pins, and the
skew among them.

.. list-table:: Insertion and skew, run r19
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Insertion min / mean / max (ns)
     - Skew (ns)
   * - ``clk``
     - func
     - slow
     - 2.647 / 3.391 / 3.888
     - 1.241
   * - ``clk``
     - func
     - fast
     - 1.219 / 1.501 / 1.762
     - 0.543
   * - ``clk``
     - shift, capture
     - slow
     - 2.647 / 3.392 / 3.888
     - 1.241
   * - ``clk``
     - shift, capture
     - fast
     - 1.219 / 1.501 / 1.762
     - 0.543
   * - ``pclk``
     - func
     - slow
     - 1.040 / 1.280 / 1.561
     - 0.522
   * - ``pclk``
     - func
     - fast
     - 0.423 / 0.530 / 0.653
     - 0.230

These are the figures of ``scripts/clock_report.py`` in the own checks of run r19, on its final
database with the SPEF of each corner (``make clock-report CLOCK_ODB=6_final.odb`` with
``SPEF_SLOW`` and ``SPEF_FAST`` set). Capture reads as shift, because the same tree clocks both,
and function differs from them by 1 ps at most. At the slow corner ``clk`` misses the
specification's 3.0 ns insertion and 0.6 ns skew in every mode, with 3.888 ns and 1.241 ns. The
fast corner and ``pclk`` are within both. The frame builder's tree must therefore be balanced to
run r19's mean arrival, 3.391 ns at the slow corner and 1.501 ns at the fast one, and not to the
3.0 ns cap.

The Liberty views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. The table gives the earliest and the latest arc over rising and falling edges. The shift
views carry the same ``clk`` arcs as the functional ones.

.. list-table:: Clock tree arcs of the functional Liberty views, run r19
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ns)
     - Latest register (ns)
   * - ``clk``
     - slow
     - 2.296
     - 3.885
   * - ``clk``
     - typical
     - 1.532
     - 2.528
   * - ``clk``
     - fast
     - 1.082
     - 1.728
   * - ``pclk``
     - slow
     - 0.942
     - 1.431
   * - ``pclk``
     - typical
     - 0.586
     - 0.902
   * - ``pclk``
     - fast
     - 0.384
     - 0.598

The latest ``clk`` arc at the slow corner is close to the clock report's latest register
(3.885 ns against 3.888 ns). The other arcs lie below the clock report, most at the earliest
``clk`` register (2.296 ns against 2.647 ns at the slow corner, 1.082 ns against 1.219 ns at the
fast one), and the ``pclk`` arcs by up to 0.13 ns. The cause of that difference was not found.
The clock report covers no typical corner.

Reset
-----

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active low
and asserted asynchronously. Each is released inside the block through a two-flop synchroniser
in its own domain. The core's synchroniser then clears a registered copy of its last stage for
each region of the core, and every core register takes its reset from its region's copy. In
function you may therefore release both resets at any time with respect to the clocks. The
interface specification says what each reset does alone.

#. Assert ``rst_n`` and ``presetn`` together and hold both low for at least 200 ns, with both
   clocks running. That is 10 ``pclk`` and 28 ``clk`` cycles, which the synchronisers and the
   clears of the handshakes between the clocks need.
#. Release them in either order. The core registers act from the fourth ``clk`` edge after
   ``rst_n`` rises, or the fifth when the synchroniser's first stage resolves late, and every
   region of the core at the same edge. The APB registers act from the third ``pclk`` edge
   after ``presetn`` rises, or the fourth.
#. Poll ``APB_STATUS[0]`` until it reads 0 before you access a ``clk``-domain register.
#. Write the mode table, then set ``CTRL.enable``. ``enc_tready`` stays low until then.

Either reset may later be asserted alone for the same 200 ns. ``enc_tready`` and ``fb_avail``
are low throughout a core reset, and an APB access to a ``clk``-domain register ends with
``apb_pslverr`` meanwhile. In scan mode every internal reset, each copy included, follows
``rst_n`` directly, so the whole block acts from the first ``clk`` edge after ``rst_n`` rises.

Memory BIST
-----------

You start the memory test on all 16 SRAMs by writing 1 to ``CTRL[1]`` and poll ``STATUS[0]``
until it reads 0. The test starts only once the frame builder has taken every buffered block, so
keep requesting cells. March C- then takes about 2600 ``clk`` cycles (estimate). ``STATUS[2]``
and ``BIST_FAIL`` give the result. The steps and the result bits are in the interface
specification.

Scan test
---------

The block has 16 chains in four shift groups, with 8,491 scan flops in run r19. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]`` and belongs to group n div 4. Each group is clocked on
every fourth ``clk`` edge in turn, so no two groups shift together and the tester's supply
current stays low.

.. list-table:: Chains of run r19
   :header-rows: 1

   * - Group
     - Chains
     - Lengths
   * - 0
     - 0 to 3
     - 552, 553, 553, 553
   * - 1
     - 4 to 7
     - 513, 514, 514, 514
   * - 2
     - 8 to 11
     - 528, 528, 528, 529
   * - 3
     - 12 to 15
     - 528, 528, 528, 528

``yacuiba_bicm_chains.txt`` lists each chain's registers in order from ``scan_in`` to
``scan_out``, with the protocol below, and ``yacuiba_bicm_scanchains.def`` gives the same
chains as a DEF ``SCANCHAINS`` section. Both are traced on the final database, through every
buffer and delay cell that the flow put in the links.

Shift
~~~~~

#. Set ``scan_mode`` = 1 and ``scan_en`` = 1, and pulse ``rst_n`` low for at least 200 ns
   (10 tester cycles) with ``clk`` running. Hold ``rst_n`` and ``presetn`` high from then on.
   ``pclk`` clocks nothing in scan mode, and the scan simulation holds it low.
#. The first rising ``clk`` edge after ``rst_n`` rises clocks group 0, the next group 1, then
   groups 2 and 3, and so on in turn. A two-bit phase counter on the free ``clk`` selects the
   group, and ``rst_n`` clears it.
#. Before each edge, present the next bit on the ``scan_in`` pins of the group that the edge
   clocks, and read that group's ``scan_out`` pins. The bit on ``scan_out`` is the last
   register's.
#. A full load takes the longest chain's length times four edges, 2212 tester cycles in run r19.

Capture
~~~~~~~

Set ``scan_en`` = 0 with ``scan_mode`` = 1. Every group then takes each rising ``clk`` edge.
The phase counter keeps counting, so the group that shifts first after capture follows from the
number of edges since ``rst_n`` rose. No mode times ``scan_en`` itself, so you must change it
only with idle ``clk`` cycles around it. The capture is a stuck-at capture at the tester's
clock, because the block has no at-speed clock controller. In scan mode the SRAM enables are
held low.

Pin timing in scan mode
~~~~~~~~~~~~~~~~~~~~~~~

The tester times ``scan_*``, ``rst_n`` and ``presetn`` against the rising edge at the block's
``clk`` pin, and the shift and capture constraints time them the same way, with the 8.0 ns
budget of the specification's limits. An input may change up to 8.0 ns after the edge and not
before it, and ``scan_out`` must be valid 8.0 ns before the next edge. Counted from the pin, an
input that changes just after the edge meets register clocks that arrive up to the tree's
insertion later. The flow therefore repairs hold in each scan mode after the clock tree, on that
mode's own constraints, and adds the delay that the scan data and the reset bypass need. The
shift Liberty views give the block's side of this.

.. list-table:: Scan pins against the ``clk`` pin, shift Liberty views of run r19
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - ``scan_in`` setup, worst chain
     - 3.07
     - 1.12
   * - ``scan_in`` hold, worst chain
     - -1.06
     - -0.42
   * - ``clk`` to ``scan_out`` at 1 fF, earliest to latest
     - 3.34 to 5.08
     - 1.45 to 2.13

With the shift SDC view on run r19's database and SPEF views, every tester pin meets its
budget, the release of ``rst_n`` and ``presetn`` included. Capture gives the same figures.

.. list-table:: Worst slack in shift against the ``clk`` pin, run r19
   :header-rows: 1

   * - Pins
     - Setup or recovery, slow (ns)
     - Hold or removal, slow (ns)
     - Setup or recovery, fast (ns)
     - Hold or removal, fast (ns)
   * - ``scan_in``
     - 8.26
     - 1.23
     - 10.51
     - 0.36
   * - ``scan_out``
     - 6.20
     - 3.27
     - 9.48
     - 1.37
   * - ``rst_n``
     - 3.68
     - 1.46
     - 9.04
     - 0.36
   * - ``presetn``
     - 9.25
     - 1.66
     - 10.71
     - 0.69

The least margin is hold at the fast corner, 0.36 ns both from ``scan_in[15]`` to the first
register of chain 15 and from ``rst_n`` to the first stage of the synchroniser that carries the
core's reset flag to the APB registers. In scan mode the bypass carries ``rst_n`` to every
register, which leaves 3.68 ns of recovery at the slow corner.

Timing views
------------

``make views RESULTS=<results folder>`` writes every view of a routed database into
``build/views``, each in an OpenROAD session of its own. The views listed here were made from
run r19.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``yacuiba_bicm.gds``
     - final layout, with the kit's SRAM layouts
   * - ``yacuiba_bicm.lef``
     - abstract with pins, obstructions and supply pins
   * - ``yacuiba_bicm.v``, ``yacuiba_bicm_pg.v``
     - final netlist with scan, and the same with supplies and fill cells
   * - ``yacuiba_bicm_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - functional timing models at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (the SRAMs'
       fast view is the kit's -55 C one)
   * - ``yacuiba_bicm_shift_slow.lib``, ``_shift_fast.lib``
     - shift timing models, for scan timed from the ``clk`` pin
   * - ``yacuiba_bicm_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - constraints of each mode on the final netlist
   * - ``yacuiba_bicm_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``yacuiba_bicm_chains.txt``, ``yacuiba_bicm_scanchains.def``
     - chain description and shift protocol
   * - ``ir/``
     - drop per rail of both workloads with drop maps
   * - ``yacuiba_bicm_views.sha256``
     - checksums of the views

Each Liberty model is written with one corner loaded, because with several corners loaded the
fast model took the slow corner's clock-to-output and would hide hold misses at the chip. Its
constraints carry no ``set_driving_cell``, so your own drivers are not counted twice. Its arcs
count from the ``clk`` and ``pclk`` pins and include the block's insertion delay, and its setup
and hold values are single figures that do not depend on the input slew.

The SPEF views are extracted with OpenRCX on the kit's rules file, with the via resistances of
the technology (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm). The kit has one
nominal rules file, so the slow and fast views scale the capacitance by 1.12 and 0.88 in their
``*C_UNIT`` line and keep the extracted resistance. Your reader must honour a ``*C_UNIT`` other
than 1. ``make views-spef-compare VIEWS_SIGNOFF_FUNC=<sign-off run>`` found the three views of
run r19 equal to sign-off's parasitics but for the date line.

The functional SDC counts the delays of the encoder, frame builder and APB ports from a
register near the mean clock arrival (``-reference_pin``), so it can be read only with the
block's netlist and SPEF. The idle scan data pins count from the ``clk`` reference register
too, with a 1.0 ns budget, since the chip holds them in function. The shift and capture SDCs count the
tester pins from the ``clk`` pin with the 8.0 ns budget, as the specification's limits do, and
the other ports from the mean arrival.

The held APB request word is bounded at 14.0 ns (``set_max_delay -ignore_clock_latency``),
because the core reads it only at the third ``clk`` edge after the synchroniser's first stage
takes its toggle.

Known limits
------------

Run r19 is not signed off. Its sign-off run yacuiba_bicm-func ends in ``SIGNOFF FAIL``, because
the clocks check fails, and the slack, electrical, antenna and rtl checks are open. The own
clock report fails as well. The table lists every failing item.

.. list-table:: Failing sign-off items and own checks, run r19
   :header-rows: 1
   :widths: 16 34 34 16

   * - Check
     - Item
     - Figure
     - Limit
   * - slack
     - setup, function, slow corner
     - -0.954 ns, on 21 of 19,927 endpoints (TNS -7.80 ns)
     - 0 ns
   * - clocks
     - skew at the port registers, shift and capture, slow corner
     - 0.702 ns (``control.reading_slot``, 1 of 4,932 port registers)
     - 0.6 ns
   * - clocks
     - slew at register clock pins, typical corner, every mode
     - 215.52 ps (22 of 8,493 pins)
     - 150 ps
   * - electrical
     - capacitance, slow corner, every mode
     - 64.6 fF (``bit_bank[0].bank.macro/B_DOUT[10]``)
     - 64 fF
   * - electrical
     - fanout, every mode and corner
     - 16 at three pins, among them the clock buffers ``clkbuf_0__35188_`` and
       ``clkbuf_0__35189_``
     - 8
   * - antenna
     - nets
     - 3 nets (worst ratio 495.53 on Metal3)
     - 200
   * - rtl
     - final netlist against the RTL over random cycles
     - ``fb_avail``, 1,784 of 8,899 register next states, 392 of 4,720 macro inputs
     - no difference
   * - own clock report
     - ``clk`` insertion and skew, slow corner, every mode
     - 3.888 ns and 1.241 ns
     - 3.0 ns and 0.6 ns

* Fifteen of the setup misses are the first registers of chains 0 to 14, reached from
  ``scan_in`` through the delay cells that hold in shift needs at the chain heads. The
  functional budget of the idle scan pins counts from the mean register arrival, so those cells
  cost setup in function (worst -0.954 ns from ``scan_in[7]``). The other six are ``enc_tvalid``
  into two clock gates and the ``enc_tready`` register (worst -0.195 ns), and the lanes' read
  data from the cell banks into the lane readers (worst -0.084 ns). Hold, recovery and removal
  are met in every mode and corner.
* The rtl check finds its differences over random cycles, while the equivalence check and the
  testbench on the final netlist pass.
* The route has no violation, no short and no open, and the GDS passes DRC and LVS. Sign-off ran
  the kit's main layout rules only, because the block has over 10,000 cells, and did not check
  density.
* The own checks on run r19's final database pass otherwise: the floorplan and scan targets,
  scan shift through all 16 chains, memory BIST and the four-state reset on the final netlist,
  and the well rules of the back-to-back cell banks.
* ``scan_en`` is held constant in every mode's constraints and is not timed.
* At ``LANES`` = 2 the block writes up to two blocks ahead into four cell slots, and
  alternating 256-QAM and QPSK blocks give 999 cells per lane per 1000 clocks on the RTL in
  bench run ``mixed`` (sign-off bench of run r19). A QPSK block still waits when nothing could be written
  ahead of it, as the first one does and one that follows a run of 256-QAM blocks. At
  ``LANES`` = 1 the block keeps two cell slots, so every block of a lower modulation after a
  higher one makes the output wait.
