// ============================================================================
// model.cpp
// Gates, clocks and scan chains of the netlist
// ============================================================================
#include "model.h"

#include <algorithm>
#include <cstdio>
#include <functional>
#include <map>
#include <regex>
#include <set>
#include <stdexcept>

[[noreturn]] static void fail(const std::string &message) { throw std::runtime_error(message); }

// ----------------------------------------------------------------------------
// Types, nets and gates
// ----------------------------------------------------------------------------
int Model::add_type(const Function &function) {
  for (size_t i = 0; i < types.size(); i++)
    if (types[i].function.inputs == function.inputs && types[i].function.table == function.table) return (int)i;
  GateType type;
  type.function = function;
  auto literals = [&](const std::vector<Cube> &cubes) {
    std::vector<std::vector<int16_t>> list;
    for (const Cube &cube : cubes) {
      std::vector<int16_t> term;
      for (int i = 0; i < function.inputs; i++)
        if ((cube.care >> i) & 1) term.push_back((int16_t)(2 * i + (((cube.value >> i) & 1) ? 0 : 1)));
      list.push_back(term);
    }
    return list;
  };
  type.one  = literals(function.one);
  type.zero = literals(function.zero);
  const auto &t = function.table;
  if (function.inputs == 0) type.fast = t[0] ? Fast::One : Fast::Zero;
  if (function.inputs == 1 && t[0] == 0 && t[1] == 1) type.fast = Fast::Buffer;
  if (function.inputs == 1 && t[0] == 1 && t[1] == 0) type.fast = Fast::Inverter;
  types.push_back(type);
  return (int)types.size() - 1;
}

int Model::add_net(const std::string &name, Source kind) {
  if (netlist.find_net(name) >= 0) fail("net " + name + " exists already");
  int id = netlist.net(name);
  source.resize(netlist.net_names.size(), Source::Floating);
  driver.resize(netlist.net_names.size(), -1);
  source[id] = kind;
  return id;
}

int Model::add_gate(int type, const std::vector<int> &gate_inputs, int output, int cell, GateRole role) {
  if (types[type].function.inputs != (int)gate_inputs.size()) fail("gate arity differs from its type");
  if (driver[output] >= 0 || source[output] != Source::Floating) {
    std::string where = cell >= 0 ? cell_name(cell) : std::string("a synthetic gate");
    fail("net " + netlist.net_names[output] + " has a second driver, " + where);
  }
  Gate gate;
  gate.type   = type;
  gate.inputs = gate_inputs;
  gate.output = output;
  gate.cell   = cell;
  gate.role   = role;
  gates.push_back(gate);
  driver[output] = (int)gates.size() - 1;
  source[output] = Source::Driven;
  return (int)gates.size() - 1;
}

// Three-valued value of a function with some inputs unknown (-1).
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
// Cells
// ----------------------------------------------------------------------------
namespace {

struct MacroShape {
  const char *name;
  std::vector<std::pair<std::string, int>> outputs;
  std::vector<std::pair<std::string, int>> inputs;
};

// Pins of the SRAM models in the testbench's model folder.
const std::vector<MacroShape> macro_shapes = {
  {"fakeram_256x128", {{"rd_out", 128}}, {{"addr_in", 8}, {"we_in", 1}, {"wd_in", 128}, {"clk", 1}, {"ce_in", 1}}},
  {"fakeram7_2048x39", {{"rd_out", 39}}, {{"addr_in", 11}, {"we_in", 1}, {"wd_in", 39}, {"clk", 1}, {"ce_in", 1}}},
};

const std::regex physical_cell("(FILLER|FILLERxp5|DECAPx[0-9]+|TAPCELL)_ASAP7_75t_(R|L|SL)");

}  // namespace

bool spare_name(const std::string &instance) { return instance.rfind("spare_", 0) == 0; }

