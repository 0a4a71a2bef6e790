// ============================================================================
// edits.h
// Edit table of the spare cells in use
// ============================================================================
#pragma once

#include "liberty.h"
#include "netlist.h"

#include <string>
#include <utility>
#include <vector>

struct Takeover {
  std::string  instance;
  std::string  pin;
  std::string  old_net;
};

struct Edit {
  int                                               line = 0;
  std::string                                       spare;
  std::string                                       function;
  std::vector<std::pair<std::string, std::string>>  inputs;     // pin, net
  std::pair<std::string, std::string>               output;     // pin, net
  std::vector<Takeover>                             replaces;
};

struct EditTable {
  std::string        path;
  std::vector<Edit>  edits;

  void read(const std::string &table_path);
};

// Spare cells that the table puts in use, per netlist instance: 1 for a
// listed spare, 2 for a spare tie cell that holds tied inputs of one. Stops
// where a row differs from the netlist.
std::vector<char> spares_in_use(const EditTable &table, const Netlist &netlist, const Library &library);
