// ---------------------------------------------------------------------------
// tb_top.cpp   self-checking top-level testbench against the model
// ---------------------------------------------------------------------------
#include <algorithm>
#include <atomic>
#include <condition_variable>
#include <cstdarg>
#include <mutex>
#include <sys/ioctl.h>
#include <thread>
#include <unistd.h>
#include <chrono>
#include <deque>
#include <functional>
#include <memory>
#include <set>
#include <sys/stat.h>
#include <tuple>

#include "Vtb_top.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "core_tb.h"
#include "tb_top_camera.h"
#include "tb_top_i2c.h"
#include "tb_top_mdio.h"
#include "tb_top_net.h"
#include "tb_top_scenario.h"
#include "tb_top_sdram.h"
#include "tb_top_stats.h"
#include "tb_top_video.h"

extern "C" {
#include "pgm.h"
}

using namespace tb;

// ===========================================================================
// Simulation output
// ===========================================================================
// RTL checks print lines starting with ERROR, and Verilator prints %Error
// for $error. Standard output passes through a pipe whose reader counts
// such lines, so each one fails the run.

class OutputWatch {
public:
    void start()
    {
        int ends[2];
        if (pipe(ends) != 0)
            return;
        std::fflush(stdout);
        original_ = dup(1);
        dup2(ends[1], 1);
        close(ends[1]);
        read_end_ = ends[0];
        reader_   = std::thread([this] { read(); });
        reader_.detach();
    }

    int errors_now() const { return errors_.load(); }

    // Waits until the reader has passed everything printed so far.
    int settle()
    {
        if (read_end_ < 0)
            return 0;
        std::printf("%s\n", MARK);
        std::fflush(stdout);
        std::unique_lock<std::mutex> lock(mutex_);
        int wanted = ++marks_wanted_;
        seen_.wait(lock, [&] { return marks_ >= wanted; });
        return errors_.load();
    }

private:
    static constexpr const char *MARK = "@@tb_top output mark@@";

    void read()
    {
        char        buffer[4096];
        std::string line;
        for (;;) {
            ssize_t n = ::read(read_end_, buffer, sizeof buffer);
            if (n <= 0)
                break;
            for (ssize_t i = 0; i < n; i++) {
                line.push_back(buffer[i]);
                if (buffer[i] != '\n')
                    continue;
                if (line.compare(0, line.size() - 1, MARK) == 0) {
                    std::lock_guard<std::mutex> lock(mutex_);
                    marks_++;
                    seen_.notify_all();
                } else {
                    if (line.rfind("ERROR", 0) == 0 || line.rfind("%Error", 0) == 0)
                        errors_++;
                    (void)!write(original_, line.data(), line.size());
                }
                line.clear();
            }
        }
    }

    int                     original_ = -1, read_end_ = -1;
    std::thread             reader_;
    std::mutex              mutex_;
    std::condition_variable seen_;
    int                     marks_ = 0, marks_wanted_ = 0;
    std::atomic<int>        errors_{0};
};

static OutputWatch output_watch;

namespace {

// ===========================================================================
// Constants
// ===========================================================================

const uint64_t NS = 1000;
const uint64_t US = 1000 * NS;
const uint64_t MS = 1000 * US;

const double CAMERA_HZ = 74.25e6;
const double VIDEO_HZ  = 74.25e6;
const double ETH_HZ    = 125e6;
const double BOARD_HZ  = 25e6;

const uint32_t MAGIC        = 0x4E4D;
const uint64_t HOST_MAC     = 0x020000000010ull;
const uint32_t HOST_IP      = 0xC0A80A01u;
const uint16_t HOST_PORT    = 5000;
const uint16_t REQUEST_PORT = 6000;
const uint64_t LOCAL_MAC    = 0x020A4E4D0001ull;
const uint32_t LOCAL_IP     = 0xC0A80A02u;
const uint16_t REGISTER_PORT = 5001;

const int    LATENCY_LIMIT_MS = 50;
const double PAN_TOLERANCE_PX = 0.5;

// A run on the synthesized netlist has no pair, fit or motion probes, which
// synthesis does not keep, so it compares the datagrams at the pins alone.
#ifdef TB_NETLIST
const bool NETLIST = true;
#else
const bool NETLIST = false;
#endif

// ===========================================================================
// Options
// ===========================================================================

struct TopOptions {
    std::string scenario;
    std::string defs;
    std::string model;
    std::string sequences;
    std::string work;
    std::string coverage;
    bool        full = false;
};

bool parse_options(int argc, char **argv, TopOptions &options)
{
    auto absolute = [](std::string &path) {
        char resolved[4096];
        if (!path.empty() && realpath(path.c_str(), resolved))
            path = resolved;
    };
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        if (key.rfind("+verilator", 0) == 0)
            continue;
        if (i + 1 >= argc)
            return false;
        std::string value = argv[++i];
        if (key == "--scenario")
            options.scenario = value;
        else if (key == "--defs")
            options.defs = value;
        else if (key == "--model")
            options.model = value;
        else if (key == "--sequences")
            options.sequences = value;
        else if (key == "--work")
            options.work = value;
        else if (key == "--full")
            options.full = value == "1";
        else if (key == "--coverage")
            options.coverage = value;
        else
            return false;
    }
    if (!options.work.empty())
        std::system(("mkdir -p '" + options.work + "'").c_str());
    absolute(options.work);
    absolute(options.model);
    absolute(options.sequences);
    return !options.scenario.empty() && !options.defs.empty() && !options.model.empty()
        && !options.sequences.empty() && !options.work.empty();
}

// ===========================================================================
// Frames from the sequence generator
// ===========================================================================
// The generator writes variant A or B frames. The small variants take the
// centre of each frame, which keeps the centred coordinates, and so the
// affine truth, unchanged.

struct Truth {
    bool   valid = false;
    double m11 = 0, m12 = 0, m21 = 0, m22 = 0, t1 = 0, t2 = 0;
};

struct Picture {
    std::string          sequence;
    int                  index = 0;
    std::string          path;          // cropped PGM for the model
    std::vector<uint8_t> pixels;
    Truth                truth;         // to the previous picture of the same sequence
};

bool file_newer(const std::string &a, const std::string &b)
{
    struct stat sa, sb;
    if (stat(a.c_str(), &sa) != 0)
        return false;
    if (stat(b.c_str(), &sb) != 0)
        return true;
    return sa.st_mtime > sb.st_mtime;
}

bool file_exists(const std::string &path)
{
    struct stat s;
    return stat(path.c_str(), &s) == 0;
}

bool load_sequence(const TopOptions &options, const std::string &name, int width, int height,
                   std::vector<Picture> &pictures, Results &results)
{
    std::string base   = name.substr(0, name.rfind('.'));
    std::string folder = options.sequences + "/" + base;
    std::string list   = folder + "/frames.lst";

    // The make rules run the generator on every sequence file beforehand.
    if (!file_exists(list)) {
        results.fail("%s missing; the sequence %s was not generated", list.c_str(), name.c_str());
        return false;
    }

    // truth
    std::map<int, Truth> truth;
    {
        std::ifstream file(folder + "/truth.txt");
        if (!file) {
            results.fail("%s/truth.txt missing", folder.c_str());
            return false;
        }
        std::string line;
        while (std::getline(file, line)) {
            std::istringstream words(line);
            std::string        kind;
            if (!(words >> kind) || kind != "truth")
                continue;
            int   frame;
            Truth t;
            if (!(words >> frame >> t.m11 >> t.m12 >> t.m21 >> t.m22 >> t.t1 >> t.t2)) {
                results.fail("%s/truth.txt: unparsed line '%s'", folder.c_str(), line.c_str());
                return false;
            }
            t.valid      = true;
            truth[frame] = t;
        }
    }

    // frames
    std::ifstream file(list);
    std::string   line;
    int           index = 0;
    std::string   crop  = options.work + "/frames/" + base + "_" + std::to_string(width) + "x"
                       + std::to_string(height);
    std::system(("mkdir -p '" + crop + "'").c_str());
    while (std::getline(file, line)) {
        std::istringstream words(line);
        std::string        kind, path;
        int                channel, good;
        if (!(words >> kind >> channel >> path >> good) || kind != "frame") {
            results.fail("%s: unparsed line '%s'", list.c_str(), line.c_str());
            return false;
        }
        mtd_frame frame = {0, 0, nullptr};
        if (pgm_read(path.c_str(), &frame) != 0) {
            results.fail("cannot read %s", path.c_str());
            return false;
        }
        if (frame.width < width || frame.height < height) {
            results.fail("%s is %d x %d, smaller than %d x %d", path.c_str(), frame.width, frame.height, width, height);
            pgm_free(&frame);
            return false;
        }
        Picture picture;
        picture.sequence = base;
        picture.index    = index;
        picture.pixels.resize((size_t)width * height);
        int x0 = (frame.width - width) / 2, y0 = (frame.height - height) / 2;
        for (int y = 0; y < height; y++)
            std::memcpy(&picture.pixels[(size_t)y * width], &frame.pixels[(size_t)(y0 + y) * frame.width + x0],
                        (size_t)width);
        pgm_free(&frame);

        char number[32];
        std::snprintf(number, sizeof number, "/%04d.pgm", index);
        picture.path = crop + number;
        mtd_frame view = {width, height, picture.pixels.data()};
        if (file_newer(list, picture.path) && pgm_write(picture.path.c_str(), &view) != 0) {
            results.fail("cannot write %s", picture.path.c_str());
            return false;
        }
        auto found = truth.find(index);
        if (found != truth.end() && index > 0)
            picture.truth = found->second;
        pictures.push_back(std::move(picture));
        index++;
    }
    if (index == 0) {
        results.fail("%s lists no frame", list.c_str());
        return false;
    }
    return true;
}

// ===========================================================================
// Records of one frame, from the design or from the model trace
// ===========================================================================

struct FitRecord {
    int        valid = 0, pairs = 0, inliers = 0, best = -1;
    uint32_t   score = 0;
    mtd_affine motion{};
};

struct ListRecord {
    int                  flags = 0, distance = 0, count = 0, total = 0;
    std::vector<mtd_box> boxes;
};

struct Records {
    bool                  has_frame = false;
    int                   good      = 0;
    std::vector<uint32_t> pairs;
    bool                  has_fit = false;
    FitRecord             fit;
    bool                  has_map = false;
    int                   distance = 0;
    mtd_affine            near_map{}, far_map{};
    bool                  has_list = false;
    ListRecord            list;
};

std::string box_text(const mtd_box &b)
{
    char text[64];
    std::snprintf(text, sizeof text, "(%d %d %d %d)", b.x0, b.y0, b.x1, b.y1);
    return text;
}

std::string fit_text(const FitRecord &f)
{
    char text[256];
    std::snprintf(text, sizeof text, "valid %d N %d inliers %d best %d score %u motion %s", f.valid, f.pairs,
                  f.inliers, f.best, f.score, affine_text(f.motion).c_str());
    return text;
}

std::string list_text(const ListRecord &l)
{
    char text[96];
    std::snprintf(text, sizeof text, "flags 0x%02x k_e %d count %d total %d", l.flags, l.distance, l.count, l.total);
    return text;
}

// ===========================================================================
// Detection and status datagrams
// ===========================================================================

struct Detection {
    int        channel = 0, flags = 0, tag = 0;
    uint32_t   time = 0;
    int        distance = 0, count = 0, total = 0, pairs = 0, inliers = 0, generation = 0;
    mtd_affine motion{};
    std::vector<mtd_box> boxes;
    uint64_t   start = 0, end = 0;
};

struct ChannelStatus {
    bool     lost = false;
    int      causes = 0, generation = 0, first_tag = 0;
    int      good = 0, bad = 0, sent = 0, dropped = 0;
};

struct Status {
    int           sequence = 0, channels = 0, reason = 0;
    uint32_t      time = 0;
    ChannelStatus channel[2];
    uint64_t      start = 0, end = 0;
};

// ===========================================================================
// Design-side frame
// ===========================================================================

struct DutFrame {
    int      channel = 0, epoch = 0;
    unsigned tag = 0;

    // stream into the core
    bool                 started = false, ended = false, good = false;
    uint64_t             sof_time = 0, eof_time = 0;
    std::vector<uint8_t> pixels;
    int                  camera = -1;

    // matcher
    bool                  handed = false;
    uint64_t              handed_time = 0;
    int                   bank_good = 0;
    int                   generation = -1;
    Bits                  config;
    std::vector<uint32_t> pairs;

    // fitter and motion
    int       fits = 0;
    FitRecord fit;
    uint64_t  fit_time = 0;
    int       motions = 0;
    int       distance = 0;
    mtd_affine near_map{}, far_map{};

    // Ethernet
    int       datagrams = 0;
    Detection detection;
};

using FrameKey = std::tuple<int, int, unsigned>;

// ===========================================================================
// Register requests
// ===========================================================================

struct Operation {
    bool     write   = false;
    uint16_t address = 0;
    uint32_t value   = 0;
    int      expect_status = 0;
    bool     check_read = false;
    uint32_t expect_read = 0;
    std::string name;
    int      channel = -1;
    bool     core = false;
};

struct Request {
    std::vector<Operation> operations;
    std::string            purpose;
    bool                   may_be_lost = false;
    bool                   must_drop = false;     // must get no reply
    bool                   junk_behind = false;   // a frame follows at the shortest gap
    bool                   has_destination = false;
    net::Endpoint          destination;           // instead of the detector's address
    bool                   has_source = false;
    net::Endpoint          source;                // of the reply, and the detector's from then on
    uint64_t               earliest = 0;
    std::function<void(const std::vector<uint32_t> &reply)> done;
};

struct WriteEntry {
    int         register_epoch = 0;
    unsigned    generation = 0;     // unwrapped, after this write
    std::string name;
    uint32_t    value = 0;
};

// ===========================================================================
// Bench
// ===========================================================================

class Bench {
public:
    Bench(const TopOptions &options, Results &results, const Layout &layout)
        : options_(options), results_(results), layout_(layout) {}

    int  run();
    bool save_coverage();

private:
    // setup
    bool configure();
    bool directive(const scn::Line &line);
    bool sequences();

    // simulation
    void step();
    bool run_until(const std::function<bool()> &done, uint64_t limit, const char *what);
    void pix_edge();
    void fit_edge();
    void tx_sample(bool rising);
    void rx_update();
    void video_sample();
    void watch_resets();
    void camera_edge(int channel);

    // Ethernet host
    void send_request(Request request);
    void pump_requests();
    void frame_received(const std::vector<uint8_t> &wire, uint64_t start, uint64_t end);
    void arp_received(const std::vector<uint8_t> &wire, uint64_t start);
    void detection_received(const std::vector<uint32_t> &payload, uint64_t start, uint64_t end);
    void status_received(const std::vector<uint32_t> &payload, uint64_t start, uint64_t end);
    void reply_received(const std::vector<uint32_t> &payload);
    bool host_idle() const { return !outstanding_ && requests_.empty() && rx_frames_.empty() && !rx_active_; }
    bool source_expected(const net::Endpoint &from, bool reply) const;
    Operation write_op(const std::string &name, uint32_t value);
    Operation read_op(const std::string &name);

    // scenario actions
    void trigger(int channel, int frame, int row);
    void random_write(int channel);
    void start_reset(const scn::Line &line);
    struct ResetCase;
    int       reset_toggle(const ResetCase &rc, uint32_t toggles) const;
    uint32_t  toggles_now() const;
    Operation reset_access(const ResetCase &rc);
    void      poll_resets();
    void      reset_edges(uint8_t raw, uint8_t raw_last);
    void      reset_synced_end(int watch_index);
    double    frame_period_ps() const { return timing_[0].frame_clocks() / CAMERA_HZ * 1e12; }

    // control buses, SDRAM writes and register scripts
    struct Script;
    int  control_directive(const scn::Line &line);
    void control_sample();
    void sdram_sample();
    void run_scripts();
    void start_scripts(int when, int channel, int frame, int row);
    bool scripts_done() const;
    bool script_step(Script &script, size_t index);
    Operation script_operation(Script &script, const scn::Line &line, bool &ok);
    std::vector<uint8_t> junk_frame(size_t bytes);
    void control_reset(int raw_bit);
    void control_checks();
    void sdram_checks();

    // end of run
    void finish_checks();
    void statistics();
    void compare_with_model();
    void run_model_segment(int channel, int epoch, unsigned setup_tag, const std::vector<unsigned> &tags);
    bool excused(const DutFrame &f) const;
    bool expected_registers(int channel, int register_epoch, unsigned generation, mtd_registers &regs);
    int  register_epoch_of(int epoch) const;
    DutFrame &frame(int channel, int epoch, unsigned tag);
    DutFrame *find_frame(int channel, int epoch, unsigned tag);

    const TopOptions &options_;
    Results       &results_;
    const Layout  &layout_;

    // variant
    mtd_variant variant_{};
    int         channels_ = 1;
    char        name_     = 'S';

    // scenario
    scn::Scenario scenario_;
    uint32_t      seed_ = 1;
    std::mt19937  random_;
    int           frames_ = 8;
    int           drain_frames_ = 2;
    double        timeout_ms_ = 0;
    cam::Timing   timing_[2];
    double        ppm_[2] = {90.0, -70.0}, wander_[2] = {25.0, 40.0};
    bool          idle_[2] = {false, false};
    std::vector<std::string> sequence_names_[2];
    std::vector<Picture>     pictures_[2];
    std::vector<Operation>   start_registers_;
    std::vector<Operation>   configuration_;
    std::vector<scn::Line>   timed_;
    std::vector<cam::FaultSpec> faults_[2];
    bool          check_pan_[2] = {false, false};
    bool          expect_backpressure_ = false;
    bool          statistics_ = false;
    bool          random_init_ = false;
    std::vector<std::pair<int, int>> random_writes_;   // channel, first frame
    int           random_per_frame_ = 1;

