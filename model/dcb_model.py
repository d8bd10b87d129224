# ----------------------------------------------------------------------------
# dcb_model.py
# Transaction-level reference model of the bridge's ports
# ----------------------------------------------------------------------------
"""Reference model of Sivash-DCB at its ports.

The model is fed the transactions seen at the pins, in time order, and holds
every rule of the interface specification that can be judged there. Where the
specification leaves an order free, any allowed order is accepted. Events that
lie closer than TOLERANCE core cycles at the pins may meet inside the bridge in
either order, so an outcome that depends on their order may take either value.

Times are core cycles. Line data is carried as the 64-bit digest that the
testbench prints, taken over the bytes whose enables are set.
"""

from dataclasses import dataclass, field

TRACKER_DEPTH = 72
SLOT_COUNT = 256
WALK_LINES = 64
WALK_OUTSTANDING = 8
ADVERTISED = {"h2d_req": 8, "h2d_rsp": 12, "h2d_data": 6}
D2H_CREDIT_LIMIT = 63
SNOOP_BUDGET = 5
TOLERANCE = 4
ERROR_LIMIT = 0xFFFF
ERROR_FOLLOW = 160  # 12 pclk cycles in core cycles, with the crossing

RDCURR, RDOWNNODATA, ITOMWR, WOWRINV, DIRTYEVICT = range(5)
RSPIHITI, RSPIHITSE, RSPIFWDM = range(3)
GO, WRITEPULL = range(2)
FULL_STROBES = (1 << 64) - 1

REGISTERS = {0x000: "ID", 0x004: "WALK_PAGE_LO", 0x008: "WALK_PAGE_HI", 0x00C: "WALK_CMD",
             0x010: "STATUS", 0x014: "ERROR_COUNT", 0x018: "IRQ_ENABLE"}
READ_ONLY = {0x000, 0x014}
ID_VALUE = 0x5DCB0001


def digest(words):
    """Digest of a line given as eight 64-bit words, word 0 first."""
    value = 0
    for word in words:
        value = ((value << 13) | (value >> 51)) & ((1 << 64) - 1)
        value ^= word
    return value


class Violation(Exception):
    pass


@dataclass
class WriteLine:
    serial: int
    burst: int
    epoch: int
    addr: int
    strb: int
    digest: int
    evict: bool
    accept: int
    optional: bool = False
    requested: bool = False
    request: int = -1
    go: int = -1
    pull: int = -1
    data: bool = False

    def retired(self):
        return self.go >= 0 and self.pull >= 0


@dataclass
class WriteBurst:
    wid: int
    len: int
    supported: bool
    evict: bool
    base: int
    first: int
    accept: int
    beats: int = 0


@dataclass
class Entry:
    walk: bool
    addr: int
    request: int
    serial: int = -1
    epoch: int = 0
    go: int = -1
    pull: int = -1


@dataclass
class WalkRequest:
    request: int
    floor: int = 0
    go: int = -1
    invalid_possible: bool = False
    invalid_definite: bool = False


@dataclass
class Walk:
    page: int
    start: int = 0
    requests: list = field(default_factory=lambda: [[] for _ in range(WALK_LINES)])
    clears: list = field(default_factory=lambda: [[] for _ in range(WALK_LINES)])
    outstanding: int = 0
    maybe_done: int = -1
    end_unsure: bool = False
    running: bool = True


