// ---------------------------------------------------------------------------
// seg_tb.h   shared support of the segmenter testbenches
// ---------------------------------------------------------------------------
#ifndef SEG_TB_H
#define SEG_TB_H

#include <algorithm>
#include <deque>
#include <string>
#include <vector>

#include "core_tb.h"
#include "rtl_print.h"

extern "C" {
#include "segmenter.h"
}

// ===========================================================================
// RTL messages
// ===========================================================================

namespace seg {
inline int         rtl_errors = 0;
inline std::string rtl_first_error;
}

int seg_rtl_print(const char *format, ...)
{
    va_list args;
    va_start(args, format);
    va_list copy;
    va_copy(copy, args);
    int length = std::vsnprintf(nullptr, 0, format, copy);
    va_end(copy);
    std::string text(length > 0 ? (size_t)length : 0, '\0');
    if (length > 0)
        std::vsnprintf(&text[0], (size_t)length + 1, format, args);
    va_end(args);

    std::fputs(text.c_str(), stdout);
    if (text.find("ERROR") != std::string::npos || text.find("%Error") != std::string::npos) {
        if (seg::rtl_errors++ == 0)
            seg::rtl_first_error = text;
    }
    return length;
}

namespace seg {

using namespace tb;

// ===========================================================================
// Build geometry
// ===========================================================================
// The Makefile passes the same numbers to Verilator as parameters.

#ifndef TB_CHANNEL
#define TB_CHANNEL 0
#endif
#ifndef TB_SLOT_SHIFT
#define TB_SLOT_SHIFT 19
#endif
#ifndef TB_LABELS
#define TB_LABELS 0
#endif

const int CHANNEL_SHIFT = 22;
const int BURST_WORDS   = 16;

inline int slot_of(unsigned tag) { return (int)(tag & 15u); }

// burst address of the first burst of a slot
inline uint32_t slot_burst(int channel, int slot)
{
    return ((uint32_t)channel << (CHANNEL_SHIFT - 4)) | ((uint32_t)slot << (TB_SLOT_SHIFT - 4));
}

// ===========================================================================
// SDRAM contents
// ===========================================================================
// 8M words. Unwritten words hold a hash of their address, so a read of the
// wrong slot returns data that no frame holds.

class Memory {
public:
    Memory() : words_(1u << 23)
    {
        for (uint32_t a = 0; a < words_.size(); a++) {
            uint32_t h = a * 0x9E3779B1u;
            h ^= h >> 15;
            h *= 0x85EBCA77u;
            h ^= h >> 13;
            words_[a] = h;
        }
    }

    uint32_t word(uint32_t address) const { return words_[address & ((1u << 23) - 1)]; }

    void store(const Image &image, int channel, int slot)
    {
        uint32_t base = slot_burst(channel, slot) * BURST_WORDS;
        int      row  = image.width / 4;
        for (int y = 0; y < image.height; y++)
            for (int j = 0; j < row; j++) {
                const uint8_t *p = &image.pixels[(size_t)y * image.width + 4 * (size_t)j];
                words_[base + (uint32_t)(y * row + j)] =
                    (uint32_t)p[0] | (uint32_t)p[1] << 8 | (uint32_t)p[2] << 16 | (uint32_t)p[3] << 24;
            }
    }

private:
    std::vector<uint32_t> words_;
};

// ===========================================================================
// Ready pacing
// ===========================================================================
// Each clock either continues a hold-off run, starts one, or is ready with
// the given chance.

struct Pace {
    double ready    = 1.0;
    double hold     = 0.0;
    int    hold_max = 1;
};

class Pacer {
public:
    void set(const Pace &pace) { pace_ = pace; }

