..
   ===========================================================================
   34_top_t17.rst : srp_top, crossing band levels by reach
   ===========================================================================

################################################
T17: crossing band levels chosen by their reach
################################################

Trial T17 took the top from synthesis through its global route stage in a
scratch checkout of commit 9d91b8b's flow, at four threads, on partition
views written from a rebuild of commit 257809d's partition (the machine had
been replaced, and the partition RTL of 6a9fde4 was not laid out
yet). The change did not improve setup, so the flow went back to REL2's
band in 6ce4c7e, and only the route stage's level_split proc was kept.

.. image:: img/34_top_t17.png

The picture shows x = 180 to 520 um and y = 0 to 140 um of T17's route
stage: the column with its four banks, u_port2 and u_port3.

1. Cause
========

In release run REL2 every crossing east of the column ran on one of 13 M6
levels in a band 28 um high over the partitions' south rows. The first
route left 96 of its 113 overflows on M6 over u_port2's west rows, and
global route took ``ing3_data`` round them (the last span of
``ing3_data[78]`` drove 71.8 fF), which left SS setup at -180.2 ps.

2. Change
=========

Each band path took the lowest free level, at 15 paths a level, from which
its east end was still within one 120 um span of the last repeater site
west of it, counting the drop from the level. Paths were served in order of
their highest such level. The crossings rose in the 24 um gap between the
two bank columns rather than beside u_port1, whose banks' halos took the
repeaters of the rise above y = 88 um, and no repeater stood on a bank or
its halo. A first version left spans of 135 um on ``ing3_data``, because
the east banks hide the column's sites beside u_port2 between y = 88 and
178 um. Paths that run on to the channel east of u_port2 were then kept
below the east banks.

3. Result
=========

The repeater stage reported::

   Band paths: 838 on 38 levels up to y = 97.54 um, 35 levels over 15 paths
   Repeaters inserted: 2121, of them beside a top gate driving both sides: 24
   Longest span: 120.0 um

The figures of the stages are given below, with REL2's at commit e51d96a
(two global routes of one tree database gave the two figures before
repair).

============================== =============== ===============
srp_top, SS unless named       REL2            T17
============================== =============== ===============
Crossing repeaters             1,786           2,121
After the tree, SS setup       n/a             -47.2 ps
First route overflow           113             26
Before repair, SS setup WNS    -190.3, -284.7  -232.0 ps
After round 1, SS setup WNS    -243.7 ps       -373.4 ps
After the stage, SS setup WNS  -180.2 ps       -410.4 ps
After the stage, SS setup TNS  -5,674 ps       -13,853 ps
After the stage, FF setup WNS  +39.4 ps        -135.4 ps
Hold WNS, SS and FF            +19.6, +10.9 ps +17.0, +12.9 ps
Pins over the slew limit       40              105
Register spread, SS and FF     109.6, 85.4 ps  92.9, 61.8 ps
Overflow after repair          0               0
============================== =============== ===============

The ten worst paths all end at u_port3's ``ing_data`` pins. On the worst,
``ing3_data[39]``, a BUFx24 that repair put on the band drives 76.0 fF,
and the next repeater's input arrives 285.7 ps later::

     1   76.0   19.3   35.0 1394.0 v wire10472/Y (BUFx24_ASAP7_75t_L)
     1   13.1   37.6  285.7 1679.7 v crossing_ing3_data_39__723/Y (BUFx12f_ASAP7_75t_L)
                             -410.4   slack (VIOLATED)

59 of the 105 slews over the limit are on ``ing3_data`` repeaters (worst
653.8 ps). All paths past u_port2 had to share the levels below the east
banks (17.6 to 85 um, 31 levels), and the paths whose east end lies under
u_port2 filled the same levels first wherever their reach was short, so
35 of the 38 levels held more than 15 paths and ``ing3_data`` was again
detoured, now on the span between the column and the channel beside
u_port3.

4. Next
=======

The M6 tracks over the partitions are not the only limit. Below the east
banks the band holds about 465 paths at 15 a level, and ``ing3``'s bus and
u_port3's lookup, clear, event and test nets must all pass there. A rise in the channel between u_port2 and u_port3 for the crossings
bound for u_port3, or a bank column placed higher in the column, would let
those paths use levels above the banks. Detailed routing, the partition's
new RTL and the release were not run in T17.
