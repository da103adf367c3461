// ---------------------------------------------------------------------------
// tb_seg_front.cpp   segmenter front end against the model change mask
// ---------------------------------------------------------------------------
#include <memory>

#include "Vmtd_seg_front.h"
#include "verilated.h"

#include "seg_tb.h"

using namespace seg;

namespace {

const double OVERFETCH_LIMIT = 1.25;
const int    TAIL_CLOCKS     = 400;

// ===========================================================================
// One job and what it must give
// ===========================================================================

struct Job {
    std::string          label;
    Record               record;
    Bits                 bits;
    bool                 segmented = false;
    std::vector<uint8_t> change;
    std::vector<uint8_t> warp1, warp2, inside;
    Image                frame, reference1, reference2;
};

struct Observed {
    int      jobs          = 0;
    bool     job_match     = false;
    bool     job_segmented = false;
    uint64_t mask_words    = 0;
    uint64_t mismatches    = 0;
    uint64_t mark_errors   = 0;
    std::string first_mismatch;
    std::string first_mark_error;
    uint64_t last_mask_clock = 0;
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
        mtd_registers_default(&regs_);
        width_  = variant_.width;
        height_ = variant_.height;

        context_ = std::make_unique<VerilatedContext>();
        dut_     = std::make_unique<Vmtd_seg_front>(context_.get());
        dut_->clk          = 0;
        dut_->reset        = 1;
        dut_->motion_valid = 0;
        dut_->eval();
        for (int i = 0; i < 4; i++)
            edge();
        dut_->reset = 0;
        dut_->eval();
        for (int i = 0; i < 4; i++)
            step();
    }

    void run(const std::vector<RecipeLine> &lines, const std::string &path);

    void finish()
    {
        port_.check(results_, "read port");
        results_.check(rtl_errors == 0, "RTL reported %d errors, first: %s", rtl_errors, rtl_first_error.c_str());
        if (!overfetch_.empty()) {
            double worst = *std::max_element(overfetch_.begin(), overfetch_.end());
            double mean = 0;
            for (double o : overfetch_)
                mean += o / (double)overfetch_.size();
            results_.note("reference overfetch mean %.3f, worst %.3f over %zu references; port peak %d words "
                          "outstanding; %.3f clocks a pixel over %d segmented jobs",
                          mean, worst, overfetch_.size(), port_.max_outstanding(),
                          (double)segmented_clocks_ / ((double)segmented_jobs_ * width_ * height_), segmented_jobs_);
        }
    }

private:
    // -----------------------------------------------------------------------
    // Clocking
    // -----------------------------------------------------------------------
    void edge()
    {
        dut_->clk = 1;
        dut_->eval();
        dut_->clk = 0;
        dut_->eval();
        clock_++;
    }

    void step()
    {
        bool     request_ready, data_valid;
        uint32_t data;
        port_.drive(clock_, request_ready, data_valid, data);
        dut_->read_request_ready = request_ready;
        dut_->read_data_valid    = data_valid;
        dut_->read_data          = data;
        dut_->job_ready          = job_pacer_.next(random_);
        dut_->mask_ready         = mask_pacer_.next(random_);
        dut_->motion_valid       = send_ ? 1 : 0;
        if (send_) {
            for (size_t i = 0; i < send_bits_.size(); i++)
                dut_->motion[i] = send_bits_[i];
            send_       = false;
            scramble_   = true;
        } else if (scramble_) {
            // the record is only promised in its valid clock
            for (size_t i = 0; i < send_bits_.size(); i++)
                dut_->motion[i] = (uint32_t)random_();
            scramble_ = false;
        }
        dut_->eval();

        port_.sample(dut_->read_request_valid, dut_->read_request_address);
        if (dut_->job_valid && dut_->job_ready)
            take_job();
        if (dut_->mask_valid && dut_->mask_ready)
            take_mask(dut_->mask_bit, dut_->mask_eol, dut_->mask_eof);
        edge();
    }

