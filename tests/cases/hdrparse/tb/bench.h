#pragma once

#include "Vdut.h"
#include "verilated.h"
#include "verilated_syms.h"

#include "harness.h"
#include "model.h"

#include <cstring>
#include <memory>

// The two pin clocks. The metadata clock is made inside the block from the line clock.
enum Domain { LINE = 0, CSR = 1, META = 2 };
static const char *const domain_names[3] = {"line", "csr", "meta"};

// CLOCKS
// Each pin clock drifts around its nominal period in a slow triangle of its own, so the phase
// between the two keeps sliding.
struct Clock {
  uint64_t nominal = 1000;   // ps
  int drift_permille = 0;    // peak deviation
  int drift_cycles = 1000;   // triangle half length
  uint64_t next = 0;         // time of the next toggle
  bool level = false;
  uint64_t cycle = 0;        // rising edges so far
  uint64_t period_now() const {
    if (!drift_permille) return nominal;
    int64_t position = int64_t(cycle % uint64_t(2 * drift_cycles));
    if (position >= drift_cycles) position = 2 * drift_cycles - position;
    int64_t offset = int64_t(nominal) * drift_permille * (2 * position - drift_cycles) / (1000 * drift_cycles);
    return uint64_t(int64_t(nominal) + offset);
  }
};

// LINE SOURCE
struct LineSource {
  std::deque<Beat> pending;
  bool valid = false;
  Beat current;
  int gap = 0;
  double gap_chance = 0.0;   // chance of idle cycles after a beat
  int gap_max = 4;
  bool hold_first = false;   // no new packet while set
  uint64_t taken = 0;
  bool idle() const { return pending.empty() && !valid; }
};

// METADATA SINK
struct MetaSink {
  enum Pattern { ALWAYS, RANDOM, STOPPED } pattern = ALWAYS;
  double ready_chance = 0.7;
  double stall_chance = 0.0;  // chance of starting a long stall
  int stall_max = 60;
  int stall = 0;
  bool ready = true;
  // previous sample, for the hold rule of a stalled beat
  bool last_valid = false, last_ready = false;
  Model::MetaBeat last{};
};

// REGISTER BUS MASTER
struct BusAccess {
  bool write = false;
  uint32_t address = 0;
  uint32_t data = 0;
  std::function<void(uint64_t)> started;        // time of the setup phase
  std::function<void(uint32_t, uint64_t)> done;  // read data, time of csr_ready
};

struct BusMaster {
  enum Phase { IDLE, SETUP, ACCESS } phase = IDLE;
  std::deque<BusAccess> pending;
  BusAccess current;
  uint64_t started_cycle = 0;
  uint64_t started_time = 0;
  int idle_max = 2;          // random idle cycles between accesses
  int idle = 0;
  uint64_t start_at = 0;     // no setup phase before this csr cycle
  bool abandon_on_reset = false;  // drop the access when csr_rst_n asserts
  std::function<void(const BusAccess &)> abandoned;
  bool reset_seen = false;        // a reset fell inside the current access
  uint64_t last_latency_ps = 0;
  uint64_t max_latency_ps = 0;
  uint64_t completed = 0;
  bool busy() const { return phase != IDLE; }
  bool idle_now() const { return pending.empty() && phase == IDLE; }
};

class Bench {
 public:
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vdut> top;
  Random random;
  uint64_t now = 0;
  Clock clocks[2];
  bool half = false;           // meta_half
  bool reset_pin[3] = {false, false, false};  // asserted
  uint64_t meta_cycle = 0;     // line edges with meta_phase high before them

  LineSource line;
  MetaSink meta;
  BusMaster bus;

  std::function<void(const Beat &)> on_line_beat;
  std::function<void(const Model::MetaBeat &, bool)> on_meta_sample;
  std::function<void(Domain)> on_edge;           // after each rising edge, before the drivers
  std::function<void(uint64_t, bool)> before_line_edge;  // line edge and line_ready, before the transfer
  std::function<void(Domain, bool)> on_reset;    // before the pin moves

