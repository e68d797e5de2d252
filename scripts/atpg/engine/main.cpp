// Stuck-at test generation for the scan chains of one chip
#include <algorithm>
#include <cstdio>
#include <filesystem>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>

#include "capture.h"
#include "model.h"
#include "podem.h"
#include "shift.h"
#include "util.h"

namespace {

struct Options {
  std::string model_dir, out_dir;
  uint64_t seed = 1;
  int threads = 1;
  double time_limit = 600;
  int backtracks = 100;
  int rerun_backtracks = 10000;
};

Options parse(int argc, char** argv) {
  Options options;
  std::vector<std::string> positional;
  bool seed = false, threads = false, limit = false;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto value = [&]() {
      if (i + 1 >= argc) throw Failure("missing value after " + arg);
      return std::string(argv[++i]);
    };
    try {
      if (arg == "--seed") { options.seed = std::stoull(value()); seed = true; }
      else if (arg == "--threads") { options.threads = std::stoi(value()); threads = true; }
      else if (arg == "--time-limit") { options.time_limit = std::stod(value()); limit = true; }
      else if (arg == "--backtracks") options.backtracks = std::stoi(value());
      else if (arg == "--rerun-backtracks") options.rerun_backtracks = std::stoi(value());
      else if (arg.rfind("--", 0) == 0) throw Failure("unknown option " + arg);
      else positional.push_back(arg);
    } catch (const std::invalid_argument&) {
      throw Failure("bad value for " + arg);
    }
  }
  if (positional.size() != 2 || !seed || !threads || !limit)
    throw Failure("usage: atpg MODEL_DIR OUT_DIR --seed N --threads N --time-limit SECONDS [--backtracks N]"
                  " [--rerun-backtracks N]");
  if (options.rerun_backtracks != 0 && options.rerun_backtracks <= options.backtracks)
    throw Failure("the rerun limit must be above the first limit, or 0 for no rerun");
  if (options.threads < 1 || options.threads > 64) throw Failure("bad thread count");
  options.model_dir = positional[0];
  options.out_dir = positional[1];
  return options;
}

const char* CLASSES[] = {"DT", "DC", "BL", "CO", "RE", "UD"};
enum Class { DT, DC, BL, CO, RE, UD, OPEN };

struct Target {
  const Fault* fault;
  int cls = OPEN;
  std::string note = "-";
  int pattern = -1;
  bool shift = false;
  bool untestable = false;  // complete search found no test in the normal capture
  bool aborted = false;
};

struct Stats {
  std::ostringstream text;
  void line(const std::string& s) { text << s << "\n"; }
};

struct Run {
  const Model& model;
  const Options& options;
  Deadline deadline;
  std::vector<Target> targets;
  std::vector<Pattern> patterns;   // scan patterns, capture before reset, numbered from 1
  Capture capture, reset;
  Stats stats;
  double phase_start = 0;

  Run(const Model& m, const Options& o) : model(m), options(o) {}

  void phase_line(const std::string& name) {
    long counts[OPEN + 1] = {0}, members[OPEN + 1] = {0};
    for (auto& t : targets) {
      counts[t.cls]++;
      members[t.cls] += t.fault->members;
    }
    std::ostringstream line;
    double now = deadline.elapsed();
    line << "phase " << name << " seconds " << std::fixed;
    line.precision(1);
    line << (now - phase_start);
    for (int c = 0; c <= OPEN; c++)
      line << " " << (c == OPEN ? "open" : CLASSES[c]) << " " << counts[c] << "/" << members[c];
    line << " patterns " << patterns.size();
    stats.line(line.str());
    std::cerr << line.str() << std::endl;
    phase_start = now;
  }

  std::vector<int> open_indices(bool include_untestable) const {
    std::vector<int> list;
    for (int i = 0; i < (int)targets.size(); i++)
      if (targets[i].cls == OPEN && !targets[i].shift && (include_untestable || !targets[i].untestable))
        list.push_back(i);
    return list;
  }

