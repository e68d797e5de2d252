// One-capture circuit built from the model, after the scan protocol's capture cycles
#include "capture.h"

#include <algorithm>

bool Capture::input_free(int node, int mode) const {
  switch (input_kind[node]) {
    case IN_STATE: case IN_CAPTURE: return true;
    case IN_MACRO: return mode >= MODE_MACRO_FREE;
    case IN_RESET: case IN_TEST_MODE: case IN_SCAN_EN: return mode >= MODE_ALL_FREE;
    default: return false;
  }
}

int Capture::input_fixed(int node, int mode) const {
  (void)mode;
  switch (input_kind[node]) {
    case IN_RESET: return 1;
    case IN_TEST_MODE: return 1;
    case IN_SCAN_EN: return 0;
    default: return 2;
  }
}

namespace {

enum Frame { DATA, CLOCK_LOW, CLOCK_HIGH, SECOND, RESET_LOW, FRAMES };

struct Builder {
  const Model& model;
  Capture& capture;
  Graph& graph;
  std::vector<int> memo[FRAMES];
  std::vector<char> busy;
  std::vector<std::vector<int>> copies;
  std::vector<int> after_rise;  // per flop, stored value after the rising edge
  int const_node[3] = {-1, -1, -1};

  Builder(const Model& model_in, Capture& capture_in)
      : model(model_in), capture(capture_in), graph(capture_in.graph) {
    int n = model.graph.size();
    for (auto& table : memo) table.assign(n, -1);
    busy.assign(n, 0);
    copies.resize(n);
  }

  int add(Op op, const std::vector<int>& inputs, InputKind kind = IN_NONE, int ref = -1) {
    int node = graph.add(op, inputs);
    capture.input_kind.push_back(kind);
    capture.input_ref.push_back(ref);
    return node;
  }
  int constant(int value) {
    if (const_node[value] < 0) const_node[value] = add(value == 0 ? OP_CONST0 : value == 1 ? OP_CONST1 : OP_CONSTX, {});
    return const_node[value];
  }
  int copy_of(int model_node, int node) {
    copies[model_node].push_back(node);
    return node;
  }

  int latch_value(int index) {
    const Latch& latch = model.latches[index];
    int gate = copy(CLOCK_LOW, latch.gate);
    int open = latch.open_high ? gate : add(OP_NOT, {gate});
    int value = add(OP_MUX, {open, constant(2), copy(DATA, latch.d)});
    if (latch.rb >= 0) value = add(OP_MUX, {copy(DATA, latch.rb), constant(latch.reset), value});
    return value;
  }

  int source(Frame frame, int n) {
    int kind = model.source_kind[n];
    int which = model.source_index[n];
    if (frame == CLOCK_LOW || frame == CLOCK_HIGH) {
      if (n == model.core_clk) return copy_of(n, add(frame == CLOCK_HIGH ? OP_CONST1 : OP_CONST0, {}));
      if (n == model.test_mode) return copy_of(n, add(OP_CONST1, {}));
      return copy(DATA, n);
    }
    if (frame == SECOND) {
      if (kind == SOURCE_FLOP && after_rise[which] >= 0) return copy_of(n, add(OP_BUF, {after_rise[which]}));
      return copy(DATA, n);
    }
    if (frame == RESET_LOW) {
      if (n == model.rst_n) return copy_of(n, add(OP_CONST0, {}));
      return copy(DATA, n);
    }
    switch (kind) {
      case SOURCE_INPUT: {
        if (n == model.core_clk || n == model.link_clk) return copy_of(n, add(OP_CONST0, {}));
        if (n == model.rst_n) return copy_of(n, add(OP_SOURCE, {}, IN_RESET));
        if (n == model.test_mode) return copy_of(n, add(OP_SOURCE, {}, IN_TEST_MODE));
        if (n == model.scan_en) return copy_of(n, add(OP_SOURCE, {}, IN_SCAN_EN));
        for (size_t i = 0; i < model.capture_inputs.size(); i++)
          if (model.inputs[model.capture_inputs[i]].node == n) {
            int node = copy_of(n, add(OP_SOURCE, {}, IN_CAPTURE, (int)i));
            capture.capture_input[i] = node;
            return node;
          }
        throw Failure("input without a capture role");
      }
      case SOURCE_FLOP: return copy_of(n, add(OP_BUF, {capture.state[which]}));
      case SOURCE_LATCH: return copy_of(n, add(OP_BUF, {latch_value(which)}));
      case SOURCE_MACRO: return copy_of(n, add(OP_SOURCE, {}, IN_MACRO, which));
      default: return copy_of(n, add(OP_CONSTX, {}));
    }
  }

