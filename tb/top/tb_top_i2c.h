// ---------------------------------------------------------------------------
// tb_top_i2c.h   I2C target with a register array
// ---------------------------------------------------------------------------
#ifndef TB_TOP_I2C_H
#define TB_TOP_I2C_H

#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace i2c {

// ===========================================================================
// One finished transaction as seen on the bus
// ===========================================================================

struct Transaction {
    bool     read      = false;
    bool     acked     = false;     // the target acknowledged its address
    int      address   = -1;        // 7-bit address of the first byte
    int      register_address = -1;
    int      data      = -1;        // byte written or read
    bool     repeated_start = false;
    bool     master_nack = false;   // the master answered the read byte with no acknowledge
    bool     stopped   = false;
    bool     cut       = false;     // ended by a reset of the master
    std::vector<uint8_t> bytes;     // every byte after an address byte, in bus order
    std::string errors;
    uint64_t start = 0, end = 0;
};

// ===========================================================================
// Target
// ===========================================================================
// Bits are taken at SCL rising edges and the target changes SDA only after
// SCL falling edges, as a real target does. A repeated start and a stop
// each follow one SCL pulse of their own, so a start or stop after the
// first bit of a byte is a framing error and one after no bit or one bit
// is not. A reset of the master does not reach the target, which keeps
// its state and goes on driving SDA until the bus brings it to the end of
// its byte, a start or a stop.

class Target {
public:
    void configure(int address, bool wide)
    {
        address_ = address;
        wide_    = wide;
    }

    std::map<int, uint8_t> registers;
    std::vector<Transaction> done;

    bool pulling() const { return pull_; }
    int  address() const { return address_; }
    bool in_transaction() const { return state_ != State::idle; }

    // Called when the target starts to put a bit on SDA after an SCL
    // falling edge: bit 7 to 0 of a read byte, or -1 for the acknowledge
    // of byte `byte`, counted from 0 at the address byte after each start.
    std::function<void(int byte, int bit)> on_drive;

    // The bit that the target puts on SDA now, as on_drive names it.
    bool driving(int &byte, int &bit) const
    {
        byte = byte_count_;
        if (state_ == State::read_byte) {
            bit = 7 - bits_;
            return true;
        }
        if (state_ == State::address_ack || state_ == State::write_ack) {
            byte = byte_count_ - 1;
            bit  = -1;
            return true;
        }
        return false;
    }

    std::string state_text() const
    {
        static const char *const names[] = {"idle", "address", "address acknowledge", "write byte",
                                            "write acknowledge", "read byte", "read acknowledge", "ignore"};
        int  byte = 0, bit = 0;
        bool on   = driving(byte, bit);
        char text[160];
        if (on && bit >= 0)
            std::snprintf(text, sizeof text, "%s, driving bit %d of byte %d, SDA %s", names[(int)state_], bit, byte,
                          pull_ ? "pulled low" : "released");
        else if (on)
            std::snprintf(text, sizeof text, "%s of byte %d, SDA %s", names[(int)state_], byte,
                          pull_ ? "pulled low" : "released");
        else
            std::snprintf(text, sizeof text, "%s, byte %d, %d bits, SDA %s", names[(int)state_], byte_count_, bits_,
                          pull_ ? "pulled low" : "released");
        return text;
    }

    // The master was reset. The transaction in progress is marked as cut
    // and closed by the next start or stop that the target sees. The SCL
    // timing is not measured until then, because the reset and the bus
    // clear cut the bit cells short or stretch them.
    void cut(uint64_t now)
    {
        timing_paused_ = true;
        if (state_ == State::idle)
            return;
        current_.cut = true;
        current_.end = now;
    }

    // SCL rate, from rising edge to rising edge inside a byte
    double   period_min_ps = 1e30, period_max_ps = 0;
    double   high_min_ps = 1e30, low_min_ps = 1e30;
    long     periods = 0;
    uint64_t last_scl_low_start = 0;

    void sample(bool scl, bool sda, uint64_t now)
    {
        if (!started_) {
            started_ = true;
            scl_     = scl;
            sda_     = sda;
            return;
        }
        if (scl && scl_ && sda != sda_) {
            if (!sda)
                start_condition(now);
            else
                stop_condition(now);
        } else if (scl && !scl_) {
            rising(sda, now);
        } else if (!scl && scl_) {
            falling(now);
        }
        scl_ = scl;
        sda_ = sda;
    }

private:
    enum class State { idle, address, address_ack, write_byte, write_ack, read_byte, read_ack, ignore };

    void drive(int byte, int bit)
    {
        if (on_drive)
            on_drive(byte, bit);
    }

    void error(const char *text)
    {
        if (!current_.errors.empty())
            current_.errors += "; ";
        current_.errors += text;
    }

    void start_condition(uint64_t now)
    {
        timing_paused_ = false;
        if (state_ != State::idle && current_.cut) {
            done.push_back(current_);
            state_ = State::idle;
        }
        if (state_ != State::idle) {
            if (bits_ > 1 && state_ != State::ignore)
                error("start inside a byte");
            if (state_ == State::read_byte || state_ == State::read_ack)
                error("start inside a read");
            current_.repeated_start = true;
        } else {
            current_ = Transaction();
            current_.start = now;
            byte_index_ = 0;
        }
        address_byte_ = true;
        state_        = State::address;
        bits_         = 0;
        shift_        = 0;
        byte_count_   = 0;
        pull_         = false;
    }

