// Scenario files and comparison with the model
#pragma once

#include <d2d/model.hpp>

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "host_model.h"

namespace bench {

struct Verdict {
    bool passed = false;
    std::string detail;
};

struct Comparison {
    Verdict records;
    Verdict crops;
    Verdict dropped;
};

// Records of the swaths in range compared group by group, then the crops that
// arrived and the count of those that did not
Comparison compare_results(const d2d::Expected& model, const std::vector<tbm::Record>& received,
                           const std::vector<tbm::Crop>& crops, int first_swath, int last_swath,
                           bool absolute_numbers, size_t carried = 0);

// Defect records of one swath that must be the model's with some left out,
// in the model's order of closing groups
Verdict compare_kept(const d2d::Expected& model, const std::vector<tbm::Record>& received, int swath);

// Defect records of one swath that must each lie on a defect of the model
Verdict compare_near(const d2d::Expected& model, const std::vector<tbm::Record>& received, int swath);

// Records that carry their own position as their number, from 0
Verdict compare_numbers(const std::vector<tbm::Record>& received);

// Crops captured and dropped at the extraction against the model's: their
// sums equal, and the engine's drops no fewer
struct CropCounts {
    uint64_t captured = 0;
    uint64_t dropped = 0;
};
Verdict compare_crop_counts(const CropCounts& engine, const CropCounts& model);

// A record equal to one of the model's, record number aside
bool in_model(const d2d::Expected& model, const tbm::Record& record);

d2d::ScenarioConfig read_case(const std::string& path, std::map<std::string, std::string>& bench_keys);

std::string format(const char* pattern, ...) __attribute__((format(printf, 1, 2)));
uint32_t le32(const uint8_t* p);
uint16_t le16(const uint8_t* p);

}  // namespace bench
