// ============================================================================
// activity_count.cpp
// Toggle and high-time counters of sampled nets
// ============================================================================

#include "verilated.h"

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

namespace {

struct Word {
    uint64_t settled = 0;
    uint64_t latest = 0;
    uint64_t time = 0;
    bool seen = false;
    double since[64] = {};
    double high[64] = {};
    uint64_t toggles[64] = {};
};

std::vector<std::vector<Word>> blocks;

std::string plusarg(const char* name) {
    const std::string prefix = std::string(name) + "=";
    const std::string found = Verilated::commandArgsPlusMatch(prefix.c_str());
    return found.empty() ? found : found.substr(prefix.size() + 1);
}

double window_from() {
    static const double from = plusarg("activity_from_ns").empty() ? 0.0 : std::atof(plusarg("activity_from_ns").c_str());
    return from;
}

double window_to() {
    static const double to = plusarg("activity_to_ns").empty() ? INFINITY : std::atof(plusarg("activity_to_ns").c_str());
    return to;
}

double nanoseconds(uint64_t time) {
    static const double per_ns = std::pow(10.0, -9 - Verilated::threadContextp()->timeprecision());
    return time / per_ns;
}

double clipped(double time) {
    return std::min(std::max(time, window_from()), window_to());
}

// A value counts once time has moved on, so that steps within one instant
// make no transition.
void settle(Word& word) {
    const double time = nanoseconds(word.time);
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        if (time > window_from() && time <= window_to()) word.toggles[bit]++;
        if (word.settled >> bit & 1) word.high[bit] += clipped(time) - clipped(word.since[bit]);
        word.since[bit] = time;
    }
    word.settled = word.latest;
}

}  // namespace

extern "C" void activity_sample(int block, int index, unsigned long long value) {
    if (block >= static_cast<int>(blocks.size())) blocks.resize(block + 1);
    std::vector<Word>& words = blocks[block];
    if (index >= static_cast<int>(words.size())) words.resize(index + 1);
    Word& word = words[index];
    const uint64_t now = Verilated::threadContextp()->time();
    if (!word.seen) {
        word.seen = true;
        word.settled = word.latest = value;
        word.time = now;
        return;
    }
    if (value == word.latest) return;
    if (now != word.time) settle(word);
    word.latest = value;
    word.time = now;
}

// Rows of block, word, bit, toggles and high time in ns, after a first
// row with the window's start and end in ns.
extern "C" void activity_finish() {
    const std::string path = plusarg("activity_file");
    if (path.empty()) return;
    const double end = std::min(nanoseconds(Verilated::threadContextp()->time()), window_to());
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) return;
    std::fprintf(file, "window %.6f %.6f\n", window_from(), end);
    for (size_t block = 0; block < blocks.size(); ++block) {
        for (size_t index = 0; index < blocks[block].size(); ++index) {
            Word& word = blocks[block][index];
            if (!word.seen) continue;
            if (word.latest != word.settled) settle(word);
            for (int bit = 0; bit < 64; ++bit) {
                double high = word.high[bit];
                if (word.settled >> bit & 1) high += clipped(end) - clipped(word.since[bit]);
                std::fprintf(file, "%zu %zu %d %llu %.6f\n", block, index, bit,
                             static_cast<unsigned long long>(word.toggles[bit]), high);
            }
        }
    }
    std::fclose(file);
}
