// ============================================================================
// patterns.cpp
// Hand-off pattern file, its check and the reports
// ============================================================================
#include "patterns.h"

#include <cstdio>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

Pattern empty_pattern(const Model &model) {
  Pattern pattern;
  pattern.inputs.assign(model.inputs.size(), 0);
  pattern.states.assign(model.flops.size(), -1);
  for (size_t i = 0; i < model.inputs.size(); i++)
    if (model.capture_fixed[i] >= 0) pattern.inputs[i] = model.capture_fixed[i];
  for (size_t f = 0; f < model.flops.size(); f++)
    if (model.flops[f].scan) pattern.states[f] = 0;
  return pattern;
}

Batch make_batch(const Model &model, const std::vector<Pattern> &patterns, size_t first, size_t count) {
  Batch batch;
  batch.count = (int)count;
  batch.inputs.assign(model.inputs.size(), 0);
  batch.states.assign(model.flops.size(), 0);
  for (size_t k = 0; k < count; k++) {
    const Pattern &pattern = patterns[first + k];
    uint64_t bit = 1ull << k;
    for (size_t i = 0; i < pattern.inputs.size(); i++)
      if (pattern.inputs[i] == 1) batch.inputs[i] |= bit;
    for (size_t f = 0; f < pattern.states.size(); f++)
      if (pattern.states[f] == 1) batch.states[f] |= bit;
  }
  return batch;
}

// ----------------------------------------------------------------------------
// SHA-256
// ----------------------------------------------------------------------------
std::string sha256_of_file(const std::string &path) {
  static const uint32_t k[64] = {
    0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
    0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
    0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
    0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
    0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
    0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
    0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
    0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2};
  uint32_t h[8] = {0x6a09e667, 0xbb67ae85, 0x3c6ef372, 0xa54ff53a, 0x510e527f, 0x9b05688c, 0x1f83d9ab, 0x5be0cd19};
  std::ifstream file(path, std::ios::binary);
  if (!file) throw std::runtime_error("cannot open " + path);
  std::string data((std::istreambuf_iterator<char>(file)), std::istreambuf_iterator<char>());
  uint64_t bits = (uint64_t)data.size() * 8;
  data.push_back((char)0x80);
  while (data.size() % 64 != 56) data.push_back(0);
  for (int i = 7; i >= 0; i--) data.push_back((char)((bits >> (8 * i)) & 0xff));
  auto rotate = [](uint32_t x, int n) { return (x >> n) | (x << (32 - n)); };
  for (size_t block = 0; block < data.size(); block += 64) {
    uint32_t w[64];
    for (int i = 0; i < 16; i++)
      w[i] = (uint32_t)(uint8_t)data[block + 4 * i] << 24 | (uint32_t)(uint8_t)data[block + 4 * i + 1] << 16 |
             (uint32_t)(uint8_t)data[block + 4 * i + 2] << 8 | (uint32_t)(uint8_t)data[block + 4 * i + 3];
    for (int i = 16; i < 64; i++) {
      uint32_t s0 = rotate(w[i - 15], 7) ^ rotate(w[i - 15], 18) ^ (w[i - 15] >> 3);
      uint32_t s1 = rotate(w[i - 2], 17) ^ rotate(w[i - 2], 19) ^ (w[i - 2] >> 10);
      w[i] = w[i - 16] + s0 + w[i - 7] + s1;
    }
    uint32_t a = h[0], b = h[1], c = h[2], d = h[3], e = h[4], f = h[5], g = h[6], hh = h[7];
    for (int i = 0; i < 64; i++) {
      uint32_t s1 = rotate(e, 6) ^ rotate(e, 11) ^ rotate(e, 25);
      uint32_t choice = (e & f) ^ (~e & g);
      uint32_t t1 = hh + s1 + choice + k[i] + w[i];
      uint32_t s0 = rotate(a, 2) ^ rotate(a, 13) ^ rotate(a, 22);
      uint32_t majority = (a & b) ^ (a & c) ^ (b & c);
      uint32_t t2 = s0 + majority;
      hh = g, g = f, f = e, e = d + t1, d = c, c = b, b = a, a = t1 + t2;
    }
    h[0] += a, h[1] += b, h[2] += c, h[3] += d, h[4] += e, h[5] += f, h[6] += g, h[7] += hh;
  }
  char text[65];
  for (int i = 0; i < 8; i++) std::snprintf(text + 8 * i, 9, "%08x", h[i]);
  return std::string(text, 64);
}