void Model::make_cells(const std::vector<char> &in_use) {
  int nets = (int)netlist.net_names.size();
  source.assign(nets, Source::Floating);
  driver.assign(nets, -1);
  if (netlist.constant_zero >= 0) source[netlist.constant_zero] = Source::Constant;
  if (netlist.constant_one >= 0) source[netlist.constant_one] = Source::Constant;
  zero = add_net("<zero>", Source::Floating);
  one  = add_net("<one>", Source::Floating);
  for (const Port &port : netlist.ports)
    if (port.input) source[port.net] = Source::Input;

  // Library cell of an instance and the net of each connected pin
  auto connect = [&](const Instance &instance, std::map<std::string, int> &connected) -> const LibCell * {
    auto found = library.cells.find(instance.type);
    if (found == library.cells.end()) {
      if (instance.pins.empty() && std::regex_match(instance.type, physical_cell)) return nullptr;
      auto reason = library.refused.find(instance.type);
      fail("cell " + instance.name + " of type " + instance.type + " cannot be modelled: " +
           (reason == library.refused.end() ? std::string("not in the Liberty files read") : reason->second));
    }
    const LibCell &lib = found->second;
    for (const auto &pin : instance.pins) {
      if (pin.second.size() > 1) fail(instance.name + ": pin " + pin.first + " takes a bus");
      bool known = lib.input_index(pin.first) >= 0 || lib.output_index(pin.first) >= 0;
      if (!known) fail(instance.name + ": pin " + pin.first + " is not a pin of " + lib.name);
      if (!pin.second.empty()) connected[pin.first] = pin.second[0];
    }
    for (const std::string &pin : lib.inputs)
      if (!connected.count(pin)) fail(instance.name + ": input " + pin + " is not connected");
    return &lib;
  };

  std::map<std::string, int> refused;
  std::vector<int> spare_instances;
  for (size_t index = 0; index < netlist.instances.size(); index++) {
    const Instance &instance = netlist.instances[index];
    Cell cell;
    cell.instance = (int)index;
    int id = (int)cells.size();

    if (spare_name(instance.name) && !in_use[index]) {
      spare_instances.push_back((int)index);
      continue;
    }

    if (instance.type == "assign") {
      Function buffer = parse_function("A", {"A"});
      cells.push_back(cell);
      int input = instance.pins[0].second[0], output = instance.pins[1].second[0];
      add_gate(add_type(buffer), {input}, output, id, GateRole::Logic);
      cells[id].pins.push_back({"A", false, input, {}, false});
      cells[id].pins.push_back({"Y", true, output, {}, false});
      continue;
    }

    const MacroShape *shape = nullptr;
    for (const MacroShape &candidate : macro_shapes)
      if (instance.type == candidate.name) shape = &candidate;
    if (shape) {
      cell.macro = true;
      cells.push_back(cell);
      Macro macro;
      macro.cell = id;
      std::set<std::string> seen;
      for (const auto &pin : instance.pins) {
        int width = -1;
        bool output = false;
        for (const auto &o : shape->outputs)
          if (o.first == pin.first) width = o.second, output = true;
        for (const auto &i : shape->inputs)
          if (i.first == pin.first) width = i.second;
        if (width < 0) fail(instance.name + ": macro pin " + pin.first + " is not modelled");
        if ((int)pin.second.size() != width) fail(instance.name + ": macro pin " + pin.first + " has the wrong width");
        seen.insert(pin.first);
        for (size_t bit = 0; bit < pin.second.size(); bit++) {
          int net = pin.second[bit];
          std::string name = pin.first + "[" + std::to_string(width - 1 - bit) + "]";
          if (width == 1) name = pin.first;
          cells[id].pins.push_back({name, output, net, {}, false});
          if (output) {
            if (source[net] != Source::Floating) fail("net " + netlist.net_names[net] + " has a second driver");
            source[net] = Source::Unknown;
            macro.outputs.push_back(net);
            macro_sources.push_back(net);
          } else {
            macro.inputs.push_back(net);
          }
        }
      }
      for (const auto &i : shape->inputs)
        if (!seen.count(i.first)) fail(instance.name + ": macro pin " + i.first + " is not connected");
      macros.push_back(macro);
      continue;
    }

    std::map<std::string, int> connected;
    const LibCell *found = connect(instance, connected);
    if (!found) {
      physical++;
      continue;
    }
    const LibCell &lib = *found;
    cell.lib    = &lib;
    cell.in_use = in_use[index] != 0;
    spares_listed += in_use[index] == 1;
    spare_ties += in_use[index] == 2;
    cells.push_back(cell);

    for (const std::string &pin : lib.outputs)
      if (!connected.count(pin)) connected[pin] = add_net(instance.name + "/" + pin, Source::Floating);

    for (const std::string &pin : lib.inputs) cells[id].pins.push_back({pin, false, connected[pin], {}, false});
    for (const std::string &pin : lib.outputs) cells[id].pins.push_back({pin, true, connected[pin], {}, false});

    if (lib.kind == CellKind::Combinational) {
      std::vector<int> gate_inputs;
      for (const std::string &pin : lib.inputs) gate_inputs.push_back(connected[pin]);
      for (size_t o = 0; o < lib.outputs.size(); o++)
        add_gate(add_type(lib.functions[o]), gate_inputs, connected[lib.outputs[o]], id, GateRole::Logic);
    } else if (lib.kind == CellKind::Flop) {
      Flop flop;
      flop.cell  = id;
      flop.state = add_net(instance.name + "/state", Source::State);
      if (lib.outputs.size() != 1) fail(instance.name + ": flop with more than one output");
      flop.output_gate = add_gate(add_type(lib.functions[0]), {flop.state}, connected[lib.outputs[0]], id,
                                  GateRole::StateOutput);
      flop.qn_inverts = lib.functions[0].table[0] == 1;
      if (lib.data_inputs.size() == 1) {
        source[flop.state] = Source::Unknown;
        off_chain_sources.push_back(flop.state);
      }
      cells[id].flop = (int)flops.size();
      flops.push_back(flop);
    } else if (lib.kind == CellKind::ClockGate) {
      int enable = add_net(instance.name + "/enable", Source::Floating);
      add_gate(add_type(lib.next_state), {connected[lib.enable_pin], connected[lib.test_pin]}, enable, id,
               GateRole::Enable);
      add_gate(add_type(lib.functions[0]), {connected[lib.clock_pin], enable}, connected[lib.outputs[0]], id,
               GateRole::GatedClock);
    } else {
      fail(instance.name + ": cell kind not modelled");
    }
  }

  // Spare cells: pins for their faults, no gates and no added nets
  for (int index : spare_instances) {
    const Instance &instance = netlist.instances[index];
    std::map<std::string, int> connected;
    const LibCell *lib = connect(instance, connected);
    if (!lib) {
      physical++;
      continue;
    }
    Cell cell;
    cell.instance = index;
    cell.lib      = lib;
    cell.spare    = true;
    for (const std::string &pin : lib->inputs) cell.pins.push_back({pin, false, connected[pin], {}, false});
    for (const std::string &pin : lib->outputs)
      cell.pins.push_back({pin, true, connected.count(pin) ? connected[pin] : -1, {}, false});
    cells.push_back(cell);
    spares++;
  }

  source.resize(netlist.net_names.size(), Source::Floating);
  driver.resize(netlist.net_names.size(), -1);
  add_gate(add_type(parse_function("0", {})), {}, zero, -1, GateRole::Logic);
  add_gate(add_type(parse_function("1", {})), {}, one, -1, GateRole::Logic);
}

