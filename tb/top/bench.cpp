// Top-level testbench harness
#include "bench.hpp"
#include "compare.hpp"

#include <algorithm>
#include <cstdarg>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

namespace bench {

Bench* current = nullptr;

namespace {

uint64_t wall_ms()
{
    using namespace std::chrono;
    return uint64_t(duration_cast<milliseconds>(steady_clock::now().time_since_epoch()).count());
}

std::string trim(const std::string& s)
{
    auto a = s.find_first_not_of(" \t");
    auto b = s.find_last_not_of(" \t\r");
    return a == std::string::npos ? std::string() : s.substr(a, b - a + 1);
}

std::string milliseconds(uint64_t ps) { return format("%.3f ms", double(ps) / double(kMs)); }

// bits of a little-endian word array, sign-extended when asked
int64_t field(const uint32_t* words, int low, int width, bool is_signed = false)
{
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
        int bit = low + i;
        value |= uint64_t((words[bit / 32] >> (bit % 32)) & 1u) << i;
    }
    if (is_signed && width < 64 && (value >> (width - 1)) & 1)
        value |= ~uint64_t(0) << width;
    return int64_t(value);
}

int floor16(int v) { return v >= 0 ? v / 16 : -((-v + 15) / 16); }

d2d::Descriptor unpack(const uint32_t* w)
{
    d2d::Descriptor d;
    d.line = w[0];
    d.row = uint32_t(field(w, 32, 20));
    d.swath = uint16_t(field(w, 52, 16));
    d.die = uint8_t(field(w, 68, 8));
    d.mirrored = field(w, 76, 1) != 0;
    d.crc_good = field(w, 77, 1) != 0;
    d.complete = field(w, 78, 1) != 0;
    d.last = field(w, 79, 1) != 0;
    d.lost = field(w, 80, 1) != 0;
    d.missing = uint8_t(field(w, 81, 8));
    return d;
}

std::string describe(const d2d::Descriptor& d)
{
    return format("line %u row %u swath %u die %u%s%s%s%s%s missing %u", d.line, d.row, d.swath, d.die,
                  d.mirrored ? " mirrored" : "", d.crc_good ? " good" : " bad", d.complete ? " complete" : " short",
                  d.last ? " last" : "", d.lost ? " lost" : "", d.missing);
}

}  // namespace

// The engine starts with MAC 02:00:00:00:00:01 and IP 192.168.10.2, so the
// host takes another MAC on the same subnet
tbm::HostConfig host_config()
{
    tbm::HostConfig c;
    c.host_mac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};
    c.host_ip = 0xC0A80A01;
    c.engine_ip = 0xC0A80A02;
    return c;
}

// scenario files hold model keys and bench.* keys for the testbench
Bench::Bench(const Options& options) : host(host_config())
{
    d2d::ScenarioConfig config = read_case(options.case_file, bench_settings_);
    for (const auto& [key, value] : options.settings) {
        if (key.rfind("bench.", 0) == 0)
            bench_settings_[key.substr(6)] = value;
        else
            d2d::apply_setting(config, key, value);
    }
    engine_config_ = config;
    for (const auto& [key, value] : options.expect_settings)
        d2d::apply_setting(config, key, value);

    out_ = options.out;
    name_ = setting_text("name", "scenario");
    script_ = setting_text("script", name_);
    limit_ = uint64_t(setting("limit_us", 20000)) * kUs;

    std::printf("%s: running the bit-exact model\n", name_.c_str());
    if (!options.expect_settings.empty())
        for (const auto& [key, value] : options.expect_settings)
            std::printf("%s: the expected results use %s = %s, unlike the engine\n", name_.c_str(), key.c_str(),
                        value.c_str());
    config.keep_words = true;
    model_ = std::make_unique<d2d::Model>(config);
    model_->run();
    if (engine_config_.table_from_truth && !engine_config_.engine.correlator)
        engine_config_.engine.table = model_->config().engine.table;
    const auto& e = model_->expected();
    int swaths = int(config.wafer.dies_per_swath.size());
    std::printf("%s: %zu words, %zu lines in %d swaths, %zu records and %zu crops expected\n", name_.c_str(),
                model_->words().size(), e.descriptors.size(), swaths, e.records.size(), e.crops.size());
    std::fflush(stdout);

    wall_start_ = wall_ms();
}

int Bench::setting(const std::string& key, int fallback) const
{
    auto found = bench_settings_.find(key);
    return found == bench_settings_.end() ? fallback : std::stoi(found->second, nullptr, 0);
}