  // Fault simulation of a pattern range against a fault list; returns per fault the
  // first detecting pattern of the range or -1
  std::vector<int> simulate(int first, int count, const std::vector<int>& faults, bool full, bool latest) {
    std::vector<int> found(faults.size(), -1);
    int threads = options.threads;
    std::vector<Scratch> scratch(threads);
    std::vector<char> prepared(threads, 0);
    std::vector<Word> good;
    for (int block = 0, size = 0; block < count; block += size) {
      deadline.check();
      bool is_reset = patterns[first + block].reset;
      std::vector<const Pattern*> lanes;
      for (size = 0; size < 64 && block + size < count && patterns[first + block + size].reset == is_reset; size++)
        lanes.push_back(&patterns[first + block + size]);
      const Capture& circuit = is_reset ? reset : capture;
      simulate_good(circuit, lanes, 2, good);
      uint64_t valid = size == 64 ? ALL : ((1ull << size) - 1);
      parallel_for((int)faults.size(), threads, [&](int i, int thread) {
        if (found[i] >= 0 && !latest) return;
        if (prepared[thread] != (is_reset ? 2 : 1)) {
          scratch[thread].prepare(circuit);
          prepared[thread] = is_reset ? 2 : 1;
        }
        const Fault* fault = targets[faults[i]].fault;
        uint64_t mask = detect_fault(circuit, good, valid, fault->node, fault->stuck, scratch[thread], full);
        if (mask) found[i] = first + block + (latest ? highest_lane(mask) : lowest_lane(mask));
      });
    }
    return found;
  }

  Pattern random_pattern(Random& random) {
    Pattern pattern;
    pattern.load.resize(model.flops.size());
    for (auto& bit : pattern.load) bit = (uint8_t)random.bit();
    pattern.pi.resize(model.capture_inputs.size());
    for (auto& bit : pattern.pi) bit = (uint8_t)random.bit();
    return pattern;
  }

  void chain_test() {
    std::vector<const Fault*> list;
    for (auto& t : targets) list.push_back(t.fault);
    ChainTest chain = run_chain_test(model, list, options.threads, deadline);
    long shift = 0;
    for (size_t i = 0; i < targets.size(); i++) {
      targets[i].shift = chain.affects_shift[i];
      shift += chain.affects_shift[i];
      if (chain.detected[i]) {
        targets[i].cls = DC;
        targets[i].note = "chain-test";
        targets[i].pattern = 0;
      }
    }
    stream_in = chain.stream_in;
    stream_out = chain.stream_out;
    long compare_bits = 0;
    for (auto& bits : stream_out) compare_bits += (long)bits.size() - std::count(bits.begin(), bits.end(), 'X');
    std::ostringstream line;
    line << "chain_test whole_netlist_sample " << chain.sampled << " agreeing, of them detected " << chain.checked << "\n";
    line << "chain_test stream_cycles " << chain.flush + chain.compare << " compare_bits " << compare_bits << "\n";
    line << "chain_test flush_cycles " << chain.flush << " compare_strobes " << chain.compare << " shift_faults " << shift
         << " broad " << chain.broad << " groups " << chain.groups << " largest_group_nodes " << chain.largest
         << " node_cycles " << chain.node_cycles << " good_seconds " << chain.good_seconds;
    stats.line(line.str());
    phase_line("chain-test");
  }
  std::vector<std::string> stream_in, stream_out;

  void random_phase() {
    int kept_before = (int)patterns.size();
    int blocks = 0;
    long tried = 0;
    for (int block = 0; block < 512; block++) {
      std::vector<int> open = open_indices(true);
      if (open.empty()) break;
      Random random(options.seed * 1000003ull + (uint64_t)block);
      int first = (int)patterns.size();
      for (int k = 0; k < 64; k++) patterns.push_back(random_pattern(random));
      tried += 64;
      std::vector<int> found = simulate(first, 64, open, false, false);
      std::vector<char> keep(64, 0);
      long detected = 0;
      for (size_t i = 0; i < open.size(); i++)
        if (found[i] >= 0) {
          keep[found[i] - first] = 1;
          detected++;
        }
      std::vector<int> renumber(64, -1);
      std::vector<Pattern> kept;
      for (int k = 0; k < 64; k++)
        if (keep[k]) {
          renumber[k] = first + (int)kept.size();
          kept.push_back(patterns[first + k]);
        }
      patterns.resize(first);
      patterns.insert(patterns.end(), kept.begin(), kept.end());
      for (size_t i = 0; i < open.size(); i++)
        if (found[i] >= 0) {
          Target& t = targets[open[i]];
          t.cls = DT;
          t.note = "random";
          t.pattern = renumber[found[i] - first];
        }
      blocks++;
      if (detected < std::max<long>(4, (long)open.size() / 1000)) break;
    }
    std::ostringstream line;
    line << "random blocks " << blocks << " tried " << tried << " kept " << patterns.size() - kept_before;
    stats.line(line.str());
    phase_line("random");
  }

