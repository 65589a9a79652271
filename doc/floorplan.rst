.. ============================================================
.. floorplan.rst   Floorplan derivation of slice and top
.. ============================================================

==============================
Doldrums-EC floorplan
==============================

1. Slice
========

The slice is placed in R0 at the south-east corner, and the other three copies are its mirror images. Its
spine-facing edge is west. A logic column runs along that edge, and the bank field fills the rest. All
ports are on the west edge, the data ports from the south end and the clock pin at the north end. The scripts
are ``flow/ec_slice/floorplan.tcl`` and ``flow/ec_slice/pdn.tcl``, with values in ``flow/ec_slice/settings.tcl``.
They find the macros by master name and place them at computed coordinates.

1.1 Bank field
--------------

The sixteen ``fakeram7_64x256`` banks form four rows, one for each parity row r. A bank is 33.25 x 46.8 um and has
all 521 signal pins on its west edge, on M4 at a 48 nm pitch, so its pin edge is the densest routing of the slice.
In each row the banks stand in two facing pairs, one for each parity slot s. The even bank of a pair is mirrored
(MY) and the odd bank is R0, so both pin edges face the channel between them, which holds the read registers and
the hold buffers of the SRAM inputs. Pair 0 is the pair next to the logic column. The two pairs of a row stand
back to back.

The dimensions of the bank field are listed below.

=================================== ============ ===================================================================
Item                                Value (um)   Derivation
=================================== ============ ===================================================================
Channel in a pair                   15.12        512 read-register bits and about 530 hold buffers at under 40%
                                                 density, with room for 1,042 M4 pin escapes; 35 x 0.432 um
Pair width                          81.62        2 x 33.25 + 15.12
Field width                         163.24       two pairs, back to back
Row gap                             21.60        the row's product pipeline and write data (1,024 flops) and the
                                                 horizontal product and drain buses; 10 x 2.16 um
Row pitch                           68.40        46.8 + 21.6, a multiple of the 48 nm M4 pitch, so that the banks'
                                                 pins meet the tracks
Field height                        252.00       4 x 46.8 + 3 x 21.6
=================================== ============ ===================================================================

1.2 Logic column and outline
----------------------------

The column holds the ingress queues, the sequencer with its hazard table, the GF array and the capsule builder.
The hazard table (``fakeram_256x64``, 16.72 x 42.0 um) is placed R0 at the column's east side, so that its pins
face the sequencer logic, with its foot one row gap above the second bank row. The column width follows from the
cell area of the first synthesis, as below.

=================================== ============ ===================================================================
Item                                Value        Derivation
=================================== ============ ===================================================================
Standard-cell area after scan       14,887 um2   first full synthesis, flops swapped to SDFH
Macro area                          25,600 um2   16 banks and the table
Column width                        56.70 um     free core area of about 28,000 um2, for 54% utilization
Core                                219.94 x     column plus field, on the 0.054 um site and 0.27 um row grids
                                    252.18 um
Outline                             222.10 x     core with margins of 1.08 um (x) and 2.16 um (y)
                                    256.50 um
=================================== ============ ===================================================================

The outline is larger than the 200 x 225 um of the plan, because the first synthesis gave 75,900 cells against the
estimate of 60,000, and an outline of 200 x 225 um would leave about 16,000 um2 of free core for 14,900 um2 of
cells.

1.3 Ports
---------

The 1,723 data, configuration and test ports stand on the west edge from y = 3.0 um, one every 96 nm, on M4 alone
(review case S5: in the copies mirrored about x, no die height keeps both M4 and M6 pins on the top's tracks, and
every layer allows wires only on its tracks). They span 165.4 um, towards the south (outer) end. Bit i of
``wr_data``, ``rt_data`` and ``cap_data`` stand together, because fresh write data passes to the capsule output.
The control ports sit between bits 255 and 256, the configuration and test ports at the north end of the row.
``clk`` is on M4 at y = 248.5 um, the inner end of the same edge, towards the PLL.

1.4 Power grid and routing
--------------------------

Signals route on M2 to M6, clocks on M4 to M6. The grid ends on M6, whose straps are the slice's supply pins.

The M5 pitch is half that of M6. Rows that end at a macro's halo are fed from one side only, and at 5.40 um a
clock buffer at such an end dropped 0.58% (slice run 24); at 2.70 um the worst drop was 0.28% (slice run 25).

========= =============== ============ =========================================
Layer     Width (um)      Pitch (um)   Use
========= =============== ============ =========================================
M1, M2    0.018           0.54         rails along the rows
M5        0.12            2.70         vertical straps, joined to the banks' M4 supply pins
M6        0.288           5.40         horizontal straps and supply pins
========= =============== ============ =========================================

