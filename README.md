# Alder-NIE

Alder-NIE is the uplink beam-domain noise and interference covariance estimator of a 64T64R massive-MIMO radio unit, one
instance per 100 MHz carrier. For each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams,
measures the tone's energy against a per-subband median, and folds z z^H into one of 16 subband covariance records with
exponential forgetting, which the IRC weight solver reads out one subband at a time. It is hardened as one flat ASAP7 block at
1.475 GHz with 20 SRAM macros.

![layout](doc/layout.png)

**Status: 2.0 in progress; the last release is 1.2.** Main builds release 2.0, the 1.6 GHz grade: core_clk at 625 ps,
a full implementation from the RTL with the counter clear of 1.2 folded in, on the outline and pins of 1.x, with spare
cells. 2.0 is not signed off yet. The figures below are those of release 1.2 (signoff_11 and signoff_12) until 2.0's runs
replace them.

## Releases

| release | commit | run | how to rebuild |
|---|---|---|---|
| 1.0 | d9065bf | signoff_6, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits; rebuilt as signoff_10 | check out d9065bf and run `make signoff` |
| 1.1 | 538aada | signoff_9, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits and bench; the record was renewed before it by signoff_8 | check out 538aada and run `make signoff` |
| 1.2 | 0022f1e | signoff_12, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits and bench; the ECO's record was renewed before it by signoff_11 | check out 0022f1e and run `make signoff`, which builds 1.1's database and then the ECO's |

Each release was signed off beside the bench that was locked at its time: 1.0 beside the locked limits alone, 1.1 and
1.2 beside the bench of 1.1, and main, from the counter clear's fold on, beside the bench of 1.2. Releases 1.0 and 1.1
are `signoff/nie.toml` on `build/nie/final.*`, built by the flow from `rtl/`. Release 1.2 added `signoff/nie_eco1.toml`
and the ECO's scripts in `eco/`, which ran on 1.1's routed database; both stand at 0022f1e, and main no longer holds them,
since 2.0 is built from the RTL with the counter clear in it.

