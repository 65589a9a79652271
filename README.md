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
(slice run 35) ran the sign-off command whole with `--record` (`runs/signoff.csv`) and ends in SIGNOFF FAIL with 25
checks passed, among them IR drop (0.40% against 0.5%), equivalence, gate-level simulation, DRC, LVS and routing;
it misses setup by 0.85 ps on five input-register ends, which `signoff/pending` lists, and hold at FF by 0.65 ps on
two, which it did not list when the run was made. The top (top run T17) ran the command's timing, layout, design
and goal checks with `--record`, not its whole list: its slack check fails on setup (-19.9 ps on 50 ends, the station paths into the south slices) and on hold at the
port registers (-42.8 ps at SS, -38.5 ps at FF), while bench, design, structure, size, rtl, placement, grid,
parasitics, corners and electrical pass, and the slice clock pins' minimum period now passes. The run was stopped
after its slack check, before its clocks, sdc, constraint, routing, macros, levels and goal checks ended, to leave
the machine to the landing checks, so its figures are not in `runs/signoff.csv`, whose top rows are still those of
top run T14. Every open item is listed below and in
`signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (picture of `build/ec_top/finish`, top run T17, the flow of commit
`e457c0c`).*

![ec_slice routed](doc/images/ec_slice_routed.png)

*The slice routed (R0, spine-facing edge west): the logic column along the west edge with the hazard table, and the
sixteen parity banks in four rows of two facing pairs (picture of `build/ec_slice/finish`, slice run 35, the flow
of commit `e457c0c`).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. Four were made since (the specification, section 5.1): the skid buffer's fill flag in the parity
bank, the return port's credit count and the parity bank's head register in eight gated parts, each for a sign-off
report or a layout trial, and the slice pin `wr_abort`, which flags the spine's closing beat of an aborted write,
for the bench run `cut_short`. The outline derived from the frozen RTL is rectangular, 581.256 x 521.640 um
(303,206 um2, aspect 1.11), for a starting utilization of 63.0% (`doc/floorplan.rst`, section 2.1, and the
specification, section 5.1); it is a goal of the top's locked limits.

## Targets and results

The table gives each target of the specification against the latest measured figure. Slice figures come from slice
run 35 and its whole sign-off run (`runs/ec_slice_08_port_registers.rst`), top figures from top run T17 and its
sign-off run (`runs/ec_top_08_port_branch.rst`), both built by the flow of commit `e457c0c` and recorded in
`runs/signoff.csv`. Flat timing of both levels is `make flat-timing` on the same layouts (`doc/verification.rst`,
section 10). Bench figures come from the sign-off command's bench and goal checks on the RTL of this commit.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice -0.85 ps on 5 ends (sign-off, run 35); top -19.9 ps on 50 ends (sign-off, T17), -40.9 ps in the flow; flat -40.9 ps on 125 ends | open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice -0.65 ps at FF on 2 ends, met at SS and TT (sign-off, run 35); top -42.8 ps at SS, -40.2 ps at TT and -38.5 ps at FF in func at the port registers (sign-off, T17), met in shift in the flow; flat -39.4 ps at SS and -33.6 ps at FF in func, met in shift | open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | flat: 556.2 to 634.0 ps, skew 77.8 ps (derated ends 528.4 to 665.7 ps, for information) | met |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` -6.6 ps, `tx_clk` +23.4 ps from the flops' mean (SS, flat) | met |
| SLVT share | at most 25% | slice 13.1%, top 5.6% (flow) | met |
| Starting utilization | 63% | 62.9% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top T17: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.40% (sign-off, run 35); top 1.97% VDD, 1.82% VSS on T14 (sign-off), not run on T17, whose grid is the same | met on T14 |
| PLL supply | drop plus ground rise at most 2% | 1.634% on the IR-drop results of T14 (`make pll-supply`), not run on T17 | met on T14 |
| Data latency | at most 14 cycles | 14 | met |
| Write throughput | at least 62 B a cycle | 63.93 | met |
| Ingest throughput | at least 120 B a cycle | 98.83 | open |
| Coverage | 90% of lines and branches | top and slice pass on this RTL (sign-off coverage checks) | met |
| Mutants | 85% of 30, 70% of 20 in control | top and slice pass on this RTL (sign-off mutants checks) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 88,376 synthesized, 113,277 routed; spine 61,613 synthesized, 106,762 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12,
S1 to S6 and the review of the write abort flag (`doc/design_review.rst`), the reference model and the two Murphi
models, the full-size RTL of both levels, the self-checking top-level testbench (every run of its list passes,
`cut_short` now among them; coverage and mutants meet their bars), the constraints of both levels and modes with
the tester's timing set for shift, floorplan, power grid with the bump map, scan chains (16 a level, lock-up latches
after each slice) and their shift simulation, clock trees of both levels with a clock branch for the slice's input
registers, routing and GDS of both levels, the four-state reset check, the credit-loop check, equivalence of each
level's last netlist with the RTL (the top's routed netlist through its placed one), and the hand-off views and
their checks as built on runs 26 and T12 (`make handoff`, `doc/integration.rst`).

