#pragma once

#include "Vdut.h"
#include "verilated.h"
#include "verilated_syms.h"

#include "harness.h"

#include <cstring>
#include <memory>

enum Domain { ING = 0, EGR = 1, RB = 2 };

// CLOCKS
// Each pin clock drifts around its nominal period in a slow triangle, with its own rate,
// so the three phases keep sliding against each other.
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

// INGRESS SOURCE
struct IngressSource {
  std::deque<Word> pending;  // words still to send
  bool valid = false;
  Word current;
  int gap = 0;               // idle cycles before the next word
  double gap_chance = 0.0;   // chance of a gap after a word
  int gap_max = 4;
  bool hold_first = false;   // no new first word while set
  std::function<bool(const Word &)> may_start;  // admission of a first word
  bool idle() const { return pending.empty() && !valid; }
};

// EGRESS SINK
struct EgressSink {
  enum Pattern { ALWAYS, RANDOM, STOPPED } pattern = ALWAYS;
  double ready_chance = 0.7;
  double stall_chance = 0.0;  // chance of starting a long stall
  int stall_max = 40;
  int stall = 0;
  bool ready = true;
  uint64_t cut_packets = 0;
  std::vector<Word> packet;  // words of the packet in progress
  bool in_packet = false;
  bool expect_sop = false;   // first word since a reset that cut the stream
  uint64_t restarts = 0;
  // previous sample, for the hold rule of a stalled transfer
  bool last_valid = false, last_ready = false;
  Word last_word;
};

// REGISTER BUS MASTER
struct BusAccess {
  bool write = false;
  uint32_t address = 0;
  uint32_t data = 0;
  std::function<void(uint32_t)> done;
};

struct BusMaster {
  std::deque<BusAccess> pending;
  bool busy = false;
  BusAccess current;
  uint64_t started = 0;      // rb cycle of the request
  int idle_max = 2;          // random idle cycles between accesses
  int idle = 0;
  bool abandon_on_reset = false;  // drop the request when rb_rst_n asserts
  uint64_t start_at = 0;     // no request before this rb cycle
  std::function<void(const BusAccess &)> abandoned;
  uint64_t last_latency = 0; // rb cycles from request to rb_ack
  uint64_t max_latency = 0;  // outside reset windows
  int latency_limit = 0;     // rb cycles, set from the periods
  bool reset_seen = false;   // a reset fell inside the current access
  bool idle_now() const { return pending.empty() && !busy; }
};

class Bench {
 public:
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vdut> top;
  Random random;
  uint64_t now = 0;
  Clock clocks[3];
  bool derived = false;       // clk_sel
  bool reset_pin[3] = {false, false, false};  // true while asserted
  uint64_t egress_cycle = 0;  // rising edges of the egress clock in use

  IngressSource ingress;
  EgressSink egress;
  BusMaster bus;

  // set by the testbench, called at each transfer
  std::function<void(const Word &)> on_ingress_word;
  std::function<void(const std::vector<Word> &)> on_egress_packet;
  // called after each rising edge of a domain, before the drivers move
  std::function<void(Domain)> on_edge;

  // Port reset windows. A port's logic is held while a pin that resets it is asserted and for
  // two more edges of its own clock after release, through its two-flop synchronizer. The egress
  // and register bus ports wait first for their ingress side to be cleared, which takes two
  // ing_clk synchronizers in series, and only then start their own two edges.
  static constexpr uint64_t NEVER = UINT64_MAX / 2;
  static constexpr uint64_t INGRESS_SIDE_EDGES = 4;
  uint64_t hold_until[3] = {0, 0, 0};
  bool released_once[3] = {false, false, false};
  bool chain_pending[3] = {false, false, false};
  uint64_t chain_edge[3] = {0, 0, 0};  // ingress edge that clears the ingress side
  bool expect_egress_first = false;  // egr_valid expected in the first egress cycle
  uint64_t egress_first_checks = 0, ingress_first_checks = 0;
  uint64_t egress_late_from = 0;

  // Checks start with the first reset, because the state before it is random
  bool monitoring = false;

  // The divider is read only to cross-check egr_phase. The receiver follows egr_phase alone.
  const uint8_t *divider_qn = nullptr;
  const uint8_t *cfg_we = nullptr;
  const uint8_t *snap_take = nullptr;
  int bus_timeout = 400;          // rb cycles

  // counts of checks made, for the summary
  uint64_t quiet_events = 0;      // events without an ingress edge, ingress released
  uint64_t phase_edges = 0;       // derived mode, ingress edges with the phase cross-checked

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

