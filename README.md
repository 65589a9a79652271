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
sign-off command was run whole on each, with `--record` (`runs/signoff.csv`). The top (top run T14) ends in SIGNOFF FAIL with 24 checks
passed, among them IR drop (1.97% and 1.82% against 2.0%), shift-mode hold, gate-level simulation, equivalence,
crossings, DRC, LVS and routing; it fails on hold at its return and write port registers (-48.2 ps), on the slice
clock pins' minimum period, which carries the slice's own setup miss, and on the shift ports' delays, which follow
the tester's timing set where the command's default asks a minimum of 0. The slice (slice run 29) ends in SIGNOFF OPEN with 26 checks passed, IR
drop 0.30% and 0.31% against 0.5% among them; it misses setup by 7.3 ps on 28 input-port ends, which
`signoff/pending` lists (`runs/ec_slice_07_head_register.rst`, section 4). Every open item is listed
below and in `signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (picture of `build/ec_top/finish`, top run T14, the flow of commit
`1458932`).*

![ec_slice routed](doc/images/ec_slice_routed.png)

*The slice routed (R0, spine-facing edge west): the logic column along the west edge with the hazard table, and the
sixteen parity banks in four rows of two facing pairs (picture of `build/ec_slice/finish`, slice run 29, the flow
of commit `1458932`).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. Three were made since, each for a sign-off report or a layout trial (the specification, section
5.1): the skid buffer's fill flag in the parity bank, the return port's credit count, and the parity bank's head
register in eight gated parts with their own flags. The outline derived from the frozen RTL is rectangular,
581.256 x 521.640 um (303,206 um2, aspect 1.11), for a starting utilization of 63.0% (`doc/floorplan.rst`, section
2.1, and the specification, section 5.1); it is a goal of the top's locked limits.

## Targets and results

The table gives each target of the specification against the latest measured figure. Slice figures come from slice
run 29 and its whole sign-off run (`runs/ec_slice_07_head_register.rst`), top figures from top run T14 and its whole
sign-off run (`runs/ec_top_07_ports_and_grid.rst`), both built by the flow of commit `1458932` and recorded in
`runs/signoff.csv`. Flat timing of both levels is `make flat-timing` on the same layouts (`doc/verification.rst`,
section 10). Bench figures come from the sign-off command's bench and goal checks.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice -7.3 ps on 28 ends (sign-off, run 29); top -1.1 ps on 3 ends (sign-off, T14), -6.5 ps in the flow; flat across both levels -9.1 ps on 42 ends | open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice met at every corner (sign-off, run 29); top -48.2 ps at SS and -45.2 ps at FF in func at the port registers, met in shift (sign-off, T14); flat -52.7 ps at SS and -40.9 ps at FF in func, met in shift | open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | flat: 536.4 to 618.1 ps, skew 81.7 ps (derated ends 509.6 to 649.0 ps, for information) | met |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` +28.9 ps, `tx_clk` +8.2 ps from the flops' mean (SS, flat) | met |
| SLVT share | at most 25% | slice 8.3%, top 6.3% (flow) | met |
| Starting utilization | 63% | 62.9% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | top 1.97% VDD, 1.82% VSS (sign-off, T14; 4.59% and 4.39% in T12); slice 0.30% VDD, 0.31% VSS (sign-off, run 29) | met |
| PLL supply | drop plus ground rise at most 2% | 1.634% on the IR-drop results of T14 (`make pll-supply`) | met |
| Data latency | at most 14 cycles | 14 | met |
| Write throughput | at least 62 B a cycle | 63.93 | met |
| Ingest throughput | at least 120 B a cycle | 98.83 | open |
| Coverage | 90% of lines and branches | top passes (sign-off coverage check of T14), slice passes (run 29) | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 14 of 20 in control (T14); slice passes (run 29) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 88,467 synthesized, 109,781 routed; spine 61,732 synthesized, 87,345 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12 and
S1 to S6 (`doc/design_review.rst`), the reference model and the two Murphi models, the full-size RTL of both levels,
frozen, the self-checking top-level testbench (every run of its list passes; coverage and mutants meet their bars),
the constraints of both levels and modes with the tester's timing set for shift, floorplan, power grid with the bump
map, scan chains (16 a level, lock-up latches after each slice) and their shift simulation, clock trees of both
levels, routing and GDS of both levels, the four-state reset check, the credit-loop check, equivalence of each
level's last netlist with the RTL (the top's routed netlist through its placed one), the hand-off views and their
checks (`make handoff`, `doc/integration.rst`), and whole sign-off runs of both levels.

Open, each with its figure in `signoff/pending` or in the table above:

- Slice setup: -7.3 ps on 28 ends at sign-off (slice run 29), from `wr_data` to `u_ingress.wr_data_q`, because
  the slice's port registers are clocked about 49 ps ahead of the registers' mean; the flow's own worst is
  -9.1 ps inside the slice. The skid flag's path of run 26 is gone (`runs/ec_slice_07_head_register.rst`).
- Top hold at the return and write port registers: -48.2 ps at SS, -45.2 ps at FF in func (sign-off of T14), and
  setup -1.1 ps on 3 ends behind their hold cells. The setup room at SS on these paths is smaller than the delay that
  hold at FF needs. Three attempts failed or were not taken: the tester's timing set (closed shift hold only), port
  flops with no logic before them (the write port's rule 1 then forces alternate readies and the bench's `reorder`
  run fails), and delay cells on single ends (`runs/ec_top_07_ports_and_grid.rst`).
- The slice clock pins' minimum period at the top (-9.1 ps), which carries the slice's own setup miss.
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`, and the choice between the two is open.
- The top's levels check, since the slice's own run does not pass.
- Flat timing: setup -9.1 ps and hold -52.7 ps (SS) and -40.9 ps (FF) in func; insertion, skew and the forwarded
  clocks are met (`doc/verification.rst`, section 10.1).
- Ingest 98.83 B a cycle against 120 (goal check). The ports idle while every destination is held by write-port
  rule 2 or by a full queue (`doc/verification.rst`, section 2.1); the protocol change that this asks for, with its
  design review and model updates, has not been started.
- The bench run `cut_short` fails: a write cut one beat before its final beat is taken as complete and its parity
  is sent. It stays out of the bench list as a listed miss until the RTL is fixed.
- The slice copies' port budgets as the routed top sees them fall outside the slice's own constraints at 2,144 ports
  (`make check-budgets`, on runs 26 and T12).
- The top's scan chains are not stitched again in clock order (2,470 shift-path hold buffers at T12; shift hold is
  now met with the tester's timing set).
- Release 1.0 is not cut: the hand-off views and notes cite runs 26 and T12 (commit `f359c54`), and the release
  waits for the closure of the items above.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset) and `make check-credit-loop`. Each was seen to fail on a bad input
(`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`).
On the layouts of runs 29 and T14, `make check`, `check-final-ec_top`, `scan-ec_slice`, `scan-ec_top`,
`pll-supply`, `xcheck` and `check-credit-loop` passed, and `make flat-timing` failed on setup and hold only. The
hand-off checks (`make handoff-checks`) were run on runs 26 and T12, where `check-budgets` failed.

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
bench, coverage and mutants checks, and its goal check with the placement check that measures the outline. It was
not timed whole on this commit; from the times of its parts it takes about 100 minutes on 15 cores from an empty
build folder, most of it the slice's eco stage and the top's mutants.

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
