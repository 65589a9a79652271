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

**The design is not signed off.** Both levels are built from this checkout to routed databases and GDS, slice run
43 and top run T26, both with the eco stage's threshold swaps. The slice's whole sign-off run with `--record` gives **SIGNOFF PASS** (27
checks passed, setup +0.2 ps, hold +1.6 ps, IR drop 0.44% against 0.5%), after the eco stage's threshold swaps
closed the 2.95 ps setup miss of run 37. The top's
whole sign-off run with `--record` ends in SIGNOFF FAIL with 24 checks passed, among them IR drop (1.97% on VDD and
1.82% on VSS against 2.0%), routing, DRC, LVS, equivalence, gate-level simulation, crossings, clocks, power and
mutants, and it meets setup at SS by 2.1 ps. It misses hold at FF by 7.9 ps on 296 ends at the return port
registers and the slew limit at one clock pin on the forwarded clock `tx_clk` (345 ps against 320), and the two
shift-mode port delay items of the `sdc` check and the ingest goal stand open. Its levels check ran before the
slice's run had judged the slice's GDS; run again on its own after it (`--only levels`), it passes. Every open item is listed below and in
`signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (picture of `build/ec_top/finish`, top run T26, the flow of commit
`163b07c`).*

![ec_slice routed](doc/images/ec_slice_routed.png)

*The slice routed (R0, spine-facing edge west): the logic column along the west edge with the hazard table, and the
sixteen parity banks in four rows of two facing pairs (picture of `build/ec_slice/finish`, slice run 43, the flow
of commit `4eaa480`).*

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
run 43 (the flow of commit `4eaa480`) and its whole sign-off run, top figures from top run T26 (the flow of commit
`163b07c`) and its whole sign-off run (`runs/ec_slice_12_threshold_swaps.rst`, `runs/ec_top_11_slice_views.rst`).
Both runs are recorded in `runs/signoff.csv`. Flat timing of both levels is `make flat-timing` on the same layouts
(`doc/verification.rst`, section 10.5). Bench figures come from the sign-off command's bench and goal checks on the
RTL and bench of this commit.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice +0.2 ps (sign-off, run 43); top +2.1 ps (sign-off, T26), -3.3 ps in the flow; flat -8.4 ps on 125 ends at the top's return port registers | met at both levels, flat open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +1.6 ps at FF (sign-off, run 43); top -7.9 ps at FF on 296 ends, met at SS and TT and in shift (sign-off, T26); flat met at SS, -3.4 ps at FF on one end (`wr_ready[1]`) in func, met in shift | open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | flat: 538.5 to 633.2 ps, skew 94.7 ps (derated ends 511.6 to 664.9 ps, for information) | met |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` -1.2 ps, `tx_clk` +78.4 ps from the flops' mean (SS, flat) | met |
| Slew, capacitance, fanout | Liberty and sign-off limits | slice met; top one pin over, `clkbuf_port_1_1/A` 345 ps against 320 on the `tx_clk` wire (sign-off, T26) | open |
| SLVT share | at most 25% | slice 9.2%, top 6.1% (flow) | met |
| Starting utilization | 63% | 63.1% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top T26: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.44% (sign-off, run 43); top 1.97% VDD, 1.82% VSS (sign-off, T26) | met |
| PLL supply | drop plus ground rise at most 2% | 1.634% on the IR-drop results of T26 (`make pll-supply`) | met |
| Data latency | at most 14 cycles | 14 | met |
| Write throughput | at least 62 B a cycle | 63.93 | met |
| Ingest throughput | at least 120 B a cycle | 98.83 | open |
| Coverage | 90% of lines and branches | top and slice pass on this RTL and bench (sign-off coverage checks) | met |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30 and 17 of 20 in control on this RTL and bench; slice passes (sign-off mutants checks) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 88,387 synthesized, 113,371 routed; spine 62,708 synthesized, 91,385 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12,
S1 to S6 and the review of the write abort flag (`doc/design_review.rst`), the reference model and the two Murphi
models, the full-size RTL of both levels, the self-checking top-level testbench (every run of its list passes;
coverage and mutants meet their bars), the constraints of both levels and modes with the tester's timing set for
shift, floorplan, power grid with the bump map, scan chains (16 a level, lock-up latches after each slice) and their
shift simulation, clock trees of both levels, routing and GDS of both levels, the four-state reset check, the
credit-loop check, equivalence of each level's last netlist with the RTL (the top's routed netlist through its placed
one, with the clock gates taken as enables), the hand-off views and their checks as built on runs 43 and T26
(`make handoff`, `doc/integration.rst`), the slice's sign-off (SIGNOFF PASS, run 43), and setup and the levels
check at the top.

