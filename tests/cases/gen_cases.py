#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench stimulus and expected results
# ============================================================================

import itertools
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from srp_model import (  # noqa: E402
    Top, MASK32, FRAME_RPC, FRAME_SMBD, RESERVED_CONN,
    OP_WRITE, OP_READ, OP_CLEAR, CTRL_ADDRESS, ID_ADDRESS, COUNTER_NAMES,
    table_entry, table_slot, counter_address,
)

# ----------------------------------------------------------------------------
# Bench file codes
# ----------------------------------------------------------------------------

ENTRY_BEAT        = 0x0
ENTRY_WAIT_STATUS = 0x1
ENTRY_WAIT_PORT   = 0x2
ENTRY_IDLE        = 0x3
ENTRY_REPEAT      = 0x4
ENTRY_END         = 0xF

ACTION_NONE          = 0
ACTION_RESET_MID     = 2
ACTION_MBIST_MID     = 3
ACTION_TRST_MID      = 4
ACTION_MBIST_IDLE    = 5
ACTION_MBIST_ABORT   = 6
ACTION_RESET_EDGE    = 7
ACTION_COMMAND_LIMIT = 8

EGRESS_READY       = 0
EGRESS_RANDOM      = 1
EGRESS_LONG_STALLS = 2
EGRESS_HOLD_PORT   = 3
EGRESS_RELEASE     = 4
EGRESS_HOLD_STATUS = 5

FLAG_STRICT_RATE = 1
FLAG_THROUGHPUT  = 2
FLAG_LATENCY     = 4
FLAG_STOP_CHECK  = 8

MEMORY_STATE = 1
MEMORY_HDR_A = 2
MEMORY_HDR_B = 3

CUT_ACTIONS = (ACTION_RESET_MID, ACTION_MBIST_MID, ACTION_MBIST_IDLE, ACTION_MBIST_ABORT,
               ACTION_RESET_EDGE)

# Beat indices in the expected files are 16 bits wide
INDEX_MASK = 0xFFFF


# ----------------------------------------------------------------------------
# Byte packing
# ----------------------------------------------------------------------------

def be32(value):
    return (value & MASK32).to_bytes(4, "big")


def be64(value):
    return value.to_bytes(8, "big")


def le16(value):
    return value.to_bytes(2, "little")


def le32(value):
    return (value & MASK32).to_bytes(4, "little")


def le64(value):
    return value.to_bytes(8, "little")


def pad4(data):
    return data + bytes(-len(data) % 4)


def xdr_opaque(data):
    return be32(len(data)) + pad4(data)


# ----------------------------------------------------------------------------
# ONC RPC and NFSv3
# ----------------------------------------------------------------------------

AUTH_NONE   = 0
AUTH_SYS    = 1
RPCSEC_GSS  = 6
NFS_PROGRAM = 100003
NLM_PROGRAM = 100021


def auth_sys(rng, machine, groups):
    body = be32(rng.getrandbits(32)) + xdr_opaque(machine)
    body += be32(rng.randrange(1000, 60000)) + be32(rng.randrange(100, 60000))
    body += be32(groups) + b"".join(be32(rng.randrange(100, 60000)) for _ in range(groups))
    return body


def credential(rng, length):
    """A credential body of exactly length bytes, AUTH_SYS where it fits."""
    if length >= 20 and (length - 20) % 4 == 0 and length <= 20 + 16 * 4 + 64:
        for groups in range(0, 17):
            name_room = length - 20 - 4 * groups
            if 0 <= name_room <= 64 and name_room % 4 == 0:
                machine = bytes(rng.choice(b"abcdefghijklmnop") for _ in range(name_room))
                return AUTH_SYS, auth_sys(rng, machine, groups)
    return RPCSEC_GSS, rng.randbytes(length)


def fattr3(rng, size, kind=1):
    words = [kind, 0o100644, 1, rng.randrange(1000, 60000), rng.randrange(100, 60000)]
    words += [size >> 32, size & MASK32, size >> 32, (size + 4095) & ~4095 & MASK32]
    words += [0, 0, 0, rng.getrandbits(32), 0, rng.getrandbits(32)]
    words += [rng.getrandbits(32), 0, rng.getrandbits(32), 0, rng.getrandbits(32), 0]
    assert len(words) == 21
    return b"".join(be32(word) for word in words)


def nfs_read_reply(rng, xid, data, verifier=b"", attributes=True, status=0, accept=0, eof=0):
    body = be32(xid) + be32(1) + be32(0)
    body += be32(RPCSEC_GSS if verifier else AUTH_NONE) + xdr_opaque(verifier)
    body += be32(accept)
    if accept:
        return body
    body += be32(status)
    if attributes:
        body += be32(1) + fattr3(rng, 1 << 20)
    else:
        body += be32(0)
    if status:
        return body
    body += be32(len(data)) + be32(eof) + xdr_opaque(data)
    return body


def nfs_write_call(rng, xid, data, cred_length=28, verifier=b"", handle_length=32,
                   offset=0, stable=2, header_fields=None):
    flavor, cred = credential(rng, cred_length)
    fields = {"rpcvers": 2, "prog": NFS_PROGRAM, "vers": 3, "proc": 7}
    fields.update(header_fields or {})
    body = be32(xid) + be32(0) + be32(fields["rpcvers"]) + be32(fields["prog"])
    body += be32(fields["vers"]) + be32(fields["proc"])
    body += be32(flavor) + xdr_opaque(cred)
    body += be32(RPCSEC_GSS if verifier else AUTH_NONE) + xdr_opaque(verifier)
    body += xdr_opaque(rng.randbytes(handle_length))
    body += be64(offset) + be32(len(data)) + be32(stable) + xdr_opaque(data)
    return body


def rpc_call(rng, xid, program, version, procedure, arguments=b""):
    body = be32(xid) + be32(0) + be32(2) + be32(program) + be32(version) + be32(procedure)
    flavor, cred = credential(rng, 28)
    body += be32(flavor) + xdr_opaque(cred) + be32(AUTH_NONE) + be32(0)
    return body + arguments


def nfs_null_reply(xid):
    return be32(xid) + be32(1) + be32(0) + be32(AUTH_NONE) + be32(0) + be32(0)


def nfs_getattr_reply(rng, xid):
    return nfs_null_reply(xid) + be32(0) + fattr3(rng, rng.randrange(1 << 30))


def nfs_readdir_reply(rng, xid, names):
    body = nfs_null_reply(xid) + be32(0)
    body += be32(1) + fattr3(rng, 4096, kind=2)
    body += be64(rng.getrandbits(64))
    for number, name in enumerate(names):
        body += be32(1) + be64(rng.getrandbits(40)) + xdr_opaque(name) + be64(number + 1)
    return body + be32(0) + be32(1)


def rpc_record(body, fragments=None):
    sizes = list(fragments or [])
    rest = len(body) - sum(sizes)
    assert rest >= 0
    if rest or not sizes:
        sizes.append(rest)
    out = bytearray()
    position = 0
    for number, size in enumerate(sizes):
        last = number == len(sizes) - 1
        out += be32((1 << 31 if last else 0) | size)
        out += body[position:position + size]
        position += size
    return bytes(out)


def rpc_filler(rng, length):
    """One RPC call of exactly length bytes that no walk accepts."""
    assert length >= 32
    body = rpc_call(rng, rng.getrandbits(32), NLM_PROGRAM, 4, 0)
    body = body[:24] + rng.randbytes(length - 4 - 24)
    return rpc_record(body)


# ----------------------------------------------------------------------------
# SMB2 and SMB Direct
# ----------------------------------------------------------------------------

SMB2_READ          = 8
SMB2_WRITE         = 9
SMB2_CREATE        = 5
SMB2_ECHO          = 13
STATUS_END_OF_FILE = 0xC0000011


def smb2_header(rng, command, message_id, response, status=0, tree=1, session=0x4000_0001):
    header = b"\xfeSMB" + le16(64) + le16(1) + le32(status)
    header += le16(command) + le16(rng.randrange(1, 64))
    header += le32(1 if response else 0) + le32(0) + le64(message_id)
    header += le32(0xFEFF) + le32(tree) + le64(session) + rng.randbytes(16)
    assert len(header) == 64
    return header


def smb2_read_response(rng, message_id, data, data_offset=80, status=0, structure=17):
    message = smb2_header(rng, SMB2_READ, message_id, True, status)
    if status:
        return message + le16(9) + bytes(6)
    message += le16(structure) + bytes([data_offset & 0xFF, 0]) + le32(len(data)) + le32(0) + le32(0)
    message += bytes(max(0, data_offset - len(message)))
    return message + data


def smb2_write_request(rng, message_id, data, data_offset=112, structure=49):
    message = smb2_header(rng, SMB2_WRITE, message_id, False)
    message += le16(structure) + le16(data_offset) + le32(len(data))
    message += le64(rng.getrandbits(30) * 4096) + rng.randbytes(16)
    message += le32(0) + le32(0) + le16(0) + le16(0) + le32(0)
    message += bytes(max(0, data_offset - len(message)))
    return message + data


def smb2_other(rng, command, message_id, response, length=88):
    message = smb2_header(rng, command, message_id, response)
    return message + rng.randbytes(length - 64)


def smbd_message(data, remaining, data_offset=24, credits=(255, 8)):
    header = le16(credits[0]) + le16(credits[1]) + le16(0) + le16(0)
    header += le32(remaining) + le32(data_offset if data else 0) + le32(len(data)) + le32(0)
    if not data:
        return header
    return header + bytes(data_offset - 24) + data


def smbd_transfer(message, max_data=1340, pieces=None, data_offset=24):
    """Data-transfer messages that carry one SMB2 message."""
    sizes = list(pieces or [])
    position = sum(sizes)
    while position < len(message):
        size = min(max_data, len(message) - position)
        sizes.append(size)
        position += size
    out = bytearray()
    position = 0
    for size in sizes:
        piece = message[position:position + size]
        position += size
        out += smbd_message(piece, len(message) - position, data_offset)
    return bytes(out)


def smbd_filler(rng, length):
    assert length >= 24 + 68
    return smbd_message(smb2_other(rng, SMB2_ECHO, rng.getrandbits(20), True, length - 24), 0)


# ----------------------------------------------------------------------------
# Host side of the transfer table
# ----------------------------------------------------------------------------

