..
   ===========================================================================
   specification.rst : architecture, floorplan and clocking
   ===========================================================================

##################################
Embayment-SRP specification
##################################

Embayment-SRP is the receive parser of a four-port 100GbE file-storage NIC.
Each port carries the byte streams of up to 255 connections after TCP and RDMA
offload. The parser finds RPC records and SMB Direct data-transfer messages in
these streams, walks their headers and locates the payload of NFSv3 READ
replies, NFSv3 WRITE calls, SMB2 READ responses and SMB2 WRITE requests. For
each payload it sends a placement descriptor and then the payload bytes,
packed to lane 0, to the DMA engine.

The block is built in ASAP7 at 1.0 GHz in two levels. The port partition
``srp_port`` is hardened once and placed four times as ``u_port0`` to
``u_port3``. The top ``srp_top`` contains the four partitions, the transfer
table and the configuration, test and reset logic. Pins, parse rules, formats,
registers and reset behaviour at the pins are given in the Interface
specification, which takes precedence over this document.

1. Design
=========

1.1 Levels
----------

The levels, their planned sizes and their memories are listed below. The first
plan gave 24,000 cells a partition. The partition synthesizes to 72,949 cells
at four field-extract slots, and the planned size was corrected to that count
(section 1.2). The block has about 310,000 placed cells and 16 SRAMs.

=========== ========= ================ ========================================
Level       Instances Planned cells    Memories
=========== ========= ================ ========================================
srp_port    4         73,000 each      1 x fakeram_256x64, 2 x fakeram_256x128
srp_top     1         15,000 own       4 x fakeram_256x64
=========== ========= ================ ========================================

The top synthesizes to 18,597 cells of its own with the egress slices
(trial T9), against 10,428 without them (run T7). The slices' 1,904
flip-flops and their multiplexers make the difference, and the locked
limit of 30,000 cells holds.

1.2 Field-extract slots
-----------------------

The parameter ``FIELD_SLOTS`` of ``field_extractor`` sets how many header
words the extractor takes in a cycle, one per slot. It moves the partition's
size more than any other choice. Values 2 to 4 are accepted and 4 is planned.
A 16-byte beat holds four header words, and only four slots keep a header beat
to one cycle through back-to-back records.

The value is chosen after the first synthesis and again after placement, only
among the values for which the workload run gives 1000 ingress beats per 1000
cycles. Among those, the one whose cell count is nearest the planned size is
taken, which is expected to leave only 4. Where the count then differs from
the planned size, the planned size is corrected, and no logic is added or
removed to meet it.

1.3 Throughput
--------------

A port accepts one beat a cycle, back to back, for segments of two beats or
more, with a new connection at each segment. That is 128 Gb/s against a 100
Gb/s line. Header words are parsed at one per slot a cycle, and payload always
moves at one beat a cycle, whatever number of fragments a beat holds. In
traffic that the egress accepts, ready falls only for one cycle after a
one-beat segment, as the Interface specification, section 3.1, allows,
because a read and a write of each state memory then fall in one cycle and
the write buffer must drain.

Ready is also low while the payload FIFO is full under egress back-pressure,
during reset and the clear that follows it, and from the start of a memory
test. Ingress port 0 also stops accepting while four status descriptors wait
to leave. A port stops accepting while eight or more counted errors wait to
be signalled, because ``evt_error`` gives one a cycle and a stream of short
fragments that break the word grid can find more than one a beat, as the
Interface specification, section 3.1, states.

2. Port partition
=================

2.1 Units
---------

The partition is a pipeline with a parse path and a payload path. The parse
path decides where fragments, records, headers and payloads lie. The payload
path carries the raw ingress beats, delayed to meet the parse results, and
selects payload bytes by stream offset. The units are listed below in pipeline
order.

================ =============== =============================================
Unit             Module          Function
================ =============== =============================================
Input stage      port_ingress    Registers ``ing_*`` at the pins, with a skid
                                 buffer behind a registered ready
Connection state conn_state      Reads the three memories at a segment's first
                                 beat, holds writes in a write buffer,
                                 forwards state still in flight
Segment aligner  seg_aligner     Joins the segment to the connection's carried
                                 bytes (the last 11 stream bytes) and presents
                                 a window of two consecutive beats
Delineator       rec_delineator  Length-prefix decoders for RPC markers and
                                 SMB Direct headers, reading words at any byte
                                 offset of the window
Field extractor  field_extractor FIELD_SLOTS slots, each taking one XDR or
                                 SMB2 header word a cycle at any byte offset,
                                 stepping over opaque fields padded to four
                                 bytes
Lookup client    lookup_client   Sends the slot to the top at header
                                 completion and checks the returned entry,
                                 with four lookups in flight
Descriptor       desc_builder    Forms the descriptor from the captured fields
                                 and the returned entry
Payload path     payload_select, Selects payload bytes, removes fragment
                 payload_fifo    headers and padding inside them, packs them
                                 to lane 0, holds them in a 16-beat FIFO
Output stage     port_egress     Registers ``egr_*`` at the pins
Memory test      mbist_engine,   March C- on the three memories at once, with
                 mbist_collar    a fail bit each
================ =============== =============================================

A start found in a beat takes effect in that beat, and every event of a beat
is found in the pass that takes it. A later event can only follow an RPC
marker of at most 11 bytes, so its lane is formed from the beat alone and
picked through the first event's lane, outside the record-remainder loop.
Each lane forms only the low eight bits of its reload and a flag for a reload
of 64 bytes or more. Such a reload leaves at least 50 bytes to the next event,
so its upper bits are summed in the next cycle, in which no event can fall. A
record that starts and ends inside one beat has at most three words and is
never placed, so only its grid break is counted. The delineator and the
extractor read each word straight from the two-beat window at its byte offset.
A record that starts at an offset that is not a multiple of 4 (after an SMB
Direct message of any length, or an RPC fragment of odd length) therefore
needs no rotation ahead of it.

An SMB2 message that spans several SMB Direct data-transfer messages is one
record, up to the message whose RemainingDataLength is 0. The extractor keeps
its state across the inner messages, and payload_select removes each inner SMB
Direct header and its padding up to DataOffset, as it removes RPC markers
inside a payload. A data beat therefore holds no more bytes than the ingress
beat it came from.

2.2 Connection state
--------------------

Three single-port memories hold each connection's state between its segments.
Their contents are listed below.

========== =============== ===================================================
Instance   Macro           Contents per connection
========== =============== ===================================================
u_state    fakeram_256x64  Record remainder (32 bits), delineator and extractor
                           state, skip count, stream offset modulo 16, framing
                           type and the framing-lost flag
u_hdr_a    fakeram_256x128 Carried bytes of an incomplete word (up to 3), and
                           the first captured fields (transfer ID, message
                           kind, status)
