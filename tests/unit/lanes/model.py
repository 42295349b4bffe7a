# Line-level model of the px lanes for the unit testbenches

import numpy as np

import golden as g

DESC_FIELDS = [
    ('line', 0, 32), ('first_line', 32, 32), ('test_line', 64, 32), ('early_row', 96, 32),
    ('swath', 128, 16), ('wafer', 144, 20), ('die', 164, 8), ('missing', 172, 7),
    ('map_test', 179, 1), ('map_live', 180, 1), ('map_live_prev', 181, 1),
    ('map_early0', 182, 1), ('map_early1', 183, 1), ('early_two', 184, 1),
    ('start', 185, 1), ('end', 186, 1), ('invalid', 187, 1),
    ('ty', 188, 13), ('ey', 201, 13), ('tx', 214, 11), ('ex', 225, 11),
    ('mirrored', 236, 1), ('crc_good', 237, 1),
]

INFO_FIELDS = [
    ('phantom', 0, 1), ('start', 1, 1), ('end', 2, 1), ('invalid', 3, 1), ('valid', 4, 1),
    ('inspected', 5, 1), ('live_good', 6, 1), ('missing', 7, 7), ('test_line', 14, 32),
    ('wafer', 46, 20), ('die', 66, 8), ('swath', 74, 16), ('first_line', 90, 32),
    ('live_die', 122, 8), ('index', 130, 16), ('slot', 146, 5),
]


def pack(fields, values):
    v = 0
    for name, pos, width in fields:
        v |= (int(values.get(name, 0)) & ((1 << width) - 1)) << pos
    return v


def unpack(fields, v):
    return {name: (v >> pos) & ((1 << width) - 1) for name, pos, width in fields}


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


class Line:
    """One live line as the scheduler delivers it."""

    def __init__(self, desc, live, test, early):
        self.desc = desc
        self.live = np.asarray(live, dtype=np.int64)
        self.test = np.asarray(test, dtype=np.int64)
        self.early = [np.asarray(e, dtype=np.int64) for e in early]


class Registration:
    """Mirrors the registration's buffers and row bookkeeping."""

    def __init__(self):
        zero = np.zeros(g.WIDTH, dtype=np.int64)
        self.live_prev = zero
        self.early_buf = [zero] * 4
        self.early_tag = [None] * 4
        self.early_wp = 0
        self.prev_present = False
        self.prev_line = 0
        self.swath_open = False
        self.invalid_sticky = False
        self.index = 0
        self.last_info = {}
        self.phantom_pending = False

    def _phantom(self):
        info = dict(self.last_info)
        info.update(phantom=1, start=0, end=1, valid=0, inspected=0,
                    index=self.index & 0xFFFF, slot=self.index % 32)
        self.index += 1
        self.swath_open = False
        self.phantom_pending = False
        self.last_info = info
        zero = np.zeros(g.WIDTH, dtype=np.int64)
        return {'info': info, 'T': zero, 'Rl': zero, 'Re': zero}

    def run(self, lines):
        rows = []
        for ln in lines:
            d = ln.desc
            if self.phantom_pending or (d['start'] and self.swath_open):
                rows.append(self._phantom())
            # early rows into the ring
            if d['early_two']:
                rows_in = [(ln.early[0], d['early_row']), (ln.early[1], d['early_row'] + 1)]
            else:
                rows_in = [(ln.early[0], d['early_row'] + 1)]
            for data, tag in rows_in:
                self.early_buf[self.early_wp] = data
                self.early_tag[self.early_wp] = tag & 0xFFFFFFFF
                self.early_wp = (self.early_wp + 1) % 4
            e0 = (self.early_wp - 2) % 4
            e1 = (self.early_wp - 1) % 4
            line = d['line']
            live_prev_ok = self.prev_present and self.prev_line == ((line - 1) & 0xFFFFFFFF)
            early_ok = (self.early_tag[e0] == (d['early_row'] & 0xFFFFFFFF)
                        and self.early_tag[e1] == ((d['early_row'] + 1) & 0xFFFFFFFF))
            valid = (d['map_test'] and d['map_live'] and d['map_live_prev'] and d['map_early0']
                     and d['map_early1'] and live_prev_ok and early_ok)
            first = d['first_line']
            inspected = (g.at_or_after(d['test_line'], first) and g.at_or_after(line - 1, first)
                         and g.at_or_after(d['early_row'], first))
            gap = (line - d['test_line']) & 0xFFFFF
            wafer = (d['wafer'] + gap if d['mirrored'] else d['wafer'] - gap) & 0xFFFFF
            invalid = (self.invalid_sticky and self.swath_open and not d['start']) or d['invalid']
            info = {
                'phantom': 0, 'start': int((not self.swath_open) or d['start']), 'end': d['end'],
                'invalid': int(bool(invalid)), 'valid': int(bool(valid)),
                'inspected': int(bool(inspected) and not invalid), 'live_good': d['crc_good'],
                'missing': d['missing'], 'test_line': d['test_line'] & 0xFFFFFFFF,
                'wafer': wafer, 'die': max(d['die'] - 1, 0), 'swath': d['swath'],
                'first_line': first & 0xFFFFFFFF, 'live_die': d['die'],
                'index': self.index & 0xFFFF, 'slot': self.index % 32,
            }
            t, rl, re = g.register(ln.live, self.live_prev, ln.test, self.early_buf[e0],
                                   self.early_buf[e1], d['tx'], d['ty'], d['ex'], d['ey'])
            rows.append({'info': info, 'T': t, 'Rl': rl, 'Re': re})
            self.invalid_sticky = bool(invalid)
            self.swath_open = True
            self.prev_present = True
            self.prev_line = line & 0xFFFFFFFF
            self.live_prev = ln.live
            self.index += 1
            self.last_info = info
            if d['end']:
                self.phantom_pending = True
        if self.phantom_pending:
            rows.append(self._phantom())
        return rows


