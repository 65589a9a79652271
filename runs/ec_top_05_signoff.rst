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

``signoff run signoff/ec_top.toml --record`` was started on T11 and had not ended when this record was written;
its results up to then are below. Its IR-drop, routing and DRC checks were still running, so no verdict of
the top is recorded.

================ ========= =====================================================================================
Check            Result    Note
================ ========= =====================================================================================
lock, size       pass
structure        pass      after the lock-up latches were listed and the clock root renamed
design, bench    pass
coverage         pass
mutants          pass
crossings        fail      35 crossings of the PLL lock and the two resets unlisted; listed in the configuration
                           since, not run again
equiv, rtl       fail      only the slices' ``scan_in`` pins, which the layout rewires; every register and output
                           else was proved. Named in the configuration since, not run again
gatesim          fail      every run stops on the slice RTL's assertions from a random start (the slice is
                           simulated from its RTL)
lvs              fail      the merged GDS placed the three mirrored slices off their places: the merge's reader
                           took the relative macro LEF paths from the DEF's folder and placed dummy cells. The
                           merge now passes absolute paths; a GDS so merged shows no dummy macro, not checked again
placement, power pass
grid             pass
electrical       pass
parasitics       pass
corners          pass
slack            fail      setup -1.8 ps on one end (func SS); hold -28.6 ps (func SS, 28 ends), -30.1 ps (FF,
                           554 ends), -76.7 ps (shift SS, 585 ends) at the port registers and spine scan paths;
                           minimum period at the slice clock pins -6.2 ps
================ ========= =====================================================================================

3. Own checks on T11
====================

``make check`` and ``make check-final-ec_top`` passed (starting utilization 62.9% on the routed netlists, no cell
and no M1 to M6 wire or via in the PLL ring). ``make scan-ec_slice`` passed. ``make flat-timing`` failed (section
10 of the verification document): setup -6.2 ps, hold -48.1 ps in func at SS, insertion 502.7 to 656.6 ps on the
derated ends with 153.9 ps of skew; the forwarded clocks met their limit at +36.1 and +27.6 ps. ``make
scan-ec_top`` and ``make pll-supply`` were not run on T11, the latter since the IR-drop check had not ended.