u_hdr_b    fakeram_256x128 The remaining captured fields (counts, offsets,
                           payload length)
========== =============== ===================================================

Together u_hdr_a and u_hdr_b hold up to 32 bytes of partial header. The
aligner carries only an incomplete word. Each complete header word is
therefore parsed in the segment that brought it, and payload bytes are not
held across segments. No lookup result is stored, because the lookup starts at
header completion and its entry goes straight to the descriptor builder.

A memory takes one read or one write a cycle. Reads at a segment's first beat
and at a clear have priority, and a write waits in the write buffer for a free
cycle.
Two-beat segments use the whole bandwidth, with one read and one write every
two cycles. Read data is valid only in the cycle after a read, and conn_state
registers it in that cycle.

Every read is compared with the write buffer, and each loop stage (aligner
carry, delineator remainder, extractor state) compares its incoming segment
with the segments still ahead of it. The newest copy then wins at the stage
that uses it. A segment that follows one of the same connection takes each
loop's value from that loop's register, because the copy read from memory
cannot yet hold it. This covers the patterns A, A and A, B, A with two-beat
segments.

A connection clear (Interface specification, section 6.2) enters the pipeline
behind every beat accepted before it. It reads the connection's row as a
segment's first beat does, so its pass takes the newest copy of that
connection's state from the write buffer or a loop register and closes a
payload that the copy shows open. It resets the connection's row and any
loop register that holds the connection, and ``clr_done`` is raised only after
the row is written. A segment still in the pipeline therefore cannot write the
old state back over a cleared row.

2.3 Critical loops
------------------

Two recurrences set the partition's critical paths. The record-remainder
update is fixed at one cycle, a 32-bit subtract and test that selects the next
boundary, and it cannot be pipelined. The extractor's state step is chained
over FIELD_SLOTS words in a cycle. Both are built by computing each word's
candidate result in parallel and leaving only a short select chain inside the
loop. The field extractor is the hardest unit and is written first.

2.4 Lookups
-----------

A record is looked up when its header completes, which is when the walk
reaches its data length word in whichever fragment that falls, under the word
grid rule of the Interface specification, section 3.3. Only records parsed as
READ replies or READ responses are looked up. Records that cannot be placed,
such as NULL replies, do not use the crossbar. An RPC reply is parsed as a
READ reply, and the returned entry decides between a tagged and an untagged
descriptor. Every parsed reply that misses gets an untagged descriptor and its
payload, limited to the record, and the host discards the untagged READ
payloads whose ID is not one of its transfers.

Four lookups in flight cover the highest rate of placeable records with the
longest round trip. The shortest placeable record is an RPC READ reply with an
empty verifier, no attributes and D = 0, which is 11 body words plus the
marker. The derivation is given below.

=================================================== ===================
Term                                                Value
=================================================== ===================
Shortest placeable record                           48 bytes, 3 beats
Highest lookup rate of one port                     1 per 3 cycles
Round trip, cycles 7 to 11 of section 3.2           5 cycles
Longest bank wait (four other requesters)           4 cycles
Longest round trip                                  9 cycles
Lookups in flight at 1 per 3 cycles                 3
Lookups in flight provided                          4
=================================================== ===================

Note that this holds only while the lookups that all ports send to one bank
stay below one a cycle, which is the bank's bandwidth. Four ports that each
send their shortest placeable records to one bank ask for 4/3 accesses a
cycle. A port then lowers its ready while it has four lookups in flight, as
the Interface specification, section 3.1, allows.

2.5 Payload FIFO
----------------

A payload beat waits in payload_fifo until its descriptor has left the port.
The beat that completes a header is written to the FIFO 7 cycles after it is
accepted (input register, five parse stages, payload select). Its descriptor
reaches the pins at cycle 12, or later by the bank wait, and the first data
beat leaves one cycle after it. The depth is derived below for one beat a
cycle.

=================================================== ===================
Term                                                Cycles or beats
=================================================== ===================
Descriptor at the pins, planned                     12
Longest bank wait                                   4
First data beat after the descriptor                1
Less the payload path's delay to the FIFO           -7
Beats held                                          10
Port 0 only, four status descriptors ahead          4
Beats held on port 0                                14
FIFO depth                                          16
=================================================== ===================

The depth leaves room for two cycles of the latency margin of section 3.2 on
port 0 and for six on the other ports.

3. Top
======

3.1 Units
---------

The top logic sits in a central column between u_port1 and u_port2 and in the
north and south channels. Its units are listed below.

============== ============= ==================================================
Unit           Module        Function
============== ============= ==================================================
Transfer table tag_bank (x4) Four fakeram_256x64 banks of 256 entries, 1,024
                             transfers in all
Crossbar       tag_xbar      4x4 request and response crossbar, with a
                             round-robin allocator for each bank over the four
                             ports and the install port
Install port   tid_install   Registers ``tid_*``, requests its bank, writes the
                             entry
Configuration  config_unit   Decodes port 0's connection-255 commands, holds
                             the registers and per-port counters, merges status
                             into port 0's descriptor channel
TAP            tap_ctrl      IEEE 1149.1 controller with BYPASS, IDCODE,
                             MBIST_CTRL and MBIST_STATUS
Memory test    mbist_ctrl    Starts the four partition engines and the bank
                             engine, gathers 16 fail bits and done
Reset          reset_ctrl    rst_n synchroniser with a test-mode bypass, one
                             registered reset per partition, per egress slice
                             and for the top's own logic
Enables        interface\_   One release synchroniser copy per interface,
               enable (x14)  cleared asynchronously by rst_n, gating its pins
Egress slices  egress_slice  Two-entry register slice on each egress port's
               (x4)          data and descriptor channels, with registered
                             readies, beside the egress pins
============== ============= ==================================================

Ingress buses run between the pins and the partitions on the top's wires,
with buffers only in the channels and the central column. Egress buses run
from the partitions to the slices, which drive the egress pins. The crossbar
registers each request and each response once, and a bank takes one access a
cycle. The status merge holds partition 0's ``dsc_ready`` low while it sends a
status descriptor, and it stores no partition descriptor. A slice holds a
data beat at the pins while a descriptor of the same connection waits in the
slice, so a payload cannot overtake its descriptor there either.

Synchronisers and SRAMs are instantiated only through the wrappers
``sync_cell``, ``sram_256x64`` and ``sram_256x128``.

3.2 Descriptor latency
----------------------

The Interface specification, section 3.5, bounds the latency from the cycle
that accepts the beat completing a header to the descriptor's valid at the
egress pins at 15 cycles without contention. The lookup starts at header
completion, and its round trip lies on this path. The planned split is given
below.

