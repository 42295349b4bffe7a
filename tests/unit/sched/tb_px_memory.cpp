// px memory testbench

#include "Vpx_memory.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

constexpr int kBeats = 512;
constexpr int kTopBeats = 87;
constexpr int kBottomBeats = 82;

// Response channels are built with half the controllers' 512 beats, so that
// a registration stall fills them (CHANNEL_BEATS of the build).
constexpr int kChannel = 256;

std::mt19937 rng(1);

bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }

int randint(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); }

// Pixel of a die column, the same for every pass over a line
uint8_t pixel(uint32_t line, int column)
{
    uint32_t h = line * 2654435761u ^ uint32_t(column) * 40503u;
    h ^= h >> 13;
    h *= 0x5bd1e995u;
    h ^= h >> 15;
    return uint8_t(h);
}

uint32_t beat_word(uint32_t line, int beat)
{
    uint32_t w = 0;
    for (int j = 0; j < 4; ++j)
        w |= uint32_t(pixel(line, 4 * beat + j)) << (8 * j);
    return w;
}

// ----------------------------------------------------------------------
// Scenario
// ----------------------------------------------------------------------

struct Line {
    uint32_t number = 0;
    uint32_t row = 0;
    uint16_t swath = 0;
    uint8_t die = 0;
    bool mirrored = false;
    bool crc_good = true;
    int words = kBeats;
    bool last = false;
    bool lost = false;
    int missing = 0;
    // first good line of its swath, flagged by the link receiver
    bool first = false;
};

struct Offsets {
    int tx = 0, ty = 0, ex = 0, ey = 0, sx = 0, sy = 0;
};

// Block result that the correlator model reports, the same in the sender
// and in the reference.
struct Measurement {
    bool die = false, seam = false;
    int tx = 0, ty = 0, sx = 0, sy = 0;
};

Measurement measure(uint16_t swath, uint32_t block, int range)
{
    uint32_t h = (uint32_t(swath) * 7919u + block * 104729u) ^ 0x5bd1e995u;
    h ^= h >> 13;
    h *= 0x9E3779B1u;
    h ^= h >> 16;
    Measurement m;
    m.die = (h & 7) != 5;
    m.seam = ((h >> 3) & 7) != 2;
    m.tx = int((h >> 6) % 601) - 300;
    m.ty = int((h >> 11) % uint32_t(2 * range + 1)) - range;
    m.sx = int((h >> 19) % 145) - 72;
    m.sy = int((h >> 24) % 145) - 72;
    return m;
}

struct SeamUpdate {
    uint16_t swath;
    uint32_t line;
    int sx, sy;
};

struct Config {
    std::string name;
    int pitch = 16;
    int ring = 48;
    int block = 32;
    int align = 16;
    Offsets table[16];
    std::vector<Line> lines;
    double link_rate = 0.91;
    double reg_rate = 0.9;
    int reg_stall_from = -1, reg_stall_cycles = 0;
    bool stall_rows_only = false;
    int write_stall_from = -1, write_stall_cycles = 0;
    double corr_rate = 0.97;
    // record log: records offered, one in swath_every a swath record, and
    // a stall of the top controllers' write data from a cycle on
    int records = 0;
    double record_rate = 0.02;
    int swath_every = 9;
    long top_write_stall_from = -1, top_write_stall_cycles = 0;
    bool log_checks = false;
    // descriptors the registration model takes ahead of its rows, and a
    // stall of the live row alone
    size_t reg_ahead = 2;
    int live_stall_from = -1, live_stall_cycles = 0;
    int link_reset_at_line = -1;
    int px_reset_at_line = -1;
    // read SEAM_TABLE back in the first clocks after the px reset
    bool check_seam_reset = false;
    int mem_reset_at_line = -1;
    int mem_reset_cycles = 300;
    // reset while the registration is half-way through a usable test row
    bool mem_reset_in_row = false;
    // correlator mode: results of every block, TY and EY up to this range
    bool correlator = false;
    int measure_range = 0;
    bool expect_order_error = false;
    bool check_data = true;
    unsigned seed = 1;
};

// ----------------------------------------------------------------------
// Overlap strip layout
// ----------------------------------------------------------------------

// Content of a strip word that no swath of the run has written
uint32_t strip_default(int unit, uint32_t address)
{
    uint32_t h = address * 2246822519u ^ uint32_t(unit) * 3266489917u;
    h ^= h >> 15;
    h *= 668265263u;
    return h ^ (h >> 13);
}

// The controller model keeps 32-bit beats, beat b at word address 2b.
// Beat w (0 to 8) of the half row of wafer row r: 36 bytes a half row from
// byte address 0x0C80000.
uint32_t strip_beat(uint32_t row, int word)
{
    return 0x320000u + 9u * (row >> 1) + uint32_t(word);
}

// beat w (0 to 7) of log entry e, 32 bytes an entry from 0x1880000
uint32_t log_beat(uint32_t entry, int word) { return 0x620000u + 8u * entry + uint32_t(word); }

int strip_unit(uint32_t row, int bus) { return 4 + 2 * bus + int(row & 1); }

// A strip row: 16 pixel words, then the tag words of bus 4 and bus 5.
struct StripRow {
    uint32_t words[18];
    bool pixels_known = true;
};

// ----------------------------------------------------------------------
// Expected behaviour, written from the specification's rules
// ----------------------------------------------------------------------

struct Expected {
    Line line;
    // line whose pixels the live row carries
    uint32_t pixels = 0;
    uint32_t first = 0, test = 0, early = 0;
    bool two = false, start = false, last = false, invalid = false;
    Offsets off;
    // map bits, -1 when the row is before the swath and not checked, -2
    // when a mem reset left the row's write in doubt
    int map_test = -1, map_prev = -1, map_lower = -1, map_upper = -1;
    bool data_test = false, data_lower = false, data_upper = false;
    // A row in doubt is checked only where the unit calls it usable.
    bool doubt_test = false, doubt_lower = false, doubt_upper = false;
    bool got_test = false, got_lower = false, got_upper = false;
    // correlator descriptor fields and the strip group, each word with a
    // flag that says whether it is checked
    uint32_t block = 0;
    bool die_line = false, accept = false;
    int usable = -1;
    std::vector<std::pair<uint32_t, bool>> group;
};

// Strip content: rows written by earlier swaths, rows in doubt, and the
// rows of the swath in progress, which reach the truth when it ends.
struct StripTruth {
    std::map<uint32_t, StripRow> rows;
    std::set<uint32_t> doubtful;
    std::vector<std::pair<uint32_t, StripRow>> pending;

    StripRow get(uint32_t row) const
    {
        auto it = rows.find(row);
        if (it != rows.end())
            return it->second;
        StripRow r;
        for (int w = 0; w < 18; ++w) {
            int bus = w < 8 ? 0 : w < 16 ? 1 : w - 16;
            int word = w < 16 ? w % 8 : 8;
            r.words[w] = strip_default(strip_unit(row, bus), strip_beat(row, word));
        }
        return r;
    }

    void commit()
    {
        for (auto& p : pending)
            rows[p.first] = p.second;
        pending.clear();
    }

    // A reset cuts the swath in progress: its rows so far are in doubt, and
    // a px reset also forgets them.
    void cut(bool forget)
    {
        for (auto& p : pending)
            doubtful.insert(p.first);
        if (forget)
            pending.clear();
    }
};

struct Reference {
    const Config* cfg;
    StripTruth* truth = nullptr;
    // strip read frontier and direction of the open swath
    bool up = true, have_frontier = false;
    uint32_t frontier = 0;
    // the swath processed before
    bool have_previous = false, previous_valid = false;
    uint16_t previous_swath = 0;
    bool open = false, lost = false;
    // after a reset a swath opens only at its first good line, and never
    // again in the swath that the reset cut
    bool restarted = true, cut_known = false;
    uint16_t cut_swath = 0;
    uint16_t swath = 0;
    uint32_t first = 0, last_line = 0, prev_upper = 0;
    bool prev_upper_valid = false;
    bool pending_invalid = false;
    // verdict of every row of the open swath: 1 good, 0 failed or skipped
    std::map<uint32_t, int> rows;
    std::map<uint32_t, bool> complete;
    // rows whose ring write was in flight at a mem reset
    std::set<uint32_t> doubtful;
    // offsets in effect and the switch of block effect_block
    Offsets effect;
    uint32_t effect_block = 0;
    int lag = 1;
    std::deque<SeamUpdate> seam_updates;

    explicit Reference(const Config& c) : cfg(&c) {}

    int map_of(uint32_t row) const
    {
        if (int32_t(row - first) < 0)
            return -1;
        if (doubtful.count(row))
            return -2;
        auto it = rows.find(row);
        return it == rows.end() ? -1 : it->second;
    }

    bool data_of(uint32_t row) const
    {
        if (int32_t(row - first) < 0 || doubtful.count(row))
            return false;
        auto it = complete.find(row);
        return it != complete.end() && it->second;
    }

