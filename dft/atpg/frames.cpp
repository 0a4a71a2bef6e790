// ============================================================================
// frames.cpp
// Capture frames in which SRAM read data become known
// ============================================================================
#include "frames.h"

#include <algorithm>
#include <map>
#include <stdexcept>

static uint64_t mix(uint64_t &state) {
  state += 0x9e3779b97f4a7c15ull;
  uint64_t z = state;
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  return z ^ (z >> 31);
}

// ----------------------------------------------------------------------------
// Build
// ----------------------------------------------------------------------------
void Frames::build(const Model &base, Memory kind) {
  memory = kind;
  count  = kind == Memory::Zero ? 2 : 3;
  model  = base;
  Model &m = model;
  base_nets   = (int)base.netlist.net_names.size();
  base_inputs = (int)base.inputs.size();
  int levels = 0;
  for (const Gate &gate : base.gates) levels = std::max(levels, gate.level + 1);
  const int span = levels + 6;

  // Every frame but the last hands its next states on.
  for (Gate &gate : m.gates)
    if (gate.role == GateRole::Next) gate.role = GateRole::Logic;
  nets.assign(count, std::vector<int>(base_nets));
  gates.assign(count, std::vector<int>(base.gates.size()));
  for (int n = 0; n < base_nets; n++) nets[0][n] = n;
  for (size_t g = 0; g < base.gates.size(); g++) gates[0][g] = (int)g;

  auto add = [&](const Function &function, const std::vector<int> &inputs, int output, int level) {
    int g = m.add_gate(m.add_type(function), inputs, output, -1, GateRole::Logic);
    m.gates[g].level = level;
    return g;
  };
  auto fresh = [&](const std::string &name) { return m.add_net(name, Source::Floating); };
  auto pins = [&](const Macro &macro, const std::string &prefix) {
    std::vector<std::pair<std::string, int>> list;
    for (const CellPin &pin : base.cells[macro.cell].pins)
      if (pin.name == prefix || pin.name.rfind(prefix + "[", 0) == 0) list.push_back({pin.name, pin.net});
    if (list.empty()) throw std::runtime_error(base.cell_name(macro.cell) + ": no pin " + prefix);
    return list;
  };
  auto pin = [&](const Macro &macro, const std::string &name) { return pins(macro, name).at(0).second; };
  Function read    = make_function(3, {0, 0, 0, 1, 0, 0, 0, 0});   // enable & ce & !we
  Function written = make_function(3, {0, 0, 0, 0, 0, 0, 0, 1});   // enable & ce & we
  Function hold    = make_function(2, {0, 0, 1, 0});               // !read & data
  Function both    = make_function(2, {0, 0, 0, 1});
  Function same    = make_function(2, {1, 0, 0, 1});
  Function select  = make_function(3, {0, 0, 0, 1, 1, 0, 1, 1});   // match ? written : old
  std::vector<Function> conjunction(5);
  for (int k = 2; k <= 4; k++) {
    std::vector<uint8_t> table(size_t(1) << k, 0);
    table.back() = 1;
    conjunction[k] = make_function(k, table);
  }
  read_data.assign(base.macros.size(), {});

  for (int frame = 1; frame < count; frame++) {
    const std::string suffix = "@" + std::to_string(frame + 1);
    std::vector<int> &here = nets[frame];
    const std::vector<int> &before = nets[frame - 1];
    std::vector<int> rebuilt;
    for (int n = 0; n < base_nets; n++) {
      const std::string name = base.netlist.net_names[n] + suffix;
      int flop = base.net_flop[n];
      bool macro_data = flop < 0 && base.source[n] == Source::Unknown && base.driver[n] < 0;
      if (n == base.netlist.constant_zero || n == base.netlist.constant_one) {
        here[n] = n;
      } else if (flop >= 0 && base.flops[flop].scan) {
        here[n] = before[base.gates[base.flops[flop].next].output];
      } else if (flop >= 0) {
        here[n] = m.add_net(name, Source::Unknown);
        m.off_chain_sources.push_back(here[n]);
      } else if (macro_data) {
        bool modelled = frame == count - 1;
        here[n] = m.add_net(name, modelled ? Source::Floating : Source::Unknown);
        if (!modelled) m.macro_sources.push_back(here[n]);
      } else if (base.source[n] == Source::Input && n != base.clk) {
        here[n] = m.add_net(name, Source::Input);
      } else {
        here[n] = fresh(name);
      }
    }

    // Read data of the last frame from the SRAM model
    if (frame == count - 1)
      for (size_t k = 0; k < base.macros.size(); k++) {
        const Macro &macro = base.macros[k];
        std::string name = base.cell_name(macro.cell);
        int level = (frame - 1) * span + levels;
        int ce = pin(macro, "ce_in"), we = pin(macro, "we_in");
        if (memory == Memory::Zero) {
          int condition = fresh(name + "/read" + suffix);
          add(read, {before[macro.clock_enable], before[ce], before[we]}, condition, level);
          for (int data : macro.outputs) {
            add(hold, {condition, before[data]}, here[data], level + 1);
            read_data[k].push_back(here[data]);
          }
          continue;
        }
        const std::vector<int> &first = nets[frame - 2];
        std::vector<int> terms;
        terms.push_back(fresh(name + "/written" + suffix));
        add(written, {first[macro.clock_enable], first[ce], first[we]}, terms.back(), level);
        terms.push_back(fresh(name + "/read" + suffix));
        add(read, {before[macro.clock_enable], before[ce], before[we]}, terms.back(), level);
        for (auto [bit, net] : pins(macro, "addr_in")) {
          terms.push_back(fresh(name + "/" + bit + suffix));
          add(same, {first[net], before[net]}, terms.back(), level);
        }
        for (int depth = 1; terms.size() > 1; depth++) {
          std::vector<int> next;
          for (size_t i = 0; i < terms.size(); i += 4) {
            std::vector<int> group(terms.begin() + i, terms.begin() + std::min(terms.size(), i + 4));
            if (group.size() == 1) {
              next.push_back(group[0]);
              continue;
            }
            next.push_back(fresh(name + "/match" + std::to_string(depth) + "_" + std::to_string(i) + suffix));
            add(conjunction[group.size()], group, next.back(), level + depth);
          }
          terms.swap(next);
        }
        std::map<std::string, int> data_in;
        for (auto [bit, net] : pins(macro, "wd_in")) data_in[bit.substr(bit.find('['))] = net;
        for (auto [bit, net] : pins(macro, "rd_out")) {
          add(select, {terms[0], first[data_in.at(bit.substr(bit.find('[')))], before[net]}, here[net], level + 4);
          read_data[k].push_back(here[net]);
        }
      }
    add(parse_function("0", {}), {}, here[base.clk], 0);

    // Gates of the frame
    for (size_t g = 0; g < base.gates.size(); g++) {
      const Gate &gate = base.gates[g];
      std::vector<int> inputs;
      for (int n : gate.inputs) inputs.push_back(here[n]);
      GateRole role = gate.role == GateRole::Next && frame < count - 1 ? GateRole::Logic : gate.role;
      int copy = m.add_gate(gate.type, inputs, here[gate.output], gate.cell, role);
      m.gates[copy].level = gate.level + frame * span;
      gates[frame][g] = copy;
    }
  }
  for (int frame = 0; frame < count; frame++)
    for (const Macro &macro : base.macros) {
      int write = fresh(base.cell_name(macro.cell) + "/write@" + std::to_string(frame + 1));
      add(both, {nets[frame][pin(macro, "ce_in")], nets[frame][pin(macro, "we_in")]}, write, count * span);
      writes.push_back(write);
      write_enables.push_back(nets[frame][pin(macro, "we_in")]);
    }

  // Loads, flops, pins
  int total = (int)m.netlist.net_names.size();
  m.loads.assign(total, {});
  for (size_t g = 0; g < m.gates.size(); g++)
    for (size_t i = 0; i < m.gates[g].inputs.size(); i++) m.loads[m.gates[g].inputs[i]].push_back({(int)g, (int)i});
  for (size_t f = 0; f < m.flops.size(); f++)
    if (base.flops[f].next >= 0) m.flops[f].next = gates[count - 1][base.flops[f].next];
  for (int frame = 1; frame < count; frame++) {
    for (int i = 0; i < base_inputs; i++) {
      m.inputs.push_back(nets[frame][base.inputs[i]]);
      m.input_names.push_back(base.input_names[i]);
      m.shift_values.push_back(base.shift_values[i]);
      m.capture_fixed.push_back(base.capture_fixed[i]);
    }
    for (int i : base.capture_inputs) m.capture_inputs.push_back(frame * base_inputs + i);
    for (size_t o = 0; o < base.outputs.size(); o++) {
      m.outputs.push_back(nets[frame][base.outputs[o]]);
      m.output_names.push_back(base.output_names[o]);
    }
  }
  m.observe_macro.clear();
  m.unknown_sources = m.macro_sources;
  m.unknown_sources.insert(m.unknown_sources.end(), m.off_chain_sources.begin(), m.off_chain_sources.end());
  m.test_value.resize(total, -1);
  m.clock_net.resize(total, 0);
  m.net_input.assign(total, -1);
  m.net_flop.resize(total, -1);
  m.net_output.assign(total, 0);
  m.net_macro.assign(total, 0);
  for (size_t i = 0; i < m.inputs.size(); i++) m.net_input[m.inputs[i]] = (int)i;
  for (int n : m.outputs) m.net_output[n] = 1;

  // Macros whose write a net can change, in any frame. Only the Zero model
  // rests on words written before the pattern.
  write_reach.assign(total, 0);
  if (memory != Memory::Zero) return;
  for (size_t k = 0; k < base.macros.size(); k++) {
    const Macro &macro = base.macros[k];
    for (int n : {pin(macro, "ce_in"), pin(macro, "we_in"), macro.clock_enable})
      for (int frame = 0; frame < count; frame++) write_reach[nets[frame][n]] |= 1u << k;
  }
  for (int g = (int)m.gates.size() - 1; g >= 0; g--)
    for (int n : m.gates[g].inputs) write_reach[n] |= write_reach[m.gates[g].output];
}