1.5 Clock tree
--------------

The tree starts at ``clk`` and is built from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells, with its wires
estimated on M5 and a skew limit of 35 ps. Before it is built, every clock gate with more than 24 registers is
copied, one copy for each group of nearby registers, so that each copy is clocked near the leaves and drives its
registers directly. The copies share the enable and test-enable nets of the gate they come from. The SRAM clock
pins are taken off the clock while the register tree is built. Each is then fed from the tree two levels above the
nearest leaf buffer, through an ``HB1xp67`` and a ``BUFx12`` placed beside the macro, which puts the SRAM clocks
within about 15 ps of the registers' mean.

The insertion delay of the whole chip is 520 to 640 ps from ``u_pll/CLK_OUT``, built for a mean of 580 ps
(Doldrums-EC specification, section 6). The slice's own tree is kept as short as its 32,000 sinks allow, and the top
adds the rest in its trunk, where it is common to both levels. A shorter slice tree also shortens the part of every
clock path that the 5% derates act on without reconvergence credit, which is what the port hold checks and the port
setup checks of the slice lose. The routed figures are listed below, midway between early and late, with the SRAM
clock pins included. The spread at SS is over the 35 ps that the plan gives the slice.

========================= ============ ============ =====================================================
Figure                    SS (ps)      FF (ps)      Note
========================= ============ ============ =====================================================
Mean insertion            405.2        247.0        from ``clk`` to register and SRAM clock pins
Spread                    58.3         37.5         latest less earliest sink
Top share of the mean     174.8                     580 less the slice mean, for the clock mux and trunk
========================= ============ ============ =====================================================

The slice mean moved between 357 and 405 ps from one routed run to the next with small changes of the flow, so the
top takes it from the slice's routed report each time (section 2.5).

The registers that an input port reaches through its port buffer alone (about 900) are taken off the tree's
leaves once it stands and fed in groups of up to 16 nearby registers, each by a ``BUFx12`` beside the group. Each
group's buffer is driven, through a stub of its own and a shared stub beside the tree buffer, from the tree buffer
within 80 um whose arrival puts the group nearest the registers' mean at SS and 10 ps before it at FF, with up to
ten ``HB1xp67`` pad cells where that brings it nearer. A group that no fit brings within 12 ps of both aims goes
back to the leaves that it had. The input budgets count from the mean, and the derates part the early launch there
from the late capture, so an input register clocked early loses setup and one clocked late needs hold delay. On the
tree's own leaves the slice's input registers were clocked 18 ps before the mean at SS and 5 ps after it at FF,
which cost their setup 18 ps (slice run 29). In slice run 34, 41 of 67 groups were kept, at a median of 8.5 ps
before the mean at SS and 4.5 ps before it at FF.

1.6 Hold repair
---------------

Hold repair may use the ``HB1xp67`` to ``HB4xp67`` delay cells, which the flow otherwise bars with the other
narrow cells. The clock tree stage repairs hold with a margin of 10 ps on the placement's wire estimate. The
routing stage repairs setup alone, because the global routes overstate the skew of the tree by about 15 ps. After
detailed routing the remaining misses are repaired on extracted wires, with plain buffers, since most of them sit
at SRAM data pins, where one net drives the pins of two banks.

About 900 of the hold buffers are at the data inputs. An input port's hold check takes the early latency of the
reference register against the late latency of the capturing register, with no reconvergence credit between them,
so each input needs about 0.1 times the insertion delay plus the hold uncertainty of 8 ps.

2. Top
======

The top places the four slices in the corners, the spine between them and the PLL at the die centre. The scripts
are ``flow/ec_top/floorplan.tcl`` and ``flow/ec_top/pdn.tcl``, with values in ``flow/ec_top/settings.tcl``.

2.1 Outline and starting utilization
------------------------------------

The slices sit flush in the corners: ``u_slice_se`` R0, ``u_slice_sw`` MY, ``u_slice_ne`` MX and ``u_slice_nw``
R180. Every copy so turns its ports and clock pin to the spine, with the ports towards the outer edge. The spine
width and the channel between south and north slices set the outline, and the spine width was chosen for a
starting utilization of 63%.

The figures below were taken at RTL freeze (commit ``7023acf``) from the floorplan stage of each level, after scan
insertion.

