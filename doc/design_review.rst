..
   ===========================================================================
   design_review.rst : review findings and their coverage
   ===========================================================================

################################
Embayment-SRP design review
################################

The architecture of Embayment-SRP was reviewed before design work began, and
the specification now carries every fix. Concrete cases were worked through it
step by step in three classes: ordinary operation, limits, errors and mode
changes, and budgets. Area and pin counts were set against the floorplan,
timing budgets were followed across the level boundary and the corners, the
clock and power plans were recomputed, and the design's own hazards were
tested. Only faults shown by a failing case were recorded.

1. Findings
===========

The table below records the review findings. Rows R1 to R15 come from the
first review of the architecture, and rows S1 to S6 from the further cases
worked through it afterwards. Each row gives the failing case, its severity,
the fix now in the specification or the reason for none, and the testbench run
or flow run that covers it. A row's coverage is by the named run.

==== ==================================== ======== ==================================== ================
ID   Case                                 Severity Fix, or reason for none              Covered by
==== ==================================== ======== ==================================== ================
R1   A table entry held no port, and its  high     The entry holds valid, spare, port,  install
     slot was the ID's low 10 bits. SMB2           connection, ID[31:10] and a 30-bit
     MessageIds count from 0 on every              tag, at slot ID[9:0] XOR {port,
     connection, so READ 40 of port 0              conn}. Only host-chosen IDs are
     connection 3 and of port 2                    installed. A miss and every WRITE
     connection 3 took one entry, and              get an untagged descriptor that
     port 2's data went to port 0's                carries the ID.
     buffer. WRITE IDs are chosen by the
     peer and could never be installed.

R2   Parsing on the stream-offset grid    high     Words are taken from the record's    misaligned
     carried a partial beat across                 start, and the aligner carries the
     segments. With 1,448-byte segments            last 11 stream bytes of a segment,
     the header's last word waited for             so every complete word is parsed in
     the next segment, so its payload              its own segment.
     bytes stalled the FIFO or were
     dropped. Parsing the partial beat at
     the segment end cost a cycle
     instead, 800 beats per 1000.

R3   An SMB Direct message of 24 + 85 =   high     Words are read at any byte offset    misaligned
     109 bytes puts the next message at 1          from each record's start. The first
     mod 4. Its DataOffset, DataLength             fix, a rotation passed a beat ahead,
     and MessageId then straddle stream            was replaced under S1.
     words, and every later message of
     the connection is misparsed.

R4   rst_n reached the partition's reset  high     Every ready and valid is gated by    resets
     register at one edge, but the                 the level's reset and test-busy
     registered ready fell only at the             flags, and at the top's pins by
     next, so a beat or an install                 rst_n. The transport and DMA engines
     accepted in between was lost.                 also take rst_n.

R5   One-beat segments had been ruled     high     One-beat segments are accepted. When short_segments
     out, but they occur (a 4-byte tail            the write buffer is full, ready
     after a 1,460-byte MSS). With two-            falls for one cycle.
     beat segments every state memory is
     at full bandwidth, so each one-beat
     segment deepened the write buffer
     until it overflowed and a
     connection's state was lost.

R6   For two two-beat segments of         medium   Each loop (carry, remainder,         short_segments
     connection A back to back, the                extractor state) continues from its
     second read row A before the first            own register for a successor of the
     had produced A's remainder and                same connection, and compares at its
     extractor state. Forwarding from the          own stage with the segments ahead.
     read side gave the value from before
     the first segment, and the boundary
     landed 32 bytes late.

R7   With two lookups in flight and a     medium   Only placeable records are looked    workload
     lookup for every RPC message, back-           up, with up to four lookups in
     to-back 28-byte NULL replies need             flight.
     0.571 lookups a cycle against 0.5,
     and the port fell to 875 beats per
     1000, lower with bank conflicts.

R8   Choosing FIELD_SLOTS by cell count   medium   FIELD_SLOTS is chosen only among     workload
     alone could pick 3 or 2, and two              values that hold 1000 beats per 1000
     slots give 967 beats per 1000 on 4            cycles. A miss of the planned size
     KB READ replies.                              corrects the planned size.