class Bridge:
    """Checks a stream of pin transactions against the specification."""

    def __init__(self):
        self.violations = []
        self.now = 0
        # Fabric side
        self.lines = {}
        self.bursts = {}
        self.write_waiting = []
        self.w_open = []
        self.w_early = []
        self.b_order = []
        self.next_line = 0
        self.next_burst = 0
        self.r_expect = {}
        self.read_waiting = []
        self.read_lines = 0
        self.read_lines_over = False
        self.epoch = 0
        self.old_work = False
        # Core side
        self.entries = {}
        self.pulls = {}
        self.retired = []
        self.slots = {}
        self.read_returned = []
        self.snoops = []
        self.snoop_serial = 0
        self.unsearched = []
        self.search_of = {}
        self.d2h_credits = {"d2h_req": 0, "d2h_rsp": 0, "d2h_data": 0}
        self.h2d_held = {name: 0 for name in ADVERTISED}
        self.initial_seen = {name: 0 for name in ADVERTISED}
        self.initial_last = {name: -1 for name in ADVERTISED}
        self.errors = 0
        self.error_history = [(0, 0)]
        # Resets
        self.core_low_since = None
        self.core_rise = -1000
        self.fab_low_since = None
        self.link_live = False
        self.link_up = False
        self.pending = []
        # Registers and walk
        self.page_lo = 0
        self.page_hi = 0
        self.irq_enable = 0
        self.walk = None
        self.clear_source = 0
        # Figures
        self.max_snoop = 0
        self.max_pull = 0
        self.counts = {}

    # ------------------------------------------------------------------------
    # Reporting
    # ------------------------------------------------------------------------
    def fail(self, text):
        self.violations.append(f"cycle {self.now}: {text}")

    def count(self, name):
        self.counts[name] = self.counts.get(name, 0) + 1

    def advance(self, cycle):
        """Applies the reset actions that fall due before this cycle."""
        if cycle != self.now:
            self.check_read_lines()
        self.now = cycle
        if not self.pending:
            return
        due = [item for item in self.pending if item[0] <= cycle]
        self.pending = [item for item in self.pending if item[0] > cycle]
        for _, action in sorted(due, key=lambda item: item[0]):
            action()

    def check_read_lines(self):
        """A read line holds a place in the read buffer from its RdCurr to its R beat."""
        over = self.read_lines > SLOT_COUNT
        if over and not self.read_lines_over:
            self.fail(f"{self.read_lines} read lines between RdCurr and R, the read buffer holds {SLOT_COUNT}")
        self.read_lines_over = over

    def add_error(self):
        self.errors = min(self.errors + 1, ERROR_LIMIT)
        self.error_history.append((self.now, self.errors))

    def near(self, a, b):
        return abs(a - b) <= TOLERANCE

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------
    def reset(self, domain, level):
        if domain == "core" and not level:
            # Messages already at the pins still count until the bridge's own
            # reset has asserted, three cycles later.
            self.core_low_since = self.now
            self.pending.append((self.now + 3, self.go_live))
            self.pending.append((self.now + 4, self.clear_link))
            self.pending.append((self.now + 11, lambda: self.abandon_axi(True)))
        elif domain == "core":
            self.core_rise = self.now
            self.core_low_since = None
            self.pending.append((self.now + 3, self.go_live))
        elif domain == "fab" and not level:
            self.fab_low_since = self.now
            self.pending.append((self.now + 8, lambda: self.abandon_axi(False)))
        elif domain == "fab":
            self.fab_low_since = None
        elif domain == "apb" and level:
            self.reset_registers()
        elif domain == "link":
            self.link_up = bool(level)
            if self.core_low_since is None:
                self.go_live()

    def go_live(self):
        self.link_live = self.core_low_since is None and self.now - self.core_rise >= 3 and self.link_up

    def reset_registers(self):
        self.page_lo = 0
        self.page_hi = 0
        self.irq_enable = 0

    def clear_link(self):
        self.entries.clear()
        self.pulls.clear()
        self.retired.clear()
        self.slots.clear()
        self.read_lines = 0
        self.snoops.clear()
        self.unsearched.clear()
        self.search_of.clear()
        for name in self.d2h_credits:
            self.d2h_credits[name] = 0
        for name in ADVERTISED:
            self.h2d_held[name] = 0
            self.initial_seen[name] = 0
        self.walk = None
        self.errors = 0
        self.error_history.append((self.now, 0))

    def abandon_axi(self, core_too):
        self.b_order.clear()
        self.w_open.clear()
        self.w_early.clear()
        self.r_expect.clear()
        self.read_lines = 0
        if core_too:
            self.read_returned.clear()
            self.lines.clear()
            self.bursts.clear()
            self.write_waiting.clear()
            self.read_waiting.clear()
        else:
            for line in self.lines.values():
                line.optional = True
            self.old_work = True
        self.epoch += 1

    # ------------------------------------------------------------------------
    # Credits
    # ------------------------------------------------------------------------
    def credit(self, channel):
        if not self.link_live:
            return
        if channel in self.d2h_credits:
            self.d2h_credits[channel] += 1
            if self.d2h_credits[channel] > D2H_CREDIT_LIMIT:
                self.fail(f"the host gave more than {D2H_CREDIT_LIMIT} {channel} credits")
            return
        self.h2d_held[channel] += 1
        if channel == "h2d_req" and self.initial_seen[channel] >= ADVERTISED[channel] and self.unsearched:
            # A snoop's credit comes back as it leaves the snoop queue for its search.
            self.search_of[self.unsearched.pop(0)] = self.now
        if self.h2d_held[channel] > ADVERTISED[channel]:
            self.fail(f"the bridge returned more {channel} credits than the {ADVERTISED[channel]} it advertises")
        if self.initial_seen[channel] < ADVERTISED[channel]:
            # The rise is traced in the first cycle that samples the pin high.
            if self.initial_seen[channel] == 0 and self.now - self.core_rise + 1 < 12:
                self.fail(f"{channel} credit {self.now - self.core_rise + 1} core cycles after rst_core_n rose")
            if self.initial_seen[channel] > 0 and self.initial_last[channel] != self.now - 1:
                self.fail(f"initial {channel} credits are not consecutive pulses")
            self.initial_seen[channel] += 1
            self.initial_last[channel] = self.now

    def use_d2h(self, channel):
        if self.d2h_credits[channel] <= 0:
            self.fail(f"{channel} message sent with no credit")
        else:
            self.d2h_credits[channel] -= 1

    def use_h2d(self, channel):
        if self.h2d_held[channel] <= 0:
            self.fail(f"the host sent a {channel} message with no credit")
        else:
            self.h2d_held[channel] -= 1

    # ------------------------------------------------------------------------
    # AXI
    # ------------------------------------------------------------------------
    @staticmethod
    def supported(addr, length, size, burst):
        return size == 6 and burst == 1 and addr % 64 == 0 and ((addr >> 6) & 63) + length <= 63

    def aw(self, wid, addr, length, size, burst, user):
        if len(self.b_order) >= 64:
            self.fail(f"AW accepted with {len(self.b_order)} write bursts already waiting for B")
        burst_record = WriteBurst(wid, length, self.supported(addr, length, size, burst), bool(user),
                                  addr >> 6, self.next_line, self.now)
        self.next_line += length + 1
        self.bursts[self.next_burst] = burst_record
        self.b_order.append(self.next_burst)
        self.w_open.append(self.next_burst)
        self.next_burst += 1
        while self.w_early and self.w_open:
            self.attach(*self.w_early.pop(0))

    def w(self, strb, value, last):
        if self.w_open:
            self.attach(strb, value, self.now)
        else:
            self.w_early.append((strb, value, self.now))

    def attach(self, strb, value, cycle):
        number = self.w_open[0]
        burst = self.bursts[number]
        if burst.supported:
            serial = burst.first + burst.beats
            self.lines[serial] = WriteLine(serial, number, self.epoch, burst.base + burst.beats, strb, value,
                                           burst.evict, max(cycle, burst.accept))
            self.write_waiting.append(serial)
        burst.beats += 1
        if burst.beats == burst.len + 1:
            self.w_open.pop(0)

    def b(self, wid, resp):
        self.count("B")
        if not self.b_order:
            self.fail(f"B with ID {wid} and no write burst waiting")
            return
        number = self.b_order.pop(0)
        burst = self.bursts.pop(number)
        if wid != burst.wid:
            self.fail(f"B carries ID {wid}, the oldest write burst has ID {burst.wid}")
        if resp != (0 if burst.supported else 2):
            self.fail(f"B for ID {burst.wid} has BRESP {resp}")
        if burst.beats != burst.len + 1:
            self.fail(f"B for ID {burst.wid} before its last W beat")
        if burst.supported:
            for serial in range(burst.first, burst.first + burst.len + 1):
                line = self.lines.get(serial)
                if line is None:
                    continue
                if not (line.requested and line.retired()):
                    self.fail(f"B for ID {burst.wid} before line {line.addr:#x} retired")
                if line.data:
                    del self.lines[serial]
                else:
                    line.optional = True

    def ar(self, rid, addr, length, size, burst):
        good = self.supported(addr, length, size, burst)
        queue = self.r_expect.setdefault(rid, [])
        for index in range(length + 1):
            line = (addr >> 6) + index
            queue.append((line, not good, index == length))
            if good:
                self.read_waiting.append((line, rid, self.epoch, self.now))

    def r(self, rid, resp, last, value):
        self.count("R")
        queue = self.r_expect.get(rid)
        if not queue:
            self.fail(f"R with ID {rid} and no read of that ID waiting")
            return
        line, error, expected_last = queue.pop(0)
        if last != expected_last:
            self.fail(f"R for ID {rid} line {line:#x} has RLAST {last}")
        if error:
            if resp != 2 or value != 0:
                self.fail(f"R for an unsupported burst of ID {rid} has RRESP {resp} or data")
            return
        self.read_lines = max(self.read_lines - 1, 0)
        if resp != 0:
            self.fail(f"R for ID {rid} line {line:#x} has RRESP {resp}")
        for index, (addr, data) in enumerate(self.read_returned):
            if addr == line and data == value:
                del self.read_returned[index]
                return
        self.fail(f"R for ID {rid} line {line:#x} carries data that the host never returned for it")

    # ------------------------------------------------------------------------
    # D2H requests
    # ------------------------------------------------------------------------
    def d2h_req(self, opcode, addr, cqid):
        if not self.link_live:
            return
        self.count("D2HREQ")
        self.use_d2h("d2h_req")
        if cqid >> 9:
            self.fail(f"request cqid {cqid:#x} has bits 11 to 9 set")
        if opcode == RDCURR:
            self.rdcurr(addr, cqid)
        elif opcode == RDOWNNODATA:
            self.walk_request(addr, cqid)
        elif opcode in (ITOMWR, WOWRINV, DIRTYEVICT):
            self.write_request(opcode, addr, cqid)
        else:
            self.fail(f"D2H request with opcode {opcode}")

    def check_epoch(self, epoch, addr):
        if epoch != self.epoch or not self.old_work:
            return
        self.old_work = False
        if any(not entry.walk and entry.epoch != self.epoch for entry in self.entries.values()):
            self.fail(f"line {addr:#x} from after the fabric reset issued while an entry from before it is open")
        if any(slot[1] != self.epoch for slot in self.slots.values()):
            self.fail(f"line {addr:#x} from after the fabric reset issued while a read slot from before it is open")
        self.write_waiting = [serial for serial in self.write_waiting if self.lines[serial].epoch == self.epoch]
        self.read_waiting = [item for item in self.read_waiting if item[2] == self.epoch]

    def rdcurr(self, addr, cqid):
        if not cqid & 0x100:
            self.fail(f"RdCurr for {addr:#x} names tracker entry {cqid & 0xFF}")
            return
        slot = cqid & 0xFF
        if slot in self.slots:
            self.fail(f"RdCurr for {addr:#x} reuses read slot {slot}")
        match = next((index for index, item in enumerate(self.read_waiting) if item[0] == addr), None)
        if match is None:
            self.fail(f"RdCurr for {addr:#x}, which no accepted read asks for")
            return
        _, _, epoch, ar_cycle = self.read_waiting.pop(match)
        self.check_epoch(epoch, addr)
        if epoch == self.epoch:
            self.read_lines += 1
        for line in self.lines.values():
            if line.addr == addr and line.requested and line.request < ar_cycle and not line.retired():
                self.fail(f"RdCurr for {addr:#x} sent before the earlier write to the line retired")
        self.slots[slot] = (addr, epoch)

    def expected_opcode(self, line):
        if line.evict:
            return DIRTYEVICT
        return ITOMWR if line.strb == FULL_STROBES else WOWRINV

    def write_request(self, opcode, addr, cqid):
        match = next((index for index, serial in enumerate(self.write_waiting) if self.lines[serial].addr == addr), None)
        if match is None:
            self.fail(f"write request opcode {opcode} for {addr:#x}, which no accepted write line asks for")
            return
        serial = self.write_waiting.pop(match)
        line = self.lines[serial]
        self.check_epoch(line.epoch, addr)
        if opcode != self.expected_opcode(line):
            self.fail(f"line {addr:#x} sent with opcode {opcode}, expected {self.expected_opcode(line)}")
        for other in self.lines.values():
            if other.serial < serial and other.addr == addr and other.requested and not other.retired():
                self.fail(f"write to {addr:#x} sent before the earlier write to the line retired")
        if any(entry.walk and entry.addr == addr for entry in self.entries.values()):
            self.fail(f"write to {addr:#x} sent while the walker's RdOwnNoData for the line has no GO")
        entry = cqid & 0xFF
        if cqid & 0x100 or entry >= TRACKER_DEPTH:
            self.fail(f"write to {addr:#x} names cqid {cqid:#x}, which is no tracker entry")
            return
        if entry in self.entries:
            self.fail(f"write to {addr:#x} reuses entry {entry} before it retired")
        self.entries[entry] = Entry(False, addr, self.now, serial, line.epoch)
        line.requested = True
        line.request = self.now
        if self.walk and self.walk.running and addr >> 6 == self.walk.page:
            self.add_clear(addr & 63, line.accept, self.now, -1)

    # ------------------------------------------------------------------------
    # Walk
    # ------------------------------------------------------------------------
    def add_clear(self, index, low, high, source):
        self.walk.clears[index].append((low, high, source))
        if self.walk.requests[index]:
            last = self.walk.requests[index][-1]
            if low >= last.request + TOLERANCE:
                last.invalid_definite = True
                last.invalid_possible = True
            elif high >= last.floor - TOLERANCE:
                last.invalid_possible = True

    def walk_request(self, addr, cqid):
        walk = self.walk
        if walk is None or not walk.running:
            self.fail(f"RdOwnNoData for {addr:#x} with no walk started")
            return
        if addr >> 6 != walk.page:
            self.fail(f"RdOwnNoData for {addr:#x}, outside the page {walk.page:#x}")
            return
        index = addr & 63
        if not walk.requests[index]:
            # Lowest line first, passing over only lines that a DMA write holds back.
            for lower in range(index):
                if not walk.requests[lower] and not self.write_open((walk.page << 6) + lower):
                    self.fail(f"walk line {index} first requested before line {lower}, which no DMA write held back")
                    break
        else:
            if not walk.requests[index][-1].invalid_possible:
                self.fail(f"walk line {index} requested again although nothing cleared its owned bit")
            if walk.requests[index][-1].go < 0:
                self.fail(f"walk line {index} requested again before the GO of its previous request")
        walk.outstanding += 1
        if walk.outstanding > WALK_OUTSTANDING:
            self.fail(f"the walker has {walk.outstanding} RdOwnNoData without GO")
        for line in self.lines.values():
            if line.addr == addr and line.requested and not line.retired():
                self.fail(f"RdOwnNoData for {addr:#x} sent before the DMA write to the line retired")
        entry = cqid & 0xFF
        if cqid & 0x100 or entry >= TRACKER_DEPTH:
            self.fail(f"RdOwnNoData names cqid {cqid:#x}, which is no tracker entry")
            return
        if entry in self.entries:
            self.fail(f"RdOwnNoData for {addr:#x} reuses entry {entry} before it retired")
        self.entries[entry] = Entry(True, addr, self.now, epoch=self.epoch)
        # A walk request is outstanding from its allocation, which lies between
        # the walk's start or the previous GO of the line and its cycle at the pins.
        floor = walk.requests[index][-1].go if walk.requests[index] else walk.start
        stale = any(high >= floor - TOLERANCE for _, high, _ in walk.clears[index])
        walk.requests[index].append(WalkRequest(self.now, floor, invalid_possible=stale))
        walk.maybe_done = -1

    def write_open(self, addr):
        if any(line.addr == addr and not line.retired() for line in self.lines.values()):
            return True
        return any(line_addr == addr and max(go, pull) > self.now - 2 * TOLERANCE
                   for line_addr, go, pull in self.retired)

    def owned(self, index, definite):
        requests = self.walk.requests[index]
        if not requests or requests[-1].go < 0:
            return False
        return not requests[-1].invalid_possible if definite else not requests[-1].invalid_definite

    def walk_go(self, entry):
        walk = self.walk
        index = entry.addr & 63
        walk.outstanding -= 1
        if walk.requests[index]:
            walk.requests[index][-1].go = self.now
        if walk.outstanding == 0 and all(self.owned(line, False) for line in range(WALK_LINES)):
            walk.maybe_done = self.now
            walk.end_unsure = not all(self.owned(line, True) for line in range(WALK_LINES))

    def done_reported(self, how):
        walk = self.walk
        if walk is None or not walk.running:
            return
        walk.running = False
        for index in range(WALK_LINES):
            requests = walk.requests[index]
            if not requests or requests[-1].go < 0:
                self.fail(f"{how} shows DONE while walk line {index} has no GO")
                continue
            last = requests[-1]
            if last.invalid_definite and any(low >= last.request + TOLERANCE and high < self.now - ERROR_FOLLOW
                                             for low, high, _ in walk.clears[index]):
                self.fail(f"{how} shows DONE while walk line {index} was cleared and not requested again")

    def walk_answers(self, index, cycle, source):
        """Allowed answers from the walk: a set of RSPIHITI and RSPIHITSE."""
        walk = self.walk
        both = {RSPIHITI, RSPIHITSE}
        unsure = False
        if walk.maybe_done >= 0:
            if cycle > walk.maybe_done + TOLERANCE:
                return both if walk.end_unsure else {RSPIHITI}
            unsure = self.near(cycle, walk.maybe_done)
        for request in walk.requests[index]:
            unsure |= self.near(request.request, cycle) or (request.go >= 0 and self.near(request.go, cycle))
        for low, high, owner in walk.clears[index]:
            unsure |= owner != source and low - TOLERANCE <= cycle <= high + TOLERANCE
        for serial in self.write_waiting:
            line = self.lines[serial]
            unsure |= line.addr == (walk.page << 6) + index and line.accept <= cycle + TOLERANCE
        if unsure:
            return both
        latest = None
        for request in walk.requests[index]:
            if request.request < cycle:
                latest = request
        if latest is None or latest.go < 0 or latest.go > cycle:
            return {RSPIHITI}
        for low, high, owner in walk.clears[index]:
            if owner != source and high < cycle:
                if low >= latest.request + TOLERANCE:
                    return {RSPIHITI}
                if high >= latest.floor - TOLERANCE:
                    unsure = True
        return both if unsure else {RSPIHITSE}

    # ------------------------------------------------------------------------
    # Snoops
    # ------------------------------------------------------------------------
    def h2d_req(self, opcode, addr, uqid):
        if not self.link_live:
            return
        self.count("H2DREQ")
        self.use_h2d("h2d_req")
        source = 0
        if self.walk and self.walk.running and addr >> 6 == self.walk.page:
            self.clear_source += 1
            source = self.clear_source
            self.add_clear(addr & 63, self.now, self.now, source)
        credit_ok = self.d2h_credits["d2h_rsp"] > len(self.snoops)
        self.snoops.append((uqid, addr, self.now, credit_ok, source, self.snoop_serial))
        self.unsearched.append(self.snoop_serial)
        self.snoop_serial += 1

    def snoop_answers(self, addr, cycle, source):
        high = min(cycle + TOLERANCE, self.now)
        possible = definite = False
        for entry in self.entries.values():
            if not entry.walk and entry.addr == addr and entry.go >= 0 and not (0 <= entry.pull < entry.go):
                possible |= entry.go <= high
                definite |= entry.go < cycle - TOLERANCE
        for line_addr, go, pull in self.retired:
            if line_addr == addr and go < pull and go <= high and pull > cycle - TOLERANCE:
                possible = True
                definite |= go < cycle - TOLERANCE and pull > cycle + TOLERANCE
        if definite:
            return {RSPIFWDM}
        answers = {RSPIHITI}
        if self.walk and self.walk.running and addr >> 6 == self.walk.page:
            answers = self.walk_answers(addr & 63, cycle, source)
        if possible:
            answers = answers | {RSPIFWDM}
        return answers

    def line_changed(self, addr, low, high, source):
        """Something that a snoop's answer depends on changed between low and high."""
        inside = lambda cycle: low <= cycle <= high
        for entry in self.entries.values():
            if entry.addr == addr and (inside(entry.request) or inside(entry.go) or inside(entry.pull)):
                return True
        if any(line_addr == addr and (inside(go) or inside(pull)) for line_addr, go, pull in self.retired):
            return True
        if any(line.addr == addr and line.accept <= high and (not line.requested or line.request >= low)
               for line in self.lines.values()):
            return True
        walk = self.walk
        if walk and addr >> 6 == walk.page:
            index = addr & 63
            if any(inside(request.request) or inside(request.go) for request in walk.requests[index]):
                return True
            if any(owner != source and clear_high >= low and clear_low <= high
                   for clear_low, clear_high, owner in walk.clears[index]):
                return True
        return False

    def d2h_rsp(self, opcode, uqid):
        if not self.link_live:
            return
        self.count("D2HRSP")
        self.use_d2h("d2h_rsp")
        if not self.snoops:
            self.fail(f"snoop response with UQID {uqid:#x} and no snoop waiting")
            return
        snoop_uqid, addr, cycle, credit_ok, source, serial = self.snoops.pop(0)
        if snoop_uqid != uqid:
            self.fail(f"snoop response carries UQID {uqid:#x}, the oldest snoop is {snoop_uqid:#x}")
        latency = self.now - cycle
        self.max_snoop = max(self.max_snoop, latency)
        if credit_ok and latency > SNOOP_BUDGET:
            self.fail(f"snoop {snoop_uqid:#x} answered after {latency} core cycles with a credit free")
        allowed = self.snoop_answers(addr, cycle, source)
        # The answer comes from the line's state when the snoop is searched.
        search = self.search_of.pop(serial, self.now)
        if search > cycle + TOLERANCE:
            allowed = allowed | self.snoop_answers(addr, search, source)
            if self.line_changed(addr, cycle - TOLERANCE, search + TOLERANCE, source):
                allowed = {RSPIHITI, RSPIHITSE, RSPIFWDM}
        if opcode not in allowed:
            self.fail(f"snoop of {addr:#x} at cycle {cycle} answered {opcode}, allowed {sorted(allowed)}")

    # ------------------------------------------------------------------------
    # H2D responses and data
    # ------------------------------------------------------------------------
    def h2d_rsp(self, opcode, cqid, uqid):
        if not self.link_live:
            return
        self.count("H2DRSP")
        self.use_h2d("h2d_rsp")
        entry_number = cqid & 0xFF
        entry = self.entries.get(entry_number)
        if opcode > WRITEPULL or cqid & 0x100 or entry is None:
            self.add_error()
            return
        if opcode == GO:
            if entry.go >= 0:
                self.add_error()
                return
            entry.go = self.now
            if entry.walk:
                del self.entries[entry_number]
                if self.walk:
                    self.walk_go(entry)
                return
            line = self.lines.get(entry.serial)
            if line:
                line.go = self.now
        else:
            if entry.walk or entry.pull >= 0:
                self.add_error()
                return
            entry.pull = self.now
            self.pulls[uqid] = (entry.serial, self.now)
            line = self.lines.get(entry.serial)
            if line:
                line.pull = self.now
        if entry.go >= 0 and entry.pull >= 0:
            self.retired.append((entry.addr, entry.go, entry.pull))
            self.retired = self.retired[-64:]
            del self.entries[entry_number]

    def h2d_data(self, cqid, value):
        if not self.link_live:
            return
        self.count("H2DDATA")
        self.use_h2d("h2d_data")
        slot = cqid & 0xFF
        if not cqid & 0x100 or slot not in self.slots:
            self.add_error()
            return
        addr, epoch = self.slots.pop(slot)
        if epoch == self.epoch:
            self.read_returned.append((addr, value))

    def d2h_data(self, uqid, enables, value):
        if not self.link_live:
            return
        self.count("D2HDATA")
        self.use_d2h("d2h_data")
        if uqid not in self.pulls:
            self.fail(f"D2H data with UQID {uqid:#x}, which no WritePull waits on")
            return
        serial, cycle = self.pulls.pop(uqid)
        self.max_pull = max(self.max_pull, self.now - cycle)
        line = self.lines.get(serial)
        if line is None:
            return
        if enables != line.strb:
            self.fail(f"D2H data for {line.addr:#x} has byte enables {enables:#x}, the strobes were {line.strb:#x}")
        elif value != line.digest:
            self.fail(f"D2H data for {line.addr:#x} differs from the AXI write data")
        line.data = True
        if line.optional:
            del self.lines[serial]

    # ------------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------------
    def apb(self, write, addr, data, slverr):
        listed = addr in REGISTERS
        if write:
            if slverr != (not listed or addr in READ_ONLY):
                self.fail(f"APB write to {addr:#05x} gave PSLVERR {slverr}")
            if addr == 0x004:
                self.page_lo = data
            elif addr == 0x008:
                self.page_hi = data & 0xFF
            elif addr == 0x018:
                self.irq_enable = data & 1
            elif addr == 0x00C and data & 1 and not (self.walk and self.walk.running):
                self.walk = Walk((self.page_hi << 32) | self.page_lo, self.now)
            return
        if slverr != (not listed):
            self.fail(f"APB read of {addr:#05x} gave PSLVERR {slverr}")
        expected = {0x000: ID_VALUE, 0x004: self.page_lo, 0x008: self.page_hi, 0x00C: 0,
                    0x018: self.irq_enable}.get(addr, 0 if not listed else None)
        if expected is not None and data != expected:
            self.fail(f"APB read of {addr:#05x} returned {data:#010x}, expected {expected:#010x}")
        if addr == 0x010:
            if data >> 2 or data & 3 == 3:
                self.fail(f"STATUS reads {data:#010x}")
            if data & 2:
                self.done_reported("STATUS")
        if addr == 0x014:
            self.check_error_count(data)

    def check_error_count(self, value):
        """ERROR_COUNT follows the core within 12 pclk cycles."""
        recent = [count for cycle, count in self.error_history if cycle >= self.now - ERROR_FOLLOW]
        before = [count for cycle, count in self.error_history if cycle < self.now - ERROR_FOLLOW]
        allowed = set(recent) | set(before[-1:])
        if value not in allowed:
            self.fail(f"ERROR_COUNT reads {value}, the count was {sorted(allowed)} over the last 12 pclk cycles")

    def irq(self, level):
        if level:
            self.done_reported("the interrupt")

    # ------------------------------------------------------------------------
    # End of the trace
    # ------------------------------------------------------------------------
    def finish(self):
        self.check_read_lines()
        for line in self.lines.values():
            if not line.optional and not line.data:
                self.fail(f"write line {line.addr:#x} never completed")
                break
        if self.b_order:
            self.fail(f"{len(self.b_order)} write bursts have no B")
        for rid, queue in self.r_expect.items():
            if queue:
                self.fail(f"ID {rid} is still owed {len(queue)} read beats")
        if any(item[2] == self.epoch for item in self.read_waiting):
            self.fail("a read line never sent RdCurr")
        if self.snoops:
            self.fail(f"{len(self.snoops)} snoops never answered")
        if self.pulls:
            self.fail(f"{len(self.pulls)} write pulls never got data")
        return self.violations
