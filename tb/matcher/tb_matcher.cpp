// ---------------------------------------------------------------------------
// tb_matcher.cpp   block matcher against the bit-exact model
// ---------------------------------------------------------------------------
#include <deque>
#include <memory>

#include "Vmtd_matcher.h"
#include "verilated.h"

#include "core_tb.h"

using namespace tb;

namespace {

const uint64_t FRAME_END_TIMEOUT = 20000;   // clocks from eof to frame_end
const uint64_t CLOCK_LIMIT       = 400000000;

// ===========================================================================
// Expected frames
// ===========================================================================

struct Expected {
    std::string           label;
    bool                  good = true;
    uint16_t              tag  = 0;
    uint32_t              time = 0;
    Bits                  config;
    std::vector<uint32_t> pairs;
    uint64_t              eof_clock = 0;
};

struct Observed {
    std::vector<uint32_t> pairs;
};

// ===========================================================================
// Bench
// ===========================================================================

class Bench {
public:
    Bench(Results &results, const Layout &layout, uint32_t seed)
        : results_(results), layout_(layout), random_(seed)
    {
        mtd_variant_init(&variant_, TB_VARIANT);
        mtd_registers_default(&regs_);
        if (mtd_templates_alloc(&templates_, &variant_))
            std::abort();
        pairs_.resize((size_t)variant_.tiles_x * variant_.tiles_y);
        config_ = pack_config(layout_, regs_, generation_);

        context_ = std::make_unique<VerilatedContext>();
        dut_     = std::make_unique<Vmtd_matcher>(context_.get());
        dut_->clk          = 0;
        dut_->reset        = 1;
        dut_->stream_valid = 0;
        dut_->stream_data  = 0;
        dut_->stream_tag   = 0;
        dut_->time_us      = time_;
        drive_config();
        dut_->eval();
        for (int i = 0; i < 4; i++)
            tick();
        dut_->reset = 0;
        tick();
    }

    ~Bench()
    {
        dut_->final();
        mtd_templates_free(&templates_);
    }

    bool run(const std::vector<RecipeLine> &lines, const std::string &path);

private:
    // -----------------------------------------------------------------------
    // Clock and monitor
    // -----------------------------------------------------------------------
    void drive_config()
    {
        for (size_t i = 0; i < config_.size(); i++)
            dut_->configuration[i] = config_[i];
    }

    // The microsecond time steps every 89 clocks, as at the pixel clock.
    void advance_time()
    {
        if (++time_phase_ >= 89) {
            time_phase_ = 0;
            time_++;
        }
    }

    void tick()
    {
        advance_time();
        edge();
    }

    void edge()
    {
        dut_->time_us = time_;
        dut_->clk     = 1;
        dut_->eval();
        clock_++;
        monitor();
        dut_->clk = 0;
        dut_->eval();
    }

    void monitor()
    {
        if (dut_->pair_valid)
            observed_.pairs.push_back(dut_->pair_data);
        if (dut_->frame_end)
            frame_end();
        if (!pending_.empty() && pending_.front().eof_clock != 0
            && clock_ > pending_.front().eof_clock + FRAME_END_TIMEOUT) {
            results_.fail("%s: no frame_end within %" PRIu64 " clocks of eof", pending_.front().label.c_str(),
                          FRAME_END_TIMEOUT);
            pending_.pop_front();
            observed_.pairs.clear();
        }
    }

    void frame_end()
    {
        Bits descriptor = make_bits(layout_.width("BANK_WIDTH"));
        for (size_t i = 0; i < descriptor.size(); i++)
            descriptor[i] = dut_->frame_descriptor[i];

        if (pending_.empty()) {
            results_.fail("frame_end at clock %" PRIu64 " with no frame outstanding", clock_);
            observed_.pairs.clear();
            return;
        }
        Expected expected = pending_.front();
        pending_.pop_front();
        compare(expected, descriptor);
        std::printf("  %s: %s, %zu pairs, model %zu\n", expected.label.c_str(), expected.good ? "good" : "bad",
                    observed_.pairs.size(), expected.pairs.size());
        last_count_ = (int)observed_.pairs.size();
        observed_.pairs.clear();
    }

