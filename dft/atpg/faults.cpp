// ============================================================================
// faults.cpp
// Stuck-at fault list, collapsing and structural classes
// ============================================================================
#include "faults.h"

#include <algorithm>
#include <functional>
#include <map>
#include <numeric>
#include <regex>
#include <stdexcept>

const char *class_name(Class value) {
  switch (value) {
    case Class::Open:       return "open";
    case Class::Detected:   return "detected";
    case Class::Chain:      return "chain";
    case Class::Bist:       return "bist";
    case Class::Redundant:  return "redundant";
    case Class::Blocked:    return "blocked";
    case Class::Sram:       return "sram";
    case Class::OffChain:   return "off_chain";
    case Class::Aborted:    return "aborted";
    case Class::Unused:     return "unused";
  }
  return "?";
}

static int ternary(const Function &function, const std::vector<int> &values) {
  int result = -2;
  std::vector<int> open;
  uint32_t base = 0;
  for (int i = 0; i < function.inputs; i++) {
    if (values[i] < 0) open.push_back(i);
    else if (values[i]) base |= 1u << i;
  }
  for (uint32_t pick = 0; pick < (1u << open.size()); pick++) {
    uint32_t minterm = base;
    for (size_t k = 0; k < open.size(); k++)
      if ((pick >> k) & 1) minterm |= 1u << open[k];
    int value = function.table[minterm];
    if (result == -2) result = value;
    else if (result != value) return -1;
  }
  return result;
}

// ----------------------------------------------------------------------------
// Fault list and collapsing
// ----------------------------------------------------------------------------
void FaultList::build(Model &model) {
  for (size_t c = 0; c < model.cells.size(); c++) {
    const Cell &cell = model.cells[c];
    if (cell.macro || !cell.lib) continue;
    for (size_t p = 0; p < cell.pins.size(); p++)
      for (uint8_t v = 0; v < 2; v++) faults.push_back({(int)c, (int)p, v, -1});
  }
  collapse(model);
  classify_spares(model);
  classify_test_mode_pins(model);
  classify_structure(model);
  assign_units(model);
  mark_mux_faults(model);
}

// Whether an input combination can occur: pins on one net take one value.
static bool consistent(const Cell &cell, const std::vector<int> &pin_of_bit, uint32_t minterm) {
  for (size_t a = 0; a < pin_of_bit.size(); a++)
    for (size_t b = a + 1; b < pin_of_bit.size(); b++)
      if (cell.pins[pin_of_bit[a]].net == cell.pins[pin_of_bit[b]].net &&
          ((minterm >> a) & 1) != ((minterm >> b) & 1))
        return false;
  return true;
}