// ----------------------------------------------------------------------------
// Clock network
// ----------------------------------------------------------------------------
// Which flip-flops and SRAMs a pulse on clk reaches, and the clock gate
// enables on the way. Every cell on the way must pass clk in test mode with
// side inputs that test_mode sets or that come from the divider.
void Model::trace_clocks() {
  int nets = (int)netlist.net_names.size();
  std::vector<std::vector<std::pair<int, int>>> pin_loads(nets);
  for (size_t c = 0; c < cells.size(); c++)
    for (size_t p = 0; p < cells[c].pins.size(); p++)
      if (!cells[c].spare && !cells[c].pins[p].output) pin_loads[cells[c].pins[p].net].push_back({(int)c, (int)p});

  // Static values in test mode
  std::vector<int> value(nets, -3);
  std::vector<char> dynamic(nets, 0);
  std::function<int(int)> settle = [&](int n) -> int {
    if (value[n] != -3) return value[n];
    value[n] = -1;
    if (n == test_mode) return value[n] = 1;
    if (n == netlist.constant_zero) return value[n] = 0;
    if (n == netlist.constant_one) return value[n] = 1;
    if (source[n] == Source::Input || source[n] == Source::State) {
      dynamic[n] = 1;
      return value[n] = -1;
    }
    int g = driver[n];
    if (g < 0) return value[n] = -1;
    const Gate &gate = gates[g];
    std::vector<int> in;
    for (int input : gate.inputs) {
      in.push_back(settle(input));
      if (dynamic[input]) dynamic[n] = 1;
    }
    if (gate.role == GateRole::GatedClock || gate.role == GateRole::Enable) dynamic[n] = 1;
    return value[n] = ternary(types[gate.type].function, in);
  };
  for (int n = 0; n < nets; n++) settle(n);
  test_value = value;

  clock_net.assign(nets, 0);
  clock_net[clk] = 1;
  std::vector<int> pending = {clk};
  std::vector<int> flop_clock(flops.size(), -1);
  std::vector<int> macro_clock(macros.size(), -1);
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    for (auto [c, p] : pin_loads[net]) {
      Cell &cell = cells[c];
      CellPin &pin = cell.pins[p];
      pin.clock = true;
      std::string where = cell_name(c) + "/" + pin.name;
      if (cell.macro) {
        if (pin.name != "clk") fail("clock reaches SRAM data pin " + where);
        for (size_t m = 0; m < macros.size(); m++)
          if (macros[m].cell == c) macro_clock[m] = net;
        continue;
      }
      const LibCell &lib = *cell.lib;
      if (lib.kind == CellKind::Flop) {
        if (pin.name != lib.clock_pin) fail("clock reaches flip-flop data pin " + where);
        flop_clock[cell.flop] = net;
        continue;
      }
      if (lib.kind == CellKind::ClockGate && pin.name != lib.clock_pin) fail("clock reaches clock gate enable " + where);
      for (CellPin &other : cell.pins)
        if (other.output && !clock_net[other.net]) {
          clock_net[other.net] = 1;
          other.clock = true;
          pending.push_back(other.net);
        }
    }
  }

  // Pulse condition of each clock sink
  auto enable_of = [&](int net, const std::string &sink) {
    std::vector<int> enables;
    int inversions = 0;
    while (net != clk) {
      int g = driver[net];
      if (g < 0) fail("clock of " + sink + " starts elsewhere than at clk");
      const Gate &gate = gates[g];
      if (gate.role == GateRole::GatedClock) {
        enables.push_back(gate.inputs[1]);
        net = gate.inputs[0];
        continue;
      }
      int clock_input = -1;
      std::vector<int> side;
      for (size_t i = 0; i < gate.inputs.size(); i++) {
        int n = gate.inputs[i];
        if (clock_net[n]) {
          if (clock_input >= 0) fail("cell " + cell_name(gate.cell) + " joins two clocks");
          clock_input = (int)i;
          side.push_back(-1);
        } else {
          if (dynamic[n]) fail("cell " + cell_name(gate.cell) + " gates the clock with a signal that test_mode does not set");
          side.push_back(value[n]);
        }
      }
      side[clock_input] = 0;
      int low = ternary(types[gate.type].function, side);
      side[clock_input] = 1;
      int high = ternary(types[gate.type].function, side);
      if (low == 1 && high == 0) inversions++;
      else if (!(low == 0 && high == 1)) fail("cell " + cell_name(gate.cell) + " does not pass clk in test mode");
      net = gate.inputs[clock_input];
    }
    if (inversions % 2) fail("clock of " + sink + " is inverted; falling-edge capture is not modelled");
    if (enables.empty()) return one;
    if (enables.size() == 1) return enables[0];
    std::vector<std::string> names;
    for (size_t i = 0; i < enables.size(); i++) names.push_back("E" + std::to_string(i));
    std::string text = names[0];
    for (size_t i = 1; i < names.size(); i++) text += " * " + names[i];
    int conjunction = add_net(sink + "/enable", Source::Floating);
    add_gate(add_type(parse_function(text, names)), enables, conjunction, -1, GateRole::Conjunction);
    return conjunction;
  };
  for (size_t f = 0; f < flops.size(); f++) {
    std::string name = cell_name(flops[f].cell);
    if (flop_clock[f] < 0) fail("flip-flop " + name + " has no clock from clk");
    flops[f].enable = enable_of(flop_clock[f], name);
  }
  for (size_t m = 0; m < macros.size(); m++) {
    std::string name = cell_name(macros[m].cell);
    if (macro_clock[m] < 0) fail("SRAM " + name + " has no clock from clk");
    macros[m].clock_enable = enable_of(macro_clock[m], name);
  }

  // Next state of the scan flip-flops
  for (Flop &flop : flops) {
    const LibCell &lib = *cells[flop.cell].lib;
    const Instance &instance = netlist.instances[cells[flop.cell].instance];
    int data = (int)lib.data_inputs.size();
    if (data == 3) {
      for (int se = 0; se < 3 && flop.se < 0; se++)
        for (int si = 0; si < 3 && flop.se < 0; si++) {
          if (si == se) continue;
          int d = 3 - se - si;
          bool mux = true, inverts = false, first = true;
          for (uint32_t m = 0; m < 8; m++) {
            int s = (m >> se) & 1, pick = s ? ((m >> si) & 1) : ((m >> d) & 1);
            int next = lib.next_state.table[m];
            if (first) inverts = next != pick, first = false;
            if ((next != pick) != inverts) mux = false;
          }
          if (mux) flop.se = se, flop.si = si, flop.d = d, flop.si_inverts = inverts;
        }
      if (flop.se < 0) fail(lib.name + ": next state is no scan mux");
      flop.scan = true;
    } else if (data == 1) {
      flop.d = 0;
    } else {
      fail(lib.name + ": flip-flop with " + std::to_string(data) + " data inputs");
    }
    if (!flop.scan) continue;
    std::vector<std::string> names;
    for (int i = 0; i < data; i++) names.push_back("I" + std::to_string(i));
    std::vector<uint8_t> table(size_t(1) << (data + 2));
    for (uint32_t m = 0; m < table.size(); m++) {
      uint32_t inputs = m & ((1u << data) - 1);
      int enable = (m >> data) & 1, state = (m >> (data + 1)) & 1;
      table[m] = enable ? lib.next_state.table[inputs] : state;
    }
    std::vector<int> gate_inputs;
    for (const std::string &pin : lib.data_inputs)
      for (const CellPin &cell_pin : cells[flop.cell].pins)
        if (cell_pin.name == pin) gate_inputs.push_back(cell_pin.net);
    gate_inputs.push_back(flop.enable);
    gate_inputs.push_back(flop.state);
    int next = add_net(instance.name + "/next", Source::Floating);
    flop.next = add_gate(add_type(make_function(data + 2, table)), gate_inputs, next, flop.cell, GateRole::Next);
  }
}

