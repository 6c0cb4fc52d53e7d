# DAB mode I test signal and repeater echo

import numpy as np

from model.phase_reference import CARRIERS, PHASES

USEFUL = 2048
GUARD = 504
NULL = 2656
RATE_FACTOR = 2
SYMBOL_SAMPLES = (USEFUL + GUARD) * RATE_FACTOR
NULL_SAMPLES = NULL * RATE_FACTOR
FRAME_SYMBOLS = 76

# Each carrier has this amplitude at 2.048 MS/s, so the signal has an rms of
# 313 LSB and about 16 dB of headroom in 12 bits.
CARRIER_LEVEL = 8.0

# delay in 4.096 MS/s samples and complex gain of each leakage path
REPEATER_ECHO = ((9, 0.20 + 0.08j), (10, -0.10 + 0.06j), (11, 0.04 - 0.05j), (30, 0.03 + 0.04j))


def frame_layout(frames):
    return (["null", "reference"] + ["data"] * (FRAME_SYMBOLS - 1)) * frames


def quantize(values):
    """Round half up and saturate to 12 bits."""
    real = np.clip(np.floor(values.real + 0.5), -2048, 2047).astype(np.int64)
    imag = np.clip(np.floor(values.imag + 0.5), -2048, 2047).astype(np.int64)
    return real, imag


def baseband(carriers):
    """One symbol at 2.048 MS/s, guard interval first, from its 1,536 carrier values."""
    spectrum = np.zeros(USEFUL, dtype=complex)
    spectrum[CARRIERS % USEFUL] = carriers
    useful = np.fft.ifft(spectrum) * USEFUL * CARRIER_LEVEL
    return np.concatenate([useful[-GUARD:], useful])


def upsample(symbol):
    """Interpolate a cyclic-prefixed symbol 2:1 by zero padding its spectrum."""
    useful = symbol[GUARD:]
    spectrum = np.fft.fft(useful)
    wide = np.zeros(USEFUL * RATE_FACTOR, dtype=complex)
    half = USEFUL // 2
    wide[:half] = spectrum[:half]
    wide[-half:] = spectrum[half:]
    interpolated = np.fft.ifft(wide) * RATE_FACTOR
    return np.concatenate([interpolated[-GUARD * RATE_FACTOR:], interpolated])


class DabSignal:
    """Main signal as received by the repeater: 12-bit I/Q at 4.096 MS/s with strobe flags.

    last keeps only that many samples of the last symbol, which then never completes.
    """

    def __init__(self, layout, seed=1, tail=16, last=None):
        rng = np.random.default_rng(seed)
        pieces_i, pieces_q, strobes, references = [], [], [], []
        previous = None
        for kind in layout:
            if kind == "null":
                size = NULL_SAMPLES
                real = np.zeros(size, dtype=np.int64)
                imag = np.zeros(size, dtype=np.int64)
            else:
                if kind == "reference":
                    carriers = np.exp(0.5j * np.pi * PHASES)
                else:
                    steps = 2 * rng.integers(0, 4, size=len(CARRIERS)) + 1
                    carriers = previous * np.exp(0.25j * np.pi * steps)
                previous = carriers
                real, imag = quantize(upsample(baseband(carriers)))
                size = SYMBOL_SAMPLES
            flags = np.zeros(size, dtype=bool)
            reference = np.zeros(size, dtype=bool)
            if kind != "null":
                flags[0] = True
                reference[0] = kind == "reference"
            pieces_i.append(real)
            pieces_q.append(imag)
            strobes.append(flags)
            references.append(reference)

        # cut the last symbol
        if last is not None:
            for pieces in (pieces_i, pieces_q, strobes, references):
                pieces[-1] = pieces[-1][:last]
        pieces_i.append(np.zeros(tail, dtype=np.int64))
        pieces_q.append(np.zeros(tail, dtype=np.int64))
        strobes.append(np.zeros(tail, dtype=bool))
        references.append(np.zeros(tail, dtype=bool))
        self.main_i = np.concatenate(pieces_i)
        self.main_q = np.concatenate(pieces_q)
        self.strobes = np.concatenate(strobes)
        self.references = np.concatenate(references)
        self.strobe_index = np.flatnonzero(self.strobes)


class EchoPath:
    """Leakage of the block's own output back into the receive antenna.

    Gains are held in units of 1/4096. rx[n] = sat12(main[n] + round(sum g c[n - delay])).
    """

    def __init__(self, paths=REPEATER_ECHO):
        self.paths = [(delay, int(round(gain.real * 4096)), int(round(gain.imag * 4096)))
                      for delay, gain in paths]
        self.origin = max(delay for delay, _ in paths)
        self.history_i = [0] * self.origin
        self.history_q = [0] * self.origin
