Runs r16 to r18: cell banks paired by parity, the ECO stage and release 1.0
===========================================================================

Run r15 (commit 756c4fe, four cell slots) stopped at global route with 941 overflows along the
west edge of the cell-bank column. Reading the failed route showed the cause, and three runs
followed: a trial of the fix (r16), and two builds from clean checkouts, one without the
post-route ECO stage (r17) and one with it (r18), which is release 1.0.

Cause of run r15's overflow
---------------------------

Each channel of the east column held the even and odd bank of one half of one lane's copy.
A write port of the pair writer serves one parity and writes into either half, so its 64 data
and 64 mask nets reached two channels; the lane reader picks each parity's word from either
half, so its read multiplexer joined two channels as well. Global routing at five iterations on
run r15's tree showed the overflow at the mouths of the half-0 channels (x 1,700 to 1,900 um,
y 800 to 1,100 um and y 100 to 300 um), and the nets crossing the mouth of lane 1's half-0
channel rose from 344 (run r14) to 423, with inverters at one channel's mouth driving NOR4
gates inside it and OAI gates at the other channel's mouth 400 um away::

    _16257_ IN: _68451_ (sg13g2_nor4_1) @ 2417,983   OUT: _49882_ (sg13g2_o21ai_1) @ 1752,1482
    _16266_ IN: _68451_ (sg13g2_nor4_1) @ 2417,983   OUT: _49896_ (sg13g2_o21ai_1) @ 1156,1402

Most overflowing gcells (736 of 833) had no capacity at all: nets forced over the banks' west
ends, where Metal2 to Metal4 are blocked, because the corridor beside the column was full.

Fix
---

flow/macro_place.tcl now pairs each lane's banks by parity: banks 0 and 2 (even) share one
channel, banks 1 and 3 (odd) the next. A port's data and mask and a lane's read multiplexer
then stay inside one channel, and no write net fans out to two channels.

Runs
----

Run r16 (trial L7) took run r15's synthesis (commit 756c4fe) with the new pairing, in a work
folder of its own, up to the routed database. Global routing ended without overflow after its
thirty congestion iterations, and the detailed route converged::

    Metal3   558193   326077   58.42%   0 / 0 / 0
    Total   2238014   733987   32.80%   0 / 0 / 0
    Number of violations = 33358, 12071, 10706, 649, 146, 57, 52, 23, 23, 4, 3, 3, 0

Runs r17 to r19 each ran ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout into an
empty build folder, on six flow threads and eight sign-off threads:

- Run r17 (commit cb89c4f, no ECO stage) repeated run r16's layout exactly (same global-route
  figures and router counts). It was stopped in sign-off once run r18 was under way; the checks
  that had ended by then read antenna 260 nets and lock failed (see below).
- Run r18 (commit b2f9e89) added the post-route ECO stage. Its synthesis differed from run r17's
  by two alias buffers (Yosys does not repeat its buffer numbering exactly), so its placement
  and route differ slightly; its route converged after nine iterations.
- Sign-off's lock check failed on runs r17 and r18: the project's own functional entry for the
  scan pins had set ``against = "pin"``, a key that only the locked limits may set
  (``fail against: 1 files that are not locked set timing.port.against``). Commit 6bb81cc took
  it out again, and run r19, release 1.0, was built from that commit.

Run r19, release 1.0
--------------------

Run r19 took commit 6bb81cc from a clean checkout into an empty build folder
(``make signoff SIGNOFF_FLAGS=--record``, six flow threads, eight sign-off threads). Its
synthesis, floorplan, placement, tree and global route came out byte for byte as run r18's
(equal MD5 of every database up to 5_1_grt.odb), and its detailed route
and ECO stage gave the same databases again (equal MD5 of 5_route.odb, 5_4_eco.odb and
6_final.odb). The GDS files, written in each run, have different checksums.