R9   An NFS WRITE split into fragments of medium   payload_select removes marker words  misaligned
     996 bytes and the rest puts payload,          inside a payload and packs the rest
     marker and payload in one beat. One           to lane 0.
     shift cannot pack it, so the beat
     became two data beats, and egress
     fell behind ingress (895 per 1000
     with 64-byte fragments).

R10  A TAP reset synchronous to tck never medium   The TAP registers have an            resets
     acts while tck is parked, and the             asynchronous reset on trst_n. A test
     memory-test start flip-flop could             starts only on a change of the start
     power up at 1 and take the memories           toggle seen after both resets.
     in mission mode.

R11  A memory test started during traffic medium   The test drains first, and the block memory_test, resets
     lost the lookups in flight or                 stays not ready until rst_n. The tck
     answered them with March data, and            side loads pass and fail on the
     the payload FIFO then waited for              synchronised rising edge of done.
     ever. The cleared rows left live              rst_n aborts a running test.
     connections mid-record afterwards,
     misparsed for up to 2^31 bytes. Pass
     and fail could be read while rst_n
     cleared them.

R12  A connection index reused by the     medium   A per-connection clear command on    configuration
     transport engine continued the old            connection 255. The host waits for
     record, and 45,668 bytes of the new           its status descriptor before the
     stream went to the old READ buffer.           index is reused.

R13  At 105 x 215 um a partition reached  medium   The estimate was derived again from  first placement
     54% only if every cell were the size          a cell mix (partition 80 x 176 um,   run, CI
     of a scan flip-flop, and the widths           die 400 x 200 um), and is derived    floorplan check
     added up to 507 um against a 490 um           again from the first synthesis.
     die.

R14  The memory-test IR case is held to   low      None. The tighter limit relaxes      IR run of the
     the scaled 2.4%, although 3% is               nothing, and that case draws about   mbist power
     allowed for it.                               half the functional power.           variant

R15  If the port 0 status merge stored a  low      The merge holds partition 0's        configuration
     partition descriptor, the                     dsc_ready low while it sends status,
     partition's payload could leave               and stores no partition descriptor.
     before it.

S1   A 25-byte SMB Direct message         high     The delineator and the extractor     misaligned
     (DataOffset 24, DataLength 1) that            read words at any byte offset of the
     starts in lane 0 of beat 0 has its            beat and its neighbour, and a start
     DataLength in beat 1, and the next            found in a beat takes effect in that
     message starts at lane 9 of that              beat. A beat that holds a fragment's
     beat. Beat 1 had already been                 length field and its end may cost
     rotated, so the next header was               one cycle (Interface specification,
     misread and the connection lost               section 3.1).
     every later boundary. A 5-byte RPC
     fragment does the same.

S2   A 132-byte READ reply header arrives high     The lookup starts when the header    short_segments
     in 32-byte segments between other             completes, with the transfer ID
     connections. The lookup started at            captured earlier, and the entry goes
     the XID returned about four cycles            straight to the descriptor builder.
     after the segment's state was                 No lookup result is stored.
     written. Saving it took a second
     write that two-beat segments leave
     no cycle for, and a later segment of
     the connection could write back a
     copy without it, losing the buffer
     tag.

S3   A 4,096-byte SMB2 READ response      high     The record is the SMB2 message made  misaligned
     arrives as four SMB Direct messages           of consecutive data-transfer
     of at most 1,364 bytes, and only the          messages up to RemainingDataLength
     first holds the SMB2 header. The              0. Inner headers and their padding
     second was parsed as a header and             are removed from the payload.
     the payload never completed, or the
     inner 24-byte headers were written
     into the host's buffer.

S4   A READ reply sent as two fragments,  high     No minimum-length test. A reply is   misaligned
     the first holding only the 24-byte            looked up when its header completes,
     reply header with its last-fragment           in whichever fragment that is, under
     bit clear, failed the minimum-length          the word grid rule (Interface
     test and was never looked up. Its             specification, section 3.3).
     payload got no tagged descriptor and
     was dropped or held in the FIFO.

