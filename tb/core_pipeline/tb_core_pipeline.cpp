// ---------------------------------------------------------------------------
// tb_core_pipeline.cpp   matcher to motion chain against the model trace
// ---------------------------------------------------------------------------
#include <algorithm>
#include <deque>
#include <functional>
#include <memory>

#include "Vtb_core_pipeline_top.h"
#include "verilated.h"

#include "core_tb.h"

using namespace tb;

namespace {

const uint64_t STEP_LIMIT = 400000000;

// ===========================================================================
// Model trace of one frame
// ===========================================================================

struct FitLine {
    int        valid = 0, pairs = 0, inliers = 0, best = -1;
    uint32_t   score = 0;
    mtd_affine motion{};
};

struct Trace {
    bool                  good = true;
    std::vector<uint32_t> pairs;
    bool                  has_fit = false;
    FitLine               fit;
    int                   distance = 0;
    bool                  has_map  = false;
    mtd_affine            near_map{}, far_map{};
    bool                  has_list = false;

    // what the chain gave
    bool seen_frame_end = false;
    bool seen_fit       = false;
    bool seen_motion    = false;
};

// Parses the records of one frame; returns false on any line it cannot read.
bool parse_trace(const std::string &text, unsigned channel, unsigned tag, Trace &trace, Results &results)
{
    std::istringstream lines(text);
    std::string        line;
    while (std::getline(lines, line)) {
        std::istringstream words(line);
        std::string        kind;
        unsigned           ch = 0, t = 0;
        if (!(words >> kind >> ch >> t) || ch != channel || t != tag) {
            results.fail("model trace line '%s' does not belong to channel %u tag %u", line.c_str(), channel, tag);
            return false;
        }
        bool ok = true;
        if (kind == "frame") {
            int good;
            ok = (bool)(words >> good);
            trace.good = good != 0;
        } else if (kind == "pair") {
            mtd_pair pair;
            ok = (bool)(words >> pair.tx >> pair.ty >> pair.dx >> pair.dy);
            trace.pairs.push_back(pair_word(pair));
        } else if (kind == "fit") {
            FitLine &f = trace.fit;
            ok = (bool)(words >> f.valid >> f.pairs >> f.inliers >> f.best >> f.score >> f.motion.m11 >> f.motion.m12
                        >> f.motion.m21 >> f.motion.m22 >> f.motion.t1 >> f.motion.t2);
            trace.has_fit = true;
        } else if (kind == "map") {
            mtd_affine &a = trace.near_map, &b = trace.far_map;
            ok = (bool)(words >> trace.distance >> a.m11 >> a.m12 >> a.m21 >> a.m22 >> a.t1 >> a.t2 >> b.m11 >> b.m12
                        >> b.m21 >> b.m22 >> b.t1 >> b.t2);
            trace.has_map = true;
        } else if (kind == "list") {
            int flags, distance, count, total;
            ok = (bool)(words >> flags >> distance >> count >> total);
            if (ok && trace.has_map && distance != trace.distance)
                ok = false;
            trace.distance = distance;
            trace.has_list = true;
        } else if (kind == "box") {
            int x0, y0, x1, y1;
            ok = (bool)(words >> x0 >> y0 >> x1 >> y1);
        } else {
            ok = false;
        }
        std::string extra;
        if (!ok || (words >> extra)) {
            results.fail("model trace line '%s' not understood", line.c_str());
            return false;
        }
    }
    return true;
}

// ===========================================================================
// Bench
// ===========================================================================

class Bench {
public:
    Bench(Results &results, const Layout &layout, uint32_t seed)
        : results_(results), layout_(layout), random_(seed),
          pix_(11200.0, 0.06, 0.8e9, 0.2), fit_(14400.0, 0.10, 0.33e9, 0.6)
    {
        mtd_variant_init(&variant_, TB_VARIANT);
        mtd_registers_default(&regs_);
        model_ = mtd_channel_create(&variant_, CHANNEL);
        if (!model_)
            std::abort();
        bank_width_   = layout_.width("BANK_WIDTH");
        fit_width_    = layout_.width("FIT_WIDTH");
        motion_width_ = layout_.width("MOTION_WIDTH");

        context_ = std::make_unique<VerilatedContext>();
        dut_     = std::make_unique<Vtb_core_pipeline_top>(context_.get());
        dut_->pix_clk       = 0;
        dut_->fit_clk       = 0;
        dut_->raw_reset_pix = 1;
        dut_->raw_reset_fit = 1;
        dut_->stream_valid  = 0;
        drive_config();
        dut_->eval();
        step_until([&] { return pix_.rises > 8 && fit_.rises > 8; });
        dut_->raw_reset_pix = 0;
        dut_->raw_reset_fit = 0;
        dut_->eval();
        step_until([&] { return !dut_->pix_reset && !dut_->pix_fit_reset_pix && !dut_->pix_fit_reset_fit; });
    }

