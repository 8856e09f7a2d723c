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
