// ============================================================================
// simulate.h
// Bit-parallel three-valued fault simulation
// ============================================================================
#pragma once

#include "faults.h"
#include "model.h"

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

// Up to 64 two-valued patterns, one bit each.
struct Batch {
  int                    count = 0;
  std::vector<uint64_t>  inputs;    // per entry of Model::inputs
  std::vector<uint64_t>  states;    // per flop, the state variable
};

struct Frame {
  std::vector<uint64_t> one, zero;
};

// Unbound frees test_mode, scan_en and scan_in on top of AllFree.
enum class Unknowns { Held, MacroFree, OffChainFree, AllFree, Unbound };

// Observation points beyond the measured outputs and the captured states.
enum Observe : uint8_t { ObserveOutput = 1, ObserveMacro = 2 };

void simulate_good(const Model &model, const Batch &batch, Frame &frame, Unknowns unknowns = Unknowns::Held,
                   uint64_t seed = 0);

class FaultSimulator {
 public:
  explicit FaultSimulator(const Model &model);
  // Patterns of the batch that detect the fault, given the good frame.
  uint64_t detect(const Frame &good, const Site &site, bool macro_pins = false, bool stop_early = true);

 private:
  const Model                     &model;
  std::vector<uint64_t>            one, zero;
  std::vector<uint32_t>            stamp;
  std::vector<uint32_t>            queued;
  std::vector<uint32_t>            pinned;          // nets held by the fault: value 0, 1 or 2 (unknown)
  std::vector<uint8_t>             pinned_value;
  std::vector<std::vector<int>>    buckets;
  std::vector<uint8_t>             observe;
  uint32_t                         now = 0;
};

void parallel_for(int count, int threads, const std::function<void(int, int)> &work);

// Sequential simulation of the chain test over the faults that can change
// what the chains shift; returns the detected targets. The next load, one
// string per chain, is shifted in while the chain test unloads; without it
// scan_in is unknown then.
// With split at 0 or 1, the faulty flip-flop of each fault on a flip-flop
// pin starts at that state instead of unknown.
std::vector<char> flush_simulate(const Model &model, const FaultList &faults, const std::vector<int> &candidates,
                                 int threads, const std::vector<std::string> *next_load = nullptr, int split = -1);

// Load, capture and unload of one capture pattern for faults of the shift
// path; returns the targets that its measure or unload shows.
std::vector<char> pattern_simulate(const Model &model, const FaultList &faults, const std::vector<int> &candidates,
                                   int threads, const std::vector<std::string> &load,
                                   const std::vector<int8_t> &force, const std::vector<std::string> &next_load);

// Load character of the chain test in shift cycle j.
inline int flush_character(int j) { return (j % 4) >= 2; }