  // PORT RESET WINDOWS
  // line_ready must be low at line edges up to line_low_until, and while the metadata pin has
  // been low for three edges. It must be high at line_high_at when the testbench expects it.
  uint64_t line_low_until = 0;
  uint64_t meta_assert_edge = 0;
  uint64_t line_high_at = 0;
  uint64_t meta_low_until = 0;   // meta_valid low up to this metadata edge
  uint64_t csr_low_until = 0;    // csr_ready low up to this csr edge
  uint64_t line_first_checks = 0, csr_first_checks = 0;

  // Checks start with the first reset, because the state before it is random
  bool monitoring = false;

  // META_PHASE CHECKS
  // The expected phase comes from the line reset release. The divider flop is read only to
  // cross-check the port, never to drive the receiver.
  const uint8_t *divider_qn = nullptr;
  bool phase_known = false;        // a line reset has been seen
  uint64_t line_release_edge = 0;  // line edge that releases u_line_rst_sync
  uint64_t phase_stale_edge = 0;   // first line edge after meta_half moved
  uint64_t phase_checks = 0, phase_reset_checks = 0, phase_first_checks = 0, divider_checks = 0;

  uint64_t csr_timeout_cycles = 400;
  uint64_t latency_limit_ps = 0;
  uint64_t rule_latency_limit_ps = 0;

  Bench(int argc, char **argv, uint64_t seed) : random(seed) {
    context.reset(new VerilatedContext);
    context->commandArgs(argc, argv);
    // Flops without a reset start random for the seed, so a missing reset shows up
    context->randReset(2);
    context->randSeed(int(seed & 0x7fffffff));
    top.reset(new Vdut(context.get()));
    errors.time_ps = &now;
  }

  ~Bench() { top->final(); }

  // DIVIDER PROBE
  void find_divider() {
    const VerilatedScopeNameMap *scopes = context->scopeNameMap();
    for (auto &entry : *scopes) {
      const char *name = entry.first;
      size_t length = std::strlen(name);
      const char *leaf = ".u_core.u_half_ff";
      size_t leaf_length = std::strlen(leaf);
      if (length < leaf_length || std::strcmp(name + length - leaf_length, leaf)) continue;
      if (!entry.second->varsp()) continue;
      auto found = entry.second->varsp()->find("QN");
      if (found == entry.second->varsp()->end()) continue;
      divider_qn = static_cast<const uint8_t *>(found->second.datap());
      note("meta_phase cross-checked against %s.QN", name);
      return;
    }
    errors.fail("no scope *.u_core.u_half_ff with a QN probe, so meta_phase cannot be cross-checked");
  }

  // PINS
  void drive_idle_inputs() {
    top->meta_half = half;
    top->line_clk = 0;
    top->csr_clk = 0;
    top->line_valid = 0;
    top->line_sop = 0;
    top->line_eop = 0;
    top->line_data = 0;
    top->line_keep = 0;
    top->meta_ready = 0;
    top->csr_sel = 0;
    top->csr_enable = 0;
    top->csr_write = 0;
    top->csr_addr = 0;
    top->csr_wdata = 0;
  }

  // Reset pins start released, because Verilator only resets on a falling edge
  void start(bool half_rate) {
    half = half_rate;
    drive_idle_inputs();
    top->line_rst_n = 1;
    top->meta_rst_n = 1;
    top->csr_rst_n = 1;
    top->eval();
    find_divider();
    for (int d = 0; d < 2; d++) {
      clocks[d].next = clocks[d].nominal / 2 + uint64_t(random.range(0, int(clocks[d].nominal / 3)));
      clocks[d].level = false;
    }
  }

  // meta_half may only change while a reset holds the metadata domain
  void set_half(bool value) {
    if (!reset_pin[LINE] && !reset_pin[META]) errors.fail("testbench: meta_half changed outside a reset");
    half = value;
    top->meta_half = value;
    top->eval();
    phase_stale_edge = clocks[LINE].cycle + 1;
  }

  Model::MetaBeat meta_outputs() const {
    Model::MetaBeat beat;
    beat.valid = top->meta_valid;
    beat.sop = top->meta_sop;
    beat.eop = top->meta_eop;
    beat.data = top->meta_data;
    beat.keep = top->meta_keep;
    for (int w = 0; w < 5; w++) beat.record[size_t(w)] = top->meta_record[w];
    return beat;
  }
  static bool same(const Model::MetaBeat &a, const Model::MetaBeat &b) {
    return a.valid == b.valid && a.sop == b.sop && a.eop == b.eop && a.data == b.data && a.keep == b.keep &&
           a.record == b.record;
  }