class Host:
    """Installs the first of two transfers that want one slot, as the host does."""

    def __init__(self, rng):
        self.rng = rng
        self.owner = {}
        self.wanted = []

    def want(self, port, conn, transfer_id):
        slot = table_slot(port, conn, transfer_id)
        if slot in self.owner:
            return False
        tag = self.rng.getrandbits(30)
        self.owner[slot] = (port, conn, transfer_id, tag)
        self.wanted.append((slot, table_entry(1, port, conn, transfer_id, tag)))
        return True

    def flush(self, case):
        for slot, entry in self.wanted:
            case.install(slot, entry)
        self.wanted = []


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = Top()
        self.ingress = [[] for _ in range(4)]
        self.installs = []
        self.phases = []
        self.sequence = 0
        self.host = Host(self.rng)
        self.segments = [[] for _ in range(4)]
        self.lookup_slots = set()

    # Phases

    def begin(self, action=ACTION_NONE, egress=EGRESS_READY, gaps=0, port=0, flags=0,
              param=0, fault=None, expect_fail=0, release=(0, 0)):
        number = len(self.phases)
        self.phases.append(dict(action=action, egress=egress, gaps=gaps, port=port,
                                flags=flags, param=param, fault=fault,
                                expect_fail=expect_fail, release=release, first=[], segments=[]))
        self.model.phase = number
        self.model.late_lookups = action == ACTION_MBIST_MID
        self.phases[-1]["first"] = [self.model.ports[p].beats for p in range(4)]
        self.segments = [[] for _ in range(4)]

    def end(self):
        phase = self.phases[-1]
        self.model.end_phase()
        for install in self.installs:
            if install[0] == len(self.phases) - 1 and install[3] is not None:
                port, index = install[3]
                last = self.model.ports[port].beats - 1
                assert last >= phase["first"][port], "install synced to a port without beats"
                install[3] = (port, min(index, last))
        if phase["flags"] & (FLAG_STRICT_RATE | FLAG_THROUGHPUT):
            self.check_full_rate(phase)
        phase["segments"] = self.segments
        if phase["action"] in CUT_ACTIONS:
            self.model.reset()
            self.host = Host(self.rng)

    def check_full_rate(self, phase):
        """Traffic in a full-rate phase must give the port no reason to drop ready."""
        for port in range(4):
            for first, count in self.segments[port]:
                if count < 2:
                    raise AssertionError("%s: one-beat segment in a full-rate phase" % self.name)
            model = self.model.ports[port]
            for index in range(phase["first"][port], model.beats):
                if model.facts[index].allows_stall():
                    raise AssertionError("%s: port %d beat %d may drop ready" % (self.name, port, index))

    # Ingress

    def segment(self, port, conn, frame, payload, garbage=False, pause=None):
        """One segment, with ingress valid low for pause[1] cycles before beat pause[0]."""
        assert payload
        beats = [payload[i:i + 16] for i in range(0, len(payload), 16)]
        first = self.model.ports[port].beats
        for number, chunk in enumerate(beats):
            if pause and number == pause[0]:
                self.idle(port, pause[1])
            fill = self.rng.randbytes(16 - len(chunk)) if garbage else bytes(16 - len(chunk))
            data = chunk + fill
            sos = int(number == 0)
            eos = int(number == len(beats) - 1)
            self.model.beat(port, data, len(chunk), sos, eos, conn, frame)
            self.ingress[port].append(("beat", self.model.phase, data, len(chunk), sos, eos, frame, conn))
        self.segments[port].append((first, len(beats)))
        return first

    def long_segment(self, port, conn, frame, head, copies, tail):
        """One segment whose middle is a run of equal zero beats, sent as one repeat entry."""
        assert len(head) % 16 == 0 and head and tail and copies > 1
        first = self.model.ports[port].beats
        beats = [head[i:i + 16] for i in range(0, len(head), 16)]
        beats.append(None)
        beats += [tail[i:i + 16] for i in range(0, len(tail), 16)]
        for number, chunk in enumerate(beats):
            sos = int(number == 0)
            eos = int(number == len(beats) - 1)
            if chunk is None:
                for _ in range(copies):
                    self.model.beat(port, bytes(16), 16, 0, 0, conn, frame)
                self.ingress[port].append(("repeat", self.model.phase, copies))
                self.ingress[port].append(("beat", self.model.phase, bytes(16), 16, 0, 0, frame, conn))
                continue
            data = chunk + bytes(16 - len(chunk))
            self.model.beat(port, data, len(chunk), sos, eos, conn, frame)
            self.ingress[port].append(("beat", self.model.phase, data, len(chunk), sos, eos, frame, conn))
        self.segments[port].append((first, len(beats) - 1 + copies))
        return first

    def wait_status(self, port, count):
        self.ingress[port].append(("wait_status", self.model.phase, count))

    def wait_port(self, port, other, count):
        self.ingress[port].append(("wait_port", self.model.phase, other, count))

    def idle(self, port, cycles):
        self.ingress[port].append(("idle", self.model.phase, cycles))

    # Configuration commands

    def next_sequence(self):
        self.sequence = (self.sequence + 1) & 0xFF
        return self.sequence

    def command_beat(self, op, port=0, conn=0, address=0, value=0, seq=None):
        seq = self.next_sequence() if seq is None else seq
        data = bytes([op, seq, port, conn]) + le16(address) + self.rng.randbytes(2)
        data += le32(value) + self.rng.randbytes(4)
        return data, 16

    def commands(self, beats):
        first = self.model.ports[0].beats
        for number, (data, nbytes) in enumerate(beats):
            sos = int(number == 0)
            eos = int(number == len(beats) - 1)
            if len(data) < 16:
                data = data + bytes(16 - len(data))
            self.model.beat(0, data, nbytes, sos, eos, RESERVED_CONN, 0)
            self.ingress[0].append(("beat", self.model.phase, data, nbytes, sos, eos, 0, RESERVED_CONN))
        self.segments[0].append((first, len(beats)))

    def reads(self, addresses):
        self.commands([self.command_beat(OP_READ, address=address) for address in addresses])

    def write_ctrl(self, value):
        self.commands([self.command_beat(OP_WRITE, address=CTRL_ADDRESS, value=value),
                       self.command_beat(OP_READ, address=CTRL_ADDRESS)])

    def clear(self, port, conn):
        """Clear behind the port's accepted beats, with the port resuming after the status."""
        if port != 0:
            self.wait_port(0, port, self.model.ports[port].beats)
        self.commands([self.command_beat(OP_CLEAR, port=port, conn=conn)])
        self.wait_status(port, len(self.model.statuses))

    def final_reads(self):
        self.begin()
        addresses = [ID_ADDRESS, CTRL_ADDRESS]
        addresses += [counter_address(port, index)
                      for port in range(4) for index in range(len(COUNTER_NAMES))]
        self.reads(addresses)
        self.end()

    # Transfer table

    def install(self, slot, entry, sync=None, race=False):
        number = self.model.install(slot, entry, race)
        assert number == len(self.installs)
        self.installs.append([self.model.phase, slot, entry, sync])
        return number

    def install_phase(self):
        self.begin()
        self.host.flush(self)
        self.end()

    # Files

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        for port in range(4):
            self.write_ingress(directory, port)
            self.write_descriptors(directory, port)
            self.write_data(directory, port)
        self.write_installs(directory)
        self.write_statuses(directory)
        self.write_phases(directory)

    def banner(self, handle, name, description):
        rule = "// " + "=" * 76
        handle.write("%s\n// %s : %s, written by gen_cases.py\n%s\n" % (rule, name, description, rule))

    def write_ingress(self, directory, port):
        name = "ing%d.hex" % port
        with open(os.path.join(directory, name), "w") as handle:
            self.banner(handle, name, "port %d ingress beats" % port)
            for entry in self.ingress[port]:
                kind = entry[0]
                phase = entry[1]
                line = phase << 144
                if kind == "beat":
                    _, _, data, nbytes, sos, eos, frame, conn = entry
                    line |= int.from_bytes(data, "little")
                    line |= nbytes << 128 | sos << 133 | eos << 134 | frame << 135 | conn << 136
                    line |= ENTRY_BEAT << 152
                elif kind == "wait_status":
                    line |= entry[2] | ENTRY_WAIT_STATUS << 152
                elif kind == "wait_port":
                    line |= entry[3] | entry[2] << 32 | ENTRY_WAIT_PORT << 152
                elif kind == "repeat":
                    line |= entry[2] | ENTRY_REPEAT << 152
                else:
                    line |= entry[2] | ENTRY_IDLE << 152
                handle.write("%040x\n" % line)
            handle.write("%040x\n" % (ENTRY_END << 152 | 0xFF << 144))

    def write_descriptors(self, directory, port):
        name = "dsc%d.hex" % port
        with open(os.path.join(directory, name), "w") as handle:
            self.banner(handle, name, "port %d expected placement descriptors" % port)
            for descriptor in self.model.ports[port].descriptors:
                race = 0 if descriptor.race_install is None else descriptor.race_install + 1
                line = descriptor.value | descriptor.alternative << 96
                line |= (descriptor.header_beat & INDEX_MASK) << 192 | race << 208 | descriptor.phase << 224
                handle.write("%064x\n" % line)
            handle.write("%064x\n" % (ENTRY_END << 232 | 0xFF << 224))

    def write_data(self, directory, port):
        name = "egr%d.hex" % port
        with open(os.path.join(directory, name), "w") as handle:
            self.banner(handle, name, "port %d expected egress data beats" % port)
            for beat in self.model.ports[port].data:
                line = int.from_bytes(beat.data, "little")
                line |= len(beat.data) << 128 | beat.conn << 133 | int(beat.last) << 141
                line |= (beat.source_beat & INDEX_MASK) << 142 | beat.descriptor << 158 | beat.phase << 174
                handle.write("%048x\n" % line)
            handle.write("%048x\n" % (ENTRY_END << 182 | 0xFF << 174))

    def write_installs(self, directory):
        name = "tid.hex"
        with open(os.path.join(directory, name), "w") as handle:
            self.banner(handle, name, "install requests")
            for phase, slot, entry, sync in self.installs:
                line = entry | slot << 64 | phase << 104
                if sync is not None:
                    assert sync[1] <= INDEX_MASK, "install synced past the 16-bit beat index"
                    line |= sync[1] << 80 | sync[0] << 96 | 1 << 98
                handle.write("%032x\n" % line)
            handle.write("%032x\n" % (ENTRY_END << 112 | 0xFF << 104))

    def write_statuses(self, directory):
        name = "sts.hex"
        with open(os.path.join(directory, name), "w") as handle:
            self.banner(handle, name, "expected status descriptors")
            for status in self.model.statuses:
                line = status.value | status.alternative << 96 | status.phase << 224
                handle.write("%064x\n" % line)
            handle.write("%064x\n" % (ENTRY_END << 232 | 0xFF << 224))

    def write_phases(self, directory):
        name = "phase.hex"
        with open(os.path.join(directory, name), "w") as handle:
            self.banner(handle, name, "phase actions and settings")
            for phase in self.phases:
                line = phase["action"] | phase["egress"] << 8 | phase["gaps"] << 16
                line |= phase["port"] << 24 | phase["flags"] << 28 | phase["param"] << 32
                line |= phase["expect_fail"] << 64
                line |= phase["release"][0] << 104 | phase["release"][1] << 112
                if phase["fault"]:
                    memory, port, row, bit, value = phase["fault"]
                    line |= memory << 80 | row << 84 | bit << 92 | value << 99
                    line |= (1 << 100) if port is None else port << 82
                handle.write("%032x\n" % line)
            handle.write("%032x\n" % (ENTRY_END << 120))

    def summary(self):
        descriptors = sum(len(port.descriptors) for port in self.model.ports)
        data = sum(len(port.data) for port in self.model.ports)
        beats = sum(port.beats for port in self.model.ports)
        return "%-18s %2d phases %5d beats %4d descriptors %5d data beats %3d statuses %3d installs" % (
            self.name, len(self.phases), beats, descriptors, data,
            len(self.model.statuses), len(self.installs))


# ----------------------------------------------------------------------------
# Traffic builders
# ----------------------------------------------------------------------------

READ_SIZES       = (512, 1024, 1460, 2048, 4096, 37, 300, 8)
WRITE_SIZES      = (512, 1024, 4096, 61, 200, 1)
VERIFIER_LENGTHS = (0, 0, 0, 8, 28, 37, 60)
CRED_LENGTHS     = (28, 40, 52, 84, 116, 24, 100, 5)
HANDLE_LENGTHS   = (32, 28, 64, 8, 36, 61)


class Streams:
    """Builds each connection's byte stream from a mix of records."""

    def __init__(self, case, port, mix, sizes=None):
        self.case = case
        self.rng = case.rng
        self.port = port
        self.mix = mix
        self.sizes = sizes
        self.message_ids = {}

    def pick(self, table):
        return self.rng.choice(table)

    def data(self, sizes):
        return self.rng.randbytes(self.pick(self.sizes or sizes))

    def rpc_record(self, conn, kind):
        rng = self.rng
        xid = rng.getrandbits(32)
        if kind == "read_hit" or kind == "read_miss":
            if kind == "read_hit":
                self.case.host.want(self.port, conn, xid)
            verifier = rng.randbytes(self.pick(VERIFIER_LENGTHS))
            body = nfs_read_reply(rng, xid, self.data(READ_SIZES), verifier, rng.random() < 0.8)
        elif kind == "write":
            verifier = rng.randbytes(self.pick((0, 0, 8, 24)))
            body = nfs_write_call(rng, xid, self.data(WRITE_SIZES), self.pick(CRED_LENGTHS),
                                  verifier, self.pick(HANDLE_LENGTHS), rng.getrandbits(40))
        elif kind == "null":
            body = nfs_null_reply(xid)
        elif kind == "getattr":
            body = nfs_getattr_reply(rng, xid)
        elif kind == "error":
            body = nfs_read_reply(rng, xid, b"", status=self.pick((2, 13, 70)))
        else:
            body = rpc_call(rng, xid, NFS_PROGRAM, 3, self.pick((1, 3, 4, 6)), rng.randbytes(36))
        fragments = None
        if len(body) > 600 and rng.random() < 0.3:
            fragments = [rng.randrange(200, len(body) - 100) & ~3]
        return rpc_record(body, fragments)

    def smb_record(self, conn, kind):
        rng = self.rng
        message_id = self.message_ids.get(conn, rng.randrange(0, 900))
        self.message_ids[conn] = message_id + 1
        if kind == "smb_read_hit" or kind == "smb_read_miss":
            if kind == "smb_read_hit":
                self.case.host.want(self.port, conn, message_id)
            message = smb2_read_response(rng, message_id, self.data(READ_SIZES))
        elif kind == "smb_write":
            message = smb2_write_request(rng, message_id, self.data(WRITE_SIZES))
        elif kind == "smb_eof":
            message = smb2_read_response(rng, message_id, b"", status=STATUS_END_OF_FILE)
        else:
            message = smb2_other(rng, SMB2_CREATE, message_id, True, 152)
        return smbd_transfer(message, self.pick((1340, 1340, 8168, 996)))

    def stream(self, conn, frame, target, align=1):
        kinds = [kind for kind in self.mix if (kind.startswith("smb")) == (frame == FRAME_SMBD)]
        out = bytearray()
        while len(out) < target:
            kind = self.pick(kinds)
            if frame == FRAME_RPC:
                out += self.rpc_record(conn, kind)
            else:
                out += self.smb_record(conn, kind)
        pad = -len(out) % align
        if pad:
            floor = 32 if frame == FRAME_RPC else 96
            while pad < floor:
                pad += align
            out += rpc_filler(self.rng, pad) if frame == FRAME_RPC else smbd_filler(self.rng, pad)
        return bytes(out)


