// Gate-level model of one chip for test generation
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

struct Failure : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// Three-valued logic, 64 lanes a word: a lane is 1 in `one`, 0 in `zero`, X in neither
struct Word {
  uint64_t one = 0;
  uint64_t zero = 0;
  bool operator==(const Word& other) const { return one == other.one && zero == other.zero; }
  bool operator!=(const Word& other) const { return !(*this == other); }
};

constexpr uint64_t ALL = ~0ull;
inline Word word_const(int value) { return value == 0 ? Word{0, ALL} : value == 1 ? Word{ALL, 0} : Word{0, 0}; }
inline Word word_and(Word a, Word b) { return {a.one & b.one, a.zero | b.zero}; }
inline Word word_or(Word a, Word b) { return {a.one | b.one, a.zero & b.zero}; }
inline Word word_not(Word a) { return {a.zero, a.one}; }
inline Word word_xor(Word a, Word b) {
  return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
inline Word word_mux(Word s, Word a0, Word a1) {
  return {(s.zero & a0.one) | (s.one & a1.one) | (a0.one & a1.one),
          (s.zero & a0.zero) | (s.one & a1.zero) | (a0.zero & a1.zero)};
}
// Lanes where both values are known and differ
inline uint64_t word_differ(Word a, Word b) { return (a.one & b.zero) | (a.zero & b.one); }
// Keep `a` where `select` is 0, take `b` where it is 1, X where it is X and they differ
inline Word word_merge(Word a, Word b, Word select) { return word_mux(select, a, b); }
inline Word word_force(Word value, uint64_t stuck0, uint64_t stuck1) {
  return {(value.one & ~stuck0) | stuck1, (value.zero & ~stuck1) | stuck0};
}

enum Op : uint8_t {
  OP_CONST0, OP_CONST1, OP_CONSTX, OP_BUF, OP_NOT, OP_AND, OP_NAND, OP_OR, OP_NOR,
  OP_XOR, OP_XNOR, OP_MUX, OP_SOURCE
};

const char* op_name(int op);

struct Graph {
  std::vector<uint8_t> op;
  std::vector<int> in_begin{0};
  std::vector<int> in_list;
  std::vector<int> out_begin;
  std::vector<int> out_list;
  std::vector<int> order;  // topological
  std::vector<int> rank;
  std::vector<int> level;
  int max_level = 0;
  int loop_node = -1;

  int size() const { return (int)op.size(); }
  int add(Op node_op, const std::vector<int>& inputs);
  const int* in(int node) const { return in_list.data() + in_begin[node]; }
  int in_count(int node) const { return in_begin[node + 1] - in_begin[node]; }
  const int* out(int node) const { return out_list.data() + out_begin[node]; }
  int out_count(int node) const { return out_begin[node + 1] - out_begin[node]; }
  // Fan-out lists, topological order and levels; throws on a combinational loop
  void finish();
};

inline Word eval_word(const Graph& graph, int node, const Word* values) {
  const int* inputs = graph.in(node);
  int count = graph.in_count(node);
  switch (graph.op[node]) {
    case OP_CONST0: return word_const(0);
    case OP_CONST1: return word_const(1);
    case OP_CONSTX: return word_const(2);
    case OP_BUF: return values[inputs[0]];
    case OP_NOT: return word_not(values[inputs[0]]);
    case OP_AND:
    case OP_NAND: {
      Word result = values[inputs[0]];
      for (int i = 1; i < count; i++) result = word_and(result, values[inputs[i]]);
      return graph.op[node] == OP_AND ? result : word_not(result);
    }
    case OP_OR:
    case OP_NOR: {
      Word result = values[inputs[0]];
      for (int i = 1; i < count; i++) result = word_or(result, values[inputs[i]]);
      return graph.op[node] == OP_OR ? result : word_not(result);
    }
    case OP_XOR:
    case OP_XNOR: {
      Word result = values[inputs[0]];
      for (int i = 1; i < count; i++) result = word_xor(result, values[inputs[i]]);
      return graph.op[node] == OP_XOR ? result : word_not(result);
    }
    case OP_MUX: return word_mux(values[inputs[0]], values[inputs[1]], values[inputs[2]]);
    default: return values[node];
  }
}

enum SourceKind : uint8_t { SOURCE_NONE, SOURCE_INPUT, SOURCE_FLOP, SOURCE_LATCH, SOURCE_MACRO, SOURCE_UNDRIVEN };

struct FlipFlop {
  std::string instance;
  int q, clk, d, scd, sce, rb;
  int reset;
  bool falling;      // captures on the falling edge of core_clk, as the model gives it
  bool pin_falling;  // its clock pin's active edge, after the clock network's inversion
  int chain, position, parity;
};

struct Latch {
  std::string instance;
  int q, gate;
  bool open_high;
  int d, rb, reset;
  int chain, position;
};

struct Port {
  int node;
  std::string name;
};

struct Site {
  std::string name;
  int node;
  std::string kind;
};

struct Chain {
  int length = 0, latency = 0, out_parity = 0;
  std::string in_port, out_port;
  int in_node = -1, out_node = -1;
  std::vector<int> cells;  // flop index by position
};

struct Model {
  std::string chip, netlist_sha, file_sha;
  Graph graph;
  std::vector<long> node_id;  // id in model.txt
  std::vector<Port> inputs, outputs;
  std::vector<FlipFlop> flops;
  std::vector<Latch> latches;
  std::vector<int> macro_inputs, macro_outputs;
  std::vector<Chain> chains;
  std::vector<uint8_t> source_kind;
  std::vector<int> source_index;
  std::vector<Site> sites;
  std::unordered_map<std::string, int> site_by_name;
  int core_clk = -1, rst_n = -1, test_mode = -1, scan_en = -1, link_clk = -1;
  std::vector<int> capture_inputs;  // indices into inputs
};

struct Fault {
  std::string id, site, unit;
  int stuck = 0;
  std::string given;  // class from the fault list, "-" when open
  int members = 1;
  int node = -1;
  std::string site_kind;
};

Model read_model(const std::string& path);
std::vector<Fault> read_faults(const std::string& path, const Model& model);
std::string sha256_file(const std::string& path);
