import argparse
import copy
import os
import random

from model import fowey_model as rt
from model import script as sc

COMMAND = "python3 -m model.generate"
SHIFT = 8
ENTRY_MASK = 0xFFFFFF00
WAIT_LONG = 0xFFFFFFFF
SLOW_CLOCK = 100
LOCAL_GAP = 3
MBIST_CUT_NS = 2390


def key(ident, bucket, tag=0):
    return ((ident & 0x3FFFF) << 14) | ((bucket & 63) << 8) | (tag & 0xFF)


def start(name, enable=1, wait=WAIT_LONG):
    script = sc.Script(name, COMMAND)
    script.write(rt.CTRL, enable | (SHIFT << 9))
    script.write(rt.WAIT, wait)
    return script


def load_row(script, row, bucket, entries):
    """Six slots of a row: (ident, route) or None for an invalid slot."""
    for slot in range(6):
        item = entries[slot]
        if item is None:
            script.entry(row, slot, 0, 0, 0)
        else:
            ident, route = item
            script.entry(row, slot, key(ident, bucket), ENTRY_MASK, route)


def random_packet(generator, ident, bucket, tag, long=None, mark=0):
    if long is None:
        long = generator.random() < 0.5
    payload = generator.getrandbits(32) if long else None
    return rt.packet(key(ident, bucket, tag), payload, mark=mark, stamp=generator.getrandbits(2))


# TRAFFIC
def traffic():
    generator = random.Random(1)
    script = start("traffic")
    targets = []
    for row_index in range(4):
        entries = []
        for slot in range(6):
            index = row_index * 6 + slot
            links = 1 << (index % 6)
            if index % 3 == 0:
                links |= 1 << ((index + 3) % 6)
            cores = 0
            if index % 4 == 1:
                cores = (1 << (index % 16)) | 0x0100
            if index % 5 == 2:
                links = 0
                cores = 0x8000 >> (index % 16)
            if slot == 5:
                links = 0x20
                cores = 0
            ident = 0x100 + index
            entries.append((ident, rt.route_word(links, cores)))
            targets.append((ident, 1, row_index + 1))
        load_row(script, (254 + row_index) & 0xFF, 1, entries)
    script.bucket(1, 254, 4)
    script.bucket(2, 0, 0)
    load_row(script, 100, 3, [(0x200 + slot, rt.route_word(1 << slot)) for slot in range(6)])
    load_row(script, 101, 3, [(0x210 + slot, rt.route_word(1 << slot)) for slot in range(6)])
    script.bucket(3, 100, 2)
    broadcast = rt.route_word(0x3F, 0xFFFF)
    load_row(script, 50, 4, [(0x300, broadcast), (0x301, rt.route_word(0x21, 0x00F0)),
                             (0x302, rt.route_word(0x0C)), (0x303, rt.route_word(0, 0x0001)),
                             (0x304, rt.route_word(0x12, 0x1000)), (0x305, rt.route_word(0x20))])
    script.bucket(4, 50, 1)
    script.clear_counters()

    # latency of isolated packets, all to link 5, against a one-row bucket
    tag = 0
    for number in range(10):
        port = (0, 2)[number % 2]
        script.action(sc.WAIT_NS, d=20)
        for rows in range(5):
            tag += 1
            if rows == 0:
                bits, length = random_packet(generator, 0x305, 4, tag, long=False)
                script.send(port, bits, length, flags=sc.LATENCY | sc.REFERENCE, gap=number * 3)
            else:
                bits, length = random_packet(generator, 0x100 + (rows - 1) * 6 + 5, 1, tag, long=False)
                script.send(port, bits, length, flags=sc.LATENCY, gap=number * 3)
            script.quiet(limit_us=50)
    for rows in range(1, 5):
        ident = 0x100 + (rows - 1) * 6
        tag += 1
        bits, length = random_packet(generator, ident, 1, tag)
        script.send(rt.LOCAL, bits, length, flags=sc.LATENCY)
        script.quiet(limit_us=50)
    script.action(sc.LATENCY_REPORT)

    # the same packets counted in core cycles, with the core clock slowed
    slow = random.Random(13)
    script.action(sc.CORE_CLOCK, d=SLOW_CLOCK)
    for number, port in enumerate((1, 4)):
        for rows in range(5):
            tag_slow = 0xE0 + number * 8 + rows
            if rows == 0:
                bits, length = random_packet(slow, 0x305, 4, tag_slow, long=False)
                script.send(port, bits, length, flags=sc.CYCLES | sc.REFERENCE, gap=number * 7)
            else:
                bits, length = random_packet(slow, 0x100 + (rows - 1) * 6 + 5, 1, tag_slow)
                script.send(port, bits, length, flags=sc.CYCLES, gap=number * 7)
            script.quiet(limit_us=100)
    for rows in range(1, 5):
        bits, length = random_packet(slow, 0x100 + (rows - 1) * 6, 1, 0xF0 + rows)
        script.send(rt.LOCAL, bits, length, flags=sc.CYCLES)
        script.quiet(limit_us=100)
    script.action(sc.CORE_CLOCK, d=1)
    script.action(sc.CYCLE_REPORT)

    # mixed traffic on every port
    for index, (ident, bucket, _) in enumerate(targets):
        tag = (tag + 1) & 0xFF
        bits, length = random_packet(generator, ident, bucket, tag)
        script.send(index % rt.PORTS, bits, length)
    for number in range(30):
        for port in range(rt.PORTS):
            choice = generator.random()
            tag = (tag + 1) & 0xFF
            if choice < 0.55:
                ident, bucket, _ = targets[generator.randrange(len(targets))]
            elif choice < 0.65:
                ident, bucket = generator.getrandbits(16), 2
            elif choice < 0.75:
                ident, bucket = 0x220 + generator.randrange(8), 3
            else:
                ident, bucket = 0x300 + generator.randrange(6), 4
            bits, length = random_packet(generator, ident, bucket, tag)
            script.send(port, bits, length)
    script.quiet()
    script.counters()
    script.read(rt.DIVERT_COUNT)
    script.tally()
    return script


