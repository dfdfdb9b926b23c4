# One lane running the program for one channel sample, step by step.

from model import fp32
from model.fp32 import ZERO, NEG_ZERO, ONE, NEG_ONE, TWO, HALF, neg, fma
from model import wdf_program as program
from model.wdf_program import V, F, J, FY, I, G, A, C, M, N, E, RH, Y, U, B, AP, S1, NS, PH

NEWTON = {"ALIGN", "EVT", "EVG", "EVI", "JB", "CUR", "AJ", "RS0", "RSM", "SRCH", "NR1", "NR2",
          "NR3", "NR4", "MUL", "UPD", "UPF", "DVW", "DVR", "DV", "DVB", "VUP", "ITER"}

TINY_FIELD = 67
PIVOT_FLOOR = 0x35800000
UPDATE_LIMIT_FIELD = 127 + 64


def channel_fields(chan):
    return {
        "active": chan & 1,
        "block": (chan >> 1) & 31,
        "set": (chan >> 6) & 31,
        "nl_mask": (chan >> 11) & 15,
        "pair01": (chan >> 15) & 1,
        "pair23": (chan >> 16) & 1,
        "probe": [(chan >> 17) & 63, (chan >> 23) & 63],
    }


def word(value, index):
    return (value >> (32 * index)) & 0xFFFFFFFF


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


