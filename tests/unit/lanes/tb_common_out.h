// Record and crop collection for the lane testbenches

#pragma once

#include "tb_lanes.h"

struct OutputCheck {
    std::vector<Words> records;
    std::map<uint32_t, Words> crops;
    Words rec_cur, crop_cur;
    long crop_order_errors = 0;

    void record_beat(uint32_t data, bool last) {
        rec_cur.push_back(data);
        if (last) {
            if (rec_cur.size() != 8) fail("record of %zu beats", rec_cur.size());
            records.push_back(rec_cur);
            rec_cur.clear();
        }
    }

    void crop_beat(uint32_t data, bool last) {
        crop_cur.push_back(data);
        if (last) {
            if (crop_cur.size() != 131) fail("crop of %zu beats", crop_cur.size());
            else if (crops.count(crop_cur[0])) fail("crop for record %u twice", crop_cur[0]);
            else crops[crop_cur[0]] = crop_cur;
            crop_cur.clear();
        }
    }

    // Records must match in order, except the crop-drop count of swath records, which also
    // counts drops at the crop queue and is checked against the drop counter. Crops are
    // matched by record number, and every expected crop must arrive.
    // The expected drop counts come from COUNT lines and must be matched exactly.
    static bool expected_count(const std::vector<Item>& expected, const std::string& name, uint32_t& value) {
        for (auto& e : expected)
            if (e.tag == "COUNT" && e.tokens.size() == 2 && e.tokens[0] == name) {
                value = hex32(e.tokens[1]);
                return true;
            }
        return false;
    }

    void check_run_drops(const std::vector<Item>& expected, uint32_t counted) {
        uint32_t want = 0;
        if (!expected_count(expected, "run_drops", want)) {
            fail("no expected run_drops count");
            return;
        }
        std::printf("  runs dropped past the row limit: %u counted, %u expected\n", counted, want);
        if (counted != want) fail("%u runs counted as dropped, want %u", counted, want);
    }

    void check_crops_made(const std::vector<Item>& expected, uint32_t counted) {
        uint32_t want = 0;
        if (!expected_count(expected, "crops_made", want)) {
            fail("no expected crops_made count");
            return;
        }
        std::printf("  crops made by the extraction: %u counted, %u expected\n", counted, want);
        if (counted != want) fail("%u crops counted as made, want %u", counted, want);
    }

    void compare(const std::vector<Item>& expected, uint32_t drops) {
        std::vector<Words> want_rec;
        std::map<uint32_t, Words> want_crop;
        for (auto& e : expected) {
            if (e.tag == "REC") want_rec.push_back(tokens32(e, 0, 8));
            else if (e.tag == "CROP") {
                Words w = tokens32(e, 0, 131);
                want_crop[w[0]] = w;
            }
        }
        uint32_t want_drops = 0;
        if (!expected_count(expected, "crop_drops", want_drops)) fail("no expected crop_drops count");
        std::printf("  crops dropped by the extraction: %u counted, %u expected\n", drops, want_drops);
        if (drops != want_drops) fail("%u crops counted as dropped, want %u", drops, want_drops);
        std::printf("  records: %zu seen, %zu expected\n", records.size(), want_rec.size());
        std::printf("  crops:   %zu seen, %zu expected\n", crops.size(), want_crop.size());
        if (records.size() != want_rec.size()) fail("record count %zu, want %zu", records.size(), want_rec.size());
        uint32_t reported = 0;
        for (size_t i = 0; i < records.size() && i < want_rec.size(); i++) {
            Words got = records[i];
            if ((got[1] & 0xFF) == 2) {
                reported += got[7] & 0xFFFF;
                got[7] &= 0xFFFF0000;
            }
            if (got != want_rec[i])
                fail("record %zu\n  got  %s\n  want %s", i, words_str(records[i]).c_str(),
                     words_str(want_rec[i]).c_str());
        }
        if (reported > drops) fail("swath records report %u dropped crops, counter says %u", reported, drops);
        size_t missing = 0;
        for (auto& kv : want_crop) {
            auto it = crops.find(kv.first);
            if (it == crops.end()) {
                missing++;
                continue;
            }
            if (it->second != kv.second) {
                size_t k = 0;
                while (k < 131 && it->second[k] == kv.second[k]) k++;
                fail("crop for record %u differs at beat %zu: %08x want %08x", kv.first, k, it->second[k],
                     kv.second[k]);
            }
        }
        for (auto& kv : crops)
            if (!want_crop.count(kv.first)) fail("unexpected crop for record %u", kv.first);
        if (missing) fail("%zu expected crops missing", missing);
    }
};
