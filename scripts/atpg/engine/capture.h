// One-capture circuit and its parallel-pattern fault simulation
#pragma once

#include "model.h"

enum InputKind : uint8_t { IN_NONE, IN_STATE, IN_CAPTURE, IN_MACRO, IN_RESET, IN_TEST_MODE, IN_SCAN_EN };

// Which held inputs become free: normal capture, macro outputs free, everything free
enum Mode { MODE_NORMAL = 0, MODE_MACRO_FREE = 1, MODE_ALL_FREE = 2 };

struct Capture {
  bool reset_pattern = false;
  Graph graph;
  std::vector<uint8_t> input_kind;
  std::vector<int> input_ref;
  std::vector<int> copy_begin, copy_list;  // model node -> its copies here
  std::vector<int> state;                  // per flop: loaded state input, -1 when not on a chain
  std::vector<int> capture_input;          // per model.capture_inputs entry
  std::vector<int> unload;                 // per flop: stored value after capture
  std::vector<int> output;                 // per model output: value in C1
  std::vector<int> observe;                // compared nodes
  std::vector<char> is_observe;

  const int* copies(int model_node) const { return copy_list.data() + copy_begin[model_node]; }
  int copy_count(int model_node) const { return copy_begin[model_node + 1] - copy_begin[model_node]; }
  bool input_free(int node, int mode) const;
  int input_fixed(int node, int mode) const;  // 0, 1 or 2 (X) for a held input
};

Capture build_capture(const Model& model, bool reset_pattern);

struct Pattern {
  bool reset = false;
  std::vector<uint8_t> load;  // per flop, stored value
  std::vector<uint8_t> pi;    // per capture input
};

// Good values of up to 64 patterns; macro_value 2 leaves the macro outputs X
void simulate_good(const Capture& capture, const std::vector<const Pattern*>& patterns, int macro_value,
                   std::vector<Word>& good);

struct Scratch {
  std::vector<Word> faulty;
  std::vector<uint32_t> stamp, queued, injected;
  uint32_t epoch = 0;
  std::vector<std::vector<int>> buckets;
  void prepare(const Capture& capture);
};

// Lanes of `valid` in which the fault is seen at a compared node. With `full` unset the
// search stops at the first compared node that shows it.
uint64_t detect_fault(const Capture& capture, const std::vector<Word>& good, uint64_t valid, int model_node,
                      int stuck, Scratch& scratch, bool full);

// The same answer by evaluating the whole circuit, for cross-checks
uint64_t detect_fault_full(const Capture& capture, const std::vector<Word>& good, uint64_t valid, int model_node,
                           int stuck);
