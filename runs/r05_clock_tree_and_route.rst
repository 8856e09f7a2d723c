Run r05: clock tree and a first route of the r04 placement
==========================================================

This run took a copy of run r04's database (RTL of commit bc19283, flow of commit 2b7d29c)
through the clock tree with ``make cts`` and then tried ``make route`` with the global route
allowed to end with congestion, six threads. It is kept for what it showed: the route could
not start on that floorplan, and the tree missed its caps. Run r06 answers both.

Clock tree
----------

``make clock-report`` on the tree database, placement parasitics::

    | mode  | corner | insertion min / mean / max (ns) | skew (ns) | clock slew (ns) |
    | func  | slow   | 3.584 / 3.913 / 4.365           | 0.781     | 0.460           |
    | func  | fast   | 1.792 / 2.020 / 2.373           | 0.581     | 0.382           |
    | shift | slow   | 3.584 / 3.946 / 7.153           | 3.569     | 0.460           |
    | shift | fast   | 1.792 / 2.033 / 3.380           | 1.588     | 0.382           |

Capture reads as shift. Two causes were found in the clock paths:

- The tree builder took the APB gate for a leaf and put 41 delay buffers ahead of it, to the
  depth of the group trees. In scan mode the APB registers then saw the gate, the clock mux and
  the whole pclk tree on top, 3 ns behind the core registers.
- With a buffer every 100 um each level of a group tree had two or three buffers in series,
  and the trees span the core, since each shift group has registers everywhere.

Five trees were built on the same placement to find the settings (each ``make cts`` and
``make clock-report``, three threads):

.. list-table::
   :header-rows: 1

   * - Tree settings
     - Insertion at slow (ns)
     - Skew at slow (ns)
   * - buffers every 100 um (flow default here)
     - 3.584 to 4.365
     - 0.781
   * - every 250 um
     - 3.147 to 3.825
     - 0.679
   * - every 250 um, clusters of 50 um
     - 3.147 to 3.825
     - 0.679
   * - every 400 um, clusters of 50 um
     - 3.092 to 3.856
     - 0.764
   * - every 250 um, levels balanced
     - 3.147 to 3.825
     - 0.679
   * - every 250 um, root buf_8, buffers 4 to 16
     - 3.036 to 3.957
     - 0.921

The flow now places a buffer every 250 um and rebuilds the APB branch after the tree
(flow/apb_clock_balance.tcl): it removes the delay chain, then adds buf_2 stages while they
bring the APB registers' mean arrival nearer the core registers' mean. On the 250 um tree it
removed 32 buffers and added 3, and shift mode then read as func: 3.147 to 3.825 ns, skew
0.679 ns at the slow corner. Neither meets the specification's 3.0 ns and 0.6 ns at the slow
corner; both do at the fast corner.

Global route
------------

With ten congestion iterations the global route ended after 26 minutes with 13,697
overflows, and the flow's incremental route after power recovery stopped the run (GRT-0116),
since the flow passes -allow_congestion only to its first route. A global route of the same
placement with thirty iterations (``make grt-place``) left 12,603::

    ('over_bank_east', 'Vertical') 6321
    ('over_bank_east', 'Horizontal') 2000
    ('over_bank_west', 'Vertical') 1804
    ('east_col_gap', 'Horizontal') 1084
    ('east_col_gap', 'Vertical') 608

Most nets with overflow over the cell banks joined cells in the two channels of one lane,
which lie on either side of two banks. The channels were open to any logic, and the placer had
put the lanes' read logic in them. The channel fences of run r06 keep each channel to its two
wrappers. A global route of a trial placement with those fences on the same floorplan still left 7,190 overflows over the
cell-bank column at the kit's adjustments (0.65, 0.5, 0.15) and 4,261 at 0.3, 0.3 and 0.1.
Those cell-bank channels, 127 um at the bit banks' pitch, could not carry two banks' write data,
masks and read data. In r06 that column spans the core with abutting pairs, and its channels
are 159 um.
