..
   ===========================================================================
   R09-top-route.rst : top-level clock tree, routing and GDS
   ===========================================================================

R09 to R13: top clock tree, routing and GDS
===========================================

1. Clock tree
-------------

The ``clk`` port at the west end of the spine drives one tree. Its trunk
runs to the four root gates ``u_root_gate0`` to ``u_root_gate3`` at the
spine centre, and each gate drives a branch to its partition's clock pin.
The top's own registers, its clock gate and its three SRAMs hang on the same
tree. The tree builder reads each partition's clock-pin-to-register insertion
(``max_clock_tree_path`` of its timing view) and delays the top's registers
to match, so both levels' registers are clocked at about one arrival. Every
level of the tree drives at most 8 pins. ``rclk`` has a tree of its own
(81 sinks, 15 buffers, 5.5 ps of skew).

The arrivals of run R12 at the slow corner after the tree, against the
planned split, are listed below. The partition's own insertion is read from
its routed view at the slew seen at its pin (0.09 ns).

=============================  ===============  ============
Part of the path               Measured (ns)    Planned (ns)
=============================  ===============  ============
Trunk, port to root gate CLK   0.468            1.0
Root gate, CLK to GCLK         0.15 to 0.19     0.3
Branch, GCLK to partition pin  0.40 to 0.49     0.6
Partition pin                  1.049 to 1.115   1.9
Partition's own tree           0.93             2.2
Partition registers, flat      1.98 to 2.05     4.1
Top registers and SRAMs        1.328 to 2.087   4.1
=============================  ===============  ============

The top's registers arrive at 2.031 ns on average, within 0.05 ns of the
partitions' registers. Flat insertion is therefore about 2.1 ns at the
slow corner, against the limit of 5.1 ns. Sign-off, with its maximum RC
and derates, gives the top's own registers a latency of 2.25 ns (run S04).

In runs R09 to R11 the tree was built with its skew bounded to 0.15 ns, and
the top's registers then arrived between 1.947 and 2.080 ns. That bound is
an option of the router's own tree builder, not of OpenROAD, whose commands
the layout scripts keep to. Without it the builder clocks some registers up
to 0.7 ns early, and the worst setup slack after the tree fell from +0.87
to +0.49 ns.

2. Antenna diodes at the partitions
-----------------------------------

The partition's abstract carries no antenna areas, so the router sees
neither the gates behind a partition input nor the gates that a partition
output drives. Before global routing, ``route.tcl`` places an
``sg13g2_antennanp`` on every partition input net beside its pin, and on
every partition output net beside each cell that it drives (664 diodes for
the four instances). The sample pins lie on the partitions' west edges,
where there are no rows, so their diodes stand at the west end of the
spine near the drivers.

Sign-off's antenna check reads the router's view, which cannot see these
nets. The kit's antenna deck was therefore also run on the GDS of R12, in a
stricter copy in which only a diode on the net itself protects its gates.
It found no marker in any of its 31 rules (19 minutes).

3. Global routing
-----------------

Run R09 routed the clocked top globally with the capacity cuts that serve
large IHP blocks (0.65 on Metal2, 0.50 on Metal3, 0.15 above). It ended
1,967 tracks over the cut capacity on 1,531 gcell edges, with free tracks
on all of them::

    Metal2          135699         56759           41.83%             0 /  7 / 937
    TopMetal1        28451          6708           23.58%             0 /  1 / 417
    [INFO GRT-9011] Tightest area (1353.6, 1195.2) (1382.4, 1224.0) um: 128%

The overflow lay at the spine centre, where the root gates sit and the
spine's two halves meet, and under the SRAM pins. The settings below were
tried at global routing on the clocked database of R10. Routing takes
about 22% of all tracks, so no cut was kept, and every later run routed with
no overflow.

======  ======  ===========  ==================
Metal2  Metal3  Metal4 to    Overflow over the
                TopMetal1    cut capacity
======  ======  ===========  ==================
0.65    0.50    0.15         1,967
0.45    0.35    0.15         442
0.30    0.25    0.15         310
0.20    0.05    0.05         49
0       0       0            0
======  ======  ===========  ==================

Detailed routing then ended with no violation in every run, within about
three minutes. In R12 the repair on global routes found 58 antenna
violations and the router 94 more, which it cured with 93 jumpers, and
``check_antennas`` found none after routing. The ECO
stage reruns setup, hold and limit repair on the routed database with
extracted parasitics and routes only the nets that it changed.

4. Port buffers
---------------

Sign-off's quick groups on R10 (timing and layout) passed but for one item::

    FAIL  electrical   18 of 19 items passed, 316 s
            fail port_buffers: 32 ports meet logic with no buffer or pad
            between: reg_addr[3], reg_addr[4], reg_addr[5], reg_addr[8],
            reg_wdata[10] and 27 more

``buffer_ports`` had buffered these register port inputs, and
timing-driven global placement took the buffers out again. It also leaves
out the scan inputs, which are under case analysis, and the chains take
over the scan outputs after placement. From R11 on, ``global.tcl`` adds a
buffer to every port that lacks one after the chains are stitched (33 were
added) and marks all port buffers dont_touch.

5. Limit margins
----------------

The whole sign-off of R12 (run S04) found one slew and one capacitance
above their limits at the slow corner::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_users/u_mem/A_DIN[35] 0.7457 ns (at most 0.5952)
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst port_buffer7844/X 309.9 fF (at most 300)

Sign-off times the slow corner with the nominal extraction's capacitance
times 1.12, while the flow repairs on the nominal extraction, so both nets
met their limits in the flow. The second is the buffer of a top scan input,
which runs from the west edge to the first flip-flop of its chain. From R13
on, limit repair in the route and ECO stages keeps 20% below every slew and
capacitance limit (``repair_design -slew_margin 20 -cap_margin 20``). The
scan input net then got a buffer of its own, and the slew at
``A_DIN[35]`` fell to 0.19 ns in the flow's timing.

6. GDS
------

``make gds-demod_top`` streams the ECO's DEF with KLayout, fills the kit's
cells and the two SRAM types from the kit's GDS, and copies the partition's
own GDS into ``demod_ant``. The partition's copies of kit cells are mapped
onto the top's cells of the same name, and its via cells keep a
``demod_ant_`` prefix. The two-port SRAM that only the partition uses is
taken from the kit's GDS.

7. Figures
----------

The figures of the five runs follow. Slack is from the flow's own
extraction at nominal RC, with both corners loaded.

==========================  ==========  =========  =========  =========  =========
Figure                      R09         R10        R11        R12        R13
==========================  ==========  =========  =========  =========  =========
Partition views             placed      routed     routed     routed     routed
Tree skew bounded           0.15 ns     0.15 ns    0.15 ns    no         no
Port buffers kept           no          no         yes        yes        yes
Limit margin                0           0          0          0          20%
Stage reached               route       GDS        GDS        GDS        GDS
Overflow (tracks)           1,967       0          0          0          0
Router violations           0           0          0          0          0
Setup WNS (ns), route       +0.481      +0.905     +0.890     +0.632     +0.542
Hold WNS (ns), route        +0.041      +0.060     +0.051     +0.068     +0.061
Hold WNS (ns), after ECO    --          +0.085     +0.066     +0.078     +0.072
Nets rerouted by the ECO    --          320        626        191        207
==========================  ==========  =========  =========  =========  =========

Not checked in these runs: flat timing of both levels with extracted
parasitics, since sign-off times the partitions by their Liberty views, and
the stricter antenna deck on the GDS of R13.