# EMERGENCY
def emergency():
    generator = random.Random(2)
    script = start("emergency", wait=8 | (0xFFFF << 16))
    to_two = 0x400
    to_two_three = 0x401
    to_four = 0x402
    to_five = 0x403
    to_three = 0x404
    hit_mixed = 0x405
    load_row(script, 60, 5, [(to_two, rt.route_word(0x04)), (to_two_three, rt.route_word(0x0C)),
                             (to_four, rt.route_word(0x10)), (to_five, rt.route_word(0x20)),
                             (to_three, rt.route_word(0x08)), (hit_mixed, rt.route_word(0x02, 0x0400))])
    script.bucket(5, 60, 1)
    to_link = 0x410
    load_row(script, 61, 15, [(to_link + link, rt.route_word(1 << link)) for link in range(6)])
    script.bucket(15, 61, 1)
    script.clear_counters()

    # diverted copies with link 2 dead
    script.action(sc.ALLOW, b=0x04, c=1)
    script.action(sc.HOLD, b=2)
    tag = 0
    for number in range(24):
        tag += 1
        bits, length = random_packet(generator, to_two if number % 2 else to_two_three, 5, tag, long=False)
        script.send(0, bits, length, gap=30)
        tag += 1
        bits, length = random_packet(generator, to_four, 5, tag, long=False)
        script.send(5, bits, length)
        tag += 1
        bits, length = random_packet(generator, to_five, 5, tag, long=False)
        script.send(4, bits, length)
    script.action(sc.WAIT_NS, d=1500)
    script.action(sc.RATE_START)
    script.action(sc.WAIT_NS, d=6000)
    script.action(sc.RATE_CHECK, b=4, c=2, d=21, w1=950)
    script.action(sc.RATE_CHECK, b=5, c=2, d=21, w1=950)
    script.action(sc.WAIT_NS, d=6000)
    script.action(sc.RELEASE, b=2)
    script.quiet()
    script.action(sc.EXPECT_DIVERTS, d=6)
    script.action(sc.EXPECT_PAIRS, d=1)
    script.tally(sc.TALLY_DIVERTS_EXACT)

    # every link full in turn, and a divert count past 32 read exactly
    script.action(sc.ALLOW, b=0x3F, c=1)
    expected = 6
    for link in range(rt.LINKS):
        script.action(sc.HOLD, b=link)
        for number in range(14):
            tag += 1
            bits, length = random_packet(generator, to_link + link, 15, tag, long=False)
            script.send((link + 3) % 6, bits, length)
        script.action(sc.WAIT_NS, d=7000)
        script.action(sc.RELEASE, b=link)
        script.quiet()
        expected += 4
        script.action(sc.EXPECT_DIVERTS, d=expected, note="link %d full" % link)
    script.tally(sc.TALLY_DIVERTS_EXACT)

    # dropped copies with links 2 and 3 dead
    script.write(rt.WAIT, 8 | (16 << 16))
    script.action(sc.ALLOW, b=0x04, c=3)
    script.action(sc.HOLD, b=2)
    script.action(sc.HOLD, b=3)
    for number in range(24):
        tag += 1
        bits, length = random_packet(generator, to_two, 5, tag)
        script.send(0, bits, length)
        tag += 1
        bits, length = random_packet(generator, to_four, 5, tag, long=False)
        script.send(5, bits, length)
        tag += 1
        bits, length = random_packet(generator, to_five, 5, tag, long=False)
        script.send(4, bits, length)
    script.action(sc.WAIT_NS, d=1500)
    script.action(sc.RATE_START)
    script.action(sc.WAIT_NS, d=6000)
    script.action(sc.RATE_CHECK, b=4, c=2, d=21, w1=950)
    script.action(sc.RATE_CHECK, b=5, c=2, d=21, w1=950)
    script.action(sc.WAIT_NS, d=8000)
    script.action(sc.RELEASE, b=2)
    script.action(sc.RELEASE, b=3)
    script.quiet()
    script.action(sc.EXPECT_TIMEOUTS, d=4)
    script.action(sc.ALLOW, b=0, c=0)
    script.tally()

    # marked arrivals
    script.write(rt.WAIT, WAIT_LONG)
    for port in range(rt.LINKS):
        tag += 1
        bits, length = random_packet(generator, to_two, 5, tag, mark=1)
        script.send(port, bits, length, note="first leg")
        tag += 1
        bits, length = random_packet(generator, hit_mixed, 5, tag, mark=2)
        script.send(port, bits, length, note="second leg, hit")
        tag += 1
        bits, length = random_packet(generator, 0x7777, 9, tag, mark=2)
        script.send(port, bits, length, note="second leg, miss")
    script.quiet()
    script.counters()
    script.tally()
    return script