  void search_phase(const std::vector<int>& queue, int limit, const std::string& name) {
    SearchTables tables = make_tables(capture, MODE_NORMAL);
    int threads = options.threads;
    std::vector<std::unique_ptr<Searcher>> searchers;
    for (int t = 0; t < threads; t++) searchers.push_back(std::make_unique<Searcher>(capture, tables));
    long unconfirmed = 0;
    size_t next = 0;
    long found_count = 0, untestable = 0, aborted = 0;
    int generated_before = (int)patterns.size();
    const size_t BATCH = 256;
    while (next < queue.size()) {
      deadline.check();
      std::vector<int> batch;
      while (next < queue.size() && batch.size() < BATCH) {
        int i = queue[next++];
        if (targets[i].cls == OPEN) batch.push_back(i);
      }
      if (batch.empty()) break;
      std::vector<Verdict> verdicts(batch.size());
      std::vector<std::vector<std::pair<int, int>>> cubes(batch.size());
      parallel_for((int)batch.size(), threads, [&](int k, int thread) {
        const Fault* fault = targets[batch[k]].fault;
        verdicts[k] = searchers[thread]->run(fault->node, fault->stuck, limit, cubes[k]);
      });

      // Merge compatible cubes, then fill
      std::vector<std::vector<int8_t>> loads, pis;
      for (size_t k = 0; k < batch.size(); k++) {
        Target& t = targets[batch[k]];
        if (verdicts[k] == UNTESTABLE) {
          t.untestable = true;
          untestable++;
          continue;
        }
        if (verdicts[k] == ABORTED) {
          t.aborted = true;
          aborted++;
          continue;
        }
        found_count++;
        bool placed = false;
        for (size_t p = 0; p < loads.size() && !placed; p++) {
          bool fits = true;
          for (auto& [node, value] : cubes[k]) {
            int ref = capture.input_ref[node];
            int8_t have = capture.input_kind[node] == IN_STATE ? loads[p][ref] : pis[p][ref];
            if (have >= 0 && have != value) { fits = false; break; }
          }
          if (!fits) continue;
          for (auto& [node, value] : cubes[k]) {
            int ref = capture.input_ref[node];
            (capture.input_kind[node] == IN_STATE ? loads[p][ref] : pis[p][ref]) = (int8_t)value;
          }
          placed = true;
        }
        if (!placed) {
          loads.emplace_back(model.flops.size(), -1);
          pis.emplace_back(model.capture_inputs.size(), -1);
          for (auto& [node, value] : cubes[k]) {
            int ref = capture.input_ref[node];
            (capture.input_kind[node] == IN_STATE ? loads.back()[ref] : pis.back()[ref]) = (int8_t)value;
          }
        }
      }
      int first = (int)patterns.size();
      for (size_t p = 0; p < loads.size(); p++) {
        Random random(options.seed * 7919ull + 0x5bd1e995ull * (uint64_t)(first + p) + 17);
        Pattern pattern = random_pattern(random);
        for (size_t f = 0; f < pattern.load.size(); f++)
          if (loads[p][f] >= 0) pattern.load[f] = (uint8_t)loads[p][f];
        for (size_t f = 0; f < pattern.pi.size(); f++)
          if (pis[p][f] >= 0) pattern.pi[f] = (uint8_t)pis[p][f];
        patterns.push_back(pattern);
      }
      if (!loads.empty()) {
        std::vector<int> open = open_indices(false);
        std::vector<int> found = simulate(first, (int)loads.size(), open, false, false);
        for (size_t i = 0; i < open.size(); i++)
          if (found[i] >= 0) {
            Target& t = targets[open[i]];
            t.cls = DT;
            t.note = name;
            t.pattern = found[i];
          }
      }
      for (size_t k = 0; k < batch.size(); k++)
        if (verdicts[k] == FOUND && targets[batch[k]].cls == OPEN) {
          targets[batch[k]].cls = UD;
          targets[batch[k]].note = "podem-unconfirmed";
          unconfirmed++;
        }
    }
    long backtracks = 0;
    for (auto& s : searchers) backtracks += s->backtracks;
    std::ostringstream line;
    line << name << " limit " << limit << " tests " << found_count << " untestable " << untestable << " aborted "
         << aborted << " unconfirmed " << unconfirmed << " backtracks " << backtracks << " patterns "
         << patterns.size() - generated_before;
    stats.line(line.str());
    phase_line(name);
  }

