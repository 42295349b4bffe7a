// Stream scenarios: losses behind a stalled px, domain holds, dense steps
#include <algorithm>
#include <map>
#include <set>
#include <stdexcept>

#include "bench.hpp"
#include "compare.hpp"
#include "scenarios_stream.hpp"

namespace bench {

namespace {

constexpr uint32_t kTimingDefault = 0x00800306;
constexpr uint32_t kMissingLines = 0x204C;
constexpr uint32_t kCorrResults = 0x206C;

int64_t bits(const uint32_t* words, int low, int width, bool is_signed = false)
{
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        int bit = low + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1u) << i;
    }
    if (is_signed && (value >> (width - 1)) & 1)
        value |= ~uint64_t(0) << width;
    return int64_t(value);
}

const tbm::Record* swath_record(const Bench& b, int swath)
{
    for (const auto& r : b.host.records())
        if (r[4] == 2 && le16(&r[6]) == swath)
            return &r;
    return nullptr;
}

const tbm::Record* model_swath_record(const Bench& b, int swath)
{
    for (const auto& r : b.model_->expected().records)
        if (r.bytes[4] == 2 && le16(&r.bytes[6]) == swath)
            return &r.bytes;
    return nullptr;
}

bool px_reached_later_swath(const Bench& b, int swath)
{
    return !b.link_descriptors.empty() && b.link_descriptors.back().swath != swath;
}

int first_swath(const Bench& b) { return int(b.model_->expected().descriptors.front().swath); }

int last_swath(const Bench& b) { return int(b.model_->expected().descriptors.back().swath); }

// Wait for the swath's first line at px, then the given time into it
Task<void> into_swath(Bench& b, uint64_t after)
{
    co_await b.until([&b] { return !b.link_descriptors.empty(); });
    co_await b.delay(after);
}

// Hold one domain through RESET_HOLD for a while
Task<void> hold_domain(Bench& b, unsigned bit, const char* name, uint64_t length)
{
    b.progress(format("holding the %s domain for %llu us, %zu lines at px", name,
                      (unsigned long long)(length / kUs), b.link_descriptors.size()));
    co_await b.write(reg::Hold, 1u << bit);
    co_await b.delay(length);
    co_await b.write(reg::Hold, 0);
    b.progress(format("released the %s domain, %zu lines at px", name, b.link_descriptors.size()));
}

// Wait until the swath record arrives or a line of a later swath reaches px
Task<bool> record_before_next_swath(Bench& b, int swath)
{
    co_await b.until([&b, swath] {
        return swath_record(b, swath) || px_reached_later_swath(b, swath) || b.stream_done();
    });
    if (!swath_record(b, swath) && b.stream_done())
        co_await b.until([&b, swath] { return swath_record(b, swath) || px_reached_later_swath(b, swath); });
    bool first = swath_record(b, swath) != nullptr;
    b.progress(first ? format("swath record of swath %d arrived", swath)
                     : format("a line of a later swath reached px before the record of swath %d", swath));
    co_return first;
}

// The lost descriptor that px took, numbered one above the line before it
void check_lost_descriptor(Bench& b, int swath)
{
    const auto& all = b.link_descriptors;
    size_t lost = all.size();
    for (size_t i = 0; i < all.size() && lost == all.size(); ++i)
        if (all[i].lost && all[i].swath == swath)
            lost = i;
    if (lost == all.size()) {
        b.check("px takes the lost descriptor of the swath", false,
                format("no descriptor of swath %d carries the lost flag among %zu", swath, all.size()));
        return;
    }
    const auto& d = all[lost];
    bool numbered = lost > 0 && all[lost - 1].swath == d.swath && d.line == all[lost - 1].line + 1;
    b.check("the lost descriptor carries the last placed line number plus one", numbered && d.missing == 0,
            lost > 0 ? format("lost descriptor line %u missing %u after line %u of swath %u", d.line, d.missing,
                              all[lost - 1].line, all[lost - 1].swath)
                     : format("lost descriptor line %u is the first at px", d.line));
}

