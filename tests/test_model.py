import sys
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rcs2_model as model  # noqa: E402
from rcs2_model import Record, Timing  # noqa: E402

RUNS = tuple(sorted(folder.name for folder in (ROOT / "tests" / "cases").iterdir() if (folder / "stimulus.hex").exists()))
STORED = [1, 2, 3, 4, 5, 6, 7, -1, -2, -3, -4, -5, -6, -7]


def test_rounding_half_up():
    assert model.scale_llr(1, 32) == 1
    assert model.scale_llr(-1, 32) == 0
    assert model.scale_llr(3, 32) == 2
    assert model.scale_llr(-3, 32) == -1
    assert model.scale_llr(5, 64) == 5
    assert model.scale_llr(-5, 64) == -5


def test_saturation():
    assert model.scale_llr(14, 32) == 7
    assert model.scale_llr(15, 32) == 7
    assert model.scale_llr(16, 32) == 7
    assert model.scale_llr(-15, 32) == -7
    assert model.scale_llr(-16, 32) == -7
    assert model.scale_llr(31, 255) == 7
    assert model.scale_llr(-32, 255) == -7
    assert model.scale_llr(-32, 0) == 0


@pytest.mark.parametrize(
    "rate, first, second",
    [
        (0, [1, 2, 3, 4, 5, 6], [7, -1, -2, -3, -4, -5]),
        (1, [1, 2, 3, 4, 5, 6], [7, -1, -2, -3, 0, 0]),
        (2, [1, 2, 3, 4, 0, 0], [5, 6, 7, -1, 0, 0]),
        (3, [1, 2, 3, 4, 0, 0], [5, 6, 0, 0, 0, 0]),
        (4, [1, 2, 3, 4, 0, 0], [5, 6, 0, 0, 0, 0]),
        (5, [1, 2, 3, 4, 0, 0], [5, 6, 0, 0, 0, 0]),
        (6, [1, 2, 3, 4, 0, 0], [5, 6, 0, 0, 0, 0]),
        (7, [1, 2, 3, 4, 0, 0], [5, 6, 0, 0, 0, 0]),
    ],
)
def test_couples_per_rate(rate, first, second):
    words = model.couple_words(STORED, 2, rate)
    assert [model.unpack_couple(word) for word in words] == [first, second]


def test_couple_word_layout():
    assert model.couple_words(STORED, 2, 0)[1] == 0x37CEFBE7
    assert model.couple_words(STORED, 1, 2)[0] == 0x00020C41


# L(C, r) for C = 1 to P + 1, worked by hand from the puncturing table
LENGTHS = {
    0: [6, 12],
    1: [6, 10, 16],
    2: [4, 8],
    3: [4, 6, 10],
    4: [4, 6, 8, 12],
    5: [4, 6, 8, 10, 14],
    6: [4, 6, 8, 10, 12, 16],
    7: [4, 6, 8, 10, 12, 14, 18],
}


@pytest.mark.parametrize("rate", range(8))
def test_stored_length_every_phase(rate):
    for couples, length in enumerate(LENGTHS[rate], start=1):
        assert model.stored_llrs(couples, rate) == length
        assert sum(len(model.kept_positions(rate, index)) for index in range(couples)) == length


def test_five_sixths_burst():
    assert model.stored_llrs(5, 6) == 12
    symbols = [(1, 2, 3, 4), (5, 6, 7, -1), (-2, -3, -4, -5)]
    entry = model.plan_entry(5, 6, 9)
    head, words = model.burst_output(2, 17, 64, entry, symbols)
    assert head == model.descriptor(5, 6, 17, 2, 9)
    assert [model.unpack_couple(word) for word in words] == [
        [1, 2, 3, 4, 0, 0],
        [5, 6, 0, 0, 0, 0],
        [7, -1, 0, 0, 0, 0],
        [-2, -3, 0, 0, 0, 0],
        [-4, -5, 0, 0, 0, 0],
    ]


def test_packing_pads_half_word():
    assert model.pack_words([1, -1, 7, -7, 2, 3, 4, 5, -2]) == [0x5432_97F1, 0x0000_000E]


def test_short_and_long_flags():
    assert model.length_flags(20, 2, 10) == {"symbols": 10, "truncated": False, "short": True, "long": False}
    assert model.length_flags(10, 2, 30)["long"]
    assert model.length_flags(10, 2, 10) == {"symbols": 10, "truncated": False, "short": False, "long": False}
    assert model.length_flags(10, 2, 11)["long"]
    assert model.length_flags(400, 0, 513) == {"symbols": 512, "truncated": True, "short": True, "long": False}
    head, words = model.burst_output(0, 0, 64, model.plan_entry(3, 2, 0), [(1, 1, 1, 1)])
    assert [model.unpack_couple(word) for word in words] == [[1, 1, 1, 1, 0, 0], [0] * 6, [0] * 6]
    assert head >> 26 & 1


def burst_records(carrier, start, count, slot):
    return [
        Record(start + 10 * index, model.SYMBOL, carrier, index == 0, index == count - 1, slot, 64, (1, 2, 3, 4))
        for index in range(count)
    ]


def plan_records(entries):
    return [
        Record(0, model.APB_WRITE, address=model.PLAN_BASE + 4 * (carrier * 64 + slot), data=value)
        for (carrier, slot), value in entries.items()
    ]


