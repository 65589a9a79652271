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

**The design is not signed off.** Both levels are built from this checkout to routed databases and GDS, slice
run 49 and top run T34, on the seventeenth RTL, whose join rule lets a strip of no rows (read data that no slot
takes) join any strip of its slot and any strip join it, so an open `READ_DATA` that no write takes no longer
holds the next write (review case `discard_join`, bench run `unmatched_read`). The slice's whole sign-off run on
run 49 gives SIGNOFF OPEN: 26 checks pass (power 183.8 mW, IR drop 0.429%, port register skew 24.7 ps, hold at FF
+0.017 ps, mutants 29 of 30 and 16 of 20 in control), and setup misses by 1.5 ps on one end, as `signoff/pending`
lists. The top's whole sign-off run on T34 had not ended when this commit was made: of its checks that ended,
slack is open on its three listed items (setup -9.3 ps on 258 return port registers, hold at FF -2.9 ps on 223,
the slice copies' clock pins 2.0 ps short of the minimum period of run 49's view), sdc is open on the listed
shift-mode items, and lock, size, design, structure, equivalence, bench, coverage, RTL, placement, gate-level
simulation, mutants, crossings, grid, parasitics, electrical, corners, power, macros, LVS, exceptions,
constrained, clocks and IR drop pass; DRC, routing, levels and goals had not been reported. The last top
sign-off verdict is T33's (SIGNOFF FAIL, below in the runs records). The ingest goal is not met.

![ec_top routed](doc/images/ec_top_routed.png)

*The top level routed, with the four slices as hardened blocks, the PLL, its keep-out ring and supply band at the
centre and the coefficient table south of it (picture of `build/ec_top/finish`, top run T34, the flow of commit
`907ac93`).*

![ec_slice routed](doc/images/ec_slice_routed.png)

*The slice routed (R0, spine-facing edge west): the logic column along the west edge with the hazard table, and the
sixteen parity banks in four rows of two facing pairs (picture of `build/ec_slice/finish`, slice run 49, the flow
of commit `907ac93`).*

## RTL freeze and outline

The RTL is frozen at commit `7023acf`. After the freeze, an RTL change needs a reason from a report, a review case
or a failing test. The specification, section 5.1, lists each change made since with its reason. The last two
make a strip of read data that no slot takes write no slot state, with a header's allocation winning over every
strip event on its slot, and keep an aborted write's old parity rows still due in its hazard-table entry. The
layouts of this README are of that sixteenth RTL. The outline derived from the frozen RTL is rectangular, 581.256 x 521.640 um (303,206 um2, aspect
1.11), for a starting utilization of 63.0% at the freeze (`doc/floorplan.rst`, section 2.1, and the specification, section 5.1);
it is a goal of the top's locked limits.

## Targets and results

The table gives each target of the specification against the latest measured figure. Unless a row names slice
run 49 or top run T34, its figures are those of slice run 48 and top run T33 (the flow of commit `70fe55f`) and
were not measured again on runs 49 and T34 (`runs/ec_slice_17_join_rule.rst`, `runs/ec_top_17_join_rule.rst`,
`runs/ec_slice_16_abort_copies.rst`, `runs/ec_top_16_grid.rst`).

