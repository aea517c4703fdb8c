#include "bench.h"
#include "frames.h"
#include "model.h"

#include <cstdlib>
#include <map>
#include <string>

Errors errors;

// A flow without errors, whose key is known before its packets are sent
struct Flow {
  FramePlan plan;
  Key key;
  uint32_t hash = 0;
};

// COVERAGE
// Kinds of delivered packet that the traffic runs must have seen
struct Coverage {
  std::map<std::string, uint64_t> seen;
  void add(const Packet &packet) {
    const Parse &p = packet.parse;
    auto count = [&](const std::string &name) { seen[name]++; };
    count(p.is_long ? "long" : "short");
    if (p.len == 64 && !p.is_long) count("64 bytes");
    if (p.vlans < 3) count("vlans " + std::to_string(p.vlans));
    if (p.l3_type == 0 && !(p.errors & ~1u)) count("non-IP");
    if (p.l3_type == 1 && p.l4_type) count(p.ihl > 5 ? "IPv4 with options" : "IPv4 without options");
    if (p.l3_type == 2 && p.l4_type) count(p.extension ? "IPv6 with extension" : "IPv6 without extension");
    if (p.l4_type == 1 && p.l4_offset) count("TCP ports");
    if (p.l4_type == 2 && p.l4_offset) count("UDP ports");
    if (p.l4_type == 3 && p.l4_offset) count(p.l3_type == 1 ? "ICMP" : "ICMPv6");
    if (p.l4_type == 4) count("other transport");
    if (p.fragment) count(p.l4_type ? "first fragment" : "later fragment");
    for (int i = 0; i < FLAGS; i++)
      if ((p.errors >> i) & 1) count(std::string("flag ") + flag_names[i]);
    if (!p.errors) count("no error");
    uint32_t hits = get_bits(packet.record, 36, 2);
    if (hits & 1) count("rule hit");
    if (hits & 2) count("ternary hit");
    if (hits == 3) count("rule and ternary hit");
    if (!p.errors && !hits) count("default class");
  }
  std::vector<std::string> required() const {
    std::vector<std::string> names = {"long", "short", "64 bytes", "vlans 0", "vlans 1", "vlans 2", "non-IP",
                                      "IPv4 with options", "IPv4 without options", "IPv6 with extension",
                                      "IPv6 without extension", "TCP ports", "UDP ports", "ICMP", "ICMPv6",
                                      "other transport", "first fragment", "later fragment", "no error",
                                      "rule hit", "ternary hit", "rule and ternary hit", "default class"};
    for (int i = 0; i < FLAGS; i++) names.push_back(std::string("flag ") + flag_names[i]);
    return names;
  }
};

class Testbench {
 public:
  Bench bench;
  Model model;
  Random traffic;  // packet contents, apart from the bench's own randomness
  std::string run;
  bool half = false;
  uint64_t period_line = 1000;
  int rounds = 1;
  int traffic_packets = 1000;

  std::vector<Flow> flows;
  Coverage coverage;
  uint64_t sent_packets = 0, accesses = 0, cut_writes = 0, landed_writes = 0, resets = 0, mode_switches = 0;
  uint64_t inside_checks = 0;

  Testbench(int argc, char **argv, uint64_t seed, const std::string &run_name)
      : bench(argc, argv, seed), traffic(seed ^ 0x5bd1e995u), run(run_name) {
    bench.on_line_beat = [this](const Beat &beat) { model.line_beat(beat, bench.now, bench.clocks[LINE].cycle); };
    bench.on_meta_sample = [this](const Model::MetaBeat &beat, bool taken) { model.meta_sample(beat, taken); };
    model.on_delivered = [this](const Packet &packet) { coverage.add(packet); };
    bench.on_edge = [this](Domain d) { edge_checks(d); };
    bench.before_line_edge = [this](uint64_t edge, bool ready) { line_checks(edge, ready); };
    bench.on_reset = [this](Domain d, bool asserted) {
      if (d == LINE && asserted) model.reset_line(bench.now);
      // a write held through a line reset is performed again once the reset ends
      if (d == LINE && !asserted && bench.bus.busy() && bench.bus.current.write)
        model.write_started(bench.bus.current.address, bench.bus.current.data, bench.now);
      // packets taken while the clear was on its way are lost at the release
      if (d == META && !bench.reset_pin[LINE]) model.reset_meta(bench.now, asserted);
    };
  }

  // CHECKS AT EVERY EDGE
  bool over_slots = false;
  uint64_t slot_overruns = 0;  // printed twice, then only counted
  uint64_t unexplained_low = 0;
  uint64_t rule_access_until = 0;
  void edge_checks(Domain d) {
    if (d != LINE) return;
    uint64_t edge = bench.clocks[LINE].cycle;
    model.line_edge(edge, bench.now);
    if (model.first_beats_inside() > RECORD_SLOTS) {
      if (!over_slots && ++slot_overruns > 2) {
        errors.count++;
      } else if (!over_slots) {
        std::string list;
        for (auto &packet : model.inside)
          list += " " + std::to_string(packet->number) + "(" + std::to_string(packet->beats.size()) +
                  (packet->complete ? " beats, " : "+ beats, ") + std::to_string(packet->shown) + " out)";
        errors.fail("%zu packets inside the block, there are %d record slots:%s", model.first_beats_inside(),
                    RECORD_SLOTS, list.c_str());
      }
      over_slots = true;
    } else {
      over_slots = false;
    }
    if (bench.bus.busy() && bench.bus.current.address == REG_RULE_CMD) rule_access_until = edge + 8;
  }

  // Inside a packet only a full delay FIFO holds the line back. Between packets a busy record
  // slot or a rule table access may too, but a stall with none of these is a defect.
  void line_checks(uint64_t edge, bool ready) {
    if (bench.line_in_reset_window(edge) || !bench.line.valid) {
      unexplained_low = 0;
      return;
    }
    bool fifo_room = model.beats_inside() + 3 <= DELAY_BEATS;
    if (model.line_in_packet()) {
      inside_checks++;
      if (!ready && fifo_room)
        errors.fail("line_ready low inside a packet with %llu beats in the block, the delay FIFO holds %d",
                    (unsigned long long)model.beats_inside(), DELAY_BEATS);
      unexplained_low = 0;
      return;
    }
    bool slot_free = model.first_beats_inside() < RECORD_SLOTS;
    if (ready || !fifo_room || !slot_free || edge <= rule_access_until) {
      unexplained_low = 0;
      return;
    }
    // a slot comes back through a pointer synchronizer, seen within three line edges
    if (++unexplained_low == 6)
      errors.fail("line_ready low for 6 line cycles between packets with %zu of %d record slots taken and %llu "
                  "beats in the block",
                  model.first_beats_inside(), RECORD_SLOTS, (unsigned long long)model.beats_inside());
  }