  void reset_phase() {
    std::vector<int> open = open_indices(true);
    if (open.empty()) return;
    int first = (int)patterns.size();
    for (int k = 0; k < 64; k++) {
      Random random(options.seed * 104729ull + (uint64_t)k);
      Pattern pattern = random_pattern(random);
      pattern.reset = true;
      // Every other candidate loads the complement of each reset value
      if (k % 2 == 0)
        for (size_t f = 0; f < model.flops.size(); f++)
          if (model.flops[f].rb >= 0) pattern.load[f] = (uint8_t)(model.flops[f].reset ^ 1);
      patterns.push_back(pattern);
    }
    std::vector<int> found = simulate(first, 64, open, false, false);
    std::vector<int> renumber(64, -1);
    std::vector<Pattern> kept;
    for (size_t i = 0; i < open.size(); i++)
      if (found[i] >= 0 && renumber[found[i] - first] < 0) {
        renumber[found[i] - first] = first + (int)kept.size();
        kept.push_back(patterns[found[i]]);
      }
    patterns.resize(first);
    patterns.insert(patterns.end(), kept.begin(), kept.end());
    for (size_t i = 0; i < open.size(); i++)
      if (found[i] >= 0) {
        Target& t = targets[open[i]];
        t.cls = DT;
        t.note = "reset";
        t.pattern = renumber[found[i] - first];
      }
    stats.line("reset kept " + std::to_string(kept.size()));
    phase_line("reset");
  }

  // Pins that the one-frame proof compares but the capture model does not observe directly
  enum Reach : uint8_t { REACH_NONE, REACH_OTHER = 1, REACH_CLOCK = 2, REACH_MACRO = 4 };
  std::vector<uint8_t> reach_mark;
  void mark_reach() {
    reach_mark.assign(model.graph.size(), 0);
    for (int node : model.macro_inputs) reach_mark[node] |= REACH_MACRO;
    for (auto& flop : model.flops) {
      reach_mark[flop.clk] |= REACH_CLOCK;
      if (flop.rb >= 0) reach_mark[flop.rb] |= REACH_OTHER;
      if (flop.falling) {
        reach_mark[flop.d] |= REACH_OTHER;
        reach_mark[flop.scd] |= REACH_OTHER;
        reach_mark[flop.sce] |= REACH_OTHER;
      }
    }
    for (auto& latch : model.latches) {
      reach_mark[latch.gate] |= REACH_CLOCK;
      reach_mark[latch.d] |= REACH_OTHER;
      if (latch.rb >= 0) reach_mark[latch.rb] |= REACH_OTHER;
    }
  }
  int reaches(int node) const {
    const Graph& graph = model.graph;
    std::vector<char> seen(graph.size(), 0);
    std::vector<int> stack{node};
    seen[node] = 1;
    int found = 0;
    while (!stack.empty()) {
      int current = stack.back();
      stack.pop_back();
      found |= reach_mark[current];
      for (int i = 0; i < graph.out_count(current); i++) {
        int next = graph.out(current)[i];
        if (!seen[next]) {
          seen[next] = 1;
          stack.push_back(next);
        }
      }
    }
    return found;
  }

