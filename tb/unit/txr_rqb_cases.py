#!/usr/bin/env python3
"""Turn the reference model's CU buffer trace of a case into stimulus and expected
results for the CU buffer and requantizer testbench (txr_rqb_tb)."""
import argparse
import glob
import os
import re
import sys


def pack(levels):
    return ''.join('%04x' % (v & 0xffff) for v in reversed(levels))


def convert(path):
    lines = open(path).read().splitlines()
    fields = {}
    groups = {}
    luma_units = {}
    chroma_units = {}
    pending = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == 'ctb':
            fields.update(dict(zip(words[2::2], words[3::2])))
        elif words[0] == 'sign_hiding':
            fields.update(dict(zip(words[0::2], words[1::2])))
        elif words[0] in ('split', 'cu_node', 'ts_luma', 'scan_luma', 'ts_cb', 'ts_cr', 'scan_chroma',
                          'intra', 'bypass', 'keep'):
            fields[words[0]] = [int(c) for c in words[1]]
        elif words[0] == 'tu':
            block = dict(zip(words[1::2], words[2::2]))
            cidx, x, y = int(block['c']), int(block['x']), int(block['y'])
            ts, scan = int(block['ts']), int(block['scan'])
            if cidx == 0:
                luma_units[(y // 4) * 16 + x // 4] = (ts, scan)
            else:
                unit = chroma_units.setdefault((y // 4) * 8 + x // 4, [0, 0, scan])
                unit[cidx - 1] = ts
        elif words[0] == 'qp_in':
            fields['qp_in'] = [int(v) for v in words[1:]]
        elif words[0] == 'group':
            pending = int(words[1])
            levels = [int(v) for v in words[words.index('in') + 1:]]
            groups[pending] = dict(nz_in=int(words[3]), nz_out=int(words[4]), before=levels)
        elif words[0] == 'out':
            groups[pending]['after'] = [int(v) for v in words[1:]]
    for name, size in (('split', 85), ('cu_node', 85), ('ts_luma', 256), ('scan_luma', 256), ('ts_cb', 64),
                       ('ts_cr', 64), ('scan_chroma', 64), ('intra', 64), ('bypass', 64), ('keep', 64),
                       ('qp_in', 64)):
        if len(fields.get(name, [])) != size:
            raise SystemExit('%s: %s has %d entries' % (path, name, len(fields.get(name, []))))

    out = ['ctb %d %x %d %d %x %x %x' % (int(fields['buffer']), int(fields['addr']), int(fields['program']),
                                         int(fields['sign_hiding']), int(fields['cb_offset']) & 63,
                                         int(fields['cr_offset']) & 63, int(fields['qp_out']))]
    for index in range(85):
        if fields['split'][index] or fields['cu_node'][index]:
            out.append('node %x %d %d' % (index, fields['split'][index], fields['cu_node'][index]))
    for q in range(64):
        out.append('cu %x %x 3 %x %d %d %d' % (q % 8, q // 8, fields['qp_in'][q], fields['intra'][q],
                                               fields['bypass'][q], fields['keep'][q]))
    # The decoder writes the side information of every coded TU, zeros included, and the CU buffer
    # keeps the values of the buffer's previous CTB elsewhere, so a write is made for each coded TU.
    for p in range(256):
        if (fields['ts_luma'][p] or fields['scan_luma'][p]) and p not in luma_units:
            raise SystemExit('%s: luma side information at %d without a TU' % (path, p))
    for q in range(64):
        if (fields['ts_cb'][q] or fields['ts_cr'][q] or fields['scan_chroma'][q]) and q not in chroma_units:
            raise SystemExit('%s: chroma side information at %d without a TU' % (path, q))
    for p, unit in luma_units.items():
        if unit != (fields['ts_luma'][p], fields['scan_luma'][p]):
            raise SystemExit('%s: luma TU at %d does not match its side information' % (path, p))
    for q, unit in chroma_units.items():
        if unit != [fields['ts_cb'][q], fields['ts_cr'][q], fields['scan_chroma'][q]]:
            raise SystemExit('%s: chroma TU at %d does not match its side information' % (path, q))
    for p, (ts, scan) in luma_units.items():
        out.append('tu %x %x %d %d' % (p % 16, p // 16, ts, scan))
    for q, (ts_cb, ts_cr, scan) in chroma_units.items():
        out.append('tuc %x %x %d %d %d' % (q % 8, q // 8, ts_cb, ts_cr, scan))
    for group in sorted(groups):
        if groups[group]['nz_in']:
            out.append('group %x %s' % (group, pack(groups[group]['before'])))
    out.append('done 40')
    for group in range(384):
        entry = groups.get(group)
        if entry is None:
            out.append('expect %x 0 0 %s' % (group, pack([0] * 16)))
        else:
            out.append('expect %x %d %d %s' % (group, entry['nz_out'], entry['nz_in'], pack(entry['after'])))
    out.append('end')
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('trace', help='folder with cub_N.txt files')
    parser.add_argument('output')
    args = parser.parse_args()
    files = sorted(glob.glob(os.path.join(args.trace, 'cub_*.txt')),
                   key=lambda name: int(re.search(r'cub_(\d+)\.txt$', name).group(1)))
    if not files:
        raise SystemExit('no CU buffer trace in %s' % args.trace)
    lines = []
    for name in files:
        lines.extend(convert(name))
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('%d CTBs' % len(files))
    return 0


if __name__ == '__main__':
    sys.exit(main())
