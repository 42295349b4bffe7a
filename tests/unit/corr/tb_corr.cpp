// Correlator unit testbench
#include "Vcorr_unit.h"
#include "verilated.h"

#include "correlator.hpp"
#include "d2d/model.hpp"
#include "engine.hpp"
#include "link.hpp"
#include "wafer.hpp"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <stdexcept>
#include <string>
#include <vector>

using namespace d2d;
using detail::DieCorrelator;
using detail::SeamCorrelator;

namespace {

int failures = 0;

void fail(const char* format, ...)
{
    va_list args;
    va_start(args, format);
    std::printf("FAIL ");
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    ++failures;
}

// ----------------------------------------------------------------------
// Lines as the px memory module hands them to the unit
// ----------------------------------------------------------------------

struct StripRow {
    uint32_t row = 0;
    uint8_t pixels[kStripColumns] = {};
    uint16_t tag[2] = {0, 0};
    bool written[2] = {false, false};
};

struct Delivered {
    Descriptor raw;
    uint16_t swath = 0;
    uint16_t block = 0;
    uint32_t row = 0;
    uint16_t test_row = 0;
    int tx = 0, ty = 0;
    int seam_minimum = 1, die_minimum = 1;
    bool first = false, last = false, lost = false, good = false, die_line = false, usable = false;
    bool previous = false;
    std::vector<uint8_t> live, test;
    std::vector<StripRow> rows;
    uint32_t words[4] = {};
};

void put_bits(uint32_t* words, int at, int width, uint64_t value)
{
    for (int i = 0; i < width; ++i)
        if ((value >> i) & 1)
            words[(at + i) / 32] |= 1u << ((at + i) % 32);
}

void pack(Delivered& x)
{
    std::memset(x.words, 0, sizeof x.words);
    put_bits(x.words, 0, 16, x.swath);
    put_bits(x.words, 16, 20, x.row);
    put_bits(x.words, 36, 16, x.block);
    put_bits(x.words, 52, 16, x.test_row);
    put_bits(x.words, 68, 7, uint64_t(x.tx) & 0x7F);
    put_bits(x.words, 75, 9, uint64_t(x.ty) & 0x1FF);
    put_bits(x.words, 84, 14, uint64_t(x.seam_minimum));
    put_bits(x.words, 98, 14, uint64_t(x.die_minimum));
    put_bits(x.words, 112, 1, x.first);
    put_bits(x.words, 113, 1, x.last);
    put_bits(x.words, 114, 1, x.lost);
    put_bits(x.words, 115, 1, x.good);
    put_bits(x.words, 116, 1, x.die_line);
    put_bits(x.words, 117, 1, x.usable);
    put_bits(x.words, 118, 1, x.previous);
}

std::vector<uint32_t> strip_beats(const Delivered& x)
{
    std::vector<uint32_t> beats;
    beats.push_back(uint32_t(x.rows.size()));
    for (const StripRow& r : x.rows) {
        beats.push_back(r.row);
        for (int half = 0; half < 2; ++half) {
            for (int b = 0; b < 8; ++b) {
                const uint8_t* p = &r.pixels[32 * half + 4 * b];
                beats.push_back(uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24);
            }
            beats.push_back(uint32_t(r.tag[half]) | uint32_t(r.written[half] ? 1 : 0) << 16);
        }
    }
    return beats;
}

// The px memory module's view: ring, line-valid map, strip and offsets in
// effect, following the model's engine rule for rule.
class PxMemory {
public:
    PxMemory(const EngineConfig& config, const Expected& engine_out)
        : g_(config.geometry), engine_out_(engine_out),
          ring_(size_t(g_.ring_slots) * kLineWidth), map_(size_t(g_.ring_slots)),
          strip_(size_t(g_.strip_rows) * kStripColumns), tag_(size_t(g_.strip_rows)), flag_(size_t(g_.strip_rows))
    {
    }

    Delivered line(const Descriptor& d, const uint8_t* pixels);
    void finish()
    {
        if (active_)
            end_swath();
    }

    // strip rows whose tag is wrong, for the case report
    int wrong_tags = 0, unwritten = 0;

private:
    int64_t slot(int64_t line) const
    {
        int64_t r = line % g_.ring_slots;
        return r < 0 ? r + g_.ring_slots : r;
    }
    bool usable(int64_t line) const { return line >= first_ && map_[size_t(slot(line))]; }
    void end_swath();
    StripRow strip_row(uint32_t row) const;

    Geometry g_;
    const Expected& engine_out_;
    std::vector<uint8_t> ring_, map_;
    std::vector<uint8_t> strip_;
    std::vector<uint16_t> tag_;
    std::vector<uint8_t> flag_;
    struct Pending {
        uint32_t index;
        uint16_t tag;
        bool good;
        uint8_t data[kStripColumns];
    };
    std::vector<Pending> pending_;