// ----------------------------------------------------------------------------
// Strings of one pattern
// ----------------------------------------------------------------------------
namespace {

char bit_char(uint64_t one, uint64_t zero, int k) {
  if ((one >> k) & 1) return '1';
  if ((zero >> k) & 1) return '0';
  return 'X';
}

// Captured value (complement of QN) from the state variable.
int captured(const Flop &flop, int state) { return flop.qn_inverts ? state : !state; }

std::string unload_string(const Model &model, const Chain &chain, const Frame &frame, int k) {
  std::string text(model.shift, 'X');
  int length = (int)chain.flops.size();
  const Flop &last = model.flops[chain.flops.back()];
  for (int j = 0; j < length; j++) {
    const Flop &flop = model.flops[chain.flops[length - 1 - j]];
    char state = bit_char(frame.one[model.gates[flop.next].output], frame.zero[model.gates[flop.next].output], k);
    if (state == 'X') continue;
    int value = captured(flop, state == '1') ^ flop.inverted ^ last.inverted ^ chain.out_inverted;
    text[j] = value ? '1' : '0';
  }
  return text;
}

std::string chain_test_load(const Model &model) {
  std::string text(model.shift, '0');
  for (int j = 0; j < model.shift; j++) text[j] = flush_character(j) ? '1' : '0';
  return text;
}

std::string chain_test_unload(const Model &model, const Chain &chain) {
  std::string text(model.shift, 'X');
  int length = (int)chain.flops.size();
  const Flop &last = model.flops[chain.flops.back()];
  for (int j = 0; j < length; j++)
    text[j] = (flush_character(model.shift - length + j) ^ last.inverted ^ chain.out_inverted) ? '1' : '0';
  return text;
}

std::string keyword(const std::string &word) {
  std::string text = word;
  do text += ' '; while (text.size() < 10);
  return text;
}

}  // namespace

std::string load_string(const Model &model, const Chain &chain, const Pattern &pattern) {
  std::string text(model.shift, '0');
  int length = (int)chain.flops.size();
  for (int p = 0; p < length; p++) {
    const Flop &flop = model.flops[chain.flops[p]];
    int value = captured(flop, pattern.states[chain.flops[p]]) ^ flop.inverted;
    text[model.shift - 1 - p] = value ? '1' : '0';
  }
  return text;
}

