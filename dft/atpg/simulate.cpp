// ============================================================================
// simulate.cpp
// Good-machine, fault and chain test simulation
// ============================================================================
#include "simulate.h"

#include <algorithm>
#include <atomic>
#include <set>
#include <thread>

void parallel_for(int count, int threads, const std::function<void(int, int)> &work) {
  std::atomic<int> next(0);
  auto run = [&](int thread) {
    for (;;) {
      int start = next.fetch_add(8);
      if (start >= count) return;
      for (int i = start; i < std::min(count, start + 8); i++) work(i, thread);
    }
  };
  if (threads <= 1) {
    run(0);
    return;
  }
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(run, t);
  for (auto &thread : pool) thread.join();
}

static uint64_t mix(uint64_t &state) {
  state += 0x9e3779b97f4a7c15ull;
  uint64_t z = state;
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  return z ^ (z >> 31);
}

// ----------------------------------------------------------------------------
// Good machine
// ----------------------------------------------------------------------------
void simulate_good(const Model &model, const Batch &batch, Frame &frame, Unknowns unknowns, uint64_t seed) {
  int nets = (int)model.netlist.net_names.size();
  frame.one.assign(nets, 0);
  frame.zero.assign(nets, 0);
  for (size_t i = 0; i < model.inputs.size(); i++) {
    int net = model.inputs[i];
    uint64_t word = batch.inputs[i];
    if (model.capture_fixed[i] >= 0 && unknowns != Unknowns::Unbound) word = model.capture_fixed[i] ? ~0ull : 0;
    frame.one[net]  = word;
    frame.zero[net] = ~word;
  }
  frame.zero[model.clk] = ~0ull;
  for (size_t f = 0; f < model.flops.size(); f++) {
    if (!model.flops[f].scan) continue;
    frame.one[model.flops[f].state]  = batch.states[f];
    frame.zero[model.flops[f].state] = ~batch.states[f];
  }
  if (model.netlist.constant_zero >= 0) frame.zero[model.netlist.constant_zero] = ~0ull;
  if (model.netlist.constant_one >= 0) frame.one[model.netlist.constant_one] = ~0ull;
  uint64_t state = seed;
  auto fill = [&](const std::vector<int> &list) {
    for (int net : list) {
      uint64_t word = mix(state);
      frame.one[net]  = word;
      frame.zero[net] = ~word;
    }
  };
  bool all = unknowns == Unknowns::AllFree || unknowns == Unknowns::Unbound;
  if (unknowns == Unknowns::MacroFree || all) fill(model.macro_sources);
  if (unknowns == Unknowns::OffChainFree || all) fill(model.off_chain_sources);
  if (unknowns == Unknowns::Unbound) fill(model.scan_ins);

  uint64_t in_one[16], in_zero[16];
  for (const Gate &gate : model.gates) {
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      in_one[i]  = frame.one[gate.inputs[i]];
      in_zero[i] = frame.zero[gate.inputs[i]];
    }
    evaluate(model.types[gate.type], in_one, in_zero, frame.one[gate.output], frame.zero[gate.output]);
  }
}

// ----------------------------------------------------------------------------
// Single fault, parallel patterns
// ----------------------------------------------------------------------------
FaultSimulator::FaultSimulator(const Model &model) : model(model) {
  int nets = (int)model.netlist.net_names.size();
  one.assign(nets, 0);
  zero.assign(nets, 0);
  stamp.assign(nets, 0);
  queued.assign(model.gates.size(), 0);
  pinned.assign(nets, 0);
  pinned_value.assign(nets, 0);
  int levels = 0;
  for (const Gate &gate : model.gates) levels = std::max(levels, gate.level + 1);
  buckets.assign(levels, {});
  observe.assign(nets, 0);
  for (int n : model.outputs) observe[n] |= ObserveOutput;
  for (int n : model.observe_macro) observe[n] |= ObserveMacro;
}

