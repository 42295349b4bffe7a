// Scenario files and comparison with the model
#include "compare.hpp"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <map>
#include <stdexcept>

namespace bench {

std::string format(const char* pattern, ...)
{
    char text[1024];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

namespace {

std::string trim(const std::string& s)
{
    auto a = s.find_first_not_of(" \t");
    auto b = s.find_last_not_of(" \t\r");
    return a == std::string::npos ? std::string() : s.substr(a, b - a + 1);
}

std::string record_hex(const std::array<uint8_t, 32>& r)
{
    std::string s;
    for (uint8_t b : r)
        s += format("%02x", b);
    return s;
}

struct Field {
    const char* name;
    int offset;
    int size;
};

const std::vector<Field> kDefectFields = {
    {"record number", 0, 4}, {"type", 4, 1}, {"flags", 5, 1}, {"swath", 6, 2}, {"peak line", 8, 4},
    {"row and die", 12, 4}, {"peak column", 16, 2}, {"first column", 18, 2}, {"last column", 20, 2},
    {"rows to peak", 22, 2}, {"row count", 24, 2}, {"pixel count", 26, 2}, {"peak strength", 28, 2},
    {"N at peak", 30, 2}};
const std::vector<Field> kSwathFields = {
    {"record number", 0, 4}, {"type", 4, 1}, {"flags", 5, 1}, {"swath", 6, 2}, {"first line", 8, 4},
    {"lines released", 12, 4}, {"lines failed", 16, 2}, {"missing lines", 18, 2}, {"suppressed pixels", 20, 4},
    {"defect records", 24, 4}, {"crops dropped", 28, 2}, {"dies", 30, 2}};

uint32_t field_value(const std::array<uint8_t, 32>& r, const Field& f)
{
    uint32_t v = 0;
    for (int i = 0; i < f.size; ++i)
        v |= uint32_t(r[size_t(f.offset + i)]) << (8 * i);
    return v;
}

// crops dropped and the overflow flag depend on the host link, so they are
// left out of the comparison of swath records
std::array<uint8_t, 32> comparable(std::array<uint8_t, 32> r)
{
    r[0] = r[1] = r[2] = r[3] = 0;
    if (r[4] == 2) {
        r[5] &= uint8_t(~2u);
        r[28] = r[29] = 0;
    }
    return r;
}

std::string record_difference(const std::array<uint8_t, 32>& engine, const std::array<uint8_t, 32>& expected)
{
    const auto& fields = expected[4] == 2 ? kSwathFields : kDefectFields;
    std::string text;
    auto a = comparable(engine), b = comparable(expected);
    for (const auto& f : fields) {
        uint32_t x = field_value(a, f), y = field_value(b, f);
        if (x != y)
            text += format("%s%s %u (model %u)", text.empty() ? "" : ", ", f.name, x, y);
    }
    return text;
}

std::pair<uint32_t, uint16_t> record_key(const std::array<uint8_t, 32>& r)
{
    if (r[4] != 1)
        return {0, 0};
    return {le32(&r[8]) - le16(&r[22]), le16(&r[18])};
}

}  // namespace

// Model keys go to the configuration, bench.* keys to the testbench
d2d::ScenarioConfig read_case(const std::string& path, std::map<std::string, std::string>& bench_keys)
{
    d2d::ScenarioConfig config;
    std::ifstream in(path);
    if (!in)
        throw std::runtime_error("cannot read scenario file " + path);
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        ++number;
        auto hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        if (trim(text).empty())
            continue;
        auto equal = text.find('=');
        if (equal == std::string::npos)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": no '='");
        std::string key = trim(text.substr(0, equal));
        std::string value = trim(text.substr(equal + 1));
        if (key.rfind("bench.", 0) == 0)
            bench_keys[key.substr(6)] = value;
        else if (key == "preset")
            config = d2d::preset(value);
        else
            d2d::apply_setting(config, key, value);
    }
    return config;
}

uint32_t le32(const uint8_t* p) { return uint32_t(p[0]) | uint32_t(p[1]) << 8 | uint32_t(p[2]) << 16 | uint32_t(p[3]) << 24; }
uint16_t le16(const uint8_t* p) { return uint16_t(p[0] | p[1] << 8); }

