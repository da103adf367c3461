// ---------------------------------------------------------------------------
// tb_top_video.h   video frames captured at the output pins
// ---------------------------------------------------------------------------
#ifndef TB_TOP_VIDEO_H
#define TB_TOP_VIDEO_H

#include <cstdint>
#include <vector>

namespace video {

const int ACTIVE_WIDTH  = 1920;
const int ACTIVE_HEIGHT = 1080;

// ===========================================================================
// One captured frame
// ===========================================================================
// Pixels are packed as 0xRRGGBB in raster order of the active area.

struct Capture {
    int                   index = 0;        // video frame, counted from the first VSYNC
    uint64_t              vsync_time = 0, first_active = 0, end_time = 0;
    std::vector<uint32_t> pixels;
    int                   lines = 0;
    bool                  complete = false;

    uint32_t at(int x, int y) const { return pixels[(size_t)y * ACTIVE_WIDTH + x]; }
};

// ===========================================================================
// Capture of chosen frames
// ===========================================================================

class Recorder {
public:
    // Frames to keep, each from its VSYNC on: the next `armed` frames.
    int                  wanted = 0;
    int                  armed  = 0;
    std::vector<Capture> frames;
    int                  index = -1;      // frame in progress

    void want(int count)
    {
        wanted += count;
        frames.reserve((size_t)wanted);
    }

    void arm(int count) { armed += count; }

    // Called at each falling edge of the video clock with the pins.
    void sample(bool de, bool vs, uint32_t rgb, uint64_t now)
    {
        if (vs && !vs_) {
            finish(now);
            index++;
            if (armed > 0 && (int)frames.size() < wanted) {
                armed--;
                Capture c;
                c.index      = index;
                c.vsync_time = now;
                c.pixels.assign((size_t)ACTIVE_WIDTH * ACTIVE_HEIGHT, 0xFF00FFu);
                frames.push_back(std::move(c));
                active_ = &frames.back();
            }
        }
        if (active_) {
            if (de && !de_) {
                line_++;
                x_ = 0;
                if (active_->first_active == 0)
                    active_->first_active = now;
            }
            if (de && line_ >= 0 && line_ < ACTIVE_HEIGHT && x_ < ACTIVE_WIDTH)
                active_->pixels[(size_t)line_ * ACTIVE_WIDTH + x_] = rgb;
            if (de)
                x_++;
            if (!de && de_ && line_ + 1 == ACTIVE_HEIGHT) {
                active_->lines    = line_ + 1;
                active_->complete = true;
                active_->end_time = now;
                active_           = nullptr;
            }
        }
        de_ = de;
        vs_ = vs;
    }

    // A video reset restarts the frame count of the pins, not of the
    // recorder, and drops the frame in progress.
    void reset()
    {
        active_ = nullptr;
        vs_     = false;
        de_     = false;
    }

    bool done() const
    {
        int complete = 0;
        for (const Capture &c : frames)
            complete += c.complete;
        return complete == wanted;
    }

private:
    void finish(uint64_t now)
    {
        (void)now;
        active_ = nullptr;
        line_   = -1;
        x_      = 0;
    }

    Capture *active_ = nullptr;
    bool     de_ = false, vs_ = false;
    int      line_ = -1, x_ = 0;
};

} // namespace video

#endif