Open, each with its figure in `signoff/pending` or in the table above:

- Top hold at FF: -7.9 ps on 296 ends at the return port registers (sign-off, T26), where setup passes by 2.1 ps.
  Hold at FF asks for about 68 ps between pin and register, which delay cells give at 2.5 times the cost at SS. The
  eco stage's threshold swaps (T26) closed setup at these ends, since their plain and port buffers were RVT, and kept
  3 ps of hold at each swapped cell in the flow's reading, which sign-off reads about 5 ps worse. Before them, nine
  attempts on this class traded one side for the other (`runs/ec_top_07_ports_and_grid.rst` to
  `runs/ec_top_11_slice_views.rst`).
- The top's slew limit at one pin: the forwarded clock `tx_clk` runs from its cell beside the trunk to its cell at the
  north edge over about 270 um of wire with no repeater (345 ps against 320 at SS); T24 met the limit.
- Flat timing: setup -8.4 ps (125 ends) at SS at the top's return port registers and hold -3.4 ps at FF at the
  output `wr_ready[1]`; every path across the slice edges and shift mode pass; insertion (538.5 to 633.2 ps), skew
  (94.7 ps) and the forwarded clocks are met (`doc/verification.rst`, section 10.5). The slice keeps 0.2 ps of setup
  and 1.6 ps of hold, not the 5 ps that flat timing was to be left.
- The top's hold repair after routing takes 7,884 cells in T26 (12,924 in T24); the largest class is still the
  paths from the slices' capsule outputs into the spine's stations (3,258 cells, `runs/ec_top_11_slice_views.rst`).
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`.
- Ingest 98.83 B a cycle against 120 (goal check). Three changes were measured: the beat-by-beat datapath (kept), a
  slot drained between strips (100.8, but the write figure fell to 58.2) and slice queues of 16 to 64 entries
  (103.28 at 64, for 57,828 more flip-flops a slice). With each engine rule lifted in turn, no queue depth reaches
  120 while write-port rule 2 holds, even with free parity drains (115.54 at most): a partial write's reads start
  only behind the earlier write's data on the write port. The target asks for a change of the write port's packet
  order with the front end, and SRAM buffers that the outline does not hold (`doc/verification.rst`, section 2.4).
- Two of the five faults that the review of the `wr_abort` flag found (`doc/design_review.rst`, section 3) are not
  fixed: a write cut one beat short still leaves as a whole 64-beat capsule (medium), and a waiting write with 9 or
  10 queued beats is sent instead of discarded (low). Each stands as a failing case of `make review-cases`, outside
  the landing checks (`doc/verification.rst`, section 2.3). The A3 fix that was tried held beat 62 of every strip
  through a pause of the source (15 and 17 cycles of latency against 14), and the A4 fix passed its case but its slice layout (run 42) missed setup by 40.8 ps, so
  neither was taken (`runs/ec_slice_11_abort_fix.rst`).
- The slice copies' port budgets as the routed top sees them fall outside the slice's own constraints at 1,301 of
  6,740 timed ports: mostly capsule and configuration outputs that the top captures up to 26.6 ps earlier than the
  slice's minimum output delay of 0 assumes, and a few inputs of the south copies up to 3.6 ps under their minimum
  (`make check-budgets`, runs 43 and T26).
- Release 1.0 is not cut: the hand-off views and notes cite runs 43 and T26, and the release waits for the closure
  of the items above.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset) and `make check-credit-loop`. Each was seen to fail on a bad input
(`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`).
On the layouts of runs 43 and T26, `make check`, `check-final-ec_top`, `scan-ec_slice`, `scan-ec_top`, `xcheck`,
`check-credit-loop`, `equiv-ec_slice` and `equiv-ec_top` passed, `pll-supply` passed (1.634%), and `make flat-timing` failed on setup
and hold at the top's ports only. The hand-off checks (`make handoff-checks`) passed the abstract and the timing
models (largest difference 0.01 ps) and failed `check-budgets`. The self-tests were not run again on these
layouts; they last passed on runs 37 and T24.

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
`.ci/run` with an empty HOME in a clean clone of commit `2b31936`, it passed in 46 minutes on 15 cores, and its
flow gave the same slack and the same slice netlist as runs 37 and T24. The eco stage's threshold swaps came later,
and on this commit the landing checks were not run in a clean clone: the flow built runs 43 and T26 stage by stage
in the build folder, and the flow gate, both early checks, the floorplan check and both equivalence proofs passed
on them, while the bench, coverage and mutants checks ran within the top's whole sign-off run and the four-state check
passed. The model tests and unit benches were not run again, since the RTL, the benches and the model are those of
that clean run.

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
