#pragma once

#include "harness.h"

#include <algorithm>
#include <array>
#include <memory>
#include <set>

// SIZES OF hdrparse_top
constexpr int WINDOW_BYTES = 64;
constexpr int WINDOW_BEATS = WINDOW_BYTES / 8;
constexpr int TCAM_ENTRIES = 8;
constexpr int RULE_ENTRIES = 128;
constexpr int CLASSES = 16;
constexpr int FLAGS = 9;
constexpr int COUNTERS = CLASSES + FLAGS;
constexpr int DELAY_BEATS = 512;
constexpr int RECORD_SLOTS = 4;

enum Flag { FRAME, TRUNC, DEPTH, TAGS, VERSION, IHL, EXTENSION, LENGTH, CHECKSUM };
static const char *const flag_names[FLAGS] = {"FRAME",   "TRUNC",     "DEPTH",  "TAGS",    "VERSION",
                                              "IHL",     "EXTENSION", "LENGTH", "CHECKSUM"};

// CRC-32C
inline uint32_t crc32c(const uint8_t *bytes, size_t count) {
  uint32_t crc = 0xffffffffu;
  for (size_t index = 0; index < count; index++) {
    crc ^= bytes[index];
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0x82f63b78u & (0u - (crc & 1u)));
  }
  return ~crc;
}

// FLOW KEY
// Byte 0 is key[119:112], byte 14 is key[7:0]
struct Key {
  std::array<uint8_t, 15> bytes{};

  // key[32w+31:32w], word 3 holds key[119:96] in its low 24 bits
  uint32_t word(int w) const {
    uint32_t value = 0;
    for (int k = 0; k < 4; k++) {
      int index = 14 - 4 * w - k;
      if (index >= 0) value |= uint32_t(bytes[size_t(index)]) << (8 * k);
    }
    return value;
  }
  void set_word(int w, uint32_t value) {
    for (int k = 0; k < 4; k++) {
      int index = 14 - 4 * w - k;
      if (index >= 0) bytes[size_t(index)] = uint8_t(value >> (8 * k));
    }
  }
  bool operator==(const Key &other) const { return bytes == other.bytes; }
  bool operator!=(const Key &other) const { return bytes != other.bytes; }
  bool matches(const Key &value, const Key &mask) const {
    for (size_t j = 0; j < 15; j++)
      if ((bytes[j] ^ value.bytes[j]) & mask.bytes[j]) return false;
    return true;
  }
  std::string text() const {
    std::string out;
    char buffer[4];
    for (uint8_t b : bytes) {
      std::snprintf(buffer, sizeof buffer, "%02x", b);
      out += buffer;
    }
    return out;
  }
};

// PARSE RESULT
struct Parse {
  int len = 0;
  bool is_long = false;
  uint32_t errors = 0;
  // L2
  int vlans = 0;
  int l3_type = 0;
  uint16_t outer_tci = 0;
  // L3
  bool fragment = false;
  bool extension = false;
  int l4_type = 0;
  int dscp = 0;
  int protocol = 0;
  int ttl = 0;
  uint32_t source = 0;
  uint32_t destination = 0;
  // L4
  int l4_offset = 0;
  uint16_t source_port = 0;
  uint16_t dest_port = 0;

  int ihl = 0;          // testbench only, for coverage
  Key key;
  uint32_t hash = 0;
};

enum Layer { L2 = 2, L3 = 3, L4 = 4 };

class WindowParser {
 public:
  const uint8_t *window;
  int len;
  bool is_long;
  Parse result;

  WindowParser(const uint8_t *bytes, int length, bool long_packet) : window(bytes), len(length), is_long(long_packet) {
    result.len = length;
    result.is_long = long_packet;
  }

  int byte(int index) const { return index < len ? window[index] : 0; }
  int word(int index) const { return (byte(index) << 8) | byte(index + 1); }
  uint32_t word32(int index) const { return (uint32_t(word(index)) << 16) | uint32_t(word(index + 2)); }

  void zero_from(int layer) {
    if (layer <= L2) {
      result.vlans = 0;
      result.l3_type = 0;
      result.outer_tci = 0;
    }
    if (layer <= L3) {
      result.fragment = false;
      result.extension = false;
      result.l4_type = 0;
      result.dscp = 0;
      result.protocol = 0;
      result.ttl = 0;
      result.source = 0;
      result.destination = 0;
    }
    result.l4_offset = 0;
    result.source_port = 0;
    result.dest_port = 0;
  }

