import os
import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model import iwa_model as m  # noqa: E402


class BrokenIwa(m.Iwa):
    # drops the pending-allocation term of the decision rule
    def reasons(self, filter_slice, write):
        return tuple(r for r in super().reasons(filter_slice, write) if r != "alloc_pending")


class ErrorSeenFromMemWrites(m.Iwa):
    # memory writes set error_seen as well
    def count(self, name, amount=1):
        super().count(name, amount)
        if self.revision == "metal" and name == "MEM_WRITES":
            self.error_seen = True


class ErrorSeenNotHeld(m.Iwa):
    # error_seen follows the counter that counted last
    def count(self, name, amount=1):
        super().count(name, amount)
        self.error_seen = self.revision == "metal" and name in m.ERROR_COUNTERS


STATUS_FAULTS = {"mem_writes": ErrorSeenFromMemWrites, "not_held": ErrorSeenNotHeld}

if os.environ.get("IWA_BROKEN_MODEL"):
    MODEL_CLASS = BrokenIwa
elif os.environ.get("IWA_BROKEN_STATUS"):
    MODEL_CLASS = STATUS_FAULTS[os.environ["IWA_BROKEN_STATUS"]]
else:
    MODEL_CLASS = m.Iwa


def line(slice_index=0, set_index=0, tag=0):
    return tag << 10 | set_index << 2 | slice_index


def enabled(model_class=None, revision="base"):
    iwa = (model_class or MODEL_CLASS)(revision=revision)
    iwa.apb_write(m.REG_CONTROL, 0xF)
    return iwa


@pytest.fixture
def iwa():
    return enabled()


@pytest.fixture
def metal():
    return enabled(revision="metal")


def decide_one(iwa, port, addr, force=False):
    write = iwa.write(port, addr, force=force)
    assert iwa.admit(port)
    assert iwa.decide(write.slice) is write
    return write


# decision rule

def test_empty_filter_goes_to_memory(iwa):
    write = decide_one(iwa, 0, line(tag=5))
    assert not write.coherent
    assert write.entry == m.MT_BASE
    assert iwa.counters["MEM_WRITES"] == 1


def test_filter_disabled_after_reset():
    iwa = MODEL_CLASS()
    write = decide_one(iwa, 0, line(tag=5))
    assert write.coherent
    assert write.reasons == ("filter_disabled",)


def test_force_coherent(iwa):
    write = decide_one(iwa, 1, line(tag=5), force=True)
    assert write.reasons == ("force_coherent",)
    assert iwa.counters["COH_WRITES"] == 1


def test_tag_match(iwa):
    iwa.notice(True, line(tag=9))
    iwa.apply_all()
    assert decide_one(iwa, 0, line(tag=9)).reasons == ("tag_match",)
    assert not decide_one(iwa, 0, line(tag=10)).coherent


def test_pending_allocation(iwa):
    iwa.notice(True, line(tag=9))
    assert decide_one(iwa, 0, line(tag=9)).reasons == ("alloc_pending",)


def test_pending_eviction_keeps_line_coherent(iwa):
    iwa.notice(True, line(tag=9))
    iwa.apply_all()
    iwa.notice(False, line(tag=9))
    first = decide_one(iwa, 0, line(tag=9))
    assert first.reasons == ("tag_match",)
    assert iwa.complete(first.tracker_id)
    iwa.apply_all()
    assert not decide_one(iwa, 1, line(tag=9)).coherent


def test_eviction_frees_line(iwa):
    iwa.notice(True, line(tag=9))
    iwa.notice(False, line(tag=9))
    iwa.apply_all()
    assert not decide_one(iwa, 0, line(tag=9)).coherent


def test_overflow_makes_set_coherent(iwa):
    for tag in range(m.WAYS + 1):
        iwa.notice(True, line(set_index=3, tag=tag))
        iwa.apply_all()
    assert decide_one(iwa, 0, line(set_index=3, tag=100)).reasons == ("overflow",)
    assert not decide_one(iwa, 0, line(set_index=4, tag=100)).coherent


def test_conflict_table_and_tracker_hold_line(iwa):
    first = decide_one(iwa, 0, line(tag=1), force=True)
    second = decide_one(iwa, 1, line(tag=1))
    assert first.coherent and second.reasons == ("conflict_table",)

    third = decide_one(iwa, 2, line(tag=2))
    fourth = decide_one(iwa, 3, line(tag=2))
    assert not third.coherent
    assert fourth.reasons == ("tracker",)


