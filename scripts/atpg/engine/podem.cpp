// PODEM with event-driven implication in good and faulty machines
#include "podem.h"

#include <algorithm>

namespace {

constexpr uint32_t HARD = 1u << 30;

uint32_t sum(uint32_t a, uint32_t b) { return std::min<uint64_t>((uint64_t)a + b, HARD); }

uint8_t eval3(int op, const int* inputs, int count, const std::vector<uint8_t>& values) {
  switch (op) {
    case OP_CONST0: return 0;
    case OP_CONST1: return 1;
    case OP_CONSTX: return 2;
    case OP_BUF: return values[inputs[0]];
    case OP_NOT: { uint8_t v = values[inputs[0]]; return v == 2 ? 2 : v ^ 1; }
    case OP_AND: case OP_NAND: case OP_OR: case OP_NOR: {
      int controlling = (op == OP_AND || op == OP_NAND) ? 0 : 1;
      bool unknown = false;
      uint8_t result = 2;
      for (int i = 0; i < count; i++) {
        uint8_t v = values[inputs[i]];
        if (v == controlling) { result = (uint8_t)controlling; break; }
        if (v == 2) unknown = true;
      }
      if (result == 2) {
        if (unknown) return 2;
        result = (uint8_t)(controlling ^ 1);
      }
      return (op == OP_NAND || op == OP_NOR) ? result ^ 1 : result;
    }
    case OP_XOR: case OP_XNOR: {
      uint8_t result = op == OP_XNOR ? 1 : 0;
      for (int i = 0; i < count; i++) {
        uint8_t v = values[inputs[i]];
        if (v == 2) return 2;
        result ^= v;
      }
      return result;
    }
    case OP_MUX: {
      uint8_t s = values[inputs[0]], a0 = values[inputs[1]], a1 = values[inputs[2]];
      if (s == 0) return a0;
      if (s == 1) return a1;
      return a0 == a1 ? a0 : 2;
    }
  }
  return 2;
}

}  // namespace

SearchTables make_tables(const Capture& capture, int mode) {
  const Graph& graph = capture.graph;
  int n = graph.size();
  SearchTables tables;
  tables.mode = mode;
  tables.base.assign(n, 2);
  tables.control0.assign(n, HARD);
  tables.control1.assign(n, HARD);
  for (int node : graph.order) {
    const int* in = graph.in(node);
    int count = graph.in_count(node);
    int op = graph.op[node];
    uint32_t c0 = HARD, c1 = HARD;
    if (op == OP_SOURCE) {
      if (capture.input_free(node, mode)) {
        c0 = c1 = 1;
        tables.base[node] = 2;
      } else {
        int value = capture.input_fixed(node, mode);
        tables.base[node] = (uint8_t)value;
        if (value == 0) c0 = 0;
        if (value == 1) c1 = 0;
      }
    } else {
      tables.base[node] = eval3(op, in, count, tables.base);
      switch (op) {
        case OP_CONST0: c0 = 0; break;
        case OP_CONST1: c1 = 0; break;
        case OP_CONSTX: break;
        case OP_BUF: c0 = tables.control0[in[0]]; c1 = tables.control1[in[0]]; break;
        case OP_NOT: c0 = tables.control1[in[0]]; c1 = tables.control0[in[0]]; break;
        case OP_AND: case OP_NAND: case OP_OR: case OP_NOR: {
          bool is_and = op == OP_AND || op == OP_NAND;
          const auto& all = is_and ? tables.control1 : tables.control0;
          const auto& any = is_and ? tables.control0 : tables.control1;
          uint32_t every = 0, easiest = HARD;
          for (int i = 0; i < count; i++) {
            every = sum(every, all[in[i]]);
            easiest = std::min(easiest, any[in[i]]);
          }
          uint32_t out_all = sum(every, 1), out_any = sum(easiest, 1);
          // out_all gives the non-controlled value: 1 for and, 0 for or
          uint32_t value1 = is_and ? out_all : out_any;
          uint32_t value0 = is_and ? out_any : out_all;
          if (op == OP_NAND || op == OP_NOR) std::swap(value0, value1);
          c0 = value0;
          c1 = value1;
          break;
        }
        case OP_XOR: case OP_XNOR: {
          uint32_t even = tables.control0[in[0]], odd = tables.control1[in[0]];
          for (int i = 1; i < count; i++) {
            uint32_t b0 = tables.control0[in[i]], b1 = tables.control1[in[i]];
            uint32_t next_even = std::min(sum(even, b0), sum(odd, b1));
            uint32_t next_odd = std::min(sum(even, b1), sum(odd, b0));
            even = next_even;
            odd = next_odd;
          }
          c0 = sum(even, 1);
          c1 = sum(odd, 1);
          if (op == OP_XNOR) std::swap(c0, c1);
          break;
        }
        case OP_MUX: {
          int s = in[0], a0 = in[1], a1 = in[2];
          auto cost = [&](int v) {
            const auto& table = v ? tables.control1 : tables.control0;
            uint32_t best = std::min(sum(tables.control0[s], table[a0]), sum(tables.control1[s], table[a1]));
            best = std::min(best, sum(table[a0], table[a1]));
            return sum(best, 1);
          };
          c0 = cost(0);
          c1 = cost(1);
          break;
        }
      }
      if (tables.base[node] == 0) c0 = 0;
      if (tables.base[node] == 1) c1 = 0;
    }
    tables.control0[node] = c0;
    tables.control1[node] = c1;
  }
  tables.distance.assign(n, HARD);
  for (int i = n - 1; i >= 0; i--) {
    int node = graph.order[i];
    if (capture.is_observe[node]) {
      tables.distance[node] = 0;
      continue;
    }
    uint32_t best = HARD;
    for (int k = 0; k < graph.out_count(node); k++) best = std::min(best, sum(tables.distance[graph.out(node)[k]], 1));
    tables.distance[node] = best;
  }
  return tables;
}

