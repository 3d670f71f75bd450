..
   ===========================================================================
   47_port_p24.rst : srp_port with the early-break error count mended
   ===========================================================================

#####################################################
P24: srp_port with the early-break error count mended
#####################################################

Run P24 built the partition from an empty build folder on the RTL of
ab3115e, with ``make NUM_CORES=10 PORT_ROUTE_CORES=8 port-gds``, on P23's
flow and floorplan. It is the partition of top run T25.

.. image:: img/47_port_p24.png

The picture is P24's routed partition.

1. Cause and change
===================

A fragment end off the word grid in word 1 or 2 of an RPC header, beside
the first word of the next record in the same beat, counted no error when
the broken record's word 0 also came in that beat. The extractor judged
such an early break on the walk ahead of the beat, which was the record
before's and had ended. The delineator now flags a break of a record whose
first word is in the beat (``break_started``), and the extractor counts it
on the record's own walk. The errors run gained 576 placements of such a
break on every port, and it failed before the change (port 0's ERR 895
against 905, ten short on every port) and passes after it at two, three
and four field-extract slots.

2. Stages
=========

The figures below are the flow's reports in func mode (SS setup, FF hold).

=============================== =============== ===============
Stage                           P23             P24
=============================== =============== ===============
Cells at synthesis              74,416          74,392
Detailed placement, SS setup    n/a             -13.4 ps
Clock tree, SS setup            n/a             -18.4 ps
Global route, SS setup          n/a             -3.5 ps
Detailed route passes           6               7
Violations after the first      20,009          25,245
Routed ECO, cells swapped       36              3
Final, SS setup                 +5.0 ps         +5.1 ps
Final, FF hold                  +9.3 ps         +6.4 ps
Final utilization               55.0%           54.6%
=============================== =============== ===============

The detailed route ended with no violation (25,245, 4,071, 3,266, 123, 9,
1 and 0 after its seven passes). The routed ECO found SS setup at -9.7 ps
and swapped three cells.

3. Final checks
===============

The floorplan and scan check of the final database (``make
check-final-port``) passed::

   NOTE SLVT 12265 of 84703 standard cells (14.5%), not counting 3125 TAPCELL, 400474 FILLER
   NOTE utilization 54.6% (cells 10657 um2 without fill, macros 3511 um2, core 25969 um2), accepted 52.5% to 55.5%
   NOTE chains 2483 2483 2483 2483 flip-flops
   NOTE scan wire 21294 um of 546344 um routed signal wire (3.90%), and 43833 um (8.02%) counting shared nets whole
   PASS check_final on build/srp_port/final.odb

``make sim-xcheck-port`` (356 cycles), ``make sim-scan-port`` (four chains
of 2,483 flip-flops) and ``make sim-mbist-port`` (a clean run and two
injected faults) passed on the final netlist.

4. Sign-off
===========

``signoff run signoff/srp_port.toml --record -j 4`` and ``signoff run
signoff/srp_port_mbist.toml --record -j 3`` ran side by side on P24's
final database, with the locked limits beside the checkout::

   SIGNOFF PASS srp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srp_port-mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given below (TT power with each SRAM at its estimate,
slack at the worst corner of any mode).

=============================== ================ ================
Figure                          srp_port         srp_port-mbist
=============================== ================ ================
SS setup                        +5.1 ps          +5.1 ps
Hold (FF)                       +6.4 ps          +6.4 ps
Port skew                       40.2 ps          40.2 ps
IR drop, VDD                    0.26%            0.26%
Power                           41.91 mW         33.42 mW
Cells at synthesis              74,392           74,392
=============================== ================ ================

runs/signoff.csv holds these runs' figures. The IR drop stays within the
partition's 0.3% share (P23: 0.22%).
