.. ============================================================
.. integration.rst   Notes for chip integration of Doldrums-EC
.. ============================================================

===============================
Doldrums-EC integration notes
===============================

1. Deliverables
===============

The engine is delivered as one hardened block ``ec_top`` with its views. The views are built by ``make handoff``
from a clean checkout and are listed below.

================================== ==================================================================
View                               Content
================================== ==================================================================
GDS                                merged layout of ``ec_top`` with the four slice instances
LEF                                abstract of ``ec_top`` (pins, obstructions, supply pins)
Liberty                            timing model of ``ec_top`` at SS, TT and FF
Netlist                            final Verilog netlist of each level
SPEF                               extracted parasitics of each level, for flat timing
SDC                                constraints of each level and mode
PLL views                          ``ec_pll`` LEF and Liberty written from the PLL's figures
Port budgets                       slice port budgets, in the constraints document
================================== ==================================================================

2. Clocks
=========

The engine takes the 156.25 MHz Ethernet reference on ``ref_clk`` at the centre of the south edge and drives the
core clock out on ``fe_clk`` (south edge, to the front end) and ``tx_clk`` (north edge, to the transport). The
front end and the transport time their ports to those forwarded clocks. The forwarded clocks arrive at their pins
within 200 ps of the mean insertion delay of the engine's flip-flops, which lies between 520 and 640 ps from the
PLL output, the window the neighbours also close to. The port budgets of the write, return and capsule ports are
given against that mean arrival.

``pll_trim`` is sampled on ``ref_clk`` and must meet the Liberty setup and hold of the top's timing model. The
reference clock is asynchronous to the core clock.

3. Resets and start-up
======================

The start-up sequence is below.

1. Hold ``ref_rst_n`` and ``rst_n`` low with ``ref_clk`` running, for at least 4 reference cycles.
2. Release ``ref_rst_n``. The PLL locks after 32 reference cycles in the behavioural model. The core leaves reset
   16 core clock edges after lock once ``rst_n`` is high, and the ports open some cycles later.
3. Write every coefficient profile in use (``COEF_SELECT``, ``COEF_DATA0`` to ``COEF_DATA3``, ``COEF_COMMIT``).
4. Set ``CTRL.ENABLE``.

After a core reset in operation, software sets ``CTRL.ENABLE`` again only once the transport has completed or
cancelled every command issued before the reset and has delivered or discarded their returns. Writes cut short by
the reset are retried as full-stripe writes. Section 7 of the interface specification gives the rules.

4. Sources and targets
======================

The front end keeps one queue for each destination slice and must offer a beat for a ready destination instead of
holding a refused one. Without that, a partial write that waits for old data can hold the write port while the old
data waits behind it on the return port. The transport must discard a capsule that is followed by a ``first`` beat
on the same channel before its ``last``.

5. Power
========

The core supply is VDD and VSS at 0.7 V. The PLL has its own ``VDD_PLL`` and ``VSS_PLL``, which must come from the
dedicated bump cell above the PLL and must not be joined to the core supply on the die.