  // PROBES
  const uint8_t *find_probe(const char *scope_leaf, const char *variable) {
    const VerilatedScopeNameMap *scopes = context->scopeNameMap();
    size_t leaf_length = std::strlen(scope_leaf);
    for (auto &entry : *scopes) {
      const char *name = entry.first;
      size_t length = std::strlen(name);
      if (length < leaf_length || std::strcmp(name + length - leaf_length, scope_leaf)) continue;
      if (!entry.second->varsp()) continue;
      auto found = entry.second->varsp()->find(variable);
      if (found == entry.second->varsp()->end()) continue;
      return static_cast<const uint8_t *>(found->second.datap());
    }
    errors.fail("no scope *%s with a public %s, so it cannot be checked", scope_leaf, variable);
    return nullptr;
  }

  static bool level(const uint8_t *probe) { return probe && (*probe & 1); }

  uint8_t phase() const {
#ifdef TB_NO_EGR_PHASE
    return 0;
#else
    return top->egr_phase;
#endif
  }

  // PINS
  void drive_idle_inputs() {
    top->clk_sel = derived;
    top->ing_clk = 0;
    top->egr_clk = 0;
    top->rb_clk = 0;
    top->ing_valid = 0;
    top->egr_ready = 0;
    top->rb_req = 0;
    top->rb_we = 0;
    top->rb_addr = 0;
    top->rb_wdata = 0;
  }

  // Reset pins start released. Verilator models an asynchronous reset by its falling edge, so
  // a pin that is low from time zero never resets flops behind a stopped clock gate.
  void start(bool derived_mode) {
    derived = derived_mode;
    drive_idle_inputs();
    for (int d = 0; d < 3; d++) reset_pin[d] = false;
    top->ing_rst_n = 1;
    top->egr_rst_n = 1;
    top->rb_rst_n = 1;
    top->eval();
#ifdef TB_NO_EGR_PHASE
    errors.fail("the block has no egr_phase port, so %s", derived ? "derived mode cannot be followed"
                                                                  : "its level in function mode is unchecked");
    if (derived) {
      note("run stopped with %d errors", errors.count);
      std::exit(1);
    }
#endif
    if (derived) divider_qn = find_probe(".u_clkdiv_ff", "QN");
    cfg_we = find_probe(".u_regs", "cfg_we");
    snap_take = find_probe(".u_regs", "snap_take");
    for (int d = 0; d < 3; d++) {
      clocks[d].next = clocks[d].nominal / 2 + uint64_t(random.range(0, int(clocks[d].nominal / 3)));
      clocks[d].level = false;
    }
  }

  struct EgressOutputs {
    uint8_t valid, sop, eop, bytes;
    uint32_t data;
    bool operator!=(const EgressOutputs &other) const {
      return valid != other.valid || sop != other.sop || eop != other.eop || bytes != other.bytes ||
             data != other.data;
    }
  };
  EgressOutputs egress_outputs() const {
    return {top->egr_valid, top->egr_sop, top->egr_eop, top->egr_bytes, top->egr_data};
  }

  // Ingress-domain state that only an ing_clk edge or ing_rst_n may move
  struct IngressState {
    uint8_t ready, cfg_we, snap_take, phase;
  };
  IngressState ingress_state() const { return {top->ing_ready, level(cfg_we), level(snap_take), phase()}; }

  void check_quiet(const IngressState &before, const char *event) {
    IngressState after = ingress_state();
    quiet_events++;
    if (after.ready != before.ready)
      errors.fail("ing_ready went %d at %s, between ing_clk edges with ing_rst_n high", after.ready, event);
    if (after.cfg_we != before.cfg_we)
      errors.fail("u_regs.cfg_we went %d at %s, between ing_clk edges with ing_rst_n high", after.cfg_we, event);
    if (after.snap_take != before.snap_take)
      errors.fail("u_regs.snap_take went %d at %s, between ing_clk edges with ing_rst_n high", after.snap_take,
                  event);
    if (after.phase != before.phase)
      errors.fail("egr_phase went %d at %s, between ing_clk edges with ing_rst_n high", after.phase, event);
  }