    bool next(std::mt19937 &random)
    {
        std::uniform_real_distribution<double> chance(0.0, 1.0);
        if (held_ > 0) {
            held_--;
            return false;
        }
        if (pace_.hold > 0 && chance(random) < pace_.hold) {
            held_ = std::uniform_int_distribution<int>(1, std::max(1, pace_.hold_max))(random) - 1;
            return false;
        }
        return pace_.ready >= 1.0 || chance(random) < pace_.ready;
    }

private:
    Pace pace_;
    int  held_ = 0;
};

// ===========================================================================
// SDRAM read port
// ===========================================================================
// Plays the shell's read port: 16-word bursts returned in request order
// after a random latency, with random idle clocks and long stalls. The port
// keeps its credit rule, accepting a request only while the words requested
// and not yet delivered leave room for one more burst in its 512-word FIFO,
// so it may push data at any clock and never holds any back for the user.

struct PortShape {
    double accept      = 0.75;
    int    latency_min = 4;
    int    latency_max = 40;
    double gap         = 0.15;
    double stall       = 0.0005;
    int    stall_max   = 300;
};

class ReadPort {
public:
    static const int FIFO_WORDS = 512;

    ReadPort(const Memory &memory, std::mt19937 &random) : memory_(memory), random_(random) {}

    void set(const PortShape &shape) { shape_ = shape; }

    // inputs of the coming clock
    void drive(uint64_t clock, bool &request_ready, bool &data_valid, uint32_t &data)
    {
        std::uniform_real_distribution<double> chance(0.0, 1.0);
        clock_ = clock;
        if (stall_left_ == 0 && shape_.stall > 0 && chance(random_) < shape_.stall)
            stall_left_ = std::uniform_int_distribution<int>(1, std::max(1, shape_.stall_max))(random_);
        bool stalled = stall_left_ > 0;
        if (stalled)
            stall_left_--;

        ready_ = !stalled && outstanding_ + BURST_WORDS <= FIFO_WORDS && chance(random_) < shape_.accept;
        request_ready = ready_;

        data_valid = false;
        data       = (uint32_t)random_();
        if (!stalled && !bursts_.empty() && clock >= bursts_.front().due && !(chance(random_) < shape_.gap)) {
            Burst &burst = bursts_.front();
            data_valid   = true;
            data         = memory_.word(burst.address * BURST_WORDS + (uint32_t)burst.delivered);
            outstanding_--;
            delivered_words_++;
            if (++burst.delivered == BURST_WORDS)
                bursts_.pop_front();
        }
    }

    // the request outputs as sampled before the clock edge
    void sample(bool request_valid, uint32_t address)
    {
        if (held_valid_ && (!request_valid || address != held_address_)) {
            if (hold_violations_++ == 0) {
                char text[160];
                std::snprintf(text, sizeof text,
                              "clock %" PRIu64 ": request 0x%05x withdrawn or changed to %s0x%05x before it was accepted",
                              clock_, held_address_, request_valid ? "" : "invalid ", address);
                first_hold_violation_ = text;
            }
        }
        held_valid_   = request_valid && !ready_;
        held_address_ = address;

        if (request_valid && ready_) {
            std::uniform_int_distribution<int> latency(shape_.latency_min, std::max(shape_.latency_min, shape_.latency_max));
            uint64_t due = clock_ + 1 + (uint64_t)latency(random_);
            if (!bursts_.empty() && bursts_.back().due > due)
                due = bursts_.back().due;
            bursts_.push_back(Burst{address, due, 0});
            outstanding_ += BURST_WORDS;
            max_outstanding_ = std::max(max_outstanding_, outstanding_);
            accepted_.push_back(address);
        }
        if (outstanding_ > FIFO_WORDS)
            credit_violations_++;
    }

    bool idle() const { return bursts_.empty(); }
    int  outstanding() const { return outstanding_; }

    std::vector<uint32_t> take_accepted()
    {
        std::vector<uint32_t> list;
        list.swap(accepted_);
        return list;
    }

    size_t accepted_count() const { return accepted_.size(); }

    // assertions over the run so far
    void check(Results &results, const char *label)
    {
        results.check(hold_violations_ == 0, "%s: read request hold rule broken %d times, first at %s", label,
                      hold_violations_, first_hold_violation_.c_str());
        results.check(credit_violations_ == 0 && max_outstanding_ <= FIFO_WORDS,
                      "%s: port credit rule broken, %d words outstanding of %d", label, max_outstanding_, FIFO_WORDS);
    }

