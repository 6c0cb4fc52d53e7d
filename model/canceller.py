# Canceller block model

from collections import deque

import numpy as np

from model.phase_reference import BINS, PHASES

TAPS_PER_LANE = 24
RING = 2560
SYMBOL_KEPT = 2552
GUARD_KEPT = 504
READOUT_BEATS = 2048
ACTIVE = 1536
DUE_DEPTH = 4
CYCLES_PER_SAMPLE = 117.5 / 4.096
WRITER_MARGIN = 3
TAG_DEPTH = 2
CONTROL_RESET = 0x02

# Parts of a sample clamped by sat12 at the subtract
CLAMP_I = 1
CLAMP_Q = 2


def saturate(value, low, high):
    return low if value < low else high if value > high else value


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def cancel(received, estimate):
    """c = sat12(rne(8 r - S, 3)) for one component."""
    return saturate(round_half_even(8 * received - estimate, 3), -2048, 2047)


def broadcast(cancelled):
    return min((cancelled + 2) >> 2, 511)


def term(tap, operand):
    """Lane term of one complex tap (Hr, Hi) and operand (Xr, Xi)."""
    hr, hi = tap
    xr, xi = operand
    return ((hr * xr) >> 6) - ((hi * xi) >> 6), ((hr * xi) >> 6) + ((hi * xr) >> 6)


def control_fields(value):
    return min(value & 15, 4), (value >> 4) & 1


class TapBank:
    """Active and shadow tap sets, loader, due queue and swap."""

    def __init__(self, taps):
        self.taps = taps
        self.reset()

    def reset(self):
        self.active = np.zeros((self.taps, 2), dtype=np.int64)
        self.valid = False
        self.bank = 0
        self.swap_count = 0
        self.armed = False
        self.due = deque()
        self.waiting = None
        self.tables = None

    def in_use(self):
        if self.valid:
            return self.active.copy()
        return np.zeros((self.taps, 2), dtype=np.int64)

    def push_due(self, due, reached):
        """Queue a due strobe as [due, reached].

        reached tells whether the due strobe has been counted since the symbol completed,
        however many strobes ago, as the symbol's mark does in the block.
        """
        if len(self.due) < DUE_DEPTH:
            self.due.append([due & 15, bool(reached)])

    def load(self, values, strobe_count):
        """Take a complete tap set (tlast seen); returns 'wait', 'late', 'length' or 'dropped'."""
        head = self.due.popleft() if self.due else None
        if len(values) != self.taps:
            return "length"
        if head is None or head[1] or head[0] == strobe_count:
            return "late" if self.armed else "dropped"
        self.waiting = (np.array(values, dtype=np.int64).reshape(self.taps, 2), head[0])
        return "wait"

    def strobe(self, strobe_count):
        """Swap check at an accepted strobe; True when the set swaps in."""
        # mark the entries due at this strobe
        for entry in self.due:
            if entry[0] == strobe_count:
                entry[1] = True

        if self.waiting is None or self.waiting[1] != strobe_count:
            return False
        self.active = self.waiting[0]
        self.waiting = None
        self.valid = True
        self.bank ^= 1
        self.swap_count = (self.swap_count + 1) & 0xFFFF
        self.armed = True
        self.tables = term_tables(self.active)
        return True


def term_tables(taps):
    """Lane terms of every tap for every 10-bit operand, split by the operand component."""
    operand = np.arange(-512, 512, dtype=np.int64)[:, None]
    real, imag = taps[:, 0][None, :], taps[:, 1][None, :]
    from_real = np.stack([(real * operand) >> 6, (imag * operand) >> 6], axis=2)
    from_imag = np.stack([-((imag * operand) >> 6), (real * operand) >> 6], axis=2)
    return from_real, from_imag


