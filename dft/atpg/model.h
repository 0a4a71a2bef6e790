// ============================================================================
// model.h
// Capture frame of the netlist in test mode
// ============================================================================
#pragma once

#include "edits.h"
#include "liberty.h"
#include "netlist.h"

#include <cstdint>
#include <string>
#include <vector>

// ----------------------------------------------------------------------------
// Gates
// ----------------------------------------------------------------------------
enum class Fast : uint8_t { Generic, Buffer, Inverter, Zero, One };

struct GateType {
  Function                           function;
  std::vector<std::vector<int16_t>>  one;    // literal 2*input+negated
  std::vector<std::vector<int16_t>>  zero;
  Fast                               fast = Fast::Generic;
};

enum class GateRole : uint8_t { Logic, Output, StateOutput, Next, Enable, GatedClock, Conjunction };

struct Gate {
  int               type;
  std::vector<int>  inputs;
  int               output;
  int               cell;     // instance, -1 for a synthetic gate
  GateRole          role;
  int               level = 0;
};

enum class Source : uint8_t { Driven, Input, State, Unknown, Constant, Floating };

// ----------------------------------------------------------------------------
// Cell pins, the fault sites
// ----------------------------------------------------------------------------
struct PinUse {
  int gate;
  int input;
};

struct CellPin {
  std::string          name;
  bool                 output;
  int                  net;
  std::vector<PinUse>  uses;       // gate inputs that the pin feeds
  bool                 clock;      // on the clock network
};

struct Cell {
  int                   instance;
  const LibCell        *lib = nullptr;
  std::vector<CellPin>  pins;
  bool                  macro = false;
  bool                  spare = false;   // no gates; unconnected outputs have net -1
  bool                  in_use = false;  // spare cell that the edit table puts in use, modelled as logic
  int                   flop = -1;
  int                   unit = -1;
};

// Spare cells carry this instance name prefix. They stay out of the gate
// model, so that the patterns and the classes of every other fault are
// those of the netlist without them. The spares of the edit table and the
// tie cells that hold their tied inputs are modelled as logic.
bool spare_name(const std::string &instance);

struct Flop {
  int   cell;
  int   state;         // state net (the Liberty state variable)
  int   next = -1;     // gate of the next state, -1 off the chains
  int   enable;        // net that lets the clock pulse
  int   d = -1, se = -1, si = -1;     // indices into the next gate's inputs
  bool  scan = false;
  bool  si_inverts = false;           // next state = !SI in shift
  bool  qn_inverts = false;           // output = !state
  int   output_gate = -1;
  int   chain = -1;
  int   position = -1;
  bool  inverted = false;             // parity scan_in to the captured value
};

struct Chain {
  int               index;
  int               scan_in;          // port net
  int               scan_out;
  std::vector<int>  flops;            // position order
  bool              out_inverted = false;
  std::vector<int>  path_gates;       // gates on the links, other inputs held in shift
};

struct Macro {
  int               cell;
  std::vector<int>  inputs;           // data pin nets
  std::vector<int>  outputs;
  int               clock_enable = -1;
};

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------
struct Model {
  Netlist                         netlist;
  Library                         library;
  std::vector<GateType>           types;
  std::vector<Gate>               gates;          // level order
  std::vector<int>                driver;         // gate of each net, -1 for a source
  std::vector<Source>             source;
  std::vector<std::vector<PinUse>> loads;
  std::vector<Cell>               cells;
  std::vector<Flop>               flops;
  std::vector<Chain>              chains;
  std::vector<Macro>              macros;
  std::vector<char>               clock_net;
  std::vector<int>                test_value;     // value that test_mode alone sets, -1 unknown
  int                             physical = 0;
  int                             spares = 0;     // cells left out, listed after every other cell
  int                             spares_listed = 0;  // in use by the edit table
  int                             spare_ties = 0;     // tie cells that hold tied inputs of those
  bool                            edit_table = false;
  int                             held_gates = 0;     // gates on chain links with side inputs held

  int                             clk = -1, test_mode = -1, scan_en = -1;
  int                             zero = -1, one = -1;
  std::vector<int>                inputs;         // pins of the force line
  std::vector<std::string>        input_names;
  std::vector<int>                outputs;        // measured ports
  std::vector<std::string>        output_names;
  std::vector<int>                capture_inputs; // indices into inputs that patterns may set
  std::vector<char>               shift_values;   // per entry of inputs
  std::vector<char>               capture_fixed;  // -1 free, else the value in every capture
  std::vector<int>                unknown_sources;  // SRAM read data, off-chain states, scan_in in capture
  std::vector<int>                macro_sources;
  std::vector<int>                off_chain_sources;
  std::vector<int>                scan_ins;       // capture-frame X, except in shift
  std::vector<int>                observe_macro;  // SRAM inputs, each ANDed with its access condition
  int                             shift = 0;
  std::vector<int>                net_input;      // entry of inputs, -1 elsewhere
  std::vector<int>                net_flop;       // flop of a state net, -1 elsewhere
  std::vector<char>               net_output;     // measured output
  std::vector<char>               net_macro;      // SRAM observation point

  void build(const std::string &netlist_path, const std::string &top, const std::vector<std::string> &liberty,
             const EditTable *edits = nullptr);
  int  add_type(const Function &function);
  int  add_net(const std::string &name, Source kind);
  int  add_gate(int type, const std::vector<int> &inputs, int output, int cell, GateRole role);
  std::string cell_name(int cell) const { return netlist.instances[cells[cell].instance].name; }
  int  input_pin(const Gate &gate, int input) const;

 private:
  void make_cells(const std::vector<char> &in_use);
  void trace_clocks();
  void qualify_macro_pins();
  void levelize();
  void trace_chains();
  void check_spares();
};

// Bit-parallel three-valued evaluation of one gate type.
inline void evaluate(const GateType &type, const uint64_t *one, const uint64_t *zero, uint64_t &out_one,
                     uint64_t &out_zero) {
  switch (type.fast) {
    case Fast::Buffer:
      out_one  = one[0];
      out_zero = zero[0];
      return;
    case Fast::Inverter:
      out_one  = zero[0];
      out_zero = one[0];
      return;
    case Fast::Zero:
      out_one  = 0;
      out_zero = ~0ull;
      return;
    case Fast::One:
      out_one  = ~0ull;
      out_zero = 0;
      return;
    default:
      break;
  }
  uint64_t result_one = 0, result_zero = 0;
  for (const auto &cube : type.one) {
    uint64_t term = ~0ull;
    for (int16_t literal : cube) term &= (literal & 1) ? zero[literal >> 1] : one[literal >> 1];
    result_one |= term;
  }
  for (const auto &cube : type.zero) {
    uint64_t term = ~0ull;
    for (int16_t literal : cube) term &= (literal & 1) ? zero[literal >> 1] : one[literal >> 1];
    result_zero |= term;
  }
  out_one  = result_one;
  out_zero = result_zero;
}