  // Copy of a model node in one frame; a node that reads nothing particular to the frame
  // is shared with the data frame, so its fault is injected once.
  int copy(Frame frame, int n) {
    if (memo[frame][n] >= 0) return memo[frame][n];
    const Graph& from = model.graph;
    int result;
    if (from.op[n] == OP_SOURCE) {
      if (frame == DATA) {
        if (busy[n]) throw Failure("loop through a latch at model node " + std::to_string(n));
        busy[n] = 1;
        result = source(frame, n);
        busy[n] = 0;
      } else {
        result = source(frame, n);
      }
    } else {
      std::vector<int> inputs;
      bool same = frame != DATA;
      for (int i = 0; i < from.in_count(n); i++) {
        int input = from.in(n)[i];
        int copied = copy(frame, input);
        inputs.push_back(copied);
        if (frame != DATA && copied != copy(DATA, input)) same = false;
      }
      if (same) {
        result = copy(DATA, n);
      } else {
        result = copy_of(n, add((Op)from.op[n], inputs));
      }
    }
    memo[frame][n] = result;
    return result;
  }

  // Trigger when the pin goes from `before` to `after` in its active direction
  int trigger(const FlipFlop& flop, int before, int after) {
    if (flop.pin_falling) return add(OP_AND, {before, add(OP_NOT, {after})});
    return add(OP_AND, {add(OP_NOT, {before}), after});
  }
};

std::vector<Word> structural_values(const Capture& capture) {
  std::vector<Word> values(capture.graph.size());
  for (int node = 0; node < capture.graph.size(); node++) {
    if (capture.graph.op[node] == OP_SOURCE) {
      values[node] = word_const(capture.input_free(node, MODE_NORMAL) ? 2 : capture.input_fixed(node, MODE_NORMAL));
    } else {
      values[node] = eval_word(capture.graph, node, values.data());
    }
  }
  return values;
}

}  // namespace

