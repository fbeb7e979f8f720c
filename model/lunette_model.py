#!/usr/bin/env python3
"""Lunette-LL reference model"""

import argparse
import collections
import sys

SEQ_MOD = 4096
RETRY_DEPTH = 1024
VNA_POOL = 512
VNA_TOTAL_MOD = 1024
VN_TOTAL_MOD = 32
CLASSES = 6
RETRY_TIMER = 128
SILENCE_CYCLES = 8
DOWN_CYCLES = 128
ACK_VNA_FORCE = 64
CREDIT_VN_FORCE = 32

VN0, VN1, VNA, NULL_VN = 0, 1, 2, 3

INIT, RETRY_REQ, RETRY_ACK, ACK_VNA, CREDIT_VN0, CREDIT_VN1 = range(6)

CRC8_POLY, CRC8_INIT = 0x07, 0xFF
CRC16_POLY, CRC16_INIT = 0x1021, 0xFFFF


# CRC functions

def crc_bits(value, length, poly, width, init):
    """CRC of the `length` low bits of `value`, most significant bit first."""
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    crc = init
    for position in range(length - 1, -1, -1):
        bit = (value >> position) & 1
        feedback = ((crc & top) != 0) ^ bit
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc8(value, length):
    return crc_bits(value, length, CRC8_POLY, 8, CRC8_INIT)


def crc16(value, length):
    return crc_bits(value, length, CRC16_POLY, 16, CRC16_INIT)


def crc8_payload(payload):
    return crc8(payload, 72)


def crc16_pair(first, second):
    return crc16((first << 72) | second, 144)


def control_crc16(payload):
    """CRC-16 over payload bits 71:64 followed by bits 47:0."""
    header = (payload >> 64) & 0xFF
    fields = payload & ((1 << 48) - 1)
    return crc16((header << 48) | fields, 56)


def bytes_to_int(data):
    return int.from_bytes(data, "big"), 8 * len(data)


# Flit encode and decode

def protocol_payload(vn, message_class, body, ack=False, vcr=False):
    header = (int(ack) << 6) | (int(vcr) << 5) | (vn << 3) | message_class
    return (header << 64) | (body & ((1 << 64) - 1))


def null_payload():
    return NULL_VN << 67


def control_payload(kind, fields):
    payload = (1 << 71) | (kind << 68) | (fields & ((1 << 48) - 1))
    return payload | (control_crc16(payload) << 48)


def flit8(payload):
    """80-bit flit in the 8-bit CRC mode."""
    return (crc8_payload(payload) << 72) | payload


def pair16(first, second):
    """Two 80-bit flits of one pair in the 16-bit rolling mode."""
    crc = crc16_pair(first, second)
    return ((crc >> 8) << 72) | first, ((crc & 0xFF) << 72) | second


def init_fields(seen, kept, crc16_mode=False, width=0, answer=False):
    return (int(seen) << 47) | (int(kept) << 46) | (int(crc16_mode) << 45) | (width << 43) | (int(answer) << 42)


def ack_vna_fields(position, ack_through, vna_total):
    return (position << 36) | (ack_through << 24) | vna_total


def credit_vn_fields(totals):
    fields = 0
    for message_class, total in enumerate(totals):
        fields |= (total % VN_TOTAL_MOD) << (5 * message_class)
    return fields


def decode(flit):
    """Decode an 80-bit flit in the 8-bit mode. Returns None on a receive error."""
    payload = flit & ((1 << 72) - 1)
    if (flit >> 72) != crc8_payload(payload):
        return None
    if payload >> 71:
        kind = (payload >> 68) & 7
        if kind > CREDIT_VN1 or (payload >> 64) & 0xF:
            return None
        if (payload >> 48) & 0xFFFF != control_crc16(payload):
            return None
        fields = payload & ((1 << 48) - 1)
        return {"ctl": True, "kind": kind, "fields": fields}
    vn = (payload >> 67) & 3
    message_class = (payload >> 64) & 7
    if vn == NULL_VN:
        return {"ctl": False, "null": True}
    if message_class >= CLASSES:
        return None
    return {
        "ctl": False,
        "null": False,
        "ack": bool((payload >> 70) & 1),
        "vcr": bool((payload >> 69) & 1),
        "vn": vn,
        "class": message_class,
        "body": payload & ((1 << 64) - 1),
        "payload": payload,
    }


# One link end at transaction level, one slot per step