# DROPS
def drops():
    generator = random.Random(3)
    script = start("drops")
    good = 0x500
    bad_route = 0x501
    nowhere = 0x502
    load_row(script, 70, 6, [(good, rt.route_word(0x02)), (bad_route, rt.route_word(0x04, parity_good=False)),
                             (nowhere, rt.route_word(0, 0)), (0x503, rt.route_word(0x08)),
                             (0x504, rt.route_word(0, 0x0003)), (0x505, rt.route_word(0x01))])
    script.bucket(6, 70, 1)
    script.clear_counters()
    script.write(rt.DROP_INFO, 0)

    def one(port, bits, length=None, beats=None, note=None):
        script.send(port, bits, length, beats=beats, note=note)
        script.quiet()

    tag = 0x10
    bits, length = rt.packet(key(good, 6, 1), parity_good=False)
    one(1, bits, length, note="parity")
    script.capture()
    script.counters()
    bits, length = rt.packet(key(good, 6, 2), 0x12345678, kind=1)
    one(2, bits, length, note="type, not captured")
    script.capture()
    script.counters()

    # every reason captured after a clear
    cases = [
        (3, rt.packet(key(good, 6, 3))[0], None, 19, "short link frame"),
        (4, rt.packet(key(good, 6, 4), 0xCAFEF00D)[0], None, 30, "link frame between lengths"),
        (6, rt.packet(key(good, 6, 5))[0], None, 6, "local frame of six beats"),
        (0, rt.packet(key(good, 6, 6), flag=1)[0], 40, None, "flag set on a short packet"),
        (5, rt.packet(key(good, 6, 7), 0x0F0F0F0F, flag=0)[0], 72, None, "flag clear on a long packet"),
        (6, rt.packet(key(good, 6, 8), parity_good=False)[0], 40, None, "local parity"),
        (6, rt.packet(key(good, 6, 9), kind=2)[0], 40, None, "local type"),
        (2, rt.packet(key(good, 6, 10), mark=3)[0], 40, None, "mark 11"),
        (6, rt.packet(key(good, 6, 11), mark=1)[0], 40, None, "local with mark 01"),
        (6, rt.packet(key(good, 6, 12), 0x55AA55AA, mark=2)[0], 72, None, "local with mark 10"),
        (6, rt.packet(key(0x7123, 6, 13))[0], 40, None, "local miss"),
        (6, rt.packet(key(0x7124, 2, 14), 0x11111111)[0], 72, None, "local miss, empty bucket"),
        (1, rt.packet(key(bad_route, 6, 15))[0], 40, None, "route parity"),
        (6, rt.packet(key(bad_route, 6, 16), 0xDEADBEEF)[0], 72, None, "local route parity"),
        (4, rt.packet(key(nowhere, 6, 17))[0], 40, None, "no destination"),
    ]
    for port, bits, length, beats, note in cases:
        script.write(rt.DROP_INFO, 0)
        if beats is not None:
            outcome = script.send(port, bits, beats=beats, note=note)
            script.quiet()
            width = 8 if port == rt.LOCAL else 2
            covered = min(beats * width, 40)
            script.capture(mask_long=True, bits_mask=(1 << covered) - 1)
        else:
            one(port, bits, length, note=note)
            script.capture()
        script.read(rt.DROP_COUNT + script.model.capture_reason)
    script.counters()

    # later drops counted, first one kept
    bits, length = rt.packet(key(good, 6, 20), 0x01020304, parity_good=False)
    one(0, bits, length, note="parity, captured")
    for number in range(3):
        bits, length = rt.packet(key(nowhere, 6, 21 + number))
        one(number, bits, length, note="no destination, counted")
    script.capture()
    script.counters()

    # invalid entries never match
    load_row(script, 71, 7, [(0x600, rt.route_word(0x01)), (0x601, rt.route_word(0x02)),
                             (0x602, rt.route_word(0x04)), None, None, None])
    load_row(script, 72, 8, [None] * 6)
    script.bucket(7, 71, 1)
    script.bucket(8, 72, 1)
    for port in range(rt.PORTS):
        tag += 1
        bits, length = random_packet(generator, 0x6FF, 7, tag)
        script.send(port, bits, length, note="partly filled row, miss")
        tag += 1
        bits, length = random_packet(generator, 0x600, 7, tag)
        script.send(port, bits, length, note="partly filled row, hit")
        tag += 1
        bits, length = random_packet(generator, 0x000, 8, tag)
        script.send(port, bits, length, note="zeroed row, miss")
    script.quiet()
    script.counters()

    # timeout at a dead local port
    script.write(rt.WAIT, 1 | (1 << 16))
    script.write(rt.DROP_INFO, 0)
    script.action(sc.ALLOW, b=0x40, c=2)
    script.action(sc.HOLD, b=6)
    bits, length = rt.packet(key(0x504, 6, 0x77), 0x0BADC0DE)
    for number in range(14):
        script.send(0, bits, length, note="to a dead local port")
    script.action(sc.WAIT_NS, d=8000)
    script.action(sc.RELEASE, b=6)
    script.quiet()
    script.action(sc.EXPECT_TIMEOUTS, d=1)
    script.model.timeout(0, bits, length)
    script.capture()
    script.tally()
    return script