// Signature of a cell's behaviour under one of its faults: every output
// over every input combination that can occur.
static std::vector<uint8_t> signature(const Cell &cell, int pin, int value) {
  const LibCell &lib = *cell.lib;
  static const CellPin none = {"", false, -1, {}, false};
  const CellPin &faulty = pin >= 0 ? cell.pins[pin] : none;
  std::vector<uint8_t> result;
  if (lib.kind == CellKind::Combinational) {
    int n = (int)lib.inputs.size();
    int forced = (pin < 0 || faulty.output) ? -1 : lib.input_index(faulty.name);
    int stuck_output = (pin >= 0 && faulty.output) ? lib.output_index(faulty.name) : -1;
    std::vector<int> pin_of_bit;
    for (int i = 0; i < n; i++) pin_of_bit.push_back(i);
    for (uint32_t m = 0; m < (1u << n); m++) {
      if (!consistent(cell, pin_of_bit, m)) continue;
      uint32_t minterm = m;
      if (forced >= 0) minterm = value ? (m | (1u << forced)) : (m & ~(1u << forced));
      for (size_t o = 0; o < lib.outputs.size(); o++)
        result.push_back((int)o == stuck_output ? (uint8_t)value : lib.functions[o].table[minterm]);
    }
    return result;
  }
  if (lib.kind == CellKind::Flop) {
    if (pin >= 0 && (faulty.output || faulty.name == lib.clock_pin)) {
      result = {(uint8_t)(2 + pin), (uint8_t)value};
      return result;
    }
    int n = (int)lib.data_inputs.size();
    int forced = -1;
    std::vector<int> pin_of_bit;
    for (int i = 0; i < n; i++) {
      if (lib.data_inputs[i] == faulty.name) forced = i;
      for (size_t p = 0; p < cell.pins.size(); p++)
        if (!cell.pins[p].output && cell.pins[p].name == lib.data_inputs[i]) pin_of_bit.push_back((int)p);
    }
    for (uint32_t m = 0; m < (1u << n); m++) {
      if (!consistent(cell, pin_of_bit, m)) continue;
      uint32_t minterm = m;
      if (forced >= 0) minterm = value ? (m | (1u << forced)) : (m & ~(1u << forced));
      result.push_back(lib.next_state.table[minterm]);
    }
    return result;
  }
  // Clock gate: output over clock, enable and test enable.
  int clock = -1, enable = -1, test = -1, output = -1;
  for (size_t p = 0; p < cell.pins.size(); p++) {
    if (cell.pins[p].name == lib.clock_pin) clock = (int)p;
    if (cell.pins[p].name == lib.enable_pin) enable = (int)p;
    if (cell.pins[p].name == lib.test_pin) test = (int)p;
    if (cell.pins[p].output) output = (int)p;
  }
  for (uint32_t m = 0; m < 8; m++) {
    if (!consistent(cell, {clock, enable, test}, m)) continue;
    int c = m & 1, e = (m >> 1) & 1, t = (m >> 2) & 1;
    if (pin == clock) c = value;
    if (pin == enable) e = value;
    if (pin == test) t = value;
    int latch = lib.next_state.table[e | (t << 1)];
    int out = lib.functions[0].table[c | (latch << 1)];
    if (pin == output) out = value;
    result.push_back((uint8_t)out);
  }
  return result;
}

