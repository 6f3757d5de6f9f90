import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import lamegor_model as lm  # noqa: E402

SYMBOL = 0x0AB1
BASE = 10000


def fills(engine, instrument=0, kind=lm.OUT_FILL):
    found = []
    for record in engine.records[instrument]:
        decoded = lm.decode_fill(record)
        if decoded["type"] == kind:
            found.append((decoded["order_id"], decoded["size"]))
    return found


class BookTest(unittest.TestCase):
    def setUp(self):
        self.engine = lm.Engine()
        self.engine.write(lm.ADDRESS_MAP, 1 << 31 | SYMBOL)
        self.engine.write(lm.ADDRESS_BASE, BASE)

    def delta(self, side, offset, size):
        self.engine.step(replay=lm.replay_record(lm.REPLAY_DELTA, SYMBOL, side, BASE + offset, size))

    def trade(self, side, price, size, time=7):
        self.engine.step(replay=lm.replay_record(lm.REPLAY_TRADE, SYMBOL, side, price, size, time))

    def insert(self, side, offset, size, order_id):
        self.engine.step(order=lm.order_record(lm.ORDER_INSERT, SYMBOL, side, BASE + offset, size, order_id))

    def cancel(self, side, offset, order_id):
        self.engine.step(order=lm.order_record(lm.ORDER_CANCEL, SYMBOL, side, BASE + offset, 0, order_id))

    def level(self, side, offset):
        level = self.engine.peek(0, side, offset)
        return level.aggregate, level.ahead, level.total

    def tearDown(self):
        self.engine.check()


class SplitWalk(BookTest):
    # DR-01: shadow A (30) at P+2, B (50) at P+1, at P 20 ahead and C (40)
    def build(self):
        self.delta(lm.BID, 20, 20)
        self.insert(lm.BID, 22, 30, 0xA)
        self.insert(lm.BID, 21, 50, 0xB)
        self.insert(lm.BID, 20, 40, 0xC)

    def test_past_ahead(self):
        self.build()
        self.trade(lm.BID, BASE + 20, 100)
        self.assertEqual(fills(self.engine), [(0xA, 30), (0xB, 50)])
        self.assertEqual(self.level(lm.BID, 20), (20, 0, 40))

    def test_before_limit(self):
        self.build()
        self.trade(lm.BID, BASE + 20, 60)
        self.assertEqual(fills(self.engine), [(0xA, 30), (0xB, 30)])
        self.assertEqual(self.level(lm.BID, 21), (0, 0, 20))
        self.assertEqual(self.level(lm.BID, 20), (20, 20, 40))

    def test_into_limit(self):
        self.build()
        self.trade(lm.BID, BASE + 20, 130)
        self.assertEqual(fills(self.engine), [(0xA, 30), (0xB, 50), (0xC, 30)])
        self.assertEqual(self.level(lm.BID, 20), (20, 0, 10))


class StaleQueue(BookTest):
    # DR-02 (a): two trades of 10 in one beat over A (10) then B (10)
    def test_two_trades_one_beat(self):
        self.insert(lm.ASK, 5, 10, 0x10)
        self.insert(lm.ASK, 5, 10, 0x11)
        first = lm.replay_record(lm.REPLAY_TRADE, SYMBOL, lm.ASK, BASE + 6, 10)
        self.engine.step(replay=first | first << 128)
        self.assertEqual(fills(self.engine), [(0x10, 10), (0x11, 10)])
        self.assertEqual(self.level(lm.ASK, 5)[2], 0)

    # DR-02 (b): partial fill of A, then an insert behind A
    def test_partial_then_insert(self):
        self.insert(lm.ASK, 5, 10, 0x10)
        self.trade(lm.ASK, BASE + 6, 4)
        self.insert(lm.ASK, 5, 8, 0x11)
        self.trade(lm.ASK, BASE + 6, 20)
        self.assertEqual(fills(self.engine), [(0x10, 4), (0x10, 6), (0x11, 8)])
        self.assertFalse(self.engine.busy(0x10))

    # DR-02 (c): cancel of the head, then a trade
    def test_cancel_head_then_trade(self):
        self.insert(lm.ASK, 5, 10, 0x10)
        self.insert(lm.ASK, 5, 10, 0x11)
        self.cancel(lm.ASK, 5, 0x10)
        self.trade(lm.ASK, BASE + 6, 15)
        self.assertEqual(fills(self.engine, kind=lm.OUT_CANCELLED), [(0x10, 10)])
        self.assertEqual(fills(self.engine), [(0x11, 10)])


