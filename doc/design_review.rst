Design review
=============

The architecture was reviewed against the requirements before design work, and reviewed again
once the specification stood. Each row gives a fault shown by a concrete case, its severity, the
fix or the reason for none, and the test or run that covers it. Rows R2-1 to R2-5 come from the
second review and give their status. Rows R3-1 to R3-7 come from the review of the four cell
slots with write-ahead, a later change of the architecture for mixed traffic.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - At 256-QAM with P = 0, output cells 1 to 4 must be input cells 2, 1012, 78 and 2023.
       Reading at L(k) gave cells 1024, 1, 1536 and 256, so no mode was bit-exact.
     - high
     - Pair q is written at slot L_r(q) with bit masks, and each lane reads its own copy in
       order.
     - model test of L0 first values, tb runs ``modes`` and ``workload``
   * - DR-2
     - QPSK at rate 1/2 took parity bits 7250 and 7275 for cell 3601, which needs bits 7202 and
       7203. Rates 1/3 and 2/5 also have their own demultiplexer tables.
     - high
     - The code rate is in the mode table. The bit path is specified per modulation and rate,
       and QPSK restores the natural parity order where the standard has no parity
       interleaving.
     - model test of the bit path per rate class, tb run ``modes``
   * - DR-3
     - QPSK at 29 degrees. For (-1 + j)/sqrt(2) the rotated I is -0.961, but a first-quadrant
       table with the I sign gave -0.276.
     - high
     - Per-axis tables of cos and sin times each magnitude, a sign from each axis bit, one
       adder and one rounding, the same in model and RTL.
     - model test of the rotation tables, tb run ``modes`` with rotation on and off
   * - DR-4
     - 256-QAM with requests every clock. Writing one half took the whole read time of the
       other, and cell 0's pair needs the block's last label.
     - medium
     - The write path runs at 1.25 x ``LANES`` pairs a clock or more. A register completes
       cell 0's pair. The rate is stated as 2025 cells per 1013 clocks.
     - tb run ``workload`` (``cell_rate_permille`` at least 995), rate assertion per
       modulation
   * - DR-5
     - 256-QAM and QPSK blocks alternate. At ``LANES`` pairs a clock the QPSK half takes 4050
       clocks to write against 1013 of reading, which gives 62.5% of the rate.
     - high
     - Fixed at ``LANES`` = 2 by four cell slots, two blocks in each bank, into which the pair
       writer runs up to two blocks ahead, with read priority at each bank (rows R3-1 to R3-7).
       At ``LANES`` = 1 a block fills a bank, two slots remain and the change still waits.
     - tb run ``mixed`` (``mixed_rate_permille`` at least 995, 999 measured)
   * - DR-6
     - Two TI blocks of 50 FEC blocks in a frame of 100. Block 50 is r = 0 and takes P = 0,
       but the header index gave P(50).
     - high
     - The mode table holds N and T, and r is derived from the header index.
     - model test of r (N = 100, T = 2, i = 50), tb run ``ti_boundary``
   * - DR-7
     - A completed core-register write is applied again when ``rst_n`` alone clears the core
       end. With ``presetn`` alone the core runs a transfer that nobody issued.
     - high
     - Either reset clears both ends of every handshake. A core-register access during core
       reset ends with ``apb_pslverr``.
     - tb runs ``reset_core``, ``reset_apb`` and ``reset_both``
   * - DR-8
     - BIST started over APB during 256-QAM traffic. BIST_EN rises while the macros are
       accessed, and afterwards requests return March patterns as cells.
     - medium
     - BIST runs only on a drained datapath, MEN is held low a cycle each side of BIST_EN
       edges, and the buffers are cleared after BIST.
     - tb run ``bist``, mid-traffic and idle, then bit-exact traffic
   * - DR-9
     - APB flops in scan mode behind the test mux and group gate 3 see 2.7 + 0.3 + 0.24 =
       3.24 ns, over the 3.0 ns insertion limit.
     - medium
     - The APB test clock has its own group-3 gate beside the APB logic. The skew budget is
       0.3 ns among flops with SRAM pins up to 0.3 ns ahead.
     - the project's skew and insertion script, every corner and mode
   * - DR-10
     - 64-QAM with Ncells 2700 and Nd 12. At ``LANES`` candidates a clock only 1.32 valid
       addresses come per clock.
     - medium
     - The generator steps at least 2 x ``LANES`` candidates a clock, which gives 2.64 valid
       addresses.
     - rate assertion at 64-QAM in tb run ``modes``
   * - DR-11
     - With shift groups fixed per unit, ``LANES`` = 1 removes at least 300 flops from group 3
       against a 5% window of about 60.
     - medium
     - A group parameter per register bank, set from the flop counts at the frozen ``LANES``.
     - the shift-group balance script in CI, seen to fail on an unbalanced input
   * - DR-12
     - The IR budget was set against 1.2 V. At 1.08 V the 19.2 mV budget gives 2.2%.
     - medium
     - A 17.3 mV budget at the slow corner, Metal5 at least 10% per rail, power corner slow.
     - sign-off IR drop for the 256-QAM and the shift workloads
   * - DR-13
     - ``enc_tready`` at 3.6 ns output delay with the full insertion delay added.
     - none
     - Not a fault. Port budgets count from the mean register arrival, so the path needs about
       4.5 ns of 7.142 ns.
     - sign-off constraint check and slack on the ``enc_`` ports
   * - R2-1
     - After an odd number of core writes, ``presetn`` alone clears the two core-end flops at
       slightly different times, and their XOR gives the running core a false write strobe.
     - high
     - Fixed. Each end is cleared asynchronously only by its own reset. The other reset is
       synchronised in as a clear that masks the strobe, and each reset lasts 200 ns.
     - tb runs ``reset_core``, ``reset_apb`` and ``reset_both``, four-state reset simulation
   * - R2-2
     - 256-QAM and QPSK alternate at ``LANES`` = 2. The QPSK half needs at least 2025 clocks
       of writes against 1013 of reading, so a pair of blocks takes at least 6075 clocks
       instead of 5063.
     - high
     - Fixed at ``LANES`` = 2 as DR-5. The writer runs two blocks ahead, so the QPSK block is
       written during the reads of the two blocks before it.
     - tb run ``mixed`` (``mixed_rate_permille`` 999, against 723 on the two-slot RTL)
   * - R2-3
     - Scan port delays against the mean register arrival hide 2.7 ns of insertion, so
       ``scan_in`` hold and ``scan_out`` valid time pass in timing but fail on the tester.
     - high
     - Fixed. The locked limits now time ``scan_*``, ``rst_n`` and ``presetn`` in shift and
       capture from the ``clk`` pin, and so do the shift and capture SDCs. The flow repairs
       the hold that this opens after the tree, on those constraints (``flow/scan_hold.tcl``).
     - sign-off slack in shift and capture, scan shift simulation on the final netlist
   * - R2-4
     - ``fb_req`` could mean a block or a group, and requests past a block's end were
       undefined, so cells could come late or be lost.
     - high
     - Fixed. ``fb_req`` takes one group per clock when ``fb_avail`` is high, with exactly 6
       clocks of latency. Otherwise it takes nothing and returns ``fb_valid`` = 0.
     - tb run ``backpressure``, request latency script
   * - R2-5
     - A block held in the buffer changes rotation when its channel's entry is written, since
       the mapper looked the entry up at output.
     - medium
     - Fixed. The whole entry is sampled at the accepted header and travels with the block.
     - tb run ``modes`` (its table-change case)

   * - R3-1
     - The writer on block k+2 in slot 3 writes word 132 of bank 2 in the clock in which lane 0
       reads word 1 of bank 2 for block k. A wrapper that ORs the two addresses writes word 133
       and drops the read. A merge behind the input register puts logic between the flop and
       the pins, and passing both enables gives the macro's write-through.
     - high
     - Fixed. The wrapper merges the two sides ahead of its input register with the read
       first (address from the read, WEN only without a read, REN from the read). The writer
       holds its port register for the clock from the same lane request, and the held write
       reaches the bank in the next clock.
     - assertions ``held_write`` and ``no_write_through`` in each ``sram_1p_256x64``, tb runs
       ``mixed``, ``modes`` and ``ti_boundary`` bit-exact, coverage of the hold branch,
       mutants
   * - R3-2
     - Cell 0's pair becomes pending at a port in a clock in which the lane reads that port's
       bank. If only the queue's pop is held, the port keeps its old entry, cell 0's half is
       marked written without being written, and output cell L_r(0) of that copy comes from
       block k-2. The 64-QAM upper half fails the same way.
     - high
     - Fixed. In a held clock the port register takes nothing, neither the queue head nor a
       half of cell 0's pair, and a half is marked written only in the clock in which its
       port register takes it.
     - assertions ``zero_low_loaded_check`` and ``zero_high_loaded_check`` in
       ``pair_writer``, ``make writer-test`` (``pair_writer`` alone against random reads,
       failing unless the case occurs, seen to fail with the marking rule of the case in
       ``make writer-test-self-test``)
   * - R3-3
     - The specification accepts ``LANES`` from 1 to 2, and the plan of the four slots stopped
       the RTL for any ``LANES`` other than 2, with no stated deviation.
     - medium
     - Fixed. The slot count follows ``LANES``: four slots at 2, two at 1 (one a half, words 0
       to 253). The mixed-traffic goal is met only at ``LANES`` = 2.
     - Verilator lint and a synthesis at ``LANES`` = 1, and ``make bench-lanes1``: the bench
       at one lane under Verilator on single-lane vectors from the model (smoke, modes,
       random, backpressure with the slot gap, BIST, the three reset runs and shift).
   * - R3-4
     - With cell slots holding blocks j-3 to j, block j+1 waits complete in one bit slot and
       block j+2 is still received into the other. The plan's "``enc_tready`` is low at the
       next header" could be read as the header of j+1 or j+2.
     - medium
     - Fixed. The plan and the interface say that two more blocks are received into the bit
       slots and that ``enc_tready`` is low from the header after those two.
     - a ``backpressure`` case of mixed blocks with a long request gap (to be added to the
       bench)
   * - R3-5
     - Every hold case was shown only by bit-exact runs, which show that no fault was hit but
       not that a hold happened. In 256-QAM traffic the writer hardly ever runs two blocks
       ahead.
     - medium
     - Fixed in part. The testbench sees only the ports and can't count holds, so the hold
       branch is held to the sign-off coverage, and cell 0's pair in a held clock, which no
       bench run is known to reach, has the unit test of R3-2. ``hold_once`` checks that no port
       is held two clocks in a row. The check that the lanes' pair positions differ by at
       most one is not written, because it spans both lanes and no signal of the top carries
       a lane's position.
     - assertion ``hold_once``, sign-off coverage, ``make writer-test``
   * - R3-6
     - The review table, the README, ``signoff/pending`` and the interface's BIST steps still
       described mixed traffic as a known limit and the cell buffer as two halves.
     - medium
     - Fixed. DR-5 and R2-2 are closed at ``LANES`` = 2, the interface speaks of cell slots,
       and the pending miss is removed.
     - tb run ``mixed`` against the locked goal ``bench_mixed_rate_permille`` of 995
   * - R3-7
     - Notes with two readings: the bit slot that the writer's next bits use, "slot" for four
       different things, a four-state slot table that the control can't see, the flag that
       frees a slot, the hold called an AND of two registers, lane 1 running ahead, the
       flops of the hold registers, and the window of run ``mixed``.
     - none
     - The plan now names the bit slot of block k-1. The RTL renames the address
       generator's outputs to positions and the lane's prefetch places to entries, and gives
       the cell-slot pointers their own names. The plan tracks busy or free only, frees a
       slot on ``fb_req`` with the registered ``ready_flags.eob``, states the hold and its
       path to ``dispatch_ok``, corrects lane 1's lead to one clock at a change from 256-QAM,
       and recounts the shift groups with the 256 hold flops. The bench's window runs from
       block 2 to block 10's first group, which covers blocks 2 to 9.
     - shift-group balance from synthesis, tb run ``mixed``
   * - S-1
     - The sign-off ``rtl`` check of run r14's final netlist found no partner for 734 RTL and
       89 netlist registers, and read ``fb_avail``, 2,000 next states and 456 bank inputs as
       different, while ``equiv`` and ``gatesim`` passed. Synthesis keeps one flop of each
       group with the same next state and drops constant and unread bits. Each cell bank kept
       16 of its 64 mask flops, one per nibble, and the writer's mask, the pair writer's upper
       entries, the address candidates, per-bank copies and values derived from the
       modulation were merged the same way.
     - medium
     - Fixed in the RTL. The cell bank mask is held per nibble and the bit bank mask per run of
       equal bits, each flop driving its pins. Every other equal, constant or unread register
       is removed or derived from the one that it repeats, intended copies carry ``keep``, and
       the state machines keep their codes. Only bit 3 of the twist registers stays constant.
     - synthesis of commit 2360be0, whose netlist holds a flop under the name of every RTL
       register but the twist bit, assertions ``whole_nibbles`` and ``mask_runs``, tb runs,
       coverage, mutants, ``make writer-test`` and ``make bench-lanes1``. The ``rtl`` check
       itself needs a new layout.
   * - S-2
     - Twelve 256-QAM blocks back to back on one channel at ``LANES`` = 2, index 0 but 304 in
       block 3, gave 994 cells per lane per 1000 clocks from block 2 to block 11. Block 3's
       write took 44 clocks longer than those before it, and the lanes waited that long,
       because the input and the lanes both take 1013 clocks a block and the push came at
       ``wr_done``.
     - medium
     - Fixed in the RTL. A block is pushed at ``wr_done`` but no sooner than 810 clocks after
       its launch, and the path stays busy until the push. A 256-QAM write that meets no read
       takes 669 to 762 clocks over every r.
     - tb test ``write_spread`` (both cases fail on the RTL before the hold), ``make
       write-time``, runs r34 and r35

Mixed traffic (DR-5, R2-2) runs at one cell per lane per clock at ``LANES`` = 2. At ``LANES`` = 1 a change to a lower modulation still makes the output
wait.
