.. ============================================================
.. hold_buffers.rst   Hold buffers of slice run 26 and top run T12
.. ============================================================

============================================
Hold buffers of slice run 26 and top run T12
============================================

1. Method
=========

Hold repair names every cell that it adds ``hold`` and a number, whether a plain buffer or an ``HB`` delay cell,
so the routed netlists of slice run 26 and top run T12 hold exactly the 7,024 and 12,235 buffers that the runs
list gives. ``scripts/hold_classes.py`` reads a routed netlist with the SS Liberty views, follows each of these
buffers forward through buffers and inverters to the pins that it drives, and back to the driver of its chain.
Where a chain ends or starts at a logic gate, the gate's cone is followed for up to 12 levels. Each buffer is
counted in the first class that fits, in the order below.

1. Scan enable: an ``SE`` pin of a scan flop.
2. Input port: the chain starts at an input port, or the cone behind it holds a port of a named group. Ports are
   grouped as ``wr_*``, ``rt_*``, ``cap*_ready`` (slice: ``cap_*``, ``cfg_*``) and ``scan_in``, and the rest.
3. Scan shift: an ``SI`` pin.
4. SRAM input pins, clock-gate enables, slice input pins and output ports, in that order.
5. A register's data pin, by the start of the chain or cone: a slice output pin, an SRAM output or a register.

The classes come from the netlists' structure. The timed path through each buffer was not looked up, so a
buffer that serves several endpoints counts once, in the first of their classes. The commands were the
following, from the repository's root.

.. code-block:: text

   python3 scripts/hold_classes.py --netlist build/ec_slice/finish.v --groups "wr_* rt_* cap_* cfg_* scan_in" \
       --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" \
       --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram*.lib" --list build/ec_slice/hold_classes.tsv
   python3 scripts/hold_classes.py --netlist build/ec_top/finish.v \
       --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*" \
       --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram*.lib" --liberty views/ec_pll/ec_pll_ss.lib \
       --liberty build/ec_slice/views/ec_slice_ss.lib --list build/ec_top/hold_classes.tsv

2. Results
==========

The table below gives the buffers of each class, with the number of them that are ``HB`` delay cells. "(none)" marks a class that the level
cannot have.

===================================== ============ ===== ====== =========== ===== ======
Class                                 Slice run 26 Share HB     Top run T12 Share HB
===================================== ============ ===== ====== =========== ===== ======
slice output pin to spine register    (none)             (none) 8,449       69.1% 8,437
scan shift (``SI``)                   299          4.3%  122    2,470       20.2% 2,464
SRAM input pins                       3,619        51.5% 992    45          0.4%  21
register to register                  1,175        16.7% 194    5           0.0%  5
input ports ``wr_*``                  914          13.0% 579    735         6.0%  550
input ports ``rt_*``                  937          13.3% 561    522         4.3%  512
input ports ``cap*_ready``, ``cap_*`` 1            0.0%  1      1           0.0%  1
input ports ``cfg_*``                 16           0.2%  13     (none)            (none)
input ports ``scan_in``               6            0.1%  2      8           0.1%  6
other input ports                     6            0.1%  6      0                 0
output ports                          51           0.7%  0      0                 0
scan enable, clock-gate enables       0                  0      0                 0
slice input pins                      (none)             (none) 0                 0
Total                                 7,024        100%  2,470  12,235      100%  11,996
===================================== ============ ===== ====== =========== ===== ======

The script printed the following for the top.

.. code-block:: text

   build/ec_top/finish.v: 12235 hold buffers
     class                             buffers   share  delay cells
     register from slice output pin       8449   69.1%         8437
     scan shift (SI)                      2470   20.2%         2464
     input port wr_*                       735    6.0%          550
     input port rt_*                       522    4.3%          512

3. Largest classes
==================

At the top, 8,449 buffers sit between the slices' output pins and the spine registers that capture them, 7,952 of
them on ``cap_data`` and 442 on ``cfg_rdata``. That is about four delay cells for each of the 2,048 capsule data
bits. Without derates, the first capsule stations (``u_station_cap_*.stage[1]``) are clocked at a mean of
596.1 ps and the slices' ``cap_data`` registers at 562.6 ps, so capture comes 33.5 ps after launch. The derates
on the part of the tree that the two do not share and the repair's hold margin come on top. The likely cause is
this offset between the spine's leaves and the slices' leaves, with the stations placed at the slice pins.
Bringing the spine's leaves, or the capsule stations alone, toward the slices' arrival should remove most of the
class.

The top's next class is 2,470 buffers on scan shift paths, 2,221 of them inside ``u_merge0`` and ``u_merge1``. In
2,437 of them the launching and the capturing flop hang on different leaf buffers. The top's chains are stitched
by location after placement and are not stitched again in clock-tree order after the tree, as the slice's are,
so neighbours in a chain share little of the tree. Restitching the top's chains should cut this class, as it did
in the slice (Slice clock tree and hold buffer count, section 3).

In the slice, 3,619 buffers sit ahead of SRAM inputs, 3,495 of them on ``wd_in`` and 3,449 behind the
``wdata`` registers of the parity banks, each of which drives the write data of two banks. The SRAM view asks
50 ps of hold on every input at every corner, which a short path from a ``wdata`` register cannot give, so 1,686
of the 2,048 registers have a chain of about two buffers. The slice's input ports take 1,851 buffers (``wr_*`` and
``rt_*``). Every input is registered at its pin against a minimum input delay of 0 from the mean clock arrival,
so the derated difference between the reference register's early latency and the input register's late latency
is repaired on each of the 1,024 data bits. Register-to-register paths take 1,175.

4. Not checked
==============

Buffers that setup repair added or resized to keep hold carry other names and are not counted. The classes were
not compared against the timed paths through each buffer, and the causes above are inferred from the clock
arrivals of the flat timing run and the netlists, not tried in a layout run.
