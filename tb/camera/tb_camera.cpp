// ---------------------------------------------------------------------------
// tb_camera.cpp   camera path testbench driven by frame recipes
// ---------------------------------------------------------------------------
#include <memory>

#include "Vtb_camera_top.h"
#include "verilated.h"

#include "shell_tb.h"

namespace {

using tbs::Results;

constexpr int STREAM_SOF  = 8;
constexpr int STREAM_EOL  = 9;
constexpr int STREAM_EOF  = 10;
constexpr int STREAM_GOOD = 11;

constexpr double CAM_PERIOD_PS = 13468.0;
constexpr double SYS_PERIOD_PS = 8000.0;

// frame_timeout reset value
constexpr double FRAME_TIMEOUT_US = 41667.0;

// ===========================================================================
// Recipes
// ===========================================================================
// Line numbers in a recipe refer to a 1080-line frame and scale with the
// frame height, so one recipe serves the small and the full geometry.

enum class Kind { good, short_line, long_line, short_frame, sync_stop, clock_stop, quiet, reset_cam, fast_clock };
enum class Expect { any, good, bad, absent, bad_or_absent, good_or_bad };

struct Recipe {
    int      number = 0;
    Kind     kind   = Kind::good;
    int      line   = 0;
    int      gap    = 0;
    int      extra  = 0;        // lines after the last line, before the next VSYNC
    double   ms     = 0.0;
    double   period = 0.0;      // camera clock period of a fast_clock frame
    Expect   expect = Expect::any;
    int      status = -1;       // -1 none, 0 clear, 1 lost
    unsigned causes = 0;
    bool     write_geometry = false;
    int      write_width = 0, write_height = 0, write_line = 0;
    int      camera_width = 0, camera_height = 0;
};

const char *expect_name(Expect e)
{
    switch (e) {
    case Expect::good: return "good";
    case Expect::bad: return "bad";
    case Expect::absent: return "absent";
    case Expect::bad_or_absent: return "bad or absent";
    case Expect::good_or_bad: return "good or bad";
    default: return "any";
    }
}

// ===========================================================================
// Camera frames as driven at the pins
// ===========================================================================

struct LineSpec {
    bool vsync  = false;
    int  pixels = 0;
    int  row    = -1;
};

struct CameraFrame {
    int                   id      = 0;
    int                   recipe  = -1;   // index into the recipe list, -1 for a frame passed during a stop
    int                   width   = 0;
    int                   height  = 0;
    int                   extra   = 0;
    bool                  restart = false;
    std::vector<LineSpec> lines;
    int                   capture_outcome = 0;   // 0 absent, 1 good, 2 bad
    int                   writer_outcome  = 0;
};

uint32_t pixel_code(int id, int x, int y)
{
    uint32_t h = (uint32_t)id * 0x9E3779B1u ^ (uint32_t)x * 0x85EBCA6Bu ^ (uint32_t)y * 0xC2B2AE35u;
    h ^= h >> 15;
    h *= 0x2C1B3C6Du;
    h ^= h >> 12;
    return h & 0x3FFu;
}

// ===========================================================================
// Stream frames as seen in the pixel clock
// ===========================================================================

struct StreamFrame {
    bool                 open = false;
    std::vector<uint8_t> pixels;
    std::vector<int>     line_ends;
    uint16_t             tag = 0;
};

// ===========================================================================
// Bench
// ===========================================================================

struct Options {
    int         width = 320, height = 180, hblank = 80;
    bool        layout_b = false;
    int         channel  = 0;
    uint32_t    line_timeout = 0;
    std::string recipe;
    uint32_t    seed = 1;
};

class Bench {
public:
    Bench(VerilatedContext *context, Vtb_camera_top *dut, const Options &options)
        : context_(context), dut_(dut), options_(options), random_(options.seed)
    {
        cam_ = tbs::Clock(CAM_PERIOD_PS, 3100.0, 300.0, 2.7e9);
        pix_ = tbs::Clock(11200.0, 1700.0);
        sys_ = tbs::Clock(SYS_PERIOD_PS, 500.0);
    }

    int run();

private:
    bool load();
    void build_frame(int recipe_index, bool is_virtual);
    int  scale_line(int line) const { return std::max(1, line * camera_height_ / 1080); }

    void     step();
    uint64_t next_event() const;
    void     run_until(uint64_t t);

    void camera_fall();
    void advance_raster();
    void pix_edge();
    void sys_edge();
    void stream_word(StreamFrame &frame, bool valid, uint32_t word, bool writer);
    void close_stream(StreamFrame &frame, bool good, bool writer);
    int  identify(const StreamFrame &frame) const;
    void sample_status(int frame_index);
    void check_bursts();
    void report();

