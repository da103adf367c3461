// ---------------------------------------------------------------------------
// tb_ethernet.cpp   Ethernet testbench with RGMII host and scoreboard
// ---------------------------------------------------------------------------
#include <functional>
#include <memory>

#include "Vtb_ethernet_top.h"
#include "verilated.h"

#include "shell_tb.h"

namespace {

using tbs::Results;
using Bytes = std::vector<uint8_t>;

// register reset values
constexpr uint64_t LOCAL_MAC     = 0x020A4E4D0001ull;
constexpr uint32_t LOCAL_IP      = 0xC0A80A02u;
constexpr uint64_t HOST_MAC      = 0xFFFFFFFFFFFFull;
constexpr uint32_t HOST_IP       = 0xC0A80A01u;
constexpr uint16_t HOST_PORT     = 0x1388;
constexpr uint16_t REGISTER_PORT = 0x1389;

// the flight computer as seen by the testbench
constexpr uint64_t PEER_MAC  = 0x0050C2A0B0C1ull;
constexpr uint32_t PEER_IP   = 0xC0A80A63u;
constexpr uint16_t PEER_PORT = 0xC350;

void put16(Bytes &b, uint32_t v)
{
    b.push_back((uint8_t)(v >> 8));
    b.push_back((uint8_t)v);
}
void put32(Bytes &b, uint32_t v)
{
    put16(b, v >> 16);
    put16(b, v);
}
void put48(Bytes &b, uint64_t v)
{
    put16(b, (uint32_t)(v >> 32));
    put32(b, (uint32_t)v);
}
uint64_t be48(const uint8_t *p) { return (uint64_t)tbs::be16(p) << 32 | tbs::be32(p + 2); }

// ===========================================================================
// Frames seen at the transmit pins
// ===========================================================================

struct Datagram {
    uint64_t              end_ps = 0;
    uint64_t              start_ps = 0;
    bool                  arp = false;
    uint64_t              destination_mac = 0;
    uint32_t              destination_ip = 0;
    uint16_t              source_port = 0, destination_port = 0;
    uint16_t              identification = 0;
    std::vector<uint32_t> words;
    Bytes                 arp_body;
    int                   type = -1;
};

struct Sent {
    int                   channel;
    std::vector<uint32_t> words;
    uint64_t              taken_ps;
    uint64_t              end_ps;
    bool                  received = false;
};

// ===========================================================================
// Bench
// ===========================================================================

class Bench {
public:
    Bench(VerilatedContext *context, Vtb_ethernet_top *dut, uint32_t seed)
        : context_(context), dut_(dut), random_(seed)
    {
        sys_ = tbs::Clock(8000.0, 0.0);
        pix_ = tbs::Clock(11200.0, 3100.0);
        rx_  = tbs::Clock(8000.0 * (1.0 + 60e-6), 2700.0, 40.0, 5.0e8);
    }

    int run();

private:
    // ---- simulation
    void step();
    void run_for(uint64_t ps);
    bool wait_for(std::function<bool()> done, uint64_t limit_ps);

    // ---- transmit side decoder
    void tx_sample(bool before_fall);
    void tx_frame(const Bytes &frame, uint64_t start_ps);

    // ---- receive side driver
    void  rx_edge(bool rising);
    void  send_frame(const Bytes &ethernet, bool corrupt_fcs = false);
    Bytes udp_frame(uint64_t dst_mac, uint32_t dst_ip, uint16_t dst_port, const Bytes &payload, bool bad_checksum);
    Bytes arp_request(uint32_t target_ip);

    // ---- list ports
    void pix_edge();
    void push_payload(int channel, const std::vector<uint32_t> &words);
    std::vector<uint32_t> detection_payload(int channel, int boxes);

    // ---- register requests
    struct Operation {
        bool     write;
        uint32_t address;
        uint32_t data;
    };
    std::vector<uint32_t> request_words(uint16_t sequence, const std::vector<Operation> &ops);
    bool                  request(const std::vector<Operation> &ops, std::vector<uint32_t> *reply_words,
                                  uint16_t sequence, bool expect_reply = true);
    uint32_t              model_read(uint32_t address, uint32_t &status);
    void                  model_write(uint32_t address, uint32_t data);

    // ---- checks
    void check_status(const Datagram &d);
    void match_detection(const Datagram &d);

    // ---- tests
    void test_registers();
    void test_bad_requests();
    void test_receive_counters();
    void test_arp();
    void test_detections();
    void test_drop();
    void test_priority();
    void test_status();
    void test_pixel_reset_counts();
    void final_checks();

    // ---- pixel reset helpers
    void pixel_reset_after_last(int channel, uint64_t clocks);
    void pixel_reset_after_first(int channel, size_t payload, uint64_t clocks);
    void pixel_reset_pulse();
    bool status_counts(uint64_t after_ps, uint32_t counts[2]);

    VerilatedContext *context_;
    Vtb_ethernet_top *dut_;
    Results           results_;
    std::mt19937      random_;
    tbs::Clock        sys_, pix_, rx_;
    uint64_t          now_ = 0;
    uint64_t          sim_errors_ = 0;
    bool              unwritten_seen_ = false;

    // transmit decoder
    bool     tx_low_valid_ = false;
    uint8_t  tx_low_ = 0;
    bool     tx_en_low_ = false;
    Bytes    tx_bytes_;
    bool     tx_active_ = false;
    uint64_t tx_start_ = 0;
    int      tx_idle_ = 100;
    std::deque<Datagram> received_;
    std::vector<Datagram> log_;
    int      identification_next_ = -1;

    // receive driver
    std::deque<std::pair<uint8_t, bool>> rx_queue_;
    uint8_t                              rx_byte_ = 0;
    bool                                 rx_dv_ = false;

    // list ports
    std::deque<uint32_t> list_words_[2];
    std::deque<bool>     list_last_flags_[2];
    std::vector<Sent>    sent_;
    std::deque<size_t>   pending_sent_[2];
    size_t               words_taken_[2] = {0, 0};
    size_t               next_match_[2] = {0, 0};

    // expected register contents
    std::map<uint32_t, uint32_t> registers_;
    uint64_t                     host_mac_  = HOST_MAC;
    uint32_t                     host_ip_   = HOST_IP;
    uint16_t                     host_port_ = HOST_PORT;

