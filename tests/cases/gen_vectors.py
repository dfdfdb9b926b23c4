#!/usr/bin/env python3
# Writes the testbench's vector files from the engine and lane models

import argparse
import copy
import fractions
import math
import random
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402
from model import wdf_engine as engine_model  # noqa: E402
from model import wdf_lane  # noqa: E402
from model import wdf_program  # noqa: E402
from model.wdf_engine import (  # noqa: E402
    CHAN, CTRL, ERROR, ID, NL_COUPLE, NL_GRID, NONCONV0, NONCONV1, PROGRAM, STATUS, TOL, Engine,
    Memory, ReadyPattern, adaptor_location, chan_value, coef_address, estimate, sample_cycles,
    state_address, table_address, warm_address)

GENERATOR = "tests/cases/gen_vectors.py"

# APB script words: {op[7:0], flags[7:0], address[15:0], data[31:0], mask[31:0]}
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02          # (prdata & mask) == data
OP_SEND = 0x03          # offer the next data ingress beats; their cycles count from here
OP_WAIT_EGRESS = 0x04   # until data egress beats have arrived since the start
OP_POLL = 0x05          # read again until (prdata & mask) == data
OP_WAIT = 0x06          # data core cycles
OP_MARK = 0x07          # data: 1 power window opens, 2 closes
FLAG_ERROR = 0x01       # the access ends with pslverr

# Ingress beats: {issue cycle[31:0], frame[3:0], data[63:0]}, the cycle counted from their SEND.
# Expected egress beats: {frame[3:0], data[63:0]}. out_ready runs: {level[3:0], cycles[27:0]}
# from the first SEND on; a run of zero cycles ends the list and out_ready then stays high.
# Every file ends with a pad line after its last entry.

FULL = 0xFFFFFFFF
STATUS_IDLE_MASK = 0x00FFFF01

SAMPLE_RATE = 96_000.0
SAMPLE_PERIOD = 1.0 / SAMPLE_RATE
FRAME_CYCLES = 10_937
THERMAL_VOLTAGE = 0.02585
SATURATION_CURRENT = 1e-14
ALPHA_FORWARD = 0.98
ALPHA_REVERSE = 0.5
TOLERANCE = 2.0 ** -15
INFINITY = 0x7F800000

# A host write started this many core cycles after its pass's SEND reaches the warm-start bank
# a few cycles before the lanes write their rows. The wait ends halfway between two apb_clk
# edges, so the write starts on the same edge whatever the phase of core_clk. The samples are
# offered from cycle MEETING_LEAD on, one cycle later at each point of the sweep.
MEETING_WAIT = 772
MEETING_LEAD = 4
MEETING_SWEEP = 8

# A host read that waits this long after its pass's SEND, which follows an apb_clk edge, reaches
# the state banks in steps 16 to 22 of the pass across the sweep of MEETING_SWEEP launches, where
# the up-sweep uses each bank for two runs of three cycles, eight cycles apart.
PEEK_WAIT = 25

# A host read that waits this long after its pass's SEND reaches the warm-start bank in the
# down-sweep, after the lanes' warm-start writes at step 766 and before they sweep slot 4 from
# step 823.
DOWN_SWEEP_WAIT = 800

# probe selects: p gives the voltage of root port p, 32 + s the voltage of slot s's element
PROBE_SLOT = 32

KIND_NONE = 0
KIND_CAPACITOR = 1
KIND_INDUCTOR = 2
KIND_SOURCE0 = 3
KIND_SOURCE1 = 4
PARALLEL = 8


def f32(value):
    return fp32.from_float(value)


# nonlinear port tables

class Junction:
    """Shockley junction i = Is (exp(v / Vt) - 1) on root port `port`, in waves of its resistance."""

    def __init__(self, saturation, resistance=1.0, base=-64, exponent=-8):
        self.saturation = saturation
        self.resistance = resistance
        self.base = base
        self.exponent = exponent

    def current(self, voltage):
        return self.saturation * math.expm1(voltage / THERMAL_VOLTAGE)

    def wave(self, voltage):
        return self.resistance * self.current(voltage)

    def grid_word(self):
        return (self.exponent & 0xFF) << 16 | (self.base & 0xFFFF)

    def segment(self, row):
        # Quadratic through the start, middle and end of the segment; the end segments are
        # straight so that the current goes on linearly beyond the table.
        width = 2.0 ** self.exponent
        start = (self.base + row) * width
        first = self.wave(start)
        middle = self.wave(start + width / 2)
        last = self.wave(start + width)
        if row in (0, 255):
            return first, (last - first) / width, 0.0
        curvature = 2 * (last - 2 * middle + first) / width ** 2
        return first, (last - first) / width - curvature * width, curvature

    def segment_words(self, row):
        return [f32(value) for value in self.segment(row)]


class Conductance(Junction):
    """Plain conductance, i = slope x from the segment's start, except in bands of rows that
    carry their own current and slope."""

    def __init__(self, slope=1.0, base=-128, exponent=-6, bands=()):
        super().__init__(0.0, base=base, exponent=exponent)
        self.slope = slope
        self.bands = bands

    def segment(self, row):
        for rows, current, slope in self.bands:
            if row in rows:
                return current, slope, 0.0
        return 0.0, self.slope, 0.0


def transistor_ports(emitter_saturation=SATURATION_CURRENT):
    # Ebers-Moll NPN on ports 2 (base-emitter) and 3 (base-collector), reciprocity
    # alpha_F I_ES = alpha_R I_CS. Port currents enter at the base:
    # i2 = F(v2) - alpha_R R(v3), i3 = R(v3) - alpha_F F(v2), so in waves of each port
    # f2 = t2 - alpha_R (R2 / R3) t3 and f3 = t3 - alpha_F (R3 / R2) t2.
    collector_saturation = emitter_saturation * ALPHA_FORWARD / ALPHA_REVERSE
    emitter = Junction(emitter_saturation)
    collector = Junction(collector_saturation)
    couple2 = -ALPHA_REVERSE * emitter.resistance / collector.resistance
    couple3 = -ALPHA_FORWARD * collector.resistance / emitter.resistance
    return emitter, collector, couple2, couple3


def standard_devices():
    emitter, collector, couple2, couple3 = transistor_ports()
    devices = {0: Junction(SATURATION_CURRENT), 1: Junction(SATURATION_CURRENT), 2: emitter, 3: collector}
    return devices, {2: couple2, 3: couple3}


# circuits

class Element:
    def __init__(self, kind, value):
        self.kind = kind
        self.value = value

    def resistance(self):
        # bilinear transform for reactances, internal resistance for sources
        if self.kind == KIND_CAPACITOR:
            return SAMPLE_PERIOD / (2 * self.value)
        if self.kind == KIND_INDUCTOR:
            return 2 * self.value / SAMPLE_PERIOD
        return self.value


def capacitor(farad):
    return Element(KIND_CAPACITOR, farad)


def inductor(henry):
    return Element(KIND_INDUCTOR, henry)


def source0(ohm):
    return Element(KIND_SOURCE0, ohm)


def source1(ohm):
    return Element(KIND_SOURCE1, ohm)


class Slot:
    def __init__(self, element, parallel=True, state=0.0):
        self.element = element
        self.parallel = parallel
        self.state = state


class Circuit:
    """Root ports between nodes (0 is ground), each with a chain of slots or a junction."""

    def __init__(self, name, ports, chains, nonlinear, pair01=False, pair23=False, probes=(0, 0),
                 warm=(0.0, 0.0, 0.0, 0.0)):
        self.name = name
        self.ports = ports
        self.chains = chains
        self.nonlinear = nonlinear
        self.pair01 = pair01
        self.pair23 = pair23
        self.probes = probes
        self.warm = warm

    def slots(self, devices):
        # Each slot is a three-port adaptor of its element, its child (slot + 8) and its parent,
        # adapted towards the parent. Series: R_up = R_e + R_child, coefficient R_e / R_up.
        # Parallel: G_up = G_e + G_child, coefficient G_e / G_up. A missing child is a short
        # below a series adaptor and an open below a parallel one.
        words = {}
        port_resistance = {}
        for port, chain in self.chains.items():
            below = None
            for level in range(len(chain) - 1, -1, -1):
                slot = chain[level]
                element = slot.element
                own = element.resistance() if element is not None else None
                if own is None:
                    up = below
                    share = 0.0
                elif below is None:
                    up = own
                    share = 1.0
                elif slot.parallel:
                    up = 1.0 / (1.0 / own + 1.0 / below)
                    share = up / own
                else:
                    up = own + below
                    share = own / up
                kind = element.kind if element is not None else KIND_NONE
                nibble = kind | (PARALLEL if slot.parallel else 0)
                words[port + 8 * level] = (nibble, share, slot.state)
                below = up
            if port not in self.nonlinear:
                port_resistance[port] = below
        for port in self.nonlinear:
            port_resistance[port] = devices[port].resistance
        return words, port_resistance

    def scattering(self, port_resistance):
        # Node analysis of the root: v = A^T u, KCL A G (a - v) = 0 and b = 2 v - a, so
        # S = 2 A^T (A G A^T)^-1 A G - I. A parallel junction gives S = 2 1 G^T / sum(G) - I,
        # a series one S = I - 2 R 1^T / sum(R). Ports the circuit leaves out get zero rows
        # and columns.
        used = sorted(self.ports)
        nodes = sorted({node for pair in self.ports.values() for node in pair if node != 0})
        incidence = numpy.zeros((len(nodes), len(used)))
        for column, port in enumerate(used):
            plus, minus = self.ports[port]
            if plus:
                incidence[nodes.index(plus), column] += 1.0
            if minus:
                incidence[nodes.index(minus), column] -= 1.0
        conductance = numpy.diag([1.0 / port_resistance[port] for port in used])
        nodal = incidence @ conductance @ incidence.T
        inner = 2.0 * incidence.T @ numpy.linalg.solve(nodal, incidence @ conductance)
        inner -= numpy.eye(len(used))
        # a junction is lossless: S^T G S = G
        assert numpy.allclose(inner.T @ conductance @ inner, conductance, rtol=1e-9, atol=1e-12)
        matrix = numpy.zeros((8, 8))
        for row, first in enumerate(used):
            for column, second in enumerate(used):
                matrix[first, second] = inner[row, column]
        return matrix

    def chan(self, root_block, adaptor_set):
        mask = sum(1 << port for port in self.nonlinear)
        return chan_value(1, root_block, adaptor_set, mask, int(self.pair01), int(self.pair23),
                          self.probes[0], self.probes[1])


def clipper(series=2200.0, farad=10e-9, port=0):
    # source with series resistance into a capacitor and a diode to ground
    return Circuit("diode clipper", {port: (1, 0), 4: (1, 0), 5: (1, 0)},
                   {4: [Slot(capacitor(farad))], 5: [Slot(source0(series))]}, {port},
                   probes=(port, PROBE_SLOT + 4))


def antiparallel(series=1000.0, farad=10e-9):
    return Circuit("anti-parallel diodes", {0: (1, 0), 1: (0, 1), 4: (1, 0), 5: (1, 0)},
                   {4: [Slot(capacitor(farad))], 5: [Slot(source0(series))]}, {0, 1},
                   probes=(0, 1))


