// Compare engine, px domain
#pragma once

#include "correlator.hpp"
#include "d2d/model.hpp"
#include "merge.hpp"

#include <deque>
#include <vector>

namespace d2d::detail {

// Resample two rows with the 2x2 kernel at left column c, edges clamped
int kernel(const uint8_t* a, const uint8_t* b, int c, int fx, int fy);
void kernel_row(const uint8_t* a, const uint8_t* b, int shift, int fx, int fy, uint8_t* out);

struct OutputRow {
    int64_t seq = 0;
    int64_t test_line = 0;
    int64_t live_line = 0;
    uint32_t wafer_row = 0;
    uint8_t die = 0;
    bool valid = false;
    bool inspected = false;
    int seam_x = 0, seam_y = 0;
    uint8_t t[kLineWidth];
    uint8_t rl[kLineWidth];
    int16_t d1[kLineWidth];
    int16_t d2[kLineWidth];
    uint8_t n[kLineWidth];
};

struct DefectPixel {
    int x;
    int strength;
    int n;
    bool bright;
};

struct RowInfo {
    int64_t seq = 0;
    int64_t test_line = 0;
    uint32_t wafer_row = 0;
    uint8_t die = 0;
    int seam_x = 0, seam_y = 0;
};

struct Blob {
    int parent;
    int64_t first_seq, last_seq;
    int64_t first_line;
    int first_col, last_col;
    uint32_t pixels;
    int peak_strength;
    int64_t peak_seq;
    int peak_col;
    int peak_n;
    bool bright;
    int64_t peak_line;
    uint32_t peak_row;
    uint8_t peak_die;
    int seam_x, seam_y;
};

// Labeller limits: runs labelled in one row, and labels held by open blobs
constexpr int kRunsPerRow = 12;
constexpr int kLabels = 512;

// Crop allowance: a swath starts with kCropBurst, every row adds kCropRate
constexpr int64_t kCropBurst = 12;
constexpr int64_t kCropRate = 2;

// 8-connected blobs over the rows of one swath
class Extractor {
public:
    void row(const RowInfo& row, const std::vector<DefectPixel>& pixels, std::vector<Blob>& closed,
             uint64_t& dropped);
    void row(const RowInfo& info, const std::vector<DefectPixel>& pixels, std::vector<Blob>& closed)
    {
        uint64_t dropped = 0;
        row(info, pixels, closed, dropped);
    }
    void clear();

private:
    struct Run {
        int x0, x1, blob;
    };
    int find(int b);
    std::vector<Blob> blobs_;
    std::vector<Run> runs_;
};

struct CropWindow {
    int64_t top_seq;
    int left;
};
CropWindow crop_window(int64_t peak_seq, int64_t last_seq, int peak_col);

class Engine {
public:
    Engine(const EngineConfig& config, Expected& out);
    void line(const Descriptor& d, const uint8_t* pixels);
    void finish();

    uint64_t inspected_pixels = 0;

private:
    struct PendingCrop {
        uint32_t record;
        int64_t top_seq;
        int64_t peak_seq;
        int64_t peak_line;
        int left;
        bool granted;
    };
    struct StripWrite {
        uint32_t index;
        uint16_t tag;
        bool good;
        uint8_t data[kStripColumns];
    };
    struct Measurement {
        bool die_valid = false, seam_valid = false;
        int tx = 0, ty = 0, sx = 0, sy = 0;
    };

    int64_t slot(int64_t line) const;
    bool usable(int64_t line) const;
    const uint8_t* ring_row(int64_t line) const { return &ring_[size_t(slot(line)) * kLineWidth]; }

    void start_swath(const Descriptor& d);
    void end_swath();
    void lose();
    void advance_offsets(int64_t line);
    void close_block(int block);
    void close_die(int block);
    void correlate(const Descriptor& d, const uint8_t* pixels, int64_t test_line);

    OutputRow& produce(const Descriptor& d, const uint8_t* pixels);
    void compare(int64_t centre);
    void extract(const OutputRow& row, const std::vector<DefectPixel>& pixels);
    void record(Blob& blob);
    void capture_crops(bool final);
    OutputRow* history(int64_t seq);
    void put_record(const std::array<uint8_t, 32>& bytes);

    EngineConfig config_;
    Geometry g_;
    Expected& out_;

    // ring and line-valid map
    std::vector<uint8_t> ring_;
    std::vector<uint8_t> map_;
    uint8_t previous_[kLineWidth] = {};

    // overlap strip and merge table
    std::vector<uint8_t> strip_;
    std::vector<uint16_t> strip_tag_;
    std::vector<uint8_t> strip_flag_;
    std::vector<StripWrite> strip_writes_;
    MergeTable merge_;

    // swath state
    bool active_ = false;
    bool lost_ = false;
    uint16_t number_ = 0;
    int64_t first_ = 0;
    bool mirrored_ = false;
    bool accept_previous_ = false;
    bool have_previous_ = false;
    uint16_t previous_number_ = 0;
    bool previous_valid_ = false;
    bool runs_lost_ = false;
    bool previous_merge_valid_ = false;
    bool merge_previous_ = false;
    uint32_t released_ = 0, failed_ = 0, missing_ = 0, suppressed_ = 0, records_ = 0;
    int dies_seen_ = 0;

    // offsets in effect and correlators
    Offsets effect_;
    int next_block_ = 1;
    int64_t next_switch_ = 0;
    int earlier_lag_ = 1;
    std::vector<Measurement> measured_;
    std::vector<size_t> block_rows_;
    DieCorrelator die_;
    DieWindow die_window_;
    SeamCorrelator seam_;
    int die_block_ = -1;
    int seam_block_ = -1;

    // output rows, extraction, crops
    std::deque<OutputRow> rows_;
    int64_t seq_ = 0;
    int64_t group_ = 0;
    Extractor extractor_;
    std::vector<PendingCrop> crops_;
    int64_t allowance_ = kCropBurst;
    int64_t allowance_row_ = -1;
    uint32_t allowance_drops_ = 0;
    uint32_t record_number_ = 0;
};

}  // namespace d2d::detail