// ----------------------------------------------------------------------------
// Pattern file
// ----------------------------------------------------------------------------
void write_patterns(const Model &model, const std::vector<Pattern> &patterns, const std::string &path,
                    const std::string &netlist_path, const std::vector<const Frames *> &frames,
                    const std::vector<std::vector<Pattern>> &groups) {
  size_t multiple = 0;
  for (const auto &group : groups) multiple += group.size();
  std::ofstream out(path);
  if (!out) throw std::runtime_error("cannot write " + path);
  std::string base = netlist_path.substr(netlist_path.find_last_of('/') + 1);
  if (!multiple) out << "# scan patterns, stuck-at, one capture a pattern after the chain test\n";
  else out << "# scan patterns, stuck-at, several captures with SRAM read data known, then one capture a pattern\n";
  out << keyword("format") << "ttu-scan-patterns 1\n";
  out << keyword("netlist") << base << " " << sha256_of_file(netlist_path) << "\n";
  out << keyword("cycle_ns") << "5.0\n";
  out << keyword("shift") << model.shift << "\n";
  out << keyword("chains") << model.chains.size() << "\n";
  for (const Chain &chain : model.chains) {
    out << keyword("chain") << chain.index << " scan_in[" << chain.index << "] scan_out[" << chain.index
        << "] length " << chain.flops.size() << " out_inverted " << (chain.out_inverted ? 1 : 0) << "\n";
    for (size_t p = 0; p < chain.flops.size(); p++) {
      const Flop &flop = model.flops[chain.flops[p]];
      out << keyword("cell") << p << " " << model.cell_name(flop.cell) << " " << (flop.inverted ? 1 : 0) << "\n";
    }
  }
  out << keyword("inputs");
  for (size_t i = 0; i < model.input_names.size(); i++) out << (i ? " " : "") << model.input_names[i];
  out << "\n" << keyword("outputs");
  for (size_t i = 0; i < model.output_names.size(); i++) out << (i ? " " : "") << model.output_names[i];
  out << "\n" << keyword("shift_pins");
  for (char value : model.shift_values) out << (value ? '1' : '0');
  out << "\n";

  out << keyword("pattern") << 0 << " captures 0\n";
  std::string flush = chain_test_load(model);
  for (const Chain &chain : model.chains) out << keyword("load") << chain.index << " " << flush << "\n";
  for (const Chain &chain : model.chains)
    out << keyword("unload") << chain.index << " " << chain_test_unload(model, chain) << "\n";

  Frame frame;
  size_t inputs = model.inputs.size(), outputs = model.outputs.size();
  size_t number = 1;
  for (size_t group = 0; group < groups.size(); group++) {
    const std::vector<Pattern> &sequences = groups[group];
    const Model &framed = frames.at(group)->model;
    size_t captures = frames[group]->count;
    for (size_t first = 0; first < sequences.size(); first += 64) {
      size_t count = std::min<size_t>(64, sequences.size() - first);
      simulate_good(framed, make_batch(framed, sequences, first, count), frame);
      if (frames[group]->legal(frame, (int)count) != (count == 64 ? ~0ull : (1ull << count) - 1))
        throw std::runtime_error("a multi-capture pattern writes an SRAM that its model holds unwritten");
      for (size_t k = 0; k < count; k++) {
        const Pattern &pattern = sequences[first + k];
        out << keyword("pattern") << number++ << " captures " << captures << "\n";
        for (const Chain &chain : model.chains)
          out << keyword("load") << chain.index << " " << load_string(model, chain, pattern) << "\n";
        for (size_t c = 0; c < captures; c++) {
          out << keyword("force") << c << " ";
          for (size_t i = 0; i < inputs; i++) out << (pattern.inputs[c * inputs + i] ? '1' : '0');
          out << "\n";
        }
        for (size_t c = 0; c < captures; c++) {
          out << keyword("measure") << c << " ";
          for (size_t o = 0; o < outputs; o++) {
            int net = framed.outputs[c * outputs + o];
            out << bit_char(frame.one[net], frame.zero[net], (int)k);
          }
          out << "\n";
        }
        for (const Chain &chain : model.chains)
          out << keyword("unload") << chain.index << " " << unload_string(framed, chain, frame, (int)k) << "\n";
      }
    }
  }
  for (size_t first = 0; first < patterns.size(); first += 64) {
    size_t count = std::min<size_t>(64, patterns.size() - first);
    simulate_good(model, make_batch(model, patterns, first, count), frame);
    for (size_t k = 0; k < count; k++) {
      const Pattern &pattern = patterns[first + k];
      out << keyword("pattern") << multiple + first + k + 1 << " captures 1\n";
      for (const Chain &chain : model.chains)
        out << keyword("load") << chain.index << " " << load_string(model, chain, pattern) << "\n";
      out << keyword("force") << "0 ";
      for (int8_t value : pattern.inputs) out << (value ? '1' : '0');
      out << "\n" << keyword("measure") << "0 ";
      for (int net : model.outputs) out << bit_char(frame.one[net], frame.zero[net], (int)k);
      out << "\n";
      for (const Chain &chain : model.chains)
        out << keyword("unload") << chain.index << " " << unload_string(model, chain, frame, (int)k) << "\n";
    }
  }
}

