// Chain test in shift mode, simulated cycle by cycle at the scan protocol's timing
#include "shift.h"

#include <algorithm>

namespace {

enum Role : uint8_t { FF_CLK, FF_D, FF_SCD, FF_SCE, FF_RB, LATCH_GATE, LATCH_D, LATCH_RB };

struct PinUse {
  int seq;
  Role role;
};

const int SEQUENCE[4] = {0, 0, 1, 1};
const long BROAD = 100000000000L;

struct Shift {
  const Model& model;
  const Graph& graph;
  int flops = 0, seqs = 0;
  std::vector<int> seq_q;
  std::vector<int> seq_of_node;
  std::vector<int8_t> fixed;
  std::vector<char> clock_cone, latch_cone, scan_out;
  std::vector<int> pin_begin;
  std::vector<PinUse> pin_list;
  std::vector<int> comb_order;
  int cycles = 0, flush = 0, compare = 0;
  int phases = 0;
  // good trace: per phase and sequential element, lane bits of run 0 (bits 0, 1) and run 1 (bits 2, 3)
  std::vector<uint8_t> trace;
  std::vector<uint8_t> strobe;   // per cycle and chain, as the trace, and an all-X start in bits 4, 5
  std::vector<uint8_t> scan_in;  // per cycle and chain, the bit driven on the scan-in pin
  std::vector<char> falls;       // flop captured on a falling core edge in the good machine

  explicit Shift(const Model& m) : model(m), graph(m.graph) {}

  bool is_latch(int s) const { return s >= flops; }
  const FlipFlop& flop(int s) const { return model.flops[s]; }
  const Latch& latch(int s) const { return model.latches[s - flops]; }
  bool sce_fixed_one(int s) const { return fixed[flop(s).sce] == 1; }

  std::vector<int> pins(int s, bool with_d) const {
    if (is_latch(s)) {
      const Latch& l = latch(s);
      std::vector<int> list{l.gate, l.d};
      if (l.rb >= 0) list.push_back(l.rb);
      return list;
    }
    const FlipFlop& f = flop(s);
    std::vector<int> list{f.clk, f.scd, f.sce};
    if (f.rb >= 0) list.push_back(f.rb);
    if (with_d) list.push_back(f.d);
    return list;
  }

