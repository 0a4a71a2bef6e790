// ============================================================================
// liberty.cpp
// Liberty reader, function parser and prime cubes
// ============================================================================
#include "liberty.h"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>

[[noreturn]] static void fail(const std::string &message) { throw std::runtime_error(message); }

// ----------------------------------------------------------------------------
// Function parser
// ----------------------------------------------------------------------------
namespace {

struct Expression {
  const std::string               &text;
  const std::vector<std::string>  &names;
  size_t                           at = 0;
  uint32_t                         minterm = 0;

  void skip() {
    while (at < text.size() && std::isspace((unsigned char)text[at])) at++;
  }
  bool starts_term() {
    skip();
    if (at >= text.size()) return false;
    char c = text[at];
    return c == '(' || c == '!' || std::isalnum((unsigned char)c) || c == '_';
  }
  bool parse_or() {
    bool value = parse_xor();
    for (;;) {
      skip();
      if (at < text.size() && (text[at] == '+' || text[at] == '|')) {
        at++;
        value = parse_xor() | value;
      } else {
        return value;
      }
    }
  }
  bool parse_xor() {
    bool value = parse_and();
    for (;;) {
      skip();
      if (at < text.size() && text[at] == '^') {
        at++;
        value = parse_and() ^ value;
      } else {
        return value;
      }
    }
  }
  bool parse_and() {
    bool value = parse_unary();
    for (;;) {
      skip();
      if (at < text.size() && (text[at] == '*' || text[at] == '&')) {
        at++;
        value = parse_unary() & value;
      } else if (starts_term()) {
        value = parse_unary() & value;
      } else {
        return value;
      }
    }
  }
  bool parse_unary() {
    skip();
    if (at < text.size() && text[at] == '!') {
      at++;
      return !parse_unary();
    }
    bool value = parse_primary();
    skip();
    while (at < text.size() && text[at] == '\'') {
      at++;
      value = !value;
      skip();
    }
    return value;
  }
  bool parse_primary() {
    skip();
    if (at >= text.size()) fail("function '" + text + "' ends early");
    if (text[at] == '(') {
      at++;
      bool value = parse_or();
      skip();
      if (at >= text.size() || text[at] != ')') fail("function '" + text + "' lacks ')'");
      at++;
      return value;
    }
    size_t start = at;
    while (at < text.size() && (std::isalnum((unsigned char)text[at]) || text[at] == '_')) at++;
    std::string word = text.substr(start, at - start);
    if (word == "0") return false;
    if (word == "1") return true;
    for (size_t i = 0; i < names.size(); i++)
      if (names[i] == word) return (minterm >> i) & 1;
    fail("function '" + text + "' names '" + word + "', which is no input of the cell");
    return false;
  }
};

}  // namespace

Function parse_function(const std::string &text, const std::vector<std::string> &names) {
  if (names.size() > 12) fail("function '" + text + "' has more than 12 inputs");
  std::vector<uint8_t> table(size_t(1) << names.size());
  for (uint32_t m = 0; m < table.size(); m++) {
    Expression parser{text, names};
    parser.minterm = m;
    table[m] = parser.parse_or();
    parser.skip();
    if (parser.at != text.size()) fail("function '" + text + "' has trailing text");
  }
  return make_function((int)names.size(), table);
}

// ----------------------------------------------------------------------------
// Prime cubes
// ----------------------------------------------------------------------------
// Every cube of the 3^n is tried. The union of the primes evaluates a cell
// exactly in three-valued logic, which a sum of products in the Liberty text
// does not (a mux with an unknown select and equal data).
std::vector<Cube> prime_cubes(int inputs, const std::vector<uint8_t> &table, uint8_t polarity) {
  std::vector<Cube> implicants;
  uint32_t full = (inputs == 0) ? 0 : ((1u << inputs) - 1);
  for (uint32_t care = 0; care <= full; care++) {
    for (uint32_t value = care;; value = (value - 1) & care) {
      bool inside = true;
      uint32_t free = full & ~care;
      for (uint32_t sub = free;; sub = (sub - 1) & free) {
        if (table[value | sub] != polarity) {
          inside = false;
          break;
        }
        if (sub == 0) break;
      }
      if (inside) implicants.push_back({care, value});
      if (value == 0) break;
    }
  }
  std::vector<Cube> primes;
  for (const Cube &cube : implicants) {
    bool prime = true;
    for (const Cube &other : implicants) {
      bool larger = (other.care & ~cube.care) == 0 && other.care != cube.care &&
                    (cube.value & other.care) == other.value;
      if (larger) {
        prime = false;
        break;
      }
    }
    if (prime) primes.push_back(cube);
  }
  return primes;
}