// A loss ends its swath invalid at once, and no loss leaves it whole
Task<void> judge_loss(Bench& b, int swath, bool record_first, uint32_t losses_before)
{
    uint32_t losses = co_await b.read(reg::Losses);
    uint32_t cause = co_await b.read(reg::LossCause);
    uint32_t missing = co_await b.read(kMissingLines);
    uint32_t link_missing = co_await b.read(reg::LinkMissing);
    const tbm::Record* record = swath_record(b, swath);
    const tbm::Record* model = model_swath_record(b, swath);
    auto counted = b.model_->expected().counters.find("lines_missing");
    uint64_t model_missing = counted == b.model_->expected().counters.end() ? 0 : counted->second;
    std::string flags = record ? format("flags 0x%02X, %u lines released", (*record)[5], le32(&(*record)[12]))
                               : std::string("no swath record");

    if (losses != losses_before) {
        b.progress(format("%u link losses, causes 0x%03X", losses - losses_before, cause));
        b.check("the lost swath's record arrives before a later swath reaches px, with the valid flag clear",
                record_first && record && ((*record)[5] & 1) == 0,
                format("swath %d: ", swath) + flags +
                    (record_first ? "" : ", a later swath reached px first"));
        check_lost_descriptor(b, swath);
        b.check("px counts no missing lines beyond the stream's", missing == model_missing && link_missing == model_missing,
                format("px missing lines %u, link MISSING %u, %llu in the stream", missing, link_missing,
                       (unsigned long long)model_missing));
    } else {
        b.progress("no link loss");
        bool whole = record && model && ((*record)[5] & 1) && le32(&(*record)[12]) == le32(&(*model)[12]);
        b.check("without a loss the swath ends valid with every line released", whole,
                format("swath %d: ", swath) + flags +
                    (model ? format(", model %u lines", le32(&(*model)[12])) : std::string()));
    }
}

// Item of the corr hold: a loss behind a px that waits for corr
Task<void> loss_stall(Bench& b)
{
    co_await b.bring_up(true);
    uint32_t losses = co_await b.read(reg::Losses);
    int swath = first_swath(b);
    b.start_stream();
    co_await into_swath(b, uint64_t(b.setting("hold_after_us", 200)) * kUs);
    co_await hold_domain(b, 3, "corr", uint64_t(b.setting("hold_us", 200)) * kUs);
    bool first = co_await record_before_next_swath(b, swath);

    co_await b.stream_and_drain();
    co_await b.read_counters();
    co_await judge_loss(b, swath, first, losses);
    b.compare_records(last_swath(b), last_swath(b), false);
    b.check_models();
}

// Buses that fall behind with one beat a burst, restored after the loss
Task<void> loss_behind(Bench& b)
{
    co_await b.bring_up(true);
    uint32_t losses = co_await b.read(reg::Losses);
    uint32_t slow = uint32_t(b.setting("slow_timing", 0x00010306));
    for (unsigned c = 0; c < 8; ++c)
        co_await b.write(reg::Memory + 0x100 * c + reg::MemoryTiming, slow);
    b.progress(format("every controller at TIMING 0x%08X", slow));

    // wait for the loss or the end of the first swath
    int swath = first_swath(b);
    b.start_stream();
    uint64_t poll = uint64_t(b.setting("poll_us", 10)) * kUs;
    while (!px_reached_later_swath(b, swath) && !b.stream_done()) {
        if (co_await b.read(reg::Losses) != losses)
            break;
        co_await b.delay(poll);
    }
    for (unsigned c = 0; c < 8; ++c)
        co_await b.write(reg::Memory + 0x100 * c + reg::MemoryTiming, kTimingDefault);
    b.progress(format("every controller back at TIMING 0x%08X", kTimingDefault));
    bool first = co_await record_before_next_swath(b, swath);

    co_await b.stream_and_drain();
    co_await b.read_counters();
    co_await judge_loss(b, swath, first, losses);
    b.compare_records(last_swath(b), last_swath(b), false);
    b.check_models();
}

