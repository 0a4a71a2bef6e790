// ============================================================================
// main.cpp
// Stuck-at pattern generator for the scan netlist
// ============================================================================
#include "faults.h"
#include "frames.h"
#include "model.h"
#include "patterns.h"
#include "simulate.h"
#include "solve.h"

#include <glob.h>
#include <sys/mman.h>
#include <sys/stat.h>
#include <sys/wait.h>
#include <unistd.h>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <mutex>
#include <new>
#include <regex>
#include <stdexcept>
#include <string>
#include <vector>

namespace {

struct Options {
  std::string  netlist     = "/var/cache/ttu-rel12r-build/ttu/final.v";
  std::string  top         = "ttu";
  std::string  liberty_dir;
  std::string  out         = ".";
  int          threads     = 8;
  uint64_t     seed        = 1;
  int          max_patterns = 1 << 30;
  bool         random_only = false;
  double       stop_share  = 0.0002;
  unsigned     conflicts   = 10000;
  unsigned     frame_conflicts = 10000;
  size_t       frame_targets = 640;
  int          frame_refills = 64;
  int          frame_stall = 5;
  size_t       select_targets = 160;
  std::string  check;
  int          shift = 0;
  std::string  sram = "write";
  std::string  edits;
};

void usage() {
  std::fprintf(stderr,
               "usage: ttu_atpg [--netlist FILE] [--top NAME] [--liberty-dir DIR] [--out DIR]\n"
               "                [--threads N] [--seed N] [--max-patterns N] [--random-only]\n"
               "                [--stop-share F] [--conflicts N] [--shift N] [--check FILE]\n"
               "                [--sram unknown|zero|write|zero,write] [--frame-conflicts N]\n"
               "                [--frame-targets N] [--select-targets N] [--frame-refills N]\n"
               "                [--frame-stall N] [--edits FILE]\n");
  std::exit(2);
}

Options parse(int argc, char **argv) {
  Options options;
  const char *flow = std::getenv("FLOW_HOME");
  options.liberty_dir = std::string(flow ? flow : "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM";
  for (int i = 1; i < argc; i++) {
    std::string word = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) usage();
      return argv[++i];
    };
    if (word == "--netlist") options.netlist = value();
    else if (word == "--top") options.top = value();
    else if (word == "--liberty-dir") options.liberty_dir = value();
    else if (word == "--out") options.out = value();
    else if (word == "--threads") options.threads = std::stoi(value());
    else if (word == "--seed") options.seed = std::stoull(value());
    else if (word == "--max-patterns") options.max_patterns = std::stoi(value());
    else if (word == "--random-only") options.random_only = true;
    else if (word == "--stop-share") options.stop_share = std::stod(value());
    else if (word == "--conflicts") options.conflicts = (unsigned)std::stoul(value());
    else if (word == "--frame-conflicts") options.frame_conflicts = (unsigned)std::stoul(value());
    else if (word == "--frame-targets") options.frame_targets = std::stoul(value());
    else if (word == "--frame-refills") options.frame_refills = std::stoi(value());
    else if (word == "--frame-stall") options.frame_stall = std::stoi(value());
    else if (word == "--select-targets") options.select_targets = std::stoul(value());
    else if (word == "--check") options.check = value();
    else if (word == "--shift") options.shift = std::stoi(value());
    else if (word == "--sram") options.sram = value();
    else if (word == "--edits") options.edits = value();
    else usage();
  }
  if (options.sram != "unknown" && options.sram != "zero" && options.sram != "write" && options.sram != "zero,write")
    usage();
  if (options.threads < 1) options.threads = 1;
  return options;
}

