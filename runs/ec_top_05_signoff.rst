.. ============================================================
.. ec_top_05_signoff.rst   Routed top and its sign-off run
.. ============================================================

=================================================
Runs T10 and T11: the routed top and its sign-off
=================================================

1. Runs
=======

Both runs are the landing flow in clean clones, with the slice of slice run 24. T10 (commit ``856ebca``) left the
top's setup repair to the eco stage, since repair on incremental global routes had doubled the router's first
markers and stalled it near 1,300 M7 shorts. Its detailed route ended at 3 markers, at the PLL's ``TRIM[0]`` and
``TRIM[1]`` pins, and its eco stage stopped on the hold buffer limit (RSZ-0060) after 16,286 plain buffers for
1,953 ends, mostly input port registers that need about 65 ps once the derates part launch and capture.

T11 (commit ``65fbd1f``) frees the delay cells for that repair, keeps a 3 um band round the PLL ring free of
cells and core straps, stands the core M7 strap pair that passes the PLL in the gap between its ``LOCK`` and
``TRIM[0]`` pins, and taps the forwarded clocks from the ungated tree only. It reached GDS with no router marker.

============================== ============ ============ ============================================
Figure (SS)                    T10          T11          Note
============================== ============ ============ ============================================
Setup WNS after the tree       -17.4 ps     0.0 ps
Setup WNS, routed              -106.1 ps    -33.1 ps     before the eco stage
Setup WNS, finished            n/r          -4.1 ps      TNS -26.1 ps
Hold WNS, finished             n/r          -29.9 ps     SS; +48.2 ps at FF
Router markers                 3            0
Cells                          n/r          99,110       SLVT 7.6%
============================== ============ ============ ============================================

2. Sign-off run of T11
======================

``signoff run signoff/ec_top.toml`` ran whole on T11 in the clean clone of commit ``d0805eb``, whose flow files
equal those of ``65fbd1f`` (its GDS merged again with the absolute LEF paths). It took 2 hours 5 minutes, most of
it in the DRC windows, and ended in SIGNOFF FAIL. The failures by class are below; the four marked "row" failed
only because a pending row named a check that passed.

================ ========= =====================================================================================
Check            Result    Note
================ ========= =====================================================================================
lock, size       pass
structure        pass      64 lock-up latches listed
design, bench    pass
coverage         pass
mutants          pass      6 survivors noted, within the bar
placement, grid  pass
power, macros    pass      802.97 mW at TT, an estimate (SRAM and slice power as stated)
electrical       pass
parasitics       pass
corners, clocks  pass
sdc, exceptions  pass      the multicycle and false paths inside one clock need the project's proof or assertion
constrained      pass
crossings        row       7 of 7 else; the three entries listed since the partial run
drc              row       626 of 3,127 windows, no judged marker
lvs              row       the merged GDS traced to every cell and block pin
routing          row
equiv, rtl       error     ``[[inserted]] ports`` takes ports only, not the slices' ``u_slice_*/scan_in*`` pins
gatesim          open      every run stops on the slice RTL's assertions before the reset reaches the slice
ir               open      VDD 4.59%, VSS 4.39% against 2.0%, at the centres of the slices (below)
slack            open      setup -1.8 ps on 1 end; hold -28.6 ps (func SS, 28 ends), -30.1 ps (func FF, 554),
                           -76.7 ps (shift SS, 585) from ``rt_dest`` and ``wr_dest`` to ``u_return.credit_count``
                           and ``u_ingress.port_in_packet``; minimum period -6.2 ps at the four slice clock pins
levels           open      the slice has not passed a whole run
goals            open      ingest 98.83 B a cycle against 120
record           error     ``runs/signoff.csv`` holds no row of the top yet
================ ========= =====================================================================================

The IR-drop check takes each slice as one load of 168.8 mW. Its solver joins that load to each of the slice's 47
M6 supply straps at the slice's centre line (x = 111.05 um in the south-west copy), so the whole current of a
slice enters at the M7 strap nearest that line. The largest branch currents of the run lie there:

.. code-block:: text

   M6  108.4960 159.6570   M7  108.4960 159.6100   7.125e-03
   M6  108.4960 159.6570   M6  111.0510 159.6570   7.030e-03

About 7 mA on each of the 2.55 um of 0.288 um M6 between that strap and the centre line give 23 of the 32 mV.
The standard cells' worst drop, 16.7 mV (2.39%), lay in the spine at x = 308.5 um, where the rows begin at the
coefficient table's east halo and the nearest M5 strap (x = 308.29 um) stands just outside them. The spine's M5
pitch is halved since (commit ``71f86e9``), as the slice's was after its own run.

Since this run, the slices' scan inputs are held in the equivalence instead (equiv and rtl then passed, 6 of 6
each, on the same layout), the bench holds the design's assertions off until the core reset has been held for 16
cycles (44 of 44 gate-level runs from random and all-ones starts then passed on this synthesized netlist), the
return-port credits count from a register (commit ``ea56080``), and the eco stage repairs shift-mode hold.

3. Own checks on T11
====================

``make check`` and ``make check-final-ec_top`` passed (starting utilization 62.9% on the routed netlists, no cell
and no M1 to M6 wire or via in the PLL ring). ``make scan-ec_slice`` passed. ``make flat-timing`` failed (section
10 of the verification document): setup -6.2 ps, hold -48.1 ps in func at SS, insertion 502.7 to 656.6 ps on the
derated ends with 153.9 ps of skew; the forwarded clocks met their limit at +36.1 and +27.6 ps. ``make
scan-ec_top`` and ``make pll-supply`` were not run on T11, the latter since the IR-drop check had not ended.
