// ============================================================================
// edits.cpp
// Reader and netlist check of the edit table
// ============================================================================
#include "edits.h"

#include "model.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <map>
#include <regex>
#include <set>
#include <sstream>
#include <stdexcept>

[[noreturn]] static void fail(const std::string &message) { throw std::runtime_error(message); }

static std::string plain(const std::string &name) { return !name.empty() && name[0] == '\\' ? name.substr(1) : name; }

static std::vector<std::string> split(const std::string &text, char separator) {
  std::vector<std::string> parts;
  std::string part;
  std::istringstream stream(text);
  while (std::getline(stream, part, separator)) parts.push_back(part);
  if (!text.empty() && text.back() == separator) parts.push_back("");
  return parts;
}

// ----------------------------------------------------------------------------
// Table
// ----------------------------------------------------------------------------
void EditTable::read(const std::string &table_path) {
  path = table_path;
  std::ifstream file(path);
  if (!file) fail("cannot read the edit table " + path);
  std::string text;
  std::set<std::string> listed;
  for (int number = 1; std::getline(file, text); number++) {
    std::istringstream words(text);
    std::vector<std::string> columns;
    for (std::string word; words >> word;) columns.push_back(word);
    if (columns.empty() || columns[0][0] == '#') continue;
    std::string where = "edit table " + path + " line " + std::to_string(number) + ": ";
    if (columns.size() != 5) fail(where + "not 'spare function inputs output replaces' but " +
                                  std::to_string(columns.size()) + " columns");

    auto assignment = [&](const std::string &item, const char *column, const char *form = "PIN=NET") {
      size_t equal = item.find('=');
      if (equal == std::string::npos || equal == 0 || equal + 1 == item.size() ||
          item.find('=', equal + 1) != std::string::npos)
        fail(where + column + " item '" + item + "' is not " + form);
      return std::make_pair(item.substr(0, equal), plain(item.substr(equal + 1)));
    };

    Edit edit;
    edit.line     = number;
    edit.spare    = plain(columns[0]);
    edit.function = columns[1];
    if (!listed.insert(edit.spare).second) fail(where + "spare " + edit.spare + " is listed twice");
    std::set<std::string> pins;
    for (const std::string &item : split(columns[2], ',')) {
      edit.inputs.push_back(assignment(item, "input"));
      if (!pins.insert(edit.inputs.back().first).second) fail(where + "input pin " + item + " is given twice");
    }
    if (columns[3].find(',') != std::string::npos) fail(where + "more than one output in '" + columns[3] + "'");
    edit.output = assignment(columns[3], "output");
    if (columns[4] != "-")
      for (const std::string &item : split(columns[4], ',')) {
        std::pair<std::string, std::string> moved = assignment(item, "replaced", "INSTANCE/PIN=NET");
        size_t slash = moved.first.rfind('/');
        if (slash == std::string::npos || slash == 0 || slash + 1 == moved.first.size())
          fail(where + "replaced item '" + item + "' is not INSTANCE/PIN=NET");
        edit.replaces.push_back({plain(moved.first.substr(0, slash)), moved.first.substr(slash + 1), moved.second});
      }
    edits.push_back(edit);
  }
}

// ----------------------------------------------------------------------------
// Functions by name
// ----------------------------------------------------------------------------
// tie_low and tie_high of no input, buffer and inverter of one, and, or,
// nand, nor, xor and xnor of 2 to 6.
static bool named_function(const std::string &name, int inputs, std::vector<uint8_t> &table) {
  static const std::regex family("(and|or|nand|nor|xor|xnor)([2-6])");
  std::smatch match;
  std::string kind;
  int width;
  if (name == "tie_low" || name == "tie_high") {
    kind  = name;
    width = 0;
  } else if (name == "buffer" || name == "inverter") {
    kind  = name;
    width = 1;
  } else if (std::regex_match(name, match, family)) {
    kind  = match[1];
    width = std::stoi(match[2]);
  } else {
    return false;
  }
  if (width != inputs) return false;
  table.assign(size_t(1) << inputs, 0);
  for (uint32_t m = 0; m < table.size(); m++) {
    int ones = __builtin_popcount(m);
    int value = kind == "tie_high";
    if (kind == "buffer") value = m & 1;
    if (kind == "inverter") value = !(m & 1);
    if (kind == "and" || kind == "nand") value = ones == inputs;
    if (kind == "or" || kind == "nor") value = ones > 0;
    if (kind == "xor" || kind == "xnor") value = ones & 1;
    if (kind == "nand" || kind == "nor" || kind == "xnor") value = !value;
    table[m] = (uint8_t)value;
  }
  return true;
}

