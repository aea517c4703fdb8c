#include "bench.h"
#include "model.h"

#include <cstdlib>
#include <map>
#include <string>

Errors errors;

#ifndef TB_QUEUES
#error TB_QUEUES, TB_CLASS_BITS, TB_CELLS and TB_CELL_WORDS come from run.sh
#endif

static int ceil_log2(int value) {
  int bits = 0;
  while ((1 << bits) < value) bits++;
  return bits;
}

class Testbench {
 public:
  Sizes sizes;
  Bench bench;
  Model model;
  Random traffic;             // packet contents, apart from the bench's own randomness
  std::string run;
  bool derived = false;
  uint32_t next_id = 1;
  uint64_t period_ing = 1000;

  // Values of the last snapshot taken while idle, for checking that statistics read the snapshot
  std::map<uint32_t, uint32_t> snapshot;
  bool snapshot_known = true;

  void remember_snapshot() {
    snapshot.clear();
    for (uint32_t address = REG_CRC_DROPS; address <= REG_FMT_DROPS; address++)
      snapshot[address] = model.counter_at(address)->value;
    for (int q = 0; q < sizes.queues; q++)
      for (uint32_t k = 0; k < 3; k++) {
        uint32_t address = REG_STATS + 4u * uint32_t(q) + k;
        snapshot[address] = model.counter_at(address)->value;
      }
    snapshot_known = true;
  }

  void check_snapshot_held(const char *where) {
    if (!snapshot_known) return;
    std::string name = std::string(where) + ": statistics read the snapshot, not the live counters";
    // a CTRL write without SNAP must leave the snapshot alone
    write(REG_CTRL, model.enable ? 1 : 0);
    for (auto &entry : snapshot) expect(entry.first, entry.second, name.c_str());
    wait_bus();
  }

  // run length
  int rounds = 1;
  int traffic_packets = 1000;

  // figures for the summary
  uint64_t sent_packets = 0, ovf_expected_phase = 0, rb_accesses = 0;

  Testbench(int argc, char **argv, const Sizes &s, uint64_t seed, const std::string &run_name)
      : sizes(s), bench(argc, argv, seed), model(s), traffic(seed ^ 0x5bd1e995u), run(run_name) {
    bench.on_ingress_word = [this](const Word &word) {
      if (word.sop && !first_word_cycle) first_word_cycle = bench.clocks[ING].cycle;
      model.ingress_word(word, bench.now);
      if (model.discarding() && model.discarded_words > 2) discard_watch = true;
    };
    bench.on_egress_packet = [this](const std::vector<Word> &words) { model.egress_packet(words, bench.now); };
    bench.on_edge = [this](Domain d) { edge_checks(d); };
    bench.ingress.may_start = [this](const Word &word) { return admit(word); };
    bench.on_reset = [this](Domain d, bool asserted) {
      if (!asserted) return;
      if (d == ING) {
        model.reset_ingress();
        remember_snapshot();
      }
      // complete packets up to a few cycles on may already be on their way out
      if (d == EGR) model.egress_reset(bench.now + 12 * period_ing);
    };
  }

  // CHECKS AT EVERY EDGE
  uint64_t cut_writes = 0, landed_writes = 0;
  uint64_t first_word_cycle = 0;  // ingress cycle of the first word after a reset
  bool discard_watch = false;
  uint64_t discard_cycles = 0;
  void edge_checks(Domain d) {
    if (d != ING) return;
    // the ingress stays ready while a packet is thrown away
    if (discard_watch && model.discarding() && !bench.port_in_reset(ING)) {
      discard_cycles++;
      if (!bench.top->ing_ready) errors.fail("ing_ready low while an overflowed or over-long packet is discarded");
    }
    if (!model.discarding()) discard_watch = false;
  }

  // Random traffic is admitted only while the cells it needs are surely free, so any overflow
  // drop there is a defect. The exact phases disable this and overflow on purpose.
  bool admission_on = true;
  bool admit(const Word &word) {
    if (!admission_on) return true;
    int used = model.cells_in_use_bound(bench.now, 300 * period_ing);
    return used + int(word.cells) <= sizes.cells;
  }

  // REGISTER ACCESS
  void write(uint32_t address, uint32_t data) {
    rb_accesses++;
    bench.bus_write(address, data, [this, address, data](uint32_t) { model.apply_write(address, data); });
  }

  void expect(uint32_t address, uint32_t expected, const char *what, uint32_t mask = 0xffffffffu) {
    rb_accesses++;
    std::string name = what;
    bench.bus_read(address, [address, expected, mask, name](uint32_t value) {
      if ((value & mask) != (expected & mask))
        errors.fail("%s: read 0x%08x from 0x%03x, expected 0x%08x", name.c_str(), value & mask, address,
                    expected & mask);
    });
  }

  void read(uint32_t address, std::function<void(uint32_t)> done) {
    rb_accesses++;
    bench.bus_read(address, done);
  }

  void wait_bus() { bench.bus_wait(400000); }

  // Class writes wait for a quiet first word, so that every packet's queue is known
  void write_class(int class_index, uint32_t data) {
    bench.ingress.hold_first = true;
    bench.run_until([&] { return !(bench.ingress.valid && bench.ingress.current.sop); }, 100000);
    write(REG_CLASS + uint32_t(class_index), data);
    wait_bus();
    bench.ingress.hold_first = false;
  }

  void set_enable(bool on) {
    write(REG_CTRL, on ? 1 : 0);
    wait_bus();
  }

  // PACKETS
  int class_for_queue(int queue) {
    std::vector<int> choices;
    for (int c = 0; c < sizes.classes(); c++)
      if (model.class_table[size_t(c)] == queue) choices.push_back(c);
    if (choices.empty()) return -1;
    return choices[size_t(traffic.range(0, int(choices.size()) - 1))];
  }

  int cells_for(int payload_words) {
    int stored = std::min(payload_words, 63);
    return (stored + sizes.cell_words - 1) / sizes.cell_words;
  }

  // first word: class in the low bits, a packet number from bit 12 up
  uint32_t first_word(int class_index) {
    uint32_t id = next_id++ & 0xfffff;
    uint32_t middle = traffic.word() & 0xfffu & ~uint32_t(sizes.classes() - 1);
    return (id << 12) | middle | uint32_t(class_index);
  }

  void push_packet(int queue, int payload_words, int last_bytes, bool bad_crc, int gap_after = 0,
                   int class_index = -1) {
    if (class_index < 0) class_index = class_for_queue(queue);
    if (class_index < 0) class_index = traffic.range(0, sizes.classes() - 1);
    std::vector<uint32_t> payload;
    payload.push_back(first_word(class_index));
    for (int i = 1; i < payload_words; i++) payload.push_back(traffic.word());
    int bytes = payload_bytes(payload.size(), last_bytes);
    uint32_t crc = crc32_bytes(payload, bytes);
    if (bad_crc) crc ^= 1u << traffic.range(0, 31);
    for (size_t i = 0; i < payload.size(); i++) {
      Word word;
      word.data = payload[i];
      word.sop = i == 0;
      word.bytes = uint8_t(traffic.range(0, 3));  // ignored without eop
      if (i == 0) word.cells = uint16_t(cells_for(payload_words));
      bench.ingress.pending.push_back(word);
    }
    Word last;
    last.data = crc;
    last.eop = true;
    last.bytes = uint8_t(last_bytes);
    last.gap_after = uint16_t(gap_after);
    bench.ingress.pending.push_back(last);
    sent_packets++;
  }