  // EVENT LOOP
  // One step moves to the next clock toggle. Outputs are sampled before a rising edge, inputs
  // change right after it, so every input has a full cycle of setup and zero hold.
  void step() {
    uint64_t t = std::min(clocks[ING].next, std::min(clocks[EGR].next, clocks[RB].next));
    now = t;
    bool rising[3] = {false, false, false};
    bool toggles[3] = {false, false, false};
    for (int d = 0; d < 3; d++) {
      if (clocks[d].next != t) continue;
      toggles[d] = true;
      rising[d] = !clocks[d].level;
    }

    // samples before the edge
    EgressOutputs egress_before = egress_outputs();
    IngressState ingress_before = ingress_state();
    uint8_t ready_before = top->ing_ready;
    uint8_t ack_before = top->rb_ack;
    uint32_t rdata_before = top->rb_rdata;
    bool divider_before = level(divider_qn);

    for (int d = 0; d < 3; d++) {
      if (!toggles[d]) continue;
      clocks[d].level = !clocks[d].level;
      if (rising[d]) clocks[d].cycle++;
      uint64_t period = clocks[d].period_now();
      clocks[d].next = t + (clocks[d].level ? period / 2 : period - period / 2);
    }
    top->ing_clk = clocks[ING].level;
    top->egr_clk = clocks[EGR].level;
    top->rb_clk = clocks[RB].level;
    top->eval();

    // In derived mode the receiver has only ing_clk and egr_phase. The divided clock rises at
    // the ingress edge that ends a cycle with egr_phase high.
    bool egress_edge = derived ? (rising[ING] && ingress_before.phase) : rising[EGR];
    if (egress_edge) egress_cycle++;
    if (rising[ING]) resolve_chains(egress_edge);

    if (!monitoring) {
      if (rising[ING]) ingress_drive();
      if (egress_edge) egress_drive();
      if (rising[RB]) bus_drive();
      top->eval();
      return;
    }

    // outputs move only on their own clock edge
    if (!egress_edge && egress_outputs() != egress_before)
      errors.fail("egress outputs changed without an egress clock edge");
    if (!rising[ING] && !reset_pin[ING]) check_quiet(ingress_before, "an event without an ing_clk edge");
    if (!rising[RB] && (top->rb_ack != ack_before || top->rb_rdata != rdata_before))
      errors.fail("rb_ack or rb_rdata changed without a register bus clock edge");
    check_phase(rising[ING], ingress_before.phase, divider_before);

    // transfers, from the values before the edge
    if (rising[ING]) ingress_edge(ready_before);
    if (egress_edge) egress_edge_sample(egress_before);
    if (rising[RB]) bus_edge(ack_before, rdata_before);

    if (on_edge) {
      if (rising[ING]) on_edge(ING);
      if (egress_edge) on_edge(EGR);
      if (rising[RB]) on_edge(RB);
    }

    // drivers
    EgressOutputs egress_after = egress_outputs();
    uint8_t ready_after = top->ing_ready;
    uint8_t ack_after = top->rb_ack;
    uint32_t rdata_after = top->rb_rdata;
    uint8_t phase_after = phase();
    if (rising[ING]) ingress_drive();
    if (egress_edge) egress_drive();
    if (rising[RB]) bus_drive();
    top->eval();

    // outputs come from state, never straight from this cycle's inputs
    if (top->ing_ready != ready_after) errors.fail("ing_ready follows an input in the same cycle");
    if (egress_outputs() != egress_after) errors.fail("egress outputs follow an input in the same cycle");
    if (top->rb_ack != ack_after || top->rb_rdata != rdata_after)
      errors.fail("rb_ack or rb_rdata follows an input in the same cycle");
    if (phase() != phase_after) errors.fail("egr_phase follows an input in the same cycle");
  }

  // EGRESS PHASE
  // Function mode keeps egr_phase low. In derived mode it is low while the ingress domain is held
  // and in its first cycle, then toggles at every ingress edge, and it must be high exactly before
  // the edges at which the divider flop raises the divided clock.
  void check_phase(bool ingress_edge, bool phase_before, bool divider_before) {
    bool phase_now = phase();
    if (!derived) {
      if (phase_now) errors.fail("egr_phase high in function mode");
      return;
    }
    if (!ingress_edge) {
      if (divider_qn && level(divider_qn) != divider_before)
        errors.fail("divider flop changed without an ingress clock edge");
      return;
    }
    phase_edges++;
    if (port_in_reset(ING)) {
      if (phase_before || phase_now) errors.fail("egr_phase high while the ingress domain is held in reset");
    } else if (phase_now == phase_before) {
      errors.fail("egr_phase stayed %d over an ingress edge in derived mode", phase_now);
    }
    bool divider_now = level(divider_qn);
    if (divider_qn && phase_before != (!divider_before && divider_now))
      errors.fail("egr_phase was %d before an ingress edge at which the divided clock %s", phase_before,
                  divider_now != divider_before ? (divider_now ? "rose" : "fell") : "stayed");
  }

