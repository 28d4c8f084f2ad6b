from dataclasses import dataclass, field

# block shape and sizes, from iwa_pkg
NUM_PORTS = 4
NUM_SLICES = 4
SLOTS = 32
HDR_QUEUE_DEPTH = 4
IN_FIFO_DEPTH = 8
NOTICE_DEPTH = 8
SETS = 256
WAYS = 8
TAG_BITS = 30
OVF_MAX = 7
CT_ENTRIES = 48
MT_ENTRIES = 16
MT_BASE = 48
EG_CREDITS = 16

ADDR_MASK = (1 << 40) - 1
FORCE_BIT = 40
ATTR_LSB = 41
ATTR_MASK = (1 << 23) - 1

EG_COH_BIT = 40
EG_TRK_LSB = 41
EG_PORT_LSB = 49
EG_ATTR_LSB = 51

# register map
REVISION_IDS = {"base": 0x1A4A0100, "eco": 0x1A4A0100, "metal": 0x1A4A0101}
ID_VALUE = REVISION_IDS["base"]
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_SCRATCH = 0x800
COUNTERS = {
    0x010: "MEM_WRITES",
    0x014: "COH_WRITES",
    0x018: "OVERFLOW_EVENTS",
    0x01C: "PARITY_ERRORS",
    0x020: "NOTICE_ERRORS",
    0x024: "INGRESS_ERRORS",
    0x028: "CPL_ERRORS",
}
ERROR_COUNTERS = ("PARITY_ERRORS", "NOTICE_ERRORS", "INGRESS_ERRORS", "CPL_ERRORS")


def slice_of(addr):
    return addr & 0x3


def set_of(addr):
    return (addr >> 2) & 0xFF


def tag_of(addr):
    return (addr >> 10) & ((1 << TAG_BITS) - 1)


def parity(tag, valid):
    return (bin(tag).count("1") + valid) & 1


def egress_of(port):
    return port // 2


@dataclass
class Way:
    tag: int = 0
    valid: int = 0
    parity: int = 0

    def good(self):
        return parity(self.tag, self.valid) == self.parity

    def holds(self, tag):
        return self.good() and self.valid == 1 and self.tag == tag


@dataclass
class Write:
    port: int
    slot: int
    addr: int
    force: bool
    attrs: int
    beats: list = field(default_factory=list)
    admitted: bool = False
    decided: bool = False
    coherent: bool = False
    entry: int = None
    reasons: tuple = ()
    revoked: bool = False
    left: bool = False

    @property
    def slice(self):
        return slice_of(self.addr)

    @property
    def tracker_id(self):
        return (self.slice << 6) | self.entry

    @property
    def complete(self):
        return len(self.beats) == 2


@dataclass
class Notice:
    alloc: bool
    addr: int


@dataclass
class EgressLine:
    egress: int
    write: Write
    header: int
    data: int


class Slice:
    def __init__(self, index, ct_entries):
        self.index = index
        self.ct_entries = ct_entries
        self.sets = [[Way() for _ in range(WAYS)] for _ in range(SETS)]
        self.overflow = [0] * SETS
        self.credits = ct_entries
        self.fifo = []
        self.notices = []
        self.ct = [None] * ct_entries
        self.mt = [None] * MT_ENTRIES

    def ct_holds(self, addr):
        return any(w is not None and w.addr == addr for w in self.ct)

    def mt_holds(self, addr):
        return any(w is not None and w.addr == addr for w in self.mt)

    def alloc_pending(self, addr):
        return any(n.alloc and n.addr == addr for n in self.notices)


