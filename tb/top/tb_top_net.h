// ---------------------------------------------------------------------------
// tb_top_net.h   Ethernet, IPv4 and UDP framing for the testbench
// ---------------------------------------------------------------------------
#ifndef TB_TOP_NET_H
#define TB_TOP_NET_H

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

namespace net {

// ===========================================================================
// Checksums
// ===========================================================================

inline uint32_t crc32(const uint8_t *data, size_t length)
{
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; bit++)
            crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1u)));
    }
    return ~crc;
}

inline uint16_t ip_checksum(const uint8_t *header, size_t length)
{
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < length; i += 2)
        sum += (uint32_t)header[i] << 8 | header[i + 1];
    while (sum >> 16)
        sum = (sum & 0xFFFFu) + (sum >> 16);
    return (uint16_t)~sum;
}

// ===========================================================================
// Addresses
// ===========================================================================

struct Endpoint {
    uint64_t mac  = 0;
    uint32_t ip   = 0;
    uint16_t port = 0;
};

inline void put16(std::vector<uint8_t> &bytes, uint32_t value)
{
    bytes.push_back((uint8_t)(value >> 8));
    bytes.push_back((uint8_t)value);
}

inline void put32(std::vector<uint8_t> &bytes, uint32_t value)
{
    put16(bytes, value >> 16);
    put16(bytes, value);
}

inline void put48(std::vector<uint8_t> &bytes, uint64_t value)
{
    put16(bytes, (uint32_t)(value >> 32));
    put32(bytes, (uint32_t)value);
}

inline uint32_t get16(const std::vector<uint8_t> &bytes, size_t at)
{
    return (uint32_t)bytes[at] << 8 | bytes[at + 1];
}

inline uint32_t get32(const std::vector<uint8_t> &bytes, size_t at)
{
    return get16(bytes, at) << 16 | get16(bytes, at + 2);
}

inline uint64_t get48(const std::vector<uint8_t> &bytes, size_t at)
{
    return (uint64_t)get16(bytes, at) << 32 | get32(bytes, at + 2);
}

// ===========================================================================
// Frame building, preamble to FCS
// ===========================================================================

inline std::vector<uint8_t> udp_frame(const Endpoint &from, const Endpoint &to, uint16_t identification,
                                      const std::vector<uint32_t> &payload)
{
    std::vector<uint8_t> frame;
    put48(frame, to.mac);
    put48(frame, from.mac);
    put16(frame, 0x0800);

    size_t   ip_start   = frame.size();
    uint32_t udp_length = 8 + 4 * (uint32_t)payload.size();
    put16(frame, 0x4500);
    put16(frame, 20 + udp_length);
    put16(frame, identification);
    put16(frame, 0x4000);
    put16(frame, 0x4011);
    put16(frame, 0);
    put32(frame, from.ip);
    put32(frame, to.ip);
    uint16_t sum = ip_checksum(&frame[ip_start], 20);
    frame[ip_start + 10] = (uint8_t)(sum >> 8);
    frame[ip_start + 11] = (uint8_t)sum;

    put16(frame, from.port);
    put16(frame, to.port);
    put16(frame, udp_length);
    put16(frame, 0);
    for (uint32_t word : payload)
        put32(frame, word);
    while (frame.size() < 60)
        frame.push_back(0);

    uint32_t fcs = crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; i++)
        frame.push_back((uint8_t)(fcs >> (8 * i)));

    std::vector<uint8_t> wire(7, 0x55);
    wire.push_back(0xD5);
    wire.insert(wire.end(), frame.begin(), frame.end());
    return wire;
}

// ===========================================================================
// Received frame check
// ===========================================================================
// Takes the bytes between TX_EN rising and falling and returns the UDP
// payload words, or an error text naming the first field that is wrong.

struct Datagram {
    Endpoint              from;
    Endpoint              to;
    uint16_t              identification = 0;
    std::vector<uint32_t> payload;
};