  // REGISTER ACCESS
  void write(uint32_t address, uint32_t data) {
    accesses++;
    BusAccess access;
    access.write = true;
    access.address = address;
    access.data = data;
    access.started = [this, address, data](uint64_t time) { model.write_started(address, data, time); };
    access.done = [this, address, data](uint32_t, uint64_t time) {
      model.write_done(address, data, time);
    };
    bench.bus.pending.push_back(access);
  }

  void read(uint32_t address, std::function<void(uint32_t)> done) {
    accesses++;
    BusAccess access;
    access.address = address;
    access.done = [done](uint32_t value, uint64_t) { done(value); };
    bench.bus.pending.push_back(access);
  }

  // expected value from the model when the access completes
  void expect(uint32_t address, const std::string &what) {
    read(address, [this, address, what](uint32_t value) { check_register(address, value, what); });
  }

  void expect_value(uint32_t address, uint32_t expected, const std::string &what, uint32_t mask = 0xffffffffu) {
    read(address, [address, expected, mask, what](uint32_t value) {
      if ((value & mask) != (expected & mask))
        errors.fail("%s: read 0x%08x from 0x%02x, expected 0x%08x", what.c_str(), value & mask, address,
                    expected & mask);
    });
  }

  void check_register(uint32_t address, uint32_t value, const std::string &what) {
    if (Model::is_counter(address)) {
      int index = Model::counter_index(address);
      uint64_t low = model.snapshot_low[size_t(index)], high = model.snapshot_high[size_t(index)];
      char name[48];
      if (value < low || value > high) {
        if (low == high)
          errors.fail("%s: %s reads %u, expected %llu", what.c_str(), counter_name(index, name, sizeof name), value,
                      (unsigned long long)low);
        else
          errors.fail("%s: %s reads %u, outside %llu..%llu", what.c_str(), counter_name(index, name, sizeof name),
                      value, (unsigned long long)low, (unsigned long long)high);
      }
      return;
    }
    bool staging = (address >= REG_RULE_KEY && address < REG_RULE_KEY + 4) || address == REG_RULE_ACTION;
    if (staging && !model.staging_known) {
      // an entry never written holds the SRAM's first contents, never a valid bit
      if (address == REG_RULE_ACTION) {
        if (value & ~0x10fu) errors.fail("%s: RULE_ACTION reserved bits set in 0x%08x", what.c_str(), value);
        if (value & 0x100u) errors.fail("%s: RULE_ACTION of an entry never written reads valid", what.c_str());
        model.rule_action = value & 0x10f;
      } else {
        uint32_t word = address - REG_RULE_KEY;
        if (word == 3 && (value >> 24)) errors.fail("%s: RULE_KEY[3] reserved bits set in 0x%08x", what.c_str(), value);
        model.rule_key[word] = value;
      }
      return;
    }
    uint32_t expected;
    if (!model.register_value(address, expected)) {
      errors.fail("testbench: no expected value for 0x%02x", address);
      return;
    }
    if (value != expected)
      errors.fail("%s: read 0x%08x from 0x%02x, expected 0x%08x", what.c_str(), value, address, expected);
  }

  void wait_bus() { bench.bus_wait(400000); }

  uint32_t ctrl_value() const {
    return uint32_t(model.config().default_class) | (uint32_t(model.config().error_class) << 4);
  }

  // TABLES
  void write_rule(int index, const Key &key, int cls, bool valid) {
    for (int w = 0; w < 4; w++) write(REG_RULE_KEY + uint32_t(w), key.word(w));
    write(REG_RULE_ACTION, uint32_t(cls) | (valid ? 0x100u : 0u));
    write(REG_RULE_CMD, uint32_t(index) | 0x100u);
  }

  // a RULE_CMD write with bit 8 clear is the read command
  void check_rule(int index, const std::string &what) {
    write(REG_RULE_CMD, uint32_t(index));
    for (int w = 0; w < 4; w++) expect(REG_RULE_KEY + uint32_t(w), what + ", RULE_KEY[" + std::to_string(w) + "]");
    expect(REG_RULE_ACTION, what + ", RULE_ACTION");
  }

  void write_tcam(int entry, const Key &value, const Key &mask, int cls, bool valid) {
    for (int w = 0; w < 4; w++) {
      write(REG_TCAM_VALUE + uint32_t(w), value.word(w));
      write(REG_TCAM_MASK + uint32_t(w), mask.word(w));
    }
    write(REG_TCAM_CMD, uint32_t(entry) | (valid ? 0x100u : 0u) | (uint32_t(cls) << 16));
  }

  // FLOWS
  Flow make_flow() {
    while (true) {
      FrameMix clean;
      clean.tags_three = clean.bad_version = clean.bad_ihl = clean.bad_checksum = clean.length_error = 0;
      clean.second_extension = clean.cut = clean.sop_error = clean.keep_odd = 0;
      clean.extension = 0.1;
      clean.non_ip = 0.1;
      Flow flow;
      flow.plan = random_plan(traffic, clean);
      flow.plan.payload = 600;
      std::vector<uint8_t> bytes = build_frame(flow.plan, traffic);
      Parse parse = parse_window(bytes, WINDOW_BYTES, true, false);
      if (parse.errors) continue;
      flow.key = parse.key;
      flow.hash = parse.hash;
      return flow;
    }
  }

  void program_tables() {
    flows.clear();
    int count = traffic.range(16, 28);
    for (int i = 0; i < count; i++) flows.push_back(make_flow());
    // rules for most flows, some invalid, and a few stray entries
    for (auto &flow : flows)
      if (traffic.chance(0.7)) write_rule(int(flow.hash & 127), flow.key, traffic.range(0, 15), traffic.chance(0.9));
    for (int i = 0; i < 4; i++) {
      Key key;
      for (auto &b : key.bytes) b = traffic.byte();
      write_rule(traffic.range(0, 127), key, traffic.range(0, 15), true);
    }
    // ternary entries on parts of a flow's key, one of them perhaps matching everything
    for (int e = 0; e < TCAM_ENTRIES; e++) {
      const Flow &flow = traffic.pick(flows);
      Key mask;
      switch (traffic.range(0, 6)) {
        case 0: mask.bytes[12] = 0xff; break;                                  // protocol
        case 1: mask.bytes[10] = mask.bytes[11] = 0xff; break;                 // destination port
        case 2: mask.bytes[13] = 0xc0; break;                                  // L3 type
        case 3: mask.bytes[13] = 0x0f; mask.bytes[14] = 0xff; break;           // outer VID
        case 4: mask.bytes[0] = mask.bytes[1] = 0xff; mask.bytes[2] = 0xf0; break;  // source prefix
        case 5: mask.bytes.fill(0xff); break;
        default:
          for (auto &b : mask.bytes) b = traffic.chance(0.2) ? traffic.byte() : 0;
          break;
      }
      if (e == TCAM_ENTRIES - 1 && traffic.chance(0.5)) mask = Key();
      Key value = flow.key;
      for (size_t j = 0; j < 15; j++) value.bytes[j] = uint8_t((value.bytes[j] & mask.bytes[j]) | (traffic.byte() & ~mask.bytes[j]));
      write_tcam(e, value, mask, traffic.range(0, 15), traffic.chance(0.85));
    }
    write(REG_CTRL, uint32_t(traffic.range(0, 15)) | (uint32_t(traffic.range(0, 15)) << 4));
    wait_bus();
  }

