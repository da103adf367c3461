// ---------------------------------------------------------------------------
// tb_top_control.h   register scripts, bus targets and SDRAM write checks
// ---------------------------------------------------------------------------
// Included by tb_top.cpp after the Bench class, inside its namespace.

// ===========================================================================
// Scripts
// ===========================================================================
// A script is a block of steps between "script <name> <when>" and "end".
// <when> is boot (before the bench's own configuration), start (after it,
// before the cameras start), "<channel> <frame> <row>" (after that camera
// row) or "after <name>" (when that script is done). Consecutive read and write steps go out as one request of up to 16
// operations; "send" ends a request early. "send_to" names the destination
// of the requests that follow, and "reply_from" the source of the next
// request's reply, which the bench then takes as the detector's address.

struct Bench::Script {
    std::string            name;
    int                    when = 0;        // 0 boot, 1 start, 2 camera position, 3 after another
    std::string            after;
    int                    channel = 0, frame = 0, row = 0;
    std::vector<scn::Line> steps;
    size_t                 next = 0;
    bool                   running = false, done = false, waiting = false;
    uint64_t               wait_until = 0;
    uint64_t               poll_start = 0;
    std::map<uint16_t, uint32_t> last_read;
    bool                   has_destination = false;
    net::Endpoint          destination;
    bool                   has_source = false;
    net::Endpoint          source;
};

namespace {

const int I2C_PORTS = 3;
const char *const i2c_port_name[I2C_PORTS] = {"camera 0", "camera 1", "video transmitter"};

// SCL of 320 system clocks a bit, and the fast-mode limits
const double I2C_BIT_PS       = 320 * 8000.0;
const double I2C_TOLERANCE    = 0.02;
const double I2C_LOW_MIN_PS   = 1.3e6;
const double I2C_HIGH_MIN_PS  = 0.6e6;
const double MDC_PERIOD_PS    = 64 * 8000.0;
const double SYSTEM_CLOCK_PS  = 8000.0;

bool parse_value(const std::string &text, uint32_t &value)
{
    uint64_t v;
    if (!scn::parse_number(text, v) || v > 0xFFFFFFFFull)
        return false;
    value = (uint32_t)v;
    return true;
}

// <MAC> <IP> <port>, from words at..at + 2
bool parse_endpoint(const std::vector<std::string> &words, size_t at, net::Endpoint &endpoint)
{
    uint64_t mac, ip, port;
    if (words.size() != at + 3 || !scn::parse_number(words[at], mac) || !scn::parse_number(words[at + 1], ip)
        || !scn::parse_number(words[at + 2], port) || mac > 0xFFFFFFFFFFFFull || ip > 0xFFFFFFFFull
        || port > 0xFFFFull)
        return false;
    endpoint.mac  = mac;
    endpoint.ip   = (uint32_t)ip;
    endpoint.port = (uint16_t)port;
    return true;
}

} // namespace

// ===========================================================================
// Directives
// ===========================================================================
// Returns 0 for a line that is not a control directive, 1 when taken and
// -1 on an error, which has been reported.

int Bench::control_directive(const scn::Line &line)
{
    const std::vector<std::string> &w = line.words;
    auto fail = [&](const char *why) {
        results_.fail("%s:%d: %s", scenario_.path.c_str(), line.number, why);
        return -1;
    };
    auto number = [&](size_t i, long &value) {
        if (i >= w.size())
            return false;
        char *end;
        value = std::strtol(w[i].c_str(), &end, 0);
        return *end == '\0';
    };

    // script body
    if (open_script_) {
        if (w[0] == "end" && w.size() == 1) {
            open_script_ = nullptr;
            return 1;
        }
        if (w[0] == "script")
            return fail("script inside a script");
        open_script_->steps.push_back(line);
        return 1;
    }

    long a = 0, b = 0, c = 0;
    const std::string &kind = w[0];
    if (kind == "script" && w.size() >= 3) {
        auto script  = std::make_unique<Script>();
        script->name = w[1];
        if (w[2] == "boot" && w.size() == 3) {
            script->when = 0;
        } else if (w[2] == "start" && w.size() == 3) {
            script->when = 1;
        } else if (w[2] == "after" && w.size() == 4) {
            script->when  = 3;
            script->after = w[3];
        } else if (w.size() == 5 && number(2, a) && number(3, b) && number(4, c) && a >= 0 && a < 2) {
            script->when    = 2;
            script->channel = (int)a;
            script->frame   = (int)b;
            script->row     = (int)c;
        } else {
            return fail("script <name> boot|start|after <name>|<channel> <frame> <row>");
        }
        open_script_ = script.get();
        scripts_.push_back(std::move(script));
        return 1;
    }
    if (kind == "i2c_target" && w.size() == 4 && number(1, a) && number(2, b) && number(3, c) && a >= 0
        && a < I2C_PORTS) {
        i2c_[a].configure((int)b, c != 0);
        i2c_used_[a] = true;
        return 1;
    }
    if (kind == "mdio_phy" && w.size() == 2 && number(1, a)) {
        phy_.configure((int)a);
        phy_used_ = true;
        return 1;
    }
    // video_check <channel> <camera frame> <count>: the video frames that
    // start after that camera frame's VSYNC
    if (kind == "video_check" && w.size() == 4 && number(1, a) && number(2, b) && number(3, c) && a >= 0 && a < 2
        && c > 0) {
        video_arms_.push_back({(int)a, (int)b, (int)c});
        video_recorder_.want((int)c);
        return 1;
    }
    if (kind == "check_bursts" && w.size() == 1) {
        check_bursts_ = true;
        return 1;
    }
    if ((kind == "extra_lines" || kind == "quick_start") && w.size() == 4 && number(1, a) && number(2, b)
        && number(3, c) && a >= 0 && a < 2) {
        cam::FaultSpec f;
        f.kind   = kind == "extra_lines" ? cam::Fault::extra_lines : cam::Fault::quick_start;
        f.frame  = (int)b;
        f.amount = (int)c;
        faults_[a].push_back(f);
        if (kind == "quick_start")
            quick_checks_.push_back({(int)a, (int)b});
        return 1;
    }
    // vsync_lead <channel> <first frame> <last frame> <lead clocks> <VSYNC clocks>
    if (kind == "vsync_lead" && w.size() == 6 && number(1, a) && number(2, b) && number(3, c) && a >= 0
        && a < channels_ && b >= 0 && c >= b) {
        long lead, clocks;
        if (!number(4, lead) || !number(5, clocks) || lead < 0 || lead > timing_[a].line_clocks() || clocks < 1
            || clocks > timing_[a].line_clocks())
            return fail("vsync_lead <channel> <first frame> <last frame> <lead clocks> <VSYNC clocks>");
        for (long f = b; f <= c; f++)
            vsync_leads_[a].push_back({(int)f, (int)lead, (int)clocks});
        return 1;
    }
    if (kind == "expect_no_loss" && w.size() == 2 && number(1, a) && a >= 0 && a < channels_) {
        expect_no_loss_[a] = true;
        return 1;
    }
    if (kind == "camera_rate" && w.size() == 4 && number(1, a) && number(2, b) && a >= 0 && a < 2) {
        char  *end;
        double mhz = std::strtod(w[3].c_str(), &end);
        if (*end != '\0' || mhz <= 0)
            return fail("camera_rate <channel> <frame> <MHz>");
        rate_steps_.push_back({(int)a, (int)b, mhz});
        return 1;
    }
    // reset_at <domain> <channel> <frame> <ns from the frame's last pixel> [<hold ns>]
    // reset_in_burst <domain> <channel> <frame> <ns from the start of the frame's last write burst>
    long hold = 0;
    bool in_burst = kind == "reset_in_burst";
    if (in_burst) {
        scn::Line copy = line;
        copy.words[0] = "reset_at";
        int taken = control_directive(copy);
        if (taken > 0)
            timed_resets_.back().in_burst = true;
        return taken;
    }
    if (kind == "reset_at" && (w.size() == 5 || (w.size() == 6 && number(5, hold) && hold > 0)) && number(2, a)
        && number(3, b) && number(4, c) && a >= 0 && a < 2) {
        static const std::map<std::string, std::pair<int, int>> bits = {
            {"cam0", {0, 0}}, {"cam1", {1, 1}}, {"pix", {2, 2}}, {"fit", {3, 3}}};
        if (!bits.count(w[1]))
            return fail("reset_at cam0|cam1|pix|fit <channel> <frame> <ns>");
        TimedReset reset;
        reset.bit       = bits.at(w[1]).first;
        reset.raw       = bits.at(w[1]).second;
        reset.channel   = (int)a;
        reset.frame     = (int)b;
        reset.offset_ns = c;
        reset.hold_ns   = hold;
        timed_resets_.push_back(reset);
        return 1;
    }
    // reset_first_cycle <channel> <first frame> <attempts>
    // Short fit resets on every second frame from the first, each aimed so
    // that the pair buffer's pixel side leaves reset in the clock of the
    // matcher's frame_end of that frame.
    if (kind == "reset_first_cycle" && w.size() == 4 && number(1, a) && number(2, b) && number(3, c) && a >= 0
        && a < 2 && b >= 2 && c > 0) {
        for (long k = 0; k < c; k++) {
            TimedReset reset;
            reset.bit          = 3;
            reset.raw          = 3;
            reset.channel      = (int)a;
            reset.frame        = (int)(b + 2 * k);
            reset.offset_ns    = 0;
            reset.hold_ns      = 0;
            reset.at_frame_end = true;
            timed_resets_.push_back(reset);
        }
        return 1;
    }
    if (kind == "bad_run" && w.size() == 4 && number(1, a) && number(2, b) && number(3, c) && a >= 0 && a < 2) {
        // frames first to last end with a long line at row 20
        for (long f = b; f <= c; f++) {
            cam::FaultSpec spec;
            spec.kind   = cam::Fault::long_line;
            spec.frame  = (int)f;
            spec.row    = 20;
            spec.amount = variant_.width + 8;
            faults_[a].push_back(spec);
        }
        bad_runs_.push_back({(int)a, (int)b, (int)c});
        check_bursts_ = true;
        return 1;
    }
    return 0;
}

