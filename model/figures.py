#!/usr/bin/env python3
"""Greenfinch-CPR loop figures"""
import argparse
import itertools
import math
import os
import sys
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import channel as ch          # noqa: E402
import cpr_model as m         # noqa: E402
import gen_vectors as gv      # noqa: E402

SEEDS = range(1, 9)


def s_curve():
    """Mean error sum E of a noise-free block against static phase error."""
    levels = [-3, -1, 1, 3]
    out = []
    for tenth in range(0, 451, 5):
        deg = tenth / 10.0
        a = math.radians(deg)
        c = int(math.floor(127 * math.cos(a) + 0.5))
        s = int(math.floor(127 * math.sin(a) + 0.5))
        tot = 0
        for i, q in itertools.product(levels, levels):
            # received symbol at +deg, derotated by the table pair of 0
            xi = 8 * i * c - 8 * q * s
            xq = 8 * q * c + 8 * i * s
            xi = m.sat((xi + 64) >> 7, 7)
            xq = m.sat((xq + 64) >> 7, 7)
            tot += xq * m.slice_level(xi) - xi * m.slice_level(xq)
        out.append((deg, tot * 8 / 16.0))
    return out


def run_master(kp, ki, lw, snr, cfo, seed, nblocks=4000, settle=300,
               phase0=5):
    lane = ch.make_group(nblocks, seed=seed, snr_db=snr, linewidth_hz=lw,
                         nsc=1, cfo_hz=cfo, phase0_deg=(phase0, 0, 0, 0),
                         lead=gv.LEAD)[0]
    core = m.SubcCore(1, kp, ki, gv.KR)
    errs = 0
    lock_at = None
    pe = []
    for i, (_, v, fl) in enumerate(lane.words):
        core.step(v, fl)
        if core.lock and lock_at is None:
            lock_at = lane.block[i]
        j = i - 2
        if j >= 0 and lane.block[j] >= settle and core.v2:
            errs += sum(1 for f in range(16)
                        if (m.slice_level(core.y2[f]) + 3) // 2
                        != lane.tx[j][f])
        if lane.phase[i] is None:
            continue
        th = core.applied_theta0 * 2 * math.pi / (1 << 24)
        d = (lane.phase[i][0] - th + math.pi) % (2 * math.pi) - math.pi
        pe.append((lane.block[i], math.degrees(d)))
    return errs, lock_at, pe


def jitter_job(args):
    kp, ki, lw, snr, seed = args
    errs, lock_at, pe = run_master(kp, ki, lw, snr, 0.0, seed)
    tail = [d for b, d in pe if b >= 300]
    return (kp, ki, lw, snr, seed, errs, lock_at,
            math.sqrt(sum(d * d for d in tail) / len(tail)),
            max(abs(d) for d in tail))


def pull_job(args):
    kp, ki, cfo, seed = args
    _, _, pe = run_master(kp, ki, gv.LINEWIDTH, gv.SNR_DB, cfo, seed,
                          nblocks=2600, phase0=5)
    worst = max(abs(d) for _, d in pe)
    late = [b for b, d in pe if abs(d) > 20]
    settle = (late[-1] + 1) if late else 0
    ok = worst < 45 and settle < 2000
    return kp, ki, cfo, seed, ok, settle


def pull_range(pool, kp, ki, step=0.25e6, top=3e6):
    cfos = [step * i for i in range(1, int(top / step) + 1)]
    jobs = [(kp, ki, s * c, seed) for c in cfos for s in (1, -1)
            for seed in SEEDS]
    res = pool.map(pull_job, jobs)
    best = {1: 0.0, -1: 0.0}
    for sign in (1, -1):
        for c in cfos:
            oks = [r[4] for r in res if r[2] == sign * c]
            if all(oks):
                best[sign] = c
            else:
                break
    worst_settle = max([r[5] for r in res
                        if r[4] and abs(r[2]) <= min(best.values())] or [0])
    return best, worst_settle


