..
   ===========================================================================
   31_top_t15.rst : srp_top, gates after egress inputs left with their register
   ===========================================================================

#########################################################
T15: gates after egress inputs left with their register
#########################################################

Trial T15 took the top from the repeater stage through the global route
stage and its two repair rounds in a scratch checkout of 023d7d6, at the
default four threads, with one change to the repeater stage.

1. Change
=========

The repeater stage moves every gate in the logic after an egress input to
that input's pin. On release run REL1's worst path this put the next state
of the command count (``u_config.outstanding``), whose register stands in
the column, beside egr0's pins::

     1   44.8   68.4   36.5 1245.3 v _25133_/Y (AND2x6_ASAP7_75t_L)
     1   49.9   39.5  204.9 1450.2 v wire10610/Y (BUFx24_ASAP7_75t_L)
     1   21.0   35.1  139.8 1590.0 v wire9843/Y (BUFx12f_ASAP7_75t_L)
                66.5   19.1 1609.1 v u_config.outstanding[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                            -232.3   slack (VIOLATED)

T15 leaves a gate where global placement put it when its output also
reaches a register outside the slices (14 gates).

2. Result
=========

=========================== =============== ===============
Global route stage, SS      REL1            T15
=========================== =============== ===============
First route overflow        129             101
Before repair, setup WNS    -288.7 ps       -353.5 ps
Before repair, setup TNS    -12,169 ps      -37,462 ps
After round 1, setup WNS    -159.5 ps       -251.2 ps
After round 1, FF setup     +38.7 ps        -43.1 ps
Final setup WNS             -232.3 ps       -167.1 ps
Final setup TNS             -805 ps         -1,507 ps
Final FF setup              -35.5 ps        +35.6 ps
Final hold (SS, FF)         +17.2, +14.0 ps +22.2, +13.2 ps
Final register spread       99.7, 70.8 ps   100.9, 76.8 ps
Pins over the slew limit    73              56
egr0_dsc_ready to the count -232.3 ps       -165.4 ps
=========================== =============== ===============

The path kept its shape. Global placement had put the 14 gates beside the
pins as well, since the rest of their fan-in is there, and after the first
round the last gate drove 72.7 fF to the register::

     1   72.7   42.2   39.2 1277.1 v _25133_/Y (AND2x6_ASAP7_75t_L)
     1   16.8   45.4  336.5 1613.6 v wire9835/Y (BUFx12f_ASAP7_75t_L)
                61.4   14.7 1628.4 v u_config.outstanding[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                            -227.3   slack (VIOLATED)

The count is decremented by the status leaving egr0's pins and read by the
command accept logic in the column, 60 to 90 um away, so either side's
path crosses that distance in the same cycle. The change is not kept. What
remains is a placement of the count's register and its next state together
on one side, with the crossing taken on the other path, or a register
stage on the decrement, which changes the command limit's timing and needs
the interface specification and its test first. Neither was tried. T15
ended 65 ps better than REL1 at the worst path but with twice its TNS.
Between REL1 and T14, whose changes touched other nets, TNS differed by 20
ns, so figures of this size move from one route to the next, and with the
same worst paths T15's are not taken as a gain of the change.

.. image:: img/31_top_t15.png

The picture shows T15's global route database from x = 180 to 360 um and
y = 0 to 60 um: u_port1 (left), the column and u_port2 (right), with the
south channel and the slices at the bottom.