    VerilatedContext *context_;
    Vtb_camera_top   *dut_;
    Options           options_;
    Results           results_;
    std::mt19937      random_;
    tbs::Clock        cam_, pix_, sys_;
    uint64_t          now_ = 0;

    std::vector<Recipe>      recipes_;
    std::vector<CameraFrame> frames_;
    int                      camera_width_ = 0, camera_height_ = 0;
    size_t                   next_recipe_ = 0;
    bool                     recipes_done_ = false;
    bool                     camera_running_ = false;

    // raster position
    int  frame_ = -1;
    int  line_  = 0;
    int  clock_ = 0;
    int  line_clocks_ = 0;

    // pending actions
    uint64_t clock_restart_ = UINT64_MAX;
    uint64_t skip_clocks_   = 0;
    uint64_t reset_release_ = UINT64_MAX;
    bool     geometry_pulse_ = false;
    int      status_frame_   = -1;
    uint64_t status_at_      = UINT64_MAX;

    // checkers
    StreamFrame capture_stream_, writer_stream_;
    int         last_capture_ = -1, last_writer_ = -1;
    bool        tag_known_ = false;
    uint16_t    last_tag_  = 0;
    bool        guard_known_ = false;
    uint16_t    guard_tag_   = 0;

    struct Burst {
        uint32_t address;
        uint32_t data[16];
    };
    std::deque<uint32_t> words_;
    std::vector<Burst>   bursts_;
    uint32_t             words_since_burst_ = 0;
    struct WriterFrame {
        int      camera;
        bool     good;
        uint16_t tag;
    };
    std::vector<WriterFrame> writer_frames_;

