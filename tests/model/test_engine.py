# Engine model: registers, memory windows, channel assignment, passes and the cycle estimate

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import wdf_engine as wdf  # noqa: E402
from model.wdf_engine import (  # noqa: E402
    CHAN, CTRL, ERROR, ID, NONCONV0, NONCONV1, PROGRAM, STATUS, TOL, Engine, ReadyPattern,
    chan_value, estimate, form_pass)


def echo_lane(mem, regs, chan, channel, e0, e1):
    # probe 0 = e0, probe 1 = channel number; channels above 40 do not converge
    return e0, channel, channel > 40


def engine(lanes=6, active=(), **options):
    model = Engine(lanes, run_sample=echo_lane, program_length=960, **options)
    for channel in active:
        assert not model.apb_write(CHAN + 4 * channel, chan_value())
    return model


def test_registers():
    model = engine()
    assert model.apb_read(ID) == (0x57440006, False)
    assert model.apb_read(PROGRAM) == (960, False)
    assert model.apb_read(CTRL) == (0, False)
    assert not model.apb_write(CTRL, 0xFFFFFFFF)
    assert model.apb_read(CTRL) == (1, False)
    assert not model.apb_write(TOL, 0x35800000)
    assert model.apb_read(TOL) == (0x35800000, False)
    assert not model.apb_write(wdf.NL_GRID + 8, 0xFFFFFFFF)
    assert model.apb_read(wdf.NL_GRID + 8) == (0xFFFFFF, False)
    assert model.regs()["nl_grid"][2] == (-1, -1)
    assert not model.apb_write(CHAN + 4 * 63, 0xFFFFFFFF)
    assert model.apb_read(CHAN + 4 * 63) == ((1 << 29) - 1, False)
    assert not model.apb_write(ID, 0)
    assert model.apb_read(ID) == (0x57440006, False)
    for address in (0x0018, 0x001C, 0x0028, 0x003C, 0x0060, 0x00FC, 0x0200, 0x1FFC, 0xA800,
                    0xFFFC, 0x0002, 0x2001):
        assert model.apb_read(address)[1], hex(address)
        assert model.apb_write(address, 1), hex(address)
    model.in_reset = True
    assert model.apb_read(ID)[1]
    assert model.apb_write(CTRL, 1)


def test_windows():
    model = engine()
    memory = model.memory
    assert not model.apb_write(0x2000 + 4 * (5 * 64 + 8 * 3 + 6), 0x11111111)
    assert memory.coef[2].peek(5 * 8 + 3) == 0x11111111 << 32
    assert not model.apb_write(0x2000 + 4 * (5 * 64 + 8 * 3 + 2), 0x12121212)
    assert memory.coef[2].peek(5 * 8 + 3) == 0x11111111 << 32 | 0x12121212
    assert not model.apb_write(0x2000 + 4 * (31 * 64 + 63), 0x22222222)
    assert memory.coef[3].peek(255) == 0x22222222 << 32
    assert not model.apb_write(0x4000 + 4 * ((2 * 256 + 17) * 4 + 3), 0x33333333)
    assert memory.table[2].peek(17) == 0x33333333 << 96
    assert not model.apb_write(0x4000 + 4 * ((2 * 256 + 17) * 4 + 1), 0x44444444)
    assert memory.table[2].peek(17) == 0x33333333 << 96 | 0x44444444 << 32
    assert not model.apb_write(0x8000 + 4 * (9 * 32 + 13), 0x55555555)
    assert memory.state[1].peek(9 * 4 + 1) == 0x55555555 << 32
    assert not model.apb_write(0x8000 + 4 * (9 * 32 + 9), 0x56565656)
    assert memory.state[1].peek(9 * 4 + 1) == 0x55555555 << 32 | 0x56565656
    assert not model.apb_write(0x8000 + 4 * (63 * 32 + 2), 0x66666666)
    assert memory.state[2].peek(252) == 0x66666666
    assert not model.apb_write(0xA000 + 4 * (63 * 8 + 7), 0x77777777)
    assert memory.warm.peek(63) == 0x77777777 << 224
    assert model.apb_read(0xA000 + 4 * (63 * 8 + 7)) == (0x77777777, False)
    assert model.apb_read(0x4000 + 4 * ((2 * 256 + 17) * 4 + 3)) == (0x33333333, False)
    assert wdf.adaptor_location(3, 13) == (1, 27)
    assert not memory.reads


def test_assignment():
    model = engine(active=(2, 5, 9))
    assert model.accept(1, 0) is None
    assert model.error == wdf.LONG_FRAME
    assert not model.apb_write(ERROR, 1)
    assert model.error == 0
    channels = [model.accept(beat, frame) for beat, frame in
                [(1, 1), (2, 0), (3, 0), (4, 0), (5, 1), (6, 0), (7, 1)]]
    assert [sample and (sample.channel, sample.last) for sample in channels] == [
        (2, 0), (5, 0), (9, 1), None, (2, 0), (5, 0), (2, 0)]
    assert model.error == wdf.LONG_FRAME | wdf.SHORT_FRAME
    assert not model.apb_write(ERROR, 2)
    assert model.error == wdf.LONG_FRAME

    # a channel enabled in mid-frame is taken where it falls
    assert not model.apb_write(CHAN + 4 * 7, chan_value())
    assert model.accept(8, 0).channel == 5
    assert model.accept(9, 0).channel == 7
    assert model.accept(10, 0).last == 1

    # a frame beat with no channel active is dropped and ends the frame
    idle = engine()
    assert idle.accept(1, 1) is None
    assert idle.error == wdf.LONG_FRAME
    assert not idle.frame_started