std::vector<int> Bench::setting_list(const std::string& key, size_t count, int fallback) const
{
    std::vector<int> values(count, fallback);
    auto found = bench_settings_.find(key);
    if (found == bench_settings_.end())
        return values;
    std::stringstream s(found->second);
    std::string item;
    size_t i = 0;
    while (std::getline(s, item, ',') && i < count)
        values[i++] = std::stoi(trim(item), nullptr, 0);
    if (i != count)
        throw std::runtime_error("bench." + key + " needs " + std::to_string(count) + " values");
    return values;
}

std::string Bench::setting_text(const std::string& key, const std::string& fallback) const
{
    auto found = bench_settings_.find(key);
    return found == bench_settings_.end() ? fallback : found->second;
}

void Bench::check(const std::string& name, bool passed, const std::string& detail)
{
    outcomes_.push_back({name, passed, detail});
    std::printf("%s: %s %s%s%s\n", name_.c_str(), passed ? "PASS" : "FAIL", name.c_str(),
                detail.empty() ? "" : ": ", detail.c_str());
    std::fflush(stdout);
}

void Bench::progress(const std::string& text)
{
    std::printf("%s: %s %s\n", name_.c_str(), milliseconds(now_).c_str(), text.c_str());
    std::fflush(stdout);
}

void Bench::apply_initial_knobs()
{
    knob(HeadPpm, 0, setting("head_ppm", 0));
    auto taps = setting_list("head_skew_taps", 9, 0);
    auto bits = setting_list("head_skew_bits", 9, 0);
    for (int pin = 0; pin < 9; ++pin) {
        knob(HeadSkewTaps, pin, taps[size_t(pin)]);
        knob(HeadSkewBits, pin, bits[size_t(pin)]);
    }
    auto delays = setting_list("memory_delay", 8, 40);
    auto eyes = setting_list("memory_eye", 8, 0);
    auto collisions = setting_list("memory_collision", 8, 0);
    for (int device = 0; device < 8; ++device) {
        knob(MemoryDelay, device, delays[size_t(device)]);
        knob(MemoryEye, device, eyes[size_t(device)]);
        knob(MemoryCollision, device, collisions[size_t(device)]);
    }
}

// DPI entry points

void Bench::head_word(uint64_t now, bool training, uint32_t& pixels, uint8_t& frame, bool& start, bool& valid,
                      bool& stopped)
{
    now_ = now;
    poll();
    pixels = 0;
    frame = 0;
    start = false;
    valid = false;
    stopped = false;
    if (!streaming_ || training || stream_done())
        return;
    if (word_index_ == 0)
        stream_start_ = now;

    // hold back the next frame while the stream is paused
    const d2d::LinkWord& next = model_->words()[word_index_];
    paused_ = pause_after_swaths_ >= 0 && trailers_sent_ >= pause_after_swaths_ &&
              (next.mark == 'L' || next.mark == 'T');
    if (paused_)
        return;
    if (next.mark == 'T')
        ++trailers_sent_;

    const d2d::LinkWord& w = model_->words()[word_index_++];
    pixels = w.data;
    frame = w.framing;
    start = w.mark == 'L' || w.mark == 'T';
    valid = w.mark != 'I';
    stopped = w.mark == 'X';
    ++words_sent_;
    if (stream_done())
        stream_end_ = now;
}

// Run the scenario from the head's word clock, which never stops
void Bench::poll()
{
    if (finished_)
        return;
    if (!started_) {
        started_ = true;
        for (int device = 0; device < 8; ++device)
            memory_errors_at_start_ += probe(MemoryErrors, device);
        tbm::attach_host(0, &host);
        apply_initial_knobs();
        scenario_ = std::make_unique<Task<void>>(run_script(*this, script_));
        scenario_->start();
    }
    if (host.records().size() != records_seen_) {
        records_seen_ = host.records().size();
        last_record_time_ = now_;
    }
    if (now_ >= next_progress_) {
        next_progress_ = now_ + 200 * kUs;
        if (streaming_ && !stream_done())
            progress(format("%zu of %zu words sent%s, %zu lines, %zu records, %zu crops", word_index_,
                            model_->words().size(), probe(HeadTraining) ? ", head training" : "",
                            link_descriptors.size(), host.records().size(), host.crops().size()));
    }
    if (waiter_ && condition_()) {
        auto handle = waiter_;
        waiter_ = nullptr;
        handle.resume();
    }
    if (scenario_->done()) {
        try {
            scenario_->rethrow();
        } catch (const std::exception& error) {
            check("scenario ran to its end", false, error.what());
        }
        finished_ = true;
    } else if (now_ > limit_) {
        check("scenario ended within its time limit", false, "stopped at " + milliseconds(now_));
        finished_ = true;
    }
}

