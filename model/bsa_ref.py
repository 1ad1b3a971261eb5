"""Reference model of what the Iksan-BSA agent answers at its ports.

Inputs of the agent are fed through the methods named after their channel
(``ar``, ``snoop``, ``dat`` ...), and outputs of the agent through the
methods named after theirs (``req``, ``rsp``, ``r``, ``b``, ``ac``); an
output that the specification does not allow raises ``Mismatch``.
"""

from collections import deque

# cpu side
RD_SHARED, RD_UNIQUE, CLEAN_UNIQUE, WRITEBACK = range(4)
SNP_SHARED, SNP_INVALID = 0, 1
SNP_RESP, COMP_ACK, WB_DATA = 0, 1, 2
DATA_S, DATA_E, DATA_M, COMP = range(4)

# ace side
READ_SHARED, READ_CLEAN, READ_NSD, READ_UNIQUE, CLEAN_UNIQUE_AR = 0b0001, 0b0010, 0b0011, 0b0111, 0b1011
WRITE_BACK, EVICT = 0b011, 0b100
AC_READ_SHARED, AC_CLEAN_INVALID = 0b0001, 0b1001
OKAY, SLVERR = 0b00, 0b10
PASS_DIRTY, IS_SHARED = 0b0100, 0b1000
CR_DATA, CR_ERROR, CR_PASS_DIRTY, CR_IS_SHARED, CR_WAS_UNIQUE = 1, 2, 4, 8, 16

WAYS = 8
FULL_STROBE = (1 << 32) - 1


class Mismatch(AssertionError):
    pass


def set_key(line):
    return line & 0x3FF


def bank_of(line):
    return line & 3


def set_of(line):
    return (line >> 2) & 0xFF


def ar_supported(snoop, length, size, burst, addr, lock, bar, domain):
    if snoop not in (READ_SHARED, READ_CLEAN, READ_NSD, READ_UNIQUE, CLEAN_UNIQUE_AR):
        return False
    return (length == 1 and size == 5 and burst in (1, 2) and addr & 63 == 0
            and lock == 0 and bar == 0 and domain in (1, 2))


def aw_supported(snoop, length, size, burst, addr, lock, bar, domain):
    return (snoop in (WRITE_BACK, EVICT) and length == 1 and size == 5 and burst in (1, 2)
            and addr & 63 == 0 and lock == 0 and bar == 0 and domain in (1, 2))


class Read:
    def __init__(self, seq, axi_id, line, snoop, unsupported, length):
        self.seq = seq
        self.axi_id = axi_id
        self.line = line
        self.snoop = snoop
        self.unsupported = unsupported
        self.op = None
        self.entry = False
        self.looked_up = False
        self.req_sent = False
        self.hw_id = None
        self.has_data = False
        self.completed = False
        self.beats = None
        if unsupported:
            self.beats = [(0, SLVERR)] * (length + 1)
            self.has_data = True
            self.looked_up = True
        self.r_pos = 0
        self.r_avail = 0
        self.r_done = False
        self.rack_done = False
        self.invalidated = False
        self.at_once = False


class Write:
    def __init__(self, seq, axi_id, line, snoop, unsupported, nbeats):
        self.seq = seq
        self.axi_id = axi_id
        self.line = line
        self.snoop = snoop
        self.unsupported = unsupported
        self.nbeats = nbeats
        self.w = []
        self.looked_up = unsupported
        self.prev_state = 'I'
        self.entry = False
        self.req_sent = False
        self.hw_id = None
        self.comp = False
        self.cancelled = False
        self.wbdata_done = False
        self.b_ready = False
        self.bresp = OKAY
        self.b_done = False
        self.wack_done = False
        self.freed = False
        self.crossed = None


class Victim:
    def __init__(self, line):
        self.line = line
        self.cr_done = False
        self.data = None
        self.req_sent = False
        self.hw_id = None
        self.comp = False
        self.cancelled = False
        self.wbdata_done = False
        self.freed = False
        self.keep = False
        self.was_unique = False
        self.crossing = None


class Snoop:
    def __init__(self, tag, op, line):
        self.tag = tag
        self.op = op
        self.line = line
        self.born = 0
        self.state = 'new'
        self.fast = False
        self.from_tag = False
        self.ac_type = None
        self.from_unique = False
        self.exp = None
        self.cancelled = None
        self.unsure = False
        self.either = False
        self.data_optional = False
        self.cr = None
        self.shared = 0
        self.keep = False
        self.crossing = None
        self.found = None
        self.overtaker = None