MIX_ALL = ("read_hit", "read_hit", "read_miss", "write", "write", "null", "getattr", "error",
           "other", "smb_read_hit", "smb_read_hit", "smb_read_miss", "smb_write", "smb_write",
           "smb_eof", "smb_other")


def command_burst(case):
    """A few register reads, sometimes with an unknown opcode, as one reserved segment."""
    rng = case.rng
    beats = [case.command_beat(OP_READ, address=rng.choice((ID_ADDRESS, CTRL_ADDRESS)))
             for _ in range(rng.randrange(1, 4))]
    if rng.random() < 0.3:
        beats.append(case.command_beat(7))
    case.commands(beats)


def interleave(case, port, streams, size, garbage=False, commands=0.0, pause=0.0):
    """Cuts streams into segments and sends them with a new connection each segment."""
    rng = case.rng
    active = [[conn, frame, data, 0] for conn, frame, data in streams]
    previous = None
    while active:
        candidates = [item for item in active if item[0] != previous] or active
        weights = [len(item[2]) - item[3] for item in candidates]
        item = rng.choices(candidates, weights)[0]
        length = size(rng) if callable(size) else size
        left = len(item[2]) - item[3] - length
        if 0 < left < 32 and length > 64:
            length -= 32
        piece = item[2][item[3]:item[3] + length]
        item[3] += len(piece)
        case.segment(port, item[0], item[1], piece, garbage)
        previous = item[0]
        if item[3] >= len(item[2]):
            active.remove(item)
        if port == 0 and case.rng.random() < commands:
            command_burst(case)
        if case.rng.random() < pause:
            case.idle(port, case.rng.randrange(10, 40))


def pattern_schedule(case, port, streams, sizes, patterns, garbage=False):
    """Sends segments in connection patterns such as A,A and A,B,A."""
    rng = case.rng
    active = [[conn, frame, data, 0] for conn, frame, data in streams]
    while active:
        pattern = rng.choice(patterns)
        chosen = rng.sample(active, min(len(active), max(pattern) + 1))
        for letter in pattern:
            item = chosen[min(letter, len(chosen) - 1)]
            if item not in active:
                continue
            length = rng.choice(sizes)
            piece = item[2][item[3]:item[3] + length]
            item[3] += len(piece)
            case.segment(port, item[0], item[1], piece, garbage)
            if item[3] >= len(item[2]):
                active.remove(item)


def send_stream(case, port, conn, frame, data, sizes, garbage=False):
    position = 0
    while position < len(data):
        length = sizes[0] if len(sizes) == 1 else case.rng.choice(sizes)
        case.segment(port, conn, frame, data[position:position + length], garbage)
        position += length


def tiny_reads(case, port, conn, count, hit_ratio=0.7, bank=None):
    """Back-to-back READ replies of a few bytes, so that lookups follow every few beats."""
    rng = case.rng
    out = bytearray()
    for _ in range(count):
        while True:
            slot = rng.randrange(1024)
            if (bank is None or slot & 3 == bank) and slot not in case.host.owner:
                break
        xid = rng.getrandbits(22) << 10 | (slot ^ (port << 8 | conn))
        case.lookup_slots.add(slot)
        if rng.random() < hit_ratio:
            case.host.want(port, conn, xid)
        data = rng.randbytes(rng.choice((0, 1, 4, 8, 13)))
        out += rpc_record(nfs_read_reply(rng, xid, data, attributes=False))
    return bytes(out)


def shortest_reads(case, port, conn, count, bank, data_length=0):
    """READ replies on one bank, of 48 bytes (the shortest looked up) plus their data."""
    rng = case.rng
    out = bytearray()
    for _ in range(count):
        while True:
            slot = rng.randrange(256) * 4 + bank
            if slot not in case.lookup_slots and slot not in case.host.owner:
                break
        xid = rng.getrandbits(22) << 10 | (slot ^ (port << 8 | conn))
        case.lookup_slots.add(slot)
        if rng.random() < 0.5:
            case.host.want(port, conn, xid)
        out += rpc_record(nfs_read_reply(rng, xid, rng.randbytes(data_length), attributes=False))
    return bytes(out)


def drain_window(case, port, connections):
    """READ replies whose last header beats wait behind a full payload FIFO.

    Every tail both completes a header and carries payload, so whichever
    tail beat is left at the port's input holds a lookup, whatever the
    FIFO depth.
    """
    rng = case.rng
    replies = []
    for conn, xid in connections:
        replies.append(rpc_record(nfs_read_reply(rng, xid, rng.randbytes(24), attributes=False)))
    for (conn, _), reply in zip(connections, replies):
        case.segment(port, conn, FRAME_RPC, reply[:40])
    case.idle(port, 30)
    for (conn, _), reply in zip(connections, replies):
        case.segment(port, conn, FRAME_RPC, reply[40:])


def port_connections(rng, count, exclude=()):
    pool = [conn for conn in range(0, 255) if conn not in exclude]
    return rng.sample(pool, count)


def used_connections(case, port):
    return {entry[7] for entry in case.ingress[port] if entry[0] == "beat"}


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def record_lookups(case):
    """Notes the slot and header beat of every lookup the model makes."""
    looked = []
    lookup = case.model.lookup

    def noted(port, conn, transfer_id):
        slot = table_slot(port, conn, transfer_id)
        looked.append((port, case.model.ports[port].beats - 1, slot))
        return lookup(port, conn, transfer_id)

    case.model.lookup = noted
    return looked


def installs_beside_lookups(case, looked):
    """One install per lookup, into the lookup's bank and timed by its header beat.

    The slots are ones that no lookup of the phase reads, so every result is
    fixed, and the installs are listed in the order the beats arrive at full
    rate on all ports.
    """
    rng = case.rng
    first = case.phases[-1]["first"]
    read = {slot for _, _, slot in looked}
    taken = set()
    for port, beat, slot in sorted(looked, key=lambda item: (item[1] - first[item[0]], item[0])):
        while True:
            target = rng.randrange(256) * 4 + (slot & 3)
            if target not in read and target not in taken and target not in case.host.owner:
                break
        taken.add(target)
        entry = table_entry(1, rng.randrange(4), 200 + rng.randrange(50), rng.getrandbits(32),
                            rng.getrandbits(30))
        case.install(target, entry, sync=(port, max(first[port], beat - 1)))
    return len(taken)


def run_workload():
    case = Case("workload", 1)
    plans = []
    for port in range(4):
        builder = Streams(case, port, MIX_ALL + ("null", "null", "null"),
                          sizes=(512, 1024, 1460, 2048, 300, 37, 8, 100))
        connections = port_connections(case.rng, 14)
        streams = []
        for number, conn in enumerate(connections):
            frame = FRAME_SMBD if number % 3 == 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 900, align=64)))
        conn = port_connections(case.rng, 1, connections)[0]
        reads = tiny_reads(case, port, conn, 24, bank=port)
        pad = -len(reads) % 64
        reads += rpc_filler(case.rng, pad + (64 if pad < 32 else 0)) if pad else b""
        streams.append((conn, FRAME_RPC, reads))
        plans.append(streams)
    case.install_phase()

    # The host installs beside every lookup, into the bank being read
    case.begin(flags=FLAG_THROUGHPUT)
    looked = record_lookups(case)
    for port in range(4):
        interleave(case, port, plans[port], 64)
    installs_beside_lookups(case, looked)
    case.end()

    case.final_reads()
    return case


def lookup_burst(case, port, streams):
    """Sends streams of shortest READ replies in two-beat segments, one connection after another.

    Each reply is three beats, so in two rounds of three a header ends in
    every segment, and the port looks up at its request limit of one every
    second cycle.
    """
    for start in range(0, len(streams[0][1]), 32):
        for conn, stream in streams:
            case.segment(port, conn, FRAME_RPC, stream[start:start + 32])


def crowded_headers(case, port, rng):
    """READ replies behind several fragment starts in the beats ahead of the completing one.

    The first segment opens with three empty RPC records, so its first beat
    holds four markers and the data length word is stream bytes 56 to 59, in
    beat 3. The second reply's header comes in fragments of 4 body bytes, two
    to a beat.
    """
    first, second = port_connections(rng, 2, used_connections(case, port))
    reply = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(8), attributes=False)
    case.segment(port, first, FRAME_RPC, be32(1 << 31) * 3 + rpc_record(reply))
    case.idle(port, 40)
    reply = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(8), attributes=False)
    case.segment(port, second, FRAME_RPC, rpc_record(reply, [4] * 11))


def run_latency():
    case = Case("latency", 2)
    plans = []
    for port in range(4):
        builder = Streams(case, port, MIX_ALL, sizes=(64, 200, 512, 1024, 16, 0))
        streams = []
        for number, conn in enumerate(port_connections(case.rng, 4)):
            frame = FRAME_SMBD if number % 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 900)))
        plans.append(streams)
    case.install_phase()

    for port in range(4):
        case.begin(flags=FLAG_LATENCY, gaps=10 * port)
        interleave(case, port, plans[port], lambda rng: rng.choice((64, 1448, 256, 48)), pause=0.2)
        case.end()

    # Lookup bursts at the request limit, each port on its own bank
    bursts = []
    for port in range(4):
        connections = port_connections(case.rng, 8, used_connections(case, port))
        bursts.append([(conn, shortest_reads(case, port, conn, 6, port)) for conn in connections])
    case.install_phase()
    case.begin(flags=FLAG_STRICT_RATE | FLAG_LATENCY)
    for port in range(4):
        lookup_burst(case, port, bursts[port])
    case.end()

    # Extra delineator passes ahead of the completing beat, one port at a time
    # The phases draw from their own generator to leave the others' traffic
    # as it was.
    crowded = random.Random(20)
    for port in range(4):
        case.begin(flags=FLAG_LATENCY)
        crowded_headers(case, port, crowded)
        case.end()

    case.final_reads()
    return case


def run_short_segments():
    case = Case("short_segments", 3)
    patterns = ((0, 0), (0, 1, 0), (0, 1, 2, 0), (0, 0, 0), (0, 1))
    full_rate = []
    mixed = []
    for port in range(4):
        builder = Streams(case, port, ("read_hit", "read_hit", "write", "smb_read_hit", "smb_write"),
                          sizes=(64, 200, 512, 33))
        streams = []
        for number, conn in enumerate(port_connections(case.rng, 5)):
            frame = FRAME_SMBD if number % 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 1100, align=32)))
        full_rate.append(streams)

        builder = Streams(case, port, MIX_ALL, sizes=(40, 100, 300, 3))
        streams = []
        used = [conn for conn, _, _ in full_rate[port]]
        for number, conn in enumerate(port_connections(case.rng, 5, used)):
            frame = FRAME_SMBD if number % 2 == 0 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 500)))
        mixed.append(streams)
    case.install_phase()

    case.begin(flags=FLAG_STRICT_RATE)
    for port in range(4):
        pattern_schedule(case, port, full_rate[port], (32,), patterns)
    case.end()

    case.begin(egress=EGRESS_RANDOM, gaps=20)
    for port in range(4):
        pattern_schedule(case, port, mixed[port], (16, 4, 1, 32, 13, 20), patterns, garbage=True)
    case.end()

    case.final_reads()
    return case


def odd_smb2_stream(case, port, conn, rng):
    """SMB2 messages whose data arrives in SMB Direct messages of odd length."""
    out = bytearray()
    read_id = 300 + conn
    case.host.want(port, conn, read_id)
    message = smb2_read_response(rng, read_id, rng.randbytes(200))
    out += smbd_transfer(message, pieces=[80, 1, 1, 1, 85, 3, 1, 1, 5, 9, 1])

    write = smb2_write_request(rng, read_id + 1, rng.randbytes(116))
    out += smbd_transfer(write, pieces=[112, 85, 1, 7, 1, 1, 1, 1, 1, 1, 1, 1, 1], data_offset=32)

    message = smb2_read_response(rng, read_id + 2, rng.randbytes(61))
    pieces = smbd_transfer(message, pieces=[80, 30])
    split = 24 + 80
    out += pieces[:split] + smbd_message(b"", 0) + pieces[split:]

    out += smbd_transfer(smb2_read_response(rng, read_id + 3, rng.randbytes(1)), pieces=[80])
    out += smbd_transfer(smb2_write_request(rng, read_id + 4, rng.randbytes(3)), pieces=[112, 1, 1])
    return bytes(out)


