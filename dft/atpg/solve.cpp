// ============================================================================
// solve.cpp
// Dual-rail SAT encoding of a fault's cone, solved by Z3
// ============================================================================
#include "solve.h"

#include <z3++.h>

#include <algorithm>
#include <chrono>
#include <string>
#include <stdexcept>

static double since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// Every net carries two literals per machine: known 1 and known 0. A gate's
// output may be known only where one of its primes is satisfied by known
// inputs, so a solution detects the fault for every value of the unknowns.
struct Solver::State {
  std::unique_ptr<z3::context>  context;
  int                           problems = 0;
  std::vector<uint32_t>         good_stamp, faulty_stamp, gate_stamp, useful_stamp, chosen_stamp;
  std::vector<uint32_t>         traced_good, traced_faulty, observed_stamp, reach_stamp, pin_stamp;
  std::vector<uint8_t>          pin_value;         // 0, 1, or 2 for unknown
  std::vector<std::pair<int, int>> good, faulty;
  std::vector<int>              difference;
  std::vector<uint8_t>          faulty_possible;
  std::vector<uint8_t>          possible[4];      // per mode: bit 0 the net can be known 0, bit 1 known 1
  uint32_t                      now = 0;
  int                           variables = 0;
  int                           truth = 0;
  std::vector<std::vector<int>> clauses;
};

Solver::Solver(const Model &model, unsigned conflicts, const std::vector<int8_t> *fixed_inputs,
               const std::vector<int8_t> *fixed_states)
    : model(model), conflicts(conflicts), state(new State) {
  int nets = (int)model.netlist.net_names.size();
  fixed.assign(nets, -1);
  if (fixed_inputs)
    for (size_t i = 0; i < model.inputs.size(); i++)
      if (model.capture_fixed[i] < 0) fixed[model.inputs[i]] = (*fixed_inputs)[i];
  if (fixed_states)
    for (size_t f = 0; f < model.flops.size(); f++)
      if (model.flops[f].scan) fixed[model.flops[f].state] = (*fixed_states)[f];
  state->pin_stamp.assign(nets, 0);
  state->pin_value.assign(nets, 0);
  state->good_stamp.assign(nets, 0);
  state->faulty_stamp.assign(nets, 0);
  state->good.assign(nets, {0, 0});
  state->faulty.assign(nets, {0, 0});
  state->difference.assign(nets, 0);
  state->faulty_possible.assign(nets, 0);

  // Values each net can take known, ignoring correlation
  std::vector<char> scan_in(nets, 0);
  for (int net : model.scan_ins) scan_in[net] = 1;
  for (int m = 0; m < 4; m++) {
    Mode mode = (Mode)m;
    bool unbound = mode == Mode::Unbound;
    std::vector<uint8_t> &can = state->possible[m];
    can.assign(nets, 0);
    for (int net = 0; net < nets; net++) {
      if (model.driver[net] >= 0) continue;
      int input = model.net_input[net];
      int flop = model.net_flop[net];
      if (fixed[net] >= 0) can[net] = fixed[net] ? 2 : 1;
      else if (input >= 0 && unbound) can[net] = 3;
      else if (input >= 0) can[net] = model.capture_fixed[input] < 0 ? 3 : model.capture_fixed[input] ? 2 : 1;
      else if (scan_in[net] && unbound) can[net] = 3;
      else if (net == model.clk || net == model.netlist.constant_zero) can[net] = 1;
      else if (net == model.netlist.constant_one) can[net] = 2;
      else if (flop >= 0 && model.flops[flop].scan) can[net] = 3;
      else if (model.source[net] == Source::Unknown) {
        bool off_chain = flop >= 0;
        can[net] = (mode == Mode::Free || unbound || (mode == Mode::OffChainFree && off_chain)) ? 3 : 0;
      }
    }
    for (const Gate &gate : model.gates) {
      const GateType &type = model.types[gate.type];
      uint8_t out = 0;
      for (int side = 0; side < 2; side++)
        for (const auto &term : side == 0 ? type.one : type.zero) {
          bool all = true;
          for (int16_t literal : term)
            if (!(can[gate.inputs[literal >> 1]] & ((literal & 1) ? 1 : 2))) all = false;
          if (all) out |= side == 0 ? 2 : 1;
        }
      can[gate.output] = out;
    }
  }
  state->gate_stamp.assign(model.gates.size(), 0);
  state->useful_stamp.assign(model.gates.size(), 0);
  state->chosen_stamp.assign(model.gates.size(), 0);
  state->traced_good.assign(nets, 0);
  state->traced_faulty.assign(nets, 0);
  state->observed_stamp.assign(nets, 0);
  state->reach_stamp.assign(nets, 0);
}