class Iwa:
    # the ECOs (set allocation rule, FORCE_COHERENT) are not modelled, so eco
    # and metal decide as base does and differ from it only in ID and STATUS.
    def __init__(self, ct_entries=CT_ENTRIES, revision="base"):
        if revision not in REVISION_IDS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.ct_entries = ct_entries
        self.scratch = 0
        self.reset()

    # resets

    def reset(self):
        self.in_reset = False
        self.init_done = True
        self.control = 0
        self.error_seen = False
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.slices = [Slice(s, self.ct_entries) for s in range(NUM_SLICES)]
        self.queues = [[] for _ in range(NUM_PORTS)]
        self.headers = [[] for _ in range(NUM_PORTS)]
        self.free_slots = [list(range(SLOTS)) for _ in range(NUM_PORTS)]
        self.open_write = [None] * NUM_PORTS
        self.eg_credits = [EG_CREDITS] * 2
        self.next_port = [0, 2]

    def hold_core_reset(self):
        self.reset()
        self.in_reset = True
        self.init_done = False

    def release_core_reset(self):
        self.in_reset = False

    def finish_init(self):
        self.init_done = True

    def apb_reset(self):
        self.scratch = 0

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF
        if self.revision == "metal" and name in ERROR_COUNTERS and amount:
            self.error_seen = True

    # control bits

    def filter_enabled(self, slice_index):
        return bool(self.control >> slice_index & 1)

    def parity_inject(self, slice_index):
        return bool(self.control >> (4 + slice_index) & 1)

    # ingress

    def ready(self, port):
        if self.in_reset or not self.init_done:
            return False
        if self.open_write[port] is not None:
            return True
        return bool(self.free_slots[port]) and len(self.headers[port]) < HDR_QUEUE_DEPTH

    def beat(self, port, last, data=0, hdr=0):
        assert self.ready(port), "beat offered while ingress is not ready"
        write = self.open_write[port]
        if write is None:
            if last:
                self.count("INGRESS_ERRORS")
                return None
            write = Write(port=port, slot=self.free_slots[port].pop(0),
                          addr=hdr & ADDR_MASK, force=bool(hdr >> FORCE_BIT & 1),
                          attrs=hdr >> ATTR_LSB & ATTR_MASK, beats=[data])
            self.queues[port].append(write)
            self.headers[port].append(write)
            self.open_write[port] = write
            return write
        if not last:
            self.count("INGRESS_ERRORS")
        write.beats.append(data)
        self.open_write[port] = None
        return write

    def write(self, port, addr, force=False, attrs=0, data=(0, 0)):
        hdr = (addr & ADDR_MASK) | (int(force) << FORCE_BIT) | ((attrs & ATTR_MASK) << ATTR_LSB)
        write = self.beat(port, 0, data[0], hdr)
        self.beat(port, 1, data[1])
        return write

    # crossbar admission, in order per port

    def admit(self, port):
        if not self.headers[port]:
            return False
        write = self.headers[port][0]
        filter_slice = self.slices[write.slice]
        if filter_slice.credits == 0 or len(filter_slice.fifo) >= IN_FIFO_DEPTH:
            return False
        filter_slice.credits -= 1
        filter_slice.fifo.append(write)
        write.admitted = True
        self.headers[port].pop(0)
        return True

    def admit_all(self):
        while any(self.admit(p) for p in range(NUM_PORTS)):
            pass

    # slice decision

    def reasons(self, filter_slice, write):
        addr = write.addr
        ways = filter_slice.sets[set_of(addr)]
        found = []
        if write.force:
            found.append("force_coherent")
        if not self.filter_enabled(filter_slice.index):
            found.append("filter_disabled")
        if any(w.holds(tag_of(addr)) for w in ways):
            found.append("tag_match")
        if any(not w.good() for w in ways):
            found.append("parity")
        if filter_slice.overflow[set_of(addr)]:
            found.append("overflow")
        if filter_slice.alloc_pending(addr):
            found.append("alloc_pending")
        if filter_slice.ct_holds(addr):
            found.append("conflict_table")
        if filter_slice.mt_holds(addr):
            found.append("tracker")
        if all(w is not None for w in filter_slice.mt):
            found.append("tracker_full")
        return tuple(found)

    def decide(self, slice_index):
        filter_slice = self.slices[slice_index]
        if not filter_slice.fifo:
            return None
        write = filter_slice.fifo.pop(0)
        if any(not w.good() for w in filter_slice.sets[set_of(write.addr)]):
            self.count("PARITY_ERRORS")
        write.reasons = self.reasons(filter_slice, write)
        write.coherent = bool(write.reasons)
        write.decided = True
        if write.coherent:
            write.entry = filter_slice.ct.index(None)
            filter_slice.ct[write.entry] = write
            self.count("COH_WRITES")
        else:
            index = filter_slice.mt.index(None)
            filter_slice.mt[index] = write
            write.entry = MT_BASE + index
            filter_slice.credits += 1
            self.count("MEM_WRITES")
        return write

    def decide_all(self):
        decided = []
        for s in range(NUM_SLICES):
            while self.slices[s].fifo:
                decided.append(self.decide(s))
        return decided

    # notices

    def notice_ready(self):
        return (not self.in_reset and self.init_done
                and all(len(filter_slice.notices) < NOTICE_DEPTH for filter_slice in self.slices))

    def notice(self, alloc, addr):
        assert self.notice_ready(), "notice offered while update is not ready"
        addr &= ADDR_MASK
        filter_slice = self.slices[slice_of(addr)]
        filter_slice.notices.append(Notice(alloc, addr))
        revoked = []
        if alloc:
            for write in filter_slice.mt:
                if write is not None and write.addr == addr and not write.left and not write.revoked:
                    write.revoked = True
                    write.coherent = True
                    revoked.append(write)
        return revoked

    def apply_notice(self, slice_index):
        filter_slice = self.slices[slice_index]
        if not filter_slice.notices:
            return None
        notice = filter_slice.notices.pop(0)
        index = set_of(notice.addr)
        ways = filter_slice.sets[index]
        tag = tag_of(notice.addr)
        inject = int(self.parity_inject(slice_index))
        if any(not w.good() for w in ways):
            self.count("PARITY_ERRORS")

        if notice.alloc:
            if any(w.holds(tag) for w in ways):
                self.count("NOTICE_ERRORS")
                return "duplicate"
            for way in ways:
                if way.good() and not way.valid:
                    way.tag = tag
                    way.valid = 1
                    way.parity = parity(tag, 1) ^ inject
                    return "allocated"
            if filter_slice.overflow[index] < OVF_MAX:
                filter_slice.overflow[index] += 1
            self.count("OVERFLOW_EVENTS")
            return "overflow"

        for way in ways:
            if way.holds(tag):
                way.tag = 0
                way.valid = 0
                way.parity = inject
                return "evicted"
        if filter_slice.overflow[index] == OVF_MAX:
            return "saturated"
        if filter_slice.overflow[index]:
            filter_slice.overflow[index] -= 1
            return "overflow_released"
        self.count("NOTICE_ERRORS")
        return "unmatched"

    def apply_all(self):
        for s in range(NUM_SLICES):
            while self.slices[s].notices:
                self.apply_notice(s)

    # commit unit and egress

    def egress(self, egress_index):
        if self.eg_credits[egress_index] == 0:
            return None
        pair = [2 * egress_index, 2 * egress_index + 1]
        first = self.next_port[egress_index]
        for port in [first] + [p for p in pair if p != first]:
            queue = self.queues[port]
            if queue and queue[0].decided and queue[0].complete:
                return self._send(egress_index, port)
        return None

    def _send(self, egress_index, port):
        write = self.queues[port].pop(0)
        self.eg_credits[egress_index] -= 1
        self.next_port[egress_index] = 2 * egress_index + (1 - port % 2)
        write.left = True
        self.free_slots[port].append(write.slot)
        filter_slice = self.slices[write.slice]
        if not write.coherent:
            filter_slice.mt[write.entry - MT_BASE] = None
        header = (write.addr
                  | int(write.coherent) << EG_COH_BIT
                  | write.tracker_id << EG_TRK_LSB
                  | write.port << EG_PORT_LSB
                  | write.attrs << EG_ATTR_LSB)
        data = write.beats[0] | write.beats[1] << 256
        return EgressLine(egress=egress_index, write=write, header=header, data=data)

    def egress_credit(self, egress_index):
        self.eg_credits[egress_index] = min(EG_CREDITS, self.eg_credits[egress_index] + 1)

    def complete(self, tracker_id):
        filter_slice = self.slices[tracker_id >> 6 & 0x3]
        entry = tracker_id & 0x3F
        if entry < self.ct_entries and filter_slice.ct[entry] is not None:
            filter_slice.ct[entry] = None
            filter_slice.credits += 1
            return True
        if MT_BASE <= entry < MT_BASE + MT_ENTRIES:
            write = filter_slice.mt[entry - MT_BASE]
            if write is not None and write.revoked:
                filter_slice.mt[entry - MT_BASE] = None
                return True
        self.count("CPL_ERRORS")
        return False

    # registers

    def apb_read(self, addr):
        if addr == REG_SCRATCH:
            return self.scratch, False
        if addr >= 0x800:
            return 0, True
        if addr not in COUNTERS and addr not in (REG_ID, REG_CONTROL, REG_STATUS):
            return 0, True
        if self.in_reset or not self.init_done:
            return 0, True
        if addr == REG_ID:
            return REVISION_IDS[self.revision], False
        if addr == REG_CONTROL:
            return self.control, False
        if addr == REG_STATUS:
            return int(self.error_seen) << 1 | int(self.init_done), False
        return self.counters[COUNTERS[addr]], False

    def apb_write(self, addr, data):
        if addr == REG_SCRATCH:
            self.scratch = data & 0xFFFFFFFF
            return False
        value, error = self.apb_read(addr)
        if error:
            return True
        if addr == REG_CONTROL:
            self.control = data & 0xFF
        return False

    # whole-block step for tests and scoreboards

    def drain(self, complete=True):
        lines = []
        while True:
            before = sum(len(h) for h in self.headers)
            self.admit_all()
            moved = sum(len(h) for h in self.headers) != before
            moved |= any(filter_slice.notices for filter_slice in self.slices)
            self.apply_all()
            moved |= bool(self.decide_all())
            for e in range(2):
                line = self.egress(e)
                if line is not None:
                    lines.append(line)
                    self.egress_credit(e)
                    if complete and line.write.coherent:
                        self.complete(line.write.tracker_id)
                    moved = True
            if not moved:
                return lines
