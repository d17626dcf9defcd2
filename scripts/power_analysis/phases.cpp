// Toggle count and high time of every probed net, kept apart for each phase of the frame
#include "verilated.h"
#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

namespace {

constexpr int phases = 4;
const char* const phase_names[phases] = {"idle", "intake", "sweep", "merge"};

struct Word {
    uint64_t settled = 0;
    uint64_t latest = 0;
    uint64_t time = 0;
    bool seen = false;
    uint64_t since[64] = {};
};

std::vector<Word> words;
std::vector<uint64_t> toggles[phases];
std::vector<uint64_t> high[phases];
uint64_t duration[phases] = {};
uint64_t phase_start = 0;
int phase = 0;

uint64_t now() { return Verilated::threadContextp()->time(); }

void grow(size_t index) {
    if (index < words.size()) return;
    words.resize(index + 1);
    for (int p = 0; p < phases; p++) {
        toggles[p].resize(words.size() * 64);
        high[p].resize(words.size() * 64);
    }
}

// A word's value counts once time has moved past it, so that the passes
// of one time step make no transitions. Values at time zero are the
// starting state and count none.
void commit(size_t index) {
    Word& word = words[index];
    const uint64_t changed = word.settled ^ word.latest;
    for (uint64_t bits = changed; bits; bits &= bits - 1) {
        const int bit = __builtin_ctzll(bits);
        const size_t net = index * 64 + bit;
        if (word.time > 0) toggles[phase][net]++;
        if (word.settled >> bit & 1) high[phase][net] += word.time - word.since[bit];
        word.since[bit] = word.time;
    }
    word.settled = word.latest;
}

// Everything before the mark goes to the phase that ends there
void close_phase(uint64_t time) {
    for (size_t index = 0; index < words.size(); index++) {
        Word& word = words[index];
        if (word.seen && word.time < time) commit(index);
        for (uint64_t bits = word.settled; bits; bits &= bits - 1) {
            const int bit = __builtin_ctzll(bits);
            high[phase][index * 64 + bit] += time - word.since[bit];
            word.since[bit] = time;
        }
    }
    duration[phase] += time - phase_start;
    phase_start = time;
}

std::string plusarg(const char* name) {
    const std::string match = Verilated::commandArgsPlusMatch(name);
    return match.empty() ? match : match.substr(std::string(name).size() + 2);
}

}  // namespace

extern "C" void phases_sample(int index, unsigned long long value) {
    grow(index);
    Word& word = words[index];
    const uint64_t time = now();
    if (word.seen && time != word.time) commit(index);
    word.seen = true;
    word.latest = value;
    word.time = time;
}

extern "C" void phases_mark(int next) {
    close_phase(now());
    phase = next;
}

extern "C" void phases_finish() {
    close_phase(now());
    const std::string prefix = plusarg("phases_out");
    const double seconds_per_unit = std::pow(10.0, Verilated::threadContextp()->timeprecision());
    for (int p = 0; p < phases; p++) {
        const std::string path = prefix + "/" + phase_names[p] + ".activity";
        FILE* file = std::fopen(path.c_str(), "w");
        if (!file) {
            std::printf("POWER_PHASES FAIL: cannot write %s\n", path.c_str());
            continue;
        }
        std::fprintf(file, "%.6e\n", duration[p] * seconds_per_unit);
        for (size_t net = 0; net < toggles[p].size(); net++)
            std::fprintf(file, "%" PRIu64 " %.6e\n", toggles[p][net], high[p][net] * seconds_per_unit);
        std::fclose(file);
    }
    std::printf("PHASES duration_s idle %.6e intake %.6e sweep %.6e merge %.6e\n", duration[0] * seconds_per_unit,
                duration[1] * seconds_per_unit, duration[2] * seconds_per_unit, duration[3] * seconds_per_unit);
}