S5   A reply that missed was both         medium   Every parsed reply that misses sends install
     discarded by the speculative READ             an untagged descriptor with its
     parse and owed an untagged                    payload, limited to the record. The
     descriptor by the install rule. The           host discards untagged READ payloads
     data of a READ that the host could            whose ID is not one of its
     not install was lost, and a READDIR           transfers.
     reply could give one byte of false
     payload that the host did not
     expect.

S6   Connection 9 of port 2 closes mid-   medium   The clear travels through the        configuration,
     record while its last segment is              partition's pipeline behind every    backpressure
     held by egress back-pressure. The             accepted beat, resets the row and
     clear on port 0 writes row 9 and              the loop registers, and returns its
     returns its status, then the old              status after the write.
     segment writes its remainder back,
     and a successor of the connection
     continues from the loop registers.
     The new connection 9 starts inside
     an old record.
==== ==================================== ======== ==================================== ================

2. Cases found sound
====================

Worked through in the same way, these parts were found sound: memory bandwidth
with two-beat segments of different connections, the A, B, A forwarding path
through the write buffer, the 12-cycle latency split against 15, the 16-beat
payload FIFO against the latency with contention, the IR arithmetic
3% / 1.25 = 2.4% = 1.8% + 0.6%, lockup latches on the launching top clock,
chain balance from equal partition segments, the pin count of the south edge,
unregistered buses across the die at SS, and the crossbar and SRAM read
cycles.

3. Later changes
================

A later change to the architecture is reviewed in the same way, and its
findings are added to the table below. Rows C1 to C4 come from the review of
the changes after the first full pass (partition run P8, top run T6), worked
through on budgets and limits across the change.

==== ==================================== ======== ==================================== ================
ID   Case                                 Severity Fix, or reason for none              Covered by
==== ==================================== ======== ==================================== ================
C1   The top's IR analysis took each      high     Each top configuration gives the     T6 grid trial
     partition at the power of its                 partition's power of its own case    (16_top_ir.rst),
     latest sign-off run, the memory-test          (37.02 mW functional, 28.77 mW       T7 sign-off,
     variant (28.77 mW), in the                    memory test), and the M6 and M7      ir_split
     functional case too, where a                  straps were made denser where the
     partition draws 37.02 mW. Scaled,             drop accrued. On T6's placement the
     the top's VDD drop is 2.58%, above            functional drop fell to 1.75%.
     its 2.1% share.

C2   An enable register with a            high     Each enable is an unscanned copy of  resets (reset
     synchronous reset beside the pins             the reset synchroniser, cleared      between two
     stays 1 at the first edge after               asynchronously by rst_n, with the    edges)
     rst_n falls, so ing0 accepts a beat           test-mode bypass. Its hold terms
     with rst_n low (likewise egress               are loaded from their next state,
     valid and tid_ready).                         so they add no cycle.

C3   The repeater query "every net        high     Nets are taken from every partition  T7 repeater
     between a top pin and a partition             pin through the buffers that         report
     pin" misses the nets that end at              placement left, to the first cell or (7_repeaters.txt)
     the enables and the status merge              pin that is not a buffer, and every
     and the lookup, clear, event and              such net longer than the repeater
     memory-test nets between u_port0 or           span is buffered. The gating and
     u_port3 and the column.                       merge cells are fixed stages.

C4   The size correction said the         medium   The count is broken down by unit     sizing record
     partition's excess was mainly                 and cell kind, with buffers and      (04_sizing.rst)
     registers, but its scan chains hold           inverters apart. Flip-flops are
     about 9,860 flip-flops of 72,949              13.5% of the flat count, and three
     cells.                                        quarters of the cells lie in four
                                                   units.
==== ==================================== ======== ==================================== ================

4. Mutants left alive
=====================

The mutants below survived the partition's sign-off run P10b and the top's
``--only mutants`` run on the same RTL (commit 2e825d9). Partition mutant 93
(a busy tag taken as free, which allows only two lookups in flight) is now
caught by the lookup bursts of the latency run. The properties named below
are proved by ``make formal`` (SymbiYosys, k-induction of depth 4), which
runs outside CI. A mutant whose argument rests partly on reading the code
stays listed as a miss.