    void take_job()
    {
        observed_.jobs++;
        if (!job_)
            return;
        Bits got = make_bits(motion_width_);
        for (size_t i = 0; i < got.size(); i++)
            got[i] = dut_->job_motion[i];
        observed_.job_match     = got == job_->bits;
        observed_.job_segmented = dut_->job_segmented;
        if (!observed_.job_match)
            results_.note("%s: job record %s", job_->label.c_str(), hex(got, motion_width_).c_str());
    }

    void take_mask(bool bit, bool eol, bool eof)
    {
        uint64_t index = observed_.mask_words++;
        observed_.last_mask_clock = clock_;
        if (!job_ || !job_->segmented || index >= (uint64_t)width_ * height_) {
            if (observed_.mark_errors++ == 0)
                observed_.first_mark_error = "mask word " + std::to_string(index) + " outside a segmented frame";
            return;
        }
        int  x        = (int)(index % (uint64_t)width_);
        int  y        = (int)(index / (uint64_t)width_);
        bool want_eol = x == width_ - 1;
        bool want_eof = want_eol && y == height_ - 1;
        if (eol != want_eol || eof != want_eof) {
            if (observed_.mark_errors++ == 0) {
                char text[160];
                std::snprintf(text, sizeof text, "pixel (%d, %d): eol %d eof %d, expected %d %d", x, y, eol, eof,
                              want_eol, want_eof);
                observed_.first_mark_error = text;
            }
        }
        bool want = job_->change[index] != 0;
        if (bit != want && observed_.mismatches++ == 0) {
            char text[400];
            size_t i = index;
            std::snprintf(text, sizeof text,
                          "first differing pixel (%d, %d): mask %d, model %d; frame %u, warp1 %u warp2 %u, "
                          "inside %u (bit 0 reference 1, bit 1 reference 2), threshold %u",
                          x, y, bit, want, job_->frame.pixels[i], job_->warp1[i], job_->warp2[i], job_->inside[i],
                          job_->record.regs.seg_threshold);
            observed_.first_mismatch = text;
        }
    }

    // -----------------------------------------------------------------------
    // Jobs
    // -----------------------------------------------------------------------
    void prepare(Job &job);
    void execute(Job &job);
    void check_reads(const Job &job, const std::vector<uint32_t> &reads, uint64_t cycles);

    Results                         &results_;
    const Layout                    &layout_;
    std::mt19937                     random_;
    Memory                           memory_;
    ReadPort                         port_;
    Pacer                            job_pacer_, mask_pacer_;
    mtd_variant                      variant_;
    mtd_registers                    regs_;
    unsigned                         generation_ = 0;
    int                              width_ = 0, height_ = 0;
    int                              motion_width_ = 0;
    uint16_t                         next_tag_ = 0;
    uint32_t                         next_time_ = 1000;

    Ground                           ground_;
    int                              noise_ = 0;
    int                              mover_count_ = 0, mover_size_ = 0, mover_contrast_ = 0;

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vmtd_seg_front>  dut_;
    uint64_t                         clock_ = 0;
    bool                             send_ = false, scramble_ = false;
    Bits                             send_bits_;
    const Job                       *job_ = nullptr;
    Observed                         observed_;
    std::vector<double>              overfetch_;
    uint64_t                         segmented_clocks_ = 0;
    int                              segmented_jobs_   = 0;

    // last job, for the expectations that follow it
    double                           last_changed_ = -1, last_outside_ = -1;
};

// ===========================================================================
// Frames and the model mask
// ===========================================================================

