..
   ===========================================================================
   integration.rst : placement, pins, clock, power and views
   ===========================================================================

#####################################
Embayment-SRP integration notes
#####################################

``srp_top`` is a hard block of 522.72 x 261.36 um in ASAP7, with four copies
of the port partition ``srp_port``, 16 SRAMs and the shared tag table. It
takes four receive streams from the transport engine on its south edge, west
half, and sends placement descriptors and payload to the DMA engine from the
east half. One clock, one functional reset, a TAP and the scan pins enter on
the north edge, and power comes from bumps over the whole block.

The figures in this document come from runs T6 for the top and P8 for the
partition, the last pair analysed together here, unless another run is
named. The partition of the present RTL, in its present floorplan, is
signed off in run P23, whose figures are given where they replace P8's. The
top laid out on P23's views (run T24) is not signed off, and its figures
stand in the run record. Figures that rest on the SRAMs'
typical-only view are marked as estimates.

1. Placement
============

1.1 Outline and orientation
---------------------------

The block's outline and placement rules are listed below.

======================= ==========================================================
Item                    Value
======================= ==========================================================
Outline                 522.72 x 261.36 um (136,618 um2), aspect 2.0
Orientation             R0 only, long edge south
South neighbours        Transport engine (ingress, west half) and DMA engine
                        (egress, east half), in the pin order of section 1.2
Routing layers used     M1 to M7 for signals, M8 and M9 for power
Routing over the block  None, the block uses every layer up to M9
Pin layer               M5, on the south and north edges only
======================= ==========================================================

The block must not be mirrored or rotated, because the south pin order is
fixed west to east to match the neighbours and the bump map of section 6.1 is
tied to the block's origin. Inside the block, u_port0, u_port1, the central
column, u_port2 and u_port3 stand from west to east, all in R0. The column
holds the four tag banks, the crossbar, the configuration unit, the TAP, the
memory test controller and the reset synchroniser.

1.2 Pin file
------------

The pin file lists every pin of ``srp_top``, one a line, in the columns
below. It is written from the neighbours' pin order, so the chip's floorplan
can check the neighbours' pins against it.

=========== =================================================================
Column      Meaning
=========== =================================================================
pin         Pin name with its bit, as in the netlist (``egr3_dsc[95]``)
edge        ``south`` or ``north``
order       Position of the pin along its edge, counted from the west end
layer       Metal layer of the pin shape
position    Centre of the pin along the edge, in um from the die's west edge
=========== =================================================================

The pin groups of run T6 are listed below, west to east. Each field of a
port takes all its bits, lowest first, in the field order of the Interface
specification, section 1.

=============== ====== ===== =======================================
Group           Edge   Pins  Span (run T6)
=============== ====== ===== =======================================
``ing0_*``      south  146   2.99 to 60.49 um
``ing1_*``      south  146   65.29 to 123.37 um
``ing2_*``      south  146   127.64 to 185.87 um
``ing3_*``      south  146   190.00 to 247.55 um
``tid_*``       south  76    251.92 to 270.35 um
``egr0_*``      south  242   279.28 to 327.61 um
``egr1_*``      south  242   341.58 to 389.48 um
``egr2_*``      south  242   403.93 to 451.79 um
``egr3_*``      south  242   466.67 to 514.67 um
clk to trst_n   north  7     255.90 to 258.49 um
scan_en,        north  18    258.92 to 266.65 um
test_mode,
``scan_in``
``scan_out``    north  16    four pins above each partition, from
                             56.56 um (bit 0) to 466.09 um (bit 15)
=============== ====== ===== =======================================

The south pins stand at a 0.384 um pitch within a group.

2. Ports and budgets
====================

The pins and their formats are given in the Interface specification,
section 1. Every interface uses valid and ready, and each transfer happens at
a rising edge of clk with both high. The budgets that the block is closed to
are listed below. Each delay is taken from the mean clock arrival at the
block's registers, and each ready takes its interface's budget in the other
direction.

============================== =========== ============ ====================
Pins                           Input delay Output delay Modes
============================== =========== ============ ====================
``ing*``                       450 ps      450 ps       all
``egr*``                       500 ps      500 ps       all
``tid_*``                      400 ps      400 ps       all
tms, tdi, tdo, trst_n          8 ns        8 ns         all (40% of tck)
``scan_in``, ``scan_out``,     4 ns        4 ns         shift (40% of 10 ns)
scan_en, test_mode
============================== =========== ============ ====================

The minimum delay is zero at every pin. The neighbours' drivers and loads
that the block is timed with are listed below. A larger load or a weaker
driver than these comes out of the budgets above.

======================= ==================================
Pins                    Condition
======================= ==================================
Every input             Driven by BUFx4_ASAP7_75t_R
``egr*`` outputs        20 fF
Every other output      10 fF
======================= ==================================