Function make_function(int inputs, const std::vector<uint8_t> &table) {
  Function function;
  function.inputs = inputs;
  function.table  = table;
  function.one    = prime_cubes(inputs, table, 1);
  function.zero   = prime_cubes(inputs, table, 0);
  return function;
}

int LibCell::input_index(const std::string &pin) const {
  for (size_t i = 0; i < inputs.size(); i++)
    if (inputs[i] == pin) return (int)i;
  return -1;
}

int LibCell::output_index(const std::string &pin) const {
  for (size_t i = 0; i < outputs.size(); i++)
    if (outputs[i] == pin) return (int)i;
  return -1;
}

// ----------------------------------------------------------------------------
// Liberty text
// ----------------------------------------------------------------------------
namespace {

std::string trim(const std::string &value) {
  size_t a = value.find_first_not_of(" \t\r\n");
  size_t b = value.find_last_not_of(" \t\r\n");
  return a == std::string::npos ? "" : value.substr(a, b - a + 1);
}

struct Group {
  std::string                         type;
  std::vector<std::string>            arguments;
  std::map<std::string, std::string>  attributes;
  std::vector<Group>                  children;
};

struct Reader {
  std::string  text;
  size_t       at = 0;
  std::string  path;

  void skip() {
    for (;;) {
      while (at < text.size() && (std::isspace((unsigned char)text[at]) || text[at] == '\\')) at++;
      if (at + 1 < text.size() && text[at] == '/' && text[at + 1] == '*') {
        size_t end = text.find("*/", at + 2);
        at = (end == std::string::npos) ? text.size() : end + 2;
        continue;
      }
      return;
    }
  }
  std::string token() {
    skip();
    if (at >= text.size()) return "";
    char c = text[at];
    if (c == '"') {
      size_t end = text.find('"', at + 1);
      if (end == std::string::npos) fail(path + ": open string");
      std::string value = text.substr(at, end - at + 1);
      at = end + 1;
      return value;
    }
    if (std::strchr("(){}:;,", c)) {
      at++;
      return std::string(1, c);
    }
    size_t start = at;
    while (at < text.size() && !std::isspace((unsigned char)text[at]) && !std::strchr("(){}:;,\"", text[at])) at++;
    return text.substr(start, at - start);
  }
  std::string peek() {
    size_t saved = at;
    std::string value = token();
    at = saved;
    return value;
  }
  static std::string unquote(const std::string &value) {
    if (value.size() >= 2 && value.front() == '"') return value.substr(1, value.size() - 2);
    return value;
  }
  void skip_group() {
    int depth = 1;
    while (depth > 0 && at < text.size()) {
      char c = text[at];
      if (c == '"') {
        size_t end = text.find('"', at + 1);
        at = (end == std::string::npos) ? text.size() : end + 1;
        continue;
      }
      if (c == '{') depth++;
      if (c == '}') depth--;
      at++;
    }
  }
  // One statement: attribute, complex attribute or group.
  bool statement(Group &parent, bool keep) {
    std::string name = token();
    if (name.empty()) return false;
    if (name == "}") return false;
    std::string next = token();
    if (next == ":") {
      // The value ends at ';' or at the end of its line; some cells of the
      // kit leave out the semicolon.
      while (at < text.size() && (text[at] == ' ' || text[at] == '\t')) at++;
      std::string value;
      if (at < text.size() && text[at] == '"') {
        size_t end = text.find('"', at + 1);
        if (end == std::string::npos) fail(path + ": open string");
        value = text.substr(at + 1, end - at - 1);
        at = end + 1;
      }
      while (at < text.size() && text[at] != ';' && text[at] != '\n' && text[at] != '}') value += text[at++];
      if (at < text.size() && text[at] == ';') at++;
      if (keep) parent.attributes[name] = trim(value);
      return true;
    }
    if (next != "(") fail(path + ": unexpected '" + next + "' after " + name);
    std::vector<std::string> arguments;
    for (std::string part = token(); part != ")"; part = token()) {
      if (part.empty()) fail(path + ": open argument list");
      if (part != ",") arguments.push_back(unquote(part));
    }
    std::string after = peek();
    if (after == "{") {
      token();
      static const char *wanted[] = {"library", "cell", "pin", "ff", "statetable", "latch", "bus"};
      bool useful = keep && std::find_if(std::begin(wanted), std::end(wanted),
                                         [&](const char *w) { return name == w; }) != std::end(wanted);
      if (!useful) {
        skip_group();
        return true;
      }
      Group group;
      group.type      = name;
      group.arguments = arguments;
      while (statement(group, true)) {
      }
      parent.children.push_back(std::move(group));
      return true;
    }
    if (after == ";") token();
    return true;
  }
};

std::string read_file(const std::string &path) {
  gzFile file = gzopen(path.c_str(), "rb");
  if (!file) fail("cannot open " + path);
  std::string text;
  char buffer[1 << 16];
  for (;;) {
    int count = gzread(file, buffer, sizeof buffer);
    if (count < 0) fail("cannot read " + path);
    if (count == 0) break;
    text.append(buffer, count);
  }
  gzclose(file);
  return text;
}


// ICG statetable rows, "CLK ENA SE : IQ : IQ+", into the latch function
// for CLK low. CLK high must hold (N).
Function latch_function(const Group &table, const std::string &clock, const std::vector<std::string> &data,
                        const std::string &cell) {
  if (table.arguments.size() != 2) fail(cell + ": statetable without two name lists");
  std::vector<std::string> columns;
  {
    std::string list = table.arguments[0];
    size_t at = 0;
    while (at < list.size()) {
      size_t end = list.find(' ', at);
      if (end == std::string::npos) end = list.size();
      if (end > at) columns.push_back(list.substr(at, end - at));
      at = end + 1;
    }
  }
  auto found = table.attributes.find("table");
  if (found == table.attributes.end()) fail(cell + ": statetable without table");
  std::string body = found->second;
  for (char &c : body)
    if (c == '\\' || c == '\n' || c == '\r' || c == '\t') c = ' ';
  std::vector<int> filled(size_t(1) << data.size(), -1);
  size_t at = 0;
  while (at < body.size()) {
    size_t end = body.find(',', at);
    if (end == std::string::npos) end = body.size();
    std::string row = body.substr(at, end - at);
    at = end + 1;
    std::vector<std::string> fields;
    size_t start = 0;
    while (start <= row.size()) {
      size_t colon = row.find(':', start);
      if (colon == std::string::npos) colon = row.size();
      fields.push_back(trim(row.substr(start, colon - start)));
      start = colon + 1;
    }
    if (fields.size() != 3) fail(cell + ": statetable row '" + row + "'");
    std::vector<std::string> levels;
    for (size_t i = 0; i < fields[0].size(); i++)
      if (!std::isspace((unsigned char)fields[0][i])) levels.push_back(std::string(1, fields[0][i]));
    if (levels.size() != columns.size()) fail(cell + ": statetable row '" + row + "'");
    int clock_level = -1;
    std::vector<int> data_level(data.size(), -1);
    for (size_t c = 0; c < columns.size(); c++) {
      int level = levels[c] == "H" ? 1 : levels[c] == "L" ? 0 : -1;
      if (columns[c] == clock) {
        clock_level = level;
        continue;
      }
      auto where = std::find(data.begin(), data.end(), columns[c]);
      if (where == data.end()) fail(cell + ": statetable column " + columns[c]);
      data_level[where - data.begin()] = level;
    }
    std::string result = fields[2];
    if (clock_level == 1) {
      if (result != "N") fail(cell + ": latch not holding while the clock is high");
      continue;
    }
    if (clock_level != 0) fail(cell + ": statetable row without a clock level");
    if (result != "H" && result != "L") fail(cell + ": statetable result " + result);
    for (uint32_t m = 0; m < filled.size(); m++) {
      bool match = true;
      for (size_t i = 0; i < data.size(); i++)
        if (data_level[i] >= 0 && (int)((m >> i) & 1) != data_level[i]) match = false;
      if (match) filled[m] = (result == "H");
    }
  }
  std::vector<uint8_t> values(filled.size());
  for (size_t m = 0; m < filled.size(); m++) {
    if (filled[m] < 0) fail(cell + ": statetable leaves a case open");
    values[m] = (uint8_t)filled[m];
  }
  return make_function((int)data.size(), values);
}

}  // namespace