void Bench::prepare(Job &job)
{
    Record &record = job.record;
    Pose    identity;

    job.frame      = render(ground_, identity, width_, height_);
    job.reference1 = render(ground_, reference_pose(record.map1), width_, height_);
    job.reference2 = render(ground_, reference_pose(record.map2), width_, height_);
    for (Image *image : {&job.frame, &job.reference1, &job.reference2}) {
        std::uniform_int_distribution<int> x(-mover_size_ / 2, width_ - mover_size_ / 2);
        std::uniform_int_distribution<int> y(-mover_size_ / 2, height_ - mover_size_ / 2);
        int count = (int)std::lround(mover_count_ * (double)width_ * height_ / (320.0 * 180.0));
        for (int m = 0; m < count; m++)
            add_square(*image, x(random_), y(random_), mover_size_, (m & 1) ? -mover_contrast_ : mover_contrast_);
        add_noise(*image, noise_, random_);
    }

    int channel = TB_CHANNEL;
    memory_.store(job.frame, channel, slot_of(record.tag));
    if (record.distance != 0) {
        memory_.store(job.reference1, channel, slot_of(record.tag - (unsigned)record.distance));
        memory_.store(job.reference2, channel, slot_of(record.tag - 2u * (unsigned)record.distance));
    }

    job.segmented = record_segmented(record);
    job.bits      = pack_record(layout_, record);

    size_t size = (size_t)width_ * height_;
    job.change.assign(size, 0);
    job.warp1.assign(size, 0);
    job.warp2.assign(size, 0);
    job.inside.assign(size, 0);
    last_changed_ = last_outside_ = -1;
    if (!job.segmented)
        return;

    mtd_segment_trace trace{};
    trace.warp1  = job.warp1.data();
    trace.warp2  = job.warp2.data();
    trace.inside = job.inside.data();
    trace.change = job.change.data();
    mtd_list  list{};
    mtd_frame frame = job.frame.view(), reference1 = job.reference1.view(), reference2 = job.reference2.view();
    mtd_segment_debug(&variant_, &record.regs, &frame, &reference1, &record.map1, &reference2, &record.map2, &list,
                      &trace);

    size_t changed = 0, outside = 0;
    for (size_t i = 0; i < size; i++) {
        changed += job.change[i];
        outside += job.inside[i] != 3;
    }
    last_changed_ = (double)changed / (double)size;
    last_outside_ = (double)outside / (double)size;
}

// ===========================================================================
// One job through the DUT
// ===========================================================================

void Bench::execute(Job &job)
{
    const char *label  = job.label.c_str();
    uint64_t    pixels = (uint64_t)width_ * height_;
    uint64_t    limit  = 60 * pixels + 200000;

    observed_ = Observed();
    job_      = &job;
    port_.take_accepted();

    uint64_t start = clock_;
    send_bits_ = job.bits;
    send_      = true;

    bool done = false;
    while (!done) {
        step();
        bool complete = observed_.jobs > 0 && (!job.segmented || observed_.mask_words >= pixels);
        if (complete && port_.idle()) {
            // a tail with nothing more expected
            for (int i = 0; i < TAIL_CLOCKS; i++)
                step();
            done = true;
        }
        if (clock_ - start > limit) {
            results_.fail("%s: watchdog after %" PRIu64 " clocks: %d jobs, %" PRIu64 " of %" PRIu64 " mask words", label,
                          clock_ - start, observed_.jobs, observed_.mask_words, job.segmented ? pixels : 0);
            break;
        }
    }
    std::vector<uint32_t> reads = port_.take_accepted();
    uint64_t cycles = observed_.mask_words ? observed_.last_mask_clock - start : 0;
    job_ = nullptr;

    results_.check(observed_.jobs == 1, "%s: %d jobs handed to the back end, expected 1", label, observed_.jobs);
    results_.check(observed_.job_match, "%s: job record differs from the motion record sent (tag %u)", label,
                   job.record.tag);
    results_.check(observed_.job_segmented == job.segmented, "%s: job_segmented %d, expected %d (k_e %d, maps %s / %s)",
                   label, observed_.job_segmented, job.segmented, job.record.distance,
                   map_text(job.record.map1).c_str(), map_text(job.record.map2).c_str());

    if (job.segmented) {
        results_.check(observed_.mask_words == pixels, "%s: %" PRIu64 " mask words, expected %" PRIu64, label,
                       observed_.mask_words, pixels);
        results_.check(observed_.mismatches == 0, "%s: %" PRIu64 " mask bits differ from the model change mask; %s",
                       label, observed_.mismatches, observed_.first_mismatch.c_str());
    } else {
        results_.check(observed_.mask_words == 0, "%s: %" PRIu64 " mask words for a job that is not segmented", label,
                       observed_.mask_words);
        results_.check(reads.empty(), "%s: %zu reads for a job that is not segmented", label, reads.size());
    }
    results_.check(observed_.mark_errors == 0, "%s: %" PRIu64 " mask line marks wrong; %s", label,
                   observed_.mark_errors, observed_.first_mark_error.c_str());
    results_.check(rtl_errors == 0, "%s: RTL reported %d errors, first: %s", label, rtl_errors,
                   rtl_first_error.c_str());

    if (job.segmented)
        check_reads(job, reads, cycles);
    else
        std::printf("  %s: not segmented (k_e %d), job in %" PRIu64 " clocks\n", label, job.record.distance,
                    clock_ - start - TAIL_CLOCKS);
}