# SPI
def spi():
    generator = random.Random(4)
    script = sc.Script("spi", COMMAND)
    script.action(sc.SPI_FAST)
    script.read(rt.ID)
    script.read(rt.CTRL)
    script.read(rt.WAIT)
    script.read(rt.STATUS, value=0x7F << 14, mask=0x1FFFFF, note="ports up, MBIST idle")
    script.read(rt.DROP_INFO)
    for address in (rt.STAGE_KEY, rt.STAGE_MASK, rt.STAGE_ROUTE):
        script.read(address)
    script.write(rt.WAIT, 0)
    script.read(rt.WAIT, note="zero stored as one")
    script.write(rt.CTRL, 0xFFFFC000 | (31 << 9) | 1)
    script.read(rt.CTRL, note="key_shift saturates, upper bits read 0")
    script.write(rt.BUCKET + 9, 0xFFFFFFFF)
    script.read(rt.BUCKET + 9, note="count stored as 4")
    script.write(rt.BUCKET + 9, 0)

    # every bit of the RW registers both ways
    script.write(rt.CTRL, (5 << 9) | 1)
    script.read(rt.CTRL)
    script.write(rt.CTRL, 26 << 9)
    script.read(rt.CTRL)
    for pattern in (0xAAAAAAAA, 0x55555555):
        script.write(rt.WAIT, pattern)
        script.read(rt.WAIT)
    for address, value in ((rt.STAGE_KEY, 0xA5A5F00F), (rt.STAGE_MASK, 0x5A5A0FF0), (rt.STAGE_ROUTE, 0x00C0FFEE)):
        script.write(address, value)
        script.read(address)
        script.write(address, ~value & 0xFFFFFFFF)
        script.read(address)
    script.write(rt.CTRL, 1 | (SHIFT << 9))
    script.write(rt.WAIT, WAIT_LONG)

    # table read back
    old = 0x700
    new = 0x701
    entries = [(old, rt.route_word(0x02)), (0x702, rt.route_word(0x01, 0x00FF)),
               (0x703, rt.route_word(0x20)), (0x704, rt.route_word(0x10)),
               (0x705, rt.route_word(0, 0x8000)), (0x706, rt.route_word(0x3F))]
    load_row(script, 80, 10, entries)
    script.bucket(10, 80, 1)
    for slot in (0, 2, 5):
        script.write(rt.TABLE_READ, 80 | (slot << 8))
        for address in (rt.READ_KEY, rt.READ_MASK, rt.READ_ROUTE):
            script.read(address)
    script.clear_counters()

    # register access and table write under traffic
    after = copy.deepcopy(script.model)
    after.table[80][0] = (key(new, 10), ENTRY_MASK, rt.route_word(0x10))
    tag = 0
    for number in range(40):
        for port in range(rt.PORTS):
            tag = (tag + 1) & 0xFF
            choice = number % 3
            if choice == 0 and port != rt.LOCAL:
                ident = old
            elif choice == 1 and port != rt.LOCAL:
                ident = new
            else:
                ident = 0x702 + generator.randrange(5)
            bits, length = random_packet(generator, ident, 10, tag)
            if ident in (old, new):
                later = after.receive(port, rt.beats_for(port, length), bits)
                outcome = script.model.receive(port, rt.beats_for(port, length), bits)
                if (len(later.copies) == 1 and len(outcome.copies) == 1
                        and later.copies[0].port != outcome.copies[0].port):
                    script.emit_packet(port, rt.beats_for(port, length), bits, outcome, alternative=later, gap=50)
                else:
                    script.emit_packet(port, rt.beats_for(port, length), bits, outcome, gap=50)
            else:
                script.send(port, bits, length, gap=50)
    for number in range(2):
        script.read(rt.ID)
        script.read(rt.WAIT)
        script.read(rt.BUCKET + 10)
    script.write(rt.STAGE_KEY, key(new, 10))
    script.write(rt.STAGE_ROUTE, rt.route_word(0x10))
    script.write(rt.TABLE_WRITE, 80)
    for number in range(3):
        script.read(rt.CTRL)
        script.read(rt.STAGE_KEY)
    script.quiet()
    script.action(sc.EXPECT_ALTERNATIVES, d=10)
    script.write(rt.TABLE_READ, 80)
    script.read(rt.READ_KEY)
    script.read(rt.READ_ROUTE)
    script.read(rt.ID)
    return script


# RESETS
def reset_traffic(script, generator, count, ports=range(rt.PORTS), ident_base=0x800, bucket=11, tag=0, gap=40):
    for number in range(count):
        for port in ports:
            tag = (tag + 1) & 0xFF
            ident = ident_base + generator.randrange(6)
            bits, length = random_packet(generator, ident, bucket, tag)
            script.send(port, bits, length, gap=gap)
    return tag


