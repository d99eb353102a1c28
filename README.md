# Alder-NIE

Alder-NIE is the uplink beam-domain noise and interference covariance estimator of a 64T64R massive-MIMO radio unit, one
instance per 100 MHz carrier. For each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams,
measures the tone's energy against a per-subband median, and folds z z^H into one of 16 subband covariance records with
exponential forgetting, which the IRC weight solver reads out one subband at a time. It is hardened as one flat ASAP7 block
with 20 SRAM macros (22 on level nie_w128), with core_clk at 1.6 GHz (625 ps; releases 1.x ran at 1.475 GHz).

<img src="doc/layout.png" width="420" alt="layout of level nie, release 2.0">

Main builds four layout levels, each laid out again in release 2.4 on the corrected RTL (the register port executes each
access once across a core reset, and a readout of the subband being updated no longer waits for lane 1): `nie` (2.0's
block, 197.694 x 123.660 um, pictured), `nie_compact` (2.1's compact derivative of 186.624 x 116.640 um,
[picture](doc/layout_compact.png)), `nie_eco2` (2.2's register added in the metal and via layers alone, now on level
nie's routed layout, [picture with the used spares](doc/layout_eco2.png)) and `nie_w128` (2.3's level with both weight
sets in four 128-word memories on 187.488 x 117.180 um, [picture](doc/layout_w128.png)).
**The register `CONTROL` (0x0034, bit 0 `bypass`) exists on level `nie_eco2` only.**