// Correlator held in mid-swath: table offsets, so px results stay the model's
Task<void> corr_hold(Bench& b)
{
    co_await b.bring_up(true);
    uint32_t losses = co_await b.read(reg::Losses);
    b.start_stream();
    co_await into_swath(b, uint64_t(b.setting("hold_after_us", 200)) * kUs);
    co_await hold_domain(b, 3, "corr", uint64_t(b.setting("hold_us", 100)) * kUs);
    uint32_t results_after_hold = co_await b.read(kCorrResults);

    co_await b.stream_and_drain();
    co_await b.read_counters();
    uint32_t results = co_await b.read(kCorrResults);
    b.progress(format("correlator results taken for the swath: %u after the hold, %u at the end",
                      results_after_hold, results));
    uint32_t now_losses = co_await b.read(reg::Losses);
    b.check("no link loss while corr is held", now_losses == losses,
            format("%u losses", now_losses - losses));
    for (int swath = first_swath(b); swath <= last_swath(b); ++swath)
        b.check_swath_flags(swath, 0x01, 0x01, format("swath %d ends valid", swath));
    b.compare_descriptors();
    b.compare_offsets();
    b.compare_records(0, 0xFFFF, true);
    b.compare_counters();
    b.check_models();
}

// Mem held in mid-swath: rows of the outage invalid, the rest compared
Task<void> mem_hold(Bench& b)
{
    co_await b.bring_up(true);
    uint32_t losses = co_await b.read(reg::Losses);
    int swath = first_swath(b);
    b.start_stream();
    co_await into_swath(b, uint64_t(b.setting("hold_after_us", 200)) * kUs);
    size_t at_hold = b.link_descriptors.size();
    co_await hold_domain(b, 2, "mem", uint64_t(b.setting("hold_us", 2)) * kUs);
    co_await b.wait_memories_trained(2 * kMs, 0);
    size_t at_ready = b.link_descriptors.size();

    co_await b.stream_and_drain();
    co_await b.read_counters();
    uint32_t now_losses = co_await b.read(reg::Losses);
    b.check("no link loss across the mem reset", now_losses == losses, format("%u losses", now_losses - losses));

    // lines that the outage may have left unwritten, with the line banks
    // and the pixel FIFO as margin on each side
    int margin = b.setting("outage_margin_lines", 10);
    if (at_hold == 0 || at_ready <= at_hold || at_ready > b.link_descriptors.size())
        throw std::runtime_error("the mem hold did not fall inside the stream");
    int64_t low = int64_t(b.link_descriptors[at_hold - 1].line) - margin;
    int64_t high = int64_t(b.link_descriptors[at_ready - 1].line) + margin;
    b.progress(format("outage lines %lld to %lld", (long long)low, (long long)high));
    auto outside = [low, high](int64_t line) { return line < low || line > high; };

    // every released line clear of the outage has all its rows usable
    std::map<int64_t, bool> clear_rows;
    size_t clear = 0, unusable = 0;
    std::string first_unusable;
    for (const auto& words : b.line_descriptors) {
        const uint32_t* w = words.data();
        if (int(bits(w, 128, 16)) != swath)
            continue;
        int64_t live = bits(w, 0, 32), first = bits(w, 32, 32);
        int64_t test = bits(w, 64, 32, true), early = bits(w, 96, 32, true);
        bool rows_clear = outside(live) && outside(live - 1) && outside(test) && outside(early) &&
                          outside(early + 1) && test >= first && early >= first && live - 1 >= first &&
                          bits(w, 237, 1);
        clear_rows[test] = rows_clear;
        if (!rows_clear)
            continue;
        ++clear;
        if (bits(w, 179, 5) != 0x1F && !unusable++)
            first_unusable = format("live line %lld has map bits 0x%02llX", (long long)live,
                                    (unsigned long long)bits(w, 179, 5));
    }
    b.check("lines whose rows lie clear of the outage use usable rows", clear >= 16 && unusable == 0,
            unusable ? format("%zu of %zu lines, first %s", unusable, clear, first_unusable.c_str())
                     : format("%zu lines clear of the outage", clear));

    // model records whose rows and neighbours are all clear must arrive
    std::set<std::array<uint8_t, 32>> received;
    for (auto r : b.host.records()) {
        r[0] = r[1] = r[2] = r[3] = 0;
        received.insert(r);
    }
    size_t due = 0, absent = 0;
    std::string first_absent;
    for (const auto& m : b.model_->expected().records) {
        if (m.bytes[4] != 1 || le16(&m.bytes[6]) != swath)
            continue;
        int64_t top = int64_t(le32(&m.bytes[8])) - le16(&m.bytes[22]);
        bool all_clear = true;
        for (int64_t row = top - 1; row <= top + le16(&m.bytes[24]) && all_clear; ++row) {
            auto found = clear_rows.find(row);
            all_clear = found != clear_rows.end() && found->second;
        }
        if (!all_clear)
            continue;
        ++due;
        auto key = m.bytes;
        key[0] = key[1] = key[2] = key[3] = 0;
        if (!received.count(key) && !absent++)
            first_absent = format("model record %u at line %u column %u", le32(m.bytes.data()), le32(&m.bytes[8]),
                                  le16(&m.bytes[16]));
    }
    b.check("records of rows clear of the outage arrive as the model's", due > 0 && absent == 0,
            absent ? format("%zu of %zu missing, first %s", absent, due, first_absent.c_str())
                   : format("%zu records due", due));
    Verdict near = compare_near(b.model_->expected(), b.host.records(), swath);
    b.check("no record of the swath lies off the model's defects", near.passed, near.detail);

    const tbm::Record* record = swath_record(b, swath);
    const tbm::Record* model = model_swath_record(b, swath);
    b.check("the swath ends valid with every line released",
            record && model && ((*record)[5] & 1) && le32(&(*record)[12]) == le32(&(*model)[12]),
            record ? format("flags 0x%02X, %u lines released, model %u", (*record)[5], le32(&(*record)[12]),
                            model ? le32(&(*model)[12]) : 0)
                   : std::string("no swath record"));
    b.check_numbering();
    b.check_models();
}

