..
   ===========================================================================
   45_port_p23.rst : srp_port rebuilt with the SDC read after extraction
   ===========================================================================

#################################################
P23: srp_port with the SDC read after extraction
#################################################

Run P23 built the partition from an empty build folder at 7c23f13, with
``make NUM_CORES=10 port-place`` and then ``make NUM_CORES=8
PORT_ROUTE_CORES=8 port-gds``, since P22's build folder did not survive.
The top runs T24a to T24 took its views.

.. image:: img/45_port_p23.png

The picture is P23's routed partition.

1. Cause and change
===================

The routed ECO and the final stage read the SDC before the extracted
parasitics, so the register from which the port budgets count was chosen
on unrouted wires. At the top this counted the input paths from 438.8 ps
where the routed mean was 503.8 ps (run T22). Both stages now read the SDC
again once the parasitics are in. The RTL, the floorplan and every earlier
stage are those of P22.

2. Stages
=========

The stages up to detailed routing repeated P22's figures (13,800 um2
after detailed placement, 14,283 um2 after the route stage), and the
detailed route again ended with no violation after six passes (20,009
after the first). The figures of the routed stages are given below (SS
setup and FF hold in func mode, flow reports).

=============================== =============== ===============
Stage                           P22             P23
=============================== =============== ===============
Routed ECO, cells swapped       35              36
Final, SS setup                 +5.0 ps         +5.0 ps
Final, FF hold                  +9.3 ps         +9.3 ps
Final utilization               55.0%           55.0%
=============================== =============== ===============

3. Final checks
===============

The floorplan and scan check of the final database (``make
check-final-port``) passed::

   NOTE SLVT 12143 of 85776 standard cells (14.2%), not counting 3125 TAPCELL, 396410 FILLER
   NOTE utilization 55.0% (cells 10772 um2 without fill, macros 3511 um2, core 25969 um2), accepted 52.5% to 55.5%
   NOTE chains 2482 2483 2483 2483 flip-flops
   NOTE scan wire 21590 um of 551121 um routed signal wire (3.92%), and 46388 um (8.42%) counting shared nets whole
   PASS check_final on build/srp_port/final.odb

``make sim-xcheck-port`` (356 cycles), ``make sim-scan-port`` (four chains
of 2,482 and 2,483 flip-flops, 29 s) and ``make sim-mbist-port`` (a clean
run and two injected faults, each done 2,566 cycles after the request, 31
s) passed on the final netlist.

4. Sign-off
===========

``signoff run signoff/srp_port.toml --record -j 4`` and then ``signoff run
signoff/srp_port_mbist.toml --record -j 3`` ran on P23's final database at
7c23f13, with the locked limits beside the checkout::

   SIGNOFF PASS srp_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS srp_port-mbist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the two runs are given below (TT power with each SRAM
at its estimate, slack at the worst corner of any mode).

=============================== ================ ================
Figure                          srp_port         srp_port-mbist
=============================== ================ ================
SS setup                        +5.0 ps          +5.0 ps
Hold (FF)                       +9.3 ps          +9.3 ps
Power                           41.96 mW         33.38 mW
Cells at synthesis              74,416           74,416
=============================== ================ ================

runs/signoff.csv holds these runs' figures. The IR drop is 0.22% on VDD
in the functional workload, within the partition's 0.3% share, as in P22.