// ===========================================================================
// Pins of the control buses and the SDRAM
// ===========================================================================

void Bench::control_sample()
{
    uint8_t scl = dut_->i2c_scl_level, sda = dut_->i2c_sda_level;
    uint8_t pull = 0;
    for (int port = 0; port < I2C_PORTS; port++) {
        if (!i2c_used_[port])
            continue;
        i2c_[port].sample((scl >> port) & 1, (sda >> port) & 1, now_);
        if (i2c_[port].pulling())
            pull |= (uint8_t)(1 << port);
    }
    dut_->i2c_sda_pull = pull;

    for (ReleaseCheck &rc : release_checks_) {
        if (rc.released)
            continue;
        bool master_free = ((scl >> rc.port) & 1) && (((sda >> rc.port) & 1) || i2c_[rc.port].pulling());
        if (master_free)
            rc.released = now_;
    }

    if (phy_used_) {
        phy_.sample(dut_->mdc_level, dut_->mdio_level, now_);
        dut_->mdio_pull = phy_.pulling();
    }

    bool pair_reset = dut_->reset_fit_pix;
    if (pair_reset && !last_pair_reset_)
        pair_reset_windows_.push_back({now_, UINT64_MAX});
    if (!pair_reset && last_pair_reset_ && !pair_reset_windows_.empty())
        pair_reset_windows_.back().second = now_;
    last_pair_reset_ = pair_reset;
}

void Bench::sdram_sample()
{
    bool clock = dut_->sdram_clk_pin;
    if (clock && !last_sdram_clk_)
        sdram_watch_.edge(dut_->sdram_command, dut_->sdram_bank, dut_->sdram_address, dut_->sdram_mask,
                          dut_->sdram_data, now_);
    last_sdram_clk_ = clock;
}

// A raw reset rose: raw bit 0 and 1 are the camera domains, 6 the system.
void Bench::control_reset(int raw_bit)
{
    raw_rise_[raw_bit] = now_;
    for (TimedReset &reset : timed_resets_)
        if (reset.raw == raw_bit && reset.target && !reset.asserted && now_ + 20 * US > reset.target)
            reset.asserted = now_;
    if (now_ < 10 * US)
        return;
    if (raw_bit == 6 && phy_used_)
        phy_.cut();
    for (int port = 0; port < I2C_PORTS; port++) {
        if (!i2c_used_[port])
            continue;
        bool owner = raw_bit == 6 || (port < 2 && raw_bit == port);
        if (!owner)
            continue;
        i2c_arm_landed(port);
        release_checks_.push_back({port, now_, i2c_[port].in_transaction()});
        i2c_[port].cut(now_);
    }
}

// The target of an armed port started to drive a bit: the reset of the
// port's owner, its camera domain or the system domain for the video
// transmitter, is requested at once. The request reaches the register file
// about a microsecond later, well inside the bit cell of 2.56 us, and the
// landing is checked at the raw reset.
void Bench::i2c_drive(int port, int byte, int bit)
{
    for (I2cArm &arm : i2c_arms_) {
        if (arm.sent || arm.port != port || arm.bit != bit || (bit < 0 && arm.byte != byte))
            continue;
        arm.sent  = true;
        arm.fired = now_;
        Request request;
        request.purpose = std::string(i2c_port_name[port]) + " reset on the I2C bus";
        Script *script  = arm.script;
        if (port < 2) {
            request.operations.push_back(write_op("domain_reset", 1u << port));
            request.done = [script](const std::vector<uint32_t> &) { script->waiting = false; };
        } else {
            request.operations.push_back(write_op("domain_reset", 0x100));
            request.may_be_lost = true;
            script->waiting     = false;
            script->wait_until  = now_ + 2 * US;
        }
        send_request(request);
        if (bit >= 0)
            results_.note("%s target drives bit %d of read byte %d at %.3f us, reset requested", i2c_port_name[port],
                          bit, byte, now_ / 1e6);
        else
            results_.note("%s target acknowledges byte %d at %.3f us, reset requested", i2c_port_name[port], byte,
                          now_ / 1e6);
        return;
    }
}

void Bench::i2c_arm_landed(int port)
{
    for (I2cArm &arm : i2c_arms_) {
        if (!arm.sent || arm.landed || arm.port != port)
            continue;
        arm.landed = true;
        int  byte = -1, bit = -2;
        bool driving = i2c_[port].driving(byte, bit);
        bool hit     = driving && bit == arm.bit && (arm.bit >= 0 || byte == arm.byte);
        char aim[64];
        if (arm.bit >= 0)
            std::snprintf(aim, sizeof aim, "bit %d of a read byte", arm.bit);
        else
            std::snprintf(aim, sizeof aim, "the acknowledge of byte %d", arm.byte);
        results_.check(hit, "%s:%d: the reset %.1f ns after the trigger met the %s target in %s, aimed at %s",
                       scenario_.path.c_str(), arm.line, (now_ - arm.fired) / 1e3, i2c_port_name[port],
                       i2c_[port].state_text().c_str(), aim);
        results_.note("%s reset at %.3f us, %.1f ns after the trigger, met the target in %s", i2c_port_name[port],
                      now_ / 1e6, (now_ - arm.fired) / 1e3, i2c_[port].state_text().c_str());
    }
}

// ===========================================================================
// Loss state
// ===========================================================================

void Bench::loss_checks()
{
    for (int ch = 0; ch < channels_; ch++) {
        if (!expect_no_loss_[ch])
            continue;
        // The frame time-out flags the camera once its last frame has been
        // sent, so the datagrams from a frame period after its VSYNC on are
        // not taken.
        const auto &sent = camera_[ch]->sent();
        uint64_t    end  = sent.empty() ? 0 : sent.back().vsync_time + (uint64_t)frame_period_ps();
        int checked = 0;
        for (const Status &st : statuses_) {
            if (st.start >= end)
                continue;
            const ChannelStatus &cs = st.channel[ch];
            checked++;
            results_.check(!cs.lost && cs.causes == 0 && cs.bad == 0,
                           "status %d at %.3f us: channel %d lost %d, causes 0x%02x, %d bad frames, where no loss is "
                           "expected", st.sequence, st.end / 1e6, ch, cs.lost, cs.causes, cs.bad);
        }
        results_.check(checked > 0, "channel %d: no status datagram to check for a loss", ch);
    }
}

// ===========================================================================
// Script runner
// ===========================================================================

void Bench::start_scripts(int when, int channel, int frame, int row)
{
    for (auto &script : scripts_) {
        if (script->running || script->done || script->when != when)
            continue;
        if (when == 2 && (script->channel != channel || script->frame != frame || script->row != row))
            continue;
        script->running = true;
        results_.note("script %s starts at %.3f us", script->name.c_str(), now_ / 1e6);
    }
    run_scripts();
}

bool Bench::scripts_done() const
{
    for (const auto &script : scripts_) {
        if (script->running && !script->done)
            return false;
        if (script->when == 3 && !script->running)
            for (const auto &other : scripts_)
                if (other->name == script->after && (other->running || other->done))
                    return false;
    }
    return true;
}

