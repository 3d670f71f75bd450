..
   ===========================================================================
   12_top_routed.rst : srp_top routed to GDS on the routed partition
   ===========================================================================

##############################################
T5: srp_top routed to GDS on the partition P7
##############################################

The top was built with ``make top-final top-gds`` on the views of run P7's
final partition, 8 threads, with the stage scripts of commit 79e7f9c. Its
global route stage was run once in a separate build folder with
resistance-aware layer assignment and once in the main build without it,
from the same clock tree database. The better one was kept and its script
committed, and the main build went on from its database. Detailed route
took 28 minutes (peak 14.1 GB) and left no DRC marker.

.. image:: img/12_top_final.png

1. Clock tree
=============

In run T4 the tree builder's sink region was stretched 190 um west by the
command snoop registers that the placer had left over the channel
blockages, so its root buffer landed outside the column and the upper
levels came 200 to 300 ps late once routed. Global placement now leaves
no cell outside the column. Glue between a top port and a partition pin
goes beside its port, and every other cell outside the column goes to the
column's nearer edge (53 registers in all, 919 glue cells, 237 other
cells). The clk pin drives one buffer, which feeds the register tree and a
partition feed built as a pair of equal branches, and the balance loop adds
a delay stage only while the gap exceeds half of the last stage. It added
three stages ahead of the top's registers.

The register arrivals across top and partitions, at each step, are given
in the following table (SS and FF, func mode).

=============================== ============ ============
Figure                          SS           FF
=============================== ============ ============
Spread after the clock tree     78.5 ps      48.5 ps
Spread after global route       77.4 ps      not read
Spread, final (extracted)       79.4 ps      42.0 ps
Top registers, final            330 to 400   181 to 221
Partition registers, final      320 to 390   179 to 214
=============================== ============ ============

The spread is within the 100 ps target at both corners on the top's own
reports. The partition's figures come from the minimum and maximum clock
tree paths of its timing views.

2. Global route
===============

With its stock layer assignment, global route put the buses between the
west partitions and the east pins (and the reverse) on M2 to M4 in the
10.8 um south channel. Resistance-aware assignment moved them to M6 and M7
over the partitions, at the cost of more overflow on M6, which the
detailed router cleared. Both runs are compared below (SS, func mode).

======================================== ============= ================
Figure                                   Stock         Resistance-aware
======================================== ============= ================
M6 overflow after the first route        698           1,305
Setup WNS before repair                  -361.4 ps     -242.7 ps
Setup WNS after repair                   -310.6 ps     -111.3 ps
Setup TNS after repair                   -48,282 ps    -1,429 ps
Hold WNS after repair                    +2.8 ps       -27.9 ps
======================================== ============= ================

The stage's first run stopped at the incremental route after repair
(GRT-0116), because ``global_route -end_incremental`` clears the
``-allow_congestion`` flag unless it is given again. It is now given.

3. Final timing
===============

The final database, extracted with the platform's rules, gives the
following figures in func mode.

=================== ============ ============
Figure              SS           FF
=================== ============ ============
Setup WNS           -91.7 ps     +66.7 ps
Setup TNS           -1,227 ps    0
Hold WNS            -30.4 ps     -6.5 ps
Slew over 320 ps    166 pins     not read
=================== ============ ============

The worst setup paths run from u_port0 and u_port1 to the egress ports
(egr0_dsc[89] -91.7 ps, egr1_dsc[56] -82.7 ps), from egr0_dsc_ready into
u_port0 (-80.9 ps), and from ing0_valid to the configuration unit's
outstanding count (-69.9 ps). The partition's egress clock-to-output is
about 400 ps at SS, which leaves the top about 240 ps for buses up to
300 um long. The hold misses are scan inputs into top scan flip-flops
(scan_in[2] to u_xbar.lkp_rsp_entry[122], -30.4 ps at SS).

The slew misses were not seen at global route. The worst are partition
output pins that drive long unbuffered wires to the configuration unit's
glue (port0_dsc[4] at _11563_/A2, 1,097 ps) and input port buffers that
drive the crossing buses (input4786, 470 ps). Both need repair on the
routed database, which has no stage yet at the top.

4. Not done in this run
=======================

No repair runs on the routed and extracted database, at either level. A
trial of that stage on the partition (repair on extracted parasitics,
then every signal wire removed and the block routed again from the
guides) reached 40% of the first detailed route pass at 26.5 GB and was
stopped when the top's sign-off runs started, since together they left
under 5 GB free. An earlier version that kept the untouched wires grew by
about 1 GB for each percent of its first pass and was stopped at 20 GB.