def odd_rpc_stream(case, port, conn, rng):
    """RPC records whose fragments are of odd length inside the payload."""
    out = bytearray()
    xid = rng.getrandbits(32)
    write = nfs_write_call(rng, xid, rng.randbytes(2000), 52, b"", 64)
    out += rpc_record(write, [996, 1, 3, 1, 7, 1, 5, 13, 2, 1])

    xid = rng.getrandbits(32)
    case.host.want(port, conn, xid)
    reply = nfs_read_reply(rng, xid, rng.randbytes(3000), attributes=True)
    out += rpc_record(reply, [24, 400, 1, 1, 1, 17, 1000])

    xid = rng.getrandbits(32)
    case.host.want(port, conn, xid)
    reply = nfs_read_reply(rng, xid, rng.randbytes(1), rng.randbytes(37), attributes=False)
    out += rpc_record(reply, [24])

    write = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(9), 24, b"", 8)
    head = len(write) - 12
    out += rpc_record(write, [head, 1, 1, 1, 0, 1, 1, 1, 1, 1])
    return bytes(out)


def lane_zero_tails(case, port, smb_conn, rpc_conn):
    """Short fragments that start in lane 0 of a segment's first beat."""
    rng = case.rng
    write = smb2_write_request(rng, 700 + port, rng.randbytes(6))
    transfer = smbd_transfer(write, pieces=[112, 1, 1, 1, 1, 1, 1])
    head = 24 + 112
    after = smbd_transfer(smb2_write_request(rng, 710 + port, rng.randbytes(40)))
    case.segment(port, smb_conn, FRAME_SMBD, transfer[:head])
    case.segment(port, smb_conn, FRAME_SMBD, transfer[head:] + after)

    call = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(4), 28, b"", 32)
    record = rpc_record(call, [len(call) - 4, 1, 1, 1])
    head = len(record) - 4 * 5
    after = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(24), 28, b"", 32))
    case.segment(port, rpc_conn, FRAME_RPC, record[:head])
    case.segment(port, rpc_conn, FRAME_RPC, record[head:] + after)


def lone_xid_replies(case, port, conn):
    """READ replies whose first fragment holds only the XID.

    The next marker ends in the same beat as msg_type, so msg_type takes the
    fourth word slot in a later pass of that beat.
    """
    rng = case.rng
    records = []
    for lead, fragments in ((0, [4]), (45, [4]), (46, [4]), (47, [4]),
                            (40, [4, 0, 0]), (40, [4, 0, 0]), (40, [4, 0, 0])):
        xid = rng.getrandbits(32)
        case.host.want(port, conn, xid)
        data = rng.randbytes(rng.choice((8, 37, 300)))
        reply = nfs_read_reply(rng, xid, data, attributes=len(records) % 2 == 0)
        records.append((rpc_filler(rng, lead) if lead else b"") + rpc_record(reply, fragments))
    return records


def send_lone_xid_replies(case, port, records, conn, others):
    """Sends five records whole and two cut after the XID.

    The cut records have one and then two other connections between their
    pieces. Their first 48 bytes are the filler, the marker and the XID.
    """
    for record in records[:5]:
        case.segment(port, conn, FRAME_RPC, record)
    for record, between in zip(records[5:], (others[:1], others)):
        case.segment(port, conn, FRAME_RPC, record[:48])
        for other in between:
            case.segment(port, other, FRAME_RPC, rpc_filler(case.rng, 48))
        case.segment(port, conn, FRAME_RPC, record[48:])


def two_byte_tails(case, port, rpc_conn, smb_conn):
    """Two streams cut into segments that each end in a 2-byte beat.

    Every other cut falls inside a word, so the next segment of the
    connection parses a word whose first half came from the 2-byte beat.
    """
    rng = case.rng
    rpc = rpc_record(nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(50), attributes=False))
    rpc += rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(30), 28, b"", 32))
    smb = smbd_transfer(smb2_read_response(rng, 900 + port, rng.randbytes(30)))
    smb += smbd_transfer(smb2_write_request(rng, 910 + port, rng.randbytes(20)))

    pieces = []
    for conn, frame, data in ((rpc_conn, FRAME_RPC, rpc), (smb_conn, FRAME_SMBD, smb)):
        cuts = []
        position = 0
        while position < len(data):
            length = (18, 34, 50)[len(cuts) % 3]
            cuts.append((conn, frame, data[position:position + length]))
            position += length
        pieces.append(cuts)
    for pair in itertools.zip_longest(*pieces):
        for piece in pair:
            if piece:
                case.segment(port, *piece, garbage=True)


def xid_split_sweep(case, port, connections, rng):
    """READ replies resumed from the connection's row after the XID, at every lane and cut.

    Each reply follows a filler of 32 to 47 bytes and has a first fragment
    of only the XID, with or without an empty fragment after it. The
    connection's segment ends at each byte from the XID's end to msg_type's
    end, and two other connections send a segment before it resumes, so the
    walk state comes back from the row with msg_type still to read.
    """
    first, second, third = connections
    for lead in range(16):
        for fragments in ([4], [4, 0]):
            header = 4 + 4 * len(fragments) + 4
            for cut in range(8, header + 5):
                reply = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(8), attributes=False)
                record = rpc_filler(rng, 32 + lead) + rpc_record(reply, fragments)
                split = 32 + lead + cut
                case.segment(port, first, FRAME_RPC, record[:split])
                case.segment(port, second, FRAME_RPC, rpc_filler(rng, 32))
                case.segment(port, third, FRAME_RPC, rpc_filler(rng, 32))
                case.segment(port, first, FRAME_RPC, record[split:])


def lane_fragments(case, port, conn):
    """Short RPC fragments whose markers end in lane 5 or lane 6.

    A 5-byte record in a full beat and a 4-byte record in a 14-byte beat
    are followed by a marker that ends in the same beat. The 12-byte first
    fragment of a READ reply is followed by one that does not.
    """
    rng = case.rng

    def follow():
        return rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(24), 28, b"", 32))

    case.segment(port, conn, FRAME_RPC, rpc_filler(rng, 34) + rpc_record(rng.randbytes(5)) + follow())

    record = follow()
    case.segment(port, conn, FRAME_RPC, rpc_filler(rng, 34) + rpc_record(rng.randbytes(4)) + record[:4])
    case.segment(port, conn, FRAME_RPC, record[4:])

    reply = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(40), attributes=False)
    case.segment(port, conn, FRAME_RPC, rpc_filler(rng, 35) + rpc_record(reply, [12]))


def second_markers(case, port, conn):
    """RPC fragments of 1 to 9 bytes whose marker ends in lane 0, 1, 2 or 3.

    The next marker then ends in the same beat, so the beat holds a second
    fragment start.
    """
    rng = case.rng

    def follow():
        return rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(24), 28, b"", 32))

    for lane, length in ((0, 9), (1, 1), (2, 5), (2, 9), (3, 4)):
        lead = 32 + (lane - 3) % 16
        case.segment(port, conn, FRAME_RPC, rpc_filler(rng, lead) + rpc_record(rng.randbytes(length)) + follow())


def offset_64_messages(case, port, conn):
    """SMB Direct messages with DataOffset 64 and fewer than 64 data bytes.

    The first message puts the first DataLength field, and every other one
    after it, in lane 0.
    """
    rng = case.rng
    write = smb2_write_request(rng, 920 + port, rng.randbytes(90))
    read = smb2_read_response(rng, 930 + port, rng.randbytes(60))
    stream = smbd_filler(rng, 109) + smbd_transfer(write, 40, data_offset=64)
    stream += smbd_transfer(read, 40, data_offset=64)
    case.segment(port, conn, FRAME_SMBD, stream)


def wide_offset_writes(case, port, conn):
    """SMB2 WRITE requests with DataOffset 2128, cut after word 16.

    Word 16 ends an SMB Direct message, so its offset is kept for the pass
    that reads word 17. The leads put word 16 in each of the four slots.
    """
    rng = case.rng
    for number, lead in enumerate((0, 97, 101, 105)):
        write = smb2_write_request(rng, 940 + number, rng.randbytes(40), data_offset=2128)
        stream = (smbd_filler(rng, lead) if lead else b"") + smbd_transfer(write, pieces=[68])
        send_stream(case, port, conn, FRAME_SMBD, stream, (1448,))


def lane_zero_events(case, port, conn, rng):
    """Fragment starts that follow an RPC marker ending in lane 0.

    Records of 0 to 10 bytes, even lengths only, put the next marker's end
    at lanes 4 to 14 of the same beat. After an empty fragment the next
    marker ends in lane 4, where it opens a WRITE call whose length modulo
    32 is 0, 4 or 8, continues an open payload for 40 or 68 more bytes, or
    ends the record 8 to 11 bytes on, inside a 200-byte payload. A whole
    WRITE call follows every case in its segment.
    """
    def write(size):
        return nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(size), 28, b"", 32)

    for length in (0, 2, 4, 6, 8, 10):
        case.segment(port, conn, FRAME_RPC,
                     rpc_filler(rng, 45) + rpc_record(rng.randbytes(length)) + rpc_record(write(24)))

    for size in (4, 8, 12, 36, 40, 44):
        call = write(size)
        assert len(call) % 32 <= 8
        case.segment(port, conn, FRAME_RPC,
                     rpc_filler(rng, 45) + be32(1 << 31) + rpc_record(call) + rpc_record(write(24)))

    # The first fragment ends 20 bytes into the payload
    head = len(write(0)) + 20
    for size, rest in ((60, None), (87, None), (200, 8), (200, 9), (200, 10), (200, 11)):
        call = write(size)
        if rest is None:
            rest = len(call) - head
            assert rest >= 32 and rest % 32 <= 11
        body = call[:head + rest]
        stream = rpc_filler(rng, 32 + (-(head + 7)) % 16) + rpc_record(body, [head, 0, rest])
        case.segment(port, conn, FRAME_RPC, stream + rpc_record(write(24)))


def run_misaligned():
    case = Case("misaligned", 4)
    plans = []
    for port in range(4):
        builder = Streams(case, port, ("read_hit", "write", "smb_read_hit", "smb_write"),
                          sizes=(4096, 4096, 2048, 3000, 1448))
        streams = []
        for number, conn in enumerate(port_connections(case.rng, 3)):
            frame = FRAME_SMBD if number % 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 4000)))
        plans.append(streams)

    odd = []
    for port in range(4):
        used = [conn for conn, _, _ in plans[port]]
        smb_conn, rpc_conn = port_connections(case.rng, 2, used)
        odd.append([(smb_conn, FRAME_SMBD, odd_smb2_stream(case, port, smb_conn, case.rng)),
                    (rpc_conn, FRAME_RPC, odd_rpc_stream(case, port, rpc_conn, case.rng))])
    case.install_phase()

    case.begin(flags=FLAG_STRICT_RATE)
    for port in range(4):
        interleave(case, port, plans[port], 1448)
    case.end()

    case.begin(egress=EGRESS_RANDOM, gaps=10)
    for port in range(4):
        sizes = (25, 16, 9, 1448, 48, 5, 100)
        interleave(case, port, odd[port], lambda rng: rng.choice(sizes), garbage=True, commands=0.1)
        lane_zero_tails(case, port, 250, 251)
    case.end()

    # Replies split after the XID
    lone = []
    for port in range(4):
        connections = port_connections(case.rng, 3, used_connections(case, port))
        lone.append((connections, lone_xid_replies(case, port, connections[0])))
    case.install_phase()

    case.begin(egress=EGRESS_RANDOM, gaps=10)
    for port, (connections, records) in enumerate(lone):
        send_lone_xid_replies(case, port, records, connections[0], connections[1:])
    case.end()

    # Short beats and fragments at chosen lanes
    case.begin()
    for port in range(4):
        connections = port_connections(case.rng, 6, used_connections(case, port))
        two_byte_tails(case, port, connections[0], connections[1])
        lane_fragments(case, port, connections[2])
        offset_64_messages(case, port, connections[3])
        wide_offset_writes(case, port, connections[4])
        second_markers(case, port, connections[5])
    case.end()

    # Replies resumed from the row after the XID
    # The phase draws from its own generator to leave the others' traffic as
    # it was.
    sweep = random.Random(40)
    case.begin()
    for port in range(4):
        xid_split_sweep(case, port, port_connections(sweep, 3, used_connections(case, port)), sweep)
    case.end()

    # Several fragment starts in a beat after a marker in lane 0
    # The phase draws from its own generator to leave the others' traffic as
    # it was.
    chains = random.Random(41)
    case.begin()
    for port in range(4):
        conn = port_connections(chains, 1, used_connections(case, port))[0]
        lane_zero_events(case, port, conn, chains)
    case.end()

    case.final_reads()
    return case


def clears_in_turn(case, port, connections):
    """Clears of one port, each sent once the previous status has returned."""
    for conn in connections:
        case.wait_status(0, len(case.model.statuses))
        case.clear(port, conn)


def fresh_connections(case, port, connections):
    used = used_connections(case, port)
    assert not used & set(connections), "connection already used on port %d" % port
    return connections


