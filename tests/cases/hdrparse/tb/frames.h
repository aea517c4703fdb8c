#pragma once

#include "harness.h"
#include "model.h"

// FRAME DESCRIPTION
// Everything the generator chooses for one packet. Length fields and the IPv4 checksum are
// filled in from the final layout, then spoiled on request.
struct FramePlan {
  // L2
  int tags = 0;
  uint16_t tpid[3] = {0x8100, 0x8100, 0x8100};
  uint16_t tci[3] = {0, 0, 0};
  uint16_t ethertype = 0x0800;
  // IPv4
  int version = 4;
  int ihl = 5;
  uint8_t tos = 0;
  int ttl = 64;
  int protocol = 6;
  uint32_t source = 0, destination = 0;
  uint16_t fragment_word = 0;  // flags and offset
  enum LengthMode { EXACT, PADDED, BELOW_HEADER, PAST_END } length_mode = EXACT;
  bool bad_checksum = false;
  // IPv6
  std::array<uint8_t, 16> source6{}, destination6{};
  int next_header = 6;
  int ext_next = 6;
  int ext_length = 0;
  uint16_t ext_fragment = 0;
  // transport
  uint16_t source_port = 0, dest_port = 0;
  int payload = 0;  // bytes after the transport header
  int cut = -1;     // final length when truncated
  // line pins
  enum SopMode { SOP_GOOD, SOP_FIRST_LOW, SOP_EARLY, SOP_LATE } sop_mode = SOP_GOOD;
  enum KeepMode { KEEP_EXACT, KEEP_ZERO, KEEP_SPARSE } keep_mode = KEEP_EXACT;
  uint16_t gap_after = 0;
};

inline bool is_v6_extension(int header) { return header == 0 || header == 43 || header == 44 || header == 60; }

inline void put16(std::vector<uint8_t> &bytes, uint16_t value) {
  bytes.push_back(uint8_t(value >> 8));
  bytes.push_back(uint8_t(value));
}
inline void put32(std::vector<uint8_t> &bytes, uint32_t value) {
  put16(bytes, uint16_t(value >> 16));
  put16(bytes, uint16_t(value));
}
inline void set16(std::vector<uint8_t> &bytes, size_t at, uint16_t value) {
  bytes[at] = uint8_t(value >> 8);
  bytes[at + 1] = uint8_t(value);
}

// transport header of the protocol, or eight loose bytes for any other
inline void put_transport(std::vector<uint8_t> &bytes, const FramePlan &plan, int protocol, bool icmp, Random &random) {
  put16(bytes, plan.source_port);
  if (icmp) {
    for (int i = 0; i < 6; i++) bytes.push_back(random.byte());
    return;
  }
  put16(bytes, plan.dest_port);
  int rest = protocol == 6 ? 16 : 4;
  for (int i = 0; i < rest; i++) bytes.push_back(random.byte());
}

