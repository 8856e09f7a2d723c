Runs r07 and r08: the banks' shared nets and a route to twelve iterations
=========================================================================

These runs took the RTL of commit bc19283 (synthesis of run r06, reused) through a new
floorplan and placement, to find why run r06 left 2,058 pins over the slew limit and
missed setup by 3.47 ns after routing. Run r07 is the flow of commit 015616b with a second
design-rule repair after placement; run r08 adds the channel buffers of commit b2954df; run
r08g is run r08's tree database routed with the repair of commit e727a1b at global route.
Placement and the tree ran on eight threads, global routing and the detailed route on
three and seven.

Cause in run r06
----------------

The placement report of run r06 already listed 1,529 pins over the slew limit. The bit banks
share their address, write-data and bit-mask nets, and the legalisation stage's
repair_design, which builds fanout trees in the same pass that checks slew, left each of
them on one sg13g2_buf_1 over 1.4 mm of the bank column. With placement parasitics the
timer read 2.73 ns at ``bit_bank[0].bank.macro/A_BM[16]`` against the banks' 0.595 ns, and
sign-off read 6.95 ns on the extracted route. A second repair_design on the same database
inserted 613 buffers on 389 nets and left 11 pins over the limit.

Run r07: a second repair pass
-----------------------------

With the second pass in the placement repair step (and a 20% slew and capacitance margin),
global routing after the tree ended with 1,559 overflows after five iterations, against 534
in run r06::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          333963        166315           49.80%             0 /  3 / 522
    Metal3          556967        344346           61.83%             4 /  1 / 183
    Metal4          436520        121855           27.92%             0 /  5 / 434
    Metal5          559068        170597           30.51%             5 /  1 / 420
    Total          1886518        803113           42.57%             9 / 10 / 1559

Of these, 1,016 lay over the bit banks (707 vertical). The new buffers stood on the Steiner
trees of the shared nets, in the channels, and the tree joined them upright across the banks
between, where Metal1 to Metal4 are blocked. The run stopped before detailed routing.

Run r08: a buffer at each channel's mouth
-----------------------------------------

flow/bank_fanout.tcl now splits each net that reaches bank pins in more than one channel:
each channel gets an sg13g2_buf_4 at its mouth, outside the bank column and its halo, that
drives only that channel's bank pins. After global placement it placed 378 buffers on 118
shared nets. ``make grt-place`` on the repaired placement then ended with no overflow after
its 30 iterations (run r06's route at 30 iterations: 149).

The tree (``make clock-report``, placement parasitics)::

    | mode | corner | insertion min / mean / max (ns) | skew (ns) | SRAM advance (ns) |
    | func | slow   | 2.914 / 3.341 / 3.855           | 0.940     | -0.256 to 0.247   |
    | func | fast   | 1.578 / 1.779 / 2.074           | 0.496     | -0.112 to 0.099   |

Shift and capture read as func. The slow corner still misses the 3.0 ns insertion and
0.6 ns skew caps. The latest register is ``pairs.copy_queues[1].bank[0].queue[3][10]``,
behind its group gate, two further levels, an inferred clock gate and four more levels.
The tree builder's delay buffers balance the group trees by adding depth.

Global routing after the tree ended with 358 overflows after five iterations (Metal2 129,
Metal3 72, Metal4 59, Metal5 98), in 206 s. Its estimate read a worst setup slack of
-0.79 ns (TNS -60.93 ns) and 220 pins over the slew limit, most of them bank data pins
behind the channel buffers, whose fast-corner limit is 0.38 ns.

Run r08g: design-rule repair at global route
--------------------------------------------

flow/grt_repair.tcl, sourced after global routing, repaired design rules once more on the
global route's wires: 200 buffers on 208 nets took the slew misses from 220 to 22 and the
capacitance misses to none, in 75 s with the legalisation and the incremental route.

The detailed route ran its thirteen iterations in 62 minutes on seven threads::

    iteration   0      1      2      3      4      5      6     7     8     9    10    11    12
    violations  47944  20177  19195  3937   1744   1213   1006  889   868   823  563   504   485

The last 485 are 362 shorts and 53 spacing markers on Metal2 and Metal3 and 82 on Metal4,
densest in the southwest corner between x = 750 and 1000 um below y = 200 um, where
the APB registers and the mode table sit at 71% cell density against 43 to 65% elsewhere.
The flow's final report read a worst setup slack of -1.85 ns (TNS -123.80 ns), 75 slew
and 8 capacitance misses. Its worst path runs from ``pairs.copy_queues[1].bank[0].half``
through six sg13g2_buf_1 fanout buffers and an sg13g2_nor2_1 driving 0.15 pF to
``lane[1].cell_bank[2].bank.macro/A_DIN[23]``: the routed channel nets cost more than the
tree stage's estimate had shown, and no timing repair ran after the tree. Run r10 repairs
timing at global route as well.

Post-route repair trial
-----------------------

A post-route repair in the fill stage was tried on a copy of run r06's route: extraction,
repair_design, repair_timing, legalisation of the new cells only, and a new route of the
2,408 changed nets. On the extracted route it took the worst setup slack from -2.38 ns to
-0.39 ns and the slew misses from 1,886 down, with 25 hold buffers. The detailed route then
stopped with 16 non-orthogonal wires at bank pins (DRT-1010), so the flow repairs at
global route instead and antenna repair does not run after the route.

Sign-off of run r08g
--------------------

``signoff run signoff/yacuiba_bicm.toml -j 7 -D power=func`` on run r08g's final database
(build/r08g/signoff/yacuiba_bicm-func), with the kit's extra layout rules left out::

    SIGNOFF FAIL yacuiba_bicm-func (not signed off): 20 passed; failed: rtl, crossings, record;
    open: routing, antenna, drc, lvs, slack, clocks, electrical

The crossing check now passes on its own; it failed only because its pending row had
nothing left under it. The record check had no row in runs/signoff.csv. The rtl check
found no partner for 513 registers of the RTL and read 1,611 registers and 1,482 bank
inputs as different, while equiv proved the same netlist equal, register by register, to
the synthesised netlist of run r06, which passed rtl again on run r06's layout
(build/signoff/r06f-rtl). On run r10 rtl passes; the cause was not found. The worst items::

    setup/func/slow      -2.6125 ns, pairs.copy_queues[1].bank[0].half to lane[1].cell_bank[2] A_DIN[23]; 998 endpoints
    recovery/func/slow   -1.1554 ns, core_reset.second_stage to pairs.copy_queues[0].bank[1].count[1]; 173 endpoints
    hold/func/fast       -0.12551 ns, reader.bank_rd_addr[5] to bit_bank[1] B_ADDR[5]; 46 endpoints
    hold/shift/slow      -0.15829 ns, apb_pwdata[17] to registers.request_data[17]/D; 7 endpoints
    hold/shift/fast      -0.089808 ns, registers.apb_prdata[16] to registers.mode_table[242]/SCD; 15 endpoints
    slew/func/slow       131 pins, worst _65290_/B 3.847 ns (limit 2.507)
    capacitance          45 pins at slow, worst output5030/X 372.4 fF
    clock slew           7 of 6,518 pins, worst 223.83 ps at typical
    antenna              503 nets