The constraints of each mode are delivered with the block, one file a mode
(func, shift, capture and mbist). rst_n has no input delay. Its paths inside
the block are bounded to one clk period, and the gated ready and valid pins
follow it within 0.5 ns (Embayment-SRP specification, section 4.3), so a
reset that falls at a clk edge blocks every handshake at the next edge.

3. Clock
========

``clk`` enters at the north edge at 255.90 um (run T6). The top's tree runs
from that pin down the central column and along the north channel to each
partition's clock pin and to the top's registers, and each partition has its
own tree. The tree is balanced so that every register of the top and of the
four partitions lies within 100 ps of every other. That spread is the skew
contract of the block, and the pin budgets of section 2 rest on it.

The clock arrival from the ``clk`` pin to the registers on the final
netlists of T6 and P8, with every copy's parasitics, is listed below.

============== ============== ============== ============== ==========
Corner         Earliest       Latest         Top mean       Spread
============== ============== ============== ============== ==========
SS             409.5 ps       490.7 ps       464.2 ps       81.2 ps
FF             220.5 ps       283.6 ps       249.5 ps       63.1 ps
============== ============== ============== ============== ==========

The chip's tree must deliver the neighbours' clocks so that their registers
see the edge when the block's registers do, at the block's insertion delay
above. An offset between the two comes out of the budgets of section 2. The
timing models of section 7 count the block's own tree into every arc and
take no source latency, so the integrator adds the latency of the tree above
the pin. ``tck`` is a separate 50 MHz clock, asynchronous to clk, that
serves only the TAP.

4. Reset and bring-up
=====================

``rst_n`` is the functional reset, active low. It is asserted asynchronously
and released through a two-stage synchroniser, and every ready and valid at
the pins is gated with it, so no transfer happens at an edge at which rst_n is
low. The transport and DMA engines must take the same rst_n, because a
payload cut by the reset is abandoned at both ends. ``trst_n`` resets only
the TAP and its registers. What each reset does alone is given in the
Interface specification, section 8.

The bring-up steps are listed below.

==== ============================================================ ==================
Step Action                                                       Result
==== ============================================================ ==================
1    Power up with clk running, rst_n and trst_n low              Block in reset
2    Release trst_n                                               TAP in
                                                                  Test-Logic-Reset
3    Release rst_n                                                State and table
                                                                  clear starts
4    Wait for every ingress ready and ``tid_ready`` to rise        At most 300 cycles
5    Read ID (``0x53525001``) through port 0                      Configuration path
                                                                  works
6    Write CTRL if any port is to stay disabled                   Parse enables
7    Install transfer IDs on ``tid_*`` and start traffic          Normal operation
==== ============================================================ ==================

After release each partition clears its 256 connection rows and the top
clears its 1,024 table entries, one row a cycle. In the four-state
simulation of the final netlist of T6, the ingress readies rose 261, 261,
261 and 268 cycles after release and ``tid_ready`` 259 cycles after it.
trst_n must be asserted at power-up, or five tck cycles with tms high given,
before tck is used. A memory test needs both resets released and leaves
every ready low until the next rst_n, so a power-up memory test (Embayment-SRP
test procedures, section 2) runs between steps 4 and 5 and is followed by
another rst_n.

5. Configuration
================

The block has no configuration pins. Commands arrive on port 0's ingress in
segments on the reserved connection 255, one command a beat, and each returns
one status descriptor (kind 8) on ``egr0_dsc``, in command order. On ports 1
to 3 such segments are discarded and counted. The commands are listed below,
and their fields, results and the registers are given in the Interface
specification, section 6.

====== ==================== ===================================================
Opcode Command              Use at integration
====== ==================== ===================================================
1      Write register       CTRL (0x004) bits 3:0 enable parsing per port,
                            all four after reset
2      Read register        ID, CTRL and the per-port counters
3      Clear connection     Resets one connection's state (port and index)
====== ==================== ===================================================

A connection index must be cleared before it is reused, and the host must
wait for the clear's status before the transport engine delivers the new
connection's first segment. The status merge holds partition 0's descriptor
channel while it sends a status, so a payload never overtakes its
descriptor.

6. Power
========

6.1 Bumps and grid
------------------

Bumps stand at a 50 um pitch in both directions over the whole block, 10
columns by 5 rows, centred on the die, with 12 um pads. Bump (*c*, *r*) lies
at x = 36.36 + 50 *c* um and y = 30.68 + 50 *r* um from the die origin, and
carries VDD where *c* + *r* is even and VSS where it is odd, 25 of each. The
bump map is listed below, north row first, with each column headed by its x
position rounded to 1 um.

====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
y (um) 36   86   136  186  236  286  336  386  436  486
====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====
230.68 VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
180.68 VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
130.68 VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
80.68  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD
30.68  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS  VDD  VSS
====== ==== ==== ==== ==== ==== ==== ==== ==== ==== ====

