import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'model'))

import bsa_ref as m  # noqa: E402


def addr(line):
    return line << 6


def line_in(bank, set_, tag):
    return (tag << 10) | (set_ << 2) | bank


def beats(line, version):
    return [(line << 40) | (version << 8) | 0, (line << 40) | (version << 8) | 1]


def fill(ref, line, kind=m.DATA_E, axi_id=0, entry=0, ace=m.READ_UNIQUE):
    ref.ar(axi_id, addr(line), ace)
    op = m.RD_UNIQUE if ace == m.READ_UNIQUE else m.RD_SHARED
    ref.req(op, line, entry)
    data = beats(line, 1)
    ref.dat(kind, entry, data[0])
    ref.dat(kind, entry, data[1])
    r0 = ref.r(axi_id, data[0], ref.reads[-1].beats[0][1], 0)
    ref.r(axi_id, data[1], r0.beats[1][1], 1)
    ref.rack()
    ref.rsp(m.COMP_ACK, entry, 0, 0)
    return data


def test_read_shared_fill():
    ref = m.BsaRef()
    ref.ar(3, addr(0x40), m.READ_SHARED)
    ref.req(m.RD_SHARED, 0x40, 5)
    ref.dat(m.DATA_S, 5, 11)
    ref.dat(m.DATA_S, 5, 22)
    ref.r(3, 11, m.IS_SHARED, 0)
    ref.r(3, 22, m.IS_SHARED, 1)
    with pytest.raises(m.Mismatch):
        ref.rsp(m.COMP_ACK, 5, 0, 0)
    ref.rack()
    ref.rsp(m.COMP_ACK, 5, 0, 0)
    assert ref.state(0x40) == 'S'
    assert ref.idle()


def test_read_unique_modified_passes_dirty():
    ref = m.BsaRef()
    ref.ar(1, addr(7), m.READ_UNIQUE)
    ref.req(m.RD_UNIQUE, 7, 0)
    ref.dat(m.DATA_M, 0, 1)
    ref.dat(m.DATA_M, 0, 2)
    with pytest.raises(m.Mismatch):
        ref.r(1, 1, m.OKAY, 0)


def test_fast_path_answers():
    ref = m.BsaRef()
    sn = ref.snoop(m.SNP_INVALID, 0x99, 1)
    assert sn.fast
    ref.rsp(m.SNP_RESP, 1, 0, 0)
    fill(ref, 0x40, kind=m.DATA_S, ace=m.READ_SHARED)
    sn = ref.snoop(m.SNP_SHARED, 0x40, 2)
    assert sn.fast
    with pytest.raises(m.Mismatch):
        ref.rsp(m.SNP_RESP, 2, 0, 0)


def test_unique_line_shared_snoop():
    ref = m.BsaRef()
    fill(ref, 0x41)
    sn = ref.snoop(m.SNP_SHARED, 0x41, 9)
    assert not sn.fast
    with pytest.raises(m.Mismatch):
        ref.rsp(m.SNP_RESP, 9, 0, 0)
    ref.ac(addr(0x41), m.AC_READ_SHARED)
    ref.cr(m.CR_DATA | m.CR_PASS_DIRTY | m.CR_IS_SHARED)
    ref.cd(100, 0)
    ref.cd(101, 1)
    ref.rsp(m.SNP_RESP, 9, 1, 1, 100, 0)
    ref.rsp(m.SNP_RESP, 9, 1, 1, 101, 1)
    assert ref.state(0x41) == 'S'


def test_unique_line_stays_shared_whatever_the_cluster_keeps():
    ref = m.BsaRef()
    fill(ref, 0x40)
    ref.snoop(m.SNP_SHARED, 0x40, 9)
    assert ref.state(0x40) == 'S'
    ref.ac(addr(0x40), m.AC_READ_SHARED)
    ref.cr(m.CR_WAS_UNIQUE)
    with pytest.raises(m.Mismatch):
        ref.rsp(m.SNP_RESP, 9, 0, 0)
    ref.rsp(m.SNP_RESP, 9, 0, 1)
    assert ref.state(0x40) == 'S'


def test_writeback_of_unique_line():
    ref = m.BsaRef()
    fill(ref, 0x42)
    ref.aw(2, addr(0x42), m.WRITE_BACK)
    assert ref.state(0x42) == 'I'
    with pytest.raises(m.Mismatch):
        ref.req(m.WRITEBACK, 0x42, 4)
    with pytest.raises(m.Mismatch):
        ref.b(2, m.OKAY)
    ref.w(5, last=0)
    ref.w(6, last=1)
    ref.req(m.WRITEBACK, 0x42, 4)
    ref.b(2, m.OKAY)
    ref.wack()
    assert not ref.idle()
    ref.dat(m.COMP, 4)
    ref.rsp(m.WB_DATA, 4, 1, 0, 5, 0)
    ref.rsp(m.WB_DATA, 4, 1, 0, 6, 1)
    assert ref.idle()


def test_snoop_waits_for_writeback_beats():
    ref = m.BsaRef()
    fill(ref, 0x43)
    ref.aw(2, addr(0x43), m.WRITE_BACK)
    sn = ref.snoop(m.SNP_INVALID, 0x43, 3)
    assert sn.state == 'wait'
    ref.w(7, last=0)
    assert sn.state == 'wait'
    ref.w(8, last=1)
    ref.rsp(m.SNP_RESP, 3, 1, 0, 7, 0)
    ref.rsp(m.SNP_RESP, 3, 1, 0, 8, 1)
    ref.req(m.WRITEBACK, 0x43, 1)
    ref.dat(m.COMP, 1)
    ref.rsp(m.WB_DATA, 1, 1, 0, 7, 0)
    with pytest.raises(m.Mismatch):
        ref.rsp(m.WB_DATA, 1, 1, 0, 8, 1)