// ----------------------------------------------------------------------------
// Fault sites
// ----------------------------------------------------------------------------
// With the Zero model, a fault that can change an SRAM's write may have
// written a word in an earlier capture, so that SRAM's read data stay unknown
// in its faulty machine.
Site Frames::site(const Model &base, const FaultList &faults, int target) const {
  Site one = faults.site(base, target);
  Site result;
  result.value = one.value;
  uint32_t reach = 0;
  if (one.net >= 0) {
    result.net = one.net;
    for (int frame = 0; frame < count; frame++) {
      int net = nets[frame][one.net];
      if (frame > 0 && net != one.net) result.later.push_back(net);
      reach |= write_reach[net];
    }
  }
  for (const PinUse &use : one.uses)
    for (int frame = 0; frame < count; frame++) {
      int g = gates[frame][use.gate];
      result.uses.push_back({g, use.input});
      reach |= write_reach[model.gates[g].output];
    }
  for (size_t k = 0; k < read_data.size(); k++)
    if ((reach >> k) & 1) result.unknown.insert(result.unknown.end(), read_data[k].begin(), read_data[k].end());
  return result;
}

uint64_t Frames::legal(const Frame &frame, int patterns) const {
  uint64_t mask = patterns == 64 ? ~0ull : ((1ull << patterns) - 1);
  if (memory != Memory::Zero) return mask;
  for (int w : writes) mask &= frame.zero[w];
  return mask;
}

