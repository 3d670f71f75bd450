..
   ===========================================================================
   11_top_clock_route.rst : srp_top on the routed partition, clock after route
   ===========================================================================

###############################################################
T3: srp_top on the routed partition's views, clock after route
###############################################################

The top was built with ``make top-final top-gds`` on the views of run P7's
final partition (commit 1356f52 for the clock tree and global route
scripts), 8 threads. Before it, a trial on the placed partition's views
(which carry no tree, so their clk pin loads the top with the whole
ideal clock net) failed at pin placement: with the 110.16 um partition the
die is 522.72 um wide and the ing1 pins overran their stretch by the tracks
skipped beside the M5 straps. The pitch now counts those tracks (commit
5441aa1).

The picture shows the top after detailed placement in this run: the four
partitions, the central column with the tag banks, the 10.8 um south
channel and the power grid over them.

.. image:: img/11_top_place.png

1. Clock tree
=============

After the clock tree the top closed with estimated parasitics (func mode):

========================== ============ ============
Figure                     SS           FF
========================== ============ ============
Setup WNS                  +11.8 ps     +170.2 ps
Hold WNS                   +36.7 ps     +12.7 ps
Top register arrival       400 to 630   226 to 399
Partition register arrival 321 to 424   189 to 252
Spread, top and partitions 309.0 ps     210.1 ps
========================== ============ ============

The balance loop added one delay stage ahead of the top's registers (top
mean 414 ps against 427 ps for the partitions, then 439 against 373). The
partitions' own spread is 67 ps at SS in their timing views, so the 100 ps
target across the hierarchy is lost at the top's own tree.

2. Global route
===============

Global route ended after its 30 iterations with overflow on M6 alone (the
only horizontal layer over the partitions)::

   M6   1829463   202382   11.06%   7 / 0 / 1032

With parasitics from the global route, the top's clock collapsed before any
repair::

   Corner Registers           Early ps   Mean ps   Late ps
   ss     top                    416.5     508.4    1368.9
   ss     u_port2                344.6     377.9     411.2
   ss     skew                  1034.6

   ss  setup WNS   -856.9 ps  TNS  -188381.7 ps
   ss  hold  WNS   -562.2 ps  TNS   -65516.0 ps

The late registers are the crossbar's response registers and the
configuration unit's clear registers for u_port2 and u_port3, which
placement put in the south channel beside those partitions' lookup pins.
Their clock reaches them from the column through one branch. In a first
global route of the tree built before the bank feed change, that branch was
473 um long (63 um on M2, 113 um on M3, 213 um on M7), with two banks'
feeds among its loads, and its far leaf came 517 ps late::

   clkbuf_4_14__f_clk/Y (BUFx12f)   10 loads   79.2 fF   739.4 ps
   clkbuf_leaf_14_clk/Y (BUFx8)      4 loads   10.5 fF  1256.5 ps
   u_xbar.lkp_rsp_entry[247]$_SDFF_PN0_/CLK              1258.8 ps

In this run's tree the banks hang higher up, and a trial global route of
it with the clock restricted to M6 and M7 still took the branch 431 um long
and brought the latest register to 1,143 ps (SS setup -644.9 ps), far from
the tree's estimate. The feeds are therefore not the cause. The cause is the top registers that sit in the south channel,
where the partitions' buses fill the horizontal layers, so their clock
branches detour.

3. Trial T4: top logic kept in the column
=========================================

Global placement now runs with placement blockages over the south channel
and the channels beside the partitions, outside the central column, and
removes them afterwards, so that the port buffers and the repair can still
use the channels (``7_global_place.tcl``). The top's stages 7 to 10 were
run from the same floorplan on the same partition views in a separate build
folder, 4 threads. The figures of both placements are compared below (SS,
func mode, global route figures before repair).

=========================================== ============= =============
Figure                                      T3            Trial
=========================================== ============= =============
Setup WNS after the clock tree              +11.8 ps      -19.3 ps
Top register arrival after the clock tree   400 to 630    461 to 542
Spread, top and partitions, clock tree      309.0 ps      205.9 ps
M6 overflow after global route              1,032         1,021
Top register arrival after global route     417 to 1,369  567 to 787
Spread, top and partitions, global route    1,034.6 ps    437.9 ps
Setup WNS after global route                -856.9 ps     -376.3 ps
Hold WNS after global route                 -562.2 ps     -130.8 ps
=========================================== ============= =============

The top's own registers now lie within 81 ps after the clock tree, and the
collapse after global route is less than half as deep, but the tree still
comes about 120 ps later and 220 ps wider once routed. The balance loop
also stops with the top 99 ps later than the partitions, because its one
delay stage moves both sides. Both remain open, and the change is kept.

With the logic in the column, the latest register after global route is a
configuration register at 787 ps. Its clock path shows that the delay now
sits in the upper levels of the tree, whose nets are light but long and
resistive once routed through the column beside the banks::

   clkbuf_0_clk/Y       (BUFx12f)  56.7 fF   114.1 ps   223.8 ps
   clkbuf_1_1_0_clk/Y   (BUFx12f)  14.2 fF   218.6 ps   442.4 ps
   clkbuf_3_4_0_clk/Y   (BUFx12f)  17.2 fF   160.5 ps   658.9 ps
   clkbuf_leaf_150_clk/Y (BUFx8)   12.5 fF   124.3 ps   835.3 ps

The next step is to keep the upper levels of the top's tree on M6 and M7,
or to lay them out by hand from the clk pin down the column, before the
route is taken further.