    // status inputs and expectations
    uint16_t status_sequence_next_ = 0;
    bool     status_sequence_known_ = false;
    uint32_t detections_seen_[2]   = {0, 0};
    uint64_t last_periodic_        = 0;
    uint32_t period_us_            = 33333;
    int      periodic_checked_     = 0;
};

// ===========================================================================
// Simulation loop
// ===========================================================================

void Bench::step()
{
    uint64_t t = std::min({sys_.next(), pix_.next(), rx_.next()});
    now_       = t;
    context_->time(t);

    // The transmit pins follow the level of the clock, so they are read
    // just before each of its edges.
    if (sys_.next() == t)
        tx_sample(sys_.level());

    bool pix_rise = pix_.next() == t && !pix_.level();
    bool list_take[2];
    for (int c = 0; c < 2; c++)
        list_take[c] = pix_rise && ((dut_->list_valid >> c) & 1) && ((dut_->list_ready >> c) & 1);

    int rx_edge_kind = -1;
    if (sys_.next() == t)
        dut_->sys_clk = sys_.toggle();
    if (pix_.next() == t)
        dut_->pix_clk = pix_.toggle();
    if (rx_.next() == t) {
        dut_->eth_rx_clk = rx_.toggle();
        rx_edge_kind     = dut_->eth_rx_clk;
    }
    dut_->eval();

    for (int c = 0; c < 2; c++)
        if (list_take[c]) {
            if (words_taken_[c]++ == 0)
                sent_[pending_sent_[c].front()].taken_ps = t;
            if (list_last_flags_[c].front()) {
                pending_sent_[c].pop_front();
                words_taken_[c] = 0;
            }
            list_words_[c].pop_front();
            list_last_flags_[c].pop_front();
        }
    if (pix_rise)
        pix_edge();
    if (rx_edge_kind >= 0)
        rx_edge(rx_edge_kind == 1);
    dut_->eval();

    if (dut_->unwritten_read && !unwritten_seen_) {
        unwritten_seen_ = true;
        results_.fail("a register without reset was read before its first write at %.3f us", t / 1e6);
    }

    if (context_->errorCount() != sim_errors_) {
        sim_errors_ = context_->errorCount();
        results_.fail("simulation reported an error at %.3f us", t / 1e6);
    }
}

void Bench::run_for(uint64_t ps)
{
    uint64_t end = now_ + ps;
    while (std::min({sys_.next(), pix_.next(), rx_.next()}) <= end)
        step();
    now_ = end;
}

bool Bench::wait_for(std::function<bool()> done, uint64_t limit_ps)
{
    uint64_t end = now_ + limit_ps;
    while (!done() && now_ < end)
        step();
    return done();
}

// ===========================================================================
// RGMII transmit decoder
// ===========================================================================

void Bench::tx_sample(bool clock_high)
{
    uint32_t nibble = dut_->eth_txd;
    bool     ctl    = dut_->eth_tx_ctl;
    if (clock_high) {
        tx_low_       = (uint8_t)nibble;
        tx_en_low_    = ctl;
        tx_low_valid_ = true;
        return;
    }
    if (!tx_low_valid_)
        return;
    tx_low_valid_ = false;
    bool    en    = tx_en_low_;
    bool    er    = ctl ^ en;
    uint8_t value = (uint8_t)(tx_low_ | nibble << 4);
    if (er)
        results_.fail("TX_ER asserted at %.3f us", now_ / 1e6);
    if (en) {
        if (!tx_active_) {
            tx_active_ = true;
            tx_start_  = now_;
            tx_bytes_.clear();
            results_.check(tx_idle_ >= 12, "inter-frame gap of %d bytes before the frame at %.3f us", tx_idle_,
                           now_ / 1e6);
        }
        tx_bytes_.push_back(value);
    } else {
        if (tx_active_) {
            tx_active_ = false;
            tx_idle_   = 0;
            tx_frame(tx_bytes_, tx_start_);
        }
        tx_idle_++;
    }
}

void Bench::tx_frame(const Bytes &f, uint64_t start_ps)
{
    // preamble and start delimiter
    size_t n = f.size();
    bool   preamble = n >= 8;
    for (size_t i = 0; i < 7 && preamble; i++)
        preamble = f[i] == 0x55;
    if (!results_.check(preamble && f[7] == 0xD5, "frame at %.3f us has no 7-byte preamble and SFD", start_ps / 1e6))
        return;
    const uint8_t *e      = f.data() + 8;
    size_t         length = n - 8;
    if (!results_.check(length >= 64, "frame of %zu bytes is below the 64-byte minimum", length))
        return;
    uint32_t fcs = (uint32_t)e[length - 4] | e[length - 3] << 8 | e[length - 2] << 16 | (uint32_t)e[length - 1] << 24;
    if (!results_.check(tbs::crc32(e, length - 4) == fcs, "frame at %.3f us has a bad FCS", start_ps / 1e6))
        return;
    results_.check(be48(e + 6) == LOCAL_MAC, "frame source MAC %012llx", (unsigned long long)be48(e + 6));

    Datagram d;
    d.start_ps        = start_ps;
    d.end_ps          = now_;
    d.destination_mac = be48(e);
    uint16_t type     = tbs::be16(e + 12);
    if (type == 0x0806) {
        d.arp = true;
        d.arp_body.assign(e + 14, e + 14 + 28);
        log_.push_back(d);
        received_.push_back(d);
        return;
    }
    if (!results_.check(type == 0x0800, "frame type %04x is neither IPv4 nor ARP", type))
        return;

    // IPv4 header
    const uint8_t *ip     = e + 14;
    uint16_t       total  = tbs::be16(ip + 2);
    results_.check(ip[0] == 0x45, "IPv4 version and length %02x", ip[0]);
    results_.check(tbs::ip_checksum(ip, 20) == 0, "IPv4 header checksum wrong");
    results_.check(tbs::be16(ip + 6) == 0x4000, "IPv4 flags and offset %04x, expected don't-fragment",
                   tbs::be16(ip + 6));
    results_.check(ip[8] == 64 && ip[9] == 17, "IPv4 TTL %u protocol %u", ip[8], ip[9]);
    results_.check(tbs::be32(ip + 12) == LOCAL_IP, "IPv4 source %08x", tbs::be32(ip + 12));
    d.destination_ip = tbs::be32(ip + 16);
    d.identification = tbs::be16(ip + 4);
    if (identification_next_ >= 0)
        results_.check(d.identification == (uint16_t)identification_next_,
                       "IPv4 identification %u, expected %u (one more than the last datagram)", d.identification,
                       identification_next_);
    identification_next_ = (uint16_t)(d.identification + 1);
    if (!results_.check(total >= 28 && 14u + total <= length - 4, "IPv4 total length %u in a frame of %zu bytes",
                        total, length))
        return;
    for (size_t i = 14u + total; i < length - 4; i++)
        if (e[i] != 0) {
            results_.fail("pad byte %zu is %02x", i, e[i]);
            break;
        }

    // UDP, checksum sent as zero
    const uint8_t *udp = ip + 20;
    d.source_port      = tbs::be16(udp);
    d.destination_port = tbs::be16(udp + 2);
    uint16_t udp_length = tbs::be16(udp + 4);
    results_.check(udp_length == total - 20, "UDP length %u, IPv4 total %u", udp_length, total);
    results_.check(tbs::be16(udp + 6) == 0, "UDP checksum %04x, expected zero", tbs::be16(udp + 6));
    size_t payload = udp_length - 8u;
    if (!results_.check(payload % 4 == 0 && payload >= 4, "payload of %zu bytes is not whole words", payload))
        return;
    for (size_t i = 0; i < payload; i += 4)
        d.words.push_back(tbs::be32(udp + 8 + i));
    d.type = (int)((d.words[0] >> 8) & 0xFF);
    results_.check((d.words[0] >> 16) == 0x4E4D && (d.words[0] & 0xFF) == 1, "payload header %08x", d.words[0]);
    log_.push_back(d);
    received_.push_back(d);

    if (d.type == 0x02)
        check_status(d);
    else if (d.type == 0x01)
        match_detection(d);
}

// ===========================================================================
// RGMII receive driver
// ===========================================================================
// The PHY centres data on the clock: the low nibble and RX_DV are stable
// at the rising edge, the high nibble and RX_DV xor RX_ER at the falling one.

void Bench::rx_edge(bool rising)
{
    if (rising) {
        dut_->eth_rxd    = rx_byte_ >> 4;
        dut_->eth_rx_ctl = rx_dv_;
        return;
    }
    if (rx_queue_.empty()) {
        rx_byte_ = 0;
        rx_dv_   = false;
    } else {
        rx_byte_ = rx_queue_.front().first;
        rx_dv_   = rx_queue_.front().second;
        rx_queue_.pop_front();
    }
    dut_->eth_rxd    = rx_byte_ & 0xF;
    dut_->eth_rx_ctl = rx_dv_;
}

void Bench::send_frame(const Bytes &ethernet, bool corrupt_fcs)
{
    Bytes frame = ethernet;
    while (frame.size() < 60)
        frame.push_back(0);
    uint32_t fcs = tbs::crc32(frame.data(), frame.size());
    if (corrupt_fcs)
        fcs ^= 0x00010000u;
    for (int i = 0; i < 4; i++)
        frame.push_back((uint8_t)(fcs >> (8 * i)));
    for (int i = 0; i < 7; i++)
        rx_queue_.push_back({0x55, true});
    rx_queue_.push_back({0xD5, true});
    for (uint8_t b : frame)
        rx_queue_.push_back({b, true});
    for (int i = 0; i < 12; i++)
        rx_queue_.push_back({0, false});
}

Bytes Bench::udp_frame(uint64_t dst_mac, uint32_t dst_ip, uint16_t dst_port, const Bytes &payload,
                       bool bad_checksum)
{
    Bytes f;
    put48(f, dst_mac);
    put48(f, PEER_MAC);
    put16(f, 0x0800);
    Bytes ip;
    ip.push_back(0x45);
    ip.push_back(0);
    put16(ip, (uint32_t)(28 + payload.size()));
    put16(ip, (uint32_t)(random_() & 0xFFFF));
    put16(ip, 0x4000);
    ip.push_back(64);
    ip.push_back(17);
    put16(ip, 0);
    put32(ip, PEER_IP);
    put32(ip, dst_ip);
    uint16_t sum = tbs::ip_checksum(ip.data(), ip.size());
    if (bad_checksum)
        sum ^= 0x0100;
    ip[10] = (uint8_t)(sum >> 8);
    ip[11] = (uint8_t)sum;
    f.insert(f.end(), ip.begin(), ip.end());
    put16(f, PEER_PORT);
    put16(f, dst_port);
    put16(f, (uint32_t)(8 + payload.size()));
    put16(f, 0);
    f.insert(f.end(), payload.begin(), payload.end());
    return f;
}

Bytes Bench::arp_request(uint32_t target_ip)
{
    Bytes f;
    put48(f, 0xFFFFFFFFFFFFull);
    put48(f, PEER_MAC);
    put16(f, 0x0806);
    put16(f, 1);
    put16(f, 0x0800);
    f.push_back(6);
    f.push_back(4);
    put16(f, 1);
    put48(f, PEER_MAC);
    put32(f, PEER_IP);
    put48(f, 0);
    put32(f, target_ip);
    return f;
}

// ===========================================================================
// Detection payloads from the cores
// ===========================================================================

void Bench::pix_edge()
{
    uint64_t valid = 0, last = 0, data = 0;
    for (int c = 0; c < 2; c++)
        if (!list_words_[c].empty()) {
            valid |= 1u << c;
            last |= (uint64_t)list_last_flags_[c].front() << c;
            data |= (uint64_t)list_words_[c].front() << (32 * c);
        }
    dut_->list_valid = valid;
    dut_->list_last  = last;
    dut_->list_data  = data;
}

// detection payload layout with random content
std::vector<uint32_t> Bench::detection_payload(int channel, int boxes)
{
    std::vector<uint32_t> w;
    static uint16_t       tag = 100;
    tag++;
    w.push_back(0x4E4D0101u);
    w.push_back((uint32_t)channel << 24 | (random_() & 0x1F) << 16 | tag);
    w.push_back((uint32_t)random_());
    w.push_back((uint32_t)(random_() % 5) << 24 | (uint32_t)boxes << 16 | (uint32_t)(boxes + random_() % 3));
    w.push_back((uint32_t)random_());
    for (int k = 5; k <= 10; k++)
        w.push_back((uint32_t)random_());
    w.push_back((uint32_t)(random_() & 0xFF) << 24);
    for (int b = 0; b < boxes; b++) {
        w.push_back((uint32_t)random_() & 0x07FF07FFu);
        w.push_back((uint32_t)random_() & 0x07FF07FFu);
    }
    return w;
}

void Bench::push_payload(int channel, const std::vector<uint32_t> &words)
{
    for (size_t i = 0; i < words.size(); i++) {
        list_words_[channel].push_back(words[i]);
        list_last_flags_[channel].push_back(i + 1 == words.size());
    }
    sent_.push_back({channel, words, 0, 0, false});
    pending_sent_[channel].push_back(sent_.size() - 1);
}

// Detection datagrams of a channel arrive in the order pushed, each one
// whole; a payload that never arrives was dropped.
void Bench::match_detection(const Datagram &d)
{
    int channel = (int)(d.words.size() > 1 ? d.words[1] >> 24 : 0);
    results_.check(d.destination_mac == host_mac_ && d.destination_ip == host_ip_ && d.destination_port == host_port_,
                   "detection datagram to %012llx %08x port %u, host is %012llx %08x port %u",
                   (unsigned long long)d.destination_mac, d.destination_ip, d.destination_port,
                   (unsigned long long)host_mac_, host_ip_, host_port_);
    results_.check(d.source_port == REGISTER_PORT, "detection datagram from port %u", d.source_port);
    for (size_t k = next_match_[channel & 1]; k < sent_.size(); k++) {
        Sent &s = sent_[k];
        if (s.channel != channel || s.received)
            continue;
        if (s.words == d.words) {
            s.received  = true;
            s.end_ps    = d.end_ps;
            next_match_[channel & 1] = k + 1;
            detections_seen_[channel & 1]++;
            results_.pass();
            return;
        }
    }
    results_.fail("detection datagram of channel %d with %zu words (tag %u) matches no payload pushed after the "
                  "last one received",
                  channel, d.words.size(), d.words.size() > 1 ? d.words[1] & 0xFFFF : 0);
}

// ===========================================================================
// Register requests
// ===========================================================================

uint32_t Bench::model_read(uint32_t address, uint32_t &status)
{
    status = 0;
    if (registers_.count(address))
        return registers_[address];
    status = 2;
    return 0;
}

void Bench::model_write(uint32_t address, uint32_t data)
{
    if (!registers_.count(address))
        return;
    switch (address) {
    case 0x00: case 0x04: case 0x30: case 0x38: case 0x60: return;
    case 0x14: case 0x20: registers_[address] = data & 0xFFFF; break;
    case 0x08: registers_[address] = data & 7; break;
    case 0x0C: registers_[address] = data & 0x3F; break;
    default: registers_[address] = data;
    }
    host_mac_  = (uint64_t)registers_[0x20] << 32 | registers_[0x24];
    host_ip_   = registers_[0x28];
    host_port_ = (uint16_t)(registers_[0x2C] >> 16);
}

std::vector<uint32_t> Bench::request_words(uint16_t sequence, const std::vector<Operation> &ops)
{
    std::vector<uint32_t> w;
    w.push_back(0x4E4D1001u);
    w.push_back((uint32_t)sequence << 16 | (uint32_t)ops.size());
    for (const Operation &op : ops) {
        w.push_back((op.write ? 1u : 0u) << 24 | (op.address & 0xFFFF));
        w.push_back(op.write ? op.data : 0u);
    }
    return w;
}

// Sends one request and checks its reply word by word against the model.
bool Bench::request(const std::vector<Operation> &ops, std::vector<uint32_t> *reply_words, uint16_t sequence,
                    bool expect_reply)
{
    std::vector<uint32_t> words = request_words(sequence, ops);
    Bytes                 payload;
    for (uint32_t w : words)
        put32(payload, w);
    send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, REGISTER_PORT, payload, false));

    // expected reply, operations in order
    std::vector<uint32_t> expect;
    expect.push_back(0x4E4D1101u);
    expect.push_back((uint32_t)sequence << 16 | (uint32_t)ops.size());
    for (const Operation &op : ops) {
        uint32_t status = 0, data = 0;
        if (op.write) {
            model_read(op.address, status);
            model_write(op.address, op.data);
            data = op.data;
        } else {
            data = model_read(op.address, status);
        }
        expect.push_back((op.write ? 1u : 0u) << 24 | status << 16 | (op.address & 0xFFFF));
        expect.push_back(data);
    }

    size_t before = log_.size();
    auto   replied = [&]() {
        for (size_t k = before; k < log_.size(); k++)
            if (!log_[k].arp && log_[k].type == 0x11)
                return true;
        return false;
    };
    bool got = wait_for(replied, 60000000ull);
    if (!expect_reply) {
        results_.check(!got, "a request that must be dropped (sequence %u) was answered", sequence);
        return !got;
    }
    if (!results_.check(got, "no reply to request %u of %zu operations within 60 us", sequence, ops.size()))
        return false;
    const Datagram *d = nullptr;
    for (size_t k = before; k < log_.size(); k++)
        if (!log_[k].arp && log_[k].type == 0x11)
            d = &log_[k];
    results_.check(d->destination_mac == PEER_MAC && d->destination_ip == PEER_IP && d->destination_port == PEER_PORT,
                   "reply sent to %012llx %08x port %u instead of the requester", (unsigned long long)d->destination_mac,
                   d->destination_ip, d->destination_port);
    results_.check(d->source_port == REGISTER_PORT, "reply from port %u", d->source_port);
    if (!results_.check(d->words.size() == expect.size(), "reply to request %u has %zu words, expected %zu", sequence,
                        d->words.size(), expect.size()))
        return false;
    for (size_t i = 0; i < expect.size(); i++) {
        // time_us and events reads are checked elsewhere
        uint32_t read_address = expect[i - (i >= 3 && i % 2 == 1 ? 1 : 0)] & 0xFFFF;
        if (i >= 3 && i % 2 == 1 && (read_address == 0x30 || read_address == 0x38) && !(expect[i - 1] >> 24))
            continue;
        if (!results_.check(d->words[i] == expect[i], "reply to request %u word %zu: expected %08x, got %08x", sequence,
                            i, expect[i], d->words[i]))
            break;
    }
    if (reply_words)
        *reply_words = d->words;
    return true;
}

