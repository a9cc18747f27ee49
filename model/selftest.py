import sys

from model import fowey_model as rt


def odd(bits, length):
    return rt.ones(bits & ((1 << length) - 1)) % 2 == 1


def key(ident, bucket, tag=0):
    return (ident << 14) | (bucket << 8) | tag


def router_with_row():
    """Bucket 5 at rows 255 and 0 (wrapping), key_shift 8."""
    router = rt.Router()
    router.write(rt.CTRL, 1 | (8 << 9))
    entries = [
        (255, 0, key(0x10, 5), 0xFFFFFF00, rt.route_word(0x05, 0x0003)),
        (255, 1, 0, 0, rt.route_word(0x01, valid=0)),
        (0, 0, key(0x11, 5), 0xFFFFFF00, rt.route_word(0x04, parity_good=False)),
        (0, 1, key(0x12, 5), 0xFFFFFF00, rt.route_word(0, 0)),
        (0, 2, key(0x13, 5), 0xFFFFFF00, rt.route_word(0x20)),
    ]
    for row, slot, entry_key, mask, route in entries:
        router.write(rt.STAGE_KEY, entry_key)
        router.write(rt.STAGE_MASK, mask)
        router.write(rt.STAGE_ROUTE, route)
        router.write(rt.TABLE_WRITE, row | (slot << 8))
    router.write(rt.BUCKET + 5, 255 | (2 << 8))
    return router


def cases():
    """Each case: name, value from the model, value worked by hand."""
    result = []

    bits, length = rt.packet(0x12345678)
    result.append(("40-bit packet has odd parity", odd(bits, length), True))
    bits, length = rt.packet(0x12345678, 0xFFFF0000, mark=2, stamp=3)
    result.append(("72-bit packet fields", (length, (bits >> 1) & 1, (bits >> 2) & 3, (bits >> 4) & 3), (72, 1, 3, 2)))
    result.append(("mark change keeps odd parity", odd(rt.set_mark(bits, 1), 72), True))
    result.append(("route word parity bit 23", rt.route_word(0x01) >> 23, 0))
    result.append(("route word parity over two bits", (rt.route_word(0x01, 0x0001) >> 23) & 1, 1))

    # default routes
    router = rt.Router()
    bits, length = rt.packet(0xABCDEF01)
    outcome = router.receive(2, 20, bits)
    result.append(("miss from link 2 leaves on link 5", [(c.port, c.bits) for c in outcome.copies], [(5, bits)]))
    outcome = router.receive(6, 5, bits)
    result.append(("local miss dropped", (outcome.copies, outcome.reason), ([], rt.LOCAL_MISS)))
    result.append(("local miss captured", router.read(rt.DROP_INFO), 1 | (6 << 1) | (4 << 4)))

    # marks
    marked, _ = rt.packet(0xABCDEF01, mark=1)
    outcome = router.receive(4, 20, marked)
    copy = outcome.copies[0]
    result.append(("mark 01 from link 4 leaves on link 5 marked 10",
                   (copy.port, (copy.bits >> 4) & 3, odd(copy.bits, 40)), (5, 2, True)))
    marked, _ = rt.packet(0xABCDEF01, mark=2)
    outcome = router.receive(1, 20, marked)
    copy = outcome.copies[0]
    result.append(("mark 10 from link 1 misses as if from link 2",
                   (copy.port, (copy.bits >> 4) & 3, odd(copy.bits, 40)), (5, 0, True)))
    marked, _ = rt.packet(0xABCDEF01, mark=1)
    result.append(("mark on a local packet", router.receive(6, 5, marked).reason, rt.MARK))
    marked, _ = rt.packet(0xABCDEF01, mark=3)
    result.append(("mark 11 on a link", router.receive(0, 20, marked).reason, rt.MARK))

    # header check order
    bad, _ = rt.packet(0x1, kind=1, parity_good=False)
    result.append(("parity before type", router.receive(0, 20, bad).reason, rt.PARITY))
    result.append(("frame length before parity", router.receive(0, 21, bad).reason, rt.LENGTH))
    flagged, _ = rt.packet(0x1, flag=1, kind=1)
    result.append(("type before payload flag", router.receive(0, 20, flagged).reason, rt.TYPE))
    flagged, _ = rt.packet(0x1, flag=1, mark=3)
    result.append(("payload flag before mark", router.receive(0, 20, flagged).reason, rt.LENGTH))

    # lookup
    router = router_with_row()
    bits, length = rt.packet(key(0x10, 5, 0x42), 0x0BADF00D)
    outcome = router.receive(3, 36, bits)
    result.append(("hit in row 255 slot 0", sorted((c.port, c.cores) for c in outcome.copies),
                   [(0, 0), (2, 0), (6, 3)]))
    bits, length = rt.packet(key(0x13, 5))
    outcome = router.receive(3, 20, bits)
    result.append(("hit in wrapped row 0 slot 2", ([c.port for c in outcome.copies], outcome.rows), ([5], 2)))
    bits, length = rt.packet(key(0x11, 5))
    result.append(("route parity error", router.receive(3, 20, bits).reason, rt.ROUTE_PARITY))
    bits, length = rt.packet(key(0x12, 5))
    result.append(("no destination", router.receive(3, 20, bits).reason, rt.NO_DESTINATION))
    bits, length = rt.packet(key(0x77, 5))
    outcome = router.receive(3, 20, bits)
    result.append(("invalid entry with mask 0 never matches", [c.port for c in outcome.copies], [0]))
    result.append(("first drop kept", (router.read(rt.DROP_INFO) >> 4) & 7, rt.ROUTE_PARITY))
    result.append(("later drops counted", (router.read(rt.DROP_COUNT + 5), router.read(rt.DROP_COUNT + 6)), (1, 1)))
    router.write(rt.DROP_INFO, 0)
    result.append(("DROP_INFO write clears valid", router.read(rt.DROP_INFO) & 1, 0))

    # registers
    router.write(rt.CTRL, 31 << 9)
    result.append(("key_shift stored as 26", (router.read(rt.CTRL) >> 9) & 31, 26))
    router.write(rt.WAIT, 0)
    result.append(("WAIT zero stored as one", router.read(rt.WAIT), 0x00010001))
    router.write(rt.BUCKET + 1, 0x7FF)
    result.append(("bucket count stored as 4", router.read(rt.BUCKET + 1), 0x4FF))

    # MBIST
    router = router_with_row()
    router.write(rt.MBIST, 1)
    result.append(("MBIST ignored while enabled", router.read(rt.STATUS) & 1, 0))
    router.write(rt.CTRL, 8 << 9)
    router.write(rt.MBIST, 1)
    router.write(rt.CTRL, 1 | (8 << 9))
    result.append(("MBIST clears the directory", router.read(rt.BUCKET + 5), 0))
    router.write(rt.BUCKET + 5, 255 | (2 << 8))
    bits, length = rt.packet(key(0x10, 5))
    result.append(("after MBIST only misses", [c.port for c in router.receive(1, 20, bits).copies], [4]))
    return result


def main():
    failed = 0
    checked = 0
    for name, got, expected in cases():
        checked += 1
        if got != expected:
            failed += 1
            print("FAIL %s: model gives %r, expected %r" % (name, got, expected))
    print("%d cases, %d failed" % (checked, failed))
    return 1 if failed or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
