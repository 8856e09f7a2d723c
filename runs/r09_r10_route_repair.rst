Runs r09 and r10: scan link delays and repair at global route
=============================================================

Run r09 rebuilt the placement of run r08 with the scan stitch of commit bc44b29 (a delay cell
on each scan link between an APB register and a core register) and a hold margin of 0.1 ns,
on seven threads, and routed it as run r08g was routed. Run r10 took run r09's tree database
and routed it with the flow's timing repair at global route (commit 0de9e72), seven threads.
Run r10 is the block's current layout: its sign-off run is on record in runs/signoff.csv.
RTL of commit bc19283, synthesis of run r06.

.. image:: images/routed_r10.png
   :width: 600

Placement and tree (run r09)
----------------------------

``make timing-place`` on the repaired placement (shared by runs r09 and r10)::

    Timing: slow corner, 3_place.odb
    worst slack max -0.028
    tns max -0.05
    worst slack min 0.005

    Timing: fast corner, 3_place.odb
    worst slack max 1.962
    worst slack min 0.016

The stitch put 80 delay cells on links between the APB and core registers, and the floorplan
check now follows them along the chains. The shift groups hold 24.0%, 25.3%, 26.0% and 24.7%
of the 6,516 scan flops. The bank fan-out placed 378 buffers on 118 shared nets, as in run
r08. With the 0.1 ns margin the tree stage's hold repair inserted 826 buffers for 789
endpoints.

Global route
------------

Both runs' global route ended with 360 overflows after five iterations. Run r09 then repaired
design rules only (313 slew misses to 41); run r10 ran the flow's repair as well:
repair_design inserted 230 buffers on 240 nets, repair_timing found 340 setup endpoints and
385 hold endpoints, resized 128 cells and inserted 48 and 11 buffers, and the project's pass
after it took the slew misses from 41 to 18. The estimate then read a worst setup slack of
-0.24 ns (TNS -0.35 ns), against -1.78 ns in run r09 before its repair. The stage took 10
minutes.

Detailed route
--------------

Run r10's thirteen iterations took 80 minutes on seven threads::

    iteration   0      1      2      3     4     5     6     7     8     9     10   11   12
    violations  46917  20915  20097  4170  2211  1609  1276  1199  1121  1005  656  594  534

Run r09 ended at 498. The flow's final report on run r10 read a worst setup slack of
-1.05 ns (TNS -47.68 ns), 53 slew and 18 capacitance misses and no hold miss.

Sign-off
--------

``make signoff FLOW_WORK=build/r10 SIGNOFF_FLAGS=--record`` (eight threads) rebuilt nothing
before the final stage, ran the full sign-off on the sustained 256-QAM workload, power and
drop on the shift workload, and the own checks. Its crossing check failed only on the pending
row for run r06's chain end, which had nothing left under it; with the row removed, the
same run again (build/r10/signoff/yacuiba_bicm-func-final) ended::

    SIGNOFF OPEN yacuiba_bicm-func (not signed off): 23 passed; open: routing, antenna, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every other failing item is in signoff/pending. The figures::

    setup/func/slow       -1.7656 ns, pairs.copy_queues[0].bank[1].held[20] to lane[0].cell_bank[3] A_BM[51]; 674 of 15988 endpoints, TNS -230.6 ns
    recovery/func/slow    -1.0553 ns, core_reset.second_stage to pairs.copy_queues[0].bank[1].held[22]; 118 of 3673 endpoints
    hold/shift/fast       -0.02528 ns, registers.request_toggle to registers.request_sync.first_stage; 1 endpoint
    output_hold/shift     -0.006837 ns on 3 of 104 apb_prdata outputs at fast
    slew/func/slow        111 pins, worst _65290_/B 3.517 ns (limit 2.507)
    capacitance/slow      58 pins, worst output5052/X 394.8 fF (limit 300)
    fanout                2 wire buffers at 19 (limit 8)
    clock slew, typical   17 of 6,518 pins, worst 404.45 ps
    routing               343 shorts; 480 short and 54 spacing markers on Metal2 to Metal5
    lvs                   12 shorts
    drc                   M2.b 20, M3.b 1, M4.b 2, M4.e 1, M5.b 4
    antenna               521 nets
    ir                    VDD 0.70% (7.57 mV), VSS 0.70% (7.59 mV) at 91.75 mW
    ir, shift workload    VDD 0.12% (1.34 mV), VSS 0.12% (1.34 mV) at 14.47 mW

Passed: lock, design, size, structure, equiv, rtl, crossings, placement, bench (16 of 16),
grid, parasitics, corners, coverage (99.3% of lines, 99.1% of branches), constrained,
exceptions, sdc, power, ir, macros, gatesim (24 of 24), mutants (27 of 30, 18 of 20), goals
and record. The kit's extra layout rules were left out, as at a release of a
block over 10,000 cells. Sign-off does not check inside the kit's banks, so the well markers
that its copy of the banks shows are not counted; ``make bank-wells`` finds no NW.b1 marker
in the three back-to-back cell-bank pairs of the real layout.

On runs r08g and r09 the rtl check had found no partner for 513 registers of the RTL and read
1,611 registers as different, while equiv passed; on run r10 it passes. The cause was not
found.

Own checks
----------

From the same ``make signoff``::

    FLOORPLAN CHECK PASS
    scan-sim PASS in 33 s
    mbist-sim PASS in 22 s
    reset-sim PASS in 22 s
    | mode    | corner | insertion min / mean / max (ns) | skew (ns) | SRAM advance (ns) |
    | func    | slow   | 2.451 / 2.893 / 3.410           | 0.959     | -0.187 to 0.279   |
    | func    | fast   | 1.209 / 1.369 / 1.773           | 0.564     | -0.076 to 0.145   |
    | shift   | slow   | 2.451 / 2.894 / 3.410           | 0.959     | -0.187 to 0.280   |
    | shift   | fast   | 1.208 / 1.369 / 1.773           | 0.566     | -0.076 to 0.145   |
    CLOCK REPORT FAIL
    PASS bank wells: no NW.b1 marker in 3 back-to-back pairs (142 s)

The make target ended with exit status 2, since the clock report fails. Capture reads as
shift. The clock report reads the extracted SPEF of ``make views-spef``
(nominal RC at every corner); the slow corner misses the 3.0 ns insertion and 0.6 ns skew
caps.

Run r09
-------

Run r09's sign-off (build/r09/signoff/yacuiba_bicm-func) read setup -1.7354 ns (1,100
endpoints, TNS -496.4 ns), recovery -1.1762 ns, and hold -0.123 ns in every mode on scan links
such as ``lane[1].reader.slots[3][10]`` to ``lane[1].reader.pair_data[11]``, which the
repair at global route of run r10 mended. The scan links between APB and core registers no
longer appear among the hold misses.
