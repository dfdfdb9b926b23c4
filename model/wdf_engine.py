# Engine around the lane program: registers, memory windows, ingress, passes and egress

from collections import deque

CHANNELS = 64
QUEUE_DEPTH = 128
ID_BASE = 0x57440000

# registers
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
ERROR = 0x000C
TOL = 0x0010
PROGRAM = 0x0014
NONCONV0 = 0x0020
NONCONV1 = 0x0024
NL_GRID = 0x0040
NL_COUPLE = 0x0050
CHAN = 0x0100

# memory windows
COEF_WINDOW = 0x2000
TABLE_WINDOW = 0x4000
STATE_WINDOW = 0x8000
WARM_WINDOW = 0xA000
WARM_END = 0xA800

LONG_FRAME = 1
SHORT_FRAME = 2

CHAN_MASK = (1 << 29) - 1
NL_GRID_MASK = (1 << 24) - 1

# bank geometry: banks, rows, 32-bit words a row
GEOMETRY = {"coef": (4, 256, 2), "table": (4, 256, 4), "state": (4, 256, 2), "warm": (1, 64, 8)}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def chan_fields(value):
    return {
        "active": value & 1,
        "root_block": (value >> 1) & 0x1F,
        "adaptor_set": (value >> 6) & 0x1F,
        "nl_mask": (value >> 11) & 0xF,
        "pair01": (value >> 15) & 1,
        "pair23": (value >> 16) & 1,
        "probe0": (value >> 17) & 0x3F,
        "probe1": (value >> 23) & 0x3F,
    }


def chan_value(active=1, root_block=0, adaptor_set=0, nl_mask=0, pair01=0, pair23=0, probe0=0, probe1=0):
    return (active | root_block << 1 | adaptor_set << 6 | nl_mask << 11 | pair01 << 15
            | pair23 << 16 | probe0 << 17 | probe1 << 23)


class Bank(list):
    """Rows of one macro; lane reads are noted for the load planner."""

    def __init__(self, group, index, rows, log):
        super().__init__(rows)
        self.group = group
        self.index = index
        self.log = log

    def __getitem__(self, row):
        if self.log is not None:
            self.log.add((self.group, self.index, row))
        return super().__getitem__(row)

    def peek(self, row):
        return super().__getitem__(row)


class Memory:
    """The engine's macros. Words never written hold fill(group, bank, row, word)."""

    def __init__(self, fill=None):
        self.reads = set()
        self.written = set()
        for group, (banks, rows, words) in GEOMETRY.items():
            contents = []
            for bank in range(banks):
                data = []
                for row in range(rows):
                    value = 0
                    if fill is not None:
                        for word in range(words):
                            value |= (fill(group, bank, row, word) & 0xFFFFFFFF) << (32 * word)
                    data.append(value)
                contents.append(Bank(group, bank, data, self.reads))
            setattr(self, group, contents[0] if group == "warm" else contents)

    def bank(self, group, bank):
        return self.warm if group == "warm" else getattr(self, group)[bank]

    def read_word(self, group, bank, row, word):
        return (self.bank(group, bank).peek(row) >> (32 * word)) & 0xFFFFFFFF

    def write_word(self, group, bank, row, word, value):
        target = self.bank(group, bank)
        shift = 32 * word
        old = target.peek(row)
        list.__setitem__(target, row, old & ~(0xFFFFFFFF << shift) | (value & 0xFFFFFFFF) << shift)
        self.written.add((group, bank, row, word))

    def snapshot(self):
        return {group: ([list(self.warm)] if group == "warm" else [list(bank) for bank in getattr(self, group)])
                for group in GEOMETRY}