=================================== ============ ===================================================================
Item                                Value        Derivation
=================================== ============ ===================================================================
Channel between south and north     8.64 um      under the 10 um limit; with it the die height, 521.64 um, keeps the
slices                                           mirrored slices' M4 pins on the top's tracks
Slice cells after scan              17,763.6 um2 88,864 cells synthesized
Spine cells after scan              14,000.9 um2 61,678 cells synthesized, against the estimate of 28,000
SRAMs and PLL                       105,955 um2  68 banks and tables in the slices, the coefficient table, 2,000 PLL
Content at the start                191,011 um2  14,000.9 + 4 x (17,763.6 + 25,599.8) + 1,556.1 + 2,000
Core for 63%                        303,192 um2  191,011 / 0.63
Spine                               137.03 um    303,192 / 521.64 less the two slices' 444.20 um
Outline                             581.256 x    2 x 222.102 + 137.03 on the 54 nm site grid, by 2 x 256.50 + 8.64;
                                    521.640 um   303,206 um2, aspect 1.11
Starting utilization                63.0%        191,011 over 303,206 um2
=================================== ============ ===================================================================

The channel rows outside the spine are removed, since the channel carries wires only.

2.2 PLL and coefficient table
-----------------------------

The PLL (50 x 40 um) is placed R0 with its centre at the die centre, at (265.60, 240.84) um. A ring of at least
8 um round it, widened to whole sites and rows, holds a placement blockage and routing blockages on M1 to M6, and
its rows are removed. Top nets cross the PLL and the ring on M7, and repeaters stay outside. Beside the ring the
spine keeps a lane of about 35 um on each side.

The coefficient table (``fakeram7_64x256``) sits in the spine south of the PLL, R0, centred on the spine, with
21.6 um between its top edge and the ring, so that buses turning north past the PLL have room on M5 and M6. Its 523
pins stand on 46.8 um of its west edge, and a channel of 8 um beside that edge holds no rows: with cells packed
against it, the trial route of the top left 940 markers there.

2.3 Ports
---------

The write and return ports stand on the south edge and both capsule streams on the north edge, bit-interleaved
and centred on the spine. A port stands every 84 nm, on M5 and M7 in turn, so that each layer has a pin every
168 nm. The rows are 91.4 um (south, 1,089 ports) and 87.0 um (north, 1,037 ports) long and stay within the spine,
because the slices block M5 and the top has no horizontal layer over them below M8. ``ref_clk`` stands at the centre
of the south row, at the die's centre line. The grid's M5 straps stop 0.75 um from the edge under the port pins,
so the first three rows along each port edge of the spine are removed, whose rails would otherwise reach a strap
only at the sides of the spine.

2.3.1 Registers at the boundary
-------------------------------

Every data port of the top is registered at the port, and the station stage next to each slice has only what the
slice's port budget leaves of the cycle. These 7,702 registers (``held_registers`` in ``flow/ec_top/settings.tcl``)
are each set at the mean of the port and slice pins on their data nets, directly or through one gate, pulled into
the spine and stacked over up to 20 rows, and held there through global placement; detailed placement then
legalises them with the rest. A register on the same net does not count as such a gate. The stations of the two
south slices share their source nets, and when each took the other's slice pins into its mean, both landed in the
middle of the spine and the placed top overflowed by 595 global-route edges there (record
``ec_top_09_south_stations``). Left to the placer, the port registers stood 200 to 290 um from their pins and the
placed top missed by 157.5 ps; placement groups, tried next, act as fences that keep every other cell out
(runs T6 to T8 in the runs table, and their record).

2.4 Power grid and bumps
------------------------

The core grid covers the spine and reaches the slices' M6 pins from M7. The PLL supply is a domain of its own over
the PLL and its ring, so that the core straps on M8 and M9 stay clear of the PLL's M8 supply pins. M8 and M9 carry
no signals, so their straps are 1.9 um wide, under the kit's 2 um limit. M9 stands every 8 um, on the strap
centres that the bump map gives, and M8 every 6 um, so that no point of M7 lies more than 3 um from an M8 strap of
its net. The grid is fed at the bumps of section 2.4.1.

M5 stands at half the pitch of M6, as in the slice, because the spine's rows that end at the coefficient table's
halo are fed from one side only. At 5.40 um the row stub east of the table dropped 2.39% in top run T11.

========= =============== ============ =========================================
Layer     Width (um)      Pitch (um)   Use
========= =============== ============ =========================================
M1, M2    0.018           0.54         rails along the spine rows
M5        0.12            2.70         spine straps
M6        0.288           5.40         spine straps
M7        0.544           10.80        straps over the die, joined to the slices' M6 pins
M7        0.544           0.736        two VDD and two VSS straps across each slice's centre line,
                                       alternating, the inner pair 0.368 um from it