================================ =========================== ====== =======
Step                             Unit                        Cycles Total
================================ =========================== ====== =======
Input register                   port_ingress                1      1
Parse to header completion       seg_aligner to              5      6
                                 field_extractor
Request leaves the partition     lookup_client               1      7
Request register                 tag_xbar                    1      8
Bank read                        tag_bank                    1      9
Response register                tag_xbar                    1      10
Entry check and descriptor       lookup_client, desc_builder 1      11
Output register                  port_egress                 1      12
Egress slice                     egress_slice                1      13
================================ =========================== ====== =======

This leaves two cycles of margin. A WRITE needs no lookup, and its
descriptor reaches the pins after 9 cycles. At four field-extract slots no
stage holds a beat that has been accepted, except the bubble after a one-beat
segment or a clear, which adds at most two cycles.

4. Clocks, modes and resets
===========================

4.1 Clocks
----------

Two clocks are used. ``clk`` runs all registers except the TAP's, at 1.0 GHz
at the SS corner (0.63 V, 100 C). ``tck`` runs the TAP at 50 MHz and is
asynchronous to clk. Setup uncertainty is 30 ps and hold uncertainty 10 ps.
OCV derates are 5% on cells and nets and 10% on the SRAMs, which have a
typical view only. Figures that rest on the SRAM views are estimates.

The top's clk tree starts at the clk pin at the north centre, runs down the
central column and along the north channel, and drives each partition's clk
pin on its north edge and the top's registers. Each partition builds its own
tree. The top's tree is balanced to the partitions' insertion delay, which
keeps the clock arrival at all registers of the partitions and the top within
100 ps. The tck tree, built by the tree builder like clk's, serves only
tap_ctrl at the north end of the column.

The design has no clock gates. Registers with an enable take a multiplexer,
so each level's tree is one register tree, and every SRAM is fed by a buffer
of its own from the branch above its nearest register's leaf buffer.

In the partition, a leaf whose registers miss setup at their inputs while
their outputs have slack gets one or two delay buffers ahead of it before
timing repair, as long as its registers are then clocked no later than the
latest register of the tree as built. Leaves that clock registers on port
paths are not delayed, since the port budgets count from the mean arrival.

4.2 Modes
---------

The four modes and their case-analysis values are listed below. Each mode
closes at the SS and FF corners, and tck is 20 ns in each.

======= ========= ======= ========= =========== =================================
Mode    clk       scan_en test_mode BIST select Purpose
======= ========= ======= ========= =========== =================================
func    1.0 ns    0       0         0           Normal operation
shift   10.0 ns   1       1         free        Scan shift at 100 MHz
capture 1.0 ns    0       1         free        Scan capture at speed
mbist   1.0 ns    0       0         1           March C- on all 16 memories
======= ========= ======= ========= =========== =================================

The BIST select is the ``bist_sel`` input of each mbist_collar of the level.
It is held at 1 in mbist so that the memories are timed from the engines, and
at 0 in func so that they are timed from the function. It is left free in
capture, where the paths through the select are timed at 1.0 ns. test_mode
bypasses the reset synchroniser and gives the tester direct control of the
reset.

4.3 Resets
----------

``rst_n`` resets every clk register. It is released through the two-stage
synchroniser in reset_ctrl, whose two flip-flops rst_n clears asynchronously.
reset_ctrl registers the synchroniser's output as one reset for each
partition, one for each egress slice and one for the top's own logic. These
registered resets are plain flip-flops that sample the synchroniser, so a
falling rst_n reaches them at the next clk edge, and the logic behind them,
which has a synchronous reset, follows at the next edges (each partition
registers its ``rst_n`` pin once more). No ASAP7 scan flip-flop has an
asynchronous reset, and only the synchroniser and its copies in the interface
enables have one.

The pins are gated by the interface enables in the meantime. Each of the 14
enables (one for each ingress port, the install port, each egress data channel
and each egress descriptor channel, and one in the status merge) holds its own
copy of the synchroniser beside its pins, which rst_n clears asynchronously,
and its output gates that interface's handshake. Inside a partition every
ready and valid is driven by a register whose next state includes the
partition's reset and test hold, with no path from its ``rst_n`` pin to an
output. In func and mbist modes every path from rst_n is bounded to one clk
period with no hold check, because rst_n is asynchronous there, so a reset
that falls at one clk edge blocks the handshake at the next. In shift and
capture modes test_mode takes rst_n around the synchroniser, and it is timed
against clk with setup and hold like any other input.

After release, each partition clears its 256 rows and the top clears the
transfer table, one row a cycle in all memories at once. Ready then rises
after 2 synchroniser cycles, 1 cycle of registered reset, 256 clear cycles and
1 output cycle, 260 cycles in all, within the specification's 300.

``trst_n`` resets the TAP and its registers asynchronously, as IEEE 1149.1
requires. None of the flip-flops on tck is scanned, and only the two of the
done synchroniser have no reset.

What a reset of one domain alone does is listed below, following the Interface
specification, section 8.

=========================== ============================= =========================
Item                        rst_n alone                   trst_n alone
=========================== ============================= =========================
Ingress, install and egress No handshake from the cycle   Go on
                            rst_n falls until each ready
                            rises after the clear
Connection rows and table   Cleared after release         Kept
CTRL and counters           Reset values                  Kept
Payload in flight           Abandoned at both ends, since Goes on
                            the transport and DMA engines
                            also take rst_n
Running memory test         Aborted, memories cleared     Goes on
                            after release
TAP state and instruction   Kept                          Test-Logic-Reset, IDCODE
MBIST_STATUS                Kept                          Zero
Memory test start           One new start is taken after  Never starts a test
                            release
=========================== ============================= =========================

Note that MBIST_STATUS is loaded only on the rising edge of done, and done
stays high until rst_n. A trst_n after a finished test therefore clears the
result, and no result can be read again until a new test follows the next
rst_n.

4.4 Clock-domain crossings
--------------------------

The memory-test start crosses from tck to clk as a toggle. tap_ctrl inverts
its toggle flip-flop at each Update-DR of 1 in MBIST_CTRL and sets an alive
flag at the first tck edge after trst_n, which clears both asynchronously.
mbist_ctrl takes the two bits through one two-bit ``sync_cell`` and keeps the
previous synchronised toggle, all reset by the top's registered reset. The
synchroniser settles over the first three cycles after that reset ends, and a
difference in them is ignored. After that, a difference between the
synchronised toggle and its previous value, seen while the synchronised alive
flag is set, marks a start, and the start is taken in the next cycle only if
the alive flag is still set. trst_n clears the toggle and the alive flag
together, and their synchronisers may resolve a cycle apart, so the check a
cycle later keeps a toggle cleared by trst_n from starting a test. rst_n
leaves the tck side as it is.