  // META_PHASE
  // In half_rate the phase is high at every line edge up to the release of u_line_rst_sync and
  // at every other edge after it, starting with the first. The line edge right after a change
  // of meta_half is skipped, because meta_phase was registered under the old mode.
  void phase_edge(bool phase, bool qn_before, bool qn_after) {
    uint64_t edge = clocks[LINE].cycle;
    if (!phase_known || edge == phase_stale_edge) return;
    bool held = reset_pin[LINE] || edge <= line_release_edge;
    bool expected = !half || held || (edge - line_release_edge) % 2 == 1;
    phase_checks++;
    if (held) phase_reset_checks++;
    if (!reset_pin[LINE] && edge == line_release_edge + 1) phase_first_checks++;
    if (phase != expected)
      errors.fail("meta_phase %d before line edge %llu in %s, expected %d (%s)", phase, (unsigned long long)edge,
                  half ? "half_rate" : "full_rate", expected,
                  held ? "line domain in reset" : edge == line_release_edge + 1 ? "first cycle after the line reset"
                                                                                : "after the line reset");

    // cross-check against the divided clock, which rises when QN falls
    if (!half || !divider_qn) return;
    bool half_rises = qn_before && !qn_after;
    divider_checks++;
    if (half_rises && !phase) errors.fail("half_clk rose at a line edge with meta_phase low before it");
    if (!half_rises && phase && !held) errors.fail("meta_phase high before a line edge where half_clk does not rise");
  }

  // EVENT LOOP
  // One step moves to the next clock toggle. Outputs are sampled before a rising edge and inputs
  // change right after it, so every input has a full cycle of setup and zero hold.
  void step() {
    uint64_t t = std::min(clocks[LINE].next, clocks[CSR].next);
    now = t;
    bool rising[2] = {false, false};
    bool toggles[2] = {false, false};
    for (int d = 0; d < 2; d++) {
      if (clocks[d].next != t) continue;
      toggles[d] = true;
      rising[d] = !clocks[d].level;
    }

    // samples before the edge
    Model::MetaBeat meta_before = meta_outputs();
    bool line_ready_before = top->line_ready;
    bool csr_ready_before = top->csr_ready;
    uint32_t csr_rdata_before = top->csr_rdata;
    bool phase_before = top->meta_phase;
    bool qn_before = divider_qn ? (*divider_qn & 1) : false;

    for (int d = 0; d < 2; d++) {
      if (!toggles[d]) continue;
      clocks[d].level = !clocks[d].level;
      if (rising[d]) clocks[d].cycle++;
      uint64_t period = clocks[d].period_now();
      clocks[d].next = t + (clocks[d].level ? period / 2 : period - period / 2);
    }
    top->line_clk = clocks[LINE].level;
    top->csr_clk = clocks[CSR].level;
    top->eval();

    // the receiver has only line_clk and meta_phase
    bool meta_edge = rising[LINE] && phase_before;
    if (meta_edge) meta_cycle++;

    if (!monitoring) {
      if (rising[LINE]) line_drive();
      if (meta_edge) meta_drive();
      if (rising[CSR]) bus_drive();
      top->eval();
      return;
    }

    // outputs move only on their own clock edge
    if (!meta_edge && !same(meta_outputs(), meta_before))
      errors.fail("metadata outputs changed at a line_clk edge without meta_phase, or between edges");
    if (!rising[LINE] && top->meta_phase != phase_before) errors.fail("meta_phase changed without a line_clk edge");
    bool qn_after = divider_qn ? (*divider_qn & 1) : false;
    if (divider_qn && !rising[LINE] && qn_after != qn_before) errors.fail("divider flop changed without a line clock edge");
    if (rising[LINE]) phase_edge(phase_before, qn_before, qn_after);
    if (!half && phase_known && clocks[LINE].cycle >= phase_stale_edge && !top->meta_phase)
      errors.fail("meta_phase low in full_rate");
    if (!rising[LINE] && top->line_ready != line_ready_before) errors.fail("line_ready changed without a line_clk edge");
    if (!rising[CSR] && (top->csr_ready != csr_ready_before || top->csr_rdata != csr_rdata_before))
      errors.fail("csr_ready or csr_rdata changed without a csr_clk edge");

    // transfers, from the values before the edge
    if (rising[LINE]) line_edge(line_ready_before);
    if (meta_edge) meta_edge_sample(meta_before);
    if (rising[CSR]) bus_edge(csr_ready_before, csr_rdata_before);

    if (on_edge) {
      if (rising[LINE]) on_edge(LINE);
      if (meta_edge) on_edge(META);
      if (rising[CSR]) on_edge(CSR);
    }

    // drivers
    Model::MetaBeat meta_after = meta_outputs();
    bool phase_after = top->meta_phase;
    bool line_ready_after = top->line_ready;
    bool csr_ready_after = top->csr_ready;
    uint32_t csr_rdata_after = top->csr_rdata;
    if (rising[LINE]) line_drive();
    if (meta_edge) meta_drive();
    if (rising[CSR]) bus_drive();
    top->eval();

    // outputs come from flops, never straight from this cycle's inputs
    if (top->line_ready != line_ready_after) errors.fail("line_ready follows an input in the same cycle");
    if (!same(meta_outputs(), meta_after)) errors.fail("metadata outputs follow an input in the same cycle");
    if (top->meta_phase != phase_after) errors.fail("meta_phase follows an input in the same cycle");
    if (top->csr_ready != csr_ready_after || top->csr_rdata != csr_rdata_after)
      errors.fail("csr_ready or csr_rdata follows an input in the same cycle");
  }