class SamplePath:
    """Subtract, broadcast operand and transposed FIR walk, one rx sample at a time."""

    def __init__(self, bank):
        self.bank = bank
        self.reset()

    def reset(self):
        self.partial = np.zeros((self.bank.taps, 2), dtype=np.int64)
        self.strobe_count = 0
        self.strobes = 0
        self.accepted = 0
        self.clamps = []

    def run(self, main_i, main_q, strobes, leak=None):
        """Run a chunk. leak is the front end's echo of c, or None for rx = main.

        Returns rx_i, rx_q, c_i, c_q (lists) and the local indices of swaps. The parts
        that sat12 clamped in each sample (CLAMP_I, CLAMP_Q) are left in self.clamps.
        """
        taps = self.bank.taps
        length = len(main_i)

        # Row k holds the partial sum that becomes S of local sample k. A walk adds
        # tap t's term to row n + 1 + t, which is the shift register seen from the
        # outputs, so a swap still leaves the old set's sums in flight.
        pending = np.zeros((length + taps + 1, 2), dtype=np.int64)
        pending[:taps] = self.partial
        rx_i, rx_q, c_i, c_q = [], [], [], []
        clamps = self.clamps = []
        swaps = []
        tables = self.bank.tables if self.bank.valid else None
        if leak is not None:
            history_i, history_q = leak.history_i, leak.history_q
            paths = leak.paths
            origin = leak.origin + self.accepted

        for index in range(length):
            # front end
            if leak is None:
                received_i, received_q = main_i[index], main_q[index]
            else:
                echo_i = echo_q = 0
                now = origin + index
                for delay, coefficient_i, coefficient_q in paths:
                    past_i = history_i[now - delay]
                    past_q = history_q[now - delay]
                    echo_i += coefficient_i * past_i - coefficient_q * past_q
                    echo_q += coefficient_i * past_q + coefficient_q * past_i
                received_i = main_i[index] + ((echo_i + 2048) >> 12)
                received_q = main_q[index] + ((echo_q + 2048) >> 12)
                received_i = -2048 if received_i < -2048 else 2047 if received_i > 2047 else received_i
                received_q = -2048 if received_q < -2048 else 2047 if received_q > 2047 else received_q
            rx_i.append(received_i)
            rx_q.append(received_q)

            # subtract, rounding half to even
            estimate_i, estimate_q = pending[index].tolist()
            value = 8 * received_i - estimate_i
            out_i = value >> 3
            if (value & 7) > 4 or ((value & 7) == 4 and out_i & 1):
                out_i += 1
            value = 8 * received_q - estimate_q
            out_q = value >> 3
            if (value & 7) > 4 or ((value & 7) == 4 and out_q & 1):
                out_q += 1

            # saturate, noting the clamped parts
            parts = 0
            if not -2048 <= out_i <= 2047:
                parts |= CLAMP_I
                out_i = -2048 if out_i < -2048 else 2047
            if not -2048 <= out_q <= 2047:
                parts |= CLAMP_Q
                out_q = -2048 if out_q < -2048 else 2047
            clamps.append(parts)
            c_i.append(out_i)
            c_q.append(out_q)
            if leak is not None:
                history_i.append(out_i)
                history_q.append(out_q)

            # strobe and swap
            if strobes[index]:
                self.strobe_count = (self.strobe_count + 1) & 15
                self.strobes += 1
                if self.bank.strobe(self.strobe_count):
                    tables = self.bank.tables
                    swaps.append(index)

            # walk
            if tables is not None:
                window = pending[index + 1:index + 1 + taps]
                operand_i = (out_i + 2) >> 2
                operand_q = (out_q + 2) >> 2
                window += tables[0][(511 if operand_i > 511 else operand_i) + 512]
                window += tables[1][(511 if operand_q > 511 else operand_q) + 512]

        self.partial = pending[length:length + taps].copy()
        self.accepted += length
        return rx_i, rx_q, c_i, c_q, swaps


def half_band(samples, history):
    """y = -c[n] + 9c[n-2] + 16c[n-3] + 9c[n-4] - c[n-6], d = sat12((y + 16) >> 5)."""
    extended = np.concatenate([history, samples])
    size = len(samples)
    y = (-extended[6:6 + size] + 9 * extended[4:4 + size] + 16 * extended[3:3 + size]
         + 9 * extended[2:2 + size] - extended[0:size])
    return np.clip((y + 16) >> 5, -2048, 2047), extended[-6:]