    // simulator
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vtb_top>          dut_;
    uint64_t now_ = 0;
    cam::PinClock board_clock_, video_clock_, eth_clock_, camera_clock_[2];
    std::unique_ptr<cam::Camera> camera_[2];
    uint64_t camera_restart_[2] = {UINT64_MAX, UINT64_MAX};
    uint64_t camera_skip_[2] = {0, 0};
    bool     last_pix_ = false, last_fit_ = false, last_txc_ = false;
    uint64_t evals_ = 0;
    uint64_t next_poll_ = 0;
    int      verilator_errors_ = 0;
    int      error_reports_ = 0;
    int      startup_errors_ = 0, startup_lines_ = 0;
    bool     power_up_done_ = false;

    // Ethernet receive side of the design, driven here
    std::deque<std::vector<uint8_t>> rx_frames_;
    std::vector<uint8_t> rx_current_;
    size_t   rx_index_ = 0;
    bool     rx_active_ = false;
    int      rx_gap_ = 12;
    uint64_t rx_event_ = UINT64_MAX;
    bool     rx_event_rising_ = false;
    uint8_t  rx_byte_ = 0;
    bool     rx_valid_ = false;
    bool     rx_hold_for_reset_ = false;
    std::vector<uint8_t> rx_error_frame_;   // sent with RX_ER in one byte
    size_t   rx_error_byte_ = 0;
    int      arp_expected_ = 0;
    bool     arp_used_ = false;

    // Ethernet transmit side of the design, decoded here
    std::vector<uint8_t> tx_bytes_;
    bool     tx_in_frame_ = false;
    bool     tx_enable_ = false;
    uint8_t  tx_low_ = 0;
    uint64_t tx_start_ = 0, tx_last_ = 0;
    int      tx_idle_bytes_ = 100;
    int      tx_frames_ = 0;
    int      identification_ = -1;
    uint64_t expected_host_mac_ = 0xFFFFFFFFFFFFull;
    std::set<uint64_t> host_macs_{0xFFFFFFFFFFFFull};
    uint32_t expected_host_ip_  = HOST_IP;

    // register host
    // The detector's address as the bench knows it. A request that rewrites
    // it names the new address, which the bench takes with the reply.
    net::Endpoint detector_{LOCAL_MAC, LOCAL_IP, REGISTER_PORT};
    std::deque<Request> requests_;
    bool     outstanding_ = false;
    Request  current_;
    uint16_t sequence_ = 1;
    uint64_t sent_time_ = 0;
    uint16_t ip_identification_ = 0;
    std::vector<WriteEntry> writes_[2];
    unsigned generation_[2] = {0, 0};
    int      register_epoch_ = 0;
    std::vector<int> epoch_register_epoch_{0};
    int      replies_ = 0;

    // datagrams
    std::vector<Status> statuses_;
    std::map<int, bool> side_requests_;
    int      status_sequence_ = -1;
    int      detections_ = 0;
    uint32_t status_period_us_ = 33333;
    std::vector<uint64_t> period_changes_;

    // video sink
    bool     vid_de_ = false, vid_hs_ = false, vid_vs_ = false;
    uint64_t vid_clock_ = 0, vid_hs_start_ = 0, vid_vs_start_ = 0;
    uint64_t vid_de_start_ = 0, vid_de_end_ = 0;
    int      vid_active_lines_ = 0;
    bool     vid_synced_ = false, vid_line_synced_ = false;
    int      vid_frames_ = 0, vid_lines_total_ = 0, vid_errors_ = 0;

    // design-side records
    std::map<FrameKey, DutFrame> frames_dut_;
    int      epoch_ = 0;
    std::vector<uint64_t> epoch_start_{0};
    unsigned open_tag_[2] = {0, 0};
    bool     open_[2] = {false, false};
    std::vector<uint32_t> pending_pairs_[2];
    long     stall_cycles_[2] = {0, 0}, request_cycles_[2] = {0, 0};
    int      next_camera_[2] = {0, 0};
    std::vector<std::string> stream_errors_;

    // resets
    uint8_t  last_raw_ = 0;
    uint32_t pair_drops_ = 0;
    uint32_t toggles_before_ = 0;
    bool     last_reset_[7] = {false, false, false, false, false, false, false};
    uint64_t reset_rise_[7] = {0, 0, 0, 0, 0, 0, 0};
    struct Window { uint64_t start = 0, end = 0; int domain = 0; };
    std::vector<Window> reset_windows_;
    struct ResetCase {
        std::string domain;
        int         bit = 0;            // domain_reset bit, 8 for the system domain
        int         raw = 0;            // bit of raw_reset
        int         watch = 0;          // reset watch index
        int         channel = 0;
        int         parity = 0;
        int         observed_parity = -1;
        uint64_t    hold = 0;
        int         state = 0;
        uint64_t    created = 0, asserted = 0, released = 0, synced_end = 0;
        uint64_t    first_access = 0;
        int         frame_errors = 0, overruns = 0, bad_requests = 0;
        int         alignments = 0;
        uint64_t    settle = 0;
        uint32_t    toggle_at_end = 0;
        int         attempts = 0;
        uint64_t    sent_at = 0;
        std::vector<Operation> lost_writes;
    };
    std::vector<ResetCase> reset_cases_;

    // fault bookkeeping for the scenario checks
    struct FaultCheck {
        cam::FaultSpec spec;
        int            channel = 0;
        uint64_t       start = 0;
    };
    std::vector<FaultCheck> fault_checks_;
    std::set<int> written_registers_[2];
    std::vector<std::string> random_order_[2];
    struct GeometryStep { int channel, frame, row, width, height; uint64_t time = 0; };
    std::vector<GeometryStep> geometry_steps_;
    struct SeedCase { int channel; unsigned tag; uint32_t seed; };
    std::vector<SeedCase> seed_cases_;
    std::map<std::pair<int, int>, bool> fired_;
    std::map<std::pair<int, int>, int>  random_rows_;