  // PACKETS
  void push_frame(const FramePlan &plan) {
    std::vector<uint8_t> bytes = build_frame(plan, traffic);
    frame_beats(bytes, plan, traffic, bench.line.pending);
    sent_packets++;
  }

  void push_flow_packet(int gap) {
    FramePlan plan = traffic.pick(flows).plan;
    plan.payload = traffic.chance(0.4) ? traffic.range(40, 900) : traffic.range(0, 40);
    if (traffic.chance(0.03)) plan.sop_mode = FramePlan::SopMode(traffic.range(1, 3));
    if (traffic.chance(0.1)) plan.keep_mode = FramePlan::KEEP_SPARSE;
    plan.gap_after = uint16_t(gap);
    push_frame(plan);
  }

  void push_traffic(int packets, int gap_max) {
    FrameMix mix;
    for (int i = 0; i < packets; i++) {
      int gap = gap_max ? traffic.range(0, gap_max) : 0;
      if (!flows.empty() && traffic.chance(0.45)) {
        push_flow_packet(gap);
      } else {
        FramePlan plan = random_plan(traffic, mix);
        plan.gap_after = uint16_t(gap);
        push_frame(plan);
      }
    }
  }

  // Runs until every packet sent has left the block
  bool drain(const char *where) {
    bench.meta.pattern = MetaSink::ALWAYS;
    uint64_t limit = 100000 + 4 * bench.line.pending.size();
    bool done = bench.run_until([&] { return bench.line.idle() && model.inside.empty(); }, limit);
    if (!done) {
      errors.fail("%s: traffic did not drain (%zu packets inside, %llu beats, %zu beats unsent, line_ready %d)", where,
                  model.inside.size(), (unsigned long long)model.beats_inside(), bench.line.pending.size(),
                  bench.top->line_ready);
      return false;
    }
    bench.run_cycles(LINE, 20);
    return true;
  }

  // With nothing inside, a snapshot holds every record made since the line reset
  void exact_counters(const char *where) {
    write(REG_CTRL, ctrl_value() | 0x100u);
    wait_bus();
    std::string name = std::string(where) + ": counters when idle";
    for (int i = 0; i < COUNTERS; i++) {
      uint32_t address = Model::counter_address(i);
      read(address, [this, i, address, name](uint32_t value) {
        check_register(address, value, name);
        model.counts.counted[size_t(i)] = value;
        model.counts.possible[size_t(i)] = 0;
      });
    }
    wait_bus();
    expect_value(REG_STATUS, 1, std::string(where) + ": STATUS when idle");
    wait_bus();
  }

  // Snapshot in mid-traffic, bounded by the records around it. A CTRL write without SNAP must
  // then leave every counter address where it was.
  void snapshot_in_traffic() {
    write(REG_CTRL, ctrl_value() | 0x100u);
    wait_bus();
    auto values = std::make_shared<std::array<uint32_t, COUNTERS>>();
    for (int i = 0; i < COUNTERS; i++) {
      uint32_t address = Model::counter_address(i);
      read(address, [this, i, address, values](uint32_t value) {
        check_register(address, value, "snapshot in traffic");
        (*values)[size_t(i)] = value;
      });
    }
    write(REG_CTRL, ctrl_value());
    for (int i = 0; i < COUNTERS; i++) {
      uint32_t address = Model::counter_address(i);
      read(address, [i, address, values](uint32_t value) {
        if (value != (*values)[size_t(i)])
          errors.fail("counter address 0x%02x moved from %u to %u without a snapshot", address, (*values)[size_t(i)],
                      value);
      });
    }
    wait_bus();
  }

  // PHASES
  void hold_pins(uint64_t cycles) {
    uint64_t slowest = std::max(bench.clocks[LINE].nominal * (bench.half ? 2 : 1), bench.clocks[CSR].nominal);
    bench.run_time(cycles * slowest + uint64_t(traffic.range(1, 9)) * period_line / 10);
  }

  void start_and_reset() {
    bench.start(half);
    bench.meta.pattern = MetaSink::ALWAYS;
    hold_pins(4);
    bench.set_reset(LINE, true);
    bench.set_reset(META, true);
    bench.set_reset(CSR, true);
    hold_pins(6);
    // a beat waits in the first line cycle, an access in the first csr cycle
    push_traffic(1, 0);
    bench.expect_line_first = true;
    bench.set_reset(META, false);
    bench.set_reset(CSR, false);
    bench.set_reset(LINE, false);
    first_access_after_reset("first reset");
    drain("after the first reset");
    if (bench.line_first_checks < 1) errors.fail("testbench: no first-cycle beat check after the first reset");
  }

  // an access whose setup phase is in the first csr cycle after the synchronizer releases
  void first_access_after_reset(const std::string &where) {
    bench.bus.start_at = bench.csr_low_until;
    bench.bus.idle = 0;
    uint32_t data = uint32_t(traffic.range(0, 255));
    write(REG_TCAM_VALUE + 2, data);
    wait_bus();
    if (bench.bus.started_cycle != bench.csr_low_until)
      errors.fail("testbench: the access after %s started in csr cycle %llu, not %llu", where.c_str(),
                  (unsigned long long)bench.bus.started_cycle, (unsigned long long)bench.csr_low_until);
    else
      bench.csr_first_checks++;
    expect(REG_TCAM_VALUE + 2, where + ": write in the first csr cycle");
    write(REG_TCAM_VALUE + 2, 0);
    wait_bus();
  }