def test_snoop_after_writeback_data_cancels_it():
    ref = m.BsaRef()
    fill(ref, 0x44)
    ref.aw(2, addr(0x44), m.WRITE_BACK)
    ref.w(7, last=0)
    ref.w(8, last=1)
    ref.req(m.WRITEBACK, 0x44, 1)
    ref.snoop(m.SNP_SHARED, 0x44, 3)
    ref.rsp(m.SNP_RESP, 3, 1, 0, 7, 0)
    ref.rsp(m.SNP_RESP, 3, 1, 0, 8, 1)
    ref.b(2, m.OKAY)
    ref.wack()
    ref.dat(m.COMP, 1)
    ref.rsp(m.WB_DATA, 1, 0, 0)
    assert ref.idle()
    assert ref.state(0x44) == 'I'


@pytest.mark.parametrize('cluster_holds_cr', [False, True])
def test_writeback_crossing_an_ac_snoop_is_taken_at_once(cluster_holds_cr):
    ref = m.BsaRef()
    fill(ref, 0x45)
    ref.snoop(m.SNP_INVALID, 0x45, 3)
    ref.aw(2, addr(0x45), m.WRITE_BACK)
    ref.ac(addr(0x45), m.AC_CLEAN_INVALID)
    if cluster_holds_cr:
        ref.w(7, last=0)
        ref.cr(0)
        assert ref.snoops[3].state == 'wait_w'
        ref.w(8, last=1)
        ref.b(2, m.OKAY)
        ref.wack()
    else:
        ref.w(7, last=0)
        ref.w(8, last=1)
        ref.cr(m.CR_DATA | m.CR_PASS_DIRTY)
        ref.cd(7, 0)
        ref.cd(8, 1)
    with pytest.raises(m.Mismatch):
        ref.req(m.WRITEBACK, 0x45, 1)
    ref.rsp(m.SNP_RESP, 3, 1, 0, 7, 0)
    ref.rsp(m.SNP_RESP, 3, 1, 0, 8, 1)
    if not cluster_holds_cr:
        ref.b(2, m.OKAY)
        ref.wack()
    assert ref.idle()


