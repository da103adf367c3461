// ---------------------------------------------------------------------------
// shell_tb.h   shared support of the shell unit testbenches
// ---------------------------------------------------------------------------
#ifndef SHELL_TB_H
#define SHELL_TB_H

#include <algorithm>
#include <cerrno>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace tbs {

// ===========================================================================
// Check counting and the closing line
// ===========================================================================

class Results {
public:
    bool check(bool condition, const char *format, ...)
    {
        if (condition) {
            passed_++;
            return true;
        }
        va_list args;
        va_start(args, format);
        report(format, args);
        va_end(args);
        return false;
    }

    void pass() { passed_++; }

    void fail(const char *format, ...)
    {
        va_list args;
        va_start(args, format);
        report(format, args);
        va_end(args);
    }

    void note(const char *format, ...)
    {
        va_list args;
        va_start(args, format);
        std::printf("  ");
        std::vprintf(format, args);
        std::printf("\n");
        std::fflush(stdout);
        va_end(args);
    }

    int failed() const { return failed_; }

    // A run that checked nothing has shown nothing, so it fails.
    int finish()
    {
        if (passed_ + failed_ == 0)
            fail("no check was made");
        std::printf("%d passed, %d failed\n", passed_, failed_);
        std::fflush(stdout);
        return failed_ ? 1 : 0;
    }

private:
    // Repeated failures of one kind are counted but printed only a few
    // times, so a broken unit does not bury the first differing record.
    void report(const char *format, va_list args)
    {
        failed_++;
        std::string key(format);
        int &seen = printed_[key];
        seen++;
        if (seen <= 5) {
            std::printf("FAIL: ");
            std::vprintf(format, args);
            std::printf("\n");
        } else if (seen == 6) {
            std::printf("FAIL: (further failures of this kind are counted only)\n");
        }
        std::fflush(stdout);
    }

    int                        passed_ = 0;
    int                        failed_ = 0;
    std::map<std::string, int> printed_;
};

// ===========================================================================
// Clock sources
// ===========================================================================
// Times are in picoseconds. A drifting clock moves its half period by a
// slow triangle in parts per million, so its phase against every other
// clock sweeps through all values during a run.

class Clock {
public:
    Clock() = default;
    Clock(double period_ps, double phase_ps, double drift_ppm = 0.0, double drift_cycle_ps = 1.0e9)
        : period_(period_ps), next_(phase_ps), drift_(drift_ppm), drift_cycle_(drift_cycle_ps)
    {
    }

    uint64_t next() const { return stopped_ ? UINT64_MAX : (uint64_t)std::llround(next_); }
    bool     level() const { return level_; }
    bool     stopped() const { return stopped_; }
    double   period() const { return period_; }

    // Returns the new level.
    bool toggle()
    {
        level_ = !level_;
        double position = std::fmod(next_, drift_cycle_) / drift_cycle_;
        double triangle = position < 0.5 ? 4.0 * position - 1.0 : 3.0 - 4.0 * position;
        next_ += 0.5 * period_ * (1.0 + drift_ * 1e-6 * triangle);
        if (level_)
            rises_++;
        return level_;
    }

    // A new period takes effect from the next edge.
    void set_period(double period_ps) { period_ = period_ps; }

    // A stopped clock holds its level low until it is started again.
    void stop() { stopped_ = true; }
    void start(uint64_t at_ps)
    {
        stopped_ = false;
        next_    = (double)at_ps;
    }

    uint64_t rises() const { return rises_; }

private:
    double   period_      = 10000.0;
    double   next_        = 0.0;
    double   drift_       = 0.0;
    double   drift_cycle_ = 1.0e9;
    bool     level_       = false;
    bool     stopped_     = false;
    uint64_t rises_       = 0;
};

// ===========================================================================
// Ethernet arithmetic
// ===========================================================================

inline uint32_t crc32(const uint8_t *data, size_t length)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int b = 0; b < 8; b++)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

// One's-complement sum of 16-bit big-endian words
inline uint16_t ip_checksum(const uint8_t *data, size_t length)
{
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += (uint32_t)(data[i] << 8 | data[i + 1]);
    if (length & 1)
        sum += (uint32_t)data[length - 1] << 8;
    while (sum >> 16)
        sum = (sum & 0xFFFFu) + (sum >> 16);
    return (uint16_t)~sum;
}

inline uint32_t be32(const uint8_t *p) { return (uint32_t)p[0] << 24 | p[1] << 16 | p[2] << 8 | p[3]; }
inline uint16_t be16(const uint8_t *p) { return (uint16_t)(p[0] << 8 | p[1]); }

// ===========================================================================
// Case files
// ===========================================================================
// Lines hold whitespace-separated words; '#' starts a comment.

struct CaseLine {
    int                      number = 0;
    std::vector<std::string> words;
};

inline bool read_case_file(const std::string &path, std::vector<CaseLine> &lines, Results &results)
{
    std::ifstream file(path);
    if (!file) {
        results.fail("cannot open case file %s", path.c_str());
        return false;
    }
    std::string text;
    int         number = 0;
    while (std::getline(file, text)) {
        number++;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream stream(text);
        CaseLine           line;
        line.number = number;
        std::string word;
        while (stream >> word)
            line.words.push_back(word);
        if (!line.words.empty())
            lines.push_back(line);
    }
    return true;
}

inline bool parse_number(const std::string &text, uint64_t &value)
{
    char *end = nullptr;
    errno     = 0;
    value     = std::strtoull(text.c_str(), &end, 0);
    return errno == 0 && end && *end == '\0' && !text.empty();
}

inline std::string argument(int argc, char **argv, const char *name, const char *fallback = "")
{
    for (int i = 1; i + 1 < argc; i++)
        if (std::strcmp(argv[i], name) == 0)
            return argv[i + 1];
    return fallback;
}

} // namespace tbs

#endif
