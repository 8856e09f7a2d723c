# Yacuiba-BICM

Yacuiba-BICM is the bit-interleaved coded modulation stage of a multichannel DVB-T2 exciter.
It takes 16K LDPC codewords from the encoder over AXI4-Stream, applies the bit interleaver,
the bit-to-cell demultiplexer, rotated constellation mapping with the cyclic Q delay and the
cell interleaver, and returns one 12-bit I/Q cell per lane per clock to the frame builder on
request. It is one flat block in IHP SG13G2 at 140 MHz with 16 SRAM macros, an APB3 register
file on its own 50 MHz clock, memory BIST, and full scan in four staggered shift groups.
`LANES` = 2, so the block serves 32 channels of 8 MHz.

![routed layout, run r14](runs/images/routed_r14.png)

The block is **not signed off**. Run r14 is its current layout: it is routed to a GDS with no
router violation, DRC and LVS clean, and has a full `signoff` run with its own checks
(runs/r11_r15_pin_timing_and_bank_registers.rst). Its verdict is open on setup at the slow
corner, clock slew, electrical limits and antennas, and the rtl check reads differences that
equivalence and the gate-level bench do not show. Every miss is listed in signoff/pending with
its figure and cause (see Status).

Run r14's layout is of the RTL of commit ebe422c (registered bank inputs and the core reset
copies). The four cell slots for mixed traffic landed after it (commit 756c4fe): they pass the
bench, coverage and mutants on the RTL, but no layout has been built from them yet, so the
layout figures below are those of the two-slot RTL. The block is flat, so its timing is the
block's flat timing.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained 256-QAM cell rate | at least 995 per mille | 997 | bench `workload` (signoff bench, commit 756c4fe) |
| Mixed 256-QAM and QPSK rate | at least 995 per mille | 999 on the four-slot RTL; 723 on run r14's two-slot RTL | bench `mixed` (signoff bench, commit 756c4fe; run r14) |
| Request to cells | at most 9 clocks | 6, asserted on every request | bench, every run |
| Bit-exact output, every channel mode | model | all 12 bench runs pass on the RTL; on run r14's synthesised and final netlists | signoff bench and gatesim |
| Die area | at most 4,161,000 um2 | 4,160,826 um2 (2571.84 x 1617.84 um, fixed) | floorplan check, run r14 |
| Setup after routing | met in every mode and corner | -0.998 ns at func slow (35 endpoints, TNS -8.54 ns); shift and capture +1.26 ns; recovery met | signoff, run r14 (flow's final report -0.36 ns) |
| Hold after routing | met in every mode and corner | met: func +0.023 ns, shift and capture +0.027 ns | signoff, run r14 |
| Starting utilisation | inside the fixed outline | 55.5% (run r14); 56.3% with the four cell slots | floorplan report |
| Shift groups balanced | within 5% | -4.8% to +2.1% of 8,136 scan flops | own floorplan check, run r14 |
| Static IR drop per rail, 256-QAM workload | 1.6% | 0.95% (10.31 mV) at 110.69 mW | signoff ir, run r14 |
| Static IR drop per rail, shift workload | 1.6% | 0.17% (1.80 mV) at 16.75 mW | signoff ir, run r14 |
| Clock insertion, every corner and mode | at most 3.0 ns | 2.49 to 3.40 ns func slow, 3.57 ns shift slow; 1.15 to 1.56 ns fast | own clock report on corner SPEF, run r14 |
| Clock skew, every corner and mode | at most 0.6 ns | 0.92 ns func slow, 1.08 ns shift slow; 0.42 ns func fast | own clock report on corner SPEF, run r14 |
| Clock slew at register pins, typical | at most 150 ps | 422 ps at 43 of 8,138 pins | signoff clocks, run r14 |
| Router violations | none | 0 after eight iterations | detailed route, run r14 |
| DRC, LVS | clean | clean | signoff drc and lvs, run r14 |
| Antennas | clean | 388 nets | signoff antenna, run r14 |
| Slew, capacitance, fanout | Liberty and SDC limits | 73 slew pins (6.98 ns), 1 capacitance pin in scan modes, 1 clock buffer at fanout 32 | signoff electrical, run r14 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.5% of branches | signoff coverage, commit 756c4fe |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | signoff mutants, commit 756c4fe |

## Status

| Item | State |
|---|---|
| Specification, interface, review | doc/plan.rst, doc/interface.rst, doc/design_review.rst |
| Reference model | model/, 120 pytest tests pass |
| RTL | complete at `LANES` = 2, 16 SRAMs, every bank input registered beside its bank, four cell slots with write-ahead; the layout lags it (see RTL freeze) |
| Bench | 12 runs pass on the RTL; coverage and mutants above their bars; run r14's netlists pass on its RTL |
| Flow | synthesis to GDS inside a fixed outline: cell banks paired by parity, fenced channels with the bank pins' hold buffers kept in them, a buffer at each channel's mouth on shared nets, wire estimates with sign-off's corner scaling, a tree with a hand-balanced APB test clock and a scan-mode hold repair, narrow rail via stacks, a global route that must end without overflow, repair at global route, fill without decap cells, and a post-route ECO stage on the extracted wires (design rules, setup, hold, antennas, incremental route) |
| Own checks | floorplan and scan targets, scan shift, memory BIST and four-state reset on the final netlist, clock report on corner parasitics, well spacing of the back-to-back cell banks |
| Hand-off views | `make views`: GDS, LEF abstract with the TopMetal1 supply pins, netlists, SPEF per corner with that corner's RC, Liberty per corner in a session each (and shift views), SDC per mode, traced scan chains with the shift protocol, IR results of both workloads, a TopMetal2 check; doc/integration.rst |
| Sign-off | a full run on run r14's layout, open on the items in signoff/pending; the kit's extra layout rules are left out, as at a release of a block over 10,000 cells |

### RTL freeze

The RTL was frozen at commit bc19283, the RTL of run r06. Each later change names its reason
in its commit: the registered bank inputs (run r10's setup miss into the cell banks' data and
mask pins), the core reset copies (run r10's recovery miss), and the four cell slots (the
locked goal `bench_mixed_rate_permille`, design review rows R3-1 to R3-7).

`LANES` was set from the first synthesis (run r01): without the buffers that ABC inserts,
`LANES` = 2 gives 33,738 cells and `LANES` = 1 gives 25,575, so 2 is nearer the planned 31,000
and keeps the 16 SRAMs.

### Known limits and open items

- Layout of the four cell slots. Run r15 (commit 756c4fe) stopped at global route with 941
  overflows along the west edge of the cell-bank column, on the lanes' read data, so the four
  slots' timing, power and drop are not measured. The hold path from the lanes' read requests
  to the pair writer's dispatch has no measured slack.
- Timing. Run r14 misses setup by 1.0 ns at the slow corner on 35 endpoints, the worst on the
  held APB request word under its 7.0 ns bound. The bank pins' DIN and BM hold (1.05 ns at the
  slow corner) put about 4,300 hold buffers between the new input registers and the pins.
