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
45 and top run T28, on the RTL with the mended abort and return-cut paths and the 16-lane datapath. The slice's
whole sign-off run with `--record` ends in SIGNOFF FAIL with 25 checks passed, among them setup (+4.5 ps), hold (+3.4 ps), IR drop (0.49% against 0.5%), gate-level simulation, equivalence, DRC, LVS, routing, coverage and mutants; it fails on the slew of 7 scan-enable pins (430.5 ps against 320) and on port register skew (34.3 ps against 32 on 28 of 1,631 port registers). The top was laid out on the slice's new views, and its flow misses setup by
4.3 ps at the return port registers, where hold at FF passes in the flow's reading; sign-off's slack, electrical and clocks checks alone (`--only`) ran on T28: hold passes in every mode and corner, setup misses by 1.3 ps on 4 return port registers, the slew limit is met since a third cell stands midway on each forwarded clock. The clocks check of that run was stopped after 1 h 44 min without a verdict. The top's whole sign-off run was not made on T28. Slice run 43
and top run T26, the layouts of the previous RTL, had reached SIGNOFF PASS at the slice and SIGNOFF FAIL with
setup met at the top, but that RTL had the port defects that this one mends. Every open item is listed below and
in `signoff/pending`.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (picture of `build/ec_top/finish`, top run T28, the flow of commit
`c6ffe9e`).*

![ec_slice routed](doc/images/ec_slice_routed.png)

*The slice routed (R0, spine-facing edge west): the logic column along the west edge with the hazard table, and the
sixteen parity banks in four rows of two facing pairs (picture of `build/ec_slice/finish`, slice run 45, the flow
of commit `c6ffe9e`).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. The specification, section 5.1, lists each change made since with its reason. The last ones
mend the ports' abort and return-cut paths (the hazard lookup behind an aborted header, the discard of a waiting
write by its closing beat, the slice pin `rt_abort` for a cut `READ_DATA` packet, a cut capsule ending on beat
62, and review faults B1 and B2) and make the slice correct at 16 lanes. The layouts of this README are of that
fourteenth RTL. The outline derived from the frozen RTL is rectangular, 581.256 x 521.640 um (303,206 um2, aspect
1.11), for a starting utilization of 63.0% (`doc/floorplan.rst`, section 2.1, and the specification, section 5.1);
it is a goal of the top's locked limits.

## Targets and results

