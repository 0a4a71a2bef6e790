// ============================================================================
// faults.h
// Stuck-at fault list, collapsing and structural classes
// ============================================================================
#pragma once

#include "model.h"

#include <cstdint>
#include <string>
#include <vector>

// Unused holds every fault of a spare cell, which drives nothing until an
// ECO connects it. The spares of the edit table are logic, with their
// faults in the other classes.
enum class Class : uint8_t { Open, Detected, Chain, Bist, Redundant, Blocked, Sram, OffChain, Aborted, Unused };

// Bypass mux faults: the memory leg (tested by the March run in functional
// mode) and the select stuck at the memory value.
enum class MuxFault : uint8_t { None, MemoryLeg, Select };

const char *class_name(Class value);

struct Fault {
  int       cell;
  int       pin;            // index into the cell's pins
  uint8_t   value;          // stuck value
  int       group;          // representative fault of the equivalence class
};

struct Target {
  int       fault;          // representative
  Class     status = Class::Open;
  int       pattern = -1;
  bool      shift = false;  // can change what the chains shift
  bool      rule = false;   // classed by the clock rule or by structure
  MuxFault  mux = MuxFault::None;
  std::string note;
};

// Where a fault forces a value in the gate model.
struct Site {
  int                  net = -1;   // stem: net forced
  std::vector<int>     later;      // stem in later capture frames
  std::vector<PinUse>  uses;       // branch: gate inputs forced
  std::vector<int>     unknown;    // nets the faulty machine leaves unknown
  uint8_t              value = 0;
};

struct FaultList {
  std::vector<Fault>        faults;        // uncollapsed
  std::vector<Target>       targets;       // collapsed
  std::vector<std::string>  unit_names;
  std::vector<int>          target_unit;

  void build(Model &model);
  Site site(const Model &model, int target) const;
  std::string describe(const Model &model, int target) const;

 private:
  void collapse(const Model &model);
  void classify_spares(const Model &model);
  void classify_test_mode_pins(const Model &model);
  void classify_structure(Model &model);
  void assign_units(Model &model);
  void mark_mux_faults(const Model &model);
};