- Clock tree. The slow corner misses the insertion (3.40 ns, 3.57 ns in shift) and skew
  (0.92 ns, 1.08 ns in shift) caps, and 43 register clock pins exceed the clock slew limit,
  most of them the cell banks' input registers. The designed trunk is not in the flow yet.
- Antennas and electrical limits. No antenna repair runs after detailed routing (388 nets),
  and 73 pins exceed the slew limit on mouth buffers of shared nets. The post-route ECO stage
  that would repair both is not in the flow yet.
- Equivalence with the RTL. Sign-off's rtl check reads `fb_avail`, 2,000 register next states
  and 456 bank inputs as different over random cycles on run r14, with 734 RTL registers
  without a partner, while equiv and the gate-level bench pass. Runs r08g and r09 failed the
  same way, run r10 passed, and the cause is not found.
- Detailed route. It converged on run r14 within the flow's cap of thirteen iterations
  (eight were needed); the cap stays as a guard.
- Layout rules left out. Sign-off runs the kit's main layout rules only: the extra rules are
  left out for a block over 10,000 cells, as at a release. It does not check inside the kit's
  banks; `make bank-wells` runs the kit's well rules on the back-to-back cell banks of the
  real layout.
- At `LANES` = 1 the block keeps two cell slots, so a block of a lower modulation after a
  higher one still makes the output wait there. `make bench-lanes1` runs nine bench runs at
  `LANES` = 1 on single-lane vectors from the model (Verilator, not sign-off's simulator); the
  workload, mixed, bad-header, TI-boundary and large-index runs have no single-lane vectors.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run signoff/yacuiba_bicm.toml --only lock,design,bench,coverage,mutants`,
the bench at `LANES` = 1 (`make bench-lanes1`), the flow through placement with the floorplan and scan check, scan shift and reset on the
placed netlist, and `signoff run --early` on the placed database. The routed flow and the full
sign-off take about two hours on eight threads and are not part of CI. Other targets:

| Target | What it does |
|---|---|
| `make model-test` | reference model tests |
| `make vectors` | regenerates the bench vectors in tests/cases from the model |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, each redone only when its inputs change |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make place-repair`, `make timing-place` | timing repair after placement and its report at both corners |
| `make ir-place`, `make grt-place` | static drop and global-route overflow of the repaired placement |
| `make scan-sim`, `make mbist-sim`, `make reset-sim` | netlist simulations of scan shift, memory BIST and reset (`RESULTS=` a results folder) |
| `make clock-report` | insertion, skew and clock slew in every mode and corner after the clock tree |
| `make cts`, `make route`, `make eco`, `make final` | clock tree with the scan-mode hold repair (`make scan-hold`), global route with repair, detailed route with fill, the post-route ECO on the extracted wires, final database and GDS |
| `make routed-picture` | draws the final GDS with the kit's layer colours |
| `make views` | hand-off views from the final database into build/views (`RESULTS=`, `VIEWS_DIR=`; `make views-self-test` shows the abstract and TopMetal2 checks failing on bad inputs) |
| `make signoff` | rebuilds to GDS, runs `signoff` in full on the sustained 256-QAM workload and on power and drop for the shift workload, then every own check (`FLOW_WORK=` a build folder, `SIGNOFF_FLAGS=--record` renews runs/signoff.csv) |
| `make own-checks` | floorplan and scan targets, scan shift, memory BIST and reset on the final netlist, the clock report on extracted parasitics, and `make bank-wells` |
| `make bank-wells` | the kit's well rules on flat windows round each back-to-back cell-bank pair of the final GDS (`make bank-wells-self-test` shows a pair without well taps failing) |
| `make bench-lanes1` | the bench at `LANES` = 1 under Verilator on single-lane vectors from the model (`make vectors-lanes1` writes them, `make bench-lanes1-self-test` shows it failing on corrupted vectors) |
| `make writer-test` | `pair_writer` alone on random blocks against random bank reads, checking cell 0's pair and the writes of every block (`make writer-test-self-test` shows it failing on a wrong rule) |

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
| tests/unit/ | the pair writer's own bench (`make writer-test`) |
| flow/ | ORFS configuration, hooks in Tcl and Python, constraints by mode |
| signoff/ | sign-off configuration and the locked limits |
| scripts/ | own checks and the CI steps |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