  int random_length() {
    int pick = traffic.range(0, 99);
    if (pick < 35) return traffic.range(1, 4);
    if (pick < 75) return traffic.range(5, 20);
    return traffic.range(21, 63);
  }

  // Malformed input, one of the four kinds the drop rules name
  // The exact phases use only kinds whose cells are back before the next packet needs them
  void push_malformed(bool exact = false) {
    int kind = traffic.range(0, 3);
    if (exact) kind = traffic.chance(0.5) ? 0 : 3;
    Word word;
    switch (kind) {
      case 0: {  // stray words outside a packet
        int count = traffic.range(1, 3);
        for (int i = 0; i < count; i++) {
          word = Word();
          word.data = traffic.word();
          word.eop = traffic.chance(0.3);
          word.bytes = uint8_t(traffic.range(0, 3));
          bench.ingress.pending.push_back(word);
        }
        break;
      }
      case 1:  // first and last word at once
        word.data = first_word(traffic.range(0, sizes.classes() - 1));
        word.sop = word.eop = true;
        word.cells = 1;
        bench.ingress.pending.push_back(word);
        break;
      case 2: {  // cut by the next packet's first word
        int count = traffic.range(1, 12);
        for (int i = 0; i < count; i++) {
          word = Word();
          word.data = i == 0 ? first_word(traffic.range(0, sizes.classes() - 1)) : traffic.word();
          word.sop = i == 0;
          if (i == 0) word.cells = uint16_t(cells_for(count));
          bench.ingress.pending.push_back(word);
        }
        break;
      }
      default: {  // over-long, half of them with a bad CRC as well
        int count = traffic.range(64, 67);
        std::vector<uint32_t> payload;
        payload.push_back(first_word(traffic.range(0, sizes.classes() - 1)));
        for (int i = 1; i < count; i++) payload.push_back(traffic.word());
        for (int i = 0; i < count; i++) {
          word = Word();
          word.data = payload[size_t(i)];
          word.sop = i == 0;
          if (i == 0) word.cells = uint16_t(cells_for(count));
          bench.ingress.pending.push_back(word);
        }
        word = Word();
        word.eop = true;
        word.bytes = 3;
        word.data = crc32_bytes(payload, 4 * count) ^ (traffic.chance(0.5) ? 0x10u : 0u);
        bench.ingress.pending.push_back(word);
        break;
      }
    }
  }

  struct Mix {
    double bad_crc = 0.08;
    double malformed = 0.03;
    int gap_max = 0;          // idle cycles after a packet
  };

  void push_traffic(int packets, const Mix &mix) {
    for (int i = 0; i < packets; i++) {
      if (traffic.chance(mix.malformed)) push_malformed();
      int queue = traffic.range(0, sizes.queues - 1);
      int gap = mix.gap_max ? traffic.range(0, mix.gap_max) : 0;
      push_packet(queue, random_length(), traffic.range(0, 3), traffic.chance(mix.bad_crc), gap);
    }
  }

  // PHASES
  void start_and_reset() {
    bench.start(derived);
    bench.egress.pattern = EgressSink::ALWAYS;
    uint64_t slowest = std::max(bench.clocks[RB].nominal, std::max(bench.clocks[EGR].nominal, 2 * period_ing));
    bench.run_time(4 * slowest + period_ing / 3);
    bench.set_reset(ING, true);
    bench.set_reset(EGR, true);
    bench.set_reset(RB, true);
    bench.run_time(6 * slowest);
    bench.run_time(bench.clocks[ING].nominal / 3);
    bench.set_reset(ING, false);
    bench.set_reset(EGR, false);
    bench.set_reset(RB, false);
    // a request in the first cycle after the register bus reset
    bench.settle_chains();
    bench.bus.start_at = bench.hold_until[RB];
    wait_until_egress_up();
  }

  void wait_until_egress_up() {
    bool up = false;
    for (int attempt = 0; attempt < 50 && !up; attempt++) {
      read(REG_STATUS, [&up](uint32_t value) { up = (value >> 16) & 1; });
      wait_bus();
    }
    if (!up) errors.fail("STATUS.EGRESS_UP never came up");
  }

  void check_reset_values() {
    uint32_t value;
    model.config_value(REG_INFO, value);
    expect(REG_INFO, value, "INFO");
    expect(REG_CTRL, 1, "CTRL after reset");
    expect(REG_STATUS, uint32_t(sizes.cells) | (1u << 16), "STATUS after reset");
    for (int q = 0; q < sizes.queues; q++) {
      expect(REG_QCFG + uint32_t(q), model.qcfg_reset(), "QCFG after reset");
      expect(REG_QSTAT + uint32_t(q), 0, "QSTAT after reset");
      for (uint32_t k = 0; k < 3; k++) expect(REG_STATS + 4u * uint32_t(q) + k, 0, "queue statistics after reset");
    }
    for (int c = 0; c < sizes.classes(); c++)
      expect(REG_CLASS + uint32_t(c), uint32_t(c % sizes.queues), "CLASS after reset");
    for (uint32_t address = REG_CRC_DROPS; address <= REG_FMT_DROPS; address++)
      expect(address, 0, "drop counter after reset");
    wait_bus();
  }

  // unlisted addresses, reserved bits and read-only registers
  void check_register_map() {
    std::vector<uint32_t> unlisted = {0x003, 0x007, 0x0ff, 0x300, 0x3ff, 0xfff, 0x803, 0x800 + 4u * uint32_t(sizes.queues)};
    if (sizes.queues < 256) {
      unlisted.push_back(REG_QCFG + uint32_t(sizes.queues));
      unlisted.push_back(REG_QSTAT + uint32_t(sizes.queues));
    }
    if (sizes.classes() < 1024) unlisted.push_back(REG_CLASS + uint32_t(sizes.classes()));
    for (uint32_t address : unlisted) {
      if (model.is_listed(address)) continue;
      write(address, 0xffffffffu);
      expect(address, 0, "unlisted address");
    }
    // read-only registers ignore writes
    uint32_t info;
    model.config_value(REG_INFO, info);
    write(REG_INFO, ~info);
    expect(REG_INFO, info, "INFO after a write");
    write(REG_CRC_DROPS, 0x1234);
    expect(REG_CRC_DROPS, 0, "CRC_DROPS after a write");
    write(REG_QSTAT, 0xffff);
    expect(REG_QSTAT, 0, "QSTAT after a write");
    // reserved bits
    int queue = sizes.queues - 1;
    write(REG_QCFG + uint32_t(queue), 0xffffffffu);
    expect(REG_QCFG + uint32_t(queue), 0x10fffu, "QCFG reserved bits");
    write(REG_QCFG + uint32_t(queue), model.qcfg_reset());
    write(REG_CTRL, 0xfffffffdu);
    expect(REG_CTRL, 1, "CTRL reserved bits");
    write(REG_CTRL, 0);
    expect(REG_CTRL, 0, "CTRL.ENABLE cleared");
    write(REG_CTRL, 3);
    expect(REG_CTRL, 1, "CTRL.ENABLE set with a snapshot");
    write(REG_CTRL, 2);
    expect(REG_CTRL, 0, "CTRL.ENABLE cleared with a snapshot");
    write(REG_CTRL, 1);
    wait_bus();
    int class_index = sizes.classes() - 1;
    uint32_t old = uint32_t(model.class_table[size_t(class_index)]);
    uint32_t wide = ~((1u << sizes.queue_bits) - 1) | uint32_t((class_index + 1) % sizes.queues);
    write_class(class_index, wide);
    uint32_t expected;
    model.config_value(REG_CLASS + uint32_t(class_index), expected);
    expect(REG_CLASS + uint32_t(class_index), expected, "CLASS reserved bits");
    write_class(class_index, old);
    wait_bus();
  }