Comparison compare_results(const d2d::Expected& model, const std::vector<tbm::Record>& received,
                           const std::vector<tbm::Crop>& crops, int first_swath, int last_swath,
                           bool absolute_numbers, size_t carried, std::optional<uint64_t> queue_dropped)
{
    Comparison result;
    const auto& expected = model.records;
    const auto& expected_crops = model.crops;
    auto wanted = [first_swath, last_swath](const std::array<uint8_t, 32>& r) {
        int swath = le16(&r[6]);
        return swath >= first_swath && swath <= last_swath;
    };
    std::vector<size_t> chosen;
    for (size_t i = 0; i < expected.size(); ++i)
        if (wanted(expected[i].bytes))
            chosen.push_back(i);

    // engine records of the same swaths, in number order
    std::vector<std::pair<uint32_t, std::array<uint8_t, 32>>> engine;
    for (size_t number = 0; number < received.size(); ++number)
        if (wanted(received[number]))
            engine.emplace_back(uint32_t(number), received[number]);
    std::map<uint32_t, const tbm::Crop*> engine_crops;
    for (const auto& c : crops)
        engine_crops[c.record_number] = &c;

    std::map<uint32_t, uint32_t> engine_to_model;
    int differences = 0;
    std::string first;
    size_t e = 0;
    size_t g = 0;
    while (g < chosen.size()) {
        size_t end = g + 1;
        while (end < chosen.size() && expected[chosen[end]].group == expected[chosen[g]].group &&
               chosen[end] == chosen[end - 1] + 1)
            ++end;
        size_t size = end - g;
        if (e + size > engine.size()) {
            if (!differences++)
                first = format("%zu of %zu records arrived, the next expected is model record %u: %s", e,
                               chosen.size(), le32(expected[chosen[g]].bytes.data()),
                               record_hex(expected[chosen[g]].bytes).c_str());
            break;
        }
        std::vector<std::pair<uint32_t, std::array<uint8_t, 32>>> got(engine.begin() + long(e),
                                                                      engine.begin() + long(e + size));
        std::vector<std::pair<uint32_t, std::array<uint8_t, 32>>> want;
        for (size_t k = g; k < end; ++k)
            want.emplace_back(le32(expected[chosen[k]].bytes.data()), expected[chosen[k]].bytes);
        for (size_t k = 1; k < got.size(); ++k)
            if (got[k].first != got[k - 1].first + 1 && !differences++)
                first = format("record numbers %u and %u of one closing group are not consecutive", got[k - 1].first,
                               got[k].first);
        if (absolute_numbers && got.front().first != want.front().first && !differences++)
            first = format("group starts at record %u, model %u", got.front().first, want.front().first);
        auto by_key = [](const auto& a, const auto& b) {
            return std::make_pair(record_key(a.second), comparable(a.second)) <
                   std::make_pair(record_key(b.second), comparable(b.second));
        };
        std::sort(got.begin(), got.end(), by_key);
        std::sort(want.begin(), want.end(), by_key);
        for (size_t k = 0; k < size; ++k) {
            engine_to_model[got[k].first] = want[k].first;
            if (comparable(got[k].second) != comparable(want[k].second) && !differences++)
                first = format("record %u: %s\n    engine %s\n    model  %s", got[k].first,
                               record_difference(got[k].second, want[k].second).c_str(),
                               record_hex(got[k].second).c_str(), record_hex(want[k].second).c_str());
        }
        e += size;
        g = end;
    }
    if (e < engine.size() && !differences++)
        first = format("%zu records beyond the model's, first %u: %s", engine.size() - e, engine[e].first,
                       record_hex(engine[e].second).c_str());
    result.records = {differences == 0 && !chosen.empty(),
                      differences ? format("%d differences, first: %s", differences, first.c_str())
                                  : format("%zu records", chosen.size())};

    // Crops that arrived, and the count of those dropped. Records of one
    // closing group take the allowance in any order, so a crop may belong to
    // a record that the model's allowance left without one, as long as the
    // group has no more crops than the model grants it.
    std::map<uint32_t, const d2d::Crop*> model_crops, spare_crops;
    for (const auto& c : expected_crops)
        model_crops[c.record] = &c;
    for (const auto& c : model.spare_crops)
        spare_crops[c.record] = &c;
    std::map<uint32_t, uint64_t> group_of;
    std::map<uint64_t, int> granted, arrived;
    for (size_t i : chosen) {
        uint32_t number = le32(expected[i].bytes.data());
        group_of[number] = expected[i].group;
        granted[expected[i].group] += model_crops.count(number) ? 1 : 0;
    }
    int crop_differences = 0;
    size_t compared = 0, missing = 0;
    uint32_t first_missing = 0;
    std::string crop_first;
    for (const auto& [engine_number, model_number] : engine_to_model) {
        if (received[engine_number][4] != 1)
            continue;
        auto got = engine_crops.find(engine_number);
        if (got == engine_crops.end()) {
            if (!missing++)
                first_missing = engine_number;
            continue;
        }
        auto want = model_crops.find(model_number);
        if (want == model_crops.end())
            want = spare_crops.find(model_number);
        if (want == spare_crops.end()) {
            if (!crop_differences++)
                crop_first = format("crop of record %u, which has none in the model", engine_number);
            continue;
        }
        ++compared;
        ++arrived[group_of[model_number]];
        const auto& c = *got->second;
        const auto& m = *want->second;
        std::string problem;
        if (c.top_line != m.top_line || c.left_column != m.left)
            problem = format("top line %u left %u, model %u %u", c.top_line, c.left_column, m.top_line, m.left);
        for (int i = 0; i < 512 && problem.empty(); ++i) {
            uint8_t a = i < 256 ? c.test[size_t(i)] : c.reference[size_t(i - 256)];
            uint8_t b = i < 256 ? m.test[size_t(i)] : m.reference[size_t(i - 256)];
            if (a != b)
                problem = format("%s row %d column %d is %u, model %u", i < 256 ? "test" : "reference", (i % 256) / 16,
                                 i % 16, a, b);
        }
        if (!problem.empty() && !crop_differences++)
            crop_first = format("crop of record %u: %s", engine_number, problem.c_str());
    }
    for (const auto& [group, count] : arrived)
        if (count > granted[group] && !crop_differences++)
            crop_first = format("%d crops arrived for closing group %llu, which the model grants %d", count,
                                    (unsigned long long)group, granted[group]);
    for (const auto& [number, crop] : engine_crops)
        if (!engine_to_model.count(number) && number < received.size() && wanted(received[number]) &&
            !crop_differences++)
            crop_first = format("crop of record %u, which matched no model record", number);
    result.crops = {crop_differences == 0, crop_differences ? crop_first : format("%zu crops compared", compared)};

    // every defect record without a crop is counted as dropped
    uint64_t dropped = 0;
    for (const auto& [number, record] : engine)
        if (record[4] == 2)
            dropped += le16(&record[28]);
    missing += carried;
    result.dropped = {missing == dropped,
                      format("defect records without a crop: %zu, crops counted as dropped in the swath records: %llu",
                             missing, (unsigned long long)dropped) +
                          (carried ? format(" (%zu of earlier swaths)", carried) : "") +
                          (missing ? format(", the first without one is record %u", first_missing) : "")};

    // A granted crop may go missing only at the crop queue. Groups match
    // whole or not at all, so the grants are those of the matched groups.
    std::map<uint64_t, bool> matched;
    for (const auto& [engine_number, model_number] : engine_to_model)
        if (received[engine_number][4] == 1)
            matched[group_of[model_number]] = true;
    uint64_t granted_received = 0, arrived_granted = 0;
    for (const auto& [group, count] : granted) {
        if (!matched.count(group))
            continue;
        granted_received += uint64_t(count);
        arrived_granted += uint64_t(std::min(count, arrived[group]));
    }
    uint64_t granted_missing = granted_received - arrived_granted;
    if (queue_dropped)
        result.queue = {granted_missing == *queue_dropped,
                        format("%llu crops granted to the records received, %llu arrived, %llu missing, the crop "
                               "queue dropped %llu",
                               (unsigned long long)granted_received, (unsigned long long)arrived_granted,
                               (unsigned long long)granted_missing, (unsigned long long)*queue_dropped)};
    else
        result.queue = {false, "no count of the crop queue's drops"};
    return result;
}