A start that falls in the post-reset clear raises the test hold at once. The
partitions take their memories only after their own clear has ended and
their pipelines have drained. The banks are taken after 32 cycles of an idle
crossbar, which may fall inside the table's clear, and the test then writes
every row itself.

Done and the 16 fail bits cross back. The fail bits are stable before done
rises, and the tck side loads MBIST_STATUS once, on the synchronised rising
edge of done. Each crossing has a maximum delay of one clk period with no hold
check, because the synchroniser or the done edge orders the data.

5. Floorplan
============

5.1 Size and area
-----------------

The partition synthesizes to 74,416 cells and three macros at
``FIELD_SLOTS`` 4, with about 8,750 um2 of cell area before the scan swap
(RTL of 251e6d4, run P20). The first estimate of 24,000 cells (5,000
flip-flops and 19,000 other cells) is replaced by 73,000. No logic is added
or removed to meet either figure. ``make port-size`` makes the breakdowns
below and writes them to ``build/size/size_breakdown.rst`` (RTL of
113cfc7, which equals 251e6d4's).

Registers explain little of the growth. The flat netlist holds the cell kinds
listed below.

========================== ========= =======
Kind                       Cells     Share
========================== ========= =======
Flip-flops (DFFHQN)        9,931     13.3%
Latches and clock gates    0         0.0%
Buffers                    5,946     8.0%
Inverters                  8,521     11.5%
AOI, OAI, AO, OA           23,529    31.6%
NAND, NOR, AND, OR         23,961    32.2%
XOR, XNOR                  2,205     3.0%
Full adders, majority      322       0.4%
Tie cells                  1         0.0%
Total                      74,416    100%
========================== ========= =======

The kit has no multiplexer cell, so multiplexers and one-hot selects are
built from AO21, AO22, NAND and NOR cells. Of the 8,521 inverters, 5,103 sit
directly on a flip-flop output, because every flip-flop is mapped to DFFHQN,
which has an inverted output only.

The count by unit comes from a synthesis with the same steps and cells that
keeps each unit as a module of its own. Its units add to 80,850 cells, 8.6%
above the flat count, most likely because ABC maps each unit alone and cannot
merge logic across its ports. Flip-flops agree within one, and the excess
lies in NAND, NOR, inverter and buffer cells, so the shares are the figure
to use. The units are listed below.

========================== ======= ====== ========== ======= ========= =======
Unit                       Cells   Share  Flip-flops Buffers Inverters Logic
========================== ======= ====== ========== ======= ========= =======
port_ingress               1,379   1.7%   292        204     296       587
conn_state                 13,801  17.1%  2,151      1,008   2,062     8,580
seg_aligner                4,086   5.1%   176        485     467       2,958
rec_delineator             19,679  24.3%  230        1,419   2,383     15,647
field_extractor            13,670  16.9%  2,108      932     2,077     8,553
lookup_client              1,131   1.4%   217        85      166       663
desc_builder               5,270   6.5%   911        535     96        3,728
payload_select             3,949   4.9%   614        344     743       2,248
payload_fifo               14,329  17.7%  2,693      1,405   1,720     8,511
port_egress                1,986   2.5%   503        201     263       1,019
mbist_engine, mbist_collar 1,519   1.9%   21         409     41        1,048
srp_port glue              51      0.1%   16         5       21        9
Total                      80,850  100%   9,932      7,032   10,335    53,551
========================== ======= ====== ========== ======= ========= =======

The logic column splits by class as listed below. It also holds 10 tie
cells, which are not listed.

========================== ================ ================== ========= ======
Unit                       AOI, OAI, AO, OA NAND, NOR, AND, OR XOR, XNOR FA, MAJ
========================== ================ ================== ========= ======
port_ingress               293              294                0         0
conn_state                 3,078            5,446              54        0
seg_aligner                1,036            1,922              0         0
rec_delineator             6,285            7,827              1,343     190
field_extractor            3,815            4,098              512       127
lookup_client              263              378                22        0
desc_builder               2,450            1,263              14        0
payload_select             993              1,142              93        19
payload_fifo               4,277            4,115              119       0
port_egress                484              535                0         0
mbist_engine, mbist_collar 417              618                11        1
srp_port glue              0                7                  0         0
Total                      23,391           27,645             2,168     337
========================== ================ ================== ========= ======

Each unit's size follows from its function as listed below.

=============== ===============================================================
Unit            Reason for its size
=============== ===============================================================
rec_delineator  A record marker or SMB Direct header can end at any of the 16
                byte lanes, and the remainder update must close in one cycle.
                Every lane therefore forms its whole candidate from the
                27-byte window (marker, DataOffset and DataLength words, the
                low bits of the reload sum, the SMB Direct checks and
                skip count, and the payload lanes of a fragment that starts
                there), and the remainder only selects one lane. That is 16
                copies of the 32-bit checks with few registers.
field_extractor Four slots walk the four header words of a beat in one cycle.
                For each word and each of the eight skip kinds the next read
                position is formed in advance, every word is compared with the
                walk's constants (NFS program, SMB2 magic and commands, length
                limits), and the walk entry is decoded from all three start
                states. The registers are mostly the two stage copies of the
                128-bit beat, its four words and the carried bytes, and the
                walk and capture state of the current and previous connection.
conn_state      Every row is 320 bits. The four-entry write buffer holds 1,320
                bits, every read is compared with all four entries and the
                newest match is forwarded, and the read and delineator stages
                register the row and the 128-bit beat.
payload_fifo    The 16 beats of 146 bits are held in 2,336 flip-flops, and
                each output bit is a 16-way select. A bit per connection
                (``sent_early``, 256 flip-flops) records a descriptor that left
                before its first payload beat reached the FIFO.
desc_builder    An eight-entry descriptor queue (911 flip-flops) with the
                in-order lookup pointer and the select at its head.
seg_aligner     The 11 carried bytes after each beat are taken from the
                window at the beat's byte count, a 16-way shift of 88 bits.
                The choice between the current, previous and stored copy sits
                ahead of the delineator loop with its select duplicated.
payload_select  A 16-lane prefix count of empty lanes and a four-level
                compaction network of 16 lanes of data and shift bits pack the
                128-bit beat to lane 0. A bit per connection
                (``payload_open``) marks a payload's first entry.
port_ingress    Pin register and skid entry of the 146-bit ingress beat.
port_egress     Pin registers of the data and descriptor channels and the
                descriptor skid entry.
mbist_engine,   The March C- engine, and three collars that switch each
mbist_collar    macro's address, data and control between function and test
                and compare 128, 128 and 64 bits of read data. Their selects
                drive about 320 data bits, hence the buffers.
lookup_client   Four lookups in flight with their tags and the 64-bit entry
                compare.