Capture build_capture(const Model& model, bool reset_pattern) {
  Capture capture;
  capture.reset_pattern = reset_pattern;
  Builder builder(model, capture);
  int flops = (int)model.flops.size();
  capture.state.assign(flops, -1);
  capture.unload.assign(flops, -1);
  capture.capture_input.assign(model.capture_inputs.size(), -1);
  builder.after_rise.assign(flops, -1);

  for (int i = 0; i < flops; i++)
    capture.state[i] = model.flops[i].chain >= 0 ? builder.add(OP_SOURCE, {}, IN_STATE, i) : builder.constant(2);
  for (int n : model.graph.order) builder.copy(DATA, n);
  for (size_t i = 0; i < capture.capture_input.size(); i++)
    if (capture.capture_input[i] < 0) throw Failure("capture input not in the model graph");

  if (reset_pattern) {
    // No pulse: a flop whose reset pin is low with rst_n at 0 takes its reset value
    for (int i = 0; i < flops; i++) {
      const FlipFlop& flop = model.flops[i];
      int value = capture.state[i];
      if (flop.rb >= 0) value = builder.add(OP_MUX, {builder.copy(RESET_LOW, flop.rb), builder.constant(flop.reset), value});
      capture.unload[i] = value;
    }
  } else {
    // Rising edge of the pulse
    std::vector<int> fall_trigger(flops, -1);
    for (int i = 0; i < flops; i++) {
      const FlipFlop& flop = model.flops[i];
      int low = builder.copy(CLOCK_LOW, flop.clk);
      int high = builder.copy(CLOCK_HIGH, flop.clk);
      int data = builder.add(OP_MUX, {builder.copy(DATA, flop.sce), builder.copy(DATA, flop.d), builder.copy(DATA, flop.scd)});
      int value = builder.add(OP_MUX, {builder.trigger(flop, low, high), capture.state[i], data});
      if (flop.rb >= 0) value = builder.add(OP_MUX, {builder.copy(DATA, flop.rb), builder.constant(flop.reset), value});
      builder.after_rise[i] = value;
      fall_trigger[i] = builder.trigger(flop, high, low);
    }

    // Falling edge, from the state after the rising edge
    std::vector<Word> values = structural_values(capture);
    for (int i = 0; i < flops; i++) {
      const FlipFlop& flop = model.flops[i];
      int value = builder.after_rise[i];
      Word trigger = values[fall_trigger[i]];
      if (trigger.zero & 1) {
        capture.unload[i] = value;
        continue;
      }
      int data = builder.add(OP_MUX, {builder.copy(SECOND, flop.sce), builder.copy(SECOND, flop.d), builder.copy(SECOND, flop.scd)});
      value = builder.add(OP_MUX, {fall_trigger[i], value, data});
      if (flop.rb >= 0) value = builder.add(OP_MUX, {builder.copy(SECOND, flop.rb), builder.constant(flop.reset), value});
      capture.unload[i] = value;
    }
  }

  for (auto& port : model.outputs) capture.output.push_back(builder.copy(DATA, port.node));

  capture.graph.finish();
  int n = capture.graph.size();
  capture.is_observe.assign(n, 0);
  for (int i = 0; i < flops; i++)
    if (model.flops[i].chain >= 0) {
      capture.observe.push_back(capture.unload[i]);
      capture.is_observe[capture.unload[i]] = 1;
    }
  for (int node : capture.output) {
    if (!capture.is_observe[node]) capture.observe.push_back(node);
    capture.is_observe[node] = 1;
  }

  int model_nodes = model.graph.size();
  capture.copy_begin.assign(model_nodes + 1, 0);
  for (int m = 0; m < model_nodes; m++) {
    auto& list = builder.copies[m];
    std::sort(list.begin(), list.end());
    list.erase(std::unique(list.begin(), list.end()), list.end());
    capture.copy_begin[m + 1] = capture.copy_begin[m] + (int)list.size();
    capture.copy_list.insert(capture.copy_list.end(), list.begin(), list.end());
  }
  return capture;
}

void simulate_good(const Capture& capture, const std::vector<const Pattern*>& patterns, int macro_value,
                   std::vector<Word>& good) {
  const Graph& graph = capture.graph;
  good.resize(graph.size());
  for (int node : graph.order) {
    if (graph.op[node] != OP_SOURCE) {
      good[node] = eval_word(graph, node, good.data());
      continue;
    }
    Word value = word_const(2);
    switch (capture.input_kind[node]) {
      case IN_STATE:
      case IN_CAPTURE: {
        bool state = capture.input_kind[node] == IN_STATE;
        int ref = capture.input_ref[node];
        value = {0, 0};
        for (size_t lane = 0; lane < patterns.size(); lane++) {
          int bit = state ? patterns[lane]->load[ref] : patterns[lane]->pi[ref];
          if (bit == 1) value.one |= 1ull << lane;
          else if (bit == 0) value.zero |= 1ull << lane;
        }
        break;
      }
      case IN_MACRO: value = word_const(macro_value); break;
      default: value = word_const(capture.input_fixed(node, MODE_NORMAL));
    }
    good[node] = value;
  }
}

void Scratch::prepare(const Capture& capture) {
  int n = capture.graph.size();
  faulty.assign(n, Word{});
  stamp.assign(n, 0);
  queued.assign(n, 0);
  injected.assign(n, 0);
  epoch = 0;
  buckets.assign(capture.graph.max_level + 1, {});
}