The table gives each target of the specification against the latest measured figure. Slice figures come from slice
run 45 and its whole sign-off run, top figures from top run T28 (both the flow of commit `c6ffe9e`;
`runs/ec_slice_13_abort_mends.rst`, `runs/ec_top_12_abort_mends.rst`). Bench figures come from the sign-off
command's bench and goal checks on the RTL and bench of this commit, flat timing from `make flat-timing` on runs 45
and T28. The top's IR drop and PLL supply were not measured on these layouts; the figures named for T26 are of the
previous RTL.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice +4.5 ps (sign-off, run 45); top -1.3 ps on 4 return port registers (sign-off `--only slack`, T28; -4.3 ps in the flow) | slice met, top open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +3.4 ps at FF (sign-off, run 45); top met in every mode and corner (sign-off `--only slack`, T28) | met |
| Port register skew | 32 ps | slice 34.3 ps on 28 of 1,631 port registers (sign-off, run 45) | slice open |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | flat on runs 45 and T28: 550.6 to 639.8 ps, skew 89.2 ps | met |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` -9.5 ps, `tx_clk` -18.6 ps from the flops' mean (SS, flat, runs 45 and T28) | met |
| Slew, capacitance, fanout | Liberty and sign-off limits | slice 7 scan-enable pins over, 430.5 ps against 320 at SS (sign-off, run 45); top met (sign-off `--only electrical`, T28) | slice open, top met |
| SLVT share | at most 25% | slice 9.8%, top 5.0% (flow) | met |
| Starting utilization | 63% | 63.0% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top T28: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.47% VDD, 0.49% VSS (sign-off, run 45); top not measured on T28 (T26: 1.97% VDD) | slice met, top open |
| PLL supply | drop plus ground rise at most 2% | not measured on T28 (T26: 1.634%) | open |
| Data latency | at most 14 cycles | 14, for strips sent without pauses | met |
| Write throughput | at least 62 B a cycle | 51.35 (source in turn), 56.0 to 57.9 (at random) | open |
| Ingest throughput | at least 120 B a cycle | 94.2 | open |
| Coverage | 90% of lines and branches | slice 99.07% of lines, 98.23% of branches (sign-off, run 45); top 99.34% and 98.74% (sign-off `--only coverage`) | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 27 of 30 and 17 of 20 in control (sign-off, run 45); top 27 of 30 and 17 of 20 (sign-off `--only mutants`) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 88,474 synthesized, 113,778 routed; spine 62,964 synthesized, 94,763 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12,
S1 to S6 and the reviews of the write and return abort flags (`doc/design_review.rst`), the reference model and
the two Murphi models, the full-size RTL of both levels with the port defects of the abort and return-cut paths
mended and the slice correct at 16 lanes, the self-checking top-level testbench (every run of its list passes,
four of them for those defects) and the review cases (all 18 pass), the constraints of both levels and modes,
floorplan, power grid, scan chains and their shift simulation (both levels pass on runs 45 and T28), clock trees,
routing and GDS of both levels, the four-state reset check, the credit-loop check, equivalence of each level's
last netlist with the RTL (both pass on runs 45 and T28), and a gate on hold slack in the landing checks.

Open, each with its figure in `signoff/pending` or in the table above:

- Slice slew: 7 scan-enable pins over 320 ps at SS (worst `u_ingress.rt_data_q[472]/SE`, 430.5 ps). The test
  enables are held by case analysis, so the flow checks no slew on their nets after detailed routing. A repair of
  them on the extracted wires at the end of the eco stage took 8 pins to 11 in its first round and was taken out
  (`runs/ec_slice_13_abort_mends.rst`).
- Slice port register skew: 34.3 ps against 32 on 28 of 1,631 port registers, the input registers' clock branch,
  whose groups that find no fit go back to leaves that lie early at SS (`runs/ec_slice_10_input_registers.rst`).
- Top setup: -1.3 ps on 4 return port registers at sign-off (-4.3 ps in the flow), where the register's clock
  arrives about 87 ps before the mean and the pin-to-register path carries the buffers that hold at FF needs.
  Hold now passes at the top in every mode and corner.
- The top's whole sign-off run was not made on T28, so its IR drop, PLL supply, routing, DRC, LVS, gate-level
  simulation, levels and goal checks on this layout are not judged; T26 of the previous RTL passed all of them but
  the goals. The hand-off views and checks were not run on runs 45 and T28.
- Flat timing on runs 45 and T28: setup -10.9 ps on 330 ends at the top's return port registers, read against the
  mean of all flops of both levels; hold, every path across the slice edges, insertion, skew and the forwarded
  clocks are met (`make flat-timing`).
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
- Review fault B3 (`doc/design_review.rst`, section 4): read data that no slot takes counts against an aborted
  entry at its header, so a packet that then ends cut and is sent again counts twice, and the entry can clear one
  read early. It has no case.
- The slice is correct at 16 and 32 lanes; other values of `LANES` stop at elaboration, since a 64-byte beat does
  not split into whole parts of them.
- Surviving mutants, which want better tests: at the slice, the look-ahead's closing-beat bit of the other
  pass-through entry (`pt_closing`), the slot index of `read_cut` in `new_abort`, the strip term in front of
  `clear_pending_next`, `write_active` in the next slot's select, bit 11 of `writes_done` and `flush_count`; at the
  top, `return_rows`, `write_rows`, `clear_pending_next`, `beat_step` under reset, `return_active` and
  `return_join` in the slices. Both levels meet the bars (27 of 30, 17 of 20).
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`.
- Release 1.0 is not cut: the hand-off views and release notes describe runs 43 and T26 of the previous RTL.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset), `make check-credit-loop`, `make bench-runs` (every run of the
testbench's list) and `make review-cases`. Each was seen to fail on a bad input (`make scan-selftest`,
`flat-timing-selftest`, `pll-supply-selftest`, `check-final-selftest`, `xcheck-selftest`; a bench run and a review
case on faulty RTL). On runs 45 and T28, `make check`, `check-final-ec_top`, `scan-ec_slice`, `scan-ec_top`,
`check-credit-loop`, `equiv-ec_slice` and `equiv-ec_top` passed, and `make flat-timing` failed on setup at the
top's return port registers alone; `xcheck`, `bench-runs` and `review-cases` passed on this RTL. `make pll-supply`
(which needs the top's IR-drop results) and the hand-off checks were not run on these layouts:
the hand-off views in `build/handoff` and the release notes still describe runs 43 and T26.

## Building and testing

The tools the project needs are the sign-off command `signoff`, and synthesis, the router, the simulator and the
equivalence checker named in `tools/README.rst`, with the ASAP7 platform of the OpenROAD flow under `$FLOW_HOME`,
Verilator, Yosys, KLayout's Python module and Python 3 with pytest. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

The test command is:

    make ci

It runs the reference-model tests, the unit benches (the slice's at 32 and at 16 lanes), the four-state reset check
with its self-test, every run of the testbench's list and every review case in the simulator, the flow at full size
(the slice to GDS and its timing views, then the top to GDS), a gate on setup slack, hold slack and router markers
against `signoff/pending`, sign-off's early checks on each placed level, the floorplan check, the equivalence of
each level's last netlist with the RTL (the top's routed netlist through its placed one), and sign-off's lock,
design, bench, coverage and mutants checks, and its goal check with the placement check that measures the outline.
The landing of commit `967562f` passed it in 61 minutes. On this commit the landing checks were not run in a clean
clone: the flow built runs 45 and T28 stage by stage in the build folder, and the flow gate, the floorplan check,
both equivalence proofs, the unit benches, the four-state check, the bench runs and the review cases passed on them,
while the bench, coverage and mutants checks ran within the slice's whole sign-off run.

`make signoff` builds every level and runs the sign-off command on each, one at a time, then the project's own
checks, and fails if any of them fails. `make handoff` collects the GDS, LEF, Liberty of each corner, netlist,
SPEF and SDC of both levels, the PLL's views, the slice copies' port budgets and the flat timing report in
`build/handoff`, and `make handoff-checks` holds the top's abstract, its timing models and the budgets against the
routed layout (`doc/integration.rst`, section 11; `make handoff-selftest` feeds them bad inputs). `make model` runs the Murphi models. Stage
targets are `synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`,
`finish-LEVEL` and `views-LEVEL`. `make review-cases` runs the directed slice cases of the design reviews and
`make bench-runs` every run of the testbench's list (`doc/verification.rst`, sections 1 and 2.3).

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
