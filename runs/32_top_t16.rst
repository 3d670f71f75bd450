..
   ===========================================================================
   32_top_t16.rst : srp_top, crossing trunks over the partitions
   ===========================================================================

###################################################
T16: crossing trunks east of the column over M6
###################################################

Trial T16 took the top from the floorplan through the first route of the
global route stage in a scratch checkout of 48327f8's change, at the
default four threads, on the partition views of release run REL1. It was
stopped in the stage's first repair round.

1. Cause
========

Release run REL1's detailed route stalled at 14,299 violations after eight
passes. In the report written after its fifth pass, 12,634 of the 14,851
violations lay between x = 290 and 325 um and below y = 12 um, that is in
the south channel under u_port2's ingress pins, where egr0's pins and
slice stand too::

   violation type: Short          1504 on M2, 1412 on M4, 751 on M3
   violation type: Lef58EolKeepOut 2930 on M4, 1239 on M2, 1174 on M3
   x 290 to 325 um, y 0 to 12 um: 12,634 markers

The nets in those markers were mostly ``ing3_data`` (2,030), the
``part_egr_data`` and ``part_dsc`` buses of u_port0 and u_port1 (2,457) and
``crossing_ing2_data`` (1,303). The repeater stage ran every crossing along
the middle of the south channel, so 329 of its BUFx12f repeaters stood
between x = 290 and 330 um beside egr0's slice, and the buses between them
ran on M2 to M4 at 46 to 20 ohm/um. The cells in the channel there filled 75
to 101% of each 10 x 5 um bin, and the last repeater of ``ing3_data[42]`` took
238 ps to drive 101 um to u_port3.

2. Change
=========

A crossing whose path reaches east of the column now runs along the south
channel only west of the column, rises in the column's west part and
continues on M6 over the partitions' south rows. Its level is one of 13,
2.16 um apart from the partitions' halo up, taken in turn, and a load in the
south channel takes the lowest. Repeaters stand where the path meets the
column or a plain channel, at most 120 um apart, as before. The command
count's registers (``u_config.outstanding``) stand by egr0's descriptor pins
on the slices' clock tree, with their next state.

3. Result
=========

============================== =============== ===============
srp_top                        REL1            T16
============================== =============== ===============
Crossing repeaters             1,440           1,786
Longest span                   120 um          120 um
After the tree, SS setup       +29.5 ps        -26.6 ps
First route overflow           129             34
Before repair, SS setup WNS    -288.7 ps       -338.5 ps
Before repair, SS setup TNS    -12,169 ps      -33,692 ps
Before repair, FF hold         -14.0 ps        -80.2 ps
Register spread, SS and FF     102.5, 87.3 ps  145.9, 127.0 ps
============================== =============== ===============

The overflow fell from 129 to 34, all but five of them on M6 over u_port2's
west rows, where the trunks pass the column's east edge. After the tree the
worst path was the count's register, now by egr0's pins, to the ``ing0_ready``
pin (-26.6 ps), 300 um away.

The timing before repair was worse, and the cause was the clock. After the
tree the slices' registers lay within the top's spread, but after global
route they came about 100 ps after the column's::

   u_egr0_slice.in_ready   capture clock 608.5 ps at SS
   u_config.snoop_valid    capture clock 435.3 ps at SS

A five-iteration route of the same database gave the slices 482 to 500 ps
and ``snoop_valid`` 470 ps, so the congestion iterations made the
difference. The slices' tree is fed from the clk pin down the column and
east along the south channel. Routed, the feed's last two spans took 142
and 160 um for 100 and 98 um placed, over M6 above u_port2's west rows,
where the trunks now run. The hold repair of the first round ran for more
than 20 minutes on the 28.5 ns of FF hold misses and was stopped.

4. Fix
======

The slices' feed now runs from their root along the south channel to the
nearest gap between partitions (the channel between u_port2 and u_port3),
up it on the vertical layers, and along the north channel to the clk pin
(commit bf58e33), clear of the trunks. It was built into release run REL2.

.. image:: img/32_top_t16.png

The picture shows T16's placement after the clock tree from x = 180 to
420 um and y = 0 to 60 um: u_port1 (left), the column with the crossing
repeaters along its east edge, u_port2, and the south channel with the
slices at the bottom.