void Bench::run_scripts()
{
    for (size_t i = 0; i < scripts_.size(); i++) {
        Script &script = *scripts_[i];
        if (script.when == 3 && !script.running)
            for (const auto &other : scripts_)
                if (other->name == script.after && other->done) {
                    script.running = true;
                    results_.note("script %s starts at %.3f us", script.name.c_str(), now_ / 1e6);
                }
        while (script.running && !script.done && !script.waiting && now_ >= script.wait_until) {
            if (script.next >= script.steps.size()) {
                script.done = true;
                results_.note("script %s done at %.3f us", script.name.c_str(), now_ / 1e6);
                break;
            }
            if (!script_step(script, i))
                break;
        }
    }
}

// An operation line: read <register> [expect V] [mask M] [nonzero] [delta D]
// [increase] [status S] [dropped], or write <register> <value> [status S]
// [lost] [junk] [dropped]. A register is a name or a byte address.
Operation Bench::script_operation(Script &script, const scn::Line &line, bool &ok)
{
    const auto &w = line.words;
    Operation   op;
    ok = false;
    auto fail = [&](const char *why) {
        results_.fail("%s:%d: %s", scenario_.path.c_str(), line.number, why);
        return op;
    };
    if (w.size() < 2)
        return fail("register expected");
    bool     write = w[0] == "write";
    uint32_t value = 0;
    size_t   at    = 2;
    if (write) {
        if (w.size() < 3 || !parse_value(w[2], value))
            return fail("write value");
        at = 3;
    }
    scn::RegisterName reg;
    uint32_t          address;
    if (scn::lookup_register(w[1], reg)) {
        op = write ? write_op(w[1], value) : read_op(w[1]);
    } else if (parse_value(w[1], address) && address < 0x10000) {
        op.write   = write;
        op.address = (uint16_t)address;
        op.value   = value;
        op.name    = w[1];
    } else {
        return fail("unknown register");
    }
    for (; at < w.size(); at++) {
        const std::string &key = w[at];
        uint32_t number = 0;
        bool has_number = at + 1 < w.size() && parse_value(w[at + 1], number);
        if (key == "status" && has_number) {
            op.expect_status = (int)number;
            at++;
        } else if (!write && (key == "expect" || key == "mask" || key == "delta") && has_number) {
            at++;
        } else if (!write && (key == "nonzero" || key == "increase")) {
        } else if (write && (key == "lost" || key == "junk")) {
        } else if (key == "dropped") {
        } else {
            return fail("operation option not understood");
        }
    }
    (void)script;
    ok = true;
    return op;
}

