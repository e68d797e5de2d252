// Chain test: shift-mode simulation of the 0011 sequence with fault simulation
#pragma once

#include "model.h"
#include "util.h"

struct ChainTest {
  int flush = 0, compare = 0;
  std::vector<char> affects_shift;  // per fault given
  std::vector<char> detected;       // per fault given
  std::vector<std::string> stream_in, stream_out;  // per chain, pin values a cycle: 0/1, X before the compare window
  long groups = 0, simulated = 0, broad = 0, largest = 0, node_cycles = 0;
  double good_seconds = 0, seconds = 0;
  long sampled = 0, checked = 0;  // whole-netlist cross-check: faults sampled, of them detected
};

ChainTest run_chain_test(const Model& model, const std::vector<const Fault*>& faults, int threads,
                         const Deadline& deadline);