The starting utilisation was 56.3%, and the global route used 32.8% of the tracks with no
overflow::

    Metal3   558193   326077   58.42%   0 / 0 / 0      (run r16)
    Total   2238014   733987   32.80%   0 / 0 / 0

The ECO stage's own extraction before and after its repairs read (slow corner, the flow's
constraints)::

    ECO: timing of 5_route.odb     worst slack max -1.017   tns max -9.83   worst slack min -0.080
    ECO: 48 slew and 3 capacitance violations
    ECO: estimated after repair    worst slack max 0.031    worst slack min 0.100
    ECO: detailed route took 989 s          (10,335 -> 0 violations)
    ECO: second antenna repair took 768 s   (1,616 -> 0 violations)
    ECO: timing of 5_4_eco.odb     worst slack max -0.205   tns max -0.68    worst slack min 0.075
    ECO: 0 slew and 0 capacitance violations

Sign-off
~~~~~~~~

The release run's verdict line (``make signoff``, sign-off run yacuiba_bicm-func)::

    SIGNOFF FAIL yacuiba_bicm-func (not signed off): 24 passed; failed: clocks; open: rtl, antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The clocks check failed rather than stayed open, because the port register skew item had no
pending row at commit 6bb81cc; signoff/pending gained that row after the run. The shift
workload's run (``--only power,ir``) ended ``SIGNOFF PARTIAL`` with both checks passed.
``signoff run signoff/yacuiba_bicm.toml --release`` on the same build, where an open row fails
too, read::

    SIGNOFF FAIL yacuiba_bicm-func (not signed off): 25 passed; failed: rtl, antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Against run r18's sign-off of the same databases, run r19 differs only in the lock item and in
the functional timing of the scan pins (see Setup below); every other item reads the same.

.. list-table::
   :header-rows: 1

   * - Item
     - Run r14 (two slots, pairs by half)
     - Run r19 (release 1.0)
   * - Setup, func slow
     - -0.9983 ns, 35 endpoints, TNS -8.54 ns
     - -0.954 ns, 21 endpoints, TNS -7.80 ns (15 at ``scan_in`` chain heads)
   * - Setup, ECO stage's extraction and flow's final report
     - -0.36 ns (final report)
     - -0.205 ns (ECO extraction), -0.016 ns (final report)
   * - Setup, shift and capture slow
     - +1.26 ns
     - +3.68 ns
   * - Hold, every mode and corner
     - +0.023 ns (func slow), +0.027 ns (scan modes fast)
     - +0.038 ns (output ``scan_out[8]``, func fast); +0.075 ns at registers
   * - Recovery and removal
     - met
     - met (recovery +0.32 ns, removal +0.21 ns)
   * - Router violations, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - Antenna nets
     - 388
     - 3 (ratios 496, 359 and 270 against 200)
   * - Slew, capacitance, fanout misses (func slow)
     - 73, 0, 1
     - 0, 1 (a bit bank's DOUT pin at 64.6 fF against 64), 3 (clock buffers at 16)
   * - Clock slew over 150 ps, typical
     - 43 pins, 422 ps
     - 22 pins, 215.5 ps (``registers.mode_table``)
   * - Port register skew, shift and capture slow
     - within 0.6 ns
     - 0.702 ns at ``control.reading_slot`` (2.49 ns against a mean of 3.193 ns)
   * - rtl check
     - fb_avail, 2,000 next states, 456 macro inputs
     - fb_avail, 1,784 next states, 392 macro inputs
   * - IR drop, 256-QAM workload
     - 0.95% (10.31 mV) at 110.69 mW
     - 0.995% (10.75 mV, VSS) at 97.65 mW
   * - Mixed and random rates (bench)
     - 723 and not run
     - 999 and 999
   * - Cells placed, cell area
     - 1,058,080 um2
     - 57,987 cells, 1,108,656 um2 (utilisation 64.5% with the macros)

The shift workload's run (``--only power,ir``) read 17.7 mW and a drop of 0.179% (1.93 mV on
VSS). The own checks of ``make signoff`` on the final database gave::

    FLOORPLAN CHECK PASS      (groups -3.2% to +4.2% of 8,491 scan flops, 8 channel fences clean)
    SCAN PASS: 16 chains
    MBIST PASS                (and the stuck-at run fails as it must)
    RESET PASS                (both netlists; the tied run fails as it must)
    PASS bank wells: no NW.b1 marker in 3 back-to-back pairs
    CLOCK REPORT FAIL

