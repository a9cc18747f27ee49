from model import fowey_model as rt

# RECORD CODES
PACKET = 0x50
WRITE = 0x57
READ = 0x52
ENTRY = 0x54
QUIET = 0x51
TALLY = 0x43
ACTION = 0x58
POLL = 0x4C
REPEAT = 0x4E
END = 0x45

# BENCH ACTIONS
HOLD = 1
RELEASE = 2
ALLOW = 3
WAIT_NS = 5
STOP_AFTER = 7
RATE_START = 8
RATE_CHECK = 9
WALK_FIGURE = 10
VIRUS_FIGURE = 11
ROUTER_RESET_ON = 12
ROUTER_RESET_OFF = 13
LINK_RESET_ON = 14
LINK_RESET_OFF = 15
CHIP_RESET = 16
SPI_FAST = 17
SPI_ABORT = 18
EXPECT_DIVERTS = 19
EXPECT_TIMEOUTS = 20
EXPECT_PAIRS = 21
LATENCY_REPORT = 22
WINDOW_START = 23
WINDOW_END = 24
EXPECT_CUTS = 25
EXPECT_ALTERNATIVES = 26
PARTNER_RESET = 27
JUNK = 28
CORE_CLOCK = 29
CYCLE_REPORT = 30
SLOTS_ALIKE = 31
WATCHDOG = 32
EXACT_DIVERTS = 33

# PARTNER RESET STEPS
STEP_DOWN = 0
STEP_LINK = 1
STEP_UP = 2

# PACKET FLAGS
WALKED = 1
LATENCY = 2
ACCEPTED = 4
REFERENCE = 8
CYCLES = 0x100

# TALLY FLAGS
TALLY_WALKS = 1
TALLY_DIVERTS_EXACT = 2


def word(value):
    value &= (1 << 64) - 1
    text = "%016x" % value
    return "_".join(text[i:i + 4] for i in range(0, 16, 4))


