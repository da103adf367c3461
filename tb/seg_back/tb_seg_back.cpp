// ---------------------------------------------------------------------------
// tb_seg_back.cpp   segmenter back end against the model list
// ---------------------------------------------------------------------------
#include <memory>

#include "Vmtd_seg_back.h"
#include "verilated.h"

#include "seg_tb.h"

using namespace seg;

namespace {

// ===========================================================================
// Jobs
// ===========================================================================

struct Job {
    std::string           label;
    Record                record;
    bool                  segmented = false;
    std::vector<uint8_t>  mask;
    std::vector<uint32_t> payload;
    int                   emitted = 0;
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
        if (TB_LABELS > 0)
            variant_.label_entries = TB_LABELS;
        mtd_registers_default(&regs_);
        width_  = variant_.width;
        height_ = variant_.height;
        mask_.assign((size_t)width_ * height_, 0);

        context_ = std::make_unique<VerilatedContext>();
        dut_     = std::make_unique<Vmtd_seg_back>(context_.get());
        dut_->clk        = 0;
        dut_->reset      = 1;
        dut_->job_valid  = 0;
        dut_->mask_valid = 0;
        dut_->list_ready = 0;
        dut_->eval();
        for (int i = 0; i < 4; i++)
            edge();
        dut_->reset = 0;
        dut_->eval();
    }

    void run(const std::vector<RecipeLine> &lines, const std::string &path);

