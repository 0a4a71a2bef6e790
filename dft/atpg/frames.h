// ============================================================================
// frames.h
// Capture frames in which SRAM read data become known
// ============================================================================
#pragma once

#include "faults.h"
#include "model.h"
#include "simulate.h"

#include <cstdint>
#include <vector>

// Each frame's next states are the next frame's states, and inputs hold the
// force lines of the captures in order. Two SRAM models are offered:
// Zero, two frames: an SRAM that the first capture reads while no word was
// ever written returns 0 in the second frame.
// Written, three frames: an SRAM that the second capture reads at the address
// that the first capture wrote returns the written data in the third frame.
// Read data are unknown in every other case.
enum class Memory { Zero, Written };

struct Frames {
  Memory                         memory = Memory::Zero;
  int                            count = 2;
  Model                          model;
  int                            base_nets = 0;
  int                            base_inputs = 0;
  std::vector<std::vector<int>>  nets;          // per frame, the net of each base net
  std::vector<std::vector<int>>  gates;         // per frame, the gate of each base gate
  std::vector<std::vector<int>>  read_data;     // per macro, read data nets that rest on the SRAM model
  std::vector<int>               writes;        // ce_in & we_in of every macro in every frame
  std::vector<int>               write_enables; // we_in of every macro in every frame
  std::vector<uint32_t>          write_reach;   // per net, the macros whose write it can change

  void build(const Model &base, Memory kind);
  Site site(const Model &base, const FaultList &faults, int target) const;
  // Patterns of a batch that the SRAM model allows: with Zero, those that
  // write no SRAM in any capture.
  uint64_t legal(const Frame &frame, int patterns) const;
};

// Whether every SRAM's ce_in is 0 in shift whatever the states hold.
bool idle_in_shift(const Model &base);

// Test cube that holds every SRAM's we_in at 0 in both captures, so that
// reads stay possible, found by backtrace on the two frames; false when none
// was found.
bool no_write_cube(const Frames &frames, std::vector<int8_t> &inputs, std::vector<int8_t> &states, uint64_t seed);
