// ---------------------------------------------------------------------------
// tb_top_camera.h   camera pin driver with injectable faults
// ---------------------------------------------------------------------------
#ifndef TB_TOP_CAMERA_H
#define TB_TOP_CAMERA_H

#include <cmath>
#include <cstdint>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace cam {

// ===========================================================================
// Free-running pin clock with offset and wander
// ===========================================================================
// Times are picoseconds. The half period carries the offset in ppm and a
// slow sinusoidal wander, so two clocks of the same nominal rate slide
// through every phase against each other and against the PLL clocks.

class PinClock {
public:
    void configure(double frequency, double ppm, double wander_ppm, double wander_period_ps, double phase,
                   uint64_t start)
    {
        half_       = 0.5e12 / frequency;
        ppm_        = ppm;
        wander_     = wander_ppm;
        wander_ps_  = wander_period_ps;
        phase_      = phase;
        exact_      = (double)start + half_ * (0.25 + 0.5 * phase);
        level_      = false;
        running_    = true;
    }

    uint64_t next() const { return running_ ? (uint64_t)exact_ : UINT64_MAX; }
    bool     level() const { return level_; }
    bool     running() const { return running_; }
    double   period_ps() const { return 2.0 * half_; }
    void     set_frequency(double frequency) { half_ = 0.5e12 / frequency; }

    bool toggle()
    {
        level_ = !level_;
        double now    = exact_;
        double factor = 1.0 + 1e-6 * (ppm_ + wander_ * std::sin(2.0 * M_PI * now / wander_ps_ + 6.0 * phase_));
        exact_ += half_ * factor;
        return level_;
    }

    // The clock stops low, after its falling edge.
    void stop() { running_ = false; }

    void restart(uint64_t at)
    {
        running_ = true;
        level_   = false;
        exact_   = (double)at;
    }

private:
    double half_ = 1.0, ppm_ = 0, wander_ = 0, wander_ps_ = 1.0, phase_ = 0, exact_ = 0;
    bool   level_ = false, running_ = false;
};

// ===========================================================================
// Timing and faults
// ===========================================================================

struct Timing {
    int width       = 320;
    int height      = 180;
    int hblank      = 40;
    int vsync_lines = 2;
    int vback       = 4;
    int vfront      = 14;

    int    line_clocks() const { return width + hblank; }
    int    frame_lines() const { return vsync_lines + vback + height + vfront; }
    double frame_clocks() const { return (double)line_clocks() * frame_lines(); }
};

enum class Fault { none, short_line, long_line, short_frame, clock_stop, sync_stop, extra_lines, quick_start };

inline const char *fault_name(Fault fault)
{
    switch (fault) {
    case Fault::short_line:  return "short_line";
    case Fault::long_line:   return "long_line";
    case Fault::short_frame: return "short_frame";
    case Fault::clock_stop:  return "clock_stop";
    case Fault::sync_stop:   return "sync_stop";
    case Fault::extra_lines: return "extra_lines";
    case Fault::quick_start: return "quick_start";
    default:                 return "none";
    }
}

// A fault acts in camera frame `frame` at active row `row` (-1 is the
// vertical blanking before the first row). amount is a pixel count for
// line faults, a row count for a short frame or extra lines, and the
// VSYNC clocks of a quick start. Stops last `duration` ps. A quick start
// follows the last line of the frame before it with no front porch, a VSYNC
// of `amount` clocks and no back porch.
struct FaultSpec {
    Fault    kind     = Fault::none;
    int      frame    = 0;
    int      row      = 0;
    int      amount   = 0;
    int      gap      = 2;
    uint64_t duration = 0;
};

// ===========================================================================
// What left the pins for one camera frame
// ===========================================================================

struct SentFrame {
    int      index       = 0;
    int      image       = -1;
    Fault    fault       = Fault::none;
    bool     started     = false;   // VSYNC at the pins
    bool     whole       = false;   // every row sent with exact geometry
    int      rows_sent   = 0;
    uint64_t vsync_time  = 0;
    uint64_t first_pixel = 0;
    uint64_t last_pixel  = 0;
    uint64_t end_time    = 0;
    bool     closed      = false;
};

// ===========================================================================
// Camera
// ===========================================================================

class Camera {
public:
    using Image = std::vector<uint8_t>;

    Camera(int channel, const Timing &timing, uint32_t seed) : channel_(channel), timing_(timing), random_(seed) {}