// ===========================================================================
// Status datagrams
// ===========================================================================

void Bench::check_status(const Datagram &d)
{
    if (!results_.check(d.words.size() == 10, "status datagram of %zu words, expected 10", d.words.size()))
        return;
    results_.check(d.words[9] == (dut_->overrun & 3u), "status word 9 %08x, cause 7 bits %x", d.words[9],
                   dut_->overrun & 3u);
    results_.check(d.destination_mac == host_mac_ && d.destination_ip == host_ip_ && d.destination_port == host_port_,
                   "status datagram to %012llx %08x port %u", (unsigned long long)d.destination_mac, d.destination_ip,
                   d.destination_port);
    uint16_t sequence = (uint16_t)(d.words[1] >> 16);
    uint32_t reason   = d.words[1] & 0xFF;
    if (status_sequence_known_)
        results_.check(sequence == status_sequence_next_, "status sequence %u, expected %u", sequence,
                       status_sequence_next_);
    status_sequence_known_ = true;
    status_sequence_next_  = (uint16_t)(sequence + 1);
    results_.check(((d.words[1] >> 8) & 0xFF) == 2, "status channel count %u", (d.words[1] >> 8) & 0xFF);
    results_.check(reason <= 1, "status reason %u", reason);
    uint32_t time = d.words[2];
    uint32_t now_us = dut_->time_us;
    results_.check(time <= now_us && now_us - time < 20, "status time %u, time at the pins %u", time, now_us);
    for (int c = 0; c < 2; c++) {
        uint32_t a = d.words[3 + 3 * c], b = d.words[4 + 3 * c], e = d.words[5 + 3 * c];
        uint32_t lost   = (dut_->lost >> c) & 1;
        uint32_t causes = (dut_->causes >> (7 * c)) & 0x7F;
        uint32_t expect_a = lost << 31 | causes << 24 | ((dut_->generation >> (8 * c)) & 0xFF) << 16 |
                            ((dut_->first_tag >> (16 * c)) & 0xFFFF);
        uint32_t expect_b = ((dut_->frames_good >> (16 * c)) & 0xFFFF) << 16 | ((dut_->frames_bad >> (16 * c)) & 0xFFFF);
        results_.check(a == expect_a, "status channel %d word a %08x, expected %08x", c, a, expect_a);
        results_.check(b == expect_b, "status channel %d frames %08x, expected %08x", c, b, expect_b);
        results_.check((e >> 16) == detections_seen_[c],
                       "status channel %d counts %u detection datagrams, %u were seen before it", c, e >> 16,
                       detections_seen_[c]);
    }
    if (reason == 0) {
        if (last_periodic_ && period_us_ < 5000) {
            double gap = (d.start_ps - last_periodic_) / 1e6;
            results_.check(gap > period_us_ - 15.0 && gap < period_us_ + 15.0,
                           "periodic status datagrams %.1f us apart, period %u us", gap, period_us_);
            periodic_checked_++;
        }
        last_periodic_ = d.start_ps;
    }
}