    void finish()
    {
        drain();
        results_.check(rtl_errors == 0, "RTL reported %d errors, first: %s", rtl_errors, rtl_first_error.c_str());
        results_.note("%d jobs, %d model boxes emitted, longest job %" PRIu64 " clocks (%.2f a pixel)", jobs_done_,
                      boxes_emitted_, longest_, (double)longest_ / (width_ * height_));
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

    // -----------------------------------------------------------------------
    // One clock: job and mask sources, payload sink
    // -----------------------------------------------------------------------
    void step()
    {
        std::uniform_real_distribution<double> chance(0.0, 1.0);

        // job source
        if (!job_presented_ && !queue_.empty() && next_job_ < queue_.size()) {
            const Job &job = queue_[next_job_];
            Bits bits = pack_record(layout_, job.record);
            for (size_t i = 0; i < bits.size(); i++)
                dut_->job_motion[i] = bits[i];
            dut_->job_segmented = job.segmented;
            job_presented_      = true;
        }
        dut_->job_valid = job_presented_;

        // mask source, one word held until taken
        bool offer = mask_active_ && !(chance(random_) < mask_gap_);
        if (mask_active_ && mask_held_)
            offer = true;
        if (offer) {
            int x = (int)(mask_index_ % (uint64_t)width_), y = (int)(mask_index_ / (uint64_t)width_);
            dut_->mask_valid = 1;
            dut_->mask_bit   = mask_job_->mask[mask_index_];
            dut_->mask_eol   = x == width_ - 1;
            dut_->mask_eof   = x == width_ - 1 && y == height_ - 1;
        } else {
            dut_->mask_valid = 0;
            dut_->mask_bit   = (uint8_t)(random_() & 1);
            dut_->mask_eol   = (uint8_t)(random_() & 1);
            dut_->mask_eof   = 0;
        }
        dut_->list_ready = sink_.drive(random_);
        dut_->eval();

        // handshakes before the edge
        if (dut_->job_valid && dut_->job_ready) {
            Job &job = queue_[next_job_++];
            job_presented_ = false;
            accepted_at_.push_back(clock_);
            if (job.segmented) {
                mask_active_ = true;
                mask_job_    = &job;
                mask_index_  = 0;
            }
        }
        if (offer) {
            mask_held_ = !dut_->mask_ready;
            if (dut_->mask_ready && ++mask_index_ == (uint64_t)width_ * height_) {
                mask_active_ = false;
                mask_held_   = false;
            }
        }
        sink_.sample(dut_->list_valid, dut_->list_data, dut_->list_last, clock_);
        edge();

        while (sink_.has_payload())
            compare_next();
    }

    // Accepting a job only after the previous mask is complete keeps the
    // order of the front end, which issues no pixel until its job is taken.
    void push(Job job)
    {
        queue_.push_back(std::move(job));
        uint64_t start = clock_;
        while (next_job_ < queue_.size() || mask_active_) {
            step();
            if (clock_ - start > watchdog()) {
                results_.fail("%s: watchdog, job or mask not taken within %" PRIu64 " clocks",
                              queue_[std::min(next_job_, queue_.size() - 1)].label.c_str(), watchdog());
                abandon();
                return;
            }
        }
    }

    void drain()
    {
        uint64_t start = clock_;
        while (compared_ < queue_.size()) {
            step();
            if (clock_ - start > watchdog()) {
                results_.fail("%s: watchdog, no payload within %" PRIu64 " clocks (%zu words of a payload seen)",
                              queue_[compared_].label.c_str(), watchdog(), sink_.partial());
                abandon();
                return;
            }
        }
        for (int i = 0; i < 200; i++)
            step();
        results_.check(!sink_.has_payload() && sink_.partial() == 0, "payload words with no job outstanding");
    }

    void abandon()
    {
        compared_ = next_job_ = queue_.size();
        mask_active_ = job_presented_ = false;
    }

    uint64_t watchdog() const { return 80 * (uint64_t)width_ * height_ + 200000; }

    void compare_next()
    {
        uint64_t              end;
        std::vector<uint32_t> got = sink_.take(&end);
        if (compared_ >= queue_.size()) {
            results_.fail("payload with no job outstanding: %s", payload_text(got).c_str());
            return;
        }
        const Job &job = queue_[compared_];
        if (!compare_payload(results_, job.label, got, job.payload))
            results_.note("%s: model emitted %d boxes before the size filter", job.label.c_str(), job.emitted);
        uint64_t took = end - accepted_at_[compared_];
        longest_ = std::max(longest_, took);
        jobs_done_++;
        compared_++;
        if (verbose_)
            std::printf("  %s: %s, %" PRIu64 " clocks\n", job.label.c_str(), payload_text(job.payload).c_str(), took);
    }

    // -----------------------------------------------------------------------
    // Expected payloads
    // -----------------------------------------------------------------------
    Job make_job(const std::string &name, bool segmented, int distance);
    void harness_filters(const Job &job);

    // -----------------------------------------------------------------------
    // Masks
    // -----------------------------------------------------------------------
    void set_pixel(int x, int y, uint8_t value = 1)
    {
        if (x >= 0 && x < width_ && y >= 0 && y < height_)
            mask_[(size_t)y * width_ + x] = value;
    }

    void fill(int x0, int y0, int x1, int y1)
    {
        for (int y = y0; y <= y1; y++)
            for (int x = x0; x <= x1; x++)
                set_pixel(x, y);
    }

    bool draw(const RecipeLine &line, const std::string &path);
    void draw_shapes(int first);
    void draw_spiral(int cx, int cy, int turns, int stroke, int gap, bool clockwise);

    Results                           &results_;
    const Layout                      &layout_;
    std::mt19937                       random_;
    mtd_variant                        variant_;
    mtd_registers                      regs_;
    unsigned                           generation_ = 0;
    int                                width_ = 0, height_ = 0;
    std::vector<uint8_t>               mask_;
    bool                               fit_valid_ = true;
    uint16_t                           next_tag_  = 0x1230;
    uint32_t                           next_time_ = 0xFFFF0000u;
    bool                               verbose_   = true;

    std::unique_ptr<VerilatedContext>  context_;
    std::unique_ptr<Vmtd_seg_back>     dut_;
    uint64_t                           clock_ = 0;
    std::deque<Job>                    queue_;
    std::vector<uint64_t>              accepted_at_;
    size_t                             next_job_ = 0, compared_ = 0;
    bool                               job_presented_ = false;
    bool                               mask_active_ = false, mask_held_ = false;
    const Job                         *mask_job_ = nullptr;
    uint64_t                           mask_index_ = 0;
    double                             mask_gap_ = 0.0;
    ListSink                           sink_;

    int                                jobs_done_ = 0, boxes_emitted_ = 0;
    uint64_t                           longest_ = 0;
    mtd_list                           last_list_{};
};

// ===========================================================================
// Expected payload of a job on the current mask
// ===========================================================================

Job Bench::make_job(const std::string &name, bool segmented, int distance)
{
    Job     job;
    Record &record = job.record;
    char    text[200];

    record.tag        = next_tag_++;
    record.time       = next_time_ += 33333;
    record.regs       = regs_;
    record.generation = generation_ & 0xFF;
    record.distance   = distance;
    record.fit.valid      = fit_valid_;
    record.fit.pairs      = (int)(random_() % 2048);
    record.fit.inliers    = (int)(random_() % 2048);
    record.fit.best_index = (int)(random_() % 65536);
    record.fit.best_score = (uint32_t)random_();
    record.fit.motion     = mtd_affine{(int32_t)(random_() % 262144) - 131072, (int32_t)(random_() % 262144) - 131072,
                                       (int32_t)(random_() % 262144) - 131072, (int32_t)(random_() % 262144) - 131072,
                                       (int32_t)(random_() % 1048576) - 524288, (int32_t)(random_() % 1048576) - 524288};
    // the maps only decide segmentation in the front end
    if (!segmented && distance != 0)
        record.map1.m11 = 4097;
    job.segmented = segmented;

    std::snprintf(text, sizeof text, "%s (tag %u, median %u/%u, dilate %u, box_min %u)", name.c_str(), record.tag,
                  regs_.median_window, regs_.median_votes, regs_.dilate_window, regs_.seg_box_min);
    job.label = text;

    mtd_list list{};
    if (segmented) {
        job.mask = mask_;
        std::vector<uint8_t> median  = window_vote(mask_, width_, height_, (int)(regs_.median_window - 1) / 2,
                                                   (int)regs_.median_votes);
        std::vector<uint8_t> dilated = window_vote(median, width_, height_, (int)(regs_.dilate_window - 1) / 2, 1);
        std::vector<mtd_box> emitted(4096);
        mtd_segment_trace    trace{};
        trace.emitted     = emitted.data();
        trace.emitted_max = (int)emitted.size();
        mtd_segment_mask(&variant_, &regs_, dilated.data(), &list, &trace);
        job.emitted = trace.emitted_count;
        boxes_emitted_ += trace.emitted_count;
        harness_filters(job);
    }
    list.distance = distance;
    job.payload   = build_payload(record, TB_CHANNEL, payload_flags(record, list), list);
    last_list_    = list;
    last_list_.flags = payload_flags(record, list);
    return job;
}

// The bench's own vote filter is checked against the model's stages on the
// same mask with its last row and column cleared, because the model only
// reaches its filters through a warp, which never marks those pixels.
void Bench::harness_filters(const Job &job)
{
    size_t  size = (size_t)width_ * height_;
    Image   frame, blank = flat_image(width_, height_, 0);
    frame.width  = width_;
    frame.height = height_;
    frame.pixels.assign(size, 0);
    std::vector<uint8_t> inner(size, 0);
    for (int y = 0; y < height_ - 1; y++)
        for (int x = 0; x < width_ - 1; x++) {
            size_t i = (size_t)y * width_ + x;
            inner[i] = job.mask[i];
            frame.pixels[i] = job.mask[i] ? 255 : 0;
        }

    mtd_registers regs = job.record.regs;
    regs.seg_threshold = 0;
    std::vector<uint8_t> change(size), median(size), dilated(size);
    mtd_segment_trace    trace{};
    trace.change  = change.data();
    trace.median  = median.data();
    trace.dilated = dilated.data();
    mtd_affine identity{};
    mtd_list   list{};
    mtd_frame  f = frame.view(), r = blank.view();
    mtd_segment_debug(&variant_, &regs, &f, &r, &identity, &r, &identity, &list, &trace);

    std::vector<uint8_t> own_median  = window_vote(inner, width_, height_, (int)(regs.median_window - 1) / 2,
                                                   (int)regs.median_votes);
    std::vector<uint8_t> own_dilated = window_vote(own_median, width_, height_, (int)(regs.dilate_window - 1) / 2, 1);
    results_.check(change == inner && median == own_median && dilated == own_dilated,
                   "%s: harness: the bench's vote filter disagrees with the model stages", job.label.c_str());
}

// ===========================================================================
// Mask patterns
// ===========================================================================

void Bench::draw_spiral(int cx, int cy, int turns, int stroke, int gap, bool clockwise)
{
    // square spiral walked outwards from the centre
    int x = cx, y = cy, length = stroke + gap;
    int dx = 1, dy = 0;
    for (int leg = 0; leg < 4 * turns; leg++) {
        int nx = x + dx * length, ny = y + dy * length;
        fill(std::min(x, nx), std::min(y, ny), std::max(x, nx) + stroke - 1, std::max(y, ny) + stroke - 1);
        x = nx;
        y = ny;
        int t = dx;
        if (clockwise) {
            dx = -dy;
            dy = t;
        } else {
            dx = dy;
            dy = -t;
        }
        if (leg % 2 == 1)
            length += stroke + gap;
    }
}

// U shapes, splits, W, nested U, corner contacts and merge chains, placed
// in a grid of 64 x 60 cells
void Bench::draw_shapes(int first)
{
    int cells_x = width_ / 64, cells_y = height_ / 60, cell = first;
    for (int cy = 0; cy < cells_y; cy++)
        for (int cx = 0; cx < cells_x; cx++, cell++) {
            int x = cx * 64 + 4, y = cy * 60 + 4;
            switch (cell % 10) {
            case 0: // U
                fill(x, y, x + 3, y + 40);
                fill(x + 30, y, x + 33, y + 40);
                fill(x, y + 37, x + 33, y + 40);
                break;
            case 1: // inverted U
                fill(x, y, x + 40, y + 3);
                fill(x, y, x + 3, y + 40);
                fill(x + 37, y, x + 40, y + 40);
                break;
            case 2: // W with arms starting at different rows
                fill(x + 40, y, x + 43, y + 45);
                fill(x + 20, y + 10, x + 23, y + 45);
                fill(x, y + 20, x + 3, y + 45);
                fill(x, y + 42, x + 43, y + 45);
                break;
            case 3: // nested U
                fill(x, y, x + 3, y + 48);
                fill(x + 48, y, x + 51, y + 48);
                fill(x, y + 45, x + 51, y + 48);
                fill(x + 12, y + 5, x + 15, y + 30);
                fill(x + 36, y + 5, x + 39, y + 30);
                fill(x + 12, y + 27, x + 39, y + 30);
                break;
            case 4: // blocks touching only at a corner, and one a pixel apart
                fill(x, y, x + 9, y + 9);
                fill(x + 10, y + 10, x + 19, y + 19);
                fill(x + 30, y, x + 39, y + 9);
                fill(x + 41, y + 11, x + 50, y + 20);
                break;
            case 5: // comb merged from below by one bar
                for (int t = 0; t < 8; t++)
                    fill(x + 6 * t, y + 3 * t, x + 6 * t + 2, y + 40);
                fill(x, y + 41, x + 46, y + 44);
                break;
            case 6: // diagonal staircase, 8-connected only
                for (int s = 0; s < 12; s++)
                    fill(x + 4 * s, y + 4 * s, x + 4 * s + 3, y + 4 * s + 3);
                break;
            case 7: // right arm first, so the lower label sits right
                fill(x + 40, y, x + 43, y + 40);
                fill(x, y + 15, x + 3, y + 40);
                fill(x, y + 37, x + 43, y + 40);
                fill(x + 20, y + 25, x + 23, y + 30);
                break;
            case 8: // ring
                fill(x, y, x + 45, y + 3);
                fill(x, y + 42, x + 45, y + 45);
                fill(x, y, x + 3, y + 45);
                fill(x + 42, y, x + 45, y + 45);
                break;
            default: // V of two diagonals meeting at the bottom
                for (int s = 0; s < 20; s++) {
                    fill(x + s, y + 2 * s, x + s + 2, y + 2 * s + 2);
                    fill(x + 40 - s, y + 2 * s, x + 42 - s, y + 2 * s + 2);
                }
                break;
            }
        }
}

bool Bench::draw(const RecipeLine &line, const std::string &path)
{
    std::uniform_real_distribution<double> chance(0.0, 1.0);
    const std::string kind = line.words.size() > 1 ? line.words[1] : "";
    long long v[6];
    double    d = 0;
    auto integers = [&](size_t count) {
        for (size_t i = 0; i < count; i++)
            if (!recipe_integer(results_, path, line, 2 + i, v[i]))
                return false;
        return true;
    };

    if (kind == "clear") {
        std::fill(mask_.begin(), mask_.end(), 0);
    } else if (kind == "full") {
        std::fill(mask_.begin(), mask_.end(), 1);
    } else if (kind == "random" && recipe_real(results_, path, line, 2, d)) {
        for (uint8_t &p : mask_)
            p = chance(random_) < d;
    } else if (kind == "blobs" && integers(3)) {
        std::uniform_int_distribution<int> size((int)v[1], (int)v[2]);
        for (int b = 0; b < v[0]; b++) {
            int w = size(random_), h = size(random_);
            int x = (int)(random_() % (unsigned)width_) - w / 2, y = (int)(random_() % (unsigned)height_) - h / 2;
            fill(x, y, x + w - 1, y + h - 1);
        }
    } else if (kind == "lattice" && integers(3)) {
        for (int y = (int)v[2]; y < height_; y += (int)v[0])
            for (int x = (int)v[2]; x < width_; x += (int)v[0])
                fill(x, y, x + (int)v[1] - 1, y + (int)v[1] - 1);
    } else if (kind == "comb" && integers(5)) {
        // teeth v1 wide every v0 px from row v2 to v3, and a spine of v4 rows
        for (int x = 0; x < width_; x += (int)v[0])
            fill(x, (int)v[2], x + (int)v[1] - 1, (int)v[3]);
        if (v[4] > 0)
            fill(0, (int)v[3] + 1, width_ - 1, (int)(v[3] + v[4]));
    } else if (kind == "shapes" && integers(1)) {
        draw_shapes((int)v[0]);
    } else if (kind == "spirals" && integers(2)) {
        int size = 4 * (int)(v[0] + v[1]) * 4 + 8;
        int k    = 0;
        for (int y = size / 2; y + size / 2 <= height_; y += size)
            for (int x = size / 2; x + size / 2 <= width_; x += size, k++)
                draw_spiral(x, y, 3, (int)v[0], (int)v[1], k % 2 == 0);
    } else if (kind == "bars" && integers(3)) {
        // v0 vertical bars v1 wide of random height up to v2 at random places, so
        // components close at scattered rows and labels are reused out of order
        for (int b = 0; b < v[0]; b++) {
            int x = (int)(random_() % (unsigned)width_), y = (int)(random_() % (unsigned)height_);
            int h = 1 + (int)(random_() % (unsigned)v[2]);
            fill(x, y, x + (int)v[1] - 1, y + h - 1);
        }
    } else if (kind == "dots" && integers(1)) {
        // single pixels at the corners and edges, and v0 more at random
        int xs[] = {0, 1, width_ / 2, width_ - 2, width_ - 1};
        int ys[] = {0, 1, height_ / 2, height_ - 2, height_ - 1};
        for (int y : ys)
            for (int x : xs)
                set_pixel(x, y);
        for (int i = 0; i < v[0]; i++)
            set_pixel((int)(random_() % (unsigned)width_), (int)(random_() % (unsigned)height_));
    } else {
        results_.fail("%s:%d: unknown or malformed mask '%s'", path.c_str(), line.number, kind.c_str());
        return false;
    }
    return true;
}

// ===========================================================================
// Recipe
// ===========================================================================

void Bench::run(const std::vector<RecipeLine> &lines, const std::string &path)
{
    for (const RecipeLine &line : lines) {
        const std::string &op = line.words[0];
        size_t             n  = line.words.size();
        long long          v[4];
        double             r[4];
        auto integers = [&](size_t count) {
            for (size_t i = 0; i < count; i++)
                if (!recipe_integer(results_, path, line, 1 + i, v[i]))
                    return false;
            return true;
        };
        auto reals = [&](size_t count) {
            for (size_t i = 0; i < count; i++)
                if (!recipe_real(results_, path, line, 1 + i, r[i]))
                    return false;
            return true;
        };
        auto set = [&](const char *name, unsigned value) {
            if (const char *reason = set_register(regs_, name, std::to_string(value)))
                results_.fail("%s:%d: %s: %s", path.c_str(), line.number, name, reason);
            generation_++;
        };

        if (op == "mask" && n >= 2) {
            if (!draw(line, path))
                return;
        } else if (op == "set" && n == 3) {
            if (const char *reason = set_register(regs_, line.words[1], line.words[2]))
                results_.fail("%s:%d: %s: %s", path.c_str(), line.number, line.words[1].c_str(), reason);
            generation_++;
        } else if (op == "fit" && n == 2 && (line.words[1] == "valid" || line.words[1] == "invalid")) {
            fit_valid_ = line.words[1] == "valid";
        } else if (op == "pace" && reals(4)) {
            mask_gap_ = r[0];
            Pace pace;
            pace.ready    = r[1];
            pace.hold     = r[2];
            pace.hold_max = (int)r[3];
            sink_.set(pace);
        } else if (op == "job" && n == 2) {
            push(make_job(line.words[1], true, 1 + (int)(random_() % 4)));
        } else if (op == "skip" && n == 3) {
            long long distance;
            if (!recipe_integer(results_, path, line, 2, distance))
                return;
            push(make_job(line.words[1], false, (int)distance));
        } else if (op == "sweep" && n == 2) {
            // every median window and vote count with every dilation window
            verbose_ = false;
            int count = 0;
            for (unsigned median : {3u, 5u, 7u}) {
                std::vector<unsigned> votes = {1u, (median * median + 1) / 2, median * median};
                if (median * median != 49)
                    votes.push_back(49u);
                for (unsigned vote : votes)
                    for (unsigned dilate : {3u, 5u, 7u, 9u, 11u}) {
                        set("median_window", median);
                        set("median_votes", vote);
                        set("dilate_window", dilate);
                        push(make_job(line.words[1], true, 1 + (int)(random_() % 4)));
                        count++;
                    }
            }
            drain();
            verbose_ = true;
            std::printf("  %s: %d settings swept\n", line.words[1].c_str(), count);
        } else if (op == "votes" && n == 3) {
            // every vote count at each median window, with one dilation window
            long long dilate;
            if (!recipe_integer(results_, path, line, 2, dilate))
                return;
            verbose_ = false;
            for (unsigned median : {3u, 5u, 7u})
                for (unsigned vote = 1; vote <= 49; vote++) {
                    set("median_window", median);
                    set("median_votes", vote);
                    set("dilate_window", (unsigned)dilate);
                    push(make_job(line.words[1], true, 1 + (int)(random_() % 4)));
                }
            drain();
            verbose_ = true;
            std::printf("  %s: 147 settings swept\n", line.words[1].c_str());
        } else if (op == "drain" && n == 1) {
            drain();
        } else if (op == "expect_boxes" && integers(2)) {
            results_.check(last_list_.total >= v[0] && last_list_.total <= v[1],
                           "%s:%d: model total %d boxes outside %lld to %lld", path.c_str(), line.number,
                           last_list_.total, v[0], v[1]);
        } else if (op == "expect_flags" && integers(1)) {
            results_.check(last_list_.flags == v[0], "%s:%d: model flags 0x%02x, expected 0x%02llx", path.c_str(),
                           line.number, last_list_.flags, v[0]);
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

    mtd_variant variant;
    mtd_variant_init(&variant, TB_VARIANT);
    std::printf("segmenter back end testbench, variant %c, channel %d, %d labels, recipe %s\n", TB_VARIANT, TB_CHANNEL,
                TB_LABELS > 0 ? TB_LABELS : variant.label_entries, options.cases.c_str());
    Bench bench(results, layout, options.seed);
    bench.run(lines, options.cases);
    bench.finish();
    return results.finish();
}