M8        1.9             6.00         straps over the die
M9        1.9             8.00         straps over the die, under the pads
M9        1.9             8.00         ``VDD_PLL`` and ``VSS_PLL`` over the PLL's M8 pins, under its bump cell
========= =============== ============ =========================================

Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 a cut pitch of 0.114 um, to keep the
via spacing rules.

The sign-off IR-drop check reads each slice as a block with one supply load: the slice's whole power, which the
sign-off configuration takes from the slice's own power check, is drawn from the slice's M6 supply pins at the
points where they cross the slice's vertical centre line, and nowhere else. The current of a slice therefore runs along its M6 straps from that line to the
nearest top M7 straps. With the 10.8 um set alone the nearest strap stood 2.55 um from the line, and 23 of the
32 mV of drop in top run T12 lay on those M6 segments. The straps across the centre line take the load to M7 within
0.368 um on one side and 1.104 um on the other. The mirrored copies have the same centre lines, two for the west
and two for the east column, so the straps of each column serve both copies in it. With M8 and M9 at 1.6 um every
8 um (top run T32), about a third of the drop at a slice's supply terminal lay on the M6 segments and over half in
the top's M7 to M9 straps (runs record ``ec_top_16_grid``), which set the M8 and M9 straps of the table.

2.4.1 Bump map
~~~~~~~~~~~~~~

The die is covered by a flip-chip array of VDD and VSS bumps in a checkerboard at a 40 um pitch, centred on the
PLL. The four sites over the PLL's ring give way to the PLL's own bump cell, which holds one ``VDD_PLL`` and one
``VSS_PLL`` pad over the PLL body. The map is ``flow/ec_top/bumps.txt``, written by ``scripts/bump_map.py map``
from the top's floorplan. It lists for every pad the centres of the two M9 straps of its own net that run under it.
The grid script takes the M9 strap offsets from these centres and stops if a listed strap is missing, and the
sign-off feed points are generated from the same file (``scripts/bump_map.py sources``).

The sizes of the map are derived below.

=================================== ============ ===================================================================
Item                                Value        Derivation
=================================== ============ ===================================================================
Supply current                      about 1.0 A  725 mW at 0.7 V: four slices at about 150 mW, the spine's cells
                                                 about 110 mW, the table and the PLL (section 2.4.2)
M8 and M9, each net                 1.3, 1.7     0.4 ohm/sq of the kit's extraction over a share of 32% on M8
                                    ohm/sq       (1.9 um in 6) and 24% on M9 (1.9 um in 8)
Bump pitch                          40 um        in a checkerboard each net has a pad every 3,200 um2, about 13 mA;
                                                 spread from a 16 um pad over 2 ohm/sq this drops an estimated
                                                 6 mV, under half the top's 14 mV, against 10 mV at a 50 um pitch
                                                 and 16 mV at 60 um
Pad                                 16 um        covers two whole straps of its net (at -2 and +6 um from the pad
                                                 centre for power, -6 and +2 um for ground), and leaves 24 um
                                                 between pads
Sites                               14 x 12      40 um apart in both directions, half a pitch off the PLL centre,
                                                 pads inside the die
Core bumps                          164          168 sites less four over the PLL ring, 82 VDD and 82 VSS
PLL bump cell                       2 pads       16 um pads 16 um west (``VDD_PLL``) and east (``VSS_PLL``) of the
                                                 PLL centre, each over two straps of its net
Feed points                         8 a pad      4 um apart along the two straps under the pad
=================================== ============ ===================================================================

2.4.2 IR drop
~~~~~~~~~~~~~

Static drop is judged by the sign-off command's power and ir checks at the typical corner, with each SRAM at 1.5 mW
when active (an estimate) and the PLL at 2.8 mW (4 mA from 0.7 V). The slice is fed over its M6 pins, and the top
at the points of section 2.4.1. The limits are 0.5% in the slice and 2.0% at the top, and the PLL's own pair is held
to 2% of 0.7 V as the drop on ``VDD_PLL`` plus the rise on ``VSS_PLL`` at the PLL's pins, which
``scripts/pll_supply.py`` reads from the top's results (``make pll-supply``).

The figures of slice run 48 and top run T33 are listed below, each slice at 184.8 mW in the top's analysis.

