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

**The design is not signed off.** Both levels are built from this checkout to routed databases and GDS. The slice
(slice run 37) ran the sign-off command whole with `--record` and ends in SIGNOFF FAIL with 26 checks passed, among
them IR drop (0.44% against 0.5%), equivalence, gate-level simulation, DRC, LVS, routing, coverage and mutants; it
meets hold and misses setup by 2.95 ps on four ends, three of them at the header index register
`u_ingress.wr_index_q`. Three attempts at that cause (slice runs 39 to 41) read worse and were not kept. The top
(top run T24, with its scan chains stitched again in clock order) ran the sign-off command whole with `--record`:
24 checks passed, among them IR drop (1.97% on VDD and 1.82% on VSS against 2.0%), equivalence, gate-level
simulation, crossings, DRC, LVS, clocks, power and mutants. Setup misses by 27.9 ps on 546 ends and hold at FF by
7.1 ps on 23 ends, all at the write and return port registers, and the two shift-mode port delay items of the
`sdc` check stand open. The machine ran out of memory while the landing checks shared it, and the run was ended
during its routing check, so its routing, levels and goals checks did not end and it recorded no figures. Its size,
placement, parasitics, corners, slack and electrical checks were then run again with `--record` (same slack), so the
top's rows of `runs/signoff.csv` for cells, cell area, setup and hold are those of T24, while its power, wire length
and endpoint rows are still those of top run T14. Every open item is listed below and in `signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (picture of `build/ec_top/finish`, top run T24, the flow of commit
`eed9e26`).*

![ec_slice routed](doc/images/ec_slice_routed.png)

*The slice routed (R0, spine-facing edge west): the logic column along the west edge with the hazard table, and the
sixteen parity banks in four rows of two facing pairs (picture of `build/ec_slice/finish`, slice run 37, the flow
of commit `eb999f3`).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. Seven were made since (the specification, section 5.1): the skid buffer's fill flag and the head
register in eight gated parts in the parity bank, the return port's credit count, the slice pin `wr_abort` for the
bench run `cut_short`, the abort fixes of the review cases `stale`, `retry` and `onebeat`, write, return and
configuration stations of their own for each south slice, and port registers that take their pins with no gate
between. The layouts of this README are of that eleventh RTL. The outline derived from the frozen RTL is rectangular, 581.256 x 521.640 um
(303,206 um2, aspect 1.11), for a starting utilization of 63.0% (`doc/floorplan.rst`, section 2.1, and the
specification, section 5.1); it is a goal of the top's locked limits.

## Targets and results

The table gives each target of the specification against the latest measured figure. Slice figures come from slice
run 37 (the flow of commit `eb999f3`, which the later flow changes leave as it was) and its whole sign-off run
(`runs/ec_slice_09_sizing_round.rst`), top figures from top run T24 (the flow of commit `eed9e26`) and its whole
sign-off run (`runs/ec_top_10_chain_order.rst`). The slice's sign-off run is recorded in `runs/signoff.csv`, and the top's size, placement and slack checks too. Flat timing
of both levels is `make flat-timing` on the same layouts (`doc/verification.rst`, section 10.4). Bench figures come
from the sign-off command's bench and goal checks on the RTL and bench of this commit.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice -2.95 ps on 4 ends (sign-off, run 37); top -27.9 ps on 546 ends (sign-off, T24), -34.9 ps in the flow; flat -24.3 ps on 500 ends | open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice met at every corner and mode (sign-off, run 37); top -7.1 ps at FF on 23 ends, met at SS and TT and in shift (sign-off, T24); flat met at SS, -1.8 ps at FF on 2 ends in func, met in shift | open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | flat: 537.4 to 634.2 ps, skew 96.7 ps (derated ends 510.6 to 665.9 ps, for information) | met |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` +5.0 ps, `tx_clk` +11.3 ps from the flops' mean (SS, flat) | met |
| SLVT share | at most 25% | slice 9.2%, top 5.0% (flow) | met |
| Starting utilization | 63% | 63.1% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top T24: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.44% (sign-off, run 37); top 1.97% VDD, 1.82% VSS (sign-off, T24) | met |
| PLL supply | drop plus ground rise at most 2% | 1.634% on the IR-drop results of T24 (`make pll-supply`) | met |
| Data latency | at most 14 cycles | 14 | met |
| Write throughput | at least 62 B a cycle | 63.93 | met |
| Ingest throughput | at least 120 B a cycle | 98.83 | open |
| Coverage | 90% of lines and branches | top and slice pass on this RTL and bench (sign-off coverage checks) | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 17 of 20 in control on this RTL and bench; slice passes (sign-off mutants checks) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 88,387 synthesized, 113,371 routed; spine 62,799 synthesized, 96,894 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12,
S1 to S6 and the review of the write abort flag (`doc/design_review.rst`), the reference model and the two Murphi
models, the full-size RTL of both levels, the self-checking top-level testbench (every run of its list passes;
coverage and mutants meet their bars), the constraints of both levels and modes with the tester's timing set for
shift, floorplan, power grid with the bump map, scan chains (16 a level, lock-up latches after each slice) and their
shift simulation, clock trees of both levels with a clock branch for the slice's input registers, routing and GDS of
both levels, the four-state reset check, the credit-loop check, equivalence of each level's last netlist with the
RTL (the top's routed netlist through its placed one, with the clock gates taken as enables), and the hand-off views
and their checks as built on runs 37 and T24 (`make handoff`, `doc/integration.rst`), and the top's scan chains in
clock order.

Open, each with its figure in `signoff/pending` or in the table above:

- Slice timing: setup -2.95 ps on four ends at sign-off (run 37), three of them at `u_ingress.wr_index_q`, which
  copies header bits straight from `wr_data` but stands by the sequencer logic that it feeds, 125 ps of repeaters
  from its pins, on a leaf that the input registers' clock branch does not take. Hold passes. Three attempts at the
  cause, the register taken onto the input branch (run 39, -19.3 ps at sign-off's slack check), the branch allowed
  early at FF (run 40) and the register held at its pins (run 41), each read worse in the flow, because the input
  ends trade hold delay at FF against setup at SS and land on leaves that move by 20 to 30 ps from run to run
  (`runs/ec_slice_10_input_registers.rst`).
- Top timing (T24): setup -27.9 ps on 546 ends and hold at FF -7.1 ps on 23 ends at sign-off (-34.9 ps and -6.4 ps
  in the flow), against T22's -22.0 ps and -7.7 ps. The misses are all at the write and return port registers. Hold
  at FF asks for about 68 ps between pin and register, which the delay cells give at 2.5 times the cost at SS, where
  setup leaves 160 to 210 ps. Attempts on this class: the port branch (T15), the gated port registers with no gate
  before them (T22), plain buffers for hold (T21) and LVT clock gates (T23), after the four of
  `runs/ec_top_07_ports_and_grid.rst` and `runs/ec_top_08_port_branch.rst` (`runs/ec_top_09_south_stations.rst`).
- The top's hold repair after routing takes 12,924 cells in T24, against 22,155 in T22: stitching the spine's chains
  again in clock order cut the shift-path class from 15,937 to 3,741 cells. The largest class is now the paths from
  the slices' capsule outputs into the spine's stations (6,273 cells), whose clock leaves the trunk apart from the
  slices' and gives none of the derates back (`runs/ec_top_10_chain_order.rst`).
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`.
- The top's levels check, since the slice's own run does not pass.
- Flat timing: setup -24.3 ps (500 ends) at SS and hold -1.8 ps (2 ends) at FF in func, all at the top's port
  registers; every path across the slice edges and shift mode pass; insertion (537.4 to 634.2 ps), skew (96.7 ps)
  and the forwarded clocks are met (`doc/verification.rst`, section 10.4).
- Ingest 98.83 B a cycle against 120 (goal check). The ports idle while every destination is held by write-port
  rule 2 or by a full queue (`doc/verification.rst`, section 2.1); the protocol change that this asks for, with its
  design review and model updates, has not been started.
- Two of the five faults that the review of the `wr_abort` flag found (`doc/design_review.rst`, section 3) are not
  fixed: a write cut one beat short still leaves as a whole 64-beat capsule (medium), and a waiting write with 9 or
  10 queued beats is sent instead of discarded (low). Each stands as a failing case of `make review-cases`, outside
  the landing checks (`doc/verification.rst`, section 2.3).
- The slice copies' port budgets as the routed top sees them fall outside the slice's own constraints at 463 of
  6,740 timed ports, all outputs: the top captures them up to 56.2 ps earlier than the slice's minimum output delay
  assumes, and two capsule outputs of `u_slice_nw` need 12.4 ps more than their 380 ps (`make check-budgets`, runs
  37 and T24).
- The top's whole sign-off run on T24 did not end its routing, levels and goals checks and recorded nothing; the
  rows of its size, placement and slack checks were recorded by a later `--only` run, and the others in
  `runs/signoff.csv` are still those of T14. A whole run with `--record` on these layouts is the next step.
- Release 1.0 is not cut: the hand-off views and notes cite runs 37 and T24 (commit `eed9e26`), and the release
  waits for the closure of the items above.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset) and `make check-credit-loop`. Each was seen to fail on a bad input
(`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`).
On the layouts of runs 37 and T24, `make check`, `check-final-ec_top`, `scan-ec_top`, `xcheck`, `check-credit-loop`,
`pll-supply` and the top's equivalence (`make equiv-ec_top`) passed, and `make flat-timing` failed on setup and hold
at the top's port registers only; `scan-ec_slice` and `equiv-ec_slice` passed on run 37 in the previous session and
were not run again, since the slice's netlist is the same. The hand-off checks (`make handoff-checks`) passed the
abstract and the timing models and failed `check-budgets`. Of the self-tests, `check-final-selftest`,
`scan-selftest-top` and `handoff-selftest` were run again on these layouts and passed.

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
level's last netlist with the RTL (the top's routed netlist through its placed one), and sign-off's lock, design,
bench, coverage and mutants checks, and its goal check with the placement check that measures the outline. Run as
`.ci/run` with an empty HOME in a clean clone of commit `2b31936` (whose successors change documents only), it
passed in 46 minutes on 15 cores, and its flow gave the same slack and the same slice netlist as runs 37 and T24.

`make signoff` builds every level and runs the sign-off command on each, one at a time, then the project's own
checks, and fails if any of them fails. `make handoff` collects the GDS, LEF, Liberty of each corner, netlist,
SPEF and SDC of both levels, the PLL's views, the slice copies' port budgets and the flat timing report in
`build/handoff`, and `make handoff-checks` holds the top's abstract, its timing models and the budgets against the
routed layout (`doc/integration.rst`, section 11; `make handoff-selftest` feeds them bad inputs). `make model` runs the Murphi models. Stage
targets are `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`,
`finish-LEVEL` and `views-LEVEL`. `make review-cases` runs the directed slice cases of the last design review, which
fail on this RTL (`doc/verification.rst`, section 2.3).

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
