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
47 and top run T31, on the fifteenth RTL: each slice sends its capsules on two channels, write data on one and read
requests and parity on the other, so full-stripe writes run at the write port's rate; every data beat meets the
14-cycle latency whatever the source's pace; and review fault B3 is mended. The slice's whole sign-off run with `--record` on run 47 passes every check but one (26 of 27): setup +3.8 ps,
hold +5.5 ps, port register skew 21.1 ps against 32, gate-level simulation, equivalence, DRC, LVS, coverage and
mutants. It fails the static IR drop, 0.63% on VDD and 0.71% on VSS against 0.5%, at a cluster of nine port clock
buffers that the clock tree stage stacked at the end of a few rails; run 46 of the previous RTL had read 0.47% and
0.49%. The top, laid out on the slice's new views, misses setup by 19.3 ps in its flow at the return port registers, with hold met. Its whole sign-off run with `--record` on T31 ends in SIGNOFF FAIL with 25 checks passed, among them clocks (port skew 15.5 ps), electrical, IR drop (1.97% against 2.0%), routing, DRC, LVS, gate-level simulation, coverage and mutants. Slack at those registers (setup -17.2 ps on 298 ends at SS, hold -1.2 ps on 14 ends at FF), the ingest goal and the shift-mode sdc items are open and listed in `signoff/pending`, and the levels check fails because the slice's own run fails. The
ingest goal is not met. Every open item is listed below and in `signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (picture of `build/ec_top/finish`, top run T31, the flow of commit
`0e4b1a9`).*

![ec_slice routed](doc/images/ec_slice_routed.png)

*The slice routed (R0, spine-facing edge west): the logic column along the west edge with the hazard table, and the
sixteen parity banks in four rows of two facing pairs (picture of `build/ec_slice/finish`, slice run 47, the flow
of commit `5080574`).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. The specification, section 5.1, lists each change made since with its reason. The last ones
give each slice two capsule channels (the slice pin `cap_chan` and a two-bit `capN_chan` at the top), drop the
hold of a strip's beat 62, close the write port for a cycle after each strip's beat 63, send read requests ahead
of parity, and mend review fault B3. The design review of the capsule channels is section 5 of
`doc/design_review.rst`. The layouts of this README are of that fifteenth RTL. The outline derived from the frozen RTL is rectangular, 581.256 x 521.640 um (303,206 um2, aspect
1.11), for a starting utilization of 63.0% (`doc/floorplan.rst`, section 2.1, and the specification, section 5.1);
it is a goal of the top's locked limits.

## Targets and results

The table gives each target of the specification against the latest measured figure. Slice figures come from slice
run 47 and its whole sign-off run, top figures from top run T31 and its whole sign-off run (the flows of commits
`5080574` and `0e4b1a9`; `runs/ec_slice_15_capsule_channels.rst`, `runs/ec_top_14_capsule_channels.rst`). Bench
figures come from the sign-off command's bench and goal checks and from `make bench-runs` on the RTL and bench of
this commit. Flat timing was not run on runs 47 and T31; its row gives runs 46 and T29.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice +3.8 ps (sign-off, run 47); top -17.2 ps on 298 return port registers (sign-off, T31; -19.3 ps in the flow) | slice met, top open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +5.5 ps at FF (sign-off, run 47); top -1.2 ps on 14 return port registers at FF, met at SS and TT (sign-off, T31) | slice met, top open |
| Port register skew | 32 ps | slice 21.1 ps (sign-off, run 47); top 15.5 ps (sign-off, T31) | met |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | not run on runs 47 and T31; flat on runs 46 and T29: 558.1 to 650.4 ps, skew 92.4 ps, the latest flops of `u_slice_sw` 10.4 ps late | open |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | not run on runs 47 and T31; `fe_clk` -23.3 ps, `tx_clk` +22.9 ps from the flops' mean on runs 46 and T29 | met on runs 46 and T29 |
| Slew, capacitance, fanout | Liberty and sign-off limits | slice met (sign-off, run 47); top met (sign-off, T31) | met |
| SLVT share | at most 25% | slice 8.1%, top 5.4% (flow) | met |
| Starting utilization | 63% | 63.0% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top T31: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.63% VDD, 0.71% VSS, at a cluster of port clock stubs (sign-off, run 47); top 1.97% VDD, 1.82% VSS with each slice at 168.8 mW, the figure of an earlier slice run (sign-off, T31) | open |
| PLL supply | drop plus ground rise at most 2% | 1.643% (5.51 mV drop, 5.99 mV rise; `make pll-supply` on T31) | met |
| Data latency | at most 14 cycles | 14, at every pace of the source (bench runs `workload` and `paced`) | met |
| Write throughput | at least 62 B a cycle | 63.87 to 63.88 in every window, with a source in turn and at random (bench runs `workload` and `line_rate`); 64.0 at 16 lanes (slice testbench) | met |
| Ingest throughput | at least 120 B a cycle | 99.45 in the lowest window; 100.05 in the goal check's run; 101.11 to 103.45 over eight sustained windows | open |
| Coverage | 90% of lines and branches | slice 99.35% of lines, 98.77% of branches (sign-off, run 47); top 99.54% and 99.13% (sign-off, T31) | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 29 of 30 and 18 of 20 in control (sign-off, run 47); top 28 of 30 and 18 of 20 in control (sign-off, T31) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 89,909 synthesized, 112,438 routed; spine 64,222 synthesized, 92,824 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12,
S1 to S6, the reviews of the write and return abort flags and the review of the capsule channels
(`doc/design_review.rst`), the reference model and the two Murphi models, the full-size RTL of both levels with
two capsule channels a slice, the port defects of the abort and return-cut paths and review fault B3 mended and the
slice correct at 16 lanes, the self-checking top-level testbench (every run of its list passes), the slice
testbench with its throughput runs at 32 and 16 lanes, and the review cases (all 21 pass), the constraints of both
levels and modes, floorplan, power grid, scan chains and their shift simulation (both levels pass on runs 47 and
T31), clock trees, routing and GDS of both levels, the four-state reset check, the credit-loop check, equivalence of
each level's last netlist with the RTL (both pass on runs 47 and T31), full-stripe write throughput and the
14-cycle latency at every pace, and every check of the slice's sign-off on run 47 but IR drop.

Open, each with its figure in `signoff/pending` or in the table above:

- Slice IR drop on run 47: 0.63% on VDD and 0.71% on VSS against 0.5%, at the east end of the logic column's rows,
  where eight port register clock stubs stand with their shared tap. The clock tree stage places each group's stub
  beside the tap that feeds it; spreading the stubs is the next change, which needs a new slice layout and then a
  new top layout (`runs/ec_slice_15_capsule_channels.rst`). The top's levels check fails with it. The top's IR-drop
  check takes each slice at 168.8 mW,
  the figure of an earlier slice run, while run 47's power check gives 184.6 mW.
- Top setup and hold at the return port registers `u_return.p_data`: -19.3 ps at SS in the flow with hold met, and -17.2 ps on 298 ends at SS and -1.2 ps on 14 ends at FF at sign-off. The return port registers are
  clocked 86 ps before the reference register at SS, since their branch's last stages drive lighter loads whose
  delay scales less between the corners, and a port path shares no tree with its register, so the 5% derates count
  in full. Their hold buffers at FF then take the setup room at SS. Runs T28 to T31 of the same structure differ by
  chance in where those buffers land; a fix needs a branch for these registers that scales like the reference's
  (`runs/ec_top_14_capsule_channels.rst`).
- Flat timing, insertion window and forwarded clocks were not run on runs 47 and T31. On runs 46 and T29 flat
  timing failed on setup -36.3 ps at the return port registers, hold -3.3 ps at FF on 15 ends, and the insertion
  window, the latest flops of the slice copy `u_slice_sw` 10.4 ps beyond 640 ps, since each slice pin is fed from
  the first cell of the trunk's padding and arrived 21.5 to 26.8 ps after its target already in the tree stage.
- Ingest: 99.45 B a cycle against 120 in the lowest window measured. With write-port rule 2 in place no queue depth
  reaches 120 even with free parity drains, since a partial write's reads start only behind the earlier write's
  data on the write port (`doc/verification.rst`, section 2.4). The goal check judges the workload run's two short
  windows, because gate-level simulation repeats that run; the sustained windows run on RTL in `make bench-runs`.
- The slice is correct at 16 and 32 lanes; other values of `LANES` stop at elaboration, since a 64-byte beat does
  not split into whole parts of them.
- Surviving mutants: the slice's sign-off leaves three (`write_active` in the next slot's select, which changes
  nothing at the ports; bit 11 of `writes_done`, which needs 2,048 writes in one slice; `flush_count`, which
  changes only when parity leaves); the top's leaves four in the ingress's strip bookkeeping of one slice each (`return_rows` twice, `write_rows`, `last_source` under reset), none of which changes what the ports show from the check's start states. The verification document, section 1.3, gives the reasoning for
  the survivors of the previous RTL.
- Review case C5 (the closing beat of a cut strip carries the aborting header's raw bits as its undefined content)
  has no fix, and C3 (the reset fence for every capsule channel) is a rule for software that no test covers
  (`doc/design_review.rst`, section 5).
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`.
- Hand-off: `make handoff` and `make handoff-checks` were not run on runs 47 and T31, so the views in
  `build/handoff`, the slice copies' port budgets, the integration notes' figures and the release notes still
  describe runs 43 and T26 of an earlier RTL. Release 1.0 is not cut.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset), `make check-credit-loop`, `make bench-runs` (every run of the
testbench's list), `make slice` (the slice testbench), `make review-cases` and `make review-misses`. Each was seen
to fail on a bad input (`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`,
`check-final-selftest`, `xcheck-selftest`; a bench run, a slice testbench run and a review case on faulty RTL;
`review-misses` on a listed case that passes). On runs 47 and T31, `make check`, `check-final-ec_top`,
`scan-ec_slice`, `scan-ec_top`, `check-credit-loop`, `equiv-ec_slice`, `equiv-ec_top` and the flow gate passed;
`make pll-supply` passed on T31 (1.643% against 2%), and `make flat-timing` was not run on them. `make xcheck`, `make bench-runs`, `make review-cases`
and `make review-misses` passed on this RTL and testbench, and `make slice` on the same slice RTL and testbench.

## Building and testing

The tools the project needs are the sign-off command `signoff`, and synthesis, the router, the simulator and the
equivalence checker named in `tools/README.rst`, with the ASAP7 platform of the OpenROAD flow under `$FLOW_HOME`,
Verilator, Yosys, KLayout's Python module and Python 3 with pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command is:

    make ci

It runs the reference-model tests, the unit benches (the slice's at 32 and at 16 lanes, with their throughput
runs), the four-state reset check
with its self-test, every run of the testbench's list, every review case and the listed review misses in the
simulator, the flow at full size
(the slice to GDS and its timing views, then the top to GDS), a gate on setup slack, hold slack and router markers
against `signoff/pending`, sign-off's early checks on each placed level, the floorplan check, the equivalence of
each level's last netlist with the RTL (the top's routed netlist through its placed one), and sign-off's lock,
design, bench, coverage and mutants checks, and its goal check with the placement check that measures the outline.
On this commit the landing checks were not run in a clean clone. The flow built runs 47 and T31 stage by stage in
the build folder at 8 threads, as the landing checks do, and the flow gate, the floorplan check, sign-off's early
checks of both levels and both equivalence proofs passed on them; the sign-off command's bench, coverage and
mutants checks ran within the whole sign-off runs of both levels and passed, and the reference-model tests, the
four-state reset check with its self-test, `make bench-runs`, `make review-cases`, `make review-misses` and `make
slice` passed. The datapath unit bench, whose RTL this commit does not change, was last run at commit `ca22d9b`.

`make signoff` builds every level and runs the sign-off command on each, one at a time, then the project's own
checks, and fails if any of them fails. `make handoff` collects the GDS, LEF, Liberty of each corner, netlist,
SPEF and SDC of both levels, the PLL's views, the slice copies' port budgets and the flat timing report in
`build/handoff`, and `make handoff-checks` holds the top's abstract, its timing models and the budgets against the
routed layout (`doc/integration.rst`, section 11; `make handoff-selftest` feeds them bad inputs). `make model` runs the Murphi models. Stage
targets are `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`,
`finish-LEVEL` and `views-LEVEL`. `make review-cases` runs the directed slice cases of the design reviews and
`make bench-runs` every run of the testbench's list (`doc/verification.rst`, sections 1 and 2.3); `make
review-misses` runs the cases of open faults and passes only while each of them fails, and none is listed now.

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