    bool active_ = false, lost_ = false;
    uint16_t number_ = 0;
    int64_t first_ = 0;
    int step_ = 1;
    uint32_t ahead_ = 0;
    bool have_previous_ = false, previous_valid_ = false;
    uint16_t previous_number_ = 0;
    bool accept_ = false;
};

StripRow PxMemory::strip_row(uint32_t row) const
{
    StripRow s;
    s.row = row & 0xFFFFF;
    uint32_t index = s.row % uint32_t(g_.strip_rows);
    std::memcpy(s.pixels, &strip_[size_t(index) * kStripColumns], kStripColumns);
    for (int half = 0; half < 2; ++half) {
        s.tag[half] = tag_[index];
        s.written[half] = flag_[index] & 1;
    }
    return s;
}

void PxMemory::end_swath()
{
    for (const Pending& p : pending_) {
        std::memcpy(&strip_[size_t(p.index) * kStripColumns], p.data, kStripColumns);
        tag_[p.index] = p.tag;
        flag_[p.index] = p.good ? 1 : 0;
    }
    pending_.clear();
    have_previous_ = true;
    previous_number_ = number_;
    previous_valid_ = !lost_;
    active_ = false;
}

Delivered PxMemory::line(const Descriptor& d, const uint8_t* pixels)
{
    Delivered x;
    x.raw = d;
    x.swath = d.swath;
    x.row = d.row & 0xFFFFF;
    x.last = d.last;
    x.good = d.crc_good && d.complete;
    x.seam_minimum = std::max(1, g_.block / 4);
    x.die_minimum = std::max(1, (g_.block - g_.align_line) / 4);
    x.live.assign(pixels, pixels + kLineWidth);
    x.test.assign(kLineWidth, 0);

    if (d.lost) {
        if (active_ && !lost_)
            lost_ = true;
        x.lost = true;
        x.block = uint16_t(active_ ? (int64_t(d.line) - first_) / g_.block : 0);
        pack(x);
        return x;
    }
    if (!active_ || d.swath != number_) {
        if (active_)
            end_swath();
        active_ = true;
        lost_ = false;
        number_ = d.swath;
        first_ = d.line;
        step_ = d.mirrored ? -1 : 1;
        accept_ = have_previous_ && previous_valid_ && previous_number_ == uint16_t(number_ - 1);
        x.first = true;
    }
    const int64_t L = d.line;
    const int64_t offset = L - first_;
    x.block = uint16_t(offset / g_.block);
    x.previous = accept_;
    if (lost_) {
        pack(x);
        if (d.last)
            end_swath();
        return x;
    }

    for (int k = 1; k <= d.missing; ++k)
        map_[size_t(slot(L - k))] = 0;

    // offsets in effect: the engine has already switched for this line
    const Offsets& effect = engine_out_.offsets.back().effect;
    x.tx = effect.tx >> 4;
    x.ty = effect.ty >> 4;
    const int64_t l = L - g_.pitch + x.ty;
    x.test_row = uint16_t(l);
    x.usable = usable(l);
    x.die_line = (offset & 1) == 0 && offset % g_.block >= g_.align_line;
    std::memcpy(x.test.data(), &ring_[size_t(slot(l)) * kLineWidth], kLineWidth);

    // strip rows read ahead by four rows in the direction of travel
    const uint32_t r = x.row;
    const uint32_t far = (r + uint32_t(4 * step_)) & 0xFFFFF;
    int count = 9;
    if (!x.first) {
        int32_t gained = int32_t(((far - ahead_) & 0xFFFFF) << 12) >> 12;
        count = std::min(9, std::max(0, gained * step_));
    }
    for (int k = count - 1; k >= 0; --k) {
        StripRow s = strip_row((far - uint32_t(k * step_)) & 0xFFFFF);
        if (s.tag[0] != uint16_t(number_ - 1) && (s.written[0]))
            ++wrong_tags;
        if (!s.written[0])
            ++unwritten;
        x.rows.push_back(s);
    }
    ahead_ = far;

    std::memcpy(&ring_[size_t(slot(L)) * kLineWidth], pixels, kLineWidth);
    map_[size_t(slot(L))] = x.good;

    Pending p;
    p.index = x.row % uint32_t(g_.strip_rows);
    p.tag = number_;
    p.good = x.good;
    std::memcpy(p.data, pixels + kLineWidth - kStripColumns, kStripColumns);
    pending_.push_back(p);

    pack(x);
    if (d.last)
        end_swath();
    return x;
}

// ----------------------------------------------------------------------
// Reference: the unit's line rules over the model's correlator arithmetic
// ----------------------------------------------------------------------

struct Result {
    uint16_t swath = 0, block = 0;
    bool seam_found = false, seam_tie = false;
    int sx = 0, sy = 0, seam_lines = 0;
    bool die_found = false, die_tie = false;
    int tx = 0, ty = 0, die_lines = 0;
};

struct Counts {
    uint64_t lines = 0, seam_lines = 0, die_lines = 0, blocks = 0, seam_blocks = 0, die_blocks = 0;
    uint64_t rejected = 0, ties = 0;
};

class Reference {
public:
    void line(const Delivered& x);
    bool trace = false;
    std::vector<Result> results;
    Counts counts;

private:
    struct RowData {
        bool accepted;
        const uint8_t* pixels;
    };
    struct Entry {
        const Delivered* line;
        bool end;
    };

    void marker();
    void seam_line(const Delivered& x);
    void seam_close();
    void die_run();
    void die_close();
    void pair();

    bool active_ = false, ended_ = false;
    uint16_t swath_ = 0;

    bool seam_open_ = false;
    Result seam_block_;
    int seam_minimum_ = 1;
    SeamCorrelator seam_;
    std::map<uint32_t, RowData> rows_;
    std::deque<Result> seam_done_;