class Lane:
    def __init__(self, mem, regs, chan, channel, e0, e1):
        self.mem = mem
        self.regs = regs
        self.fields = channel_fields(chan)
        self.channel = channel
        self.e = [e0, e1]
        self.rf = [ZERO] * program.RF_WORDS
        self.cap = {("coef", bank): 0 for bank in range(4)}
        self.cap.update({("state", bank): 0 for bank in range(4)})
        self.cap.update({("table", bank): 0 for bank in range(4)})
        self.warm = 0
        self.td = 0
        self.x = [ZERO] * 4
        self.c0 = [ZERO] * 4
        self.perm = {-1: [0, 1, 2, 3]}
        self.best = None
        self.piv = ZERO
        self.y0 = ZERO
        self.pivot_row = 0
        self.bad = 0
        self.not_converged = 0
        self.converged = 0
        self.nconv = 0
        self.probe_wave = [ZERO, ZERO]
        self.probe_incident = [ZERO, ZERO]
        self.egress = [ZERO, ZERO]
        self.pending = []
        self.beat = None
        self.sequential = False
        self.trace = []

        mask = self.fields["nl_mask"]
        pairs = [self.fields["pair01"], self.fields["pair01"], self.fields["pair23"], self.fields["pair23"]]
        self.coupling = []
        for port in range(4):
            paired = pairs[port] and (mask >> port) & 1 and (mask >> (port ^ 1)) & 1
            self.coupling.append(regs["nl_couple"][port] if paired else ZERO)

    # structure of the subtree
    def nibble(self, slot):
        return (word(self.warm, 4 + (slot >> 3)) >> (4 * (slot & 7))) & 15

    def parallel(self, slot):
        return (self.nibble(slot) >> 3) & 1

    def up_wave(self, slot):
        value = self.rf[U + slot]
        return value if self.parallel(slot) else neg(value)

    def child_wave(self, slot):
        return self.up_wave(slot + 8) if slot < 24 else ZERO

    def element_wave(self, slot):
        state = word(self.cap[("state", slot % 4)], (slot >> 2) & 1)
        kind = self.nibble(slot) & 7
        if kind == 1:
            return state
        if kind == 2:
            return neg(state)
        if kind == 3:
            return self.e[0]
        if kind == 4:
            return self.e[1]
        return ZERO

    def nonlinear(self, port):
        return port < 4 and (self.fields["nl_mask"] >> port) & 1

    def root_wave(self, port):
        if self.nonlinear(port):
            return self.rf[FY + port]
        return self.up_wave(port)

    def coefficient(self, row, column):
        return word(self.cap[("coef", column % 4)], column // 4)

    def later(self, now, latency, action):
        if self.sequential:
            action()
        else:
            self.pending.append((now + latency, action))

    def write(self, now, address, value, latency=program.FMA_LATENCY):
        def action():
            self.rf[address] = value
            self.trace.append((now, address, value))
        self.later(now, latency, action)

    # memory requests
    def access(self, mem, now):
        group, args = mem.group, mem.args
        if group == "warm" and mem.access == "read":
            value = self.mem.warm[self.channel]
            self.later(now, program.READ_LATENCY, lambda: setattr(self, "warm", value))
        elif group == "warm":
            data = self.warm & ~((1 << 128) - 1)
            for port in range(4):
                data |= self.rf[V + port] << (32 * port)
            self.mem.warm[self.channel] = data
        elif group == "coef":
            value = self.mem.coef[mem.bank][self.fields["block"] * 8 + args["row"]]
            self.later(now, program.READ_LATENCY, lambda: self.cap.__setitem__(("coef", mem.bank), value))
        elif group == "state" and mem.access == "read":
            value = self.mem.state[mem.bank][self.channel * 4 + args["level"]]
            self.later(now, program.READ_LATENCY, lambda: self.cap.__setitem__(("state", mem.bank), value))
        elif group == "state":
            self.mem.state[mem.bank][self.channel * 4 + args["level"]] = self.cap[("state", mem.bank)]
        elif group == "table" and mem.access == "read":
            slot = args["slot"]
            value = self.mem.table[slot % 4][self.fields["set"] * 8 + (slot >> 2)] >> 96
            self.later(now, program.READ_LATENCY, lambda: self.cap.__setitem__(("table", slot % 4), value))
        elif group == "egress":
            self.beat = (self.egress[1] << 32 | self.egress[0], self.nconv)

    # the ops
    def execute(self, op, now):
        if op.kind in NEWTON and self.converged:
            return
        getattr(self, "op_" + op.kind.lower())(now, self.rf, **op.args)

    def op_up1(self, now, rf, slot):
        child = self.child_wave(slot)
        if not self.parallel(slot):
            self.write(now, U + slot, fma(self.element_wave(slot), ONE, child))
        else:
            self.write(now, U + slot, fma(self.element_wave(slot), ONE, neg(child)))

    def op_up2(self, now, rf, slot):
        if self.parallel(slot):
            gamma = self.cap[("table", slot % 4)]
            self.write(now, U + slot, fma(gamma, rf[U + slot], self.child_wave(slot)))

    def op_vcp(self, now, rf, port):
        self.write(now, V + port, fma(word(self.warm, port), ONE, NEG_ZERO))

    def masked_coefficient(self, row, column):
        if not self.nonlinear(row) or not self.nonlinear(column):
            return ZERO
        return self.coefficient(row, column)

    def op_mset(self, now, rf, row, column):
        delta = ONE if row == column else ZERO
        self.write(now, M + 4 * row + column, fma(self.masked_coefficient(row, column), NEG_ONE, delta))

    def op_nset1(self, now, rf, row, column):
        partner = column ^ 1
        value = fma(self.masked_coefficient(row, partner), self.coupling[partner],
                    self.masked_coefficient(row, column))
        self.write(now, N + 4 * row + column, value)

    def op_nset2(self, now, rf, row, column):
        constant = ONE if row == column else self.coupling[row]
        self.write(now, N + 4 * row + column, fma(constant, ONE, rf[N + 4 * row + column]))

    def op_prd(self, now, rf, row, column):
        wave = ZERO if self.nonlinear(column) else self.up_wave(column)
        addend = ZERO if column == 0 else rf[C + row]
        self.write(now, C + row, fma(self.coefficient(row, column), wave, addend))

    def op_align(self, now, rf, port):
        base, exponent = self.regs["nl_grid"][port]
        index, offset = fp32.align(rf[V + port], exponent, base)
        row = self.mem.table[port][index]

        def action():
            self.td = row
            self.x[port] = offset
            self.c0[port] = row & 0xFFFFFFFF
        self.later(now, program.READ_LATENCY, action)

    def op_evt(self, now, rf, port):
        self.write(now, A + port, fma(self.x[port], word(self.td, 2), word(self.td, 1)))

    def op_evg(self, now, rf, port):
        value = fma(fp32.double(self.x[port]), word(self.td, 2), word(self.td, 1))
        self.write(now, G + port, value if self.nonlinear(port) else ZERO)

    def op_evi(self, now, rf, port):
        value = fma(self.x[port], rf[A + port], self.c0[port])
        self.write(now, FY + port, value if self.nonlinear(port) else ZERO)

    def op_jb(self, now, rf, row, column):
        value = fma(rf[G + column], rf[N + 4 * row + column], rf[M + 4 * row + column])
        self.write(now, J + 4 * row + column, value)

    def op_cur(self, now, rf, port):
        self.write(now, I + port, fma(self.coupling[port], rf[FY + (port ^ 1)], rf[FY + port]))

    def op_aj(self, now, rf, port):
        self.write(now, A + port, fma(rf[I + port], NEG_ONE, rf[V + port]))

    def op_rs0(self, now, rf, row):
        value = fma(rf[I + row], TWO, neg(rf[C + row]))
        self.write(now, F + row, value if self.nonlinear(row) else ZERO)

    def op_rsm(self, now, rf, row, column):
        value = fma(rf[M + 4 * row + column], rf[A + column], rf[F + row])
        self.write(now, F + row, value if self.nonlinear(row) else ZERO)

    def physical(self, step, row):
        return self.perm[step][row]

    def op_srch(self, now, rf, step, row):
        value = rf[J + 4 * self.physical(step - 1, row) + step]
        best = self.best
        if row == step or fp32.mag_compare(value, best[0]) > 0:
            best = (value, row)
        if row < 3:
            self.later(now, program.FLAG_LATENCY, lambda: setattr(self, "best", best))
            return
        pivot, pivot_row = best
        flag = 0
        if fp32.is_nan(pivot):
            pivot = fp32.NAN
        elif ((pivot >> 23) & 0xFF) < TINY_FIELD:
            # a zero or flushed pivot takes a small signed value, and the update goes on
            pivot = (pivot & fp32.SIGN) | PIVOT_FLOOR
            flag = 1
        recip = fp32.NAN if fp32.is_nan(pivot) else fp32.seed(pivot)

        def action():
            self.best = best
            self.piv = pivot
            self.y0 = recip
            self.pivot_row = pivot_row
            self.nconv |= flag
        self.later(now, program.FLAG_LATENCY, action)

    def op_nr1(self, now, rf, step):
        self.write(now, E, fma(neg(self.piv), self.y0, ONE))

    def op_nr2(self, now, rf, step):
        self.write(now, Y + step, fma(self.y0, rf[E], self.y0))

    def op_nr3(self, now, rf, step):
        self.write(now, E, fma(neg(self.piv), rf[Y + step], ONE))

    def op_nr4(self, now, rf, step):
        self.write(now, Y + step, fma(rf[Y + step], rf[E], rf[Y + step]))
        order = list(self.perm[step - 1])
        chosen = self.pivot_row
        order[step], order[chosen] = order[chosen], order[step]
        self.later(now, program.FLAG_LATENCY, lambda: self.perm.__setitem__(step, order))

    def op_mul(self, now, rf, step, row):
        address = J + 4 * self.physical(step, row) + step
        self.write(now, address, fma(rf[address], rf[Y + step], ZERO))

    def op_upd(self, now, rf, step, row, column):
        target = J + 4 * self.physical(step, row)
        pivot = J + 4 * self.physical(step, step)
        self.write(now, target + column, fma(neg(rf[target + step]), rf[pivot + column], rf[target + column]))

    def op_upf(self, now, rf, step, row):
        target = self.physical(step, row)
        pivot = self.physical(step, step)
        multiplier = rf[J + 4 * target + step]
        self.write(now, F + target, fma(neg(multiplier), rf[F + pivot], rf[F + target]))

    def op_dvw(self, now, rf, row):
        self.write(now, A + row, fma(rf[F + self.physical(2, row)], rf[Y + row], ZERO))

    def op_dvr(self, now, rf, row):
        self.write(now, G + row, fma(rf[J + 4 * self.physical(2, row) + 3], rf[Y + row], ZERO))

    def op_dv(self, now, rf, port):
        self.write(now, A + port, fma(rf[F + self.physical(3, port)], rf[Y + port], ZERO))

    def op_dvb(self, now, rf, row):
        self.write(now, A + row, fma(neg(rf[G + row]), rf[A + 3], rf[A + row]))

    def op_vup(self, now, rf, port):
        change = rf[A + port]
        field = (change >> 23) & 0xFF
        usable = fp32.is_finite(change) and field < UPDATE_LIMIT_FIELD
        converged = fp32.magnitude(change) <= fp32.magnitude(self.regs["tol"]) and not fp32.is_nan(change)
        if usable:
            self.write(now, V + port, fma(change, NEG_ONE, rf[V + port]))
        bad = 0 if usable else 1
        slow = 0 if converged or not self.nonlinear(port) else 1

        def action():
            self.bad |= bad
            self.not_converged |= slow
        self.later(now, program.FLAG_LATENCY, action)

    def op_iter(self, now, rf, iteration):
        bad, slow = self.bad, self.not_converged
        done = not bad and not slow
        flag = bad or (iteration == program.ITERATIONS - 1 and not done)

        def action():
            self.converged = int(done)
            self.nconv |= int(flag)
            self.bad = 0
            self.not_converged = 0
            self.perm = {-1: [0, 1, 2, 3]}
        self.later(now, program.FLAG_LATENCY, action)

    def op_an(self, now, rf, port):
        self.write(now, FY + port, fma(rf[I + port], NEG_ONE, rf[V + port]))

    def op_rhi(self, now, rf, row, column):
        addend = ZERO if column == 4 else rf[RH + row]
        self.write(now, RH + row, fma(self.coefficient(row, column), self.up_wave(column), addend))

    def op_rlo(self, now, rf, row, column):
        addend = rf[RH + row] if column == 0 else rf[B + row]
        self.write(now, B + row, fma(self.coefficient(row, column), self.root_wave(column), addend))

    def incoming(self, slot):
        level, position = slot >> 3, slot & 7
        if level == 0:
            return self.rf[B + position]
        return self.rf[AP + 8 * ((level - 1) % 2) + position]

    def op_dn1(self, now, rf, slot):
        position = slot & 7
        if self.parallel(slot):
            value = fma(self.incoming(slot), ONE, rf[U + slot])
        else:
            value = fma(rf[U + slot], ONE, self.incoming(slot))
        self.write(now, S1 + position, value)

    def op_dn2(self, now, rf, slot):
        position = slot & 7
        wave = self.element_wave(slot)
        if self.parallel(slot):
            incident = fma(wave, NEG_ONE, rf[S1 + position])
        else:
            gamma = self.cap[("table", slot % 4)]
            incident = fma(neg(gamma), rf[S1 + position], wave)
        self.write(now, NS + position, incident)
        key, half = ("state", slot % 4), (slot >> 2) & 1
        probes = [probe for probe in range(2) if self.fields["probe"][probe] == 32 + slot]

        def action():
            value = self.cap[key] & ~(0xFFFFFFFF << (32 * half))
            self.cap[key] = value | incident << (32 * half)
            for probe in probes:
                self.probe_wave[probe] = wave
                self.probe_incident[probe] = incident
        self.later(now, program.FMA_LATENCY, action)

    def op_dn3(self, now, rf, slot):
        position, level = slot & 7, slot >> 3
        target = AP + 8 * (level % 2) + position
        if self.parallel(slot):
            value = fma(self.child_wave(slot), NEG_ONE, rf[S1 + position])
        else:
            value = fma(rf[NS + position], NEG_ONE, neg(self.incoming(slot)))
        self.write(now, target, value)

    def op_pr1(self, now, rf, probe):
        select = self.fields["probe"][probe]
        incident = self.probe_incident[probe] if select & 32 else rf[B + (select & 7)]
        self.write(now, PH + probe, fma(incident, HALF, NEG_ZERO))

    def op_pr2(self, now, rf, probe):
        select = self.fields["probe"][probe]
        wave = self.probe_wave[probe] if select & 32 else self.root_wave(select & 7)
        value = fma(wave, HALF, rf[PH + probe])
        self.later(now, program.FMA_LATENCY, lambda: self.egress.__setitem__(probe, value))

    def run(self):
        schedule = program.SCHEDULE
        for now in range(program.T):
            due = [item for item in self.pending if item[0] <= now]
            self.pending = [item for item in self.pending if item[0] > now]
            for _, action in sorted(due, key=lambda item: item[0]):
                action()
            op = schedule.op_at.get(now)
            if op is not None:
                self.execute(op, now)
            for group in ("coef", "state", "table", "warm", "egress"):
                mem = schedule.mem_at.get((group, now))
                if mem is not None and mem.access != "align":
                    self.access(mem, now)
        return self.beat


def run_in_order(lane):
    # program order with every result at once: the timed run must agree
    lane.sequential = True
    for item in program.SCHEDULE.items:
        if isinstance(item, program.Op):
            lane.execute(item, item.t)
        else:
            lane.access(item, item.t)
    return lane.beat


def run_sample(mem, regs, chan, channel, e0, e1):
    beat = Lane(mem, regs, chan, channel, e0, e1).run()
    data, nconv = beat
    return data & 0xFFFFFFFF, data >> 32, nconv