======= ============================================ =====================================================
Mutant  Change                                       Argument, and its proof or assertion
======= ============================================ =====================================================
port 18 bit 10 of the kept hold flags stuck at 0 in  The input matters only in a cycle with a hold start,
        payload_fifo's entry_held                    where either no hold runs or the running one ends.
                                                     Proved (tasks field_extractor, payload_select,
                                                     payload_fifo).
port 22 bit 0 of the value from lanes 0 to 14 stuck  That value is used only in a cycle with an event in
        at 0 in the remain_reload OR of lane 15      lane 15, and the remainder loop picks at most one
        (rec_delineator)                             lane, so it is zero then. Proved (task
                                                     rec_delineator).
port102 lane_second for lane 13 stuck at 0 in        A second marker after an event in lane 13 needs a
        rec_delineator                               beat of 18 bytes or more, which the interface leaves
                                                     undefined. Proved for beats of 16 bytes or less
                                                     (task rec_delineator), and the byte-count bound is
                                                     proved in conn_state and port_ingress.
top 8   upper_step carry term inverted (u_port3)     Acts only when a fragment counts down across 8, 16,
                                                     32 or 64 MiB, and shows about 524,000 beats later,
                                                     past the bench's run time. The countdown arithmetic is
                                                     proved against plain sums (task countdown), which fails
                                                     with the mutant. Listed as a miss.
top 30  s3_reply_word[3] stuck at 0 (u_port0)        The row walk is used only in the first pass of a
                                                     segment's first beat, where msg_type lies at most in
                                                     quad 1. The misaligned run's sweep covers every lane
                                                     and cut. No proof, so listed as a miss.
top 101 take stuck at 1 in s3_zero_word (u_port0)    With four slots hold is 0, so take equals pass_valid,
                                                     and s3 data is used only under s3_valid. The first
                                                     part is proved (task field_extractor), the use of the
                                                     data only read. Listed as a miss.
top 102 ~hold_same stuck at 1 in payload_fifo        Acts only if a clear of a connection is taken between
                                                     two beats of its own segment, which the interface
                                                     leaves undefined. The bench asserts that every clear
                                                     is sent between its connection's segments.
top 105 pend_set stuck at 1 for pend_length          pend_length is read only in the cycle after pend_set
        (rec_delineator)                             or while s4 is valid. Proved that pend_valid follows
                                                     pend_set and that hold is 0, the use of the data only
                                                     read. Listed as a miss.
top 106 sweeping stuck at 1 in conn_state's mem_ce   Adds only idle memory reads, whose data is used only
                                                     after a functional read. Proved (task conn_state).
======= ============================================ =====================================================

The top's mutant run on the command-limit change (design review rows E9 and
E10) drew the same mutants 8, 101, 102, 105 and 106, and all five survived
again. Its mutant 30 is another change, which the bench caught, so the row
of top 30 stands for the earlier draw only.

The partition's sign-off run P13 (commit 7408083, with the ingress ready
copy) drew its mutants again from the changed RTL and left the same two
survivors. Its list writes mutant 102 as ``lane_second[2]`` stuck at 0,
because the mutation tool numbers the bits of the flattened array, in which
lane 0 is bit 15. In the tool's own netlist the mutated input depends on
the ``s2_after`` field of lane 13 only, so the argument and proof above
apply to it. A second marker fits into a beat of 16 bytes after an event in
lanes 0 to 11, and the bench catches the flag stuck at 0 in each of those
lanes (misaligned run, which sends second markers after events in lanes 0
to 3 and after odd fragments). Stuck at 0 in lanes 12 to 15 it passes every
run.

The partition's mutant run on the one-pass delineator (RTL of commit
db7249c) left four survivors. Mutant 3 (bit 0 of lane 0's marker stuck at 1
in its compare for lane 7) and mutant 106 (``!lane_new_far`` inverted in
lane_ends of lane 4) are now caught by the misaligned run's phase of fragment
starts after a marker in lane 0. Mutants 18 and 22 are the rows port 18 and
port 22 above.

5. Egress register slices
=========================