  void stop(Flag flag, int layer) {
    result.errors |= 1u << flag;
    zero_from(layer);
  }

  // bytes [0, end) available, else stop with DEPTH or TRUNC
  bool need(int end, int layer) {
    if (end <= len) return true;
    stop(is_long ? DEPTH : TRUNC, layer);
    return false;
  }

  static bool is_tpid(int type) { return type == 0x8100 || type == 0x88a8; }
  static bool is_extension(int header) { return header == 0 || header == 43 || header == 44 || header == 60; }

  void run() {
    // ETHERNET
    if (!need(14, L2)) return;
    int type = word(12);
    int tags = 0;
    int offset = 14;
    while (is_tpid(type)) {
      if (tags == 2) {
        stop(TAGS, L2);
        return;
      }
      if (!need(offset + 4, L2)) return;
      if (tags == 0) result.outer_tci = uint16_t(word(offset));
      type = word(offset + 2);
      tags++;
      offset += 4;
    }
    result.vlans = tags;
    int o = 14 + 4 * tags;
    if (type == 0x0800) {
      result.l3_type = 1;
    } else if (type == 0x86dd) {
      result.l3_type = 2;
    } else {
      return;
    }

    int q = 0;
    bool later = false;
    if (result.l3_type == 1) {
      // IPV4
      if (!need(o + 20, L3)) return;
      if ((byte(o) >> 4) != 4) {
        stop(VERSION, L3);
        return;
      }
      int ihl = byte(o) & 15;
      result.ihl = ihl;
      if (ihl < 5) {
        stop(IHL, L3);
        return;
      }
      int header = 4 * ihl;
      if (!need(o + header, L3)) return;
      int total = word(o + 2);
      if (total < header || (!is_long && o + total > len)) result.errors |= 1u << LENGTH;
      uint32_t sum = 0;
      for (int i = 0; i < header; i += 2) sum += uint32_t(word(o + i));
      while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
      if (sum != 0xffff) result.errors |= 1u << CHECKSUM;
      result.dscp = byte(o + 1) >> 2;
      result.ttl = byte(o + 8);
      result.protocol = byte(o + 9);
      result.source = word32(o + 12);
      result.destination = word32(o + 16);
      int fragment_offset = word(o + 6) & 0x1fff;
      result.fragment = (byte(o + 6) & 0x20) || fragment_offset;
      later = fragment_offset != 0;
      q = o + header;
    } else {
      // IPV6
      if (!need(o + 40, L3)) return;
      if ((byte(o) >> 4) != 6) {
        stop(VERSION, L3);
        return;
      }
      result.dscp = ((byte(o) & 15) << 2) | (byte(o + 1) >> 6);
      result.ttl = byte(o + 7);
      int next = byte(o + 6);
      result.source = word32(o + 8) ^ word32(o + 12) ^ word32(o + 16) ^ word32(o + 20);
      result.destination = word32(o + 24) ^ word32(o + 28) ^ word32(o + 32) ^ word32(o + 36);
      int p = o + 40;
      q = p;
      if (next == 0 || next == 43 || next == 60) {
        if (!need(p + 2, L3)) return;
        q = p + 8 * (byte(p + 1) + 1);
        next = byte(p);
        result.extension = true;
      } else if (next == 44) {
        if (!need(p + 4, L3)) return;
        q = p + 8;
        later = (word(p + 2) >> 3) != 0;
        result.fragment = true;
        next = byte(p);
        result.extension = true;
      }
      if (result.extension && is_extension(next)) {
        stop(EXTENSION, L3);
        return;
      }
      result.protocol = next;
      // only once the layer has ended without a stop
      if (!is_long && o + 40 + word(o + 4) > len) result.errors |= 1u << LENGTH;
    }

    // TRANSPORT
    if (later) return;
    int protocol = result.protocol;
    bool icmp = (result.l3_type == 1 && protocol == 1) || (result.l3_type == 2 && protocol == 58);
    result.l4_type = protocol == 6 ? 1 : protocol == 17 ? 2 : icmp ? 3 : 4;
    if (result.l4_type == 1 || result.l4_type == 2) {
      if (!need(q + 4, L4)) return;
      result.source_port = uint16_t(word(q));
      result.dest_port = uint16_t(word(q + 2));
      result.l4_offset = q;
    } else if (result.l4_type == 3) {
      if (!need(q + 2, L4)) return;
      result.source_port = uint16_t(word(q));
      result.l4_offset = q;
    }
  }
};

