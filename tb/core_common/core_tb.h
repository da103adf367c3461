// ---------------------------------------------------------------------------
// core_tb.h   shared support of the core unit testbenches
// ---------------------------------------------------------------------------
#ifndef CORE_TB_H
#define CORE_TB_H

#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

extern "C" {
#include "mtd_model.h"
}

#ifndef TB_VARIANT_NAME
#error "TB_VARIANT_NAME must name the model variant, for example -DTB_VARIANT_NAME=S"
#endif
#define TB_STRING_OF(name) #name
#define TB_STRING(name)    TB_STRING_OF(name)
#define TB_VARIANT         (TB_STRING(TB_VARIANT_NAME)[0])

namespace tb {

// ===========================================================================
// Check counting and the closing line
// ===========================================================================

class Results {
public:
    void pass() { passed_++; }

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
        va_end(args);
    }

    int failed() const { return failed_; }

    // A run that checked nothing has not shown anything, so it fails.
    int finish()
    {
        if (passed_ + failed_ == 0)
            fail("no check was made");
        std::printf("%d passed, %d failed\n", passed_, failed_);
        std::fflush(stdout);
        return failed_ ? 1 : 0;
    }

private:
    void report(const char *format, va_list args)
    {
        failed_++;
        std::printf("FAIL: ");
        std::vprintf(format, args);
        std::printf("\n");
        std::fflush(stdout);
    }

    int passed_ = 0;
    int failed_ = 0;
};

// ===========================================================================
// Record layouts, read from the RTL include file
// ===========================================================================

struct Field {
    int msb = -1;
    int lsb = -1;
    int width() const { return msb - lsb + 1; }
};

using Bits = std::vector<uint32_t>;

inline Bits make_bits(int width) { return Bits((size_t)(width + 31) / 32, 0u); }

inline bool get_bit(const uint32_t *words, int bit) { return (words[bit / 32] >> (bit % 32)) & 1u; }

inline void put_bit(uint32_t *words, int bit, bool value)
{
    if (value)
        words[bit / 32] |= 1u << (bit % 32);
    else
        words[bit / 32] &= ~(1u << (bit % 32));
}

inline uint64_t get_field(const uint32_t *words, Field field)
{
    uint64_t value = 0;
    for (int bit = field.msb; bit >= field.lsb; bit--)
        value = (value << 1) | (get_bit(words, bit) ? 1u : 0u);
    return value;
}

inline int64_t get_signed(const uint32_t *words, Field field)
{
    uint64_t value = get_field(words, field);
    int      width = field.width();
    if (width < 64 && ((value >> (width - 1)) & 1u))
        value |= ~((uint64_t(1) << width) - 1);
    return (int64_t)value;
}

inline void put_field(uint32_t *words, Field field, uint64_t value)
{
    for (int bit = field.lsb; bit <= field.msb; bit++)
        put_bit(words, bit, ((value >> (bit - field.lsb)) & 1u) != 0);
}

inline Bits get_wide(const uint32_t *words, Field field)
{
    Bits result = make_bits(field.width());
    for (int bit = field.lsb; bit <= field.msb; bit++)
        put_bit(result.data(), bit - field.lsb, get_bit(words, bit));
    return result;
}

inline void put_wide(uint32_t *words, Field field, const Bits &value)
{
    for (int bit = field.lsb; bit <= field.msb; bit++)
        put_bit(words, bit, get_bit(value.data(), bit - field.lsb));
}

inline std::string hex(const Bits &value, int width)
{
    std::string text;
    char        digit[4];
    for (int nibble = (width + 3) / 4 - 1; nibble >= 0; nibble--) {
        unsigned v = 0;
        for (int b = 3; b >= 0; b--) {
            int bit = nibble * 4 + b;
            v = (v << 1) | ((bit < width && get_bit(value.data(), bit)) ? 1u : 0u);
        }
        std::snprintf(digit, sizeof digit, "%x", v);
        text += digit;
    }
    return text;
}