  void prepare();
  bool blocked(int node, const std::vector<uint32_t>& mark, uint32_t stamp) const;
  bool relevant(const PinUse& use, const std::vector<uint32_t>& mark, uint32_t stamp) const {
    if (use.role != FF_D) return true;
    return !sce_fixed_one(use.seq) || mark[flop(use.seq).sce] == stamp;
  }
  long key(int site, int stuck, std::vector<uint32_t>& mark, uint32_t stamp, std::vector<int>& queue) const;
};

void Shift::prepare() {
  int n = graph.size();
  flops = (int)model.flops.size();
  seqs = flops + (int)model.latches.size();
  seq_q.resize(seqs);
  seq_of_node.assign(n, -1);
  for (int s = 0; s < seqs; s++) {
    seq_q[s] = is_latch(s) ? latch(s).q : flop(s).q;
    seq_of_node[seq_q[s]] = s;
  }

  // Pins of sequential elements
  std::vector<std::vector<PinUse>> uses(n);
  for (int s = 0; s < seqs; s++) {
    if (is_latch(s)) {
      const Latch& l = latch(s);
      uses[l.gate].push_back({s, LATCH_GATE});
      uses[l.d].push_back({s, LATCH_D});
      if (l.rb >= 0) uses[l.rb].push_back({s, LATCH_RB});
    } else {
      const FlipFlop& f = flop(s);
      uses[f.clk].push_back({s, FF_CLK});
      uses[f.d].push_back({s, FF_D});
      uses[f.scd].push_back({s, FF_SCD});
      uses[f.sce].push_back({s, FF_SCE});
      if (f.rb >= 0) uses[f.rb].push_back({s, FF_RB});
    }
  }
  pin_begin.assign(n + 1, 0);
  for (int i = 0; i < n; i++) pin_begin[i + 1] = pin_begin[i] + (int)uses[i].size();
  for (auto& list : uses) pin_list.insert(pin_list.end(), list.begin(), list.end());

  scan_out.assign(n, 0);
  for (auto& chain : model.chains) scan_out[chain.out_node] = 1;
  for (int node : graph.order)
    if (graph.op[node] != OP_SOURCE) comb_order.push_back(node);

  // Values that hold through every shift cycle whatever the scan data
  std::vector<Word> values(n);
  auto input_value = [&](int node) {
    if (node == model.test_mode || node == model.scan_en || node == model.rst_n) return word_const(1);
    if (node == model.link_clk) return word_const(0);
    return word_const(2);
  };
  for (auto& port : model.inputs) values[port.node] = input_value(port.node);
  for (int s = 0; s < seqs; s++) values[seq_q[s]] = word_const(2);
  for (int round = 0; round < 16; round++) {
    for (int node : comb_order) values[node] = eval_word(graph, node, values.data());
    bool changed = false;
    for (int s = flops; s < seqs; s++) {
      const Latch& l = latch(s);
      Word d = values[l.d], gate = values[l.gate];
      bool never_open = l.open_high ? (gate.zero & 1) : (gate.one & 1);
      bool held_reset = l.rb >= 0 && (values[l.rb].zero & 1);
      Word next = held_reset ? word_const(l.reset) : word_const(2);
      if (!held_reset && !never_open && ((d.one | d.zero) & 1) && (l.rb < 0 || (values[l.rb].one & 1))) next = d;
      if (next != values[l.q]) {
        values[l.q] = next;
        changed = true;
      }
    }
    if (!changed) break;
  }
  fixed.assign(n, 2);
  for (int node = 0; node < n; node++) {
    if (values[node].one & 1) fixed[node] = 1;
    else if (values[node].zero & 1) fixed[node] = 0;
  }

  // Clock network and the latches' fan-out
  clock_cone.assign(n, 0);
  std::vector<int> stack;
  for (auto& f : model.flops) stack.push_back(f.clk);
  while (!stack.empty()) {
    int node = stack.back();
    stack.pop_back();
    if (clock_cone[node] || graph.op[node] == OP_SOURCE) continue;
    clock_cone[node] = 1;
    for (int i = 0; i < graph.in_count(node); i++) stack.push_back(graph.in(node)[i]);
  }
  latch_cone.assign(n, 0);
  for (auto& l : model.latches) stack.push_back(l.q);
  while (!stack.empty()) {
    int node = stack.back();
    stack.pop_back();
    for (int i = 0; i < graph.out_count(node); i++) {
      int next = graph.out(node)[i];
      if (!latch_cone[next]) {
        latch_cone[next] = 1;
        stack.push_back(next);
      }
    }
  }

  int longest = 0, latency = 0;
  for (auto& chain : model.chains) {
    longest = std::max(longest, chain.length);
    latency = std::max(latency, chain.latency);
  }
  flush = std::max(longest, latency) + 8;
  compare = longest + 8;
  cycles = flush + compare;
  phases = 1 + 2 * cycles;
}

// A fanout stays unaffected when an unaffected input holds its controlling value
bool Shift::blocked(int node, const std::vector<uint32_t>& mark, uint32_t stamp) const {
  const int* inputs = graph.in(node);
  int count = graph.in_count(node);
  int op = graph.op[node];
  if (op == OP_MUX) {
    int select = inputs[0];
    if (mark[select] == stamp || fixed[select] == 2) return false;
    int chosen = fixed[select] == 0 ? inputs[1] : inputs[2];
    return mark[chosen] != stamp;
  }
  int controlling = -1;
  if (op == OP_AND || op == OP_NAND) controlling = 0;
  if (op == OP_OR || op == OP_NOR) controlling = 1;
  if (controlling < 0) return false;
  for (int i = 0; i < count; i++)
    if (mark[inputs[i]] != stamp && fixed[inputs[i]] == controlling) return true;
  return false;
}

// Grouping key of a fault that reaches the shift path combinationally, -1 when it cannot
long Shift::key(int site, int stuck, std::vector<uint32_t>& mark, uint32_t stamp, std::vector<int>& queue) const {
  if (fixed[site] == stuck) return -1;
  long first = -1;
  int first_seq = -1;
  queue.clear();
  queue.push_back(site);
  mark[site] = stamp;
  for (size_t head = 0; head < queue.size(); head++) {
    int node = queue[head];
    if (scan_out[node] && first < 0) {
      for (size_t c = 0; c < model.chains.size(); c++)
        if (model.chains[c].out_node == node) return (long)c * 1000000 + 999999;
    }
    if (first >= 0 && queue.size() > 4096) return BROAD + first;
    for (int i = pin_begin[node]; i < pin_begin[node + 1]; i++) {
      const PinUse& use = pin_list[i];
      if (!relevant(use, mark, stamp)) continue;
      int s = use.seq;
      long position;
      if (is_latch(s)) {
        const Latch& l = latch(s);
        position = l.chain >= 0 ? (long)l.chain * 1000000 + std::max(l.position, 0) : 9000000L + s;
      } else {
        const FlipFlop& f = flop(s);
        position = f.chain >= 0 ? (long)f.chain * 1000000 + f.position : 9000000L + s;
      }
      if (first < 0) {
        first = position;
        first_seq = s;
      } else if (s != first_seq) {
        return BROAD + first;
      }
    }
    for (int i = 0; i < graph.out_count(node); i++) {
      int next = graph.out(node)[i];
      if (mark[next] == stamp || blocked(next, mark, stamp)) continue;
      mark[next] = stamp;
      queue.push_back(next);
    }
  }
  return first;
}

struct Machine {
  const Shift& shift;
  const Model& model;
  const Graph& graph;
  int run = 0;
  std::vector<int> eval, eval_clock, eval_latch, simulated, boundary;
  std::vector<char> in_u;
  std::vector<Word> value, state, saved_clock, saved_data;
  std::vector<char> forced;
  std::vector<uint64_t> force0, force1;
  bool high_phase = true;  // evaluate while the clock is high, for falling-edge flops and high-open latches
  int cycles_done = 0;
  std::vector<char> falls_seen;

