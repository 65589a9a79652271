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
14-cycle latency whatever the source's pace; and review fault B3 is mended. SLICE_STATUS_TEXT TOP_STATUS_TEXT The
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
run 46 and its whole sign-off run, top figures from top run T29 and its whole sign-off run (the flow of commit
`5ffc253`; `runs/ec_slice_14_eco_trims.rst`, `runs/ec_top_13_slice_trims.rst`). Bench figures come from the
sign-off command's bench and goal checks on the RTL and bench of this commit, flat timing from `make flat-timing` on
runs 46 and T29.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice +4.8 ps (sign-off, run 46); top -16.0 ps on 258 return port registers (sign-off, T29; -22.5 ps in the flow) | slice met, top open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +3.4 ps at FF (sign-off, run 46); top -16.0 ps on 375 return port registers at FF, -3.2 ps on 3 at TT (sign-off, T29) | slice met, top open |
| Port register skew | 32 ps | slice 26.7 ps (sign-off, run 46); top 11.1 ps (sign-off, T29) | met |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | flat on runs 46 and T29: 558.1 to 650.4 ps, skew 92.4 ps; the latest flops of `u_slice_sw` 10.4 ps late | open |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` -23.3 ps, `tx_clk` +22.9 ps from the flops' mean (SS, flat, runs 46 and T29) | met |
| Slew, capacitance, fanout | Liberty and sign-off limits | slice met (sign-off, run 46); top met (sign-off, T29) | met |
| SLVT share | at most 25% | slice 9.8%, top 5.9% (flow) | met |
| Starting utilization | 63% | 63.0% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top T29: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.47% VDD, 0.49% VSS (sign-off, run 46); top 1.97% VDD, 1.82% VSS (sign-off, T29) | met |
| PLL supply | drop plus ground rise at most 2% | 1.643% (5.51 mV drop, 5.99 mV rise; `make pll-supply` on T29) | met |
| Data latency | at most 14 cycles | 14, for strips sent without pauses | met |
| Write throughput | at least 62 B a cycle | 51.35 (source in turn), 56.0 to 57.9 (at random) | open |
| Ingest throughput | at least 120 B a cycle | 94.2 | open |
| Coverage | 90% of lines and branches | slice 99.35% of lines, 98.48% of branches (sign-off, run 46); top 99.54% and 98.92% (sign-off, T29) | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 29 of 30 and 18 of 20 in control (sign-off, run 46); top 28 of 30 and 18 of 20 (sign-off, T29) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 88,457 synthesized, 113,778 routed; spine 62,794 synthesized, 94,674 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12,
S1 to S6 and the reviews of the write and return abort flags (`doc/design_review.rst`), the reference model and
the two Murphi models, the full-size RTL of both levels with the port defects of the abort and return-cut paths
mended and the slice correct at 16 lanes, the self-checking top-level testbench (every run of its list passes) and
the review cases (all 20 pass), the constraints of both levels and modes, floorplan, power grid, scan chains and
their shift simulation (both levels pass on runs 46 and T29), clock trees, routing and GDS of both levels, the
four-state reset check, the credit-loop check, equivalence of each level's last netlist with the RTL (both pass on
runs 46 and T29), and the slice's sign-off (SIGNOFF PASS on run 46).

Open, each with its figure in `signoff/pending` or in the table above:

- Top setup and hold at the return port registers `u_return.p_data`: -22.5 ps at SS and -14.0 ps at FF in the
  flow (-16.0 ps and -16.0 ps at sign-off). The input delay counts from the register nearest the mean. The return port registers
  are clocked 89 ps before it at SS and 55 ps after it at FF, 30 ps early and 20 ps late without the derates,
  since their branch's last stages drive lighter loads whose delay scales less between the corners, and a port
  path shares no tree with its register, so the 5% derates count in full. Their hold buffers at FF then take the
  setup room at SS. T28 had the same structure and missed setup by 4.3 ps with hold met; a fix needs a branch for
  these registers that scales like the reference's (`runs/ec_top_13_slice_trims.rst`).
- Insertion window: flat on runs 46 and T29 the latest flops of the slice copy `u_slice_sw` are clocked at 650.4 ps,
  10.4 ps beyond 640. Each slice pin is fed from the first cell of the trunk's padding through two cells of its
  own, and arrived 21.5 to 26.8 ps after its target already in the tree stage. An earlier tap, ahead of the
  padding, was not tried.
- Flat timing on runs 46 and T29: setup -36.3 ps on 832 ends at the top's return port registers, and hold -3.3
  ps at FF on 15 ends (two capsule outputs and return port registers), read against the mean of all flops of both
  levels; every path across the slice edges and the forwarded clocks are met (`make flat-timing`).
- Write throughput: 51.35 B a cycle against 62 with a source that serves the ready destinations in turn (56.0 to
  57.9 at random). A slice sends one capsule at a time and a `WRITE_DATA` capsule lasts as long as its strip takes
  to arrive, which bounds the port at 56.8 B a cycle, and at 51.0 while both slices of a stream drain their parity
  at once (the specification, section 9). Lifting it needs a strip buffer at each slice's output or capsules of one
  slice interleaved on a stream, which the interface does not allow.
- Ingest: 94.2 B a cycle against 120, sustained. With write-port rule 2 in place no queue depth reaches 120 even
  with free parity drains, since a partial write's reads start only behind the earlier write's data on the write
  port (`doc/verification.rst`, section 2.4).
- Latency: 14 cycles holds for strips sent without pauses. Beat 62 of a strip waits until the beat behind it is
  known, so that a strip cut after 63 beats ends on beat 62, and a pause of the source before a strip's last beat
  adds to that beat's latency.
- Review fault B3 (`doc/design_review.rst`, section 4) is mended in the RTL: read data that no slot takes now counts
  against an aborted entry only once it has arrived whole, and its review cases `b3_recount` and `b3_resend` pass.
  The change adds flip-flops to the slice, so runs 46 and T29 are of the RTL before it, and both levels need new
  layouts.
- The slice is correct at 16 and 32 lanes; other values of `LANES` stop at elaboration, since a 64-byte beat does
  not split into whole parts of them.
- Surviving mutants: the testbench has cases for five of the last survivors, and the slice's sign-off now leaves
  three (`write_active` in the next slot's select, which changes nothing at the ports; bit 11 of `writes_done`,
  which needs 2,048 writes in one slice; `flush_count`, which changes only when parity leaves). The top's sign-off leaves `return_rows`, `write_rows` and `return_active` in one slice each and `last_source` under reset, none of which changes what the ports show from the check's start states. The
  verification document, section 1.3, gives the reasoning for each.
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`.
- Hand-off: `make handoff` and `make handoff-checks` were not run on runs 46 and T29, so the views in
  `build/handoff`, the slice copies' port budgets and the release notes still describe runs 43 and T26 of the
  previous RTL. Release 1.0 is not cut.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset), `make check-credit-loop`, `make bench-runs` (every run of the
testbench's list), `make review-cases` and `make review-misses`. Each was seen to fail on a bad input (`make
scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`; a bench
run and a review case on faulty RTL; `review-misses` on a listed case that passes). On runs 46 and T29, `make
check`, `check-final-ec_top`, `scan-ec_slice`, `scan-ec_top`, `check-credit-loop`, `equiv-ec_slice` and
`equiv-ec_top` passed, and `make flat-timing` failed as above. `make pll-supply` passed on T29 (1.643% against 2%).

## Building and testing

The tools the project needs are the sign-off command `signoff`, and synthesis, the router, the simulator and the
equivalence checker named in `tools/README.rst`, with the ASAP7 platform of the OpenROAD flow under `$FLOW_HOME`,
Verilator, Yosys, KLayout's Python module and Python 3 with pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command is:

    make ci

It runs the reference-model tests, the unit benches (the slice's at 32 and at 16 lanes), the four-state reset check
with its self-test, every run of the testbench's list, every review case and the listed review misses in the
simulator, the flow at full size
(the slice to GDS and its timing views, then the top to GDS), a gate on setup slack, hold slack and router markers
against `signoff/pending`, sign-off's early checks on each placed level, the floorplan check, the equivalence of
each level's last netlist with the RTL (the top's routed netlist through its placed one), and sign-off's lock,
design, bench, coverage and mutants checks, and its goal check with the placement check that measures the outline.
The landing of commit `ca22d9b` passed it in 89 minutes. On this commit the landing checks were not run in a clean
clone: the flow built runs 46 and T29 stage by stage in the build folder, and the flow gate, the floorplan check,
sign-off's early checks of both levels and both equivalence proofs passed on them, while the bench, coverage and
mutants checks ran within the whole sign-off runs. `make bench-runs` and `make review-cases` passed on this RTL and
testbench, and `make review-misses` saw its listed case fail; the unit benches and the four-state check were last
run on the same RTL at commit `ca22d9b`.

`make signoff` builds every level and runs the sign-off command on each, one at a time, then the project's own
checks, and fails if any of them fails. `make handoff` collects the GDS, LEF, Liberty of each corner, netlist,
SPEF and SDC of both levels, the PLL's views, the slice copies' port budgets and the flat timing report in
`build/handoff`, and `make handoff-checks` holds the top's abstract, its timing models and the budgets against the
routed layout (`doc/integration.rst`, section 11; `make handoff-selftest` feeds them bad inputs). `make model` runs the Murphi models. Stage
targets are `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`,
`finish-LEVEL` and `views-LEVEL`. `make review-cases` runs the directed slice cases of the design reviews and
`make bench-runs` every run of the testbench's list (`doc/verification.rst`, sections 1 and 2.3); `make
review-misses` runs the cases of open faults and passes only while each of them fails.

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