  void classify_phase(int limit, const std::string& abort_note, const std::string& name) {
    std::vector<int> list;
    for (int i = 0; i < (int)targets.size(); i++)
      if (targets[i].cls == OPEN && targets[i].untestable) list.push_back(i);
    mark_reach();
    SearchTables macro_free = make_tables(capture, MODE_MACRO_FREE);
    SearchTables all_free = make_tables(capture, MODE_ALL_FREE);
    int threads = options.threads;
    std::vector<std::unique_ptr<Searcher>> first, second;
    for (int t = 0; t < threads; t++) {
      first.push_back(std::make_unique<Searcher>(capture, macro_free));
      second.push_back(std::make_unique<Searcher>(capture, all_free));
    }
    std::vector<std::pair<int, std::string>> result(list.size());
    parallel_for((int)list.size(), threads, [&](int k, int thread) {
      if ((k & 31) == 0) deadline.check();
      // Everything free first, since most of these stay untestable there
      const Fault* fault = targets[list[k]].fault;
      std::vector<std::pair<int, int>> cube;
      Verdict all = second[thread]->run(fault->node, fault->stuck, limit, cube);
      if (all != UNTESTABLE) {
        Verdict macro = first[thread]->run(fault->node, fault->stuck, limit, cube);
        if (macro == FOUND) result[k] = {BL, "macro-free"};
        else if (all == ABORTED) result[k] = {UD, abort_note + "-test-pins-free"};
        else if (macro == ABORTED) result[k] = {UD, abort_note + "-macro-free"};
        else result[k] = {CO, "test-pins-free"};
        return;
      }
      // Redundant only where the proof's wider observation cannot see the fault either
      int reached = reaches(fault->node);
      if (reached & REACH_MACRO) { result[k] = {UD, "macro-input"}; return; }
      if (reached & REACH_CLOCK) { result[k] = {CO, "clock-test-pins"}; return; }
      if (reached & REACH_OTHER) { result[k] = {UD, "untestable-unproven"}; return; }
      result[k] = {RE, "untestable"};
    });
    for (size_t k = 0; k < list.size(); k++) {
      targets[list[k]].cls = result[k].first;
      targets[list[k]].note = result[k].second;
    }
    for (auto& t : targets)
      if (t.cls == OPEN) {
        t.cls = UD;
        t.note = t.shift ? "shift-path" : t.aborted ? abort_note : "undetected";
      }
    phase_line(name);
  }

  // Every search that ended at the first backtrack limit runs once more at the
  // higher one, from where it stopped: a test search where the test search
  // aborted, the classification where that aborted.
  struct Rerun {
    int target;
    int before;
    std::string note;
  };
  std::vector<Rerun> reruns;
  void rerun_phase() {
    if (options.rerun_backtracks == 0) return;
    std::vector<int> search;
    for (int i = 0; i < (int)targets.size(); i++) {
      Target& t = targets[i];
      if (t.cls != UD || t.note.rfind("podem-abort", 0) != 0) continue;
      reruns.push_back({i, t.cls, t.note});
      t.cls = OPEN;
      t.note = "-";
      if (t.aborted) {
        t.aborted = false;
        search.push_back(i);
      } else {
        t.untestable = true;
      }
    }
    std::string limit = std::to_string(options.rerun_backtracks);
    search_phase(search, options.rerun_backtracks, "rerun-podem");
    classify_phase(options.rerun_backtracks, "podem-abort-" + limit, "rerun-classify");
    long counts[OPEN + 1] = {0};
    for (auto& rerun : reruns) counts[targets[rerun.target].cls]++;
    std::ostringstream line;
    line << "rerun backtracks " << limit << " faults " << reruns.size() << " searches " << search.size() << " after";
    for (int c = 0; c < OPEN; c++) line << " " << CLASSES[c] << " " << counts[c];
    stats.line(line.str());
  }