    int max_outstanding() const { return max_outstanding_; }

private:
    struct Burst {
        uint32_t address;
        uint64_t due;
        int      delivered;
    };

    const Memory         &memory_;
    std::mt19937         &random_;
    PortShape             shape_;
    std::deque<Burst>     bursts_;
    std::vector<uint32_t> accepted_;
    uint64_t              clock_              = 0;
    bool                  ready_              = false;
    bool                  held_valid_         = false;
    uint32_t              held_address_       = 0;
    int                   stall_left_         = 0;
    int                   outstanding_        = 0;
    int                   max_outstanding_    = 0;
    int                   hold_violations_    = 0;
    int                   credit_violations_  = 0;
    uint64_t              delivered_words_    = 0;
    std::string           first_hold_violation_;
};

// ===========================================================================
// Motion records
// ===========================================================================

struct Record {
    uint16_t      tag  = 0;
    uint32_t      time = 0;
    mtd_registers regs{};
    unsigned      generation = 0;
    mtd_fit       fit{};
    int           distance = 0;
    mtd_affine    map1{};
    mtd_affine    map2{};
};

inline Bits pack_record(const Layout &layout, const Record &record)
{
    Bits  motion = make_bits(layout.width("MOTION_WIDTH"));
    Bits  fit    = make_bits(layout.width("FIT_WIDTH"));
    Field fit_field = layout.field("MOTION_FIT");

    put_field(fit.data(), layout.field("FIT_VALID"), record.fit.valid ? 1u : 0u);
    put_field(fit.data(), layout.field("FIT_PAIRS"), (uint64_t)record.fit.pairs);
    put_field(fit.data(), layout.field("FIT_INLIERS"), (uint64_t)record.fit.inliers);
    put_field(fit.data(), layout.field("FIT_BEST_INDEX"), (uint64_t)(int64_t)record.fit.best_index);
    put_field(fit.data(), layout.field("FIT_BEST_SCORE"), record.fit.best_score);
    pack_affine(layout, fit.data(), layout.field("FIT_MOTION").lsb, record.fit.motion);

    put_field(motion.data(), layout.field("MOTION_TAG"), record.tag);
    put_field(motion.data(), layout.field("MOTION_TIME"), record.time);
    put_wide(motion.data(), layout.field("MOTION_CONFIG"), pack_config(layout, record.regs, record.generation));
    put_wide(motion.data(), fit_field, fit);
    put_field(motion.data(), layout.field("MOTION_DISTANCE"), (uint64_t)record.distance);
    pack_affine(layout, motion.data(), layout.field("MOTION_MAP1").lsb, record.map1);
    pack_affine(layout, motion.data(), layout.field("MOTION_MAP2").lsb, record.map2);
    return motion;
}

inline bool map_in_envelope(const mtd_affine &map)
{
    return std::abs(map.m11) <= 4096 && std::abs(map.m12) <= 4096 && std::abs(map.m21) <= 4096 &&
           std::abs(map.m22) <= 4096;
}

// Segmented when k_e is at least one and both maps are inside the envelope
inline bool record_segmented(const Record &record)
{
    return record.distance != 0 && map_in_envelope(record.map1) && map_in_envelope(record.map2);
}

// ===========================================================================
// Detection payload
// ===========================================================================

inline int payload_flags(const Record &record, const mtd_list &list)
{
    int flags = record.fit.valid ? MTD_FLAG_FIT_VALID : 0;
    if (record_segmented(record))
        flags |= MTD_FLAG_SEGMENTED | (list.flags & (MTD_FLAG_TRUNCATED | MTD_FLAG_TABLE_OVERFLOW));
    else if (record.distance != 0)
        flags |= MTD_FLAG_OUT_OF_ENVELOPE;
    return flags;
}

inline std::vector<uint32_t> build_payload(const Record &record, int channel, int flags, const mtd_list &list)
{
    std::vector<uint32_t> words;
    const mtd_affine     &m     = record.fit.motion;
    bool                  valid = record.fit.valid != 0;

    words.push_back(0x4E4D0101u);
    words.push_back((uint32_t)channel << 24 | (uint32_t)(flags & 0xFF) << 16 | record.tag);
    words.push_back(record.time);
    // A total beyond 16 bits is expected to saturate; only the densest
    // full-size masks reach it.
    words.push_back((uint32_t)list.distance << 24 | (uint32_t)list.count << 16 |
                    (uint32_t)std::min(list.total, 0xFFFF));
    words.push_back((uint32_t)record.fit.pairs << 16 | (uint32_t)record.fit.inliers);
    words.push_back(valid ? (uint32_t)m.m11 : 0u);
    words.push_back(valid ? (uint32_t)m.m12 : 0u);
    words.push_back(valid ? (uint32_t)m.m21 : 0u);
    words.push_back(valid ? (uint32_t)m.m22 : 0u);
    words.push_back(valid ? (uint32_t)m.t1 : 0u);
    words.push_back(valid ? (uint32_t)m.t2 : 0u);
    words.push_back(record.generation << 24);
    for (int j = 0; j < list.count; j++) {
        const mtd_box &box = list.boxes[j];
        words.push_back((uint32_t)box.x0 << 16 | (uint32_t)box.y0);
        words.push_back((uint32_t)box.x1 << 16 | (uint32_t)box.y1);
    }
    return words;
}

inline std::string payload_field(size_t index)
{
    static const char *header[] = {"magic, type, version", "channel, flags, tag", "time", "k_e, boxes, total",
                                   "pairs, inliers", "m11", "m12", "m21", "m22", "t1", "t2", "generation"};
    if (index < 12)
        return header[index];
    char text[48];
    std::snprintf(text, sizeof text, "box %zu %s", (index - 12) / 2, (index - 12) % 2 ? "x1, y1" : "x0, y0");
    return text;
}

inline std::string payload_text(const std::vector<uint32_t> &words)
{
    if (words.size() < 12)
        return "short payload";
    char text[200];
    std::snprintf(text, sizeof text, "flags 0x%02x tag %u k_e %u boxes %u total %u", (words[1] >> 16) & 0xFF,
                  words[1] & 0xFFFF, words[3] >> 24, (words[3] >> 16) & 0xFF, words[3] & 0xFFFF);
    return text;
}

// true when equal; otherwise reports the first difference
inline bool compare_payload(Results &results, const std::string &label, const std::vector<uint32_t> &got,
                            const std::vector<uint32_t> &expected)
{
    size_t common = std::min(got.size(), expected.size());
    for (size_t i = 0; i < common; i++)
        if (got[i] != expected[i]) {
            results.fail("%s: payload word %zu (%s) is 0x%08x, expected 0x%08x; got %s, expected %s", label.c_str(), i,
                         payload_field(i).c_str(), got[i], expected[i], payload_text(got).c_str(),
                         payload_text(expected).c_str());
            return false;
        }
    if (got.size() != expected.size()) {
        results.fail("%s: payload of %zu words, expected %zu; got %s, expected %s", label.c_str(), got.size(),
                     expected.size(), payload_text(got).c_str(), payload_text(expected).c_str());
        return false;
    }
    results.pass();
    return true;
}

// ===========================================================================
// Payload sink
// ===========================================================================

class ListSink {
public:
    void set(const Pace &pace) { pacer_.set(pace); }