// Every read lies in one of the three slots, every burst of frame i is read
// exactly once, and each reference is read at most 1.25 times its size.
void Bench::check_reads(const Job &job, const std::vector<uint32_t> &reads, uint64_t cycles)
{
    const char *label        = job.label.c_str();
    uint32_t    frame_bursts = (uint32_t)(width_ / 64 * height_);
    unsigned    tag          = job.record.tag;
    unsigned    k            = (unsigned)job.record.distance;
    uint32_t    bases[3]     = {slot_burst(TB_CHANNEL, slot_of(tag)), slot_burst(TB_CHANNEL, slot_of(tag - k)),
                                slot_burst(TB_CHANNEL, slot_of(tag - 2 * k))};
    std::vector<int> frame_reads(frame_bursts, 0);
    uint64_t counts[3] = {0, 0, 0};
    uint64_t stray     = 0;
    uint32_t first_stray = 0;

    for (uint32_t address : reads) {
        int region = -1;
        for (int r = 0; r < 3 && region < 0; r++)
            if (address >= bases[r] && address < bases[r] + frame_bursts)
                region = r;
        if (region < 0) {
            if (stray++ == 0)
                first_stray = address;
            continue;
        }
        counts[region]++;
        if (region == 0)
            frame_reads[address - bases[0]]++;
    }
    int wrong_frame = 0, first_wrong = -1;
    for (uint32_t b = 0; b < frame_bursts; b++)
        if (frame_reads[b] != 1 && wrong_frame++ == 0)
            first_wrong = (int)b;

    results_.check(stray == 0, "%s: %" PRIu64 " reads outside slots %d, %d and %d, first at burst 0x%05x", label, stray,
                   slot_of(tag), slot_of(tag - k), slot_of(tag - 2 * k), first_stray);
    results_.check(wrong_frame == 0, "%s: %d bursts of frame i not read exactly once, first burst %d read %d times",
                   label, wrong_frame, first_wrong, first_wrong >= 0 ? frame_reads[(size_t)first_wrong] : 0);

    segmented_clocks_ += cycles;
    segmented_jobs_++;
    double o1 = (double)counts[1] / frame_bursts, o2 = (double)counts[2] / frame_bursts;
    overfetch_.push_back(o1);
    overfetch_.push_back(o2);
    results_.check(o1 <= OVERFETCH_LIMIT && o2 <= OVERFETCH_LIMIT,
                   "%s: reference overfetch %.3f and %.3f, limit %.2f", label, o1, o2, OVERFETCH_LIMIT);
    std::printf("  %s: %.1f%% changed, %.1f%% outside, overfetch %.3f %.3f, %" PRIu64 " clocks, %.3f a pixel\n", label,
                100 * last_changed_, 100 * last_outside_, o1, o2, cycles, (double)cycles / (width_ * height_));
}

// ===========================================================================
// Recipe
// ===========================================================================