    std::vector<Entry> entries_;
    size_t candidate_ = 0;
    bool die_open_ = false;
    Result die_block_;
    int die_minimum_ = 1;
    DieCorrelator die_;
    std::deque<Result> die_done_;
};

void Reference::line(const Delivered& x)
{
    ++counts.lines;
    const bool fresh = x.first || !active_ || x.swath != swath_;
    if (fresh && active_ && !ended_) {
        marker();
        ended_ = true;
    }
    if (fresh) {
        active_ = true;
        swath_ = x.swath;
        ended_ = false;
    }
    for (const StripRow& r : x.rows) {
        bool ok = true;
        for (int half = 0; half < 2; ++half)
            ok = ok && r.tag[half] == uint16_t(x.swath - 1) && r.written[half];
        counts.rejected += !ok;
    }
    if (ended_)
        return;
    if (x.lost) {
        marker();
        ended_ = true;
        return;
    }
    seam_line(x);
    entries_.push_back({&x, x.last});
    die_run();
    if (x.last) {
        if (seam_open_)
            seam_close();
        rows_.clear();
        ended_ = true;
        pair();
    }
}

void Reference::marker()
{
    if (seam_open_)
        seam_close();
    rows_.clear();
    if (!entries_.empty())
        entries_.back().end = true;
    die_run();
    pair();
}

void Reference::seam_line(const Delivered& x)
{
    if (seam_open_ && (x.swath != seam_block_.swath || x.block != seam_block_.block))
        seam_close();
    if (!seam_open_) {
        seam_open_ = true;
        seam_block_ = Result();
        seam_block_.swath = x.swath;
        seam_block_.block = x.block;
        seam_minimum_ = x.seam_minimum;
        seam_.reset();
    }
    for (const StripRow& r : x.rows) {
        bool ok = true;
        for (int half = 0; half < 2; ++half)
            ok = ok && r.tag[half] == uint16_t(x.swath - 1) && r.written[half];
        rows_[r.row] = {ok, r.pixels};
    }
    if (!(x.good && x.previous))
        return;
    const uint8_t* strip[9];
    for (int k = 0; k < 9; ++k) {
        uint32_t row = (x.row - uint32_t(k - SeamCorrelator::kRange)) & 0xFFFFF;
        auto it = rows_.find(row);
        if (it == rows_.end() || !it->second.accepted)
            return;
        strip[k] = it->second.pixels;
    }
    seam_.add(strip, x.live.data());
    ++counts.seam_lines;
}

void Reference::seam_close()
{
    Result& r = seam_block_;
    r.seam_lines = seam_.lines();
    if (r.seam_lines >= seam_minimum_ && r.seam_lines > 0) {
        r.seam_found = seam_.result(seam_minimum_, r.sx, r.sy);
        r.seam_tie = !r.seam_found;
    }
    if (!r.seam_found)
        r.sx = r.sy = 0;
    seam_done_.push_back(r);
    seam_open_ = false;
    pair();
}

void Reference::die_run()
{
    while (candidate_ < entries_.size()) {
        const size_t c = candidate_;
        const size_t occupancy = entries_.size() - c;
        const Entry& e = entries_[c];
        if (!(occupancy >= 3 || e.end || (occupancy >= 2 && entries_[c + 1].end)))
            break;
        const Delivered& x = *e.line;
        if (die_open_ && (x.swath != die_block_.swath || x.block != die_block_.block))
            die_close();
        if (!die_open_) {
            die_open_ = true;
            die_block_ = Result();
            die_block_.swath = x.swath;
            die_block_.block = x.block;
            die_minimum_ = x.die_minimum;
            die_.reset(0, 0);
        }
        bool contributes = x.good && x.die_line && c >= 2 && !entries_[c - 2].end && !entries_[c - 1].end && !e.end
                           && !(occupancy >= 2 && entries_[c + 1].end) && occupancy >= 3;
        if (contributes)
            for (int k = -2; k <= 2; ++k) {
                const Delivered& y = *entries_[size_t(int64_t(c) + k)].line;
                contributes = contributes && y.usable && y.test_row == uint16_t(x.test_row + k);
            }
        if (trace && x.die_line)
            std::printf("tb: candidate line %u row %u good %d usable %d adds %d\n", x.raw.line, x.test_row, x.good,
                        x.usable, contributes);
        if (contributes) {
            if (die_.lines() == 0)
                die_.reset(x.tx, x.ty);
            const uint8_t* test[5];
            for (int k = 0; k < 5; ++k)
                test[k] = entries_[c + size_t(k) - 2].line->test.data();
            die_.add(x.live.data(), test);
            ++counts.die_lines;
        }
        if (e.end)
            die_close();
        ++candidate_;
    }
}

void Reference::die_close()
{
    Result& r = die_block_;
    r.die_lines = die_.lines();
    if (r.die_lines >= die_minimum_ && r.die_lines > 0) {
        r.die_found = die_.result(die_minimum_, r.tx, r.ty);
        r.die_tie = !r.die_found;
    }
    if (!r.die_found)
        r.tx = r.ty = 0;
    die_done_.push_back(r);
    die_open_ = false;
    pair();
}

void Reference::pair()
{
    while (!seam_done_.empty() && !die_done_.empty()) {
        Result r = die_done_.front();
        const Result& s = seam_done_.front();
        if (s.swath != r.swath || s.block != r.block)
            fail("reference pairs seam block %d with die block %d", s.block, r.block);
        r.seam_found = s.seam_found;
        r.seam_tie = s.seam_tie;
        r.sx = s.sx;
        r.sy = s.sy;
        r.seam_lines = s.seam_lines;
        results.push_back(r);
        ++counts.blocks;
        counts.seam_blocks += r.seam_found;
        counts.die_blocks += r.die_found;
        counts.ties += r.seam_tie || r.die_tie;
        seam_done_.pop_front();
        die_done_.pop_front();
    }
}

// ----------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------

struct Scenario {
    ScenarioConfig config;
    // change a released line before both the model and the unit see it
    std::function<void(int swath, int64_t offset, Descriptor&, uint8_t*)> change;
    int64_t reset_at_line = -1;   // released line index at which corr_rst is pulsed
    bool px_reset = false;
    bool disabled = false;        // CONTROL.ENABLE cleared before the first line
    bool check_status = false;    // STATUS bit 0 in mid-swath and after the last swath
};

Scenario make_scenario(const std::string& name)
{
    Scenario s;
    if (name == "basic" || name == "reset" || name == "px-reset" || name == "short" || name == "tie"
        || name == "burst" || name == "disabled" || name == "swath-end") {
        s.config = preset("tb");
        s.config.engine.correlator = true;
    } else if (name == "table") {
        s.config = preset("tb");
        s.config.engine.correlator = false;
    } else if (name == "crc") {
        s.config = preset("tb-crc");
        s.config.engine.correlator = true;
    } else if (name == "loss") {
        s.config = preset("tb-loss");
        s.config.engine.correlator = true;
    } else if (name == "gap") {
        s.config = preset("tb");
        s.config.engine.correlator = true;
        apply_setting(s.config, "event", "missing,1,50,0,0,30");
        apply_setting(s.config, "event", "missing,2,70,0,0,3");
    } else if (name == "icarus") {
        s.config = preset("tb");
        s.config.engine.correlator = true;
        s.config.wafer.dies_per_swath = {4, 4};
    } else {
        throw std::runtime_error("unknown scenario " + name);
    }
    const Geometry& g = s.config.engine.geometry;

    // a band without features along x in blocks 2 and 3 of the second swath
    if (name == "tie") {
        s.change = [g](int swath, int64_t offset, Descriptor&, uint8_t* pixels) {
            if (swath == 1 && offset >= 2 * g.block - g.pitch - 8 && offset < 4 * g.block) {
                uint8_t level = uint8_t(60 + (offset * 7) % 120);
                std::memset(pixels, level, kLineWidth);
            }
        };
    }
    // too few good lines in block 2 of the second swath
    if (name == "short") {
        s.change = [g](int swath, int64_t offset, Descriptor& d, uint8_t*) {
            int64_t in_block = offset - 2 * g.block;
            if (swath == 1 && in_block >= 0 && in_block < g.block && in_block != 0 && in_block != 6
                && in_block != 18 && in_block != 26)
                d.crc_good = false;
        };
    }
    if (name == "disabled")
        s.disabled = true;
    if (name == "swath-end")
        s.check_status = true;
    if (name == "reset")
        s.reset_at_line = 160 + 2 * g.block + 10;
    if (name == "px-reset") {
        s.reset_at_line = 160 + 2 * g.block + 10;
        s.px_reset = true;
    }
    return s;
}

// ----------------------------------------------------------------------
// Simulation
// ----------------------------------------------------------------------

struct Options {
    std::string scenario = "basic";
    uint64_t seed = 1;
    bool stalls = true;
    int pace = 563;
    std::string dump;
    std::string corrupt;
    std::vector<std::pair<std::string, std::string>> settings;
};

struct Stream {
    std::vector<uint32_t> beats;
    std::vector<size_t> line_end;   // beat index after each line
    size_t next = 0;
};

struct Outcome {
    uint16_t swath, block;
    bool seam_found, die_found;
    int sx, sy, tx, ty;
    uint64_t cycle;
};

int sign_extend(uint64_t value, int bits)
{
    value &= (uint64_t(1) << bits) - 1;
    return int(int64_t(value << (64 - bits)) >> (64 - bits));
}

class Bench {
public:
    Bench(const Options& options, const std::vector<Delivered>& lines)
        : options_(options), lines_(lines), random_(options.seed), top_(new Vcorr_unit)
    {
        for (const Delivered& x : lines) {
            desc_.line_end.push_back(desc_.next);
            for (size_t i = 0; i < kLineWords; ++i) {
                const uint8_t* p = &x.live[4 * i];
                live_.beats.push_back(uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24);
                const uint8_t* q = &x.test[4 * i];
                test_.beats.push_back(uint32_t(q[0]) | uint32_t(q[1]) << 8 | uint32_t(q[2]) << 16 | uint32_t(q[3]) << 24);
            }
            live_.line_end.push_back(live_.beats.size());
            test_.line_end.push_back(test_.beats.size());
            for (uint32_t b : strip_beats(x))
                strip_.beats.push_back(b);
            strip_.line_end.push_back(strip_.beats.size());
        }
    }