bool Bench::script_step(Script &script, size_t index)
{
    const scn::Line &line = script.steps[script.next];
    const auto      &w    = line.words;
    auto fail = [&](const char *why) {
        results_.fail("%s:%d: %s", scenario_.path.c_str(), line.number, why);
        script.done = true;
        return false;
    };
    auto value_at = [&](size_t i, uint32_t &value) { return i < w.size() && parse_value(w[i], value); };
    auto where = [&]() {
        char text[160];
        std::snprintf(text, sizeof text, "script %s line %d", script.name.c_str(), line.number);
        return std::string(text);
    };
    const std::string &kind = w[0];

    // operations, gathered into one request
    if (kind == "read" || kind == "write") {
        Request request;
        request.purpose = where();
        std::vector<scn::Line> lines;
        size_t next = script.next;
        while (next < script.steps.size() && lines.size() < 16) {
            const scn::Line &l = script.steps[next];
            if (l.words[0] != "read" && l.words[0] != "write")
                break;
            bool ok;
            Operation op = script_operation(script, l, ok);
            if (!ok) {
                script.done = true;
                return false;
            }
            for (const std::string &word : l.words) {
                if (word == "lost")
                    request.may_be_lost = true;
                if (word == "junk")
                    request.junk_behind = true;
                if (word == "dropped")
                    request.must_drop = true;
            }
            request.operations.push_back(op);
            lines.push_back(l);
            next++;
        }
        script.next             = next;
        request.has_destination = script.has_destination;
        request.destination     = script.destination;
        request.has_source      = script.has_source;
        request.source          = script.source;
        script.has_source       = false;

        bool lost      = request.may_be_lost;
        Script *target = scripts_[index].get();
        request.done   = [this, target, lines](const std::vector<uint32_t> &p) {
            target->waiting = false;
            for (size_t n = 0; n < lines.size() && 3 + 2 * n < p.size(); n++) {
                const auto &lw = lines[n].words;
                if (lw[0] != "read")
                    continue;
                uint32_t word = p[2 + 2 * n], data = p[3 + 2 * n];
                uint16_t address = (uint16_t)(word & 0xFFFF);
                uint32_t mask = 0xFFFFFFFFu, expect = 0;
                bool has_expect = false, nonzero = false, has_delta = false, increase = false;
                uint32_t delta = 0;
                for (size_t k = 2; k < lw.size(); k++) {
                    uint32_t number = 0;
                    bool     has    = k + 1 < lw.size() && parse_value(lw[k + 1], number);
                    if (lw[k] == "mask" && has)
                        mask = number;
                    else if (lw[k] == "expect" && has)
                        has_expect = true, expect = number;
                    else if (lw[k] == "delta" && has)
                        has_delta = true, delta = number;
                    else if (lw[k] == "nonzero")
                        nonzero = true;
                    else if (lw[k] == "increase")
                        increase = true;
                }
                char text[200];
                std::snprintf(text, sizeof text, "script %s line %d: read %s", target->name.c_str(),
                              lines[n].number, lw[1].c_str());
                if (has_expect)
                    results_.check((data & mask) == (expect & mask), "%s gave 0x%08x, expected 0x%08x under mask 0x%08x",
                                   text, data, expect, mask);
                if (nonzero)
                    results_.check((data & mask) != 0, "%s gave 0x%08x, expected bits of 0x%08x set", text, data, mask);
                if (has_delta || increase) {
                    auto last = target->last_read.find(address);
                    if (last == target->last_read.end())
                        results_.fail("%s: delta without an earlier read", text);
                    else if (increase)
                        results_.check(((data - last->second) & mask) != 0, "%s stayed at 0x%08x, expected a rise",
                                       text, data);
                    else
                        results_.check(((data - last->second) & mask) == (delta & mask),
                                       "%s went from 0x%08x to 0x%08x, expected a step of %u", text, last->second,
                                       data, delta);
                }
                target->last_read[address] = data;
                results_.note("%s = 0x%08x", text, data);
            }
        };
        script.waiting = !lost;
        if (lost)
            script.wait_until = now_ + 2 * US;
        send_request(request);
        return true;
    }

    script.next++;
    uint32_t a = 0, b = 0, c = 0;
    if (kind == "send" && w.size() == 1)
        return true;

    // send_to <MAC> <IP> <port> | detector
    if (kind == "send_to" && w.size() == 2 && w[1] == "detector") {
        script.has_destination = false;
        return true;
    }
    if (kind == "send_to") {
        if (!parse_endpoint(w, 1, script.destination))
            return fail("send_to <MAC> <IP> <port> | detector");
        script.has_destination = true;
        return true;
    }
    // reply_from <MAC> <IP> <port>
    if (kind == "reply_from") {
        if (!parse_endpoint(w, 1, script.source))
            return fail("reply_from <MAC> <IP> <port>");
        script.has_source = true;
        return true;
    }
    if (kind == "wait_us" && w.size() == 2 && value_at(1, a)) {
        script.wait_until = now_ + (uint64_t)a * US;
        return true;
    }
    if (kind == "note") {
        std::string text;
        for (size_t i = 1; i < w.size(); i++)
            text += (i > 1 ? " " : "") + w[i];
        results_.note("script %s: %s", script.name.c_str(), text.c_str());
        return true;
    }

    // poll <register> <mask> <value> <timeout us>
    if (kind == "poll" && w.size() == 5 && value_at(2, a) && value_at(3, b) && value_at(4, c)) {
        if (script.poll_start == 0)
            script.poll_start = now_;
        Request request;
        request.purpose = where() + " poll";
        Operation op;
        scn::RegisterName reg;
        if (!scn::lookup_register(w[1], reg))
            return fail("unknown register");
        op = read_op(w[1]);
        request.operations.push_back(op);
        Script  *target = scripts_[index].get();
        uint32_t mask = a, value = b;
        uint64_t limit = (uint64_t)c * US;
        std::string text = where();
        request.done = [this, target, mask, value, limit, text](const std::vector<uint32_t> &p) {
            target->waiting = false;
            uint32_t data   = p.size() >= 4 ? p[3] : 0;
            if ((data & mask) == value) {
                results_.pass();
                results_.note("%s: poll met after %.1f us (0x%08x)", text.c_str(),
                              (now_ - target->poll_start) / 1e6, data);
                target->poll_start = 0;
                return;
            }
            if (now_ - target->poll_start > limit) {
                results_.fail("%s: register still 0x%08x after %.1f us", text.c_str(), data,
                              (now_ - target->poll_start) / 1e6);
                target->poll_start = 0;
                return;
            }
            target->next--;
            target->wait_until = now_ + 2 * US;
        };
        script.waiting = true;
        send_request(request);
        return true;
    }

    // bus targets
    // i2c_expect <port> <register> none: the register was never written
    if (kind == "i2c_expect" && w.size() == 4 && w[3] == "none" && value_at(1, a) && value_at(2, b)
        && a < (uint32_t)I2C_PORTS) {
        results_.check(!i2c_[a].registers.count((int)b), "%s: %s target register 0x%04x was written",
                       where().c_str(), i2c_port_name[a], b);
        return true;
    }
    if ((kind == "i2c_set" || kind == "i2c_expect") && w.size() == 4 && value_at(1, a) && value_at(2, b)
        && value_at(3, c) && a < (uint32_t)I2C_PORTS) {
        if (kind == "i2c_set") {
            i2c_[a].registers[(int)b] = (uint8_t)c;
            return true;
        }
        int got = i2c_[a].registers.count((int)b) ? i2c_[a].registers[(int)b] : -1;
        results_.check(got == (int)c, "%s: %s target register 0x%04x holds %d, expected 0x%02x", where().c_str(),
                       i2c_port_name[a], b, got, c);
        return true;
    }
    // i2c_last <port> write|read|nack <address> <register> <data>
    if (kind == "i2c_last" && w.size() == 6 && value_at(1, a) && a < (uint32_t)I2C_PORTS) {
        uint32_t address, reg, data;
        if (!value_at(3, address) || !value_at(4, reg) || !value_at(5, data))
            return fail("i2c_last <port> write|read|nack <address> <register> <data>");
        const auto &done = i2c_[a].done;
        if (!results_.check(!done.empty(), "%s: no transaction on the %s bus", where().c_str(), i2c_port_name[a]))
            return true;
        const i2c::Transaction &t = done.back();
        bool ok = t.stopped && !t.cut && t.errors.empty() && t.address == (int)address;
        if (w[2] == "write")
            ok = ok && t.acked && !t.read && t.register_address == (int)reg && t.data == (int)data
              && !t.repeated_start;
        else if (w[2] == "read")
            ok = ok && t.acked && t.read && t.repeated_start && t.register_address == (int)reg
              && t.data == (int)data && t.master_nack;
        else if (w[2] == "nack")
            ok = ok && !t.acked && t.bytes.empty();
        else
            return fail("i2c_last kind");
        results_.check(ok,
                       "%s: last %s transaction: address 0x%02x acked %d read %d repeated start %d register 0x%04x "
                       "data %d master nack %d stop %d cut %d bytes %zu%s%s",
                       where().c_str(), i2c_port_name[a], t.address, t.acked, t.read, t.repeated_start,
                       t.register_address, t.data, t.master_nack, t.stopped, t.cut, t.bytes.size(),
                       t.errors.empty() ? "" : ", errors: ", t.errors.c_str());
        return true;
    }
    // i2c_released <port>: the last reset of the port's owner released both
    // lines within one system clock, and it met a transaction
    if (kind == "i2c_released" && w.size() == 2 && value_at(1, a) && a < (uint32_t)I2C_PORTS) {
        const ReleaseCheck *last = nullptr;
        for (const ReleaseCheck &rc : release_checks_)
            if (rc.port == (int)a)
                last = &rc;
        if (!results_.check(last != nullptr, "%s: no reset reached the %s bus", where().c_str(), i2c_port_name[a]))
            return true;
        results_.check(last->busy, "%s: the reset at %.3f us met no transaction on the %s bus", where().c_str(),
                       last->asserted / 1e6, i2c_port_name[a]);
        double after = last->released ? (double)(last->released - last->asserted) : -1;
        results_.check(last->released && after <= SYSTEM_CLOCK_PS + 500,
                       "%s: %s bus released %.1f ns after the reset at %.3f us, allowed one system clock",
                       where().c_str(), i2c_port_name[a], after / 1e3, last->asserted / 1e6);
        results_.note("%s: %s bus released %.1f ns after the reset", where().c_str(), i2c_port_name[a], after / 1e3);
        return true;
    }
    // i2c_reset_on <port> read_bit <bit> | ack <byte>: the reset of the
    // port's owner is written when the target starts to drive that bit of a
    // read byte, or the acknowledge of that byte of the transaction (0 the
    // address byte). The script goes on with the reply, or 2 us after a
    // system reset, whose reply is lost.
    if (kind == "i2c_reset_on" && w.size() == 4 && value_at(1, a) && a < (uint32_t)I2C_PORTS && value_at(3, b)
        && ((w[2] == "read_bit" && b < 8) || (w[2] == "ack" && b < 8))) {
        I2cArm arm;
        arm.port   = (int)a;
        arm.bit    = w[2] == "read_bit" ? (int)b : -1;
        arm.byte   = w[2] == "ack" ? (int)b : -1;
        arm.script = scripts_[index].get();
        arm.line   = line.number;
        i2c_arms_.push_back(arm);
        i2c_[a].on_drive = [this, a](int byte, int bit) { i2c_drive((int)a, byte, bit); };
        script.waiting = true;
        return true;
    }
    if (kind == "i2c_reset_on")
        return fail("i2c_reset_on <port> read_bit <bit> | ack <byte>");
    // i2c_idle <port>: the target is idle and both lines are high
    if (kind == "i2c_idle" && w.size() == 2 && value_at(1, a) && a < (uint32_t)I2C_PORTS) {
        const i2c::Target &t = i2c_[a];
        bool scl = (dut_->i2c_scl_level >> a) & 1, sda = (dut_->i2c_sda_level >> a) & 1;
        results_.check(!t.in_transaction() && !t.pulling() && scl && sda,
                       "%s: %s target not idle after the bus clear: %s, SCL %d, SDA %d", where().c_str(),
                       i2c_port_name[a], t.state_text().c_str(), scl, sda);
        return true;
    }
    // cam_pins <camera> <cam_control value>: RESET_N, PWDN and FSIN of the
    // camera equal bits 0, 1 and 2 of the value
    if (kind == "cam_pins" && w.size() == 3 && value_at(1, a) && a < 2 && value_at(2, b) && b < 8) {
        int reset_n = (dut_->cam_reset_n >> a) & 1, pwdn = (dut_->cam_pwdn >> a) & 1;
        int fsin = (dut_->cam_fsin >> a) & 1;
        results_.check(reset_n == (int)(b & 1) && pwdn == (int)((b >> 1) & 1) && fsin == (int)((b >> 2) & 1),
                       "%s: camera %u RESET_N %d, PWDN %d, FSIN %d, expected %u, %u, %u from cam_control %u",
                       where().c_str(), a, reset_n, pwdn, fsin, b & 1, (b >> 1) & 1, (b >> 2) & 1, b);
        return true;
    }
    // mdio_idle: MDC held low and MDIO released by the master
    if (kind == "mdio_idle" && w.size() == 1) {
        bool mdc = dut_->mdc_level, mdio = dut_->mdio_level;
        results_.check(!mdc && (mdio || phy_.pulling()), "%s: MDC %d and MDIO %d, expected MDC low and MDIO released",
                       where().c_str(), mdc, mdio);
        return true;
    }
    if (kind == "mdio_expect" && w.size() == 3 && w[2] == "none" && value_at(1, a)) {
        results_.check(!phy_.registers.count((int)a), "%s: PHY register %u was written", where().c_str(), a);
        return true;
    }
    if ((kind == "mdio_set" || kind == "mdio_expect") && w.size() == 3 && value_at(1, a) && value_at(2, b)) {
        if (kind == "mdio_set") {
            phy_.registers[(int)a] = (uint16_t)b;
            return true;
        }
        int got = phy_.registers.count((int)a) ? phy_.registers[(int)a] : -1;
        results_.check(got == (int)b, "%s: PHY register %u holds %d, expected 0x%04x", where().c_str(), a, got, b);
        return true;
    }
    // mdio_last read|write <phy> <register> <data>
    if (kind == "mdio_last" && w.size() == 5 && value_at(2, a) && value_at(3, b) && value_at(4, c)) {
        if (!results_.check(!phy_.done.empty(), "%s: no MDIO frame seen", where().c_str()))
            return true;
        const mdio::Frame &f = phy_.done.back();
        bool read = w[1] == "read";
        results_.check(f.read == read && f.phy == (int)a && f.reg == (int)b && f.data == (uint16_t)c
                           && f.preamble >= 32 && f.turnaround_ok,
                       "%s: last MDIO frame: %s PHY %d register %d data 0x%04x preamble %d turnaround %s",
                       where().c_str(), f.read ? "read" : "write", f.phy, f.reg, f.data, f.preamble,
                       f.turnaround_ok ? "good" : "bad");
        return true;
    }

    // received frames that the design must drop and count
    if (kind == "bad_fcs" && w.size() == 1) {
        std::vector<uint32_t> payload = {MAGIC << 16 | 0x10u << 8 | 0x01u, 0xEE030001u, 0u << 24 | 0x0034u, 0u};
        net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT}, to = detector_;
        std::vector<uint8_t> frame = net::udp_frame(from, to, ip_identification_++, payload);
        frame.back() ^= 0x5A;
        side_requests_[0xEE03] = false;
        rx_frames_.push_back(frame);
        script.wait_until = now_ + 5 * US;
        return true;
    }
    if (kind == "bad_request" && w.size() == 2) {
        uint32_t head = MAGIC << 16 | 0x10u << 8 | 0x01u, count = 1;
        uint32_t operation = 0u << 24 | 0x0034u;
        if (w[1] == "magic")
            head = 0x4E4C1001u;
        else if (w[1] == "type")
            head = MAGIC << 16 | 0x12u << 8 | 0x01u;
        else if (w[1] == "version")
            head = MAGIC << 16 | 0x10u << 8 | 0x02u;
        else if (w[1] == "count")
            count = 17;
        else if (w[1] == "operation")
            operation = 2u << 24 | 0x0034u;
        else
            return fail("bad_request magic|type|version|count|operation");
        std::vector<uint32_t> payload = {head, 0xEE040000u | count, operation, 0u};
        net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT}, to = detector_;
        side_requests_[0xEE04] = false;
        rx_frames_.push_back(net::udp_frame(from, to, ip_identification_++, payload));
        script.wait_until = now_ + 5 * US;
        return true;
    }

    // received frames on the receiver's error paths and ARP
    if (kind == "bad_preamble" && w.size() == 1) {
        std::vector<uint32_t> payload = {MAGIC << 16 | 0x10u << 8 | 0x01u, 0xEE050001u, 0u << 24 | 0x0034u, 0u};
        net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT}, to = detector_;
        std::vector<uint8_t> frame = net::udp_frame(from, to, ip_identification_++, payload);
        frame[3] = 0x5D;
        side_requests_[0xEE05] = false;
        rx_frames_.push_back(frame);
        script.wait_until = now_ + 5 * US;
        return true;
    }
    if (kind == "rx_error" && w.size() == 1) {
        std::vector<uint32_t> payload = {MAGIC << 16 | 0x10u << 8 | 0x01u, 0xEE060001u, 0u << 24 | 0x0034u, 0u};
        net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT}, to = detector_;
        rx_error_frame_ = net::udp_frame(from, to, ip_identification_++, payload);
        side_requests_[0xEE06] = false;
        rx_frames_.push_back(rx_error_frame_);
        script.wait_until = now_ + 5 * US;
        return true;
    }
    // arp_request [<target IP>]: answered for local_ip, ignored otherwise
    if (kind == "arp_request" && (w.size() == 1 || (w.size() == 2 && value_at(1, a)))) {
        uint32_t target = w.size() == 2 ? a : detector_.ip;
        std::vector<uint8_t> frame;
        net::put48(frame, 0xFFFFFFFFFFFFull);
        net::put48(frame, HOST_MAC);
        net::put16(frame, 0x0806);
        net::put32(frame, 0x00010800u);
        net::put16(frame, 0x0604);
        net::put16(frame, 1);
        net::put48(frame, HOST_MAC);
        net::put32(frame, HOST_IP);
        net::put48(frame, 0);
        net::put32(frame, target);
        while (frame.size() < 60)
            frame.push_back(0);
        uint32_t fcs = net::crc32(frame.data(), frame.size());
        for (int i = 0; i < 4; i++)
            frame.push_back((uint8_t)(fcs >> (8 * i)));
        std::vector<uint8_t> wire(7, 0x55);
        wire.push_back(0xD5);
        wire.insert(wire.end(), frame.begin(), frame.end());
        rx_frames_.push_back(wire);
        if (target == detector_.ip)
            arp_expected_++;
        arp_used_ = true;
        script.wait_until = now_ + 10 * US;
        return true;
    }
    (void)c;
    return fail("script step not understood");
}