M9 and M8 carry alternating VDD and VSS straps 2.0 um wide, eight pairs to a
bump pitch, so every pad lies over two M9 straps of its own net. M7 and M6
straps run down to the partitions' M5 power pins and to the column's rails.
The IR analysis feeds each supply at four points along each of its M9 straps
under a pad, 200 points a supply, so the chip's bumps must land on the pads
above.

6.2 IR drop
-----------

Static IR drop must stay within 3% of the supply at 1.25 times the power of
all four ports at full rate with a segment boundary every 64 bytes. Static
drop is linear in current, so at the workload's own power the limit is
2.4%. The drops of the two levels add, and the 2.4% is shared between them as
listed below, at 0.7 V.

=================================== ========== ============
Level                               Share      At 0.7 V
=================================== ========== ============
srp_top, bumps to partition pins    2.1%       14.7 mV
srp_port, power pins to cells       0.3%       2.1 mV
Sum                                 2.4%       16.8 mV
=================================== ========== ============

The same shares hold for the second case, a memory test with all 16 SRAMs
running, which is stricter than the 3% allowed for that case. The measured figures of both cases are listed below. They come from
runs T6 and P8, which were analysed against the earlier shares of 1.8% (top)
and 0.6% (partition), and they predate the closure runs. All are estimates,
because the SRAMs' power is an estimate (3 mW for each fakeram_256x64 and
5 mW for each fakeram_256x128 at 1.0 GHz).

=================== ========== ========== ========== ========== ===========
Level and case      Power      VDD drop   VSS drop   Share      Run
=================== ========== ========== ========== ========== ===========
srp_top, workload   134.15 mW  2.008%     1.772%     2.1%       T6
srp_top, memory     130.78 mW  2.007%     1.771%     2.1%       T6
test
srp_port, workload  37.02 mW   0.106%     0.119%     0.3%       P8
srp_port, memory    28.77 mW   0.106%     0.110%     0.3%       P8
test
srp_port, workload  41.96 mW   0.215%     0.196%     0.3%       P23
srp_port, memory    33.38 mW   0.215%     0.196%     0.3%       P23
test
Sum, workload                  2.114%     1.891%     2.4%       T6 and P8
Sum, memory test               2.113%     1.881%     2.4%       T6 and P8
=================== ========== ========== ========== ========== ===========

P23's partition figures count each SRAM at its estimate. P23 gave 0.215% on
VDD and 0.196% on VSS, as P22 did. The worst drop at the top lies in u_port3
(14.1 mV on VDD). Note that the top's
workload figure of T6 is understated. Its analysis took each partition at
the memory test's 28.77 mW instead of the workload's 37.02 mW, and scaled to
the workload power the top's VDD drop is about 2.5%, above its 2.1% share. The
closure runs give each case its own partition power and strengthen the top's
grid until it meets its share in both cases.

7. Timing models
================

Each level is delivered with a Liberty model at three corners, written from
its final database with its extracted parasitics and the func-mode
constraints. The corners are those of the kit's libraries and are listed
below.

======= ========= ============ ==========================================
Corner  Voltage   Temperature  Models
======= ========= ============ ==========================================
SS      0.63 V    100 C        ``srp_top_SS.lib``, ``srp_port_SS.lib``
TT      0.70 V    25 C         ``srp_top_TT.lib``, ``srp_port_TT.lib``
FF      0.77 V    0 C          ``srp_top_FF.lib``, ``srp_port_FF.lib``
======= ========= ============ ==========================================

Each arc counts the level's own clock tree from its clock pin, and no source
latency, so the integrator adds the tree above. The partition's models of
run P8 are the ones on which the top of T6 was built. The top's models are
written by ``make handoff`` from the final database, together with GDS, LEF,
the final netlist, SPEF and one SDC file a mode. No figure in this document
is taken from the top's models.

8. Estimates from the SRAM views
================================

The SRAMs (fakeram_256x64 and fakeram_256x128) have a typical timing view
only, and no slow or fast one. The figures that rest on that view are listed
below, and each of them is an estimate.

================================= ==============================================
Figure                            Why it is an estimate
================================= ==============================================
Setup and hold of paths to and    The SS and FF sessions read the typical view
from the 16 SRAMs, in every mode  with a 10% derate either way
The SS and FF timing models       They assume that internal closure, although
                                  their pin arcs end at registers
Power of both levels and cases    Each SRAM counts at its 3 or 5 mW estimate,
                                  its Liberty power topped up to it
IR drop of both levels and cases  It follows the power above
Memory test at 1.0 GHz            The mbist mode times the engines through the
                                  same typical view
================================= ==============================================

The gate-level simulations of the test procedures use behavioural SRAM
models without timing, so their results show function only.
