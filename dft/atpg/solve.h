// ============================================================================
// solve.h
// SAT on the cone of one fault
// ============================================================================
#pragma once

#include "faults.h"
#include "model.h"

#include <cstdint>
#include <memory>
#include <utility>
#include <vector>

enum class Outcome { Satisfied, Unsatisfied, Aborted };

enum class Mode {
  Detect,        // SRAM read data and divider unknown, scan-out and outputs observed
  Free,          // every unknown two-valued and free, SRAM inputs observed as well
  OffChainFree,  // divider free, SRAM read data unknown
  Unbound,       // Free, with test_mode, scan_en and scan_in free as well
};

// Input assignments that detect the fault for every value of the rest.
struct TestCube {
  std::vector<std::pair<int, int8_t>> inputs;   // entry of Model::inputs, value
  std::vector<std::pair<int, int8_t>> states;   // flop, state variable value
};

struct ConeFacts {
  int   gates = 0;
  bool  off_chain = false;     // the cone reads an off-chain source
  bool  observed = false;      // an observation point is reached at all
  bool  truncated = false;     // observation points were left out for the limit
};

struct SolverStatistics {
  long    calls = 0;
  long    solver_calls = 0;
  long    satisfied = 0, unsatisfied = 0, aborted = 0;
  double  satisfied_seconds = 0, unsatisfied_seconds = 0, aborted_seconds = 0;
  long    variables = 0;
  long    clauses = 0;
  double  encode_seconds = 0;
  double  build_seconds = 0;
  double  check_seconds = 0;
};

class Solver {
 public:
  SolverStatistics statistics;
  // fixed_inputs and fixed_states, where given, hold sources at a value in
  // every problem (-1 free).
  Solver(const Model &model, unsigned conflicts, const std::vector<int8_t> *fixed_inputs = nullptr,
         const std::vector<int8_t> *fixed_states = nullptr);
  // Nets that every solution must hold at a known 0 in the good machine.
  std::vector<int> held_zero;
  // A new Z3 context for every problem, which then has no history.
  bool fresh_context = false;
  ~Solver();
  // With a limit, only that many observation points nearest the site.
  Outcome solve(const Site &site, Mode mode, TestCube *cube, ConeFacts *facts = nullptr, int limit = 0);

 private:
  struct State;
  const Model             &model;
  unsigned                 conflicts;
  std::vector<int8_t>      fixed;        // per net, -1 free
  std::unique_ptr<State>   state;
};