class LinkEnd:
    def __init__(self, name, vn_depth=8, tx_queue_depth=4):
        self.name = name
        self.vn_depth = vn_depth
        self.tx_queue_depth = tx_queue_depth
        self.events = collections.Counter()
        self.link_reset()

    # resets and link control

    def link_reset(self):
        self.kept = False
        self.link = "down"
        self.down_left = DOWN_CYCLES
        self.round_reset()
        self.reset_state()

    def commit(self, bist=False):
        if bist:
            self.kept = False
        self.leave_up()
        self.link = "down"
        self.down_left = DOWN_CYCLES

    def round_reset(self):
        self.seen = False
        self.seen_rcvd = False
        self.seen_sent = False
        self.kept_sent = self.kept
        self.partner_kept = False
        self.answer_due = False
        self.silent_cycles = 0

    def reset_state(self):
        self.tx_seq = 0
        self.ack_ptr = 0
        self.retry = {}
        self.tx_queue = collections.deque()
        self.replay_due = None
        self.replay_ptr = None
        self.req_due = False
        self.acks_owed = 0
        self.vcr_owed = 0
        self.totals_due = False
        self.vna_released = 0
        self.vn_released = [[0] * CLASSES for _ in range(2)]
        self.vn_sent = [[0] * CLASSES for _ in range(2)]
        self.vn_due = [False, False]
        self.vn_age = [0, 0]
        self.vna_credit = VNA_POOL
        self.vna_received = 0
        self.vn_credit = [[self.vn_depth] * CLASSES for _ in range(2)]
        self.vn_received = [[0] * CLASSES for _ in range(2)]
        self.rx_exp = 0
        self.discard = False
        self.waiting = False
        self.timer = 0
        self.pool = [collections.deque() for _ in range(CLASSES)]
        self.queues = [[collections.deque() for _ in range(CLASSES)] for _ in range(2)]

    def leave_up(self):
        self.replay_due = None
        self.replay_ptr = None
        self.req_due = False
        self.waiting = False
        self.discard = False
        self.answer_due = False

    def start_init(self):
        self.link = "init"
        self.round_reset()

    def go_up(self):
        if not (self.kept_sent and self.partner_kept):
            self.reset_state()
            self.events["state_lost"] += 1
        self.kept = True
        self.link = "up"
        self.discard = True
        self.req_due = True
        self.waiting = False
        self.answer_due = False

    # protocol layer, transmit

    def credit_available(self, vn, message_class):
        if vn == VNA:
            return self.vna_credit > 0
        return self.vn_credit[vn][message_class] > 0

    def can_accept(self):
        outstanding = (self.tx_seq - self.ack_ptr) % SEQ_MOD + len(self.tx_queue)
        return (self.link == "up" and self.replay_due is None and self.replay_ptr is None
                and len(self.tx_queue) < self.tx_queue_depth
                and outstanding < RETRY_DEPTH)

    def send(self, vn, message_class, body):
        """Accept one flit from the protocol layer and charge its credit."""
        assert self.can_accept() and self.credit_available(vn, message_class)
        if vn == VNA:
            self.vna_credit -= 1
        else:
            self.vn_credit[vn][message_class] -= 1
        self.tx_queue.append((vn, message_class, body))

    # transmit, one slot

    def transmit(self):
        """Next 80-bit flit, or None while phy_tx_valid is low."""
        if self.link == "down":
            self.down_left -= 1
            if self.down_left <= 0:
                self.start_init()
            return None

        if self.link == "init":
            payload = control_payload(INIT, init_fields(self.seen, self.kept_sent))
            if self.seen:
                self.seen_sent = True
                if self.seen_rcvd:
                    self.go_up()
            return flit8(payload)

        self.tick_timer()

        if self.replay_ptr is not None:
            entry = self.retry[self.replay_ptr % RETRY_DEPTH]
            self.replay_ptr = (self.replay_ptr + 1) % SEQ_MOD
            if self.replay_ptr == self.tx_seq:
                self.replay_ptr = None
            return flit8(entry)

        if self.answer_due:
            self.answer_due = False
            return flit8(control_payload(INIT, init_fields(True, self.kept_sent, answer=True)))

        if self.req_due:
            self.req_due = False
            self.waiting = True
            self.timer = 0
            self.events["retry_req_sent"] += 1
            return flit8(control_payload(RETRY_REQ, self.rx_exp))

        if self.replay_due is not None:
            start = self.replay_due
            self.replay_due = None
            if start != self.tx_seq:
                self.replay_ptr = start
            self.events["replays"] += 1
            return flit8(control_payload(RETRY_ACK, start))

        owed = self.acks_owed or self.vcr_owed or self.totals_due
        forced = max(self.acks_owed, self.vcr_owed) >= ACK_VNA_FORCE or self.totals_due
        if owed and (forced or not self.tx_queue):
            return flit8(self.ack_vna())

        for vn in (VN0, VN1):
            changed = self.vn_released[vn] != self.vn_sent[vn]
            self.vn_age[vn] = self.vn_age[vn] + 1 if changed else 0
        for vn in (VN0, VN1):
            changed = self.vn_released[vn] != self.vn_sent[vn]
            forced = self.vn_due[vn] or self.vn_age[vn] >= CREDIT_VN_FORCE
            if (changed or self.vn_due[vn]) and (forced or not self.tx_queue):
                self.vn_sent[vn] = list(self.vn_released[vn])
                self.vn_due[vn] = False
                self.vn_age[vn] = 0
                kind = CREDIT_VN0 if vn == VN0 else CREDIT_VN1
                return flit8(control_payload(kind, credit_vn_fields(self.vn_sent[vn])))

        if self.tx_queue:
            return flit8(self.new_protocol_flit())

        return flit8(null_payload())

    def ack_vna(self):
        self.acks_owed = 0
        self.vcr_owed = 0
        self.totals_due = False
        return control_payload(ACK_VNA, ack_vna_fields(self.tx_seq, self.rx_exp, self.vna_released))

    def new_protocol_flit(self):
        vn, message_class, body = self.tx_queue.popleft()
        ack = self.acks_owed > 0
        vcr = self.vcr_owed > 0
        self.acks_owed -= int(ack)
        self.vcr_owed -= int(vcr)
        payload = protocol_payload(vn, message_class, body, ack, vcr)
        assert (self.tx_seq - self.ack_ptr) % SEQ_MOD < RETRY_DEPTH
        self.retry[self.tx_seq % RETRY_DEPTH] = payload
        self.tx_seq = (self.tx_seq + 1) % SEQ_MOD
        return payload

    def tick_timer(self):
        if self.discard and self.waiting:
            self.timer += 1
            if self.timer >= RETRY_TIMER:
                self.waiting = False
                self.req_due = True

    # receive, one slot

    def receive(self, flit):
        """Take one slot from the partner; None means phy_rx_valid was low."""
        if flit is None:
            self.silent_cycles += 1
            if self.link == "up" and self.silent_cycles >= SILENCE_CYCLES:
                self.events["link_lost"] += 1
                self.leave_up()
                self.start_init()
            return
        self.silent_cycles = 0

        if self.link == "down":
            return

        decoded = decode(flit)
        if self.link == "init":
            if decoded and decoded["ctl"] and decoded["kind"] == INIT:
                self.take_init(decoded["fields"])
            return

        if decoded is None:
            self.events["crc_errors"] += 1
            if not self.discard:
                self.open_window()
            return

        if decoded["ctl"]:
            self.take_control(decoded["kind"], decoded["fields"])
        elif not decoded["null"] and not self.discard:
            self.take_protocol(decoded)

    def take_init(self, fields):
        seen = bool((fields >> 47) & 1)
        self.seen = True
        self.partner_kept = bool((fields >> 46) & 1)
        if seen:
            self.seen_rcvd = True
        if self.seen_rcvd and self.seen_sent:
            self.go_up()

    def open_window(self):
        self.discard = True
        self.req_due = True
        self.waiting = False

    def take_control(self, kind, fields):
        if kind == INIT:
            if not (fields >> 47) & 1:
                self.leave_up()
                self.start_init()
                self.take_init(fields)
            elif not (fields >> 42) & 1:
                self.answer_due = True
            return

        if kind == RETRY_REQ:
            start = fields & 0xFFF
            if (start - self.ack_ptr) % SEQ_MOD <= (self.tx_seq - self.ack_ptr) % SEQ_MOD:
                self.replay_due = start
                self.replay_ptr = None
                # Send the running totals again after the replay, since the
                # control flit that carried them may be the one that was lost.
                self.totals_due = True
                self.vn_due = [True, True]
            else:
                self.events["bad_retry"] += 1
            return

        if kind == RETRY_ACK:
            start = fields & 0xFFF
            if self.discard:
                if start == self.rx_exp:
                    self.discard = False
                    self.waiting = False
                    self.req_due = False
            elif start != self.rx_exp:
                self.events["crc_errors"] += 1
                self.open_window()
            return

        if self.discard:
            return

        if kind == ACK_VNA:
            position = (fields >> 36) & 0xFFF
            ack_through = (fields >> 24) & 0xFFF
            vna_total = fields & 0x3FF
            if position != self.rx_exp:
                return
            advance = (ack_through - self.ack_ptr) % SEQ_MOD
            assert advance <= (self.tx_seq - self.ack_ptr) % SEQ_MOD, "ACK_VNA past tx_seq"
            self.ack_ptr = ack_through
            delta = (vna_total - self.vna_received) % VNA_TOTAL_MOD
            self.vna_received = vna_total
            self.vna_credit += delta
            assert self.vna_credit <= VNA_POOL, "VNA credit counter overflow"
            return

        vn = VN0 if kind == CREDIT_VN0 else VN1
        for message_class in range(CLASSES):
            total = (fields >> (5 * message_class)) & 0x1F
            delta = (total - self.vn_received[vn][message_class]) % VN_TOTAL_MOD
            self.vn_received[vn][message_class] = total
            self.vn_credit[vn][message_class] += delta
            assert self.vn_credit[vn][message_class] <= self.vn_depth, "VN credit counter overflow"

    def take_protocol(self, flit):
        self.rx_exp = (self.rx_exp + 1) % SEQ_MOD
        self.acks_owed += 1
        if flit["ack"]:
            assert self.ack_ptr != self.tx_seq, "ack increment past tx_seq"
            self.ack_ptr = (self.ack_ptr + 1) % SEQ_MOD
        if flit["vcr"]:
            self.vna_received = (self.vna_received + 1) % VNA_TOTAL_MOD
            self.vna_credit += 1
            assert self.vna_credit <= VNA_POOL, "VNA credit counter overflow"
        stored = protocol_payload(flit["vn"], flit["class"], flit["body"])
        if flit["vn"] == VNA:
            self.pool[flit["class"]].append(stored)
            assert self.pool_count() <= VNA_POOL, "VNA pool overflow"
        else:
            queue = self.queues[flit["vn"]][flit["class"]]
            queue.append(stored)
            assert len(queue) <= self.vn_depth, "VN queue overflow"

    def pool_count(self):
        return sum(len(queue) for queue in self.pool)

    # protocol layer, receive

    def deliver(self, ready, slots=4):
        """Deliver up to `slots` stored flits of the classes in `ready`."""
        delivered = []
        sources = [(VNA, c) for c in range(CLASSES)] + [(vn, c) for vn in (VN0, VN1) for c in range(CLASSES)]
        while len(delivered) < slots:
            moved = False
            for vn, message_class in sources:
                if len(delivered) >= slots or message_class not in ready:
                    continue
                queue = self.pool[message_class] if vn == VNA else self.queues[vn][message_class]
                if queue:
                    delivered.append(queue.popleft())
                    self.release(vn, message_class)
                    moved = True
            if not moved:
                break
        return delivered

    def release(self, vn, message_class):
        if vn == VNA:
            self.vcr_owed += 1
            self.vna_released = (self.vna_released + 1) % VNA_TOTAL_MOD
        else:
            self.vn_released[vn][message_class] = (self.vn_released[vn][message_class] + 1) % VN_TOTAL_MOD

    def quiet(self):
        return (self.link == "up" and not self.discard and self.replay_ptr is None
                and self.replay_due is None and not self.req_due and not self.tx_queue
                and self.ack_ptr == self.tx_seq and self.acks_owed == 0 and self.vcr_owed == 0)