// ----------------------------------------------------------------------------
// SRAM pins as observation points
// ----------------------------------------------------------------------------
// An SRAM acts on a clock edge only with ce_in at 1, and on its write data
// only with we_in at 1 as well. Each input is therefore observed through the
// AND of these conditions, so that a fault seen only at an idle SRAM is not
// taken for testable.
void Model::qualify_macro_pins() {
  Function both = parse_function("A * B", {"A", "B"});
  int type = add_type(both);
  for (const Macro &macro : macros) {
    const Cell &cell = cells[macro.cell];
    std::string name = cell_name(macro.cell);
    auto pin = [&](const std::string &pin_name) {
      for (const CellPin &p : cell.pins)
        if (p.name == pin_name) return p.net;
      fail(name + ": no pin " + pin_name);
    };
    auto observed = [&](const std::string &label, int a, int b) {
      int net = add_net(name + "/observe_" + label, Source::Floating);
      add_gate(type, {a, b}, net, -1, GateRole::Conjunction);
      observe_macro.push_back(net);
      return net;
    };
    int access = observed("access", macro.clock_enable, pin("ce_in"));
    int write  = observed("write", access, pin("we_in"));
    for (const CellPin &p : cell.pins) {
      if (p.output) continue;
      if (p.name.rfind("addr_in", 0) == 0) observed(p.name, access, p.net);
      if (p.name.rfind("wd_in", 0) == 0) observed(p.name, write, p.net);
    }
  }
}