// ===========================================================================
// Tests
// ===========================================================================

void Bench::test_registers()
{
    // reads of the identification and the reset values
    std::vector<Operation> ops = {{false, 0x00, 0}, {false, 0x04, 0}, {false, 0x08, 0}, {false, 0x14, 0},
                                  {false, 0x18, 0}, {false, 0x1C, 0}, {false, 0x2C, 0}, {false, 0x34, 0}};
    std::vector<uint32_t> reply;
    request(ops, &reply, 0x0101);

    // random requests of 1 to 16 operations, reads seeing earlier writes
    static const uint32_t writable[] = {0x34, 0x34, 0x34, 0x24, 0x28, 0x20};
    static const uint32_t readable[] = {0x00, 0x04, 0x08, 0x10, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0x30, 0x34,
                                        0x60, 0x64, 0x68, 0x0A0, 0x0FC, 0x400, 0x1234, 0x0110, 0x0278};
    for (int r = 0; r < 24; r++) {
        int n = r < 16 ? r + 1 : 1 + (int)(random_() % 16);
        std::vector<Operation> list;
        for (int k = 0; k < n; k++) {
            if (random_() % 2)
                list.push_back({true, writable[random_() % 6], (uint32_t)random_()});
            else
                list.push_back({false, readable[random_() % (sizeof readable / sizeof readable[0])], 0});
        }
        request(list, nullptr, (uint16_t)(0x2000 + r));
    }
    // the host address back to a fixed one for the datagram checks
    request({{true, 0x20, 0x00001234}, {true, 0x24, 0x56789ABC}, {true, 0x28, 0xC0A80A0B}, {false, 0x20, 0}},
            nullptr, 0x2100);
}

