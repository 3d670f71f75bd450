..
   ===========================================================================
   30_release_rel1.rst : release run REL1, make signoff from a clean checkout
   ===========================================================================

#######################################################
REL1: release run from a clean checkout
#######################################################

Release run REL1 is ``make -j3 NUM_CORES=10 PORT_ROUTE_CORES=10 signoff``
in a fresh clone of main with an empty build folder. It rebuilt and signed
off the partition, and took the top through its global route stage into
detailed routing, which was stopped unfinished at the session's end. No
top sign-off run, top hand-off view or own check was made, so REL1 is not a
release and v1.0 is not tagged.

1. Course of the run
====================

The clone was made at b12a156, and ``make NUM_CORES=10
PORT_ROUTE_CORES=10 port-gds`` built the partition from synthesis to GDS in
1 h 30 min (03:41 to 05:11 UTC). The checkout was then advanced to 611da11,
in which each sign-off configuration waits only for its own level's final
files, and ``make -j3 ... signoff`` was started. Its first try stopped in
the top's synthesis::

  ERROR: File `build/srp_top/orfs/results/asap7/srp_top/base/1_1_yosys_canonicalize.rtlil' not found or is a directory

The flow's make had run ``do-yosys-canonicalize`` and ``do-yosys`` side by
side under the inherited job server. Since b218cc9 every call of the
flow's make runs one job at a time. The checkout was advanced to b218cc9,
the sign-off and hand-off folders were removed, and the same command was
started again at 05:32. Make found every partition stage up to date by
content and went on with the partition's sign-off runs beside the top's
flow.

2. Partition
============

The partition's final DEF and netlist are byte-identical to those of runs
P14 and P15, so the layout picture of P14's record stands for it. Its
detailed route took 28 min 55 s with a peak of 27.4 GB and ended with no
violation. Both sign-off configurations passed:

===================================== ================ ================
Figure (signoff 1.6d)                 srp_port         srp_port-mbist
===================================== ================ ================
Verdict                               SIGNOFF PASS     SIGNOFF PASS
Checks passed                         28               28
SS setup WNS, every mode              +1.0 ps          +1.0 ps
Hold WNS, every mode (SS)             +3.8 ps          +3.8 ps
Power                                 36.91 mW         28.66 mW
IR drop (VDD)                         0.115%           0.103%
Placed cells, utilization             81,282, 54.7%    81,282, 54.7%
Clock skew, port skew                 58.1, 13.8 ps    58.1, 13.8 ps
===================================== ================ ================

The checkout had no locked limits beside it, so both runs gave the lock
check as not applicable. With the locked limits placed beside the
checkout, ``signoff run ... --only lock`` passed for both configurations
(2 of 2 and 1 of 1 items). The partition's hand-off views (GDS, netlist,
LEF, Liberty and SPEF at SS, TT and FF, and the SDC of each mode) were
written.

3. Top
======

The top's stages gave the same figures as trials T12a to T12e up to the
clock tree: 1,173 crossing nets with 1,440 repeaters, SS setup -54.5 ps
after the repeater stage, and after the tree +29.5 ps setup, +15.7 and
+10.5 ps hold and a register spread of 88.4 and 62.6 ps. The global route
stage (M2 to M5 derated by 0.15, two repair rounds) ran from 05:58 to
06:58:

============================== =============== =============== ===============
SS unless named                Before repair   After round 1   After round 2
============================== =============== =============== ===============
Setup WNS                      -288.7 ps       -159.5 ps       -232.3 ps
Setup TNS                      -12,169 ps      -7,487 ps       -805 ps
FF setup WNS                   +104.6 ps       +38.7 ps        -35.5 ps
Hold WNS (SS, FF)              -10.3, -14.0 ps +17.2, +8.7 ps  +17.2, +14.0 ps
Register spread (SS, FF)       102.5, 87.3 ps  n/a             99.7, 70.8 ps
Overflow                       129             0               0
============================== =============== =============== ===============

The worst paths after the stage::

  -232.3 egr0_dsc_ready -> u_config.outstanding[1]
  -178.7 ing3_data[42] -> u_port3
  -142.4 u_xbar.lkp_req_ready[2] -> u_port2
   -99.1 u_xbar.lkp_req_ready[3] -> u_port3
   -44.5 ing3_valid -> u_port3

On the worst, the next state of the command count stands beside egr0's
pins, where the repeater stage puts every gate after an egress input, and
drives 44.8, 49.9 and 21.0 fF of wire back to its register in the column
(204.9 and 139.8 ps in two stages). Trial T15 left such gates where
global placement put them, which was beside the pins as well, and the path
kept its shape (``runs/31_top_t15.rst``). 73 pins were over the slew limit, 10
of them the first repeaters of ``part_dsc`` crossings and 10 of
``lkp_rsp_entry`` crossings (worst 653.6 ps).

The detailed route at ten threads started at 06:58 and reduced its
violations more steadily than T12d's and T12e's at no derating:

========== =========== ===========
Pass       REL1        T12d
========== =========== ===========
0          45,059      51,816
1          24,267      35,125
2          22,391      33,890
3          17,469      stopped
4          15,928
5          14,851
6          14,486
7          14,299
========== =========== ===========

After pass 3 each pass took about ten minutes and removed 1 to 9% of the
violations, mostly shorts and end-of-line keep-outs on M2 to M4, so the
route was not going to end within the session.

4. Not run
==========

The top's detailed route was stopped after its eighth pass (08:46 UTC),
to leave the session's last hour to the CI rehearsal and the records, so
the top's ECO, final
stage, GDS, hand-off views and both sign-off runs, the own checks and
``signoff run --release`` were not run. The partition's own floorplan and
scan check passed on the same final database in the main build folder
(``make check-final-port``: utilization 54.7%, SLVT 12.7%, scan wire
3.84%, chains of 2,485 and 2,486 flip-flops).

.. image:: img/30_release_rel1.png

The picture is REL1's top after the global route stage: the four
partitions, the column with the four tag banks, and the south pins.