// Family of a library cell without drive and flavour, lower case: ao22 for
// AO22x1_ASAP7_75t_L.
static std::string family(const std::string &cell) {
  static const std::regex suffix("x(p)?[0-9]+[a-z]*(_ASAP7_75t_[A-Z]+)?$");
  std::string name = std::regex_replace(cell, suffix, "");
  for (char &c : name) c = (char)std::tolower((unsigned char)c);
  return name;
}

static bool known_function(const std::string &name, const LibCell &lib) {
  std::vector<uint8_t> table;
  if (name == family(lib.name)) return true;
  for (int inputs = 0; inputs <= 6; inputs++)
    if (named_function(name, inputs, table)) return true;
  return false;
}

// ----------------------------------------------------------------------------
// Rows against the netlist
// ----------------------------------------------------------------------------
std::vector<char> spares_in_use(const EditTable &table, const Netlist &netlist, const Library &library) {
  const size_t count = netlist.instances.size();
  std::vector<char> in_use(count, 0);
  std::map<std::string, int> instance_of;
  for (size_t i = 0; i < count; i++) instance_of[netlist.instances[i].name] = (int)i;

  // Pin directions, net loads and drivers
  auto lib_of = [&](int instance) -> const LibCell * {
    auto found = library.cells.find(netlist.instances[instance].type);
    return found == library.cells.end() ? nullptr : &found->second;
  };
  auto is_output = [&](int instance, const std::string &pin) {
    const Instance &cell = netlist.instances[instance];
    if (cell.type == "assign") return pin == "Y";
    const LibCell *lib = lib_of(instance);
    if (!lib) return pin == "rd_out";
    return lib->output_index(pin) >= 0;
  };
  const int port = -1;
  std::vector<std::vector<std::pair<int, std::string>>> loads(netlist.net_names.size()), drivers(loads.size());
  for (size_t i = 0; i < count; i++)
    for (const auto &pin : netlist.instances[i].pins)
      for (int net : pin.second) (is_output((int)i, pin.first) ? drivers : loads)[net].push_back({(int)i, pin.first});
  for (const Port &p : netlist.ports) (p.input ? drivers : loads)[p.net].push_back({port, p.name});
  auto pin_net = [&](int instance, const std::string &pin) -> int {
    for (const auto &entry : netlist.instances[instance].pins)
      if (entry.first == pin) return entry.second.size() == 1 ? entry.second[0] : -2;
    return -1;
  };
  auto net_name = [&](int net) { return net >= 0 ? netlist.net_names[net] : std::string("no net"); };
  auto pin_name = [&](const std::pair<int, std::string> &use) {
    return use.first == port ? "port " + use.second : netlist.instances[use.first].name + "/" + use.second;
  };

  // Listed spares first, so that a row may read another row's output
  std::map<int, const Edit *> row_of;
  for (const Edit &edit : table.edits) {
    std::string where = "edit table " + table.path + " line " + std::to_string(edit.line) + ": ";
    auto found = instance_of.find(edit.spare);
    if (found == instance_of.end()) fail(where + "the netlist holds no instance " + edit.spare);
    if (!spare_name(edit.spare)) fail(where + edit.spare + " is no spare cell");
    const LibCell *lib = lib_of(found->second);
    if (!lib) fail(where + "spare " + edit.spare + " of type " + netlist.instances[found->second].type +
                   " has no Liberty cell");
    if (lib->kind != CellKind::Combinational || lib->inputs.empty())
      fail(where + "spare " + edit.spare + " (" + lib->name + ") is no gate; only spare gates are modelled in use");
    if (!known_function(edit.function, *lib))
      fail(where + "function " + edit.function + " is neither " + family(lib->name) + " nor a gate of its untied inputs");
    in_use[found->second] = 1;
    row_of[found->second] = &edit;
  }

  for (const auto &[instance, edit_pointer] : row_of) {
    const Edit &edit = *edit_pointer;
    const LibCell &lib = *lib_of(instance);
    std::string where = "spare cell " + edit.spare + " (edit table line " + std::to_string(edit.line) + "): ";

    // Inputs
    std::map<std::string, std::string> given(edit.inputs.begin(), edit.inputs.end());
    for (const auto &entry : given)
      if (lib.input_index(entry.first) < 0) fail(where + entry.first + " is no input pin of " + lib.name);
    std::vector<int> input_nets;
    std::vector<int> tie_value;
    std::vector<int> distinct;
    for (const std::string &pin : lib.inputs) {
      auto listed = given.find(pin);
      if (listed == given.end()) fail(where + "input " + pin + " is missing from the table");
      int net = pin_net(instance, pin);
      if (net < 0 || netlist.net_names[net] != listed->second)
        fail(where + "input " + pin + " is on " + net_name(net) + " in the netlist, on " + listed->second +
             " in the table");
      input_nets.push_back(net);

      // A tied input stays on the spare tie net that holds it.
      int value = -1;
      for (const auto &driver : drivers[net]) {
        if (driver.first == port || !spare_name(netlist.instances[driver.first].name) || row_of.count(driver.first))
          continue;
        const LibCell *tie = lib_of(driver.first);
        if (tie && tie->kind == CellKind::Combinational && tie->inputs.empty()) {
          value = tie->functions[tie->output_index(driver.second)].table[0];
          in_use[driver.first] = 2;
        }
      }
      tie_value.push_back(value);
      if (value < 0 && std::find(distinct.begin(), distinct.end(), net) == distinct.end()) distinct.push_back(net);
    }

    // Output and the pins that it takes over
    int output_pin = lib.output_index(edit.output.first);
    if (output_pin < 0) fail(where + edit.output.first + " is no output pin of " + lib.name);
    for (const std::string &pin : lib.outputs) {
      int net = pin_net(instance, pin);
      if (pin != edit.output.first) {
        if (net >= 0) fail(where + "output " + pin + " drives " + net_name(net) + ", which the table does not list");
        continue;
      }
      if (net < 0 || netlist.net_names[net] != edit.output.second)
        fail(where + "output " + pin + " is on " + net_name(net) + " in the netlist, on " + edit.output.second +
             " in the table");
    }
    int output = pin_net(instance, edit.output.first);
    if (drivers[output].size() != 1) fail(where + "output net " + edit.output.second + " has a second driver");
    std::set<std::pair<int, std::string>> expected;
    for (const Takeover &moved : edit.replaces) {
      auto found = instance_of.find(moved.instance);
      if (found == instance_of.end()) fail(where + "the netlist holds no instance " + moved.instance);
      if (is_output(found->second, moved.pin) || pin_net(found->second, moved.pin) == -1)
        fail(where + moved.pin + " is no connected input pin of " + moved.instance);
      int net = pin_net(found->second, moved.pin);
      if (net != output)
        fail(where + moved.instance + "/" + moved.pin + " is on " + net_name(net) + ", not on the output net " +
             edit.output.second);
      int old_net = netlist.find_net(moved.old_net);
      if (old_net < 0) fail(where + "the replaced net " + moved.old_net + " is not in the netlist");
      if (old_net == output) fail(where + "replaced net and output net are both " + moved.old_net);
      expected.insert({found->second, moved.pin});
    }
    for (const auto &[other, row] : row_of)
      for (const auto &entry : row->inputs)
        if (entry.second == edit.output.second) expected.insert({other, entry.first});
    for (const auto &load : loads[output])
      if (!expected.count(load))
        fail(where + "output net " + edit.output.second + " feeds " + pin_name(load) + ", which the table does not list");
    for (const auto &pin : expected)
      if (std::find(loads[output].begin(), loads[output].end(), pin) == loads[output].end())
        fail(where + "output net " + edit.output.second + " does not feed " + pin_name(pin));

    // Function over the distinct untied input nets, in pin order. A row
    // that names the cell's own family takes its function as it stands.
    if (edit.function == family(lib.name)) continue;
    std::vector<uint8_t> wanted, realized(size_t(1) << distinct.size());
    if (!named_function(edit.function, (int)distinct.size(), wanted))
      fail(where + "the table gives " + edit.function + ", the cell realizes a function of " +
           std::to_string(distinct.size()) + " untied inputs");
    for (uint32_t m = 0; m < realized.size(); m++) {
      uint32_t minterm = 0;
      for (size_t i = 0; i < input_nets.size(); i++) {
        int value = tie_value[i];
        if (value < 0) value = (m >> (std::find(distinct.begin(), distinct.end(), input_nets[i]) - distinct.begin())) & 1;
        if (value) minterm |= 1u << i;
      }
      realized[m] = lib.functions[output_pin].table[minterm];
    }
    if (realized != wanted) fail(where + "the cell with its connections is not the " + edit.function + " of the table");
  }

  // A tie cell in use holds spare inputs only.
  for (size_t i = 0; i < count; i++) {
    if (in_use[i] != 2) continue;
    for (const auto &pin : netlist.instances[i].pins)
      for (int net : pin.second) {
        if (!is_output((int)i, pin.first)) continue;
        for (const auto &load : loads[net])
          if (load.first == port || !spare_name(netlist.instances[load.first].name))
            fail("tie net " + net_name(net) + " of spare cell " + netlist.instances[i].name + " feeds " +
                 pin_name(load) + ", which the edit table does not list");
      }
  }
  return in_use;
}
