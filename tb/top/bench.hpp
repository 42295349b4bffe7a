// Top-level testbench harness
#pragma once

#include <d2d/model.hpp>

#include <array>
#include <coroutine>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "host_model.h"
#include "task.hpp"

namespace bench {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000 * kNs;
constexpr uint64_t kMs = 1000 * kUs;
constexpr uint64_t kLineTime = 5120 * kNs;

// knobs and probes of the SystemVerilog top
enum Knob { HeadPpm, HeadSkewTaps, HeadSkewBits, HeadEyeTaps, HeadHoldClock, MemoryDelay, MemoryEye, MemoryCollision,
            PhyFollowsReset, PhyResetClocks };
enum Probe { HeadTrainingRequests, HeadNormalRequests, HeadResetRequests, HeadErrors, HeadTraining, PxReset,
             MemReset, WordReset, EthReset, CorrReset, CtrlReset, MemoryErrors, PhyReset, DomainResets, FirstRequest,
             PhyErrors, PhyFramesIn, PhyFramesOut, MemoryErrorKind, TakenInReset, FirstTransfer, PhyTransmitting,
             MemWaking, WordSends, WordTaken, WordClocksAfterSend, WordClocksAfterTaken, WordWindowReset,
             WordTakenAtReset, WordResetAfterTaken, WordResetAfterSend, WordTakenAfterSend, WordAnswers,
             WordAnswerAfterTaken, WordEdgeAge };

struct RegisterResponse {
    uint8_t status = 0;
    uint32_t data = 0;
    uint64_t time = 0;
    int sends = 0;
};

// register map used by the bench
namespace reg {
constexpr uint32_t Ident = 0x0000;
constexpr uint32_t Scratch = 0x0008;
constexpr uint32_t Hold = 0x000C;
constexpr uint32_t InReset = 0x0010;
constexpr uint32_t ClockStatus = 0x0014;
constexpr uint32_t LinkState = 0x0100;
constexpr uint32_t Losses = 0x0104;
constexpr uint32_t Relocks = 0x0108;
constexpr uint32_t RelockTime = 0x0110;
constexpr uint32_t LossCause = 0x0114;
constexpr uint32_t LinkControl = 0x1000;
constexpr uint32_t LinkStatus = 0x1004;
constexpr uint32_t LinkLines = 0x1040;
constexpr uint32_t LinkCrcFails = 0x1044;
constexpr uint32_t LinkMissing = 0x1048;
constexpr uint32_t LinkDropped = 0x104C;
constexpr uint32_t LinkSwaths = 0x1050;
constexpr uint32_t Pitch = 0x2000;
constexpr uint32_t RingSlots = 0x2004;
constexpr uint32_t BlockLength = 0x2008;
constexpr uint32_t AlignLine = 0x200C;
constexpr uint32_t SchedulerStatus = 0x2010;
constexpr uint32_t SchedulerControl = 0x2014;
constexpr uint32_t SchedulerCounters = 0x2040;
constexpr uint32_t LogTaken = 0x20D0;
constexpr uint32_t LogDropped = 0x20D4;
constexpr uint32_t SeamTable = 0x2080;
constexpr uint32_t Table = 0x2100;
constexpr uint32_t Threshold = 0x2200;
constexpr uint32_t DefectPixels = 0x2300;
constexpr uint32_t Suppressed = 0x2304;
constexpr uint32_t DefectRecords = 0x2308;
constexpr uint32_t SwathRecords = 0x230C;
constexpr uint32_t CropsCaptured = 0x2310;
constexpr uint32_t CropsDropped = 0x2314;
constexpr uint32_t LabelDrops = 0x2318;
constexpr uint32_t NextRecord = 0x231C;
constexpr uint32_t Memory = 0x3000;
constexpr uint32_t MemoryStatus = 0x00;
constexpr uint32_t MemoryControl = 0x04;
constexpr uint32_t MemoryTraining = 0x08;
constexpr uint32_t MemoryEye = 0x0C;
constexpr uint32_t MemoryTiming = 0x14;
constexpr uint32_t MemoryErrors = 0x2C;
constexpr uint32_t Corr = 0x4000;
constexpr uint32_t CorrTies = 0x405C;
constexpr uint32_t EthEngineMac = 0x5000;
constexpr uint32_t EthResendTimeout = 0x500C;
constexpr uint32_t EthHostStatus = 0x5020;
constexpr uint32_t EthRecordAcked = 0x502C;
constexpr uint32_t EthRecordSent = 0x5034;
constexpr uint32_t EthCropsDropped = 0x5074;
constexpr uint32_t EthLogNext = 0x5080;
constexpr uint32_t EthResendTimeouts = 0x5064;
constexpr uint32_t EthResendRequests = 0x5068;
constexpr uint32_t IdentValue = 0x43443244;
}  // namespace reg

struct Options {
    std::string case_file;
    std::vector<std::pair<std::string, std::string>> settings;         // engine and model
    std::vector<std::pair<std::string, std::string>> expect_settings;  // model only
    std::string out;                                                   // folder for record tables
};

struct Outcome {
    std::string name;
    bool passed = false;
    std::string detail;
};

class Bench {
public:
    explicit Bench(const Options& options);

