// ---------------------------------------------------------------------------
// tb_top_stats.h   FIFO, SDRAM, fetch, video and latency statistics
// ---------------------------------------------------------------------------
#ifndef TB_TOP_STATS_H
#define TB_TOP_STATS_H

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "Vtb_top__Dpi.h"
#include "core_tb.h"

namespace stats {

// ===========================================================================
// Records
// ===========================================================================

struct Fifo {
    std::string name;
    int         depth         = 0;
    int         peak          = 0;
    uint64_t    peak_time     = 0;
    long        overruns      = 0;
    uint64_t    first_overrun = 0;
};

struct TrafficBin {
    uint64_t time = 0;
    long     cycles = 0, busy = 0, waiting = 0, write_words = 0, read_words = 0;
    long     camera[2] = {0, 0}, video = 0, segment[2] = {0, 0};
};

struct PinSample {
    uint64_t time = 0;
    long     activates = 0, reads = 0, writes = 0, refreshes = 0, read_beats = 0, write_beats = 0;
};

// One segmentation: the bursts of frame i and of both references.
struct Job {
    uint64_t start = 0, end = 0;
    long     bursts[3] = {0, 0, 0};
};

struct Fetcher {
    std::string      name;
    int              channel = -1;
    std::vector<Job> jobs;
};

struct VideoFrame {
    uint64_t time = 0;
    bool     shown = false;
    int      underflows = 0;
};

// One detection list, with the times of its frame along the chain.
struct ListTiming {
    int      channel = 0;
    unsigned tag = 0;
    int      camera = 0;
    int      hypotheses = -1;
    int      distance = 0;
    int      count = 0;
    uint64_t last_pixel = 0, eof = 0, handed = 0, fit = 0, sent = 0;
};

struct Port {
    std::string name;
    int         kind = 0;
};

struct PortFirst {
    int      port = 0;
    uint64_t time = 0;
    bool     offered = false, taken = false;
};

struct Store {
    std::vector<Port>       ports;
    std::vector<PortFirst>  firsts;
    std::vector<Fifo>       fifos;
    std::vector<TrafficBin> bins;
    std::vector<PinSample>  pins;
    std::vector<Fetcher>    fetchers;
    std::vector<VideoFrame> video;
    long                    frame_bursts = 0;

    // progress
    uint64_t next_progress = 0, progress_step = 0;
    std::vector<std::pair<uint64_t, double>> progress;
    std::chrono::steady_clock::time_point wall_start = std::chrono::steady_clock::now();
};

inline Store &store()
{
    static Store s;
    return s;
}

inline double wall_seconds()
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - store().wall_start).count();
}

// ===========================================================================
// Hooks of the bench
// ===========================================================================

inline void configure(int width, int height, double frame_ps)
{
    store().frame_bursts  = (long)(width / 64) * height;
    store().progress_step = (uint64_t)(frame_ps / 4);
}

// One line every quarter frame of simulated time, flushed, so a long run
// shows its rate while it runs.
inline void progress(uint64_t now)
{
    Store &s = store();
    if (s.progress_step == 0 || now < s.next_progress)
        return;
    s.next_progress = now + s.progress_step;
    double wall     = wall_seconds();
    s.progress.push_back({now, wall});
    std::printf("  progress: %.3f ms simulated, %.1f s wall\n", now / 1e9, wall);
    std::fflush(stdout);
}

// ===========================================================================
// Report
// ===========================================================================

struct Window {
    uint64_t start = 0, end = 0;
};

class Report {
public:
    Report(tb::Results &results, int channels, double frame_ps) : results_(results), channels_(channels), frame_ps_(frame_ps) {}

    void fifos();
    void video();
    void traffic(const Window &steady, const std::vector<uint64_t> &frame_starts);
    void fetches();
    void lists(const std::vector<ListTiming> &lists);
    void speed();

private:
    tb::Results &results_;
    int          channels_;
    double       frame_ps_;
};

inline void Report::fifos()
{
    const Store &s = store();
    results_.check(!s.fifos.empty(), "statistics: no FIFO probe registered");

    // Each group must be present in the design, so a renamed instance
    // is noticed instead of dropping out of the table.
    static const char *groups[] = {"capture.camera_fifo", "writer.probe", "write_port", "segment_port",
                                   "video_port",          "line_fifo",    "list[",      "receive.fifo",
                                   "transmit.probe"};
    for (const char *group : groups) {
        bool found = false;
        for (const Fifo &f : s.fifos)
            if (f.name.find(group) != std::string::npos)
                found = true;
        results_.check(found, "statistics: no FIFO probe in %s", group);
    }
    for (const Fifo &f : s.fifos) {
        std::string name = f.name;
        size_t      top  = name.find("dut.");
        if (top != std::string::npos)
            name = name.substr(top + 4);
        if (name.size() > 6 && name.compare(name.size() - 6, 6, ".probe") == 0)
            name.erase(name.size() - 6);
        std::printf("STAT fifo name=%s depth=%d peak=%d peak_ms=%.3f overruns=%ld first_overrun_ms=%.3f\n",
                    name.c_str(), f.depth, f.peak, f.peak_time / 1e9, f.overruns, f.first_overrun / 1e9);
        results_.check(f.overruns == 0, "FIFO %s: %ld words lost while full, first at %.3f ms", name.c_str(),
                       f.overruns, f.first_overrun / 1e9);
    }
}

