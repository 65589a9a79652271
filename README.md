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

**The design is not signed off.** Both levels are built at full size from this checkout; the slice is routed to
GDS, the top has its clock tree. The open items are listed below and in `signoff/pending`.

![ec_top placed](doc/images/ec_top_placed.png)

*The top level placed, with the four slices as hardened blocks, the PLL and its keep-out at the centre and the
profile table south of it (`make ci` on a clean clone of commit `4076e7d`, picture of `build/ec_top/place`).*

## Targets and results

The table gives each target of the specification against the latest measured figure. Layout figures come from
`make ci` on a clean clone of commit `4076e7d` (slice to GDS, top placed), and clock-tree figures of the top from
run T4 in `runs/README.rst`. Bench figures come from the sign-off command's bench check on the same commit.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 20 ps uncertainty | WNS >= 0 at 640 ps | slice -130.4 ps (flow, routed), -85.5 ps (sign-off `slack`, slice run 16); top 0.0 ps placed, -82.5 ps after its clock tree (T4) | open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +21.2 / +0.9 ps (flow); sign-off -26.5 ps on 7 `scan_in` ends | open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps | spine registers 587.5 ps mean, 26 ps spread; slice tree 405 ps with 58 ps spread, padded at the top to 580 | flat figure not measured |
| Forwarded clocks | within 200 ps of the mean | not measured | open |
| SLVT share | at most 25% | slice 8.8%, top 9.4% | met |
| Starting utilization | 63% | 67.2% (die 541.4 x 521.6 um, sized for the earlier RTL) | open, set again at RTL freeze |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | floorplan check passes | met at placement |
| Static IR drop | 2.5% (0.5% slice, 2.0% top), PLL 2% | not run | open |
| Data latency | at most 14 cycles | 14 | met |
| Write throughput | at least 62 B a cycle | 63.93 | met |
| Ingest throughput | at least 120 B a cycle | 92.3 | open |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 111,312 routed (about 76,000 synthesized), spine 76,634 placed | estimate corrected |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`), the
reference model with its tests, the two Murphi models, the full-size RTL of both levels, the top-level testbench,
the constraints of both levels and modes, the floorplan, and a routed slice with no router markers.

Open, each with its figure in `signoff/pending` or above:

- Setup at both levels and hold on the slice's scan inputs at sign-off.
- Starting utilization 67.2% against 63%: the outlines are set again at RTL freeze, which is not declared yet.
- The ingest figure, 92.3 B a cycle against 120 (`doc/verification.rst`, section 2).
- Routing, GDS and sign-off of the top; flat timing across both levels; IR drop and the PLL supply check; the scan
  shift simulation; coverage, mutants and gate-level simulation, which wait for a passing bench.
- The plan's cell estimates were low by about 80%; the outlines in `doc/floorplan.rst` follow the measured area.
- Review case S2 (one outstanding partial write a slice against a long read latency) is open.

## Building and testing

The tools the project needs are the sign-off command `signoff`, synthesis, the router, the simulator and the
equivalence checker named in `tools/README.rst`, with the ASAP7 platform of the OpenROAD flow under `$FLOW_HOME`,
Verilator, Yosys and Python 3 with pytest. Only `SIGNOFF PASS` from `signoff` counts as signed off.

The test command is:

    make ci

It runs the reference-model tests, the unit benches and the four-state reset check, sign-off's lock, design and
bench checks, the flow at full size (slice to GDS and views, top to placement), a gate on slack and router markers
against `signoff/pending`, sign-off's early checks on each placed level, the floorplan check, and the equivalence
of each level's last netlist with the RTL. `make model` runs the Murphi models outside CI. Stage targets are
`synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL` and `finish-LEVEL`.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | structure, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, packets, registers, resets and ordering rules |
| `doc/design_review.rst` | faults found in the plan, their fixes and tests |
| `doc/floorplan.rst` | floorplan derivation of slice and top |
| `doc/constraints.rst` | clocks, port budgets (also per slice) and exceptions |
| `doc/verification.rst` | benches, checks and their results |
| `doc/model.rst`, `doc/protocol_model.rst` | reference model and Murphi models |
| `doc/integration.rst` | notes for chip integration |
| `runs/README.rst` | table and records of the layout runs |