    // control buses, SDRAM writes and register scripts
    i2c::Target  i2c_[3];
    bool         i2c_used_[3] = {false, false, false};
    mdio::Phy    phy_;
    bool         phy_used_ = false;
    sdram::Watch sdram_watch_;
    bool         last_sdram_clk_ = false;
    bool         check_bursts_ = false;
    struct ReleaseCheck { int port; uint64_t asserted; bool busy; uint64_t released = 0; };
    std::vector<ReleaseCheck> release_checks_;
    std::vector<std::unique_ptr<Script>> scripts_;
    Script      *open_script_ = nullptr;
    std::set<std::pair<int, int>> fast_frames_;         // channel, camera frame
    std::set<std::pair<int, int>> settling_frames_;     // first frame back at the nominal rate
    struct RateStep { int channel, frame; double mhz; };
    std::vector<RateStep> rate_steps_;
    struct VsyncLead { int frame, lead, clocks; };
    std::vector<VsyncLead> vsync_leads_[2];
    bool     expect_no_loss_[2] = {false, false};
    struct I2cArm {
        int      port = 0, byte = 0, bit = 0;
        Script  *script = nullptr;
        int      line = 0;
        bool     sent = false, landed = false;
        uint64_t fired = 0;
    };
    std::vector<I2cArm> i2c_arms_;
    void     i2c_drive(int port, int byte, int bit);
    void     i2c_arm_landed(int port);
    void     loss_checks();
    struct QuickCheck { int channel, frame; };
    std::vector<QuickCheck> quick_checks_;
    struct BadRun { int channel, first, last; };
    std::vector<BadRun> bad_runs_;
    struct TimedReset {
        int      bit, raw, channel, frame;
        long     offset_ns, hold_ns;
        bool     in_burst = false;
        bool     at_frame_end = false;      // aimed at the pair buffer's first clock
        uint64_t target = 0, asserted = 0, sent = 0;
        double   correction_ps = 0, lead_ps = 0;
    };
    double   first_cycle_lead_ps_ = 0;      // request sent to the pair buffer's first clock
    double   first_cycle_correction_ps_ = 0;
    void     first_cycle_checks();
    void     first_clock_report(const std::string &what, uint64_t from, uint64_t to);
    const stats::PortFirst *first_clock_of_pairs(int channel, uint64_t after);
    std::vector<TimedReset> timed_resets_;
    uint64_t raw_rise_[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    double   reset_latency_ps_ = 0;
    void     calibrate_reset_latency();
    void     timed_reset_trigger(int channel, int frame, int row);
    video::Recorder video_recorder_;
    std::vector<std::pair<uint64_t, int>> video_channel_writes_;   // reply time, channel
    std::vector<uint64_t> video_starts_;                           // VSYNC times
    struct VideoArm { int channel, frame, count; };
    std::vector<std::pair<uint64_t, uint64_t>> pair_reset_windows_;   // pixel side of the pair buffer
    bool     last_pair_reset_ = false;
    std::vector<VideoArm> video_arms_;
    void     video_checks();
    bool     repeated_fault(int channel, int frame) const;
};

// ===========================================================================
// Setup
// ===========================================================================

Operation Bench::write_op(const std::string &name, uint32_t value)
{
    scn::RegisterName reg;
    Operation         op;
    if (!scn::lookup_register(name, reg)) {
        results_.fail("unknown register %s", name.c_str());
        return op;
    }
    op.write   = true;
    op.address = reg.address();
    op.value   = value;
    op.name    = reg.info->name;
    op.channel = reg.channel;
    op.core    = reg.info->core;
    return op;
}

Operation Bench::read_op(const std::string &name)
{
    Operation op = write_op(name, 0);
    op.write     = false;
    op.core      = false;
    return op;
}

bool Bench::directive(const scn::Line &line)
{
    const std::vector<std::string> &w = line.words;
    auto fail = [&](const char *why) {
        results_.fail("%s:%d: %s", scenario_.path.c_str(), line.number, why);
        return false;
    };
    auto number = [&](size_t i, long &value) {
        if (i >= w.size())
            return false;
        char *end;
        value = std::strtol(w[i].c_str(), &end, 0);
        return *end == '\0';
    };
    auto real = [&](size_t i, double &value) {
        if (i >= w.size())
            return false;
        char *end;
        value = std::strtod(w[i].c_str(), &end);
        return *end == '\0';
    };
    auto channel_ok = [&](long ch) { return ch >= 0 && ch < channels_; };

    const std::string &kind = w[0];
    long a = 0, b = 0, c = 0;
    double d = 0;
    int control = control_directive(line);
    if (control != 0)
        return control > 0;
    if (kind == "seed" && w.size() == 2 && number(1, a)) {
        seed_ = (uint32_t)a;
    } else if (kind == "frames" && w.size() == 2 && number(1, a) && a > 0) {
        frames_ = (int)a;
    } else if (kind == "drain" && w.size() == 2 && number(1, a) && a > 0) {
        drain_frames_ = (int)a;
    } else if (kind == "timeout_ms" && w.size() == 2 && real(1, d) && d > 0) {
        timeout_ms_ = d;
    } else if (kind == "camera" && w.size() >= 2 && number(1, a) && channel_ok(a)) {
        for (size_t i = 2; i + 1 < w.size(); i += 2) {
            double value;
            if (!real(i + 1, value))
                return fail("camera settings are name and number pairs");
            if (w[i] == "ppm")
                ppm_[a] = value;
            else if (w[i] == "wander")
                wander_[a] = value;
            else if (w[i] == "hblank")
                timing_[a].hblank = (int)value;
            else if (w[i] == "vback")
                timing_[a].vback = (int)value;
            else if (w[i] == "vfront")
                timing_[a].vfront = (int)value;
            else
                return fail("unknown camera setting");
        }
        if (w.size() % 2 != 0)
            return fail("camera settings are name and number pairs");
    } else if (kind == "idle" && w.size() == 2 && number(1, a) && a >= 0 && a < 2) {
        idle_[a] = true;
    } else if (kind == "sequence" && w.size() >= 3 && number(1, a) && channel_ok(a)) {
        sequence_names_[a].assign(w.begin() + 2, w.end());
    } else if (kind == "register" && w.size() == 3) {
        uint64_t value;
        if (!scn::parse_number(w[2], value))
            return fail("register value");
        start_registers_.push_back(write_op(w[1], (uint32_t)value));
    } else if (kind == "check_pan" && w.size() == 2 && number(1, a) && channel_ok(a)) {
        check_pan_[a] = true;
    } else if (kind == "random_init" && w.size() == 1) {
        random_init_ = true;
    } else if (kind == "expect_backpressure" && w.size() == 1) {
        expect_backpressure_ = true;
    } else if (kind == "statistics" && w.size() == 1) {
        statistics_ = true;
    } else if (kind == "random_writes" && w.size() == 4 && number(1, a) && channel_ok(a) && number(2, b)
               && number(3, c) && c > 0) {
        random_writes_.push_back({(int)a, (int)b});
        random_per_frame_ = (int)c;
    } else if (kind == "expect_seed" && w.size() == 4 && number(1, a) && channel_ok(a) && number(2, b)) {
        uint64_t seed;
        if (!scn::parse_number(w[3], seed))
            return fail("seed value");
        seed_cases_.push_back({(int)a, (unsigned)b, (uint32_t)seed});
    } else if ((kind == "short_line" || kind == "long_line") && w.size() == 5 && number(1, a) && channel_ok(a)
               && number(2, b) && number(3, c)) {
        long pixels;
        if (!number(4, pixels))
            return fail("pixel count");
        cam::FaultSpec f;
        f.kind   = kind == "short_line" ? cam::Fault::short_line : cam::Fault::long_line;
        f.frame  = (int)b;
        f.row    = (int)c;
        f.amount = (int)pixels;
        faults_[a].push_back(f);
    } else if (kind == "short_frame" && (w.size() == 4 || w.size() == 5) && number(1, a) && channel_ok(a)
               && number(2, b) && number(3, c)) {
        cam::FaultSpec f;
        f.kind   = cam::Fault::short_frame;
        f.frame  = (int)b;
        f.amount = (int)c;
        long gap = 2;
        if (w.size() == 5 && !number(4, gap))
            return fail("gap lines");
        f.gap = (int)gap;
        faults_[a].push_back(f);
    } else if ((kind == "clock_stop" || kind == "sync_stop") && w.size() == 5 && number(1, a) && channel_ok(a)
               && number(2, b) && number(3, c) && real(4, d)) {
        cam::FaultSpec f;
        f.kind     = kind == "clock_stop" ? cam::Fault::clock_stop : cam::Fault::sync_stop;
        f.frame    = (int)b;
        f.row      = (int)c;
        f.duration = (uint64_t)(d * US);
        faults_[a].push_back(f);
    } else if ((kind == "write" || kind == "geometry" || kind == "reset" || kind == "seed_zero")
               && w.size() >= 4) {
        timed_.push_back(line);
    } else {
        return fail("directive not understood");
    }
    return true;
}

bool Bench::configure()
{
    if (mtd_variant_init(&variant_, TB_VARIANT) != 0) {
        results_.fail("model has no variant %c", TB_VARIANT);
        return false;
    }
    name_     = TB_VARIANT;
    channels_ = variant_.channels;
    for (int ch = 0; ch < 2; ch++) {
        cam::Timing &t = timing_[ch];
        t.width  = variant_.width;
        t.height = variant_.height;
        if (name_ == 'A') {
            t.hblank = 280; t.vsync_lines = 5; t.vback = 36; t.vfront = 4;
        } else if (name_ == 'B') {
            t.hblank = 2020; t.vsync_lines = 5; t.vback = 20; t.vfront = 5;
        } else if (name_ == 'S') {
            t.hblank = 40; t.vsync_lines = 2; t.vback = 4; t.vfront = 220;
        } else {
            t.hblank = 40; t.vsync_lines = 2; t.vback = 4; t.vfront = 400;
        }
    }
    if (channels_ == 1)
        idle_[1] = true;

    std::string error = scn::load_scenario(options_.scenario, TB_VARIANT, scenario_);
    if (!error.empty()) {
        results_.fail("%s", error.c_str());
        return false;
    }
    for (const scn::Line &line : scenario_.lines)
        if (!directive(line))
            return false;
    random_.seed(seed_);
    return true;
}

bool Bench::sequences()
{
    for (int ch = 0; ch < channels_; ch++) {
        if (idle_[ch])
            continue;
        if (sequence_names_[ch].empty()) {
            results_.fail("channel %d has no sequence", ch);
            return false;
        }
        for (const std::string &name : sequence_names_[ch])
            if (!load_sequence(options_, name, variant_.width, variant_.height, pictures_[ch], results_))
                return false;
    }
    return true;
}

// ===========================================================================
// Simulation loop
// ===========================================================================

void Bench::step()
{
    uint64_t t = std::min({board_clock_.next(), video_clock_.next(), eth_clock_.next(), camera_clock_[0].next(),
                           camera_clock_[1].next(), rx_event_, camera_restart_[0], camera_restart_[1]});
    if (dut_->eventsPending())
        t = std::min(t, (uint64_t)dut_->nextTimeSlot());
    now_ = t;
    context_->time(t);

    bool video_fell = false;
    bool eth_edge = false, eth_rising = false;
    if (board_clock_.next() == t)
        dut_->clk_25m = board_clock_.toggle();
    if (video_clock_.next() == t) {
        dut_->clk_vid = video_clock_.toggle();
        video_fell    = !dut_->clk_vid;
    }
    if (eth_clock_.next() == t) {
        dut_->eth_rxc = eth_clock_.toggle();
        eth_edge      = true;
        eth_rising    = dut_->eth_rxc;
    }
    for (int ch = 0; ch < 2; ch++) {
        if (camera_restart_[ch] == t) {
            camera_restart_[ch] = UINT64_MAX;
            camera_[ch]->skip_clocks(camera_skip_[ch]);
            camera_edge(ch);
            camera_clock_[ch].restart(t + (uint64_t)(camera_clock_[ch].period_ps() / 2));
        } else if (camera_clock_[ch].next() == t) {
            bool level = camera_clock_[ch].toggle();
            if (ch == 0)
                dut_->cam0_pclk = level;
            else
                dut_->cam1_pclk = level;
            if (!level)
                camera_edge(ch);
        }
    }
    if (rx_event_ == t) {
        rx_event_ = UINT64_MAX;
        rx_update();
    }

    dut_->eval();
    evals_++;

    if (power_up_done_ && context_->errorCount() + output_watch.errors_now() != verilator_errors_) {
        verilator_errors_ = context_->errorCount() + output_watch.errors_now();
        if (error_reports_++ < 10)
            results_.fail("simulation reported an error at %.3f us (see the line above)", t / 1e6);
        else
            results_.fail("simulation error");
    }

    bool pix = dut_->pix_clk, fit = dut_->fit_clk, txc = dut_->eth_txc;
    // The probe registers start with random values, so their first
    // clocks after power-up are not taken. A reset that asserts at the
    // instant of a clock edge comes after the probes of that edge, which
    // hold values from before it, so the probes are taken first.
    if (pix && !last_pix_ && now_ > 4 * US)
        pix_edge();
    if (fit && !last_fit_ && now_ > 4 * US)
        fit_edge();
    watch_resets();
    // after the reset watch, which closes a bus transaction cut by a reset
    control_sample();
    sdram_sample();
    if (txc != last_txc_)
        tx_sample(txc);
    last_pix_ = pix;
    last_fit_ = fit;
    last_txc_ = txc;
    if (video_fell)
        video_sample();
    if (eth_edge && (rx_active_ || rx_valid_ || (!rx_frames_.empty() && !rx_hold_for_reset_))) {
        // The pins change a quarter period after each edge, so the design
        // samples them in the middle of their eye. Idle pins need no event.
        rx_event_        = t + (uint64_t)(eth_clock_.period_ps() / 4);
        rx_event_rising_ = !eth_rising;
    } else if (eth_edge && !eth_rising) {
        rx_gap_++;
    }
    if (host_idle() == false)
        pump_requests();
    if (now_ >= next_poll_) {
        next_poll_ = now_ + 100 * NS;
        poll_resets();
        run_scripts();
        stats::progress(now_);
    }
}

bool Bench::run_until(const std::function<bool()> &done, uint64_t limit, const char *what)
{
    while (!done()) {
        if (now_ >= limit) {
            results_.fail("watchdog: %s not reached by %.3f ms of simulated time", what, limit / 1e9);
            return false;
        }
        if (results_.failed() > 200) {
            results_.fail("more than 200 failures, run stopped");
            return false;
        }
        step();
    }
    return true;
}

// ===========================================================================
// Cameras
// ===========================================================================

void Bench::camera_edge(int channel)
{
    cam::Camera &camera = *camera_[channel];
    uint64_t     stop   = 0;
    uint64_t     sample = now_ + (uint64_t)(camera_clock_[channel].period_ps() / 2);
    camera.tick(sample, stop);
    if (channel == 0) {
        dut_->cam0_vsync = camera.vsync;
        dut_->cam0_hsync = camera.hsync;
        dut_->cam0_data  = camera.data;
    } else {
        dut_->cam1_vsync = camera.vsync;
        dut_->cam1_hsync = camera.hsync;
        dut_->cam1_data  = camera.data;
    }
    if (stop) {
        camera_clock_[channel].stop();
        camera_restart_[channel] = now_ + stop;
        camera_skip_[channel]    = (uint64_t)((double)stop / camera_clock_[channel].period_ps());
    }
}

// ===========================================================================
// Reset watch
// ===========================================================================
// Domains: 0 sys, 1 pix, 2 fit, 3 vid, 4 eth_rx, 5 camera 0, 6 camera 1.

void Bench::watch_resets()
{
    for (ResetCase &rc : reset_cases_)
        if (rc.state == 5 && rc.first_access == 0) {
            if ((rc.domain == "pix" || rc.domain == "sys") && (dut_->config_arrived & 1))
                rc.first_access = now_;
            if ((rc.domain == "cam0" || rc.domain == "cam1") && ((dut_->geometry_arrived >> rc.channel) & 1))
                rc.first_access = now_;
            if (rc.domain == "vid" && dut_->vid_de)
                rc.first_access = now_;
            if (rc.domain == "fit" && ((dut_->result_valid_q & 1) || dut_->toggle_handover != rc.toggle_at_end))
                rc.first_access = now_;
        }
    if (dut_->pair_drops != pair_drops_) {
        pair_drops_ = dut_->pair_drops;
        results_.note("pair buffer drop count %u at %.3f us", pair_drops_, now_ / 1e6);
    }
    // A reset clears its crossing's toggle at once, so the parity it met is
    // the one seen in the evaluation before.
    uint8_t raw = dut_->raw_reset;
    if (raw != last_raw_) {
        for (int bit = 0; bit < 7; bit++)
            if (((raw & ~last_raw_) >> bit) & 1)
                control_reset(bit);
        reset_edges(raw, last_raw_);
        last_raw_ = raw;
    }
    toggles_before_ = toggles_now();
    bool level[7] = {(bool)dut_->reset_sys, (bool)dut_->reset_pix,        (bool)dut_->reset_fit,
                     (bool)dut_->reset_vid, (bool)dut_->reset_eth,        (bool)(dut_->reset_cam & 1),
                     (bool)(dut_->reset_cam & 2)};
    for (int d = 0; d < 7; d++) {
        if (level[d] == last_reset_[d])
            continue;
        last_reset_[d] = level[d];
        if (level[d]) {
            reset_rise_[d] = now_;
            if (d == 1 && now_ > 10 * US) {
                epoch_++;
                epoch_start_.push_back(now_);
                epoch_register_epoch_.push_back(register_epoch_);
                for (int ch = 0; ch < 2; ch++) {
                    open_[ch] = false;
                    pending_pairs_[ch].clear();
                }
            }
            if (d == 0 && now_ > 10 * US) {
                if (outstanding_ && current_.may_be_lost) {
                    outstanding_ = false;
                    results_.note("reply to '%s' lost in the system reset", current_.purpose.c_str());
                }
                register_epoch_++;
                for (int ch = 0; ch < 2; ch++)
                    generation_[ch] = 0;
                expected_host_mac_ = 0xFFFFFFFFFFFFull;
                host_macs_.insert(expected_host_mac_);
                status_period_us_  = 33333;
            }
        } else {
            if (now_ > 10 * US) {
                Window window;
                window.start  = reset_rise_[d];
                window.end    = now_;
                window.domain = d;
                reset_windows_.push_back(window);
                if (d == 4 && rx_hold_for_reset_)
                    rx_hold_for_reset_ = false;
                reset_synced_end(d);
            }
        }
    }
}

// ===========================================================================
// Pixel-clock probes
// ===========================================================================

void Bench::pix_edge()
{
    const int W = variant_.width, H = variant_.height;
    for (int ch = 0; ch < channels_; ch++) {
        // segmenter read port
        if ((dut_->read_request_q >> ch) & 1u)
            request_cycles_[ch]++;
        if ((dut_->read_stall_q >> ch) & 1u)
            stall_cycles_[ch]++;

        // stream into the core
        if ((dut_->stream_valid_q >> ch) & 1u) {
            uint32_t word = (uint32_t)(dut_->stream_data_q >> (12 * ch)) & 0xFFFu;
            unsigned tag  = (unsigned)(dut_->stream_tag_q >> (16 * ch)) & 0xFFFFu;
            bool sof = word & WORD_SOF, eol = word & WORD_EOL, eof = word & WORD_EOF, good = word & WORD_GOOD;
            if (sof) {
                if (open_[ch]) {
                    char text[64];
                    std::snprintf(text, sizeof text, " at %.3f us, no eof closed it", now_ / 1e6);
                    stream_errors_.push_back("channel " + std::to_string(ch) + ": sof inside frame tag "
                                             + std::to_string(open_tag_[ch]) + text);
                }
                DutFrame &f = frame(ch, epoch_, tag);
                if (f.started)
                    stream_errors_.push_back("channel " + std::to_string(ch) + ": tag " + std::to_string(tag)
                                             + " started twice in one epoch");
                f.started  = true;
                f.sof_time = now_;
                f.pixels.clear();
                f.pixels.reserve((size_t)W * H);
                open_[ch]     = true;
                open_tag_[ch] = tag;
            }
            if (open_[ch]) {
                DutFrame &f = frame(ch, epoch_, open_tag_[ch]);
                if (tag != open_tag_[ch])
                    stream_errors_.push_back("channel " + std::to_string(ch) + ": tag changed inside a frame");
                if (!eof || good) {
                    if (f.pixels.size() < (size_t)W * H)
                        f.pixels.push_back((uint8_t)(word & 0xFF));
                    else
                        f.pixels.push_back(0);
                    if (eol && f.pixels.size() % W != 0)
                        stream_errors_.push_back("channel " + std::to_string(ch) + " tag "
                                                 + std::to_string(open_tag_[ch]) + ": eol after "
                                                 + std::to_string(f.pixels.size()) + " pixels");
                }
                if (eof) {
                    f.ended    = true;
                    f.good     = good;
                    f.eof_time = now_;
                    open_[ch]  = false;
                    if (good) {
                        if (f.pixels.size() != (size_t)W * H) {
                            stream_errors_.push_back("channel " + std::to_string(ch) + " tag "
                                                     + std::to_string(f.tag) + ": good frame of "
                                                     + std::to_string(f.pixels.size()) + " pixels");
                        } else {
                            // match with the oldest unmatched whole camera frame of the same content
                            auto &sent = camera_[ch]->sent();
                            int   found = -1;
                            for (size_t i = (size_t)next_camera_[ch]; i < sent.size(); i++) {
                                if (!sent[i].whole || sent[i].image < 0)
                                    continue;
                                const std::vector<uint8_t> &image = pictures_[ch][sent[i].image].pixels;
                                if (image == f.pixels) {
                                    found = (int)i;
                                    break;
                                }
                            }
                            if (found < 0) {
                                std::string detail;
                                for (size_t i = (size_t)next_camera_[ch]; i < sent.size() && detail.empty(); i++) {
                                    if (!sent[i].whole || sent[i].image < 0)
                                        continue;
                                    const std::vector<uint8_t> &image = pictures_[ch][sent[i].image].pixels;
                                    for (size_t k = 0; k < image.size(); k++)
                                        if (image[k] != f.pixels[k]) {
                                            detail = ", first difference from camera frame " + std::to_string(i)
                                                   + " at x " + std::to_string(k % W) + " y " + std::to_string(k / W)
                                                   + ": " + std::to_string(f.pixels[k]) + " for "
                                                   + std::to_string(image[k]);
                                            break;
                                        }
                                }
                                stream_errors_.push_back("channel " + std::to_string(ch) + " tag "
                                                         + std::to_string(f.tag)
                                                         + ": good frame equals no whole camera frame sent" + detail);
                            } else {
                                f.camera         = found;
                                next_camera_[ch] = found + 1;
                            }
                        }
                        f.pixels.clear();
                        f.pixels.shrink_to_fit();
                    } else {
                        f.pixels.clear();
                        f.pixels.shrink_to_fit();
                    }
                }
            } else if (!sof) {
                char text[96];
                std::snprintf(text, sizeof text, ": stream word 0x%03x outside a frame at %.3f us", word, now_ / 1e6);
                stream_errors_.push_back("channel " + std::to_string(ch) + text);
            }
        }

        // matcher pairs and bank handover
        if ((dut_->pair_valid_q >> ch) & 1u)
            pending_pairs_[ch].push_back((uint32_t)(dut_->pair_data_q >> (32 * ch)));
        if ((dut_->frame_end_q >> ch) & 1u) {
            const int width = layout_.width("BANK_WIDTH");
            Bits      descriptor = make_bits(width);
            for (int bit = 0; bit < width; bit++)
                put_bit(descriptor.data(), bit, get_bit(dut_->frame_descriptor_q.data(), ch * width + bit));
            unsigned  tag = (unsigned)get_field(descriptor.data(), layout_.field("BANK_TAG"));
            DutFrame &f   = frame(ch, epoch_, tag);
            if (f.handed)
                stream_errors_.push_back("channel " + std::to_string(ch) + " tag " + std::to_string(tag)
                                         + ": second bank handover");
            f.handed      = true;
            f.handed_time = now_;
            f.bank_good   = (int)get_field(descriptor.data(), layout_.field("BANK_GOOD"));
            f.config      = get_wide(descriptor.data(), layout_.field("BANK_CONFIG"));
            Field generation = layout_.field("CFG_GENERATION");
            f.generation  = (int)get_field(f.config.data(), generation);
            int count     = (int)get_field(descriptor.data(), layout_.field("BANK_COUNT"));
            f.pairs       = pending_pairs_[ch];
            if (count != (int)f.pairs.size())
                stream_errors_.push_back("channel " + std::to_string(ch) + " tag " + std::to_string(tag)
                                         + ": descriptor count " + std::to_string(count) + ", "
                                         + std::to_string(f.pairs.size()) + " pairs written");
            pending_pairs_[ch].clear();
        }

        // motion records
        if ((dut_->motion_valid_q >> ch) & 1u) {
            const int width  = layout_.width("MOTION_WIDTH");
            Bits      record = make_bits(width);
            for (int bit = 0; bit < width; bit++)
                put_bit(record.data(), bit, get_bit(dut_->motion_q.data(), ch * width + bit));
            unsigned  tag = (unsigned)get_field(record.data(), layout_.field("MOTION_TAG"));
            DutFrame &f   = frame(ch, epoch_, tag);
            f.motions++;
            f.distance = (int)get_field(record.data(), layout_.field("MOTION_DISTANCE"));
            f.near_map = unpack_affine(layout_, record.data(), layout_.field("MOTION_MAP1").lsb);
            f.far_map  = unpack_affine(layout_, record.data(), layout_.field("MOTION_MAP2").lsb);
        }
    }
}

// ===========================================================================
// Fit-clock probes
// ===========================================================================

void Bench::fit_edge()
{
    for (int ch = 0; ch < channels_; ch++) {
        if (!((dut_->result_valid_q >> ch) & 1u))
            continue;
        const int bank_width = layout_.width("BANK_WIDTH"), fit_width = layout_.width("FIT_WIDTH");
        Bits descriptor = make_bits(bank_width), fit = make_bits(fit_width);
        for (int bit = 0; bit < bank_width; bit++)
            put_bit(descriptor.data(), bit, get_bit(dut_->result_descriptor_q.data(), ch * bank_width + bit));
        for (int bit = 0; bit < fit_width; bit++)
            put_bit(fit.data(), bit, get_bit(dut_->result_fit_q.data(), ch * fit_width + bit));
        unsigned  tag = (unsigned)get_field(descriptor.data(), layout_.field("BANK_TAG"));
        DutFrame &f   = frame(ch, epoch_, tag);
        f.fits++;
        f.fit_time      = now_;
        f.fit.valid     = (int)get_field(fit.data(), layout_.field("FIT_VALID"));
        f.fit.pairs     = (int)get_field(fit.data(), layout_.field("FIT_PAIRS"));
        f.fit.inliers   = (int)get_field(fit.data(), layout_.field("FIT_INLIERS"));
        f.fit.best      = (int)get_signed(fit.data(), layout_.field("FIT_BEST_INDEX"));
        f.fit.score     = (uint32_t)get_field(fit.data(), layout_.field("FIT_BEST_SCORE"));
        f.fit.motion    = unpack_affine(layout_, fit.data(), layout_.field("FIT_MOTION").lsb);
        if (!get_field(descriptor.data(), layout_.field("BANK_GOOD")))
            f.fits += 1000;
    }
}

DutFrame &Bench::frame(int channel, int epoch, unsigned tag)
{
    FrameKey  key(channel, epoch, tag);
    DutFrame &f = frames_dut_[key];
    f.channel   = channel;
    f.epoch     = epoch;
    f.tag       = tag;
    return f;
}

DutFrame *Bench::find_frame(int channel, int epoch, unsigned tag)
{
    auto found = frames_dut_.find(FrameKey(channel, epoch, tag));
    return found == frames_dut_.end() ? nullptr : &found->second;
}

// ===========================================================================
// RGMII transmit of the design
// ===========================================================================
// The low nibble and TX_EN are valid while TXC is high and the high nibble
// and TX_EN xor TX_ER while it is low, so each half is sampled right after
// the edge that starts it.

void Bench::tx_sample(bool rising)
{
    bool    ctl  = dut_->eth_tx_ctl;
    uint8_t data = dut_->eth_txd & 0xF;
    if (rising) {
        tx_enable_ = ctl;
        tx_low_    = data;
        return;
    }
    bool error = ctl != tx_enable_;
    if (tx_enable_) {
        if (!tx_in_frame_) {
            tx_in_frame_ = true;
            tx_start_    = now_;
            tx_bytes_.clear();
            if (tx_frames_ > 0 && tx_idle_bytes_ < 12)
                results_.fail("transmit: inter-frame gap of %d bytes at %.3f us", tx_idle_bytes_, now_ / 1e6);
        }
        if (error)
            results_.fail("transmit: TX_ER asserted at %.3f us", now_ / 1e6);
        tx_bytes_.push_back((uint8_t)(data << 4 | tx_low_));
        tx_last_ = now_ + (uint64_t)(eth_clock_.period_ps() / 2);
        tx_idle_bytes_ = 0;
    } else {
        if (tx_in_frame_) {
            tx_in_frame_ = false;
            tx_frames_++;
            frame_received(tx_bytes_, tx_start_, tx_last_);
        }
        tx_idle_bytes_++;
    }
}

void Bench::frame_received(const std::vector<uint8_t> &wire, uint64_t start, uint64_t end)
{
    if (wire.size() >= 22 && net::get16(wire, 20) == 0x0806) {
        arp_received(wire, start);
        return;
    }
    net::Datagram datagram;
    std::string   error = net::parse_udp(wire, datagram);

    // A system reset may cut a frame in flight, which is discarded whole.
    bool cut_by_reset = false;
    for (const Window &w : reset_windows_)
        if (w.domain == 0 && end + 200 * NS >= w.start && start <= w.end)
            cut_by_reset = true;
    if (last_reset_[0] && end + 200 * NS >= reset_rise_[0])
        cut_by_reset = true;
    if (!error.empty()) {
        if (cut_by_reset) {
            results_.note("transmit frame of %zu bytes cut by the system reset at %.3f us", wire.size(), end / 1e6);
            return;
        }
        results_.fail("transmit frame at %.3f us: %s", start / 1e6, error.c_str());
        return;
    }
    results_.pass();

    if (identification_ >= 0 && datagram.identification != (uint16_t)(identification_ + 1) && !cut_by_reset
        && datagram.identification != 0)
        results_.fail("IPv4 identification %u after %d", datagram.identification, identification_);
    identification_ = datagram.identification;

    if (datagram.payload.empty() || (datagram.payload[0] >> 16) != MAGIC || (datagram.payload[0] & 0xFF) != 1) {
        results_.fail("datagram at %.3f us: header word 0x%08x", start / 1e6,
                      datagram.payload.empty() ? 0u : datagram.payload[0]);
        return;
    }
    int  type  = (int)(datagram.payload[0] >> 8) & 0xFF;
    bool reply = type == 0x11 && outstanding_ && datagram.payload.size() >= 2
              && (datagram.payload[1] >> 16) == sequence_;
    if (!source_expected(datagram.from, reply))
        results_.fail("datagram type %d at %.3f us from %012llx %08x port %u", type, start / 1e6,
                      (unsigned long long)datagram.from.mac, datagram.from.ip, datagram.from.port);
    if (type == 0x11) {
        if (datagram.to.mac != HOST_MAC || datagram.to.ip != HOST_IP || datagram.to.port != REQUEST_PORT)
            results_.fail("register reply sent to %012llx %08x port %u", (unsigned long long)datagram.to.mac,
                          datagram.to.ip, datagram.to.port);
        reply_received(datagram.payload);
        return;
    }
    if (!host_macs_.count(datagram.to.mac) || datagram.to.ip != expected_host_ip_ || datagram.to.port != HOST_PORT)
        results_.fail("datagram type %d at %.3f us sent to %012llx %08x port %u", type, start / 1e6,
                      (unsigned long long)datagram.to.mac, datagram.to.ip, datagram.to.port);
    if (type == 0x01)
        detection_received(datagram.payload, start, end);
    else if (type == 0x02)
        status_received(datagram.payload, start, end);
    else
        results_.fail("datagram at %.3f us of unknown type 0x%02x", start / 1e6, type);
}

// The reply to a request that rewrites the detector's address leaves from
// the address that the request names. Other datagrams that leave while such
// a request is performed may carry the old or the new value of each
// address register.
bool Bench::source_expected(const net::Endpoint &from, bool reply) const
{
    auto same = [](const net::Endpoint &a, const net::Endpoint &b) {
        return a.mac == b.mac && a.ip == b.ip && a.port == b.port;
    };
    if (!outstanding_ || !current_.has_source)
        return same(from, detector_);
    if (reply)
        return same(from, current_.source);
    const net::Endpoint &old = detector_, &now = current_.source;
    auto either = [](uint64_t value, uint64_t a, uint64_t b) { return value == a || value == b; };
    return either(from.mac >> 32, old.mac >> 32, now.mac >> 32)
        && either(from.mac & 0xFFFFFFFFull, old.mac & 0xFFFFFFFFull, now.mac & 0xFFFFFFFFull)
        && either(from.ip, old.ip, now.ip) && either(from.port, old.port, now.port);
}

void Bench::detection_received(const std::vector<uint32_t> &p, uint64_t start, uint64_t end)
{
    detections_++;
    if (p.size() < 12) {
        results_.fail("detection datagram of %zu words", p.size());
        return;
    }
    Detection d;
    d.channel    = (int)(p[1] >> 24);
    d.flags      = (int)(p[1] >> 16) & 0xFF;
    d.tag        = (int)(p[1] & 0xFFFF);
    d.time       = p[2];
    d.distance   = (int)(p[3] >> 24);
    d.count      = (int)(p[3] >> 16) & 0xFF;
    d.total      = (int)(p[3] & 0xFFFF);
    d.pairs      = (int)(p[4] >> 16);
    d.inliers    = (int)(p[4] & 0xFFFF);
    d.motion.m11 = (int32_t)p[5];
    d.motion.m12 = (int32_t)p[6];
    d.motion.m21 = (int32_t)p[7];
    d.motion.m22 = (int32_t)p[8];
    d.motion.t1  = (int32_t)p[9];
    d.motion.t2  = (int32_t)p[10];
    d.generation = (int)(p[11] >> 24);
    d.start      = start;
    d.end        = end;
    if ((p[11] & 0xFFFFFF) != 0)
        results_.fail("detection channel %d tag %d: reserved bits of word 11 are 0x%06x", d.channel, d.tag,
                      p[11] & 0xFFFFFF);
    if (d.channel >= channels_) {
        results_.fail("detection datagram for channel %d", d.channel);
        return;
    }
    if (d.count > 64 || p.size() != 12 + 2 * (size_t)d.count) {
        results_.fail("detection channel %d tag %d: %d boxes in %zu words", d.channel, d.tag, d.count, p.size());
        return;
    }
    if (d.flags & ~0x1F)
        results_.fail("detection channel %d tag %d: undefined flags 0x%02x", d.channel, d.tag, d.flags);
    for (int j = 0; j < d.count; j++) {
        mtd_box box;
        box.x0 = (int)(p[12 + 2 * j] >> 16);
        box.y0 = (int)(p[12 + 2 * j] & 0xFFFF);
        box.x1 = (int)(p[13 + 2 * j] >> 16);
        box.y1 = (int)(p[13 + 2 * j] & 0xFFFF);
        d.boxes.push_back(box);
    }

    // The datagram belongs to the epoch in force when it started to leave.
    int epoch = 0;
    for (size_t e = 0; e < epoch_start_.size(); e++)
        if (start >= epoch_start_[e])
            epoch = (int)e;
    DutFrame &f = frame(d.channel, epoch, (unsigned)d.tag);
    f.datagrams++;
    f.detection = d;
}

void Bench::status_received(const std::vector<uint32_t> &p, uint64_t start, uint64_t end)
{
    if (p.size() != 10) {
        results_.fail("status datagram of %zu words, expected 10", p.size());
        return;
    }
    Status s;
    s.sequence = (int)(p[1] >> 16);
    s.channels = (int)(p[1] >> 8) & 0xFF;
    s.reason   = (int)(p[1] & 0xFF);
    s.time     = p[2];
    s.start    = start;
    s.end      = end;
    for (int c = 0; c < 2; c++) {
        ChannelStatus &cs = s.channel[c];
        cs.lost       = (p[3 + 3 * c] >> 31) & 1u;
        cs.causes     = ((int)(p[3 + 3 * c] >> 24) & 0x7F) | (int)(((p[9] >> c) & 1u) << 7);
        cs.generation = (int)(p[3 + 3 * c] >> 16) & 0xFF;
        cs.first_tag  = (int)(p[3 + 3 * c] & 0xFFFF);
        cs.good       = (int)(p[4 + 3 * c] >> 16);
        cs.bad        = (int)(p[4 + 3 * c] & 0xFFFF);
        cs.sent       = (int)(p[5 + 3 * c] >> 16);
        cs.dropped    = (int)(p[5 + 3 * c] & 0xFFFF);
    }
    results_.check((p[9] >> 2) == 0, "status datagram word 9 has reserved bits 0x%08x", p[9]);
    results_.check(s.channels == 2, "status datagram reports %d channels", s.channels);
    results_.check(s.reason == 0 || s.reason == 1, "status datagram reason %d", s.reason);
    bool after_reset = !statuses_.empty() && reset_windows_.size() > 0
                    && std::any_of(reset_windows_.begin(), reset_windows_.end(), [&](const Window &w) {
                           return w.domain == 0 && w.start > statuses_.back().end;
                       });
    if (status_sequence_ >= 0 && !after_reset)
        results_.check(s.sequence == ((status_sequence_ + 1) & 0xFFFF), "status sequence %d after %d", s.sequence,
                       status_sequence_);
    status_sequence_ = s.sequence;
    results_.note("status %d at %.3f us (time %u us): reason %d, lost %d%d, causes 0x%02x 0x%02x", s.sequence,
                  end / 1e6, s.time, s.reason, s.channel[0].lost, s.channel[1].lost, s.channel[0].causes,
                  s.channel[1].causes);
    for (int c = 0; c < channels_; c++)
        results_.check(s.channel[c].dropped == 0, "status: channel %d dropped %d detection datagrams", c,
                       s.channel[c].dropped);
    statuses_.push_back(s);
}

void Bench::reply_received(const std::vector<uint32_t> &p)
{
    if (p.size() < 2) {
        results_.fail("register reply of %zu words", p.size());
        return;
    }

    // Requests sent around an eth_rx reset outside the request queue: the
    // one in flight across the reset must get no reply, the one in the
    // first clock after it may be answered or refused as busy.
    auto side = side_requests_.find((int)(p[1] >> 16));
    if (side != side_requests_.end()) {
        bool good = p.size() == 4 && ((p[2] >> 16) & 0xFF) == 0;
        if (side->second)
            results_.check(good, "reply to the request after the eth_rx reset has status %u", (p[2] >> 16) & 0xFF);
        else
            results_.fail("request 0x%04x, which must be dropped, was answered", side->first);
        results_.note("reply to side request 0x%04x at %.3f us", side->first, now_ / 1e6);
        side_requests_.erase(side);
        return;
    }
    if (!outstanding_) {
        results_.fail("register reply with no request outstanding");
        return;
    }
    if (current_.must_drop) {
        results_.fail("register request '%s' (sequence %u) was answered, and must be dropped",
                      current_.purpose.c_str(), sequence_);
        outstanding_ = false;
        if (current_.done)
            current_.done({});
        return;
    }
    int sequence = (int)(p[1] >> 16), count = (int)(p[1] & 0xFF);
    if (sequence != sequence_ || count != (int)current_.operations.size()
        || p.size() != 2 + 2 * current_.operations.size()) {
        results_.fail("register reply sequence %d count %d in %zu words, request %u of %zu operations (%s)",
                      sequence, count, p.size(), sequence_, current_.operations.size(), current_.purpose.c_str());
        return;
    }
    outstanding_ = false;
    replies_++;
    results_.note("reply to '%s' at %.3f us", current_.purpose.c_str(), now_ / 1e6);
    for (size_t n = 0; n < current_.operations.size(); n++) {
        const Operation &op = current_.operations[n];
        uint32_t word = p[2 + 2 * n], data = p[3 + 2 * n];
        int      code = (int)(word >> 24), status = (int)(word >> 16) & 0xFF, address = (int)(word & 0xFFFF);
        bool ok = code == (op.write ? 1 : 0) && address == op.address && status == op.expect_status;
        if (op.write)
            ok = ok && data == op.value;
        if (!op.write && op.check_read)
            ok = ok && data == op.expect_read;
        results_.check(ok,
                       "register %s %s 0x%04x (%s): reply op %d status %d address 0x%04x data 0x%08x, expected status "
                       "%d%s",
                       current_.purpose.c_str(), op.write ? "write" : "read", op.address, op.name.c_str(), code,
                       status, address, data, op.expect_status,
                       op.check_read ? (" data " + std::to_string(op.expect_read)).c_str() : "");
        if (op.write && op.core && op.channel >= 0 && status == 0) {
            generation_[op.channel]++;
            WriteEntry entry;
            entry.register_epoch = register_epoch_;
            entry.generation     = generation_[op.channel];
            entry.name           = op.name;
            entry.value          = op.value;
            writes_[op.channel].push_back(entry);
            written_registers_[op.channel].insert((int)(op.address & 0xFF));
        }
        if (op.write && op.address == 0x003C && status == 0)
            video_channel_writes_.push_back({now_, (int)(op.value & 1)});
        if (op.write && op.address == 0x0010) {
            status_period_us_ = op.value;
            period_changes_.push_back(now_);
        }
        if (op.write && (op.address == 0x0020 || op.address == 0x0024)) {
            if (op.address == 0x0020)
                expected_host_mac_ = (expected_host_mac_ & 0xFFFFFFFFull) | ((uint64_t)(op.value & 0xFFFF) << 32);
            else
                expected_host_mac_ = (expected_host_mac_ & 0xFFFF00000000ull) | op.value;
        }
    }
    host_macs_ = {expected_host_mac_};
    if (current_.has_source)
        detector_ = current_.source;
    if (current_.done)
        current_.done(p);
}

// ===========================================================================
// Register requests into the design
// ===========================================================================

void Bench::send_request(Request request)
{
    if (request.operations.empty() || request.operations.size() > 16) {
        results_.fail("request '%s' of %zu operations", request.purpose.c_str(), request.operations.size());
        return;
    }
    requests_.push_back(std::move(request));
    pump_requests();
}

void Bench::pump_requests()
{
    if (outstanding_) {
        // A reply comes within a few microseconds, so a request that must be
        // dropped is taken as dropped when none has come after 100 us.
        if (current_.must_drop && now_ > sent_time_ + 100 * US) {
            results_.pass();
            results_.note("request '%s' dropped, as expected", current_.purpose.c_str());
            outstanding_ = false;
            if (current_.done)
                current_.done({});
            return;
        }
        if (now_ > sent_time_ + 400 * US) {
            if (current_.may_be_lost) {
                results_.note("request '%s' lost, as allowed", current_.purpose.c_str());
            } else {
                results_.fail("register request '%s' (sequence %u) had no reply within 400 us",
                              current_.purpose.c_str(), sequence_);
            }
            outstanding_ = false;
        }
        return;
    }
    if (requests_.empty() || rx_active_ || !rx_frames_.empty() || rx_hold_for_reset_
        || now_ < requests_.front().earliest)
        return;
    current_ = std::move(requests_.front());
    requests_.pop_front();
    sequence_++;
    std::vector<uint32_t> payload;
    payload.push_back(MAGIC << 16 | 0x10u << 8 | 0x01u);
    payload.push_back((uint32_t)sequence_ << 16 | (uint32_t)current_.operations.size());
    for (const Operation &op : current_.operations) {
        payload.push_back((op.write ? 1u : 0u) << 24 | op.address);
        payload.push_back(op.write ? op.value : 0u);
    }
    // Datagrams may leave with the old, the half-written or the new host
    // address until the reply confirms the writes.
    uint64_t mac = expected_host_mac_;
    for (const Operation &op : current_.operations)
        if (op.write && (op.address == 0x0020 || op.address == 0x0024)) {
            if (op.address == 0x0020)
                mac = (mac & 0xFFFFFFFFull) | ((uint64_t)(op.value & 0xFFFF) << 32);
            else
                mac = (mac & 0xFFFF00000000ull) | op.value;
            host_macs_.insert(mac);
        }
    net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT};
    net::Endpoint to = current_.has_destination ? current_.destination : detector_;
    rx_frames_.push_back(net::udp_frame(from, to, ip_identification_++, payload));
    if (current_.junk_behind)
        rx_frames_.push_back(junk_frame(256));
    outstanding_ = true;
    sent_time_   = now_;
}

