# Alder-NIE

Alder-NIE is the uplink beam-domain noise and interference covariance estimator of a 64T64R massive-MIMO radio unit, one
instance per 100 MHz carrier. For each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams,
measures the tone's energy against a per-subband median, and folds z z^H into one of 16 subband covariance records with
exponential forgetting, which the IRC weight solver reads out one subband at a time. It is hardened as one flat ASAP7 block at
1.475 GHz with 20 SRAM macros.

![layout](doc/layout.png)

**Status: not signed off.** The figures below name the run that made them; `signoff/pending` lists every open item.

| target | limit | measured | run |
|---|---|---|---|
| core_clk period at SS, 0.63 V, 100 C | 678 ps | see runs/ | |
| setup / hold uncertainty | 20 / 8 ps | in the constraints | `signoff --early` |
| hold at SS and FF | met | see runs/ | |
| throughput (FIGURE tone_cycles) | at most 128 | 103.98 | bench `+test=workload` |
| readout latency, request to first entry | at most 6 cycles | 5 to 6 | bench `+test=burst` |
| synthesized cells (BEAMS = 16) | about 78,000 (estimate) | 39,977 | synth_1 |
| starting utilization | 62% | 62.01% | placed_6 |
| outline | 1.6:1, long side east-west | 194.832 x 121.770 um | placed_6 |
| SLVT share | at most 32% | 6.8% | cts_1 |
| static IR drop per rail | 2% | not yet run | |

## Using it

The design's interface, registers and arithmetic are in `doc/interface.rst`, and its architecture, floorplan and clocking in
`doc/spec.rst`. `doc/design_review.rst` keeps the review of the plan, and `runs/` the record of every layout run.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, mutants) beside the flow at full size as far as it reaches, the flow's gate, the early constraint run, the floorplan and scan checks, the four-state reset check, and the proof that the last netlist equals the RTL |
| `make synth`, `make place`, `make cts`, `make route` | the flow's stages; each stage reruns only when the content of its inputs changes |
| `make signoff` | every stage from a clean checkout, then the whole sign-off and the project's own checks |
| `make views` | the hand-off views: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC |
| `make equiv`, `make xprop`, `make scan-sim`, `make networks`, `make check-floorplan`, `make flow-check` | the project's own checks on the stage that `CHECK_STAGE` names (default `final`) |

Sign-off is the machine's `signoff` command (`signoff run signoff/nie.toml`); only SIGNOFF PASS is signed off. The tools
that synthesize, place and route, simulate and prove equivalence, with their versions and the step each runs, are listed in
`tools/README.rst`. Make `build/` a link to a folder outside the checkout if the disk of the checkout is small.