void FaultList::collapse(const Model &model) {
  std::vector<int> parent(faults.size());
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> root = [&](int x) { return parent[x] == x ? x : parent[x] = root(parent[x]); };
  auto join = [&](int a, int b) {
    a = root(a), b = root(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  };

  std::vector<int> first(model.cells.size(), -1);
  for (size_t f = 0; f < faults.size(); f++)
    if (first[faults[f].cell] < 0) first[faults[f].cell] = (int)f;

  // Equal faulty functions within a cell
  std::vector<char> no_effect(faults.size(), 0);
  for (size_t c = 0; c < model.cells.size(); c++) {
    if (first[c] < 0) continue;
    const Cell &cell = model.cells[c];
    std::vector<uint8_t> good = signature(cell, -1, 0);
    std::map<std::vector<uint8_t>, int> seen;
    for (size_t p = 0; p < cell.pins.size(); p++)
      for (int v = 0; v < 2; v++) {
        int f = first[c] + 2 * (int)p + v;
        std::vector<uint8_t> faulty = signature(cell, (int)p, v);
        if (!good.empty() && faulty == good) no_effect[f] = 1;
        auto found = seen.find(faulty);
        if (found == seen.end()) seen[faulty] = f;
        else join(found->second, f);
      }
  }

  // Output fault and its only load on a fanout-free net. Spare loads are
  // counted apart: a spare input on a logic net changes no logic fault.
  size_t nets = model.netlist.net_names.size();
  std::vector<int> load_count(nets, 0), only_load(nets, -1);
  std::vector<int> spare_load_count(nets, 0), only_spare_load(nets, -1);
  for (size_t c = 0; c < model.cells.size(); c++)
    for (size_t p = 0; p < model.cells[c].pins.size(); p++) {
      const CellPin &pin = model.cells[c].pins[p];
      if (pin.output) continue;
      int load = first[c] < 0 ? -1 : first[c] + 2 * (int)p;
      if (model.cells[c].spare) {
        spare_load_count[pin.net]++;
        only_spare_load[pin.net] = load;
      } else {
        load_count[pin.net]++;
        only_load[pin.net] = load;
      }
    }
  std::vector<char> port(nets, 0);
  for (const Port &p : model.netlist.ports) port[p.net] = 1;
  for (size_t f = 0; f < faults.size(); f += 2) {
    const CellPin &pin = model.cells[faults[f].cell].pins[faults[f].pin];
    if (!pin.output || pin.net < 0 || port[pin.net]) continue;
    int load = -1;
    if (!model.cells[faults[f].cell].spare && load_count[pin.net] == 1) load = only_load[pin.net];
    if (model.cells[faults[f].cell].spare && load_count[pin.net] == 0 && spare_load_count[pin.net] == 1)
      load = only_spare_load[pin.net];
    if (load < 0) continue;
    join((int)f, load);
    join((int)f + 1, load + 1);
  }

  std::map<int, int> target_of;
  for (size_t f = 0; f < faults.size(); f++) {
    int r = root((int)f);
    auto found = target_of.find(r);
    if (found == target_of.end()) {
      target_of[r] = (int)targets.size();
      Target target;
      target.fault = r;
      targets.push_back(target);
    }
  }
  for (size_t f = 0; f < faults.size(); f++) faults[f].group = target_of[root((int)f)];
  for (size_t f = 0; f < faults.size(); f++)
    if (no_effect[f]) {
      Target &target = targets[faults[f].group];
      target.status = Class::Redundant;
      target.rule   = true;
      target.note   = "faulty cell function equals the fault-free one";
    }
}

// ----------------------------------------------------------------------------
// Spare cells
// ----------------------------------------------------------------------------
void FaultList::classify_spares(const Model &model) {
  for (Target &target : targets) {
    const Cell &cell = model.cells[faults[target.fault].cell];
    if (!cell.spare) continue;
    target.status = Class::Unused;
    target.rule   = true;
    if (cell.lib->kind == CellKind::Flop) target.note = "spare flip-flop, clock tied low, on no chain";
    else if (cell.lib->kind == CellKind::ClockGate) target.note = "spare clock gate, clock tied low";
    else if (cell.lib->inputs.empty()) target.note = "spare tie cell, drives spare inputs only";
    else target.note = "spare gate, output unconnected";
  }
}

// ----------------------------------------------------------------------------
// Test-mode pins of the spares in use
// ----------------------------------------------------------------------------
// An input of an ECO gate that test_mode sets cannot be tested stuck at the
// value that it holds, since test_mode is 1 through every shift and capture.
void FaultList::classify_test_mode_pins(const Model &model) {
  std::vector<int> without_mode(model.netlist.net_names.size(), -1);
  if (model.netlist.constant_zero >= 0) without_mode[model.netlist.constant_zero] = 0;
  if (model.netlist.constant_one >= 0) without_mode[model.netlist.constant_one] = 1;
  for (const Gate &gate : model.gates) {
    if (gate.role != GateRole::Logic) continue;
    std::vector<int> values;
    for (int input : gate.inputs) values.push_back(without_mode[input]);
    without_mode[gate.output] = ternary(model.types[gate.type].function, values);
  }
  for (const Fault &fault : faults) {
    Target &target = targets[fault.group];
    const Cell &cell = model.cells[fault.cell];
    const CellPin &pin = cell.pins[fault.pin];
    if (!cell.in_use || pin.output || target.status != Class::Open) continue;
    if (model.test_value[pin.net] != fault.value || without_mode[pin.net] >= 0) continue;
    target.status = Class::Blocked;
    target.rule   = true;
    target.note   = "ECO gate input that test_mode holds at the stuck value in every test";
  }
}

// ----------------------------------------------------------------------------
// Sites
// ----------------------------------------------------------------------------
Site FaultList::site(const Model &model, int target) const {
  const Fault &fault = faults[targets[target].fault];
  const CellPin &pin = model.cells[fault.cell].pins[fault.pin];
  Site result;
  result.value = fault.value;
  if (pin.output) result.net = pin.net;
  else result.uses = pin.uses;
  return result;
}

std::string FaultList::describe(const Model &model, int target) const {
  const Fault &fault = faults[targets[target].fault];
  return model.cell_name(fault.cell) + " " + model.cells[fault.cell].pins[fault.pin].name + " " +
         std::to_string(fault.value);
}

// ----------------------------------------------------------------------------
// Clock rule, divider and shift paths
// ----------------------------------------------------------------------------
void FaultList::classify_structure(Model &model) {
  int nets = (int)model.netlist.net_names.size();
  model.test_value.resize(nets, -1);

  // Clock sinks behind every clock net
  enum { ScanSink = 1, MacroSink = 2, OtherSink = 4 };
  std::vector<int> sinks(nets, 0);
  std::vector<std::vector<std::pair<int, int>>> pin_loads(nets);
  for (size_t c = 0; c < model.cells.size(); c++)
    for (size_t p = 0; p < model.cells[c].pins.size(); p++)
      if (!model.cells[c].spare && !model.cells[c].pins[p].output)
        pin_loads[model.cells[c].pins[p].net].push_back({(int)c, (int)p});
  std::vector<char> done(nets, 0);
  std::function<int(int)> sinks_of = [&](int net) -> int {
    if (done[net]) return sinks[net];
    done[net] = 1;
    int result = 0;
    for (auto [c, p] : pin_loads[net]) {
      const Cell &cell = model.cells[c];
      const CellPin &pin = cell.pins[p];
      if (!pin.clock) continue;
      if (cell.macro) {
        result |= MacroSink;
      } else if (cell.lib->kind == CellKind::Flop) {
        result |= model.flops[cell.flop].scan ? ScanSink : OtherSink;
      } else {
        for (const CellPin &other : cell.pins)
          if (other.output) result |= sinks_of(other.net);
      }
    }
    return sinks[net] = result;
  };
  auto stuck_class = [&](int net, Target &target) {
    int behind = sinks_of(net);
    target.rule = true;
    if (behind & ScanSink) {
      target.status  = Class::Chain;
      target.pattern = 0;
      target.note    = "stuck clock stops the shift";
    } else if (behind & MacroSink) {
      target.status = Class::Sram;
      target.note   = "stuck clock of SRAMs only";
    } else if (behind & OtherSink) {
      target.status = Class::OffChain;
      target.note   = "stuck clock of the divider only";
    } else {
      target.rule = false;
    }
  };

  // Nets that lead only into the divider or a deselected clock mux input
  std::vector<std::vector<char>> deselected(model.cells.size());
  std::vector<char> dead(nets, 0);

  for (size_t t = 0; t < targets.size(); t++) {
    Target &target = targets[t];
    if (target.status != Class::Open) continue;
    const Fault &fault = faults[target.fault];
    const Cell &cell = model.cells[fault.cell];
    const LibCell &lib = *cell.lib;
    const CellPin &pin = cell.pins[fault.pin];

    if (lib.kind == CellKind::Flop) {
      if (!model.flops[cell.flop].scan) {
        target.status = Class::OffChain;
        target.rule   = true;
        target.note   = "divider register";
      } else if (pin.name == lib.clock_pin) {
        stuck_class(pin.net, target);
      }
      continue;
    }
    if (lib.kind == CellKind::ClockGate) {
      if (pin.name == lib.clock_pin || pin.output) stuck_class(cell.pins.back().net, target);
      continue;
    }
    bool clock_cell = false;
    for (const CellPin &other : cell.pins) clock_cell |= other.clock;
    if (!clock_cell) continue;

    // A cell on the clock network, with side inputs set by test_mode
    int clock_input = -1;
    std::vector<int> values;
    for (size_t i = 0; i < lib.inputs.size(); i++) {
      const CellPin &input = cell.pins[i];
      if (input.clock) clock_input = (int)i;
      values.push_back(model.test_value[input.net]);
    }
    if (clock_input < 0) continue;
    int behind = 0;
    for (const CellPin &other : cell.pins)
      if (other.output) behind |= sinks_of(other.net);
    if (behind == 0) continue;  // only the aclk_out port: left to the patterns
    int output = pin.output ? lib.output_index(pin.name) : 0;
    int forced = pin.output ? -1 : lib.input_index(pin.name);
    auto outcome = [&](int value) {
      bool same = true, unknown = false, stuck = true;
      int last = -2;
      for (int c = 0; c < 2; c++) {
        std::vector<int> good = values, bad = values;
        good[clock_input] = c;
        bad[clock_input] = c;
        if (forced >= 0) bad[forced] = value;
        int g = ternary(lib.functions[output], good);
        int b = pin.output ? value : ternary(lib.functions[output], bad);
        if (b != g) same = false;
        if (b < 0) unknown = true;
        if (last != -2 && b != last) stuck = false;
        last = b;
      }
      return same ? 0 : unknown ? 1 : stuck ? 2 : 3;
    };
    int effect = outcome(fault.value);
    target.rule = true;
    if (effect == 0) {
      bool side = forced >= 0 && forced != clock_input;
      if (side && outcome(1 - fault.value) == 0) {
        target.status = Class::OffChain;
        target.note   = "deselected input of the test clock mux";
      } else {
        target.status = Class::Blocked;
        target.note   = "no effect on the clock while test_mode is 1";
      }
    } else if (effect == 1) {
      target.status = Class::OffChain;
      target.note   = "clock then follows the divider";
    } else if (effect == 2) {
      stuck_class(cell.pins[lib.inputs.size() + output].net, target);
    } else {
      target.status = Class::Aborted;
      target.note   = "clock inverted by the fault";
    }
    if (forced >= 0 && forced != clock_input && outcome(0) == 0 && outcome(1) == 0) {
      deselected[fault.cell].resize(cell.pins.size(), 0);
      deselected[fault.cell][fault.pin] = 1;
    }
  }

  // Dead-end nets, in reverse level order
  std::vector<char> port(nets, 0);
  for (const Port &p : model.netlist.ports) port[p.net] = 1;
  for (int pass = 0; pass < 2; pass++)
    for (int g = (int)model.gates.size() - 1; g >= 0; g--) {
      const Gate &gate = model.gates[g];
      int net = gate.output;
      if (gate.cell < 0 || port[net] || pin_loads[net].empty()) continue;
      bool all = true;
      for (auto [c, p] : pin_loads[net]) {
        const Cell &cell = model.cells[c];
        if (cell.macro) {
          all = false;
          break;
        }
        if (cell.lib->kind == CellKind::Flop && !model.flops[cell.flop].scan && !cell.pins[p].clock) continue;
        if (!deselected[c].empty() && deselected[c][p]) continue;
        if (cell.lib->kind != CellKind::Combinational) {
          all = false;
          break;
        }
        for (const CellPin &other : cell.pins)
          if (other.output && !dead[other.net]) all = false;
        if (!all) break;
      }
      dead[net] = all;
    }
  for (Target &target : targets) {
    if (target.status != Class::Open) continue;
    const Fault &fault = faults[target.fault];
    const Cell &cell = model.cells[fault.cell];
    if (cell.lib->kind != CellKind::Combinational) continue;
    bool all = true;
    for (const CellPin &other : cell.pins)
      if (other.output && !dead[other.net]) all = false;
    if (all) {
      target.status = Class::OffChain;
      target.rule   = true;
      target.note   = "leads only into the divider or the deselected clock mux input";
    }
  }

  // Faults that can change what the chains shift. The test enable of an
  // SRAM's clock gate is left out: an SRAM clocked in shift has ce_in at 0,
  // and its words and read data are unknown at every load anyway.
  auto gates_scan_clock = [&](int cell) {
    for (const CellPin &pin : model.cells[cell].pins)
      if (pin.output && (sinks_of(pin.net) & ScanSink)) return true;
    return false;
  };
  std::vector<char> shift_net(nets, 0);
  std::vector<int> pending;
  auto mark = [&](int net) {
    if (!shift_net[net]) {
      shift_net[net] = 1;
      pending.push_back(net);
    }
  };
  for (const Flop &flop : model.flops)
    if (flop.next >= 0) {
      mark(model.gates[flop.next].inputs[flop.si]);
      mark(model.gates[flop.next].inputs[flop.se]);
    }
  for (const Chain &chain : model.chains) mark(chain.scan_out);
  for (const Gate &gate : model.gates)
    if (gate.role == GateRole::Enable && gates_scan_clock(gate.cell)) mark(gate.inputs[1]);
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    int g = model.driver[net];
    if (g < 0 || model.gates[g].role != GateRole::Logic) continue;
    for (int input : model.gates[g].inputs) mark(input);
  }
  for (size_t t = 0; t < targets.size(); t++) {
    if (targets[t].status == Class::Unused) continue;
    Site s = site(model, (int)t);
    bool touches = s.net >= 0 && shift_net[s.net];
    for (const PinUse &use : s.uses) {
      const Gate &gate = model.gates[use.gate];
      if (gate.role == GateRole::Next) {
        const Flop &flop = model.flops[model.cells[gate.cell].flop];
        touches |= use.input == flop.si || use.input == flop.se;
      } else if (gate.role == GateRole::Enable) {
        touches |= use.input == 1 && gates_scan_clock(gate.cell);
      } else if (gate.role == GateRole::Logic) {
        touches |= (bool)shift_net[gate.output];
      }
    }
    targets[t].shift = touches;
  }
}