Verdict compare_kept(const d2d::Expected& model, const std::vector<tbm::Record>& received, int swath)
{
    std::vector<const d2d::Record*> expected;
    for (const auto& r : model.records)
        if (r.bytes[4] == 1 && le16(&r.bytes[6]) == swath)
            expected.push_back(&r);
    std::vector<bool> used(expected.size(), false);

    // a record may come from the current closing group or a later one
    size_t group_start = 0;
    size_t taken = 0;
    std::string problem;
    for (const auto& got : received) {
        if (got[4] != 1 || le16(&got[6]) != swath)
            continue;
        size_t found = expected.size();
        for (size_t j = group_start; j < expected.size() && found == expected.size(); ++j)
            if (!used[j] && comparable(expected[j]->bytes) == comparable(got))
                found = j;
        if (found == expected.size()) {
            problem = format("record %u is not a later model record of swath %d: %s", le32(got.data()), swath,
                             record_hex(got).c_str());
            break;
        }
        used[found] = true;
        ++taken;
        group_start = found;
        while (group_start > 0 && expected[group_start - 1]->group == expected[found]->group)
            --group_start;
    }
    size_t left_out = expected.size() - taken;
    size_t first_left = 0;
    while (first_left < expected.size() && used[first_left])
        ++first_left;
    std::string summary = format("%zu of %zu model records of swath %d arrived in order", taken, expected.size(),
                                 swath);
    if (left_out && first_left < expected.size())
        summary += format(", %zu left out from model record %u on", left_out, le32(expected[first_left]->bytes.data()));
    return {problem.empty() && taken > 0, problem.empty() ? summary : problem};
}

