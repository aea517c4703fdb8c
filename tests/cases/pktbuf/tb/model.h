#pragma once

#include "harness.h"

#include <algorithm>
#include <map>
#include <memory>
#include <unordered_map>

// SIZES
struct Sizes {
  int queues;
  int class_bits;
  int cells;
  int cell_words;
  int queue_bits;
  int classes() const { return 1 << class_bits; }
};

// CRC-32 OF IEEE 802.3
inline uint32_t crc32_bytes(const std::vector<uint32_t> &words, int byte_count) {
  uint32_t crc = 0xffffffffu;
  for (int index = 0; index < byte_count; index++) {
    uint8_t byte = uint8_t(words[size_t(index / 4)] >> (8 * (index % 4)));
    crc ^= byte;
    for (int bit = 0; bit < 8; bit++) crc = (crc >> 1) ^ (0xedb88320u & (0u - (crc & 1u)));
  }
  return ~crc;
}

inline int payload_bytes(size_t words, int last_bytes) { return int(4 * (words - 1)) + last_bytes + 1; }

// REGISTER ADDRESSES
enum : uint32_t {
  REG_INFO = 0x000,
  REG_CTRL = 0x001,
  REG_STATUS = 0x002,
  REG_CRC_DROPS = 0x004,
  REG_OVF_DROPS = 0x005,
  REG_FMT_DROPS = 0x006,
  REG_QCFG = 0x100,
  REG_QSTAT = 0x200,
  REG_CLASS = 0x400,
  REG_STATS = 0x800,
};

struct Packet {
  uint32_t id = 0;
  int queue = 0;
  std::vector<uint32_t> payload;
  int last_bytes = 3;
  int bytes = 0;
  int cells = 0;
  uint64_t eop_time = 0;
  int exposed = -1;          // egress reset that may have lost it
  enum State { QUEUED, DELIVERED, LOST } state = QUEUED;
};
using PacketPointer = std::shared_ptr<Packet>;

// Counter history, so a snapshot taken at an unknown edge can be bounded
struct Counter {
  uint32_t value = 0;
  std::vector<std::pair<uint64_t, uint32_t>> history;  // time, value after
  void add(uint64_t time, uint32_t amount) {
    value += amount;
    history.emplace_back(time, value);
  }
  void clear() {
    value = 0;
    history.clear();
  }
  uint32_t at(uint64_t time) const {
    uint32_t result = 0;
    for (auto &entry : history) {
      if (entry.first > time) break;
      result = entry.second;
    }
    return result;
  }
};

struct Counters {
  Counter crc, ovf, fmt;
  std::vector<Counter> enq_pkts, enq_bytes, deq_pkts;
  void resize(int queues) {
    enq_pkts.assign(size_t(queues), Counter());
    enq_bytes.assign(size_t(queues), Counter());
    deq_pkts.assign(size_t(queues), Counter());
  }
  void clear() {
    crc.clear();
    ovf.clear();
    fmt.clear();
    for (auto &c : enq_pkts) c.clear();
    for (auto &c : enq_bytes) c.clear();
    for (auto &c : deq_pkts) c.clear();
  }
};

class Model {
 public:
  Sizes sizes;

  // CONFIGURATION
  std::vector<int> class_table;
  std::vector<uint32_t> qcfg;  // QUANTUM and QEN as written, reserved bits cleared
  bool enable = true;

  // INGRESS PARSER
  bool in_packet = false;
  std::vector<uint32_t> current;
  int current_queue = 0;
  int current_cells = 0;
  bool current_overflow = false;
  bool current_overlong = false;
  int discarded_words = 0;      // words taken since the packet turned into a discard

  // Exact cell accounting, valid only while nothing leaves the buffer
  bool exact_cells = false;
  int free_cells = 0;

  // QUEUES
  std::vector<std::deque<PacketPointer>> queues;
  std::unordered_map<uint32_t, PacketPointer> by_id;
  std::unordered_map<uint32_t, PacketPointer> history;  // every good packet, for messages
  Counters counters;
  std::vector<uint32_t> delivered, lost;
  std::vector<uint64_t> delivered_total;  // over the whole run

  // SCHEDULER
  int last_queue = -1;          // queue of the last packet sent, -1 after reset
  std::deque<uint32_t> expected_order;  // exact DRR order while it is known
  std::vector<int> expected_deficit;

  // recent drops still returning their cells
  std::deque<std::pair<uint64_t, int>> returning;

  int egress_resets = 0;
  uint64_t exposure_deadline = 0;  // packets complete before this may be lost to the last egress reset
  std::vector<int> lost_per_reset;
  uint64_t good_packets = 0, delivered_packets = 0;