inline Key make_key(const Parse &p) {
  Key key;
  for (int k = 0; k < 4; k++) {
    key.bytes[size_t(k)] = uint8_t(p.source >> (24 - 8 * k));
    key.bytes[size_t(4 + k)] = uint8_t(p.destination >> (24 - 8 * k));
  }
  key.bytes[8] = uint8_t(p.source_port >> 8);
  key.bytes[9] = uint8_t(p.source_port);
  key.bytes[10] = uint8_t(p.dest_port >> 8);
  key.bytes[11] = uint8_t(p.dest_port);
  key.bytes[12] = uint8_t(p.protocol);
  key.bytes[13] = uint8_t(((p.l3_type & 3) << 6) | ((p.outer_tci >> 8) & 15));
  key.bytes[14] = uint8_t(p.outer_tci);
  return key;
}

// the first bytes of the packet, len of them valid
inline Parse parse_window(const std::vector<uint8_t> &bytes, int len, bool is_long, bool frame) {
  uint8_t window[WINDOW_BYTES] = {};
  for (int i = 0; i < len && i < int(bytes.size()); i++) window[i] = bytes[size_t(i)];
  WindowParser parser(window, len, is_long);
  if (frame) parser.result.errors |= 1u << FRAME;
  parser.run();
  Parse p = parser.result;
  p.key = make_key(p);
  p.hash = crc32c(p.key.bytes.data(), 15);
  return p;
}

// LOOKUP TABLES
struct RuleEntry {
  Key key;
  int cls = 0;
  bool valid = false;
  bool known = false;  // SRAM written since time zero
};

struct TcamEntry {
  Key value;
  Key mask;
  int cls = 0;
  bool valid = false;
};

struct Lookup {
  int cls = 0;
  bool rule_hit = false;
  bool tcam_hit = false;
  int tcam_index = 0;
};

struct LookupConfig {
  int default_class = 0;
  int error_class = 15;
  std::array<RuleEntry, RULE_ENTRIES> rules;
  std::array<TcamEntry, TCAM_ENTRIES> tcam;

  Lookup lookup(const Parse &p) const {
    Lookup result;
    if (p.errors) {
      result.cls = error_class;
      return result;
    }
    const RuleEntry &rule = rules[p.hash & 127];
    result.rule_hit = rule.valid && rule.key == p.key;
    for (int e = 0; e < TCAM_ENTRIES; e++) {
      const TcamEntry &entry = tcam[size_t(e)];
      if (entry.valid && p.key.matches(entry.value, entry.mask)) {
        result.tcam_hit = true;
        result.tcam_index = e;
        break;
      }
    }
    if (result.rule_hit)
      result.cls = rule.cls;
    else if (result.tcam_hit)
      result.cls = tcam[size_t(result.tcam_index)].cls;
    else
      result.cls = default_class;
    return result;
  }

  // A line reset clears every table and class, but the rule SRAM keeps its words
  void reset() {
    default_class = 0;
    error_class = 15;
    for (auto &rule : rules) rule.valid = false;
    for (auto &entry : tcam) entry = TcamEntry();
  }
};

// METADATA RECORD
using Record = std::array<uint32_t, 5>;

inline void put_bits(Record &record, int low, int width, uint32_t value) {
  for (int i = 0; i < width; i++)
    if ((value >> i) & 1) record[size_t((low + i) / 32)] |= 1u << ((low + i) % 32);
}

inline uint32_t get_bits(const Record &record, int low, int width) {
  uint32_t value = 0;
  for (int i = 0; i < width; i++) value |= ((record[size_t((low + i) / 32)] >> ((low + i) % 32)) & 1u) << i;
  return value;
}

