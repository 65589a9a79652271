.. ============================================================
.. constraints.rst   Timing constraints and PLL views of Doldrums-EC
.. ============================================================

==================================
Doldrums-EC timing constraints
==================================

1. Design
=========

Doldrums-EC is timed in two levels and two modes. The top ``ec_top`` holds the spine, the PLL and four copies of
the hardened slice ``ec_slice``. In functional mode the core clock ``clk_core`` comes from the PLL through the clock
mux. In scan shift mode the mux passes the 100 MHz test clock instead. The reference clock runs in both modes and is
asynchronous to the core.

Each level and mode has one SDC file in ``constraints/``. All times are in ps and all capacitances in fF, the units
of the ASAP7 libraries.

============================= ========= ======== ===========================================================
File                          Level     Mode     Use
============================= ========= ======== ===========================================================
``ec_top.func.sdc``           top       func     synthesis, layout, sign-off
``ec_top.shift.sdc``          top       shift    sign-off
``ec_slice.func.sdc``         slice     func     synthesis, layout, sign-off
``ec_slice.shift.sdc``        slice     shift    sign-off
``ec_slice.views.sdc``        slice     both     writing the slice's timing views
============================= ========= ======== ===========================================================

2. Clocks
=========

The clocks are listed below, with periods in ps. Setup uncertainty is 20 ps and hold uncertainty 8 ps on every
clock.

============ ====================================== ========= ============ =====================================
Clock        Source                                 Period    Modes        Reaches
============ ====================================== ========= ============ =====================================
``clk_core`` pin ``u_pll/CLK_OUT`` (top)            640       func         every core flop and SRAM
``clk_core`` port ``clk`` (slice)                   640       func         every slice flop and SRAM
``clk_test`` port ``test_clk`` (top)                10000     shift        every core flop and SRAM
``clk_test`` port ``clk`` (slice)                   10000     shift        every slice flop and SRAM
``clk_ref``  port ``ref_clk``                       6400      func, shift  ``ec_pll_ctrl`` and the PLL
``clk_fe``   output port ``fe_clk``, divide by 1    master's  func, shift  nothing (forwarded clock)
``clk_tx``   output port ``tx_clk``, divide by 1    master's  func, shift  nothing (forwarded clock)
============ ====================================== ========= ============ =====================================

The forwarded clocks take ``clk_core`` as master in functional mode and ``clk_test`` in shift mode, with the PLL
output or ``test_clk`` as source. They carry no data budget, since every data port is timed against the mean
arrival of the core clock at the registers.

The clock mux never switches during timing. ``test_mode`` is held by case analysis in each mode, so exactly one clock passes the
mux and no generated clock is needed at its output. The clock that the mux stops is not created in that mode.

Every SDC file works before and after the clock tree. Port delays take ``at_mean_arrival`` from the sign-off
procedures in ``/opt/signoff/sdc.tcl``, which give ``-clock`` alone before the tree and add the register nearest
the mean clock arrival as ``-reference_pin`` once ``::clock_tree_built`` is 1. At that point the files also make
every clock propagated. They can be sourced again after the tree in the same session.

3. Derates and environment
==========================

The figures below apply at every corner.

================================ ==========================================================================
Item                             Value
================================ ==========================================================================
Derate, cells and nets           0.95 early, 1.05 late, on clock and data paths
Derate, SRAM macros              0.90 early, 1.10 late on cell delays, because the SRAMs have a typical view
                                 only
Input drivers                    ``BUFx2_ASAP7_75t_R`` on every input, clock ports included
Output loads                     4 fF on every output
================================ ==========================================================================

The PLL has views at all three corners and takes the common derate.

4. Modes
========

The case analysis of each mode is below.

=============== ============ ============ ===================
Port            Top func     Top shift    Slice func, shift
=============== ============ ============ ===================
``test_mode``   0            1            0, 1
``scan_en``     0            1            0, 1
``test_clk``    0            clock        not a port
=============== ============ ============ ===================

``test_mode`` selects the mux input and opens every clock gate through its test enable. ``test_clk`` is held low in
functional mode, since the tester drives it only for scan tests.

5. Port budgets
===============

5.1 Top
-------

The top budgets are input and output delays against the mean arrival of the clock at the registers. The functional
figures of the data ports are the specification's.