    void set_images(std::vector<const Image *> images) { images_ = std::move(images); }
    void add_fault(const FaultSpec &fault) { faults_[fault.frame] = fault; }

    // VSYNC of frame `frame` rises `lead` clocks before the first pixel of
    // row 0 and lasts `clocks` clocks, in place of the VSYNC lines.
    void set_vsync_lead(int frame, int lead, int clocks) { leads_[frame] = {lead, clocks}; }
    void set_frames(int count) { frame_limit_ = count; }
    const Timing &timing() const { return timing_; }
    int channel() const { return channel_; }

    // pins
    bool     vsync = false;
    bool     hsync = false;
    uint16_t data  = 0;

    // Called at every falling edge of the pixel clock with the time of the
    // rising edge that samples the pins. Returns a stop request through
    // stop_for, which the bench applies to the clock.
    void tick(uint64_t sample_time, uint64_t &stop_for)
    {
        stop_for = 0;
        if (frame_index_ < 0 || finished_) {
            vsync = hsync = false;
            return;
        }
        if (stalled_) {
            vsync = hsync = false;
            if (stall_end_ == 0)
                stall_end_ = sample_time + stall_for_;
            if (sample_time < stall_end_)
                return;
            stalled_   = false;
            stall_end_ = 0;
            begin_frame(frame_index_ + 1);
            if (finished_)
                return;
        }
        present(sample_time);
        advance(stop_for);
    }

    // The sensor keeps its own timing while its clock is away from the
    // cable, so the position moves on by the clocks that went by unseen.
    void skip_clocks(uint64_t clocks)
    {
        uint64_t line_clocks = (uint64_t)timing_.line_clocks();
        while (clocks > 0 && !finished_) {
            uint64_t left_in_line = line_clocks - (uint64_t)clock_;
            if (clocks < left_in_line) {
                clock_ += (int)clocks;
                clocks = 0;
            } else {
                clocks -= left_in_line;
                clock_ = 0;
                next_line();
            }
        }
    }

    bool finished() const { return finished_; }
    int  frames_started() const { return frame_index_ + 1; }
    const std::vector<SentFrame> &sent() const { return sent_; }
    std::vector<SentFrame>       &sent() { return sent_; }

    // position, for the scenario triggers
    int frame_index() const { return frame_index_; }
    int row() const { return active_row(); }

    std::function<void(int frame, int row)> on_row;
    std::function<void(const FaultSpec &fault)> on_fault;

private:
    void begin_frame(int index)
    {
        frame_index_ = index;
        line_        = 0;
        clock_       = 0;
        if (frame_limit_ >= 0 && index >= frame_limit_) {
            finished_ = true;
            return;
        }
        auto found = faults_.find(index);
        fault_     = found == faults_.end() ? FaultSpec() : found->second;
        rows_      = fault_.kind == Fault::short_frame ? fault_.amount : timing_.height;
        lines_     = fault_.kind == Fault::short_frame
                         ? timing_.vsync_lines + timing_.vback + rows_ + fault_.gap
                         : timing_.frame_lines();
        quick_     = fault_.kind == Fault::quick_start;
        auto lead   = leads_.find(index);
        lead_given_ = lead != leads_.end() && !quick_;
        if (lead_given_) {
            lead_        = lead->second.first;
            lead_clocks_ = lead->second.second;
        }
        if (fault_.kind == Fault::extra_lines) {
            rows_  += fault_.amount;
            lines_ += fault_.amount;
        }
        if (quick_)
            lines_ -= timing_.vsync_lines + timing_.vback - 1;
        auto next = faults_.find(index + 1);
        if (next != faults_.end() && next->second.kind == Fault::quick_start && fault_.kind != Fault::short_frame)
            lines_ -= timing_.vfront;
        SentFrame frame;
        frame.index = index;
        frame.image = images_.empty() ? -1 : index % (int)images_.size();
        frame.fault = fault_.kind;
        sent_.push_back(frame);
        fault_done_ = false;
        if (on_row)
            on_row(index, -1);
    }

    bool geometry_fault() const
    {
        return fault_.kind == Fault::short_line || fault_.kind == Fault::long_line || fault_.kind == Fault::short_frame;
    }

    int active_row() const { return line_ - (quick_ ? 1 : timing_.vsync_lines + timing_.vback); }

    int line_length() const { return quick_ && line_ == 0 ? fault_.amount : timing_.line_clocks(); }

