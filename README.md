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
sign-off command was started whole on each. The slice (slice run 26) ends in SIGNOFF OPEN, with 26 checks passed and
setup missed by 11.1 ps on 3 ends. The top (top run T12): when this was written its run had failed slack only (setup -5.0 ps on 10 ends, hold down to -88.9 ps at the port registers) and passed 18 checks, gate-level simulation, equivalence, crossings, DRC and LVS among them, and its IR drop was 4.59%, as in T11, at the slices' centres, while its routing and constraint checks and the PLL supply nets' drop were still running. The whole run of top run T11 ended in SIGNOFF FAIL, with an IR drop of 4.59% that the check puts at the slices' centres. Every open item is listed below
and in `signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (the flow in a clean clone of commit `08b7f07`, picture of
`build/ec_top/finish`, top run T12).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. Two were made since, each for a sign-off report (the specification, section 5.1): the skid
buffer's fill flag in the parity bank, and the return port's credit count. The outline derived from it is rectangular, 581.256 x 521.640 um (303,206 um2, aspect 1.11),
for a starting utilization of 63.0% (`doc/floorplan.rst`, section 2.1, and the specification, section 5.1).

## Targets and results

The table gives each target of the specification against the latest measured figure. Slice figures come from the
whole sign-off run of slice run 26 (`runs/ec_slice_06_signoff.rst`); top figures from top run T12
(`runs/ec_top_06_signoff.rst`); both levels were built by the flow in a clean clone of commit `08b7f07`, whose
layout files equal this commit's. Flat timing of both levels is `make flat-timing` on the same layouts
(`doc/verification.rst`, section 10). Bench figures come from the sign-off command's bench and goal checks.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice -11.1 ps on 3 ends (sign-off); top -5.0 ps on 10 ends (sign-off), -13.3 ps in the flow; flat across both levels -9.1 ps on 10 ends | open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +1.6 ps (sign-off, worst corner); top -40.6 ps at SS and -35.2 ps at FF in func, -88.9 ps in shift (sign-off, port registers); flat -63.4 ps at SS and -41.6 ps at FF in func, -134.7 ps in shift, at spine input ports | open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps | flat: 502.7 to 657.8 ps on the derated ends, skew 155.1 ps; midpoints 541.3 to 615.9 ps, mean 577.4 ps | open |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` -5.3 ps, `tx_clk` -14.4 ps from the flops' mean (midpoints, SS) | met |
| SLVT share | at most 25% | slice 13.0%, top 7.1% | met |
| Starting utilization | 63% | 63.0% | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.308% VDD, 0.394% VSS; top 4.59% VDD, 4.39% VSS at the slices' centres (T11 and T12); spine cells at most 1.57% (T12) | open |
| PLL supply | drop plus ground rise at most 2% | 1.634% on the IR-drop results of T11 (`make pll-supply`); not run on T12 | met on T11 |
| Data latency | at most 14 cycles | 14 | met |
| Write throughput | at least 62 B a cycle | 63.93 | met |
| Ingest throughput | at least 120 B a cycle | 98.83 | open |
| Coverage | 90% of lines and branches | top passes (sign-off coverage check of T12), slice 99.90% / 99.19% | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 16 of 20; slice 93.3% / 90.0% | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 87,982 synthesized, 112,211 routed; spine 61,737 synthesized, 95,865 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12 and
S1 to S6 (`doc/design_review.rst`), the reference model and the two Murphi models, the full-size RTL of both levels,
frozen, the self-checking top-level testbench (every run passes; coverage and mutants meet their bars), the
constraints of both levels and modes, floorplan, power grid with the bump map, scan chains (16 a level, lock-up
latches after each slice) and their shift simulation on both routed levels, clock trees of both levels, routing and
GDS of both levels, the four-state reset check, the credit-loop check, equivalence of each level's netlists with the
RTL, the PLL supply on the top's IR-drop results, and whole sign-off runs of both levels. The slice passes every
sign-off check but slack.

Open, each with its figure in `signoff/pending` or in the table above:

- Slice setup: -11.1 ps on 3 ends behind the string of inverters that the repair built for the skid flag's
  fan-out; copies of the flag were not made (`runs/ec_slice_06_signoff.rst`).
- Top timing: setup -5.0 ps on 10 ends and hold down to -40.6 ps (func) and -88.9 ps (shift) at the write and return port registers in sign-off; the flow's setup is -13.3 ps. The write and return ports sit in a hold and setup window that the derates of a
  600 ps tree make narrow, and the repair does not place the hold delay where setup leaves room for it
  (`runs/ec_top_06_signoff.rst`).
- Insertion window and skew across both levels (flat timing, `doc/verification.rst`, section 10).
- Top IR drop: 4.59% on VDD and 4.39% on VSS against 2.0% in T11 and T12. The check joins each slice's 168.8 mW to its M6 straps at the slice's centre, and 23 of the 32 mV lie on the 2.55 um of slice M6 between the nearest M7 strap and that point; the spine's own worst, 2.39% at rows fed from one side in T11, is 1.57% in T12 (`runs/ec_top_06_signoff.rst`).
- The top's levels check, since the slice's own run is OPEN and not PASS.
- The equivalence checker gives no answer on the top's routed netlist; its placed netlist proves equal, and the
  sign-off command's equiv and rtl checks pass on the routed one.
- Ingest 98.83 B a cycle against 120 (goal check), and review case S2.
- An untested cut-one-beat-short case found by reading the slice ingress (`doc/verification.rst`, section 2).
- The top's scan chains are not stitched again in clock order.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset) and `make check-credit-loop`. Each was seen to fail on a bad input
(`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`).
On the layouts of runs 26 and T12, `make check`, `check-final-ec_top`, `scan-ec_slice` and `scan-ec_top` passed and
`make flat-timing` failed; `make pll-supply` passed on the IR-drop results of T11 and was not run on T12.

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
cores it takes about 40 minutes from an empty build folder.

`make signoff` builds every level and runs the sign-off command on each, one at a time, then the project's own
checks, and fails if any of them fails. `make handoff` collects the GDS, LEF, Liberty of each corner, netlist,
SPEF and SDC of both levels, the PLL's views, the slice copies' port budgets and the flat timing report in
`build/handoff`, and `make handoff-checks` holds the top's abstract, its timing models and the budgets against the
routed layout (`doc/integration.rst`, section 11; `make handoff-selftest` feeds them bad inputs). `make model` runs the Murphi models. Stage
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
| `doc/release_notes.rst` | release 1.0: levels, views, checks and open items |
| `runs/README.rst` | table and records of the layout and sign-off runs |
| `tools/README.rst` | the tools, their versions and the step each runs |