  explicit Model(const Sizes &s) : sizes(s) {
    counters.resize(s.queues);
    delivered_total.assign(size_t(s.queues), 0);
    reset_ingress();
  }

  uint32_t qcfg_reset() const { return 0x100 | (1u << 16); }
  int quantum(int queue) const { return int(qcfg[size_t(queue)] & 0xfff); }
  bool qen(int queue) const { return (qcfg[size_t(queue)] >> 16) & 1; }

  // Ingress reset clears the buffer, statistics, configuration and scheduler
  void reset_ingress() {
    class_table.resize(size_t(sizes.classes()));
    for (int c = 0; c < sizes.classes(); c++) class_table[size_t(c)] = c % sizes.queues;
    qcfg.assign(size_t(sizes.queues), qcfg_reset());
    enable = true;
    in_packet = false;
    current.clear();
    current_overflow = current_overlong = false;
    current_cells = 0;
    for (auto &entry : by_id) entry.second->state = Packet::LOST;
    queues.assign(size_t(sizes.queues), std::deque<PacketPointer>());
    by_id.clear();
    counters.clear();
    delivered.assign(size_t(sizes.queues), 0);
    lost.assign(size_t(sizes.queues), 0);
    last_queue = -1;
    expected_order.clear();
    expected_deficit.assign(size_t(sizes.queues), 0);
    returning.clear();
    exposure_deadline = 0;
    exact_cells = false;
    free_cells = sizes.cells;
  }

  // CELLS
  // Upper bound of cells in use, for the source's admission so random traffic never overflows
  int cells_in_use_bound(uint64_t now, uint64_t settle) {
    while (!returning.empty() && returning.front().first + settle < now) returning.pop_front();
    int used = current_cells;
    for (auto &entry : returning) used += entry.second;
    for (auto &queue : queues)
      for (auto &packet : queue) used += packet->cells;
    return used;
  }

  bool allocate_cell() {
    if (exact_cells) {
      if (free_cells == 0) return false;
      free_cells--;
    }
    current_cells++;
    return true;
  }

  void drop_current(uint64_t time) {
    if (exact_cells) free_cells += current_cells;
    returning.emplace_back(time, current_cells);
    current_cells = 0;
  }

  // INGRESS WORDS
  void ingress_word(const Word &word, uint64_t time) {
    if (word.sop) {
      if (in_packet) {
        // cut by a new first word
        counters.fmt.add(time, 1);
        drop_current(time);
        in_packet = false;
      }
      if (word.eop) {
        // no payload word
        counters.fmt.add(time, 1);
        return;
      }
      in_packet = true;
      current.assign(1, word.data);
      current_queue = class_table[word.data & uint32_t(sizes.classes() - 1)];
      current_overflow = !allocate_cell();
      current_overlong = false;
      discarded_words = 0;
      return;
    }
    if (!in_packet) {
      counters.fmt.add(time, 1);
      return;
    }
    if (current_overflow || current_overlong) discarded_words++;
    if (!word.eop) {
      size_t index = current.size();
      current.push_back(word.data);
      if (current_overflow || current_overlong) return;
      if (index >= 63) {
        current_overlong = true;
        return;
      }
      if (index % size_t(sizes.cell_words) == 0) current_overflow = !allocate_cell();
      return;
    }

    // CRC word: overflow first, then length, then CRC
    in_packet = false;
    if (current_overflow) {
      counters.ovf.add(time, 1);
      drop_current(time);
      return;
    }
    if (current_overlong || current.size() > 63) {
      counters.fmt.add(time, 1);
      drop_current(time);
      return;
    }
    int bytes = payload_bytes(current.size(), word.bytes);
    if (crc32_bytes(current, bytes) != word.data) {
      counters.crc.add(time, 1);
      drop_current(time);
      return;
    }
    auto packet = std::make_shared<Packet>();
    packet->id = current[0] >> 12;
    packet->queue = current_queue;
    packet->payload = current;
    packet->last_bytes = word.bytes;
    packet->bytes = bytes;
    packet->cells = current_cells;
    packet->eop_time = time;
    if (egress_resets > 0 && time <= exposure_deadline) packet->exposed = egress_resets - 1;
    current_cells = 0;
    if (by_id.count(packet->id)) errors.fail("testbench reused packet id %u", packet->id);
    by_id[packet->id] = packet;
    history[packet->id] = packet;
    queues[size_t(packet->queue)].push_back(packet);
    counters.enq_pkts[size_t(packet->queue)].add(time, 1);
    counters.enq_bytes[size_t(packet->queue)].add(time, uint32_t(bytes));
    good_packets++;
  }

  bool discarding() const { return in_packet && (current_overflow || current_overlong); }