std::vector<std::string> liberty_files(const std::string &dir) {
  std::vector<std::string> files;
  for (const char *kind : {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"})
    for (const char *vt : {"LVT", "RVT", "SLVT"}) {
      std::string pattern = dir + "/asap7sc7p5t_" + kind + "_" + vt + "_SS_*.lib*";
      glob_t found;
      if (glob(pattern.c_str(), 0, nullptr, &found) == 0)
        for (size_t i = 0; i < found.gl_pathc; i++) files.push_back(found.gl_pathv[i]);
      globfree(&found);
      if (files.empty() || files.back().find(std::string(kind) + "_" + vt + "_SS") == std::string::npos)
        throw std::runtime_error("no Liberty file matches " + pattern);
    }
  return files;
}

uint64_t next_random(uint64_t &state) {
  state ^= state << 13;
  state ^= state >> 7;
  state ^= state << 17;
  return state;
}

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

int lowest_bit(uint64_t word) { return __builtin_ctzll(word); }

std::map<Class, long> tally(const FaultList &faults) {
  std::map<Class, long> count;
  for (const Target &target : faults.targets) count[target.status]++;
  return count;
}

void print_tally(const char *step, const FaultList &faults, double seconds) {
  auto count = tally(faults);
  std::printf("%-14s open %6ld  detected %6ld  chain %6ld  bist %5ld  redundant %5ld  blocked %5ld  unused %5ld"
              "  sram %5ld  off_chain %3ld  aborted %5ld  %6.1f s\n",
              step, count[Class::Open], count[Class::Detected], count[Class::Chain], count[Class::Bist],
              count[Class::Redundant], count[Class::Blocked], count[Class::Unused], count[Class::Sram],
              count[Class::OffChain], count[Class::Aborted], seconds);
  std::fflush(stdout);
}

// ----------------------------------------------------------------------------
// Causes of the classes left untested
// ----------------------------------------------------------------------------
const char *const shift_only_note     = "only the chain test could show it, and it did not";
const char *const redundant_note      = "no test with every port and scan cell free";
const char *const blocked_note        = "a test needs test_mode at 0, scan_en at 1 or scan_in driven in capture";
const char *const undecided_note      = "no test in test mode, redundancy not settled within the bound";
const char *const sram_note           = "a test needs known SRAM read data or an SRAM input observed";
const char *const aborted_note        = "the solver reached its conflict bound";
const char *const off_chain_note      = "a test needs the divider known";
const char *const leg_note            = "memory leg of a bypass mux, left to the March test in functional mode";
const char *const select_note         = "select stuck at the memory value, no write-read pattern found";
const char *const select_bound_note   = "select stuck at the memory value, beyond the write-read bound";
const char *const frame_note          = "no write-read pattern found";
const char *const frame_bound_note    = "beyond the write-read bound";

// Value of every net in shift with the states unknown: 0, 1 or -1.
std::vector<int8_t> shift_levels(const Model &model) {
  int nets = (int)model.netlist.net_names.size();
  std::vector<uint64_t> one(nets, 0), zero(nets, 0);
  for (size_t i = 0; i < model.inputs.size(); i++) (model.shift_values[i] ? one : zero)[model.inputs[i]] = 1;
  zero[model.clk] = 1;
  if (model.netlist.constant_zero >= 0) zero[model.netlist.constant_zero] = 1;
  if (model.netlist.constant_one >= 0) one[model.netlist.constant_one] = 1;
  uint64_t in_one[16], in_zero[16];
  for (const Gate &gate : model.gates) {
    for (size_t i = 0; i < gate.inputs.size(); i++) {
      in_one[i]  = one[gate.inputs[i]];
      in_zero[i] = zero[gate.inputs[i]];
    }
    evaluate(model.types[gate.type], in_one, in_zero, one[gate.output], zero[gate.output]);
  }
  std::vector<int8_t> level(nets, -1);
  for (int n = 0; n < nets; n++) level[n] = (one[n] & 1) ? 1 : (zero[n] & 1) ? 0 : -1;
  return level;
}

// Whether the fault site holds its stuck value all through the shift.
bool quiet_in_shift(const Model &model, const FaultList &faults, const std::vector<int8_t> &level, int target) {
  Site site = faults.site(model, target);
  std::vector<int> nets;
  if (site.net >= 0) nets.push_back(site.net);
  for (const PinUse &use : site.uses) nets.push_back(model.gates[use.gate].inputs[use.input]);
  if (nets.empty()) return false;
  for (int net : nets)
    if (level[net] != site.value) return false;
  return true;
}

// Patterns [first, first + count) against the listed targets; per target
// the mask of detecting patterns.
std::vector<uint64_t> simulate_targets(const Model &model, const FaultList &faults, const std::vector<Pattern> &patterns,
                                       size_t first, size_t count, const std::vector<int> &targets, int threads,
                                       bool stop_early, Unknowns unknowns = Unknowns::Held, uint64_t seed = 0,
                                       bool macro_pins = false) {
  Frame frame;
  simulate_good(model, make_batch(model, patterns, first, count), frame, unknowns, seed);
  uint64_t valid = count == 64 ? ~0ull : ((1ull << count) - 1);
  std::vector<uint64_t> masks(targets.size(), 0);
  std::vector<std::unique_ptr<FaultSimulator>> simulators(threads);
  for (auto &simulator : simulators) simulator.reset(new FaultSimulator(model));
  parallel_for((int)targets.size(), threads, [&](int i, int thread) {
    masks[i] = simulators[thread]->detect(frame, faults.site(model, targets[i]), macro_pins, stop_early) & valid;
  });
  return masks;
}


// ----------------------------------------------------------------------------
// SAT workers
// ----------------------------------------------------------------------------
struct Solved {
  int8_t    has_cube  = 0;
  Class     outcome   = Class::Open;
  int8_t    undecided = 0;    // blocked, but redundancy not settled within the bound
  TestCube  cube;
};

const char *solve_note(const Solved &solved) {
  switch (solved.outcome) {
    case Class::Redundant: return redundant_note;
    case Class::Blocked:   return solved.undecided ? undecided_note : blocked_note;
    case Class::Sram:      return sram_note;
    case Class::OffChain:  return off_chain_note;
    case Class::Aborted:   return aborted_note;
    default:               return "";
  }
}

Solved solve_one(const Model &model, const FaultList &faults, Solver &solver, int target, bool witness) {
  const int nearest = 8;
  Solved result;
  Site site = faults.site(model, target);
  ConeFacts facts;
  // A bypass mux fault shows at the mux output only through the macro's
  // read data, which one capture never knows.
  Outcome detect = Outcome::Unsatisfied;
  if (faults.targets[target].mux == MuxFault::None) {
    detect = solver.solve(site, Mode::Detect, &result.cube, &facts, nearest);
    if (detect != Outcome::Satisfied && facts.truncated) detect = solver.solve(site, Mode::Detect, &result.cube, &facts);
  }
  if (detect == Outcome::Satisfied) {
    result.has_cube = 1;
    return result;
  }
  auto solve_near = [&](Mode mode) {
    ConeFacts near;
    Outcome outcome = solver.solve(site, mode, nullptr, &near, nearest);
    if (outcome != Outcome::Satisfied && near.truncated) outcome = solver.solve(site, mode, nullptr);
    return outcome;
  };
  Outcome free = witness ? Outcome::Satisfied : solve_near(Mode::Free);
  if (free == Outcome::Unsatisfied) {
    Outcome unbound = solve_near(Mode::Unbound);
    result.outcome   = unbound == Outcome::Unsatisfied ? Class::Redundant : Class::Blocked;
    result.undecided = unbound == Outcome::Aborted;
  } else if (free == Outcome::Aborted || detect == Outcome::Aborted) {
    result.outcome = Class::Aborted;
  } else if (!facts.off_chain) {
    result.outcome = Class::Sram;
  } else {
    Outcome divider = solver.solve(site, Mode::OffChainFree, nullptr);
    result.outcome = divider == Outcome::Satisfied ? Class::OffChain
                     : divider == Outcome::Unsatisfied ? Class::Sram : Class::Aborted;
  }
  return result;
}

void write_all(int fd, const void *data, size_t size) {
  const char *at = (const char *)data;
  while (size > 0) {
    ssize_t done = write(fd, at, size);
    if (done <= 0) _exit(3);
    at += done;
    size -= (size_t)done;
  }
}

bool read_all(int fd, void *data, size_t size) {
  char *at = (char *)data;
  while (size > 0) {
    ssize_t done = read(fd, at, size);
    if (done <= 0) return false;
    at += done;
    size -= (size_t)done;
  }
  return true;
}

// Several frames: a test cube, or sram.
Solved solve_frames(const Model &model, const FaultList &faults, const Frames &frames, Solver &solver, int target) {
  const int nearest = 8;
  Solved result;
  Site site = frames.site(model, faults, target);
  ConeFacts facts;
  Outcome detect = solver.solve(site, Mode::Detect, &result.cube, &facts, nearest);
  if (detect != Outcome::Satisfied && facts.truncated) detect = solver.solve(site, Mode::Detect, &result.cube, &facts);
  result.has_cube = detect == Outcome::Satisfied;
  result.outcome  = Class::Sram;
  return result;
}

// Frame model of a multi-capture step and its held sources
struct FrameSetting {
  const Frames               *frames;
  const std::vector<int8_t>  *inputs;
  const std::vector<int8_t>  *states;
};

// Z3 contexts in one process slow each other down through its allocator,
// so every worker is a process of its own, forked with the model in place.
std::vector<Solved> solve_in_processes(const Model &model, const FaultList &faults, const std::vector<int> &part,
                                       const std::vector<char> &witness, int processes, unsigned conflicts,
                                       SolverStatistics &total, const FrameSetting *setting = nullptr) {
  std::vector<Solved> results(part.size());
  std::vector<int> readers;
  std::vector<pid_t> children;
  std::fflush(stdout);
  std::fflush(stderr);

  // Problems over several frames differ in length tenfold, so their workers
  // take the next one from a counter that they share. Each such problem gets
  // a fresh Z3 context, so that its outcome does not depend on the worker.
  std::atomic<int> *counter = nullptr;
  if (setting) {
    void *shared = mmap(nullptr, sizeof(std::atomic<int>), PROT_READ | PROT_WRITE, MAP_SHARED | MAP_ANONYMOUS, -1, 0);
    if (shared == MAP_FAILED) throw std::runtime_error("mmap failed");
    counter = new (shared) std::atomic<int>(0);
  }
  for (int k = 0; k < processes; k++) {
    int pipe_ends[2];
    if (pipe(pipe_ends) != 0) throw std::runtime_error("pipe failed");
    pid_t child = fork();
    if (child < 0) throw std::runtime_error("fork failed");
    if (child == 0) {
      close(pipe_ends[0]);
      int out = pipe_ends[1];
      int32_t status = 0;
      try {
        Solver solver(setting ? setting->frames->model : model, conflicts, setting ? setting->inputs : nullptr,
                      setting ? setting->states : nullptr);
        if (setting && setting->frames->memory == Memory::Zero) solver.held_zero = setting->frames->write_enables;
        solver.fresh_context = setting != nullptr;
        for (size_t step = 0;; step++) {
          size_t i = counter ? (size_t)counter->fetch_add(1) : k + step * processes;
          if (i >= part.size()) break;
          Solved r = setting ? solve_frames(model, faults, *setting->frames, solver, part[i])
                         : solve_one(model, faults, solver, part[i], witness[part[i]]);
          int32_t index = (int32_t)i;
          int8_t head[3] = {r.has_cube, (int8_t)r.outcome, r.undecided};
          int32_t sizes[2] = {(int32_t)r.cube.inputs.size(), (int32_t)r.cube.states.size()};
          write_all(out, &index, sizeof index);
          write_all(out, head, sizeof head);
          write_all(out, sizes, sizeof sizes);
          for (auto &entry : r.cube.inputs) {
            int32_t pair[2] = {entry.first, entry.second};
            write_all(out, pair, sizeof pair);
          }
          for (auto &entry : r.cube.states) {
            int32_t pair[2] = {entry.first, entry.second};
            write_all(out, pair, sizeof pair);
          }
        }
        int32_t end = -1;
        write_all(out, &end, sizeof end);
        write_all(out, &solver.statistics, sizeof solver.statistics);
      } catch (const std::exception &error) {
        std::fprintf(stderr, "ttu_atpg: worker: %s\n", error.what());
        status = 1;
      }
      close(out);
      _exit(status);
    }
    close(pipe_ends[1]);
    readers.push_back(pipe_ends[0]);
    children.push_back(child);
  }
  bool failed = false;
  for (size_t k = 0; k < readers.size(); k++) {
    int fd = readers[k];
    for (;;) {
      int32_t index;
      if (!read_all(fd, &index, sizeof index)) {
        failed = true;
        break;
      }
      if (index < 0) {
        SolverStatistics statistics;
        if (!read_all(fd, &statistics, sizeof statistics)) failed = true;
        total.calls += statistics.calls;
        total.solver_calls += statistics.solver_calls;
        total.variables += statistics.variables;
        total.clauses += statistics.clauses;
        total.encode_seconds += statistics.encode_seconds;
        total.build_seconds += statistics.build_seconds;
        total.check_seconds += statistics.check_seconds;
        total.satisfied += statistics.satisfied;
        total.unsatisfied += statistics.unsatisfied;
        total.aborted += statistics.aborted;
        total.satisfied_seconds += statistics.satisfied_seconds;
        total.unsatisfied_seconds += statistics.unsatisfied_seconds;
        total.aborted_seconds += statistics.aborted_seconds;
        break;
      }
      int8_t head[3];
      int32_t sizes[2];
      read_all(fd, head, sizeof head);
      read_all(fd, sizes, sizeof sizes);
      Solved &r = results[index];
      r.has_cube  = head[0];
      r.outcome   = (Class)head[1];
      r.undecided = head[2];
      for (int j = 0; j < sizes[0] + sizes[1]; j++) {
        int32_t pair[2];
        read_all(fd, pair, sizeof pair);
        (j < sizes[0] ? r.cube.inputs : r.cube.states).push_back({pair[0], (int8_t)pair[1]});
      }
    }
    close(fd);
  }
  for (pid_t child : children) {
    int status = 0;
    waitpid(child, &status, 0);
    if (!WIFEXITED(status) || WEXITSTATUS(status) != 0) failed = true;
  }
  if (counter) munmap(counter, sizeof(std::atomic<int>));
  if (failed) throw std::runtime_error("a SAT worker failed");
  return results;
}
}  // namespace

int main(int argc, char **argv) {
  Options options = parse(argc, argv);
  auto start = std::chrono::steady_clock::now();
  std::string command;
  for (int i = 0; i < argc; i++) command += (i ? " " : "") + std::string(argv[i]);
  try {
    // ------------------------------------------------------------------------
    // Netlist and faults
    // ------------------------------------------------------------------------
    Model model;
    EditTable edits;
    if (!options.edits.empty()) edits.read(options.edits);
    model.build(options.netlist, options.top, liberty_files(options.liberty_dir),
                options.edits.empty() ? nullptr : &edits);
    // A longer shift than the longest chain pads every load.
    model.shift = std::max(model.shift, options.shift);
    long standard = 0;
    for (const Cell &cell : model.cells)
      if (!cell.macro && !cell.spare && !cell.in_use && cell.lib) standard++;
    long scan = 0;
    for (const Flop &flop : model.flops) scan += flop.scan;
    std::printf("netlist %s: %ld standard cells, %d spare cells, %d fill/decap/tap cells, %zu SRAMs, "
                "%ld scan flip-flops, %zu others, %zu chains, shift %d\n",
                options.netlist.c_str(), standard, model.spares + model.spares_listed + model.spare_ties,
                model.physical, model.macros.size(), scan, model.flops.size() - scan, model.chains.size(), model.shift);
    if (model.edit_table)
      std::printf("edit table %s: %d spare cells in use, %d spare tie cells that hold their tied inputs\n",
                  options.edits.c_str(), model.spares_listed, model.spare_ties);
    if (model.held_gates)
      std::printf("chains: %d gates on the links with their other inputs held in shift\n", model.held_gates);

    if (!options.check.empty()) {
      std::string message;
      Frames zero, written;
      zero.build(model, Memory::Zero);
      written.build(model, Memory::Written);
      int mismatches = check_patterns(model, options.check, message, {&zero, &written});
      std::printf("%s%s: %d mismatches\n", message.c_str(), options.check.c_str(), mismatches);
      return mismatches ? 1 : 0;
    }

    FaultList faults;
    faults.build(model);
    std::vector<int8_t> in_shift = shift_levels(model);
    std::printf("faults: %zu uncollapsed, %zu collapsed\n", faults.faults.size(), faults.targets.size());
    {
      long uncollapsed = 0, collapsed = 0;
      for (const Fault &fault : faults.faults) uncollapsed += faults.targets[fault.group].status == Class::Unused;
      for (const Target &target : faults.targets) collapsed += target.status == Class::Unused;
      std::printf("spares: %d cells left out of the model, %ld uncollapsed and %ld collapsed faults unused\n",
                  model.spares, uncollapsed, collapsed);
      if (model.edit_table) {
        long in_use = 0, blocked = 0;
        for (const Target &target : faults.targets) {
          const Cell &cell = model.cells[faults.faults[target.fault].cell];
          in_use += cell.in_use;
          blocked += cell.in_use && target.status == Class::Blocked;
        }
        std::printf("spares in use: %d cells modelled as logic, %ld collapsed faults, %ld of them blocked on "
                    "test_mode\n", model.spares_listed + model.spare_ties, in_use, blocked);
      }
    }
    {
      long legs = 0, selects = 0;
      for (const Target &target : faults.targets) {
        legs += target.mux == MuxFault::MemoryLeg;
        selects += target.mux == MuxFault::Select;
      }
      std::printf("bypass mux faults: %ld on the memory leg, %ld select\n", legs, selects);
    }

    // State of each bypass register that sets its wrapper's bypass, found
    // by simulation, since synthesis may store the register inverted
    std::vector<int8_t> bypass_on(model.flops.size(), -1);
    {
      static const std::regex bypass_register("\\.bypass_enable\\$.*$");
      std::map<std::string, int> select_net;
      for (const Target &target : faults.targets)
        if (target.mux == MuxFault::Select) {
          const Fault &fault = faults.faults[target.fault];
          std::string cell = model.cell_name(fault.cell);
          for (const CellPin &pin : model.cells[fault.cell].pins)
            if (pin.name == "B2") select_net[cell.substr(0, cell.rfind(".g_bit["))] = pin.net;
        }
      Batch batch;
      batch.count = 2;
      batch.inputs.assign(model.inputs.size(), 0);
      batch.states.assign(model.flops.size(), 0);
      std::vector<int> registers;
      for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].scan && std::regex_search(model.cell_name(model.flops[f].cell), bypass_register)) {
          registers.push_back((int)f);
          batch.states[f] = 2;
        }
      Frame frame;
      simulate_good(model, batch, frame);
      for (int f : registers) {
        std::string cell = model.cell_name(model.flops[f].cell);
        auto found = select_net.find(std::regex_replace(cell, bypass_register, ""));
        if (found == select_net.end()) continue;
        uint64_t on = frame.one[found->second] & 3;
        if (on == 1 || on == 2) bypass_on[f] = on == 2 ? 1 : 0;
      }
      long known = 0;
      for (int8_t v : bypass_on) known += v >= 0;
      std::printf("bypass registers: %zu, %ld with a known state that sets the bypass\n", registers.size(), known);
    }
    print_tally("structure", faults, seconds_since(start));

    // ------------------------------------------------------------------------
    // Chain test
    // ------------------------------------------------------------------------
    std::vector<int> candidates;
    for (size_t t = 0; t < faults.targets.size(); t++)
      if (faults.targets[t].status == Class::Open && faults.targets[t].shift) candidates.push_back((int)t);
    std::vector<char> flushed = flush_simulate(model, faults, candidates, options.threads);
    for (int t : candidates)
      if (flushed[t]) {
        faults.targets[t].status  = Class::Chain;
        faults.targets[t].pattern = 0;
      }
    std::printf("chain test: %zu faults can change the shift\n", candidates.size());
    print_tally("chain test", faults, seconds_since(start));

    // ------------------------------------------------------------------------
    // Random patterns
    // ------------------------------------------------------------------------
    std::vector<Pattern> patterns;
    uint64_t random = options.seed * 0x9e3779b97f4a7c15ull + 1;
    auto open_targets = [&]() {
      std::vector<int> list;
      for (size_t t = 0; t < faults.targets.size(); t++)
        if (faults.targets[t].status == Class::Open) list.push_back((int)t);
      return list;
    };
    auto random_fill = [&](Pattern &pattern) {
      for (int i : model.capture_inputs)
        if (pattern.inputs[i] < 0) pattern.inputs[i] = next_random(random) & 1;
      for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].scan && pattern.states[f] < 0) pattern.states[f] = next_random(random) & 1;
    };
    auto open_pattern = [&]() {
      Pattern pattern = empty_pattern(model);
      for (int i : model.capture_inputs) pattern.inputs[i] = -1;
      for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].scan) pattern.states[f] = -1;
      return pattern;
    };
    auto random_batch = [&]() {
      std::vector<Pattern> batch;
      for (int k = 0; k < 64; k++) {
        Pattern pattern = open_pattern();
        random_fill(pattern);
        batch.push_back(pattern);
      }
      return batch;
    };
    // Adds the batch's patterns that detect a new fault first; returns the
    // number of faults dropped.
    auto apply_batch = [&](std::vector<Pattern> &batch, const std::vector<int> &open) {
      std::vector<uint64_t> masks = simulate_targets(model, faults, batch, 0, batch.size(), open, options.threads, true);
      std::vector<int> credit(batch.size(), 0);
      std::vector<int> first(open.size(), -1);
      for (size_t i = 0; i < open.size(); i++)
        if (masks[i]) {
          first[i] = lowest_bit(masks[i]);
          credit[first[i]]++;
        }
      std::vector<int> number(batch.size(), -1);
      for (size_t k = 0; k < batch.size(); k++)
        if (credit[k] && (int)patterns.size() < options.max_patterns) {
          number[k] = (int)patterns.size() + 1;
          patterns.push_back(batch[k]);
        }
      int dropped = 0;
      for (size_t i = 0; i < open.size(); i++)
        if (first[i] >= 0 && number[first[i]] > 0) {
          faults.targets[open[i]].status  = Class::Detected;
          faults.targets[open[i]].pattern = number[first[i]];
          dropped++;
        }
      return dropped;
    };

    int batches = 0;
    while ((int)patterns.size() < options.max_patterns) {
      std::vector<int> open = open_targets();
      if (open.empty()) break;
      std::vector<Pattern> batch = random_batch();
      int dropped = apply_batch(batch, open);
      batches++;
      if (dropped < options.stop_share * open.size()) break;
    }
    std::printf("random: %d batches of 64, %zu patterns kept\n", batches, patterns.size());
    print_tally("random", faults, seconds_since(start));

    // ------------------------------------------------------------------------
    // Deterministic patterns
    // ------------------------------------------------------------------------
    long cubes_failed = 0;
    if (!options.random_only) {
      // Patterns that detect a fault once the SRAM read data and the divider
      // are known, or at the SRAM inputs, stand in for a satisfied SAT call.
      std::vector<char> witness(faults.targets.size(), 0);
      {
        std::vector<int> open = open_targets();
        for (int round = 0; round < 16; round++) {
          std::vector<Pattern> batch = random_batch();
          std::vector<uint64_t> masks = simulate_targets(model, faults, batch, 0, 64, open, options.threads, true,
                                                         Unknowns::AllFree, next_random(random), true);
          for (size_t i = 0; i < open.size(); i++)
            if (masks[i]) witness[open[i]] = 1;
        }
        long count = 0;
        for (char w : witness) count += w;
        std::printf("witness: %ld open faults are detected with the SRAM read data and divider free\n", count);
      }
      SolverStatistics total;
      std::vector<int> open = open_targets();
      size_t chunk = 64 * (size_t)options.threads;
      for (size_t begin = 0; begin < open.size(); begin += chunk) {
        std::vector<int> part;
        for (size_t i = begin; i < std::min(open.size(), begin + chunk); i++)
          if (faults.targets[open[i]].status == Class::Open) part.push_back(open[i]);
        if (part.empty()) continue;
        std::vector<Solved> solved =
          solve_in_processes(model, faults, part, witness, options.threads, options.conflicts, total);

        // Merge compatible cubes
        std::vector<Pattern> merged;
        for (size_t i = 0; i < part.size(); i++) {
          Target &target = faults.targets[part[i]];
          if (!solved[i].has_cube) {
            target.status = solved[i].outcome;
            target.note   = solve_note(solved[i]);
            bool untestable = target.status == Class::Redundant || target.status == Class::Blocked;
            if (untestable && target.shift && !quiet_in_shift(model, faults, in_shift, part[i])) {
              target.status = Class::Aborted;
              target.note   = shift_only_note;
            }
            continue;
          }
          const TestCube &cube = solved[i].cube;
          bool placed = false;
          for (size_t m = 0; m < merged.size() && !placed; m++) {
            Pattern &pattern = merged[m];
            bool fits = true;
            for (auto [input, value] : cube.inputs)
              if (pattern.inputs[input] >= 0 && pattern.inputs[input] != value) fits = false;
            for (auto [flop, value] : cube.states)
              if (pattern.states[flop] >= 0 && pattern.states[flop] != value) fits = false;
            if (!fits) continue;
            for (auto [input, value] : cube.inputs) pattern.inputs[input] = value;
            for (auto [flop, value] : cube.states) pattern.states[flop] = value;
            placed = true;
          }
          if (!placed) {
            Pattern pattern = open_pattern();
            for (auto [input, value] : cube.inputs) pattern.inputs[input] = value;
            for (auto [flop, value] : cube.states) pattern.states[flop] = value;
            merged.push_back(pattern);
          }
        }
        for (Pattern &pattern : merged) random_fill(pattern);

        // Fault simulation of the filled patterns
        for (size_t first = 0; first < merged.size(); first += 64) {
          if ((int)patterns.size() >= options.max_patterns) break;
          std::vector<Pattern> batch(merged.begin() + first, merged.begin() + std::min(merged.size(), first + 64));
          apply_batch(batch, open_targets());
        }
        for (size_t i = 0; i < part.size(); i++)
          if (solved[i].has_cube && faults.targets[part[i]].status == Class::Open) {
            if ((int)patterns.size() < options.max_patterns) cubes_failed++;
            faults.targets[part[i]].status = Class::Aborted;
            faults.targets[part[i]].note   = "test cube not confirmed by fault simulation";
          }
        if ((begin / chunk) % 10 == 9) print_tally("  solving", faults, seconds_since(start));
      }
      print_tally("deterministic", faults, seconds_since(start));
      std::printf("SAT: %ld problems to the solver: %ld satisfied (%.1f s), %ld unsatisfied (%.1f s), %ld at the "
                  "bound (%.1f s)\n",
                  total.solver_calls, total.satisfied, total.satisfied_seconds, total.unsatisfied,
                  total.unsatisfied_seconds, total.aborted, total.aborted_seconds);
      std::printf("SAT: %ld calls, %.0f variables and %.0f clauses a call, encoding %.1f s, building %.1f s, "
                  "solving %.1f s over all threads\n",
                  total.calls, total.calls ? (double)total.variables / total.calls : 0.0,
                  total.calls ? (double)total.clauses / total.calls : 0.0, total.encode_seconds, total.build_seconds,
                  total.check_seconds);
      if (cubes_failed) std::printf("WARNING: %ld test cubes were not confirmed by fault simulation\n", cubes_failed);
    }

    // ------------------------------------------------------------------------
    // Compaction
    // ------------------------------------------------------------------------
    std::vector<int> detected;
    for (size_t t = 0; t < faults.targets.size(); t++)
      if (faults.targets[t].status == Class::Detected) detected.push_back((int)t);
    std::vector<char> keep(patterns.size(), 0);
    {
      std::vector<int> remaining = detected;
      size_t batches_total = (patterns.size() + 63) / 64;
      for (size_t b = batches_total; b-- > 0 && !remaining.empty();) {
        size_t first = b * 64, count = std::min<size_t>(64, patterns.size() - first);
        std::vector<uint64_t> masks =
          simulate_targets(model, faults, patterns, first, count, remaining, options.threads, false);
        std::vector<int> still;
        for (size_t i = 0; i < remaining.size(); i++) {
          if (masks[i]) keep[first + 63 - __builtin_clzll(masks[i])] = 1;
          else still.push_back(remaining[i]);
        }
        remaining.swap(still);
      }
      if (!remaining.empty())
        throw std::runtime_error(std::to_string(remaining.size()) + " detected faults lost in compaction");
    }
    std::vector<Pattern> kept;
    for (size_t k = 0; k < patterns.size(); k++)
      if (keep[k]) kept.push_back(patterns[k]);
    std::printf("compaction: %zu patterns to %zu\n", patterns.size(), kept.size());
    patterns.swap(kept);

    // First detecting pattern of every detected fault
    {
      std::vector<int> remaining = detected;
      for (size_t first = 0; first < patterns.size() && !remaining.empty(); first += 64) {
        size_t count = std::min<size_t>(64, patterns.size() - first);
        std::vector<uint64_t> masks =
          simulate_targets(model, faults, patterns, first, count, remaining, options.threads, false);
        std::vector<int> still;
        for (size_t i = 0; i < remaining.size(); i++) {
          if (masks[i]) faults.targets[remaining[i]].pattern = (int)(first + lowest_bit(masks[i])) + 1;
          else still.push_back(remaining[i]);
        }
        remaining.swap(still);
      }
      if (!remaining.empty())
        throw std::runtime_error(std::to_string(remaining.size()) + " detected faults without a pattern");
    }
    // ------------------------------------------------------------------------
    // Several captures with SRAM read data known
    // ------------------------------------------------------------------------
    // The memory BIST leaves every word at 0. Two-capture patterns that write
    // no SRAM keep it so, and they come first in the file. Three-capture
    // patterns that write a word and read it back follow, then the
    // one-capture patterns, which may write.
    std::vector<std::unique_ptr<Frames>> groups;
    std::vector<std::vector<Pattern>> grouped;
    if (options.sram == "zero" || options.sram == "zero,write") groups.emplace_back(new Frames), groups.back()->memory = Memory::Zero;
    if (options.sram == "write" || options.sram == "zero,write") groups.emplace_back(new Frames), groups.back()->memory = Memory::Written;
    std::vector<int> group_of(faults.targets.size(), -1);
    for (size_t group = 0; group < groups.size(); group++) {
      Frames &frames = *groups[group];
      frames.build(model, frames.memory);
      grouped.push_back({});
      std::vector<Pattern> &sequences = grouped.back();
      const char *name = frames.memory == Memory::Zero ? "two captures" : "three captures";
      const Model &framed = frames.model;

      // The sram class but the shift path and the clock rule. The memory
      // legs rarely show in scan, so they are simulated once at the end.
      std::vector<int> targets, legs;
      for (size_t t = 0; t < faults.targets.size(); t++) {
        const Target &target = faults.targets[t];
        if (target.status != Class::Sram || target.shift || target.rule) continue;
        (target.mux == MuxFault::MemoryLeg ? legs : targets).push_back((int)t);
      }
      std::vector<int8_t> held_inputs(framed.inputs.size(), -1), held_states(framed.flops.size(), -1);
      for (size_t i = 0; i < framed.inputs.size(); i++) held_inputs[i] = framed.capture_fixed[i];
      if (frames.memory == Memory::Zero) {
        if (!idle_in_shift(model)) throw std::runtime_error("an SRAM's ce_in is not held at 0 in shift");
        if (!no_write_cube(frames, held_inputs, held_states, options.seed))
          throw std::runtime_error("no input and state cube holds every SRAM write at 0 in two captures");
      }
      long held = 0;
      for (size_t i = 0; i < held_inputs.size(); i++) held += held_inputs[i] >= 0 && framed.capture_fixed[i] < 0;
      for (int8_t v : held_states) held += v >= 0;
      std::printf("%s: %zu sram faults targeted, %zu memory legs, %ld inputs and states held in random patterns\n",
                  name, targets.size(), legs.size(), held);
      std::vector<std::unique_ptr<FaultSimulator>> simulators(options.threads);
      for (auto &simulator : simulators) simulator.reset(new FaultSimulator(frames.model));

      auto still_open = [&](const std::vector<int> &list) {
        std::vector<int> still;
        for (int t : list)
          if (faults.targets[t].status == Class::Sram) still.push_back(t);
        return still;
      };

      // Keeps the patterns of a batch that detect a listed sram fault first,
      // numbered from 1 in the group; returns the number of faults dropped.
      long illegal = 0;
      auto credit = [&](const std::vector<Pattern> &batch, const std::vector<int> &list) {
        size_t count = batch.size();
        Frame frame;
        simulate_good(framed, make_batch(framed, batch, 0, count), frame);
        uint64_t legal = frames.legal(frame, (int)count);
        illegal += (long)count - __builtin_popcountll(legal);
        std::vector<int> still = still_open(list);
        std::vector<uint64_t> masks(still.size(), 0);
        parallel_for((int)still.size(), options.threads, [&](int i, int thread) {
          masks[i] = simulators[thread]->detect(frame, frames.site(model, faults, still[i])) & legal;
        });
        std::vector<int> first(count, 0), number(count, -1);
        for (uint64_t mask : masks)
          if (mask) first[lowest_bit(mask)]++;
        for (size_t k = 0; k < count; k++)
          if (first[k]) {
            sequences.push_back(batch[k]);
            number[k] = (int)sequences.size();
          }
        long dropped = 0;
        for (size_t i = 0; i < still.size(); i++)
          if (masks[i]) {
            faults.targets[still[i]].status  = Class::Detected;
            faults.targets[still[i]].pattern = -number[lowest_bit(masks[i])];
            dropped++;
          }
        return dropped;
      };

      // Random patterns
      int rounds = 0;
      std::vector<int> open = targets;
      while (!open.empty() && (int)(patterns.size() + sequences.size()) < options.max_patterns) {
        std::vector<Pattern> batch;
        for (int k = 0; k < 64; k++) {
          Pattern pattern = empty_pattern(framed);
          for (size_t i = 0; i < framed.inputs.size(); i++)
            pattern.inputs[i] = held_inputs[i] >= 0 ? held_inputs[i] : (int8_t)(next_random(random) & 1);
          for (size_t f = 0; f < framed.flops.size(); f++)
            if (framed.flops[f].scan) pattern.states[f] = held_states[f] >= 0 ? held_states[f] : (int8_t)(next_random(random) & 1);
          batch.push_back(pattern);
        }
        long dropped = credit(batch, open);
        open = still_open(open);
        rounds++;
        if (rounds % 10 == 0) print_tally("  multiple", faults, seconds_since(start));
        if (dropped < options.stop_share * (open.size() + dropped)) break;
      }
      std::printf("%s: %d batches of 64, %zu patterns kept\n", name, rounds, sequences.size());
      print_tally("multi, random", faults, seconds_since(start));

      // SAT on the frames
      if (!options.random_only && !open.empty()) {
        SolverStatistics total;
        // The solver holds every we_in at 0 itself, so the no-write cube of
        // the random patterns is not imposed here.
        std::vector<int8_t> free_inputs(framed.inputs.size(), -1), free_states(framed.flops.size(), -1);
        for (size_t i = 0; i < framed.inputs.size(); i++) free_inputs[i] = framed.capture_fixed[i];
        FrameSetting setting = {&frames, &free_inputs, &free_states};
        std::vector<char> no_witness(faults.targets.size(), 0);

        // The rest first, in random order, since neighbouring faults often
        // share a cause that no pattern of this kind can meet, then the
        // select faults, one wrapper after another
        std::vector<int> queue;
        std::map<std::string, std::vector<int>> by_wrapper;
        for (int t : open) {
          if (faults.targets[t].mux != MuxFault::Select) {
            queue.push_back(t);
            continue;
          }
          std::string cell = model.cell_name(faults.faults[faults.targets[t].fault].cell);
          by_wrapper[cell.substr(0, cell.rfind(".g_bit["))].push_back(t);
        }
        size_t select_first = queue.size();
        for (size_t i = select_first; i > 1; i--) std::swap(queue[i - 1], queue[next_random(random) % i]);
        for (size_t k = 0;; k++) {
          bool any = false;
          for (auto &entry : by_wrapper)
            if (k < entry.second.size()) queue.push_back(entry.second[k]), any = true;
          if (!any) break;
        }
        size_t select_count = queue.size() - select_first;
        std::printf("%s, SAT: %zu faults, then %zu select faults\n", name, select_first, select_count);

        // Four faults a worker in each round. The round's cubes are merged and
        // filled at random up to 64 patterns, which cost no more fault
        // simulation than one, so that faults of other bits show as well. A
        // select fault's pattern loads every bypass register left free with
        // the state that sets the bypass. Each part of the queue ends after
        // its number of faults given, or after a number of rounds in a row
        // that detect nothing.
        long satisfied = 0, unconfirmed = 0;
        std::vector<Pattern> seeds;
        std::vector<char> tried(queue.size(), 0);
        size_t rounds_done = 0;
        for (int kind = 0; kind < 2; kind++) {
          bool selecting = kind == 1;
          size_t first = selecting ? select_first : 0, last = selecting ? queue.size() : select_first;
          size_t bound = selecting ? options.select_targets : options.frame_targets;
          size_t given = 0;
          int stalled = 0;
          for (size_t next = first; next < last && given < bound && stalled < options.frame_stall;) {
            std::vector<int> part;
            for (; next < last && (int)part.size() < 4 * options.threads && given + part.size() < bound; next++)
              if (faults.targets[queue[next]].status == Class::Sram) {
                part.push_back(queue[next]);
                tried[next] = 1;
              }
            if (part.empty()) continue;
            given += part.size();
            rounds_done++;
            std::vector<Solved> solved = solve_in_processes(model, faults, part, no_witness, options.threads,
                                                            options.frame_conflicts, total, &setting);
            std::vector<Pattern> merged;
            std::vector<int> cubed;
            for (size_t i = 0; i < part.size(); i++) {
              if (!solved[i].has_cube) continue;
              satisfied++;
              cubed.push_back(part[i]);
              const TestCube &cube = solved[i].cube;
              bool placed = false;
              for (size_t m = 0; m < merged.size() && !placed; m++) {
                Pattern &pattern = merged[m];
                bool fits = true;
                for (auto [input, value] : cube.inputs)
                  if (pattern.inputs[input] >= 0 && pattern.inputs[input] != value) fits = false;
                for (auto [flop, value] : cube.states)
                  if (pattern.states[flop] >= 0 && pattern.states[flop] != value) fits = false;
                if (!fits) continue;
                for (auto [input, value] : cube.inputs) pattern.inputs[input] = value;
                for (auto [flop, value] : cube.states) pattern.states[flop] = value;
                placed = true;
              }
              if (!placed) {
                Pattern pattern = empty_pattern(framed);
                for (size_t i2 = 0; i2 < framed.inputs.size(); i2++) pattern.inputs[i2] = free_inputs[i2];
                for (size_t f = 0; f < framed.flops.size(); f++) pattern.states[f] = -1;
                for (auto [input, value] : cube.inputs) pattern.inputs[input] = value;
                for (auto [flop, value] : cube.states) pattern.states[flop] = value;
                merged.push_back(pattern);
              }
            }
            seeds.insert(seeds.end(), merged.begin(), merged.end());
            size_t cubes = merged.size();
            for (size_t k = cubes; cubes > 0 && k % 64 != 0; k++) {
              Pattern copy = merged[k % cubes];
              merged.push_back(copy);
            }
            for (Pattern &pattern : merged) {
              for (size_t i2 = 0; i2 < framed.inputs.size(); i2++)
                if (pattern.inputs[i2] < 0) pattern.inputs[i2] = (int8_t)(next_random(random) & 1);
              for (size_t f = 0; f < framed.flops.size(); f++)
                if (framed.flops[f].scan && pattern.states[f] < 0)
                  pattern.states[f] = selecting && bypass_on[f] >= 0 ? bypass_on[f] : (int8_t)(next_random(random) & 1);
            }
            long dropped = merged.empty() ? 0 : credit(merged, open);
            stalled = dropped ? 0 : stalled + 1;
            for (int t : cubed)
              if (faults.targets[t].status == Class::Sram) unconfirmed++;
            if (rounds_done % 10 == 0) print_tally("  multi, SAT", faults, seconds_since(start));
          }
          long left = 0;
          for (size_t k = first; k < last; k++) left += faults.targets[queue[k]].status == Class::Sram;
          std::printf("%s, SAT: %s: %zu of %zu given to the solver, %ld left\n", name,
                      selecting ? "select faults" : "other faults", given, last - first, left);
          print_tally("  multi, SAT", faults, seconds_since(start));
        }
        for (size_t k = 0; k < queue.size(); k++) {
          Target &target = faults.targets[queue[k]];
          if (target.status != Class::Sram) continue;
          bool select = target.mux == MuxFault::Select;
          if (tried[k]) target.note = select ? select_note : frame_note;
          else target.note = select ? select_bound_note : frame_bound_note;
        }
        std::printf("%s, SAT: %ld problems to the solver: %ld satisfied (%.1f s), %ld unsatisfied (%.1f s), "
                    "%ld at the bound (%.1f s); %ld cubes found, %ld not confirmed by fault simulation\n",
                    name, total.solver_calls, total.satisfied, total.satisfied_seconds, total.unsatisfied,
                    total.unsatisfied_seconds, total.aborted, total.aborted_seconds, satisfied, unconfirmed);

        // Random fills of the merged cubes, which keep their SRAM conditions
        int refills = 0;
        while (!seeds.empty() && refills < options.frame_refills) {
          std::vector<int> still = still_open(open);
          if (still.empty()) break;
          std::vector<Pattern> batch;
          for (int k = 0; k < 64; k++) {
            Pattern pattern = seeds[next_random(random) % seeds.size()];
            for (size_t i2 = 0; i2 < framed.inputs.size(); i2++)
              if (pattern.inputs[i2] < 0) pattern.inputs[i2] = (int8_t)(next_random(random) & 1);
            for (size_t f = 0; f < framed.flops.size(); f++)
              if (framed.flops[f].scan && pattern.states[f] < 0) pattern.states[f] = (int8_t)(next_random(random) & 1);
            batch.push_back(pattern);
          }
          long dropped = credit(batch, still);
          refills++;
          if (dropped < options.stop_share * still.size()) break;
        }
        std::printf("%s: %d batches of 64 random fills of %zu merged cubes\n", name, refills, seeds.size());
        std::printf("%s, SAT: %.0f variables and %.0f clauses a call, encoding %.1f s, building %.1f s, "
                    "solving %.1f s over all workers\n", name,
                    total.calls ? (double)total.variables / total.calls : 0.0,
                    total.calls ? (double)total.clauses / total.calls : 0.0, total.encode_seconds,
                    total.build_seconds, total.check_seconds);
      }
      if (illegal)
        throw std::runtime_error(std::to_string(illegal) +
                                 " multi-capture patterns write an SRAM that their model holds unwritten");

      // Memory legs over every pattern of the group
      long legs_found = 0;
      for (size_t first = 0; first < sequences.size() && !legs.empty(); first += 64) {
        size_t count = std::min<size_t>(64, sequences.size() - first);
        Frame frame;
        simulate_good(framed, make_batch(framed, sequences, first, count), frame);
        uint64_t legal = frames.legal(frame, (int)count);
        std::vector<int> still = still_open(legs);
        std::vector<uint64_t> masks(still.size(), 0);
        parallel_for((int)still.size(), options.threads, [&](int i, int thread) {
          masks[i] = simulators[thread]->detect(frame, frames.site(model, faults, still[i])) & legal;
        });
        for (size_t i = 0; i < still.size(); i++)
          if (masks[i]) {
            faults.targets[still[i]].status  = Class::Detected;
            faults.targets[still[i]].pattern = -(int)(first + lowest_bit(masks[i]) + 1);
            legs_found++;
          }
      }
      std::printf("%s: %zu patterns, which detect %ld of %zu memory legs\n", name, sequences.size(), legs_found,
                  legs.size());
      for (size_t t = 0; t < faults.targets.size(); t++)
        if (faults.targets[t].status == Class::Detected && faults.targets[t].pattern < 0 && group_of[t] < 0)
          group_of[t] = (int)group;
      print_tally(frames.memory == Memory::Zero ? "two captures" : "three captures", faults, seconds_since(start));
    }

    // Multi-capture patterns are numbered from 1, one-capture ones after them.
    std::vector<int> group_offset;
    int offset = 0;
    for (const auto &group : grouped) {
      group_offset.push_back(offset);
      offset += (int)group.size();
    }
    for (size_t t = 0; t < faults.targets.size(); t++) {
      Target &target = faults.targets[t];
      if (target.status != Class::Detected) continue;
      if (group_of[t] >= 0) target.pattern = group_offset[group_of[t]] - target.pattern;
      else if (target.pattern > 0) target.pattern += offset;
    }

    // Faults of the shift path that the chain test missed, again with the
    // first capture pattern's load shifting in during its unload
    if (!patterns.empty()) {
      std::vector<int> again;
      for (size_t t = 0; t < faults.targets.size(); t++)
        if (faults.targets[t].shift && (faults.targets[t].status == Class::Aborted ||
                                        faults.targets[t].status == Class::Open))
          again.push_back((int)t);
      std::vector<std::string> next_load;
      const Pattern *first = &patterns[0];
      for (auto group = grouped.rbegin(); group != grouped.rend(); ++group)
        if (!group->empty()) first = &group->front();
      for (const Chain &chain : model.chains) next_load.push_back(load_string(model, chain, *first));
      std::vector<char> found = flush_simulate(model, faults, again, options.threads, &next_load);
      long count = 0;
      for (int t : again)
        if (found[t]) {
          faults.targets[t].status  = Class::Chain;
          faults.targets[t].pattern = 0;
          faults.targets[t].note.clear();
          count++;
        }
      std::printf("chain test with pattern 1 shifting in: %ld of %zu more faults\n", count, again.size());

      // A flip-flop whose scan enable is stuck at 0 takes its D input in
      // shift, often its own state through a hold mux, which starts unknown.
      // The chain test is simulated once with that state at 0 and once at
      // 1; a fault that both show is detected whatever the state.
      std::vector<int> split;
      for (int t : again)
        if (faults.targets[t].status == Class::Aborted && faults.targets[t].note == shift_only_note &&
            model.cells[faults.faults[faults.targets[t].fault].cell].flop >= 0)
          split.push_back(t);
      std::vector<char> at_zero = flush_simulate(model, faults, split, options.threads, &next_load, 0);
      std::vector<char> at_one  = flush_simulate(model, faults, split, options.threads, &next_load, 1);
      count = 0;
      for (int t : split)
        if (at_zero[t] && at_one[t]) {
          faults.targets[t].status  = Class::Chain;
          faults.targets[t].pattern = 0;
          faults.targets[t].note.clear();
          count++;
        }
      std::printf("chain test with the faulty flip-flop's first state at 0 and at 1: %ld of %zu more faults\n", count,
                  split.size());
    }
    // The same faults through the shift of the first capture patterns, where
    // random load data reach them
    for (size_t n = 1; n <= std::min<size_t>(8, patterns.size()); n++) {
      std::vector<int> again;
      for (size_t t = 0; t < faults.targets.size(); t++)
        if (faults.targets[t].shift && faults.targets[t].status == Class::Aborted &&
            faults.targets[t].note == shift_only_note)
          again.push_back((int)t);
      if (again.empty()) break;
      std::vector<std::string> load, next_load;
      for (const Chain &chain : model.chains) {
        load.push_back(load_string(model, chain, patterns[n - 1]));
        next_load.push_back(n < patterns.size() ? load_string(model, chain, patterns[n])
                                                : std::string(model.shift, '0'));
      }
      std::vector<char> found =
        pattern_simulate(model, faults, again, options.threads, load, patterns[n - 1].inputs, next_load);
      long count = 0;
      for (int t : again)
        if (found[t]) {
          faults.targets[t].status  = Class::Detected;
          faults.targets[t].pattern = offset + (int)n;
          faults.targets[t].note.clear();
          count++;
        }
      std::printf("shift of pattern %zu: %ld of %zu more faults\n", offset + n, count, again.size());
    }

    // A bounded run leaves faults untargeted; they count as undetected.
    for (Target &target : faults.targets)
      if (target.status == Class::Open) {
        target.status = Class::Aborted;
        target.note   = "not targeted in a bounded run";
      }

    // Memory legs of the bypass muxes that no pattern detects
    for (Target &target : faults.targets) {
      bool untested = target.status != Class::Detected && target.status != Class::Chain &&
                      target.status != Class::Redundant;
      if (target.mux == MuxFault::MemoryLeg && untested) {
        target.status = Class::Bist;
        target.note   = leg_note;
      }
    }
    print_tally("final", faults, seconds_since(start));

    // No redundant fault may show in random patterns with every source free,
    // and no blocked one with the test-mode pins at their capture values.
    {
      std::vector<int> redundant, blocked;
      for (size_t t = 0; t < faults.targets.size(); t++) {
        if (faults.targets[t].status == Class::Redundant) redundant.push_back((int)t);
        if (faults.targets[t].status == Class::Blocked) blocked.push_back((int)t);
      }
      long shown_redundant = 0, shown_blocked = 0;
      for (int round = 0; round < 16; round++) {
        std::vector<Pattern> batch = random_batch();
        for (Pattern &pattern : batch)
          for (size_t i = 0; i < model.inputs.size(); i++) pattern.inputs[i] = (int8_t)(next_random(random) & 1);
        std::vector<uint64_t> free = simulate_targets(model, faults, batch, 0, 64, redundant, options.threads, true,
                                                      Unknowns::Unbound, next_random(random), true);
        std::vector<uint64_t> held = simulate_targets(model, faults, random_batch(), 0, 64, blocked, options.threads,
                                                      true, Unknowns::AllFree, next_random(random), true);
        for (uint64_t mask : free) shown_redundant += mask != 0;
        for (uint64_t mask : held) shown_blocked += mask != 0;
      }
      if (shown_redundant || shown_blocked)
        throw std::runtime_error("random patterns show " + std::to_string(shown_redundant) + " redundant and " +
                                 std::to_string(shown_blocked) + " blocked faults");
      std::printf("check: %zu redundant and %zu blocked faults, none shown by 1,024 random patterns each\n",
                  redundant.size(), blocked.size());
    }

    // Where the sram class would be seen: at the SRAM inputs with the read
    // data unknown, or through known read data alone (random patterns).
    SramSplit split;
    {
      std::vector<int> sram;
      for (size_t t = 0; t < faults.targets.size(); t++)
        if (faults.targets[t].status == Class::Sram) sram.push_back((int)t);
      std::vector<char> at_inputs(faults.targets.size(), 0), by_data(faults.targets.size(), 0);
      for (int round = 0; round < 16 && !sram.empty(); round++) {
        std::vector<Pattern> batch = random_batch();
        std::vector<uint64_t> pins = simulate_targets(model, faults, batch, 0, 64, sram, options.threads, true,
                                                      Unknowns::Held, 0, true);
        std::vector<uint64_t> data = simulate_targets(model, faults, batch, 0, 64, sram, options.threads, true,
                                                      Unknowns::MacroFree, next_random(random), false);
        for (size_t i = 0; i < sram.size(); i++) {
          if (pins[i]) at_inputs[sram[i]] = 1;
          if (data[i]) by_data[sram[i]] = 1;
        }
      }
      for (int t : sram) {
        split.total++;
        if (at_inputs[t] && by_data[t]) split.both++;
        else if (at_inputs[t]) split.inputs_only++;
        else if (by_data[t]) split.data_only++;
        else split.neither++;
      }
    }

    // ------------------------------------------------------------------------
    // Files
    // ------------------------------------------------------------------------
    mkdir(options.out.c_str(), 0755);
    std::string pattern_path = options.out + "/ttu.patterns";
    std::vector<const Frames *> models;
    for (const auto &group : groups) models.push_back(group.get());
    write_patterns(model, patterns, pattern_path, options.netlist, models, grouped);
    write_faults(model, faults, options.out + "/faults.txt");
    RunFacts facts;
    facts.netlist_path = options.netlist;
    facts.edits_path   = options.edits;
    facts.command      = command;
    facts.threads      = options.threads;
    facts.sat_bound    = options.random_only ? std::string("none, random patterns only")
                                             : std::to_string(options.conflicts) + " conflicts a SAT call";
    if (!options.random_only && !groups.empty())
      facts.sat_bound += ", " + std::to_string(options.frame_conflicts) + " on several frames, " +
                         std::to_string(options.frame_targets) + " faults and " +
                         std::to_string(options.select_targets) + " select faults for each kind";
    facts.mode         = options.random_only ? "random only" : "random, then SAT on every fault left";
    if (options.max_patterns < (1 << 30)) facts.mode += ", at most " + std::to_string(options.max_patterns) + " patterns";
    for (size_t group = 0; group < groups.size(); group++) {
      bool zero = groups[group]->memory == Memory::Zero;
      facts.mode += zero ? ", two captures with SRAM read data 0 after a read (" : ", three captures that write and read a word (";
      facts.mode += std::to_string(grouped[group].size()) + " patterns)";
      facts.multiple += (int)grouped[group].size();
      facts.extra += (long)grouped[group].size() * (groups[group]->count - 1);
    }
    facts.seconds = seconds_since(start);
    facts.sram = split;
    write_coverage(model, faults, (int)patterns.size() + facts.multiple + 1, facts, options.out + "/coverage.rpt");

    std::string message;
    int mismatches = check_patterns(model, pattern_path, message, models);
    std::printf("%sread-back of %s: %zu patterns, %d mismatches\n", message.c_str(), pattern_path.c_str(),
                patterns.size() + facts.multiple + 1, mismatches);
    long flush_only = 0;
    for (const Target &target : faults.targets)
      flush_only += target.note == shift_only_note;
    if (flush_only) std::printf("%ld faults only the shift could show are left aborted\n", flush_only);
    std::printf("run time %.1f s\n", seconds_since(start));
    return mismatches ? 1 : 0;
  } catch (const std::exception &error) {
    std::fprintf(stderr, "ttu_atpg: %s\n", error.what());
    return 1;
  }
}