class Script:
    def __init__(self, name, command):
        self.name = name
        self.command = command
        self.model = rt.Router()
        self.lines = []
        self.sequence = 0
        self.shadow_stage = [0, 0, 0]

    def record(self, code, a=0, b=0, c=0, d=0, w1=0, w2=0, w3=0, note=None):
        head = (code << 56) | ((a & 0xFF) << 48) | ((b & 0xFF) << 40) | ((c & 0xFF) << 32) | (d & 0xFFFFFFFF)
        line = " ".join(word(value) for value in (head, w1, w2, w3))
        if note:
            line += " // " + note
        self.lines.append(line)

    # REGISTER ACCESS
    def write(self, address, data, note=None):
        self.model.write(address, data)
        if rt.STAGE_KEY <= address <= rt.STAGE_ROUTE:
            self.shadow_stage[address - rt.STAGE_KEY] = data
        self.record(WRITE, a=address, w1=data, note=note)

    def read(self, address, mask=0xFFFFFFFF, value=None, note=None):
        if value is None:
            value = self.model.read(address)
        self.record(READ, a=address, w1=value & mask, w2=mask, note=note)

    def poll(self, address, value, mask, limit_us, zero=0):
        """Reads until the masked value matches; bits of zero must read 0 at every read."""
        self.record(POLL, a=address, d=limit_us, w1=value, w2=mask, w3=zero)

    def entry(self, row, slot, key, mask, route, note=None):
        """Table entry through the staging registers, as the bench writes it."""
        self.model.stage = [key, mask, route]
        self.model.write(rt.TABLE_WRITE, row | (slot << 8))
        self.shadow_stage = [key, mask, route]
        self.record(ENTRY, a=row, b=slot, w1=key, w2=mask, w3=route, note=note)

    def bucket(self, index, base, count):
        self.write(rt.BUCKET + index, base | (count << 8))

    def clear_counters(self):
        self.write(rt.COUNT_CLEAR, 1)

    # TRAFFIC
    def send(self, port, bits, length=None, beats=None, flags=0, alternative=None, gap=0, note=None):
        """One frame from the partner of port; returns the model's outcome."""
        if beats is None:
            beats = rt.beats_for(port, length)
        outcome = self.model.receive(port, beats, bits)
        self.emit_packet(port, beats, bits, outcome, flags, alternative, gap, note)
        return outcome

    def repeat(self, port, bits, length, count, note=None):
        """One frame sent count times; the bench counts its copies on each output instead of following each one."""
        beats = rt.beats_for(port, length)
        mask = 0
        for number in range(count):
            outcome = self.model.receive(port, beats, bits)
            mask, _, _, _ = self.copy_fields(outcome, bits)
            assert all(copy.port < rt.LINKS and copy.bits == bits for copy in outcome.copies)
        self.record(REPEAT, a=port, b=beats, c=mask, d=count, w1=bits & ((1 << 64) - 1), w2=(bits >> 64) & 0xFF,
                    note=note)

    def emit_packet(self, port, beats, bits, outcome, flags=0, alternative=None, gap=0, note=None):
        self.sequence += 1
        mask, header, cores, length = self.copy_fields(outcome, bits)
        flags |= (WALKED if outcome.walked else 0) | (ACCEPTED if outcome.accepted else 0)
        flags |= (outcome.rows & 0xF) << 4
        reason = 0xFF if outcome.reason is None else outcome.reason
        w2 = ((bits >> 64) & 0xFF) | (header << 8) | (mask << 16) | (cores << 32) | (length << 48)
        w2 |= ((bits >> 72) & 0xFF) << 56
        w3 = (gap & 0xFFFF) << 48
        if alternative is not None:
            other_mask, other_header, other_cores, _ = self.copy_fields(alternative, bits)
            w3 |= (other_header << 8) | (other_mask << 16) | (1 << 23) | (other_cores << 32)
        self.record(PACKET, a=port, b=beats, c=reason, d=(flags << 16) | (self.sequence & 0xFFFF),
                    w1=bits & ((1 << 64) - 1), w2=w2, w3=w3, note=note)

    @staticmethod
    def copy_fields(outcome, bits):
        mask = 0
        header = bits & 0xFF
        cores = 0
        length = 0
        for copy in outcome.copies:
            mask |= 1 << copy.port
            header = copy.bits & 0xFF
            length = copy.length
            cores |= copy.cores
        return mask, header, cores, length

    def partner_reset(self, port, steps, at_once=False, note=None):
        """Own resets of the partner end: (kind, beats) steps, up to eight; at_once returns without waiting."""
        argument = 0
        assert len(steps) <= 8
        for index, (kind, beats) in enumerate(steps):
            assert 0 < beats < 64
            argument |= ((kind << 6) | beats) << (8 * index)
        self.action(PARTNER_RESET, b=port, c=1 if at_once else 0, d=len(steps), w1=argument, note=note)

    def quiet(self, limit_us=400):
        self.record(QUIET, d=limit_us)

    def tally(self, flags=0):
        self.record(TALLY, a=flags)

    def action(self, code, b=0, c=0, d=0, w1=0, note=None):
        self.record(ACTION, a=code, b=b, c=c, d=d, w1=w1, note=note)

    def counters(self, reasons=range(7)):
        """Counter and capture reads checked against the model."""
        for reason in reasons:
            self.read(rt.DROP_COUNT + reason)
        self.read(rt.PACKET_COUNT)

    def capture(self, mask_long=False, bits_mask=(1 << 72) - 1):
        info_mask = 0x7F if mask_long else 0xFF
        self.read(rt.DROP_INFO, mask=info_mask)
        self.read(rt.DROP_PACKET, mask=bits_mask & 0xFFFFFFFF)
        self.read(rt.DROP_PACKET + 1, mask=(bits_mask >> 32) & 0xFFFFFFFF)
        self.read(rt.DROP_PACKET + 2, mask=(bits_mask >> 64) & 0xFF)

    def text(self):
        self.record(END)
        head = ["// generated by %s; do not edit" % self.command,
                "// case %s: %d records" % (self.name, len(self.lines))]
        return "\n".join(head + self.lines) + "\n"
