.. ============================================================
.. README.rst   Layout runs of slice and top, by figure
.. ============================================================

=======================
Doldrums-EC layout runs
=======================

1. Runs
=======

Each row is one run of the layout flow in ``build/``, listed in the order they were made. Slack is at SS with
the functional constraints (setup WNS and TNS, hold WNS at SS and FF), taken at the last stage that the run
reached: ``cts`` and ``groute`` on estimated wires, ``route`` and ``finish`` on extracted wires. Overflow is the
number of global-route edges short of tracks, and DRC the router's markers at the end. Runs that decided
something have a record of their own, named in the last column without the ``ec_slice_`` or ``ec_`` in front and
the ``.rst`` behind.

The rows below are the slice.

=== ============ ======== ========= ========== ============= ========== ===== ====== =========== ==================
No. RTL          Stage    WNS (ps)  TNS (ps)   Hold SS/FF    Hold bufs  Ovfl  DRC    Cell area   Record
                                                                                     (um2)
=== ============ ======== ========= ========== ============= ========== ===== ====== =========== ==================
1   first        cts      -45.8     -1,911.6   -29.5 (all)   19,467     n/r   n/r    17,969      01_hold_buffers
2   first        cts      -48.2     -6,588.9   +0.8 (all)    4,916      n/r   n/r    17,079      01_hold_buffers
3   first        cts      -15.0     -106.1     met           2,741      n/r   n/r    16,694      01_hold_buffers
4   first        groute   -220.0    -171,334   n/r           n/r        27    9,815  n/r         03_route
5   second       groute   -54.6     -2,175.2   n/r           9,141      0     n/r    19,969      02_placement
6   second       groute   -26.2     -771.1     n/r           8,146      0     n/r    19,981      02_placement
7   second       groute   -93.8     -23,105.8  n/r           16,361     0     n/r    19,593      02_placement
8   second       groute   -83.0     -4,780.4   n/r           10,196     0     n/r    19,489      02_placement
9   second       groute   -53.8     -2,743.2   n/r           8,626      0     n/r    19,887      02_placement
10  second       route    -13.9     -201.4     +16.1 / +7.6  8,146      0     0      n/r         03_route
11  second       route    -14.2     -151.2     +8.2 / -28.5  over 4,160 0     0      n/r         03_route
12  second       route    -29.3     -769.3     -2.3 (FF)     over 2,672 0     0      n/r         03_route
13  second       finish   -35.1     -7,086.7   +13.5 / +2.0  over 4,913 0     0      n/r         03_route
14  third        finish   -29.8     -9,617.9   +21.8 / +0.4  over 5,236 0     0      n/r         03_route
15  third        finish   -30.9     -9,510.9   +21.3 / +4.0  7,701      0     0      n/r         03_route
16  third        finish   -130.4    -3,859.8   +21.2 / +0.9  8,859      0     0      20,004      03_route
17  third        finish   -33.5     -2,551.7   +18.8 / -7.5  8,105      0     0      20,066      04_signoff
18  third        route    -34.9     -859.4     n/r           over 4,047 0     2,301  19,984      04_signoff
19  third        finish   -28.8     -5,903.6   +15.6 / +0.3  7,946      0     0      20,070      04_signoff
20  fourth       finish   -1.0      -1.0       +3.1 / -5.7   7,671      0     0      20,427      04_signoff
21  fourth       finish   +0.9      0.0        +10.5 / -1.7  7,062      0     0      20,428      04_signoff
22  fifth        finish   -6.1      -544.9     +22.9 / +4.9  8,049      0     0      20,308      04_signoff
23  sixth        finish   -1.8      -28.0      +28.2 / +3.6  7,076      0     0      20,227      04_signoff
24  sixth        finish   -6.2      -308.3     +25.7 / +8.3  5,802      0     0      20,248      05_signoff
25  sixth        finish   -3.4      n/r        +20.6 / -0.3  n/r        n/r   0      n/r         06_signoff
26  seventh      finish   +6.5      0.0        +24.2 / -2.3  7,024      2     0      20,454      06_signoff
27  eighth       finish   -46.7     -2,644.4   n/r           n/r        n/r   0      n/r         07_head_register
28  ninth        eco      -9.1      n/r        +8.3 (all)    n/r        n/r   49     n/r         07_head_register
29  ninth        finish   -9.1      -13.9      +18.7 / +3.6  6,018      n/r   0      20,215      07_head_register
30  ninth        finish   -13.8     -459.2     n/r           n/r        n/r   n/r    n/r         08_port_registers
31  ninth        finish   -18.8     -699.8     n/r           n/r        n/r   n/r    n/r         08_port_registers
32  ninth        finish   -134.9    -2,318.6   n/r           n/r        n/r   n/r    n/r         08_port_registers
33  tenth        finish   -19.8     -20.8      n/r           n/r        n/r   n/r    n/r         08_port_registers
34  tenth        finish   -4.4      -4.4       +22.4 / +6.6  7,497      n/r   0      20,416      08_port_registers
35  tenth        finish   -3.8      -5.9       +20.8 / -1.7  7,526      n/r   0      20,580      08_port_registers
36  eleventh     finish   -10.4     -10.4      n/r           n/r        0     0      n/r         09_sizing_round
37  eleventh     finish   +2.6      0.0        +15.3 / -3.6  6,766      0     0      20,457      09_sizing_round
38  eleventh     eco      -2.5      -8.5       +1.8 (all)    n/r        n/r   0      n/r         09_sizing_round
39  eleventh     finish   -2.5      -2.5       +9.7 / -2.5   6,338      n/r   0      20,425      10_input_registers
40  eleventh     finish   -0.4      -0.6       n/r           n/r        n/r   0      n/r         10_input_registers
41  eleventh     finish   -27.1     -525.6     +26.9 / +5.9  6,456      n/r   0      20,241      10_input_registers
42  twelfth      finish   -40.8     -2,254.6   +16.0 / -2.0  5,348      n/r   0      20,433      11_abort_fix
43  eleventh     finish   +2.6      0.0        +15.3 / -3.6  6,766      0     0      20,457      12_threshold_swaps
44  thirteenth   finish   -4.2      -4.9       +11.2 / -1.4  5,817      2     0      20,271      13_abort_mends
45  fourteenth   finish   +5.0      0.0        +14.4 / +2.6  7,913      1     0      20,600      13_abort_mends
46  fourteenth   finish   +4.7      0.0        +14.4 / +2.7  7,913      1     0      20,601      14_eco_trims
47  fifteenth    finish   +6.1      0.0        +25.2 / +7.5  6,412      2     0      20,714      15_capsule_channels
48  sixteenth    finish   -9.6      -105.6     +18.9 / +9.0  6,068      2     0      20,605      16_abort_copies
49  seventeenth  finish   -2.0      -4.7       +23.2 / +0.1  5,756      4     0      20,760      17_join_rule
=== ============ ======== ========= ========== ============= ========== ===== ====== =========== ==================