  uint64_t cycles(Domain d) const { return d == EGR ? egress_cycle : clocks[d].cycle; }

  void run_cycles(Domain d, uint64_t count) {
    uint64_t end = cycles(d) + count;
    while (cycles(d) < end) step();
  }

  uint64_t next_rising(Domain d) const {
    const Clock &clock = clocks[d];
    if (!clock.level) return clock.next;
    uint64_t period = clock.period_now();
    return clock.next + (period - period / 2);
  }

  void run_time(uint64_t ps) {
    uint64_t end = now + ps;
    while (std::min(clocks[ING].next, std::min(clocks[EGR].next, clocks[RB].next)) <= end) step();
    now = end;
  }

  // runs until done() or the ingress cycle limit; false on time-out
  bool run_until(const std::function<bool()> &done, uint64_t ingress_limit) {
    uint64_t end = clocks[ING].cycle + ingress_limit;
    while (!done()) {
      if (clocks[ING].cycle >= end) return false;
      step();
    }
    return true;
  }

  // RESETS
  // Assertion is asynchronous, at the current time between edges
  std::function<void(Domain, bool)> on_reset;

  void set_reset(Domain d, bool asserted) {
    reset_pin[d] = asserted;
    if (asserted) monitoring = true;
    if (bus.busy) bus.reset_seen = true;
    if (on_reset) on_reset(d, asserted);
    if (asserted) {
      // the egress stream is cut by either reset
      if (d == ING || d == EGR) {
        if (egress.in_packet) {
          egress.in_packet = false;
          egress.packet.clear();
          egress.cut_packets++;
        }
        egress.expect_sop = true;
      }
      egress.last_valid = false;
      if (d == RB && bus.busy && bus.abandon_on_reset) {
        bus.busy = false;
        if (bus.abandoned) bus.abandoned(bus.current);
      }
      for (Domain port : {EGR, RB})
        if (d == ING || d == port) chain_pending[port] = false;
    } else if (d == ING) {
      hold_until[ING] = cycles(ING) + 2;
      released_once[ING] = true;
      for (Domain port : {EGR, RB})
        if (!reset_pin[port]) start_chain(port);
    } else if (!reset_pin[ING]) {
      start_chain(d);
    }

    IngressState before = ingress_state();
    top->ing_rst_n = !reset_pin[ING];
    top->egr_rst_n = !reset_pin[EGR];
    top->rb_rst_n = !reset_pin[RB];
    top->eval();

    // egr_rst_n and rb_rst_n reach the ingress domain only through synchronizers
    if (monitoring && !reset_pin[ING]) {
      static const char *const pins[] = {"ing_rst_n", "egr_rst_n", "rb_rst_n"};
      std::string event = std::string(pins[d]) + (asserted ? " falling" : " rising");
      check_quiet(before, event.c_str());
    }
    if (!derived && phase()) errors.fail("egr_phase high in function mode");

    // assertion reaches the ports at once, through the synchronizers' asynchronous side
    if (asserted && monitoring) {
      if (d == ING && top->ing_ready) errors.fail("ing_ready still high just after ing_rst_n asserted");
      if ((d == ING || d == EGR) && top->egr_valid)
        errors.fail("egr_valid still high just after %s asserted", d == ING ? "ing_rst_n" : "egr_rst_n");
      if ((d == ING || d == RB) && top->rb_ack)
        errors.fail("rb_ack still high just after %s asserted", d == ING ? "ing_rst_n" : "rb_rst_n");
    }
  }

  void start_chain(Domain port) {
    chain_pending[port] = true;
    chain_edge[port] = cycles(ING) + INGRESS_SIDE_EDGES;
    hold_until[port] = NEVER;
    released_once[port] = true;
  }

  // At the ingress edge that clears the ingress side, the port's own two edges start. In
  // derived mode an egress edge in the same step is one of them, because the divided clock
  // comes from a flop on that ingress edge and rises after the hold synchronizer has released.
  void resolve_chains(bool egress_edge) {
    for (Domain port : {EGR, RB}) {
      if (!chain_pending[port] || cycles(ING) < chain_edge[port]) continue;
      chain_pending[port] = false;
      bool counted = port == EGR && derived && egress_edge;
      hold_until[port] = cycles(port) + (counted ? 1 : 2);
      if (port == RB && bus.busy) bus.started = hold_until[RB];
    }
  }

