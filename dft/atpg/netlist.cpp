// ============================================================================
// netlist.cpp
// Reader of the flat structural Verilog netlist
// ============================================================================
#include "netlist.h"

#include <algorithm>
#include <cctype>
#include <functional>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

[[noreturn]] static void fail(const std::string &message) { throw std::runtime_error(message); }

int Netlist::net(const std::string &name) {
  auto found = net_ids.find(name);
  if (found != net_ids.end()) return found->second;
  int id = (int)net_names.size();
  net_names.push_back(name);
  net_ids.emplace(name, id);
  return id;
}

int Netlist::find_net(const std::string &name) const {
  auto found = net_ids.find(name);
  return found == net_ids.end() ? -1 : found->second;
}

// ----------------------------------------------------------------------------
// Tokens
// ----------------------------------------------------------------------------
namespace {

struct Lexer {
  std::string  text;
  size_t       at = 0;
  std::string  path;

  int line() const {
    int count = 1;
    for (size_t i = 0; i < at && i < text.size(); i++) count += text[i] == '\n';
    return count;
  }
  [[noreturn]] void error(const std::string &message) const {
    fail(path + ":" + std::to_string(line()) + ": " + message);
  }
  void skip() {
    for (;;) {
      while (at < text.size() && std::isspace((unsigned char)text[at])) at++;
      if (at + 1 < text.size() && text[at] == '/' && text[at + 1] == '/') {
        while (at < text.size() && text[at] != '\n') at++;
        continue;
      }
      if (at + 1 < text.size() && text[at] == '/' && text[at + 1] == '*') {
        size_t end = text.find("*/", at + 2);
        at = end == std::string::npos ? text.size() : end + 2;
        continue;
      }
      if (at + 1 < text.size() && text[at] == '(' && text[at + 1] == '*') {
        size_t end = text.find("*)", at + 2);
        at = end == std::string::npos ? text.size() : end + 2;
        continue;
      }
      return;
    }
  }
  // Escaped identifiers come back without the backslash.
  std::string token() {
    skip();
    if (at >= text.size()) return "";
    char c = text[at];
    if (c == '\\') {
      size_t start = ++at;
      while (at < text.size() && !std::isspace((unsigned char)text[at])) at++;
      return text.substr(start, at - start);
    }
    if (std::isalnum((unsigned char)c) || c == '_' || c == '$' || c == '\'') {
      size_t start = at;
      while (at < text.size() && (std::isalnum((unsigned char)text[at]) || text[at] == '_' || text[at] == '$' ||
                                  text[at] == '\''))
        at++;
      return text.substr(start, at - start);
    }
    at++;
    return std::string(1, c);
  }
  std::string peek() {
    size_t saved = at;
    std::string value = token();
    at = saved;
    return value;
  }
  void expect(const std::string &wanted) {
    std::string got = token();
    if (got != wanted) error("expected '" + wanted + "', found '" + got + "'");
  }
};

struct Range {
  int msb = 0;
  int lsb = 0;
  bool bus = false;
};

}  // namespace

