#!/usr/bin/env python3
# Stimulus and expected results for the lane testbenches

import json
import os
import sys

import numpy as np

import golden as g
import model as m

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, '..', '..', 'cases', 'lanes_cases.json')


def hexw(v):
    return '%x' % v


def words_line(tag, *groups):
    parts = [tag]
    for group in groups:
        parts += [hexw(int(x)) for x in group]
    return ' '.join(parts)


def desc_dict(**kw):
    d = {name: 0 for name, _, _ in m.DESC_FIELDS}
    d.update(map_test=1, map_live=1, map_live_prev=1, map_early0=1, map_early1=1, crc_good=1)
    d.update(kw)
    return d


def write_lines(f, lines):
    for ln in lines:
        f.write(words_line('D', [m.pack(m.DESC_FIELDS, ln.desc)]) + '\n')
        f.write(words_line('L', g.pack_beats(ln.live)) + '\n')
        f.write(words_line('T', g.pack_beats(ln.test)) + '\n')
        for e in ln.early:
            f.write(words_line('E', g.pack_beats(e)) + '\n')


def write_expected_records(f, records, crops, drops):
    for r in records:
        f.write(words_line('REC', r) + '\n')
    for number in sorted(crops):
        f.write(words_line('CROP', g.crop_words(number, crops[number])) + '\n')
    for name in sorted(drops):
        f.write('COUNT %s %x\n' % (name, drops[name]))
    f.write('COUNT crops_made %x\n' % len(crops))


def thresholds_line(gain, floor):
    return words_line('G', gain, floor)


# ----------------------------------------------------------------------
# Registration
# ----------------------------------------------------------------------

def case_registration(spec, rng, out):
    offsets = spec['offsets']
    lines = []
    line = 5000
    first = line
    early_row = 3000
    for k, (tx, ty, ex, ey) in enumerate(offsets):
        two = k in spec.get('two_rows', [])
        start = k == 0 or k in spec.get('starts', [])
        if start:
            first = line
        end = k in spec.get('ends', [])
        early_row = early_row + (3 if two else 1)
        d = desc_dict(line=line, first_line=first, test_line=line - 40 + (ty >> 4),
                      early_row=early_row, swath=7, wafer=(20000 + k) & 0xFFFFF, die=k % 3,
                      mirrored=int(k in spec.get('mirrored', [])), crc_good=int(k != 5),
                      early_two=int(two), start=int(start), end=int(end),
                      tx=tx, ty=ty, ex=ex, ey=ey, missing=k % 3,
                      map_early1=0 if k in spec.get('bad_early', []) else 1)
        if spec.get('random_images', True):
            live = rng.integers(0, 256, g.WIDTH)
        else:
            live = np.arange(g.WIDTH) % 256
        test = rng.integers(0, 256, g.WIDTH)
        early = [rng.integers(0, 256, g.WIDTH) for _ in range(2 if two else 1)]
        lines.append(m.Line(d, live, test, early))
        line += 1
    rows = m.Registration().run(lines)
    with open(out + '.in', 'w') as f:
        write_lines(f, lines)
    with open(out + '.exp', 'w') as f:
        for r in rows:
            f.write(words_line('R', [m.pack(m.INFO_FIELDS, r['info'])], g.pack_beats(r['T']),
                               g.pack_beats(r['Rl']), g.pack_beats(r['Re'])) + '\n')
    return len(rows)


# ----------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------

def info_row(index, **kw):
    info = {name: 0 for name, _, _ in m.INFO_FIELDS}
    info.update(valid=1, inspected=1, live_good=1, index=index & 0xFFFF, slot=index % 32,
                test_line=900 + index, wafer=40 + index, die=2, live_die=3, swath=5,
                first_line=880)
    info.update(kw)
    return info