// Called a quarter period after each receive clock edge, to set the pins
// for the next one.
void Bench::rx_update()
{
    if (rx_event_rising_) {
        // next edge rises: low nibble and RX_DV of the next byte
        rx_valid_ = false;
        if (!rx_active_ && !rx_frames_.empty() && rx_gap_ >= 12 && !rx_hold_for_reset_) {
            rx_current_ = std::move(rx_frames_.front());
            rx_frames_.pop_front();
            rx_active_ = true;
            rx_index_  = 0;
            rx_error_byte_ = 0;
            // RX_ER in wire byte 30, inside the IPv4 header
            if (!rx_error_frame_.empty() && rx_current_ == rx_error_frame_) {
                rx_error_byte_ = 30;
                rx_error_frame_.clear();
            }
        }
        if (rx_active_) {
            rx_byte_  = rx_current_[rx_index_++];
            rx_valid_ = true;
            rx_gap_   = 0;
            if (rx_index_ == rx_current_.size())
                rx_active_ = false;
        } else {
            rx_gap_++;
        }
        dut_->eth_rx_ctl = rx_valid_;
        dut_->eth_rxd    = rx_valid_ ? (rx_byte_ & 0xF) : 0;
    } else {
        // RX_CTL on the falling edge carries RX_DV xor RX_ER
        bool error = rx_valid_ && rx_error_byte_ != 0 && rx_index_ == rx_error_byte_ + 1;
        dut_->eth_rx_ctl = rx_valid_ != error;
        dut_->eth_rxd    = rx_valid_ ? (rx_byte_ >> 4) : 0;
    }
}

// ===========================================================================
// Video sink
// ===========================================================================
// 1080p30 as CEA-861: 2,200 clocks a line (1,920 active, 88 front porch,
// 44 sync, 148 back porch) and 1,125 lines (1,080 active, 4, 5 and 36),
// both syncs high.

void Bench::video_sample()
{
    bool de = dut_->vid_de, hs = dut_->vid_hsync, vs = dut_->vid_vsync;
    vid_clock_++;
    auto error = [&](const char *format, long value) {
        if (vid_errors_++ < 10) {
            char text[160];
            std::snprintf(text, sizeof text, format, value);
            results_.fail("video at %.3f us: %s", now_ / 1e6, text);
        }
    };
    if (last_reset_[3])
        video_recorder_.reset();
    else
        video_recorder_.sample(de, vs, (uint32_t)dut_->vid_red << 16 | (uint32_t)dut_->vid_green << 8 | dut_->vid_blue,
                               now_);
    if (vs && !vid_vs_ && !last_reset_[3])
        video_starts_.push_back(now_);
    if (last_reset_[3]) {
        vid_synced_ = vid_line_synced_ = false;
        vid_de_ = de; vid_hs_ = hs; vid_vs_ = vs;
        return;
    }
    if (hs && !vid_hs_) {
        if (vid_line_synced_) {
            long period = (long)(vid_clock_ - vid_hs_start_);
            if (period != 2200)
                error("line of %ld clocks", period);
            vid_lines_total_++;
        }
        vid_hs_start_    = vid_clock_;
        vid_line_synced_ = true;
    }
    if (!hs && vid_hs_ && vid_line_synced_ && vid_clock_ - vid_hs_start_ != 44)
        error("hsync of %ld clocks", (long)(vid_clock_ - vid_hs_start_));
    if (de && !vid_de_)
        vid_de_start_ = vid_clock_;
    if (!de && vid_de_) {
        if (vid_clock_ - vid_de_start_ != 1920 && vid_line_synced_)
            error("active line of %ld pixels", (long)(vid_clock_ - vid_de_start_));
        vid_active_lines_++;
        vid_de_end_ = vid_clock_;
    }
    if (hs && !vid_hs_ && vid_line_synced_ && vid_de_end_ != 0 && vid_clock_ - vid_de_end_ < 2200
        && vid_clock_ - vid_de_end_ != 88)
        error("front porch of %ld clocks", (long)(vid_clock_ - vid_de_end_));
    if (vs && !vid_vs_) {
        if (vid_synced_) {
            long period = (long)(vid_clock_ - vid_vs_start_);
            if (period != 2200L * 1125)
                error("frame of %ld clocks", period);
            if (vid_active_lines_ != 1080)
                error("frame with %ld active lines", vid_active_lines_);
            else
                results_.pass();
            vid_frames_++;
        }
        vid_vs_start_     = vid_clock_;
        vid_synced_       = true;
        vid_active_lines_ = 0;
    }
    if (!vs && vid_vs_ && vid_synced_ && vid_clock_ - vid_vs_start_ != 5 * 2200)
        error("vsync of %ld clocks", (long)(vid_clock_ - vid_vs_start_));
    vid_de_ = de;
    vid_hs_ = hs;
    vid_vs_ = vs;
}