void Bench::run(const std::vector<RecipeLine> &lines, const std::string &path)
{
    motion_width_ = layout_.width("MOTION_WIDTH");

    for (const RecipeLine &line : lines) {
        const std::string &op = line.words[0];
        long long          v[13];
        double             r[6];
        size_t             n = line.words.size();
        auto integers = [&](size_t from, size_t count) {
            for (size_t i = 0; i < count; i++)
                if (!recipe_integer(results_, path, line, from + i, v[i]))
                    return false;
            return true;
        };
        auto reals = [&](size_t from, size_t count) {
            for (size_t i = 0; i < count; i++)
                if (!recipe_real(results_, path, line, from + i, r[i]))
                    return false;
            return true;
        };

        if (op == "ground" && integers(1, 1)) {
            ground_ = Ground((uint32_t)v[0]);
        } else if (op == "noise" && integers(1, 1)) {
            noise_ = (int)v[0];
        } else if (op == "movers" && integers(1, 3)) {
            mover_count_    = (int)v[0];
            mover_size_     = (int)v[1];
            mover_contrast_ = (int)v[2];
        } else if (op == "port" && reals(1, 6)) {
            PortShape shape;
            shape.accept      = r[0];
            shape.latency_min = (int)r[1];
            shape.latency_max = (int)r[2];
            shape.gap         = r[3];
            shape.stall       = r[4];
            shape.stall_max   = (int)r[5];
            port_.set(shape);
        } else if ((op == "job_ready" || op == "mask_ready") && reals(1, 3)) {
            Pace pace;
            pace.ready    = r[0];
            pace.hold     = r[1];
            pace.hold_max = (int)r[2];
            (op == "job_ready" ? job_pacer_ : mask_pacer_).set(pace);
        } else if (op == "set" && n == 3) {
            if (const char *reason = set_register(regs_, line.words[1], line.words[2]))
                results_.fail("%s:%d: %s: %s", path.c_str(), line.number, line.words[1].c_str(), reason);
            generation_++;
        } else if (op == "tag" && integers(1, 1)) {
            next_tag_ = (uint16_t)v[0];
        } else if (op == "job" && (n == 9 || n == 15) && integers(2, n - 2)) {
            Job     job;
            Record &record = job.record;
            record.tag        = next_tag_++;
            record.time       = next_time_ += 33333;
            record.regs       = regs_;
            record.generation = generation_ & 0xFF;
            record.distance   = (int)v[0];
            record.map1       = mtd_affine{(int32_t)v[1], (int32_t)v[2], (int32_t)v[3], (int32_t)v[4], (int32_t)v[5],
                                     (int32_t)v[6]};
            if (n == 15)
                record.map2 = mtd_affine{(int32_t)v[7], (int32_t)v[8], (int32_t)v[9], (int32_t)v[10], (int32_t)v[11],
                                         (int32_t)v[12]};
            else
                mtd_affine_compose(&record.map1, &record.map1, &record.map2);

            // fit fields only pass through, so they are random
            record.fit.valid      = 1;
            record.fit.pairs      = (int)(random_() % 2048);
            record.fit.inliers    = (int)(random_() % 2048);
            record.fit.best_index = (int)(random_() % 65536);
            record.fit.best_score = (uint32_t)random_();
            record.fit.motion     = record.map1;

            char text[200];
            std::snprintf(text, sizeof text, "%s (tag %u, k_e %d)", line.words[1].c_str(), record.tag,
                          record.distance);
            job.label = text;
            prepare(job);
            execute(job);
        } else if (op == "expect_changed" && reals(1, 2)) {
            results_.check(last_changed_ >= r[0] && last_changed_ <= r[1],
                           "%s:%d: model changed fraction %.4f outside %.4f to %.4f", path.c_str(), line.number,
                           last_changed_, r[0], r[1]);
        } else if (op == "expect_outside" && reals(1, 2)) {
            results_.check(last_outside_ >= r[0] && last_outside_ <= r[1],
                           "%s:%d: model outside fraction %.4f outside %.4f to %.4f", path.c_str(), line.number,
                           last_outside_, r[0], r[1]);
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

    std::printf("segmenter front end testbench, variant %c, channel %d, recipe %s\n", TB_VARIANT, TB_CHANNEL,
                options.cases.c_str());
    Bench bench(results, layout, options.seed);
    bench.run(lines, options.cases);
    bench.finish();
    return results.finish();
}