def test_tracker_full(iwa):
    writes = [decide_one(iwa, p % 4, line(tag=100 + p)) for p in range(m.MT_ENTRIES)]
    assert not any(w.coherent for w in writes)
    assert [w.entry for w in writes] == list(range(m.MT_BASE, m.MT_BASE + m.MT_ENTRIES))
    extra = iwa.write(0, line(tag=200))
    assert iwa.admit(0)
    assert iwa.decide(0) is extra
    assert extra.reasons == ("tracker_full",)
    assert extra.entry < m.CT_ENTRIES


def test_parity_error_makes_set_coherent(iwa):
    iwa.slices[0].sets[7][2].parity ^= 1
    write = decide_one(iwa, 0, line(set_index=7, tag=1))
    assert write.reasons == ("parity",)
    assert iwa.counters["PARITY_ERRORS"] == 1


# notice application

def test_lowest_free_way_and_duplicate(iwa):
    for tag in (4, 5):
        assert iwa.notice(True, line(tag=tag)) == []
    iwa.apply_all()
    ways = iwa.slices[0].sets[0]
    assert [(w.valid, w.tag) for w in ways[:3]] == [(1, 4), (1, 5), (0, 0)]

    iwa.notice(True, line(tag=5))
    assert iwa.apply_notice(0) == "duplicate"
    assert iwa.counters["NOTICE_ERRORS"] == 1

    iwa.notice(False, line(tag=4))
    iwa.notice(True, line(tag=6))
    iwa.apply_all()
    assert [(w.valid, w.tag) for w in ways[:2]] == [(1, 6), (1, 5)]


def test_overflow_saturates_at_seven(iwa):
    for tag in range(m.WAYS + 9):
        iwa.notice(True, line(set_index=1, tag=tag))
        iwa.apply_all()
    assert iwa.slices[0].overflow[1] == m.OVF_MAX
    assert iwa.counters["OVERFLOW_EVENTS"] == 9

    iwa.notice(False, line(set_index=1, tag=500))
    assert iwa.apply_notice(0) == "saturated"
    assert iwa.slices[0].overflow[1] == m.OVF_MAX


def test_unmatched_eviction(iwa):
    for tag in range(m.WAYS + 1):
        iwa.notice(True, line(set_index=2, tag=tag))
        iwa.apply_all()
    assert iwa.slices[0].overflow[2] == 1

    iwa.notice(False, line(set_index=2, tag=m.WAYS))
    assert iwa.apply_notice(0) == "overflow_released"
    assert iwa.slices[0].overflow[2] == 0

    iwa.notice(False, line(set_index=2, tag=m.WAYS))
    assert iwa.apply_notice(0) == "unmatched"
    assert iwa.counters["NOTICE_ERRORS"] == 1


def test_bad_parity_way_is_never_matched_or_chosen(iwa):
    iwa.notice(True, line(tag=8))
    iwa.apply_all()
    ways = iwa.slices[0].sets[0]
    ways[0].parity ^= 1
    bad = (ways[0].tag, ways[0].valid, ways[0].parity)

    iwa.notice(True, line(tag=8))
    assert iwa.apply_notice(0) == "allocated"
    assert (ways[0].tag, ways[0].valid, ways[0].parity) == bad
    assert (ways[1].valid, ways[1].tag) == (1, 8)

    iwa.notice(False, line(tag=8))
    assert iwa.apply_notice(0) == "evicted"
    assert (ways[0].tag, ways[0].valid, ways[0].parity) == bad


def test_parity_inject(iwa):
    iwa.apb_write(m.REG_CONTROL, 0xF | 1 << 4)
    iwa.notice(True, line(tag=3))
    iwa.apply_all()
    way = iwa.slices[0].sets[0][0]
    assert way.valid == 1 and not way.good()
    assert decide_one(iwa, 0, line(tag=3)).reasons == ("parity",)


# per-port order and egress

def test_port_order_follows_acceptance(iwa):
    writes = [iwa.write(0, line(slice_index=s, tag=s)) for s in (3, 1, 0)]
    iwa.admit_all()
    assert iwa.decide(1) is writes[1]
    assert iwa.egress(0) is None
    iwa.decide(0)
    assert iwa.egress(0) is None
    iwa.decide(3)
    sent = [iwa.egress(0).write for _ in range(3)]
    assert sent == writes


def test_egress_pairing_and_round_robin(iwa):
    for port in range(m.NUM_PORTS):
        for n in range(2):
            iwa.write(port, line(slice_index=port, tag=10 * port + n))
    lines = iwa.drain()
    by_egress = {0: [], 1: []}
    for sent in lines:
        by_egress[sent.egress].append(sent.write.port)
    assert by_egress == {0: [0, 1, 0, 1], 1: [2, 3, 2, 3]}