================================== ========== ============ ============= ==================================
Ports                              Mode       Clock        Delay (max)   Delay (min)
================================== ========== ============ ============= ==================================
``wr_*``, both directions          func       ``clk_core`` 290           0
``rt_*``, both directions          func       ``clk_core`` 350           0
``cap0_*``, ``cap1_*``, both       func       ``clk_core`` 255           0
``pll_trim``                       both       ``clk_ref``  3200          0
``scan_in``, ``scan_out``          func       ``clk_core`` 2500          0, bounded to 10000 (section 6)
every data and scan input          shift      ``clk_test`` 2500          1500
every data and scan output         shift      ``clk_test`` 2500          1500
``rst_n``, ``ref_rst_n``           both       (section 6)  0             0
================================== ========== ============ ============= ==================================

``pll_trim`` gets half the reference period, so that the source's register and the path to the trim register
beside the PLL share the cycle equally. In shift mode every data and scan port follows the tester's timing set
(Doldrums-EC specification, section 8). Inputs that change 1.5 to 2.5 ns after the edge give input delays of 1500
and 2500 ps, and outputs strobed 7.5 to 8.5 ns after the edge give output delays of 2500 and 1500 ps against the
next edge. The data ports take the same set, because their registers run on ``clk_test`` there. In functional mode
the scan ports keep a quarter of the test period.

5.2 Slice
---------

Every data input of the slice is registered at its pin, and every data output is driven from a register at its pin.
The spine drives the inputs from station registers and captures the outputs in station registers. The slice
budgets split each 640 ps cycle between the spine and the slice as below.

============================================ ====== ============ ============ ============
Ports                                        Mode   Clock        Delay (max)  Delay (min)
============================================ ====== ============ ============ ============
``rst_n``, ``wr_*``, ``rt_*``, ``cap_*``     func   ``clk_core`` 380          0
``cfg_*``, ``slice_id``                      func   ``clk_core`` 380          0
``scan_in``, ``scan_out``                    func   ``clk_core`` 2500         0
every port but the clock and the mode pins   shift  ``clk_test`` 2500         0
============================================ ====== ============ ============ ============

The scan ports are also bounded to 10000 ps in functional mode (section 6).

The usable cycle is 640 ps less 20 ps of setup uncertainty, 620 ps. Of this the spine takes 380 ps and the slice
240 ps. The estimates below use the SS figures of the libraries and, for wires, the platform's 32 ohm and 0.17 fF a
micron. The spread of clock arrival between the two levels is the 60 ps that the clock tree is built for.

================================================ ============ ================ ======== =========
Path                                             Budget (ps)  Estimate (ps)    Margin   Side
================================================ ============ ================ ======== =========
Station register to slice input pin              380          240              140      spine
Slice input pin to first register                240          65               175      slice
Last register to slice output pin                240          125              115      slice
Slice output pin to station register             380          200              180      spine
================================================ ============ ================ ======== =========

The estimates add up as follows. A ``DFFHQNx1`` takes 65 ps from clock to output and 28 ps of setup. A
``BUFx4`` driving 100 um of wire takes about 105 ps, of which the wire is 30 ps. The slice's input buffer takes
25 ps and its output buffer 50 ps into the 4 fF load. The spine sides include 100 um of wire, the 60 ps of clock
spread and the 5% derate, and the slice sides 20 um of wire and the derate.

The minimum delay of 0 holds every port to its own hold check. The scan ports and all shift-mode ports carry the
test figures of section 5.1.

6. Exceptions
=============

Every exception stands in the SDC with its reason in a comment directly above it. None covers a whole clock or a
whole level.

===== ============================================================ ================ =================================================
No.   Exception                                                    Files            Reason
===== ============================================================ ================ =================================================
E1    ``set_case_analysis`` on ``test_mode`` and ``scan_en``       all but views    selects the mode (section 4)
E2    ``set_case_analysis 0`` on ``test_clk``                      top func         the test clock is held low outside scan tests
E3    ``set_max_delay -ignore_clock_latency`` and                  top func, shift  ``rst_n`` is asynchronous and enters the core
      ``set_false_path -hold`` from ``rst_n``                                       reset synchronizer ``u_clocking.u_reset_sync``
E4    ``set_max_delay -ignore_clock_latency`` and                  top func, shift  ``ref_rst_n`` is asynchronous and enters the
      ``set_false_path -hold`` from ``ref_rst_n``                                   reference reset synchronizer in ``ec_pll_ctrl``
E5    ``set_max_delay -ignore_clock_latency`` and                  top func, shift  ``LOCK`` leaves the PLL on ``clk_ref`` and enters
      ``set_false_path -hold`` through ``u_pll/LOCK``                               the core reset and lock synchronizers
