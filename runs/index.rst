Runs
====

Each row is one flow run that decided something. Timing is at the slow corner with ideal
clocks unless the stage is past the clock tree; hold is the worst of both corners. Area is the
standard-cell area without macros. For routed runs from r10 on, the setup cell gives the flow's
final report and sign-off side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cell area
   * - r01, r01_first_placement.rst
     - fb70177
     - legalised placement, no repair
     - -15.89 ns
     - -8334 ns
     - -0.58 ns
     - 6,951 (earlier grid)
     - not routed
     - 631,954 um2 (synthesis)
   * - r02, r02_placement_repair.rst
     - 25d72e4
     - placement repair, global route
     - -2.02 ns (functional -0.58 ns)
     - -193 ns
     - -0.003 ns
     - 15,000
     - not routed
     - 730,030 um2 (55% with macros)
   * - r03, r03_reference_placement.rst
     - bc19283
     - placement repair, func SDC timing
     - -0.90 ns (+0.077 ns after full repair)
     - -1.32 ns
     - 0.001 ns
     - not read
     - not routed
     - 731,889 um2 (55% with macros)
   * - r04, r04_full_repair.rst
     - bc19283
     - full placement repair
     - -0.178 ns
     - -0.71 ns
     - 0.001 ns
     - not read
     - not routed
     - 729,220 um2 (55% with macros)
   * - r05, r05_clock_tree_and_route.rst
     - bc19283
     - clock tree, global route stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 13,697 (ten iterations)
     - not routed
     - not read
   * - r06, r06_first_full_pass.rst
     - bc19283
     - GDS after five router iterations, full sign-off
     - -3.472 ns (sign-off, func)
     - -1117 ns
     - -0.179 ns (shift, fast)
     - 534 (five iterations)
     - 1,513 rule markers, 1,018 shorts
     - not read
   * - r07, r07_r08_shared_bank_nets.rst
     - bc19283
     - global route after the tree (stopped)
     - not read
     - not read
     - not read
     - 1,559 (five iterations)
     - not routed
     - not read
   * - r08g, r07_r08_shared_bank_nets.rst
     - bc19283
     - GDS after thirteen router iterations, full sign-off
     - -2.6125 ns (sign-off, func)
     - -444.9 ns
     - -0.15829 ns (shift, slow)
     - 358 (five iterations)
     - 485 router violations; 19 DRC markers, 7 LVS shorts
     - 878,640 um2 (sign-off)
   * - r09, r09_r10_route_repair.rst
     - bc19283
     - GDS after thirteen router iterations, full sign-off
     - -1.7354 ns (sign-off, func)
     - -496.4 ns
     - -0.123 ns (func and shift)
     - 360 (five iterations)
     - 498 router violations; 13 DRC markers, 3 LVS shorts
     - not read
   * - r10, r09_r10_route_repair.rst
     - bc19283
     - repair at global route, GDS after thirteen router iterations, full sign-off on record
     - flow -1.05 ns, sign-off -1.7656 ns (func)
     - -230.6 ns
     - -0.02528 ns (shift, fast)
     - 360 (five iterations)
     - 534 router violations; 28 DRC markers, 12 LVS shorts
     - 885,915 um2 (sign-off)
   * - r10t, route_grid_trials.rst
     - bc19283
     - global and detailed route trials on run r10's databases with narrow rail via stacks
     - not read
     - not read
     - not read
     - 0 (thirty iterations)
     - 33 after six router iterations (trial stopped)
     - not read
   * - r11, r11_r15_pin_timing_and_bank_registers.rst
     - bc19283
     - corner parasitics, scan-mode hold repair, density add-on 0.08; global route
     - -0.61 ns (placement)
     - -2.16 ns
     - +0.10 ns (shift, after repair)
     - 454 (five iterations)
     - not routed
     - not read
   * - r12, r11_r15_pin_timing_and_bank_registers.rst
     - ebe422c
     - registered bank inputs, core reset copies; global route (stopped)
     - -0.36 ns (placement)
     - -7.76 ns
     - +0.10 ns (shift, after repair)
     - 94,368 (hold buffers outside their channels)
     - not routed
     - not read
   * - r13, r11_r15_pin_timing_and_bank_registers.rst
     - ebe422c
     - bank pins held in their wrappers' fences; global route
     - -0.158 ns (placement)
     - -0.46 ns
     - +0.10 ns (shift, after repair)
     - 303 (five iterations)
     - not routed
     - not read
   * - r14, r11_r15_pin_timing_and_bank_registers.rst
     - ebe422c
     - narrow rail via stacks, GDS after a converged detailed route, full sign-off
     - flow -0.36 ns, sign-off -0.9983 ns (func)
     - -8.54 ns (sign-off)
     - +0.023 ns (func, slow)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 388 antenna nets
     - 1,058,080 um2 (sign-off, with repairs)
   * - r15, r11_r15_pin_timing_and_bank_registers.rst
     - 756c4fe
     - four cell slots; global route stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 941 (thirty iterations)
     - not routed
     - not read
   * - r16, r16_r19_parity_pairs_eco_release.rst
     - 756c4fe
     - run r15's synthesis with the cell banks paired by parity, to the routed database
     - not read
     - not read
     - not read
     - 0 (thirty iterations)
     - 0 router violations after twelve iterations
     - not read
   * - r17, r16_r19_parity_pairs_eco_release.rst
     - 756c4fe
     - clean build of commit cb89c4f without the ECO stage; stopped in sign-off
     - not read
     - not read
     - not read
     - 0 (thirty iterations)
     - 0 router violations; 260 antenna nets
     - not read
   * - r18, r16_r19_parity_pairs_eco_release.rst
     - 756c4fe
     - clean build of commit b2f9e89 with the ECO stage, full sign-off (lock failed on a toml key)
     - ECO extraction -0.205 ns, sign-off -0.195 ns (func)
     - -0.65 ns (sign-off)
     - +0.075 ns (fast)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 3 antenna nets
     - 1,108,656 um2 (sign-off, with repairs)
   * - r19, r16_r19_parity_pairs_eco_release.rst
     - 756c4fe
     - release 1.0: clean build of commit 6bb81cc, full sign-off with its record
     - ECO extraction -0.205 ns (scan pins from the pin), flow final report -0.016 ns, sign-off -0.954 ns (func)
     - -7.80 ns (sign-off)
     - +0.038 ns (output, func fast)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 3 antenna nets
     - 1,108,656 um2 (sign-off, with repairs)
   * - r20, r20_r26_clock_leaves_merged_registers.rst
     - e2a7b00
     - merged-register RTL on the release flow; stopped in the tree's legalisation (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not read
   * - r21, r20_r26_clock_leaves_merged_registers.rst
     - e2a7b00
     - gate clones with trees below them; global route did not converge (1,355 rule nets), stopped
     - -0.964 ns (tree stage)
     - not read
     - met (tree stage)
     - not converged
     - not routed
     - not read
   * - r22, r20_r26_clock_leaves_merged_registers.rst
     - 756c4fe
     - release RTL on run r19's placement, three starts stopped before routing
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - not read
   * - r23, r20_r26_clock_leaves_merged_registers.rst
     - 756c4fe
     - gate clones at the leaves and the leaf balance on run r19's placement, routed and signed off
     - ECO extraction -0.078 ns, sign-off -0.078 ns (func)
     - -0.08 ns (sign-off)
     - +0.091 ns (func fast)
     - 0 (thirty iterations)
     - 0 router violations after the ECO; DRC and LVS clean; 0 antenna nets
     - 1,105,759 um2 (sign-off)
   * - r24, r20_r26_clock_leaves_merged_registers.rst
     - e2a7b00
     - the same flow on the merged-register RTL, routed and signed off
     - ECO extraction -0.554 ns, sign-off -0.554 ns (func)
     - -0.83 ns (sign-off)
     - +0.078 ns (func fast)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,073,381 um2 (sign-off)
   * - r25, r20_r26_clock_leaves_merged_registers.rst
     - e7b0b48
     - make signoff from synthesis; layout lost to its own checks' rebuild, sign-off reports kept
     - ECO extraction -1.168 ns, sign-off -1.168 ns (func)
     - -1.99 ns (sign-off)
     - +0.042 ns (sign-off)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,105,519 um2 (sign-off)
   * - r26, r20_r26_clock_leaves_merged_registers.rst
     - e7b0b48
     - leaf pads beside the sinks, from the tree on run r25's placement; make signoff
     - ECO extraction -0.699 ns, sign-off -0.699 ns (func)
     - -1.71 ns (sign-off)
     - +0.026 ns (sign-off)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 1 antenna net
     - 1,100,771 um2 (sign-off)
   * - r27, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - clean checkout; ECO stage with the routed clock balance, antennas first and one repair pass; make signoff
     - ECO extraction -0.425 ns, sign-off -0.395 ns (func)
     - -0.758 ns (sign-off, 4 endpoints)
     - +0.009 ns (sign-off)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,117,820 um2 (sign-off)
   * - r28, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - run r27 with the second repair pass (commit 1b0b06d); make signoff
     - ECO extraction -0.190 ns, sign-off -0.190 ns (func)
     - -0.486 ns (sign-off, 3 endpoints)
     - +0.011 ns (sign-off)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,132,590 um2 (sign-off)
   * - r29, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - clock balance measured in scan mode (commit 0ed56ec) on run r27's route; stopped after the ECO preparation
     - ECO extraction -1.465 ns after the preparation; clock 2.356 to 2.925 ns
     - not read
     - not read
     - not read
     - not routed past the preparation
     - not read
   * - r30, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - register skew step (commit c4a4926) on run r29's preparation; stopped in the second repair pass
     - ECO extraction -0.520 ns after the first pass; clock 2.384 to 3.327 ns
     - -25.91 ns (ECO extraction, with the flow's scan-enable paths)
     - not read
     - not read
     - 21 slew and 4 capacitance pins after the first pass
     - not read
   * - r31, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - run r29's preparation with both repair passes of commit f83216c; make signoff
     - ECO extraction -0.027 ns, sign-off -0.027 ns (func)
     - -0.027 ns (sign-off, 1 endpoint)
     - +0.050 ns (sign-off)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,132,210 um2 (sign-off)
   * - r32, r32_r33_port_faults_clock_trim.rst
     - d922e71
     - make final from synthesis and make signoff on the mended RTL, flow of commit f83216c
     - ECO extraction +0.008 ns, sign-off +0.025 ns (func)
     - 0 (sign-off)
     - +0.084 ns (sign-off)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,101,092 um2 (sign-off)
   * - r33, r32_r33_port_faults_clock_trim.rst
     - d922e71
     - run r32's ECO database with the clock trim stage of commit f888cff; make signoff
     - trim extraction +0.008 ns, sign-off +0.025 ns (func)
     - 0 (sign-off)
     - +0.089 ns (sign-off)
     - 0 (thirty iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,101,143 um2 (sign-off)
   * - r34, r34_r35_push_hold.rst
     - 78ff42a
     - make signoff from a clean checkout of commit b429660 (flow on twelve threads)
     - ECO extraction +0.018 ns, sign-off +0.018 ns (func)
     - 0 (sign-off)
     - +0.068 ns (sign-off)
     - 0 (eight extra iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,095,790 um2 (sign-off)
   * - r35, r34_r35_push_hold.rst
     - 78ff42a
     - make signoff from a clean checkout of commit 0e8e86b; every database as run r34's
     - ECO extraction +0.018 ns, sign-off +0.018 ns (func)
     - 0 (sign-off)
     - +0.068 ns (sign-off)
     - 0 (eight extra iterations)
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - 1,095,790 um2 (sign-off)
   * - c1 to c3, clock_tree_trials.rst
     - bc19283
     - designed clock trunk on run r10's placement, tree and global route only
     - -0.005 ns (c3, after the tree)
     - -0.01 ns
     - +0.139 ns (c3, slow)
     - not read
     - not routed
     - not read
   * - e1, eco_trials.rst
     - bc19283
     - post-route ECO stage on run r10's route, timing and antenna sign-off
     - -1.012 ns (sign-off, func)
     - -30.2 ns
     - -0.023 ns (shift, fast)
     - not read
     - 414 shorts
     - not read
   * - e2, eco_trials.rst
     - ebe422c
     - post-route ECO stage on run r14's route, the stage's own extraction
     - -0.292 ns (ECO extraction, r14's constraints)
     - -0.70 ns
     - +0.076 ns
     - not read
     - 1 router violation
     - not read
   * - e3, eco_trials.rst
     - e7b0b48
     - a second ECO pass on run r26's repaired database, sign-off of routing, timing, clocks, antenna and electrical
     - ECO extraction -1.011 ns, sign-off -1.011 ns (func)
     - -6.14 ns (sign-off)
     - +0.023 ns (sign-off)
     - not rerun
     - 0 router violations; DRC and LVS clean; 0 antenna nets
     - not read
   * - e4, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - first preparation and one repair pass on a copy of run r26's route (commit e713aad)
     - ECO extraction -0.562 ns
     - -5.31 ns (ECO extraction)
     - +0.099 ns (ECO extraction)
     - 1 Metal5 overflow in the repair's incremental route
     - not signed off; 16 slew and 3 capacitance pins
     - not read
   * - e5, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - a second repair pass with 50% slew and capacitance margins on trial e4
     - ECO extraction -0.549 ns, all on the flow's scan-enable paths
     - -5.50 ns (ECO extraction)
     - +0.095 ns (ECO extraction)
     - not read
     - not signed off; 0 slew and 1 capacitance pin
     - not read
   * - e6, r27_r31_routed_clock_balance.rst
     - e7b0b48
     - a third repair pass on run r31's database
     - ECO extraction -0.549 ns (a gate enable net)
     - -2.59 ns (ECO extraction)
     - +0.065 ns (ECO extraction)
     - not read
     - not signed off; 0 slew and 1 capacitance pin
     - not read
