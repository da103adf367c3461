// ---------------------------------------------------------------------------
// tb_sdram.cpp   SDRAM path testbench with pin-level scoreboard
// ---------------------------------------------------------------------------
#include <memory>

#include "Vtb_sdram_top.h"
#include "verilated.h"

#include "shell_tb.h"

namespace {

using tbs::Results;

constexpr int      BURST_WORDS = 16;
constexpr uint32_t SDRAM_WORDS = 1u << 23;
constexpr int      DATA_DEPTH  = 512;

// refresh every 960 cycles, late by at most 40
constexpr uint64_t REFRESH_GAP_MAX = 1000;

uint32_t initial_word(uint32_t address) { return address * 0x9E3779B1u ^ 0x5A5A5A5Au; }

// ===========================================================================
// Options
// ===========================================================================

struct Options {
    int      width     = 320;
    int      height    = 180;
    bool     layout_b  = false;
    double   random_us = 250.0;
    double   mix_us    = 300.0;
    uint32_t seed      = 1;
};

// ===========================================================================
// Port state
// ===========================================================================

struct WriteBurst {
    uint32_t address = 0;
    uint32_t data[BURST_WORDS];
    int      pushed = 0;
};

struct WritePort {
    std::deque<WriteBurst> building;
    std::deque<WriteBurst> accepted;
    std::deque<WriteBurst> orphans;
    bool                   word_valid  = false;
    uint32_t               word_data   = 0;
    bool                   burst_valid = false;
    uint32_t               burst_address = 0;
    uint64_t               words_accepted = 0;
    uint64_t               bursts_accepted = 0;
    uint64_t               bursts_written = 0;
    uint64_t               blocked_cycles = 0;
    double                 tokens = 0.0;
    uint64_t               discard_expected = 0;
    uint64_t               discarded_total  = 0;
    uint64_t               orphans_written  = 0;
};

struct ReadRequest {
    uint32_t address = 0;
    uint32_t data[BURST_WORDS];
    int      halves_known = 0;
    int      delivered    = 0;
};

using RequestPointer = std::shared_ptr<ReadRequest>;

struct ReadPort {
    std::deque<RequestPointer> outstanding;
    size_t                     pin_index = 0;
    std::deque<RequestPointer> orphans;
    bool                       valid   = false;
    uint32_t                   address = 0;
    int64_t                    credit_words = 0;
    int64_t                    credit_peak  = 0;
    uint64_t                   requests_accepted = 0;
    uint64_t                   words_delivered   = 0;
    uint64_t                   requests_done     = 0;
    double                     tokens = 0.0;
};

// ===========================================================================
// Pin-level burst in progress
// ===========================================================================

struct PinBurst {
    bool           active = false;
    bool           write  = false;
    uint32_t       start  = 0;
    int            beat   = 0;
    int            port   = -1;
    bool           orphan = false;
    bool           cut_allowed = false;
    int            half   = 0;
    uint32_t       expected[8];
    RequestPointer request;
    int            masked   = 0;
    int            unmasked = 0;
};

// ===========================================================================
// Bench
// ===========================================================================

class Bench {
public:
    Bench(VerilatedContext *context, Vtb_sdram_top *dut, const Options &options)
        : context_(context), dut_(dut), options_(options), random_(options.seed)
    {
        shadow_.resize(SDRAM_WORDS);
        for (uint32_t a = 0; a < SDRAM_WORDS; a++)
            shadow_[a] = initial_word(a);
        sys_   = tbs::Clock(8000.0, 0.0);
        fwd_   = tbs::Clock(8000.0, 6400.0);
        pix_   = tbs::Clock(11200.0, 1300.0, 150.0, 3.1e8);
        vid_   = tbs::Clock(13468.0, 2900.0, 200.0, 2.3e8);
        words_per_row_ = options_.width / 4;
    }

    int run();

private:
    // ---- simulation
    void     step();
    uint64_t next_event() const;
    void     advance_to(uint64_t t);
    void     run_until(uint64_t t_ps);
    void     drive();

    // ---- edges
    void pix_edge(const bool *word_ready, const bool *burst_ready, const bool *request_ready, bool reset_before);
    void vid_edge(bool request_ready, bool reset_before);
    void sdram_edge();
    void sys_edge();

    // ---- traffic
    void       feed_write(int port);
    void       feed_read(int port);
    uint32_t   random_write_address(int port);
    uint32_t   random_read_address(int port);
    void       write_transfers(int port, bool word_ready, bool burst_ready, bool reset_before);
    void       read_transfer(int port, bool request_ready, bool reset_before);
    void       deliver(int port, uint32_t word);
    void       port_reset(int port_kind_mask);
    void       check_discards(const char *when);
    bool       avoid(uint32_t address) const;

    // ---- phases
    void phase_random();
    void phase_resets();
    void phase_mix();
    void phase_credit();
    void drain();
    void final_checks();

    VerilatedContext *context_;
    Vtb_sdram_top    *dut_;
    Options           options_;
    Results           results_;
    std::mt19937      random_;

    tbs::Clock sys_, fwd_, pix_, vid_;
    uint64_t   now_ = 0;
    uint64_t   reset_event_ = UINT64_MAX;
    int        reset_event_kind_ = 0;
    bool       raw_sys_ = true, raw_pix_ = true, raw_vid_ = true;

    WritePort write_[2];
    ReadPort  read_[3];

    std::vector<uint32_t> shadow_;
    PinBurst              pin_;
    bool                  cut_command_     = false;
    uint64_t              sdram_edges_     = 0;
    uint64_t              last_refresh_    = 0;
    bool                  refresh_seen_    = false;
    uint64_t              refresh_gap_max_ = 0;
    uint64_t              refreshes_       = 0;
    uint64_t              data_beats_      = 0;
    uint64_t              partial_bursts_  = 0;
    uint64_t              orphan_bursts_   = 0;
    uint64_t              checked_words_   = 0;
    int                   words_per_row_;