void Bench::link_descriptor(uint64_t now, const uint32_t* words)
{
    now_ = now;
    link_descriptors.push_back(unpack(words));
    const auto& d = link_descriptors.back();
    size_t count = link_descriptors.size();
    if (count % 32 == 0 || d.last || d.lost || !d.crc_good || d.missing) {
        double wall = double(wall_ms() - wall_start_) / 1000.0;
        progress(format("line %u swath %u die %u%s%s%s, %zu of %zu lines, %zu records, %zu crops, %.0f s", d.line,
                        d.swath, d.die, d.crc_good ? "" : " CRC failed", d.lost ? " link lost" : "",
                        d.last ? " last of swath" : "", count, model_->expected().descriptors.size(),
                        host.records().size(), host.crops().size(), wall));
    }
}

void Bench::line_descriptor(uint64_t now, const uint32_t* words)
{
    now_ = now;
    std::array<uint32_t, 8> w{};
    std::copy(words, words + 8, w.begin());
    line_descriptors.push_back(w);
    line_descriptor_times.push_back(now);
}

Bench::Until Bench::delay(uint64_t ps)
{
    uint64_t until_time = now_ + ps;
    return until([this, until_time] { return now_ >= until_time; });
}

Task<bool> Bench::wait_for(std::function<bool()> condition, uint64_t timeout, const std::string& what)
{
    uint64_t deadline = now_ + timeout;
    co_await until([this, condition, deadline] { return condition() || now_ > deadline; });
    if (condition())
        co_return true;
    check(what, false, "not seen within " + milliseconds(timeout));
    co_return false;
}

// register access over the host link

Task<RegisterResponse> Bench::access(uint8_t op, uint32_t address, uint32_t data)
{
    uint32_t id = op == 1 ? host.read_register(address) : host.write_register(address, data);
    uint64_t deadline = now_ + 2 * kMs;
    co_await until([this, id, deadline] {
        const tbm::RegisterResult* r = host.result(id);
        return (r && r->done) || now_ > deadline;
    });
    const tbm::RegisterResult* r = host.result(id);
    if (!r || !r->done)
        throw std::runtime_error(format("no response to the %s of 0x%04X", op == 1 ? "read" : "write", address));
    co_return RegisterResponse{r->status, r->data, now_, r->sends};
}

Task<uint32_t> Bench::read(uint32_t address)
{
    RegisterResponse r = co_await access(1, address, 0);
    if (r.status != 0)
        throw std::runtime_error(format("read of 0x%04X answered status %u", address, r.status));
    co_return r.data;
}

Task<void> Bench::write(uint32_t address, uint32_t data)
{
    RegisterResponse r = co_await access(2, address, data);
    if (r.status != 0)
        throw std::runtime_error(format("write of 0x%08X to 0x%04X answered status %u", data, address, r.status));
}

Task<bool> Bench::poll_register(uint32_t address, uint32_t mask, uint32_t value, uint64_t timeout, const std::string& what)
{
    uint64_t deadline = now_ + timeout;
    uint32_t last = 0;
    while (now_ < deadline) {
        RegisterResponse r = co_await access(1, address, 0);
        last = r.data;
        if (r.status == 0 && (r.data & mask) == value) {
            progress(what + format(" (0x%04X reads 0x%08X)", address, r.data));
            co_return true;
        }
        co_await delay(10 * kUs);
    }
    check(what, false, format("0x%04X still reads 0x%08X after %s", address, last, milliseconds(timeout).c_str()));
    co_return false;
}

// bring-up as a user does it

Task<bool> Bench::bring_up(bool need_data)
{
    co_await until([this] { return probe(EthReset) == 0 && probe(CtrlReset) == 0; });
    progress("eth_tx and ctrl out of reset");

    bool answered = false;
    for (int attempt = 0; attempt < 4 && !answered; ++attempt) {
        host.send_arp_request();
        uint64_t deadline = now_ + 20 * kUs;
        co_await until([this, deadline] { return host.counters().arp_replies > 0 || now_ > deadline; });
        answered = host.counters().arp_replies > 0;
    }
    check("ARP reply from the engine", answered,
          format("%d replies, %d frames to the engine and %d from it, eth_reset_n %s", host.counters().arp_replies,
                 probe(PhyFramesIn), probe(PhyFramesOut), probe(PhyReset) ? "high" : "low"));
    if (!answered)
        throw std::runtime_error("the engine does not answer ARP");

    uint32_t ident = co_await read(reg::Ident);
    check("identification register", ident == reg::IdentValue, format("0x%08X", ident));

    // the engine learns the host's data port from this datagram
    host.acknowledge_now();

    // configure the px window while the link locks and the memories train,
    // which saves about 0.1 ms of simulated time
    bool data = co_await configure_engine(false);
    co_await wait_link_locked(2 * kMs);
    co_await configure_link();
    co_await wait_memories_trained(2 * kMs, 0);
    if (need_data && !data)
        throw std::runtime_error("the engine cannot be configured for data");
    co_return data;
}