=============== ===============================================================

Three items are larger than their function needs and are listed for area
recovery. Any of them must leave the behaviour at the pins unchanged, and
none is made yet.

=============================== ================================ ================
Item                            Possible recovery                Condition
=============================== ================================ ================
payload_fifo storage (most of   Latch storage written through a  A clock gate per
its 13,350 cells)               clock gate per entry             entry and scan
                                                                 access to the
                                                                 latches
``payload_open`` (256 bits) in  Derive the flag from the         The flag is
payload_select                  payload-open bit that the        needed a cycle
                                connection row already keeps     ahead of the
                                (u_hdr_b bit 52)                 FIFO lookups
``sent_early`` (256 bits) in    Keep the flag in the connection  Not checked
payload_fifo                    row                              against the
                                                                 descriptor
                                                                 release timing
=============================== ================================ ================

The core is sized from the scanned netlist as (cell area x growth + macro
area) / utilization. The scan swap raises the cell area to about 9,380 um2,
the growth of 1.09 covers taps, repair buffers and the clock tree, and the
macros take 3,511 um2 (fakeram_256x64 16.72 x 42.0 um, fakeram_256x128 16.72
x 84.0 um). The core is therefore (9,380 x 1.09 + 3,511) / 0.54 = 25,435
um2, and with margins of 1.296 x 1.08 um the floorplan stage derived a die
of 110.16 x 238.68 um at an aspect of 2.2. The top's floorplan stage derives
the central column and the die the same way from the partition's outline,
which gives 522.72 x 261.36 um.

The closure's RTL (register copies of the remainder loop's byte count and
the payload FIFO's held data entry, commit c4aadd5) synthesizes to 74,417
cells. From its scanned netlist (9,449 um2) the same formula gave a core of
25,575 um2 and a die of 110.592 x 239.76 um in run P10, 26,516 um2 against
the frozen outline's 26,293 um2 and the die-area goal of 26,300 um2. The
floorplan stage must therefore take the frozen outline as given, at a
utilization of about 54.6%, instead of deriving it.

The scan swap, the tree, the hold buffers and the route stage's repairs
took the final cells of run P21b to 10,817 um2, 56.3% of that outline's
core of 25,442 um2. The margins held no ring or pin, so the core now takes
the top's margins of 0.432 x 0.54 um, which leave a core of 109.296 x
237.6 um (25,969 um2) in the same die.

5.2 Placement
-------------

The die is 522.72 x 261.36 um, with the long edge south. From west to east it
holds u_port0, u_port1, the central column, u_port2 and u_port3, all in R0,
with 2.16 um margins at the west and east edges. The regions are listed
below.

=================== ========================= =====================================
Region              Size                      Contents
=================== ========================= =====================================
u_port0 to u_port3  110.16 x 238.68 um each   One partition each
Central column      62.21 um wide, full       Banks, crossbar, configuration, TAP,
                    height                    memory test, reset, crossing
                                              repeaters
Plain channels      7.78 um wide              Between u_port0 and u_port1, and
                                              between u_port2 and u_port3,
                                              crossing repeaters
South channel       15.12 um high             Egress slices, interface enables,
                                              port buffers, crossing repeaters
                                              west of the column
North channel       7.56 um high              Clock feed, lockup latches, scan and
                                              reset distribution
=================== ========================= =====================================

The plain channels stay within the specification's 12 um. The macros are
placed as listed below, each with a 2 um keep-out. The fakeram pins lie on the
macro's west side in N.

=========== =================== ============ ===================================
Macro       Level               Orientation  Position
=========== =================== ============ ===================================
u_state     srp_port            FN           West edge, pins facing east
u_hdr_a     srp_port            FN           West edge above u_state, pins
                                             facing east
u_hdr_b     srp_port            N            East edge, pins facing west
Two banks   srp_top             FN           West side of the column, pins
                                             facing the crossbar
Two banks   srp_top             N            East side of the column, pins
                                             facing the crossbar
=========== =================== ============ ===================================

In the partition, the west stack and u_hdr_b sit against the north edge. Logic
fills the middle and the south band, where ingress enters on the west and
egress leaves on the east. In the column the four banks stand in two columns
around the crossbar and its allocators. tid_install and the status merge sit
at the column's south end above the ``tid_`` pins, and tap_ctrl, mbist_ctrl
and reset_ctrl at its north end.

5.3 Pins
--------

The south edge follows the neighbours' pin order, from west to east, as listed
below. Clock, reset, TAP and scan pins are on the north edge, with
``scan_out[4p+3:4p]`` above u_port\ *p* and the rest at the centre.

============ ===== ================ ===============
Group        Pins  Span             Interface
============ ===== ================ ===============
``ing0_*``   146   3.0 to 60.5 um   Ingress port 0
``ing1_*``   146   65.3 to 123.4 um Ingress port 1
``ing2_*``   146   127.6 to 185.9   Ingress port 2
                   um
``ing3_*``   146   190.0 to 247.5   Ingress port 3
                   um
``tid_*``    76    251.9 to 270.3   Install port
                   um
``egr0_*``   242   279.3 to 327.6   Egress port 0
                   um
``egr1_*``   242   341.6 to 389.5   Egress port 1
                   um
``egr2_*``   242   403.9 to 451.8   Egress port 2
                   um
``egr3_*``   242   466.7 to 514.7   Egress port 3
                   um
============ ===== ================ ===============

The spans are pin centres from the die's west edge, as the pin file gives
them. The south edge holds 1,628 pins, and the tightest group (egress) has a
pin every 0.2 um. The partition's pins are placed as listed below.

=========== ======================================================================
Edge        Pins
=========== ======================================================================
South, west ``ing_*``
South, mid  ``lkp_*``, ``clr_*``, ``evt_*``, ``cfg_enable``, ``port_id``, ``bist_*``
South, east ``egr_*``
North       ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
=========== ======================================================================

5.4 Layers
----------

The partitions route on M1 to M5 only. The top routes signals on M1 to M7 and
uses M8 and M9 for power alone. The western ports' egress buses and the
eastern ports' ingress buses cross the partitions and the column on M6 and M7.
At most 776 of these wires (egr0, egr1, ing2 and ing3) pass over the column,
which is 28% of the 2,750 M6 tracks in its height.

5.5 Port budgets of the partition
---------------------------------

