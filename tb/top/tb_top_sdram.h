// ---------------------------------------------------------------------------
// tb_top_sdram.h   write bursts decoded at the SDRAM pins
// ---------------------------------------------------------------------------
#ifndef TB_TOP_SDRAM_H
#define TB_TOP_SDRAM_H

#include <cstdint>
#include <vector>

namespace sdram {

struct Burst {
    uint32_t address = 0;          // word address of the first beat
    int      beats   = 0;          // beats with every byte enabled
    int      masked  = 0;          // beats with a byte masked
    bool     cut     = false;      // ended by another command before 16 beats
    uint32_t data[16] = {};
    uint64_t time = 0;
};

// ===========================================================================
// Command decoder
// ===========================================================================
// The word address maps as column = bits 8 to 0, bank = bits 10 to 9 and
// row = bits 22 to 11. A burst is 16 words, written from the WRITE command
// on, one beat a clock. A WRITE to the next column of a burst in progress
// continues it, so two bursts of eight make one of sixteen.

class Watch {
public:
    std::vector<Burst> bursts;

    // One call at each rising edge of the SDRAM clock.
    void edge(uint8_t command, int bank, int address, uint8_t mask, uint32_t data, uint64_t now)
    {
        bool selected = !(command & 8);
        int  code     = command & 7;     // RAS, CAS, WE
        if (selected && code == 3) {     // ACTIVE
            row_[bank] = address;
        }
        bool write = selected && code == 4;
        bool other = selected && code != 7 && !write && code != 3;
        uint32_t next = current_.address + (uint32_t)beat_;
        bool continues = write && active_ && bank == (int)(next >> 9 & 3) && (address & 0x1FF) == (int)(next & 0x1FF);
        if (continues)
            write = false;
        if (active_ && (write || other) && beat_ < 16) {
            current_.cut = true;
            finish();
        }
        if (write) {
            active_  = true;
            beat_    = 0;
            current_ = Burst();
            current_.address = (uint32_t)row_[bank] << 11 | (uint32_t)bank << 9 | (uint32_t)(address & 0x1FF);
            current_.time    = now;
        }
        if (active_) {
            current_.data[beat_] = data;
            if (mask & 0xF)
                current_.masked++;
            else
                current_.beats++;
            if (++beat_ == 16)
                finish();
        }
    }

private:
    void finish()
    {
        bursts.push_back(current_);
        active_ = false;
    }

    int   row_[4] = {0, 0, 0, 0};
    bool  active_ = false;
    int   beat_   = 0;
    Burst current_;
};

} // namespace sdram

#endif
