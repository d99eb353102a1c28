# Alder-NIE

Alder-NIE is the uplink beam-domain noise and interference covariance estimator of a 64T64R massive-MIMO radio unit, one
instance per 100 MHz carrier. For each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams,
measures the tone's energy against a per-subband median, and folds z z^H into one of 16 subband covariance records with
exponential forgetting, which the IRC weight solver reads out one subband at a time. It is hardened as one flat ASAP7 block at
1.475 GHz with 20 SRAM macros.

![layout](doc/layout.png)

**Status: released as 1.0.** `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit d9065bf (RTL frozen
at fd3baea) rebuilt every stage to GDS and the hand-off views, read each view back, and ended in SIGNOFF PASS under the
release bars (29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable). Every own check passed:
floorplan, four-state reset, scan shift, flow gate, equivalence, bus tracks, network report, clock tree and the timing
models against the block. It took 30 minutes. The figures below come from that run, signoff_6 (runs/signoff.rst), unless
the row names another.

## Release 1.0

| item | |
|---|---|
| commit | d9065bf |
| run | signoff_6, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits |
| signed off | the routed block in both modes (func at 678 ps and 200 MHz, shift at 10 ns) at SS, TT and FF: timing, clocks, electrical limits, DRC, LVS, drop, power, equivalence, crossings, the bench with coverage and mutants, and the goals on tone cycles and die area |
| hand-off | `make views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners, one SDC for each mode, each read back once; `doc/integration.rst` for the chip team |
| open | the memory clock power, and the memories' typical-only views (Open items below) |

| target | limit | measured | run |
|---|---|---|---|
| setup slack, core_clk at 678 ps, func, SS / TT / FF | at least 0 | 52.4 / 148.8 / 184.2 ps | signoff_6 |
| hold slack, func, SS / TT / FF | at least 0 | 16.6 / 11.7 / 6.3 ps | signoff_6 |
| setup and hold slack, shift at 10 ns | at least 0 | 6,740 and 6.3 ps | signoff_6 |
| setup / hold uncertainty, OCV | 20 / 8 ps, 5% (10% on the memories) | as the limits | signoff_6 sdc |
| port budgets (samples 270, weights and requests 300, readout 340, pass-through 373 ps, register port 2 ns) | met | met | signoff_6 sdc, slack |
| port register skew | within 30 ps of the mean | at most 7.6 ps | signoff_6 clocks |
| static IR drop per rail | 2% | 0.87% VDD, 0.86% VSS | signoff_6 ir |
| power at TT, workload | | 234.8 mW (186.5 mW in the memories, an estimate from typical views) | signoff_6 power |
| DRC, LVS, router markers, overflow | none | none (37,711 markers only in rules that stock blocks break) | signoff_6 drc, lvs, routing |
| throughput, FIGURE tone_cycles | at most 128 | 103.94; the burst run measures exactly 128 cycles a tone | bench `+test=workload`, `+test=burst` |
| readout, request to first entry | at most 6 cycles | 5 after the handshake, 6 from a request in a low-ready cycle | bench `+test=burst` |
| synthesized cells at BEAMS = 16 | 80,000 planned in the limits (the requirement's estimate is 78,000) | 39,465, or 39,446 without buffers and ties (39,977 at the first synthesis) | signoff_6 size, synth_1 |
| die area | at most 24,447 um2 (the frozen outline) | 24,446.8 um2 | signoff_6 goals |
| starting utilization | 62% | 61.95% | `make outline` at RTL freeze |
| outline | 1.6:1, long side east-west | 197.694 x 123.660 um | signoff_6 placement |
| SLVT share | at most 32% | 8.0% of the final netlist's 48,577 cells (2.0% after synthesis, 6.9% of placed cells with taps at placement) | signoff_6 final.v; `make check-floorplan` at placement |
| pass-through bus over a memory | at most half of the M6 tracks | 30% | `make bus-tracks` |
| timing models against the block, 16 ports at SS and FF | within 1 ps | 0.51 ps at most | signoff_6 (`make model-check`) |
| stall network, routed, SS | report | 116.6 ps worst setup slack, fanout 17 | signoff_6 (`make networks`), runs/networks.rst |
| broadcast operands, routed, SS | report | 45.2 ps worst setup slack, fanout 343 | signoff_6 (`make networks`), runs/networks.rst |
| core_clk insertion, register mean SS / TT / FF | for the level above | 245.5 / 179.0 / 141.1 ps, skew 17.3 / 15.3 / 14.8 ps | signoff_6 (`make clock-tree`), as clock_1 |
| memory clock lead on the register mean, SS / TT / FF | for the level above | 71.6 / 48.1 / 34.7 ps | signoff_6, as clock_1 |
| cfg_clk insertion, register mean SS / TT / FF | for the level above | 63.8 / 47.2 / 37.6 ps, skew 1.2 / 1.1 / 1.1 ps | signoff_6, as clock_1 |
| coverage, lines / branches | 90% | 100% / 98.7% | signoff_6 coverage |
| mutants, all / control | 85% / 70% | 100% (30 of 30) / 100% (20 of 20) | signoff_6 mutants |

BEAMS stays at 16, its largest value: the design synthesizes to about half of the requirement's estimate of 78,000 cells,
and it is neither padded nor cut to reach it.

## Open items

- Memory clock power. The workload puts 186.5 of the 234.8 mW at TT in the memories (signoff_6), because their clock pins
  toggle in every cycle whether or not a word is read or written. That is about 9.3 mW for each memory on average, against
  the 1.5 mW of the specification's estimate for a register file. The power grid was made denser to carry it (core M5 straps
  at 2.7 um, M5 over the memories at 1.44 um, M8 at 5.4 um, M9 at 10.8 um). Gating the memory clocks is left for a power
  recovery after the release.
- The memories have typical timing and power views only, so every figure that crosses them is an estimate, and timing derates
  them by 10%.
- The hold margin at FF (6.3 ps) is thin, and the IR figure is the block's own share of the drop.

## Using it

The design's interface, registers and arithmetic are in `doc/interface.rst`, and its architecture, floorplan and clocking in
`doc/spec.rst`. `doc/design_review.rst` keeps the review of the plan, and `runs/` the record of every layout run.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, mutants) beside the flow at full size as far as it reaches, the flow's gate, the early constraint run, the floorplan and scan checks, the four-state reset check, and the proof that the last netlist equals the RTL |
| `make synth`, `make place`, `make cts`, `make route` | the flow's stages; each stage reruns only when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC), each read back once before the target ends |
| `make model-check` | the hand-off timing models' setup, hold and clock-to-output at 16 ports against the block's own timing, at SS and FF |
| `make clock-tree` | clock insertion delay, skew and the memory branch's lead on the final database, one corner a session (SS, TT, FF) |
| `make equiv`, `make xprop`, `make scan-sim`, `make networks`, `make check-floorplan`, `make flow-check` | the project's own checks on the stage that `CHECK_STAGE` names (default `final`) |

Sign-off is the machine's `signoff` command (`signoff run signoff/nie.toml`); only SIGNOFF PASS is signed off. The tools
that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are listed in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if the disk of the checkout is small.