inline Record make_record(const Parse &p, const Lookup &l) {
  Record r{};
  put_bits(r, 0, 32, p.hash);
  put_bits(r, 32, 4, uint32_t(l.cls));
  put_bits(r, 36, 1, l.rule_hit);
  put_bits(r, 37, 1, l.tcam_hit);
  put_bits(r, 38, 7, p.hash & 127);
  put_bits(r, 48, 4, uint32_t(l.tcam_index));
  put_bits(r, 52, 1, p.is_long);
  put_bits(r, 53, 1, p.fragment);
  put_bits(r, 54, 1, p.extension);
  put_bits(r, 56, 2, uint32_t(p.vlans));
  put_bits(r, 58, 2, uint32_t(p.l3_type));
  put_bits(r, 60, 3, uint32_t(p.l4_type));
  put_bits(r, 64, 9, p.errors);
  put_bits(r, 74, 6, uint32_t(p.dscp));
  put_bits(r, 80, 8, uint32_t(p.len));
  put_bits(r, 88, 8, uint32_t(p.l4_offset));
  put_bits(r, 96, 16, p.outer_tci);
  put_bits(r, 112, 8, uint32_t(p.protocol));
  put_bits(r, 120, 8, uint32_t(p.ttl));
  put_bits(r, 128, 16, p.source_port);
  put_bits(r, 144, 16, p.dest_port);
  return r;
}

struct RecordField {
  const char *name;
  int low;
  int width;
};
static const RecordField record_fields[] = {
    {"hash", 0, 32},          {"class", 32, 4},        {"rule_hit", 36, 1},       {"tcam_hit", 37, 1},
    {"rule_index", 38, 7},    {"reserved[47:45]", 45, 3}, {"tcam_index", 48, 4},  {"long", 52, 1},
    {"fragment", 53, 1},      {"extension", 54, 1},    {"reserved[55]", 55, 1},   {"vlans", 56, 2},
    {"l3_type", 58, 2},       {"l4_type", 60, 3},      {"reserved[63]", 63, 1},   {"errors", 64, 9},
    {"reserved[73]", 73, 1},  {"dscp", 74, 6},         {"window_length", 80, 8},  {"l4_offset", 88, 8},
    {"outer_tci", 96, 16},    {"protocol", 112, 8},    {"ttl", 120, 8},           {"source_port", 128, 16},
    {"dest_port", 144, 16},
};

inline std::string record_difference(const Record &seen, const Record &expected) {
  std::string out;
  char buffer[96];
  for (const auto &field : record_fields) {
    uint32_t a = get_bits(seen, field.low, field.width), b = get_bits(expected, field.low, field.width);
    if (a == b) continue;
    std::snprintf(buffer, sizeof buffer, "%s%s 0x%x (expected 0x%x)", out.empty() ? "" : ", ", field.name, a, b);
    out += buffer;
  }
  return out;
}

// REGISTER ADDRESSES
enum : uint32_t {
  REG_INFO = 0x00,
  REG_CTRL = 0x01,
  REG_STATUS = 0x02,
  REG_RULE_KEY = 0x08,
  REG_RULE_ACTION = 0x0c,
  REG_RULE_CMD = 0x0d,
  REG_TCAM_VALUE = 0x10,
  REG_TCAM_MASK = 0x14,
  REG_TCAM_CMD = 0x18,
  REG_TCAM_VALID = 0x19,
  REG_CLASS_PKTS = 0x40,
  REG_ERROR_PKTS = 0x60,
};

constexpr uint32_t INFO_VALUE = uint32_t(WINDOW_BYTES) | (uint32_t(TCAM_ENTRIES) << 8) |
                                (uint32_t(RULE_ENTRIES) << 16) | (uint32_t(CLASSES) << 24);

inline bool changes_lookup(uint32_t address) {
  return address == REG_CTRL || address == REG_RULE_CMD || address == REG_TCAM_CMD;
}

// PACKETS
struct Packet {
  uint64_t number = 0;
  std::vector<Beat> beats;        // as accepted on the line port
  bool complete = false;
  int last_valid = 8;             // valid bytes of the last beat
  bool frame = false;
  bool window_done = false;
  uint64_t window_time = 0;
  uint64_t window_edge = 0;       // line edge that took the last beat of the window
  bool made = false;              // record in the record FIFO, and counted
  uint64_t made_time = 0;
  bool class_counted = false;     // false while the configuration leaves the class open
  size_t version_low = 0;         // config writes acknowledged before the window completed
  Parse parse;
  // metadata side
  size_t shown = 0;               // beats taken on the metadata port
  bool record_known = false;
  Record record{};
  int cls = 0;

  int length() const { return int(8 * (beats.size() - 1)) + last_valid; }
};
using PacketPointer = std::shared_ptr<Packet>;