void Bench::test_bad_requests()
{
    uint16_t before = dut_->bad_request_count;
    struct Bad {
        const char *what;
        uint32_t    word0;
        uint32_t    count;
    } bad[] = {
        {"bad magic", 0x4E4C1001u, 1},  {"reply type", 0x4E4D1101u, 1}, {"bad version", 0x4E4D1002u, 1},
        {"zero operations", 0x4E4D1001u, 0}, {"17 operations", 0x4E4D1001u, 17},
    };
    int counted = 0;
    for (const Bad &b : bad) {
        Bytes payload;
        put32(payload, b.word0);
        put32(payload, 0x7700u << 16 | b.count);
        for (uint32_t k = 0; k < std::max(1u, b.count); k++) {
            put32(payload, 0x00000000u);
            put32(payload, 0);
        }
        size_t log_before = log_.size();
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, REGISTER_PORT, payload, false));
        run_for(30000000ull);
        bool answered = false;
        for (size_t k = log_before; k < log_.size(); k++)
            answered |= !log_[k].arp && log_[k].type == 0x11;
        results_.check(!answered, "request with %s was answered", b.what);
        counted++;
    }
    uint16_t after = dut_->bad_request_count;
    results_.check((uint16_t)(after - before) == counted, "bad requests counted %u, sent %d",
                   (uint16_t)(after - before), counted);

    // frames that are not requests to this port are ignored
    std::vector<uint32_t> words = request_words(0x7701, {{false, 0x00, 0}});
    Bytes                 payload;
    for (uint32_t w : words)
        put32(payload, w);
    struct Ignored {
        const char *what;
        Bytes       frame;
        bool        bad_fcs;
    } ignored[] = {
        {"another IP", udp_frame(LOCAL_MAC, 0xC0A80A99u, REGISTER_PORT, payload, false), false},
        {"another MAC", udp_frame(0x020A4E4D0099ull, LOCAL_IP, REGISTER_PORT, payload, false), false},
        {"another port", udp_frame(LOCAL_MAC, LOCAL_IP, 0x1390, payload, false), false},
        {"a bad IPv4 checksum", udp_frame(LOCAL_MAC, LOCAL_IP, REGISTER_PORT, payload, true), false},
        {"a bad FCS", udp_frame(LOCAL_MAC, LOCAL_IP, REGISTER_PORT, payload, false), true},
    };
    uint16_t errors_before = dut_->frame_error_count;
    for (const Ignored &g : ignored) {
        size_t log_before = log_.size();
        send_frame(g.frame, g.bad_fcs);
        run_for(30000000ull);
        bool answered = false;
        for (size_t k = log_before; k < log_.size(); k++)
            answered |= !log_[k].arp && log_[k].type == 0x11;
        results_.check(!answered, "request frame with %s was answered", g.what);
    }
    results_.check((uint16_t)(dut_->frame_error_count - errors_before) == 1, "frame errors counted %u, sent 1",
                   (uint16_t)(dut_->frame_error_count - errors_before));

    // a good request still works afterwards, and the events register shows
    // the bad requests in bit 1
    std::vector<uint32_t> reply;
    request({{false, 0x38, 0}}, &reply, 0x7702);
    if (reply.size() == 4)
        results_.check((reply[3] & 2u) != 0, "events reads %x after %d bad requests, bit 1 is clear", reply[3],
                       counted);
}