def test_egress_header_and_data(iwa):
    write = iwa.write(2, line(slice_index=1, set_index=9, tag=77), attrs=0x12345,
                      data=(0xAAAA, 0xBBBB))
    sent = iwa.drain()[0]
    assert sent.write is write
    assert sent.header & m.ADDR_MASK == write.addr
    assert sent.header >> m.EG_COH_BIT & 1 == 0
    assert sent.header >> m.EG_TRK_LSB & 0xFF == (1 << 6) | m.MT_BASE
    assert sent.header >> m.EG_PORT_LSB & 0x3 == 2
    assert sent.header >> m.EG_ATTR_LSB == 0x12345
    assert sent.data == 0xBBBB << 256 | 0xAAAA


def test_egress_credits(iwa):
    for n in range(m.EG_CREDITS + 1):
        iwa.write(n % 2, line(tag=n, slice_index=n % 4))
        iwa.admit_all()
    iwa.decide_all()
    sent = [iwa.egress(0) for _ in range(m.EG_CREDITS + 1)]
    assert sent[-1] is None and all(sent[:-1])
    for _ in range(m.EG_CREDITS + 3):
        iwa.egress_credit(0)
    assert iwa.eg_credits[0] == m.EG_CREDITS
    assert iwa.egress(0) is not None


# occupancy, revoke, release and completions

def test_admission_credits_back_pressure_at_ct_entries():
    iwa = MODEL_CLASS()
    writes = []
    for n in range(m.CT_ENTRIES + 1):
        port = n % 4
        writes.append(iwa.write(port, line(tag=n)))
        iwa.admit_all()
        iwa.decide_all()
        while iwa.egress(m.egress_of(port)) is not None:
            iwa.egress_credit(m.egress_of(port))
    assert all(w.coherent for w in writes[:m.CT_ENTRIES])
    assert not writes[-1].admitted
    assert iwa.slices[0].credits == 0

    assert iwa.complete(writes[0].tracker_id)
    iwa.admit_all()
    assert writes[-1].admitted
    assert iwa.decide(0).entry == writes[0].entry


def test_revoke_before_egress(iwa):
    write = decide_one(iwa, 0, line(tag=21))
    assert iwa.slices[0].credits == m.CT_ENTRIES
    assert iwa.notice(True, line(tag=21)) == [write]
    sent = iwa.egress(0)
    assert sent.write is write
    assert sent.header >> m.EG_COH_BIT & 1 == 1
    assert sent.header >> m.EG_TRK_LSB & 0x3F == m.MT_BASE
    assert iwa.slices[0].mt[0] is write

    assert decide_one(iwa, 1, line(tag=30)).entry == m.MT_BASE + 1
    assert iwa.complete(write.tracker_id)
    assert iwa.slices[0].mt[0] is None


def test_allocation_after_egress_revokes_nothing(iwa):
    write = decide_one(iwa, 0, line(tag=21))
    sent = iwa.egress(0)
    assert sent.header >> m.EG_COH_BIT & 1 == 0
    assert iwa.slices[0].mt[0] is None
    assert iwa.notice(True, line(tag=21)) == []
    assert not write.revoked


def test_completion_errors(iwa):
    write = decide_one(iwa, 0, line(tag=1))
    assert not iwa.complete(write.tracker_id)
    assert not iwa.complete(3)
    assert not iwa.complete(40)
    assert iwa.counters["CPL_ERRORS"] == 3

    coherent = decide_one(iwa, 0, line(tag=2), force=True)
    assert iwa.complete(coherent.tracker_id)
    assert not iwa.complete(coherent.tracker_id)
    assert iwa.counters["CPL_ERRORS"] == 4


def test_back_to_back_same_line_from_two_ports(iwa):
    first = iwa.write(1, line(tag=40))
    second = iwa.write(0, line(tag=40))
    assert iwa.admit(1) and iwa.admit(0)
    iwa.decide_all()
    assert not first.coherent
    assert second.reasons == ("tracker",)

    # ports of one egress pair share it round robin, so the later decision can leave first
    assert iwa.egress(0).write is second
    assert iwa.egress(0).write is first


# ingress

def test_slots_and_header_queue(iwa):
    for n in range(m.HDR_QUEUE_DEPTH):
        iwa.write(0, line(tag=n))
    assert not iwa.ready(0)
    iwa.admit_all()
    assert iwa.ready(0)

    taken = m.HDR_QUEUE_DEPTH
    while iwa.ready(0):
        iwa.write(0, line(slice_index=taken % 4, tag=taken))
        iwa.admit_all()
        iwa.decide_all()
        taken += 1
    assert taken == m.SLOTS