uint64_t FaultSimulator::detect(const Frame &good, const Site &site, bool macro_pins, bool stop_early) {
  if (++now == 0) {
    std::fill(stamp.begin(), stamp.end(), 0);
    std::fill(queued.begin(), queued.end(), 0);
    std::fill(pinned.begin(), pinned.end(), 0);
    now = 1;
  }
  uint8_t watched = ObserveOutput | (macro_pins ? ObserveMacro : 0);
  uint64_t found = 0;
  int low = (int)buckets.size(), high = -1;
  auto queue = [&](int gate) {
    if (queued[gate] == now) return;
    queued[gate] = now;
    int level = model.gates[gate].level;
    buckets[level].push_back(gate);
    low = std::min(low, level);
    high = std::max(high, level);
  };
  uint64_t forced_one = site.value ? ~0ull : 0, forced_zero = ~forced_one;

  auto pin = [&](int net, uint8_t value) {
    pinned[net]       = now;
    pinned_value[net] = value;
    uint64_t set_one = value == 1 ? ~0ull : 0, set_zero = value == 0 ? ~0ull : 0;
    uint64_t difference = (set_one ^ good.one[net]) | (set_zero ^ good.zero[net]);
    if (!difference) return;
    stamp[net] = now;
    one[net]   = set_one;
    zero[net]  = set_zero;
    if (observe[net] & watched) found |= (good.one[net] & set_zero) | (good.zero[net] & set_one);
    for (const PinUse &use : model.loads[net]) queue(use.gate);
  };
  for (int net : site.unknown) pin(net, 2);
  if (site.net >= 0) pin(site.net, site.value);
  for (int net : site.later) pin(net, site.value);
  for (const PinUse &use : site.uses) queue(use.gate);
  if (low > high) return found;

  uint64_t in_one[16], in_zero[16];
  for (int level = low; level <= high; level++) {
    auto &bucket = buckets[level];
    for (size_t k = 0; k < bucket.size(); k++) {
      int g = bucket[k];
      const Gate &gate = model.gates[g];
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        int n = gate.inputs[i];
        if (stamp[n] == now) {
          in_one[i]  = one[n];
          in_zero[i] = zero[n];
        } else {
          in_one[i]  = good.one[n];
          in_zero[i] = good.zero[n];
        }
      }
      if (site.net < 0)
        for (const PinUse &use : site.uses)
          if (use.gate == g) {
            in_one[use.input]  = forced_one;
            in_zero[use.input] = forced_zero;
          }
      uint64_t out_one, out_zero;
      int out = gate.output;
      if (pinned[out] == now) continue;
      evaluate(model.types[gate.type], in_one, in_zero, out_one, out_zero);
      uint64_t difference = (out_one ^ good.one[out]) | (out_zero ^ good.zero[out]);
      if (!difference) continue;
      if (gate.role == GateRole::Next || (observe[out] & watched))
        found |= (good.one[out] & out_zero) | (good.zero[out] & out_one);
      if (gate.role == GateRole::Next) continue;
      stamp[out] = now;
      one[out]   = out_one;
      zero[out]  = out_zero;
      for (const PinUse &use : model.loads[out]) queue(use.gate);
    }
    if (stop_early && found) {
      for (int rest = level; rest <= high; rest++) buckets[rest].clear();
      return found;
    }
    bucket.clear();
  }
  return found;
}

// ----------------------------------------------------------------------------
// Chain test
// ----------------------------------------------------------------------------
namespace {

struct Reach {
  std::set<int> chains;
  std::set<int> data_flops;     // flops whose scan enable the fault reaches
  std::set<int> enable_gates;   // clock gates whose test enable it reaches
};

Reach reach_of(const Model &model, const Site &site) {
  Reach reach;
  std::vector<int> nets;
  std::set<int> seen;
  auto visit_gate = [&](int g, int input) {
    const Gate &gate = model.gates[g];
    if (gate.role == GateRole::Next) {
      const Flop &flop = model.flops[model.cells[gate.cell].flop];
      if (input == flop.si || input == flop.se || input == (int)gate.inputs.size() - 2) reach.chains.insert(flop.chain);
      if (input == flop.se) reach.data_flops.insert(model.cells[gate.cell].flop);
      return;
    }
    if (gate.role == GateRole::Enable && input == 1) reach.enable_gates.insert(g);
    if (gate.role == GateRole::Logic || gate.role == GateRole::Enable || gate.role == GateRole::Conjunction)
      if (seen.insert(gate.output).second) nets.push_back(gate.output);
  };
  if (site.net >= 0) {
    seen.insert(site.net);
    nets.push_back(site.net);
  } else {
    for (const PinUse &use : site.uses) visit_gate(use.gate, use.input);
  }
  while (!nets.empty()) {
    int net = nets.back();
    nets.pop_back();
    for (const Chain &chain : model.chains)
      if (chain.scan_out == net) reach.chains.insert(chain.index);
    for (const PinUse &use : model.loads[net]) visit_gate(use.gate, use.input);
  }
  return reach;
}

}  // namespace