inline int valid_bytes(uint8_t keep) {
  if (keep == 0) return 8;
  int highest = 7;
  while (!((keep >> highest) & 1)) highest--;
  return highest + 1;
}

// COUNTS
// Records known to be made, and on top the ones that a reset or an open class may have added
struct Counts {
  std::array<uint64_t, COUNTERS> counted{};
  std::array<uint64_t, COUNTERS> possible{};
  void clear() {
    counted.fill(0);
    possible.fill(0);
  }
};

inline const char *counter_name(int index, char *buffer, size_t size) {
  if (index < CLASSES)
    std::snprintf(buffer, size, "CLASS_PKTS[%d]", index);
  else
    std::snprintf(buffer, size, "ERROR_PKTS[%d] (%s)", index - CLASSES, flag_names[index - CLASSES]);
  return buffer;
}

class Model {
 public:
  // CONFIGURATION VERSIONS
  // Entry k is the lookup configuration after the k-th write that changes it. A packet may see
  // any version from the last one acknowledged before its window completed up to the last one
  // requested before its record was made.
  std::vector<LookupConfig> versions;
  std::vector<uint64_t> version_start, version_ack;

  // staging registers
  std::array<uint32_t, 4> rule_key{};
  uint32_t rule_action = 0;
  std::array<uint32_t, 4> tcam_value{}, tcam_mask{};

  Counts counts;
  std::array<uint64_t, COUNTERS> snapshot_low{}, snapshot_high{};

  // LINE SIDE
  std::deque<PacketPointer> inside;   // accepted, not yet gone from the metadata port
  bool assembling = false;
  uint64_t packets = 0;
  uint64_t beats_in = 0, beats_out = 0;
  uint64_t lost_packets = 0;

  // METADATA SIDE
  bool meta_in_packet = false;
  bool last_record_known = false;
  Record last_record{};
  uint64_t delivered = 0;
  std::function<void(const Packet &)> on_delivered;

  Model() { reset_line(0); }

  const LookupConfig &config() const { return versions.back(); }

  size_t versions_acked_before(uint64_t time) const {
    size_t count = 0;
    while (count + 1 < versions.size() && version_ack[count + 1] < time) count++;
    return count;
  }
  size_t versions_started_before(uint64_t time) const {
    size_t count = versions.size() - 1;
    while (count > 0 && version_start[count] >= time) count--;
    return count;
  }

  void push_version(const LookupConfig &config, uint64_t start, uint64_t ack) {
    versions.push_back(config);
    version_start.push_back(start);
    version_ack.push_back(ack);
  }

  // RESETS
  void reset_line(uint64_t time) {
    LookupConfig config = versions.empty() ? LookupConfig() : versions.back();
    config.reset();
    versions.clear();
    version_start.clear();
    version_ack.clear();
    push_version(config, time, time);
    rule_key.fill(0);
    rule_action = 0;
    tcam_value.fill(0);
    tcam_mask.fill(0);
    counts.clear();
    doomed = false;
    snapshot_low.fill(0);
    snapshot_high.fill(0);
    lose_inside(time, false);
    assembling = false;
    meta_in_packet = false;
    last_record_known = false;
  }

  // Packets inside are lost. Those whose window had completed may have been counted by now.
  void lose_inside(uint64_t time, bool may_count) {
    for (auto &packet : inside) {
      lost_packets++;
      beats_out += packet->beats.size() - packet->shown;
      if (!may_count || !packet->window_done || packet->class_counted) continue;
      for (int c : possible_classes(*packet, packet->made ? packet->made_time : time)) counts.possible[size_t(c)]++;
      if (packet->made) continue;
      for (int i = 0; i < FLAGS; i++)
        if ((packet->parse.errors >> i) & 1) counts.possible[size_t(CLASSES + i)]++;
    }
    inside.clear();
    beats_in = beats_out = 0;
    meta_in_packet = false;
    last_record_known = false;
  }

  // The metadata domain and then the line datapath are reset, nothing else. Beats taken while
  // the clear is on its way are lost at the release, and their records may or may not be made.
  bool doomed = false;
  void reset_meta(uint64_t time, bool asserted) {
    lose_inside(time, true);
    assembling = false;
    doomed = asserted;
  }

