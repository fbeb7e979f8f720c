#!/usr/bin/env python3
"""Lunette-LL reference model tests"""

import collections
import random
import sys
import traceback

import lunette_model as model

FLIGHT = 12
VN_DEPTH = 8


class Link:
    def __init__(self, seed, error_rate=0.0):
        self.random = random.Random(seed)
        self.error_rate = error_rate
        self.ends = [model.LinkEnd("A", VN_DEPTH), model.LinkEnd("B", VN_DEPTH)]
        self.wires = [collections.deque([None] * FLIGHT) for _ in self.ends]
        self.sent = [collections.defaultdict(list) for _ in self.ends]
        self.received = [collections.defaultdict(list) for _ in self.ends]
        self.counter = [0, 0]
        self.corrupted = 0

    def offer(self, index):
        end = self.ends[index]
        if not end.can_accept():
            return
        vn = self.random.choice([model.VNA, model.VNA, model.VN0, model.VN1])
        message_class = self.random.randrange(model.CLASSES)
        if not end.credit_available(vn, message_class):
            return
        body = (index << 63) | self.counter[index]
        self.counter[index] += 1
        end.send(vn, message_class, body)
        self.sent[index][(vn, message_class)].append(body)

    def step(self, traffic=0.0, errors=True, ready_rate=0.8):
        for index, end in enumerate(self.ends):
            if self.random.random() < traffic:
                self.offer(index)
            flit = end.transmit()
            if flit is not None and errors and self.random.random() < self.error_rate:
                flit ^= 1 << self.random.randrange(80)
                self.corrupted += 1
            self.wires[index].append(flit)
        for index, end in enumerate(self.ends):
            end.receive(self.wires[1 - index].popleft())
            ready = {c for c in range(model.CLASSES) if self.random.random() < ready_rate}
            for payload in end.deliver(ready, slots=1):
                vn = (payload >> 67) & 3
                message_class = (payload >> 64) & 7
                self.received[index][(vn, message_class)].append(payload & ((1 << 64) - 1))

    def run(self, steps, **options):
        for _ in range(steps):
            self.step(**options)

    def settle(self, limit=20000):
        for _ in range(limit):
            self.step(traffic=0.0, errors=False, ready_rate=1.0)
            if all(end.quiet() for end in self.ends) and all(
                    flit is None or model.decode(flit) is not None for wire in self.wires for flit in wire):
                if self.idle_wires():
                    return True
        return False

    def idle_wires(self):
        for wire in self.wires:
            for flit in wire:
                decoded = model.decode(flit) if flit is not None else None
                if decoded is None or decoded["ctl"] or not decoded["null"]:
                    return False
        return True

    def check_exactly_once(self):
        for index in range(2):
            for stream, bodies in self.sent[index].items():
                got = self.received[1 - index].get(stream, [])
                assert got == bodies, f"stream {stream} from end {index}: sent {len(bodies)}, got {len(got)}"
            extra = set(self.received[1 - index]) - set(self.sent[index])
            assert not extra, f"streams never sent: {extra}"

    def check_in_order(self):
        for index in range(2):
            for stream, bodies in self.received[index].items():
                assert bodies == sorted(bodies), f"stream {stream} at end {index} out of order"
                assert len(bodies) == len(set(bodies)), f"stream {stream} at end {index} has duplicates"

    def check_credits_full(self):
        for end in self.ends:
            assert end.vna_credit == model.VNA_POOL, f"{end.name} VNA credit {end.vna_credit}"
            for vn in (model.VN0, model.VN1):
                assert end.vn_credit[vn] == [VN_DEPTH] * model.CLASSES, f"{end.name} VN{vn} credit {end.vn_credit[vn]}"


def bring_up(link):
    link.run(400, errors=False)
    assert all(end.link == "up" for end in link.ends), "link did not come up"


# Tests

def test_check_values():
    assert model.self_test()


def test_clean_traffic():
    link = Link(seed=1)
    bring_up(link)
    link.run(5000, traffic=0.7, errors=False)
    assert link.settle(), "link did not settle"
    link.check_exactly_once()
    link.check_credits_full()


def test_light_corruption():
    link = Link(seed=2, error_rate=0.01)
    bring_up(link)
    link.run(20000, traffic=0.8)
    assert link.settle(), "link did not settle"
    link.check_exactly_once()
    link.check_credits_full()
    assert link.corrupted > 0


def test_heavy_corruption():
    link = Link(seed=3, error_rate=0.08)
    bring_up(link)
    link.run(20000, traffic=0.9)
    assert link.settle(), "link did not settle"
    link.check_exactly_once()
    link.check_credits_full()


def test_backpressure_with_corruption():
    link = Link(seed=4, error_rate=0.02)
    bring_up(link)
    link.run(15000, traffic=1.0, ready_rate=0.15)
    assert link.settle(), "link did not settle"
    link.check_exactly_once()
    link.check_credits_full()


def test_commit_keeps_state():
    link = Link(seed=5, error_rate=0.01)
    bring_up(link)
    link.run(3000, traffic=0.8)
    lost_before = [end.events["state_lost"] for end in link.ends]
    link.ends[0].commit()
    link.run(3000, traffic=0.8)
    assert link.settle(), "link did not settle"
    assert [end.events["state_lost"] for end in link.ends] == lost_before, "state lost on a commit"
    link.check_exactly_once()
    link.check_credits_full()


def test_link_reset_loses_state_on_both_ends():
    link = Link(seed=6, error_rate=0.005)
    bring_up(link)
    link.run(3000, traffic=0.9, ready_rate=0.1)
    assert link.ends[1].pool_count() > 0, "pool empty at the reset"
    lost_before = [end.events["state_lost"] for end in link.ends]
    delivered_before = sum(len(bodies) for bodies in link.received[1].values())
    first_new_body = link.counter[0]
    link.ends[1].link_reset()
    link.run(3000, traffic=0.8)
    assert link.settle(), "link did not settle"
    delivered = [body for bodies in link.received[1].values() for body in bodies]
    stale = sum(1 for body in delivered if body < first_new_body) - delivered_before
    assert stale == 0, f"{stale} flits from before the reset delivered after it"
    lost_after = [end.events["state_lost"] for end in link.ends]
    assert lost_after == [count + 1 for count in lost_before], f"state_lost {lost_before} -> {lost_after}"
    link.check_in_order()
    link.check_credits_full()


def test_lost_ack_vna_is_replaced():
    link = Link(seed=7)
    bring_up(link)
    link.ends[0].send(model.VNA, 2, 42)
    link.sent[0][(model.VNA, 2)].append(42)
    # Corrupt the first ACK_VNA that B sends, with no later traffic.
    for _ in range(200):
        link.step(errors=False)
        wire = link.wires[1]
        decoded = model.decode(wire[-1]) if wire[-1] is not None else None
        if decoded and decoded["ctl"] and decoded["kind"] == model.ACK_VNA:
            wire[-1] ^= 1
            break
    else:
        raise AssertionError("no ACK_VNA seen")
    assert link.settle(), "link did not settle after a lost ACK_VNA"
    link.check_exactly_once()
    link.check_credits_full()


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAIL {test.__name__}", flush=True)
        else:
            passed += 1
            print(f"pass {test.__name__}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