    void compare(const Expected &expected, const Bits &descriptor);

    // -----------------------------------------------------------------------
    // Frames
    // -----------------------------------------------------------------------
    void stream(const Image &image, bool good, int cut_line, int cut_column, const std::string &label);
    void drain();

    // recipe state
    Results             &results_;
    const Layout        &layout_;
    std::mt19937         random_;
    mtd_variant          variant_;
    mtd_registers        regs_;
    mtd_templates        templates_;
    std::vector<mtd_pair> pairs_;
    Ground               ground_;
    Pose                 pose_;
    StreamShape          shape_;
    double               pan_[2]  = {0, 0};
    double               turn_    = 0;
    double               zoom_    = 0;
    unsigned             generation_ = 0;
    uint16_t             next_tag_   = 0;
    bool                 step_time_at_eof_ = false;

    struct Change {
        std::string name, value;
        double      fraction = 0;   // of the frame's clocks, 0 means in the sof clock
        bool        at_sof   = false;
    };
    std::vector<Change>  changes_;

    // simulation state
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vmtd_matcher>     dut_;
    Bits                              config_;
    uint64_t                          clock_      = 0;
    uint32_t                          time_       = 0xFFFFF000u;
    int                               time_phase_ = 0;
    std::deque<Expected>              pending_;
    Observed                          observed_;
    int                               last_count_ = -1;
    int                               model_count_ = -1;
    std::vector<mtd_pair>             last_pairs_;
    int                               frames_ = 0;
};

// ===========================================================================
// Record comparison
// ===========================================================================

void Bench::compare(const Expected &expected, const Bits &descriptor)
{
    const char *label = expected.label.c_str();
    uint64_t    tag   = get_field(descriptor.data(), layout_.field("BANK_TAG"));
    uint64_t    good  = get_field(descriptor.data(), layout_.field("BANK_GOOD"));
    uint64_t    count = get_field(descriptor.data(), layout_.field("BANK_COUNT"));
    uint64_t    time  = get_field(descriptor.data(), layout_.field("BANK_TIME"));
    Bits        config = get_wide(descriptor.data(), layout_.field("BANK_CONFIG"));
    int         width  = layout_.width("CFG_WIDTH");

    results_.check(tag == expected.tag, "%s: descriptor tag %" PRIu64 ", expected %u", label, tag, expected.tag);
    results_.check(good == (expected.good ? 1u : 0u), "%s: descriptor good %" PRIu64 ", expected %d", label, good,
                   expected.good ? 1 : 0);
    results_.check(count == observed_.pairs.size(), "%s: descriptor count %" PRIu64 ", %zu pairs were written", label,
                   count, observed_.pairs.size());
    results_.check(time == expected.time, "%s: descriptor time %" PRIu64 ", expected %u (time at eof)", label, time,
                   expected.time);
    results_.check(config == expected.config, "%s: descriptor config %s, expected %s (snapshot at sof)", label,
                   hex(config, width).c_str(), hex(expected.config, width).c_str());

    // Pairs of a bad frame are not defined; its templates are dropped.
    if (!expected.good)
        return;

    const std::vector<uint32_t> &got = observed_.pairs;
    size_t common = std::min(got.size(), expected.pairs.size());
    size_t first  = common;
    for (size_t i = 0; i < common; i++)
        if (got[i] != expected.pairs[i]) {
            first = i;
            break;
        }
    if (first == common && got.size() == expected.pairs.size()) {
        results_.pass();
        return;
    }
    if (first < common)
        results_.fail("%s: pair %zu of %zu is %s, model %s", label, first, expected.pairs.size(),
                      pair_text(got[first]).c_str(), pair_text(expected.pairs[first]).c_str());
    else if (got.size() > expected.pairs.size())
        results_.fail("%s: %zu pairs, model %zu; first extra %s", label, got.size(), expected.pairs.size(),
                      pair_text(got[common]).c_str());
    else
        results_.fail("%s: %zu pairs, model %zu; first missing %s", label, got.size(), expected.pairs.size(),
                      pair_text(expected.pairs[common]).c_str());
}

// ===========================================================================
// One frame through the bench and the model
// ===========================================================================

void Bench::stream(const Image &image, bool good, int cut_line, int cut_column, const std::string &label)
{
    StreamFrame schedule = schedule_frame(image, good, cut_line, cut_column, shape_, random_);
    Expected    expected;
    char        text[160];
    uint16_t    tag = next_tag_++;

    std::snprintf(text, sizeof text, "%s frame %d (tag %u)", label.c_str(), frames_++, tag);
    expected.label = text;
    expected.good  = good;
    expected.tag   = tag;

    // Mid-frame changes are resolved to clocks of this frame's schedule.
    struct Timed {
        size_t      clock;
        std::string name, value;
    };
    std::vector<Timed> timed;
    for (const Change &change : changes_) {
        size_t at = change.at_sof ? schedule.sof_clock
                                  : (size_t)(change.fraction * (double)schedule.clocks.size());
        if (at >= schedule.clocks.size())
            at = schedule.clocks.size() - 1;
        if (at <= schedule.sof_clock + 1 && !change.at_sof)
            at = schedule.sof_clock + 2;
        timed.push_back(Timed{at, change.name, change.value});
    }
    changes_.clear();

    // model registers are those in force at the sof clock
    mtd_registers frame_regs = regs_;
    unsigned      frame_generation = generation_;
    for (const Timed &t : timed)
        if (t.clock <= schedule.sof_clock) {
            if (const char *reason = set_register(frame_regs, t.name, t.value))
                results_.fail("%s: register %s: %s", text, t.name.c_str(), reason);
            frame_generation++;
        }
    expected.config = pack_config(layout_, frame_regs, frame_generation);

    model_count_ = -1;
    if (good) {
        mtd_frame frame = image.view();
        int       count = mtd_match(&variant_, &frame_regs, &templates_, &frame, pairs_.data());
        for (int i = 0; i < count; i++)
            expected.pairs.push_back(pair_word(pairs_[(size_t)i]));
        last_pairs_.assign(pairs_.begin(), pairs_.begin() + count);
        model_count_ = count;
        mtd_templates_cut(&templates_, &variant_, &frame);
    } else {
        templates_.present = 0;
        last_pairs_.clear();
    }

    // clock through the schedule
    std::uniform_int_distribution<uint32_t> junk(0, 0xFFFF);
    bool   pushed = false;
    for (size_t c = 0; c < schedule.clocks.size(); c++) {
        uint16_t entry = schedule.clocks[c];

        for (const Timed &t : timed)
            if (t.clock == c) {
                if (const char *reason = set_register(regs_, t.name, t.value))
                    results_.fail("%s: register %s: %s", text, t.name.c_str(), reason);
                generation_++;
                config_ = pack_config(layout_, regs_, generation_);
                drive_config();
            }

        // The tag is only promised stable from sof to eof.
        if (c < schedule.sof_clock || c > schedule.eof_clock)
            dut_->stream_tag = (uint16_t)junk(random_);
        else
            dut_->stream_tag = tag;

        dut_->stream_valid = (entry & WORD_VALID) ? 1 : 0;
        dut_->stream_data  = (entry & WORD_VALID) ? (entry & 0x0FFF) : (uint16_t)junk(random_) & 0x0FFF;

        advance_time();
        if (c == schedule.eof_clock) {
            if (step_time_at_eof_) {
                time_++;
                time_phase_ = 0;
            }
            expected.time      = time_;
            expected.eof_clock = clock_ + 1;
            pending_.push_back(expected);
            pushed = true;
        }
        edge();
        if (clock_ > CLOCK_LIMIT) {
            results_.fail("clock limit reached");
            return;
        }
    }
    dut_->stream_valid = 0;
    step_time_at_eof_  = false;
    if (!pushed)
        results_.fail("%s: schedule without eof", text);
}

void Bench::drain()
{
    uint64_t start = clock_;
    while (!pending_.empty() && clock_ < start + 2 * FRAME_END_TIMEOUT)
        tick();
    for (int i = 0; i < 2000; i++)
        tick();
    results_.check(pending_.empty(), "%zu frames without frame_end at the end", pending_.size());
    results_.check(observed_.pairs.empty(), "%zu pairs after the last frame_end", observed_.pairs.size());
}

// ===========================================================================
// Recipe
// ===========================================================================
// Directives, one a line:
//   sequence NAME            drains the bench and starts a new pose
//   ground SEED              texture of the following frames
//   shape P RUN LINE FRAME   idle chance before a word, longest idle run,
//                            idle clocks after a line and after a frame
//   pan T1 T2                motion G of each later frame, pixels (R = range)
//   turn DEGREES ZOOM        rotation and zoom in percent of each later frame
//   tag N                    tag of the next frame
//   set NAME VALUE           register written between frames
//   set_at_sof NAME VALUE    register written in the sof clock of the next frame
//   set_mid NAME VALUE F     register written at fraction F of the next frame
//   time_step_at_eof         the microsecond time steps in the next eof clock
//   reset                    matcher reset between frames
//   frame | flat LEVEL | bad LINE COLUMN
//   expect_pairs F           model pairs of the last frame, at least F of the tiles
//   expect_no_pairs          model and RTL give no pair for the last frame
//   expect_offset DX DY      every model pair of the last frame within half a
//                            pixel of (DX, DY)
// A pair's offset is the negated pan, because G maps frame i to frame i-1.

bool Bench::run(const std::vector<RecipeLine> &lines, const std::string &path)
{
    std::string sequence = "start";
    const int   tiles    = variant_.tiles_x * variant_.tiles_y;

    auto value_of = [&](const std::string &word, double &value) { return parse_value(word, variant_.range, value); };

    for (const RecipeLine &line : lines) {
        const std::vector<std::string> &w = line.words;
        const std::string              &op = w[0];
        auto bad_line = [&]() {
            results_.fail("%s:%d: cannot parse '%s'", path.c_str(), line.number, op.c_str());
            return false;
        };
        double    a = 0, b = 0, c = 0, d = 0;
        long long n = 0;

        if (op == "sequence" && w.size() == 2) {
            drain();
            sequence = w[1];
            std::printf("sequence %s\n", sequence.c_str());
            pose_ = Pose();
        } else if (op == "ground" && w.size() == 2 && parse_integer(w[1], n)) {
            ground_ = Ground((uint32_t)n);
        } else if (op == "shape" && w.size() == 5 && parse_number(w[1], a) && parse_number(w[2], b)
                   && parse_number(w[3], c) && parse_number(w[4], d)) {
            shape_.gap_probability = a;
            shape_.gap_run_max     = (int)b;
            shape_.line_blank      = (int)c;
            shape_.frame_blank     = (int)d;
        } else if (op == "pan" && w.size() == 3 && value_of(w[1], a) && value_of(w[2], b)) {
            pan_[0] = a;
            pan_[1] = b;
        } else if (op == "turn" && w.size() == 3 && parse_number(w[1], a) && parse_number(w[2], b)) {
            turn_ = a;
            zoom_ = b;
        } else if (op == "tag" && w.size() == 2 && parse_integer(w[1], n)) {
            next_tag_ = (uint16_t)n;
        } else if (op == "set" && w.size() == 3) {
            if (const char *reason = set_register(regs_, w[1], w[2])) {
                results_.fail("%s:%d: %s", path.c_str(), line.number, reason);
                return false;
            }
            generation_++;
            config_ = pack_config(layout_, regs_, generation_);
            drive_config();
        } else if (op == "set_at_sof" && w.size() == 3) {
            changes_.push_back(Change{w[1], w[2], 0.0, true});
        } else if (op == "set_mid" && w.size() == 4 && parse_number(w[3], a) && a > 0 && a < 1) {
            changes_.push_back(Change{w[1], w[2], a, false});
        } else if (op == "time_step_at_eof" && w.size() == 1) {
            step_time_at_eof_ = true;
        } else if (op == "reset" && w.size() == 1) {
            dut_->reset = 1;
            for (int i = 0; i < 3; i++)
                tick();
            dut_->reset = 0;
            tick();
            templates_.present = 0;
            pending_.clear();
            observed_.pairs.clear();
        } else if ((op == "frame" && w.size() == 1) || (op == "flat" && w.size() == 2 && parse_integer(w[1], n))
                   || (op == "bad" && w.size() == 3 && parse_integer(w[1], n) && parse_number(w[2], a))) {
            // A bad frame keeps at least its sof word, because a lone eof
            // starts no frame and takes no tag.
            if (op == "bad" && ((n == 0 && a < 1) || n < 0 || a < 0 || n >= variant_.height || a >= variant_.width))
                return bad_line();
            pose_.advance_motion(turn_, zoom_, pan_[0], pan_[1]);
            Image image = op == "flat" ? flat_image(variant_.width, variant_.height, (int)n)
                                       : render(ground_, pose_, variant_.width, variant_.height);
            if (op == "bad")
                stream(image, false, (int)n, (int)a, sequence);
            else
                stream(image, true, 0, 0, sequence);
        } else if (op == "expect_pairs" && w.size() == 2 && parse_number(w[1], a)) {
            results_.check(model_count_ >= 0 && model_count_ >= a * tiles,
                           "%s:%d: %s: model gives %d pairs of %d tiles, expected at least %.0f%%", path.c_str(),
                           line.number, sequence.c_str(), model_count_, tiles, 100 * a);
        } else if (op == "expect_no_pairs" && w.size() == 1) {
            drain();
            results_.check(model_count_ == 0 && last_count_ == 0,
                           "%s:%d: %s: pairs expected none, model %d, RTL %d", path.c_str(), line.number,
                           sequence.c_str(), model_count_, last_count_);
        } else if (op == "expect_offset" && w.size() == 3 && value_of(w[1], a) && value_of(w[2], b)) {
            int outside = 0;
            for (const mtd_pair &pair : last_pairs_)
                if (std::fabs(pair.dx - 16 * a) > 8 || std::fabs(pair.dy - 16 * b) > 8)
                    outside++;
            results_.check(!last_pairs_.empty() && outside == 0,
                           "%s:%d: %s: %d of %zu model pairs more than half a pixel from (%g, %g)", path.c_str(),
                           line.number, sequence.c_str(), outside, last_pairs_.size(), a, b);
        } else {
            return bad_line();
        }
        if (results_.failed() > 200) {
            results_.fail("stopping after 200 failures");
            return false;
        }
    }
    drain();
    return true;
}

} // namespace

// ===========================================================================
// Main
// ===========================================================================

int main(int argc, char **argv)
{
    Results results;
    Options options;
    Layout  layout;

    Verilated::commandArgs(argc, argv);
    if (!parse_options(argc, argv, options) || !layout.load(options.defs.c_str(), results))
        return results.finish() | 1;

    std::vector<RecipeLine> lines;
    if (!read_recipe(options.cases, lines, results))
        return results.finish() | 1;

    std::printf("matcher testbench, variant %c, recipe %s\n", TB_VARIANT, options.cases.c_str());
    Bench bench(results, layout, options.seed);
    bench.run(lines, options.cases);
    return results.finish();
}