class WrittenMask(BookTest):
    # DR-06: a delta on a level with no shadow order must still set H for the insert
    def test_ahead_from_history(self):
        self.delta(lm.BID, 30, 300)
        self.insert(lm.BID, 30, 40, 0x21)
        self.trade(lm.BID, BASE + 30, 50)
        self.assertEqual(fills(self.engine), [])
        self.assertEqual(self.level(lm.BID, 30), (300, 250, 40))
        self.trade(lm.BID, BASE + 30, 260)
        self.assertEqual(fills(self.engine), [(0x21, 10)])


class WindowEdges(BookTest):
    # DR-07: a trade beyond the edge that its walk moves toward is clamped
    def test_bid_below_window(self):
        self.delta(lm.BID, 0, 50)
        self.insert(lm.BID, 0, 10, 0x30)
        self.trade(lm.BID, BASE - 2, 500)
        self.assertEqual(fills(self.engine), [(0x30, 10)])
        self.assertEqual(self.engine.dropped, 0)

    def test_ask_above_window(self):
        self.delta(lm.ASK, 63, 80)
        self.insert(lm.ASK, 63, 25, 0x31)
        self.insert(lm.ASK, 40, 5, 0x32)
        self.trade(lm.ASK, BASE + 70, 100)
        self.assertEqual(fills(self.engine), [(0x32, 5), (0x31, 25)])

    def test_far_edge_dropped(self):
        self.insert(lm.BID, 63, 10, 0x33)
        self.insert(lm.ASK, 0, 10, 0x34)
        self.trade(lm.BID, BASE + 64, 100)
        self.trade(lm.ASK, BASE - 1, 100)
        self.delta(lm.BID, 64, 5)
        self.assertEqual(fills(self.engine), [])
        self.assertEqual(self.engine.dropped, 3)
        self.assertEqual(self.engine.events[0], 5)

    def test_order_outside_window(self):
        self.insert(lm.ASK, 64, 10, 0x35)
        self.cancel(lm.BID, -1, 0x35)
        rejects = [lm.decode_fill(record) for record in self.engine.records[0]]
        self.assertEqual([(r["type"], r["reason"], r["price"]) for r in rejects],
                         [(lm.OUT_REJECT, lm.REASON_WINDOW, 0)] * 2)
        self.assertFalse(self.engine.busy(0x35))


class EmptyQueue(BookTest):
    # DR-13: a level with only historical size has no queue, even with slot 0 busy
    def test_history_only_level(self):
        self.insert(lm.BID, 3, 7, 0x000)
        self.delta(lm.BID, 10, 40)
        self.insert(lm.BID, 10, 12, 0x140)
        self.trade(lm.BID, BASE + 3, 100)
        self.assertEqual(fills(self.engine), [(0x140, 12), (0x000, 7)])


class HistoryBetweenOrders(BookTest):
    # DR-14: shadow orders queue together behind H, later history joins behind them
    def test_buy_of_130(self):
        self.delta(lm.ASK, 12, 100)
        self.insert(lm.ASK, 12, 10, 0x41)
        self.delta(lm.ASK, 12, 150)
        self.insert(lm.ASK, 12, 10, 0x42)
        self.trade(lm.ASK, BASE + 12, 130)
        self.assertEqual(fills(self.engine), [(0x41, 10), (0x42, 10)])
        self.assertEqual(self.level(lm.ASK, 12), (150, 0, 0))


class EarlyStop(BookTest):
    def build(self):
        for index in range(40):
            self.insert(lm.ASK, 8 + index, 24 if index == 0 else 3, 0x100 + index)

    def test_spent_at_first_level(self):
        self.build()
        self.trade(lm.ASK, BASE + 63, 2)
        self.assertEqual(fills(self.engine), [(0x100, 2)])
        self.assertEqual(self.level(lm.ASK, 8)[2], 22)
        self.assertEqual(self.engine.shadow_levels(0, lm.ASK), list(range(8, 48)))

    def test_spent_at_second_level(self):
        self.build()
        self.trade(lm.ASK, BASE + 63, 25)
        self.assertEqual(fills(self.engine), [(0x100, 24), (0x101, 1)])
        self.assertFalse(self.engine.busy(0x100))
        self.assertEqual(self.engine.shadow_levels(0, lm.ASK), list(range(9, 48)))


class SameLevel(BookTest):
    # small trades on one level take its orders in queue order, across the head's end
    def test_queue_order(self):
        self.insert(lm.ASK, 30, 3, 0x51)
        self.insert(lm.ASK, 30, 300, 0x52)
        for price in (BASE + 30, BASE + 31, BASE + 63):
            self.trade(lm.ASK, price, 2)
        self.assertEqual(fills(self.engine), [(0x51, 2), (0x51, 1), (0x52, 1), (0x52, 2)])
        self.assertEqual(self.level(lm.ASK, 30), (0, 0, 297))