def compare_stream(rows, gain, floor, region_bits=3):
    """Rows as the compare emits them: each row once its successor has arrived."""
    out = []
    for k in range(1, len(rows)):
        prev, cur = rows[k - 1], rows[k]
        if prev['info']['phantom']:
            continue
        window = []
        for r in (rows[k - 2] if k >= 2 else None, prev, cur):
            if r is None:
                window.append(None)
            else:
                window.append({'T': r['T'], 'Rl': r['Rl'], 'Re': r['Re'],
                               'valid': bool(r['info']['valid']),
                               'inspected': bool(r['info']['inspected'])})
        res = g.compare_row(window, 1, gain, floor, region_bits)
        info = dict(prev['info'])
        info['end'] = cur['info']['phantom']
        out.append({'info': info, 'T': prev['T'], 'Rl': prev['Rl'], 'res': res})
    return out


def extract_stream(emitted, number=0):
    """Records, crops and drop counts of a stream of emitted rows, swath by swath."""
    records, crops = [], {}
    drops = {'run_drops': 0, 'crop_drops': 0}
    swath_rows = []
    for row in emitted:
        if row['info']['start']:
            swath_rows = []
        swath_rows.append(row)
        if row['info']['end']:
            recs, cr, number, counts = _extract_swath(swath_rows, number)
            records += recs
            crops.update(cr)
            for key in drops:
                drops[key] += counts[key]
            swath_rows = []
    return records, crops, number, swath_rows, drops


def _extract_swath(srows, number):
    rows = []
    results = []
    invalid_from = None
    released = crc = missing = suppressed = dies = 0
    for k, r in enumerate(srows):
        info = r['info']
        rows.append({'T': r['T'], 'Rl': r['Rl'], 'inspected': bool(info['inspected']),
                     'test_line': info['test_line'], 'wafer': info['wafer'], 'die': info['die']})
        results.append(r['res'])
        if info['invalid'] and invalid_from is None:
            invalid_from = k
        suppressed += r['res']['suppressed']
        if info['invalid']:
            continue
        released += 1
        crc += 0 if info['live_good'] else 1
        missing += info['missing']
        dies = max(dies, info['live_die'] + 1)
    first = srows[0]['info']
    info = {'swath': first['swath'], 'first_line': first['first_line'], 'released': released,
            'crc_failed': crc, 'missing': missing, 'suppressed': suppressed, 'dies': dies,
            'invalid_from': invalid_from}
    if invalid_from is not None:
        info['invalid_from'] = invalid_from
    return g.extract_swath(rows, results, info, number)


def beats(row):
    return g.pack_beats(row)