// ===========================================================================
// Scenario actions at camera positions
// ===========================================================================

void Bench::trigger(int channel, int camera_frame, int row)
{
    for (size_t i = 0; i < timed_.size(); i++) {
        const scn::Line &line = timed_[i];
        const auto      &w    = line.words;
        long ch = -1, f = -1, r = -1;
        auto num = [&](size_t k, long &v) {
            if (k >= w.size())
                return false;
            char *end;
            v = std::strtol(w[k].c_str(), &end, 0);
            return *end == '\0';
        };
        size_t at = w[0] == "reset" ? 2 : 1;
        if (!num(at, ch) || !num(at + 1, f) || !num(at + 2, r)) {
            if (!fired_[{(int)i, 0}]) {
                fired_[{(int)i, 0}] = true;
                results_.fail("%s:%d: channel, frame and row expected", scenario_.path.c_str(), line.number);
            }
            continue;
        }
        if (ch != channel || f != camera_frame || r != row || fired_[{(int)i, 1}])
            continue;
        fired_[{(int)i, 1}] = true;

        if (w[0] == "write") {
            Request request;
            request.purpose = "write at frame " + std::to_string(f) + " row " + std::to_string(r);
            for (size_t k = 4; k + 1 < w.size(); k += 2) {
                uint64_t value;
                if (!scn::parse_number(w[k + 1], value)) {
                    results_.fail("%s:%d: value %s", scenario_.path.c_str(), line.number, w[k + 1].c_str());
                    return;
                }
                request.operations.push_back(write_op(w[k], (uint32_t)value));
            }
            if (w.size() % 2 != 0 || request.operations.empty()) {
                results_.fail("%s:%d: name and value pairs expected", scenario_.path.c_str(), line.number);
                return;
            }
            send_request(request);
        } else if (w[0] == "geometry" && w.size() == 6) {
            long width, height;
            if (!num(4, width) || !num(5, height)) {
                results_.fail("%s:%d: width and height", scenario_.path.c_str(), line.number);
                return;
            }
            GeometryStep step{(int)ch, (int)f, (int)r, (int)width, (int)height, now_};
            geometry_steps_.push_back(step);
            Request request;
            request.purpose = "geometry " + std::to_string(width) + " x " + std::to_string(height);
            request.operations.push_back(write_op(std::to_string(ch) + ".cam_width", (uint32_t)width));
            request.operations.push_back(write_op(std::to_string(ch) + ".cam_height", (uint32_t)height));
            size_t index = geometry_steps_.size() - 1;
            request.done = [this, index](const std::vector<uint32_t> &) { geometry_steps_[index].time = now_; };
            send_request(request);
        } else if (w[0] == "seed_zero" && w.size() == 5) {
            long tag;
            if (!num(4, tag)) {
                results_.fail("%s:%d: tag", scenario_.path.c_str(), line.number);
                return;
            }
            uint32_t seed = ((uint32_t)tag << 16) ^ ((uint32_t)ch << 8);
            seed_cases_.push_back({(int)ch, (unsigned)tag, seed});
            Request request;
            request.purpose = "fit_seed for a zero state at tag " + std::to_string(tag);
            request.operations.push_back(write_op(std::to_string(ch) + ".fit_seed", seed));
            send_request(request);
        } else if (w[0] == "reset") {
            start_reset(line);
        } else {
            results_.fail("%s:%d: directive not understood", scenario_.path.c_str(), line.number);
        }
    }
    start_scripts(2, channel, camera_frame, row);
    timed_reset_trigger(channel, camera_frame, row);
    for (const auto &rw : random_writes_)
        if (rw.first == channel && camera_frame >= rw.second && row >= 0) {
            // one write a frame, at a row drawn when the frame starts
            for (int k = 0; k < random_per_frame_; k++) {
                auto key = std::make_pair(channel, camera_frame * 16 + k);
                if (!random_rows_.count(key))
                    random_rows_[key] = (int)(random_() % (unsigned)variant_.height);
                if (random_rows_[key] == row && !random_order_[channel].empty())
                    random_write(channel);
            }
        }
}

void Bench::random_write(int channel)
{
    std::string name = random_order_[channel].back();
    random_order_[channel].pop_back();
    uint32_t value = 0;
    auto pick = [&](uint32_t low, uint32_t high) { return low + (uint32_t)(random_() % (high - low + 1)); };
    if (name == "texture_min")            value = pick(200, 500);
    else if (name == "uniqueness")        value = pick(11, 18);
    else if (name == "fit_seed")          value = (uint32_t)random_();
    else if (name == "fit_hypotheses")    value = pick(1000, 1060);
    else if (name == "fit_area_min")      value = pick(20, 60);
    else if (name == "fit_inlier_threshold") value = pick(12, 24);
    else if (name == "fit_pairs_min")     value = pick(6, 12);
    else if (name == "fit_inliers_min")   value = pick(5, 9);
    else if (name == "seg_distance")      value = pick(0, 5);
    else if (name == "seg_threshold")     value = pick(12, 30);
    else if (name == "median_window")     value = pick(2, 9);
    else if (name == "median_votes")      value = pick(2, 12);
    else if (name == "dilate_window")     value = pick(2, 13);
    else if (name == "seg_box_min")       value = pick(4, 14);
    Request request;
    request.purpose = "random write of " + name;
    request.operations.push_back(write_op(std::to_string(channel) + "." + name, value));
    results_.note("channel %d: %s = %u at %.3f us", channel, name.c_str(), value, now_ / 1e6);
    send_request(request);
}

// reset <domain> <channel> <frame> <row> <parity> <hold us>
// The case is created at the camera position and moved on by poll_resets.
void Bench::start_reset(const scn::Line &line)
{
    const auto &w = line.words;
    static const std::map<std::string, std::pair<int, int>> bits = {
        {"cam0", {0, 0}}, {"cam1", {1, 1}}, {"pix", {2, 2}}, {"fit", {3, 3}},
        {"eth_rx", {4, 4}}, {"vid", {5, 5}}, {"sys", {8, 6}}};
    static const std::map<std::string, int> watch = {{"sys", 0}, {"pix", 1}, {"fit", 2}, {"vid", 3},
                                                     {"eth_rx", 4}, {"cam0", 5}, {"cam1", 6}};
    if (w.size() != 7 || !bits.count(w[1])) {
        results_.fail("%s:%d: reset <domain> <channel> <frame> <row> <parity> <hold us>", scenario_.path.c_str(),
                      line.number);
        return;
    }
    ResetCase rc;
    rc.domain  = w[1];
    rc.bit     = bits.at(w[1]).first;
    rc.raw     = bits.at(w[1]).second;
    rc.watch   = watch.at(w[1]);
    rc.channel = rc.domain == "cam1" ? 1 : 0;
    rc.parity  = std::atoi(w[5].c_str()) & 1;
    rc.hold    = (uint64_t)(std::atof(w[6].c_str()) * US);
    rc.created = now_;
    reset_cases_.push_back(rc);
}

uint32_t Bench::toggles_now() const
{
    return (uint32_t)(dut_->toggle_config & 1) | (uint32_t)(dut_->toggle_geometry & 3) << 1
         | (uint32_t)(dut_->toggle_handover & 1) << 3 | (uint32_t)(dut_->toggle_video & 1) << 4
         | (uint32_t)(dut_->toggle_eth_rx & 1) << 5;
}

int Bench::reset_toggle(const ResetCase &rc, uint32_t toggles) const
{
    if (rc.domain == "cam0" || rc.domain == "cam1")
        return (toggles >> (1 + rc.channel)) & 1;
    if (rc.domain == "fit")
        return (toggles >> 3) & 1;
    if (rc.domain == "vid")
        return (toggles >> 4) & 1;
    if (rc.domain == "eth_rx")
        return (toggles >> 5) & 1;
    return toggles & 1;
}

// The write that is still crossing into the domain when its reset arrives.
Operation Bench::reset_access(const ResetCase &rc)
{
    if (rc.domain == "cam0" || rc.domain == "cam1")
        return write_op(std::to_string(rc.channel) + ".cam_width", (uint32_t)variant_.width);
    if (rc.domain == "eth_rx" || rc.domain == "vid")
        return write_op("scratch", 0x5A000000u | (uint32_t)reset_cases_.size());
    return write_op("0.seg_threshold", 18u + (uint32_t)(reset_cases_.size() & 1));
}

void Bench::poll_resets()
{
    for (size_t index = 0; index < reset_cases_.size(); index++) {
        ResetCase &rc = reset_cases_[index];
        switch (rc.state) {
        case 0: {
            // Writes into pix, sys and camera domains move their toggle once
            // before the reset, so the toggle is brought to the other parity
            // first. Frame-driven toggles are waited for.
            bool moved_by_write = rc.domain == "pix" || rc.domain == "sys" || rc.domain == "cam0"
                               || rc.domain == "cam1";
            int  toggle = reset_toggle(rc, toggles_now());
            if (moved_by_write) {
                if (!host_idle())
                    break;
                if (rc.settle == 0) {
                    rc.settle = now_ + 2 * US;
                    break;
                }
                if (now_ < rc.settle)
                    break;
                if ((toggle ^ 1) != rc.parity && rc.alignments < 4) {
                    Request align;
                    align.purpose = "parity alignment before the " + rc.domain + " reset";
                    align.operations.push_back(reset_access(rc));
                    send_request(align);
                    rc.alignments++;
                    rc.settle = 0;
                    break;
                }
            } else if (rc.domain == "eth_rx") {
                if (!host_idle())
                    break;
                // Frames of odd length move the receive FIFO pointer parity.
                if (toggle != rc.parity && rc.observed_parity != -2) {
                    net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT};
                    net::Endpoint other{0x020000000099ull, 0xC0A80A63u, 7};
                    std::vector<uint8_t> frame = net::udp_frame(from, other, ip_identification_++, {0x11111111u});
                    frame.insert(frame.end() - 4, 0x00);
                    uint32_t fcs = net::crc32(frame.data() + 8, frame.size() - 12);
                    for (int i = 0; i < 4; i++)
                        frame[frame.size() - 4 + i] = (uint8_t)(fcs >> (8 * i));
                    rx_frames_.push_back(frame);
                    rc.observed_parity = -2;
                    break;
                }
                if (!rx_frames_.empty() || rx_active_)
                    break;
            } else if (toggle != rc.parity && now_ < rc.created + 3 * frame_period_ps()) {
                break;
            }
            rc.observed_parity = -1;

            Request request;
            request.purpose = "reset " + rc.domain;
            Operation access = reset_access(rc);
            request.operations.push_back(access);
            request.operations.push_back(write_op("domain_reset", rc.bit == 8 ? 0x100u : (1u << rc.bit)));
            if (rc.domain == "eth_rx")
                request.operations.push_back(write_op("domain_reset", 0));
            if (rc.domain == "sys") {
                request.may_be_lost = true;
                if (access.core)
                    rc.lost_writes.push_back(access);
            }
            rc.frame_errors = dut_->rx_frame_errors;
            rc.overruns     = dut_->rx_overruns;
            rc.bad_requests = dut_->rx_bad_requests;
            send_request(request);
            if (rc.domain == "eth_rx") {
                // a request right behind, still arriving when the reset hits
                std::vector<uint32_t> payload = {MAGIC << 16 | 0x10u << 8 | 0x01u, 0xEE010001u, 1u << 24 | 0x0034u,
                                                 0x0BAD0BADu};
                side_requests_[0xEE01] = false;
                net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT}, to = detector_;
                rx_frames_.push_back(net::udp_frame(from, to, ip_identification_++, payload));
            }
            rc.state = 1;
            break;
        }
        case 1:
            // A write that did not reset the domain is a failure. The
            // request is sent again, up to eight times, so the rest of the
            // scenario still meets the reset.
            if (rc.asserted == 0 && host_idle()) {
                if (rc.sent_at == 0)
                    rc.sent_at = now_;
                if (now_ < rc.sent_at + 20 * US)
                    break;
                results_.fail("reset %s: the domain_reset write of attempt %d at %.3f us did not assert the reset",
                              rc.domain.c_str(), rc.attempts + 1, rc.sent_at / 1e6);
                rc.attempts++;
                rc.sent_at = 0;
                if (rc.attempts >= 8) {
                    rc.state = 6;
                    break;
                }
                Request again;
                again.purpose = "reset " + rc.domain + " again";
                again.operations.push_back(reset_access(rc));
                again.operations.push_back(write_op("domain_reset", rc.bit == 8 ? 0x100u : (1u << rc.bit)));
                again.may_be_lost = rc.domain == "sys";
                // Each retry starts its frame one receive clock later in the
                // board clock period than the last, so the write meets every
                // phase of the board clock.
                const uint64_t board = (uint64_t)board_clock_.period_ps();
                again.earliest = (now_ / board + 1) * board
                               + (uint64_t)(rc.attempts % 5) * (uint64_t)eth_clock_.period_ps();
                send_request(again);
            }
            break;
        case 2:
            if (rc.domain == "sys" || rc.domain == "eth_rx")
                break;
            if (now_ >= rc.asserted + rc.hold && host_idle()) {
                Request release;
                release.purpose = "release of the " + rc.domain + " reset";
                release.operations.push_back(write_op("domain_reset", 0));
                release.operations.push_back(reset_access(rc));
                send_request(release);
                rc.state = 3;
            }
            break;
        default:
            break;
        }
    }
}

// Called from the reset watch on every raw or synchronized reset edge.
void Bench::reset_edges(uint8_t raw, uint8_t raw_last)
{
    for (ResetCase &rc : reset_cases_) {
        bool rose = ((raw >> rc.raw) & 1) && !((raw_last >> rc.raw) & 1);
        bool fell = !((raw >> rc.raw) & 1) && ((raw_last >> rc.raw) & 1);
        if (rose && (rc.state == 1 || rc.state == 0)) {
            rc.asserted        = now_;
            rc.observed_parity = reset_toggle(rc, toggles_before_);
            rc.state           = 2;
            if (rc.domain == "sys") {
                // The reply is lost with the system domain, and the writes of
                // the request were made before the reset took effect.
                if (outstanding_ && current_.may_be_lost) {
                    outstanding_ = false;
                    results_.note("reply to '%s' lost in the system reset, as specified", current_.purpose.c_str());
                }
                for (const Operation &op : rc.lost_writes) {
                    generation_[op.channel]++;
                    WriteEntry entry;
                    entry.register_epoch = register_epoch_;
                    entry.generation     = generation_[op.channel];
                    entry.name           = op.name;
                    entry.value          = op.value;
                    writes_[op.channel].push_back(entry);
                }
            }
            if (rc.domain == "sys" || rc.domain == "eth_rx")
                rx_hold_for_reset_ = true;
            if (rc.domain == "eth_rx") {
                // This request waits for the end of the reset and starts in
                // the first receive clock after it.
                std::vector<uint32_t> payload = {MAGIC << 16 | 0x10u << 8 | 0x01u, 0xEE020001u,
                                                 0u << 24 | 0x0034u, 0u};
                side_requests_[0xEE02] = true;
                net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT}, to = detector_;
                rx_frames_.push_back(net::udp_frame(from, to, ip_identification_++, payload));
            }
            if (rc.domain == "sys") {
                Request access;
                access.purpose = "first access after the system reset";
                Operation id = read_op("id");
                id.check_read  = true;
                id.expect_read = 0x4E4D5444u;
                access.operations.push_back(id);
                Operation scratch = read_op("scratch");
                scratch.check_read = true;
                access.operations.push_back(scratch);
                Operation generation = read_op("0.config_generation");
                generation.check_read = true;
                access.operations.push_back(generation);
                access.operations.push_back(write_op("host_mac_high", (uint32_t)(HOST_MAC >> 32)));
                access.operations.push_back(write_op("host_mac_low", (uint32_t)HOST_MAC));
                for (const Operation &op : configuration_)
                    access.operations.push_back(op);
                requests_.push_front(access);

                // The core registers of the scenario are written again after
                // the access, as new generations of the new register epoch.
                std::vector<Operation> core;
                for (const Operation &op : start_registers_)
                    if (op.core)
                        core.push_back(op);
                for (size_t i = 0; i < core.size(); i += 16) {
                    Request again;
                    again.purpose = "core registers after the system reset";
                    again.operations.assign(core.begin() + (long)i,
                                            core.begin() + (long)std::min(core.size(), i + 16));
                    requests_.insert(requests_.begin() + 1, again);
                }
            }
        }
        if (fell && rc.state >= 2 && rc.state <= 3) {
            rc.released = now_;
            rc.state    = 4;
        }
    }
}