inline std::string parse_udp(const std::vector<uint8_t> &wire, Datagram &datagram)
{
    char text[160];
    if (wire.size() < 8)
        return "frame shorter than the preamble";
    for (int i = 0; i < 7; i++)
        if (wire[i] != 0x55) {
            std::snprintf(text, sizeof text, "preamble byte %d is 0x%02x", i, wire[i]);
            return text;
        }
    if (wire[7] != 0xD5) {
        std::snprintf(text, sizeof text, "start delimiter is 0x%02x", wire[7]);
        return text;
    }

    std::vector<uint8_t> frame(wire.begin() + 8, wire.end());
    if (frame.size() < 64) {
        std::snprintf(text, sizeof text, "frame of %zu bytes, below 64", frame.size());
        return text;
    }
    uint32_t fcs = 0;
    for (int i = 0; i < 4; i++)
        fcs |= (uint32_t)frame[frame.size() - 4 + i] << (8 * i);
    uint32_t expected = crc32(frame.data(), frame.size() - 4);
    if (fcs != expected) {
        std::snprintf(text, sizeof text, "FCS 0x%08x, computed 0x%08x", fcs, expected);
        return text;
    }

    if (get16(frame, 12) != 0x0800) {
        std::snprintf(text, sizeof text, "ethertype 0x%04x", get16(frame, 12));
        return text;
    }
    datagram.to.mac   = get48(frame, 0);
    datagram.from.mac = get48(frame, 6);

    const size_t ip = 14;
    if (frame[ip] != 0x45) {
        std::snprintf(text, sizeof text, "IPv4 version and length 0x%02x", frame[ip]);
        return text;
    }
    uint32_t total = get16(frame, ip + 2);
    if (ip + total > frame.size() - 4) {
        std::snprintf(text, sizeof text, "IPv4 length %u exceeds the frame", total);
        return text;
    }
    if (get16(frame, ip + 6) != 0x4000)
        return "IPv4 flags and offset are not don't-fragment alone";
    if (frame[ip + 8] != 64) {
        std::snprintf(text, sizeof text, "time to live %u", frame[ip + 8]);
        return text;
    }
    if (frame[ip + 9] != 17) {
        std::snprintf(text, sizeof text, "IP protocol %u", frame[ip + 9]);
        return text;
    }
    if (ip_checksum(&frame[ip], 20) != 0)
        return "IPv4 header checksum";
    datagram.identification = (uint16_t)get16(frame, ip + 4);
    datagram.from.ip        = get32(frame, ip + 12);
    datagram.to.ip          = get32(frame, ip + 16);

    const size_t udp = ip + 20;
    uint32_t udp_length = get16(frame, udp + 4);
    if (udp_length + 20 != total) {
        std::snprintf(text, sizeof text, "UDP length %u against IPv4 length %u", udp_length, total);
        return text;
    }
    if (get16(frame, udp + 6) != 0)
        return "UDP checksum not zero";
    if (udp_length < 8 || (udp_length - 8) % 4 != 0) {
        std::snprintf(text, sizeof text, "UDP length %u is not a header and whole words", udp_length);
        return text;
    }
    if (total < 46 && frame.size() != 64) {
        std::snprintf(text, sizeof text, "short datagram padded to %zu bytes", frame.size());
        return text;
    }
    if (total >= 46 && frame.size() != 14 + total + 4) {
        std::snprintf(text, sizeof text, "frame of %zu bytes for IPv4 length %u", frame.size(), total);
        return text;
    }
    datagram.from.port = (uint16_t)get16(frame, udp);
    datagram.to.port   = (uint16_t)get16(frame, udp + 2);
    datagram.payload.clear();
    for (size_t at = udp + 8; at < udp + udp_length; at += 4)
        datagram.payload.push_back(get32(frame, at));
    return "";
}

} // namespace net

#endif