Searcher::Searcher(const Capture& capture, const SearchTables& tables)
    : capture_(capture), graph_(capture.graph), tables_(tables) {
  int n = graph_.size();
  good_ = tables.base;
  faulty_ = tables.base;
  dirty_.assign(n, 0);
  cone_.assign(n, 0);
  queued_.assign(n, 0);
  injected_.assign(n, 0);
  visited_.assign(n, 0);
  buckets_.assign(graph_.max_level + 1, {});
}

uint8_t Searcher::evaluate(int node, const std::vector<uint8_t>& values) const {
  return eval3(graph_.op[node], graph_.in(node), graph_.in_count(node), values);
}

void Searcher::schedule(int node) {
  if (queued_[node] == round_) return;
  queued_[node] = round_;
  int level = graph_.level[node];
  buckets_[level].push_back(node);
  low_ = std::min(low_, level);
  high_ = std::max(high_, level);
}

void Searcher::set(int node, uint8_t good, uint8_t faulty) {
  if (good == good_[node] && faulty == faulty_[node]) return;
  if (dirty_[node] != epoch_) {
    dirty_[node] = epoch_;
    dirty_list_.push_back(node);
  }
  good_[node] = good;
  faulty_[node] = faulty;
  if (capture_.is_observe[node] && effect(node)) observed_ = true;
  for (int i = 0; i < graph_.out_count(node); i++) schedule(graph_.out(node)[i]);
}

void Searcher::propagate() {
  for (int level = low_; level <= high_; level++) {
    auto& bucket = buckets_[level];
    for (size_t k = 0; k < bucket.size(); k++) {
      int node = bucket[k];
      uint8_t good = graph_.op[node] == OP_SOURCE ? good_[node] : evaluate(node, good_);
      uint8_t faulty = injected_[node] == epoch_ ? (uint8_t)stuck_
                       : graph_.op[node] == OP_SOURCE ? faulty_[node] : evaluate(node, faulty_);
      set(node, good, faulty);
    }
    bucket.clear();
  }
  low_ = graph_.max_level + 1;
  high_ = -1;
}

void Searcher::assign(int input, int value) {
  round_++;
  observed_ = false;
  low_ = graph_.max_level + 1;
  high_ = -1;
  uint8_t good = (uint8_t)value;
  uint8_t faulty = injected_[input] == epoch_ ? (uint8_t)stuck_ : good;
  set(input, good, faulty);
  propagate();
}

bool Searcher::x_path(int start) {
  visit_++;
  std::vector<int> stack{start};
  visited_[start] = visit_;
  int budget = 50000;
  while (!stack.empty()) {
    int node = stack.back();
    stack.pop_back();
    if (capture_.is_observe[node]) return true;
    if (--budget == 0) return true;
    for (int i = 0; i < graph_.out_count(node); i++) {
      int next = graph_.out(node)[i];
      if (visited_[next] == visit_) continue;
      visited_[next] = visit_;
      if (open(next) || effect(next)) stack.push_back(next);
    }
  }
  return false;
}