  std::set<int> possible_classes(const Packet &packet, uint64_t time) const {
    std::set<int> classes;
    size_t high = versions_started_before(time);
    for (size_t v = packet.version_low; v <= high && v < versions.size(); v++)
      classes.insert(versions[v].lookup(packet.parse).cls);
    return classes;
  }

  // LINE BEATS
  void line_beat(const Beat &beat, uint64_t time, uint64_t edge) {
    if (!assembling) {
      auto packet = std::make_shared<Packet>();
      packet->number = ++packets;
      inside.push_back(packet);
      assembling = true;
    }
    Packet &packet = *inside.back();
    packet.beats.push_back(beat);
    beats_in++;
    size_t index = packet.beats.size() - 1;
    if ((index == 0 && !beat.sop) || (index >= 1 && index < size_t(WINDOW_BEATS) && beat.sop)) packet.frame = true;
    if (beat.eop) {
      packet.complete = true;
      packet.last_valid = valid_bytes(beat.keep);
      assembling = false;
    }
    if (!packet.window_done && (beat.eop || index == size_t(WINDOW_BEATS - 1))) {
      std::vector<uint8_t> bytes;
      for (auto &b : packet.beats)
        for (int k = 0; k < 8; k++) bytes.push_back(uint8_t(b.data >> (8 * k)));
      int len = beat.eop ? std::min(packet.length(), WINDOW_BYTES) : WINDOW_BYTES;
      packet.parse = parse_window(bytes, len, !beat.eop, packet.frame);
      packet.window_done = true;
      packet.window_time = time;
      packet.window_edge = edge;
      packet.version_low = versions_acked_before(time);
    }
  }

  // The record enters the record FIFO at the sixth line edge after the window's last beat, and
  // counts then. Its class is counted when the configuration leaves only one.
  void line_edge(uint64_t edge, uint64_t time) {
    for (auto &pointer : inside) {
      Packet &packet = *pointer;
      if (doomed || !packet.window_done || packet.made || edge < packet.window_edge + 6) continue;
      packet.made = true;
      packet.made_time = time;
      for (int i = 0; i < FLAGS; i++)
        if ((packet.parse.errors >> i) & 1) counts.counted[size_t(CLASSES + i)]++;
      std::set<int> classes = possible_classes(packet, time);
      if (classes.size() == 1) {
        packet.cls = *classes.begin();
        counts.counted[size_t(packet.cls)]++;
        packet.class_counted = true;
      }
    }
  }

  size_t first_beats_inside() const {
    size_t count = 0;
    for (auto &packet : inside)
      if (packet->shown == 0) count++;
    return count;
  }
  uint64_t beats_inside() const { return beats_in - beats_out; }
  bool line_in_packet() const { return assembling; }

  // METADATA BEATS
  struct MetaBeat {
    bool valid, sop, eop;
    uint64_t data;
    uint8_t keep;
    Record record;
  };

  // every sampled beat, taken or not
  void meta_sample(const MetaBeat &beat, bool taken) {
    if (!beat.valid) {
      if (last_record_known && !meta_in_packet && beat.record != last_record)
        errors.fail("meta_record changed between packets: %s", record_difference(beat.record, last_record).c_str());
      return;
    }
    if (inside.empty()) {
      errors.fail("metadata beat (sop %d, eop %d, data 0x%016llx) with no packet inside the block", beat.sop, beat.eop,
                  (unsigned long long)beat.data);
      return;
    }
    Packet &packet = *inside.front();
    size_t index = packet.shown;
    if (beat.sop != (index == 0))
      errors.fail("packet %llu beat %zu: meta_sop %d", (unsigned long long)packet.number, index, beat.sop);
    if (index >= packet.beats.size()) {
      errors.fail("packet %llu beat %zu on the metadata port before it was taken on the line port",
                  (unsigned long long)packet.number, index);
      return;
    }
    if (!packet.made) {
      errors.fail("packet %llu leaves %s", (unsigned long long)packet.number,
                  packet.window_done ? "before its record is made" : "before its header window is complete");
      return;
    }
    if (!packet.record_known) choose_record(packet, beat.record);
    if (beat.record != packet.record)
      errors.fail("packet %llu beat %zu: meta_record changed within the packet: %s", (unsigned long long)packet.number,
                  index, record_difference(beat.record, packet.record).c_str());

    const Beat &sent = packet.beats[index];
    bool last = packet.complete && index + 1 == packet.beats.size();
    int valid = last ? packet.last_valid : 8;
    uint64_t mask = valid == 8 ? ~0ull : (1ull << (8 * valid)) - 1;
    uint8_t keep = uint8_t((1u << valid) - 1);
    if (beat.eop != last)
      errors.fail("packet %llu beat %zu of %zu%s: meta_eop %d", (unsigned long long)packet.number, index,
                  packet.beats.size(), packet.complete ? "" : "+", beat.eop);
    if (beat.keep != keep)
      errors.fail("packet %llu beat %zu: meta_keep 0x%02x, expected 0x%02x", (unsigned long long)packet.number, index,
                  beat.keep, keep);
    if ((beat.data & mask) != (sent.data & mask))
      errors.fail("packet %llu beat %zu: meta_data 0x%016llx, expected 0x%016llx (valid bytes 0x%02x)",
                  (unsigned long long)packet.number, index, (unsigned long long)beat.data,
                  (unsigned long long)sent.data, keep);
    if (!taken) return;

    meta_in_packet = true;
    packet.shown++;
    beats_out++;
    if (last) {
      meta_in_packet = false;
      last_record = packet.record;
      last_record_known = true;
      delivered++;
      PacketPointer done = inside.front();
      inside.pop_front();
      if (on_delivered) on_delivered(*done);
    }
  }