// An ARP reply must answer the bench's request for local_ip.
void Bench::arp_received(const std::vector<uint8_t> &wire, uint64_t start)
{
    std::vector<uint8_t> frame(wire.begin() + std::min<size_t>(8, wire.size()), wire.end());
    bool framed = wire.size() == 8 + 64 && wire[7] == 0xD5
               && std::all_of(wire.begin(), wire.begin() + 7, [](uint8_t b) { return b == 0x55; });
    uint32_t fcs = 0;
    if (framed)
        for (int i = 0; i < 4; i++)
            fcs |= (uint32_t)frame[60 + i] << (8 * i);
    bool ok = framed && fcs == net::crc32(frame.data(), 60) && net::get48(frame, 0) == HOST_MAC
           && net::get48(frame, 6) == detector_.mac && net::get32(frame, 14) == 0x00010800u
           && net::get16(frame, 18) == 0x0604 && net::get16(frame, 20) == 2
           && net::get48(frame, 22) == detector_.mac && net::get32(frame, 28) == detector_.ip
           && net::get48(frame, 32) == HOST_MAC
           && net::get32(frame, 38) == HOST_IP;
    results_.check(ok, "ARP reply at %.3f us: %zu bytes, fields or FCS wrong", start / 1e6, wire.size());
    results_.check(arp_expected_ > 0, "ARP reply at %.3f us without a request for local_ip", start / 1e6);
    if (arp_expected_ > 0)
        arp_expected_--;
    results_.note("ARP reply at %.3f us", start / 1e6);
}

// A frame to another UDP port, which the design ignores when it arrives whole.
std::vector<uint8_t> Bench::junk_frame(size_t bytes)
{
    std::vector<uint32_t> payload(bytes / 4, 0xA5A5A5A5u);
    net::Endpoint from{HOST_MAC, HOST_IP, REQUEST_PORT}, other{detector_.mac, detector_.ip, 7};
    return net::udp_frame(from, other, ip_identification_++, payload);
}

// ===========================================================================
// Checks after the run
// ===========================================================================

void Bench::control_checks()
{
    for (const auto &script : scripts_) {
        if (!script->running)
            results_.fail("script %s never started", script->name.c_str());
        else if (!script->done)
            results_.fail("script %s stopped at step %zu of %zu (line %d)", script->name.c_str(), script->next,
                          script->steps.size(),
                          script->next < script->steps.size() ? script->steps[script->next].number : 0);
    }

    for (int port = 0; port < I2C_PORTS; port++) {
        if (!i2c_used_[port])
            continue;
        const i2c::Target &t = i2c_[port];
        int cut = 0;
        for (const i2c::Transaction &x : t.done) {
            if (x.cut) {
                cut++;
                continue;
            }
            results_.check(x.stopped && x.errors.empty(), "%s bus: transaction at %.3f us to 0x%02x: %s",
                           i2c_port_name[port], x.start / 1e6, x.address,
                           x.errors.empty() ? "no stop" : x.errors.c_str());
        }
        results_.note("%s bus: %zu transactions, %d cut by a reset; SCL period %.3f to %.3f us over %ld bits, "
                      "high at least %.3f us, low at least %.3f us",
                      i2c_port_name[port], t.done.size(), cut, t.period_min_ps / 1e6, t.period_max_ps / 1e6,
                      t.periods, t.high_min_ps / 1e6, t.low_min_ps / 1e6);
        if (!results_.check(t.periods > 0, "%s bus: no SCL period seen", i2c_port_name[port]))
            continue;
        results_.check(t.period_min_ps >= I2C_BIT_PS * (1 - I2C_TOLERANCE)
                           && t.period_max_ps <= I2C_BIT_PS * (1 + I2C_TOLERANCE),
                       "%s bus: SCL period %.3f to %.3f us, expected 2.560 us (390.6 kHz) within 2 percent",
                       i2c_port_name[port], t.period_min_ps / 1e6, t.period_max_ps / 1e6);
        results_.check(t.low_min_ps >= I2C_LOW_MIN_PS && t.high_min_ps >= I2C_HIGH_MIN_PS,
                       "%s bus: SCL low %.3f us and high %.3f us, below the fast-mode 1.3 and 0.6 us",
                       i2c_port_name[port], t.low_min_ps / 1e6, t.high_min_ps / 1e6);
    }

    for (const TimedReset &reset : timed_resets_) {
        const auto &sent = camera_[reset.channel]->sent();
        if (!results_.check(reset.asserted && reset.frame < (int)sent.size(),
                            "reset placed at the end of camera frame %d was not seen", reset.frame))
            continue;
        results_.note("reset placed at the end of camera frame %d: asserted %.1f ns from its last pixel (aim %ld ns%s)",
                      reset.frame, ((double)reset.asserted - (double)sent[reset.frame].last_pixel) / 1e3,
                      reset.offset_ns, reset.in_burst ? " into its last write burst" : "");
        if (!NETLIST)
            first_clock_report("reset placed at frame " + std::to_string(reset.frame), reset.asserted,
                               reset.asserted + (uint64_t)reset.hold_ns * NS + 5 * US);
        if (reset.in_burst) {
            const sdram::Burst *cut = nullptr;
            for (const sdram::Burst &b : sdram_watch_.bursts)
                if (b.time <= reset.asserted && b.time + 16 * 8000 > reset.asserted)
                    cut = &b;
            results_.note("reset in the last burst of frame %d: %s", reset.frame,
                          cut ? "a write burst was on the pins" : "no write burst was on the pins");
        }
    }

    results_.note("receive counters inside the design: %u frame errors, %u overruns, %u bad requests",
                  dut_->rx_frame_errors, dut_->rx_overruns, dut_->rx_bad_requests);
    if (arp_used_)
        results_.check(arp_expected_ == 0, "%d ARP requests for local_ip were not answered", arp_expected_);

    if (phy_used_) {
        results_.note("MDIO: %zu frames, MDC period %.3f to %.3f us over %ld bits", phy_.done.size(),
                      phy_.period_min_ps / 1e6, phy_.period_max_ps / 1e6, phy_.periods);
        if (results_.check(phy_.periods > 0, "MDIO: no MDC period seen"))
            results_.check(std::fabs(phy_.period_min_ps - MDC_PERIOD_PS) <= 0.02 * MDC_PERIOD_PS
                               && std::fabs(phy_.period_max_ps - MDC_PERIOD_PS) <= 0.02 * MDC_PERIOD_PS,
                           "MDIO: MDC period %.3f to %.3f us, expected 0.512 us within 2 percent",
                           phy_.period_min_ps / 1e6, phy_.period_max_ps / 1e6);
        for (const mdio::Frame &f : phy_.done)
            results_.check(f.preamble >= 32 && f.turnaround_ok,
                           "MDIO frame at %.3f us: preamble of %d ones, turnaround %s", f.start / 1e6, f.preamble,
                           f.turnaround_ok ? "good" : "bad");
    }
}

