# Alder-NIE

Alder-NIE is the uplink beam-domain noise and interference covariance estimator of a 64T64R massive-MIMO radio unit, one
instance per 100 MHz carrier. For each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams,
measures the tone's energy against a per-subband median, and folds z z^H into one of 16 subband covariance records with
exponential forgetting, which the IRC weight solver reads out one subband at a time. It is hardened as one flat ASAP7 block
with 20 SRAM macros (22 on level nie_w128), with core_clk at 1.6 GHz (625 ps; releases 1.x ran at 1.475 GHz).

<img src="doc/layout.png" width="420" alt="layout of level nie, release 2.0">

Main builds four layout levels: `nie` (release 2.0, 197.694 x 123.660 um, pictured), `nie_compact` (release 2.1, a
compact derivative of 186.624 x 116.640 um, [picture](doc/layout_compact.png)), `nie_eco2` (release 2.2, 2.0's routed
layout with one register added in the metal and via layers alone, [picture with the used spares](doc/layout_eco2.png))
and `nie_w128` (release 2.3, 2.0 with both weight sets in four 128-word memories on 187.488 x 117.180 um,
[picture](doc/layout_w128.png)).
**The register `CONTROL` (0x0034, bit 0 `bypass`) exists on level `nie_eco2` only.**

