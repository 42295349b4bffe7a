// Compare engine, px domain
#include "engine.hpp"

#include <algorithm>
#include <cstdlib>
#include <cstring>

namespace d2d::detail {

int kernel(const uint8_t* a, const uint8_t* b, int c, int fx, int fy)
{
    auto at = [](const uint8_t* r, int i) { return int(r[std::clamp(i, 0, kLineWidth - 1)]); };
    return ((16 - fx) * (16 - fy) * at(a, c) + fx * (16 - fy) * at(a, c + 1) +
            (16 - fx) * fy * at(b, c) + fx * fy * at(b, c + 1) + 128) >> 8;
}

void kernel_row(const uint8_t* a, const uint8_t* b, int shift, int fx, int fy, uint8_t* out)
{
    const int w00 = (16 - fx) * (16 - fy), w01 = fx * (16 - fy);
    const int w10 = (16 - fx) * fy, w11 = fx * fy;
    int first = std::max(0, -shift), last = std::min(kLineWidth - 1, kLineWidth - 2 - shift);
    for (int x = 0; x < kLineWidth; ++x) {
        if (x < first || x > last) {
            out[x] = uint8_t(kernel(a, b, x + shift, fx, fy));
            continue;
        }
        int c = x + shift;
        out[x] = uint8_t((w00 * a[c] + w01 * a[c + 1] + w10 * b[c] + w11 * b[c + 1] + 128) >> 8);
    }
}

Engine::Engine(const EngineConfig& config, Expected& out)
    : config_(config),
      g_(config.geometry),
      out_(out),
      ring_(size_t(config.geometry.ring_slots) * kLineWidth),
      map_(size_t(config.geometry.ring_slots)),
      strip_(size_t(config.geometry.strip_rows) * kStripColumns),
      strip_tag_(size_t(config.geometry.strip_rows)),
      strip_flag_(size_t(config.geometry.strip_rows))
{
    out_.counters["label_drops"] += 0;
    out_.counters["crops_dropped_extraction"] += 0;
}

int64_t Engine::slot(int64_t line) const
{
    int64_t r = line % g_.ring_slots;
    return r < 0 ? r + g_.ring_slots : r;
}

bool Engine::usable(int64_t line) const
{
    return line >= first_ && map_[size_t(slot(line))];
}

OutputRow* Engine::history(int64_t seq)
{
    if (rows_.empty() || seq < rows_.front().seq || seq > rows_.back().seq)
        return nullptr;
    return &rows_[size_t(seq - rows_.front().seq)];
}

int Extractor::find(int b)
{
    while (blobs_[b].parent != b) {
        blobs_[b].parent = blobs_[blobs_[b].parent].parent;
        b = blobs_[b].parent;
    }
    return b;
}

void Engine::put_record(const std::array<uint8_t, 32>& bytes)
{
    Record r;
    r.bytes = bytes;
    r.group = uint64_t(group_);
    out_.records.push_back(r);
}

// Swath boundaries

void Engine::start_swath(const Descriptor& d)
{
    active_ = true;
    lost_ = false;
    number_ = d.swath;
    first_ = d.line;
    mirrored_ = d.mirrored;
    accept_previous_ = have_previous_ && previous_valid_ && previous_number_ == uint16_t(number_ - 1);
    merge_previous_ = accept_previous_ && previous_merge_valid_;
    runs_lost_ = false;
    released_ = failed_ = missing_ = suppressed_ = records_ = 0;
    dies_seen_ = 0;

    effect_ = config_.table[0];
    next_block_ = 1;
    next_switch_ = first_ + g_.block + g_.align_line;
    earlier_lag_ = std::max(1, (g_.pitch + g_.block / 2) / g_.block);
    measured_.clear();
    block_rows_.clear();
    block_rows_.push_back(out_.offsets.size());
    out_.offsets.push_back({number_, 0, uint32_t(first_), effect_});
    die_.reset(effect_.tx >> 4, effect_.ty >> 4);
    die_window_.clear();
    die_block_ = 0;
    seam_.reset();
    seam_block_ = 0;

    rows_.clear();
    seq_ = 0;
    extractor_.clear();
    crops_.clear();
    allowance_ = kCropBurst;
    allowance_row_ = -1;
}

void Engine::lose()
{
    lost_ = true;
    die_window_.clear();
    extractor_.clear();
    capture_crops(true);
}

void Engine::end_swath()
{
    // close every open blob and take the remaining crops
    if (!lost_) {
        std::vector<DefectPixel> none;
        if (!rows_.empty())
            extract(rows_.back(), none);
        capture_crops(true);
    }

    // report the measurements of every block
    int blocks = int(block_rows_.size());
    while (int(measured_.size()) < blocks)
        close_block(int(measured_.size()));
    die_window_.clear();
    close_die(die_block_);
    for (int b = 0; b < blocks; ++b) {
        BlockOffsets& row = out_.offsets[block_rows_[size_t(b)]];
        row.die_valid = measured_[b].die_valid;
        row.die_tx = measured_[b].tx;
        row.die_ty = measured_[b].ty;
        row.seam_valid = measured_[b].seam_valid;
        row.seam_sx = measured_[b].sx;
        row.seam_sy = measured_[b].sy;
    }
    out_.counters["die_blocks"] += blocks;
    out_.counters["seam_blocks"] += blocks;
    for (const Measurement& m : measured_) {
        out_.counters["die_valid_blocks"] += m.die_valid;
        out_.counters["seam_valid_blocks"] += m.seam_valid;
    }

    // swath record
    std::array<uint8_t, 32> b{};
    auto put = [&b](int at, int size, uint64_t v) {
        for (int i = 0; i < size; ++i)
            b[size_t(at + i)] = uint8_t(v >> (8 * i));
    };
    ++group_;
    put(0, 4, record_number_++);
    put(4, 1, 2);
    put(5, 1, (lost_ || runs_lost_ ? 0 : 1) | (runs_lost_ ? 4 : 0));
    put(6, 2, number_);
    put(8, 4, uint32_t(first_));
    put(12, 4, released_);
    put(16, 2, std::min<uint32_t>(failed_, 65535));
    put(18, 2, std::min<uint32_t>(missing_, 65535));
    put(20, 4, suppressed_);
    put(24, 4, records_);
    put(28, 2, std::min<uint32_t>(allowance_drops_, 65535));
    put(30, 2, uint32_t(dies_seen_));
    put_record(b);
    allowance_drops_ = 0;
    out_.counters["swath_records"] += 1;
    out_.counters["invalid_swaths"] += lost_ || runs_lost_;

    // write the swath's strip rows for the next swath
    for (const StripWrite& w : strip_writes_) {
        std::memcpy(&strip_[size_t(w.index) * kStripColumns], w.data, kStripColumns);
        strip_tag_[w.index] = w.tag;
        strip_flag_[w.index] = w.good ? 1 : 0;
    }
    strip_writes_.clear();

    have_previous_ = true;
    previous_number_ = number_;
    previous_valid_ = !lost_;
    previous_merge_valid_ = !lost_ && !runs_lost_;
    active_ = false;
}

void Engine::finish()
{
    if (active_)
        end_swath();
}

// Offsets in effect

void Engine::close_block(int block)
{
    if (int(measured_.size()) > block)
        return;
    measured_.resize(size_t(block) + 1);
    Measurement& m = measured_[size_t(block)];
    if (seam_block_ == block)
        m.seam_valid = seam_.result(std::max(1, g_.block / 4), m.sx, m.sy);
}

// The die sums of a block take lines until two lines after it, so they
// close only at the switch that follows or at the swath's end.
void Engine::close_die(int block)
{
    close_block(block);
    Measurement& m = measured_[size_t(block)];
    if (die_block_ == block)
        m.die_valid = die_.result(std::max(1, (g_.block - g_.align_line) / 4), m.tx, m.ty);
}

void Engine::advance_offsets(int64_t line)
{
    while (line >= next_switch_) {
        int c = next_block_;
        close_die(c - 1);
        if (config_.correlator) {
            const Measurement& m = measured_[size_t(c - 1)];
            if (m.die_valid) {
                effect_.tx = m.tx;
                effect_.ty = m.ty;
            }
            int j = c - earlier_lag_;
            if (j >= 0 && measured_[size_t(j)].die_valid) {
                effect_.ex = measured_[size_t(j)].tx;
                effect_.ey = measured_[size_t(j)].ty;
            }
            if (m.seam_valid) {
                effect_.sx = m.sx;
                effect_.sy = m.sy;
            }
        } else {
            effect_ = config_.table[size_t(c % 16)];
        }
        block_rows_.push_back(out_.offsets.size());
        out_.offsets.push_back({number_, c, uint32_t(next_switch_), effect_});
        die_.reset(effect_.tx >> 4, effect_.ty >> 4);
        die_block_ = c;
        ++next_block_;
        next_switch_ += g_.block;
    }
}

void Engine::correlate(const Descriptor& d, const uint8_t* pixels, int64_t test_line)
{
    const bool good = d.crc_good && d.complete;
    int64_t offset = d.line - first_;
    int64_t block = offset / g_.block;

    // die alignment on even lines after the alignment line, over the test
    // rows that the released lines around them brought
    DieWindow::Line line;
    line.block = int(block);
    line.test_row = uint16_t(test_line);
    line.usable = usable(test_line);
    line.candidate = good && offset - block * g_.block >= g_.align_line && (offset & 1) == 0;
    if (line.candidate)
        line.live.assign(pixels, pixels + kLineWidth);
    line.test.assign(ring_row(test_line), ring_row(test_line) + kLineWidth);
    const uint8_t* test[5];
    const DieWindow::Line* done = die_window_.push(std::move(line), test);
    if (done && done->block == die_block_)
        die_.add(done->live.data(), test);

    if (!good)
        return;

    // seam against the previous swath's strip
    if (accept_previous_ && seam_block_ == block) {
        const uint8_t* strip[9];
        uint16_t tag = uint16_t(number_ - 1);
        for (int k = 0; k < 9; ++k) {
            uint32_t row = (d.row - uint32_t(k - SeamCorrelator::kRange)) & 0xFFFFF;
            uint32_t index = row % uint32_t(g_.strip_rows);
            if (strip_tag_[index] != tag || !(strip_flag_[index] & 1))
                return;
            strip[k] = &strip_[size_t(index) * kStripColumns];
        }
        seam_.add(strip, pixels);
    }
}

// Registration

OutputRow& Engine::produce(const Descriptor& d, const uint8_t* pixels)
{
    const int64_t L = d.line;
    const int ty = effect_.ty >> 4;
    const int64_t l = L - g_.pitch + ty;
    const int64_t y0 = L - 2 * int64_t(g_.pitch) + ty + (effect_.ey >> 4);

    if (rows_.size() >= 24)
        rows_.pop_front();
    rows_.emplace_back();
    OutputRow& o = rows_.back();
    o.seq = seq_++;
    o.test_line = l;
    o.live_line = L;
    int step = d.mirrored ? -1 : 1;
    o.wafer_row = uint32_t(int64_t(d.row) - step * (L - l)) & 0xFFFFF;
    o.die = uint8_t(d.die > 0 ? d.die - 1 : 0);
    o.inspected = L - 1 >= first_ && l >= first_ && y0 >= first_;
    o.valid = d.crc_good && d.complete && usable(L - 1) && usable(l) && usable(y0) && usable(y0 + 1);
    o.seam_x = (effect_.sx + 8) >> 4;
    o.seam_y = (effect_.sy + 8) >> 4;

    uint8_t re[kLineWidth];
    std::memcpy(o.t, ring_row(l), kLineWidth);
    kernel_row(pixels, previous_, (-effect_.tx) >> 4, (-effect_.tx) & 15, effect_.ty & 15, o.rl);
    kernel_row(ring_row(y0), ring_row(y0 + 1), effect_.ex >> 4, effect_.ex & 15, effect_.ey & 15, re);
    for (int x = 0; x < kLineWidth; ++x) {
        o.d1[x] = int16_t(o.t[x] - o.rl[x]);
        o.d2[x] = int16_t(o.t[x] - re[x]);
        o.n[x] = uint8_t(std::abs(o.rl[x] - re[x]));
    }
    return o;
}

// Released line

void Engine::line(const Descriptor& d, const uint8_t* pixels)
{
    if (d.lost) {
        if (active_ && !lost_)
            lose();
        return;
    }
    if (!active_ || d.swath != number_) {
        if (active_)
            end_swath();
        start_swath(d);
    }
    if (lost_) {
        if (d.last)
            end_swath();
        return;
    }

    const int64_t L = d.line;

    // skip the slots of missing lines
    for (int k = 1; k <= d.missing; ++k)
        map_[size_t(slot(L - k))] = 0;
    missing_ += d.missing;

    // close finished blocks and switch offsets
    int64_t block = (L - first_) / g_.block;
    while (int64_t(measured_.size()) < block)
        close_block(int(measured_.size()));
    if (seam_block_ != block) {
        seam_.reset();
        seam_block_ = int(block);
    }
    advance_offsets(L);

    // register, then write the line into its slot
    OutputRow& row = produce(d, pixels);
    int64_t test_line = row.test_line;
    std::memcpy(&ring_[size_t(slot(L)) * kLineWidth], pixels, kLineWidth);
    map_[size_t(slot(L))] = d.crc_good && d.complete;
    std::memcpy(previous_, pixels, kLineWidth);
    ++released_;
    failed_ += !d.crc_good;
    dies_seen_ = std::max(dies_seen_, int(d.die) + 1);

    correlate(d, pixels, test_line);

    // keep the strip columns for the next swath
    StripWrite w;
    w.index = d.row % uint32_t(g_.strip_rows);
    w.tag = number_;
    w.good = d.crc_good && d.complete;
    std::memcpy(w.data, pixels + kLineWidth - kStripColumns, kStripColumns);
    strip_writes_.push_back(w);

    // compare the row before this one
    if (seq_ >= 2)
        compare(seq_ - 2);
    capture_crops(false);

    if (d.last)
        end_swath();
}

// Comparison

void Engine::compare(int64_t centre)
{
    OutputRow* a = history(centre - 1);
    OutputRow* m = history(centre);
    OutputRow* b = history(centre + 1);
    std::vector<DefectPixel> defects;
    bool inspected = a && m && b && a->inspected && m->inspected && b->inspected;
    bool valid = inspected && a->valid && m->valid && b->valid;
    if (inspected) {
        int c1[kLineWidth], c2[kLineWidth], cn[kLineWidth];
        for (int x = 0; x < kLineWidth; ++x) {
            c1[x] = a->d1[x] + m->d1[x] + b->d1[x];
            c2[x] = a->d2[x] + m->d2[x] + b->d2[x];
            cn[x] = a->n[x] + m->n[x] + b->n[x];
        }
        for (int x = 0; x < kLineWidth; ++x) {
            int xl = x > 0 ? x - 1 : 0, xr = x < kLineWidth - 1 ? x + 1 : kLineWidth - 1;
            int s1 = c1[xl] + c1[x] + c1[xr];
            int s2 = c2[xl] + c2[x] + c2[xr];
            int n = cn[xl] + cn[x] + cn[xr];
            int region = m->t[x] >> 5;
            int t = std::max(config_.floor[size_t(region)], (config_.gain[size_t(region)] * n) >> 4);
            if (std::abs(s1) > t && std::abs(s2) > t && (s1 > 0) == (s2 > 0)) {
                if (valid)
                    defects.push_back({x, std::min(std::abs(s1), std::abs(s2)), n, s1 > 0});
                else
                    ++suppressed_;
            }
        }
        if (valid)
            inspected_pixels += kLineWidth;
    }
    if (m)
        extract(*m, defects);
}

// Extraction

void Extractor::clear()
{
    blobs_.clear();
    runs_.clear();
}

void Extractor::row(const RowInfo& row, const std::vector<DefectPixel>& pixels, std::vector<Blob>& closed,
                    uint64_t& dropped)
{
    // count the labels held by blobs still open after the row above
    std::vector<int> open_roots;
    for (const Run& p : runs_) {
        int r = find(p.blob);
        if (std::find(open_roots.begin(), open_roots.end(), r) == open_roots.end())
            open_roots.push_back(r);
    }
    size_t labels = open_roots.size();

    std::vector<Run> current;
    size_t i = 0;
    int runs = 0;
    while (i < pixels.size()) {
        size_t j = i;
        while (j + 1 < pixels.size() && pixels[j + 1].x == pixels[j].x + 1)
            ++j;
        int x0 = pixels[i].x, x1 = pixels[j].x;

        // runs past the row's limit are dropped in column order
        if (++runs > kRunsPerRow) {
            ++dropped;
            i = j + 1;
            continue;
        }

        // join the blobs of the row above that touch this run
        int root = -1;
        for (const Run& p : runs_) {
            if (p.x0 > x1 + 1 || p.x1 < x0 - 1)
                continue;
            int r = find(p.blob);
            if (root < 0) {
                root = r;
            } else if (r != root) {
                Blob& k = blobs_[size_t(root)];
                Blob& q = blobs_[size_t(r)];
                q.parent = root;
                k.first_seq = std::min(k.first_seq, q.first_seq);
                k.first_line = std::min(k.first_line, q.first_line);
                k.last_seq = std::max(k.last_seq, q.last_seq);
                k.first_col = std::min(k.first_col, q.first_col);
                k.last_col = std::max(k.last_col, q.last_col);
                k.pixels += q.pixels;
                bool better = q.peak_strength > k.peak_strength ||
                              (q.peak_strength == k.peak_strength &&
                               (q.peak_seq < k.peak_seq || (q.peak_seq == k.peak_seq && q.peak_col < k.peak_col)));
                if (better) {
                    k.peak_strength = q.peak_strength;
                    k.peak_seq = q.peak_seq;
                    k.peak_col = q.peak_col;
                    k.peak_n = q.peak_n;
                    k.bright = q.bright;
                    k.peak_line = q.peak_line;
                    k.peak_row = q.peak_row;
                    k.peak_die = q.peak_die;
                    k.seam_x = q.seam_x;
                    k.seam_y = q.seam_y;
                }
            }
        }
        // a new blob needs a free label
        if (root < 0 && labels >= size_t(kLabels)) {
            ++dropped;
            i = j + 1;
            continue;
        }
        if (root < 0) {
            ++labels;
            root = int(blobs_.size());
            Blob n{};
            n.parent = root;
            n.first_seq = row.seq;
            n.first_line = row.test_line;
            n.first_col = x0;
            n.last_col = x1;
            n.peak_strength = -1;
            blobs_.push_back(n);
        }

        // add the run's pixels
        Blob& k = blobs_[size_t(root)];
        k.last_seq = row.seq;
        k.first_col = std::min(k.first_col, x0);
        k.last_col = std::max(k.last_col, x1);
        for (size_t p = i; p <= j; ++p) {
            const DefectPixel& d = pixels[p];
            ++k.pixels;
            bool better = d.strength > k.peak_strength ||
                          (d.strength == k.peak_strength &&
                           (row.seq < k.peak_seq || (row.seq == k.peak_seq && d.x < k.peak_col)));
            if (better) {
                k.peak_strength = d.strength;
                k.peak_seq = row.seq;
                k.peak_col = d.x;
                k.peak_n = d.n;
                k.bright = d.bright;
                k.peak_line = row.test_line;
                k.peak_row = row.wafer_row;
                k.peak_die = row.die;
                k.seam_x = row.seam_x;
                k.seam_y = row.seam_y;
            }
        }
        current.push_back({x0, x1, root});
        i = j + 1;
    }

    // close the blobs that no run of this row touches
    std::vector<int> continuing;
    for (Run& r : current) {
        r.blob = find(r.blob);
        continuing.push_back(r.blob);
    }
    std::vector<int> closing;
    for (const Run& p : runs_) {
        int r = find(p.blob);
        if (std::find(continuing.begin(), continuing.end(), r) == continuing.end() &&
            std::find(closing.begin(), closing.end(), r) == closing.end())
            closing.push_back(r);
    }
    std::sort(closing.begin(), closing.end(), [this](int p, int q) {
        const Blob& a = blobs_[size_t(p)];
        const Blob& b = blobs_[size_t(q)];
        return a.first_line != b.first_line ? a.first_line < b.first_line : a.first_col < b.first_col;
    });
    for (int c : closing)
        closed.push_back(blobs_[size_t(c)]);
    runs_ = std::move(current);

    // drop closed blobs once nothing refers to them
    if (runs_.empty())
        blobs_.clear();
}

CropWindow crop_window(int64_t peak_seq, int64_t last_seq, int peak_col)
{
    return {std::max(peak_seq - 8, last_seq - 14), std::clamp(peak_col - 8, 0, kLineWidth - 16)};
}

void Engine::extract(const OutputRow& row, const std::vector<DefectPixel>& pixels)
{
    ++group_;
    RowInfo info{row.seq, row.test_line, row.wafer_row, row.die, row.seam_x, row.seam_y};
    std::vector<Blob> closed;
    uint64_t dropped = 0;
    extractor_.row(info, pixels, closed, dropped);
    out_.counters["label_drops"] += dropped;
    runs_lost_ = runs_lost_ || dropped > 0;
    for (Blob& b : closed)
        record(b);
}

void Engine::record(Blob& k)
{
    std::array<uint8_t, 32> b{};
    auto put = [&b](int at, int size, uint64_t v) {
        for (int i = 0; i < size; ++i)
            b[size_t(at + i)] = uint8_t(v >> (8 * i));
    };

    // look the defect up among the previous swath's overlap defects
    bool merged = false;
    if (k.peak_col <= MergeTable::kLookupLastColumn && merge_previous_) {
        out_.counters["merge_lookups"] += 1;
        merged = merge_.match(uint16_t(number_ - 1), (k.peak_row - uint32_t(k.seam_y)) & 0xFFFFF,
                              k.peak_col - k.seam_x, k.bright);
        out_.counters["merged"] += merged;
    }
    if (k.peak_col >= MergeTable::kInsertFirstColumn) {
        bool stored = merge_.insert(number_, k.peak_row, k.peak_col - (kLineWidth - kStripColumns), k.bright);
        out_.counters["merge_inserts"] += stored;
        out_.counters["merge_overflow"] += !stored;
    }
    bool overlap = k.peak_col < kStripColumns || k.peak_col >= kLineWidth - kStripColumns;

    uint32_t number = record_number_++;
    put(0, 4, number);
    put(4, 1, 1);
    put(5, 1, (k.bright ? 1 : 0) | (overlap ? 2 : 0) | (merged ? 4 : 0));
    put(6, 2, number_);
    put(8, 4, uint32_t(k.peak_line));
    put(12, 4, (k.peak_row & 0xFFFFF) | uint32_t(k.peak_die) << 20);
    put(16, 2, uint32_t(k.peak_col));
    put(18, 2, uint32_t(k.first_col));
    put(20, 2, uint32_t(k.last_col));
    put(22, 2, uint32_t(std::min<int64_t>(k.peak_seq - k.first_seq, 65535)));
    put(24, 2, uint32_t(std::min<int64_t>(k.last_seq - k.first_seq + 1, 65535)));
    put(26, 2, std::min<uint32_t>(k.pixels, 65535));
    put(28, 2, uint32_t(k.peak_strength));
    put(30, 2, uint32_t(k.peak_n));
    put_record(b);
    ++records_;
    out_.counters["defect_records"] += 1;

    // refill the crop allowance by the rows since the swath's previous record
    if (allowance_row_ >= 0)
        allowance_ = std::min<int64_t>(kCropBurst, allowance_ + kCropRate * (k.last_seq - allowance_row_));
    allowance_row_ = k.last_seq;
    bool granted = allowance_ > 0;
    if (granted) {
        --allowance_;
    } else {
        out_.counters["crops_dropped_extraction"] += 1;
        ++allowance_drops_;
    }

    PendingCrop c;
    c.record = number;
    c.granted = granted;
    CropWindow window = crop_window(k.peak_seq, k.last_seq, k.peak_col);
    c.top_seq = window.top_seq;
    c.peak_seq = k.peak_seq;
    c.peak_line = k.peak_line;
    c.left = window.left;
    crops_.push_back(c);
}

void Engine::capture_crops(bool final)
{
    int64_t newest = rows_.empty() ? -1 : rows_.back().seq;
    size_t kept = 0;
    for (size_t i = 0; i < crops_.size(); ++i) {
        const PendingCrop& p = crops_[i];
        if (!final && p.top_seq + 15 > newest) {
            crops_[kept++] = p;
            continue;
        }
        Crop c;
        c.record = p.record;
        c.left = uint16_t(p.left);
        OutputRow* top = history(p.top_seq);
        c.top_line = uint32_t(top ? top->test_line : p.peak_line - (p.peak_seq - p.top_seq));
        for (int r = 0; r < 16; ++r) {
            OutputRow* row = history(p.top_seq + r);
            if (!row || !row->inspected)
                continue;
            std::memcpy(&c.test[size_t(16 * r)], row->t + p.left, 16);
            std::memcpy(&c.reference[size_t(16 * r)], row->rl + p.left, 16);
        }
        if (p.granted) {
            out_.crops.push_back(c);
            out_.counters["crops"] += 1;
        } else {
            out_.spare_crops.push_back(c);
        }
    }
    crops_.resize(kept);
}

}  // namespace d2d::detail
