# Phase reference symbol, mode I
#
# Typed in from ETSI EN 300 401, Radio broadcasting systems; Digital Audio
# Broadcasting (DAB) to mobile, portable and fixed receivers, clause 14.3.2
# (the mode I table of k_min, k_max, k', i, n and the table of h[i][j]).
# The phase of carrier k is phi_k = pi/2 * (h[i][k - k'] + n).

import numpy as np

# rows (k_min, k_max, k', i, n)
MODE_I_ROWS = (
    (-768, -737, -768, 0, 1),
    (-736, -705, -736, 1, 2),
    (-704, -673, -704, 2, 0),
    (-672, -641, -672, 3, 1),
    (-640, -609, -640, 0, 3),
    (-608, -577, -608, 1, 2),
    (-576, -545, -576, 2, 2),
    (-544, -513, -544, 3, 3),
    (-512, -481, -512, 0, 2),
    (-480, -449, -480, 1, 1),
    (-448, -417, -448, 2, 2),
    (-416, -385, -416, 3, 3),
    (-384, -353, -384, 0, 1),
    (-352, -321, -352, 1, 2),
    (-320, -289, -320, 2, 3),
    (-288, -257, -288, 3, 3),
    (-256, -225, -256, 0, 2),
    (-224, -193, -224, 1, 2),
    (-192, -161, -192, 2, 2),
    (-160, -129, -160, 3, 1),
    (-128, -97, -128, 0, 1),
    (-96, -65, -96, 1, 3),
    (-64, -33, -64, 2, 1),
    (-32, -1, -32, 3, 2),
    (1, 32, 1, 0, 3),
    (33, 64, 33, 3, 1),
    (65, 96, 65, 2, 1),
    (97, 128, 97, 1, 1),
    (129, 160, 129, 0, 2),
    (161, 192, 161, 3, 2),
    (193, 224, 193, 2, 1),
    (225, 256, 225, 1, 0),
    (257, 288, 257, 0, 2),
    (289, 320, 289, 3, 2),
    (321, 352, 321, 2, 3),
    (353, 384, 353, 1, 3),
    (385, 416, 385, 0, 0),
    (417, 448, 417, 3, 2),
    (449, 480, 449, 2, 1),
    (481, 512, 481, 1, 3),
    (513, 544, 513, 0, 3),
    (545, 576, 545, 3, 3),
    (577, 608, 577, 2, 3),
    (609, 640, 609, 1, 0),
    (641, 672, 641, 0, 3),
    (673, 704, 673, 3, 0),
    (705, 736, 705, 2, 1),
    (737, 768, 737, 1, 1),
)

# h[i][j], j = 0..31
H = (
    (0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1,
     0, 2, 0, 0, 0, 0, 1, 1, 2, 0, 0, 0, 2, 2, 1, 1),
    (0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0,
     0, 3, 2, 3, 0, 1, 3, 0, 2, 1, 2, 3, 2, 3, 3, 0),
    (0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3,
     0, 0, 0, 2, 0, 2, 1, 3, 2, 2, 0, 2, 2, 0, 1, 3),
    (0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2,
     0, 1, 2, 1, 0, 3, 3, 2, 2, 3, 2, 1, 2, 1, 3, 2),
)


def phase(k):
    """Phase of carrier k (-768..768, k != 0) in units of pi/2, 0..3."""
    for k_min, k_max, k_prime, i, n in MODE_I_ROWS:
        if k_min <= k <= k_max:
            return (H[i][k - k_prime] + n) % 4
    raise ValueError(f"carrier {k} is not a mode I carrier")


def carrier_index(position):
    """Signed carrier index of active position 0..1535 (bins 1..768, then 1280..2047)."""
    return position + 1 if position < 768 else position - 1536


def expected_bin(position):
    return position + 1 if position < 768 else position + 512


# per active position
CARRIERS = np.array([carrier_index(p) for p in range(1536)])
BINS = np.array([expected_bin(p) for p in range(1536)])
PHASES = np.array([phase(int(k)) for k in CARRIERS])