  void choose_record(Packet &packet, const Record &seen) {
    size_t high = versions_started_before(packet.made_time);
    packet.record_known = true;
    Record first{}, last{};
    bool found = false;
    for (size_t v = packet.version_low; v <= high && v < versions.size(); v++) {
      Lookup lookup = versions[v].lookup(packet.parse);
      Record record = make_record(packet.parse, lookup);
      if (v == packet.version_low) first = record;
      last = record;
      if (record == seen) {
        packet.record = record;
        packet.cls = lookup.cls;
        found = true;
        break;
      }
    }
    if (!found) {
      size_t count = high + 1 - std::min(high + 1, packet.version_low);
      std::string newest = count > 1 ? "; against the newest tables " + record_difference(seen, last) : "";
      errors.fail("packet %llu (%d bytes%s): record %s%s", (unsigned long long)packet.number,
                  packet.complete ? packet.length() : int(8 * packet.beats.size()), packet.complete ? "" : " so far",
                  record_difference(seen, first).c_str(), newest.c_str());
      // The rest of the packet is held to what its first beat showed, and the block counted that
      // class, so the count follows it to report each wrong record once
      if (packet.class_counted) counts.counted[size_t(packet.cls)]--;
      packet.class_counted = false;
      packet.record = seen;
      packet.cls = int(get_bits(seen, 32, 4));
    }
    if (!packet.class_counted) counts.counted[size_t(packet.cls)]++;
    packet.class_counted = true;
  }

  // REGISTER WRITES
  // Lookup configuration changes are entered when the request starts and marked acknowledged
  // later, so packets in between may see either side.
  void write_started(uint32_t address, uint32_t data, uint64_t time) {
    if (address == REG_CTRL && ((data >> 8) & 1)) snapshot_started();
    if (!changes_lookup(address)) return;
    LookupConfig config = versions.back();
    if (address == REG_CTRL) {
      config.default_class = int(data & 15);
      config.error_class = int((data >> 4) & 15);
    } else if (address == REG_RULE_CMD) {
      if (!((data >> 8) & 1)) return;
      RuleEntry &rule = config.rules[data & 127];
      for (int w = 0; w < 4; w++) rule.key.set_word(w, rule_key[size_t(w)]);
      rule.cls = int(rule_action & 15);
      rule.valid = (rule_action >> 8) & 1;
      rule.known = true;
    } else {
      int entry = int(data & 15);
      if (entry >= TCAM_ENTRIES) return;
      TcamEntry &tcam = config.tcam[size_t(entry)];
      for (int w = 0; w < 4; w++) {
        tcam.value.set_word(w, tcam_value[size_t(w)]);
        tcam.mask.set_word(w, tcam_mask[size_t(w)]);
      }
      tcam.valid = (data >> 8) & 1;
      tcam.cls = int((data >> 16) & 15);
    }
    push_version(config, time, UINT64_MAX);
  }

