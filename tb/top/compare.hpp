// Scenario files and comparison with the model
#pragma once

#include <d2d/model.hpp>

#include <cstdint>
#include <map>
#include <optional>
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
    Verdict queue;  // judged only when the crop queue's drops are given
};

// Records of the swaths in range compared group by group, then the crops that
// arrived, the count of those that did not, and the granted crops missing
// against the crops that the crop queue dropped
Comparison compare_results(const d2d::Expected& model, const std::vector<tbm::Record>& received,
                           const std::vector<tbm::Crop>& crops, int first_swath, int last_swath,
                           bool absolute_numbers, size_t carried = 0,
                           std::optional<uint64_t> queue_dropped = std::nullopt);

// Defect records of one swath that must be the model's with some left out,
// in the model's order of closing groups
Verdict compare_kept(const d2d::Expected& model, const std::vector<tbm::Record>& received, int swath);

// Defect records of one swath that must each lie on a defect of the model
Verdict compare_near(const d2d::Expected& model, const std::vector<tbm::Record>& received, int swath);

// Records that carry their own position as their number, from 0
Verdict compare_numbers(const std::vector<tbm::Record>& received);

// Crops captured and dropped at the extraction against the model's granted
// crops and allowance drops, each equal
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
