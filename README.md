# Alder-NIE

Alder-NIE is the uplink beam-domain noise and interference covariance estimator of a 64T64R massive-MIMO radio unit, one
instance per 100 MHz carrier. For each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams,
measures the tone's energy against a per-subband median, and folds z z^H into one of 16 subband covariance records with
exponential forgetting, which the IRC weight solver reads out one subband at a time. It is hardened as one flat ASAP7 block
with 20 SRAM macros. Main builds two layout levels of release 2.1 from the same RTL at 1.6 GHz (625 ps): `nie`, the
outline of release 2.0 (197.694 x 123.660 um), and `nie_compact`, a compact derivative (186.624 x 116.640 um) at 70%
starting utilization. Releases 1.x ran core_clk at 1.475 GHz.

| level `nie` | level `nie_compact` |
|---|---|
| ![layout of nie](doc/layout.png) | ![layout of nie_compact](doc/layout_compact.png) |

**Status: release 2.1 is signed off for both levels (signoff_21 for nie, signoff_22 for nie_compact).** Release 2.1 adds
the compact level beside 2.0. Level `nie` is 2.0's layout unchanged: its final DEF is layout_20b's byte for byte and its
LEF 1.1's. Level `nie_compact` has 11% less area, every pin on 2.0's edge in 2.0's order, and its own cell name in the
hand-off views (`nie_compact_top`), and it meets every target of 2.0 at 625 ps. `make signoff SIGNOFF_ARGS=--release` from
a clean checkout gave SIGNOFF PASS on both levels with every own check passing. `runs/release_2_1.rst` compares the levels,
and `runs/release_2_0.rst` compares 2.0 with 1.2.

**Release 2.2 is not released yet.** Level `nie_eco2` passes sign-off (signoff_25), but no release run over the three levels has been completed. It adds the register `CONTROL` (0x0034, bit 0 `bypass`), which
exists on that level only, to 2.0's routed database in the metal and via layers alone, using 23 of the 528 spare cells.
Its state, open items and runs are in `runs/release_2_2.rst`.

## Releases