  // Classes below QUEUES take a shuffled queue each, so every queue keeps a class. The rest are random.
  void program_random_config() {
    std::vector<int> order(size_t(sizes.queues));
    for (int q = 0; q < sizes.queues; q++) order[size_t(q)] = q;
    for (int q = sizes.queues - 1; q > 0; q--) std::swap(order[size_t(q)], order[size_t(traffic.range(0, q))]);
    for (int c = 0; c < sizes.classes(); c++) {
      int queue = c < sizes.queues ? order[size_t(c)] : traffic.range(0, sizes.queues - 1);
      if (model.class_table[size_t(c)] != queue) write_class(c, uint32_t(queue));
    }
    for (int q = 0; q < sizes.queues; q++) write(REG_QCFG + uint32_t(q), uint32_t(traffic.range(16, 1024)) | (1u << 16));
    wait_bus();
  }

  // Runs until every packet that must leave has left, then waits for stragglers
  void drain(const char *where) {
    bool done = bench.run_until(
        [&] {
          return bench.ingress.idle() && !model.in_packet && !model.must_deliver_pending() && !bench.egress.in_packet;
        },
        3000000);
    if (!done) {
      errors.fail("%s: traffic did not drain (%zu packets still queued, %zu words unsent)", where,
                  model.queued_packets(), bench.ingress.pending.size());
      for (int q = 0; q < sizes.queues; q++)
        if (!model.queues[size_t(q)].empty())
          note("queue %d holds %zu packets, QCFG 0x%05x, CTRL.ENABLE %d", q, model.queues[size_t(q)].size(),
               model.qcfg[size_t(q)], model.enable);
    }

    // Packets that an egress reset may have lost can still be queued behind slow quanta, so the
    // drain ends when the buffer reports every cell free and the egress side has gone quiet
    if (model.queued_packets()) {
      bool empty = false;
      for (int attempt = 0; attempt < 400 && !empty; attempt++) {
        read(REG_STATUS, [&](uint32_t value) { empty = (value & 0xffff) == uint32_t(sizes.cells); });
        wait_bus();
        if (!empty) bench.run_cycles(ING, 200);
      }
      if (!empty) errors.fail("%s: the buffer never emptied", where);
    }
    uint64_t quiet_since = bench.cycles(EGR);
    bench.run_until(
        [&] {
          if (bench.top->egr_valid || bench.egress.in_packet) quiet_since = bench.cycles(EGR);
          return bench.cycles(EGR) > quiet_since + 100;
        },
        200000);
    bench.run_cycles(ING, 50);
    model.settle_after_drain(bench.now);
    for (size_t k = 0; k < model.lost_per_reset.size(); k++)
      if (model.lost_per_reset[k] > 18)
        errors.fail("egress reset %zu lost %d packets, the FIFO and readout hold at most 17", k,
                    model.lost_per_reset[k]);
  }

  void check_idle_registers(const char *where) {
    std::string name = std::string(where) + ": STATUS when idle";
    expect(REG_STATUS, uint32_t(sizes.cells) | (1u << 16), name.c_str());
    for (int q = 0; q < sizes.queues; q++) {
      std::string queue_name = std::string(where) + ": QSTAT of queue " + std::to_string(q) + " when idle";
      expect(REG_QSTAT + uint32_t(q), 0, queue_name.c_str());
    }
    wait_bus();
  }

  // Snapshot in mid-traffic. Each counter must lie between the model's count well before the
  // request and its count at rb_ack.
  void snapshot_bounds() {
    uint64_t margin = 30 * period_ing;
    bench.run_until([&] { return bench.bus.idle_now(); }, 100000);
    uint64_t before = bench.now > margin ? bench.now - margin : 0;
    uint64_t after = 0;
    rb_accesses++;
    bool enable = model.enable;
    bench.bus_write(REG_CTRL, enable ? 3 : 2, [this, &after, enable](uint32_t) {
      after = bench.now;
      model.apply_write(REG_CTRL, enable ? 3 : 2);
    });
    wait_bus();
    snapshot_known = false;
    std::vector<uint32_t> addresses = {REG_CRC_DROPS, REG_OVF_DROPS, REG_FMT_DROPS};
    for (int q = 0; q < sizes.queues; q++) {
      addresses.push_back(REG_STATS + 4u * uint32_t(q));
      addresses.push_back(REG_STATS + 4u * uint32_t(q) + 1);
    }
    for (uint32_t address : addresses) {
      const Counter *counter = model.counter_at(address);
      uint32_t low = counter->at(before), high = counter->at(after);
      read(address, [address, low, high](uint32_t value) {
        if (value < low || value > high)
          errors.fail("snapshot of 0x%03x is %u, outside %u..%u from the traffic around it", address, value, low, high);
      });
    }
    for (int q = 0; q < sizes.queues; q++) {
      uint32_t address = REG_STATS + 4u * uint32_t(q) + 2;
      uint32_t low = model.counters.deq_pkts[size_t(q)].at(before);
      uint32_t high = model.counters.enq_pkts[size_t(q)].at(after);
      read(address, [address, low, high](uint32_t value) {
        if (value < low || value > high)
          errors.fail("snapshot of DEQ_PKTS 0x%03x is %u, outside %u..%u", address, value, low, high);
      });
    }
    wait_bus();
  }

  // Exact statistics after a drain
  void final_statistics(const char *where) {
    write(REG_CTRL, model.enable ? 3 : 2);
    wait_bus();
    remember_snapshot();
    std::string prefix = std::string(where) + ": ";
    for (uint32_t address = REG_CRC_DROPS; address <= REG_FMT_DROPS; address++) {
      static const char *const names[] = {"CRC_DROPS", "OVF_DROPS", "FMT_DROPS"};
      expect(address, model.counter_at(address)->value, (prefix + names[address - REG_CRC_DROPS]).c_str());
    }
    for (int q = 0; q < sizes.queues; q++) {
      std::string queue = " of queue " + std::to_string(q);
      expect(REG_STATS + 4u * uint32_t(q), model.counters.enq_pkts[size_t(q)].value, (prefix + "ENQ_PKTS" + queue).c_str());
      expect(REG_STATS + 4u * uint32_t(q) + 1, model.counters.enq_bytes[size_t(q)].value,
             (prefix + "ENQ_BYTES" + queue).c_str());
      expect(REG_STATS + 4u * uint32_t(q) + 2, model.counters.deq_pkts[size_t(q)].value,
             (prefix + "DEQ_PKTS" + queue).c_str());
    }
    wait_bus();
  }