inline void Report::video()
{
    const Store &s = store();
    int shown = 0, underflows = 0, first_shown = -1, gaps = 0;
    for (size_t i = 0; i < s.video.size(); i++) {
        const VideoFrame &v = s.video[i];
        underflows += v.underflows;
        if (v.shown) {
            shown++;
            if (first_shown < 0)
                first_shown = (int)i;
        } else if (first_shown >= 0) {
            gaps++;
        }
    }
    std::printf("STAT video frames=%zu shown=%d first_shown=%d unshown_after_first=%d underflows=%d\n",
                s.video.size(), shown, first_shown, gaps, underflows);
    results_.check(!s.video.empty(), "statistics: no video frame reported");
    results_.check(shown > 0, "video: no frame was shown");
    results_.check(gaps == 0, "video: %d frames after the first shown one were not shown", gaps);
    results_.check(underflows == 0, "video: line FIFO underflowed %d times", underflows);
}

inline void Report::traffic(const Window &steady, const std::vector<uint64_t> &frame_starts)
{
    const Store &s = store();
    const double clock_s = 8e-9;
    results_.check(!s.bins.empty(), "statistics: no SDRAM traffic bin");
    results_.check(s.pins.size() >= 2, "statistics: no SDRAM pin counts");
    if (s.bins.empty() || s.pins.size() < 2)
        return;

    struct Sum {
        long   cycles = 0, busy = 0, waiting = 0, words = 0, camera = 0, video = 0, segment = 0, bins = 0;
        double mbps(long count, double bytes) const { return cycles ? count * bytes / (cycles * 8e-9) / 1e6 : 0; }
    };
    auto add = [](Sum &sum, const TrafficBin &b) {
        sum.cycles += b.cycles;
        sum.busy += b.busy;
        sum.waiting += b.waiting;
        sum.words += b.write_words + b.read_words;
        sum.camera += b.camera[0] + b.camera[1];
        sum.video += b.video;
        sum.segment += b.segment[0] + b.segment[1];
        sum.bins++;
    };
    auto print = [&](const char *label, const Sum &sum, const Window &w) {
        std::printf("STAT sdram window=%s from_ms=%.3f to_ms=%.3f bins=%ld total_mbps=%.1f camera_mbps=%.1f "
                    "video_mbps=%.1f segment_mbps=%.1f utilisation=%.3f busy_efficiency=%.3f waiting=%.3f\n",
                    label, w.start / 1e9, w.end / 1e9, sum.bins, sum.mbps(sum.words, 4), sum.mbps(sum.camera, 64),
                    sum.mbps(sum.video, 64), sum.mbps(sum.segment, 64),
                    sum.cycles ? (double)sum.words / sum.cycles : 0.0, sum.busy ? (double)sum.words / sum.busy : 0.0,
                    sum.cycles ? (double)sum.waiting / sum.cycles : 0.0);
    };

    // whole frame periods of camera 0
    for (size_t i = 0; i + 1 < frame_starts.size(); i++) {
        Sum    sum;
        Window w{frame_starts[i], frame_starts[i + 1]};
        for (const TrafficBin &b : s.bins)
            if (b.time > w.start && b.time <= w.end)
                add(sum, b);
        char label[32];
        std::snprintf(label, sizeof label, "frame%zu", i);
        print(label, sum, w);
    }

    // steady state, with the reference chain at its full length
    Sum steady_sum, segment_sum, saturated;
    for (const TrafficBin &b : s.bins)
        if (b.time > steady.start && b.time <= steady.end) {
            add(steady_sum, b);
            if (b.segment[0] + b.segment[1] > 0)
                add(segment_sum, b);
            if (b.waiting * 10 >= b.cycles * 9)
                add(saturated, b);
        }
    results_.check(steady_sum.bins > 0, "statistics: no SDRAM bin in the steady window %.3f to %.3f ms",
                   steady.start / 1e9, steady.end / 1e9);
    print("steady", steady_sum, steady);
    print("segmenting", segment_sum, steady);
    print("saturated", saturated, steady);

    // busiest millisecond
    double best = 0;
    Window best_window;
    for (size_t i = 0; i < s.bins.size(); i++) {
        long words = 0, cycles = 0;
        for (size_t j = i; j < s.bins.size() && cycles < 125000; j++) {
            words += s.bins[j].write_words + s.bins[j].read_words;
            cycles += s.bins[j].cycles;
        }
        if (cycles < 125000)
            break;
        double mbps = words * 4.0 / (cycles * clock_s) / 1e6;
        if (mbps > best) {
            best        = mbps;
            best_window = {s.bins[i].time, s.bins[i].time + (uint64_t)(cycles * 8000)};
        }
    }
    std::printf("STAT sdram window=peak_1ms from_ms=%.3f to_ms=%.3f total_mbps=%.1f\n", best_window.start / 1e9,
                best_window.end / 1e9, best);

    // pin counts over the steady window
    const PinSample *first = nullptr, *last = nullptr;
    for (const PinSample &p : s.pins) {
        if (p.time <= steady.start)
            first = &p;
        if (p.time <= steady.end)
            last = &p;
    }
    if (results_.check(first && last && last != first, "statistics: no SDRAM pin counts in the steady window")) {
        double seconds = (last->time - first->time) * 1e-12;
        long   beats   = (last->read_beats - first->read_beats) + (last->write_beats - first->write_beats);
        long   bursts  = (last->reads - first->reads) + (last->writes - first->writes);
        std::printf("STAT sdram_pins from_ms=%.3f to_ms=%.3f data_mbps=%.1f bursts=%ld activates=%ld "
                    "activates_per_burst=%.3f refreshes=%ld\n",
                    first->time / 1e9, last->time / 1e9, beats * 4.0 / seconds / 1e6, bursts,
                    last->activates - first->activates,
                    bursts ? (double)(last->activates - first->activates) / bursts : 0.0,
                    last->refreshes - first->refreshes);
    }
}

