// Self-test of the record and crop comparison
#include <cstdio>
#include <exception>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

#include "compare.hpp"

namespace {

int passed = 0;
int failed = 0;

void expect(const std::string& name, const bench::Verdict& verdict, bool want)
{
    bool good = verdict.passed == want;
    (good ? passed : failed)++;
    std::printf("checker: %s %s: the check %s (%s)\n", good ? "PASS" : "FAIL", name.c_str(),
                verdict.passed ? "passes" : "fails", verdict.detail.substr(0, 160).c_str());
}

// what a perfect engine would send: the model's records and crops
struct Received {
    std::vector<tbm::Record> records;
    std::vector<tbm::Crop> crops;
};

Received perfect(const d2d::Expected& e)
{
    Received r;
    for (const auto& record : e.records)
        r.records.push_back(record.bytes);
    for (const auto& c : e.crops) {
        tbm::Crop crop;
        crop.record_number = c.record;
        crop.top_line = c.top_line;
        crop.left_column = c.left;
        crop.test = c.test;
        crop.reference = c.reference;
        r.crops.push_back(crop);
    }
    return r;
}

void set32(tbm::Record& r, uint32_t value)
{
    for (int i = 0; i < 4; ++i)
        r[size_t(i)] = uint8_t(value >> (8 * i));
}

// reverse each closing group of two or more, renumbering records and crops
Received reorder(const d2d::Expected& e, int& groups)
{
    Received r = perfect(e);
    groups = 0;
    size_t g = 0;
    while (g < e.records.size()) {
        size_t end = g + 1;
        while (end < e.records.size() && e.records[end].group == e.records[g].group)
            ++end;
        if (end - g > 1) {
            ++groups;
            std::vector<std::pair<uint32_t, uint32_t>> renumber;
            for (size_t k = g; k < end; ++k) {
                size_t from = g + (end - 1 - k);
                r.records[k] = e.records[from].bytes;
                set32(r.records[k], uint32_t(k));
                renumber.emplace_back(uint32_t(from), uint32_t(k));
            }
            for (auto& crop : r.crops)
                for (const auto& [from, to] : renumber)
                    if (crop.record_number == bench::le32(e.records[from].bytes.data()) && from != to) {
                        crop.record_number = to;
                        break;
                    }
        }
        g = end;
    }
    return r;
}

}  // namespace

