# Yacuiba-BICM

Yacuiba-BICM is the bit-interleaved coded modulation stage of a multichannel DVB-T2 exciter.
It takes 16K LDPC codewords from the encoder over AXI4-Stream, applies the bit interleaver,
the bit-to-cell demultiplexer, rotated constellation mapping with the cyclic Q delay and the
cell interleaver, and returns one 12-bit I/Q cell per lane per clock to the frame builder on
request. It is one flat block in IHP SG13G2 at 140 MHz with 16 SRAM macros, an APB3 register
file on its own 50 MHz clock, memory BIST, and full scan in four staggered shift groups.
`LANES` = 2, so the block serves 32 channels of 8 MHz.

![routed layout, run r06](runs/images/layout_r06.png)

The block is **not signed off**. Run r06 is its first full pass: it is routed to a GDS and has
a full `signoff` run on record, which fails on routing, DRC, LVS, antennas, electrical limits,
timing, clock slew and one crossing. Every miss is listed in signoff/pending with its figure and cause (see Status).

The block is flat, so the timing of run r06 below is the block's flat timing.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained 256-QAM cell rate | at least 995 per mille | 997 | bench `workload` (signoff bench, run r06) |
| Request to cells | at most 9 clocks | 6, asserted on every request | bench `backpressure` |
| Bit-exact output, every channel mode | model | all 12 bench runs pass on the RTL, the synthesised and the final netlist | signoff bench and gatesim, run r06 |
| Mixed 256-QAM and QPSK rate | none (known limit) | 725 per mille | bench `mixed` |
| Setup WNS at placement, slow corner, func | -0.36 ns (5% of 7.142 ns) | -0.043 ns (TNS -0.18 ns) | r06 |
| Setup and hold after routing | met in every mode and corner | setup -3.47 ns at func slow (1,611 endpoints), recovery -1.40 ns; hold -0.18 ns in shift and capture, -0.02 ns in func at fast; shift and capture setup +2.24 ns | signoff, run r06 |
| Utilisation at floorplan | 53% | 53.8% | r06 |
| Shift groups balanced | within 5% | -3.8% to +4.0% | r06 |
| Static IR drop per rail, 256-QAM workload | 1.6% | 0.66% on VDD (7.13 mV), 0.77% on VSS (8.32 mV) | signoff, run r06 |
| Static IR drop per rail, shift workload | 1.6% | 0.12% on VDD (1.29 mV) and VSS (1.31 mV) at 14.4 mW | signoff, run r06 |
| Clock insertion, slow corner | at most 3.0 ns | 2.52 to 3.52 ns | clock report on the extracted design, run r06 |
| Clock skew, slow and fast corners | at most 0.6 ns | 1.00 ns slow, 0.48 ns fast | clock report on the extracted design, run r06 |
| Clock slew at register pins, typical | at most 150 ps | 190 ps at 18 of 6518 pins | signoff clocks, run r06 |
| Router violations | none | 1,513 rule markers and 1,018 shorts after five router iterations | signoff routing, run r06 |
| Coverage | 90% of lines and branches | 99.3% of lines, 99.1% of branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff mutants |

## Status

| Item | State |
|---|---|
| Specification, interface, review | doc/plan.rst, doc/interface.rst, doc/design_review.rst |
| Reference model | model/, 117 pytest tests pass |
| RTL | complete at `LANES` = 2, 16 SRAMs; frozen at commit bc19283 (see RTL freeze) |
| Bench | 12 runs pass on the RTL and on both netlists; coverage and mutants above their bars |
| Flow | synthesis to GDS: fenced channels, tree with a hand-balanced APB test clock, global and detailed routing, fill without decap cells |
| Own checks | floorplan and scan targets, scan shift, memory BIST and four-state reset on the final netlist, clock report on the extracted design |
| Hand-off views | `make views`: GDS, LEF abstract, netlists, SPEF and Liberty per corner, SDC per mode, scan chain description |
| Sign-off | a full run on run r06's layout; its DRC had two deck parts still running when the pass was recorded, so the run's verdict line is not on record; every failing item is in signoff/pending (runs/r06_first_full_pass.rst) |