// ----------------------------------------------------------------------------
// Levels
// ----------------------------------------------------------------------------
void Model::levelize() {
  int nets = (int)netlist.net_names.size();
  for (const Gate &gate : gates)
    for (int n : gate.inputs)
      if (source[n] == Source::Floating && driver[n] < 0) fail("net " + netlist.net_names[n] + " has no driver");
  std::vector<int> waiting(gates.size(), 0);
  std::vector<std::vector<int>> readers(nets);
  for (size_t g = 0; g < gates.size(); g++)
    for (int n : gates[g].inputs)
      if (driver[n] >= 0) {
        waiting[g]++;
        readers[n].push_back((int)g);
      }
  std::vector<int> order, ready;
  std::vector<int> level(gates.size(), 0);
  for (size_t g = 0; g < gates.size(); g++)
    if (waiting[g] == 0) ready.push_back((int)g);
  while (!ready.empty()) {
    std::vector<int> next;
    for (int g : ready) {
      order.push_back(g);
      for (int r : readers[gates[g].output]) {
        level[r] = std::max(level[r], level[g] + 1);
        if (--waiting[r] == 0) next.push_back(r);
      }
    }
    ready.swap(next);
  }
  if (order.size() != gates.size()) {
    for (size_t g = 0; g < gates.size(); g++)
      if (waiting[g] > 0 && gates[g].cell >= 0) fail("combinational loop through " + cell_name(gates[g].cell));
    fail("combinational loop");
  }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return level[a] < level[b]; });
  std::vector<int> position(gates.size());
  std::vector<Gate> sorted;
  for (size_t i = 0; i < order.size(); i++) {
    position[order[i]] = (int)i;
    sorted.push_back(gates[order[i]]);
    sorted.back().level = level[order[i]];
  }
  gates.swap(sorted);
  for (int &d : driver)
    if (d >= 0) d = position[d];
  for (Flop &flop : flops) {
    if (flop.next >= 0) flop.next = position[flop.next];
    flop.output_gate = position[flop.output_gate];
  }
  loads.assign(nets, {});
  for (size_t g = 0; g < gates.size(); g++)
    for (size_t i = 0; i < gates[g].inputs.size(); i++) loads[gates[g].inputs[i]].push_back({(int)g, (int)i});

  // Pin uses. A fault on one input pin reaches only the gate inputs of that
  // pin, never another pin of the cell on the same net.
  for (Cell &cell : cells)
    for (CellPin &pin : cell.pins) pin.uses.clear();
  for (size_t g = 0; g < gates.size(); g++) {
    const Gate &gate = gates[g];
    if (gate.cell < 0 || gate.role == GateRole::Conjunction) continue;
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      int p = input_pin(gate, (int)i);
      if (p >= 0) cells[gate.cell].pins[p].uses.push_back({(int)g, (int)i});
    }
  }
}