void Bench::reset_synced_end(int watch_index)
{
    for (ResetCase &rc : reset_cases_)
        if (rc.state == 4 && rc.watch == watch_index) {
            rc.synced_end   = now_;
            rc.state        = 5;
            rc.toggle_at_end = dut_->toggle_handover;
            if (rc.domain == "sys" || rc.domain == "eth_rx")
                rc.first_access = now_ + (uint64_t)(eth_clock_.period_ps());
        }
}

// ===========================================================================
// Model comparison
// ===========================================================================

int Bench::register_epoch_of(int epoch) const
{
    return epoch < (int)epoch_register_epoch_.size() ? epoch_register_epoch_[epoch] : register_epoch_;
}

bool Bench::expected_registers(int channel, int register_epoch, unsigned generation, mtd_registers &regs)
{
    mtd_registers_default(&regs);
    for (const WriteEntry &e : writes_[channel]) {
        if (e.register_epoch != register_epoch)
            continue;
        if (e.generation > generation)
            break;
        char value[32];
        std::snprintf(value, sizeof value, "%u", e.value);
        const char *why = mtd_registers_set(&regs, e.name.c_str(), value);
        if (why) {
            results_.fail("model refuses %s = %s: %s", e.name.c_str(), value, why);
            return false;
        }
    }
    return true;
}

bool parse_model_trace(const std::string &path, std::map<unsigned, Records> &records, Results &results)
{
    std::ifstream file(path);
    if (!file) {
        results.fail("model trace %s missing", path.c_str());
        return false;
    }
    std::string line;
    while (std::getline(file, line)) {
        std::istringstream words(line);
        std::string        kind, extra;
        unsigned           ch, tag;
        if (!(words >> kind >> ch >> tag)) {
            results.fail("model trace line '%s' not understood", line.c_str());
            return false;
        }
        Records &r  = records[tag];
        bool     ok = true;
        if (kind == "frame") {
            ok          = (bool)(words >> r.good);
            r.has_frame = true;
        } else if (kind == "pair") {
            mtd_pair pair;
            ok = (bool)(words >> pair.tx >> pair.ty >> pair.dx >> pair.dy);
            r.pairs.push_back(pair_word(pair));
        } else if (kind == "fit") {
            FitRecord &f = r.fit;
            ok = (bool)(words >> f.valid >> f.pairs >> f.inliers >> f.best >> f.score >> f.motion.m11 >> f.motion.m12
                        >> f.motion.m21 >> f.motion.m22 >> f.motion.t1 >> f.motion.t2);
            r.has_fit = true;
        } else if (kind == "map") {
            mtd_affine &a = r.near_map, &b = r.far_map;
            ok = (bool)(words >> r.distance >> a.m11 >> a.m12 >> a.m21 >> a.m22 >> a.t1 >> a.t2 >> b.m11 >> b.m12
                        >> b.m21 >> b.m22 >> b.t1 >> b.t2);
            r.has_map = true;
        } else if (kind == "list") {
            ListRecord &l = r.list;
            ok = (bool)(words >> l.flags >> l.distance >> l.count >> l.total);
            r.has_list = true;
        } else if (kind == "box") {
            mtd_box box;
            ok = (bool)(words >> box.x0 >> box.y0 >> box.x1 >> box.y1);
            r.list.boxes.push_back(box);
        } else {
            ok = false;
        }
        if (!ok || (words >> extra)) {
            results.fail("model trace line '%s' not understood", line.c_str());
            return false;
        }
    }
    return true;
}

// Runs the model over one stretch of a channel's frames in which its state
// carries on. Frames before first_tag are given as bad frames so the model
// counts tags as the design does. setup_tag, when not ~0u, is a good frame
// whose own records are not compared, because the design met it before the
// stretch began; it only rebuilds the templates.
void Bench::run_model_segment(int channel, int epoch, unsigned setup_tag, const std::vector<unsigned> &tags)
{
    unsigned first_tag = setup_tag != ~0u ? setup_tag : tags.front();
    char     suffix[64];
    std::snprintf(suffix, sizeof suffix, "_c%d_e%d_t%u", channel, epoch, first_tag);
    std::string list_path  = options_.work + "/" + scenario_.name + suffix + ".lst";
    std::string trace_path = options_.work + "/" + scenario_.name + suffix + ".trace";
    std::string dut_path   = options_.work + "/" + scenario_.name + suffix + ".dut";
    std::ofstream list(list_path);
    std::ofstream dut_trace(dut_path);
    dut_trace << "# design records in the model's trace format, written by tb_top\n";

    int      register_epoch = register_epoch_of(epoch);
    unsigned model_generation = 0;
    bool     registers_started = false;
    unsigned unwrapped = 0;

    list << "# written by tb_top for scenario " << scenario_.name << "\n";
    unsigned start = setup_tag != ~0u ? setup_tag : first_tag;
    for (unsigned t = 0; t < start; t++)
        list << "frame " << channel << " none 0\n";

    // Every tag from the start on is given, because the design spends a tag
    // on each frame start, whole or not.
    std::vector<unsigned> all;
    for (unsigned t = start; t <= tags.back(); t++)
        all.push_back(t);

    // A tag that would name the slot of the newest good frame is skipped
    // by the design and by the model alike, so it is not given.
    bool     guard_valid = false;
    unsigned guard_tag   = 0;
    for (unsigned tag : all) {
        DutFrame *f = find_frame(channel, epoch, tag);
        if (!f && guard_valid && (tag & 15u) == (guard_tag & 15u))
            continue;
        if (!f || !f->ended) {
            list << "frame " << channel << " none 0\n";
            continue;
        }
        if (f->good && f->camera >= 0) {
            guard_valid = true;
            guard_tag   = tag;
            // registers up to the generation the frame took
            int generation = f->generation >= 0 ? f->generation
                           : f->datagrams ? f->detection.generation : -1;
            // A frame whose processing a reset cut before its bank handover
            // has no records to compare, and it ends its stretch.
            if (generation < 0 && excused(*f)) {
                list << "frame " << channel << " none 0\n";
                continue;
            }
            if (generation < 0) {
                results_.fail("channel %d tag %u: no configuration generation seen", channel, tag);
                generation = (int)(unwrapped & 0xFF);
            }
            unsigned target = (unwrapped & ~0xFFu) | (unsigned)generation;
            if (target < unwrapped)
                target += 0x100;
            unwrapped = target;
            for (const WriteEntry &e : writes_[channel]) {
                if (e.register_epoch != register_epoch)
                    continue;
                if ((registers_started && e.generation <= model_generation) || e.generation > target)
                    continue;
                list << "reg " << channel << " " << e.name << " " << e.value << "\n";
            }
            registers_started = true;
            model_generation  = target;
            const Picture &picture = pictures_[channel][camera_[channel]->sent()[f->camera].image];
            list << "frame " << channel << " " << picture.path << " 1\n";
        } else {
            list << "frame " << channel << " none 0\n";
        }
    }
    list.close();

    std::string command = "'" + options_.model + "' -v " + std::string(1, name_) + " -l '" + list_path + "' -o '"
                        + trace_path + "' 2> '" + trace_path + ".log'";
    if (std::system(command.c_str()) != 0) {
        results_.fail("model run failed: %s (see %s.log)", command.c_str(), trace_path.c_str());
        return;
    }
    std::map<unsigned, Records> model;
    if (!parse_model_trace(trace_path, model, results_))
        return;

    // compare, tag by tag
    bool reported = false;
    auto first_difference = [&](unsigned tag, const std::string &what, const std::string &expected,
                                const std::string &actual) {
        results_.fail("%s channel %d tag %u: %s differs, model %s, design %s", scenario_.name.c_str(), channel, tag,
                      what.c_str(), expected.c_str(), actual.c_str());
        if (!reported) {
            reported = true;
            results_.note("first differing record of channel %d: tag %u %s (list %s, trace %s, design %s)", channel,
                          tag, what.c_str(), list_path.c_str(), trace_path.c_str(), dut_path.c_str());
        }
    };

    for (unsigned tag : tags) {
        DutFrame *f = find_frame(channel, epoch, tag);
        auto      m = model.find(tag);
        if (!f || m == model.end()) {
            results_.fail("channel %d tag %u: no model records", channel, tag);
            continue;
        }
        const Records &r = m->second;
        if (f->good && f->camera >= 0 && f->generation < 0 && !f->datagrams && excused(*f))
            continue;
        dut_trace << "frame " << channel << " " << tag << " " << (f->good ? 1 : 0) << "\n";
        results_.check(r.has_frame && r.good == (f->good && f->camera >= 0 ? 1 : 0),
                       "channel %d tag %u: frame record", channel, tag);
        if (!f->good || f->camera < 0) {
            results_.check(f->fits == 0 || f->fits >= 1000, "channel %d tag %u: fit result for a bad frame", channel,
                           tag);
            results_.check(f->datagrams == 0, "channel %d tag %u: detection datagram for a bad frame", channel, tag);
            continue;
        }

        // in flight across a reset: records may be missing, but present ones must match
        bool excused = this->excused(*f);

        // pairs, fit and motion record, probed in the RTL runs only
        if (!NETLIST) {
            for (uint32_t p : f->pairs) {
                mtd_pair pair = pair_from_word(p);
                dut_trace << "pair " << channel << " " << tag << " " << pair.tx << " " << pair.ty << " " << pair.dx
                          << " " << pair.dy << "\n";
            }
            if (!f->handed) {
                if (!excused)
                    results_.fail("channel %d tag %u: good frame never handed to the fitter", channel, tag);
            } else if (f->pairs != r.pairs) {
                size_t common = std::min(f->pairs.size(), r.pairs.size()), k = 0;
                while (k < common && f->pairs[k] == r.pairs[k])
                    k++;
                first_difference(tag, "pair " + std::to_string(k),
                                 k < r.pairs.size() ? pair_text(r.pairs[k]) : "(none, " + std::to_string(r.pairs.size())
                                                                                 + " pairs)",
                                 k < f->pairs.size() ? pair_text(f->pairs[k])
                                                     : "(none, " + std::to_string(f->pairs.size()) + " pairs)");
            } else {
                results_.pass();
            }

            // fit
            if (f->fits == 0) {
                if (!excused)
                    results_.fail("channel %d tag %u: no fit result", channel, tag);
            } else if (f->fits != 1) {
                results_.fail("channel %d tag %u: %d fit results", channel, tag, f->fits);
            } else {
                dut_trace << "fit " << channel << " " << tag << " " << f->fit.valid << " " << f->fit.pairs << " "
                          << f->fit.inliers << " " << f->fit.best << " " << f->fit.score << " "
                          << affine_text(f->fit.motion) << "\n";
                const FitRecord &e = r.fit, &a = f->fit;
                bool same = r.has_fit && e.valid == a.valid && e.pairs == a.pairs && e.inliers == a.inliers
                         && e.best == a.best && e.score == a.score && affine_equal(e.motion, a.motion);
                if (same)
                    results_.pass();
                else
                    first_difference(tag, "fit", r.has_fit ? fit_text(e) : "(none)", fit_text(a));
            }

            // motion record
            if (f->motions == 0) {
                if (!excused)
                    results_.fail("channel %d tag %u: no motion record", channel, tag);
            } else if (f->motions != 1) {
                results_.fail("channel %d tag %u: %d motion records", channel, tag, f->motions);
            } else {
                int model_distance = r.has_list ? r.list.distance : -1;
                if (f->distance != model_distance)
                    first_difference(tag, "k_e", std::to_string(model_distance), std::to_string(f->distance));
                else if (f->distance > 0) {
                    dut_trace << "map " << channel << " " << tag << " " << f->distance << " "
                              << affine_text(f->near_map) << " " << affine_text(f->far_map) << "\n";
                    if (!r.has_map || !affine_equal(r.near_map, f->near_map) || !affine_equal(r.far_map, f->far_map))
                        first_difference(tag, "map",
                                         r.has_map ? affine_text(r.near_map) + " / " + affine_text(r.far_map)
                                                   : "(none)",
                                         affine_text(f->near_map) + " / " + affine_text(f->far_map));
                    else
                        results_.pass();
                } else {
                    results_.check(!r.has_map, "channel %d tag %u: model has a map at k_e 0", channel, tag);
                }
            }
        }

        // detection datagram
        if (f->datagrams == 0) {
            if (!excused)
                results_.fail("channel %d tag %u: no detection datagram", channel, tag);
            continue;
        }
        if (f->datagrams != 1) {
            results_.fail("channel %d tag %u: %d detection datagrams", channel, tag, f->datagrams);
            continue;
        }
        const Detection &d = f->detection;
        ListRecord       list_dut;
        list_dut.flags    = d.flags;
        list_dut.distance = d.distance;
        list_dut.count    = d.count;
        list_dut.total    = d.total;
        list_dut.boxes    = d.boxes;
        dut_trace << "list " << channel << " " << tag << " " << d.flags << " " << d.distance << " " << d.count << " "
                  << d.total << "\n";
        for (const mtd_box &b : d.boxes)
            dut_trace << "box " << channel << " " << tag << " " << b.x0 << " " << b.y0 << " " << b.x1 << " " << b.y1
                      << "\n";
        if (!r.has_list) {
            first_difference(tag, "list", "(none)", list_text(list_dut));
            continue;
        }
        if (r.list.flags != d.flags || r.list.distance != d.distance || r.list.count != d.count
            || r.list.total != d.total) {
            first_difference(tag, "list", list_text(r.list), list_text(list_dut));
            continue;
        }
        bool boxes_same = true;
        for (int j = 0; j < d.count && boxes_same; j++) {
            const mtd_box &e = r.list.boxes[j], &a = d.boxes[j];
            if (e.x0 != a.x0 || e.y0 != a.y0 || e.x1 != a.x1 || e.y1 != a.y1) {
                first_difference(tag, "box " + std::to_string(j), box_text(e), box_text(a));
                boxes_same = false;
            }
        }
        if (boxes_same)
            results_.pass();

        // datagram fields against the fit
        const FitRecord &e = r.fit;
        mtd_affine zero{};
        mtd_affine expected_motion = e.valid ? e.motion : zero;
        bool fields = d.pairs == e.pairs && d.inliers == e.inliers
                   && affine_equal(expected_motion, d.motion) && ((d.flags & 1) == e.valid);
        results_.check(fields, "channel %d tag %u: datagram N %d inliers %d motion %s, model N %d inliers %d motion %s",
                       channel, tag, d.pairs, d.inliers, affine_text(d.motion).c_str(), e.pairs, e.inliers,
                       affine_text(expected_motion).c_str());
        if (f->generation >= 0)
            results_.check(d.generation == f->generation,
                           "channel %d tag %u: datagram generation %d, matcher snapshot %d", channel, tag,
                           d.generation, f->generation);
    }

    // configuration snapshots against the writes
    for (unsigned tag : all) {
        DutFrame *f = find_frame(channel, epoch, tag);
        if (!f || !f->handed || f->generation < 0)
            continue;
        unsigned target = (unsigned)f->generation;
        unsigned best   = 0;
        for (const WriteEntry &e : writes_[channel])
            if (e.register_epoch == register_epoch && (e.generation & 0xFF) == target)
                best = e.generation;
        mtd_registers regs;
        if (!expected_registers(channel, register_epoch, best, regs))
            continue;
        Bits expected = pack_config(layout_, regs, target);
        int  width    = layout_.width("CFG_WIDTH");
        bool same     = true;
        for (int bit = 0; bit < width; bit++)
            if (get_bit(expected.data(), bit) != get_bit(f->config.data(), bit))
                same = false;
        results_.check(same, "channel %d tag %u: configuration snapshot %s, expected %s for generation %u", channel,
                       tag, hex(f->config, width).c_str(), hex(expected, width).c_str(), target);
    }
}

bool Bench::excused(const DutFrame &f) const
{
    uint64_t horizon = f.datagrams ? f.detection.end : f.eof_time + (uint64_t)(2 * frame_period_ps());
    for (const Window &w : reset_windows_)
        if ((w.domain == 0 || w.domain == 1 || w.domain == 2) && f.sof_time <= w.end && horizon >= w.start)
            return true;
    return false;
}

void Bench::compare_with_model()
{
    for (int ch = 0; ch < channels_; ch++) {
        if (idle_[ch])
            continue;
        for (int epoch = 0; epoch <= epoch_; epoch++) {
            std::vector<unsigned> tags;
            for (auto &entry : frames_dut_) {
                const DutFrame &f = entry.second;
                if (f.channel == ch && f.epoch == epoch && f.ended)
                    tags.push_back(f.tag);
            }
            if (tags.empty())
                continue;
            std::sort(tags.begin(), tags.end());

            // A fit-domain reset alone restarts the chain but not the tags.
            // The frames that start after it form a new stretch, which
            // starts from the frame before them, because the matcher kept
            // that frame's templates. A frame in flight across the reset
            // stays with the stretch before and may miss its records.
            uint64_t epoch_end = epoch + 1 < (int)epoch_start_.size() ? epoch_start_[epoch + 1] : UINT64_MAX;
            std::vector<uint64_t> splits;
            for (const Window &w : reset_windows_) {
                if (w.domain != 2 || w.start < epoch_start_[epoch] || w.start >= epoch_end)
                    continue;
                bool with_pix = std::any_of(reset_windows_.begin(), reset_windows_.end(), [&](const Window &v) {
                    return (v.domain == 1 || v.domain == 0) && v.start <= w.end && v.end >= w.start;
                });
                // The pair buffer takes the frames whose sof it sees after
                // its pixel side leaves reset, so the new chain starts there.
                uint64_t release = w.end;
                for (const auto &p : pair_reset_windows_)
                    if (p.first <= w.end && p.second >= w.start)
                        release = p.second;
                if (!with_pix)
                    splits.push_back(release);
            }
            std::sort(splits.begin(), splits.end());

            std::vector<unsigned> stretch;
            unsigned              setup = ~0u;
            size_t                next_split = 0;
            for (unsigned tag : tags) {
                const DutFrame &f = frames_dut_[FrameKey(ch, epoch, tag)];
                if (next_split < splits.size() && f.sof_time > splits[next_split]) {
                    if (!stretch.empty())
                        run_model_segment(ch, epoch, setup, stretch);
                    setup = tag > 0 && std::binary_search(tags.begin(), tags.end(), tag - 1) ? tag - 1 : ~0u;
                    stretch.clear();
                    while (next_split < splits.size() && f.sof_time > splits[next_split])
                        next_split++;
                }
                stretch.push_back(tag);
            }
            if (!stretch.empty())
                run_model_segment(ch, epoch, setup, stretch);
        }
    }
}