The rows below are the top. T1 used the views of slice run 14, T2 and T3 those of run 15, T4 and T5 those of run 16.
T2 to T4 pad the trunk, and T3 and T4 also hold the clock mux beside the PLL. T5 routed the database of T4. From T6
on the spine is 133.4 um wide and the slice ports stand on M4; T8 places the boundary registers from their pins; T9
is the same flow on the outline frozen with the RTL (spine 137.03 um), run as the landing checks run it, and stopped
after its eco stage had started; its slack figures are those of its clock tree stage. T8's route was stopped
with about 100 markers left. T10 and T11 are the landing commit's flow in clean clones: T10 leaves setup repair to
the eco stage and stopped there on the hold buffer limit (its figures are the routed ones); T11 frees the delay
cells for that repair, keeps a band round the PLL ring free of straps and reaches GDS. T12 is the flow of commit
``08b7f07`` in a clean clone, with the views of slice run 26, the spine's M5 straps at half pitch and shift-mode
hold repair in the eco stage. T13 is a trial with the views of slice run 26 and one pair of M7 straps across each
slice's centre; T14 is the flow of commit ``1458932``, with two pairs, the shift mode on the tester's timing set
and the views of slice run 29. T15 and T16 take the views of slice run 34: T15 gives the input port registers a
clock branch of their own and stacks the boundary registers over 40 rows, and T16 is T14's flow on the tenth RTL.
T17 is T16 on the views of slice run 35 (the landing flow), and T18 a trial of T17 with the routed tree evened out.
T19 to T22 take the eleventh RTL, with stations of their own for the south slices: T19 (views of slice run 36)
stopped in global routing, T20 places the boundary registers without counting a register as a gate, T21 is a trial
of T20 with plain buffers for hold, T22 is T20 on the views of slice run 37 (the landing flow), and T23 a trial
of T22 with every clock gate on the LVT cell. T24 is T22 with the spine's part of each chain stitched again in
clock order after the tree, on the views of slice run 37. T25 is T24's flow on the views of slice run 43, which
synthesis read into a new netlist of the spine, and T26 is T25 with the eco stage's threshold swaps. T27 takes the
thirteenth RTL, three cells on each forwarded clock and the views of slice run 44 (a trial); T28 is the same flow
on the views of slice run 45, with the finish stage's new reading. T29 is T28's flow on the views of slice run 46,
which synthesis read into a new netlist of the spine. T30 and T31 take the fifteenth RTL and the views of slice run
47: T30 is the flow of commit ``5080574``, and T31 that of commit ``0e4b1a9``, whose write-port ready term no
longer reads ``wr_first`` and ``wr_last``. T32 takes the sixteenth RTL and the views of slice run 48, and T33 is
T32 with M8 and M9 straps 1.9 um wide and M8 every 6 um (the flow of commit ``70fe55f``). T34 is T33's flow on the
seventeenth RTL and the views of slice run 49, from synthesis on (the flow of commit ``907ac93``, the landing flow). Run 44's and T27's finish
figures are of the old reading, before the constraints were read again on the extracted wires. T19's WNS is that of its clock tree stage, its overflow
that of its route stage.