def words(first, last):
    return list(range(first, last + 4, 4))


def state(engine):
    return (list(engine.symbol), list(engine.valid), list(engine.base), list(engine.events),
            list(engine.fills), engine.dropped, engine.unmapped)


class RegisterMap(unittest.TestCase):
    def setUp(self):
        self.engine = lm.Engine()

    def test_holes_at_eight_lanes(self):
        holes = (words(0x010, 0x0FC) + words(0x140, 0x17C) + words(0x1C0, 0x1FC)
                 + words(0x240, 0x27C) + words(0x2C0, 0xFFC))
        self.assertEqual(self.engine.hole_addresses(), holes)
        self.assertEqual(len(self.engine.register_addresses()), 4 + 4 * 16)

    def test_holes_at_five_lanes(self):
        narrow = lm.Engine(5)
        holes = (words(0x010, 0x0FC) + words(0x128, 0x17C) + words(0x1A8, 0x1FC)
                 + words(0x228, 0x27C) + words(0x2A8, 0xFFC))
        self.assertEqual(narrow.hole_addresses(), holes)
        self.assertEqual(len(narrow.register_addresses()), 4 + 4 * 10)

    def test_response_by_direction(self):
        writable = words(0x100, 0x13C) + words(0x180, 0x1BC)
        read_only = words(0x000, 0x00C) + words(0x200, 0x23C) + words(0x280, 0x2BC)
        for address in range(0, 0x1000, 4):
            read = lm.OKAY if address in writable + read_only else lm.ERROR
            write = lm.OKAY if address in writable else lm.ERROR
            self.assertEqual(self.engine.response(address), read, hex(address))
            self.assertEqual(self.engine.response(address, write=True), write, hex(address))

    def test_size_alignment_and_idle(self):
        self.assertEqual(self.engine.response(0x180, True, size=1), lm.ERROR)
        self.assertEqual(self.engine.response(0x004, size=3), lm.ERROR)
        self.assertEqual(self.engine.response(0x102), lm.ERROR)
        self.assertEqual(self.engine.response(0x140, True, trans=lm.TRANS_IDLE), lm.OKAY)
        self.assertEqual(self.engine.response(0x000, True, trans=lm.TRANS_BUSY), lm.OKAY)
        self.assertEqual(self.engine.response(0x140, trans=lm.TRANS_SEQ), lm.ERROR)
        with self.assertRaises(ValueError):
            self.engine.register(0x1000)

    def test_slots_follow_lanes(self):
        narrow = lm.Engine(5)
        self.assertEqual(self.engine.response(0x13C, write=True), lm.OKAY)
        self.assertEqual(self.engine.response(0x140), lm.ERROR)
        self.assertEqual(narrow.response(0x128), lm.ERROR)
        self.assertEqual(narrow.response(0x124, write=True), lm.OKAY)

    def test_refused_write_changes_nothing(self):
        for slot in range(16):
            self.engine.write(lm.ADDRESS_MAP + 4 * slot, 1 << 31 | 0x100 + slot)
            self.engine.write(lm.ADDRESS_BASE + 4 * slot, 5000 + slot)
        self.engine.step(replay=lm.replay_record(lm.REPLAY_DELTA, 0x100, lm.BID, 5010, 3))
        self.engine.step(replay=lm.replay_record(lm.REPLAY_DELTA, 0x7777, lm.BID, 5010, 3))
        before = state(self.engine)
        values = [self.engine.read(address) for address in self.engine.register_addresses()]
        refused = self.engine.hole_addresses() + words(0x000, 0x00C) + words(0x200, 0x23C) + words(0x280, 0x2BC)
        for address in refused:
            self.assertEqual(self.engine.write(address, 0x80000000 | address), lm.ERROR, hex(address))
        self.assertEqual(self.engine.write(0x182, 1), lm.ERROR)
        self.assertEqual(self.engine.write(0x184, 1, size=0), lm.ERROR)
        self.assertEqual(state(self.engine), before)
        self.assertEqual([self.engine.read(address) for address in self.engine.register_addresses()], values)

    def test_accepted_write(self):
        self.assertEqual(self.engine.write(0x13C, 0xFFFF1234), lm.OKAY)
        self.assertEqual(self.engine.read(0x13C), 0x80001234)
        self.assertEqual(self.engine.write(0x1BC, 0xFFFFFFFF), lm.OKAY)
        self.assertEqual(self.engine.read(0x1BC), 0xFFFFFFFF)


if __name__ == "__main__":
    unittest.main()