  void check_reset_values(const std::string &where, bool idle) {
    expect_value(REG_INFO, INFO_VALUE, where + ": INFO");
    expect_value(REG_CTRL, 0xf0, where + ": CTRL");
    expect_value(REG_STATUS, 1, where + ": STATUS", idle ? 0xffffffffu : 1u);
    for (uint32_t a = REG_RULE_KEY; a <= REG_RULE_ACTION; a++) expect_value(a, 0, where + ": rule staging");
    expect_value(REG_RULE_CMD, 0, where + ": RULE_CMD");
    for (uint32_t a = REG_TCAM_VALUE; a <= REG_TCAM_VALID; a++) expect_value(a, 0, where + ": ternary staging");
    for (int i = 0; i < COUNTERS; i++) expect_value(Model::counter_address(i), 0, where + ": counter");
    wait_bus();
  }

  // unlisted addresses, reserved bits, read-only and write-only registers
  void check_register_map() {
    for (uint32_t address = 0; address < 256; address++) {
      if (Model::is_listed(address)) continue;
      write(address, 0xffffffffu);
      expect_value(address, 0, "unlisted address");
    }
    write(REG_INFO, ~INFO_VALUE);
    expect(REG_INFO, "INFO after a write");
    write(REG_STATUS, 0xffffffffu);
    expect_value(REG_STATUS, 1, "STATUS after a write");
    write(REG_TCAM_VALID, 0xffu);
    expect(REG_TCAM_VALID, "TCAM_VALID after a write");
    write(REG_CLASS_PKTS + 3, 0x1234);
    expect(REG_CLASS_PKTS + 3, "CLASS_PKTS after a write");
    write(REG_ERROR_PKTS + 8, 0x1234);
    expect(REG_ERROR_PKTS + 8, "ERROR_PKTS after a write");
    for (uint32_t a = REG_RULE_KEY; a <= REG_RULE_ACTION; a++) {
      write(a, 0xffffffffu);
      expect(a, "rule staging reserved bits");
      write(a, traffic.word());
      expect(a, "rule staging");
    }
    for (uint32_t a = REG_TCAM_VALUE; a < REG_TCAM_CMD; a++) {
      write(a, 0xffffffffu);
      expect(a, "ternary staging reserved bits");
      write(a, traffic.word());
      expect(a, "ternary staging");
    }
    // command registers read 0, a ternary command to a missing entry is ignored
    expect_value(REG_RULE_CMD, 0, "RULE_CMD");
    write(REG_TCAM_CMD, 0xfffffef8u | uint32_t(traffic.range(TCAM_ENTRIES, 15)));
    expect_value(REG_TCAM_CMD, 0, "TCAM_CMD");
    expect(REG_TCAM_VALID, "TCAM_VALID after a command to a missing entry");
    write(REG_CTRL, 0xffffffffu);
    expect(REG_CTRL, "CTRL reserved bits and SNAP");
    write(REG_CTRL, 0xf0);
    expect(REG_CTRL, "CTRL");
    for (int i = 0; i < COUNTERS; i++) expect(Model::counter_address(i), "snapshot after CTRL.SNAP with no traffic");
    wait_bus();
  }

  // every rule entry written, read back, and read back again after rewriting a few with
  // command bits outside the index field
  void check_rule_table() {
    std::vector<Key> keys(RULE_ENTRIES);
    for (int index = 0; index < RULE_ENTRIES; index++) {
      for (auto &b : keys[size_t(index)].bytes) b = traffic.byte();
      write_rule(index, keys[size_t(index)], traffic.range(0, 15), traffic.chance(0.5));
    }
    wait_bus();
    for (int index = 0; index < RULE_ENTRIES; index++) check_rule(index, "rule " + std::to_string(index));
    wait_bus();
    for (int i = 0; i < 4; i++) {
      int index = traffic.range(0, 127);
      Key key;
      for (auto &b : key.bytes) b = traffic.byte();
      for (int w = 0; w < 4; w++) write(REG_RULE_KEY + uint32_t(w), key.word(w));
      write(REG_RULE_ACTION, 0xfffffef0u | (traffic.chance(0.5) ? 0x100u : 0u) | uint32_t(traffic.range(0, 15)));
      write(REG_RULE_CMD, 0xffffff80u | uint32_t(index));
      check_rule(index, "rule written with high command bits");
    }
    wait_bus();
    // leave every entry invalid
    for (int index = 0; index < RULE_ENTRIES; index++) {
      if (!model.config().rules[size_t(index)].valid) continue;
      write_rule(index, keys[size_t(index)], 0, false);
    }
    wait_bus();
  }

