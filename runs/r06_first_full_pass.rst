Run r06: first full pass to GDS and sign-off
============================================

This run rebuilt the flow from synthesis on the RTL of commit bc19283 with the flow of commit
35fc5d5 and later (fenced channels, the cell-bank column at its own pitch, a tree buffer every
250 um, the APB test clock balanced by hand), and took it through routing to a GDS and a full
``signoff`` run. Placement and the tree ran with ``make place-repair check-floorplan cts`` on
six threads (build/r06). The route started from that tree database in copies of the folder,
because the first global routes stopped on antenna diodes (see Global route). It is the
first pass, run to show every class of violation, and it is not clean.

.. image:: images/placed_r06.png
   :width: 600

Floorplan and placement
-----------------------

check_floorplan.py passed every check. The figures that changed from r04::

    PASS utilisation: 53.81% of the core (target 53 +-1)
    PASS aspect: core 2551.7 x 1595.2 um, 1.600:1, long side east-west
    PASS RM_IHPSG13_2P_256x32_c2_bm_bist channels: channels 93.61, 93.61, 93.61, 93.61 um
    PASS RM_IHPSG13_1P_256x64_c2_bm_bist channels: channels 157.16, 157.16, 157.16, 157.16 um
    PASS bank spacing: 0 pairs closer than two halos, other than backs that abut
    PASS fence channel_7: 512 members, 0 outside, 0 other cells inside

After placement repair, with the flow SDC (``make timing-place``)::

    Timing: slow corner, 3_place.odb
    worst slack max -0.043
    tns max -0.18
    worst slack min 0.027

    Timing: fast corner, 3_place.odb
    worst slack max 2.049
    worst slack min 0.021

The static drop at placement (``make ir-place``), scaled to an estimated 100 mW from 34.8 mW
of vectorless power, is 14.66 mV on VDD and 15.37 mV on VSS against the 17.3 mV budget.

Clock tree
----------