inline void Report::fetches()
{
    const Store &s = store();
    results_.check((int)s.fetchers.size() == channels_, "statistics: %zu segmenter fetch probes for %d channels",
                   s.fetchers.size(), channels_);
    for (const Fetcher &f : s.fetchers) {
        double worst = 0, sum = 0;
        int    complete = 0;
        for (size_t j = 0; j < f.jobs.size(); j++) {
            const Job &job   = f.jobs[j];
            bool       whole = job.bursts[0] == s.frame_bursts;
            double     o1 = (double)job.bursts[1] / s.frame_bursts, o2 = (double)job.bursts[2] / s.frame_bursts;
            std::printf("STAT fetch channel=%d job=%zu start_ms=%.3f end_ms=%.3f frame_bursts=%ld reference1=%.4f "
                        "reference2=%.4f segment_ms=%.3f\n",
                        f.channel, j, job.start / 1e9, job.end / 1e9, job.bursts[0], o1, o2,
                        (job.end - job.start) / 1e9);
            if (!results_.check(whole, "segmenter of channel %d: job %zu read %ld bursts of frame i, not %ld",
                                f.channel, j, job.bursts[0], s.frame_bursts))
                continue;
            complete++;
            worst = std::max({worst, o1, o2});
            sum += o1 + o2;
            results_.check(o1 <= 1.25 && o2 <= 1.25, "segmenter of channel %d: job %zu overfetch %.4f and %.4f above 1.25",
                           f.channel, j, o1, o2);
        }
        std::printf("STAT overfetch channel=%d jobs=%d mean=%.4f worst=%.4f\n", f.channel, complete,
                    complete ? sum / (2 * complete) : 0.0, worst);
        results_.check(complete > 0, "segmenter of channel %d: no whole segmentation measured", f.channel);
    }
}

inline void Report::lists(const std::vector<ListTiming> &lists)
{
    struct Group {
        int    count = 0;
        double worst = 0, sum = 0;
    };
    std::map<std::pair<int, int>, Group> groups;
    for (const ListTiming &l : lists) {
        double latency = (l.sent - l.last_pixel) / 1e9;
        std::printf("STAT list channel=%d tag=%u camera=%d hypotheses=%d k_e=%d boxes=%d eof_ms=%.3f handed_ms=%.3f "
                    "fit_ms=%.3f sent_ms=%.3f latency_ms=%.3f\n",
                    l.channel, l.tag, l.camera, l.hypotheses, l.distance, l.count, (l.eof - l.last_pixel) / 1e9,
                    l.handed ? (l.handed - l.last_pixel) / 1e9 : -1.0, l.fit ? (l.fit - l.last_pixel) / 1e9 : -1.0,
                    (l.sent - l.last_pixel) / 1e9, latency);
        results_.check(l.hypotheses > 0, "list of channel %d tag %u: hypothesis count not known", l.channel, l.tag);
        Group &g = groups[{l.channel, l.hypotheses}];
        g.count++;
        g.worst = std::max(g.worst, latency);
        g.sum += latency;
    }
    results_.check(!lists.empty(), "statistics: no detection list timed");
    for (const auto &entry : groups)
        std::printf("STAT latency channel=%d hypotheses=%d lists=%d mean_ms=%.3f worst_ms=%.3f limit_ms=50\n",
                    entry.first.first, entry.first.second, entry.second.count, entry.second.sum / entry.second.count,
                    entry.second.worst);
}