    // A link reset ends the open swath invalid at its next line.
    void link_reset()
    {
        if (open && !lost)
            pending_invalid = true;
    }

    // Returns false when the line is dropped.
    bool take(const Line& paired, Expected& e)
    {
        // The line marked after a link reset ends an open swath as its lost
        // descriptor would, numbered after the last line, whatever its swath.
        Line d = paired;
        bool closing = pending_invalid && open && !lost && !d.lost;
        if (closing)
            d.number = last_line + 1;
        bool good = d.crc_good && d.words == kBeats;
        e.line = d;
        e.pixels = paired.number;
        if (good && !d.lost && !closing && (!open || d.swath != swath)
            && (!restarted || (d.first && !(cut_known && d.swath == cut_swath)))) {
            restarted = false;
            if (open) {
                have_previous = true;
                previous_swath = swath;
                previous_valid = !lost;
            }
            e.accept = have_previous && previous_valid && previous_swath == uint16_t(d.swath - 1);
            truth->commit();
            up = !d.mirrored;
            have_frontier = false;
            open = true;
            lost = false;
            swath = d.swath;
            first = d.number;
            prev_upper_valid = false;
            pending_invalid = false;
            rows.clear();
            complete.clear();
            doubtful.clear();
            e.start = true;
        } else if (!open || lost) {
            if (restarted && good && !d.lost) {
                cut_known = true;
                cut_swath = d.swath;
            }
            if (d.last) {
                cut_known = false;
                if (open) {
                    have_previous = true;
                    previous_swath = swath;
                    previous_valid = false;
                }
                open = false;
                lost = false;
            }
            return false;
        } else {
            for (uint32_t n = last_line + 1; n != d.number && uint32_t(d.number - last_line) <= 65; ++n)
                rows[n] = 0;
        }
        e.invalid = d.lost || pending_invalid;
        e.last = d.last || e.invalid;
        pending_invalid = false;
        e.first = first;

        uint32_t since = d.number - first;
        uint32_t block = since / uint32_t(cfg->block), pos = since % uint32_t(cfg->block);
        uint32_t entry = (block >= 1 && pos < uint32_t(cfg->align)) ? block - 1 : block;
        bool switched = e.start;
        if (e.start) {
            effect = cfg->table[0];
            effect_block = 0;
            lag = std::max(1, (cfg->pitch + cfg->block / 2) / cfg->block);
        } else if (!cfg->correlator && entry != effect_block) {
            effect = cfg->table[entry % 16];
            effect_block = entry;
            switched = true;
        }
        while (cfg->correlator && effect_block < entry) {
            uint32_t c = ++effect_block;
            Measurement m = measure(swath, c - 1, cfg->measure_range);
            if (m.die) {
                effect.tx = m.tx;
                effect.ty = m.ty;
            }
            if (m.seam) {
                effect.sx = m.sx;
                effect.sy = m.sy;
            }
            if (int(c) >= lag) {
                Measurement k = measure(swath, c - uint32_t(lag), cfg->measure_range);
                if (k.die) {
                    effect.ex = k.tx;
                    effect.ey = k.ty;
                }
            }
            switched = true;
        }
        e.off = effect;
        int ty = e.off.ty >> 4, ey = e.off.ey >> 4;
        e.test = d.number - uint32_t(cfg->pitch) + uint32_t(ty);
        e.early = d.number - 2u * uint32_t(cfg->pitch) + uint32_t(ty + ey);
        e.two = e.start || !prev_upper_valid || e.early != prev_upper;
        if (switched)
            seam_updates.push_back({swath, e.test, effect.sx, effect.sy});
        e.map_test = map_of(e.test);
        e.map_prev = map_of(d.number - 1);
        e.map_lower = map_of(e.early);
        e.map_upper = map_of(e.early + 1);
        e.data_test = data_of(e.test);
        e.data_lower = data_of(e.early);
        e.data_upper = data_of(e.early + 1);
        e.doubt_test = e.map_test == -2;
        e.doubt_lower = e.map_lower == -2;
        e.doubt_upper = e.map_upper == -2;

        // correlator descriptor and strip group
        e.block = block;
        e.die_line = (since & 1) == 0 && pos >= uint32_t(cfg->align);
        e.usable = e.map_test == -2 ? -1 : e.map_test == 1 ? 1 : 0;
        if (!e.start)
            e.accept = accept_now;
        else
            accept_now = e.accept;
        strip_group(d, e);

        rows[d.number] = (good && !e.invalid) ? 1 : 0;
        complete[d.number] = d.words == kBeats;
        last_line = d.number;
        prev_upper = e.early + 1;
        prev_upper_valid = true;
        if (d.last) {
            have_previous = true;
            previous_swath = swath;
            previous_valid = !e.invalid;
            open = false;
            lost = false;
        } else if (e.invalid) {
            lost = true;
        }
        return true;
    }

    bool accept_now = false;

    // Rows read for the correlator: nine around the row at a start or after
    // a long gap, otherwise those after the last row read, up to r + 4t.
    void strip_group(const Line& d, Expected& e)
    {
        int t = up ? 1 : -1;
        uint32_t high = (d.row + uint32_t(4 * t)) & 0xFFFFF;
        uint32_t low = 0;
        int count = 0;
        if (!e.invalid) {
            int32_t distance = have_frontier ? int32_t(up ? high - frontier : frontier - high) : 0;
            distance = ((distance << 12) >> 12);
            if (!have_frontier || distance > 9) {
                low = (d.row - uint32_t(4 * t)) & 0xFFFFF;
                count = 9;
            } else if (distance > 0) {
                low = (frontier + uint32_t(t)) & 0xFFFFF;
                count = distance;
            }
            if (count > 0) {
                frontier = high;
                have_frontier = true;
            }
        }
        e.group.push_back({uint32_t(count), true});
        for (int k = 0; k < count; ++k) {
            uint32_t row = (low + uint32_t(k * t)) & 0xFFFFF;
            StripRow r = truth->get(row);
            bool known = !truth->doubtful.count(row);
            e.group.push_back({row, true});
            for (int w = 0; w < 8; ++w)
                e.group.push_back({r.words[w], known && r.pixels_known});
            e.group.push_back({r.words[16], known});
            for (int w = 8; w < 16; ++w)
                e.group.push_back({r.words[w], known && r.pixels_known});
            e.group.push_back({r.words[17], known});
        }
        // the line's own row, written when the swath ends
        if (!e.invalid) {
            StripRow n;
            bool complete = d.words == kBeats;
            for (int w = 0; w < 16; ++w)
                n.words[w] = beat_word(d.number, 496 + w);
            uint32_t tag = (uint32_t(d.crc_good && complete && !d.lost) << 16) | d.swath;
            n.words[16] = tag;
            n.words[17] = tag;
            n.pixels_known = complete;
            truth->pending.push_back({d.row, n});
        }
    }
};

// ----------------------------------------------------------------------
// HyperRAM controller port model
// ----------------------------------------------------------------------

struct Command {
    bool write;
    uint32_t address;
    int beats;
    uint8_t tag;
};

struct Beat {
    uint32_t data;
    uint8_t tag;
    bool last;
    bool write;
};

struct Controller {
    std::deque<Command> commands;
    std::deque<uint32_t> write_data;
    std::deque<Beat> channel[3];
    std::vector<uint32_t> memory = std::vector<uint32_t>(1 << 17, 0xDEADBEEF);
    // everything above the ring, the strip for the bottom devices
    std::map<uint32_t, uint32_t> upper;
    int unit = 0;

    uint32_t read_word(uint32_t address) const
    {
        if (address < (1u << 17))
            return memory[address];
        auto it = upper.find(address);
        return it != upper.end() ? it->second : strip_default(unit, address);
    }

    void write_word(uint32_t address, uint32_t value)
    {
        if (address < (1u << 17))
            memory[address] = value;
        else
            upper[address] = value;
    }
    int busy = 0;
    long room_waits = 0;
    // cycle at which each word address was last written
    std::map<uint32_t, uint64_t> written_at;

    void restart()
    {
        commands.clear();
        write_data.clear();
        for (auto& ch : channel)
            ch.clear();
        busy = 0;
    }

    void step(uint64_t now)
    {
        if (commands.empty())
            return;
        if (busy > 0) {
            --busy;
            return;
        }
        Command& c = commands.front();
        if (c.write) {
            if (int(write_data.size()) < c.beats || channel[2].size() >= 512)
                return;
            for (int i = 0; i < c.beats; ++i) {
                write_word((c.address >> 1) + uint32_t(i), write_data.front());
                write_data.pop_front();
            }
            written_at[c.address] = now;
            if (std::getenv("TB_DEBUG") && c.address >= 0xC40000)
                std::printf("  unit %d log write at %x beats %d first words %08x %08x cycle %llu\n", unit, c.address, c.beats,
                            read_word(c.address >> 1), read_word((c.address >> 1) + 8), (unsigned long long)now);

            channel[2].push_back({0, c.tag, true, true});
        } else {
            int ch = (c.tag >> 6) == 0 ? 0 : (c.tag >> 6) == 1 ? 1 : 2;
            if (int(channel[ch].size()) + c.beats > kChannel) {
                ++room_waits;
                return;
            }
            for (int i = 0; i < c.beats; ++i)
                channel[ch].push_back({read_word((c.address >> 1) + uint32_t(i)), c.tag, i == c.beats - 1, false});
        }
        commands.pop_front();
        busy = randint(20, 140);
    }
};