  uint64_t cycles(Domain d) const { return d == META ? meta_cycle : clocks[d].cycle; }

  void run_cycles(Domain d, uint64_t count) {
    uint64_t end = cycles(d) + count;
    while (cycles(d) < end) step();
  }

  void run_time(uint64_t ps) {
    uint64_t end = now + ps;
    while (std::min(clocks[LINE].next, clocks[CSR].next) <= end) step();
    now = end;
  }

  // runs until done() or the line cycle limit, false on time-out
  bool run_until(const std::function<bool()> &done, uint64_t line_limit) {
    uint64_t end = clocks[LINE].cycle + line_limit;
    while (!done()) {
      if (clocks[LINE].cycle >= end) return false;
      step();
    }
    return true;
  }

  // RESETS
  // Assertion is asynchronous, at the current time between edges
  void set_reset(Domain d, bool asserted) {
    if (asserted) monitoring = true;
    if (on_reset) on_reset(d, asserted);
    reset_pin[d] = asserted;
    if (bus.busy() && asserted && (d == LINE || d == CSR)) {
      bus.reset_seen = true;
      if (d == CSR && bus.abandon_on_reset) {
        bus.phase = BusMaster::IDLE;
        if (bus.abandoned) bus.abandoned(bus.current);
      }
    }
    meta.last_valid = false;

    if (asserted) {
      if (d == META) meta_assert_edge = cycles(LINE);
      if (d == LINE) phase_known = true;
    } else {
      if (d == LINE) line_release_edge = cycles(LINE) + 2;
      bool line_held = reset_pin[LINE];
      bool meta_held = reset_pin[LINE] || reset_pin[META];
      bool csr_held = reset_pin[LINE] || reset_pin[CSR];
      // two edges in the line reset synchronizer, two in the level synchronizers reset with it
      if (d == LINE && !reset_pin[META]) {
        line_low_until = cycles(LINE) + 4;
        line_high_at = cycles(LINE) + 5;
      }
      if (d == META && !line_held) {
        line_low_until = std::max(line_low_until, cycles(LINE) + 2);
        line_high_at = cycles(LINE) + 4;
      }
      // The divider is held with the line domain, so in half_rate the first two phase edges after a
      // line reset are not meta_clk edges
      if ((d == LINE || d == META) && !meta_held) meta_low_until = cycles(META) + (d == LINE && half ? 4 : 2);
      if ((d == LINE || d == CSR) && !csr_held) {
        csr_low_until = cycles(CSR) + 2;
        if (bus.busy()) bus.started_cycle = std::max(bus.started_cycle, csr_low_until);
        bus.start_at = std::max(bus.start_at, csr_low_until);
      }
    }
    top->line_rst_n = !reset_pin[LINE];
    top->meta_rst_n = !reset_pin[META];
    top->csr_rst_n = !reset_pin[CSR];
    top->eval();

    // assertion reaches the ports at once through the synchronizers' asynchronous side
    if (asserted) {
      if (d == LINE && top->line_ready) errors.fail("line_ready still high just after line_rst_n asserted");
      if (d == LINE && !top->meta_phase) errors.fail("meta_phase still low just after line_rst_n asserted");
      if ((d == LINE || d == META) && top->meta_valid)
        errors.fail("meta_valid still high just after %s asserted", d == LINE ? "line_rst_n" : "meta_rst_n");
      if ((d == LINE || d == CSR) && top->csr_ready)
        errors.fail("csr_ready still high just after %s asserted", d == LINE ? "line_rst_n" : "csr_rst_n");
    }
  }