    int row_pixels(int row) const
    {
        if ((fault_.kind == Fault::short_line || fault_.kind == Fault::long_line) && row == fault_.row)
            return fault_.amount;
        return timing_.width;
    }

    void present(uint64_t time)
    {
        SentFrame &frame = sent_.back();
        int        row   = active_row();
        vsync = quick_ ? line_ == 0 : line_ < timing_.vsync_lines;
        if (lead_given_) {
            long position = (long)(line_ - timing_.vsync_lines - timing_.vback) * timing_.line_clocks() + clock_;
            vsync         = position >= -lead_ && position < lead_clocks_ - lead_;
        }
        hsync = false;
        uint16_t low = (uint16_t)(random_() & 3u);
        data  = low;
        if (vsync && !frame.started) {
            frame.started    = true;
            frame.vsync_time = time;
        }
        if (row >= 0 && row < rows_ && clock_ < row_pixels(row)) {
            hsync = true;
            int pixel = 0;
            if (clock_ < timing_.width && frame.image >= 0 && row < timing_.height)
                pixel = (*images_[frame.image])[(size_t)row * timing_.width + clock_];
            else
                pixel = (int)(random_() & 0xFFu);
            data = (uint16_t)(pixel << 2 | low);
            if (row == 0 && clock_ == 0)
                frame.first_pixel = time;
            if (row < timing_.height)
                frame.last_pixel = time;
            if (clock_ == row_pixels(row) - 1 && row < timing_.height) {
                frame.rows_sent = row + 1;
                if (row == timing_.height - 1)
                    frame.whole = frame.started && !geometry_fault() && frame.rows_sent == timing_.height;
            }
        }
    }

    void advance(uint64_t &stop_for)
    {
        int row = active_row();
        clock_++;

        // Stops act in the blanking after the fault row's last pixel.
        bool in_row   = row >= 0 && row < rows_;
        bool after_px = in_row ? clock_ == row_pixels(row) : clock_ == 1;
        if (!fault_done_ && after_px && fault_.row == row
            && (fault_.kind == Fault::clock_stop || fault_.kind == Fault::sync_stop)) {
            fault_done_ = true;
            close_frame(false);
            if (on_fault)
                on_fault(fault_);
            if (fault_.kind == Fault::clock_stop) {
                stop_for = fault_.duration;
            } else {
                stalled_   = true;
                stall_end_ = 0;
                stall_for_ = fault_.duration;
                return;
            }
        }

        if (clock_ == line_length()) {
            clock_ = 0;
            next_line();
        }
    }

    void next_line()
    {
        int row = active_row();
        if (on_fault && !fault_done_ && row >= 0 && row < rows_
            && (((fault_.kind == Fault::short_line || fault_.kind == Fault::long_line) && row == fault_.row)
                || (fault_.kind == Fault::short_frame && row == rows_ - 1))) {
            fault_done_ = true;
            on_fault(fault_);
        }
        if (on_row && row >= 0 && row < rows_)
            on_row(frame_index_, row);
        line_++;
        if (line_ == lines_) {
            close_frame(true);
            begin_frame(frame_index_ + 1);
        }
    }

    void close_frame(bool complete)
    {
        SentFrame &frame = sent_.back();
        if (frame.closed || frame.index != frame_index_)
            return;
        frame.end_time = frame.last_pixel;
        frame.whole    = frame.started && !geometry_fault() && frame.rows_sent == timing_.height;
        frame.closed   = true;
        (void)complete;
    }

public:
    void start() { begin_frame(0); }

private:
    int                      channel_;
    Timing                   timing_;
    std::mt19937             random_;
    std::vector<const Image *> images_;
    std::map<int, FaultSpec> faults_;
    FaultSpec                fault_;
    bool                     fault_done_ = false;
    bool                     quick_ = false;
    std::map<int, std::pair<int, int>> leads_;
    bool                     lead_given_ = false;
    int                      lead_ = 0, lead_clocks_ = 0;
    int                      frame_limit_ = -1;
    int                      frame_index_ = -1;
    int                      line_  = 0;
    int                      clock_ = 0;
    int                      rows_  = 0;
    int                      lines_ = 0;
    bool                     finished_ = false;
    bool                     stalled_  = false;
    uint64_t                 stall_end_ = 0;
    uint64_t                 stall_for_ = 0;
    std::vector<SentFrame>   sent_;
};

} // namespace cam

#endif
