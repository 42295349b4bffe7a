// Register holds, crop resets and link control
#include <algorithm>
#include <functional>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <vector>

#include "bench.hpp"
#include "compare.hpp"

namespace bench {

namespace {

constexpr uint64_t kTimeOut = 1024 * 20 * kNs;

constexpr uint32_t kLinkStatus = 0x1004;
constexpr uint32_t kLinkLastLine = 0x1008;
constexpr uint32_t kLinkLane0 = 0x1010;
constexpr uint32_t kMemoryConfig = 0x10;
constexpr uint32_t kMemoryLimits = 0x18;
constexpr uint32_t kCorrSearch = 0x4004;
constexpr uint32_t kCorrStatus = 0x4008;
constexpr uint32_t kCorrLastBlock = 0x4010;
constexpr uint32_t kCorrLines = 0x4040;
constexpr uint32_t kCorrSeamLines = 0x4044;
constexpr uint32_t kCropFrames = 0x5070;
constexpr uint32_t kCropsDropped = 0x5074;
constexpr uint32_t kCropsQueued = 0x5078;
constexpr uint32_t kTransmitUnderruns = 0x507C;

struct Access {
    uint8_t op;  // 1 read, 2 write
    uint32_t address;
    uint32_t data;
};

std::string describe(const Access& a)
{
    return a.op == 1 ? format("read of 0x%04X", a.address) : format("write of 0x%08X to 0x%04X", a.data, a.address);
}

// ARP and identification, without waiting for the link or the memories
Task<void> reach_engine(Bench& b)
{
    co_await b.until([&b] { return b.probe(EthReset) == 0 && b.probe(CtrlReset) == 0; });
    bool answered = false;
    for (int attempt = 0; attempt < 4 && !answered; ++attempt) {
        b.host.send_arp_request();
        uint64_t deadline = b.now() + 20 * kUs;
        co_await b.until([&b, deadline] { return b.host.counters().arp_replies > 0 || b.now() > deadline; });
        answered = b.host.counters().arp_replies > 0;
    }
    if (!answered)
        throw std::runtime_error("the engine does not answer ARP");
    uint32_t ident = co_await b.read(reg::Ident);
    b.progress(format("the engine answers, IDENT reads 0x%08X", ident));
}

// Send the accesses one at a time, each after the answer to the one
// before, and judge each against the time-out rule
Task<void> held_accesses(Bench& b, const std::string& window, const std::vector<Access>& accesses)
{
    int wrong = 0;
    std::string first;
    for (size_t i = 0; i < accesses.size(); ++i) {
        const Access& a = accesses[i];
        uint64_t start = b.now();
        RegisterResponse r = co_await b.access(a.op, a.address, a.data);
        double elapsed = double(r.time - start) / double(kUs);
        bool good = r.status == 1 && r.time - start >= kTimeOut && r.sends == 1;
        std::string seen = format("%s, status %u with data 0x%08X after %.2f us and %d sends", describe(a).c_str(),
                                  r.status, r.data, elapsed, r.sends);
        b.progress(format("held %s window, access %zu: %s", window.c_str(), i + 1, seen.c_str()));
        if (!good && !wrong++)
            first = format("access %zu, %s", i + 1, seen.c_str());
    }
    b.check("every access to the held " + window + " window ends with status 1 after 1,024 ctrl clocks", wrong == 0,
            wrong ? format("%d of %zu wrong, first: %s", wrong, accesses.size(), first.c_str())
                  : format("%zu accesses", accesses.size()));
}

// Registers written while their domain was held must not hold the value
Task<void> writes_not_performed(Bench& b, const std::string& window, const std::vector<Access>& accesses)
{
    std::map<uint32_t, std::vector<uint32_t>> written;
    for (const auto& a : accesses)
        if (a.op == 2)
            written[a.address].push_back(a.data);
    int taken = 0;
    std::string detail;
    for (const auto& [address, values] : written) {
        RegisterResponse r = co_await b.access(1, address, 0);
        bool found = r.status == 0 && std::find(values.begin(), values.end(), r.data) != values.end();
        taken += found ? 1 : 0;
        detail += format("%s0x%04X reads 0x%08X (status %u)", detail.empty() ? "" : ", ", address, r.data, r.status);
    }
    b.check("no write to the held " + window + " window takes effect", taken == 0, detail);
}

Task<void> hold_window(Bench& b, const std::string& window, unsigned bit, Probe reset,
                       const std::vector<Access>& accesses)
{
    b.progress("holding the " + window + " domain in reset");
    co_await b.write(reg::Hold, 1u << bit);
    if (!co_await b.wait_for([&b, reset] { return b.probe(reset) == 1; }, 20 * kUs,
                             "the " + window + " domain enters its reset"))
        co_return;
    co_await held_accesses(b, window, accesses);
    co_await b.write(reg::Hold, 0);
    co_await b.until([&b, reset] { return b.probe(reset) == 0; });
    co_await writes_not_performed(b, window, accesses);
}

// Accesses to the word window with the head's clock idle from power-up,
// then to the px, mem and corr windows each held alone after bring-up
Task<void> holds(Bench& b)
{
    b.knob(HeadHoldClock, 0, 1);
    co_await reach_engine(b);

    b.progress("the head's clock is idle, accessing the word window");
    std::vector<Access> word;
    for (int round = 0; round < 2; ++round) {
        word.push_back({1, kLinkStatus, 0});
        word.push_back({2, reg::LinkControl, 0x00000901u + uint32_t(round) * 0x100});
        word.push_back({1, reg::LinkLines, 0});
        word.push_back({2, reg::LinkLines, 0x000000A5u + uint32_t(round)});
        word.push_back({1, kLinkLastLine, 0});
        word.push_back({2, reg::LinkSwaths, 0x0000005Au + uint32_t(round)});
        word.push_back({1, reg::LinkControl, 0});
        word.push_back({1, kLinkLane0, 0});
    }
    co_await held_accesses(b, "word", word);
    b.knob(HeadHoldClock, 0, 0);
    co_await b.wait_link_locked(2 * kMs);
    co_await writes_not_performed(b, "word", word);

    co_await b.bring_up(false);
    uint32_t pitch = co_await b.read(reg::Pitch);
    b.progress(format("PITCH reads %u before the px hold", pitch));
    co_await hold_window(b, "px", 1, PxReset,
                         {{1, reg::Pitch, 0},
                          {2, reg::RingSlots, 50},
                          {1, reg::RingSlots, 0},
                          {2, reg::Threshold, 0x00400010},
                          {1, reg::Threshold, 0},
                          {2, reg::Pitch, 20},
                          {1, reg::BlockLength, 0},
                          {1, reg::AlignLine, 0}});

    const uint32_t controller = reg::Memory + 0x100;
    uint32_t limits = co_await b.read(controller + kMemoryLimits);
    b.progress(format("controller 1 LIMITS reads %u before the mem hold", limits));
    co_await hold_window(b, "mem", 2, MemReset,
                         {{1, controller + kMemoryLimits, 0},
                          {2, controller + kMemoryLimits, 300},
                          {1, controller + kMemoryConfig, 0},
                          {2, controller + reg::MemoryTiming, 9},
                          {1, controller + reg::MemoryStatus, 0},
                          {2, controller + kMemoryLimits, 200},
                          {1, controller + reg::MemoryTiming, 0},
                          {1, reg::Memory + kMemoryConfig, 0}});
    co_await b.wait_memories_trained(2 * kMs, 0);

    uint32_t control = co_await b.read(reg::Corr);
    b.progress(format("corr CONTROL reads 0x%08X before the corr hold", control));
    co_await hold_window(b, "corr", 3, CorrReset,
                         {{1, reg::Corr, 0},
                          {2, reg::Corr, 0},
                          {1, kCorrStatus, 0},
                          {2, kCorrLines, 0x77},
                          {1, kCorrLines, 0},
                          {2, kCorrSeamLines, 0x66},
                          {1, kCorrLastBlock, 0},
                          {1, kCorrSearch, 0}});
    b.check_models();
}

// The model's record with the same contents, record number aside
const d2d::Record* model_twin(const d2d::Expected& model, const tbm::Record& record)
{
    for (const auto& r : model.records)
        if (std::equal(r.bytes.begin() + 4, r.bytes.end(), record.begin() + 4))
            return &r;
    return nullptr;
}

const tbm::Record* received_record(const Bench& b, uint32_t number)
{
    for (const auto& r : b.host.records())
        if (le32(r.data()) == number)
            return &r;
    return nullptr;
}

// Every crop that arrived against the model's crop of the same record, and
// the crops that the allowance granted against those sent and counted
Task<void> check_crops(Bench& b)
{
    const auto& model = b.model_->expected();
    std::map<uint32_t, const d2d::Crop*> model_crops;
    for (const auto& c : model.crops)
        model_crops[c.record] = &c;

    int wrong = 0;
    std::string first;
    for (const auto& c : b.host.crops()) {
        const tbm::Record* record = received_record(b, c.record_number);
        const d2d::Record* twin = record ? model_twin(model, *record) : nullptr;
        auto want = twin ? model_crops.find(le32(twin->bytes.data())) : model_crops.end();
        std::string problem;
        if (!record)
            problem = "no record of that number arrived";
        else if (!twin)
            problem = "its record is none of the model's";
        else if (want == model_crops.end())
            problem = "the model grants its record no crop";
        else if (c.top_line != want->second->top_line || c.left_column != want->second->left)
            problem = format("top line %u left %u, model %u %u", c.top_line, c.left_column, want->second->top_line,
                             want->second->left);
        for (int i = 0; i < 512 && problem.empty(); ++i) {
            uint8_t got = i < 256 ? c.test[size_t(i)] : c.reference[size_t(i - 256)];
            uint8_t expect = i < 256 ? want->second->test[size_t(i)] : want->second->reference[size_t(i - 256)];
            if (got != expect)
                problem = format("%s row %d column %d is %u, model %u", i < 256 ? "test" : "reference",
                                 (i % 256) / 16, i % 16, got, expect);
        }
        if (!problem.empty() && !wrong++)
            first = format("crop of record %u: %s", c.record_number, problem.c_str());
    }
    b.check("every crop that arrived carries the model's data for its record", wrong == 0,
            wrong ? format("%d of %zu crops differ, first: %s", wrong, b.host.crops().size(), first.c_str())
                  : format("%zu crops", b.host.crops().size()));

    uint32_t underruns = co_await b.read(kTransmitUnderruns);
    b.check("no record or crop frame went out with a missing word", underruns == 0,
            format("TX_UNDERRUNS %u", underruns));

    // A record keeps its crop grant whatever happens to the crop, so the
    // grants are the model's crops of the records that arrived
    size_t granted = 0;
    for (const auto& r : b.host.records()) {
        if (r[4] != 1)
            continue;
        const d2d::Record* twin = model_twin(model, r);
        if (twin && model_crops.count(le32(twin->bytes.data())))
            ++granted;
    }
    uint32_t frames = co_await b.read(kCropFrames);
    uint32_t dropped = co_await b.read(kCropsDropped);
    uint32_t queued = co_await b.read(kCropsQueued);
    size_t sent = b.host.crops().size();
    b.check("every granted crop that was not sent is counted in CROPS_DROPPED", sent + dropped == granted,
            format("%zu granted, %zu received, CROPS_DROPPED %u, CROP_FRAMES %u, CROPS_QUEUED %u", granted, sent,
                   dropped, frames, queued));
}

bool swath_record_arrived(const Bench& b, uint16_t swath)
{
    for (const auto& r : b.host.records())
        if (r[4] == 2 && le16(&r[6]) == swath)
            return true;
    return false;
}

// A px reset while a crop frame goes out after the swath record, with the
// crop queue full
Task<void> crop_cable(Bench& b)
{
    co_await b.bring_up(true);
    b.start_stream();
    uint16_t swath = b.model_->expected().descriptors.back().swath;

    // wait for the swath record and a crop after it
    if (!co_await b.wait_for([&b, swath] { return swath_record_arrived(b, swath); }, 2 * kMs,
                             format("the swath record of swath %u", swath)))
        co_return;
    size_t crops_before = b.host.crops().size();
    if (!co_await b.wait_for([&b, crops_before] { return b.host.crops().size() > crops_before; }, 100 * kUs,
                             "a crop frame after the swath record"))
        co_return;

    // hold px at once, while the next crop frame goes out
    uint32_t id = b.host.write_register(reg::Hold, 1u << 1);
    co_await b.until([&b] { return b.probe(PxReset) == 1; });
    bool on_cable = b.probe(PhyTransmitting) != 0;
    size_t crops_then = b.host.crops().size();
    co_await b.until([&b, id] { return b.host.result(id) && b.host.result(id)->done; });
    b.check("the px reset lands while a crop frame is on the cable", on_cable,
            format("%zu crops received at the reset, TX_CTL %s", crops_then, on_cable ? "high" : "low"));
    co_await b.delay(uint64_t(b.setting("reset_hold_us", 5)) * kUs);
    co_await b.write(reg::Hold, 0);

    co_await b.stream_and_drain();
    co_await b.read_counters();
    Comparison result = compare_results(b.model_->expected(), b.host.records(), b.host.crops(), 0, 0xFFFF, true);
    b.check("records match the model", result.records.passed, result.records.detail);
    co_await check_crops(b);
    b.check_models();
}

// A px reset as the last line of the swath enters px, while its last crops
// are captured and queued
Task<void> crop_end(Bench& b)
{
    co_await b.bring_up(true);
    b.start_stream();
    uint16_t swath = b.model_->expected().descriptors.back().swath;

    co_await b.until([&b, swath] {
        return !b.link_descriptors.empty() && b.link_descriptors.back().swath == swath &&
               b.link_descriptors.back().last;
    });
    co_await b.delay(uint64_t(b.setting("end_reset_delay_us", 0)) * kUs);
    uint32_t captured = co_await b.read(reg::CropsCaptured);
    uint32_t queued = co_await b.read(kCropsQueued);
    b.progress(format("holding px at the end of swath %u, %u crops captured, %u queued, %zu received", swath,
                      captured, queued, b.host.crops().size()));
    co_await b.write(reg::Hold, 1u << 1);
    co_await b.delay(uint64_t(b.setting("reset_hold_us", 5)) * kUs);
    co_await b.write(reg::Hold, 0);

    co_await b.stream_and_drain();
    co_await b.read_counters();
    Verdict kept = compare_kept(b.model_->expected(), b.host.records(), swath);
    b.check("records made before the px reset are the model's", kept.passed, kept.detail);
    co_await check_crops(b);
    b.check_models();
}

Task<bool> wait_locked(Bench& b, uint64_t timeout)
{
    uint64_t deadline = b.now() + timeout;
    while (b.now() < deadline) {
        RegisterResponse r = co_await b.access(1, reg::LinkState, 0);
        if (r.status == 0 && (r.data & 0xF) == 7)
            co_return true;
        co_await b.delay(10 * kUs);
    }
    co_return false;
}

Task<void> word_hold_pulse(Bench& b)
{
    co_await b.write(reg::Hold, 1);
    co_await b.wait_for([&b] { return b.probe(WordReset) == 1; }, 20 * kUs, "the word domain enters its reset");
    co_await b.delay(5 * kUs);
    co_await b.write(reg::Hold, 0);
}

// Link settings and counters through a word hold, the receiver disabled and
// enabled again, and a PHY reset from RESET_HOLD bit 5
Task<void> link_control(Bench& b)
{
    b.knob(PhyResetClocks, 0, b.setting("phy_reset_clocks", 5000));
    co_await b.bring_up(false);

    // set CONTROL and every counter of the word window
    b.progress("setting CONTROL and the link counters, then pulsing RESET_HOLD bit 0");
    const std::vector<std::pair<uint32_t, uint32_t>> settings = {
        {reg::LinkControl, 0x0901}, {reg::LinkLines, 0x1234}, {reg::LinkCrcFails, 0x21},
        {reg::LinkMissing, 0x32},   {reg::LinkDropped, 0x43}, {reg::LinkSwaths, 0x54}};
    for (const auto& [address, value] : settings)
        co_await b.write(address, value);
    std::string before;
    for (const auto& [address, value] : settings) {
        uint32_t read = co_await b.read(address);
        before += read == value ? "" : format(" 0x%04X reads 0x%08X", address, read);
    }
    b.check("the word window takes CONTROL and the counters", before.empty(), before);

    // keep them through a word hold
    co_await word_hold_pulse(b);
    co_await b.wait_link_locked(1 * kMs);
    std::string after;
    for (const auto& [address, value] : settings) {
        RegisterResponse r = co_await b.access(1, address, 0);
        if (r.status != 0 || r.data != value)
            after += format("%s0x%04X reads 0x%08X (status %u), written 0x%08X", after.empty() ? "" : ", ", address,
                            r.data, r.status, value);
    }
    b.check("CONTROL and the link counters keep their values through a word hold", after.empty(), after);
    co_await b.configure_link();

    // disable the receiver and enable it again
    b.progress("disabling the receiver with CONTROL 0x400");
    RegisterResponse disable = co_await b.access(2, reg::LinkControl, 0x400);
    b.check("the write of CONTROL 0x400 is performed", disable.status == 0, format("status %u", disable.status));
    co_await b.poll_register(reg::LinkState, 0xF, 9, 100 * kUs, "receiver disabled");
    RegisterResponse enable = co_await b.access(2, reg::LinkControl, 0x401);
    b.check("the write of CONTROL 0x401 to the disabled receiver is performed", enable.status == 0,
            format("status %u after %d sends", enable.status, enable.sends));
    uint64_t start = b.now();
    bool locked = co_await wait_locked(b, 500 * kUs);
    RegisterResponse state = co_await b.access(1, reg::LinkState, 0);
    b.check("the sensor link locks again after ENABLE is set", locked,
            locked ? format("locked after %.1f us", double(b.now() - start) / double(kUs))
                   : format("LINK_STATE reads 0x%08X after 500 us", state.data));
    if (locked) {
        RegisterResponse control = co_await b.access(1, reg::LinkControl, 0);
        b.check("CONTROL reads 0x401 after the relock", control.status == 0 && control.data == 0x401,
                format("0x%08X, status %u", control.data, control.status));
    } else {
        b.progress("bringing the receiver back with a word hold");
        co_await word_hold_pulse(b);
        if (!co_await wait_locked(b, 500 * kUs))
            b.progress("the sensor link stays down");
    }

    // let the PHY follow eth_reset_n once the power-on reset has ended
    if (!co_await b.wait_for([&b] { return b.probe(PhyReset) == 1; }, 1 * kMs, "the PHY's power-on reset ends"))
        co_return;
    b.knob(PhyFollowsReset, 0, 1);
    b.progress("resetting the PHY with RESET_HOLD bit 5");
    uint32_t id = b.host.write_register(reg::Hold, 1u << 5);
    if (!co_await b.wait_for([&b] { return b.probe(PhyReset) == 0; }, 50 * kUs, "eth_reset_n falls"))
        co_return;
    uint64_t fall = b.now();
    uint64_t limit = uint64_t(b.setting("phy_release_limit_us", 1000)) * kUs;
    co_await b.until([&b, limit, fall] { return b.probe(PhyReset) == 1 || b.now() > fall + limit; });
    bool released = b.probe(PhyReset) == 1;
    b.check("the PHY reset ends by itself", released,
            released ? format("eth_reset_n low for %.1f us", double(b.now() - fall) / double(kUs))
                     : format("eth_reset_n still low after %.0f us, the host cannot reach the engine",
                              double(limit) / double(kUs)));
    if (released) {
        uint64_t deadline = b.now() + 1 * kMs;
        co_await b.until([&b, id, deadline] {
            return (b.host.result(id) && b.host.result(id)->done) || b.now() > deadline;
        });
        const tbm::RegisterResult* r = b.host.result(id);
        bool back = r && r->done && r->status == 0;
        b.check("the host reaches the engine again after the PHY reset", back,
                r && r->done ? format("the RESET_HOLD write answered status %u after %d sends", r->status, r->sends)
                             : std::string("the RESET_HOLD write is still unanswered 1 ms after eth_reset_n rose"));
        if (back) {
            uint32_t ident = co_await b.read(reg::Ident);
            b.check("identification register after the PHY reset", ident == reg::IdentValue, format("0x%08X", ident));
        }
    }
    b.check_models();
}

// One CRC_FAILS write whose domain stops or resets around it
struct WriteTrial {
    uint32_t value = 0;
    uint32_t before = 0;
    int64_t cut_ns = 0;      // from the send to the stop or reset
    int after_send = 0;      // word clocks from the send to the cut
    int after_taken = -1;    // word clocks from the window taking the write to the cut, -1 before it
    int answer_clock = -1;   // word clocks from the window taking the write to the recorded answer, -1 if cut first
    int at_stop = 0;         // word clocks from the send to the head clock stop
    int phase_ns = 0;        // time from the word clock's last edge to the head's word edge at the send
    int lag = 0;             // word clocks allowed for after the head clock stop
    bool taken_later = false;
    uint8_t status = 0;
    double answer_us = 0;
    int sends = 0;
    RegisterResponse read;