    ~Bench()
    {
        dut_->final();
        mtd_channel_free(model_);
    }

    bool run(const std::vector<RecipeLine> &lines, const std::string &path);
    void finish();

private:
    void drive_config()
    {
        Bits config = pack_config(layout_, regs_, generation_);
        for (size_t i = 0; i < config.size(); i++)
            dut_->configuration[i] = config[i];
    }

    void step()
    {
        uint64_t t = std::min(pix_.next(), fit_.next());
        bool pix_rose = false, fit_rose = false;
        if (pix_.next() == t)
            pix_rose = pix_.toggle();
        if (fit_.next() == t)
            fit_rose = fit_.toggle();
        dut_->pix_clk = pix_.level();
        dut_->fit_clk = fit_.level();
        dut_->eval();
        if (pix_rose) {
            pix_.rises++;
            pix_side();
        }
        if (fit_rose) {
            fit_.rises++;
            fit_side();
        }
        if (pix_rose || fit_rose)
            dut_->eval();
    }

    bool step_until(const std::function<bool()> &done, uint64_t limit = STEP_LIMIT)
    {
        for (uint64_t i = 0; i < limit; i++) {
            if (done())
                return true;
            step();
        }
        results_.fail("time-out after %" PRIu64 " clock edges", limit);
        return false;
    }

    void pix_side();
    void fit_side();
    void frame(const Image &image, bool good, int cut_line, int cut_column);
    Trace *lookup(unsigned tag, const char *what);

    Results              &results_;
    const Layout         &layout_;
    std::mt19937          random_;
    mtd_variant           variant_;
    mtd_registers         regs_;
    unsigned              generation_ = 0;
    mtd_channel          *model_ = nullptr;
    static const unsigned CHANNEL = 0;
    int                   bank_width_ = 0, fit_width_ = 0, motion_width_ = 0;
    DriftClock            pix_, fit_;
    std::unique_ptr<VerilatedContext>      context_;
    std::unique_ptr<Vtb_core_pipeline_top> dut_;

    Ground                ground_;
    Pose                  pose_;
    StreamShape           shape_;
    double                pan_[2] = {0, 0}, turn_ = 0, zoom_ = 0;

    // stream in flight
    StreamFrame           schedule_;
    size_t                position_  = 0;
    bool                  streaming_ = false;
    uint16_t              tag_       = 0;
    uint16_t              stream_tag_ = 0;
    bool                  guard_valid_ = false;
    uint16_t              guard_tag_   = 0;
    uint32_t              time_      = 0x7FFFF000u;
    int                   time_phase_ = 0;