uint64_t detect_fault(const Capture& capture, const std::vector<Word>& good, uint64_t valid, int model_node,
                      int stuck, Scratch& scratch, bool full) {
  const Graph& graph = capture.graph;
  uint32_t epoch = ++scratch.epoch;
  Word forced = word_const(stuck);
  uint64_t detected = 0;
  int low = graph.max_level + 1, high = -1;
  auto schedule = [&](int node) {
    if (scratch.queued[node] == epoch) return;
    scratch.queued[node] = epoch;
    int level = graph.level[node];
    scratch.buckets[level].push_back(node);
    low = std::min(low, level);
    high = std::max(high, level);
  };
  auto changed = [&](int node, Word value) {
    scratch.faulty[node] = value;
    scratch.stamp[node] = epoch;
    if (capture.is_observe[node]) detected |= word_differ(good[node], value) & valid;
    for (int i = 0; i < graph.out_count(node); i++) schedule(graph.out(node)[i]);
  };

  for (int i = 0; i < capture.copy_count(model_node); i++) scratch.injected[capture.copies(model_node)[i]] = epoch;
  for (int i = 0; i < capture.copy_count(model_node); i++) {
    int node = capture.copies(model_node)[i];
    scratch.queued[node] = epoch;
    if (((good[node].one ^ forced.one) | (good[node].zero ^ forced.zero)) & valid) changed(node, forced);
  }

  Word inputs_buffer[8];
  for (int level = low; level <= high && level >= 0; level++) {
    auto& bucket = scratch.buckets[level];
    for (size_t k = 0; k < bucket.size(); k++) {
      int node = bucket[k];
      if (!full && detected) continue;
      Word value;
      if (scratch.injected[node] == epoch) {
        value = forced;
      } else {
        int count = graph.in_count(node);
        const int* inputs = graph.in(node);
        Word* local = count <= 8 ? inputs_buffer : nullptr;
        std::vector<Word> spill;
        if (!local) {
          spill.resize(count);
          local = spill.data();
        }
        for (int i = 0; i < count; i++) {
          int input = inputs[i];
          local[i] = scratch.stamp[input] == epoch ? scratch.faulty[input] : good[input];
        }
        // evaluate against the gathered inputs
        switch (graph.op[node]) {
          case OP_BUF: value = local[0]; break;
          case OP_NOT: value = word_not(local[0]); break;
          case OP_AND: case OP_NAND:
            value = local[0];
            for (int i = 1; i < count; i++) value = word_and(value, local[i]);
            if (graph.op[node] == OP_NAND) value = word_not(value);
            break;
          case OP_OR: case OP_NOR:
            value = local[0];
            for (int i = 1; i < count; i++) value = word_or(value, local[i]);
            if (graph.op[node] == OP_NOR) value = word_not(value);
            break;
          case OP_XOR: case OP_XNOR:
            value = local[0];
            for (int i = 1; i < count; i++) value = word_xor(value, local[i]);
            if (graph.op[node] == OP_XNOR) value = word_not(value);
            break;
          case OP_MUX: value = word_mux(local[0], local[1], local[2]); break;
          default: value = good[node];
        }
      }
      if (((value.one ^ good[node].one) | (value.zero ^ good[node].zero)) & valid) changed(node, value);
    }
    bucket.clear();
  }
  for (int level = std::max(low, 0); level <= high; level++) scratch.buckets[level].clear();
  return detected;
}

uint64_t detect_fault_full(const Capture& capture, const std::vector<Word>& good, uint64_t valid, int model_node,
                           int stuck) {
  const Graph& graph = capture.graph;
  std::vector<Word> faulty(good);
  std::vector<char> injected(graph.size(), 0);
  for (int i = 0; i < capture.copy_count(model_node); i++) injected[capture.copies(model_node)[i]] = 1;
  uint64_t detected = 0;
  for (int node : graph.order) {
    if (injected[node]) faulty[node] = word_const(stuck);
    else if (graph.op[node] != OP_SOURCE) faulty[node] = eval_word(graph, node, faulty.data());
    if (capture.is_observe[node]) detected |= word_differ(good[node], faulty[node]) & valid;
  }
  return detected;
}