    bool right() const
    {
        bool performed = read.status == 0 && read.data == value;
        bool kept = read.status == 0 && read.data == before;
        return (status == 0 && performed) || (status == 1 && kept);
    }

    std::string text(const char* cut) const
    {
        std::string landing = after_taken >= 0 ? format("%d after the window took the write", after_taken)
                              : taken_later    ? std::string("before the window took the write, which it took later")
                                               : std::string("before the window took the write");
        if (answer_clock >= 0)
            landing += format(", answer recorded %d after it", answer_clock);
        return format("0x%04X written, %s %lld ns after the send (%d word clocks, %s), status %u after %.2f us and "
                      "%d sends, reads 0x%04X with status %u, 0x%04X before",
                      value, cut, (long long)cut_ns, after_send, landing.c_str(),
                      status, answer_us, sends, read.data, read.status, before);
    }
};

// Wait for the host's answer to a register access
Task<const tbm::RegisterResult*> answer(Bench& b, uint32_t id, const std::string& what)
{
    uint64_t deadline = b.now() + 1 * kMs;
    co_await b.until([&b, id, deadline] {
        const tbm::RegisterResult* r = b.host.result(id);
        return (r && r->done) || b.now() > deadline;
    });
    const tbm::RegisterResult* r = b.host.result(id);
    if (!r || !r->done)
        throw std::runtime_error("no answer to the " + what);
    co_return r;
}

// One CRC_FAILS write with the word clock stopped a given number of word
// clocks after the word crossing sends it, the head clock being stopped
// the number of word clocks early that lag gives for the word clock's phase.
// The clock starts again 1 us after the answer, or 3 us after the stop if
// that is later, and CRC_FAILS is read once the link has locked again.
Task<void> stopped_write(Bench& b, WriteTrial& trial, int clocks, const std::function<int(int)>& lag)
{
    int sends = b.probe(WordSends);
    int taken = b.probe(WordTaken);
    int answers = b.probe(WordAnswers);
    uint64_t start = b.now();
    uint32_t id = b.host.write_register(reg::LinkCrcFails, trial.value);
    std::string what = format("write of 0x%04X to CRC_FAILS", trial.value);
    if (!co_await b.wait_for([&b, sends] { return b.probe(WordSends) != sends; }, 20 * kUs,
                             "the word crossing sends the " + what))
        throw std::runtime_error("the " + what + " never left the ctrl domain");
    uint64_t sent = b.now();
    trial.phase_ns = (b.probe(WordEdgeAge) + 500) / 1000 % 10;
    trial.lag = lag(trial.phase_ns);

    // Stop the head clock early, because the word clock runs on for the
    // bits already on their way through the receiver.
    int aim = clocks - trial.lag;
    co_await b.until([&b, aim] { return b.probe(WordClocksAfterSend) >= aim; });
    b.knob(HeadHoldClock, 0, 1);
    uint64_t stop = b.now();
    trial.cut_ns = int64_t((stop - sent) / kNs);
    trial.at_stop = b.probe(WordClocksAfterSend);

    // read the landing once the word clock has surely stopped
    co_await b.delay(200 * kNs);
    trial.after_send = b.probe(WordClocksAfterSend);
    if (b.probe(WordTaken) != taken)
        trial.after_taken = b.probe(WordClocksAfterTaken);
    if (b.probe(WordAnswers) != answers)
        trial.answer_clock = b.probe(WordAnswerAfterTaken);

    const tbm::RegisterResult* r = co_await answer(b, id, what);
    trial.status = r->status;
    trial.sends = r->sends;
    trial.answer_us = double(b.now() - start) / double(kUs);

    // start the clock again and wait for the relock
    uint64_t restart = std::max(b.now() + 1 * kUs, stop + 3 * kUs);
    co_await b.until([&b, restart] { return b.now() >= restart; });
    b.knob(HeadHoldClock, 0, 0);
    uint64_t limit = uint64_t(b.setting("relock_limit_us", 500)) * kUs;
    if (!co_await wait_locked(b, limit))
        throw std::runtime_error(format("the sensor link did not lock within %llu us after the clock started",
                                        (unsigned long long)(limit / kUs)));
    trial.taken_later = trial.after_taken < 0 && b.probe(WordTaken) != taken;
    trial.read = co_await b.access(1, reg::LinkCrcFails, 0);
}

// Judge the trials against the rule, and their landings against the clocks
// from before the window takes the write to the clock in which the crossing
// records its answer. That clock is measured in the trials whose answer was
// recorded before the cut. Where every clock is not reachable, a landing
// before the write, one between the write and its answer, and one at or
// after the answer must be seen.
void judge_trials(Bench& b, const std::vector<WriteTrial>& trials, const char* cut, const std::string& cuts,
                  bool every_clock)
{
    int wrong = 0;
    std::string first;
    for (size_t i = 0; i < trials.size(); ++i)
        if (!trials[i].right() && !wrong++)
            first = format("trial %zu: %s", i + 1, trials[i].text(cut).c_str());
    b.check("a write that ends with status 1 is not performed, and one that ends with status 0 is", wrong == 0,
            wrong ? format("%d of %zu trials wrong, first: %s", wrong, trials.size(), first.c_str())
                  : format("%zu trials", trials.size()));

    // measure the answer clock
    std::map<int, int> answer_clocks;
    std::map<int, int> landings;
    for (const WriteTrial& trial : trials) {
        if (trial.answer_clock >= 0)
            ++answer_clocks[trial.answer_clock];
        ++landings[trial.after_taken];
    }
    std::string name = every_clock ? " and on each clock until the crossing records its answer"
                                   : ", between it and its answer, and at or after its answer";
    name = cuts + " land before the window takes the write" + name;
    if (answer_clocks.empty()) {
        b.check(name, false, format("no trial of %zu had its answer recorded before the cut", trials.size()));
        return;
    }
    int answer = answer_clocks.rbegin()->first;
    std::string measured;
    for (const auto& [clock, count] : answer_clocks)
        measured += format("%s%d clocks after the taking in %d", measured.empty() ? "" : ", ", clock, count);
    b.progress(format("the crossing recorded the answer %s of %zu trials", measured.c_str(), trials.size()));

    // list the landings per clock
    std::string seen;
    for (const auto& [clock, count] : landings)
        seen += clock < 0 ? format("%d before the taking", count) : format(", %d on clock %d", count, clock);
    if (seen.rfind(", ", 0) == 0)
        seen = seen.substr(2);

    std::set<int> landed;
    for (const auto& [clock, count] : landings)
        landed.insert(every_clock || clock < 0 ? clock : clock < answer ? 0 : answer);
    std::string missed;
    for (int clock = -1; clock <= answer; ++clock) {
        if (landed.count(clock) || (!every_clock && clock > 0 && clock < answer))
            continue;
        if (clock < 0)
            missed += ", before the window took the write";
        else if (every_clock)
            missed += format(", %d clock%s after it", clock, clock == 1 ? "" : "s");
        else
            missed += clock < answer ? ", between the write and its answer" : ", at or after its answer";
    }
    std::string answered = format("answer recorded %s", measured.c_str());
    b.check(name, missed.empty(),
            missed.empty() ? format("%zu trials, %s, landed %s", trials.size(), answered.c_str(), seen.c_str())
                           : format("no trial landed%s (%s, landed %s)", missed.substr(1).c_str(), answered.c_str(),
                                    seen.c_str()));
}

// CRC_FAILS writes with the head clock stopped at each clock of a list
// after the ctrl side sends each, from before the window takes the write to
// past the clock in which the crossing records its answer
Task<void> write_stop(Bench& b)
{
    co_await b.bring_up(false);
    std::vector<int> clocks;
    std::stringstream list(b.setting_text("stop_clocks", ""));
    for (std::string item; std::getline(list, item, ',');)
        clocks.push_back(std::stoi(item, nullptr, 0));
    if (clocks.empty())
        throw std::runtime_error("bench.stop_clocks lists no stop");
    int rounds = b.setting("stop_rounds", 2);
    int attempts = b.setting("stop_attempts", 3);
    std::string listed;
    for (int clock : clocks)
        listed += format("%s%d", listed.empty() ? "" : ", ", clock);
    b.progress(format("%d rounds of stops %s word clocks after the send", rounds, listed.c_str()));

    // Each relock can move the word clock's phase against the head's own
    // word clock by a 200 MHz cycle, and with it the word clocks that run on
    // after a stop. Those are learned for each phase seen, within 1 ns of
    // the 10 ns word, and an unknown phase takes the last figure.
    std::map<int, int> lags;
    int last_lag = 0;
    auto lag = [&lags, &last_lag](int phase) {
        for (int near : {phase, (phase + 9) % 10, (phase + 1) % 10})
            if (lags.count(near))
                return lags[near];
        return last_lag;
    };

    std::vector<WriteTrial> trials;
    uint32_t before = co_await b.read(reg::LinkCrcFails);
    for (int round = 0; round < rounds; ++round) {
        for (int clock : clocks) {
            // Stop again on a miss, unless the aim had passed by the time
            // the send was seen.
            for (int attempt = 0; attempt < attempts; ++attempt) {
                WriteTrial trial;
                trial.value = 0x4000u + uint32_t(trials.size());
                trial.before = before;
                co_await stopped_write(b, trial, clock, lag);
                trials.push_back(trial);
                b.progress(format("trial %zu, aimed %d clocks after the send, word edge %d ns before the head's, "
                                  "%d allowed for: %s%s", trials.size(), clock, trial.phase_ns, trial.lag,
                                  trial.right() ? "" : "WRONG ", trial.text("stopped").c_str()));
                if (trial.read.status == 0)
                    before = trial.read.data;
                last_lag = trial.after_send - trial.at_stop;
                lags[trial.phase_ns] = last_lag;
                if (trial.after_send == clock || trial.at_stop > clock - trial.lag)
                    break;
            }
        }
    }
    judge_trials(b, trials, "stopped", "the clock stops", true);
    b.check_models();
}

// Link words that start a line frame whose synchronization word is broken
std::vector<size_t> broken_frames(const Bench& b)
{
    std::vector<size_t> found;
    const auto& words = b.model_->words();
    for (size_t i = 0; i < words.size(); ++i)
        if (words[i].mark == 'L' && words[i].framing != 0x1)
            found.push_back(i);
    return found;
}

// One CRC_FAILS write sent at the given link word, then read back once the
// link has locked again after the loss at the broken frame
Task<void> write_at_loss(Bench& b, WriteTrial& trial, size_t word)
{
    co_await b.until([&b, word] { return b.next_word() >= word; });
    int sends = b.probe(WordSends);
    int taken = b.probe(WordTaken);
    int answers = b.probe(WordAnswers);
    uint64_t start = b.now();
    uint32_t id = b.host.write_register(reg::LinkCrcFails, trial.value);
    std::string what = format("write of 0x%04X to CRC_FAILS", trial.value);

    // follow the send and the window reset, and see whether the answer came first
    uint64_t sent = 0;
    uint64_t reset = 0;
    uint64_t deadline = start + 50 * kUs;
    co_await b.until([&b, &sent, &reset, &trial, sends, answers, deadline] {
        if (!sent && b.probe(WordSends) != sends)
            sent = b.now();
        if (!reset && b.probe(WordWindowReset)) {
            reset = b.now();
            if (b.probe(WordAnswers) != answers)
                trial.answer_clock = b.probe(WordAnswerAfterTaken);
        }
        return (sent && reset) || b.now() > deadline;
    });
    if (!sent || !reset)
        throw std::runtime_error(sent ? "no word window reset 50 us after the " + what
                                      : "the " + what + " never left the ctrl domain");
    trial.cut_ns = (int64_t(reset) - int64_t(sent)) / int64_t(kNs);
    trial.after_send = b.probe(WordResetAfterSend);
    if (b.probe(WordTakenAtReset) != taken)
        trial.after_taken = b.probe(WordResetAfterTaken);

    const tbm::RegisterResult* r = co_await answer(b, id, what);
    trial.status = r->status;
    trial.sends = r->sends;
    trial.answer_us = double(b.now() - start) / double(kUs);

    uint64_t limit = uint64_t(b.setting("relock_limit_us", 500)) * kUs;
    if (!co_await wait_locked(b, limit))
        throw std::runtime_error(format("the sensor link did not lock within %llu us after the loss",
                                        (unsigned long long)(limit / kUs)));
    trial.taken_later = trial.after_taken < 0 && b.probe(WordTaken) != taken;
    trial.read = co_await b.access(1, reg::LinkCrcFails, 0);
}

// CRC_FAILS writes timed against link losses at frames with a broken
// synchronization word, with the head clock running. The first loss times
// the path from the head to the window reset, and two ordinary writes the
// path from the host to the window, so that each later write can be sent
// for the window to take it a given number of word clocks before its reset.
// Both paths cross the ctrl clock and vary by a few word clocks, so every
// landing corrects the aim of the next trials.
Task<void> write_loss(Bench& b)
{
    co_await b.bring_up(true);
    std::vector<size_t> frames = broken_frames(b);
    if (frames.size() < 2)
        throw std::runtime_error("the scenario needs two or more frames with a broken synchronization word");
    auto leads = b.setting_list("lead_clocks", 2, 0);

    // time the host's path
    uint32_t before = co_await b.read(reg::LinkCrcFails);
    uint64_t host_path = 0;
    int taking = 0;
    for (int i = 0; i < 2; ++i) {
        uint64_t start = b.now();
        int taken = b.probe(WordTaken);
        uint32_t id = b.host.write_register(reg::LinkCrcFails, before);
        co_await b.until([&b, taken] { return b.probe(WordTaken) != taken; });
        host_path += (b.now() - start) / 2;
        taking = b.probe(WordTakenAfterSend);
        co_await answer(b, id, "write of CRC_FAILS");
    }

    // time the loss's path
    b.start_stream();
    co_await b.until([&b, &frames] { return b.next_word() >= frames[0]; });
    uint64_t start = b.now();
    co_await b.until([&b] { return b.probe(WordWindowReset) == 1; });
    uint64_t loss_path = b.now() - start;
    b.progress(format("the window takes a write %.2f us after the host sends it and %d word clocks after the "
                      "send, and is reset %.2f us after the head sends a broken frame",
                      double(host_path) / double(kUs), taking, double(loss_path) / double(kUs)));
    if (!co_await wait_locked(b, uint64_t(b.setting("relock_limit_us", 500)) * kUs))
        throw std::runtime_error("the sensor link did not lock again after the first loss");

    std::vector<WriteTrial> trials;
    int span = leads[1] - leads[0] + 1;
    int64_t base = (int64_t(loss_path) - int64_t(host_path)) / int64_t(10 * kNs);
    int64_t correction = 0;
    int64_t missed = 0;
    for (size_t i = 1; i < frames.size(); ++i) {
        int lead = leads[0] + int(i - 1) % span;
        size_t word = size_t(int64_t(frames[i]) + base - lead + correction);
        if (word <= b.next_word())
            throw std::runtime_error(format("broken frame %zu comes too soon after the relock", i + 1));
        WriteTrial trial;
        trial.value = 0x4000u + uint32_t(trials.size());
        trial.before = before;
        co_await write_at_loss(b, trial, word);
        trials.push_back(trial);
        b.progress(format("trial %zu, aimed %d clocks ahead: %s%s", trials.size(), lead,
                          trial.right() ? "" : "WRONG ", trial.text("reset").c_str()));
        if (trial.read.status == 0)
            before = trial.read.data;

        // aim the next trials by the mean miss so far
        missed += trial.after_send - taking - lead;
        correction = missed / int64_t(trials.size());
    }
    judge_trials(b, trials, "reset", "the window resets", false);
    b.check_models();
}

}  // namespace

bool control_script(const std::string& script)
{
    return script == "holds" || script == "crop_cable" || script == "crop_end" || script == "link_control" ||
           script == "write_stop" || script == "write_loss";
}

Task<void> run_control_script(Bench& bench, const std::string& script)
{
    if (script == "holds")
        co_await holds(bench);
    else if (script == "crop_cable")
        co_await crop_cable(bench);
    else if (script == "crop_end")
        co_await crop_end(bench);
    else if (script == "link_control")
        co_await link_control(bench);
    else if (script == "write_stop")
        co_await write_stop(bench);
    else if (script == "write_loss")
        co_await write_loss(bench);
    else
        throw std::runtime_error("unknown script " + script);
}

}  // namespace bench
