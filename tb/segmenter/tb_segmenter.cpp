// ---------------------------------------------------------------------------
// tb_segmenter.cpp   segmenter on a generated sequence against the model
// ---------------------------------------------------------------------------
#include <functional>
#include <memory>

#include "Vmtd_segmenter.h"
#include "verilated.h"

#include "seg_tb.h"

using namespace seg;

namespace {

// ===========================================================================
// Sequence
// ===========================================================================

struct Mover {
    int    size = 12;
    int    contrast = 45;
    double x = 0, y = 0;
    double vx = 0, vy = 0;
    bool   textured = false;
};

enum class Spacing { Idle, Overlap, Pair };

struct Pending {
    Record                record;
    std::string           label;
    Image                 frame;
    bool                  segmented = false;
    std::vector<uint32_t> payload;
    Spacing               spacing = Spacing::Idle;
    double                argument = 0;
    uint64_t              sent_at = 0;
};

// ===========================================================================
// Bench
// ===========================================================================

class Bench {
public:
    Bench(Results &results, const Layout &layout, uint32_t seed)
        : results_(results), layout_(layout), random_(seed), port_(memory_, random_)
    {
        mtd_variant_init(&variant_, TB_VARIANT);
        if (TB_LABELS > 0)
            variant_.label_entries = TB_LABELS;
        mtd_registers_default(&regs_);
        width_  = variant_.width;
        height_ = variant_.height;
        model_  = mtd_channel_create(&variant_, TB_CHANNEL);
        if (!model_) {
            std::printf("FAIL: model channel not created\n0 passed, 1 failed\n");
            std::exit(1);
        }

        context_ = std::make_unique<VerilatedContext>();
        dut_     = std::make_unique<Vmtd_segmenter>(context_.get());
        dut_->clk          = 0;
        dut_->reset        = 1;
        dut_->motion_valid = 0;
        dut_->list_ready   = 0;
        dut_->eval();
        for (int i = 0; i < 4; i++)
            edge();
        dut_->reset = 0;
        dut_->eval();
    }

    ~Bench() { mtd_channel_free(model_); }

    void run(const std::vector<RecipeLine> &lines, const std::string &path);

    void finish()
    {
        drain();
        port_.check(results_, "read port");
        results_.check(rtl_errors == 0, "RTL reported %d errors, first: %s", rtl_errors, rtl_first_error.c_str());
        results_.note("%d records, %d segmented, %d model boxes, longest record %" PRIu64 " clocks (%.2f a pixel)",
                      records_, segmented_, boxes_, longest_, (double)longest_ / (width_ * height_));
    }

private:
    void edge()
    {
        dut_->clk = 1;
        dut_->eval();
        dut_->clk = 0;
        dut_->eval();
        clock_++;
    }

    void step(const Pending *send = nullptr)
    {
        bool     request_ready, data_valid;
        uint32_t data;
        port_.drive(clock_, request_ready, data_valid, data);
        dut_->read_request_ready = request_ready;
        dut_->read_data_valid    = data_valid;
        dut_->read_data          = data;
        dut_->list_ready         = sink_.drive(random_);
        dut_->motion_valid       = send != nullptr;
        if (send) {
            Bits bits = pack_record(layout_, send->record);
            for (size_t i = 0; i < bits.size(); i++)
                dut_->motion[i] = bits[i];
        } else {
            for (int i = 0; i < 20; i++)
                dut_->motion[i] = (uint32_t)random_();
        }
        dut_->eval();

        port_.sample(dut_->read_request_valid, dut_->read_request_address);
        sink_.sample(dut_->list_valid, dut_->list_data, dut_->list_last, clock_);
        edge();
        while (sink_.has_payload())
            compare_next();
    }

    void compare_next()
    {
        uint64_t              end;
        std::vector<uint32_t> got = sink_.take(&end);
        if (outstanding_.empty()) {
            results_.fail("payload with no record outstanding: %s", payload_text(got).c_str());
            return;
        }
        Pending &expected = outstanding_.front();
        compare_payload(results_, expected.label, got, expected.payload);
        uint64_t took = end - expected.sent_at;
        longest_ = std::max(longest_, took);
        std::printf("  %s: %s, %" PRIu64 " clocks\n", expected.label.c_str(), payload_text(expected.payload).c_str(),
                    took);
        outstanding_.pop_front();
    }

    // A segmented record has been taken once reads of its frame slot begin
    bool taken(const Pending &pending)
    {
        if (!pending.segmented)
            return false;
        uint32_t base = slot_burst(TB_CHANNEL, slot_of(pending.record.tag));
        uint32_t end  = base + (uint32_t)(width_ / 64 * height_);
        for (uint32_t address : port_.take_accepted())
            if (address >= base && address < end)
                frame_reads_++;
        return frame_reads_ > 0;
    }

