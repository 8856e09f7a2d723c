# Yacuiba-BICM

Yacuiba-BICM is the bit-interleaved coded modulation stage of a multichannel DVB-T2 exciter.
It takes 16K LDPC codewords from the encoder over AXI4-Stream, applies the bit interleaver,
the bit-to-cell demultiplexer, rotated constellation mapping with the cyclic Q delay and the
cell interleaver, and returns one 12-bit I/Q cell per lane per clock to the frame builder on
request. It is one flat block in IHP SG13G2 at 140 MHz with 16 SRAM macros, an APB3 register
file on its own 50 MHz clock, memory BIST, and full scan in four staggered shift groups.
`LANES` = 2, so the block serves 32 channels of 8 MHz.

![routed layout, run r35](runs/images/routed_r35.png)

Release 1.0 is commit 6bb81cc, with its layout run r19 (runs/r16_r19_parity_pairs_eco_release.rst)
and the hand-off views that `make views` wrote from it. The latest layout is run r35, which
`make signoff SIGNOFF_FLAGS=--record` built and signed off from a clean checkout of commit
0e8e86b, the RTL of commit 78ff42a and the flow of commit b429660 (runs/r34_r35_push_hold.rst).
The commits after 0e8e86b change the documents and the run records only. Its sign-off verdict is

    SIGNOFF PASS yacuiba_bicm-func: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with signoff/pending empty, and every own check passes. Run r35 meets setup, hold, recovery and
removal in every mode and corner (setup +0.018 ns at func slow, hold +0.068 ns at func fast), is
routed with no router violation, is DRC and LVS clean, and passes the electrical limits, the
antenna rules, clock slew, port register skew, the drop and the clock report's insertion and
skew caps (2.483 to 2.952 ns and 0.469 ns for `clk` at the slow corner in every mode). The
block is flat, so its timing is the block's flat timing.

## Targets and measured results

Every figure is from run r35 (a clean checkout of commit 0e8e86b) unless the row says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained 256-QAM cell rate | at least 995 per mille | 999 in run `workload`; 999 in both cases of `write_spread`, with no wait from block 2 on; no wait over every r at every code rate and rotation on the RTL | signoff bench, runs `workload` and `mixed,write_spread`; `make write-time` |
| Mixed 256-QAM and QPSK rate | at least 995 per mille | 999 (random modes, channels and rates: 999) | signoff bench, runs `mixed` and `random` |
| Request to cells | at most 9 clocks | 6, asserted on every request | bench, every run |
| Bit-exact output, every channel mode | model | 12 bench runs (18 tests) pass on the RTL, the synthesised and the final netlist; 15 runs at `LANES` = 1 on the RTL | signoff bench and gatesim; `make bench-lanes1` |
| Equivalence with the RTL | every register and output | passes | signoff rtl |
| Die area | at most 4,161,000 um2 | 4,160,826 um2 (2571.84 x 1617.84 um, fixed) | signoff goals, own floorplan check |
| Setup after routing | met in every mode and corner | met, +0.018 ns at func slow; shift and capture +6.80 ns | signoff slack |
| Hold after routing | met in every mode and corner | met, +0.068 ns at worst (func, fast) | signoff slack |
| Static IR drop per rail, 256-QAM workload | 1.6% | 0.788% (8.50 mV, VDD) at 98.64 mW | signoff ir |
| Static IR drop per rail, shift workload | 1.6% | 0.157% (1.69 mV, VSS) at 16.02 mW | signoff ir, shift run |
| Shift groups balanced | within 5% | -1.4% to +1.1% of 8,209 scan flops | own floorplan check |
| Clock insertion, every corner and mode | at most 3.0 ns | clk 2.483 to 2.952 ns at slow in every mode, 1.060 to 1.320 ns at fast; pclk 1.077 to 1.433 ns at slow | own clock report on corner SPEF |
| Clock skew, every corner and mode | at most 0.6 ns | clk 0.469 ns at slow in every mode, 0.260 ns at fast; pclk 0.356 ns at slow | own clock report on corner SPEF |
| Port register skew | at most 0.6 ns | 0.249 ns | signoff clocks |
| Clock slew at register pins, typical | at most 150 ps | 139.67 ps at worst | signoff clocks |
| Router violations | none | 0 | detailed route, ECO stage, signoff routing |
| DRC, LVS | clean | clean | signoff drc and lvs |
| Antennas | clean | clean | signoff antenna |
| Slew, capacitance, fanout | Liberty and SDC limits | clean | signoff electrical |
| Coverage | 90% of lines and branches | 99.53% of lines, 99.47% of branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants |

