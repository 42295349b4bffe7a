// Top-level scenarios
#include <algorithm>
#include <cstdio>
#include <map>
#include <set>
#include <stdexcept>

#include "bench.hpp"
#include "compare.hpp"
#include "scenarios_stream.hpp"

namespace bench {

namespace {

std::string text(const char* pattern, unsigned a, unsigned b = 0, unsigned c = 0)
{
    char buffer[256];
    std::snprintf(buffer, sizeof buffer, pattern, a, b, c);
    return buffer;
}

// Stream the wafer and compare everything that the engine reports
Task<void> compare_run(Bench& b)
{
    co_await b.stream_and_drain();
    co_await b.read_counters();
    b.compare_descriptors();
    b.compare_offsets();
    b.compare_records(0, 0xFFFF, true);
    b.compare_counters();
}

Task<void> basic(Bench& b)
{
    co_await b.bring_up(true);
    co_await compare_run(b);
    b.check_models();
}

// Split every burst and lengthen the recovery so that a slot borrows time
Task<void> stalls(Bench& b)
{
    co_await b.bring_up(true);
    auto timing = b.setting_list("memory_timing", 8, 0);
    for (unsigned c = 0; c < 8; ++c) {
        if (!timing[c])
            continue;
        uint32_t address = reg::Memory + 0x100 * c + reg::MemoryTiming;
        co_await b.write(address, uint32_t(timing[c]));
        uint32_t value = co_await b.read(address);
        b.check(text("controller %u takes the stall timing", c), value == uint32_t(timing[c]),
                text("0x%08X", value));
    }
    co_await compare_run(b);
    b.check_models();
}

Task<void> link_loss(Bench& b)
{
    co_await b.bring_up(true);
    co_await compare_run(b);
    RegisterResponse losses = co_await b.access(1, reg::Losses, 0);
    RegisterResponse relock = co_await b.access(1, reg::RelockTime, 0);
    RegisterResponse causes = co_await b.access(1, reg::LossCause, 0);
    int expected = b.setting("losses", 1);
    b.check("one link loss counted per impairment", losses.status == 0 && losses.data == uint32_t(expected),
            text("status %u, %u losses, causes 0x%03X", losses.status, losses.data, causes.data) +
                text(", %u expected", unsigned(expected)));
    b.check("relock within 64 line times (327.7 us)",
            relock.status == 0 && (relock.data >> 16) > 0 && (relock.data >> 16) <= 327,
            text("status %u, last relock %u us, longest %u us", relock.status, relock.data & 0xFFFF,
                 relock.data >> 16));
    b.check_models();
}

// Bottom buses with two devices at different delays, then a shared eye
// that is too narrow on bus 5, then a swath through the restored eyes
Task<void> training(Bench& b)
{
    co_await b.bring_up(false);
    auto narrow_delay = b.setting_list("narrow_delay", 8, 0);
    auto narrow_eye = b.setting_list("narrow_eye", 8, 0);
    auto delays = b.setting_list("memory_delay", 8, 40);
    auto eyes = b.setting_list("memory_eye", 8, 0);
    uint8_t failing = 0;
    for (int device = 0; device < 8; ++device) {
        if (!narrow_delay[size_t(device)])
            continue;
        failing |= uint8_t(1u << device);
        b.knob(MemoryDelay, device, narrow_delay[size_t(device)]);
        b.knob(MemoryEye, device, narrow_eye[size_t(device)]);
    }
    if (!failing)
        throw std::runtime_error("bench.narrow_delay names no device");

    // retrain the buses of the changed devices through their first controller
    b.progress("narrowing the shared eye and retraining");
    for (unsigned c = 0; c < 8; ++c)
        if ((failing >> c) & 1)
            co_await b.write(reg::Memory + 0x100 * c + reg::MemoryControl, 1);
    co_await b.delay(20 * kUs);
    co_await b.wait_memories_trained(2 * kMs, failing);

    // restore the devices and train again
    b.progress("restoring the eye and retraining");
    for (int device = 0; device < 8; ++device) {
        b.knob(MemoryDelay, device, delays[size_t(device)]);
        b.knob(MemoryEye, device, eyes[size_t(device)]);
    }
    for (unsigned c = 0; c < 8; ++c)
        if ((failing >> c) & 1)
            co_await b.write(reg::Memory + 0x100 * c + reg::MemoryControl, 1);
    co_await b.delay(20 * kUs);
    co_await b.wait_memories_trained(2 * kMs, 0);

    // the reads of the restored eyes carry the wafer
    co_await compare_run(b);
    b.check_models();
}

// Reset each domain alone in mid-traffic through the global hold register
struct DomainReset {
    const char* name;
    unsigned bit;
    Probe reset;
    uint32_t probe_address;   // read while the domain is held
    uint32_t access_address;  // written right after the release
    uint32_t access_value;
    uint32_t restore_value;
    bool once;                // the domain is reset exactly once, not again by the engine
};

Task<void> read_with_head_clock_stopped(Bench& b)
{
    b.knob(HeadHoldClock, 0, 1);
    co_await b.delay(3 * kUs);
    uint64_t start = b.now();
    RegisterResponse r = co_await b.access(1, reg::LinkStatus, 0);
    uint64_t elapsed = r.time - start;
    b.check("register read with the head clock stopped ends with status 1 after the time-out",
            r.status == 1 && elapsed >= 1024 * 20 * kNs && elapsed < 200 * kUs,
            text("status %u after %u ns", r.status, unsigned(elapsed / kNs)));
    b.knob(HeadHoldClock, 0, 0);
    co_await b.wait_link_locked(1 * kMs);
}

Task<void> reset_domain(Bench& b, const DomainReset& d)
{
    b.progress(std::string("holding the ") + d.name + " domain in reset");
    int resets_before = b.probe(DomainResets, int(d.bit));
    int taken_before = b.probe(TakenInReset, int(d.bit));
    co_await b.write(reg::Hold, 1u << d.bit);
    if (!co_await b.wait_for([&b, &d] { return b.probe(d.reset) == 1; }, 20 * kUs,
                             std::string("the ") + d.name + " domain enters its reset"))
        co_return;
    RegisterResponse held = co_await b.access(1, d.probe_address, 0);
    b.check(std::string("access to the held ") + d.name + " domain ends with status 1", held.status == 1,
            text("status %u", held.status));
    co_await b.delay(uint64_t(b.setting("reset_hold_us", 5)) * kUs);

    // The host keeps one request outstanding, so the access follows the
    // release as closely as the link allows. The bench measures how many
    // domain clocks after the reset it reached the register port.
    co_await b.write(reg::Hold, 0);
    RegisterResponse access = co_await b.access(2, d.access_address, d.access_value);
    uint8_t status = access.status;
    int cycle = b.probe(FirstRequest, int(d.bit));
    b.progress(text("access after the release answered status %u, reaching the port %u cycles after the reset ended",
                    status, unsigned(cycle)));
    // The word domain may already be held by the link sequencer, which
    // also resets it again to relock, so only the others are counted.
    int resets = b.probe(DomainResets, int(d.bit)) - resets_before;
    if (d.once)
        b.check(std::string("the hold resets the ") + d.name + " domain once", resets == 1,
                text("%u resets", unsigned(resets)));

    // check that the crossings stay closed during the hold
    int taken = b.probe(TakenInReset, int(d.bit)) - taken_before;
    b.check(std::string("no transfer crosses at the px end while the ") + d.name + " domain is in reset", taken == 0,
            text("%u transfers, the first after the reset %d px cycles after it ended", unsigned(taken),
                 unsigned(b.probe(FirstTransfer, int(d.bit)))));

    // the access after the reset is performed once or absorbed, never late
    RegisterResponse after = co_await b.access(1, d.access_address, 0);
    bool consistent = (status == 0 && after.status == 0 && after.data == d.access_value) ||
                      (status == 1 && after.data != d.access_value) ||
                      (status == 2 && after.status == 2);
    b.check(std::string("access in the first cycles after the ") + d.name + " reset is performed exactly once",
            consistent, text("access status %u, reads back 0x%08X with status %u", status, after.data, after.status));
}

// The eth hold cuts the host off for 1,024 ctrl clocks, so the host repeats
// its write with the same sequence number until the stored response returns
Task<void> reset_eth(Bench& b)
{
    b.progress("holding the eth_tx domain in reset with a timed pulse");
    int resets_before = b.probe(DomainResets, 4);
    int taken_before = b.probe(TakenInReset, 4);
    RegisterResponse r = co_await b.access(2, reg::Hold, 1u << 4);
    b.check("held eth_tx domain answers the repeated request once it is out of reset", r.status == 0,
            text("status %u after %u sends", r.status, unsigned(r.sends)));
    co_await b.delay(50 * kUs);
    b.check("the repeated request did not hold eth_tx again", b.probe(DomainResets, 4) == resets_before + 1,
            text("%u resets", unsigned(b.probe(DomainResets, 4) - resets_before)));
    b.check("no log request crosses at the px end while eth_tx is in reset",
            b.probe(TakenInReset, 4) == taken_before,
            text("%u transfers", unsigned(b.probe(TakenInReset, 4) - taken_before)));
    uint32_t timeout = co_await b.read(0x500C);
    b.check("eth registers answer after their reset", timeout == 1000, text("resend time-out %u us", timeout));
}

Task<void> resets(Bench& b)
{
    bool data = co_await b.bring_up(false);
    co_await read_with_head_clock_stopped(b);

    b.start_stream();
    size_t after_lines = size_t(b.setting("reset_after_lines", 200));
    co_await b.until([&b, after_lines] { return b.link_descriptors.size() >= after_lines; });
    int reset_swath = b.link_descriptors.back().swath;
    b.progress(text("resetting domains in swath %u", unsigned(reset_swath)));

    const uint32_t limit = uint32_t(b.engine_config().engine.crc_limit);
    const DomainReset domains[] = {
        {"px", 1, PxReset, reg::Threshold, reg::Table + 0x78, 0x00050003, 0, true},
        {"mem", 2, MemReset, reg::Memory + reg::MemoryStatus, reg::Memory + reg::MemoryTiming, 0x007F0306, 0x00800306,
         true},
        {"corr", 3, CorrReset, reg::Corr, reg::CorrTies, 0xA5, 0, true},
        {"word", 0, WordReset, reg::LinkStatus, reg::LinkControl, 1u | ((limit + 1) << 8), 1u | (limit << 8), false},
    };
    std::string chosen = b.setting_text("reset_domains", "px, mem, corr, word, eth");
    for (const auto& d : domains) {
        if (chosen.find(d.name) == std::string::npos)
            continue;
        if (d.bit == 0)
            co_await b.wait_link_locked(1 * kMs);
        co_await reset_domain(b, d);
        if (d.bit == 1)
            co_await b.configure_engine();
        if (d.bit == 2) {
            co_await b.write(d.access_address, d.restore_value);
            co_await b.wait_memories_trained(2 * kMs, 0);
        }
        if (d.bit == 0) {
            co_await b.wait_link_locked(1 * kMs);
            co_await b.write(d.access_address, d.restore_value);
        }
    }
    if (chosen.find("eth") != std::string::npos)
        co_await reset_eth(b);

    // state of the scheduler and the controllers after the resets
    RegisterResponse scheduler = co_await b.access(1, reg::SchedulerStatus, 0);
    std::string controllers;
    for (unsigned c = 0; c < 8; ++c) {
        RegisterResponse status = co_await b.access(1, reg::Memory + 0x100 * c + reg::MemoryStatus, 0);
        controllers += text(" 0x%02X", status.data);
    }
    b.progress(text("after the resets: scheduler STATUS 0x%02X, controller STATUS", scheduler.data) + controllers);

    co_await b.stream_and_drain();
    co_await b.read_counters();
    if (!data)
        throw std::runtime_error("no data path to compare");

    // swaths before the resets match exactly, the last swath by content
    b.compare_offsets(reset_swath);
    int last = int(b.model_->expected().descriptors.back().swath);
    b.compare_records(0, reset_swath - 1, true);
    if (last > reset_swath + 1)
        b.compare_records(last, last, false);
    b.check_models();
}

// Records of each closing row of the model, keyed by the row
std::map<uint64_t, int> records_per_row(const Bench& b)
{
    std::map<uint64_t, int> rows;
    for (const auto& r : b.model_->expected().records)
        if (r.bytes[4] == 1)
            rows[r.group]++;
    return rows;
}

// The densest run of consecutive output rows against the burst that the
// record log must take without a drop
void check_burst(Bench& b)
{
    int lines = b.setting("burst_lines", 31);
    int per_line = b.setting("burst_records", 40);
    auto rows = records_per_row(b);
    int best = 0, peak = 0;
    for (const auto& [row, count] : rows) {
        int sum = 0;
        for (uint64_t r = row; r < row + uint64_t(lines); ++r) {
            auto found = rows.find(r);
            sum += found == rows.end() ? 0 : found->second;
        }
        best = std::max(best, sum);
        peak = std::max(peak, count);
    }
    b.check(text("the wafer makes a burst of at least %u records a line for %u lines", unsigned(per_line),
                 unsigned(lines)),
            best >= per_line * lines,
            text("%u records in the densest %u output rows, %u in the densest row", unsigned(best), unsigned(lines),
                 unsigned(peak)));
}

// A record burst at the record log's worst accepted case while the host
// loses, repeats and corrupts frames
Task<void> records(Bench& b)
{
    co_await b.bring_up(true);
    co_await b.write(reg::EthResendTimeout, uint32_t(b.setting("resend_timeout_us", 1000)));
    check_burst(b);
    b.add_host_faults();
    co_await compare_run(b);

    b.check_numbering();
    int swaths = int(b.engine_config().wafer.dies_per_swath.size());
    for (int swath = 0; swath < swaths; ++swath)
        b.check_swath_flags(swath, 0x03, 0x01, text("swath %u ends valid without a record log overflow", unsigned(swath)));
    RegisterResponse dropped = co_await b.access(1, reg::LogDropped, 0);
    b.check("no defect record dropped at the record log", dropped.status == 0 && dropped.data == 0,
            text("status %u, %u dropped", dropped.status, dropped.data));
    uint32_t timeouts = co_await b.read(reg::EthResendTimeouts);
    uint32_t requests = co_await b.read(reg::EthResendRequests);
    const auto& c = b.host.counters();
    b.check("the lost and corrupted frames were sent again", c.dropped > 0 && c.gaps > 0 && (requests + timeouts) > 0,
            format("host dropped %d frames and saw %d gaps, the engine took %u resend requests and restarted "
                   "%u times", c.dropped, c.gaps, requests, timeouts));
    b.check_models();
}

// A burst beyond what the record log takes, which ends the swath invalid
// with the overflow flag
Task<void> overflow(Bench& b)
{
    co_await b.bring_up(true);
    co_await b.write(reg::EthResendTimeout, uint32_t(b.setting("resend_timeout_us", 1000)));
    co_await b.stream_and_drain();
    co_await b.read_counters();
    b.compare_descriptors();
    b.compare_offsets();

    int swath = int(b.model_->expected().descriptors.back().swath);
    Verdict kept = compare_kept(b.model_->expected(), b.host.records(), swath);
    b.check("records of the overflowing swath are the model's with the dropped ones left out", kept.passed,
            kept.detail);
    b.check_swath_flags(swath, 0x03, 0x02, "the overflowing swath ends invalid with the overflow flag");
    uint32_t dropped = co_await b.read(reg::LogDropped);
    uint32_t taken = co_await b.read(reg::LogTaken);
    b.check("records dropped at the record log are counted", dropped > 0,
            text("%u dropped, %u taken into the log", dropped, taken));
    b.check("every record taken into the log reaches the host", taken == b.host.records().size(),
            text("%u taken, %u received", taken, unsigned(b.host.records().size())));
    b.check_numbering();
    b.check_models();
}

// Blobs as dense as the model's wafers make them, against the labeller's
// limit of open blobs
Task<void> labeller(Bench& b)
{
    int limit = b.setting("label_limit", 512);
    std::map<int64_t, int> open;
    for (const auto& r : b.model_->expected().records) {
        if (r.bytes[4] != 1)
            continue;
        int64_t first = int64_t(le32(&r.bytes[8])) - le16(&r.bytes[22]);
        for (int64_t row = first; row < first + le16(&r.bytes[24]); ++row)
            open[row]++;
    }
    int peak = 0;
    for (const auto& [row, count] : open)
        peak = std::max(peak, count);
    auto rows = records_per_row(b);
    int closing = 0;
    for (const auto& [row, count] : rows)
        closing = std::max(closing, count);
    b.progress(text("the model keeps up to %u blobs open at once and closes up to %u on one row, "
                    "against a limit of %u open blobs", unsigned(peak), unsigned(closing), unsigned(limit)));

    co_await b.bring_up(true);
    co_await compare_run(b);
    // The model drops the runs past the labeller's limits as the engine must,
    // so the counts are compared
    auto drops = b.engine_counters.find("label_drops");
    const auto& counters = b.model_->expected().counters;
    auto model_drops = counters.find("label_drops");
    b.check("runs dropped at the labeller's limits match the model",
            drops != b.engine_counters.end() && model_drops != counters.end() &&
                drops->second == model_drops->second,
            text("engine %u, model %u", drops == b.engine_counters.end() ? 0u : unsigned(drops->second),
                 model_drops == counters.end() ? 0u : unsigned(model_drops->second)));
    b.check_models();
}

// Defect records of a swath that arrived against the count in its swath record
void check_swath_count(Bench& b, int swath)
{
    uint32_t arrived = 0;
    const tbm::Record* summary = nullptr;
    for (const auto& r : b.host.records()) {
        if (le16(&r[6]) != swath)
            continue;
        if (r[4] == 1)
            ++arrived;
        else if (r[4] == 2)
            summary = &r;
    }
    b.check(text("every defect record that the swath record of swath %u counts arrived", unsigned(swath)),
            summary && le32(&(*summary)[24]) == arrived,
            summary ? text("%u counted, %u arrived", le32(&(*summary)[24]), arrived)
                    : text("no swath record, %u defect records arrived", arrived));
}

// A mem reset while the registration collects rows, then a px reset with
// records in the log that the host has not acknowledged
Task<void> inflight(Bench& b)
{
    co_await b.bring_up(true);
    b.start_stream();

    // hold mem in mid-swath
    size_t mem_after = size_t(b.setting("mem_after_lines", 120));
    co_await b.until([&b, mem_after] { return b.link_descriptors.size() >= mem_after; });
    int mem_swath = b.link_descriptors.back().swath;
    b.progress(text("holding the mem domain in reset in swath %u", unsigned(mem_swath)));
    co_await b.write(reg::Hold, 1u << 2);
    co_await b.delay(uint64_t(b.setting("reset_hold_us", 5)) * kUs);
    co_await b.write(reg::Hold, 0);

    // The controllers serve again before the next swath begins, so the rows
    // that the outage invalidates lie in this swath alone
    co_await b.wait_for([&b] { return b.probe(MemWaking) == 0; }, 2 * kMs, "the controllers serving again");
    const d2d::Descriptor& serving = b.link_descriptors.back();
    b.check("the controllers serve again within the swath of the mem reset", serving.swath == mem_swath,
            text("serving from line %u of swath %u, mem reset in swath %u", unsigned(serving.line),
                 unsigned(serving.swath), unsigned(mem_swath)));
    co_await b.wait_memories_trained(2 * kMs, 0);

    // hold px with records sent and not acknowledged
    size_t px_after = size_t(b.setting("px_after_lines", 220));
    co_await b.until([&b, px_after] { return b.link_descriptors.size() >= px_after; });
    int px_swath = b.link_descriptors.back().swath;
    // stop acknowledging and lose the next records frame, so that the log
    // holds records that the host has not received either
    b.host.config().acknowledge = false;
    size_t before = b.host.records().size();
    co_await b.until([&b, before] { return b.host.records().size() > before + 2; });
    int lost = b.host.counters().dropped;
    b.host.add_fault({tbm::Direction::FromEngine, tbm::FrameKind::Records, 1, tbm::FaultAction::Drop});
    co_await b.wait_for([&b, lost] { return b.host.counters().dropped > lost; }, 500 * kUs,
                        "a records frame lost before the px reset");
    uint32_t unacknowledged = b.host.next_record() - co_await b.read(reg::EthRecordAcked);
    uint32_t logged = co_await b.read(reg::EthLogNext);
    b.progress(text("holding the px domain in reset in swath %u with %u records sent and not acknowledged, %u logged",
                    unsigned(px_swath), unacknowledged, logged) +
               text(", %u received", unsigned(b.host.records().size())));
    // The px settings return to their reset values, so the head waits after
    // this swath until they are written again, as a host would have it wait
    b.pause_stream_after_swaths(px_swath + 1);
    co_await b.write(reg::Hold, 1u << 1);
    co_await b.delay(uint64_t(b.setting("reset_hold_us", 5)) * kUs);
    co_await b.write(reg::Hold, 0);
    uint32_t next = co_await b.read(reg::NextRecord);
    b.check("record numbering continues across the px reset", next >= logged,
            text("next record %u after the reset, %u logged before it", next, logged));
    co_await b.configure_engine();
    b.progress(b.stream_paused() ? "settings written, the head goes on with the next swath"
                                 : "settings written while the head still sends this swath");
    b.resume_stream();
    b.host.config().acknowledge = true;
    b.host.acknowledge_now();

    co_await b.stream_and_drain();
    co_await b.read_counters();
    b.compare_offsets(px_swath);
    if (mem_swath > 0)
        b.compare_records(0, mem_swath - 1, true);
    Verdict near = compare_near(b.model_->expected(), b.host.records(), mem_swath);
    b.check("no record of the swath with the mem reset lies off the model's defects", near.passed, near.detail);
    Verdict kept = compare_kept(b.model_->expected(), b.host.records(), px_swath);
    b.check("records of the px reset swath made before the reset arrive in the model's order", kept.passed,
            kept.detail);
    // The px reset swath gets no swath record, so the next one counts its
    // dropped crops, those of the records that arrived without a crop
    std::set<uint32_t> cropped;
    for (const auto& c : b.host.crops())
        cropped.insert(c.record_number);
    size_t carried = 0;
    for (const auto& r : b.host.records())
        if (r[4] == 1 && le16(&r[6]) == px_swath && !cropped.count(le32(r.data())))
            ++carried;
    int last = int(b.model_->expected().descriptors.back().swath);
    if (last > px_swath)
        b.compare_records(last, last, false, carried);
    for (int swath = 0; swath <= last; ++swath)
        if (swath != px_swath)
            check_swath_count(b, swath);

    // Check the records logged before the px reset. Those of the swath
    // with the mem reset may differ from the model, so only their swath is
    // checked, and those of the px reset swath must be model records.
    const auto& received = b.host.records();
    std::string wrong;
    for (size_t i = 0; i < received.size() && i < logged && wrong.empty(); ++i) {
        int swath = le16(&received[i][6]);
        if (swath > px_swath)
            wrong = text("record %u is of swath %u, made after the reset", unsigned(i), unsigned(swath));
        else if (swath == px_swath && received[i][4] == 1 && !in_model(b.model_->expected(), received[i]))
            wrong = text("record %u of swath %u is no model record", unsigned(i), unsigned(swath));
    }
    b.check("every record logged before the px reset arrives with its own contents",
            received.size() >= logged && wrong.empty(),
            wrong.empty() ? text("%u logged, %u received", logged, unsigned(received.size())) : wrong);
    b.check_numbering();
    b.check_models();
}

}  // namespace

Task<void> run_script(Bench& bench, const std::string& script)
{
    if (script == "basic" || script == "largest" || script == "errors")
        co_await basic(bench);
    else if (script == "stalls")
        co_await stalls(bench);
    else if (script == "loss")
        co_await link_loss(bench);
    else if (script == "training")
        co_await training(bench);
    else if (script == "resets")
        co_await resets(bench);
    else if (script == "records")
        co_await records(bench);
    else if (script == "overflow")
        co_await overflow(bench);
    else if (script == "labeller")
        co_await labeller(bench);
    else if (script == "inflight")
        co_await inflight(bench);
    else if (control_script(script))
        co_await run_control_script(bench, script);
    else if (stream_script(script))
        co_await run_stream_script(bench, script);
    else
        throw std::runtime_error("unknown script " + script);
}

}  // namespace bench
