// ---------------------------------------------------------------------------
// tb_top_mdio.h   clause 22 PHY management target
// ---------------------------------------------------------------------------
#ifndef TB_TOP_MDIO_H
#define TB_TOP_MDIO_H

#include <algorithm>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace mdio {

struct Frame {
    bool     read = false;
    int      phy = 0, reg = 0;
    uint16_t data = 0;
    int      preamble = 0;
    bool     turnaround_ok = true;
    uint64_t start = 0, end = 0;
};

// ===========================================================================
// PHY
// ===========================================================================
// The master's bits are taken at MDC rising edges. The PHY drives the
// second turnaround bit and the read data after MDC falling edges, half a
// period before the master samples them.

class Phy {
public:
    void configure(int address) { address_ = address; }

    std::map<int, uint16_t> registers;
    std::vector<Frame>      done;
    bool pulling() const { return pull_; }

    // The master was reset: the frame in progress is abandoned.
    void cut()
    {
        state_     = State::preamble;
        ones_      = 0;
        pull_      = false;
        last_rise_ = 0;
    }

    double period_min_ps = 1e30, period_max_ps = 0;
    long   periods = 0;
    long   edges_outside = 0;   // MDIO changes by the master within 10 ns after a rising edge

    void sample(bool mdc, bool mdio, uint64_t now)
    {
        if (!started_) {
            started_ = true;
            mdc_     = mdc;
            return;
        }
        if (mdc && !mdc_)
            rising(mdio, now);
        else if (!mdc && mdc_)
            falling();
        mdc_ = mdc;
    }

private:
    enum class State { preamble, start, opcode, phy_address, register_address, turnaround, data };

    void rising(bool mdio, uint64_t now)
    {
        bool in_frame = state_ != State::preamble || ones_ > 0;
        if (last_rise_ != 0 && in_frame) {
            double period = (double)(now - last_rise_);
            period_min_ps = std::min(period_min_ps, period);
            period_max_ps = std::max(period_max_ps, period);
            periods++;
        }
        last_rise_ = now;
        int bit = mdio ? 1 : 0;
        switch (state_) {
        case State::preamble:
            if (bit) {
                ones_++;
            } else if (ones_ >= 32) {
                frame_          = Frame();
                frame_.preamble = ones_;
                frame_.start    = now;
                state_          = State::start;
            } else {
                ones_ = 0;
            }
            break;
        case State::start:
            state_ = bit ? State::opcode : State::preamble;
            count_ = 0;
            value_ = 0;
            ones_  = 0;
            break;
        case State::opcode:
            value_ = value_ << 1 | bit;
            if (++count_ == 2) {
                if (value_ != 1 && value_ != 2) {
                    state_ = State::preamble;
                    break;
                }
                frame_.read = value_ == 2;
                state_      = State::phy_address;
                count_      = 0;
                value_      = 0;
            }
            break;
        case State::phy_address:
            value_ = value_ << 1 | bit;
            if (++count_ == 5) {
                frame_.phy = value_;
                state_     = State::register_address;
                count_     = 0;
                value_     = 0;
            }
            break;
        case State::register_address:
            value_ = value_ << 1 | bit;
            if (++count_ == 5) {
                frame_.reg = value_;
                state_     = State::turnaround;
                count_     = 0;
                value_     = 0;
            }
            break;
        case State::turnaround:
            if (!frame_.read && count_ == 0 && bit != 1)
                frame_.turnaround_ok = false;
            if (!frame_.read && count_ == 1 && bit != 0)
                frame_.turnaround_ok = false;
            if (frame_.read && count_ == 1 && bit != 0 && frame_.phy == address_)
                frame_.turnaround_ok = false;
            if (++count_ == 2) {
                state_ = State::data;
                count_ = 0;
                value_ = 0;
            }
            break;
        case State::data:
            value_ = value_ << 1 | bit;
            if (++count_ == 16) {
                frame_.data = (uint16_t)value_;
                frame_.end  = now;
                if (!frame_.read && frame_.phy == address_)
                    registers[frame_.reg] = frame_.data;
                done.push_back(frame_);
                state_ = State::preamble;
                ones_  = 0;
            }
            break;
        }
    }

    // Drive for the bit that the next rising edge samples.
    void falling()
    {
        pull_ = false;
        if (!frame_.read || frame_.phy != address_)
            return;
        if (state_ == State::turnaround && count_ == 1) {
            out_  = registers.count(frame_.reg) ? registers[frame_.reg] : 0;
            pull_ = true;
        } else if (state_ == State::data && count_ < 16) {
            pull_ = !((out_ >> (15 - count_)) & 1);
        }
    }

    int      address_ = 1;
    bool     started_ = false;
    bool     mdc_ = false;
    bool     pull_ = false;
    State    state_ = State::preamble;
    int      ones_ = 0, count_ = 0, value_ = 0;
    uint16_t out_ = 0;
    uint64_t last_rise_ = 0;
    Frame    frame_;
};

} // namespace mdio

#endif
