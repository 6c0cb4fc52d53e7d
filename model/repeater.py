# Closed loop of front end, block and neighbour

import heapq

import numpy as np

from model import neighbour
from model.canceller import CYCLES_PER_SAMPLE, READOUT_BEATS, Block

# rx samples that the bench needs for each transaction at 28 cycles a sample
READOUT_SAMPLES = 80
CARRIER_SAMPLES = 150
TAP_START = 1500
LATE_START = 300
HOLD_START = 4
CONTROL_OFFSET = 0x00


class Repeater:
    """Runs the block sample by sample with the front end's echo and the neighbour.

    holds: readout index -> (beats transferred, rx samples held) of the bench's stall.
    lags: readouts whose carrier group is sent only after the next readout has ended.
    late: estimate stream -> further strobes after its due strobe before its tap set is sent.
    short_sets: estimate streams whose tap set is sent one tap short.
    set_hook: replaces the neighbour's taps of a stream, for directed values.
    last_ordinal: tap sets due after this strobe ordinal are not sent.
    """

    def __init__(self, signal, lanes=4, leak=None, writes=(), holds=None, lags=(), late=(),
                 short_sets=(), carrier_hook=None, set_hook=None, last_ordinal=None):
        self.signal = signal
        self.block = Block(lanes)
        self.leak = leak
        self.writes = sorted(writes)
        self.holds = holds or {}
        self.lags = set(lags)
        self.late = dict(late)
        self.short_sets = set(short_sets)
        self.carrier_hook = carrier_hook
        self.set_hook = set_hook
        self.last_ordinal = len(signal.strobe_index) if last_ordinal is None else last_ordinal

        self.rx_i, self.rx_q, self.tx_i, self.tx_q = [], [], [], []
        self.clamps = []
        self.readouts = []
        self.groups = []
        self.streams = []
        self.sets = []
        self.swaps = []
        self.events = []
        self.taps_during = {}
        self.group_times = []

        self.queue = []
        self.sequence = 0
        self.readout_busy = None
        self.pending = None
        self.lagging = None
        self.waiting_set = None
        self.blocked = []

    def schedule(self, index, kind, payload=None):
        heapq.heappush(self.queue, (index, self.sequence, kind, payload))
        self.sequence += 1

    def run(self):
        block = self.block
        signal = self.signal
        total = len(signal.main_i)
        for index, offset, value in self.writes:
            self.schedule(index, "write", (offset, value))
        bounds = [0] + [int(s) for s in signal.strobe_index if s > 0] + [total]
        ordinals = np.cumsum(signal.strobes)
        counts = ordinals & 15
        main_i = signal.main_i.tolist()
        main_q = signal.main_q.tolist()
        strobes = signal.strobes.tolist()

        for start, end in zip(bounds[:-1], bounds[1:]):
            # samples
            rx_i, rx_q, c_i, c_q, swaps = block.path.run(
                main_i[start:end], main_q[start:end], strobes[start:end], self.leak)
            self.rx_i += rx_i
            self.rx_q += rx_q
            self.tx_i += c_i
            self.tx_q += c_q
            self.clamps += block.path.clamps
            ordinal = int(ordinals[start])
            self.taps_during[ordinal] = block.bank.in_use()
            for local in swaps:
                self.swaps.append((start + local, ordinal))
                if self.waiting_set is not None:
                    self.waiting_set["effect"] = ordinal
                    self.waiting_set = None
                for record in self.blocked:
                    self.schedule(start + local + 4, "taps", record)
                self.blocked = []

            # capture
            for symbol in block.capture.run(c_i, c_q, strobes[start:end],
                                            signal.references[start:end], counts[start:end],
                                            start, ordinals[start:end]):
                self.schedule(symbol["ready"], "ready", symbol)

            # transactions up to the next strobe
            last = end if end < total else float("inf")
            while self.queue and self.queue[0][0] <= last:
                index, _, kind, payload = heapq.heappop(self.queue)
                getattr(self, "_" + kind)(index, payload)
        self.check_schedule()
        return self

    def _write(self, index, payload):
        self.block.write(*payload)

    def _ready(self, index, symbol):
        if self.readout_busy is not None:
            self.pending = symbol
            return
        self._start_readout(index, symbol)

    def _start_readout(self, index, symbol, begin=None):
        number = len(self.readouts)
        held = release = None
        end = index + READOUT_SAMPLES
        if number in self.holds:
            held, stall = self.holds[number]
            release = index + HOLD_START + stall
            end = release + READOUT_SAMPLES
        self.readout_busy = symbol
        begin = index if begin is None else begin
        self.schedule(end, "readout_end", (number, symbol, index, held, release, begin))

    def _readout_end(self, index, payload):
        number, symbol, start, held, release, begin = payload
        capture = self.block.capture
        data_i, data_q, overrun = capture.readout(symbol, held, release, begin)
        if overrun is not None:
            self.events.append((overrun, "readout_overrun"))
        self.readouts.append({"i": data_i, "q": data_q, "ordinal": symbol["ordinal"],
                              "kept": symbol["start"], "ready": start, "end": index, "overrun": overrun})
        self.block.carriers.push_tag(overrun is None, symbol["reference"], symbol["strobe"])
        self.readout_busy = None
        if number in self.lags:
            self.lagging = number
        else:
            if self.lagging is not None:
                self.schedule(index, "carriers", self.lagging)
                self.lagging = None
            self.schedule(index, "carriers", number)
        if self.pending is not None:
            symbol, self.pending = self.pending, None
            if held is None:
                finish = begin + READOUT_BEATS / CYCLES_PER_SAMPLE
            else:
                finish = release + (READOUT_BEATS - held) / CYCLES_PER_SAMPLE
            self._start_readout(index, symbol, finish)

    def _carriers(self, index, number):
        readout = self.readouts[number]
        beats = neighbour.forward(readout["i"], readout["q"])
        if self.carrier_hook is not None:
            beats = self.carrier_hook(number, beats)
        self.groups.append(beats)
        self.group_times.append((readout["ready"], index))
        block = self.block
        streams, errors = block.carriers.process(beats, block.control)
        for _ in range(errors):
            self.events.append((index, "carrier_order"))
        for stream in streams:
            self._stream(index, readout, stream)

    def _stream(self, index, readout, stream):
        block = self.block
        number = len(self.streams)
        origin = readout["ordinal"]
        block.bank.push_due(stream["due"], block.path.strobes >= origin + 2)
        stream["origin"] = origin
        self.streams.append(stream)
        if origin + 2 > self.last_ordinal:
            return
        values = neighbour.inverse(stream["real"], stream["imag"], self.taps_during[origin])
        if self.set_hook is not None:
            values = self.set_hook(number, values)
        if number in self.short_sets:
            values = values[:-1]
        start = readout["ready"] + TAP_START
        if number in self.late:
            start = int(self.signal.strobe_index[origin + 1 + self.late[number]]) + LATE_START
        record = {"values": values, "stream": number, "start": start, "effect": 0,
                  "origin": origin, "outcome": None}
        self.sets.append(record)
        arrival = max(start, index + CARRIER_SAMPLES)
        self.schedule(arrival, "taps", record)

    def _taps(self, index, record):
        bank = self.block.bank
        if bank.waiting is not None:
            self.blocked.append(record)
            return
        record["arrival"] = index
        outcome = bank.load(record["values"], self.block.path.strobe_count)
        record["outcome"] = outcome
        if outcome == "wait":
            self.waiting_set = record
        elif outcome in ("late", "length"):
            self.events.append((index, "tap_" + outcome))

    def check_schedule(self):
        """Hold the transactions clear of the strobes and the CONTROL writes clear of the carriers."""
        strobes = self.signal.strobe_index
        for record in self.sets:
            arrival = record.get("arrival", record["start"])
            if record["stream"] in self.late:
                due = strobes[record["origin"] + 1]
                if arrival <= due:
                    raise RuntimeError(f"late set {record['stream']} is not late")
                continue
            near = strobes[(strobes >= arrival - 4) & (strobes <= arrival + 400)]
            if len(near) and not any(arrival - 4 == s for s, _ in self.swaps):
                raise RuntimeError(f"tap set {record['stream']} completes next to a strobe")
        for index, offset, value in self.writes:
            if offset != CONTROL_OFFSET:
                continue
            for ready, processed in self.group_times:
                if ready - 10 <= index <= processed + CARRIER_SAMPLES + 600:
                    raise RuntimeError(f"CONTROL write at {index} meets the carriers of readout {ready}")