  // every header variant and error, one by one
  void directed_frames() {
    std::vector<FramePlan> plans;
    FramePlan base;
    randomize_addresses(base, traffic);
    base.payload = 100;
    auto add = [&](FramePlan plan) { plans.push_back(plan); };

    // untagged, one and two tags in every TPID combination, three tags
    for (int tags = 0; tags <= 3; tags++)
      for (int combination = 0; combination < (1 << tags); combination++) {
        FramePlan plan = base;
        plan.tags = tags;
        for (int t = 0; t < tags; t++) {
          plan.tpid[t] = (combination >> t) & 1 ? 0x88a8 : 0x8100;
          plan.tci[t] = uint16_t(traffic.word());
        }
        plan.protocol = tags == 1 ? 17 : tags == 2 ? 1 : 6;
        add(plan);
      }
    // non-IP
    for (uint16_t type : {0x0806, 0x88cc, 0x0801}) {
      FramePlan plan = base;
      plan.ethertype = type;
      plan.tags = type == 0x88cc ? 1 : 0;
      add(plan);
    }
    // IPv4 with every IHL, with and without good checksums, fragments and every transport
    for (int ihl = 0; ihl <= 15; ihl++) {
      FramePlan plan = base;
      plan.ihl = ihl;
      add(plan);
      plan.bad_checksum = true;
      add(plan);
    }
    for (int protocol : {6, 17, 1, 58, 47}) {
      FramePlan plan = base;
      plan.protocol = protocol;
      add(plan);
      plan.fragment_word = 0x2000;
      add(plan);
      plan.fragment_word = 0x0010;
      add(plan);
    }
    for (int mode = 1; mode <= 3; mode++) {
      FramePlan plan = base;
      plan.length_mode = FramePlan::LengthMode(mode);
      add(plan);
      plan.payload = 2;
      add(plan);
    }
    // IPv6 with every transport, each extension header, a second extension
    FramePlan v6 = base;
    v6.ethertype = 0x86dd;
    v6.version = 6;
    for (int next : {6, 17, 58, 1, 59, 50}) {
      FramePlan plan = v6;
      plan.next_header = next;
      add(plan);
      plan.tags = 2;
      add(plan);
      plan.payload = 0;
      add(plan);
    }
    for (int extension : {0, 43, 60, 44})
      for (int next : {6, 17, 58, 59, 0, 43, 44, 60}) {
        FramePlan plan = v6;
        plan.next_header = extension;
        plan.ext_next = next;
        plan.ext_length = traffic.range(0, 1);
        plan.ext_fragment = uint16_t(traffic.chance(0.5) ? 0x0001 : 0x0100);
        add(plan);
        plan.payload = 0;
        add(plan);
      }
    for (int mode = 1; mode <= 3; mode++) {
      FramePlan plan = v6;
      plan.length_mode = FramePlan::LengthMode(mode);
      add(plan);
    }
    // wrong versions
    for (int version : {0, 4, 6, 15}) {
      FramePlan plan = base;
      plan.version = version;
      add(plan);
      plan = v6;
      plan.version = version;
      add(plan);
    }
    // IHL 3 in a 30-byte and a 60-byte frame, IHL 15 behind two tags long and short
    FramePlan plan = base;
    plan.ihl = 3;
    plan.cut = 30;
    add(plan);
    plan.cut = 60;
    add(plan);
    plan = base;
    plan.ihl = 15;
    plan.tags = 2;
    add(plan);
    plan.payload = 0;
    plan.cut = 70;
    add(plan);
    plan.cut = 64;
    add(plan);
    // truncated at every length up to past the transport header
    for (int cut = 1; cut <= 66; cut++) {
      FramePlan truncated = cut % 3 == 0 ? v6 : base;
      truncated.tags = cut % 4 == 1 ? 1 : 0;
      truncated.cut = cut;
      add(truncated);
    }
    // boundary lengths, odd keep and sop patterns
    for (int length : {1, 7, 8, 9, 56, 57, 63, 64, 65, 66, 72, 73}) {
      FramePlan boundary = base;
      boundary.payload = 0;
      boundary.cut = length;
      for (int keep = 0; keep < 3; keep++) {
        boundary.keep_mode = FramePlan::KeepMode(keep);
        add(boundary);
      }
      boundary.payload = length;
      boundary.cut = -1;
      add(boundary);
    }
    for (int mode = 1; mode <= 3; mode++) {
      FramePlan sop = base;
      sop.sop_mode = FramePlan::SopMode(mode);
      add(sop);
      sop.payload = 0;
      sop.cut = 20;
      add(sop);
    }

    // rules and ternary entries for some of them
    for (size_t i = 0; i < plans.size(); i += 3) {
      std::vector<uint8_t> bytes = build_frame(plans[i], traffic);
      Parse parse = parse_window(bytes, std::min<int>(int(bytes.size()), WINDOW_BYTES), bytes.size() > 64, false);
      if (!parse.errors) write_rule(int(parse.hash & 127), parse.key, traffic.range(0, 15), true);
    }
    wait_bus();
    bench.meta.pattern = MetaSink::RANDOM;
    for (auto &frame : plans) push_frame(frame);
    drain("after the directed frames");
    exact_counters("after the directed frames");
    note("directed frames: %zu", plans.size());
  }

  // Record slots and the delay FIFO fill up behind a stopped metadata port
  void fill_phase() {
    drain("before the fill phase");
    bench.meta.pattern = MetaSink::STOPPED;
    for (int i = 0; i < 12; i++) {
      FramePlan plan = traffic.pick(flows).plan;
      plan.payload = traffic.range(0, 20);
      push_frame(plan);
    }
    bench.run_cycles(LINE, 400);
    if (model.first_beats_inside() != RECORD_SLOTS)
      errors.fail("%zu packets taken behind a stopped metadata port, there are %d record slots",
                  model.first_beats_inside(), RECORD_SLOTS);
    drain("after filling the record slots");

    bench.meta.pattern = MetaSink::STOPPED;
    for (int i = 0; i < 3; i++) {
      FramePlan plan = traffic.pick(flows).plan;
      plan.payload = 2400;
      push_frame(plan);
    }
    bench.run_cycles(LINE, 1500);
    if (!model.line_in_packet() || bench.top->line_ready)
      errors.fail("testbench: the line port is not held inside a packet behind a full delay FIFO");
    read(REG_STATUS, [this](uint32_t value) {
      if (value != ((uint32_t(DELAY_BEATS) << 16) | 1))
        errors.fail("STATUS 0x%08x with the line held by a full delay FIFO, expected 0x%08x (%llu beats inside)",
                    value, (uint32_t(DELAY_BEATS) << 16) | 1, (unsigned long long)model.beats_inside());
    });
    wait_bus();
    drain("after filling the delay FIFO");
  }

  // Table writes racing the lookups of one flow's short packets. Each record must match the
  // table before or after a write, never a mix of the two.
  void race_phase() {
    drain("before the race phase");
    const Flow flow = traffic.pick(flows);
    int index = int(flow.hash & 127);
    int entry = traffic.range(0, TCAM_ENTRIES - 1);
    Key mask;
    mask.bytes.fill(0xff);
    for (int e = 0; e < TCAM_ENTRIES; e++) write_tcam(e, flow.key, mask, traffic.range(0, 15), false);
    write_rule(index, flow.key, 0, false);
    write_tcam(entry, flow.key, mask, traffic.range(0, 15), true);
    wait_bus();
    bench.meta.pattern = MetaSink::ALWAYS;
    for (int i = 0; i < 600; i++) {
      FramePlan plan = flow.plan;
      plan.payload = traffic.range(0, 24);
      push_frame(plan);
    }
    uint64_t writes = 0;
    while (!bench.line.idle()) {
      for (int i = 0; i < 8; i++) {
        bool valid = traffic.chance(0.6);
        int cls = traffic.range(0, 15);
        write(REG_TCAM_CMD, uint32_t(entry) | (valid ? 0x100u : 0u) | (uint32_t(cls) << 16));
        writes++;
      }
      // the rule entry flips between valid and not, with a new class each time
      write(REG_RULE_ACTION, uint32_t(traffic.range(0, 15)) | (traffic.chance(0.5) ? 0x100u : 0u));
      write(REG_RULE_CMD, uint32_t(index) | 0x100u);
      wait_bus();
    }
    drain("after the race phase");
    note("race phase: %llu ternary writes against one flow", (unsigned long long)writes);
  }