std::vector<char> flush_simulate(const Model &model, const FaultList &faults, const std::vector<int> &candidates,
                                 int threads, const std::vector<std::string> *next_load, int split) {
  std::vector<char> detected(faults.targets.size(), 0);
  int nets = (int)model.netlist.net_names.size();
  int shift = model.shift;

  // Words of faults grouped by the chains they reach
  std::vector<std::pair<std::vector<int>, int>> keyed;
  std::vector<Reach> reaches(candidates.size());
  parallel_for((int)candidates.size(), threads,
               [&](int i, int) { reaches[i] = reach_of(model, faults.site(model, candidates[i])); });
  for (size_t i = 0; i < candidates.size(); i++)
    keyed.push_back({std::vector<int>(reaches[i].chains.begin(), reaches[i].chains.end()), (int)i});
  std::sort(keyed.begin(), keyed.end());
  std::vector<std::vector<int>> words;
  for (size_t i = 0; i < keyed.size(); i++) {
    bool fresh = words.empty() || words.back().size() == 64 || keyed[i].first != keyed[i - 1].first;
    if (fresh) words.push_back({});
    words.back().push_back(keyed[i].second);
  }

  // Good captured values of position p after t shift edges
  auto good_state = [&](const Flop &flop, int cycle) -> int {
    int character = cycle - 1 - flop.position;
    if (character < 0) return -1;
    int loaded = -1;
    if (character < shift) loaded = flush_character(character);
    else if (next_load) loaded = (*next_load)[flop.chain][character - shift] == '1';
    if (loaded < 0) return -1;
    int captured = loaded ^ flop.inverted;
    return flop.qn_inverts ? captured : !captured;
  };

  parallel_for((int)words.size(), threads, [&](int w, int) {
    const std::vector<int> &word = words[w];
    std::set<int> chains, data_flops, enable_gates;
    for (int i : word) {
      chains.insert(reaches[i].chains.begin(), reaches[i].chains.end());
      data_flops.insert(reaches[i].data_flops.begin(), reaches[i].data_flops.end());
      enable_gates.insert(reaches[i].enable_gates.begin(), reaches[i].enable_gates.end());
    }
    for (int f : data_flops) chains.insert(model.flops[f].chain);

    // Gates to evaluate
    std::vector<char> needed(model.gates.size(), 0);
    std::vector<int> pending;
    auto need_net = [&](int net) { pending.push_back(net); };
    auto close = [&]() {
      while (!pending.empty()) {
        int net = pending.back();
        pending.pop_back();
        int g = model.driver[net];
        if (g < 0 || needed[g]) continue;
        needed[g] = 1;
        const Gate &gate = model.gates[g];
        if (gate.role == GateRole::StateOutput || gate.role == GateRole::GatedClock) continue;
        if (gate.role == GateRole::Enable) {
          need_net(gate.inputs[1]);
          if (enable_gates.count(g)) need_net(gate.inputs[0]);
          continue;
        }
        for (int input : gate.inputs) need_net(input);
      }
    };
    std::vector<int> simulated;
    for (int c : chains) {
      const Chain &chain = model.chains[c];
      need_net(chain.scan_out);
      for (int f : chain.flops) {
        simulated.push_back(f);
        const Flop &flop = model.flops[f];
        needed[flop.next] = 1;
        needed[flop.output_gate] = 1;
        const Gate &next = model.gates[flop.next];
        need_net(next.inputs[flop.si]);
        need_net(next.inputs[flop.se]);
        need_net(next.inputs[next.inputs.size() - 2]);
      }
    }
    for (int f : data_flops) need_net(model.gates[model.flops[f].next].inputs[model.flops[f].d]);
    close();
    std::vector<int> order;
    for (size_t g = 0; g < model.gates.size(); g++)
      if (needed[g]) order.push_back((int)g);

    // Fault injection
    std::vector<std::pair<int, std::pair<uint64_t, uint8_t>>> stems;
    std::vector<std::vector<std::tuple<int, uint64_t, uint8_t>>> branches(model.gates.size());
    for (size_t b = 0; b < word.size(); b++) {
      Site site = faults.site(model, candidates[word[b]]);
      uint64_t bit = 1ull << b;
      if (site.net >= 0) stems.push_back({site.net, {bit, site.value}});
      for (const PinUse &use : site.uses) branches[use.gate].push_back({use.input, bit, site.value});
    }
    std::vector<std::vector<std::pair<uint64_t, uint8_t>>> stem_at(0);
    std::vector<int> stem_index(nets, -1);
    for (auto &stem : stems) {
      if (stem_index[stem.first] < 0) {
        stem_index[stem.first] = (int)stem_at.size();
        stem_at.push_back({});
      }
      stem_at[stem_index[stem.first]].push_back(stem.second);
    }
    std::vector<uint64_t> one(nets, 0), zero(nets, 0);
    auto force = [&](int net) {
      if (stem_index[net] < 0) return;
      for (auto [bit, value] : stem_at[stem_index[net]]) {
        if (value) one[net] |= bit, zero[net] &= ~bit;
        else zero[net] |= bit, one[net] &= ~bit;
      }
    };

    std::vector<char> simulated_flop(model.flops.size(), 0);
    for (int f : simulated) simulated_flop[f] = 1;
    std::vector<uint64_t> state_one(model.flops.size(), 0), state_zero(model.flops.size(), 0);
    if (split >= 0)
      for (size_t b = 0; b < word.size(); b++) {
        int flop = model.cells[faults.faults[faults.targets[candidates[word[b]]].fault].cell].flop;
        if (flop >= 0 && simulated_flop[flop]) (split ? state_one : state_zero)[flop] |= 1ull << b;
      }
    uint64_t found = 0;

    for (int cycle = 0; cycle < 2 * shift; cycle++) {
      // Sources
      for (size_t i = 0; i < model.inputs.size(); i++) {
        int net = model.inputs[i];
        one[net]  = model.shift_values[i] ? ~0ull : 0;
        zero[net] = ~one[net];
        force(net);
      }
      one[model.clk] = 0;
      zero[model.clk] = ~0ull;
      for (const Chain &chain : model.chains) {
        int net = chain.scan_in;
        one[net] = zero[net] = 0;
        int value = -1;
        if (cycle < shift) value = flush_character(cycle);
        else if (next_load) value = (*next_load)[chain.index][cycle - shift] == '1';
        if (value == 1) one[net] = ~0ull;
        if (value == 0) zero[net] = ~0ull;
        force(net);
      }
      if (model.netlist.constant_zero >= 0) zero[model.netlist.constant_zero] = ~0ull;
      if (model.netlist.constant_one >= 0) one[model.netlist.constant_one] = ~0ull;
      for (int g : order) {
        const Gate &gate = model.gates[g];
        if (gate.role != GateRole::StateOutput) continue;
        int f = model.net_flop[gate.inputs[0]];
        int state = gate.inputs[0];
        if (simulated_flop[f]) {
          one[state]  = state_one[f];
          zero[state] = state_zero[f];
        } else {
          int value = model.flops[f].scan ? good_state(model.flops[f], cycle) : -1;
          one[state]  = value == 1 ? ~0ull : 0;
          zero[state] = value == 0 ? ~0ull : 0;
        }
      }

      // Gates
      uint64_t in_one[16], in_zero[16];
      for (int g : order) {
        const Gate &gate = model.gates[g];
        for (size_t i = 0; i < gate.inputs.size(); i++) {
          in_one[i]  = one[gate.inputs[i]];
          in_zero[i] = zero[gate.inputs[i]];
        }
        for (auto [input, bit, value] : branches[g]) {
          if (value) in_one[input] |= bit, in_zero[input] &= ~bit;
          else in_zero[input] |= bit, in_one[input] &= ~bit;
        }
        evaluate(model.types[gate.type], in_one, in_zero, one[gate.output], zero[gate.output]);
        force(gate.output);
      }

      // Strobe the previous load
      if (cycle >= shift)
        for (int c : chains) {
          const Chain &chain = model.chains[c];
          int length = (int)chain.flops.size();
          int character = cycle - length;
          if (character >= shift) continue;
          const Flop &last = model.flops[chain.flops.back()];
          int expected = flush_character(character) ^ last.inverted ^ chain.out_inverted;
          found |= expected ? zero[chain.scan_out] : one[chain.scan_out];
        }

      // Shift edge
      for (int f : simulated) {
        int next = model.gates[model.flops[f].next].output;
        state_one[f]  = one[next];
        state_zero[f] = zero[next];
      }
    }
    for (size_t b = 0; b < word.size(); b++)
      if ((found >> b) & 1) detected[candidates[word[b]]] = 1;
  });
  return detected;
}