// ----------------------------------------------------------------------------
// Read-back check
// ----------------------------------------------------------------------------
int check_patterns(const Model &model, const std::string &path, std::string &message,
                   const std::vector<const Frames *> &frames) {
  std::ifstream in(path);
  if (!in) {
    message = "cannot open " + path;
    return 1;
  }
  struct Read {
    int number = -1, captures = 0;
    std::map<int, std::string> loads, unloads, forces, measures;
  };
  std::vector<Read> read;
  std::string line;
  int mismatches = 0;
  std::ostringstream notes;
  auto note = [&](const std::string &text) {
    if (mismatches++ < 10) notes << text << "\n";
  };
  std::map<std::string, int> chain_cells;
  while (std::getline(in, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string word;
    words >> word;
    if (word == "pattern") {
      Read r;
      std::string captures;
      words >> r.number >> captures >> r.captures;
      read.push_back(r);
    } else if (word == "load" || word == "unload" || word == "force" || word == "measure") {
      int index;
      std::string text;
      words >> index >> text;
      if (read.empty()) {
        note("data before the first pattern");
        continue;
      }
      auto &where = word == "load" ? read.back().loads : word == "unload" ? read.back().unloads
                    : word == "force" ? read.back().forces : read.back().measures;
      where[index] = text;
    } else if (word == "shift_pins") {
      std::string values, expected;
      words >> values;
      for (char value : model.shift_values) expected += value ? '1' : '0';
      if (values != expected) note("shift_pins differ");
    } else if (word == "inputs" || word == "outputs") {
      std::vector<std::string> names;
      for (std::string name; words >> name;) names.push_back(name);
      if (names != (word == "inputs" ? model.input_names : model.output_names)) note(word + " differ");
    } else if (word == "shift") {
      int value;
      words >> value;
      if (value != model.shift) note("shift differs");
    } else if (word == "netlist") {
      std::string name, digest;
      words >> name >> digest;
      if (digest.size() != 64) note("netlist digest malformed");
    } else if (word != "format" && word != "cycle_ns" && word != "chains" && word != "chain" && word != "cell") {
      note("unknown line '" + word + "'");
    }
  }
  if (read.empty() || read[0].number != 0 || read[0].captures != 0) note("pattern 0 is not the chain test");
  for (size_t n = 0; n < read.size(); n++)
    if (read[n].number != (int)n) note("pattern numbers are not consecutive");

  // Chain test
  if (!read.empty())
    for (const Chain &chain : model.chains) {
      if (read[0].loads[chain.index] != chain_test_load(model)) note("pattern 0 load " + std::to_string(chain.index));
      if (read[0].unloads[chain.index] != chain_test_unload(model, chain))
        note("pattern 0 unload " + std::to_string(chain.index));
    }

  // Capture patterns, rebuilt from the file. A pattern whose model holds
  // every SRAM unwritten must come before every pattern that may write.
  std::vector<Pattern> patterns;
  std::vector<size_t> single_number;
  std::vector<std::vector<Pattern>> sequences(frames.size());
  std::vector<std::vector<size_t>> double_number(frames.size());
  bool may_write = false;
  for (size_t n = 1; n < read.size(); n++) {
    int captures = read[n].captures;
    int group = -1;
    for (size_t g = 0; g < frames.size(); g++)
      if (frames[g]->count == captures) group = (int)g;
    if (captures != 1 && group < 0) {
      note("pattern " + std::to_string(n) + " has " + std::to_string(captures) + " captures, which no model covers");
      continue;
    }
    bool unwritten = group >= 0 && frames[group]->memory == Memory::Zero;
    if (unwritten && may_write) note("pattern " + std::to_string(n) + " rests on unwritten SRAMs after a write");
    if (!unwritten) may_write = true;
    Pattern pattern = empty_pattern(group >= 0 ? frames[group]->model : model);
    size_t width = model.inputs.size();
    for (int c = 0; c < captures; c++) {
      const std::string &force = read[n].forces[c];
      if (force.size() != width) {
        note("pattern " + std::to_string(n) + " force width");
        continue;
      }
      for (size_t i = 0; i < width; i++) pattern.inputs[c * width + i] = force[i] == '1';
      for (size_t i = 0; i < width; i++)
        if (model.capture_fixed[i] >= 0 && pattern.inputs[c * width + i] != model.capture_fixed[i])
          note("pattern " + std::to_string(n) + " forces " + model.input_names[i] + " to the wrong value");
    }
    for (const Chain &chain : model.chains) {
      const std::string &load = read[n].loads[chain.index];
      if ((int)load.size() != model.shift) {
        note("pattern " + std::to_string(n) + " load width");
        continue;
      }
      for (size_t p = 0; p < chain.flops.size(); p++) {
        const Flop &flop = model.flops[chain.flops[p]];
        int value = (load[model.shift - 1 - p] == '1') ^ flop.inverted;
        pattern.states[chain.flops[p]] = (int8_t)(flop.qn_inverts ? value : !value);
      }
    }
    if (group >= 0) {
      sequences[group].push_back(pattern);
      double_number[group].push_back(n);
    } else {
      patterns.push_back(pattern);
      single_number.push_back(n);
    }
  }
  Frame frame;
  for (size_t group = 0; group < frames.size(); group++) {
    const Model &framed = frames[group]->model;
    size_t captures = frames[group]->count;
    for (size_t first = 0; first < sequences[group].size(); first += 64) {
      size_t count = std::min<size_t>(64, sequences[group].size() - first);
      simulate_good(framed, make_batch(framed, sequences[group], first, count), frame);
      uint64_t legal = frames[group]->legal(frame, (int)count);
      for (size_t k = 0; k < count; k++) {
        Read &r = read[double_number[group][first + k]];
        if (!((legal >> k) & 1)) note("pattern " + std::to_string(r.number) + " writes an SRAM");
        size_t outputs = model.outputs.size();
        for (size_t c = 0; c < captures; c++) {
          std::string measure;
          for (size_t o = 0; o < outputs; o++) {
            int net = framed.outputs[c * outputs + o];
            measure += bit_char(frame.one[net], frame.zero[net], (int)k);
          }
          if (measure != r.measures[(int)c])
            note("pattern " + std::to_string(r.number) + " measure " + std::to_string(c) + " differs");
        }
        for (const Chain &chain : model.chains)
          if (unload_string(framed, chain, frame, (int)k) != r.unloads[chain.index])
            note("pattern " + std::to_string(r.number) + " unload " + std::to_string(chain.index) + " differs");
      }
    }
  }
  for (size_t first = 0; first < patterns.size(); first += 64) {
    size_t count = std::min<size_t>(64, patterns.size() - first);
    simulate_good(model, make_batch(model, patterns, first, count), frame);
    for (size_t k = 0; k < count; k++) {
      Read &r = read[single_number[first + k]];
      std::string measure;
      for (int net : model.outputs) measure += bit_char(frame.one[net], frame.zero[net], (int)k);
      if (measure != r.measures[0]) note("pattern " + std::to_string(r.number) + " measure differs");
      for (const Chain &chain : model.chains)
        if (unload_string(model, chain, frame, (int)k) != r.unloads[chain.index])
          note("pattern " + std::to_string(r.number) + " unload " + std::to_string(chain.index) + " differs");
    }
  }
  message = notes.str();
  return mismatches;
}

// ----------------------------------------------------------------------------
// Fault list and coverage
// ----------------------------------------------------------------------------
static std::string token(const std::string &unit) {
  std::string text = unit;
  for (char &c : text)
    if (c == ' ') c = '_';
  return text;
}

void write_faults(const Model &model, const FaultList &faults, const std::string &path) {
  std::ofstream out(path);
  if (!out) throw std::runtime_error("cannot write " + path);
  out << "# instance pin stuck class pattern unit\n";
  for (size_t t = 0; t < faults.targets.size(); t++) {
    const Target &target = faults.targets[t];
    out << faults.describe(model, (int)t) << " " << class_name(target.status) << " ";
    bool shown = target.status == Class::Detected || target.status == Class::Chain;
    if (shown) out << target.pattern;
    else out << "-";
    out << " " << token(faults.unit_names[faults.target_unit[t]]) << "\n";
  }
}

void write_coverage(const Model &model, const FaultList &faults, int pattern_count, const RunFacts &facts,
                    const std::string &path) {
  const Class classes[] = {Class::Detected, Class::Chain, Class::Bist,     Class::Redundant, Class::Blocked,
                           Class::Unused,   Class::Sram,  Class::OffChain, Class::Aborted,   Class::Open};
  size_t units = faults.unit_names.size();
  std::vector<std::map<Class, long>> by_unit(units);
  std::map<Class, long> collapsed, uncollapsed;
  for (size_t t = 0; t < faults.targets.size(); t++) {
    collapsed[faults.targets[t].status]++;
    by_unit[faults.target_unit[t]][faults.targets[t].status]++;
  }
  for (const Fault &fault : faults.faults) uncollapsed[faults.targets[fault.group].status]++;
  // Detected and chain faults, with bist ones if asked, over all faults but
  // the unused ones and, for test coverage, the redundant ones and, unless
  // asked, the blocked ones. Negative where no fault is left to count.
  auto coverage = [](std::map<Class, long> &count, bool with_bist, bool test, bool blocked_untested) {
    long total = 0;
    for (auto &entry : count) total += entry.second;
    long found = count[Class::Detected] + count[Class::Chain] + (with_bist ? count[Class::Bist] : 0);
    long base  = total - count[Class::Unused];
    if (test) base -= count[Class::Redundant] + (blocked_untested ? 0 : count[Class::Blocked]);
    return base > 0 ? 100.0 * found / base : -1.0;
  };

  std::ofstream out(path);
  if (!out) throw std::runtime_error("cannot write " + path);
  char line[320];
  out << "Stuck-at coverage of " << facts.netlist_path << "\n\n";
  long cells = 0;
  for (const Cell &cell : model.cells)
    if (!cell.macro && !cell.spare && !cell.in_use && cell.lib) cells++;
  std::snprintf(line, sizeof line, "%-24s %10ld\n", "standard cells", cells);
  out << line;
  std::snprintf(line, sizeof line, "%-24s %10d\n", "spare cells",
                model.spares + model.spares_listed + model.spare_ties);
  out << line;
  if (model.edit_table) {
    std::snprintf(line, sizeof line, "%-24s %10d\n", "spare cells in use", model.spares_listed);
    out << line;
    std::snprintf(line, sizeof line, "%-24s %10d\n", "spare tie cells in use", model.spare_ties);
    out << line;
    out << "edit table               " << facts.edits_path << "\n";
  }
  std::snprintf(line, sizeof line, "%-24s %10zu\n", "faults, uncollapsed", faults.faults.size());
  out << line;
  std::snprintf(line, sizeof line, "%-24s %10zu\n\n", "faults, collapsed", faults.targets.size());
  out << line;

  std::snprintf(line, sizeof line, "%-42s %12s %12s\n", "class", "collapsed", "uncollapsed");
  out << line;
  for (Class c : classes) {
    if (c == Class::Open && !collapsed[c]) continue;
    std::snprintf(line, sizeof line, "%-42s %12ld %12ld\n", class_name(c), collapsed[c], uncollapsed[c]);
    out << line;
  }
  out << "\n";
  struct Figure {
    const char *name;
    bool        with_bist, test, blocked_untested;
  };
  const Figure figures[] = {
    {"test coverage", false, true, false},
    {"test coverage with bist", true, true, false},
    {"test coverage, blocked untested", false, true, true},
    {"test coverage with bist, blocked untested", true, true, true},
    {"fault coverage", false, false, false},
    {"fault coverage with bist", true, false, false},
  };
  auto percent = [](double value, int width) {
    char text[32];
    if (value < 0) std::snprintf(text, sizeof text, "%*s", width, "-");
    else std::snprintf(text, sizeof text, "%*.2f%%", width - 1, value);
    return std::string(text);
  };
  for (const Figure &figure : figures) {
    std::snprintf(line, sizeof line, "%-42s %s %s\n", figure.name,
                  percent(coverage(collapsed, figure.with_bist, figure.test, figure.blocked_untested), 12).c_str(),
                  percent(coverage(uncollapsed, figure.with_bist, figure.test, figure.blocked_untested), 12).c_str());
    out << line;
  }
  out << "\nTest coverage counts detected and chain faults over all faults but the\n"
         "redundant, blocked and unused ones, and fault coverage over all faults but\n"
         "the unused ones. With bist, the bist class counts as detected; with blocked\n"
         "untested, the blocked class stays in the count of faults. The unused class\n";
  if (!model.edit_table)
    out << "holds every fault of the spare cells.\n\n";
  else
    out << "holds every fault of the spare cells that the edit table leaves out of\n"
           "use. The spare cells in use and the spare tie cells that hold their tied\n"
           "inputs are logic, with their faults in the other classes.\n\n";

  out << "By unit, collapsed faults. A combinational cell belongs to the unit of the\n"
         "nearest register, port or SRAM pin that it feeds, counted in cells; the\n"
         "clock network belongs to clock and reset, the memory test logic with the\n"
         "cells that feed only it to memory test, and the "
      << (model.edit_table ? "unused spare cells to spare.\n\n" : "spare cells to spare.\n\n");
  std::snprintf(line, sizeof line, "%-16s %7s %8s %7s %6s %9s %7s %6s %6s %9s %7s %8s %9s\n", "unit", "faults",
                "detected", "chain", "bist", "redundant", "blocked", "unused", "sram", "off_chain", "aborted",
                "test cov", "with bist");
  out << line;
  for (size_t u = 0; u < units; u++) {
    long total = 0;
    for (auto &entry : by_unit[u]) total += entry.second;
    if (total == 0) continue;
    std::map<Class, long> &count = by_unit[u];
    std::snprintf(line, sizeof line, "%-16s %7ld %8ld %7ld %6ld %9ld %7ld %6ld %6ld %9ld %7ld %s %s\n",
                  faults.unit_names[u].c_str(), total, count[Class::Detected], count[Class::Chain],
                  count[Class::Bist], count[Class::Redundant], count[Class::Blocked], count[Class::Unused],
                  count[Class::Sram], count[Class::OffChain], count[Class::Aborted] + count[Class::Open],
                  percent(coverage(count, false, true, false), 8).c_str(),
                  percent(coverage(count, true, true, false), 9).c_str());
    out << line;
  }

  // Bypass mux faults by kind
  std::map<Class, long> legs, selects;
  for (const Target &target : faults.targets) {
    if (target.mux == MuxFault::MemoryLeg) legs[target.status]++;
    if (target.mux == MuxFault::Select) selects[target.status]++;
  }
  out << "\nBypass mux faults, collapsed: the memory leg (A1 stuck at 0 or 1, A2 stuck\n"
         "at 0, B2 stuck at 1) and the select stuck at the memory value (A2 stuck at 1).\n\n";
  std::snprintf(line, sizeof line, "%-16s %7s %8s %6s %9s %7s %6s %7s\n", "kind", "faults", "detected", "bist",
                "redundant", "blocked", "sram", "aborted");
  out << line;
  for (auto *kind : {&legs, &selects}) {
    long total = 0;
    for (auto &entry : *kind) total += entry.second;
    std::snprintf(line, sizeof line, "%-16s %7ld %8ld %6ld %9ld %7ld %6ld %7ld\n",
                  kind == &legs ? "memory leg" : "select", total, (*kind)[Class::Detected] + (*kind)[Class::Chain],
                  (*kind)[Class::Bist], (*kind)[Class::Redundant], (*kind)[Class::Blocked], (*kind)[Class::Sram],
                  (*kind)[Class::Aborted] + (*kind)[Class::OffChain]);
    out << line;
  }

  // Causes of the untested classes
  std::map<std::pair<Class, std::string>, long> causes;
  for (const Target &target : faults.targets)
    if (target.status != Class::Detected && target.status != Class::Chain)
      causes[{target.status, target.note.empty() ? std::string("none recorded") : target.note}]++;
  out << "\nFaults left untested by class and cause, collapsed.\n\n";
  std::snprintf(line, sizeof line, "%-10s %7s  %s\n", "class", "faults", "cause");
  out << line;
  for (Class c : classes)
    for (auto &entry : causes)
      if (entry.first.first == c) {
        std::snprintf(line, sizeof line, "%-10s %7ld  %s\n", class_name(c), entry.second, entry.first.second.c_str());
        out << line;
      }

  if (facts.sram.total) {
    out << "\nThe sram class by where 1,024 random patterns show it: at the SRAM inputs\n"
           "with the read data unknown, or through read data made known and free.\n\n";
    std::snprintf(line, sizeof line, "%-32s %10ld\n", "at the SRAM inputs only", facts.sram.inputs_only);
    out << line;
    std::snprintf(line, sizeof line, "%-32s %10ld\n", "through read data only", facts.sram.data_only);
    out << line;
    std::snprintf(line, sizeof line, "%-32s %10ld\n", "either way", facts.sram.both);
    out << line;
    std::snprintf(line, sizeof line, "%-32s %10ld\n", "by neither", facts.sram.neither);
    out << line;
  }

  long cycles = (long)model.shift;
  cycles += (long)model.shift;  // pattern 0, no capture
  for (int p = 1; p < pattern_count; p++) cycles += model.shift + 1;
  cycles += facts.extra;
  std::snprintf(line, sizeof line, "\n%-24s %10d\n", "patterns", pattern_count);
  out << line;
  if (facts.multiple) {
    std::snprintf(line, sizeof line, "%-24s %10d\n", "multi-capture patterns", facts.multiple);
    out << line;
  }
  std::snprintf(line, sizeof line, "%-24s %10ld\n", "tester cycles", cycles);
  out << line;
  std::snprintf(line, sizeof line, "%-24s %10.1f us\n", "tester time at 200 MHz", cycles * 5.0 / 1000.0);
  out << line;
  std::snprintf(line, sizeof line, "%-24s %10.1f s on %d threads\n", "run time", facts.seconds, facts.threads);
  out << line;
  out << "mode                     " << facts.mode << "\n";
  out << "SAT bound                " << facts.sat_bound << "\n";
  out << "command                  " << facts.command << "\n";
}