// ===========================================================================
// Camera frame checks of the fault scenarios
// ===========================================================================

void Bench::sdram_checks()
{
    const int      W = variant_.width, H = variant_.height;
    const uint32_t row_words  = (uint32_t)W / 4;
    const int      slot_shift = channels_ == 1 ? 19 : 18;
    auto slot_of = [&](const sdram::Burst &b) { return (int)(b.address >> slot_shift) & 15; };
    auto channel_of = [&](const sdram::Burst &b) { return channels_ == 1 ? 0 : (int)(b.address >> 22) & 1; };

    // every write burst is whole and carries 64 pixels of a camera row
    if (check_bursts_) {
        int partial = 0, foreign = 0, checked = 0;
        for (const sdram::Burst &b : sdram_watch_.bursts) {
            char where[96];
            std::snprintf(where, sizeof where, "SDRAM write burst at word 0x%06x, %.3f us", b.address, b.time / 1e6);
            if (b.beats != 16 || b.masked || b.cut || (b.address & 15)) {
                if (partial++ < 10)
                    results_.fail("%s: %d whole beats, %d masked, %s", where, b.beats, b.masked,
                                  b.cut ? "cut short" : "not cut");
                continue;
            }
            int      ch     = channel_of(b);
            uint32_t offset = b.address & ((1u << slot_shift) - 1);
            int      y = (int)(offset / row_words), x = (int)(offset % row_words) * 4;
            if (ch >= channels_ || idle_[ch] || y >= H) {
                if (foreign++ < 10)
                    results_.fail("%s: outside the frames of the channels (channel %d row %d)", where, ch, y);
                continue;
            }
            const auto &sent = camera_[ch]->sent();
            bool matched = false;
            int  tried   = 0;
            for (size_t i = sent.size(); i-- > 0 && tried < 3 && !matched;) {
                if (sent[i].vsync_time > b.time || sent[i].image < 0)
                    continue;
                tried++;
                const std::vector<uint8_t> &image = pictures_[ch][sent[i].image].pixels;
                matched = true;
                for (int k = 0; k < 64 && matched; k++)
                    matched = image[(size_t)y * W + x + k] == (uint8_t)(b.data[k / 4] >> (8 * (k % 4)));
            }
            checked++;
            if (!matched && foreign++ < 10)
                results_.fail("%s: channel %d slot %d row %d columns %d to %d hold no camera frame's pixels", where,
                              ch, slot_of(b), y, x, x + 63);
        }
        results_.check(checked > 0, "SDRAM: no write burst was checked");
        results_.note("SDRAM: %zu write bursts, %d checked against the camera rows, %d partial, %d foreign",
                      sdram_watch_.bursts.size(), checked, partial, foreign);
    }

    // A run of bad frames never overwrites the slot of the newest good
    // frame before it, until the first good frame after the run has ended.
    // The frame's own last bursts reach the pins a few microseconds after
    // its eof, well before the next frame starts.
    for (const BadRun &run : bad_runs_) {
        const DutFrame *newest = nullptr, *after = nullptr;
        for (auto &entry : frames_dut_) {
            const DutFrame &f = entry.second;
            if (f.channel != run.channel || f.camera < 0)
                continue;
            if (f.camera < run.first && (!newest || f.camera > newest->camera))
                newest = &f;
            if (f.camera > run.last && (!after || f.camera < after->camera))
                after = &f;
        }
        if (!results_.check(newest && after, "bad run %d to %d: no good frame %s it", run.first, run.last,
                            newest ? "after" : "before"))
            continue;
        int slot = (int)(newest->tag & 15), overwritten = 0;
        const sdram::Burst *first = nullptr;
        for (const sdram::Burst &b : sdram_watch_.bursts)
            if (channel_of(b) == run.channel && slot_of(b) == slot && b.time > newest->eof_time + 20 * US
                && b.time <= after->eof_time) {
                overwritten++;
                if (!first)
                    first = &b;
            }
        int during = -1;
        if (first)
            for (const cam::SentFrame &f : camera_[run.channel]->sent())
                if (f.vsync_time <= first->time)
                    during = f.index;
        results_.check(overwritten == 0,
                       "bad run %d to %d: %d write bursts into slot %d of the newest good frame (tag %u, camera frame "
                       "%d) before the next good frame ended, the first at word 0x%06x at %.3f us during camera "
                       "frame %d",
                       run.first, run.last, overwritten, slot, newest->tag, newest->camera,
                       first ? first->address : 0, first ? first->time / 1e6 : 0.0, during);
        results_.note("bad run %d to %d: newest good frame tag %u in slot %d, next good frame tag %u", run.first,
                      run.last, newest->tag, slot, after->tag);
    }

    // Frames captured with an out-of-range camera clock end bad, and the
    // channel keeps the next whole frame at the nominal rate.
    for (const auto &fast : fast_frames_) {
        bool kept = false;
        for (auto &entry : frames_dut_)
            if (entry.second.channel == fast.first && entry.second.camera == fast.second)
                kept = true;
        const auto &sent = camera_[fast.first]->sent();
        if (fast.second < (int)sent.size() && sent[fast.second].whole)
            results_.check(!kept, "channel %d: camera frame %d, sent at an out-of-range clock, was kept as good",
                           fast.first, fast.second);
    }

    // After a frame that did not end good, the first good frame only refills
    // the templates, so it has no valid fit and no boxes.
    int exercised = 0;
    for (const QuickCheck &q : quick_checks_) {
        const DutFrame *before = nullptr, *quick = nullptr, *next = nullptr;
        for (auto &entry : frames_dut_) {
            const DutFrame &f = entry.second;
            if (f.channel != q.channel || f.camera < 0)
                continue;
            if (f.camera == q.frame - 1)
                before = &f;
            if (f.camera == q.frame)
                quick = &f;
            if (f.camera == q.frame + 1)
                next = &f;
        }
        results_.note("quick start at camera frame %d: frame before %s, quick frame %s", q.frame,
                      before ? "kept" : "not kept", quick ? "kept" : "not kept");
        (void)next;
        const DutFrame *first = before ? nullptr : quick;
        if (!first)
            continue;
        exercised++;
        results_.check(first->datagrams == 1, "quick start %d: first good frame (tag %u) has %d datagrams", q.frame,
                       first->tag, first->datagrams);
        results_.check(first->datagrams == 1 && (first->detection.flags & 3) == 0 && first->detection.distance == 0
                           && first->detection.pairs == 0,
                       "quick start %d: first good frame after the cut one (tag %u) was handed on with %d pairs, "
                       "flags 0x%02x, k_e %d",
                       q.frame, first->tag, first->detection.pairs, first->detection.flags,
                       first->detection.distance);
    }
    if (!quick_checks_.empty())
        results_.check(exercised > 0, "quick start: no quick frame followed a frame cut by a reset");
}