=== ============ ======== ========= ========== ============= ========== ===== ====== =========== ==================
No. RTL          Stage    WNS (ps)  TNS (ps)   Hold SS/FF    Hold bufs  Ovfl  DRC    Cell area   Record
=== ============ ======== ========= ========== ============= ========== ===== ====== =========== ==================
T1  third        cts      -46.1     -19,093.3  n/r           12,305     n/r   n/r    n/r         top_01_clock_tree
T2  third        cts      -61.0     -36,412.5  n/r           13,364     n/r   n/r    17,191      top_01_clock_tree
T3  third        cts      -66.6     -34,705.0  n/r           10,072     n/r   n/r    16,941      top_01_clock_tree
T4  third        cts      -82.5     -36,992.0  n/r           11,181     n/r   n/r    16,966      top_01_clock_tree
T5  third        route    -104.7    -44,418.6  -7.2 (SS)     n/r        1     13,097 17,187      top_02_route
T6  fourth       cts      -260.8    -218,216   n/r           n/r        n/r   n/r    n/r         top_03_placement
T7  fourth       place    -376.8    -404,588   n/r           n/r        n/r   n/r    n/r         top_03_placement
T8  fourth       cts      -8.3      -53.5      n/r           n/r        n/r   n/r    n/r         top_03_placement
T9  sixth        route    -7.2      -54.2      n/r           n/r        5     1,020  n/r         top_04_table
T10 sixth        eco      -106.1    -13,057.3  -43.1 (all)   n/r        1     3      n/r         top_05_signoff
T11 sixth        finish   -4.1      -26.1      -29.9 / +48.2 15,873     1     0      17,662      top_05_signoff
T12 seventh      finish   -13.3     -1,124.7   -36.7 / -35.2 12,235     2     0      17,387      top_06_signoff
T13 seventh      finish   -19.0     -57.4      -44.0 (SS)    n/r        n/r   0      n/r         top_07_ports_and_grid
T14 ninth        finish   -6.5      -77.0      -49.8 / -43.4 3,864      n/r   0      16,639      top_07_ports_and_grid
T15 tenth        finish   -162.3    -997.4     -47.3 / -39.6 11,429     n/r   0      17,217      top_08_port_branch
T16 tenth        finish   -29.9     -88.5      -23.1 / -36.4 4,912      n/r   0      16,954      top_08_port_branch
T17 tenth        finish   -40.9     -197.0     -52.9 / -45.4 20,259     n/r   0      18,026      top_08_port_branch
T18 tenth        finish   -47.5     -14,480.5  +7.0 / -24.5  n/r        n/r   n/r    n/r         top_08_port_branch
T19 eleventh     route    -71.5     -16,956.8  n/r           n/r        16    n/r    n/r         top_09_south_stations
T20 eleventh     eco      -47.3     -13,641.4  +0.1 (routed) 12,623     0     0      n/r         top_09_south_stations
T21 eleventh     eco      -36.0     -11,254.1  n/r           27,034     n/r   0      n/r         top_09_south_stations
T22 eleventh     finish   -25.2     -5,521.9   +8.6 / -8.6   22,155     0     0      17,947      top_09_south_stations
T23 eleventh     eco      -28.4     -6,420.8   +0.8 (all)    23,034     0     0      n/r         top_09_south_stations
T24 eleventh     finish   -34.9     -11,498.3  +16.1 / -6.4  12,924     1     0      17,519      top_10_chain_order
T25 eleventh     finish   -15.7     -1,804.5   +13.5 / -1.2  7,884      1     0      17,177      top_11_slice_views
T26 eleventh     finish   -3.3      -9.5       +11.7 / -2.7  7,884      1     0      17,177      top_11_slice_views
T27 thirteenth   finish   -23.5     -4,617.8   +20.9 / +0.7  10,488     2     0      17,312      top_12_abort_mends
T28 thirteenth   finish   -4.3      -17.9      +15.8 / +2.0  9,709      1     0      17,432      top_12_abort_mends
T29 thirteenth   finish   -22.5     -3,873.5   +19.2 / -14.0 11,161     2     0      17,326      top_13_slice_trims
T30 fifteenth    finish   -11.3     -544.7     n/r / +2.6    n/r        n/r   0      n/r         top_14_capsule_channels
T31 fifteenth    finish   -19.3     -2,745.3   +9.8 / +0.5   11,198     1     0      17,325      top_14_capsule_channels
T32 sixteenth    finish   -26.3     -5,231.9   +11.3 / +1.7  15,814     1     0      17,599      top_15_abort_copies
T33 sixteenth    finish   -18.8     -42.9      +15.0 / +2.8  14,567     2     0      17,651      top_16_grid
T34 seventeenth  finish   -16.7     -3,738.5   +18.7 / +0.8  8,281      1     0      17,084      top_17_join_rule
=== ============ ======== ========= ========== ============= ========== ===== ====== =========== ==================

