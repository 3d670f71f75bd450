..
   ===========================================================================
   26_top_t11.rst : srp_top on P14's views, clock tree and global route
   ===========================================================================

###########################################################
T11: srp_top on P14's views, clock tree and global route
###########################################################

Trials T11a to T11d built the top from synthesis through its clock tree
with the views of run P14's final partition database (``make
TOP_THREADS=4 PORT_VIEW_ODB=build/srp_port/final.odb
build/srp_top/9_cts.odb``, four threads, in a scratch checkout). Each
carried the fix that the one before showed. The global route stage was then
run on T11d's tree, and on T10's tree with the clock rules taken off.

.. image:: img/26_top_t11f.png

The picture is T11f's database after the clock tree: the four partitions,
the tag banks in the central column and the south pins (standard cells are
not drawn at this scale).

1. Clock tree
=============

T11a carried the first form of the command-count change (design review,
finding E10). Its accept hold path, -103.5 ps in T10a, was gone, but the
register spread grew to 131.1 ps at SS and 166.5 ps at FF. The slices'
tree ran 623 to 720 ps at SS against the column's 306 to 395 ps, and its
root had been legalised to (404.8, 128.8) um, 120 um north of the south
channel. A query of the leaf nets found the cause::

  ss   94.3 clknet_4_1_0_clk_south   3   622.5   716.9 x 255.0-291.2 y 60.1-256.9
  stray u_egr3_slice.data_skid\[113\]$_DFF_P_ 291.211 256.899
  stray u_egr3_slice.dsc_skid\[37\]$_DFF_P_ 278.467 60.08

Three slice registers with no top pin in their output cone had been placed
on the flip-flop that they feed, and the repeater stage's cone search had
followed the scan input to the chain's next flip-flop in the column. The
fix (commit 94e3cc8) follows functional inputs only and prefers a load
that is itself a slice register. T11c carried it with the final command
count (finding E9), and T11d also moved 24 tie cells beside their loads,
since the egress enables' set pins had been tied from the column across
230 um (499 ps of slew at SS).

The figures after the tree stage's repair are given below.

========================== ============== ============== ============== ============
Figure                     T10a (P13)     T11a           T11d           Limit
========================== ============== ============== ============== ============
Register spread, SS        77.0 ps        131.1 ps       88.9 ps        100 ps
Register spread, FF        63.6 ps        166.5 ps       61.8 ps        100 ps
Slices' tree at SS         499 to 575 ps  623 to 720 ps  485 to 502 ps
SS setup WNS               -103.5 ps      -18.7 ps       0.0 ps
FF setup WNS               n/a            0.0 ps         +11.7 ps
Hold WNS (SS, FF)          +9.5, +10.4    +20.0, -2.0    +29.7, +10.9
Pins over the slew limit   0              4              0
========================== ============== ============== ============== ============

T11d's worst setup path at SS is a half-cycle scan path from
``u_egr3_slice.out_dsc[95]`` into ``scan_lockup_15`` (0.0 ps, the latch
borrowing), then ``egr3_ready`` into the slice (+30.8 ps) and
``ing0_conn[7]`` into the command snoop (+31.1 ps). The top synthesised to
18,704 cells.

2. Global route
===============

Trials T9h and T10a never finished their global route: after each round
of 30 congestion iterations the router dropped one clock net's wide rule
and began again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_slices

The global route stage now takes the rule off the 49 clock nets that
carry it before it routes. On T10's tree the route then ended, after 30
iterations and 98 minutes, with 47,667 overflows and 1,462,613 um of
wire. On T11d's tree, 10 iterations took about 10 minutes and left 33,157
overflows (817,293 um), and the same with no derating of M2 to M5 left
18,098 (805,042 um) in 7 minutes. More iterations made the route longer
and worse, so the stage is cut at 10.

The overflow lay in the south channel between x = 280 and 440 um, under
the egress pins of ports 0 and 1 (overflow by 40 x 20 um region, T11d with
no derating of M2 to M5):