  explicit Machine(const Shift& s) : shift(s), model(s.model), graph(s.graph) {
    int n = graph.size();
    value.assign(n, Word{});
    forced.assign(n, 0);
    force0.assign(n, 0);
    force1.assign(n, 0);
    in_u.assign(n, 0);
    state.assign(shift.seqs, Word{});
    falls_seen.assign(shift.seqs, 0);
  }

  Word apply(int node, Word w) const {
    return forced[node] ? word_force(w, force0[node], force1[node]) : w;
  }
  void set_source(int node, Word w) { value[node] = apply(node, w); }
  void evaluate(const std::vector<int>& list) {
    for (int node : list) value[node] = apply(node, eval_word(graph, node, value.data()));
  }
  Word trace_word(int phase, int s) const {
    uint8_t bits = shift.trace[(size_t)phase * shift.seqs + s] >> (2 * run);
    return {(bits & 1) ? ALL : 0, (bits & 2) ? ALL : 0};
  }
  void load_boundary(int phase) {
    for (int s : boundary) set_source(shift.seq_q[s], trace_word(phase, s));
  }
  void write_state() {
    for (int s : simulated) set_source(shift.seq_q[s], state[s]);
  }
  void set_inputs(int clock, int cycle) {
    for (auto& port : model.inputs) {
      int node = port.node;
      Word w = word_const(0);
      if (node == model.core_clk) w = word_const(clock);
      else if (node == model.test_mode || node == model.scan_en || node == model.rst_n) w = word_const(1);
      else {
        for (auto& chain : model.chains)
          if (chain.in_node == node) w = word_const(cycle < 0 ? 0 : SEQUENCE[cycle % 4]);
      }
      set_source(node, w);
    }
  }
  static Word with_reset(Word q, Word rb, int reset) { return word_mux(rb, word_const(reset), q); }
  Word data(int s) const {
    const FlipFlop& f = shift.flop(s);
    return word_mux(value[f.sce], value[f.d], value[f.scd]);
  }
  void save_edge() {
    for (size_t i = 0; i < simulated.size(); i++) {
      int s = simulated[i];
      if (shift.is_latch(s)) continue;
      saved_clock[i] = value[shift.flop(s).clk];
      saved_data[i] = data(s);
    }
  }
  void edge_update(std::vector<char>* falls) {
    for (size_t i = 0; i < simulated.size(); i++) {
      int s = simulated[i];
      if (shift.is_latch(s)) continue;
      const FlipFlop& f = shift.flop(s);
      Word before = saved_clock[i], after = value[f.clk], d = saved_data[i], q = state[s];
      uint64_t certain = f.pin_falling ? (before.one & after.zero) : (before.zero & after.one);
      uint64_t possible = f.pin_falling ? (~before.zero & ~after.one) : (~before.one & ~after.zero);
      if (falls && (possible & 3)) (*falls)[s] = 1;
      uint64_t maybe = possible & ~certain;
      Word next{(certain & d.one) | (~possible & q.one) | (maybe & d.one & q.one),
                (certain & d.zero) | (~possible & q.zero) | (maybe & d.zero & q.zero)};
      if (f.rb >= 0) next = with_reset(next, value[f.rb], f.reset);
      state[s] = next;
    }
  }
  void settle() {
    for (int round = 0; round < 16; round++) {
      bool latch_changed = false, flop_changed = false;
      for (int s : simulated) {
        Word q = state[s], next;
        if (shift.is_latch(s)) {
          const Latch& l = shift.latch(s);
          Word gate = value[l.gate], d = value[l.d];
          uint64_t open = l.open_high ? gate.one : gate.zero;
          uint64_t closed = l.open_high ? gate.zero : gate.one;
          uint64_t unknown = ~(open | closed);
          next = {(open & d.one) | (closed & q.one) | (unknown & d.one & q.one),
                  (open & d.zero) | (closed & q.zero) | (unknown & d.zero & q.zero)};
          if (l.rb >= 0) next = with_reset(next, value[l.rb], l.reset);
          if (next != q) latch_changed = true;
        } else {
          const FlipFlop& f = shift.flop(s);
          if (f.rb < 0) continue;
          next = with_reset(q, value[f.rb], f.reset);
          if (next != q) flop_changed = true;
        }
        state[s] = next;
      }
      if (!latch_changed && !flop_changed) return;
      write_state();
      evaluate(flop_changed ? eval : eval_latch);
    }
    throw Failure("latches do not settle in the shift simulation");
  }