// ----------------------------------------------------------------------------
// Module body
// ----------------------------------------------------------------------------
void Netlist::read(const std::string &path, const std::string &top_module) {
  std::ifstream file(path);
  if (!file) fail("cannot open " + path);
  std::stringstream buffer;
  buffer << file.rdbuf();
  Lexer lexer;
  lexer.text = buffer.str();
  lexer.path = path;
  top = top_module;

  for (;;) {
    std::string word = lexer.token();
    if (word.empty()) fail(path + " holds no module " + top_module);
    if (word != "module") continue;
    if (lexer.token() == top_module) break;
  }

  std::vector<std::string> header;
  if (lexer.peek() == "(") {
    lexer.token();
    for (std::string word = lexer.token(); word != ")"; word = lexer.token()) {
      if (word.empty()) lexer.error("open port list");
      if (word != ",") header.push_back(word);
    }
  }
  lexer.expect(";");

  std::map<std::string, Range> ranges;
  std::map<std::string, bool>  directions;

  auto read_range = [&]() {
    Range range;
    if (lexer.peek() == "[") {
      lexer.token();
      range.msb = std::stoi(lexer.token());
      lexer.expect(":");
      range.lsb = std::stoi(lexer.token());
      lexer.expect("]");
      range.bus = true;
    }
    return range;
  };
  auto bit_name = [](const std::string &name, int bit) { return name + "[" + std::to_string(bit) + "]"; };

  // One connection: a net, a bit, a part select, a constant or a concatenation.
  std::function<void(std::vector<int> &)> read_expression = [&](std::vector<int> &nets) {
    std::string word = lexer.token();
    if (word == "{") {
      for (;;) {
        read_expression(nets);
        std::string next = lexer.token();
        if (next == "}") return;
        if (next != ",") lexer.error("bad concatenation");
      }
    }
    size_t tick = word.find('\'');
    if (tick != std::string::npos) {
      int width = std::stoi(word.substr(0, tick));
      char base = word[tick + 1];
      std::string digits = word.substr(tick + 2);
      if (base != 'b' || (int)digits.size() != width) lexer.error("constant " + word + " is not a full binary literal");
      for (char d : digits) {
        if (d == '0') {
          if (constant_zero < 0) constant_zero = net("1'b0");
          nets.push_back(constant_zero);
        } else if (d == '1') {
          if (constant_one < 0) constant_one = net("1'b1");
          nets.push_back(constant_one);
        } else {
          lexer.error("constant " + word + " holds x or z");
        }
      }
      return;
    }
    if (lexer.peek() == "[") {
      lexer.token();
      int msb = std::stoi(lexer.token());
      int lsb = msb;
      if (lexer.peek() == ":") {
        lexer.token();
        lsb = std::stoi(lexer.token());
      }
      lexer.expect("]");
      int step = msb >= lsb ? -1 : 1;
      for (int bit = msb;; bit += step) {
        nets.push_back(net(bit_name(word, bit)));
        if (bit == lsb) break;
      }
      return;
    }
    auto range = ranges.find(word);
    if (range != ranges.end() && range->second.bus) {
      int step = range->second.msb >= range->second.lsb ? -1 : 1;
      for (int bit = range->second.msb;; bit += step) {
        nets.push_back(net(bit_name(word, bit)));
        if (bit == range->second.lsb) break;
      }
      return;
    }
    nets.push_back(net(word));
  };

  for (;;) {
    std::string word = lexer.token();
    if (word.empty()) lexer.error("module " + top_module + " has no endmodule");
    if (word == "endmodule") break;
    if (word == "input" || word == "output" || word == "inout" || word == "wire") {
      if (word == "inout") lexer.error("inout ports are not modelled");
      Range range = read_range();
      for (;;) {
        std::string name = lexer.token();
        ranges[name] = range;
        if (word != "wire") directions[name] = (word == "input");
        std::string next = lexer.token();
        if (next == ";") break;
        if (next != ",") lexer.error("bad declaration of " + name);
      }
      continue;
    }
    if (word == "assign") {
      std::vector<int> left, right;
      read_expression(left);
      lexer.expect("=");
      read_expression(right);
      lexer.expect(";");
      if (left.size() != right.size()) lexer.error("assign of unequal widths");
      for (size_t i = 0; i < left.size(); i++) {
        Instance alias;
        alias.name = "assign " + net_names[left[i]];
        alias.type = "assign";
        alias.pins.push_back({"A", {right[i]}});
        alias.pins.push_back({"Y", {left[i]}});
        instances.push_back(alias);
      }
      continue;
    }
    Instance instance;
    instance.type = word;
    instance.name = lexer.token();
    lexer.expect("(");
    if (lexer.peek() == ")") {
      lexer.token();
    } else {
      for (;;) {
        lexer.expect(".");
        std::string pin = lexer.token();
        lexer.expect("(");
        std::vector<int> nets;
        if (lexer.peek() != ")") read_expression(nets);
        lexer.expect(")");
        instance.pins.push_back({pin, nets});
        std::string next = lexer.token();
        if (next == ")") break;
        if (next != ",") lexer.error("bad pin list of " + instance.name);
      }
    }
    lexer.expect(";");
    instances.push_back(std::move(instance));
  }

  for (const std::string &name : header) {
    auto direction = directions.find(name);
    if (direction == directions.end()) fail("port " + name + " has no direction");
    const Range &range = ranges[name];
    if (!range.bus) {
      ports.push_back({name, direction->second, net(name)});
      continue;
    }
    int low = std::min(range.msb, range.lsb);
    int high = std::max(range.msb, range.lsb);
    for (int bit = low; bit <= high; bit++) ports.push_back({bit_name(name, bit), direction->second, net(bit_name(name, bit))});
  }
}