    void stop_condition(uint64_t now)
    {
        timing_paused_ = false;
        if (state_ == State::idle)
            return;
        if (bits_ > 1 && state_ != State::ignore && state_ != State::address)
            error("stop inside a byte");
        current_.stopped = true;
        current_.end     = now;
        done.push_back(current_);
        state_ = State::idle;
        pull_  = false;
    }

    void rising(bool sda, uint64_t now)
    {
        if (scl_rise_ != 0 && bits_ > 0 && state_ != State::idle && !timing_paused_) {
            double period = (double)(now - scl_rise_);
            period_min_ps = std::min(period_min_ps, period);
            period_max_ps = std::max(period_max_ps, period);
            periods++;
        }
        if (scl_fall_ != 0 && state_ != State::idle && !timing_paused_ && now - scl_fall_ < 100000000ull)
            low_min_ps = std::min(low_min_ps, (double)(now - scl_fall_));
        scl_rise_ = now;
        switch (state_) {
        case State::address:
        case State::write_byte:
            shift_ = (shift_ << 1) | (sda ? 1 : 0);
            bits_++;
            break;
        case State::read_ack:
            current_.master_nack = sda;
            break;
        default:
            break;
        }
    }

    void falling(uint64_t now)
    {
        if (scl_rise_ != 0 && state_ != State::idle && !timing_paused_ && now - scl_rise_ < 100000000ull)
            high_min_ps = std::min(high_min_ps, (double)(now - scl_rise_));
        scl_fall_ = now;
        switch (state_) {
        case State::address:
            if (bits_ == 8) {
                int target = shift_ >> 1;
                bool read  = shift_ & 1;
                if (!current_.repeated_start || current_.address < 0)
                    current_.address = target;
                else if (target != current_.address)
                    error("repeated start to another address");
                byte_count_++;
                if (target == address_) {
                    if (!current_.repeated_start)
                        current_.acked = true;
                    current_.read = read;
                    if (read && !current_.repeated_start)
                        error("read without a register address");
                    pull_  = true;
                    state_ = State::address_ack;
                    read_  = read;
                    drive(byte_count_ - 1, -1);
                } else {
                    state_ = State::ignore;
                }
                bits_ = 0;
            }
            break;
        case State::address_ack:
            if (read_) {
                uint8_t value = registers.count(pointer_) ? registers[pointer_] : 0xFF;
                out_          = value;
                current_.data = value;
                current_.bytes.push_back(value);
                state_ = State::read_byte;
                bits_  = 0;
                pull_  = !((out_ >> 7) & 1);
                drive(byte_count_, 7);
            } else {
                pull_  = false;
                state_ = State::write_byte;
                bits_  = 0;
                shift_ = 0;
            }
            break;
        case State::write_byte:
            if (bits_ == 8) {
                uint8_t value = (uint8_t)shift_;
                current_.bytes.push_back(value);
                int index = byte_index_++;
                int address_bytes = wide_ ? 2 : 1;
                if (index == 0) {
                    pointer_ = wide_ ? value << 8 : value;
                    current_.register_address = pointer_;
                } else if (index == 1 && wide_) {
                    pointer_ |= value;
                    current_.register_address = pointer_;
                } else if (index >= address_bytes) {
                    registers[pointer_] = value;
                    current_.data = value;
                    pointer_ = (pointer_ + 1) & (wide_ ? 0xFFFF : 0xFF);
                }
                byte_count_++;
                pull_  = true;
                state_ = State::write_ack;
                bits_  = 0;
                drive(byte_count_ - 1, -1);
            }
            break;
        case State::write_ack:
            pull_  = false;
            state_ = State::write_byte;
            bits_  = 0;
            shift_ = 0;
            break;
        case State::read_byte:
            bits_++;
            if (bits_ == 8) {
                byte_count_++;
                pull_  = false;
                state_ = State::read_ack;
            } else {
                pull_ = !((out_ >> (7 - bits_)) & 1);
                drive(byte_count_, 7 - bits_);
            }
            break;
        case State::read_ack:
            pointer_ = (pointer_ + 1) & (wide_ ? 0xFFFF : 0xFF);
            if (!current_.master_nack)
                error("the master acknowledged the read byte");
            state_ = State::ignore;
            break;
        default:
            break;
        }
    }

    int      address_ = 0x36;
    bool     wide_    = false;
    bool     started_ = false;
    bool     scl_ = true, sda_ = true;
    bool     pull_ = false;
    bool     read_ = false;
    bool     address_byte_ = false;
    State    state_ = State::idle;
    int      bits_  = 0;
    int      shift_ = 0;
    int      byte_index_ = 0;
    int      byte_count_ = 0;
    bool     timing_paused_ = false;
    int      pointer_ = 0;
    uint8_t  out_ = 0;
    uint64_t scl_rise_ = 0, scl_fall_ = 0;
    Transaction current_;
};

} // namespace i2c

#endif