// ----------------------------------------------------------------------------
// Load, capture and unload of one pattern
// ----------------------------------------------------------------------------
// Every gate is evaluated in every cycle, 63 faults a word with the fault-free
// machine in the top bit. The states start unknown before the load.
std::vector<char> pattern_simulate(const Model &model, const FaultList &faults, const std::vector<int> &candidates,
                                   int threads, const std::vector<std::string> &load,
                                   const std::vector<int8_t> &force, const std::vector<std::string> &next_load) {
  std::vector<char> detected(faults.targets.size(), 0);
  int nets = (int)model.netlist.net_names.size();
  int shift = model.shift;
  const int width = 63;
  const uint64_t good_bit = 1ull << 63;
  int words = ((int)candidates.size() + width - 1) / width;

  parallel_for(words, threads, [&](int w, int) {
    size_t first = (size_t)w * width, count = std::min<size_t>(width, candidates.size() - first);
    std::vector<std::vector<std::tuple<int, uint64_t, uint8_t>>> branches(model.gates.size());
    std::vector<std::vector<std::pair<uint64_t, uint8_t>>> stems(nets);
    for (size_t b = 0; b < count; b++) {
      Site site = faults.site(model, candidates[first + b]);
      uint64_t bit = 1ull << b;
      if (site.net >= 0) stems[site.net].push_back({bit, site.value});
      for (const PinUse &use : site.uses) branches[use.gate].push_back({use.input, bit, site.value});
    }
    std::vector<uint64_t> one(nets, 0), zero(nets, 0);
    auto force_net = [&](int net) {
      for (auto [bit, value] : stems[net]) {
        if (value) one[net] |= bit, zero[net] &= ~bit;
        else zero[net] |= bit, one[net] &= ~bit;
      }
    };
    std::vector<uint64_t> state_one(model.flops.size(), 0), state_zero(model.flops.size(), 0);
    uint64_t found = 0;
    auto compare = [&](int net) {
      if (one[net] & good_bit) found |= zero[net];
      if (zero[net] & good_bit) found |= one[net];
    };

    for (int cycle = 0; cycle <= 2 * shift; cycle++) {
      bool capture = cycle == shift;
      for (size_t i = 0; i < model.inputs.size(); i++) {
        int net = model.inputs[i];
        int value = capture ? force[i] : model.shift_values[i];
        one[net]  = value ? ~0ull : 0;
        zero[net] = ~one[net];
        force_net(net);
      }
      one[model.clk]  = 0;
      zero[model.clk] = ~0ull;
      for (const Chain &chain : model.chains) {
        int net = chain.scan_in;
        one[net] = zero[net] = 0;
        if (!capture) {
          const std::string &text = cycle < shift ? load[chain.index] : next_load[chain.index];
          if (text[cycle < shift ? cycle : cycle - shift - 1] == '1') one[net] = ~0ull;
          else zero[net] = ~0ull;
        }
        force_net(net);
      }
      if (model.netlist.constant_zero >= 0) zero[model.netlist.constant_zero] = ~0ull;
      if (model.netlist.constant_one >= 0) one[model.netlist.constant_one] = ~0ull;
      for (int net : model.unknown_sources) one[net] = zero[net] = 0;
      for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].scan) {
          one[model.flops[f].state]  = state_one[f];
          zero[model.flops[f].state] = state_zero[f];
        }

      uint64_t in_one[16], in_zero[16];
      for (size_t g = 0; g < model.gates.size(); g++) {
        const Gate &gate = model.gates[g];
        for (size_t i = 0; i < gate.inputs.size(); i++) {
          in_one[i]  = one[gate.inputs[i]];
          in_zero[i] = zero[gate.inputs[i]];
        }
        for (auto [input, bit, value] : branches[g]) {
          if (value) in_one[input] |= bit, in_zero[input] &= ~bit;
          else in_zero[input] |= bit, in_one[input] &= ~bit;
        }
        evaluate(model.types[gate.type], in_one, in_zero, one[gate.output], zero[gate.output]);
        force_net(gate.output);
      }

      // Measure in the capture cycle, unload in the shift after it
      if (capture) {
        for (int net : model.outputs) compare(net);
      } else if (cycle > shift) {
        for (const Chain &chain : model.chains)
          if (cycle - shift - 1 < (int)chain.flops.size()) compare(chain.scan_out);
      }

      for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].scan) {
          int next = model.gates[model.flops[f].next].output;
          state_one[f]  = one[next];
          state_zero[f] = zero[next];
        }
    }
    for (size_t b = 0; b < count; b++)
      if ((found >> b) & 1) detected[candidates[first + b]] = 1;
  });
  return detected;
}