def test_passes_and_egress():
    model = engine(active=range(0, 16))
    for frame in range(2):
        for position in range(16):
            model.accept(100 * frame + position | (7 << 32), int(position == 0))
    assert model.advance() == 0
    assert model.apb_read(STATUS) == (32 << 8, False)
    model.apb_write(CTRL, 1)
    assert model.advance() == 6
    # a pass ends with the last sample of a frame
    assert [len(result) for result in model.passes] == [6, 6, 4, 6, 6, 4]
    assert [beat for beat, _ in model.egress] == [
        (100 * frame + position) | (position << 32) for frame in range(2) for position in range(16)]
    assert [frame for _, frame in model.egress] == [int(position == 0) for _ in range(2)
                                                     for position in range(16)]
    assert model.nonconv == 0

    # flags of channels above 40 land in NONCONV1
    late = engine(active=(3, 41, 63))
    late.apb_write(CTRL, 1)
    for position in range(3):
        late.accept(position, int(position == 0))
    late.advance()
    assert late.apb_read(NONCONV0) == (0, False)
    assert late.apb_read(NONCONV1) == ((1 << 9) | (1 << 31), False)
    late.apb_write(NONCONV1, 1 << 9)
    assert late.apb_read(NONCONV1) == (1 << 31, False)


def test_pass_rules():
    def samples(channels, last=()):
        return [wdf.Sample(channel, 0, int(channel in last), 0, 0, index)
                for index, channel in enumerate(channels)]

    taken, ready = form_pass(samples([0, 1, 2]), 6)
    assert [sample.channel for sample in taken] == [0, 1, 2] and not ready
    taken, ready = form_pass(samples([0, 1, 2], last=(2,)), 6)
    assert len(taken) == 3 and ready
    taken, ready = form_pass(samples(range(10)), 6)
    assert len(taken) == 6 and ready
    taken, ready = form_pass(samples([0, 1, 2, 3, 4], last=(2,)), 6)
    assert [sample.channel for sample in taken] == [0, 1, 2] and ready
    taken, ready = form_pass(samples([0, 1, 0, 1]), 6)
    assert len(taken) == 2 and ready
    taken, ready = form_pass(samples([0, 1, 0, 1]), 6, start_on_repeat=False)
    assert len(taken) == 2 and not ready

    # a short frame followed by a full one
    model = engine(active=range(4))
    model.apb_write(CTRL, 1)
    for channel in (0, 1, 0, 1, 2, 3):
        model.accept(channel, int(channel == 0))
    assert model.advance() == 2
    assert [[sample.channel for sample, _, _ in result] for result in model.passes] == [[0, 1], [0, 1, 2, 3]]
    literal = engine(active=range(4), start_on_repeat=False)
    literal.apb_write(CTRL, 1)
    for channel in (0, 1, 0, 1, 2, 3):
        literal.accept(channel, int(channel == 0))
    assert literal.advance() == 0


def full_frames(frames, lanes=6):
    model = engine(lanes, active=range(64))
    beats = []
    for frame in range(frames):
        for channel in range(64):
            beats.append((0, model.accept(channel, int(channel == 0))))
    return beats


def test_estimate_full_load():
    beats = full_frames(3)
    result = estimate(beats, 6, 960, 950)
    starts = [cycle for cycle, _ in result["starts"]]
    # 11 passes a frame, the last of them with four samples
    assert len(starts) == 33
    assert all(later - earlier == 960 for earlier, later in zip(starts, starts[1:]))
    assert wdf.sample_cycles(result) == pytest.approx(32 * 960 / (192 - 4))
    assert result["complete"] and not result["stuck"]
    assert len(result["out"]) == 192
    assert result["out"] == sorted(result["out"])


def test_estimate_backpressure():
    # egress held for long: passes stop on credit, so at most 128 beats are ever owed
    beats = full_frames(5)
    blocked = 60_000
    result = estimate(beats, 6, 960, 950, ReadyPattern([(0, blocked)]))
    before = [channels for cycle, channels in result["starts"] if cycle < blocked]
    assert sum(len(channels) for channels in before) <= wdf.QUEUE_DEPTH
    assert sum(len(channels) for channels in before) > wdf.QUEUE_DEPTH - 6
    assert len(result["out"]) == 320
    assert min(result["out"]) >= blocked
    assert max(result["accepted"]) > blocked


def test_estimate_frame_paced():
    model = engine(active=range(64))
    beats = []
    for frame in range(3):
        for channel in range(64):
            beats.append((frame * 10_937, model.accept(channel, int(channel == 0))))
    fast = estimate(beats, 6, 992, 980)
    assert len(fast["starts"]) == 33
    assert fast["starts"][11][0] >= 10_937
    slow = estimate(beats, 6, 1_240, 1_230)
    assert slow["starts"][22][0] - 2 * 10_937 > fast["starts"][22][0] - 2 * 10_937


def test_estimate_lone_latency():
    # a lone sample at three lanes leaves 957 cycles after its beat, the egress step plus 10
    model = engine(active=(5,))
    beats = [(100, model.accept(0, 1))]
    result = estimate(beats, 3, 952, 947)
    assert result["out"][0] - result["accepted"][0] == 957


def test_estimate_stuck():
    model = engine(active=range(4))
    beats = [(0, model.accept(channel, int(channel == 0))) for channel in (0, 1)]
    result = estimate(beats, 6, 960, 950)
    assert [sample.channel for sample in result["stuck"]] == [0, 1]
    assert result["out"] == []