def window(address):
    # memory word of a window address as (group, bank, row, word)
    if COEF_WINDOW <= address < TABLE_WINDOW:
        index = (address - COEF_WINDOW) >> 2
        block, w = divmod(index, 64)
        return "coef", w % 4, block * 8 + (w >> 3), (w >> 2) & 1
    if TABLE_WINDOW <= address < STATE_WINDOW:
        index = (address - TABLE_WINDOW) >> 2
        port, rest = divmod(index, 1024)
        row, field = divmod(rest, 4)
        return "table", port, row, field
    if STATE_WINDOW <= address < WARM_WINDOW:
        index = (address - STATE_WINDOW) >> 2
        channel, w = divmod(index, 32)
        return "state", w % 4, channel * 4 + (w >> 3), (w >> 2) & 1
    if WARM_WINDOW <= address < WARM_END:
        index = (address - WARM_WINDOW) >> 2
        channel, word = divmod(index, 8)
        return "warm", 0, channel, word
    return None


def coef_address(block, w):
    return COEF_WINDOW + 4 * (block * 64 + w)


def table_address(port, row, field):
    return TABLE_WINDOW + 4 * ((port * 256 + row) * 4 + field)


def state_address(channel, w):
    return STATE_WINDOW + 4 * (channel * 32 + w)


def warm_address(channel, word):
    return WARM_WINDOW + 4 * (channel * 8 + word)


def adaptor_location(adaptor_set, slot):
    # table bank and row whose field 3 holds the adaptor coefficient
    return slot % 4, adaptor_set * 8 + (slot >> 2)


class Sample:
    def __init__(self, channel, frame, last, e0, e1, number):
        self.channel = channel
        self.frame = frame
        self.last = last
        self.e0 = e0
        self.e1 = e1
        self.number = number

    def __repr__(self):
        return f"Sample({self.channel}, frame={self.frame}, last={self.last})"


def form_pass(queue, lanes, start_on_repeat=True):
    # samples of the next pass from the queue head and whether it may start
    taken = []
    channels = set()
    cut = False
    for sample in queue:
        if len(taken) == lanes:
            break
        if sample.channel in channels:
            cut = True
            break
        taken.append(sample)
        channels.add(sample.channel)
        if sample.last:
            break
    if not taken:
        return taken, False
    ready = len(taken) == lanes or taken[-1].last or (cut and start_on_repeat)
    return taken, ready


def program_constants():
    try:
        from model import wdf_program
    except ImportError:
        return None, None
    return wdf_program.T, getattr(wdf_program, "OUT_STEP", None)