Solver::~Solver() = default;

Outcome Solver::solve(const Site &site, Mode mode, TestCube *cube, ConeFacts *facts, int limit) {
  State &s = *state;
  if (++s.now == 0) {
    std::fill(s.good_stamp.begin(), s.good_stamp.end(), 0);
    std::fill(s.faulty_stamp.begin(), s.faulty_stamp.end(), 0);
    std::fill(s.gate_stamp.begin(), s.gate_stamp.end(), 0);
    std::fill(s.useful_stamp.begin(), s.useful_stamp.end(), 0);
    std::fill(s.chosen_stamp.begin(), s.chosen_stamp.end(), 0);
    std::fill(s.traced_good.begin(), s.traced_good.end(), 0);
    std::fill(s.traced_faulty.begin(), s.traced_faulty.end(), 0);
    std::fill(s.observed_stamp.begin(), s.observed_stamp.end(), 0);
    std::fill(s.reach_stamp.begin(), s.reach_stamp.end(), 0);
    std::fill(s.pin_stamp.begin(), s.pin_stamp.end(), 0);
    s.now = 1;
  }
  const uint32_t now = s.now;
  auto started = std::chrono::steady_clock::now();
  statistics.calls++;
  bool macro_pins = mode == Mode::Free || mode == Mode::Unbound;
  bool unbound = mode == Mode::Unbound;
  s.variables = 0;
  s.clauses.clear();
  auto fresh = [&]() { return ++s.variables; };
  s.truth = fresh();
  const int T = s.truth, F = -s.truth;
  s.clauses.push_back({T});

  // Forward cone and its observation points
  std::vector<int> observed;
  std::vector<int> nets;
  auto mark_faulty = [&](int net) {
    if (s.faulty_stamp[net] == now) return false;
    s.faulty_stamp[net] = now;
    return true;
  };
  auto reach_gate = [&](int g) {
    if (s.gate_stamp[g] == now) return;
    s.gate_stamp[g] = now;
    const Gate &gate = model.gates[g];
    if (gate.role == GateRole::Next) {
      observed.push_back(gate.output);
      mark_faulty(gate.output);
      return;
    }
    if (mark_faulty(gate.output)) nets.push_back(gate.output);
  };
  // Nets the fault holds: the stems at the stuck value, and nets it leaves
  // unknown. A branch site in two frames has its uses in both.
  auto pinned = [&](int net) { return s.pin_stamp[net] == now; };
  std::vector<int> stems;
  if (site.net >= 0) stems.push_back(site.net);
  stems.insert(stems.end(), site.later.begin(), site.later.end());
  for (int net : stems) s.pin_stamp[net] = now, s.pin_value[net] = site.value;
  for (int net : site.unknown)
    if (!pinned(net)) s.pin_stamp[net] = now, s.pin_value[net] = 2;
  std::vector<int> site_nets = stems;
  if (site.net < 0)
    for (const PinUse &use : site.uses) {
      int n = model.gates[use.gate].inputs[use.input];
      if (std::find(site_nets.begin(), site_nets.end(), n) == site_nets.end()) site_nets.push_back(n);
    }
  for (int net : stems) {
    mark_faulty(net);
    nets.push_back(net);
  }
  for (int net : site.unknown)
    if (mark_faulty(net)) nets.push_back(net);
  for (const PinUse &use : site.uses) reach_gate(use.gate);
  while (!nets.empty()) {
    int net = nets.back();
    nets.pop_back();
    if (model.net_output[net] || (macro_pins && model.net_macro[net])) observed.push_back(net);
    for (const PinUse &use : model.loads[net]) reach_gate(use.gate);
  }
  if (facts) facts->observed = !observed.empty();
  if (observed.empty()) return Outcome::Unsatisfied;

  // Faulty gates that lead to an observation point
  std::vector<int> useful;
  {
    std::vector<int> pending = observed;
    while (!pending.empty()) {
      int net = pending.back();
      pending.pop_back();
      int g = model.driver[net];
      if (g < 0 || s.gate_stamp[g] != now || s.useful_stamp[g] == now || pinned(net)) continue;
      s.useful_stamp[g] = now;
      useful.push_back(g);
      for (int input : model.gates[g].inputs)
        if (s.faulty_stamp[input] == now) pending.push_back(input);
    }
  }

  // Necessary conditions first: a known good value at the site and a path
  // on which both machines can be known and differ.
  const std::vector<uint8_t> &can = s.possible[(int)mode];
  uint8_t active = site.value ? 1 : 2;
  bool activated = false;
  for (int net : site_nets) activated |= (can[net] & active) != 0;
  if (!activated) return Outcome::Unsatisfied;
  std::sort(useful.begin(), useful.end());
  auto faulty_can = [&](int net) {
    if (pinned(net)) return s.pin_value[net] == 2 ? (uint8_t)0 : s.pin_value[net] ? (uint8_t)2 : (uint8_t)1;
    int g = model.driver[net];
    if (s.faulty_stamp[net] == now && g >= 0 && s.useful_stamp[g] == now) return s.faulty_possible[net];
    return can[net];
  };
  for (int g : useful) {
    const Gate &gate = model.gates[g];
    const GateType &type = model.types[gate.type];
    uint8_t out = 0;
    for (int side = 0; side < 2; side++)
      for (const auto &term : side == 0 ? type.one : type.zero) {
        bool all = true;
        for (int16_t literal : term) {
          int i = literal >> 1;
          uint8_t value = faulty_can(gate.inputs[i]);
          if (site.net < 0)
            for (const PinUse &use : site.uses)
              if (use.gate == g && use.input == i) value = site.value ? 2 : 1;
          if (!(value & ((literal & 1) ? 1 : 2))) all = false;
        }
        if (all) out |= side == 0 ? 2 : 1;
      }
    s.faulty_possible[gate.output] = out;
  }
  auto can_differ = [&](int net) {
    uint8_t g = can[net], f = faulty_can(net);
    return ((g & 2) && (f & 1)) || ((g & 1) && (f & 2));
  };
  {
    std::vector<int> front, reached;
    if (site.net >= 0) {
      front = stems;
    } else {
      for (const PinUse &use : site.uses)
        if (s.useful_stamp[use.gate] == now && can_differ(model.gates[use.gate].output))
          front.push_back(model.gates[use.gate].output);
    }
    for (int net : observed) s.observed_stamp[net] = now;
    for (size_t head = 0; head < front.size(); head++) {
      int net = front[head];
      if (s.reach_stamp[net] == now) continue;
      s.reach_stamp[net] = now;
      if (s.observed_stamp[net] == now) {
        reached.push_back(net);
        s.observed_stamp[net] = 0;
      }
      for (const PinUse &use : model.loads[net]) {
        if (s.useful_stamp[use.gate] != now) continue;
        int out = model.gates[use.gate].output;
        if (can_differ(out)) front.push_back(out);
      }
    }
    for (int net : observed) s.observed_stamp[net] = 0;
    if (reached.empty()) return Outcome::Unsatisfied;
    // Nearest observation points first, in breadth-first order
    if (facts) facts->truncated = limit > 0 && (int)reached.size() > limit;
    if (limit > 0 && (int)reached.size() > limit) reached.resize(limit);
    observed.swap(reached);
  }
  {
    useful.clear();
    std::vector<int> pending = observed;
    while (!pending.empty()) {
      int net = pending.back();
      pending.pop_back();
      int g = model.driver[net];
      if (g < 0 || s.gate_stamp[g] != now || s.chosen_stamp[g] == now || pinned(net)) continue;
      s.chosen_stamp[g] = now;
      useful.push_back(g);
      for (int input : model.gates[g].inputs)
        if (s.faulty_stamp[input] == now) pending.push_back(input);
    }
    std::sort(useful.begin(), useful.end());
  }

  // Good machine: fan-in of the observation points and the site
  bool reads_off_chain = false;
  std::vector<int> pending = observed;
  pending.insert(pending.end(), site_nets.begin(), site_nets.end());
  pending.insert(pending.end(), held_zero.begin(), held_zero.end());
  std::vector<int> good_gates;
  while (!pending.empty()) {
    int net = pending.back();
    pending.pop_back();
    if (s.good_stamp[net] == now) continue;
    s.good_stamp[net] = now;
    int g = model.driver[net];
    if (g >= 0) {
      if (can[net] == 0) {
        s.good[net] = {F, F};
        continue;
      }
      good_gates.push_back(g);
      for (int input : model.gates[g].inputs) pending.push_back(input);
      s.good[net] = {(can[net] & 2) ? fresh() : F, (can[net] & 1) ? fresh() : F};
      continue;
    }
    // Sources
    int input = model.net_input[net];
    int flop = model.net_flop[net];
    bool free = false, known = false, value = false;
    if (fixed[net] >= 0) {
      known = true, value = fixed[net] == 1;
    } else if (input >= 0) {
      if (model.capture_fixed[input] >= 0 && !unbound) known = true, value = model.capture_fixed[input] == 1;
      else free = true;
    } else if (unbound && model.source[net] == Source::Input && net != model.clk) {
      free = true;
    } else if (net == model.clk) {
      known = true;
    } else if (flop >= 0 && model.flops[flop].scan) {
      free = true;
    } else if (net == model.netlist.constant_zero) {
      known = true;
    } else if (net == model.netlist.constant_one) {
      known = true, value = true;
    } else if (model.source[net] == Source::Unknown) {
      bool off_chain = flop >= 0;
      reads_off_chain |= off_chain;
      free = mode == Mode::Free || unbound || (mode == Mode::OffChainFree && off_chain);
    }
    if (free) {
      int v = fresh();
      s.good[net] = {v, -v};
    } else if (known) {
      s.good[net] = value ? std::make_pair(T, F) : std::make_pair(F, T);
    } else {
      s.good[net] = {F, F};
    }
  }
  if (facts) {
    facts->off_chain = reads_off_chain;
    facts->gates = (int)good_gates.size();
  }

  // Faulty machine literals
  auto faulty_of = [&](int net) { return s.faulty_stamp[net] == now ? s.faulty[net] : s.good[net]; };
  for (int g : useful) {
    uint8_t f = s.faulty_possible[model.gates[g].output];
    s.faulty[model.gates[g].output] = {(f & 2) ? fresh() : F, (f & 1) ? fresh() : F};
  }
  for (int net : stems) s.faulty[net] = site.value ? std::make_pair(T, F) : std::make_pair(F, T);
  for (int net : site.unknown)
    if (s.pin_value[net] == 2) s.faulty[net] = {F, F};

  // Gate clauses. A side with one prime needs no term variable.
  auto encode = [&](const Gate &gate, const std::vector<std::pair<int, int>> &in, std::pair<int, int> out) {
    const GateType &type = model.types[gate.type];
    for (int side = 0; side < 2; side++) {
      const auto &cubes = side == 0 ? type.one : type.zero;
      int y = side == 0 ? out.first : out.second;
      if (y == F) continue;
      auto literal_of = [&](int16_t literal) { return (literal & 1) ? in[literal >> 1].second : in[literal >> 1].first; };
      if (cubes.size() == 1) {
        for (int16_t literal : cubes[0]) s.clauses.push_back({-y, literal_of(literal)});
        continue;
      }
      std::vector<int> reasons = {-y};
      for (const auto &term : cubes) {
        if (term.size() == 1) {
          reasons.push_back(literal_of(term[0]));
          continue;
        }
        int p = fresh();
        reasons.push_back(p);
        for (int16_t literal : term) s.clauses.push_back({-p, literal_of(literal)});
      }
      s.clauses.push_back(reasons);
    }
  };
  std::vector<std::pair<int, int>> in;
  for (int g : good_gates) {
    const Gate &gate = model.gates[g];
    in.clear();
    for (int input : gate.inputs) in.push_back(s.good[input]);
    encode(gate, in, s.good[gate.output]);
  }
  for (int g : useful) {
    const Gate &gate = model.gates[g];
    in.clear();
    for (int input : gate.inputs) in.push_back(faulty_of(input));
    if (site.net < 0)
      for (const PinUse &use : site.uses)
        if (use.gate == g) in[use.input] = site.value ? std::make_pair(T, F) : std::make_pair(F, T);
    encode(gate, in, s.faulty[gate.output]);
  }

  for (int net : held_zero) s.clauses.push_back({s.good[net].second});

  // Activation in either frame
  {
    std::vector<int> activation;
    for (int net : site_nets) activation.push_back(site.value ? s.good[net].second : s.good[net].first);
    s.clauses.push_back(activation);
  }

  // Difference chain from the site to an observation point. Each differing
  // net must hand the difference on to a gate it feeds, unless observed.
  std::vector<int> difference_nets = stems;
  for (int g : useful) difference_nets.push_back(model.gates[g].output);
  for (int net : observed) s.observed_stamp[net] = now;
  for (int net : difference_nets) s.difference[net] = fresh();
  for (int net : difference_nets) {
    int d = s.difference[net];
    auto g = s.good[net];
    auto f = faulty_of(net);
    int a = fresh(), b = fresh();
    s.clauses.push_back({-a, g.first});
    s.clauses.push_back({-a, f.second});
    s.clauses.push_back({-b, g.second});
    s.clauses.push_back({-b, f.first});
    s.clauses.push_back({-d, a, b});
    if (s.observed_stamp[net] == now) continue;
    std::vector<int> onward = {-d};
    for (const PinUse &use : model.loads[net])
      if (s.chosen_stamp[use.gate] == now) onward.push_back(s.difference[model.gates[use.gate].output]);
    s.clauses.push_back(onward);
  }
  if (site.net >= 0) {
    std::vector<int> start;
    for (int net : stems) start.push_back(s.difference[net]);
    s.clauses.push_back(start);
  } else {
    std::vector<int> start;
    for (const PinUse &use : site.uses)
      if (s.chosen_stamp[use.gate] == now) start.push_back(s.difference[model.gates[use.gate].output]);
    s.clauses.push_back(start);
  }

  // Solve
  statistics.encode_seconds += since(started);
  statistics.variables += s.variables;
  statistics.clauses += (long)s.clauses.size();
  started = std::chrono::steady_clock::now();
  if (!s.context || fresh_context || s.problems++ > 100) {
    s.context.reset(new z3::context());
    s.problems = 0;
  }
  z3::context &c = *s.context;
  z3::solver solver(c, "QF_FD");
  z3::params parameters(c);
  parameters.set("max_conflicts", conflicts);
  parameters.set("phase", c.str_symbol("always_false"));
  solver.set(parameters);
  std::vector<z3::expr> variables;
  variables.reserve(s.variables + 1);
  variables.push_back(c.bool_val(true));
  z3::sort boolean = c.bool_sort();
  for (int v = 1; v <= s.variables; v++) variables.push_back(c.constant(c.int_symbol(v), boolean));
  for (const auto &clause : s.clauses) {
    z3::expr_vector terms(c);
    for (int literal : clause) terms.push_back(literal > 0 ? variables[literal] : !variables[-literal]);
    solver.add(z3::mk_or(terms));
  }
  statistics.build_seconds += since(started);
  started = std::chrono::steady_clock::now();
  z3::check_result result = solver.check();
  double spent = since(started);
  statistics.check_seconds += spent;
  statistics.solver_calls++;
  if (result == z3::sat) statistics.satisfied++, statistics.satisfied_seconds += spent;
  if (result == z3::unsat) statistics.unsatisfied++, statistics.unsatisfied_seconds += spent;
  if (result == z3::unknown) statistics.aborted++, statistics.aborted_seconds += spent;
  if (result == z3::unsat) return Outcome::Unsatisfied;
  if (result == z3::unknown) return Outcome::Aborted;
  if (!cube) return Outcome::Satisfied;

  // Cube from the justification of one detecting observation
  z3::model solution = solver.get_model();
  std::vector<int8_t> truth(s.variables + 1, 0);
  for (int v = 1; v <= s.variables; v++) truth[v] = solution.eval(variables[v], true).is_true();
  truth[T] = 1;
  auto holds = [&](int literal) { return literal > 0 ? truth[literal] == 1 : truth[-literal] == 0; };

  cube->inputs.clear();
  cube->states.clear();
  std::vector<std::tuple<int, int, int>> work;  // net, machine, value
  for (int net : observed) {
    if (s.faulty_stamp[net] != now) continue;
    auto g = s.good[net];
    auto f = faulty_of(net);
    if (holds(g.first) && holds(f.second)) {
      work.push_back({net, 0, 1});
      work.push_back({net, 1, 0});
      break;
    }
    if (holds(g.second) && holds(f.first)) {
      work.push_back({net, 0, 0});
      work.push_back({net, 1, 1});
      break;
    }
  }
  if (work.empty()) throw std::runtime_error("solver model detects at no observation point");
  for (int net : held_zero) work.push_back({net, 0, 0});
  while (!work.empty()) {
    auto [net, machine, value] = work.back();
    work.pop_back();
    if (machine == 1 && pinned(net)) continue;
    if (machine == 1 && (s.faulty_stamp[net] != now || model.driver[net] < 0 ||
                         s.chosen_stamp[model.driver[net]] != now))
      machine = 0;
    auto &traced = machine ? s.traced_faulty : s.traced_good;
    if (traced[net] == now) continue;
    traced[net] = now;
    int g = model.driver[net];
    if (g < 0) {
      int input = model.net_input[net];
      int flop = model.net_flop[net];
      if (input >= 0 && model.capture_fixed[input] < 0 && fixed[net] < 0) cube->inputs.push_back({input, (int8_t)value});
      else if (flop >= 0 && model.flops[flop].scan && fixed[net] < 0) cube->states.push_back({flop, (int8_t)value});
      continue;
    }
    const Gate &gate = model.gates[g];
    const GateType &type = model.types[gate.type];
    std::vector<std::pair<int, int>> literals;
    std::vector<char> forced(gate.inputs.size(), 0);
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      literals.push_back(machine ? faulty_of(gate.inputs[i]) : s.good[gate.inputs[i]]);
      if (machine && site.net < 0)
        for (const PinUse &use : site.uses)
          if (use.gate == g && use.input == (int)i) {
            forced[i] = 1;
            literals[i] = site.value ? std::make_pair(T, F) : std::make_pair(F, T);
          }
    }
    const auto &cubes = value ? type.one : type.zero;
    const std::vector<int16_t> *chosen = nullptr;
    for (const auto &term : cubes) {
      bool satisfied = true;
      for (int16_t literal : term)
        if (!holds((literal & 1) ? literals[literal >> 1].second : literals[literal >> 1].first)) satisfied = false;
      if (satisfied) {
        chosen = &term;
        break;
      }
    }
    if (!chosen) throw std::runtime_error("solver model leaves a known value unjustified");
    for (int16_t literal : *chosen) {
      int i = literal >> 1;
      if (forced[i]) continue;
      work.push_back({gate.inputs[i], machine, (literal & 1) ? 0 : 1});
    }
  }
  std::sort(cube->inputs.begin(), cube->inputs.end());
  cube->inputs.erase(std::unique(cube->inputs.begin(), cube->inputs.end()), cube->inputs.end());
  std::sort(cube->states.begin(), cube->states.end());
  cube->states.erase(std::unique(cube->states.begin(), cube->states.end()), cube->states.end());
  return Outcome::Satisfied;
}