// ===========================================================================
// Resets placed against a camera frame's last pixel
// ===========================================================================
// The time from the request's entry into the receive queue to the raw
// reset is measured once with a pulse on the video domain, before the
// cameras start, and each placed reset is sent that much earlier. A reset
// with a hold is released by a second request, which reaches the register
// one request time later than the hold.

void Bench::calibrate_reset_latency()
{
    if (timed_resets_.empty())
        return;
    Request pulse;
    pulse.purpose = "reset latency calibration";
    pulse.operations.push_back(write_op("domain_reset", 1u << 5));
    pulse.operations.push_back(write_op("domain_reset", 0));
    pulse.earliest = now_ + 1 * US;
    uint64_t before = raw_rise_[5];
    pulse.done = [this, before](const std::vector<uint32_t> &) {
        if (raw_rise_[5] == before || raw_rise_[5] < sent_time_) {
            results_.fail("reset latency calibration: the video reset pulse was not seen");
            return;
        }
        reset_latency_ps_ = (double)(raw_rise_[5] - sent_time_);
        results_.note("reset latency from the request to the raw reset: %.1f ns", reset_latency_ps_ / 1e3);
    };
    send_request(pulse);
    run_until([&] { return host_idle(); }, now_ + 1 * MS, "reset latency calibration");
}

void Bench::timed_reset_trigger(int channel, int frame, int row)
{
    if (row == -1)
        for (const VideoArm &arm : video_arms_)
            if (arm.channel == channel && arm.frame == frame) {
                video_recorder_.arm(arm.count);
                results_.note("video capture armed at camera frame %d", frame);
            }

    // camera clock steps take effect at the frame's VSYNC
    if (row == -1)
        for (const RateStep &r : rate_steps_)
            if (r.channel == channel && r.frame == frame) {
                camera_clock_[channel].set_frequency(r.mhz * 1e6);
                results_.note("channel %d: camera clock %.3f MHz from frame %d", channel, r.mhz, frame);
            }
    if (row == -1) {
        double mhz = CAMERA_HZ / 1e6;
        for (const RateStep &r : rate_steps_)
            if (r.channel == channel && r.frame <= frame)
                mhz = r.mhz;
        if (std::fabs(mhz * 1e6 / CAMERA_HZ - 1.0) > 0.01)
            fast_frames_.insert({channel, frame});
        else if (fast_frames_.count({channel, frame - 1}))
            settling_frames_.insert({channel, frame});
    }

    const cam::Timing &t = timing_[channel];
    if (row != t.height - 3)
        return;
    for (TimedReset &reset : timed_resets_) {
        if (reset.channel != channel || reset.frame != frame)
            continue;
        double period = camera_clock_[channel].period_ps();
        double last   = (double)now_ + ((double)(t.line_clocks() + t.width - 1) + 0.5) * period;
        reset.target  = (uint64_t)(last + reset.offset_ns * 1e3);

        // The last write burst of a frame follows its last pixel by the same
        // time in every frame, so the frame before gives that time.
        if (reset.in_burst) {
            const auto &sent = camera_[channel]->sent();
            uint64_t before = frame > 0 && frame - 1 < (int)sent.size() ? sent[frame - 1].last_pixel : 0;
            const sdram::Burst *next = nullptr;
            for (const sdram::Burst &b : sdram_watch_.bursts)
                if (before && b.time > before && (!next || b.time < next->time))
                    next = &b;
            if (!next) {
                results_.fail("reset in the last burst of frame %d: no burst after the frame before", frame);
                continue;
            }
            reset.target += next->time - before;
            results_.note("reset in the last burst of frame %d: that burst follows the last pixel by %.1f ns", frame,
                          (next->time - before) / 1e3);
        }
        // The matcher's frame_end follows the last pixel by the time seen in
        // the frames before, and the request is sent that much earlier than
        // the lead from a request to the pair buffer's first clock, measured
        // on the attempt before or taken as the reset latency plus 200 ns.
        if (reset.at_frame_end) {
            const auto &sent = camera_[channel]->sent();
            uint64_t    delay = 0;
            for (auto &entry : frames_dut_) {
                const DutFrame &f = entry.second;
                if (f.channel == channel && f.handed && f.camera >= 0 && f.camera < (int)sent.size()
                    && f.handed_time > sent[f.camera].last_pixel)
                    delay = f.handed_time - sent[f.camera].last_pixel;
            }
            if (!delay) {
                results_.fail("first-cycle reset of frame %d: no frame_end of an earlier frame to time it", frame);
                continue;
            }
            // The lead is measured once, on the first attempt. Each attempt's
            // miss, frame_end against the first clock, with the correction
            // and lead it was sent with taken out, gives its miss without
            // correction, and the next attempt is corrected by the mean of
            // those. This takes out the bias of the clock phases that the
            // two measurements do not see and leaves the jitter of the
            // crossings.
            double uncorrected = 0;
            int    measured    = 0;
            for (const TimedReset &done : timed_resets_) {
                if (!done.at_frame_end || !done.sent || done.channel != channel)
                    continue;
                const stats::PortFirst *probe = first_clock_of_pairs(channel, done.sent);
                if (!probe)
                    continue;
                uint64_t first = probe->time;
                if (first_cycle_lead_ps_ == 0)
                    first_cycle_lead_ps_ = (double)(first - done.sent);
                for (auto &entry : frames_dut_)
                    if (entry.second.channel == channel && entry.second.camera == done.frame && entry.second.handed) {
                        uncorrected += (double)entry.second.handed_time - (double)first + done.correction_ps
                                     - (done.lead_ps - first_cycle_lead_ps_);
                        measured++;
                    }
            }
            if (measured)
                first_cycle_correction_ps_ = uncorrected / measured;
            reset.correction_ps = first_cycle_correction_ps_;
            double lead = first_cycle_lead_ps_ > 0 ? first_cycle_lead_ps_ : reset_latency_ps_ + 200e3;
            reset.lead_ps = lead;
            reset.target = (uint64_t)(last + (double)delay - lead + first_cycle_correction_ps_ + reset_latency_ps_);
            results_.note("first-cycle reset of frame %d: frame_end expected %.1f ns after the last pixel, lead %.1f ns, "
                          "correction %.1f ns", frame, delay / 1e3, lead / 1e3, first_cycle_correction_ps_ / 1e3);
        }
        Request pulse;
        pulse.purpose = "reset placed at frame " + std::to_string(frame) + " end " + std::to_string(reset.offset_ns)
                      + " ns";
        if (reset.at_frame_end) {
            size_t index = (size_t)(&reset - timed_resets_.data());
            pulse.done   = [this, index](const std::vector<uint32_t> &) { timed_resets_[index].sent = sent_time_; };
        }
        pulse.operations.push_back(write_op("domain_reset", 1u << reset.bit));
        if (!reset.hold_ns)
            pulse.operations.push_back(write_op("domain_reset", 0));
        pulse.earliest = reset.target > (uint64_t)reset_latency_ps_ ? reset.target - (uint64_t)reset_latency_ps_ : 0;
        send_request(pulse);
        if (reset.hold_ns) {
            Request release;
            release.purpose  = pulse.purpose + " release";
            release.operations.push_back(write_op("domain_reset", 0));
            release.earliest = pulse.earliest + (uint64_t)reset.hold_ns * NS;
            send_request(release);
        }
    }
}

// ===========================================================================
// Resets aimed at the pair buffer's first clock
// ===========================================================================

// The first clock of the pair buffer's pixel side after a reset that
// follows a request sent at the given time.
const stats::PortFirst *Bench::first_clock_of_pairs(int channel, uint64_t after)
{
    std::string name = "channel[" + std::to_string(channel) + "].core.core.pairs.first_pairs";
    for (const stats::PortFirst &f : stats::store().firsts) {
        const stats::Port &port = stats::store().ports.at((size_t)f.port);
        if (f.time > after && f.time < after + 50 * US && port.name.find(name) != std::string::npos)
            return &f;
    }
    return nullptr;
}