// ----------------------------------------------------------------------
// Records
// ----------------------------------------------------------------------

// Beat b of source record k: beat 1 carries the type in bits 7 to 0 and k
// above it, beat 0 is overwritten by the log with the record's number.
uint32_t record_beat(uint32_t k, int b, int swath_every)
{
    if (b == 0)
        return 0xA5000000u | k;
    if (b == 1)
        return (k << 8) | ((k % uint32_t(swath_every)) == uint32_t(swath_every - 1) ? 2u : 1u);
    uint32_t h = k * 2654435761u + uint32_t(b) * 40503u;
    h ^= h >> 16;
    return h * 0x45d9f3bu;
}

// ----------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------

struct Harness {
    Config cfg;
    Vpx_memory* top;
    Reference ref;
    Controller ctrl[8];

    // link source
    std::deque<uint64_t> pixel_fifo;
    std::deque<std::vector<uint32_t>> desc_fifo;
    std::deque<size_t> desc_lines;
    size_t next_line = 0;
    int word_in_line = 0;
    std::deque<std::pair<int, size_t>> pending_desc;
    std::vector<bool> no_desc;

    // registration side
    std::deque<Expected> expected;
    std::deque<Expected> accepted;
    int live_count = 0, test_count = 0, early_count = 0;
    long lost_beats = 0;
    int errors = 0;
    int lines_checked = 0;
    uint64_t cycle = 0;
    int offset_index = 0;
    bool link_rst = false;
    int link_rst_left = 0;
    int mem_rst_left = 0;
    bool mem_first_cycle = false;
    // cycle at which each line's descriptor reached the unit
    std::map<uint32_t, uint64_t> arrival;

    // correlator model: block results waiting to be sent
    struct Pending {
        uint64_t at;
        uint16_t swath;
        uint32_t block;
    };
    std::deque<Pending> results;
    uint16_t result_swath = 0;
    uint32_t result_next = 0;
    long results_sent = 0, seam_checked = 0;

    // record source and streamer
    uint32_t record_sent = 0, record_beat_at = 0;
    bool record_active = false;
    struct Request {
        uint32_t first;
        int count;
        bool error;
        bool started = false;
    };
    std::deque<Request> requests;
    uint32_t request_next = 0, delivered = 0, source_next = 0;
    int delivered_beat = 0;
    long log_dropped = 0, log_checked = 0, overflows = 0;
    bool error_sent = false, resend_sent = false;
    uint32_t acked = 0;

    // correlator side
    StripTruth truth;
    std::deque<Expected> corr_expected;
    std::deque<std::vector<std::pair<uint32_t, bool>>> group_expected;
    size_t group_at = 0;
    long groups_checked = 0, corr_lines = 0;

    explicit Harness(const Config& c) : cfg(c), top(new Vpx_memory), ref(cfg)
    {
        ref.truth = &truth;
        for (int k = 0; k < 8; ++k)
            ctrl[k].unit = k;
        rng.seed(cfg.seed);
        no_desc.assign(cfg.lines.size(), false);

        // flag the first good line of every swath, as the receiver does
        bool have_good = false;
        uint16_t last_swath = 0;
        for (Line& d : cfg.lines) {
            bool good = d.crc_good && !d.lost;
            d.first = good && (!have_good || d.swath != last_swath);
            if (good)
                last_swath = d.swath;
            if (good || have_good)
                have_good = !d.last;
            if (d.lost)
                have_good = false;
        }

        // After a link reset the receiver starts again and flags its
        // first good line.
        size_t relock = size_t(cfg.link_reset_at_line + 1);
        if (cfg.link_reset_at_line >= 0 && relock < cfg.lines.size() && cfg.lines[relock].crc_good
            && !cfg.lines[relock].lost)
            cfg.lines[relock].first = true;
    }

    ~Harness() { delete top; }

    void fail(const char* what, uint32_t line, long detail = 0)
    {
        if (!cfg.check_data && std::strstr(what, "data"))
            return;
        if (errors < 10)
            std::printf("  FAIL %s: line %u (%ld) at cycle %llu\n", what, line, detail,
                        (unsigned long long)cycle);
        ++errors;
    }

    static void set_wide(uint32_t* words, int bit, int width, uint64_t value)
    {
        for (int i = 0; i < width; ++i) {
            int b = bit + i;
            uint32_t mask = 1u << (b % 32);
            if ((value >> i) & 1)
                words[b / 32] |= mask;
            else
                words[b / 32] &= ~mask;
        }
    }

    static uint64_t get_wide(const uint32_t* words, int bit, int width)
    {
        uint64_t v = 0;
        for (int i = 0; i < width; ++i) {
            int b = bit + i;
            v |= uint64_t((words[b / 32] >> (b % 32)) & 1) << i;
        }
        return v;
    }

    std::vector<uint32_t> descriptor(const Line& d) const
    {
        std::vector<uint32_t> w(3, 0);
        set_wide(w.data(), 0, 32, d.number);
        set_wide(w.data(), 32, 20, d.row);
        set_wide(w.data(), 52, 16, d.swath);
        set_wide(w.data(), 68, 8, d.die);
        set_wide(w.data(), 76, 1, d.mirrored);
        set_wide(w.data(), 77, 1, d.crc_good && !d.lost);
        set_wide(w.data(), 78, 1, d.words == kBeats);
        set_wide(w.data(), 79, 1, d.last);
        set_wide(w.data(), 80, 1, d.lost);
        set_wide(w.data(), 81, 8, uint64_t(d.missing));
        set_wide(w.data(), 89, 1, d.first);
        return w;
    }

    // arrival word of a line, columns reversed on a mirrored swath
    static uint32_t arrival_word(const Line& d, int w)
    {
        uint32_t v = 0;
        for (int j = 0; j < 4; ++j) {
            int a = 4 * w + j;
            int column = d.mirrored ? 2047 - a : a;
            v |= uint32_t(pixel(d.number, column)) << (8 * j);
        }
        return v;
    }

    // Counters answer when the sweep reaches them, so wait for the ack.
    bool reg_wait_ack()
    {
        for (int c = 0; c < 64; ++c) {
            if (top->rb_ack)
                return true;
            tick_bare();
        }
        return false;
    }

    void reg_write(uint32_t address, uint32_t value)
    {
        top->rb_req = 1;
        top->rb_we = 1;
        top->rb_addr = address;
        top->rb_wdata = value;
        tick_bare();
        top->rb_req = 0;
        top->rb_we = 0;
        if (!reg_wait_ack())
            fail("register write not acknowledged", address);
        if (top->rb_err)
            fail("register write refused", address);
        tick_bare();
    }

    uint32_t reg_read(uint32_t address)
    {
        top->rb_req = 1;
        top->rb_we = 0;
        top->rb_addr = address;
        tick_bare();
        top->rb_req = 0;
        if (!reg_wait_ack())
            fail("register read not acknowledged", address);
        uint32_t value = top->rb_rdata;
        tick_bare();
        return value;
    }

    void tick_bare()
    {
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        ++cycle;
    }

    void reset_all()
    {
        // No handshake may complete while the registers are written.
        top->pixel_valid = 0;
        top->desc_valid = 0;
        top->mem_cmd_ready = 0;
        top->mem_wr_ready = 0;
        top->mem_test_valid = 0;
        top->mem_earlier_valid = 0;
        top->mem_other_valid = 0;
        top->corr_result_valid = 0;
        top->line_ready = 0;
        top->live_ready = 0;
        top->test_ready = 0;
        top->early_ready = 0;
        top->corr_desc_ready = 0;
        top->corr_live_ready = 0;
        top->corr_test_ready = 0;
        top->corr_strip_ready = 0;
        top->seam_ready = 0;
        top->rst = 1;
        top->log_rst = 1;
        top->clk = 0;
        top->eval();
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        for (auto& c : ctrl)
            c.restart();
        pixel_fifo.clear();
        desc_fifo.clear();
        desc_lines.clear();
        pending_desc.clear();
        results.clear();
        record_sent = record_beat_at = 0;
        record_active = false;
        requests.clear();
        request_next = delivered = source_next = acked = 0;
        delivered_beat = 0;
        expected.clear();
        accepted.clear();
        live_count = test_count = early_count = 0;
        truth.cut(true);
        corr_expected.clear();
        group_expected.clear();
        group_at = 0;
        ref = Reference(cfg);
        ref.truth = &truth;
        top->rst = 0;
        top->log_rst = 0;
        top->eval();
    }