The egress handshake of u_port0 does not fit one cycle (specification,
section 5.5), so every egress port now ends in a register slice beside its
pins, with registered readies towards the partition. The change was
reviewed before it went into the design, on a first draft whose findings
were E1 to E7, and E8 came from the testbench on the second draft. E9
came from the testbench's command-limit check and E10 from a top trial. E11
to E13 came from release run REL1 and trial T16. The table gives each
finding and its fix in the design. Rows whose coverage
names a top run stay open until that run has been made.

==== ==================================== ======== ==================================== ================
ID   Case                                 Severity Fix, or reason for none              Covered by
==== ==================================== ======== ==================================== ================
E1   The 400 ps output budget allows 35   high     The compare that keeps a beat        Top SS setup into
     ps for the slice's setup, but every           behind its descriptor reads slice    the slices, flat
     slice register of the first draft             registers only, and a beat once      timing (open)
     had logic in front: about 135 ps on           released stays released. The
     data bits and 340 ps on a                     partition's paths into a slice
     connection compare on the arrival             pass two multiplexers.
     path, so u_port0's paths missed by
     27 to 240 ps.

E2   The ready budget assumed 60 ps of    high     The partition's egress budgets are   Top clock skew
     clock to output, where a slice                set from the placed top with the     report, flat
     register needs about 100 ps, and              slices, with the skew stated.        timing (open)
     left 10 ps for the 100 ps of skew
     allowed between top and partition
     registers.

E3   Hold at FF from u_port3 to its       medium   The top's hold repair inserts delay  Top and flat hold
     slice over 10 to 20 um of wire:               cells at the slice inputs, in every  at FF (open)
     about 50 ps of arrival against up             mode.
     to 118 ps needed at 100 ps of skew.

E4   1,844 scanned flip-flops and their   medium   The south channel is widened from    Placement trial
     logic in the 10.8 um south channel            10.8 to 15.12 um at the north        T9b
     beside the repeater trunks: egr3's            channel's expense, within the
     span alone reached 63% density,               frozen die. The slice registers and
     and detailed placement left 728               the gates at the egress pins are
     cells unplaced (trial T8).                    placed by their pins.

E5   54 constant descriptor pins of       low      Every descriptor bit passes the      Unconstrained
     ports 1 to 3 were wired from the              slice registers.                     endpoint report
     partitions across the die with no
     register in the first draft,
     against the interface text.

E6   A status could enter port 0's        medium   The status merge stays ahead of the  configuration,
     descriptor slice ahead of a                   slice and keeps its rule, and the    mutants
     stalled partition descriptor in the           slice keeps order. The top's mutant
     first draft (surviving mutant).               run on the slices left no survivor
                                                   in them.

E7   The specification's top scan         low      Corrected from the synthesized top   Scan shift
     flip-flop count and chain length,             with the slices.                     simulation
     and the planned top size (15,000
     against 18,078 synthesized), were
     wrong.

E8   A data beat left the slice before    high     A beat waits at the pins while a     Every bench run
     its descriptor, which still waited            descriptor of its connection is      (descriptor order
     in the descriptor slice: the                  held in the slice. The interface     check)
     partition releases payload once               specification says so.
     the descriptor has left the
     partition, not the pins (8 of 16
     bench runs failed on the second
     draft).

E9   Commands were counted until their    high     A command is counted until its       command limit
     status entered port 0's egress                status's handshake at the egr0_dsc   check (every
     slice, not until it left the pins,            pins (kind 8), so the statuses in    run), configu-
     so port 0 took a fifth and a sixth            the slice count too.                 ration run's
     command while two statuses waited                                                  command-limit
     in the slice, and took a command in                                                phase
     the cycle in which a status left
     with four waiting (all 12 runs
     failed the testbench's new
     command-limit check).

E10  The accept hold register took the    medium   The count runs from the registered   command limit
     command compare, the count and its            command, and the hold is decoded     check, top trial
     decode in one cycle from ing0_conn,           from registers after the enable, in  T11 timing
     250 um from the column (trial                 the same cycle as before, so the
     T10a: SS setup -103.5 ps).                    pins see no change.

E11  The crossings ran along the south    high     East of the column the crossings     Release run REL2
     channel's east half beside the                run on M6 over the partitions'       (detailed route,
     slices: 329 repeaters between x =             south rows, with repeaters in the    open)
     290 and 330 um and the buses on M2            column and the plain channels.
     to M4 under u_port2's ingress pins.
     The detailed route stalled at
     14,299 violations, and 85% of the
     markers in its fifth pass's report
     lay there (run REL1).

