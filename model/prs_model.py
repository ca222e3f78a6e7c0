#!/usr/bin/env python3
"""Usage: python3 model/prs_model.py [case directory]"""

import os
import random
import sys

ROWS = 256
STAGED_ROWS = 64
MAX_FOUND = 12
COUNT_MOD = 1024

OK, MISS, VERSION, MAX_HEADERS, PAST_END, KEY_PAST_END, MALFORMED, NO_GRAPH = range(8)
STATUS_NAMES = ["OK", "MISS", "VERSION", "MAX_HEADERS", "PAST_END",
                "KEY_PAST_END", "MALFORMED", "NO_GRAPH"]

COMMITTED, BAD_POINTER, UNNAMED, NO_ROOM, BAD_COUNT = range(5)


class Row:
    """One 128-bit transition row. Pointers are table rows, or staged
    indices where the matching staged flag is set."""

    FIELDS = ("value0", "mask0", "next0", "value1", "mask1", "next1",
              "default_next", "header_id", "length", "lookahead",
              "version_mask", "last", "valid0", "valid1", "default_valid",
              "staged0", "staged1", "staged_default")

    LAYOUT = (("value0", 0, 16), ("mask0", 16, 16), ("next0", 32, 8),
              ("value1", 40, 16), ("mask1", 56, 16), ("next1", 72, 8),
              ("default_next", 80, 8), ("header_id", 88, 8),
              ("length", 96, 8), ("lookahead", 104, 8),
              ("version_mask", 112, 2), ("last", 114, 1), ("valid0", 115, 1),
              ("valid1", 116, 1), ("default_valid", 117, 1),
              ("staged0", 118, 1), ("staged1", 119, 1),
              ("staged_default", 120, 1))

    def __init__(self, header_id=0, length=0, lookahead=0, last=False,
                 entries=(), default=None):
        for name in self.FIELDS:
            setattr(self, name, 0)
        self.header_id = header_id
        self.length = length
        self.lookahead = lookahead
        self.last = int(last)
        for index, (value, mask, target) in enumerate(entries):
            setattr(self, "value%d" % index, value)
            setattr(self, "mask%d" % index, mask)
            self.set_pointer(index, target)
        if default is not None:
            self.set_pointer(2, default)

    def copy(self):
        row = Row()
        for name in self.FIELDS:
            setattr(row, name, getattr(self, name))
        return row

    # pointer 0, 1 and 2 are next0, next1 and default_next
    def pointer(self, index):
        valid = (self.valid0, self.valid1, self.default_valid)[index]
        target = (self.next0, self.next1, self.default_next)[index]
        staged = (self.staged0, self.staged1, self.staged_default)[index]
        return bool(valid), target, bool(staged)

    def set_pointer(self, index, target, valid=True):
        staged = 0
        if isinstance(target, tuple):
            staged, target = 1, target[1]
        names = (("valid0", "next0", "staged0"), ("valid1", "next1", "staged1"),
                 ("default_valid", "default_next", "staged_default"))[index]
        setattr(self, names[0], int(valid))
        setattr(self, names[1], target)
        setattr(self, names[2], staged)

    def encode(self):
        word = 0
        for name, low, width in self.LAYOUT:
            value = int(getattr(self, name))
            assert 0 <= value < (1 << width), (name, value)
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        row = cls()
        for name, low, width in cls.LAYOUT:
            setattr(row, name, (word >> low) & ((1 << width) - 1))
        return row

    def matches(self, entry, key):
        if entry == 0:
            return self.valid0 and (key & self.mask0) == (self.value0 & self.mask0)
        return self.valid1 and (key & self.mask1) == (self.value1 & self.mask1)

    def select(self, key):
        """Branch taken for a key: 0, 1, 2 (default) or None (miss)."""
        if self.matches(0, key):
            return 0
        if self.matches(1, key):
            return 1
        if self.default_valid:
            return 2
        return None


class Result:
    def __init__(self, status, ids=(), offsets=()):
        self.status = status
        self.ids = list(ids)
        self.offsets = list(offsets)

    @property
    def count(self):
        return len(self.ids)

    def encode(self):
        ids = sum(value << (8 * i) for i, value in enumerate(self.ids))
        offsets = sum(value << (8 * i) for i, value in enumerate(self.offsets))
        return (self.status << 196) | (self.count << 192) | (ids << 96) | offsets

    def __eq__(self, other):
        return (self.status, self.ids, self.offsets) == \
            (other.status, other.ids, other.offsets)

    def __repr__(self):
        pairs = " ".join("%02x@%d" % pair for pair in zip(self.ids, self.offsets))
        return "%s[%s]" % (STATUS_NAMES[self.status], pairs)


def parse(table, root, version, head):
    """Walk one head from the root row under graph version `version`."""
    length = len(head)
    ids, offsets = [], []
    row_index, offset = root, 0
    while True:
        row = table[row_index]
        if not (row.version_mask >> version) & 1:
            return Result(VERSION, ids, offsets)
        ids.append(row.header_id)
        offsets.append(offset)
        if row.last:
            return Result(OK, ids, offsets)
        if len(ids) == MAX_FOUND:
            return Result(MAX_HEADERS, ids, offsets)
        next_offset = offset + row.length
        if next_offset >= length:
            return Result(PAST_END, ids, offsets)
        key_at = offset + row.lookahead
        if key_at + 1 >= length:
            return Result(KEY_PAST_END, ids, offsets)
        key = (head[key_at] << 8) | head[key_at + 1]
        branch = row.select(key)
        if branch is None:
            return Result(MISS, ids, offsets)
        row_index = row.pointer(branch)[1]
        offset = next_offset