// Cell pin of one gate input, -1 for a net inside the cell model.
int Model::input_pin(const Gate &gate, int input) const {
  const Cell &cell = cells[gate.cell];
  auto named = [&](const std::string &name) {
    for (size_t p = 0; p < cell.pins.size(); p++)
      if (!cell.pins[p].output && cell.pins[p].name == name) return (int)p;
    fail(cell_name(gate.cell) + ": no input pin " + name);
  };
  if (!cell.lib) return input;
  const LibCell &lib = *cell.lib;
  switch (gate.role) {
    case GateRole::Logic:
      return input;
    case GateRole::Next:
      return input < (int)lib.data_inputs.size() ? named(lib.data_inputs[input]) : -1;
    case GateRole::Enable:
      return named(input == 0 ? lib.enable_pin : lib.test_pin);
    case GateRole::GatedClock:
      return input == 0 ? named(lib.clock_pin) : -1;
    default:
      return -1;
  }
}

// ----------------------------------------------------------------------------
// Scan chains
// ----------------------------------------------------------------------------
void Model::trace_chains() {
  std::map<int, int> scan_out_of_net;
  for (const Port &port : netlist.ports) {
    std::smatch match;
    static const std::regex in("scan_in\\[(\\d+)\\]"), out("scan_out\\[(\\d+)\\]");
    if (std::regex_match(port.name, match, in)) {
      int index = std::stoi(match[1]);
      if ((int)chains.size() <= index) chains.resize(index + 1);
      chains[index].index   = index;
      chains[index].scan_in = port.net;
    }
    if (std::regex_match(port.name, match, out)) scan_out_of_net[port.net] = std::stoi(match[1]);
  }
  if (chains.empty()) fail("netlist has no scan_in bus");
  std::map<int, int> flop_of_next;
  for (size_t f = 0; f < flops.size(); f++)
    if (flops[f].next >= 0) flop_of_next[flops[f].next] = (int)f;

  // Values that hold all through the shift: test_mode and scan_en at 1, tie
  // cells and constants. Every other input and state is unknown.
  std::vector<int> held(netlist.net_names.size(), -1);
  held[test_mode] = 1;
  held[scan_en]   = 1;
  if (netlist.constant_zero >= 0) held[netlist.constant_zero] = 0;
  if (netlist.constant_one >= 0) held[netlist.constant_one] = 1;
  for (const Gate &gate : gates) {
    if (gate.role != GateRole::Logic) continue;
    std::vector<int> values;
    for (int input : gate.inputs) values.push_back(held[input]);
    held[gate.output] = ternary(types[gate.type].function, values);
  }

  // Output of a gate as a function of one of its nets, the other inputs
  // held: 0 buffers, 1 inverts, -1 does not pass.
  auto passes = [&](const Gate &gate, int net) {
    std::vector<int> values;
    for (int input : gate.inputs) values.push_back(input == net ? 0 : held[input]);
    int low = ternary(types[gate.type].function, values);
    for (size_t i = 0; i < gate.inputs.size(); i++)
      if (gate.inputs[i] == net) values[i] = 1;
    int high = ternary(types[gate.type].function, values);
    return low >= 0 && high >= 0 && low != high ? low : -1;
  };

  std::vector<char> on_chain(flops.size(), 0);
  for (Chain &chain : chains) {
    chain.scan_out = -1;
    for (auto [net, index] : scan_out_of_net)
      if (index == chain.index) chain.scan_out = net;
    if (chain.scan_out < 0) fail("chain " + std::to_string(chain.index) + " has no scan_out");
    int net = chain.scan_in;
    int parity = 0;
    int captured_parity = 0;
    for (;;) {
      // Gates that pass the net, to the next scan input or scan_out
      struct Reach {
        int kind, target, inversions;
        std::vector<int> path;
      };
      std::vector<Reach> found;
      std::vector<std::tuple<int, int, std::vector<int>>> pending = {{net, 0, {}}};
      std::set<int> seen;
      while (!pending.empty()) {
        auto [n, inversions, path] = pending.back();
        pending.pop_back();
        if (!seen.insert(n).second) continue;
        auto port = scan_out_of_net.find(n);
        if (port != scan_out_of_net.end()) found.push_back({1, port->second, inversions, path});
        for (const PinUse &use : loads[n]) {
          const Gate &gate = gates[use.gate];
          if (gate.role == GateRole::Next && use.input == flops[flop_of_next[use.gate]].si) {
            found.push_back({0, flop_of_next[use.gate], inversions, path});
          } else if (gate.role == GateRole::Logic) {
            int inverts = passes(gate, n);
            if (inverts < 0) continue;
            std::vector<int> longer = path;
            longer.push_back(use.gate);
            pending.push_back({gate.output, inversions + inverts, longer});
          }
        }
      }
      std::string where = chain.flops.empty() ? std::string("scan_in")
                                              : "flip-flop " + cell_name(flops[chain.flops.back()].cell);
      if (found.size() != 1)
        fail("chain " + std::to_string(chain.index) + " is broken: " + where + " reaches " +
             std::to_string(found.size()) + " scan inputs or outputs");
      const Reach &reach = found[0];
      for (int g : reach.path) {
        chain.path_gates.push_back(g);
        held_gates += gates[g].inputs.size() > 1;
      }
      parity += reach.inversions;
      if (reach.kind == 1) {
        if (reach.target != chain.index)
          fail("chain " + std::to_string(chain.index) + " ends at scan_out[" + std::to_string(reach.target) + "]");
        chain.out_inverted = ((parity - captured_parity) % 2) != 0;
        break;
      }
      Flop &flop = flops[reach.target];
      if (on_chain[reach.target]) fail("chain " + std::to_string(chain.index) + " reaches " + cell_name(flop.cell) + " twice");
      on_chain[reach.target] = 1;
      // Captured value is the complement of QN.
      parity += flop.si_inverts;
      parity += !flop.qn_inverts;
      flop.chain    = chain.index;
      flop.position = (int)chain.flops.size();
      flop.inverted = (parity % 2) != 0;
      captured_parity = parity;
      chain.flops.push_back(reach.target);
      // On to the output: captured value = !QN.
      parity += 1;
      net = gates[flop.output_gate].output;
    }
  }
  for (size_t f = 0; f < flops.size(); f++)
    if (flops[f].scan && !on_chain[f]) fail("scan flip-flop " + cell_name(flops[f].cell) + " is on no chain");
  for (const Chain &chain : chains) {
    if (chain.flops.empty()) fail("chain " + std::to_string(chain.index) + " holds no flip-flop");
    shift = std::max(shift, (int)chain.flops.size());
  }
}