def test_framing_errors(iwa):
    assert iwa.beat(0, 1, data=5) is None
    assert iwa.counters["INGRESS_ERRORS"] == 1
    write = iwa.beat(0, 0, data=1, hdr=line(tag=2))
    assert iwa.beat(0, 0, data=2) is write
    assert write.beats == [1, 2]
    assert iwa.counters["INGRESS_ERRORS"] == 2


# registers and resets

def test_registers(iwa):
    assert iwa.apb_read(m.REG_ID) == (m.ID_VALUE, False)
    assert iwa.apb_read(m.REG_CONTROL) == (0xF, False)
    assert iwa.apb_read(m.REG_STATUS) == (1, False)
    assert iwa.apb_read(0x02C) == (0, True)
    assert iwa.apb_read(0x804) == (0, True)
    assert iwa.apb_write(m.REG_ID, 0) is False
    assert iwa.apb_read(m.REG_ID) == (m.ID_VALUE, False)


def test_counter_wraps(iwa):
    iwa.counters["MEM_WRITES"] = 0xFFFFFFFF
    decide_one(iwa, 0, line(tag=1))
    assert iwa.apb_read(0x010) == (0, False)


def test_core_reset_alone(iwa):
    iwa.apb_write(m.REG_SCRATCH, 0x55)
    iwa.write(0, line(tag=1))
    iwa.hold_core_reset()
    assert not iwa.ready(0) and not iwa.notice_ready()
    assert iwa.apb_read(m.REG_ID) == (0, True)
    iwa.release_core_reset()
    assert iwa.apb_read(m.REG_STATUS) == (0, True)
    iwa.finish_init()
    assert iwa.apb_read(m.REG_CONTROL) == (0, False)
    assert iwa.apb_read(m.REG_SCRATCH) == (0x55, False)
    assert iwa.drain() == []

    iwa.apb_reset()
    assert iwa.apb_read(m.REG_SCRATCH) == (0, False)

# metal revision, STATUS.error_seen and ID

def parity_error(iwa):
    iwa.slices[0].sets[7][2].parity ^= 1
    iwa.write(0, line(set_index=7, tag=1))
    assert iwa.admit(0)
    return lambda: iwa.decide(0)


def notice_error(iwa):
    iwa.notice(True, line(tag=5))
    iwa.apply_all()
    iwa.notice(True, line(tag=5))
    return lambda: iwa.apply_notice(0)


def ingress_error(iwa):
    return lambda: iwa.beat(0, 1, data=5)


def completion_error(iwa):
    write = decide_one(iwa, 0, line(tag=1))
    return lambda: iwa.complete(write.tracker_id)


ERRORS = {
    "PARITY_ERRORS": parity_error,
    "NOTICE_ERRORS": notice_error,
    "INGRESS_ERRORS": ingress_error,
    "CPL_ERRORS": completion_error,
}


def error_counts(iwa):
    return {name: iwa.counters[name] for name in m.ERROR_COUNTERS if iwa.counters[name]}


def status(iwa):
    value, error = iwa.apb_read(m.REG_STATUS)
    assert not error
    return value


def provoke(iwa, name):
    ERRORS[name](iwa)()


@pytest.mark.parametrize("name", ERRORS)
def test_error_seen_set_with_each_error_counter(metal, name):
    counting_step = ERRORS[name](metal)
    assert error_counts(metal) == {}
    assert status(metal) == 1
    counting_step()
    assert error_counts(metal) == {name: 1}
    assert status(metal) == 3


def test_error_seen_held_until_core_reset(metal):
    provoke(metal, "INGRESS_ERRORS")
    assert status(metal) == 3

    for n in range(8):
        metal.write(n % 4, line(slice_index=n % 4, tag=100 + n), force=n % 3 == 0)
        metal.notice(True, line(slice_index=n % 4, set_index=1, tag=n))
    metal.drain()
    assert metal.counters["MEM_WRITES"] and metal.counters["COH_WRITES"]
    for addr in [m.REG_ID, m.REG_CONTROL, *m.COUNTERS, m.REG_SCRATCH]:
        metal.apb_read(addr)
    metal.apb_write(m.REG_CONTROL, 0xF)
    metal.apb_reset()
    assert [status(metal) for _ in range(3)] == [3, 3, 3]
    assert error_counts(metal) == {"INGRESS_ERRORS": 1}

    metal.hold_core_reset()
    assert metal.apb_read(m.REG_STATUS) == (0, True)
    metal.release_core_reset()
    metal.finish_init()
    assert status(metal) == 1

    metal.apb_write(m.REG_CONTROL, 0xF)
    provoke(metal, "CPL_ERRORS")
    assert status(metal) == 3