def case_compare(spec, rng, out):
    n_rows = spec['rows']
    gain = spec['gain']
    floor = spec['floor']
    region_bits = spec.get('region_bits', 3)
    rows = []
    for k in range(n_rows):
        t = rng.integers(0, 256, g.WIDTH)
        noise = spec.get('noise', 3)
        rl = np.clip(t + rng.integers(-noise, noise + 1, g.WIDTH), 0, 255)
        re = np.clip(t + rng.integers(-noise, noise + 1, g.WIDTH), 0, 255)
        info = info_row(k, start=int(k == 0))
        if k in spec.get('invalid', []):
            info['valid'] = 0
        if k in spec.get('uninspected', []):
            info['inspected'] = 0
        rows.append({'info': info, 'T': t, 'Rl': rl, 'Re': re})
    for r0, c0, dt, drl, dre in spec['plants']:
        for r in range(r0, r0 + 3):
            for c in range(c0, c0 + 3):
                cc = c % g.WIDTH
                rows[r]['T'][cc] = np.clip(rows[r]['T'][cc] + dt, 0, 255)
                rows[r]['Rl'][cc] = np.clip(rows[r]['Rl'][cc] + drl, 0, 255)
                rows[r]['Re'][cc] = np.clip(rows[r]['Re'][cc] + dre, 0, 255)
    phantom = dict(rows[-1]['info'])
    phantom.update(phantom=1, end=1, valid=0, inspected=0, index=n_rows, slot=n_rows % 32)
    zero = np.zeros(g.WIDTH, dtype=np.int64)
    rows.append({'info': phantom, 'T': zero, 'Rl': zero, 'Re': zero})
    emitted = m.compare_stream(rows, gain, floor, region_bits)
    with open(out + '.in', 'w') as f:
        f.write(thresholds_line(gain, floor) + '\n')
        for r in rows:
            f.write(words_line('I', [m.pack(m.INFO_FIELDS, r['info'])], g.pack_beats(r['T']),
                               g.pack_beats(r['Rl']), g.pack_beats(r['Re'])) + '\n')
    defects = 0
    with open(out + '.exp', 'w') as f:
        for e in emitted:
            res = e['res']
            defects += int(np.count_nonzero(res['defect']))
            f.write(words_line('O', [m.pack(m.INFO_FIELDS, e['info'])],
                               nibbles(res['defect']), [res['suppressed']], nibbles(res['bright']),
                               res['strength'], res['N'], g.pack_beats(e['T']),
                               g.pack_beats(e['Rl'])) + '\n')
    return len(emitted), defects


def nibbles(flags):
    f = np.asarray(flags, dtype=np.int64).reshape(-1, 4)
    return [int(a | (b << 1) | (c << 2) | (d << 3)) for a, b, c, d in f]


# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

