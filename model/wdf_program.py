# Lane program: the op of every step and the memory requests beside it.

# register file map, every region aligned to its size so that an address is a concatenation
U = 0
M = 32
N = 48
J = 64
RH = 80
V = 88
F = 92
FY = 96
I = 100
G = 104
A = 108
C = 112
Y = 116
E = 120
RF_WORDS = 121

# phase-local reuse of the register file
B = M
AP = M + 8
S1 = J
NS = J + 8
PH = I

SLOTS = 32
PORTS = 8
NL_PORTS = 4
ITERATIONS = 4

FMA_LATENCY = 5
# A lane takes its sample at step 0 and makes its first request at step 8, one bank
# rotation later, so no request has to decode the sample in the cycle it arrives.
START_STEP = 8
MAX_LANES = 8
READ_LATENCY = 4
FLAG_LATENCY = 1
# the lane decodes a step one cycle ahead, so what the decode reads must be there a cycle early
DECODE_LATENCY = 1

BANKED = ("coef", "state", "table")


class Op:
    def __init__(self, kind, args, reads, writes, mem=None):
        self.kind = kind
        self.args = args
        self.reads = reads
        self.writes = writes
        self.mem = mem
        self.t = None
        self.index = None

    def __repr__(self):
        fields = " ".join(f"{key}={value}" for key, value in self.args.items())
        return f"{self.t:4d} {self.kind} {fields}"


class Mem:
    def __init__(self, group, access, args, bank, reads, writes):
        self.group = group
        self.access = access
        self.args = args
        self.bank = bank
        self.reads = reads
        self.writes = writes
        self.t = None

    def __repr__(self):
        fields = " ".join(f"{key}={value}" for key, value in self.args.items())
        return f"{self.t:4d} {self.group}.{self.access} bank={self.bank} {fields}"


def related(first, second):
    # J and F rows move with the pivot permutation: across a permutation
    # epoch any entry of the same column (J) or any row (F) may alias
    if first == second:
        return True
    if first[0] != second[0] or first[0] not in ("J", "F"):
        return False
    if first[0] == "J":
        return first[2] == second[2] and first[3] != second[3]
    return first[2] != second[2]