// ----------------------------------------------------------------------------
// Units
// ----------------------------------------------------------------------------
// A register or SRAM takes its unit from its name, a clock gate is clock
// and reset. A combinational cell takes the unit of the nearest register,
// port or SRAM pin that it feeds, counted in cells; the clock network is
// clock and reset. The memory test logic is a unit of its own: the bypass
// muxes, bypass inverters and registers, observe and group fail registers,
// and every combinational cell that feeds only these. The spare cells form
// the unit spare and take no part in the search.
void FaultList::assign_units(Model &model) {
  unit_names = {"ingress", "hash", "filter", "table", "resolve", "action", "delay", "edit",
                "lane update", "counters", "update", "register port", "MBIST", "memory test",
                "clock and reset", "spare", "other"};
  auto unit = [&](const std::string &name) {
    return (int)(std::find(unit_names.begin(), unit_names.end(), name) - unit_names.begin());
  };
  const int clock_unit  = unit("clock and reset");
  const int memory_unit = unit("memory test");
  const int unassigned  = unit("other");
  const std::vector<std::pair<std::regex, int>> rules = {
    {std::regex("\\.u_ingress\\.(filter_a|filter_b|bucket_[0-9]+)[\\[$]"), unit("hash")},
    {std::regex("\\.u_lane_update\\.(index_a|index_b|bucket_0|bucket_1)[\\[$]"), unit("hash")},
    {std::regex("\\.u_ingress\\."), unit("ingress")},
    {std::regex("\\.u_filter\\."), unit("filter")},
    {std::regex("\\.u_table\\."), unit("table")},
    {std::regex("\\.u_resolve\\."), unit("resolve")},
    {std::regex("\\.u_action\\."), unit("action")},
    {std::regex("\\.u_lane\\.action_lookup"), unit("action")},
    {std::regex("\\.u_delay\\."), unit("delay")},
    {std::regex("\\.u_edit\\."), unit("edit")},
    {std::regex("\\.u_lane_update\\."), unit("lane update")},
    {std::regex("\\.u_counters\\."), unit("counters")},
    {std::regex("^u_update\\."), unit("update")},
    {std::regex("^u_regs\\."), unit("register port")},
    {std::regex("^u_mbist\\."), unit("MBIST")},
    {std::regex("^u_clock_reset\\."), clock_unit},
    {std::regex("\\.u_lane\\.lane_reset"), clock_unit},
  };
  auto unit_of_name = [&](const std::string &name) {
    for (const auto &rule : rules)
      if (std::regex_search(name, rule.first)) return rule.second;
    return -1;
  };
  auto unit_of_port = [&](const std::string &name) {
    if (name.rfind("dn", 0) == 0) return unit("edit");
    if (name.find("bubble_req") != std::string::npos) return unit("lane update");
    if (name.rfind("s_axi", 0) == 0) return unit("register port");
    if (name.rfind("aclk", 0) == 0) return clock_unit;
    return unassigned;
  };

  int nets = (int)model.netlist.net_names.size();
  std::vector<int> distance(nets, -1), net_unit(nets, -1);
  std::vector<int> layer;
  auto seed = [&](int net, int u) {
    if (u < 0 || distance[net] == 0) return;
    distance[net] = 0;
    net_unit[net] = u;
    layer.push_back(net);
  };
  for (size_t c = 0; c < model.cells.size(); c++) {
    Cell &cell = model.cells[c];
    bool endpoint = cell.macro || (cell.lib && cell.lib->kind != CellKind::Combinational);
    if (!endpoint || cell.spare) continue;
    cell.unit = unit_of_name(model.cell_name((int)c));
    if (!cell.macro && cell.lib->kind == CellKind::ClockGate) cell.unit = clock_unit;
    if (cell.unit < 0) cell.unit = unassigned;
    for (const CellPin &pin : cell.pins)
      if (!pin.output && !pin.clock) seed(pin.net, cell.unit);
  }
  for (const Port &port : model.netlist.ports)
    if (!port.input) seed(port.net, unit_of_port(port.name));
  for (const Chain &chain : model.chains) {
    int last = model.flops[chain.flops.back()].cell;
    distance[chain.scan_out] = -1;
    seed(chain.scan_out, model.cells[last].unit);
  }
  for (int d = 0; !layer.empty(); d++) {
    std::vector<int> next;
    for (int net : layer) {
      int g = model.driver[net];
      if (g < 0 || model.gates[g].role != GateRole::Logic) continue;
      for (int input : model.gates[g].inputs)
        if (distance[input] < 0) {
          distance[input] = d + 1;
          net_unit[input] = net_unit[net];
          next.push_back(input);
        }
    }
    layer.swap(next);
  }
  for (size_t c = 0; c < model.cells.size(); c++) {
    Cell &cell = model.cells[c];
    if (cell.macro || cell.spare || !cell.lib || cell.lib->kind != CellKind::Combinational) continue;
    bool clock = false;
    int best = -1, best_distance = 1 << 30;
    for (const CellPin &pin : cell.pins) {
      clock |= pin.clock;
      if (pin.output && distance[pin.net] >= 0 && distance[pin.net] < best_distance) {
        best = net_unit[pin.net];
        best_distance = distance[pin.net];
      }
    }
    cell.unit = clock ? clock_unit : best;
    if (cell.unit < 0) cell.unit = unit_of_name(model.cell_name((int)c));
    if (cell.unit < 0) cell.unit = unassigned;
  }

  // Memory test logic by name, then the cells that feed only it
  static const std::regex memory_cell(
    "\\.(u_lookup_mux|u_update_mux|u_bypass_inverter|(bypass_enable|observe\\[[0-9]+\\]|group_fail\\[[0-9]+\\])\\$.*)$");
  std::vector<char> memory(model.cells.size(), 0);
  for (size_t c = 0; c < model.cells.size(); c++)
    if (!model.cells[c].macro && !model.cells[c].spare && model.cells[c].lib &&
        std::regex_search(model.cell_name((int)c), memory_cell))
      memory[c] = 1;
  std::vector<std::vector<int>> load_cells(nets);
  for (size_t c = 0; c < model.cells.size(); c++)
    for (const CellPin &pin : model.cells[c].pins)
      if (!model.cells[c].spare && !pin.output) load_cells[pin.net].push_back((int)c);
  std::vector<char> port(nets, 0);
  for (const Port &p : model.netlist.ports) port[p.net] = 1;
  for (int pass = 0; pass < 2; pass++)
    for (int g = (int)model.gates.size() - 1; g >= 0; g--) {
      int c = model.gates[g].cell;
      if (c < 0 || memory[c] || !model.cells[c].lib || model.cells[c].lib->kind != CellKind::Combinational) continue;
      bool only = true;
      for (const CellPin &pin : model.cells[c].pins) {
        if (!pin.output) continue;
        if (port[pin.net] || load_cells[pin.net].empty() || pin.clock) only = false;
        for (int load : load_cells[pin.net]) only &= memory[load] != 0;
      }
      memory[c] = only;
    }
  for (size_t c = 0; c < model.cells.size(); c++)
    if (memory[c]) model.cells[c].unit = memory_unit;
  for (Cell &cell : model.cells)
    if (cell.spare) cell.unit = unit("spare");
  for (const Target &target : targets) target_unit.push_back(model.cells[faults[target.fault].cell].unit);
}