# Self-test against the check values of the specification

def self_test():
    checks = [
        ("CRC-8 of ASCII 123456789", crc8(*bytes_to_int(b"123456789")), 0xFB),
        ("CRC-16 of ASCII 123456789", crc16(*bytes_to_int(b"123456789")), 0x29B1),
        ("CRC-8 of the zero payload", crc8_payload(0), 0x0F),
        ("CRC-8 of 0x12_3456_789A_BCDE_F012", crc8_payload(0x123456789ABCDEF012), 0xCA),
        ("CRC-8 of 0xFE_DCBA_9876_5432_10AB", crc8_payload(0xFEDCBA9876543210AB), 0x26),
        ("CRC-16 of the pair", crc16_pair(0x123456789ABCDEF012, 0xFEDCBA9876543210AB), 0xF211),
        ("CRC-16 of two zero payloads", crc16_pair(0, 0), 0x45AB),
    ]
    failed = 0
    for name, result, expected in checks:
        status = "ok" if result == expected else "MISMATCH"
        failed += result != expected
        print(f"{status:8} {name}: 0x{result:X} (expected 0x{expected:X})")

    # round trip of every flit kind through encode and decode
    payloads = [
        protocol_payload(VNA, 3, 0x0123456789ABCDEF, ack=True),
        null_payload(),
        control_payload(RETRY_REQ, 0xABC),
        control_payload(ACK_VNA, ack_vna_fields(5, 6, 7)),
    ]
    for payload in payloads:
        flit = flit8(payload)
        ok = decode(flit) is not None and decode(flit ^ (1 << 17)) is None
        failed += not ok
        print(f"{'ok' if ok else 'MISMATCH':8} decode of payload 0x{payload:018X}")

    # a control flit whose ctl bit was flipped from a protocol flit fails
    forged = protocol_payload(VN0, 1, 0x1234) | (1 << 71)
    ok = decode(flit8(forged)) is None
    failed += not ok
    print(f"{'ok' if ok else 'MISMATCH':8} protocol flit with ctl flipped is rejected")

    print(f"{len(checks) + len(payloads) + 1 - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Lunette-LL reference model")
    parser.add_argument("--self-test", action="store_true", help="check the CRC check values and flit coding")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()
    sys.exit(2)


if __name__ == "__main__":
    main()
