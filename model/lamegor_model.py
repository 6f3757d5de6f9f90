LEVELS = 64
SLOTS = 512
TOTAL_MAX = 16383
WORD = 0xFFFFFFFF

# record types
REPLAY_DELTA = 1
REPLAY_TRADE = 2
ORDER_INSERT = 1
ORDER_CANCEL = 2
OUT_IDLE = 0
OUT_FILL = 1
OUT_ACK = 2
OUT_CANCELLED = 3
OUT_REJECT = 4

# reject reasons
REASON_WINDOW = 1
REASON_BUSY = 2
REASON_NO_ORDER = 3
REASON_ZERO_SIZE = 4
REASON_TOTAL_FULL = 5

BID = 0
ASK = 1

# register map
ADDRESS_ID = 0x000
ADDRESS_CONFIG = 0x004
ADDRESS_DROPPED = 0x008
ADDRESS_UNMAPPED = 0x00C
ADDRESS_MAP = 0x100
ADDRESS_BASE = 0x180
ADDRESS_EVENTS = 0x200
ADDRESS_FILLS = 0x280
ADDRESS_LAST = 0xFFC
ID_VALUE = 0x4C4D4531
WRITABLE = (ADDRESS_MAP, ADDRESS_BASE)

# bus responses, transfer types (htrans) and the one legal size (hsize)
OKAY = 0
ERROR = 1
TRANS_IDLE = 0
TRANS_BUSY = 1
TRANS_NONSEQ = 2
TRANS_SEQ = 3
SIZE_WORD = 2


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def replay_record(kind, symbol, side, price, size, time=0):
    return ((kind & 0xF)
            | (symbol & 0xFFFF) << 8
            | (side & 1) << 24
            | (price & WORD) << 32
            | (size & 0xFFFF) << 64
            | (time & 0xFFFFFFFFFFFF) << 80)


def order_record(kind, symbol, side, price, size, order_id, time=0):
    return ((kind & 0xF)
            | (symbol & 0xFFFF) << 8
            | (side & 1) << 24
            | (price & WORD) << 32
            | (size & 0x3FFF) << 64
            | (order_id & WORD) << 80
            | (time & 0xFFFF) << 112)


def fill_record(kind, reason, instrument, side, price, size, order_id, time):
    return ((kind & 0xF)
            | (reason & 0xF) << 4
            | (instrument & 0xFF) << 8
            | (side & 1) << 24
            | (price & WORD) << 32
            | (size & 0x3FFF) << 64
            | (order_id & WORD) << 80
            | (time & 0xFFFF) << 112)


def decode_fill(value):
    return {
        "type": field(value, 0, 4),
        "reason": field(value, 4, 4),
        "instrument": field(value, 8, 8),
        "side": field(value, 24, 1),
        "price": field(value, 32, 32),
        "size": field(value, 64, 14),
        "order_id": field(value, 80, 32),
        "time": field(value, 112, 16),
    }


class Level:
    __slots__ = ("aggregate", "ahead", "total", "queue")

    def __init__(self):
        self.aggregate = 0
        self.ahead = 0
        self.total = 0
        self.queue = []


class Order:
    __slots__ = ("instrument", "side", "offset", "size", "order_id", "time")

    def __init__(self, instrument, side, offset, size, order_id, time):
        self.instrument = instrument
        self.side = side
        self.offset = offset
        self.size = size
        self.order_id = order_id
        self.time = time


