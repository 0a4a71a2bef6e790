// ============================================================================
// liberty.h
// Cell functions read from the kit's Liberty files
// ============================================================================
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

// ----------------------------------------------------------------------------
// Truth tables and prime cubes
// ----------------------------------------------------------------------------
struct Cube {
  uint32_t care;
  uint32_t value;
};

struct Function {
  int                   inputs = 0;
  std::vector<uint8_t>  table;     // one entry per minterm
  std::vector<Cube>     one;       // primes of f
  std::vector<Cube>     zero;      // primes of !f

  bool operator==(const Function &other) const { return table == other.table; }
};

Function make_function(int inputs, const std::vector<uint8_t> &table);
std::vector<Cube> prime_cubes(int inputs, const std::vector<uint8_t> &table, uint8_t polarity);

// ----------------------------------------------------------------------------
// Library cells
// ----------------------------------------------------------------------------
enum class CellKind { Combinational, Flop, ClockGate, Macro, Physical };

struct LibCell {
  std::string               name;
  CellKind                  kind = CellKind::Combinational;
  std::vector<std::string>  inputs;
  std::vector<std::string>  outputs;
  std::vector<Function>     functions;    // one per output, over inputs (and the state for flops)
  // Flop: next_state over inputs without the clock; outputs over the state.
  std::string               clock_pin;
  std::vector<std::string>  data_inputs;
  Function                  next_state;
  // Clock gate: enable and test enable pins, output pin.
  std::string               enable_pin;
  std::string               test_pin;

  int input_index(const std::string &pin) const;
  int output_index(const std::string &pin) const;
};

struct Library {
  std::map<std::string, LibCell>      cells;
  std::map<std::string, std::string>  refused;
  void read(const std::string &path);
};

Function parse_function(const std::string &text, const std::vector<std::string> &names);
