<!-- ============================================================ -->
<!-- README.md   Doldrums-EC erasure-coding write engine           -->
<!-- ============================================================ -->

# Doldrums-EC

Doldrums-EC is the NVMe-oF erasure-coding write engine of one 800 Gb/s network cluster of a storage DPU, with the
cluster's PLL, in ASAP7 at 1.5625 GHz (640 ps). It takes 512-bit write beats from the target front end, computes up
to four Reed-Solomon parity strips over GF(2^8) for each stripe of up to eight 4 KiB data strips, reads back old
data and parity for partial-stripe writes, and sends data, parity and read-request capsules on two 512-bit streams
to the RDMA transport. The top level `ec_top` holds the spine, the PLL black box and four mirrored copies of the
hardened slice `ec_slice`, each with 16 parity banks and a hazard table, 69 SRAM macros in all.

**The design is not signed off.** Both levels are built from this checkout to routed databases and GDS, and the
sign-off command was run whole on each: the slice fails on setup (-9.6 ps) and IR drop (0.58% against 0.5%),
and the top's run (top run T11) had failed on crossings, equivalence of the slices' scan pins, gate-level simulation, LVS of its first GDS and slack (hold down to -76.7 ps) when its IR-drop, routing and DRC checks were still running. Every open item is listed below and in `signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (landing flow in a clean clone of commit `65fbd1f`, picture of `build/ec_top/finish`, top run T11).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. The outline derived from it is rectangular, 581.256 x 521.640 um (303,206 um2, aspect 1.11),
for a starting utilization of 63.0% (`doc/floorplan.rst`, section 2.1, and the specification, section 5.1).

## Targets and results

The table gives each target of the specification against the latest measured figure. Slice figures come from the
whole sign-off run of slice run 24 (`runs/ec_slice_05_signoff.rst`, clean clone of commit `478b521`, the same
slice as the landing commit builds); top figures from top run T11 (`runs/ec_top_05_signoff.rst`, the landing flow in a clean clone of commit `65fbd1f`) and the flat timing of both levels (`make flat-timing`, `doc/verification.rst`, section 10). Bench figures come from the sign-off
command's bench and goal checks on the frozen RTL.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice -9.6 ps on 37 ends (sign-off); top -4.1 ps in the flow; flat across both levels -6.2 ps on 27 ends | open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +6.3 ps (sign-off, worst corner); flat across both levels -48.1 ps at SS and -37.2 ps at FF in func, -118.3 ps in shift, at spine input ports and scan paths | open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps | flat: 502.7 to 656.6 ps on the derated ends, skew 153.9 ps; midpoints 542.1 to 615.0 ps, mean 573.6 ps | open |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` +36.1 ps, `tx_clk` +27.6 ps from the flops' mean | met |
| SLVT share | at most 25% | slice 6.6%, top 7.6% | met |
| Starting utilization | 63% | 63.0% | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.58% VDD, 0.57% VSS; top not ended | open |
| PLL supply | drop plus ground rise at most 2% | not run on the routed top (script and self-test in `scripts/power.mk`) | open |
| Data latency | at most 14 cycles | 14 | met |
| Write throughput | at least 62 B a cycle | 63.93 | met |
| Ingest throughput | at least 120 B a cycle | 98.83 | open |
| Coverage | 90% of lines and branches | top 99.93% / 99.44%, slice 99.90% / 99.19% | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 16 of 20; slice passes | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 88,291 synthesized, 111,665 routed; spine 61,678 synthesized, 99,110 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12 and
S1 to S6 (`doc/design_review.rst`), the reference model and the two Murphi models, the full-size RTL of both levels,
frozen, the self-checking top-level testbench (every run passes; coverage and mutants meet their bars), the
constraints of both levels and modes, floorplan, power grid with the bump map, scan chains (16 a level, lock-up
latches after each slice) and their shift simulation, clock trees of both levels, routing and GDS of both levels,
the four-state reset check, the credit-loop check, equivalence of each level's last netlist with the RTL, and
the slice's whole sign-off run with 25 of its checks passed.

Open, each with its figure in `signoff/pending` or in the table above:

- Setup and hold: slice -9.6 ps setup; top -1.8 ps setup, hold -28.6 to -76.7 ps at the port registers and the
  spine's scan paths, minimum period -6.2 ps at the slice clock pins (`runs/ec_top_05_signoff.rst`).
- Insertion window and skew across both levels (flat timing, `doc/verification.rst`, section 10).
- Slice IR drop 0.58% against 0.5%; the top's IR drop, routing and DRC checks and the PLL supply script on the
  routed top were not completed.
- Top checks mended in the configuration or the GDS merge after its run and not run again: crossings, the slices'
  scan pins in equivalence, LVS.
- Gate-level simulation at the top stops on the slice RTL's assertions from a random start.
- The equivalence checker gives no answer on the top's routed netlist; its placed netlist proves equal.
- Ingest 98.83 B a cycle against 120 (goal check), and review case S2.
- An untested cut-one-beat-short case found by reading the slice ingress (`doc/verification.rst`, section 2).
- The top's scan chains are not stitched again in clock order; `make scan-ec_top` was not run on the routed top.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset) and `make check-credit-loop`. Each was seen to fail on a bad input
(`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`).

## Building and testing

The tools the project needs are the sign-off command `signoff`, and synthesis, the router, the simulator and the
equivalence checker named in `tools/README.rst`, with the ASAP7 platform of the OpenROAD flow under `$FLOW_HOME`,
Verilator, Yosys, KLayout's Python module and Python 3 with pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command is:

    make ci

It runs the reference-model tests, the unit benches and the four-state reset check with its self-test, the flow at
full size (the slice to GDS and its timing views, then the top to GDS), a gate on slack and router markers against
`signoff/pending`, sign-off's early checks on each placed level, the floorplan check, the equivalence of each
level's last netlist with the RTL, and sign-off's lock, design, bench, goal, coverage and mutants checks. On 15
cores it takes about 90 minutes from an empty build folder.

`make signoff` builds every level and runs the sign-off command on each, one at a time, then the project's own
checks, and fails if any of them fails. `make handoff` collects the GDS, LEF, Liberty of each corner, netlist,
SPEF and SDC of both levels and the PLL's views in `build/handoff`. `make model` runs the Murphi models. Stage
targets are `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`,
`finish-LEVEL` and `views-LEVEL`.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | structure, clocks, resets, floorplan, freeze and budgets |
| `doc/interface.rst` | ports, packets, registers, resets and ordering rules |
| `doc/design_review.rst` | faults found in the plan, their fixes and tests |
| `doc/floorplan.rst` | floorplan, power grid and bumps of slice and top |
| `doc/constraints.rst` | clocks, port budgets (also per slice) and exceptions |
| `doc/verification.rst` | benches, coverage, mutants, checks and their results |
| `doc/model.rst`, `doc/protocol_model.rst` | reference model and Murphi models |
| `doc/integration.rst` | notes for chip integration |
| `runs/README.rst` | table and records of the layout and sign-off runs |
| `tools/README.rst` | the tools, their versions and the step each runs |