def common_emitter():
    # NPN with base drive e0 through 10 kohm, collector supply e1 through 1 kohm, 1 nF at the
    # collector; the warm start sits near the operating point
    return Circuit("transistor pair", {2: (1, 0), 3: (1, 2), 4: (1, 0), 5: (2, 0), 6: (2, 0)},
                   {4: [Slot(source0(10e3))], 5: [Slot(source1(1e3))],
                    6: [Slot(capacitor(1e-9), state=3.8)]},
                   {2, 3}, pair23=True, probes=(2, PROBE_SLOT + 6),
                   warm=(0.0, 0.0, 0.65, -3.15))


def saturated_pair():
    # NPN on ports 0 (base-emitter) and 1 (base-collector), whose junctions are equal, so that
    # reciprocity gives alpha_R = alpha_F. The base drive is above what the collector load can
    # take, so the transistor saturates and both junctions conduct.
    return Circuit("saturated transistor pair", {0: (1, 0), 1: (1, 2), 4: (1, 0), 5: (2, 0), 6: (2, 0)},
                   {4: [Slot(source0(10e3))], 5: [Slot(source1(1e3))], 6: [Slot(capacitor(1e-9))]},
                   {0, 1}, pair01=True, probes=(1, PROBE_SLOT + 6))


def driven_port1():
    # Diode clipper whose source sits on root port 1, so that port 1 is linear, with the capacitor
    # on port 4. Slots 1 and 5 then have different adaptor coefficients in one table bank, which
    # the sweeps must not mix up.
    return Circuit("diode clipper driven from port 1", {0: (1, 0), 1: (1, 0), 4: (1, 0)},
                   {1: [Slot(source0(2200.0))], 4: [Slot(capacitor(10e-9))]}, {0}, probes=(0, 1))


def series_fed():
    # Diode on port 1 fed from port 0 through a series adaptor of the source and a coupling
    # capacitor, so that the down-sweep uses the coefficient of slot 0
    return Circuit("diode fed through a series capacitor", {0: (1, 0), 1: (1, 0)},
                   {0: [Slot(source0(2200.0), parallel=False), Slot(capacitor(100e-9))]}, {1},
                   probes=(1, PROBE_SLOT), warm=(0.0, 0.65, 0.0, 0.0))


def subtrees_below_port3():
    # Diode on port 3, with an RC source on port 0, a capacitor on port 1 and an inductor in
    # series with a resistor fed from e1 on port 2, all at one node. Its reactive slots 8, 1 and
    # 2 use the state halves of slots 0, 1 and 2 modulo 8.
    return Circuit("diode beside reactive subtrees on ports 0 to 2",
                   {0: (1, 0), 1: (1, 0), 2: (1, 0), 3: (1, 0)},
                   {0: [Slot(source0(1000.0)), Slot(capacitor(47e-9))], 1: [Slot(capacitor(10e-9))],
                    2: [Slot(inductor(10e-3), parallel=False), Slot(source1(2200.0))]},
                   {3}, probes=(PROBE_SLOT + 8, PROBE_SLOT + 2))


def subtrees_below_port0():
    # Diode on port 0, fed on port 1 through a series coupling capacitor, with an inductor on
    # port 2 and a capacitor beside a resistor fed from e1 on port 3. Its reactive slots 9, 2 and
    # 3 use the state halves of slots 1, 2 and 3 modulo 8.
    return Circuit("diode beside reactive subtrees on ports 1 to 3",
                   {0: (1, 0), 1: (1, 0), 2: (1, 0), 3: (1, 0)},
                   {1: [Slot(source0(1000.0), parallel=False), Slot(capacitor(100e-9))],
                    2: [Slot(inductor(4.7e-3))], 3: [Slot(capacitor(22e-9)), Slot(source1(4700.0))]},
                   {0}, probes=(0, PROBE_SLOT + 3))


def worst_case(scale=1.0):
    # Two clamp diodes and a transistor with four linear ports of four levels each. The chains
    # under the junction ports fill the remaining slots, so every slot of the channel is swept.
    # scale multiplies every capacitance and inductance, which changes the adaptor coefficients.
    def ladder(first, second, third, fourth, parallel_first):
        return [Slot(first, parallel_first), Slot(second, not parallel_first),
                Slot(third, parallel_first), Slot(fourth, not parallel_first)]

    chains = {
        4: ladder(capacitor(100e-9), inductor(10e-3), capacitor(47e-9), inductor(1e-3), False),
        5: ladder(capacitor(10e-9), inductor(1e-3), capacitor(22e-9), source0(470.0), True),
        6: ladder(source1(1e3), capacitor(1e-9), inductor(100e-6), capacitor(10e-9), False),
        7: ladder(source0(1e3), capacitor(4.7e-9), inductor(2.2e-3), capacitor(100e-9), False),
    }
    for port in range(4):
        chains[port] = ladder(capacitor(1e-9 * (port + 1)), inductor(1e-3), capacitor(2.2e-9),
                              inductor(4.7e-3), port % 2 == 0)
    for chain in chains.values():
        for slot in chain:
            if slot.element.kind in (KIND_CAPACITOR, KIND_INDUCTOR):
                slot.element.value *= scale
    return Circuit("four junction ports, full subtrees",
                   {0: (1, 0), 1: (0, 2), 2: (3, 0), 3: (3, 4), 4: (1, 3), 5: (2, 0), 6: (4, 0),
                    7: (1, 0)},
                   chains, {0, 1, 2, 3}, pair23=True, probes=(0, PROBE_SLOT + 31),
                   warm=(0.0, 0.0, 0.3, -2.0))


def series_diodes():
    # Two diodes in series driven through 2 ohm. With 1 ohm ports the diode rows of S are
    # [0.5 -0.5; -0.5 0.5] and the Jacobian at 0 V is 0.5 everywhere: the second pivot is zero.
    return Circuit("two series diodes", {0: (1, 2), 1: (2, 0), 4: (1, 0)},
                   {4: [Slot(source0(2.0))]}, {0, 1}, probes=(0, 1))


def biased_diodes(bias=100e6):
    # Series diodes whose middle node is pulled up from e1 through a bias resistor. The bias
    # moves the diode rows of S by less than their rounding, so from 0 V the second pivot is
    # zero as in series_diodes, but the residual left in its row is the bias current and not
    # an exact zero. Each Newton step from 0 V is that residual over the replaced pivot.
    return Circuit("two series diodes with a biased middle node",
                   {0: (1, 2), 1: (2, 0), 4: (1, 0), 5: (2, 0)},
                   {4: [Slot(source0(2.0))], 5: [Slot(source1(bias))]}, {0, 1}, probes=(0, 1))


def eight_ports(number):
    # A diode and seven linear ports at one node, so that all 64 words of the root matrix are
    # nonzero. number scales the capacitors and inductors but not the resistors, which changes
    # the ratios of the port conductances and so every word of the matrix, and the adaptor
    # coefficients of slots 2, 3, 5, 6 and 7 with them.
    scale = 1.0 + number / 16
    chains = {
        1: [Slot(capacitor(4.7e-9 * scale))],
        2: [Slot(inductor(1e-3 * scale), parallel=False), Slot(source1(4.7e3))],
        3: [Slot(capacitor(10e-9 * scale)), Slot(source1(10e3))],
        4: [Slot(source0(2.2e3))],
        5: [Slot(capacitor(22e-9 * scale), parallel=False), Slot(inductor(4.7e-3 * scale))],
        6: [Slot(inductor(10e-3 * scale)), Slot(capacitor(1e-9 * scale))],
        7: [Slot(capacitor(100e-9 * scale), parallel=False), Slot(source0(1e3))],
    }
    return Circuit(f"eight ports at one node, number {number}", {port: (1, 0) for port in range(8)},
                   chains, {0}, probes=(0, PROBE_SLOT + 13))


# float64 reference of a circuit, with the same tables, solved to convergence

class Reference:
    def __init__(self, circuit, devices, couples):
        self.circuit = circuit
        self.devices = devices
        self.couples = couples
        self.words, resistance = circuit.slots(devices)
        self.matrix = circuit.scattering(resistance)
        self.states = {slot: word[2] for slot, word in self.words.items()}
        self.voltages = list(circuit.warm)
        self.nonlinear = sorted(circuit.nonlinear)
        self.element_voltages = {}

    def table(self, port, voltage):
        device = self.devices[port]
        width = 2.0 ** device.exponent
        position = max(-(1 << 22), min(1 << 22, math.floor(voltage / width)))
        row = max(0, min(255, position - device.base))
        limit = (1 << 22) * width
        offset = max(-limit, min(limit, voltage)) - (device.base + row) * width
        c0, c1, c2 = device.segment(row)
        return c0 + offset * (c1 + offset * c2), c1 + 2 * c2 * offset

    def partner(self, port):
        paired = self.circuit.pair01 if port < 2 else self.circuit.pair23
        return port ^ 1 if paired and port ^ 1 in self.circuit.nonlinear else None

    def waves(self, voltages):
        # wave currents of the junction ports and their derivatives
        size = len(self.nonlinear)
        own = {port: self.table(port, voltages[index]) for index, port in enumerate(self.nonlinear)}
        values = numpy.zeros(size)
        slopes = numpy.zeros((size, size))
        for index, port in enumerate(self.nonlinear):
            values[index] = own[port][0]
            slopes[index, index] = own[port][1]
            other = self.partner(port)
            if other is not None:
                couple = self.couples.get(port, 0.0)
                values[index] += couple * own[other][0]
                slopes[index, self.nonlinear.index(other)] += couple * own[other][1]
        return values, slopes

    def step(self, e0, e1):
        # up-sweep, deepest level first
        upward = {}
        element_waves = {}
        for slot in sorted(self.words, reverse=True):
            nibble, share, _ = self.words[slot]
            kind = nibble & 7
            element = {KIND_NONE: 0.0, KIND_CAPACITOR: self.states[slot],
                       KIND_INDUCTOR: -self.states[slot], KIND_SOURCE0: e0, KIND_SOURCE1: e1}[kind]
            child = upward.get(slot + 8, 0.0)
            element_waves[slot] = element
            if nibble & PARALLEL:
                upward[slot] = share * element + (1 - share) * child
            else:
                upward[slot] = -(element + child)
        incident = numpy.array([upward.get(port, 0.0) for port in range(8)])

        # junction ports by Newton's method
        nodes = self.nonlinear
        if nodes:
            inner = self.matrix[numpy.ix_(nodes, nodes)]
            linear = [port for port in range(8) if port not in nodes]
            drive = self.matrix[numpy.ix_(nodes, linear)] @ incident[linear]
            identity = numpy.eye(len(nodes))
            voltage = numpy.array([self.voltages[port] for port in nodes])
            for _ in range(200):
                values, slopes = self.waves(voltage)
                residual = (identity - inner) @ voltage + (identity + inner) @ values - drive
                jacobian = (identity - inner) + (identity + inner) @ slopes
                change = numpy.linalg.solve(jacobian, -residual)
                voltage = voltage + change
                if numpy.max(numpy.abs(change)) <= 1e-13 * (1 + numpy.max(numpy.abs(voltage))):
                    break
            values, _ = self.waves(voltage)
            for index, port in enumerate(nodes):
                incident[port] = voltage[index] - values[index]
                self.voltages[port] = voltage[index]
        reflected = self.matrix @ incident

        # down-sweep and states
        arriving = {port: reflected[port] for port in range(8)}
        for slot in sorted(self.words):
            if slot % 8 in nodes:
                continue
            nibble, share, _ = self.words[slot]
            element = element_waves[slot]
            child = upward.get(slot + 8, 0.0)
            parent = arriving.get(slot, 0.0)
            if nibble & PARALLEL:
                to_element = parent + upward[slot] - element
                arriving[slot + 8] = parent + upward[slot] - child
            else:
                total = element + child + parent
                to_element = element - share * total
                arriving[slot + 8] = child - (1 - share) * total
            if nibble & 7 in (KIND_CAPACITOR, KIND_INDUCTOR):
                self.states[slot] = to_element
            self.element_voltages[slot] = (element + to_element) / 2
        return [(incident[port] + reflected[port]) / 2 for port in range(8)]

    def probe(self, select, voltages):
        if select >= PROBE_SLOT:
            return self.element_voltages.get(select - PROBE_SLOT, 0.0)
        return voltages[select]


