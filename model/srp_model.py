# ============================================================================
# srp_model.py : reference model of srp_top and srp_port
# ============================================================================

MASK32 = 0xFFFFFFFF

ID_VALUE       = 0x53525001
CTRL_RESET     = 0x0000000F
CTRL_ADDRESS   = 0x004
ID_ADDRESS     = 0x000
COUNTER_BASE   = 0x100
COUNTER_STRIDE = 0x20
COUNTER_NAMES  = ("DESC", "HIT", "MISS", "ERR", "RSVD")
RESERVED_CONN  = 255

KIND_TAGGED   = 1
KIND_UNTAGGED = 2
KIND_STATUS   = 8

RESULT_DONE    = 0
RESULT_OPCODE  = 1
RESULT_ADDRESS = 2
RESULT_SHORT   = 3

OP_WRITE = 1
OP_READ  = 2
OP_CLEAR = 3

FRAME_RPC  = 0
FRAME_SMBD = 1

RPC_HEADER_BYTES  = 4
SMBD_HEADER_BYTES = 24
SMB2_PROTOCOL_ID  = 0x424D53FE

OPAQUE_LIMIT          = 400
HANDLE_LIMIT          = 64
SMB2_READ_OFFSET_MIN  = 80
SMB2_WRITE_OFFSET_MIN = 112


class Ambiguous(Exception):
    """The stimulus reaches a case whose outcome the specification leaves open."""


# ----------------------------------------------------------------------------
# Descriptor and table encodings
# ----------------------------------------------------------------------------

def placement_descriptor(kind, port, conn, smb, write, field, length):
    value = kind << 92
    value |= port << 90
    value |= conn << 82
    value |= smb << 81
    value |= write << 80
    value |= (field & MASK32) << 48
    value |= (length & MASK32) << 16
    return value


def status_descriptor(result, seq=0, op=0, conn=0, port=0, address=0, value=0):
    word = KIND_STATUS << 92
    word |= seq << 84
    word |= op << 76
    word |= result << 72
    word |= conn << 64
    word |= port << 62
    word |= address << 32
    word |= value & MASK32
    return word


def table_entry(valid, port, conn, transfer_id, tag, spare=0):
    entry = valid << 63
    entry |= spare << 62
    entry |= port << 60
    entry |= conn << 52
    entry |= ((transfer_id >> 10) & 0x3FFFFF) << 30
    entry |= tag & 0x3FFFFFFF
    return entry


def table_slot(port, conn, transfer_id):
    return (transfer_id & 0x3FF) ^ (port << 8 | conn)


def entry_hits(entry, port, conn, transfer_id):
    return (entry >> 63 & 1) == 1 \
        and (entry >> 60 & 3) == port \
        and (entry >> 52 & 0xFF) == conn \
        and (entry >> 30 & 0x3FFFFF) == (transfer_id >> 10 & 0x3FFFFF)


def counter_address(port, index):
    return COUNTER_BASE + COUNTER_STRIDE * port + 4 * index


# ----------------------------------------------------------------------------
# Header walks
# ----------------------------------------------------------------------------
# Each walk is a generator that is sent one 32-bit word at a time and returns
# END (a "must" rule broke), ERROR (a length above its limit) or a Header.

END   = "end"
ERROR = "error"


class Header:
    def __init__(self, smb, write, transfer_id, length, data_offset=None):
        self.smb = smb
        self.write = write
        self.transfer_id = transfer_id
        self.length = length
        self.data_offset = data_offset