"n/r" is a figure that the run did not reach or did not record. Hold buffers count every buffer that hold repair
added in the run, including those that setup repair added to keep hold; "over" marks a count without the latter.

2. Settings of the runs
=======================

The slice runs differ as below; each row keeps the changes of the rows above it unless it says otherwise.

=== ==================================================================================================================
No. Change
=== ==================================================================================================================
1   flow as first committed: one gate per enable, SRAMs on the builder's own tree, chains by location, RVT tree
2   gates copied to 24 registers, SRAM clocks off the tree and fed beside the macro, chains in clock order, delay
    cells for hold
3   LVT clock buffers
4   run 3 routed; detailed route stopped while not converging
5   second RTL; input registers held in a strip 20 um wide at the port edge
6   no strip
7   no gate copies
8   gates copied to 64 registers
9   gates copied to 16 registers
10  as 6, routed; hold repaired on global routes
11  no hold repair on global routes
12  SRAM clocks fed two levels above the leaves
13  an ``HB1xp67`` ahead of each SRAM clock buffer; hold after routing with plain buffers
14  third RTL; a buffer on every port; 15% of slew and load limits kept in hand
15  a test-enable buffer for each run of eight gate copies; scan ports keep their buffers; hold margin 3 ps after
    routing
16  buffer trees on the test-enable nets, at most eight loads each
17  case analysis of ``test_mode`` lifted for slew repair; added nets named apart from their cells; hold after
    routing to 8 ps
18  ``BUFx4`` on the input ports; gate copies within 25 um; the eco stage reads a SPEF for each corner and adds a
    sizing round; M6 ports two wires tall (stopped in the eco stage with 2,301 markers at the port pins)
19  every port on M4, one every 96 nm; the routed clock tree evened out in the eco stage; root padding to 412 ps
    after the tree (not needed: 407.8 ps without it)
20  fourth RTL; ``slice_id`` with two cycles for setup and no hold check; root padding to 422 ps (three ``BUFx8``)
21  root padding to 410 ps (two ``BUFx8``); the eco stage reads the constraints again after each extraction
22  fifth RTL; root padded one cell at a time (two ``BUFx8``, 410.6 ps after the tree)
23  sixth RTL (one ``BUFx8``, 400.5 ps after the tree)
24  as 23, in a clean clone of commit ``478b521``
25  M5 straps every 2.7 um; repair stages keep 10 ps of setup margin (a trial, checked for IR drop and slack only)
26  seventh RTL (skid fill flag in its own flop); the landing flow in a clean clone of commit ``6e65560``
27  eighth RTL (eight copies of the fill flag); repair goes on past an end judged out of reach (a trial)
28  ninth RTL (head register in eight gated parts with their own flags); stopped in the eco stage's sizing round
    with 49 router markers in one bank pin channel (a trial)
