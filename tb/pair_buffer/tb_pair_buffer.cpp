// ---------------------------------------------------------------------------
// tb_pair_buffer.cpp   pair banks across drifting clocks and resets
// ---------------------------------------------------------------------------
#include <algorithm>
#include <deque>
#include <functional>
#include <memory>

#include "Vtb_pair_buffer_top.h"
#include "verilated.h"

#include "core_tb.h"

using namespace tb;

namespace {

const uint64_t STEP_LIMIT = 60000000;   // clock edges of one wait

// ===========================================================================
// Frames and their fate
// ===========================================================================

struct Frame {
    int                   sequence = 0;
    uint16_t              tag      = 0;
    bool                  good     = true;
    std::vector<uint32_t> words;
    Bits                  descriptor;
    int                   start_epoch = -1;
    int                   end_epoch   = -1;
    bool                  ended       = false;
    bool                  must_deliver = false;
    bool                  presented    = false;
    bool                  completed    = false;
    bool                  checked      = false;
    bool                  ended_in_reset = false;
    std::string           note;
};

enum class Mode { fast, slow };

// ===========================================================================
// Bench
// ===========================================================================

class Bench {
public:
    Bench(Results &results, const Layout &layout, uint32_t seed)
        : results_(results), layout_(layout), random_(seed),
          pix_(11200.0, 0.08, 0.9e9, 0.0), fit_(14400.0, 0.35, 0.37e9, 0.4)
    {
        mtd_variant_init(&variant_, TB_VARIANT);
        capacity_   = variant_.tiles_x * variant_.tiles_y;
        bank_width_ = layout_.width("BANK_WIDTH");

        context_ = std::make_unique<VerilatedContext>();
        dut_     = std::make_unique<Vtb_pair_buffer_top>(context_.get());
        dut_->pix_clk       = 0;
        dut_->fit_clk       = 0;
        dut_->raw_reset_pix = 1;
        dut_->raw_reset_fit = 1;
        dut_->eval();
        step_until([&] { return pix_.rises > 8 && fit_.rises > 8; });
        dut_->raw_reset_pix = 0;
        dut_->raw_reset_fit = 0;
        dut_->eval();
        step_until([&] { return !dut_->pix_side_reset && !dut_->fit_side_reset; });
    }

    ~Bench() { dut_->final(); }