  // Reverse-order fault simulation: keep a pattern only where it is the last to catch a fault
  void compact() {
    std::vector<int> detected;
    for (int i = 0; i < (int)targets.size(); i++)
      if (targets[i].cls == DT) detected.push_back(i);
    int total = (int)patterns.size();
    std::vector<char> keep(total, 0);
    std::vector<char> covered(detected.size(), 0);
    int end = total;
    while (end > 0) {
      deadline.check();
      int start = std::max(0, end - 64);
      // a block holds one kind of pattern
      bool kind = patterns[end - 1].reset;
      for (int k = end - 1; k >= start; k--)
        if (patterns[k].reset != kind) {
          start = k + 1;
          break;
        }
      std::vector<int> open;
      std::vector<int> where;
      for (size_t i = 0; i < detected.size(); i++)
        if (!covered[i]) {
          open.push_back(detected[i]);
          where.push_back((int)i);
        }
      if (open.empty()) break;
      std::vector<int> found = simulate(start, end - start, open, false, true);
      for (size_t i = 0; i < open.size(); i++)
        if (found[i] >= 0) {
          covered[where[i]] = 1;
          keep[found[i]] = 1;
        }
      end = start;
    }
    std::vector<Pattern> kept;
    for (int k = 0; k < total; k++)
      if (keep[k]) kept.push_back(patterns[k]);
    std::stable_partition(kept.begin(), kept.end(), [](const Pattern& p) { return !p.reset; });
    std::ostringstream line;
    line << "compaction before " << total << " after " << kept.size();
    stats.line(line.str());
    patterns = std::move(kept);
    for (size_t i = 0; i < detected.size(); i++)
      if (!covered[i]) throw Failure("internal: a detected fault lost its pattern in compaction");

    // First detecting pattern in the final set
    std::vector<int> found = simulate(0, (int)patterns.size(), detected, true, false);
    for (size_t i = 0; i < detected.size(); i++) {
      if (found[i] < 0) throw Failure("internal: fault " + targets[detected[i]].fault->id + " not detected by the final set");
      targets[detected[i]].pattern = found[i] + 1;
    }
    phase_line("compaction");
  }

  // Expected values, with every X traced to a macro output
  long masked = 0, compared = 0;
  std::vector<std::vector<uint8_t>> unload, outputs;  // per pattern: per flop, per output (0, 1, 2 = X)
  void verify() {
    int total = (int)patterns.size();
    unload.assign(total, {});
    outputs.assign(total, {});
    std::vector<Word> values[3];
    for (int block = 0; block < total; block += 64) {
      deadline.check();
      int size = std::min(64, total - block);
      std::vector<const Pattern*> lanes;
      for (int k = 0; k < size; k++) lanes.push_back(&patterns[block + k]);
      // split the block where capture patterns end and reset patterns begin
      std::vector<std::pair<int, int>> runs;
      int start = 0;
      for (int k = 1; k <= size; k++)
        if (k == size || lanes[k]->reset != lanes[start]->reset) {
          runs.push_back({start, k});
          start = k;
        }
      for (auto [from, to] : runs) {
        std::vector<const Pattern*> part(lanes.begin() + from, lanes.begin() + to);
        const Capture& circuit = part[0]->reset ? reset : capture;
        for (int m = 0; m < 3; m++) simulate_good(circuit, part, m == 0 ? 2 : m - 1, values[m]);
        for (size_t lane = 0; lane < part.size(); lane++) {
          int p = block + from + (int)lane;
          auto bit = [&](int node, const std::string& what) -> uint8_t {
            Word x = values[0][node], zero = values[1][node], one = values[2][node];
            uint64_t b = 1ull << lane;
            compared++;
            if (x.one & b) return 1;
            if (x.zero & b) return 0;
            bool known0 = (zero.one | zero.zero) & b, known1 = (one.one | one.zero) & b;
            if (!known0 || !known1)
              throw Failure("X on compared bit " + what + " of pattern " + std::to_string(p + 1) +
                            " that does not come from a macro output");
            masked++;
            return 2;
          };
          for (size_t f = 0; f < model.flops.size(); f++) {
            if (model.flops[f].chain < 0) { unload[p].push_back(2); continue; }
            unload[p].push_back(bit(circuit.unload[f], model.flops[f].instance));
          }
          for (size_t o = 0; o < model.outputs.size(); o++) outputs[p].push_back(bit(circuit.output[o], model.outputs[o].name));
        }
      }
    }
    // Every 97th detected fault again on its own pattern, by whole-circuit evaluation
    long rechecked = 0;
    std::vector<int> sample;
    for (int i = 0, seen = 0; i < (int)targets.size(); i++)
      if (targets[i].cls == DT && seen++ % 97 == 0) sample.push_back(i);
    std::vector<char> confirmed(sample.size(), 0);
    parallel_for((int)sample.size(), options.threads, [&](int k, int) {
      const Target& t = targets[sample[k]];
      const Pattern* pattern = &patterns[t.pattern - 1];
      const Capture& circuit = pattern->reset ? reset : capture;
      std::vector<Word> good;
      simulate_good(circuit, {pattern}, 2, good);
      confirmed[k] = detect_fault_full(circuit, good, 1, t.fault->node, t.fault->stuck) != 0;
    });
    for (size_t k = 0; k < sample.size(); k++) {
      if (!confirmed[k])
        throw Failure("internal: fault " + targets[sample[k]].fault->id + " not detected by pattern " +
                      std::to_string(targets[sample[k]].pattern) + " in the whole-circuit check");
      rechecked++;
    }

    std::ostringstream line;
    line << "verify compared_bits " << compared << " masked_bits " << masked << " whole_circuit_rechecked_faults " << rechecked;
    stats.line(line.str());
    phase_line("verify");
  }

