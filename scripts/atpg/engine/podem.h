// Path-oriented test search on the capture circuit
#pragma once

#include "capture.h"

struct SearchTables {
  int mode = MODE_NORMAL;
  std::vector<uint8_t> base;                  // values with every free input X
  std::vector<uint32_t> control0, control1;   // effort to set a node to 0 or 1
  std::vector<uint32_t> distance;             // levels to the nearest compared node
};

SearchTables make_tables(const Capture& capture, int mode);

enum Verdict { FOUND, UNTESTABLE, ABORTED };

class Searcher {
 public:
  Searcher(const Capture& capture, const SearchTables& tables);
  // On FOUND, cube holds the free inputs and their values
  Verdict run(int model_node, int stuck, int backtrack_limit, std::vector<std::pair<int, int>>& cube);
  long backtracks = 0;

 private:
  const Capture& capture_;
  const Graph& graph_;
  const SearchTables& tables_;
  std::vector<uint8_t> good_, faulty_;
  std::vector<uint32_t> dirty_, cone_, queued_, injected_, visited_;
  std::vector<int> dirty_list_;
  std::vector<std::vector<int>> buckets_;
  uint32_t epoch_ = 0, round_ = 0, visit_ = 0;
  int stuck_ = 0;
  std::vector<int> copies_;
  bool observed_ = false;
  int low_ = 0, high_ = -1;

  void schedule(int node);
  void set(int node, uint8_t good, uint8_t faulty);
  void propagate();
  void assign(int input, int value);
  uint8_t evaluate(int node, const std::vector<uint8_t>& values) const;
  bool effect(int node) const { return good_[node] < 2 && faulty_[node] < 2 && good_[node] != faulty_[node]; }
  bool open(int node) const { return good_[node] == 2 || faulty_[node] == 2; }
  bool x_path(int node);
  int objective(int gate, int& node, int& value);
  bool backtrace(int node, int value, int& input, int& input_value) const;
  uint32_t control(int node, int value) const { return value ? tables_.control1[node] : tables_.control0[node]; }
};