  void finish_lists(std::vector<int>&& nodes) {
    std::sort(nodes.begin(), nodes.end(), [&](int a, int b) { return graph.rank[a] < graph.rank[b]; });
    eval = std::move(nodes);
    eval_clock.clear();
    eval_latch.clear();
    for (int node : eval) {
      if (shift.clock_cone[node]) eval_clock.push_back(node);
      if (shift.latch_cone[node]) eval_latch.push_back(node);
    }
    saved_clock.assign(simulated.size(), Word{});
    saved_data.assign(simulated.size(), Word{});
  }

  // Returns the lanes with a known miscompare at a scan-out in the compare window
  uint64_t simulate(Word initial, uint64_t lanes, const Deadline& deadline, std::vector<uint8_t>* record,
                    std::vector<uint8_t>* record_strobe, std::vector<uint8_t>* record_in) {
    // Constants first; inputs, simulated elements and the trace overwrite their own nodes
    for (int node = 0; node < graph.size(); node++)
      value[node] = apply(node, word_const(shift.fixed[node]));
    for (int node : model.macro_outputs) set_source(node, word_const(2));
    for (int node = 0; node < graph.size(); node++)
      if (model.source_kind[node] == SOURCE_UNDRIVEN) set_source(node, word_const(2));

    auto capture_phase = [&](int phase) {
      if (!record) return;
      uint8_t* row = record->data() + (size_t)phase * shift.seqs;
      for (int s = 0; s < shift.seqs; s++) {
        Word w = state[s];
        row[s] = (uint8_t)((w.one & 1) | ((w.zero & 1) << 1) | (((w.one >> 1) & 1) << 2) | (((w.zero >> 1) & 1) << 3));
      }
    };

    for (int s : simulated) state[s] = initial;
    set_inputs(0, -1);
    load_boundary(0);
    write_state();
    evaluate(eval);
    settle();
    capture_phase(0);
    save_edge();

    uint64_t detected = 0;
    for (int t = 0; t < shift.cycles; t++) {
      if ((t & 63) == 0) deadline.check();
      // rising edge
      set_source(model.core_clk, word_const(1));
      evaluate(eval_clock);
      edge_update(nullptr);
      // inputs change at 5 ns
      set_inputs(1, t);
      if (high_phase) {
        load_boundary(1 + 2 * t);
        write_state();
        evaluate(eval);
        settle();
        capture_phase(1 + 2 * t);
        save_edge();
      }
      // falling edge at 20 ns
      set_source(model.core_clk, word_const(0));
      if (high_phase) {
        evaluate(eval_clock);
        edge_update(record ? &falls_seen : nullptr);
      }
      load_boundary(2 + 2 * t);
      write_state();
      evaluate(eval);
      settle();
      capture_phase(2 + 2 * t);
      save_edge();
      // strobe at 35 ns
      for (size_t c = 0; c < model.chains.size(); c++) {
        int node = model.chains[c].out_node;
        Word w = value[node];
        if (record_strobe) {
          size_t at = (size_t)t * model.chains.size() + c;
          uint8_t bits = 0;
          for (int lane = 0; lane < 3; lane++)
            bits |= (uint8_t)((((w.one >> lane) & 1) | (((w.zero >> lane) & 1) << 1)) << (2 * lane));
          (*record_strobe)[at] = bits;
          (*record_in)[at] = (uint8_t)(value[model.chains[c].in_node].one & 1);
          continue;
        }
        if (t < shift.flush || !in_u[node]) continue;
        uint8_t bits = shift.strobe[(size_t)t * model.chains.size() + c] >> (2 * run);
        Word expected{(bits & 1) ? ALL : 0, (bits & 2) ? ALL : 0};
        detected |= word_differ(w, expected) & lanes;
      }
      cycles_done = t + 1;
      if (!record && (detected & lanes) == lanes) break;
    }
    return detected;
  }
};

}  // namespace