def reset_table(script, bucket=11, row=90):
    entries = [(0x800, rt.route_word(0x01)), (0x801, rt.route_word(0x22, 0x0011)),
               (0x802, rt.route_word(0x04)), (0x803, rt.route_word(0x08, 0x0100)),
               (0x804, rt.route_word(0x30)), (0x805, rt.route_word(0x02, 0xF000))]
    load_row(script, row, bucket, entries)
    script.bucket(bucket, row, 1)


def reset_core():
    generator = random.Random(5)
    script = start("reset_core")
    reset_table(script)
    script.clear_counters()
    reset_traffic(script, generator, 40)
    script.action(sc.WAIT_NS, d=6000)
    script.action(sc.ROUTER_RESET_ON)
    script.read(rt.ID, note="registers during the router reset")
    script.read(rt.CTRL, value=script.model.read(rt.CTRL) | 0x2, note="router_reset set")
    script.action(sc.ROUTER_RESET_OFF)
    script.read(rt.CTRL, note="first access after the router reset")
    script.read(rt.WAIT)
    script.quiet()
    script.action(sc.EXPECT_CUTS, b=0x7F, d=1)
    reset_traffic(script, generator, 6, tag=0x80)
    script.quiet()
    script.tally()

    # release as early as the registers allow, with traffic waiting in every partner
    script.action(sc.ROUTER_RESET_ON, c=1)
    reset_traffic(script, generator, 6, tag=0xA0, gap=0)
    script.action(sc.ROUTER_RESET_OFF)
    script.quiet()
    script.tally()
    return script


def reset_link():
    generator = random.Random(6)
    script = start("reset_link", wait=300 | (300 << 16))
    reset_table(script)
    # Local packets go back to the local cores, spaced so that the local output keeps up with them. The local
    # partner is then seldom short of credit, and the packet that the token cuts short is followed to delivery.
    load_row(script, 91, 16, [(0x810, rt.route_word(0, 0x0F0F))] + [None] * 5)
    script.bucket(16, 91, 1)
    script.clear_counters()
    script.action(sc.JUNK, b=6, d=5, note="frames before every acknowledge")
    for port, first, count in ((1, 0x00, 24), (6, 0x60, 60)):
        others = [other for other in range(rt.PORTS) if other != port]
        if port != rt.LOCAL:
            script.action(sc.ALLOW, b=1 << port, c=3)
        tag = reset_traffic(script, generator, 20, ports=others, tag=first, gap=80)
        for number in range(count):
            tag = (tag + 1) & 0xFF
            if port == rt.LOCAL:
                bits, length = random_packet(generator, 0x810, 16, tag, long=True)
                script.send(port, bits, length, gap=LOCAL_GAP)
            else:
                bits, length = random_packet(generator, 0x800 + generator.randrange(6), 11, tag, long=True)
                script.send(port, bits, length)
        script.action(sc.ALLOW, b=0, c=0)
        script.action(sc.WAIT_NS, d=5000)
        script.action(sc.LINK_RESET_ON, b=port)
        script.action(sc.LINK_RESET_OFF, b=port)
        script.read(rt.CTRL, note="first access after the link reset")
        script.quiet()
        script.action(sc.EXPECT_CUTS, b=1 << port, d=1)
    script.action(sc.JUNK, b=6, c=3, d=0)

    # every other link alone, with traffic in both directions; on link 5 the partner is down across the
    # router's release, so its first token reaches a router end that waits for an acknowledge
    tag = 0xC0
    for port in (0, 2, 3, 4, 5):
        tag = reset_traffic(script, generator, 2, tag=tag, gap=10)
        script.action(sc.WAIT_NS, d=1000)
        script.action(sc.LINK_RESET_ON, b=port)
        script.read(rt.CTRL, value=script.model.read(rt.CTRL) | (0x4 << port), note="link_reset set")
        if port == 5:
            script.partner_reset(port, [(sc.STEP_DOWN, 60)] * 5 + [(sc.STEP_UP, 1)], at_once=True,
                                 note="partner down across the release")
        script.action(sc.LINK_RESET_OFF, b=port)
        script.quiet()

    # the partner end resets itself twice while its tokens are on the wire
    twice = [(sc.STEP_DOWN, 10), (sc.STEP_UP, 3), (sc.STEP_DOWN, 10), (sc.STEP_UP, 1)]
    # a one-cycle reset of the partner's link side just after its first token
    link_cycle = [(sc.STEP_DOWN, 1), (sc.STEP_LINK, 1), (sc.STEP_DOWN, 8), (sc.STEP_UP, 1)]
    for steps, ports, note in ((twice, (2, 0, 4, 6), "two quick resets"),
                               (link_cycle, (5, 6, 1, 3), "one-cycle link reset after the first token")):
        tag = reset_traffic(script, generator, 3, tag=tag, gap=0)
        script.action(sc.WAIT_NS, d=300)
        for port in ports:
            script.partner_reset(port, steps, note=note)
        script.quiet()
    reset_traffic(script, generator, 6, tag=tag)
    script.quiet()
    script.tally()
    return script