class Beat:
    def __init__(self, sop, eop, count, data):
        self.sop, self.eop, self.count, self.data = sop, eop, count, data


def ingress(beats):
    """Apply the beat rules to one port's stream.

    Returns one entry per opened head, in order: (index of its sop beat,
    head bytes or None when the head ends MALFORMED)."""
    heads = []
    open_head = None
    for index, beat in enumerate(beats):
        if beat.sop:
            if open_head is not None:
                heads.append((open_head[0], None))
            open_head = [index, [], 0]
        elif open_head is None:
            continue
        bad = (beat.count == 0 or beat.count > 32 or open_head[2] == 8 or
               (beat.count < 32 and not beat.eop))
        if bad:
            heads.append((open_head[0], None))
            open_head = None
            continue
        open_head[1].extend(beat.data[:beat.count])
        open_head[2] += 1
        if beat.eop:
            heads.append((open_head[0], bytes(open_head[1])))
            open_head = None
    return heads, open_head


class PatchUnit:
    """Graph table, reference counts, free list and the commit steps.

    A commit runs to the end at once: the model has no packets in flight,
    so the drain is immediate. The order in which released rows return to
    the free list is the model's own choice and is not checked."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.table = [Row() for _ in range(ROWS)]
        self.count = [0] * ROWS
        self.live = [False] * ROWS
        self.link = [(row + 1) % ROWS for row in range(ROWS)]
        self.free_head = 0
        self.free_count = ROWS
        self.version = 0
        self.graph_valid = False
        self.root = [0, 0]
        self.last_result = COMMITTED
        self.staging = [Row() for _ in range(STAGED_ROWS)]

    @property
    def current_root(self):
        return self.root[self.version]

    def stage(self, index, row):
        self.staging[index] = row.copy()

    def check(self, n):
        if n == 0 or n > STAGED_ROWS:
            return BAD_COUNT
        if n > self.free_count:
            return NO_ROOM
        named = [False] * n
        for index in range(n):
            row = self.staging[index]
            for pointer in range(3):
                valid, target, staged = row.pointer(pointer)
                if not valid:
                    continue
                if staged:
                    if target >= n or target < index:
                        return BAD_POINTER
                    if target != index:
                        named[target] = True
                elif not self.live[target]:
                    return BAD_POINTER
        if not all(named[1:]):
            return UNNAMED
        return COMMITTED

    def allocate(self):
        row = self.free_head
        assert self.free_count > 0 and not self.live[row]
        self.free_head = self.link[row]
        self.free_count -= 1
        self.live[row] = True
        self.count[row] = 0
        return row

    def release(self, row):
        work = [row]
        while work:
            row = work.pop(0)
            self.count[row] = (self.count[row] - 1) % COUNT_MOD
            if self.count[row] != 0:
                continue
            for pointer in range(3):
                valid, target, _ = self.table[row].pointer(pointer)
                if valid and target != row:
                    work.append(target)
            self.table[row].version_mask = 0
            self.live[row] = False
            self.link[row] = self.free_head
            self.free_head = row
            self.free_count += 1

    def commit(self, n):
        code = self.check(n)
        self.last_result = code
        if code != COMMITTED:
            return code, None
        new_version = self.version ^ 1
        mapping = [self.allocate() for _ in range(n)]
        for index in range(n):
            row = self.staging[index].copy()
            for pointer in range(3):
                valid, target, staged = row.pointer(pointer)
                if staged and valid:
                    target = mapping[target]
                row.set_pointer(pointer, target, valid)
                if valid and target != mapping[index]:
                    self.count[target] = (self.count[target] + 1) % COUNT_MOD
            row.version_mask = 1 << new_version
            row.staged0 = row.staged1 = row.staged_default = 0
            self.table[mapping[index]] = row
        self.count[mapping[0]] += 1
        old_root = self.current_root if self.graph_valid else None
        self.root[new_version] = mapping[0]
        self.version = new_version
        self.graph_valid = True
        if old_root is not None:
            self.release(old_root)
        for row in mapping:
            self.table[row].version_mask = 3
        return code, mapping

    def refcount_write(self, row, value):
        self.count[row] = value % COUNT_MOD

    def refcount_add(self, row, value):
        self.count[row] = (self.count[row] + value) % COUNT_MOD

    def parse(self, head):
        if not self.graph_valid:
            return Result(NO_GRAPH)
        return parse(self.table, self.current_root, self.version, head)

    def highest_free_row(self):
        return max(row for row in range(ROWS) if not self.live[row])


# graphs

ETH, VLAN, ETX, MPLS, IPX = 0x10, 0x11, 0x12, 0x13, 0x14
IPV4, IPV6, ARP = 0x20, 0x21, 0x22
UDP, TCP, ICMP6, L4X = 0x30, 0x31, 0x32, 0x3F


def base_graph():
    """Ethernet graph of twelve rows. Staged row i lands on table row i
    after a reset, and every pointer names the row itself or a later one."""
    s = lambda index: ("s", index)
    b = BASE
    return [
        Row(ETH, 14, 12, entries=[(0x0800, 0xFFFF, s(b["ipv4"])), (0x8100, 0xEFFF, s(b["vlan"]))],
            default=s(b["etx"])),
        Row(VLAN, 4, 2, entries=[(0x8100, 0xEFFF, s(b["vlan"])), (0x0800, 0xFFFF, s(b["ipv4"]))],
            default=s(b["etx"])),
        Row(ETX, 0, 0, entries=[(0x6000, 0xF000, s(b["ipv6"])), (0x0001, 0xFFFF, s(b["arp"]))],
            default=s(b["mpls"])),
        Row(MPLS, 4, 2, entries=[(0x0000, 0x0100, s(b["mpls"]))], default=s(b["ipx"])),
        Row(IPX, 0, 0, entries=[(0x4000, 0xF000, s(b["ipv4"])), (0x6000, 0xF000, s(b["ipv6"]))]),
        Row(IPV4, 20, 8, entries=[(0x0011, 0x00FF, s(b["udp"])), (0x0006, 0x00FF, s(b["tcp"]))],
            default=s(b["l4x"])),
        Row(IPV6, 40, 5, entries=[(0x0011, 0x00FF, s(b["udp"])), (0x003A, 0x00FF, s(b["icmp6"]))]),
        Row(ARP, 28, 0, last=True),
        Row(UDP, 8, 0, last=True),
        Row(TCP, 20, 0, last=True),
        Row(L4X, 0, 0, last=True),
        Row(ICMP6, 8, 0, last=True),
    ]


BASE = {"eth": 0, "vlan": 1, "etx": 2, "mpls": 3, "ipx": 4, "ipv4": 5, "ipv6": 6,
        "arp": 7, "udp": 8, "tcp": 9, "l4x": 10, "icmp6": 11}


def root_patch(header_id, vlan_row=BASE["vlan"]):
    """New Ethernet root over the base rows."""
    return [Row(header_id, 14, 12,
                entries=[(0x0800, 0xFFFF, BASE["ipv4"]), (0x8100, 0xEFFF, vlan_row)],
                default=BASE["etx"])]


def vlan_patch(header_id, vlan_id):
    """New root and a new self-looped VLAN row; the old VLAN row loses
    every parent and is released."""
    s = lambda index: ("s", index)
    return [
        Row(header_id, 14, 12,
            entries=[(0x0800, 0xFFFF, BASE["ipv4"]), (0x8100, 0xEFFF, s(1))],
            default=BASE["etx"]),
        Row(vlan_id, 4, 2,
            entries=[(0x8100, 0xEFFF, s(1)), (0x86DD, 0xFFFF, BASE["ipv6"])],
            default=BASE["etx"]),
    ]


def ipv4_patch(header_id, ipv4_id, vlan_row):
    """New root and IPv4 row that swaps the TCP and UDP branches. Entry 1
    of the IPv4 row is left invalid with a pointer that would be refused
    if it were checked."""
    s = lambda index: ("s", index)
    ipv4 = Row(ipv4_id, 20, 8, entries=[(0x0006, 0x00FF, BASE["udp"])],
               default=BASE["tcp"])
    ipv4.value1, ipv4.mask1 = 0x0011, 0x00FF
    ipv4.set_pointer(1, ("s", 9), valid=False)
    return [
        Row(header_id, 14, 12,
            entries=[(0x0800, 0xFFFF, s(1)), (0x8100, 0xEFFF, vlan_row)],
            default=BASE["etx"]),
        ipv4,
    ]


def limits_graph():
    """64 rows for the limit cases. The top bits of head byte 0 pick a leaf
    through dispatch rows of length 0. Every row other than the root is
    named by another row and points only to itself or to higher rows, so
    that with a new row 0 the rows also serve as a 64-row patch."""
    s = lambda index: ("s", index)
    end = s(63)
    rows = [None] * 64
    rows[0] = Row(0xE0, 0, 0, entries=[(0x0000, 0xC000, s(1)), (0x4000, 0xC000, s(2))],
                  default=s(3))
    rows[1] = Row(0xE1, 0, 0, entries=[(0x0000, 0x3000, s(4)), (0x1000, 0x3000, s(5))],
                  default=s(6))
    rows[2] = Row(0xE2, 0, 0, entries=[(0x0000, 0x3000, s(7)), (0x1000, 0x3000, s(8))],
                  default=s(3))
    rows[3] = Row(0xE3, 0, 0, entries=[(0x2000, 0x3000, s(9)), (0x3000, 0x3000, s(10))],
                  default=s(11))
    # 0x0-: a 200-byte header, then headers that run past byte 255
    rows[4] = Row(0xA0, 200, 198, entries=[(0x0001, 0x000F, s(12)), (0x0002, 0x000F, s(13))],
                  default=s(14))
    rows[12] = Row(0xA1, 60, 10, default=end)
    rows[13] = Row(0xA2, 50, 56, default=end)
    rows[14] = Row(0xA3, 55, 54, entries=[(0x1234, 0xFFFF, end)], default=s(15))
    rows[15] = Row(0xA4, 1, 0, last=True)
    # 0x1-: key at the last two bytes, and at 255 from offset 100
    rows[5] = Row(0xB0, 100, 254, entries=[(0x5A00, 0xFF00, s(16))], default=s(17))
    rows[16] = Row(0xB1, 155, 0, last=True)
    rows[17] = Row(0xB2, 154, 155, default=s(18))
    rows[18] = Row(0xB3, 1, 0, last=True)
    # 0x2- and 0x3-: 32-byte headers with keys across every row boundary
    rows[6] = Row(0xC0, 32, 31, entries=[(0xA5C3, 0xFFFF, s(19)), (0x8000, 0x8000, s(19))],
                  default=s(20))
    rows[19] = Row(0xC1, 32, 31, entries=[(0x5A3C, 0xFFFF, s(19)), (0xC3A5, 0xFFFF, s(21))],
                   default=s(20))
    rows[20] = Row(0xC2, 16, 15, entries=[(0x0100, 0x0100, s(20))], default=s(21))
    rows[21] = Row(0xC3, 1, 0, last=True)
    # 0x4-: a four-byte self-loop up to and past twelve headers
    rows[7] = Row(0xD0, 2, 2, entries=[(0x7000, 0xF000, s(22))], default=s(23))
    rows[22] = Row(0xD1, 4, 0, entries=[(0x0001, 0x00FF, s(22)), (0x0002, 0x00FF, s(24))],
                   default=s(23))
    rows[23] = Row(0xD2, 4, 0, entries=[(0x0000, 0x00FF, s(23))])
    rows[24] = Row(0xD3, 4, 0, last=True)
    # 0x5-: priority, masks, an invalid entry and misses
    rows[8] = Row(0xF0, 3, 1, entries=[(0x1200, 0xFF00, s(25)), (0x1234, 0xFFFF, s(26))],
                  default=s(27))
    rows[25] = Row(0xF1, 5, 3, entries=[(0xABCD, 0xFFFF, s(26))])
    rows[26] = Row(0xF2, 7, 4, last=True)
    invalid = Row(0xF3, 9, 2, entries=[(0x0000, 0x0000, s(26)), (0xFFFF, 0xFFFF, s(28))])
    invalid.valid0 = 0
    rows[27] = invalid
    rows[28] = Row(0xF4, 0, 6, entries=[(0x0F0F, 0x0F0F, end)], default=s(29))
    rows[29] = Row(0xF5, 250, 0, last=True)
    # 0x6-, 0xA-, 0xE-: a 255-byte header, then lookahead 250 from offset 255
    rows[9] = Row(0x90, 255, 200, entries=[(0x0000, 0x8000, s(30))], default=s(31))
    rows[30] = Row(0x91, 1, 0, last=True)
    rows[31] = Row(0x92, 0, 250, default=end)
    # 0x7-, 0xB-, 0xF-: MPLS-like stack
    rows[10] = Row(0x95, 6, 4, entries=[(0x0000, 0x0100, s(32))], default=s(33))
    rows[32] = Row(0x96, 6, 4, entries=[(0x0000, 0x0100, s(32))], default=s(33))
    rows[33] = Row(0x97, 20, 9, entries=[(0x0011, 0x00FF, s(34))], default=end)
    rows[34] = Row(0x98, 8, 0, last=True)
    # 0x8-, 0x9-, 0xC-, 0xD-: a chain of short headers
    rows[11] = Row(0x99, 3, 0, default=s(35))
    for index in range(35, 63):
        following = s(index + 1)
        rows[index] = Row(0x40 + index, 9, 1, entries=[(0x0000, 0x0003, following)],
                          default=end if index % 5 else following)
    rows[63] = Row(0x9F, 0, 0, last=True)
    for index, row in enumerate(rows):
        assert row is not None, index
    return rows


def wrapper_row(header_id):
    """Row 0 of an accumulating 64-row patch: length 0, so the old graph
    goes on at offset 0. Its default is set to the current root when the
    patch is staged."""
    s = lambda index: ("s", index)
    return Row(header_id, 0, 12, entries=[(0xFFFF, 0xFFFF, s(1)), (0xFFFE, 0xFFFF, s(2))],
               default=s(3))


# heads


def steer_head(table, root, length, rng, plan=None, preset=None):
    """Random head of `length` bytes, with the key bytes chosen so that
    the walk takes branches from `plan` (a function of row and depth
    returning the wanted branch, or None for a random one)."""
    data = [rng.randrange(256) for _ in range(length)]
    fixed = [0] * length
    for position, value in (preset or {}).items():
        if position < length:
            data[position] = value
            fixed[position] = 0xFF
    row_index, offset = root, 0
    for depth in range(MAX_FOUND):
        row = table[row_index]
        if row.last:
            break
        key_at = offset + row.lookahead
        if offset + row.length >= length or key_at + 1 >= length:
            break
        fixed_key = (fixed[key_at] << 8) | fixed[key_at + 1]
        current = (data[key_at] << 8) | data[key_at + 1]
        wanted = plan(row_index, depth) if plan else None
        if wanted is None:
            wanted = rng.choice([0, 1, 2, "miss"])
        if wanted == "miss":
            wanted = None
        key = None
        for attempt in range(200):
            candidate = (current & fixed_key) | (rng.randrange(1 << 16) & ~fixed_key)
            if wanted in (0, 1) and attempt < 150:
                value = row.value0 if wanted == 0 else row.value1
                mask = row.mask0 if wanted == 0 else row.mask1
                free = ~fixed_key & 0xFFFF
                candidate = (candidate & ~(mask & free)) | (value & mask & free)
            if row.select(candidate) == wanted:
                key = candidate
                break
        if key is None:
            key = candidate
        data[key_at], data[key_at + 1] = key >> 8, key & 0xFF
        branch = row.select(key)
        # only the compared bits are held, so later keys may share the bytes
        used = row.mask0 if row.valid0 else 0
        if branch != 0 and row.valid1:
            used |= row.mask1
        fixed[key_at] |= used >> 8
        fixed[key_at + 1] |= used & 0xFF
        if branch is None:
            break
        row_index = row.pointer(branch)[1]
        offset += row.length
    return bytes(data)


def split_key_head(bit):
    """Three-beat head over the limits graph: row 6 at offset 0, then row 19
    with a key one bit off its exact value in the upper byte, which must take
    the default. Both keys straddle a head buffer row."""
    rng = random.Random(0x5A3C + bit)
    data = [rng.randrange(256) for _ in range(96)]
    data[0] = 0x20 | rng.randrange(16)
    data[31], data[32] = 0xA5, 0xC3
    data[63], data[64] = 0x5A ^ (1 << bit), 0x3C
    data[79] &= 0xFE
    return bytes(data)


class Template:
    def __init__(self, name, head):
        assert 1 <= len(head) <= 256
        self.name = name
        self.head = head
        self.filler = None

    def beats(self, rng):
        if self.filler is None:
            self.filler = bytes(rng.randrange(256) for _ in range(256 - len(self.head)))
        padded = self.head + self.filler
        return [padded[32 * beat:32 * beat + 32] for beat in range(8)]


# cases

RUNS = ["workload", "saturate", "idle", "patch", "first_graph", "limits",
        "order", "reset_core", "reset_host", "reset_both", "refcount", "random"]

MAX_TEMPLATES = 136
SCRIPT_STEPS = 64
POOL_SLOTS = 64

# step modes, read by the testbench
MODE_PLAIN, MODE_OFFSET, MODE_BUSY, MODE_IDLE_PORT, MODE_IDLE_PORT0, \
    MODE_LOOP, MODE_COLLIDE, MODE_REFADD = range(8)

FIX_NONE, FIX_ROOT, FIX_FREE_ROW = range(3)

POOLS = ["workload", "mixed", "order", "limits", "split"]
SECTIONS = ["no_graph", "limits", "malformed", "full", "random"]


class CaseWriter:
    def __init__(self, seed=20240611):
        self.rng = random.Random(seed)
        self.templates = []
        self.pools = {name: [] for name in POOLS}
        self.graphs = [None]
        self.graph_keys = {}
        self.patches = []
        self.patch_names = {}
        self.rows = []
        self.scripts = {}
        self.sections = {name: [[] for _ in range(6)] for name in SECTIONS}

    # templates

    def add_template(self, name, head, pool=None):
        assert len(self.templates) < MAX_TEMPLATES
        self.templates.append(Template(name, bytes(head)))
        index = len(self.templates) - 1
        if pool:
            self.pools[pool].append(index)
        return index

    # patches

    def add_patch(self, name, rows, write=None, n=None, fixup=FIX_NONE):
        if write is None:
            write = len(rows)
        if n is None:
            n = len(rows)
        self.patch_names[name] = len(self.patches)
        self.patches.append(dict(name=name, first=len(self.rows), rows=rows,
                                 write=write, n=n, fixup=fixup))
        self.rows.extend(rows)

    def graph_id(self, unit):
        results = tuple(unit.parse(template.head).encode() for template in self.templates)
        if results not in self.graph_keys:
            self.graph_keys[results] = len(self.graphs)
            self.graphs.append(results)
        return self.graph_keys[results]

    def run_script(self, run, steps):
        """Apply a run's patch steps to a fresh model and record what the
        testbench must see after each one."""
        unit = PatchUnit()
        records = []
        for name, expected, mode in steps:
            patch = self.patches[self.patch_names[name]]
            for index in range(patch["write"]):
                unit.stage(index, patch["rows"][index])
            if patch["fixup"] == FIX_ROOT:
                unit.staging[0].set_pointer(2, unit.current_root)
            elif patch["fixup"] == FIX_FREE_ROW:
                unit.staging[0].set_pointer(0, unit.highest_free_row())
            code, _ = unit.commit(patch["n"])
            assert code == expected, (run, name, code, expected)
            graph = self.graph_id(unit) if code == COMMITTED else 0
            refs = [(unit.live[row], unit.count[row]) for row in range(16)]
            # reference counts are read back where a fault would show first
            check_refs = (not records or code != COMMITTED or mode == MODE_IDLE_PORT0 or
                          (mode == MODE_LOOP and len(records) % 3 == 0) or
                          name.startswith("fill"))
            records.append(dict(patch=self.patch_names[name], code=code,
                                free=unit.free_count, graph=graph,
                                mode=mode | (0x80 if check_refs else 0), refs=refs))
        self.scripts[run] = records
        return unit

    # streams

    def well_formed(self, template, gap=0):
        head = self.templates[template].head
        beats = (len(head) + 31) // 32
        entries = []
        for beat in range(beats):
            count = min(32, len(head) - 32 * beat)
            entries.append(dict(sop=beat == 0, eop=beat == beats - 1, count=count,
                                template=template, beat=beat, gap=gap if beat == 0 else 0))
        return entries

    def add_stream(self, section, port, entries):
        self.sections[section][port].extend(entries)

    def finish_streams(self):
        """Run the beat rules over every stream and mark the beats that
        open a head with the result they must give."""
        for section, ports in self.sections.items():
            for port, entries in enumerate(ports):
                beats = []
                for entry in entries:
                    chunk = self.templates[entry["template"]].beats(self.rng)[entry["beat"]]
                    beats.append(Beat(entry["sop"], entry["eop"], entry["count"], chunk))
                    entry["kind"] = 0
                heads, still_open = ingress(beats)
                assert still_open is None, (section, port)
                for opening, head in heads:
                    entry = entries[opening]
                    if head is None:
                        entry["kind"] = 2
                    else:
                        assert head == self.templates[entry["template"]].head, (section, port)
                        entry["kind"] = 1

    # output

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        banner = "// generated by model/prs_model.py from tests/cases/generate.py, do not edit\n"

        def emit(name, words, digits):
            with open(os.path.join(directory, name), "w") as handle:
                handle.write(banner)
                for word in words:
                    handle.write("%0*x\n" % (digits, word))

        beats = []
        lengths = []
        for template in self.templates:
            for chunk in template.beats(self.rng):
                beats.append(int.from_bytes(chunk, "little"))
            lengths.append(len(template.head))
        emit("beats.hex", beats, 64)
        emit("lengths.hex", lengths, 3)

        expect = []
        for graph in range(len(self.graphs)):
            for template in range(MAX_TEMPLATES):
                if graph == 0:
                    expect.append(Result(NO_GRAPH).encode())
                elif template < len(self.templates):
                    expect.append(self.graphs[graph][template])
                else:
                    expect.append(0)
        emit("expect.hex", expect, 50)

        emit("rows.hex", [row.encode() for row in self.rows], 32)
        emit("patches.hex", [patch["first"] | patch["write"] << 12 | patch["n"] << 20 |
                             patch["fixup"] << 28 for patch in self.patches], 8)

        script = []
        refs = []
        for run in RUNS:
            records = self.scripts.get(run, [])
            assert len(records) <= SCRIPT_STEPS, run
            for step in range(SCRIPT_STEPS):
                if step < len(records):
                    record = records[step]
                    script.append(1 << 40 | record["patch"] << 32 | record["code"] << 28 |
                                  record["free"] << 16 | record["graph"] << 8 | record["mode"])
                    word = 0
                    for row, (live, count) in enumerate(record["refs"]):
                        word |= (int(live) << 10 | count) << (11 * row)
                    refs.append(word)
                else:
                    script.append(0)
                    refs.append(0)
        emit("script.hex", script, 11)
        emit("refs.hex", refs, 44)

        pools = []
        for name in POOLS:
            members = self.pools[name]
            assert 0 < len(members) < POOL_SLOTS, name
            pools.append(len(members))
            pools.extend(members + [0] * (POOL_SLOTS - 1 - len(members)))
        emit("pools.hex", pools, 2)

        stream = []
        index = []
        for section in SECTIONS:
            for port in range(6):
                entries = self.sections[section][port]
                index.append(len(stream) | len(entries) << 16)
                for entry in entries:
                    stream.append(entry["gap"] << 24 | entry["template"] << 16 |
                                  entry["beat"] << 13 | entry["count"] << 7 |
                                  int(entry["sop"]) << 6 | int(entry["eop"]) << 5 |
                                  entry["kind"] << 3)
        # sizes of the testbench's memories
        assert len(stream) <= 8192 and len(self.rows) <= 1024 and len(self.patches) <= 128
        assert len(self.graphs) <= 64 and len(self.templates) <= MAX_TEMPLATES
        emit("stream.hex", stream, 8)
        emit("stream_index.hex", index, 8)

        with open(os.path.join(directory, "summary.txt"), "w") as handle:
            handle.write(banner.replace("// ", "# "))
            handle.write("templates %d, graphs %d, patches %d, staged rows %d\n" %
                         (len(self.templates), len(self.graphs) - 1, len(self.patches),
                          len(self.rows)))
            for run in RUNS:
                for step, record in enumerate(self.scripts.get(run, [])):
                    handle.write("%-12s step %2d  %-14s code %d free %3d graph %2d mode %d%s\n" % (
                        run, step, self.patches[record["patch"]]["name"], record["code"],
                        record["free"], record["graph"], record["mode"] & 0x7F,
                        "  refs" if record["mode"] & 0x80 else ""))


def build_cases(seed=20240611):
    cases = CaseWriter(seed)
    rng = cases.rng

    base = PatchUnit()
    for index, row in enumerate(base_graph()):
        base.stage(index, row)
    assert base.commit(len(base_graph()))[0] == COMMITTED
    table, root = base.table, base.current_root

    # workload heads: Ethernet, IPv4 and a last L4 header in 64 bytes
    def three_headers(row, depth):
        if row == BASE["eth"]:
            return 0
        return rng.choice([0, 1, 2])
    made = 0
    while made < 16:
        head = steer_head(table, root, 64, rng, three_headers)
        result = base.parse(head)
        if result.status == OK and result.count == 3:
            cases.add_template("workload%d" % made, head, "workload")
            made += 1

    # mixed heads over the base graph, every status of a walk
    wanted = {OK: 14, MISS: 6, MAX_HEADERS: 4, PAST_END: 10, KEY_PAST_END: 8}
    found = {status: 0 for status in wanted}
    sizes = [14, 18, 20, 31, 33, 40, 47, 54, 60, 64, 64, 64, 65, 80, 96, 128, 150, 200, 255, 256]
    attempts = 0
    while any(found[status] < wanted[status] for status in wanted):
        attempts += 1
        assert attempts < 100000
        length = rng.choice(sizes) if rng.random() < 0.7 else rng.randrange(1, 257)
        loopy = rng.random() < 0.3
        plan = (lambda row, depth: 0 if row in (BASE["vlan"], BASE["mpls"]) and
                rng.random() < 0.9 else None) if loopy else None
        head = steer_head(table, root, length, rng, plan)
        status = base.parse(head).status
        if status in found and found[status] < wanted[status]:
            found[status] += 1
            cases.add_template("mixed%d" % len(cases.pools["mixed"]), head, "mixed")

    # order: one twelve-header walk, then one-header heads
    vlan_stack = steer_head(table, root, 64, rng, lambda row, depth: 1 if row == BASE["eth"] else 0)
    assert base.parse(vlan_stack).status == MAX_HEADERS
    cases.add_template("vlan_stack", vlan_stack, "order")
    for made in range(3):
        head = steer_head(table, root, 12 + made, rng)
        assert base.parse(head).count == 1
        cases.add_template("one_header%d" % made, head, "order")

    # limits heads over the 64-row graph
    limits = PatchUnit()
    for index, row in enumerate(limits_graph()):
        limits.stage(index, row)
    assert limits.commit(64)[0] == COMMITTED
    ltable, lroot = limits.table, limits.current_root
    selectors = [0x00, 0x10, 0x20, 0x30, 0x40, 0x50, 0x60, 0x70, 0x80, 0xA0, 0xC0, 0xF0]
    lengths = [256, 256, 256, 255, 250, 224, 200, 101, 64, 33, 32, 31, 3, 2, 1]
    candidates = []
    for selector in selectors:
        for length in lengths:
            for trial in range(3):
                candidates.append(steer_head(ltable, lroot, length, rng,
                                             preset={0: selector | rng.randrange(16)}))
    for loops in range(6, 11):
        for length in (64, 256):
            plan = lambda row, depth, loops=loops: (
                0 if row == 7 else (0 if depth < 3 + loops else 1) if row == 22 else None)
            candidates.append(steer_head(ltable, lroot, length, rng, plan,
                                         preset={0: 0x40 | rng.randrange(16)}))
    for branch in (0, 1, 2):
        for length in (256, 255):
            for inner in (0, 2):
                plan = lambda row, depth, branch=branch, inner=inner: (
                    branch if row == 4 else inner if row == 14 else None)
                candidates.append(steer_head(ltable, lroot, length, rng, plan,
                                             preset={0: rng.randrange(16)}))
    chosen, signatures = [], set()
    explicit = candidates[len(selectors) * len(lengths) * 3:]
    for head in explicit + candidates[:len(candidates) - len(explicit)]:
        result = limits.parse(head)
        leaf = result.ids[2] if result.count > 2 else 0
        signature = (leaf, result.status, result.count, len(head) == 256,
                     result.offsets[-1] == 255 if result.count else False)
        if signature in signatures:
            continue
        signatures.add(signature)
        chosen.append(head)
        if len(chosen) == 60:
            break
    for made, head in enumerate(chosen):
        cases.add_template("limits%d" % made, head, "limits")
    for bit in range(8):
        head = split_key_head(bit)
        result = limits.parse(head)
        assert result.status == OK and list(result.ids)[2:] == [0xC0, 0xC1, 0xC2, 0xC3]
        cases.add_template("split%d" % bit, head, "split")
    results = [limits.parse(head) for head in chosen]
    assert {OK, MISS, MAX_HEADERS, PAST_END, KEY_PAST_END} <= {r.status for r in results}
    assert any(r.count == 12 and r.status == OK for r in results)
    assert any(r.count == 12 and r.status == MAX_HEADERS for r in results)
    assert any(r.count and r.offsets[-1] == 255 for r in results)

    # patches
    cases.add_patch("base", base_graph())
    for index, name in enumerate("abcd"):
        cases.add_patch("root_" + name, root_patch(0x60 + index))
    for index, name in enumerate("abcdef"):
        cases.add_patch("vlan_" + name, vlan_patch(0x70 + index, 0x80 + index))
    cases.add_patch("ipv4_a", ipv4_patch(0x68, 0x28, BASE["vlan"]))
    s = lambda index: ("s", index)
    eth = lambda header_id, first, second: Row(header_id, 14, 12,
                                                entries=[(0x0800, 0xFFFF, first),
                                                         (0x8100, 0xEFFF, second)],
                                                default=BASE["etx"])
    cases.add_patch("bad_free", [eth(0x6A, BASE["ipv4"], BASE["vlan"])], fixup=FIX_FREE_ROW)
    cases.add_patch("bad_lower", [eth(0x6B, s(2), s(1)),
                                  Row(0x29, 20, 8, default=BASE["tcp"]),
                                  Row(0x2A, 20, 8, default=s(1))])
    cases.add_patch("bad_past", [eth(0x6C, s(1), s(3)), Row(0x2B, 20, 8, default=BASE["tcp"])])
    cases.add_patch("bad_unnamed", [eth(0x6D, s(1), BASE["vlan"]),
                                    Row(0x2C, 20, 8, default=BASE["tcp"]),
                                    Row(0x2D, 20, 8, default=BASE["udp"])])
    cases.add_patch("bad_self_only", [eth(0x6E, BASE["ipv4"], BASE["vlan"]),
                                      Row(0x2E, 4, 2, entries=[(0x8100, 0xFFFF, s(1))],
                                          default=BASE["ipv4"])])
    cases.add_patch("bad_zero", [], n=0)
    cases.add_patch("bad_over", [], n=65)
    cases.add_patch("bad_max", [], n=127)
    cases.add_patch("limits", limits_graph())
    accumulate = limits_graph()
    accumulate[0] = wrapper_row(0xC0)
    cases.add_patch("fill_full", accumulate, fixup=FIX_ROOT)
    for index in range(3):
        cases.add_patch("fill_%d" % index, [wrapper_row(0xC1 + index)], write=1, n=64,
                        fixup=FIX_ROOT)
    cases.add_patch("one_row", [Row(0xCF, 0, 12, default=0)], fixup=FIX_ROOT)

    # run scripts
    plain = lambda name, code=COMMITTED, mode=MODE_PLAIN: (name, code, mode)
    simple = [plain("base")]
    for run in ["workload", "saturate", "idle", "first_graph", "order", "reset_core",
                "reset_host", "reset_both"]:
        cases.run_script(run, simple)

    patch_steps = [plain("base")]
    for name in ["root_a", "ipv4_a", "root_b", "root_c", "root_a", "root_d", "root_b", "root_c"]:
        patch_steps.append(plain(name, mode=MODE_OFFSET))
    patch_steps.append(plain("root_d", mode=MODE_BUSY))
    patch_steps.append(plain("root_a", mode=MODE_IDLE_PORT))
    patch_steps.append(plain("root_b", mode=MODE_IDLE_PORT))
    for name in ["bad_free", "bad_lower", "bad_past", "bad_unnamed", "bad_self_only"]:
        code = UNNAMED if name in ("bad_unnamed", "bad_self_only") else BAD_POINTER
        patch_steps.append(plain(name, code))
    for name in ["bad_zero", "bad_over", "bad_max"]:
        patch_steps.append(plain(name, BAD_COUNT))
    patch_steps.append(plain("vlan_a", mode=MODE_IDLE_PORT0))
    for name in "bcdefabcdef":
        patch_steps.append(plain("vlan_" + name, mode=MODE_LOOP))
    patch_steps.append(plain("fill_full"))
    patch_steps.append(plain("fill_0"))
    patch_steps.append(plain("fill_1"))
    patch_steps.append(plain("fill_2", NO_ROOM))
    patch_steps.append(plain("bad_zero", BAD_COUNT))
    unit = cases.run_script("patch", patch_steps)
    assert 0 < unit.free_count < 64, unit.free_count

    limit_steps = [plain("limits"), plain("fill_0"), plain("fill_1"), plain("fill_2"),
                   plain("one_row", NO_ROOM)]
    unit = cases.run_script("limits", limit_steps)
    assert unit.free_count == 0

    refcount_steps = [plain("base")]
    for trial in range(24):
        refcount_steps.append(plain("root_a" if trial % 2 == 0 else "root_b", mode=MODE_COLLIDE))
    for trial in range(4):
        refcount_steps.append(plain("root_c" if trial % 2 == 0 else "root_d", mode=MODE_REFADD))
    cases.run_script("refcount", refcount_steps)

    random_steps = [plain("base"), plain("root_a", mode=MODE_OFFSET), plain("ipv4_a"),
                    plain("root_b", mode=MODE_OFFSET), plain("vlan_a")]
    cases.run_script("random", random_steps)

    # streams: no graph yet, then the limit heads, then malformed beats
    mixed = cases.pools["mixed"]
    lim = cases.pools["limits"]
    for port in range(6):
        entries = []
        for index in range(6):
            entries += cases.well_formed(mixed[(port * 7 + index) % len(mixed)], gap=index % 3)
        entries += malformed_case(cases, rng, "count_zero", lim[port])
        entries += cases.well_formed(lim[(port + 3) % len(lim)])
        cases.add_stream("no_graph", port, entries)

        # every port sees every limit head, since a fault may sit in one engine
        entries = []
        for index in range(len(lim)):
            template = lim[(index + 7 * port) % len(lim)]
            entries += cases.well_formed(template, gap=(index * 5 + port) % 4)
        cases.add_stream("limits", port, entries)

        entries = []
        kinds = ["count_zero", "count_over", "ninth", "short_middle", "short_first",
                 "stray", "repeat_sop", "sop_bad_count", "after_malformed"]
        for index, kind in enumerate(kinds):
            entries += malformed_case(cases, rng, kinds[(index + port) % len(kinds)],
                                      lim[(index * 3 + port) % len(lim)])
            entries += cases.well_formed(lim[(index * 5 + port * 2) % len(lim)],
                                         gap=index % 2)
        cases.add_stream("malformed", port, entries)

        entries = []
        for index in range(8):
            entries += cases.well_formed(lim[(index * 11 + port) % len(lim)], gap=1)
        cases.add_stream("full", port, entries)

        entries = []
        for index in range(150):
            choice = rng.random()
            if choice < 0.08:
                entries += malformed_case(cases, rng, rng.choice(kinds),
                                          rng.choice(mixed))
            else:
                entries += cases.well_formed(rng.choice(mixed + cases.pools["workload"]),
                                             gap=rng.choice([0, 0, 0, 1, 2, 5]))
        cases.add_stream("random", port, entries)
    cases.finish_streams()
    return cases


def malformed_case(cases, rng, kind, template):
    """Beats of one malformed head of the given kind, followed where the
    kind needs it by beats that must be dropped."""
    head = cases.templates[template].head
    entry = lambda sop, eop, count, beat, tmpl=template: dict(
        sop=sop, eop=eop, count=count, template=tmpl, beat=beat, gap=0)
    full = max(2, (len(head) + 31) // 32)
    if kind == "count_zero":
        return [entry(True, False, 32, 0), entry(False, True, 0, 1)]
    if kind == "count_over":
        return [entry(True, False, 32, 0), entry(False, False, 33 + rng.randrange(31), 1),
                entry(False, True, 12, 2)]
    if kind == "ninth":
        return [entry(beat == 0, beat == 8, 32, beat % 8) for beat in range(9)]
    if kind == "short_middle":
        return [entry(True, False, 32, 0), entry(False, False, 20, 1),
                entry(False, True, 32, 2)]
    if kind == "short_first":
        return [entry(True, False, 1 + rng.randrange(31), 0), entry(False, True, 8, 1)]
    if kind == "stray":
        return [entry(False, False, 32, 0), entry(False, True, 16, 1)]
    if kind == "repeat_sop":
        return [entry(True, False, 32, 0)] + cases.well_formed(template)
    if kind == "sop_bad_count":
        return [entry(True, True, 0, 0)]
    if kind == "after_malformed":
        return [entry(True, False, 32, 0), entry(False, False, 0, 1),
                entry(False, False, 32, 2), entry(False, True, 32, 3)]
    raise ValueError(kind)


def main(argv):
    directory = argv[1] if len(argv) > 1 else os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    cases = build_cases()
    cases.write(directory)
    print("wrote %d templates, %d graphs, %d patches to %s" % (
        len(cases.templates), len(cases.graphs) - 1, len(cases.patches), directory))


if __name__ == "__main__":
    main(sys.argv)