  bool line_must_be_low(uint64_t edge) const {
    if (reset_pin[LINE] || edge <= line_low_until) return true;
    return reset_pin[META] && edge >= meta_assert_edge + 4;
  }
  bool meta_must_be_low() const { return reset_pin[LINE] || reset_pin[META] || meta_cycle <= meta_low_until; }
  bool csr_must_be_low() const { return reset_pin[LINE] || reset_pin[CSR] || clocks[CSR].cycle <= csr_low_until; }
  // the line port may be held in a clear that the testbench cannot see exactly
  bool line_in_reset_window(uint64_t edge) const {
    if (line_must_be_low(edge) || reset_pin[META]) return true;
    return edge <= std::max(line_low_until, line_high_at) + 1;
  }

  // LINE PORT
  // A beat waiting through the reset must be taken in the first cycle the clear allows
  bool expect_line_first = false;
  void line_edge(bool ready) {
    uint64_t edge = clocks[LINE].cycle;
    if (before_line_edge) before_line_edge(edge, ready);
    if (line_must_be_low(edge) && ready)
      errors.fail("line_ready high while the line datapath is in reset or clear (%s)",
                  reset_pin[LINE] ? "line_rst_n" : reset_pin[META] ? "meta_rst_n" : "synchronizers");
    if (expect_line_first && !reset_pin[LINE] && !reset_pin[META] && edge > line_low_until) {
      if (!line.valid) {
        expect_line_first = false;
      } else if (ready) {
        line_first_checks++;
        expect_line_first = false;
      } else if (edge >= line_high_at) {
        errors.fail("line_ready low in the first line cycle after the datapath leaves reset");
        expect_line_first = false;
      }
    }
    if (line.valid && ready) {
      line.taken++;
      if (on_line_beat) on_line_beat(line.current);
      line.valid = false;
      line.gap = line.current.gap_after;
    }
  }

  void line_drive() {
    if (!line.valid) {
      if (line.gap > 0) {
        line.gap--;
      } else if (!line.pending.empty()) {
        const Beat &next = line.pending.front();
        if (!(next.first && line.hold_first)) {
          line.current = next;
          line.pending.pop_front();
          line.valid = true;
          if (line.gap_chance > 0 && random.chance(line.gap_chance))
            line.current.gap_after = uint16_t(std::max<int>(line.current.gap_after, random.range(1, line.gap_max)));
        }
      }
    }
    top->line_valid = line.valid;
    if (line.valid) {
      top->line_sop = line.current.sop;
      top->line_eop = line.current.eop;
      top->line_data = line.current.data;
      top->line_keep = line.current.keep;
    } else {
      // garbage while idle
      top->line_sop = random.word() & 1;
      top->line_eop = random.word() & 1;
      top->line_keep = uint8_t(random.word());
      top->line_data = random.next();
    }
  }

  // METADATA PORT
  void meta_edge_sample(const Model::MetaBeat &out) {
    bool ready = top->meta_ready;
    if (meta_must_be_low() && out.valid)
      errors.fail("meta_valid high while the metadata domain is held in reset");
    // a stalled beat holds every output until taken
    if (meta.last_valid && !meta.last_ready && !meta_must_be_low()) {
      if (!out.valid)
        errors.fail("meta_valid dropped before the beat was taken");
      else if (!same(out, meta.last))
        errors.fail("metadata outputs changed while stalled");
    }
    meta.last_valid = out.valid;
    meta.last_ready = ready;
    meta.last = out;
    if (meta_must_be_low()) return;
    if (on_meta_sample) on_meta_sample(out, out.valid && ready);
  }