// ----------------------------------------------------------------------------
// Spare cells
// ----------------------------------------------------------------------------
// A spare drives nothing but other spares, takes no clock and has every
// input driven. One that logic reads is in use, and its faults would be
// misclassified as unused, so the run stops.
void Model::check_spares() {
  int nets = (int)netlist.net_names.size();
  std::vector<char> logic_load(nets, 0), spare_driven(nets, 0);
  for (const Cell &cell : cells)
    if (!cell.spare)
      for (const CellPin &pin : cell.pins)
        if (!pin.output) logic_load[pin.net] = 1;
  for (const Port &port : netlist.ports)
    if (!port.input) logic_load[port.net] = 1;

  for (const Cell &cell : cells) {
    if (!cell.spare) continue;
    std::string name = netlist.instances[cell.instance].name;
    for (const CellPin &pin : cell.pins) {
      if (!pin.output || pin.net < 0) continue;
      const std::string &net = netlist.net_names[pin.net];
      if (logic_load[pin.net]) fail("spare cell " + name + " drives " + net + ", which logic or a port reads");
      if (driver[pin.net] >= 0 || source[pin.net] != Source::Floating || spare_driven[pin.net])
        fail("net " + net + " of spare cell " + name + " has a second driver");
      spare_driven[pin.net] = 1;
    }
  }
  for (const Cell &cell : cells) {
    if (!cell.spare) continue;
    std::string name = netlist.instances[cell.instance].name;
    for (const CellPin &pin : cell.pins) {
      if (pin.output) continue;
      if (clock_net[pin.net]) fail("spare cell " + name + " takes the clock on " + pin.name);
      bool driven = driver[pin.net] >= 0 || source[pin.net] != Source::Floating || spare_driven[pin.net];
      if (!driven) fail("input " + pin.name + " of spare cell " + name + " has no driver");
    }
  }
}