Verdict compare_near(const d2d::Expected& model, const std::vector<tbm::Record>& received, int swath)
{
    struct Box {
        int64_t first_row, last_row;
        int first_column, last_column;
    };
    auto box = [](const std::array<uint8_t, 32>& r) {
        int64_t first = int64_t(le32(&r[8])) - le16(&r[22]);
        return Box{first, first + le16(&r[24]) - 1, le16(&r[18]), le16(&r[20])};
    };
    std::vector<Box> expected;
    for (const auto& r : model.records)
        if (r.bytes[4] == 1 && le16(&r.bytes[6]) == swath)
            expected.push_back(box(r.bytes));

    // a record cut short by suppressed rows still overlaps its model record
    const int margin = 2;
    size_t checked = 0, stray = 0;
    std::string first;
    for (const auto& got : received) {
        if (got[4] != 1 || le16(&got[6]) != swath)
            continue;
        ++checked;
        Box b = box(got);
        bool near = false;
        for (const auto& m : expected)
            near = near || (b.first_row <= m.last_row + margin && m.first_row <= b.last_row + margin &&
                            b.first_column <= m.last_column + margin && m.first_column <= b.last_column + margin);
        if (!near && !stray++)
            first = format("record %u at line %u columns %u to %u lies on no model defect: %s", le32(got.data()),
                           le32(&got[8]), le16(&got[18]), le16(&got[20]), record_hex(got).c_str());
    }
    return {stray == 0, stray ? format("%zu of %zu records, first %s", stray, checked, first.c_str())
                              : format("%zu records of swath %d, %zu in the model", checked, swath, expected.size())};
}

Verdict compare_numbers(const std::vector<tbm::Record>& received)
{
    for (size_t i = 0; i < received.size(); ++i)
        if (le32(received[i].data()) != uint32_t(i))
            return {false, format("record %zu carries number %u", i, le32(received[i].data()))};
    return {!received.empty(), format("%zu records", received.size())};
}

Verdict compare_crop_counts(const CropCounts& engine, const CropCounts& model)
{
    std::string detail = format("engine %llu captured and %llu dropped, model %llu granted and %llu dropped by the "
                                "allowance",
                                (unsigned long long)engine.captured, (unsigned long long)engine.dropped,
                                (unsigned long long)model.captured, (unsigned long long)model.dropped);
    if (engine.captured < model.captured && engine.dropped > model.dropped)
        detail += format(", %llu granted crops dropped at capture",
                         (unsigned long long)std::min(model.captured - engine.captured, engine.dropped - model.dropped));
    return {engine.captured == model.captured && engine.dropped == model.dropped, detail};
}

bool in_model(const d2d::Expected& model, const tbm::Record& record)
{
    for (const auto& r : model.records)
        if (comparable(r.bytes) == comparable(record))
            return true;
    return false;
}

}  // namespace bench