Open, each with its figure in `signoff/pending` or in the table above:

- Slice timing: setup -0.85 ps on five input-register ends and hold at FF -0.65 ps on two (sign-off, run 35). The
  clock branch for the input registers (`doc/floorplan.rst`, section 1.5) took setup from -7.3 ps (run 29) to
  this; about 40% of its groups find no tree buffer that brings them near the aim and keep their early leaves
  (`runs/ec_slice_08_port_registers.rst`).
- Top timing (T17): setup -19.9 ps on 50 ends at sign-off (-40.9 ps in the flow), on the paths from `u_station_rt_s`
  into the south slices' input pins, where one station register drives the pins of both slices across the spine;
  hold -42.8 ps (SS) to -38.5 ps (FF) at the return and write port registers, after four attempts
  (`runs/ec_top_07_ports_and_grid.rst`, `runs/ec_top_08_port_branch.rst`).
- The top's hold repair after routing varies from run to run, from 3,864 cells (T14) to 20,259 (T17, stopped on the
  buffer limit), most of the rise on the paths from the capsule stations into the capsule merges, where the routed
  tree's skew reached 106 ps; evening out the routed tree (trial T18) did not bring it down. The same clock branch
  for the top's port registers (T15) kept too few groups to help (`runs/ec_top_08_port_branch.rst`).
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`.
- The top's levels check, since the slice's own run does not pass.
- Flat timing: setup -40.9 ps and hold -39.4 ps (SS) and -33.6 ps (FF) in func; insertion, skew and the forwarded
  clocks are met (`doc/verification.rst`, section 10.2).
- Ingest 98.83 B a cycle against 120 (goal check). The ports idle while every destination is held by write-port
  rule 2 or by a full queue (`doc/verification.rst`, section 2.1); the protocol change that this asks for, with its
  design review and model updates, has not been started.
- Two of the five faults that the review of the `wr_abort` flag found (`doc/design_review.rst`, section 3) are not
  fixed: a write cut one beat short still leaves as a whole 64-beat capsule (medium), and a waiting write with 9 or
  10 queued beats is sent instead of discarded (low). Each stands as a failing case of `make review-cases`, outside
  the landing checks (`doc/verification.rst`, section 2.3). The two high faults and the one-beat write are fixed.
- The slice copies' port budgets as the routed top sees them fall outside the slice's own constraints at 2,144 ports
  (`make check-budgets`, on runs 26 and T12).
- The top's scan chains are not stitched again in clock order (shift hold is met with the tester's timing set).
- Release 1.0 is not cut: the hand-off views and notes cite runs 26 and T12 (commit `f359c54`), and the release
  waits for the closure of the items above.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset) and `make check-credit-loop`. Each was seen to fail on a bad input
(`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`).
On the layouts of runs 35 and T17, `make check`, `check-final-ec_top`, `scan-ec_slice`, `scan-ec_top`, `xcheck`,
`check-credit-loop` and the equivalence of both levels passed, and `make flat-timing` failed on setup and hold only; `make pll-supply` was not run, since the
top's IR check was not part of its sign-off run. The shift check found 169 scan flops off their chains in slice run
34, which run 35 corrects. The hand-off checks (`make handoff-checks`) were run on runs 26 and T12, where
`check-budgets` failed.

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
`.ci/run` with an empty HOME in a clean clone of commit `fc8fd59`, it passed in 42 minutes on 15 cores, and its
flow gave the same slack as runs 35 and T17.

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