## Status

| Item | State |
|---|---|
| Specification, interface, review | doc/plan.rst, doc/interface.rst, doc/design_review.rst |
| Reference model | model/, 125 pytest tests pass |
| RTL | complete at `LANES` = 2, 16 SRAMs, every bank input registered beside its bank, four cell slots with write-ahead and a push hold, no equal, constant or unread registers; runs r34 and r35 are its layouts |
| Bench | 12 sign-off runs holding 18 tests pass on the RTL and on run r35's synthesised and final netlists; coverage and mutants above their bars; each test runs alone at `LANES` = 1 (15 runs); `make write-time` sends every r of sustained 256-QAM |
| Flow | synthesis to GDS inside a fixed outline: cell banks paired by parity, fenced channels with the bank pins' hold buffers kept in them, a buffer at each channel's mouth on shared nets, wire estimates with sign-off's corner scaling, clock gates split into clones at their flops' clusters, a tree with a leaf balance, a hand-balanced APB test clock and a scan-mode hold repair, narrow rail via stacks, a global route that must end without overflow, repair at global route, fill without decap cells, and a post-route ECO stage on the extracted wires: the clock tree balanced again on its extraction, antennas repaired ahead of the timing repair, then two passes of design-rule, setup and hold repair with incremental routes, and a clock trim of pins left too early |
| Own checks | floorplan and scan targets, scan shift, the functional-mode scan input check, memory BIST and four-state reset on the final netlist, clock report on corner parasitics, well spacing of the back-to-back cell banks |
| Hand-off views | `make views`: GDS, LEF abstract with the TopMetal1 supply pins, netlists, SPEF per corner with that corner's RC, Liberty per corner in a session each (and shift views), SDC per mode, traced scan chains with the shift protocol, IR results of both workloads, a TopMetal2 check; doc/integration.rst |
| Sign-off | run r35 from a clean checkout, SIGNOFF PASS with no pending row, its record in runs/signoff.csv; release 1.0's run r19 from a clean checkout; the kit's extra layout rules are left out, as at a release of a block over 10,000 cells |

### RTL freeze

The RTL was frozen at commit bc19283, the RTL of run r06. Each later change names its reason
in its commit: the registered bank inputs (run r10's setup miss into the cell banks' data and
mask pins), the core reset copies (run r10's recovery miss), and the four cell slots (the
locked goal `bench_mixed_rate_permille`, design review rows R3-1 to R3-7), the removal of equal,
constant and unread registers (sign-off's rtl check, which finds no partner for the registers
that synthesis merges), and the address generator's stage-1 unpacking (run r20's placement
repair at -0.516 ns), and five port faults against the interface specification (commit
d922e71: the writer's ready after a one-beat block, a header taken at a BIST request, the BIST
status at the end of a test and at a new request, and two drops in one clock), and the push
hold (commit 78ff42a: sustained 256-QAM at 994 per mille when a block took longer to write
than the blocks before it). Release 1.0 carries the RTL of commit 756c4fe, runs r26 to r31
that of commit e7b0b48, runs r32 and r33 that of commit d922e71, runs r34 and r35 that of
commit 78ff42a.