The tree builder's repair left setup at 0.000 ns and hold at +0.050 ns with the flow SDC,
after 523 hold buffers. The APB balance removed the tree builder's delay chain and added
three buf_2 stages (APB mean arrival 3.443 ns against the core registers' 3.442 ns).
``make clock-report`` on the tree database, placement parasitics::

    | mode    | corner | insertion min / mean / max (ns) | skew (ns) | SRAM advance (ns) |
    | func    | slow   | 3.073 / 3.487 / 3.871           | 0.798     | -0.145 to 0.312   |
    | func    | fast   | 1.650 / 1.860 / 2.210           | 0.560     | -0.058 to 0.168   |
    | shift   | slow   | 3.073 / 3.487 / 3.871           | 0.798     | -0.145 to 0.312   |
    | shift   | fast   | 1.650 / 1.859 / 2.210           | 0.560     | -0.059 to 0.167   |

Capture reads as shift. The scan modes now match func, so the APB branch is mended, but the
slow corner misses the specification's 3.0 ns insertion and 0.6 ns skew. The worst clock slew,
0.825 ns, is at the input of a leaf buffer of bank lane[0].cell_bank[0], where a 250 um tree
segment ends.

Global route
------------

With thirty congestion iterations the global route took 74 minutes and left 149 overflows.
Antenna repair then placed 134 diodes beside the wrappers' pins inside the channel fences,
where the legaliser keeps the rows for the fences' members, and the run stopped (DPL-0036).
The fences are now removed before global routing. With five iterations the route took 7
minutes and left 534 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          333963        165050           49.42%             1 /  3 / 209
    Metal3          556967        330686           59.37%             4 /  1 / 110
    Metal4          436031        112830           25.88%             2 /  3 / 59
    Metal5          556651        154123           27.69%             4 /  0 / 156
    Total          1883612        762689           40.49%            11 /  7 / 534

With the fences gone the repair placed all 576 diodes, but its own rerouting round the
remaining overflows had not ended after 30 minutes, so antenna repair now waits for the
detailed route.

Detailed route
--------------

Two detailed routes started from the same global route database, both on the flow's
settings. The one left to converge (build/r06d, six threads) went from 42,910 violations after
its first iteration to 19,477, 17,626, 3,480, 908 after the ninth and 271 after the
seventeenth, and was still running when this pass was recorded. A copy stopped after five iterations (build/r06f, nine threads,
``DETAILED_ROUTE_END_ITERATION=4`` and no antenna repair on the command line), left 1,706
violations, and is the database that the rest of this record reads. Its final stage (fill
without decap cells, final report, GDS merge) took 5 minutes.

.. image:: images/routed_r06.png
   :width: 600

The picture is the flow's final-report view of the routing with the router's markers, scaled
down with ImageMagick. The README shows the GDS as drawn by ``make routed-picture``.

The flow's own final report, with the stage's constraints, read a worst setup slack of -2.38 ns
(TNS -403.93 ns).

Clock tree after routing
------------------------

``make clock-report`` on 6_final.odb with the hand-off SPEF (nominal RC at every corner)::

    func     slow  FAIL insertion_min=2.516 insertion_mean=3.094 insertion_max=3.518 skew=1.001
    func     fast  PASS insertion_min=1.257 insertion_mean=1.482 insertion_max=1.740 skew=0.483
    shift    slow  FAIL insertion_min=2.516 insertion_mean=3.094 insertion_max=3.518 skew=1.001
    shift    fast  PASS insertion_min=1.257 insertion_mean=1.482 insertion_max=1.740 skew=0.483

Own checks on the final netlist
-------------------------------

``make scan-sim``, ``make mbist-sim`` and ``make reset-sim`` with ``SIM_ODB=6_final.odb``::

    scan-sim PASS in 41 s
    mbist-sim: stuck run as expected
    mbist-sim PASS in 35 s
    reset-sim: tied (must fail) as expected
    reset-sim PASS in 25 s

``make views`` wrote every hand-off view from the final database into build/r06f/views.

Sign-off
--------

``signoff run signoff/yacuiba_bicm.toml -j 8 -D power=func -D results=build/r06f/results/...``
(build/signoff/r06f-func)::

    PASS lock, design, size, structure, equiv, placement, bench (16 of 16), parasitics,
         corners, coverage, grid, gatesim (24 of 24), constrained, exceptions, sdc, power,
         macros, ir, rtl, mutants
    FAIL crossings    8 of 9 items
    FAIL antenna      0 of 1 items
    FAIL electrical   1 of 28 items
    FAIL slack        52 of 63 items
    FAIL clocks       15 of 18 items
    FAIL routing      4 of 15 items
    FAIL lvs          10 of 11 items

The worst item of each failing check::

    fail setup/func/slow_1p08V_125C: -3.472 ns, writer.bank_wr_mask[16]$_DFFE_PN0P_/Q to
         bit_bank[5].bank.macro/A_BM[16]; 1611 of 15988 endpoints miss
    fail recovery/func/slow_1p08V_125C: -1.4041 ns, core_reset.second_stage to
         registers.mode_table[120]/RESET_B; 264 of 3673 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.17917 ns, registers.apb_prdata[24] to
         registers.mode_table[541]/SCD; 22 of 13192 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.019684 ns, reader.row_main[71] to
         reader.bank_rd_en[2]/SCD; 7 of 15168 endpoints miss
    fail output_hold/shift/fast_1p32V_m40C: -0.016822 ns, 17 of 104 apb_prdata outputs
    fail slew/func/slow_1p08V_125C: 2058 pins over; worst bit_bank[1].bank.macro/A_BM[16]
         6.947 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 167 pins over; worst fanout8878/X 826.6 fF
    fail fanout/func/slow_1p08V_125C: clkbuf_0__33696_/X 16 (at most 8)
    fail slew/func/typ_1p20V_25C (clocks): 189.78 ps (at most 150) at
         memory_test.bist[4]/CLK; 18 of 6518 pins over
    fail antenna nets: 596 nets, worst ratio 427.56 on Metal4 (at most 200)
    fail routing shorts: 1018; rules: Short Metal3 684, Short Metal2 455, Short Metal4 183,
         Metal_Spacing Metal2 125, Short Metal5 26, Metal_Spacing Metal4 22, others 18
    fail lvs shorts: 36
    fail qualified/*request_addr: scan_out[15] takes registers.request_data

Hold in the scan modes passes at the slow corner everywhere but on the scan links into the
mode table, and every shift and capture setup passes (+2.24 ns at slow). The static drop at
the 256-QAM workload passed: 7.13 mV (0.66%) on VDD and 8.32 mV (0.77%) on VSS against 1.6%.

The shift workload ran as its own variant, ``-D power=shift --only power,ir``
(build/signoff/r06f-shift), once its bench run took the tester's 20 ns period. The first try
stopped with an error because the run's period was the functional one. With the 20 ns period
it passed: 14.404 mW, and a static drop of 1.29 mV (0.12%) on VDD and 1.31 mV (0.12%) on VSS.

DRC
---

The deck ran in seven parts. Five had ended, and two were still running after 45 minutes,
when this pass was recorded, so the run's last line (its verdict) is not on record. Read from
the finished parts' reports in build/signoff/r06f-func/drc::

    front   0 markers
    back    4,368 markers: M5.b 4,246, M2.b 90, M4.b 18, M3.b 6, M4.e 6, M3.a 2
    wells   1,548 markers: NW.b1 1,548
    extra1, extra2, extra3, extra5   0 markers

The M5.b markers are Metal5 notches 0.20 um wide and 14.6 um long, repeated at the 84.36 um
pitch of the TopMetal1 straps where they cross the Metal5 straps: a fault of the grid that
flow/pdn.tcl builds. The NW.b1 markers lie within the outlines of the eight cell banks.

What to do next
---------------

- Let the detailed route converge (build/r06d had 271 violations after seventeen
  iterations), then repair antennas, and repair design rules and timing after routing by a
  scripted ECO on the routed database.
- Buffer the bit-mask nets that fan out to all eight bit banks, and the reset fan-out to the
  mode table, before routing.
- Mend the Metal5 notch in the grid and read the NW.b1 markers against the cell bank's own GDS.
- End every scan chain on a clk register, and shorten the tree's segments where leaf
  buffers see over 150 ps of slew.