// Wall seconds per simulated frame period, from the progress lines after
// the first frame period, so the start-up is left out.
inline void Report::speed()
{
    const Store &s = store();
    const std::pair<uint64_t, double> *first = nullptr;
    for (const auto &p : s.progress)
        if (!first && p.first >= (uint64_t)frame_ps_)
            first = &p;
    if (!results_.check(first && !s.progress.empty() && s.progress.back().first > first->first,
                        "statistics: too few progress samples for the simulation rate"))
        return;
    const auto &last = s.progress.back();
    double rate = (last.second - first->second) / ((double)(last.first - first->first) / frame_ps_);
    std::printf("STAT speed frame_ms=%.3f seconds_per_frame=%.1f simulated_ms=%.3f wall_s=%.1f\n", frame_ps_ / 1e9,
                rate, last.first / 1e9, last.second);
}

} // namespace stats

// ===========================================================================
// DPI calls of the probes
// ===========================================================================

int tb_stats_fifo(const char *name, int depth)
{
    stats::Fifo f;
    f.name  = name;
    f.depth = depth;
    stats::store().fifos.push_back(f);
    return (int)stats::store().fifos.size() - 1;
}

void tb_stats_fifo_peak(int id, int level, long long at)
{
    stats::Fifo &f = stats::store().fifos.at((size_t)id);
    f.peak         = level;
    f.peak_time    = (uint64_t)at;
}

void tb_stats_fifo_overrun(int id, long long at)
{
    stats::Fifo &f = stats::store().fifos.at((size_t)id);
    if (f.overruns++ == 0)
        f.first_overrun = (uint64_t)at;
}

void tb_stats_traffic(long long at, int cycles, int busy, int waiting, int write_words, int read_words, int camera0,
                      int camera1, int video, int segment0, int segment1)
{
    stats::TrafficBin b;
    b.time        = (uint64_t)at;
    b.cycles      = cycles;
    b.busy        = busy;
    b.waiting     = waiting;
    b.write_words = write_words;
    b.read_words  = read_words;
    b.camera[0]   = camera0;
    b.camera[1]   = camera1;
    b.video       = video;
    b.segment[0]  = segment0;
    b.segment[1]  = segment1;
    stats::store().bins.push_back(b);
}

void tb_stats_sdram(long long at, int activates, int reads, int writes, int refreshes, int read_beats,
                    int write_beats)
{
    stats::PinSample p;
    p.time        = (uint64_t)at;
    p.activates   = activates;
    p.reads       = reads;
    p.writes      = writes;
    p.refreshes   = refreshes;
    p.read_beats  = read_beats;
    p.write_beats = write_beats;
    stats::store().pins.push_back(p);
}

int tb_stats_fetcher(const char *name)
{
    stats::Fetcher f;
    f.name        = name;
    size_t at     = f.name.find("channel[");
    f.channel     = at == std::string::npos ? -1 : std::atoi(f.name.c_str() + at + 8);
    stats::store().fetchers.push_back(f);
    return (int)stats::store().fetchers.size() - 1;
}

// A burst of frame i after a whole frame has been read starts the next job.
void tb_stats_fetch(int id, int kind, long long at)
{
    stats::Store   &s = stats::store();
    stats::Fetcher &f = s.fetchers.at((size_t)id);
    if (f.jobs.empty() || (kind == 0 && f.jobs.back().bursts[0] >= s.frame_bursts)) {
        f.jobs.push_back(stats::Job());
        f.jobs.back().start = (uint64_t)at;
    }
    stats::Job &job = f.jobs.back();
    job.bursts[kind]++;
    job.end = (uint64_t)at;
}

int tb_port_register(const char *name, int kind)
{
    stats::Port p;
    p.name = name;
    p.kind = kind;
    stats::store().ports.push_back(p);
    return (int)stats::store().ports.size() - 1;
}

void tb_port_first(int id, long long at, int offered, int taken)
{
    stats::PortFirst f;
    f.port    = id;
    f.time    = (uint64_t)at;
    f.offered = offered != 0;
    f.taken   = taken != 0;
    stats::store().firsts.push_back(f);
}

void tb_stats_video(long long at, int shown, int underflows)
{
    stats::VideoFrame v;
    v.time       = (uint64_t)at;
    v.shown      = shown != 0;
    v.underflows = underflows;
    stats::store().video.push_back(v);
}

#endif