def error_reads(case, ports):
    case.reads([counter_address(port, COUNTER_NAMES.index("ERR")) for port in ports])


def clears_inside_payload_tail(case, rng, rounds):
    """WRITE payloads cut by a clear a few bytes before their end.

    In each round every port listed sends all but the given number of the
    payload's bytes on a fresh connection, and once the outputs are idle its
    ERR is read, the connection cleared and ERR read again. Counts of 1 to
    16 leave the fragment's end inside the clear's beat of zero bytes, and
    17 just beyond it.
    """
    for frame, missing in rounds:
        cut = []
        case.begin()
        for port, count in missing:
            conn = port_connections(rng, 1, used_connections(case, port))[0]
            if frame == FRAME_RPC:
                record = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(100)))
            else:
                record = smbd_transfer(smb2_write_request(rng, 1200 + count, rng.randbytes(100)))
            case.segment(port, conn, frame, record[:-count])
            cut.append((port, conn))
        case.end()

        case.begin()
        error_reads(case, [port for port, _ in cut])
        for port, conn in cut:
            case.clear(port, conn)
            error_reads(case, [port])
        case.end()


def clear_behind_open_payload(case, port, rng):
    """A clear of connection 5 inside its WRITE payload, then its next record behind two others.

    The row last read before the clear is that of connection 8, whose record
    is complete. The descriptor channel of the port is held while connections
    10 and 11 send WRITE calls with D = 0 and connection 5 a WRITE call with
    D = 40, so that connection's descriptor waits in the slice behind theirs
    and its data beats must wait with it.
    """
    fresh_connections(case, port, (5, 6, 8, 10, 11))

    def write(size):
        return rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(size)))

    case.begin()
    case.segment(port, 5, FRAME_RPC, write(400)[:128])
    case.end()
    for conn in (6, 8):
        case.begin()
        case.segment(port, conn, FRAME_RPC, write(8))
        case.end()
    case.begin()
    case.clear(port, 5)
    case.end()
    case.begin(egress=EGRESS_HOLD_STATUS, port=port, param=200)
    for conn, size in ((10, 0), (11, 0), (5, 40)):
        case.segment(port, conn, FRAME_RPC, write(size))
    case.end()


def clear_of_unused_connection(case, ports, rng):
    """A clear of connection 7 while connection 13 is left inside its WRITE payload.

    Connection 13 sends the first 128 and then 64 bytes of a WRITE call with
    D = 400 in two segments, connection 7 has never carried a byte when it is
    cleared, and then connection 13 sends the rest and connection 12 a whole
    WRITE call. The first port listed uses RPC, the second SMB Direct.
    """
    records = []
    for port, frame in zip(ports, (FRAME_RPC, FRAME_SMBD)):
        fresh_connections(case, port, (7, 12, 13))
        if frame == FRAME_RPC:
            opened = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(400)))
            short = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(40)))
        else:
            opened = smbd_transfer(smb2_write_request(rng, 1000 + port, rng.randbytes(400)))
            short = smbd_transfer(smb2_write_request(rng, 1001 + port, rng.randbytes(40)))
        records.append((port, frame, opened, short))

    for start, stop in ((0, 128), (128, 192)):
        case.begin()
        for port, frame, opened, _ in records:
            case.segment(port, 13, frame, opened[start:stop])
        case.end()
    case.begin()
    for port, _, _, _ in records:
        case.clear(port, 7)
    case.end()
    case.begin()
    for port, frame, opened, short in records:
        case.segment(port, 13, frame, opened[192:])
        case.segment(port, 12, frame, short)
    case.end()


def run_configuration():
    case = Case("configuration", 5)
    rng = case.rng

    # Clears of unused connections straight after reset
    # The rows have not been read since power-up. The phase draws from its
    # own generator to leave the others' traffic as it was.
    case.begin()
    kept = case.rng
    case.rng = random.Random(50)
    clears_in_turn(case, 1, range(24))
    case.rng = kept
    case.end()

    # Register access
    case.begin()
    case.reads([ID_ADDRESS, CTRL_ADDRESS, 0x008, 0x002, 0x180, 0x114, 0x0FC])
    case.commands([case.command_beat(OP_WRITE, address=CTRL_ADDRESS, value=0xF),
                   case.command_beat(OP_WRITE, address=ID_ADDRESS, value=0x1234),
                   case.command_beat(OP_WRITE, address=counter_address(1, 0), value=7),
                   case.command_beat(0, address=4), case.command_beat(9, address=4),
                   case.command_beat(0xFF)])
    for length in (8, 15, 1):
        case.commands([(rng.randbytes(length), length)])
    case.reads([counter_address(port, index) for port in range(4) for index in range(5)])
    case.end()

    # Traffic with status on port 0
    plans = []
    for port in range(4):
        builder = Streams(case, port, MIX_ALL, sizes=(64, 512, 1024, 100))
        streams = []
        for number, conn in enumerate(port_connections(case.rng, 4, (9,))):
            frame = FRAME_SMBD if number % 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 1200)))
        plans.append(streams)
    case.install_phase()

    case.begin(egress=EGRESS_RANDOM, gaps=10)
    for port in (1, 2, 3):
        interleave(case, port, plans[port], lambda rng: rng.choice((64, 1448, 32)))
    interleave(case, 0, plans[0], 64, commands=0.35)
    case.end()

    # Parse enable off on ports 1 and 3
    case.begin()
    case.write_ctrl(0x5)
    case.end()

    plans = []
    for port in range(4):
        builder = Streams(case, port, ("read_miss", "write", "smb_write", "smb_read_miss", "null"),
                          sizes=(64, 512, 0))
        streams = []
        for number, conn in enumerate(port_connections(case.rng, 3, (9,))):
            frame = FRAME_SMBD if number % 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 800)))
        plans.append(streams)
    case.begin(egress=EGRESS_RANDOM)
    for port in range(4):
        interleave(case, port, plans[port], 64)
    case.end()

    case.begin()
    case.write_ctrl(0xA5A5A5AF)
    case.end()

    # Clear then reuse of connection 9 on every port
    case.begin(egress=EGRESS_RANDOM, gaps=10)
    for port in range(4):
        xid = rng.getrandbits(32)
        reply = rpc_record(nfs_read_reply(rng, xid, rng.randbytes(900)))
        case.segment(port, 9, FRAME_RPC, reply[:400])
        case.clear(port, 9)
        message = smbd_transfer(smb2_write_request(rng, 1, rng.randbytes(300)))
        send_stream(case, port, 9, FRAME_SMBD, message, (64,))
        case.clear(port, 9)
        reply = rpc_record(nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(200)))
        send_stream(case, port, 9, FRAME_RPC, reply, (64,))
    case.end()

    # Clear while the target port is held by egress back-pressure
    for held in (2, 3, 0):
        case.begin(egress=EGRESS_HOLD_PORT, port=held, param=300)
        reply = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(1500)))
        case.segment(held, 9, FRAME_RPC, reply[:160])
        case.clear(held, 9)
        fresh = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(100), 40))
        send_stream(case, held, 9, FRAME_RPC, fresh, (64,))
        other = rpc_record(nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(300)))
        send_stream(case, held, 40, FRAME_RPC, other, (64,))
        case.end()

    # Status queue full while port 0 egress is held
    case.begin(egress=EGRESS_HOLD_PORT, port=0, param=200)
    case.reads([ID_ADDRESS, CTRL_ADDRESS] * 5)
    case.commands([case.command_beat(OP_READ, address=ID_ADDRESS)])
    case.commands([case.command_beat(OP_READ, address=CTRL_ADDRESS)])
    case.end()

    # Clear of a connection displaced by another
    # The cleared connection is cut once in its payload and once in its
    # header, and its new stream starts right after the status.
    case.begin(egress=EGRESS_RANDOM, gaps=10)
    for port in range(4):
        cleared, middle = port_connections(rng, 2, used_connections(case, port))
        for cut, frame in ((400, FRAME_SMBD), (60, FRAME_RPC)):
            reply = rpc_record(nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(900)))
            case.segment(port, cleared, FRAME_RPC, reply[:cut])
            other = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(100)))
            case.segment(port, middle, FRAME_RPC, other)
            case.clear(port, cleared)
            if frame == FRAME_SMBD:
                fresh = smbd_transfer(smb2_write_request(rng, rng.getrandbits(32), rng.randbytes(300)))
            else:
                fresh = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(150), 40))
            send_stream(case, port, cleared, frame, fresh, (64,))
            case.clear(port, cleared)
    case.end()

    # Four commands awaiting their status
    # One segment of eight reads meets port 0's held descriptor channel, so
    # the fifth read waits at the pins until the first status leaves.
    case.begin(action=ACTION_COMMAND_LIMIT, egress=EGRESS_HOLD_STATUS, port=0, param=60)
    case.reads([ID_ADDRESS, CTRL_ADDRESS] * 4)
    case.end()

    # Payloads cut by a clear near their end, and clears beside open payloads
    # The phases draw from their own generator to leave the others' traffic
    # as it was.
    stale = random.Random(51)
    clears_inside_payload_tail(case, stale, ((FRAME_RPC, ((1, 1), (2, 7), (3, 16))),
                                             (FRAME_SMBD, ((1, 16), (2, 1), (3, 7))),
                                             (FRAME_RPC, ((1, 17), (2, 4), (3, 12)))))
    clear_behind_open_payload(case, 1, stale)
    clear_of_unused_connection(case, (1, 3), stale)

    case.final_reads()
    return case