  // Random traffic with stalls on both sides and configuration changes while it flows
  void random_traffic(int packets, bool changes) {
    const int chunks = 10;
    int chunk = std::max(1, packets / chunks);
    for (int index = 0, done = 0; done < packets; index++, done += chunk) {
      int gap_max = 0;
      switch (index % 3) {
        case 0:
          bench.line.gap_chance = 0;
          bench.meta.pattern = MetaSink::ALWAYS;
          break;
        case 1:
          gap_max = 6;
          bench.line.gap_chance = 0.1;
          bench.line.gap_max = 5;
          bench.meta.pattern = MetaSink::RANDOM;
          bench.meta.ready_chance = 0.7;
          bench.meta.stall_chance = 0.01;
          break;
        default:
          gap_max = 2;
          bench.line.gap_chance = 0.02;
          bench.meta.pattern = MetaSink::STOPPED;
          break;
      }
      push_traffic(std::min(chunk, packets - done), gap_max);
      if (index % 3 == 2) {
        bench.run_cycles(LINE, uint64_t(traffic.range(500, 3000)));
        bench.meta.pattern = MetaSink::RANDOM;
      } else {
        bench.run_cycles(LINE, uint64_t(traffic.range(200, 800)));
      }
      if (!changes) continue;
      switch (index % 5) {
        case 0: {
          const Flow &flow = traffic.pick(flows);
          write_rule(int(flow.hash & 127), flow.key, traffic.range(0, 15), traffic.chance(0.8));
          break;
        }
        case 1: {
          Key value, mask;
          const Flow &flow = traffic.pick(flows);
          value = flow.key;
          for (int j = traffic.range(8, 14); j < 15; j++) mask.bytes[size_t(j)] = 0xff;
          write_tcam(traffic.range(0, TCAM_ENTRIES - 1), value, mask, traffic.range(0, 15), traffic.chance(0.8));
          break;
        }
        case 2:
          write(REG_CTRL, uint32_t(traffic.range(0, 255)));
          break;
        case 3:
          snapshot_in_traffic();
          break;
        default:
          read(REG_STATUS, [](uint32_t value) {
            if (!(value & 1)) errors.fail("STATUS.PATH_UP low in traffic");
            if (((value >> 16) & 0x3ff) > DELAY_BEATS) errors.fail("STATUS reports %u beats", (value >> 16) & 0x3ff);
          });
          expect_value(0x07, 0, "unlisted address in traffic");
          break;
      }
    }
    bench.line.gap_chance = 0;
    bench.meta.pattern = MetaSink::RANDOM;
  }

  // RESETS IN MID-TRAFFIC
  void pulse_reset(Domain d, uint64_t hold_cycles) {
    bench.run_time(uint64_t(traffic.range(1, 9)) * period_line / 10);
    bench.set_reset(d, true);
    hold_pins(hold_cycles);
    bench.set_reset(d, false);
    resets++;
  }

  // run until the line port and the metadata port are both inside a packet
  bool reach_mid_packet() {
    bench.meta.pattern = MetaSink::RANDOM;
    return bench.run_until([&] { return model.line_in_packet() && model.meta_in_packet && bench.line.valid; }, 100000);
  }

  void line_resets(int round) {
    push_traffic(60, 2);
    wait_bus();
    if (!reach_mid_packet()) errors.fail("testbench: no point with both ports inside a packet");

    // a CTRL write held through the reset is performed again after it
    uint32_t ctrl = uint32_t(traffic.range(0, 255));
    bool held_write = round % 2 == 0;
    if (held_write) {
      write(REG_CTRL, ctrl);
      bench.run_until([&] { return bench.bus.busy(); }, 10000);
    }
    bench.expect_line_first = true;
    pulse_reset(LINE, 5);
    bench.meta.pattern = MetaSink::ALWAYS;
    if (held_write) {
      wait_bus();
      expect_value(REG_CTRL, ctrl, "CTRL written across the line reset");
    } else {
      first_access_after_reset("a line reset");
    }
    expect_value(REG_TCAM_VALID, 0, "TCAM_VALID after the line reset");
    for (int i = 0; i < COUNTERS; i++) expect_value(Model::counter_address(i), 0, "snapshot after the line reset");
    wait_bus();
    if (!held_write) check_reset_values("after a line reset", false);

    // the rule SRAM keeps its words, the valid bits are gone
    if (!flows.empty()) check_rule(int(flows[0].hash & 127), "rule entry after the line reset");
    wait_bus();
    drain("after the line reset");
    exact_counters("after the line reset");
    program_tables();
  }

  void meta_resets(int round) {
    push_traffic(60, 2);
    wait_bus();
    if (!reach_mid_packet()) errors.fail("testbench: no point with both ports inside a packet");
    uint32_t ctrl = ctrl_value();
    bench.run_time(uint64_t(traffic.range(1, 9)) * period_line / 10);
    bench.set_reset(META, true);
    bench.run_cycles(LINE, 6);
    // the register bus keeps working and reports the clear
    read(REG_STATUS, [](uint32_t value) {
      if (value != 0) errors.fail("STATUS 0x%08x during the metadata reset, expected 0", value);
    });
    wait_bus();
    // the mode may change only while the reset holds the metadata clock's users
    if (round % 2 == 1) {
      bench.set_half(!bench.half);
      mode_switches++;
    }
    hold_pins(2);
    bench.expect_line_first = bench.line.valid;
    bench.set_reset(META, false);
    resets++;
    bench.meta.pattern = MetaSink::ALWAYS;
    expect_value(REG_CTRL, ctrl, "CTRL after the metadata reset");
    expect(REG_TCAM_VALID, "TCAM_VALID after the metadata reset");
    wait_bus();
    drain("after the metadata reset");
    exact_counters("after the metadata reset");

    // with the delay FIFO full
    bench.meta.pattern = MetaSink::STOPPED;
    for (int i = 0; i < 3; i++) {
      FramePlan plan = traffic.pick(flows).plan;
      plan.payload = 2000;
      push_frame(plan);
    }
    bench.run_cycles(LINE, 1200);
    bench.run_time(uint64_t(traffic.range(1, 9)) * period_line / 10);
    bench.set_reset(META, true);
    bench.line.pending.clear();
    bench.line.valid = false;
    hold_pins(4);
    bench.set_reset(META, false);
    resets++;
    read(REG_STATUS, [](uint32_t value) {
      if ((value >> 16) != 0) errors.fail("STATUS 0x%08x after the metadata reset emptied the delay FIFO", value);
    });
    wait_bus();
    drain("after the metadata reset with a full FIFO");
    exact_counters("after the metadata reset with a full FIFO");
  }