====== ===== ===== ===== ===== ===== ===== =====
y \\ x 200   240   280   320   360   400   440
====== ===== ===== ===== ===== ===== ===== =====
40     0     0     379   12    70    10    0
20     2     0     2378  605   836   455   0
0      25    0     5510  3353  2715  1610  0
====== ===== ===== ===== ===== ===== ===== =====

Of the 400 nets named most often in that region's overflow, 272 were
driven by BUFx3 buffers that repair had put on long scan wires, such as::

  wire11064 (347.652,4.05) from u_egr0_slice.out_data\[15\]$_DFFE_PP_ -> u_egr1_slice.out_dsc\[66\]$_DFFE_PP_/SI
  wire9569 (382.104,9.72) from u_egr3_slice.out_data\[46\]$_DFFE_PP_ -> u_egr1_slice.data_skid\[16\]$_DFF_P_/SI

The top's scan segments were stitched at global placement, in stripes of
the flip-flops' places then, and the repeater stage moved 1,956 slice
registers to the egress pins afterwards, so the chains ran back and forth
between the four ports' slices. The segments are now stitched in the
repeater stage, after the slices have been placed (trial T11e). The same
10 iterations then left 1,517 overflows in 3.5 minutes, and 623 with no
derating of M2 to M5. The derating of 0.15 and the 30 iterations of the
settings are kept, since the cause was the scan wiring.

============================ ============ ============ ============
Global route, 10 iterations  T11d         T11e         Derating
============================ ============ ============ ============
Overflow                     33,157       1,517        0.15
Overflow                     18,098       623          0.0
Wire length (0.15)           817,293 um   n/a
============================ ============ ============ ============

T11e's tree moved the other way. Its stitching ended eight chains in the
slices, and their lockup latches, which hung on the column's tree, drew
its leaves across the south channel::

  clk_column tree at SS: 1748 registers, 442.9 to 569.0 ps, median 462.0 ps
  scan_lockup_14 491.94 6.21 clk net9327 from hold10890

The register spread was 212.2 ps at SS and 236.4 ps at FF. A lockup latch
now joins the tree of the register that launches its segment's last bit
(trial T11f)::

  South channel registers: 1964, root at (397.22, 6.07) um
  clk_column tree at SS: 1740 registers, 308.5 to 387.0 ps, median 318.2 ps
  clk_south tree at SS: 1964 registers, 485.2 to 519.0 ps, median 492.1 ps

============================ ============ ============ ============
After the tree's repair      T11d         T11e         T11f
============================ ============ ============ ============
Register spread, SS          88.9 ps      212.2 ps     88.4 ps
Register spread, FF          61.8 ps      236.4 ps     62.4 ps
SS setup WNS                 0.0 ps       -33.5 ps     +29.5 ps
Hold WNS (SS, FF)            +29.7, +10.9 +24.0, -5.0  +16.0, +10.5
============================ ============ ============ ============

3. Global route of T11f
=======================

The stage took the rule off 30 clock nets and ended its 30 iterations
after 29 minutes::

  Total          8598893       1053128           12.25%             4 /  0 / 116
  Top -13.8 ps from the partitions after global route, 1 stages of 20.0 ps for the registers

Before the stage's repair, SS setup was -1117.0 ps and FF hold -15.1 ps,
and the register spread 100.4 ps at SS and 75.8 ps at FF. The worst paths
run from ``u_config.clr_conn`` to the partitions' clear pins, through an
INVx4 that drives 154.5 fF to the crossings' first repeaters (1,497 ps in
the first repeater). The repeater stage's query walks back from a
partition pin through buffers only, so this inverter, between the register
and the planned chains, was left to repair.

The stage then inserted one delay stage at the registers' head and began
its repair. The repair had not ended after 80 minutes, at the end of the
session, and the run was stopped there, so T11f has no repaired global
route, detailed route or sign-off run. The next run needs the clear-bus
inverter inside its planned chain (the repeater query walks through
buffers only), so that the repair starts from a few hundred picoseconds
rather than 1.1 ns.