// ===========================================================================
// Scenario checks after the run
// ===========================================================================

// Every port whose reset ended in the window, with what it was offered and
// took in its first clock. A crossing side and the ports beside it take no
// transfer in the first clock after their reset ends, because their full,
// empty and open flags are registers that the reset sets.
void Bench::first_clock_report(const std::string &what, uint64_t from, uint64_t to)
{
    int released = 0, offered = 0;
    for (const stats::PortFirst &f : stats::store().firsts) {
        if (f.time <= from || f.time > to)
            continue;
        const stats::Port &port = stats::store().ports.at((size_t)f.port);
        std::string name = port.name;
        size_t dut = name.find("tb_top.dut.");
        if (dut != std::string::npos)
            name = name.substr(dut + 11);
        released++;
        offered += f.offered;
        results_.note("%s: first clock of %s at %.3f us, offered %d, taken %d", what.c_str(), name.c_str(),
                      f.time / 1e6, f.offered, f.taken);
        if (port.kind == 0)
            results_.check(!f.taken, "%s: %s took a transfer in its first clock after the reset", what.c_str(),
                           name.c_str());
    }
    results_.check(released > 0, "%s: no port reported the end of its reset", what.c_str());
    results_.note("%s: %d ports left reset, %d of them offered an access in their first clock", what.c_str(),
                  released, offered);
}

void Bench::finish_checks()
{
    const double frame_ps = timing_[0].frame_clocks() / CAMERA_HZ * 1e12;

    for (const std::string &e : stream_errors_)
        results_.fail("stream: %s", e.c_str());

    // every whole camera frame is kept, unless a fault or reset excuses it
    for (int ch = 0; ch < channels_; ch++) {
        if (idle_[ch])
            continue;
        std::set<int> matched;
        for (auto &entry : frames_dut_)
            if (entry.second.channel == ch && entry.second.camera >= 0)
                matched.insert(entry.second.camera);
        const auto &sent = camera_[ch]->sent();
        int kept = 0, whole = 0;
        for (const cam::SentFrame &s : sent) {
            if (!s.whole)
                continue;
            whole++;
            bool excused = false;
            for (const Window &w : reset_windows_)
                if ((w.domain == 0 || w.domain == 1 || w.domain == 5 + ch) && s.vsync_time <= w.end + 50 * US
                    && s.end_time + 2 * frame_ps >= w.start)
                    excused = true;
            for (const GeometryStep &g : geometry_steps_)
                if (g.channel == ch && (g.width != variant_.width || g.height != variant_.height))
                    excused = true;
            if (s.end_time + (uint64_t)frame_ps > now_ || fast_frames_.count({ch, s.index})
                || settling_frames_.count({ch, s.index}))
                excused = true;
            if (matched.count(s.index)) {
                kept++;
            } else if (!excused) {
                results_.fail("channel %d: whole camera frame %d (VSYNC at %.3f us) was not kept", ch, s.index,
                              s.vsync_time / 1e6);
            }
        }
        results_.check(kept > 0, "channel %d: no frame was kept", ch);
        results_.note("channel %d: %d whole camera frames, %d kept as good frames", ch, whole, kept);
    }

    // latency from the last pixel at the pins to the last bit of the datagram
    double worst = 0, sum = 0;
    int    count = 0;
    for (auto &entry : frames_dut_) {
        const DutFrame &f = entry.second;
        if (f.camera < 0 || f.datagrams != 1)
            continue;
        const cam::SentFrame &s = camera_[f.channel]->sent()[f.camera];
        double latency = (double)(f.detection.end - s.last_pixel) / 1e9;
        worst = std::max(worst, latency);
        sum += latency;
        count++;
        if (latency > LATENCY_LIMIT_MS)
            results_.fail("channel %d tag %u: latency %.3f ms above %d ms", f.channel, f.tag, latency,
                          LATENCY_LIMIT_MS);
    }
    if (count)
        results_.note("latency from last pixel to last datagram bit: mean %.3f ms, worst %.3f ms over %d frames",
                      sum / count, worst, count);
    if (statistics_)
        statistics();

    // The datagram time is the frame's end on the design's microsecond
    // count, which the status datagram before it ties to simulated time.
    // That status datagram may wait for one detection datagram, about 5 us,
    // before it leaves, so 8 us are allowed.
    int times_checked = 0;
    for (auto &entry : frames_dut_) {
        const DutFrame &f = entry.second;
        if (f.datagrams != 1 || !f.ended)
            continue;
        const Status *clock = nullptr;
        for (const Status &st : statuses_)
            if (st.start < f.eof_time)
                clock = &st;
        bool reset_between = clock && std::any_of(reset_windows_.begin(), reset_windows_.end(), [&](const Window &w) {
            return w.domain == 0 && w.start >= clock->start && w.start <= f.detection.start;
        });
        if (!clock || reset_between)
            continue;
        double offset   = clock->start / 1e6 - clock->time;
        double expected = f.eof_time / 1e6 - offset;
        times_checked++;
        results_.check(std::fabs((double)f.detection.time - expected) <= 8.0,
                       "channel %d tag %u: datagram time %u us, frame ended at %.1f us of the design's count",
                       f.channel, f.tag, f.detection.time, expected);
    }
    results_.note("%d datagram times checked against the frame ends", times_checked);

    // back-pressure on the segmenter reads
    for (int ch = 0; ch < channels_; ch++) {
        if (idle_[ch])
            continue;
        results_.note("channel %d: segmenter read requests stalled %ld of %ld clocks", ch, stall_cycles_[ch],
                      request_cycles_[ch]);
        if (expect_backpressure_)
            results_.check(stall_cycles_[ch] > 0, "channel %d: the SDRAM never held back a segmenter read", ch);
    }

    // status datagrams
    if (!statuses_.empty()) {
        results_.note("%zu status datagrams, %d detection datagrams, %d register replies, %d video frames, %d lines",
                      statuses_.size(), detections_, replies_, vid_frames_, vid_lines_total_);
    }
    for (size_t i = 1; i < statuses_.size(); i++) {
        const Status &a = statuses_[i - 1], &b = statuses_[i];
        if (b.reason != 0 || a.reason != 0 || status_period_us_ == 0)
            continue;
        bool reset_between = std::any_of(reset_windows_.begin(), reset_windows_.end(), [&](const Window &w) {
            return w.domain == 0 && w.start <= b.end && w.end >= a.start;
        });
        // A shorter period takes effect at once, so the pair around a
        // change of the period is not measured.
        bool changed_between = std::any_of(period_changes_.begin(), period_changes_.end(), [&](uint64_t t) {
            return t + 10 * US >= a.start && t <= b.end + 10 * US;
        });
        if (reset_between || changed_between)
            continue;
        int64_t gap = (int64_t)b.time - (int64_t)a.time;
        results_.check(std::llabs(gap - (int64_t)status_period_us_) <= 2 || b.time - a.time > status_period_us_,
                       "status datagrams %d and %d are %lld us apart, period %u", a.sequence, b.sequence,
                       (long long)gap, status_period_us_);
    }

    // The status datagrams name the first frame of each configuration
    // generation, which must agree with the generation the frames took.
    int generation_reports = 0;
    for (const Status &st : statuses_)
        for (int ch = 0; ch < channels_; ch++) {
            const ChannelStatus &cs = st.channel[ch];
            if (idle_[ch] || (cs.generation == 0 && cs.first_tag == 0))
                continue;
            int epoch = 0;
            for (size_t e = 0; e < epoch_start_.size(); e++)
                if (st.start >= epoch_start_[e])
                    epoch = (int)e;
            const DutFrame *f = find_frame(ch, epoch, (unsigned)cs.first_tag);
            if (!f || f->generation < 0)
                continue;
            const DutFrame *before = cs.first_tag > 0 ? find_frame(ch, epoch, (unsigned)cs.first_tag - 1) : nullptr;
            generation_reports++;
            results_.check(f->generation == cs.generation
                               && (!before || before->generation < 0 || before->generation != cs.generation),
                           "status %d: channel %d generation %d first used at tag %d, but that frame took %d and "
                           "the one before %d",
                           st.sequence, ch, cs.generation, cs.first_tag, f->generation,
                           before ? before->generation : -1);
        }
    results_.note("%d generation reports of the status datagrams checked against the frames", generation_reports);

    // fault checks
    for (const FaultCheck &fc : fault_checks_) {
        const Status *flagged = nullptr;
        for (const Status &s : statuses_)
            if (s.end > fc.start && s.channel[fc.channel].lost) {
                flagged = &s;
                break;
            }
        if (!flagged) {
            results_.fail("channel %d: %s at %.3f us never flagged in a status datagram", fc.channel,
                          cam::fault_name(fc.spec.kind), fc.start / 1e6);
            continue;
        }
        double delay = (double)(flagged->end - fc.start);

        // phase of the fault against the periodic status datagrams
        const Status *periodic = nullptr;
        for (const Status &st : statuses_)
            if (st.reason == 0 && st.end <= fc.start)
                periodic = &st;
        if (periodic && status_period_us_)
            results_.note("channel %d: %s %.0f%% of a status period after the last periodic datagram", fc.channel,
                          cam::fault_name(fc.spec.kind),
                          100.0 * (double)(fc.start - periodic->end) / (status_period_us_ * 1e6));

        // After a stop the first whole frame refills the templates, the
        // second has a fit at k_e 0, and nothing is segmented before the
        // third. No frame between the stop and the first whole frame may
        // have a list.
        if (fc.spec.kind == cam::Fault::clock_stop || fc.spec.kind == cam::Fault::sync_stop) {
            const auto &sent = camera_[fc.channel]->sent();
            int first = -1, second = -1;
            for (const cam::SentFrame &f : sent)
                if (f.whole && f.vsync_time > fc.start) {
                    if (first < 0)
                        first = f.index;
                    else if (second < 0)
                        second = f.index;
                }
            for (auto &entry : frames_dut_) {
                const DutFrame &f = entry.second;
                if (f.channel != fc.channel || f.datagrams == 0 || f.sof_time < fc.start)
                    continue;
                if (f.camera < 0 || (first >= 0 && f.camera < first)) {
                    results_.fail("channel %d: list for tag %u after the %s and before the first whole frame",
                                  fc.channel, f.tag, cam::fault_name(fc.spec.kind));
                } else if (f.camera == first) {
                    results_.check((f.detection.flags & 3) == 0 && f.detection.distance == 0,
                                   "channel %d: first whole frame after the %s has flags 0x%02x k_e %d", fc.channel,
                                   cam::fault_name(fc.spec.kind), f.detection.flags, f.detection.distance);
                } else if (f.camera == second) {
                    results_.check((f.detection.flags & 2) == 0 && f.detection.distance == 0,
                                   "channel %d: second whole frame after the %s has flags 0x%02x k_e %d", fc.channel,
                                   cam::fault_name(fc.spec.kind), f.detection.flags, f.detection.distance);
                }
            }
            results_.check(first >= 0, "channel %d: no whole frame after the %s", fc.channel,
                           cam::fault_name(fc.spec.kind));
        }

        // The loss is cleared at the end of the next good frame.
        bool cleared = false;
        for (const Status &st : statuses_)
            if (st.end > flagged->end && !st.channel[fc.channel].lost)
                cleared = true;
        results_.check(cleared, "channel %d: loss after the %s never cleared in a status datagram", fc.channel,
                       cam::fault_name(fc.spec.kind));
        results_.check(delay <= 2 * frame_ps,
                       "channel %d: %s at %.3f us flagged after %.3f us, above two frame periods (%.3f us)",
                       fc.channel, cam::fault_name(fc.spec.kind), fc.start / 1e6, delay / 1e6, 2 * frame_ps / 1e6);
        results_.note("channel %d: %s at %.3f us flagged in status %d (reason %d, causes 0x%02x) after %.3f us",
                      fc.channel, cam::fault_name(fc.spec.kind), fc.start / 1e6, flagged->sequence, flagged->reason,
                      flagged->channel[fc.channel].causes, delay / 1e6);
    }

    // every core register written once in the random write scenarios
    for (const auto &rw : random_writes_)
        results_.check(written_registers_[rw.first].size() == 14 && random_order_[rw.first].empty(),
                       "random writes: channel %d has %zu of 14 core registers written", rw.first,
                       written_registers_[rw.first].size());

    // resets of one domain
    std::map<std::string, std::set<int>> parities;
    for (const ResetCase &rc : reset_cases_) {
        if (rc.state == 6)
            continue;
        if (rc.state < 5) {
            results_.fail("reset of %s created at %.3f us stopped in state %d", rc.domain.c_str(), rc.created / 1e6,
                          rc.state);
            continue;
        }
        parities[rc.domain].insert(rc.observed_parity);
        double access = rc.first_access ? (double)(rc.first_access - rc.synced_end) / 1e3 : -1;
        results_.note("reset %s: parity %d (wanted %d), asserted %.3f us after %d failed writes, released %.3f us, "
                      "domain out of reset %.3f us, first access into it %.1f ns later",
                      rc.domain.c_str(), rc.observed_parity, rc.parity, rc.asserted / 1e6, rc.attempts,
                      rc.released / 1e6, rc.synced_end / 1e6, access);
        results_.check(rc.first_access != 0 || rc.domain == "fit",
                       "reset %s: no access reached the domain after the reset", rc.domain.c_str());
        if (rc.domain == "vid")
            results_.check(rc.first_access != 0 && rc.first_access - rc.synced_end < (uint64_t)(2200 * 1e12 / VIDEO_HZ),
                           "reset vid: video did not restart at the top of a frame (first active line %.3f us "
                           "after the reset)", (double)(rc.first_access - rc.synced_end) / 1e6);

        // first clock of every port whose reset ended with this one
        // A crossing side and the ports beside it take no transfer in the
        // first clock after their reset ends, because their full, empty and
        // open flags are registers that the reset sets.
        if (!NETLIST)
            first_clock_report("reset " + rc.domain, rc.asserted, rc.synced_end + 3 * US);

        // the channel resumes on the next whole frame
        bool chain = rc.domain != "vid" && rc.domain != "eth_rx";
        for (int ch = 0; ch < channels_ && chain; ch++) {
            if (idle_[ch] || ((rc.domain == "cam0" || rc.domain == "cam1") && ch != rc.channel))
                continue;
            const auto &sent = camera_[ch]->sent();
            const cam::SentFrame *next = nullptr;
            for (const cam::SentFrame &f : sent)
                if (f.whole && f.vsync_time > rc.synced_end + 20 * US) {
                    next = &f;
                    break;
                }
            if (!next) {
                results_.fail("reset %s: no whole frame of channel %d after the reset", rc.domain.c_str(), ch);
                continue;
            }
            bool kept = false, fitted = false;
            for (auto &entry : frames_dut_) {
                const DutFrame &f = entry.second;
                if (f.channel != ch)
                    continue;
                if (f.camera == next->index)
                    kept = true;
                if (f.camera > next->index && f.datagrams == 1 && (f.detection.flags & 1)
                    && f.camera <= next->index + 2)
                    fitted = true;
            }
            results_.check(kept, "reset %s: channel %d did not keep the next whole frame %d", rc.domain.c_str(), ch,
                           next->index);
            results_.check(fitted, "reset %s: channel %d has no valid fit within two frames after frame %d",
                           rc.domain.c_str(), ch, next->index);
        }

        // The camera frame in capture when the camera domain reset arrived ends bad.
        if (rc.domain == "cam0" || rc.domain == "cam1") {
            for (const cam::SentFrame &f : camera_[rc.channel]->sent())
                if (f.vsync_time < rc.asserted && f.last_pixel > rc.asserted)
                    for (auto &entry : frames_dut_)
                        results_.check(entry.second.channel != rc.channel || entry.second.camera != f.index,
                                       "reset %s: frame %d, cut by the reset, was kept", rc.domain.c_str(), f.index);
        }

        // the frame that arrived in the first receive clock was taken whole
        if (rc.domain == "eth_rx") {
            int errors = (int)dut_->rx_frame_errors - rc.frame_errors;
            int parsed = ((int)dut_->rx_overruns - rc.overruns) + ((int)dut_->rx_bad_requests - rc.bad_requests);
            results_.check(errors == 0, "reset eth_rx: %d receive frame errors", errors);
            results_.note("reset eth_rx: %d requests refused while busy or bad since the reset", parsed);
        }
    }
    for (auto &entry : parities)
        results_.check(entry.second.count(0) && entry.second.count(1),
                       "reset %s: met only one toggle parity", entry.first.c_str());
    // The pair buffer counts a frame that finds no free bank and a frame
    // that the matcher began before a fit reset and ended after it. Only
    // the second kind may occur, and such a frame reaches no fit. A frame
    // handed over before the reset may lose its fit in the fitter, which
    // the pair buffer does not count, and the count of the pixel side
    // starts again at each fit reset, so it is at most the frames seen.
    for (int ch = 0; ch < channels_ && !NETLIST; ch++) {
        unsigned counted = (dut_->pair_drops >> (16 * ch)) & 0xFFFF, in_flight = 0, stray = 0;
        std::string strays;
        for (auto &entry : frames_dut_) {
            const DutFrame &f = entry.second;
            if (f.channel != ch || !f.ended || f.fits || f.eof_time + 2 * frame_ps > now_)
                continue;
            bool across = false, fitting = false;
            for (const auto &w : pair_reset_windows_) {
                uint64_t frame_end = f.eof_time + 1 * US;
                if (f.sof_time <= w.second && frame_end >= w.first)
                    across = true;
                if (frame_end < w.first && frame_end + 2 * frame_ps >= w.first)
                    fitting = true;
            }
            bool cut_by_pix = std::any_of(reset_windows_.begin(), reset_windows_.end(), [&](const Window &w) {
                return (w.domain == 1 || w.domain == 0) && f.sof_time <= w.end && f.eof_time + 2 * US >= w.start;
            });
            if (cut_by_pix || (fitting && !across))
                continue;
            if (across) {
                in_flight++;
            } else {
                stray++;
                strays += " tag " + std::to_string(f.tag) + " (epoch " + std::to_string(f.epoch) + ", eof at "
                        + std::to_string((long)(f.eof_time / 1000000)) + " us)";
            }
        }
        results_.check(counted <= in_flight && stray == 0,
                       "channel %d: pair buffer counted %u dropped frames; %u frames ended across a fit reset and "
                       "%u others without a fit:%s",
                       ch, counted, in_flight, stray, strays.c_str());
    }

    // geometry changes
    for (size_t i = 0; i < geometry_steps_.size(); i++) {
        const GeometryStep &g = geometry_steps_[i];
        bool nominal = g.width == variant_.width && g.height == variant_.height;
        const auto &sent = camera_[g.channel]->sent();
        auto kept = [&](int index) {
            for (auto &entry : frames_dut_)
                if (entry.second.channel == g.channel && entry.second.camera == index)
                    return true;
            return false;
        };
        // The frame in which the write is made started under the old
        // geometry and is judged by it.
        bool old_nominal = i == 0 || (geometry_steps_[i - 1].width == variant_.width
                                      && geometry_steps_[i - 1].height == variant_.height);
        if (g.frame < (int)sent.size() && sent[g.frame].whole)
            results_.check(kept(g.frame) == old_nominal, "geometry: frame %d, in which %d x %d was written, %s",
                           g.frame, g.width, g.height, old_nominal ? "was not kept" : "was kept");
        int until = i + 1 < geometry_steps_.size() ? geometry_steps_[i + 1].frame : (int)sent.size();
        for (int f = g.frame + 2; f <= until && f < (int)sent.size(); f++)
            if (sent[f].whole && sent[f].end_time + (uint64_t)frame_period_ps() < now_)
                results_.check(kept(f) == nominal, "geometry: frame %d under %d x %d %s", f, g.width, g.height,
                               nominal ? "was not kept" : "was kept");
    }
    if (!geometry_steps_.empty()) {
        int causes = 0;
        for (const Status &st : statuses_)
            causes |= st.channel[geometry_steps_[0].channel].causes;
        results_.note("geometry: loss causes seen 0x%02x", causes);
        results_.check((causes & 0x10) == 0, "geometry: a long line was seen, so a width was taken torn or early");
        results_.check((causes & 0x08) != 0, "geometry: the wrong width never gave a short line");
    }

    // seed cases: the frame with the tag used the seed, and its fit matched
    for (const SeedCase &sc : seed_cases_) {
        bool found = false;
        for (auto &entry : frames_dut_) {
            const DutFrame &f = entry.second;
            if (f.channel != sc.channel || f.tag != sc.tag || f.epoch != 0 || f.config.empty())
                continue;
            uint32_t seed = (uint32_t)get_field(f.config.data(), layout_.field("CFG_FIT_SEED"));
            found = seed == sc.seed && f.fits == 1 && f.fit.valid;
            results_.note("seed case: channel %d tag %u seed 0x%08x, mixed state %s, fit %s", sc.channel, sc.tag, seed,
                          (seed ^ (sc.tag << 16) ^ ((unsigned)sc.channel << 8)) == 0 ? "zero" : "nonzero",
                          f.fits ? (f.fit.valid ? "valid" : "invalid") : "none");
        }
        results_.check(found, "seed case: channel %d tag %u did not run a valid fit with seed 0x%08x", sc.channel,
                       sc.tag, sc.seed);
    }

    // fitted motion at the pan limit, against the generator's truth
    for (int ch = 0; ch < channels_; ch++) {
        if (!check_pan_[ch])
            continue;
        int checked = 0;
        for (auto &entry : frames_dut_) {
            const DutFrame &f = entry.second;
            if (f.channel != ch || f.camera < 0)
                continue;
            const Picture &p = pictures_[ch][camera_[ch]->sent()[f.camera].image];
            const DutFrame *previous = find_frame(ch, f.epoch, f.tag - 1);
            bool pair_in_sequence = previous && previous->camera >= 0
                                 && pictures_[ch][camera_[ch]->sent()[previous->camera].image].sequence == p.sequence
                                 && previous->camera + 1 == f.camera;
            if (!p.truth.valid || !pair_in_sequence)
                continue;
            checked++;
            if (!results_.check(f.fits == 1 && f.fit.valid, "pan: channel %d tag %u (%s frame %d) has no valid fit",
                                ch, f.tag, p.sequence.c_str(), p.index))
                continue;
            double worst = 0;
            const double W2 = variant_.width / 2.0, H2 = variant_.height / 2.0;
            for (int corner = 0; corner < 4; corner++) {
                double X = corner & 1 ? W2 : -W2, Y = corner & 2 ? H2 : -H2;
                const mtd_affine &m = f.fit.motion;
                double gx = X + (m.m11 * X + m.m12 * Y) / 65536.0 + m.t1 / 256.0;
                double gy = Y + (m.m21 * X + m.m22 * Y) / 65536.0 + m.t2 / 256.0;
                double tx = X + p.truth.m11 * X + p.truth.m12 * Y + p.truth.t1;
                double ty = Y + p.truth.m21 * X + p.truth.m22 * Y + p.truth.t2;
                worst = std::max(worst, std::hypot(gx - tx, gy - ty));
            }
            results_.check(worst <= PAN_TOLERANCE_PX, "pan: channel %d tag %u (%s frame %d) motion off by %.3f px",
                           ch, f.tag, p.sequence.c_str(), p.index, worst);
        }
        results_.check(checked > 0, "pan: channel %d had no frame to check", ch);
        results_.note("pan: channel %d, %d frames checked against the truth", ch, checked);
    }

    // SDRAM model
    results_.check(dut_->sdram_errors == 0, "SDRAM model reported %u violations", dut_->sdram_errors);
    control_checks();
    sdram_checks();
    loss_checks();
    first_cycle_checks();
    video_checks();

    // video
    results_.check(vid_lines_total_ > 0, "video: no line seen");
}