def reset_spi_chip():
    generator = random.Random(7)
    script = start("reset_spi_chip")
    reset_table(script)
    script.clear_counters()
    script.action(sc.SPI_ABORT, b=20, w1=0x00020002, note="write cut after 20 bits")
    script.read(rt.WAIT, note="no write took place")
    script.action(sc.SPI_ABORT, b=39, w1=0x00030003, note="write cut after 39 bits")
    script.read(rt.WAIT)
    script.action(sc.SPI_ABORT, b=40, w1=0x00050005, note="write cut just after the 40th bit")
    script.model.write(rt.WAIT, 0x00050005)
    script.read(rt.WAIT, note="write carried out")
    script.action(sc.SPI_ABORT, b=4, c=1, w1=0, note="read cut in its command byte")
    script.read(rt.ID)
    script.write(rt.WAIT, WAIT_LONG)
    reset_traffic(script, generator, 30)
    script.action(sc.WAIT_NS, d=6000)
    script.action(sc.CHIP_RESET)
    script.model.reset()
    for address in (rt.ID, rt.CTRL, rt.WAIT, rt.DROP_INFO, rt.PACKET_COUNT, rt.DROP_COUNT + 1, rt.WALK_COUNT,
                    rt.BUCKET + 11, rt.STAGE_KEY):
        script.read(address, note="reset value")
    script.read(rt.STATUS, value=0x7F << 14, mask=0x1FFFFF, note="ports up again")
    script.write(rt.CTRL, 1 | (SHIFT << 9))
    script.write(rt.WAIT, WAIT_LONG)
    reset_table(script)
    reset_traffic(script, generator, 8, tag=0x90)
    script.quiet()
    script.counters()
    script.tally()
    return script


# MBIST
def mbist():
    generator = random.Random(8)
    script = start("mbist")
    reset_table(script)
    tag = reset_traffic(script, generator, 4)
    script.quiet()
    script.write(rt.MBIST, 1, note="ignored while enabled")
    script.read(rt.STATUS, mask=0x3FFF)
    tag = reset_traffic(script, generator, 4, tag=tag)
    script.quiet()
    script.write(rt.CTRL, SHIFT << 9)
    # every bucket entry holds its own value until MBIST clears them all
    for index in range(64):
        script.write(rt.BUCKET + index, ((index * 0x9D + 0x35) & 0xFF) | (((index + 3) % 8) << 8))
    for index in range(64):
        script.read(rt.BUCKET + index)
    script.write(rt.MBIST, 1)
    script.read(rt.STATUS, value=0x2, mask=0x3, note="busy")
    # MBIST reads and writes every cycle, so one of its accesses falls in the first cycle after this router reset
    script.action(sc.ROUTER_RESET_ON)
    script.action(sc.ROUTER_RESET_OFF)
    script.read(rt.STATUS, value=0x2, mask=0x3, note="still busy after the router reset")
    script.poll(rt.STATUS, 0x1, 0x3FFF, 400, zero=0x3FFC)
    script.read(rt.STATUS, mask=0x3FFF, note="done, no fail bit")
    for index in range(64):
        script.read(rt.BUCKET + index, note="directory cleared" if index == 0 else None)
    script.write(rt.CTRL, 1 | (SHIFT << 9))
    script.clear_counters()
    tag = reset_traffic(script, generator, 4, tag=tag)
    script.quiet()
    script.bucket(11, 90, 1)
    tag = reset_traffic(script, generator, 4, tag=tag)
    script.quiet()
    script.counters()
    script.tally()
    script.write(rt.TABLE_READ, 90 | (1 << 8))
    for address in (rt.READ_KEY, rt.READ_MASK, rt.READ_ROUTE):
        script.read(address, note="table left zero")
    script.write(rt.CTRL, SHIFT << 9)
    script.write(rt.MBIST, 1, note="second start")
    script.read(rt.STATUS, value=0x2, mask=0x3, note="busy, done cleared")
    script.poll(rt.STATUS, 0x1, 0x3FFF, 400, zero=0x3FFC)
    script.read(rt.STATUS, mask=0x3FFF)

    # A run cut short by rst_n between rows 34 and 36 of its first ones pass. Row 34 then holds ones and row 36
    # zeros, and a slot whose BIST address is wrong by a low bit holds another pattern in at least one of them.
    script.write(rt.MBIST, 1, note="third start")
    script.action(sc.CHIP_RESET, d=MBIST_CUT_NS)
    script.model.reset()
    script.read(rt.STATUS, value=0, mask=0x3, note="stopped by rst_n")
    script.action(sc.SLOTS_ALIKE, b=34, c=1)
    script.action(sc.SLOTS_ALIKE, b=36, c=2)

    # The start is the last request before rst_n, and a request kept across rst_n would start MBIST again. One
    # more read turns the request toggle to its other value for a second cut, so either value is seen.
    script.read(rt.ID)
    script.write(rt.MBIST, 1, note="fourth start")
    script.action(sc.CHIP_RESET, d=MBIST_CUT_NS)
    script.model.reset()
    script.read(rt.STATUS, value=0, mask=0x3, note="stopped by rst_n")
    return script


