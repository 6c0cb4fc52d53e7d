# Reference model tests

import filecmp
import os
import sys
import time
from concurrent.futures import ProcessPoolExecutor

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

import numpy as np  # noqa: E402
import pytest  # noqa: E402

from model import phase_reference  # noqa: E402
from model.canceller import (ACTIVE, Capture, CarrierProcessor, SamplePath, TapBank,  # noqa: E402
                             broadcast, cancel, control_fields, correction, rotate,
                             round_half_even, term)
from model.make_cases import CASES, boundary_pairs, boundary_positions, write_case  # noqa: E402
from model.signal import DabSignal, EchoPath, frame_layout  # noqa: E402

FRAME = 393216


def report(capsys, text):
    with capsys.disabled():
        print(text, flush=True)


# subtract, operand and lane term

def test_subtract_rounding():
    assert [round_half_even(v, 3) for v in (12, 20, 4, -4, -12, -20, 13, -13)] == [2, 2, 0, 0, -2, -2, 2, -2]
    assert cancel(2047, -80) == 2047
    assert cancel(-2048, 80) == -2048
    assert cancel(100, 4) == 100
    assert cancel(100, 12) == 98
    assert cancel(100, 20) == 98
    assert [broadcast(c) for c in (2047, 2045, 2044, -2048, 1, 2, -3, -2)] == [511, 511, 511, -512, 0, 1, -1, 0]
    assert term((-1, -1), (1, 1)) == (0, -2)
    assert term((2047, -2048), (511, -512)) == ((2047 * 511) // 64 - (2048 * 512) // 64,
                                                 (2047 * -512) // 64 + (-2048 * 511) // 64)


def walk(received, strobes, swaps, lanes):
    """Transposed walk written out tap by tap, lane j handling tap 24j+s."""
    taps = 24 * lanes
    partial = [(0, 0)] * taps
    active = [(0, 0)] * taps
    estimate = (0, 0)
    count = 0
    out = []
    for (r_i, r_q), strobe in zip(received, strobes):
        c = (cancel(r_i, estimate[0]), cancel(r_q, estimate[1]))
        out.append(c)
        if strobe:
            count += 1
            if count in swaps:
                active = swaps[count]
        x = (broadcast(c[0]), broadcast(c[1]))
        updated = [None] * taps
        for lane in range(lanes):
            for step in range(24):
                tap = 24 * lane + step
                following = partial[tap + 1] if tap + 1 < taps else (0, 0)
                product = term(active[tap], x)
                updated[tap] = (product[0] + following[0], product[1] + following[1])
        partial = updated
        estimate = partial[0]
    return out


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_sample_path_matches_walk(lanes, capsys):
    rng = np.random.default_rng(lanes)
    taps = 24 * lanes
    size = 1500
    received = rng.integers(-2048, 2048, size=(size, 2))
    received[200:260] = 2047
    strobes = np.zeros(size, dtype=bool)
    strobes[[100, 700, 1100]] = True
    first = rng.integers(-2048, 2048, size=(taps, 2))
    second = rng.integers(-300, 300, size=(taps, 2))
    expected = walk(received.tolist(), strobes.tolist(),
                    {2: list(map(tuple, first.tolist())), 3: list(map(tuple, second.tolist()))}, lanes)

    bank = TapBank(taps)
    path = SamplePath(bank)
    got = []
    for start, end, due, values in ((0, 701, 2, first), (701, 1100, 3, second), (1100, size, None, None)):
        if due is not None:
            bank.push_due(due, False)
            assert bank.load(values, path.strobe_count) == "wait"
        _, _, c_i, c_q, _ = path.run(received[start:end, 0].tolist(), received[start:end, 1].tolist(),
                                     strobes[start:end].tolist())
        got += list(zip(c_i, c_q))
    assert got == expected
    report(capsys, f"sample path, LANES={lanes}: {size} samples match the tap-by-tap walk")


# capture

def ring_capture(cancelled, strobes, references):
    """Capture with a real ring of 512 five-sample words, each written at its slot 4."""
    history = [(0, 0)] * 6
    keep = True
    words = [[(0, 0)] * 5 for _ in range(512)]
    buffer = [(0, 0)] * 5
    position = 0
    symbol = None
    complete = []
    readouts = []
    for index, (c, strobe) in enumerate(zip(cancelled, strobes)):
        history = [c] + history[:6]
        y = [-history[0][k] + 9 * history[2][k] + 16 * history[3][k] + 9 * history[4][k] - history[6][k]
             for k in range(2)]
        d = tuple(min(max((v + 16) >> 5, -2048), 2047) for v in y)
        keep = True if strobe else not keep
        if not keep:
            continue
        if strobe:
            symbol = {"start": position, "reference": references[index], "count": 0}
        if symbol is not None:
            symbol["count"] += 1
            if symbol["count"] == 2552:
                complete.append(symbol)
                symbol = None
        slot = position % 5
        buffer[slot] = d
        if slot == 4:
            words[position // 5] = list(buffer)
            for done in list(complete):
                last = (done["start"] + 2551) % 2560
                if last // 5 == position // 5:
                    beats = [words[((done["start"] + 504 + b) % 2560) // 5][((done["start"] + 504 + b) % 2560) % 5]
                             for b in range(2048)]
                    readouts.append((index + 2, beats, done["reference"]))
                    complete.remove(done)
        position = (position + 1) % 2560
    return readouts


def test_capture_matches_ring(capsys):
    rng = np.random.default_rng(5)
    layout = [5313, 5104, 5104, 5312, 5104, 3000]
    size = sum(layout)
    cancelled = rng.integers(-2048, 2048, size=(size, 2))
    strobes = np.zeros(size, dtype=bool)
    references = np.zeros(size, dtype=bool)
    starts = np.cumsum([0] + layout[:-1])
    for start, length in zip(starts, layout):
        if length == 5104 or start == starts[-1]:
            strobes[start] = True
    references[starts[1]] = True
    strobes[starts[-1] + 1500] = True
    expected = ring_capture(list(map(tuple, cancelled.tolist())), strobes.tolist(), references.tolist())

    capture = Capture()
    got = []
    counts = np.cumsum(strobes) & 15
    for start, end in ((0, 7000), (7000, 16000), (16000, size)):
        for symbol in capture.run(cancelled[start:end, 0], cancelled[start:end, 1], strobes[start:end],
                                  references[start:end], counts[start:end], start, counts[start:end]):
            data_i, data_q, overrun = capture.readout(symbol)
            assert overrun is None
            got.append((symbol["ready"], list(zip(data_i.tolist(), data_q.tolist())), symbol["reference"]))
    assert len(expected) == 3
    assert got == expected
    report(capsys, f"capture: {len(got)} readouts match the word ring, abandoned symbol dropped")


# carrier arithmetic

def test_full_scale_carriers(capsys):
    # rotation by -pi/4 of (511, 511) reaches 723 and must saturate, not wrap
    assert ((511 + 511) * 181 + 128) >> 8 == 723
    assert [int(v) for v in rotate(511, 511, 1)] == [511, 0]
    assert [int(v) for v in rotate(-512, -512, 1)] == [-511, 0]
    assert [int(v) for v in rotate(-512, 0, 4)] == [511, 0]

    # phase reference carriers (-512, 0) with P = pi and (-512, -512) with P = pi/2
    processor = CarrierProcessor()
    position_pi = int(np.flatnonzero(phase_reference.PHASES == 2)[0])
    position_half = int(np.flatnonzero(phase_reference.PHASES == 1)[0])
    position_zero = int(np.flatnonzero(phase_reference.PHASES == 0)[0])
    reference = np.zeros((ACTIVE, 2), dtype=np.int64)
    reference[position_pi] = (-512, 0)
    reference[position_half] = (-512, -512)
    reference[position_zero] = (200, 0)
    processor.push_tag(True, True, 1)
    streams, errors = processor.process(beats(reference), 0x00)
    assert errors == 0 and streams == [] and processor.referenced
    assert processor.reference[position_pi].tolist() == [511, 0]
    assert processor.reference[position_half].tolist() == [-511, 511]

    # data carrier (511, 511) a quarter turn from its reference: step 0 streams the saturated value
    data = np.zeros((ACTIVE, 2), dtype=np.int64)
    data[position_zero] = (511, 511)
    processor.push_tag(True, False, 2)
    streams, errors = processor.process(beats(data), 0x00)
    assert streams[0]["due"] == 4
    assert (int(streams[0]["real"][position_zero]), int(streams[0]["imag"][position_zero])) == (511, 0)
    assert processor.previous_phase[position_zero] == 1

    # step 4 moves a difference of 15 up, where a floored shift never would
    assert [int(v) for v in correction(15, -15, 4)] == [1, -1]
    report(capsys, "full scale carriers saturate to 511 on rotation, reference and stream")


def beats(values, bins=None):
    bins = phase_reference.BINS if bins is None else bins
    return [(int(b), int(v[0]), int(v[1]), n == len(values) - 1) for n, (b, v) in enumerate(zip(bins, values))]


STEP_INPUTS = (15, -15, 511, -511, 7, 8, -8, -9)
STEP_OUTPUTS = {
    0: (15, -15, 511, -511, 7, 8, -8, -9),
    1: (8, -7, 256, -255, 4, 4, -4, -4),
    2: (4, -4, 128, -128, 2, 2, -2, -2),
    3: (2, -2, 64, -64, 1, 1, -1, -1),
    4: (1, -1, 32, -32, 0, 1, 0, -1),
}


@pytest.mark.parametrize("step", range(5))
def test_every_step(step):
    values = np.array(STEP_INPUTS)
    real, imag = correction(values, values, step)
    assert tuple(real.tolist()) == STEP_OUTPUTS[step]
    assert tuple(imag.tolist()) == STEP_OUTPUTS[step]


def test_control_values():
    assert [control_fields(v)[0] for v in range(16)] == [0, 1, 2, 3, 4] + [4] * 11
    assert control_fields(0x12) == (2, 1)
    assert control_fields(0x0B) == (4, 0)

    # a step above 4 streams exactly what step 4 streams
    rng = np.random.default_rng(9)
    symbols = [rng.integers(-400, 400, size=(ACTIVE, 2)) for _ in range(2)]
    results = []
    for control in (0x04, 0x09, 0x0F):
        processor = CarrierProcessor()
        processor.push_tag(True, True, 1)
        processor.process(beats(symbols[0]), 0x02)
        processor.push_tag(True, False, 2)
        streams, _ = processor.process(beats(symbols[1]), control)
        results.append((streams[0]["real"].tolist(), streams[0]["imag"].tolist()))
    assert results[0] == results[1] == results[2]


def scalar_data_carrier(y, previous, phase, estimate, step, freeze):
    """One carrier of a tracked data symbol, in plain integers."""
    dr = y[0] * previous[0] + y[1] * previous[1]
    di = y[1] * previous[0] - y[0] * previous[1]
    if dr >= 0 and di >= 0:
        a = 1
    elif dr < 0 and di >= 0:
        a = 3
    elif dr < 0:
        a = 5
    else:
        a = 7
    phi = (phase + a) % 8
    u = y
    for _ in range(phi >> 1):
        u = (u[1], -u[0])
    if phi & 1:
        v = (((u[0] + u[1]) * 181 + 128) >> 8, ((u[1] - u[0]) * 181 + 128) >> 8)
    else:
        v = u
    t = tuple(min(max(c, -511), 511) for c in v)
    gr = t[0] * estimate[0] + t[1] * estimate[1]
    gi = t[1] * estimate[0] - t[0] * estimate[1]
    if abs(gr) >= abs(gi):
        q = 0 if gr >= 0 else 2
    else:
        q = 3 if gi > 0 else 1
    for _ in range(q):
        t = (-t[1], t[0])
    half = (1 << (step - 1)) if step else 0
    stream = (0, 0) if freeze else tuple(min(max((c + half) >> step, -511), 511) for c in t)
    return stream, t, (phi - 2 * q) % 8, (y[0] >> 1, y[1] >> 1)


@pytest.mark.parametrize("control", [0x00, 0x03, 0x04, 0x12])
def test_carrier_processor_matches_scalar(control):
    rng = np.random.default_rng(control)
    processor = CarrierProcessor()
    reference = rng.integers(-512, 512, size=(ACTIVE, 2))
    processor.push_tag(True, True, 5)
    processor.process(beats(reference), 0x02)
    step, freeze = control_fields(control)
    for strobe in (6, 7):
        data = rng.integers(-512, 512, size=(ACTIVE, 2))
        data[:8] = [(511, 511), (-512, -512), (511, -512), (-512, 511), (-512, 0), (0, -512), (511, 0), (0, 511)]
        expected = [scalar_data_carrier(tuple(data[n]), tuple(processor.previous[n]), int(processor.previous_phase[n]),
                                        tuple(processor.reference[n]), step, freeze) for n in range(ACTIVE)]
        processor.push_tag(True, False, strobe)
        streams, errors = processor.process(beats(data), control)
        assert errors == 0
        stream = streams[0]
        assert list(zip(stream["real"].tolist(), stream["imag"].tolist())) == [e[0] for e in expected]
        assert processor.previous_phase.tolist() == [e[2] for e in expected]
        assert list(map(tuple, processor.previous.tolist())) == [e[3] for e in expected]
        if not freeze:
            assert list(map(tuple, processor.reference.tolist())) == [e[1] for e in expected]


def test_carrier_order():
    processor = CarrierProcessor()
    values = np.ones((ACTIVE, 2), dtype=np.int64)
    processor.push_tag(True, True, 1)
    stream = beats(values)
    stream[5], stream[6] = stream[6], stream[5]
    stream[-1] = stream[-1][:3] + (False,)
    stream = [(0, 9, 9, False)] + stream[:768] + [(1000, 9, 9, True)] + stream[768:]
    _, errors = processor.process(stream, 0x02)
    assert errors == 3
    assert processor.referenced


def test_group_without_tag(capsys):
    rng = np.random.default_rng(13)
    processor = CarrierProcessor()
    processor.push_tag(True, True, 1)
    processor.process(beats(rng.integers(-400, 400, size=(ACTIVE, 2))), 0x02)
    assert processor.referenced and not processor.hold
    stored = (processor.reference.copy(), processor.previous.copy(), processor.previous_phase.copy())

    # a group that finds the tag queue empty streams nothing and writes nothing
    streams, errors = processor.process(beats(rng.integers(-400, 400, size=(ACTIVE, 2))), 0x02)
    assert errors == 0
    assert streams == []
    assert processor.hold
    assert (processor.reference == stored[0]).all() and (processor.previous == stored[1]).all()
    assert (processor.previous_phase == stored[2]).all()

    # the next data symbol holds with zeros under its own due strobe
    processor.push_tag(True, False, 2)
    streams, _ = processor.process(beats(rng.integers(-400, 400, size=(ACTIVE, 2))), 0x02)
    assert [(stream["kind"], stream["due"]) for stream in streams] == [(4, 4)]
    assert not streams[0]["real"].any() and not streams[0]["imag"].any()

    # the next phase reference symbol ends the hold
    processor.push_tag(True, True, 3)
    streams, _ = processor.process(beats(rng.integers(-400, 400, size=(ACTIVE, 2))), 0x02)
    assert [(stream["kind"], stream["due"]) for stream in streams] == [(2, 5)]
    assert not processor.hold
    report(capsys, "group without tag: dropped with no stream or due entry, hold until the next phase reference")


def test_boundary_carriers(capsys):
    rng = np.random.default_rng(15)
    symbols = [rng.integers(-400, 400, size=(ACTIVE, 2)) for _ in range(3)]
    pairs = boundary_pairs()
    for index, (_, first, second) in enumerate(pairs):
        for position in boundary_positions(index):
            symbols[1][position] = first
            symbols[2][position] = second

    def third_stream(component=None, bit=0, setting=0):
        processor = CarrierProcessor()
        for strobe, values in enumerate(symbols[:2], start=1):
            processor.push_tag(True, strobe == 1, strobe)
            processor.process(beats(values), 0x00)

        # force one bit of every stored previous carrier, as a stuck flop would
        if component is not None:
            raw = processor.previous[:, component] & 0x1FF
            raw = raw | (1 << bit) if setting else raw & ~(1 << bit)
            processor.previous[:, component] = np.where(raw & 0x100, raw - 512, raw)
        processor.push_tag(True, False, 3)
        streams, _ = processor.process(beats(symbols[2]), 0x00)
        return np.stack([streams[0]["real"], streams[0]["imag"]], axis=1)

    clean = third_stream()
    for index, ((component, bit, setting), _, _) in enumerate(pairs):
        positions = list(boundary_positions(index))
        changed = (third_stream(component, bit, setting)[positions] != clean[positions]).any(axis=1)
        assert changed.all(), f"component {component} bit {bit} set to {setting}: {changed}"
    report(capsys, f"boundary carriers: each of {len(pairs)} stuck previous bits changes {len(positions)} corrections")


# phase reference symbol

# Spot values of P_k (units of pi/2) computed from the (i, n) table and h table
# of ODR-DabMod's phase reference generator, which is independent of the table
# typed in here.
ODR_DABMOD_SPOTS = {
    -768: 1, -737: 2, -736: 2, -700: 0, -513: 1, -400: 3, -300: 3, -200: 0, -129: 3,
    -97: 2, -33: 0, -1: 0, 1: 3, 2: 1, 32: 0, 33: 1, 100: 0, 128: 1, 129: 2, 225: 0,
    400: 1, 513: 3, 700: 1, 737: 1, 768: 1,
}
# (i, n) of the rows starting at 1, 97 and -768 in ODR-DabMod's table
ODR_DABMOD_ROWS = {1: (0, 3), 97: (1, 1), -768: (0, 1), -32: (3, 2), 737: (1, 1)}


def test_phase_reference_table():
    rows = phase_reference.MODE_I_ROWS
    covered = []
    for k_min, k_max, k_prime, i, n in rows:
        assert k_max - k_min == 31 and k_prime == k_min
        covered += list(range(k_min, k_max + 1))
    assert covered == list(range(-768, 0)) + list(range(1, 769))
    for row in phase_reference.H:
        assert row[:16] == row[16:]
    by_start = {row[0]: (row[3], row[4]) for row in rows}
    for k_min, expected in ODR_DABMOD_ROWS.items():
        assert by_start[k_min] == expected
    for k, expected in ODR_DABMOD_SPOTS.items():
        assert phase_reference.phase(k) == expected, k
    assert phase_reference.PHASES[0] == 3 and phase_reference.PHASES[768] == 1


# tap bank

# Tap sets of the late case as (origin strobe, swap strobe or 0), and its events
LATE_EFFECTS = [(2, 4), (3, 0), (4, 0), (5, 0), (15, 17), (16, 0), (32, 0), (49, 51)]
LATE_EVENTS = ["tap_late", "tap_length", "tap_late", "tap_late", "tap_late"]

def test_due_strobes():
    taps = 72
    values = np.arange(2 * taps).reshape(taps, 2)

    # on time: waits for its due strobe, not the one before
    bank = TapBank(taps)
    bank.push_due(4, False)
    assert bank.load(values, 2) == "wait"
    assert not bank.strobe(3)
    assert bank.strobe(4) and bank.swap_count == 1 and bank.armed and bank.valid

    # late: a set that completes at or after its due strobe is discarded
    bank.push_due(6, False)
    assert bank.load(values, 6) == "late"
    bank.push_due(7, False)
    for count in (7, 8, 9):
        assert not bank.strobe(count)
    assert bank.load(values, 9) == "late"
    bank.push_due(11, False)
    assert bank.load(values, 10) == "wait"

    # before the first swap a late set raises nothing
    fresh = TapBank(taps)
    fresh.push_due(3, False)
    assert fresh.load(values, 3) == "dropped"
    assert fresh.load(values, 3) == "dropped"

    # wrong length pops its own due entry
    fresh.push_due(5, False)
    fresh.push_due(6, False)
    assert fresh.load(values[:-1], 4) == "length"
    assert [due for due, _ in fresh.due] == [6]
    assert fresh.load(values, 4) == "wait"

    # queue of four drops the fifth
    queue = TapBank(taps)
    for due in range(5):
        queue.push_due(due, False)
    assert [due for due, _ in queue.due] == [0, 1, 2, 3]


@pytest.mark.parametrize("lanes", [2, 4])
def test_late_after_strobe_burst(lanes, capsys):
    taps = 24 * lanes
    values = np.arange(2 * taps).reshape(taps, 2)

    def armed_bank():
        bank = TapBank(taps)
        bank.strobe(1)
        bank.push_due(2, False)
        assert bank.load(values, 1) == "wait"
        assert bank.strobe(2)
        return bank

    # the set from symbol 2 arrives after nine strobes, eight after its due strobe 4
    bank = armed_bank()
    bank.strobe(3)
    bank.push_due(4, False)
    count = 3
    for _ in range(9):
        count = (count + 1) & 15
        assert not bank.strobe(count)
    assert bank.load(values + 1, count) == "late"
    for _ in range(16):
        count = (count + 1) & 15
        assert not bank.strobe(count)
    assert bank.swap_count == 1 and bank.waiting is None

    # every distance past the due strobe, up to 17 strobes
    for distance in range(18):
        bank = armed_bank()
        bank.push_due(3, False)
        for count in range(3, 3 + distance + 1):
            bank.strobe(count & 15)
        assert bank.load(values, (3 + distance) & 15) == "late", distance

    # due strobes pushed after the count passed them, at every 4-bit distance
    for passed in range(18):
        bank = armed_bank()
        bank.push_due((2 - passed) & 15, True)
        assert bank.load(values, 2) == "late", passed

    # one strobe early, and two early as across the null symbol
    for ahead in (1, 2):
        bank = armed_bank()
        bank.push_due(2 + ahead, False)
        assert bank.load(values + 1, 2) == "wait"
        swapped = [bank.strobe(count) for count in range(3, 3 + ahead)]
        assert swapped == [False] * (ahead - 1) + [True]

    # the late case: the set from symbol 5 is discarded after the burst, and the next one swaps
    repeater, writes = CASES["late"](lanes)
    repeater.run()
    effects = [(record["origin"], record["effect"]) for record in repeater.sets]
    assert effects == LATE_EFFECTS
    assert [kind for _, kind in repeater.events] == LATE_EVENTS
    burst = repeater.signal.strobe_index[6:15]
    assert list(np.diff(burst)) == [1] * 8
    assert repeater.sets[3]["arrival"] > burst[-1] > writes[0][0] > repeater.group_times[4][1]

    # the bursts of 15 and 16 strobes come during the readouts of the symbols at strobes 16
    # and 32, whose due strobes then lie two and one strobes ahead of the count in 4 bits
    strobes = repeater.signal.strobe_index
    for record, first, count in ((repeater.sets[5], 17, 15), (repeater.sets[6], 33, 16)):
        burst = strobes[first:first + count]
        assert list(np.diff(burst)) == [1] * (count - 1)
        readout = next(r for r in repeater.readouts if r["ordinal"] == record["origin"])
        assert readout["ready"] < burst[0] and burst[-1] < readout["end"]
        assert (record["origin"] + 2 - (first + count)) % 16 == 17 - count
        assert record["outcome"] == "late"
    report(capsys, f"late sets, LANES={lanes}: discarded at every distance past the due strobe, "
                   f"late case {effects}")


def test_null_across_frame_boundary():
    # symbols 75 and 76 of a frame, then the null, then the next frame's strobes 77 and 78
    taps = 72
    bank = TapBank(taps)
    bank.armed = True
    values = np.zeros((taps, 2), dtype=np.int64)
    bank.push_due((75 + 2) & 15, False)
    assert bank.load(values, 76 & 15) == "wait"
    bank.push_due((76 + 2) & 15, False)
    assert bank.waiting is not None
    assert bank.strobe(77 & 15)
    assert bank.load(values, 77 & 15) == "wait"
    assert not bank.strobe(77 & 15)
    assert bank.strobe(78 & 15) and bank.swap_count == 2


def test_late_case(capsys):
    repeater, _ = CASES["late"](3)
    repeater.run()
    effects = [(record["origin"], record["effect"]) for record in repeater.sets]
    assert effects == LATE_EFFECTS
    assert [kind for _, kind in repeater.events] == LATE_EVENTS
    report(capsys, f"late case: tap sets (origin, swap) {effects}")


# readout overrun

def test_overrun_hold(capsys):
    repeater, _ = CASES["overrun"](3)
    repeater.run()
    readout = repeater.readouts[1]
    assert readout["overrun"] is not None
    assert readout["i"][101] != 0 or readout["q"][101] != 0
    assert not readout["i"][102:].any() and not readout["q"][102:].any()
    assert [stream["kind"] for stream in repeater.streams] == [1, 4, 1, 2, 3]
    zero = [not stream["real"].any() and not stream["imag"].any() for stream in repeater.streams]
    assert zero == [True, True, True, False, False]
    assert [kind for _, kind in repeater.events] == ["readout_overrun", "readout_overrun", "carrier_order"]

    # the same case without the stalls is not overrun
    plain, _ = CASES["overrun"](3)
    plain.holds = {}
    plain.run()
    assert plain.readouts[1]["i"][101:].any()
    assert [stream["kind"] for stream in plain.streams] == [3, 3, 3, 2, 3]
    lead = readout["overrun"] - readout["ready"]
    report(capsys, f"overrun: writer overtakes {lead} rx samples into the stall, streams (class) 1, 4, 1, 2, 3")


def test_pending_symbol_overwritten(capsys):
    from model.canceller import GUARD_KEPT, RING
    from model.make_cases import PENDING_STALL
    repeater, _ = CASES["overrun"](4)
    repeater.run()
    capture = repeater.block.capture
    readout = repeater.readouts[4]
    assert readout["overrun"] is None
    first = readout["kept"] + GUARD_KEPT
    older = (readout["i"] == capture.kept_i[first:first + 2048]) & (readout["q"] == capture.kept_q[first:first + 2048])
    newer = (readout["i"] == capture.kept_i[first + RING:first + RING + 2048])
    newer &= readout["q"] == capture.kept_q[first + RING:first + RING + 2048]
    count = int(np.argmin(newer))
    assert 100 < count < 1000
    assert newer[:count].all() and older[count:].all()

    # the valid tag makes a phase reference symbol of the mixed readout, which ends the hold
    assert [stream["kind"] for stream in repeater.streams][-2:] == [2, 3]

    # a stall that puts a read next to the write of its word is refused
    meeting, _ = CASES["overrun"](4)
    meeting.holds = {**meeting.holds, 3: (100, 6400)}
    with pytest.raises(RuntimeError, match="meets the writer"):
        meeting.run()
    report(capsys, f"pending symbol: after a stall of {PENDING_STALL} rx samples its readout starts with "
                   f"{count} samples of the next symbol, tag valid")


def test_short_symbol_then_tracking(capsys):
    from model.make_cases import SHORT_REFERENCE, short_reference
    repeater, _ = CASES["overrun"](4)
    repeater.run()
    shape = [(stream["kind"], len(stream["real"])) for stream in repeater.streams]
    assert shape == [(1, ACTIVE), (4, ACTIVE), (1, ACTIVE), (2, SHORT_REFERENCE), (3, ACTIVE)]

    # Give the data symbol the words from before the short symbol, as if its writes came late
    stale, _ = CASES["overrun"](4)
    saved = {}

    def late_writes(number, beats):
        processor = stale.block.carriers
        rows = slice(0, SHORT_REFERENCE)
        if number == 4:
            saved["rows"] = (processor.reference[rows].copy(), processor.previous[rows].copy(),
                             processor.previous_phase[rows].copy())
        if number == 5:
            processor.reference[rows], processor.previous[rows], processor.previous_phase[rows] = saved["rows"]
        return short_reference(number, beats)

    stale.carrier_hook = late_writes
    stale.run()
    fresh = repeater.streams[4]
    late = stale.streams[4]
    differs = [(fresh["real"][n], fresh["imag"][n]) != (late["real"][n], late["imag"][n]) for n in range(ACTIVE)]
    assert any(differs[:SHORT_REFERENCE]) and not any(differs[SHORT_REFERENCE:])
    report(capsys, f"short symbol: {sum(differs)} of the first {SHORT_REFERENCE} corrections of the data "
                   "symbol behind it change when its writes are late")


def test_schedule_guard():
    from model.repeater import Repeater
    signal = DabSignal(["null", "reference", "data", "data"], seed=12)
    meeting = int(signal.strobe_index[1]) + 40
    with pytest.raises(RuntimeError, match="meets the carriers"):
        Repeater(signal, writes=[(meeting, 0x00, 0x10)]).run()


# committed cases

def committed_lanes():
    with open(os.path.join(ROOT, "tests", "cases", "short", "tap_sets.hex")) as handle:
        words = [line for line in handle if not line.startswith("//")]
    return int(words[0], 16) // 24


def test_cases_are_current(tmp_path, capsys):
    began = time.time()
    lanes = committed_lanes()
    for name, build in CASES.items():
        repeater, writes = build(lanes)
        repeater.run()
        write_case(str(tmp_path / name), repeater, writes)
        committed = os.path.join(ROOT, "tests", "cases", name)
        files = sorted(os.listdir(tmp_path / name))
        match, mismatch, errors = filecmp.cmpfiles(committed, str(tmp_path / name), files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ from model/make_cases.py"
    report(capsys, f"cases: tests/cases matches the generator at LANES={lanes} ({time.time() - began:.1f} s)")


# closed loop

def closed_loop(step, frames=3, lanes=4):
    from model.repeater import Repeater
    signal = DabSignal(frame_layout(frames), seed=21)
    repeater = Repeater(signal, lanes, leak=EchoPath(), writes=[(100, 0x00, step)]).run()
    received = np.array(repeater.rx_i) + 1j * np.array(repeater.rx_q)
    cancelled = np.array(repeater.tx_i) + 1j * np.array(repeater.tx_q)
    main = signal.main_i + 1j * signal.main_q
    results = []
    for frame in range(frames):
        window = slice(frame * FRAME, (frame + 1) * FRAME)
        echo = np.sum(np.abs(received[window] - main[window]) ** 2)
        residual = cancelled[window] - main[window]
        offset = residual.mean()
        total = 10 * np.log10(echo / np.sum(np.abs(residual) ** 2))
        carriers = 10 * np.log10(echo / np.sum(np.abs(residual - offset) ** 2))
        results.append((carriers, total, offset))
    effects = [(record["origin"], record["effect"]) for record in repeater.sets]
    return step, results, effects


def test_closed_loop_echo(capsys):
    began = time.time()
    report(capsys, "closed loop: 3 frames from reset at each step, echo path of REPEATER_ECHO")
    with ProcessPoolExecutor(max_workers=4) as pool:
        outcomes = list(pool.map(closed_loop, range(5)))
    for step, results, effects in outcomes:
        carriers = ", ".join(f"{value:.1f}" for value, _, _ in results)
        total = ", ".join(f"{value:.1f}" for _, value, _ in results)
        offset = results[-1][2]
        report(capsys, f"  step {step}: cancellation per frame {carriers} dB without the DC offset, "
                       f"{total} dB with it (offset {offset.real:+.1f}{offset.imag:+.1f}j LSB)")

        # every set swaps two strobes after its symbol, across the null too
        assert all(effect == origin + 2 for origin, effect in effects)
        assert (75, 77) in effects and (76, 78) in effects and (151, 153) in effects

        # cancelled after the first frame and stays so
        converged = [carriers for carriers, _, _ in results[1:]]
        assert min(converged) > 12.0
        assert converged[-1] > converged[0] - 1.0
    report(capsys, f"closed loop: {time.time() - began:.0f} s")