// ===========================================================================
// Statistics of the full-size runs
// ===========================================================================

void Bench::statistics()
{
    stats::Report report(results_, channels_, frame_period_ps());
    report.fifos();
    report.video();
    report.fetches();

    // lists, and the first camera frame whose list has the longest chain
    std::vector<stats::ListTiming> lists;
    int longest = 0, first_longest = -1;
    for (auto &entry : frames_dut_) {
        const DutFrame &f = entry.second;
        if (f.camera < 0 || f.datagrams != 1)
            continue;
        stats::ListTiming l;
        l.channel    = f.channel;
        l.tag        = f.tag;
        l.camera     = f.camera;
        l.hypotheses = f.config.empty() ? -1 : (int)get_field(f.config.data(), layout_.field("CFG_FIT_HYPOTHESES"));
        l.distance   = f.detection.distance;
        l.count      = f.detection.count;
        l.last_pixel = camera_[f.channel]->sent()[f.camera].last_pixel;
        l.eof        = f.eof_time;
        l.handed     = f.handed_time;
        l.fit        = f.fit_time;
        l.sent       = f.detection.end;
        lists.push_back(l);
        if (f.channel == 0 && (l.distance > longest || (l.distance == longest && f.camera < first_longest))) {
            longest       = l.distance;
            first_longest = f.camera;
        }
    }
    report.lists(lists);

    // SDRAM traffic over camera 0's frame periods, and the steady state from
    // the frame after the first list at the longest chain to the last frame
    std::vector<uint64_t> starts;
    for (const cam::SentFrame &s : camera_[0]->sent())
        if (s.started)
            starts.push_back(s.vsync_time);
    stats::Window steady;
    const auto &sent = camera_[0]->sent();
    if (first_longest >= 0 && first_longest + 1 < (int)sent.size() && sent.back().started) {
        steady.start = sent[first_longest + 1].vsync_time;
        steady.end   = sent.back().vsync_time;
    }
    results_.check(steady.end > steady.start, "statistics: no steady window after camera frame %d (k_e %d)",
                   first_longest, longest);
    results_.note("steady window from camera frame %d, the first after the first list at k_e %d", first_longest + 1,
                  longest);
    report.traffic(steady, starts);
    report.speed();
}

// ===========================================================================
// Run
// ===========================================================================

int Bench::run()
{
    auto wall_start = std::chrono::steady_clock::now();
    if (!configure() || !sequences())
        return results_.finish();

    context_ = std::make_unique<VerilatedContext>();
    context_->fatalOnError(false);
    context_->errorLimit(1000000);
    // Registers start at zero, as ECP5 flip-flops leave configuration. The
    // random_init directive starts them at random values instead, which
    // shows a dependence on the power-up state that the device never has.
    context_->randReset(random_init_ ? 2 : 0);
    context_->randSeed((int)seed_);
    dut_ = std::make_unique<Vtb_top>(context_.get());

    // clocks
    // The PLL locks its output to the board clock, so the board clock's
    // edges fall on system clock edges.
    board_clock_.configure(BOARD_HZ, 0, 0, 1.0, 1.5, 0);
    video_clock_.configure(VIDEO_HZ, -20, 5, 3.1e9, 0.37, 0);
    eth_clock_.configure(ETH_HZ, 35, 10, 2.3e9, 0.71, 0);
    for (int ch = 0; ch < 2; ch++) {
        camera_[ch] = std::make_unique<cam::Camera>(ch, timing_[ch], seed_ * 7 + ch);
        std::vector<const cam::Camera::Image *> images;
        for (const Picture &p : pictures_[ch])
            images.push_back(&p.pixels);
        camera_[ch]->set_images(images);
        camera_[ch]->set_frames(frames_);
        for (const cam::FaultSpec &f : faults_[ch])
            camera_[ch]->add_fault(f);
        for (const VsyncLead &v : vsync_leads_[ch])
            camera_[ch]->set_vsync_lead(v.frame, v.lead, v.clocks);
        camera_[ch]->on_row = [this, ch](int f, int row) { trigger(ch, f, row); };
        camera_[ch]->on_fault = [this, ch](const cam::FaultSpec &spec) {
            if (repeated_fault(ch, spec.frame))
                return;
            FaultCheck check;
            check.channel = ch;
            check.spec    = spec;
            check.start   = now_;
            fault_checks_.push_back(check);
            results_.note("channel %d: %s in camera frame %d at %.3f us", ch, cam::fault_name(spec.kind), spec.frame,
                          now_ / 1e6);
        };
        // The clock runs from the start with the syncs low, so the capture
        // leaves reset before the first VSYNC.
        camera_clock_[ch].configure(CAMERA_HZ, ppm_[ch], wander_[ch], 0.7e9 + 0.4e9 * ch, 0.2 + 0.5 * ch, 0);
        if (idle_[ch])
            camera_clock_[ch].stop();
    }

    // random write order
    static const char *core_names[] = {"texture_min", "uniqueness", "fit_seed", "fit_hypotheses", "fit_area_min",
                                       "fit_inlier_threshold", "fit_pairs_min", "fit_inliers_min", "seg_distance",
                                       "seg_threshold", "median_window", "median_votes", "dilate_window",
                                       "seg_box_min"};
    for (const auto &rw : random_writes_) {
        random_order_[rw.first].assign(std::begin(core_names), std::end(core_names));
        std::shuffle(random_order_[rw.first].begin(), random_order_[rw.first].end(), random_);
    }

    dut_->reset_n    = 0;
    dut_->eth_rx_ctl = 0;
    dut_->eth_rxd    = 0;
    dut_->eval();
    run_until([&] { return now_ >= 1 * US; }, 2 * US, "board reset");
    dut_->reset_n = 1;

    // Ethernet up, then the configuration
    if (!run_until([&] { return !dut_->reset_sys && !dut_->reset_eth && dut_->eth_reset_n; }, 50 * US,
                   "end of reset"))
        return results_.finish();

    // RTL checks that are not held in reset may fire on the random power-up
    // state. Their lines before the end of reset are reported, not failed.
    startup_lines_    = output_watch.settle();
    startup_errors_   = startup_lines_ + context_->errorCount();
    verilator_errors_ = startup_errors_;
    power_up_done_    = true;
    if (startup_errors_)
        results_.note("%d error lines during the power-up reset, not counted", startup_errors_);
    if (NETLIST)
        results_.note("synthesized netlist: pairs, fits and motion records are not probed, datagrams are compared");

    start_scripts(0, 0, 0, 0);
    if (!run_until([&] { return scripts_done() && host_idle(); }, now_ + 20 * MS, "boot scripts"))
        return results_.finish();
    calibrate_reset_latency();

    Request identify;
    identify.purpose = "identification";
    Operation id = read_op("id");
    id.check_read = true;
    id.expect_read = 0x4E4D5444u;
    identify.operations.push_back(id);
    Operation version = read_op("version");
    version.check_read  = true;
    version.expect_read = (uint32_t)name_ << 24 | (uint32_t)channels_ << 16 | 1u;
    identify.operations.push_back(version);
    identify.operations.push_back(write_op("host_mac_high", (uint32_t)(HOST_MAC >> 32)));
    identify.operations.push_back(write_op("host_mac_low", (uint32_t)HOST_MAC));
    send_request(identify);

    const double frame_us = timing_[0].frame_clocks() / CAMERA_HZ * 1e6;
    if (!options_.full) {
        // The small frames are scaled down from 1080p30, so the frame
        // time-out follows the frame period (1.25 periods, as 41,667 us
        // to 33,333 us).
        Request scale;
        scale.purpose = "time-outs for the small frames";
        for (int ch = 0; ch < 2; ch++)
            scale.operations.push_back(
                write_op(std::to_string(ch) + ".frame_timeout", (uint32_t)(1.25 * frame_us + 0.5)));
        configuration_ = scale.operations;
        send_request(scale);
    }
    for (const Operation &op : start_registers_)
        if (!op.core && configuration_.size() < 10)
            configuration_.push_back(op);
    for (size_t i = 0; i < start_registers_.size(); i += 16) {
        Request request;
        request.purpose = "scenario registers";
        for (size_t k = i; k < std::min(start_registers_.size(), i + 16); k++)
            request.operations.push_back(start_registers_[k]);
        send_request(request);
    }
    if (!run_until([&] { return host_idle(); }, 2 * MS, "configuration replies"))
        return results_.finish();

    if (statistics_)
        stats::configure(variant_.width, variant_.height, frame_period_ps());

    // SDRAM initialization takes 200 us from the end of reset.
    run_until([&] { return now_ >= 260 * US; }, 300 * US, "SDRAM initialization");
    start_scripts(1, 0, 0, 0);
    if (!run_until([&] { return scripts_done() && host_idle(); }, now_ + 100 * MS, "start scripts"))
        return results_.finish();

    for (int ch = 0; ch < 2; ch++) {
        if (idle_[ch])
            continue;
        camera_[ch]->start();
    }

    // run until the cameras are done and the last lists are out
    uint64_t limit = timeout_ms_ > 0 ? (uint64_t)(timeout_ms_ * MS)
                                     : now_ + (uint64_t)((frames_ + drain_frames_ + 8) * frame_us * US) + 5 * MS;
    for (const auto &list : faults_)
        for (const cam::FaultSpec &f : list)
            limit += f.duration;
    for (const ResetCase &rc : reset_cases_)
        limit += rc.hold;
    run_until([&] {
        for (int ch = 0; ch < 2; ch++)
            if (!idle_[ch] && !camera_[ch]->finished())
                return false;
        return true;
    }, limit, "end of the camera frames");
    for (int ch = 0; ch < 2; ch++)
        camera_clock_[ch].stop();
    // The run ends once every good frame has its list, or after the drain
    // time, whichever comes first; a missing list is then a failure.
    uint64_t drain_end = now_ + (uint64_t)(drain_frames_ * frame_us * US);
    uint64_t next_look = 0;
    bool     all_in    = false;
    run_until([&] {
        if (now_ >= next_look) {
            next_look = now_ + 20 * US;
            all_in    = true;
            for (auto &entry : frames_dut_) {
                const DutFrame &f = entry.second;
                if (f.ended && f.good && f.camera >= 0 && f.datagrams == 0 && !excused(f))
                    all_in = false;
            }
        }
        return (all_in || now_ >= drain_end) && host_idle() && scripts_done();
    }, drain_end + 2 * MS, "drain");
    if (video_recorder_.wanted)
        run_until([&] { return video_recorder_.done(); }, now_ + 80 * MS, "video captures");

    finish_checks();
    compare_with_model();
    dut_->final();
    int lines = output_watch.settle() - startup_lines_;
    results_.check(lines == 0, "%d lines of simulation output report errors after reset", lines);

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    results_.note("scenario %s, variant %c: %.3f ms simulated in %.1f s (%llu evaluations)", scenario_.name.c_str(),
                  name_, now_ / 1e9, wall, (unsigned long long)evals_);
    return results_.finish();
}

// The counts are written after every run that built the design, a failed
// one too, and the coverage target then fails on the run's result line.
bool Bench::save_coverage()
{
    if (options_.coverage.empty())
        return true;
#if VM_COVERAGE
    if (!context_)
        return false;
    context_->coveragep()->write(options_.coverage.c_str());
    return true;
#else
    results_.fail("--coverage given to a build without coverage");
    return false;
#endif
}

#include "tb_top_control.h"

} // namespace

// ===========================================================================
// Main
// ===========================================================================

int main(int argc, char **argv)
{
    output_watch.start();
    TopOptions options;
    Results    results;
    int        code;
    if (!parse_options(argc, argv, options)) {
        std::printf("usage: tb_top --scenario FILE --defs mtd_defs.vh --model MTD_MODEL --sequences DIR "
                    "--work DIR [--full 1] [--coverage FILE]\n");
        results.fail("bad command line");
        code = results.finish();
    } else {
        Layout layout;
        if (!layout.load(options.defs.c_str(), results)) {
            code = results.finish();
        } else {
            Bench bench(options, results, layout);
            code = bench.run();
            if (!bench.save_coverage())
                code = 1;
        }
    }
    output_watch.settle();
    return code;
}