// Frames cut by a reset of the receive domain count as overruns, once each,
// whether the reset starts inside the frame or the frame starts inside the
// reset. The three receive counters read back through the registers.
void Bench::test_receive_counters()
{
    std::vector<uint32_t> words = request_words(0x7801, {{false, 0x00, 0}});
    Bytes                 payload;
    for (uint32_t w : words)
        put32(payload, w);
    Bytes frame = udp_frame(LOCAL_MAC, LOCAL_IP, REGISTER_PORT, payload, false);

    struct Case {
        const char *what;
        uint64_t    reset_after_ps;
        uint64_t    reset_ps;
    } cases[] = {
        {"a reset inside the frame", 400000, 2000000},
        {"a frame inside the reset", 0, 3000000},
        {"a reset across the start of the frame", 0, 60000},
    };
    for (const Case &k : cases) {
        uint16_t overruns = dut_->overrun_count, errors = dut_->frame_error_count;
        size_t   log_before = log_.size();
        if (k.reset_after_ps == 0) {
            dut_->raw_eth = 1;
            dut_->eval();
            run_for(100000);
        }
        send_frame(frame);
        run_for(k.reset_after_ps);
        dut_->raw_eth = 1;
        dut_->eval();
        run_for(k.reset_ps);
        dut_->raw_eth = 0;
        dut_->eval();
        run_for(30000000ull);
        bool answered = false;
        for (size_t n = log_before; n < log_.size(); n++)
            answered |= !log_[n].arp && log_[n].type == 0x11;
        results_.check(!answered, "request cut by %s was answered", k.what);
        results_.check((uint16_t)(dut_->overrun_count - overruns) == 1 && dut_->frame_error_count == errors,
                       "%s: %u overruns and %u frame errors counted, expected 1 and 0", k.what,
                       (uint16_t)(dut_->overrun_count - overruns), (uint16_t)(dut_->frame_error_count - errors));
    }

    // A request that starts as a receive reset ends is either answered or
    // counted, never both and never neither.
    uint16_t overruns = dut_->overrun_count;
    size_t   log_before = log_.size();
    dut_->raw_eth = 1;
    dut_->eval();
    run_for(100000);
    dut_->raw_eth = 0;
    dut_->eval();
    send_frame(frame);
    run_for(30000000ull);
    bool answered = false;
    for (size_t n = log_before; n < log_.size(); n++)
        answered |= !log_[n].arp && log_[n].type == 0x11;
    uint16_t counted = (uint16_t)(dut_->overrun_count - overruns);
    results_.check(answered ? counted == 0 : counted == 1, "request at the end of a receive reset: %s, %u overruns",
                   answered ? "answered" : "not answered", counted);
    results_.note("request at the end of a receive reset %s", answered ? "answered" : "dropped and counted");

    // A reset that begins after RX_DV has fallen, while the end of the frame
    // is in the receive FIFO or in the parser, drops the request. It is then
    // counted once, and a request that escapes the reset is answered, so
    // every start of the reset gives exactly one of the two.
    int dropped_late = 0, answered_late = 0;
    for (uint64_t offset = 0; offset <= 240000; offset += 6000 + offset % 7) {
        uint16_t before = dut_->overrun_count, errors = dut_->frame_error_count;
        size_t   first  = log_.size();
        send_frame(frame);
        wait_for([&]() { return rx_queue_.size() <= 11; }, 10000000ull);
        run_for(offset);
        dut_->raw_eth = 1;
        dut_->eval();
        run_for(1000000);
        dut_->raw_eth = 0;
        dut_->eval();
        run_for(15000000ull);
        bool replied = false;
        for (size_t n = first; n < log_.size(); n++)
            replied |= !log_[n].arp && log_[n].type == 0x11;
        uint16_t count = (uint16_t)(dut_->overrun_count - before);
        results_.check(replied ? count == 0 : count == 1,
                       "reset %.1f ns after the frame end: request %s, %u overruns counted", offset / 1e3,
                       replied ? "answered" : "not answered", count);
        results_.check(dut_->frame_error_count == errors, "reset %.1f ns after the frame end counted a frame error",
                       offset / 1e3);
        (replied ? answered_late : dropped_late)++;
    }
    results_.note("resets after the frame end: %d requests dropped and counted, %d answered", dropped_late,
                  answered_late);
    results_.check(dropped_late > 0 && answered_late > 0, "the resets after the frame end did not reach both outcomes");

    // the counters through the registers
    registers_[0x54] = dut_->bad_request_count;
    registers_[0x58] = dut_->frame_error_count;
    registers_[0x5C] = dut_->overrun_count;
    std::vector<uint32_t> reply;
    results_.check(request({{false, 0x54, 0}, {false, 0x58, 0}, {false, 0x5C, 0}}, &reply, 0x7802),
                   "no reply to a request of the receive counters");
    registers_.erase(0x54);
    registers_.erase(0x58);
    registers_.erase(0x5C);
}

void Bench::test_arp()
{
    size_t before = log_.size();
    send_frame(arp_request(LOCAL_IP));
    auto arp_seen = [&]() {
        for (size_t k = before; k < log_.size(); k++)
            if (log_[k].arp)
                return true;
        return false;
    };
    if (results_.check(wait_for(arp_seen, 20000000ull), "no ARP reply to a request for the local IP")) {
        const Datagram *d = nullptr;
        for (size_t k = before; k < log_.size(); k++)
            if (log_[k].arp)
                d = &log_[k];
        const uint8_t *a = d->arp_body.data();
        results_.check(d->destination_mac == PEER_MAC, "ARP reply to %012llx", (unsigned long long)d->destination_mac);
        results_.check(tbs::be16(a) == 1 && tbs::be16(a + 2) == 0x0800 && a[4] == 6 && a[5] == 4 &&
                           tbs::be16(a + 6) == 2,
                       "ARP reply header");
        results_.check(be48(a + 8) == LOCAL_MAC && tbs::be32(a + 14) == LOCAL_IP, "ARP reply sender fields");
        results_.check(be48(a + 18) == PEER_MAC && tbs::be32(a + 24) == PEER_IP, "ARP reply target fields");
    }
    before = log_.size();
    send_frame(arp_request(0xC0A80A77u));
    run_for(20000000ull);
    results_.check(!arp_seen(), "ARP request for another IP was answered");
}

void Bench::test_detections()
{
    // one payload at a time, every size
    for (int boxes : {0, 1, 2, 7, 63, 64}) {
        for (int c = 0; c < 2; c++) {
            push_payload(c, detection_payload(c, boxes));
            size_t index = sent_.size() - 1;
            results_.check(wait_for([&]() { return sent_[index].received; }, 60000000ull),
                           "channel %d payload of %d boxes not received within 60 us", c, boxes);
        }
    }
}

// Four payloads fit a channel's FIFO; more pushed at once are dropped whole.
void Bench::test_drop()
{
    size_t first = sent_.size();
    for (int k = 0; k < 10; k++)
        push_payload(0, detection_payload(0, 64));
    wait_for([&]() { return list_words_[0].empty(); }, 200000000ull);
    run_for(100000000ull);
    int received = 0, dropped = 0;
    for (size_t k = first; k < sent_.size(); k++) {
        if (sent_[k].received) {
            received++;
            continue;
        }
        dropped++;
        // A drop needs four earlier payloads held in the FIFO, none of them
        // yet sent, when its first word is taken.
        int held = 0;
        for (size_t j = first; j < k; j++)
            if (sent_[j].received && sent_[j].end_ps > sent_[k].taken_ps)
                held++;
        results_.check(held >= 4, "payload %zu dropped while only %d earlier payloads were still unsent", k - first,
                       held);
    }
    results_.note("10 payloads pushed back to back: %d received, %d dropped", received, dropped);
    results_.check(dropped > 0, "10 payloads of 64 boxes pushed at once were all received, the FIFO limit of four "
                                "was not reached");
    results_.check(received >= 4, "only %d of 10 payloads were received", received);

    std::vector<uint32_t> reply;
    request({{false, 0x38, 0}}, &reply, 0x7801);
    if (reply.size() == 4)
        results_.check((reply[3] & 1u) != 0, "events reads %x after %d dropped detection datagrams, bit 0 is clear",
                       reply[3], dropped);
}