// ----------------------------------------------------------------------------
// Build
// ----------------------------------------------------------------------------
void Model::build(const std::string &netlist_path, const std::string &top, const std::vector<std::string> &liberty,
                  const EditTable *edits) {
  for (const std::string &path : liberty) library.read(path);
  netlist.read(netlist_path, top);
  std::vector<char> in_use(netlist.instances.size(), 0);
  if (edits) {
    edit_table = true;
    in_use = spares_in_use(*edits, netlist, library);
  }
  make_cells(in_use);

  for (const Port &port : netlist.ports) {
    if (port.name == "clk") clk = port.net;
    if (port.name == "test_mode") test_mode = port.net;
    if (port.name == "scan_en") scan_en = port.net;
  }
  if (clk < 0 || test_mode < 0 || scan_en < 0) fail("netlist lacks clk, test_mode or scan_en");

  trace_clocks();
  check_spares();
  qualify_macro_pins();
  levelize();
  trace_chains();

  for (const Port &port : netlist.ports) {
    bool scan_in = port.name.rfind("scan_in[", 0) == 0, scan_out = port.name.rfind("scan_out[", 0) == 0;
    if (port.input) {
      if (port.net == clk) continue;
      if (scan_in) {
        scan_ins.push_back(port.net);
        continue;
      }
      inputs.push_back(port.net);
      input_names.push_back(port.name);
      char shift_value = 0;
      if (port.name == "test_mode" || port.name == "scan_en" || port.name == "rst_n" || port.name == "s_axi_aresetn")
        shift_value = 1;
      shift_values.push_back(shift_value);
      char fixed = -1;
      if (port.net == test_mode) fixed = 1;
      if (port.net == scan_en) fixed = 0;
      capture_fixed.push_back(fixed);
      if (fixed < 0) capture_inputs.push_back((int)inputs.size() - 1);
    } else if (!scan_out) {
      if (driver[port.net] < 0 && source[port.net] != Source::Input && source[port.net] != Source::Unknown)
        fail("output " + port.name + " has no driver");
      outputs.push_back(port.net);
      output_names.push_back(port.name);
    }
  }
  std::sort(observe_macro.begin(), observe_macro.end());
  observe_macro.erase(std::unique(observe_macro.begin(), observe_macro.end()), observe_macro.end());
  int nets = (int)netlist.net_names.size();
  test_value.resize(nets, -1);
  net_input.assign(nets, -1);
  net_flop.assign(nets, -1);
  net_output.assign(nets, 0);
  net_macro.assign(nets, 0);
  for (size_t i = 0; i < inputs.size(); i++) net_input[inputs[i]] = (int)i;
  for (size_t f = 0; f < flops.size(); f++) net_flop[flops[f].state] = (int)f;
  for (int n : outputs) net_output[n] = 1;
  for (int n : observe_macro) net_macro[n] = 1;
  unknown_sources = macro_sources;
  unknown_sources.insert(unknown_sources.end(), off_chain_sources.begin(), off_chain_sources.end());
}