def main():
    ap = argparse.ArgumentParser(description='Print the deterministic loop figures of the reference model: phase '
                                             'detector, latency, jitter and errors against linewidth, lock time, '
                                             'pull-in range and gains.')
    ap.add_argument('--jobs', type=int, default=2, help='worker processes (about a minute on two)')
    args = ap.parse_args()
    pool = Pool(args.jobs)

    print('Phase detector, noise-free mean E against static error:')
    curve = s_curve()
    print('  ' + ' '.join('%g:%d' % (d, e) for d, e in curve[::4]))
    neg = [d for d, e in curve if e < 0]
    print('  E first negative at %.1f deg: decisions pull toward a false '
          'lock point near %.1f deg' % (neg[0], next(
              d for d, e in curve if d > neg[0] and e >= 0)))

    print('Elastic buffer, lane phase swept one cycle each way '
          '(lane_phase sweep), F and true fill while in RUN:')
    lane = ch.make_group(3984, seed=105, nsc=1, lead=gv.LEAD)[0]
    for depth in (8, 10, 12):
        for start in (0, 250, 500, 750):
            pts = [(p[0], p[1] + start - 500)
                   for p in gv.lane_phase_points(depth)]
            _, st, states = gv.frontend(lane.words, depth, gv.pwl(pts))
            if start == 0:
                agg = dict(st)
                continue
            for key, fn in (('F_min', min), ('fill_min', min),
                            ('read_age_min', min), ('F_max', max),
                            ('fill_max', max)):
                agg[key] = fn(agg[key], st[key])
            agg['errors'] += st['errors']
        print('  EB_DEPTH %2d: prime at F=%d, RUN window 1..%d; F %d..%d, '
              'true fill %d..%d, buffer errors %d, youngest word read %.2f '
              'lane cycles after its write' % (
                  depth, depth // 2 - 2, depth - 4, agg['F_min'],
                  agg['F_max'], agg['fill_min'], agg['fill_max'],
                  agg['errors'], agg['read_age_min']))

    _, _, _, _, extra, _ = gv.scen_phase_step(8)
    lat = dict(extra)['figure_loop_latency_cycles']
    print('Loop latency (phase_step, first block whose applied phase moves): '
          '%d cycles' % lat)

    print('Tracking at KP=%d KI=%d KR=%d, Es/N0 %.0f dB, master, '
          '%d seeds x 4000 blocks:' % (gv.KP, gv.KI, gv.KR, gv.SNR_DB,
                                       len(SEEDS)))
    for lw in (15e3, 25e3, 50e3, 100e3):
        res = pool.map(jitter_job, [(gv.KP, gv.KI, lw, gv.SNR_DB, s)
                                    for s in SEEDS])
        errs = sum(r[5] for r in res)
        locks = sorted(r[6] if r[6] is not None else 99999 for r in res)
        shown = [str(x) if x < 99999 else 'never' for x in locks]
        print('  linewidth %3d kHz: rms error %.2f deg, max %.1f deg, '
              'decision errors %d in %d, sts_lock after %s blocks (median), '
              '%s (max)' % (lw / 1e3, sum(r[7] for r in res) / len(res),
                            max(r[8] for r in res), errs,
                            len(res) * 3700 * 16, shown[len(shown) // 2],
                            shown[-1]))

    best, settle = pull_range(pool, gv.KP, gv.KI)
    print('Pull-in at KP=%d KI=%d, %d kHz, %.0f dB, start phase 5 deg, all '
          '%d seeds lock within 2000 cycles without slip: +%.2f / -%.2f MHz '
          '(last block with phase error above 20 deg: %d)' % (
              gv.KP, gv.KI, gv.LINEWIDTH / 1e3, gv.SNR_DB, len(SEEDS),
              best[1] / 1e6, best[-1] / 1e6, settle))

    print('Gain comparison (15 kHz, 24 dB):')
    for kp, ki in ((0, 0), (0, 2), (0, 6), (1, 0), (1, 6)):
        res = pool.map(jitter_job, [(kp, ki, 15e3, gv.SNR_DB, s)
                                    for s in SEEDS])
        best, _ = pull_range(pool, kp, ki, step=0.5e6, top=2.5e6)
        print('  KP=%d KI=%d: rms error %.2f deg, decision errors %d, '
              'pull-in +%.1f/-%.1f MHz' % (
                  kp, ki, sum(r[7] for r in res) / len(res),
                  sum(r[5] for r in res), best[1] / 1e6, best[-1] / 1e6))
    pool.close()


if __name__ == '__main__':
    main()
