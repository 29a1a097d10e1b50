#!/usr/bin/env python3
"""Stimulus for the decoder testbench (txr_cabac_dec_tb) from a case, and the check of its log
against the reference model."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from stream import Transrater, parse_beat_line  # noqa: E402
from txr_unpack_case import expected_streams  # noqa: E402


def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith('//')]


def model_run(case):
    beats = [parse_beat_line(line) for line in read_hex(os.path.join(case, 'in.hex'))]
    registers = [(int(line[:2], 16), int(line[2:], 16)) for line in read_hex(os.path.join(case, 'regs.hex'))]
    transrater = Transrater(registers)
    transrater.run_beats(beats)
    return transrater


def write_stimulus(case, path):
    descriptors, _, slice_data, _ = expected_streams(case)
    lines = ['1 %032x' % word for word in descriptors]
    for data in slice_data:
        lines += ['2 %02x %d' % (byte, int(index == len(data) - 1)) for index, byte in enumerate(data)]
    lines.append('0')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return len(descriptors)


def group_word(planes, group):
    if group < 256:
        cidx, gx, gy, width = 0, group & 15, group >> 4, 64
    else:
        cidx = 1 if group < 320 else 2
        local = (group - 256) & 63
        gx, gy, width = local & 7, local >> 3, 32
    word = 0
    for k in range(16):
        x, y = gx * 4 + (k & 3), gy * 4 + (k >> 2)
        word |= (planes[cidx][y * width + x] & 0xffff) << (16 * k)
    return word


def empty_ctb():
    return {'head': None, 'groups': {}, 'split': [0] * 85, 'cu_node': [0] * 85, 'qp_in': [0] * 64,
            'intra': [0] * 64, 'bypass': [0] * 64, 'keep': [0] * 64, 'ts_luma': [0] * 256,
            'scan_luma': [0] * 256, 'ts_cb': [0] * 64, 'ts_cr': [0] * 64, 'scan_chroma': [0] * 64,
            'done': None, 'buffer': None}


def read_log(path, errors):
    tokens = []
    ctbs = []
    current = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            field = line.split()
            if not field:
                continue
            if field[0] == 'T':
                tokens.append(int(field[1], 16))
            elif field[0] == 'W':
                if current is None:
                    errors.append('line %d: group write before the first CTB' % number)
                    continue
                group = int(field[2])
                if group in current['groups']:
                    errors.append('line %d: group %d written twice' % (number, group))
                current['groups'][group] = int(field[3], 16)
            elif field[0] == 'S':
                buffer, kind, index, value = int(field[1]), int(field[2]), int(field[3]), int(field[4], 16)
                if kind == 0:
                    current = empty_ctb()
                    current['buffer'] = buffer
                    current['head'] = (value & 3, (value >> 2) & 0xfff, (value >> 14) & 1, (value >> 15) & 63,
                                       (value >> 21) & 63)
                    ctbs.append(current)
                    continue
                if current is None:
                    errors.append('line %d: side write before the first CTB' % number)
                    continue
                if buffer != current['buffer']:
                    errors.append('line %d: side write to buffer %d during a CTB of buffer %d'
                                  % (number, buffer, current['buffer']))
                if kind == 1:
                    current['split'][index] = value & 1
                    current['cu_node'][index] = (value >> 1) & 1
                elif kind == 2:
                    size = 1 << (((value >> 9) & 7) - 3)
                    x8, y8 = index & 7, index >> 3
                    for y in range(y8, min(8, y8 + size)):
                        for x in range(x8, min(8, x8 + size)):
                            cell = 8 * y + x
                            current['qp_in'][cell] = value & 63
                            current['intra'][cell] = (value >> 6) & 1
                            current['bypass'][cell] = (value >> 7) & 1
                    current['keep'][index] = (value >> 8) & 1
                elif kind == 3:
                    current['ts_luma'][index] = value & 1
                    current['scan_luma'][index] = (value >> 1) & 3
                elif kind == 4:
                    current['ts_cb'][index] = value & 1
                    current['ts_cr'][index] = (value >> 1) & 1
                    current['scan_chroma'][index] = (value >> 2) & 3
                else:
                    current['done'] = value
            elif field[0] == 'ERROR':
                errors.append('line %d: %s' % (number, line.strip()))
            elif field[0] == 'TIMEOUT':
                errors.append('the decoder did not finish')
            elif field[0] == 'SWITCH':
                ended = True
    if not ended:
        errors.append('the log has no closing lines')
    return tokens, ctbs


def check(case, log):
    errors = []
    transrater = model_run(case)
    want_tokens = [token for segment in transrater.segments for token in segment.tokens]
    want_ctbs = [(segment, ctb) for segment in transrater.segments for ctb in segment.ctbs]
    tokens, ctbs = read_log(log, errors)

    for position, (seen, expected) in enumerate(zip(tokens, want_tokens)):
        if seen != expected:
            errors.append('token %d is %06x, the model has %06x' % (position, seen, expected))
            break
    if len(tokens) != len(want_tokens):
        errors.append('%d tokens, the model has %d' % (len(tokens), len(want_tokens)))
    if len(ctbs) != len(want_ctbs):
        errors.append('%d CTBs, the model has %d' % (len(ctbs), len(want_ctbs)))

    for number, (seen, (segment, ctb)) in enumerate(zip(ctbs, want_ctbs)):
        desc = segment.desc
        head = (desc.program, ctb.addr, desc.sign_hiding,
                (desc.pps_cb_qp_offset + desc.slice_cb_qp_offset) & 63,
                (desc.pps_cr_qp_offset + desc.slice_cr_qp_offset) & 63)
        if seen['head'] != head:
            errors.append('CTB %d: start %s, the model has %s' % (number, seen['head'], head))
        if seen['buffer'] != ctb.buffer:
            errors.append('CTB %d: buffer %d, the model has %d' % (number, seen['buffer'], ctb.buffer))
        if seen['done'] != 64:
            errors.append('CTB %d: done with %s cells' % (number, seen['done']))
        for name in ('split', 'cu_node', 'qp_in', 'intra', 'bypass', 'keep', 'ts_luma', 'scan_luma', 'ts_cb',
                     'ts_cr', 'scan_chroma'):
            want = getattr(ctb, name)
            if seen[name] != want:
                index = next(i for i in range(len(want)) if seen[name][i] != want[i])
                errors.append('CTB %d: %s[%d] is %d, the model has %d' % (number, name, index, seen[name][index],
                                                                          want[index]))
        want_groups = {}
        for group in range(384):
            word = group_word(ctb.planes, group)
            if word:
                want_groups[group] = word
        if seen['groups'] != want_groups:
            missing = sorted(set(want_groups) - set(seen['groups']))
            extra = sorted(set(seen['groups']) - set(want_groups))
            wrong = sorted(g for g in want_groups if g in seen['groups'] and seen['groups'][g] != want_groups[g])
            errors.append('CTB %d: groups missing %s, extra %s, differing %s' % (number, missing[:8], extra[:8],
                                                                                 wrong[:8]))

    name = os.path.basename(os.path.normpath(case))
    for error in errors[:20]:
        print('%s: %s' % (name, error))
    print('%s: %d tokens, %d CTBs, %d errors' % (name, len(tokens), len(ctbs), len(errors)))
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('action', choices=('stimulus', 'check'))
    parser.add_argument('case', help='case folder')
    parser.add_argument('file', help='stimulus to write, or the bench log to check')
    args = parser.parse_args()
    if args.action == 'stimulus':
        if write_stimulus(args.case, args.file) == 0:
            print('%s: no decoded segment' % args.case)
            return 1
        return 0
    return check(args.case, args.file)


if __name__ == '__main__':
    sys.exit(main())
