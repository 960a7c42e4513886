# ============================================================================
# test_make_cases.py    Generated cases: currency and tile beat rules
# ============================================================================

import filecmp
import pathlib

import pytest

import make_cases
import srf_model as model

SLOTS = make_cases.SLOTS
GROUP = make_cases.GROUP
LATENCY = make_cases.TILE_LATENCY
CASES = make_cases.ROOT / "tests" / "cases"

# The tile testbench takes a case of fewer than half its program of 65536
BENCH_PROGRAM_MAX = 65536


def read_words(path):
    lines = pathlib.Path(path).read_text().split()
    assert int(lines[0], 16) == len(lines) - 1
    return [int(line, 16) for line in lines[1:]]


def decode(word):
    return model.Beat(
        kind=(word >> 128) & 7,
        sel=(word >> 131) & 1,
        slot=(word >> 132) & 0xF,
        first=(word >> 136) & 1,
        last=(word >> 137) & 1,
        noreact=(word >> 138) & 1,
        data=word & ((1 << 128) - 1),
    )


def rule_violations(beats):
    """Section 3 timing rules of the tile's broadcast input."""
    faults = []
    last_jpart = None
    group_open = False
    group_last = None
    last_drain = None
    for cycle, beat in enumerate(beats):
        if beat.kind == model.BC_JPART:
            if last_jpart is not None and cycle - last_jpart < SLOTS:
                faults.append(f"{cycle}: j beats {cycle - last_jpart} cycles apart")
            if beat.first:
                group_open = True
            elif not group_open:
                faults.append(f"{cycle}: j beat outside a group")
            if beat.last:
                if last_drain is not None and group_last is not None and last_drain > group_last \
                        and cycle < last_drain + SLOTS + 1:
                    faults.append(f"{cycle}: last j beat {cycle - last_drain} cycles after a drain")
                group_open = False
                group_last = cycle
            last_jpart = cycle
        elif beat.kind == model.BC_IDRAIN and beat.sel:
            if group_last is None:
                faults.append(f"{cycle}: drain before any group ended")
            last_drain = cycle
        elif beat.kind == model.BC_CONFIG:
            if last_jpart is not None and cycle < last_jpart + LATENCY:
                faults.append(f"{cycle}: configuration with pairs in flight")
        elif beat.kind not in (model.BC_IDLE, model.BC_ILOAD, model.BC_IDRAIN):
            faults.append(f"{cycle}: unknown kind {beat.kind}")
    return faults


def test_cases_rebuild_identically(tmp_path):
    make_cases.main(["--output", str(tmp_path)])
    names = sorted(str(path.relative_to(tmp_path)) for path in tmp_path.rglob("*"))
    assert names == sorted(str(path.relative_to(CASES)) for path in CASES.rglob("*"))
    files = [name for name in names if (tmp_path / name).is_file()]
    _, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, files, shallow=False)
    assert not mismatch and not errors


TILE_CASES = [CASES / f"tile_{name}" for name in ("random", "edges", "latency")]
TILE_CASES += [CASES / "gating" / f"tile_{name}" for name in ("random", "edges")]


@pytest.mark.parametrize("case", TILE_CASES, ids=lambda path: f"{path.parent.name}/{path.name}")
def test_tile_cases_keep_the_beat_rules(case):
    words = read_words(case.with_suffix(".beats"))
    beats = [decode(word) for word in words]
    results = read_words(case.with_suffix(".results"))
    assert len(beats) == len(results)
    assert len(beats) < BENCH_PROGRAM_MAX // 2
    assert all(word >> 139 == 0 for word in words)
    assert all(word >> 122 == 0 for word in results)
    assert rule_violations(beats) == []


def test_rule_check_sees_a_broken_stream():
    stream = make_cases.TileStream()
    stream.config(model.physical_config(64))
    stream.load(0, (0, 0, 0))
    stream.emit(model.Beat(model.BC_JPART, first=1))
    stream.beats.append(model.Beat(model.BC_JPART, last=1))
    stream.beats.append(model.Beat(model.BC_CONFIG))
    faults = rule_violations(stream.beats)
    assert any("apart" in fault for fault in faults)
    assert any("in flight" in fault for fault in faults)


def test_workload_check_sees_a_short_group_and_a_long_list():
    case = make_cases.TopCase("check", 8, 1)
    case.fill((0, 0, 0), GROUP - 1)
    case.fill((1, 0, 0), make_cases.LIST)
    faults = make_cases.check_workload([model.plan_cell(case.mesh, case.memory, (0, 0, 0), GROUP)])
    assert any("holds 31 particles" in fault for fault in faults)
    assert any("T = 287, above 256" in fault for fault in faults)


def test_drain_check_sees_a_wrong_pattern():
    stream = make_cases.TileStream()
    config = model.physical_config(64)
    stream.config(config)
    start = stream.cycle
    stream.group({0: (0, 0, 0), 1: (1 << 24, 0, 0)}, [((1 << 20, 0, 0), 0), ((1 << 31, 0, 0), 0)],
                 drains=list(range(SLOTS)))
    span = (start, stream.cycle)
    assert make_cases.drain_faults(stream, [(span, "NNZZ")]) == []
    assert make_cases.drain_faults(stream, [(span, "ZZZZ")]) == [f"drains from cycle {start}: NNZZ, not ZZZZ"]