`LANES` was set from the first synthesis (run r01): without the buffers that ABC inserts,
`LANES` = 2 gives 33,738 cells and `LANES` = 1 gives 25,575, so 2 is nearer the planned 31,000
and keeps the 16 SRAMs.

### Known limits and open items

signoff/pending is empty and every own check passes on run r35. Each item below is a weakness
found on the way.

- Setup margin. The worst setup path, `control.mode_channel[4]` to `registers.mode_entry[13]`
  (+0.018 ns), runs through four fanout buffers and the mode table's read multiplexer.
- The push hold is 810 clocks against 669 to 762 for a 256-QAM write that meets no read
  (`make write-time`, every r on the RTL). It delays the first block after an idle input by up
  to 141 clocks. The write times were measured on the RTL only, and a change to the pair writer
  or the address generator needs the check again.
- The clock trim pads a pin without its read registers. On run r35 it padded none.
- No wait in sustained traffic of one modulation is shown over every r only at 256-QAM
  (`make write-time`). At QPSK, 16-QAM and 64-QAM it rests on the plan's throughput analysis
  and the bench's run `modes`, eight blocks of each with `fb_avail` low for 0 clocks.
- The ECO stage's flow constraints time `scan_en` to the gate clones' SCE pins (for the
  scan-mode hold repair), where sign-off's function mode holds it at 0; its own extraction
  therefore lists misses there that sign-off does not time in function.
- Repeated code. The routed clock balance (flow/clock_eco.tcl, flow/clock_sinks.tcl) repeats
  the shape of the tree stage's leaf balance (flow/clock_balance.tcl) in its tree walks and
  its sink test (`duplicates --change`, two pairs). Sharing them would change the tree stage's
  inputs and rebuild every layout from the tree, so they stay apart until the next such build.
- Bank pin hold. The banks' DIN and BM hold (1.05 ns at the slow corner) is the main reason
  for run r19's 4,859 hold delay cells (sg13g2_dlygate4sd3_1), 3,553 of which sit in the two
  bank columns.
- Layout rules left out. Sign-off runs the kit's main layout rules only: the extra rules are
  left out for a block over 10,000 cells, as at a release. It does not check inside the kit's
  banks; `make bank-wells` runs the kit's well rules on the back-to-back cell banks of the
  real layout.
- Own checks. The scan-chain trace that the floorplan check and the chain description share
  (scripts/scan_trace.py) was seen to fail on hand-made broken databases (a forked chain, an
  open flop output, inverted clock and scan-out paths), but no such case is committed; the
  floorplan check's committed bad case covers its settings only.
- The functional constraints cut setup from `scan_in` to the scan data pins. `make
  scan-func-sim` backs the cut on the netlist, but from a random loaded state the block is mostly
  idle in its function phase and about 800 flops stay unknown in both runs, which can hide a
  difference. In run r35 chain 14 starts at an APB register (`registers.mode_table[80]`), where the cut
  also replaces the 7.0 ns crossing bound; its hold stays timed. In the zero-delay netlist
  simulation the reset copies' output gate pulses low when `scan_mode` returns to 1; this was
  not checked with real delays.
- The hand-off views of doc/integration.rst are release 1.0's (run r19); `make views` was not
  run on runs r26 to r35.
- At `LANES` = 1 the block keeps two cell slots, so a block of a lower modulation after a
  higher one still makes the output wait there. `make bench-lanes1` runs 15 bench tests at
  `LANES` = 1, each alone, on single-lane vectors from the model (Verilator, not sign-off's
  simulator); the workload, mixed, bad-header, TI-boundary and large-index runs have no
  single-lane vectors.