    bool run(int64_t reset_at_line, bool px_reset, size_t expected_results);
    bool disable = false;
    std::vector<Outcome> outcomes;
    uint64_t register_read(uint32_t address, bool* error = nullptr);
    void idle() { step(); }
    void register_write(uint32_t address, uint32_t value);
    uint64_t px_cycles = 0;
    std::map<std::pair<uint16_t, uint16_t>, uint64_t> block_done_cycle;
    int64_t reset_line = -1;
    // STATUS read once the descriptor of this line has been taken
    int64_t status_line = -1;
    int64_t status_seen = -1;

private:
    void px_edge();
    void corr_edge();
    void step();
    bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }
    size_t available_lines() const
    {
        if (options_.pace == 0)
            return lines_.size();
        return std::min(lines_.size(), size_t(px_cycles / uint64_t(options_.pace)) + 1);
    }

    const Options& options_;
    const std::vector<Delivered>& lines_;
    std::mt19937_64 random_;
    std::unique_ptr<Vcorr_unit> top_;
    Stream desc_, live_, test_, strip_;
    size_t desc_next_ = 0;
    uint64_t time_ps_ = 0, next_px_ = 0, next_corr_ = 0;
    uint64_t corr_cycles_ = 0;
    bool desc_v_ = false, live_v_ = false, test_v_ = false, strip_v_ = false, result_r_ = false;
    // register access
    bool rb_pending_ = false;
    bool rb_done_ = false;
    uint32_t rb_rdata_ = 0;
    bool rb_err_ = false;
    bool corr_reset_ = false;
    bool px_reset_ = false;
    bool in_reset_window_ = false;
    uint64_t first_after_reset_ = 0;
    bool watch_first_ = false;
    bool rb_after_reset_ = false;
};

// The testbench drives inputs half a period after each rising edge.
void Bench::px_edge()
{
    // transfers of this edge
    size_t avail = available_lines();
    bool took = false;
    if (desc_v_ && top_->desc_ready) {
        ++desc_next_;
        took = true;
    }
    if (live_v_ && top_->live_ready) {
        ++live_.next;
        took = true;
    }
    if (test_v_ && top_->test_ready) {
        ++test_.next;
        took = true;
    }
    if (strip_v_ && top_->strip_ready) {
        ++strip_.next;
        took = true;
    }
    if (in_reset_window_ && (top_->desc_ready || top_->live_ready || top_->test_ready || top_->strip_ready))
        fail("a port is ready while the correlator is in reset, px cycle %llu", (unsigned long long)px_cycles);
    if (watch_first_ && took) {
        first_after_reset_ = px_cycles;
        watch_first_ = false;
    }
    if (top_->result_valid && result_r_) {
        Outcome o;
        uint64_t low = uint64_t(top_->result_data[0]) | uint64_t(top_->result_data[1]) << 32;
        uint64_t high = top_->result_data[2];
        o.swath = uint16_t(low);
        o.block = uint16_t(low >> 16);
        o.die_found = (low >> 32) & 1;
        o.tx = sign_extend(low >> 33, 11);
        o.ty = sign_extend(low >> 44, 13);
        o.seam_found = (low >> 57) & 1;
        o.sx = sign_extend((low >> 58) | high << 6, 8);
        o.sy = sign_extend(high >> 2, 8);
        o.cycle = px_cycles;
        outcomes.push_back(o);
    }

    top_->px_clk = 1;
    top_->eval();
    ++px_cycles;

    // next inputs
    double p = options_.stalls ? 0.85 : 1.0;
    auto index_of = [](const Stream& s, size_t beat) {
        return size_t(std::upper_bound(s.line_end.begin(), s.line_end.end(), beat) - s.line_end.begin());
    };
    desc_v_ = desc_next_ < avail && chance(p);
    live_v_ = live_.next < live_.beats.size() && index_of(live_, live_.next) < avail && chance(p);
    test_v_ = test_.next < test_.beats.size() && index_of(test_, test_.next) < avail && chance(p);
    strip_v_ = strip_.next < strip_.beats.size() && index_of(strip_, strip_.next) < avail && chance(p);
    result_r_ = !options_.stalls || chance(0.7);
    top_->desc_valid = desc_v_;
    if (desc_v_)
        for (int i = 0; i < 4; ++i)
            top_->desc_data[i] = lines_[desc_next_].words[i];
    top_->live_valid = live_v_;
    top_->live_data = live_v_ ? live_.beats[live_.next] : 0;
    top_->test_valid = test_v_;
    top_->test_data = test_v_ ? test_.beats[test_.next] : 0;
    top_->strip_valid = strip_v_;
    top_->strip_data = strip_v_ ? strip_.beats[strip_.next] : 0;
    top_->result_ready = result_r_;
}