  void write() {
    namespace fs = std::filesystem;
    fs::create_directories(options.out_dir);
    std::string header = "# scripts/atpg/engine atpg --seed " + std::to_string(options.seed) + " --backtracks " +
                         std::to_string(options.backtracks) + " --rerun-backtracks " +
                         std::to_string(options.rerun_backtracks);
    {
      std::ofstream out(options.out_dir + "/patterns.txt");
      out << header << "\n";
      out << "patterns 1 " << model.chip << " " << model.file_sha << "\n";
      out << "pattern 0 chain\n";
      for (size_t c = 0; c < model.chains.size(); c++) out << "stream_in " << c << " " << stream_in[c] << "\n";
      for (size_t c = 0; c < model.chains.size(); c++) out << "stream_out " << c << " " << stream_out[c] << "\n";
      for (size_t p = 0; p < patterns.size(); p++) {
        const Pattern& pattern = patterns[p];
        out << "pattern " << p + 1 << " " << (pattern.reset ? "reset" : "capture") << "\n";
        for (size_t c = 0; c < model.chains.size(); c++) {
          std::string bits;
          for (int cell : model.chains[c].cells) bits += (char)('0' + pattern.load[cell]);
          out << "load " << c << " " << bits << "\n";
        }
        for (size_t i = 0; i < model.capture_inputs.size(); i++)
          out << "pi " << model.inputs[model.capture_inputs[i]].name << " " << (int)pattern.pi[i] << "\n";
        for (size_t o = 0; o < model.outputs.size(); o++)
          out << "po " << model.outputs[o].name << " " << "01X"[outputs[p][o]] << "\n";
        for (size_t c = 0; c < model.chains.size(); c++) {
          std::string bits;
          for (int cell : model.chains[c].cells) bits += "01X"[unload[p][cell]];
          out << "unload " << c << " " << bits << "\n";
        }
      }
      if (!out) throw Failure("cannot write patterns.txt");
    }
    {
      std::ofstream out(options.out_dir + "/classes.txt");
      out << header << "\n";
      for (auto& t : targets) {
        std::string pattern = (t.cls == DT || t.cls == DC) ? std::to_string(t.pattern) : "-";
        out << "class " << t.fault->id << " " << CLASSES[t.cls] << " " << pattern << " " << t.note << "\n";
      }
      if (!out) throw Failure("cannot write classes.txt");
    }
    {
      std::ofstream out(options.out_dir + "/rerun.txt");
      out << header << "\n";
      out << "# fault, class and note after the first limit, class and note after the rerun\n";
      out << "rerun_limit " << options.rerun_backtracks << " first_limit " << options.backtracks << "\n";
      for (auto& rerun : reruns) {
        const Target& t = targets[rerun.target];
        out << "rerun " << t.fault->id << " " << CLASSES[rerun.before] << " " << rerun.note << " " << CLASSES[t.cls]
            << " " << t.note << "\n";
      }
      if (!out) throw Failure("cannot write rerun.txt");
    }
  }

