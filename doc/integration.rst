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

The block is not signed off yet. Its layout figures below come from run r14, the latest routed
layout with a full set of views, built from commit 10e67fc with the RTL of commit ebe422c.
Run r14 has two cell slots, pairs the cell banks by half in their channels and has no
post-route ECO stage. The present commit has four cell slots, pairs the banks by parity and
repairs the routed design in ``make eco`` before the final stage, so a layout built from it
will replace run r14's figures. ``make views`` writes every view again from the committed
files, and each figure names the run that gave it.

Outline and pins
----------------

The abstract (``yacuiba_bicm.lef``) is a ``CLASS BLOCK`` macro of 2571.84 x 1617.84 um in run
r14. Its signal pins sit on the edges that face their partners.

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
tap centres of run r14 are given below (y = 1612.84 um for all).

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
``scripts/check_topmetal2.py``, which found none in run r14. TopMetal2 and its rules, among them
the kit's TM2.bR spacing of wide parallel lines, are therefore yours alone.

The specification allows a static drop of 2% of 1.08 V per rail at 1.25 times the workload's
power, at the slow corner, from the ten taps down. The drop in your TopMetal2 adds to this and
belongs to the chip's budget. Static drop is linear in current, so the figure at 1.25 times the
power is the measured drop times 1.25.

.. list-table:: Static drop per rail, slow corner, run r14
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Rail
     - Drop (mV)
     - Drop (%)
     - At 1.25 x power (%)
     - Sign-off run
   * - sustained 256-QAM
     - 110.70
     - ``VDD``
     - 10.00
     - 0.928
     - 1.160
     - yacuiba_bicm-func
   * - sustained 256-QAM
     - 110.70
     - ``VSS``
     - 10.30
     - 0.955
     - 1.193
     - yacuiba_bicm-func
   * - shift with random fill
     - 16.75
     - ``VDD``
     - 1.79
     - 0.166
     - 0.208
     - yacuiba_bicm-shift
   * - shift with random fill
     - 16.75
     - ``VSS``
     - 1.80
     - 0.167
     - 0.208
     - yacuiba_bicm-shift

Each figure is from the ``ir`` check of the named sign-off run of run r14, which feeds each rail
at its five taps. ``make views`` collects them into ``ir/ir_summary.txt`` and draws a drop map
of each rail (``ir/ir_func_VDD.png`` and so on, the worst drop in each 8 um square from blue at
the least to red at the most). In the 256-QAM workload the worst drop lies at the east edge of
the centre, at the mouth of one of lane 0's cell-bank channels (near x = 1750 um,
y = 527 um). In shift it lies among the clock buffers of the south strip (near x = 1190 um,
y = 70 um). Both places are far from the taps on the north edge.

Run r14 carries the two-slot RTL, in which a lane reads its cell bank for every pair. The
four-slot RTL reads each row once, so its power and drop differ and are not measured yet.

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

.. list-table:: Insertion and skew, run r14
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Insertion min / mean / max (ns)
     - Skew (ns)
   * - ``clk``
     - func
     - slow
     - 2.486 / 3.048 / 3.402
     - 0.916
   * - ``clk``
     - func
     - fast
     - 1.145 / 1.368 / 1.561
     - 0.417
   * - ``clk``
     - shift, capture
     - slow
     - 2.486 / 3.050 / 3.568
     - 1.082
   * - ``clk``
     - shift, capture
     - fast
     - 1.145 / 1.368 / 1.561
     - 0.417
   * - ``pclk``
     - func
     - slow
     - 1.209 / 1.455 / 1.742
     - 0.533
   * - ``pclk``
     - func
     - fast
     - 0.472 / 0.583 / 0.708
     - 0.236

These are the figures of ``scripts/clock_report.py`` on run r14's final database with the SPEF
views of each corner (``make clock-report CLOCK_ODB=6_final.odb`` with ``SPEF_SLOW`` and
``SPEF_FAST`` set). Capture reads as shift, because the same tree clocks both. At the slow
corner ``clk`` misses the specification's 3.0 ns insertion and 0.6 ns skew, in function and
further in shift and capture. The fast corner and ``pclk`` are within both. Run r14's tree is
therefore not the one to balance the chip's tree against.

The Liberty views carry the insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs. The table gives the earliest and the latest arc over rising and falling edges. The shift
views carry the same ``clk`` arcs as the functional ones.

.. list-table:: Clock tree arcs of the functional Liberty views, run r14
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ns)
     - Latest register (ns)
   * - ``clk``
     - slow
     - 2.150
     - 3.393
   * - ``clk``
     - typical
     - 1.435
     - 2.209
   * - ``clk``
     - fast
     - 1.011
     - 1.511
   * - ``pclk``
     - slow
     - 1.074
     - 1.592
   * - ``pclk``
     - typical
     - 0.652
     - 0.995
   * - ``pclk``
     - fast
     - 0.424
     - 0.648

The arcs differ from the clock report, most at the earliest ``clk`` arrival at the slow corner
(2.150 ns against 2.486 ns) and at the latest one in shift (3.393 ns against 3.568 ns). The
cause of that difference was not found. The clock report covers no typical corner.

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