# THROUGHPUT
def four_row_bucket(script, bucket, base, hit_ident, hit_route):
    for row_index in range(4):
        entries = []
        for slot in range(6):
            entries.append((0x900 + (slot % 3), rt.route_word(0x01)))
        if row_index == 3:
            entries[5] = (hit_ident, hit_route)
        load_row(script, base + row_index, bucket, entries)
    script.bucket(bucket, base, 4)


def walk_rate():
    generator = random.Random(9)
    script = start("walk_rate", enable=0)
    four_row_bucket(script, 12, 120, 0x9AA, rt.route_word(0, 0x0F0F))
    tag = 0
    for number in range(4):
        for port in range(rt.PORTS):
            tag += 1
            ident = 0x9AA if port == rt.LOCAL else 0x9BB
            bits, length = random_packet(generator, ident, 12, tag, long=False)
            script.send(port, bits, length)
    script.action(sc.WAIT_NS, d=5000)
    script.clear_counters()
    script.write(rt.CTRL, 1 | (SHIFT << 9))
    script.quiet()
    script.action(sc.WALK_FIGURE, d=28)
    script.tally(sc.TALLY_WALKS)
    return script


def workload():
    script = start("workload", wait=0)
    four_row_bucket(script, 13, 130, 0x9CC, rt.route_word(0x3F, 0xFFFF))
    script.action(sc.ALLOW, b=0x7F, c=3)
    script.clear_counters()
    script.action(sc.WINDOW_START)
    for number in range(720):
        for port in range(rt.PORTS):
            if port != rt.LOCAL and number >= 200:
                continue
            payload = 0x55555555 if (number + port) % 2 else 0xAAAAAAAA
            tag = (number * 7 + port) & 0xFF
            bits, length = rt.packet(key(0x9CC, 13, tag), payload, stamp=number & 3)
            script.send(port, bits, length)
    script.action(sc.WAIT_NS, d=3000)
    script.action(sc.RATE_START)
    script.action(sc.WAIT_NS, d=130000)
    for port in range(rt.PORTS):
        script.action(sc.RATE_CHECK, b=port, c=1, d=10 if port == rt.LOCAL else 37, w1=950)
        script.action(sc.RATE_CHECK, b=port, c=2, d=12 if port == rt.LOCAL else 37, w1=950)
    script.action(sc.STOP_AFTER, d=5000)
    script.action(sc.WINDOW_END)
    script.quiet()
    script.action(sc.VIRUS_FIGURE)
    script.tally(sc.TALLY_WALKS)
    return script


def link_rate():
    generator = random.Random(11)
    script = start("link_rate")
    load_row(script, 110, 14, [(0xA00, rt.route_word(0x01)), (0xA01, rt.route_word(0x08)),
                               None, None, None, None])
    script.bucket(14, 110, 1)
    script.clear_counters()
    for number in range(110):
        bits, length = random_packet(generator, 0xA00, 14, number, long=False)
        script.send(0, bits, length)
    script.action(sc.WAIT_NS, d=3000)
    script.action(sc.RATE_START)
    script.action(sc.WAIT_NS, d=30000)
    script.action(sc.RATE_CHECK, b=0, c=1, d=21, w1=950)
    script.action(sc.RATE_CHECK, b=0, c=2, d=21, w1=950)
    script.quiet()
    for number in range(100):
        bits, length = random_packet(generator, 0xA01, 14, number, long=False)
        script.send(0, bits, length)
        if number < 70:
            bits, length = random_packet(generator, 0xA7F, 14, number, long=True)
            script.send(3, bits, length)
    script.action(sc.WAIT_NS, d=3000)
    script.action(sc.RATE_START)
    script.action(sc.WAIT_NS, d=30000)
    script.action(sc.RATE_CHECK, b=0, c=1, d=21, w1=950)
    script.action(sc.RATE_CHECK, b=0, c=2, d=37, w1=950)
    script.quiet()
    script.counters()
    script.tally()
    return script


def framing():
    generator = random.Random(12)
    script = start("framing")
    reset_table(script)
    script.clear_counters()
    script.write(rt.DROP_INFO, 0)
    first, _ = rt.packet(key(0x800, 11, 1))
    second, _ = rt.packet(key(0x802, 11, 2))
    script.send(1, first | (second << 40), beats=40, note="two packets without an idle beat")
    script.quiet()
    script.capture(mask_long=True, bits_mask=(1 << 40) - 1)
    script.counters()
    script.write(rt.DROP_INFO, 0)
    script.send(6, first | (second << 40), beats=10, note="two local packets without an idle beat")
    script.quiet()
    script.capture(mask_long=True, bits_mask=(1 << 40) - 1)
    reset_traffic(script, generator, 6)
    script.quiet()
    script.counters()
    script.tally()
    return script