void Bench::corr_edge()
{
    bool ack = top_->rb_ack;
    uint32_t data = top_->rb_rdata;
    bool err = top_->rb_err;
    top_->corr_clk = 1;
    top_->eval();
    ++corr_cycles_;
    top_->rb_req = 0;
    if (rb_pending_ && ack) {
        rb_pending_ = false;
        rb_done_ = true;
        rb_rdata_ = data;
        rb_err_ = err;
    }
}

void Bench::step()
{
    const uint64_t px_period = 9091, corr_period = 12500;
    if (next_px_ <= next_corr_) {
        time_ps_ = next_px_;
        px_edge();
        top_->eval();
        next_px_ += px_period;
        top_->px_clk = 0;
        top_->eval();
    } else {
        time_ps_ = next_corr_;
        corr_edge();
        top_->eval();
        next_corr_ += corr_period;
        top_->corr_clk = 0;
        top_->eval();
    }
}

uint64_t Bench::register_read(uint32_t address, bool* error)
{
    top_->rb_req = 1;
    top_->rb_we = 0;
    top_->rb_addr = address & 0xFFF;
    top_->rb_wdata = 0;
    rb_pending_ = true;
    rb_done_ = false;
    // the request is taken at the next corr edge, the answer one edge later
    uint64_t start = corr_cycles_;
    while (!rb_done_ && corr_cycles_ < start + 16)
        step();
    if (!rb_done_) {
        fail("register read of 0x%03x got no answer", address);
        return 0;
    }
    if (error)
        *error = rb_err_;
    return rb_rdata_;
}

void Bench::register_write(uint32_t address, uint32_t value)
{
    top_->rb_req = 1;
    top_->rb_we = 1;
    top_->rb_addr = address & 0xFFF;
    top_->rb_wdata = value;
    rb_pending_ = true;
    rb_done_ = false;
    uint64_t start = corr_cycles_;
    while (!rb_done_ && corr_cycles_ < start + 16)
        step();
    if (!rb_done_)
        fail("register write of 0x%03x got no answer", address);
    top_->rb_we = 0;
}

bool Bench::run(int64_t reset_at_line, bool px_reset, size_t expected_results)
{
    top_->px_rst = 1;
    top_->corr_rst = 1;
    top_->px_clk = 0;
    top_->corr_clk = 0;
    top_->eval();
    next_px_ = 0;
    next_corr_ = 3000;
    for (int i = 0; i < 40; ++i)
        step();
    top_->px_rst = 0;
    top_->corr_rst = 0;
    for (int i = 0; i < 40; ++i)
        step();
    if (disable) {
        register_write(0x000, 0);
        if (register_read(0x000) != 0)
            fail("CONTROL.ENABLE did not clear");
    }

    bool reset_done = reset_at_line < 0;
    uint64_t last_progress = 0;
    size_t last_count = 0;
    size_t last_beats = 0;
    uint64_t px_report = 0;
    const size_t total_live = live_.beats.size();
    std::vector<size_t> line_done(lines_.size(), 0);
    size_t lines_done = 0;

    while (true) {
        step();

        // note when each line has been taken whole
        while (lines_done < lines_.size() && desc_next_ > lines_done && live_.next >= live_.line_end[lines_done]
               && test_.next >= test_.line_end[lines_done] && strip_.next >= strip_.line_end[lines_done]) {
            const Delivered& x = lines_[lines_done];
            block_done_cycle[{x.swath, x.block}] = px_cycles;
            ++lines_done;
        }

        // reset in mid-block with traffic running
        if (!reset_done && int64_t(desc_next_) >= reset_at_line) {
            reset_done = true;
            reset_line = int64_t(desc_next_);
            std::printf("tb: %s reset at released line %lld, px cycle %llu\n", px_reset ? "px" : "corr",
                        (long long)reset_at_line, (unsigned long long)px_cycles);
            if (px_reset)
                top_->px_rst = 1;
            else
                top_->corr_rst = 1;
            top_->eval();
            in_reset_window_ = !px_reset;
            for (int i = 0; i < 30; ++i)
                step();
            top_->px_rst = 0;
            top_->corr_rst = 0;
            // a restarted px memory module resumes every stream at a whole line
            if (px_reset) {
                auto started = [](const Stream& s) {
                    size_t line = size_t(std::upper_bound(s.line_end.begin(), s.line_end.end(), s.next)
                                         - s.line_end.begin());
                    bool mid = line < s.line_end.size() && s.next != (line == 0 ? 0 : s.line_end[line - 1]);
                    return line + (mid ? 1 : 0);
                };
                size_t resume = std::max({desc_next_, started(live_), started(test_), started(strip_)});
                resume = std::min(resume, lines_.size());
                desc_next_ = resume;
                for (Stream* s : {&live_, &test_, &strip_})
                    s->next = resume == 0 ? 0 : s->line_end[resume - 1];
                desc_v_ = live_v_ = test_v_ = strip_v_ = false;
                top_->desc_valid = top_->live_valid = top_->test_valid = top_->strip_valid = 0;
                std::printf("tb: the streams resume at released line %zu\n", resume);
            }
            // the crossing resets release a few clocks later, watch the first transfer
            in_reset_window_ = false;
            watch_first_ = true;
            uint64_t release = px_cycles;
            if (!px_reset) {
                // a register access in the first corr cycle after the reset ends
                bool error = false;
                uint64_t control = register_read(0x000, &error);
                if (error || control != 1)
                    fail("register read right after the corr reset gave 0x%llx, error %d",
                         (unsigned long long)control, error);
                else
                    std::printf("tb: register read in the first cycle after the reset answered 0x%llx\n",
                                (unsigned long long)control);
            }
            // after a px reset the next whole line may not have been released yet
            const uint64_t window = px_reset ? 1200 : 200;
            while (watch_first_ && px_cycles < release + window)
                step();
            if (watch_first_)
                fail("no transfer within %llu px cycles after the reset", (unsigned long long)window);
            else
                std::printf("tb: first transfer %llu px cycles after the reset was released\n",
                            (unsigned long long)(first_after_reset_ - release));
        }

        if (status_line >= 0 && status_seen < 0 && int64_t(desc_next_) > status_line) {
            status_seen = int64_t(register_read(0x008));
            std::printf("tb: STATUS reads 0x%llx at released line %lld\n", (unsigned long long)status_seen,
                        (long long)desc_next_);
        }

        if (outcomes.size() != last_count || live_.next != last_beats) {
            last_count = outcomes.size();
            last_beats = live_.next;
            last_progress = px_cycles;
        }
        if (px_cycles >= px_report + 100000) {
            px_report = px_cycles;
            std::printf("tb: px cycle %llu, lines %zu of %zu, results %zu\n", (unsigned long long)px_cycles,
                        lines_done, lines_.size(), outcomes.size());
            std::fflush(stdout);
        }
        const bool all_in = live_.next == total_live && test_.next == test_.beats.size()
                            && strip_.next == strip_.beats.size() && desc_next_ == lines_.size();
        if (all_in && (outcomes.size() >= expected_results || px_cycles > last_progress + 40000))
            break;
        if (px_cycles > last_progress + 400000) {
            fail("no progress for 400,000 px cycles (lines %zu of %zu, results %zu, streams at descriptor %zu, "
                 "live beat %zu, test beat %zu, strip beat %zu)",
                 lines_done, lines_.size(), outcomes.size(), desc_next_, live_.next, test_.next, strip_.next);
            return false;
        }
    }
    return true;
}

