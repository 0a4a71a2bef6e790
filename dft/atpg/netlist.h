// ============================================================================
// netlist.h
// Flat structural Verilog netlist
// ============================================================================
#pragma once

#include <string>
#include <unordered_map>
#include <utility>
#include <vector>

struct Port {
  std::string  name;       // bus bits as name[i]
  bool         input;
  int          net;
};

struct Instance {
  std::string                                       name;
  std::string                                       type;
  std::vector<std::pair<std::string, std::vector<int>>> pins;   // nets most significant first
};

struct Netlist {
  std::string                           top;
  std::vector<std::string>              net_names;
  std::unordered_map<std::string, int>  net_ids;
  std::vector<Port>                     ports;
  std::vector<Instance>                 instances;
  int                                   constant_zero = -1;
  int                                   constant_one  = -1;

  int  net(const std::string &name);
  int  find_net(const std::string &name) const;
  void read(const std::string &path, const std::string &top_module);
};