def test_evict_crossing_an_ac_snoop_of_a_shared_line():
    ref = m.BsaRef()
    fill(ref, 0x4a, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.snoop(m.SNP_INVALID, 0x4a, 3)
    ref.ac(addr(0x4a), m.AC_CLEAN_INVALID)
    ref.aw(2, addr(0x4a), m.EVICT)
    ref.b(2, m.OKAY)
    ref.wack()
    ref.cr(0)
    ref.rsp(m.SNP_RESP, 3, 0, 0)
    assert ref.idle()


def test_writeback_of_shared_line_crossing_an_ac_snoop_is_dropped():
    ref = m.BsaRef()
    fill(ref, 0x4b, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.snoop(m.SNP_INVALID, 0x4b, 3)
    ref.aw(2, addr(0x4b), m.WRITE_BACK)
    ref.w(1, last=0)
    ref.w(2, last=1)
    ref.b(2, m.OKAY)
    ref.ac(addr(0x4b), m.AC_CLEAN_INVALID)
    ref.cr(0)
    ref.rsp(m.SNP_RESP, 3, 0, 0)


@pytest.mark.parametrize('snoop_first', [False, True])
def test_snoop_crossing_clean_unique(snoop_first):
    ref = m.BsaRef()
    fill(ref, 0x46, kind=m.DATA_S, ace=m.READ_SHARED)
    if snoop_first:
        ref.snoop(m.SNP_INVALID, 0x46, 3)
        ref.ar(1, addr(0x46), m.CLEAN_UNIQUE_AR)
    else:
        ref.ar(1, addr(0x46), m.CLEAN_UNIQUE_AR)
        ref.req(m.CLEAN_UNIQUE, 0x46, 2)
        ref.snoop(m.SNP_INVALID, 0x46, 3)
    ref.ac(addr(0x46), m.AC_CLEAN_INVALID)
    ref.cr(0)
    ref.rsp(m.SNP_RESP, 3, 0, 0)
    if snoop_first:
        with pytest.raises(m.Mismatch):
            ref.req(m.CLEAN_UNIQUE, 0x46, 2)
    else:
        ref.dat(m.COMP, 2)
    ref.r(1, 0, m.OKAY, 1)
    ref.rack()
    if not snoop_first:
        ref.rsp(m.COMP_ACK, 2, 0, 0)
    assert ref.state(0x46) == 'I'
    assert ref.idle()


def test_clean_unique_in_unique_state_answers_at_once():
    ref = m.BsaRef()
    fill(ref, 0x47)
    ref.ar(1, addr(0x47), m.CLEAN_UNIQUE_AR)
    ref.r(1, 0, m.OKAY, 1)
    ref.rack()
    assert ref.state(0x47) == 'U'
    assert ref.idle()


@pytest.mark.parametrize('victim', [3, 4])
def test_clean_unique_answered_at_once_holds_its_line_until_rack(victim):
    ref = m.BsaRef()
    lines = [line_in(1, 9, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n)
    ref.ar(1, addr(lines[3]), m.CLEAN_UNIQUE_AR)
    ref.r(1, 0, m.OKAY, 1)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    if victim == 3:
        with pytest.raises(m.Mismatch, match='before its RACK'):
            ref.ac(addr(lines[victim]), m.AC_CLEAN_INVALID)
    else:
        ref.ac(addr(lines[victim]), m.AC_CLEAN_INVALID)
        assert ref.state(lines[victim]) == 'I'


@pytest.mark.parametrize('home_serves_read_first', [False, True])
def test_snoop_crossing_read_both_home_orders(home_serves_read_first):
    ref = m.BsaRef()
    fill(ref, 0x48)
    ref.ar(1, addr(0x48), m.READ_SHARED)
    ref.req(m.RD_SHARED, 0x48, 6)
    if home_serves_read_first:
        ref.dat(m.DATA_S, 6, 1)
        ref.dat(m.DATA_S, 6, 2)
        sn = ref.snoop(m.SNP_INVALID, 0x48, 3)
        assert sn.state == 'wait'
        ref.r(1, 1, m.IS_SHARED, 0)
        ref.r(1, 2, m.IS_SHARED, 1)
        ref.rack()
        ref.rsp(m.COMP_ACK, 6, 0, 0)
        ref.ac(addr(0x48), m.AC_CLEAN_INVALID)
        ref.cr(0)
        ref.rsp(m.SNP_RESP, 3, 0, 0)
        assert ref.state(0x48) == 'I'
    else:
        sn = ref.snoop(m.SNP_INVALID, 0x48, 3)
        assert not sn.fast
        ref.ac(addr(0x48), m.AC_CLEAN_INVALID)
        ref.cr(0)
        ref.rsp(m.SNP_RESP, 3, 0, 0)
        ref.dat(m.DATA_E, 6, 1)
        ref.dat(m.DATA_E, 6, 2)
        ref.r(1, 1, m.OKAY, 0)
        ref.r(1, 2, m.OKAY, 1)
        ref.rack()
        ref.rsp(m.COMP_ACK, 6, 0, 0)
        assert ref.state(0x48) == 'U'
    assert ref.idle()


def test_clean_unique_of_shared_line_takes_the_line_length():
    ref = m.BsaRef()
    fill(ref, 0x4a, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.ar(1, addr(0x4a), m.CLEAN_UNIQUE_AR, length=1)
    ref.req(m.CLEAN_UNIQUE, 0x4a, 2)
    ref.dat(m.COMP, 2)
    ref.r(1, 0, m.OKAY, 1)
    ref.rack()
    ref.rsp(m.COMP_ACK, 2, 0, 0)
    assert ref.state(0x4a) == 'U'
    assert ref.idle()


def test_clean_unique_without_the_line_length_is_refused():
    ref = m.BsaRef()
    fill(ref, 0x4c, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.ar(1, addr(0x4c), m.CLEAN_UNIQUE_AR, length=0)
    with pytest.raises(m.Mismatch):
        ref.req(m.CLEAN_UNIQUE, 0x4c, 2)
    ref.r(1, 0, m.SLVERR, 1)
    ref.rack()
    assert ref.state(0x4c) == 'S'
    assert ref.idle()


def test_cr_error_with_data_takes_and_drops_the_beats():
    ref = m.BsaRef()
    fill(ref, 0x4d)
    ref.snoop(m.SNP_INVALID, 0x4d, 1)
    ref.ac(addr(0x4d), m.AC_CLEAN_INVALID)
    ref.cr(m.CR_DATA | m.CR_ERROR | m.CR_WAS_UNIQUE)
    ref.cd(1, 0)
    ref.cd(2, 1)
    ref.rsp(m.SNP_RESP, 1, 0, 0)
    assert ref.protocol_errors == 1
    assert ref.state(0x4d) == 'I'
    assert ref.idle()


def test_read_behind_snoop_sees_its_result():
    ref = m.BsaRef()
    fill(ref, 0x49)
    ref.snoop(m.SNP_SHARED, 0x49, 3)
    ref.ar(1, addr(0x49), m.CLEAN_UNIQUE_AR)
    ref.ac(addr(0x49), m.AC_READ_SHARED)
    ref.cr(m.CR_IS_SHARED)
    ref.rsp(m.SNP_RESP, 3, 0, 1)
    ref.req(m.CLEAN_UNIQUE, 0x49, 2)


def test_same_id_reads_wait_for_older_data():
    ref = m.BsaRef()
    ref.ar(4, addr(0x100), m.READ_SHARED)
    ref.ar(4, addr(0x200), m.READ_SHARED)
    ref.ar(5, addr(0x300), m.READ_SHARED)
    ref.req(m.RD_SHARED, 0x300, 2)
    ref.req(m.RD_SHARED, 0x100, 0)
    with pytest.raises(m.Mismatch):
        ref.req(m.RD_SHARED, 0x200, 1)
    ref.dat(m.DATA_E, 0, 1)
    ref.dat(m.DATA_E, 0, 2)
    ref.req(m.RD_SHARED, 0x200, 1)
    ref.dat(m.DATA_S, 1, 3)
    ref.dat(m.DATA_S, 1, 4)
    with pytest.raises(m.Mismatch):
        ref.r(4, 3, m.IS_SHARED, 0)


def test_r_beats_not_interleaved():
    ref = m.BsaRef()
    for axi_id, line, entry in ((1, 0x10, 0), (2, 0x20, 1)):
        ref.ar(axi_id, addr(line), m.READ_SHARED)
        ref.req(m.RD_SHARED, line, entry)
        ref.dat(m.DATA_E, entry, line)
        ref.dat(m.DATA_E, entry, line + 1)
    ref.r(1, 0x10, m.OKAY, 0)
    with pytest.raises(m.Mismatch):
        ref.r(2, 0x20, m.OKAY, 0)


def test_victim_eviction_of_full_set():
    ref = m.BsaRef()
    lines = [line_in(2, 17, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n)
    assert ref.occupancy(m.set_key(lines[0])) == 8
    with pytest.raises(m.Mismatch):
        m.BsaRef().ac(addr(lines[0]), m.AC_CLEAN_INVALID)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    ref.ac(addr(lines[3]), m.AC_CLEAN_INVALID)
    assert ref.state(lines[3]) == 'I'
    ref.req(m.RD_SHARED, lines[8], 0)
    ref.cr(m.CR_DATA | m.CR_PASS_DIRTY)
    ref.cd(30, 0)
    ref.cd(31, 1)
    ref.req(m.WRITEBACK, lines[3], 1)
    ref.dat(m.COMP, 1)
    ref.rsp(m.WB_DATA, 1, 1, 0, 30, 0)
    ref.rsp(m.WB_DATA, 1, 1, 0, 31, 1)
    with pytest.raises(m.Mismatch):
        ref.ac(addr(lines[4]), m.AC_CLEAN_INVALID)


def test_snoop_takes_victim_data():
    ref = m.BsaRef()
    lines = [line_in(1, 3, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    ref.ac(addr(lines[0]), m.AC_CLEAN_INVALID)
    sn = ref.snoop(m.SNP_INVALID, lines[0], 7)
    assert sn.state == 'wait'
    ref.cr(m.CR_DATA | m.CR_PASS_DIRTY)
    ref.cd(1, 0)
    ref.cd(2, 1)
    ref.rsp(m.SNP_RESP, 7, 1, 0, 1, 0)
    ref.rsp(m.SNP_RESP, 7, 1, 0, 2, 1)


def test_shared_victim_data_is_dropped():
    ref = m.BsaRef()
    lines = [line_in(2, 251, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    ref.ac(addr(lines[1]), m.AC_CLEAN_INVALID)
    ref.cr(m.CR_DATA)
    ref.cd(5, 0)
    ref.cd(6, 1)
    with pytest.raises(m.Mismatch):
        ref.req(m.WRITEBACK, lines[1], 1)


def test_writeback_crossing_a_victim_supplies_its_data():
    ref = m.BsaRef()
    lines = [line_in(1, 252, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    ref.ac(addr(lines[6]), m.AC_CLEAN_INVALID)
    ref.aw(1, addr(lines[6]), m.WRITE_BACK)
    ref.w(3, last=0)
    ref.w(4, last=1)
    ref.b(1, m.OKAY)
    ref.wack()
    ref.cr(0)
    ref.req(m.WRITEBACK, lines[6], 2)
    ref.dat(m.COMP, 2)
    ref.rsp(m.WB_DATA, 2, 1, 0, 3, 0)
    ref.rsp(m.WB_DATA, 2, 1, 0, 4, 1)


def test_silently_dropped_line_is_evicted_without_data():
    ref = m.BsaRef()
    lines = [line_in(0, 250, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    ref.ac(addr(lines[5]), m.AC_CLEAN_INVALID)
    ref.cr(0)
    with pytest.raises(m.Mismatch):
        ref.req(m.WRITEBACK, lines[5], 1)
    assert ref.valid_lines() == 7


def test_protocol_errors_are_counted():
    ref = m.BsaRef()
    ref.dat(m.COMP, 9)
    ref.ar(0, addr(0x50), m.READ_SHARED)
    ref.req(m.RD_SHARED, 0x50, 9)
    ref.dat(m.DATA_M, 9, 1)
    ref.dat(m.DATA_M, 9, 2)
    ref.dat(m.COMP, 9)
    assert ref.protocol_errors == 3
    ref.dat(m.DATA_S, 9, 3)
    ref.dat(m.DATA_S, 9, 4)
    ref.r(0, 3, m.IS_SHARED, 0)


def test_unsupported_transactions_get_slverr():
    ref = m.BsaRef()
    ref.ar(2, addr(0x60), 0b0000, length=3)
    for n in range(4):
        ref.r(2, 0, m.SLVERR, int(n == 3))
    ref.rack()
    ref.aw(1, addr(0x60), 0b000, length=3)
    for n in range(4):
        ref.w(n, last=int(n == 3))
    ref.b(1, m.SLVERR)
    ref.wack()
    assert ref.idle()


def test_writeback_with_low_strobe_keeps_line():
    ref = m.BsaRef()
    fill(ref, 0x61)
    ref.aw(1, addr(0x61), m.WRITE_BACK)
    ref.w(1, strb=m.FULL_STROBE, last=0)
    ref.w(2, strb=m.FULL_STROBE >> 1, last=1)
    ref.b(1, m.SLVERR)
    ref.wack()
    assert ref.state(0x61) == 'U'
    assert ref.idle()


def test_evict_and_writeback_of_shared_line():
    ref = m.BsaRef()
    fill(ref, 0x62, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.aw(1, addr(0x62), m.WRITE_BACK)
    ref.w(1, last=0)
    ref.w(2, last=1)
    ref.b(1, m.OKAY)
    ref.wack()
    fill(ref, 0x63, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.aw(1, addr(0x63), m.EVICT)
    ref.b(1, m.OKAY)
    ref.wack()
    assert ref.valid_lines() == 0


def test_cr_error_counts_and_drops_data():
    ref = m.BsaRef()
    fill(ref, 0x64)
    ref.snoop(m.SNP_INVALID, 0x64, 1)
    ref.ac(addr(0x64), m.AC_CLEAN_INVALID)
    ref.cr(m.CR_ERROR)
    ref.rsp(m.SNP_RESP, 1, 0, 0)
    assert ref.protocol_errors == 1


def test_poisoned_line_reads_as_miss():
    ref = m.BsaRef()
    fill(ref, 0x65, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.poison(0x65)
    ref.snoop(m.SNP_SHARED, 0x65, 1)
    ref.rsp(m.SNP_RESP, 1, 0, 0)
    assert ref.parity_errors == 1
    ref.parity_check = False
    ref.snoop(m.SNP_SHARED, 0x65, 2)
    ref.rsp(m.SNP_RESP, 2, 0, 1)
    assert ref.parity_errors == 1


def test_flush_evicts_every_valid_line():
    ref = m.BsaRef()
    fill(ref, 0x66)
    fill(ref, 0x67, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.stopping = True
    ref.ac(addr(0x66), m.AC_CLEAN_INVALID)
    ref.ac(addr(0x67), m.AC_CLEAN_INVALID)
    ref.cr(0)
    ref.cr(0)
    assert ref.valid_lines() == 0
    assert ref.idle()


def test_victim_choice_ahead_of_a_read_of_that_line():
    ref = m.BsaRef()
    lines = [line_in(3, 9, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    ref.ar(1, addr(lines[2]), m.READ_SHARED)
    ref.ac(addr(lines[2]), m.AC_CLEAN_INVALID)
    ref.cr(0)
    assert ref.owed[m.set_key(lines[2])] == 1
    ref.ac(addr(lines[5]), m.AC_CLEAN_INVALID)
    ref.cr(0)
    assert not any(ref.owed.values())


def test_victim_choice_ahead_of_a_writeback_of_that_line():
    ref = m.BsaRef()
    lines = [line_in(0, 77, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    ref.aw(1, addr(lines[4]), m.WRITE_BACK)
    ref.ac(addr(lines[4]), m.AC_CLEAN_INVALID)
    ref.w(1, last=0)
    ref.w(2, last=1)
    ref.b(1, m.OKAY)
    with pytest.raises(m.Mismatch):
        ref.req(m.WRITEBACK, lines[4], 3)
    ref.cr(m.CR_DATA | m.CR_PASS_DIRTY)
    ref.cd(1, 0)
    ref.cd(2, 1)
    ref.req(m.WRITEBACK, lines[4], 3)
    ref.dat(m.COMP, 3)
    ref.rsp(m.WB_DATA, 3, 1, 0, 1, 0)
    ref.rsp(m.WB_DATA, 3, 1, 0, 2, 1)
    ref.wack()


def test_victim_chosen_ahead_of_a_shared_snoop():
    ref = m.BsaRef()
    lines = [line_in(2, 5, t) for t in range(9)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n)
    ref.ar(0, addr(lines[8]), m.READ_SHARED)
    sn = ref.snoop(m.SNP_SHARED, lines[7], 4)
    assert sn.ac_type == m.AC_READ_SHARED
    ref.ac(addr(lines[7]), m.AC_CLEAN_INVALID)
    assert sn.state == 'wait'
    ref.cr(m.CR_DATA | m.CR_PASS_DIRTY)
    ref.cd(9, 0)
    ref.cd(10, 1)
    ref.rsp(m.SNP_RESP, 4, 1, 0, 9, 0)
    ref.rsp(m.SNP_RESP, 4, 1, 0, 10, 1)
    assert not ref.owes()


def test_r_may_start_with_the_first_completion_beat():
    ref = m.BsaRef()
    ref.ar(6, addr(0x70), m.READ_SHARED)
    ref.req(m.RD_SHARED, 0x70, 1)
    ref.dat(m.DATA_S, 1, 11, 0)
    ref.r(6, 11, m.IS_SHARED, 0)
    with pytest.raises(m.Mismatch):
        ref.r(6, 12, m.IS_SHARED, 1)


def test_younger_read_waits_for_both_beats():
    ref = m.BsaRef()
    ref.ar(6, addr(0x71), m.READ_SHARED)
    ref.ar(6, addr(0x72), m.READ_SHARED)
    ref.req(m.RD_SHARED, 0x71, 1)
    ref.dat(m.DATA_E, 1, 11, 0)
    with pytest.raises(m.Mismatch):
        ref.req(m.RD_SHARED, 0x72, 2)


def test_evict_crossing_a_shared_snoop_leaves_the_line_shared():
    ref = m.BsaRef()
    fill(ref, 0x73)
    ref.snoop(m.SNP_SHARED, 0x73, 1)
    ref.aw(2, addr(0x73), m.EVICT)
    assert ref.state(0x73) == 'S'
    ref.b(2, m.OKAY)
    ref.ac(addr(0x73), m.AC_READ_SHARED)
    ref.cr(0)
    ref.rsp(m.SNP_RESP, 1, 0, 1)
    ref.snoop(m.SNP_INVALID, 0x73, 2)
    ref.ac(addr(0x73), m.AC_CLEAN_INVALID)
    ref.cr(0)
    ref.rsp(m.SNP_RESP, 2, 0, 0)


@pytest.mark.parametrize('agent_keeps_line', [False, True])
def test_line_after_a_crossing_write_is_shared_or_invalid(agent_keeps_line):
    ref = m.BsaRef()
    fill(ref, 0x74)
    ref.snoop(m.SNP_SHARED, 0x74, 1)
    ref.aw(2, addr(0x74), m.WRITE_BACK)
    ref.w(1, last=0)
    ref.w(2, last=1)
    ref.b(2, m.OKAY)
    ref.wack()
    ref.ac(addr(0x74), m.AC_READ_SHARED)
    ref.cr(0)
    ref.rsp(m.SNP_RESP, 1, 1, 1, 1, 0)
    ref.rsp(m.SNP_RESP, 1, 1, 1, 2, 1)
    ref.snoop(m.SNP_INVALID, 0x74, 3)
    if agent_keeps_line:
        ref.ac(addr(0x74), m.AC_CLEAN_INVALID)
        ref.cr(0)
    ref.rsp(m.SNP_RESP, 3, 0, 0)
    assert ref.state(0x74) == 'I'
    assert ref.idle()


def test_read_after_a_snoop_answer_is_known_need_not_wait_for_snp_resp():
    ref = m.BsaRef()
    fill(ref, 0x75)
    ref.snoop(m.SNP_SHARED, 0x75, 1)
    ref.ar(3, addr(0x75), m.READ_SHARED)
    with pytest.raises(m.Mismatch):
        ref.req(m.RD_SHARED, 0x75, 4)
    ref.ac(addr(0x75), m.AC_READ_SHARED)
    ref.cr(m.CR_WAS_UNIQUE)
    ref.req(m.RD_SHARED, 0x75, 4)
    ref.rsp(m.SNP_RESP, 1, 0, 1)


# orders of one line that the ports do not show
def play(steps, fails_at=None):
    for name, action in steps:
        if name == fails_at:
            with pytest.raises(m.Mismatch):
                action()
            return False
        action()
    assert fails_at is None, f'no mismatch at {fails_at}'
    return True


def respond(ref, tag, data, shared):
    if data is None:
        ref.rsp(m.SNP_RESP, tag, 0, shared)
    else:
        ref.rsp(m.SNP_RESP, tag, 1, shared, data[0], 0)
        ref.rsp(m.SNP_RESP, tag, 1, shared, data[1], 1)


VICTIM_ORDERS = [
    pytest.param(True, False, m.AC_CLEAN_INVALID, False, False, 0, None, id='shared 0 after the CR'),
    pytest.param(False, True, m.AC_CLEAN_INVALID, False, False, 0, None, id='flush, shared 0 after the CR'),
    pytest.param(True, False, m.AC_CLEAN_INVALID, False, False, 1, 'answer', id='shared 1 after the CR'),
    pytest.param(True, False, m.AC_CLEAN_INVALID, False, True, 0, 'answer', id='data after the CR'),
    pytest.param(True, False, m.AC_CLEAN_INVALID, True, False, 0, 'answer', id='shared 0 before the CR'),
    pytest.param(True, False, m.AC_CLEAN_INVALID, True, False, 1, 'answer', id='shared 1 before the CR'),
    pytest.param(False, False, m.AC_CLEAN_INVALID, False, False, 0, 'ac', id='no eviction owed'),
    pytest.param(True, False, m.AC_READ_SHARED, False, False, 1, 'ac', id='ReadShared of a line in S'),
]


# a snoop shared of a line in S that the shadow tag answers, then the
# CleanInvalid of a victim chosen ahead of it
@pytest.mark.parametrize('owed, stopping, ac_type, answer_before_cr, with_data, shared, fails_at', VICTIM_ORDERS)
def test_victim_chosen_ahead_of_a_snoop_answered_from_the_tag(owed, stopping, ac_type, answer_before_cr,
                                                              with_data, shared, fails_at):
    ref = m.BsaRef()
    lines = [line_in(1, 37, t) for t in range(1, 10)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n, kind=m.DATA_S, ace=m.READ_SHARED)
    if owed:
        ref.ar(3, addr(lines[8]), m.READ_SHARED)
    ref.stopping = stopping
    line = lines[0]
    sn = ref.snoop(m.SNP_SHARED, line, 0xc0)
    assert sn.state == 'resp'

    data = beats(line, 1) if with_data else None
    answer = ('answer', lambda: respond(ref, 0xc0, data, shared))
    response = ('cr', lambda: ref.cr(0))
    steps = [('ac', lambda: ref.ac(addr(line), ac_type))]
    steps += [answer, response] if answer_before_cr else [response, answer]
    if not play(steps, fails_at):
        return
    assert ref.state(line) == 'I'
    assert not ref.owes()
    assert not ref.snoops and not ref.victims


def test_victim_after_a_snoop_answered_from_the_tag():
    ref = m.BsaRef()
    lines = [line_in(1, 37, t) for t in range(1, 10)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.ar(3, addr(lines[8]), m.READ_SHARED)
    ref.snoop(m.SNP_SHARED, lines[0], 0xc0)
    ref.rsp(m.SNP_RESP, 0xc0, 0, 1)
    ref.ac(addr(lines[0]), m.AC_CLEAN_INVALID)
    ref.cr(0)
    assert ref.state(lines[0]) == 'I'
    assert not ref.owes()
    assert not ref.snoops and not ref.victims


WRITE_ORDERS = [
    pytest.param('U', m.EVICT, m.SNP_INVALID, m.AC_CLEAN_INVALID, False, False, 0, None,
                 id='Evict, CleanInvalid, shared 0'),
    pytest.param('U', m.EVICT, m.SNP_SHARED, m.AC_READ_SHARED, False, False, 1, None,
                 id='Evict, ReadShared, shared 1'),
    pytest.param('S', m.EVICT, m.SNP_INVALID, m.AC_CLEAN_INVALID, False, False, 0, None,
                 id='Evict of a line in S, CleanInvalid, shared 0'),
    pytest.param('U', m.EVICT, m.SNP_INVALID, m.AC_CLEAN_INVALID, False, False, 1, 'answer',
                 id='Evict, CleanInvalid, shared 1'),
    pytest.param('U', m.EVICT, m.SNP_INVALID, m.AC_READ_SHARED, False, False, 0, 'ac',
                 id='Evict, ReadShared for SNP_INVALID'),
    pytest.param('U', m.EVICT, m.SNP_INVALID, m.AC_CLEAN_INVALID, True, False, 0, 'ac',
                 id='Evict, B ahead of the AC snoop'),
    pytest.param('S', m.EVICT, m.SNP_SHARED, m.AC_READ_SHARED, False, False, 1, 'ac',
                 id='Evict of a line in S, ReadShared'),
    pytest.param('U', m.WRITE_BACK, m.SNP_INVALID, m.AC_CLEAN_INVALID, False, True, 0, None,
                 id='WriteBack, W beats answer'),
    pytest.param('U', m.WRITE_BACK, m.SNP_SHARED, m.AC_READ_SHARED, False, True, 1, None,
                 id='WriteBack, ReadShared, W beats answer shared 1'),
    pytest.param('S', m.WRITE_BACK, m.SNP_INVALID, m.AC_CLEAN_INVALID, False, False, 0, None,
                 id='WriteBack of a line in S, shared 0 without data'),
    pytest.param('U', m.WRITE_BACK, m.SNP_INVALID, m.AC_CLEAN_INVALID, False, False, 0, 'answer',
                 id='WriteBack, answer without data'),
    pytest.param('U', m.WRITE_BACK, m.SNP_SHARED, m.AC_READ_SHARED, False, True, 0, 'answer',
                 id='WriteBack, ReadShared, shared 0'),
    pytest.param('U', m.WRITE_BACK, m.SNP_INVALID, m.AC_CLEAN_INVALID, True, True, 0, 'ac',
                 id='WriteBack, B ahead of the AC snoop'),
    pytest.param('S', m.WRITE_BACK, m.SNP_INVALID, m.AC_CLEAN_INVALID, True, False, 0, 'ac',
                 id='WriteBack of a line in S, B ahead of the AC snoop'),
]


# a WriteBack or Evict accepted just before a snoop of its line, whose AC
# snoop then follows
@pytest.mark.parametrize('held, aw_type, snoop_op, ac_type, early_b, with_data, shared, fails_at', WRITE_ORDERS)
def test_snoop_ahead_of_a_write_accepted_before_it(held, aw_type, snoop_op, ac_type, early_b, with_data, shared,
                                                    fails_at):
    ref = m.BsaRef()
    line = line_in(2, 37, 1)
    if held == 'U':
        fill(ref, line)
    else:
        fill(ref, line, kind=m.DATA_S, ace=m.READ_SHARED)
    data = beats(line, 7)
    ref.aw(4, addr(line), aw_type)
    if aw_type == m.WRITE_BACK:
        ref.w(data[0], last=0)
        ref.w(data[1], last=1)

    write_response = ('b', lambda: ref.b(4, m.OKAY))
    steps = [write_response] if early_b else []
    steps += [('snoop', lambda: ref.snoop(snoop_op, line, 0xc0)),
              ('ac', lambda: ref.ac(addr(line), ac_type))]
    steps += [] if early_b else [write_response]
    steps += [('cr', lambda: ref.cr(0)),
              ('answer', lambda: respond(ref, 0xc0, data if with_data else None, shared))]
    if not play(steps, fails_at):
        return
    ref.wack()
    assert ref.state(line) == ('S' if snoop_op == m.SNP_SHARED else 'I')
    assert ref.idle()


def test_snoop_ahead_of_a_write_not_taken_during_power_down():
    ref = m.BsaRef()
    line = line_in(2, 38, 1)
    fill(ref, line)
    ref.aw(4, addr(line), m.EVICT)
    ref.snoop(m.SNP_SHARED, line, 0xc0)
    ref.stopping = True
    with pytest.raises(m.Mismatch):
        ref.ac(addr(line), m.AC_READ_SHARED)


def test_snoop_ahead_of_a_sent_writeback_is_not_taken():
    ref = m.BsaRef()
    line = line_in(2, 39, 1)
    fill(ref, line)
    data = beats(line, 7)
    ref.aw(4, addr(line), m.WRITE_BACK)
    ref.w(data[0], last=0)
    ref.w(data[1], last=1)
    ref.req(m.WRITEBACK, line, 9)
    ref.snoop(m.SNP_INVALID, line, 0xc0)
    with pytest.raises(m.Mismatch):
        ref.ac(addr(line), m.AC_CLEAN_INVALID)


# a snoop waits for the W beats of a WriteBack looked up after a victim
# choice, and the victim's CleanInvalid follows
@pytest.mark.parametrize('owed, stopping, answer_before_cr, fails_at', [
    pytest.param(True, False, False, None, id='eviction owed'),
    pytest.param(False, True, False, None, id='power-down'),
    pytest.param(True, False, True, 'answer', id='answer before the CR'),
    pytest.param(False, False, False, 'ac', id='no eviction owed'),
])
def test_victim_ahead_of_a_writeback_that_a_snoop_waits_for(owed, stopping, answer_before_cr, fails_at):
    ref = m.BsaRef()
    lines = [line_in(1, 40, t) for t in range(1, 10)]
    for n, line in enumerate(lines[:8]):
        fill(ref, line, entry=n)
    if owed:
        ref.ar(3, addr(lines[8]), m.READ_SHARED)
    ref.stopping = stopping
    line = lines[0]
    data = beats(line, 7)
    ref.aw(4, addr(line), m.WRITE_BACK)
    sn = ref.snoop(m.SNP_INVALID, line, 0xc0)
    assert sn.state == 'wait'

    answer = ('answer', lambda: respond(ref, 0xc0, data, 0))
    response = ('cr', lambda: ref.cr(0))
    steps = [('ac', lambda: ref.ac(addr(line), m.AC_CLEAN_INVALID)),
             ('w', lambda: (ref.w(data[0], last=0), ref.w(data[1], last=1))),
             ('b', lambda: ref.b(4, m.OKAY))]
    steps += [answer, response] if answer_before_cr else [response, answer]
    if not play(steps, fails_at):
        return
    ref.wack()
    assert ref.state(line) == 'I'
    assert not ref.owes()
    ref.req(m.WRITEBACK, line, 9)
    ref.dat(m.COMP, 9)
    ref.rsp(m.WB_DATA, 9, 0, 0)
    assert not ref.victims


# a WriteBack or Evict accepted after a snoop of its line that needs an AC
# snoop; while no AC snoop has left, the write may have been looked up first
AHEAD_ORDERS = [
    pytest.param('U', m.SNP_INVALID, m.EVICT, False, False, 0, None, id='Evict, SNP_INVALID of U'),
    pytest.param('U', m.SNP_SHARED, m.EVICT, False, False, 0, None, id='Evict, SNP_SHARED of U'),
    pytest.param('S', m.SNP_INVALID, m.EVICT, False, False, 0, None, id='Evict, SNP_INVALID of S'),
    pytest.param('U', m.SNP_INVALID, m.WRITE_BACK, False, True, 0, None, id='WriteBack, W beats answer'),
    pytest.param('U', m.SNP_SHARED, m.WRITE_BACK, False, True, 0, None, id='WriteBack, SNP_SHARED'),
    pytest.param('U', m.SNP_INVALID, m.WRITE_BACK, True, True, 0, None, id='WriteBack request'),
    pytest.param('S', m.SNP_INVALID, m.WRITE_BACK, False, False, 0, None, id='WriteBack of S'),
    pytest.param('U', m.SNP_INVALID, m.EVICT, False, False, 1, 'answer', id='Evict, shared 1'),
    pytest.param('U', m.SNP_SHARED, m.EVICT, False, False, 1, 'answer', id='Evict, SNP_SHARED, shared 1'),
    pytest.param('U', m.SNP_INVALID, m.EVICT, False, True, 0, 'answer', id='Evict, answer with data'),
    pytest.param('U', m.SNP_INVALID, m.WRITE_BACK, False, False, 0, 'answer', id='WriteBack, no data'),
    pytest.param('U', m.SNP_INVALID, m.WRITE_BACK, False, True, 1, 'answer', id='WriteBack, shared 1'),
    pytest.param('S', m.SNP_INVALID, m.WRITE_BACK, True, False, 0, 'req', id='WriteBack of S, request'),
]


@pytest.mark.parametrize('held, snoop_op, aw_type, sent, with_data, shared, fails_at', AHEAD_ORDERS)
def test_write_ahead_of_a_waiting_snoop(held, snoop_op, aw_type, sent, with_data, shared, fails_at):
    ref = m.BsaRef()
    line = line_in(3, 37, 1)
    if held == 'U':
        fill(ref, line)
    else:
        fill(ref, line, kind=m.DATA_S, ace=m.READ_SHARED)
    data = beats(line, 7)
    sn = ref.snoop(snoop_op, line, 0xc0)
    assert sn.state == 'ac'
    ref.aw(4, addr(line), aw_type)
    if aw_type == m.WRITE_BACK:
        ref.w(data[0], last=0)
        ref.w(data[1], last=1)
    ref.b(4, m.OKAY)

    steps = [('req', lambda: ref.req(m.WRITEBACK, line, 9))] if sent else []
    steps += [('answer', lambda: respond(ref, 0xc0, data if with_data else None, shared))]
    if sent:
        steps += [('wb_data', lambda: (ref.dat(m.COMP, 9), ref.rsp(m.WB_DATA, 9, 0, 0)))]
    if not play(steps, fails_at):
        return
    ref.wack()
    assert ref.state(line) == 'I'
    assert ref.idle()


def test_write_ahead_answer_is_its_own_w_beats():
    ref = m.BsaRef()
    line = line_in(3, 37, 2)
    fill(ref, line)
    ref.snoop(m.SNP_INVALID, line, 0xc0)
    ref.aw(4, addr(line), m.WRITE_BACK)
    ref.w(beats(line, 7)[0], last=0)
    ref.w(beats(line, 7)[1], last=1)
    with pytest.raises(m.Mismatch):
        respond(ref, 0xc0, beats(line, 6), 0)


# once the AC snoop has left, the snoop was looked up first
@pytest.mark.parametrize('aw_type, sent, before_cr, fails_at', [
    pytest.param(m.WRITE_BACK, False, False, None, id='W beats answer after the CR'),
    pytest.param(m.EVICT, False, False, None, id='Evict, answer after the CR'),
    pytest.param(m.WRITE_BACK, True, False, 'req', id='WriteBack request'),
    pytest.param(m.EVICT, False, True, 'answer', id='Evict, answer before the CR'),
    pytest.param(m.WRITE_BACK, False, True, 'answer', id='WriteBack, answer before the CR'),
])
def test_write_after_the_ac_snoop_has_left(aw_type, sent, before_cr, fails_at):
    ref = m.BsaRef()
    line = line_in(3, 37, 3)
    fill(ref, line)
    data = beats(line, 7)
    ref.snoop(m.SNP_INVALID, line, 0xc0)
    ref.aw(4, addr(line), aw_type)
    if aw_type == m.WRITE_BACK:
        ref.w(data[0], last=0)
        ref.w(data[1], last=1)
    ref.ac(addr(line), m.AC_CLEAN_INVALID)
    ref.b(4, m.OKAY)

    answer = ('answer', lambda: respond(ref, 0xc0, data if aw_type == m.WRITE_BACK else None, 0))
    steps = [('req', lambda: ref.req(m.WRITEBACK, line, 9))] if sent else []
    steps += [answer, ('cr', lambda: ref.cr(0))] if before_cr else [('cr', lambda: ref.cr(0)), answer]
    if not play(steps, fails_at):
        return
    ref.wack()
    assert ref.idle()


# SNP_SHARED of a line in S is answered from the tag; an Evict looked up
# before that answer leaves may have gone first
@pytest.mark.parametrize('evict, shared, fails', [
    pytest.param(True, 1, False, id='Evict, shared 1'),
    pytest.param(True, 0, False, id='Evict, shared 0'),
    pytest.param(False, 0, True, id='no write, shared 0'),
])
def test_write_ahead_of_a_snoop_answered_from_the_tag(evict, shared, fails):
    ref = m.BsaRef()
    line = line_in(3, 37, 4)
    fill(ref, line, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.snoop(m.SNP_SHARED, line, 0xc0)
    if evict:
        ref.aw(4, addr(line), m.EVICT)
        ref.b(4, m.OKAY)
        ref.wack()
    if fails:
        with pytest.raises(m.Mismatch):
            respond(ref, 0xc0, None, shared)
        return
    respond(ref, 0xc0, None, shared)
    assert ref.state(line) == 'I'
    assert ref.idle()


def test_flush_settles_a_line_left_shared_or_invalid():
    ref = m.BsaRef()
    line = line_in(3, 37, 5)
    fill(ref, line, kind=m.DATA_S, ace=m.READ_SHARED)
    ref.loose.add(line)
    assert ref.valid_lines() == 1 and ref.sure_lines() == 0
    ref.flushed()
    assert ref.valid_lines() == 0
