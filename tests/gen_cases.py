#!/usr/bin/env python3
"""Testbench cases of the LLC slice"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from llc_ref import (  # noqa: E402
    ERR_FENCE_LIMIT, ERR_FILL, ERR_FILL_TAG, ERR_REQ_CREDIT, ERR_REQ_OP, ERR_REQ_PIPE, F_ERR, F_FORCE,
    F_MEASURE, F_NOACK, F_NOCREDIT, M32, REG_ERR_ADDR_HI, REG_ERR_ADDR_LO, REG_ERR_ENABLE, REG_ERR_INFO,
    REG_ERR_STATUS, REG_FLUSH, REG_WAY_MASK0, REG_WAY_MASK1, Program, half_line)

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
GENERATOR = "tests/gen_cases.py"
WAY_MASK = [REG_WAY_MASK0, REG_WAY_MASK1]

# The crossbar sends a request with this flag only while xbar_link_up is 0.
F_LINKDOWN = 0x80

# core cycles after a way-mask write before every request uses the new mask
MASK_SETTLE = 60

# open epochs per requester, as the slice is built
EPOCHS = 1

# request-buffer entries per pipe
ENTRIES = 8

# entries of each pipe's share of the memory queue
MEMORY_QUEUE = 6

# miss-table entries, reads that can wait on one fill, and write-back slots of each pipe
MISS_ENTRIES = 8
MISS_WAITERS = 4
BEAT_SLOTS = 4

# core cycles from the command of a core reset to the link's rise, with margin
LINK_UP = 90

# core resets during writes, each one cycle later against the writes than the last
RESET_TRIALS = 6


def line(pipe, set_index, tag):
    return half_line(pipe, set_index, tag, 0)


def other_half(h):
    return h ^ 1


def spread_line(pipe, upper):
    """Half-line that differs from its neighbours only in addr[24:19], with addr[18:7] fixed."""
    return (0x2C5 << 20) | (upper << 14) | (0xA5C << 2) | (pipe << 1)


def set_mask(p, pipe, mask):
    p.ahb_write(WAY_MASK[pipe], mask)
    p.ahb_read(WAY_MASK[pipe], mask, 0xFF)
    p.delay(MASK_SETTLE)


def expect_error(p, bit, ident=None, h=None, timeout=40):
    """Wait for one error bit, check what was captured, then clear it."""
    p.ahb_poll(REG_ERR_STATUS, 1 << bit, 1 << bit, timeout=timeout)
    info = (1 << 31) | (bit << 8)
    mask = (1 << 31) | (7 << 8)
    if ident is not None:
        info |= ident
        mask |= 0x3F
    p.ahb_read(REG_ERR_INFO, info, mask)
    if h is not None:
        address = h << 5
        p.ahb_read(REG_ERR_ADDR_LO, address & 0xFFFFFFE0, M32)
        p.ahb_read(REG_ERR_ADDR_HI, address >> 32, 0xFF)
    p.check_irq(1)
    p.ahb_write(REG_ERR_STATUS, 1 << bit)
    p.ahb_read(REG_ERR_STATUS, 0, 0x3F)
    p.ahb_read(REG_ERR_INFO, 0, M32)
    p.check_irq(0)


def basic():
    p = Program("basic", 0x10000)
    p.mem_cfg(100, 2, 12)

    p.phase("read misses")
    reads = []
    for k in range(12):
        for pipe in (0, 1):
            h = half_line(pipe, (k * 5) % 64, 0x1000 + k, k % 2)
            reads.append(h)
            p.read(h, ident=k % 8)
    p.wait_idle()

    p.phase("read hits")
    for k, h in enumerate(reads):
        p.read(h, ident=(k + 3) % 8)
    p.wait_idle()

    p.phase("write misses")
    written = []
    masks = [M32, M32, M32, M32, 0x0000FFFF, 0xF0F0F0F0, 0x00000001, 0x80000000]
    for k in range(8):
        for pipe in (0, 1):
            h = half_line(pipe, 20 + k, 0x2000 + k, k % 2)
            written.append(h)
            p.write(h, masks[k], ident=10 + k)
    p.wait_idle()

    p.phase("write hits")
    for k, h in enumerate(reads[:12]):
        p.write(h, (0x00FF00FF << (k % 8)) & M32, ident=20 + k % 4)
    p.wait_idle()

    p.phase("read after write")
    for h in written + reads[:12]:
        p.read(h, ident=30)
        p.read(other_half(h), ident=31)
    p.wait_idle()

    p.phase("forwarding")
    for pipe in (0, 1):
        a = half_line(pipe, 33, 0x3000, 0)
        p.write(a, 0x0000FFFF, ident=1)
        p.write(a, 0x00FFFF00, ident=2)
        p.read(a, ident=3)
        for distance in range(4):
            b = half_line(pipe, 34 + distance, 0x3100 + distance, 1)
            p.write(b, 0x0F0F0F0F, ident=4)
            p.read(b, ident=5, gap=distance)
        c = half_line(pipe, 38, 0x3200, 0)
        p.write(c, M32, ident=6)
        p.write(other_half(c), 0xFFFF0000, ident=6)
        p.read(c, ident=7)
        p.read(other_half(c), ident=7)
    p.wait_idle()

    p.phase("dirty eviction")
    evicted = []
    for k in range(12):
        for pipe in (0, 1):
            h = half_line(pipe, 40 + pipe, 0x4000 + k, k % 2)
            evicted.append(h)
            p.write(h, M32 if pipe == 0 else 0x3C3C3C3C, ident=8 + k % 4)
    p.wait_idle()
    for h in evicted:
        p.read(h, ident=12)
    p.wait_idle()

    p.phase("zero mask write")
    for pipe in (0, 1):
        fresh = half_line(pipe, 44, 0x4400, 0)
        p.write(fresh, 0, ident=13)
        p.write(reads[pipe], 0, ident=13)
        p.read(fresh, ident=14)
        p.read(reads[pipe], ident=14)
    p.wait_idle()

    p.phase("flush and compare")
    p.settle()
    p.flush()

    # With a one-way mask, two of these lines in one set would evict each other.
    p.phase("set hash")
    one_way = [0x01, 0x80]
    for pipe in (0, 1):
        set_mask(p, pipe, one_way[pipe])
    p.count_clear()
    for upper in range(64):
        for pipe in (0, 1):
            p.write(spread_line(pipe, upper), M32, ident=upper % 8)
    p.wait_idle(20)
    for upper in range(64):
        for pipe in (0, 1):
            p.read(spread_line(pipe, upper), ident=8 + upper % 8)
    p.wait_idle(20)
    p.check_quiet()
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)

    p.phase("reads after flush")
    for h in reads[:8] + written[:8]:
        p.read(h, ident=15)
    p.end()
    return p


def hazards():
    p = Program("hazards", 0x20000)
    p.mem_cfg(100, 4, 20)

    p.phase("R1 two reads")
    for gap in (1, 2):
        for pipe in (0, 1):
            a = half_line(pipe, 7 + gap, 0x5010 + gap, gap % 2)
            p.read(a, ident=1)
            p.read(half_line(pipe, 10, 0x5020 + gap, 0), ident=2)
            p.read(a, ident=3, gap=gap - 1)
            p.write(a, 0x00FF0000, ident=4, gap=gap - 1)
            p.read(a, ident=3)
    p.wait_idle()
    for pipe in (0, 1):
        a = half_line(pipe, 1, 0x5000, 0)
        p.read(a, ident=1)
        p.read(a, ident=2)
        b = half_line(pipe, 1, 0x5001, 1)
        p.read(b, ident=3)
        p.write(b, 0x0000FF00, ident=4)
        c = half_line(pipe, 2, 0x5002, 0)
        p.read(c, ident=5)
        p.write(other_half(c), 0xFF0000FF, ident=5)
    p.wait_idle()
    for pipe in (0, 1):
        for h in (half_line(pipe, 1, 0x5001, 1), half_line(pipe, 2, 0x5002, 0), half_line(pipe, 2, 0x5002, 1)):
            p.read(h, ident=6)
    p.wait_idle()

    p.phase("R3 partly valid")
    for pipe in (0, 1):
        partial = half_line(pipe, 3, 0x5100, 0)
        p.write(partial, 0x0000FFFF, ident=7)
        p.wait_idle()
        p.read(partial, ident=8)
        p.write(partial, 0x00FFFF00, ident=8)
        p.read(partial, ident=8)
        missing = half_line(pipe, 4, 0x5101, 1)
        p.read(missing, ident=9)
        p.write(missing, 0xFFFF0000, ident=9)
        p.read(missing, ident=9)
    p.wait_idle()

    p.phase("R2 dirty bit")
    set_mask(p, 1, 0x03)
    a = line(1, 5, 0x5200)
    warm = [half_line(1, 6 + k, 0x5300 + k, k % 2) for k in range(6)]
    p.read(a, ident=10)
    for h in warm:
        p.read(h, ident=11)
    p.wait_idle()
    for h in warm[:3]:
        p.read(h, ident=12)
    p.read(line(1, 5, 0x5201), ident=12)
    p.write(a, 0x0FF00FF0, ident=13)
    for h in warm[3:]:
        p.read(h, ident=12)
    p.wait_idle()
    for k in range(6):
        p.read(line(1, 5, 0x5210 + k), ident=14)
        p.wait_idle()
    p.read(a, ident=15)
    p.wait_idle()
    set_mask(p, 1, 0xFF)

    p.phase("R4 both halves dirty")
    set_mask(p, 0, 0x01)
    set_mask(p, 1, 0x40)
    p.mem_cfg(60, 1, 30)
    p.count_clear()
    for pipe in (0, 1):
        victim = line(pipe, 12, 0x5400)
        p.write(victim, M32, ident=16)
        p.write(other_half(victim), 0xFFFF00FF, ident=16)
    p.wait_idle()
    for pipe in (0, 1):
        victim = line(pipe, 12, 0x5400)
        p.read(line(pipe, 12, 0x5401), ident=17)
        p.read(victim, ident=18)
        p.read(other_half(victim), ident=19)
    p.drain()
    for pipe in (0, 1):
        victim = line(pipe, 12, 0x5400)
        p.check_mem(victim, writebacks=1)
        p.check_mem(other_half(victim), writebacks=1)
        p.check_mem(line(pipe, 12, 0x5401), writebacks=0, fills=1)
        set_mask(p, pipe, 0xFF)
    p.mem_cfg(100, 4, 20)

    eviction_pairs(p)

    p.phase("R5 two-way lock")
    for pipe in (0, 1):
        set_mask(p, pipe, 0x03 << (2 * pipe))
    p.mem_cfg(100, 4, 20, hold=True)
    for pipe in (0, 1):
        p.read(line(pipe, 14, 0x5500), ident=20)
    p.delay(12)
    for pipe in (0, 1):
        p.read(line(pipe, 14, 0x5501), ident=21)
        p.read(line(pipe, 14, 0x5502), ident=22)
        p.write(line(pipe, 14, 0x5503), 0x000000FF, ident=23)
    p.delay(40)
    p.mem_cfg(100, 4, 20)
    p.wait_idle()
    for pipe in (0, 1):
        for tag in range(0x5500, 0x5504):
            p.read(line(pipe, 14, tag), ident=24)
    p.wait_idle()
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)

    p.phase("shared valid row")
    for pipe in (0, 1):
        a = line(pipe, 16, 0x5600)
        b = line(pipe, 16, 0x5601)
        p.write(a, 0x000F000F, ident=25)
        p.write(b, 0x00F000F0, ident=25)
        p.write(a, 0x0F000F00, ident=25)
        p.write(b, 0xF000F000, ident=25)
        p.read(a, ident=26)
        p.read(b, ident=26)
    p.wait_idle()

    p.phase("one set back to back")
    for k in range(10):
        for pipe in (0, 1):
            h = half_line(pipe, 17, 0x5700 + k, k % 2)
            if k % 3 == 0:
                p.read(h, ident=27)
            else:
                p.write(h, (0x11111111 << (k % 4)) & M32, ident=27)
    for k in range(10):
        for pipe in (0, 1):
            p.read(half_line(pipe, 17, 0x5700 + k, k % 2), ident=28)
    p.wait_idle()

    partial_reads(p)
    pipe_model_cases(p)

    p.phase("flush and compare")
    p.settle()
    p.flush()
    p.end()
    return p


def eviction_pairs(p):
    """Misses in adjacent slots whose victims are dirty in both halves, so that two eviction steps wait at once."""
    p.phase("two eviction steps")
    one_way = [0x01, 0x80]
    for pipe in (0, 1):
        set_mask(p, pipe, one_way[pipe])
    pairs = [(read, first, second, gap) for gap in (0, 1) for read in (False, True)
             for first in (0, 1) for second in (0, 1)]

    # fill the one enabled way of two sets per pair with a line dirty in both halves
    victims = {}
    for k in range(len(pairs)):
        for pipe in (0, 1):
            victims[pipe, k] = [line(pipe, 2 * k, 0x5B00 + 2 * k), line(pipe, 2 * k + 1, 0x5B01 + 2 * k)]
            for victim in victims[pipe, k]:
                p.write(victim, M32, ident=60)
                p.write(other_half(victim), 0xFF7FFEFF, ident=61)
    p.drain()
    p.count_clear()

    # Send every pair of halves, so the second step's half both matches and differs from the first's.
    # Each pair starts from a quiet pipe, because a queued write-back would hold a slot and delay the second miss.
    for k, (read, first, second, gap) in enumerate(pairs):
        for pipe in (0, 1):
            misses = [half_line(pipe, 2 * k, 0x5B40 + 2 * k, first),
                      half_line(pipe, 2 * k + 1, 0x5B41 + 2 * k, second)]
            for order, miss in enumerate(misses):
                if read:
                    p.read(miss, ident=62, gap=gap * order)
                else:
                    p.write(miss, 0x0FF00FF0, ident=63, gap=gap * order)
        p.wait_idle(20)
    p.drain()
    for k in range(len(pairs)):
        for pipe in (0, 1):
            for victim in victims[pipe, k]:
                p.check_mem(victim, writebacks=1)
                p.check_mem(other_half(victim), writebacks=1)
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)


def partial_reads(p):
    """Reads of a half-line with four valid bytes and no fill, each of which finds bytes missing at P5."""
    p.phase("P5 partial reads")
    for pipe in (0, 1):
        for k in range(3):
            p.write(half_line(pipe, 20 + k, 0x5A00 + k, k % 2), 0x0000000F << (8 * k), ident=29)
    p.wait_idle()
    for pipe in (0, 1):
        for k in range(5):
            p.read(half_line(pipe, 20, 0x5A00, 0), ident=30 + k)
    p.wait_idle()

    # Fills are held, so the misses keep every miss-table entry that they take.
    p.phase("P5 partial misses")
    p.mem_cfg(100, 4, 20, hold=True)
    for pipe in (0, 1):
        for k in range(5):
            p.read(half_line(pipe, 21, 0x5A01, 1), ident=35 + k)
        for k in range(10):
            p.read(half_line(pipe, 23 + k, 0x5A10 + k, k % 2), ident=40 + k)
    p.delay(80)
    p.mem_cfg(100, 4, 20)
    p.wait_idle()

    p.phase("P5 partial between")
    p.mem_cfg(100, 4, 20, hold=True)
    for pipe in (0, 1):
        for k in range(10):
            if k < 5:
                p.read(half_line(pipe, 22, 0x5A02, 0), ident=50 + k)
            p.read(half_line(pipe, 54 + k, 0x5A20 + k, k % 2), ident=40 + k)
    p.delay(80)
    p.mem_cfg(100, 4, 20)
    p.wait_idle()
    for pipe in (0, 1):
        for k in range(3):
            p.read(half_line(pipe, 20 + k, 0x5A00 + k, k % 2), ident=55)
    p.wait_idle()


def pipe_model_cases(p):
    """Counterexamples of the pipe model, replayed on both pipes from an idle slice."""
    one_way = [0x01, 0x80]

    p.phase("C1 dirty bypass")
    for pipe in (0, 1):
        set_mask(p, pipe, one_way[pipe])
    p.count_clear()
    for pipe in (0, 1):
        a = line(pipe, 40, 0x5800)
        p.write(other_half(a), M32, ident=1)
        p.write(a, 0x0000FFFF, ident=1, gap=3)
        p.read(line(pipe, 40, 0x5801), ident=2)
    p.drain()
    for pipe in (0, 1):
        a = line(pipe, 40, 0x5800)
        p.check_mem(a, writebacks=1)
        p.check_mem(other_half(a), writebacks=1)
        p.read(a, ident=3)
    p.wait_idle()

    p.phase("C2 read then write")
    for pipe in (0, 1):
        a = line(pipe, 41, 0x5810)
        p.read(a, ident=4)
        p.read(other_half(a), ident=4)
        p.write(other_half(a), 0x00FF00FF, ident=4, gap=1)
        p.read(other_half(a), ident=5)
    p.wait_idle()

    p.phase("C3 victim hit in P3-P5")
    for pipe in (0, 1):
        a = line(pipe, 42, 0x5820)
        p.read(a, ident=6)
        p.read(other_half(a), ident=6)
        p.read(line(pipe, 42, 0x5821), ident=7, gap=1)
    p.wait_idle()
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)

    p.phase("C4 allocation ahead")
    for pipe in (0, 1):
        a = line(pipe, 43, 0x5830)
        p.write(a, 0xFF0000FF, ident=8)
        p.read(line(pipe, 43, 0x5831), ident=9)
        p.read(a, ident=10)
    p.wait_idle()

    p.phase("C5 C6 replay after fill")
    for latency in (2, 3, 4):
        p.mem_cfg(100, latency, latency)
        for pipe in (0, 1):
            a = half_line(pipe, 44 + latency, 0x5840 + latency, 0)
            p.read(a, ident=11)
            p.read(a, ident=12)
        p.wait_idle()
    p.mem_cfg(100, 6, 6)
    for gap in range(2, 14):
        for pipe in (0, 1):
            a = half_line(pipe, 50 + gap % 4, 0x5900 + gap, gap % 2)
            p.read(a, ident=13)
            p.read(a, ident=14)
            p.read(a, ident=15, gap=gap)
        p.wait_idle()
    p.mem_cfg(100, 4, 20)


def fences():
    p = Program("fences", 0x30000)
    p.mem_cfg(100, 2, 12)

    p.phase("fence after writes")
    for k in range(4):
        for pipe in (0, 1):
            p.write(half_line(pipe, k, 0x6000 + k, 0), M32, ident=1)
    p.fence(1)
    p.wait_idle()

    p.phase("two requesters")
    for k in range(4):
        for pipe in (0, 1):
            p.write(half_line(pipe, 4 + k, 0x6100 + k, 1), 0xFF00FF00, ident=2)
            p.write(half_line(pipe, 8 + k, 0x6200 + k, 0), 0x00FF00FF, ident=3)
    p.fence(2)
    p.fence(3)
    p.fence(4)
    p.fence(4)
    p.wait_idle()

    p.phase("at the limit")
    for k in range(6):
        for pipe in (0, 1):
            p.write(half_line(pipe, 12 + k, 0x6300 + k, k % 2), M32, ident=5)
        p.fence(5)
    p.wait_idle()

    p.phase("copy held")
    p.hold(1, True)
    for pipe in (0, 1):
        p.write(half_line(pipe, 20, 0x6400, 0), M32, ident=6)
    p.fence(6)
    p.fence(6)
    p.write(half_line(0, 21, 0x6401, 0), M32, ident=6)
    p.delay(30)
    p.hold(1, False)
    p.wait_idle()

    p.phase("limit on both pipes")
    p.mem_cfg(100, 2, 12, hold=True)
    held = half_line(0, 22, 0x6500, 0)
    p.read(held, ident=7)
    p.write(held, 0x0000FFFF, ident=7)
    p.write(half_line(1, 22, 0x6501, 0), M32, ident=7)
    p.fence(7)
    p.fence(7)
    p.write(half_line(1, 23, 0x6502, 1), M32, ident=7)
    p.fence(7)
    p.delay(40)
    p.mem_cfg(100, 2, 12)
    p.wait_idle()
    p.read(held, ident=7)
    p.wait_idle()

    p.phase("R10 fences in reads")
    stream = [half_line(pipe, k, 0x6000 + k, 0) for k in range(4) for pipe in (0, 1)]
    for k in range(80):
        p.read(stream[k % len(stream)], ident=40 + k % 8)
        if k % 6 == 5:
            p.fence(8 + (k // 6) % 8)
    p.wait_idle()

    p.phase("writes behind misses")
    p.mem_cfg(100, 30, 60)
    for k in range(8):
        for pipe in (0, 1):
            h = half_line(pipe, 40 + k, 0x6700 + k, k % 2)
            p.read(h, ident=48 + k)
            p.write(h, 0x0F0F0F0F << (k % 4) & M32, ident=32 + k)
        p.fence(32 + k)
        p.write(half_line(k % 2, 48 + k, 0x6800 + k, 0), M32, ident=32 + k)
        p.fence(32 + k)
    p.wait_idle()
    p.mem_cfg(100, 2, 12)

    p.phase("epochs in order")
    for pair in range(32):
        first, second = 2 * pair, 2 * pair + 1
        late = {first: half_line(0, pair, 0x6A00 + pair, 0), second: half_line(1, pair, 0x6A40 + pair, 1)}
        early = {first: half_line(1, 32 + pair, 0x6A80 + pair, 0), second: half_line(0, 32 + pair, 0x6AC0 + pair, 1)}
        p.mem_cfg(100, 100, 100)
        for ident in (first, second):
            p.read(late[ident], ident=ident)
        p.delay(15)
        p.mem_cfg(100, 4, 4)
        for ident in (first, second):
            p.read(early[ident], ident=ident)
            p.write(early[ident], 0x00FFFF00, ident=ident)
        for ident in (first, second):
            p.fence(ident)
        for ident in (first, second):
            p.write(late[ident], 0xFF0000FF, ident=ident)
        for ident in (first, second):
            p.fence(ident)
        p.wait_idle()
    p.mem_cfg(100, 2, 12)

    p.phase("credit collision sweep")
    for delay in range(12):
        p.mem_cfg(100, 2, 2, hold=True)
        h = half_line(0, 56, 0x6900 + delay, 0)
        p.read(h, ident=1)
        p.write(h, M32, ident=1)
        p.delay(10)
        p.mem_cfg(100, 2, 2)
        p.delay(delay)
        p.fence(2)
        p.wait_idle()

    p.phase("many requesters")
    for k in range(64):
        lines = [half_line(pipe, 24 + k % 16, 0x6600 + k, pipe) for pipe in (0, 1)]
        p.write(lines[0], 1 << (k % 32), ident=k)
        p.write(lines[1], 1 << ((k + 7) % 32), ident=k)
        p.fence(k)
        p.write(lines[k % 2], 0xFF << (k % 25), ident=k)
        p.write(lines[1 - k % 2], 0x3 << (k % 31), ident=k)
        p.fence(k)
        p.write(lines[0], 0xF0000000 >> (k % 28), ident=k)
        p.fence(k)
    p.wait_idle()
    for k in range(64):
        for pipe in (0, 1):
            p.read(half_line(pipe, 24 + k % 16, 0x6600 + k, pipe), ident=k)
    p.end()
    return p


def errors():
    p = Program("errors", 0x40000)
    p.mem_cfg(100, 2, 12)
    p.ahb_write(REG_ERR_ENABLE, 0x3F)
    p.ahb_read(REG_ERR_ENABLE, 0x3F, 0x3F)
    p.ahb_read(REG_ERR_STATUS, 0, 0x3F)
    p.check_irq(0)

    p.phase("REQ_PIPE")
    wrong = half_line(0, 1, 0x7000, 0)
    p.read(wrong, ident=42, chan=1)
    expect_error(p, ERR_REQ_PIPE, 42, wrong)
    wrong_write = half_line(1, 0x2A, 0x2AAAAAA, 1)
    p.write(wrong_write, M32, ident=21, chan=0)
    expect_error(p, ERR_REQ_PIPE, 21, wrong_write)
    p.read(wrong_write, ident=12)
    p.read(half_line(0, 0x15, 0x5555555, 0), ident=11, chan=1)
    expect_error(p, ERR_REQ_PIPE, 11, half_line(0, 0x15, 0x5555555, 0))
    p.wait_idle()

    p.phase("REQ_OP")
    for pipe, ident, tag in ((1, 13, 0x7002), (0, 50, 0x5555555), (1, 45, 0x2AAAAAA)):
        bad = half_line(pipe, ident, tag, pipe)
        p.bad_op(bad, ident=ident)
        expect_error(p, ERR_REQ_OP, ident, bad)
    p.wait_idle()

    p.phase("REQ_CREDIT")
    for pipe, ident, fence_ident, tag in ((0, 16, 17, 0x7020), (1, 37, 26, 0x5555555)):
        p.mem_cfg(100, 2, 12, hold=True)
        stuck = half_line(pipe, 4, 0x7003, 0)
        p.read(stuck, ident=14)
        p.write(stuck, 0x000000FF, ident=14)
        for k in range(ENTRIES - 1):
            p.write(half_line(pipe, 5 + k, 0x7010 + k, 0), M32, ident=15)
        dropped = half_line(pipe, 10, tag, 1)
        p.write(dropped, M32, ident=ident, gap=12, flags=F_NOCREDIT)
        expect_error(p, ERR_REQ_CREDIT, ident, dropped)
        p.fence(fence_ident, gap=4, flags=F_NOCREDIT | F_NOACK, chan=pipe)
        expect_error(p, ERR_REQ_CREDIT, fence_ident, 0)
        p.mem_cfg(100, 2, 12)
        p.wait_idle()
        p.read(dropped, ident=ident)
        p.read(stuck, ident=ident)
        p.wait_idle()

    p.phase("FENCE_LIMIT write")
    p.mem_cfg(100, 2, 12, hold=True)
    blocked = half_line(1, 11, 0x7030, 0)
    p.read(blocked, ident=20)
    p.write(blocked, 0x0000FF00, ident=20)
    for _ in range(EPOCHS):
        p.fence(20)
    p.delay(20)
    over = half_line(0, 12, 0x7031, 0)
    p.write(over, M32, ident=20, flags=F_FORCE)
    p.ahb_poll(REG_ERR_STATUS, 1 << ERR_FENCE_LIMIT, 1 << ERR_FENCE_LIMIT)
    p.ahb_read(REG_ERR_INFO, (1 << 31) | (ERR_FENCE_LIMIT << 8) | 20, 0x8000073F)
    p.ahb_read(REG_ERR_ADDR_LO, 0, M32)
    p.ahb_read(REG_ERR_ADDR_HI, 0, 0xFF)
    p.ahb_write(REG_ERR_STATUS, 1 << ERR_FENCE_LIMIT)

    p.phase("FENCE_LIMIT fence")
    p.fence(20, flags=F_FORCE | F_NOACK)
    p.ahb_poll(REG_ERR_STATUS, 1 << ERR_FENCE_LIMIT, 1 << ERR_FENCE_LIMIT)
    p.ahb_read(REG_ERR_INFO, (1 << 31) | (ERR_FENCE_LIMIT << 8) | 20, 0x8000073F)
    p.ahb_write(REG_ERR_STATUS, 1 << ERR_FENCE_LIMIT)
    p.ahb_read(REG_ERR_STATUS, 0, 0x3F)
    p.mem_cfg(100, 2, 12)
    p.wait_idle()
    p.read(blocked, ident=21)
    p.read(over, ident=21)
    p.wait_idle()

    p.phase("FENCE_LIMIT pipe 1")
    for ident, tag in ((30, 0x7032), (49, 0x7033)):
        p.mem_cfg(100, 2, 12, hold=True)
        blocked = half_line(0, 11, tag, 1)
        p.read(blocked, ident=ident)
        p.write(blocked, 0x00FF0000, ident=ident)
        for _ in range(EPOCHS):
            p.fence(ident)
        p.delay(20)
        over = half_line(1, 12, tag, 1)
        p.write(over, M32, ident=ident, flags=F_FORCE)
        expect_error(p, ERR_FENCE_LIMIT, ident, 0)
        p.fence(ident, flags=F_FORCE | F_NOACK)
        expect_error(p, ERR_FENCE_LIMIT, ident, 0)
        p.mem_cfg(100, 2, 12)
        p.wait_idle()
        p.read(blocked, ident=ident)
        p.read(over, ident=ident)
        p.wait_idle()

    p.phase("FILL_TAG")
    for tag in (5, 13):
        p.fill_tag(tag)
        expect_error(p, ERR_FILL_TAG)
        p.ahb_read(REG_ERR_ADDR_LO, 0, M32)
        p.wait_idle()

    p.phase("FILL_ERR")
    for pipe, ident, tag in ((1, 22, 0x7040), (0, 41, 0x2AAAAAA), (1, 54, 0x5555555)):
        failing = half_line(pipe, 13, tag, pipe)
        p.fill_error(failing)
        p.read(failing, ident=ident, flags=F_ERR)
        expect_error(p, ERR_FILL, ident, failing)
        p.wait_idle()
        p.read(failing, ident=ident)
        p.wait_idle()

    p.phase("first error kept")
    first = half_line(0, 14, 0x7050, 0)
    p.bad_op(first, ident=23)
    p.read(half_line(1, 15, 0x7051, 0), ident=24, chan=0, gap=8)
    p.ahb_poll(REG_ERR_STATUS, 0x3, 0x3)
    p.ahb_read(REG_ERR_INFO, (1 << 31) | (ERR_REQ_OP << 8) | 23, 0x8000073F)
    p.ahb_read(REG_ERR_ADDR_LO, (first << 5) & 0xFFFFFFE0, M32)
    p.ahb_write(REG_ERR_STATUS, 1 << ERR_REQ_OP)
    p.ahb_read(REG_ERR_STATUS, 1 << ERR_REQ_PIPE, 0x3F)
    p.ahb_read(REG_ERR_INFO, (1 << 31) | (ERR_REQ_OP << 8) | 23, 0x8000073F)
    p.ahb_write(REG_ERR_STATUS, 1 << ERR_REQ_PIPE)
    p.ahb_read(REG_ERR_STATUS, 0, 0x3F)
    p.ahb_read(REG_ERR_INFO, 0, M32)
    p.wait_idle()

    p.phase("interrupt enable")
    p.ahb_write(REG_ERR_ENABLE, 1 << ERR_REQ_OP)
    p.read(half_line(1, 16, 0x7060, 0), ident=25, chan=0)
    p.ahb_poll(REG_ERR_STATUS, 1 << ERR_REQ_PIPE, 1 << ERR_REQ_PIPE)
    p.check_irq(0)
    p.bad_op(half_line(0, 17, 0x7061, 0), ident=26)
    p.ahb_poll(REG_ERR_STATUS, 0x3, 0x3)
    p.check_irq(1)
    p.ahb_write(REG_ERR_STATUS, 0x3F)
    p.ahb_read(REG_ERR_STATUS, 0, 0x3F)
    p.check_irq(0)
    p.wait_idle()

    p.phase("AHB errors")
    p.ahb_read(0x20, error=True)
    p.ahb_write(0x40, 0x1, error=True)
    p.ahb_read(REG_WAY_MASK0, error=True, size=0)
    p.ahb_write(REG_WAY_MASK1, 0x0F, error=True, size=1)
    p.ahb_write(REG_ERR_INFO, M32)
    p.ahb_read(REG_ERR_INFO, 0, M32)
    p.ahb_read(REG_WAY_MASK1, 0xFF, M32)

    p.phase("traffic after errors")
    for k in range(16):
        for pipe in (0, 1):
            h = half_line(pipe, 20 + k, 0x7100 + k, k % 2)
            p.write(h, 0x5A5A5A5A, ident=27)
            p.read(h, ident=28)
    p.end()
    return p


def waymask():
    p = Program("waymask", 0x50000)
    p.mem_cfg(100, 2, 16)

    p.phase("zero mask refused")
    for pipe in (0, 1):
        p.ahb_write(WAY_MASK[pipe], 0, error=True)
        p.ahb_read(WAY_MASK[pipe], 0xFF, M32)

    p.phase("one way")
    for pipe in (0, 1):
        set_mask(p, pipe, 1 << (7 * pipe))
    p.count_clear()
    for pipe in (0, 1):
        p.write(line(pipe, 1, 0x8000), M32, ident=1)
    p.wait_idle()
    for pipe in (0, 1):
        p.write(line(pipe, 1, 0x8001), M32, ident=1)
    p.drain()
    for pipe in (0, 1):
        p.check_mem(line(pipe, 1, 0x8000), writebacks=1)
        p.check_mem(line(pipe, 1, 0x8001), writebacks=0, fills=0, skip_data=True)
        p.read(line(pipe, 1, 0x8000), ident=2)
    p.drain()
    for pipe in (0, 1):
        p.check_mem(line(pipe, 1, 0x8000), writebacks=1, fills=1)
        p.check_mem(line(pipe, 1, 0x8001), writebacks=1)

    p.phase("hits in disabled ways")
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)
    for k in range(6):
        for pipe in (0, 1):
            p.write(line(pipe, 2, 0x8100 + k), M32, ident=3)
    p.wait_idle()
    for pipe in (0, 1):
        set_mask(p, pipe, 0x01)
    p.count_clear()
    for k in range(6):
        for pipe in (0, 1):
            p.read(line(pipe, 2, 0x8100 + k), ident=4)
    p.wait_idle()
    for k in range(6):
        for pipe in (0, 1):
            p.check_mem(line(pipe, 2, 0x8100 + k), writebacks=0, fills=0, skip_data=True)

    p.phase("R6 mask during misses")
    for pipe in (0, 1):
        set_mask(p, pipe, 0x03)
    p.mem_cfg(100, 4, 40)
    rng = random.Random(6)
    for k in range(180):
        for pipe in (0, 1):
            h = half_line(pipe, 8 + k % 4, 0x8200 + rng.randrange(12), rng.randrange(2))
            if rng.random() < 0.6:
                p.read(h, ident=5 + k % 4)
            else:
                p.write(h, rng.getrandbits(32), ident=5 + k % 4)
    p.delay(80)
    p.ahb_write(REG_WAY_MASK0, 0x0C)
    p.ahb_write(REG_WAY_MASK1, 0xC0)
    p.delay(150)
    p.ahb_write(REG_WAY_MASK0, 0x30)
    p.ahb_write(REG_WAY_MASK1, 0x01)
    p.delay(150)
    p.ahb_write(REG_WAY_MASK0, 0x81)
    p.ahb_write(REG_WAY_MASK1, 0x18)
    p.wait_idle()

    p.phase("R5 two ways busy")
    for pipe in (0, 1):
        set_mask(p, pipe, 0x0C)
    p.mem_cfg(100, 4, 20, hold=True)
    for pipe in (0, 1):
        p.read(line(pipe, 20, 0x8300), ident=9)
    p.delay(12)
    for pipe in (0, 1):
        p.read(line(pipe, 20, 0x8301), ident=10)
        p.read(line(pipe, 20, 0x8302), ident=11)
    p.delay(30)
    p.ahb_write(REG_WAY_MASK0, 0x30)
    p.delay(40)
    p.mem_cfg(100, 4, 20)
    p.wait_idle()

    no_victim(p)

    p.phase("flush and compare")
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)
    p.settle()
    p.flush()
    p.end()
    return p


def no_victim(p):
    """Misses whose only allowed ways are hit by older reads or locked by fills."""
    p.phase("no victim one way")
    for pipe in (0, 1):
        set_mask(p, pipe, 0x01)
    for pipe in (0, 1):
        full = line(pipe, 30, 0x8400)
        p.write(full, M32, ident=12)
        p.write(other_half(full), M32, ident=12)
        p.write(line(pipe, 31, 0x8410), 0x000000FF, ident=12)
    p.drain()
    p.count_clear()
    for pipe in (0, 1):
        p.read(line(pipe, 30, 0x8400), ident=13)
        p.read(line(pipe, 30, 0x8401), ident=14)
        p.read(line(pipe, 31, 0x8410), ident=13)
        p.read(line(pipe, 31, 0x8411), ident=14)
    p.drain()
    for pipe in (0, 1):
        full = line(pipe, 30, 0x8400)
        p.check_mem(full, writebacks=1)
        p.check_mem(other_half(full), writebacks=1)
        p.check_mem(line(pipe, 30, 0x8401), writebacks=0)
        p.check_mem(line(pipe, 31, 0x8410), writebacks=1)
        p.check_mem(other_half(line(pipe, 31, 0x8410)), writebacks=0)
        p.read(line(pipe, 30, 0x8401), ident=15)
        p.read(line(pipe, 31, 0x8411), ident=15)
    p.wait_idle()
    for pipe in (0, 1):
        p.read(line(pipe, 30, 0x8400), ident=15)
        p.read(line(pipe, 31, 0x8410), ident=15)
    p.wait_idle()

    # Sweep the fill latency, so the partial read's fill lands at every point of the miss behind it.
    p.phase("no victim sweep")
    for latency in range(1, 7):
        p.mem_cfg(100, latency, latency)
        for pipe in (0, 1):
            p.write(line(pipe, 33 + latency, 0x8600 + latency), 0x00FF0000, ident=21)
        p.wait_idle()
        for pipe in (0, 1):
            p.read(line(pipe, 33 + latency, 0x8600 + latency), ident=22)
            p.read(line(pipe, 33 + latency, 0x8680 + latency), ident=23)
        p.wait_idle()
        for pipe in (0, 1):
            p.read(line(pipe, 33 + latency, 0x8680 + latency), ident=24)
            p.read(line(pipe, 33 + latency, 0x8600 + latency), ident=24, gap=20)
        p.wait_idle()
    p.mem_cfg(100, 4, 20)

    p.phase("no victim all ways")
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)
    for pipe in (0, 1):
        for k in range(3):
            p.write(line(pipe, 32, 0x8500 + k), M32, ident=16)
    p.wait_idle()
    p.mem_cfg(100, 4, 20, hold=True)
    for pipe in (0, 1):
        for k in range(5):
            p.read(line(pipe, 32, 0x8510 + k), ident=17)
    p.delay(30)
    for pipe in (0, 1):
        for k in range(3):
            p.read(line(pipe, 32, 0x8500 + k), ident=18)
        p.read(line(pipe, 32, 0x8520), ident=19)
    p.delay(60)
    p.mem_cfg(100, 2, 16)
    p.wait_idle()
    for pipe in (0, 1):
        for tag in [0x8500 + k for k in range(3)] + [0x8510 + k for k in range(5)] + [0x8520]:
            p.read(line(pipe, 32, tag), ident=20)
    p.wait_idle()


def flush():
    p = Program("flush", 0x60000)
    p.mem_cfg(80, 2, 20)

    p.phase("dirty lines")
    lines = []
    for k in range(48):
        for pipe in (0, 1):
            h = half_line(pipe, k, 0x9000 + k, k % 2)
            lines.append(h)
            p.write(h, M32 if k % 3 else 0x0FF00FF0, ident=k % 8)
    for k in range(48, 56):
        for pipe in (0, 1):
            p.read(half_line(pipe, k, 0x9000 + k, 0), ident=9)
    p.settle()

    p.phase("flush")
    p.mem_cfg(3, 2, 20)
    p.flush()
    p.mem_cfg(80, 2, 20)

    p.phase("lines invalid")
    p.count_clear()
    for h in lines[:16]:
        p.read(h, ident=10)
    p.wait_idle()
    for h in lines[:16]:
        p.check_mem(h, writebacks=0, fills=1)

    p.phase("flush of clean lines")
    p.flush()

    p.phase("flush with replays")
    for k in range(96):
        for pipe in (0, 1):
            p.write(half_line(pipe, k % 64, 0x9300 + k, k % 2), M32, ident=k % 8)
    p.settle()
    p.mem_cfg(100, 60, 250)
    for k in range(8):
        for pipe in (0, 1):
            h = half_line(pipe, 8 * k + 3, 0x9400 + k, k % 2)
            for ident in range(4):
                p.read(h, ident=16 + ident)
    p.delay(20)
    p.ahb_write(REG_FLUSH, 1)
    p.flush_finish()
    p.mem_cfg(80, 2, 20)

    p.phase("flush under traffic")
    for k in range(32):
        for pipe in (0, 1):
            p.write(half_line(pipe, k, 0x9100 + k, 0), 0xFFFF0000, ident=11)
    p.settle()
    p.mem_cfg(60, 10, 50)
    p.ahb_write(REG_FLUSH, 1)
    rng = random.Random(7)
    for k in range(200):
        for pipe in (0, 1):
            h = half_line(pipe, rng.randrange(64), 0x9200 + rng.randrange(4), rng.randrange(2))
            if rng.random() < 0.5:
                p.read(h, ident=12 + k % 4)
            else:
                p.write(h, rng.getrandbits(32), ident=12 + k % 4)
    p.flush_finish(check=False)
    p.wait_idle()

    p.phase("flush and compare")
    p.settle()
    p.flush()
    p.end()
    return p


def core_reset():
    p = Program("core_reset", 0x70000)
    p.mem_cfg(100, 2, 16)
    p.ahb_write(REG_WAY_MASK0, 0x01)
    p.ahb_write(REG_WAY_MASK1, 0xF0)
    p.ahb_write(REG_ERR_ENABLE, 0x21)
    p.delay(MASK_SETTLE)

    p.phase("reset in traffic")
    rng = random.Random(8)
    for k in range(120):
        for pipe in (0, 1):
            h = half_line(pipe, rng.randrange(16), 0xA000 + rng.randrange(8), rng.randrange(2))
            if rng.random() < 0.5:
                p.read(h, ident=k % 8)
            else:
                p.write(h, rng.getrandbits(32), ident=k % 8)
        if k % 20 == 19:
            p.fence(k % 8)
    p.delay(40)
    p.mem_cfg(100, 2, 16, hold=True)
    p.read(half_line(0, 30, 0xA100, 0), ident=30)
    p.hold(1, True)
    p.write(half_line(1, 31, 0xA101, 0), M32, ident=31)
    p.fence(31)
    p.delay(20)
    p.reset(fabric=False, cycles=5)

    p.phase("R9 after reset")
    p.mem_cfg(100, 0, 0)
    p.hold(1, False)
    first = half_line(0, 30, 0xA200, 0)
    p.read(first, ident=30)
    p.write(half_line(1, 31, 0xA201, 0), 0x00FF00FF, ident=31)
    p.write(half_line(0, 32, 0xA202, 1), 0xFF00FF00, ident=31)
    p.fence(31)
    p.read(half_line(1, 33, 0xA203, 0), ident=32)
    p.read(half_line(1, 33, 0xA203, 1), ident=32)
    p.wait_idle()
    p.read(half_line(1, 31, 0xA201, 0), ident=33)
    p.read(half_line(0, 32, 0xA202, 1), ident=33)
    p.wait_idle()

    p.phase("counters cleared")
    for group in range(6):
        p.mem_cfg(100, 2, 16, hold=True)
        members = {pipe: [(12 * group + 6 * pipe + k) % 64 for k in range(6)] for pipe in (0, 1)}
        for pipe in (0, 1):
            stuck = half_line(pipe, 50 + group, 0xA600 + group, 0)
            p.read(stuck, ident=63)
            p.write(stuck, 0x000000FF, ident=members[pipe][0])
            for k in range(1, 6):
                p.write(half_line(pipe, 50 + group, 0xA610 + k, 1), M32, ident=members[pipe][k])
        p.delay(30)
        p.reset(fabric=False, cycles=2)
        p.mem_cfg(100, 2, 16)
        for pipe in (0, 1):
            for ident in members[pipe]:
                p.write(half_line(1 - pipe, 56 + group, 0xA700 + ident, 0), 1 << (ident % 32), ident=ident)
                p.fence(ident)
        p.wait_idle()

    p.phase("registers kept")
    p.ahb_read(REG_WAY_MASK0, 0x01, M32)
    p.ahb_read(REG_WAY_MASK1, 0xF0, M32)
    p.ahb_read(REG_ERR_ENABLE, 0x21, M32)
    p.mem_cfg(100, 2, 16)
    p.count_clear()
    a = line(0, 34, 0xA300)
    p.write(a, M32, ident=34)
    p.wait_idle()
    p.write(line(0, 34, 0xA301), M32, ident=34)
    p.drain()
    p.check_mem(a, writebacks=1)
    p.ahb_write(REG_WAY_MASK0, 0xFF)
    p.ahb_write(REG_WAY_MASK1, 0xFF)
    p.delay(MASK_SETTLE)

    p.phase("R8 reset in flush")
    for k in range(40):
        for pipe in (0, 1):
            p.write(half_line(pipe, k, 0xA400 + k, k % 2), M32, ident=35)
    p.settle()
    p.ahb_write(REG_FLUSH, 1)
    p.delay(60)
    p.reset(fabric=False, cycles=3)
    p.ahb_poll(REG_FLUSH, 0x4, 0x6, timeout=6000)
    p.ahb_write(REG_FLUSH, 0x4)
    p.ahb_read(REG_FLUSH, 0, 0x7)

    p.phase("new flush")
    for k in range(24):
        for pipe in (0, 1):
            p.write(half_line(pipe, 40 + k % 24, 0xA500 + k, 0), 0x0F0F0F0F, ident=36)
    p.settle()
    p.flush()

    reset_in_writes(p)
    reset_in_reads(p)
    reset_in_evictions(p)
    reset_in_fences(p)
    requests_in_reset(p)
    p.end()
    return p


def reset_in_writes(p):
    """A core reset while writes flow, then more read misses than the memory queue holds.

    A write whose victim is clean gives its memory-queue reservation back in the cycles after it
    leaves P2, so the reset lands while reservations are on their way back. After it, memory takes
    no request while each pipe gets more read misses than its share of the memory queue has entries:
    a request that the slice shows must not change until memory takes it, every read is answered
    once memory takes requests again, and no fill tag is used twice. Each trial moves the reset
    one cycle later against its writes.
    """
    p.phase("reset in writes")
    p.mem_cfg(100, 2, 16)
    for trial in range(RESET_TRIALS):
        for k in range(24):
            for pipe in (0, 1):
                p.write(half_line(pipe, (8 * trial + k) % 64, 0xAB00 + 32 * trial + k, k % 2),
                        0xFFFF0000 >> (4 * (k % 5)), ident=40 + k % 8)
        p.delay(12 + trial)
        p.reset(fabric=False, cycles=2)
        p.mem_cfg(0, 2, 16)
        for k in range(MEMORY_QUEUE + 2):
            for pipe in (0, 1):
                p.read(half_line(pipe, (8 * trial + 3 * k + 1) % 64, 0xAC00 + 16 * trial + k, k % 2),
                       ident=48 + k)
        p.delay(LINK_UP + 60)
        p.mem_cfg(100, 2, 16)
        p.wait_idle()


def reset_in_reads(p):
    """A core reset while reads give miss-table reservations back, then more misses than the table holds.

    Each trial sends one of three read streams under a one-way mask. In the first, every read of a
    new line is followed by a read of the line before it, which joins that line's fill while the
    fill is pending (fills return 20 to 40 cycles after their requests). In the second, fills are
    held, and the reads behind the first miss find the only enabled way of their set locked, so P2
    cancels each of them and drops the request issued behind it, again and again. Joins, cancels
    and drops give their reservations back in the cycle after P2, so the reset lands while entries
    are on their way back. In the third, every read misses and its fill returns four cycles after
    its request, so fills arrive back to back and the reset lands while one is taken. After the
    reset, fills are held and memory takes no request while each pipe gets two more read misses to
    distinct half-lines than it has miss-table entries. Memory then takes requests, and later the
    fills go out. No fill tag may be used twice, every read must be answered, and no error may be
    recorded. Each trial moves the reset one cycle later against its reads.
    """
    p.phase("reset in reads")
    one_way = [0x01, 0x80]
    for pipe in (0, 1):
        set_mask(p, pipe, one_way[pipe])
    p.ahb_write(REG_ERR_STATUS, 0x3F)
    for number, stream in enumerate(("join", "locked", "fill")):
        for trial in range(RESET_TRIALS):
            base = 0xAD00 + 0x80 * number + 0x10 * trial

            # stream of reads
            if stream == "fill":
                p.mem_cfg(100, 4, 4)
                for k in range(16):
                    for pipe in (0, 1):
                        p.read(half_line(pipe, (8 * trial + k) % 64, base + k, k % 2), ident=40)
            elif stream == "locked":
                p.mem_cfg(100, 2, 16, hold=True)
                for pipe in (0, 1):
                    p.read(half_line(pipe, 8 * trial, base, 0), ident=40)
                for k in range(6):
                    for pipe in (0, 1):
                        p.read(half_line(pipe, 8 * trial, base + 1 + k, k % 2), ident=41 + k)
            else:
                p.mem_cfg(100, 20, 40)
                for k in range(16):
                    for pipe in (0, 1):
                        p.read(half_line(pipe, (8 * trial + k) % 64, base + k, 0), ident=40)
                        if k > 0:
                            p.read(half_line(pipe, (8 * trial + k - 1) % 64, base + k - 1, 0), ident=41)
            p.delay(12 + trial)
            p.reset(fabric=False, cycles=2)

            # more misses than the table holds
            p.mem_cfg(0, 2, 16, hold=True)
            for k in range(MISS_ENTRIES + 2):
                for pipe in (0, 1):
                    p.read(half_line(pipe, (8 * trial + 3 * k + 32) % 64, base + 0x100 + k, k % 2),
                           ident=48 + k)
            p.delay(LINK_UP + 60)
            p.mem_cfg(100, 2, 16, hold=True)
            p.delay(60)
            p.mem_cfg(100, 2, 16)
            p.wait_idle()
            p.ahb_read(REG_ERR_STATUS, 0, 0x3F)
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)


def reset_in_evictions(p):
    """A core reset while write-back slots are given back, then more dirty evictions than the slots hold.

    Each trial sends one of three streams under a one-way mask. Writes that miss on empty ways give
    both of their write-back slots back in the cycle after P2, read hits give theirs back at P2, and
    writes that miss on dirty lines free slots as their write-backs leave, so the reset lands while
    slots are on their way back. After it, each pipe writes both halves of six lines, and read
    misses evict them. The first two go one at a time while memory takes requests, so a slot that
    claims its data too early sends it before the eviction step has read it. The other four go
    while memory takes no request, which needs twice the pipe's write-back slots. Once memory
    takes requests again, every half must reach memory exactly once with its own bytes. Each trial
    moves the reset one cycle later against its stream.
    """
    p.phase("reset in evictions")
    one_way = [0x01, 0x80]
    for pipe in (0, 1):
        set_mask(p, pipe, one_way[pipe])
    for number, stream in enumerate(("empty", "hit", "dirty")):
        for trial in range(RESET_TRIALS):
            p.mem_cfg(100, 2, 16)
            base = 0xAF00 + 0x100 * number + 0x20 * trial

            # dirty lines to hit or evict
            if stream != "empty":
                for k in range(8):
                    for pipe in (0, 1):
                        warm = line(pipe, 32 + k, base + k)
                        p.write(warm, M32, ident=40)
                        p.write(other_half(warm), M32, ident=41)
                p.wait_idle()

            # stream of writes or reads
            for k in range(24):
                for pipe in (0, 1):
                    if stream == "empty":
                        p.write(half_line(pipe, 40 + k, base + 8 + k, k % 2),
                                0xFFFF0000 >> (4 * (k % 5)), ident=42)
                    elif stream == "hit":
                        p.read(half_line(pipe, 32 + k % 8, base + k % 8, k % 2), ident=43)
                    else:
                        p.write(half_line(pipe, 32 + k % 8, base + 8 + k, k % 2),
                                0x0000FFFF << (4 * (k % 5)), ident=44)
            p.delay(12 + trial)
            p.reset(fabric=False, cycles=2)

            # dirty lines with both halves written
            tag = 0xB600 + 0x40 * number + 8 * trial
            sets = [(6 * trial + k) % 32 for k in range(BEAT_SLOTS + 2)]
            victims = [line(pipe, sets[k], tag + k) for pipe in (0, 1) for k in range(BEAT_SLOTS + 2)]
            for victim in victims:
                p.write(victim, M32, ident=56)
                p.write(other_half(victim), 0x0FF00FF0, ident=57)
            p.wait_idle()
            p.count_clear()

            # evict two of them, one at a time, while memory takes requests
            for k in range(2):
                for pipe in (0, 1):
                    p.read(line(pipe, sets[k], tag + 0x100 + k), ident=58 + k)
                p.wait_idle()

            # evict the rest while memory takes nothing
            p.mem_cfg(0, 2, 16)
            for k in range(2, BEAT_SLOTS + 2):
                for pipe in (0, 1):
                    p.read(line(pipe, sets[k], tag + 0x100 + k), ident=58 + k)
            p.delay(100)
            p.mem_cfg(100, 2, 16)
            p.drain()
            for victim in victims:
                p.check_mem(victim, writebacks=1)
                p.check_mem(other_half(victim), writebacks=1)
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)


def reset_in_fences(p):
    """A core reset while one copy of a fence is held, then a fence whose copies arrive the other way round.

    The pipe whose copy arrived counts the fence as pending when the reset lands. After it, the
    next fence of the same requester is held on the channel that went first, so its
    acknowledgement must wait for that copy. Then twelve requesters each have a write held behind
    a read whose fill is held, and a fence. Once the fill goes out, the writes merge one after
    another and the fences become due in a train, and core resets are swept across that train,
    one cycle later per trial. No acknowledgement may come while the link is down.
    """
    p.phase("reset in fences")
    p.mem_cfg(100, 2, 16)
    for held in (1, 0):
        ident = 60 + held
        p.hold(held, True)
        p.fence(ident)
        p.delay(20)
        p.reset(fabric=False, cycles=2)
        p.hold(held, False)
        p.hold(1 - held, True)
        p.fence(ident)
        p.delay(LINK_UP + 30)
        p.hold(1 - held, False)
        p.wait_idle()

    # acknowledgements due one after another
    for trial in range(RESET_TRIALS):
        p.mem_cfg(100, 2, 2, hold=True)
        for pipe in (0, 1):
            stuck = half_line(pipe, 50 + trial, 0xBA00 + trial, 0)
            p.read(stuck, ident=63)
            for k in range(6):
                p.write(stuck, 0x11 << k, ident=6 * pipe + k)
        for ident in range(12):
            p.fence(ident)
        p.delay(40)
        p.mem_cfg(100, 2, 2)
        p.delay(20 + trial)
        p.reset(fabric=False, cycles=2)
        p.delay(LINK_UP)
        p.wait_idle()


def requests_in_reset(p):
    """Reads sent after a core reset while xbar_link_up is still 0, which the slice must ignore.

    Each reset lands on a quiet slice, so the crossbar holds all eight credits when it comes. The
    reads go without credits and expect no response. Ordinary reads follow once the link is up, and
    every credit must then come home.
    """
    p.phase("requests in reset")
    p.mem_cfg(100, 2, 16)
    for trial in range(2):
        p.reset(fabric=False, cycles=2 + trial)
        for k in range(3):
            for pipe in (0, 1):
                p.read(half_line(pipe, 62, 0xB900 + 4 * trial + k, k % 2), ident=62,
                       gap=4, flags=F_LINKDOWN | F_NOCREDIT)
        for pipe in (0, 1):
            p.read(half_line(pipe, 63, 0xB980 + trial, 0), ident=63)
        p.wait_idle()


def fab_reset():
    p = Program("fab_reset", 0x80000)
    p.mem_cfg(100, 2, 16)
    set_mask(p, 0, 0x01)
    p.ahb_write(REG_ERR_ENABLE, 0x3F)
    p.bad_op(half_line(1, 1, 0xB000, 0), ident=1)
    p.ahb_poll(REG_ERR_STATUS, 1 << ERR_REQ_OP, 1 << ERR_REQ_OP)
    p.check_irq(1)

    p.phase("reset in traffic")
    rng = random.Random(9)
    pool = []
    for k in range(150):
        for pipe in (0, 1):
            h = half_line(pipe, 2 + rng.randrange(12), 0xB100 + rng.randrange(6), rng.randrange(2))
            pool.append(h)
            if rng.random() < 0.5:
                p.read(h, ident=2 + k % 8)
            else:
                p.write(h, rng.getrandbits(32), ident=2 + k % 8)
    p.delay(30)
    p.reset(fabric=True, cycles=3)
    p.ahb_read(REG_WAY_MASK0, 0xFF, M32)
    p.ahb_read(REG_ERR_STATUS, 0, M32)
    p.ahb_read(REG_ERR_INFO, 0, M32)
    p.ahb_read(REG_ERR_ENABLE, 0, M32)
    p.ahb_read(REG_FLUSH, 0, M32)
    p.check_irq(0)
    p.wait_idle()
    for h in pool[:40]:
        p.read(h, ident=10)
    p.wait_idle()

    p.phase("masks converge")
    p.delay(MASK_SETTLE)
    p.count_clear()
    a = line(0, 20, 0xB200)
    p.write(a, M32, ident=11)
    p.wait_idle()
    p.write(line(0, 20, 0xB201), M32, ident=11)
    p.drain()
    p.check_mem(a, writebacks=0, skip_data=True)

    p.phase("R8 reset in flush")
    for k in range(48):
        for pipe in (0, 1):
            p.write(half_line(pipe, k, 0xB300 + k, k % 2), M32, ident=12)
    p.settle()
    p.ahb_write(REG_FLUSH, 1)
    p.delay(30)
    p.reset(fabric=True, cycles=2)
    p.ahb_read(REG_FLUSH, 0, 0x7)
    for k in range(16):
        for pipe in (0, 1):
            p.write(half_line(pipe, k, 0xB300 + k, k % 2), 0x00FFFF00, ident=13)
            p.write(half_line(pipe, k, 0xB400 + k, 1), M32, ident=13)
    p.settle()

    p.phase("new flush")
    p.counts_valid = False
    p.flush()

    p.phase("reset after START")
    for delay in range(5):
        p.ahb_write(REG_FLUSH, 1)
        p.delay(delay)
        p.reset(fabric=True, cycles=1)
        p.ahb_read(REG_FLUSH, 0, 0x7)
        p.delay(1200)
        p.ahb_read(REG_FLUSH, 0, 0x7)
    p.flush()
    p.end()
    return p


def backpressure():
    p = Program("backpressure", 0x90000)
    p.mem_cfg(100, 2, 12)
    for pipe in (0, 1):
        set_mask(p, pipe, 0x01)

    p.phase("dirty victims")
    victims = []
    for k in range(16):
        for pipe in (0, 1):
            h = half_line(pipe, k, 0xC000 + k, k % 2)
            victims.append(h)
            p.write(h, M32, ident=k % 4)
    p.wait_idle()
    p.count_clear()

    p.phase("R7 ready held low")
    p.mem_cfg(0, 2, 12)
    for k in range(16):
        for pipe in (0, 1):
            p.read(half_line(pipe, k, 0xC100 + k, 0), ident=4 + k % 4)
    p.delay(300)

    # Each read evicts one dirty half, so it queues a write-back and a fill request.
    p.mem_alternate(2, (16, 16))
    p.mem_cfg(50, 2, 30)
    p.drain()
    for h in victims:
        p.check_mem(h, writebacks=1)

    p.phase("random stalls")
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)
    p.mem_cfg(30, 0, 80)
    rng = random.Random(10)
    for k in range(300):
        for pipe in (0, 1):
            h = half_line(pipe, rng.randrange(8), 0xC200 + rng.randrange(16), rng.randrange(2))
            if rng.random() < 0.55:
                p.read(h, ident=8 + k % 8)
            else:
                p.write(h, rng.getrandbits(32), ident=8 + k % 8)
    p.wait_idle()

    p.phase("flush and compare")
    p.mem_cfg(40, 0, 40)
    p.settle()
    p.flush()
    p.end()
    return p


def random_run(seed):
    p = Program("random_%d" % seed, 0xA0000 + seed * 0x10000)
    rng = random.Random(seed)
    p.mem_cfg(80, 1, 30)
    pool = [half_line(pipe, s, 0xD000 + t, half)
            for pipe in (0, 1) for s in (3, 9, 17, 40) for t in range(10) for half in (0, 1)]
    for block in range(4):
        p.phase("random block %d" % block)
        for k in range(300):
            h = rng.choice(pool)
            gap = 0 if rng.random() < 0.6 else rng.randrange(4)
            ident = rng.randrange(8)
            choice = rng.random()
            if choice < 0.5:
                p.read(h, ident=ident, gap=gap)
            elif choice < 0.93:
                mask = rng.choice([M32, rng.getrandbits(32), 0x000000FF << (8 * rng.randrange(4)), 0])
                p.write(h, mask, ident=ident, gap=gap)
            else:
                p.fence(ident, gap=gap)
        p.delay(100 + rng.randrange(200))
        pipe = rng.randrange(2)
        p.ahb_write(WAY_MASK[pipe], rng.randrange(1, 256))
        p.mem_cfg(rng.choice([30, 60, 100]), rng.randrange(3), rng.randrange(3, 60))
        p.wait_idle()

    p.phase("flush and compare")
    for pipe in (0, 1):
        set_mask(p, pipe, 0xFF)
    p.settle()
    p.flush()
    p.end()
    return p


def workload():
    p = Program("workload", 0xE0000)
    p.mem_cfg(100, 4, 20)
    hot = {pipe: [half_line(pipe, 2 * k, 0xE000 + k, half) for k in range(16) for half in (0, 1)] for pipe in (0, 1)}

    p.phase("warm up")
    for k in range(32):
        for pipe in (0, 1):
            p.write(hot[pipe][k], M32, ident=k % 16)
    p.settle()

    p.phase("read hits")
    p.measure(1)
    for k in range(1500):
        for pipe in (0, 1):
            p.read(hot[pipe][k % 32], ident=k % 16, flags=F_MEASURE)
    p.wait_idle()

    p.phase("merged writes")
    p.measure(2)
    rng = random.Random(11)
    for k in range(800):
        for pipe in (0, 1):
            mask = M32 if k % 3 == 0 else rng.getrandbits(32)
            p.write(hot[pipe][(k * 7) % 32], mask, ident=16 + k % 16, flags=F_MEASURE)
    p.wait_idle()

    p.phase("read hit latency")
    p.measure(3)
    for k in range(16):
        for pipe in (0, 1):
            p.read(hot[pipe][(k * 5) % 32], ident=k, gap=12, flags=F_MEASURE)
    p.wait_idle()
    p.measure(0)

    p.phase("mixed traffic")
    for k in range(500):
        for pipe in (0, 1):
            h = hot[pipe][rng.randrange(32)]
            ident = rng.randrange(24)
            if rng.random() < 0.7:
                p.read(h, ident=ident)
            else:
                p.write(h, rng.getrandbits(32), ident=ident)
        if k % 50 == 49:
            p.fence(rng.randrange(24))
    p.end()
    return p


CASES = {
    "basic": basic,
    "hazards": hazards,
    "fences": fences,
    "errors": errors,
    "waymask": waymask,
    "flush": flush,
    "core_reset": core_reset,
    "fab_reset": fab_reset,
    "backpressure": backpressure,
    "random_1": lambda: random_run(1),
    "workload": workload,
}


def main():
    case_dir = sys.argv[1] if len(sys.argv) > 1 else CASE_DIR
    os.makedirs(case_dir, exist_ok=True)
    for name, build in CASES.items():
        program = build()
        path = os.path.join(case_dir, name + ".hex")
        program.save(path, GENERATOR)
        print("%s: %d records" % (path, len(program.lines)))


if __name__ == "__main__":
    main()