    void configure()
    {
        reg_write(0x000, uint32_t(cfg.pitch));
        reg_write(0x004, uint32_t(cfg.ring));
        reg_write(0x008, uint32_t(cfg.block));
        reg_write(0x00C, uint32_t(cfg.align));
        reg_write(0x014, cfg.correlator ? 1u : 0u);
        for (int k = 0; k < 16; ++k)
            reg_write(0x080 + 4 * uint32_t(k),
                      (uint32_t(cfg.table[k].sy & 0x1FFF) << 16) | uint32_t(cfg.table[k].sx & 0x7FF));
        if (reg_read(0x004) != uint32_t(cfg.ring))
            fail("ring register read back", 0);
        uint32_t seam = reg_read(0x080 + 4 * 3);
        if (int16_t(seam & 0xFFFF) != cfg.table[3].sx || int16_t(seam >> 16) != cfg.table[3].sy)
            fail("seam table read back", 3, long(seam));
    }

    // Every SEAM_TABLE entry reads its reset value of 0 after a px reset.
    void check_seam_table_cleared()
    {
        int cleared = 0;
        for (int k = 0; k < 16; ++k) {
            uint32_t seam = reg_read(0x080 + 4 * uint32_t(k));
            if (seam != 0) {
                std::printf("  SEAM_TABLE entry %d reads 0x%08x after the px reset\n", k, seam);
                fail("SEAM_TABLE entry after the px reset is not 0", uint32_t(k), long(seam));
            } else
                ++cleared;
        }
        std::printf("  %d of 16 SEAM_TABLE entries read 0 after the px reset\n", cleared);
    }

    // A mem reset empties every controller port. Rows whose ring write had
    // not completed are in doubt, and so are the read rows of every line
    // that the unit may have handed on before the reset.
    void start_mem_reset()
    {
        for (auto& c : ctrl)
            c.restart();
        uint32_t ring = uint32_t(cfg.ring);
        for (const auto& a : arrival) {
            uint32_t slot = a.first % ring;
            uint32_t top = slot * 192, bottom = (slot >> 1) * 192;
            int odd = int(slot & 1);
            bool done = true;
            for (int k = 0; k < 6; ++k) {
                int unit = k < 4 ? k : k == 4 ? 4 + odd : 6 + odd;
                uint32_t address = k < 4 ? top : bottom;
                auto w = ctrl[unit].written_at.find(address);
                done = done && w != ctrl[unit].written_at.end() && w->second > a.second;
            }
            if (!done)
                ref.doubtful.insert(a.first);
        }
        for (auto& e : expected) {
            e.map_test = e.map_lower = e.map_upper = -2;
            e.doubt_test = e.doubt_lower = e.doubt_upper = true;
            e.data_test = e.data_lower = e.data_upper = false;
            if (ref.doubtful.count(e.line.number - 1))
                e.map_prev = -2;
        }
        for (auto& e : corr_expected)
            e.usable = -1;
        truth.cut(false);
        std::printf("  mem reset at cycle %llu, %zu rows in doubt\n", (unsigned long long)cycle,
                    ref.doubtful.size());
    }

    // queue the words of the next line and its descriptor later
    void feed_link()
    {
        while (pixel_fifo.size() < 64 && next_line < cfg.lines.size()) {
            const Line& d = cfg.lines[next_line];
            if (word_in_line < d.words)
                pixel_fifo.push_back(uint64_t(arrival_word(d, word_in_line)) | (word_in_line == 0 ? 1ull << 32 : 0));
            if (word_in_line == 0 && next_line > 0)
                pending_desc.push_back({40, next_line - 1});
            ++word_in_line;
            if (word_in_line >= kBeats) {
                word_in_line = 0;
                ++next_line;
                if (next_line == cfg.lines.size())
                    pending_desc.push_back({600, next_line - 1});
            }
        }
    }