ChainTest run_chain_test(const Model& model, const std::vector<const Fault*>& faults, int threads,
                         const Deadline& deadline) {
  Shift shift(model);
  shift.prepare();
  const Graph& graph = model.graph;
  int n = graph.size();
  ChainTest result;
  double started = deadline.elapsed();
  result.flush = shift.flush;
  result.compare = shift.compare;
  result.affects_shift.assign(faults.size(), 0);
  result.detected.assign(faults.size(), 0);

  // Good machine: lane 0 starts from all 0, lane 1 from all 1, lane 2 from all X
  {
    Machine good(shift);
    std::vector<int> all;
    for (int node : shift.comb_order) all.push_back(node);
    for (int s = 0; s < shift.seqs; s++) good.simulated.push_back(s);
    good.finish_lists(std::move(all));
    shift.trace.assign((size_t)shift.phases * shift.seqs, 0);
    shift.strobe.assign((size_t)shift.cycles * model.chains.size(), 0);
    shift.scan_in.assign((size_t)shift.cycles * model.chains.size(), 0);
    good.simulate(Word{2, ~6ull}, 7, deadline, &shift.trace, &shift.strobe, &shift.scan_in);
    shift.falls = good.falls_seen;
  }
  result.good_seconds = deadline.elapsed() - started;

  // Pin streams. A compared bit must not depend on the state the chip powers up in, so
  // the X start must agree with both known starts.
  for (size_t c = 0; c < model.chains.size(); c++) {
    std::string in, out;
    for (int t = 0; t < shift.cycles; t++) {
      size_t at = (size_t)t * model.chains.size() + c;
      in += (char)('0' + shift.scan_in[at]);
      if (t < shift.flush) {
        out += 'X';
        continue;
      }
      uint8_t bits = shift.strobe[at];
      int run0 = bits & 3, run1 = (bits >> 2) & 3, start_x = (bits >> 4) & 3;
      if (run0 == 0 || run0 == 3 || run0 != run1 || run0 != start_x)
        throw Failure("chain test: scan-out of chain " + std::to_string(c) + " is unknown in cycle " + std::to_string(t) +
                      " after the flush");
      out += run0 == 1 ? '1' : '0';
    }
    result.stream_in.push_back(in);
    result.stream_out.push_back(out);
  }
  int flush_phase = 2 + 2 * (shift.flush - 1);
  for (auto& chain : model.chains)
    for (int cell : chain.cells) {
      uint8_t value = shift.trace[(size_t)flush_phase * shift.seqs + cell];
      int run0 = value & 3, run1 = (value >> 2) & 3;
      if (run0 != run1 || run0 == 0 || run0 == 3) throw Failure("chain test: chain cell not flushed to a known value");
    }

  // Faults that reach the shift path
  std::vector<long> keys(faults.size(), -1);
  {
    int blocks = std::max(1, threads);
    std::vector<std::vector<uint32_t>> marks(blocks, std::vector<uint32_t>(n, 0));
    std::vector<std::vector<int>> queues(blocks);
    std::vector<uint32_t> stamps(blocks, 0);
    parallel_for((int)faults.size(), threads, [&](int i, int thread) {
      uint32_t stamp = ++stamps[thread];
      keys[i] = shift.key(faults[i]->node, faults[i]->stuck, marks[thread], stamp, queues[thread]);
    });
  }
  std::vector<int> order;
  for (size_t i = 0; i < faults.size(); i++)
    if (keys[i] >= 0) {
      order.push_back((int)i);
      result.affects_shift[i] = 1;
    }
  std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return keys[a] < keys[b]; });
  int groups = ((int)order.size() + 63) / 64;
  result.groups = groups;

  std::vector<uint64_t> group_detected(groups, 0);
  std::vector<long> evaluated(groups, 0), cycles_run(groups, 0);

  // A sample simulated on the whole netlist must agree with the restricted groups
  std::vector<int> sample;
  for (int k = 0; k < 64 && k < (int)order.size(); k++) sample.push_back(order[(long)k * (long)order.size() / 64]);
  uint64_t sample_detected[2] = {0, 0};
  auto check_sample = [&](int run) {
    Machine machine(shift);
    std::vector<int> all(shift.comb_order);
    for (int s = 0; s < shift.seqs; s++) machine.simulated.push_back(s);
    machine.finish_lists(std::move(all));
    std::fill(machine.in_u.begin(), machine.in_u.end(), 1);
    for (size_t lane = 0; lane < sample.size(); lane++) {
      const Fault* fault = faults[sample[lane]];
      (fault->stuck ? machine.force1 : machine.force0)[fault->node] |= 1ull << lane;
      machine.forced[fault->node] = 1;
    }
    uint64_t lanes = sample.size() == 64 ? ALL : ((1ull << sample.size()) - 1);
    machine.run = run;
    sample_detected[run] = machine.simulate(word_const(run), lanes, deadline, nullptr, nullptr, nullptr);
  };

  parallel_for(groups + 2, threads, [&](int task, int) {
    if (task >= groups) {
      check_sample(task - groups);
      return;
    }
    int g = task;
    int first = g * 64, count = std::min(64, (int)order.size() - first);
    uint64_t lanes = count == 64 ? ALL : ((1ull << count) - 1);
    Machine machine(shift);

    // Affected set: forward through logic, sequential elements and back to the scan-outs
    std::vector<uint32_t> mark(n, 0);
    std::vector<char> seq_mark(shift.seqs, 0);
    std::vector<int> queue;
    for (int lane = 0; lane < count; lane++) {
      const Fault* fault = faults[order[first + lane]];
      int node = fault->node;
      uint64_t bit = 1ull << lane;
      if (fault->stuck) machine.force1[node] |= bit;
      else machine.force0[node] |= bit;
      machine.forced[node] = 1;
      if (mark[node] != 1) {
        mark[node] = 1;
        queue.push_back(node);
      }
    }
    for (size_t head = 0; head < queue.size(); head++) {
      int node = queue[head];
      for (int i = 0; i < graph.out_count(node); i++) {
        int next = graph.out(node)[i];
        if (mark[next] == 1 || shift.blocked(next, mark, 1)) continue;
        mark[next] = 1;
        queue.push_back(next);
      }
      for (int i = shift.pin_begin[node]; i < shift.pin_begin[node + 1]; i++) {
        const PinUse& use = shift.pin_list[i];
        if (!shift.relevant(use, mark, 1) || seq_mark[use.seq]) continue;
        seq_mark[use.seq] = 1;
        int q = shift.seq_q[use.seq];
        if (mark[q] != 1) {
          mark[q] = 1;
          queue.push_back(q);
        }
      }
    }
    std::vector<char> useful(n, 0);
    std::vector<int> stack;
    for (auto& chain : model.chains)
      if (mark[chain.out_node] == 1 && !useful[chain.out_node]) {
        useful[chain.out_node] = 1;
        stack.push_back(chain.out_node);
      }
    while (!stack.empty()) {
      int node = stack.back();
      stack.pop_back();
      std::vector<int> inputs;
      int s = shift.seq_of_node[node];
      if (graph.op[node] == OP_SOURCE) {
        if (s >= 0 && seq_mark[s]) {
          bool with_d = !shift.is_latch(s) && (!shift.sce_fixed_one(s) || mark[shift.flop(s).sce] == 1);
          inputs = shift.pins(s, with_d);
        }
      } else {
        inputs.assign(graph.in(node), graph.in(node) + graph.in_count(node));
      }
      for (int input : inputs)
        if (mark[input] == 1 && !useful[input]) {
          useful[input] = 1;
          stack.push_back(input);
        }
    }

    // Simulated elements and nodes, with the good-machine support they read
    std::vector<int> nodes;
    std::vector<char> in_eval(n, 0), boundary_mark(shift.seqs, 0);
    for (int node = 0; node < n; node++) {
      if (!useful[node]) continue;
      machine.in_u[node] = 1;
      int s = shift.seq_of_node[node];
      if (graph.op[node] == OP_SOURCE) {
        if (s >= 0 && seq_mark[s]) machine.simulated.push_back(s);
      } else {
        nodes.push_back(node);
        in_eval[node] = 1;
      }
    }
    std::vector<char> simulated_mark(shift.seqs, 0);
    for (int s : machine.simulated) simulated_mark[s] = 1;
    std::vector<int> need;
    for (int node : nodes)
      for (int i = 0; i < graph.in_count(node); i++) need.push_back(graph.in(node)[i]);
    for (int s : machine.simulated) {
      bool with_d = !shift.is_latch(s) && (!shift.sce_fixed_one(s) || useful[shift.flop(s).sce]);
      for (int pin : shift.pins(s, with_d)) need.push_back(pin);
    }
    while (!need.empty()) {
      int node = need.back();
      need.pop_back();
      if (in_eval[node] || shift.fixed[node] != 2) continue;
      if (graph.op[node] == OP_SOURCE) {
        int s = shift.seq_of_node[node];
        if (s >= 0 && !simulated_mark[s] && !boundary_mark[s]) {
          boundary_mark[s] = 1;
          machine.boundary.push_back(s);
        }
        continue;
      }
      in_eval[node] = 1;
      nodes.push_back(node);
      for (int i = 0; i < graph.in_count(node); i++) need.push_back(graph.in(node)[i]);
    }
    std::sort(machine.boundary.begin(), machine.boundary.end());
    machine.finish_lists(std::move(nodes));
    machine.high_phase = false;
    for (int s : machine.simulated)
      if (shift.is_latch(s) ? shift.latch(s).open_high : shift.falls[s]) machine.high_phase = true;
    evaluated[g] = (long)machine.eval.size();

    uint64_t both = lanes;
    for (int run = 0; run < 2 && both; run++) {
      machine.run = run;
      both &= machine.simulate(word_const(run), both, deadline, nullptr, nullptr, nullptr);
      cycles_run[g] += machine.cycles_done;
    }
    group_detected[g] = both;
  });

  for (int g = 0; g < groups; g++) {
    int first = g * 64, count = std::min(64, (int)order.size() - first);
    for (int lane = 0; lane < count; lane++)
      if (group_detected[g] >> lane & 1) result.detected[order[first + lane]] = 1;
  }
  for (size_t lane = 0; lane < sample.size(); lane++) {
    bool full = (sample_detected[0] & sample_detected[1]) >> lane & 1;
    if (full != (bool)result.detected[sample[lane]])
      throw Failure("internal: chain test of fault " + faults[sample[lane]]->id +
                    " differs between the restricted and the whole-netlist simulation");
    result.checked += full ? 1 : 0;
  }
  result.sampled = (long)sample.size();
  result.simulated = (long)order.size();
  for (int g = 0; g < groups; g++) {
    result.node_cycles += evaluated[g] * cycles_run[g];
    result.largest = std::max(result.largest, evaluated[g]);
  }
  long broad = 0;
  for (int i : order) broad += keys[i] >= BROAD;
  result.broad = broad;
  result.seconds = deadline.elapsed() - started;
  return result;
}