def run_install():
    case = Case("install", 6)
    rng = case.rng
    records = [[] for _ in range(4)]

    def read_reply(port, conn, xid, size=64):
        records[port].append((conn, FRAME_RPC, rpc_record(nfs_read_reply(rng, xid, rng.randbytes(size)))))

    def smb_read(port, conn, message_id, size=64):
        message = smb2_read_response(rng, message_id, rng.randbytes(size))
        records[port].append((conn, FRAME_SMBD, smbd_transfer(message)))

    # Equal IDs on two ports and two connections
    case.begin()
    for port in (0, 2):
        case.install(table_slot(port, 3, 40), table_entry(1, port, 3, 40, 0x1000 + port))
    same_xid = 0x1234ABCD
    for conn in (5, 6):
        case.install(table_slot(1, conn, same_xid), table_entry(1, 1, conn, same_xid, 0x2000 + conn))

    # Slot collision, second transfer not installed
    first = 0x00ABC155
    second = first ^ 0x00400000
    case.install(table_slot(1, 7, first), table_entry(1, 1, 7, first, 0x3000))
    other_port_id = (first & ~0x3FF) | ((first ^ (1 << 8 | 7) ^ (3 << 8 | 2)) & 0x3FF)
    assert table_slot(3, 2, other_port_id) == table_slot(1, 7, first)

    # Spare bit set, and an entry installed invalid
    case.install(table_slot(0, 12, 0x77), table_entry(1, 0, 12, 0x77, 0x3FFFFFFF, spare=1))
    case.install(table_slot(2, 12, 0x99), table_entry(0, 2, 12, 0x99, 0x4444))
    case.install(table_slot(3, 14, 0xDEAD0001), table_entry(1, 3, 14, 0xDEAD0001, 0x5555))
    case.install(table_slot(3, 15, 0xDEAD0002), table_entry(1, 3, 15, 0xDEAD0002, 0x6666))
    case.end()

    smb_read(0, 3, 40)
    smb_read(2, 3, 40)
    read_reply(1, 5, same_xid)
    read_reply(1, 6, same_xid)
    read_reply(1, 7, first)
    read_reply(1, 7, second)
    read_reply(3, 2, other_port_id)
    read_reply(0, 12, 0x77)
    read_reply(2, 12, 0x99)
    read_reply(0, 13, 0x55AA55AA)
    smb_read(3, 16, 17)
    readdir = nfs_readdir_reply(rng, rng.getrandbits(32), [b"alpha", b"beta.txt", b"c"])
    records[2].append((20, FRAME_RPC, rpc_record(readdir)))
    records[3].append((21, FRAME_RPC, rpc_record(nfs_write_call(rng, same_xid, rng.randbytes(90)))))
    records[0].append((22, FRAME_SMBD, smbd_transfer(smb2_write_request(rng, 40, rng.randbytes(77)))))

    case.begin(egress=EGRESS_RANDOM)
    for port in range(4):
        for conn, frame, data in records[port]:
            send_stream(case, port, conn, frame, data, (64, 48))
    case.end()

    # Four ports and the install port on one bank
    bank = 1
    lookups = [[] for _ in range(4)]
    later = []
    case.begin()
    for port in range(4):
        for number in range(12):
            conn = 30 + number
            slot = (port * 12 + number) * 4 + bank
            xid = rng.getrandbits(22) << 10 | (slot ^ (port << 8 | conn))
            assert table_slot(port, conn, xid) == slot
            case.install(table_slot(port, conn, xid), table_entry(1, port, conn, xid, rng.getrandbits(30)))
            lookups[port].append((conn, xid))
    case.end()

    case.begin()
    for port in range(4):
        for number, (conn, xid) in enumerate(lookups[port]):
            body = rpc_record(nfs_read_reply(rng, xid, rng.randbytes(20), attributes=False))
            case.segment(port, conn, FRAME_RPC, body)
    first = case.phases[-1]["first"]
    for number in range(24):
        port = number % 4
        conn = 60 + number
        slot = (100 + number) * 4 + bank
        xid = rng.getrandbits(22) << 10 | (slot ^ (port << 8 | conn))
        sync = (port, first[port] + 2 * number)
        case.install(slot, table_entry(1, port, conn, xid, rng.getrandbits(30)), sync=sync)
        later.append((port, conn, xid))
    case.install(table_slot(3, 14, 0xDEAD0001), table_entry(0, 3, 14, 0xDEAD0001, 0x5555),
                 sync=(2, first[2] + 30))
    case.end()

    case.begin(egress=EGRESS_RANDOM)
    for port, conn, xid in later:
        case.segment(port, conn, FRAME_RPC, rpc_record(nfs_read_reply(rng, xid, rng.randbytes(40))))
    for conn, xid in ((14, 0xDEAD0001), (15, 0xDEAD0002)):
        case.segment(3, conn, FRAME_RPC, rpc_record(nfs_read_reply(rng, xid, rng.randbytes(40))))
    case.end()

    # Dense lookups from all ports on one bank, with installs to the same bank
    dense = []
    for port in range(4):
        connections = port_connections(rng, 6, range(100, 110))
        dense.append([(conn, FRAME_RPC, tiny_reads(case, port, conn, 10, bank=2)) for conn in connections])
    case.install_phase()
    for egress in (EGRESS_READY, EGRESS_RANDOM):
        case.begin(egress=egress)
        first = case.phases[-1]["first"]
        for port in range(4):
            streams = [(conn, frame, data) for conn, frame, data in dense[port]]
            interleave(case, port, streams, lambda rng: rng.choice((64, 48, 240)))
        for number in range(16):
            while True:
                slot = rng.randrange(256) * 4 + 2
                if slot not in case.lookup_slots and slot not in case.host.owner:
                    break
            case.lookup_slots.add(slot)
            entry = table_entry(1, number % 4, 240 + number, rng.getrandbits(32), rng.getrandbits(30))
            case.install(slot, entry, sync=(number % 4, first[number % 4] + 6 * number))
        case.end()
        dense = [[(conn, frame, data) for conn, frame, data in streams] for streams in dense]

    # Install and lookup of one slot close together
    case.begin()
    races = []
    for port in range(4):
        for number, delta in enumerate((-20, -2, 0, 1, 3)):
            conn = 100 + number
            slot = 600 + 4 * (port * 5 + number)
            xid = rng.getrandbits(22) << 10 | (slot ^ (port << 8 | conn))
            case.install(slot, table_entry(1, port, conn, xid, 0x100 + number))
            races.append((port, conn, xid, slot, delta))
    case.end()

    # Installs are listed race by race across the ports, the order in which
    # their lookups come, so that no port's install queues behind another's.
    case.begin()
    races.sort(key=lambda race: (race[1], race[0]))
    numbers = [case.install(slot, table_entry(1, port, conn, xid, 0x200 + conn), race=True)
               for port, conn, xid, slot, delta in races]
    races = sorted(zip(races, numbers), key=lambda item: (item[0][0], item[0][1]))
    for (port, conn, xid, slot, delta), number in races:
        filler = rpc_record(nfs_null_reply(rng.getrandbits(32)))
        case.segment(port, conn + 100, FRAME_RPC, filler * 3)
        reply = rpc_record(nfs_read_reply(rng, xid, rng.randbytes(32), attributes=True))
        case.segment(port, conn, FRAME_RPC, reply)
        header_beat = case.model.ports[port].descriptors[-1].header_beat
        case.installs[number][3] = (port, max(0, header_beat + delta))
    case.end()

    # Shortest READ replies at full rate on port 0, with the other ports
    # looking up half as often in the same bank. The bank is busy 5 cycles in
    # 6, so port 0 has up to three lookups in flight and must keep its rate.
    bank = 3
    trains = []
    for port in range(4):
        data_length = 48 if port else 0
        connections = port_connections(rng, 3, used_connections(case, port))
        trains.append([(conn, FRAME_RPC, shortest_reads(case, port, conn, 20 if port == 0 else 10,
                                                        bank, data_length))
                       for conn in connections])
    case.install_phase()
    case.begin(flags=FLAG_STRICT_RATE)
    for port, streams in enumerate(trains):
        interleave(case, port, streams, 96 if port else 48)
    case.end()

    case.final_reads()
    return case


def error_streams(case, port):
    """Every error and early end of walk, on connections 1 to 24 of one port."""
    rng = case.rng
    streams = []

    def add(conn, frame, data):
        streams.append((conn, frame, data))

    def rpc_write(cred=28, verf=0, handle=32, size=100):
        return nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(size), cred, rng.randbytes(verf), handle)

    # Opaque lengths at and over their limits
    add(1, FRAME_RPC, rpc_record(rpc_write(cred=401)) + rpc_record(rpc_write()))
    add(2, FRAME_RPC, rpc_record(rpc_write(verf=404)) + rpc_record(rpc_write(size=0)))
    add(3, FRAME_RPC, rpc_record(rpc_write(handle=65)) + rpc_record(rpc_write(handle=64)))
    add(4, FRAME_RPC, rpc_record(rpc_write(cred=400, verf=400, handle=64, size=40)))
    reply = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(50), rng.randbytes(401))
    add(5, FRAME_RPC, rpc_record(reply) + rpc_record(nfs_null_reply(7)))
    add(6, FRAME_SMBD, smbd_transfer(smb2_read_response(rng, 5, rng.randbytes(30), data_offset=72))
        + smbd_transfer(smb2_write_request(rng, 6, rng.randbytes(30), data_offset=104))
        + smbd_transfer(smb2_write_request(rng, 7, rng.randbytes(30), data_offset=112)))

    # Malformed SMB Direct headers
    good = smbd_transfer(smb2_write_request(rng, 9, rng.randbytes(64)))
    bad_offset = bytearray(smbd_transfer(smb2_write_request(rng, 10, rng.randbytes(40))))
    bad_offset[12:16] = le32(20)
    add(10, FRAME_SMBD, good + bytes(bad_offset) + good)
    odd_offset = bytearray(smbd_message(rng.randbytes(40), 0, data_offset=32))
    odd_offset[12:16] = le32(28)
    add(11, FRAME_SMBD, bytes(odd_offset) + good)
    overflow = bytearray(smbd_message(rng.randbytes(40), 0))
    overflow[16:20] = le32(0xFFFFFFF0)
    add(12, FRAME_SMBD, bytes(overflow) + good)
    largest = smb2_write_request(rng, 13, rng.randbytes(200))
    large = bytearray(smbd_message(largest + rng.randbytes(100), 0))
    large[16:20] = le32(0xFFFFFFFF - 24)
    add(13, FRAME_SMBD, bytes(large))

    # Truncated records, zero-length and maximum-length fragments
    write = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(600), 28, b"", 32)
    add(7, FRAME_RPC, rpc_record(write[:len(write) - 400]) + rpc_record(rpc_write(size=20)))
    xid = rng.getrandbits(32)
    case.host.want(port, 8, xid)
    reply = nfs_read_reply(rng, xid, rng.randbytes(700), attributes=True)
    add(8, FRAME_RPC, rpc_record(reply[:200]) + rpc_record(reply[:-301], [0, 136, 0, 100, 0]))
    message = smb2_read_response(rng, 3, rng.randbytes(3000))
    add(9, FRAME_SMBD, smbd_message(message[:580], 0) + smbd_transfer(smb2_read_response(rng, 4, b"")))
    add(14, FRAME_RPC, be32(1 << 31) + rpc_record(rpc_write(size=0), [0, 0, 8]) + be32(1 << 31))
    add(15, FRAME_RPC, be32(0xFFFFFFFF) + rpc_write(size=300) + rng.randbytes(200))

    # Headers split off the word grid
    add(16, FRAME_RPC, rpc_record(rpc_write(size=50), [30]) + rpc_record(rpc_write(size=10)))
    split = smb2_write_request(rng, 20, rng.randbytes(60))
    add(17, FRAME_SMBD, smbd_transfer(split, pieces=[50]) + smbd_transfer(smb2_write_request(rng, 21, b"x")))
    add(18, FRAME_RPC, rpc_record(rpc_write(size=40), [40, 21]))

    # Walks that end without a descriptor or an error
    ends = [nfs_write_call(rng, 1, b"abcd", header_fields={"rpcvers": 3}),
            nfs_write_call(rng, 2, b"abcd", header_fields={"prog": 100005}),
            nfs_write_call(rng, 3, b"abcd", header_fields={"vers": 4}),
            nfs_write_call(rng, 4, b"abcd", header_fields={"proc": 6}),
            nfs_read_reply(rng, 5, b"", accept=1),
            nfs_read_reply(rng, 6, b"", status=2),
            be32(7) + be32(2) + bytes(40),
            be32(8) + be32(1) + be32(1) + bytes(40),
            nfs_read_reply(rng, 9, rng.randbytes(30))[:40]]
    add(19, FRAME_RPC, b"".join(rpc_record(body) for body in ends))
    smb_ends = smbd_transfer(smb2_read_response(rng, 30, rng.randbytes(20), structure=16))
    smb_ends += smbd_transfer(smb2_write_request(rng, 31, rng.randbytes(20), structure=48))
    smb_ends += smbd_transfer(smb2_read_response(rng, 32, b"", status=STATUS_END_OF_FILE))
    smb_ends += smbd_transfer(smb2_other(rng, SMB2_WRITE, 33, True, 80))
    smb_ends += smbd_transfer(smb2_other(rng, SMB2_READ, 34, False, 80))
    smb_ends += smbd_transfer(b"\xfeSMC" + rng.randbytes(100))
    add(20, FRAME_SMBD, smb_ends)

    # Cut payloads whose record ends in a later beat, and a missed reply cut short
    write = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(600), 28, b"", 32)
    head = len(write) - 600 + 200
    add(21, FRAME_RPC, be32(head) + write[:head] + be32(1 << 31) + rpc_record(rpc_write(size=12)))
    reply = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(700), attributes=False)
    add(22, FRAME_RPC, rpc_record(reply[:300]) + rpc_record(rpc_write(size=12)))

    # Fragment boundary off the grid in the gap before an SMB2 payload
    message = smb2_read_response(rng, 40, rng.randbytes(90), data_offset=96)
    add(23, FRAME_SMBD, smbd_transfer(message, pieces=[74, 3, 50]))
    return streams


def framing_lost_in_payload(case, port, conn):
    """An SMB2 payload whose next SMB Direct header is malformed, in a beat of its own."""
    rng = case.rng
    message = smb2_read_response(rng, 60, rng.randbytes(400))
    first = smbd_message(message[:200], len(message) - 200)
    second = bytearray(smbd_message(message[200:], 0))
    second[12:16] = le32(20)
    case.segment(port, conn, FRAME_SMBD, first)
    case.segment(port, conn, FRAME_SMBD, bytes(second))


def lane_three_markers(case, port, connections):
    """Maximum-length fragments whose marker fills lanes 0 to 3 of a short beat.

    With a beat of 4 to 7 bytes the remainder carries into bit 31. Each
    fragment holds a WRITE call, and the connection never leaves it.
    """
    rng = case.rng
    for conn, tail in zip(connections, (0, 3)):
        call = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(100), 28, b"", 32)
        case.segment(port, conn, FRAME_RPC, rpc_filler(rng, 32) + be32(0xFFFFFFFF) + call[:tail])
        send_stream(case, port, conn, FRAME_RPC, call[tail:] + rng.randbytes(60), (64,))


def cut_at_beat_end(case, port, conn, body, payload_bytes, split):
    """A record cut after some payload bytes by an empty last fragment in the next beat.

    The first fragment ends at the end of a beat, so the beat that ends the
    record holds the empty marker and no payload byte. With split the marker
    comes in the connection's next segment, else in the same segment.
    """
    rng = case.rng
    length = len(body) - len(body) % 4
    while (4 + length) % 16 or length > len(body):
        length -= 4
    assert length >= payload_bytes
    first = be32(length) + body[:length]
    after = be32(1 << 31)
    after += rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(40), 28, b"", 32))
    if split:
        case.segment(port, conn, FRAME_RPC, first)
        return after
    case.segment(port, conn, FRAME_RPC, first + after)
    return None


