// Die-to-die compare engine, bit-exact model
#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

namespace d2d {

constexpr int kLineWidth = 2048;
constexpr int kLineWords = 512;
constexpr int kTrailerWords = 64;
constexpr int kRegions = 8;
constexpr int kStripColumns = 64;

struct Geometry {
    int pitch = 32768;
    int block = 4096;
    int align_line = 16;
    int ring_slots = 66560;
    int strip_rows = 1 << 20;
};

// Offsets in sixteenths of a pixel
struct Offsets {
    int tx = 0, ty = 0, ex = 0, ey = 0, sx = 0, sy = 0;
};

struct EngineConfig {
    Geometry geometry;
    std::array<int, kRegions> gain{20, 20, 20, 20, 20, 20, 20, 20};
    std::array<int, kRegions> floor{50, 50, 50, 50, 50, 50, 50, 50};
    bool correlator = false;
    std::array<Offsets, 16> table{};
    int crc_limit = 4;
};

enum class Impairment {
    PixelBit,       // flip bit `bit` of arrival byte `index`
    HeaderBit,      // flip bit `bit` of header byte `index` (4 to 15)
    CrcFieldBit,    // flip bit `bit` of the previous-line CRC field
    MissingLines,   // the head skips `count` lines
    ClockStop,      // word clock stops for `count` words from word `index`
    SyncLoss,       // synchronization word of the frame corrupted
};

struct LinkEvent {
    Impairment kind = Impairment::PixelBit;
    int swath = 0;       // swath position in the wafer, from 0
    int line = 0;        // line of the swath, from 0, as scheduled by the head
    int index = 0;
    int bit = 0;
    int count = 1;
};

struct WaferConfig {
    uint64_t seed = 1;
    std::vector<int> dies_per_swath{8};
    int first_swath_number = 0;
    uint32_t first_line_number = 1000;
    int turnaround_lines = 64;
    int idle_words = 1024;
    int die_width = 8192;
    int first_row = 0;
    double feature_scale = 1.0;
    double blur = 1.5;
    int level_step = 2;
    double noise_sigma = 2.0;

    // Defects planted on the sensor grid of one die
    int test_defects_per_die = 0;
    double test_defect_sigma = 4.0;
    int pixel_defects_per_die = 0;
    int line_defects_per_die = 0;
    int blob_defects_per_die = 0;
    double other_defect_sigma = 30.0;

    // Defects on the wafer inside the overlap of two swaths
    int overlap_defects_per_swath = 0;
    double overlap_defect_sigma = 10.0;

    // Stage errors in pixels, periods in lines
    double swath_offset_spread = 0.8;
    double scale_spread = 4e-6;
    double rotation_spread = 2e-5;
    double wafer_scale_spread = 2e-5;
    std::array<double, 2> drift_amplitude{0.3, 0.05};
    std::array<double, 2> drift_period{1000000.0, 200000.0};

    std::vector<LinkEvent> link_events;
};

struct ScenarioConfig {
    EngineConfig engine;
    WaferConfig wafer;
    bool keep_words = true;
    int relock_lines = 16;
    bool table_from_truth = true;
};

struct LinkWord {
    uint32_t data = 0;       // lane k in bits 4k+3 to 4k
    uint8_t framing = 0;
    char mark = 'I';         // L line start, T trailer start, . frame, I idle, X clock stopped
};

struct Descriptor {
    uint32_t line = 0;
    uint32_t row = 0;
    uint16_t swath = 0;
    uint8_t die = 0;
    bool mirrored = false;
    bool crc_good = false;
    bool complete = false;
    bool last = false;
    bool lost = false;
    uint8_t missing = 0;
    std::array<uint32_t, 3> pack() const;
};

struct Record {
    std::array<uint8_t, 32> bytes{};
    uint64_t group = 0;      // records of one group close on the same output row
};

struct Crop {
    uint32_t record = 0;
    uint32_t top_line = 0;
    uint16_t left = 0;
    std::array<uint8_t, 256> test{};
    std::array<uint8_t, 256> reference{};
};

struct BlockOffsets {
    uint16_t swath = 0;
    int block = 0;
    uint32_t from_line = 0;
    Offsets effect;
    bool die_valid = false;
    int die_tx = 0, die_ty = 0;
    bool seam_valid = false;
    int seam_sx = 0, seam_sy = 0;
};

struct Expected {
    std::vector<Record> records;
    std::vector<Crop> crops;
    // crops of the records that the allowance leaves without one, because
    // records of one closing row may take the allowance in any order
    std::vector<Crop> spare_crops;
    std::vector<Descriptor> descriptors;
    std::vector<BlockOffsets> offsets;
    std::map<std::string, uint64_t> counters;
};

struct TruthDefect {
    int swath = 0;
    char kind = '3';         // 3 test 3x3, p pixel, l line, b blob, o overlap
    int64_t line = 0;        // expected test line of the centre
    double column = 0;
    int rows = 1, columns = 1;
    bool bright = true;
    bool inspected = false;
    int partner = -1;        // the same wafer defect seen in the other swath
};

struct TruthBlock {
    int swath = 0;
    int block = 0;
    double tx = 0, ty = 0;   // die offsets over the block, sixteenths
    double sx = 0, sy = 0;   // seam offsets over the block, sixteenths
    bool seam = false;
};

struct Truth {
    std::vector<TruthDefect> defects;
    std::vector<TruthBlock> blocks;
};

// One scenario from wafer to expected results, with no shared state
class Model {
public:
    explicit Model(const ScenarioConfig& config);
    ~Model();
    Model(const Model&) = delete;
    Model& operator=(const Model&) = delete;

    void run();
    const std::vector<LinkWord>& words() const;
    const Expected& expected() const;
    const Truth& truth() const;
    const ScenarioConfig& config() const;
    void write(const std::string& folder) const;

private:
    struct Impl;
    std::unique_ptr<Impl> impl_;
};

ScenarioConfig preset(const std::string& name);
void apply_setting(ScenarioConfig& config, const std::string& key, const std::string& value);
ScenarioConfig read_scenario(const std::string& path);
uint32_t crc32(const uint8_t* data, size_t length, uint32_t previous = 0);

}  // namespace d2d