  // runs until every port released after the last reset knows its window
  void settle_chains() {
    run_until([&] { return !chain_pending[EGR] && !chain_pending[RB]; }, 100);
  }

  bool port_in_reset(Domain d) const {
    if (reset_pin[ING] || reset_pin[d]) return true;
    return cycles(d) <= hold_until[d];
  }
  // first edge at which the port may move again
  bool first_cycle(Domain d) const {
    return released_once[d] && !reset_pin[ING] && !reset_pin[d] && cycles(d) == hold_until[d] + 1;
  }

  // INGRESS
  void ingress_edge(uint8_t ready) {
    if (port_in_reset(ING) && ready)
      errors.fail("ing_ready high while the ingress domain is held in reset (%s)",
                  reset_pin[ING] ? "pin asserted" : "synchronizer");
    if (first_cycle(ING)) {
      ingress_first_checks++;
      if (!ready) errors.fail("ing_ready low in the first ingress cycle after reset");
    }
    if (ingress.valid && ready) {
      if (on_ingress_word) on_ingress_word(ingress.current);
      ingress.valid = false;
      ingress.gap = ingress.current.gap_after;
    }
  }

  void ingress_drive() {
    if (!ingress.valid) {
      if (ingress.gap > 0) {
        ingress.gap--;
      } else if (!ingress.pending.empty()) {
        const Word &next = ingress.pending.front();
        bool blocked = next.sop && (ingress.hold_first || (ingress.may_start && !ingress.may_start(next)));
        if (!blocked) {
          ingress.current = next;
          ingress.pending.pop_front();
          ingress.valid = true;
          if (ingress.gap_chance > 0 && random.chance(ingress.gap_chance))
            ingress.current.gap_after = uint16_t(std::max<int>(ingress.current.gap_after,
                                                               random.range(1, ingress.gap_max)));
        }
      }
    }
    top->ing_valid = ingress.valid;
    if (ingress.valid) {
      top->ing_sop = ingress.current.sop;
      top->ing_eop = ingress.current.eop;
      top->ing_data = ingress.current.data;
      top->ing_bytes = ingress.current.bytes;
    } else {
      // garbage while idle
      uint32_t noise = random.word();
      top->ing_sop = noise & 1;
      top->ing_eop = (noise >> 1) & 1;
      top->ing_bytes = (noise >> 2) & 3;
      top->ing_data = random.word();
    }
  }

  // EGRESS
  static constexpr int EGRESS_FIRST_WORD_CYCLES = 3;

  void egress_edge_sample(const EgressOutputs &out) {
    bool ready = top->egr_ready;
    if (port_in_reset(EGR) && out.valid)
      errors.fail("egr_valid high while the egress domain is held in reset (%s)",
                  (reset_pin[EGR] || reset_pin[ING]) ? "pin asserted" : "synchronizer");
    // The write pointer reaches egress through a two-stage synchronizer reset with the egress
    // domain, and the framing output is a flop, so the first word leaves in the fourth cycle.
    if (first_cycle(EGR) && expect_egress_first) {
      egress_first_checks++;
      egress_late_from = cycles(EGR);
    }
    if (egress_late_from) {
      unsigned long long waited = cycles(EGR) - egress_late_from;
      if (out.valid) {
        if (waited != EGRESS_FIRST_WORD_CYCLES)
          errors.fail("first egress word %llu cycles after the first cycle after reset, expected %d",
                      waited, EGRESS_FIRST_WORD_CYCLES);
        egress_late_from = 0;
      } else if (waited > EGRESS_FIRST_WORD_CYCLES) {
        errors.fail("egr_valid still low %llu egress cycles after reset with words waiting", waited);
        egress_late_from = 0;
      }
    }
    Word word;
    word.data = out.data;
    word.sop = out.sop;
    word.eop = out.eop;
    word.bytes = out.bytes;

    // A stalled word stays put until taken. The specification does not say so, but we hold the
    // block to the usual valid and ready rule.
    if (egress.last_valid && !egress.last_ready && !port_in_reset(EGR)) {
      if (!out.valid)
        errors.fail("egr_valid dropped before the word was taken");
      else if (word.data != egress.last_word.data || word.sop != egress.last_word.sop ||
               word.eop != egress.last_word.eop || word.bytes != egress.last_word.bytes)
        errors.fail("egress word changed while stalled");
    }
    egress.last_valid = out.valid;
    egress.last_ready = ready;
    egress.last_word = word;

    if (!(out.valid && ready)) return;
    // nothing written before a reset that cut the stream may come out after it
    if (egress.expect_sop) {
      egress.expect_sop = false;
      egress.restarts++;
      if (!word.sop) {
        errors.fail("first egress word after a reset that cut the stream has no egr_sop (0x%08x%s)", word.data,
                    word.eop ? ", egr_eop" : "");
        return;
      }
    }
    if (word.sop) {
      if (egress.in_packet) errors.fail("egress sop inside a packet of %zu words", egress.packet.size());
      egress.packet.clear();
      egress.in_packet = true;
    } else if (!egress.in_packet) {
      errors.fail("egress word 0x%08x outside a packet", word.data);
      return;
    }
    egress.packet.push_back(word);
    if (word.eop) {
      egress.in_packet = false;
      if (on_egress_packet) on_egress_packet(egress.packet);
      egress.packet.clear();
    }
  }