- Chained bench runs. Sign-off takes at most 12 bench runs, so the five port-fault tests run in
  turn behind `bad_headers` and `bist` in two of them, and `write_spread` behind `mixed`. A test that stops its run leaves the
  tests after it unrun, so `make bench-lanes1` runs each test alone. `bist_status_end` sweeps
  35 BISTs over five `pclk` phases and seven read gaps, and cannot show that one of them
  reaches the window in which STATUS is read as BIST ends.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run signoff/yacuiba_bicm.toml --only lock,design,bench,coverage,mutants`,
the bench at `LANES` = 1 (`make bench-lanes1`), `make write-time`, the flow through placement with the floorplan and scan check, scan shift, the
functional-mode scan input check and reset on the placed netlist, and `signoff run --early` on the placed database. The routed flow and the full sign-off
are not part of CI: for run r35, `make signoff` from a clean checkout took 1 h 46 min on twelve
threads, the GDS after 1 h 15 min. Other targets:

| Target | What it does |
|---|---|
| `make model-test` | reference model tests |
| `make vectors` | regenerates the bench vectors in tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, each redone only when its inputs change |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make place-repair`, `make timing-place` | timing repair after placement and its report at both corners |
| `make ir-place`, `make grt-place` | static drop and global-route overflow of the repaired placement |
| `make scan-sim`, `make mbist-sim`, `make reset-sim` | netlist simulations of scan shift, memory BIST and reset (`RESULTS=` a results folder) |
| `make scan-func-sim` | runs the netlist in function with random `scan_in` against `scan_in` at 0 and traces every SCE to `scan_en`, the assertion behind the functional constraints' scan input exception; a copy with the chain heads' SCE tied high and one with a moved SCE must fail |
| `make clock-report` | insertion, skew and clock slew in every mode and corner after the clock tree |
| `make cts`, `make route`, `make eco`, `make trim`, `make final` | clock tree with the scan-mode hold repair (`make scan-hold`), global route with repair, detailed route with fill, the post-route ECO on the extracted wires, the clock trim of pins left too early, final database and GDS |
| `make routed-picture` | draws the final GDS with the kit's layer colours |
| `make views` | hand-off views from the final database into build/views (`RESULTS=`, `VIEWS_DIR=`; `make views-self-test` shows the abstract and TopMetal2 checks failing on bad inputs) |
| `make signoff` | rebuilds to GDS, runs `signoff` in full on the sustained 256-QAM workload and on power and drop for the shift workload, then every own check (`FLOW_WORK=` a build folder, `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | floorplan and scan targets, scan shift, memory BIST and reset on the final netlist, the clock report on extracted parasitics, and `make bank-wells` |
| `make bank-wells` | the kit's well rules on flat windows round each back-to-back cell-bank pair of the final GDS (`make bank-wells-self-test` shows a pair without well taps failing) |
| `make bench-lanes1` | the bench at `LANES` = 1 under Verilator on single-lane vectors from the model (`make vectors-lanes1` writes them, `make bench-lanes1-self-test` shows it failing on corrupted vectors) |
| `make writer-test` | `pair_writer` alone on random blocks against random bank reads, checking cell 0's pair and the writes of every block (`make writer-test-self-test` shows it failing on a wrong rule) |
| `make write-time` | every r from 0 to 1022 as sustained 256-QAM on twelve channels at `LANES` = 2 on the RTL, failing on a write longer than the push hold or on any wait of the output from block 2 on (`make write-time-self-test` shows it failing on a short hold and a low limit) |

Every stage of `make final` writes its database, and reruns only when the content of its
inputs changes. One command, `make signoff`, rebuilds the layout, its sign-off and the own
checks from the committed files into build/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `yacuiba_bicm` |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model, its tests and the vector and table generators |
| tests/cases/ | generated bench vectors and the own checks' bad cases |
| tests/unit/ | the pair writer's own bench (`make writer-test`) and the write-time bench (`make write-time`) |
| flow/ | ORFS configuration, hooks in Tcl and Python, constraints by mode |
| signoff/ | sign-off configuration and the locked limits |
| scripts/ | own checks and the CI steps |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