class Layout {
public:
    // Every `define NAME msb:lsb or NAME bit line is taken; the widths are
    // `define NAME number lines. A line that looks like neither fails.
    bool load(const char *path, Results &results)
    {
        std::ifstream file(path);
        if (!file) {
            results.fail("cannot open %s", path);
            return false;
        }
        std::string line;
        int         number = 0;
        while (std::getline(file, line)) {
            number++;
            std::istringstream words(line);
            std::string        directive, name, value, extra;
            if (!(words >> directive) || directive != "`define")
                continue;
            if (!(words >> name))
                continue;
            if (!(words >> value)) {
                continue;
            }
            if (words >> extra) {
                results.fail("%s:%d: unparsed define", path, number);
                return false;
            }
            int msb, lsb;
            char colon;
            std::istringstream range(value);
            if (value.find(':') != std::string::npos) {
                if (!(range >> msb >> colon >> lsb) || colon != ':' || msb < lsb) {
                    results.fail("%s:%d: unparsed range %s", path, number, value.c_str());
                    return false;
                }
            } else if (range >> msb) {
                lsb = msb;
            } else {
                results.fail("%s:%d: unparsed value %s", path, number, value.c_str());
                return false;
            }
            if (name.size() > 6 && name.compare(name.size() - 6, 6, "_WIDTH") == 0)
                widths_[name] = msb;
            else
                fields_[name] = Field{msb, lsb};
        }
        loaded_ = true;
        return true;
    }

    Field field(const char *name) const
    {
        auto found = fields_.find(name);
        if (!loaded_ || found == fields_.end()) {
            std::printf("FAIL: record field %s is not defined\n0 passed, 1 failed\n", name);
            std::exit(1);
        }
        return found->second;
    }

    int width(const char *name) const
    {
        auto found = widths_.find(name);
        if (!loaded_ || found == widths_.end()) {
            std::printf("FAIL: record width %s is not defined\n0 passed, 1 failed\n", name);
            std::exit(1);
        }
        return found->second;
    }

private:
    bool                         loaded_ = false;
    std::map<std::string, Field> fields_;
    std::map<std::string, int>   widths_;
};

// ===========================================================================
// Registers and the configuration record
// ===========================================================================

struct RegisterField {
    const char *name;
    const char *field;
    uint32_t mtd_registers::*member;
};

static const RegisterField register_fields[] = {
    {"texture_min",          "CFG_TEXTURE_MIN",     &mtd_registers::texture_min},
    {"uniqueness",           "CFG_UNIQUENESS",      &mtd_registers::uniqueness},
    {"fit_seed",             "CFG_FIT_SEED",        &mtd_registers::fit_seed},
    {"fit_hypotheses",       "CFG_FIT_HYPOTHESES",  &mtd_registers::fit_hypotheses},
    {"fit_area_min",         "CFG_FIT_AREA_MIN",    &mtd_registers::fit_area_min},
    {"fit_inlier_threshold", "CFG_FIT_INLIER_THR",  &mtd_registers::fit_inlier_threshold},
    {"fit_pairs_min",        "CFG_FIT_PAIRS_MIN",   &mtd_registers::fit_pairs_min},
    {"fit_inliers_min",      "CFG_FIT_INLIERS_MIN", &mtd_registers::fit_inliers_min},
    {"seg_distance",         "CFG_SEG_DISTANCE",    &mtd_registers::seg_distance},
    {"seg_threshold",        "CFG_SEG_THRESHOLD",   &mtd_registers::seg_threshold},
    {"median_window",        "CFG_MEDIAN_WINDOW",   &mtd_registers::median_window},
    {"median_votes",         "CFG_MEDIAN_VOTES",    &mtd_registers::median_votes},
    {"dilate_window",        "CFG_DILATE_WINDOW",   &mtd_registers::dilate_window},
    {"seg_box_min",          "CFG_SEG_BOX_MIN",     &mtd_registers::seg_box_min},
};

inline Bits pack_config(const Layout &layout, const mtd_registers &regs, unsigned generation)
{
    Bits config = make_bits(layout.width("CFG_WIDTH"));
    for (const RegisterField &entry : register_fields)
        put_field(config.data(), layout.field(entry.field), regs.*entry.member);
    put_field(config.data(), layout.field("CFG_GENERATION"), generation);
    return config;
}

// ===========================================================================
// Pair words and model geometry
// ===========================================================================

inline uint32_t pair_word(const mtd_pair &pair)
{
    return ((uint32_t)pair.ty << 26) | ((uint32_t)pair.tx << 20) | (((uint32_t)pair.dx & 0x3FFu) << 10)
         | ((uint32_t)pair.dy & 0x3FFu);
}

inline mtd_pair pair_from_word(uint32_t word)
{
    mtd_pair pair;
    pair.ty = (int)(word >> 26);
    pair.tx = (int)((word >> 20) & 0x3F);
    pair.dx = (int)((word >> 10) & 0x3FF);
    pair.dy = (int)(word & 0x3FF);
    if (pair.dx >= 512)
        pair.dx -= 1024;
    if (pair.dy >= 512)
        pair.dy -= 1024;
    return pair;
}