// Steps at every block switch and dense crops: the line rate must hold
Task<void> keep_rate(Bench& b)
{
    co_await b.bring_up(true);
    uint32_t losses = co_await b.read(reg::Losses);
    b.start_stream();
    b.progress("streaming, STATUS polled for the line buffers in use");
    uint64_t poll = uint64_t(b.setting("poll_us", 20)) * kUs;
    uint32_t most = 0;
    size_t at_most = 0;
    while (!b.stream_done()) {
        uint32_t status = co_await b.read(reg::SchedulerStatus);
        if ((status & 0xF) > most) {
            most = status & 0xF;
            at_most = b.link_descriptors.size();
            b.progress(format("%u line buffers in use at line %zu", most, at_most));
        }
        co_await b.delay(poll);
    }

    co_await b.stream_and_drain();
    co_await b.read_counters();
    uint32_t now_losses = co_await b.read(reg::Losses);
    uint32_t cause = co_await b.read(reg::LossCause);
    b.check("no link loss", now_losses == losses,
            format("%u losses, causes 0x%03X", now_losses - losses, cause));
    b.check("the line banks keep a free buffer", most < 8,
            format("at most %u of 8 in use, first at line %zu", most, at_most));
    b.compare_descriptors();
    b.compare_offsets();
    b.compare_records(0, 0xFFFF, true);
    b.compare_counters();
    b.check_models();
}

}  // namespace

bool stream_script(const std::string& script)
{
    return script == "loss_stall" || script == "loss_behind" || script == "corr_hold" || script == "mem_hold" ||
           script == "keep_rate";
}

Task<void> run_stream_script(Bench& bench, const std::string& script)
{
    if (script == "loss_stall")
        co_await loss_stall(bench);
    else if (script == "loss_behind")
        co_await loss_behind(bench);
    else if (script == "corr_hold")
        co_await corr_hold(bench);
    else if (script == "mem_hold")
        co_await mem_hold(bench);
    else
        co_await keep_rate(bench);
}

}  // namespace bench