def test_error_seen_not_set_by_other_counters(metal):
    for n in range(4):
        metal.write(n, line(slice_index=n, tag=10 + n))
        metal.write(n, line(slice_index=n, tag=20 + n), force=True)
    for tag in range(m.WAYS + 1):
        metal.notice(True, line(set_index=3, tag=tag))
        metal.apply_all()
    metal.write(0, line(set_index=3, tag=100))
    metal.drain()
    assert metal.counters["MEM_WRITES"] == 4
    assert metal.counters["COH_WRITES"] == 5
    assert metal.counters["OVERFLOW_EVENTS"] == 1
    assert error_counts(metal) == {}
    assert status(metal) == 1


def test_metal_id(metal):
    assert metal.apb_read(m.REG_ID) == (0x1A4A0101, False)
    assert metal.apb_write(m.REG_ID, 0) is False
    assert metal.apb_read(m.REG_ID) == (0x1A4A0101, False)


def test_status_writes_ignored(metal):
    for data in (0xFFFFFFFF, 0x2):
        assert metal.apb_write(m.REG_STATUS, data) is False
        assert status(metal) == 1
    provoke(metal, "PARITY_ERRORS")
    for data in (0, 0x1, 0xFFFFFFFD):
        assert metal.apb_write(m.REG_STATUS, data) is False
        assert status(metal) == 3


@pytest.mark.parametrize("revision", ["base", "eco"])
def test_earlier_revisions_have_no_error_seen(revision):
    iwa = enabled(revision=revision)
    for name in ERRORS:
        provoke(iwa, name)
    assert error_counts(iwa) == {name: 1 for name in ERRORS}
    assert iwa.apb_read(m.REG_STATUS) == (1, False)
    assert iwa.apb_read(m.REG_ID) == (0x1A4A0100, False)


def test_unknown_revision():
    with pytest.raises(ValueError):
        m.Iwa(revision="metal2")


# random traffic against the ordering rules

def test_random_traffic():
    rng = random.Random(7)
    iwa = enabled()
    cached = set()
    accepted = [[] for _ in range(m.NUM_PORTS)]
    sent = [[] for _ in range(m.NUM_PORTS)]
    owed = []
    lines = [line(slice_index=s, set_index=k, tag=t) for s in range(2) for k in range(2) for t in range(10)]

    for _ in range(4000):
        action = rng.random()
        if action < 0.3:
            port = rng.randrange(m.NUM_PORTS)
            if iwa.ready(port):
                accepted[port].append(iwa.write(port, rng.choice(lines)))
        elif action < 0.4 and iwa.notice_ready():
            addr = rng.choice(lines)
            iwa.notice(addr not in cached, addr)
            cached ^= {addr}
        elif action < 0.5:
            iwa.apply_notice(rng.randrange(m.NUM_SLICES))
        elif action < 0.65:
            iwa.admit(rng.randrange(m.NUM_PORTS))
        elif action < 0.8:
            iwa.decide(rng.randrange(m.NUM_SLICES))
        elif action < 0.9:
            egress = rng.randrange(2)
            out = iwa.egress(egress)
            if out is not None:
                write = out.write
                sent[write.port].append(write)
                assert write.coherent or write.addr not in cached
                if write.coherent:
                    owed.append(write.tracker_id)
        elif action < 0.95:
            iwa.egress_credit(rng.randrange(2))
        elif owed:
            assert iwa.complete(owed.pop(rng.randrange(len(owed))))

        for filter_slice in iwa.slices:
            held = sum(w is not None for w in filter_slice.ct)
            assert filter_slice.credits + len(filter_slice.fifo) + held == m.CT_ENTRIES

    for port in range(m.NUM_PORTS):
        assert sent[port] == accepted[port][:len(sent[port])]
    assert iwa.counters["NOTICE_ERRORS"] == 0
    assert iwa.counters["CPL_ERRORS"] == 0


# the tests above must catch a broken decision rule and a broken error_seen

def test_broken_rule_is_caught():
    with pytest.raises(AssertionError):
        test_pending_allocation(enabled(BrokenIwa))


def test_error_seen_from_memory_writes_is_caught():
    with pytest.raises(AssertionError):
        test_error_seen_not_set_by_other_counters(enabled(ErrorSeenFromMemWrites, "metal"))


def test_error_seen_not_held_is_caught():
    with pytest.raises(AssertionError):
        test_error_seen_held_until_core_reset(enabled(ErrorSeenNotHeld, "metal"))