  // EGRESS PACKETS
  void egress_packet(const std::vector<Word> &words, uint64_t time) {
    size_t count = words.size();
    if (count < 2) {
      errors.fail("egress packet of %zu word, a packet has at least two", count);
      return;
    }
    std::vector<uint32_t> payload;
    for (size_t i = 0; i + 1 < count; i++) {
      payload.push_back(words[i].data);
      if (words[i].bytes != 3) errors.fail("egr_bytes %d on payload word %zu, expected 3", words[i].bytes, i);
      if (words[i].eop) errors.fail("egr_eop on payload word %zu", i);
    }
    const Word &last = words.back();
    int bytes = payload_bytes(payload.size(), last.bytes);
    uint32_t crc = crc32_bytes(payload, bytes);
    if (crc != last.data)
      errors.fail("egress CRC word 0x%08x, expected 0x%08x for %d payload bytes", last.data, crc, bytes);

    uint32_t id = payload[0] >> 12;
    auto found = by_id.find(id);
    if (found == by_id.end()) {
      auto old = history.find(id);
      static const char *const states[] = {"queued", "delivered", "lost"};
      if (old != history.end())
        errors.fail("egress packet %u of queue %d (%zu words) again, already %s%s", id, old->second->queue, count,
                    states[old->second->state], old->second->exposed >= 0 ? " after an egress reset" : "");
      else
        errors.fail("egress packet with first word 0x%08x (%zu words) matches no buffered packet", payload[0], count);
      return;
    }
    PacketPointer packet = found->second;
    if (packet->payload != payload || packet->last_bytes != last.bytes) {
      size_t differ = 0;
      while (differ < payload.size() && differ < packet->payload.size() && payload[differ] == packet->payload[differ])
        differ++;
      errors.fail("egress packet %u differs: %zu payload words (expected %zu), last bytes %d (expected %d), "
                  "first difference at word %zu",
                  id, payload.size(), packet->payload.size(), last.bytes, packet->last_bytes, differ);
    }

    // order within the queue, passing only packets that an egress reset may have lost
    int queue = packet->queue;
    auto &pending = queues[size_t(queue)];
    while (!pending.empty() && pending.front() != packet) {
      PacketPointer skipped = pending.front();
      pending.pop_front();
      if (skipped->exposed >= 0) {
        skipped->state = Packet::LOST;
        lost[size_t(queue)]++;
        lost_per_reset[size_t(skipped->exposed)]++;
        counters.deq_pkts[size_t(queue)].add(time, 1);
      } else {
        skipped->state = Packet::LOST;
        errors.fail("queue %d: packet %u (%d bytes) was passed by packet %u", queue, skipped->id, skipped->bytes, id);
      }
      by_id.erase(skipped->id);
    }
    if (pending.empty()) {
      errors.fail("queue %d: packet %u arrived twice or out of place", queue, id);
      return;
    }
    pending.pop_front();
    by_id.erase(id);
    packet->state = Packet::DELIVERED;
    delivered[size_t(queue)]++;
    delivered_total[size_t(queue)]++;
    delivered_packets++;
    counters.deq_pkts[size_t(queue)].add(time, 1);
    last_queue = queue;

    if (!expected_order.empty()) {
      if (expected_order.front() != id)
        errors.fail("scheduler order: packet %u of queue %d, expected packet %u of queue %d", id, queue,
                    expected_order.front(), find_queue_of(expected_order.front()));
      expected_order.pop_front();
    }
  }

  int find_queue_of(uint32_t id) const {
    for (int q = 0; q < sizes.queues; q++)
      for (auto &packet : queues[size_t(q)])
        if (packet->id == id) return q;
    return -1;
  }

  // An egress reset may lose packets that were complete in the buffer by then
  void egress_reset(uint64_t deadline) {
    lost_per_reset.push_back(0);
    for (auto &queue : queues)
      for (auto &packet : queue)
        if (packet->exposed < 0) packet->exposed = egress_resets;
    egress_resets++;
    exposure_deadline = deadline;
    expected_order.clear();
  }

  // Pending packets left after a full drain: the exposed ones were lost, the others are missing
  void settle_after_drain(uint64_t time) {
    for (int q = 0; q < sizes.queues; q++) {
      auto &pending = queues[size_t(q)];
      while (!pending.empty()) {
        PacketPointer packet = pending.front();
        pending.pop_front();
        by_id.erase(packet->id);
        packet->state = Packet::LOST;
        if (packet->exposed >= 0) {
          lost[size_t(q)]++;
          lost_per_reset[size_t(packet->exposed)]++;
          counters.deq_pkts[size_t(q)].add(time, 1);
        } else {
          errors.fail("queue %d: packet %u (%d bytes, %zu words) never left the block", q, packet->id,
                      packet->bytes, packet->payload.size());
        }
      }
    }
    for (auto &queue : queues)
      for (auto &packet : queue) packet->exposed = -1;
  }