def cut_payloads(case, port, connections):
    """WRITE calls and READ replies whose payload a later empty last fragment cuts."""
    rng = case.rng
    pending = []
    for number, conn in enumerate(connections):
        write = number % 2 == 0
        if write:
            body = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(600), 28, b"", 32)
        else:
            body = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(600), attributes=False)
        head = len(body) - 600 - 4
        kept = 16 * (number + 1) + 20
        later = cut_at_beat_end(case, port, conn, body[:head + kept], kept, number >= 2)
        if later:
            pending.append((conn, later))
    filler = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(24), 28, b"", 32))
    case.segment(port, 250, FRAME_RPC, filler)
    for conn, later in pending:
        case.segment(port, conn, FRAME_RPC, later)


def paused_cuts(case, port, conn, rng, count=16):
    """WRITE calls cut by an empty last fragment that arrives after an ingress pause.

    The first fragment ends at a beat end after two payload beats, and the
    beat with the empty marker follows three idle cycles later in the same
    segment, so the final payload beat waits that long for its last flag.
    Each call leaves three payload FIFO entries, so sixteen of them put the
    final payload beat in every FIFO entry once.
    """
    for _ in range(count):
        call = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(600), 28, b"", 32)
        head = len(call) - 600
        assert (4 + head) % 16 == 0
        first = be32(head + 32) + call[:head + 32]
        after = be32(1 << 31) + rpc_record(nfs_null_reply(rng.getrandbits(32)))
        case.segment(port, conn, FRAME_RPC, first + after, pause=(len(first) // 16, 3))


def oversized_beats(case, port, connections):
    """Beats of 17 and 31 bytes inside skipped record bytes, then a clear.

    The connection sends nothing between the oversized beat and its clear,
    and the other connections of the port keep their traffic in between.
    """
    rng = case.rng
    bad, other = connections
    for size in (17, 31):
        call = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(16), 28, b"", 32)
        record = rpc_record(call + rng.randbytes(400))
        cut = len(record) - len(record) % 16 - 160
        case.segment(port, bad, FRAME_RPC, record[:cut])
        entry = list(case.ingress[port][-1])
        entry[3] = size
        case.ingress[port][-1] = tuple(entry)
        reply = rpc_record(nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(90), attributes=False))
        send_stream(case, port, other, FRAME_RPC, reply, (48,))
        case.clear(port, bad)
        fresh = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(60), 28, b"", 32))
        send_stream(case, port, bad, FRAME_RPC, fresh, (64,))


def megabyte_fragment(case, port, conn):
    """A WRITE call in one fragment of 1 MiB and 40 bytes, then two short records.

    The skipped body is a run of zero beats, so the remainder counts down
    across 2^20 and must still find the next marker.
    """
    rng = case.rng
    call = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(20), 28, b"", 32)
    length = (1 << 20) + 40
    head = call + bytes(-(4 + len(call)) % 16)
    head = be32(1 << 31 | length) + head
    rest = 4 + length - len(head)
    copies = rest // 16
    tail = bytes(rest % 16)
    tail += rpc_record(nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(30), attributes=False))
    tail += rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(50), 28, b"", 32))
    case.long_segment(port, conn, FRAME_RPC, head, copies, tail)


def split_first_word(case, ports, rng):
    """Records whose first fragment ends inside word 0, each with one error.

    Port p sends, on two fresh connections, a WRITE call (D = 20) whose first
    RPC fragment holds body bytes 0 to p - 1, and an SMB2 WRITE request
    (D = 20) whose first SMB Direct message carries p bytes. A whole WRITE
    follows each on its connection.
    """
    case.begin()
    error_reads(case, ports)
    case.end()

    case.begin()
    for port in ports:
        rpc_conn, smb_conn = port_connections(rng, 2, used_connections(case, port))
        call = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(20))
        after = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(24)))
        case.segment(port, rpc_conn, FRAME_RPC, rpc_record(call, [port]) + after)
        write = smb2_write_request(rng, 1100 + port, rng.randbytes(20))
        after = smbd_transfer(smb2_write_request(rng, 1110 + port, rng.randbytes(24)))
        case.segment(port, smb_conn, FRAME_SMBD, smbd_transfer(write, pieces=[port]) + after)
    case.end()

    case.begin()
    error_reads(case, ports)
    case.end()


def broken_headers(rng, frame, shift, kind):
    """A WRITE whose first fragment ends at body offset shift, then a whole WRITE.

    Kind "twice" ends the second fragment off the grid inside the header.
    Kind "restart" gives the second fragment a whole WRITE from its own
    first byte, and kind "resume" gives it the WRITE's words from word 1 on,
    so that a walk that took the new fragment's grid would find a header.
    The second fragment ends off the grid in every kind.
    """
    if frame == FRAME_RPC:
        def write(size):
            return nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(size))
    else:
        def write(size):
            return smb2_write_request(rng, rng.getrandbits(20), rng.randbytes(size))

    whole = write(24)
    if kind == "twice":
        body = whole
        pieces = [shift, shift % 4 + 9]
    elif kind == "restart":
        body = write(20)[:shift] + whole + rng.randbytes(7)
        pieces = [shift, len(whole)]
    else:
        body = whole[:4] + rng.randbytes(shift - 4) + whole[4:] + rng.randbytes(7)
        pieces = [shift, len(whole) - 4]
    assert sum(pieces) % 4 and sum(pieces) < len(body)

    after = write(28)
    if frame == FRAME_RPC:
        return rpc_record(body, pieces) + rpc_record(after)
    return smbd_transfer(body, pieces=pieces) + smbd_transfer(after)


def second_grid_breaks(case, ports, rng):
    """Headers broken off the grid before their data length, each with one error.

    Every phase reads ERR of the ports first, and the ports send once the
    statuses have returned, so the reads fall between the cases. Port p
    breaks its record at body offset p, or 4 + p after word 0, and sends the
    record on one connection of its own followed by a whole WRITE. The
    segments are the whole stream on the first port, single beats on the
    second and 37 bytes on the third.
    """
    cases = [(0, "twice"), (0, "restart"), (4, "twice"), (4, "restart"), (4, "resume")]
    for start, kind in cases:
        for frame in (FRAME_RPC, FRAME_SMBD):
            case.begin()
            error_reads(case, ports)
            for port, size in zip(ports, (None, 16, 37)):
                case.wait_status(port, len(case.model.statuses))
                conn = port_connections(rng, 1, used_connections(case, port))[0]
                stream = broken_headers(rng, frame, start + port, kind)
                send_stream(case, port, conn, frame, stream, (size or len(stream),))
            case.end()

    case.begin()
    error_reads(case, ports)
    case.end()


def clears_beside_open_payload(case, port, rng):
    """Twenty-four clears of unused connections while another is inside its payload.

    A connection sends the first 128 and then 64 bytes of a WRITE call with
    D = 400 in two segments, so the row read for its second segment shows
    the open payload, and the clears go out one after another's status. That
    connection then sends the rest of its call and another connection a
    whole WRITE call.
    """
    conn = port_connections(rng, 1, used_connections(case, port))[0]
    opened = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(400)))
    for start, stop in ((0, 128), (128, 192)):
        case.begin()
        case.segment(port, conn, FRAME_RPC, opened[start:stop])
        case.end()

    case.begin()
    clears_in_turn(case, port, port_connections(rng, 24, used_connections(case, port)))
    case.end()

    case.begin()
    case.segment(port, conn, FRAME_RPC, opened[192:])
    other = port_connections(rng, 1, used_connections(case, port))[0]
    case.segment(port, other, FRAME_RPC,
                 rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(40))))
    case.end()


GRID_BREAK_MIX   = {"inside": 240, "multi": 30, "on_grid": 10, "reply": 8, "limit": 4,
                    "ended": 4, "cut": 3}
GRID_BREAK_DENSE = {"inside": 230, "multi": 50}


def grid_break_record(rng, kind):
    """One RPC record for a dense error stream, and the errors that it counts.

    Kinds "inside", "multi", "on_grid" and "reply" break the header grid with
    a non-last fragment of a few bytes, so the record is short enough to sit
    beside another in one beat. The other kinds mix in a limit error, a cut
    payload and a walk ended by a must rule, after which an off-grid
    fragment end counts nothing.
    """
    def call(size=40, **fields):
        return nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(size), header_fields=fields)

    def small():
        return rng.randrange(1, 4)

    if kind == "inside":
        sizes = [small(), rng.randrange(0, 2)]
        return rpc_record(call()[:sum(sizes)], sizes), 1
    if kind == "multi":
        sizes = [rng.choice((1, 2, 3, 5, 6, 7))]
        sizes += [rng.randrange(0, 4) for _ in range(rng.randrange(1, 3))]
        sizes.append(rng.randrange(0, 2))
        return rpc_record(call()[:sum(sizes)], sizes), 1
    if kind == "on_grid":
        sizes = [4 * rng.randrange(1, 4), small(), rng.randrange(0, 4)]
        return rpc_record(call()[:sum(sizes)], sizes), 1
    if kind == "reply":
        reply = nfs_read_reply(rng, rng.getrandbits(32), rng.randbytes(40), rng.randbytes(8))
        sizes = [rng.choice((2, 5, 7, 10, 13, 15)), small(), rng.randrange(0, 4)]
        return rpc_record(reply[:sum(sizes)], sizes), 1
    if kind == "limit":
        body = nfs_write_call(rng, rng.getrandbits(32), b"", cred_length=401)
        sizes = [32, small(), rng.randrange(0, 4)]
        return rpc_record(body[:sum(sizes)], sizes), 1
    if kind == "ended":
        sizes = [13, small(), rng.randrange(0, 4)]
        return rpc_record(call(rpcvers=3)[:sum(sizes)], sizes), 0
    body = call(size=40)
    kept = len(body) - 40 + rng.randrange(1, 12)
    return rpc_record(body[:kept], [kept, 0]), 1


def grid_break_stream(rng, counts):
    """The records of counts in a random order, with the errors that they count."""
    kinds = [kind for kind, count in counts.items() for _ in range(count)]
    rng.shuffle(kinds)
    out = bytearray()
    errors = 0
    for kind in kinds:
        record, counted = grid_break_record(rng, kind)
        out += record
        errors += counted
    return bytes(out), errors


def error_backlog_peak(case, port, first):
    """Errors left waiting if beats arrived one a cycle and one error left a cycle."""
    waiting = 0
    peak = 0
    for facts in case.model.ports[port].facts[first:]:
        waiting = max(0, waiting + facts.errors - 1)
        peak = max(peak, waiting)
    return peak


def error_backlog(case, rng):
    """Sustained streams of grid-breaking records, more errors than one a cycle.

    Each port reads the ERR counters first and sends once the statuses are
    back. One connection per port sends 280 to 300 short RPC records (3,600
    to 4,600 bytes), most of them broken off the word grid by a non-last
    fragment of a few bytes, so beats hold up to two breaks and the errors
    outrun the one a cycle that ERR counts. A whole WRITE call follows on
    that connection and another on a fresh connection. Ports 0 and 1 send
    the stream as one segment, port 2 in 256-byte segments between 32-byte
    segments of a second connection that carries WRITE calls, and port 3 in
    segments of 37 to 256 bytes back to back.
    """
    case.begin()
    error_reads(case, range(4))
    for port in range(4):
        case.wait_status(port, len(case.model.statuses))
        conn, other, spare = port_connections(rng, 3, used_connections(case, port))
        stream, errors = grid_break_stream(rng, GRID_BREAK_MIX if port == 0 else GRID_BREAK_DENSE)
        stream += rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(60)))
        before = case.model.counters[port][COUNTER_NAMES.index("ERR")]
        first = case.model.ports[port].beats
        if port in (0, 1):
            case.segment(port, conn, FRAME_RPC, stream)
        elif port == 2:
            writes = b"".join(rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(size)))
                              for size in (24, 61, 100, 8, 200, 33, 48, 17))
            rounds = (len(stream) + 255) // 256
            assert len(writes) > 32 * rounds
            for number in range(rounds):
                case.segment(port, conn, FRAME_RPC, stream[256 * number:256 * number + 256])
                case.segment(port, other, FRAME_RPC, writes[32 * number:32 * number + 32])
            send_stream(case, port, other, FRAME_RPC, writes[32 * rounds:], (32,))
        else:
            send_stream(case, port, conn, FRAME_RPC, stream, (37, 48, 100, 256))
        case.segment(port, spare, FRAME_RPC,
                     rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(44))))

        # Every record counts what its kind says, and the errors outrun ERR
        counted = case.model.counters[port][COUNTER_NAMES.index("ERR")] - before
        assert counted == errors, "port %d: model counts %d errors of %d" % (port, counted, errors)
        peak = error_backlog_peak(case, port, first)
        assert peak >= 16, "port %d: backlog would reach only %d" % (port, peak)
    case.end()

    case.begin()
    error_reads(case, range(4))
    case.end()


GRID_BREAK_SHIFTS = (1, 2, 3, 5, 6, 7, 9, 10, 11)