// Side-input value that lets an effect through `gate`. Returns 1 with an objective, 0 when
// no assignment can open the gate, -1 when that cannot be decided here. A side input in the
// fault's cone can differ in the faulty machine, so its controllability proves nothing.
int Searcher::objective(int gate, int& node, int& value) {
  const int* in = graph_.in(gate);
  int count = graph_.in_count(gate);
  int op = graph_.op[gate];
  if (injected_[gate] == epoch_) {
    if (good_[gate] != 2) return 0;
    node = gate;
    value = stuck_ ^ 1;
    return control(gate, value) < HARD ? 1 : 0;
  }
  bool unknown = false;
  auto side = [&](int input, int wanted) {
    if (control(input, wanted) < HARD) return 1;
    if (cone_[input] == epoch_) {
      unknown = true;
      return -1;
    }
    return 0;
  };
  switch (op) {
    case OP_AND: case OP_NAND: case OP_OR: case OP_NOR: {
      int wanted = (op == OP_AND || op == OP_NAND) ? 1 : 0;
      int best = -1;
      for (int i = 0; i < count; i++) {
        int input = in[i];
        if (good_[input] != 2 || effect(input)) continue;
        int usable = side(input, wanted);
        if (usable == 0) return 0;
        if (usable < 0) continue;
        if (best < 0 || control(input, wanted) < control(best, wanted)) best = input;
      }
      if (best < 0) return -1;
      node = best;
      value = wanted;
      return 1;
    }
    case OP_XOR: case OP_XNOR: {
      for (int i = 0; i < count; i++) {
        int input = in[i];
        if (good_[input] != 2 || effect(input)) continue;
        for (int wanted = 0; wanted < 2; wanted++)
          if (control(input, wanted) < HARD) {
            node = input;
            value = wanted;
            return 1;
          }
        if (cone_[input] != epoch_) return 0;
        unknown = true;
      }
      return -1;
    }
    case OP_MUX: {
      int s = in[0], a0 = in[1], a1 = in[2];
      if (effect(s)) {
        int target = -1, wanted = 0;
        if (good_[a0] == 2 && good_[a1] < 2) { target = a0; wanted = good_[a1] ^ 1; }
        else if (good_[a1] == 2 && good_[a0] < 2) { target = a1; wanted = good_[a0] ^ 1; }
        else if (good_[a0] == 2) { target = a0; wanted = control(a0, 0) <= control(a0, 1) ? 0 : 1; }
        if (target < 0) return -1;
        int usable = side(target, wanted);
        if (usable <= 0) return usable;
        node = target;
        value = wanted;
        return 1;
      }
      int wanted = -1;
      if (effect(a0) && !effect(a1)) wanted = 0;
      else if (effect(a1) && !effect(a0)) wanted = 1;
      if (good_[s] != 2) {
        // the select is settled on the input without the effect
        if (wanted >= 0 && good_[s] != wanted && cone_[s] != epoch_) return 0;
        return -1;
      }
      if (wanted < 0) wanted = control(s, 0) <= control(s, 1) ? 0 : 1;
      int usable = side(s, wanted);
      if (usable <= 0) return usable;
      node = s;
      value = wanted;
      return 1;
    }
    default:
      (void)unknown;
      return -1;
  }
}

bool Searcher::backtrace(int node, int value, int& input, int& input_value) const {
  for (int depth = 0; depth < 100000; depth++) {
    int op = graph_.op[node];
    if (op == OP_SOURCE) {
      if (good_[node] == 2 && capture_.input_free(node, tables_.mode)) {
        input = node;
        input_value = value;
        return true;
      }
      return false;
    }
    if (good_[node] != 2) return false;
    const int* in = graph_.in(node);
    int count = graph_.in_count(node);
    switch (op) {
      case OP_BUF: node = in[0]; break;
      case OP_NOT: node = in[0]; value ^= 1; break;
      case OP_AND: case OP_NAND: case OP_OR: case OP_NOR: {
        bool inverted = op == OP_NAND || op == OP_NOR;
        int controlling = (op == OP_AND || op == OP_NAND) ? 0 : 1;
        int wanted = value ^ (inverted ? 1 : 0);
        int best = -1;
        if (wanted == controlling) {
          for (int i = 0; i < count; i++)
            if (good_[in[i]] == 2 && (best < 0 || control(in[i], wanted) < control(best, wanted))) best = in[i];
          if (best < 0 || control(best, wanted) >= HARD) return false;
        } else {
          for (int i = 0; i < count; i++) {
            if (good_[in[i]] != 2) continue;
            if (control(in[i], wanted) >= HARD) return false;
            if (best < 0 || control(in[i], wanted) > control(best, wanted)) best = in[i];
          }
          if (best < 0) return false;
        }
        node = best;
        value = wanted;
        break;
      }
      case OP_XOR: case OP_XNOR: {
        int parity = op == OP_XNOR ? 1 : 0;
        int best = -1;
        for (int i = 0; i < count; i++) {
          if (good_[in[i]] != 2) parity ^= good_[in[i]];
        }
        int wanted = value ^ parity;
        for (int i = 0; i < count; i++) {
          if (good_[in[i]] != 2) continue;
          if (control(in[i], wanted) >= HARD) continue;
          if (best < 0 || control(in[i], wanted) < control(best, wanted)) best = in[i];
        }
        if (best < 0) return false;
        node = best;
        value = wanted;
        break;
      }
      case OP_MUX: {
        int s = in[0], a0 = in[1], a1 = in[2];
        if (good_[s] != 2) {
          node = good_[s] ? a1 : a0;
          break;
        }
        auto data_cost = [&](int a) { return good_[a] == value ? 0u : good_[a] == 2 ? control(a, value) : HARD; };
        uint32_t cost0 = sum(control(s, 0), data_cost(a0));
        uint32_t cost1 = sum(control(s, 1), data_cost(a1));
        uint32_t cost2 = sum(data_cost(a0), data_cost(a1));
        uint32_t best = std::min({cost0, cost1, cost2});
        if (best >= HARD) return false;
        if (best == cost0) {
          if (good_[a0] == 2) node = a0;
          else { node = s; value = 0; }
        } else if (best == cost1) {
          if (good_[a1] == 2) node = a1;
          else { node = s; value = 1; }
        } else {
          node = good_[a0] == 2 ? a0 : a1;
        }
        break;
      }
      default:
        return false;
    }
  }
  return false;
}