Each release signs off the routed block in both modes (func at 678 ps and 200 MHz, shift at 10 ns) at SS, TT and FF: timing,
clocks, electrical limits, DRC, LVS, drop, power, equivalence, crossings, the bench with coverage and mutants, and the goals.
Its hand-off is `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners, one SDC for each mode, each read
back once), into `build/nie/handoff` for 1.1 and `build/nie_eco1/handoff` for 1.2, and `doc/integration.rst` for the chip
team.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, core_clk at 678 ps, func, SS / TT / FF | at least 0 | 48.9 / 136.6 / 177.7 ps (1.1: 49.0 / 138.3 / 178.4) | signoff_11 |
| hold slack, func, SS / TT / FF | at least 0 | 22.3 / 12.5 / 6.8 ps | signoff_11 |
| setup and hold slack, shift at 10 ns | at least 0 | 6,663 and 6.8 ps | signoff_11 |
| setup / hold uncertainty, OCV | 20 / 8 ps, 5% (10% on the memories) | as the limits | signoff_11 sdc |
| port budgets (samples 270, weights and requests 300, readout 340, pass-through 373 ps, register port 2 ns) | met | met | signoff_11 sdc, slack |
| port register skew | within 30 ps of the mean | at most 9.5 ps (1.1: 9.6) | signoff_11 clocks |
| static IR drop per rail | 2% | 0.91% VDD, 0.88% VSS | signoff_11 ir |
| power at TT, workload (the project's goal, in both configurations) | at most 115 mW | 97.27 mW (48.5 mW in the memories, an estimate from typical views and fixed estimates; 1.1: 97.26; 1.0: 234.8 and 186.5 mW) | signoff_11 power, runs/power.rst |
| ECO cells added, removed, resized, moved (the ECO's goal: at most twice the plan's 144) | at most 288 added; placement, ports, pins, pin order, outline and clock tree frozen | 144, 0, 0, 0; frozen items unchanged | signoff_11 frozen, goals |
| ECO nets rerouted (the ECO's goal: at most twice the plan's 300) | at most 600 | 468 | signoff_11 frozen, goals |
| counter clear network, routed, SS | report | 210.0 ps worst setup slack from core_clk, 175.6 ps from cfg_clk against its 678 ps bound, fanout 16 | `make eco-signoff`, runs/networks.rst |
| memory clock enables | equal to each memory's access in every cycle | equal in five bench runs; 7.7% of cycles enabled on average for a covariance memory, 22% for a weight memory | `make gate-check` |
| DRC, LVS, router markers, overflow | none | none (36,874 markers only in rules that stock blocks break; 1.1: 36,836) | signoff_11 drc, lvs, routing |
| throughput, FIGURE tone_cycles | at most 128 | 103.94; the burst run measures exactly 128 cycles a tone | bench `+test=workload`, `+test=burst` |
| readout, request to first entry | at most 6 cycles | 5 after the handshake, 6 from a request in a low-ready cycle | bench `+test=burst` |
| synthesized cells at BEAMS = 16 | 80,000 planned in the limits (the requirement's estimate is 78,000) | 40,202 for the patched RTL of 1.2, or 40,183 without buffers and ties (1.1: 40,455; 1.0: 39,465) | signoff_11 size |
| die area | at most 24,447 um2 (the frozen outline) | 24,446.8 um2 | signoff_11 goals |
| starting utilization | 62% | 62.5% on the frozen outline (61.95% at RTL freeze) | `make outline` |
| outline | 1.6:1, long side east-west | 197.694 x 123.660 um | signoff_11 placement, frozen |
| SLVT share | at most 32% | 7.1% of the final netlist's 49,650 cells, the ECO's cells being LVT (1.1: 7.1% of 49,506; 1.2% after synthesis, 6.5% of placed cells with taps at placement) | signoff_11 final.v; `make check-floorplan` at placement |
| pass-through bus over a memory | at most half of the M6 tracks | 29% | `make bus-tracks` |
| timing models against the block, 16 ports at SS and FF | within 1 ps | 0.42 ps at most on the views of either release | `make model-check`, `make eco-signoff` |
| stall network, routed, SS | report | 149.7 ps worst setup slack, fanout 12 | `make networks` on signoff_11's database, runs/networks.rst |
| broadcast operands, routed, SS | report | 50.0 ps worst setup slack, fanout 343 | `make networks` on signoff_11's database, runs/networks.rst |
| memory clock enables, routed, SS | report | 113.4 ps into an enable register (1.1: 113.8), 158.8 ps at a gate's enable | `make networks` on signoff_11's database, runs/networks.rst |
| core_clk insertion, register mean SS / TT / FF | for the level above | 245.0 / 178.6 / 140.6 ps, skew 15.5 / 12.7 / 13.3 ps (1.1: 244.9 at SS) | `make clock-tree` on signoff_11's database |
| memory clock lead on the register mean, SS / TT / FF | for the level above | 59.7 / 40.7 / 28.7 ps (1.1: 59.6 / 40.6 / 28.7) | `make clock-tree` on signoff_11's database |
| cfg_clk insertion, register mean SS / TT / FF | for the level above | 77.5 / 57.1 / 45.1 ps, skew 2.6 / 2.3 / 2.1 ps (1.1: 77.3 / 57.0 / 45.1, skew 2.1 / 1.9 / 1.8) | `make clock-tree` on signoff_11's database |
| coverage, lines / branches | 90% | 100% / 98.8% on the patched RTL and bench | signoff_11 coverage |
| mutants, all / control | 85% / 70% | 100% (30 of 30) / 100% (20 of 20) on the patched RTL and bench | signoff_11 mutants |

BEAMS stays at 16, its largest value: the design synthesizes to about half of the requirement's estimate of 78,000 cells,
and it is neither padded nor cut to reach it.

## Open items

- The memories have typical timing and power views only, so every figure that crosses them is an estimate, and timing derates
  them by 10%. The memory power also carries the specification's fixed estimates (33 mW of the 48.5 mW).
- The hold margin at FF (6.8 ps) is thin, and the IR figure is the block's own share of the drop.
- The memory branch leads the registers by less than in 1.0 (59.7 against 71.6 ps at SS), because the gate that drives each
  memory is slower than 1.0's buffer; the hold repair after the tree covers the memory inputs.
- The ECO keeps the clock tree's cells, places and sinks, but the router redrew short pieces of three clock nets beside the
  new cells (`clknet_0_cfg_clk`, `clknet_leaf_45_core_clk`, `clknet_0__11897_`), 1.35 um of the cfg_clk root as a taper
  without its double spacing. The cfg_clk skew rose from 2.1 to 2.6 ps at SS, and the other clock figures moved by 0.2 ps at
  most.
- The ECO's timing stage checks the extracted slack and stops on a miss. It repairs nothing itself, because the cells were
  sized from the first trial's paths and nothing was missed.
- The ECO's bench does not check the clear's edge exactly against `OUTLIER_TONES` and `UPDATE_TONES`, whose count edge the
  interface does not give, and no run holds `cfg_req` through a cfg reset (review finding E-01). Scan capture through the
  new gates is not simulated. The router rerouted 468 nets against the plan's 300, within the goal of 600 (runs/eco.rst).

## Using it

The design's interface, registers and arithmetic are in `doc/interface.rst`, and its architecture, floorplan and clocking in
`doc/spec.rst`. `doc/design_review.rst` keeps the review of the plan, and `runs/` the record of every layout run.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) and the memory clock enable check beside the flow at full size as far as it reaches, the flow's gate, the early constraint run, the floorplan and scan checks, the four-state reset check, the views with their read-back, the timing models and clock figures, and the proof that the last netlist equals the RTL |
| `make synth`, `make place`, `make cts`, `make route` | the flow's stages; each stage reruns only when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the project's own checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC), each read back once before the target ends |
| `make model-check` | the hand-off timing models' setup, hold and clock-to-output at 16 ports against the block's own timing, at SS and FF |
| `make clock-tree` | clock insertion delay, skew and the memory branch's lead on the final database, one corner a session (SS, TT, FF) |
| `make gate-check` | five bench runs under a checker that compares each memory's clock enable with its access in every cycle |
| `make equiv`, `make xprop`, `make scan-sim`, `make networks`, `make check-floorplan`, `make flow-check` | the project's own checks on the stage that `CHECK_STAGE` names (default `final`) |

Sign-off is the machine's `signoff` command (`signoff run signoff/nie.toml`); only SIGNOFF PASS is signed off. The tools
that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are listed in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if the disk of the checkout is small.