  // Scheduler order and buffer overflow. With ENABLE low nothing leaves the buffer, so cells are
  // counted exactly and the first packet to find no cell is known. Once ENABLE is set, the
  // deficit round robin order of everything queued is fixed and checked packet by packet.
  void exact_phase(bool overflow, bool stall_queue) {
    drain("before the scheduler phase");
    check_idle_registers("before the scheduler phase");
    set_enable(false);

    // quanta, some below the largest packet and one zero
    std::vector<uint32_t> quanta(size_t(sizes.queues));
    for (int q = 0; q < sizes.queues; q++) {
      int pick = traffic.range(0, 9);
      quanta[size_t(q)] = uint32_t(pick < 3 ? traffic.range(1, 120) : pick < 8 ? traffic.range(121, 600) : traffic.range(601, 4095));
    }
    int zero_queue = stall_queue ? traffic.range(0, sizes.queues - 1) : -1;
    int disabled_queue = stall_queue ? (zero_queue + 1) % sizes.queues : -1;
    for (int q = 0; q < sizes.queues; q++) {
      uint32_t value = (q == zero_queue ? 0 : quanta[size_t(q)]) | (q == disabled_queue ? 0 : 1u << 16);
      write(REG_QCFG + uint32_t(q), value);
    }
    wait_bus();

    model.exact_cells = true;
    model.free_cells = sizes.cells;
    admission_on = false;

    // Dropped packets return their cells through the link memory, so each packet is followed
    // by enough idle cycles for that to finish before the next one may need them.
    const int gap = 24;
    int target_cells = overflow ? sizes.cells + sizes.cells / 2 : sizes.cells * 2 / 3;
    int planned = 0;
    while (planned < target_cells) {
      int queue = traffic.range(0, sizes.queues - 1);
      int words = random_length();
      bool bad = traffic.chance(0.1);
      if (traffic.chance(0.05)) {
        push_malformed(true);
        bench.ingress.pending.back().gap_after = gap;
      }
      push_packet(queue, words, traffic.range(0, 3), bad, gap);
      planned += cells_for(words);
    }
    if (overflow) {
      // past full: short packets that find no cell, one with a bad CRC as well
      for (int i = 0; i < 6; i++) push_packet(traffic.range(0, sizes.queues - 1), traffic.range(1, 3), 3, i == 2, gap);
    }
    uint32_t ovf_before = model.counters.ovf.value;
    bench.run_until([&] { return bench.ingress.idle(); }, 2000000);
    bench.run_cycles(ING, 100);
    if (overflow && model.counters.ovf.value == ovf_before)
      errors.fail("testbench: the overflow phase filled no buffer");
    ovf_expected_phase += model.counters.ovf.value - ovf_before;

    check_snapshot_held("scheduler phase");

    // buffer state with nothing leaving
    uint32_t free_expected = uint32_t(model.free_cells);
    expect(REG_STATUS, free_expected | (1u << 16), "STATUS with the scheduler off");
    for (int q = 0; q < sizes.queues; q++) {
      std::string name = "QSTAT of queue " + std::to_string(q) + " with the scheduler off";
      expect(REG_QSTAT + uint32_t(q), uint32_t(model.queues[size_t(q)].size()), name.c_str());
    }
    wait_bus();
    model.exact_cells = false;

    // order from here on is fixed
    model.enable = true;
    model.predict_order();
    size_t predicted = model.expected_order.size();
    set_enable(true);
    bench.egress.pattern = EgressSink::RANDOM;
    bench.egress.ready_chance = 0.6;
    bench.run_until([&] { return model.expected_order.empty(); }, 2000000);
    if (!model.expected_order.empty())
      errors.fail("scheduler phase: %zu of %zu predicted packets never left", model.expected_order.size(), predicted);
    bench.run_cycles(ING, 300);

    // what the zero quantum and disabled queues still hold, and every deficit
    for (int q = 0; q < sizes.queues; q++) {
      std::string name = "QSTAT of queue " + std::to_string(q) + " after the scheduler phase";
      uint32_t expected = uint32_t(model.queues[size_t(q)].size()) | (uint32_t(model.expected_deficit[size_t(q)]) << 16);
      expect(REG_QSTAT + uint32_t(q), expected, name.c_str());
    }
    wait_bus();
    note("scheduler phase: %zu packets in predicted order%s", predicted, overflow ? ", buffer overflowed" : "");

    // release the stalled queues
    for (int q = 0; q < sizes.queues; q++)
      write(REG_QCFG + uint32_t(q), uint32_t(traffic.range(64, 1024)) | (1u << 16));
    wait_bus();
    admission_on = true;
    bench.egress.pattern = EgressSink::ALWAYS;
    drain("after the scheduler phase");
  }

  // Random traffic with back-pressure, idle gaps, bad and malformed packets, and configuration
  // changes while it flows. Chunks alternate between full rate into a ready sink, random gaps
  // and stalls, and a sink stopped long enough to fill the buffer up to the admission limit.
  void random_traffic(int packets, bool changes) {
    const int chunks = 12;
    int chunk = std::max(1, packets / chunks);
    for (int index = 0, done = 0; done < packets; index++, done += chunk) {
      Mix mix;
      switch (index % 3) {
        case 0:
          mix.gap_max = 0;
          bench.ingress.gap_chance = 0;
          bench.egress.pattern = EgressSink::ALWAYS;
          break;
        case 1:
          mix.gap_max = 6;
          bench.ingress.gap_chance = 0.1;
          bench.ingress.gap_max = 5;
          bench.egress.pattern = EgressSink::RANDOM;
          bench.egress.ready_chance = 0.75;
          bench.egress.stall_chance = 0.01;
          break;
        default:
          mix.gap_max = 2;
          bench.ingress.gap_chance = 0.02;
          bench.egress.pattern = EgressSink::STOPPED;
          break;
      }
      push_traffic(std::min(chunk, packets - done), mix);
      // one-word packets back to back load the link memory hardest
      if (index % 3 == 0)
        for (int i = 0; i < 40; i++) push_packet(traffic.range(0, sizes.queues - 1), 1, traffic.range(0, 3), traffic.chance(0.05));
      if (index % 3 == 2) {
        bench.run_cycles(ING, uint64_t(traffic.range(2000, 5000)));
        bench.egress.pattern = EgressSink::RANDOM;
      } else {
        bench.run_cycles(ING, uint64_t(traffic.range(200, 800)));
      }
      if (!changes) continue;
      switch (index % 6) {
        case 0: {
          int c = traffic.range(0, sizes.classes() - 1);
          write_class(c, uint32_t(traffic.range(0, sizes.queues - 1)));
          int q = 0;
          while (q < sizes.queues && class_for_queue(q) >= 0) q++;
          if (q < sizes.queues) write_class(c, uint32_t(q));
          break;
        }
        case 1:
          write(REG_QCFG + uint32_t(traffic.range(0, sizes.queues - 1)), uint32_t(traffic.range(1, 4095)) | (1u << 16));
          break;
        case 2: {
          // a queue held back for a while, then let go
          int q = traffic.range(0, sizes.queues - 1);
          write(REG_QCFG + uint32_t(q), 300);
          bench.run_cycles(ING, 600);
          write(REG_QCFG + uint32_t(q), 300 | (1u << 16));
          break;
        }
        case 3:
          snapshot_bounds();
          break;
        case 4:
          // the whole scheduler paused
          write(REG_CTRL, 0);
          bench.run_cycles(ING, uint64_t(traffic.range(100, 1500)));
          write(REG_CTRL, 1);
          break;
        default:
          // live registers and unlisted addresses while traffic flows
          for (int q = 0; q < sizes.queues; q++) read(REG_QSTAT + uint32_t(q), [](uint32_t) {});
          expect(0x003, 0, "unlisted address in traffic");
          read(REG_STATUS, [](uint32_t) {});
          break;
      }
    }
    bench.ingress.gap_chance = 0;
    bench.egress.pattern = EgressSink::RANDOM;
  }