    // DPI entry points
    void head_word(uint64_t now, bool training, uint32_t& pixels, uint8_t& frame, bool& start, bool& valid,
                   bool& stopped);
    void link_descriptor(uint64_t now, const uint32_t* words);
    void line_descriptor(uint64_t now, const uint32_t* words);

    bool finished() const { return finished_; }
    int report();
    uint64_t now() const { return now_; }
    uint64_t limit() const { return limit_; }
    const std::string& name() const { return name_; }
    std::string coverage_file() const { return out_.empty() ? std::string() : out_ + "/" + name_ + ".dat"; }

    // scenario building blocks
    struct Until {
        Bench& bench;
        std::function<bool()> condition;
        bool await_ready() const { return condition(); }
        void await_suspend(std::coroutine_handle<> handle)
        {
            bench.waiter_ = handle;
            bench.condition_ = condition;
        }
        void await_resume() const {}
    };
    Until until(std::function<bool()> condition) { return Until{*this, std::move(condition)}; }
    Until delay(uint64_t ps);
    Task<bool> wait_for(std::function<bool()> condition, uint64_t timeout, const std::string& what);

    Task<RegisterResponse> access(uint8_t op, uint32_t address, uint32_t data);
    Task<uint32_t> read(uint32_t address);
    Task<void> write(uint32_t address, uint32_t data);
    Task<bool> poll_register(uint32_t address, uint32_t mask, uint32_t value, uint64_t timeout, const std::string& what);

    Task<bool> bring_up(bool need_data);
    Task<bool> configure_engine(bool link = true);
    Task<void> configure_link();
    Task<bool> configure_geometry();
    Task<void> wait_link_locked(uint64_t timeout);
    Task<bool> wait_memories_trained(uint64_t timeout, uint8_t expect_failed);
    Task<void> stream_and_drain();
    Task<void> read_counters();
    void add_host_faults();

    void check(const std::string& name, bool passed, const std::string& detail = "");
    void knob(Knob kind, int index, int value);
    int probe(Probe kind, int index = 0);
    void progress(const std::string& text);
    void start_stream() { streaming_ = true; }
    // The head sends idle words instead of the next frame once this many
    // swath trailers have gone, until the stream is let go again
    void pause_stream_after_swaths(int swaths) { pause_after_swaths_ = swaths; }
    void resume_stream() { pause_after_swaths_ = -1; }
    bool stream_paused() const { return paused_; }
    bool stream_done() const { return word_index_ >= model_->words().size(); }
    size_t next_word() const { return word_index_; }
    const d2d::ScenarioConfig& engine_config() const { return engine_config_; }
    int setting(const std::string& key, int fallback) const;
    std::vector<int> setting_list(const std::string& key, size_t count, int fallback) const;
    std::string setting_text(const std::string& key, const std::string& fallback) const;

    // results of the run
    void compare_descriptors();
    void compare_offsets(int skip_swath = -1);
    // carried: defect records of earlier swaths without a swath record of
    // their own, whose dropped crops the swath records in range count
    void compare_records(int first_swath, int last_swath, bool absolute_numbers, size_t carried = 0);
    void compare_counters();
    void check_models();
    void check_swath_flags(int swath, uint8_t mask, uint8_t value, const std::string& what);
    void check_numbering();

    tbm::Host host;
    std::unique_ptr<d2d::Model> model_;
    d2d::ScenarioConfig engine_config_;
    std::map<std::string, uint64_t> engine_counters;
    std::vector<d2d::Descriptor> link_descriptors;
    std::vector<std::array<uint32_t, 8>> line_descriptors;
    std::vector<uint64_t> line_descriptor_times;

private:
    void apply_initial_knobs();
    void poll();

    void write_tables() const;

    std::string name_;
    std::string script_;
    std::string out_;
    std::map<std::string, std::string> bench_settings_;
    std::vector<Outcome> outcomes_;
    std::coroutine_handle<> waiter_;
    std::function<bool()> condition_;
    std::unique_ptr<Task<void>> scenario_;
    bool started_ = false;
    bool finished_ = false;
    bool streaming_ = false;
    bool link_state_checked_ = false;
    int memory_errors_at_start_ = 0;
    size_t word_index_ = 0;
    int trailers_sent_ = 0;
    int pause_after_swaths_ = -1;
    bool paused_ = false;
    uint64_t now_ = 0;
    uint64_t limit_ = 0;
    uint64_t next_progress_ = 0;
    uint64_t stream_start_ = 0;
    uint64_t stream_end_ = 0;
    uint64_t wall_start_ = 0;
    uint64_t words_sent_ = 0;
    size_t records_seen_ = 0;
    uint64_t last_record_time_ = 0;
    std::vector<uint32_t> swath_first_lines_;

    friend Task<void> run_script(Bench& bench, const std::string& script);
};

Task<void> run_script(Bench& bench, const std::string& script);
bool control_script(const std::string& script);
Task<void> run_control_script(Bench& bench, const std::string& script);
extern Bench* current;

}  // namespace bench