Task<void> Bench::wait_link_locked(uint64_t timeout)
{
    // The ctrl window's link block always answers. Where it does not, the
    // word window's LOCKED bit is polled instead.
    RegisterResponse state = co_await access(1, reg::LinkState, 0);
    if (state.status != 0 && !link_state_checked_)
        check("link state registers of the ctrl window answer", false, format("0x0100 answers status %u", state.status));
    link_state_checked_ = true;
    bool locked = state.status == 0 ? co_await poll_register(reg::LinkState, 0xF, 7, timeout, "sensor link locked")
                                    : co_await poll_register(reg::LinkStatus, 2, 2, timeout, "sensor link locked");
    if (!locked)
        throw std::runtime_error("the sensor link did not lock");
}

Task<bool> Bench::wait_memories_trained(uint64_t timeout, uint8_t expect_failed)
{
    uint64_t deadline = now_ + timeout;
    std::array<uint32_t, 8> status{};
    bool settled = false;
    while (!settled && now_ < deadline) {
        settled = true;
        for (int c = 0; c < 8; ++c) {
            status[size_t(c)] = co_await read(reg::Memory + 0x100u * uint32_t(c) + reg::MemoryStatus);
            bool ready = status[size_t(c)] & 1, training = status[size_t(c)] & 2, failed = status[size_t(c)] & 4;
            if (training || !(ready || failed))
                settled = false;
        }
        if (!settled)
            co_await delay(20 * kUs);
    }
    bool all = settled;
    for (int c = 0; c < 8; ++c) {
        bool want_failed = (expect_failed >> c) & 1;
        uint32_t training = co_await read(reg::Memory + 0x100u * uint32_t(c) + reg::MemoryTraining);
        uint32_t eye = co_await read(reg::Memory + 0x100u * uint32_t(c) + reg::MemoryEye);
        bool ready = status[size_t(c)] & 1, failed = status[size_t(c)] & 4;
        ready = ready && !(status[size_t(c)] & 2);
        std::string detail = format("status 0x%02X, delay %u, capture offset %u, shared eye %u+%u, own eye %u+%u",
                                    status[size_t(c)], training & 0x7F, (training >> 8) & 7, (training >> 16) & 0x7F,
                                    training >> 24, eye & 0x7F, (eye >> 16) & 0xFF);
        bool good = want_failed ? failed : (ready && !failed);
        check(format("controller %d %s", c, want_failed ? "reports its training failure" : "trained"), good, detail);
        all = all && good;
    }
    co_return all;
}

Task<bool> Bench::configure_engine(bool link)
{
    const d2d::EngineConfig& e = engine_config_.engine;

    // thresholds and offsets table
    for (int r = 0; r < d2d::kRegions; ++r) {
        uint32_t value = uint32_t(e.gain[size_t(r)] & 0xFF) | uint32_t(e.floor[size_t(r)] & 0xFFF) << 16;
        co_await write(reg::Threshold + 4u * uint32_t(r), value);
    }
    for (int k = 0; k < 16; ++k) {
        const d2d::Offsets& o = e.table[size_t(k)];
        co_await write(reg::Table + 8u * uint32_t(k), uint32_t(o.ty & 0x1FFF) << 16 | uint32_t(o.tx & 0x7FF));
        co_await write(reg::Table + 8u * uint32_t(k) + 4, uint32_t(o.ey & 0x1FFF) << 16 | uint32_t(o.ex & 0x7FF));
    }

    for (int k = 0; k < 16; ++k) {
        const d2d::Offsets& o = e.table[size_t(k)];
        co_await write(reg::SeamTable + 4u * uint32_t(k), uint32_t(o.sy & 0x1FFF) << 16 | uint32_t(o.sx & 0x7FF));
    }

    // read back as a user would
    int mismatches = 0;
    std::string first;
    for (int k = 0; k < 16; ++k) {
        const d2d::Offsets& o = e.table[size_t(k)];
        uint32_t t = co_await read(reg::Table + 8u * uint32_t(k));
        uint32_t x = co_await read(reg::Table + 8u * uint32_t(k) + 4);
        uint32_t seam = co_await read(reg::SeamTable + 4u * uint32_t(k));
        uint32_t want_t = uint32_t(uint16_t(o.ty)) << 16 | uint16_t(o.tx);
        uint32_t want_x = uint32_t(uint16_t(o.ey)) << 16 | uint16_t(o.ex);
        uint32_t want_seam = uint32_t(uint16_t(o.sy)) << 16 | uint16_t(o.sx);
        if (t != want_t || x != want_x || seam != want_seam) {
            if (!mismatches++)
                first = format("entry %d reads 0x%08X 0x%08X seam 0x%08X, written 0x%08X 0x%08X 0x%08X", k, t, x,
                               seam, want_t, want_x, want_seam);
        }
    }
    check("offsets and seam tables read back sign-extended", mismatches == 0, first);

    if (link)
        co_await configure_link();

    // geometry of the scheduler
    bool data = co_await configure_geometry();

    // table or correlator mode
    co_await write(reg::SchedulerControl, e.correlator ? 1u : 0u);
    co_return data;
}