    int run()
    {
        reset_all();
        configure();
        long idle = 0;
        bool px_reset_done = false;
        bool mem_reset_done = false;
        size_t released_before_reset = 0;

        while (true) {
            // link words and descriptors
            feed_link();
            for (auto& p : pending_desc)
                --p.first;
            while (!pending_desc.empty() && pending_desc.front().first <= 0) {
                if (no_desc[pending_desc.front().second]) {
                    pending_desc.pop_front();
                    continue;
                }
                desc_fifo.push_back(descriptor(cfg.lines[pending_desc.front().second]));
                desc_lines.push_back(pending_desc.front().second);
                pending_desc.pop_front();
            }

            // link reset in the middle of a line
            if (cfg.link_reset_at_line >= 0 && int(next_line) == cfg.link_reset_at_line
                && word_in_line == 200 && !link_rst && link_rst_left == 0) {
                link_rst = true;
                link_rst_left = 20;
                // The receiver gave up draining: the rest of the line and its
                // descriptor never come.
                pixel_fifo.clear();
                no_desc[next_line] = true;
                ref.link_reset();
                word_in_line = 0;
                ++next_line;
            }
            if (link_rst_left > 0 && --link_rst_left == 0)
                link_rst = false;

            // px reset in mid-traffic
            if (cfg.px_reset_at_line >= 0 && !px_reset_done && int(next_line) == cfg.px_reset_at_line
                && word_in_line == 300) {
                px_reset_done = true;
                released_before_reset = size_t(lines_checked);
                reset_all();
                if (cfg.check_seam_reset)
                    check_seam_table_cleared();
                configure();
                no_desc[next_line] = true;
                word_in_line = 0;
                ++next_line;
                continue;
            }
            (void)released_before_reset;

            // mem reset in mid-traffic
            bool reset_point = cfg.mem_reset_in_row
                                   ? !accepted.empty() && accepted.front().got_test && test_count == 200
                                   : word_in_line == 250;
            if (cfg.mem_reset_at_line >= 0 && !mem_reset_done && lines_checked >= cfg.mem_reset_at_line
                && reset_point) {
                mem_reset_done = true;
                mem_rst_left = cfg.mem_reset_cycles;
                start_mem_reset();
            }
            bool mem_in_reset = mem_rst_left > 0;
            top->mem_port_rst = mem_in_reset ? 0xFF : 0x00;

            // drive the link side
            top->link_rst = link_rst;
            bool pix_valid = !pixel_fifo.empty() && !link_rst && chance(cfg.link_rate);
            top->pixel_valid = pix_valid;
            if (pix_valid)
                top->pixel_data = pixel_fifo.front();
            top->desc_valid = !desc_fifo.empty() && !link_rst;
            if (!desc_fifo.empty())
                for (int i = 0; i < 3; ++i)
                    top->desc_data[i] = desc_fifo.front()[size_t(i)];

            // registration side
            bool reg_stalled = cfg.reg_stall_from >= 0 && lines_checked >= cfg.reg_stall_from
                               && cfg.reg_stall_cycles > 0;
            if (reg_stalled)
                --cfg.reg_stall_cycles;
            // A stall of the rows alone keeps the live row and the writes
            // moving, so the reads run ahead into the response channels.
            bool whole_stall = reg_stalled && !cfg.stall_rows_only;
            top->line_ready = !whole_stall && accepted.size() < cfg.reg_ahead && chance(cfg.reg_rate);
            bool have_line = !accepted.empty();
            const Expected* cur = have_line ? &accepted.front() : nullptr;
            bool live_stalled = cfg.live_stall_from >= 0 && lines_checked >= cfg.live_stall_from
                                && cfg.live_stall_cycles > 0;
            if (live_stalled)
                --cfg.live_stall_cycles;
            top->live_ready = have_line && !whole_stall && !live_stalled && live_count < kBeats
                              && chance(cfg.reg_rate);
            top->test_ready = have_line && !reg_stalled && test_count < kBeats && chance(cfg.reg_rate);
            int early_need = cur && cur->two ? 2 * kBeats : kBeats;
            top->early_ready = have_line && !reg_stalled && early_count < early_need && chance(cfg.reg_rate);

            // correlator results and the merge's seam input
            bool result_offer = !results.empty() && results.front().at <= cycle;
            top->corr_result_valid = result_offer;
            if (result_offer) {
                const Pending& r = results.front();
                Measurement m = measure(r.swath, r.block, cfg.measure_range);
                uint32_t w[3] = {0, 0, 0};
                set_wide(w, 0, 16, r.swath);
                set_wide(w, 16, 16, r.block);
                set_wide(w, 32, 1, m.die);
                set_wide(w, 33, 11, uint64_t(uint32_t(m.tx) & 0x7FF));
                set_wide(w, 44, 13, uint64_t(uint32_t(m.ty) & 0x1FFF));
                set_wide(w, 57, 1, m.seam);
                set_wide(w, 58, 8, uint64_t(uint32_t(m.sx) & 0xFF));
                set_wide(w, 66, 8, uint64_t(uint32_t(m.sy) & 0xFF));
                for (int i = 0; i < 3; ++i)
                    top->corr_result_data[i] = w[i];
            }
            top->seam_ready = chance(0.8);
            top->corr_desc_ready = chance(0.9);
            top->corr_live_ready = chance(cfg.corr_rate);
            top->corr_test_ready = chance(cfg.corr_rate);
            top->corr_strip_ready = chance(0.9);

            // record source
            if (!record_active && int(record_sent) < cfg.records && chance(cfg.record_rate)) {
                record_active = true;
                record_beat_at = 0;
            }
            top->rec_in_valid = record_active;
            top->rec_in_data = record_beat(record_sent, int(record_beat_at), cfg.swath_every);
            top->rec_in_last = record_beat_at == 7;

            // streamer: requests in order, one out-of-range request, one
            // resend from the acknowledged number
            uint32_t log_end = top->log_end;
            bool offer = false;
            Request want{0, 0, false};
            if (requests.size() < 2 && cfg.records > 0) {
                if (!error_sent && delivered >= 40) {
                    want = {log_end + 100000, 3, true};
                    offer = true;
                } else if (!resend_sent && delivered >= 120 && requests.empty() && acked < delivered) {
                    want = {acked, int(std::min<uint32_t>(40, delivered - acked)), false};
                    offer = true;
                } else if (int32_t(log_end - request_next) > 0) {
                    want = {request_next, int(std::min<uint32_t>(uint32_t(randint(1, 40)), log_end - request_next)),
                            false};
                    offer = true;
                }
            }
            top->log_read_valid = offer;
            top->log_read_first = want.first;
            top->log_read_count = uint8_t(want.count);
            top->log_data_ready = chance(0.8);
            bool ack_now = cfg.records > 0 && delivered != acked && chance(0.002);
            top->log_ack_valid = ack_now;
            top->log_ack_number = delivered;
            if (ack_now)
                acked = delivered;

            // offsets table, one clock behind its index
            const Offsets& o = cfg.table[offset_index & 15];
            top->offset_entry = (uint64_t(uint32_t(o.ey) & 0x1FFF) << 35) | (uint64_t(uint32_t(o.ex) & 0x7FF) << 24)
                                | (uint64_t(uint32_t(o.ty) & 0x1FFF) << 11) | uint64_t(uint32_t(o.tx) & 0x7FF);

            // controllers
            bool write_stalled = cfg.write_stall_from >= 0 && lines_checked >= cfg.write_stall_from
                                 && cfg.write_stall_cycles > 0;
            if (write_stalled)
                --cfg.write_stall_cycles;
            uint8_t cmd_ready = 0, wr_ready = 0, tv = 0, ev = 0, ov = 0, ow = 0;
            uint64_t other_tag = 0;
            bool top_stalled = cfg.top_write_stall_from >= 0 && long(cycle) >= cfg.top_write_stall_from
                               && long(cycle) < cfg.top_write_stall_from + cfg.top_write_stall_cycles;
            for (int k = 0; k < 8 && !mem_in_reset; ++k) {
                Controller& c = ctrl[k];
                if (c.commands.size() < 16)
                    cmd_ready |= uint8_t(1 << k);
                if (c.write_data.size() < 512 && !write_stalled && !(top_stalled && k < 4))
                    wr_ready |= uint8_t(1 << k);
                if (!c.channel[0].empty()) {
                    tv |= uint8_t(1 << k);
                    top->mem_test_data[k] = c.channel[0].front().data;
                }
                if (!c.channel[1].empty()) {
                    ev |= uint8_t(1 << k);
                    top->mem_earlier_data[k] = c.channel[1].front().data;
                }
                if (!c.channel[2].empty()) {
                    ov |= uint8_t(1 << k);
                    top->mem_other_data[k] = c.channel[2].front().data;
                    other_tag |= uint64_t(c.channel[2].front().tag) << (8 * k);
                    if (c.channel[2].front().write)
                        ow |= uint8_t(1 << k);
                }
            }
            top->mem_cmd_ready = cmd_ready;
            top->mem_wr_ready = wr_ready;
            top->mem_test_valid = tv;
            top->mem_earlier_valid = ev;
            top->mem_other_valid = ov;
            top->mem_other_write = ow;
            top->mem_other_tag = other_tag;

            top->clk = 0;
            top->eval();

            // handshakes of this cycle
            bool pix_take = top->pixel_valid && top->pixel_ready;
            bool desc_take = top->desc_valid && top->desc_ready;
            bool line_take = top->line_valid && top->line_ready;
            bool live_take = top->live_valid && top->live_ready;
            bool test_take = top->test_valid && top->test_ready;
            bool early_take = top->early_valid && top->early_ready;
            uint32_t live_word = top->live_data, test_word = top->test_data, early_word = top->early_data;
            bool test_lost = top->test_lost, early_lost = top->early_lost;
            std::vector<uint32_t> line_words(8);
            for (int i = 0; i < 8; ++i)
                line_words[size_t(i)] = top->line_data[i];
            uint8_t cmd_take = top->mem_cmd_valid & top->mem_cmd_ready;
            uint8_t wr_take = top->mem_wr_valid & top->mem_wr_ready;
            uint8_t t_take = top->mem_test_valid & top->mem_test_ready;
            uint8_t e_take = top->mem_earlier_valid & top->mem_earlier_ready;
            uint8_t o_take = top->mem_other_valid & top->mem_other_ready;
            std::vector<Command> new_cmd(8);
            for (int k = 0; k < 8; ++k) {
                new_cmd[size_t(k)].write = (top->mem_cmd_write >> k) & 1;
                new_cmd[size_t(k)].address = uint32_t(get_wide(top->mem_cmd_address.data(), 24 * k, 24));
                new_cmd[size_t(k)].beats = int((top->mem_cmd_beats >> (8 * k)) & 0xFF);
                new_cmd[size_t(k)].tag = uint8_t(top->mem_cmd_tag >> (8 * k));
            }
            uint32_t wr_word[8];
            for (int k = 0; k < 8; ++k)
                wr_word[k] = top->mem_wr_data[k];
            bool result_take = top->corr_result_valid && top->corr_result_ready;
            bool corr_desc_take = top->corr_desc_valid && top->corr_desc_ready;
            bool corr_strip_take = top->corr_strip_valid && top->corr_strip_ready;
            uint32_t corr_strip_word = top->corr_strip_data;
            std::vector<uint32_t> corr_words(4);
            for (int i = 0; i < 4; ++i)
                corr_words[size_t(i)] = top->corr_desc_data[i];
            // the correlator takes each live and test beat with the registration
            if (live_take != bool(top->corr_live_valid && top->corr_live_ready))
                fail("live beat not taken by both", 0);
            if (test_take != bool(top->corr_test_valid && top->corr_test_ready))
                fail("test beat not taken by both", 0);
            bool seam_take = top->seam_valid && top->seam_ready;
            bool rec_take = top->rec_in_valid && top->rec_in_ready;
            // a log overflow ends the open swath at the next line paired
            if (top->log_overflow) {
                ref.link_reset();
                ++overflows;
            }
            bool rec_take_last = rec_take && top->rec_in_last;
            bool read_take = top->log_read_valid && top->log_read_ready;
            bool data_take = top->log_data_valid && top->log_data_ready;
            uint32_t data_word = top->log_data;
            bool data_last = top->log_data_last, data_error = top->log_data_error;
            SeamUpdate seam_got{uint16_t(top->seam_swath), uint32_t(top->seam_line),
                                int(int16_t(uint16_t(top->seam_x) << 5)) >> 5,
                                int(int16_t(uint16_t(top->seam_y) << 3)) >> 3};
            int next_index = top->offset_index;

            top->clk = 1;
            top->eval();
            ++cycle;
            offset_index = next_index;

            // update the models
            if (pix_take)
                pixel_fifo.pop_front();
            // the unit sees a line when its descriptor is paired
            if (desc_take) {
                desc_fifo.pop_front();
                const Line& d = cfg.lines[desc_lines.front()];
                desc_lines.pop_front();
                Expected e;
                if (ref.take(d, e)) {
                    expected.push_back(e);
                    corr_expected.push_back(e);
                    group_expected.push_back(e.group);
                    arrival[d.number] = cycle;
                }
            }
            for (int k = 0; k < 8; ++k) {
                Controller& c = ctrl[k];
                if ((cmd_take >> k) & 1)
                    c.commands.push_back(new_cmd[size_t(k)]);
                if ((wr_take >> k) & 1)
                    c.write_data.push_back(wr_word[k]);
                if ((t_take >> k) & 1)
                    c.channel[0].pop_front();
                if ((e_take >> k) & 1)
                    c.channel[1].pop_front();
                if ((o_take >> k) & 1)
                    c.channel[2].pop_front();
                if (!mem_in_reset)
                    c.step(cycle);
            }

            // A command must be taken in the first cycle after the reset.
            if (mem_first_cycle) {
                mem_first_cycle = false;
                if (cmd_take == 0)
                    fail("no command taken in the first cycle after the mem reset", 0, long(top->mem_cmd_valid));
                else
                    std::printf("  commands 0x%02x taken in the first cycle after the mem reset\n", cmd_take);
            }
            if (mem_in_reset && --mem_rst_left == 0)
                mem_first_cycle = true;
            if (result_take) {
                results.pop_front();
                ++results_sent;
            }
            if (seam_take)
                check_seam(seam_got);
            if (rec_take) {
                ++record_beat_at;
                if (rec_take_last) {
                    record_active = false;
                    ++record_sent;
                }
            }
            if (read_take) {
                if (std::getenv("TB_DEBUG"))
                    std::printf("  request %u count %d error %d log_end %u cycle %llu\n", want.first, want.count, want.error, log_end, (unsigned long long)cycle);
                requests.push_back(want);
                if (want.error)
                    error_sent = true;
                else if (want.first != request_next) {
                    resend_sent = true;
                    std::printf("  resend of %d records from %u\n", want.count, want.first);
                } else
                    request_next += uint32_t(want.count);
            }
            if (data_take)
                check_log_beat(data_word, data_last, data_error);
            if (corr_desc_take)
                check_corr_descriptor(corr_words);
            if (corr_strip_take)
                check_group(corr_strip_word);
            if (line_take)
                check_descriptor(line_words);
            if (live_take)
                check_beat(0, live_word, false);
            if (test_take)
                check_beat(1, test_word, test_lost);
            if (early_take)
                check_beat(2, early_word, early_lost);
            close_line();

            // end of the run
            bool quiet = next_line == cfg.lines.size() && pending_desc.empty() && desc_fifo.empty()
                         && expected.empty() && accepted.empty() && corr_expected.empty()
                         && group_expected.empty() && int(record_sent) == cfg.records
                         && (cfg.records == 0 || (requests.empty() && top->log_end == top->log_next
                                                  && delivered == top->log_next));
            idle = quiet ? idle + 1 : 0;
            if (idle > 3000)
                break;
            if (cycle > 4000000) {
                fail("run did not finish", 0, long(expected.size()));
                break;
            }
        }

        long room_waits = 0;
        for (auto& c : ctrl)
            room_waits += c.room_waits;
        if (room_waits != 0)
            fail("a read waited for response room", 0, room_waits);
        bool order_error = (reg_read(0x010) >> 5) & 1;
        if (order_error != cfg.expect_order_error)
            fail(cfg.expect_order_error ? "overwritten slot not flagged" : "order error flagged", 0);
        check_strip_memory();
        if (cfg.records > 0) {
            uint32_t accepted_count = reg_read(0x0D0), dropped_count = reg_read(0x0D4);
            std::printf("  %u records sent, %ld read back, %u dropped by the log (%ld missing from the reads), "
                        "%ld overflow pulses, writes %u, reads %u\n", record_sent, log_checked, dropped_count,
                        log_dropped + long(record_sent - source_next), overflows, reg_read(0x0D8), reg_read(0x0DC));
            if ((dropped_count != 0) != (overflows != 0))
                fail("overflow not flagged with the drops", 0, overflows);
            if (long(accepted_count) != log_checked || long(dropped_count) != log_dropped + long(record_sent - source_next))
                fail("log counters", accepted_count, long(dropped_count));
            if (!error_sent || !resend_sent)
                fail("log requests not all made", 0);
        }
        if (!ref.seam_updates.empty())
            fail("seam update missing", ref.seam_updates.front().line, long(ref.seam_updates.size()));
        if (cfg.correlator) {
            uint32_t taken = reg_read(0x06C), late = reg_read(0x070);
            std::printf("  %ld results sent, %u taken for their swath, %u switches without one in time, "
                        "%ld seam updates checked\n", results_sent, taken, late, seam_checked);
            if (late != 0)
                fail("switch without its block result", 0, long(late));
        }
        uint32_t released = reg_read(0x040);
        std::printf("  %d lines checked, %u released by the counter, %ld cycles\n", lines_checked,
                    released, long(cycle));
        if (mem_reset_done)
            std::printf("  %ld row beats handed on as lost\n", lost_beats);

        // a counter write loads the counter
        reg_write(0x064, 0xFFFFFFF0u);
        reg_write(0x0DC, 0x00012345u);
        if (reg_read(0x064) != 0xFFFFFFF0u || reg_read(0x0DC) != 0x00012345u)
            fail("counter load", 0);
        if (cfg.mem_reset_in_row && lost_beats == 0)
            fail("no row beat handed on as lost", 0);
        return errors;
    }