    bool drive(std::mt19937 &random) { return ready_ = pacer_.next(random); }

    void sample(bool valid, uint32_t data, bool last, uint64_t clock)
    {
        if (!(valid && ready_))
            return;
        current_.push_back(data);
        if (last) {
            payloads_.push_back(current_);
            ends_.push_back(clock);
            current_.clear();
        }
    }

    bool   has_payload() const { return !payloads_.empty(); }
    size_t partial() const { return current_.size(); }

    std::vector<uint32_t> take(uint64_t *end_clock = nullptr)
    {
        std::vector<uint32_t> words = payloads_.front();
        if (end_clock)
            *end_clock = ends_.front();
        payloads_.pop_front();
        ends_.pop_front();
        return words;
    }

private:
    Pacer                             pacer_;
    bool                              ready_ = false;
    std::vector<uint32_t>             current_;
    std::deque<std::vector<uint32_t>> payloads_;
    std::deque<uint64_t>              ends_;
};

// ===========================================================================
// Square-window vote, independent of the model
// ===========================================================================
// A pixel passes when at least votes pixels of the (2 radius + 1) square
// centred on it are set; positions outside the frame count as clear. Box
// sums over a summed-area table.

inline std::vector<uint8_t> window_vote(const std::vector<uint8_t> &mask, int width, int height, int radius,
                                        int votes)
{
    std::vector<uint32_t> area((size_t)(width + 1) * (height + 1), 0);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
            area[(size_t)(y + 1) * (width + 1) + x + 1] = mask[(size_t)y * width + x] + area[(size_t)y * (width + 1) + x + 1]
                                                        + area[(size_t)(y + 1) * (width + 1) + x]
                                                        - area[(size_t)y * (width + 1) + x];
    std::vector<uint8_t> out((size_t)width * height, 0);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            int x0 = std::max(0, x - radius), x1 = std::min(width - 1, x + radius);
            int y0 = std::max(0, y - radius), y1 = std::min(height - 1, y + radius);
            uint32_t sum = area[(size_t)(y1 + 1) * (width + 1) + x1 + 1] - area[(size_t)y0 * (width + 1) + x1 + 1]
                         - area[(size_t)(y1 + 1) * (width + 1) + x0] + area[(size_t)y0 * (width + 1) + x0];
            out[(size_t)y * width + x] = sum >= (uint32_t)votes;
        }
    return out;
}