class Scheduler:
    """Program-order dependences, then list scheduling by longest path."""

    def __init__(self):
        self.items = []
        self.ops = []
        self.mems = []
        self.op_at = {}
        self.mem_at = {}

    def op(self, kind, reads=(), writes=(), earliest=0, mem=None, **args):
        item = Op(kind, args, list(reads), list(writes), mem)
        item.index = len(self.ops)
        item.order = len(self.items)
        self.ops.append(item)
        self.items.append(item)
        return item

    def mem(self, group, access, bank=0, reads=(), writes=(), earliest=0, **args):
        item = Mem(group, access, args, bank, list(reads), list(writes))
        item.order = len(self.items)
        self.mems.append(item)
        self.items.append(item)
        return item

    def _edges(self):
        history = {}
        for position, item in enumerate(self.items):
            item.before = []
            for location in item.reads:
                for key, (writer, latency, readers) in history.items():
                    if writer is not None and related(key, location):
                        item.before.append((writer, latency))
            for location, latency in item.writes:
                for key, (writer, old_latency, readers) in history.items():
                    if related(key, location):
                        for reader in readers:
                            item.before.append((reader, 1 - latency))
                        if writer is not None:
                            item.before.append((writer, old_latency + 1 - latency))
            for location in item.reads:
                writer, latency, readers = history.get(location, (None, 0, []))
                history[location] = (writer, latency, readers + [item])
            for location, latency in item.writes:
                history[location] = (item, latency, [])

    def _fold(self):
        # an evaluation issues its three FMAs at fixed offsets from the align step
        leaders = {}
        for item in self.items:
            for offset, member in getattr(item, "bundle", []):
                leaders[id(member)] = (item, offset)
        for item in self.items:
            if id(item) in leaders:
                continue
            item.before = [(leaders[id(earlier)][0], latency + leaders[id(earlier)][1])
                           if id(earlier) in leaders else (earlier, latency)
                           for earlier, latency in item.before]
        for item in self.items:
            for offset, member in getattr(item, "bundle", []):
                item.before += [(earlier, latency - offset) for earlier, latency in member.before
                                if earlier is not item and id(earlier) not in leaders]
        self.items = [item for item in self.items if id(item) not in leaders]

    def solve(self):
        self._edges()
        members = [member for item in self.items for _, member in getattr(item, "bundle", [])]
        self._fold()
        after = {id(item): [] for item in self.items}
        for item in self.items:
            for earlier, latency in item.before:
                after[id(earlier)].append((item, latency))
        for item in reversed(self.items):
            item.priority = max([0] + [later.priority + max(latency, 1)
                                       for later, latency in after[id(item)]])
        waiting = {id(item): len(item.before) for item in self.items}
        ready_at = {id(item): 0 for item in self.items}
        pending = [item for item in self.items if waiting[id(item)] == 0]
        step = START_STEP
        placed = 0
        while placed < len(self.items):
            candidates = sorted((item for item in pending if ready_at[id(item)] <= step),
                                key=lambda item: (-item.priority, item.order))
            done = []
            for item in candidates:
                if isinstance(item, Op):
                    offsets = [0] + [offset for offset, _ in getattr(item, "bundle", [])]
                    if any(step + offset in self.op_at for offset in offsets):
                        continue
                    if item.mem is not None and (item.mem.group, step) in self.mem_at:
                        continue
                    self.op_at[step] = item
                    for offset, member in getattr(item, "bundle", []):
                        member.t = step + offset
                        self.op_at[step + offset] = member
                    if item.mem is not None:
                        item.mem.t = step
                        self.mem_at[(item.mem.group, step)] = item.mem
                else:
                    if (item.group, step) in self.mem_at:
                        continue
                    if item.group in BANKED and (step % 2 or (step // 2) % 4 != item.bank):
                        continue
                    self.mem_at[(item.group, step)] = item
                item.t = step
                done.append(item)
            for item in done:
                pending.remove(item)
                placed += 1
                for later, latency in after[id(item)]:
                    waiting[id(later)] -= 1
                    ready_at[id(later)] = max(ready_at[id(later)], step + latency)
                    if waiting[id(later)] == 0:
                        pending.append(later)
            if not done or all(ready_at[id(item)] > step for item in pending):
                step += 1
        self.mems += [item.mem for item in self.ops if item.mem is not None]
        self.items = sorted(self.items + members, key=lambda item: item.order)


def rf(address):
    return ("R", address)


def cap(group, bank):
    return ("CAP", group, bank)


def build():
    sched = Scheduler()
    epoch = [0]

    def j_loc(row, column):
        return ("J", row, column, epoch[0])

    def f_loc(row):
        return ("F", row, epoch[0])

    # warm-start row and port voltages
    sched.mem("warm", "read", writes=[(("WARM",), READ_LATENCY + DECODE_LATENCY)])

    # up-sweep, deepest level first
    for level in (3, 2, 1, 0):
        for bank in range(4):
            sched.mem("state", "read", bank=bank, level=level,
                      writes=[(cap("state", bank), READ_LATENCY)])
        for position in (0, 4, 1, 5, 2, 6, 3, 7):
            slot = 8 * level + position
            reads = [cap("state", slot % 4), ("WARM",)]
            if level < 3:
                reads.append(rf(U + slot + 8))
            sched.op("UP1", reads=reads, writes=[(rf(U + slot), FMA_LATENCY)], slot=slot)
        # Slots s and s + 4 share a bank and its capture register, so the coefficient of s + 4
        # is read only after the UP2 of s has taken its own.
        for half in (0, 4):
            for position in range(half, half + 4):
                slot = 8 * level + position
                sched.mem("table", "read", bank=slot % 4, slot=slot,
                          writes=[(cap("table", slot % 4), READ_LATENCY), (("GAMMA",), 8)])
            for position in range(half, half + 4):
                slot = 8 * level + position
                reads = [cap("table", slot % 4), rf(U + slot), ("WARM",)]
                if level < 3:
                    reads.append(rf(U + slot + 8))
                sched.op("UP2", reads=reads, writes=[(rf(U + slot), FMA_LATENCY)], slot=slot)

    for port in range(NL_PORTS):
        sched.op("VCP", reads=[("WARM",)], writes=[(rf(V + port), FMA_LATENCY)], port=port)

    # Newton constants from the root rows of the nonlinear ports
    for row in range(NL_PORTS):
        for bank in range(4):
            sched.mem("coef", "read", bank=bank, row=row,
                      writes=[(cap("coef", bank), READ_LATENCY)])
        for column in range(NL_PORTS):
            sched.op("MSET", reads=[cap("coef", column)],
                     writes=[(rf(M + 4 * row + column), FMA_LATENCY)], row=row, column=column)
            sched.op("NSET1", reads=[cap("coef", column), cap("coef", column ^ 1)],
                     writes=[(rf(N + 4 * row + column), FMA_LATENCY)], row=row, column=column)
        for column in range(NL_PORTS):
            if row in (column, column ^ 1):
                sched.op("NSET2", reads=[rf(N + 4 * row + column)],
                         writes=[(rf(N + 4 * row + column), FMA_LATENCY)], row=row, column=column)

    # linear prediction at the nonlinear ports
    for row in range(NL_PORTS):
        for bank in range(4):
            sched.mem("coef", "read", bank=bank, row=row,
                      writes=[(cap("coef", bank), READ_LATENCY)])
        for column in range(PORTS):
            reads = [cap("coef", column % 4), rf(U + column), ("WARM",)]
            if column > 0:
                reads.append(rf(C + row))
            sched.op("PRD", reads=reads, writes=[(rf(C + row), FMA_LATENCY)],
                     row=row, column=column)

    # Newton iterations
    def evaluate():
        for port in range(NL_PORTS):
            mem = Mem("table", "align", {"port": port}, port, [], [])
            # table reads of other lanes keep eight steps away
            leader = sched.op("ALIGN", reads=[rf(V + port), ("CONV",), ("GAMMA",)],
                              writes=[(("TD",), READ_LATENCY), (("X", port), READ_LATENCY),
                                      (("C0", port), READ_LATENCY), (("ALIGNED",), 8)],
                              mem=mem, port=port)
            evt = sched.op("EVT", reads=[("TD",), ("X", port), ("CONV",)],
                           writes=[(rf(A + port), FMA_LATENCY)], port=port)
            evg = sched.op("EVG", reads=[("TD",), ("X", port), ("CONV",)],
                           writes=[(rf(G + port), FMA_LATENCY)], port=port)
            evi = sched.op("EVI", reads=[("X", port), ("C0", port), rf(A + port), ("CONV",)],
                           writes=[(rf(FY + port), FMA_LATENCY)], port=port)
            leader.bundle = [(4, evt), (5, evg), (9, evi)]

    def jacobian(columns):
        for column in columns:
            for row in range(NL_PORTS):
                sched.op("JB", reads=[rf(G + column), rf(N + 4 * row + column),
                                      rf(M + 4 * row + column), ("CONV",)],
                         writes=[(j_loc(row, column), FMA_LATENCY)], row=row, column=column)

    def currents():
        for port in range(NL_PORTS):
            sched.op("CUR", reads=[rf(FY + port), rf(FY + (port ^ 1)), ("CONV",)],
                     writes=[(rf(I + port), FMA_LATENCY)], port=port)
        for port in range(NL_PORTS):
            sched.op("AJ", reads=[rf(I + port), rf(V + port), ("CONV",)],
                     writes=[(rf(A + port), FMA_LATENCY)], port=port)

    def residual():
        for row in range(NL_PORTS):
            sched.op("RS0", reads=[rf(I + row), rf(C + row), ("CONV",)],
                     writes=[(f_loc(row), FMA_LATENCY)], row=row)
        for column in range(NL_PORTS):
            for row in range(NL_PORTS):
                sched.op("RSM", reads=[rf(M + 4 * row + column), rf(A + column), f_loc(row),
                                       ("CONV",)],
                         writes=[(f_loc(row), FMA_LATENCY)], row=row, column=column)

    def search(step):
        for row in range(step, NL_PORTS):
            writes = [(("CMP",), FLAG_LATENCY)]
            if row == NL_PORTS - 1:
                writes += [(("PIV",), FLAG_LATENCY), (("NCONV",), FLAG_LATENCY)]
            sched.op("SRCH", reads=[j_loc(row, step), ("CMP",), ("PERM", step - 1), ("CONV",)],
                     writes=writes, step=step, row=row)
        sched.op("NR1", reads=[("PIV",), ("CONV",)], writes=[(rf(E), FMA_LATENCY)], step=step)
        sched.op("NR2", reads=[("PIV",), rf(E), ("CONV",)],
                 writes=[(rf(Y + step), FMA_LATENCY)], step=step)
        sched.op("NR3", reads=[("PIV",), rf(Y + step), ("CONV",)],
                 writes=[(rf(E), FMA_LATENCY)], step=step)

    def swap(step):
        # the row exchange waits for the last op of the previous step
        sched.op("NR4", reads=[rf(Y + step), rf(E), ("PIV",), ("CONV",)],
                 writes=[(rf(Y + step), FMA_LATENCY), (("PERM", step), FLAG_LATENCY + DECODE_LATENCY)], step=step)
        epoch[0] += 1
        if step == NL_PORTS - 1:
            return
        for row in range(NL_PORTS):
            if row != step:
                sched.op("MUL", reads=[j_loc(row, step), rf(Y + step), ("PERM", step), ("CONV",)],
                         writes=[(j_loc(row, step), FMA_LATENCY)], step=step, row=row)

    def update(step, columns):
        for column in columns:
            for row in range(NL_PORTS):
                if row != step:
                    sched.op("UPD", reads=[j_loc(row, step), j_loc(step, column), j_loc(row, column),
                                           ("PERM", step), ("CONV",)],
                             writes=[(j_loc(row, column), FMA_LATENCY)],
                             step=step, row=row, column=column)

    def update_rhs(step):
        for row in range(NL_PORTS):
            if row != step:
                sched.op("UPF", reads=[j_loc(row, step), f_loc(step), f_loc(row), ("PERM", step), ("CONV",)],
                         writes=[(f_loc(row), FMA_LATENCY)], step=step, row=row)

    last = NL_PORTS - 1
    for iteration in range(ITERATIONS):
        epoch[0] += 1
        evaluate()
        jacobian([0])
        search(0)
        jacobian(range(1, NL_PORTS))
        currents()
        residual()
        for step in range(last):
            swap(step)
            update(step, [step + 1])
            search(step + 1)
            update(step, range(step + 2, NL_PORTS))
            update_rhs(step)

        # last pivot: the other rows are finished by back substitution
        for row in range(last):
            sched.op("DVW", reads=[f_loc(row), rf(Y + row), ("PERM", last - 1), ("CONV",)],
                     writes=[(rf(A + row), FMA_LATENCY)], row=row)
            sched.op("DVR", reads=[j_loc(row, last), rf(Y + row), ("PERM", last - 1), ("CONV",)],
                     writes=[(rf(G + row), FMA_LATENCY)], row=row)
        swap(last)
        sched.op("DV", reads=[f_loc(last), rf(Y + last), ("PERM", last), ("CONV",)],
                 writes=[(rf(A + last), FMA_LATENCY)], port=last)
        sched.op("VUP", reads=[rf(A + last), rf(V + last), ("CONV",)],
                 writes=[(rf(V + last), FMA_LATENCY), (("FLAGS",), FLAG_LATENCY)], port=last)
        for row in range(last):
            sched.op("DVB", reads=[rf(G + row), rf(A + last), rf(A + row), ("CONV",)],
                     writes=[(rf(A + row), FMA_LATENCY)], row=row)
            sched.op("VUP", reads=[rf(A + row), rf(V + row), ("CONV",)],
                     writes=[(rf(V + row), FMA_LATENCY), (("FLAGS",), FLAG_LATENCY)], port=row)
        sched.op("ITER", reads=[("FLAGS",), ("CONV",)],
                 writes=[(("CONV",), FLAG_LATENCY), (("PERM", -1), FLAG_LATENCY + DECODE_LATENCY),
                         (("FLAGS",), FLAG_LATENCY),
                         (("NCONV",), FLAG_LATENCY)],
                 iteration=iteration)

    # reflection of the linear ports' waves, filled into the Newton phase
    for row in range(PORTS):
        for bank in range(4):
            sched.mem("coef", "read", bank=bank, row=row, writes=[(cap("coef", bank), READ_LATENCY)])
        for column in range(4, PORTS):
            reads = [cap("coef", column - 4), rf(U + column), ("WARM",)]
            if column > 4:
                reads.append(rf(RH + row))
            sched.op("RHI", reads=reads, writes=[(rf(RH + row), FMA_LATENCY)],
                     row=row, column=column)

    # incident waves of the nonlinear ports from the last evaluated currents
    for port in range(NL_PORTS):
        sched.op("AN", reads=[rf(I + port), rf(V + port)],
                 writes=[(rf(FY + port), FMA_LATENCY)], port=port)
    sched.mem("warm", "write", reads=[rf(V + port) for port in range(NL_PORTS)] + [("WARM",)])

    # reflection b = S a at the nonlinear ports' final waves
    for row in range(PORTS):
        for bank in range(4):
            sched.mem("coef", "read", bank=bank, row=row, writes=[(cap("coef", bank), READ_LATENCY)])
        for column in range(NL_PORTS):
            reads = [cap("coef", column), rf(FY + column), rf(U + column), ("WARM",)]
            reads.append(rf(RH + row) if column == 0 else rf(B + row))
            sched.op("RLO", reads=reads, writes=[(rf(B + row), FMA_LATENCY)],
                     row=row, column=column)

    # down-sweep, root level first
    for level in range(4):
        for bank in range(4):
            sched.mem("state", "read", bank=bank, level=level,
                      writes=[(cap("state", bank), READ_LATENCY)])
        incoming = [rf(B + position) if level == 0 else rf(AP + 8 * ((level - 1) % 2) + position)
                    for position in range(8)]
        for position in (0, 4, 1, 5, 2, 6, 3, 7):
            slot = 8 * level + position
            sched.op("DN1", reads=[rf(U + slot), incoming[position], ("WARM",)],
                     writes=[(rf(S1 + position), FMA_LATENCY)], slot=slot)
        # the capture register of a table bank again, as in the up-sweep
        for half in (0, 4):
            for position in range(half, half + 4):
                slot = 8 * level + position
                sched.mem("table", "read", bank=slot % 4, slot=slot, reads=[("ALIGNED",)],
                          writes=[(cap("table", slot % 4), READ_LATENCY)])
            for position in range(half, half + 4):
                slot = 8 * level + position
                sched.op("DN2", reads=[rf(S1 + position), cap("state", slot % 4),
                                       cap("table", slot % 4), ("WARM",)],
                         writes=[(rf(NS + position), FMA_LATENCY),
                                 (cap("state", slot % 4), FMA_LATENCY),
                                 (("PROBE",), FMA_LATENCY)], slot=slot)
        if level < 3:
            for position in (0, 4, 1, 5, 2, 6, 3, 7):
                slot = 8 * level + position
                sched.op("DN3", reads=[rf(NS + position), incoming[position], rf(S1 + position),
                                       rf(U + slot + 8), ("WARM",)],
                         writes=[(rf(AP + 8 * (level % 2) + position), FMA_LATENCY)], slot=slot)
        for bank in range(4):
            sched.mem("state", "write", bank=bank, level=level, reads=[cap("state", bank)])

    # probes and the egress beat
    for probe in range(2):
        sched.op("PR1", reads=[("PROBE",)] + [rf(B + row) for row in range(PORTS)],
                 writes=[(rf(PH + probe), FMA_LATENCY)], probe=probe)
    for probe in range(2):
        sched.op("PR2", reads=[("PROBE",), rf(PH + probe)]
                 + [rf(FY + port) for port in range(NL_PORTS)]
                 + [rf(U + port) for port in range(PORTS)],
                 writes=[(("EGRESS",), FMA_LATENCY)], probe=probe)
    sched.mem("egress", "write", reads=[("EGRESS",), ("NCONV",)])
    sched.solve()
    return sched


def finish(sched):
    last_write = max(mem.t for mem in sched.mems if mem.access == "write")
    last_step = max(max(op.t for op in sched.ops), last_write)
    return (last_step + 1 + 7) // 8 * 8


SCHEDULE = build()
T = finish(SCHEDULE)
OUT_STEP = max(mem.t for mem in SCHEDULE.mems if mem.group == "egress")


def listing():
    rows = []
    for step in range(T):
        parts = []
        if step in SCHEDULE.op_at:
            parts.append(repr(SCHEDULE.op_at[step])[5:])
        for group in ("coef", "state", "table", "warm", "egress"):
            mem = SCHEDULE.mem_at.get((group, step))
            if mem is not None and mem.access != "align":
                parts.append(repr(mem)[5:])
        rows.append(f"{step:4d} " + " | ".join(parts))
    return rows


if __name__ == "__main__":
    for line in listing():
        print(line)
    print("T", T, "ops", len(SCHEDULE.ops), "egress step", OUT_STEP)


def check():
    # rules that keep lanes off each other's banks; each raises on a broken schedule
    aligns = [op for op in SCHEDULE.ops if op.kind == "ALIGN"]
    gammas = [mem for mem in SCHEDULE.mems if mem.group == "table" and mem.access == "read"]
    for align in aligns:
        for gamma in gammas:
            distance = abs(align.t - gamma.t) % T
            if min(distance, T - distance) < 8:
                raise ValueError(f"table read at {gamma.t} within 8 steps of an align at {align.t}")
        for other in aligns:
            if other is not align and other.args["port"] == align.args["port"]:
                distance = abs(align.t - other.t) % T
                if min(distance, T - distance) < 8:
                    raise ValueError(f"port {align.args['port']} aligned at {align.t} and {other.t}")
    warm = sorted(mem.t for mem in SCHEDULE.mems if mem.group == "warm")
    if len(warm) != 2 or min(warm[1] - warm[0], T - (warm[1] - warm[0])) < 8:
        raise ValueError(f"warm-start read and write at {warm}")
    for op in SCHEDULE.ops:
        if op.kind == "ALIGN":
            offsets = {SCHEDULE.op_at[op.t + offset].kind for offset in (4, 5, 9)}
            if offsets != {"EVT", "EVG", "EVI"}:
                raise ValueError(f"evaluation at {op.t} is not at its fixed offsets")
    if T % 8 or T > 992:
        raise ValueError(f"program length {T}")
    # Lane 7's last write reaches its macro a cycle after its step, and must get there before
    # lane 0 of a pass started T cycles later makes its first request.
    last_write = max(mem.t for mem in SCHEDULE.mems if mem.access == "write")
    if last_write + MAX_LANES - 1 >= T + START_STEP:
        raise ValueError(f"write at {last_write} of lane {MAX_LANES - 1} meets the next pass")


check()