  void csr_resets(int round) {
    push_traffic(80, 2);
    bench.run_until([&] { return model.delivered > 10; }, 200000);
    wait_bus();

    // a write cut by the reset lands whole or not at all, at a different point of the handshake
    // each round
    int kind = round % 4;
    uint32_t old_ctrl = ctrl_value();
    uint32_t new_ctrl = (old_ctrl ^ 0xa5) & 0xff;
    int entry = traffic.range(0, TCAM_ENTRIES - 1);
    bool old_valid = model.config().tcam[size_t(entry)].valid;
    const Flow &flow = traffic.pick(flows);
    int rule_index = int(flow.hash & 127);
    RuleEntry old_rule = model.config().rules[size_t(rule_index)];
    uint32_t old_staging = model.rule_key[1];
    uint32_t new_staging = ~old_staging;
    uint32_t address = 0, data = 0;
    switch (kind) {
      case 0: address = REG_CTRL; data = new_ctrl; break;
      case 1:
        address = REG_TCAM_CMD;
        data = uint32_t(entry) | (old_valid ? 0 : 0x100u) | (uint32_t(traffic.range(0, 15)) << 16);
        break;
      case 2:
        for (int w = 0; w < 4; w++) write(REG_RULE_KEY + uint32_t(w), flow.key.word(w));
        write(REG_RULE_ACTION, uint32_t((old_rule.cls + 1) & 15) | (old_rule.valid ? 0 : 0x100u));
        wait_bus();
        address = REG_RULE_CMD;
        data = uint32_t(rule_index) | 0x100u;
        break;
      default: address = REG_RULE_KEY + 1; data = new_staging; break;
    }
    bool abandoned = false;
    bench.bus.abandon_on_reset = true;
    bench.bus.abandoned = [&abandoned](const BusAccess &) { abandoned = true; };
    write(address, data);
    uint64_t wait = uint64_t(traffic.range(0, 6));
    bench.run_until([&] { return bench.bus.busy(); }, 10000);
    bench.run_until([&] { return !bench.bus.busy() || bench.clocks[CSR].cycle >= bench.bus.started_cycle + wait; }, 10000);
    pulse_reset(CSR, 5);
    bench.bus.abandon_on_reset = false;
    bench.bus.abandoned = nullptr;
    if (abandoned) {
      resolve_cut_write(kind, address, data, old_ctrl, entry, old_valid, rule_index, old_rule, old_staging);
    } else if (kind == 2) {
      check_rule(rule_index, "rule written just before a csr reset");
    } else {
      expect(kind == 1 ? REG_TCAM_VALID : address, "write finished just before a csr reset");
    }
    wait_bus();

    // a read held through the reset is answered afterwards
    expect(REG_CTRL, "CTRL read held through the csr reset");
    bench.run_until([&] { return bench.bus.busy(); }, 10000);
    pulse_reset(CSR, 4);
    wait_bus();

    // nothing pending, then a write in the first cycle after the release
    bench.run_cycles(CSR, 3);
    pulse_reset(CSR, 4);
    first_access_after_reset("a csr reset");
  }

  // Finds out from the registers whether a cut write landed, and brings the model along
  void resolve_cut_write(int kind, uint32_t address, uint32_t data, uint32_t old_ctrl, int entry, bool old_valid,
                         int rule_index, const RuleEntry &old_rule, uint32_t old_staging) {
    cut_writes++;
    auto landed = std::make_shared<int>(-1);
    auto settle = [this, landed, address, data](bool applied) {
      *landed = applied;
      landed_writes += applied;
      uint64_t time = bench.now;
      if (changes_lookup(address)) {
        // the cut write's version is settled now, one way or the other
        if (model.version_ack.back() == UINT64_MAX) model.version_ack.back() = time;
        if (!applied) {
          LookupConfig config = model.versions[model.versions.size() - 2];
          model.push_version(config, time, time);
        }
      } else if (applied) {
        model.write_done(address, data, time);
      }
    };
    switch (kind) {
      case 0:
        read(REG_CTRL, [=](uint32_t value) {
          if (value != old_ctrl && value != data)
            errors.fail("CTRL 0x%08x after a write cut by csr_rst_n, expected 0x%08x or 0x%08x", value, old_ctrl, data);
          settle(value == data);
        });
        break;
      case 1:
        read(REG_TCAM_VALID, [=](uint32_t value) {
          bool valid = (value >> entry) & 1;
          settle(valid != old_valid);
        });
        break;
      case 2: {
        check_rule_landed(rule_index, old_rule, settle);
        break;
      }
      default:
        read(address, [=](uint32_t value) {
          if (value != old_staging && value != data)
            errors.fail("RULE_KEY[1] 0x%08x after a write cut by csr_rst_n, expected 0x%08x or 0x%08x", value,
                        old_staging, data);
          settle(value == data);
        });
        break;
    }
    wait_bus();
  }

  void check_rule_landed(int index, const RuleEntry &old_rule, std::function<void(bool)> settle) {
    // the read command loads the entry into the staging registers
    BusAccess command;
    command.write = true;
    command.address = REG_RULE_CMD;
    command.data = uint32_t(index);
    bench.bus.pending.push_back(command);
    auto words = std::make_shared<std::array<uint32_t, 5>>();
    for (uint32_t w = 0; w < 5; w++) {
      uint32_t address = w < 4 ? REG_RULE_KEY + w : REG_RULE_ACTION;
      read(address, [=](uint32_t value) {
        (*words)[w] = value;
        if (w < 4) return;
        const RuleEntry &new_rule = model.config().rules[size_t(index)];
        auto same = [&](const RuleEntry &rule) {
          for (int k = 0; k < 4; k++)
            if ((*words)[size_t(k)] != rule.key.word(k)) return false;
          return (*words)[4] == (uint32_t(rule.cls) | (rule.valid ? 0x100u : 0u));
        };
        // an entry never written holds unknown words and no valid bit
        bool is_new = same(new_rule), is_old = old_rule.known ? same(old_rule) : !((*words)[4] & 0x100u);
        if (!is_new && !is_old)
          errors.fail("rule %d after a RULE_CMD write cut by csr_rst_n is neither the old nor the new entry: key "
                      "%08x %08x %08x %08x, action 0x%03x, new action 0x%03x, old action 0x%03x%s",
                      index, (*words)[3], (*words)[2], (*words)[1], (*words)[0], (*words)[4],
                      uint32_t(new_rule.cls) | (new_rule.valid ? 0x100u : 0u),
                      uint32_t(old_rule.cls) | (old_rule.valid ? 0x100u : 0u), old_rule.known ? "" : " (never written)");
        settle(is_new);
        // the read command loaded the entry into the staging registers, which now also tell what
        // an entry never written holds
        RuleEntry &rule = model.versions.back().rules[size_t(index)];
        if (!rule.known) {
          for (int k = 0; k < 4; k++) rule.key.set_word(k, (*words)[size_t(k)]);
          rule.cls = int((*words)[4] & 15);
          rule.known = true;
        }
        model.write_done(REG_RULE_CMD, uint32_t(index), bench.now);
      });
    }
  }