def settle(circuit, devices, couples, e0, e1, samples=400):
    # rest state under constant excitations, kept as the circuit's initial state and warm start
    reference = Reference(circuit, devices, couples)
    for _ in range(samples):
        voltages = reference.step(e0, e1)
    for port in range(8):
        for level in range(4):
            slot = port + 8 * level
            chain = circuit.chains.get(port, [])
            if slot in reference.states and level < len(chain):
                chain[level].state = reference.states[slot]
    circuit.warm = tuple(voltages[port] if port in circuit.nonlinear else 0.0 for port in range(4))
    return circuit


# scenario construction

class RaceError(Exception):
    pass


class Builder:
    """One scenario's script, ingress beats and expected results, made by driving the model."""

    def __init__(self, name, lanes, policy, table_rows=None, fill=None, run_sample=None):
        self.name = name
        self.lanes = lanes
        self.policy = policy
        self.table_rows = table_rows
        self.layout = {}
        memory = Memory(fill)
        self.engine = Engine(lanes, run_sample=run_sample, memory=memory)
        self.program_length = self.engine.program_length
        self.script = []
        self.beats = []
        self.expected = []
        self.ready_runs = []
        self.phases = []
        self.devices = {}
        self.couples = {}
        self.loaded_blocks = set()
        self.loaded_sets = set()
        self.physical = True
        self.problems = []

    # APB operations
    def write(self, address, data):
        # A pass reads the channel table, the registers and the memories while it runs, so
        # configuration changes wait until the queue is empty or RUN is low.
        configuration = address not in (CTRL, ERROR, NONCONV0, NONCONV1)
        if configuration and self.engine.run and self.engine.queue:
            raise RaceError(f"{self.name}: write to {address:#06x} with samples waiting")
        error = self.engine.apb_write(address, data)
        self.script.append((OP_WRITE, FLAG_ERROR if error else 0, address, data & FULL, 0))
        if address == CTRL and self.engine.run and self.engine.queue:
            self.drain([])

    def read(self, address, mask=FULL):
        data, error = self.engine.apb_read(address)
        if error:
            mask = 0
        self.script.append((OP_READ, FLAG_ERROR if error else 0, address, data & mask, mask))
        return data

    def wait(self, cycles):
        self.script.append((OP_WAIT, 0, 0, cycles, 0))

    def mark(self, number):
        self.script.append((OP_MARK, 0, 0, number, 0))

    def ready(self, runs):
        self.ready_runs = list(runs)

    # traffic
    def send(self, beats, rewrite=None, peek=(), peek_wait=0):
        # beats: (issue cycle, frame bit, e0 value, e1 value), cycles from the SEND. rewrite =
        # (cycles, address) writes the word at address with its own value that many cycles after
        # the SEND, while the pass runs, so the outcome does not depend on the order of the
        # write and the lanes' requests. The words in peek, which no lane writes, are then read
        # while the pass runs, peek_wait cycles later. An entry (address,) writes its word with
        # its own value instead, and an entry (address, value) a new value into a word that no
        # lane reads.
        self.script.append((OP_SEND, 0, 0, len(beats), 0))
        timed = []
        for cycle, frame, e0, e1 in beats:
            data = f32(e1) << 32 | f32(e0)
            self.beats.append((cycle, frame, data))
            timed.append((cycle, self.engine.accept(data, frame)))
        if not self.engine.run and len(self.engine.queue) > engine_model.QUEUE_DEPTH:
            raise RaceError(f"{self.name}: more samples than the queue holds while RUN is low")
        if rewrite is not None:
            cycles, address = rewrite
            self.wait(cycles)
            self.rewrite(address)
        if peek_wait:
            self.wait(peek_wait)
        for entry in peek:
            if isinstance(entry, tuple):
                self.rewrite(*entry)
            else:
                self.read(entry)
        self.drain(timed)

    def rewrite(self, address, data=None):
        if data is None:
            data, _ = self.engine.apb_read(address)
        error = self.engine.apb_write(address, data)
        self.script.append((OP_WRITE, FLAG_ERROR if error else 0, address, data, 0))

    def drain(self, timed):
        pending = list(self.engine.queue)
        waiting = [sample for _, sample in timed if sample is not None]
        carried = [sample for sample in pending if sample not in waiting]
        self.engine.advance()
        self.expected.extend(self.engine.egress[len(self.expected):])
        self.phases.append((len(self.script), timed, carried, bool(self.engine.run)))
        self.script.append((OP_WAIT_EGRESS, 0, 0, len(self.expected), 0))
        self.script.append((OP_POLL, 0, STATUS, self.engine.status(), STATUS_IDLE_MASK))

    # configuration
    def devices_setup(self, devices, couples):
        self.devices = devices
        self.couples = couples
        for port, device in devices.items():
            self.write(NL_GRID + 4 * port, device.grid_word())
        for port, couple in couples.items():
            self.write(NL_COUPLE + 4 * port, f32(couple))
        for port, device in devices.items():
            rows = range(256) if self.table_rows is None else sorted(self.table_rows.get(port, ()))
            for row in rows:
                words = device.segment_words(row)
                for field, word in enumerate(words):
                    if self.table_rows is None:
                        self.engine.memory.write_word("table", port, row, field, word)
                    else:
                        self.write(table_address(port, row, field), word)

    def circuit(self, channel, circuit, root_block, adaptor_set):
        # Words the circuit leaves at zero are written only where the policy says the lanes
        # need them: the whole root matrix, all 32 adaptor coefficients and states, all four
        # warm-start voltages. The structure words are always written whole.
        words, port_resistance = circuit.slots(self.devices)
        used = sorted(circuit.ports)
        reactive = [slot for slot, (nibble, _, _) in words.items()
                    if nibble & 7 in (KIND_CAPACITOR, KIND_INDUCTOR)]
        self.layout[channel] = (circuit, reactive)

        # root matrix
        if root_block not in self.loaded_blocks:
            matrix = circuit.scattering(port_resistance)
            for row in range(8):
                for column in range(8):
                    if self.policy["matrix"] or (row in used and column in used):
                        self.write(coef_address(root_block, 8 * row + column), f32(matrix[row, column]))
            self.loaded_blocks.add(root_block)

        # adaptor coefficients
        if adaptor_set not in self.loaded_sets:
            for slot in range(32):
                if self.policy["adaptors"] or slot in words:
                    share = words.get(slot, (0, 0.0, 0.0))[1]
                    bank, row = adaptor_location(adaptor_set, slot)
                    self.write(table_address(bank, row, 3), f32(share))
            self.loaded_sets.add(adaptor_set)

        # structure, warm start and states
        nibbles = [words.get(slot, (0, 0.0, 0.0))[0] for slot in range(32)]
        for word in range(4):
            value = sum(nibbles[8 * word + position] << (4 * position) for position in range(8))
            self.write(warm_address(channel, 4 + word), value)
        for port in range(4):
            if self.policy["voltages"] or port in circuit.nonlinear:
                self.write(warm_address(channel, port), f32(circuit.warm[port]))
        for slot in range(32):
            if self.policy["states"] or slot in reactive:
                state = words[slot][2] if slot in words else 0.0
                self.write(state_address(channel, slot), f32(state))
        self.write(CHAN + 4 * channel, circuit.chan(root_block, adaptor_set))

    def finish(self):
        self.script.append((OP_END, 0, 0, 0, 0))


def frames_of(channels, count, excitation, start=0, pace=0):
    # beats of whole frames; excitation(channel, frame) gives (e0, e1)
    beats = []
    for frame in range(start, start + count):
        for position, channel in enumerate(channels):
            e0, e1 = excitation(channel, frame)
            beats.append((frame * pace - start * pace if pace else 0, int(position == 0), e0, e1))
    return beats


def sine(amplitude, frequency, offset=0.0, supply=0.0):
    def excitation(channel, frame):
        phase = 2 * math.pi * frequency * frame / SAMPLE_RATE + 0.37 * channel
        return offset + amplitude * math.sin(phase), supply
    return excitation


def held_gamma(slot):
    # steps from the lanes' last read of the slot's adaptor coefficient to their next table request
    tables = [mem for mem in wdf_program.SCHEDULE.mems if mem.group == "table"]
    read = max(mem.t for mem in tables if mem.access == "read" and mem.args["slot"] == slot)
    return read, min(mem.t for mem in tables if mem.t > read)


def final_reads(builder, channels):
    # flags, then the states and warm-start words that the lanes write for these channels
    builder.read(ERROR)
    builder.read(NONCONV0)
    builder.read(NONCONV1)
    builder.read(STATUS, STATUS_IDLE_MASK)
    for channel in channels:
        circuit, reactive = builder.layout[channel]
        for slot in reactive:
            builder.read(state_address(channel, slot))
        for port in sorted(circuit.nonlinear):
            builder.read(warm_address(channel, port))
        for word in range(4, 8):
            builder.read(warm_address(channel, word))


def standard_start(builder):
    builder.read(ID)
    builder.read(PROGRAM)
    builder.read(CTRL)
    builder.write(TOL, f32(TOLERANCE))