class Capture:
    """Half-band decimator, 2,560-sample ring and symbol bookkeeping.

    Every kept sample is kept in a growing store so that a readout can be
    taken later from the model's event queue. Ring position = kept index mod 2560.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.history_i = np.zeros(6, dtype=np.int64)
        self.history_q = np.zeros(6, dtype=np.int64)
        self.keep_previous = True
        self.kept_i = np.zeros(1 << 16, dtype=np.int64)
        self.kept_q = np.zeros(1 << 16, dtype=np.int64)
        self.kept_rx = np.zeros(1 << 16, dtype=np.int64)
        self.kept = 0
        self.open = None
        self.waiting = []

    def _grow(self, needed):
        size = len(self.kept_i)
        while size < needed:
            size *= 2
        if size != len(self.kept_i):
            for name in ("kept_i", "kept_q", "kept_rx"):
                array = getattr(self, name)
                grown = np.zeros(size, dtype=np.int64)
                grown[:len(array)] = array
                setattr(self, name, grown)

    def run(self, c_i, c_q, strobes, references, counts, base, ordinals):
        """Capture a chunk of cancelled samples; returns symbols whose last word is now written."""
        filtered_i, self.history_i = half_band(np.asarray(c_i, dtype=np.int64), self.history_i)
        filtered_q, self.history_q = half_band(np.asarray(c_q, dtype=np.int64), self.history_q)

        # decimation
        keep = np.zeros(len(c_i), dtype=bool)
        state = self.keep_previous
        for index in range(len(c_i)):
            state = True if strobes[index] else not state
            keep[index] = state
        self.keep_previous = state
        chosen = np.flatnonzero(keep)
        first = self.kept
        self._grow(first + len(chosen))
        self.kept_i[first:first + len(chosen)] = filtered_i[chosen]
        self.kept_q[first:first + len(chosen)] = filtered_q[chosen]
        self.kept_rx[first:first + len(chosen)] = chosen + base
        self.kept = first + len(chosen)

        # symbols opened by kept strobes
        for offset, index in enumerate(chosen):
            kept_index = first + offset
            if self.open is not None and kept_index >= self.open["start"] + SYMBOL_KEPT:
                self._close()
            if strobes[index]:
                self.open = {"start": kept_index, "reference": bool(references[index]),
                             "strobe": int(counts[index]), "ordinal": int(ordinals[index])}
        if self.open is not None and self.kept >= self.open["start"] + SYMBOL_KEPT:
            self._close()

        # readout may start once the word of the last sample is written
        ready = []
        still = []
        for symbol in self.waiting:
            if symbol["word_written"] < self.kept:
                symbol["ready"] = int(self.kept_rx[symbol["word_written"]]) + 2
                ready.append(symbol)
            else:
                still.append(symbol)
        self.waiting = still
        return ready

    def _close(self):
        last = self.open["start"] + SYMBOL_KEPT - 1
        self.open["word_written"] = last + 4 - last % 5
        self.waiting.append(self.open)
        self.open = None

    def readout(self, symbol, held=None, release=None, begin=None):
        """The 2,048 beats of a symbol, I and Q arrays, and the rx index of an overrun or None.

        held is the number of beats transferred before the bench stalls, release the
        rx index at which it resumes. Every beat after the held one is zero once the
        writer overwrites its word before the release.

        begin is the rx index at which the first beat is read, one beat a cycle. A beat
        whose ring word the writer has filled again by then carries the newer sample,
        as a pending symbol does after a long stall. A read that comes within
        WRITER_MARGIN samples of the write of its word is refused, because the order
        of the two then rests on cycles that the model does not keep.
        """
        start = symbol["start"] + GUARD_KEPT
        data_i = self.kept_i[start:start + READOUT_BEATS].copy()
        data_q = self.kept_q[start:start + READOUT_BEATS].copy()
        overrun = None
        if held is not None:
            position = start + held + 1
            rewrite = position + 4 - position % 5 + RING
            if rewrite >= self.kept:
                raise RuntimeError("capture has not reached the overrun point yet")
            if self.kept_rx[rewrite] < release:
                overrun = int(self.kept_rx[rewrite])
                data_i[held + 1:] = 0
                data_q[held + 1:] = 0

        # Take the newer samples of words written again before their read
        if begin is not None:
            for beat in range(held + 1 if overrun is not None else READOUT_BEATS):
                if held is not None and beat > held:
                    read_at = release + (beat - held) / CYCLES_PER_SAMPLE
                else:
                    read_at = begin + beat / CYCLES_PER_SAMPLE
                newer = start + beat + RING
                while newer - newer % 5 + 4 < self.kept:
                    written_at = self.kept_rx[newer - newer % 5 + 4]
                    if abs(written_at - read_at) < WRITER_MARGIN:
                        raise RuntimeError(f"readout beat {beat} meets the writer at rx {written_at}")
                    if written_at > read_at:
                        break
                    data_i[beat] = self.kept_i[newer]
                    data_q[beat] = self.kept_q[newer]
                    newer += RING
        return data_i, data_q, overrun


def quarter(real, imag, turns):
    """Multiply by (-j)^turns, exact."""
    turns = np.asarray(turns) % 4
    out_r = np.select([turns == 0, turns == 1, turns == 2], [real, imag, -real], -imag)
    out_i = np.select([turns == 0, turns == 1, turns == 2], [imag, -real, -imag], real)
    return out_r, out_i


def rotate(real, imag, phi):
    """rot(Y, phi) = sat511(Y * exp(-j phi pi/4))."""
    phi = np.asarray(phi) % 8
    u_r, u_i = quarter(real, imag, phi >> 1)
    odd = (phi & 1) == 1
    v_r = np.where(odd, ((u_r + u_i) * 181 + 128) >> 8, u_r)
    v_i = np.where(odd, ((u_i - u_r) * 181 + 128) >> 8, u_i)
    return np.clip(v_r, -511, 511), np.clip(v_i, -511, 511)


def correction(real, imag, step):
    """D(T) = sat511((T + half) >> step), round half up."""
    half = (1 << (step - 1)) if step > 0 else 0
    return np.clip((real + half) >> step, -511, 511), np.clip((imag + half) >> step, -511, 511)


def decision(dr, di):
    return np.where(dr >= 0, np.where(di >= 0, 1, 7), np.where(di >= 0, 3, 5))


def alignment(t_r, t_i, e_r, e_i):
    """Quarter turns q so that T * j^q is nearest to E."""
    g_r = t_r * e_r + t_i * e_i
    g_i = t_i * e_r - t_r * e_i
    return np.where(np.abs(g_r) >= np.abs(g_i), np.where(g_r >= 0, 0, 2), np.where(g_i > 0, 3, 1))


class CarrierProcessor:
    """Tag queue, symbol classes, reference and previous memories, estimate stream."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.tags = deque()
        self.referenced = False
        self.hold = False
        self.reference = np.zeros((ACTIVE, 2), dtype=np.int64)
        self.previous = np.zeros((ACTIVE, 2), dtype=np.int64)
        self.previous_phase = np.zeros(ACTIVE, dtype=np.int64)
        self.symbol = None

    def push_tag(self, valid, reference, strobe):
        if len(self.tags) < TAG_DEPTH:
            self.tags.append((bool(valid), bool(reference), strobe & 15))

    def process(self, beats, control):
        """Take carrier beats (bin, I, Q, last); returns finished estimate streams and order errors.

        A stream is a dict with the due strobe, its beats (I, Q, last) and the symbol class.
        Every symbol reads what the symbols before it wrote, also right behind a symbol cut
        short by tlast, because the block holds carrier_tready low for 7 cycles after a tlast
        beat until those writes have landed.
        """
        streams = []
        order_errors = 0
        for bin_index, real, imag, last in beats:
            if bin_index == 0 or 769 <= bin_index <= 1279:
                continue
            if self.symbol is None:
                self._start(control)
            symbol = self.symbol
            position = len(symbol["real"])
            if bin_index != BINS[position]:
                order_errors += 1
            symbol["real"].append(real)
            symbol["imag"].append(imag)
            if position == ACTIVE - 1 and not last:
                order_errors += 1
            if last and position != ACTIVE - 1:
                order_errors += 1
            if last or position == ACTIVE - 1:
                stream = self._finish()
                if stream is not None:
                    streams.append(stream)
        return streams, order_errors

    def _start(self, control):
        step, freeze = control_fields(control)

        # drop a group that finds no tag
        if not self.tags:
            self.hold = True
            self.symbol = {"kind": 0, "strobe": 0, "step": step, "freeze": freeze,
                           "streaming": False, "real": [], "imag": []}
            return

        valid, reference, strobe = self.tags.popleft()
        if not valid:
            kind = 1
            self.hold = True
        elif reference:
            kind = 2
            self.hold = False
        elif not self.referenced:
            kind = 5
        elif self.hold:
            kind = 4
        else:
            kind = 3
        streaming = self.referenced and kind != 5
        self.symbol = {"kind": kind, "strobe": strobe, "step": step, "freeze": freeze,
                       "streaming": streaming, "real": [], "imag": []}

    def _finish(self):
        symbol = self.symbol
        self.symbol = None
        y_r = np.array(symbol["real"], dtype=np.int64)
        y_i = np.array(symbol["imag"], dtype=np.int64)
        count = len(y_r)
        positions = np.arange(count)
        kind, step, freeze = symbol["kind"], symbol["step"], symbol["freeze"]
        out_r = np.zeros(count, dtype=np.int64)
        out_i = np.zeros(count, dtype=np.int64)

        if kind == 2:
            turns = PHASES[:count]
            t_r, t_i = quarter(y_r, y_i, turns)
            t_r, t_i = np.clip(t_r, -511, 511), np.clip(t_i, -511, 511)
            self.previous_phase[positions] = (2 * turns) % 8
            self.previous[positions, 0] = y_r >> 1
            self.previous[positions, 1] = y_i >> 1
            if not freeze:
                self.reference[positions, 0] = t_r
                self.reference[positions, 1] = t_i
                out_r, out_i = correction(t_r, t_i, step)
                if count == ACTIVE:
                    referenced_after = True
                else:
                    referenced_after = self.referenced
            else:
                referenced_after = self.referenced
        elif kind == 3:
            p_r, p_i = self.previous[positions, 0], self.previous[positions, 1]
            dr = y_r * p_r + y_i * p_i
            di = y_i * p_r - y_r * p_i
            phi = (self.previous_phase[positions] + decision(dr, di)) % 8
            t_r, t_i = rotate(y_r, y_i, phi)
            e_r, e_i = self.reference[positions, 0], self.reference[positions, 1]
            q = alignment(t_r, t_i, e_r, e_i)
            t_r, t_i = quarter(t_r, t_i, (4 - q) % 4)
            self.previous_phase[positions] = (phi - 2 * q) % 8
            self.previous[positions, 0] = y_r >> 1
            self.previous[positions, 1] = y_i >> 1
            if not freeze:
                self.reference[positions, 0] = t_r
                self.reference[positions, 1] = t_i
                out_r, out_i = correction(t_r, t_i, step)

        if kind == 2:
            self.referenced = referenced_after
        if not symbol["streaming"]:
            return None
        last = np.zeros(count, dtype=bool)
        last[-1] = True
        return {"due": (symbol["strobe"] + 2) & 15, "strobe": symbol["strobe"], "kind": kind,
                "real": out_r, "imag": out_i, "last": last}


class Block:
    """The whole clk domain plus the CONTROL register as seen from clk."""

    def __init__(self, lanes=4):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES must be 2..4")
        self.lanes = lanes
        self.taps = TAPS_PER_LANE * lanes
        self.bank = TapBank(self.taps)
        self.path = SamplePath(self.bank)
        self.capture = Capture()
        self.carriers = CarrierProcessor()
        self.control = CONTROL_RESET

    def write(self, offset, value):
        if offset == 0x00:
            self.control = value & 0x1F