// The matcher's frame_end of a frame in flight at a fit reset, offered in
// the pair buffer's first clock, hands over no bank, so that frame gets no
// fit, and the next frame starts the new chain (specification, section 8.4).
void Bench::first_cycle_checks()
{
    int attempts = 0, hits = 0;
    for (const TimedReset &reset : timed_resets_) {
        if (!reset.at_frame_end)
            continue;
        attempts++;
        const stats::PortFirst *probe = reset.sent ? first_clock_of_pairs(reset.channel, reset.sent) : nullptr;
        if (!results_.check(probe != nullptr, "first-cycle reset of frame %d: no first clock of the pair buffer seen",
                            reset.frame))
            continue;
        uint64_t first = probe->time;
        const DutFrame *cut = nullptr, *next = nullptr;
        for (auto &entry : frames_dut_) {
            const DutFrame &f = entry.second;
            if (f.channel != reset.channel)
                continue;
            if (f.camera == reset.frame)
                cut = &f;
            if (f.camera == reset.frame + 1)
                next = &f;
        }
        if (!results_.check(cut && cut->handed, "first-cycle reset of frame %d: the frame has no frame_end",
                            reset.frame))
            continue;
        double miss = ((double)cut->handed_time - (double)first) / 1e3;
        bool   hit  = cut->handed_time == first;
        results_.note("first-cycle reset of frame %d: pair buffer out of reset %.3f us, frame_end %.1f ns from its "
                      "first clock%s", reset.frame, first / 1e6, miss, hit ? ", in that clock" : "");
        if (!hit)
            continue;
        hits++;
        results_.check(probe->offered && !probe->taken, "first-cycle reset of frame %d: the pair buffer's first clock "
                       "was offered %d and took %d, where the frame_end must be offered and not taken", reset.frame,
                       probe->offered, probe->taken);
        results_.check(cut->fits == 0, "first-cycle reset of frame %d: the frame whose frame_end came in the pair "
                       "buffer's first clock was fitted", reset.frame);
        results_.check(next && next->fits > 0, "first-cycle reset of frame %d: the next frame %d has no fit",
                       reset.frame, reset.frame + 1);
    }
    if (attempts)
        results_.check(hits > 0, "first-cycle resets: none of %d attempts put a frame_end in the pair buffer's "
                       "first clock", attempts);
}

// ===========================================================================
// Video picture
// ===========================================================================
// The choice of each video frame is made at its video start of frame t_S,
// 8,801 video clocks before the VSYNC that follows it. An input that
// changes within its window around t_S may be taken or not, so the
// expected picture is built for each way and the capture must equal one.

namespace {

struct Choice {
    int                  channel = 0;
    const DutFrame      *frame   = nullptr;
    std::vector<mtd_box> boxes;
    std::string          why;
};

const uint32_t OUTLINE_RGB = 0xFF0000u;

} // namespace

void Bench::video_checks()
{
    const int W = variant_.width, H = variant_.height;
    const int left = (video::ACTIVE_WIDTH - W) / 2, top = (video::ACTIVE_HEIGHT - H) / 2;
    const uint64_t window = 2 * US;

    // The channel named by video_channel at time t, from the replies.
    auto channel_at = [&](uint64_t t) {
        int channel = 0;
        for (const auto &write : video_channel_writes_)
            if (write.first < t)
                channel = write.second;
        return channels_ == 1 ? 0 : channel;
    };
    // The loss state of a channel at time t, from the status datagrams.
    auto lost_at = [&](int channel, uint64_t t) {
        bool lost = false;
        for (const Status &st : statuses_)
            if (st.start < t)
                lost = st.channel[channel].lost;
        return lost;
    };
    // A reset of the system, pixel or video domain between two times.
    auto reset_between = [&](uint64_t a, uint64_t b) {
        return std::any_of(reset_windows_.begin(), reset_windows_.end(), [&](const Window &w) {
            return (w.domain == 0 || w.domain == 1 || w.domain == 3) && w.start >= a && w.start <= b;
        });
    };

    for (const video::Capture &c : video_recorder_.frames) {
        if (!results_.check(c.complete, "video frame %d: capture incomplete (%d lines)", c.index, c.lines))
            continue;
        uint64_t t_s = c.vsync_time - (uint64_t)(8801 * 1e12 / VIDEO_HZ);

        // every way the inputs near t_S can be taken
        std::vector<Choice> choices;
        for (uint64_t channel_cut : {t_s - window, t_s + window})
            for (uint64_t list_cut : {t_s - window, t_s + window})
                for (uint64_t frame_cut : {t_s - window, t_s})
                    for (uint64_t loss_cut : {t_s - window, t_s + 10 * US}) {
                        Choice choice;
                        choice.channel = channel_at(channel_cut);

                        // held list: the newest taken while its channel was named
                        const DutFrame *held = nullptr;
                        for (auto &entry : frames_dut_) {
                            const DutFrame &f = entry.second;
                            if (f.datagrams != 1 || f.detection.start >= list_cut
                                || channel_at(f.detection.start) != f.channel)
                                continue;
                            if (!held || f.detection.start > held->detection.start)
                                held = &f;
                        }
                        if (held && (lost_at(held->channel, loss_cut) || reset_between(held->detection.start, t_s)))
                            held = nullptr;

                        if (held && held->channel == choice.channel && (held->detection.flags & 2)
                            && held->camera >= 0) {
                            choice.frame = held;
                            choice.boxes = held->detection.boxes;
                            choice.why   = "list of tag " + std::to_string(held->tag);
                        } else {
                            for (auto &entry : frames_dut_) {
                                const DutFrame &f = entry.second;
                                if (f.channel != choice.channel || !f.good || f.camera < 0)
                                    continue;
                                uint64_t last = camera_[f.channel]->sent()[f.camera].last_pixel;
                                if (last >= frame_cut || reset_between(last, t_s))
                                    continue;
                                if (!choice.frame || f.camera > choice.frame->camera)
                                    choice.frame = &f;
                            }
                            choice.why = choice.frame ? "newest good frame, tag " + std::to_string(choice.frame->tag)
                                                      : "no picture";
                        }
                        bool seen = false;
                        for (const Choice &other : choices)
                            seen = seen || (other.channel == choice.channel && other.frame == choice.frame
                                            && other.boxes.size() == choice.boxes.size());
                        if (!seen)
                            choices.push_back(choice);
                    }

        // comparison over the whole active area
        std::string report;
        bool        matched = false;
        for (const Choice &choice : choices) {
            std::vector<uint8_t> expected_grey;
            std::vector<uint8_t> outline((size_t)W * H, 0);
            if (choice.frame) {
                const DutFrame &f = *choice.frame;
                expected_grey = pictures_[f.channel][camera_[f.channel]->sent()[f.camera].image].pixels;
                for (const mtd_box &b : choice.boxes) {
                    for (int x = std::max(0, b.x0); x <= std::min(W - 1, b.x1); x++)
                        for (int y : {b.y0, b.y1})
                            if (y >= 0 && y < H)
                                outline[(size_t)y * W + x] = 1;
                    for (int y = std::max(0, b.y0); y <= std::min(H - 1, b.y1); y++)
                        for (int x : {b.x0, b.x1})
                            if (x >= 0 && x < W)
                                outline[(size_t)y * W + x] = 1;
                }
            }
            long wrong = 0, outline_wrong = 0, outside_wrong = 0;
            std::string first;
            for (int v = 0; v < video::ACTIVE_HEIGHT; v++)
                for (int h = 0; h < video::ACTIVE_WIDTH; h++) {
                    int  x = h - left, y = v - top;
                    bool inside = choice.frame && x >= 0 && x < W && y >= 0 && y < H;
                    bool line   = inside && outline[(size_t)y * W + x];
                    uint32_t expected = !inside ? 0u : line ? OUTLINE_RGB
                                                            : (uint32_t)expected_grey[(size_t)y * W + x] * 0x010101u;
                    uint32_t got = c.at(h, v);
                    if (got == expected)
                        continue;
                    (line ? outline_wrong : inside ? wrong : outside_wrong)++;
                    if (first.empty()) {
                        char text[160];
                        std::snprintf(text, sizeof text, "first at h %d v %d: 0x%06x for 0x%06x", h, v, got, expected);
                        first = text;
                    }
                }
            char text[400];
            std::snprintf(text, sizeof text,
                          "%schannel %d, %s, %zu boxes: %ld picture, %ld outline and %ld outside pixels differ%s%s",
                          report.empty() ? "" : "; ", choice.channel, choice.why.c_str(), choice.boxes.size(), wrong,
                          outline_wrong, outside_wrong, first.empty() ? "" : ", ", first.c_str());
            report += text;
            if (wrong == 0 && outline_wrong == 0 && outside_wrong == 0) {
                matched = true;
                results_.note("video frame %d (start of frame at %.3f us) shows channel %d, %s, with %zu boxes",
                              c.index, t_s / 1e6, choice.channel, choice.why.c_str(), choice.boxes.size());
                break;
            }
        }
        results_.check(matched, "video frame %d (start of frame at %.3f us): no expected picture matches: %s",
                       c.index, t_s / 1e6, report.c_str());
    }
    results_.note("video starts seen at %zu VSYNCs", video_starts_.size());
}

// A fault inside a run of bad frames, after the run's first, finds the
// channel lost already, so it gives no loss change of its own.
bool Bench::repeated_fault(int channel, int frame) const
{
    for (const BadRun &run : bad_runs_)
        if (run.channel == channel && frame > run.first && frame <= run.last)
            return true;
    return false;
}