// ----------------------------------------------------------------------------
// Bypass mux faults
// ----------------------------------------------------------------------------
// Each mux is an AO22 with the macro's read data on A1, the inverted bypass
// on A2, the write data on B1 and the bypass on B2. A1 stuck at 0 or 1, A2
// stuck at 0 and B2 stuck at 1 lie on the memory leg; A2 stuck at 1 lets the
// macro data through while the bypass is set.
void FaultList::mark_mux_faults(const Model &model) {
  static const std::regex mux_cell("\\.g_bit\\[[0-9]+\\]\\.(g_lookup\\.)?u_(lookup|update)_mux$");
  const std::vector<uint8_t> ao22 = make_function(4, {0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 1, 1, 1, 1, 1}).table;
  // A1 must carry the macro's read data, through buffers or inverters at most.
  auto from_macro = [&](int net) {
    for (;;) {
      int g = model.driver[net];
      if (g < 0) return model.source[net] == Source::Unknown && model.net_flop[net] < 0;
      const Gate &gate = model.gates[g];
      Fast fast = model.types[gate.type].fast;
      if (gate.inputs.size() != 1 || (fast != Fast::Buffer && fast != Fast::Inverter)) return false;
      net = gate.inputs[0];
    }
  };
  std::vector<char> checked(model.cells.size(), 0);
  for (const Fault &fault : faults) {
    const Cell &cell = model.cells[fault.cell];
    if (cell.spare) continue;
    if (!checked[fault.cell]) {
      checked[fault.cell] = std::regex_search(model.cell_name(fault.cell), mux_cell) ? 1 : 2;
      if (checked[fault.cell] == 1) {
        const LibCell &lib = *cell.lib;
        if (lib.kind != CellKind::Combinational || lib.inputs != std::vector<std::string>{"A1", "A2", "B1", "B2"} ||
            lib.outputs.size() != 1 || lib.functions[0].table != ao22)
          throw std::runtime_error("bypass mux " + model.cell_name(fault.cell) + " is no AO22 (" + lib.name + ")");
      }
    }
    if (checked[fault.cell] != 1) continue;
    const std::string &pin = cell.pins[fault.pin].name;
    if (!from_macro(cell.pins[0].net)) continue;
    MuxFault kind = MuxFault::None;
    if (pin == "A1" || (pin == "A2" && fault.value == 0) || (pin == "B2" && fault.value == 1)) kind = MuxFault::MemoryLeg;
    if (pin == "A2" && fault.value == 1) kind = MuxFault::Select;
    if (kind != MuxFault::None) targets[fault.group].mux = kind;
  }
}