    std::map<unsigned, Trace> traces_;
    std::vector<uint32_t>     pairs_seen_;
    int                       frames_ = 0;
};

// ===========================================================================
// Pixel side: stream out, pairs and motion records in
// ===========================================================================

void Bench::pix_side()
{
    if (++time_phase_ >= 89) {
        time_phase_ = 0;
        time_++;
    }
    dut_->time_us = time_;

    // matcher output
    if (dut_->pair_valid)
        pairs_seen_.push_back(dut_->pair_data);
    if (dut_->frame_end) {
        Bits descriptor = make_bits(bank_width_);
        for (size_t i = 0; i < descriptor.size(); i++)
            descriptor[i] = dut_->frame_descriptor[i];
        unsigned tag = (unsigned)get_field(descriptor.data(), layout_.field("BANK_TAG"));
        if (Trace *trace = lookup(tag, "frame_end")) {
            trace->seen_frame_end = true;
            if (trace->good) {
                const std::vector<uint32_t> &e = trace->pairs;
                size_t common = std::min(e.size(), pairs_seen_.size()), first = common;
                for (size_t i = 0; i < common; i++)
                    if (e[i] != pairs_seen_[i]) {
                        first = i;
                        break;
                    }
                if (first < common)
                    results_.fail("tag %u: pair %zu is %s, model trace %s", tag, first,
                                  pair_text(pairs_seen_[first]).c_str(), pair_text(e[first]).c_str());
                else
                    results_.check(e.size() == pairs_seen_.size(), "tag %u: %zu pairs, model trace %zu", tag,
                                   pairs_seen_.size(), e.size());
            }
        }
        pairs_seen_.clear();
    }

    // motion records
    if (dut_->motion_valid) {
        Bits record = make_bits(motion_width_);
        for (size_t i = 0; i < record.size(); i++)
            record[i] = dut_->motion[i];
        unsigned tag = (unsigned)get_field(record.data(), layout_.field("MOTION_TAG"));
        Trace   *trace = lookup(tag, "motion record");
        if (trace) {
            if (trace->seen_motion)
                results_.fail("tag %u: second motion record", tag);
            trace->seen_motion = true;
            if (!trace->good)
                results_.fail("tag %u: motion record for a bad frame", tag);
            else {
                int distance = (int)get_field(record.data(), layout_.field("MOTION_DISTANCE"));
                results_.check(distance == trace->distance, "tag %u: k_e %d, model trace %d", tag, distance,
                               trace->distance);
                if (distance == trace->distance && trace->has_map) {
                    mtd_affine near_map = unpack_affine(layout_, record.data(), layout_.field("MOTION_MAP1").lsb);
                    mtd_affine far_map  = unpack_affine(layout_, record.data(), layout_.field("MOTION_MAP2").lsb);
                    results_.check(affine_equal(near_map, trace->near_map) && affine_equal(far_map, trace->far_map),
                                   "tag %u: maps G1 %s G2 %s, model trace G1 %s G2 %s", tag,
                                   affine_text(near_map).c_str(), affine_text(far_map).c_str(),
                                   affine_text(trace->near_map).c_str(), affine_text(trace->far_map).c_str());
                }
            }
        }
    }

    // stream
    if (!streaming_) {
        dut_->stream_valid = 0;
        return;
    }
    uint16_t entry     = schedule_.clocks[position_];
    dut_->stream_valid = (entry & WORD_VALID) ? 1 : 0;
    dut_->stream_data  = entry & 0x0FFF;
    dut_->stream_tag   = stream_tag_;
    if (++position_ >= schedule_.clocks.size())
        streaming_ = false;
}

// ===========================================================================
// Fit side: fit results in
// ===========================================================================

void Bench::fit_side()
{
    if (!dut_->result_valid)
        return;
    Bits descriptor = make_bits(bank_width_);
    Bits fit        = make_bits(fit_width_);
    for (size_t i = 0; i < descriptor.size(); i++)
        descriptor[i] = dut_->result_descriptor[i];
    for (size_t i = 0; i < fit.size(); i++)
        fit[i] = dut_->result_fit[i];
    unsigned tag   = (unsigned)get_field(descriptor.data(), layout_.field("BANK_TAG"));
    Trace   *trace = lookup(tag, "fit result");
    if (!trace)
        return;
    if (trace->seen_fit)
        results_.fail("tag %u: second fit result", tag);
    trace->seen_fit = true;

    int        valid   = (int)get_field(fit.data(), layout_.field("FIT_VALID"));
    int        pairs   = (int)get_field(fit.data(), layout_.field("FIT_PAIRS"));
    int        inliers = (int)get_field(fit.data(), layout_.field("FIT_INLIERS"));
    int        best    = (int)get_signed(fit.data(), layout_.field("FIT_BEST_INDEX"));
    uint32_t   score   = (uint32_t)get_field(fit.data(), layout_.field("FIT_BEST_SCORE"));
    mtd_affine motion  = unpack_affine(layout_, fit.data(), layout_.field("FIT_MOTION").lsb);

    if (!trace->good) {
        results_.check(valid == 0, "tag %u: bad frame with a valid fit", tag);
        return;
    }
    if (!results_.check(trace->has_fit, "tag %u: model trace has no fit record", tag))
        return;
    const FitLine &e = trace->fit;
    bool same = valid == e.valid && pairs == e.pairs && inliers == e.inliers && best == e.best && score == e.score
             && affine_equal(motion, e.motion);
    results_.check(same,
                   "tag %u: fit valid %d N %d inliers %d best %d score %u motion %s, model trace valid %d N %d "
                   "inliers %d best %d score %u motion %s",
                   tag, valid, pairs, inliers, best, score, affine_text(motion).c_str(), e.valid, e.pairs,
                   e.inliers, e.best, e.score, affine_text(e.motion).c_str());
}

Trace *Bench::lookup(unsigned tag, const char *what)
{
    auto found = traces_.find(tag);
    if (found == traces_.end()) {
        results_.fail("%s with tag %u, which no frame had", what, tag);
        return nullptr;
    }
    return &found->second;
}

// ===========================================================================
// One frame through the chain and the model
// ===========================================================================

void Bench::frame(const Image &image, bool good, int cut_line, int cut_column)
{
    // the previous frame leaves the stream first
    step_until([&] { return !streaming_; });

    // Vertical blanking is stretched so the frame period exceeds the fit
    // time of the specification's cycle formula, with margin for the drift.
    double passes     = (double)mtd_fit_budget(&variant_, &regs_) / variant_.lanes;
    double fit_clocks = passes * (variant_.tiles_x * variant_.tiles_y + 43.0 * variant_.lanes + 20) + 2000;
    double needed     = 1.6 * fit_clocks * (14400.0 / 11200.0);
    StreamShape shape = shape_;
    double frame_clocks = (double)image.width * image.height * (1.0 + shape.gap_probability * shape.gap_run_max / 2.0);
    if (needed > frame_clocks + shape.frame_blank)
        shape.frame_blank = (int)(needed - frame_clocks);
    schedule_ = schedule_frame(image, good, cut_line, cut_column, shape, random_);

    // model
    char  *text   = nullptr;
    size_t length = 0;
    FILE  *trace  = open_memstream(&text, &length);
    if (!trace)
        std::abort();
    mtd_frame view = image.view();
    unsigned  tag  = mtd_channel_frame(model_, &regs_, &view, good ? 1 : 0, trace);

    // As the frame writer, the tag steps by two where the next one would
    // name the slot of the newest good frame.
    if (guard_valid_ && (tag_ & 15u) == (guard_tag_ & 15u))
        tag_++;
    if (good) {
        guard_valid_ = true;
        guard_tag_   = tag_;
    }
    std::fclose(trace);
    Trace record;
    bool  parsed = parse_trace(std::string(text, length), CHANNEL, tag, record, results_);
    std::free(text);
    if (!parsed)
        return;
    if (tag != tag_)
        results_.fail("model tag %u, stream tag %u", tag, tag_);
    traces_[tag] = record;
    std::printf("  frame %d (tag %u): %s, model N %zu, fit %s, k_e %d\n", frames_++, tag, good ? "good" : "bad",
                record.pairs.size(), record.has_fit ? (record.fit.valid ? "valid" : "invalid") : "none",
                record.distance);

    drive_config();
    position_    = 0;
    stream_tag_  = tag_++;
    streaming_   = true;
    step_until([&] { return position_ > 0; });
}

// ===========================================================================
// Recipe
// ===========================================================================
// Directives, one a line:
//   ground SEED              texture of the following frames
//   shape P RUN LINE FRAME   idle chance before a word, longest idle run, idle
//                            clocks after a line and after a frame; the frame
//                            gap is stretched to the fit time
//   pan T1 T2                translation of G for each later frame, pixels
//   turn DEGREES ZOOM        rotation and zoom in percent for each later frame
//   set NAME VALUE           register from the next frame on
//   frame | flat LEVEL | bad LINE COLUMN

bool Bench::run(const std::vector<RecipeLine> &lines, const std::string &path)
{
    for (const RecipeLine &line : lines) {
        const std::vector<std::string> &w  = line.words;
        const std::string              &op = w[0];
        double    a = 0, b = 0, c = 0, d = 0;
        long long n = 0;

        if (op == "ground" && w.size() == 2 && parse_integer(w[1], n)) {
            ground_ = Ground((uint32_t)n);
        } else if (op == "shape" && w.size() == 5 && parse_number(w[1], a) && parse_number(w[2], b)
                   && parse_number(w[3], c) && parse_number(w[4], d)) {
            shape_.gap_probability = a;
            shape_.gap_run_max     = (int)b;
            shape_.line_blank      = (int)c;
            shape_.frame_blank     = (int)d;
        } else if (op == "pan" && w.size() == 3 && parse_value(w[1], variant_.range, a)
                   && parse_value(w[2], variant_.range, b)) {
            pan_[0] = a;
            pan_[1] = b;
        } else if (op == "turn" && w.size() == 3 && parse_number(w[1], a) && parse_number(w[2], b)) {
            turn_ = a;
            zoom_ = b;
        } else if (op == "set" && w.size() == 3) {
            if (const char *reason = set_register(regs_, w[1], w[2])) {
                results_.fail("%s:%d: %s", path.c_str(), line.number, reason);
                return false;
            }
            generation_++;
        } else if ((op == "frame" && w.size() == 1) || (op == "flat" && w.size() == 2 && parse_integer(w[1], n))
                   || (op == "bad" && w.size() == 3 && parse_integer(w[1], n) && parse_number(w[2], a) && n >= 0
                       && n < variant_.height && a >= 0 && a < variant_.width && (n > 0 || a >= 1))) {
            pose_.advance_motion(turn_, zoom_, pan_[0], pan_[1]);
            Image image = op == "flat" ? flat_image(variant_.width, variant_.height, (int)n)
                                       : render(ground_, pose_, variant_.width, variant_.height);
            frame(image, op != "bad", (int)n, (int)a);
        } else {
            results_.fail("%s:%d: cannot parse '%s'", path.c_str(), line.number, op.c_str());
            return false;
        }
        if (results_.failed() > 100) {
            results_.fail("stopping after 100 failures");
            return false;
        }
    }
    return true;
}

// Every frame must have passed the matcher, every bank the fitter and every
// good frame the motion unit, and no bank may have been refused.
void Bench::finish()
{
    step_until([&] { return !streaming_; });
    uint64_t quiet_until = fit_.rises + 4000000;
    step_until([&] {
        bool all = true;
        for (const auto &entry : traces_)
            all = all && entry.second.seen_frame_end && entry.second.seen_fit
               && (entry.second.seen_motion || !entry.second.good);
        return all || fit_.rises > quiet_until;
    });
    uint64_t settle = pix_.rises + 5000;
    step_until([&] { return pix_.rises >= settle; });

    for (const auto &entry : traces_) {
        const Trace &t = entry.second;
        results_.check(t.seen_frame_end, "tag %u: no frame_end from the matcher", entry.first);
        results_.check(t.seen_fit, "tag %u: no fit result", entry.first);
        if (t.good)
            results_.check(t.seen_motion, "tag %u: good frame without a motion record", entry.first);
    }
    results_.check(dut_->dropped_frames == 0, "%u frames found no free pair bank", dut_->dropped_frames);
    std::printf("%d frames, %" PRIu64 " pix and %" PRIu64 " fit clocks\n", frames_, pix_.rises, fit_.rises);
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

    std::printf("core pipeline testbench, variant %c, recipe %s\n", TB_VARIANT, options.cases.c_str());
    Bench bench(results, layout, options.seed);
    if (bench.run(lines, options.cases))
        bench.finish();
    return results.finish();
}