The partition's budgets are the top's budgets plus the top's delay to the
farthest copy. Ingress crosses from the pins to the partition, and the worst
copy is u_port3. Each crossing runs about 225 to 260 um from its pins to
the partition's edge, with BUFx12f repeaters at most 120 um apart, the
first beside the top pin. ``ing_valid`` passes the interface's enable gate
in the channel below the partition pin. West of the column it runs
along the south channel. East of the column it runs on M6 over the
partitions' south rows, and leaves the south channel's east half to the
egress slices. Crossings bound for u_port3 alone rise between the bank
stacks to M6 levels of their own and turn down in the channel between
u_port2 and u_port3. The ingress buses take the levels just below the
banks, about 320 um from pin to pin, and the top's other nets to u_port3
the levels above them, which add 280 to 390 um (trial T19). Egress ends in
the register slice of each port beside its egress pins
(section 3.1), so an egress budget is the top's path from the partition pin
to a slice register, or from a slice's ready register to the partition pin,
and the worst copy is u_port0. The figures were taken from a placed top with
repeaters and slices (trial T9g) at SS with 5% derate, and stand in
signoff/srp_port.toml and in every partition SDC. The budgets are listed
below.

============== ======================================= ============ ============ ============
Group          Partition pins                          Top budget   Top path     Partition
                                                                    (T9g)
============== ======================================= ============ ============ ============
Ingress        ``ing_*`` inputs                        450 ps       674 ps       675 ps
Ingress valid  ``ing_valid`` input                     450 ps       744 ps       675 ps
Ingress ready  ``ing_ready`` output                    450 ps       748 ps       800 ps
Egress         ``egr_*`` outputs                       500 ps       581 ps       700 ps
Egress readies ``egr_ready`` and ``egr_dsc_ready``     500 ps       473 ps       600 ps
               inputs
Top logic in   ``lkp_req_ready``, ``lkp_rsp_*``,       none         623 ps       300 ps
               ``clr_valid``, ``clr_conn``,
               ``bist_req``, ``cfg_enable``,
               ``port_id``, ``rst_n``
Top logic out  ``lkp_req_*``, ``clr_done``, ``evt_*``, none         735 ps       450 ps
               ``bist_done``, ``bist_fail``
Scan input     ``scan_in``                             40% of shift n/a          55% of shift
Scan control   ``scan_out``, ``scan_en``,              40% of shift n/a          45% of shift
               ``test_mode``
============== ======================================= ============ ============ ============

The egress budgets leave about 120 ps over the placed path for the top's
clock tree and routing. The slice's ready registers are about 100 ps from
clock to output, and u_port0's slices stand about 250 um from it, which
gives the readies' 473 ps. Its outputs need up to 581 ps on the descriptor
bits, whose connection field feeds the slice's compare.

The pins towards the top's logic give the partition a register at the pin
or one short stage, while the top's side carries the route to the column
and the crossbar's allocation or a counter update. A partition's scan
input comes from a lockup latch that opens at the falling edge, and it
arrives after half the shift period. The other scan pins add the top's
wire and buffer tree to the top's 40%. The install and TAP pins end in the
central column and have no partition budget.

The budgets and the top's placed paths do not yet agree on three groups.
``ing_valid`` of u_port3 arrives at 744 ps, 70 ps later than the data bits,
because its enable gate beside the top pin drives the first span of the
crossing. The top's paths to the partitions' lookup response inputs (623
ps, ``lkp_rsp_entry`` of u_port0) and from their clear-done outputs (735
ps, ``clr_done`` of u_port3) exceed the 300 ps and 450 ps that the
partition is given, on copies whose pins lie about 250 um from the column.
These paths run between registers of the two levels, and the flat timing
check across the hierarchy is their judge. They are open.

6. Power
========

6.1 Grid
--------

Bumps stand at a 50 um pitch over the whole block, alternating VDD and VSS,
50 in all (10 by 5, centred on the die). M9 and M8 carry power alone, as
alternating VDD and VSS straps 2.0 um wide, eight pairs to a bump pitch, so
each 12 um bump pad lies over two M9 straps of its own net. M7 and M6 straps
lead down to the partitions' M5 power pins and the column's rails. Each
partition has M1 and M2 rails, M5 straps that are its power pins, and M5
straps over its SRAMs' M4 power pins.

The top's IR drop is judged with each supply fed at its bumps only, at four
points along each own-net M9 strap under a pad (200 points a supply). The
points are computed from the die and the grid settings, and the power grid
stage stops if one misses its strap.

6.2 IR drop
-----------

Static IR drop must stay within 3% of the supply on each rail at 1.25 times
the power of all four ports at full rate, with a segment boundary every 64
bytes. Static drop is linear in current, and at the workload's power the limit
is 3% / 1.25 = 2.4%. The drops of the two levels add, and the 2.4% is divided
between them as listed below. The partition measured 0.11% on VDD and 0.12% on
VSS (run P8), so most of the sum is given to the top, whose drop runs from the
bumps through the M9 to M6 meshes to the partitions' M5 pins.

=================================== ========== ================
Level                               Limit      At 0.7 V
=================================== ========== ================
srp_top, bumps to partition pins    2.1%       14.7 mV
srp_port, power pins to cells       0.3%       2.1 mV
Sum                                 2.4%       16.8 mV
=================================== ========== ================

The second case, a memory test with all 16 SRAMs running, is a variant
configuration of each level whose power mode is mbist. It is held to the same
2.1% and 0.3%, which is stricter than the 3% allowed for it and relaxes
nothing, because the memory test draws less than the functional workload.

The top's analysis takes each partition at the partition's own power in the
same case, given explicitly in each configuration: the functional case at the
partition's functional power and the memory-test case at its memory-test
power. Run T6 took the memory-test figure (28.77 mW a copy) in the functional
case as well, where a partition draws 37.02 mW, which understated the top's
functional drop. Repeaters and registers added at the top draw from the same
2.1%.

6.3 SRAM power
--------------

The SRAM models have a typical view only, and their power is taken from the
estimates below, at 1.0 GHz.

=============== ========= ========== =========
Macro           Instances Each       Total
=============== ========= ========== =========
fakeram_256x64  8         3 mW       24 mW
fakeram_256x128 8         5 mW       40 mW
All             16                   64 mW
=============== ========= ========== =========

A partition's memories draw 13 mW and the banks 12 mW. The Liberty view of
either macro gives 2.819 mW at 1.0 GHz from its clock pin (1.345 pJ an edge)
and its leakage (128.9 uW). The power analysis adds the rest of the estimate
to each instance (0.181 mW to a fakeram_256x64, 2.181 mW to a
fakeram_256x128), so each SRAM counts at its estimate plus the small power
of its other pins. IR figures that include the SRAMs are therefore
estimates.

6.4 Threshold voltage
---------------------

SLVT cells are limited to 25% of all cells at each level. Synthesis maps
the flip-flops to the RVT scan cell, whose clock-to-output delay is about
85 ps at SS, and the timing repairs never choose a scan cell. In the
partition, every register whose output misses the setup margin after global
routing takes the SLVT scan cell of the same footprint ahead of the setup
repair, and the hold repair that follows buffers the paths that become too
short. The routed ECO does the same with a 5 ps hold margin, since no hold
repair follows it, and gives each path under that margin a slower threshold
voltage on the gate nearest its endpoint that has setup slack to spare.
In run P21, 689 registers were swapped, and 14.2% of the partition's final
cells are SLVT.