def placed_grid_breaks(case, rng):
    """Headers broken off the grid at 576 places in a segment's first two beats.

    Each segment holds a whole record of zeros, a broken record and a whole
    WRITE call (D = 0). The broken record is a WRITE call (D = 20) in a
    first fragment of 1 to 11 bytes that ends off the grid and a last
    fragment of 0 to 3 bytes. The record of zeros puts the broken record's
    marker at segment offsets 4 to 19, so in some segments its word 0, its
    break and word 0 of the next record fall in the second beat together.
    Every port reads ERR first and then sends all 576 segments on a fresh
    connection.
    """
    case.begin()
    error_reads(case, range(4))
    for port in range(4):
        case.wait_status(port, len(case.model.statuses))
        conn = port_connections(rng, 1, used_connections(case, port))[0]
        before = case.model.counters[port][COUNTER_NAMES.index("ERR")]
        sent = len(case.model.ports[port].descriptors)
        count = 0
        for offset in range(4, 20):
            for shift in GRID_BREAK_SHIFTS:
                for tail in range(4):
                    broken = nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(20))
                    whole = nfs_write_call(rng, rng.getrandbits(32), b"", cred_length=20, handle_length=8)
                    segment = rpc_record(bytes(offset - 4))
                    segment += rpc_record(broken[:shift + tail], [shift, tail])
                    segment += rpc_record(whole)
                    case.segment(port, conn, FRAME_RPC, segment)
                    count += 1

        # One error for each broken record, and a descriptor for each whole one
        counted = case.model.counters[port][COUNTER_NAMES.index("ERR")] - before
        described = len(case.model.ports[port].descriptors) - sent
        assert counted == count, "port %d: model counts %d errors of %d" % (port, counted, count)
        assert described == count, "port %d: model sends %d descriptors of %d" % (port, described, count)
    case.end()


LOST_CONNECTIONS = (10, 11, 12, 13, 15, 24)


def run_errors():
    case = Case("errors", 7)
    rng = case.rng
    plan = [error_streams(case, port) for port in range(4)]
    case.install_phase()

    case.begin(egress=EGRESS_RANDOM, gaps=15)
    for port in range(4):
        interleave(case, port, plan[port], lambda rng: rng.choice((16, 64, 37, 100)), garbage=True,
                   commands=0.1)
        if port:
            case.segment(port, RESERVED_CONN, FRAME_RPC, rng.randbytes(40))
            case.segment(port, RESERVED_CONN, FRAME_SMBD, rng.randbytes(3))
        flipped = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(30)))
        case.segment(port, 16, FRAME_SMBD, flipped)
        framing_lost_in_payload(case, port, 24)
    case.end()

    # Clear the lost and never-ending connections, then reuse them
    case.begin(egress=EGRESS_RANDOM)
    for port in range(4):
        for conn in LOST_CONNECTIONS:
            case.clear(port, conn)
    for port in range(4):
        for conn in LOST_CONNECTIONS:
            frame = FRAME_RPC if conn == 15 else FRAME_SMBD
            if frame == FRAME_SMBD:
                data = smbd_transfer(smb2_write_request(rng, 50 + conn, rng.randbytes(70)))
            else:
                data = rpc_record(nfs_write_call(rng, rng.getrandbits(32), rng.randbytes(70)))
            case.segment(port, conn, frame, data[:40])
            case.segment(port, conn, 1 - frame, data[40:])
    case.end()

    # Maximum-length markers at the start of a short beat
    case.begin(egress=EGRESS_RANDOM)
    for port in range(4):
        lane_three_markers(case, port, port_connections(rng, 2, used_connections(case, port)))
    case.end()

    # Payloads cut where the record ends in a beat without payload bytes
    case.begin(egress=EGRESS_RANDOM)
    for port in range(4):
        cut_payloads(case, port, port_connections(rng, 4, used_connections(case, port) | {250}))
    case.end()

    # The same cut with an ingress pause before the beat that ends the record
    # The phase draws from its own generator to leave the others' traffic as
    # it was.
    paused = random.Random(70)
    case.begin(egress=EGRESS_RANDOM)
    for port in range(4):
        paused_cuts(case, port, port_connections(paused, 1, used_connections(case, port))[0], paused)
    case.end()

    # Byte counts above 16
    case.begin(egress=EGRESS_RANDOM)
    for port in range(4):
        oversized_beats(case, port, port_connections(rng, 2, used_connections(case, port)))
    case.end()

    # Header word 0 split by a fragment end, and clears while another
    # connection is inside its payload
    # The phases draw from their own generator to leave the others' traffic
    # as it was.
    late = random.Random(71)
    split_first_word(case, (1, 2, 3), late)
    clears_beside_open_payload(case, 1, late)

    # Headers broken twice off the grid, or broken where the new fragment
    # holds a whole WRITE on its own grid
    second_grid_breaks(case, (1, 2, 3), random.Random(72))

    # More grid breaks than ERR counts, with whole WRITEs behind them
    error_backlog(case, random.Random(73))

    # Headers broken off the grid behind a whole record of their segment
    # The run now holds the 31 phases that the bench's phase table allows,
    # so the family takes one phase and the final reads below give ERR after
    # it.
    placed_grid_breaks(case, random.Random(74))

    case.final_reads()

    # Fragments longer than 1 MiB, last in the run because the expected files
    # keep beat indices modulo 2^16
    case.begin()
    for port in (0, 3):
        megabyte_fragment(case, port, port_connections(rng, 1, used_connections(case, port))[0])
    case.end()

    case.final_reads()
    return case


def run_backpressure():
    case = Case("backpressure", 8)
    plans = []
    for port in range(4):
        builder = Streams(case, port, ("read_hit", "write", "smb_read_hit", "smb_write", "null"),
                          sizes=(1024, 2048, 512, 4096))
        streams = []
        for number, conn in enumerate(port_connections(case.rng, 6)):
            frame = FRAME_SMBD if number % 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, 2500)))
        plans.append(streams)
    case.install_phase()

    case.begin(egress=EGRESS_LONG_STALLS, param=400, flags=FLAG_STOP_CHECK)
    for port in range(4):
        interleave(case, port, plans[port], lambda rng: rng.choice((64, 1448, 256)), commands=0.1)
    case.end()

    case.final_reads()
    return case


def mixed_traffic(case, connections=3, target=700, sizes=(64, 512, 1024, 100), mix=MIX_ALL):
    plans = []
    for port in range(4):
        builder = Streams(case, port, mix, sizes=sizes)
        streams = []
        for number, conn in enumerate(port_connections(case.rng, connections)):
            frame = FRAME_SMBD if number % 2 else FRAME_RPC
            streams.append((conn, frame, builder.stream(conn, frame, target)))
        plans.append(streams)
    return plans


def send_plans(case, plans):
    for port in range(4):
        interleave(case, port, plans[port], lambda rng: rng.choice((64, 1448, 32)), commands=0.1)


# A lookup holds the crossbar for its handshake and the three cycles of its
# return, so releases 35 cycles apart put each lookup after 31 idle cycles,
# one short of the memory test's bank takeover.
DRAIN_REPLIES = 16
DRAIN_RELEASE = (4, 35)


def run_resets():
    case = Case("resets", 9)
    rng = case.rng
    plans = mixed_traffic(case, target=1800)
    case.install_phase()

    case.begin(action=ACTION_RESET_MID, param=400, egress=EGRESS_RANDOM)
    send_plans(case, plans)
    case.end()

    # rst_n between two edges with every valid and ready high
    # Only WRITE records run here, so the installs of the phase meet no
    # lookup. The phase draws from its own generator to leave the others'
    # traffic as it was.
    case.begin(action=ACTION_RESET_EDGE, param=150)
    kept = case.rng
    case.rng = random.Random(90)
    writes = mixed_traffic(case, connections=3, target=6000, sizes=(64, 200, 512),
                           mix=("write", "smb_write"))
    first = case.phases[-1]["first"][0]
    for port in range(4):
        case.idle(port, 1500)
        interleave(case, port, writes[port], 64)

    # The installs keep the install port busy for the whole edge search,
    # which runs about 2,000 cycles at two or three extractor slots. The last
    # 300 are a second draw from the slots still free, so the slots and
    # entries of the first 700 do not depend on them.
    used = []
    for count in (700, 300):
        free = [slot for slot in range(1024) if slot not in used]
        for slot in case.rng.sample(free, count):
            entry = table_entry(1, case.rng.randrange(4), case.rng.randrange(255),
                                case.rng.getrandbits(32), case.rng.getrandbits(30))
            case.install(slot, entry, sync=(0, first + 10 + len(used)))
            used.append(slot)
    case.rng = kept
    case.end()

    # Access from the first cycle after release
    case.begin(egress=EGRESS_RANDOM)
    case.reads([CTRL_ADDRESS, counter_address(0, 0), counter_address(2, 3)])
    plans = mixed_traffic(case, mix=("read_hit", "smb_read_hit", "write", "smb_write"))
    case.host.flush(case)
    send_plans(case, mixed_traffic(case, mix=("read_miss", "write", "smb_write", "null")))
    case.end()

    case.begin(action=ACTION_TRST_MID, param=300, egress=EGRESS_RANDOM)
    send_plans(case, plans)
    case.end()

    # Lookups in a memory test's drain
    # Every port holds the same traffic, so the lookups keep the spacing of
    # the egress releases, and each must still hit.
    drain = []
    case.begin()
    for port in range(4):
        connections = []
        for conn in port_connections(rng, DRAIN_REPLIES, used_connections(case, port)):
            while True:
                xid = rng.getrandbits(32)
                if case.host.want(port, conn, xid):
                    break
            connections.append((conn, xid))
        drain.append(connections)
    case.host.flush(case)
    case.end()

    case.begin(action=ACTION_MBIST_ABORT, param=900, egress=EGRESS_RELEASE,
               release=DRAIN_RELEASE)
    for port in range(4):
        drain_window(case, port, drain[port])
    case.end()

    case.begin(egress=EGRESS_RANDOM)
    case.reads([CTRL_ADDRESS, ID_ADDRESS])
    send_plans(case, mixed_traffic(case, target=500, mix=("read_miss", "write", "smb_write")))
    case.end()

    case.final_reads()
    return case


def fault_bits(memory, port):
    ports = range(4) if port is None else (port,)
    return sum(1 << (3 * number + memory - 1) for number in ports)


def run_memory_test():
    case = Case("memory_test", 10)
    plans = mixed_traffic(case, target=1500)
    for port in range(4):
        conn = port_connections(case.rng, 1, [conn for conn, _, _ in plans[port]])[0]
        plans[port].append((conn, FRAME_RPC, tiny_reads(case, port, conn, 60)))
    case.install_phase()

    case.begin(action=ACTION_MBIST_MID, param=150, egress=EGRESS_RANDOM, expect_fail=0)
    send_plans(case, plans)
    case.end()

    case.begin(egress=EGRESS_RANDOM)
    send_plans(case, mixed_traffic(case, target=500, mix=("read_miss", "write", "smb_write")))
    case.end()

    # The same memory kind failing in every partition
    fault = (MEMORY_HDR_B, None, 91, 3, 1)
    case.begin(action=ACTION_MBIST_IDLE, fault=fault, expect_fail=fault_bits(MEMORY_HDR_B, None))
    case.end()

    case.begin(egress=EGRESS_RANDOM)
    send_plans(case, mixed_traffic(case, target=300, mix=("read_miss", "write", "smb_write")))
    case.end()

    case.final_reads()
    return case


def run_memory_fault(name, seed, single, every):
    case = Case(name, seed)
    plans = mixed_traffic(case, target=500)
    case.install_phase()

    case.begin(egress=EGRESS_RANDOM)
    send_plans(case, plans)
    case.end()

    for memory, port, row, bit, value in (single, every):
        case.begin(action=ACTION_MBIST_IDLE, fault=(memory, port, row, bit, value),
                   expect_fail=fault_bits(memory, port))
        case.end()

        case.begin(egress=EGRESS_RANDOM)
        send_plans(case, mixed_traffic(case, target=300, mix=("read_miss", "write", "smb_write")))
        case.end()

    case.final_reads()
    return case


RUNS = (
    run_workload,
    run_latency,
    run_short_segments,
    run_misaligned,
    run_configuration,
    run_install,
    run_errors,
    run_backpressure,
    run_resets,
    run_memory_test,
    lambda: run_memory_fault("memory_fault_64", 11, (MEMORY_STATE, 1, 37, 5, 1),
                             (MEMORY_STATE, None, 250, 63, 0)),
    lambda: run_memory_fault("memory_fault_128", 12, (MEMORY_HDR_B, 2, 200, 100, 0),
                             (MEMORY_HDR_A, None, 0, 127, 1)),
)


def main():
    names = sys.argv[1:]
    for build in RUNS:
        case = build()
        if names and case.name not in names:
            continue
        case.write(os.path.join(HERE, case.name))
        print(case.summary())


if __name__ == "__main__":
    main()