bool idle_in_shift(const Model &base) {
  int nets = (int)base.netlist.net_names.size();
  std::vector<uint64_t> one(nets, 0), zero(nets, 0);
  for (size_t i = 0; i < base.inputs.size(); i++) (base.shift_values[i] ? one : zero)[base.inputs[i]] = 1;
  zero[base.clk] = 1;
  if (base.netlist.constant_zero >= 0) zero[base.netlist.constant_zero] = 1;
  if (base.netlist.constant_one >= 0) one[base.netlist.constant_one] = 1;
  uint64_t in_one[16], in_zero[16];
  for (const Gate &gate : base.gates) {
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      in_one[i]  = one[gate.inputs[i]];
      in_zero[i] = zero[gate.inputs[i]];
    }
    evaluate(base.types[gate.type], in_one, in_zero, one[gate.output], zero[gate.output]);
  }
  for (const Macro &macro : base.macros)
    for (const CellPin &pin : base.cells[macro.cell].pins)
      if (pin.name == "ce_in" && !(zero[pin.net] & 1)) return false;
  return true;
}

// ----------------------------------------------------------------------------
// No-write cube
// ----------------------------------------------------------------------------
// Backtrace from each we_in not yet known 0 to a free input or state, with
// the last decision flipped on a conflict.
bool no_write_cube(const Frames &frames, std::vector<int8_t> &inputs, std::vector<int8_t> &states, uint64_t seed) {
  const Model &m = frames.model;
  int nets = (int)m.netlist.net_names.size();
  inputs.assign(m.inputs.size(), -1);
  states.assign(m.flops.size(), -1);
  for (size_t i = 0; i < m.inputs.size(); i++)
    if (m.capture_fixed[i] >= 0) inputs[i] = m.capture_fixed[i];
  std::vector<uint64_t> one(nets), zero(nets);
  auto simulate = [&]() {
    std::fill(one.begin(), one.end(), 0);
    std::fill(zero.begin(), zero.end(), 0);
    for (size_t i = 0; i < m.inputs.size(); i++) {
      if (inputs[i] == 1) one[m.inputs[i]] = 1;
      if (inputs[i] == 0) zero[m.inputs[i]] = 1;
    }
    zero[m.clk] = 1;
    for (size_t f = 0; f < m.flops.size(); f++) {
      if (states[f] == 1) one[m.flops[f].state] = 1;
      if (states[f] == 0) zero[m.flops[f].state] = 1;
    }
    if (m.netlist.constant_zero >= 0) zero[m.netlist.constant_zero] = 1;
    if (m.netlist.constant_one >= 0) one[m.netlist.constant_one] = 1;
    uint64_t in_one[16], in_zero[16];
    for (const Gate &gate : m.gates) {
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        in_one[i]  = one[gate.inputs[i]];
        in_zero[i] = zero[gate.inputs[i]];
      }
      evaluate(m.types[gate.type], in_one, in_zero, one[gate.output], zero[gate.output]);
    }
  };
  struct Decision {
    bool input;
    int  index;
    bool flipped;
  };
  std::vector<Decision> stack;
  uint64_t random = seed;
  auto set = [&](const Decision &d, int value) { (d.input ? inputs : states)[d.index] = (int8_t)value; };
  auto get = [&](const Decision &d) { return (d.input ? inputs : states)[d.index]; };
  for (int step = 0; step < 20000; step++) {
    simulate();
    int objective = -1;
    bool conflict = false;
    for (int w : frames.write_enables) {
      if (one[w]) conflict = true;
      if (!one[w] && !zero[w] && objective < 0) objective = w;
    }
    if (!conflict && objective < 0) return true;

    // Backtrace to a free source
    Decision found = {false, -1, false};
    int value = 0;
    for (int attempt = 0; attempt < 64 && !conflict && found.index < 0; attempt++) {
      int net = objective, want = 0;
      for (;;) {
        int g = m.driver[net];
        if (g < 0) {
          int input = m.net_input[net], flop = m.net_flop[net];
          if (input >= 0 && inputs[input] < 0) found = {true, input, false};
          else if (flop >= 0 && m.flops[flop].scan && states[flop] < 0) found = {false, flop, false};
          value = want;
          break;
        }
        const Gate &gate = m.gates[g];
        const GateType &type = m.types[gate.type];
        std::vector<std::pair<int, int>> choices;
        for (const auto &cube : want ? type.one : type.zero) {
          bool possible = true;
          std::vector<std::pair<int, int>> open;
          for (int16_t literal : cube) {
            int n = gate.inputs[literal >> 1], v = (literal & 1) ? 0 : 1;
            if ((v ? zero[n] : one[n]) & 1) possible = false;
            else if (!((one[n] | zero[n]) & 1)) open.push_back({n, v});
          }
          if (possible) choices.insert(choices.end(), open.begin(), open.end());
        }
        if (choices.empty()) break;
        auto pick = choices[mix(random) % choices.size()];
        net = pick.first;
        want = pick.second;
      }
    }
    if (!conflict && found.index >= 0) {
      set(found, value);
      stack.push_back(found);
      continue;
    }

    // Flip the last decision not yet flipped
    while (!stack.empty() && stack.back().flipped) {
      set(stack.back(), -1);
      stack.pop_back();
    }
    if (stack.empty()) return false;
    stack.back().flipped = true;
    set(stack.back(), 1 - get(stack.back()));
  }
  return false;
}