    bool wait_until(const std::function<bool()> &condition, const char *what)
    {
        uint64_t start = clock_;
        while (!condition()) {
            step();
            if (clock_ - start > watchdog()) {
                results_.fail("watchdog: %s within %" PRIu64 " clocks, %zu records outstanding, first %s", what,
                              watchdog(), outstanding_.size(),
                              outstanding_.empty() ? "none" : outstanding_.front().label.c_str());
                outstanding_.clear();
                return false;
            }
        }
        return true;
    }

    uint64_t watchdog() const { return 80 * (uint64_t)width_ * height_ + 200000; }

    void send(Pending pending);
    void drain() { wait_until([&] { return outstanding_.empty(); }, "every payload"); }

    void frames(int count, bool good);
    void parse_trace(FILE *trace, unsigned tag, Pending &pending, bool &has_record);

    Results                          &results_;
    const Layout                     &layout_;
    std::mt19937                      random_;
    Memory                            memory_;
    ReadPort                          port_;
    ListSink                          sink_;
    mtd_variant                       variant_;
    mtd_registers                     regs_;
    unsigned                          generation_ = 0;
    int                               width_ = 0, height_ = 0;
    mtd_channel                      *model_ = nullptr;

    Ground                            ground_;
    Pose                              pose_;
    double                            pan_[2] = {0, 0};
    double                            turn_ = 0, zoom_ = 0;
    int                               noise_ = 0;
    std::vector<Mover>                movers_;
    int                               frame_index_ = 0;
    Spacing                           spacing_ = Spacing::Idle;
    double                            spacing_argument_ = 0;
    bool                              pair_open_ = false;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vmtd_segmenter>   dut_;
    uint64_t                          clock_ = 0;
    std::deque<Pending>               outstanding_;
    uint64_t                          frame_reads_ = 0;