  void egress_drive() {
    switch (egress.pattern) {
      case EgressSink::ALWAYS: egress.ready = true; break;
      case EgressSink::STOPPED: egress.ready = false; break;
      case EgressSink::RANDOM:
        if (egress.stall > 0) {
          egress.stall--;
          egress.ready = false;
        } else if (egress.stall_chance > 0 && random.chance(egress.stall_chance)) {
          egress.stall = random.range(5, egress.stall_max);
          egress.ready = false;
        } else {
          egress.ready = random.chance(egress.ready_chance);
        }
        break;
    }
    top->egr_ready = egress.ready;
  }

  // REGISTER BUS
  void bus_edge(uint8_t ack, uint32_t rdata) {
    if (port_in_reset(RB) && ack)
      errors.fail("rb_ack high while the register bus interface is held in reset (%s)",
                  (reset_pin[RB] || reset_pin[ING]) ? "pin asserted" : "synchronizer");
    if (ack && !(bus.busy && top->rb_req)) {
      errors.fail("rb_ack without a request");
      return;
    }
    if (bus.busy && ack) {
      bus.busy = false;
      bus.last_latency = clocks[RB].cycle - bus.started;
      if (!bus.reset_seen) {
        bus.max_latency = std::max(bus.max_latency, bus.last_latency);
        if (bus.last_latency > uint64_t(bus.latency_limit))
          errors.fail("register access to 0x%03x took %llu rb cycles", bus.current.address,
                      (unsigned long long)bus.last_latency);
      }
      BusAccess done = bus.current;
      if (done.write && rdata != 0) errors.fail("write to 0x%03x returned 0x%08x on rb_rdata", done.address, rdata);
      if (done.done) done.done(rdata);
      bus.idle = random.range(0, bus.idle_max);
      return;
    }
    if (bus.busy && !port_in_reset(RB) && clocks[RB].cycle > bus.started + uint64_t(bus_timeout)) {
      errors.fail("no rb_ack for %s of 0x%03x in %d cycles", bus.current.write ? "write" : "read",
                  bus.current.address, bus_timeout);
      bus.busy = false;
    }
  }

  void bus_drive() {
    if (!bus.busy && !reset_pin[RB] && clocks[RB].cycle >= bus.start_at) {
      if (bus.idle > 0) {
        bus.idle--;
      } else if (!bus.pending.empty()) {
        bus.current = bus.pending.front();
        bus.pending.pop_front();
        bus.busy = true;
        bus.reset_seen = false;
        bus.started = clocks[RB].cycle;
      }
    }
    top->rb_req = bus.busy;
    if (bus.busy) {
      top->rb_we = bus.current.write;
      top->rb_addr = bus.current.address;
      top->rb_wdata = bus.current.write ? bus.current.data : random.word();
    } else {
      top->rb_we = random.word() & 1;
      top->rb_addr = random.word() & 0xfff;
      top->rb_wdata = random.word();
    }
  }

  void bus_write(uint32_t address, uint32_t data, std::function<void(uint32_t)> done = nullptr) {
    bus.pending.push_back({true, address, data, done});
  }
  void bus_read(uint32_t address, std::function<void(uint32_t)> done) {
    bus.pending.push_back({false, address, 0, done});
  }
  bool bus_wait(uint64_t ingress_limit = 200000) {
    bool ok = run_until([&] { return bus.idle_now(); }, ingress_limit);
    if (!ok) errors.fail("register bus accesses still pending after %llu ingress cycles",
                         (unsigned long long)ingress_limit);
    return ok;
  }
};