  void summary(const std::vector<Fault>& faults) {
    long total = 0, tied = 0, unused = 0;
    long members[OPEN + 1] = {0}, counts[OPEN + 1] = {0};
    for (auto& fault : faults) {
      total += fault.members;
      if (fault.given == "TI") tied += fault.members;
      if (fault.given == "UU") unused += fault.members;
    }
    for (auto& t : targets) {
      members[t.cls] += t.fault->members;
      counts[t.cls]++;
    }
    long detected = members[DT] + members[DC];
    long base = total - tied - unused - members[RE];
    char text[256];
    snprintf(text, sizeof text, "faults %ld TI %ld UU %ld", total, tied, unused);
    stats.line(text);
    for (int c = 0; c < OPEN; c++) {
      snprintf(text, sizeof text, "class %s %ld %ld", CLASSES[c], counts[c], members[c]);
      stats.line(text);
    }
    snprintf(text, sizeof text, "test_coverage %.3f fault_coverage %.3f (DT and DC only, before functional credits)",
             base > 0 ? 100.0 * detected / base : 0.0, total > 0 ? 100.0 * detected / total : 0.0);
    stats.line(text);
    long capture_count = 0, reset_count = 0;
    for (auto& p : patterns) (p.reset ? reset_count : capture_count)++;
    snprintf(text, sizeof text, "patterns chain 1 capture %ld reset %ld", capture_count, reset_count);
    stats.line(text);

    // What is left, by unit and class
    std::map<std::string, std::map<std::string, long>> left;
    for (auto& t : targets)
      if (t.cls == UD || t.cls == BL || t.cls == CO) left[t.fault->unit][std::string(CLASSES[t.cls]) + ":" + t.note] += t.fault->members;
    for (auto& [unit, classes] : left)
      for (auto& [name, count] : classes) stats.line("left " + unit + " " + name + " " + std::to_string(count));
    snprintf(text, sizeof text, "run_seconds %.1f threads %d", deadline.elapsed(), options.threads);
    stats.line(text);
    std::ofstream out(options.out_dir + "/stats.txt");
    out << "# scripts/atpg/engine atpg\n" << stats.text.str();
    if (!out) throw Failure("cannot write stats.txt");
    std::cerr << stats.text.str();
  }
};

}  // namespace

int main(int argc, char** argv) {
  try {
    Options options = parse(argc, argv);
    Deadline deadline;
    deadline.limit = options.time_limit;
    Model model = read_model(options.model_dir + "/model.txt");
    std::vector<Fault> faults = read_faults(options.model_dir + "/faults.txt", model);
    Run run(model, options);
    run.deadline = deadline;
    for (auto& fault : faults)
      if (fault.given == "-") run.targets.push_back({&fault});
    run.stats.line("model " + model.chip + " nodes " + std::to_string(model.graph.size()) + " flops " +
                   std::to_string(model.flops.size()) + " latches " + std::to_string(model.latches.size()) +
                   " faults " + std::to_string(faults.size()) + " open " + std::to_string(run.targets.size()));
    run.phase_line("read");
    run.chain_test();
    run.capture = build_capture(model, false);
    run.reset = build_capture(model, true);
    run.stats.line("capture_nodes " + std::to_string(run.capture.graph.size()) + " reset_nodes " +
                   std::to_string(run.reset.graph.size()));
    run.phase_line("build");
    run.random_phase();
    run.search_phase(run.open_indices(false), options.backtracks, "podem");
    run.reset_phase();
    run.classify_phase(options.backtracks, "podem-abort", "classify");
    run.rerun_phase();
    run.compact();
    run.verify();
    run.deadline.check();
    run.write();
    run.summary(faults);
    std::cout << "ATPG PASS" << std::endl;
    return 0;
  } catch (const std::exception& error) {
    std::cout << "ATPG FAIL: " << error.what() << std::endl;
    return 1;
  }
}