# DEAD LINK
# Link 2 stays full long past wait1 + wait2. A copy for it is still diverted to link 3, however long link 2 has been
# full, and is dropped only once link 3 has been full for wait1 + wait2 as well. A partner that holds takes four
# packets and the output FIFO four more, so ten packets fill a link and the last two leave by the detour.
def dead_link():
    generator = random.Random(14)
    script = start("dead_link", wait=100 | (100 << 16))
    dead = 2
    detour = (dead + 1) % rt.LINKS
    arrival = 5
    bucket = 16
    to_dead = 0xD00
    to_detour = 0xD01
    load_row(script, 160, bucket, [(to_dead, rt.route_word(1 << dead)), (to_detour, rt.route_word(1 << detour))]
             + [None] * 4)
    script.bucket(bucket, 160, 1)
    script.read(rt.STATUS, value=0x7F << 14, mask=0x7F << 14, note="every port up")
    tag = 0

    def fill(ident):
        nonlocal tag
        for number in range(10):
            tag += 1
            bits, length = random_packet(generator, ident, bucket, tag, long=False)
            script.send(arrival, bits, length)
        script.action(sc.WAIT_NS, d=12000)

    def probe(note):
        nonlocal tag
        tag += 1
        bits, length = random_packet(generator, to_dead, bucket, tag, long=False)
        script.send(arrival, bits, length, note=note)
        script.action(sc.WAIT_NS, d=2000)
        return bits, length

    # link 2 full for over 1,000 cycles
    script.action(sc.ALLOW, b=1 << dead, c=1)
    script.action(sc.HOLD, b=dead)
    fill(to_dead)

    # diverted with link 3 free
    script.clear_counters()
    for number in range(6):
        probe("diverted to link 3")
        script.model.divert()
    script.action(sc.EXACT_DIVERTS, d=6)
    script.read(rt.DIVERT_COUNT)
    script.read(rt.DROP_COUNT + rt.TIMEOUT)

    # dropped with link 3 full as well
    script.action(sc.ALLOW, b=1 << detour, c=1)
    script.action(sc.HOLD, b=detour)
    fill(to_detour)
    script.clear_counters()
    script.write(rt.DROP_INFO, 0)
    script.action(sc.ALLOW, b=1 << dead, c=2)
    for number in range(4):
        bits, length = probe("dropped as timeout")
        script.model.timeout(arrival, bits, length)
    script.read(rt.DROP_COUNT + rt.TIMEOUT)
    script.read(rt.DIVERT_COUNT)
    script.capture()

    # both links released
    script.action(sc.RELEASE, b=dead)
    script.action(sc.RELEASE, b=detour)
    script.quiet()
    script.action(sc.EXPECT_TIMEOUTS, d=4)
    script.action(sc.ALLOW, b=0, c=0)
    script.counters(range(8))
    script.tally(sc.TALLY_DIVERTS_EXACT)
    return script


# DIVERT COUNT
# Every port offers packets for all six links far faster than the links carry them, so an output is full whenever a
# packet reaches it and nearly every copy is diverted after one cycle. A diverted copy is counted once it is written
# toward the next link, so the links' line rate bounds the run at six diverts per 21 link cycles.
DIVERT_LEAST = (1 << 17) + 2048


def divert_count():
    script = start("divert_count", wait=1 | (0xFFFF << 16))
    script.action(sc.WATCHDOG, d=14000)
    broadcast = 0xB00
    load_row(script, 140, 17, [(broadcast, rt.route_word(0x3F))] + [None] * 5)
    script.bucket(17, 140, 1)
    script.clear_counters()
    script.action(sc.ALLOW, b=0x3F, c=1)
    bits, length = rt.packet(key(broadcast, 17))
    # 2048 copies more than the least, for those that find an output free at the start
    frames = (DIVERT_LEAST + 2048) // (rt.LINKS * rt.PORTS) + 1
    for port in range(rt.PORTS):
        script.repeat(port, bits, length, frames)
    script.action(sc.WAIT_NS, d=20000)
    script.action(sc.RATE_START)
    script.action(sc.WAIT_NS, d=30000)
    for link in range(rt.LINKS):
        script.action(sc.RATE_CHECK, b=link, c=2, d=21, w1=950)
    script.quiet(limit_us=12000)
    script.counters(range(8))
    script.read(rt.WALK_COUNT)
    script.read(rt.DROP_INFO, mask=0x1)
    script.action(sc.EXACT_DIVERTS, d=DIVERT_LEAST)
    return script


# MBIST ON A FAULTY SRAM
# For the extra bench, which puts a model with data bit 31 stuck at 0 in place of route SRAM 3.
def mbist_fault():
    generator = random.Random(13)
    script = start("mbist_fault")
    reset_table(script)
    reset_traffic(script, generator, 2)
    script.quiet()
    script.write(rt.CTRL, SHIFT << 9)
    script.write(rt.MBIST, 1)
    script.read(rt.STATUS, value=0x2, mask=0x3, note="busy")
    script.poll(rt.STATUS, 0x801, 0x3FFF, 400, zero=0x37FC)
    script.read(rt.STATUS, value=0x801, mask=0x3FFF, note="done, route SRAM 3 failed alone")
    script.tally()
    return script


RUNS = [traffic, emergency, drops, spi, reset_core, reset_link, reset_spi_chip, mbist,
        walk_rate, workload, link_rate, framing, dead_link, divert_count, mbist_fault]


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench cases.")
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for run in RUNS:
        script = run()
        path = os.path.join(arguments.out, run.__name__ + ".hex")
        with open(path, "w") as handle:
            handle.write(script.text())
        print("%-16s %5d records  %s" % (run.__name__, len(script.lines), path))


if __name__ == "__main__":
    main()