// ----------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------

bool same(const Outcome& o, const Result& r)
{
    return o.swath == r.swath && o.block == r.block && o.seam_found == r.seam_found && o.die_found == r.die_found
           && o.sx == r.sx && o.sy == r.sy && o.tx == r.tx && o.ty == r.ty;
}

std::string text(const Result& r)
{
    char b[160];
    std::snprintf(b, sizeof b, "swath %u block %u seam %s %d,%d (%d lines) die %s %d,%d (%d lines)", r.swath,
                  r.block, r.seam_found ? "valid" : "none", r.sx, r.sy, r.seam_lines, r.die_found ? "valid" : "none",
                  r.tx, r.ty, r.die_lines);
    return b;
}

std::string text(const Outcome& o)
{
    char b[160];
    std::snprintf(b, sizeof b, "swath %u block %u seam %s %d,%d die %s %d,%d", o.swath, o.block,
                  o.seam_found ? "valid" : "none", o.sx, o.sy, o.die_found ? "valid" : "none", o.tx, o.ty);
    return b;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        auto value = [&](const char* name) {
            if (i + 1 >= argc)
                throw std::runtime_error(std::string("missing value of ") + name);
            return std::string(argv[++i]);
        };
        if (a == "--scenario")
            options.scenario = value("--scenario");
        else if (a == "--seed")
            options.seed = std::stoull(value("--seed"));
        else if (a == "--no-stalls")
            options.stalls = false;
        else if (a == "--pace")
            options.pace = std::stoi(value("--pace"));
        else if (a == "--dump")
            options.dump = value("--dump");
        else if (a == "--corrupt")
            options.corrupt = value("--corrupt");
        else if (a == "--set") {
            std::string kv = value("--set");
            size_t eq = kv.find('=');
            if (eq == std::string::npos)
                throw std::runtime_error("--set needs key=value");
            options.settings.push_back({kv.substr(0, eq), kv.substr(eq + 1)});
        } else if (a.rfind("+verilator", 0) == 0) {
        } else {
            std::fprintf(stderr, "unknown option %s\n", a.c_str());
            return 2;
        }
    }

    try {
        Scenario scenario = make_scenario(options.scenario);
        for (auto& kv : options.settings)
            apply_setting(scenario.config, kv.first, kv.second);
        if (options.scenario == "burst")
            options.pace = 0;
        std::printf("tb: scenario %s, seed %llu, %s, pace %d px clocks a line\n", options.scenario.c_str(),
                    (unsigned long long)options.seed, options.stalls ? "random stalls" : "no stalls", options.pace);

        // released lines from the model's head, receiver and line banks
        ScenarioConfig& config = scenario.config;
        const Geometry& g = config.engine.geometry;
        detail::Wafer wafer(config.wafer, g);
        if (config.table_from_truth && !config.engine.correlator)
            for (int b = 0; b < 16; ++b)
                config.engine.table[size_t(b)] = wafer.table_entry(0, b, g);
        Expected engine_out;
        detail::Engine engine(config.engine, engine_out);
        PxMemory px(config.engine, engine_out);
        std::vector<std::unique_ptr<Delivered>> storage;
        int swath_index = -1;
        bool active = false;
        uint16_t number = 0;
        int64_t first = 0;
        detail::LineBanks banks([&](const Descriptor& d0, const uint8_t* pixels0) {
            Descriptor d = d0;
            std::vector<uint8_t> pixels(pixels0, pixels0 + kLineWidth);
            if (!d.lost && (!active || d.swath != number)) {
                active = true;
                number = d.swath;
                first = d.line;
                ++swath_index;
            }
            if (scenario.change && !d.lost)
                scenario.change(swath_index, int64_t(d.line) - first, d, pixels.data());
            engine.line(d, pixels.data());
            storage.push_back(std::make_unique<Delivered>(px.line(d, pixels.data())));
            if (d.last)
                active = false;
        });
        detail::Receiver receiver(config.engine.crc_limit, config.relock_lines * kLineWords,
                                  [&](const Descriptor& d, const uint8_t* arrival) { banks.line(d, arrival); });
        detail::Head head(wafer, config.wafer);
        LinkWord word;
        while (head.next(word))
            receiver.word(word);
        engine.finish();
        px.finish();
        std::vector<Delivered> lines;
        for (auto& p : storage)
            lines.push_back(*p);
        std::printf("tb: %zu released lines, %zu strip rows read with a wrong tag, %d never written\n", lines.size(),
                    size_t(px.wrong_tags), px.unwritten);

        // reference over the same lines
        Reference reference;
        reference.trace = std::getenv("CORR_TRACE") != nullptr;
        for (const Delivered& x : lines)
            reference.line(x);
        std::printf("tb: reference gives %zu block results\n", reference.results.size());

        if (options.corrupt == "model")
            for (BlockOffsets& m : engine_out.offsets)
                if (m.die_valid) {
                    m.die_ty += 1;
                    std::printf("tb: one die alignment of the model was changed on purpose\n");
                    break;
                }

        // the reference against the model's engine, block by block
        std::map<std::pair<uint16_t, uint16_t>, const Result*> by_block;
        for (const Result& r : reference.results)
            by_block[{r.swath, r.block}] = &r;
        int engine_checked = 0;
        for (const BlockOffsets& m : engine_out.offsets) {
            auto it = by_block.find({m.swath, uint16_t(m.block)});
            if (it == by_block.end()) {
                if (m.die_valid || m.seam_valid)
                    fail("model measures swath %u block %d, which the unit never sees", m.swath, m.block);
                continue;
            }
            const Result& r = *it->second;
            ++engine_checked;
            bool seam_ok = r.seam_found == m.seam_valid && (!m.seam_valid || (r.sx == m.seam_sx && r.sy == m.seam_sy));
            bool die_ok = r.die_found == m.die_valid && (!m.die_valid || (r.tx == m.die_tx && r.ty == m.die_ty));
            if (!seam_ok)
                fail("seam of swath %u block %d: model %d %d,%d, reference %s", m.swath, m.block, m.seam_valid,
                     m.seam_sx, m.seam_sy, text(r).c_str());
            if (!die_ok)
                fail("die alignment of swath %u block %d: model %d %d,%d, reference %s", m.swath, m.block,
                     m.die_valid, m.die_tx, m.die_ty, text(r).c_str());
        }
        std::printf("tb: model engine and reference checked on %d blocks\n", engine_checked);

        if (!options.dump.empty()) {
            std::string base = options.dump;
            FILE* fd = std::fopen((base + "/desc.hex").c_str(), "w");
            FILE* fl = std::fopen((base + "/live.hex").c_str(), "w");
            FILE* ft = std::fopen((base + "/test.hex").c_str(), "w");
            FILE* fs = std::fopen((base + "/strip.hex").c_str(), "w");
            FILE* fe = std::fopen((base + "/expect.hex").c_str(), "w");
            FILE* fc = std::fopen((base + "/counts.txt").c_str(), "w");
            if (!fd || !fl || !ft || !fs || !fe || !fc)
                throw std::runtime_error("cannot write the vectors into " + base);
            size_t strip_count = 0;
            for (const Delivered& x : lines) {
                std::fprintf(fd, "%08x%08x%08x%08x\n", x.words[3], x.words[2], x.words[1], x.words[0]);
                for (int i = 0; i < kLineWords; ++i) {
                    const uint8_t* p = &x.live[size_t(4 * i)];
                    std::fprintf(fl, "%02x%02x%02x%02x\n", p[3], p[2], p[1], p[0]);
                    const uint8_t* q = &x.test[size_t(4 * i)];
                    std::fprintf(ft, "%02x%02x%02x%02x\n", q[3], q[2], q[1], q[0]);
                }
                for (uint32_t b : strip_beats(x)) {
                    std::fprintf(fs, "%08x\n", b);
                    ++strip_count;
                }
            }
            for (const Result& r : reference.results) {
                uint64_t low = uint64_t(r.swath) | uint64_t(r.block) << 16 | uint64_t(r.die_found) << 32
                               | (uint64_t(r.tx) & 0x7FF) << 33 | (uint64_t(r.ty) & 0x1FFF) << 44
                               | uint64_t(r.seam_found) << 57 | (uint64_t(r.sx) & 0x3F) << 58;
                uint64_t high = ((uint64_t(r.sx) & 0xFF) >> 6) | (uint64_t(r.sy) & 0xFF) << 2;
                std::fprintf(fe, "%03llx%016llx\n", (unsigned long long)high, (unsigned long long)low);
            }
            std::fprintf(fc, "%zu %zu %zu\n", lines.size(), strip_count, reference.results.size());
            for (FILE* f : {fd, fl, ft, fs, fe, fc})
                std::fclose(f);
            std::printf("tb: wrote the vectors of %zu lines and %zu results into %s\n", lines.size(),
                        reference.results.size(), base.c_str());
            if (failures) {
                std::printf("tb: FAILED with %d errors\n", failures);
                return 1;
            }
            std::printf("tb: PASSED\n");
            return 0;
        }

        // the unit
        Bench bench(options, lines);
        bench.disable = scenario.disabled;
        size_t first_end = 0;
        while (first_end < lines.size() && !lines[first_end].last)
            ++first_end;
        if (scenario.check_status) {
            if (lines.empty() || !lines.back().last || first_end < 8)
                throw std::runtime_error("the scenario must end its first and last swaths with a trailer");
            bench.status_line = int64_t(first_end / 2);
            std::printf("tb: STATUS is read at line %zu of the first swath, which ends at line %zu\n",
                        first_end / 2, first_end);
        }
        bool finished = bench.run(scenario.reset_at_line, scenario.px_reset, reference.results.size());
        for (int i = 0; i < 2000; ++i)
            bench.idle();
        std::printf("tb: unit gave %zu block results in %llu px cycles\n", bench.outcomes.size(),
                    (unsigned long long)bench.px_cycles);

        // a swath is in progress in its middle, and none once the last has
        // ended and its block results are in
        if (scenario.check_status) {
            if (bench.status_seen < 0)
                fail("STATUS was not read in the middle of the first swath");
            else if ((bench.status_seen & 1) == 0)
                fail("STATUS bit 0 is clear in the middle of the first swath (0x%llx)",
                     (unsigned long long)bench.status_seen);
            if (bench.outcomes.size() < reference.results.size())
                fail("only %zu of %zu block results came before STATUS was read", bench.outcomes.size(),
                     reference.results.size());
            uint64_t status = bench.register_read(0x008);
            std::printf("tb: STATUS reads 0x%llx after the last swath ended and %zu block results came\n",
                        (unsigned long long)status, bench.outcomes.size());
            if (status & 1)
                fail("STATUS bit 0 (a swath is in progress) is set after the last swath ended (0x%llx)",
                     (unsigned long long)status);
        }

        std::vector<Result> expected = reference.results;
        if (options.corrupt == "offset" && !expected.empty()) {
            for (Result& r : expected)
                if (r.seam_found) {
                    r.sx += 1;
                    break;
                }
            std::printf("tb: one expected seam offset was changed on purpose\n");
        }

        if (scenario.disabled) {
            for (Result& r : expected) {
                r.seam_found = r.die_found = false;
                r.sx = r.sy = r.tx = r.ty = 0;
            }
            std::printf("tb: the unit is disabled, so every block must come without measurements\n");
        }
        if (scenario.reset_at_line < 0) {
            // every block in order, exactly
            size_t n = std::max(expected.size(), bench.outcomes.size());
            for (size_t i = 0; i < n; ++i) {
                if (i >= bench.outcomes.size()) {
                    fail("missing result %zu: %s", i, text(expected[i]).c_str());
                    continue;
                }
                if (i >= expected.size()) {
                    fail("extra result %zu: %s", i, text(bench.outcomes[i]).c_str());
                    continue;
                }
                if (!same(bench.outcomes[i], expected[i]))
                    fail("result %zu: unit %s, reference %s", i, text(bench.outcomes[i]).c_str(),
                         text(expected[i]).c_str());
            }
        } else {
            // around the reset: the block in progress reports nothing, the one
            // before may be lost, every other block matches
            int64_t at = std::min<int64_t>(bench.reset_line, int64_t(lines.size()) - 1);
            const Delivered& hit = lines[size_t(at)];
            std::map<std::pair<uint16_t, uint16_t>, const Outcome*> got;
            for (const Outcome& o : bench.outcomes)
                got[{o.swath, o.block}] = &o;
            int matched = 0;
            for (const Result& r : expected) {
                bool affected = r.swath == hit.swath && (r.block == hit.block || r.block + 1 == hit.block);
                auto it = got.find({r.swath, r.block});
                if (it == got.end()) {
                    if (!affected)
                        fail("missing result: %s", text(r).c_str());
                    continue;
                }
                const Outcome& o = *it->second;
                if (affected && r.block == hit.block) {
                    if (o.seam_found || o.die_found)
                        fail("the block in progress at the reset reports offsets: %s", text(o).c_str());
                    else
                        std::printf("tb: block %u in progress at the reset reports no offsets\n", o.block);
                    continue;
                }
                if (!same(o, r))
                    fail("result: unit %s, reference %s", text(o).c_str(), text(r).c_str());
                else
                    ++matched;
            }
            std::printf("tb: %d results match around the reset\n", matched);
        }

        // latency from the last line of a block to its offsets
        double worst = 0;
        for (const Outcome& o : bench.outcomes) {
            auto it = bench.block_done_cycle.find({o.swath, o.block});
            if (it == bench.block_done_cycle.end() || o.cycle < it->second)
                continue;
            worst = std::max(worst, double(o.cycle - it->second) / 563.0);
        }
        std::printf("tb: longest time from the last line of a block to its offsets: %.2f line times\n", worst);

        // registers
        if (finished && scenario.reset_at_line < 0 && !scenario.disabled) {
            const Counts& c = reference.counts;
            const char* names[8] = {"lines", "seam lines", "die lines", "blocks", "seam blocks", "die blocks",
                                    "rejected strip rows", "ties"};
            uint64_t want[8] = {c.lines, c.seam_lines, c.die_lines, c.blocks, c.seam_blocks, c.die_blocks,
                                c.rejected, c.ties};
            for (int i = 0; i < 8; ++i) {
                uint64_t v = bench.register_read(0x040 + 4 * uint32_t(i));
                if (v != want[i])
                    fail("counter %s reads %llu, reference %llu", names[i], (unsigned long long)v,
                         (unsigned long long)want[i]);
            }
            std::printf("tb: counters: %llu lines, %llu seam lines, %llu die lines, %llu blocks, %llu with a seam, "
                        "%llu with a die offset, %llu strip rows rejected, %llu ties\n",
                        (unsigned long long)c.lines, (unsigned long long)c.seam_lines,
                        (unsigned long long)c.die_lines, (unsigned long long)c.blocks,
                        (unsigned long long)c.seam_blocks, (unsigned long long)c.die_blocks,
                        (unsigned long long)c.rejected, (unsigned long long)c.ties);
            if (!expected.empty()) {
                const Result& r = expected.back();
                uint64_t block = bench.register_read(0x010);
                uint64_t seam = bench.register_read(0x018);
                uint64_t die = bench.register_read(0x01C);
                if (block != (uint64_t(r.block) << 16 | r.swath)
                    || seam != ((uint64_t(uint16_t(r.sy)) << 16) | uint16_t(r.sx))
                    || die != ((uint64_t(uint16_t(r.ty)) << 16) | uint16_t(r.tx)))
                    fail("last measurement registers 0x%llx 0x%llx 0x%llx do not match %s",
                         (unsigned long long)block, (unsigned long long)seam, (unsigned long long)die,
                         text(r).c_str());
            }
            bool error = false;
            bench.register_read(0x030, &error);
            if (!error)
                fail("an address without a register answered without an error");
            bench.register_write(0x040, 0);
            if (bench.register_read(0x040) != 0)
                fail("writing zero did not clear the line counter");
        }

        // measurements beside the stage truth of the wafer, in sixteenths
        Truth truth;
        wafer.truth(truth, g);
        std::map<std::pair<uint16_t, int>, const TruthBlock*> truth_of;
        for (const TruthBlock& t : truth.blocks)
            truth_of[{uint16_t(config.wafer.first_swath_number + t.swath), t.block}] = &t;
        double seam_error = 0, die_error = 0;
        int seam_count = 0, die_count = 0;
        for (const Outcome& o : bench.outcomes) {
            auto it = truth_of.find({o.swath, int(o.block)});
            if (it == truth_of.end())
                continue;
            const TruthBlock& t = *it->second;
            std::printf("tb: swath %u block %u seam %s %d,%d truth %.1f,%.1f  die %s %d,%d truth %.1f,%.1f\n",
                        o.swath, o.block, o.seam_found ? "valid" : "none ", o.sx, o.sy, t.sx, t.sy,
                        o.die_found ? "valid" : "none ", o.tx, o.ty, t.tx, t.ty);
            if (o.seam_found && t.seam) {
                seam_error += std::abs(o.sx - t.sx) + std::abs(o.sy - t.sy);
                seam_count += 2;
            }
            if (o.die_found) {
                die_error += std::abs(o.tx - t.tx) + std::abs(o.ty - t.ty);
                die_count += 2;
            }
        }
        if (seam_count)
            std::printf("tb: mean seam error against the truth %.2f px over %d values\n", seam_error / seam_count / 16,
                        seam_count);
        if (die_count)
            std::printf("tb: mean die error against the truth %.2f px over %d values\n", die_error / die_count / 16,
                        die_count);
    } catch (const std::exception& e) {
        std::printf("FAIL %s\n", e.what());
        return 1;
    }

    if (failures) {
        std::printf("tb: FAILED with %d errors\n", failures);
        return 1;
    }
    std::printf("tb: PASSED\n");
    return 0;
}
