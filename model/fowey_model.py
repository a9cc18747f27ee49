LINKS = 6
LOCAL = 6
PORTS = 7

# DROP REASONS
PARITY = 0
LENGTH = 1
TYPE = 2
MARK = 3
LOCAL_MISS = 4
ROUTE_PARITY = 5
NO_DESTINATION = 6
TIMEOUT = 7
REASON_NAMES = ["parity", "length", "type", "mark", "local_miss",
                "route_parity", "no_destination", "timeout"]

# REGISTER ADDRESSES
ID = 0x00
CTRL = 0x01
STATUS = 0x02
WAIT = 0x03
MBIST = 0x04
STAGE_KEY = 0x08
STAGE_MASK = 0x09
STAGE_ROUTE = 0x0A
TABLE_WRITE = 0x0B
TABLE_READ = 0x0C
READ_KEY = 0x0D
READ_MASK = 0x0E
READ_ROUTE = 0x0F
DROP_COUNT = 0x10
PACKET_COUNT = 0x18
DIVERT_COUNT = 0x19
CYCLE_COUNT = 0x1A
WALK_FIRST = 0x1B
WALK_LAST = 0x1C
WALK_COUNT = 0x1D
COUNT_CLEAR = 0x1F
DROP_INFO = 0x20
DROP_PACKET = 0x21
BUCKET = 0x40

ID_VALUE = 0x464F5759
WAIT_RESET = 0x00400040


def ones(value):
    return bin(value).count("1")


def beats_for(port, length):
    if port == LOCAL:
        return length // 8
    return length // 2


def packet(key, payload=None, mark=0, stamp=0, kind=0, flag=None, parity_good=True):
    """Packet bits and length with the parity bit set for odd parity."""
    length = 40 if payload is None else 72
    if flag is None:
        flag = 1 if payload is not None else 0
    bits = (flag << 1) | ((stamp & 3) << 2) | ((mark & 3) << 4) | ((kind & 3) << 6)
    bits |= (key & 0xFFFFFFFF) << 8
    if payload is not None:
        bits |= (payload & 0xFFFFFFFF) << 40
    if ones(bits) % 2 == 0:
        bits |= 1
    if not parity_good:
        bits ^= 1
    return bits, length


def set_mark(bits, mark):
    """Packet with a new mark and the parity bit recomputed."""
    bits = (bits & ~0x31) | ((mark & 3) << 4)
    if ones(bits) % 2 == 0:
        bits |= 1
    return bits


def route_word(links=0, cores=0, valid=1, parity_good=True):
    word = (links & 0x3F) | ((cores & 0xFFFF) << 6) | ((valid & 1) << 22)
    if ones(word) % 2 == 1:
        word |= 1 << 23
    if not parity_good:
        word ^= 1 << 23
    return word


def wire_bits(port, beats, bits):
    """Bits a receiver collects from a frame of the given beat count."""
    width = 8 if port == LOCAL else 2
    limit = 9 if port == LOCAL else 36
    taken = min(beats, limit) * width
    return bits & ((1 << taken) - 1)


class Copy:
    def __init__(self, port, bits, length, cores=0):
        self.port = port
        self.bits = bits
        self.length = length
        self.cores = cores

    def key(self):
        return (self.port, self.bits, self.length, self.cores)

    def __repr__(self):
        return "Copy(port=%d, bits=%#x, length=%d, cores=%#x)" % (
            self.port, self.bits, self.length, self.cores)


class Outcome:
    """What the router does with one arriving frame."""

    def __init__(self):
        self.copies = []
        self.reason = None
        self.accepted = False
        self.walked = False
        self.rows = 0