E6    ``set_max_delay 10000`` from ``scan_in`` and to ``scan_out`` top, slice func  scan data moves only in shift mode, so the scan
                                                                                    ports keep the test period as their bound
E7    ``set_false_path`` through ``u_slice_*/scan_in*``            top func         ``scan_en`` is 0 in every slice, so a slice's
                                                                                    ``scan_in`` reaches no register in this mode
E8    ``set_false_path`` through ``u_slice_*/scan_out*``           top func         a slice's ``scan_out`` feeds only a lock-up
                                                                                    latch, whose output goes to the next slice's
                                                                                    ``scan_in`` (E7) or to a ``scan_out`` port
===== ============================================================ ================ =================================================

The asynchronous bound of E3 to E5 is one core period, 640 ps, in both modes. It keeps each of these nets within
one cycle of the fastest clock that samples it, and leaves the metastability to the synchronizers. With the
clock latency ignored, the bound counts only the wire and gate delay of the net.

The reset inputs also get an input delay of 0 against their receiving clock, so that their paths have a start. The
bound of E3 and E4 replaces the setup check, and the hold check is cut.

7. Slice timing views
=====================

``ec_slice.views.sdc`` is the functional file with two differences. It sets no driving cell, because the timing
model would add the driver's delay at the clock port to every arc. It sets no case analysis, so that the one view
keeps the scan and test-enable arcs and serves the top in both modes. Derates, uncertainty and port delays do not
change the written model. Each corner's view is written in a session of its own.

8. PLL views
============

The PLL ``ec_pll`` is a black box of 50 x 40 um with its own supply, described by ``views/ec_pll/ec_pll.lef``, the
Liberty files ``ec_pll_ss.lib``, ``ec_pll_tt.lib`` and ``ec_pll_ff.lib``, and the model ``views/models/ec_pll.sv``.
Its pins are below.

=========== ====== ====== ============================================================================
Pin         Dir    Layer  Place
=========== ====== ====== ============================================================================
``REF_CLK`` in     M7     south edge, x = 24.976 um
``RESET``   in     M7     south edge, x = 27.024 um, active high
``TRIM``    in     M7     south edge, 8 bits from x = 28.048 um at a pitch of 1.024 um
``CLK_OUT`` out    M7     north edge, x = 24.976 um
``LOCK``    out    M7     north edge, x = 22.928 um
``VDD_PLL`` supply M8     four stripes of 1.6 um across the body
``VSS_PLL`` supply M8     four stripes of 1.6 um, between those of ``VDD_PLL``
=========== ====== ====== ============================================================================

The signal pins are 32 nm wide and 384 nm long, centred on M7 tracks at x = 0.016 + 0.064 k um, and the supply
stripes on M8 tracks at y = 0.036 + 0.08 k um. They stay on the tracks when the PLL's origin lies on a multiple of
0.064 um in x and of 0.08 um in y. The outputs leave on the north edge towards the clock mux, because M7 runs north
to south and allows no wire across its direction, so a pin on the east edge could not be reached on M7. M1 to M6 are
obstructed over the whole body. M7 is left open over the body, so that the spine buses can cross the PLL on M7.

The timing figures of the views are below, for a 10 ps clock edge and a light load.

===================================== ======== ======== ========
Figure                                SS       TT       FF
===================================== ======== ======== ========
``RESET``, ``TRIM`` setup (ps)        45       34       27
``RESET``, ``TRIM`` hold (ps)         18       14       11
``REF_CLK`` to ``LOCK`` (ps)          150      112      90
Energy a ``CLK_OUT`` transition (fJ)  720      890      1077
Leakage (uW)                          140      20       30
===================================== ======== ======== ========

``CLK_OUT`` has no arc, so the reference clock does not reach the core, and ``clk_core`` is created on it. The
energy a transition at 1.5625 GHz gives 2.78 mW at TT, which with the leakage is the PLL's 4 mA at 0.7 V.
``LOCK`` has a clock-to-output arc from ``REF_CLK``, because its lock detector runs on the reference. Without an
arc its fanout would have no arrival and could carry no bound.

The model measures the reference period, holds ``CLK_OUT`` and ``LOCK`` low while ``RESET`` is 1, and raises
``LOCK`` on the 32nd rising edge of ``REF_CLK`` after ``RESET`` falls. ``CLK_OUT`` then starts low and runs at ten
times the reference frequency, 640 ps for a 6.4 ns reference. ``TRIM`` is not modelled.