// With every source waiting behind a long datagram, the transmitter sends
// the reply, then the status datagram, then the detection datagrams of the
// two channels in turn.
void Bench::test_priority()
{
    for (int round = 0; round < 3; round++) {
        push_payload(0, detection_payload(0, 64));
        size_t long_one = sent_.size() - 1;
        wait_for([&]() { return tx_active_; }, 40000000ull);
        size_t before = log_.size();

        // queue a detection on each channel, a loss change and a request
        push_payload(1, detection_payload(1, 3));
        push_payload(0, detection_payload(0, 2));
        dut_->lost ^= 2;
        std::vector<uint32_t> words = request_words((uint16_t)(0x7900 + round), {{false, 0x34, 0}});
        Bytes                 payload;
        for (uint32_t w : words)
            put32(payload, w);
        send_frame(udp_frame(LOCAL_MAC, LOCAL_IP, REGISTER_PORT, payload, false));
        uint32_t status;
        model_read(0x34, status);

        run_for(40000000ull);
        std::vector<std::string> order;
        for (size_t k = before; k < log_.size(); k++) {
            const Datagram &d = log_[k];
            if (d.arp)
                order.push_back("arp");
            else if (d.type == 0x11)
                order.push_back("reply");
            else if (d.type == 0x02)
                order.push_back(d.words[1] & 0xFF ? "status-change" : "status-periodic");
            else if (d.type == 0x01)
                order.push_back(d.words[1] >> 24 ? "detection-1" : "detection-0");
        }
        std::string text;
        for (const std::string &s : order)
            text += s + " ";
        bool long_first = !order.empty() && order[0] == "detection-0" && sent_[long_one].received &&
                          sent_[long_one].taken_ps < log_[before].end_ps;
        std::vector<std::string> expect = {"detection-0", "reply", "status-change", "detection-1", "detection-0"};
        results_.check(long_first && order == expect,
                       "round %d: datagrams after a long one in the order %s, expected detection-0 reply "
                       "status-change detection-1 detection-0",
                       round, text.c_str());
    }
}

void Bench::test_status()
{
    // periodic datagrams at a short period, written through a request
    request({{true, 0x10, 400}}, nullptr, 0x7A00);
    period_us_     = 400;
    last_periodic_ = 0;
    run_for(2500000000ull);
    results_.check(periodic_checked_ >= 4, "only %d periodic status intervals measured", periodic_checked_);

    // every loss change sends a datagram at once
    for (int k = 0; k < 4; k++) {
        size_t before = log_.size();
        dut_->causes  = (uint32_t)random_() & 0x3FFF;
        dut_->overrun = (uint32_t)random_() & 3u;
        dut_->lost ^= 1u << (k & 1);
        dut_->eval();
        bool seen = wait_for(
            [&]() {
                for (size_t j = before; j < log_.size(); j++)
                    if (!log_[j].arp && log_[j].type == 0x02 && (log_[j].words[1] & 0xFF) == 1)
                        return true;
                return false;
            },
            30000000ull);
        results_.check(seen, "no status datagram within 30 us of loss change %d", k);
    }
    request({{true, 0x10, 33333}}, nullptr, 0x7A01);
    period_us_ = 33333;
}

// Payloads held in the list port while a pixel reset asserts are counted
// as dropped, once each, whatever the pixel clock of the reset. The
// transmitter takes none of them, because the hand-off is held.
void Bench::test_pixel_reset_counts()
{
    request({{true, 0x10, 10}}, nullptr, 0x7C00);
    period_us_         = 10;
    last_periodic_     = 0;
    dut_->handoff_hold = 3;
    dut_->eval();

    uint32_t before[2] = {0, 0}, after[2] = {0, 0};
    uint16_t sent = 0, dropped = 0;
    results_.check(status_counts(now_, before), "no status datagram before the pixel reset tests");
    auto counted = [&](int channel) {
        sent      = (uint16_t)((after[channel] >> 16) - (before[channel] >> 16));
        dropped   = (uint16_t)(after[channel] - before[channel]);
        before[0] = after[0];
        before[1] = after[1];
    };

    // one whole payload held
    for (uint64_t clocks : {1, 2, 3, 6, 200}) {
        push_payload(0, detection_payload(0, 0));
        pixel_reset_after_last(0, clocks);
        if (!results_.check(status_counts(now_, after), "no status datagram after the pixel reset %llu pixel clocks "
                            "after the last word", (unsigned long long)clocks))
            continue;
        counted(0);
        results_.check(sent == 0 && dropped == 1,
                       "pixel reset %llu pixel clocks after the last word of a held payload: channel 0 sent rose "
                       "by %u and dropped by %u, expected 0 and 1",
                       (unsigned long long)clocks, sent, dropped);
    }

    // Five payloads offered to a held port leave four in the FIFO and drop
    // the fifth, which shows that the hand-off is held and the FIFO full.
    for (int k = 0; k < 5; k++)
        push_payload(1, detection_payload(1, 0));
    wait_for([&]() { return list_words_[1].empty(); }, 10000000ull);
    if (results_.check(status_counts(now_, after), "no status datagram after five payloads offered to a held port")) {
        counted(1);
        results_.check(sent == 0 && dropped == 1,
                       "five payloads offered to a held port: channel 1 sent rose by %u and dropped by %u, expected "
                       "0 and 1",
                       sent, dropped);
    }
    pixel_reset_after_last(1, 0);
    if (results_.check(status_counts(now_, after), "no status datagram after the pixel reset of four held payloads")) {
        counted(1);
        results_.check(sent == 0 && dropped == 4,
                       "pixel reset with four payloads held: channel 1 sent rose by %u and dropped by %u, expected 0 "
                       "and 4",
                       sent, dropped);
    }

    // pixel reset just after the drop of the fifth
    for (uint64_t clocks : {1, 2, 3}) {
        for (int k = 0; k < 5; k++)
            push_payload(1, detection_payload(1, 0));
        pixel_reset_after_last(1, clocks);
        if (!results_.check(status_counts(now_, after), "no status datagram after the pixel reset %llu pixel clocks "
                            "after a drop for a full FIFO", (unsigned long long)clocks))
            continue;
        counted(1);
        results_.check(sent == 0 && dropped == 5,
                       "pixel reset %llu pixel clocks after the last word of a payload dropped for a full FIFO: "
                       "channel 1 sent rose by %u and dropped by %u over five payloads, expected 0 and 5",
                       (unsigned long long)clocks, sent, dropped);
    }

    // The fifth is offered 1 us after the fourth was taken, so the reset
    // meets its drop alone and no held payload is still in its crossing.
    for (uint64_t clocks : {1, 2, 3, 4}) {
        for (int k = 0; k < 4; k++)
            push_payload(1, detection_payload(1, 0));
        results_.check(wait_for([&]() { return list_words_[1].empty(); }, 10000000ull),
                       "channel 1 list port did not take four payloads within 10 us");
        run_for(1000000);
        push_payload(1, detection_payload(1, 0));
        pixel_reset_after_first(1, sent_.size() - 1, clocks);
        if (!results_.check(status_counts(now_, after), "no status datagram after the pixel reset %llu pixel clocks "
                            "after the first word of a payload dropped for a full FIFO", (unsigned long long)clocks))
            continue;
        counted(1);
        results_.check(sent == 0 && dropped == 5,
                       "pixel reset %llu pixel clocks after the first word of a payload dropped for a full FIFO: "
                       "channel 1 sent rose by %u and dropped by %u over five payloads, expected 0 and 5",
                       (unsigned long long)clocks, sent, dropped);
    }

    dut_->handoff_hold = 0;
    dut_->eval();
    request({{true, 0x10, 33333}}, nullptr, 0x7C01);
    period_us_ = 33333;
}