| release | commit | run | how to rebuild |
|---|---|---|---|
| 1.0 | d9065bf | signoff_6, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits; rebuilt as signoff_10 | check out d9065bf and run `make signoff` |
| 1.1 | 538aada | signoff_9, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits and bench; the record was renewed before it by signoff_8 | check out 538aada and run `make signoff` |
| 1.2 | 0022f1e | signoff_12, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits and bench; the ECO's record was renewed before it by signoff_11 | check out 0022f1e and run `make signoff`, which builds 1.1's database and then the ECO's |
| 2.0 | 4bc3e85 | signoff_17, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits and bench; the record was renewed before it by signoff_15, and signoff_16 passed on 9e77492 before the ECO stage learned to hold the clock nets | check out 4bc3e85 and run `make signoff` |
| 2.1 | 229634e | signoff_21 (nie) and signoff_22 (nie_compact), one `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits of both levels and the bench; nie_compact's record was written before it by signoff_19 | check out 229634e and run `make signoff`, which builds and signs off both levels |

Each release was signed off beside the bench that was locked at its time: 1.0 beside the locked limits alone, 1.1 and
1.2 beside the bench of 1.1, and 2.0 and 2.1 beside the bench of 1.2, which has the counter clear. Releases 1.0, 1.1 and
2.0 are `signoff/nie.toml` on `build/nie/final.*`, built by the flow from `rtl/`. Release 2.1 adds
`signoff/nie_compact.toml` on `build/nie_compact/final.*`, built by the same stage scripts with the level's settings in
`flow/levels/nie_compact`. Release 1.2 added `signoff/nie_eco1.toml` and the ECO's scripts in `eco/`, which ran on 1.1's
routed database; both stand at 0022f1e, and main no longer holds them.

Each level signs off the routed block in both modes (func at 625 ps and 200 MHz, shift at 10 ns) at SS, TT and FF: timing,
clocks, electrical limits, DRC, LVS, drop, power, equivalence, crossings, the bench with coverage and mutants, and the goals.
Level nie's hand-off is `make views` (GDS, LEF, Liberty at SS and FF, netlist, SPEF at both corners, one SDC for each mode, each read
back once) into `build/nie/handoff`, with `doc/integration.rst` for the chip team. The compact level hands off the block as
`nie_compact_top` with `make views LEVEL=nie_compact` into `build/nie_compact/handoff`, and its integration notes are in the
same document.

| target | limit | measured on 2.0 (level nie) | run | measured on nie_compact | run |
|---|---|---|---|---|---|
| core_clk period (the project's goal; the locked limits allow up to 678 ps) | at most 625 ps | 625 ps | signoff_14 goals | 625 ps (the locked limit of the level) | signoff_19 |
| setup slack, func, SS / TT / FF | at least 0 | 35.7 / 105.7 / 137.8 ps (1.2 at 678 ps: 48.9 / 136.6 / 177.7) | signoff_14 | 36.0 / 101.8 / 135.1 ps | signoff_19 |
| hold slack, func, SS / TT / FF | at least 0 | 20.2 / 11.9 / 6.2 ps (1.2: 22.3 / 12.5 / 6.8) | signoff_14 | 20.0 / 11.1 / 6.2 ps | signoff_19 |
| setup and hold slack, shift at 10 ns | at least 0 | 6,663 and 6.2 ps | signoff_14 | 6,618 and 6.2 ps | signoff_19 |
| setup / hold uncertainty, OCV | 20 / 8 ps, 5% (10% on the memories) | as the limits | signoff_14 sdc | as the limits | signoff_19 sdc |
| port budgets (samples 270, weights and requests 300, readout 340, pass-through 373 ps, register port 2 ns) | met | met | signoff_14 sdc, slack | met | signoff_19 sdc, slack |
| port register skew | within 31.25 ps of the mean | at most 13.2 ps | signoff_14 clocks | at most 10.5 ps | signoff_19 clocks |
| static IR drop per rail | 2% | 1.13% VDD, 0.95% VSS (1.2: 0.91%, 0.88%) | signoff_14 ir | 1.29% VDD, 1.24% VSS | signoff_19 ir |
| power at TT, workload at 625 ps (the project's goal) | at most 115 mW | 101.62 mW (49.4 mW in the memories, an estimate from typical views and fixed estimates; 1.2: 97.27) | signoff_14 power | 102.58 mW (49.4 mW in the memories, the same estimate) | signoff_19 power |
| spare cells | about 1% of the cells, fixed, inputs tied | 528 in 44 clusters, 1.14% of 46,457 placed design cells; the 44 flip-flops in the scan chains | spares report and `make check-floorplan` on layout_20b | 480 in 40 clusters, 1.03% of 46,731 placed design cells; the 40 flip-flops in the scan chains | spares report and `make check-floorplan` on layout_21a |
| footprint against 1.1 | outline, pins and pin order equal | equal in all 1,378 pins; the LEF files equal byte for byte | `make footprint` on layout_20b against 1.1's LEF built from 538aada | a new footprint, cell `nie_compact_top`; every pin on its edge and layers in 2.0's order, moved at most 9.36 um along its edge | `make pin-order` on layout_21a against layout_20b's LEF |
| memory clock enables | equal to each memory's access in every cycle | equal in five bench runs | `make gate-check` | the same RTL and bench | `make gate-check` |
| DRC, LVS, router markers, overflow | none | none (36,960 markers only in rules that stock blocks break; 1.2: 36,874) | signoff_14 drc, lvs, routing | none (34,311 markers only in rules that stock blocks break, on another sample of windows) | signoff_19 drc, lvs, routing |
| throughput, FIGURE tone_cycles | at most 128 | 103.95; the burst run measures exactly 128 cycles a tone, 12.5 M tones/s at 1.6 GHz | bench `+test=workload`, `+test=burst` | the same RTL and bench | bench |
| readout, request to first entry | at most 6 cycles | 5 after the handshake, 6 from a request in a low-ready cycle | bench `+test=burst` | the same RTL and bench | bench |
| synthesized cells at BEAMS = 16 | 80,000 planned in the limits (the requirement's estimate is 78,000) | 40,784 (1.2: 40,202) | signoff_14 size | 40,784, the same netlist | signoff_19 size |
| die area | at most 24,447 um2 (the frozen outline) | 24,446.8 um2 | signoff_14 goals | at most 21,845 um2 (the level's locked limit): 21,767.8 um2 (186.624 x 116.640 um) | signoff_19 goals, size |
| starting utilization | 62% | 62.55% on the frozen outline | `make check-floorplan` on layout_20b | 70% at the bound: 70.25% | `make check-floorplan` on layout_21a |
| utilization of the rows, without / with the spare cells | for the record | 52.50% / 52.91% placed, 54.84% / 55.25% routed | `make check-floorplan`, `make flow-check` on layout_20b | 63.54% / 63.99% placed, 66.57% / 67.02% routed | `make check-floorplan`, `make flow-check` on layout_21a |
| SLVT share | at most 32% | 10.2% of 52,234 placed cells | `make check-floorplan` on layout_20b | 9.8% of 52,226 placed cells | `make check-floorplan` on layout_21a |
| pass-through bus over a memory | at most half of the M6 tracks | 29% | `make bus-tracks` on layout_20b | 34% (the fullest 5 um band 68%, reported) | `make bus-tracks` on layout_21a |
| timing models against the block, 16 ports at SS and FF | within 1 ps | 0.52 ps at most | `make model-check` on layout_20b | 0.46 ps at most | `make model-check` on layout_21a |
| stall network, routed, SS | report | 108.0 ps worst setup slack, fanout 18 | `make networks` on layout_20b | 88.9 ps, fanout 18 | `make networks` on layout_21a |
| broadcast operands, routed, SS | report | 39.2 ps worst setup slack, fanout 343 | `make networks` on layout_20b | 45.6 ps, fanout 343 | `make networks` on layout_21a |
| memory clock enables, routed, SS | report | 85.0 ps into an enable register, 142.7 ps at a gate's enable | `make networks` on layout_20b | 76.5 ps into an enable register, 125.3 ps at a gate's enable | `make networks` on layout_21a |
| counter clear, routed, SS | report | 140.9 ps from a held register against the 625 ps bound, 63.9 ps from core_clk into a counter | `make networks` on layout_20b | 73.4 ps from a held register, 54.1 ps from core_clk into a counter | `make networks` on layout_21a |
| core_clk insertion, register mean SS / TT / FF | for the level above | 231.9 / 168.7 / 132.7 ps, skew 22.5 / 19.6 / 19.0 ps (1.2: 245.0 at SS, skew 15.5) | `make clock-tree` on layout_20b | 239.4 / 174.5 / 137.4 ps, skew 19.7 / 18.3 / 19.1 ps | `make clock-tree` on layout_21a |
| pass-through first stage's lead on the register mean, SS / TT / FF | near 0 (port register skew within 31.25 ps) | 3.9 / 0.2 / -1.9 ps | `make clock-tree` on layout_20b | 0.1 / -2.7 / -4.4 ps | `make clock-tree` on layout_21a |
| memory clock lead on the register mean, SS / TT / FF | for the level above | 45.2 / 30.0 / 20.2 ps (1.2: 59.7 at SS) | `make clock-tree` on layout_20b | 52.6 / 37.9 / 28.2 ps | `make clock-tree` on layout_21a |
| cfg_clk insertion, register mean SS / TT / FF | for the level above | 78.9 / 58.2 / 46.1 ps, skew 3.4 / 3.0 / 2.9 ps | `make clock-tree` on layout_20b | 85.7 / 62.7 / 49.4 ps, skew 2.9 / 2.5 / 2.4 ps | `make clock-tree` on layout_21a |
| coverage, lines / branches | 90% | 100% / 98.8% | signoff_14 coverage | the same RTL and bench: 100% / 98.8% | signoff_19 coverage |
| mutants, all / control | 85% / 70% | 100% (30 of 30) / 100% (20 of 20) | signoff_14 mutants | 100% / 100% | signoff_19 mutants |

BEAMS stays at 16, its largest value: the design synthesizes to about half of the requirement's estimate of 78,000 cells,
and it is neither padded nor cut to reach it.

## Open items

- The memories have typical timing and power views only, so every figure that crosses them is an estimate, and timing derates
  them by 10%. The memory power also carries the specification's fixed estimates (33 mW of the 49.4 mW).
- The hold margin at FF (6.2 ps on both levels) is thin, and the IR figure is the block's own share of the drop.
- The memory branch leads the registers by 45.2 ps at SS, less than 1.2's 59.7 ps; the hold repair after the tree covers the
  memory inputs.
- The ECO stage holds the clock nets during a repair round and checks their wires after it. At 625 ps it ran no round, so
  the holding was tried only on two rounds forced with a 40 ps margin (eco_probe_2), where the layout's part of sign-off
  passed and the bench, power and drop were not run (runs/release_2_0.rst).
- No metal-only fix has been made with the spares. The edge strips hold no spare cluster, so a fix there reaches up to
  39.1 um for one (the pass-through registers 36.1 um).
- The bench does not check the counter clear's edge exactly against `OUTLIER_TONES` and `UPDATE_TONES`, whose count edge the
  interface does not give, and no run holds `cfg_req` through a cfg reset (review finding E-01).
- Level nie_compact: the pass-through bus takes 68% of the M6 tracks in the top 5 um band over a weight memory (58% on
  level nie), against 34% over the whole memory, which the limit holds. Route guides that keep each bit at its pin height
  were not tried (review finding C-03).
- Level nie_compact: its drop leaves the chip 0.71 points on VDD and 0.76 on VSS (2.0: 0.87 and 1.05), and the larger rise
  on VSS was not traced to a cell or strap (C-07). The weight memories end 0.030 um into the north margin row, as level
  nie's do by 0.018 um (C-05); sign-off's macro, grid, DRC and LVS checks pass.
- Level nie_compact: the projection lanes are not fenced, and the placer spreads them across the memory walls; the broadcast
  meets timing with 45.6 ps at SS (C-01).

## Using it

The design's interface, registers and arithmetic are in `doc/interface.rst`, and its architecture, floorplan and clocking in
`doc/spec.rst`. `doc/design_review.rst` keeps the review of the plan, and `runs/` the record of every layout run.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) and the memory clock enable check beside the flow of each level at full size as far as it reaches, and on each level the flow's gate, the early constraint run, the floorplan and scan checks, the four-state reset check, the views with their read-back, the timing models, clock figures and network report, and the proof that the last netlist equals the RTL |
| `make synth`, `make place`, `make cts`, `make route` | the flow's stages; each stage reruns only when the content of its inputs changes; `LEVEL=nie_compact` builds the compact level in `build/nie_compact` (the default is `nie`) |
| `make signoff` | every stage of both levels from a clean checkout, then each level's whole sign-off and the project's own checks (`LEVEL=` on the command line takes one level) |
| `make congestion`, `make unit-placement` | the routing demand of the global route as a map of its gcells with a picture of the placement, and each unit's register box with the broadcast's reach |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC), each read back once before the target ends |
| `make model-check` | the hand-off timing models' setup, hold and clock-to-output at 16 ports against the block's own timing, at SS and FF |
| `make footprint FOOTPRINT_REFERENCE=LEF` | the hand-off LEF against an earlier release's: outline, pin names, shapes, layers and order on each edge |
| `make pin-order` | a level's hand-off LEF against level nie's (or `PIN_ORDER_REFERENCE`): pin names, layers, edges and order along each edge, with the largest move |
| `make clock-tree` | clock insertion delay, skew and the memory branch's lead on the final database, one corner a session (SS, TT, FF) |
| `make gate-check` | five bench runs under a checker that compares each memory's clock enable with its access in every cycle |
| `make equiv`, `make xprop`, `make scan-sim`, `make networks`, `make check-floorplan`, `make flow-check` | the project's own checks on the stage that `CHECK_STAGE` names (default `final`) |

Sign-off is the machine's `signoff` command (`signoff run signoff/nie.toml`, `signoff run signoff/nie_compact.toml`); only
SIGNOFF PASS is signed off. The tools
that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are listed in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if the disk of the checkout is small.