    bool run(const std::vector<RecipeLine> &lines, const std::string &path);
    void finish();

private:
    // -----------------------------------------------------------------------
    // Time
    // -----------------------------------------------------------------------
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
            producer();
        }
        if (fit_rose) {
            fit_.rises++;
            consumer();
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

    void step_pix(int count)
    {
        uint64_t target = pix_.rises + (uint64_t)count;
        step_until([&] { return pix_.rises >= target; });
    }

    void step_fit(int count)
    {
        uint64_t target = fit_.rises + (uint64_t)count;
        step_until([&] { return fit_.rises >= target; });
    }

    int random_int(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }

    // -----------------------------------------------------------------------
    // Pixel side: the matcher's pair port
    // -----------------------------------------------------------------------
    void producer();
    void drive_junk()
    {
        dut_->pair_valid = 0;
        dut_->frame_end  = 0;
        dut_->pair_data  = random_();
        for (size_t i = 0; i < dut_->frame_descriptor.size(); i++)
            dut_->frame_descriptor[i] = random_();
    }

    // -----------------------------------------------------------------------
    // Fit side: the fitter's bank port
    // -----------------------------------------------------------------------
    void consumer();
    Frame *find(uint16_t tag);

    // -----------------------------------------------------------------------
    // Recipe steps
    // -----------------------------------------------------------------------
    int  plan(int count, int pairs_low, int pairs_high, bool good = true);
    void run_frames(int count, Mode mode, int pairs_low, int pairs_high);
    void drain_and_check(const char *where);
    void reset(bool pix_domain, const std::string &moment, int parity, bool first_pair);
    void overlap(int lead);

    Results                 &results_;
    const Layout            &layout_;
    std::mt19937             random_;
    mtd_variant              variant_;
    int                      capacity_   = 0;
    int                      bank_width_ = 0;
    DriftClock               pix_, fit_;
    std::unique_ptr<VerilatedContext>    context_;
    std::unique_ptr<Vtb_pair_buffer_top> dut_;

    std::deque<Frame>        frames_;            // every frame sent, by sequence
    int                      epoch_          = 0;
    int                      presented_since_reset_ = 0;
    uint16_t                 next_tag_       = 0x7F00;
    Mode                     mode_           = Mode::fast;

    // producer
    std::deque<int>          plan_;               // sequences still to send
    int                      current_        = -1;
    size_t                   sent_           = 0;
    int                      countdown_      = 0;
    int                      spacing_max_    = 6;
    int                      frame_gap_max_  = 300;
    bool                     matcher_held_   = false;
    bool                     pix_in_reset_   = false;
    bool                     first_armed_    = false;
    uint64_t                 first_cycle_    = 0;
    bool                     frame_gate_open_ = false;
    int                      gate_wait_      = 0;
    bool                     hold_end_       = false;
    bool                     end_waiting_    = false;
    bool                     early_pending_  = false;

    // consumer
    enum class Stage { idle, wait, read, hold, release, post };
    Stage                    stage_          = Stage::idle;
    Frame                   *bank_           = nullptr;
    Bits                     bank_descriptor_;
    std::vector<int>         addresses_;
    size_t                   address_next_   = 0;
    int                      read_pending_   = -1;
    int                      wait_           = 0;
    int                      releases_       = 0;
    int                      last_sequence_  = -1;
    unsigned                 dropped_count_  = 0;
    int                      resets_         = 0;
};

// ===========================================================================
// Producer
// ===========================================================================

void Bench::producer()
{
    bool in_reset = dut_->pix_side_reset;
    bool released = pix_in_reset_ && !in_reset;
    pix_in_reset_ = in_reset;
    drive_junk();
    dut_->early_start = early_pending_ ? 1 : 0;
    early_pending_    = false;

    if (matcher_held_)
        return;

    // After a reset, nothing new starts before the crossing reset ends, and
    // something is sent in the very first clock after it.
    if (first_armed_) {
        if (!released) {
            if (current_ < 0)
                return;
        } else {
            first_armed_ = false;
            first_cycle_ = pix_.rises;
            countdown_   = 0;
        }
    }

    if (countdown_ > 0) {
        countdown_--;
        return;
    }
    if (current_ < 0) {
        if (plan_.empty())
            return;
        current_ = plan_.front();
        plan_.pop_front();
        sent_ = 0;
        Frame &frame = frames_[(size_t)current_];
        dut_->pair_tag     = frame.tag & 15u;
        frame.start_epoch  = epoch_;
        frame.must_deliver = mode_ == Mode::fast;
    }

    Frame &frame = frames_[(size_t)current_];
    if (sent_ < frame.words.size()) {
        dut_->pair_valid = 1;
        dut_->pair_data  = frame.words[sent_++];
        countdown_       = random_int(0, spacing_max_);
        return;
    }

    // A fast fitter releases a bank within one frame period, eof to eof, as
    // the specification requires of the fitter; the frame_end waits for it.
    if (mode_ == Mode::fast && current_ > 0 && !frame_gate_open_) {
        const Frame &previous = frames_[(size_t)current_ - 1];
        bool waiting = previous.must_deliver && previous.end_epoch == epoch_ && !previous.completed;
        if (waiting && gate_wait_++ < 8 * capacity_ + 2000)
            return;
        frame_gate_open_ = true;
        gate_wait_       = 0;
        if (waiting)
            results_.note("frame %d (tag %u) never released, frame %d ends without waiting", previous.sequence,
                          previous.tag, frame.sequence);
        else {
            countdown_ = 60;
            return;
        }
    }

    if (hold_end_) {
        end_waiting_ = true;
        return;
    }
    end_waiting_     = false;
    dut_->frame_end = 1;
    frame_gate_open_ = false;
    for (size_t i = 0; i < dut_->frame_descriptor.size(); i++)
        dut_->frame_descriptor[i] = frame.descriptor[i];
    frame.ended          = true;
    frame.end_epoch      = epoch_;
    frame.ended_in_reset = in_reset;
    if (frame.start_epoch != frame.end_epoch)
        frame.must_deliver = false;
    current_   = -1;
    countdown_ = random_int(frame_gap_max_ / 4, frame_gap_max_);
}

// ===========================================================================
// Consumer
// ===========================================================================

Frame *Bench::find(uint16_t tag)
{
    for (Frame &frame : frames_)
        if (frame.tag == tag && frame.ended)
            return &frame;
    return nullptr;
}

void Bench::consumer()
{
    dut_->bank_release = 0;
    dut_->read_address = (uint16_t)(random_() & 0x7FF);

    if (dut_->fit_side_reset) {
        results_.check(!dut_->bank_valid, "bank_valid while the fit side is in reset (fit clock %" PRIu64 ")",
                       fit_.rises);
        stage_        = Stage::idle;
        bank_         = nullptr;
        read_pending_ = -1;
        return;
    }

    Bits descriptor = make_bits(bank_width_);
    for (size_t i = 0; i < descriptor.size(); i++)
        descriptor[i] = dut_->bank_descriptor[i];

    // data of the read issued in the previous clock
    if (read_pending_ >= 0 && bank_) {
        uint32_t expected = bank_->words[(size_t)read_pending_];
        results_.check(dut_->read_data == expected, "frame %d (tag %u) pair %d reads %s, written %s",
                       bank_->sequence, bank_->tag, read_pending_, pair_text(dut_->read_data).c_str(),
                       pair_text(expected).c_str());
    }
    read_pending_ = -1;

    if (bank_ && stage_ != Stage::post && stage_ != Stage::idle) {
        if (!dut_->bank_valid || descriptor != bank_descriptor_) {
            results_.fail("frame %d (tag %u): bank changed before its release", bank_->sequence, bank_->tag);
            bank_  = nullptr;
            stage_ = Stage::idle;
        }
    }

    switch (stage_) {
    case Stage::idle: {
        if (!dut_->bank_valid)
            break;
        uint16_t tag   = (uint16_t)get_field(descriptor.data(), layout_.field("BANK_TAG"));
        Frame   *frame = find(tag);
        if (!frame) {
            results_.fail("bank with unknown tag %u presented", tag);
            stage_ = Stage::post;
            wait_  = 1000000;
            break;
        }
        if (frame->sequence <= last_sequence_)
            results_.fail("frame %d (tag %u) presented again or out of order after frame %d", frame->sequence, tag,
                          last_sequence_);
        if (frame->start_epoch != epoch_ || frame->end_epoch != epoch_)
            results_.fail("frame %d (tag %u) from before a reset presented after it (%s)", frame->sequence, tag,
                          frame->note.c_str());
        last_sequence_ = std::max(last_sequence_, frame->sequence);
        frame->presented = true;
        presented_since_reset_++;

        // the count is the pair buffer's own; the rest travels untouched
        Bits expected = frame->descriptor;
        put_field(expected.data(), layout_.field("BANK_COUNT"), frame->words.size());
        bool previous_dropped = frame->sequence > 0 && !frames_[(size_t)frame->sequence - 1].presented
                             && frames_[(size_t)frame->sequence - 1].end_epoch == epoch_;
        if (previous_dropped)
            put_field(expected.data(), layout_.field("BANK_GOOD"),
                      get_field(descriptor.data(), layout_.field("BANK_GOOD")));
        results_.check(descriptor == expected, "frame %d (tag %u): bank descriptor %s, sent %s", frame->sequence,
                       tag, hex(descriptor, bank_width_).c_str(), hex(expected, bank_width_).c_str());

        bank_            = frame;
        bank_descriptor_ = descriptor;
        addresses_.clear();
        for (size_t i = 0; i < frame->words.size(); i++)
            addresses_.push_back((int)i);
        std::shuffle(addresses_.begin(), addresses_.end(), random_);
        for (int i = 0; i < 3 && !frame->words.empty(); i++)
            addresses_.push_back(random_int(0, (int)frame->words.size() - 1));
        address_next_ = 0;
        wait_         = random_int(0, 20);
        stage_        = Stage::wait;
        break;
    }

    case Stage::wait:
        if (wait_-- > 0)
            break;
        stage_ = Stage::read;
        [[fallthrough]];

    case Stage::read:
        if (address_next_ < addresses_.size()) {
            read_pending_      = addresses_[address_next_++];
            dut_->read_address = (uint16_t)read_pending_;
            break;
        }
        stage_ = Stage::hold;
        wait_  = mode_ == Mode::slow ? random_int(2000, 9000) : 0;
        [[fallthrough]];

    case Stage::hold:
        if (wait_-- > 0)
            break;
        stage_ = Stage::release;
        [[fallthrough]];

    case Stage::release:
        dut_->bank_release = 1;
        bank_->completed   = true;
        bank_              = nullptr;
        releases_++;
        wait_  = random_int(1, 40);
        stage_ = Stage::post;
        break;

    case Stage::post:
        if (--wait_ <= 0)
            stage_ = Stage::idle;
        break;
    }
}

// ===========================================================================
// Frames
// ===========================================================================

int Bench::plan(int count, int pairs_low, int pairs_high, bool good)
{
    int first = (int)frames_.size();
    for (int i = 0; i < count; i++) {
        Frame frame;
        frame.sequence = (int)frames_.size();
        frame.tag      = next_tag_++;
        frame.good     = good;
        int pairs      = random_int(pairs_low, pairs_high);
        for (int p = 0; p < pairs; p++) {
            mtd_pair pair{random_int(0, variant_.tiles_x - 1), random_int(0, variant_.tiles_y - 1),
                          random_int(-512, 511), random_int(-512, 511)};
            frame.words.push_back(pair_word(pair));
        }
        frame.descriptor = make_bits(bank_width_);
        for (uint32_t &word : frame.descriptor)
            word = random_();
        put_field(frame.descriptor.data(), layout_.field("BANK_TAG"), frame.tag);
        put_field(frame.descriptor.data(), layout_.field("BANK_GOOD"), good ? 1 : 0);
        put_field(frame.descriptor.data(), layout_.field("BANK_COUNT"), frame.words.size());
        int spare = (int)frame.descriptor.size() * 32 - bank_width_;
        if (spare > 0)
            frame.descriptor.back() &= 0xFFFFFFFFu >> spare;
        frames_.push_back(frame);
        plan_.push_back(frame.sequence);
    }
    return first;
}

void Bench::run_frames(int count, Mode mode, int pairs_low, int pairs_high)
{
    mode_ = mode;
    plan(count, pairs_low, pairs_high);
    step_until([&] { return plan_.empty() && current_ < 0; });
    drain_and_check("frames");
}

// Waits until the producer is idle and the consumer has nothing to take, then
// settles every frame sent so far.
void Bench::drain_and_check(const char *where)
{
    uint64_t quiet = 0;
    step_until([&] {
        bool idle = plan_.empty() && current_ < 0 && stage_ == Stage::idle && !dut_->bank_valid;
        quiet     = idle ? quiet + 1 : 0;
        return quiet > 6000;
    });

    int dropped = 0;
    for (Frame &frame : frames_) {
        if (frame.checked || !frame.ended)
            continue;
        if (frame.end_epoch == epoch_ && !frame.presented && !frame.ended_in_reset)
            dropped++;
        if (frame.must_deliver)
            results_.check(frame.completed, "%s: frame %d (tag %u, %zu pairs%s) was not delivered", where,
                           frame.sequence, frame.tag, frame.words.size(), frame.note.c_str());
        frame.checked = true;
    }
    int settled = 0, delivered = 0;
    for (const Frame &frame : frames_)
        if (frame.checked && frame.end_epoch == epoch_) {
            settled++;
            delivered += frame.completed ? 1 : 0;
        }
    results_.note("%s settled: %d frames since the last reset, %d delivered, %d not handed over", where, settled,
                  delivered, (int)dropped_count_ + dropped);
    dropped_count_ += (unsigned)dropped;
    results_.check(dut_->dropped_frames == dropped_count_, "%s: dropped_frames %u, %u frames were not handed over",
                   where, dut_->dropped_frames, dropped_count_);
}

// ===========================================================================
// Reset of one domain in mid-traffic
// ===========================================================================
// The reset is raised at a chosen moment after an even or odd number of
// handovers, and the first clock after the crossing reset ends carries a
// pair or a frame_end of a frame that began after the reset.

void Bench::reset(bool pix_domain, const std::string &moment, int parity, bool first_pair)
{
    char note[160];
    std::snprintf(note, sizeof note, "%s reset at %s, %s parity", pix_domain ? "pix" : "fit", moment.c_str(),
                  parity ? "odd" : "even");
    std::printf("reset %d: %s, first %s\n", ++resets_, note, first_pair ? "pair" : "frame_end");

    mode_ = Mode::fast;
    while (presented_since_reset_ % 2 != parity)
        run_frames(1, Mode::fast, 1, capacity_);

    // moment
    if (moment == "mid_frame") {
        plan(1, std::max(4, capacity_ / 2), capacity_);
        Frame &frame = frames_.back();
        step_until([&] { return current_ == frame.sequence && sent_ >= frame.words.size() / 2; });
    } else if (moment == "handover") {
        plan(1, 1, capacity_);
        Frame &frame = frames_.back();
        step_until([&] { return frame.ended; });
        step_pix(random_int(0, 3));
    } else if (moment == "release") {
        plan(1, 1, capacity_);
        int before = releases_;
        step_until([&] { return releases_ > before; });
        step_fit(random_int(0, 3));
    } else if (moment == "reading") {
        plan(1, 4, capacity_);
        step_until([&] { return stage_ == Stage::read && address_next_ >= 2; });
    } else if (moment != "idle") {
        results_.fail("unknown reset moment %s", moment.c_str());
        return;
    }

    // Whatever has not been released is lost with the reset.
    for (Frame &frame : frames_)
        if (!frame.completed && !frame.checked) {
            frame.must_deliver = false;
            frame.note         = std::string(", in flight at the ") + note;
        }

    epoch_++;
    if (pix_domain) {
        dut_->raw_reset_pix = 1;
        matcher_held_       = true;
        current_            = -1;
    } else {
        dut_->raw_reset_fit = 1;
    }
    dut_->eval();
    presented_since_reset_ = 0;
    dropped_count_         = 0;
    first_armed_           = true;

    int hold = random_int(1, 12);
    if (pix_domain)
        step_pix(hold);
    else
        step_fit(hold);
    dut_->raw_reset_pix = 0;
    dut_->raw_reset_fit = 0;
    matcher_held_       = false;
    dut_->eval();

    // A frame still open at the matcher (fit reset alone) goes on; otherwise
    // a new frame begins in the first clock.
    if (current_ < 0) {
        plan(1, first_pair ? 1 : 0, first_pair ? capacity_ : 0);
        frames_.back().note = std::string(", first frame after the ") + note;
    }
    step_until([&] { return !first_armed_; });
    results_.note("first word %s in pix clock %" PRIu64 ", the first clock after the crossing reset",
                  dut_->pair_valid ? "pair" : dut_->frame_end ? "frame_end" : "none", first_cycle_);
    run_frames(3, Mode::fast, 0, capacity_);
}

// ===========================================================================
// Next frame started while a frame in flight at a fit reset drains
// ===========================================================================
// A fit reset leaves the matcher running, and its frame_end follows the eof
// by 50 pixel clocks, so the next frame can start first. The frame in flight
// must be discarded and counted, and the next frame handed over with its own
// pairs and tag.

void Bench::overlap(int lead)
{
    std::printf("overlap: fit reset mid-frame, next frame starts %d pix clocks before the frame_end\n", lead);
    run_frames(1, Mode::fast, 1, capacity_);

    plan(1, std::max(4, capacity_ / 2), capacity_);
    Frame &old_frame = frames_.back();
    step_until([&] { return current_ == old_frame.sequence && sent_ >= old_frame.words.size() / 2; });
    old_frame.must_deliver = false;
    old_frame.note         = ", in flight at the fit reset";

    epoch_++;
    hold_end_           = true;
    dut_->raw_reset_fit = 1;
    dut_->eval();
    presented_since_reset_ = 0;
    dropped_count_         = 0;
    step_fit(random_int(1, 12));
    dut_->raw_reset_fit = 0;
    dut_->eval();
    step_until([&] { return !dut_->pix_side_reset && !dut_->fit_side_reset && end_waiting_; });

    plan(1, 1, capacity_);
    Frame &next_frame = frames_.back();
    next_frame.note   = ", started before the frame_end of the frame in flight";
    dut_->pair_tag    = next_frame.tag & 15u;
    early_pending_    = true;
    step_pix(1 + lead);
    hold_end_ = false;
    step_until([&] { return old_frame.ended; });
    step_until([&] { return next_frame.ended; });
    run_frames(2, Mode::fast, 0, capacity_);
}

// ===========================================================================
// Recipe
// ===========================================================================
// Directives, one a line:
//   spacing PAIR FRAME               longest idle run between pairs and after
//                                    a frame_end, in pix clocks
//   frames COUNT fast|slow LOW HIGH  frames of LOW to HIGH pairs (max is the
//                                    tile count); a fast fitter releases each
//                                    bank at once, a slow one holds it for
//                                    2,000 to 9,000 fit clocks
//   reset pix|fit MOMENT even|odd pair|frame_end
//                                    raw reset of one domain at MOMENT (idle,
//                                    mid_frame, handover, release, reading)
//                                    after an even or odd number of handovers;
//                                    the first clock after the crossing reset
//                                    carries a pair or a frame_end
//   overlap LEAD                     fit reset inside a frame; the next frame
//                                    starts LEAD pix clocks before the
//                                    frame_end of the frame in flight

bool Bench::run(const std::vector<RecipeLine> &lines, const std::string &path)
{
    for (const RecipeLine &line : lines) {
        const std::vector<std::string> &w = line.words;
        auto pairs = [&](const std::string &word, int &value) {
            long long n;
            if (word == "max")
                value = capacity_;
            else if (parse_integer(word, n) && n >= 0 && n <= capacity_)
                value = (int)n;
            else
                return false;
            return true;
        };
        long long count = 0, gap = 0;
        int       low = 0, high = 0;

        if (w[0] == "frames" && w.size() == 5 && parse_integer(w[1], count) && (w[2] == "fast" || w[2] == "slow")
            && pairs(w[3], low) && pairs(w[4], high) && low <= high) {
            std::printf("frames %lld %s, %d to %d pairs\n", count, w[2].c_str(), low, high);
            run_frames((int)count, w[2] == "fast" ? Mode::fast : Mode::slow, low, high);
        } else if (w[0] == "reset" && w.size() == 5 && (w[1] == "pix" || w[1] == "fit")
                   && (w[3] == "even" || w[3] == "odd") && (w[4] == "pair" || w[4] == "frame_end")) {
            reset(w[1] == "pix", w[2], w[3] == "odd", w[4] == "pair");
        } else if (w[0] == "overlap" && w.size() == 2 && parse_integer(w[1], count) && count >= 0 && count < 50) {
            overlap((int)count);
        } else if (w[0] == "spacing" && w.size() == 3 && parse_integer(w[1], count) && parse_integer(w[2], gap)) {
            spacing_max_   = (int)count;
            frame_gap_max_ = (int)gap;
        } else {
            results_.fail("%s:%d: cannot parse '%s'", path.c_str(), line.number, w[0].c_str());
            return false;
        }
        if (results_.failed() > 100) {
            results_.fail("stopping after 100 failures");
            return false;
        }
    }
    return true;
}

void Bench::finish()
{
    drain_and_check("end");
    int delivered = 0, lost = 0;
    for (const Frame &frame : frames_) {
        delivered += frame.completed ? 1 : 0;
        lost += frame.completed ? 0 : 1;
    }
    std::printf("%zu frames sent, %d delivered, %d dropped or discarded, %d resets, %" PRIu64 " pix and %" PRIu64
                " fit clocks\n", frames_.size(), delivered, lost, resets_, pix_.rises, fit_.rises);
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

    std::printf("pair buffer testbench, variant %c, recipe %s\n", TB_VARIANT, options.cases.c_str());
    Bench bench(results, layout, options.seed);
    if (bench.run(lines, options.cases))
        bench.finish();
    return results.finish();
}