inline std::string pair_text(uint32_t word)
{
    mtd_pair pair = pair_from_word(word);
    char     text[96];
    std::snprintf(text, sizeof text, "0x%08x (tx %d ty %d dx %d dy %d)", word, pair.tx, pair.ty, pair.dx, pair.dy);
    return text;
}

inline std::string affine_text(const mtd_affine &m)
{
    char text[160];
    std::snprintf(text, sizeof text, "%d %d %d %d %d %d", (int)m.m11, (int)m.m12, (int)m.m21, (int)m.m22,
                  (int)m.t1, (int)m.t2);
    return text;
}

inline bool affine_equal(const mtd_affine &a, const mtd_affine &b)
{
    return a.m11 == b.m11 && a.m12 == b.m12 && a.m21 == b.m21 && a.m22 == b.m22 && a.t1 == b.t1 && a.t2 == b.t2;
}

inline mtd_affine unpack_affine(const Layout &layout, const uint32_t *words, int offset)
{
    auto at = [&](const char *name) {
        Field field = layout.field(name);
        field.msb += offset;
        field.lsb += offset;
        return (int32_t)get_signed(words, field);
    };
    mtd_affine m;
    m.m11 = at("AFFINE_M11");
    m.m12 = at("AFFINE_M12");
    m.m21 = at("AFFINE_M21");
    m.m22 = at("AFFINE_M22");
    m.t1  = at("AFFINE_T1");
    m.t2  = at("AFFINE_T2");
    return m;
}

inline void pack_affine(const Layout &layout, uint32_t *words, int offset, const mtd_affine &m)
{
    auto put = [&](const char *name, int32_t value) {
        Field field = layout.field(name);
        field.msb += offset;
        field.lsb += offset;
        put_field(words, field, (uint64_t)(int64_t)value);
    };
    put("AFFINE_M11", m.m11);
    put("AFFINE_M12", m.m12);
    put("AFFINE_M21", m.m21);
    put("AFFINE_M22", m.m22);
    put("AFFINE_T1", m.t1);
    put("AFFINE_T2", m.t2);
}

// ===========================================================================
// Ground texture and camera poses
// ===========================================================================
// Value noise in five octaves, smooth between lattice points, so frames can
// be rendered at any sub-pixel pose of the same ground.

class Ground {
public:
    explicit Ground(uint32_t seed = 1) : seed_(seed) {}

    double value(double x, double y) const
    {
        static const double wavelength[] = {29.0, 13.0, 6.5, 3.2, 2.1};
        static const double amplitude[]  = {30.0, 26.0, 26.0, 32.0, 24.0};
        double sum = 118.0;
        for (int k = 0; k < 5; k++)
            sum += amplitude[k] * smooth(x / wavelength[k], y / wavelength[k], seed_ * 7919u + (uint32_t)k);
        return sum;
    }

private:
    static uint32_t hash(int64_t x, int64_t y, uint32_t seed)
    {
        uint64_t h = (uint64_t)x * 0x9E3779B97F4A7C15ull ^ (uint64_t)y * 0xC2B2AE3D27D4EB4Full ^ seed;
        h ^= h >> 31;
        h *= 0xBF58476D1CE4E5B9ull;
        h ^= h >> 29;
        h *= 0x94D049BB133111EBull;
        h ^= h >> 32;
        return (uint32_t)h;
    }

    static double lattice(int64_t x, int64_t y, uint32_t seed)
    {
        return (double)(hash(x, y, seed) & 0xFFFF) / 32767.5 - 1.0;
    }

    static double fade(double t) { return t * t * (3.0 - 2.0 * t); }

    static double smooth(double x, double y, uint32_t seed)
    {
        double  fx = std::floor(x), fy = std::floor(y);
        int64_t ix = (int64_t)fx, iy = (int64_t)fy;
        double  u = fade(x - fx), v = fade(y - fy);
        double  top    = lattice(ix, iy, seed) * (1 - u) + lattice(ix + 1, iy, seed) * u;
        double  bottom = lattice(ix, iy + 1, seed) * (1 - u) + lattice(ix + 1, iy + 1, seed) * u;
        return top * (1 - v) + bottom * v;
    }

    uint32_t seed_;
};