inline std::vector<uint8_t> build_frame(const FramePlan &plan, Random &random) {
  std::vector<uint8_t> bytes;
  for (int i = 0; i < 12; i++) bytes.push_back(random.byte());
  for (int t = 0; t < plan.tags; t++) {
    put16(bytes, plan.tpid[t]);
    put16(bytes, plan.tci[t]);
  }
  put16(bytes, plan.ethertype);
  size_t o = bytes.size();

  int header = 0;
  if (plan.ethertype == 0x0800) {
    // IPV4
    header = std::max(20, 4 * plan.ihl);
    bytes.push_back(uint8_t((plan.version << 4) | (plan.ihl & 15)));
    bytes.push_back(plan.tos);
    put16(bytes, 0);
    put16(bytes, uint16_t(random.word()));
    put16(bytes, plan.fragment_word);
    bytes.push_back(uint8_t(plan.ttl));
    bytes.push_back(uint8_t(plan.protocol));
    put16(bytes, 0);
    put32(bytes, plan.source);
    put32(bytes, plan.destination);
    while (bytes.size() < o + size_t(header)) bytes.push_back(random.byte());
    put_transport(bytes, plan, plan.protocol, plan.protocol == 1, random);
  } else if (plan.ethertype == 0x86dd) {
    // IPV6
    uint32_t flow = random.word() & 0xfffff;
    bytes.push_back(uint8_t((plan.version << 4) | (plan.tos >> 4)));
    bytes.push_back(uint8_t((plan.tos << 4) | (flow >> 16)));
    put16(bytes, uint16_t(flow));
    put16(bytes, 0);
    bytes.push_back(uint8_t(plan.next_header));
    bytes.push_back(uint8_t(plan.ttl));
    for (uint8_t b : plan.source6) bytes.push_back(b);
    for (uint8_t b : plan.destination6) bytes.push_back(b);
    int last = plan.next_header;
    if (plan.next_header == 44) {
      bytes.push_back(uint8_t(plan.ext_next));
      bytes.push_back(0);
      put16(bytes, plan.ext_fragment);
      put32(bytes, random.word());
      last = plan.ext_next;
    } else if (is_v6_extension(plan.next_header)) {
      bytes.push_back(uint8_t(plan.ext_next));
      bytes.push_back(uint8_t(plan.ext_length));
      for (int i = 0; i < 6 + 8 * plan.ext_length; i++) bytes.push_back(random.byte());
      last = plan.ext_next;
    }
    put_transport(bytes, plan, last, last == 58, random);
  }
  for (int i = 0; i < plan.payload; i++) bytes.push_back(random.byte());

  // LENGTH FIELDS AND CHECKSUM
  int after = int(bytes.size() - o);
  if (plan.ethertype == 0x0800) {
    int total = after;
    int h = 4 * plan.ihl;
    switch (plan.length_mode) {
      case FramePlan::EXACT: break;
      case FramePlan::PADDED: total = after - 1 > h ? random.range(h, after - 1) : after; break;
      case FramePlan::BELOW_HEADER: total = random.range(0, std::max(0, h - 1)); break;
      case FramePlan::PAST_END: total = after + random.range(1, 200); break;
    }
    set16(bytes, o + 2, uint16_t(total));
    uint32_t sum = 0;
    for (int i = 0; i < header; i += 2) sum += uint32_t((bytes[o + size_t(i)] << 8) | bytes[o + size_t(i) + 1]);
    while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
    uint16_t checksum = uint16_t(~sum);
    if (plan.bad_checksum) checksum ^= uint16_t(random.range(1, 0xffff));
    set16(bytes, o + 10, checksum);
  } else if (plan.ethertype == 0x86dd) {
    int payload = std::max(0, after - 40);
    switch (plan.length_mode) {
      case FramePlan::EXACT: break;
      case FramePlan::PADDED:
      case FramePlan::BELOW_HEADER: payload = payload > 0 ? random.range(0, payload - 1) : 0; break;
      case FramePlan::PAST_END: payload += random.range(1, 200); break;
    }
    set16(bytes, o + 4, uint16_t(payload));
  }
  if (plan.cut >= 1 && size_t(plan.cut) < bytes.size()) bytes.resize(size_t(plan.cut));
  return bytes;
}

// LINE BEATS
inline void frame_beats(const std::vector<uint8_t> &bytes, const FramePlan &plan, Random &random, std::deque<Beat> &out) {
  size_t count = (bytes.size() + 7) / 8;
  int last_valid = int(bytes.size() - 8 * (count - 1));
  size_t early = count > 1 ? size_t(random.range(1, int(std::min<size_t>(count - 1, WINDOW_BEATS - 1)))) : 0;
  size_t late = count > WINDOW_BEATS ? size_t(random.range(WINDOW_BEATS, int(count - 1))) : 0;
  for (size_t b = 0; b < count; b++) {
    Beat beat;
    for (int k = 0; k < 8; k++) {
      size_t index = 8 * b + size_t(k);
      uint8_t value = index < bytes.size() ? bytes[index] : random.byte();
      beat.data |= uint64_t(value) << (8 * k);
    }
    beat.first = b == 0;
    beat.eop = b + 1 == count;
    beat.keep = random.byte();
    if (beat.eop) {
      beat.keep = uint8_t((1u << last_valid) - 1);
      if (plan.keep_mode == FramePlan::KEEP_ZERO && last_valid == 8) beat.keep = 0;
      if (plan.keep_mode == FramePlan::KEEP_SPARSE)
        beat.keep = uint8_t((1u << (last_valid - 1)) | (random.byte() & ((1u << (last_valid - 1)) - 1)));
    }
    switch (plan.sop_mode) {
      case FramePlan::SOP_GOOD: beat.sop = b == 0; break;
      case FramePlan::SOP_FIRST_LOW: beat.sop = false; break;
      case FramePlan::SOP_EARLY: beat.sop = b == 0 || (early && b == early); break;
      case FramePlan::SOP_LATE: beat.sop = b == 0 || (late && b == late); break;
    }
    if (beat.eop) beat.gap_after = plan.gap_after;
    out.push_back(beat);
  }
}

// RANDOM FRAMES
inline uint16_t random_tpid(Random &random) { return random.chance(0.5) ? 0x8100 : 0x88a8; }