// ----------------------------------------------------------------------------
// Library cells
// ----------------------------------------------------------------------------
void Library::read(const std::string &path) {
  Reader reader;
  reader.path = path;
  reader.text = read_file(path);
  Group top;
  while (reader.statement(top, true)) {
  }
  for (const Group &library : top.children) {
    if (library.type != "library") continue;
    for (const Group &group : library.children) {
      if (group.type != "cell" || group.arguments.empty()) continue;
      LibCell cell;
      cell.name = group.arguments[0];
      std::map<std::string, std::string> functions;
      std::map<std::string, std::string> state_functions;
      const Group *ff = nullptr;
      const Group *table = nullptr;
      bool unsupported = false;
      for (const Group &child : group.children) {
        if (child.type == "pin") {
          auto direction = child.attributes.find("direction");
          if (direction == child.attributes.end()) continue;
          std::string pin = child.arguments.at(0);
          if (direction->second == "input") {
            cell.inputs.push_back(pin);
            if (child.attributes.count("clock_gate_enable_pin")) cell.enable_pin = pin;
            if (child.attributes.count("clock_gate_test_pin")) cell.test_pin = pin;
            if (child.attributes.count("clock_gate_clock_pin")) cell.clock_pin = pin;
          } else if (direction->second == "output") {
            cell.outputs.push_back(pin);
            auto f = child.attributes.find("function");
            if (f != child.attributes.end()) functions[pin] = f->second;
            auto s = child.attributes.find("state_function");
            if (s != child.attributes.end()) state_functions[pin] = s->second;
          }
        } else if (child.type == "ff") {
          ff = &child;
        } else if (child.type == "statetable") {
          table = &child;
        } else if (child.type == "latch" || child.type == "bus") {
          unsupported = true;
        }
      }
      if (unsupported) {
        refused[cell.name] = "latch or bus pins";
        continue;
      }
      if (ff) {
        cell.kind = CellKind::Flop;
        auto clocked = ff->attributes.find("clocked_on");
        auto next    = ff->attributes.find("next_state");
        if (clocked == ff->attributes.end() || next == ff->attributes.end()) {
          refused[cell.name] = "ff without clocked_on or next_state";
          continue;
        }
        if (ff->attributes.count("clear") || ff->attributes.count("preset")) {
          refused[cell.name] = "ff with clear or preset";
          continue;
        }
        cell.clock_pin = trim(clocked->second);
        for (const std::string &pin : cell.inputs)
          if (pin != cell.clock_pin) cell.data_inputs.push_back(pin);
        cell.next_state = parse_function(next->second, cell.data_inputs);
        std::vector<std::string> state = {ff->arguments.at(0)};
        for (const std::string &pin : cell.outputs) {
          if (!functions.count(pin)) fail(cell.name + ": output " + pin + " without function");
          std::string text = functions[pin];
          // The inverted state variable reads as the complement.
          if (ff->arguments.size() > 1 && text == ff->arguments[1]) text = "!" + ff->arguments[0];
          cell.functions.push_back(parse_function(text, state));
        }
      } else if (table) {
        bool gate = group.attributes.count("clock_gating_integrated_cell") && !cell.clock_pin.empty() &&
                    !cell.enable_pin.empty() && !cell.test_pin.empty() && cell.outputs.size() == 1 &&
                    state_functions.count(cell.outputs[0]);
        if (!gate) {
          refused[cell.name] = "statetable that is no integrated clock gate";
          continue;
        }
        cell.kind = CellKind::ClockGate;
        cell.data_inputs = {cell.enable_pin, cell.test_pin};
        cell.next_state  = latch_function(*table, cell.clock_pin, cell.data_inputs, cell.name);
        std::string node = table->arguments.at(1);
        cell.functions.push_back(parse_function(state_functions[cell.outputs[0]], {cell.clock_pin, node}));
      } else {
        bool complete = !cell.outputs.empty();
        for (const std::string &pin : cell.outputs)
          if (!functions.count(pin)) complete = false;
        if (!complete) {
          refused[cell.name] = "output without function";
          continue;
        }
        for (const std::string &pin : cell.outputs) cell.functions.push_back(parse_function(functions[pin], cell.inputs));
      }
      cells[cell.name] = std::move(cell);
    }
  }
}