def skip_opaque(limit, with_flavor):
    if with_flavor:
        yield
    length = yield
    if length > limit:
        return False
    for _ in range((length + 3) // 4):
        yield
    return True


def rpc_call_walk(xid):
    if (yield) != 2:
        return END
    if (yield) != 100003:
        return END
    if (yield) != 3:
        return END
    if (yield) != 7:
        return END
    if not (yield from skip_opaque(OPAQUE_LIMIT, True)):
        return ERROR
    if not (yield from skip_opaque(OPAQUE_LIMIT, True)):
        return ERROR
    if not (yield from skip_opaque(HANDLE_LIMIT, False)):
        return ERROR
    for _ in range(4):
        yield
    length = yield
    return Header(0, 1, xid, length)


def rpc_reply_walk(xid):
    if (yield) != 0:
        return END
    if not (yield from skip_opaque(OPAQUE_LIMIT, True)):
        return ERROR
    if (yield) != 0:
        return END
    if (yield) != 0:
        return END
    follows = yield
    if follows == 1:
        for _ in range(21):
            yield
    elif follows != 0:
        return END
    yield
    yield
    length = yield
    return Header(0, 0, xid, length)


def rpc_walk():
    xid = yield
    msg_type = yield
    if msg_type == 0:
        return (yield from rpc_call_walk(xid))
    if msg_type == 1:
        return (yield from rpc_reply_walk(xid))
    return END


def smb2_walk():
    if (yield) != SMB2_PROTOCOL_ID:
        return END
    yield
    status = yield
    command = (yield) & 0xFFFF
    response = (yield) & 1
    yield
    message_id = yield
    if command == 8 and response == 1 and status == 0:
        write = 0
    elif command == 9 and response == 0:
        write = 1
    else:
        return END
    for _ in range(9):
        yield
    word = yield
    if write:
        if word & 0xFFFF != 49:
            return END
        offset = word >> 16 & 0xFFFF
        if offset < SMB2_WRITE_OFFSET_MIN:
            return ERROR
    else:
        if word & 0xFFFF != 17:
            return END
        offset = word >> 16 & 0xFF
        if offset < SMB2_READ_OFFSET_MIN:
            return ERROR
    length = yield
    return Header(1, write, message_id, length, offset)


# ----------------------------------------------------------------------------
# Output records
# ----------------------------------------------------------------------------

class Descriptor:
    def __init__(self, value, header_beat, phase, alternative=None, race_install=None):
        self.value = value
        self.alternative = value if alternative is None else alternative
        self.header_beat = header_beat
        self.phase = phase
        self.race_install = race_install


class DataBeat:
    def __init__(self, data, conn, last, source_beat, descriptor, phase):
        self.data = bytes(data)
        self.conn = conn
        self.last = last
        self.source_beat = source_beat
        self.descriptor = descriptor
        self.phase = phase


class Status:
    def __init__(self, value, phase, alternative=None):
        self.value = value
        self.alternative = value if alternative is None else alternative
        self.phase = phase


class BeatFacts:
    """Per ingress beat, the facts that allow ready to fall after it."""

    def __init__(self):
        self.fragment_starts = 0
        self.length_and_end = False
        self.errors = 0

    def allows_stall(self):
        return self.fragment_starts > 1 or self.length_and_end


# ----------------------------------------------------------------------------
# Connection row
# ----------------------------------------------------------------------------

class Row:
    def __init__(self, framing):
        self.framing = framing
        self.lost = False

        # fragment level
        self.header = bytearray()
        self.length_beat = None
        self.header_beat = None
        self.state = "header"
        self.pad_left = 0
        self.body_left = 0
        self.last_fragment = False
        self.in_record = False

        # record level
        self.body_offset = 0
        self.walk = None
        self.word = bytearray()
        self.record = "walk"
        self.payload_start = 0
        self.payload_left = 0
        self.payload_descriptor = None
        self.payload_bytes = 0
        self.payload_beat = None
        self.payload_error = True


# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

class Port:
    def __init__(self, top, number):
        self.top = top
        self.number = number
        self.rows = {}
        self.beats = 0
        self.descriptors = []
        self.data = []
        self.facts = []
        self.segment_number = 0
        self.beat_segment = {}

    def clear(self, conn):
        self.rows.pop(conn, None)

    def beat(self, data, sos, eos, conn, frame):
        index = self.beats
        self.beats += 1
        if sos:
            self.segment_number += 1
        self.beat_segment[index] = self.segment_number
        facts = BeatFacts()
        self.facts.append(facts)
        if conn == RESERVED_CONN:
            if sos:
                self.top.count(self.number, "RSVD")
            return index

        row = self.rows.get(conn)
        if row is None:
            if not sos:
                raise Ambiguous("connection %d on port %d starts without sos" % (conn, self.number))
            row = Row(frame)
            self.rows[conn] = row

        self.beat_index = index
        self.beat_facts = facts
        self.beat_payload = bytearray()
        self.beat_last = False
        self.beat_descriptor = None
        for byte in data:
            self.stream_byte(row, conn, byte)

        if self.beat_payload:
            self.data.append(DataBeat(self.beat_payload, conn, self.beat_last, index,
                                      self.beat_descriptor, self.top.phase))
        return index

    # Fragment framing

    def stream_byte(self, row, conn, byte):
        if row.lost:
            return

        if row.state == "header":
            if not row.header:
                self.beat_facts.fragment_starts += 1
                row.header_beat = self.beat_index
            row.header.append(byte)
            if row.framing == FRAME_RPC and len(row.header) == RPC_HEADER_BYTES:
                row.length_beat = self.beat_index
                self.rpc_marker(row, conn)
            elif row.framing == FRAME_SMBD:
                if len(row.header) == 20:
                    row.length_beat = self.beat_index
                if len(row.header) == SMBD_HEADER_BYTES:
                    self.smbd_header(row, conn)
            return

        if row.state == "pad":
            row.pad_left -= 1
            if row.pad_left == 0:
                row.state = "body"
            return

        self.record_byte(row, conn, byte)
        row.body_left -= 1
        if row.body_left == 0:
            self.fragment_end(row, conn)

    def rpc_marker(self, row, conn):
        marker = int.from_bytes(row.header, "big")
        row.header.clear()
        row.last_fragment = bool(marker >> 31)
        row.body_left = marker & 0x7FFFFFFF
        self.fragment_start(row)
        if row.body_left == 0:
            self.fragment_end(row, conn)
        else:
            row.state = "body"

    def smbd_header(self, row, conn):
        remaining = int.from_bytes(row.header[8:12], "little")
        offset = int.from_bytes(row.header[12:16], "little")
        length = int.from_bytes(row.header[16:20], "little")
        row.header.clear()
        if length == 0:
            self.note_end(row)
            return
        if offset < SMBD_HEADER_BYTES or offset % 8 != 0 or offset + length > MASK32:
            if row.in_record and row.record in ("gap", "payload") and row.payload_bytes:
                if row.payload_beat is not None and row.payload_beat >= row.header_beat:
                    raise Ambiguous("framing lost in a beat that holds payload bytes")
            if row.in_record and row.record in ("gap", "payload") and row.payload_bytes \
                    and row.payload_descriptor is not None:
                self.mark_final(row)
            row.lost = True
            self.top.count(self.number, "ERR")
            return
        row.last_fragment = remaining == 0
        row.body_left = length
        row.pad_left = offset - SMBD_HEADER_BYTES
        self.fragment_start(row)
        row.state = "pad" if row.pad_left else "body"

    def fragment_start(self, row):
        if not row.in_record:
            row.in_record = True
            row.body_offset = 0
            row.record = "walk"
            row.word = bytearray()
            row.walk = rpc_walk() if row.framing == FRAME_RPC else smb2_walk()
            next(row.walk)

    def note_end(self, row):
        if row.length_beat == self.beat_index:
            self.beat_facts.length_and_end = True

    def fragment_end(self, row, conn):
        self.note_end(row)
        row.state = "header"
        if row.last_fragment:
            self.record_end(row, conn)
            return
        # Once the walk has ended (grid break, must rule, limit or data length),
        # the rest of the record is skipped and its boundaries count nothing.
        if row.body_offset % 4 == 0 or row.record != "walk":
            return
        row.record = "skip"
        self.top.count(self.number, "ERR")

    def mark_final(self, row):
        # A payload cut in a beat without payload bytes takes last on its
        # final data beat, if that beat came in the same segment.
        if self.beat_payload:
            return
        for beat in reversed(self.data):
            if beat.descriptor == row.payload_descriptor and beat.conn is not None:
                if self.beat_segment[beat.source_beat] == self.beat_segment[self.beat_index]:
                    beat.last = True
                return

    def record_end(self, row, conn):
        if row.record in ("gap", "payload") and row.payload_left > 0:
            if row.payload_descriptor is None:
                raise Ambiguous("record cut short with parse disabled")
            if row.payload_error:
                self.top.count(self.number, "ERR")
            if self.beat_descriptor is not None and self.beat_payload:
                self.beat_last = True
            elif row.payload_descriptor is not None and row.payload_bytes:
                self.mark_final(row)
        row.in_record = False
        row.record = "walk"
        row.walk = None

    # Record body

    def record_byte(self, row, conn, byte):
        offset = row.body_offset
        row.body_offset += 1

        if row.record == "walk":
            row.word.append(byte)
            if len(row.word) == 4:
                order = "big" if row.framing == FRAME_RPC else "little"
                word = int.from_bytes(row.word, order)
                row.word.clear()
                self.walk_word(row, conn, word)
            return

        if row.record == "gap":
            if offset + 1 == row.payload_start:
                row.record = "payload"
            return

        if row.record == "payload":
            self.payload_byte(row, byte)

    def walk_word(self, row, conn, word):
        try:
            row.walk.send(word)
            return
        except StopIteration as stop:
            outcome = stop.value
        if outcome == END:
            row.record = "skip"
            return
        if outcome == ERROR:
            row.record = "skip"
            self.top.count(self.number, "ERR")
            return
        self.header_complete(row, conn, outcome)

    def header_complete(self, row, conn, header):
        row.record = "skip"
        row.payload_descriptor = None
        row.payload_left = header.length
        row.payload_bytes = 0
        row.payload_beat = None
        # A reply is walked as a READ reply whatever it answers, so the length
        # it reads can be arbitrary and a cut payload is no error.
        row.payload_error = header.smb or header.write
        if not self.top.enabled(self.number):
            self.payload_position(row, header)
            return

        self.top.count(self.number, "DESC")
        kind = KIND_UNTAGGED
        field = header.transfer_id
        alternative = None
        race = None
        if not header.write:
            result = self.top.lookup(self.number, conn, header.transfer_id)
            entry, hit, race, new_entry, new_hit = result
            if race is not None and hit != new_hit:
                raise Ambiguous("install race changes hit into miss")
            self.top.count(self.number, "HIT" if hit else "MISS")
            if hit:
                kind = KIND_TAGGED
                field = entry & 0x3FFFFFFF
            if race is not None:
                alt_field = (new_entry & 0x3FFFFFFF) if new_hit else header.transfer_id
                alternative = placement_descriptor(kind, self.number, conn, header.smb,
                                                   header.write, alt_field, header.length)
            elif hit and self.top.late_lookups:
                alternative = placement_descriptor(KIND_UNTAGGED, self.number, conn, header.smb,
                                                   header.write, header.transfer_id, header.length)
        value = placement_descriptor(kind, self.number, conn, header.smb, header.write,
                                     field, header.length)
        descriptor = Descriptor(value, self.beat_index, self.top.phase, alternative, race)
        row.payload_descriptor = len(self.descriptors)
        self.descriptors.append(descriptor)
        self.payload_position(row, header)

    def payload_position(self, row, header):
        if header.length == 0:
            return
        if header.smb:
            row.payload_start = header.data_offset
            row.record = "gap"
            if row.body_offset == row.payload_start:
                row.record = "payload"
        else:
            row.record = "payload"

    def payload_byte(self, row, byte):
        row.payload_left -= 1
        if row.payload_left == 0:
            row.record = "skip"
        if row.payload_descriptor is None:
            return
        self.beat_payload.append(byte)
        if self.beat_descriptor is not None and self.beat_descriptor != row.payload_descriptor:
            raise Ambiguous("two payloads in one ingress beat")
        self.beat_descriptor = row.payload_descriptor
        row.payload_bytes += 1
        row.payload_beat = self.beat_index
        if row.payload_left == 0:
            self.beat_last = True


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

class Top:
    def __init__(self):
        self.phase = 0
        self.late_lookups = False
        self.ports = [Port(self, number) for number in range(4)]
        self.statuses = []
        self.installs = 0
        self.reset()

    def reset(self):
        """rst_n: rows, table, CTRL and counters return to their reset values."""
        for port in self.ports:
            port.rows = {}
        self.table = [0] * 1024
        self.pending = {}
        self.ctrl = CTRL_RESET
        self.counters = [[0] * len(COUNTER_NAMES) for _ in range(4)]

    def count(self, port, name):
        if name == "ERR":
            self.ports[port].beat_facts.errors += 1
        index = COUNTER_NAMES.index(name)
        self.counters[port][index] = (self.counters[port][index] + 1) & MASK32

    def enabled(self, port):
        return bool(self.ctrl >> port & 1)

    # Transfer table

    def install(self, slot, entry, race=False):
        """An install of this phase. Lookups of its slot in the same phase are races."""
        number = self.installs
        self.installs += 1
        if slot in self.pending:
            raise Ambiguous("two installs of slot %d in one phase" % slot)
        self.pending[slot] = (number, entry, race)
        return number

    def end_phase(self):
        """Phases are separated by a drain, so every install of a phase has landed."""
        for slot, (_, entry, _) in self.pending.items():
            self.table[slot] = entry
        self.pending = {}

    def lookup(self, port, conn, transfer_id):
        slot = table_slot(port, conn, transfer_id)
        entry = self.table[slot]
        hit = entry_hits(entry, port, conn, transfer_id)
        if slot not in self.pending:
            return entry, hit, None, entry, hit
        number, new_entry, race = self.pending[slot]
        if not race:
            raise Ambiguous("lookup of slot %d in the phase that installs it" % slot)
        new_hit = entry_hits(new_entry, port, conn, transfer_id)
        return entry, hit, number, new_entry, new_hit

    # Configuration

    def register(self, address):
        if address == ID_ADDRESS:
            return ID_VALUE
        if address == CTRL_ADDRESS:
            return self.ctrl
        offset = address - COUNTER_BASE
        if offset < 0 or offset % 4:
            return None
        port, index = divmod(offset, COUNTER_STRIDE)
        index //= 4
        if port > 3 or index >= len(COUNTER_NAMES):
            return None
        return self.counters[port][index]

    def command(self, data, nbytes):
        if nbytes < 16:
            self.statuses.append(Status(status_descriptor(RESULT_SHORT), self.phase))
            return
        op = data[0]
        seq = data[1]
        port = data[2] & 3
        conn = data[3]
        address = int.from_bytes(data[4:6], "little")
        value = int.from_bytes(data[8:12], "little")

        if op == OP_READ:
            current = self.register(address)
            if current is None:
                status = status_descriptor(RESULT_ADDRESS, seq, op, address=address)
                self.statuses.append(Status(status, self.phase))
                return
            # A read of RSVD0 sits in a reserved segment that is counted itself, and
            # a read during traffic may return the count before or after it.
            alternative = None
            if address == counter_address(0, COUNTER_NAMES.index("RSVD")):
                earlier = (current - 1) & MASK32
                alternative = status_descriptor(RESULT_DONE, seq, op, address=address, value=earlier)
            status = status_descriptor(RESULT_DONE, seq, op, address=address, value=current)
            self.statuses.append(Status(status, self.phase, alternative))
            return

        if op == OP_WRITE:
            if address != CTRL_ADDRESS:
                status = status_descriptor(RESULT_ADDRESS, seq, op, address=address)
                self.statuses.append(Status(status, self.phase))
                return
            self.ctrl = value & 0xF
            status = status_descriptor(RESULT_DONE, seq, op, address=address, value=value)
            self.statuses.append(Status(status, self.phase))
            return

        if op == OP_CLEAR:
            if conn == RESERVED_CONN:
                raise Ambiguous("clear of connection 255")
            self.ports[port].clear(conn)
            status = status_descriptor(RESULT_DONE, seq, op, conn=conn, port=port)
            self.statuses.append(Status(status, self.phase))
            return

        status = status_descriptor(RESULT_OPCODE, seq, op)
        self.statuses.append(Status(status, self.phase))

    # Ingress

    def beat(self, port, data, nbytes, sos, eos, conn, frame):
        """One accepted ingress beat. Returns its index in the port's beat list."""
        payload = bytes(data[:nbytes])
        index = self.ports[port].beat(payload, sos, eos, conn, frame)
        if port == 0 and conn == RESERVED_CONN:
            self.command(payload, nbytes)
        return index
