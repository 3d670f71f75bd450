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
levels came 200 to 300 ps late once routed. After global placement, glue
that lies only between one top port and a partition pin now goes beside
that port (919 cells), and every other cell outside the column goes to the
column's nearer edge (237 cells, registers among them). The clk pin drives one buffer, which feeds the register tree and a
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
tree paths of its timing views, which put its registers about 90 ps early
at SS, so the flat spread is wider (section 5).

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

5. Sign-off and own checks
==========================

The whole ``signoff run`` of srp_top and of its mbist power variant ran
on this database (4 and 3 jobs). Both fail the checks below, and every
failure has its row in ``signoff/pending``::

   OPEN  electrical   13 of 25 items passed
         fail slew/func/SS: 166 pins over; worst _11563_/A2 1.098 ns (at most 0.32)
   OPEN  slack        78 of 96 items passed
         fail setup/func/SS: -0.082119 ns, egr0_dsc_ready to u_port0/egr_dsc_ready
         fail output_setup/func/SS: -0.090478 ns, u_port0/egr_dsc[89] to egr0_dsc[89]
         fail hold/func/SS: -0.030161 ns, scan_in[2] to u_xbar.lkp_rsp_entry[122]/SI
         fail output_setup/capture/SS: -0.13155 ns, rst_n to ing0_ready
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.1613 % (at most 1.8), 22.1 mV at u_port3 (465.468, 130.14)
         fail drop/VSS: 2.9823 % (at most 1.8), 20.9 mV at u_port0 (57.036, 130.137)

Both whole runs end ``SIGNOFF FAIL`` (23 passed; failed: equiv, rtl, ir;
open: slack, electrical, levels); the mbist run reads 130.6 mW. Their rtl and equiv checks
stopped at once, because the configuration listed the partitions' scan
inputs as inserted ports, which names no port of the netlist. With that
entry removed, the two checks alone fail on those 16 block pins, which the
top's lockup latches feed, and rtl also on egr0_dsc[95], behind a register
that synthesis removed (``signoff/pending``). The figures of the run are in
``runs/signoff.csv``.

Both runs pass lock, design, size, structure, crossings, grid, bench,
placement, power, coverage, macros, parasitics, corners, routing, lvs,
exceptions, clocks, constrained, sdc, gatesim, mutants and drc (72 and
95 minutes). Sign-off times the partitions by their Liberty views.

The project's own checks on the final netlists and databases gave the
following results.

================== ======== ==============================================
Check              Result   Figures
================== ======== ==============================================
check-final-top    pass     scan wire 2.63%, channels 7.78 um, 16 chains
                            of 2,570 to 2,572 flip-flops
sim-scan-top       pass     16 chains shifted through the lockup latches
sim-xcheck-top     pass     922 cycles, no unknown control output
sim-mbist-top      pass     16 memories pass clean; 3 injected faults
                            (u_port0 state, u_port2 header B, tag bank 1)
                            each fail their own memory only
check-flat-timing  fail     SS setup -284.2 ps (TNS -141.1 ns), FF setup
                            -93.7 ps, hold met (+34.6 ps SS, +3.2 ps FF)
check-clock-skew   fail     flat spread 159.6 ps at SS, 102.9 ps at FF
================== ======== ==============================================

Flat timing and flat skew disagree with the top's own figures because the
partition's registers, timed flat from both netlists and every copy's
parasitics, are clocked at 420 to 490 ps at SS, while the views' clock
tree paths (160 to 227 ps beyond the clk pin) put them at 320 to 390 ps.
The partition's own final report gives 258 to 375 ps beyond its clk pin,
which matches the flat figure. The top's tree was balanced to the views,
so its registers are about 90 ps early at SS. The balance has to take the
partition's latency from its own timing rather than from the views' clock
tree paths.