inline int random_protocol_v4(Random &random) {
  int pick = random.range(0, 99);
  if (pick < 35) return 6;
  if (pick < 65) return 17;
  if (pick < 80) return 1;
  static const std::vector<int> others = {58, 47, 50, 89, 132, 0, 255};
  return random.chance(0.5) ? random.pick(others) : random.range(0, 255);
}

inline int random_protocol_v6(Random &random) {
  int pick = random.range(0, 99);
  if (pick < 35) return 6;
  if (pick < 65) return 17;
  if (pick < 80) return 58;
  static const std::vector<int> others = {59, 50, 51, 1, 47, 135, 255};
  int value = random.pick(others);
  while (is_v6_extension(value)) value = random.range(0, 255);
  return value;
}

struct FrameMix {
  double tags_three = 0.04;
  double non_ip = 0.12;
  double ipv6 = 0.4;
  double bad_version = 0.03;
  double bad_ihl = 0.03;
  double options = 0.3;
  double bad_checksum = 0.08;
  double length_error = 0.08;
  double fragment = 0.12;
  double extension = 0.3;
  double second_extension = 0.15;
  double cut = 0.12;
  double sop_error = 0.06;
  double keep_odd = 0.15;
  double long_payload = 0.3;
};

inline void randomize_addresses(FramePlan &plan, Random &random) {
  plan.source = random.word();
  plan.destination = random.word();
  for (auto &b : plan.source6) b = random.byte();
  for (auto &b : plan.destination6) b = random.byte();
  plan.source_port = uint16_t(random.word());
  plan.dest_port = uint16_t(random.word());
}

inline FramePlan random_plan(Random &random, const FrameMix &mix) {
  FramePlan plan;
  randomize_addresses(plan, random);
  int pick = random.range(0, 99);
  plan.tags = pick < 45 ? 0 : pick < 70 ? 1 : 2;
  if (random.chance(mix.tags_three)) plan.tags = 3;
  for (int t = 0; t < 3; t++) {
    plan.tpid[t] = random_tpid(random);
    plan.tci[t] = uint16_t(random.word());
  }
  plan.tos = random.byte();
  plan.ttl = random.byte();

  if (random.chance(mix.non_ip)) {
    static const std::vector<uint16_t> types = {0x0806, 0x88cc, 0x8847, 0x0842, 0x86dc, 0x0801, 0x0000, 0xffff};
    plan.ethertype = random.chance(0.7) ? random.pick(types) : uint16_t(random.word());
    if (plan.ethertype == 0x0800 || plan.ethertype == 0x86dd || plan.ethertype == 0x8100 || plan.ethertype == 0x88a8)
      plan.ethertype = 0x0806;
  } else if (random.chance(mix.ipv6)) {
    plan.ethertype = 0x86dd;
    plan.version = 6;
    plan.next_header = random_protocol_v6(random);
    if (random.chance(mix.extension)) {
      static const std::vector<int> extensions = {0, 43, 60, 44};
      plan.next_header = random.pick(extensions);
      plan.ext_next = random.chance(mix.second_extension) ? random.pick(extensions) : random_protocol_v6(random);
      plan.ext_length = random.chance(0.7) ? random.range(0, 2) : random.range(0, 255);
      plan.ext_fragment = uint16_t(random.chance(0.5) ? (random.word() & 7) : random.word());
    }
  } else {
    plan.ethertype = 0x0800;
    plan.protocol = random_protocol_v4(random);
    plan.ihl = random.chance(mix.options) ? random.range(6, 15) : 5;
    if (random.chance(mix.bad_ihl)) plan.ihl = random.range(0, 4);
    plan.bad_checksum = random.chance(mix.bad_checksum);
    if (random.chance(mix.fragment)) {
      int kind = random.range(0, 2);
      uint16_t offset = uint16_t(random.range(1, 0x1fff));
      plan.fragment_word = kind == 0 ? 0x2000 : kind == 1 ? offset : uint16_t(0x2000 | offset);
    } else if (random.chance(0.5)) {
      plan.fragment_word = 0x4000;
    }
  }
  if (random.chance(mix.bad_version)) {
    plan.version = random.range(0, 15);
    if (plan.version == 4 || plan.version == 6) plan.version = plan.ethertype == 0x0800 ? 6 : 4;
  }
  if (random.chance(mix.length_error)) plan.length_mode = FramePlan::LengthMode(random.range(1, 3));

  plan.payload = random.chance(mix.long_payload) ? random.range(40, 700) : random.range(0, 40);
  if (random.chance(mix.cut)) plan.cut = random.range(1, 80);
  if (random.chance(mix.sop_error)) plan.sop_mode = FramePlan::SopMode(random.range(1, 3));
  if (random.chance(mix.keep_odd)) plan.keep_mode = FramePlan::KeepMode(random.range(1, 2));
  return plan;
}
