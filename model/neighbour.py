# Neighbour transforms

import numpy as np

from model.phase_reference import BINS, CARRIERS
from model.signal import CARRIER_LEVEL, USEFUL

FORWARD_SHIFT = 6
NOMINAL_LEVEL = USEFUL * CARRIER_LEVEL / (1 << FORWARD_SHIFT)

# The readout window starts 1.5 samples (2.048 MS/s) early because of the
# half-band filter's delay, so every carrier arrives with this linear phase.
READOUT_OFFSET = 1.5
OMEGA = 2 * np.pi * CARRIERS / (2 * USEFUL)
HALF_BAND = (16 + 18 * np.cos(OMEGA) - 2 * np.cos(3 * OMEGA)) / 32
NOMINAL = NOMINAL_LEVEL * HALF_BAND * np.exp(-2j * np.pi * CARRIERS * READOUT_OFFSET / USEFUL)


def forward(data_i, data_q):
    """Readout of 2,048 samples to the 1,536 active carriers as (bin, I, Q, last) beats."""
    spectrum = np.fft.fft(np.asarray(data_i) + 1j * np.asarray(data_q)) / (1 << FORWARD_SHIFT)
    values = spectrum[BINS]
    real = np.clip(np.floor(values.real + 0.5), -512, 511).astype(np.int64)
    imag = np.clip(np.floor(values.imag + 0.5), -512, 511).astype(np.int64)
    beats = [(int(BINS[n]), int(real[n]), int(imag[n]), False) for n in range(len(BINS))]
    beats[-1] = beats[-1][:3] + (True,)
    return beats


_kernels = {}


def _kernel(taps):
    """Inverse transform from the active carriers onto tap delays 1..taps at 4.096 MS/s."""
    if taps not in _kernels:
        delays = np.arange(1, taps + 1)
        _kernels[taps] = np.exp(1j * np.outer(OMEGA, delays)) * (2048 / (2 * USEFUL))
    return _kernels[taps]


def inverse(real, imag, taps_in_use):
    """New tap set = taps in use + inverse transform of the corrections, 12-bit.

    Each correction is divided by the nominal carrier of the main path and its
    mean over the carriers is removed, because the mean is the main path itself
    and does not belong to the echo.
    """
    count = len(real)
    corrections = np.zeros(len(BINS), dtype=complex)
    corrections[:count] = (np.asarray(real) + 1j * np.asarray(imag)) / NOMINAL[:count]
    if count:
        corrections[:count] -= corrections[:count].mean()
    taps = len(taps_in_use)
    update = corrections @ _kernel(taps)
    new_real = np.clip(np.floor(taps_in_use[:, 0] + update.real + 0.5), -2048, 2047)
    new_imag = np.clip(np.floor(taps_in_use[:, 1] + update.imag + 0.5), -2048, 2047)
    return np.stack([new_real, new_imag], axis=1).astype(np.int64)