// ===========================================================================
// Frames for a chosen map
// ===========================================================================
// Frame i is the ground at the identity pose. A reference under the map
// G (P to Q P + t) gets the pose with A Q = I and c + A t = 0, so that the
// warp brings it back onto frame i.

inline Pose reference_pose(const mtd_affine &map)
{
    double q11 = 1 + map.m11 / 65536.0, q12 = map.m12 / 65536.0;
    double q21 = map.m21 / 65536.0, q22 = 1 + map.m22 / 65536.0;
    double det = q11 * q22 - q12 * q21;
    Pose   pose;
    pose.a11 = q22 / det;
    pose.a12 = -q12 / det;
    pose.a21 = -q21 / det;
    pose.a22 = q11 / det;
    double t1 = map.t1 / 256.0, t2 = map.t2 / 256.0;
    pose.c1 = -(pose.a11 * t1 + pose.a12 * t2);
    pose.c2 = -(pose.a21 * t1 + pose.a22 * t2);
    return pose;
}

inline void add_square(Image &image, int x0, int y0, int size, int contrast)
{
    for (int y = std::max(0, y0); y < std::min(image.height, y0 + size); y++)
        for (int x = std::max(0, x0); x < std::min(image.width, x0 + size); x++) {
            int v = image.pixels[(size_t)y * image.width + x] + contrast;
            image.pixels[(size_t)y * image.width + x] = (uint8_t)std::clamp(v, 0, 255);
        }
}

inline void add_noise(Image &image, int amplitude, std::mt19937 &random)
{
    if (amplitude <= 0)
        return;
    std::uniform_int_distribution<int> noise(-amplitude, amplitude);
    for (uint8_t &p : image.pixels)
        p = (uint8_t)std::clamp((int)p + noise(random), 0, 255);
}

inline std::string map_text(const mtd_affine &m) { return affine_text(m); }

// A recipe word as an integer, with the line for the message
inline bool recipe_integer(Results &results, const std::string &path, const RecipeLine &line, size_t index,
                           long long &value)
{
    if (index >= line.words.size() || !parse_integer(line.words[index], value)) {
        results.fail("%s:%d: '%s' needs an integer in word %zu", path.c_str(), line.number, line.words[0].c_str(),
                     index + 1);
        return false;
    }
    return true;
}

inline bool recipe_real(Results &results, const std::string &path, const RecipeLine &line, size_t index,
                        double &value)
{
    if (index >= line.words.size() || !parse_number(line.words[index], value)) {
        results.fail("%s:%d: '%s' needs a number in word %zu", path.c_str(), line.number, line.words[0].c_str(),
                     index + 1);
        return false;
    }
    return true;
}

} // namespace seg

#endif