// link CRC limit, kept enabled
Task<void> Bench::configure_link()
{
    co_await write(reg::LinkControl, 1u | uint32_t(engine_config_.engine.crc_limit & 0x7F) << 8);
}

// geometry of the scheduler window, read back as a user would
Task<bool> Bench::configure_geometry()
{
    const d2d::Geometry& g = engine_config_.engine.geometry;
    const std::pair<uint32_t, int> values[] = {
        {reg::Pitch, g.pitch}, {reg::RingSlots, g.ring_slots}, {reg::BlockLength, g.block}, {reg::AlignLine, g.align_line}};
    bool good = true;
    std::string detail;
    for (const auto& [address, value] : values) {
        RegisterResponse w = co_await access(2, address, uint32_t(value));
        RegisterResponse r = co_await access(1, address, 0);
        detail += format("%s0x%04X=%u", detail.empty() ? "" : ", ", address, r.data);
        good = good && w.status == 0 && r.status == 0 && r.data == uint32_t(value);
    }
    check("geometry registers take the scenario's geometry", good, detail);
    co_return good;
}

// send the wafer and wait for the last records
Task<void> Bench::stream_and_drain()
{
    uint64_t wall = wall_ms();
    if (!streaming_) {
        start_stream();
        progress(format("streaming %zu words", model_->words().size()));
    }
    co_await until([this] { return stream_done(); });
    double seconds = double(wall_ms() - wall) / 1000.0;
    double lines = double(stream_end_ - stream_start_) / double(kLineTime);
    progress(format("stream sent: %.0f line times in %.1f s of wall time, %.2f line times per second", lines,
                    seconds, seconds > 0 ? lines / seconds : 0.0));

    // Wait while records arrive. After 200 us without one, wait on only
    // while the log still owes records or the last swath record is missing,
    // for at most two more quiet periods without progress.
    size_t expected = model_->expected().records.size();
    uint64_t quiet = uint64_t(setting("quiet_us", 200)) * kUs;
    uint16_t last_swath = model_->expected().descriptors.back().swath;
    int idle = 0;
    size_t seen = host.records().size();
    while (true) {
        co_await until([this, expected, quiet] {
            uint64_t last = std::max(stream_end_, last_record_time_);
            return host.records().size() >= expected || now_ > last + quiet;
        });
        if (host.records().size() >= expected)
            break;
        RegisterResponse next = co_await access(1, reg::EthLogNext, 0);
        bool ended = false;
        for (const auto& r : host.records())
            ended = ended || (r[4] == 2 && le16(&r[6]) == last_swath);
        uint32_t owed = next.status == 0 ? next.data - host.next_record() : 0;
        idle = host.records().size() == seen ? idle + 1 : 0;
        seen = host.records().size();
        if ((owed == 0 && ended) || idle > 2)
            break;
        progress(format("waiting on: the log owes %u records%s", owed, ended ? "" : ", no record of the last swath yet"));
    }
    co_await delay(50 * kUs);
    progress(format("drained: %zu of %zu records, %zu crops", host.records().size(), expected, host.crops().size()));
}

Task<void> Bench::read_counters()
{
    const std::vector<std::pair<const char*, uint32_t>> counters = {
        {"link_lines", reg::LinkLines}, {"lines_failed", reg::LinkCrcFails}, {"lines_missing", reg::LinkMissing},
        {"link_dropped_lines", reg::LinkDropped}, {"link_losses", reg::Losses}, {"relocks", reg::Relocks},
        {"relock_time", reg::RelockTime}, {"loss_cause", reg::LossCause}, {"defect_pixels", reg::DefectPixels},
        {"suppressed_pixels", reg::Suppressed}, {"defect_records", reg::DefectRecords},
        {"swath_records", reg::SwathRecords}, {"crops", reg::CropsCaptured},
        {"crops_dropped_extraction", reg::CropsDropped}, {"label_drops", reg::LabelDrops},
        {"records", reg::NextRecord}, {"crops_dropped_queue", reg::EthCropsDropped}};
    for (const auto& [name, address] : counters) {
        RegisterResponse r = co_await access(1, address, 0);
        if (r.status == 0)
            engine_counters[name] = r.data;
        else
            check(std::string("counter ") + name + " readable", false, format("status %u", r.status));
    }
    std::string text;
    for (const auto& [name, value] : engine_counters)
        text += format(" %s %llu", name.c_str(), (unsigned long long)value);
    progress("engine counters:" + text);
}