    // traffic modes
    enum Mode { idle, random_mode, mix_mode, drain_mode, greedy_mode };
    int      greedy_port_ = 0;
    Mode     mode_ = idle;
    int      busy_percent_ = 70;

    // mix streams
    uint32_t camera_word_ = 0;
    uint32_t video_word_  = 0;
    uint32_t segment_step_ = 0;
    uint32_t segment_burst_ = 0;
    int      warp_dy_ = 0;

    // reset probes
    struct Probe {
        bool     armed = false;
        bool     first_seen = false;
        bool     accepted_first = false;
        uint32_t address = 0;
    };
    Probe write_probe_, read_probe_, video_probe_;
    uint64_t ready_in_reset_ = 0;
    bool     discard_seen_   = false;

    uint64_t sim_errors_seen_ = 0;
    uint32_t model_errors_    = 0;
    uint64_t last_progress_   = 0;
};

// ===========================================================================
// Simulation loop
// ===========================================================================

uint64_t Bench::next_event() const
{
    uint64_t t = std::min({sys_.next(), fwd_.next(), pix_.next(), vid_.next(), reset_event_});
    if (dut_->eventsPending())
        t = std::min(t, (uint64_t)dut_->nextTimeSlot());
    return t;
}

void Bench::step()
{
    uint64_t t = next_event();
    now_       = t;
    context_->time(t);

    // handshake inputs seen by the rising edges at t
    bool pix_rise = pix_.next() == t && !pix_.level();
    bool vid_rise = vid_.next() == t && !vid_.level();
    bool sys_rise = sys_.next() == t && !sys_.level();
    bool fwd_rise = fwd_.next() == t && !fwd_.level();
    bool word_ready[2], burst_ready[2], request_ready[3];
    for (int c = 0; c < 2; c++) {
        word_ready[c]  = (dut_->write_word_ready >> c) & 1;
        burst_ready[c] = (dut_->write_burst_ready >> c) & 1;
    }
    for (int p = 0; p < 3; p++)
        request_ready[p] = (dut_->read_request_ready >> p) & 1;
    bool pix_reset_before = dut_->reset_pix;
    bool vid_reset_before = dut_->reset_vid;
    if (sys_rise && (dut_->read_overflow || dut_->write_overflow))
        results_.fail("port FIFO written while full (read %x, write %x) at %.3f us", dut_->read_overflow,
                      dut_->write_overflow, t / 1e6);

    if (sys_.next() == t)
        dut_->sys_clk = sys_.toggle();
    if (fwd_.next() == t)
        dut_->sdram_fwd_clk = fwd_.toggle();
    if (pix_.next() == t)
        dut_->pix_clk = pix_.toggle();
    if (vid_.next() == t)
        dut_->vid_clk = vid_.toggle();
    if (reset_event_ == t) {
        reset_event_ = UINT64_MAX;
        if (reset_event_kind_ & 1) raw_sys_ = !raw_sys_;
        if (reset_event_kind_ & 2) raw_pix_ = !raw_pix_;
        if (reset_event_kind_ & 4) raw_vid_ = !raw_vid_;
        dut_->raw_sys = raw_sys_;
        dut_->raw_pix = raw_pix_;
        dut_->raw_vid = raw_vid_;
    }
    bool sys_was_reset = dut_->reset_sys;
    bool pix_was_reset = dut_->reset_pix;
    bool vid_was_reset = dut_->reset_vid;
    dut_->eval();

    // a reset asserts asynchronously, so the ports forget their queues now
    int kinds = 0;
    if (dut_->reset_sys && !sys_was_reset)
        kinds |= 1;
    if (dut_->reset_pix && !pix_was_reset)
        kinds |= 2;
    if (dut_->reset_vid && !vid_was_reset)
        kinds |= 4;
    if (kinds)
        port_reset(kinds);

    if (fwd_rise)
        sdram_edge();
    if (sys_rise)
        sys_edge();
    if (pix_rise)
        pix_edge(word_ready, burst_ready, request_ready, pix_reset_before);
    if (vid_rise)
        vid_edge(request_ready[0], vid_reset_before);
    if (pix_rise || vid_rise) {
        drive();
        dut_->eval();
    }

    if (context_->errorCount() != sim_errors_seen_) {
        sim_errors_seen_ = context_->errorCount();
        results_.fail("simulation reported an error at %.3f us (see the line above)", t / 1e6);
    }
}

void Bench::run_until(uint64_t t_ps)
{
    while (next_event() <= t_ps)
        step();
    now_ = std::max(now_, t_ps);
}

void Bench::drive()
{
    uint64_t valid = 0, data = 0, burst_valid = 0, burst_address = 0;
    for (int c = 0; c < 2; c++) {
        valid |= (uint64_t)write_[c].word_valid << c;
        data |= (uint64_t)write_[c].word_data << (32 * c);
        burst_valid |= (uint64_t)write_[c].burst_valid << c;
        burst_address |= (uint64_t)(write_[c].burst_address & 0x7FFFF) << (19 * c);
    }
    dut_->write_word_valid    = valid;
    dut_->write_word_data     = data;
    dut_->write_burst_valid   = burst_valid;
    dut_->write_burst_address = burst_address;
    uint64_t request_valid = 0, request_address = 0;
    for (int p = 0; p < 3; p++) {
        request_valid |= (uint64_t)read_[p].valid << p;
        request_address |= (uint64_t)(read_[p].address & 0x7FFFF) << (19 * p);
    }
    dut_->read_request_valid   = request_valid;
    dut_->read_request_address = request_address;
}

// ===========================================================================
// Resets
// ===========================================================================
// What a port had accepted before its reset may still reach the pins if the
// arbiter had granted it, so it becomes an orphan. New traffic keeps away
// from orphan addresses until the port shows new traffic at the pins.
//
// Write bursts follow the rule of the port protocol: a burst granted before a
// pixel reset reaches the pins whole and in order, and every other burst of
// which the port took a word is discarded and counted. A system reset
// initializes the SDRAM again, may cut the burst at the pins, lets no
// earlier burst reach the pins and clears the count.

void Bench::port_reset(int kinds)
{
    if ((kinds & 1) && pin_.active && pin_.write)
        pin_.cut_allowed = true;
    // The PHY's registers take the reset at the next system clock edge, so a
    // column command registered before the assertion can still be on the
    // pins at the next SDRAM edge. Its burst is cut like one already begun.
    if (kinds & 1)
        cut_command_ = true;
    if (kinds & 2) {
        for (int c = 0; c < 2; c++) {
            WritePort &w = write_[c];
            uint64_t   started = 0;
            for (WriteBurst &b : w.building)
                started += b.pushed > 0;
            w.discard_expected += w.accepted.size() + started;
            for (WriteBurst &b : w.accepted)
                w.orphans.push_back(b);
            if (kinds & 1) {
                w.orphans.clear();
                w.discard_expected = 0;
            }
            w.accepted.clear();
            w.building.clear();
            w.word_valid  = false;
            w.burst_valid = false;
        }
        for (int p = 1; p < 3; p++) {
            ReadPort &r = read_[p];
            for (size_t i = r.pin_index; i < r.outstanding.size(); i++)
                r.orphans.push_back(r.outstanding[i]);
            r.outstanding.clear();
            r.pin_index    = 0;
            r.credit_words = 0;
            r.valid        = false;
        }
    }
    if (kinds & 4) {
        ReadPort &r = read_[0];
        for (size_t i = r.pin_index; i < r.outstanding.size(); i++)
            r.orphans.push_back(r.outstanding[i]);
        r.outstanding.clear();
        r.pin_index    = 0;
        r.credit_words = 0;
        r.valid        = false;
    }
}

void Bench::check_discards(const char *when)
{
    for (int c = 0; c < 2; c++) {
        WritePort &w        = write_[c];
        uint32_t   counted  = (uint32_t)(dut_->bursts_discarded >> (16 * c)) & 0xFFFFu;
        uint32_t   expected = (uint32_t)(w.discard_expected & 0xFFFFu);
        if (counted != expected)
            results_.fail("%s: write port %d counted %u discarded bursts, expected %u", when, c, counted, expected);
        else
            results_.pass();
    }
}

bool Bench::avoid(uint32_t address) const
{
    for (const WritePort &w : write_)
        for (const WriteBurst &b : w.orphans)
            if (b.address == address)
                return true;
    for (const ReadPort &r : read_)
        for (const RequestPointer &q : r.orphans)
            if (q->address == address)
                return true;
    return false;
}

// ===========================================================================
// Traffic generation
// ===========================================================================

uint32_t Bench::random_write_address(int port)
{
    // A small pool per port makes rewrites and read-after-write races common.
    uint32_t address;
    do {
        uint32_t pick = random_() % 384;
        uint32_t spread = (pick * 2654435761u) >> 14;
        address = ((uint32_t)port << 18) | (spread & 0x3FFFF);
    } while (avoid(address));
    return address;
}

uint32_t Bench::random_read_address(int port)
{
    uint32_t address;
    do {
        if (random_() % 10 < 7) {
            int      source = random_() % 2;
            uint32_t pick   = random_() % 384;
            uint32_t spread = (pick * 2654435761u) >> 14;
            address = ((uint32_t)source << 18) | (spread & 0x3FFFF);
        } else {
            address = random_() & 0x7FFFF;
        }
        // read ports keep to their own residues so each pin burst has one owner
        address = address - address % 3 + (uint32_t)port;
        address &= 0x7FFFF;
    } while (address % 3 != (uint32_t)port || avoid(address));
    return address;
}

void Bench::feed_write(int port)
{
    WritePort &w = write_[port];
    if (mode_ == idle || mode_ == drain_mode || mode_ == greedy_mode)
        return;
    if (mode_ == mix_mode && port != 0)
        return;
    while (w.building.size() < 3) {
        WriteBurst b;
        if (mode_ == mix_mode) {
            // camera stream, row by row through slot 3
            uint32_t slot  = 3;
            uint32_t frame = (uint32_t)(words_per_row_ * options_.height);
            b.address      = options_.layout_b ? ((slot << 14) | (camera_word_ / BURST_WORDS))
                                               : ((slot << 15) | (camera_word_ / BURST_WORDS));
            camera_word_   = (camera_word_ + BURST_WORDS) % frame;
        } else {
            b.address = random_write_address(port);
        }
        for (int i = 0; i < BURST_WORDS; i++)
            b.data[i] = (uint32_t)random_();
        w.building.push_back(b);
    }
}

void Bench::feed_read(int port)
{
    ReadPort &r = read_[port];
    if (r.valid || mode_ == idle || mode_ == drain_mode)
        return;
    if (mode_ == greedy_mode) {
        if (port != greedy_port_)
            return;
        r.address = random_read_address(port);
        r.valid   = true;
        return;
    }
    if (mode_ == random_mode) {
        // Video has priority over the segmenters, so it asks for at most
        // 15 percent of the bus and the segmenters for all of it.
        bool ask = port == 0 ? (int)(random_() % 6400) < busy_percent_
                             : (int)(random_() % 1600) < busy_percent_ * 3 / 2;
        if (!ask)
            return;
        r.address = random_read_address(port);
        r.valid   = true;
        return;
    }
    // variant A traffic mix: video on port 0, one segmenter on port 1
    uint32_t frame = (uint32_t)(words_per_row_ * options_.height);
    auto     slot_address = [&](uint32_t slot, uint32_t word) {
        word %= frame;
        return options_.layout_b ? ((slot << 14) | (word / BURST_WORDS)) : ((slot << 15) | (word / BURST_WORDS));
    };
    if (port == 0) {
        if (r.tokens < BURST_WORDS)
            return;
        r.tokens -= BURST_WORDS;
        r.address   = slot_address(1, video_word_);
        video_word_ = (video_word_ + BURST_WORDS) % frame;
        r.valid     = true;
    } else if (port == 1) {
        // Four bursts of frame i, then five of each reference at the warp
        // position, gives the overfetch of 1.25.
        uint32_t row_words = (uint32_t)words_per_row_;
        uint32_t phase     = segment_step_ % 14;
        uint32_t base      = segment_burst_ * BURST_WORDS;
        uint32_t y         = base / row_words;
        uint32_t x         = base % row_words;
        if (phase < 4) {
            r.address = slot_address(2, base + phase * BURST_WORDS);
        } else {
            uint32_t k    = phase < 9 ? phase - 4 : phase - 9;
            uint32_t slot = phase < 9 ? 4 : 7;
            int      dy   = warp_dy_ + (k == 4 ? -1 : 0) + (phase < 9 ? 0 : 1);
            int      yy   = std::max(0, std::min(options_.height - 1, (int)y + dy));
            uint32_t xx   = (x + (k % 4) * BURST_WORDS) % row_words;
            r.address     = slot_address(slot, (uint32_t)yy * row_words + xx);
        }
        segment_step_++;
        if (segment_step_ % 14 == 0) {
            segment_burst_ = (segment_burst_ + 4) % (frame / BURST_WORDS);
            if (random_() % 16 == 0)
                warp_dy_ = std::max(-3, std::min(3, warp_dy_ + (int)(random_() % 3) - 1));
        }
        r.valid = true;
    }
}

// ===========================================================================
// Port edges
// ===========================================================================

void Bench::write_transfers(int port, bool word_ready, bool burst_ready, bool reset_before)
{
    WritePort &w = write_[port];
    if (reset_before && ((w.word_valid && word_ready) || (w.burst_valid && burst_ready))) {
        ready_in_reset_++;
        results_.fail("write port %d accepted a transfer while its domain was in reset at %.3f us", port,
                      now_ / 1e6);
    }

    // burst request
    if (w.burst_valid && burst_ready && !reset_before) {
        WriteBurst &b = w.building.front();
        results_.check(b.pushed == BURST_WORDS,
                       "write port %d took burst %05x with only %d of its 16 words in the FIFO", port, b.address,
                       b.pushed);
        w.accepted.push_back(b);
        w.building.pop_front();
        w.bursts_accepted++;
    }

    // word
    if (w.word_valid && word_ready && !reset_before) {
        for (WriteBurst &b : w.building)
            if (b.pushed < BURST_WORDS) {
                b.pushed++;
                break;
            }
        w.words_accepted++;
        if (port == 0 && write_probe_.armed) {
            write_probe_.accepted_first = !write_probe_.first_seen;
            write_probe_.armed          = false;
        }
    } else if (w.word_valid && !reset_before) {
        w.blocked_cycles++;
    }
    if (port == 0 && write_probe_.armed && !reset_before)
        write_probe_.first_seen = true;
}

void Bench::read_transfer(int port, bool request_ready, bool reset_before)
{
    ReadPort &r = read_[port];
    if (reset_before && r.valid && request_ready) {
        ready_in_reset_++;
        results_.fail("read port %d accepted a request while its domain was in reset at %.3f us", port, now_ / 1e6);
    }
    Probe &probe = port == 0 ? video_probe_ : read_probe_;
    if (r.valid && request_ready && !reset_before) {
        // credit rule: room for 16 more words beyond those requested
        results_.check(r.credit_words + BURST_WORDS <= DATA_DEPTH,
                       "read port %d took a request with %lld words outstanding, beyond the credit of its %d-word FIFO",
                       port, (long long)r.credit_words, DATA_DEPTH);
        auto q     = std::make_shared<ReadRequest>();
        q->address = r.address;
        r.outstanding.push_back(q);
        r.credit_words += BURST_WORDS;
        r.credit_peak = std::max(r.credit_peak, r.credit_words);
        r.requests_accepted++;
        r.valid = false;
        if (probe.armed && (port == 0 || port == 1)) {
            probe.accepted_first = !probe.first_seen;
            probe.address        = q->address;
            probe.armed          = false;
        }
    }
    if (probe.armed && !reset_before && (port == 0 || port == 1))
        probe.first_seen = true;
}

void Bench::deliver(int port, uint32_t word)
{
    ReadPort &r = read_[port];
    if (r.outstanding.empty()) {
        results_.fail("read port %d delivered word %08x with no request outstanding at %.3f us", port, word,
                      now_ / 1e6);
        return;
    }
    RequestPointer q     = r.outstanding.front();
    int            index = q->delivered;
    if (!((q->halves_known >> (index / 8)) & 1)) {
        results_.fail("read port %d delivered word %d of burst %05x before that half was read at the pins", port,
                      index, q->address);
    } else {
        checked_words_++;
        if (word != q->data[index])
            results_.fail("read port %d burst %05x word %d (SDRAM word %06x): expected %08x, got %08x at %.3f us",
                          port, q->address, index, q->address * BURST_WORDS + index, q->data[index], word,
                          now_ / 1e6);
        else
            results_.pass();
    }
    q->delivered++;
    r.credit_words--;
    r.words_delivered++;
    last_progress_ = now_;
    if (q->delivered == BURST_WORDS) {
        r.outstanding.pop_front();
        if (r.pin_index > 0)
            r.pin_index--;
        else
            results_.fail("read port %d finished burst %05x that never appeared at the pins", port, q->address);
        r.requests_done++;
    }
}

void Bench::pix_edge(const bool *word_ready, const bool *burst_ready, const bool *request_ready, bool reset_before)
{
    for (int c = 0; c < 2; c++)
        write_transfers(c, word_ready[c], burst_ready[c], reset_before);
    for (int p = 1; p < 3; p++)
        read_transfer(p, request_ready[p], reset_before);

    // data registered at this edge
    for (int p = 1; p < 3; p++)
        if ((dut_->read_data_valid >> p) & 1)
            deliver(p, dut_->read_data[p]);

    if (dut_->reset_pix)
        return;

    // next inputs
    double camera_rate = 62.2e6 / 4.0 / 89.2857e6;
    for (int c = 0; c < 2; c++) {
        WritePort &w = write_[c];
        feed_write(c);
        w.word_valid = false;
        w.burst_valid = false;
        bool pace = true;
        if (mode_ == mix_mode) {
            if (c == 0)
                w.tokens = std::min(w.tokens + camera_rate, 64.0);
            pace     = w.tokens >= 1.0;
        } else if (mode_ == random_mode) {
            // Writes have priority, so two greedy writers would starve
            // every reader. Each writer stays below a third of the bus.
            pace = (int)(random_() % 300) < busy_percent_;
        }
        for (WriteBurst &b : w.building)
            if (b.pushed < BURST_WORDS) {
                if (pace) {
                    w.word_valid = true;
                    w.word_data  = b.data[b.pushed];
                    if (mode_ == mix_mode)
                        w.tokens -= 1.0;
                }
                break;
            }
        if (!w.building.empty() && w.building.front().pushed > 0 &&
            (mode_ != random_mode || random_() % 4 != 0)) {
            w.burst_valid   = true;
            w.burst_address = w.building.front().address;
        }
    }
    for (int p = 1; p < 3; p++) {
        if (mode_ == mix_mode && p == 2)
            continue;
        feed_read(p);
    }
}

void Bench::vid_edge(bool request_ready, bool reset_before)
{
    read_transfer(0, request_ready, reset_before);
    if (dut_->read_data_valid & 1)
        deliver(0, dut_->read_data[0]);
    if (dut_->reset_vid)
        return;
    if (mode_ == mix_mode)
        read_[0].tokens = std::min(read_[0].tokens + 62.2e6 / 4.0 / 74.25e6, 64.0);
    feed_read(0);
}

void Bench::sys_edge()
{
    if (dut_->sdram_errors != model_errors_) {
        results_.fail("the SDRAM model flagged %u timing or protocol violations by %.3f us",
                      dut_->sdram_errors - model_errors_, now_ / 1e6);
        model_errors_ = dut_->sdram_errors;
    }
}

// ===========================================================================
// Pin monitor
// ===========================================================================
// Decodes the SDRAM commands with the address map of the port protocol
// (column bits 8 to 0, bank bits 10 to 9, row bits 22 to 11) and keeps the
// memory as the pins wrote it.

void Bench::sdram_edge()
{
    static uint16_t row[4] = {0, 0, 0, 0};
    sdram_edges_++;

    if (dut_->reset_sys)
        refresh_seen_ = false;

    // burst beats that fall on this edge
    auto beat = [&]() {
        if (!pin_.active)
            return;
        uint32_t address = (pin_.start & ~7u) | ((pin_.start + (uint32_t)pin_.beat) & 7u);
        uint32_t dqm     = dut_->pin_dqm;
        if (pin_.write) {
            if (dqm == 0) {
                uint32_t value = dut_->pin_dq;
                if (pin_.port >= 0 && value != pin_.expected[pin_.beat])
                    results_.fail("write port %d word %06x at the pins: expected %08x, got %08x at %.3f us",
                                  pin_.port, address, pin_.expected[pin_.beat], value, now_ / 1e6);
                else if (pin_.port >= 0)
                    results_.pass();
                shadow_[address] = value;
                pin_.unmasked++;
                data_beats_++;
            } else if (dqm == 0xF) {
                pin_.masked++;
            } else {
                results_.fail("write beat with partial byte mask %x at %.3f us", dqm, now_ / 1e6);
            }
        } else {
            if (pin_.request) {
                pin_.request->data[pin_.half * 8 + (int)(address & 7u)] = shadow_[address];
            }
            data_beats_++;
        }
        pin_.beat++;
        if (pin_.beat == 8) {
            if (pin_.write && pin_.masked && pin_.unmasked) {
                partial_bursts_++;
                if (!pin_.cut_allowed)
                    results_.fail("write burst at %06x partly masked (%d of 8 beats) without a system reset",
                                  pin_.start, pin_.masked);
            }
            if (pin_.write && pin_.masked == 8 && !pin_.cut_allowed)
                results_.fail("write burst at %06x fully masked without a system reset", pin_.start);
            if (pin_.request)
                pin_.request->halves_known |= 1 << pin_.half;
            pin_.active = false;
        }
    };

    if (!dut_->pin_cke) {
        results_.fail("CKE low at %.3f us", now_ / 1e6);
        return;
    }
    uint32_t command = dut_->pin_command;
    uint32_t bank    = dut_->pin_ba;
    uint32_t addr    = dut_->pin_addr;
    bool     column  = command == 0x5 || command == 0x4;

    if (column && pin_.active)
        results_.fail("column command at %.3f us interrupts the burst at %06x", now_ / 1e6, pin_.start);

    if (command == 0x3) {
        row[bank] = (uint16_t)addr;
    } else if (command == 0x0) {
        // The periodic refresh starts when the initialization ends, so the
        // mode register load is its reference.
        refresh_seen_ = true;
        last_refresh_ = sdram_edges_;
    } else if (command == 0x1) {
        refreshes_++;
        if (refresh_seen_) {
            uint64_t gap     = sdram_edges_ - last_refresh_;
            refresh_gap_max_ = std::max(refresh_gap_max_, gap);
            if (gap > REFRESH_GAP_MAX)
                results_.fail("refresh interval of %llu cycles exceeds %llu at %.3f us", (unsigned long long)gap,
                              (unsigned long long)REFRESH_GAP_MAX, now_ / 1e6);
        }
        refresh_seen_ = true;
        last_refresh_ = sdram_edges_;
    } else if (column) {
        uint32_t word  = ((uint32_t)row[bank] << 11) | (bank << 9) | (addr & 0x1FF);
        uint32_t burst = word >> 4;
        int      half  = (word >> 3) & 1;
        pin_           = PinBurst();
        pin_.active    = true;
        pin_.write     = command == 0x4;
        pin_.start     = word;
        pin_.half      = half;
        if ((word & 7) != 0)
            results_.fail("column command at %06x is not on an 8-word boundary", word);

        int owners = 0;
        if (cut_command_ && pin_.write) {
            pin_.cut_allowed = true;
            owners           = 1;
        } else if (pin_.write) {
            for (int c = 0; c < 2; c++) {
                WritePort &w = write_[c];
                if (!w.orphans.empty() && w.orphans.front().address == burst) {
                    owners++;
                    pin_.port   = c;
                    pin_.orphan = true;
                    std::memcpy(pin_.expected, w.orphans.front().data + half * 8, sizeof pin_.expected);
                    if (half == 1) {
                        w.orphans.pop_front();
                        orphan_bursts_++;
                        w.orphans_written++;
                        if (w.discard_expected > 0)
                            w.discard_expected--;
                        else
                            results_.fail("write port %d: orphan burst %05x written after its count", c, burst);
                    }
                } else if (!w.accepted.empty() && w.accepted.front().address == burst) {
                    owners++;
                    pin_.port = c;
                    w.orphans.clear();
                    std::memcpy(pin_.expected, w.accepted.front().data + half * 8, sizeof pin_.expected);
                    if (half == 1) {
                        w.accepted.pop_front();
                        w.bursts_written++;
                        last_progress_ = now_;
                    }
                }
            }
            if (owners == 0) {
                results_.fail("WRITE at the pins to burst %05x half %d that no port has pending at %.3f us", burst,
                              half, now_ / 1e6);
                pin_.port = -1;
            }
        } else {
            for (int p = 0; p < 3; p++) {
                ReadPort &r = read_[p];
                if (!r.orphans.empty() && r.orphans.front()->address == burst) {
                    owners++;
                    pin_.port   = p;
                    pin_.orphan = true;
                    if (half == 1)
                        r.orphans.pop_front();
                } else if (r.pin_index < r.outstanding.size() && r.outstanding[r.pin_index]->address == burst) {
                    owners++;
                    pin_.port    = p;
                    pin_.request = r.outstanding[r.pin_index];
                    r.orphans.clear();
                    if (((pin_.request->halves_known >> half) & 1) || (half == 1 && !(pin_.request->halves_known & 1)))
                        results_.fail("read port %d burst %05x: half %d out of order at the pins", p, burst, half);
                    if (half == 1)
                        r.pin_index++;
                }
            }
            if (owners == 0)
                results_.fail("READ at the pins of burst %05x half %d that no port has pending at %.3f us", burst,
                              half, now_ / 1e6);
        }
        if (owners > 1)
            results_.fail("burst %05x at the pins matches %d ports", burst, owners);
    }
    cut_command_ = false;
    beat();
}

// ===========================================================================
// Phases
// ===========================================================================

void Bench::phase_random()
{
    mode_ = random_mode;
    uint64_t end = now_ + (uint64_t)(options_.random_us * 1e6);
    uint64_t before[5] = {write_[0].bursts_accepted, write_[1].bursts_accepted, read_[0].requests_accepted,
                          read_[1].requests_accepted, read_[2].requests_accepted};
    while (now_ < end) {
        busy_percent_ = 30 + (int)(random_() % 71);
        run_until(std::min<uint64_t>(end, now_ + 20000000ull));
    }
    uint64_t after[5] = {write_[0].bursts_accepted, write_[1].bursts_accepted, read_[0].requests_accepted,
                         read_[1].requests_accepted, read_[2].requests_accepted};
    results_.note("random traffic over %.0f us: bursts written %llu + %llu, read %llu + %llu + %llu",
                  options_.random_us, (unsigned long long)(after[0] - before[0]),
                  (unsigned long long)(after[1] - before[1]), (unsigned long long)(after[2] - before[2]),
                  (unsigned long long)(after[3] - before[3]), (unsigned long long)(after[4] - before[4]));
    for (int i = 0; i < 5; i++)
        results_.check(after[i] - before[i] >= 20, "random traffic: port %d moved only %llu bursts", i,
                       (unsigned long long)(after[i] - before[i]));
}

void Bench::phase_resets()
{
    // The sys resets assert at two phases against the SDRAM clock: inside
    // the setup window of the SDRAM inputs, and half a period away from it.
    struct Case {
        const char *name;
        int         kind;
        uint64_t    length_ps;
        int64_t     before_sdram_edge_ps;
    } cases[] = {
        {"pix domain alone", 2, 200000, -1},
        {"vid domain alone", 4, 150000, -1},
        {"sys domain alone, asserted 1.0 ns before an SDRAM clock edge", 1, 640000, 1000},
        {"sys domain alone, asserted 4.0 ns before an SDRAM clock edge", 1, 640000, 4000},
        {"pix domain alone again", 2, 90000, -1},
    };
    for (const Case &c : cases) {
        mode_         = random_mode;
        busy_percent_ = 90;
        run_until(now_ + 30000000ull + random_() % 5000000ull);

        uint64_t beats_before = data_beats_;
        reset_event_          = now_ + 1 + random_() % 3000;
        if (c.before_sdram_edge_ps > 0) {
            uint64_t edge = fwd_.next();
            if (fwd_.level())
                edge += (uint64_t)(fwd_.period() / 2);
            while (edge < now_ + 2 * (uint64_t)c.before_sdram_edge_ps)
                edge += (uint64_t)fwd_.period();
            reset_event_ = edge - (uint64_t)c.before_sdram_edge_ps;
        }
        reset_event_kind_     = c.kind;
        uint32_t errors_before = dut_->sdram_errors;
        run_until(reset_event_);

        // Requests wait through the reset, so the first cycle after it
        // presents them.
        mode_ = idle;
        write_probe_ = Probe();
        read_probe_  = Probe();
        video_probe_ = Probe();
        uint64_t release = now_ + c.length_ps;
        reset_event_      = release;
        reset_event_kind_ = c.kind;
        // the synchronized resets end a few clocks after the raw one
        while (next_event() <= release + 300000) {
            step();
            if (dut_->reset_pix) {
                WritePort &w = write_[0];
                if (w.building.empty()) {
                    WriteBurst b;
                    b.address = random_write_address(0);
                    for (int i = 0; i < BURST_WORDS; i++)
                        b.data[i] = (uint32_t)random_();
                    w.building.push_back(b);
                }
                w.word_valid       = true;
                w.word_data        = w.building.front().data[0];
                write_probe_.armed = true;
                read_[1].address   = random_read_address(1);
                read_[1].valid     = true;
                read_probe_.armed  = true;
            }
            if (dut_->reset_vid) {
                read_[0].address   = random_read_address(0);
                read_[0].valid     = true;
                video_probe_.armed = true;
            }
            drive();
            dut_->eval();
        }
        mode_ = random_mode;
        run_until(now_ + 40000000ull);

        // the resets under test
        check_discards(c.name);
        results_.note("%s: discarded bursts counted %u + %u", c.name,
                      (unsigned)(dut_->bursts_discarded & 0xFFFFu), (unsigned)(dut_->bursts_discarded >> 16));
        if (!(c.kind & 1))
            for (int p = 0; p < 2; p++)
                discard_seen_ |= write_[p].discard_expected != 0;
        if (dut_->sdram_errors != errors_before)
            results_.note("%s: the SDRAM model flagged %u violations", c.name, dut_->sdram_errors - errors_before);
        if (c.kind & 1)
            results_.check(dut_->controller_ready, "%s: controller not ready again 40 us after the reset", c.name);
        results_.check(data_beats_ > beats_before, "%s: no data moved at the pins around the reset", c.name);
        if (c.kind & 3) {
            results_.check(!write_probe_.armed, "%s: write word presented during the reset was never taken", c.name);
            results_.check(!read_probe_.armed, "%s: read request presented during the reset was never taken", c.name);
            results_.note("%s: first word after the reset taken in the first pix cycle: %s, first request: %s", c.name,
                          write_probe_.accepted_first ? "yes" : "no", read_probe_.accepted_first ? "yes" : "no");
        }
        if (c.kind & 5) {
            results_.check(!video_probe_.armed, "%s: video request presented during the reset was never taken",
                           c.name);
            results_.note("%s: first video request after the reset taken in the first vid cycle: %s", c.name,
                          video_probe_.accepted_first ? "yes" : "no");
        }
    }
}

void Bench::phase_mix()
{
    // Warm up, then measure over a window.
    mode_ = mix_mode;
    for (ReadPort &r : read_)
        r.tokens = 0.0;
    write_[0].tokens = 0.0;
    run_until(now_ + 30000000ull);

    uint64_t start_beats = data_beats_;
    uint64_t start_edges = sdram_edges_;
    uint64_t start_time  = now_;
    uint64_t start_words[4] = {write_[0].words_accepted, read_[0].words_delivered, read_[1].words_delivered, 0};
    uint64_t start_blocked  = write_[0].blocked_cycles;
    run_until(now_ + (uint64_t)(options_.mix_us * 1e6));
    double seconds = (now_ - start_time) * 1e-12;

    double total_mb    = (data_beats_ - start_beats) * 4.0 / seconds / 1e6;
    double peak_mb     = 4.0 * 125e6 / 1e6;
    double efficiency  = total_mb / peak_mb;
    double camera_mb   = (write_[0].words_accepted - start_words[0]) * 4.0 / seconds / 1e6;
    double video_mb    = (read_[0].words_delivered - start_words[1]) * 4.0 / seconds / 1e6;
    double segment_mb  = (read_[1].words_delivered - start_words[2]) * 4.0 / seconds / 1e6;
    uint64_t blocked   = write_[0].blocked_cycles - start_blocked;

    results_.note("traffic mix over %.0f us (%llu SDRAM cycles): total %.1f MB/s, efficiency %.1f %%", seconds * 1e6,
                  (unsigned long long)(sdram_edges_ - start_edges), total_mb, 100.0 * efficiency);
    results_.note("camera write %.1f MB/s, video read %.1f MB/s, segmenter read %.1f MB/s (greedy)", camera_mb,
                  video_mb, segment_mb);
    results_.note("camera write port blocked in %llu pix cycles", (unsigned long long)blocked);

    // variant A: 62.2 MB/s each for camera and video, 342.2 MB/s in all,
    // against 350 MB/s at 70 percent efficiency
    results_.check(camera_mb >= 62.2 * 0.99, "camera write reached %.1f MB/s of the 62.2 offered", camera_mb);
    results_.check(video_mb >= 62.2 * 0.99, "video read reached %.1f MB/s of the 62.2 offered", video_mb);
    results_.check(total_mb >= 342.2, "traffic mix moved %.1f MB/s, below the 342.2 MB/s of variant A", total_mb);
    results_.check(efficiency >= 0.70, "efficiency %.1f %% under the variant A mix is below 70 %%", 100 * efficiency);
}

// Each read port alone asks as fast as its credit allows. The SDRAM
// delivers faster than a user clock drains, so the read FIFO fills up to the
// credit limit.
void Bench::phase_credit()
{
    for (int p = 0; p < 3; p++) {
        mode_         = greedy_mode;
        greedy_port_  = p;
        int64_t start = read_[p].credit_peak;
        read_[p].credit_peak = 0;
        run_until(now_ + 40000000ull);
        results_.check(read_[p].credit_peak >= DATA_DEPTH - BURST_WORDS,
                       "read port %d alone reached only %lld outstanding words, the credit rule was not exercised",
                       p, (long long)read_[p].credit_peak);
        results_.note("read port %d alone: peak %lld words outstanding", p, (long long)read_[p].credit_peak);
        read_[p].credit_peak = std::max(start, read_[p].credit_peak);
        mode_ = idle;
        run_until(now_ + 10000000ull);
    }
}

void Bench::drain()
{
    mode_ = drain_mode;
    for (WritePort &w : write_) {
        // finish the words of bursts already started, drop the rest
        while (!w.building.empty() && w.building.back().pushed == 0)
            w.building.pop_back();
    }
    uint64_t limit = now_ + 200000000ull;
    while (now_ < limit) {
        run_until(now_ + 1000000ull);
        bool busy = false;
        for (WritePort &w : write_)
            busy |= !w.building.empty() || !w.accepted.empty();
        for (ReadPort &r : read_)
            busy |= !r.outstanding.empty() || r.valid;
        if (!busy)
            break;
    }
    for (int c = 0; c < 2; c++)
        results_.check(write_[c].accepted.empty() && write_[c].building.empty(),
                       "write port %d: %zu accepted bursts never reached the pins after the drain", c,
                       write_[c].accepted.size());
    for (int p = 0; p < 3; p++)
        results_.check(read_[p].outstanding.empty(), "read port %d: %zu requests never completed after the drain", p,
                       read_[p].outstanding.size());
}

void Bench::final_checks()
{
    results_.check(dut_->sdram_errors == 0, "the SDRAM model flagged %u violations", dut_->sdram_errors);
    results_.check(refreshes_ > 0 && refresh_gap_max_ > 0, "no refresh interval was measured");
    results_.check(refresh_gap_max_ <= REFRESH_GAP_MAX, "longest refresh interval %llu cycles",
                   (unsigned long long)refresh_gap_max_);
    results_.check(ready_in_reset_ == 0, "%llu transfers accepted in reset", (unsigned long long)ready_in_reset_);
    check_discards("end of run");
    results_.check(discard_seen_, "no pixel reset discarded a write burst, so the count was not exercised");
    results_.note("refreshes %llu, longest interval %llu cycles (limit %llu)", (unsigned long long)refreshes_,
                  (unsigned long long)refresh_gap_max_, (unsigned long long)REFRESH_GAP_MAX);
    results_.note("read words checked %llu, write bursts written %llu + %llu, orphan bursts at the pins %llu, "
                  "partly masked bursts %llu",
                  (unsigned long long)checked_words_, (unsigned long long)write_[0].bursts_written,
                  (unsigned long long)write_[1].bursts_written, (unsigned long long)orphan_bursts_,
                  (unsigned long long)partial_bursts_);
    for (int p = 0; p < 3; p++)
        results_.note("read port %d: %llu requests, peak %lld words outstanding", p,
                      (unsigned long long)read_[p].requests_done, (long long)read_[p].credit_peak);
    results_.check(checked_words_ > 10000, "only %llu read words were checked", (unsigned long long)checked_words_);
}

int Bench::run()
{
    dut_->raw_sys = 1;
    dut_->raw_pix = 1;
    dut_->raw_vid = 1;
    drive();
    dut_->eval();

    // release in the order of a PLL lock
    reset_event_      = 400000;
    reset_event_kind_ = 7;
    run_until(1000000);

    // power-up wait of 200 us, then the controller reports ready
    uint64_t deadline = now_ + 260000000ull;
    while (!dut_->controller_ready && now_ < deadline)
        run_until(now_ + 1000000ull);
    if (!results_.check(dut_->controller_ready, "controller not ready 260 us after reset"))
        return results_.finish();
    results_.note("controller ready at %.1f us", now_ / 1e6);
    last_progress_ = now_;

    phase_random();
    phase_resets();
    phase_random();
    phase_credit();
    phase_mix();
    drain();
    final_checks();
    return results_.finish();
}

} // namespace

int main(int argc, char **argv)
{
    Options options;
    uint64_t value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--width", "320"), value))
        options.width = (int)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--height", "180"), value))
        options.height = (int)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--layout-b", "0"), value))
        options.layout_b = value != 0;
    if (tbs::parse_number(tbs::argument(argc, argv, "--random-us", "250"), value))
        options.random_us = (double)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--mix-us", "300"), value))
        options.mix_us = (double)value;
    if (tbs::parse_number(tbs::argument(argc, argv, "--seed", "1"), value))
        options.seed = (uint32_t)value;

    auto context = std::make_unique<VerilatedContext>();
    context->fatalOnError(false);
    context->errorLimit(1 << 30);
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtb_sdram_top>(context.get());
    std::printf("tb_sdram: %d x %d, layout %c, seed %u\n", options.width, options.height,
                options.layout_b ? 'B' : 'A', options.seed);
    Bench bench(context.get(), dut.get(), options);
    int code = bench.run();
    dut->final();
    return code;
}