  void meta_drive() {
    switch (meta.pattern) {
      case MetaSink::ALWAYS: meta.ready = true; break;
      case MetaSink::STOPPED: meta.ready = false; break;
      case MetaSink::RANDOM:
        if (meta.stall > 0) {
          meta.stall--;
          meta.ready = false;
        } else if (meta.stall_chance > 0 && random.chance(meta.stall_chance)) {
          meta.stall = random.range(5, meta.stall_max);
          meta.ready = false;
        } else {
          meta.ready = random.chance(meta.ready_chance);
        }
        break;
    }
    top->meta_ready = meta.ready;
  }

  // REGISTER BUS
  void bus_edge(bool ready, uint32_t rdata) {
    if (csr_must_be_low() && ready)
      errors.fail("csr_ready high while the register bus interface is held in reset");
    if (ready && bus.phase != BusMaster::ACCESS) {
      errors.fail("csr_ready outside an access phase");
      return;
    }
    if (bus.phase == BusMaster::ACCESS && ready) {
      bus.phase = BusMaster::IDLE;
      bus.completed++;
      bus.last_latency_ps = now - bus.started_time;
      BusAccess done = bus.current;
      if (!bus.reset_seen) {
        bus.max_latency_ps = std::max(bus.max_latency_ps, bus.last_latency_ps);
        uint64_t limit = done.address == REG_RULE_CMD ? rule_latency_limit_ps : latency_limit_ps;
        if (limit && bus.last_latency_ps > limit)
          errors.fail("register %s of 0x%02x took %.1f ns, more than %.1f ns", done.write ? "write" : "read",
                      done.address, double(bus.last_latency_ps) / 1000.0, double(limit) / 1000.0);
      }
      if (done.write && rdata != 0) errors.fail("write to 0x%02x returned 0x%08x on csr_rdata", done.address, rdata);
      if (done.done) done.done(rdata, now);
      bus.idle = random.range(0, bus.idle_max);
      return;
    }
    if (bus.busy() && !csr_must_be_low() && clocks[CSR].cycle > bus.started_cycle + csr_timeout_cycles) {
      errors.fail("no csr_ready for the %s of 0x%02x in %llu csr cycles", bus.current.write ? "write" : "read",
                  bus.current.address, (unsigned long long)csr_timeout_cycles);
      bus.phase = BusMaster::IDLE;
    }
  }

  void bus_drive() {
    if (bus.phase == BusMaster::SETUP) {
      bus.phase = BusMaster::ACCESS;
    } else if (bus.phase == BusMaster::IDLE && !reset_pin[CSR] && !reset_pin[LINE] &&
               clocks[CSR].cycle >= bus.start_at) {
      if (bus.idle > 0) {
        bus.idle--;
      } else if (!bus.pending.empty()) {
        bus.current = bus.pending.front();
        bus.pending.pop_front();
        bus.phase = BusMaster::SETUP;
        bus.reset_seen = false;
        bus.started_cycle = clocks[CSR].cycle;
        bus.started_time = now;
        if (bus.current.started) bus.current.started(now);
      }
    }
    top->csr_sel = bus.busy();
    top->csr_enable = bus.phase == BusMaster::ACCESS;
    if (bus.busy()) {
      top->csr_write = bus.current.write;
      top->csr_addr = uint8_t(bus.current.address);
      top->csr_wdata = bus.current.write ? bus.current.data : random.word();
    } else {
      top->csr_write = random.word() & 1;
      top->csr_addr = uint8_t(random.word());
      top->csr_wdata = random.word();
    }
  }

  bool bus_wait(uint64_t line_limit = 200000) {
    bool ok = run_until([&] { return bus.idle_now(); }, line_limit);
    if (!ok) errors.fail("register accesses still pending after %llu line cycles", (unsigned long long)line_limit);
    return ok;
  }
};