class Engine:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.instruments = 2 * lanes
        self.reset()

    def reset(self):
        count = self.instruments
        self.symbol = [0] * count
        self.valid = [False] * count
        self.base = [0] * count
        self.levels = {}
        self.pool = [None] * SLOTS
        self.events = [0] * count
        self.fills = [0] * count
        self.dropped = 0
        self.unmapped = 0
        self.records = [[] for _ in range(count)]
        # slot -> (instrument, index) of the record that last released it
        self.closing = {}
        # slot -> (instrument, index) of the record of the last cancel naming it
        self.cancels = {}

    # registers

    def register(self, address):
        """The register at a byte address as (group, slot), or None where the map has a hole."""
        if not 0 <= address <= ADDRESS_LAST + 3:
            raise ValueError("address 0x%x does not fit the 12-bit port" % address)
        if address & 3:
            return None
        if address in (ADDRESS_ID, ADDRESS_CONFIG, ADDRESS_DROPPED, ADDRESS_UNMAPPED):
            return address, 0
        group = address & ~0x7F
        slot = (address & 0x7F) >> 2
        if group in (ADDRESS_MAP, ADDRESS_BASE, ADDRESS_EVENTS, ADDRESS_FILLS) and slot < self.instruments:
            return group, slot
        return None

    def response(self, address, write=False, size=SIZE_WORD, trans=TRANS_NONSEQ):
        """A refused transfer (ERROR) has no effect, and IDLE and BUSY do nothing with OKAY."""
        if trans in (TRANS_IDLE, TRANS_BUSY):
            return OKAY
        register = self.register(address)
        if size != SIZE_WORD or register is None:
            return ERROR
        if write and register[0] not in WRITABLE:
            return ERROR
        return OKAY

    def write(self, address, data, size=SIZE_WORD):
        response = self.response(address, True, size)
        if response == ERROR:
            return response
        data &= WORD
        group, slot = self.register(address)
        if group == ADDRESS_MAP:
            self.symbol[slot] = data & 0xFFFF
            self.valid[slot] = bool(data >> 31)
        else:
            self.base[slot] = data
        return response

    def read(self, address):
        """Read data of an OKAY read. The bus gives no data with ERROR, and this returns zero then."""
        register = self.register(address)
        if register is None:
            return 0
        group, slot = register
        if group == ADDRESS_ID:
            return ID_VALUE
        if group == ADDRESS_CONFIG:
            return self.lanes | (2 * self.lanes) << 8
        if group == ADDRESS_DROPPED:
            return self.dropped & WORD
        if group == ADDRESS_UNMAPPED:
            return self.unmapped & WORD
        if group == ADDRESS_MAP:
            return self.symbol[slot] | int(self.valid[slot]) << 31
        if group == ADDRESS_BASE:
            return self.base[slot]
        if group == ADDRESS_EVENTS:
            return self.events[slot] & WORD
        return self.fills[slot] & WORD

    def register_addresses(self):
        return [address for address in range(0, ADDRESS_LAST + 4, 4) if self.register(address) is not None]

    def hole_addresses(self):
        return [address for address in range(0, ADDRESS_LAST + 4, 4) if self.register(address) is None]

    def counter_addresses(self):
        addresses = [ADDRESS_DROPPED, ADDRESS_UNMAPPED]
        for slot in range(self.instruments):
            addresses.append(ADDRESS_EVENTS + 4 * slot)
        for slot in range(self.instruments):
            addresses.append(ADDRESS_FILLS + 4 * slot)
        return addresses

    # events

    def lookup(self, symbol):
        for slot in range(self.instruments):
            if self.valid[slot] and self.symbol[slot] == symbol:
                return slot
        return None

    def level(self, instrument, side, offset):
        key = (instrument, side, offset)
        level = self.levels.get(key)
        if level is None:
            level = Level()
            self.levels[key] = level
        return level

    def peek(self, instrument, side, offset):
        return self.levels.get((instrument, side, offset)) or Level()

    def emit(self, instrument, record):
        self.records[instrument].append(record)
        return len(self.records[instrument]) - 1

    def step(self, replay=None, order=None):
        """Apply one accepting edge: a 256-bit replay beat and a strategy record."""
        if replay is not None:
            self.apply_replay(replay & ((1 << 128) - 1))
            self.apply_replay(replay >> 128)
        if order is not None:
            self.apply_order(order)

    def apply_replay(self, record):
        kind = field(record, 0, 4)
        if kind not in (REPLAY_DELTA, REPLAY_TRADE):
            return
        instrument = self.lookup(field(record, 8, 16))
        if instrument is None:
            self.unmapped += 1
            return
        self.events[instrument] += 1
        side = field(record, 24, 1)
        offset = field(record, 32, 32) - self.base[instrument]
        size = field(record, 64, 16)
        time = field(record, 80, 16)
        if kind == REPLAY_DELTA:
            self.delta(instrument, side, offset, size)
        else:
            self.trade(instrument, side, offset, size, time)

    def delta(self, instrument, side, offset, size):
        if not 0 <= offset < LEVELS:
            self.dropped += 1
            return
        level = self.level(instrument, side, offset)
        level.aggregate = size
        level.ahead = min(level.ahead, size)
        if level.total == 0:
            level.ahead = size

    def trade(self, instrument, side, offset, size, time):
        # the bid walk runs down from the top of the window, the ask walk up
        if side == BID:
            if offset >= LEVELS:
                self.dropped += 1
                return
            clamped = offset < 0
            limit = max(offset, 0)
            walk = range(LEVELS - 1, limit - 1, -1)
        else:
            if offset < 0:
                self.dropped += 1
                return
            clamped = offset >= LEVELS
            limit = min(offset, LEVELS - 1)
            walk = range(0, limit + 1)
        remaining = size
        for position in walk:
            if remaining == 0:
                break
            level = self.levels.get((instrument, side, position))
            if level is None or level.total == 0:
                continue
            if position == limit and not clamped:
                consumed = min(remaining, level.ahead)
                level.ahead -= consumed
                remaining -= consumed
            share = min(remaining, level.total)
            remaining -= share
            self.fill_level(instrument, side, position, level, share, time)

    def fill_level(self, instrument, side, offset, level, share, time):
        price = (self.base[instrument] + offset) & WORD
        while share:
            slot = level.queue[0]
            order = self.pool[slot]
            taken = min(share, order.size)
            order.size -= taken
            level.total -= taken
            share -= taken
            index = self.emit(instrument, fill_record(
                OUT_FILL, 0, instrument, side, price, taken, order.order_id, time))
            self.fills[instrument] += 1
            if order.size == 0:
                level.queue.pop(0)
                self.pool[slot] = None
                self.closing[slot] = (instrument, index)

    def apply_order(self, record):
        kind = field(record, 0, 4)
        if kind not in (ORDER_INSERT, ORDER_CANCEL):
            return
        instrument = self.lookup(field(record, 8, 16))
        if instrument is None:
            self.unmapped += 1
            return
        self.events[instrument] += 1
        side = field(record, 24, 1)
        price = field(record, 32, 32)
        offset = price - self.base[instrument]
        size = field(record, 64, 14)
        order_id = field(record, 80, 32)
        time = field(record, 112, 16)
        if kind == ORDER_INSERT:
            self.insert(instrument, side, offset, size, order_id, time)
        else:
            self.cancel(instrument, side, offset, order_id, time)

    def reject(self, instrument, side, reason, order_id, time):
        return self.emit(instrument, fill_record(
            OUT_REJECT, reason, instrument, side, 0, 0, order_id, time))

    def insert(self, instrument, side, offset, size, order_id, time):
        slot = order_id & (SLOTS - 1)
        if not 0 <= offset < LEVELS:
            self.reject(instrument, side, REASON_WINDOW, order_id, time)
            return
        if self.pool[slot] is not None:
            self.reject(instrument, side, REASON_BUSY, order_id, time)
            return
        if size == 0:
            self.reject(instrument, side, REASON_ZERO_SIZE, order_id, time)
            return
        level = self.level(instrument, side, offset)
        if level.total + size > TOTAL_MAX:
            # the block holds the slot until this reject has been executed
            index = self.reject(instrument, side, REASON_TOTAL_FULL, order_id, time)
            self.closing[slot] = (instrument, index)
            return
        if level.total == 0:
            level.ahead = level.aggregate
            level.queue = []
        level.queue.append(slot)
        level.total += size
        self.pool[slot] = Order(instrument, side, offset, size, order_id, time)
        price = (self.base[instrument] + offset) & WORD
        self.emit(instrument, fill_record(
            OUT_ACK, 0, instrument, side, price, size, order_id, time))

    def cancel(self, instrument, side, offset, order_id, time):
        slot = order_id & (SLOTS - 1)
        if not 0 <= offset < LEVELS:
            self.reject(instrument, side, REASON_WINDOW, order_id, time)
            return
        order = self.pool[slot]
        if order is None or (order.instrument, order.side, order.offset) != (instrument, side, offset):
            index = self.reject(instrument, side, REASON_NO_ORDER, order_id, time)
            self.cancels[slot] = (instrument, index)
            return
        level = self.levels[(instrument, side, offset)]
        level.queue.remove(slot)
        level.total -= order.size
        self.pool[slot] = None
        price = (self.base[instrument] + offset) & WORD
        index = self.emit(instrument, fill_record(
            OUT_CANCELLED, 0, instrument, side, price, order.size, order_id, time))
        self.closing[slot] = (instrument, index)
        self.cancels[slot] = (instrument, index)

    # queries for test writers

    def busy(self, slot):
        return self.pool[slot] is not None

    def shadow_levels(self, instrument, side):
        return sorted(offset for (slot, level_side, offset), level in self.levels.items()
                      if slot == instrument and level_side == side and level.total)

    def check(self):
        """Cross-check the level totals against the pool."""
        for (instrument, side, offset), level in self.levels.items():
            total = 0
            for slot in level.queue:
                order = self.pool[slot]
                assert order is not None
                assert (order.instrument, order.side, order.offset) == (instrument, side, offset)
                total += order.size
            assert total == level.total
            assert level.total <= TOTAL_MAX
            assert level.ahead <= level.aggregate