    void check_corr_descriptor(const std::vector<uint32_t>& w)
    {
        if (corr_expected.empty()) {
            fail("unexpected correlator descriptor", uint32_t(get_wide(w.data(), 16, 20)));
            return;
        }
        Expected e = corr_expected.front();
        corr_expected.pop_front();
        const uint32_t* d = w.data();
        uint32_t n = e.line.number;
        auto field = [&](int bit, int width, uint64_t want, const char* what) {
            if (get_wide(d, bit, width) != (want & ((1ull << width) - 1)))
                fail(what, n, long(get_wide(d, bit, width)));
        };
        field(0, 16, e.line.swath, "correlator swath");
        field(16, 20, e.line.row, "correlator wafer row");
        field(36, 16, e.block, "correlator block");
        field(52, 16, e.test, "correlator test row");
        field(68, 7, uint64_t(int64_t(e.off.tx >> 4)), "correlator TX");
        field(75, 9, uint64_t(int64_t(e.off.ty >> 4)), "correlator TY");
        field(84, 14, uint64_t(std::max(1, cfg.block / 4)), "correlator seam minimum");
        field(98, 14, uint64_t(std::max(1, (cfg.block - cfg.align) / 4)), "correlator die minimum");
        field(112, 1, e.start, "correlator first line");
        field(113, 1, e.last, "correlator last line");
        field(114, 1, e.invalid, "correlator invalid");
        field(115, 1, e.line.crc_good && e.line.words == kBeats && !e.line.lost, "correlator good");
        field(116, 1, e.die_line, "correlator die alignment line");
        if (e.usable >= 0)
            field(117, 1, uint64_t(e.usable), "correlator test row usable");
        field(118, 1, e.accept, "correlator previous swath");
        ++corr_lines;
    }

    void check_group(uint32_t word)
    {
        if (group_expected.empty()) {
            fail("unexpected strip beat", 0, long(word));
            return;
        }
        const auto& g = group_expected.front();
        if (g[group_at].second && word != g[group_at].first)
            fail(group_at == 0 ? "strip group row count" : "strip group word", g.size() > 1 ? g[1].first : 0,
                 long(group_at));
        if (++group_at == g.size()) {
            group_expected.pop_front();
            group_at = 0;
            ++groups_checked;
        }
    }

    // Every strip row written in the run must hold its truth.
    void check_strip_memory()
    {
        truth.commit();
        long rows = 0;
        for (const auto& r : truth.rows) {
            if (truth.doubtful.count(r.first))
                continue;
            for (int w = 0; w < 18; ++w) {
                int bus = w < 8 ? 0 : w < 16 ? 1 : w - 16;
                int word = w < 16 ? w % 8 : 8;
                if (w < 16 && !r.second.pixels_known)
                    continue;
                uint32_t got = ctrl[strip_unit(r.first, bus)].read_word(strip_beat(r.first, word));
                if (got != r.second.words[w]) {
                    fail("strip row in memory", r.first, w);
                    break;
                }
            }
            ++rows;
        }
        std::printf("  %ld correlator descriptors and %ld strip groups checked, %ld strip rows in memory\n",
                    corr_lines, groups_checked, rows);
    }

    // Records come out in number order, each from the next source record
    // kept; a source record may be missing only when it was a dropped
    // defect record.
    uint32_t resend_at = 0;
    int resend_left = 0;

    void check_log_beat(uint32_t word, bool last, bool error)
    {
        if (requests.empty()) {
            fail("log beat without a request", 0, long(word));
            return;
        }
        Request& r = requests.front();
        if (r.error) {
            if (!error || !last)
                fail("out-of-range request not refused", r.first);
            requests.pop_front();
            return;
        }
        if (error)
            fail("log request refused", r.first, r.count);
        if (!r.started) {
            r.started = true;
            if (r.first != delivered) {
                resend_at = r.first;
                resend_left = r.count;
            }
        }
        uint32_t number = resend_left > 0 ? resend_at : delivered;
        if (delivered_beat == 0) {
            if (word != number)
                fail("log record number", number, long(word));
        } else if (delivered_beat == 1 && resend_left == 0) {
            uint32_t k = word >> 8;
            while (source_next < k) {
                if (record_beat(source_next, 1, cfg.swath_every) % 256 == 2)
                    fail("swath record dropped", source_next);
                ++log_dropped;
                ++source_next;
            }
            if (word != record_beat(source_next, 1, cfg.swath_every))
                fail("log record content", number, long(word));
        } else if (resend_left == 0 && word != record_beat(source_next, delivered_beat, cfg.swath_every)) {
            fail("log record content", number, delivered_beat);
        }
        if (++delivered_beat == 8) {
            delivered_beat = 0;
            if (resend_left > 0) {
                ++resend_at;
                --resend_left;
            } else {
                ++delivered;
                ++source_next;
                ++log_checked;
            }
            if (--r.count == 0) {
                if (!last)
                    fail("log request without its last beat", number);
                requests.pop_front();
            }
        }
    }