  void write_done(uint32_t address, uint32_t data, uint64_t time) {
    if (changes_lookup(address) && version_ack.back() == UINT64_MAX) version_ack.back() = time;
    if (address == REG_CTRL && ((data >> 8) & 1)) snapshot_done();
    if (address >= REG_RULE_KEY && address < REG_RULE_KEY + 4)
      rule_key[address - REG_RULE_KEY] = address == REG_RULE_KEY + 3 ? data & 0xffffff : data;
    else if (address == REG_RULE_ACTION)
      rule_action = data & 0x10f;
    else if (address >= REG_TCAM_VALUE && address < REG_TCAM_VALUE + 4)
      tcam_value[address - REG_TCAM_VALUE] = address == REG_TCAM_VALUE + 3 ? data & 0xffffff : data;
    else if (address >= REG_TCAM_MASK && address < REG_TCAM_MASK + 4)
      tcam_mask[address - REG_TCAM_MASK] = address == REG_TCAM_MASK + 3 ? data & 0xffffff : data;
    else if (address == REG_RULE_CMD && !((data >> 8) & 1))
      load_rule(data & 127);
  }

  // A rule read loads the staging registers. An entry never written holds what the SRAM
  // started with, so its key and class are taken from the first read of them.
  bool staging_known = true;
  void load_rule(uint32_t index) {
    const RuleEntry &rule = config().rules[index];
    staging_known = rule.known;
    for (int w = 0; w < 4; w++) rule_key[size_t(w)] = rule.key.word(w);
    rule_action = uint32_t(rule.cls) | (rule.valid ? 0x100u : 0u);
  }

  // expected value of a register that does not count, false for counters
  bool register_value(uint32_t address, uint32_t &value) const {
    const LookupConfig &c = config();
    value = 0;
    if (address == REG_INFO) {
      value = INFO_VALUE;
    } else if (address == REG_CTRL) {
      value = uint32_t(c.default_class) | (uint32_t(c.error_class) << 4);
    } else if (address >= REG_RULE_KEY && address < REG_RULE_KEY + 4) {
      value = rule_key[address - REG_RULE_KEY];
    } else if (address == REG_RULE_ACTION) {
      value = rule_action;
    } else if (address >= REG_TCAM_VALUE && address < REG_TCAM_VALUE + 4) {
      value = tcam_value[address - REG_TCAM_VALUE];
    } else if (address >= REG_TCAM_MASK && address < REG_TCAM_MASK + 4) {
      value = tcam_mask[address - REG_TCAM_MASK];
    } else if (address == REG_TCAM_VALID) {
      for (int e = 0; e < TCAM_ENTRIES; e++)
        if (c.tcam[size_t(e)].valid) value |= 1u << e;
    } else if (address == REG_STATUS || is_counter(address)) {
      return false;
    }
    return true;
  }

  static bool is_counter(uint32_t address) {
    return (address >= REG_CLASS_PKTS && address < REG_CLASS_PKTS + CLASSES) ||
           (address >= REG_ERROR_PKTS && address < REG_ERROR_PKTS + FLAGS);
  }
  static int counter_index(uint32_t address) {
    return address < REG_ERROR_PKTS ? int(address - REG_CLASS_PKTS) : CLASSES + int(address - REG_ERROR_PKTS);
  }
  static uint32_t counter_address(int index) {
    return index < CLASSES ? REG_CLASS_PKTS + uint32_t(index) : REG_ERROR_PKTS + uint32_t(index - CLASSES);
  }

  static bool is_listed(uint32_t address) {
    return address <= REG_STATUS || (address >= REG_RULE_KEY && address <= REG_RULE_CMD) ||
           (address >= REG_TCAM_VALUE && address <= REG_TCAM_VALID) || is_counter(address);
  }

  // SNAPSHOT
  // Each counter at the snapshot edge holds at least the records made before the request, and
  // at most those plus every record the block could have made by the acknowledge.
  std::array<uint64_t, COUNTERS> snapshot_floor{};
  void snapshot_started() { snapshot_floor = counts.counted; }
  void snapshot_done() {
    snapshot_low = snapshot_floor;
    snapshot_high = counts.counted;
    for (int i = 0; i < COUNTERS; i++) snapshot_high[size_t(i)] += counts.possible[size_t(i)];
    for (auto &packet : inside) {
      if (!packet->made || packet->class_counted) continue;
      for (int c : possible_classes(*packet, packet->made_time)) snapshot_high[size_t(c)]++;
    }
  }
};