  // RUNS
  int execute() {
    if (!self_test()) return 1;
    // about three cycles of each clock, a rule access waits for lookups on top
    bench.latency_limit_ps = 10 * bench.clocks[CSR].nominal + 12 * period_line;
    bench.rule_latency_limit_ps = bench.latency_limit_ps + 40 * period_line;
    start_and_reset();
    check_reset_values("after the first reset", true);

    if (run.rfind("traffic", 0) == 0) {
      check_register_map();
      check_rule_table();
      directed_frames();
      program_tables();
      fill_phase();
      race_phase();
      program_tables();
      for (int round = 0; round < rounds; round++) {
        random_traffic(traffic_packets, true);
        drain("after random traffic");
        exact_counters("after random traffic");
        program_tables();
      }
    } else if (run.rfind("reset_line", 0) == 0) {
      program_tables();
      for (int round = 0; round < rounds; round++) {
        line_resets(round);
        random_traffic(traffic_packets / 4, round % 2 == 1);
        drain("after a round");
        exact_counters("after a round");
      }
    } else if (run.rfind("reset_meta", 0) == 0) {
      program_tables();
      for (int round = 0; round < rounds; round++) {
        meta_resets(round);
        random_traffic(traffic_packets / 4, round % 2 == 1);
        drain("after a round");
        exact_counters("after a round");
      }
    } else if (run.rfind("reset_csr", 0) == 0) {
      program_tables();
      for (int round = 0; round < rounds; round++) {
        csr_resets(round);
        random_traffic(traffic_packets / 4, round % 2 == 1);
        drain("after a round");
        exact_counters("after a round");
      }
    } else {
      errors.fail("unknown run %s", run.c_str());
      return 1;
    }

    drain("at the end");
    exact_counters("at the end");
    if (!bench.phase_first_checks) errors.fail("testbench: meta_phase never checked in the first cycle after a line reset");
    if ((half || mode_switches) && !bench.divider_checks)
      errors.fail("testbench: meta_phase never cross-checked against the divided clock");
    if (run.rfind("traffic", 0) == 0)
      for (auto &name : coverage.required())
        if (!coverage.seen.count(name)) errors.fail("testbench: no delivered packet of kind \"%s\"", name.c_str());

    std::string kinds;
    for (auto &entry : coverage.seen) kinds += " " + entry.first + "=" + std::to_string(entry.second) + ",";
    note("coverage:%s", kinds.c_str());
    if (slot_overruns) note("more packets inside than record slots %llu times", (unsigned long long)slot_overruns);
    note("first-cycle checks: %llu line, %llu csr; %llu resets, %llu mode switches; %llu cut writes, %llu landed; "
         "%llu in-packet ready checks; register latency up to %.1f ns",
         (unsigned long long)bench.line_first_checks, (unsigned long long)bench.csr_first_checks,
         (unsigned long long)resets, (unsigned long long)mode_switches, (unsigned long long)cut_writes,
         (unsigned long long)landed_writes, (unsigned long long)inside_checks,
         double(bench.bus.max_latency_ps) / 1000.0);
    note("meta_phase checks: %llu line edges, %llu in line reset, %llu first cycles after a line reset, %llu against "
         "the divided clock",
         (unsigned long long)bench.phase_checks, (unsigned long long)bench.phase_reset_checks,
         (unsigned long long)bench.phase_first_checks, (unsigned long long)bench.divider_checks);
    note("simulated %.1f us, %llu line cycles, %llu meta cycles, %llu packets offered, %llu delivered, %llu lost to "
         "resets, %llu register accesses",
         double(bench.now) / 1e6, (unsigned long long)bench.clocks[LINE].cycle, (unsigned long long)bench.meta_cycle,
         (unsigned long long)sent_packets, (unsigned long long)model.delivered, (unsigned long long)model.lost_packets,
         (unsigned long long)accesses);
    return errors.count ? 1 : 0;
  }

  // The model against the CRC-32C check value and the example flow's key and hash
  bool self_test() {
    const uint8_t check[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    if (crc32c(check, 9) != 0xe3069283u) errors.fail("testbench: CRC-32C of \"123456789\" is 0x%08x", crc32c(check, 9));
    FramePlan plan;
    plan.source = 0xc0000201;
    plan.destination = 0xc6336402;
    plan.source_port = 1234;
    plan.dest_port = 80;
    plan.payload = 20;
    std::vector<uint8_t> bytes = build_frame(plan, traffic);
    Parse parse = parse_window(bytes, int(bytes.size()), false, false);
    const uint8_t expected[15] = {0xc0, 0x00, 0x02, 0x01, 0xc6, 0x33, 0x64, 0x02, 0x04, 0xd2, 0x00, 0x50, 0x06, 0x40, 0x00};
    if (!std::equal(expected, expected + 15, parse.key.bytes.begin()) || parse.hash != 0x2b82ad57u || parse.errors)
      errors.fail("testbench: example flow gives key %s, hash 0x%08x, errors 0x%x", parse.key.text().c_str(), parse.hash,
                  parse.errors);
    return errors.count == 0;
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
  std::string run = plusarg("run", "", argc, argv);
  uint64_t seed = std::strtoull(plusarg("seed", "1", argc, argv).c_str(), nullptr, 10);
  std::string mode = plusarg("mode", "full_rate", argc, argv);
  std::string periods = plusarg("periods", "1000,2300", argc, argv);
  if (run.empty() || (mode != "full_rate" && mode != "half_rate")) {
    std::fprintf(stderr, "usage: Vdut +run=NAME +seed=N +mode=full_rate|half_rate +periods=LINE,CSR\n");
    return 2;
  }

  Testbench testbench(argc, argv, seed, run);
  testbench.half = mode == "half_rate";
  testbench.rounds = std::atoi(plusarg("rounds", "1", argc, argv).c_str());
  testbench.traffic_packets = std::atoi(plusarg("packets", "1000", argc, argv).c_str());
  unsigned long long values[2] = {1000, 2300};
  std::sscanf(periods.c_str(), "%llu,%llu", &values[0], &values[1]);
  for (int d = 0; d < 2; d++) testbench.bench.clocks[d].nominal = values[d];
  testbench.period_line = values[LINE];
  // the register bus clock is asynchronous to the line clock, so both drift
  testbench.bench.clocks[LINE].drift_permille = 10;
  testbench.bench.clocks[LINE].drift_cycles = 2300;
  testbench.bench.clocks[CSR].drift_permille = 40;
  testbench.bench.clocks[CSR].drift_cycles = 900;

  note("run %s, seed %llu, %s, periods %s ps", run.c_str(), (unsigned long long)seed, mode.c_str(), periods.c_str());
  int status = testbench.execute();
  note("run %s %s with %d errors", run.c_str(), status ? "failed" : "passed", errors.count);
  return status;
}