    void check_seam(const SeamUpdate& got)
    {
        if (ref.seam_updates.empty()) {
            fail("unexpected seam update", got.line);
            return;
        }
        SeamUpdate want = ref.seam_updates.front();
        ref.seam_updates.pop_front();
        if (got.swath != want.swath || got.line != want.line || got.sx != want.sx || got.sy != want.sy)
            fail("seam update", want.line, long(got.line));
        ++seam_checked;
    }

    // Send the results of the blocks that the registration has finished,
    // after a delay, and a result of another swath that must be ignored.
    void send_results(const Expected& e)
    {
        if (!cfg.correlator)
            return;
        if (e.start) {
            result_swath = e.line.swath;
            result_next = 0;
        }
        uint32_t block = (e.line.number - e.first) / uint32_t(cfg.block);
        for (; result_next < block; ++result_next) {
            uint64_t at = cycle + uint64_t(randint(50, 400));
            results.push_back({at, result_swath, result_next});
            if (result_next == 2)
                results.push_back({at, uint16_t(result_swath + 7), result_next + 1});
        }
    }

    void check_descriptor(const std::vector<uint32_t>& w)
    {
        if (expected.empty()) {
            fail("unexpected line descriptor", uint32_t(get_wide(w.data(), 0, 32)));
            return;
        }
        Expected e = expected.front();
        expected.pop_front();
        const uint32_t* d = w.data();
        uint32_t n = e.line.number;
        if (get_wide(d, 0, 32) != n)
            fail("line number", n, long(get_wide(d, 0, 32)));
        if (get_wide(d, 32, 32) != e.first)
            fail("first line", n, long(get_wide(d, 32, 32)));
        if (get_wide(d, 64, 32) != e.test)
            fail("test line", n, long(get_wide(d, 64, 32)));
        if (get_wide(d, 96, 32) != e.early)
            fail("earlier row", n, long(get_wide(d, 96, 32)));
        if (get_wide(d, 128, 16) != e.line.swath)
            fail("swath", n);
        if (get_wide(d, 144, 20) != e.line.row)
            fail("wafer row", n);
        if (get_wide(d, 164, 8) != e.line.die)
            fail("die", n);
        if (get_wide(d, 172, 7) != uint64_t(e.line.missing))
            fail("missing count", n);
        auto check_map = [&](int bit, int want, const char* what) {
            if (want >= 0 && int(get_wide(d, bit, 1)) != want)
                fail(what, n, want);
        };
        check_map(179, e.map_test, "map bit of the test row");
        check_map(180, (e.line.crc_good && e.line.words == kBeats && !e.line.lost) ? 1 : 0,
                  "map bit of the live row");
        check_map(181, e.start ? -1 : e.map_prev, "map bit of the previous row");
        check_map(182, e.map_lower, "map bit of the lower earlier row");
        check_map(183, e.map_upper, "map bit of the upper earlier row");
        send_results(e);
        e.got_test = get_wide(d, 179, 1);
        e.got_lower = get_wide(d, 182, 1);
        e.got_upper = get_wide(d, 183, 1);
        if (get_wide(d, 184, 1) != uint64_t(e.two))
            fail("two earlier rows", n, e.two);
        if (get_wide(d, 185, 1) != uint64_t(e.start))
            fail("first line flag", n);
        if (get_wide(d, 186, 1) != uint64_t(e.last))
            fail("last line flag", n);
        if (get_wide(d, 187, 1) != uint64_t(e.invalid))
            fail("invalid flag", n);
        if (int16_t(get_wide(d, 188, 13) << 3) >> 3 != e.off.ty || int16_t(get_wide(d, 201, 13) << 3) >> 3 != e.off.ey
            || int16_t(get_wide(d, 214, 11) << 5) >> 5 != e.off.tx
            || int16_t(get_wide(d, 225, 11) << 5) >> 5 != e.off.ex)
            fail("offsets in effect", n);
        if (get_wide(d, 236, 1) != uint64_t(e.line.mirrored))
            fail("mirrored flag", n);
        accepted.push_back(e);
    }

    // A beat of a read that a mem reset dropped comes as zeros with its lost
    // flag, and the registration then treats its row as unusable. Every
    // other beat of a row called usable must hold the row's data.
    void check_beat(int stream, uint32_t word, bool lost)
    {
        if (accepted.empty()) {
            fail("stream beat without a line", 0, stream);
            return;
        }
        Expected& e = accepted.front();
        if (lost) {
            ++lost_beats;
            if (word != 0)
                fail("lost beat with data", e.line.number, long(word));
        }
        if (stream == 0) {
            int beat = live_count++;
            if (e.line.words == kBeats && word != beat_word(e.pixels, beat))
                fail("live row data", e.line.number, beat);
        } else if (stream == 1) {
            int beat = test_count++;
            bool check = e.data_test || (e.doubt_test && e.got_test);
            if (check && !lost && word != beat_word(e.test, beat))
                fail("test row data", e.line.number, beat);
        } else {
            int beat = early_count++;
            bool lower = e.two && beat < kBeats;
            uint32_t row = lower ? e.early : e.early + 1;
            bool check = lower ? e.data_lower || (e.doubt_lower && e.got_lower)
                               : e.data_upper || (e.doubt_upper && e.got_upper);
            if (check && !lost && word != beat_word(row, beat % kBeats))
                fail(lower ? "lower earlier row data" : "upper earlier row data", e.line.number, beat);
        }
    }

    void close_line()
    {
        if (accepted.empty())
            return;
        const Expected& e = accepted.front();
        int early_need = e.two ? 2 * kBeats : kBeats;
        if (live_count == kBeats && test_count == kBeats && early_count == early_need) {
            accepted.pop_front();
            live_count = test_count = early_count = 0;
            ++lines_checked;
        }
    }
};

// ----------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------

std::vector<Line> swath_lines(uint32_t first, int count, uint16_t swath, bool mirrored, int pitch)
{
    std::vector<Line> v;
    for (int i = 0; i < count; ++i) {
        Line d;
        d.number = first + uint32_t(i);
        d.row = mirrored ? 5000 - uint32_t(i) : 1000 + uint32_t(i);
        d.swath = swath;
        d.die = uint8_t(i / pitch);
        d.mirrored = mirrored;
        v.push_back(d);
    }
    v.back().last = true;
    return v;
}

Config basic()
{
    Config c;
    c.name = "basic swath";
    c.lines = swath_lines(100, 70, 3, false, c.pitch);
    return c;
}

Config mirrored_steps()
{
    Config c;
    c.name = "mirrored swath with offset steps";
    c.seed = 2;
    c.lines = swath_lines(7, 130, 4, true, c.pitch);
    int ty[16] = {0, 16, 35, -20, -33, 0, 47, -1, 5, 9, -40, 16, 0, 0, 0, 0};
    int ey[16] = {0, 0, -16, 20, 33, 18, -47, 30, -5, 0, 40, -32, 0, 0, 0, 0};
    for (int i = 0; i < 16; ++i) {
        c.table[i].ty = ty[i];
        c.table[i].ey = ey[i];
        c.table[i].tx = 3 * i - 20;
        c.table[i].ex = 17 - 2 * i;
        c.table[i].sx = 61 * i - 500;
        c.table[i].sy = 2000 - 250 * i;
    }
    return c;
}

Config failures()
{
    Config c;
    c.name = "failed and missing lines";
    c.seed = 3;
    c.lines = swath_lines(2000, 90, 5, false, c.pitch);
    c.lines[0].crc_good = false;
    c.lines[1].crc_good = false;
    c.lines[20].crc_good = false;
    c.lines[33].crc_good = false;
    c.lines[34].crc_good = false;
    c.lines[51].words = 300;
    c.lines[51].crc_good = false;
    // drop lines 60 to 62 and report them missing at line 63
    c.lines.erase(c.lines.begin() + 60, c.lines.begin() + 63);
    c.lines[60].missing = 3;
    c.lines[70].number += 2;
    c.lines[70].missing = 2;
    for (size_t i = 71; i < c.lines.size(); ++i)
        c.lines[i].number += 2;
    // the first two lines fail before any good line and are dropped
    return c;
}