class Engine:
    # A pass that stops before a repeated channel (after a short frame) has neither LANES
    # samples nor a last bit, so the literal start rule would never start it. The model starts
    # it once the repeated sample is queued; start_on_repeat=False gives the literal rule.

    def __init__(self, lanes=6, run_sample=None, memory=None, program_length=None,
                 start_on_repeat=True):
        assert 3 <= lanes <= 8
        self.lanes = lanes
        if run_sample is None:
            from model.wdf_lane import run_sample
        self.run_sample = run_sample
        self.memory = memory if memory is not None else Memory()
        if program_length is None:
            program_length = program_constants()[0] or 0
        self.program_length = program_length
        self.start_on_repeat = start_on_repeat
        self.in_reset = False
        self.egress = []
        self.passes = []
        self.accepted = 0
        self.reset_core()

    # core reset; memories keep their contents
    def reset_core(self):
        self.run = 0
        self.error = 0
        self.tol = 0
        self.nonconv = 0
        self.nl_grid = [0] * 4
        self.nl_couple = [0] * 4
        self.chan = [0] * CHANNELS
        self.queue = deque()
        self.egress_queue = deque()
        self.frame_started = False
        self.previous_channel = 0

    # register file
    def regs(self):
        return {
            "tol": self.tol,
            "nl_grid": [(signed(value, 16), signed(value >> 16, 8)) for value in self.nl_grid],
            "nl_couple": list(self.nl_couple),
        }

    # BUSY depends on time, which this model does not keep, so it reads 0
    def status(self):
        return (len(self.egress_queue) & 0xFF) << 16 | (len(self.queue) & 0xFF) << 8

    def apb_read(self, address):
        if self.in_reset or address & 3 or not 0 <= address <= 0xFFFF:
            return 0, True
        if address == ID:
            return ID_BASE | self.lanes, False
        if address == CTRL:
            return self.run, False
        if address == STATUS:
            return self.status(), False
        if address == ERROR:
            return self.error, False
        if address == TOL:
            return self.tol, False
        if address == PROGRAM:
            return self.program_length, False
        if address == NONCONV0:
            return self.nonconv & 0xFFFFFFFF, False
        if address == NONCONV1:
            return self.nonconv >> 32, False
        if NL_GRID <= address < NL_GRID + 16:
            return self.nl_grid[(address - NL_GRID) >> 2], False
        if NL_COUPLE <= address < NL_COUPLE + 16:
            return self.nl_couple[(address - NL_COUPLE) >> 2], False
        if CHAN <= address < CHAN + 4 * CHANNELS:
            return self.chan[(address - CHAN) >> 2], False
        location = window(address)
        if location is None:
            return 0, True
        return self.memory.read_word(*location), False

    def apb_write(self, address, data):
        data &= 0xFFFFFFFF
        if self.in_reset or address & 3 or not 0 <= address <= 0xFFFF:
            return True
        if address in (ID, STATUS, PROGRAM):
            return False
        if address == CTRL:
            self.run = data & 1
        elif address == ERROR:
            self.error &= ~data & 3
        elif address == TOL:
            self.tol = data
        elif address == NONCONV0:
            self.nonconv &= ~data
        elif address == NONCONV1:
            self.nonconv &= ~(data << 32)
        elif NL_GRID <= address < NL_GRID + 16:
            self.nl_grid[(address - NL_GRID) >> 2] = data & NL_GRID_MASK
        elif NL_COUPLE <= address < NL_COUPLE + 16:
            self.nl_couple[(address - NL_COUPLE) >> 2] = data
        elif CHAN <= address < CHAN + 4 * CHANNELS:
            self.chan[(address - CHAN) >> 2] = data & CHAN_MASK
        else:
            location = window(address)
            if location is None:
                return True
            self.memory.write_word(*location, data)
        return False

    # ingress channel assignment
    def active_channels(self):
        return [channel for channel in range(CHANNELS) if self.chan[channel] & 1]

    def accept(self, data, frame):
        # one ingress beat; the queued sample, or None when it is dropped
        active = self.active_channels()
        number = self.accepted
        self.accepted += 1
        channel = None
        above = []
        if self.frame_started:
            above = [candidate for candidate in active if candidate > self.previous_channel]
        if frame:
            if above:
                self.error |= SHORT_FRAME
            self.frame_started = bool(active)
            if active:
                channel = active[0]
        elif above:
            channel = above[0]
        if channel is None:
            self.error |= LONG_FRAME
            return None
        self.previous_channel = channel
        last = int(channel == active[-1])
        sample = Sample(channel, frame, last, data & 0xFFFFFFFF, data >> 32, number)
        self.queue.append(sample)
        return sample

    # passes
    def next_pass(self):
        if not self.run:
            return [], False
        return form_pass(self.queue, self.lanes, self.start_on_repeat)

    def run_pass(self):
        taken, ready = self.next_pass()
        if not ready:
            return None
        regs = self.regs()
        results = []
        for sample in taken:
            self.queue.popleft()
            probe0, probe1, nonconv = self.run_sample(
                self.memory, regs, self.chan[sample.channel], sample.channel, sample.e0, sample.e1)
            if nonconv:
                self.nonconv |= 1 << sample.channel
            beat = ((probe1 & 0xFFFFFFFF) << 32 | (probe0 & 0xFFFFFFFF), sample.frame)
            self.egress.append(beat)
            self.egress_queue.append(beat)
            results.append((sample, beat, bool(nonconv)))
        self.passes.append(results)
        return results

    def advance(self):
        # every pass that can start, egress drained as it goes
        count = 0
        while self.run_pass() is not None:
            count += 1
        self.egress_queue.clear()
        return count