.. list-table:: Own clock report on the corner SPEF
   :header-rows: 1

   * - Clock, mode
     - Corner
     - Insertion min / mean / max (ns)
     - Skew (ns)
     - Result
   * - clk, func, shift and capture
     - slow
     - 2.647 / 3.391 / 3.888
     - 1.241
     - fails both caps
   * - clk, func, shift and capture
     - fast
     - 1.219 / 1.501 / 1.762
     - 0.543
     - passes
   * - pclk, func
     - slow
     - 1.040 / 1.280 / 1.561
     - 0.522
     - passes
   * - pclk, func
     - fast
     - 0.423 / 0.530 / 0.653
     - 0.230
     - passes

Run r14 read 2.486 to 3.402 ns and 0.916 ns for ``clk`` at the slow corner. The four cell
slots added 355 flops, and the tree's latest sinks moved out by 0.49 ns.

Cause of each miss
~~~~~~~~~~~~~~~~~~

- Setup. Fifteen of the 21 endpoints are chain heads (``scan_in[0]`` to ``scan_in[14]``,
  worst ``scan_in[7]`` at -0.954 ns). In shift the tester times ``scan_in`` from the ``clk``
  pin with no minimum delay, so the hold repair puts about seven ``sg13g2_dlygate4sd3_1`` in
  front of each first scan flop; in function the sign-off constraints time the same path from
  the mean register arrival (3.19 ns at the slow corner) plus 1.0 ns, and the delay cells no
  longer fit. Run r14 showed it at -0.43 ns, and run r18's sign-off, with the functional scan
  pins timed from the pin, did not. The flow and the ECO stage time the scan pins from the pin
  and never see it. Three more are ``enc_tvalid`` into two of the writer's clock gate enables
  and into ``enc_tready`` (-0.195 ns and less): a clock gate's enable is timed against its own
  clock pin, which the tree reaches before the registers. The last three are the lanes' read
  data into the lane readers' ``arriving`` registers (-0.084 ns and less). The ECO's repair
  estimated +0.031 ns on the changed nets and read -0.205 ns once extracted.
- Port register skew. ``control.reading_slot``, a register on a port path, is clocked at
  2.49 ns, 0.70 ns before the mean register arrival of 3.193 ns, in shift and capture at the
  slow corner. Function stays within the cap. Its cause was not traced; the clock report's
  slow-corner skew of 1.24 ns (below) is the same tree's spread.
- Clock slew. The mode table's registers in the south strip sit at the ends of 250 um tree
  segments.
- Electrical. The three clock buffers at fanout 16 are the root buffers of the trees behind
  three inferred clock gates, which the tree builder leaves above the kit's fanout limit of 8;
  the capacitance miss is a bit bank's output pin, whose load in the channel reads 64.6 fF
  against the pin's 64 fF limit.
- Antennas. Three nets were left after the ECO stage's two rounds.
- rtl check. The cause is in signoff/pending: synthesis merges registers with equal next
  states and the check finds no partner for them.

What was not run
~~~~~~~~~~~~~~~~

The kit's extra layout rules and density are left out of sign-off, as before. Antenna
repair on the flow's global route was tried on run r16's route and stopped with GRT-0232
after inserting 291 jumpers and 261 diodes; it stays off, and the ECO stage repairs
antennas. No run measured the block with the RTL of branch wip/rtlmerge.
