#!/usr/bin/env python3
"""Elastic buffer Gray code check"""
import sys


def g(x):
    return x ^ (x >> 1)


def g_inv(c):
    b = 0
    while c:
        b ^= c
        c >>= 1
    return b


def next_pow2(x):
    m = 1
    while m < x:
        m <<= 1
    return m


# Pointers count modulo 2N and code(i) = g(i + M/2 - N), M the next power of two at or above 2N:
# the offset makes the wrap 2N-1 -> 0 a one-bit step too
def cyclic_seq(n):
    m = next_pow2(2 * n)
    off = m // 2 - n
    return [g(i + off) for i in range(2 * n)], off, m


def plain_seq(n):
    m = next_pow2(2 * n)
    return [g(i) for i in range(2 * n)], 0, m


def check(name, n, seq, off, m):
    """Return True if seq is a valid cyclic one-bit-step code of length 2n."""
    ok = True
    width = (m - 1).bit_length()
    print('%s N=%d: %d codes of %d bits, offset %d' % (name, n, 2 * n, width, off))
    print('  codes: ' + ' '.join(format(c, '0%db' % width) for c in seq))
    if len(set(seq)) != len(seq):
        print('  FAIL: codes not distinct')
        ok = False
    for i in range(len(seq)):
        j = (i + 1) % len(seq)
        d = bin(seq[i] ^ seq[j]).count('1')
        if d != 1:
            print('  FAIL: step %d -> %d (%s -> %s) changes %d bits'
                  % (i, j, format(seq[i], '0%db' % width),
                     format(seq[j], '0%db' % width), d))
            ok = False
    for i, c in enumerate(seq):
        if g_inv(c) - off != i:
            print('  FAIL: code %d decodes to %d' % (i, g_inv(c) - off))
            ok = False
    print('  %s: %d neighbour pairs incl. wrap, decode checked'
          % ('PASS' if ok else 'FAIL', len(seq)))
    return ok


USAGE = """usage: gray_check.py [--plain N | --cyclic N]
  (none)      cyclic code for depth 8, 10, 12 (must pass) and plain code for 10 (must fail)
  --plain N   plain binary-to-Gray count wrapping at 2N: exit 1 if the check fails
  --cyclic N  cyclic code for depth N only: exit 1 if the check fails"""


def main(argv):
    if len(argv) == 2 and argv[0] == '--plain':
        n = int(argv[1])
        return 0 if check('plain', n, *plain_seq(n)) else 1
    if len(argv) == 2 and argv[0] == '--cyclic':
        n = int(argv[1])
        return 0 if check('cyclic', n, *cyclic_seq(n)) else 1
    if argv:
        print(USAGE)
        return 2
    ok = True
    for n in (8, 10, 12):
        ok &= check('cyclic', n, *cyclic_seq(n))
    print('negative control (must fail):')
    plain_ok = check('plain', 10, *plain_seq(10))
    if plain_ok:
        print('FAIL: plain code for N=10 passed the check')
        ok = False
    print('R3 check %s' % ('PASS' if ok else 'FAIL'))
    return 0 if ok else 1


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
