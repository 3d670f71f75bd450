..
   ===========================================================================
   43_port_p22.rst : srp_port in the wider core, run P22
   ===========================================================================

###########################################
P22: srp_port in the wider core
###########################################

Run P22 built the partition of the present RTL from an empty build folder
at 83807ea, with ``make NUM_CORES=10 port-place`` and then ``make
NUM_CORES=8 PORT_ROUTE_CORES=8 port-gds``. It took about two hours from
synthesis to GDS. Top trials T21b and T21c ran on views of its clock tree
database, and runs T22a and T22 on views of its final database.

.. image:: img/43_port_p22.png

The picture is P22's routed partition, with the three SRAMs along the west
and east edges.

1. Cause and change
===================

Run P21b's final database filled 56.3% of its core (cells 10,817 um2,
macros 3,511 um2, core 25,442 um2), above the 55.5% that the final
floorplan check accepts. The die is frozen at 110.16 x 238.68 um, and the
core stood 1.296 um inside its west and east edges and 1.08 um inside its
south and north edges. These margins held no ring, strap or pin, and left
851 um2 (3.2%) of the die outside the core. The core now takes the top's
margins of eight sites and two rows (0.432 and 0.54 um), which gives 109.296
x 237.6 um, or 25,969 um2, in the same die.

2. Stages
=========

The stage figures are given below with P21's (SS setup and FF hold in func
mode, flow reports, design area with the SRAMs).

=============================== =============== ===============
Stage                           P21             P22
=============================== =============== ===============
Core                            25,442 um2      25,969 um2
Global placement, utilization   53.8%           52.6%
Detailed placement, area        13,835 um2      13,800 um2
Clock tree, hold buffers        1,293           1,131
Clock tree, area                14,091 um2      14,042 um2
Launch registers to SLVT        689             754
Route stage, setup              -12.0 ps        -2.6 ps
Route stage, hold buffers       61              110
Route stage, area               n/a             14,283 um2
Detailed route, passes          7               6
Routed, extracted setup         -10.7 ps        -16.7 ps
After the threshold ECO, setup  +6.6 ps         +5.0 ps
FF hold, final                  +2.5 ps         +9.3 ps
Final utilization               56.3%           55.0%
=============================== =============== ===============

The detailed route went from 25,572 violations to none in six passes in 33
minutes, at a peak of 27.3 GB, with 551,120 um of wire. The routed ECO
swapped 35 cells. The final database has 85,776 standard cells in 10,772
um2.

3. Final checks
===============

The floorplan and scan check of the final database (``make
check-final-port``) passed::

   NOTE SLVT 12142 of 85776 standard cells (14.2%), not counting 3125 TAPCELL, 396410 FILLER
   NOTE utilization 55.0% (cells 10772 um2 without fill, macros 3511 um2, core 25969 um2), accepted 52.5% to 55.5%
   NOTE chains 2482 2483 2483 2483 flip-flops
   NOTE scan wire 21590 um of 551121 um routed signal wire (3.92%), and 46388 um (8.42%) counting shared nets whole
   PASS check_final on build/srp_port/final.odb

4. Sign-off
===========

``signoff run signoff/srp_port.toml --record -j 4`` and ``signoff run
signoff/srp_port_mbist.toml --record -j 3`` ran side by side on P22's
final database at 89f87c3's partition flow (unchanged since 83807ea),
with the locked limits beside the checkout. Both passed::

   SIGNOFF PASS srp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srp_port-mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the two runs are given below (TT power with each SRAM
at its estimate, slack at the worst corner of any mode).

=============================== ================ ================
Figure                          srp_port         srp_port-mbist
=============================== ================ ================
SS setup (func, capture, mbist) +3.9 ps          +3.9 ps
SS setup (shift)                +4,208.4 ps      +4,208.4 ps
Hold (FF, every mode)           +9.3 ps          +9.3 ps
Power                           41.96 mW         33.38 mW
IR drop, VDD                    0.22%            0.22%
IR drop, VSS                    0.20%            0.20%
Mutants caught                  28 of 30, 20     28 of 30, 20
                                of 20            of 20
Router and DRC violations       0, 0             0, 0
Clock skew at the registers     33.6 ps          33.6 ps
Clock slew at TT                35.2 ps          35.2 ps
=============================== ================ ================

runs/signoff.csv holds these runs' figures. The IR drop rose from P21b's
0.118% and 0.124% but stays within the partition's 0.3% share. The netlist
checks of the final database passed: ``make sim-xcheck-port`` (356
cycles), ``make sim-scan-port`` (four chains of 2,482 and 2,483
flip-flops) and ``make sim-mbist-port`` (a clean run and two injected
faults).