    uint64_t          sim_errors_ = 0;
    uint64_t          last_vsync_ps_    = 0;
    uint64_t          vsync_gap_max_ps_ = 0;
    uint16_t          loss_events_start_ = 0;
    int               expected_entries_  = 0;
    bool              expected_lost_     = false;
};

// ===========================================================================
// Recipe loading
// ===========================================================================

bool Bench::load()
{
    std::vector<tbs::CaseLine> lines;
    if (!tbs::read_case_file(options_.recipe, lines, results_))
        return false;
    int width = options_.width, height = options_.height;
    for (const tbs::CaseLine &line : lines) {
        const std::vector<std::string> &w = line.words;
        auto bad = [&](const char *why) {
            results_.fail("%s line %d: %s", options_.recipe.c_str(), line.number, why);
            return false;
        };
        auto number = [&](size_t i, uint64_t &value) { return i < w.size() && tbs::parse_number(w[i], value); };
        uint64_t a = 0, b = 0;

        // a size is two numbers or the word 'variant'
        auto size = [&](size_t i, int &x, int &y) -> size_t {
            if (i < w.size() && w[i] == "variant") {
                x = options_.width;
                y = options_.height;
                return 1;
            }
            if (number(i, a) && number(i + 1, b)) {
                x = (int)a;
                y = (int)b;
                return 2;
            }
            return 0;
        };
        if (w[0] == "camera") {
            size_t used = size(1, width, height);
            if (!used || w.size() != 1 + used)
                return bad("camera needs a width and a height, or 'variant'");
            continue;
        }
        if (w[0] != "frame" || w.size() < 2)
            return bad("expected 'camera' or 'frame'");
        Recipe r;
        r.number        = line.number;
        r.camera_width  = width;
        r.camera_height = height;
        size_t i        = 2;
        const std::string &kind = w[1];
        if (kind == "good") {
            r.kind = Kind::good;
        } else if (kind == "short_line" || kind == "long_line" || kind == "reset_cam") {
            r.kind = kind == "short_line" ? Kind::short_line : kind == "long_line" ? Kind::long_line : Kind::reset_cam;
            if (!number(2, a))
                return bad("needs a line number");
            r.line = (int)a;
            i      = 3;
        } else if (kind == "short_frame") {
            r.kind = Kind::short_frame;
            if (!number(2, a) || w.size() < 5 || w[3] != "gap" || !number(4, b))
                return bad("short_frame needs: lines gap N");
            r.line = (int)a;
            r.gap  = (int)b;
            i      = 5;
        } else if (kind == "sync_stop" || kind == "clock_stop") {
            r.kind = kind == "sync_stop" ? Kind::sync_stop : Kind::clock_stop;
            if (!number(2, a) || w.size() < 5 || w[3] != "ms" || !number(4, b))
                return bad("needs: line ms N");
            r.line = (int)a;
            r.ms   = (double)b;
            i      = 5;
        } else if (kind == "fast_clock") {
            r.kind = Kind::fast_clock;
            if (!number(2, a) || a == 0)
                return bad("fast_clock needs a camera clock period in ps");
            r.period = (double)a;
            i        = 3;
        } else if (kind == "quiet") {
            r.kind = Kind::quiet;
            if (w.size() < 4 || w[2] != "ms" || !number(3, b))
                return bad("quiet needs: ms N");
            r.ms = (double)b;
            i    = 4;
        } else {
            return bad("unknown frame kind");
        }
        while (i < w.size()) {
            if (w[i] == "expect" && i + 1 < w.size()) {
                const std::string &e = w[i + 1];
                r.expect = e == "good" ? Expect::good : e == "bad" ? Expect::bad : e == "absent" ? Expect::absent
                         : e == "bad_or_absent" ? Expect::bad_or_absent : e == "good_or_bad" ? Expect::good_or_bad
                         : e == "any" ? Expect::any : (Expect)-1;
                if ((int)r.expect < 0)
                    return bad("unknown expectation");
                i += 2;
            } else if (w[i] == "extra" && number(i + 1, a)) {
                r.extra = (int)a;
                i += 2;
            } else if (w[i] == "status" && i + 1 < w.size() && w[i + 1] == "clear") {
                r.status = 0;
                i += 2;
            } else if (w[i] == "status" && i + 2 < w.size() && w[i + 1] == "lost" && number(i + 2, a)) {
                r.status = 1;
                r.causes = (unsigned)a;
                i += 3;
            } else if (w[i] == "write_geometry") {
                size_t   used = size(i + 1, r.write_width, r.write_height);
                uint64_t l    = 0;
                if (!used || !(i + used + 2 < w.size() + 1) || w[i + used + 1] != "line" || !number(i + used + 2, l))
                    return bad("write_geometry needs: width height, or 'variant', then line N");
                r.write_geometry = true;
                r.write_line     = (int)l;
                i += used + 3;
            } else {
                return bad("unknown option");
            }
        }
        recipes_.push_back(r);
    }
    if (recipes_.empty()) {
        results_.fail("%s holds no frame", options_.recipe.c_str());
        return false;
    }
    // two trailing frames give the last status sample its VSYNC
    for (int k = 0; k < 2; k++) {
        Recipe r;
        r.camera_width  = width;
        r.camera_height = height;
        recipes_.push_back(r);
    }
    return true;
}

// A frame is a VSYNC line, two blank lines, the active lines and four blank
// lines. HSYNC is high while the pixels of a line are driven.
void Bench::build_frame(int recipe_index, bool is_virtual)
{
    const Recipe &r = recipes_[recipe_index];
    CameraFrame   f;
    f.id     = (int)frames_.size();
    f.recipe = is_virtual ? -1 : recipe_index;
    f.width  = r.camera_width;
    f.height = r.camera_height;
    camera_width_  = f.width;
    camera_height_ = f.height;
    line_clocks_   = f.width + options_.hblank;
    Recipe plain;
    const Recipe &use = is_virtual ? plain : r;

    f.lines.push_back({true, 0, -1});
    f.lines.push_back({false, 0, -1});
    f.lines.push_back({false, 0, -1});
    double line_ms = line_clocks_ * CAM_PERIOD_PS * 1e-9;
    if (use.kind == Kind::quiet) {
        // no frame at all: blank lines with the clock running
        f.lines.clear();
        int count = (int)std::ceil(use.ms / line_ms);
        for (int k = 0; k < count; k++)
            f.lines.push_back({false, 0, -1});
        frames_.push_back(f);
        return;
    }
    int active = f.height;
    int cut    = scale_line(use.line);
    if (use.kind == Kind::short_frame)
        active = cut;
    if (use.kind == Kind::sync_stop)
        active = cut;
    for (int y = 0; y < active; y++) {
        int pixels = f.width;
        if (use.kind == Kind::short_line && y == cut)
            pixels = f.width - 1;
        if (use.kind == Kind::long_line && y == cut)
            pixels = f.width + 1;
        f.lines.push_back({false, pixels, y});
    }
    f.extra = use.extra;
    for (int k = 0; k < use.extra; k++)
        f.lines.push_back({false, f.width, active + k});
    int tail = 4;
    if (use.kind == Kind::short_frame)
        tail = use.gap;
    if (use.kind == Kind::sync_stop)
        tail = (int)std::ceil(use.ms / line_ms);
    for (int k = 0; k < tail; k++)
        f.lines.push_back({false, 0, -1});
    frames_.push_back(f);
}

// ===========================================================================
// Simulation loop
// ===========================================================================

uint64_t Bench::next_event() const
{
    return std::min({cam_.next(), pix_.next(), sys_.next(), clock_restart_, reset_release_});
}

void Bench::step()
{
    uint64_t t = next_event();
    now_       = t;
    context_->time(t);

    bool pix_rise = pix_.next() == t && !pix_.level();
    bool sys_rise = sys_.next() == t && !sys_.level();
    bool cam_fall = cam_.next() == t && cam_.level();

    if (clock_restart_ == t) {
        clock_restart_ = UINT64_MAX;
        // the sensor's raster ran on while its clock was stopped
        for (uint64_t k = 0; k < skip_clocks_; k++)
            advance_raster();
        cam_.start(t + (uint64_t)(CAM_PERIOD_PS / 2));
    }
    if (reset_release_ == t) {
        reset_release_ = UINT64_MAX;
        dut_->raw_cam  = 0;
    }
    if (cam_.next() == t)
        dut_->cam_clk = cam_.toggle();
    if (pix_.next() == t)
        dut_->pix_clk = pix_.toggle();
    if (sys_.next() == t)
        dut_->sys_clk = sys_.toggle();

    // port handshakes as they stood before the edge
    bool word_take  = pix_rise && dut_->word_valid && dut_->word_ready;
    bool burst_take = pix_rise && dut_->burst_valid && dut_->burst_ready;
    uint32_t word    = dut_->word_data;
    uint32_t address = dut_->burst_address;

    dut_->eval();

    if (word_take) {
        words_.push_back(word);
        words_since_burst_++;
    }
    if (burst_take) {
        Burst b;
        b.address = address;
        if (words_.size() < 16) {
            results_.fail("frame writer requested burst %05x with %zu words sent", address, words_.size());
        } else {
            for (int k = 0; k < 16; k++) {
                b.data[k] = words_.front();
                words_.pop_front();
            }
        }
        bursts_.push_back(b);
        words_since_burst_ = (uint32_t)words_.size();
    }

    if (cam_fall)
        camera_fall();
    if (pix_rise)
        pix_edge();
    if (sys_rise)
        sys_edge();
    dut_->eval();

    if (context_->errorCount() != sim_errors_) {
        sim_errors_ = context_->errorCount();
        results_.fail("simulation reported an error at %.3f us", t / 1e6);
    }
}

void Bench::run_until(uint64_t t)
{
    while (next_event() <= t)
        step();
    now_ = std::max(now_, t);
}

// ===========================================================================
// Camera model
// ===========================================================================
// The sensor launches data and syncs on the falling edge of PCLK.

void Bench::advance_raster()
{
    clock_++;
    if (clock_ < line_clocks_)
        return;
    clock_ = 0;
    line_++;
    if (frame_ >= 0 && line_ < (int)frames_[frame_].lines.size())
        return;
    line_ = 0;

    // frames already laid out while the clock was stopped come first
    if (frame_ >= 0 && frame_ + 1 < (int)frames_.size()) {
        frame_++;
        return;
    }
    if (next_recipe_ >= recipes_.size()) {
        recipes_done_ = true;
        frame_        = -1;
        return;
    }
    build_frame((int)next_recipe_, false);
    next_recipe_++;
    frame_ = (int)frames_.size() - 1;
}

void Bench::camera_fall()
{
    if (!camera_running_) {
        dut_->cam_vsync = 0;
        dut_->cam_hsync = 0;
        return;
    }
    advance_raster();
    if (frame_ < 0) {
        dut_->cam_vsync = 0;
        dut_->cam_hsync = 0;
        return;
    }
    CameraFrame    &f    = frames_[frame_];
    if (line_ == 0 && clock_ == 0) {
        bool fast = f.recipe >= 0 && recipes_[f.recipe].kind == Kind::fast_clock;
        cam_.set_period(fast ? recipes_[f.recipe].period : CAM_PERIOD_PS);
    }
    const LineSpec &spec = f.lines[line_];
    bool            hsync = clock_ < spec.pixels;
    dut_->cam_vsync = spec.vsync;
    dut_->cam_hsync = hsync;
    dut_->cam_data  = hsync && spec.row >= 0 ? pixel_code(f.id, clock_, spec.row) : (uint32_t)(random_() & 0x3FF);

    bool stop_here = f.recipe >= 0 && recipes_[f.recipe].kind == Kind::clock_stop &&
                     spec.row == scale_line(recipes_[f.recipe].line) && clock_ == f.width + options_.hblank / 2;
    if (stop_here) {
        // PCLK stops low in the blanking after line `cut`. The stop lasts
        // whole line periods, so the clock returns in the blanking of a
        // line and the lines after it are whole.
        const Recipe &r     = recipes_[f.recipe];
        uint64_t      lines = (uint64_t)std::llround(r.ms * 1e9 / (CAM_PERIOD_PS * line_clocks_));
        cam_.stop();
        skip_clocks_   = lines * (uint64_t)line_clocks_;
        clock_restart_ = now_ + (uint64_t)(skip_clocks_ * CAM_PERIOD_PS);
        // Frames that pass during the stop never reach the pins. The frame in
        // which the clock returns is seen only in part.
        status_frame_      = r.status >= 0 ? frame_ : -1;
        uint64_t remaining = skip_clocks_;
        uint64_t left      = (uint64_t)(f.lines.size() - (size_t)line_) * (uint64_t)line_clocks_ - (uint64_t)clock_;
        bool     passed    = false;
        while (remaining >= left && next_recipe_ < recipes_.size()) {
            remaining -= left;
            build_frame((int)next_recipe_, true);
            left   = (uint64_t)frames_.back().lines.size() * (uint64_t)line_clocks_;
            passed = true;
        }
        if (passed) {
            CameraFrame &back = frames_.back();
            back.restart      = true;
            int landing       = (int)((remaining + (uint64_t)clock_) / (uint64_t)line_clocks_);
            const LineSpec &at = back.lines[(size_t)landing];
            results_.note("clock returns %.1f ms later in line %d of camera frame %d (%s)", r.ms, landing, back.id,
                          at.vsync ? "VSYNC line" : at.row >= 0 ? "active line" : "blank line");
            if (at.vsync)
                back.restart = false;
        }
    }

    if (clock_ != 0)
        return;

    // line starts: status samples, actions
    if (line_ == 0 && spec.vsync) {
        if (last_vsync_ps_)
            vsync_gap_max_ps_ = std::max(vsync_gap_max_ps_, now_ - last_vsync_ps_);
        last_vsync_ps_ = now_;
        if (status_frame_ >= 0)
            status_at_ = now_ + (uint64_t)(line_clocks_ * CAM_PERIOD_PS);
    }
    if (f.recipe < 0)
        return;
    const Recipe &r = recipes_[f.recipe];

    // the frame is over: its status is taken a line after the next VSYNC
    if (line_ == (int)f.lines.size() - 1 && r.status >= 0)
        status_frame_ = frame_;
    if (spec.row < 0)
        return;
    int cut = scale_line(r.line);
    if (r.write_geometry && spec.row == scale_line(r.write_line)) {
        dut_->geometry_width  = r.write_width;
        dut_->geometry_height = r.write_height;
        geometry_pulse_       = true;
    }
    if (r.kind == Kind::reset_cam && spec.row == cut) {
        dut_->raw_cam  = 1;
        reset_release_ = now_ + 200000;
    }
}

// ===========================================================================
// Pixel clock: stream checkers and write port
// ===========================================================================

int Bench::identify(const StreamFrame &s) const
{
    if (s.pixels.empty())
        return -1;
    size_t n = std::min<size_t>(s.pixels.size(), 16);
    for (size_t k = 0; k < frames_.size(); k++) {
        const CameraFrame &f = frames_[k];
        bool               match = f.width > 0 && f.height > 0;
        for (size_t i = 0; i < n && match; i++) {
            int x = (int)(i % (size_t)f.width), y = (int)(i / (size_t)f.width);
            if ((uint8_t)(pixel_code(f.id, x, y) >> 2) != s.pixels[i])
                match = false;
        }
        if (match)
            return (int)k;
    }
    return -1;
}

void Bench::close_stream(StreamFrame &s, bool good, bool writer)
{
    const char *where = writer ? "writer stream" : "capture stream";
    int         k     = identify(s);
    s.open            = false;
    if (writer && good) {
        guard_known_ = true;
        guard_tag_   = s.tag;
    }
    if (k < 0) {
        results_.fail("%s: a %s frame of %zu pixels matches no camera frame at %.3f us", where, good ? "good" : "bad",
                      s.pixels.size(), now_ / 1e6);
        return;
    }
    CameraFrame &f = frames_[k];
    int &outcome   = writer ? f.writer_outcome : f.capture_outcome;
    int &last      = writer ? last_writer_ : last_capture_;
    if (outcome != 0)
        results_.fail("%s: camera frame %d delivered twice", where, f.id);
    if (k <= last)
        results_.fail("%s: camera frame %d delivered after frame %d", where, f.id, frames_[last].id);
    last    = k;
    outcome = good ? 1 : 2;
    if (writer)
        writer_frames_.push_back({k, good, s.tag});

    if (!good)
        return;

    // a good frame is the camera frame exactly: size, pixels, line ends
    size_t expected = (size_t)f.width * (size_t)f.height;
    bool   ok       = s.pixels.size() == expected && (int)s.line_ends.size() == f.height;
    if (!ok) {
        results_.fail("%s: good frame of camera frame %d has %zu pixels and %zu line ends, expected %d x %d", where,
                      f.id, s.pixels.size(), s.line_ends.size(), f.width, f.height);
        return;
    }
    for (int y = 0; y < f.height && ok; y++) {
        if (s.line_ends[y] != (y + 1) * f.width - 1) {
            results_.fail("%s: camera frame %d line %d ends at pixel %d", where, f.id, y, s.line_ends[y]);
            ok = false;
        }
        for (int x = 0; x < f.width && ok; x++) {
            uint8_t expect = (uint8_t)(pixel_code(f.id, x, y) >> 2);
            uint8_t got    = s.pixels[(size_t)y * f.width + x];
            if (got != expect) {
                results_.fail("%s: camera frame %d pixel (%d, %d): expected %02x (data[9:2] of %03x), got %02x; "
                              "the good frame is spliced or corrupt",
                              where, f.id, x, y, expect, pixel_code(f.id, x, y), got);
                ok = false;
            }
        }
    }
    if (ok)
        results_.pass();
}

void Bench::stream_word(StreamFrame &s, bool valid, uint32_t word, bool writer)
{
    if (!valid)
        return;
    const char *where = writer ? "writer stream" : "capture stream";
    bool sof  = (word >> STREAM_SOF) & 1;
    bool eol  = (word >> STREAM_EOL) & 1;
    bool eof  = (word >> STREAM_EOF) & 1;
    bool good = (word >> STREAM_GOOD) & 1;

    if (sof) {
        if (s.open) {
            results_.fail("%s: start of frame at %.3f us while the previous frame (%zu pixels) was never closed",
                          where, now_ / 1e6, s.pixels.size());
            close_stream(s, false, writer);
        }
        s        = StreamFrame();
        s.open   = true;
        if (writer) {
            s.tag = dut_->stream_tag;
            // The tag steps by two where the next one would name the slot
            // of the newest good frame.
            uint16_t expected = (uint16_t)(last_tag_ + 1);
            if (guard_known_ && (expected & 15u) == (guard_tag_ & 15u))
                expected++;
            if (tag_known_)
                results_.check(s.tag == expected, "writer stream: frame tag %u follows %u, expected %u", s.tag,
                               last_tag_, expected);
            tag_known_ = true;
            last_tag_  = s.tag;
        }
    } else if (!s.open) {
        results_.fail("%s: word %03x outside a frame at %.3f us", where, word, now_ / 1e6);
        return;
    }
    if (writer && dut_->stream_tag != s.tag)
        results_.fail("writer stream: tag changed from %u to %u inside a frame", s.tag, dut_->stream_tag);

    if (eof && !good) {
        // the closing word of a bad frame carries no pixel
        if (sof || eol)
            results_.fail("%s: closing word %03x of a bad frame has sof or eol set, so it carries a pixel", where, word);
        close_stream(s, false, writer);
        return;
    }
    if (good && !eof)
        results_.fail("%s: good bit without eof in word %03x", where, word);
    s.pixels.push_back((uint8_t)(word & 0xFF));
    if (eol)
        s.line_ends.push_back((int)s.pixels.size() - 1);
    if (eof) {
        if (!eol)
            results_.fail("%s: last pixel of a good frame without eol", where);
        close_stream(s, true, writer);
    }
}

void Bench::pix_edge()
{
    stream_word(capture_stream_, dut_->capture_valid, dut_->capture_data, false);
    stream_word(writer_stream_, dut_->stream_valid, dut_->stream_data, true);

    // The write port takes words with short random stalls and a burst once
    // its sixteen words are in.
    dut_->word_ready  = (random_() % 16) != 0;
    dut_->burst_ready = words_since_burst_ >= 16 && (random_() % 4) != 0;
}

// ===========================================================================
// System clock: register writes and health
// ===========================================================================

void Bench::sys_edge()
{
    dut_->geometry_valid = geometry_pulse_;
    geometry_pulse_      = false;
    if (now_ >= status_at_) {
        status_at_ = UINT64_MAX;
        sample_status(status_frame_);
        status_frame_ = -1;
    }
}

void Bench::sample_status(int frame_index)
{
    const CameraFrame &f = frames_[frame_index];
    const Recipe      &r = recipes_[f.recipe];
    bool     lost   = dut_->lost;
    unsigned causes = dut_->causes;
    if (r.status == 0) {
        results_.check(!lost && causes == 0,
                       "recipe line %d: after camera frame %d the channel should be clear, status is lost %d causes "
                       "%02x",
                       r.number, f.id, lost, causes);
        expected_lost_    = false;
        vsync_gap_max_ps_ = 0;
    } else {
        // A start of frame missing for longer than the frame time-out adds
        // its cause, whatever else the recipe provoked. Within 0.1 percent
        // of the limit either outcome is taken.
        double   gap_us   = vsync_gap_max_ps_ / 1e6;
        unsigned expected = r.causes | (gap_us > FRAME_TIMEOUT_US * 1.001 ? 0x04u : 0u);
        bool     either   = gap_us > FRAME_TIMEOUT_US * 0.999 && gap_us <= FRAME_TIMEOUT_US * 1.001;
        results_.check(lost && (causes == expected || (either && causes == (expected | 0x04u))),
                       "recipe line %d: after camera frame %d expected lost with causes %02x, status is lost %d "
                       "causes %02x",
                       r.number, f.id, expected, lost, causes);
        if (!expected_lost_)
            expected_entries_++;
        expected_lost_ = true;
    }
}

// ===========================================================================
// Frame memory
// ===========================================================================
// Slot = tag mod 16, pixel 4j in bits 7 to 0 of word j,
// W / 4 words a row, bursts of 16 words at word address bits 22 to 4.

void Bench::check_bursts()
{
    size_t next = 0;
    int    words_row = options_.width / 4;
    for (const WriterFrame &w : writer_frames_) {
        const CameraFrame &f     = frames_[w.camera];
        uint32_t           slot  = w.tag & 15u;
        uint32_t           base  = options_.layout_b ? ((uint32_t)(options_.channel & 1) << 18) | (slot << 14)
                                                     : (slot << 15);
        uint32_t           count = (uint32_t)(f.width * f.height / 64);
        bool               fits  = f.width == options_.width && f.height == options_.height;
        uint32_t           index = 0;
        while (next < bursts_.size() && bursts_[next].address == base + index) {
            if (w.good && fits) {
                for (int k = 0; k < 16; k++) {
                    uint32_t word  = (index * 16 + (uint32_t)k);
                    int      y     = (int)(word / (uint32_t)words_row);
                    int      x     = (int)(word % (uint32_t)words_row) * 4;
                    uint32_t value = 0;
                    for (int p = 0; p < 4; p++)
                        value |= (pixel_code(f.id, x + p, y) >> 2) << (8 * p);
                    if (bursts_[next].data[k] != value) {
                        results_.fail("frame tag %u burst %05x word %d: expected %08x, got %08x", w.tag,
                                      bursts_[next].address, k, value, bursts_[next].data[k]);
                        break;
                    }
                }
            }
            index++;
            next++;
        }
        if (w.good && fits)
            results_.check(index == count, "frame tag %u (camera frame %d) left %u of its %u bursts at slot %u", w.tag,
                           f.id, index, count, slot);
        else if (w.good)
            results_.fail("frame tag %u of %d x %d marked good by the writer, which stores only %d x %d", w.tag,
                          f.width, f.height, options_.width, options_.height);
    }
    results_.check(next == bursts_.size(), "%zu bursts from burst %05x on belong to no frame in order",
                   bursts_.size() - next, next < bursts_.size() ? bursts_[next].address : 0);
}

// ===========================================================================
// Outcomes
// ===========================================================================

void Bench::report()
{
    static const char *names[] = {"absent", "good", "bad"};
    for (const CameraFrame &f : frames_) {
        if (f.recipe < 0 && !f.restart)
            continue;
        Expect expect = f.restart ? Expect::absent : recipes_[f.recipe].expect;
        int    line   = f.recipe >= 0 ? recipes_[f.recipe].number : 0;
        auto   allowed = [&](int outcome) {
            switch (expect) {
            case Expect::good: return outcome == 1;
            case Expect::bad: return outcome == 2;
            case Expect::absent: return outcome == 0;
            case Expect::bad_or_absent: return outcome != 1;
            case Expect::good_or_bad: return outcome != 0;
            default: return true;
            }
        };
        results_.check(allowed(f.capture_outcome), "camera frame %d (recipe line %d%s): capture stream %s, expected %s",
                       f.id, line, f.restart ? ", clock restarted inside it" : "", names[f.capture_outcome],
                       expect_name(expect));
        bool fits = f.width == options_.width && f.height == options_.height;
        if (fits)
            results_.check(allowed(f.writer_outcome),
                           "camera frame %d (recipe line %d%s): writer stream %s, expected %s", f.id, line,
                           f.restart ? ", clock restarted inside it" : "", names[f.writer_outcome],
                           expect_name(expect));
        else
            results_.check(f.writer_outcome != 1, "camera frame %d of %d x %d is good at the writer", f.id, f.width,
                           f.height);
    }
    check_bursts();
    int ignored = 0;
    for (const CameraFrame &f : frames_)
        ignored += f.capture_outcome == 1 ? f.extra : 0;
    results_.check(dut_->lines_ignored == (uint16_t)ignored, "lines_ignored %u, expected %d", dut_->lines_ignored,
                   ignored);
    uint16_t entries = (uint16_t)(dut_->loss_events - loss_events_start_);
    results_.check(entries == expected_entries_, "loss_events counted %u entries into the lost state, expected %d",
                   entries, expected_entries_);
    int good = 0, bad = 0;
    for (const CameraFrame &f : frames_) {
        good += f.capture_outcome == 1;
        bad += f.capture_outcome == 2;
    }
    results_.note("camera frames %zu, captured good %d, bad %d, bursts %zu", frames_.size(), good, bad,
                  bursts_.size());
}

int Bench::run()
{
    if (!load())
        return results_.finish();
    // frames are referenced while new ones are laid out
    frames_.reserve(recipes_.size() * 64 + 64);

    dut_->raw_cam = 1;
    dut_->raw_pix = 1;
    dut_->raw_sys = 1;
    dut_->layout_b        = options_.layout_b;
    dut_->frame_width     = options_.width;
    dut_->geometry_width  = options_.width;
    dut_->geometry_height = options_.height;
    dut_->line_timeout    = options_.line_timeout;
    dut_->frame_timeout   = (uint32_t)FRAME_TIMEOUT_US;
    dut_->clock_timeout   = 1000;
    dut_->eval();
    camera_width_  = recipes_[0].camera_width;
    camera_height_ = recipes_[0].camera_height;
    line_clocks_   = camera_width_ + options_.hblank;

    // The camera runs blank lines until the resets are released and the
    // geometry has crossed, then starts its first frame.
    run_until(500000);
    dut_->raw_cam = 0;
    dut_->raw_pix = 0;
    dut_->raw_sys = 0;
    run_until(now_ + 2000000);
    geometry_pulse_ = true;
    run_until(now_ + 20000000);
    loss_events_start_ = dut_->loss_events;
    clock_          = line_clocks_;
    line_           = 0;
    frame_          = -1;
    camera_running_ = true;

    // watchdog on simulated time: the recipe length plus one second
    double total_ms = 1000.0;
    for (const Recipe &r : recipes_)
        total_ms += 2.0 * r.ms + 1.2 * (r.camera_height + 12) * (r.camera_width + options_.hblank) * CAM_PERIOD_PS *
                                         1e-9;
    uint64_t limit = now_ + (uint64_t)(total_ms * 1e9);
    while (!recipes_done_ && now_ < limit)
        run_until(now_ + 1000000000ull);
    if (!results_.check(recipes_done_, "watchdog: the recipe did not finish within %.0f ms", total_ms))
        return results_.finish();
    run_until(now_ + 2000000000ull);
    report();
    return results_.finish();
}

} // namespace

int main(int argc, char **argv)
{
    Options  options;
    uint64_t value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--width", "320"), value))
        options.width = (int)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--height", "180"), value))
        options.height = (int)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--hblank", "80"), value))
        options.hblank = (int)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--layout-b", "0"), value))
        options.layout_b = value != 0;
    if (tbs::parse_number(tbs::argument(argc, argv, "--channel", "0"), value))
        options.channel = (int)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--seed", "1"), value))
        options.seed = (uint32_t)value;
    options.recipe = tbs::argument(argc, argv, "--recipe");

    // four line periods in system clocks, as the line time-out default
    options.line_timeout = (uint32_t)std::ceil(4.0 * (options.width + options.hblank) * CAM_PERIOD_PS / SYS_PERIOD_PS);

    auto context = std::make_unique<VerilatedContext>();
    context->fatalOnError(false);
    context->errorLimit(1 << 30);
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtb_camera_top>(context.get());
    std::printf("tb_camera: %s, %d x %d, layout %c, channel %d\n", options.recipe.c_str(), options.width,
                options.height, options.layout_b ? 'B' : 'A', options.channel);
    Bench bench(context.get(), dut.get(), options);
    int   code = bench.run();
    dut->final();
    return code;
}