You start the memory test on all 16 SRAMs by writing 1 to ``CTRL[1]``. The block completes the
block it is receiving, outputs every buffered block as the frame builder requests it, and then
runs March C-, which takes about 2600 ``clk`` cycles (estimate). Poll ``STATUS[0]`` until it
reads 0. ``STATUS[1]`` then reads 1, ``STATUS[2]`` tells whether any macro failed, and
``BIST_FAIL`` gives each failing macro (bits 7 to 0 the bit banks, bits 15 to 8 the cell banks).
Traffic resumes with every buffer empty if ``CTRL.enable`` is 1.

Scan test
---------

The block has 16 chains in four shift groups, with 8,136 scan flops in run r14. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]`` and belongs to group n div 4. Each group is clocked on
every fourth ``clk`` edge in turn, so no two groups shift together and the tester's supply
current stays low.

.. list-table:: Chains of run r14
   :header-rows: 1

   * - Group
     - Chains
     - Lengths
   * - 0
     - 0 to 3
     - 518, 519, 518, 519
   * - 1
     - 4 to 7
     - 512, 512, 512, 512
   * - 2
     - 8 to 11
     - 484, 484, 484, 485
   * - 3
     - 12 to 15
     - 519, 519, 519, 520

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
#. A full load takes the longest chain's length times four edges, 2080 tester cycles in run r14.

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

.. list-table:: Scan pins against the ``clk`` pin, shift Liberty views of run r14
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - ``scan_in`` setup, worst chain
     - 2.96
     - 1.06
   * - ``scan_in`` hold, worst chain
     - -1.60
     - -0.62
   * - ``clk`` to ``scan_out`` at 1 fF, earliest to latest
     - 3.16 to 5.18
     - 1.43 to 2.10

With the shift SDC view on run r14's database and SPEF views, every tester pin meets its
budget, the release of ``rst_n`` and ``presetn`` included. Capture gives the same figures.

.. list-table:: Worst slack in shift against the ``clk`` pin, run r14
   :header-rows: 1

   * - Pins
     - Setup or recovery, slow (ns)
     - Hold or removal, slow (ns)
     - Setup or recovery, fast (ns)
     - Hold or removal, fast (ns)
   * - ``scan_in``
     - 8.44
     - 1.40
     - 10.55
     - 0.44
   * - ``scan_out``
     - 5.95
     - 3.35
     - 9.46
     - 1.39
   * - ``rst_n``
     - 1.26
     - 0.91
     - 8.36
     - 0.25
   * - ``presetn``
     - 9.75
     - 1.25
     - 10.90
     - 0.54

``rst_n`` has the least margin. In scan mode the bypass carries it to every register, which
leaves 1.26 ns of recovery at the slow corner, and its removal at the core reset synchroniser
keeps 0.25 ns at the fast corner.

Timing views
------------

``make views RESULTS=<results folder>`` writes every view of a routed database into
``build/views``, each in an OpenROAD session of its own. The views listed here were made from
run r14.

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
run r14 equal to sign-off's parasitics but for the date line.

The functional SDC counts the delays of the encoder, frame builder and APB ports from a
register near the mean clock arrival (``-reference_pin``), so it can be read only with the
block's netlist and SPEF. It counts the idle scan data pins from the ``clk`` pin with a 1.0 ns
budget, since the chip holds them in function. The shift and capture SDCs count the tester pins
from the ``clk`` pin, as the specification's limits do, and the other ports from the mean
arrival.

``make views`` writes the constraints of the checkout that it runs in. Run r14's views carry
those of its own commit, in which the functional SDC still counted the idle scan pins from the
mean arrival and bounded the held APB request word at 7.0 ns. The present constraints count
those pins from the ``clk`` pin and bound the request word at 14.0 ns, because the core reads it
only at the third ``clk`` edge after the synchroniser's first stage takes its toggle.

Known limits
------------

* Run r14 is not signed off. Its sign-off run yacuiba_bicm-func reads a setup miss of
  0.998 ns at the slow corner on 35 endpoints (TNS -8.54 ns). The worst paths are the held APB
  request word under run r14's 7.0 ns bound, the mode-table lookup from
  ``control.mode_channel`` to ``registers.mode_entry`` (-0.72 ns), and the idle ``scan_in``
  pins in function (-0.43 ns), which the present constraints count from the ``clk`` pin. Run
  r14 was not timed with the present constraints. Hold, recovery and removal are met in every
  mode and corner.
* Run r14's route has no violation and passes DRC and LVS, but 388 nets break an antenna rule,
  since it predates the post-route ECO stage. 73 pins exceed the slew limit at the slow corner
  (worst 6.98 ns at a mouth buffer of a shared net), one clock buffer drives 32 loads, and in
  shift and capture one net carries 1,094 fF. The README lists every open item.
* Run r14's clock tree misses the insertion and skew limits at the slow corner (see Clocks),
  and 43 of its 8,138 register clock pins exceed the 150 ps clock slew limit at the typical
  corner (worst 422 ps).
* ``scan_en`` is held constant in every mode's constraints and is not timed.
* At ``LANES`` = 2 the block writes up to two blocks ahead into four cell slots, and
  alternating 256-QAM and QPSK blocks give 999 cells per lane per 1000 clocks in bench run
  ``mixed``. A QPSK block still waits when nothing could be written ahead of it, as the first
  one does and one that follows a run of 256-QAM blocks. At ``LANES`` = 1 the block keeps two cell slots, so
  every block of a lower modulation after a higher one makes the output wait. Run r14's layout
  carries the two-slot RTL, on which run ``mixed`` reads 723.
