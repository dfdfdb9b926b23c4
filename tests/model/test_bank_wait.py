# How long an APB access waits at a bank that the lanes use, from the program's schedule

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import gen_program_rom, wdf_program  # noqa: E402
from model.wdf_program import Mem  # noqa: E402

# Bank groups that APB reaches, with their bank counts
GROUPS = {"coef": 4, "state": 4, "table": 4, "warm": 1}

# Lane counts that the top module accepts
LANE_COUNTS = (3, 4, 5, 6, 8)

# Extra core cycles at the bank, beyond those of an access that finds its bank free, that the
# interface allows at L = 3 (section Requests that meet)
READ_WAIT = 3
WRITE_WAIT = 6

# A write takes a free cycle for its read, two fixed cycles and a free cycle for its write-back
FREE_CYCLES_WRITE = 4


def bank_cycles(mems, length, lanes, group, bank, active):
    # Lane j issues step t in cycle start + t + j, and its request reaches the macro a cycle
    # later. Passes follow every `length` cycles, which is the densest traffic.
    busy = set()
    row_writes = {}
    for mem in mems:
        if mem.group != group or mem.bank != bank:
            continue
        for lane in active:
            cycle = (mem.t + lane + 1) % length
            busy.add(cycle)
            if mem.access == "write":
                row_writes.setdefault((lane, mem.t), set()).add(cycle)
    return busy, list(row_writes.values())


def longest_run(busy, length):
    if len(busy) >= length:
        return length
    longest = 0
    for cycle in busy:
        if (cycle - 1) % length in busy:
            continue
        run = 0
        while (cycle + run) % length in busy:
            run += 1
        longest = max(longest, run)
    return longest


def access_cycles(busy, written, start, write, length):
    # The bank side of wdf_bank_group from its first cycle in READ to its first in DONE. A lane
    # write of the access's own row while a write holds the old row sends it back to READ.
    state = "READ"
    cycle = start
    restarts = 0
    while state != "DONE":
        if cycle - start > 2 * length:
            return None, restarts
        taken = cycle % length in busy
        stale = write and cycle % length in written
        if state == "READ":
            following = "READ" if taken else "FETCH"
        elif state in ("FETCH", "CAPTURE") and stale:
            following = "READ"
        elif state == "FETCH":
            following = "CAPTURE"
        elif state == "CAPTURE":
            following = "WRITE" if write else "DONE"
        else:
            following = "READ" if stale else "WRITE" if taken else "DONE"
        if following == "READ" and state != "READ":
            restarts += 1
        state = following
        cycle += 1
    return cycle - start, restarts


def lane_sets(lanes, subsets):
    if not subsets:
        return [tuple(range(lanes))]
    return [tuple(lane for lane in range(lanes) if mask >> lane & 1) for mask in range(1, 1 << lanes)]


def bank_waits(mems, length, lanes, subsets=False):
    # worst extra cycles of a read and a write, start-overs included, and the most start-overs;
    # None where a bank never comes free
    result = {}
    for group, banks in GROUPS.items():
        figures = {"run": 0, "read": 0, "write": 0, "restarts": 0}
        for active in lane_sets(lanes, subsets):
            for bank in range(banks):
                busy, row_writes = bank_cycles(mems, length, lanes, group, bank, active)
                figures["run"] = max(figures["run"], longest_run(busy, length))
                for start in range(length):
                    cycles, _ = access_cycles(busy, set(), start, False, length)
                    if cycles is None:
                        figures["read"] = None
                        break
                    figures["read"] = max(figures["read"], cycles - 3)
                    for written in [set()] + row_writes:
                        cycles, count = access_cycles(busy, written, start, True, length)
                        if cycles is None:
                            figures["write"] = None
                            break
                        figures["write"] = max(figures["write"], cycles - 4)
                        figures["restarts"] = max(figures["restarts"], count)
                    if figures["write"] is None:
                        break
                if figures["read"] is None or figures["write"] is None:
                    break
            if figures["read"] is None or figures["write"] is None:
                break
        result[group] = figures
    return result


def pass_gap(mems, length, lanes):
    # free cycles of every bank between the last request of a pass and the first of the next
    cycles = [mem.t for mem in mems if mem.group in GROUPS]
    return length + min(cycles) - (max(cycles) + lanes - 1) - 1


def check_schedule(mems, length, lanes):
    # raises on a schedule in which an access to some bank may wait a pass or start over twice
    waits = bank_waits(mems, length, lanes, subsets=lanes == 3)
    for group, figures in waits.items():
        if figures["read"] is None or figures["write"] is None:
            raise ValueError(f"L = {lanes}: a {group} bank is busy for a whole pass")
        if figures["write"] + FREE_CYCLES_WRITE >= length or figures["restarts"] > 1:
            raise ValueError(f"L = {lanes}: a {group} write waits {figures['write']} cycles"
                             f" with {figures['restarts']} start-overs")
    if pass_gap(mems, length, lanes) < FREE_CYCLES_WRITE:
        raise ValueError(f"L = {lanes}: passes leave {pass_gap(mems, length, lanes)} free cycles")
    return waits


def test_rom_follows_schedule():
    text = (ROOT / "rtl" / "wdf_program_rom.sv").read_text()
    assert text == "\n".join(gen_program_rom.rom_lines()) + "\n"


def test_rows_written_once_per_pass():
    written = [(mem.group, mem.bank, mem.args.get("level")) for mem in wdf_program.SCHEDULE.mems
               if mem.access == "write" and mem.group in GROUPS]
    assert len(written) == len(set(written))


@pytest.mark.parametrize("lanes", LANE_COUNTS)
def test_no_bank_waits_a_pass(lanes):
    check_schedule(wdf_program.SCHEDULE.mems, wdf_program.T, lanes)


def test_waits_at_three_lanes():
    waits = check_schedule(wdf_program.SCHEDULE.mems, wdf_program.T, 3)
    assert max(figures["read"] for figures in waits.values()) <= READ_WAIT
    assert max(figures["write"] for figures in waits.values()) <= WRITE_WAIT


def test_bank_busy_for_a_pass_fails():
    # coefficient bank 1 read at every step of its rotation keeps eight lanes on it throughout
    length = wdf_program.T
    mems = list(wdf_program.SCHEDULE.mems)
    for step in range(2, length, 8):
        mem = Mem("coef", "read", {"row": 0}, 1, [], [])
        mem.t = step
        mems.append(mem)
    with pytest.raises(ValueError, match="busy for a whole pass"):
        check_schedule(mems, length, 8)


if __name__ == "__main__":
    for lanes in LANE_COUNTS:
        waits = check_schedule(wdf_program.SCHEDULE.mems, wdf_program.T, lanes)
        line = " ".join(f"{group} run {figures['run']} read +{figures['read']} write +{figures['write']}"
                        f" restarts {figures['restarts']};" for group, figures in waits.items())
        print(f"L {lanes}: {line} gap {pass_gap(wdf_program.SCHEDULE.mems, wdf_program.T, lanes)}")