  // RESETS IN MID-TRAFFIC
  // Asserts at a point between edges and releases at another, as a board would
  void pulse_reset(Domain d, uint64_t hold_cycles) {
    uint64_t period = bench.clocks[d == EGR && derived ? ING : d].nominal;
    bench.run_time(uint64_t(traffic.range(1, 9)) * period / 10);
    bench.set_reset(d, true);
    bench.run_cycles(d == EGR && derived ? ING : d, hold_cycles);
    bench.run_time(uint64_t(traffic.range(1, 9)) * period / 10);
    bench.set_reset(d, false);
  }

  void ingress_resets() {
    Mix mix;
    bench.egress.pattern = EgressSink::RANDOM;

    // mid-packet, with a register write outstanding
    push_traffic(40, mix);
    for (int i = 0; i < 3; i++) push_packet(traffic.range(0, sizes.queues - 1), 50, 2, false);
    bench.run_until([&] { return model.delivered_packets > 8; }, 500000);
    bench.run_until([&] { return model.in_packet && model.current.size() > 20; }, 500000);
    wait_bus();
    int queue = traffic.range(0, sizes.queues - 1);
    uint32_t quantum_word = uint32_t(traffic.range(1, 4095)) | (1u << 16);
    write(REG_QCFG + uint32_t(queue), quantum_word);
    bench.run_until([&] { return bench.bus.busy; }, 10000);
    bench.bus.idle = 0;
    pulse_reset(ING, 12);
    // the source carries on with the cut packet, whose words count one by one as format drops
    bench.egress.pattern = EgressSink::ALWAYS;
    wait_bus();
    expect(REG_QCFG + uint32_t(queue), quantum_word, "QCFG written across the ingress reset");
    expect(REG_CTRL, 1, "CTRL after the ingress reset");
    expect(REG_CRC_DROPS, 0, "snapshot after the ingress reset");
    expect(REG_STATS, 0, "snapshot after the ingress reset");
    wait_bus();
    if (bench.ingress_first_checks < 2) errors.fail("testbench: no first-cycle check after the ingress reset");
    drain("after the first ingress reset");
    final_statistics("after the first ingress reset");

    // at a packet boundary, with a first word waiting in the first cycle
    bench.egress.pattern = EgressSink::RANDOM;
    push_traffic(30, mix);
    bench.run_until([&] { return model.delivered_packets > 20; }, 500000);
    bench.ingress.hold_first = true;
    bench.run_until([&] { return !bench.ingress.valid && !model.in_packet; }, 100000);
    std::deque<Word> later;
    later.swap(bench.ingress.pending);
    push_packet(traffic.range(0, sizes.queues - 1), traffic.range(1, 20), 3, false);
    for (auto &word : later) bench.ingress.pending.push_back(word);
    bench.ingress.gap = 0;
    pulse_reset(ING, 5);
    bench.ingress.hold_first = false;
    first_word_cycle = 0;
    uint64_t first = bench.hold_until[ING] + 1;
    bench.run_cycles(ING, 8);
    if (first_word_cycle != first)
      errors.fail("first word after the ingress reset taken in ingress cycle %llu, expected %llu",
                  (unsigned long long)first_word_cycle, (unsigned long long)first);
    drain("after the second ingress reset");
  }

  void egress_resets() {
    Mix mix;
    bench.egress.pattern = EgressSink::RANDOM;
    bench.egress.ready_chance = 0.8;

    // mid-packet on the egress side
    wait_bus();
    push_traffic(80, mix);
    bench.run_until([&] { return model.delivered_packets > 10 && bench.egress.in_packet; }, 500000);
    bench.egress.pattern = EgressSink::ALWAYS;
    Domain clock_domain = derived ? ING : EGR;
    bench.run_time(uint64_t(traffic.range(1, 9)) * bench.clocks[clock_domain].nominal / 10);
    bench.set_reset(EGR, true);
    bench.run_cycles(ING, 6);
    expect(REG_STATUS, 0, "STATUS.EGRESS_UP in the egress reset", 1u << 16);
    wait_bus();
    bench.run_cycles(ING, 100);
    bench.run_time(uint64_t(traffic.range(1, 9)) * bench.clocks[clock_domain].nominal / 10);
    bench.set_reset(EGR, false);
    wait_bus();
    bench.egress.pattern = EgressSink::RANDOM;
    drain("after the first egress reset");
    final_statistics("after the first egress reset");

    // with the FIFO full behind a stopped sink
    push_traffic(30, mix);
    bench.egress.pattern = EgressSink::STOPPED;
    bench.run_cycles(ING, 600);
    pulse_reset(EGR, 20);
    bench.egress.pattern = EgressSink::RANDOM;
    drain("after the second egress reset");

    // Short pulses while the readout is still copying a long packet. The FIFO write side leaves
    // reset before the readout has seen it go down, so this is where a stream could restart
    // in the middle of a packet.
    for (int hold = 0; hold < 4; hold++) {
      for (int i = 0; i < 4; i++) push_packet(traffic.range(0, sizes.queues - 1), traffic.range(45, 63), 3, false);
      push_traffic(6, mix);
      bool found = bench.run_until(
          [&] {
            if (!bench.egress.in_packet || bench.egress.packet.size() != 6) return false;
            auto entry = model.history.find(bench.egress.packet[0].data >> 12);
            return entry != model.history.end() && entry->second->payload.size() >= 45;
          },
          200000);
      if (!found) errors.fail("testbench: no long packet on the egress side for a short reset");
      // The readout is at most a FIFO ahead of the egress side, so it has not issued the last
      // word of this packet and must send it again whole
      PacketPointer cut;
      if (found) cut = model.history[bench.egress.packet[0].data >> 12];
      bench.set_reset(EGR, true);
      if (cut && cut->payload.size() > bench.egress.packet.size() + 6 + 16 + 4) cut->exposed = -1;
      bench.run_time(uint64_t(hold) * period_ing + period_ing / 2);
      bench.set_reset(EGR, false);
      bench.run_cycles(ING, uint64_t(traffic.range(50, 300)));
    }
    drain("after the short egress resets");

    // first cycle after release, with a slow egress clock so the FIFO is written by then
    if (!derived) {
      uint64_t saved = bench.clocks[EGR].nominal;
      bench.egress.pattern = EgressSink::STOPPED;
      bench.egress.ready = false;
      set_enable(false);
      for (int i = 0; i < 6; i++) push_packet(traffic.range(0, sizes.queues - 1), traffic.range(4, 12), 3, false);
      bench.run_until([&] { return bench.ingress.idle(); }, 100000);
      bench.run_cycles(ING, 40);
      bench.clocks[EGR].nominal = 30 * period_ing;
      bench.clocks[EGR].drift_permille = 0;
      bench.run_cycles(EGR, 1);
      bench.set_reset(EGR, true);
      bench.run_cycles(EGR, 1);
      set_enable(true);
      bench.egress.pattern = EgressSink::ALWAYS;
      // release just after an egress edge, so the ingress side has most of a slow cycle to fill the FIFO
      bench.run_cycles(EGR, 1);
      bench.run_time(period_ing / 2);
      bench.set_reset(EGR, false);
      bench.expect_egress_first = true;
      uint64_t checks = bench.egress_first_checks;
      bench.run_cycles(EGR, 4);
      bench.expect_egress_first = false;
      if (bench.egress_first_checks == checks) errors.fail("testbench: no first-cycle check after the egress reset");
      bench.clocks[EGR].nominal = saved;
      drain("after the slow egress reset");
    }
  }