// line descriptors from the link receiver against the model's
void Bench::compare_descriptors()
{
    const auto& expected = model_->expected().descriptors;
    size_t m = 0;
    int skipping = -1;
    int differences = 0;
    std::string first;
    for (size_t i = 0; i < link_descriptors.size(); ++i) {
        const auto& d = link_descriptors[i];
        if (skipping >= 0 && d.swath == skipping)
            continue;
        skipping = -1;
        if (m >= expected.size()) {
            if (!differences++)
                first = format("descriptor %zu is extra: %s", i, describe(d).c_str());
            continue;
        }
        const auto& want = expected[m++];
        if (d.pack() != want.pack()) {
            if (!differences++)
                first = format("descriptor %zu: %s, model %s", i, describe(d).c_str(), describe(want).c_str());
        }

        // after the model's loss the rest of the swath is not compared,
        // whether or not the engine marked the same line
        if (want.lost)
            skipping = want.swath;
    }
    if (m < expected.size() && !differences++)
        first = format("%zu of %zu descriptors arrived, next expected %s", m, expected.size(),
                       describe(expected[m]).c_str());
    check("line descriptors match the model", differences == 0,
          differences ? format("%d differences, first: %s", differences, first.c_str())
                      : format("%zu descriptors", link_descriptors.size()));
}

// offsets in effect and row arithmetic of every registration descriptor
void Bench::compare_offsets(int skip_swath)
{
    const auto& blocks = model_->expected().offsets;
    int pitch = engine_config_.engine.geometry.pitch;
    int differences = 0;
    std::string first;
    for (size_t i = 0; i < line_descriptors.size(); ++i) {
        const uint32_t* w = line_descriptors[i].data();
        uint32_t live = uint32_t(field(w, 0, 32));
        uint32_t first_line = uint32_t(field(w, 32, 32));
        int64_t test_line = field(w, 64, 32, true);
        int64_t early_row = field(w, 96, 32, true);
        int swath = int(field(w, 128, 16));
        if (swath == skip_swath)
            continue;
        int ty = int(field(w, 188, 13, true)), ey = int(field(w, 201, 13, true));
        int tx = int(field(w, 214, 11, true)), ex = int(field(w, 225, 11, true));
        const d2d::BlockOffsets* in_effect = nullptr;
        for (const auto& b : blocks)
            if (b.swath == swath && b.from_line <= live && (!in_effect || b.from_line > in_effect->from_line))
                in_effect = &b;
        std::string problem;
        if (!in_effect) {
            problem = "no block of the model covers it";
        } else {
            const d2d::Offsets& o = in_effect->effect;
            if (tx != o.tx || ty != o.ty || ex != o.ex || ey != o.ey)
                problem = format("offsets TX %d TY %d EX %d EY %d, model TX %d TY %d EX %d EY %d from line %u (block %d)",
                                 tx, ty, ex, ey, o.tx, o.ty, o.ex, o.ey, in_effect->from_line, in_effect->block);
            else if (test_line != int64_t(live) - pitch + floor16(ty))
                problem = format("test line %lld", (long long)test_line);
            else if (early_row != int64_t(live) - 2 * pitch + floor16(ty) + floor16(ey))
                problem = format("earlier row %lld", (long long)early_row);
            else {
                uint32_t swath_first = 0;
                for (const auto& b : blocks)
                    if (b.swath == swath && b.block == 0)
                        swath_first = b.from_line;
                if (first_line != swath_first)
                    problem = format("first line %u, model %u", first_line, swath_first);
            }
        }
        if (!problem.empty() && !differences++)
            first = format("live line %u of swath %d: %s", live, swath, problem.c_str());
    }
    std::string scope = skip_swath < 0 ? "" : format(" outside swath %d", skip_swath);
    check("offsets in effect and rows of every live line match the model" + scope,
          differences == 0 && !line_descriptors.empty(),
          differences ? format("%d lines differ, first: %s", differences, first.c_str())
                      : format("%zu live lines", line_descriptors.size()));
}

