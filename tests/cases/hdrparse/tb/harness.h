#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <string>
#include <vector>

// RANDOM
// Own generator, so a seed gives the same run with every C++ library
struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9e3779b97f4a7c15ull + 0x632be59bd9b4e019ull) {
    for (int i = 0; i < 4; i++) next();
  }
  uint64_t next() {
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 0x2545f4914f6cdd1dull;
  }
  uint32_t word() { return uint32_t(next() >> 32); }
  uint8_t byte() { return uint8_t(next() >> 56); }
  // uniform in [low, high]
  int range(int low, int high) { return low + int(next() % uint64_t(high - low + 1)); }
  bool chance(double probability) { return double(next() >> 11) * (1.0 / 9007199254740992.0) < probability; }
  template <typename T> const T &pick(const std::vector<T> &choices) { return choices[size_t(range(0, int(choices.size()) - 1))]; }
};

// LINE BEATS
struct Beat {
  uint64_t data = 0;
  uint8_t keep = 0xff;
  bool sop = false;
  bool eop = false;
  // testbench only, never driven
  bool first = false;      // first beat of a generated packet
  uint16_t gap_after = 0;  // idle cycles after the beat is taken
};

// ERRORS
struct Errors {
  int count = 0;
  int printed = 0;
  int limit = 30;
  uint64_t *time_ps = nullptr;
  void fail(const char *format, ...) __attribute__((format(printf, 2, 3))) {
    count++;
    if (printed >= limit) return;
    printed++;
    va_list args;
    va_start(args, format);
    std::fprintf(stdout, "ERROR t=%.3f ns: ", time_ps ? double(*time_ps) / 1000.0 : 0.0);
    std::vfprintf(stdout, format, args);
    std::fprintf(stdout, "\n");
    va_end(args);
    if (printed == limit) std::fprintf(stdout, "ERROR further errors not printed\n");
  }
};

extern Errors errors;

inline void note(const char *format, ...) __attribute__((format(printf, 1, 2)));
inline void note(const char *format, ...) {
  va_list args;
  va_start(args, format);
  std::fprintf(stdout, "tb: ");
  std::vfprintf(stdout, format, args);
  std::fprintf(stdout, "\n");
  va_end(args);
}