  void bus_resets() {
    Mix mix;
    bench.egress.pattern = EgressSink::RANDOM;
    push_traffic(60, mix);
    bench.run_until([&] { return model.delivered_packets > 10; }, 500000);

    // a write cut by the reset lands whole or not at all
    wait_bus();
    int queue = traffic.range(0, sizes.queues - 1);
    uint32_t old_value = model.qcfg[size_t(queue)];
    uint32_t new_value = (old_value ^ 0x5a5) & 0x10fffu;
    bool abandoned = false;
    bench.bus.abandon_on_reset = true;
    bench.bus.abandoned = [&abandoned, queue](const BusAccess &access) {
      abandoned = access.write && access.address == REG_QCFG + uint32_t(queue);
    };
    rb_accesses++;
    bench.bus_write(REG_QCFG + uint32_t(queue), new_value,
                    [this, queue, new_value](uint32_t) { model.apply_write(REG_QCFG + uint32_t(queue), new_value); });
    // at a different point of the handshake each round
    uint64_t wait = uint64_t(traffic.range(0, 5));
    bench.run_until([&] { return bench.bus.busy && bench.clocks[RB].cycle >= bench.bus.started + wait; }, 10000);
    pulse_reset(RB, 6);
    bench.bus.abandon_on_reset = false;
    bench.bus.abandoned = nullptr;
    if (!abandoned) {
      // finished before the reset came, so it must have landed
      expect(REG_QCFG + uint32_t(queue), new_value, "QCFG written just before a register bus reset");
    } else {
      cut_writes++;
      read(REG_QCFG + uint32_t(queue), [this, queue, old_value, new_value](uint32_t value) {
        landed_writes += value == new_value;
        if (value != old_value && value != new_value)
          errors.fail("QCFG[%d] is 0x%08x after a write cut by reset, expected 0x%08x or 0x%08x", queue, value,
                      old_value, new_value);
        model.qcfg[size_t(queue)] = value;
      });
    }
    wait_bus();

    // a read held through the reset, answered afterwards
    int class_index = traffic.range(0, sizes.classes() - 1);
    expect(REG_CLASS + uint32_t(class_index), uint32_t(model.class_table[size_t(class_index)]), "CLASS read held through reset");
    bench.run_until([&] { return bench.bus.busy; }, 10000);
    pulse_reset(RB, 9);
    wait_bus();

    // nothing pending, then a write in the first cycle after release
    bench.run_cycles(RB, 3);
    pulse_reset(RB, 4);
    bench.settle_chains();
    bench.bus.start_at = bench.hold_until[RB];
    bench.bus.idle = 0;
    queue = traffic.range(0, sizes.queues - 1);
    write(REG_QCFG + uint32_t(queue), uint32_t(traffic.range(1, 4095)) | (1u << 16));
    wait_bus();
    if (bench.bus.last_latency > 12)
      errors.fail("write in the first cycle after the register bus reset took %llu rb cycles",
                  (unsigned long long)bench.bus.last_latency);
    uint32_t expected = model.qcfg[size_t(queue)];
    expect(REG_QCFG + uint32_t(queue), expected, "QCFG written in the first cycle after reset");
    wait_bus();
    drain("after the register bus resets");
  }

  // RESETS INSIDE AN INGRESS CYCLE
  // to a random point strictly between the ing_clk rising edge just passed and the next one
  void run_into_ingress_cycle() {
    uint64_t next = bench.next_rising(ING);
    if (next > bench.now + 1) bench.run_time(uint64_t(traffic.range(1, int(next - bench.now - 1))));
  }

  // Short pulses are below one ing_clk period, long ones last up to 40 periods
  void hold_reset(int index) {
    int period = int(period_ing);
    switch (index % 3) {
      case 0: bench.run_time(uint64_t(traffic.range(1, period - 1))); break;
      case 1: bench.run_time(uint64_t(traffic.range(period, 4 * period))); break;
      default: bench.run_time(uint64_t(traffic.range(5 * period, 40 * period))); break;
    }
  }

  // Long packets of one class run back to back into a stopped sink, so the FIFO is full, the
  // readout waits inside its packet and the ingress stores a word in every cycle when
  // egr_rst_n falls. No packet may be lost, because the readout holds only the first one and
  // has issued at most a FIFO of its words.
  void egress_resets_while_storing() {
    uint64_t storing = 0, stalled = 0, short_pulses = 0;
    int each = std::min(3, sizes.cells / cells_for(63) - 1);
    for (int round = 0; round < rounds; round++) {
      int queue = traffic.range(0, sizes.queues - 1);
      int class_index = class_for_queue(queue);
      bench.egress.pattern = EgressSink::STOPPED;
      bench.ingress.gap_chance = 0;
      // the gap after the first packet moves the readout's bank turns against the writes
      for (int i = 0; i < each; i++)
        push_packet(queue, 63, traffic.range(0, 3), false, i == 0 ? traffic.range(0, 10) : 0, class_index);
      uint64_t enqueued = model.good_packets;
      if (!bench.run_until([&] { return model.good_packets > enqueued; }, 20000))
        errors.fail("testbench: the first long packet was never stored");
      bench.run_cycles(ING, uint64_t(traffic.range(40, 100)));

      run_into_ingress_cycle();
      storing += bench.ingress.valid && bench.top->ing_ready;
      stalled += bench.top->egr_valid && !bench.top->egr_ready;
      bench.set_reset(EGR, true);
      for (auto &pending : model.queues)
        for (auto &packet : pending) packet->exposed = -1;
      model.exposure_deadline = 0;
      short_pulses += round % 3 == 0;
      hold_reset(round);
      bench.set_reset(EGR, false);

      // the ingress keeps storing behind the stopped sink for a while after the release
      bench.run_cycles(ING, uint64_t(traffic.range(0, 30)));
      bench.egress.pattern = round % 2 ? EgressSink::ALWAYS : EgressSink::RANDOM;
      drain("after an egress reset in a storing cycle");
    }
    note("egress resets: %d, %llu in a cycle where the ingress stored a word, %llu with a word stalled at the "
         "port, %llu shorter than an ing_clk period",
         rounds, (unsigned long long)storing, (unsigned long long)stalled, (unsigned long long)short_pulses);
    if (storing * 2 < uint64_t(rounds))
      errors.fail("testbench: only %llu of %d egress resets fell in a cycle where the ingress stored a word",
                  (unsigned long long)storing, rounds);
    if (stalled * 2 < uint64_t(rounds))
      errors.fail("testbench: only %llu of %d egress resets found a word stalled at the port",
                  (unsigned long long)stalled, rounds);
  }

