"""Greenfinch-CPR channel model"""
import math

import numpy as np

LEVELS = np.array([-3, -1, 1, 3])
SCALE = 8
BAUD = 4.0e9


class Lane:
    """One lane's word stream and what it carries."""

    def __init__(self):
        self.words = []      # (mark, valid, fields tuple)
        self.tx = []         # 16 level indices 0..3 per word (None if invalid)
        self.phase = []      # true carrier phase (rad) per word, 4 instants
        self.block = []      # data block index j, or -1 for padding


def wiener(rng, n, linewidth_hz, baud=BAUD):
    """Phase noise per symbol: variance 2*pi*linewidth/baud per symbol."""
    if linewidth_hz <= 0:
        return np.zeros(n)
    sigma = math.sqrt(2 * math.pi * linewidth_hz / baud)
    steps = rng.standard_normal(n) * sigma
    steps[0] = 0.0
    return np.cumsum(steps)


def make_group(nblocks, seed=1, snr_db=21.0, linewidth_hz=100e3, cfo_hz=0.0,
               walk=(0, 0, 0, 0), phase0_deg=(0, 0, 0, 0), skew=(0, 0, 0, 0),
               lead=16, tail=0, phase_steps=(), gaps=(), mark_period=64,
               mark_offset=4, missing_marks=(), nsc=4, baud=BAUD,
               cfo_ramp=None, phase_ramps=()):
    """Build nsc lanes of nblocks data words each.

    walk: w_k in symbols (walk-off behind subcarrier 0's arrival).
    skew: lane skew in cycles, added as leading invalid words (lead+skew_k).
    phase_steps: (T, degrees) steps of phi from transmitted symbol T on.
    gaps: (lane, first data block, length): words sent with valid low.
    missing_marks: (lane, data block): marker bit left off that word.
    cfo_ramp: optional function block -> cfo_hz (frequency sweep).
    phase_ramps: (lane, first block, last block, degrees): a slow
        differential phase drift of that subcarrier, linear in arrival time.
    """
    # Legacy RandomState: its stream is frozen, so a seed always gives the same vectors
    rng = np.random.RandomState(seed)
    walk = list(walk)
    wmin = min(walk + [0])
    wmax = max(walk + [0])
    nsym = 4 * nblocks
    t0 = -wmax - 4            # first transmitted symbol needed
    tlen = nsym - t0 + (-wmin) + 8
    phi = wiener(rng, tlen, linewidth_hz, baud)
    tx_all = rng.randint(0, 4, size=(nsc, tlen, 2, 2))
    noise = rng.standard_normal((nsc, nsym, 2, 2))
    es = 10.0 * SCALE * SCALE
    sigma = math.sqrt(es / (2 * 10 ** (snr_db / 10.0)))
    steps_tab = np.zeros(tlen)
    for t_step, deg in phase_steps:
        steps_tab[t_step - t0:] += math.radians(deg)
    s_idx = np.arange(nsym)
    if cfo_ramp is None:
        cfo_phase = 2 * math.pi * cfo_hz * s_idx / baud
    else:
        per_sym = np.array([cfo_ramp(s // 4) for s in s_idx])
        cfo_phase = 2 * math.pi * np.cumsum(per_sym) / baud
    gap_set = {}
    for lane, first, length in gaps:
        for j in range(first, first + length):
            gap_set[(lane, j)] = True
    missing = set(missing_marks)
    lanes = []
    for k in range(nsc):
        # Phase noise moves with the data (transmitted symbol s - w_k), the frequency offset
        # turns with arrival time s: the convention under which the broadcast's f_m * W_k term is exact
        tsym = s_idx - walk[k]
        theta = (phi[tsym - t0] + steps_tab[tsym - t0] + cfo_phase
                 + math.radians(phase0_deg[k]))
        for lane_r, b0, b1, deg in phase_ramps:
            if lane_r == k:
                frac = np.clip((s_idx / 4.0 - b0) / float(b1 - b0), 0, 1)
                theta = theta + math.radians(deg) * frac
        d = LEVELS[tx_all[k, tsym - t0]]            # (nsym, 2 pol, 2 comp)
        sym = (d[:, :, 0] + 1j * d[:, :, 1]) * SCALE
        rx = sym * np.exp(1j * theta)[:, None]
        rx = rx + sigma * (noise[k, :, :, 0] + 1j * noise[k, :, :, 1])
        qi = np.clip(np.floor(rx.real + 0.5), -64, 63).astype(int)
        qq = np.clip(np.floor(rx.imag + 0.5), -64, 63).astype(int)
        lane = Lane()
        pad = lead + skew[k]
        for _ in range(pad):
            lane.words.append((0, 0, (0,) * 16))
            lane.tx.append(None)
            lane.phase.append(None)
            lane.block.append(-1)
        for j in range(nblocks):
            fields = []
            txw = []
            for t in range(4):
                s = 4 * j + t
                for p in range(2):
                    fields.append(int(qi[s, p]))
                    fields.append(int(qq[s, p]))
                    txw.append(int(tx_all[k, tsym[s] - t0, p, 0]))
                    txw.append(int(tx_all[k, tsym[s] - t0, p, 1]))
            valid = 0 if (k, j) in gap_set else 1
            mark = int(valid and j % mark_period == mark_offset
                       and (k, j) not in missing)
            if not valid:
                fields = [0] * 16
            lane.words.append((mark, valid, tuple(fields)))
            lane.tx.append(txw)
            lane.phase.append([float(theta[4 * j + t]) for t in range(4)])
            lane.block.append(j)
        for _ in range(tail + (max(skew) - skew[k])):
            lane.words.append((0, 0, (0,) * 16))
            lane.tx.append(None)
            lane.phase.append(None)
            lane.block.append(-1)
        lanes.append(lane)
    return lanes


def tx_word(txw):
    """32-bit tx.hex word: field f at bits [2f+1:2f]."""
    if txw is None:
        return 0
    word = 0
    for f, v in enumerate(txw):
        word |= v << (2 * f)
    return word