=============== ============ ============ ================================================================
Net             Drop (mV)    Drop (%)     Where
=============== ============ ============ ================================================================
Slice, VDD      2.90         0.415        a port register clock stub (27.54, 48.87) um, slice run 48
Slice, VSS      2.87         0.411        a clock buffer (29.59, 54.00) um, slice run 48
Top, VDD        11.7         1.674        the supply terminal of ``u_slice_sw``, top run T33
Top, VSS        11.2         1.593        the supply terminal of ``u_slice_se``, top run T33
PLL pair        10.66        1.523        drop on ``VDD_PLL`` (5.07 mV) plus rise on ``VSS_PLL`` (5.59 mV)
                                          at the PLL's pins, limit 2.0%
=============== ============ ============ ================================================================

Each level meets its share, and the slice's and the top's drops add to 2.09% on VDD against 2.5%. The worst top
node is a slice's supply terminal, where the check draws the slice's whole current (section 2.4).

The PLL pair meets its limit. Its current is counted twice over, because the PLL's own Liberty view already
states 2.75 mW, to which the 2.8 mW of the configuration is added, so the figure is for about 8 mA rather than
4 mA. ``make pll-supply-selftest`` fails the script on a limit lowered to 0.01%, on a copy of the results with
both PLL pins moved 10 mV away from their rails (4.49%), and on an empty results folder. The SRAM figure is also
added to the power that the fakeram views state (about 4.2 mW a bank at 640 ps), so the SRAM currents are above
the 1.5 mW of the estimate.

2.5 Clock tree
--------------

The clock mux that ``u_pll/CLK_OUT`` feeds is held by a region of 4.32 um just north of the PLL's ring, opposite
the pin, so that the trunk starts at the PLL. The tree of the spine is built with the slice and SRAM clock pins
off the clock. The trunk between the mux and that tree is then padded with ``BUFx8`` cells until the spine
registers' mean reaches 580 ps at SS. Each slice clock pin is fed by two ``BUFx12`` cells, one beside the trunk and
one beside the pin, from the padding net whose arrival plus the delay of those cells lies nearest to 580 ps less
the slice's own mean, which the clock tree stage reads from the routed slice's insertion report. The trunk is
padded in bulk to three cells short of the target and then one cell at a time, since the first cell's step
understates the later ones. The forwarded clocks ``fe_clk`` and ``tx_clk`` are fed each by two ``BUFx12`` cells
from the tree net within 40 um of the trunk whose arrival puts the port nearest to 580 ps.

3. Scan chains
==============

After the floorplan every flop of the netlist, but those of the reference domain and the reset synchronizers, is
swapped for the ``SDFH`` cell of the same size and threshold, with SE on ``scan_en``. After a first global
placement the flops are stitched by location into 16 chains of equal length. Each chain takes a horizontal band,
runs out from the west along its lower half and back along its upper half, so that both ends lie near the scan
ports. Once the slice's clock tree is built, its chains are stitched again in the order of a walk through the tree,
nearest branch first, and cut into 16 equal lengths. Neighbours in a chain then share their leaf buffer, or at
least a nearby branch, so that the scan inputs need almost no hold repair. At the top, chain i runs from ``scan_in[i]`` through a band of spine flops, then through chain i of
``u_slice_sw``, ``u_slice_se``, ``u_slice_ne`` and ``u_slice_nw`` in turn, with a ``DLLx1`` lock-up latch after each
slice, and ends at ``scan_out[i]``.

4. Checks
=========

``scripts/check_floorplan.py`` holds the placed DEF of each level to the rules below, and ``make check`` runs it.

========= ============================================================================================
Level     Rules
========= ============================================================================================
both      SLVT at most 25% of the cells; signal wires and pins at most M6 (slice) or M7 (top); supply
          wires at most M6 (slice) or M9 (top)
slice     every signal pin on the west edge, on M4; ports over at least 100 um, centred in the south
          half; clock pin at the north end; 16 banks in R0 or MY, in four rows of four, each facing a
          partner across a channel; hazard table R0 in the column; free-core utilization at most 65%
top       slices in their corners and orientations; channel at most 10 um; PLL at the die centre; no cell
          in the 8 um ring; placement blockage and M1 to M6 routing blockages over the ring; table south of
          the PLL; write and return ports south, capsule ports north; ``ref_clk`` at the south centre;
          starting utilization 60 to 66%
final top the top's rules on its final DEF, and no cell and no M1 to M6 wire, patch or via inside the 8 um
          ring round the PLL (``--routed``, ``make check-final-ec_top``)
========= ============================================================================================

The routed rule is seen to fail by ``make check-final-selftest``, which adds one buffer and one M3 wire inside the
ring to a copy of the DEF. On a copy of the top's clock-tree layout both were found and the unchanged layout
passed. The first trial route of the top fails the rule: three nets step from M7 down to M6 up to 1 um inside the
north and south edges of the ring.
