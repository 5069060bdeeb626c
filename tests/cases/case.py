"""Writes the record files that the testbench applies, with the outcomes that the reference model gives."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import reference as model  # noqa: E402

OP_END = 0x00
OP_BEGIN = 0x01
OP_STORE = 0x02
OP_FLIT = 0x03
OP_CREDIT = 0x04
OP_APB_WRITE = 0x05
OP_APB_READ = 0x06
OP_EXPECT_TX = 0x07
OP_EXPECT_RX = 0x08
OP_EXPECT_CREDIT = 0x09
OP_IDLE = 0x0A
OP_WAIT = 0x0B
OP_SET = 0x0C
OP_RESET = 0x0D
OP_WINDOW = 0x0E
OP_LATENCY = 0x0F
OP_LOAD = 0x10
OP_SYNC = 0x11
OP_NOTE = 0x12
OP_MARK = 0x13
OP_SAME_VISIBILITY = 0x14
OP_PHASE = 0x15
CASE_MAGIC = 0x524F4D31
RECORDS = 65536

FLIT_OUT_READY0 = 1
FLIT_OUT_READY1 = 2
CREDIT_RETURN = 3
POLL = 4
POLL_MASK = 5
CREDIT_OUT_READY = 6
FLIT_IN_RATE = 7
READY_LOW = 8
STORE_RATE = 9
READY_HIGH = 10
CREDIT_IN_RATE = 11
LAG_PROBE = 12
CORE_PERIOD = 13

READY_ALWAYS = 0
READY_HALF = 1
READY_NEVER = 2
READY_MOSTLY = 3

POLL_OFF = 0
POLL_ARRIVAL = 1
POLL_PENDING = 2
POLL_ALWAYS = 3

EVENT_STORES = 0
EVENT_HEADS = 1
EVENT_FLITS_OUT = 2
EVENT_LOADS = 3
EVENT_FLITS_IN = 4
EVENT_CREDITS_IN = 5

FIGURE_INJECT = 1
FIGURE_LAUNCHES = 2
FIGURE_RECEIVE = 3

RESET_CORE = 1
RESET_NET = 2
RESET_APB = 4

TRIGGER_NOW = 0
TRIGGER_HEADER_STORE = 1
TRIGGER_FLIT_IN = 2
TRIGGER_CREDIT_IN = 3
TRIGGER_LOAD = 4
TRIGGER_FLIT_IN_COUNT = 5
TRIGGER_FLIT_OUT_COUNT = 6
TRIGGER_APB_START = 7

LATENCY_LIMIT_PS = 9 * 1250 + 5 * 1000


class Case:
    def __init__(self, name, number):
        self.name = name
        self.unit = model.Unit()
        self.records = [(OP_BEGIN, CASE_MAGIC, number)]
        self.serial = number << 20
        self.poll_mode = POLL_OFF
        self.poll_mask = 0
        self.flushed_tx = 0
        self.flushed_drops = 0

    # records

    def record(self, op, arg=0, data=0):
        assert 0 <= arg < 1 << 56 and 0 <= data < 1 << 128, (op, arg, data)
        self.records.append((op, arg, data))

    def unique(self):
        self.serial += 1
        return self.serial

    def payload(self):
        """A word that no other word of the case repeats."""
        serial = self.unique()
        return serial << 96 | (serial * 0x9E3779B97F4A7C15 & (1 << 96) - 1)

    def write(self, folder):
        self.flush()
        self.record(OP_END)
        assert len(self.records) <= RECORDS, f"{self.name}: {len(self.records)} records"
        path = pathlib.Path(folder) / f"{self.name}.hex"
        with open(path, "w") as out:
            for op, arg, data in self.records:
                out.write(f"{op:02x}{arg:014x}{data:032x}\n")
        return len(self.records)

    # store port

    def store(self, core, slot, offset, data):
        self.record(OP_STORE, core | slot << 3 | offset << 9, data)
        self.unit.store(core, slot, offset, data)

    def message(self, core, slot, destination, length, handler=None, words=None, header_payload=None):
        """Payload words first, then the header that launches the message."""
        vc = (slot >> 2) & 1
        if words is None:
            words = [self.payload() for _ in range(length - 1)]
        for offset, word in enumerate(words, 1):
            self.store(core, slot, offset, word)
        handler = self.unique() & 0xFF if handler is None else handler
        payload = self.unique() if header_payload is None else header_payload
        word = model.header(destination, handler, length, vc, payload, self.unique() * 7919)
        self.store(core, slot, 0, word)
        return word

    def credit(self, node, vc, count=1):
        self.record(OP_CREDIT, node | vc << 10 | count << 11)
        for _ in range(count):
            self.unit.credit_in(node, vc)

    # flit_in port

    def flits(self, vc, flits, counted_core=None, probe=False, timed=False):
        """flits is a list of (head, tail, abort, data); counted_core names the queue a
        delivered message lands in, which only steers the bench's arrival-order loads.
        probe times the tail's way to the first data of that queue. A timed probe loads
        that queue once, as long after the tail as the probe before took."""
        for head, tail, abort, data in flits:
            counted = counted_core is not None
            queue = (counted_core or 0) * 2 + vc
            marked = int(probe and counted and bool(tail))
            once = int(timed and marked)
            self.record(OP_FLIT, vc | head << 1 | tail << 2 | abort << 3 | counted << 4 | queue << 5 | marked << 9
                        | once << 10, data)
            self.unit.flit_in(vc, head, tail, abort, data)

    def incoming(self, vc, handler, length, source_node=None, source_core=None, flits=None, abort_at=None,
                 header_length=None, reserved=0, header_vc=None, probe=False, timed=False):
        """One message on flit_in. flits overrides the count sent, abort_at ends it with an abort tail."""
        source_node = self.unique() % 1024 if source_node is None else source_node
        source_core = self.unique() % 8 if source_core is None else source_core
        header_length = length if header_length is None else header_length
        sent = length if flits is None else flits
        head = model.link_header(self.unique() % 1024, handler, header_length, vc if header_vc is None else header_vc,
                                 source_node, source_core, self.unique(), self.unique() * 104729, reserved)
        words = [head, *(self.payload() for _ in range(sent - 1))]
        message = []
        for number, word in enumerate(words):
            last = number == sent - 1
            if abort_at is not None and number == abort_at:
                message.append((0, 1, 1, 0))
                break
            message.append((int(number == 0), int(last), 0, word))
        core = self.unit.handler_core(handler)
        good = core is not None and abort_at is None and sent == header_length and 1 <= header_length <= 5
        self.flits(vc, message, core if good else None, probe=probe, timed=timed)
        return head

    # loads

    def load(self, core, vc):
        self.record(OP_LOAD, core | vc << 3)

    def polled(self):
        if self.poll_mode == POLL_OFF:
            return []
        mask = 0xFFFF if self.poll_mode == POLL_ARRIVAL else self.poll_mask
        return [(queue // 2, queue % 2) for queue in range(16) if mask >> queue & 1]

    def drain(self, queues):
        """Loads every visible flit of the queues, as the bench's loads will."""
        progress = True
        while progress:
            progress = False
            for core, vc in queues:
                while True:
                    response = self.unit.load(core, vc)
                    if response is None:
                        break
                    data, head, tail, credit = response
                    node, credit_vc = credit if credit else (0, 0)
                    self.record(OP_EXPECT_RX, core | vc << 3 | int(head) << 4 | int(tail) << 5 | node << 6 | credit_vc << 16, data)
                    progress = True

    # outcomes

    def flush(self):
        for message in self.unit.transmitted[self.flushed_tx:]:
            for number, word in enumerate(message.words):
                head = number == 0
                tail = number == len(message.words) - 1
                self.record(OP_EXPECT_TX, message.core | message.vc << 3 | head << 4 | tail << 5, word)
        self.flushed_tx = len(self.unit.transmitted)
        self.drain(self.polled())
        for node, vc in self.unit.drop_credits[self.flushed_drops:]:
            self.record(OP_EXPECT_CREDIT, node | vc << 10 | 1 << 11)
        self.flushed_drops = len(self.unit.drop_credits)

    def idle(self, timeout=20000, settle=64):
        self.flush()
        flits_wait = any(self.unit.stalled(vc) for vc in range(2))
        stores_wait = any(self.unit.parked_stores(*key) > 1 for key in self.unit.intake)
        self.record(OP_IDLE, timeout | settle << 32 | flits_wait << 48 | stores_wait << 49)
        self.unit.quiet()

    def wait(self, cycles, align=False):
        """align first waits for the next CLK_CORE cycle in phase with CLK_NET and PCLK."""
        self.flush()
        self.record(OP_WAIT, cycles | int(align) << 32)

    def same_visibility(self, clear=False):
        """The last two visibility probes must have taken the same time; clear forgets them."""
        self.flush()
        self.record(OP_SAME_VISIBILITY, int(clear))

    def sync(self, stores=True, flits=False, credits=False, apb=False):
        self.flush()
        self.record(OP_SYNC, int(stores) | int(flits) << 1 | int(credits) << 2 | int(apb) << 3)

    def note(self, number):
        self.record(OP_NOTE, number)

    def phase(self, number):
        """A part of the case that is judged on its own: once it fails, the bench skips to the next phase,
        which must start from a core reset."""
        self.flush()
        self.record(OP_PHASE, number)

    def set(self, knob, value):
        self.flush()
        self.record(OP_SET, knob | value << 8)
        if knob == CREDIT_RETURN:
            self.unit.auto_return = value != 0
        elif knob == POLL:
            self.poll_mode = value
        elif knob == POLL_MASK:
            self.poll_mask = value
        if knob in (POLL, POLL_MASK):
            self.flush()

    def window(self, kind, mask, length, delay=0, minimum=0.0, figure=0, reference=False, fewer=None):
        """reference keeps the window's count, and fewer holds a later window to that count less fewer."""
        self.flush()
        role = 1 if reference else (2 if fewer is not None else 0)
        self.record(OP_WINDOW, kind | mask << 8 | delay << 24,
                    length | round(minimum * 10000) << 32 | figure << 64 | role << 72 | (fewer or 0) << 80)

    def latency(self, head_flit, limit_ps=LATENCY_LIMIT_PS, after_credit=False):
        """after_credit counts from the later of the header store and the next credit_in transfer."""
        self.record(OP_LATENCY, limit_ps | int(after_credit) << 32, head_flit)

    # registers

    def apb_write(self, address, value, nonblocking=False, may_error=False):
        error = self.unit.apb_write(address, value)
        self.flush()
        self.record(OP_APB_WRITE, address | error << 12 | may_error << 13 | nonblocking << 14, value)

    def apb_write_cut(self, address, value):
        """A table write that a reset may cut: the model keeps the value before it."""
        self.flush()
        self.record(OP_APB_WRITE, address | 1 << 14, value)

    def apb_write_refused(self, address, value):
        """A table write while the core domain is in reset: the bench requires pslverr, the model keeps its state."""
        self.flush()
        self.record(OP_APB_WRITE, address | 1 << 13, value)

    def apb_read(self, address, nonblocking=False, may_error=False, low=None, high=None, mask=None, status=False,
                 status_edge=False, flushed_base=False, flushed_check=False, either=None):
        """status_edge judges STATUS[1] to the PCLK edge after a network reset. A TX_FLUSHED read may be the
        base of the next flushed_check, which holds the rise since then to the messages that did not leave.
        either is the pair (value before, value after) of a write that a reset cut, and the read must return
        exactly one of the two."""
        self.flush()
        error, model_low, model_high, model_mask = self.unit.apb_read(address)
        if either is not None:
            assert model_low == model_high == either[0], "the model must hold the value before the cut write"
            low, high = either
        low = model_low if low is None else low
        high = model_high if high is None else high
        mask = model_mask if mask is None else mask
        self.record(OP_APB_READ, address | error << 12 | may_error << 13 | nonblocking << 14 | status << 15
                    | status_edge << 16 | flushed_base << 17 | flushed_check << 18 | int(either is not None) << 19,
                    low | high << 32 | mask << 64)

    def apb_any(self, address, nonblocking=True):
        """A read whose value the traffic around it leaves open; only its completion is judged."""
        self.flush()
        self.record(OP_APB_READ, address | 1 << 13 | nonblocking << 14, 0 | 0xFFFFFFFF << 32 | 0 << 64)

    def credit_table(self, node, vc0, vc1):
        self.apb_write(model.CREDIT_NODE, node)
        self.apb_write(model.CREDIT_DATA, vc0 | vc1 << 8)

    def read_credits(self, node):
        self.apb_write(model.CREDIT_NODE, node)
        self.apb_read(model.CREDIT_DATA)

    def map_handler(self, handler, core, address=None):
        address = (0x0100000 + handler * 0x40) if address is None else address
        self.apb_write(model.HANDLER_INDEX, handler)
        self.apb_write(model.HANDLER_DATA, 1 << 31 | core << 28 | address)

    def unmap_handler(self, handler):
        self.apb_write(model.HANDLER_INDEX, handler)
        self.apb_write(model.HANDLER_DATA, 0)

    def read_counters(self):
        for address in model.COUNTERS:
            self.apb_read(address)

    # resets

    def reset(self, mask, trigger=TRIGGER_NOW, offset_ps=0, keep_tx=False, keep_rx=False,
              core_ps=0, net_ps=0, apb_ps=0, count=0):
        self.flush()
        self.record(OP_RESET, mask | trigger << 3 | offset_ps << 6 | keep_tx << 38 | keep_rx << 39 | count << 40,
                    core_ps | net_ps << 32 | apb_ps << 64)
        if mask & RESET_APB:
            self.unit.reset_apb()
        if mask & RESET_CORE:
            self.unit.reset_core()
        elif mask & RESET_NET:
            self.unit.reset_net(keep_tx, keep_rx)
        self.flushed_tx = len(self.unit.transmitted)
        self.flushed_drops = len(self.unit.drop_credits)

    def mark(self):
        """Later resets count flits from here."""
        self.record(OP_MARK)

    def reset_after_flits_out(self, mask, count, offset_ps=0):
        """Asserts the reset offset_ps after the CLK_NET edge at which the count-th flit after the mark
        leaves on flit_out."""
        assert len(self.unit.transmitted) > self.flushed_tx, "no message leaves to trigger the reset"
        self.reset(mask, TRIGGER_FLIT_OUT_COUNT, offset_ps, count=count)

    def incoming_cut(self, vc, handler, length, sent, mask):
        """A message on flit_in whose first sent flits pass before the reset and the rest after it."""
        assert 1 <= sent < length
        self.sync(stores=False, flits=True)
        self.mark()
        head = model.link_header(self.unique() % 1024, handler, length, vc, self.unique() % 1024, self.unique() % 8,
                                 self.unique(), self.unique())
        words = [head, *(self.payload() for _ in range(length - 1))]
        message = [(int(number == 0), int(number == length - 1), 0, word) for number, word in enumerate(words)]
        for head_bit, tail, abort, data in message:
            self.record(OP_FLIT, vc | head_bit << 1 | tail << 2 | abort << 3, data)
        for flit in message[:sent]:
            self.unit.flit_in(vc, *flit)
        self.reset(mask, TRIGGER_FLIT_IN_COUNT, count=sent)
        for flit in message[sent:]:
            self.unit.flit_in(vc, *flit)