  // Issues a write and asserts rb_rst_n at a random point of the ing_clk cycle in which the
  // probed enable is 1. Returns true when the write was cut before its rb_ack. The next access
  // is presented in the first cycle after the register bus interface leaves reset.
  bool write_cut_by_reset(uint32_t address, uint32_t data, const uint8_t *enable_probe, int hold_index) {
    wait_bus();
    bool abandoned = false;
    bench.bus.abandon_on_reset = true;
    bench.bus.abandoned = [&abandoned](const BusAccess &) { abandoned = true; };
    rb_accesses++;
    bench.bus_write(address, data, [this, address, data](uint32_t) { model.apply_write(address, data); });
    if (!bench.run_until([&] { return Bench::level(enable_probe); }, 20000))
      errors.fail("testbench: the write of 0x%08x to 0x%03x never raised its enable", data, address);
    run_into_ingress_cycle();
    bench.set_reset(RB, true);
    hold_reset(hold_index);
    bench.set_reset(RB, false);
    bench.bus.abandon_on_reset = false;
    bench.bus.abandoned = nullptr;
    bench.settle_chains();
    bench.bus.start_at = bench.hold_until[RB];
    bench.bus.idle = 0;
    return abandoned;
  }

  uint64_t edge_writes = 0, edge_writes_landed = 0, edge_snapshots = 0, edge_snapshots_taken = 0;

  // QCFG, CLASS and CTRL writes in mid-traffic, each read back as either its old or its new value
  void config_write_cut(int round) {
    Mix mix;
    if (bench.ingress.pending.size() < 200) push_traffic(8, mix);
    bench.egress.pattern = EgressSink::RANDOM;
    bench.egress.ready_chance = 0.8;
    uint32_t address, old_value, new_value;
    switch (round % 3) {
      case 0: {
        int queue = traffic.range(0, sizes.queues - 1);
        address = REG_QCFG + uint32_t(queue);
        old_value = model.qcfg[size_t(queue)];
        new_value = (~old_value & 0xfffu) | (1u << 16);
        if ((new_value & 0xfffu) < 16) new_value = uint32_t(traffic.range(16, 4095)) | (1u << 16);
        break;
      }
      case 1: {
        // no first word is classified while the outcome is unknown
        bench.ingress.hold_first = true;
        bench.run_until([&] { return !(bench.ingress.valid && bench.ingress.current.sop); }, 100000);
        int class_index = traffic.range(0, sizes.classes() - 1);
        address = REG_CLASS + uint32_t(class_index);
        old_value = uint32_t(model.class_table[size_t(class_index)]);
        new_value = old_value ^ uint32_t((1 << sizes.queue_bits) - 1);
        if (new_value >= uint32_t(sizes.queues)) new_value = uint32_t((int(old_value) + 1) % sizes.queues);
        break;
      }
      default:
        address = REG_CTRL;
        old_value = model.enable ? 1 : 0;
        new_value = old_value ^ 1;
        break;
    }

    bool cut = write_cut_by_reset(address, new_value, bench.cfg_we, round / 3);
    edge_writes++;
    read(address, [this, address, old_value, new_value, cut](uint32_t value) {
      edge_writes_landed += value == new_value;
      if (value != old_value && value != new_value)
        errors.fail("0x%03x reads 0x%08x after a write cut by rb_rst_n, expected old 0x%08x or new 0x%08x",
                    address, value, old_value, new_value);
      else if (!cut && value != new_value)
        errors.fail("0x%03x reads 0x%08x after an acknowledged write of 0x%08x", address, value, new_value);
      if (address == REG_CTRL)
        model.enable = value & 1;
      else if (address >= REG_CLASS)
        model.class_table[address - REG_CLASS] = int(value);
      else
        model.qcfg[address - REG_QCFG] = value;
    });
    wait_bus();
    bench.ingress.hold_first = false;
    if (!model.enable) set_enable(true);
  }

  // A snapshot with an ENABLE change in one CTRL write. The counters are quiet and differ from
  // the last snapshot, so each statistics address tells whether the snapshot was taken.
  void snapshot_cut(int round) {
    drain("before a snapshot cut by rb_rst_n");
    write(REG_CTRL, model.enable ? 3 : 2);
    wait_bus();
    remember_snapshot();
    std::map<uint32_t, uint32_t> old_snapshot = snapshot;

    for (int i = 0; i < 3; i++)
      push_packet(traffic.range(0, sizes.queues - 1), traffic.range(1, 20), traffic.range(0, 3), i == 1);
    push_malformed(true);
    drain("before a snapshot cut by rb_rst_n");
    remember_snapshot();
    std::map<uint32_t, uint32_t> new_snapshot = snapshot;

    bool old_enable = model.enable;
    bool cut = write_cut_by_reset(REG_CTRL, (old_enable ? 0u : 1u) | 2u, bench.snap_take, round);
    edge_snapshots++;
    uint32_t control = 0;
    read(REG_CTRL, [&control](uint32_t value) { control = value; });
    std::map<uint32_t, uint32_t> values;
    for (auto &entry : new_snapshot) {
      uint32_t address = entry.first;
      read(address, [&values, address](uint32_t value) { values[address] = value; });
    }
    wait_bus();

    size_t differing = 0, as_old = 0, as_new = 0;
    for (auto &entry : new_snapshot) {
      uint32_t address = entry.first, value = values[address];
      uint32_t before = old_snapshot[address], after = entry.second;
      if (value != before && value != after) {
        errors.fail("snapshot at 0x%03x reads %u after a snapshot cut by rb_rst_n, expected old %u or new %u",
                    address, value, before, after);
      } else if (before != after) {
        differing++;
        as_old += value == before;
        as_new += value == after;
      }
    }
    bool taken = as_new > 0;
    bool applied = (control & 1) != (old_enable ? 1u : 0u);
    if (as_old && as_new) errors.fail("snapshot taken in part: %zu addresses new, %zu old", as_new, as_old);
    if (taken != applied)
      errors.fail("CTRL write cut by rb_rst_n: ENABLE %s, snapshot %s", applied ? "written" : "kept",
                  taken ? "taken" : "not taken");
    if (!cut && !taken) errors.fail("acknowledged CTRL write with SNAP took no snapshot");
    if (!differing) errors.fail("testbench: no statistics address changed between the two snapshots");
    edge_snapshots_taken += taken;
    model.enable = control & 1;
    snapshot = taken ? new_snapshot : old_snapshot;
    if (!model.enable) set_enable(true);
  }