# cycle estimate

# accept to launch, launch to the egress write of lane 0 beyond the egress step, and write to
# the port, as the RTL gives them (957 cycles for a lone sample with the write at step 947)
INGRESS_LATENCY = 3
WRITE_LATENCY = 4
EGRESS_LATENCY = 3
APB_ACCESS_CYCLES = 63


class ReadyPattern:
    """out_ready as runs of (level, cycles); high after the last run."""

    def __init__(self, runs=()):
        self.runs = list(runs)
        self.edges = []
        cycle = 0
        for level, length in self.runs:
            self.edges.append((cycle, cycle + length, level))
            cycle += length
        self.end = cycle

    def __call__(self, cycle):
        if cycle >= self.end:
            return 1
        for start, stop, level in self.edges:
            if start <= cycle < stop:
                return level
        return 1


def estimate(beats, lanes, program_length, out_step, ready=None, run=True, start_on_repeat=True,
             pending=(), limit=None):
    # beats are (issue cycle, Sample or None for a dropped beat) from an idle engine
    ready = ready or ReadyPattern()
    queue = deque((0, sample) for sample in pending)
    waiting = deque(beats)
    accepted = []
    starts = []
    written = deque()
    egress = deque()
    out_cycles = []
    owed = 0
    last_start = None
    cycle = 0
    total_out = len(pending) + sum(1 for _, sample in beats if sample is not None)
    limit = limit or 50 * max(program_length, 1) * (total_out // lanes + 4) + 10_000
    while cycle < limit:
        # egress pop
        if egress and egress[0] <= cycle - EGRESS_LATENCY and ready(cycle):
            egress.popleft()
            out_cycles.append(cycle)

        # lane writes
        while written and written[0] <= cycle:
            written.popleft()
            egress.append(cycle)
            owed -= 1

        # pass start
        visible = deque(sample for seen, sample in queue if seen <= cycle)
        if run and (last_start is None or cycle - last_start >= program_length):
            taken, startable = form_pass(visible, lanes, start_on_repeat)
            # the beat offered at the port has left the queue's 128 entries
            offered = int(bool(egress) and egress[0] <= cycle - EGRESS_LATENCY)
            if startable and QUEUE_DEPTH - (len(egress) - offered) - owed >= len(taken):
                for lane in range(len(taken)):
                    queue.popleft()
                    written.append(cycle + out_step + lane + WRITE_LATENCY)
                owed += len(taken)
                starts.append((cycle, [sample.channel for sample in taken]))
                last_start = cycle

        # ingress accept
        if waiting and waiting[0][0] <= cycle and len(queue) < QUEUE_DEPTH:
            _, sample = waiting.popleft()
            accepted.append(cycle)
            if sample is not None:
                queue.append((cycle + INGRESS_LATENCY, sample))

        # done, or samples that no pass will take
        if not waiting and not written and not egress:
            if not queue:
                break
            settled = all(seen <= cycle for seen, _ in queue)
            waited = last_start is None or cycle - last_start >= program_length
            if settled and (not run or waited):
                break
        cycle += 1
    return {
        "accepted": accepted,
        "starts": starts,
        "out": out_cycles,
        "cycles": cycle,
        "stuck": [sample for _, sample in queue] + [sample for _, sample in waiting if sample],
        "complete": len(out_cycles) == total_out - len(queue),
    }


def sample_cycles(result):
    # core cycles per channel sample between the first and the last pass start
    starts = result["starts"]
    if len(starts) < 2:
        return None
    samples = sum(len(channels) for _, channels in starts[:-1])
    return (starts[-1][0] - starts[0][0]) / samples