Verdict Searcher::run(int model_node, int stuck, int backtrack_limit, std::vector<std::pair<int, int>>& cube) {
  epoch_++;
  stuck_ = stuck;
  copies_.assign(capture_.copies(model_node), capture_.copies(model_node) + capture_.copy_count(model_node));
  observed_ = false;
  for (int node : copies_) injected_[node] = epoch_;
  std::vector<int> cone(copies_);
  for (int node : copies_) cone_[node] = epoch_;
  for (size_t head = 0; head < cone.size(); head++) {
    int node = cone[head];
    for (int i = 0; i < graph_.out_count(node); i++) {
      int next = graph_.out(node)[i];
      if (cone_[next] != epoch_) {
        cone_[next] = epoch_;
        cone.push_back(next);
      }
    }
  }

  round_++;
  low_ = graph_.max_level + 1;
  high_ = -1;
  for (int node : copies_) set(node, good_[node], (uint8_t)stuck);
  propagate();

  struct Decision {
    int input, value;
    bool flipped;
  };
  std::vector<Decision> stack;
  bool incomplete = false;
  Verdict verdict = UNTESTABLE;
  long used = 0;
  std::vector<int> frontier, candidates;

  while (true) {
    if (observed_) {
      verdict = FOUND;
      break;
    }

    // Effects and where they stop
    frontier.clear();
    visit_++;
    std::vector<int> queue;
    for (int node : copies_)
      if (effect(node)) {
        queue.push_back(node);
        visited_[node] = visit_;
      }
    for (size_t head = 0; head < queue.size(); head++) {
      int node = queue[head];
      for (int i = 0; i < graph_.out_count(node); i++) {
        int next = graph_.out(node)[i];
        if (visited_[next] == visit_) continue;
        visited_[next] = visit_;
        if (effect(next)) queue.push_back(next);
        else if (open(next)) frontier.push_back(next);
      }
    }
    std::sort(frontier.begin(), frontier.end(), [&](int a, int b) {
      return tables_.distance[a] != tables_.distance[b] ? tables_.distance[a] < tables_.distance[b] : a < b;
    });
    candidates = frontier;
    for (int node : copies_)
      if (good_[node] == 2) candidates.push_back(node);

    int decision_input = -1, decision_value = 0;
    for (int gate : candidates) {
      if (!x_path(gate)) continue;
      int node = -1, value = 0;
      int outcome = objective(gate, node, value);
      if (outcome < 0) incomplete = true;
      if (outcome <= 0) continue;
      if (backtrace(node, value, decision_input, decision_value)) break;
      // A good-machine objective outside the cone that cannot be met closes this gate
      if (cone_[node] == epoch_ && injected_[node] != epoch_) incomplete = true;
      decision_input = -1;
    }

    if (decision_input >= 0) {
      stack.push_back({decision_input, decision_value, false});
      assign(decision_input, decision_value);
      continue;
    }

    // Backtrack
    while (!stack.empty() && stack.back().flipped) {
      assign(stack.back().input, 2);
      stack.pop_back();
    }
    if (stack.empty()) {
      verdict = incomplete ? ABORTED : UNTESTABLE;
      break;
    }
    if (++used > backtrack_limit) {
      verdict = ABORTED;
      break;
    }
    stack.back().flipped = true;
    stack.back().value ^= 1;
    assign(stack.back().input, stack.back().value);
  }
  backtracks += used;

  cube.clear();
  if (verdict == FOUND)
    for (auto& decision : stack) cube.push_back({decision.input, decision.value});

  // Restore the baseline
  for (int node : dirty_list_) {
    good_[node] = tables_.base[node];
    faulty_[node] = tables_.base[node];
  }
  dirty_list_.clear();
  return verdict;
}