// The pose maps a centred pixel P of a frame to the ground point A P + c.
// A motion G (P to Q P + t, frame i to frame i-1) gives A_i = A_(i-1) Q and
// c_i = c_(i-1) + A_(i-1) t.
struct Pose {
    double a11 = 1, a12 = 0, a21 = 0, a22 = 1;
    double c1 = 0, c2 = 0;

    void advance(double q11, double q12, double q21, double q22, double t1, double t2)
    {
        double n1 = c1 + a11 * t1 + a12 * t2;
        double n2 = c2 + a21 * t1 + a22 * t2;
        double b11 = a11 * q11 + a12 * q21, b12 = a11 * q12 + a12 * q22;
        double b21 = a21 * q11 + a22 * q21, b22 = a21 * q12 + a22 * q22;
        a11 = b11; a12 = b12; a21 = b21; a22 = b22;
        c1 = n1; c2 = n2;
    }

    void advance_motion(double degrees, double zoom_percent, double t1, double t2)
    {
        double angle = degrees * M_PI / 180.0;
        double scale = 1.0 / (1.0 + zoom_percent / 100.0);
        advance(std::cos(angle) * scale, -std::sin(angle) * scale, std::sin(angle) * scale,
                std::cos(angle) * scale, t1, t2);
    }
};

struct Image {
    int                  width  = 0;
    int                  height = 0;
    std::vector<uint8_t> pixels;

    mtd_frame view() const
    {
        mtd_frame frame;
        frame.width  = width;
        frame.height = height;
        frame.pixels = const_cast<uint8_t *>(pixels.data());
        return frame;
    }
};

inline Image render(const Ground &ground, const Pose &pose, int width, int height)
{
    Image image;
    image.width  = width;
    image.height = height;
    image.pixels.resize((size_t)width * height);
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            double px = x - width / 2, py = y - height / 2;
            double gx = pose.a11 * px + pose.a12 * py + pose.c1;
            double gy = pose.a21 * px + pose.a22 * py + pose.c2;
            double v  = std::floor(ground.value(gx, gy) + 0.5);
            image.pixels[(size_t)y * width + x] = (uint8_t)(v < 0 ? 0 : v > 255 ? 255 : v);
        }
    return image;
}

inline Image flat_image(int width, int height, int level)
{
    Image image;
    image.width  = width;
    image.height = height;
    image.pixels.assign((size_t)width * height, (uint8_t)level);
    return image;
}

// ===========================================================================
// Pixel stream schedule
// ===========================================================================
// One entry a clock. Bit 15 marks a word; bits 11:0 are the stream word of
// the pixel-domain stream (pixel, sof, eol, eof, good).

enum : uint16_t {
    WORD_VALID = 0x8000,
    WORD_SOF   = 1u << 8,
    WORD_EOL   = 1u << 9,
    WORD_EOF   = 1u << 10,
    WORD_GOOD  = 1u << 11,
};

struct StreamShape {
    double gap_probability = 0.0;   // chance of idle clocks before a word
    int    gap_run_max     = 1;     // longest idle run
    int    line_blank      = 0;     // idle clocks after every line
    int    frame_blank     = 64;    // idle clocks after the frame
};

struct StreamFrame {
    std::vector<uint16_t> clocks;
    size_t                sof_clock = 0;
    size_t                eof_clock = 0;
};

// A bad frame is cut before pixel (cut_column, cut_line) and closed by one
// word with eof set and good clear.
inline StreamFrame schedule_frame(const Image &image, bool good, int cut_line, int cut_column,
                                  const StreamShape &shape, std::mt19937 &random)
{
    StreamFrame frame;
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    std::uniform_int_distribution<int>     run(1, shape.gap_run_max < 1 ? 1 : shape.gap_run_max);
    auto idle = [&](int count) { frame.clocks.insert(frame.clocks.end(), (size_t)count, 0); };
    auto word = [&](uint16_t bits) {
        if (shape.gap_probability > 0 && chance(random) < shape.gap_probability)
            idle(run(random));
        frame.clocks.push_back(bits | WORD_VALID);
    };

    for (int y = 0; y < image.height; y++) {
        for (int x = 0; x < image.width; x++) {
            if (!good && y == cut_line && x == cut_column) {
                word(WORD_EOF);
                frame.eof_clock = frame.clocks.size() - 1;
                idle(shape.frame_blank);
                return frame;
            }
            uint16_t bits = image.pixels[(size_t)y * image.width + x];
            if (x == 0 && y == 0)
                bits |= WORD_SOF;
            if (x == image.width - 1)
                bits |= WORD_EOL;
            if (good && x == image.width - 1 && y == image.height - 1)
                bits |= WORD_EOF | WORD_GOOD;
            word(bits);
            if (bits & WORD_SOF)
                frame.sof_clock = frame.clocks.size() - 1;
            if (bits & WORD_EOF)
                frame.eof_clock = frame.clocks.size() - 1;
        }
        if (y != image.height - 1)
            idle(shape.line_blank);
    }
    idle(shape.frame_blank);
    return frame;
}