// The reset asserts just after the given pixel clock edge, counted from
// the edge that took the channel's last word.
void Bench::pixel_reset_after_last(int channel, uint64_t clocks)
{
    if (!results_.check(wait_for([&]() { return list_words_[channel].empty(); }, 10000000ull),
                        "channel %d list port did not take the payloads within 10 us", channel))
        return;
    uint64_t taken = pix_.rises();
    wait_for([&]() { return pix_.rises() >= taken + clocks; }, clocks * 12000ull);
    pixel_reset_pulse();
}

// The reset asserts just after the given pixel clock edge, counted from
// the edge that took the payload's first word. The words of the payload not
// yet taken are withdrawn as the reset asserts, because the pixel reset of
// the shell stops the core that offers them.
void Bench::pixel_reset_after_first(int channel, size_t payload, uint64_t clocks)
{
    if (!results_.check(wait_for([&]() { return sent_[payload].taken_ps != 0; }, 10000000ull),
                        "channel %d list port did not take the first word of the payload within 10 us", channel))
        return;
    uint64_t taken = pix_.rises();
    wait_for([&]() { return pix_.rises() >= taken + clocks; }, clocks * 12000ull);

    bool   offered = !pending_sent_[channel].empty() && pending_sent_[channel].front() == payload;
    size_t words   = offered ? words_taken_[channel] : sent_[payload].words.size();
    results_.check(offered && words == clocks + 1,
                   "channel %d list port took %zu words of the payload in the %llu pixel clocks from its first word, "
                   "expected %llu and the rest still offered",
                   channel, words, (unsigned long long)clocks, (unsigned long long)clocks + 1);

    // rest of the payload withdrawn
    if (offered) {
        bool last = false;
        while (!last) {
            last = list_last_flags_[channel].front();
            list_words_[channel].pop_front();
            list_last_flags_[channel].pop_front();
        }
        pending_sent_[channel].pop_front();
        words_taken_[channel] = 0;
    }
    pix_edge();
    pixel_reset_pulse();
}

// pixel reset of 300 ns, then 2 us of run
void Bench::pixel_reset_pulse()
{
    dut_->raw_pix = 1;
    dut_->eval();
    run_for(300000);
    dut_->raw_pix = 0;
    dut_->eval();
    run_for(2000000);
}

// Words 5 and 8 of the first status datagram that starts 2 us or more after
// after_ps. The specification bounds neither the sampling of the counts
// nor their crossing, so the margin keeps earlier counts out.
bool Bench::status_counts(uint64_t after_ps, uint32_t counts[2])
{
    size_t first = log_.size();
    size_t found = 0;
    auto   seen  = [&]() {
        for (size_t k = first; k < log_.size(); k++)
            if (!log_[k].arp && log_[k].type == 0x02 && log_[k].words.size() == 10 &&
                log_[k].start_ps >= after_ps + 2000000ull) {
                found = k;
                return true;
            }
        return false;
    };
    if (!wait_for(seen, 3000000ull * period_us_ + 2000000ull))
        return false;
    for (int c = 0; c < 2; c++)
        counts[c] = log_[found].words[5 + 3 * c];
    return true;
}

void Bench::final_checks()
{
    // the counters of the status datagram match the traffic
    request({{true, 0x10, 50}}, nullptr, 0x7B00);
    size_t before = log_.size();
    run_for(200000000ull);
    const Datagram *last = nullptr;
    for (size_t k = before; k < log_.size(); k++)
        if (!log_[k].arp && log_[k].type == 0x02)
            last = &log_[k];
    if (results_.check(last != nullptr, "no status datagram at the end")) {
        for (int c = 0; c < 2; c++) {
            uint32_t dropped = 0;
            for (const Sent &s : sent_)
                dropped += s.channel == c && !s.received;
            uint32_t e = last->words[5 + 3 * c];
            results_.check((e & 0xFFFF) == dropped, "status reports %u dropped datagrams of channel %d, %u were dropped",
                           e & 0xFFFF, c, dropped);
        }
    }
    results_.check(!dut_->unwritten_read, "a register without reset was read before its first write");

    int missing = 0;
    for (const Sent &s : sent_)
        missing += !s.received;
    results_.note("detection payloads pushed %zu, received %zu, dropped %d; datagrams at the pins %zu", sent_.size(),
                  sent_.size() - missing, missing, log_.size());
}

int Bench::run()
{
    registers_ = {{0x00, 0x4E4D5444u}, {0x04, 0x54020001u}, {0x08, 7},           {0x0C, 0},
                  {0x10, 33333},       {0x14, 0x020A},      {0x18, 0x4E4D0001u}, {0x1C, LOCAL_IP},
                  {0x20, 0xFFFF},      {0x24, 0xFFFFFFFFu}, {0x28, HOST_IP},     {0x2C, 0x13881389u},
                  {0x30, 0},           {0x34, 0},           {0x38, 0},           {0x60, 0},
                  {0x110, 1993},       {0x278, 0}};
    dut_->raw_sys = 1;
    dut_->raw_pix = 1;
    dut_->raw_eth = 1;
    dut_->eval();
    run_for(200000);
    dut_->raw_sys = 0;
    dut_->raw_pix = 0;
    dut_->raw_eth = 0;
    dut_->frames_good = 0x00120034u;
    dut_->frames_bad  = 0x00050006u;
    dut_->generation  = 0x0307;
    dut_->first_tag   = 0x1111ABCDu;
    dut_->causes      = 0;
    dut_->overrun     = 0;
    dut_->eval();
    run_for(20000000ull);

    test_registers();
    test_bad_requests();
    test_receive_counters();
    test_arp();
    test_detections();
    test_status();
    test_priority();
    test_drop();
    test_pixel_reset_counts();
    final_checks();
    return results_.finish();
}

} // namespace

int main(int argc, char **argv)
{
    uint64_t seed = 1;
    tbs::parse_number(tbs::argument(argc, argv, "--seed", "1"), seed);
    auto context = std::make_unique<VerilatedContext>();
    context->fatalOnError(false);
    context->errorLimit(1 << 30);
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vtb_ethernet_top>(context.get());
    std::printf("tb_ethernet: seed %u\n", (unsigned)seed);
    Bench bench(context.get(), dut.get(), (uint32_t)seed);
    int   code = bench.run();
    dut->final();
    return code;
}