class BsaRef:
    def __init__(self, tb_entries=32):
        self.tb_entries = tb_entries
        self.parity_check = True
        self.stopping = False
        self.reset()

    def reset(self):
        self.shadow = {}
        self.reserved = set()
        self.owed = {}
        self.reads = []
        self.writes = []
        self.victims = []
        self.snoops = {}
        self.may_request = []
        self.unsure = []
        self.late = {}
        self.loose = set()
        self.ar_wait = deque()
        self.aw_wait = deque()
        self.w_owner = deque()
        self.w_early = deque()
        self.ac_order = deque()
        self.cd_owner = deque()
        self.cd_early = deque()
        self.r_busy = None
        self.rack_order = deque()
        self.wack_order = deque()
        self.by_id = {}
        self.dat_partial = None
        self.rsp_partial = None
        self.seq = 0
        self.poisoned = set()
        self.protocol_errors = 0
        self.parity_errors = 0
        self.snoops_answered = 0
        self.ac_sent = 0

    def _fail(self, msg):
        raise Mismatch(msg)

    # shadow tag

    def state(self, line):
        return self.shadow.get(line, 'I')

    def _lookup(self, line):
        key = set_key(line)
        if self.parity_check and any(set_key(p) == key and p in self.shadow for p in self.poisoned):
            self.parity_errors += 1
        if self.parity_check and line in self.poisoned:
            return 'I'
        return self.state(line)

    def _set_state(self, line, st):
        self.late.pop(line, None)
        self.loose.discard(line)
        if st == 'I':
            self.shadow.pop(line, None)
        else:
            self.shadow[line] = st

    def valid_lines(self):
        return len(self.shadow)

    # a line that a crossing write left S or I is held in one order only
    def sure_lines(self):
        return len(self.shadow) - len(self.loose)

    # the flush eviction before power-down takes every line that the agent
    # holds, so a line left S or I that it did not take was I
    def flushed(self):
        for line in list(self.loose):
            self._set_state(line, 'I')

    def occupancy(self, key):
        lines = {l for l in self.shadow if set_key(l) == key}
        lines |= {l for l in self.reserved if set_key(l) == key}
        return len(lines)

    # entries on a line

    def _read_entry(self, line):
        for rd in self.reads:
            if rd.entry and rd.line == line and rd.looked_up:
                return rd
        return None

    def _write_entry(self, line):
        for wr in self.writes:
            if wr.entry and not wr.freed and wr.line == line:
                return wr
        return None

    def _victim_entry(self, line):
        for v in self.victims:
            if v.line == line and not v.freed:
                return v
        return None

    def _snoop_on(self, line):
        for sn in self.snoops.values():
            if sn.line == line:
                return sn
        return None

    def has_entry(self, line):
        return bool(self._read_entry(line) or self._write_entry(line) or self._victim_entry(line))

    # a snoop whose answer is known no longer holds back an AR or AW, though
    # its SNP_RESP may still be waiting for cpu_rsp
    def _line_blocked(self, line):
        sn = self._snoop_on(line)
        return self.has_entry(line) or (sn is not None and sn.state != 'resp')

    def _retry(self, line):
        for sn in list(self.snoops.values()):
            if sn.line == line and sn.state == 'wait':
                self._snoop_try(sn)
        self._run_ar()
        self._run_aw()

    # reads from the cluster

    def ar(self, axi_id, addr, snoop, length=1, size=5, burst=1, lock=0, bar=0, domain=1):
        ok = ar_supported(snoop, length, size, burst, addr, lock, bar, domain)
        self.seq += 1
        rd = Read(self.seq, axi_id, addr >> 6, snoop, not ok, length)
        self.reads.append(rd)
        if ok:
            self.ar_wait.append(rd)
            self._run_ar()
        return rd

    def _run_ar(self):
        while self.ar_wait and not self._line_blocked(self.ar_wait[0].line):
            self._lookup_read(self.ar_wait.popleft())

    def _lookup_read(self, rd):
        rd.looked_up = True
        st = self._lookup(rd.line)
        if rd.snoop == CLEAN_UNIQUE_AR:
            if st in ('U', 'I'):
                rd.at_once = True
                rd.beats = [(None, OKAY)]
                rd.has_data = True
                return
            rd.op = CLEAN_UNIQUE
        else:
            rd.op = RD_UNIQUE if rd.snoop == READ_UNIQUE else RD_SHARED
            if st == 'I':
                key = set_key(rd.line)
                if self.occupancy(key) >= WAYS:
                    self.owed[key] = self.owed.get(key, 0) + 1
                self.reserved.add(rd.line)
        rd.entry = True

    def _older_reads_have_data(self, rd):
        return all(o.has_data for o in self.reads if o.axi_id == rd.axi_id and o.seq < rd.seq)

    def _read_completion(self, rd, kind, beats):
        allowed = {RD_SHARED: (DATA_S, DATA_E), RD_UNIQUE: (DATA_E, DATA_M), CLEAN_UNIQUE: (COMP,)}
        if kind not in allowed[rd.op]:
            self.protocol_errors += 1
            return
        rd.completed = True
        rd.has_data = True
        self.reserved.discard(rd.line)
        if rd.op == CLEAN_UNIQUE:
            rd.beats = [(None, OKAY)]
            if rd.invalidated:
                self._set_state(rd.line, 'I')
                return
            self._set_state(rd.line, 'U')
            return
        resp = OKAY
        if kind == DATA_S:
            resp |= IS_SHARED
        if kind == DATA_M:
            resp |= PASS_DIRTY
        rd.beats = [(beats[0], resp), (beats[1], resp)]
        self._set_state(rd.line, 'S' if kind == DATA_S else 'U')

    def rack(self):
        if not self.rack_order:
            self._fail('RACK without a finished R response')
        rd = self.rack_order.popleft()
        rd.rack_done = True
        if not rd.entry:
            self.reads.remove(rd)

    # writes from the cluster

    def aw(self, axi_id, addr, snoop, length=1, size=5, burst=1, lock=0, bar=0, domain=1):
        ok = aw_supported(snoop, length, size, burst, addr, lock, bar, domain)
        if ok:
            nbeats = 2 if snoop == WRITE_BACK else 0
        elif snoop == EVICT or bar != 0:
            # a refused Evict or barrier carries no W beats
            nbeats = 0
        else:
            nbeats = length + 1
        self.seq += 1
        wr = Write(self.seq, axi_id, addr >> 6, snoop, not ok, nbeats)
        self.writes.append(wr)
        if nbeats:
            self.w_owner.append(wr)
            while self.w_early and self.w_owner:
                self._take_w(*self.w_early.popleft())
        if ok:
            self.aw_wait.append(wr)
            self._run_aw()
        elif nbeats == len(wr.w):
            self._w_done(wr)
        return wr

    def _run_aw(self):
        while self.aw_wait:
            wr = self.aw_wait[0]
            x = self._ac_outstanding(wr.line)
            if x is not None:
                self.aw_wait.popleft()
                self._cross_write(wr, x)
            elif self._line_blocked(wr.line):
                break
            else:
                self._lookup_write(self.aw_wait.popleft())

    def _ac_outstanding(self, line):
        sn = self._snoop_on(line)
        if sn is not None and sn.state in ('ac', 'cr'):
            return sn
        v = self._victim_entry(line)
        if v is not None and not v.cr_done:
            return v
        return None

    # an AW that meets an outstanding AC snoop of its line is taken at once,
    # since the cluster may hold its CR response until the B
    def _cross_write(self, wr, x):
        # the line is S after a ReadShared snoop, or I if the write is taken
        # to invalidate it; the next snoop of the line decides
        if isinstance(x, Snoop) and x.ac_type == AC_READ_SHARED and self.state(wr.line) == 'S':
            self.loose.add(wr.line)
        wr.looked_up = True
        wr.crossed = x
        if isinstance(x, Snoop) and x.state == 'ac' and x.overtaker is None:
            x.overtaker = wr
        unique = x.from_unique if isinstance(x, Snoop) else x.was_unique
        if wr.snoop == WRITE_BACK and unique and x.crossing is None:
            x.crossing = wr
        if wr.snoop == EVICT or len(wr.w) == wr.nbeats or wr.b_done:
            wr.b_ready = True
        if len(wr.w) == wr.nbeats:
            self._crossing_beats_in(x)

    # a write that waited for no AC snoop may have gone ahead of a snoop of
    # its line that is still waiting to be looked up. The AC snoop has not
    # left, so rewind the snoop, look up the write and try the snoop again.
    # A read or victim entry of the line would have held the write back.
    def _write_first(self, sn):
        if sn is None or sn.state != 'ac' or sn.overtaker is None or sn.found is None:
            return False
        wr = sn.overtaker
        if wr.crossed is not sn or self._read_entry(sn.line) or self._victim_entry(sn.line):
            return False
        sn.overtaker = None
        sn.crossing = None
        wr.crossed = None
        self._set_state(sn.line, sn.found)
        self._lookup_write(wr)
        if wr.entry and wr.freed:
            wr.freed = False
            self.writes.append(wr)
        self._snoop_try(sn)
        sn.fast = False
        if wr.entry and wr.wack_done and wr.cancelled and not wr.req_sent:
            self._free_write(wr)
        self._run_ar()
        self._run_aw()
        return True

    def _lookup_write(self, wr):
        wr.looked_up = True
        st = self._lookup(wr.line)
        wr.prev_state = st
        # a snoop answered shared from the tag may still wait to be looked up
        sn = self._snoop_on(wr.line)
        if sn is not None and sn.state == 'resp' and sn.from_tag and sn.exp[1] and sn.overtaker is None:
            sn.overtaker = wr
        if wr.snoop == EVICT:
            self._set_state(wr.line, 'I')
            self.late[wr.line] = wr
            wr.b_ready = True
            return
        wr.entry = st == 'U'
        self._set_state(wr.line, 'I')
        self.late[wr.line] = wr
        if len(wr.w) == wr.nbeats:
            self._w_done(wr)

    def w(self, data, strb=FULL_STROBE, last=None):
        if not self.w_owner:
            self.w_early.append((data, strb, last))
            return
        self._take_w(data, strb, last)

    def _take_w(self, data, strb, last):
        wr = self.w_owner[0]
        wr.w.append((data, strb))
        if last is not None and bool(last) != (len(wr.w) == wr.nbeats):
            self._fail('WLAST on the wrong beat')
        if len(wr.w) == wr.nbeats:
            self.w_owner.popleft()
            if wr.looked_up:
                self._w_done(wr)

    def _w_done(self, wr):
        if wr.unsupported:
            wr.b_ready = True
            wr.bresp = SLVERR
            return
        if wr.crossed is not None:
            wr.b_ready = True
            self._crossing_beats_in(wr.crossed)
            return
        if any(s != FULL_STROBE for _, s in wr.w):
            wr.bresp = SLVERR
            wr.b_ready = True
            if wr.entry:
                wr.entry = False
                wr.freed = True
            self._set_state(wr.line, wr.prev_state)
        else:
            wr.b_ready = True
        self._retry(wr.line)

    def wack(self):
        if not self.wack_order:
            self._fail('WACK without a B response')
        wr = self.wack_order.popleft()
        wr.wack_done = True
        if not wr.entry or wr.wbdata_done or (wr.cancelled and not wr.req_sent):
            self._free_write(wr)

    def _free_write(self, wr):
        wr.freed = True
        if wr in self.writes:
            self.writes.remove(wr)
        if wr.hw_id is not None and self.by_id.get(wr.hw_id) is wr:
            del self.by_id[wr.hw_id]
        if wr.cancelled and not wr.req_sent:
            self.may_request.append(wr)
        self._retry(wr.line)

    # snoops from the home agent

    def snoop(self, op, line, tag):
        if tag in self.snoops:
            self._fail(f'snoop tag {tag:#x} already in use')
        if self._snoop_on(line):
            self._fail(f'second snoop to line {line:#x}')
        sn = Snoop(tag, op, line)
        # the sequence number of the last AR or AW accepted before the snoop
        sn.born = self.seq
        self.snoops[tag] = sn
        self._snoop_try(sn)
        return sn

    def _snoop_try(self, sn):
        line = sn.line
        rd = self._read_entry(line)
        wr = self._write_entry(line)
        v = self._victim_entry(line)
        sn.state = 'wait'
        sn.from_tag = False
        if rd is not None and rd.completed:
            return
        if wr is not None:
            if len(wr.w) < wr.nbeats:
                return
            if not wr.comp and not wr.cancelled:
                self._cancel(wr, sn, [d for d, _ in wr.w])
                return
            if wr.comp and not wr.wbdata_done:
                return
        if v is not None:
            if not v.cr_done or (v.keep and v.data is None):
                return
            if v.data is not None and v.comp and not v.wbdata_done:
                return
            if v.data is not None and not v.comp and not v.cancelled:
                self._cancel(v, sn, v.data)
                return
        sn.fast = rd is None and wr is None and v is None and line not in self.loose
        sn.either = line in self.loose
        st = self._lookup(line)
        if st == 'I' or (st == 'S' and sn.op == SNP_SHARED):
            sn.state = 'resp'
            sn.from_tag = True
            sn.exp = (0, int(st == 'S'), None)
            return
        sn.fast = False
        sn.state = 'ac'
        sn.found = st
        sn.from_unique = st == 'U'
        # the state after a ReadShared is S whatever the cluster keeps
        if st == 'U' and sn.op == SNP_SHARED:
            sn.ac_type = AC_READ_SHARED
            self._set_state(line, 'S')
            return
        sn.ac_type = AC_CLEAN_INVALID
        self._invalidate(line)

    def _invalidate(self, line):
        self._set_state(line, 'I')
        rd = self._read_entry(line)
        if rd is not None:
            self.reserved.add(line)
            if rd.op == CLEAN_UNIQUE:
                rd.invalidated = True

    def _cancel(self, entry, sn, data):
        entry.cancelled = True
        sn.cancelled = entry
        sn.state = 'resp'
        sn.exp = (1, 0, list(data))

    # AC, CR and CD

    def ac(self, addr, snoop):
        line = addr >> 6
        if addr & 63:
            self._fail(f'AC address {addr:#x} not line aligned')
        sn = self._snoop_on(line)
        behind = None
        overtaken = None
        evicting = self.stopping or self.owed.get(set_key(line), 0) > 0
        # a write accepted just before the snoop may still have been in the
        # port, where a head stuck for lack of entries holds back no snoop; the
        # snoop then went first and the write crosses its AC snoop
        wr = self._late_write(line)
        if (sn is not None and sn.state == 'resp' and wr is not None and not wr.req_sent and not wr.b_done
                and (sn.from_tag or sn.cancelled is wr) and wr.seq <= sn.born and not evicting
                and (wr.prev_state == 'U' or (wr.prev_state == 'S' and sn.op == SNP_INVALID))
                and snoop == (AC_READ_SHARED if sn.op == SNP_SHARED else AC_CLEAN_INVALID)):
            if sn.cancelled is wr:
                wr.cancelled = False
                sn.cancelled = None
            wr.entry = False
            self._set_state(line, wr.prev_state)
            self._snoop_try(sn)
            overtaken = wr
        # CleanInvalid where this snoop needs ReadShared: an eviction chosen
        # before the snoop arrived, which the snoop then waits for
        if (sn is not None and sn.state == 'ac' and snoop == AC_CLEAN_INVALID and sn.ac_type == AC_READ_SHARED
                and evicting):
            self._set_state(line, 'U')
            sn.state = 'wait'
            behind = sn
            sn = None
        # CleanInvalid after a snoop that the shadow tag answered: no victim is
        # taken while a snoop is in flight, so the eviction came first and the
        # snoop waits for its CR and then finds I
        if sn is not None and sn.state == 'resp' and sn.from_tag and snoop == AC_CLEAN_INVALID and evicting:
            sn.state = 'wait'
            behind = sn
            sn = None
        if sn is not None and sn.state == 'ac':
            if sn.either:
                self.loose.discard(line)
            if snoop != sn.ac_type:
                self._fail(f'AC snoop {snoop:04b} for line {line:#x}, expected {sn.ac_type:04b}')
            sn.state = 'cr'
            # an eviction chosen just before this snoop arrived looks the same
            # at the ports; remember the line until its debt or request settles it
            if snoop == AC_CLEAN_INVALID and (self.stopping or self.owed.get(set_key(line), 0) > 0):
                self.unsure.append(line)
                sn.unsure = True
            self.ac_order.append(sn)
            self.ac_sent += 1
            if overtaken is not None:
                self._cross_write(overtaken, sn)
            return sn
        rd = self._read_entry(line)
        if rd is not None and (rd.req_sent or self._write_entry(line) or self._victim_entry(line)):
            rd = None
        wr = self._late_write(line)
        if sn is not None and sn.state != 'wait':
            self._fail(f'AC snoop {snoop:04b} for line {line:#x}, whose snoop (tag {sn.tag:#x}) needs none'
                       f' in its state ({sn.state})')
        if snoop != AC_CLEAN_INVALID:
            self._fail(f'unexpected AC snoop {snoop:04b} for line {line:#x}')
        if self.state(line) == 'I' and wr is None:
            self._fail(f'eviction of line {line:#x} that the shadow tag does not hold')
        if self.has_entry(line) and rd is None and wr is None:
            self._fail(f'eviction of line {line:#x} that has a transient entry')
        # a CleanUnique answered at once holds its line until its RACK
        for x in self.reads:
            if x.at_once and x.line == line and x.r_done and not x.rack_done:
                self._fail(f'eviction of line {line:#x} after the R of its CleanUnique answered at once'
                           f' (ID {x.axi_id}) and before its RACK')
        key = set_key(line)
        if self.owed.get(key, 0) > 0:
            self.owed[key] -= 1
            if self.owed[key] == 0:
                for u in self.unsure:
                    if set_key(u) == key:
                        self.unsure.remove(u)
                        break
        elif not self.stopping:
            self._fail(f'eviction of line {line:#x} from a set with a free way')
        was_unique = self.state(line) == 'U' or (wr is not None and wr.prev_state == 'U')
        self._set_state(line, 'I')
        # a read of the line whose request has not left was looked up after
        # the victim choice, so it waits behind the eviction and finds I
        if rd is not None:
            if rd.op == CLEAN_UNIQUE:
                rd.entry = False
                rd.op = None
                rd.beats = [(None, OKAY)]
                rd.has_data = True
            else:
                self.reserved.add(line)
                self.owed[key] = self.owed.get(key, 0) + 1
        v = Victim(line)
        v.was_unique = was_unique
        # likewise a WriteBack or Evict that was looked up after the choice
        # crossed the eviction's AC snoop
        if wr is not None:
            self.late.pop(line, None)
            wr.prev_state = 'I'
            wr.entry = False
            wr.b_ready = wr.b_done
            self._cross_write(wr, v)
        self.victims.append(v)
        if behind is not None:
            self._snoop_try(behind)
        self.ac_order.append(v)
        self.ac_sent += 1
        return v

    def _late_write(self, line):
        wr = self.late.get(line)
        if wr is None or self.state(line) != 'I' or wr.prev_state == 'I' or (wr.entry and wr.req_sent):
            return None
        return wr

    def cr(self, resp):
        if not self.ac_order:
            self._fail('CR response without an AC snoop')
        x = self.ac_order.popleft()
        error = bool(resp & CR_ERROR)
        if error:
            self.protocol_errors += 1
        transfer = bool(resp & CR_DATA)
        if isinstance(x, Snoop):
            shared = int(x.ac_type == AC_READ_SHARED)
            x.cr = resp
            x.shared = shared
            x.keep = transfer and not error
            # a victim of a line in S drops the cluster's data
            x.data_optional = x.unsure and not x.from_unique and x.keep
            if transfer:
                x.state = 'cd'
                self._want_cd(x)
            else:
                self._snoop_without_data(x)
            self._run_ar()
            self._run_aw()
            return
        x.cr_done = True
        x.keep = transfer and not error and x.was_unique
        if transfer:
            self._want_cd(x)
        else:
            self._victim_without_data(x)

    # an AC answer without data takes the W beats of a WriteBack that crossed
    # the AC snoop, when the line was in U
    def _snoop_without_data(self, sn):
        wr = sn.crossing
        if wr is None:
            sn.state = 'resp'
            sn.exp = (0, sn.shared, None)
        elif len(wr.w) == wr.nbeats:
            sn.state = 'resp'
            sn.exp = (1, sn.shared, [d for d, _ in wr.w])
        else:
            sn.state = 'wait_w'

    def _victim_without_data(self, v):
        wr = v.crossing
        if wr is None:
            self._free_victim(v)
            return
        v.keep = True
        if len(wr.w) == wr.nbeats:
            v.data = [d for d, _ in wr.w]
            self._retry(v.line)

    def _crossing_beats_in(self, x):
        if isinstance(x, Snoop):
            if x.state == 'wait_w':
                self._snoop_without_data(x)
                self._run_ar()
        elif x.cr_done and x.keep and x.data is None and x.crossing is not None:
            self._victim_without_data(x)

    def _want_cd(self, x):
        x.cd = []
        self.cd_owner.append(x)
        while self.cd_early and self.cd_owner:
            self._take_cd(*self.cd_early.popleft())

    def cd(self, data, last=None):
        if not self.cd_owner:
            self.cd_early.append((data, last))
            return
        self._take_cd(data, last)
        self._run_ar()
        self._run_aw()

    def _take_cd(self, data, last):
        x = self.cd_owner[0]
        x.cd.append(data)
        if last is not None and bool(last) != (len(x.cd) == 2):
            self._fail('CDLAST on the wrong beat')
        if len(x.cd) < 2:
            return
        self.cd_owner.popleft()
        if isinstance(x, Snoop):
            if x.keep:
                x.state = 'resp'
                x.exp = (1, x.shared, list(x.cd))
            else:
                self._snoop_without_data(x)
            return
        if x.keep:
            x.data = list(x.cd)
            self._retry(x.line)
        else:
            self._victim_without_data(x)

    def _free_victim(self, v):
        v.freed = True
        if v in self.victims:
            self.victims.remove(v)
        if v.hw_id is not None and self.by_id.get(v.hw_id) is v:
            del self.by_id[v.hw_id]
        if v.cancelled and not v.req_sent:
            self.may_request.append(v)
        self._retry(v.line)

    # completions from the home agent

    def dat(self, kind, entry_id, data=0, last=None):
        if self.dat_partial is None:
            self.dat_partial = (kind, entry_id, [])
        pkind, pid, beats = self.dat_partial
        if not beats:
            self._first_beat(kind, entry_id, data)
        beats.append(data)
        want = 1 if pkind == COMP else 2
        if last is None:
            last = len(beats) == want
        if not last:
            return
        self.dat_partial = None
        if len(beats) != want:
            self.protocol_errors += 1
            return
        self._completion(pkind, pid, beats)

    # R may start as soon as the first beat of a data completion is in
    def _first_beat(self, kind, entry_id, data):
        x = self.by_id.get(entry_id)
        if not isinstance(x, Read) or not x.req_sent or x.completed:
            return
        if kind not in {RD_SHARED: (DATA_S, DATA_E), RD_UNIQUE: (DATA_E, DATA_M)}.get(x.op, ()):
            return
        resp = OKAY | (IS_SHARED if kind == DATA_S else 0) | (PASS_DIRTY if kind == DATA_M else 0)
        x.r_avail = 1
        x.beats = [(data, resp), (None, resp)]

    def _completion(self, kind, entry_id, beats):
        x = self.by_id.get(entry_id)
        if isinstance(x, Read) and x.req_sent and not x.completed:
            self._read_completion(x, kind, beats)
            return
        if isinstance(x, (Write, Victim)) and x.req_sent and not x.comp and kind == COMP:
            x.comp = True
            return
        self.protocol_errors += 1

    # outputs of the agent

    def req(self, op, line, entry_id):
        if entry_id >= self.tb_entries:
            self._fail(f'entry number {entry_id} beyond TB_ENTRIES')
        if entry_id in self.by_id:
            self._fail(f'entry number {entry_id} already in use')
        # the request of a WriteBack that went ahead of a waiting snoop; an
        # unsettled eviction of the line would match too, so look first
        sn = self._snoop_on(line)
        if (op == WRITEBACK and sn is not None and sn.state == 'ac' and sn.overtaker is not None
                and sn.found == 'U' and sn.overtaker.snoop == WRITE_BACK
                and len(sn.overtaker.w) == sn.overtaker.nbeats):
            self._write_first(sn)
        x = self._match_request(op, line)
        if x is None:
            self._fail(f'unexpected request op {op} line {line:#x}')
        if isinstance(x, Read) and not self._older_reads_have_data(x):
            self._fail(f'read of line {line:#x} sent before an older read of ID {x.axi_id} has its data')
        x.req_sent = True
        x.hw_id = entry_id
        self.by_id[entry_id] = x
        if x in self.may_request:
            self.may_request.remove(x)
            x.freed = False
            if isinstance(x, Write):
                self.writes.append(x)
            else:
                self.victims.append(x)
        return x

    def _match_request(self, op, line):
        if op in (RD_SHARED, RD_UNIQUE, CLEAN_UNIQUE):
            for rd in self.reads:
                if rd.entry and rd.looked_up and not rd.req_sent and rd.line == line and rd.op == op:
                    return rd
            return None
        for wr in self.writes:
            if wr.entry and not wr.freed and not wr.req_sent and wr.line == line and len(wr.w) == wr.nbeats:
                return wr
        for v in self.victims:
            if not v.freed and not v.req_sent and v.line == line and v.data is not None:
                return v
        for x in self.may_request:
            if x.line == line:
                return x
        if line in self.unsure and not self.has_entry(line):
            self.unsure.remove(line)
            key = set_key(line)
            if self.owed.get(key, 0) > 0:
                self.owed[key] -= 1
            v = Victim(line)
            v.cr_done = True
            v.cancelled = True
            self.victims.append(v)
            return v
        return None

    def rsp(self, kind, rsp_id, has_data, shared, data=0, last=1):
        if kind == 3:
            self._fail('response kind 3')
        if kind != SNP_RESP and shared:
            self._fail('shared set on a response other than SNP_RESP')
        if kind != SNP_RESP and rsp_id >> 6:
            self._fail('entry number with bits 7 and 6 set')
        if not has_data and data:
            self._fail('response without data carries non-zero data')
        if self.rsp_partial is None:
            if has_data and last:
                self._fail('one-beat response with data')
            if not has_data and not last:
                self._fail('response without data longer than one beat')
            if not last:
                self.rsp_partial = (kind, rsp_id, has_data, shared, [data])
                return None
            return self._response(kind, rsp_id, has_data, shared, [data])
        pkind, pid, phas, pshared, beats = self.rsp_partial
        if (kind, rsp_id, has_data, shared) != (pkind, pid, phas, pshared):
            self._fail('second beat of a response differs from the first')
        if not last:
            self._fail('response with data longer than two beats')
        self.rsp_partial = None
        return self._response(kind, rsp_id, has_data, shared, beats + [data])

    def _response(self, kind, rsp_id, has_data, shared, beats):
        if kind == SNP_RESP:
            sn = self.snoops.get(rsp_id)
            if sn is None:
                self._fail(f'SNP_RESP for tag {rsp_id:#x} that has no snoop')
            # an answer with no AC snoop sent: the write may have gone first
            if sn.state == 'ac' and not (sn.either and not has_data and not shared):
                self._write_first(sn)
            if (sn.state == 'resp' and sn.from_tag and sn.overtaker is not None and sn.exp[1]
                    and not has_data and not shared):
                sn.exp = (0, 0, None)
            if sn.either and not has_data and not shared and sn.state in ('ac', 'resp'):
                sn.state = 'resp'
                sn.exp = (0, 0, None)
                self._set_state(sn.line, 'I')
            elif sn.either and sn.state == 'resp' and not has_data and shared:
                self.loose.discard(sn.line)
            if sn.state != 'resp':
                self._fail(f'SNP_RESP for tag {rsp_id:#x} before its answer is known ({sn.state})')
            ehas, eshared, edata = sn.exp
            if (has_data, shared) != (ehas, eshared) and not (sn.data_optional and not has_data and shared == eshared):
                self._fail(f'SNP_RESP tag {rsp_id:#x} line {sn.line:#x}: data {has_data} shared {shared},'
                           f' expected data {ehas} shared {eshared}')
            if has_data and ehas and edata is not None and beats != edata:
                self._fail(f'SNP_RESP tag {rsp_id:#x} line {sn.line:#x}: wrong data')
            del self.snoops[rsp_id]
            self.snoops_answered += 1
            if isinstance(sn.cancelled, Victim) and not sn.cancelled.req_sent:
                self._free_victim(sn.cancelled)
            self._retry(sn.line)
            return sn
        x = self.by_id.get(rsp_id)
        if kind == COMP_ACK:
            if not isinstance(x, Read) or not x.rack_done:
                self._fail(f'COMP_ACK for entry {rsp_id} that has no acknowledged read')
            del self.by_id[rsp_id]
            self.reads.remove(x)
            self._retry(x.line)
            return x
        if not isinstance(x, (Write, Victim)) or not x.comp or x.wbdata_done:
            self._fail(f'WB_DATA for entry {rsp_id} that has no write-back go')
        if has_data == x.cancelled:
            self._fail(f'WB_DATA for entry {rsp_id} line {x.line:#x}: data {has_data}, cancelled {x.cancelled}')
        want = [d for d, _ in x.w] if isinstance(x, Write) else x.data
        if has_data and beats != want:
            self._fail(f'WB_DATA for entry {rsp_id} line {x.line:#x}: wrong data')
        x.wbdata_done = True
        if isinstance(x, Victim):
            self._free_victim(x)
        elif x.wack_done:
            self._free_write(x)
        else:
            self._retry(x.line)
        return x

    def r(self, axi_id, data, resp, last):
        rd = self.r_busy
        if rd is not None and rd.axi_id != axi_id:
            self._fail(f'R beat of ID {axi_id} inside the response of ID {rd.axi_id}')
        if rd is None:
            rd = next((x for x in self.reads if x.axi_id == axi_id and not x.r_done), None)
            if rd is None:
                self._fail(f'R beat of ID {axi_id} with no read outstanding')
            self.r_busy = rd
            rd.r_pos = 0
        if rd.r_pos >= (len(rd.beats) if rd.has_data else rd.r_avail):
            self._fail(f'R beat {rd.r_pos} of ID {axi_id} line {rd.line:#x} before that beat of its data has arrived')
        edata, eresp = rd.beats[rd.r_pos]
        if resp != eresp:
            self._fail(f'R ID {axi_id} line {rd.line:#x} beat {rd.r_pos}: RRESP {resp:04b}, expected {eresp:04b}')
        if edata is not None and data != edata:
            self._fail(f'R ID {axi_id} line {rd.line:#x} beat {rd.r_pos}: wrong data')
        rd.r_pos += 1
        if bool(last) != (rd.r_pos == len(rd.beats)):
            self._fail(f'R ID {axi_id} line {rd.line:#x}: RLAST on beat {rd.r_pos - 1} of {len(rd.beats)}')
        if last:
            rd.r_done = True
            self.r_busy = None
            self.rack_order.append(rd)
        return rd

    def b(self, axi_id, resp):
        wr = next((x for x in self.writes if x.axi_id == axi_id and not x.b_done), None)
        if wr is None:
            self._fail(f'B of ID {axi_id} with no write outstanding')
        if not wr.b_ready:
            self._fail(f'B of ID {axi_id} line {wr.line:#x} before it is due')
        if resp != wr.bresp:
            self._fail(f'B of ID {axi_id} line {wr.line:#x}: BRESP {resp:02b}, expected {wr.bresp:02b}')
        wr.b_done = True
        self.wack_order.append(wr)
        return wr

    # queries

    def poison(self, line, on=True):
        if on:
            self.poisoned.add(line)
        else:
            self.poisoned.discard(line)

    def owes(self):
        return any(n > sum(set_key(u) == k for u in self.unsure) for k, n in self.owed.items())

    def idle(self):
        return not (self.reads or self.writes or self.victims or self.snoops or self.ac_order
                    or self.rack_order or self.wack_order or self.owes())

    def outstanding(self):
        out = []
        out += [f'read ID {r.axi_id} line {r.line:#x}' for r in self.reads]
        out += [f'write ID {w.axi_id} line {w.line:#x}' for w in self.writes]
        out += [f'victim line {v.line:#x}' for v in self.victims]
        out += [f'snoop tag {s.tag:#x} line {s.line:#x} {s.state}' for s in self.snoops.values()]
        out += [f'eviction owed in bank {k & 3} set {k >> 2}' for k, n in self.owed.items() if n]
        return out