7. Test
=======

7.1 Scan chains
---------------

The top has 16 scan chains. Chain *i* runs from ``scan_in[i]`` through a top
segment of about 1/16 of the top's scan flip-flops, then a DLLx1 lockup latch
on the top's clock, then segment *i* mod 4 of u_port(*i* div 4), to
``scan_out[i]``. The latch is needed because the chain crosses from the top's
clock tree to the partition's, which are built apart.

Each partition has four segments of equal length, and the top's segments are
equal too, which keeps each chain within 3% of the longest. With 9,942 scan
flip-flops a partition and 3,650 in the top with the egress slices (trial
T9), a chain holds 2,486 + 229 = 2,715 flip-flops at most and loads in 27.2
us at 100 MHz. Chains are stitched in placement order to keep scan wire under
5% of the routed signal wire. The top's segments are stitched after the
egress slice registers have been placed by their pins, and each lockup latch
is clocked from the branch of the segment that it ends. The TAP registers on
tck are not scanned, and neither are the 30 flip-flops with an asynchronous
reset: the two of reset_ctrl's synchroniser and the two-stage copy of it in
each of the 14 interface enables (ing0 to ing3, tid, egr0 to egr3, egr0_dsc
to egr3_dsc and the status merge's). With test_mode high their outputs are
bypassed by rst_n, so the enables' synchroniser stages are not tested by
scan.

7.2 Memory test
---------------

A start through MBIST_CTRL makes mbist_ctrl raise ``bist_req`` to each
partition and start the engine for the four banks. Each engine first waits for
the ports to drain (Interface specification, section 7) and then runs March C-
on its memories, ten operations a row, 2,560 cycles for 256 rows. All 16
memories run at once. The 16 fail bits and done are read through MBIST_STATUS.
The SRAM models have a fault hook that the testbench sets, and one run shows a
failing memory by its bit.

8. RTL freeze
=============

The RTL freeze point is commit 88aebe0. Coverage and mutants of both levels
run in CI from the freeze on.

The die outlines at freeze are listed below. They join the locked limits.

========= ===================== ===========================================
Level     Outline               Source
========= ===================== ===========================================
srp_port  110.16 x 238.68 um    core sized for 54% from the scanned netlist
srp_top   522.72 x 261.36 um    four partitions, channels and the column
========= ===================== ===========================================

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, named in its commit and in the run records. Changes to a
signed-off database are made as ECOs on it. Every commit after the freeze
point that changed a file under ``rtl/`` is listed below, oldest first.

======= ================ ======================================================
Commit  Modules          Reason and change
======= ================ ======================================================
8674f9e config_unit      The rtl check of run T5 found egr0_dsc[95] different
                         in the final netlist, because synthesis removed the
                         status register's constant kind bit. The four kind
                         bits are constants at the egress mux. No behaviour
                         changed.
e3b3cf7 srp_top,         Run T6 missed setup by 291.5 ps from
        reset_ctrl,      u_reset.sync_stage2 to u_port1/ing_valid and by
        config_unit,     294.7 ps from u_config.merge_status to
        mbist_ctrl,      egr0_dsc[88], both from one register in the column.
        interface\_      Each interface gets its own enable beside its pins,
        enable (new),    an unscanned copy of the reset synchroniser that
        status_merge     rst_n clears asynchronously, with a test-mode bypass
        (new)            and a hold register loaded from the hold's next
                         state. The status merge moves to its own module at
                         egr0's descriptor pins, with a select copy for each
                         24 bits.
c4aadd5 rec_delineator,  Run P8 showed the remainder loop's byte count
        conn_state,      (s2_after[75]) driving 96 loads through buffers, so
        payload_select,  the count gets a register copy for each group of
        payload_fifo,    consumers. The payload FIFO holds a data entry until
        srp_port         the next beat of its segment has left the parse
                         path, so that a payload cut by a record that ends in
                         a beat without payload bytes carries ``last`` on its
                         final data beat, as the Interface specification,
                         section 3.4, requires.
31930b3 conn_state,      At FIELD_SLOTS 2 and 3 the bubble after a one-beat
        srp_port         segment could be lost in an extractor stall, and a
                         connection then read its row before its last write.
                         conn_state holds the bubble through the stall
                         (parameter EXTRA_PASSES, 0 at four slots). At four
                         slots the partition was proved equivalent to the
                         previous revision.
7630b2a srp_port_pkg,    The extractor's pass count becomes one package
        field_extractor, function. As a local parameter of srp_port it was
        srp_port         written onto each black-box partition instance by
                         the top's synthesis, and the netlist reader of
                         OpenROAD stopped on it in CI. No behaviour changed.
290ceb0 port_ingress     Run P10b missed output setup at ing_ready by 9.7 ps.
                         ing_ready gets its own register that drives the pin
                         alone, and the internal ready is rebuilt from the
                         skid flag and a new open flag, proved equal by
                         ``make formal``.
d8254e4 srp_top,         The DMA engine's ready could not cross the die to
        egress_slice     u_port0 and load its output registers in one cycle
        (new)            (section 5.5). Every egress port ends in a two-entry
                         register slice on its data and descriptor channels
                         beside its pins, with registered readies, and a data
                         beat waits at the pins while a descriptor of its
                         connection waits in the slice.
7408083 egress_slice,    Trial T8 missed setup by 469.0 ps, and trial T9e
        reset_ctrl,      still by 46.3 ps on the slice's connection compare.
        srp_top          The compare is made a cycle ahead and registered, off
                         the valid outputs, and each slice gets its own
                         registered reset beside it.
8a74f15 config_unit,     Port 0 counted its commands only until their status
        status_merge,    reached the status merge ahead of the egress slice,
        srp_top          so it took a fifth and a sixth command while two
                         statuses waited in the slice, and the testbench's
                         command-limit check failed. Commands are counted
                         until their status's handshake at the egr0_dsc pins,
                         and the accept hold is decoded from registers after
                         port 0's enable, because a path from ing0_conn
                         through the count missed setup by 103.5 ps in trial
                         T10a.
9f92ced conn_state       A clear took the state of the row last read for
                         another connection, or the power-up contents of the
                         read register, so it could close a payload that
                         never left or leave a cleared payload open (its data
                         then stalled the payload FIFO, or left before its
                         descriptor). A clear now reads its own row in the
                         cycle in which it enters.
2d199a6 rec_delineator,  A clear passes with a byte count of zero, which
        field_extractor  reported a record end, and then a cut payload error,
                         when 1 to 16 bytes of the open fragment remained. A
                         clear's pass closes no fragment and counts no error.
178e489 field_extractor  A fragment that ended inside word 0 of a header
                         counted no error, because the break was judged on
                         the walk state of the record before.
55bf9ce rec_delineator,  Descriptor latency reached 16 cycles behind three
        field_extractor, empty RPC records, and 22 with two-beat segments of
        srp_port         empty markers between a header and its completing
                         beat, because each further event of a beat took a
                         delineator pass that held the beats already
                         accepted. Every event of a beat is taken in one
                         pass, the walk end and the grid breaks of records
                         inside a beat are decided in the delineator, and the
                         error backlog closes the ingress pins at eight.
3e93bbb rec_delineator,  A record broken before its first word kept its
        field_extractor, first-word flag, so a later word of the broken record
        srp_port         started a walk (an SMB2 WRITE in a later SMB Direct
                         message of the record gave a descriptor) and a
                         second off-grid fragment end counted a second error.
                         A break clears the flag, and the delineator flags a
                         break before the first word for the error count.
e29b751 rec_delineator,  A stream of records broken off the word grid counted
        field_extractor  two errors too many on each port: a break after a
                         first word that straddled two beats, and an early
                         break beside a new record's words after the broken
                         record's walk had ended. The first-word flag counts
                         only with no word of the record ahead of the break,
                         and an early break only while the walk is live.
6a9fde4 field_extractor  At FIELD_SLOTS 3 an early break was judged on the
                         walk that the beat's first pass had left, and the
                         same stream counted one error too many. The walk
                         ahead of the beat is kept from its first pass. The
                         logic at four slots is unchanged.
159e739 field_extractor  The walk chain starts from the walk-end flag of the
                         walk ahead of the pass instead of a second copy of
                         its compare. The logic is unchanged.
72819b5 rec_delineator,  The one-pass delineator left the partition at 55.5%
        srp_port_pkg     utilization at global placement, over the 54% of the
                         floorplan. Every lane formed a 32-bit reload sum for
                         an RPC marker. Now each lane forms its low eight bits
                         and a far flag, and the upper bits of a far reload
                         are summed in the next cycle, as for SMB Direct
                         messages. The delineator's area falls from 2,274 to
                         1,959 um2. No behaviour changed.
ab3115e rec_delineator,  An early break of a record whose first word came in
        field_extractor, the same beat, beside the next record's first word,
        srp_port         was judged on the walk ahead of the beat, the record
                         before's, which had ended, so its error was not
                         counted. The delineator flags such a break, and the
                         extractor counts it on the record's own walk.
======= ================ ======================================================

9. Verification
===============

9.1 Testbench runs
------------------

The self-checking testbench drives all four ports and the install and TAP pins
from the specifications alone. Its runs are listed below.

================ ==============================================================
Run              Traffic and checks
================ ==============================================================
workload         One beat a cycle on every port, 64-byte segments, a new
                 connection at every segment, streams of NULL replies, and
                 READ replies whose slots fall in one bank
latency          One port active at a time, the descriptor latency of each
                 record, with READ reply headers behind three empty RPC
                 records and in 4-byte RPC fragments
short_segments   Two-beat and one-beat segments in the patterns A, A, then
                 A, B, A, then A, B, C, A
misaligned       1,448-byte segments, SMB Direct messages of odd length,
                 multi-fragment records, SMB2 messages over several SMB
                 Direct messages, and beats with several fragment starts
                 after a marker in lane 0
configuration    Register access, the per-connection clear and reuse of the
                 index, status during port 0 payload traffic, 24 clears
                 straight after reset, clears that cut a payload 1 to 17
                 bytes short with ERR read around each, and clears beside
                 another connection's open payload
install          Equal IDs on two ports and two connections, slot collisions,
                 misses, WRITEs, installs racing lookups of their slot
errors           Malformed, truncated, zero-length and maximum-length
                 fragments, lost SMB Direct framing, fragments that end
                 inside header word 0, headers broken twice off the word
                 grid or ahead of a fragment that holds a whole WRITE, 24
                 clears while another connection is inside its payload, on
                 every port about 300 beats of short records broken off
                 the word grid, up to two a beat, which outrun ERR, and on
                 every port 576 segments that each hold a record broken off
                 the grid at body offsets 1 to 11 behind a whole record,
                 with its marker at offsets 4 to 19 and a last fragment of
                 0 to 3 bytes, then a whole WRITE
backpressure     Long DMA back-pressure on each egress, with a clear behind
                 a stalled segment
resets           Each reset alone, in mid-traffic and during a memory test, and
                 an access in the first cycle after each
memory_test      A memory test started in mid-traffic, all memories passing
memory_fault_64  An injected fault in u_state, seen by its fail bit
memory_fault_128 Injected faults in u_hdr_a and u_hdr_b, seen by their fail
                 bits
================ ==============================================================

The workload run prints ``FIGURE ingress_beats_per_1000_cycles N`` for the
slowest port over the sustained window, which must be 1000. Only the latency
run prints ``FIGURE descriptor_latency_cycles N``, the largest latency seen,
which must be 15 or fewer.

The bench takes the extractor's slot count S from ``+field_slots`` (4 when it
is not given), since it cannot read the parameter of the partitions. A beat
holds four header words and a slot takes one a cycle (section 1.2), so a
beat spends at most ceil(4/S) cycles in the extractor. In the full-rate
phase of each of the latency, short_segments, misaligned and install runs,
ready may therefore fall for at most ceil(4/S) - 1 cycles in a row
while a beat is offered, which is never at four slots, and the workload's
slowest port must accept at least 1000 / ceil(4/S) beats in its 1000-cycle
window. CI also runs every bench run with the partition built at
FIELD_SLOTS 2 and at 3 (``make ci-slots``). There the workload's rate under
1000 beats and the latency run's latency over 15 cycles are listed misses,
since only four slots keep to them, and every other error fails the run.

9.2 Sign-off
------------

Each level has a sign-off configuration, which includes that level's locked
limits. The configurations are listed below.

===================== ========= =========== ===================================
Configuration         Level     Clocks      Modes
===================== ========= =========== ===================================
signoff/srp_port.toml srp_port  clk         func, shift, capture, mbist
signoff/srp_top.toml  srp_top   clk, tck    func, shift, capture, mbist
===================== ========= =========== ===================================

The partition's port budgets of section 5.5 stand in signoff/srp_port.toml.
The project's scripts add a scan shift simulation through every chain, a
four-state simulation in which no control output is unknown after reset, flat
timing across the two levels, and the CI floorplan check of utilization,
keep-outs, pin sides, macro orientation, chains and routing layers.