    int                               records_ = 0, segmented_ = 0, boxes_ = 0;
    int                               sequence_boxes_ = 0, sequence_segmented_ = 0, sequence_zero_ = 0;
    int                               sequence_outside_ = 0;
    uint64_t                          longest_ = 0;
};

// ===========================================================================
// Model trace of one frame
// ===========================================================================

void Bench::parse_trace(FILE *trace, unsigned tag, Pending &pending, bool &has_record)
{
    Record  &record = pending.record;
    mtd_list list{};
    int      flags = 0;
    int      boxes_read = 0;
    char     line[512];

    has_record = false;
    std::rewind(trace);
    while (std::fgets(line, sizeof line, trace)) {
        char     kind[16];
        unsigned channel, line_tag;
        int      offset = 0;
        if (std::sscanf(line, "%15s %u %u%n", kind, &channel, &line_tag, &offset) != 3 || line_tag != tag) {
            results_.fail("model trace line not parsed: %s", line);
            continue;
        }
        const char *rest = line + offset;
        std::string name = kind;
        if (name == "frame" || name == "pair") {
            continue;
        } else if (name == "fit") {
            mtd_fit &fit = record.fit;
            int      m[6];
            if (std::sscanf(rest, "%d %d %d %d %u %d %d %d %d %d %d", &fit.valid, &fit.pairs, &fit.inliers,
                            &fit.best_index, &fit.best_score, &m[0], &m[1], &m[2], &m[3], &m[4], &m[5]) != 11)
                results_.fail("model fit line not parsed: %s", line);
            fit.motion = mtd_affine{m[0], m[1], m[2], m[3], m[4], m[5]};
        } else if (name == "map") {
            int d, m[12];
            if (std::sscanf(rest, "%d %d %d %d %d %d %d %d %d %d %d %d %d", &d, &m[0], &m[1], &m[2], &m[3], &m[4],
                            &m[5], &m[6], &m[7], &m[8], &m[9], &m[10], &m[11]) != 13)
                results_.fail("model map line not parsed: %s", line);
            record.map1 = mtd_affine{m[0], m[1], m[2], m[3], m[4], m[5]};
            record.map2 = mtd_affine{m[6], m[7], m[8], m[9], m[10], m[11]};
        } else if (name == "list") {
            if (std::sscanf(rest, "%d %d %d %d", &flags, &list.distance, &list.count, &list.total) != 4)
                results_.fail("model list line not parsed: %s", line);
            has_record = true;
        } else if (name == "box") {
            mtd_box box;
            if (std::sscanf(rest, "%d %d %d %d", &box.x0, &box.y0, &box.x1, &box.y1) != 4 ||
                boxes_read >= MTD_LIST_MAX)
                results_.fail("model box line not parsed: %s", line);
            else
                list.boxes[boxes_read++] = box;
        } else {
            results_.fail("model trace line of unknown kind: %s", line);
        }
    }

    if (boxes_read != list.count)
        results_.fail("model list of tag %u holds %d boxes, %d box lines", tag, list.count, boxes_read);
    record.distance   = list.distance;
    pending.segmented = (flags & MTD_FLAG_SEGMENTED) != 0;
    pending.payload   = build_payload(record, TB_CHANNEL, flags, list);
    if (pending.segmented)
        sequence_segmented_++;
    if (list.distance == 0)
        sequence_zero_++;
    if (flags & MTD_FLAG_OUT_OF_ENVELOPE)
        sequence_outside_++;
    sequence_boxes_ += list.total;
    boxes_ += list.total;
}

// ===========================================================================
// Frames through the model, records to the DUT
// ===========================================================================

void Bench::frames(int count, bool good)
{
    for (int f = 0; f < count; f++, frame_index_++) {
        if (frame_index_ > 0)
            pose_.advance_motion(turn_, zoom_, pan_[0], pan_[1]);
        Image image = render(ground_, pose_, width_, height_);
        for (const Mover &mover : movers_) {
            int x0 = (int)std::floor(mover.x + mover.vx * frame_index_ - mover.size / 2.0);
            int y0 = (int)std::floor(mover.y + mover.vy * frame_index_ - mover.size / 2.0);
            for (int y = std::max(0, y0); y < std::min(height_, y0 + mover.size); y++)
                for (int x = std::max(0, x0); x < std::min(width_, x0 + mover.size); x++) {
                    int base = 128 + mover.contrast;
                    if (mover.textured)
                        base += (((x - x0) / 3 + (y - y0) / 3) & 1) ? 20 : -20;
                    image.pixels[(size_t)y * width_ + x] = (uint8_t)std::clamp(base, 0, 255);
                }
        }
        add_noise(image, noise_, random_);

        FILE *trace = std::tmpfile();
        if (!trace) {
            results_.fail("no temporary file for the model trace");
            return;
        }
        mtd_frame frame = image.view();
        unsigned  tag   = mtd_channel_frame(model_, &regs_, &frame, good, trace);

        Pending pending;
        bool    has_record = false;
        pending.record.tag        = (uint16_t)tag;
        pending.record.time       = 0x80000000u + 33333u * tag;
        pending.record.regs       = regs_;
        pending.record.generation = generation_ & 0xFF;
        if (good)
            parse_trace(trace, tag, pending, has_record);
        std::fclose(trace);

        if (!good) {
            // the slot of a bad frame holds whatever arrived
            Image junk = flat_image(width_, height_, 0);
            for (uint8_t &p : junk.pixels)
                p = (uint8_t)random_();
            memory_.store(junk, TB_CHANNEL, slot_of(tag));
            continue;
        }
        if (!has_record) {
            results_.fail("model gave no list for good frame %u", tag);
            continue;
        }
        char text[160];
        std::snprintf(text, sizeof text, "frame %d (tag %u, k_e %d)", frame_index_, tag, pending.record.distance);
        pending.label    = text;
        pending.frame    = image;
        pending.spacing  = spacing_;
        pending.argument = spacing_argument_;
        send(std::move(pending));
    }
}

// The bench never lets more than one record wait behind the one being
// segmented, which is the most that the motion unit can deliver.
void Bench::send(Pending pending)
{
    switch (pending.spacing) {
    case Spacing::Idle:
        if (!wait_until([&] { return outstanding_.empty(); }, "the previous payload"))
            return;
        for (int i = 0; i < (int)pending.argument; i++)
            step();
        break;
    case Spacing::Overlap:
        // while the previous frame is being segmented, after a share of its reads
        if (!outstanding_.empty() && outstanding_.back().segmented && outstanding_.size() == 1) {
            uint64_t wanted = (uint64_t)(pending.argument * (width_ / 64 * height_));
            frame_reads_ = 0;
            port_.take_accepted();
            const Pending &previous = outstanding_.back();
            if (!wait_until([&] { taken(previous); return frame_reads_ >= std::max<uint64_t>(wanted, 1) || outstanding_.empty(); },
                            "reads of the previous frame"))
                return;
        } else if (!wait_until([&] { return outstanding_.empty(); }, "the previous payload")) {
            return;
        }
        break;
    case Spacing::Pair:
        // the second of a pair follows the first in the next clock
        if (!pair_open_ && !wait_until([&] { return outstanding_.empty(); }, "the previous payload"))
            return;
        break;
    }

    memory_.store(pending.frame, TB_CHANNEL, slot_of(pending.record.tag));
    pending.frame = Image();
    pending.sent_at = clock_;
    records_++;
    segmented_ += pending.segmented;
    outstanding_.push_back(std::move(pending));
    step(&outstanding_.back());
    pair_open_ = outstanding_.back().spacing == Spacing::Pair && !pair_open_;
}

// ===========================================================================
// Recipe
// ===========================================================================

void Bench::run(const std::vector<RecipeLine> &lines, const std::string &path)
{
    for (const RecipeLine &line : lines) {
        const std::string &op = line.words[0];
        size_t             n  = line.words.size();
        double             r[8];
        auto reals = [&](size_t count) {
            for (size_t i = 0; i < count; i++)
                if (!recipe_real(results_, path, line, 1 + i, r[i]))
                    return false;
            return true;
        };

        if (op == "ground" && reals(1)) {
            ground_ = Ground((uint32_t)r[0]);
        } else if (op == "noise" && reals(1)) {
            noise_ = (int)r[0];
        } else if (op == "pan" && reals(2)) {
            pan_[0] = r[0];
            pan_[1] = r[1];
        } else if (op == "turn" && reals(2)) {
            turn_ = r[0];
            zoom_ = r[1];
        } else if (op == "mover" && n == 8 && reals(6)) {
            Mover mover;
            mover.size     = (int)r[0];
            mover.contrast = (int)r[1];
            mover.x        = r[2];
            mover.y        = r[3];
            mover.vx       = r[4];
            mover.vy       = r[5];
            mover.textured = line.words[7] == "textured";
            if (!mover.textured && line.words[7] != "uniform")
                results_.fail("%s:%d: mover kind is uniform or textured", path.c_str(), line.number);
            movers_.push_back(mover);
        } else if (op == "set" && n == 3) {
            if (const char *reason = set_register(regs_, line.words[1], line.words[2]))
                results_.fail("%s:%d: %s: %s", path.c_str(), line.number, line.words[1].c_str(), reason);
            generation_++;
        } else if (op == "port" && reals(6)) {
            PortShape shape;
            shape.accept      = r[0];
            shape.latency_min = (int)r[1];
            shape.latency_max = (int)r[2];
            shape.gap         = r[3];
            shape.stall       = r[4];
            shape.stall_max   = (int)r[5];
            port_.set(shape);
        } else if (op == "list_ready" && reals(3)) {
            Pace pace;
            pace.ready    = r[0];
            pace.hold     = r[1];
            pace.hold_max = (int)r[2];
            sink_.set(pace);
        } else if (op == "spacing" && n >= 2) {
            double argument = 0;
            if (line.words[1] == "idle" && recipe_real(results_, path, line, 2, argument)) {
                spacing_ = Spacing::Idle;
                spacing_argument_ = argument;
            } else if (line.words[1] == "overlap" && recipe_real(results_, path, line, 2, argument)) {
                spacing_ = Spacing::Overlap;
                spacing_argument_ = argument;
            } else if (line.words[1] == "pair" && n == 2) {
                spacing_ = Spacing::Pair;
            } else {
                results_.fail("%s:%d: spacing is idle GAP, overlap SHARE or pair", path.c_str(), line.number);
                return;
            }
        } else if (op == "frames" && reals(1)) {
            frames((int)r[0], true);
        } else if (op == "bad" && n == 1) {
            frames(1, false);
        } else if (op == "drain" && n == 1) {
            drain();
        } else if (op == "expect_model" && reals(4)) {
            // segmented lists, lists with k_e = 0, out-of-envelope lists and boxes so far
            results_.check(sequence_segmented_ >= r[0] && sequence_zero_ >= r[1] && sequence_outside_ >= r[2] &&
                               sequence_boxes_ >= r[3],
                           "%s:%d: model gave %d segmented, %d with k_e 0, %d outside the envelope, %d boxes; "
                           "expected at least %g, %g, %g, %g",
                           path.c_str(), line.number, sequence_segmented_, sequence_zero_, sequence_outside_,
                           sequence_boxes_, r[0], r[1], r[2], r[3]);
            sequence_segmented_ = sequence_zero_ = sequence_outside_ = sequence_boxes_ = 0;
        } else {
            results_.fail("%s:%d: unknown or malformed directive '%s'", path.c_str(), line.number, op.c_str());
            return;
        }
    }
}

} // namespace

int main(int argc, char **argv)
{
    Results results;
    Options options;
    Layout  layout;

    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Verilated::commandArgs(argc, argv);
    if (!parse_options(argc, argv, options) || !layout.load(options.defs.c_str(), results))
        return results.finish() | 1;

    std::vector<RecipeLine> lines;
    if (!read_recipe(options.cases, lines, results))
        return results.finish() | 1;

    std::printf("segmenter testbench, variant %c, channel %d, recipe %s\n", TB_VARIANT, TB_CHANNEL,
                options.cases.c_str());
    Bench bench(results, layout, options.seed);
    bench.run(lines, options.cases);
    bench.finish();
    return results.finish();
}