def case_extract(spec, rng, out):
    swaths = spec['swaths']
    emitted = []
    index = 0
    for sw in swaths:
        n_rows = sw['rows']
        defect = np.zeros((n_rows, g.WIDTH), dtype=bool)
        peaks = []
        for shape in sw['shapes']:
            kind = shape[0]
            if kind == 'box':
                _, r0, c0, h, w = shape
                defect[r0:r0 + h, c0:c0 + w] = True
            elif kind == 'pixels':
                for r, c in shape[1]:
                    defect[r, c] = True
            elif kind == 'random':
                _, r0, r1, density = shape
                defect[r0:r1] |= rng.random((r1 - r0, g.WIDTH)) < density
            elif kind == 'columns':
                _, r0, h, count, spacing = shape
                for k in range(count):
                    defect[r0:r0 + h, k * spacing:k * spacing + 2] = True
            elif kind == 'dots':
                _, r0, r1, count, spacing = shape
                for r in range(r0, r1, 2):
                    for k in range(count):
                        defect[r, k * spacing + 1] = True
            elif kind == 'zigzag':
                # each run touches two runs of the row above, all one blob
                _, r0, r1, count, col = shape
                for r in range(r0, r1):
                    for k in range(count):
                        c = col + 40 * k + 20 * (r % 2)
                        defect[r, c:c + 22] = True
            elif kind == 'vees':
                # two dots and the bridge below them, a new pair on every row in one of three places
                _, r0, r1, col = shape
                for r in range(r0, r1 - 1):
                    c = col + 60 * (r % 3)
                    defect[r, c:c + 2] = True
                    defect[r, c + 6:c + 8] = True
                    defect[r + 1, c + 1:c + 7] = True
            elif kind == 'pillars':
                # two-pixel columns whose peak is their top left pixel
                _, r0, h, count, col, spacing = shape
                for k in range(count):
                    c = col + k * spacing
                    defect[r0:r0 + h, c:c + 2] = True
                    peaks.append((r0, c))
        defect[0] = False
        defect[-1] = False
        strength = rng.integers(1, sw.get('strength_max', 4096), (n_rows, g.WIDTH))
        for r, c, s in sw.get('strengths', []):
            strength[r, c] = s
        for r, c in peaks:
            strength[r, c] = 4095
        noise = rng.integers(0, 4096, (n_rows, g.WIDTH))
        bright = rng.random((n_rows, g.WIDTH)) < 0.5
        for k in range(n_rows):
            info = info_row(index, start=int(k == 0), end=int(k == n_rows - 1),
                            swath=sw.get('swath', 5), first_line=sw.get('first_line', 880),
                            inspected=int(k not in sw.get('uninspected', [])),
                            invalid=int(k >= sw.get('invalid_from', 1 << 30)),
                            live_good=int(k not in sw.get('crc_failed', [])),
                            missing=sw.get('missing', {}).get(str(k), 0),
                            live_die=min(k // 8, 255))
            res = {'defect': defect[k] & bool(info['inspected']), 'strength': strength[k],
                   'N': noise[k], 'bright': bright[k], 'suppressed': int(k % 5 == 2)}
            emitted.append({'info': info, 'T': rng.integers(0, 256, g.WIDTH),
                            'Rl': rng.integers(0, 256, g.WIDTH), 'res': res})
            index += 1

            # insert rows without defects, which share one zero image
            if k == sw.get('quiet', [-1, 0])[0]:
                zero = np.zeros(g.WIDTH, dtype=np.int64)
                res = {'defect': np.zeros(g.WIDTH, dtype=bool), 'strength': zero, 'N': zero,
                       'bright': np.zeros(g.WIDTH, dtype=bool), 'suppressed': 0, 'quiet': True}
                for _ in range(sw['quiet'][1]):
                    info = info_row(index, swath=sw.get('swath', 5), first_line=sw.get('first_line', 880),
                                    live_die=min(k // 8, 255))
                    emitted.append({'info': info, 'T': zero, 'Rl': zero, 'res': res})
                    index += 1
        index += 1
    records, crops, _, _, drops = m.extract_stream(emitted)
    with open(out + '.in', 'w') as f:
        for e in emitted:
            res = e['res']
            if res.get('quiet'):
                f.write(words_line('Q', [m.pack(m.INFO_FIELDS, e['info'])]) + '\n')
                continue
            supp = [0] * 512
            if res['suppressed']:
                supp[100] = 1
            f.write(words_line('X', [m.pack(m.INFO_FIELDS, e['info'])], nibbles(res['defect']),
                               supp, nibbles(res['bright']), res['strength'], res['N'],
                               g.pack_beats(e['T']), g.pack_beats(e['Rl'])) + '\n')
    with open(out + '.exp', 'w') as f:
        write_expected_records(f, records, crops, drops)
    return len(records), len(crops)


# ----------------------------------------------------------------------
# Whole pipeline
# ----------------------------------------------------------------------

def wafer_lines(spec, rng, first_line, count, swath, pitch, start_index=0):
    base = rng.integers(40, 200, (pitch, g.WIDTH))
    lines = []
    memory = {}
    early_row_prev = None
    for k in range(count):
        line = first_line + k
        img = np.clip(base[k % pitch] + rng.integers(-2, 3, g.WIDTH), 0, 255)
        for r0, c0, amp in spec.get('plants', []):
            if r0 <= k < r0 + 3:
                img[c0:c0 + 3] = np.clip(img[c0:c0 + 3] + amp, 0, 255)
        memory[line] = img
    offsets = spec.get('offsets', [[0, 0, 0, 0]])
    for k in range(count):
        line = first_line + k
        tx, ty, ex, ey = offsets[min(k // spec.get('block', 1 << 30), len(offsets) - 1)]
        test_line = line - pitch + (ty >> 4)
        y0 = line - 2 * pitch + (ty >> 4) + (ey >> 4)
        two = early_row_prev is None or y0 != early_row_prev + 1
        early_row_prev = y0

        def mem(r):
            return memory.get(r, np.zeros(g.WIDTH, dtype=np.int64))

        def ok(r):
            return int(r in memory and r not in spec.get('bad_lines', []))

        d = desc_dict(line=line, first_line=first_line, test_line=test_line, early_row=y0,
                      swath=swath, wafer=(100 + k) & 0xFFFFF, die=k // pitch,
                      early_two=int(two), start=int(k == 0), end=int(k == count - 1),
                      tx=tx, ty=ty, ex=ex, ey=ey, mirrored=swath % 2,
                      map_test=ok(test_line), map_live=ok(line), map_live_prev=ok(line - 1),
                      map_early0=ok(y0), map_early1=ok(y0 + 1))
        early = [mem(y0), mem(y0 + 1)] if two else [mem(y0 + 1)]
        lines.append(m.Line(d, mem(line), mem(test_line), early))
    return lines


def case_pipeline(spec, rng, out):
    gain = spec['gain']
    floor = spec['floor']
    before = []
    if 'reset_after' in spec:
        before = wafer_lines(spec, rng, 7000, spec['reset_lines'], 2, spec['pitch'])
    lines = []
    first = 1000
    for s, count in enumerate(spec['swaths']):
        lines += wafer_lines(spec, rng, first, count, 10 + s, spec['pitch'])
        first += count + 50
    rows = m.Registration().run(lines)
    emitted = m.compare_stream(rows, gain, floor)
    records, crops, _, _, drops = m.extract_stream(emitted)
    with open(out + '.in', 'w') as f:
        f.write(thresholds_line(gain, floor) + '\n')
        if before:
            write_lines(f, before)
            f.write('RESET %x\n' % spec['reset_after'])
        write_lines(f, lines)
    with open(out + '.exp', 'w') as f:
        write_expected_records(f, records, crops, drops)
    return len(records), len(crops)


def main():
    out_dir = sys.argv[1]
    only = sys.argv[2:]
    with open(CASES) as f:
        cases = json.load(f)
    os.makedirs(out_dir, exist_ok=True)
    for name, spec in cases.items():
        if only and name not in only:
            continue
        rng = np.random.default_rng(spec.get('seed', 1))
        out = os.path.join(out_dir, name)
        kind = spec['kind']
        if kind == 'registration':
            result = case_registration(spec, rng, out)
            print('%-22s %d rows' % (name, result), flush=True)
        elif kind == 'compare':
            rows, defects = case_compare(spec, rng, out)
            print('%-22s %d rows, %d defect pixels' % (name, rows, defects), flush=True)
        elif kind == 'extract':
            recs, crops = case_extract(spec, rng, out)
            print('%-22s %d records, %d crops' % (name, recs, crops), flush=True)
        elif kind == 'pipeline':
            recs, crops = case_pipeline(spec, rng, out)
            print('%-22s %d records, %d crops' % (name, recs, crops), flush=True)
        else:
            raise SystemExit('unknown case kind %s' % kind)


if __name__ == '__main__':
    main()
