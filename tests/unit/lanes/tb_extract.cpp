// Extraction testbench

#include <deque>

#include "Vextract.h"
#include "Vextract___024root.h"
#include "tb_common_out.h"
#include "verilated.h"

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        std::printf("usage: %s case.in case.exp [seed] [paced]\n", argv[0]);
        return 2;
    }

    // Paced, the rows come at the line rate, 512 beats and 51 idle clocks, and the
    // extraction may fall behind that schedule by at most three line times, which the
    // line banks absorb.
    const bool paced = argc > 4 && std::string(argv[4]) == "paced";
    const long line_time = 563;
    long lag = 0;
    Rng rng(argc > 3 ? std::atoi(argv[3]) : 1);
    auto input = read_items(argv[1]);
    auto expected = read_items(argv[2]);
    std::printf("extract: %zu rows\n", input.size());
    auto* top = new Vextract;

    // row index of each test line, to place a crop's top row
    std::map<uint32_t, uint16_t> row_of_line;
    for (auto& it : input) {
        Words info = hex_words(it.tokens[0], 5);
        row_of_line[(info[0] >> 14) | (info[1] << 18)] = static_cast<uint16_t>((info[4] >> 2) & 0xFFFF);
    }

    top->clk = 0;
    top->rst = 1;
    top->in_valid = 0;
    top->rec_ready = 0;
    top->crop_ready = 0;
    top->crop_drop_in = 0;
    top->log_overflow_in = 0;
    top->next_index = 0;
    top->eval();
    for (int i = 0; i < 4; i++) {
        top->clk = 1; top->eval();
        top->clk = 0; top->eval();
    }
    top->rst = 0;

    OutputCheck out;
    size_t row = 0;
    int beat = 0;
    int gap = paced ? static_cast<int>(line_time - 512) : 6;
    bool gated = false;
    long cycle = 0, quiet = 0, hold_cycles = 0, gate_waits = 0;

    // The labeller's lag is the number of rows that the registration has finished and the
    // labeller has not, which the line gate holds to 9, and the clocks from the last beat
    // of a row to the labeller finishing it.
    std::map<uint16_t, long> fed_at;
    uint16_t last_fed = 0, done_seen = 0xFFFF, done_then = 0xFFFF;
    int lag_rows = 0;
    long lag_clocks = 0;
    uint16_t lag_row = 0;

    // A granted crop must start before the registration finishes the row 30 below its top.
    // Crops leave in grant order, so each grant waits in a queue, with the labeller's lag
    // at the time, for the crop's first beat.
    struct Grant {
        long cycle;
        int lag;
    };
    std::deque<Grant> grants;
    Grant started{0, 0};
    bool timed = false;
    long crop_start = 0, margin = 1L << 40, tight_wait = 0;
    uint32_t crop_number = 0, tight_number = 0;
    int tight_lag = 0;
    uint16_t crop_fed = 0;
    size_t crop_beats = 0;

    // allow about 2,000 clocks a row
    const long cycle_limit = 2000000 + 2000 * static_cast<long>(input.size());
    while (cycle < cycle_limit) {
        cycle++;
        top->clk = 0;
        bool drive = false;
        if (row < input.size()) {
            const Item& it = input[row];
            Words info = hex_words(it.tokens[0], 5);
            uint32_t index = (info[4] >> 2) & 0xFFFF;
            if (beat == 0 && !gated) {
                top->next_index = static_cast<uint16_t>(index);
            }
            if (gap > 0) {
                gap--;
            } else if (beat == 0 && !gated) {
                top->eval();
                if (top->line_gate) {
                    gated = true;
                    if (paced) lag = std::max(lag, cycle - static_cast<long>(row) * line_time);
                } else {
                    gate_waits++;
                }
            } else if (top->hold) {
                hold_cycles++;
            } else if (paced || rng.chance(85)) {
                drive = true;
                set_wide(top->in_info, info);
                top->in_first = beat == 0;
                top->in_last = beat == 511;
                // a Q line holds only the row information of a row without defects
                if (it.tag == "Q") {
                    top->in_defect = 0;
                    top->in_suppressed = 0;
                    top->in_bright = 0;
                    top->in_strength = 0;
                    top->in_n = 0;
                    top->in_t = 0;
                    top->in_rl = 0;
                } else {
                    top->in_defect = hex32(it.tokens[1 + beat]);
                    top->in_suppressed = hex32(it.tokens[513 + beat]);
                    top->in_bright = hex32(it.tokens[1025 + beat]);
                    uint64_t s = 0, n = 0;
                    for (int j = 0; j < 4; j++) {
                        s |= static_cast<uint64_t>(hex32(it.tokens[1537 + 4 * beat + j])) << (12 * j);
                        n |= static_cast<uint64_t>(hex32(it.tokens[3585 + 4 * beat + j])) << (12 * j);
                    }
                    top->in_strength = s;
                    top->in_n = n;
                    top->in_t = hex32(it.tokens[5633 + beat]);
                    top->in_rl = hex32(it.tokens[6145 + beat]);
                }
            }
        }
        top->in_valid = drive;
        top->rec_ready = rng.chance(70);
        top->crop_ready = rng.chance(70);
        top->eval();

        bool busy = drive;
        if (top->rec_valid && top->rec_ready) {
            out.record_beat(top->rec_data, top->rec_last);
            busy = true;
        }
        if (top->crop_valid && top->crop_ready) {
            if (crop_beats == 0) {
                crop_start = cycle;
                crop_number = top->crop_data;
                crop_fed = last_fed;
                timed = !grants.empty();
                if (timed) {
                    started = grants.front();
                    grants.pop_front();
                }
            } else if (crop_beats == 1 && timed && fed_at.count(crop_fed)) {
                auto found = row_of_line.find(top->crop_data);
                if (found != row_of_line.end()) {
                    uint16_t bound = static_cast<uint16_t>(found->second + 30);
                    long left = static_cast<int16_t>(bound - crop_fed) * line_time - (crop_start - fed_at[crop_fed]);
                    if (left < margin) {
                        margin = left;
                        tight_number = crop_number;
                        tight_wait = crop_start - started.cycle;
                        tight_lag = started.lag;
                    }
                }
            }
            crop_beats = top->crop_last ? 0 : crop_beats + 1;
            out.crop_beat(top->crop_data, top->crop_last);
            busy = true;
        }
        // The grant flag is a clock behind the labeller's decision, so it pairs with the row
        // that the labeller had finished a clock earlier.
        if (top->crop_granted) grants.push_back({cycle, row > 0 ? static_cast<int16_t>(last_fed - done_then) : 0});
        if (top->crop_withdrawn && !grants.empty()) grants.pop_front();

        top->clk = 1;
        top->eval();
        if (drive && ++beat == 512) {
            beat = 0;
            last_fed = static_cast<uint16_t>((hex_words(input[row].tokens[0], 5)[4] >> 2) & 0xFFFF);
            fed_at[last_fed] = cycle;
            row++;
            gated = false;
            gap = paced ? static_cast<int>(line_time - 512) : 4 + static_cast<int>(rng.next() % 6);
            if (row % (input.size() > 1000 ? 5000 : 10) == 0) std::printf("  row %zu in at cycle %ld, %zu records out\n", row, cycle, out.records.size());
        }

        // follow the labeller's last finished row
        uint16_t done = top->rootp->extract__DOT__label__DOT__done_row;
        done_then = done_seen;
        if (done != done_seen) {
            done_seen = done;
            auto found = fed_at.find(done);
            if (found != fed_at.end() && cycle - found->second > lag_clocks) {
                lag_clocks = cycle - found->second;
                lag_row = done;
            }
        }
        if (row > 0) lag_rows = std::max(lag_rows, static_cast<int>(static_cast<int16_t>(last_fed - done)));

        if (row >= input.size()) {
            quiet = busy ? 0 : quiet + 1;
            if (quiet > 20000) break;
        }
    }
    std::printf("  %ld cycles, %ld waiting for the line gate, %ld held\n", cycle, gate_waits, hold_cycles);
    if (paced) {
        std::printf("  paced at %ld clocks a row, largest lag %ld clocks\n", line_time, lag);
        std::printf("  labeller behind by up to %d rows (9 allowed) and %ld clocks, %.2f row times (row %u)\n",
                    lag_rows, lag_clocks, double(lag_clocks) / line_time, lag_row);
        if (margin < (1L << 40))
            std::printf("  tightest crop: record %u, granted with the labeller %d row%s behind, started %.2f row "
                        "times later and %.2f before the registration finishes the row 30 below its top\n",
                        tight_number, tight_lag, tight_lag == 1 ? "" : "s", double(tight_wait) / line_time,
                        double(margin) / line_time);
        if (hold_cycles) fail("the run queue held the input for %ld cycles", hold_cycles);
        if (lag > 3 * line_time) fail("the extraction fell %ld clocks behind the line rate", lag);
    }
    if (row < input.size()) fail("only %zu of %zu rows taken", row, input.size());
    out.compare(expected, top->counters[5]);
    out.check_crops_made(expected, top->counters[4]);
    out.check_run_drops(expected, top->counters[6]);
    top->final();
    delete top;
    return finish("extract");
}