int main(int argc, char** argv)
{
    if (argc != 3 || std::string(argv[2]).find('=') == std::string::npos) {
        std::printf("usage: checker_test SCENARIO_FILE KEY=VALUE\n0 passed, 1 failed\n");
        return 1;
    }
    std::string wrong = argv[2];
    std::string wrong_key = wrong.substr(0, wrong.find('='));
    std::string wrong_value = wrong.substr(wrong.find('=') + 1);
    try {
        std::map<std::string, std::string> bench_keys;
        d2d::ScenarioConfig config = bench::read_case(argv[1], bench_keys);
        config.keep_words = false;
        d2d::Model model(config);
        model.run();
        d2d::ScenarioConfig other_config = config;
        d2d::apply_setting(other_config, wrong_key, wrong_value);
        d2d::Model other(other_config);
        other.run();
        const d2d::Expected& e = model.expected();
        std::printf("checker: %zu records and %zu crops, %zu records with %s\n", e.records.size(), e.crops.size(),
                    other.expected().records.size(), wrong.c_str());

        // the model's own results pass
        Received same = perfect(e);
        bench::Comparison c = bench::compare_results(e, same.records, same.crops, 0, 0xFFFF, true, 0, 0);
        expect("the model's own records", c.records, true);
        expect("the model's own crops", c.crops, true);
        expect("no crop missing", c.dropped, true);
        expect("no granted crop missing", c.queue, true);

        // a closing group in another order passes
        int groups = 0;
        Received reordered = reorder(e, groups);
        c = bench::compare_results(e, reordered.records, reordered.crops, 0, 0xFFFF, true);
        std::printf("checker: %d closing groups of two or more reversed\n", groups);
        expect("records of a closing group in another order", c.records, true);
        expect("crops of a reordered group", c.crops, true);

        // results made with another threshold fail
        Received other_results = perfect(other.expected());
        c = bench::compare_results(e, other_results.records, other_results.crops, 0, 0xFFFF, true);
        expect("records made with " + wrong, c.records, false);

        // one field, one crop pixel, one crop lost without its count
        Received changed = perfect(e);
        size_t defect = 0;
        while (defect < changed.records.size() && changed.records[defect][4] != 1)
            ++defect;
        if (defect < changed.records.size())
            changed.records[defect][16] ^= 1;
        c = bench::compare_results(e, changed.records, changed.crops, 0, 0xFFFF, true);
        expect("a peak column off by one", c.records, false);

        Received pixel = perfect(e);
        if (!pixel.crops.empty())
            pixel.crops.front().reference[37] ^= 0x10;
        c = bench::compare_results(e, pixel.records, pixel.crops, 0, 0xFFFF, true);
        expect("a reference pixel of one crop", c.crops, false);

        Received lost = perfect(e);
        if (!lost.crops.empty())
            lost.crops.erase(lost.crops.begin());
        c = bench::compare_results(e, lost.records, lost.crops, 0, 0xFFFF, true);
        expect("a crop lost and not counted", c.dropped, false);

        // a granted crop missing and counted in its swath record passes only
        // when the crop queue dropped it
        if (e.crops.empty())
            throw std::runtime_error("no crop in the scenario");
        Received queued = perfect(e);
        uint32_t missing_number = queued.crops.front().record_number;
        queued.crops.erase(queued.crops.begin());
        int missing_swath = -1;
        for (const auto& r : queued.records)
            if (r[4] == 1 && bench::le32(r.data()) == missing_number)
                missing_swath = bench::le16(&r[6]);
        for (auto& r : queued.records)
            if (r[4] == 2 && bench::le16(&r[6]) == missing_swath)
                r[28] = uint8_t(r[28] + 1);
        c = bench::compare_results(e, queued.records, queued.crops, 0, 0xFFFF, true, 0, 1);
        expect("a granted crop dropped at the crop queue, counted", c.dropped, true);
        expect("a granted crop dropped at the crop queue, in its count", c.queue, true);
        c = bench::compare_results(e, queued.records, queued.crops, 0, 0xFFFF, true, 0, 0);
        expect("a granted crop dropped at capture, counted", c.dropped, true);
        expect("a granted crop dropped at capture, not in the crop queue's count", c.queue, false);

        // The allowance's crop of a closing group granted to another record
        // of the group passes, and a crop more than the group's fails. The
        // model's crop of the group's second record is made a spare one.
        size_t first = 0, second = 0;
        auto has_crop = [&e](uint32_t number) {
            for (const auto& crop : e.crops)
                if (crop.record == number)
                    return true;
            return false;
        };
        for (size_t k = 0; k + 1 < e.records.size() && !second; ++k) {
            const auto& a = e.records[k];
            const auto& b = e.records[k + 1];
            if (a.group == b.group && a.bytes[4] == 1 && b.bytes[4] == 1 && has_crop(bench::le32(a.bytes.data())) &&
                has_crop(bench::le32(b.bytes.data()))) {
                first = k;
                second = k + 1;
            }
        }
        if (!second)
            throw std::runtime_error("no closing group of two records with crops in the scenario");
        uint32_t first_number = bench::le32(e.records[first].bytes.data());
        uint32_t second_number = bench::le32(e.records[second].bytes.data());
        d2d::Expected spare = e;
        for (size_t k = 0; k < spare.crops.size(); ++k)
            if (spare.crops[k].record == second_number) {
                spare.spare_crops.push_back(spare.crops[k]);
                spare.crops.erase(spare.crops.begin() + long(k));
                break;
            }
        Received regranted = perfect(e);
        for (size_t k = 0; k < regranted.crops.size(); ++k)
            if (regranted.crops[k].record_number == first_number) {
                regranted.crops.erase(regranted.crops.begin() + long(k));
                break;
            }
        for (auto& r : regranted.records)
            if (r[4] == 2 && bench::le16(&r[6]) == bench::le16(&e.records[first].bytes[6]))
                r[28] = uint8_t(r[28] + 1);
        c = bench::compare_results(spare, regranted.records, regranted.crops, 0, 0xFFFF, true, 0, 0);
        expect("a crop granted to another record of its closing group", c.crops, true);
        expect("the record left without it counted", c.dropped, true);
        expect("the record left without it missing no granted crop", c.queue, true);
        Received both = perfect(e);
        c = bench::compare_results(spare, both.records, both.crops, 0, 0xFFFF, true);
        expect("a closing group with a crop more than the model grants", c.crops, false);

        Received short_run = perfect(e);
        if (!short_run.records.empty())
            short_run.records.pop_back();
        c = bench::compare_results(e, short_run.records, short_run.crops, 0, 0xFFFF, true);
        expect("the last record missing", c.records, false);

        // records of swath 0 with some left out pass, invented or reordered ones fail
        std::vector<tbm::Record> swath;
        for (const auto& r : e.records)
            if (r.bytes[4] == 1 && bench::le16(&r.bytes[6]) == 0)
                swath.push_back(r.bytes);
        expect("the model's own records of swath 0, kept", bench::compare_kept(e, swath, 0), true);
        std::vector<tbm::Record> thinned;
        for (size_t i = 0; i < swath.size(); ++i)
            if (i % 3 != 1)
                thinned.push_back(swath[i]);
        for (size_t i = 0; i < thinned.size(); ++i)
            set32(thinned[i], uint32_t(i));
        expect("every third record of swath 0 left out", bench::compare_kept(e, thinned, 0), true);
        std::vector<tbm::Record> swapped = swath;
        size_t later = 1;
        while (later < swapped.size() && bench::compare_kept(e, {swath[later], swath[0]}, 0).passed)
            ++later;
        if (later < swapped.size())
            std::swap(swapped[0], swapped[later]);
        expect("two records of different closing groups swapped", bench::compare_kept(e, swapped, 0), false);
        std::vector<tbm::Record> invented = swath;
        if (!invented.empty())
            invented.back()[28] ^= 1;
        expect("a record with another peak strength", bench::compare_kept(e, invented, 0), false);

        // records on the model's defects pass, one moved off them fails
        expect("the model's own records of swath 0, near", bench::compare_near(e, swath, 0), true);
        std::vector<tbm::Record> moved = swath;
        if (!moved.empty()) {
            uint16_t column = uint16_t((bench::le16(&moved[0][18]) + 1024) % 2000);
            for (int at : {16, 18, 20}) {
                moved[0][size_t(at)] = uint8_t(column);
                moved[0][size_t(at + 1)] = uint8_t(column >> 8);
            }
        }
        expect("a record moved 1,024 columns", bench::compare_near(e, moved, 0), false);

        // numbering from 0 without a gap
        expect("the model's own numbering", bench::compare_numbers(same.records), true);
        std::vector<tbm::Record> gap = same.records;
        if (gap.size() > 2)
            gap.erase(gap.begin() + 1);
        expect("a record missing in the middle", bench::compare_numbers(gap), false);

        // crops captured and dropped at the extraction
        expect("the model's own crop counts", bench::compare_crop_counts({191, 0}, {191, 0}), true);
        expect("crops dropped at capture and counted", bench::compare_crop_counts({181, 10}, {191, 0}), false);
        expect("a crop lost and not counted", bench::compare_crop_counts({190, 0}, {191, 0}), false);
        expect("a crop captured that the allowance drops", bench::compare_crop_counts({192, 60}, {191, 61}), false);
        expect("a crop counted twice", bench::compare_crop_counts({181, 11}, {191, 0}), false);
    } catch (const std::exception& error) {
        std::printf("checker: %s\n", error.what());
        ++failed;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