E12  The command count's register stood   medium   The count's registers stand by       Release run REL2
     in the column and its next state              egr0's descriptor pins on the        (timing, open)
     by egr0's pins: -232.3 ps at SS               slices' clock tree. Its output path
     after global route (run REL1).                to ing0_ready crosses the die in a
                                                   full cycle instead.

E13  The tree levelled the south          medium   The route stage levels the south     Release run REL2
     channel's registers with the                  tree with the column on routed       (skew, open)
     column on placement estimates;                parasitics before the top with the
     routed, they came up to 170 ps                partitions.
     after the column's (trial T16).
==== ==================================== ======== ==================================== ================

Checked and found sound: a descriptor before its first data beat, freedom
from deadlock (the DMA engine accepts descriptors without waiting for
data), one beat per cycle, the latency of 13 cycles against 15, reset
between two edges, test mode, the memory test's drain, scan balance, the
column width and die size, and the top's cell count against its limit.

6. Parse faults after the freeze
================================

Concrete cases worked through the partition's RTL after the freeze found
the faults F1 to F4, and the test written for F3 found F5 in the mend. F6
follows from the fix of F4, and its test found F7 and F8. Each fix has a
testbench case that fails without it. The table gives each finding and its
fix.

==== ==================================== ======== ==================================== ================
ID   Case                                 Severity Fix, or reason for none              Covered by
==== ==================================== ======== ==================================== ================
F1   A clear took the state of the row    high     A clear reads its own row in the     configuration
     last read for another connection,             cycle in which it enters, with the   (clears beside
     or the read register's power-up               write buffer held, so every unit of  an open payload,
     contents. It closed a payload that            its pass sees that connection's      24 clears after
     never left (the payload FIFO then             state.                               reset), errors
     stalled the port), or left a                                                       (24 clears)
     cleared payload open, so that the
     next payload left before its
     descriptor.
F2   A clear passes with no bytes, so     medium   A clear's pass closes no fragment    configuration
     the delineator's last lane wrapped            and counts no error of any kind.     (cuts of 1 to 17
     to 15 and a cut with 1 to 16 bytes                                                 bytes)
     left counted an error.
F3   A fragment ending inside word 0 of   low      The delineator flags a break before  errors (k = 1 to
     a header counted no error, since              the record's first word, and the     3, RPC and SMB
     the break was judged on the walk              extractor counts it from that flag.  Direct)
     state of the record before.
F4   Descriptor latency reached 16        high     Every event of a beat is taken in    latency (three
     cycles behind three empty RPC                 one pass. Only the first depends on  empty records,
     records, and 22 with two-beat                 the remainder, and the later ones    4-byte
     segments of empty markers between             follow from the beat's own bytes.    fragments)
     a header and its completing beat,
     because each further event of a
     beat stalled the beats already
     accepted.
F5   A record broken before its first     high     A break clears the record's          errors (headers
     word kept its first-word flag, so             first-word flag, so the rest of the  broken twice and
     a later word of it started a new              record is skipped.                   ahead of a whole
     walk (a descriptor for an SMB2                                                     WRITE)
     WRITE inside a broken record) and
     a second off-grid end counted a
     second error.
F6   With F4's fix one pass can find up   low      The ingress pins close while eight   errors (records
     to six errors, more than the one a            or more errors wait (Interface       broken off the
     cycle that evt_error carries.                 specification, section 3.1).         grid, up to two
                                                                                        a beat, on four
                                                                                        ports)
F7   A record's first word straddling     medium   A break counts from the first-word   errors (records
     two beats, whose walk a must rule             flag only when no word of the        broken off the
     then ended, counted an error for a            record came ahead of it in the       grid)
     later off-grid fragment end.                  beat.
F8   A broken record's marker straddling  medium   An early break beside a new          errors (records
     two beats made the early-break path           record's words counts only while     broken off the
     count an error for the next record,           the walk ahead of the beat is live.  grid)
     whose words followed in that beat.
==== ==================================== ======== ==================================== ================