**Status:** release 2.4 is signed off on all four levels. One `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of 37969fb, with an empty build folder and HOME, gave SIGNOFF PASS on nie, nie_compact, nie_eco2 and nie_w128
with every own check passing, in 72 minutes (release_24a). Each level was laid out again on the corrected RTL, and the
four final DEFs came out byte for byte those of the records' layouts (`make def-compare`).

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
| 2.4 | 37969fb | signoff_43 (nie), signoff_44 (nie_compact), signoff_45 (nie_eco2) and signoff_46 (nie_w128), one release run over the four levels (release_24a); the records were renewed before it by signoff_39 to signoff_42 | check out 37969fb and run `make signoff`, which builds nie and then nie_eco2 from its routed database |

Each release was signed off beside the limits and bench locked at its time (1.0 beside the limits alone, 1.1 and 1.2 beside
1.1's bench, 2.0 to 2.3 beside 1.2's, which has the counter clear, and 2.4 beside the bench that adds short core resets
after an executed access and readouts of the subband being updated). A level is `signoff/LEVEL.toml` on
`build/LEVEL/final.*`; levels nie and nie_compact are built by the flow from `rtl/` with the settings in
`flow/levels/LEVEL`, and level nie_eco2 by the stages in `eco/` from level nie's routed database and a patched copy of
`rtl/` (the patch's ports named in that database by `eco/control_ports.tsv`), and level nie_w128 by the flow from its own design description, `rtl/nie_w128/design.json`, which swaps the weight
store. Release 1.2's ECO level stands at 0022f1e and main no longer holds it. Release 2.3's layouts, with the patch's ports
named in 2.0's routed netlist and the DEF reference of release 2.2, stand at 512ba01. The records of each release, with the
per-level detail, are `runs/release_2_0.rst` (2.0 against 1.2), `runs/release_2_1.rst` (nie against nie_compact) and
`runs/release_2_2.rst` (nie_eco2 against 2.0), `runs/release_2_3.rst` (nie_w128 against 2.0) and `runs/release_2_4.rst`
(the four levels on the corrected RTL against 2.3).

## Targets

Each level signs off the routed block in both modes (func at 625 ps and 200 MHz, shift at 10 ns) at SS, TT and FF. The
figures are those of the record runs of release 2.4's layouts: signoff_42 on layout_24a (nie, final DEF sha256
c0c92c02...), signoff_39 on layout_24b (nie_compact, 33431773...), signoff_41 on eco_24a (nie_eco2, 7e2aca7b...) and
signoff_40 on layout_24c (nie_w128, 75bab8a8...), with the own checks' figures from own_24a on the same layouts. A row that
names a make target comes from that target on the same layout.

| target | limit | nie | nie_compact | nie_eco2 | nie_w128 | check |
|---|---|---|---|---|---|---|
| core_clk period | at most 625 ps (the project's goal; level nie's locked limits allow 678 ps) | 625 ps | 625 ps | 625 ps | 625 ps | goals |
| setup slack, func, SS / TT / FF | at least 0 | 17.8 / 91.1 / 129.2 ps | 36.0 / 105.9 / 139.8 ps | 15.8 / 91.0 / 129.3 ps | 35.7 / 108.1 / 139.0 ps | slack |
| hold slack, func, SS / TT / FF | at least 0 | 14.4 / 9.4 / 4.8 ps | 14.6 / 10.1 / 6.0 ps | 14.4 / 9.4 / 4.8 ps | 14.0 / 11.1 / 6.6 ps | slack |
| setup and hold slack, shift at 10 ns | at least 0 | 6,665 and 4.8 ps | 6,737 and 6.0 ps | 6,665 and 4.8 ps | 6,626 and 6.6 ps | slack |
| port budgets, uncertainty 20 / 8 ps, OCV 5% (memories 10%) | met | met | met | met | met | sdc, slack |
| port register skew | within 31.25 ps of the mean | 8.0 ps | 7.3 ps | 7.8 ps | 13.8 ps | clocks |
| static IR drop, VDD / VSS | at most 2% | 0.68% / 0.76% | 1.32% / 1.34% | 0.68% / 0.76% | 1.18% / 0.92% | ir |
| power at TT, workload (the project's goal) | at most 115 mW | 101.94 mW | 101.31 mW | 101.95 mW | 107.19 mW | power |
| DRC, LVS, router markers, overflow | none | none | none | none | none | drc, lvs, routing |
| cycles a tone, less 70 for each readout (FIGURE tone_cycles) | at most 128 | 103.95 | 103.95 | 103.95 | 103.95 | bench |
| readout, request to first entry | at most 6 cycles | 5, 6 from a low-ready cycle | the same RTL | the same | the same | bench `+test=burst` |
| synthesized cells at BEAMS = 16 | 80,000 planned (estimate 78,000) | 40,695 | 40,695 | nie's cells; the patched RTL synthesizes to 40,892 as the equivalence reference | 40,734 | size |
| die area | at most 24,447 um2 (nie_compact's limit 21,845, nie_w128's 21,975) | 24,446.8 um2 | 21,767.8 um2 | 24,446.8 um2 | 21,969.8 um2 | goals, size |
| starting utilization | 62% (nie_compact 70%) | 62.52% | 70.22% | nie's | 62.02% | `make check-floorplan` |
| SLVT share | at most 32% | 8.1% | 8.0% | nie's cells | 8.6% | `make check-floorplan` |
| spare cells | about 1%, fixed, inputs tied | 528 in 44 clusters, 1.14% | 480 in 40 clusters, 1.03% | 23 used, 505 left | 528 in 44 clusters, 1.13% | spares report |
| cells added, removed, moved, resized against level nie | 0 (nie_eco2) | - | - | 0, 0, 0, 0 | - | goals, frozen |
| masks changed against level nie | metal and via layers only (nie_eco2) | - | - | M2 to M7 and V1 to V6 | - | `make eco-masks` |
| footprint | 1.1's for nie and nie_eco2, 2.0's pin order for nie_compact and nie_w128 | equal, LEF byte for byte release 2.3's | own outline, every pin on its edge in order | equal under the cell name `nie_eco2_top` | own outline, every pin on its edge in order | `make footprint`, `make pin-order` |
| memory clock enables | equal to each memory's access in every cycle | equal in five bench runs | the same RTL | equal in five runs on the patched RTL | equal in five runs over 22 memories | `make gate-check` |
| pass-through bus over a memory | at most half of the M6 tracks | 33% | 33% | 33% | 35% | `make bus-tracks` |
| timing models against the block, 16 ports | within 1 ps | 0.54 ps | 0.57 ps | 0.54 ps | 0.59 ps | `make model-check` |
| coverage, lines / branches | 90% | 100% / 98.8% | 100% / 98.8% | 100% / 98.8% (the level's bench) | 100% / 98.8% | coverage |
| mutants, all / control | 85% / 70% | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | mutants |

BEAMS stays at 16, its largest value: the design synthesizes to about half of the requirement's estimate of 78,000 cells,
and it is neither padded nor cut to reach it. Figures that have no limit (networks, clock insertion, row utilization) are
in the release records.

## Open items

- The memories have typical timing and power views only, so every figure that crosses them is an estimate, and timing
  derates them by 10%. The memory power carries the specification's fixed estimates (33 mW of 49.4 mW).
- The hold margin at FF (4.8 ps on nie and nie_eco2, 6.0 on nie_compact, 6.6 on nie_w128) is thin, and the IR figure is
  the block's own share of the drop.
- Levels nie and nie_eco2: the pass-through input is the worst setup path (17.8 and 15.8 ps at SS, `pt_in_data` to its
  first stage, with hold buffers on each input), as on nie_w128 in release 2.3.
- Scan patterns must be made for every level's chains, which release 2.4's layouts stitched again; on nie_eco2 four used
  spare flip-flops also capture logic. nie_eco2's new paths are met but thin (M-06).
- Level nie_compact: the pass-through bus takes 59% of the M6 tracks in the fullest 5 um band over a memory (C-03);
  the drop rise on VSS was not traced (C-07); the weight memories end 0.030 um into the north margin row (C-05); the
  projection lanes are not fenced (C-01).
- Level nie_w128: the bus fills 80% of the M6 tracks in the top 5 um band over one weight memory, and the weight word's read data cross the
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
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants, and on nie_w128 its own design description's) and the memory clock enable check, beside each level's flow at full size, the flow's gate, the early constraint run and every own check of the level with its fault targets, then the four levels' final DEFs against release 2.4's |
| `make synth`, `make place`, `make cts`, `make route` | the flow's stages, each rerun only when its inputs' content changes; `LEVEL=nie_compact`, `LEVEL=nie_eco2` or `LEVEL=nie_w128` builds that level in `build/LEVEL` (the default is `nie`) |
| `make signoff` | every level from a clean checkout, then each level's whole sign-off and the project's own checks (`LEVEL=` takes one level) |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC), each read back once |
| `make equiv`, `make xprop`, `make scan-sim`, `make networks`, `make check-floorplan`, `make flow-check`, `make bus-tracks`, `make clock-tree`, `make model-check`, `make pin-order`, `make footprint`, `make gate-check` | the project's own checks |
| `make eco-masks`, `make eco-report`, `make eco-wire-length`, `make eco-prove`, `make eco-picture` | level nie_eco2: the changed masks, the spares used, the wire length against 2.0, the proof of the patch netlist before binding, and the picture |
| `make level-bench`, `make memory-derate` (with `LEVEL=nie_w128`) | level nie_w128: its testbench's checks of the weight store on the twelve runs, and the 10% derate on its weight memories' read arcs |
| `make def-compare`, `make def-reference` | the four levels' final DEFs against release 2.4's (`runs/release_2_4_defs.sha256`), and the writing of that reference from `build/` |

Sign-off is the machine's `signoff` command (`signoff run signoff/LEVEL.toml`), and only SIGNOFF PASS is signed off. The
tools that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if the checkout's disk is small.