def test_overrun_leaves_holder():
    records = plan_records({(0, 1): model.plan_entry(40, 2, 3), (1, 1): model.plan_entry(10, 2, 3)})
    records += burst_records(0, 1000, 40, 1) + burst_records(1, 1100, 10, 1)
    result = model.run(records)
    assert [(burst.carrier, burst.received) for burst in result.bursts] == [(0, 40)]
    assert result.final[model.COUNT_DROP] == 1
    assert result.final[model.STATUS] == 1
    assert result.final[model.COUNT_BURST] == 1 << 16


def test_truncated_burst():
    records = plan_records({(1, 5): model.plan_entry(100, 2, 4)})
    records += burst_records(1, 1000, 513, 5)
    result = model.run(records)
    head = model.descriptor(100, 2, 5, 1, 4, long=True, truncated=True)
    assert [burst.head for burst in result.bursts] == [head]
    assert result.final[model.COUNT_LENGTH] == 1
    assert result.final[model.STATUS] == 0x50


def test_borderline_claim_is_refused():
    records = plan_records({(0, 1): model.plan_entry(40, 2, 3), (1, 1): model.plan_entry(10, 2, 3)})
    records += burst_records(0, 1000, 40, 1) + burst_records(1, 1400, 10, 1)
    with pytest.raises(model.Uncertain):
        model.run(records, timing=Timing(duty=0.75, stall=32))


def test_counters_saturate():
    records = plan_records({(0, 1): model.plan_entry(4, 2, 0)})
    records += [Record(2000 + 10 * index, model.SYMBOL, 3) for index in range(0x10005)]
    result = model.run(records)
    assert result.final[model.COUNT_FRAME] == 0xFFFF << 16


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by tests/cases/generate.py")
    return [line for line in lines[1:] if line]


@pytest.mark.parametrize("run", RUNS)
def test_generated_files_consistent(run):
    folder = ROOT / "tests" / "cases" / run
    stimulus = [Record.decode(line) for line in read_hex(folder / "stimulus.hex")]
    assert all(len(line) == 24 for line in read_hex(folder / "stimulus.hex"))
    assert [record.cycle for record in stimulus] == sorted(record.cycle for record in stimulus)
    assert stimulus[-1].kind == model.END
    assert all(record.kind in (0, 1, 2, 3, 4) for record in stimulus[:-1])

    expected = [int(line, 16) for line in read_hex(folder / "expected.hex")]
    assert expected[-1] == 0xFFFF_FFFF
    bursts = 0
    index = 0
    while expected[index] != 0xFFFF_FFFF:
        fields = model.split_descriptor(expected[index])
        assert expected[index] >> 29 == 0
        assert fields["couples"] > 0
        couples = expected[index + 1 : index + 1 + fields["couples"]]
        assert len(couples) == fields["couples"]
        assert all(word < 1 << 30 for word in couples)
        index += 1 + fields["couples"]
        bursts += 1
    assert index == len(expected) - 1

    final = [int(line, 16) for line in read_hex(folder / "final.hex")]
    assert len(final) == 5
    cleared = any(record.kind == model.APB_WRITE and record.address == model.COUNT_BURST for record in stimulus)
    if cleared:
        assert final[4] >> 16 <= bursts
    else:
        assert final[4] >> 16 == bursts


def test_generator_is_deterministic(tmp_path):
    generator = ROOT / "tests" / "cases" / "generate.py"
    subprocess.run([sys.executable, str(generator), str(tmp_path)], check=True, capture_output=True)
    for run in RUNS:
        for name in ("stimulus.hex", "expected.hex", "final.hex"):
            fresh = (tmp_path / run / name).read_bytes()
            assert fresh == (ROOT / "tests" / "cases" / run / name).read_bytes(), f"{run}/{name}"


@pytest.mark.parametrize("rate", range(8))
def test_plan_figures_every_length(rate):
    for couples in range(1, 1024):
        figures = model.plan_figures(couples, rate)
        needed = model.stored_llrs(couples, rate)
        assert 2 * figures["half"] == needed
        assert figures["entry_words"] == model.ceil_div(needed, 8)
        if rate >= 3:
            assert figures["quotient"] == model.ceil_div(couples, model.PERIODS[rate])


@pytest.mark.parametrize("rate", range(8))
def test_lane_summary_matches_flags(rate):
    for couples in (1, 2, 3, 7, 60, 341, 877, 1023):
        figures = model.plan_figures(couples, rate)
        for symbols in range(1, 513):
            summary = model.lane_summary(figures, symbols)
            flags = model.length_flags(couples, rate, symbols)
            assert summary["short"] == flags["short"]
            assert summary["long"] == flags["long"]
            assert summary["words"] == model.words_read(couples, rate, symbols)


# the latency table of the specification, lone lane and lane served last of eight
@pytest.mark.parametrize(
    "symbols, lone, last",
    [(1, 19, 26), (2, 11, 16), (3, 12, 12), (4, 12, 12), (40, 12, 12)],
)
def test_latency_table(symbols, lone, last):
    words = (symbols + 1) // 2
    assert model.first_couple_latency(symbols, model.burst_start(), words) == lone
    assert model.first_couple_latency(symbols, model.burst_start(lookup_wait=7), words) == last


def test_latency_longest_waits():
    start = model.burst_start(lookup_wait=8, claim_wait=10)
    assert start == 28
    assert model.first_couple_latency(4, start, 2) == 12
    assert model.first_couple_latency(3, start, 2) == 18