29  as 28, the eco stage to its first round only; the flow of commit ``1458932``
30  input data registers held beside their pins (a trial)
31  held 28 to 36 um from their pins (a trial)
32  not held; a clock branch of their own for the input registers, first version (a trial)
33  tenth RTL (``wr_abort``); the branch fitted in rounds, groups off by more than 12 ps back on their leaves
34  as 33, for registers one cell from a port alone
35  as 34, with every scan flop stitched again, through the branch's pad cells; the landing flow
36  eleventh RTL (aborted writes, stations of their own for the south slices at the top)
37  one sizing round after the eco stage's repair, without a hold repair of its own; the landing flow
38  as 37, with the sizing round's hold repair (a trial of the eco stage alone, six threads)
39  as 37, with repeaters behind the port buffer counted as wire when the input registers' branch is filled, a
    setup target of +5 ps in the eco stage and two sizing rounds (a trial)
40  as 39, with the branch allowed 15 ps early at FF (a trial)
41  as 37, with ``u_ingress.wr_index_q`` placed at its pins and held through global placement (a trial)
42  twelfth RTL (the A4 fix of the abort review), the flow of run 37 with five router calls allowed (a trial)
43  as 37, with threshold swaps at the end of the eco stage for ends below 5 ps of setup; the landing flow
44  thirteenth RTL (the mended abort and return-cut paths, pin ``rt_abort``), the flow of run 43 (a trial)
45  fourteenth RTL (review faults B1 and B2, the 16-lane datapath); the finish stage reads the constraints again
    on the extracted wires
46  as 45, with the eco stage's trims of early port leaves and of nets over 290 ps on the extracted wires, after
    its repairs
47  fifteenth RTL (two capsule channels a slice, pin ``cap_chan``, review fault B3), the flow of run 46
48  sixteenth RTL (discarded read data and aborted writes' old parity rows); each port register group's clock
    stub up to 8 um from its tap
49  seventeenth RTL (strips of no rows pass the join rule), the flow of run 48; the landing flow
=== ==================================================================================================================

3. Sign-off checks
==================

Sign-off's ``slack`` and ``electrical`` checks were run on runs 13 to 16. The results are in
``ec_slice_03_route.rst``, section 5. Runs 19 to 23 were checked for slack, electrical rules, clocks, parasitics
and corners, with the results in ``ec_slice_04_signoff.rst``, section 7.

The top's whole sign-off run on T24 ended early during its routing check, when the machine ran out of memory, and
recorded no figures; the checks that ended are quoted in ``ec_top_10_chain_order.rst``, section 4.

Slice run 43 was checked for slack alone first (``--only slack``), and then both levels ran the whole sign-off with
``--record``, the top (T26) first, since the two runs together did not fit in the machine's memory. Their results are
in ``ec_slice_12_threshold_swaps.rst`` and ``ec_top_11_slice_views.rst``.

Slice run 45 ran the whole sign-off twice with ``--record``, the second time with the workload run's shorter
windows, and top run T28 then ran its slack, electrical and clocks checks alone (``--only``). Their results are in
``ec_slice_13_abort_mends.rst`` and ``ec_top_12_abort_mends.rst``.

Slice run 46 ran the whole sign-off with ``--record`` and passed it; top run T29 then ran the whole sign-off with
``--record``, alone. Their results are in ``ec_slice_14_eco_trims.rst`` and ``ec_top_13_slice_trims.rst``.

Slice run 47 ran the whole sign-off with ``--record`` and failed its IR drop alone; top run T31 ran its slack check
alone first and then the whole sign-off with ``--record``, which overlapped the slice's last 40 minutes. Their
results are in ``ec_slice_15_capsule_channels.rst`` and ``ec_top_14_capsule_channels.rst``.

Slice run 48's first whole run with ``--record`` was ended by the out-of-memory killer beside the top's run on
T32; its second, alone, gave SIGNOFF OPEN with slack open. T32's whole run was ended by a restart of its shell,
and its other checks ran with ``--only``. Top run T33 then ran the whole sign-off with ``--record``, alone. Their
results are in ``ec_slice_16_abort_copies.rst``, ``ec_top_15_abort_copies.rst`` and ``ec_top_16_grid.rst``.