// records in number order, each closing group as a set, then their crops
void Bench::compare_records(int first_swath, int last_swath, bool absolute_numbers, size_t carried)
{
    // The crop queue's counter also holds the crops that a px or eth reset
    // lost, which no swath range separates, so only a whole run is held to it
    bool whole_run = first_swath == 0 && last_swath == 0xFFFF;
    std::optional<uint64_t> queue_dropped;
    auto counted = engine_counters.find("crops_dropped_queue");
    if (whole_run && counted != engine_counters.end())
        queue_dropped = counted->second;

    Comparison c = compare_results(model_->expected(), host.records(), host.crops(), first_swath, last_swath,
                                   absolute_numbers, carried, queue_dropped);
    std::string range = format(" (swaths %d to %d)", first_swath, last_swath);
    if (last_swath == 0xFFFF)
        range.clear();
    check("records match the model" + range, c.records.passed, c.records.detail);
    check("crops that arrived match the model" + range, c.crops.passed, c.crops.detail);
    check("crops not received are counted as dropped" + range, c.dropped.passed, c.dropped.detail);
    if (whole_run)
        check("granted crops not received were dropped at the crop queue", c.queue.passed, c.queue.detail);
}

void Bench::compare_counters()
{
    const auto& model = model_->expected().counters;
    auto compare = [&](const char* engine_name, const char* model_name) {
        auto a = engine_counters.find(engine_name);
        auto b = model.find(model_name);
        if (a == engine_counters.end() || b == model.end()) {
            check(std::string("counter ") + engine_name, false, "not available");
            return;
        }
        check(std::string("counter ") + engine_name + " matches the model", a->second == b->second,
              format("engine %llu, model %llu", (unsigned long long)a->second, (unsigned long long)b->second));
    };
    compare("lines_failed", "lines_failed");
    compare("lines_missing", "lines_missing");
    compare("link_dropped_lines", "link_dropped_lines");
    compare("link_losses", "link_losses");
    compare("suppressed_pixels", "suppressed_pixels");
    compare("defect_records", "defect_records");
    compare("swath_records", "swath_records");
    compare("records", "records");

    // Every granted crop must be captured, so the extraction drops only
    // what the allowance refuses
    auto crops = engine_counters.find("crops");
    auto dropped = engine_counters.find("crops_dropped_extraction");
    auto model_crops = model.find("crops");
    auto model_dropped = model.find("crops_dropped_extraction");
    if (crops == engine_counters.end() || dropped == engine_counters.end() || model_crops == model.end() ||
        model_dropped == model.end()) {
        check("counter crops", false, "not available");
        return;
    }
    Verdict v = compare_crop_counts({crops->second, dropped->second}, {model_crops->second, model_dropped->second});
    check("counter crops captured and dropped at the extraction match the model's grants and allowance drops",
          v.passed, v.detail);
}

void Bench::check_models()
{
    // The pads hold CS# low at time 0 until the reset reaches their
    // registers, which the models report before the first clock edge.
    static const char* const kinds[] = {"CS_LOW_TIME", "RECOVERY", "CS_SETUP", "CS_HIGH_TIME", "SETUP_HOLD",
                                        "CLOCK_PAIR", "CLOCK_STATE", "COMMAND_CUT", "RESERVED_BITS", "ADDRESS",
                                        "MODEL_ARRAY", "REGISTER", "PARTIAL_WORD", "LATENCY_CUT", "RESET",
                                        "CONTENTION", "CLOCK_PERIOD", "BURST_END", "CS_GAP", "CLOCK_PAUSE"};
    int memory = -memory_errors_at_start_;
    std::string by_kind;
    for (int device = 0; device < 8; ++device) {
        memory += probe(MemoryErrors, device);
        std::string device_kinds;
        for (int kind = 0; kind < 20; ++kind) {
            int count = probe(MemoryErrorKind, device * 32 + kind);
            if (count)
                device_kinds += format("%s %s %d", device_kinds.empty() ? "" : ",", kinds[kind], count);
        }
        if (!device_kinds.empty())
            by_kind += format("; device %d:%s", device, device_kinds.c_str());
    }
    check("HyperRAM models saw no protocol or timing error", memory == 0,
          format("%d errors after time 0 (%d at time 0 not counted)%s", memory, memory_errors_at_start_,
                 by_kind.c_str()));
    check("head model saw only well-formed commands", probe(HeadErrors) == 0, format("%d errors", probe(HeadErrors)));
    check("RGMII PHY model saw no error", probe(PhyErrors) == 0, format("%d errors", probe(PhyErrors)));
    const auto& errors = host.errors();
    check("host saw only well-formed frames and answers", errors.empty(),
          errors.empty() ? format("%d frames", host.counters().frames_in)
                         : format("%zu errors, first: %s", errors.size(), errors.front().c_str()));
}