  void bus_resets_in_write_cycles() {
    for (int round = 0; round < rounds; round++) {
      if (round % 4 == 3)
        snapshot_cut(round / 4);
      else
        config_write_cut(round - round / 4);
    }
    note("register bus resets inside a write: %llu writes, %llu landed; %llu snapshots, %llu taken",
         (unsigned long long)edge_writes, (unsigned long long)edge_writes_landed, (unsigned long long)edge_snapshots,
         (unsigned long long)edge_snapshots_taken);
  }

  uint32_t total_lost() const {
    uint32_t total = 0;
    for (int count : model.lost_per_reset) total += uint32_t(count);
    return total;
  }

  // RUNS
  int execute() {
    start_and_reset();
    check_reset_values();

    if (run.rfind("traffic", 0) == 0) {
      check_register_map();
      // scheduler order straight after reset
      exact_phase(false, false);
      for (int round = 0; round < rounds; round++) {
        program_random_config();
        random_traffic(traffic_packets, true);
        drain("after random traffic");
        check_idle_registers("after random traffic");
        final_statistics("after random traffic");
        exact_phase(true, round % 2 == 0);
      }
      random_traffic(200, false);
    } else if (run.rfind("reset_ing", 0) == 0) {
      for (int round = 0; round < rounds; round++) {
        program_random_config();
        ingress_resets();
        random_traffic(traffic_packets / 4, false);
      }
    } else if (run.rfind("reset_egr", 0) == 0) {
      program_random_config();
      for (int round = 0; round < rounds; round++) {
        egress_resets();
        random_traffic(traffic_packets / 4, round % 2 == 1);
      }
    } else if (run.rfind("reset_rb", 0) == 0) {
      program_random_config();
      for (int round = 0; round < rounds; round++) {
        bus_resets();
        random_traffic(traffic_packets / 4, round % 2 == 1);
      }
    } else if (run.rfind("edge_egr", 0) == 0) {
      egress_resets_while_storing();
    } else if (run.rfind("edge_rb", 0) == 0) {
      program_random_config();
      bus_resets_in_write_cycles();
    } else {
      errors.fail("unknown run %s", run.c_str());
      return 1;
    }

    drain("at the end");
    if (run.rfind("traffic", 0) == 0)
      for (int q = 0; q < sizes.queues; q++)
        if (!model.delivered_total[size_t(q)]) errors.fail("testbench: no traffic through queue %d", q);
    check_idle_registers("at the end");
    final_statistics("at the end");
    exact_phase(false, false);
    final_statistics("after the last scheduler phase");

    note("drops: %u CRC, %u overflow (%llu in the exact phases), %u format; %u packets lost to egress resets, "
         "%llu egress packets cut; first-cycle checks: %llu ingress, %llu egress; %llu discard cycles checked; "
         "register latency up to %llu rb cycles",
         model.counters.crc.value, model.counters.ovf.value, (unsigned long long)ovf_expected_phase,
         model.counters.fmt.value, total_lost(), (unsigned long long)bench.egress.cut_packets,
         (unsigned long long)bench.ingress_first_checks, (unsigned long long)bench.egress_first_checks,
         (unsigned long long)discard_cycles, (unsigned long long)bench.bus.max_latency);
    note("checked %llu events between ing_clk edges, %llu egress restarts, %llu ingress edges against the "
         "divider",
         (unsigned long long)bench.quiet_events, (unsigned long long)bench.egress.restarts,
         (unsigned long long)bench.phase_edges);
    if (cut_writes) note("register writes cut by rb_rst_n: %llu, of which %llu landed", (unsigned long long)cut_writes,
                         (unsigned long long)landed_writes);
    note("simulated %.1f us, %llu ingress cycles, %llu egress cycles, %llu packets offered, %llu delivered, "
         "%llu register accesses",
         double(bench.now) / 1e6, (unsigned long long)bench.clocks[ING].cycle, (unsigned long long)bench.egress_cycle,
         (unsigned long long)sent_packets, (unsigned long long)model.delivered_packets,
         (unsigned long long)rb_accesses);
    return errors.count ? 1 : 0;
  }
};

static std::string plusarg(const std::string &name, const std::string &fallback, int argc, char **argv) {
  std::string prefix = "+" + name + "=";
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument.rfind(prefix, 0) == 0) return argument.substr(prefix.size());
  }
  return fallback;
}

int main(int argc, char **argv) {
  Sizes sizes;
  sizes.queues = TB_QUEUES;
  sizes.class_bits = TB_CLASS_BITS;
  sizes.cells = TB_CELLS;
  sizes.cell_words = TB_CELL_WORDS;
  sizes.queue_bits = ceil_log2(TB_QUEUES);

  std::string run = plusarg("run", "", argc, argv);
  uint64_t seed = std::strtoull(plusarg("seed", "1", argc, argv).c_str(), nullptr, 10);
  std::string mode = plusarg("mode", "func", argc, argv);
  std::string periods = plusarg("periods", "1000,1130,2700", argc, argv);
  if (run.empty() || (mode != "func" && mode != "derived")) {
    std::fprintf(stderr, "usage: Vdut +run=NAME +seed=N +mode=func|derived +periods=ING,EGR,RB\n");
    return 2;
  }

  Testbench testbench(argc, argv, sizes, seed, run);
  testbench.derived = mode == "derived";
  testbench.rounds = std::atoi(plusarg("rounds", "1", argc, argv).c_str());
  testbench.traffic_packets = std::atoi(plusarg("packets", "1000", argc, argv).c_str());
  uint64_t values[3] = {1000, 1130, 2700};
  std::sscanf(periods.c_str(), "%llu,%llu,%llu", (unsigned long long *)&values[0], (unsigned long long *)&values[1],
              (unsigned long long *)&values[2]);
  for (int d = 0; d < 3; d++) testbench.bench.clocks[d].nominal = values[d];
  testbench.period_ing = values[ING];
  // slow drift of the two pin clocks that the ingress clock does not own
  testbench.bench.clocks[EGR].drift_permille = 40;
  testbench.bench.clocks[EGR].drift_cycles = 1700;
  testbench.bench.clocks[RB].drift_permille = 25;
  testbench.bench.clocks[RB].drift_cycles = 900;
  // An access takes at most about seven cycles of each clock (block specification, Register bus),
  // so one more of each, in whole rb cycles, is the limit
  testbench.bench.bus.latency_limit = int((8 * (values[RB] + values[ING]) + values[RB] - 1) / values[RB]);

  note("run %s, seed %llu, %s mode, periods %s ps, %d queues", run.c_str(), (unsigned long long)seed, mode.c_str(),
       periods.c_str(), sizes.queues);
  int status = testbench.execute();
  note("run %s %s with %d errors", run.c_str(), status ? "failed" : "passed", errors.count);
  return status;
}
