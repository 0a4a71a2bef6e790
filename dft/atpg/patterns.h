// ============================================================================
// patterns.h
// Test patterns, hand-off file and coverage report
// ============================================================================
#pragma once

#include "faults.h"
#include "frames.h"
#include "model.h"
#include "simulate.h"

#include <cstdint>
#include <string>
#include <vector>

// One capture pattern, two-valued: force line and scan flip-flop states.
struct Pattern {
  std::vector<int8_t> inputs;    // per entry of Model::inputs
  std::vector<int8_t> states;    // per flop, the state variable; -1 off the chains
};

Pattern empty_pattern(const Model &model);
Batch make_batch(const Model &model, const std::vector<Pattern> &patterns, size_t first, size_t count);

struct SramSplit {
  long total = 0, inputs_only = 0, data_only = 0, both = 0, neither = 0;
};

struct RunFacts {
  std::string  netlist_path;
  std::string  edits_path;     // empty without an edit table
  std::string  command;
  double       seconds = 0;
  int          threads = 0;
  std::string  sat_bound;
  std::string  mode;
  SramSplit    sram;
  int          multiple = 0;   // patterns of more than one capture
  long         extra = 0;      // their captures beyond the first
};

// Pattern 0 is the chain test, the multi-capture groups follow it in order,
// each with its frame model, then the one-capture patterns.
void write_patterns(const Model &model, const std::vector<Pattern> &patterns, const std::string &path,
                    const std::string &netlist_path, const std::vector<const Frames *> &frames = {},
                    const std::vector<std::vector<Pattern>> &groups = {});
// Simulates every pattern of a written file again; returns mismatches. A
// pattern of k > 1 captures is simulated on the frame model of k frames.
int check_patterns(const Model &model, const std::string &path, std::string &message,
                   const std::vector<const Frames *> &frames = {});
void write_faults(const Model &model, const FaultList &faults, const std::string &path);
void write_coverage(const Model &model, const FaultList &faults, int pattern_count, const RunFacts &facts,
                    const std::string &path);
std::string sha256_of_file(const std::string &path);
std::string load_string(const Model &model, const Chain &chain, const Pattern &pattern);