// host link faults from bench.host_faults, for example
// "engine records 3 drop, host acknowledge 2 drop"
void Bench::add_host_faults()
{
    static const std::map<std::string, tbm::FrameKind> kinds = {
        {"any", tbm::FrameKind::Any}, {"arp", tbm::FrameKind::Arp},
        {"request", tbm::FrameKind::RegisterRequest}, {"response", tbm::FrameKind::RegisterResponse},
        {"records", tbm::FrameKind::Records}, {"crop", tbm::FrameKind::Crop},
        {"acknowledge", tbm::FrameKind::Acknowledge}, {"resend", tbm::FrameKind::Resend}};
    static const std::map<std::string, tbm::FaultAction> actions = {
        {"drop", tbm::FaultAction::Drop}, {"duplicate", tbm::FaultAction::Duplicate},
        {"fcs", tbm::FaultAction::CorruptFcs}};
    std::stringstream list(setting_text("host_faults", ""));
    std::string item;
    while (std::getline(list, item, ',')) {
        std::stringstream words(item);
        std::string from, kind, action;
        int occurrence = 0;
        if (!(words >> from >> kind >> occurrence >> action) || (from != "engine" && from != "host") ||
            !kinds.count(kind) || !actions.count(action) || occurrence < 1)
            throw std::runtime_error("cannot parse host fault '" + trim(item) + "'");
        host.add_fault({from == "engine" ? tbm::Direction::FromEngine : tbm::Direction::ToEngine, kinds.at(kind),
                        occurrence, actions.at(action)});
        progress("host fault: " + trim(item));
    }
}

// flags of the swath record of one swath, under a mask
void Bench::check_swath_flags(int swath, uint8_t mask, uint8_t value, const std::string& what)
{
    const tbm::Record* found = nullptr;
    for (const auto& r : host.records())
        if (r[4] == 2 && le16(&r[6]) == swath)
            found = &r;
    check(what, found && ((*found)[5] & mask) == value,
          found ? format("swath %d record %u has flags 0x%02X", swath, le32(found->data()), (*found)[5])
                : format("no swath record of swath %d arrived", swath));
}

// every record the host took carries its own number, once, with no gap
void Bench::check_numbering()
{
    Verdict v = compare_numbers(host.records());
    const auto& c = host.counters();
    check("every record arrived once, numbered from 0 without a gap", v.passed,
          v.detail + format(", %d repeats ignored, %d gaps, %d resend requests", c.duplicate_records, c.gaps,
                            c.resends_sent));
}

// decoded record tables of the engine and the model, for a failing run
void Bench::write_tables() const
{
    if (out_.empty())
        return;
    auto write = [&](const std::string& path, const std::vector<std::array<uint8_t, 32>>& records) {
        std::ofstream file(path);
        file << "# number type flags swath line row die peak first last to_peak rows pixels strength noise\n";
        for (const auto& r : records) {
            if (r[4] == 2)
                file << format("%u 2 %u %u first %u released %u failed %u missing %u suppressed %u defects %u "
                               "dropped %u dies %u\n", le32(&r[0]), r[5], le16(&r[6]), le32(&r[8]), le32(&r[12]),
                               le16(&r[16]), le16(&r[18]), le32(&r[20]), le32(&r[24]), le16(&r[28]), le16(&r[30]));
            else
                file << format("%u %u %u %u %u %u %u %u %u %u %u %u %u %u %u\n", le32(&r[0]), r[4], r[5],
                               le16(&r[6]), le32(&r[8]), le32(&r[12]) & 0xFFFFF, le32(&r[12]) >> 20, le16(&r[16]),
                               le16(&r[18]), le16(&r[20]), le16(&r[22]), le16(&r[24]), le16(&r[26]), le16(&r[28]),
                               le16(&r[30]));
        }
    };
    std::vector<std::array<uint8_t, 32>> model;
    for (const auto& r : model_->expected().records)
        model.push_back(r.bytes);
    write(out_ + "/" + name_ + "_model_records.txt", model);
    write(out_ + "/" + name_ + "_engine_records.txt", host.records());
}

int Bench::report()
{
    write_tables();
    int passed = 0, failed = 0;
    for (const auto& o : outcomes_)
        (o.passed ? passed : failed)++;
    if (outcomes_.empty())
        failed = 1;
    double wall = double(wall_ms() - wall_start_) / 1000.0;
    std::printf("%s: simulated %s in %.1f s\n", name_.c_str(), milliseconds(now_).c_str(), wall);
    if (failed) {
        std::printf("%s: failed checks:\n", name_.c_str());
        for (const auto& o : outcomes_)
            if (!o.passed)
                std::printf("  %s: %s\n", o.name.c_str(), o.detail.c_str());
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    std::fflush(stdout);
    return failed == 0 ? 0 : 1;
}

}  // namespace bench