class Router:
    def __init__(self):
        self.table = [[(0, 0, 0) for _ in range(6)] for _ in range(256)]
        self.reset()

    # RESET
    def reset(self):
        """Chip reset: registers, counters, capture and bucket directory."""
        self.enable = 0
        self.router_reset = 0
        self.link_reset = 0
        self.key_shift = 0
        self.wait1 = 0x40
        self.wait2 = 0x40
        self.stage = [0, 0, 0]
        self.read_entry = [0, 0, 0]
        self.buckets = [(0, 0)] * 64
        self.mbist_done = 0
        self.clear_counters()
        self.capture_valid = 0
        self.capture_port = 0
        self.capture_reason = 0
        self.capture_long = 0
        self.capture_bits = 0

    def clear_counters(self):
        self.drops = [0] * 8
        self.packets = 0
        self.diverts = 0
        self.walks = 0

    # REGISTERS
    def ctrl(self):
        return (self.enable | (self.router_reset << 1) | (self.link_reset << 2)
                | (self.key_shift << 9))

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.enable = data & 1
            self.router_reset = (data >> 1) & 1
            self.link_reset = (data >> 2) & 0x7F
            self.key_shift = min((data >> 9) & 0x1F, 26)
        elif address == WAIT:
            self.wait1 = max(data & 0xFFFF, 1)
            self.wait2 = max(data >> 16, 1)
        elif address == MBIST:
            if data & 1 and not self.enable:
                self.run_mbist()
        elif address in (STAGE_KEY, STAGE_MASK, STAGE_ROUTE):
            self.stage[address - STAGE_KEY] = data
        elif address == TABLE_WRITE:
            row, slot = data & 0xFF, (data >> 8) & 7
            if slot < 6:
                self.table[row][slot] = tuple(self.stage)
        elif address == TABLE_READ:
            row, slot = data & 0xFF, (data >> 8) & 7
            if slot < 6:
                self.read_entry = list(self.table[row][slot])
        elif address == COUNT_CLEAR:
            self.clear_counters()
        elif address == DROP_INFO:
            self.capture_valid = 0
        elif BUCKET <= address < BUCKET + 64:
            self.buckets[address - BUCKET] = (data & 0xFF, min((data >> 8) & 7, 4))

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl()
        if address == STATUS:
            return self.mbist_done
        if address == WAIT:
            return self.wait1 | (self.wait2 << 16)
        if address in (STAGE_KEY, STAGE_MASK, STAGE_ROUTE):
            return self.stage[address - STAGE_KEY]
        if address in (READ_KEY, READ_MASK, READ_ROUTE):
            return self.read_entry[address - READ_KEY]
        if DROP_COUNT <= address < DROP_COUNT + 8:
            return self.drops[address - DROP_COUNT]
        if address == PACKET_COUNT:
            return self.packets
        if address == DIVERT_COUNT:
            return self.diverts
        if address == WALK_COUNT:
            return self.walks
        if address == DROP_INFO:
            return (self.capture_valid | (self.capture_port << 1)
                    | (self.capture_reason << 4) | (self.capture_long << 7))
        if address == DROP_PACKET:
            return self.capture_bits & 0xFFFFFFFF
        if address == DROP_PACKET + 1:
            return (self.capture_bits >> 32) & 0xFFFFFFFF
        if address == DROP_PACKET + 2:
            return (self.capture_bits >> 64) & 0xFF
        if BUCKET <= address < BUCKET + 64:
            base, count = self.buckets[address - BUCKET]
            return base | (count << 8)
        return 0

    def run_mbist(self):
        self.buckets = [(0, 0)] * 64
        self.table = [[(0, 0, 0) for _ in range(6)] for _ in range(256)]
        self.mbist_done = 1

    # DROPS
    def drop(self, port, reason, bits, long):
        self.drops[reason] = min(self.drops[reason] + 1, 0xFFFFFFFF)
        if not self.capture_valid:
            self.capture_valid = 1
            self.capture_port = port
            self.capture_reason = reason
            self.capture_long = long
            self.capture_bits = bits

    def timeout(self, port, bits, length):
        """A copy of a packet from port dropped at a full output."""
        self.drop(port, TIMEOUT, bits, 1 if length == 72 else 0)

    def divert(self):
        self.diverts += 1

    # HEADER CHECK
    def check(self, port, beats, bits):
        """First failing reason of the header check, or None."""
        short, long = (5, 9) if port == LOCAL else (20, 36)
        if beats not in (short, long):
            return LENGTH
        length = 40 if beats == short else 72
        if ones(bits & ((1 << length) - 1)) % 2 == 0:
            return PARITY
        if (bits >> 6) & 3 != 0:
            return TYPE
        if (bits >> 1) & 1 != (1 if length == 72 else 0):
            return LENGTH
        mark = (bits >> 4) & 3
        if mark == 3 or (port == LOCAL and mark != 0):
            return MARK
        return None

    # LOOKUP
    def lookup(self, key):
        """Matching route word or None, and the rows read."""
        base, count = self.buckets[(key >> self.key_shift) & 63]
        for row_index in range(count):
            row = (base + row_index) & 0xFF
            for slot in range(6):
                entry_key, entry_mask, route = self.table[row][slot]
                if (route >> 22) & 1 and ((key ^ entry_key) & entry_mask) == 0:
                    return route, row_index + 1
        return None, count

    # ARRIVAL
    def receive(self, port, beats, bits):
        """Route one frame; counters and capture follow it."""
        result = Outcome()
        bits = wire_bits(port, beats, bits)
        short, long = (5, 9) if port == LOCAL else (20, 36)
        long_flag = 1 if beats == long else 0
        reason = self.check(port, beats, bits)
        if reason is not None:
            result.reason = reason
            self.drop(port, reason, bits, long_flag)
            return result
        length = 72 if long_flag else 40
        result.accepted = True
        self.packets += 1
        mark = (bits >> 4) & 3
        if mark == 1:
            result.copies.append(Copy((port + 1) % LINKS, set_mark(bits, 2), length))
            return result
        origin = port if mark == 0 else (port + 1) % LINKS
        clean = set_mark(bits, 0)
        key = (bits >> 8) & 0xFFFFFFFF
        route, rows = self.lookup(key)
        result.rows = rows
        if rows > 0:
            result.walked = True
            self.walks += 1
        if route is None:
            if origin == LOCAL:
                result.reason = LOCAL_MISS
                self.drop(port, LOCAL_MISS, bits, long_flag)
            else:
                result.copies.append(Copy((origin + 3) % LINKS, clean, length))
            return result
        if ones(route & 0xFFFFFF) % 2 == 1:
            result.reason = ROUTE_PARITY
            self.drop(port, ROUTE_PARITY, bits, long_flag)
            return result
        links = route & 0x3F
        cores = (route >> 6) & 0xFFFF
        if links == 0 and cores == 0:
            result.reason = NO_DESTINATION
            self.drop(port, NO_DESTINATION, bits, long_flag)
            return result
        for link in range(LINKS):
            if (links >> link) & 1:
                result.copies.append(Copy(link, clean, length))
        if cores:
            result.copies.append(Copy(LOCAL, clean, length, cores))
        return result