**Status:** release 2.3 is signed off on all four levels. One `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of 512ba01, with an empty build folder and HOME, gave SIGNOFF PASS on nie, nie_compact, nie_eco2 and nie_w128
with every own check passing, in 69 minutes (release_23c). Levels nie, nie_compact and nie_eco2 are releases 2.0 to 2.2
unchanged: their final DEFs equal release 2.2's byte for byte (`make def-compare`).

## Releases

| release | commit | run | how to rebuild |
|---|---|---|---|
| 1.0 | d9065bf | signoff_6, `make signoff SIGNOFF_ARGS=--release` from a clean checkout, beside the locked limits; rebuilt as signoff_10 | check out d9065bf and run `make signoff` |
| 1.1 | 538aada | signoff_9, the same, beside the locked limits and bench; the record was renewed before it by signoff_8 | check out 538aada and run `make signoff` |
| 1.2 | 0022f1e | signoff_12, the same; the ECO's record was renewed before it by signoff_11 | check out 0022f1e and run `make signoff`, which builds 1.1's database and then the ECO's |
| 2.0 | 4bc3e85 | signoff_17, the same; the record was renewed before it by signoff_15 | check out 4bc3e85 and run `make signoff` |
| 2.1 | 229634e | signoff_21 (nie) and signoff_22 (nie_compact), one release run over both levels; nie_compact's record was written before it by signoff_19 | check out 229634e and run `make signoff` |
| 2.2 | c5e78e4 | signoff_26 (nie), signoff_27 (nie_compact) and signoff_28 (nie_eco2), one release run over the three levels (release_22d); nie_eco2's record was written before it by signoff_25 | check out c5e78e4 and run `make signoff`, which builds nie and then nie_eco2 from its routed database |
| 2.3 | 512ba01 | signoff_35 (nie), signoff_36 (nie_compact), signoff_37 (nie_eco2) and signoff_38 (nie_w128), one release run over the four levels (release_23c); nie_w128's record was written before it by signoff_30 | check out 512ba01 and run `make signoff` |

Each release was signed off beside the limits and bench locked at its time (1.0 beside the limits alone, 1.1 and 1.2 beside
1.1's bench, 2.0 to 2.3 beside 1.2's, which has the counter clear). A level is `signoff/LEVEL.toml` on
`build/LEVEL/final.*`; levels nie and nie_compact are built by the flow from `rtl/` with the settings in
`flow/levels/LEVEL`, and level nie_eco2 by the stages in `eco/` from level nie's routed database and a patched copy of
`rtl/`, and level nie_w128 by the flow from its own design description, `rtl/nie_w128/design.json`, which swaps the weight
store. Release 1.2's ECO level stands at 0022f1e and main no longer holds it. The records of each release, with the
per-level detail, are `runs/release_2_0.rst` (2.0 against 1.2), `runs/release_2_1.rst` (nie against nie_compact) and
`runs/release_2_2.rst` (nie_eco2 against 2.0) and `runs/release_2_3.rst` (nie_w128 against 2.0).

## Targets

Each level signs off the routed block in both modes (func at 625 ps and 200 MHz, shift at 10 ns) at SS, TT and FF. The
figures of nie are those of signoff_14 on layout_20b, of nie_compact those of signoff_19 on layout_21a, and of nie_eco2
those of signoff_28 in the release run, on eco_3's layout rebuilt from committed files (final DEF sha256 12eb6b5d...), with the own checks' figures from own_eco2_1 and own_eco2_2, and of nie_w128 those of signoff_29 on layout_23a (final DEF sha256 34f29d20...), with the own checks' figures from own_w128_1. A row that names a make target comes from that target on the same layout.

| target | limit | nie (2.0) | nie_compact (2.1) | nie_eco2 (2.2) | nie_w128 (2.3) | check |
|---|---|---|---|---|---|---|
| core_clk period | at most 625 ps (the project's goal; level nie's locked limits allow 678 ps) | 625 ps | 625 ps | 625 ps | 625 ps | goals |
| setup slack, func, SS / TT / FF | at least 0 | 35.7 / 105.7 / 137.8 ps | 36.0 / 101.8 / 135.1 ps | 35.1 / 105.1 / 138.4 ps | 14.2 / 90.6 / 125.2 ps | slack |
| hold slack, func, SS / TT / FF | at least 0 | 20.2 / 11.9 / 6.2 ps | 20.0 / 11.1 / 6.2 ps | 20.2 / 11.9 / 6.2 ps | 12.7 / 12.3 / 6.9 ps | slack |
| setup and hold slack, shift at 10 ns | at least 0 | 6,663 and 6.2 ps | 6,618 and 6.2 ps | 6,659 and 6.2 ps | 6,673 and 6.9 ps | slack |
| port budgets, uncertainty 20 / 8 ps, OCV 5% (memories 10%) | met | met | met | met | met | sdc, slack |
| port register skew | within 31.25 ps of the mean | 13.2 ps | 10.5 ps | 13.1 ps | 8.0 ps | clocks |
| static IR drop, VDD / VSS | at most 2% | 1.13% / 0.95% | 1.29% / 1.24% | 1.13% / 0.95% | 1.00% / 1.19% | ir |
| power at TT, workload (the project's goal) | at most 115 mW | 101.62 mW | 102.58 mW | 101.63 mW | 108.05 mW | power |
| DRC, LVS, router markers, overflow | none | none | none | none | none | drc, lvs, routing |
| cycles a tone, less 70 for each readout (FIGURE tone_cycles) | at most 128 | 103.95 | 103.95 | 103.95 | 103.95 | bench |
| readout, request to first entry | at most 6 cycles | 5, 6 from a low-ready cycle | the same RTL | the same | 2.0's readout RTL | bench `+test=burst` |
| synthesized cells at BEAMS = 16 | 80,000 planned (estimate 78,000) | 40,784 | 40,784 | 2.0's cells; the patched RTL synthesizes to 41,847 as the equivalence reference | 40,705 | size |
| die area | at most 24,447 um2 (nie_compact's limit 21,845, nie_w128's 21,975) | 24,446.8 um2 | 21,767.8 um2 | 24,446.8 um2 | 21,969.8 um2 | goals, size |
| starting utilization | 62% (nie_compact 70%) | 62.55% | 70.25% | 2.0's | 62.05% | `make check-floorplan` |
| SLVT share | at most 32% | 10.2% | 9.8% | 2.0's cells | 8.9% | `make check-floorplan` |
| spare cells | about 1%, fixed, inputs tied | 528 in 44 clusters, 1.14% | 480 in 40 clusters, 1.03% | 23 used, 505 left | 528 in 44 clusters, 1.14% | spares report |
| cells added, removed, moved, resized against 2.0 | 0 (nie_eco2) | - | - | 0, 0, 0, 0 | - | goals, frozen |
| masks changed against 2.0 | metal and via layers only (nie_eco2) | - | - | M2 to M7 and V1 to V6 | - | `make eco-masks` |
| footprint | 1.1's for nie and nie_eco2, 2.0's pin order for nie_compact | equal, LEF byte for byte | own outline, every pin on its edge in order | equal under the cell name `nie_eco2_top` | own outline, every pin on its edge in order | `make footprint`, `make pin-order` |
| memory clock enables | equal to each memory's access in every cycle | equal in five bench runs | the same RTL | equal in five runs on the patched RTL | equal in five runs over 22 memories | `make gate-check` |
| pass-through bus over a memory | at most half of the M6 tracks | 29% | 34% | 29% | 38% | `make bus-tracks` |
| timing models against the block, 16 ports | within 1 ps | 0.52 ps | 0.46 ps | 0.52 ps | 0.46 ps | `make model-check` |
| coverage, lines / branches | 90% | 100% / 98.8% | 100% / 98.8% | 100% / 98.8% (the level's bench) | 100% / 98.8% | coverage |
| mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | mutants |

BEAMS stays at 16, its largest value: the design synthesizes to about half of the requirement's estimate of 78,000 cells,
and it is neither padded nor cut to reach it. Figures that have no limit (networks, clock insertion, row utilization) are
in the release records.

## Open items

- The memories have typical timing and power views only, so every figure that crosses them is an estimate, and timing
  derates them by 10%. The memory power carries the specification's fixed estimates (33 mW of 49.4 mW).
- The hold margin at FF (6.2 ps on every level) is thin, and the IR figure is the block's own share of the drop.
- Level nie_eco2: scan patterns must be made again, since the four used spare flip-flops now capture logic. Its new paths are met but thin (M-06).
- Level nie_compact: the pass-through bus takes 68% of the M6 tracks in the fullest 5 um band over a weight memory (C-03);
  the drop rise on VSS was not traced (C-07); the weight memories end 0.030 um into the north margin row (C-05); the
  projection lanes are not fenced (C-01).
- Level nie_w128: the pass-through input is its worst setup path (14.2 ps at SS) with four hold buffers on each input; the
  bus fills 80% of the M6 tracks in the top 5 um band over one weight memory, and the weight word's read data cross the
  weight memories on M6 too (X-02); its testbench's checks of the weight store run as a project check and count for
  neither coverage nor mutants, because sign-off's bench may not read inside the design; scan patterns must be made for
  its chains.
- The bench does not check the counter clear's edge exactly against `OUTLIER_TONES` and `UPDATE_TONES`, and no run holds
  `cfg_req` through a cfg reset (E-01).

## Using it

The interface, registers and arithmetic are in `doc/interface.rst`, the architecture, floorplan and clocking in
`doc/spec.rst`, the hand-off in `doc/integration.rst`, the review of the plan in `doc/design_review.rst`, and the record of
every run in `runs/`.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants, and on nie_w128 its own design description's) and the memory clock enable check, beside each level's flow at full size, the flow's gate, the early constraint run and every own check of the level with its fault targets, then the released levels' final DEFs against release 2.2's |
| `make synth`, `make place`, `make cts`, `make route` | the flow's stages, each rerun only when its inputs' content changes; `LEVEL=nie_compact`, `LEVEL=nie_eco2` or `LEVEL=nie_w128` builds that level in `build/LEVEL` (the default is `nie`) |
| `make signoff` | every level from a clean checkout, then each level's whole sign-off and the project's own checks (`LEVEL=` takes one level) |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC), each read back once |
| `make equiv`, `make xprop`, `make scan-sim`, `make networks`, `make check-floorplan`, `make flow-check`, `make bus-tracks`, `make clock-tree`, `make model-check`, `make pin-order`, `make footprint`, `make gate-check` | the project's own checks |
| `make eco-masks`, `make eco-report`, `make eco-wire-length`, `make eco-prove`, `make eco-picture` | level nie_eco2: the changed masks, the spares used, the wire length against 2.0, the proof of the patch netlist before binding, and the picture |
| `make level-bench`, `make memory-derate` (with `LEVEL=nie_w128`) | level nie_w128: its testbench's checks of the weight store on the twelve runs, and the 10% derate on its weight memories' read arcs |
| `make def-compare` | levels nie, nie_compact and nie_eco2's final DEFs against release 2.2's |

Sign-off is the machine's `signoff` command (`signoff run signoff/LEVEL.toml`), and only SIGNOFF PASS is signed off. The
tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if the checkout's disk is small.