def load_blocks_in_flight(builder, blocks):
    # Root matrices of eight_ports(block) written into free blocks while the passes of the last
    # send run on other blocks. The writes go ahead of the send's wait for its egress beats, so
    # they share the coefficient banks with the lanes' reads instead of adding to the run.
    operations = []
    for block in blocks:
        circuit = eight_ports(block)
        _, port_resistance = circuit.slots(builder.devices)
        matrix = circuit.scattering(port_resistance)
        for w in range(64):
            address = coef_address(block, w)
            data = f32(matrix[w // 8, w % 8])
            error = builder.engine.apb_write(address, data)
            operations.append((OP_WRITE, FLAG_ERROR if error else 0, address, data, 0))
        builder.loaded_blocks.add(block)
    position, timed, carried, run = builder.phases[-1]
    builder.script[position:position] = operations
    builder.phases[-1] = (position + len(operations), timed, carried, run)


def block_contents(builder, block):
    words = []
    for w in range(64):
        words.append(builder.engine.memory.read_word(*engine_model.window(coef_address(block, w))))
    return tuple(words)


# scenarios

def scenario_circuits(builder):
    standard_start(builder)
    devices, couples = standard_devices()
    builder.devices_setup(devices, couples)
    layout = [
        (0, clipper(), 0, 0),
        (1, antiparallel(), 1, 1),
        (2, settle(common_emitter(), devices, couples, 0.9, 5.0), 2, 2),
        (3, settle(worst_case(), devices, couples, 0.0, 5.0), 3, 3),
        (4, series_diodes(), 4, 4),
        (14, biased_diodes(), 8, 8),
        (15, biased_diodes(), 8, 8),
        (16, clipper(), 0, 0),
        (5, clipper(series=10.0, farad=1e-6), 5, 5),
        (33, antiparallel(), 1, 1),
        (47, settle(worst_case(0.5), devices, couples, 0.0, 5.0), 6, 6),
        (63, settle(worst_case(2.0), devices, couples, 0.0, 5.0), 7, 7),
    ]
    # Channels 14 to 16 fill a pass of their own, so the channels after them keep their lanes.
    # Channels 8 to 10 give the capacitor voltage as probe 0, on every lane.
    staggered = list(range(8, 14))
    for channel in staggered:
        circuit = clipper()
        if channel < 11:
            circuit.probes = (PROBE_SLOT + 4, 0)
        layout.append((channel, circuit, 0, 0))
    for channel, circuit, block, adaptor_set in layout:
        builder.circuit(channel, circuit, block, adaptor_set)
    channels = sorted(channel for channel, *_ in layout)

    # Lanes of one pass take steps of growing size on the same clipper, so they leave the
    # Newton loop in different iterations or not at all.
    steps = {8: 0.0, 9: 0.5, 10: 2.4, 11: 3.0, 12: 8.0, 13: 40.0}
    extremes = [-5.0, -1e5, -1e5, 0.0, 50.0, 50.0, 2e5, 0.0]

    def excitation(channel, frame):
        if channel in steps:
            return (steps[channel] if frame % 2 == 0 else -0.5 * steps[channel]), 0.0
        if channel == 5:
            return extremes[frame % len(extremes)], 0.0
        if channel == 2:
            return 0.9 + 0.05 * math.sin(0.9 * frame), 5.0
        if channel == 4:
            return (1.5, 1.5, 0.0, 2.5)[frame % 4], 0.0
        if channel == 14:
            # from 0 V with e0 at 0, the first update is the bias current over the replaced pivot
            return (0.0, 1.5, 1.5, -1.0)[frame % 4], 5.0
        if channel == 15:
            return (0.0, -1.0, 0.0, 1.5)[frame % 4], 2.5
        if channel in (3, 47, 63):
            # the supply swings through both signs, so that every bit of e1 moves
            supply = 5.0 * math.cos(0.8 * frame + 0.02 * channel)
            return 2.0 * math.sin(0.7 * frame + 0.1 * channel), supply
        return 3.0 * math.sin(0.15 * frame + 0.5 + 0.2 * channel), 0.0

    builder.write(CTRL, 1)
    builder.send(frames_of(channels, 4, excitation))
    load_blocks_in_flight(builder, range(14, 22))
    builder.read(NONCONV0)
    builder.read(NONCONV1)
    builder.write(NONCONV0, FULL)
    builder.write(NONCONV1, FULL)
    builder.send(frames_of(channels, 4, excitation, start=4))
    load_blocks_in_flight(builder, range(22, 30))
    final_reads(builder, [0, 2, 3, 4, 5, 12, 63])

    # Ports 0 and 1 as a saturated transistor pair, then port 1 as a linear port with a source,
    # each on every lane. Port 1's up wave is the source's and port 0's is zero.
    for channel in channels:
        builder.write(CHAN + 4 * channel, 0)
    builder.couples.update({0: -ALPHA_FORWARD, 1: -ALPHA_FORWARD})
    builder.write(NL_COUPLE, f32(-ALPHA_FORWARD))
    builder.write(NL_COUPLE + 4, f32(-ALPHA_FORWARD))
    pair = settle(saturated_pair(), devices, builder.couples, 5.0, 5.0)
    driven = driven_port1()
    for channel in (17, 18, 19):
        builder.circuit(channel, pair, 9, 9)
    for channel in (20, 21, 22):
        builder.circuit(channel, driven, 10, 10)

    def drive(channel, frame):
        if channel < 20:
            return 5.0 + 1.5 * math.sin(0.9 * frame + channel), 5.0
        return 3.0 * math.sin(0.7 * frame + 0.3 * channel), 0.0

    builder.send(frames_of(range(17, 23), 3, drive))
    final_reads(builder, [17, 19, 20, 21])
    load_blocks_in_flight(builder, [30])

    # Slot 0 as a series adaptor, on every lane. Lane 2 is the last lane to read table bank 0
    # and then holds slot 0's coefficient for the down-sweep, while no lane reads the bank. A host
    # read of slot 8's row in that bank lands in the middle of the hold. Adaptor set 30 lies in
    # rows that the junction tables mostly load already.
    for channel in range(17, 23):
        builder.write(CHAN + 4 * channel, 0)
    fed = series_fed()
    channels = [23, 24, 25]
    for channel in channels:
        builder.circuit(channel, fed, 11, 30)
    read, request = held_gamma(0)
    beats = frames_of(channels, 1, lambda channel, frame: (0.5 * (channel - 23) - 3.0, 0.0))
    builder.send(beats, peek=(table_address(*adaptor_location(30, 8), 3),),
                 peek_wait=(read + request) // 2)
    _, timed, carried, run = builder.phases[-1]
    out_step = engine_model.program_constants()[1] or builder.program_length
    result = estimate(timed, builder.lanes, builder.program_length, out_step, run=run,
                      pending=carried)
    start = result["starts"][0][0]
    if builder.lanes == 3 and (start > 10 or request - read < 100):
        raise SystemExit(f"{builder.name}: pass at cycle {start}, slot 0 held from step {read}"
                         f" to {request}")
    final_reads(builder, [25])

    # Reactive elements on linear root ports 0 to 3, whose states use the lower halves of the
    # state rows, in both circuits on every lane. Each frame fills two passes, one per circuit.
    for channel in channels:
        builder.write(CHAN + 4 * channel, 0)
    channels = list(range(26, 32))
    for channel in channels:
        if channel < 29:
            circuit, block = subtrees_below_port3(), 12
        else:
            circuit, block = subtrees_below_port0(), 13
        builder.circuit(channel, settle(circuit, devices, builder.couples, 1.0, 2.0), block, block)

    def swing(channel, frame):
        return 1.0 + 1.5 * math.sin(0.8 * frame + 0.3 * channel), 2.0 - 0.5 * math.cos(0.6 * frame)

    builder.send(frames_of(channels, 3, swing))
    final_reads(builder, channels)

    # Every coefficient block now holds a root matrix of its own: blocks 1 to 13 from the
    # circuits above and the others from the eight-port family, written while passes ran on
    # other blocks (blocks 0 and 31 during the frames just above). Nine channels put blocks 0
    # and 31 on every lane, with blocks 10 (01010) and 21 (10101) beside them. An eight-port
    # channel takes the adaptor set of its block's number, and set 31 lies in table rows 248
    # to 255, beside the junction segments from 0.72 V up.
    load_blocks_in_flight(builder, [0, 31])
    for channel in channels:
        builder.write(CHAN + 4 * channel, 0)
    builder.loaded_sets.discard(0)
    blocks = {34: 0, 35: 31, 36: 10, 37: 21, 38: 0, 39: 31, 40: 31, 41: 21, 42: 0}
    for channel, block in blocks.items():
        circuit = driven if block == 10 else eight_ports(block)
        builder.circuit(channel, circuit, block, block)
    if len({block_contents(builder, block) for block in range(32)}) != 32:
        builder.problems.append(f"{builder.name}: two coefficient blocks hold the same words")

    def mixed(channel, frame):
        phase = 0.6 * frame + 0.4 * channel
        return 2.5 * math.sin(phase), 1.0 + 0.5 * math.cos(1.5 * phase)

    builder.send(frames_of(sorted(blocks), 2, mixed))
    final_reads(builder, [34, 35])


def scenario_specials(builder):
    # Special operands in the lanes, on four junction ports with plain conductance tables.
    # Port 1's table starts at 2^128, so the offsets of 0 V and 0.3 V, both below it, overflow
    # to -inf. Port 2's grid unit is 2^-128, so a voltage of 2^-120 gives an offset that
    # flushes to zero. Port 3's slope of 1.5 * 2^127 makes the last pivot of channels 2 to 4
    # reach 2^127, whose seed and reciprocal are zero. Channel 0 starts from a NaN voltage on
    # port 0. Channel 1 pairs ports 0 and 1 with a NaN coupling, which makes its Jacobian and
    # pivots NaN, and gets an infinite excitation in its second sample.
    builder.physical = False
    standard_start(builder)
    # Port 0's rows from 1 V to 1.5 V, which channels 0 to 4 never reach, hold three bands of
    # constant current and tiny slope for the chosen pivots below, and a fourth for a current that
    # cancels to its last bits.
    bands = [(range(192, 200), 2.0 ** -22, -2.0 ** -70), (range(200, 208), 2.0 ** -22, 2.0 ** -62),
             (range(208, 216), 2.0 ** -62, 2.0 ** -61),
             (range(216, 224), -2.0 ** -7 * (1 + 2.0 ** -16 + 2.0 ** -18), 1 + 2.0 ** -18)]
    cancelling = [cancelling_row(depth) for depth in CANCEL_DEPTHS]
    bands += [(range(CANCEL_ROW + number, CANCEL_ROW + number + 1), c0, c1)
              for number, (_, c0, c1) in enumerate(cancelling)]
    top_zeros = [top_zero_row(sign) for sign in (1, -1)]
    bands += [(range(row, row + 1), c0, c1) for row, (_, c0, c1) in zip(TOP_ZERO_ROWS, top_zeros)]
    # Port 3's rows from 1.125 V and from 1.25 V have slopes of 2^-126 and -2^-126, for the zero
    # pivots below.
    zero_bands = [(range(200, 208), 2.0 ** -20, 2.0 ** -126), (range(208, 216), 2.0 ** -20, -2.0 ** -126)]
    devices = {0: Conductance(bands=bands), 1: Conductance(base=2, exponent=127),
               2: Conductance(base=0, exponent=-128),
               3: Conductance(slope=1.5 * 2.0 ** 127, bands=zero_bands)}
    builder.devices_setup(devices, {0: math.nan})
    warm = {0: (0.0, 0.3, 2.0 ** -120, 0.5), 1: (0.0, 0.0, 0.0, 0.0)}
    for channel, voltages in warm.items():
        circuit = Circuit("four junctions to ground", {port: (1, 0) for port in range(6)},
                          {4: [Slot(capacitor(10e-9))], 5: [Slot(source0(1000.0))]}, {0, 1, 2, 3},
                          pair01=channel == 1, probes=(0, PROBE_SLOT + 4), warm=voltages)
        builder.circuit(channel, circuit, 0, 0)
    builder.write(warm_address(0, 0), 0xFFC00001)

    # Channels 2 to 4 keep ports 0 and 3 alone, with finite results, and start from negative
    # voltages on the grid, whose offsets are exact zeros. Passes of 3 put them on every lane,
    # and five frames of five beats put frame bits into both halves of an egress group of 8.
    grid_starts = {2: (-0.5, -0.25), 3: (-1.0, -0.75), 4: (-0.25, -1.5)}
    for channel, (first, last) in grid_starts.items():
        circuit = Circuit("two conductances to ground", {0: (1, 0), 3: (1, 0), 4: (1, 0), 5: (1, 0)},
                          {4: [Slot(capacitor(10e-9))], 5: [Slot(source0(1000.0))]}, {0, 3},
                          probes=(3, PROBE_SLOT + 4), warm=(first, 0.0, 0.0, last))
        builder.circuit(channel, circuit, 1, 1)
    channels = sorted(warm) + sorted(grid_starts)

    wave = sine(1.0, 3000.0)

    def excitation(channel, frame):
        if channel == 1 and frame == 1:
            return math.inf, 0.0
        return wave(channel, frame)

    builder.write(CTRL, 1)
    builder.send(frames_of(channels, 5, excitation))
    final_reads(builder, channels)

    # Chosen tiny pivots. Port 0 alone on its node has S = 1, so its Jacobian is twice the
    # table's slope and its residual twice the table's current. The three bands give first
    # pivots of -2^-69 (replaced by -2^-20), 2^-61 (field 66, replaced by 2^-20) and 2^-60
    # (field 67, kept), whose updates move the port 0.5 V up, down and down into rows of slope
    # 1, where it settles on a row start. A replacement of the wrong sign or a threshold one
    # field off ends on another row or flag. Each round writes start voltages that put every
    # band on every lane, then reads the flags, which only the replaced pivots set.
    for channel in channels:
        builder.write(CHAN + 4 * channel, 0)
    builder.write(NONCONV0, FULL)
    alone = Circuit("conductance alone on its node", {0: (1, 0)}, {}, {0}, probes=(0, 0))
    channels = [11, 12, 13]
    for channel in channels:
        builder.circuit(channel, alone, 2, 2)
    for turn in range(3):
        for position, channel in enumerate(channels):
            band = (position + turn) % 3
            start = 1.0 + 0.125 * band + 0.03 * (turn + 1)
            builder.write(warm_address(channel, 0), f32(start))
        builder.send(frames_of(channels, 1, lambda channel, frame: (0.0, 0.0), start=turn))
        builder.read(NONCONV0)
        builder.write(NONCONV0, FULL)

    # At an offset of 2^-7 + 2^-23 in the fourth band the product x c1 exceeds -c0 by 2^-41, so the
    # current's leading one lies 34 bits below the product's. TOL equal to the first update lets
    # every lane converge at once, which a current normalized one bit off would not.
    start = 1.375 + 2.0 ** -7 + 2.0 ** -23
    for channel in channels:
        builder.write(warm_address(channel, 0), f32(start))
    beats = frames_of(channels, 1, lambda channel, frame: (0.0, 0.0), start=3)
    _, updates = trial_pass(builder, beats, 0)
    edge = fp32.magnitude(updates[0])
    _, first_only = trial_pass(builder, beats, edge)
    if len(first_only) != len(channels) or len(updates) == len(channels):
        builder.problems.append(f"{builder.name}: TOL {edge:#010x} does not end the loops after one update")
    builder.write(TOL, edge)
    builder.send(beats)
    builder.read(NONCONV0)
    builder.write(TOL, f32(TOLERANCE))
    final_reads(builder, channels)

    # Currents that cancel to other depths, so that the leading one of the current lands in every
    # byte of the multiply-add's window, on every lane. Each row gets a pass of its own, with the
    # grid moved so that the row starts at 0 V and the offset is the port voltage with all its 24
    # bits. The slope of 2^60 makes the current the largest term of the probe, and TOL at
    # infinity keeps the first evaluation there.
    builder.write(TOL, INFINITY)
    for number, (depth, (offset, c0, c1)) in enumerate(zip(CANCEL_DEPTHS, cancelling)):
        if cancelled_bits(offset, c0, c1) != depth:
            builder.problems.append(f"{builder.name}: row {CANCEL_ROW + number} cancels"
                                    f" {cancelled_bits(offset, c0, c1)} bits, not {depth}")
        builder.write(NL_GRID, (-6 & 0xFF) << 16 | (-(CANCEL_ROW + number) & 0xFFFF))
        for channel in channels:
            builder.write(warm_address(channel, 0), f32(offset))
        builder.send(frames_of(channels, 1, lambda channel, frame: (0.0, 0.0), start=4 + number))
    builder.write(NL_GRID, devices[0].grid_word())

    # Zero pivots of both signs. Ports 2 and 3 are paired, each alone on its node, so that the
    # last pivot is 2 g3 (1 - k2 k3) with k2 k3 = 1.09375. On port 3's rows of slope 2^-126 it
    # underflows to -0, and on those of slope -2^-126 to +0. The replacement of +/-2^-20 then
    # sets the sign of port 3's update of 0.1875 V, which TOL at infinity keeps in the probes.
    # Two rounds put both signs on every lane.
    for channel in channels:
        builder.write(CHAN + 4 * channel, 0)
    builder.write(NL_COUPLE + 8, f32(1.25))
    builder.write(NL_COUPLE + 12, f32(0.875))
    paired = Circuit("paired conductances, each alone on its node", {2: (1, 0), 3: (2, 0)}, {}, {2, 3},
                     pair23=True, probes=(3, 2), warm=(0.0, 0.0, 0.5, 0.0))
    channels = [20, 21, 22]
    for channel in channels:
        builder.circuit(channel, paired, 3, 2)
    for turn in range(2):
        signs = [(position + turn) % 2 for position in range(len(channels))]
        for channel, negative in zip(channels, signs):
            builder.write(warm_address(channel, 3), f32(1.14 if negative else 1.27))
        beats = frames_of(channels, 1, lambda channel, frame: (0.0, 0.0), start=turn)
        last = [pivot for _, step, pivot in chosen_pivots(builder, beats) if step == 3]
        if last != [fp32.NEG_ZERO if negative else fp32.ZERO for negative in signs]:
            builder.problems.append(f"{builder.name}: last pivots {[hex(pivot) for pivot in last]}"
                                    f" are not the zeros chosen")
        builder.send(beats)
        builder.read(NONCONV0)
        builder.write(NONCONV0, FULL)
    builder.write(TOL, f32(TOLERANCE))
    final_reads(builder, channels)

    # Exact zeros at the top of the exponent range, in the current of EVI. With exponent fields
    # of a + b - 100 = 281 the zero sum has the largest exponent before normalization that any
    # exact zero can have. The result is forced to +0 whatever the leading-zero count, except
    # that the overflow test comes first, so a count of 26 or less for the zero sum gives
    # infinity. Each lane gets both rows. The residual is then an exact zero, and so is every
    # Newton update.
    for channel in channels:
        builder.write(CHAN + 4 * channel, 0)
    for x, c0, c1 in top_zeros:
        fields = (f32(x) >> 23 & 0xFF) + (f32(c1) >> 23 & 0xFF)
        if cancelled_bits(x, c0, c1) is not None or fields - 100 != TOP_ZERO_BASE:
            builder.problems.append(f"{builder.name}: row {(x, c0, c1)} is not an exact zero at"
                                    f" exponent {TOP_ZERO_BASE}")
    builder.write(NL_GRID, (TOP_ZERO_GRID & 0xFF) << 16 | (-TOP_ZERO_ROWS[0] & 0xFFFF))
    channels = [11, 12, 13]
    for channel in channels:
        builder.write(CHAN + 4 * channel, alone.chan(2, 2))
    for turn in range(2):
        for position, channel in enumerate(channels):
            row = (position + turn) % 2
            voltage = TOP_ZERO_OFFSET + row * 2.0 ** TOP_ZERO_GRID
            builder.write(warm_address(channel, 0), f32(voltage))
        beats = frames_of(channels, 1, lambda channel, frame: (0.0, 0.0), start=turn)
        _, updates = trial_pass(builder, beats, builder.engine.tol)
        if any(fp32.magnitude(update) for update in updates):
            builder.problems.append(f"{builder.name}: the top zeros leave nonzero updates")
        builder.send(beats)
        builder.read(NONCONV0)
    builder.write(NL_GRID, devices[0].grid_word())
    final_reads(builder, channels)

    # Infinite pivots. Port 3 alone on its node has a Jacobian of 2 x 1.5 x 2^127, which
    # overflows, so the last pivot of every iteration is +inf. Its seed is zero and NR1 gives
    # inf x 0, the canonical NaN, exactly as a NaN pivot would, so the updates are suppressed
    # and the flag is set. One pass puts a channel on every lane.
    for channel in channels:
        builder.write(CHAN + 4 * channel, 0)
    builder.write(NONCONV0, FULL)
    overflowing = Circuit("conductance alone on its node", {3: (1, 0)}, {}, {3}, probes=(3, 3),
                          warm=(0.0, 0.0, 0.0, 0.3))
    channels = [23, 24, 25]
    for channel in channels:
        builder.circuit(channel, overflowing, 4, 2)
    beats = frames_of(channels, 1, lambda channel, frame: (0.0, 0.0))
    last = [pivot for _, step, pivot in chosen_pivots(builder, beats) if step == 3]
    if len(last) != 4 * len(channels) or set(last) != {INFINITY}:
        builder.problems.append(f"{builder.name}: last pivots {sorted({hex(pivot) for pivot in last})}"
                                f" are not the infinities chosen")
    builder.send(beats)
    final_reads(builder, channels)


def meeting_sweep(builder, channels, excitation, start):
    # Host writes that meet the lanes' own writes of a warm-start row. The two channels share
    # every pass, and a write of an unchanged structure word is swept one cycle at a time across
    # the lanes' warm-start writes at step 766, so that it finds the bank taken or its row
    # written under it at each point of its read, merge and write-back. Reads of a state of idle
    # channel 3 and of an adaptor coefficient follow in the down-sweep, while the lanes use both
    # bank groups, and must wait for a free cycle of their bank.
    frame = start
    peek = (state_address(3, 4), table_address(*adaptor_location(0, 4), 3))
    for target in channels:
        for offset in range(MEETING_SWEEP):
            beats = [(MEETING_LEAD + offset, first, e0, e1)
                     for _, first, e0, e1 in frames_of(channels, 1, excitation, start=frame)]
            builder.send(beats, rewrite=(MEETING_WAIT, warm_address(target, 4)), peek=peek)
            frame += 1
    return frame


def spaced_launches(builder, channels, excitation, start):
    # One frame per pass, each frame's beats T + d cycles after the previous frame's for d from 0
    # to L + 4, so that the lane clock enable stays high between passes, or falls for one cycle
    # (d = L + 2) or a few. The launches follow the last beats of their frames by a fixed time.
    length = builder.program_length
    largest = builder.lanes + 4
    beats = []
    cycle = 0
    for extra in range(largest + 2):
        frame = frames_of(channels, 1, excitation, start=start + extra)
        beats += [(cycle, first, e0, e1) for _, first, e0, e1 in frame]
        cycle += length + extra
    builder.send(beats)

    # launch spacing in the timing model
    _, timed, carried, run = builder.phases[-1]
    out_step = engine_model.program_constants()[1] or length
    result = estimate(timed, builder.lanes, length, out_step, run=run, pending=carried)
    starts = [launch for launch, _ in result["starts"]]
    beyond = [later - earlier - length for earlier, later in zip(starts, starts[1:])]
    if beyond != list(range(largest + 1)):
        raise SystemExit(f"{builder.name}: launches {beyond} cycles beyond T apart,"
                         f" expected 0 to {largest}")


def scenario_frames(builder):
    standard_start(builder)
    devices, couples = standard_devices()
    builder.devices_setup({0: devices[0]}, {})
    for channel in (0, 1, 2, 3, 6):
        builder.circuit(channel, clipper(), 0, 0)
    builder.write(CHAN + 4 * 6, 0)

    # unmapped and unaligned accesses, each after one that ends without error
    for address in (0x0018, 0x0028, 0x0060, 0x0200, 0x1FFC, 0xA800, 0xFFFC, 0x0006):
        builder.read(ID)
        builder.read(address)
    for address in (0x0030, 0x0102, 0x2002):
        builder.read(ID)
        builder.write(address, FULL)
    builder.read(CHAN + 4 * 6)
    builder.read(coef_address(0, 4))
    builder.read(coef_address(0, 8 * 5 + 4))
    builder.read(table_address(*adaptor_location(0, 5), 3))

    excitation = sine(2.0, 3000.0)
    builder.write(CTRL, 1)

    # a beat before any frame is dropped
    builder.send([(0, 0, 0.5, 0.0)])
    builder.read(ERROR)
    builder.write(ERROR, 1)
    builder.read(ERROR)

    # whole, short, whole, long and whole frames
    beats = frames_of([0, 1, 2, 3], 1, excitation)
    beats += frames_of([0, 1], 1, excitation, start=1)
    beats += frames_of([0, 1, 2, 3], 1, excitation, start=2)
    beats += frames_of([0, 1, 2, 3], 1, excitation, start=3) + [(0, 0, 7.0, 0.0), (0, 0, -7.0, 0.0)]
    beats += frames_of([0, 1, 2, 3], 1, excitation, start=4)
    builder.send(beats)
    builder.read(ERROR)
    builder.write(ERROR, 2)
    builder.read(ERROR)
    builder.write(ERROR, 1)
    builder.read(ERROR)

    # samples wait while RUN is low
    builder.write(CTRL, 0)
    builder.send(frames_of([0, 1, 2, 3], 1, excitation, start=5))
    builder.read(STATUS)
    builder.write(CHAN + 4 * 6, clipper().chan(0, 0))
    builder.write(CTRL, 1)

    # channel 6 joins, then channel 1 leaves
    builder.send(frames_of([0, 1, 2, 3, 6], 2, excitation, start=6))
    builder.write(CHAN + 4 * 1, 0)
    builder.send(frames_of([0, 2, 3, 6], 2, excitation, start=8))

    # a short frame waits for the next frame's first beat
    builder.send(frames_of([0, 2], 1, excitation, start=10))
    builder.send(frames_of([0, 2, 3, 6], 1, excitation, start=11))

    # host writes during passes, with channels 0 and 2 alone
    builder.write(CHAN + 4 * 3, 0)
    builder.write(CHAN + 4 * 6, 0)
    frame = meeting_sweep(builder, [0, 2], excitation, 12)

    # passes of channels 0, 2 and 3 launched T to T + L + 4 cycles apart
    builder.write(CHAN + 4 * 3, clipper().chan(0, 0))
    spaced_launches(builder, [0, 2, 3], excitation, frame)
    final_reads(builder, [0, 2, 3, 6])


def trial_pass(builder, beats, tol):
    # The next pass on a copy of the engine with TOL set: its egress beats and the Newton updates
    # of the nonlinear ports, in program order.
    trial = copy.deepcopy(builder.engine)
    trial.tol = tol
    updates = []

    def run_sample(memory, regs, chan, channel, e0, e1):
        lane = wdf_lane.Lane(memory, regs, chan, channel, e0, e1)
        update = lane.op_vup

        def noted(now, rf, port):
            if lane.nonlinear(port):
                updates.append(rf[wdf_program.A + port])
            update(now, rf, port)
        lane.op_vup = noted
        data, nonconv = lane.run()
        return data & FULL, data >> 32, nonconv

    trial.run_sample = run_sample
    for _, frame, e0, e1 in beats:
        trial.accept(f32(e1) << 32 | f32(e0), frame)
    trial.advance()
    return trial.egress[len(builder.engine.egress):], updates


def reciprocal(pivot, seed):
    # the lane's two refinements of a pivot's seed
    error = fp32.fma(fp32.neg(pivot), seed, fp32.ONE)
    first = fp32.fma(seed, error, seed)
    error = fp32.fma(fp32.neg(pivot), first, fp32.ONE)
    return fp32.fma(first, error, first)


def seed_sensitive_pivot(last_bit):
    # The smallest pivot in [1, 2) whose seed entry ends in last_bit and whose refined reciprocal
    # changes when that bit is inverted. Most pivots lose such a difference in the refinements.
    for mantissa in range(1 << 23):
        pivot = 127 << 23 | mantissa
        seed = fp32.seed(pivot)
        if (seed >> 15) & 1 == last_bit and reciprocal(pivot, seed) != reciprocal(pivot, seed ^ 1 << 15):
            return pivot
    raise SystemExit("no pivot depends on the last bit of its seed")


def chosen_pivots(builder, beats):
    # The pivots that SRCH chooses in the next pass, before any replacement, as (channel, step,
    # pivot) in program order.
    trial = copy.deepcopy(builder.engine)
    pivots = []

    def run_sample(memory, regs, chan, channel, e0, e1):
        lane = wdf_lane.Lane(memory, regs, chan, channel, e0, e1)
        search = lane.op_srch

        def noted(now, rf, step, row):
            if row == 3:
                value = rf[wdf_program.J + 4 * lane.physical(step - 1, row) + step]
                best = lane.best
                if row == step or fp32.mag_compare(value, best[0]) > 0:
                    best = (value, row)
                pivots.append((channel, step, best[0]))
            search(now, rf, step=step, row=row)
        lane.op_srch = noted
        data, nonconv = lane.run()
        return data & FULL, data >> 32, nonconv

    trial.run_sample = run_sample
    for _, frame, e0, e1 in beats:
        trial.accept(f32(e1) << 32 | f32(e0), frame)
    trial.advance()
    return pivots


# Rows of port 0 whose current c0 + x c1 cancels a chosen number of leading bits of the product
# x c1, with x in [2^-7, 2^-6) and c1 in [2^60, 2^61), both with 24 significant bits and a product
# of significands of 48 bits. A negative depth puts c0 that many bits above the product instead,
# and None cancels every bit.
CANCEL_ROW = 240
CANCEL_SLOPE = 60
CANCEL_OFFSET = -30
CANCEL_DEPTHS = (-21, -13, -5, 1, 8, 16, 23, 24, 40, 47, None)

# Rows of port 0 whose current x c1 + c0 is an exact zero of terms near 2^127, one with c1 > 0
# and one with c1 < 0. A product below 2^128 needs a + b <= 381 in exponent fields, so the
# multiply-add's exponent before normalization, a + b - 100, is at most 281, which these rows
# reach. The grid unit of 16 V puts the two rows at offsets of 10 V from 10 V and 26 V. The
# slope keeps the pivot 2 c1 below 2^126, whose reciprocal is then not zero, so a residual left
# by an inexact zero would show as an update.
TOP_ZERO_ROWS = (251, 252)
TOP_ZERO_GRID = 4
TOP_ZERO_OFFSET = 10.0
TOP_ZERO_BASE = 281


def top_zero_row(sign):
    # (x, c0, c1) as floats: 10 x 1.5 x 2^124 = 1.875 x 2^127
    slope = sign * 1.5 * 2.0 ** 124
    return TOP_ZERO_OFFSET, -TOP_ZERO_OFFSET * slope, slope


def cancelling_row(depth):
    # (x, c0, c1) as floats. A residual of 24 bits or more is left by c0 alone. A shorter one
    # needs x c1 to end in it, and x is the residual times the inverse of c1 modulo 2^24. The
    # exact zero takes c1 = 2^60 and an even x.
    width = 1 << 24
    offset = 0xB504F3
    slope = 0xC90FDB
    if depth is None:
        offset -= 1
        slope = width >> 1
    while depth is not None and depth >= 24:
        inverse = pow(slope, -1, width)
        residuals = range(1 << (47 - depth), 1 << (48 - depth))
        offset = next((residual * inverse % width for residual in residuals
                       if residual * inverse % width * slope >> 47), 0)
        if offset >> 23:
            break
        slope += 2
    product = offset * slope
    if depth is None or depth >= 24:
        current = -(product >> 24)
    elif depth > 0:
        current = -((product - (1 << (47 - depth))) >> 24)
    else:
        current = (product >> 24) << -depth
    scale = CANCEL_OFFSET + CANCEL_SLOPE - 23
    return (math.ldexp(offset, CANCEL_OFFSET), math.ldexp(current, scale + 24),
            math.ldexp(slope, CANCEL_SLOPE - 23))


def leading_exponent(value):
    # floor(log2 |value|) of a nonzero binary fraction
    return abs(value.numerator).bit_length() - value.denominator.bit_length()


def cancelled_bits(x, c0, c1):
    # leading bits of x c1 that c0 cancels, from the FP32 operands, or None for an exact zero
    product = fractions.Fraction(fp32.to_float(f32(x))) * fractions.Fraction(fp32.to_float(f32(c1)))
    total = product + fractions.Fraction(fp32.to_float(f32(c0)))
    if total == 0:
        return None
    return leading_exponent(product) - leading_exponent(total)


def scenario_edges(builder):
    # Operands and decisions at their limits, each on every lane: voltages with bits below the
    # alignment window, infinite voltages, exact zeros, Newton updates at the tolerance and
    # beyond the update limit, pivots whose reciprocal depends on the last bit of their seed,
    # and host accesses of three bank groups while passes run.
    builder.physical = False
    standard_start(builder)
    pivots = [seed_sensitive_pivot(1), seed_sensitive_pivot(0)]
    devices = {0: Conductance(), 1: Junction(SATURATION_CURRENT),
               2: Conductance(slope=fp32.to_float(pivots[0]) - 1.0, exponent=0),
               3: Conductance(slope=fp32.to_float(pivots[1]) - 1.0, exponent=0)}
    builder.devices_setup(devices, {})

    # Port 0 alone with its capacitor in series, and the source. Port 7 is unused, so a probe of
    # it reads an exact zero.
    def conductance(warm, probes=(0, PROBE_SLOT + 4)):
        return Circuit("conductance to ground", {0: (1, 0), 4: (1, 0), 5: (1, 0)},
                       {4: [Slot(capacitor(10e-9), parallel=False)], 5: [Slot(source0(1000.0))]}, {0},
                       probes=probes, warm=(warm, 0.0, 0.0, 0.0))

    # Ports 0 and 1 on separate nodes. A source of 1e30 V drives port 0, whose update then
    # exceeds the limit, while the junction on port 1 converges from its own source.
    beyond_limit = Circuit("update beyond the limit beside a junction",
                           {0: (1, 0), 4: (1, 0), 1: (2, 0), 5: (2, 0)},
                           {4: [Slot(source0(1.0))], 5: [Slot(source1(1000.0))]}, {0, 1},
                           probes=(1, 0))

    # Ports 2 and 3 on separate nodes, each beside a 1 ohm source, so that S has zero diagonal
    # and each Jacobian pivot is the slope plus one, the chosen pivot.
    seeded = Circuit("pivots of chosen value", {2: (1, 0), 4: (1, 0), 3: (2, 0), 5: (2, 0)},
                     {4: [Slot(source0(1.0), parallel=False)], 5: [Slot(source1(1.0), parallel=False)]},
                     {2, 3}, probes=(2, PROBE_SLOT + 4))

    # channels and root block of each part
    groups = {
        "special": ([8, 9, 10, 47, 48, 49, 50, 51, 52, 60, 61, 62], 0),
        "tolerance": ([20, 21, 22], 1),
        "limit": ([24, 25, 26], 2),
        "pivots": ([28, 29, 30], 3),
        "saturated": (list(range(32, 41)), 0),
    }

    # Every circuit has single elements on slots 4 and 5, whose coefficients are all 1, so one
    # adaptor set serves them all.
    for channel in groups["special"][0]:
        if channel in (8, 9, 10):
            circuit = conductance(-2.0 ** -40)
        elif channel in (47, 48, 49):
            circuit = conductance(math.inf)
        elif channel in (50, 51, 52):
            circuit = conductance(-math.inf)
        else:
            circuit = conductance(0.0, probes=(7, 0))
        builder.circuit(channel, circuit, 0, 0)
    for channel in groups["tolerance"][0]:
        builder.circuit(channel, clipper(port=1), 1, 0)
    for channel in groups["limit"][0]:
        builder.circuit(channel, beyond_limit, 2, 0)
    for channel in groups["pivots"][0]:
        builder.circuit(channel, seeded, 3, 0)
    kinds = (1e7, -1e7, 1.0)
    for position, channel in enumerate(groups["saturated"][0]):
        builder.circuit(channel, conductance(kinds[(position + position // 3) % 3]), 0, 0)

    # words that no lane reads, for host accesses while passes run, the first with a value that
    # no gamma has
    spare = table_address(*adaptor_location(31, 4), 3)
    builder.write(spare, f32(0.75))
    unused = [coef_address(31, 8 * row) for row in range(3)]
    for address in unused:
        builder.write(address, f32(0.5))

    def activate(name):
        for channel in builder.engine.active_channels():
            builder.write(CHAN + 4 * channel, 0)
        channels, block = groups[name]
        for channel in channels:
            circuit, _ = builder.layout[channel]
            builder.write(CHAN + 4 * channel, circuit.chan(block, 0))
        return channels

    builder.write(CTRL, 1)

    # Special operands. A voltage of -2^-40 leaves bits only below the alignment window. Infinite
    # voltages stay, as no update is usable. Channels 60 to 62 probe unused port 7 first, which
    # reads an exact +0 whatever the sign of the port 0 probe beside it. Channel 47 runs on lane 0
    # only and must still set its NONCONV bit.
    channels = activate("special")
    builder.send(frames_of(channels, 2, sine(0.05, 5000.0)))
    builder.read(NONCONV0)
    builder.read(NONCONV1)
    builder.write(NONCONV0, FULL)
    builder.write(NONCONV1, FULL)

    # Three equal samples whose first update is one unit above TOL, then equal to TOL, so that
    # every lane continues, then stops after one iteration.
    channels = activate("tolerance")
    for frame, below in enumerate((1, 0)):
        beats = frames_of(channels, 1, lambda channel, number: (2.5 * (-1) ** number, 0.0), start=frame)
        _, updates = trial_pass(builder, beats, 0)
        edge = fp32.magnitude(updates[0]) - below
        with_edge, _ = trial_pass(builder, beats, edge)
        beyond, _ = trial_pass(builder, beats, edge + 2 * below - 1)
        if with_edge == beyond:
            builder.problems.append(f"{builder.name}: TOL {edge:#010x} decides nothing")
        builder.write(TOL, edge)
        builder.send(beats)
    builder.write(TOL, f32(TOLERANCE))

    # Host reads of channel 8's structure word in the down-sweep, with channel 8 itself on lane 0
    # and clippers behind it, first on lanes 1 and 2 and then on lane 1 alone. Slot 4 of channel 8
    # is a series adaptor and that of a clipper a parallel one, so a lane that took the read data
    # as its own row would sweep slot 4 of its clipper as a series adaptor.
    for channels in ([8, 21, 22], [8, 22]):
        for channel in builder.engine.active_channels():
            builder.write(CHAN + 4 * channel, 0)
        for channel in channels:
            circuit, _ = builder.layout[channel]
            builder.write(CHAN + 4 * channel, circuit.chan(0 if channel == 8 else 1, 0))
        builder.send(frames_of(channels, 1, sine(2.0, 3000.0)), peek=(warm_address(8, 4),),
                     peek_wait=DOWN_SWEEP_WAIT)

    # With TOL at infinity no update is slow, and port 0's update beyond the limit must still
    # keep port 1 iterating. A host read of another channel's structure meets the pass between the
    # lanes' warm-start read and write.
    channels = activate("limit")
    builder.write(TOL, INFINITY)
    builder.send(frames_of(channels, 1, lambda channel, frame: (1e30, 0.8)),
                 peek=(warm_address(8, 4),), peek_wait=200)

    # Chosen pivots. Every Newton loop ends after its first update, so each reciprocal reaches the
    # voltages unrefined. Host accesses run through every pass, which is launched one cycle later
    # each time: a read of an idle channel's state while the up-sweep reads state bank 1, writes
    # of unused coefficients among the lanes' coefficient reads, and reads of a word that no
    # gamma holds while lane 2 keeps its gammas for the down-sweep. The coefficients share
    # bank 0 and get new values in every pass, which are read back after it, so that a write
    # lost to a lane's read shows.
    channels = activate("pivots")

    def swing(channel, frame):
        phase = 0.9 * frame + 0.4 * channel
        return 1.5 * math.sin(phase), 1.5 * math.cos(phase)

    for offset in range(MEETING_SWEEP):
        beats = [(MEETING_LEAD + offset, first, e0, e1)
                 for _, first, e0, e1 in frames_of(channels, 1, swing, start=offset)]
        writes = [(address, f32(2.0 + offset + 0.25 * row)) for row, address in enumerate(unused)]
        peek = [state_address(47, 5)] + [spare] * 4 + writes + [spare] * 7
        builder.send(beats, peek=peek, peek_wait=PEEK_WAIT)
        for address in unused:
            builder.read(address)

    # Port 0's table moved to start at 5 V, with voltages that saturate either way and one below
    # the table, each on every lane. TOL at infinity keeps the first update, which carries the
    # offset into the probes.
    builder.write(NL_GRID, 5)
    builder.write(TOL, INFINITY)
    channels = activate("saturated")
    builder.send(frames_of(channels, 1, sine(0.05, 5000.0)))
    builder.write(TOL, f32(TOLERANCE))
    final_reads(builder, [8, 47, 50, 60, 20, 24, 26, 28])


def odd_ones(value):
    return bin(value).count("1") % 2


def held_full(sizes, length, margin=12):
    # out_ready runs that keep the egress queue full once a pass no longer fits. Each later pass
    # is given room for exactly its own beats, after the writes of the pass before, so that it
    # starts with 128 less its size in the queue and its last beat fills the queue again.
    depth = engine_model.QUEUE_DEPTH
    held = 0
    for first, size in enumerate(sizes):
        if max(held - 1, 0) + size > depth:
            break
        held += size
    else:
        raise SystemExit("backpressure: every pass fits into the egress queue")

    # the first beat waits at the port, outside the queue
    room = depth - (held - 1)
    runs = [(0, (first + 1) * length)]
    for size in sizes[first:]:
        runs += [(1, size - room), (0, length + margin - size + room)]
        room = 0
    return runs


def scenario_backpressure(builder):
    standard_start(builder)
    devices, _ = standard_devices()
    builder.devices_setup({0: devices[0]}, {})
    channels = list(range(0, 64, 12))
    for channel in channels:
        builder.circuit(channel, clipper(), 0, 0)
    builder.write(CTRL, 1)

    # Frames of irregular length, the short ones setting SHORT_FRAME, put frame bits at chosen
    # entries of the egress side array. In the first lap each group of eight entries holds them
    # on entries 0, 3, 5 and 6, where any two entries one pointer bit apart differ, or on 1, 4
    # and 7 where the group number has an odd number of ones, so that every pointer bit is seen
    # at both values.
    starts = [8 * group + offset for group in range(16)
              for offset in ((1, 4, 7) if odd_ones(group) else (0, 3, 5, 6))]

    # The second lap marks entries 0, 1, 2 and 4 of each group and the third every entry but 0.
    # An entry select with a pointer bit stuck at 1, on an entry that has the bit set, also
    # writes the entry with the beat of its lower neighbour. In the third lap that beat goes
    # into a full queue before the entry's second-lap beat is read, and its frame bit differs
    # from the one it overwrites. With the second lap over the first, where the first entry's
    # pointer bit 0 is caught, that holds for every entry and pointer bit.
    starts += [128 + entry for entry in range(128) if entry % 8 in (0, 1, 2, 4)]
    starts += [256 + entry for entry in range(128) if entry % 8]
    lengths = [later - earlier for earlier, later in zip(starts, starts[1:])] + [len(channels)]
    excitation = sine(2.5, 2000.0)
    beats = []
    for frame, count in enumerate(lengths):
        beats += frames_of(channels[:count], 1, excitation, start=frame)
    builder.send(beats)

    # out_ready stays low until the first lap has filled the queue and stopped the passes, then
    # holds the queue full, and the rest leaves in bursts. The room given to each pass relies on
    # its size, and the model forms passes as the scheduler does.
    sizes = [len(results) for results in builder.engine.passes]
    builder.ready(held_full(sizes, builder.program_length) + [(1, 40), (0, 120)] * 4)
    final_reads(builder, channels[:2])


def load_channels(builder, channels):
    standard_start(builder)
    devices, _ = standard_devices()
    builder.devices_setup({0: devices[0]}, {})
    for channel in channels:
        builder.circuit(channel, clipper(), 0, 0)


def scenario_fullload(builder):
    channels = list(range(64))
    load_channels(builder, channels)
    builder.write(CTRL, 1)
    builder.mark(1)
    builder.send(frames_of(channels, 3, sine(2.0, 1000.0)))
    builder.mark(2)
    final_reads(builder, [0, 63])


def throughput_frame_cycles(lanes):
    # one frame of 64 channels at the specified 1,024 / L cycles a channel sample
    return math.ceil(64 * 1024 / lanes)


def scenario_paced_throughput(builder):
    channels = list(range(64))
    load_channels(builder, channels)
    builder.write(CTRL, 1)
    builder.send(frames_of(channels, 3, sine(2.0, 1000.0), pace=throughput_frame_cycles(builder.lanes)))
    final_reads(builder, [0, 63])


def scenario_rate96k32(builder):
    # Every other channel, so that the channel order has gaps. The last pass of each frame holds
    # two samples and must start as soon as channel 62 is queued.
    channels = list(range(0, 64, 2))
    load_channels(builder, channels)
    builder.write(CTRL, 1)
    builder.send(frames_of(channels, 4, sine(2.0, 1000.0), pace=FRAME_CYCLES))
    final_reads(builder, [0, 62])


def scenario_partial16(builder):
    # 16 channels at the full-load frame rate, which is one frame of 64 channels every
    # ceil(64 / L) passes. The window ends three whole frame periods after it opens.
    channels = list(range(0, 64, 4))
    frame_cycles = math.ceil(64 / builder.lanes) * builder.program_length
    busy_cycles = math.ceil(len(channels) / builder.lanes) * builder.program_length
    load_channels(builder, channels)
    builder.write(CTRL, 1)
    builder.mark(1)
    builder.send(frames_of(channels, 3, sine(2.0, 1000.0), pace=frame_cycles))
    builder.wait(frame_cycles - busy_cycles)
    builder.mark(2)
    final_reads(builder, [0, 60])


def scenario_idle(builder):
    builder.read(ID)
    for channel in range(64):
        builder.write(CHAN + 4 * channel, clipper().chan(0, 0))
    builder.write(CTRL, 1)
    builder.mark(1)
    builder.wait(5_000)
    builder.mark(2)
    builder.read(STATUS)
    builder.read(ERROR)


def scenario_single(builder):
    # one clipper channel, samples spaced so that each finds the engine empty
    standard_start(builder)
    devices, _ = standard_devices()
    builder.devices_setup({0: devices[0]}, {})
    builder.circuit(37, clipper(), 0, 0)
    builder.write(CTRL, 1)
    builder.send([(k * 1200, 1, 2.0 * math.sin(0.7 * k), 0.0) for k in range(6)])
    final_reads(builder, [37])

    # A lone sample starts its pass only through its last bit, so the lone channel moves through
    # every group of eight channels, at a different place in each.
    previous = 37
    for number, channel in enumerate((5, 12, 20, 27, 42, 51, 60, 63)):
        builder.write(CHAN + 4 * previous, 0)
        builder.circuit(channel, clipper(), 0, 0)
        builder.send([(k * 1200, 1, 1.5 * math.cos(0.9 * k + number), 0.0) for k in range(2)])
        previous = channel
    final_reads(builder, [previous])


SCENARIOS = {
    "circuits": scenario_circuits,
    "specials": scenario_specials,
    "single": scenario_single,
    "frames": scenario_frames,
    "backpressure": scenario_backpressure,
    "fullload": scenario_fullload,
    "paced_throughput": scenario_paced_throughput,
    "rate96k32": scenario_rate96k32,
    "partial16": scenario_partial16,
    "idle": scenario_idle,
    "edges": scenario_edges,
}


# planning and checks

def segment_rows(builder):
    # table rows the lanes read, per junction port
    rows = {}
    for group, bank, row in builder.engine.memory.reads:
        if group == "table" and bank in builder.devices:
            rows.setdefault(bank, set()).add(row)
    return rows


def random_fill(seed):
    generator = random.Random(seed)
    cache = {}

    def fill(group, bank, row, word):
        key = (group, bank, row, word)
        if key not in cache:
            cache[key] = generator.getrandbits(32)
        return cache[key]
    return fill


def constant_fill(word):
    return lambda group, bank, row, index: word


FILLS = (random_fill(1), constant_fill(0x7FC00001))


def outcome(builder):
    return builder.script, builder.expected


MINIMAL = {"matrix": False, "adaptors": False, "states": False, "voltages": False}


def attempt(name, lanes, policy, run_sample):
    # The first run has every table in the model and notes the rows the lanes read; only those
    # go into the script. Two more runs start from random memory contents, so a word that the
    # script leaves unwritten and the lanes use shows as a difference.
    scenario = SCENARIOS[name]
    plan = Builder(name, lanes, policy, run_sample=run_sample)
    scenario(plan)
    rows = segment_rows(plan)
    final = Builder(name, lanes, policy, table_rows=rows, run_sample=run_sample)
    scenario(final)
    final.finish()
    if plan.expected != final.expected:
        return None
    for fill in FILLS:
        check = Builder(name, lanes, policy, table_rows=rows, fill=fill, run_sample=run_sample)
        scenario(check)
        check.finish()
        if outcome(check) != outcome(final):
            return None
    return final


# Binary32, the tables' quadratic segments and four Newton iterations leave up to about 4% on
# the diode clippers against the float64 reference. A wrong coefficient or wave is far beyond.
PHYSICS_BOUND = 0.1


def physics(builder):
    # probes against the float64 reference, on samples that converged
    report = []
    samples = sorted((sample.number, sample, beat, nonconv)
                     for results in builder.engine.passes for sample, beat, nonconv in results)
    for channel, (circuit, _) in sorted(builder.layout.items()):
        reference = Reference(circuit, builder.devices, builder.couples)
        worst = 0.0
        count = 0
        for _, sample, beat, nonconv in samples:
            if sample.channel != channel:
                continue
            voltages = reference.step(fp32.to_float(sample.e0), fp32.to_float(sample.e1))
            for probe, select in enumerate(circuit.probes):
                if nonconv:
                    continue
                got = fp32.to_float((beat[0] >> (32 * probe)) & FULL)
                wanted = reference.probe(select, voltages)
                worst = max(worst, abs(got - wanted) / (1.0 + abs(wanted)))
                count += 1
        report.append((channel, circuit.name, count, worst))
    return report


learned = dict(MINIMAL)


def build(name, lanes, run_sample=None):
    # The groups that one scenario needed whole are tried first for the next.
    global learned
    final = attempt(name, lanes, learned, run_sample)
    if final is not None:
        return checked(final)

    # load whole groups, then leave out again each group that the lanes do not need
    policy = {group: True for group in MINIMAL}
    final = attempt(name, lanes, policy, run_sample)
    if final is None:
        raise SystemExit(f"{name}: results depend on memory words that the script never writes")
    for group in MINIMAL:
        trial = dict(policy, **{group: False})
        result = attempt(name, lanes, trial, run_sample)
        if result is not None:
            policy, final = trial, result
    learned = policy
    print(f"{name}: whole groups loaded: {[group for group, whole in policy.items() if whole]}")
    return checked(final)


def checked(builder):
    # checks of the scenario itself, judged on the contents that the script loads
    if builder.problems:
        raise SystemExit("\n".join(builder.problems))
    return builder


# files

def header(name, kind):
    return f"// Generated by {GENERATOR} (scenario {name}, {kind}); do not edit\n"


def write_hex(path, name, kind, lines):
    with open(path, "w") as handle:
        handle.write(header(name, kind))
        for line in lines:
            handle.write(line + "\n")


def cycle_estimate(builder):
    # core cycles of the whole run, with APB accesses at their estimated cost, and the cycles
    # per sample of the busiest stretch of traffic
    out_step = engine_model.program_constants()[1] or builder.program_length
    ready = ReadyPattern(builder.ready_runs)
    total = 0
    previous = 0
    first_send = None
    busiest = None
    stuck = 0
    for position, timed, carried, run in builder.phases:
        script = builder.script[previous:position]
        total += sum(engine_model.APB_ACCESS_CYCLES for op in script if op[0] in (OP_WRITE, OP_READ))
        total += sum(op[3] for op in script if op[0] == OP_WAIT)
        previous = position
        if first_send is None:
            first_send = total
        pattern = ReadyPattern(runs_from(ready, total - first_send))
        result = estimate(timed, builder.lanes, builder.program_length, out_step, pattern, run=run,
                          pending=carried)
        total += result["cycles"]
        stuck = len(result["stuck"])
        if busiest is None or len(result["starts"]) > len(busiest["starts"]):
            busiest = result
    script = builder.script[previous:]
    total += sum(engine_model.APB_ACCESS_CYCLES for op in script if op[0] in (OP_WRITE, OP_READ))
    total += sum(op[3] for op in script if op[0] == OP_WAIT)
    return total, busiest and sample_cycles(busiest), stuck


def runs_from(ready, offset):
    runs = []
    for start, stop, level in ready.edges:
        if stop <= offset:
            continue
        runs.append((level, stop - max(start, offset)))
    return runs


def emit(builder, directory):
    name = builder.name
    apb = [f"{op:02x}{flags:02x}{address:04x}{data:08x}{mask:08x}"
           for op, flags, address, data, mask in builder.script]
    ingress = [f"{cycle:08x}{frame:01x}{data:016x}" for cycle, frame, data in builder.beats]
    ingress.append(f"{0:025x}")
    egress = [f"{frame:01x}{data:016x}" for data, frame in builder.expected]
    egress.append(f"{0:017x}")
    ready = [f"{level:01x}{length:07x}" for level, length in builder.ready_runs]
    ready.append(f"{1:01x}{0:07x}")
    write_hex(directory / f"{name}.apb.hex", name, "APB script", apb)
    write_hex(directory / f"{name}.in.hex", name, "ingress beats", ingress)
    write_hex(directory / f"{name}.out.hex", name, "expected egress beats", egress)
    write_hex(directory / f"{name}.ready.hex", name, "out_ready runs", ready)
    cycles, rate, stuck = cycle_estimate(builder)
    return {
        "name": name,
        "apb": len(apb),
        "beats": len(builder.beats),
        "egress": len(builder.expected),
        "ready": len(ready),
        "cycles": cycles,
        "rate": rate,
        "stuck": stuck,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "vectors"))
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    arguments = parser.parse_args()
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)
    summary = []
    for name in arguments.scenarios:
        builder = build(name, arguments.lanes)
        summary.append(emit(builder, directory))
        for channel, circuit, count, worst in physics(builder) if builder.physical else ():
            print(f"{name}: channel {channel} ({circuit}): {count} converged probes,"
                  f" largest relative difference to float64 {worst:.2e}")
            if worst > PHYSICS_BOUND:
                raise SystemExit(f"{name}: channel {channel} is {worst:.2e} off the float64"
                                 f" reference, more than {PHYSICS_BOUND}")
    with open(directory / "manifest.txt", "w") as handle:
        handle.write(f"// Generated by {GENERATOR} (scenario summary); do not edit\n")
        length = engine_model.program_constants()[0]
        handle.write(f"// lanes {arguments.lanes}, program length {length}\n")
        handle.write("// scenario apb_lines ingress_beats egress_beats ready_runs estimated_cycles"
                     " cycles_per_sample samples_left\n")
        for item in summary:
            rate = f"{item['rate']:.1f}" if item["rate"] else "-"
            handle.write(f"{item['name']} {item['apb']} {item['beats']} {item['egress']} {item['ready']}"
                         f" {item['cycles']} {rate} {item['stuck']}\n")
    for item in summary:
        print(item)


if __name__ == "__main__":
    main()