// ===========================================================================
// Two clocks with a drifting ratio
// ===========================================================================
// Each clock's period is modulated by a slow sine, so the phase between the
// domains sweeps every value and the ratio drifts. Times are picoseconds.

class DriftClock {
public:
    DriftClock(double period_ps, double drift, double drift_period_ps, double phase)
        : period_(period_ps), drift_(drift), drift_period_(drift_period_ps), phase_(phase)
    {
        next_ = (uint64_t)(period_ps * 0.5 * (1.0 + phase));
    }

    uint64_t next() const { return next_; }
    bool     level() const { return level_; }

    // returns the new level
    bool toggle()
    {
        level_ = !level_;
        double t    = (double)next_;
        double half = 0.5 * period_ * (1.0 + drift_ * std::sin(2 * M_PI * t / drift_period_ + phase_ * 6.0));
        next_ += (uint64_t)(half < 1.0 ? 1.0 : half);
        return level_;
    }

    uint64_t rises = 0;

private:
    double   period_, drift_, drift_period_, phase_;
    uint64_t next_;
    bool     level_ = false;
};

// ===========================================================================
// Command line
// ===========================================================================

struct Options {
    std::string cases;
    std::string defs;
    uint32_t    seed = 1;
};

inline bool parse_options(int argc, char **argv, Options &options)
{
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        if (arg == "--cases" && i + 1 < argc)
            options.cases = argv[++i];
        else if (arg == "--defs" && i + 1 < argc)
            options.defs = argv[++i];
        else if (arg == "--seed" && i + 1 < argc)
            options.seed = (uint32_t)std::strtoul(argv[++i], nullptr, 0);
        else if (arg.rfind("+verilator", 0) == 0)
            continue;
        else {
            std::printf("FAIL: unknown argument %s\n0 passed, 1 failed\n", arg.c_str());
            return false;
        }
    }
    if (options.defs.empty()) {
        std::printf("FAIL: --defs is required\n0 passed, 1 failed\n");
        return false;
    }
    return true;
}

// ===========================================================================
// Recipe files
// ===========================================================================
// One directive a line, '#' starts a comment. Each line becomes its words
// with the file position kept for messages.

struct RecipeLine {
    int                      number = 0;
    std::vector<std::string> words;
};

inline bool read_recipe(const std::string &path, std::vector<RecipeLine> &lines, Results &results)
{
    std::ifstream file(path);
    if (!file) {
        results.fail("cannot open %s", path.c_str());
        return false;
    }
    std::string text;
    int         number = 0;
    while (std::getline(file, text)) {
        number++;
        size_t comment = text.find('#');
        if (comment != std::string::npos)
            text.erase(comment);
        std::istringstream stream(text);
        RecipeLine         line;
        std::string        word;
        line.number = number;
        while (stream >> word)
            line.words.push_back(word);
        if (!line.words.empty())
            lines.push_back(line);
    }
    if (lines.empty()) {
        results.fail("%s holds no directive", path.c_str());
        return false;
    }
    return true;
}

inline bool parse_number(const std::string &text, double &value)
{
    char *end = nullptr;
    value     = std::strtod(text.c_str(), &end);
    return end && *end == '\0' && !text.empty();
}

// R and -R stand for the variant's search range
inline bool parse_value(const std::string &text, int range, double &value)
{
    if (text == "R")
        value = range;
    else if (text == "-R")
        value = -range;
    else
        return parse_number(text, value);
    return true;
}

inline bool parse_integer(const std::string &text, long long &value)
{
    char *end = nullptr;
    value     = std::strtoll(text.c_str(), &end, 0);
    return end && *end == '\0' && !text.empty();
}

inline const char *set_register(mtd_registers &regs, const std::string &name, const std::string &value)
{
    return mtd_registers_set(&regs, name.c_str(), value.c_str());
}

} // namespace tb

#endif