Config ring_limit(int pitch, bool over)
{
    Config c;
    c.name = (over ? "pitch beyond the ring " : "ring at pitch ") + std::to_string(pitch);
    c.seed = over ? 5 : 4;
    c.pitch = pitch;
    c.ring = 48;
    c.block = 32;
    c.align = 16;
    for (int i = 0; i < 16; ++i) {
        c.table[i].ty = -7 * 16;
        c.table[i].ey = -7 * 16;
    }
    c.table[1].ty = -7 * 16 + 16;
    c.lines = swath_lines(300, 4 * pitch + 50, 6, false, pitch);
    c.expect_order_error = over;
    c.check_data = !over;
    return c;
}

Config registration_stall()
{
    Config c;
    c.name = "registration stall";
    c.seed = 6;
    c.lines = swath_lines(50, 90, 7, true, c.pitch);
    c.reg_stall_from = 30;
    c.reg_stall_cycles = 20 * 563;
    c.reg_rate = 0.95;
    return c;
}

Config row_stall()
{
    Config c;
    c.name = "test and earlier row stall";
    c.seed = 11;
    c.lines = swath_lines(60, 90, 15, false, c.pitch);
    // The first line of a swath reads two earlier rows, so the stall at the
    // swath start fills the earlier channels.
    c.reg_stall_from = 0;
    c.reg_stall_cycles = 20 * 563;
    c.stall_rows_only = true;
    return c;
}

Config write_stall()
{
    Config c;
    c.name = "write path stall";
    c.seed = 7;
    c.lines = swath_lines(50, 70, 8, false, c.pitch);
    c.write_stall_from = 20;
    c.write_stall_cycles = 6000;
    return c;
}

Config swaths_and_loss()
{
    Config c;
    c.name = "swath change and link loss";
    c.seed = 8;
    auto a = swath_lines(400, 40, 9, false, c.pitch);
    a.back().last = false;
    auto b = swath_lines(900, 60, 10, true, c.pitch);
    b[35].lost = true;
    b[35].crc_good = false;
    b[35].words = 100;
    auto d = swath_lines(20, 50, 11, false, c.pitch);
    c.lines = a;
    c.lines.insert(c.lines.end(), b.begin(), b.end());
    c.lines.insert(c.lines.end(), d.begin(), d.end());
    return c;
}

// The registration takes descriptors well ahead while the live row is held
// around the loss, so released lines wait in every line buffer, and the
// dropped rest of the lost swath brings the head of the line banks round to
// lines still queued for the stream.
Config loss_behind_slow_stream()
{
    Config c = swaths_and_loss();
    c.name = "link loss behind a slow stream";
    c.reg_ahead = 8;
    c.live_stall_from = 70;
    c.live_stall_cycles = 6 * 563;
    return c;
}

// Each swath reads the strip rows of the one before, in the other
// direction, and the third has a gap longer than the read-ahead.
Config strip_swaths()
{
    Config c;
    c.name = "strip across three swaths";
    c.seed = 15;
    auto a = swath_lines(100, 100, 20, false, c.pitch);
    auto b = swath_lines(300, 100, 21, true, c.pitch);
    for (int i = 0; i < 100; ++i)
        b[size_t(i)].row = 1095 - uint32_t(i);
    auto d = swath_lines(500, 90, 22, false, c.pitch);
    for (int i = 0; i < 90; ++i)
        d[size_t(i)].row = 990 + uint32_t(i);
    d[20].crc_good = false;
    d.erase(d.begin() + 30, d.begin() + 42);
    d[30].missing = 12;
    c.lines = a;
    c.lines.insert(c.lines.end(), b.begin(), b.end());
    c.lines.insert(c.lines.end(), d.begin(), d.end());
    return c;
}

Config link_reset()
{
    Config c;
    c.name = "link reset in mid-line";
    c.seed = 9;
    c.lines = swath_lines(700, 80, 12, false, c.pitch);
    c.link_reset_at_line = 40;
    return c;
}

Config correlator_mode()
{
    Config c;
    c.name = "correlator mode";
    c.seed = 13;
    c.pitch = 48;
    c.ring = 128;
    c.block = 32;
    c.align = 16;
    c.correlator = true;
    c.measure_range = 15 * 16;
    c.table[0] = {40, -32, -20, 16, 9, -30};
    auto a = swath_lines(1000, 300, 20, false, c.pitch);
    auto b = swath_lines(5000, 180, 21, true, c.pitch);
    c.lines = a;
    c.lines.insert(c.lines.end(), b.begin(), b.end());
    return c;
}

Config record_log()
{
    Config c;
    c.name = "record log";
    c.seed = 16;
    c.lines = swath_lines(100, 40, 23, false, c.pitch);
    c.records = 600;
    c.record_rate = 0.05;
    return c;
}

// The top controllers take no write data for a while, so the staging
// buffer fills and defect records are dropped.
Config record_log_full()
{
    Config c;
    c.name = "record log overflow";
    c.seed = 17;
    c.lines = swath_lines(100, 60, 24, false, c.pitch);
    c.records = 1500;
    c.record_rate = 0.2;
    c.top_write_stall_from = 3000;
    c.top_write_stall_cycles = 40000;
    return c;
}

Config mem_reset()
{
    Config c;
    c.name = "mem reset in mid-traffic";
    c.seed = 12;
    c.lines = swath_lines(400, 110, 16, true, c.pitch);
    c.mem_reset_at_line = 45;
    c.records = 400;
    c.record_rate = 0.01;
    return c;
}

Config mem_reset_in_row()
{
    Config c = mem_reset();
    c.name = "mem reset in a usable row";
    c.seed = 21;
    c.mem_reset_in_row = true;
    return c;
}

// The rest of swath 13 after the reset is dropped, and swath 14 opens at
// its first line without swath 13 as its predecessor.
Config px_reset()
{
    Config c;
    c.name = "px reset in mid-traffic";
    c.seed = 10;
    auto a = swath_lines(100, 45, 13, false, c.pitch);
    auto b = swath_lines(3000, 60, 14, false, c.pitch);
    c.lines = a;
    c.lines.insert(c.lines.end(), b.begin(), b.end());
    c.px_reset_at_line = 30;
    return c;
}

// The reset cuts the first line of swath 14, so the whole swath is
// dropped and swath 15 opens with no predecessor.
// A link reset later in the cut swath makes the receiver flag a line of
// it again, which must not open it.
Config px_reset_link_reset()
{
    Config c = px_reset();
    c.name = "px reset, then a link reset in the same swath";
    c.seed = 23;
    c.link_reset_at_line = 36;
    return c;
}

// The seam table is written before the reset with a seam in every entry,
// and must read back as 0 once the reset has passed.
Config px_reset_seam_table()
{
    Config c = px_reset();
    c.name = "px reset after the seam table was written";
    c.seed = 24;
    for (int i = 0; i < 16; ++i) {
        c.table[i].sx = 61 * i - 500;
        c.table[i].sy = 2000 - 250 * i;
    }
    c.check_seam_reset = true;
    return c;
}

Config px_reset_first_line()
{
    Config c;
    c.name = "px reset in the first line of a swath";
    c.seed = 22;
    auto a = swath_lines(100, 45, 13, false, c.pitch);
    auto b = swath_lines(3000, 40, 14, true, c.pitch);
    auto d = swath_lines(5000, 40, 15, false, c.pitch);
    c.lines = a;
    c.lines.insert(c.lines.end(), b.begin(), b.end());
    c.lines.insert(c.lines.end(), d.begin(), d.end());
    c.px_reset_at_line = 45;
    return c;
}

} // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    std::vector<Config> cases = {basic(), mirrored_steps(), failures(), ring_limit(16, false),
                                 ring_limit(17, false), registration_stall(), row_stall(),
                                 write_stall(), swaths_and_loss(), link_reset(), px_reset(), px_reset_link_reset(), px_reset_seam_table(), px_reset_first_line(), mem_reset(), mem_reset_in_row(),
                                 correlator_mode(), loss_behind_slow_stream(), strip_swaths(), record_log(),
                                 record_log_full()};
    // The pitch beyond the ring runs only by name, because the assertion
    // it must trip stops the simulation.
    std::string only = argc > 1 && argv[argc - 1][0] != '+' ? argv[argc - 1] : "";
    if (only == "beyond")
        cases = {ring_limit(18, true)};
    int failed = 0;
    for (auto& c : cases) {
        if (!only.empty() && only != "beyond" && c.name.find(only) == std::string::npos)
            continue;
        std::printf("case: %s\n", c.name.c_str());
        std::fflush(stdout);
        Harness h(c);
        int e = h.run();
        std::printf("case: %s: %s\n", c.name.c_str(), e ? "FAIL" : "pass");
        std::fflush(stdout);
        failed += e ? 1 : 0;
    }
    std::printf("sched: %d case(s) failed\n", failed);
    return failed ? 1 : 0;
}