  bool must_deliver_pending() const {
    for (auto &queue : queues)
      for (auto &packet : queue)
        if (packet->exposed < 0) return true;
    return false;
  }

  size_t queued_packets() const {
    size_t total = 0;
    for (auto &queue : queues) total += queue.size();
    return total;
  }

  // DEFICIT ROUND ROBIN
  // The order in which the scheduler sends everything queued, when nothing arrives meanwhile
  void predict_order() {
    expected_order.clear();
    int queue_count = sizes.queues;
    std::vector<std::deque<PacketPointer>> copy = queues;
    std::vector<int> deficit(size_t(queue_count), 0);
    int rr = last_queue < 0 ? 0 : (last_queue + 1) % queue_count;
    if (!enable) return;
    int idle_visits = 0;
    while (true) {
      int q = -1;
      for (int k = 0; k < queue_count; k++) {
        int candidate = (rr + k) % queue_count;
        if (!copy[size_t(candidate)].empty() && qen(candidate)) {
          q = candidate;
          break;
        }
      }
      if (q < 0) break;
      deficit[size_t(q)] = std::min(8191, deficit[size_t(q)] + quantum(q));
      bool sent = false;
      while (true) {
        if (copy[size_t(q)].empty()) {
          deficit[size_t(q)] = 0;
          break;
        }
        PacketPointer head = copy[size_t(q)].front();
        if (head->bytes > deficit[size_t(q)]) break;
        expected_order.push_back(head->id);
        deficit[size_t(q)] -= head->bytes;
        copy[size_t(q)].pop_front();
        sent = true;
      }
      rr = (q + 1) % queue_count;
      // queues with QUANTUM zero can stall the loop for good
      idle_visits = sent ? 0 : idle_visits + 1;
      if (idle_visits > 2 * queue_count + 2 * 8192) break;
    }
    expected_deficit = deficit;
  }

  // REGISTERS
  void apply_write(uint32_t address, uint32_t data) {
    if (address == REG_CTRL) {
      enable = data & 1;
    } else if (address >= REG_QCFG && address < REG_QCFG + uint32_t(sizes.queues)) {
      qcfg[address - REG_QCFG] = data & 0x10fffu;
    } else if (address >= REG_CLASS && address < REG_CLASS + uint32_t(sizes.classes())) {
      uint32_t queue = data & ((1u << sizes.queue_bits) - 1);
      if (queue < uint32_t(sizes.queues)) class_table[address - REG_CLASS] = int(queue);
    }
  }

  // expected value of a configuration or constant register, false for others
  bool config_value(uint32_t address, uint32_t &value) const {
    if (address == REG_INFO) {
      value = uint32_t(sizes.queues) | (uint32_t(sizes.cells) << 17) | (uint32_t(sizes.class_bits) << 28);
      return true;
    }
    if (address == REG_CTRL) {
      value = enable ? 1 : 0;
      return true;
    }
    if (address >= REG_QCFG && address < REG_QCFG + uint32_t(sizes.queues)) {
      value = qcfg[address - REG_QCFG];
      return true;
    }
    if (address >= REG_CLASS && address < REG_CLASS + uint32_t(sizes.classes())) {
      value = uint32_t(class_table[address - REG_CLASS]);
      return true;
    }
    return false;
  }

  bool is_listed(uint32_t address) const {
    if (address <= REG_STATUS) return true;
    if (address >= REG_CRC_DROPS && address <= REG_FMT_DROPS) return true;
    if (address >= REG_QCFG && address < REG_QCFG + uint32_t(sizes.queues)) return true;
    if (address >= REG_QSTAT && address < REG_QSTAT + uint32_t(sizes.queues)) return true;
    if (address >= REG_CLASS && address < REG_CLASS + uint32_t(sizes.classes())) return true;
    if (address >= REG_STATS && address < REG_STATS + 4u * uint32_t(sizes.queues) && (address & 3) != 3) return true;
    return false;
  }

  // counter behind a statistics address
  const Counter *counter_at(uint32_t address) const {
    if (address == REG_CRC_DROPS) return &counters.crc;
    if (address == REG_OVF_DROPS) return &counters.ovf;
    if (address == REG_FMT_DROPS) return &counters.fmt;
    if (address >= REG_STATS && address < REG_STATS + 4u * uint32_t(sizes.queues)) {
      size_t q = (address - REG_STATS) / 4;
      switch (address & 3) {
        case 0: return &counters.enq_pkts[q];
        case 1: return &counters.enq_bytes[q];
        case 2: return &counters.deq_pkts[q];
        default: return nullptr;
      }
    }
    return nullptr;
  }
};