| Target | Specification | Measured | Status |
|---|---|---|---|
| Setup at SS, 5% OCV, 20 ps uncertainty | WNS >= 0 at 640 ps | slice -1.5 ps on 1 end (sign-off, run 49; -2.0 ps in the flow); top -9.3 ps on 258 ends at the return port registers (sign-off slack check, T34; -16.7 ps in the flow); before them slice -4.8 ps on 12 ends (sign-off, run 48; -9.6 ps in the flow); top -14.2 ps on 4 ends at `wr_ready[0]` (sign-off, T33; -18.8 ps in the flow), and the slice copies' clock pins 9.6 ps short of the minimum period that the slice's view states, which is the slice's own miss | open |
| Hold at SS and FF, 8 ps uncertainty | WNS >= 0 | slice +7.6 ps at FF (sign-off, run 48); top -2.6 ps at FF on 120 ends at the return port registers (sign-off, T33; +2.8 ps in the flow), met at SS | slice met, top open |
| Port register skew | 32 ps | slice 23.1 ps (sign-off, run 48); top 11.1 ps (sign-off, T33) | met |
| Insertion delay from `u_pll/CLK_OUT` | 520-640 ps, skew 120 ps, at SS without derates | 521.0 to 627.0 ps, skew 106.0 ps (`make flat-timing` on runs 48 and T33) | met |
| Forwarded clocks `fe_clk`, `tx_clk` | within 200 ps of the mean | `fe_clk` +9.3 ps, `tx_clk` +0.1 ps from the flops' mean (`make flat-timing` on runs 48 and T33) | met |
| Slew, capacitance, fanout | Liberty and sign-off limits | slice and top met (sign-off, runs 48 and T33) | met |
| SLVT share | at most 25% | slice 7.5%, top 4.5% (flow) | met |
| Starting utilization | 63% | 63.0% at the freeze; 63.7% on the present netlists, within the check's 60 to 66% (`make check`) | met |
| Channel between slices | at most 10 um | 8.64 um | met |
| PLL keep-out, 8 um ring | clear of cells and M1-M6 | routed top T33: no cell and no M1-M6 wire or via in the ring (`make check-final-ec_top`) | met |
| Static IR drop | 0.5% slice, 2.0% top (2.5% in all) | slice 0.415% VDD, 0.411% VSS at 184.8 mW (sign-off, run 48); top 1.674% VDD, 1.593% VSS with each slice at 184.8 mW (sign-off, T33; 2.152% on T32 before the grid change), so 2.09% in all | met |
| PLL supply | drop plus ground rise at most 2% | 1.523% (5.07 mV drop, 5.59 mV rise; `make pll-supply` on T33's sign-off IR-drop results) | met |
| Data latency | at most 14 cycles | 14, at every pace of the source (bench runs `workload` and `paced`) | met |
| Write throughput | at least 62 B a cycle | 63.87 to 63.88 in every window, with a source in turn and at random (bench runs `workload` and `line_rate`); 64.0 at 16 lanes (slice testbench) | met |
| Ingest throughput | at least 120 B a cycle | 92.59 B a cycle, the lowest of 968 sustained windows over 121 seeds (92.59 to 102.96 with a source serving in turn, 94.00 to 108.96 with one picking at random); the goal check's run reads 100.05 | open |
| Coverage | 90% of lines and branches | slice 99.35% of lines and 98.79% of branches, top 99.94% and 99.66% (sign-off, runs 48 and T33) | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 29 of 30 and 17 of 20 in control (sign-off's mutants check on this testbench; 28 of 30 in the whole run on run 48, before its newest case); top 28 of 30 and 18 of 20 in control (sign-off, T33) | met |
| Cells | slice 60,000, spine 28,000 (estimates) | slice 89,854 synthesized, 112,660 routed; spine 64,240 synthesized, 98,260 routed | estimate corrected |

## What is closed and what is open

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`), the review table with R1 to R12,
S1 to S6, the reviews of the write and return abort flags and the review of the capsule channels
(`doc/design_review.rst`), the reference model and the two Murphi models, the full-size RTL of both levels with
two capsule channels a slice, the port defects of the abort and return-cut paths, review fault B3 and the two
sequencer defects of discarded read data mended, the slice correct at 16 lanes, the self-checking top-level
testbench (every run of its list passes), the slice testbench with its throughput runs at 32 and 16 lanes, the
review cases (all 23 pass, `discard_slot` and `abort_copy` among them), the constraints of both levels and modes,
floorplan, power grid, scan chains and their shift simulation (both levels pass on runs 48 and T33), clock trees,
routing and GDS of both levels, the slice's IR drop, the top's IR drop, the PLL supply, the insertion window and the forwarded clocks
across both levels, the four-state reset check, the credit-loop check, equivalence of each level's last netlist with
the RTL (both pass on runs 48 and T33), full-stripe write throughput and the 14-cycle latency at every pace.

Open, each with its figure in `signoff/pending` or in the table above:

- Sign-off verdicts. The slice's whole run on run 48 gives SIGNOFF OPEN: 26 checks pass and slack is open on
  setup alone. The top's whole run on T33 gives SIGNOFF FAIL: 25 checks pass (lock, size, structure, design,
  equivalence, bench, coverage, RTL, placement, crossings, gate-level simulation, mutants, grid, power,
  parasitics, electrical, corners, LVS, DRC, exceptions, clocks, constrained, macros, IR drop and routing), the
  shift-mode sdc items, the levels check (the slice's OPEN) and the ingest goal are open as listed, and slack
  fails on three items. Two of them, the minimum period of the slices' clock pins and hold at FF, were not
  listed when the run was made and stand in `signoff/pending` now.
- Slice setup on run 48: -4.8 ps on 12 ends at sign-off, from `u_ingress.data_source` into the GF array's data
  registers and from `wr_data` and `wr_last` into their port registers, which stand up to 153 um from their pins;
  the flow read -9.6 ps, mostly at enables of clock gate copies placed 125 to 145 um from their source registers,
  with every cell of those paths already of the fastest flavor (`runs/ec_slice_16_abort_copies.rst`). Run 47 met
  setup on the same structure with another placement. The slice's timing view carries the flow's -9.6 ps as the
  minimum period of its clock pin, so the top's slack check fails that item at every copy until the slice meets
  setup.
- Top setup at `wr_ready[0]`: -14.2 ps on 4 ends at sign-off (-18.8 ps in T33's flow). The port registers are
  clocked before the reference register at SS, and a port path shares no tree with its register, so the 5%
  derates count in full (`runs/ec_top_16_grid.rst`).
- Top hold at FF: -2.6 ps on 120 ends at the return port registers `u_return.p_data` at sign-off, where the flow
  read +2.8 ps. Sign-off anchors the port delays at FF at the register nearest the mean arrival at FF alone, while
  the flow's session holds both corners and takes one anchor for both, so the flow's repair stops short at FF.
- Flat timing on runs 48 and T33 fails on setup alone: -11.1 ps at SS on 90 ends, the top's `wr_ready[0]` and the
  slice copies' gate enables; hold, the insertion window (521.0 to 627.0 ps) and the forwarded clocks pass.
- Ingest: 92.59 B a cycle, the lowest of 968 sustained windows over 121 seeds (92.59 to 102.96 with a source
  serving in turn, 94.00 to 108.96 with one picking at random), against 120. With write-port rule 2 in place no
  queue depth reaches 120 even with free parity drains, since a partial write's reads start only behind the earlier
  write's data on the write port (`doc/verification.rst`, section 2.4). The goal check judges the workload run's
  two short windows, because gate-level simulation repeats that run; the sustained windows run on RTL in `make
  bench-runs` and `make ingest-seeds`.
- The slice is correct at 16 and 32 lanes; other values of `LANES` stop at elaboration, since a 64-byte beat does
  not split into whole parts of them.
- Surviving mutants: the slice's whole sign-off on run 48 left five. Bit 20 of the mask that clears `received`
  for a cut strip is now caught by a case that the `cut` run gained after that run, in the sign-off command's
  mutants check run again on the slice (`--only mutants`, 29 of 30 and 17 of 20 in control). The other four are
  analysed in the verification document, section 1.3 (`write_active` twice in the next slot's select, bit 11 of
  `writes_done`, `flush_count`). The top's run on T33 leaves four in the ingress's strip bookkeeping of one slice each
  (`return_rows` twice, `write_rows`, `last_source` under reset), none of which changes what the ports show from
  the check's start states.
- Review case C5 (the closing beat of a cut strip carries the aborting header's raw bits as its undefined content)
  has no fix, and C3 (the reset fence for every capsule channel) is a rule for software that no test covers
  (`doc/design_review.rst`, section 5).
- Shift-mode port delays: the constraints follow the tester's timing set of the specification (section 8), while
  the sign-off command's default bar for ports without a budget asks a minimum delay of at most 0 in shift mode;
  both `sdc` items stand in `signoff/pending`.
- Hand-off: `make handoff` ran on runs 48 and T33, and of `make handoff-checks` the abstract and timing-model
  checks pass, while the slice copies' port budgets fall outside the slice's own constraints at 272 of 6,748 timed
  ports, capsule outputs almost all, that the top captures up to 47.7 ps before the slice's minimum output delay
  of 0 (integration notes, section 11.3). Release 1.0 is not cut.

The project's own checks are `make check` (floorplan and scan targets), `make check-final-ec_top` (keep-out ring of
the routed top), `make flat-timing` (setup, hold, insertion, skew and forwarded clocks across both levels),
`make scan-ec_slice scan-ec_top` (shift through every chain), `make pll-supply` (PLL supply on the sign-off IR-drop
results), `make xcheck` (four-state reset), `make check-credit-loop`, `make bench-runs` (every run of the
testbench's list), `make slice` (the slice testbench), `make review-cases` and `make review-misses`. Each was seen
to fail on a bad input (`make scan-selftest`, `flat-timing-selftest`, `pll-supply-selftest`,
`check-final-selftest`, `xcheck-selftest`; a bench run, a slice testbench run and a review case on faulty RTL;
`review-misses` on a listed case that passes). On runs 48 and T33, `make check`, `check-final-ec_top`,
`scan-ec_top`, `check-credit-loop`, `equiv-ec_top`, sign-off's early check of the top and the flow gate passed,
`make flat-timing` failed on setup alone (above), `make pll-supply` passed on T33's IR-drop results, and `make
handoff-checks` passed its abstract and timing-model checks and failed its budget check. `scan-ec_slice`,
`equiv-ec_slice` and the slice's early check passed on run 48 at commit `2bdac06`, and the slice has not changed
since. `make bench-runs`, `make review-cases` and `make review-misses` passed on this RTL and testbench, and `make
xcheck` and `make slice`, which read none of the top-level testbench's files, passed on this RTL at commit
`2bdac06`.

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
The landing checks (`.ci/run`, with an empty HOME) passed in a clean clone of commit `777f9ac` in 64 minutes;
the commits after it change documents only. Their flow rebuilt slice run 48 and top run T33 with netlists equal to
those of the build folder, byte for byte, and the floorplan check, sign-off's early checks, the flow gate and the
equivalence proofs passed on them. The sign-off command's bench, coverage and mutants checks
passed within the whole sign-off runs of both levels (the slice's on the testbench before its newest `cut` case),
and `make bench-runs`, `make review-cases` and `make review-misses` passed on this testbench.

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