### RTL freeze

The RTL is frozen at commit bc19283, the RTL of run r06. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit names that reason. The
full pass asked for no RTL change: its misses lie in routing, the tree and the chain order.

`LANES` was set from the first synthesis (run r01): without the buffers that ABC inserts,
`LANES` = 2 gives 33,738 cells and `LANES` = 1 gives 25,575, so 2 is nearer the planned 31,000
and keeps the 16 SRAMs.

### Known limits and open items

- Routing. Run r06's detailed route stopped after five iterations, with the violations
  listed above, most of them shorts to the supply rails on Metal2 and Metal3 round the global
  route's last overflows. A route left to converge had 271 violations after seventeen
  iterations and was still running when the pass was recorded.
- DRC. The deck's finished parts report 4,246 Metal5 notches from the grid at every crossing of
  a Metal5 and a TopMetal1 strap, 122 markers where the router left shorts, and 1,548 well
  markers within the cell banks' outlines.
- Antennas. The pass ran no antenna repair after detailed routing, so 596 nets break an antenna rule (worst ratio 427.56 against 200).
- Timing. After routing, the bit-mask nets from the write logic to all eight bit banks
  reach 6.9 ns of slew at the slow corner and set the worst setup path (-3.47 ns), and the
  reset fan-out to the mode table misses recovery by 1.40 ns. The flow ran no repair after
  global routing. Hold misses by up to 0.18 ns on scan links into the mode table in the scan
  modes and by 0.02 ns on 17 `apb_prdata` outputs at the fast corner.
- Clock tree. The slow corner misses the specification's insertion and skew caps, and 18
  register clock pins exceed the clock slew limit.
- Chain end. Chain 15 ends on the APB register `registers.request_data`, so in function
  `scan_out[15]` reads a pclk register: the crossing check fails on it. The stitch must end
  each chain on a clk register.
- Mixed traffic. A block of a lower modulation after a higher one makes the output wait. The
  bench measures 725 cells per lane per 1000 clocks for alternating 256-QAM and QPSK blocks.
- Scan pin timing. The sign-off SDCs time `scan_*` and `rst_n` in shift and capture from the
  mean register arrival, as the specification's locked limits give them. The tester times them
  from the clk pin. Only the flow's own SDC times them from the pin (design review R2-3).
- Extraction corners. The platform has one nominal extraction rules file, so the hand-off SPEF
  of every corner carries nominal RC. Sign-off extracts its own corners.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP
SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3.11 with pytest, and the sign-off command `signoff`, which is the project's sign-off.
Only a `SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run signoff/yacuiba_bicm.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan and scan check, scan shift and reset on the
placed netlist, and `signoff run --early` on the placed database. The routed flow and the full
sign-off take about two hours and are not part of CI. Other targets:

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
| `make cts`, `make route`, `make final` | clock tree, global and detailed route with fill, final database and GDS |
| `make routed-picture` | draws the final GDS with the kit's layer colours |
| `make views` | hand-off views from the final database into build/views (`RESULTS=`, `VIEWS_DIR=`) |
| `make signoff` | full `signoff` runs on both power workloads (`SIGNOFF_RESULTS=` a results folder) |

Every stage of `make final` writes its database, and reruns only when the content of its
inputs changes. One command, `make final signoff`, rebuilds the layout and its sign-off from
the committed files into build/.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `yacuiba_bicm` |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model, its tests and the vector and table generators |
| tests/cases/ | generated bench vectors and the floorplan check's bad case |
| flow/ | ORFS configuration, hooks in Tcl and Python, constraints by mode |
| signoff/ | sign-off configuration and the locked limits |
| scripts/ | own checks and the CI steps |
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
