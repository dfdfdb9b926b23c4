# The timed lane must equal the same program run in program order, result by result.

import copy
import random

import pytest

from model import fp32, wdf_lane, wdf_program


class Memory:
    pass


def random_word(rng, scale):
    return fp32.from_float(rng.uniform(-scale, scale))


def random_case(seed):
    rng = random.Random(seed)
    memory = Memory()
    memory.coef = [[random_word(rng, 0.5) | random_word(rng, 0.5) << 32 for _ in range(256)]
                   for _ in range(4)]
    memory.table = [[random_word(rng, 0.01) | random_word(rng, 1.0) << 32 | random_word(rng, 0.5) << 64
                     | fp32.from_float(rng.uniform(0.0, 1.0)) << 96 for _ in range(256)]
                    for _ in range(4)]
    memory.state = [[random_word(rng, 1.0) | random_word(rng, 1.0) << 32 for _ in range(256)]
                    for _ in range(4)]
    memory.warm = []
    for _ in range(64):
        row = 0
        for index in range(4):
            row |= random_word(rng, 0.5) << (32 * index)
        for index in range(4, 8):
            row |= rng.getrandbits(32) << (32 * index)
        memory.warm.append(row)
    regs = {"tol": fp32.from_float(1e-4), "nl_grid": [(-128, -7)] * 4,
            "nl_couple": [random_word(rng, 0.9) for _ in range(4)]}
    chan = (1 | rng.randrange(32) << 1 | rng.randrange(32) << 6 | rng.randrange(16) << 11
            | rng.randrange(4) << 15 | rng.randrange(64) << 17 | rng.randrange(64) << 23)
    channel = rng.randrange(64)
    return memory, regs, chan, channel, random_word(rng, 1.0), random_word(rng, 1.0)


def both(seed, latency=None):
    memory, regs, chan, channel, e0, e1 = random_case(seed)
    ordered = copy.deepcopy(memory)
    timed = wdf_lane.Lane(memory, regs, chan, channel, e0, e1)
    if latency is not None:
        timed.write = lambda now, address, value, latency=latency, lane=timed: \
            wdf_lane.Lane.write(lane, now, address, value, latency)
    first = timed.run()
    second = wdf_lane.run_in_order(wdf_lane.Lane(ordered, regs, chan, channel, e0, e1))
    return first == second and memory.state == ordered.state and memory.warm == ordered.warm


@pytest.mark.parametrize("seed", range(12))
def test_schedule_keeps_program_order(seed):
    assert both(seed)


def test_a_late_result_is_seen():
    # one cycle more of FMA latency must break the schedule somewhere
    assert not all(both(seed, wdf_program.FMA_LATENCY + 1) for seed in range(4))


def test_program_rules():
    wdf_program.check()
    assert wdf_program.T <= 992 and wdf_program.T % 8 == 0
    kinds = {op.kind for op in wdf_program.SCHEDULE.ops}
    assert {"ALIGN", "SRCH", "VUP", "DN2", "PR2"} <= kinds


def test_next_pass_waits_for_last_write(monkeypatch):
    # with requests from step 0, lane 7's egress write would meet lane 0 of the next pass
    monkeypatch.setattr(wdf_program, "START_STEP", 0)
    with pytest.raises(ValueError, match="meets the next pass"):
        wdf_program.check()


def test_generated_rom_is_current(tmp_path):
    # the committed ROM and package are exactly what the generator writes now
    from pathlib import Path
    from model import gen_program_rom
    gen_program_rom.main(str(tmp_path / "wdf_program_rom.sv"))
    root = Path(__file__).resolve().parents[2]
    for name in ("wdf_program_rom.sv", "wdf_program_pkg.sv"):
        assert (tmp_path / name).read_text() == (root / "rtl" / name).read_text(), name
